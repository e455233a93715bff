Compare points of the RTL check
===============================

The whole sign-off run passed the RTL check with a note::

    note: not a full proof: 909 of 26368 compare points rest on 20000 random cycles
    (u_adapt.g_work[0].value[3], u_adapt.square0[10], u_adapt.square0[11] and 906 more)

We looked for the registers behind these points and for a synthesis setting that would let the check
prove them. Each trial synthesized the RTL of ``bb47fb5`` on four threads with the project's
synthesis script, changed only in the setting named below. The RTL check then ran alone on the
netlist after the floorplan stage, which adds only taps, pins and macro places. The present settings
gave the same netlist as the signed-off run, byte for byte, and 909 points in the same groups.

Cause
-----

896 points are bits 1 to 14 of ``scaled`` in all 64 lanes of the branch-metric unit, the weight
product ``square * slice_weight`` of 10 x 8 bits. The synthesis estimate report lists every one of
these products as built from radix-4 digits (log excerpt ``tools/synth_log.txt``).

The check reads the RTL product as rows of AND gates summed in a tree. One lane cut out of the
netlist, with its 18 register inputs, left 9 of its 15 bits undecided under the check's conflict
limit of 3,000. The RTL product against a second build of the same AND rows was proved whole, and
against a radix-4 build of the same product left 10 bits undecided. The form alone decides it.

The other 13 points are single bits: the squares ``u_adapt.square0[11:7]`` and
``u_adapt.square1[11:8]``, and bits of ``u_cdc.hold_rdata``, ``u_traceback.reversal_out`` and
``u_adapt.g_work[*].value[3]``. The square cone has seven inputs and was proved at once when cut out
alone. Which of these bits the whole run leaves open moves between netlists of the same RTL.

Settings tried
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Points on random cycles
     - Cells
     - Area with SRAMs (um2)
     - Slack by the synthesis layout estimate (ps)
   * - Present (registers kept, same polarity)
     - 909
     - 46,107
     - 11,235.1
     - +8
   * - Present, with only provable rewrites
     - 911
     - 46,403 (+0.6%)
     - 11,248.9
     - +2
   * - Present, with the branch-metric slice and adaptation kept as hierarchy
     - 909
     - 49,553 (+7.5%)
     - 11,473.9
     - +3

Provable rewrites kept every product in radix 4, gave two more points and took 6 ps of slack.
Keeping the two modules as hierarchy kept radix 4 as well and left 909 points, for 7.5% more cells,
where we would spend at most about 3% on a proof. Both trials left the same 896 product bits and
moved only the single bits, among them ``u_branch.g_state[*].difference[58]``, which the present
netlist proves. A standalone lane of the same product stayed radix 4 at periods of 600, 1,176 and
3,000 ps, for the area and balanced goals, at the lowest and high efforts, and with provable
rewrites. No setting of synthesis picks the form of a product, so we keep the present settings.

Not checked
-----------

- The trials ran the RTL check on the synthesized netlist, not on a routed one. The signed-off
  routed netlist gave the same groups.
- The 896 product points and the 13 others rest on the random cycles in the sign-off run. The
  equivalence step proves the whole netlist with the synthesis stages as hints (EQUIVALENT in 36 s
  on the present netlist).
