Stonechat-TJD hand-off note
===========================

``tjd`` is delivered as a routed hard block of 177.228 x 137.43 um on ASAP7, with 60,659 standard
cells in release 2.3 (tap, fill and decap cells aside, 1,239 spare cells among them; 60,020 in
releases 2.1 and 2.2, 61,352 in release 2.0) and seven SRAM macros, built on the fab's approved cell
list. Its AHB slave runs at 400 MHz. Its core runs at 850 MHz in the drive SoC and at 950 MHz in the
faster derivative, on the same layout. Release 2.3 is a new layout of every mask from RTL that
mends the lookup's source around a zone change (section Release 2.3). Releases 2.1 and 2.2 shared
one layout, release 2.0's netlist and placement with a new clock tree, and release 2.0 was the
first layout closed at 950 MHz. The same GDS is signed off twice, as configuration ``tjd`` against
the 850 MHz limits and as ``tjd_950`` against the 950 MHz limits (Stonechat-TJD specification,
section Speed grades). The registers, ``STATUS.FLUSH_CUT`` and ``ID`` version 0x02 are those of
release 1.3. The outline, the pins and the LEF abstract are those of release 1.0.

Section Release 2.3 gives the delivered layout's figures. The sections from Views on describe
release 2.0, from the whole sign-off runs of both configurations made by ``make signoff`` from a
clean checkout of its judged commit ``5430527`` (run record "Release 2.0"), and where a figure
differs, sections Release 2.3 and Release 2.1 hold. Where a table names one of the project's own
checks instead, that check ran on the same layout in the same build. The views, the port budgets
and the resets are described in the Stonechat-TJD integration notes.

Release 2.3
-----------

Release 2.3 replaces release 2.2 as the product. Its RTL differs in one line of the adaptation:
after the last zone change in flight reaches the adaptation, the lookup serves the BMU set until the
working-set load that ends the change has committed (Stonechat-TJD specification, section
Adaptation and zones; review finding DR51). Earlier releases went back to the working set six steps
before that commit, so six entries were sent the previous zone's variances for up to about 40 steps
after every zone change, which firmware cannot see in any register. Decisions near zone changes
therefore differ from release 2.2's, and the registers and ``ID`` do not. The constraints and the
flow are those of release 2.2, and synthesis, placement, the tree and the routing are new. Its
figures come from the whole sign-off runs of both configurations made by ``make signoff`` from a
clean checkout of the judged commit ``4075f98``, each ``SIGNOFF PASS`` with 29 checks passed,
and from our own checks in the same run (run record "Release 2.3").

Views. The timing models in ``views/`` are rebuilt from the 2.3 layout (``[[rebuilt]]`` passes in
both configurations), and the LEF abstract is unchanged. Clock-to-output at the block's pins is at
most 667.3 ps at SS, 460.8 ps at TT and 343.7 ps at FF, at ``scan_out[11]`` (2.1: 619.9, 428.0
and 318.2 ps), and at most 453.5 ps at SS at a functional output (``dec_valid``). Chain 15
now ends on a spare flop, whose output is ``scan_out[15]``, so the models are written without the
case analysis on the unused spare flops' outputs, which would have left that pin with no arc.
``make check-handoff`` found nothing on the 2.3 views.

Clock. Both trees are LVT from the root to the leaves: 826 clock buffers, 804 on core_clk and 22 on
hclk (BUFx2 1, BUFx3 1, BUFx4 357, BUFx5 3, BUFx8 330, BUFx10 4, BUFx12 130 in all), and 456 clock
gates, against release 2.1's 837 buffers of both clocks. The sinks lie at 324.1 to 338.8 ps on
sign-off's SS extraction (mean 332.1), the SRAM clock pins at 329.2 to 336.6 ps and the 114
core_clk spare flops at 324.1 to 338.6 ps. The post-route ECO stage changed no clock cell.

Power of the workload at TT (mW), sign-off's groups, with release 2.1's from section Release 2.1.

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1, 850 MHz
     - 2.3, 850 MHz
     - 2.1, 950 MHz
     - 2.3, 950 MHz
   * - Workload (targets 37.46 and 41.57)
     - 36.61
     - 37.13
     - 40.63
     - 41.21
   * - Clock network (target 4.81 at 850 MHz)
     - 4.28
     - 4.53
     - 4.75
     - 5.04
   * - Registers
     - 8.31
     - 8.55
     - 9.21
     - 9.48
   * - Logic
     - 8.03
     - 8.05
     - 8.89
     - 8.92
   * - SRAMs
     - 16.00
     - 16.00
     - 17.78
     - 17.78
   * - Leakage
     - 0.93
     - 0.94
     - 0.93
     - 0.94

Every clock buffer is LVT. By cell, the core clock's 804 buffers draw 1.85 mW in 328 ``BUFx8``,
1.05 mW in 355 ``BUFx4``, 1.05 mW in 112 ``BUFx12`` and 0.04 mW in the other 9 (4.00 mW in all;
4.44 mW at 950 MHz), and hclk's 22 buffers 0.04 mW. The 456 clock gates draw 0.52 mW (0.58 mW),
0.41 mW of it in 295 LVT gates and 0.11 mW in 161 RVT ones. Release 2.1's core clock buffers drew
3.72 mW in 814 buffers, 74 of them ``BUFx12`` and 295 ``BUFx8``, so the larger buffers of the new
tree account for most of the 0.26 mW that the clock network rose (run record "Release 2.3", from
make power-breakdown).

Timing, worst slack at each corner (ps); TNS is 0 in every mode and corner of both grades.

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz, SS / TT / FF
     - 950 MHz, SS / TT / FF
   * - Setup, func
     - +150.4 / +278.6 / +350.6
     - +26.4 / +154.6 / +226.6
   * - Hold, func
     - +46.3 / +29.1 / +17.65
     - +46.3 / +29.1 / +17.65
   * - Setup, shift
     - +916.0 / +1,004.8 / +1,051.6
     - +916.0 / +1,004.8 / +1,051.6
   * - Hold, shift
     - +46.3 / +29.1 / +17.65
     - +46.3 / +29.1 / +17.65

The worst setup path at both grades runs from ``smp_valid`` to ``u_input.window_idle[12]``, and our
clock check puts the worst port boundary against neighbours clocked at 350 ps at +7.2 ps (sample
setup at SS with the 950 MHz constraints; 2.1: +5.6 ps).

SLVT share 3.6% (2,187 of 60,666 instances; 2.1: 2.8%), within the 4.1% of release 2.1. Cell list:
all 51,401 instances of the synthesized netlist and all 138,267 of the final netlist and DEF (tap,
fill and decap cells included) are on the approved list. IR drop 0.72% at 850 MHz and 0.80% at
950 MHz. The RTL check proves all but 912 of 28,950 compare points, which rest on 20,000 random
cycles (2.1: 700 of 28,945).

Release 2.2
-----------

Release 2.2 is release 2.1's layout, unchanged: the final DEF and netlist of ``make flow`` have the
MD5 sums of release 2.1, the GDS equals it record by record (dates aside), and the committed views
equal the views built from it. Its figures are those of release 2.1 below at both grades, from the
whole sign-off runs of ``make signoff`` on a clean checkout of the judged commit ``f026a05`` (run
record "Release 2.2"). What changed is around the layout:

- The bench has two more runs (``ahb_reset_status`` and ``core_reset_samples``), which pass on the
  RTL and on the synthesized and final netlists at both grades. The Stonechat-TJD specification,
  section AHB reset alone, now gives the outcome of an AHB reset against a ``STATUS`` read for each
  hclk cycle of the reset. No case failed, so the function and the RTL are those of release 2.1.
- The trial patch passed a whole sign-off on this layout, and 37 seeded DRC window draws ran on it
  (run records "Metal-only stage on the release 2.1 layout" and "Window draws of the deck on the
  release 2.1 layout").
- The open items below give release 2.1's figures, with the SRAM power split, the estimate that
  leaves out the energy counted twice, and the clock buffers' power by cell (run record "Traces of
  release 2.1").

Release 2.1
-----------

Release 2.1 replaces release 2.0 as the product. It is the same RTL, function, synthesized netlist,
floorplan, pins, LEF abstract, macro places, grid, scan plan and placement, with a new clock tree
and the routing after it. Its figures come from the whole sign-off runs of both configurations made
by ``make signoff`` from a clean checkout of the judged commit ``c26503d``, each ``SIGNOFF PASS``
with 29 checks passed, and from our own checks in the same run (run record "Release 2.1"). The rest
of this note describes release 2.0; where it gives a figure that release 2.1 changes, this section
holds.

What changes for the integrator. The timing models in ``views/`` are rebuilt from the 2.1 layout
(``[[rebuilt]]`` passes in both configurations); the LEF abstract is unchanged. Clock-to-output at
the block's pins is at most 619.9 ps at SS, 428.0 ps at TT and 318.2 ps at FF (2.0: 677.6, 463.5
and 341.2 ps). ``make check-handoff`` found nothing on the 2.1 views.

Clock. Both trees are LVT from the root to the leaves, and no clock net carries an SLVT cell: 837
core_clk buffers (BUFx2 25, BUFx3 16, BUFx4 399, BUFx4f 3, BUFx5 1, BUFx8 302, BUFx10 2, BUFx12 89)
and 456 clock gates, against release 2.0's 1,001 buffers of which 806 SLVT and 126 LVT. The sinks
lie at 325.7 to 342.9 ps on sign-off's SS extraction (mean 331.8), the SRAM clock pins at 330.8 to
332.1 ps. The tree reached its band at the tree stage, and the post-route ECO stage changed no clock
cell (specification, sections Clock plan and Vt plan).

Spare cells. Each cluster's two spare flops hang behind its spare clock gate, whose enable and
test enable are on ``scan_en``. They shift in the chains in shift mode and hold in functional mode.
A fix that uses a spare flop opens its gate in metal (specification, section Spare cells).

Power of the workload at TT (mW), sign-off's groups. Release 1.3's figures are those of its record;
it had no split by group but the clock network.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3, 850 MHz
     - 2.0, 850 MHz
     - 2.1, 850 MHz
     - 2.0, 950 MHz
     - 2.1, 950 MHz
   * - Workload
     - 36.97
     - 38.22
     - 36.61
     - 42.42
     - 40.63
   * - Clock network
     - 4.81
     - 5.57
     - 4.28
     - 6.19
     - 4.75
   * - Registers
     - not recorded
     - not recorded
     - 8.31
     - not recorded
     - 9.21
   * - Logic
     - not recorded
     - not recorded
     - 8.03
     - not recorded
     - 8.89
   * - SRAMs
     - not recorded
     - 16.00
     - 16.00
     - 17.78
     - 17.78
   * - Leakage
     - not recorded
     - not recorded
     - 0.93
     - not recorded
     - 0.93

Every clock buffer is LVT. By cell, the core clock's buffers draw 1.60 mW in 295 ``BUFx8``, 1.21 mW
in 398 ``BUFx4``, 0.82 mW in 74 ``BUFx12`` and 0.09 mW in the other 47 (3.72 mW in all; 4.14 mW at
950 MHz), and hclk's 23 buffers 0.04 mW. The 456 clock gates draw 0.54 mW (0.60 mW), 0.47 mW of it
in 318 LVT gates and 0.06 mW in 138 RVT ones (run record "Traces of release 2.1", from make
power-breakdown). The targets of release 2.1, 4.81 mW for the
clock network and 37.46 mW at 850 MHz and 41.57 mW at 950 MHz for the workload, are met and are
goals of the sign-off configurations.

Timing, worst slack at each corner (ps); TNS is 0 in every mode and corner of both grades.

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz, SS / TT / FF
     - 950 MHz, SS / TT / FF
   * - Setup, func
     - +148.1 / +271.8 / +337.7
     - +24.1 / +147.8 / +213.7
   * - Hold, func
     - +40.6 / +29.5 / +17.9
     - +40.6 / +29.5 / +17.9
   * - Setup, shift
     - +914.0 / +1,004.6 / +1,052.9
     - +914.0 / +1,004.6 / +1,052.9
   * - Hold, shift
     - +40.6 / +29.5 / +16.1
     - +40.6 / +29.5 / +16.1

SLVT share 2.8% (1,695 of 60,027 instances; 2.0: 5.4%). Cell list: all 51,106 instances of the
synthesized netlist and all 138,325 of the final netlist and DEF (tap, fill and decap cells
included) are on the approved list. IR drop 0.76% at 850 MHz and 0.84% at 950 MHz.

Release 2.2 closes what release 2.1 left open: the trial patch's whole sign-off, the DRC window
draws on this layout, the trace of the port boundary (+5.6 ps, a slower sample data path rather
than the tree) and the clock buffers' power by cell. What section What is open or not checked lists
still holds.

Views
-----

The LEF abstract and the timing models at the slow, typical and fast corners are committed in
``views/``. Both sign-off runs held them equal to the views built from the routed layout, so the
committed files are those of this layout. The netlists, the SPEF per corner, the SDC per mode and
grade, and the GDS are built by ``make handoff`` in ``build/handoff/``. ``make check-handoff`` read
them back with 0 findings and caught each of its seven bad cases. Every view serves both grades
except the functional SDC (section Release 2.0).

Timing
------

Timing is signed off with extracted parasitics, 5% OCV, the specified uncertainty (setup 35 ps on
core_clk and 75 ps on hclk, hold 10 ps) and a 10% derate on the SRAMs. The two configurations
differ only in the core period of the functional mode, 1,176 ps in ``tjd`` and 1,052 ps in
``tjd_950``. Each row gives the worst path over the register and clock-gate endpoints and the
output ports, taken from each run's ``report.json`` and its endpoint table (``sta.tsv``). The worst
path of every row is the same in both runs. No endpoint fails in either run, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - WNS at 850 MHz, ``tjd`` (ps)
     - WNS at 950 MHz, ``tjd_950`` (ps)
     - TNS (ps)
     - Worst path (start, end)
   * - func
     - slow
     - setup
     - +148.4
     - +24.4
     - 0
     - ``u_bmu.g_slice[20].u_slice.slice_weight[1]$_SDFF_PP0_/QN`` to ``u_bmu.g_slice[20].u_slice.g_lane[1].scaled[13]$_DFF_P_/D``
   * - func
     - slow
     - hold
     - +45.0
     - +45.0
     - 0
     - ``u_adapt.term_decay0[8]$_SDFF_PP0_/QN`` to ``u_adapt.fill_run[7]$_SDFF_PP0_/SI``
   * - func
     - typical
     - setup
     - +306.1
     - +182.1
     - 0
     - the port ``smp_valid`` to ``u_input.window_idle[12]$_SDFF_PP0_/D``
   * - func
     - typical
     - hold
     - +27.1
     - +27.1
     - 0
     - the port ``ahb_hresetn`` to ``u_cdc.u_flag_sync.sync_out$_DFF_P_/D``
   * - func
     - fast
     - setup
     - +367.9
     - +243.9
     - 0
     - the port ``smp_valid`` to ``u_input.window_idle[12]$_SDFF_PP0_/D``
   * - func
     - fast
     - hold
     - +17.0
     - +17.0
     - 0
     - ``spare_x0y3_flop1/QN`` to ``spare_x0y2_flop0/SI``
   * - shift
     - slow
     - setup
     - +932.7
     - +932.7
     - 0
     - ``u_cdc.hold_rdata[2]$_DFF_P_/QN`` to ``u_ahb.hrdata_q[2]$_DFF_P_/D``
   * - shift
     - slow
     - hold
     - +45.0
     - +45.0
     - 0
     - as in func
   * - shift
     - typical
     - setup
     - +1016.8
     - +1016.8
     - 0
     - as at the slow corner
   * - shift
     - typical
     - hold
     - +27.1
     - +27.1
     - 0
     - as in func
   * - shift
     - fast
     - setup
     - +1060.8
     - +1060.8
     - 0
     - as at the slow corner
   * - shift
     - fast
     - hold
     - +17.0
     - +17.0
     - 0
     - as in func

The reports give the hold slack at the typical corner as 0.02705 ns, shown here as +27.1 ps. The
shift mode runs both clocks at 100 MHz with the same constraints in both configurations, so its
figures are equal. Hold does not depend on the period, and both modes and both runs give the same
hold figures. The worst hold path at the fast corner is a scan link between two spare flops.

None of these worst paths touches an SRAM. The tightest path that does is a hold path at the fast
corner, +21.1 ps in both runs from ``u_delay.g_lane[0].lane_data[6]$_DFF_P_/QN`` to
``u_delay.g_bank[1].u_bank.u_macro/wd_in[6]``. The tightest setup path through an SRAM ends at the
zone table's write data, +121.6 ps at 950 MHz and +245.6 ps at 850 MHz at the slow corner, from
``u_input.step_adapt$_SDFF_PP0_/QN`` to ``u_adapt.u_zone_table.u_macro/wd_in[56]``. Both slacks are
estimates because the SRAM views are typical only.

At 950 MHz two units have little setup slack left. ``scripts/unit_table.py --period 1052 --at 1000``
on the slow-corner table of ``tjd_950`` gives each unit's worst register endpoint and the endpoints
that would fail at a 1,000 ps period:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup at 1,052 ps (ps)
     - Failing at 1,000 ps
     - Worst path (start, end)
   * - u_bmu
     - +24.4
     - 18
     - ``slice_weight[1]`` to ``g_lane[1].scaled[13]`` of ``g_slice[20]``
   * - u_traceback
     - +25.5
     - 2
     - ``group_metric[2]`` to ``best_state[1]``
   * - u_input
     - +57.2
     - 0
     - the port ``smp_valid`` to ``window_idle[6]``
   * - u_branch
     - +63.9
     - 0
     - ``u_bmu.g_slice[3].u_slice.g_lane[0].metric[0]`` to ``g_state[7].difference[34]``
   * - u_acs
     - +63.9
     - 0
     - ``path_metric[85]`` to ``path_metric[166]``
   * - u_adapt
     - +112.8
     - 0
     - ``term_old1[3]`` to ``g_work[27].value[17]``
   * - all 13 units
     - +24.4
     - 20
     - 19,994 endpoints

The other seven units have 134.0 ps or more. The ACS loop keeps +63.9 ps at 950 MHz
(specification, section Timing budget of the ACS loop). The table counts register endpoints only,
and the output ports have +152.7 ps or more at 950 MHz.

Cell list and SLVT
------------------

The project's own cell-list check (``make check-cells``) reads the synthesized netlist and the
flow's final netlist and layout, and the SLVT check (``make slvt``) reads the final layout. The SLVT
share is counted over the functional instances and the SRAMs, without tap, fill and decap cells.
The spare cells are counted with them, and every spare is RVT.

.. list-table::
   :header-rows: 1

   * - Input
     - Instances
     - Outside the approved list
     - SLVT share (limit 28%)
   * - Synthesized netlist, the reference of ``equiv``
     - 51,106
     - 0
     - 8.6% (4,376)
   * - Final netlist of the flow, with tap, fill and decap cells
     - 139,427
     - 0
     - 5.4% (3,316 of 61,359)
   * - Routed layout, with tap, fill and decap cells
     - 139,427
     - 0
     - 5.4% (3,316 of 61,359)

The instance counts and the layout's share come from ``make check-cells`` and ``make slvt`` in the
working build. Because ``make slvt`` reads only the layout, the shares of the two netlists were
counted afterwards with the same script (``scripts/slvt_share.py``) on the same build's files. The
hand-off netlist ``tjd.v`` holds the same 61,359 instances and 3,316 SLVT cells as the final
netlist. Synthesis for 1,052 ps picks more SLVT cells than release 1.3's synthesis for 1,176 ps did
(4.9%). In the layout, 806 of the 3,316 are clock buffers that the ECO stage swapped to SLVT to
bring the clock tree into its band (run record "Routed layout of release 2.0").

Clock
-----

The core clock enters at the middle of the south edge and hclk beside the AHB pins. Both trees are
built on the approved clock buffers, 1,001 in all, of which the ECO stage left 806 SLVT and 126 LVT
(run record "Routed layout of release 2.0"). Each SRAM
clock pin hangs alone on a leaf buffer below its own clock gate, which the macro's chip enable opens
and which ``scan_en`` also opens as its test enable. The tree is the same for both grades, and both
sign-off runs give these insertion delays from the clock ports to the register clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ps)
     - core_clk mean (ps)
     - core_clk port register furthest from the mean (ps)
     - hclk insertion (ps)
     - hclk mean (ps)
   * - slow
     - 304.2 to 321.8
     - 312.4
     - 319.6 (``u_input.sample0_bmu[6]``, 7.2 late)
     - 128.1 to 133.8
     - 129.6
   * - typical
     - 215.2 to 228.1
     - 221.4
     - 226.4 (``u_input.sample0_bmu[6]``, 5.0 late)
     - 90.1 to 93.7
     - 91.5
   * - fast
     - 162.8 to 176.0
     - 169.2
     - 173.3 (``u_input.flush_clear``, 4.1 late)
     - 68.3 to 70.5
     - 69.5

The ranges come from the clock arrival of every sink in each run's endpoint tables, and the means
and port registers from the ``clocks`` check of ``report.json``. The table covers the 9,434 core_clk
and 100 hclk flops, of which 114 and 4 are spare flops. The port registers are the 250 core_clk and
85 hclk registers that the sample, decision, AHB and scan ports reach. Sign-off counts the port
budgets from the mean arrival, and no port register lies more than 7.2 ps (core_clk) or 3.2 ps
(hclk) from it at any corner.

Our own clock check (``make clock-insertion``) reads the layout at each corner with the sign-off
run's own extraction (that of ``tjd``, which equals that of ``tjd_950`` but for the date in its
header), the driving cell of the clock port and the late derate. It ran once with each
grade's functional constraints, and the insertion delay came out the same in both. These are the
figures that we hold to the 350 ps limit, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion at the slow corner (ps)
     - Mean (ps)
   * - core_clk flop and SRAM clock pins (9,441)
     - 326.2 to 343.0
     - 334.5
   * - SRAM clock pins (7, estimate)
     - 334.5 to 341.5
     -
   * - spare flops on core_clk (114)
     - 327.2 to 343.0
     -
   * - ``smp_`` input registers (216)
     - 327.1 to 341.4
     - 333.5
   * - ``dec_`` output registers (4)
     - 331.1 to 331.9
     - 331.5
   * - hclk, 100 flops
     - 138.5 to 142.6
     - 140.1

Every core_clk sink lies in the band of 320 to 350 ps, the latest (``spare_x7y4_flop1``) 7.0 ps
under the limit. The ECO stage aims the top of the tree 10 ps under the limit on the flow's own
extraction, because that extraction reads the clock earlier than sign-off's. On that extraction the same check read 325.1 to 339.9 ps
(run record "Routed layout of release 2.0"), 3.1 ps under the sign-off extraction at the latest
sink.

The same check then times the sample and decision ports against an equalizer and an ECC front end
clocked at the depth that the chip gives them. That depth is 350 ps at the slow corner, and at the
fast and typical corners 350 ps scaled by this block's own mean arrival at that corner over its mean
at the slow corner (189.6 ps at FF, 248.0 ps at TT). The port delays are the committed ones. Sign-off
counts the same delays from the block's mean arrival, which is kinder for the decision hold and the
sample setup. The table gives our check's figures beside sign-off's own, which
``scripts/port_slack.py`` takes from each run's timing tables. Hold does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Port group, check
     - Own check, slow (ps)
     - Own check, fast (ps)
     - Own check, typical (ps)
     - Sign-off, slow (ps)
     - Sign-off, fast (ps)
     - Sign-off, typical (ps)
   * - ``smp_`` setup, 850 MHz
     - +165.7
     - +359.5
     - +294.9
     - +181.2
     - +367.9
     - +306.1
   * - ``smp_`` setup, 950 MHz
     - +41.7
     - +235.5
     - +170.9
     - +57.2
     - +243.9
     - +182.1
   * - ``smp_`` hold, both grades
     - +113.7
     - +53.4
     - +78.4
     - +54.0
     - +21.1
     - +36.3
   * - ``dec_`` setup, 850 MHz
     - +292.1
     - +383.8
     - +351.3
     - +276.7
     - +375.3
     - +340.1
   * - ``dec_`` setup, 950 MHz
     - +168.1
     - +259.8
     - +227.3
     - +152.7
     - +251.3
     - +216.1
   * - ``dec_`` hold, both grades
     - +52.0
     - +21.3
     - +33.1
     - +111.6
     - +53.5
     - +75.2

Our check passed at every corner with both grades' constraints. Its tightest figure is the
decision hold at the fast corner, +21.3 ps from ``u_traceback.dec_bits[0]`` to ``dec_bits[0]``, and
at 950 MHz the sample setup at the slow corner follows with +41.7 ps. The sample setup figures end
at ``u_input.window_idle[6]`` (slow corner) and ``u_input.window_idle[12]`` (fast and typical),
from ``smp_valid``. The sample hold figures end at input registers, ``u_input.sample0[5]`` (from
``smp_sample0[5]``) at the fast corner. Each figure of our check is also how far the neighbours'
clock may arrive away from the assumed depth before that check fails. Our check also times each
path with sign-off's counting, and those figures differ from sign-off's own by up to 1.7 ps (the
sample hold at the typical corner, +34.6 against +36.3 ps), so they are not given here.

Power and IR drop
-----------------

Power is taken at the typical corner in the functional mode over the sustained workload of the
bench (``test=workload``), with the sign-off extraction. Each configuration runs the workload at its
own core period, so the same steps take 20,530.1 ns and 784.7 nJ at 850 MHz, and 18,525.3 ns and
785.9 nJ at 950 MHz. The cells use the kit's typical views and the activity of the workload,
simulated on the routed netlist without cell delays, so glitch power is left out. The SRAM part rests
on the SRAMs' typical-only Liberty views and on the power of a macro at full activity that sign-off
adds to every macro whatever its activity (``power.macro_mw`` in the limits), 1.2 mW at 850 MHz and
1.35 mW at 950 MHz. Every power figure below is therefore an estimate, and so is the IR drop
computed from it. Static IR drop is computed with ideal supplies on the nine M9 pin straps of each
rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop at 850 MHz (limit 3%)
     - Static drop at 950 MHz (limit 3%)
     - Worst point, both runs
   * - VDD
     - 0.71% (4.99 mV)
     - 0.79% (5.54 mV)
     - ``u_survivor.g_bank[1].u_bank.u_macro`` at (170.878, 71.952)
   * - VSS
     - 0.70% (4.90 mV)
     - 0.78% (5.44 mV)
     - ``u_survivor.g_bank[1].u_bank.u_macro`` at (170.878, 71.568)

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - 850 MHz, ``tjd``
     - 950 MHz, ``tjd_950``
   * - Total
     - 38.22 (limit 38.9)
     - 42.42 (limit 43.4)
   * - Internal
     - 19.88
     - 22.05
   * - Switching
     - 8.98
     - 9.96
   * - Leakage
     - 0.95
     - 0.95
   * - Clock network
     - 5.57
     - 6.19
   * - Sequential
     - 8.48
     - 9.40
   * - Combinational
     - 8.17
     - 9.05
   * - Macros (the seven SRAMs)
     - 16.00
     - 17.78
   * - of which from the SRAM views
     - 7.60
     - 8.33
   * - of which added from the limits
     - 8.40
     - 9.45

Internal, switching and leakage power do not include the power that sign-off adds for the SRAMs.
Clock network, sequential, combinational and macros add up to the total. Both totals are within
the grade's limit (specification, section Speed grades), with 0.68 mW to spare at 850 MHz and
0.98 mW at 950 MHz.

Against release 1.3 at 850 MHz (36.97 mW), the clock network draws 0.76 mW more and the
combinational cells 0.42 mW more, while the SRAMs and the registers draw about the same. The tree
has 1,001 buffers against 918, 806 of them SLVT, and synthesis for the shorter period gave 1,153
more cells.

``make power-breakdown`` splits the power of each sign-off run by kind of cell, SRAM, clock tree and
unit (``build/power_breakdown`` for ``tjd``, ``build/power_breakdown_950`` for ``tjd_950``). Its
split by kind follows the cells' roles in the netlist and differs from sign-off's groups above by a
few hundredths of a mW.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - 850 MHz (mW)
     - 950 MHz (mW)
   * - SRAMs, from their views
     - 7
     - 7.60
     - 8.33
   * - SRAMs, added from the limits
     - 7
     - 8.40
     - 9.45
   * - Registers
     - 9,534
     - 8.48
     - 9.40
   * - Combinational cells
     - 50,361
     - 8.15
     - 9.03
   * - Clock buffers
     - 1,001
     - 4.95
     - 5.51
   * - Clock gates
     - 456
     - 0.64
     - 0.71
   * - Fill and tap cells
     - 78,068
     - 0.00
     - 0.00
   * - Sum
     - 139,427
     - 38.22
     - 42.42

With the internal power of the registers' clock pins (4.22 and 4.67 mW), the clock trees draw
9.81 mW at 850 MHz and 10.89 mW at 950 MHz. By unit, the branch-metric unit draws most of the logic
power:

.. list-table::
   :header-rows: 1

   * - Unit (registers and logic)
     - Cells
     - 850 MHz (mW)
     - 950 MHz (mW)
   * - branch metrics
     - 30,247
     - 11.47
     - 12.71
   * - add-compare-select
     - 7,368
     - 2.42
     - 2.68
   * - adaptation and lookup
     - 8,481
     - 1.01
     - 1.12
   * - survivor store and traceback
     - 4,573
     - 0.87
     - 0.96
   * - input
     - 930
     - 0.33
     - 0.37
   * - delay
     - 479
     - 0.18
     - 0.20
   * - bus and registers
     - 2,537
     - 0.03
     - 0.03
   * - not traced to a unit
     - 5,280
     - 0.32
     - 0.36

The SRAM power is split per macro below. The Liberty views charge 1.345 pJ at each rising and each
falling edge of the clock pin and a small energy at the other pins, and they leak 128.9 uW per
macro. Accesses are the cycles with the chip enable asserted, and each macro's clock gate passes an
edge only in those cycles (at 850 MHz the breakdown counts as many clock edges as accesses).

.. list-table:: SRAM power at 850 MHz (``tjd``, 1.2 mW added per macro)
   :header-rows: 1

   * - SRAM
     - Accesses per 100 cycles
     - Clock pin (mW)
     - Other pins (mW)
     - Switching (mW)
     - Leakage (mW)
     - Added (mW)
     - Total (mW)
   * - ``u_adapt.u_zone_table.u_macro``
     - 0.0
     - 0.00
     - 0.00
     - 0.00
     - 0.13
     - 1.20
     - 1.33
   * - ``u_delay.g_bank[0].u_bank.u_macro``
     - 20.8
     - 0.41
     - 0.07
     - 0.00
     - 0.13
     - 1.20
     - 1.81
   * - ``u_delay.g_bank[1].u_bank.u_macro``
     - 20.8
     - 0.41
     - 0.07
     - 0.00
     - 0.13
     - 1.20
     - 1.81
   * - ``u_survivor.g_bank[0].u_bank.u_macro``
     - 62.7
     - 1.32
     - 0.11
     - 0.01
     - 0.13
     - 1.20
     - 2.77
   * - ``u_survivor.g_bank[1].u_bank.u_macro``
     - 62.6
     - 1.32
     - 0.11
     - 0.00
     - 0.13
     - 1.20
     - 2.76
   * - ``u_survivor.g_bank[2].u_bank.u_macro``
     - 61.9
     - 1.30
     - 0.11
     - 0.01
     - 0.13
     - 1.20
     - 2.75
   * - ``u_survivor.g_bank[3].u_bank.u_macro``
     - 62.4
     - 1.31
     - 0.11
     - 0.00
     - 0.13
     - 1.20
     - 2.76

.. list-table:: SRAM power at 950 MHz (``tjd_950``, 1.35 mW added per macro)
   :header-rows: 1

   * - SRAM
     - Accesses per 100 cycles
     - Clock pin (mW)
     - Other pins (mW)
     - Switching (mW)
     - Leakage (mW)
     - Added (mW)
     - Total (mW)
   * - ``u_adapt.u_zone_table.u_macro``
     - 0.0
     - 0.00
     - 0.00
     - 0.00
     - 0.13
     - 1.35
     - 1.48
   * - ``u_delay.g_bank[0].u_bank.u_macro``
     - 20.6
     - 0.46
     - 0.07
     - 0.00
     - 0.13
     - 1.35
     - 2.01
   * - ``u_delay.g_bank[1].u_bank.u_macro``
     - 20.6
     - 0.46
     - 0.07
     - 0.00
     - 0.13
     - 1.35
     - 2.01
   * - ``u_survivor.g_bank[0].u_bank.u_macro``
     - 62.1
     - 1.46
     - 0.13
     - 0.01
     - 0.13
     - 1.35
     - 3.08
   * - ``u_survivor.g_bank[1].u_bank.u_macro``
     - 62.1
     - 1.46
     - 0.13
     - 0.00
     - 0.13
     - 1.35
     - 3.07
   * - ``u_survivor.g_bank[2].u_bank.u_macro``
     - 61.4
     - 1.44
     - 0.13
     - 0.01
     - 0.13
     - 1.35
     - 3.06
   * - ``u_survivor.g_bank[3].u_bank.u_macro``
     - 61.8
     - 1.46
     - 0.13
     - 0.00
     - 0.13
     - 1.35
     - 3.06

Of the 7.60 mW that the views give at 850 MHz, 6.67 mW is internal power, almost all of it at the
clock pins, 0.03 mW is switching and 0.90 mW leakage. At 950 MHz the views give 8.33 mW, of which
7.40 mW is internal. The leakage and the added power do not depend on the activity, and together
they make up 58% of the SRAM figure at either grade.

At 950 MHz the breakdown counts 17,610 cycles of 1,052 ps in the workload, and its clock edges per
100 cycles equal the accesses, as at 850 MHz. Each bank's rates per 100 cycles are a little lower
than at 850 MHz, because the configuration at the start of the workload takes the same time on the
fabric clock and so more core cycles. The first 950 MHz breakdown had counted the cycles at
1,176 ps, 12% too few. The script now takes the period from the sign-off run, and every figure
here comes from the corrected run. No power figure depends on the period.

Scan
----

Full scan uses 16 chains. The hclk flops form chain 15, and the core_clk flops are balanced over
chains 0 to 14. The 118 spare flops are stitched in by location, 114 on chains 0 to 14 and 4 on
chain 15. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and every scan pin is on the
north edge. Both clocks shift at 100 MHz, in phase, at either grade. The lengths below are those of
the flow's chain list (``build/flow/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Spare flops among them
   * - 0
     - core_clk
     - 628
     - 14
   * - 1 to 14
     - core_clk
     - 629 each
     - 100 in all
   * - 15
     - hclk
     - 100
     - 4

The scan flop has only an inverted output, so a chain of odd length returns its pattern inverted.
``scan_en`` selects the scan input of every flop and opens every clock gate, whose test enable it
drives. The chains shift with ``scan_en`` at 1, and capture and functional operation need it at 0.
Both resets act on the flops through their data inputs, which ``scan_en`` bypasses, so a reset
should not disturb the shift. We hold both resets high while shifting. During capture,
``core_rst_n`` acts through its two-flop synchronizer as in functional operation.

Our scan shift simulation sends a random pattern through all 16 chains of the routed netlist and
compares every bit. It passed on this layout, with 11,634 bits compared over chains of 100 to 629
flops.

Pins, power and keep-out
------------------------

Every signal pin is a stub 84 nm deep and 24 nm wide at the block edge. The pins stand exactly
where release 1.0 put them, and the LEF abstract equals release 1.0's. The floorplan places them
from a list taken from that abstract, and our own pin check (``make check-pins``) holds the
committed abstract to the list.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
     - Position along the edge (um)
   * - west
     - M4
     - 20
     - ``smp_valid``, ``smp_sector_start``, ``smp_sample0``, ``smp_sample1``, ``smp_zone``
     - y 60.10 to 61.92
   * - east
     - M4
     - 4
     - ``dec_valid``, ``dec_sector_start``, ``dec_bits``
     - y 40.80 to 50.30
   * - south
     - M5
     - 2
     - ``core_clk``, ``core_rst_n``
     - x 94.18 to 94.27
   * - south
     - M5
     - 88
     - ``hclk`` and every ``ahb_`` port
     - x 132.86 to 141.12, with ``ahb_htrans[0]`` at 172.42
   * - north
     - M5
     - 33
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x 6.05 to 171.17

The supplies are ``VDD`` and ``VSS``, each as nine straps of 1.6 um on M9 that run north to south
from y 2.151 to 135.279 um. The chip grid must land on them from above.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps at x (um, west edge)
   * - VDD
     - M9
     - 7.96 + 20 k (k = 0 to 8)
   * - VSS
     - M9
     - 5.36 + 20 k (k = 0 to 8)

.. list-table::
   :header-rows: 1

   * - Grid layer
     - Shape
   * - M1, M2
     - rails of 0.018 um along every row
   * - M5
     - straps of 0.12 um at a 4.32 um pitch, and 2.16 um over the SRAMs
   * - M6
     - straps of 0.288 um at a 4.48 um pitch
   * - M7
     - straps of 0.544 um at a 10 um pitch
   * - M8, M9
     - straps of 1.6 um at a 20 um pitch, M9 carrying the pins

The abstract closes M1 to M9 and the threshold-voltage layers over the whole block, so the chip
routes nothing across it. The block's rows, cells and grid stay at least 2.1 um inside its
boundary, and only the pin stubs reach the edge. The block therefore needs no keep-out for the
spacing rules. It needs room in front of its pins, and we ask for:

- a placement keep-out of 3 um at 25% density in front of each pin group, the same that the block
  keeps before its own SRAM pin edges, so that the chip's wires can reach the pins,
- no chip power strap on M4 in front of the west and east pin groups, or on M5 in front of the
  south and north ones,
- chip rows beside the block that are either blocked or at least 14 um long, because tap
  insertion can leave a shorter row segment beside a macro without a tap.

Spare cells
-----------

Once the base masks are made, a fix of the function can change only metal and vias. The block
therefore carries spare cells in small clusters over the standard-cell area, and a stage of the
flow connects them for a metal-only fix. Release 2.0 has its own spares, placed by the flow's spare
stage on the new layout to the plan of release 1.2, and every one of them is unused. The mix serves
the fixes that we expect in this block, a few gates of control logic and a register or two in the
bus and register block, the adaptation's control and the traceback's control.

The clusters stand on a grid of 9 x 7 points at a pitch of 19.21 x 19.02 um. The four points that
fall in the delay banks and the zone table (x1y0, x5y0, x1y1 and x5y1) have no cluster, which
leaves 59 clusters and 1,239 spare cells, 2.02% of the 61,352 placed cells. Every standard-cell
site lies within 14.27 um of a cluster, the farthest from ``spare_x6y4``. These figures come from
the spare report of the layout (``make spare-report``, kept with run record "Metal-only stage on
the release 2.0 layout"), and ``make check-spares`` passed on it with 0 failures. A cluster is named
after its grid point, and its cells are named ``spare_x<i>y<j>_<spare>`` (for example
``spare_x6y1_flop0``). The 57 clusters on core_clk serve the core. The two nearest the bus logic,
``spare_x6y0`` and ``spare_x7y0``, hang on hclk, so that a fix in the fabric domain finds flops of
its own.

Each cluster holds the same 21 cells, all RVT at x1 or larger and on the approved list:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Count
     - Use
   * - ``flop0``, ``flop1``
     - SDFHx1
     - 2
     - a new or cloned register, scanned like every other
   * - ``gate``
     - ICGx1
     - 1
     - a clock gate for a spare flop of a gated register bank
   * - ``low0`` to ``low2``
     - TIELOx1
     - 3
     - hold the spare inputs low
   * - ``high``
     - TIEHIx1
     - 1
     - a constant 1 for a fix
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - polarity, or as a pair a buffer that re-drives a net or delays a hold path
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2
     - two-input terms
   * - ``nand3``, ``nor3``
     - NAND3x1, NOR3x1
     - 2
     - three-input decode of a state or an address
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 2
     - qualify an enable or a valid
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 4
     - and-or terms in one stage
   * - ``ao22``
     - AO22x1
     - 1
     - a 2:1 mux with ``inv0`` on its select, since the approved list has no mux cell
   * - ``xor2``
     - XOR2x1
     - 1
     - compare, parity, or a bit inverted under control

The spares are held as follows:

- Every spare input is tied to one of its cluster's tie-low cells, and every gate output is open.
- The logic spares and their tie nets are don't-touch, so repair neither removed nor buffered them.
- The clusters were placed after global placement and fixed, so no later stage moved them.
- The spare flops hang on the clock tree like every other register, with D tied low and SE on
  ``scan_en``, and sit in the scan chains. The spare clock gate's clock pin is a sink of the tree,
  its enable is tied low and its output is open. A fix that needs a gated register moves a spare
  flop's clock pin to that output.

On release 1.2 the spares cost 0.59 mW of the workload's power, most of it clock power for the 177
clock pins of the spare flops and gates (run record "Release 1.2"). The cost was not measured again
on release 2.0.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is written as a patch in ``eco/`` and made with ``make metal-eco PATCH=eco/NAME.patch`` on
the final layout of the release. The patch has three kinds of line:

.. list-table::
   :header-rows: 1

   * - Patch line
     - Effect
   * - ``net NAME``
     - creates a new net
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a free pin on ``NET``, a net name or ``INST/PIN`` for the net now on that pin

A patch cannot add, remove, move or resize a cell. The stage routes only the nets that the patch
changes or creates, on the lowest layers that leave them clean (M2 to M3 first), and holds every
other wire as it is in the release. It reports the metal and via layers that changed, and timing
at the slow and fast corners, and it repairs nothing. Each fix then has its own sign-off
configuration with the block's limits and a ``[frozen]`` table. That table starts from the
release's layout and holds the base layers, the pins, the pin order, the outline, the clock tree
and every metal and via layer that the stage reports unchanged. ``make metal-eco-signoff
PATCH=eco/NAME.patch`` runs that sign-off and then the scan shift and clock checks on the patched
For the chip this means:

- The base masks stay. A fix changes only the metal and via masks that its report names.
- The LEF abstract and the pins do not change with a metal-only fix. The chip's floorplan and its
  routing to the block stay as they are.
- A touched net is rerouted in full, so a fix that takes a load from a long net can change upper
  metal layers too. The report names them.
- We re-issue the timing models, the netlist, the SPEF and the GDS with every fix, because the
  rerouted nets and the spares that a fix uses change the timing.
- A used spare flop keeps its place in its chain, so the chains keep their length and order.

A fix of release 2.0 starts from the final layout of ``make flow`` with all 1,239 spares free. Like
the release, it must be signed off at both grades. The stage times a patch with ``func_950.sdc``,
the constraints of the grade that the layout closes at. When the base is given as a copy
(``METAL_ECO_BASE``), every target that reads ``build/metal_eco/NAME`` needs the same
``METAL_ECO_BASE``, or make rebuilds the flow's layout as the base.

We tried the stage on this layout with a patch that keeps the function (run record "Metal-only
stage on the release 2.0 layout"). It clones ``u_survivor.read_done`` onto ``spare_x8y2_flop0`` and
drives one load of ``u_survivor.waiting_flags[117]`` through the two spare inverters of the same
cluster. Every net that it touches stays on M1 to M3. The trial is not part of the release and is
not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - Nets rerouted
     - 7 (two of them new)
   * - Masks changed
     - M1, V1, M2, V2, M3
   * - Spares used
     - 3 (``flop0``, ``inv0`` and ``inv1`` of ``x8y2``)
   * - Cells added, removed, resized or moved
     - 0
   * - Sign-off checks run
     - ``equiv``, ``frozen`` (all 19 of its items) and ``routing`` passed, the others were not run
   * - Setup, func, slow corner, 950 MHz, stage's extraction (ps)
     - +13.7, as on the base
   * - Hold, func, fast corner, stage's extraction (ps)
     - +17.6, as on the base
   * - Scan shift, 16 chains
     - pass, 11,634 bits, the clone on its chain
   * - Clock insertion, stage's extraction
     - 325.1 to 339.9 ps, pass

The timing rows are the flow's own timing of the stage's extraction, not sign-off's. The trial's
sign-off configuration carries the 850 MHz limits only.

Release 2.0
-----------

Release 2.0 is a new layout of every mask, built from release 1.3's RTL without a change and closed
at 950 MHz. No pipeline stage was added, so both grades decide two bits per cycle with the same
function at the ports, cycle for cycle. The bench passed at both periods on the RTL and on the
synthesized and final netlists (``bench`` and ``gatesim`` of both runs).

For the integrator
~~~~~~~~~~~~~~~~~~

Each SoC times the block with its own functional SDC from the hand-off:

.. list-table::
   :header-rows: 1

   * - SoC
     - Core clock
     - Functional SDC
     - Scan shift SDC
     - Sign-off configuration
   * - Drive SoC
     - 850 MHz (1,176 ps)
     - ``tjd_func.sdc``
     - ``tjd_shift.sdc``
     - ``tjd``
   * - Faster derivative
     - 950 MHz (1,052 ps)
     - ``tjd_func_950.sdc``
     - ``tjd_shift.sdc``
     - ``tjd_950``

Both SoCs use the same timing models, netlist, SPEF, LEF abstract and GDS. The Liberty models do not
depend on the grade, because an arc's delay does not depend on the period. Written from either
grade's functional constraints, each of the three came out the same line for line (Stonechat-TJD
integration notes, section Hand-off views). The two functional SDC files differ in the core period
and in the two constraints that follow it, the scan ports' functional budget of 40% of the period
and the bound of one core period on each crossing. The other port budgets are given in
picoseconds and are the same for both grades, and so is the shift mode.

No binning is claimed. The layout is signed off at 950 MHz at the slow corner, so every good part
runs at either clock and nothing is screened by speed. 950 MHz is the clock of the derivative SoC,
not a speed bin (specification, section Speed grades).

The outline, the pins and the LEF abstract are those of release 1.0, as in every release since. A
chip that used release 1.3 moves to release 2.0 with a full mask set and new timing models,
netlist, SPEF and GDS, and its floorplan stays as it is. No mask of release 1.3 is reused.

For firmware
~~~~~~~~~~~~

The registers are those of release 1.3, which added the ``STATUS.FLUSH_CUT`` bit and a new version
in ``ID`` as a metal-only fix (specification, section Flush cut short). Release 2.0 builds the same
function from the RTL.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Releases 1.3 and 2.0
   * - ``ID`` (0x000)
     - 0x544A0110, version 0x01
     - 0x544A0210, version 0x02
   * - ``STATUS`` (0x00C) bit 3
     - reads 0
     - ``FLUSH_CUT``, read-only and sticky, cleared by the read that returns it and by a core reset

The bit is set when a real step arrives after a gap of at least ``FILL_GAP`` idle cycles, once fill
has started and before the flush has completed (at the reset value, a step 258 to 778 cycles after
the last real step). It flags a read that may have been cut into by the next one. If the next read
came from another track, the last steps of the cut read and the first steps of the next can be
misdecided, so firmware reads ``STATUS`` after each read that ends a track and retries or marks both
reads if the bit is set. A jump between tracks after a shorter gap is not seen. ``ID`` reads the
same in releases 1.3 and 2.0, so firmware cannot tell them apart, and it has no need to, because the
function is the same.

Release 1.3 and release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of its sign-off run (run record "Release 1.3"). The release 2.0
columns come from the two sign-off runs above, and the clock and port boundary rows from our own
clock check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 850 MHz
     - Release 2.0, 850 MHz
     - Release 2.0, 950 MHz
   * - Setup, func, slow corner (ps)
     - +84.0
     - +148.4
     - +24.4
   * - Setup, func, typical and fast corners (ps)
     - +298.3, +373.1
     - +306.1, +367.9
     - +182.1, +243.9
   * - Setup, shift, slow corner (ps)
     - +923.3
     - +932.7
     - +932.7
   * - Hold, fast and slow corners (ps)
     - +16.7, +43.9
     - +17.0, +45.0
     - +17.0, +45.0
   * - Sign-off's worst sample hold, fast corner (ps)
     - +17.4 (``smp_sample1[1]``)
     - +21.1 (``smp_sample0[5]``)
     - +21.1 (``smp_sample0[5]``)
   * - Power of the workload (mW)
     - 36.97
     - 38.22
     - 42.42
   * - IR drop, VDD
     - 0.71%
     - 0.71%
     - 0.79%
   * - Placed cells, spares used
     - 59,534, 24 of 1,239
     - 61,352, none of 1,239
     - 61,352, none of 1,239
   * - Cell area (um2), utilization
     - 9,117.0, 59.0%
     - 9,353.4, 60.0%
     - 9,353.4, 60.0%
   * - Wire length (um)
     - 342,841
     - 361,124
     - 361,124
   * - Timed endpoints
     - 39,938
     - 39,940
     - 39,940
   * - Cells of the synthesized netlist (sign-off's count)
     - 49,946 (synthesized for 1,176 ps)
     - 51,099 (synthesized for 1,052 ps)
     - 51,099
   * - SLVT share of the layout
     - 4.6%
     - 5.4%
     - 5.4%
   * - Clock buffers
     - 918
     - 1,001
     - 1,001
   * - Sign-off's core_clk insertion, slow corner (ps)
     - 300.7 to 321.1
     - 304.2 to 321.8
     - 304.2 to 321.8
   * - Own clock check, core_clk at the slow corner (ps)
     - 325.1 to 342.0
     - 326.2 to 343.0
     - 326.2 to 343.0
   * - Own check's worst port boundary (ps)
     - +30.8 (decision hold, fast corner)
     - +21.3 (decision hold, fast corner)
     - +21.3 (decision hold, fast corner)
   * - Scan shift
     - 16 chains, 11,635 bits
     - 16 chains, 11,634 bits
     - 16 chains, 11,634 bits
   * - Masks changed against the previous release
     - M1, V1, M2, V2, M3, V3, M4
     - all
     - all
   * - Bench line and branch coverage
     - 100%, 100% (1,049 lines, 512 branches)
     - 100%, 100% (1,049 lines, 512 branches)
     - 100%, 100% (1,049 lines, 512 branches)

Sign-off's figures and our own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off note of release 1.3 gave +16.3 ps as sign-off's worst sample hold at the fast corner.
That figure was our own port boundary check's timing of sign-off's extraction. Sign-off's own table
for release 1.3 gives +17.4 ps for that path (``smp_sample1[1]`` to ``u_input.sample1[1]``), and its
worst hold was +16.7 ps on a scan link (Stonechat-TJD design review, DR42). In this note every
column labelled as sign-off's comes from sign-off's own timing tables, for the port groups through
``scripts/port_slack.py``, and every figure of our own checks is labelled as ours. The two can
differ by a picosecond or so on the same path and the same extraction.

What is open or not checked
---------------------------

We list here what this hand-off leaves open and what no check covered:

- The SRAM views are typical only, so every path to or from an SRAM, the clock arrival at the SRAM
  clock pins, the power and the IR drop are estimates, as marked above.
- Each SRAM's power is what its view charges at the clock pin and the other pins, the view's
  leakage, and the 1.2 mW (1.35 mW at 950 MHz) that sign-off adds whatever the activity. On the
  release 2.1 layout the macro group of 16.00 mW at 850 MHz holds 6.70 mW of dynamic power from the
  views, 0.90 mW of their leakage and the added 8.40 mW (at 950 MHz 7.42, 0.90 and 9.45 of
  17.78 mW). The added term stands for a whole macro at full activity, so the views' dynamic part
  counts the same energy a second time. Without it the workload takes 29.91 mW at 850 MHz and
  33.21 mW at 950 MHz, both estimates (run record "Traces of release 2.1"). On the release 2.3
  layout the split is 6.70, 0.90 and 8.40 mW (7.43, 0.90 and 9.45 mW at 950 MHz), and the workload
  without the views' dynamic part takes 30.43 mW at 850 MHz and 33.78 mW at 950 MHz, both estimates
  (run record "Release 2.3"). Sign-off's 37.13 and 41.21 mW stay the signed figures of release 2.3,
  and the IR drop rests on them.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- The hand-off SPEF comes from the router's extraction, which finds 63.01 pF of wire capacitance
  where sign-off's extraction of the same layout finds 57.11 pF (the totals of the two SPEF files of
  the slow corner, release 2.3 layout; 61.05 and 55.30 pF on release 2.1). The SPEF and the timing
  models are therefore somewhat slower than the layout that sign-off times.
- The timing models carry no power, and their area of 13,533.41 um2 (release 2.3 views) is that of
  the cells and SRAMs, not the block's footprint of 24,356 um2.
- The hand-off SDC resolves the port delays at the slow and fast corners only. The typical corner
  has no resolved mean arrival.
- The DRC deck runs on 51 of the die's 252 windows in a run. In each sign-off run about 33,000
  markers in the rules that stock blocks also break were not judged. 37 seeded window draws on the
  release 2.3 layout checked 209 of the 252 windows with no judged marker (run record "Window draws
  of the deck on the release 2.3 layout"). The other 43 were drawn by no seed and are not checked:
  29 lie over the SRAMs, one of them with 128 logic cells beside survivor bank 3, and 14 at or next
  to the die's edge, with at most 18 logic cells each. The SRAMs are
  empty cells in the GDS and were taken as their LEF pins.
- The kit has no LVS deck. Sign-off traced the GDS metal and vias to the cells' pins and extracted
  no device. The kit has no antenna rules either, so antennas were not checked.
- Equivalence was proven with ``scan_en`` at 0 only and without the scan outputs. The layout is
  proven equal to the synthesized netlist in every point, and against the RTL itself 912 of 28,950
  compare points rest on 20,000 random cycles (``rtl`` check of both runs of release 2.3; 700 on
  release 2.1, 909 on release 2.0).
- ``STATUS.FLUSH_CUT`` cannot see a jump between tracks after a gap shorter than ``FILL_GAP``. An
  AHB reset against a ``STATUS`` read is tested at every hclk cycle of the read (bench run
  ``ahb_reset_status``), but a one-cycle core reset with samples in traffic is not run, and the end
  of the ERROR window after a core reset is not found exactly (Stonechat-TJD design review, section
  Reset rows of the collision table).
- The block has 60,659 placed cells on the release 2.3 layout (60,020 on 2.1, 61,352 on 2.0),
  against the about 50,000 placed instances that the requirements plan. The synthesized netlist
  already has 51,401 instances, and repair, the clock trees and the spares add the rest.
- Clock-domain crossings were searched in the functional mode only.
- The scan chains were shifted with both resets high only, and no capture or test pattern was
  simulated.
- The keep-out and the pin access were not tried in a chip, and no DRC ran with chip cells next to
  the block.
- No metal-only fix has been made or tried on release 2.3. The trial patch, which opens a spare
  clock gate, names cells and nets of the release 2.1 layout, where it passed a whole sign-off at
  850 MHz (run record "Metal-only stage on the release 2.1 layout"), and it runs at ``f026a05``. No
  sign-off configuration of a fix yet carries the 950 MHz limits.
- The worst port boundary of our clock check against neighbours at 350 ps is +7.2 ps (sample setup
  at SS under the 950 MHz constraints; +5.6 ps on release 2.1, +41.7 ps on release 2.0), on the
  path from ``smp_valid`` to ``u_input.window_idle[12]``.
- A row write into the current zone's row between its change's arrival at the adaptation and the
  working-set load's read does not reload the BMU set, so the lookup serves the codes from before
  the write for at most six steps (Stonechat-TJD interface specification, section Collisions and
  ordering).
- ``STATES = 8`` is run in the bench only (``zone_lookup_8``). It is not synthesized, laid out or
  signed off.
