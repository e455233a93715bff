Synthesis at 16 and 8 states
============================

The trellis state count sets the size of the block, and the plan leaves it at 16 unless trial
synthesis shows that 8 comes nearer the 50,000 placed instances. We synthesized the full RTL with
``make synth`` and ``make STATES=8 synth`` from the same checkout, at the slow corner, on the approved
cell list, with the functional constraints and registers and clock gates kept as written.

Results
-------

.. list-table::
   :header-rows: 1

   * - STATES
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - Area with SRAMs (um2)
     - SLVT share
   * - 16
     - 46,032
     - 8,580
     - 383
     - 6,967
     - 11,236
     - 5.2%
   * - 8
     - 25,884
     - 4,999
     - 279
     - 3,922
     - 8,191
     - 4.4%

The first full synthesis, an hour earlier and without the synthesis margin described below, gave
46,413 cells at 16 states and 25,482 at 8. Placement of the 16-state netlist with scan flops, taps
and repair buffers gave 51,742 instances, 1.12 times the synthesized count. At that ratio the 8-state
design would place about 29,000 instances, so 16 states is nearer the target and stays. Both
netlists passed the cell-list check, and the 16-state netlist was proved equal to the RTL.

Margin for the wires
--------------------

Synthesis builds for the clock and trades all spare time for area. The first netlist met 1,176 ps
by its own layout estimate with 6 ps to spare, and the ACS loop and the weight multipliers ended
at about zero slack before wires. We gave synthesis 120 ps of extra setup uncertainty on core_clk,
which the constraints do not carry. The netlist changed little:

.. list-table::
   :header-rows: 1

   * - 16 states
     - Without margin
     - With 120 ps
   * - Cells
     - 46,150
     - 46,032
   * - Area with SRAMs (um2)
     - 11,243.7
     - 11,235.9
   * - SLVT share
     - 4.4%
     - 5.2%
   * - BMU worst slack before wires (ps)
     - -50.2
     - +14.9
   * - ACS worst slack before wires (ps)
     - +26.7
     - +99.3

Worst paths by unit
-------------------

``build/synth/units.rpt`` lists the worst endpoint of each unit, timed at 35 ps of uncertainty with
ideal clocks and without the buffers that layout adds. At 16 states::

    unit              worst ps  failing  path
    u_traceback         -633.5      258  u_survivor.trace_step[0] -> u_traceback.decode_state[2]
    u_survivor           -93.3        4  u_survivor.trace_step[1] -> u_survivor.g_bank[0].u_bank.u_macro/addr_in[3]
    u_bmu                 14.9        0  u_bmu.g_slice[22].u_slice.slice_weight[4] -> ...g_lane[0].scaled[14]
    u_input               93.5        0  u_input.group_slot[0] -> u_input.window_idle[11]
    u_acs                 99.3        0  u_acs.path_metric[151] -> u_acs.path_metric[140]
    u_adapt              105.9        0  u_adapt.lookup_variance[19] -> u_adapt.bc_log[2]
    u_branch             126.5        0  u_bmu...g_lane[0].metric[0] -> u_branch.g_state[7].difference[70]

The traceback and survivor misses come from the step counter, which drives the 128 reversal slots
(133 loads on one gate) and the bank addresses. Synthesis leaves the buffering of such nets to
layout (28 nets, listed in the log excerpt ``tools/synth_log.txt``), and its own estimate with those buffers
meets the clock. The first placement confirmed this, with core_clk at +46 ps after repair.

Not checked
-----------

- The 8-state netlist was not placed, so its instance count is an estimate from the 16-state ratio.
- The slack figures come from the synthesis timer, not from a placed and extracted layout.
