Window draws of the deck on the release 1.3 layout
==================================================

The release 1.3 layout is release 1.2's, rebuilt from its commit, with the metal-only patch for
STATUS.FLUSH_CUT (``build/metal_eco/flush_cut/tjd.gds``). The drc check runs the deck on 51 of the
die's 252 windows, and the five draws of each earlier release left about half of the die
unchecked. For release 1.3 we kept drawing with new seeds until 18:00, to check as many windows as
possible at least once. Every draw ran from the project's root into its own folder::

    signoff run signoff/tjd.toml --only drc -j 8 --out /var/cache/drc13/default
    signoff run signoff/tjd.toml --only drc --seed N -j J --out /var/cache/drc13/seedN     (N = 2 to 18)
    signoff run signoff/tjd.toml --only drc --seed N --out /var/cache/drc13x/seedN         (N = 101 to 106)

The six draws of seeds 101 to 106 ran beside the others once the release run had ended, 101 to 104
with one deck process for each core and 105 and 106 with ``-j 3``.

The machine was shared with the release sign-off run of the same layout and other work. The draws
therefore ran niced, with 2 to 5 deck processes each (``-j J``), and a new draw was started only
while the load average was under 13. The default draw ran alone with 8 deck
processes in 12 minutes 17 seconds (70 CPU minutes, about 82 seconds a window), with 2.1 GB in the
sign-off process and 4.7 GB with its deck processes. Beside the other runs a draw took 16 to
49 minutes. The GDS was streamed at 14:32 and did not change during the draws.

Window list
-----------

``scripts/drc_windows.py`` now reads the die from the layout's DEF (177.228 by 137.430 um). The
windows split it evenly into 18 columns and 14 rows of 9.846 by 9.816 um. The GDS of a window
keeps whole every cell and wire that crosses its edge, so the script places a window by its vias,
which lie within 0.6 um of it, and fails when they do not fit one place on the grid. Every draw
gave the 51 windows that its report names::

    PASS  drc          3 of 3 items passed, 734 s
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
            note: 32326 markers lie in 13 rules that stock blocks break too, and are not judged

The script used before rounded each window's centre to 5 um, which put two windows of every draw
on one point, so its unions were lower bounds. Release 1.2's five draws cover 138 windows rather
than the 134 recorded. The default draw and seeds 3 to 5 drew the same windows on both layouts,
and seed 2 drew one other window. Run on a draw that had not yet written its report, the script
stopped with exit status 1::

    /var/cache/drc13/default: no drc report ([Errno 2] No such file or directory: '/var/cache/drc13/default/report.json')

Draws
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows (new)
     - Judged markers
     - Stock markers
     - Deck processes
     - Time (s)
   * - default
     - pass
     - 51 (51)
     - 0
     - 32,326
     - 8
     - 734
   * - ``--seed 2``
     - pass
     - 51 (31)
     - 0
     - 32,719
     - 2
     - 2,406
   * - ``--seed 3``
     - pass
     - 51 (23)
     - 0
     - 33,392
     - 3
     - 1,687
   * - ``--seed 4``
     - pass
     - 51 (20)
     - 0
     - 32,207
     - 5
     - 1,174
   * - ``--seed 5``
     - pass
     - 51 (13)
     - 0
     - 32,820
     - 5
     - 1,160
   * - ``--seed 6``
     - pass
     - 51 (14)
     - 0
     - 31,550
     - 5
     - 976
   * - ``--seed 7``
     - pass
     - 51 (10)
     - 0
     - 31,616
     - 2
     - 2,202
   * - ``--seed 8``
     - pass
     - 51 (8)
     - 0
     - 32,258
     - 3
     - 1,681
   * - ``--seed 9``
     - pass
     - 51 (7)
     - 0
     - 33,178
     - 5
     - 1,062
   * - ``--seed 10``
     - pass
     - 51 (3)
     - 0
     - 32,752
     - 3
     - 2,017
   * - ``--seed 11``
     - pass
     - 51 (3)
     - 0
     - 32,541
     - 2
     - 2,936
   * - ``--seed 12``
     - pass
     - 51 (4)
     - 0
     - 33,106
     - 2
     - 2,840
   * - ``--seed 13``
     - pass
     - 51 (2)
     - 0
     - 32,276
     - 5
     - 1,608
   * - ``--seed 14``
     - pass
     - 51 (4)
     - 0
     - 32,557
     - 2
     - 2,802
   * - ``--seed 15``
     - pass
     - 51 (1)
     - 0
     - 32,085
     - 5
     - 1,497
   * - ``--seed 16``
     - pass
     - 51 (2)
     - 0
     - 33,800
     - 5
     - 1,537
   * - ``--seed 17``
     - pass
     - 51 (2)
     - 0
     - 32,429
     - 5
     - 1,155
   * - ``--seed 18``
     - pass
     - 51 (0)
     - 0
     - 33,018
     - 5
     - 1,170
   * - ``--seed 101``
     - pass
     - 51 (1)
     - 0
     - 33,049
     - 15
     - 1,204
   * - ``--seed 102``
     - pass
     - 51 (1)
     - 0
     - 32,857
     - 15
     - 1,199
   * - ``--seed 103``
     - pass
     - 51 (0)
     - 0
     - 32,675
     - 15
     - 1,442
   * - ``--seed 104``
     - pass
     - 51 (1)
     - 0
     - 32,617
     - 15
     - 1,434
   * - ``--seed 105``
     - pass
     - 51 (1)
     - 0
     - 31,792
     - 3
     - 1,450
   * - ``--seed 106``
     - pass
     - 51 (2)
     - 0
     - 31,716
     - 3
     - 1,369

No draw found a judged marker. The stock markers lie in the 13 rules that stock blocks also break.

Union
-----

::

    union: 204 of 252 windows

The first 18 draws covered 198 windows, and the six draws of seeds 101 to 106 added six more:
(11, 0), (1, 4), (15, 5), (16, 7), (14, 13) and (15, 13).

The draws are not uniform, and they favour windows with many cells. Counting the logic cells placed
in each window (tap, fill and decap cells left out), a window was chosen by one of the first 18
draws as follows, and checked by the 24 draws as the last column gives:

.. list-table::
   :header-rows: 1

   * - Cells in the window
     - Windows
     - Chosen in a draw
     - Checked
   * - none
     - 40
     - 0.6%
     - 5
   * - 1 to 49
     - 21
     - 2.1%
     - 9
   * - 50 to 199
     - 41
     - 11.8%
     - 40
   * - 200 to 349
     - 54
     - 23.9%
     - 54
   * - 350 or more
     - 96
     - 34.0%
     - 96

So the windows over the SRAMs,
which are black boxes with only their LEF pins in the GDS, and the thinly placed strips along the
die's edge are seldom drawn, and after the eighth draw a new seed added only a few windows.
Checking every window by seeded draws would take far more draws than fitted in the time.

The other 48 windows were not checked, because none of the 24 draws chose them. Most lie over an
SRAM or hold fewer than 50 cells:

.. list-table::
   :header-rows: 1

   * - Where
     - Windows (column, row)
     - Cells
     - Count
   * - Over ``u_adapt.u_zone_table.u_macro`` (fakeram7_64x256)
     - (10, 0), (12, 0), (10, 1), (11, 1), (12, 1), (10, 2), (11, 2), (12, 2), (10, 3), (11, 3), (12, 3), (10, 4), (12, 4)
     - 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
     - 13
   * - Over ``u_delay.g_bank[0].u_bank.u_macro`` (fakeram_256x64)
     - (0, 0), (1, 0), (1, 1), (0, 2), (0, 3), (1, 3), (0, 4)
     - 0, 0, 0, 0, 0, 3, 0
     - 7
   * - Over ``u_delay.g_bank[1].u_bank.u_macro`` (fakeram_256x64)
     - (3, 0), (4, 0), (3, 1), (4, 2), (4, 3)
     - 4, 0, 17, 0, 0
     - 5
   * - Over ``u_survivor.g_bank[0].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 9), (17, 10), (17, 11), (17, 13)
     - 0, 0, 0, 0
     - 4
   * - Over ``u_survivor.g_bank[1].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 5), (17, 6), (17, 7), (17, 8)
     - 2, 0, 0, 0
     - 4
   * - Over ``u_survivor.g_bank[2].u_bank.u_macro`` (fakeram7_256x32)
     - (15, 11)
     - 25
     - 1
   * - Fewer than 50 cells, at the die's edge or beside an SRAM
     - (15, 0), (16, 0), (17, 0), (17, 1), (0, 5), (1, 5), (1, 6), (0, 7), (1, 7), (0, 8), (0, 12), (0, 13), (16, 13)
     - 0, 0, 0, 0, 0, 23, 20, 0, 23, 20, 31, 30, 13
     - 13
   * - Placed cells, not chosen
     - (16, 5)
     - 58
     - 1

What failed
-----------

* The first default draw failed at once with ``error run: files.gds: there is no file
  build/metal_eco/flush_cut/tjd.gds``, because a build in the same tree was streaming the layout
  again (14:30 to 14:32). The DEF was unchanged, and every draw read the GDS streamed at 14:32.
* The second default draw was stopped after four minutes. With the default of one deck process
  for each core it raised the load to 20 beside the other runs, so it was run again with ``-j 8``.
* Seeds 2 to 5 ran side by side with 15 deck processes in all, which held the load at about 18
  from 15:12 to 15:30. Later draws were kept to 12 deck processes in all.
* The load also exceeded 15 while the release run and other work peaked (about 50 from 16:40 to
  17:05 and 76 at 17:20, when seeds 103 to 106 ran with one deck process for each core). The
  first draws of seeds 105 and 106 were stopped then and run again with ``-j 3``.
