Stonechat-TJD hand-off note
===========================

``tjd`` is delivered as a routed hard block of 177.228 x 137.43 um on ASAP7, with 59,534 standard
cells (tap, fill and decap cells aside) and seven SRAM macros, built on the fab's approved cell
list. It runs its core at 850 MHz and its AHB slave at 400 MHz. Release 1.3 is the layout of
release 1.2, which added 1,239 spare cells to release 1.1 (section Spare cells), with one
metal-only fix: the ``STATUS.FLUSH_CUT`` bit and ``ID`` version 0x02 (section Release 1.3). The
outline, pins, LEF abstract, base layers and timing targets are those of release 1.2.

The figures below come from the release 1.3 sign-off run of commit ``5101c9e`` (``make
signoff`` from a clean checkout), which ended ``SIGNOFF PASS`` on the delivered layout.
Where a table names one of the project's own checks instead, that check ran on the same layout.
The views, the port budgets and the resets are described in the Stonechat-TJD integration notes.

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
path over the register and clock-gate endpoints and the output ports. No endpoint fails, so every
TNS is 0.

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
     - +84.0
     - 0
     - ``u_bmu.g_slice[7].u_slice.slice_weight[2]$_SDFF_PP0_/QN`` to ``u_bmu.g_slice[7].u_slice.g_lane[1].scaled[13]$_DFF_P_/D``
   * - func
     - slow
     - hold
     - +43.9
     - 0
     - ``u_bmu.g_slice[19].u_slice.slice_weight[0]$_SDFF_PP0_/QN`` to ``u_bmu.g_slice[18].u_slice.g_lane[1].square[3]$_DFF_P_/SI``
   * - func
     - fast
     - setup
     - +373.1
     - 0
     - the port ``smp_valid`` to ``u_input.g_group[5].u_count_gate.u_icg/ENA``
   * - func
     - fast
     - hold
     - +16.7
     - 0
     - ``u_survivor.write_flags[78]$_SDFF_PP0_/QN`` to ``u_input.g_group[2].count[2]$_SDFF_PP0_/SI``
   * - shift
     - slow
     - setup
     - +923.3
     - 0
     - ``u_cdc.hold_rdata[4]$_DFF_P_/QN`` to ``u_ahb.hrdata_q[4]$_DFF_P_/D``
   * - shift
     - slow
     - hold
     - +43.9
     - 0
     - as in func
   * - shift
     - fast
     - setup
     - +1059.6
     - 0
     - ``u_cdc.hold_rdata[5]$_DFF_P_/QN`` to ``u_ahb.hrdata_q[5]$_DFF_P_/D``
   * - shift
     - fast
     - hold
     - +16.7
     - 0
     - as in func

The shift mode runs both clocks at 100 MHz, so its setup slack is large. Hold does not depend on
the period, and both modes give the same hold figures. None of these worst paths touches an SRAM.
The tightest path that does is a hold path at the fast corner, +19.7 ps from
``u_survivor.write_word[7]$_DFF_P_/QN`` to ``u_survivor.g_bank[1].u_bank.u_macro/wd_in[7]``, and
its slack is an estimate because the SRAM views are typical only.

Cell list and SLVT
------------------

The project's own cell-list and SLVT checks (``make check-cells``, ``make slvt``) read the netlists
and the routed layout. The SLVT share is counted over the functional instances, without tap, fill
and decap cells. The spare cells are counted with them, and every spare is RVT.

.. list-table::
   :header-rows: 1

   * - Input
     - Instances
     - Outside the approved list
     - SLVT share (limit 28%)
   * - Synthesized netlist of the changed RTL, the reference of ``equiv``
     - 49,953
     - 0
     - 4.9% (2,460)
   * - Routed netlist, hand-off ``tjd.v``
     - 59,541
     - 0
     - 4.6% (2,719)
   * - Routed layout, with tap, fill and decap cells
     - 140,704
     - 0
     - 4.6% (2,719 of 59,541)

Clock
-----

The core clock enters at the middle of the south edge and hclk beside the AHB pins. Both trees are
built on the approved clock buffers, 895 on core_clk and 23 on hclk (918 in all, 40 more than in
release 1.1 to reach the spare flops and clock gates). Each SRAM clock pin hangs alone on a leaf
buffer below its own clock gate, which the macro's chip enable opens and which ``scan_en`` also
opens as its test enable. Sign-off gives these insertion delays from the clock ports to the
register clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ps)
     - core_clk mean (ps)
     - core_clk port register furthest from the mean (ps)
     - hclk insertion (ps)
     - hclk mean (ps)
   * - slow
     - 300.7 to 321.1
     - 310.9
     - 319.1 (``u_input.sample1_bmu[38]``, 8.2 late)
     - 128.1 to 132.5
     - 129.1
   * - typical
     - 210.9 to 223.6
     - 218.4
     - 223.1 (``u_input.sample1_bmu[38]``, 4.7 late)
     - 90.0 to 93.0
     - 91.1
   * - fast
     - 159.8 to 171.9
     - 166.3
     - 170.2 (``u_bmu.g_slice[31].u_slice.g_lane[0].metric[9]``, 3.9 late)
     - 68.2 to 70.5
     - 69.3

The table covers the 9,433 core_clk and 100 hclk flops, of which 114 and 4 are spare flops. The
port registers are the 249 core_clk and 87 hclk registers that the sample, decision, AHB and scan
ports reach. Sign-off counts the port budgets from the mean arrival, and no port register lies
more than 8.2 ps (core_clk) or 3.3 ps (hclk) from it at any corner.

Our own clock check reads the layout at each corner with the sign-off run's own extraction, the
driving cell of the clock port and the late derate. These are the figures that we hold to the
350 ps limit, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion at the slow corner (ps)
     - Mean (ps)
   * - core_clk flop and SRAM clock pins (9,440)
     - 325.1 to 342.0
     - 334.1
   * - SRAM clock pins (7, estimate)
     - 330.9 to 336.7
     -
   * - spare flops on core_clk (114)
     - 330.3 to 342.0
     -
   * - ``smp_`` input registers (215)
     - 329.5 to 339.4
     - 333.8
   * - ``dec_`` output registers (4)
     - 330.9 to 337.1
     - 334.0
   * - hclk, 100 flops
     - 138.8 to 141.4
     - 139.6

Every core_clk sink is within the 350 ps limit, the latest (``spare_x2y6_flop1``) by 8.0 ps. The
ECO stage aims the tree 10 ps under the limit on the flow's own extraction, because that
extraction reads the clock earlier than sign-off's (by 4.8 ps at the latest sink of release 1.0).
On this layout that extraction read 325.1 to 340.0 ps after the stage's clock edits, 2.0 ps under
the sign-off extraction at the latest sink.

The same check then times the sample and decision ports against an equalizer and an ECC front end
clocked at the depth that the chip gives them: 350 ps at the slow corner, and at the fast and
typical corners 350 ps scaled by this block's own mean arrival at that corner over its mean at the
slow corner (187.2 ps at FF, 245.9 ps at TT). The port delays are the committed ones. Sign-off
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
     - +149.4
     - +364.7
     - +288.9
     - +372.7
   * - ``smp_`` hold
     - +108.6
     - +50.1
     - +71.9
     - +16.3
   * - ``dec_`` setup
     - +301.2
     - +408.4
     - +370.4
     - +400.4
   * - ``dec_`` hold
     - +83.2
     - +30.8
     - +49.6
     - +64.6

The tightest boundary figure is the decision hold at the fast corner, +30.8 ps from
``u_traceback.dec_bits[1]`` to ``dec_bits[1]``. The sample setup figures end at the enable of the
clock gate ``u_input.g_group[5].u_count_gate`` at every corner. The sample hold figures end at
input registers, ``u_input.sample1[1]`` (from ``smp_sample1[1]``) at the fast corner. Each figure
is also how far the neighbours' clock may arrive away from the assumed depth before that check
fails.

Power and IR drop
-----------------

Power is taken at the typical corner in the functional mode over the sustained workload of the
bench (``test=workload``, 20,530 ns and 759 nJ), with the sign-off extraction. The cells use the
kit's typical views and the activity of the workload, simulated on the routed netlist without cell
delays, so glitch power is left out. The SRAM part rests on the SRAMs' typical-only Liberty views
and on the 1.2 mW per macro that the requirements assume at full activity, which sign-off adds to
every macro whatever its activity (``power.macro_mw`` in the limits). Every power figure below is
therefore an estimate, and so is the IR drop computed from it. Static IR drop is computed with
ideal supplies on the nine M9 pin straps of each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (limit 3%)
     - Worst point
   * - VDD
     - 0.71% (4.97 mV)
     - ``u_survivor.g_bank[1].u_bank.u_macro`` at (170.878, 71.952)
   * - VSS
     - 0.70% (4.90 mV)
     - ``u_survivor.g_bank[0].u_bank.u_macro`` at (170.878, 114.048)

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Value
   * - Total
     - 36.97
   * - Internal
     - 18.98
   * - Switching
     - 8.64
   * - Leakage
     - 0.94
   * - Clock network
     - 4.81
   * - Sequential
     - 8.41
   * - Combinational
     - 7.75
   * - Macros (the seven SRAMs)
     - 16.00
   * - of which from the SRAM views
     - 7.60
   * - of which added from the limits
     - 8.40

Internal, switching and leakage power do not include the 8.40 mW that sign-off adds. Clock
network, sequential, combinational and macros add up to the total. Release 1.2 drew 36.965 mW on
the same workload, and the fix of release 1.3 adds 0.0007 mW. Release 1.1 drew 36.38 mW, 0.59 mW
less, and the difference is the cost of the spare cells, split up under Spare cells. The SRAM
figures below have not changed from release 1.1.

``make power-breakdown`` splits the SRAM power of the sign-off run per macro. The Liberty views
charge 1.345 pJ at each rising and each falling edge of the clock pin and a small energy at the
other pins, and they leak 128.9 uW per macro. Accesses are the cycles with the chip enable
asserted, and clock edges are the rising edges at the clock pin.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses per 100 cycles
     - Clock edges per 100 cycles
     - Clock pin (mW)
     - Other pins (mW)
     - Switching (mW)
     - Leakage (mW)
     - Added (mW)
     - Total (mW)
   * - ``u_adapt.u_zone_table.u_macro``
     - 0.0
     - 0.0
     - 0.00
     - 0.00
     - 0.00
     - 0.13
     - 1.20
     - 1.33
   * - ``u_delay.g_bank[0].u_bank.u_macro``
     - 20.8
     - 20.8
     - 0.41
     - 0.07
     - 0.00
     - 0.13
     - 1.20
     - 1.81
   * - ``u_delay.g_bank[1].u_bank.u_macro``
     - 20.8
     - 20.8
     - 0.41
     - 0.07
     - 0.00
     - 0.13
     - 1.20
     - 1.81
   * - ``u_survivor.g_bank[0].u_bank.u_macro``
     - 62.7
     - 62.7
     - 1.32
     - 0.11
     - 0.01
     - 0.13
     - 1.20
     - 2.77
   * - ``u_survivor.g_bank[1].u_bank.u_macro``
     - 62.6
     - 62.6
     - 1.32
     - 0.11
     - 0.00
     - 0.13
     - 1.20
     - 2.76
   * - ``u_survivor.g_bank[2].u_bank.u_macro``
     - 61.9
     - 61.9
     - 1.30
     - 0.11
     - 0.01
     - 0.13
     - 1.20
     - 2.75
   * - ``u_survivor.g_bank[3].u_bank.u_macro``
     - 62.4
     - 62.4
     - 1.31
     - 0.11
     - 0.00
     - 0.13
     - 1.20
     - 2.76

Of the 7.60 mW that the views give, 6.67 mW is internal power, almost all of it at the clock pins,
0.02 mW is switching and 0.90 mW leakage. The leakage and the added 8.40 mW do not depend on the
activity, and together they make up 58% of the SRAM figure.

Scan
----

Full scan uses 16 chains. The hclk flops form chain 15, and the core_clk flops are balanced over
chains 0 to 14. The 118 spare flops are stitched in by location, 114 on chains 0 to 14 and 4 on
chain 15. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and every scan pin is on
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
     - 628
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - core_clk
     - 629
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - core_clk
     - 629
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - core_clk
     - 629
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - core_clk
     - 629
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - core_clk
     - 629
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - core_clk
     - 629
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - core_clk
     - 628
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - core_clk
     - 629
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - core_clk
     - 629
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - core_clk
     - 629
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - core_clk
     - 629
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - core_clk
     - 629
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - core_clk
     - 629
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - core_clk
     - 629
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - hclk
     - 100
     - ``scan_in[15]``
     - ``scan_out[15]``

The scan flop has only an inverted output, so a chain of odd length returns its pattern inverted.
``scan_en`` selects the scan input of every flop and opens every clock gate, whose test enable it
drives. The chains shift with ``scan_en`` at 1, and capture and functional operation need it at 0.
Both resets act on the flops through their data inputs, which ``scan_en`` bypasses, so a reset
should not disturb the shift. We hold both resets high while shifting. During capture,
``core_rst_n`` acts through its two-flop synchronizer as in functional operation.

Our scan shift simulation sends a random pattern through all 16 chains of the routed netlist and
compares every bit. It passed on this layout, with 11,635 bits compared over chains of 100 to 629
flops.

Pins, power and keep-out
------------------------

Every signal pin is a stub 84 nm deep and 24 nm wide at the block edge. The pins stand exactly
where release 1.0 put them, and the LEF abstract equals release 1.0's. The floorplan places them
from a list taken from that abstract, and our own pin check (``make check-pins``) holds the
committed abstract to the list.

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

Spare cells
-----------

Once the base masks are made, a fix of the function can change only metal and vias. Release 1.2
therefore carries spare cells in small clusters over the standard-cell area, and a stage of the
flow connects them for a metal-only fix. The mix serves the fixes that we expect in this block, a
few gates of control logic and a register or two in the bus and register block, the adaptation's
control and the traceback's control.

The clusters stand on a grid of 9 x 7 points at a pitch of 19.2 x 19.0 um. The four points that
fall in the delay banks and the zone table (x1y0, x5y0, x1y1 and x5y1) have no cluster, which
leaves 59 clusters and 1,239 spare cells. Every standard-cell site lies within 14.27 um of a
cluster. A cluster is named after its grid point, and its cells are named
``spare_x<i>y<j>_<spare>`` (for example ``spare_x6y1_flop0``). The 57 clusters on core_clk serve the
core. The two nearest the bus logic, ``spare_x6y0`` and ``spare_x7y0``, hang on hclk, so that a fix
in the fabric domain finds flops of its own.

Each cluster holds the same 21 cells, all RVT at x1 or larger and on the approved list:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Count
     - Use
   * - ``flop0``, ``flop1``
     - SDFHx1
     - 2
     - a new or cloned register, scanned like every other
   * - ``gate``
     - ICGx1
     - 1
     - a clock gate for a spare flop of a gated register bank
   * - ``low0`` to ``low2``
     - TIELOx1
     - 3
     - hold the spare inputs low
   * - ``high``
     - TIEHIx1
     - 1
     - a constant 1 for a fix
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - polarity, or as a pair a buffer that re-drives a net or delays a hold path
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2
     - two-input terms
   * - ``nand3``, ``nor3``
     - NAND3x1, NOR3x1
     - 2
     - three-input decode of a state or an address
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 2
     - qualify an enable or a valid
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 4
     - and-or terms in one stage
   * - ``ao22``
     - AO22x1
     - 1
     - a 2:1 mux with ``inv0`` on its select, since the approved list has no mux cell
   * - ``xor2``
     - XOR2x1
     - 1
     - compare, parity, or a bit inverted under control

The spares are held as follows:

- Every spare input is tied to one of its cluster's tie-low cells, and every gate output is open.
- The logic spares and their tie nets are don't-touch, so repair neither removed nor buffered them.
- The clusters were placed after global placement and fixed, so no later stage moved them.
- The spare flops hang on the clock tree like every other register, with D tied low and SE on
  ``scan_en``, and sit in the scan chains. The spare clock gate's clock pin is a sink of the tree,
  its enable is tied low and its output is open. A fix that needs a gated register moves a spare
  flop's clock pin to that output.

What the spares cost, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Standard cells (tap, fill and decap cells aside)
     - 57,861
     - 59,534 (1,239 spares)
   * - Utilization
     - 58.1%
     - 59.0%
   * - Clock buffers
     - 878
     - 918
   * - Power of the workload (mW)
     - 36.38
     - 36.96

.. list-table::
   :header-rows: 1

   * - Power added by the spares
     - mW
   * - Spare flops
     - 0.12
   * - Spare clock gates
     - 0.02
   * - Clock buffers
     - 0.36
   * - Hold buffers of the new scan links
     - 0.06
   * - Other logic
     - 0.03
   * - Total
     - 0.59

Most of the cost is clock power, because the 177 clock pins of the spare flops and gates toggle in
every cycle and the tree grew to reach them across the core. The logic spares leak less than
0.001 mW.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is written as a patch in ``eco/`` and made with ``make metal-eco PATCH=eco/NAME.patch`` on
the final layout of the release. The patch has three kinds of line:

.. list-table::
   :header-rows: 1

   * - Patch line
     - Effect
   * - ``net NAME``
     - creates a new net
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a free pin on ``NET``, a net name or ``INST/PIN`` for the net now on that pin

A patch cannot add, remove, move or resize a cell. The stage routes only the nets that the patch
changes or creates, on the lowest layers that leave them clean (M2 to M3 first), and holds every
other wire as it is in the release. It reports the metal and via layers that changed, and timing
at the slow and fast corners, and it repairs nothing. Each fix then has its own sign-off
configuration with the block's limits and a ``[frozen]`` table. That table starts from the
release's layout and holds the base layers, the pins, the pin order, the outline, the clock tree
and every metal and via layer that the stage reports unchanged. ``make metal-eco-signoff
PATCH=eco/NAME.patch`` runs that sign-off and then the scan shift and clock checks on the patched
layout.

For the chip this means:

- The base masks stay. A fix changes only the metal and via masks that its report names.
- The LEF abstract and the pins do not change with a metal-only fix. The chip's floorplan and its
  routing to the block stay as they are.
- A touched net is rerouted in full, so a fix that takes a load from a long net can change upper
  metal layers too. The report names them.
- We re-issue the timing models, the netlist, the SPEF and the GDS with every fix, because the
  rerouted nets and the spares that a fix uses change the timing.
- A used spare flop keeps its place in its chain, so the chains keep their length and order.

We tried the stage on this layout with a patch that keeps the function (run record "Trial of the
metal-only ECO stage"). It clones a register onto a spare flop and drives one load through two
spare inverters. The trial is not part of the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - Nets rerouted
     - 7 (two of them new)
   * - Masks changed
     - M1, V1, M2, V2, M3
   * - Cells added, removed, resized or moved
     - 0
   * - Sign-off
     - ``SIGNOFF PASS``, with the ``frozen`` check passing all 19 of its items
   * - Setup, func, slow corner (ps)
     - +84.0, as on the release
   * - Hold, func, fast corner (ps)
     - +16.8, against +16.3 on the release
   * - Scan shift, 16 chains
     - pass, the clone on its chain

Release 1.3
-----------

Release 1.3 is release 1.2's layout with one metal-only fix: the ``STATUS.FLUSH_CUT`` bit and a new
version in ``ID`` (Stonechat-TJD specification, section Flush cut short). Every base layer of release
1.2 stays, with the same cells in the same places and the same fill.

For firmware
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``ID`` (0x000)
     - 0x544A0110, version 0x01
     - 0x544A0210, version 0x02
   * - ``STATUS`` (0x00C) bit 3
     - reads 0
     - ``FLUSH_CUT``, read-only and sticky, cleared by the read that returns it and by a core reset

The bit is set when a real step arrives after a gap of at least ``FILL_GAP`` idle cycles, once fill
has started and before the flush has completed (at the reset value, a step 258 to 778 cycles after
the last real step). It flags a read that may have been cut into by the next one, so firmware reads
``STATUS`` after each read that ends a track and retries or marks the read if the bit is set. A jump
between tracks after a shorter gap is not seen. Firmware tells the two releases apart by ``ID``.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.3
   * - Changed
     - M1, V1, M2, V2, M3, V3, M4
   * - Unchanged
     - every base layer, V0, V4 to V9 and M5 to M9

M1 to M3 and V1 and V2 carry the rerouted and new nets of the fix. V3 and M4 change because one net
that the fix re-drives, ahead of ``ID`` bit 9, went up to M4 in release 1.2 and is now routed on M2
and M3. The pins, the LEF abstract, the outline and the clock tree are those of release 1.2. The
timing models, the netlists, the SPEF and the GDS are new and replace release 1.2's.

The fix uses 24 spare cells in eight clusters near the input stage, the register block and the read
mux, and leaves 1,215:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - ``x6y1``
     - ``flop0`` (the sticky bit), ``inv0``, ``nand2``, ``nor2``, ``nand3``, ``nor3``, ``and2``,
       ``or2``, ``aoi21``, ``ao22``
     - 11: ``flop1``, ``gate``, three ties low, the tie high, ``inv1``, ``oai21``, ``aoi22``,
       ``oai22``, ``xor2``
   * - ``x6y0``
     - ``nand3``, ``nor3``
     - 19
   * - ``x7y1``
     - ``nand2``, ``nand3``, ``nor3``
     - 18
   * - ``x6y2``
     - ``nand2``, ``nor2``, ``nand3``, ``or2``
     - 17
   * - ``x7y2``
     - ``nor2``, ``nand3``
     - 19
   * - ``x3y2``, ``x4y1``, ``x4y2``
     - ``or2``, ``and2``, ``and2``
     - 20 each
   * - the other 51 clusters
     - none
     - 21 each

By type, 117 spare flops, all 59 clock gates, 54 NAND3 and 56 each of NAND2, NOR2, NOR3, AND2 and
OR2 are left. ``make spare-report`` lists every cluster.

The next fix
~~~~~~~~~~~~

A second metal-only fix starts from this layout, not from release 1.2's. Its patch is applied with
``METAL_ECO_BASE`` set to this release's DEF (``build/metal_eco/flush_cut/tjd.def``), and the spare
check reads both patches, so that the spares of this fix stay counted as used. Its ``[frozen]``
table keeps the base layers of release 1.2 and every metal layer that its own report leaves
unchanged. The spares of ``x6y1`` near the input stage are mostly used, so a further fix there takes
its cells from ``x6y0``, ``x7y1`` or ``x6y2``.

What is open or not checked
---------------------------

We list here what this hand-off leaves open and what no check covered:

- The SRAM views are typical only, so every path to or from an SRAM, the clock arrival at the SRAM
  clock pins, the power and the IR drop are estimates, as marked above.
- Each SRAM's power is what its view charges at the clock pin and the other pins, the view's
  leakage, and the 1.2 mW that sign-off adds whatever the activity (second table under Power and
  IR drop). The added 8.40 mW is 23% of the total. It may count part of the SRAM power twice,
  because the assumption stands for a whole macro at full activity while the views already charge
  the clock-pin energy. The IR drop rests on the same power.
- The hand-off SPEF comes from the router's extraction, which finds 58.1 pF of wire capacitance
  where sign-off's extraction of the same layout finds 52.4 pF. The SPEF and the timing models are
  therefore somewhat slower than the layout that sign-off times.
- The timing models carry no power, and their area of 13,386 um2 is that of the cells and SRAMs,
  not the block's footprint of 24,356 um2.
- The hand-off SDC resolves the port delays at the slow and fast corners only. The typical corner
  has no resolved mean arrival.
- The DRC deck runs on 51 of the die's 252 windows in a run. 24 seeded draws on this layout
  checked 204 windows with no judged marker (run record "Window draws of the deck on the release 1.3
  layout"). The other 48, 34 of them over the SRAMs, were drawn by no seed and were not checked. In
  the sign-off run
  32,326 markers in 13 rules that stock blocks also break were not judged. The SRAMs are empty
  cells in the GDS and were taken as their LEF pins.
- The kit has no LVS deck. Sign-off traced the GDS metal and vias to the cells' pins and extracted
  no device. The kit has no antenna rules either, so antennas were not checked.
- Equivalence was proven with ``scan_en`` at 0 only and without the scan outputs. The patched
  layout is proven equal to the synthesized changed RTL in every point, and against the RTL
  itself 914 of 28,952 compare points rest on 20,000 random cycles.
- ``STATUS.FLUSH_CUT`` cannot see a jump between tracks after a gap shorter than ``FILL_GAP``. An
  AHB reset that abandons a ``STATUS`` read after the core has seen it clears the bit, and that case
  is not tested.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- Clock-domain crossings were searched in the functional mode only.
- The scan chains were shifted with both resets high only, and no capture or test pattern was
  simulated.
- The keep-out and the pin access were not tried in a chip, and no DRC ran with chip cells next to
  the block.
- No metal-only fix that uses a spare clock gate has been made. The fix of release 1.3 changed V3
  and M4 for one net, because the stage reroutes a touched net in full.
