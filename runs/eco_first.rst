Closing the routed layout: ports, slew, clock band and grid
===========================================================

The first full sign-off run (record "First full sign-off run") failed the electrical check on port buffers and
slew, and the project's own insertion-delay check failed on the band. Its DRC check found the M6 to
M8 connections of the power grid against the deck. This record covers the fixes, the new ECO stage
and the run that took the current netlist through them. Every figure in the table comes from the
sign-off command's slack, electrical and clocks checks, or from the project's own clock check, on
the extracted layout.

Port buffers
------------

Sign-off reported::

    fail port_buffers: 32 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10],
    ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 27 more

The placement stage now puts a buffer on every input and output port ahead of design repair.
``buffer_ports`` leaves out ports under case analysis, so ``scan_en`` gets its buffer by hand. The
clock ports reach the root buffers of their trees. In the new layout every port net carries buffers
alone.

Slew on the scan enable tree
----------------------------

The 16 pins over the 320 ps slew limit at SS all lay on the buffer tree of ``scan_en``::

    fail slew/func/SS: 16 pins over; worst rebuffer41/A 0.3557 ns (at most 0.32), rebuffer52/A 0.3548 ns

An ``INVx1`` drove six inverters over 13 fF of wire. Both modes hold ``scan_en`` by case analysis, and
the repair passes over constant nets, so the flow never saw these pins. The placement stage now lifts
the case analysis for its design repair, and the ECO stage does the same on the extracted layout
with a 10% slew margin.

Clock band
----------

The band is 320 to 350 ps at SS on every flop and SRAM clock pin. The first layout spread over
299.0 to 337.8 ps, with the SRAM clock pins earliest at 299 to 305 ps. Two causes stood out:

- Without a skew limit the tree builder spends skew on data paths. Its own report gave 32.4 ps of
  skew, against 22.7 ps for the balanced tree that a limit gives (the option stands in the tools make
  include). On placement estimates the balanced tree reached the flops at 316 to 338 ps.
- Each SRAM clock pin sits alone on a ``BUFx12`` leaf and arrives 10 to 20 ps before the flops.
  A buffer in front of the pin was tried in the tree stage and added 90 ps, since the pin is a
  25 fF load, so that attempt was dropped.

Extraction puts the clock 10 to 15 ps earlier than the estimates, and unevenly, so the band is set in
the ECO stage on the extracted routed layout. In order, the stage sizes each SRAM leaf buffer down
until its pin arrives with the flops' median, moves the buffers and clock gates in front of sinks
over 345 ps to a faster threshold voltage (same footprint, no new wires), and makes the gates and
leaf buffers in front of sinks under 325 ps slower, one step at a time. A root buffer is added only
where the top of the band leaves room for one. On the last run::

    core_clk sinks at 321.2 to 343.9 ps
    leaf u_bmu.g_slice\[31\].u_slice.u_weight_gate.u_icg on ICGx2_ASAP7_75t_R for 8 early sinks
    leaf u_input.u_depth_gate.u_icg on ICGx8DC_ASAP7_75t_R for 20 early sinks
    core_clk sinks at 325.3 to 343.9 ps after the edits

ECO stage
---------

``flow/eco.tcl`` reads the routed database, extracts it, makes the clock edits above, repairs slew
and hold (5 ps margin) on the extracted wires, and legalizes with every unchanged cell locked. The
wires of each net whose pins were added, removed or moved are destroyed, and those nets are routed
again around the rest. A routing pass that leaves violations is followed by another with a new seed,
after the nets at fault lose their wires. That loop was added after one run's routing stage left an
M1 corner-spacing marker on a net of 18 loads, which a plain ECO pass kept. On the final run the
routing stage closed clean and the loop was not needed, so it has not been seen to work yet. The
finish stage now reads the ECO database, so the final views come from it.

Power grid
----------

The M6 straps and the M8 mesh run the same way, so the stacked via between them laid M7 along whole
straps (``M7.W.2``, seven markers of 172 um by 0.27 um) and placed the wide M6 to M7 cuts 34 nm
apart (``V6.S.1-2-3``, 2,456 markers). The grid now has M7 straps of 0.544 um at a 10 um pitch,
M6 to M7 vias at a cut pitch of 0.34 by 0.08 um, and M7 to M8 vias of the default rule. In the new
grid's via arrays the V6 cuts stand 48 nm apart, and M7 is drawn only as the 0.544 um straps. The
deck itself was not run on the new grid.

Results
-------

The first run's layout was built from an older netlist, and synthesis has since been given more
setup margin, so the slack rows compare two netlists as well as two flows.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run
     - This run
   * - Ports that meet logic without a buffer
     - 32
     - 0
   * - Pins over the 320 ps slew limit at SS
     - 16 (worst 355.7 ps)
     - 0 (worst 281.5 ps)
   * - core_clk sinks, own check at SS (ps)
     - 299.0 to 337.8
     - 325.4 to 344.0
   * - SRAM clock pins, own check at SS (ps)
     - 299 to 305
     - 331.1 to 338.4
   * - ``smp_`` and ``dec_`` port registers, mean (ps)
     - 327.6 and 323.0
     - 334.6 and 337.7
   * - Mean clock arrival used for port budgets, SS (ps)
     - 295.1
     - 314.9
   * - Setup slack, func, SS (ps)
     - +39.1
     - +69.5
   * - Hold slack, func, FF (ps)
     - +6.9
     - +11.7
   * - V6 and M7 DRC markers
     - 2,456 and 7
     - not run
   * - Utilization
     - 54.9%
     - 55.6%

Sign-off on the new layout (``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=1.176 setup_slack_ns=0.069456 hold_slack_ns=0.01173

The project's own check on the final extracted layout::

    core_clk 8492 sinks, latency 325.4 to 344.0 ps, mean 334.4 ps
    CLOCK INSERTION PASS: core_clk 325.4 to 344.0 ps within 320 to 350 ps

The layout has 53,531 instances without tap, fill and decap cells, of which 3.9% are SLVT, and every
instance is on the approved list. Placed WNS at SS was +72.2 ps on global-route estimates.

.. image:: eco_first.png
   :width: 480

Not checked
-----------

- DRC was not run on the new layout. The 10 ``M4.S.2`` markers of the first run are probably still
  there. Their edges are the right-hand edges of five survivor-bank pins (24 nm squares on M4, at
  0.048 to 40.368 um up the macro) and a shape 24 nm to their right, inside the SRAM's abstract. Why
  only those five pins is not understood.
- The ECO stage's slack comes from the router's timer on extracted wires, and only slack, electrical
  and clocks of the sign-off command ran on the new layout.
- The SRAM views are typical only, so every path into or out of an SRAM is an estimate.
