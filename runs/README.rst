Runs
====

One row per run that decided something. Setup slack is core_clk's worst at the slow corner (SS,
5% OCV, uncertainty in) and hold the worst over the fast corner. Synthesis and placement figures are
the flow's own estimates, and the sign-off rows come from the sign-off command on the extracted
layout. Area is standard-cell area without the SRAMs. Power is the sign-off power of the workload at
the typical corner, or the estimate before routing where the row says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Power (mW)
   * - ``synthesis_states``
     - synthesis, 16 and 8 states
     - +11 (estimate)
     - 0
     -
     -
     -
     - 6,967
     -
   * - ``place_first``
     - placement
     - +44.9
     - 0
     -
     - 0
     -
     - 7,845
     -
   * - ``place_route_first``
     - detailed route, GDS
     - +29.0
     - 0
     - +6.3
     - 0
     - 0 router markers
     - 8,176
     -
   * - ``signoff_first``
     - full sign-off
     - +39.1
     - 0
     - +6.9
     - 0
     - 2,473
     - 8,080.5
     -
   * - ``eco_first``
     - ECO on the routed layout
     - +69.5
     - 0
     - +11.7
     - 0
     - not run
     - 8,334.7
     -
   * - ``signoff_second``
     - full sign-off
     - +69.5
     - 0
     - +11.7
     - 0
     - 10
     - 8,334.7
     -
   * - ``drc_sram_pins`` (M1 to M7)
     - fixed outline, DRC on the routed layout
     - +69.5
     - 0
     - +11.7
     - 0
     - 0 (one with another window draw)
     - 8,334.7
     -
   * - ``drc_sram_pins`` (M2 to M7)
     - routed from M2 up; DRC, LVS, routing, slack, clocks
     - +96.0
     - 0
     - +16.0
     - 0
     - 0 on three window draws
     - not recorded
     -
   * - ``signoff_final``
     - full sign-off, SIGNOFF PASS
     - +69.5
     - 0
     - +11.7
     - 0
     - 0
     - 8,334.7
     -
   * - ``signoff_m2``
     - full sign-off of the layout routed from M2 up, SIGNOFF PASS
     - +96.0
     - 0
     - +16.0
     - 0
     - 0
     - 8,336.5
     -
   * - ``rtl_check_points``
     - synthesis and RTL check, three settings
     - +8 (estimate)
     - 0
     -
     -
     -
     - 6,966
     -
   * - ``place_fill_change``
     - placement of the fill and zone-row change (flow estimate)
     - +69.7
     - 0
     -
     - 0
     -
     - 8,356.2
     -
   * - ``signoff_fill_change``
     - full sign-off of the fill and zone-row change, SIGNOFF PASS
     - +68.1
     - 0
     - +14.3
     - 0
     - 0
     - 8,914.9
     -
   * - ``drc_draws``
     - five window draws of the deck on the final layout
     -
     -
     -
     -
     - 0 in 138 windows
     -
     -
   * - ``release_1_0``
     - ``make signoff`` from a clean checkout and ``signoff --release``, both SIGNOFF PASS
     - +68.1
     - 0
     - +14.3
     - 0
     - 0
     - 8,914.9
     - 45.77
   * - ``power_1_0``
     - breakdown of release 1.0's sign-off power (no new layout)
     - +68.1
     - 0
     - +14.3
     -
     -
     - 8,914.9
     - 45.77
   * - ``power_sram_gates``
     - SRAM clock gates: estimate before routing, then sign-off slack, power and clocks on the routed
       layout
     - +32.7
     - 0
     - +12.4
     - 0
     - not run
     - 9,034.4
     - 36.23 (36.78 estimated before routing; release 1.0's layout 45.93)
   * - ``power_recovery``
     - cell size and threshold stage after the tree, three tries, not taken
     - +29.5 after the tree (the tries +29.5, +57.4, +48.5)
     - 0
     -
     -
     -
     -
     - 28.38 to 28.14 from the views (last try; 36.78 before routing with the SRAMs' 8.4)
   * - ``signoff_power``
     - ``make signoff`` on the SRAM clock gates with release 1.0's pins, SIGNOFF PASS
     - +64.4
     - 0
     - +15.9
     - 0
     - 0
     - 8,908.0
     - 36.38 (36.70 estimated before routing)
   * - ``drc_draws_1_1``
     - five window draws of the deck on the release 1.1 layout
     -
     -
     -
     -
     - 0 in 136 windows
     -
     -
   * - ``release_1_1``
     - ``make signoff`` from a clean checkout and ``signoff --release``, both SIGNOFF PASS
     - +64.4
     - 0
     - +15.9
     - 0
     - 0
     - 8,908.0
     - 36.38 (release 1.0: 45.77)
   * - ``clock_tree_growth``
     - trace of the core clock tree from 600 to 878 buffers (1.0 to 1.1), skew limit of 40 and 20 ps tried on the spare base, limit kept
     - +60.9 at 40 ps (flow, final)
     - 0
     -
     -
     -
     -
     -
   * - ``spare_placement``
     - spare stage judged at placement and global route against release 1.1, flow to the final layout
     - +77.3 at placement, +75.0 final (flow)
     - 0
     -
     - 6 tracks at placement, 0 after routing
     - 0
     - 9,117.0
     -
   * - ``metal_eco_trial``
     - trial patch through the metal-only ECO stage, whole sign-off of the patched layout with ``[frozen]``, SIGNOFF PASS
     - +84.0
     - 0
     - +16.8
     - 0
     - 0
     - 9,117.0
     - 36.96
   * - ``release_1_2``
     - closing whole run of the working build, then ``make signoff`` from a clean checkout and ``signoff --release``, both SIGNOFF PASS
     - +84.0
     - 0
     - +16.3
     - 0
     - 0
     - 9,117.0
     - 36.96 (release 1.1: 36.38)
   * - ``base_1_3``
     - release 1.2's layout rebuilt from ``05393a2`` in ``build/base``, compared with another build of that commit: DEF equal, GDS equal but for its dates
     - +75.0 (flow, final)
     - 0
     - +17.2 (flow, final)
     - 0
     -
     - 9,117.0
     -
   * - ``flush_cut_patch``
     - ``eco/flush_cut.patch`` through the metal-only stage on the base: 65 nets rerouted on M2 and M3, M1 to M4 and V1 to V3 changed; ``equiv`` and ``frozen`` PASS
     - +75.0 (flow, final); new paths +167.4
     - 0
     - +17.2 (flow, final); new paths +30.2
     - 0
     - 0
     - 9,117.0
     -
   * - ``drc_draws_1_3``
     - 24 window draws of the deck on the release 1.3 layout, 204 of 252 windows checked, 48 left (most over the SRAMs)
     -
     -
     -
     -
     - 0 in 204 windows
     -
     -
   * - ``release_1_3``
     - closing whole run of the working build, then ``make signoff`` from a clean checkout of ``5101c9e`` and ``signoff --release``, both SIGNOFF PASS, the clean build's layout equal to the working one
     - +84.0
     - 0
     - +16.7
     - 0
     - 0
     - 9,117.0
     - 36.97 (release 1.2: 36.96)
   * - ``timing_plan_950``
     - release 1.3's per-unit table at 1,052 and 1,000 ps reproduced from its sign-off; synthesis and placement of the unchanged RTL at 1,052 ps: 0 endpoints failing after placement, so no RTL change
     - +27.2 (flow, placement, 1,052 ps)
     - 0
     -
     -
     -
     -
     -
   * - ``layout_2_0``
     - two routed layouts at 1,052 ps: the first met timing at both grades but had 234 clock sinks under the 320 ps band; the tree aimed 30 ps higher before routing put the second at 325.1 to 339.9 ps
     - +13.7 (flow, final); +24.4 sign-off at 950 MHz
     - 0
     - +17.6 (flow, final); +17.0 sign-off
     - 0
     - 0
     - 9,353.4
     -
   * - ``metal_eco_2_0``
     - trial patch through the metal-only stage on the release 2.0 layout: 7 nets rerouted on M2 and M3, only M1 to M3, V1 and V2 changed; ``equiv``, ``frozen`` and ``routing`` PASS (SIGNOFF PARTIAL), spare check PASS
     - +13.7 (stage, 950 MHz); touched paths +568.2
     - 0
     - +17.6; touched paths +22.3
     - 0
     - 0
     - 9,353.4
     -
   * - ``release_2_0``
     - ``make signoff`` from a clean checkout of ``5430527``: ``tjd`` and ``tjd_950`` SIGNOFF PASS, every own check PASS; ``make check-handoff`` 0 findings; ``signoff --release`` PASS in both configurations
     - +148.4 at 850 MHz; +24.4 at 950 MHz
     - 0
     - +17.0
     - 0
     - 0 judged markers
     - 9,353.4
     - 38.22 at 850 MHz (release 1.3: 36.97); 42.42 at 950 MHz
   * - ``drc_draws_2_0``
     - 37 window draws of the deck on the release 2.0 layout (default and seeds 2 to 37), 215 of 252 windows checked, 37 left (28 over the SRAMs, 9 at the die's edge)
     -
     -
     -
     -
     - 0 in 215 windows
     -
     -
   * - ``clock_tree_estimate_2_0``
     - each core_clk sink read on the tree stage's estimate and on the routed extraction of release 2.0: the flow's wire values read 7 to 27 ps late, the extraction rules' estimate -1.7 to +4.2 ps
     -
     -
     -
     -
     -
     -
     -
   * - ``clock_trees_2_1``
     - threshold voltage trial (LVT chosen) and ten routed tree attempts on release 2.0's placement; attempt 10 is the release layout, 323.2 to 341.4 ps on the flow's extraction with no clock cell changed after routing
     - +20.1 (flow, final, 1,052 ps)
     - 0
     - +18.9 (flow, final)
     - 0
     - 0 router markers
     - 9,212.8
     -
   * - ``layout_2_1``
     - the release layout: tree per stage (327.2 to 342.6 ps at the tree stage, 323.2 to 341.4 ps extracted), 837 LVT buffers, 0 clock cells changed by the ECO; power before and after at both grades
     - +20.1 (flow, final, 1,052 ps)
     - 0
     - +18.9 (flow, final)
     - 0
     - 0 router markers
     - 9,212.8
     - 36.61 at 850 MHz (2.0: 38.22); 40.63 at 950 MHz (2.0: 42.42)
   * - ``metal_eco_2_1``
     - trial patch through the metal-only stage on the release 2.1 layout: spare gate opened in metal, 9 nets rerouted, M1 to M7 changed; eco-verify PASS; ``make metal-eco-signoff`` SIGNOFF PASS ``tjd_trial`` (29 checks, frozen layers unchanged), own checks PASS
     - +148.9 (sign-off, 850 MHz); +20.1 (stage, 950 MHz)
     - 0
     - +16.1 (sign-off); +18.9 (stage)
     - 0
     - 0 judged markers
     - 9,212.8
     - 36.62 at 850 MHz
   * - ``release_2_1``
     - ``make signoff`` from a clean checkout of ``c26503d``: ``tjd`` and ``tjd_950`` SIGNOFF PASS, every own check PASS; ``make check-handoff`` 0 findings; ``signoff --release`` for both configurations
     - +148.1 at 850 MHz; +24.1 at 950 MHz
     - 0
     - +16.1
     - 0
     - 0 judged markers
     - 9,212.8
     - 36.61 at 850 MHz; 40.63 at 950 MHz
   * - ``traces_2_1``
     - timing runs of the 2.0 and 2.1 layouts: 183 lost endpoints all functional-mode scan inputs of or after spare flops; the port boundary fall (+41.7 to +5.6 ps) is a sample data path 37.6 ps slower, not the tree; SRAM power split (energy counted twice, 29.91 mW without the views' dynamic part, an estimate); clock buffer power by cell at both grades
     - +148.1 at 850 MHz; +24.1 at 950 MHz
     - 0
     - +16.1
     -
     -
     - 9,212.8
     - 36.61 at 850 MHz; 40.63 at 950 MHz
   * - ``drc_draws_2_1``
     - 37 window draws of the deck on the release 2.1 layout (default and seeds 2 to 37), 215 of 252 windows checked, the same 37 left as on 2.0 (28 over the SRAMs, 9 at the die's edge)
     -
     -
     -
     -
     - 0 in 215 windows
     -
     -
   * - ``release_2_2``
     - ``make signoff`` from a clean checkout of ``f026a05`` (release 2.1's layout, DEF and netlist MD5 equal): ``tjd`` and ``tjd_950`` SIGNOFF PASS, new bench runs PASS on both netlists at both grades, own checks PASS; ``make check-handoff`` 0 findings; ``signoff --release`` PASS for both configurations
     - +148.1 at 850 MHz; +24.1 at 950 MHz
     - 0
     - +16.1
     - 0
     - 0 judged markers
     - 9,212.8
     - 36.61 at 850 MHz; 40.63 at 950 MHz
   * - ``layout_2_3``
     - the release 2.3 layout of the RTL mended for DR51: bench before the layout (the previous RTL fails ``zone_lookup`` and six regenerated runs), tree per stage (326.7 to 340.6 ps at the tree stage, 320.6 to 336.4 ps on the flow's extraction), 826 LVT buffers, 0 clock cells changed by the ECO
     - +22.9 (flow, final, 1,052 ps)
     - 0
     - +18.5 (flow, final)
     - 0
     - 0 router markers
     - 9,264.0
     - 37.13 at 850 MHz (2.1: 36.61); 41.21 at 950 MHz (2.1: 40.63)
   * - ``release_2_3``
     - ``make signoff`` from a clean checkout of 4075f98: ``tjd`` and ``tjd_950`` SIGNOFF PASS, the three bench runs of ``[[extra_bench]]`` PASS on both netlists at both grades, own checks PASS; ``make check-handoff`` 0 findings; ``signoff --release`` for both configurations
     - +150.4 at 850 MHz; +26.4 at 950 MHz
     - 0
     - +17.65
     - 0
     - 0 judged markers
     - 9,264.0
     - 37.13 at 850 MHz; 41.21 at 950 MHz
   * - ``drc_draws_2_3``
     - 37 window draws of the deck on the release 2.3 layout (default and seeds 2 to 37), 209 of 252 windows checked, 43 left (29 over the SRAMs, 14 at the die's edge)
     -
     -
     -
     -
     - 0 in 209 windows
     -
     -
