Timing plan of the 950 MHz grade
================================

The faster grade's period was set from release 1.3's own sign-off timing, so we first reproduced
that table. ``scripts/unit_table.py`` reads every setup endpoint of sign-off's timing table (func,
SS, 5% OCV and 35 ps of uncertainty) and counts the endpoints whose slack would go negative if the
period shrank and nothing else changed. On the whole sign-off run of release 1.3's clean build
(commit ``5101c9e``)::

    python3 scripts/unit_table.py --period 1176 --at 1052 --at 1000 build/signoff/tjd/timing/func/SS/sta.tsv

.. list-table:: Release 1.3, sign-off at 1,176 ps
   :header-rows: 1

   * - Unit
     - Worst path
     - Worst (ps)
     - Failing at 1,052 ps
     - Failing at 1,000 ps
   * - u_bmu
     - slice_weight to g_lane scaled
     - +84.0
     - 22
     - 71
   * - u_acs
     - path_metric to path_metric
     - +99.8
     - 1
     - 27
   * - u_traceback
     - group_metric to best_state
     - +109.0
     - 2
     - 18
   * - u_branch
     - lane metric to difference
     - +116.8
     - 3
     - 106
   * - u_adapt
     - square1 to term_inc0
     - +130.6
     - 0
     - 44
   * - u_input
     - smp_valid to u_window_gate enable
     - +160.9
     - 0
     - 6
   * - all 13 units
     -
     - +84.0
     - 28
     - 272

This is the table that set the grade, figure for figure. The other seven units have 190 ps or
more.

Synthesis and placement at 1,052 ps
-----------------------------------

We then synthesized the unchanged RTL with ``func_950.sdc`` and placed it with the flow of release
1.3, which is unchanged up to placement (``make synth place``). Synthesis took 20 s and placement,
with the floorplan, scan swap, grid, spares and chains, under 2 minutes on four threads. The
synthesis figures are its own, before wires and before design repair. The placement figures are the
flow's after timing repair, with global-route parasitics, ideal clocks, scan flops and clock gates
in, 5% OCV and 35 ps of uncertainty::

    python3 tools/unit_slack.py build/synth/endpoints.rpt 1052 1000
    python3 scripts/unit_table.py --period 1052 --at 1000 build/flow/reports/place/endpoints_core_clk.rpt

.. list-table:: 1,052 ps before wires and after placement (worst ps, failing at 1,000 ps)
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placement
   * - u_bmu
     - +29.8, 10
     - +27.2, 18
   * - u_acs
     - +99.9, 0
     - +52.0, 0
   * - u_traceback
     - -512.0, 260
     - +182.5, 0
   * - u_branch
     - +80.8, 0
     - +82.4, 0
   * - u_adapt
     - +61.0, 0
     - +68.3, 0
   * - u_input
     - -19.0, 8
     - +51.9, 1
   * - u_survivor
     - +3.2, 8
     - +298.5, 0
   * - all
     - -512.0 (261 failing at 1,052)
     - +27.2 (0 failing at 1,052)

Two figures of synthesis are not timing misses. The traceback's ``decode_state`` paths read the
survivor SRAM through a select net that drives 133 loads before the placement's design repair
buffers it. With the buffers in, the unit has +182.5 ps. The input unit's path from ``smp_valid``
has only what the 530 ps port budget leaves, and meets it once placed. Synthesis of release 1.3 at
1,176 ps had both too (-666.2 and -96.7 ps).

Synthesis at 1,052 ps gave 51,106 cells and 11,904 um2 against 49,953 and 11,735 um2 at 1,176 ps
(+2.3% and +1.4%), with 8.6% of the cells SLVT against 4.9%. After placement, with design repair
and sizing, 3.3% are SLVT. At 1,176 ps the same synthesis report counted 168 BMU and 70 adaptation
endpoints that would fail at 1,052 ps. At 1,052 ps none fails, so the tighter goal alone recovered
them.

The ACS loop
------------

The loop needed about 23 ps more than release 1.3 gave, plus the flow's pessimism against
sign-off. We compared the worst loop path of both layouts on their hand-off extraction at SS
(``scripts/loop_path.tcl`` with ``FROM='u_acs.path_metric*/CLK' TO='u_acs.path_metric*/D'``)::

    release 1.3 at 1,176 ps: path_metric[56] -> path_metric[55]     arrival 1347.2   slack +90.4
    release 2.0 at 1,052 ps: path_metric[88] -> path_metric[152]    arrival 1271.0   slack +53.2

.. list-table:: Parts of the worst loop path (ps)
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 2.0
   * - Clock-to-Q
     - 67.5 (LVT scan flop)
     - 89.9 (RVT scan flop)
   * - Metric fan-out
     - 57.3
     - 168.8
   * - Add and compare
     - 652.4 (ten full-adder carry cells in a ripple)
     - 434.4 (AND-OR, majority and XOR tree)
   * - Decode
     - 76.2
     - 138.0
   * - Select
     - 161.1
     - 104.6
   * - Data path
     - 1,014.5
     - 935.7
   * - Setup, clock reconvergence credit
     - 22.3, 29.3
     - 17.9, 33.5

The RTL is the same. Synthesized for the shorter period, the add and compare became a carry tree
that is 218 ps faster, at the cost of 112 ps more fan-out of the metric, so the loop arrives
79 ps earlier against a period 124 ps shorter. Sign-off's own extraction gives the loop more slack
than the hand-off extraction (+99.8 against +90.4 ps on release 1.3).

What was not done
-----------------

No RTL, Vt or sizing change was needed, so none was tried, and no architecture change went to
review. The SLVT share stays far below 28%.
