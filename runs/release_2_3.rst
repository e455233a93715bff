Release 2.3
===========

Release 2.3 is a new layout of every mask from the RTL mended for review finding DR51 (record
"Routed layout of release 2.3"). It was judged on commit ``4075f98``, cloned with its history into
an empty folder with no ``build/`` and an empty ``HOME``, with the locked files beside the clone.
The same GDS is signed off as ``tjd`` at 850 MHz and as ``tjd_950`` at 950 MHz.

What changed against release 2.2
--------------------------------

- RTL and model. The lookup serves the BMU set from a zone change's arrival at the adaptation until
  the working-set load that ends it has committed (``d798de0``). The reference model takes the same
  source, and six runs have new expected results.
- Bench. ``zone_lookup`` joins ``[[extra_bench]]`` of both configurations, and ``zone_lookup_8``
  runs the same case with ``STATES = 8`` (``make bench-states8``, which ``make test`` and ``make
  all`` run). Five own mutants of the source flag join ``make mutant-check``, and the model's
  ``LookupSource`` tests check each broadcast code around a load.
- Documents. The specification, the interface specification, the integration notes, the hand-off
  note and the design review state the lookup's source and correct the statements that were false
  or left a reading open. DR51 is added.
- Hand-off views. The timing models are written without the indented case analysis on the unused
  spare outputs, which gave ``scan_out[15]`` no arc on this layout (``4075f98``).
- The constraints and the layout flow are unchanged.

Four clean builds were started. Those of ``f27f750`` and ``dcde8f1`` were stopped in synthesis,
when a part was added to ``zone_lookup`` and when a comment of the Makefile was brought up to date.
That of ``8e833c4`` passed both whole runs (29 checks each, the figures below) and every own check,
but its ``make check-handoff`` failed on the missing arc of ``scan_out[15]`` (record "Routed layout
of release 2.3", section Hand-off views), so its release runs were not made. The runs below are
those of the fourth, ``4075f98``.

Layout
------

The clean build's synthesized netlist, placement DEF, final DEF and final netlist have the MD5 sums
of the working build (``3d640fa74696f1f6876c58178a55fbde``, ``b297887a426fc36a01d053d9a470a91d``,
``73261cf734f0ff14d6e51166d1fe4535`` and ``5ec9dc2c7fd5fe90a67f59b17cf9384f``), and
``scripts/gds_compare.py`` found the two GDS equal record by record (8,816,630 records, dates
aside). The views it built equal the committed ones.

make signoff
------------

``make signoff`` ended with status 0 in 46 minutes 1 second, beside seeded DRC draws on three
streams and a CI run. Both configurations ended ``SIGNOFF PASS tjd: 29 passed`` and ``SIGNOFF PASS
tjd_950: 29 passed``, not applicable: frozen, antenna, levels, faults and record. The lock check
compared both locked files. The bench check ran the twelve runs of the design description, and the
mutants check caught 30 of 30 and 20 of 20. ``rtl`` left 912 of 28,950 compare points to 20,000
random cycles in both runs (700 of 28,945 on release 2.2). The runs of ``[[extra_bench]]`` on the
netlists, and the project's own checks in the same run::

    make gatesim-extra
    build/gatesim_extra/tjd/extra.toml: 3 runs (+test=ahb_reset_status, +test=core_reset_samples, +test=zone_lookup)
    SIGNOFF PARTIAL tjd_extra (not signed off): 1 passed
    build/gatesim_extra/tjd_950/extra.toml: 3 runs (+test=ahb_reset_status, +test=core_reset_samples, +test=zone_lookup)
    SIGNOFF PARTIAL tjd_950_extra (not signed off): 1 passed
    zone_lookup_8 PASS  FIGURE latency_cycles 780
    4state_zone_lookup_8 PASS  FIGURE latency_cycles 780
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11634 bits compared
    CLOCK INSERTION PASS: core_clk 324.1 to 338.8 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them
    spare check: PASS, 0 failures
    PASS build/synth/tjd.v: all 51401 instances on the approved list (142 masters)
    PASS build/flow/final/tjd.v: all 138267 instances on the approved list (250 masters)
    PASS build/flow/final/tjd.def: all 138267 instances on the approved list (250 masters)
    PASS build/flow/final/tjd.def: SLVT 2187 of 60666 instances, 3.6% (limit 28%)

(an excerpt; the clock and port boundary lines appear for each grade's functional SDC with the same
verdicts). Each run of ``[[extra_bench]]`` passed on the synthesized and the final netlist from
three random starts and from all ones, at 1.176 and at 1.052 ns.

make check-handoff
------------------

It found nothing in the views built from the layout (``hand-off views: 0 findings``), each of its
seven bad cases ended with findings and status 1, and it took 3 minutes 32 seconds::

    note: input ahb_htrans[0] drives nothing in the netlist, so it needs no arc
    ss: worst clock-to-output 667.3 ps over 54 outputs
    tt: worst clock-to-output 460.8 ps over 54 outputs
    ff: worst clock-to-output 343.7 ps over 54 outputs

The worst clock-to-output delays, at ``scan_out[11]``, are 47.4, 32.8 and 25.5 ps above release
2.1's (619.9, 428.0 and 318.2 ps). The worst functional output is ``dec_valid`` at 453.5 ps at SS.

Release runs
------------

Both release runs ran on the same build after ``make check-handoff``, each with every check and
nothing left out, with the locked files beside the clone, and compared the 17 recorded figures with
the rows that ``make signoff`` had written::

    signoff run signoff/tjd.toml --release --out build/signoff/release_tjd
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  rtl          7 of 7 items passed, 858 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

It took 14 minutes 25 seconds (08:27:41 to 08:42:06)::

    signoff run signoff/tjd_950.toml --release --out build/signoff/release_tjd_950
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  drc          3 of 3 items passed, 444 s
    PASS  ir           2 of 2 items passed, 604 s
    PASS  rtl          7 of 7 items passed, 746 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd_950: 30 passed; not applicable: frozen, antenna, levels, faults

It took 12 minutes 33 seconds (08:42:06 to 08:54:39). Both ran beside seeded DRC draws, and the
first beside ``make power-breakdown``.

Power breakdown
---------------

``make power-breakdown`` and ``make power-breakdown-950`` on the two whole runs split the power
(``build/power_breakdown*/breakdown.rst``)::

    SRAM power 16.00 mW: 6.70 mW dynamic from the views, 0.90 mW leakage from the views and 8.40 mW
    added by the limits. Without the views' dynamic part the workload would take 30.43 mW (an estimate)
    core_clk  clock buffers  LVT  all                     804    4.00
    core_clk  clock gates    LVT  all                     292    0.41
    core_clk  clock gates    RVT  all                     159    0.11
    hclk      clock buffers  LVT  all                     22     0.04

At 950 MHz the SRAMs take 17.78 mW (7.43, 0.90 and 9.45 mW), the workload without the views'
dynamic part 33.78 mW (an estimate), and the core clock's buffers 4.44 mW. By cell at 850 MHz the
core clock's buffers draw 1.85 mW in 328 BUFx8, 1.05 mW in 355 BUFx4, 1.05 mW in 112 BUFx12 and
0.04 mW in 9 others. On release 2.1 they drew 3.72 mW in 814 buffers (295 BUFx8, 398 BUFx4, 74
BUFx12 and 47 others; record "Traces of release 2.1"), so the rise of the clock network from 4.28
to 4.53 mW lies mostly in the larger buffers of the new tree. The tree reports' 826 and 837 buffers
count both clocks (hclk has 22 and 23).

CI
--

``.ci/run`` on a clean clone of ``4075f98`` with a bare environment passed in 15 minutes 56 seconds,
niced beside the clean build's ``make signoff`` and the DRC draws. It now runs the bench at both
state counts and the five new own mutants. ``make mutant-check`` killed 54 of 55 own mutants, the
five new ones among them (all by ``zone_lookup``), and the survivor is the listed one.

Release 2.2 and release 2.3
---------------------------

Release 2.2's figures are those of record "Release 2.2" (release 2.1's layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2, 850 MHz
     - 2.3, 850 MHz
     - 2.2, 950 MHz
     - 2.3, 950 MHz
   * - Setup, func, SS, TT, FF (ps)
     - +148.1, +271.8, +337.7
     - +150.4, +278.6, +350.6
     - +24.1, +147.8, +213.7
     - +26.4, +154.6, +226.6
   * - Hold, func SS, TT, FF (ps)
     - +40.6, +29.5, +17.9
     - +46.3, +29.1, +17.65
     - +40.6, +29.5, +17.9
     - +46.3, +29.1, +17.65
   * - Setup shift SS, hold shift FF (ps)
     - +914.0, +16.1
     - +916.0, +17.65
     - +914.0, +16.1
     - +916.0, +17.65
   * - Workload power (mW)
     - 36.61
     - 37.13
     - 40.63
     - 41.21
   * - Clock network power (mW)
     - 4.28
     - 4.53
     - 4.75
     - 5.04
   * - IR drop
     - 0.76%
     - 0.72%
     - 0.84%
     - 0.80%
   * - Placed cells, synthesized cells (sign-off)
     - 60,020, 51,099
     - 60,659, 51,394
     - the same
     - the same
   * - Standard-cell area (um2), wire (um)
     - 9,212.8, 358,329
     - 9,264.0, 366,449
     - the same
     - the same
   * - Timed endpoints, exceptions
     - 39,757, 9
     - 39,751, 9
     - the same
     - the same
   * - Sinks on sign-off's SS extraction (ps)
     - 325.7 to 342.9
     - 324.1 to 338.8
     - the same
     - the same
   * - Worst port boundary (ps)
     - met
     - met
     - +5.6
     - +7.2

``runs/signoff.csv`` holds the rows that this ``make signoff`` wrote for both configurations.

What failed or went unchecked
-----------------------------

- The third clean build's ``make check-handoff`` failed on the missing arc of ``scan_out[15]``,
  and that build's release runs were not made.
- ``STATES = 8`` is run only in the bench, one run in each simulator.
