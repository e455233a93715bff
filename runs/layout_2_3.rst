Routed layout of release 2.3
============================

Release 2.3 changes the RTL for review finding DR51: the lookup now serves the BMU set from a zone
change's arrival at the adaptation until the working-set load that ends it has committed, where it
went back to the working set six steps early (specification, section Adaptation and zones). The
change adds six terms to the source flag's D input in ``rtl/tjd_adapt.sv``. Nothing else in the RTL,
the constraints or the layout flow changed, and of the hand-off steps only the constraints of the
timing models (below). A metal-only fix on the spares of release 2.1 would have had to build that
OR from spare gates beside the adaptation. We made a new layout instead, because
``make flow`` rebuilds every mask in about seven minutes and the flow closed release 2.1 with margin
at both grades. ``make flow`` ran on four threads in a working build with the mended RTL of
``d798de0`` and again in the clean build of record "Release 2.3". The two builds' synthesized
netlist, placement DEF, final DEF and final netlist have equal MD5 sums
(``3d640fa74696f1f6876c58178a55fbde``, ``b297887a426fc36a01d053d9a470a91d``,
``73261cf734f0ff14d6e51166d1fe4535`` and ``5ec9dc2c7fd5fe90a67f59b17cf9384f``).

Bench before the layout
-----------------------

With the mended model, ``make vectors`` wrote new expected results for six existing runs
(``extremes``, ``lookup``, ``regs``, ``targets``, ``zone_timing`` and ``zones``), because each of them
has zone changes whose working-set load the lookup now waits for. The previous RTL fails all six and the new
run ``zone_lookup``, and the mended RTL passes the whole bench.

.. list-table:: Bench errors of the previous RTL against the mended model (Verilator, 1,176 ps)
   :header-rows: 1

   * - Run
     - Decision errors
     - Register errors
   * - ``zone_lookup`` (16 states)
     - 232
     - 0
   * - ``zone_lookup_8`` (8 states)
     - 255
     - 0
   * - ``extremes``
     - 832
     - 46
   * - ``zones``
     - 17
     - 20
   * - ``zone_timing``
     - 9
     - 3
   * - ``lookup``
     - 5
     - 6
   * - ``regs``
     - 3
     - 0
   * - ``targets``
     - 1
     - 0

The first failing decision of ``zone_lookup`` on the previous RTL is step 528 (step 533 with 8
states), soon after the first zone's arrival at step 522, from which the previous RTL sent the
working set's reset values. The five own mutants of the source flag (``make mutant-check``) are all
killed by ``zone_lookup``. The one that keeps the BMU set one step past the commit survived until the
run wrote the new zone's row between its arrival and the load's read, so that the two sets differ.

What changed in the layout
--------------------------

Synthesis at 1,052 ps gave 51,401 instances (9,416 registers) by our cell-list count, where release
2.1's netlist had 51,106, so the placement, the tree and the routing are all new. The die, core, pins, macro places and
orientations, grid, scan plan and spare plan are the scripts' own and did not change, and the LEF
abstract that ``make handoff`` builds equals the committed one.

``core_clk`` has 9,441 sinks. The tree stage's figures on the extraction rules' estimate, and the
flow's own extraction after routing, are below, with release 2.1's from record "Routed layout of
release 2.1".

.. list-table:: Sink latency at SS (ps) and the tree's size
   :header-rows: 1

   * - Stage
     - Earliest
     - Median
     - Latest
     - Buffers (all LVT)
     - 2.1 earliest to latest
   * - Tree as built, placement estimate
     - 295.2
     - 303.2
     - 309.1
     - 824
     - 238.9 to 254.4
   * - After root delays, trim and leaf balancing
     - 326.7
     - 334.7
     - 340.6
     - 826
     - 327.2 to 342.6
   * - Global route
     - 319.2
     - 328.0
     - 334.0
     - 826
     - 323.2 to 341.2
   * - Extracted, before the ECO and final
     - 320.6
     - 328.7
     - 336.4
     - 826
     - 323.2 to 341.4

The tree reports count the buffers of both clocks: 826 (804 on core_clk, 22 on hclk), BUFx2 1,
BUFx3 1, BUFx4 357, BUFx5 3, BUFx8 330, BUFx10 4 and BUFx12 130, all LVT, with 456 clock gates and
1,284 clock nets (22,475 um of routed clock wire). Release 2.1's 837 count both clocks alike. The ECO stage
resized or inserted no clock cell (``eco/clock_cells_changed.txt``: 0). The SRAM clock pins lie at
325.8 to 333.1 ps on the flow's extraction.

The flow's own figures at 1,052 ps, core_clk WNS at SS: clock tree +11.2 ps, routing +7.9 ps, ECO
+7.9 ps, final +22.9 ps, all with TNS 0 (release 2.1: +12.4, +9.8, +9.8 and +20.1 ps). Utilization
is 59.6% after routing (2.1: 59.4%). Global routing ended with no overflow (the first routes were
117 tracks short on 109 gcell edges; routing use at most 0.89 of a bin's capacity), and detailed
routing and the antenna check ended with no violation.

.. image:: layout_2_3.png
   :alt: the routed release 2.3 layout, with the survivor banks in the east and the delay banks and the zone table in the south

Sign-off on the layout
----------------------

Before the whole runs, ``signoff run --only slack,electrical`` of both configurations on the working
build passed: setup +150.4 ps at 850 MHz and +26.4 ps at 950 MHz, hold +17.65 ps, at the first
routed attempt. Our clock check on that run's SS extraction read the sinks at 324.1 to 338.8 ps. The
whole runs of record "Release 2.3" gave the same figures. At both grades the worst setup path runs
from ``smp_valid`` to ``u_input.window_idle[12]``, and the worst port boundary of our clock check is
+7.2 ps on that path (2.1: +5.6 ps). Power rose by 0.52 mW at 850 MHz (37.13 against 36.61 mW,
within the 37.46 mW target), 0.26 mW of it in the clock network (4.53 against 4.28 mW), and the
SLVT share from 2.8% to 3.6%, within the 4.1% target.

Hand-off views
--------------

The first ``make check-handoff`` on this layout failed with six findings, no arc and no
clock-to-output delay at ``scan_out[15]`` in each corner's model::

    FAIL ss Liberty has no arc at scan_out[15]
    FAIL ss Liberty gives scan_out[15] no clock-to-output delay
    hand-off views: 6 findings

Stitched by location, chain 15 (hclk) now ends on ``spare_x7y0_flop1``, an unused spare flop. The
models are written from the functional constraints with their case analysis stripped, but the strip
matched only lines that start with ``set_case_analysis``, and the case analysis that holds the
unused spare outputs at 1 stands indented in ``func_common.sdc``. The model writer then took the
spare flop's output as constant and gave the scan output no arc. With the strip matching indented
lines (``flow/handoff.mk``), the models give ``scan_out[15]`` its hclk arc, the check reads 54
outputs with 0 findings and catches its seven bad cases, and the rest of each model is unchanged
but for the numbering of its table templates. The views were committed again before the judged
commit of record "Release 2.3".

What failed or went unchecked
-----------------------------

- The first hand-off views lacked the arc of ``scan_out[15]``, above.
- No second or third routed attempt was made, since the first met every target.
- The power breakdown of this layout is in record "Release 2.3".
