Clock tree estimate against extraction
======================================

Release 2.0's core clock tree came out of the tree stage 16 ps wide on its estimate and 29 ps wide
on the routed extraction, and reached its band only through the ECO stage's threshold voltage swaps
(run record "Routed layout of release 2.0"). Before building a new tree we measured the offset
between the two readings on that layout, sink by sink, and looked for where it comes from.

How it was measured
-------------------

``scripts/tree_offset.tcl`` loads one routed database, reads every core_clk sink's late arrival at
the slow corner on the placement estimate that the tree stage builds and judges with, then reads the
routed extraction into the same session and reads them again. Both readings therefore see the same
cells, places and tree; only the wire model differs. It ran on release 2.0's routed database before
the ECO (``8_route``) and the extraction that the ECO stage wrote (``routed.spef``), from a clean
build of ``5430527``:

::

   KIT_DIR=... FLOW_BUILD=.../flow SDC_FUNC=constraints/func_950.sdc \
     OFFSET_SPEF=.../flow/reports/eco/routed.spef OFFSET_OUT=... laypnr ... scripts/tree_offset.tcl

and a second time with ``OFFSET_RULES`` set to the kit's extraction rules (``rcx_patterns.rules``),
which the router's estimate then forecasts from.

Results
-------

.. list-table:: core_clk, 9,441 sinks, SS, ps (earliest / median / latest)
   :header-rows: 1

   * - Reading
     - Earliest
     - Median
     - Latest
   * - Placement estimate, the flow's wire values (as the tree stage read it)
     - 366.6
     - 373.4
     - 382.9
   * - Placement estimate from the extraction rules
     - 345.5
     - 356.9
     - 373.2
   * - Routed extraction
     - 344.9
     - 358.1
     - 374.3
   * - Offset, extraction less the flow's wire values
     - -27.1
     - -16.0
     - -6.8
   * - Offset, extraction less the rules' estimate
     - -1.7
     - +1.1
     - +4.2

The tree stage's estimate read the tree 16 ps late at the median, and the offset varies from sink to
sink over 20 ps (-27.1 to -6.8). It is not tied to the leaves: its correlation with the leaf net's
routed length is 0.13, with the leaf's fanout 0.19 and with the sink's depth 0.01, and leaves of 0
to 20 um and of 40 to 60 um read the same mean offset (-15.8 and -15.0 ps). Split by level of the
tree (the offset at each clock cell's input, less its driver's), the root and the first level add
under 1 ps, and levels 2 to 5, the trunk nets of 100 to 150 um, add 1.5 to 2.8 ps each on average
with spreads of up to 6 ps a net: the router lays each trunk on its own mix of M4 to M7, whose
resistance differs by up to 1.7 times, while the flow's estimate gives every clock wire M5's values.
That spread across branches is independent of the tree's own (correlation of offset and estimate
-0.05), so it widened a tree of 16 ps into one of 29 ps.

The router's estimate reads the same tree within -1.7 to +4.2 ps when it forecasts from the kit's
extraction rules, which model each layer. The flow's stages before the tree did not read them, so
the tree stage built and balanced the tree on wire values that do not describe its routed wires.

What follows
------------

From the tree stage on, every estimate forecasts from the extraction rules (``read_extraction_rules``
in ``flow/reports.tcl``), so that the tree is built and balanced on the delays that extraction will
read. The placement stages are left as they were, so that every cell keeps its place. The trees of
release 2.1 are recorded in "Clock trees of release 2.1".

This reading used a routed database. On a database before routing the rules' estimate reads the
same trunk wires less well (see that record), so this record bounds the error of the model, not of
the tree stage's reading.
