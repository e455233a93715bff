First routed layout
===================

The placement of the record "First placement of the synthesized netlist" was taken on through the clock tree, the shift-mode hold stage,
global and detailed routing, extraction and the GDS merge. Three faults came up on the way, and the
figures below are from the run after their fixes, from floorplan to GDS in about three minutes on
four threads.

Faults and fixes
----------------

- **Router markers at the stacked survivor banks.** Detailed routing ended with two M4 spacing
  markers that it could not clear (``this layout does not close``)::

      violation type: Metal Spacing
          srcs: net:_008562_ inst:u_survivor.g_bank\[3\].u_bank.u_macro
          bbox = (150.5720, 92.9760) - (150.5960, 93.0240) on Layer M4

  Both sat where the upper bank of a column abuts the lower one. The wire to the upper bank's lowest
  pin (``rd_out[0]``, 0.06 um above its edge) ends against the lower bank's M4 obstruction. The
  floorplan now leaves 0.48 um (ten M4 tracks) between the stacked banks, and routing closes with
  no marker.

- **Hold margin in the wrong unit.** The margins were written in ns, but the libraries time in ps,
  so hold was repaired to 0.01 ps. On the extracted layout the input ``scan_in[8]`` missed hold into
  its first flop by 10.3 ps at the fast corner. The hold margin is now 20 ps.

- **Extracted parasitics not in the final timing.** The finish stage extracted the layout but timed
  it without reading the SPEF back, so every wire counted as free and the clock seemed to arrive
  at 199 to 243 ps. It now reads the SPEF for both corners.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - After
   * - Router markers
     - 2
     - 0
   * - Worst hold slack, extracted (ps)
     - -10.3
     - +6.3
   * - core_clk WNS at SS, extracted (ps)
     - +36.4
     - +29.0
   * - hclk WNS at SS, extracted (ps)
     - +756.8
     - +754.0
   * - core_clk late arrival at sinks, extracted (ps)
     - 298.0 to 338.5
     - 298.8 to 337.6
   * - Cell area with SRAMs (um2)
     - 12,344
     - 12,541

The clock tree stage estimated the sinks at 313.9 to 347.8 ps after one root buffer, global routing
at 322.2 to 368.6 ps, and extraction gave 298.8 to 337.6 ps. All seven SRAM clock pins arrive among
the flops. The extracted figures come from the flow's own timing, with the platform's extraction
rules, and are not sign-off figures.

``signoff run --early`` on the placed DEF passes the tap rule, lock, exceptions and constrained
checks. Its sdc check fails because no ``[[timing.port]]`` entry gives the func-mode budget of the
scan ports, which drive the chains once they are stitched. That entry belongs in the sign-off
configuration.

Not checked
-----------

- No full sign-off run was made, so DRC, LVS, IR drop and the power grid are unjudged beyond the
  flow's own ``check_power_grid``.
- The GDS holds the SRAMs as their LEF pins and obstructions, because the kit has no layout for
  them.
- The insertion-delay band is met by its upper end only. The sinks that arrive between 298.8 and
  320 ps lie below it, since the tree's own spread (39 ps) exceeds the 30 ps band.
