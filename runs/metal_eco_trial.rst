Trial of the metal-only ECO stage
=================================

The metal-only ECO stage (specification, section Metal-only fixes) was tried on the base layout of
release 1.2 with ``eco/trial.patch``, a patch that keeps the function, and the patched layout was
signed off with its own configuration, ``signoff/tjd_trial.toml``, whose ``[frozen]`` table starts
from the base's final DEF. The trial is not released.

The patch
---------

Both changes take their spares from cluster x6y1, near the input unit's idle counter, where the
register's and the loads' nets stay on M1 to M3:

- Register ``u_input.idle[3]`` is cloned onto ``spare_x6y1_flop0``. Both hang on the same clock leaf
  and neither has a clock gate, so only D and QN change: the clone's D joins the register's D, and
  the clone takes the load ``_062048_/A``. The register keeps ``_087423_/B3`` and its scan link, and
  the clone stays on its chain.
- The load ``_076276_/B`` of net ``_014862_`` is driven through ``spare_x6y1_inv0`` and
  ``spare_x6y1_inv1`` in series.

``make metal-eco`` applied it, held 66,274 nets as special wiring, routed the seven touched nets
(five whose pins changed, two new) on M2 and M3, spliced them into a copy of the base DEF and wrote
the netlist and the GDS, in 114 s (route 12 s, check 12 s, the GDS most of the rest). Every line of
the patched DEF outside the touched nets' entries is that of the base.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Layers before
     - Layers after
   * - ``_007509_`` (register's QN)
     - 3
     - M1 M2 M3
     - M1 M2 M3
   * - ``_014862_``
     - 3
     - M1 M2 M3
     - M1 M2 M3
   * - ``_045286_`` (register's D)
     - 3
     - M1 M2
     - M1 M2 M3
   * - ``scan_link_56418`` (clone's QN)
     - 3
     - M1 M2 M3
     - M1 M2 M3
   * - ``spare_x6y1_tie_low0``
     - 11
     - M1 M2 M3
     - M1 M2 M3
   * - ``spare_x6y1_inv0_y``, ``spare_x6y1_inv1_y``
     - 2, 2
     - new
     - M1 M2, M1 M2 M3

Masks that changed: M1, V1, M2, V2 and M3. Every other metal and via layer (V0, V3 to V9, M4 to
M9) is unchanged, and so are the base layers: no cell was added, removed, resized or moved, and the
fill is the base's.

Sign-off
--------

``make metal-eco-signoff`` (the trial's whole sign-off with ``--record``, then the scan shift and
clock checks on the patched layout). The first whole run, without ``--record``, passed every check
but ``record``, which wants the configuration's row in ``runs/signoff.csv``; the run with
``--record`` wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Trial
   * - Verdict
     - SIGNOFF PASS (release run)
     - SIGNOFF PASS
   * - ``frozen``
     -
     - 19 of 19: base layers, pins, pin order, outline, clock tree and the 14 layers above, 7 nets
       rerouted, 0 cells added, removed, resized or moved
   * - ``equiv``, ``rtl``
     - pass
     - pass, with the unchanged synthesized netlist and RTL
   * - Setup, func SS (ps)
     - +84.0
     - +84.0
   * - Hold, func FF (ps)
     - +16.3
     - +16.8
   * - Setup on the re-driven path, flow extraction (ps)
     - +528.8 (as before the patch)
     - +502.8
   * - Insertion delay, sign-off extraction (ps)
     - 325.1 to 342.0
     - 325.1 to 342.0, port boundary met at SS, FF and TT
   * - Scan shift, 16 chains
     - pass
     - pass (11,635 bits, the clone on its chain)
   * - Power of the workload (mW)
     - 36.96
     - 36.96

The clone hangs on the register's own leaf, so the clock tree and its arrivals are unchanged.

What the stage could not do
---------------------------

- It reroutes a touched net in full. A long net that only gains a pin loses its wire on the upper
  layers, and those layers then change. A first choice of register, with a 17-pin data net that
  reached M7, would have changed M1 to M7; the router rerouted any net with wire above its top layer,
  and keeping the old wire on a holder net made it an obstacle with 37 shorts. A fix should therefore
  take its loads and enables from short nets, or accept the layers that the report names.
- It repairs nothing: setup, hold, slew and antennas are reported, and a fix that breaks one is
  changed by hand.
- Shorts on the touched nets rest on the router's own report, which was empty; opens are checked
  separately, by shape.
- Our own equivalence step, which proves the placed netlist against the RTL in CI, did not decide
  the patched netlist within its 25-minute budget (the clone gives it a register without a partner).
  A second try in the checker's mode that allows copied registers, without the reset sequence that
  mode refuses, ended the same way after 12 minutes. Sign-off's ``equiv`` and ``rtl`` checks proved
  the patched netlist, and the trial rests on them.
- The first trial patch cloned a register of a gated bank and gave the spare clock gate its
  enable. On this base the spare flops hang on the tree, not behind the spare gate, so that clone
  would not have been gated; the patch was replaced before any sign-off run.

During its development the stage was tried on the release 1.1 layout with three swaps of like pins:
six nets rerouted on M2 and M3, setup and insertion unchanged, every other net's entry identical to
the base, and sign-off's ``frozen`` check agreed with the stage's list of changed layers.
