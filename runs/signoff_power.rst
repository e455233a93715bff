Sign-off of the power change
============================

The whole ``make signoff`` (build, ``signoff run signoff/tjd.toml --record``, then the own checks)
on the SRAM clock gates of power plan P1, with the core clock tree aimed 10 ps under the cap and
every signal pin placed where release 1.0 put it. Design at commit ``653a53e``; the run's figures
were recorded in ``0c24bb2``, which is the commit judged for release 1.1.

Pins
----

The first gated layout (run record "SRAM clock gates") had placed its pins anew, and 104 of the 147
signal pins of its LEF abstract stood up to 15.4 um away from release 1.0's, on the same edges and
layers. A chip routed to release 1.0 would then need new wires at the block's edge. The floorplan
now places each signal pin from ``flow/pins.tcl``, written from release 1.0's abstract, and the own
check ``make check-pins`` holds the committed abstract to it::

    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them

The LEF abstract is now equal to release 1.0's. With the old pins the placer also came out
differently: the flow read +57.0 ps after the tree, +40.0 ps after routing and +51.5 ps after the
ECO stage (first gated layout: +29.5, +13.1, +14.8), and the skew between tree branches that had set
the first gated layout's worst path is gone.

Result
------

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  clocks       16 of 16 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  power        4 of 4 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1345 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    XPROP PASS: 0 unknown in 2790 core and 1312 hclk samples, 996 steps, 644 decisions, 1 markers, 25 reads
    SCAN SHIFT PASS: 16 chains of 96 to 622 flops, 11529 bits compared
    CLOCK INSERTION PASS: core_clk 326.8 to 344.2 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT
    floorplan check: 0 failures
    PIN POSITIONS PASS: 147 signal pins where flow/pins.tcl puts them

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Power of the workload (mW)
     - 45.77
     - 36.38
   * - of it SRAMs (views and the added 1.2 mW each)
     - 25.35
     - 16.00
   * - clock network, sequential, combinational, leakage (mW)
     - 4.22, 8.27, 7.92, 0.94
     - 4.45, 8.27, 7.66, 0.94
   * - Energy of the workload (nJ)
     - 940
     - 747
   * - Setup slack, func, SS / TT / FF (ps)
     - +68.1 / +306.4 / +371.2
     - +64.4 / +268.6 / +352.5
   * - Setup slack, shift, SS (ps)
     - +930.6
     - +921.8
   * - Hold slack, FF / SS (ps)
     - +14.3 / +38.1
     - +15.9 / +42.0
   * - Core clock insertion, own check on the sign-off extraction (ps)
     - 328.4 to 349.8
     - 326.8 to 344.2
   * - SRAM clock pins (ps)
     - 330.1 to 343.3
     - 334.3 to 340.1
   * - Static IR drop
     - 0.93%
     - 0.71%
   * - SLVT share of the routed layout
     - 5.7%
     - 4.5%
   * - Synthesized cells, placed cells
     - 49,893, 58,041
     - 49,890, 57,861
   * - Utilization
     - 58.1%
     - 58.1%

The power falls by 9.39 mW (20.5%), within 0.2 mW of the estimate before routing (36.70 mW on this
layout's ``7_scan_hold``). The latest core_clk sink is 5.8 ps inside the cap with the sign-off
extraction; the flow's own extraction read 323.9 to 340.0 ps, 4.2 ps below it at the top. The
rtl check still leaves 909 of 28,877 compare points to 20,000 random cycles (the branch-metric
unit's weight products), and the deck ran on the usual 51 of 252 windows.
