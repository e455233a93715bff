Release 2.0
===========

Release 2.0 is a new all-layer layout of release 1.3's RTL, closed at 950 MHz by ``make flow``
(record "Routed layout of release 2.0"), and signed off twice on the same GDS: as ``tjd`` against
the specification's limits at 850 MHz and as ``tjd_950`` against the speed grade's limits at
950 MHz (specification, section Speed grades). It was judged on commit ``5430527``, cloned with its
history into an empty folder with no ``build/`` and an empty ``HOME``. The build inputs of
``5430527`` are those of ``f164227``, on whose working build the layout was closed, except the
power breakdown script, its bad case and its make target for the 950 MHz run, which neither the
layout nor sign-off reads.
Four runs were made in the clone, one after another:

- ``make signoff``: the approved cell kit, synthesis at 1,052 ps, the bench vectors and the twelve
  bench runs, the layout from floorplan to the ECO-fixed GDS, the hand-off views, the cell list, the
  SLVT share and the own equivalence step on the synthesized netlist, then ``signoff run
  signoff/tjd.toml --record --out build/signoff/tjd``, then ``signoff run signoff/tjd_950.toml
  --record --out build/signoff/tjd_950``, then the project's own checks with the clock check on the
  850 MHz run's extraction, at both grades' constraints. It ended with status 0 in 68 minutes
  20 seconds (23:30:45 to 00:39:05) on four threads per step, with two DRC window draws of four
  deck processes each running niced beside it (record "Window draws of the deck on the release 2.0
  layout").
- ``make check-handoff`` on the same build.
- ``signoff run signoff/tjd.toml --release --out build/signoff/release_tjd``.
- ``signoff run signoff/tjd_950.toml --release --out build/signoff/release_tjd_950``.

A first set of these runs on another machine was ended by a stop of that machine during the
950 MHz release run, and its build was lost with it. Every figure here comes from the second set,
made on this machine from a new clone.

make signoff
------------

Sign-off of ``tjd`` (850 MHz)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     5 of 5 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  slack        36 of 36 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  routing      6 of 6 items passed, 801 s
    PASS  clocks       16 of 16 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 884 s
    PASS  power        4 of 4 items passed, 899 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  rtl          7 of 7 items passed, 1276 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off of ``tjd_950`` (950 MHz)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     5 of 5 items passed, 263 s
    PASS  slack        36 of 36 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 913 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  power        4 of 4 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tjd_950: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks, in the same run::

    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11634 bits compared
    CLOCK INSERTION PASS: core_clk 326.2 to 343.0 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them
    spare check: PASS, 0 failures

(The other checks passed in the same runs; the lines above are an excerpt. The clock and port
boundary lines appear once for each grade's functional SDC, with the same verdicts.) ``lock``
compared the three locked files, ``rebuilt`` found the committed views equal to those built from
the layout, and ``equiv`` proved the routed layout equal to the synthesized netlist in every point
in both configurations. The bench passed unchanged on the RTL and on the synthesized and final
netlists at each configuration's period, with line and branch coverage of 100% (1,049 lines, 512
branches) and every mutant killed. The cell-list check found all 51,106 instances of the
synthesized netlist (142 masters) and all 139,427 instances of the final netlist and DEF (241
masters, tap, fill and decap cells included) on the approved list. The SLVT share is 5.4% (3,316 of
61,359 instances, against 28%). Our own equivalence step proved the synthesized netlist equal to the
RTL. ``rtl`` leaves 909 of 28,945 compare points to 20,000 random cycles in both runs, as the working
build did.

The worst port boundaries of our clock check, with neighbours at 350 ps at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port group
     - 850 MHz constraints
     - 950 MHz constraints
   * - ``smp_`` setup, SS
     - +165.7 ps
     - +41.7 ps
   * - ``smp_`` hold, FF
     - +53.4 ps
     - +53.4 ps
   * - ``dec_`` setup, SS
     - +292.1 ps
     - +168.1 ps
   * - ``dec_`` hold, FF
     - +21.3 ps
     - +21.3 ps

make check-handoff
------------------

``make check-handoff`` read back the views that ``make handoff`` had built from the layout (the
netlist against the DEF, the LEF, the timing model and SPEF of each corner, and the SDC of each mode
and grade) and found nothing, then caught each of its seven bad cases. It took
7 minutes 27 seconds beside the DRC draws::

    ss: worst clock-to-output 677.6 ps over 54 outputs
    tt: worst clock-to-output 463.5 ps over 54 outputs
    ff: worst clock-to-output 341.2 ps over 54 outputs
    func: port slacks compared at ss and ff
    func_950: port slacks compared at ss and ff
    shift: port slacks compared at ss and ff
    hand-off views: 0 findings

Each bad case ended with 1 to 5 findings and status 1.

Release runs
------------

Both release runs ran on the same build after ``make check-handoff``, each with every check and
nothing left out, and compared the 17 recorded figures with the rows that ``make signoff`` had
written::

    signoff run signoff/tjd.toml --release --out build/signoff/release_tjd
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  drc          3 of 3 items passed, 945 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  rtl          7 of 7 items passed, 1323 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/tjd_950.toml --release --out build/signoff/release_tjd_950
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1344 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd_950: 30 passed; not applicable: frozen, antenna, levels, faults

The ``tjd`` run took 22 minutes 15 seconds (00:46:42 to 01:08:57) and the ``tjd_950`` run
22 minutes 35 seconds (01:08:57 to 01:31:32), both beside the DRC draws. Each report marks the run
as a release run with no check left out, and its 94 figures equal those of the same configuration's
run in ``make signoff`` but the RTL simulation's time (18.2 and 19.6 s for ``tjd``, 19.0 and 20.0 s
for ``tjd_950``). All four sign-off runs of this record drew the same 51 DRC windows, those of the
default draw.

Release 1.3 and release 2.0
---------------------------

Release 1.3's figures are those of its record "Release 1.3". Release 2.0's come from the two
sign-off runs of ``make signoff`` above and from our own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 850 MHz
     - Release 2.0, 850 MHz
     - Release 2.0, 950 MHz
   * - Core clock period (ps)
     - 1,176
     - 1,176
     - 1,052
   * - Setup, func, SS (ps)
     - +84.0
     - +148.4
     - +24.4
   * - Setup, func, TT and FF (ps)
     - +298.3, +373.1
     - +306.1, +367.9
     - +182.1, +243.9
   * - Setup, shift, SS (ps)
     - +923.3
     - +932.7
     - +932.7
   * - Hold, FF and SS (ps)
     - +16.7, +43.9
     - +17.0, +45.0
     - +17.0, +45.0
   * - Power of the workload (mW)
     - 36.966
     - 38.222 (goal 38.9)
     - 42.421 (goal 43.4)
   * - Clock network, SRAMs (mW)
     - 4.81, not recorded
     - 5.573, 16.002
     - 6.194, 17.777
   * - Workload time, energy
     - not recorded
     - 20,530.12 ns, 784.70 nJ
     - 18,525.29 ns, 785.86 nJ
   * - IR drop, VDD
     - 0.71%
     - 0.71% (4.99 mV)
     - 0.79% (5.54 mV)
   * - Placed cells, spares
     - 59,534, 24 of 1,239 used
     - 61,352, 1,239 free
     - same layout
   * - Cell area (um2), utilization
     - 9,117.0, 59.0%
     - 9,353.4, 60.0%
     - same layout
   * - Wire length (um), vias
     - 342,841, not recorded
     - 361,124, 580,111
     - same layout
   * - Timed endpoints
     - 39,938
     - 39,940
     - 39,940
   * - Cells of the synthesized netlist
     - 49,946 (at 1,176 ps)
     - 51,099 (at 1,052 ps)
     - same netlist
   * - Clock insertion, sign-off extraction (ps)
     - 325.1 to 342.0
     - 326.2 to 343.0
     - 326.2 to 343.0
   * - Worst port boundary (ps)
     - +30.8 (decision hold, FF)
     - +21.3 (decision hold, FF)
     - +21.3 (decision hold, FF)
   * - Scan shift
     - 16 chains, 11,635 bits
     - 16 chains, 11,634 bits
     - same layout
   * - SLVT share
     - 4.6% (2,719 of 59,541)
     - 5.4% (3,316 of 61,359)
     - same layout
   * - Bench line and branch coverage
     - 100%, 100% (1,049 lines, 512 branches)
     - 100%, 100% (1,049 lines, 512 branches)
     - 100%, 100%
   * - DRC, judged markers
     - 0 in 51 windows a run
     - 0 in 51 windows a run
     - 0 in 51 windows a run

The scan shift compares one bit fewer than on release 1.3 (11,634 against 11,635); we did not trace
which chain position the new layout lacks. The spares of release 2.0 are all free, since no fix has
been made on it. Release 1.3's power had no
recorded split by SRAM, and its workload time and energy were not recorded.

Every target of the specification at 850 MHz holds on the release 2.0 layout, and so does every
target of the speed grade at 950 MHz.

The 950 MHz workload
--------------------

Sign-off runs the bench and the power workload at the first clock's period of the design
description it reads (review finding SG3), and ``tjd_950`` reads ``design_950.json`` with core_clk
at 1.052 ns. Its workload took 18,525.294 ns against 20,530.120 ns for ``tjd``, a ratio of 0.902
against 1,052 / 1,176 = 0.895. The difference is the part of the workload timed by hclk, which
does not scale: taking the workload as a fixed part plus a part that scales with the core period,
the two figures give 1,516 ns fixed (about 606 hclk cycles of register set-up and read-back) and
19,014 ns at 1,176 ps. The energy of the two workloads is 784.70 and 785.86 nJ, within 0.15%, as
the same work at the same voltage should be.

The clean build and the working build
-------------------------------------

``make signoff`` rewrote the two rows of ``runs/signoff.csv`` that the working build of
``f164227`` had committed, and left the file unchanged, so the 15 recorded figures of each
configuration are equal. The figures of the table above also equal those of the working build's
sign-off runs as the README and the hand-off note quote them, and the spare report that the spare
check wrote equals ``runs/spare_report_2_0.txt`` line for line but for the DEF's path in its title. The working build's DEF and GDS were lost with the machine, so the layouts
could not be compared byte for byte.

What failed or went unchecked
-----------------------------

- The DRC deck checks 51 of the 252 windows in a run. The 37 seeded draws of record "Window draws
  of the deck on the release 2.0 layout" checked 215 windows with no judged marker. The other 37,
  28 of them over the SRAMs, were drawn by no seed and stay unchecked.
- The kit has no LVS deck and no antenna rules. The GDS holds the SRAMs as empty cells.
- The SRAM views are typical only, so timing through the SRAMs, power and IR drop are estimates.
  Sign-off adds 1.2 mW per macro at 850 MHz and 1.35 mW at 950 MHz on top of the views' own power.
- The power figures leave glitch power out, since the activity comes from a simulation without
  cell delays.
- An AHB reset that abandons a ``STATUS`` read after the core has seen it is not tested. The bench
  is locked as released in 1.3.
- ``rtl`` leaves 909 of 28,945 compare points to random cycles, most of them the branch-metric
  unit's weight products.
- Releases 1.0 to 1.3 were not signed off again.
