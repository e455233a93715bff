Release 2.1
===========

Release 2.1 is a power-recovery release of release 2.0: the same RTL, synthesized netlist,
floorplan, pins, LEF abstract and placement, with a new clock tree on one threshold voltage (LVT)
that reaches its band at the tree stage, the spare flops behind their cluster's clock gate, and the
routing and ECO after it (record "Routed layout of release 2.1"). It was judged on commit
``c26503d``, cloned with its history into an empty folder with no ``build/`` and an empty ``HOME``.
The same GDS is signed off as ``tjd`` at 850 MHz and as ``tjd_950`` at 950 MHz.

A first clean build of ``721df1f`` failed two checks of ``tjd``, and its 950 MHz run did not start:

- ``equiv`` left 65 of the 118 spare flops undecided. Behind their closed gate they keep their
  power-up value in functional mode, which has no counterpart in the synthesized netlist. The
  sign-off configurations now hold the spare gates' enable at 1 in the comparison, so that each
  spare flop loads its tied-low D as on release 2.0 (``9265ef2``; specification, section Spare
  cells). ``--only equiv`` then passed in 47 s on the same layout.
- ``rebuilt`` found the committed timing models still those of release 2.0 (the LEF was equal).
  ``c26503d`` commits the views built from the 2.1 layout.

The runs below were made in a new clone of ``c26503d``, one after another, on four threads per
step, with a metal-only stage and eco-verify (record "Metal-only stage on the release 2.1 layout")
beside the first.

make signoff
------------

``make signoff`` ended with status 0 in 41 minutes 57 seconds (15:29 to 16:11). Both configurations
ended ``SIGNOFF PASS tjd: 29 passed`` and ``SIGNOFF PASS tjd_950: 29 passed``, not applicable:
frozen, antenna, levels, faults and record. The project's own checks in the same run::

    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11634 bits compared
    CLOCK INSERTION PASS: core_clk 325.7 to 342.9 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them
    spare check: PASS, 0 failures
    PASS build/synth/tjd.v: all 51106 instances on the approved list (142 masters)
    PASS build/flow/final/tjd.v: all 138325 instances on the approved list (240 masters)
    PASS build/flow/final/tjd.def: all 138325 instances on the approved list (240 masters)
    PASS build/flow/final/tjd.def: SLVT 1695 of 60027 instances, 2.8% (limit 28%)

(an excerpt; the clock and port boundary lines appear for each grade's functional SDC with the same
verdicts). The locked bench passed unchanged on the RTL and on the synthesized and final netlists at
each configuration's period, and the twelve bench runs of the vectors passed.

make check-handoff
------------------

It read back the views built from the layout and found nothing (``hand-off views: 0 findings``),
and each of its seven bad cases ended with findings and status 1::

    ss: worst clock-to-output 619.9 ps over 54 outputs
    tt: worst clock-to-output 428.0 ps over 54 outputs
    ff: worst clock-to-output 318.2 ps over 54 outputs

Release runs
------------

Both release runs ran on the same build after ``make check-handoff``, each with every check and
nothing left out, and compared the 17 recorded figures with the rows that ``make signoff`` had
written::

    signoff run signoff/tjd.toml --release --out build/signoff/release_tjd
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  drc          3 of 3 items passed, 488 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 789 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

The ``tjd`` run took 13 minutes 16 seconds (16:21:53 to 16:35:09).

::

    signoff run signoff/tjd_950.toml --release --out build/signoff/release_tjd_950
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 822 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd_950: 30 passed; not applicable: frozen, antenna, levels, faults

The ``tjd_950`` run took 13 minutes 50 seconds (16:35:09 to 16:49:00). ``make check-handoff`` took
3 minutes 45 seconds before them.

Release 2.0 and release 2.1
---------------------------

Release 2.0's figures are those of record "Release 2.0"; release 2.1's come from the two whole runs
of ``make signoff`` above and our own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, 850 MHz
     - 2.1, 850 MHz
     - 2.0, 950 MHz
     - 2.1, 950 MHz
   * - Setup, func, SS, TT, FF (ps)
     - +148.4, +306.1, +367.9
     - +148.1, +271.8, +337.7
     - +24.4, +182.1, +243.9
     - +24.1, +147.8, +213.7
   * - TNS, setup and hold, every corner
     - 0
     - 0
     - 0
     - 0
   * - Setup, shift, SS (ps)
     - +932.7
     - +914.0
     - +932.7
     - +914.0
   * - Hold, FF and SS (ps)
     - +17.0, +45.0
     - +16.1, +40.6
     - +17.0, +45.0
     - +16.1, +40.6
   * - Workload power (mW)
     - 38.222
     - 36.613 (target and goal 37.46)
     - 42.421
     - 40.631 (target and goal 41.57)
   * - Clock network (mW)
     - 5.573
     - 4.276 (target 4.81)
     - 6.194
     - 4.750
   * - SRAMs (mW)
     - 16.002
     - 16.002
     - 17.777
     - 17.777
   * - Workload energy (nJ)
     - 784.70
     - 751.67
     - 785.86
     - 752.70
   * - IR drop, VDD
     - 0.71%
     - 0.76% (5.30 mV)
     - 0.79%
     - 0.84% (5.90 mV)
   * - Clock insertion, sign-off extraction (ps)
     - 326.2 to 343.0
     - 325.7 to 342.9
     - same layout
     - same layout
   * - Clock buffers
     - 1,001: 806 SLVT, 126 LVT, 69 others
     - 837, all LVT
     - same layout
     - same layout
   * - SLVT share
     - 5.4% (3,316 of 61,359)
     - 2.8% (1,695 of 60,027)
     - same layout
     - same layout
   * - Cell area (um2), utilization
     - 9,353.4, 60.0%
     - 9,212.8, 59.4%
     - same layout
     - same layout
   * - Wire length (um), vias
     - 361,124, 580,111
     - 358,329, 572,746
     - same layout
     - same layout
   * - Timed endpoints, exceptions
     - 39,940, 8
     - 39,757, 9
     - 39,940, 8
     - 39,757, 9
   * - Scan shift
     - 16 chains, 11,634 bits
     - 16 chains, 11,634 bits
     - same layout
     - same layout
   * - DRC, judged markers
     - 0 in 51 windows a run
     - 0 in 51 windows a run
     - 0 in 51 windows a run
     - 0 in 51 windows a run

Every target of release 2.0 holds at both grades, with the tree on one threshold voltage, and the
power targets of release 2.1 are met at both grades. Setup at 950 MHz is +24.1 ps against +24.4 ps.
Sign-off times 183 fewer endpoints than on release 2.0 and counts one more exception; we attribute
both to the functional SDC's case analysis on the unused spare outputs and to the spare flops behind
their closed gates, and have not traced them pin by pin. The worst port boundary of our clock check
against neighbours at 350 ps fell to +5.6 ps (``smp_`` setup at SS under the 950 MHz constraints,
+41.7 ps on release 2.0); it passes, and its cause was not traced.

What failed or went unchecked
-----------------------------

- The whole sign-off of the trial patch on the 2.1 layout was not run (record "Metal-only stage on
  the release 2.1 layout"). Its stage, eco-verify and spare checks were run.
- No DRC window draws were made on the 2.1 layout. Each sign-off run checks the same 51 of 252
  windows; the seeded draws of record "Window draws of the deck on the release 2.0 layout" were made
  on release 2.0 only.
- The power of the clock buffers is not split by cell and threshold voltage; their counts are.
- The SRAM views are typical only, power leaves glitches out, and the kit has no LVS deck or
  antenna rules, as on release 2.0. An AHB reset that abandons a ``STATUS`` read stays untested,
  since the bench is locked.
