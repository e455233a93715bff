First placement of the synthesized netlist
==========================================

The first synthesized netlist (46,200 cells, 8,497 flops, STATES = 16) was taken through floorplan,
scan swap, power grid, global placement, scan stitching and placement with timing repair, and on
through the clock tree. Every stage ran at the slow corner with ``constraints/func.sdc``, so the 5%
derates, the 10% SRAM derate and the clock uncertainties were in. Placement ran in 20 s and the clock
tree stage in 58 s on four threads.

Floorplan
---------

The floorplan script derived the outline from the netlist: 7,582 um2 of cells with every flop
counted at its scan twin's size, and 4,365 um2 of SRAMs, give a core of 172.80 x 132.84 um at 52%
and 1.3:1. That is 4% narrower than the planned 180 x 138 um, because the real cell area came in
under the estimate. The macros were placed by master name with the planned orientations, flush with
the core edges, and the pins went to their sides::

    outline: cells 7582.0 um2, macros 4365.1 um2, core 172.80 x 132.84 um
    macro u_survivor.g_bank\[0\].u_bank.u_macro R0 at 166.590 92.976
    macro u_survivor.g_bank\[2\].u_bank.u_macro MY at 142.236 92.976
    macro u_delay.g_bank\[0\].u_bank.u_macro MY at 2.160 2.160
    macro u_delay.g_bank\[1\].u_bank.u_macro R0 at 32.832 2.160
    macro u_adapt.u_zone_table.u_macro R0 at 98.118 2.160

The placed flops of each unit landed where the plan puts them: the adaptation between the delay banks
and the zone table's pin edge (x 45 to 84 um, y 7 to 65 um), the sample delay logic inside its 14 um
channel, the traceback and output register below the survivor banks beside the decision pins, and
the AHB slave and crossing in the south-east corner.

Fault found and fixed
---------------------

The first run left 16 extra nets in the placed netlist, reported as ``net scan_out[8] would read as
another's`` when the netlist was written. Timing-driven global placement had put a buffer behind
each scan output's tie cell. Stitching moved the port to the last flop's output but only removed a
tie cell that drove the old net directly, so the buffer and its tie stayed behind, driving a net
that still carried the port's name. The stitching script now removes the whole driver cone that is
left without loads. The run below is the second one, from the same global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - hclk WNS (ps)
     - Cell area (um2)
     - Utilization
   * - Synthesis (ideal clocks, fan-out wires)
     - -595.6
     - -46,650
     -
     - 6,866
     -
   * - Placement (ideal clocks, global-route parasitics)
     - +44.9
     - 0
     - +733.2
     - 7,845
     - 53.2%
   * - Clock tree (propagated, after setup and hold repair)
     - +28.8
     - 0
     - +693.8
     - 8,028
     - 54.0%

The target of a placed core_clk WNS no worse than -59 ps is met with 45 ps to spare, and hclk is
met. The traceback decode path that synthesis estimated at -596 ps (``u_survivor.write_step[0]`` to
``u_traceback.decode_state[2]``) has +309 ps after placement. Why the estimate was so far off was
not looked into. The worst placed path is
a branch-metric lane multiply, from ``u_bmu.g_slice[15].u_slice.g_lane[1].square[3]`` to
``scaled[14]`` of the same lane, through 16 full-adder stages in 1,060 ps.

Global routing of the placed design overflowed nowhere::

    M3   916160   160029   17.47%   0 / 0 / 0
    M4   686147   138704   20.21%   0 / 0 / 0
    Total 4242427 555201   13.09%   0 / 0 / 0
    [INFO GRT-9011] Tightest area (76.4, 57.0) (78.7, 59.3) um: 93% of what detailed routing can fill

The maps (``reports/place/density.png`` and ``congestion.png``) agree: the cell density peaks at 67%
in the BMU and nowhere exceeds 80%, and 0.1% of the routing cells are over 80% of their capacity.
The pin-edge strips beside the SRAMs are at most 17% full.

.. image:: place_first.png
   :width: 480

Other figures of the placed design:

- 48,467 placed instances without taps (51,742 with them), against the planned 50,000.
- SLVT share 2.1% of instances, and every instance is on the approved cell list.
- 16 scan chains: chains 0 to 14 hold 560 or 561 core_clk flops each, chain 15 the 96 hclk flops.
  The floorplan check passes (utilization 53.2%, pin edges at most 17% full).
- After the clock tree, the late arrival at every core_clk register and SRAM clock pin lies between
  304.6 and 339.5 ps at the slow corner, under the 350 ps cap. The tree itself gave 271.6 to
  306.4 ps, and one root buffer moved it into place. The SRAM clock pins arrive at 306 to 317 ps,
  among the flops.
- Hold repair at the fast corner added 844 buffers.

Not checked
-----------

- The unit regions of the plan were not given to the placer as fences or guides. Only the macros,
  pins and pin-edge blockages steer it, and the result above was read from the placed flops.
- The shift mode was not timed, so hold on the scan paths at the fast corner is still open.
- The insertion-delay band is met by its upper end only. The sinks that arrive between 304.6 and
  320 ps lie below it, since the tree's own spread (35 ps) exceeds the 30 ps band.
- These figures come from estimated parasitics, and the SRAM views are typical only, so every path
  into or out of an SRAM is an estimate.
