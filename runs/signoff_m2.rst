Sign-off of the layout routed from M2 up
========================================

The layout of the frozen RTL routed with signals on M2 to M7 (commit ``20cb973``, rebuilt at commit
``bb47fb5`` with the outline now a locked goal) had passed DRC on three window draws, LVS, routing,
slack and clocks, but no whole run. The whole ``signoff run signoff/tjd.toml --record`` on it gave a
pass and wrote its figures to ``runs/signoff.csv``. It took 38 minutes on a machine shared with other
runs, most of it in the rtl check (32 minutes)::

    PASS  slack        36 of 36 items passed, 770 s
    PASS  equiv        6 of 6 items passed, 854 s
    PASS  rtl          7 of 7 items passed, 1920 s
    PASS  gatesim      24 of 24 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  power        4 of 4 items passed, 2028 s
    PASS  ir           2 of 2 items passed, 2184 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout (``8577127``, M1 to M7)
     - This run (``bb47fb5``, M2 to M7)
   * - Setup slack, func, SS (ps)
     - +69.5
     - +96.0
   * - Hold slack, FF (ps)
     - +11.7
     - +16.0
   * - Mean core_clk arrival, SS (ps)
     - 314.9
     - 317.9
   * - Power in the workload (mW, estimate)
     - 45.3
     - 45.3
   * - IR drop (%, estimate)
     - 0.94
     - 0.94
   * - Die area (um2), goal 24,300 to 24,400
     - 24,356
     - 24,356

The rtl check still notes that 909 of 26,368 compare points rest on 20,000 random cycles, and the
mutants check that the survivor bank 2 enable stuck at 1 survives (reasoned in ``tb/pending``). The
deck ran on one draw of windows here. This layout carries the frozen RTL with the open defects DR16
and DR17, so it is the fallback, not the release.
