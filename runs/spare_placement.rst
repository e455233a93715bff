Spare cells at placement and global route
=========================================

The spare plan (specification, section Spare cells) adds a stage after global placement that places
and ties the spare clusters (``flow/spares.tcl``). We judged it at placement and global route
against release 1.1, both built with ``make flow`` on four threads on this machine; global
placement is the same in both (its DEF is identical).

Trials
------

- 20 um grid (9 x 7), 25-cell clusters: 59 clusters, 1,475 cells (2.5%), too many. Clusters placed
  next to each other after a move out of a macro overlapped, since the search did not yet count the
  clusters already placed.
- 22 um grid (8 x 7), 23-cell clusters: 52 clusters, 1,196 cells (2.0%), but the farthest site lay
  15.12 um from a cluster (spare check), in the top row between two clusters of which one had moved
  1.5 um off a tap column. A grid point moved out of a macro could also drop a neighbour that stood
  where the grid put it, so points with room near them are now placed first.
- The first full run of that layout failed sign-off's netlist reading: each tie net had the name of
  its tie cell, which Verilog does not allow. Tie nets are now named ``..._tie_low0`` and so on.
- Spare flops behind their closed spare clock gate (enable tied low) took no clock power, but
  sign-off found 73 endpoints unconstrained in both modes: the scan links out of those flops, and a
  scan output that a chain ended on a spare. The spare flops now hang on the tree, and the spare
  gate's output is left open (specification, Spare flops).
- Kept: 20 um grid (9 x 7 points at 19.2 x 19.0 um), 21-cell clusters.

Result
------

Flow figures (estimates of the flow's own timer; sign-off figures are in the record of release
1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Spare cells, clusters
     - 0
     - 1,239 in 59
   * - Farthest site from a cluster (spare check)
     -
     - 14.27 um (reach 15 um)
   * - Legalization displacement, total / mean / largest (um)
     - 8,666 / 0.2 / 12.5
     - 8,945 / 0.2 / 12.5
   * - Placement: setup WNS (ps), utilization
     - +80.4, 55.6%
     - +77.3, 56.3%
   * - Placement: cell density in 4.32 um bins, largest / 99th percentile
     - 0.69 / 0.66
     - 0.77 / 0.71
   * - Placement: global route overflow, wire length
     - 1 track, 438,930 um
     - 6 tracks, 442,627 um
   * - Tree stage: setup WNS (ps), core_clk buffers, hold buffers
     - +57.0, 859, 4,055
     - +57.3, 895, 4,293
   * - Routing stage: first-route overflow, wire length
     - 222 tracks, 455,758 um
     - 224 tracks, 461,595 um
   * - Routing stage: setup WNS (ps), utilization
     - +40.0, 58.1%
     - +68.6, 59.0%
   * - Final: setup WNS (ps), insertion (ps), utilization
     - +54.0, 323.9 to 340.0, 58.1%
     - +75.0, 325.1 to 340.0, 59.0%

Legalization made room for the clusters by moving cells 279 um more in total (3%); the largest move
is unchanged. Routing use stays at a largest 0.87 of capacity and no bin over 80%, and both layouts
route without overflow or DRC markers. The densest bins are those that hold a cluster. The tree
reaches the 59 spare gates and 118 spare flops with 36 more buffers on core_clk, 26 of them in the
root tree above the gates (``make clock-cells``). Setup after the tree is the same; the later
stages find 20 ps more on this layout, which we read as the usual spread of the repair and routing
steps, not as a gain from the spares. Hold repair adds 238 buffers at the tree stage and 128 after
routing, for the new scan links and their neighbours.

The spares avoid moving the rest more than they must: global placement runs without them, so every
cell starts where it stood in 1.1, and each cluster takes the place within 0.5 um of its grid point
where global placement left the least cell area. Two builds of the same commit give the same layout
(record "Release 1.2").

The spare report of the final layout is kept as ``spare_report.txt`` and its picture as
``spare_clusters.png`` (spares in green over the cells), both made by ``make spare-report``.

Not checked here: power, which sign-off measures on the routed layout (0.59 mW more, record
"Release 1.2").
