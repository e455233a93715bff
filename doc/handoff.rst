Stonechat-TJD hand-off note
===========================

``tjd`` is delivered as a routed hard block of 177.228 x 137.43 um on ASAP7, with 58,041 standard
cells (tap, fill and decap cells aside) and seven SRAM macros, built on the fab's approved cell
list. It runs its core at 850 MHz and its AHB slave at 400 MHz. The figures below come from the
release 1.0 sign-off run of commit ``ed9d8ef`` (``make signoff`` from a clean checkout), which ended
``SIGNOFF PASS`` on the delivered layout. The same layout was first signed off at commit
``817c4a6`` with the same figures. Where a
table names one of the project's own checks instead, that check ran on the same layout. The views,
the port budgets and the resets are described in the Stonechat-TJD integration notes.

Views
-----

The LEF abstract and the timing models at the slow, typical and fast corners are committed in
``views/``. Every sign-off run holds them equal to the views built from the routed layout, so the
committed files are those of this layout. The netlists, the SPEF per corner, the SDC per mode and
the GDS are built by ``make handoff`` in ``build/handoff/``.

Timing
------

Timing is signed off with extracted parasitics, 5% OCV, the specified uncertainty (setup 35 ps on
core_clk and 75 ps on hclk, hold 10 ps) and a 10% derate on the SRAMs. Each row gives the worst
path over the register endpoints and the output ports. No endpoint fails, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - WNS (ps)
     - TNS (ps)
     - Worst path (start, end)
   * - func
     - slow
     - setup
     - +68.1
     - 0
     - ``u_input.group_slot[0]$_SDFFE_PP0P_/QN`` to ``u_input.window_idle[12]$_SDFF_PP0_/D``
   * - func
     - slow
     - hold
     - +38.1
     - 0
     - ``u_adapt.lookup_variance[9]$_SDFF_PP0_/QN`` to ``u_adapt.term_old0[14]$_SDFF_PP0_/SI``
   * - func
     - fast
     - setup
     - +371.2
     - 0
     - ``u_traceback.dec_valid$_SDFF_PP0_/QN`` to the port ``dec_valid``
   * - func
     - fast
     - hold
     - +14.3 (estimate)
     - 0
     - ``u_delay.g_lane[0].lane_data[13]$_DFF_P_/QN`` to ``u_delay.g_bank[1].u_bank.u_macro/wd_in[13]``
   * - shift
     - slow
     - setup
     - +930.6
     - 0
     - ``u_cdc.hold_address[2]$_DFF_P_/QN`` to ``u_cdc.reg_address[2]$_SDFF_PP0_/D``
   * - shift
     - slow
     - hold
     - +38.1
     - 0
     - as in func
   * - shift
     - fast
     - setup
     - +1064.4
     - 0
     - as at the slow corner
   * - shift
     - fast
     - hold
     - +14.3 (estimate)
     - 0
     - as in func

The shift mode runs both clocks at 100 MHz, so its setup slack is large. Hold does not depend on
the period, and both modes give the same hold figures. The fast-corner hold path ends at an SRAM
data pin, so its slack is an estimate.

Cell list and SLVT
------------------

The project's own cell-list and SLVT checks (``make check-cells``, ``make slvt``) read the netlists
and the routed layout. The SLVT share is counted over the functional instances, without tap, fill
and decap cells.

.. list-table::
   :header-rows: 1

   * - Input
     - Instances
     - Outside the approved list
     - SLVT share (limit 28%)
   * - Synthesized netlist
     - 49,900
     - 0
     - 4.6% (2,300)
   * - Routed netlist, hand-off ``tjd.v``
     - 58,048
     - 0
     - 5.7% (3,334)
   * - Routed layout, with tap, fill and decap cells
     - 140,996
     - 0
     - 5.7% (3,334 of 58,048)

Clock
-----

The core clock enters at the middle of the south edge and hclk beside the AHB pins. Both trees are
built on the approved clock buffers, and the SRAM clock pins hang on the register tree. Sign-off
gives these insertion delays from the clock ports to the register clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ps)
     - core_clk mean (ps)
     - core_clk port register furthest from the mean (ps)
     - hclk insertion (ps)
     - hclk mean (ps)
   * - slow
     - 306.5 to 329.4
     - 320.2
     - 312.3 (``u_traceback.dec_bits[1]``, 8.0 early)
     - 127.8 to 132.1
     - 129.4
   * - typical
     - 215.7 to 231.1
     - 225.2
     - 218.6 (``u_traceback.dec_bits[1]``, 6.5 early)
     - 89.5 to 92.5
     - 91.0
   * - fast
     - 163.5 to 176.8
     - 171.2
     - 165.7 (``u_traceback.dec_bits[1]``, 5.5 early)
     - 67.6 to 70.4
     - 69.0

The table covers the 9,319 core_clk and 96 hclk flops. The port registers are the 249 core_clk
and 86 hclk registers that the sample, decision, AHB and scan ports reach. Sign-off counts the port
budgets from the mean arrival, and no port register lies more than 8.0 ps (core_clk) or 2.8 ps
(hclk) from it at any corner.

Our own clock check reads the layout at each corner with the sign-off run's own extraction, the
driving cell of the clock port and the late derate. These are the figures that we hold to the
350 ps limit, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion at the slow corner (ps)
     - Mean (ps)
   * - core_clk flop and SRAM clock pins
     - 328.4 to 349.8
     -
   * - SRAM clock pins (7, estimate)
     - 330.1 to 343.3
     -
   * - ``smp_`` input registers (215)
     - 335.3 to 348.8
     - 344.5
   * - ``dec_`` output registers (4)
     - 334.6 to 345.1
     - 339.2
   * - hclk, 96 flops
     - 138.0 to 141.2
     - 139.8

Every core_clk sink is within the 350 ps limit, the latest by 0.2 ps. The flow's own extraction,
at which the ECO stage aims the tree, reads 325.0 to 345.0 ps on the same layout.

The same check then times the sample and decision ports against an equalizer and an ECC front end
clocked at the depth that the chip gives them: 350 ps at the slow corner, and at the fast and
typical corners 350 ps scaled by this block's own mean arrival at that corner over its mean at the
slow corner (187.2 ps at FF, 246.1 ps at TT). The port delays are the committed ones. Sign-off
counts the same delays from the block's mean arrival, which is kinder for the decision hold and
the sample setup:

.. list-table::
   :header-rows: 1

   * - Port group, check
     - Slow (ps)
     - Fast (ps)
     - Typical (ps)
     - Sign-off's figure, fast (ps)
   * - ``smp_`` setup
     - +157.4
     - +377.2
     - +302.0
     - +383.8
   * - ``smp_`` hold
     - +110.4
     - +50.8
     - +71.3
     - +20.2
   * - ``dec_`` setup
     - +275.7
     - +374.8
     - +339.9
     - +368.2
   * - ``dec_`` hold
     - +93.8
     - +34.0
     - +56.0
     - +64.6

The tightest boundary figure is the decision hold at the fast corner, +34.0 ps from
``u_traceback.dec_bits[0]`` to ``dec_bits[0]``. Each figure is also how far the neighbours' clock may
arrive away from the assumed depth before that check fails.

Power and IR drop
-----------------

Power is taken at the typical corner in the functional mode over the sustained workload of the
bench (``test=workload``, 20,530 ns and 940 nJ). The SRAM models carry no power, so sign-off gives
each SRAM a power built from the assumed 1.2 mW at full activity. Static IR drop is computed with
ideal supplies on the nine M9 pin straps of each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (limit 3%)
     - Worst point
   * - VDD
     - 0.93% (6.49 mV)
     - ``u_survivor.g_bank[0].u_bank.u_macro`` at (170.878, 114.432)
   * - VSS
     - 0.92% (6.47 mV)
     - ``u_survivor.g_bank[0].u_bank.u_macro`` at (170.878, 114.048)

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Value
   * - Total
     - 45.77
   * - Internal
     - 27.95
   * - Switching
     - 8.48
   * - Leakage
     - 0.94
   * - Clock network
     - 4.22
   * - Sequential
     - 8.27
   * - Combinational
     - 7.92
   * - Macros
     - 25.35
   * - The seven SRAMs among them
     - 16.95

Both tables are estimates, because the SRAM power rests on that assumption.

Scan
----

Full scan uses 16 chains. The hclk flops form chain 15, and the core_clk flops are balanced over
chains 0 to 14. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and every scan pin is on
the north edge. Both clocks shift at 100 MHz, in phase.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - core_clk
     - 621
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - core_clk
     - 621
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - core_clk
     - 621
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - core_clk
     - 622
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - core_clk
     - 621
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - core_clk
     - 621
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - core_clk
     - 621
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - core_clk
     - 622
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - core_clk
     - 621
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - core_clk
     - 621
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - core_clk
     - 621
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - core_clk
     - 622
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - core_clk
     - 621
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - core_clk
     - 621
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - core_clk
     - 622
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - hclk
     - 96
     - ``scan_in[15]``
     - ``scan_out[15]``

The scan flop has only an inverted output, so a chain of odd length returns its pattern inverted.
``scan_en`` selects the scan input of every flop and opens every clock gate, whose test enable it
drives. The chains shift with ``scan_en`` at 1, and capture and functional operation need it at 0.
Both resets act on the flops through their data inputs, which ``scan_en`` bypasses, so a reset
should not disturb the shift. We hold both resets high while shifting. During capture,
``core_rst_n`` acts through its two-flop synchronizer as in functional operation.

Our scan shift simulation sends a random pattern through all 16 chains of the routed netlist and
compares every bit. It passed on the delivered netlist, with 11,529 bits compared over chains of
96 to 622 flops.

Pins, power and keep-out
------------------------

Every signal pin is a stub 84 nm deep and 24 nm wide at the block edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
     - Position along the edge (um)
   * - west
     - M4
     - 20
     - ``smp_valid``, ``smp_sector_start``, ``smp_sample0``, ``smp_sample1``, ``smp_zone``
     - y 60.10 to 61.92
   * - east
     - M4
     - 4
     - ``dec_valid``, ``dec_sector_start``, ``dec_bits``
     - y 40.80 to 50.30
   * - south
     - M5
     - 2
     - ``core_clk``, ``core_rst_n``
     - x 94.18 to 94.27
   * - south
     - M5
     - 88
     - ``hclk`` and every ``ahb_`` port
     - x 132.86 to 141.12, with ``ahb_htrans[0]`` at 172.42
   * - north
     - M5
     - 33
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x 6.05 to 171.17

The supplies are ``VDD`` and ``VSS``, each as nine straps of 1.6 um on M9 that run north to south
from y 2.151 to 135.279 um. The chip grid must land on them from above.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps at x (um, west edge)
   * - VDD
     - M9
     - 7.96 + 20 k (k = 0 to 8)
   * - VSS
     - M9
     - 5.36 + 20 k (k = 0 to 8)

.. list-table::
   :header-rows: 1

   * - Grid layer
     - Shape
   * - M1, M2
     - rails of 0.018 um along every row
   * - M5
     - straps of 0.12 um at a 4.32 um pitch, and 2.16 um over the SRAMs
   * - M6
     - straps of 0.288 um at a 4.48 um pitch
   * - M7
     - straps of 0.544 um at a 10 um pitch
   * - M8, M9
     - straps of 1.6 um at a 20 um pitch, M9 carrying the pins

The abstract closes M1 to M9 and the threshold-voltage layers over the whole block, so the chip
routes nothing across it. The block's rows, cells and grid stay at least 2.1 um inside its
boundary, and only the pin stubs reach the edge. The block therefore needs no keep-out for the
spacing rules. It needs room in front of its pins, and we ask for:

- a placement keep-out of 3 um at 25% density in front of each pin group, the same that the block
  keeps before its own SRAM pin edges, so that the chip's wires can reach the pins,
- no chip power strap on M4 in front of the west and east pin groups, or on M5 in front of the
  south and north ones,
- chip rows beside the block that are either blocked or at least 14 um long, because tap
  insertion can leave a shorter row segment beside a macro without a tap.

What is open or not checked
---------------------------

We list here what this hand-off leaves open and what no check covered:

- The SRAM views are typical only, so every path to or from an SRAM, the clock arrival at the SRAM
  clock pins, the power and the IR drop are estimates, as marked above.
- The SRAMs draw 2.4 mW each in the power figure, twice the 1.2 mW at full activity that the
  requirements assume. We have not traced how sign-off turns the assumption into that figure, and
  the IR drop rests on the same power.
- The hand-off SPEF comes from the router's extraction, which finds 60.3 pF of wire capacitance
  where sign-off's extraction of the same layout finds 54.7 pF. The SPEF and the timing models are
  therefore somewhat slower than the layout that sign-off times. The flow's own final SPEF also
  lacks the via resistances that the hand-off extraction sets, and reads 4.8 ps less clock
  insertion than the sign-off extraction.
- The timing models carry no power, and their area of 13,184 um2 is that of the cells and SRAMs,
  not the block's footprint of 24,356 um2.
- The hand-off SDC resolves the port delays at the slow and fast corners only. The typical corner
  has no resolved mean arrival.
- The DRC deck ran on 51 of the die's 252 windows in a run. Five draws covered at least 138 windows
  with no judged marker, and the rest were not checked. In the sign-off run 32,419 markers in 13 rules that stock blocks
  also break were not judged. The SRAMs are empty cells in the GDS and were taken as their LEF
  pins.
- The kit has no LVS deck. Sign-off traced the GDS metal and vias to the cells' pins and extracted
  no device. The kit has no antenna rules either, so antennas were not checked.
- Equivalence with the RTL was proven with ``scan_en`` at 0 only and without the scan outputs, and
  909 of 28,870 compare points rest on 20,000 random cycles.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- Clock-domain crossings were searched in the functional mode only.
- The scan chains were shifted with both resets high only, and no capture or test pattern was
  simulated.
- The keep-out and the pin access were not tried in a chip, and no DRC ran with chip cells next to
  the block.
