Clock tree growth from release 1.0 to 1.1
=========================================

The core clock tree had 600 buffers at release 1.0 and 878 at release 1.1, 0.23 mW more in the clock
group. We traced where they stand and why, on release 1.0 (commit ``ed9d8ef``) and release 1.1
(``0c24bb2``), each built with ``make flow`` on four threads. Counts are from ``make clock-cells``
(``scripts/clock_tree_cells.py``, which follows each clock from its port through buffers and clock
gates in the DEF of the tree stage and of the final layout).

Where they are
--------------

Both clocks: core_clk 578 to 859 (+281), hclk 22 to 19. Every buffer comes from the tree stage: no
root delay was inserted in either release (the tree came out above the stage's aim), no repair put a
buffer on a clock net, and the ECO stage only swapped masters. The ECO aim of 10 ps under the cap
(``latency_top_margin``) therefore added nothing.

.. list-table::
   :header-rows: 1

   * - core_clk buffers below
     - 1.0
     - 1.1
   * - the root, above the gates
     - 193
     - 204
   * - the seven SRAM pins (own leaf in 1.0, one BUFx12 under each SRAM gate in 1.1)
     - 7
     - 7
   * - the 32 ``u_bmu`` slice step gates
     - 155
     - 268
   * - the 16 ``u_branch`` state gates
     - 82
     - 153
   * - the other register-bank gates
     - 141
     - 227

The growth is under the large register-bank gates (+263 of +281), in the north half where those
banks are (+193), and not near the SRAMs (+61, in proportion to the registers there). Leaves
changed shape: 1.1 drives the large banks from leaves of 10 to 16 registers, many on BUFx4, where
1.0 used 16 to 24 on BUFx8 (leaf buffers 516 to 763).

Cause
-----

We ran the tree builder alone, with the flow's options, on both placements:

.. list-table::
   :header-rows: 1

   * - Placement
     - SRAM gates
     - Skew limit (ps)
     - Buffers
     - Skew (ps)
   * - 1.0
     - none, as released
     - 12
     - 578
     - 26.2
   * - 1.0
     - all seven added
     - 12
     - 865
     - 13.3
   * - 1.1
     - as released
     - 12 to 16
     - 859
     - 15.8
   * - 1.1
     - as released
     - 18 to 30
     - 612
     - 16.7
   * - 1.1
     - as released
     - 40, 64
     - 566
     - 24.9

The SRAM clock gates set it off (added to 1.0's placement they reproduce 1.1's tree), and the skew
limit of 12 ps makes the builder pay. The builder keeps back about 50 ps for what legalization and
routing may add, which is more than the limit, so the limit is never met. It then rebuilds the
gated branches with more balancing and keeps the result if its skew is lower at all: 247 buffers
for 0.9 ps on 1.1's placement. The builder's own lines are kept as a log excerpt with the tools.

Are they needed
---------------

The skew limit is the cause, so we tried the fix there, on the base layout of release 1.2 (with its
spare cells), through the whole flow:

.. list-table::
   :header-rows: 1

   * - Skew limit
     - core_clk buffers
     - Routed sinks before the ECO stage, extracted (ps)
     - Final sinks, flow extraction (ps)
     - Setup, flow (ps)
   * - 12 ps (kept)
     - 895
     - 330.3 to 359.6 (29.3)
     - 325.1 to 340.0
     - +75.0
   * - 20 ps
     - 893
     - not run (tree stage: 352.7 to 370.8, as at 12 ps)
     - not run
     - not run
   * - 40 ps
     - 663
     - 302.5 to 331.5 (29.0)
     - 304.6 to 339.2
     - +60.9

Both trees reach the routed layout with about 29 ps between their earliest and latest sinks. The
ECO stage then speeds up the late leaves and slows the early ones until every sink lies in its
window of 325 to 340 ps (the band of 320 to 350 ps that the port budgets need, specification,
section Clock plan, less the stage's margins). From the balanced tree it reached the window with 17
leaves slowed. From the 40 ps tree it slowed 704 leaves, the earliest sink stayed at 304.6 ps, and
the latest sink left no room for a delay at the root, so the band fails. We did not look further
into why the leaf slowing fell short there. At 20 ps the builder chose the costly tree on this
placement, as it did for several small changes to 1.1's. We therefore keep the limit and the
buffers, since they hold the insertion band. What they cost: the clock group rose by 0.23 mW from
1.0 to 1.1 (sign-off, run records "Power of release 1.0" and "Sign-off of the power change"), and a
tree stage estimate on 1.1's placement puts the saving of a 20 ps tree at about 0.35 mW, before the
514 hold buffers that it added there.

Not run: the workload power estimate on the 40 ps tree, and any stage after the tree with a limit
of 20 ps on the base layout. How the builder chooses its form is inferred from the trials above.
