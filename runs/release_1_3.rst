Release 1.3
===========

Release 1.3 is release 1.2's layout with one change of function in metal and vias:
``STATUS.FLUSH_CUT`` and ``ID`` version 0x02 (specification, section Flush cut short), made with
``eco/flush_cut.patch`` on 24 spare cells (record "The flush-cut patch on the release 1.2 base").
It was judged on commit ``5101c9e``, cloned into an empty folder with no ``build/`` and an empty
``HOME``. Three runs were made in the clone:

- ``make signoff``: the approved cell kit, synthesis of the changed RTL, the bench vectors and the
  twelve bench runs, release 1.2's layout rebuilt from ``05393a2`` in ``build/base``, the patch
  through the metal-only stage with its path timing, the hand-off views from the patched layout,
  the cell list, the SLVT share and the own equivalence step on the synthesized netlist, then
  ``signoff run signoff/tjd.toml --record``, then the project's own checks on the patched layout
  with the clock check on that run's extraction. It took 60 minutes 37 seconds (3,637 s) on four threads per step,
  with the DRC window draws and the run below sharing the machine.
- ``make check-handoff`` on the same build, beside the sign-off run: 0 findings on the built views,
  and each of its seven bad cases caught, in 12 minutes 35 seconds.
- ``signoff run signoff/tjd.toml --release --out build/signoff/release`` on the same build.

The bench changed with the function and the lock now compares only the limits and the SRAM models.
The committed views are those that ``make handoff`` builds from the patched layout, and the
``rebuilt`` check found them equal. The LEF abstract is release 1.2's.

make signoff
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  coverage     5 of 5 items passed, 402 s
    PASS  frozen       17 of 17 items passed, 494 s
    PASS  slack        36 of 36 items passed, 657 s
    PASS  equiv        6 of 6 items passed, 715 s
    PASS  lvs          7 of 7 items passed, 737 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1570 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 1626 s
    PASS  clocks       16 of 16 items passed, 1650 s
    PASS  power        4 of 4 items passed, 1754 s
    PASS  ir           2 of 2 items passed, 1901 s
    PASS  rtl          7 of 7 items passed, 2016 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 30 passed; not applicable: antenna, levels, faults, record
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11635 bits compared
    CLOCK INSERTION PASS: core_clk 325.1 to 342.0 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them
    spare check: PASS, 0 failures

(The other checks passed in the same run; the lines above are an excerpt.) ``equiv`` compared the
patched layout with the synthesized netlist of the changed RTL and proved every point, and
``frozen`` held the base layers, pins, pin order, outline, clock tree and the twelve unchanged
layers (V0, V4 to V9, M5 to M9) to the rebuilt base. The cell-list check found every instance of
the synthesized netlist (49,953) and of the patched netlist and layout (140,704 with tap, fill and
decap cells) on the approved list, and the SLVT share is 4.6% (2,719 of 59,541). ``rtl`` leaves 914
of 28,952 compare points to 20,000 random cycles, two more than release 1.2. None of them is a
changed read bit or the new register.

Release run
-----------

``signoff run signoff/tjd.toml --release --out build/signoff/release`` on the same build ran every
check with nothing left out, compared the 17 recorded figures with the rows that ``make signoff``
had written, and passed in 43 minutes 30 seconds beside the DRC window draws::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       17 of 17 items passed, 415 s
    PASS  equiv        6 of 6 items passed, 753 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  rtl          7 of 7 items passed, 2420 s
    PASS  ir           2 of 2 items passed, 2595 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tjd: 31 passed; not applicable: antenna, levels, faults

Its report marks the run as a release run with no check left out, and its 99 figures equal those
of the ``make signoff`` run before it but the RTL simulation's time. It drew the same 51 DRC windows
as that run.

Release 1.2 and release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, SS (ps)
     - +84.0
     - +84.0
   * - Setup, func, TT and FF (ps)
     - +300.8, +372.7
     - +298.3, +373.1
   * - Setup, shift, SS (ps)
     - +923.4
     - +923.3
   * - Hold, FF and SS (ps)
     - +16.3, +43.9
     - +16.7, +43.9
   * - Power of the workload (mW)
     - 36.965
     - 36.966
   * - IR drop, VDD
     - 0.71%
     - 0.71%
   * - Placed cells, spares used
     - 59,534, none
     - 59,534, 24 of 1,239
   * - Cell area (um2), utilization
     - 9,117.0, 59.0%
     - 9,117.0, 59.0%
   * - Wire length (um)
     - 342,060
     - 342,841
   * - Timed endpoints
     - 39,936
     - 39,938
   * - Cells of the synthesized netlist
     - 49,890 (RTL of release 1.1)
     - 49,946 (changed RTL)
   * - Clock insertion, sign-off extraction (ps)
     - 325.1 to 342.0
     - 325.1 to 342.0
   * - Worst port boundary (ps)
     - +30.8 (decision hold, FF)
     - +30.8 (decision hold, FF)
   * - Scan shift
     - 16 chains, 11,635 bits
     - 16 chains, 11,635 bits, the sticky flop on chain 12
   * - Masks changed against release 1.2
     -
     - M1, V1, M2, V2, M3, V3, M4
   * - Bench line and branch coverage
     - 100%, 100% (1,043 lines, 510 branches)
     - 100%, 100% (1,049 lines, 512 branches)

The new paths have 167.4 ps or more of setup slack at SS and 30.2 ps or more of hold at FF on the
stage's extraction, so the worst figures of the block are those of release 1.2 within 2.5 ps. The
worst hold path at FF is now a scan link (``u_survivor.write_flags[78]`` to ``u_input.g_group[2]``,
+16.7 ps). Release 1.2's worst, the port path from ``smp_sample1[1]`` at +16.3 ps, is no longer the
worst in the sign-off run, while our own port boundary check still reads +16.3 ps for it. We did not
trace the 0.4 ps.

The working build
-----------------

The closing whole run in the working build, on the build inputs of ``5101c9e`` but for the patch
picture's make target, ended ``SIGNOFF PASS`` (30 passed) with every own check passing, in 37
minutes 55 seconds with the bench runs and the DRC draws sharing the machine. The clean build gave the same layout:
its base DEF and patched DEF equal the working build's byte for byte, its patched GDS equals the
working build's record for record but for the dates, its views equal the committed ones, and all 99
figures of the two sign-off reports are equal but the RTL simulation's time (17.7 and 19.4 s). The
``runs/signoff.csv`` rows that the two runs wrote are the same.

What failed or went unchecked
-----------------------------

- The DRC deck checks 51 of the 252 windows in a run. The 24 draws of record "Window draws of the
  deck on the release 1.3 layout" checked 204 windows with no judged marker, and the other 48, most
  of them over the SRAMs, were drawn by no seed and stay unchecked.
- The kit has no LVS deck and no antenna rules. The GDS holds the SRAMs as empty cells.
- The SRAM views are typical only, so timing through the SRAMs, power and IR drop are estimates.
- An AHB reset that abandons a ``STATUS`` read after the core has seen it is not tested, and
  ``CTRL.ENABLE`` at 0 during a flush is tested in the model only.
- Releases 1.0, 1.1 and 1.2 were not signed off again. Checkouts of ``0c24bb2`` and ``05393a2``
  pass ``signoff lock``, and release 1.2's layout was rebuilt as the base of this release.
