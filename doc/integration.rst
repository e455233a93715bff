Stonechat-TJD integration notes
===============================

``tjd`` is a hard block of about 177 x 137 um on ASAP7, one per actuator in the drive SoC. It
takes two equalized samples per core cycle from the equalizer on its west edge and returns two
decided bits per core cycle to the ECC front end on its east edge. Configuration arrives over an
AHB-Lite slave on the fabric clock at the south edge, next to both clocks and both resets. These
notes give the chip team what it needs to place, connect and time the block. Ports and registers
are specified in the Stonechat-TJD interface specification, and function in the Stonechat-TJD
specification.

Sample stream
-------------

The detector treats the samples as one continuous track, and the tail of a read is decided together
with the next read's first steps if they arrive before the flush has completed. Between two reads
that do not continue the track (a jump between tracks, for example) the equalizer must therefore
leave ``smp_valid`` low for at least ``CTRL.FILL_GAP`` + 522 core cycles (778 at the reset value), so
that the flush completes and the next read starts from equal path metrics (review finding DR29).

From version 0x02 (``ID`` 0x544A0210) the block records a break of this rule that it can see.
``STATUS.FLUSH_CUT`` (bit 3) is set when a real step arrives after a gap of at least ``FILL_GAP``
idle cycles, once fill has started and before the flush has completed. At the reset value that is a
step in cycles 258 to 778 after the last real step. Firmware should read ``STATUS`` after each read
that ends a track, since the read returns the bit and clears it. A set bit means that the last
steps of the read before the cut and the first steps of the read that cut it may be misdecided, if
the new samples came from another track, and firmware then retries or marks both reads. A jump
after a shorter gap leaves the bit clear, because the block cannot tell it from a pause within a
stream (Stonechat-TJD specification, section Flush cut short).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Uncertainty (setup, hold)
   * - core_clk
     - core_clk
     - 1.176 ns (850 MHz grade), 1.052 ns (950 MHz grade)
     - 10 ns
     - 35 ps, 10 ps
   * - hclk
     - hclk
     - 2.5 ns
     - 10 ns
     - 75 ps, 10 ps

From release 2.0 one layout serves two speed grades (specification, section Speed grades). The
drive SoC clocks the core at 850 MHz and times the block with ``tjd_func.sdc``. Its 950 MHz
derivative times it with ``tjd_func_950.sdc``. Both SoCs use ``tjd_shift.sdc`` for scan shift, the
same timing models, netlist, parasitics, abstract and GDS, and every budget below in picoseconds.

The two clocks are asynchronous to each other. Every crossing inside the block is a qualified
4-phase handshake or a two-flop synchronizer, so the chip needs no relation between them. The
core clock enters at the middle of the south edge.

Each crossing, and the path from ``core_rst_n``, keeps a bound of one core period
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), which follows the mode's
core period:

.. list-table::
   :header-rows: 1

   * - Grade
     - Functional mode
     - Shift mode
   * - 850 MHz (``tjd_func.sdc``, ``tjd_shift.sdc``)
     - 1.176 ns
     - 1.176 ns
   * - 950 MHz (``tjd_func_950.sdc``, ``tjd_shift.sdc``)
     - 1.052 ns
     - 1.176 ns

Shift mode keeps the 850 MHz bound in both grades, since scan shift is the same in both. Sign-off's
report of the 950 MHz configuration gives ``max_delays_ns`` 2.228, where the 850 MHz one gives
1.176: its per-mode timing tables hold the three bounds at 1.052 ns in functional mode and at
1.176 ns in shift mode, and the figure is the two distinct values added together (1.052 + 1.176),
not a bound that any path is held to. At 850 MHz both modes hold 1.176 ns, and the figure is that
one value.

The core clock tree is built to a band of 320 to 350 ps of insertion delay at the slow corner,
not to its minimum. The equalizer and the ECC front end hang off the same root at a depth of
350 ps, and the band keeps the block's registers close to theirs. The SRAM clock pins sit on the
register tree inside the same band, each behind its own clock gate, which the macro's chip enable
opens.

We also time the ``smp_`` and ``dec_`` ports in our own clock check as they meet at the chip
boundary. The equalizer's launch and the ECC front end's capture are placed on a clock at the
neighbours' depth, while this block's registers keep their propagated arrival and the port delays
keep their functional values. At the slow corner that depth is 350 ps. At the fast and typical
corners it is 350 ps times the ratio of this block's mean arrival at that corner to its mean
arrival at the slow corner (both as sign-off counts them), because the neighbours' trees use the
same approved clock cells from the same root. The depth carries no derate and earns no common-path
credit. The check fails on negative setup or hold slack in either group at any corner, and ``make
clock-insertion`` writes the worst path of each group and corner to
``build/owncheck/clock/port_boundary.rpt``. A worst slack is also the margin by which the
neighbours may sit deeper (sample setup, decision hold) or shallower (sample hold, decision setup)
than assumed.

Resets
------

- ``core_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer on core_clk.
  Assertion and release each take two core_clk edges. Samples are ignored until the
  synchronized release, and ``dec_valid`` is low until then.
- ``ahb_hresetn`` is synchronous to hclk and timed like the other AHB inputs. A transfer in the
  first hclk cycle after it rises is served.
- Either reset may be asserted alone. While the core is in reset, and for 16 core cycles after
  its release plus two hclk cycles of synchronization, the AHB side answers ERROR to every
  transfer. The detector keeps running through an AHB reset.

The outcome of each reset during traffic is specified in the Stonechat-TJD specification,
section Clocks and resets.

Port budgets
------------

Every budget counts from the block's mean clock arrival at its registers, not from the clock
port. Inputs are driven by a BUFx2 (the clocks by a BUFx4), and outputs see 5 fF, except the
``dec_`` outputs, which see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Budget (func)
     - Budget (shift)
   * - smp_valid, smp_sector_start, smp_sample0, smp_sample1, smp_zone
     - west
     - core_clk
     - 530 ps input delay
     - 4 ns input delay
   * - dec_valid, dec_sector_start, dec_bits
     - east
     - core_clk
     - 650 ps output delay
     - 4 ns output delay
   * - ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - south
     - hclk
     - 1.25 ns input delay
     - 4 ns input delay
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - south
     - hclk
     - 1.25 ns output delay
     - 4 ns output delay
   * - scan_en, scan_in[14:0], scan_out[14:0]
     - north
     - core_clk
     - 40% of the period (470.4 ps at 850 MHz, 420.8 ps at 950 MHz)
     - 4 ns
   * - scan_in[15], scan_out[15]
     - north
     - hclk
     - 1 ns
     - 4 ns
   * - core_rst_n
     - south
     - none
     - at most one core period to the synchronizer, no hold check
     - same

The neighbours are clocked at 350 ps while the budgets count from the block's mean arrival,
which lies below that. The difference moves the budget between the two sides of each interface.
With the mean arrival at the bottom of the band (320 ps), for example:

- The equalizer launches 30 ps after the block's registers, so its own clock-to-output and wire
  to the west pins must fit in 500 ps for the 530 ps budget to hold.
- The ECC front end captures 30 ps after the block's registers. Its setup gains 30 ps and its
  hold loses 30 ps against the 650 ps budget.

The measured mean arrivals of the delivered layout stand in the first lines of each hand-off SDC.
The current routed layout gave these figures in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk mean arrival
     - hclk mean arrival
     - Worst clock-to-output of the model
   * - slow
     - 316.7 ps
     - 129.8 ps
     - 554.6 ps
   * - typical
     - not resolved
     - not resolved
     - 381.1 ps
   * - fast
     - 168.9 ps
     - 69.2 ps
     - 283.6 ps

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Both are pins on M9 straps of 1.6 um at a 20 um
pitch, running north to south over the core, and the chip's grid must land on them from
above. The block's grid is sized for a static drop of 3% per rail measured from these pins, with
each SRAM taken at 1.2 mW at 850 MHz and 1.35 mW at 950 MHz. The chip's own drop down to the pins adds to the block's, so the chip
grid must stay within what remains of the supply tolerance. The SRAM power rests on the
macros' typical-only views and on the 1.2 mW per macro that sign-off adds from the requirements, so
the block's drop figure is an estimate.

Hand-off views
--------------

``make handoff`` builds every view from the routed layout into ``build/handoff/``, and
``make check-handoff`` reads them back. The LEF abstract and the three timing models are also
committed in ``views/``, where ``make views`` copies them. Every sign-off run compares the
committed copies with the views just built and fails when they differ, so they are refreshed and
committed after each change of the layout.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - tjd.gds
     - Layout, as merged by the flow's finish stage
   * - tjd.lef
     - Abstract with the block's size, every port as a pin on its edge, and the supply pins on M9
   * - tjd.v
     - Netlist without tap, fill and decap cells, for timing and simulation
   * - tjd_power.v
     - Netlist with ``VDD`` and ``VSS`` ports and every cell connected to them, for LVS and power
   * - tjd_ss.lib, tjd_tt.lib, tjd_ff.lib
     - Timing model per corner (slow, typical, fast)
   * - tjd_ss.spef, tjd_tt.spef, tjd_ff.spef
     - Parasitics per corner
   * - tjd_func.sdc, tjd_func_950.sdc, tjd_shift.sdc
     - Constraints per mode and grade (func at 850 MHz, func at 950 MHz, shift), with the port
       budgets as plain numbers

We deliver the constraints as an integrator reads them, self-contained and in plain numbers. The
committed constraints count each port delay from the clock arrival at the register nearest the
block's mean arrival, through a command of the sign-off timer that a chip flow does not have. The
hand-off SDC counts the same delays from the clock port. An input delay grows by that register's arrival, and
an output delay shrinks by it. The ``-max`` delays take the late arrival at the slow corner and the
``-min`` delays the early arrival at the fast corner, derate included, because setup binds at the
slow corner and hold at the fast one. Each corner is resolved in a session of its own on sign-off's
timer, so every port path keeps the slack that the committed constraints give it at that corner
on the hand-off parasitics. The first lines of each file give the mean arrivals and the reference
registers with their arrivals. Driving cells name no library, so each corner uses its own.

We resolve the delays on OpenSTA rather than on the router's timer. In the shift mode the two
timers found different mean arrivals of core_clk on a routed layout of this block (307.0 and
299.6 ps at the slow corner), so they picked reference registers 7.7 ps apart.

Notes on the other views:

- The timing models serve both grades. Written from either grade's functional constraints, each
  of the three came out the same line for line on the release 2.0 layout, because an arc's delay
  does not depend on the period.
- Each timing model is written in a session of its own with only its corner loaded. With several
  corners loaded, the fast model would carry the slow clock-to-output delays and hide hold misses
  at the chip.
- The models are written without port driving cells, whose delay would otherwise enter every arc,
  and with ``scan_en`` and the unused spare flops' outputs free, so that they hold the arcs of both
  modes. A scan chain can end on a spare flop (chain 15 does on release 2.3). Their arcs include the
  block's own clock tree, which the timer leaves out while the chip's clocks are ideal.
- ``ahb_htrans[0]`` drives nothing, because IDLE and BUSY, like NONSEQ and SEQ, differ only in
  bit 1. Its pin has no arc in the models.
- The platform's extraction rules hold one process corner, so the three SPEF files carry the same
  resistance and capacitance. The corners differ in the cells only.
- The technology LEF gives the via layers no resistance, so the platform's via resistances are set
  before extraction. The router's extraction still finds more wire capacitance than sign-off's
  own extraction of the same layout (57.9 against 52.3 pF in total on release 1.2), so the SPEF
  and the models are somewhat slower than the layout that sign-off times.
- The abstract closes every layer that the block uses over its whole area. The chip routes no
  signal across the block.

The check fails unless every view reads back and matches the layout:

- The LEF has the die's size, every port of the netlist as a pin on its side, and both supplies
  on M9.
- Each model reads in OpenSTA with an arc at every used port, and the worst clock-to-output delay
  falls from the slow to the typical to the fast model.
- The netlist and each SPEF read back together with every net that has a load annotated.
- Each hand-off SDC gives every port path the slack of the committed constraints within 0.5 ps,
  for setup at the slow corner and hold at the fast one.

Seven bad cases derived from the views must each fail the check: a pin removed, a pin moved, a
wrong size, a pin's arcs removed, the slow model passed as the fast one, a net's parasitics
removed, and a port delay moved by 50 ps.

Metal-only fixes
----------------

From release 1.2 the block carries spare cells, and a fix of its function after the base masks are
made is a metal-only ECO (specification, section Metal-only fixes). Such a fix keeps the outline,
the pins, the LEF abstract and the base layers. It comes with its own netlist, GDS, timing models,
SPEF and SDC, built from the patched layout by ``make handoff``, and names the metal and via masks
that it changed. The chip's timing must then be run again on the new models.

Release 1.3 is the first such fix. It adds ``STATUS.FLUSH_CUT`` on 24 spare cells and changes the
M1 to M4 and V1 to V3 masks. Every other mask, the pins and the LEF abstract are those of release
1.2. A chip that has taped out release 1.2's base masks takes release 1.3 with the new metal masks,
the new timing models and the new netlist, and its floorplan stays as it is.

Release 2.0 is a new layout of every mask with its own spare clusters. Its outline, pins and
abstract are those of release 1.0, so a chip moves to it with a full mask set and its floorplan
unchanged. The same holds for release 2.1 (a new clock tree and routing on release 2.0's
placement), for release 2.2, which is release 2.1's layout, and for release 2.3, a new layout of
every mask from its own RTL.

Equivalence
-----------

From release 2.0 the layout is again built from the RTL by the flow, and three steps share the
proof of its function:

- Sign-off's equiv check proves the netlist of the routed layout equal to the netlist that
  synthesis makes from the RTL, register by register, and fails on any point that it does not
  decide. Each grade's configuration runs it on the same layout.
- Sign-off's RTL check compares the same netlist with the RTL directly, by proof where it can and
  over random cycles for the rest.
- ``make equivalence`` proves a netlist equal to the RTL with the synthesis stages as hints. CI
  runs it on the placed netlist of the flow, and ``make signoff`` on the synthesized netlist.

Release 1.3 was a patched base, whose proof was sign-off's equiv check of the patched layout
against the synthesized changed RTL. ``make eco-verify`` compares a patched netlist with the
synthesized netlist over random patterns, as a quick check while a patch is written. It proves
nothing.

The sign-off RTL check leaves some of its compare points to random cycles, 912 of 28,949 on release
1.2. In the run of record "Compare points of the RTL check" it left 909 of 26,368, and we found them
in three groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Cause
   * - ``u_bmu.g_slice[*].u_slice.g_lane[*].scaled[14:1]``
     - 896
     - Synthesis builds each 10 x 8 weight product from radix-4 digits, while the check reads the
       RTL product as rows of AND gates. The two forms share no inner signal, so the check's solver
       must prove every bit whole and gives up at its conflict limit. Only bit 0 is proved.
   * - ``u_adapt.square0[11:7]``, ``u_adapt.square1[11:8]``
     - 9
     - The squares of the error stage have seven inputs each and are proved at once when cut out
       alone. They fall to the effort limit of the whole-design run.
   * - ``u_cdc.hold_rdata``, ``u_traceback.reversal_out``, ``u_adapt.g_work[*].value[3]``
     - 4
     - Single bits of wide read selects and of the variance update, also at the effort limit.
       Which bits they are changes from one netlist to the next.

No synthesis setting removes them. The form of a product follows timing and area alone, and it
stayed radix 4 at every goal, effort and clock that we tried. Keeping the branch-metric slice and
the adaptation unit as hierarchy costs 7.5% more cells and leaves 909 points, and provable rewrites
leave 911 (record "Compare points of the RTL check"). We list none of these registers as retimed in
the sign-off configuration, because synthesis moves no register and such an entry would only leave
more of the design to the random cycles.

Estimates
---------

The SRAM timing views are typical only. They carry a 10% derate at every corner, and every figure
that rests on them is an estimate:

- The block's internal setup and hold slack on every path to or from a macro.
- The clock arrival at the seven SRAM clock pins.
- The static IR drop, which assumes 1.2 mW per SRAM.

The port arcs of the timing models start and end at registers and pass through no macro.
