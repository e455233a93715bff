The flush-cut patch on the release 1.2 base
===========================================

``eco/flush_cut.patch`` makes the change of function of release 1.3 (``STATUS.FLUSH_CUT`` and ID
version 0x02, specification section Flush cut short) on the routed base of release 1.2, in metal
and vias. This is its first layout, which is also the released one: no revision of the patch was
needed.

The changed cone
----------------

``scripts/eco_cone.py compare`` simulates the synthesized netlists of release 1.2 and of the changed
RTL over the same 16,384 random patterns, with registers paired by name, and lists every register
whose next state or clock enable differs::

    next state   u_cdc.hold_rdata[3]
    next state   u_cdc.hold_rdata[8]
    next state   u_cdc.hold_rdata[9]
    added        u_regs.flush_cut_seen
    4 of 9416 registers changed

Bits 8 and 9 carry the new version, bit 3 the new STATUS bit, and ``flush_cut_seen`` is the sticky
register. No output changes. The new register's cone reaches back to nets that the base already
has (``real_now``, ``flushing``, the core reset, the inverted ``done`` and write flag, the word
address bits and the ``since_real`` bits), and ``gap_reached`` is split in the base: two nets
compare the low bits, and ``idle[8] & ~fill_gap[8]`` is folded into the budget term. The patch
rebuilds it with one AO22 from those nets.

For each changed read bit, ``eco_cone.py points`` looks for a gate input in the base's cone where
combining the net with the difference gives the new next state, on a net routed no higher than a
given layer:

.. list-table::
   :header-rows: 1

   * - Register
     - Points up to M3
     - Taken
   * - ``hold_rdata[3]``
     - 18
     - ``remap3561`` input ``_052453_``, or with the STATUS word and the sticky bit
   * - ``hold_rdata[8]``
     - 13
     - ``_093429_`` input ``_052246_``, and with the inverted word 0
   * - ``hold_rdata[9]``
     - 0 (1 up to M4)
     - ``_093437_`` input ``_052320_`` (M4), and with the inverted word 0

The one net of the base that is word 0 (``_051977_``, inverted) is routed up to M6, so the patch
decodes the word address again from ``reg_address`` bits beside the registers. Bit 9 has no point
below M4, which is why M4 and V3 change.

The patch
---------

24 spares from eight clusters, each the nearest to the logic that it joins: ten in ``x6y1`` beside
the input stage (the sticky flop ``spare_x6y1_flop0`` among them, which keeps its clock leaf, scan
input and place in chain 12), two in ``x6y0``, three in ``x7y1``, four in ``x6y2`` and two in ``x7y2``
for the address decode, and one each in ``x3y2``, ``x4y1`` and ``x4y2`` beside the read mux. Every
net that the patch joins is routed on M1 to M3 in the base, except ``_052320_``.

``make metal-eco`` applied it to the rebuilt base, held 66,237 nets as special wiring and routed
the 65 touched nets (23 of them new) on M2 and M3 with no violation, in 96 s (route 10 s, check
11 s). ``make eco-verify`` found every register and output of the synthesized changed RTL equal
over 16,384 random patterns, and the patch without its bit-9 change failed on ``hold_rdata[9]``.

::

    layers with changed shapes: M1 V1 M2 V2 M3 V3 M4
    layers unchanged: V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
    routing violations on touched nets: 0
    opens on touched nets: 0
    antenna violations on touched nets: 0

.. image:: flush_cut_patch.png
   :alt: the east half of the core from 60 to 150 um and 0 to 60 um, with the nets of the patch highlighted from the input stage and register block in the east to the read mux west of the zone table

The picture (``make patch-picture``) shows the nets that the patch touched. The long run to the
west carries the STATUS bit and the inverted word 0 to the read mux.

M1 to M3 and V1 and V2 change because the touched nets are rerouted there, V3 and M4 because the
old wire of ``_052320_`` went up to M4. V0 and every layer from V4 up keep the base's shapes.

Timing
------

``make metal-eco`` times the worst path through each touched net with the stage's extraction, one
timer session per mode and corner (``paths.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func SS setup (ps)
     - func FF hold (ps)
     - shift SS setup (ps)
     - shift FF hold (ps)
   * - ``u_cdc.hold_rdata[3]``
     - +167.4
     - +133.5
     -
     -
   * - ``u_cdc.hold_rdata[8]``
     - +186.9
     - +106.8
     -
     -
   * - ``u_cdc.hold_rdata[9]``
     - +244.6
     - +83.6
     -
     -
   * - ``spare_x6y1_flop0`` (sticky bit)
     - +271.4
     - +51.4
     - +5,625.8
     - +51.4
   * - worst through any touched net
     - +167.4
     - +30.2
     - +5,549.8
     - +36.3

In shift mode the worst paths through the read-mux nets end at other registers, so the read bits
have no figure of their own there. Every new path meets with margin, so no other choice of spares
was tried. The layout's worst slack stays at the base's (setup +75.0 ps at SS and hold +17.2 ps at
FF on the flow's extraction), and the core clock sinks read 325.2 to 340.0 ps against the base's
325.1 to 340.0.

Sign-off, first look
--------------------

``signoff run signoff/tjd.toml --only lock,equiv,rtl,frozen`` on this layout, before the bench was
changed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 220 s

``equiv`` proved every point of the patched layout against the synthesized changed RTL in 220 s,
against 351 s for the unchanged netlist of release 1.2, so the configuration's patience of 3 stays.
The run was stopped during ``rtl`` to make room for the whole run (record "Release 1.3").
