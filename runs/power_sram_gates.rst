SRAM clock gates
================

Power plan step P1 (specification, section Power plan): each SRAM macro's clock passes a clock gate
opened by the macro's chip enable, with the core clock tree aimed 10 ps under the 350 ps cap (review
finding DR31). RTL of commit ``39c3d0c``, flow of ``474f11c``, built with ``make flow`` on four
threads; the layout is the same with the flow of later commits up to the power recovery stage.

Function
--------

``signoff run --only design,bench,coverage,mutants`` on the RTL: all four checks passed (12 bench
runs, lines and branches 100%, mutants 2 of 2 items), 4 minutes.

Estimate before routing
-----------------------

``make power-estimate`` (workload on the netlist of ``7_scan_hold``, typical corner, placement
parasitics, 1.2 mW added per SRAM; 238,746 pins annotated), against the same estimate on the layout
of release 1.0 (its build of ``ed9d8ef``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Total (mW)
     - Sequential
     - Combinational
     - Clock
     - SRAM views
   * - release 1.0
     - 45.93
     - 8.34
     - 8.03
     - 4.21
     - 16.96
   * - SRAM clock gates
     - 36.78
     - 8.48
     - 7.75
     - 4.54
     - 7.61

The estimate falls by 9.15 mW, against the plan's 9.0 mW. On release 1.0 it reads 0.16 mW above
sign-off's 45.77 mW.

Routed layout
-------------

``signoff run --only slack,power,clocks --out build/signoff/p1`` on the routed layout, then the own
clock check on that run's extraction:

- Power 36.23 mW (release 1.0: 45.77): macros 16.00 (25.35), clock network 4.33 (4.22), sequential
  8.34 (8.27), combinational 7.56 (7.92), leakage 0.93 (0.94). Energy of the workload 744 nJ (940).
- Setup at SS +32.7 ps (release 1.0: +68.1), hold at FF +12.4 ps (+14.3), shift setup at SS
  +878.8 ps. All 36 slack items, 16 clock items and 4 power items passed.
- Insertion delay with the sign-off extraction: 325.1 to 341.5 ps, so the latest sink, the zone
  table's clock pin, is 8.5 ps inside the cap (release 1.0: 0.2 ps). The SRAM clock pins arrive at
  334.1 to 341.5 ps. Port boundary checks pass at SS, FF and TT.
- The flow's own figures: setup +29.5 ps after the tree, +13.1 ps after routing and +14.8 ps after
  the ECO stage, which reads 17.9 ps below sign-off here.

The worst path moved from the input unit's idle window (release 1.0) to a BMU slice's weight
register into its scaled product (``u_bmu.g_slice[1]``), whose launch clock comes through a
five-buffer branch and the weight gate at 333 ps while the capture register's clock arrives at
288 ps (early, derated) through another branch. The slack went to 45 ps of skew between two
branches of the tree, not to the logic; the gates added only 7 cells, but the tree and the
placement around them came out differently.

Decision: kept. The power target (38.9 mW) is met with 2.7 mW to spare by this step alone.
