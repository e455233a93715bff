First placement of the fill and zone-row change
===============================================

The RTL of the fill change (fill steps hold the path metrics, a fill flag per step in the survivor
store, the best-state merge start, the metric clear at flush completion and the adaptation skip) and
of the zone-row reload was synthesized and placed in the fixed outline with ``make flow`` at commit
``817c4a6``. The questions were whether the add-compare-select loop keeps its margin with the fill
term in its clock gate, whether the new best-state search meets the clock, and how much the 513 flag
flops, the 224-bit snapshot and the compare tree add to the utilization.

Paths to the new and changed registers were reported on the placed database at the slow corner with
ideal clocks, the functional SDC (35 ps setup uncertainty, scan and clock gates in, scan_en held at 0)
and wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack after placement (ps)
   * - Path metrics (add-compare-select loop)
     - +126.6
   * - Snapshot of the 16 path metrics
     - +489.4
   * - Group winners (first two compare levels)
     - +206.1
   * - Best state (last two compare levels)
     - +112.8
   * - Whole block, core_clk (fill budget window sum in the input stage)
     - +69.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (``bb47fb5``)
     - This change
   * - Synthesized cells
     - 46,100
     - 49,900
   * - Registers
     - 8,581
     - 9,415
   * - Utilization after placement
     - 53.4%
     - 55.7%
   * - Routing use after placement, worst bin
     - 0.87
     - 0.87

No path needed an RTL change. The worst path of the block is still the input stage's six-group idle
sum, which the change does not touch, and the search sits beside the decision path with more than
100 ps to spare at each level. The flow went on to GDS in the same run (about 5 minutes on 4 threads)
with the flow's own final estimate of +54.1 ps and a core clock insertion of 325.0 to 345.0 ps.

.. image:: place_fill_change.png
   :alt: placement of the fill change
