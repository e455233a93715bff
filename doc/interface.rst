Stonechat-TJD interface specification
=====================================

This note specifies what is seen at the ports and registers of ``tjd``, fully enough to verify
the block from it. Function and timing in steps are in the Stonechat-TJD specification.

Ports
-----

Budgets are the delays outside the block, counted from this block's mean clock arrival at its
registers. Every input is driven by a BUFx2 (the clocks by a BUFx4) and every output sees 5 fF
(``dec_`` outputs 10 fF).

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Direction
     - Width
     - Clock
     - Budget
   * - core_clk
     - south
     - in
     - 1
     - (clock)
     - 1.176 ns period
   * - core_rst_n
     - south
     - in
     - 1
     - asynchronous
     - bounded by a maximum delay
   * - hclk
     - south
     - in
     - 1
     - (clock)
     - 2.5 ns period
   * - smp_valid, smp_sector_start
     - west
     - in
     - 1
     - core_clk
     - 530 ps input delay
   * - smp_sample0, smp_sample1
     - west
     - in
     - 6
     - core_clk
     - 530 ps input delay
   * - smp_zone
     - west
     - in
     - 6
     - core_clk
     - 530 ps input delay
   * - dec_valid, dec_sector_start
     - east
     - out
     - 1
     - core_clk
     - 650 ps output delay
   * - dec_bits
     - east
     - out
     - 2
     - core_clk
     - 650 ps output delay
   * - ahb_hresetn
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input delay
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input delay
   * - ahb_haddr
     - south
     - in
     - 12
     - hclk
     - 1.25 ns input delay
   * - ahb_htrans
     - south
     - in
     - 2
     - hclk
     - 1.25 ns input delay
   * - ahb_hsize
     - south
     - in
     - 3
     - hclk
     - 1.25 ns input delay
   * - ahb_hwdata
     - south
     - in
     - 32
     - hclk
     - 1.25 ns input delay
   * - ahb_hreadyout, ahb_hresp
     - south
     - out
     - 1
     - hclk
     - 1.25 ns output delay
   * - ahb_hrdata
     - south
     - out
     - 32
     - hclk
     - 1.25 ns output delay
   * - scan_en
     - north
     - in
     - 1
     - (static in func)
     - 4 ns in shift
   * - scan_in
     - north
     - in
     - 16
     - core_clk, hclk (chain 15)
     - 4 ns in shift
   * - scan_out
     - north
     - out
     - 16
     - core_clk, hclk (chain 15)
     - 4 ns in shift

Sample input
~~~~~~~~~~~~

Samples are two's complement. A step is taken in every core cycle with ``smp_valid`` high while
``CTRL.ENABLE`` is 1 and the core is out of reset. There is no backpressure. ``smp_zone`` is sampled
only in a cycle with ``smp_sector_start`` and ``smp_valid`` high. ``smp_sector_start`` marks the first
step of a sector.

Decision output
~~~~~~~~~~~~~~~

``dec_valid`` is high for one cycle per real step, in step order. ``dec_bits[0]`` is the decision for
``smp_sample0`` of that step and ``dec_bits[1]`` for ``smp_sample1``. ``dec_sector_start`` is high with
the bits of a step that carried ``smp_sector_start``. On a gapless stream the decision of a step is on
the pins a fixed number of cycles after its samples were (``512 + P``, see the specification's section
Pipeline and latency). Gaps delay it as described in the specification's section Gaps and fill,
and fill bounds the latency at ``512 + P + 504`` cycles (1,028) for any pattern of gaps.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave takes 32-bit transfers (``HSIZE = 2``) to word-aligned addresses. A transfer is started by
``HSEL``, ``HTRANS[1]`` and ``HREADY`` high. Any other size, an unmapped address, an entry beyond the
pattern count and a write to a read-only register get an ERROR response (two cycles, ``HRESP`` high
with ``HREADYOUT`` low and then high) and have no effect. A legal transfer holds ``HREADYOUT`` low
until the core domain has acknowledged it, then gives OKAY, so every access takes several hclk cycles.
Burst types are accepted as single transfers, and ``BUSY`` and ``IDLE`` transfers get OKAY with no
effect. ``HRDATA`` is 0 except in the last cycle of a read.

Registers
---------

Offsets are byte addresses from the slave's base. ``P`` is the pattern count (32 with
``STATES = 16``, 16 with ``STATES = 8``).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x544A, [15:8] version 0x02, [7:0] STATES
     - 0x544A0210
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, [1] ADAPT_EN, [24:16] FILL_GAP
     - 0x01000001
   * - 0x008
     - ADAPT
     - RW
     - [2:0] MU, the adaptation step is MU + 1
     - 0x00000005
   * - 0x00C
     - STATUS
     - RO
     - [0] zone loaded, [1] fill active (the core cycle before was a fill step), [2] zone change in
       flight, [3] FLUSH_CUT (sticky, cleared by the read that returns it), [13:8] current zone,
       [21:16] adapted zone
     - 0x00000000
   * - 0x010
     - ZT_CMD
     - RW
     - [5:0] ROW, [9:8] CMD (1 reads row ROW into ROWBUF, 2 writes ROWBUF into row ROW, 0 and 3 do
       nothing); reads return ROW with CMD 0
     - 0x00000000
   * - 0x020 to 0x03C
     - ROWBUF[0..7]
     - RW
     - word ``i`` holds the codes of patterns ``4i`` to ``4i + 3``, pattern ``4i + j`` in bits
       ``[8j+7:8j]``
     - 0x00000000
   * - 0x080 to 0x0FC
     - TARGET[0..P-1]
     - RW
     - [5:0] signed target of pattern ``p``; reads return it zero-extended
     - the specification's target defaults
   * - 0x100 to 0x17C
     - VAR[0..P-1]
     - RO
     - [19:0] working variance ``v[p]``
     - 0x00000400

Unused bits read 0 and ignore writes. A ``ZT_CMD`` write completes only after its zone-table
operation is done. A row write (CMD 2) into a row that the working set or the BMU set holds is also
loaded into that set at a later step, as described under `Collisions and ordering`_, and ``VAR``
reads return the previous working variances until then. With ``STATES = 8`` a row holds 16 codes in
its low 128 bits, and ROWBUF words 4 to 7 are written to the row's high half by CMD 2 and read back
by CMD 1, a write-back of the detector clears that half, and the detector never uses it. The zone
table is not initialized by reset, so every row that a sector will use must be written first. While
the input is idle, ``VAR`` does not yet show the updates of the last three real steps of a stream,
which complete with the next stream's first steps.

Collisions and ordering
-----------------------

Where two requests can meet on one address or resource, the outcome is as follows. For an AHB row
write (``ZT_CMD`` CMD 2), step ``n`` is the first step whose cycle follows the cycle in which the row
is written into the table. A step in that same cycle comes before the write. A free step for a
BMU-set load or a set reload is one in which no write-back is due (the third step after a zone change
reaches the adaptation, whether or not the write-back is made), no working-set load is issued, and no
detector read was issued in the step before.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB zone-table command against the detector's load or write-back
     - The detector's operation goes first, and the AHB command waits for a cycle in which the
       detector issues nothing. An AHB read of a row that the detector writes back sees either the
       old row or the written-back one. A row write always wins over the detector, as the rows
       below state.
   * - Two samples of one step on one variance (patterns 00000 and 11111)
     - One combined update of that entry.
   * - AHB row write into the row of the working set while it adapts, whatever ``CTRL.ADAPT_EN`` is
     - The working set reloads the row. Decided steps from step ``n`` to the reload read are not
       adapted, the read is issued at the first free step from ``n + 1`` on, and the set commits at
       the second step edge after the read with the round-robin restarted at pattern 0. The next
       write-back of the zone stores values adapted from the written row. If the zone's change
       reaches the adaptation before the reload read is issued, the next row applies instead. A reload
       due in the step of the arrival is still issued.
   * - AHB row write after a zone change has reached the adaptation and before its working-set
       load (or while adaptation is suspended), into the adapted zone's row
     - A write-back of that row not issued before step ``n`` is dropped, so the row keeps the written
       codes. There is no reload. The working-set load that ends the change reads the table, so it
       takes the written codes if it loads that zone again.
   * - AHB row write into the row of a set load already issued and not yet committed
     - The set commits the old row and then reloads the row as above. A set load that is not yet
       issued reads the written row.
   * - AHB row write into the current zone's row while a zone change is in flight
     - The BMU set reloads the row. Its read is issued at the first free step from ``n`` on and
       commits at the second step edge after it, with the round-robin restarted. The working-set load
       at the end of the change reads the written row.
   * - AHB row write into the current zone's row after the last change in flight has reached the
       adaptation and before its working-set load is read
     - The BMU set does not reload. The working-set load reads the written row, and until it commits
       the lookup serves the BMU set's earlier codes. The commit restarts the round-robin.
   * - AHB row write in the cycle of a sector start that changes the zone
     - The BMU-set load that the sector start requests reads the table later, so it takes the
       written row. A write into the outgoing zone's row reloads the working set while it adapts.
   * - AHB row write into an intermediate zone's row
     - Only the table changes once a newer zone change has replaced that zone in the BMU set, because
       intermediate zones are never loaded into the working set.
   * - AHB row write into a row that both sets hold
     - Both sets reload it, each by its own rule above. When both reads could be issued in one
       step, the working set's goes first.
   * - AHB row write in a gap
     - The table is written and the transfer ends OKAY as usual. The reloads wait for steps and
       follow the rules above, with ``n`` the first step after the gap.
   * - Zone change while the zone-table port is busy
     - The BMU-set load is issued at the first free step after the step of the change and commits at
       the second step edge after its read. Until then the lookup serves the previous contents of the
       BMU set. A working-set reload that could be issued in the same step goes first.
   * - Zone change 522 steps or fewer after the previous one
     - The branch-metric side switches at once. The adaptation writes back the zone it was adapting,
       pauses through the intermediate zones and resumes with the newest zone, whose row it loads.
   * - Target write in mid-traffic
     - Both copies change at once. The slices use the new target from the next step on. The
       adaptation scores the about 530 steps already decided with the old target against the new
       one.
   * - Fill against an arriving step
     - A cycle with a real step is never a fill step, and fill stops in that cycle.
   * - Core reset alone during a handshake
     - The outstanding transfer ends with ERROR. A write may or may not have taken effect before the
       reset and is reset with everything else. The request is never replayed after the reset.
   * - Core reset alone during a write or a read
     - As above. A read returns ERROR with ``HRDATA`` 0.
   * - AHB reset alone during a handshake, write or read
     - The transfer is abandoned. A write whose request the core had seen takes effect once and is
       never replayed. The detector keeps running.
   * - First cycle after an AHB reset
     - A transfer in the first hclk cycle with ``ahb_hresetn`` high is served normally.
   * - First cycle after a core reset
     - Samples are ignored until the synchronized release, two core cycles after ``core_rst_n``
       rises. AHB transfers get ERROR while the core-reset flag is up (at least 16 core cycles after
       the release plus two hclk cycles of synchronization), and are served normally after it.
