Fixed outline and the SRAM pin spacing markers
==============================================

With the RTL frozen, the floorplan now takes a fixed core from the settings instead of sizing it
from each netlist. The same layout then cleared the last DRC markers of the second sign-off run
(record "Second full sign-off run"), which sat at the signal pins of the east survivor banks.

Fixed outline
-------------

The core is the one that the frozen netlist gives at 52% and 1.3:1, on the site and row grid:
172.908 x 133.11 um (3,202 sites by 493 rows), and 177.228 x 137.43 um with the 2.16 um margin.
The floorplan still derives an outline from the netlist, prints the utilization of the fixed core
and warns outside 50 to 54%::

    outline: cells 7591.4 um2, macros 4365.1 um2, netlist gives core 172.91 x 133.11 um
    outline: fixed core 172.908 x 133.110 um, 1.299:1, starting utilization 51.9%

A trial with a core of 180.036 x 138.51 um printed the warning at 47.9%, and a width of 172.9 um
stopped the floorplan as off the site grid. The rebuilt layout is the same, DEF for DEF, as the one
of the second sign-off run, and the floorplan check passes at 53.4% placed utilization.

Cause of the M4 markers
-----------------------

The second sign-off run reported::

    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (166.75, 88.81) in tjd,
    (166.72, 88.81) in tjd, (166.75, 91.16) in tjd and 7 more; stock blocks have none

Each pair of edges lies inside one SRAM. The left edge is the right-hand side of a signal pin (a
24 nm square at the macro's edge), and the right edge is the start of one of the macro's own M4
supply bars, which run across the macro from 48 nm in. Where a pin's track meets a bar, the two
stand 24 nm apart. The survivor bank's LEF has 19 such pins of 75, the delay bank's 35 of 139, and
the zone table none. The markers only showed at the survivor banks, because the deck ran on one
window of that edge. Neither the router nor the gap between the stacked banks plays a part.

The kit has no layout for the SRAMs, and the GDS merge had filled each SRAM cell with the pins and
obstructions of its LEF. That made the abstract count as drawn layout of the block. The merge now
leaves the SRAMs as empty cells, as the stock flow does. Sign-off then takes them as black boxes
drawn as their LEF pins, and still checks the block's wires against those pins.

Results
-------

Both runs read the same DEF, so the deck ran on the same 51 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off run
     - This run
   * - DRC markers beyond a stock block's
     - 10 (M4.S.2)
     - 0
   * - Markers in rules that stock blocks break too
     - 30,924
     - 30,910
   * - M4.S.3 markers among those
     - 35
     - 21

The sign-off DRC check on the new GDS::

    PASS  drc          3 of 3 items passed, 1092 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x64
            note: the deck ran on 51 of the die's 252 windows; --seed draws others

The other layout checks ran on the same layout and GDS. LVS now traces the SRAM nets to the LEF
pins and passes::

    PASS  lvs          7 of 7 items passed, 171 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  electrical   13 of 13 items passed, 768 s
    PASS  slack        36 of 36 items passed, 769 s
    PASS  clocks       16 of 16 items passed, 1240 s
    figures: wire_length_um=3.2137e+05 period_ns=1.176 setup_slack_ns=0.069456 hold_slack_ns=0.01173

The project's own clock check gave core_clk 325.4 to 344.0 ps, within the 320 to 350 ps band.

V0 marker at a cell pin
-----------------------

Another draw of windows (``--seed 2``) on the same layout found one marker that the first draw did
not::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
    perpendicular to the M1 length' at (35.04, 81.41) in tjd; stock blocks have none

The cut is the V0 of input B of an ``OR2x2`` (``_070417_``), under a short horizontal M1 stub of the
pin. The router had dropped two vias on that stub, one to an M2 wire running west and one to an
M2 wire running east, and joined them with an M1 jumper that crossed the stub right over the cut.
The routed layout held 8,999 such M1 wire segments (327 um). The stock flow routes signals from
M2 up, so its blocks have none.

Routing and the ECO stage now lay signal wires on M2 to M7 and leave M1 to the cells' pins. The
placement and clock tree stages keep their estimates with M1, so the tree is built as before. A
trial that moved every stage to M2 came out 15 ps earlier at the clock sinks, and the band failed
at 308.1 ps. That build was dropped.

The windows follow the wiring, so a draw on the new layout covers other windows than the same
draw on the old one. In the new layout the same pin is reached by one via on the vertical part of
its M1, clear of the stub.

.. list-table::
   :header-rows: 1

   * - Figure
     - M1 to M7
     - M2 to M7
   * - M1 signal wire (um)
     - 327
     - 0
   * - V0.M1.AUX.3 markers, second draw
     - 1
     - 0
   * - DRC markers beyond a stock block's, first and second draw
     - 0 and 1
     - 0 and 0
   * - Setup slack, func, SS (ps)
     - +69.5
     - +96.0
   * - Hold slack, FF (ps)
     - +11.7
     - +16.0
   * - core_clk sinks, own check at SS (ps)
     - 325.4 to 344.0
     - 328.0 to 345.2
   * - Vias
     - 514,949
     - 528,908

On the new layout, lvs, routing, electrical, slack and clocks pass, and three draws of the deck
(the default, ``--seed 2`` and ``--seed 3``) are clean::

    PASS  drc          3 of 3 items passed, 1311 s
    PASS  slack        36 of 36 items passed, 978 s
    PASS  clocks       16 of 16 items passed, 1376 s
    figures: wire_length_um=3.2134e+05 period_ns=1.176 setup_slack_ns=0.096023 hold_slack_ns=0.015959

Not checked
-----------

- Each draw of the deck ran on 51 of 252 windows. The three draws on the final layout overlap,
  so part of the die was never checked.
- The GDS holds no SRAM metal, so a hand-off GDS needs the SRAMs' own layout merged in at
  integration.
