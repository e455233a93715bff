First full sign-off run
=======================

The first routed layout (record "First routed layout") was given to the whole sign-off run, in both
modes at the slow, typical and fast corners, before any closing work. The layout was built from the
netlist of the first synthesis, and the RTL had moved on since (the fill budget in the input stage),
so the logic checks compared an older layout with newer RTL. The run took 32 minutes.

Verdict
-------

The run failed nine checks and passed twenty. Timing, routing, LVS, placement, grid, power and IR
drop passed at the first attempt::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 6 items passed
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/M7.W.2: 7 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 2456 of 'Min. spacing between V6 : 45nm'
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 16 pins over; worst rebuffer41/A 0.3557 ns (at most 0.32)
            fail port_buffers: 32 ports meet logic with no buffer or pad between
    FAIL  equiv        4 of 6 items passed
    FAIL  rtl          4 of 6 items passed
    FAIL  gatesim      13 of 14 items passed
            fail final/test=gaps_fill: expected bits 01 sector 0, got bits 11 sector 0
    FAIL  coverage     2 of 3 items passed
            fail branches: 84.375 % (at least 90), 405 of 480 covered

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, core_clk, SS (ns)
     - +0.039
   * - Hold slack, FF (ns)
     - +0.007
   * - Placed instances
     - 51,581
   * - Cell area (um2)
     - 8,080.5
   * - Utilization
     - 54.9%
   * - Core (um)
     - 172.37 x 132.57
   * - Clock latency, core_clk, SS (ns)
     - 0.295
   * - Clock skew (ns)
     - 0.031
   * - Power (mW)
     - 44.3 (estimate: SRAM views are typical only)
   * - Static IR drop
     - 1.79% (12.6 mV)
   * - DRC markers beyond a stock block's
     - 2,473
   * - Mutants caught
     - 96.7% of all, 95.0% in control logic

Diagnosis and next steps
------------------------

- The equivalence, RTL and gate-level failures all come from the layout being older than the RTL.
  The gate-level ``gaps_fill`` run differs at step 2,364, where the new fill budget starts fill and
  the old netlist does not. The layout is rebuilt from the current RTL before these are judged again.
- The V6 markers sit in the power grid's M6 to M7 via arrays, whose cuts stand closer than the deck's
  45 nm. The M7 width markers are straps wider than 640 nm. The M4 spacing markers lie between the
  stacked survivor banks. The fixes for all three belong in the grid and floorplan scripts.
- Ports reach logic without a buffer, and 16 long repair nets exceed the 320 ps slew limit at SS.
  Both go to the placement repair and an ECO stage on the routed database.
- The 75 uncovered branches are 71 entries of the lookup table, which the bench's variances never
  reach, and four control arms. A bench run that loads every code through the zone table follows.
- Two mutants survived (a survivor bank's enable stuck at 1, and the BMU-set load pending flag).
  Both get better tests or a stated reason.
