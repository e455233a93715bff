Window draws of the deck on the release 2.3 layout
==================================================

The drc check runs the deck on 51 of the die's 252 windows. Release 2.3 is a new layout of every
mask, so we drew the same 37 seeds as on releases 2.0 and 2.1 and list the windows left with their
reason. The layout is ``build/flow/final/tjd.gds`` of the working build of record "Routed layout of
release 2.3", whose final DEF and GDS equal those of the clean build of record "Release 2.3" (MD5
sum, and ``scripts/gds_compare.py`` record by record). Every draw ran from that tree's root into its
own folder::

    nice -n 10 signoff run signoff/tjd.toml --only drc [--seed N] -j 3 --out DIR/NAME

The draws ran in three streams of one draw each, beside the clean builds' ``make signoff`` and
release runs and a CI run. A draw took 9 to 23 minutes.

Window list
-----------

``scripts/drc_windows.py`` places each draw's windows on the die's grid of 18 columns and 14 rows
(9.846 by 9.816 um) from the layout's DEF::

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/final/tjd.def \
        --lef KIT/lef/fakeram7_256x32.lef --lef KIT/lef/fakeram_256x64.lef \
        --lef KIT/lef/fakeram7_64x256.lef DIR/default DIR/2 ... DIR/37

The default draw chose the same 51 windows as every sign-off run of the layout.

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
     - Time (s)
   * - default
     - pass
     - 51 (51)
     - 0
     - 32,971
     - 1218
   * - ``--seed 2``
     - pass
     - 51 (31)
     - 0
     - 33,412
     - 1179
   * - ``--seed 3``
     - pass
     - 51 (28)
     - 0
     - 34,053
     - 706
   * - ``--seed 4``
     - pass
     - 51 (19)
     - 0
     - 32,685
     - 673
   * - ``--seed 5``
     - pass
     - 51 (14)
     - 0
     - 32,620
     - 671
   * - ``--seed 6``
     - pass
     - 51 (12)
     - 0
     - 33,161
     - 999
   * - ``--seed 7``
     - pass
     - 51 (10)
     - 0
     - 32,804
     - 940
   * - ``--seed 8``
     - pass
     - 51 (7)
     - 0
     - 33,478
     - 579
   * - ``--seed 9``
     - pass
     - 51 (5)
     - 0
     - 33,167
     - 1040
   * - ``--seed 10``
     - pass
     - 51 (5)
     - 0
     - 32,222
     - 916
   * - ``--seed 11``
     - pass
     - 51 (4)
     - 0
     - 32,905
     - 558
   * - ``--seed 12``
     - pass
     - 51 (2)
     - 0
     - 34,172
     - 561
   * - ``--seed 13``
     - pass
     - 51 (5)
     - 0
     - 32,357
     - 1363
   * - ``--seed 14``
     - pass
     - 51 (0)
     - 0
     - 32,318
     - 1004
   * - ``--seed 15``
     - pass
     - 51 (0)
     - 0
     - 32,223
     - 686
   * - ``--seed 16``
     - pass
     - 51 (2)
     - 0
     - 34,535
     - 693
   * - ``--seed 17``
     - pass
     - 51 (2)
     - 0
     - 33,162
     - 1069
   * - ``--seed 18``
     - pass
     - 51 (1)
     - 0
     - 32,752
     - 966
   * - ``--seed 19``
     - pass
     - 51 (1)
     - 0
     - 32,998
     - 568
   * - ``--seed 20``
     - pass
     - 51 (0)
     - 0
     - 34,547
     - 609
   * - ``--seed 21``
     - pass
     - 51 (0)
     - 0
     - 34,118
     - 1136
   * - ``--seed 22``
     - pass
     - 51 (0)
     - 0
     - 33,560
     - 818
   * - ``--seed 23``
     - pass
     - 51 (2)
     - 0
     - 35,476
     - 571
   * - ``--seed 24``
     - pass
     - 51 (2)
     - 0
     - 31,097
     - 552
   * - ``--seed 25``
     - pass
     - 51 (0)
     - 0
     - 32,754
     - 1384
   * - ``--seed 26``
     - pass
     - 51 (0)
     - 0
     - 32,862
     - 974
   * - ``--seed 27``
     - pass
     - 51 (0)
     - 0
     - 31,509
     - 657
   * - ``--seed 28``
     - pass
     - 51 (0)
     - 0
     - 32,877
     - 669
   * - ``--seed 29``
     - pass
     - 51 (1)
     - 0
     - 32,548
     - 993
   * - ``--seed 30``
     - pass
     - 51 (0)
     - 0
     - 32,600
     - 1039
   * - ``--seed 31``
     - pass
     - 51 (1)
     - 0
     - 31,995
     - 567
   * - ``--seed 32``
     - pass
     - 51 (2)
     - 0
     - 31,557
     - 553
   * - ``--seed 33``
     - pass
     - 51 (0)
     - 0
     - 32,681
     - 1042
   * - ``--seed 34``
     - pass
     - 51 (1)
     - 0
     - 32,961
     - 870
   * - ``--seed 35``
     - pass
     - 51 (1)
     - 0
     - 31,679
     - 544
   * - ``--seed 36``
     - pass
     - 51 (0)
     - 0
     - 32,580
     - 566
   * - ``--seed 37``
     - pass
     - 51 (0)
     - 0
     - 33,075
     - 557

Union
-----

::

    union: 209 of 252 windows
    logic cells in the window: windows, share chosen in a draw, checked
              none:  44,   0.7%,   9
           1 to 49:  15,   2.3%,   8
         50 to 199:  40,  12.6%,  39
        200 to 349:  65,  23.2%,  65
       350 or more:  88,  34.3%,  88

The 37 draws checked 209 of the 252 windows with no judged marker (215 on release 2.1). The first
ten draws found 182 windows, and the 27 after them 27 more, at most five a draw. Seeds 36 and 37
added nothing, and we stopped at seed 37 as on the earlier layouts. Every window with 200 or more
logic cells has been checked, and of those with 50 to 199 all but one.

Windows left
------------

Of the 43 windows that no draw chose, 29 lie over an SRAM, which is a black box with only its LEF
pins in the GDS, and 14 in the thinly placed strips at the die's edge:

.. list-table::
   :header-rows: 1

   * - Where
     - Windows (column, row)
     - Logic cells
   * - Over ``u_adapt.u_zone_table.u_macro`` (fakeram7_64x256)
     - (10, 0), (11, 0), (12, 0), (10, 1), (11, 1), (12, 1), (10, 2), (11, 2), (12, 2), (11, 3), (12, 3), (10, 4)
     - 0 in each
   * - Over ``u_delay.g_bank[0].u_bank.u_macro`` (fakeram_256x64)
     - (0, 0), (1, 0), (0, 2), (1, 3), (0, 4), (1, 4)
     - 0, 0, 0, 3, 0, 3
   * - Over ``u_delay.g_bank[1].u_bank.u_macro`` (fakeram_256x64)
     - (3, 0), (4, 1), (4, 3)
     - 2, 0, 0
   * - Over ``u_survivor.g_bank[0].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 9), (17, 10), (17, 11), (17, 13)
     - 0 in each
   * - Over ``u_survivor.g_bank[1].u_bank.u_macro`` (fakeram7_256x32)
     - (17, 6), (17, 7), (17, 8)
     - 0 in each
   * - Over ``u_survivor.g_bank[3].u_bank.u_macro`` (fakeram7_256x32), 54% of the window
     - (14, 7)
     - 128
   * - At or next to the die's edge
     - (15, 0), (16, 0), (17, 0), (17, 1), (17, 2), (0, 5), (0, 7), (0, 8), (0, 9), (0, 10), (0, 11), (0, 12), (0, 13), (12, 13)
     - 0, 0, 0, 0, 18, 0, 0, 0, 3, 0, 0, 0, 7, 4

No own DRC stands in for these windows, and they stay unchecked.

What failed or went unchecked
-----------------------------

- 43 windows stay unchecked: 29 over the SRAMs and 14 at or next to the die's edge with 0 to 18
  logic cells. One of the SRAM windows, (14, 7), holds 128 logic cells beside survivor bank 3.
- The SRAMs are empty cells in the GDS, so their inside was never checked by any draw.
- No draw failed.
