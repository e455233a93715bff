Release 1.1
===========

Release 1.1 was judged on commit ``0c24bb2``, cloned into an empty folder with no ``build/`` and an
empty ``HOME``. Three runs were made there, one after the other:

- ``make signoff``: every stage from the RTL (approved cell kit, synthesis, bench vectors and the
  twelve bench runs, the flow to the ECO-fixed GDS, the hand-off views, cell list, SLVT share and
  equivalence), then ``signoff run signoff/tjd.toml --record``, then the project's own checks with
  the clock check on that run's extraction. It took 56 minutes on four threads per step; four drc
  draws and a CI run shared the machine for part of it.
- ``make check-handoff``: 0 findings on the built views, and each of its seven bad cases caught, in
  5 minutes.
- ``signoff run signoff/tjd.toml --release --out build/signoff/release`` on the same build.

The bench, its vectors and the SRAM models are those of the lock, unchanged since release 1.0.

make signoff
------------

::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 943 s
    PASS  lvs          7 of 7 items passed, 1152 s
    PASS  slack        36 of 36 items passed, 1309 s
    PASS  clocks       16 of 16 items passed, 1952 s
    PASS  power        4 of 4 items passed, 2023 s
    PASS  mutants      2 of 2 items passed, 2034 s
    PASS  drc          3 of 3 items passed, 2089 s
    PASS  rtl          7 of 7 items passed, 2172 s
    PASS  ir           2 of 2 items passed, 2190 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 96 to 622 flops, 11529 bits compared
    CLOCK INSERTION PASS: core_clk 326.8 to 344.2 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them

The equivalence step proved the routed netlist equal to the RTL. All 94 figures of the run's report
equal those of the whole run in the working build (record "Sign-off of the power change") but the
RTL simulation's time, so the flow rebuilt the same layout from the committed files, and the
``runs/signoff.csv`` that the run wrote equals the committed one.

signoff --release
-----------------

The release run took 21 minutes and passed every check, with nothing open and no pending row. Its
report marks the run as a release run with no check left out, and its figures equal those of the
``make signoff`` run before it but the RTL simulation's time. It drew the same 51 DRC windows::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 891 s
    PASS  drc          3 of 3 items passed, 925 s
    PASS  power        4 of 4 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  rtl          7 of 7 items passed, 1241 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

The record commit adds this record, the run table's rows, the README's figures and the hand-off
note. No build step reads those files, so the judged commit builds exactly what was judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power of the workload, typical corner (mW)
     - 45.77
     - 36.38
   * - SRAMs: views' pin energy, leakage, added 1.2 mW each (mW)
     - 16.05, 0.90, 8.40
     - 6.70, 0.90, 8.40
   * - Clock network, sequential, combinational (mW)
     - 4.22, 8.27, 7.92
     - 4.45, 8.27, 7.66
   * - Internal, switching, leakage without the added SRAM power (mW)
     - 27.95, 8.48, 0.94
     - 18.61, 8.43, 0.94
   * - Energy of the workload (nJ)
     - 940
     - 747
   * - Setup slack, func, SS / TT / FF (ps)
     - +68.1 / +306.4 / +371.2
     - +64.4 / +268.6 / +352.5
   * - Setup slack, shift, SS (ps)
     - +930.6
     - +921.8
   * - Hold slack, FF / SS (ps)
     - +14.3 / +38.1
     - +15.9 / +42.0
   * - Core clock insertion, own check on the sign-off extraction (ps)
     - 328.4 to 349.8
     - 326.8 to 344.2
   * - Worst port boundary slack (decision hold at FF, ps)
     - +34.0
     - +32.1
   * - Static IR drop (estimate)
     - 0.93%
     - 0.71%
   * - SLVT share
     - 5.7%
     - 4.5%
   * - Synthesized cells, placed cells
     - 49,893, 58,041
     - 49,890, 57,861
   * - Utilization, die area
     - 58.1%, 24,356 um2
     - 58.1%, 24,356 um2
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
     - 0, clean
     - 0 (five draws, 136 of 252 windows), clean

The power falls by 9.39 mW, 20.5%, and the target of at most 38.9 mW is met with 2.5 mW to spare.
The SRAMs' pin energy falls from 16.05 to 6.70 mW, now spent only in cycles with an access. The clock
network rises by 0.23 mW: the tree has 878 buffers against 600, and seven more gates. We have not
traced which part of the tree the extra buffers serve. Every other target of
release 1.0 holds.

What did not run or stays estimated: the SRAM views are typical only, so timing through the SRAMs,
power and IR drop are estimates, and the 1.2 mW per SRAM is added to their views' own energy; the
GDS holds the SRAMs as empty cells; the deck ran on 51 of 252 windows in each run (record "Window
draws of the deck on the release 1.1 layout" covers 136); the kit has no LVS deck and no antenna
rules; 909 of 28,877 compare points of the rtl check rest on 20,000 random cycles.
