Window draws of the deck on the release 2.0 layout
==================================================

The drc check runs the deck on 51 of the die's 252 windows, and release 1.3's 24 draws left 48
windows unchecked. On the release 2.0 layout (``build/flow/final/tjd.gds`` of the clean build of
``5430527``, record "Release 2.0") we drew new seeds until the union grew by about one window a
draw, and list the windows left with their reason. The GDS and DEF were copied from the clean build
into a separate tree (their MD5 sums were compared), and every draw ran from that tree's root into
its own folder::

    nice -n 10 signoff run signoff/tjd.toml --only drc [--seed N] -j J --out DIR/NAME

The draws ran beside the clean build's ``make signoff`` and release runs and the CI run of
``eedc136``, niced, in up to four streams of one draw each, with ``J`` deck processes a draw
(4, or 3 in the last stream). A draw took 16 to 41 minutes beside the other runs.

Window list
-----------

``scripts/drc_windows.py`` places each draw's windows on the die's even grid of 18 columns and
14 rows (9.846 by 9.816 um) from the layout's DEF, counts the logic cells of each window (tap, fill
and decap cells left out) and names the SRAM that covers most of a window, from the macros' LEFs::

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/final/tjd.def \
        --lef KIT/lef/fakeram7_256x32.lef --lef KIT/lef/fakeram_256x64.lef \
        --lef KIT/lef/fakeram7_64x256.lef DIR/default DIR/seed2 ...

Seen to fail on bad input, it stopped with status 1 for a LEF with no ``MACRO`` size ("no MACRO
with a SIZE") and for a LEF that does not exist. The default draw drew the same 51 windows as the
four sign-off runs of record "Release 2.0", and seeds 2 to 18 gave the same numbers of new windows
as on an earlier build of the same commit, whose draws were ended and whose reports were lost with
its machine.

Draws
-----

The new windows of a draw count those that no draw above it in the table had drawn.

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
     - 32,867
     - 4
     - 2,249
   * - ``--seed 2``
     - pass
     - 51 (31)
     - 0
     - 33,175
     - 4
     - 2,447
   * - ``--seed 3``
     - pass
     - 51 (27)
     - 0
     - 33,748
     - 4
     - 1,292
   * - ``--seed 4``
     - pass
     - 51 (17)
     - 0
     - 32,979
     - 4
     - 1,050
   * - ``--seed 5``
     - pass
     - 51 (16)
     - 0
     - 32,505
     - 4
     - 1,872
   * - ``--seed 6``
     - pass
     - 51 (13)
     - 0
     - 32,359
     - 4
     - 1,836
   * - ``--seed 7``
     - pass
     - 51 (10)
     - 0
     - 32,296
     - 4
     - 1,912
   * - ``--seed 8``
     - pass
     - 51 (9)
     - 0
     - 32,706
     - 4
     - 1,968
   * - ``--seed 9``
     - pass
     - 51 (6)
     - 0
     - 33,811
     - 4
     - 1,181
   * - ``--seed 10``
     - pass
     - 51 (2)
     - 0
     - 32,678
     - 4
     - 1,193
   * - ``--seed 11``
     - pass
     - 51 (5)
     - 0
     - 32,608
     - 4
     - 1,197
   * - ``--seed 12``
     - pass
     - 51 (3)
     - 0
     - 34,371
     - 4
     - 1,152
   * - ``--seed 13``
     - pass
     - 51 (3)
     - 0
     - 31,902
     - 4
     - 946
   * - ``--seed 14``
     - pass
     - 51 (2)
     - 0
     - 31,848
     - 4
     - 991
   * - ``--seed 15``
     - pass
     - 51 (3)
     - 0
     - 32,540
     - 4
     - 1,044
   * - ``--seed 16``
     - pass
     - 51 (3)
     - 0
     - 33,638
     - 4
     - 1,051
   * - ``--seed 17``
     - pass
     - 51 (2)
     - 0
     - 32,403
     - 4
     - 986
   * - ``--seed 18``
     - pass
     - 51 (0)
     - 0
     - 32,551
     - 4
     - 1,009
   * - ``--seed 19``
     - pass
     - 51 (1)
     - 0
     - 32,919
     - 4
     - 968
   * - ``--seed 20``
     - pass
     - 51 (1)
     - 0
     - 33,847
     - 4
     - 1,012
   * - ``--seed 21``
     - pass
     - 51 (0)
     - 0
     - 34,138
     - 4
     - 1,099
   * - ``--seed 22``
     - pass
     - 51 (0)
     - 0
     - 33,842
     - 4
     - 1,120
   * - ``--seed 23``
     - pass
     - 51 (2)
     - 0
     - 34,457
     - 4
     - 1,005
   * - ``--seed 24``
     - pass
     - 51 (2)
     - 0
     - 31,392
     - 4
     - 951
   * - ``--seed 25``
     - pass
     - 51 (0)
     - 0
     - 32,432
     - 4
     - 1,928
   * - ``--seed 26``
     - pass
     - 51 (0)
     - 0
     - 32,761
     - 4
     - 1,851
   * - ``--seed 27``
     - pass
     - 51 (1)
     - 0
     - 32,109
     - 4
     - 1,196
   * - ``--seed 28``
     - pass
     - 51 (0)
     - 0
     - 32,058
     - 4
     - 1,126
   * - ``--seed 29``
     - pass
     - 51 (1)
     - 0
     - 31,865
     - 4
     - 1,012
   * - ``--seed 30``
     - pass
     - 51 (0)
     - 0
     - 31,515
     - 4
     - 1,027
   * - ``--seed 31``
     - pass
     - 51 (1)
     - 0
     - 31,803
     - 4
     - 996
   * - ``--seed 32``
     - pass
     - 51 (2)
     - 0
     - 31,053
     - 4
     - 948
   * - ``--seed 33``
     - pass
     - 51 (0)
     - 0
     - 32,131
     - 3
     - 1,577
   * - ``--seed 34``
     - pass
     - 51 (1)
     - 0
     - 32,802
     - 3
     - 1,243
   * - ``--seed 35``
     - pass
     - 51 (0)
     - 0
     - 31,917
     - 3
     - 1,381
   * - ``--seed 36``
     - pass
     - 51 (0)
     - 0
     - 31,601
     - 3
     - 1,231
   * - ``--seed 37``
     - pass
     - 51 (0)
     - 0
     - 32,613
     - 3
     - 1,366

No draw found a judged marker. The stock markers lie in the 13 rules that stock blocks also break.

Union
-----

::

    union: 215 of 252 windows
    logic cells in the window: windows, share chosen in a draw, checked
              none:  38,   0.9%,   9
           1 to 49:  17,   3.0%,  10
         50 to 199:  45,  12.1%,  44
         200 to 349:  59,  23.5%,  59
       350 or more:  93,  33.1%,  93

The 37 draws (the default and seeds 2 to 37) checked 215 of the 252 windows, against 204 for
release 1.3's 24 draws. The first ten draws found 182 windows, the next eight 21 more, and the
nineteen after them 12, at most two a draw. We stopped after seed 37, when the last three seeds in
order had added nothing; seeds 38 to 40 were queued and not run.

The draws are not uniform, and they favour windows with many cells. The share chosen in a draw is
the script's figure over all the draws above; a window with no logic cell is drawn in under 1% of
draws, so the last such windows would take hundreds of draws more. Every window with 200 or more
logic cells has been checked.

Windows left
------------

The windows that no draw chose all lie over an SRAM, which is a black box with only its LEF pins
in the GDS, or in the thinly placed strips at the die's edge:

.. list-table::
   :header-rows: 1

   * - Where
     - Windows (column, row)
     - Logic cells
     - Count
   * - Over ``u_adapt.u_zone_table.u_macro`` (fakeram7_64x256)
     - (10, 0), (11, 0), (12, 0), (10, 1), (11, 1), (12, 1), (10, 2), (11, 2), (12, 2), (11, 3), (12, 3), (10, 4)
     - 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
     - 12
   * - Over ``u_delay.g_bank[0].u_bank.u_macro`` (fakeram_256x64)
     - (0, 0), (1, 0), (0, 2), (0, 3), (1, 3), (0, 4), (1, 4)
     - 0, 0, 0, 0, 3, 0, 7
     - 7
   * - Over ``u_delay.g_bank[1].u_bank.u_macro`` (fakeram_256x64)
     - (4, 3)
     - 0
     - 1
   * - Over ``u_survivor.g_bank[0].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 9), (17, 10), (17, 11), (17, 13)
     - 0, 0, 0, 0
     - 4
   * - Over ``u_survivor.g_bank[1].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 6), (17, 7), (17, 8)
     - 0, 0, 0
     - 3
   * - Over ``u_survivor.g_bank[2].u_bank.u_macro`` (fakeram7_256x32)
     - (15, 11)
     - 18
     - 1
   * - At or next to the die's edge, not over an SRAM
     - (17, 0), (17, 1), (0, 5), (1, 5), (1, 6), (0, 7), (0, 12), (0, 13), (16, 13)
     - 0, 0, 0, 23, 60, 0, 13, 7, 13
     - 9

No own DRC stands in for these windows, and they stay unchecked.

What failed or went unchecked
-----------------------------

- 37 windows stay unchecked: 28 over the SRAMs and 9 at or next to the die's edge with 0 to 60
  logic cells. Release 1.3's list had 48.
- The SRAMs are empty cells in the GDS, so their inside was never checked by any draw.
