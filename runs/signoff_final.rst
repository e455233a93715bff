Sign-off of the frozen design
=============================

``make flow`` rebuilt the layout at commit ``8577127`` from the frozen RTL (commit ``47ee318``), with
the fixed outline and the SRAMs left as empty cells in the GDS (see the record "Fixed outline and the SRAM pin spacing markers"). The whole
sign-off run, both modes at the slow, typical and fast corners, then gave a pass, and its main
figures were recorded in ``runs/signoff.csv``. It took 23 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff_final.png
   :alt: final layout

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +69.5 / +306.3 / +360.4
   * - Setup slack, shift, SS (ps)
     - +943.3
   * - Hold slack, FF (ps)
     - +11.7
   * - Mean core_clk arrival, SS (ps)
     - 314.9
   * - Clock skew, port skew (ps)
     - 18.0, 9.8
   * - Clock slew at TT (ps)
     - 26.2
   * - Placed instances
     - 53,524
   * - Cell area (um2)
     - 8,334.7
   * - Core and die (um)
     - 172.908 x 133.11 and 177.228 x 137.43
   * - Utilization
     - 55.6%
   * - Wire length (um)
     - 321,372
   * - Power (mW, estimate)
     - 45.3, of which 25.4 in the SRAMs and 0.9 leakage
   * - Static IR drop (estimate)
     - 0.94% (6.6 mV)
   * - DRC markers beyond a stock block's
     - 0 (30,910 in the 15 rules that stock blocks break too)
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 96.7%, 100%

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core clock insertion at SS
     - 325.4 to 344.0 ps over 8,492 sinks, within the 320 to 350 ps band
   * - Port registers against the neighbours' 350 ps
     - ``smp_`` mean 334.6 ps (15.4 ps early), ``dec_`` mean 337.7 ps (12.3 ps early)
   * - Scan shift, routed netlist
     - 16 chains of 96 to 566 flops, 10,571 bits, pass
   * - Four-state reset check
     - no unknown control output in 4,102 samples
   * - Cell list
     - every instance of the synthesized, placed and routed designs approved
   * - SLVT share
     - 3.9% (2,087 of 53,531 instances)
   * - Floorplan
     - 53.4% placed utilization, pins by side, 16 chains, no failure

Placement maps
--------------

The placement of this layout, before the clock tree, gave these density and global-route maps
(``signoff_final_density.png`` and ``signoff_final_congestion.png``)::

    cell density: max 0.80, 99th percentile 0.68, 28.8% of bins over 60%, 0.0% of bins over 80%
    routing use: max 0.87, 99th percentile 0.62, 0.0% of bins over 80%, 0.0% of bins over 100%

The zone table's west pin edge, where the adaptation unit meets its 512 data pins, shows no
hot spot, and the densest bins lie in the branch-metric slices.

Not covered
-----------

- The DRC deck ran on 51 of the die's 252 windows. A run of the same deck with another draw of
  windows (``--seed 2``) on the same layout found one marker of rule ``V0.M1.AUX.3`` at
  (35.04, 81.41), so the rest of the die is not known to be clean.
- Timing, power and IR drop that touch the SRAMs rest on their typical-only views and are estimates.
  The drop is static, with the supplies ideal at the block's M9 pins.
- The RTL check rests on 20,000 random cycles for 909 of its 26,368 compare points, in the
  adaptation's datapath.

  Correction (added after the run, the record above stands as written): the run record "Compare
  points of the RTL check" traced the 909 points, and 896 of them are the radix-4 weight products
  of the branch-metric unit, not the adaptation's datapath; the rest are bits left at the
  check's effort limit.
- One mutant survives, a survivor bank's enable stuck at 1, which only adds reads of an idle bank
  that nothing captures.
