Routed layout of release 2.0
============================

Release 2.0 is a new all-layer layout of the unchanged RTL, closed at 950 MHz (``func_950.sdc``) by
``make flow`` from floorplan to the routed, ECO-fixed GDS. The floorplan, pins, macros, grid, spare
plan and scan plan are those of release 1.3's flow, and the flow runs on four threads. Two layouts
were routed. The first met timing at both grades and failed only our own clock check. The second
changed one setting of the clock tree and is the release layout.

First layout
------------

The flow took 6 minutes 47 seconds from synthesis to GDS. Sign-off's timing groups (slack, clocks,
electrical, sdc, constrained, exceptions) passed for both configurations on it::

    signoff run signoff/tjd_950.toml --only slack,clocks,electrical,sdc,constrained,exceptions --out ...
    tjd_950   setup +19.5 ps at SS, hold +13.9 ps at FF      6 passed
    tjd       setup +143.5 ps at SS, hold +13.9 ps at FF     6 passed

Our clock check failed::

    core_clk 9441 sinks, latency 307.6 to 339.9 ps, mean 327.4 ps
      earliest spare_x8y5_flop0/CLK
    CLOCK INSERTION FAIL: earliest sink 307.6 ps under the band's 320.0 ps

234 sinks lay under 320 ps, all on small leaves of one to seven sinks (spare flops, the crossing's
holding registers, a few sample and BMU registers) whose buffer was already BUFx2 at RVT, the
slowest on the approved list. The ECO stage sizes such leaves down until their sinks reach the band,
so it had nothing left to give them. The cause lay before routing. The tree stage's estimate put the
tree at 333.5 to 349.8 ps, inside the band, so no root delay was added. Extraction then read it
at 310.2 to 339.7 ps: the latest sinks 10 ps earlier and the earliest 23 ps earlier. On the
release 1.2 base the tree had come out at 349.7 to 369.7 ps at the same stage, and the ECO stage's
threshold swaps had pulled it down to 321.4 to 340.0 ps. Here the top already sat at the target,
so there was no room for a root buffer either.

Second layout
-------------

The tree stage now aims the latest sink up to 30 ps above the band's target
(``latency_estimate_allowance`` in ``flow/settings.tcl``), which covers the 10 ps by which
extraction reads the top earlier and the 20 ps that the ECO stage's swaps have pulled it down
before. The stage added one BUFx4 at the root (33 ps), and the rest of the flow is unchanged:

.. list-table::
   :header-rows: 1

   * - Step
     - First layout
     - Second layout
   * - Tree stage estimate
     - 333.5 to 349.8 ps
     - 366.6 to 382.9 ps
   * - Global-route estimate
     - 336.4 to 366.9 ps
     - 371.9 to 401.7 ps
   * - Extracted, before the ECO
     - 310.2 to 339.7 ps (median 323.8)
     - 344.9 to 374.3 ps (median 358.1)
   * - ECO threshold swaps
     - none
     - 904, 850, 117, 7 and 1 clock cells in five rounds, to 318.4 to 339.8 ps
   * - After the ECO's leaf sizing
     - 307.3 to 340.0 ps
     - 324.9 to 339.8 ps
   * - Own clock check (flow extraction)
     - fail, 307.6 to 339.9 ps
     - pass, 325.1 to 339.9 ps at both grades

The swaps leave 806 of the 1,001 clock buffers SLVT and 126 LVT, and bring the SLVT share of the
block from 4.1% to 5.4%.

.. list-table:: The flow's own figures at 1,052 ps (core_clk WNS at SS, ps)
   :header-rows: 1

   * - Stage
     - First layout
     - Second layout
   * - Placement
     - +27.2
     - +27.2
   * - Clock tree
     - +17.9
     - +18.3
   * - Routing
     - +13.6
     - +14.9
   * - ECO
     - +11.8
     - +14.3
   * - Final
     - +13.7
     - +13.7
   * - Hold at FF, final
     - +14.6
     - +17.6
   * - Nets rerouted by the ECO
     - 827
     - 35
   * - Routing violations
     - 0
     - 0
   * - SLVT, cells without fill and taps
     - 4.1%, 61,463
     - 5.4%, 61,359

Placement is the same in both, byte for byte. Global routing had no overflow after its first
iterations in either, and detailed routing and the ECO's reroute ended with no violation and no
antenna fault. Utilization is 60.0% after routing.

.. image:: layout_2_0.png
   :alt: the routed release 2.0 layout, with the survivor banks in the east and the delay banks and the zone table in the south

Per-unit slack of the second layout
-----------------------------------

.. list-table:: Worst setup slack at 1,052 ps, SS (ps), and endpoints failing at 1,000 ps
   :header-rows: 1

   * - Unit
     - Flow, final
     - Sign-off
   * - u_bmu
     - +16.5, 26
     - +24.4, 18
   * - u_traceback
     - +13.7, 2
     - +25.5, 2
   * - u_input
     - +59.6, 0
     - +57.2, 0
   * - u_branch
     - +60.3, 0
     - +63.9, 0
   * - u_acs
     - +53.3, 0
     - +63.9, 0
   * - u_adapt
     - +100.9, 0
     - +112.8, 0
   * - all
     - +13.7, 28
     - +24.4, 20

The sign-off column comes from the whole run of ``tjd_950`` on this layout (run record "Release
2.0"). Sign-off reads 10.7 ps more than the flow at the worst endpoint. At 1,000 ps the ACS loop
itself would keep +11.9 ps, while 18 BMU and 2 traceback endpoints would fail.

Nothing here was checked by DRC beyond the router's own checks; the window draws of the deck are
recorded in "Window draws of the deck on the release 2.0 layout".
