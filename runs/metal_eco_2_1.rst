Metal-only stage on the release 2.1 layout
==========================================

The trial patch (``eco/trial.patch``) clones the ungated register ``u_survivor.read_done`` onto
``spare_x8y2_flop0`` and opens that cluster's spare clock gate in metal: the gate's enable leaves
the ``scan_en`` net for the cluster's tie-high cell (specification, section Spare cells). The base
is a copy of the final layout of ``make flow`` of ``721df1f`` in ``build/base`` (DEF, GDS, netlist,
SPEF and scan chains), whose DEF equals that of the clean build of record "Release 2.1"::

    make metal-eco PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def
    make eco-verify PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def

Stage
-----

``make metal-eco`` took 2 minutes 2 seconds (53.7 s from the start of the route step). It rerouted
9 nets on M2 and M3 (6 replaced, 3 added) with 0 routing violations, opens and antenna faults on the
touched nets, and found the components as in the base. The gate's enable took its pin off
``net3397``, a ``scan_en`` net of 21 pins that had reached M7; the stage reroutes a touched net in
full, so that net moved to M1 to M3, and M1 to M7 and V1 to V6 changed. V0, V7, M8, V8, M9 and V9
are unchanged, and the trial's sign-off configuration freezes those.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Patched
   * - Setup slack SS, 1,052 ps (ps)
     - +20.1
     - +20.1
   * - Hold slack FF (ps)
     - +18.9
     - +18.9
   * - core_clk sinks SS (ps)
     - 323.2 to 341.4
     - 323.2 to 341.4

The worst paths through the touched nets: +554.3 ps setup at SS and +23.9 ps hold at FF.

eco-verify
----------

``eco-verify`` stopped at first with an AttributeError: its search for clones asked for the
layout's driver map before the map was built. With the map built first (``c41da72``) it passed on
the patched netlist and on the base netlist with the patch applied, each with ``clone
spare_x8y2_flop0 takes the state of u_survivor.read_done`` and 0 differences in 9,416 registers and
54 outputs over 16,384 random patterns. Its three bad copies failed with status 1: the clone fed
from another input (64 differences), the gate left closed (1) and one inverter of the pair (1).

Whole sign-off
--------------

The whole sign-off of the patched layout ran later on a new build of the same commit inputs
(``aaffc04``; its final DEF has the MD5 sum of the clean build of record "Release 2.1", and the stage
and eco-verify above gave the same figures again, 9 nets, +20.1 and +18.9 ps)::

    make metal-eco-signoff PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def

It took 19 minutes 36 seconds on four threads a step, with the 2.0 and 2.1 timing runs of record
"Traces of release 2.1" beside it. The configuration ``signoff/tjd_trial.toml`` signs the patched
layout off at 850 MHz and records its figures under ``tjd_trial`` in ``runs/signoff.csv``::

    PASS  frozen       11 of 11 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  drc          3 of 3 items passed, 506 s
    PASS  power        4 of 4 items passed, 561 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 948 s
    SIGNOFF PASS tjd_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(an excerpt). The frozen check found 0 changes in the base layers, pins, pin order, outline, clock
tree and the layers V0, V7, M8, V8, M9 and V9. equiv proved 9,495 register next states, 9,417 clocks
and resets and 587 macro inputs equal to the synthesized netlist. Our own checks on the patched
netlist and layout, in the same run (port boundary with the 950 MHz constraints)::

    SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11634 bits compared
    CLOCK INSERTION PASS: core_clk 325.7 to 342.9 ps within 320 to 350 ps
    PORT BOUNDARY PASS at SS
    PORT BOUNDARY PASS at FF
    PORT BOUNDARY PASS at TT

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``tjd``)
     - Trial patch (``tjd_trial``)
   * - Setup, func, SS, TT, FF (ps)
     - +148.1, +271.8, +337.7
     - +148.9, +270.4, +336.9
   * - Hold, func FF, shift FF (ps)
     - +17.9, +16.1
     - +17.9, +16.1
   * - Setup, shift, SS (ps)
     - +914.0
     - +914.0
   * - Workload power (mW)
     - 36.613
     - 36.616
   * - IR drop, VDD
     - 0.76%
     - 0.76% (5.30 mV)
   * - Timed endpoints, exceptions
     - 39,757, 9
     - 39,761, 9
   * - Wire length (um), vias
     - 358,329, 572,746
     - 358,372, 572,804
   * - DRC, judged markers
     - 0
     - 0

Nothing failed. ``make endpoint-diff`` between the two runs puts the four more timed endpoints
in the cluster whose gate the patch opens: the D pin of ``spare_x8y2_flop0``, now on logic, in
both modes, and the scan inputs of its two spare flops in functional mode, where they now take
clock edges. The trial is not a
release, so no hand-off view was built from it.
