Cell size and threshold voltage
===============================

Power plan step P2 (specification, section Power plan): after the clock tree, give the setup slack
of paths far from critical to smaller cells and higher threshold voltages, keeping 40 ps of
estimated slack at SS. Tried on the layout of the SRAM clock gates (run record "SRAM clock gates",
commit ``7226c19``) as a stage between the clock tree (``7_cts``) and the shift-hold repair, on
four threads. The worst path after the tree reads +29.5 ps there.

.. list-table::
   :header-rows: 1

   * - Try
     - Cells changed
     - WNS after the tree (ps)
     - Power from the views (mW)
   * - power recovery of the router's repair, 40 ps kept
     - 0
     - +29.5
     - unchanged
   * - setup repair to 40 ps with the router's setting that gives the slack beyond the target to
       area and power
     - 83 buffers removed, 154 added, 3 threshold swaps
     - +57.4
     - not estimated (no sizing)
   * - the same, aimed at 29 ps (just under the worst path), SS and TT loaded
     - 270 buffers removed, 207 added, 10,584 resized (1,288 smaller, 178 larger, 9,118 to a higher
       threshold voltage)
     - +48.5
     - 28.38 to 28.14

Power figures are the typical corner with placement parasitics and the workload's activity of the
SRAM clock gates' estimate (the same netlist names), without the SRAMs' added 8.4 mW.

- With 40 ps kept, neither try gives slack away: the worst path lies under the margin, so the
  router's power recovery changes nothing, and its setup repair spends all its passes reaching the
  margin (which it does, by buffering) before any slack is spent.
- Aimed at 29 ps, the repair first lifts the worst paths and then swaps most cells off the fast
  threshold voltages. The saving is 0.23 mW, 0.6% of the block's 36.8 mW estimate: the cells leak
  only 0.03 mW at the typical corner, and the smaller cells save little switching.

Decision: not taken. The saving lies below the plan's 0.3 to 0.8 mW and needs the kept margin given
up from 40 to 29 ps with 10,584 cells changed, for 0.6%. The power target is met by P1 with 2.7 mW
to spare. The flow is unchanged; the stage was not committed.
