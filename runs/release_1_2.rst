Release 1.2
===========

Release 1.2 was judged on commit ``05393a2``, cloned into an empty folder with no ``build/`` and an
empty ``HOME``. Its build inputs are those of ``cc676b4``, on which the closing run below was made;
the one commit between them adds documents only. Three runs were made in the clone:

- ``make signoff``: every stage from the RTL (approved cell kit, synthesis, bench vectors and the
  twelve bench runs, the flow with the spare stage to the ECO-fixed GDS, the hand-off views, cell
  list, SLVT share and equivalence), then ``signoff run signoff/tjd.toml --record``, then the
  project's own checks with the clock check on that run's extraction. It took 42 minutes 41 seconds
  (2,561 s) on four threads per step, with nothing else running on the machine.
- ``make check-handoff`` on the same build: 0 findings on the built views, and each of its seven
  bad cases caught, in 18 minutes with the two runs below sharing the machine.
- ``signoff run signoff/tjd.toml --release --out build/signoff/release`` on the same build, beside
  four more window draws of the DRC deck (section DRC windows).

The bench, its vectors and the SRAM models are those of the lock, unchanged since release 1.0, and
the RTL is that of release 1.1.

make signoff
------------

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  routing      6 of 6 items passed, 759 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  clocks       16 of 16 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1029 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  power        4 of 4 items passed, 1159 s
    PASS  rtl          7 of 7 items passed, 1207 s
    PASS  ir           2 of 2 items passed, 1310 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11635 bits compared
    CLOCK INSERTION PASS: core_clk 325.1 to 342.0 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them
    spare check: PASS, 0 failures

(Sixteen more checks passed in the same run; the lines above are an excerpt.) The cell-list check
found every instance of the synthesized netlist (49,897), the placed netlist (56,803) and the routed
layout (140,704 with tap, fill and decap cells) on the approved list, and the SLVT share is 4.6%
(2,719 of 59,541).

``make signoff`` records its figures in ``runs/signoff.csv`` (``--record``) and does not compare
them. The judged commit's ``runs/signoff.csv`` still held release 1.1's figures for ``tjd``; the run
rewrote the rows that the spares change (cell area, hold and setup slack, power, timed endpoints,
wire length), and the release run compared with the rewritten file. The record commit commits it.

signoff --release
-----------------

The release run took 41 minutes, sharing the machine with ``make check-handoff`` and the window
draws, and passed every check with nothing open and no pending row. Its report marks the run as a
release run with no check left out, and all 94 figures of its report equal those of the ``make
signoff`` run before it but the RTL simulation's time. It drew the same 51 DRC windows::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 763 s
    PASS  lvs          7 of 7 items passed, 908 s
    PASS  slack        36 of 36 items passed, 1072 s
    PASS  routing      6 of 6 items passed, 1846 s
    PASS  gatesim      24 of 24 items passed, 2015 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  mutants      2 of 2 items passed, 2174 s
    PASS  power        4 of 4 items passed, 2182 s
    PASS  clocks       16 of 16 items passed, 2370 s
    PASS  rtl          7 of 7 items passed, 2420 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

The record commit adds this record, the run table's row, the README's figures, the hand-off note
and the ``tjd`` rows of ``runs/signoff.csv`` that the run wrote. No build step reads those files,
so the judged commit builds exactly what was judged.

Two builds, the same layout
---------------------------

The closing run was the whole sign-off of the working build, made before the release from the same
build inputs as ``cc676b4`` and ``05393a2`` (``signoff run signoff/tjd.toml``, without ``--record``, so only its ``record`` check
failed, as expected for a changed layout). The clean clone rebuilt every stage from the committed
files, on a fresh machine. The two agree in every figure that both runs report: setup slack +84.0
ps at SS, +300.8 at TT and +372.7 at FF; shift setup +923.4 ps; hold +16.3 ps at FF and +43.9 at SS;
36.965 mW (clock network 4.81, sequential 8.41, combinational 7.75, leakage 0.94, SRAMs 16.00);
758.9 nJ; IR 0.71%; 59,534 placed cells; cell area 9,117.0 um2; utilization 59.0%; 912 of 28,949
compare points of the rtl check on random cycles; the own clock check's 325.1 to 342.0 ps and worst
port boundary +30.8 ps. The timing models and the LEF abstract that the closing build wrote, which
are committed in ``views/``, equal those of the clean build (sign-off ``rebuilt`` check), and the
spare report of the clean build equals the committed ``runs/spare_report.txt`` line for line. The
flow repeats exactly at four threads. We take it that the pin-only change of release 1.1 moved the
slack because it changed the flow's input, not because a rebuild varies; that change was not
rebuilt twice.

DRC windows
-----------

As for release 1.1 (record "Window draws of the deck on the release 1.1 layout"), the deck's
sample of 51 of the die's 252 windows was widened with four more draws on the clean build's layout,
each in its own output folder::

    signoff run signoff/tjd.toml --only drc --seed N --out build/drc12_seedN     (N = 2 to 5)

Seeds 2 and 3 ran beside the release run and ``make check-handoff``, 4 and 5 after them.
``scripts/drc_windows.py`` lists the windows of each run by their centre on a 5 um grid::

    build/signoff/tjd: pass, 50 windows (50 not drawn before), 0 judged markers, 32326 stock markers
    build/drc12_seed2: pass, 50 windows (28 not drawn before), 0 judged markers, 32707 stock markers
    build/drc12_seed3: pass, 50 windows (23 not drawn before), 0 judged markers, 33392 stock markers
    build/drc12_seed4: pass, 50 windows (20 not drawn before), 0 judged markers, 32207 stock markers
    build/drc12_seed5: pass, 50 windows (13 not drawn before), 0 judged markers, 32820 stock markers
    union: 134 distinct windows

No draw found a judged marker, so 134 of the 252 windows of the release 1.2 layout are known to be
clean. The other 118 windows were not checked. The stock markers lie in the 13 rules that stock
blocks also break.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power of the workload, typical corner (mW)
     - 36.38
     - 36.96
   * - SRAMs (views' pin energy, leakage and the added 1.2 mW each) (mW)
     - 16.00
     - 16.00
   * - Clock network, sequential, combinational (mW)
     - 4.45, 8.27, 7.66
     - 4.81, 8.41, 7.75
   * - Internal, switching, leakage without the added SRAM power (mW)
     - 18.61, 8.43, 0.94
     - 18.98, 8.64, 0.94
   * - Energy of the workload (nJ)
     - 747
     - 759
   * - Setup slack, func, SS / TT / FF (ps)
     - +64.4 / +268.6 / +352.5
     - +84.0 / +300.8 / +372.7
   * - Setup slack, shift, SS (ps)
     - +921.8
     - +923.4
   * - Hold slack, FF / SS (ps)
     - +15.9 / +42.0
     - +16.3 / +43.9
   * - Core clock insertion, own check on the sign-off extraction (ps)
     - 326.8 to 344.2
     - 325.1 to 342.0
   * - Worst port boundary slack (decision hold at FF, ps)
     - +32.1
     - +30.8
   * - Static IR drop (estimate)
     - 0.71%
     - 0.71%
   * - SLVT share
     - 4.5%
     - 4.6%
   * - Synthesized cells, placed cells
     - 49,890, 57,861
     - 49,890, 59,534 (1,239 spares)
   * - Cell area, utilization, die area
     - 8,908.0 um2, 58.1%, 24,356 um2
     - 9,117.0 um2, 59.0%, 24,356 um2
   * - Core clock buffers (core_clk and hclk)
     - 878 on core_clk
     - 895 on core_clk, 23 on hclk
   * - Scan chains
     - 16 of 96 to 622 flops
     - 16 of 100 to 629 flops (118 spare flops in them)
   * - Signal pins, LEF abstract
     - 147
     - 147 at the same places, abstract equal
   * - Bits per cycle, worst latency (cycles)
     - 2.000, 1,028
     - 2.000, 1,028
   * - Coverage, lines and branches; mutants killed, all and control
     - 100%, 100%; 100%, 100%
     - 100%, 100%; 100%, 100%
   * - DRC judged markers, LVS
     - 0 (five draws, 136 of 252 windows), clean
     - 0 (five draws, 134 of 252 windows), clean
   * - ``make signoff`` from a clean checkout
     - 29 minutes alone (and 56 minutes shared)
     - 43 minutes alone, on another machine

The workload's power rises by 0.59 mW, within the target of at most 38.9 mW with 1.9 mW to spare.
The change is the spares' own cost, traced per instance against a power run of the release 1.1
build (specification, section Spare cells): clock buffers that reach the spare flops and clock
gates +0.36 mW, the spare flops' clock pins +0.12 mW, hold buffers +0.06 mW, the spare gates +0.02
mW and the rest +0.03 mW. Leakage stays at 0.94 mW to two decimals. Setup slack at SS rose by 19.6 ps:
the spare stage changes the input of the later stages, and detailed placement, the tree and the
repairs found a different result; no path was closed by hand.

What did not run or stays estimated: the SRAM views are typical only, so timing through the SRAMs,
power and IR drop are estimates, and the 1.2 mW per SRAM is added to their views' own energy; the
GDS holds the SRAMs as empty cells; the kit has no LVS deck and no antenna rules; 912 of 28,949
compare points of the rtl check rest on 20,000 random cycles.

Release 1.1 stays buildable from its judged commit: a fresh clone checked out at ``0c24bb2`` passed
``signoff lock`` (``LOCK PASS``, 0 of 42 locked files missing or changed) on the machine of this
release. Its ``make signoff`` was not run again here; record "Release 1.1" holds its clean build.
