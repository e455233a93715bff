Window draws of the deck on the release 2.1 layout
==================================================

The drc check runs the deck on 51 of the die's 252 windows, and the 37 draws on release 2.0 left 37
windows unchecked. Release 2.1 has a new clock tree and new routing, so we drew the same seeds on
its layout until the union stopped growing, and list the windows left with their reason. The
layout is ``build/flow/final/tjd.gds`` of a build of ``aaffc04``, whose final DEF has the MD5 sum of
record "Release 2.1" and of the clean build of record "Release 2.2". The GDS, DEF and synthesized
netlist were copied into a separate tree (MD5 sums compared), and every draw ran from that tree's
root into its own folder::

    nice -n 10 signoff run signoff/tjd.toml --only drc [--seed N] -j 3 --out DIR/NAME

The draws ran in three streams of one draw each, beside the timing runs of record "Traces of
release 2.1", the clean build's ``make signoff`` and release runs of record "Release 2.2" and a CI
run. A draw took 9 to 24 minutes.

Window list
-----------

``scripts/drc_windows.py`` places each draw's windows on the die's grid of 18 columns and 14 rows
(9.846 by 9.816 um) from the layout's DEF, as on release 2.0::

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
     - 32,892
     - 596
   * - ``--seed 2``
     - pass
     - 51 (31)
     - 0
     - 33,111
     - 599
   * - ``--seed 3``
     - pass
     - 51 (27)
     - 0
     - 33,530
     - 608
   * - ``--seed 4``
     - pass
     - 51 (16)
     - 0
     - 32,909
     - 559
   * - ``--seed 6``
     - pass
     - 51 (17)
     - 0
     - 32,201
     - 569
   * - ``--seed 5``
     - pass
     - 51 (13)
     - 0
     - 32,367
     - 586
   * - ``--seed 7``
     - pass
     - 51 (10)
     - 0
     - 31,928
     - 562
   * - ``--seed 9``
     - pass
     - 51 (8)
     - 0
     - 33,499
     - 585
   * - ``--seed 8``
     - pass
     - 51 (7)
     - 0
     - 32,446
     - 582
   * - ``--seed 10``
     - pass
     - 51 (2)
     - 0
     - 32,457
     - 585
   * - ``--seed 12``
     - pass
     - 51 (5)
     - 0
     - 34,218
     - 566
   * - ``--seed 11``
     - pass
     - 51 (3)
     - 0
     - 32,414
     - 582
   * - ``--seed 13``
     - pass
     - 51 (3)
     - 0
     - 31,708
     - 574
   * - ``--seed 15``
     - pass
     - 51 (3)
     - 0
     - 32,334
     - 592
   * - ``--seed 14``
     - pass
     - 51 (2)
     - 0
     - 31,726
     - 597
   * - ``--seed 16``
     - pass
     - 51 (3)
     - 0
     - 33,367
     - 604
   * - ``--seed 18``
     - pass
     - 51 (0)
     - 0
     - 32,443
     - 586
   * - ``--seed 17``
     - pass
     - 51 (2)
     - 0
     - 32,173
     - 570
   * - ``--seed 19``
     - pass
     - 51 (1)
     - 0
     - 32,565
     - 668
   * - ``--seed 20``
     - pass
     - 51 (1)
     - 0
     - 33,627
     - 694
   * - ``--seed 21``
     - pass
     - 51 (0)
     - 0
     - 33,473
     - 716
   * - ``--seed 22``
     - pass
     - 51 (0)
     - 0
     - 33,707
     - 1,101
   * - ``--seed 23``
     - pass
     - 51 (2)
     - 0
     - 34,273
     - 1,059
   * - ``--seed 24``
     - pass
     - 51 (2)
     - 0
     - 31,394
     - 1,063
   * - ``--seed 25``
     - pass
     - 51 (0)
     - 0
     - 32,165
     - 1,026
   * - ``--seed 26``
     - pass
     - 51 (0)
     - 0
     - 32,483
     - 1,039
   * - ``--seed 27``
     - pass
     - 51 (1)
     - 0
     - 32,465
     - 1,054
   * - ``--seed 28``
     - pass
     - 51 (0)
     - 0
     - 31,787
     - 607
   * - ``--seed 29``
     - pass
     - 51 (1)
     - 0
     - 31,593
     - 618
   * - ``--seed 30``
     - pass
     - 51 (0)
     - 0
     - 31,543
     - 617
   * - ``--seed 31``
     - pass
     - 51 (1)
     - 0
     - 31,719
     - 770
   * - ``--seed 32``
     - pass
     - 51 (2)
     - 0
     - 31,099
     - 844
   * - ``--seed 33``
     - pass
     - 51 (0)
     - 0
     - 32,057
     - 998
   * - ``--seed 34``
     - pass
     - 51 (1)
     - 0
     - 32,807
     - 1,409
   * - ``--seed 35``
     - pass
     - 51 (0)
     - 0
     - 31,757
     - 1,310
   * - ``--seed 36``
     - pass
     - 51 (0)
     - 0
     - 31,330
     - 1,190
   * - ``--seed 37``
     - pass
     - 51 (0)
     - 0
     - 32,252
     - 694

No draw found a judged marker. The stock markers lie in the rules that stock blocks also break.

Union
-----

::

    union: 215 of 252 windows
    logic cells in the window: windows, share chosen in a draw, checked
              none:  38,   0.9%,   9
           1 to 49:  19,   3.0%,  11
         50 to 199:  45,  12.9%,  45
         200 to 349:  66,  24.5%,  66
       350 or more:  84,  33.5%,  84

The 37 draws (the default and seeds 2 to 37) checked 215 of the 252 windows, as many as on release
2.0. The first ten draws found 182 windows, and the 27 after them 33 more, at most five a draw.
We stopped after seed 37, when seeds 35, 36 and 37 in turn had added nothing. Every window with 50
or more logic cells has been checked.

Windows left
------------

The windows that no draw chose lie over an SRAM, which is a black box with only its LEF pins in the
GDS, or in the thinly placed strips at the die's edge:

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
     - 0, 0, 0, 0, 3, 0, 6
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
   * - Over ``u_survivor.g_bank[2].u_bank.u_macro`` (fakeram7_256x32), 31% of the window
     - (15, 11)
     - 12
     - 1
   * - At or next to the die's edge
     - (17, 0), (17, 1), (0, 5), (1, 5), (1, 6), (0, 7), (0, 12), (0, 13), (16, 13)
     - 0, 0, 0, 23, 42, 0, 13, 7, 12
     - 9

No own DRC stands in for these windows, and they stay unchecked.

What failed or went unchecked
-----------------------------

- 37 windows stay unchecked: 28 over the SRAMs and 9 at or next to the die's edge with 0 to 42
  logic cells.
- The SRAMs are empty cells in the GDS, so their inside was never checked by any draw.
- The 37 windows left are the same 37 as on release 2.0 (the two lists compared window by window).
