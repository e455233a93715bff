Second full sign-off run
========================

The layout of the record "Closing the routed layout" was built from the frozen RTL (the netlist of 17:57, which holds
the fill budget, the group decode and the core-reset crossing fix) and given to the whole sign-off
run with the bench's ten runs, coverage exclusions and the scan-port budgets in the configuration.
It took 24 minutes.

Verdict
-------

Twenty-seven checks passed and two failed::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 909 of 26368 compare points rest on 20000 random cycles
    PASS  gatesim      20 of 20 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (166.75, 88.81) in tjd,
            (166.72, 88.81) in tjd, (166.75, 91.16) in tjd and 7 more; stock blocks have none
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tjd: run once with --record, and commit it

The grid fix removed the 2,456 V6 and 7 M7 markers of the first run. The ten M4 markers remain at the
pin edge of the stacked survivor banks. The record check fails because no run has been recorded yet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func, SS (ps)
     - +39.1
     - +69.5
   * - Setup slack, shift, SS (ps)
     - +968.4
     - +943.3
   * - Hold slack, FF (ps)
     - +6.9
     - +11.7
   * - Clock latency, core_clk, SS (ps)
     - 295.1
     - 314.9
   * - Clock skew (ps)
     - 31.0
     - 18.0
   * - Placed instances
     - 51,581
     - 53,524
   * - Cell area (um2)
     - 8,080.5
     - 8,334.7
   * - Utilization
     - 54.9%
     - 55.6%
   * - Core (um)
     - 172.37 x 132.57
     - 172.91 x 133.11
   * - Power (mW, estimate)
     - 44.3
     - 45.3
   * - Static IR drop
     - 1.79%
     - 0.94%
   * - DRC markers beyond a stock block's
     - 2,473
     - 10
   * - Line and branch coverage
     - 91.8% and 84.4%
     - 100% and 100%
   * - Mutants caught (all, control)
     - 96.7%, 95.0%
     - 96.7%, 100%

Notes
-----

- Power and IR drop rest on typical-only SRAM views and the 1.2 mW per macro of the specification,
  so both are estimates. The drop was computed with the supply fed at the block's M9 pins.
- The RTL check proved most compare points and took 909 in the adaptation's datapath on 20,000
  random cycles.

  Correction (added after the run, the record above stands as written): the run record "Compare
  points of the RTL check" traced the 909 points, and 896 of them are the radix-4 weight products
  of the branch-metric unit, not the adaptation's datapath; the rest are bits left at the
  check's effort limit.
- The surviving mutant (a survivor bank's enable stuck at 1) only adds reads of an idle bank that
  nothing captures, and no output can show it.
- The deck ran on 51 of the die's 252 windows, so markers in the other windows were not looked for.
