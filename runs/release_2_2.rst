Release 2.2
===========

Release 2.2 is release 2.1's layout with the checks that release 2.1 left open. It was judged on
commit ``f026a05``, cloned with its history into an empty folder with no ``build/`` and an empty
``HOME``. The same GDS is signed off as ``tjd`` at 850 MHz and as ``tjd_950`` at 950 MHz.

What changed against release 2.1
--------------------------------

- Bench. Two runs were added, ``ahb_reset_status`` (AHB resets against a ``STATUS`` read with
  ``FLUSH_CUT`` set, at hclk offsets 0 to 11 over eight bus phases, in traffic, each followed by a
  transfer in the first hclk cycle after the reset) and ``core_reset_samples`` (samples from the
  first core edge after ``core_rst_n`` rises). The bench itself gained a count of the cycles in
  which resets cut transfers, and five own mutants aim at the new behaviour (``make
  mutant-check``). The diff of ``tb``, ``tests``, ``model`` and both design descriptions against
  ``c26503d`` holds added lines only, and every existing case file is byte for byte the same.
  Sign-off's design description takes twelve runs at most, so the two runs stand under
  ``[[extra_bench]]`` of both configurations, which sign-off's coverage and mutants checks count,
  and ``make gatesim-extra`` runs them through sign-off's netlist simulation.
- Specification, section AHB reset alone: the outcome for each hclk cycle of an AHB reset against a
  ``STATUS`` read. Design review: DR49, DR50 and a section that names the runs for each reset row
  of the collision table. No case failed, so no RTL, constraint or layout change followed, and
  ``tb/pending`` is unchanged.
- Flow scripts. The procs that build and balance the clock tree moved from ``flow/reports.tcl`` to
  ``flow/tree.tcl``, and comments that described release 2.0's tree were brought to 2.1's. ``make
  flow`` gives the same placement, final DEF and final netlist (MD5 sums equal).
- Own scripts. ``make endpoint-diff`` compares the timed endpoints of two sign-off runs, ``make
  power-breakdown`` splits the SRAM power and lists the clock cells by cell and threshold voltage,
  and ``scripts/port_trace.tcl`` reports the sample paths with the clock expanded (run record
  "Traces of release 2.1").
- Records of the trial patch's whole sign-off on the 2.1 layout, the DRC window draws on it and the
  traces (run records "Metal-only stage on the release 2.1 layout", "Window draws of the deck on the
  release 2.1 layout" and "Traces of release 2.1").

Layout
------

The clean build's final DEF and netlist have the MD5 sums of release 2.1's
(``34d172f99fe21b45f484939fc98b626b`` and ``3a79b4d3bd565abf37347e2163dfab97``), its placement that
of release 2.0 and 2.1 (``a0ebdb63135e302095821fa1308d8729``), and ``scripts/gds_compare.py``
found its GDS equal to the working build's record by record (8,742,868 records, dates aside). The
views it built equal the committed ones. Release 2.2's layout is therefore release 2.1's.

make signoff
------------

``make signoff`` ended with status 0 in 47 minutes 22 seconds (20:36 to 21:23), beside seeded DRC
draws on three streams. Both configurations ended ``SIGNOFF PASS tjd: 28 passed`` and ``SIGNOFF PASS
tjd_950: 28 passed``, not applicable: lock, frozen, antenna, levels, faults and record. The lock
check found no locked files beside the clean clone and compared nothing; ``signoff lock`` in the
working tree passed (0 of 2 locked files missing or changed), and the release runs below compared
them. The bench check ran the twelve runs of the design description and the mutants check drew
30 of 30 and 20 of 20 caught with both benches. ``rtl`` left 700 of 28,945 compare points to 20,000
random cycles in both runs. The new runs on the netlists, and the project's own checks in the same
run::

    make gatesim-extra
    PASS  gatesim      4 of 4 items passed (tjd_extra)
    PASS  gatesim      4 of 4 items passed (tjd_950_extra)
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
verdicts). Each new run passed on the synthesized and the final netlist from three random starts
and from all ones, at 1.176 and at 1.052 ns.

make check-handoff
------------------

It found nothing in the views built from the layout (``hand-off views: 0 findings``), each of its
seven bad cases ended with findings and status 1, and it took 4 minutes 10 seconds::

    ss: worst clock-to-output 619.9 ps over 54 outputs
    tt: worst clock-to-output 428.0 ps over 54 outputs
    ff: worst clock-to-output 318.2 ps over 54 outputs

Release runs
------------

Both release runs ran on the same build after ``make check-handoff``, each with every check and
nothing left out, with the locked files beside the clone, and compared the 17 recorded figures with
the rows that ``make signoff`` had written::

    signoff run signoff/tjd.toml --release --out build/signoff/release_tjd
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  drc          3 of 3 items passed, 484 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 907 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

It took 15 minutes 16 seconds (21:27:32 to 21:42:48)::

    signoff run signoff/tjd_950.toml --release --out build/signoff/release_tjd_950
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  drc          3 of 3 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  ir           2 of 2 items passed, 679 s
    PASS  rtl          7 of 7 items passed, 902 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd_950: 30 passed; not applicable: frozen, antenna, levels, faults

It took 15 minutes 10 seconds (21:42:48 to 21:57:58). Both ran beside seeded DRC draws and the CI
run below.

CI
--

``.ci/run`` on a clean clone of ``f026a05`` with a bare environment passed in 17 minutes 1 second,
niced beside the release runs and the DRC draws. It now runs the bench with the two new runs on the
RTL and the endpoint check's bad case. ``make mutant-check`` killed 49 of 50 own mutants, the five
new ones among them (four by ``ahb_reset_status``, one by ``core_reset_samples``), and the survivor
is the listed one.

Release 2.1 and release 2.2
---------------------------

Every figure of the two whole runs equals release 2.1's (record "Release 2.1"), and
``runs/signoff.csv`` came out unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (``tjd``)
     - 950 MHz (``tjd_950``)
   * - Setup, func, SS, TT, FF (ps)
     - +148.1, +271.8, +337.7
     - +24.1, +147.8, +213.7
   * - Hold, func SS, TT, FF (ps)
     - +40.6, +29.5, +17.9
     - +40.6, +29.5, +17.9
   * - Setup shift SS, hold shift FF (ps)
     - +914.0, +16.1
     - +914.0, +16.1
   * - Workload power (mW), goal
     - 36.613, 37.46
     - 40.631, 41.57
   * - Clock network, SRAMs (mW)
     - 4.276, 16.002
     - 4.750, 17.777
   * - IR drop, VDD
     - 0.76% (5.30 mV)
     - 0.84% (5.90 mV)
   * - Placed cells, cell area (um2), utilization
     - 60,020, 9,212.8, 59.4%
     - same layout
   * - Wire length (um), vias
     - 358,329, 572,746
     - same layout
   * - Timed endpoints, exceptions
     - 39,757, 9
     - 39,757, 9
   * - DRC, judged and stock markers
     - 0, 32,892
     - 0, 32,892
   * - Mutants, coverage of lines and branches
     - 100%, 100%, 100%
     - 100%, 100%, 100%

Every target of release 2.1 holds at both grades.

What is still open
------------------

- The new runs stand under ``[[extra_bench]]``, which a release run does not count, so the release
  bars judge the twelve runs of the design description. ``make signoff`` runs the two on both
  netlists at both grades, and ``make test`` runs them on the RTL.
- A one-cycle core reset with samples in traffic is not run, and the end of the ERROR window after a
  core reset is not found exactly (design review, section Reset rows of the collision table).
- Open items of release 2.1 that this release does not touch: SRAM figures rest on typical-only
  views, with the SRAM energy counted twice in sign-off's power (29.91 mW at 850 MHz without the
  views' dynamic part, an estimate), no glitch power, 700 RTL compare points on random cycles, and
  the windows that no DRC draw reached.
