Metal-only stage on the release 2.0 layout
==========================================

Release 2.0 is a new all-layer layout of the RTL (make flow, closed at 950 MHz), with 61,352 placed
cells and the 59 spare clusters of the spare stage. We checked that the spare check and the
metal-only ECO stage (specification, section Metal-only fixes) still work on it, with a new trial
patch that keeps the function. The base is a copy of the final layout of make flow in
``build/base`` (DEF, GDS, netlist, SPEF and scan chains), so that it cannot change under the runs.
The trial is not released.

Spares on the new layout
------------------------

The spare report of the layout without a patch is in ``runs/spare_report_2_0.txt`` and its picture
in ``runs/spare_clusters.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 2.0
   * - Clusters
     - 59
     - 59, 4 of the 63 grid points without a cluster
   * - Spare cells
     - 1,239
     - 1,239, every one unused
   * - Share of placed cells
     - 1 to 2%
     - 2.02% of 61,352
   * - Farthest standard-cell site
     - within 15 um
     - 14.27 um (from ``spare_x6y4``)

The reach is met. The share is 0.02 points above 2%, because the count is set by the grid (59
clusters of 21 cells) and not by the share. The plan expected 2.1%, and release 1.2 had 2.08% of
59,534 cells, so the larger release 2.0 brings the share closer to the range. Every bad case
of ``check-spares-cases`` was caught on the new layout (cluster removed, floating input, not fixed,
wrong master, connected output, macro overlap, unnamed spare).

The trial patch
---------------

``eco/trial.patch`` takes all its spares from cluster x8y2. We listed the 80 pairs of a spare flop
and a register on the same clock leaf and kept those whose D and QN nets, the spare's scan link and
its tie net all stay on M1 to M3, because the stage reroutes a touched net in full and would change
any higher layer that it used. Only ``u_survivor.read_done`` passed, 11.2 um from
``spare_x8y2_flop0``. Nearer registers, such as ``u_regs.tw_en`` at 0.3 um from
``spare_x3y3_flop1``, had a D net that reaches M4.

- ``u_survivor.read_done`` is cloned onto ``spare_x8y2_flop0``. Both hang on
  ``clknet_leaf_299_core_clk``, which is reached from ``core_clk`` through buffers only, so only D and
  QN change. The clone takes the load ``_082500_/A``, and the register keeps ``_082499_/A`` and its
  scan link.
- The load ``_077829_/A`` of net ``_009172_`` (QN of ``u_survivor.waiting_flags[117]``) is driven
  through ``spare_x8y2_inv0`` and ``spare_x8y2_inv1`` in series.

::

   make kit synth
   make metal-eco PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def

The stage held 67,758 nets, routed the seven touched nets on M2 and M3 with no violation, open or
antenna fault, and spliced them into a copy of the base DEF (5 nets replaced, 2 added). It took
124 s from the start of the route step, and ``make metal-eco`` 3 min 44 s with the base's timing and
the four path runs.

::

   touched nets: 7
   held nets: 67758
   routing layers: M2-M3
   layers with changed shapes: M1 V1 M2 V2 M3
   layers unchanged: V0 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
   routing violations on touched nets: 0
   routing violations between held shapes only: 0
   opens on touched nets: 0
   antenna violations on touched nets: 0

Five masks changed (M1, V1, M2, V2 and M3), the fewest that the stage can reach.

The worst path through each touched net, with the 950 MHz constraints on the stage's extraction
(ps). The base figures come from the same script run on the base's check folder.

.. list-table::
   :header-rows: 1

   * - Net
     - Setup SS, base
     - Setup SS, trial
     - Hold FF, base
     - Hold FF, trial
   * - ``_009172_``
     - +863.9
     - +831.6
     - +21.4
     - +24.1
   * - ``_009377_`` (register's QN)
     - +712.6
     - +730.4
     - +26.2
     - +22.3
   * - ``_037615_`` (register's D)
     - +581.5
     - +568.2
     - +96.9
     - +101.3
   * - ``scan_link_57261`` (clone's QN)
     - +879.7
     - +699.5
     - +29.2
     - +45.6
   * - ``spare_x8y2_inv0_y``, ``spare_x8y2_inv1_y``
     - new
     - +831.6
     - new
     - +43.1
   * - Whole design
     - +13.7
     - +13.7
     - +17.6
     - +17.6

In shift mode the worst hold through the touched nets is +45.6 ps. The core clock sinks arrive at
324.9 to 339.8 ps before and after the patch.

Checks of the patched layout
----------------------------

``eco-verify`` had been written for release 1.3, against a base and a changed RTL that have left the
tree. It now holds two netlists to the synthesized netlist of the RTL over 16,384 random patterns:
the one that the stage wrote from the patched layout, and the base netlist with the patch applied.
Each bad copy of the patch in ``tests/cases/eco/`` must then fail with its differences. A spare flop
on a register's D and clock nets now takes that register's state, because without it the clone
started from its own random state and the patched netlist showed 64 differences.

::

   make eco-verify PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def

   clone spare_x8y2_flop0 takes the state of u_survivor.read_done
   PATCH PASS: 9416 registers and 54 outputs over 16384 random patterns, 0 differences
   clone spare_x8y2_flop0 takes the state of u_survivor.read_done
   PATCH PASS: 9416 registers and 54 outputs over 16384 random patterns, 0 differences
   tests/cases/eco/trial_clone_input.patch: exit 1, PATCH FAIL: 9416 registers and 54 outputs over 16384 random patterns, 64 differences
   tests/cases/eco/trial_one_inverter.patch: exit 1, PATCH FAIL: 9416 registers and 54 outputs over 16384 random patterns, 1 differences

The spare check ran on the base without a patch and on the patched DEF with the trial patch. The
second counts 3 spares used (``flop0``, ``inv0`` and ``inv1`` of x8y2) and passes. The patched DEF
without the patch fails, as it must, on the connected spares that no patch names.

::

   make check-spares PATCH= SPARE_DEF=build/base/tjd.def
   make check-spares-cases PATCH= SPARE_DEF=build/base/tjd.def
   make spare-report PATCH= SPARE_DEF=build/base/tjd.def
   make check-spares PATCH=eco/trial.patch SPARE_DEF=build/metal_eco/trial/tjd.def METAL_ECO_BASE=build/base/tjd.def
   make check-spares-cases PATCH=eco/trial.patch SPARE_DEF=build/metal_eco/trial/tjd.def METAL_ECO_BASE=build/base/tjd.def

The scan shift check of ``metal-eco-owncheck`` read the flow's scan chains, which a copied base
does not have, and would have rebuilt the flow for them. It now takes the chains beside the base.

::

   make scan-shift PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def \
       SCAN_NETLIST=build/metal_eco/trial/tjd.v SCAN_CHAINS=build/base/scan_chains.txt \
       OWNCHECK=build/metal_eco/trial/owncheck

   SCAN SHIFT PASS: 16 chains of 100 to 629 flops, 11634 bits compared

Its clock check reads the parasitics of a whole sign-off run, which was not made, so we ran the same
check on the stage's own extraction. The clone hangs on the register's own leaf, and the insertion
delay and port boundary are met at every corner.

::

   make clock-insertion PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def \
       CLOCK_INPUT_DEF=build/metal_eco/trial/tjd.def CLOCK_INPUT_SPEF=build/metal_eco/trial/tjd.spef \
       OWNCHECK=build/metal_eco/trial/owncheck

   CLOCK INSERTION PASS: core_clk 325.1 to 339.9 ps within 320 to 350 ps
   PORT BOUNDARY PASS at SS
   PORT BOUNDARY PASS at FF
   PORT BOUNDARY PASS at TT

``make patch-picture PATCH=eco/trial.patch METAL_ECO_BASE=build/base/tjd.def PATCH_PICTURE_AREA="150
40 175 65"`` drew the patch's spares and nets, which the record does not keep.

Sign-off
--------

``signoff/tjd_trial.toml`` has the block's 850 MHz limits, modes and exceptions, the patched layout,
and a ``[frozen]`` table that starts from ``build/base/tjd.def`` and keeps the base layers, pins, pin
order, outline, clock tree and the 14 layers that the stage reports unchanged. Only three checks
were run, because a whole sign-off was running on the machine.

::

   signoff run signoff/tjd_trial.toml --only equiv,frozen,routing -j 4 --out build/signoff/trial

   PASS  frozen       19 of 19 items passed, 202 s
   PASS  routing      6 of 6 items passed, 542 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  equiv        6 of 6 items passed, 591 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   SIGNOFF PARTIAL tjd_trial (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``frozen`` found 0 cells added, removed, resized or moved and 7 nets rerouted. ``routing`` found no
open among 67,998 signal nets, no short and no violation. ``equiv`` proved 9,495 registers' next
states, 38 outputs and 587 macro inputs equal to the synthesized netlist.

What failed or went unchecked
-----------------------------

- The trial is not signed off. Every other check of the command (slack, electrical, antennas, DRC,
  LVS, power, IR and the record among them) was not run, and ``make metal-eco-signoff`` was not run.
- ``make metal-eco-owncheck`` was not run as a whole. Its scan shift check ran as above, and its
  clock check on the stage's extraction rather than on sign-off's.
- The stage's timing and the path runs use the 950 MHz constraints, and the trial's configuration
  the 850 MHz limits. Neither grade's slack was judged by sign-off.
- ``eco-verify`` simulates random patterns and proves nothing. Sign-off's ``equiv`` is the proof.
- ``make check-spares`` on the patched DEF was first given without ``METAL_ECO_BASE``. The patched
  DEF then depended on the flow's final DEF, so make built the whole flow in the working build and
  redid the trial on it. That layout was byte for byte the copy in ``build/base`` (DEF and netlist),
  and the patched DEF that sign-off read has the same SHA-256 as the one built on the copy. Both spare
  checks of the patched DEF were then run again as listed above. Any target that reads
  ``build/metal_eco/NAME`` must get ``METAL_ECO_BASE`` too, or make builds the flow's layout as the
  base.
