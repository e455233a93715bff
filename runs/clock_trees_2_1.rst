Clock trees of release 2.1
==========================

Release 2.1 keeps release 2.0's synthesized netlist, floorplan, pins, macro places, grid, scan
chains and placement, and builds a new clock tree and everything after it. This record gives the
choice of threshold voltage and each tree that was routed on the way to the release layout. Every
attempt ran ``make flow`` on four threads from the same placed database: ``6_place.def`` of each
attempt equals release 2.0's byte for byte (``cmp`` against the clean build of ``5430527``), and so
does the synthesized netlist. The figures are core_clk's 9,441 sinks at SS, on the estimate or
extraction that each stage reads; the band is 320 to 350 ps.

Threshold voltage
-----------------

``scripts/clock_vt_trial.tcl`` builds the trees on the placed database as the tree stage does (spare
flops behind their gate, the same clusters and options) from a given buffer list, and reads them on
the extraction rules' estimate before any root delay, with the clock group's power at the typical
corner and default activities:

::

   TRIAL_BUFFERS="BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L" TRIAL_OUT=... \
     laypnr ... scripts/clock_vt_trial.tcl

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Buffers
     - Sinks (ps)
     - Worst slew at a register (ps)
     - Clock group (mW)
   * - RVT, BUFx4 to BUFx12
     - 958
     - 360.0 to 373.7
     - 44.2
     - 6.09
   * - RVT, BUFx4 to BUFx24
     - 633
     - 288.3 to 306.1
     - 41.9
     - 5.79
   * - LVT, BUFx4 to BUFx12
     - 859
     - 285.0 to 303.5
     - 41.9
     - 5.71

The RVT tree of the usual sizes lies over the 350 ps cap before any delay is added. The two others
leave room for a root delay and spread alike, and LVT draws 0.08 mW less. Run in the same way on
release 2.0's routed database (``TRIAL_STAGE``), the clock group read 6.19 mW before the ECO stage's
swaps and 6.93 mW after them (806 buffers SLVT), so the swaps cost 0.74 mW there, almost all of it
internal power. The specification's Clock plan derives the choice: both trees are LVT.

Attempts
--------

Each attempt changed the flow as the previous one showed, and kept everything else. "Tree stage" is
the estimate after the tree stage's repair, "extraction" the routed extraction before the ECO stage,
and "final" the extraction of the finished layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Tree stage (ps)
     - Extraction (ps)
     - ECO clock cells
     - Final (ps)
   * - 1
     - LVT tree, estimates from the rules, one root delay aimed at 340 ps, spare flops behind their
       gate with its enable tied low
     - to 336.9; the spare flops without an arrival
     - median 329.8, to 336.9
     - 17 (7 SRAM leaves, 10 early leaves)
     - to 337.0
   * - 2
     - spare flops timed with their gate open
     - 318.3 to 336.9
     - 318.6 to 337.1
     - 17
     - 315.1 to 337.1
   * - 3
     - leaf balancing and root trim at the tree stage, target 342 ps
     - 323.9 to 341.0
     - 324.4 to 342.1
     - 7 (SRAM leaves)
     - 324.4 to 342.1
   * - 4
     - SRAM leaves sized at the tree stage
     - not kept
     - 323.4 to 340.4
     - 0
     - 323.4 to 340.4
   * - 5
     - spare gate's enable on ``scan_en``, unused spare outputs held in the functional SDC
     - 325.3 to 343.0
     - 320.0 to 341.9
     - 262
     - 317.6 to 342.2
   * - 6
     - no root delay at global route; the ECO slows leaves only under the band
     - 325.3 to 343.0
     - 318.9 to 342.5
     - 0
     - 318.9 to 342.5
   * - 7
     - trial: no non-default rule on the tree (``-apply_ndr none``), not kept
     - 326.0 to 338.4
     - 319.5 to 337.3
     - not run
     -
   * - 8
     - root delay buffers beside the tree's root buffer
     - 326.0 to 338.8
     - 322.0 to 337.4
     - 1 (SRAM leaf)
     - 322.0 to 337.4
   * - 9
     - last two root delays sized with the root buffer; the same choice as 8
     - 326.0 to 338.8
     - as 8
     - 1
     - as 8
   * - 10
     - leaves lifted to 329 ps (9 ps over the floor) on the estimate
     - 327.2 to 342.6
     - 323.2 to 341.4
     - 0
     - 323.2 to 341.4

What each step showed:

- Attempts 1 and 2. The estimate from the rules read the routed tree within 1 ps at both ends,
  where release 2.0's tree stage had read it 10 to 23 ps late (run record "Clock tree estimate
  against extraction"). The timer gives a flop behind a closed clock gate no arrival, so the spare
  flops had none until the stages timed them with the gate open. Gated banks of one to fifteen
  flops, whose leaf is their clock gate, arrived early, and the ECO stage's leaf sizing could not
  bring them all into the band.
- Attempts 3 and 4. Slowing those leaves at the tree stage (a smaller size at the leaf's own
  threshold voltage, or a buffer in front where the smallest is not enough), sizing the SRAM pins'
  leaves there, and a root trim that sizes the root delay with the tree's root buffer put every sink
  in the band before routing. The ECO stage then changed no clock cell. Sign-off's ``constrained``
  check failed on this layout: 65 scan inputs after spare flops were unconstrained in both modes,
  because the timer passes no edge through a clock gate whose enable a tie cell holds at 0, even
  with its test enable held at 1 in shift mode.
- Attempt 5. With the spare gate's enable on ``scan_en`` (the same function, since the gate opens on
  either) and the unused spare flops' outputs held by case analysis in functional mode, sign-off's
  ``constrained``, ``exceptions``, ``sdc``, ``clocks`` and ``slack`` passed for ``tjd_950``. The
  changed constraints gave the tree builder another tree, 45 ps faster, which needed three root
  delays, and the routed tree came out 4.6 ps earlier at the median than the tree stage read it.
  The routing stage's own root delay step on the global routes lowered it by a further 2.8 ps, and
  the ECO stage then resized 262 clock cells and still left the earliest sink at 317.6 ps.
- Attempts 6 to 8. The routing stage now leaves the tree alone, and the ECO stage slows a leaf only
  under the band itself. The levels of the tree showed where the rest of the offset lay: the
  estimate read the 50 um wire from the pin's root delay buffers up to the tree's root buffer 3.3 ps
  slow, and every sink with it. Dropping the non-default rule changed nothing. With the root delays
  beside the tree's root buffer, so that the pin's driver drives the long wire, the offset fell to
  -2.7 ps at the median.
- Attempt 10 is the release layout. Its tree stage keeps every sink 9 ps over the floor on the
  estimate, for the up to 4 ps by which the estimate has read the earliest sinks early; 90 leaves were
  slowed, and the routed tree lies 3.2 ps inside the floor and 8.6 ps under the cap, with no clock
  cell changed after routing.

The reports of each stage (sinks, buffers by cell and threshold voltage, wire of the trees) and the
layout's figures are in the run record "Routed layout of release 2.1".
