Sign-off of the fill and zone-row change
========================================

The layout of the fill change (DR16 and the review findings DR20 to DR29) and the zone-row reload
(DR17, DR22, DR23) was built with ``make flow`` at commit ``817c4a6`` and judged by the whole
``signoff run signoff/tjd.toml --record``. It passed at the first attempt, so no class of failure had
to be burnt down, and its figures replaced those of the M2-up layout in ``runs/signoff.csv``. The run
took 26 minutes::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  clocks       16 of 16 items passed, 1318 s
    PASS  rtl          7 of 7 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 1527 s
    SIGNOFF PASS tjd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL, M2-up layout (``bb47fb5``)
     - This change (``817c4a6``)
   * - Synthesized cells, registers
     - 46,100, 8,581
     - 49,893, 9,415
   * - Placed cells, utilization
     - 53,585, 55.6%
     - 58,041, 58.1%
   * - Setup slack, func, SS / TT / FF (ps)
     - +96.0 / +306.6 / +361.1
     - +68.1 / +306.4 / +371.2
   * - Setup slack, shift, SS (ps)
     - +946.1
     - +930.6
   * - Hold slack, FF / SS (ps)
     - +16.0 / +44.4
     - +14.3 / +38.1
   * - Mean core_clk arrival, SS / FF (ps)
     - 317.9 / 166.6
     - 320.2 / 171.2
   * - Clock skew, port skew, clock slew (ps)
     - 17.8, 8.5, 26.1
     - 23.0, 8.0, 30.1
   * - Wire length (mm)
     - 321.3
     - 352.3
   * - Power in the workload, IR drop (estimates)
     - 45.3 mW, 0.94%
     - 45.8 mW, 0.93%
   * - Mutants killed, all / control (%)
     - 96.7 / 100
     - 100 / 95.0
   * - DRC markers beyond stock
     - 0
     - 0

One control mutant survived this run: ``u_adapt.bmu_hit`` stuck at 0, which drops the BMU-set
reload after a bus write into the row that the BMU set holds. The vectors of this run had no such
write while a zone change was in flight. The bench then gained writes into the new zone's row 1 to
522 steps after its change in ``test=zone_timing`` (a hand-made copy with ``bmu_hit`` at 0 fails
there at step 11981), and the mutant check was rerun on them (record "Drawn windows of the deck on
the final layout" lists that run with the DRC draws).

The rtl check still leaves 909 of 28,870 compare points to random cycles, the weight products of the
branch-metric unit for the most part (Stonechat-TJD integration notes, section Equivalence). The
project's clock check on this layout, with the sign-off run's own extraction, gives core_clk
insertion of 328.4 to 349.8 ps, which is inside the 350 ps cap by 0.2 ps. The flow's own extraction
gives 325.0 to 345.0 ps, and its ECO stage aims at the top of the band less 5 ps by that extraction.

.. image:: signoff_fill_change.png
   :alt: routed layout of the fill change
