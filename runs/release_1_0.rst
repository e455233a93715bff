Release 1.0
===========

Release 1.0 was judged on commit ``ed9d8ef``, cloned into an empty folder with no ``build/``. Two
runs were made there, one after the other:

- ``make signoff``: every stage from the RTL (approved cell kit, synthesis, bench vectors and the
  twelve bench runs, the flow to the ECO-fixed GDS, the hand-off views, cell list, SLVT share and
  equivalence), then the whole ``signoff run signoff/tjd.toml``, then the project's own checks with
  the clock check on that run's extraction. It took 47 minutes on four threads per step.
- ``signoff run signoff/tjd.toml --release --out build/signoff/release``, on the same build.

``make check-handoff`` also passed on that build (0 findings, and each of its seven bad cases
caught), in 9 minutes.

make signoff
------------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 96 to 622 flops, 11529 bits compared
    CLOCK INSERTION PASS: core_clk 328.4 to 349.8 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures

The equivalence step proved the routed netlist equal to the RTL. Every figure of the run equals that
of the closing run on commit ``817c4a6`` (record "Sign-off of the fill and zone-row change"), so the
flow rebuilt the same layout from the committed files, except that every mutant was now killed
(the bench had gained the zone-change row writes in between) and the bench ran for a few seconds
longer.

signoff --release
-----------------

The release run took 30 minutes and passed every check, with nothing open and no pending row::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1361 s
    PASS  rtl          7 of 7 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1763 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run with no check left out. It drew the same 51 DRC windows
as the whole run before it.

The tag ``tjd-1.0`` is on the commit that adds this record, the run table's row, the README's
figures and the hand-off note's source line to ``ed9d8ef``. No build step reads those files, so the
tagged commit builds exactly what was judged.

Correction (added after the release, the record above stands as written): the repository holds no
tag ``tjd-1.0``, so release 1.0 is named by its commits, judged on ``ed9d8ef`` and recorded in
``bf28e4d`` (README, section Releases; review finding DR30). Nothing depends on a tag.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup slack, func, SS / TT / FF (ps)
     - +68.1 / +306.4 / +371.2
   * - Setup slack, shift, SS (ps)
     - +930.6
   * - Hold slack, FF / SS (ps)
     - +14.3 / +38.1
   * - Core clock insertion, own check on the sign-off extraction (ps)
     - 328.4 to 349.8
   * - Worst port boundary slack (decision hold at FF, ps)
     - +34.0
   * - Power in the workload, IR drop (estimates)
     - 45.8 mW, 0.93%
   * - SLVT share
     - 5.7%
   * - Synthesized cells, placed cells
     - 49,893, 58,041
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants killed, all and control
     - 100%, 100%
   * - DRC judged markers, LVS
     - 0, clean

What did not run or stays estimated: the SRAM views are typical only, so timing through the SRAMs,
power and IR drop are estimates; the GDS holds the SRAMs as empty cells; the deck ran on 51 of 252
windows in each run (record "Window draws of the deck on the final layout" covers at least 138);
the kit has no LVS deck and no antenna rules; 909 of 28,870 compare points of the rtl check rest on
20,000 random cycles.
