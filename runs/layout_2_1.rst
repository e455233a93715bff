Routed layout of release 2.1
============================

Release 2.1 keeps release 2.0's synthesized netlist, floorplan, pins, macro places, grid, scan plan
and placement, and builds a new clock tree and everything after it (specification, sections Clock
plan, Vt plan and Spare cells; attempts in record "Clock trees of release 2.1"). ``make flow`` ran
on four threads in the working build of ``721df1f`` and again in the clean build of ``c26503d``
(record "Release 2.1"); the two builds' placement DEF, final DEF and final netlist have equal MD5
sums.

What stays
----------

The synthesized netlist (51,099 cells at 1,052 ps) and the placement DEF after detailed placement
(``build/flow/6_place.def``) are byte for byte those of release 2.0: the only change before the tree
stage is the spare flops' clock connection, made at the tree stage itself. The LEF abstract that
``make handoff`` builds from the 2.1 layout is equal to the committed one of release 2.0, and
sign-off's ``rebuilt`` check held it so in both configurations.

The tree per stage
------------------

``core_clk`` has 9,441 sinks (flops, clock gates and SRAM clock pins, the spares included). Each
stage's report is in ``build/flow/reports`` (``cts/clock_tree_built.txt``, ``cts/clock_tree.txt``,
``route/clock_tree_global_route.txt``, ``eco/clock_tree_before.txt``, ``final/clock_tree.txt``).

.. list-table:: Sink latency at SS (ps) and the tree's size
   :header-rows: 1

   * - Stage
     - Earliest
     - Median
     - Latest
     - Buffers (all LVT)
     - Wire (um)
   * - Tree as built, placement estimate
     - 238.9
     - 247.3
     - 254.4
     - 813
     - 16,555 unrouted (half perimeter)
   * - After root delays, trim and leaf balancing
     - 327.2
     - 331.8
     - 342.6
     - 837
     - 16,564 unrouted (half perimeter)
   * - Global route
     - 323.2
     - 329.8
     - 341.2
     - 837
     - 16,564 unrouted (half perimeter)
   * - Extracted, before the ECO
     - 323.2
     - 329.7
     - 341.4
     - 837
     - 21,115 routed
   * - Extracted, final
     - 323.2
     - 329.7
     - 341.4
     - 837
     - 21,115 routed
   * - Own clock check on sign-off's SS extraction
     - 325.7
     - mean 331.8
     - 342.9
     - 837
     -

The 837 buffers are BUFx2 25, BUFx3 16, BUFx4 399, BUFx4f 3, BUFx5 1, BUFx8 302, BUFx10 2 and
BUFx12 89, all LVT; the tree has 456 clock gates and 1,295 clock nets. The ECO stage swapped no
threshold voltage and resized or inserted no clock cell (``eco/clock_cells_changed.txt``: 0). The
SRAM clock pins lie at 330.8 to 332.1 ps and the 114 core_clk spare flops at 325.7 to 342.4 ps.

Timing per stage
----------------

The flow's own figures at 1,052 ps, core_clk WNS at SS: clock tree +12.4 ps, routing +9.8 ps, ECO
+9.8 ps, final +20.1 ps, all with TNS 0. Release 2.0's were +18.3, +14.9, +14.3 and +13.7 ps (record
"Routed layout of release 2.0"). Utilization is 59.4% after routing (2.0: 60.0%). Global routing
ended with no overflow (routing use at most 0.87 of a bin's capacity), and detailed routing and the
ECO's reroute with no violation.

.. image:: layout_2_1.png
   :alt: the routed release 2.1 layout, with the survivor banks in the east and the delay banks and the zone table in the south

Power before and after
----------------------

Sign-off's power of the workload at TT, from the whole runs of record "Release 2.1" (2.1) and of
record "Release 2.0" (2.0); release 1.3's clock network from record "Release 1.3".

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 2.0, 850 MHz
     - 2.1, 850 MHz
     - 2.0, 950 MHz
     - 2.1, 950 MHz
   * - Workload
     - 38.222
     - 36.613 (target 37.46)
     - 42.421
     - 40.631 (target 41.57)
   * - Clock network
     - 5.573
     - 4.276 (target 4.81, release 1.3)
     - 6.194
     - 4.750
   * - Registers (sequential)
     - not recorded
     - 8.308
     - not recorded
     - 9.210
   * - Logic (combinational)
     - not recorded
     - 8.027
     - not recorded
     - 8.894
   * - SRAMs
     - 16.002
     - 16.002
     - 17.777
     - 17.777
   * - Leakage
     - not recorded
     - 0.931
     - not recorded
     - 0.931

The SLVT share fell from 5.4% (3,316 of 61,359) to 2.8% (1,695 of 60,027), against the 4.1% target.
Both power targets were met at the first routed attempt that met the band (attempt 10 of record
"Clock trees of release 2.1"), so no second or third attempt was made for power.
