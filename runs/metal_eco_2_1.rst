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

Not run
-------

The whole sign-off of the patched layout (``make metal-eco-signoff``) was not run: the session's
time went to the release runs of record "Release 2.1". The trial's sign-off on the 2.1 layout stays
open.
