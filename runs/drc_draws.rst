Window draws of the deck on the final layout
============================================

The deck checks 51 of the die's 252 windows of 10 um in a run, and a second draw on an earlier
layout had found a marker that the first missed (record "Fixed outline and the SRAM pin spacing
markers"). The final layout of the fill and zone-row change (commit ``817c4a6``) was therefore run
through the drc check with four more draws, each on its own output folder, beside the draw of the
whole sign-off run::

    signoff run signoff/tjd.toml --only drc --seed N --out build/drc_seedN     (N = 2 to 5)

``scripts/drc_windows.py`` lists the windows of each run by their centre on a 5 um grid and their
union:

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows (new)
     - Judged markers
     - Stock markers
     - Time (s)
   * - whole run (default)
     - pass
     - 50 (50)
     - 0
     - 32,419
     - in the whole run
   * - ``--seed 2``
     - pass
     - 50 (30)
     - 0
     - 32,567
     - 610
   * - ``--seed 3``
     - pass
     - 50 (26)
     - 0
     - 32,365
     - 425
   * - ``--seed 4``
     - pass
     - 50 (18)
     - 0
     - 32,274
     - 586
   * - ``--seed 5``
     - pass
     - 50 (14)
     - 0
     - 32,790
     - 525

The union holds 138 windows, so 138 of the 252 were checked at least once and none gave a judged
marker. The script finds 50 centres in a draw where the deck reports 51, because two windows at
the die's edge share a centre on its grid, so 138 is a lower bound. The stock markers lie in the 12
or 13 rules that stock blocks break too, and the deck does not judge them. No fix was needed in the
flow. The other 114 windows were not checked.

The bench, coverage and mutant checks were also rerun on the final vectors (``--only
lock,design,bench,coverage,mutants``): every mutant was killed (100% of all and of control
mutants), including the ``u_adapt.bmu_hit`` mutant that had survived the closing run's draw.
