Stonechat-TJD design review
===========================

The plan was reviewed before design work by reviewers who had no part in it, each working concrete
failing cases through it. The table keeps each finding with its fix and the test or run that covers
it. DR14 and DR15 came from the bench, DR16 to DR19 from a second review of the plan, and DR20 to
DR29 from the review of the fill and zone-row change, DR30 to DR34 from the review of release 1.0,
DR38 to DR41 from the review of release 1.2, SG1 to SG8 from the review of the speed-grade plan,
DR42 and DR43 from the layout runs of release 2.0, DR44 to DR48 from the clock tree runs of
release 2.1, DR49 and DR50 from the bench runs of the reset rows of the collision table, and DR51
from a check of the lookup source around a working-set load.
Bench runs are named by their plusargs
(``test=NAME``), and the record of each layout run is in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With 256-step traceback blocks the gapless latency is about 1,033 cycles, and an 8-cycle gap or
       the idle wait before fill at a stream end pushes pending steps over 1,040 cycles. Only the
       gapless run would have shown the figure.
     - serious
     - Blocks of 128 steps (latency ``512 + P``, ``P`` is 12), ``FILL_GAP`` reset value 256 and at
       most 511, and every bench run prints its worst latency, so the latency goal covers gaps and
       stream ends. Several gaps each shorter than ``FILL_GAP`` still added up past the target (1,435
       cycles in the first gap run), so a fill budget now also starts fill once 504 idle cycles lie in
       the window of a pending step, which bounds the latency at 1,028 cycles for any gaps.
     - ``test=gaps_fill`` (gaps, fill, stream end, short ``FILL_GAP``, gaps that beat the old rule);
       model tests of the budget; ``FIGURE latency_cycles`` in every run
   * - DR2
     - A stored variance taken as the upper 8 bits of a 16-bit integer is always 0, and the integer
       update drifts down, so every pattern gets the same weight.
     - serious
     - Working variance in fixed point with 12 integer and 8 fraction bits, and an 8-bit floating code
       (4-bit exponent, 4-bit mantissa) in the zone table and the lookup.
     - model unit tests of the update and the code against a floating-point reference;
       ``test=workload`` (adaptation on, every variance read back); ``test=lookup`` (every code
       through the zone table and the lookup)
   * - DR3
     - Two in-order updates of one variance in one cycle (patterns 00000 and 11111) make a loop of
       two subtract-shift-add chains, longer than the cycle.
     - serious
     - One combined update per entry per step with the error terms formed ahead of the register, in
       the RTL and the model alike.
     - ``test=extremes`` (long runs of equal bits); slow-corner timing of the variance loop in every
       placed and signed-off run
   * - DR4
     - The zone table's 512 data pins faced west while the row buffer sat in the south-east, so about
       520 nets crossed the macro on one layer.
     - serious
     - Row buffer, arbitration and both variance sets sit in tjd_adapt at the table's west pin edge.
       Only the 32-bit register path crosses.
     - global-route congestion maps of the first and the signed-off placements (no hot spot at the
       table's pin edge)
   * - DR5
     - The BMU region started at 66% density where the core averages 41%, and two region boxes
       overlapped macros.
     - serious
     - Regions sized from unit cell areas at one density, boxes clear of macro outlines, corrected
       from the first placement.
     - density and congestion maps of the first placement; floorplan check in CI
   * - DR6
     - Port budgets count from this block's mean clock arrival, but the equalizer and ECC front end
       are clocked at 350 ps, so a minimal tree makes the sample setup and the decision hold about
       50 ps kinder than the real boundary.
     - serious
     - Core tree built to a band of 320 to 350 ps at the slow corner. Our insertion-delay script
       reports the port registers' arrival against 350 ps, and the README states the remaining offset.
     - insertion-delay script on every routed run (325.4 to 344.0 ps on the signed-off layout)
   * - DR7
     - A reset that clears the crossing's holding registers changes the address and data that the
       other side is still sampling.
     - serious
     - Holding registers are not reset and load only when a handshake starts. The interface
       specification states which cut transfers take effect.
     - ``test=resets`` (each side reset during a write and during a read)
   * - DR8
     - A core reset that cuts a handshake can replay it, because the acknowledge is shorter than an
       hclk period and the request stays high.
     - serious
     - After reset the core accepts a request only once it has seen the request low. The AHB side
       answers ERROR while a stretched core-reset flag is up and ignores the acknowledge until it has
       seen it low.
     - ``test=resets`` (core reset pulses at each handshake phase)
   * - DR9
     - A transfer in the first hclk cycle after an asynchronous, internally synchronized reset meets a
       slave still held in reset and completes OKAY without effect.
     - serious
     - ``ahb_hresetn`` is synchronous to hclk and resets the AHB side directly. ``core_rst_n`` stays
       asynchronous with a synchronizer, and samples before its release are ignored.
     - ``test=resets`` and ``test=reset_edge`` (a write and a read in the first cycle after each
       reset, after core resets of one to six cycles); ``test=ahb_reset_status`` (a transfer in the
       first cycle after each of 144 AHB resets in traffic); ``test=core_reset_samples`` (samples from
       the first core edge after ``core_rst_n`` rises)
   * - DR10
     - After reset the current zone reads 0, so a first sector in zone 5 writes reset values back to
       row 0, and a first sector in zone 0 never loads its row.
     - serious
     - A zone-loaded flag cleared by reset. The first sector start after any core reset loads its row
       into both sets, and nothing is adapted or written back before it.
     - ``test=zones`` (core reset in mid-traffic, then first sectors in zone 0 and in another zone)
   * - DR11
     - The size limit of 100,000 cells would pass three times the planned 50,000 logic cells.
     - minor
     - No change. The limit is a ceiling, and the README's size row holds the placed-instance count
       against 50,000.
     - README size row from each placed run
   * - DR12
     - A new zone's weights reach the slices over 32 steps, so up to 32 steps after a zone change mix
       two zones.
     - minor
     - The round-robin restarts at pattern 0 on every set load, and the specification and the model
       state the transient.
     - ``test=zones`` and ``test=zone_timing`` against the model
   * - DR13
     - A target write while data flows biases the variances of about 530 steps that were decided with
       the old target.
     - minor
     - The specification states the transient and the model reproduces it.
     - ``test=targets`` (target write in mid-traffic)
   * - DR14
     - A write in the first hclk cycle after a core reset of one core cycle was answered ERROR and
       still took effect, in three of four phases. The AHB side raised the request before it saw the
       core-reset flag, and the core side, already out of reset, saw the request low and then high.
     - serious
     - The core side also waits for its core-reset flag to fall before it takes a request, and the
       flag is stretched to 16 core cycles, so the AHB side drops such a request first.
     - ``test=reset_edge``
   * - DR15
     - Several gaps, each shorter than ``FILL_GAP``, added up while a step was pending and took its
       latency to 1,435 cycles.
     - serious
     - A fill budget starts fill once 504 idle cycles lie in the window of a pending step (see DR1).
     - ``test=gaps_fill``; model tests of the budget
   * - DR16
     - Fill steps carry zero samples through the trellis. A noise-free stream that ends in 1, 1, 1
       has its last bit decided as 0, because the path into the fill fits the zero samples better
       than the true end state. Across a 300-cycle gap in a sector the last bit before the gap can
       go wrong the same way.
     - serious
     - Fill steps hold the path metrics. A fill flag is kept for every step, both tracebacks pass
       the state across fill steps, and each merge starts from the best state after its block's last
       step.
     - model tests of a noise-free stream end, every end state, 300- and 600-cycle gaps inside a
       sector and a gap across a sector start; ``test=gaps_fill`` (noise-free stream ends in every
       end state, and fill over a whole block cut by a real step in the next block's first step,
       which shows a best-state search that is one step late) and ``test=short_gaps`` (noise-free
       gaps in a sector and fill cut by real steps), against the model and the sent bits
   * - DR17
     - An AHB write of the row of the zone held in the working set is not seen by the detector, and
       the next write-back of that zone overwrites it, although every access returned OKAY.
     - serious
     - A row write into a row that the working set or the BMU set holds sets a reload flag. The set
       reads the row again through the load path and commits it at a step edge, adaptation pauses
       until that read, and a write-back of the row still to come is dropped. The interface
       specification gives the outcome of each collision.
     - model tests of a bus load of the active zone's row and of each collision (write-back, issued
       load, zone change, intermediate zone, both sets, gap); ``test=regs`` (loads of the adapted
       zone's row while idle and in traffic); ``test=zones`` (a load of every row in turn);
       ``test=zone_timing`` (writes into the new zone's row 1 to 522 steps after its change, and into
       the outgoing zone's row 522 to 530 steps after it), each checked on ``VAR`` and on the rows
       read back
   * - DR18
     - Several short gaps, each under ``FILL_GAP``, add up while a step waits and break the
       1,040-cycle limit (64 steps and a 100-cycle pause, repeated, gave 1,321 cycles on the plan).
     - serious
     - Already handled by the fill budget of DR15.
     - ``test=short_gaps`` (1,028 cycles), model test of the same pattern
   * - DR19
     - After a one-cycle AHB reset, a new transfer could take the acknowledge of the cut one, which
       the core was still serving, and return its data with OKAY.
     - serious
     - Already handled. After an AHB reset the request stays low until the acknowledge has been seen
       low, at least two hclk cycles, and a request that drops while the core is busy completes
       without an acknowledge.
     - ``test=ahb_reset_busy`` (twelve reset phases while a zone-table read waits for the detector);
       ``test=ahb_reset_status`` (an ID read, a ROWBUF write or a STATUS read right after a STATUS
       read cut in its completing cycle, where the acknowledge is up at the reset)
   * - DR20
     - The plan gave the metric-register clock gate the enable ``step & branch_valid & real``. A core
       reset, which brings no step, would then never clear the path metrics, the decision register,
       the flag pipeline, the best-state registers or the traceback states.
     - serious
     - Every step-gated enable of a bank with a reset value is ORed with the synchronized core reset
       (``rst | ...``), as in the RTL, and the specification states it once.
     - ``test=resets`` (core resets in mid-traffic and after a drain, against the model)
   * - DR21
     - The rule that a stream with gaps gives exactly the same decisions, with only the output cycle
       moved, is false once fill is inserted. A fill releases the bits before it without look-ahead
       past the gap (a 600-cycle gap inside a sector makes the next block all fill), and the lookup
       round-robin and the adaptation advance on fill steps.
     - moderate
     - Restated. Gaps that insert no fill change nothing but the output cycle. A fill decides the
       bits before it from the best state at the last real step and shifts the lookup and adaptation
       timing by its steps. The bench compares gapped runs with the model.
     - ``test=gaps_fill`` and ``test=short_gaps`` against the model
   * - DR22
     - The plan kept only reloads off the write-back step ``a + 3`` and gave two to three steps from a
       zone change to its BMU-set commit. A BMU load at ``a + 3`` followed by the working-set read at
       ``a + 4`` and an idle cycle would commit the wrong zone's codes to the BMU set, and the row
       read at ``a + 4`` was not stated.
     - moderate
     - The RTL and model already kept ``a + 3`` free of reads. The specification now states that no
       read is issued at ``a + 3`` even without a write-back, that the BMU-set load waits for a free
       step and commits three to six steps after the change, and that load or suspension and the
       loaded row are fixed at the arrival step.
     - model tests of the port schedule (write-back made, dropped and absent after reset, BMU load
       with the port free, load of the zone current at arrival, change in the arrival step) and the
       model's check that no read follows a read; ``test=zone_timing``
   * - DR23
     - The collision row said that a row held by both sets reloads the working set first, while the
       per-set rules reload the BMU set first when the write falls on a free step.
     - moderate
     - Each set reloads by its own rule, and the working set goes first only when both reads could
       be issued in one step, as in the model and the RTL.
     - model tests of a row held by both sets (BMU set at ``n``, working set at ``n + 2``) and of both
       reloads due in one step (working set at ``n + 1``, BMU set at ``n + 3``)
   * - DR24
     - After a completed flush the first two real steps of the next stream are adapted against the
       last bits of the stream before (one sample moved a variance from 1024 to 8752).
     - moderate
     - The fill step that completes a flush clears the path metrics through their synchronous reset
       term, driven by a flag that travels with the real flag, so a new stream starts from equal
       metrics and nothing enters the loop's data path. The adaptation skips the first two decided
       real steps after a run of 522 decided fill steps. The last real step's bits rest on best
       states taken at least 267 steps before the clear.
     - model tests of the clear, of a jump between tracks after a completed flush and of the
       adaptation skip; ``test=gaps_fill`` (40 jumps between tracks after a completed flush, idle for
       ``FILL_GAP + 522`` cycles or up to 90 more, and streams drained before the ``VAR`` reads)
   * - DR25
     - A noise-free stream was said to decide every bit whatever its end state. That holds only while
       the end patterns' variances are similar, because with adapted variances a one-sample choice
       between end paths can differ.
     - minor
     - The claim is restricted to the reset variances.
     - model test of every end state of a noise-free stream (reset variances)
   * - DR26
     - The fill budget counts idle cycles while nothing is pending, so after a long idle period short
       gaps in the next stream's first 640 to 768 steps become fill steps.
     - minor
     - No change in logic, and the specification states it. Fill steps hold the path metrics, so such
       fill moves the output and adaptation timing only.
     - model tests of the budget; ``test=gaps_fill``
   * - DR27
     - The flush does not drain the adaptation. The updates of the last three real steps, and a zone
       change's write-back in the last steps of a stream, complete with the next stream's steps. A
       ``VAR`` or zone-table readback while idle shows the variances before them, and a core reset
       loses them.
     - minor
     - No change in logic. The specification and the interface specification's ``VAR`` text state it.
     - ``test=gaps_fill`` (variances read back after a drain, against the model)
   * - DR28
     - The behaviour of ``dec_valid`` in idle cycles was not stated.
     - minor
     - Stated. ``dec_valid`` and ``dec_sector_start`` are asserted only in the cycle after a step
       edge, one cycle per decided real step, and ``dec_bits`` holds.
     - every bench run (each output checked in order, and no output beyond the model's)
   * - DR29
     - When the next sector's samples do not continue the track (a jump between tracks) and it
       arrives before the flush of the sector before has completed, the last steps of the old read
       and the first steps of the new one are decided jointly and can go wrong (31 of 40 seeds after
       a 300-cycle gap).
     - moderate
     - An operating rule. Between reads that do not continue the track, the input must stay idle
       until the flush completes (``FILL_GAP + 522`` cycles, 778 at the reset value). With the clear
       of DR24 the new stream then starts from equal metrics. From version 0x02 the block flags the
       break of the rule that it can see (DR38).
     - model test of a jump between tracks after a completed flush; ``test=gaps_fill``
   * - DR30
     - The README and the release record said that release 1.0 is tagged ``tjd-1.0``, but the
       repository holds no tag, so the release could not be found by that name.
     - moderate
     - Each release is named by its commits: the README's releases table gives the judged commit,
       the record commit, the verdict and the power, and says how to rebuild each release from its
       commit. Nothing depends on a tag.
     - README, section Releases; run records "Release 1.0" and "Release 1.1"
   * - DR31
     - The ECO stage aimed the core clock tree at 345 ps on the flow's extraction, which reads about
       4.8 ps less than sign-off's, so the latest sink of release 1.0 lay 0.2 ps inside the 350 ps
       cap and any change to the layout could push it over.
     - moderate
     - The tree is aimed 10 ps under the cap (``latency_top_margin``): the difference is covered and
       5 ps remain.
     - own clock check on the sign-off extraction (runs ``power_sram_gates`` and ``release_1_1``)
   * - DR32
     - The hand-off note did not say which part of the SRAM power is the Liberty views' clock-pin
       energy and which the 1.2 mW per macro that the limits add, nor which power and IR figures
       rest on the typical-only views.
     - minor
     - The hand-off note splits each SRAM's power into clock pin, other pins, leakage and the added
       1.2 mW, and marks the figures that rest on the typical-only views.
     - hand-off note, section Power and IR drop; run record "Power of release 1.0"
   * - DR33
     - The records of the earlier sign-off runs placed the 909 unproved rtl-check points in the
       adaptation's datapath, while the later trace places 896 of them in the branch-metric unit's
       weight products.
     - minor
     - A correction line in each of those records names the record that corrected it; the history
       stays.
     - run records ``signoff_final`` and ``signoff_second``
   * - DR34
     - The README gave two times for ``make signoff`` (about 47 minutes, and about an hour and a
       half).
     - minor
     - One time, with the run that measured it.
     - README, section Building and testing; run record "Release 1.1"
   * - DR35
     - The core clock tree grew from 600 buffers at release 1.0 to 878 at release 1.1 (+0.23 mW),
       and no record said which part of the tree they serve.
     - minor
     - Traced: all come from the tree stage, under the large register-bank gates, set off by the
       SRAM clock gates and paid for because of the tree builder's 12 ps skew limit. A 40 ps limit
       gives 663 buffers on the release 1.2 base but misses the insertion band (earliest sink
       304.6 ps), and 20 ps gives the same tree as 12 ps there, so the limit and the buffers stay.
     - ``make clock-cells``; run record "Clock tree growth from release 1.0 to 1.1"
   * - DR36
     - The setup slack moved by about 30 ps when only the pin positions changed, so a base meant for
       metal-only fixes must be shown to rebuild the same layout from the same files.
     - moderate
     - The flow runs at a fixed thread count, and two builds of the release commit give equal
       sign-off figures. The spare stage runs after global placement, which is then exactly that of
       release 1.1, and places each cluster where the fewest cells must move.
     - run records "Spare cells at placement and global route" and "Release 1.2"
   * - DR37
     - The README gave 56 minutes for ``make signoff`` from a clean checkout, measured with other
       runs on the machine, while an unshared run took 29 minutes.
     - minor
     - The README gives the time of an unshared run and names it.
     - README, section Building and testing; run record "Release 1.2"
   * - DR38
     - Nothing in the block tells firmware that the operating rule of DR29 was broken, so a read
       whose last steps were decided jointly with another track goes unnoticed.
     - moderate
     - ``STATUS.FLUSH_CUT`` (specification, section Flush cut short), sticky until the read that
       returns it, set by a real step that arrives after a gap of at least ``FILL_GAP`` idle cycles
       while the flush is running. ``ID`` reads version 0x02. Release 1.3 makes the change in metal
       only on the spares of release 1.2 (``eco/flush_cut.patch``).
     - model tests of the flush cut; ``test=short_gaps`` (both ends of the window at ``FILL_GAP``
       256 and 16 and one cycle outside each, gaps shorter than ``FILL_GAP``, budget-filled gaps and
       the budget's earlier window end at 511); ``test=gaps_fill`` (steps after completed flushes);
       ``test=regs`` (clear on read, reads of other registers, a cut swept around a read's completing
       cycle); ``test=resets`` (a STATUS read cut short by a core reset); the new ID in
       ``test=regs``, ``test=resets`` and ``test=ahb_reset_busy``; ``make mutant-check``; sign-off
       ``equiv`` of the patched layout (run record "Release 1.3")
   * - DR39
     - The README's releases table gave release 1.2's record commit as "the commit that adds the
       record" and not by its name.
     - minor
     - The table names ``e830fe4``.
     - README, section Releases
   * - DR40
     - DRC had checked 134 of the 252 windows of the release 1.2 layout, and 118 windows had never
       been checked.
     - moderate
     - Seeded draws of the drc check on the release 1.3 layout, run side by side, with each draw's
       verdict and the union recorded: 24 draws checked 204 windows with no judged marker. The draw
       favours windows with many cells, and the other 48 (34 over the SRAMs, which are empty cells
       in the GDS) were drawn by no seed. They stay unchecked and are listed in the record.
     - run record "Window draws of the deck on the release 1.3 layout"; on the release 2.0 layout,
       run record "Window draws of the deck on the release 2.0 layout" (37 draws, 215 windows
       checked, 37 listed)
   * - DR41
     - The trial patch rested on sign-off's equivalence because our own equivalence step did not
       decide the patched netlist, and no document said which step proves a metal-only change.
     - moderate
     - The integration notes say what each equivalence step proves from release 1.3 on: sign-off's
       equiv check proves the patched layout against the resynthesized changed RTL, and the own step
       proves the flow from scratch against the RTL in CI.
     - integration notes, section Equivalence; sign-off ``equiv`` of run record "Release 1.3"
   * - SG1
     - At 1,000 ps the one-cycle ACS loop of release 1.3 is about 76 ps short. It already has
       precomputed differences, one carry-save row, parallel compares and SLVT cells, and its 256
       path-metric and decision flops cannot be SLVT, so 1 GHz has no change left that keeps the
       function.
     - serious
     - The faster grade is 950 MHz (1,052 ps), set from the routed slack of each unit on release 1.3,
       where the loop needed about 23 ps plus the difference between the flow's and sign-off's
       extraction.
     - per-unit tables at 1,052 and 1,000 ps on release 1.3 and after each layout step of release
       2.0; sign-off of ``tjd_950`` (run records "Timing plan of the 950 MHz grade", "Routed layout
       of release 2.0", "Release 2.0")
   * - SG2
     - The plan's cost list named only the BMU, the ACS and the sample port, while at 1,000 ps the
       branch stage, the adaptation's term paths, the traceback's best-state search and the input
       stage's window gate fail too.
     - serious
     - The timing plan lists every unit from the routed reports, and work goes only where a table
       shows a failing endpoint.
     - the same per-unit tables after each layout run
   * - SG3
     - Sign-off runs the bench and the power workload at the first clock's period of the design
       description. A 950 MHz configuration reading the 850 MHz description would measure 850 MHz
       activity against the 950 MHz power and IR limits.
     - serious
     - ``tjd_950`` reads ``design_950.json`` with core_clk at 1.052 ns, derived from ``design.json`` by
       ``scripts/speed_grade.py``, whose check runs in CI.
     - the power check of ``tjd_950``, whose workload time is 1,052/1,176 of ``tjd``'s (run record
       "Release 2.0"); ``make speed-grade-check`` and its bad case
   * - SG4
     - The first power arithmetic counted the SRAMs' 0.9 mW of leakage twice, and the 850 MHz ceiling
       of 38.9 mW stood in no configuration.
     - minor
     - The 950 MHz ceiling is 43.4 mW (specification, section Speed grades), and ``tjd`` has a goal
       of at most 38.9 mW.
     - the power goals of both configurations (run record "Release 2.0")
   * - SG5
     - A register added on the decision output either strands a stream's last step or moves
       ``dec_valid`` against the step.
     - minor
     - No pipeline stage is added. The RTL of release 1.3 is kept, and timing is recovered by
       synthesis, sizing, threshold voltage, placement and the clock tree.
     - the locked bench on the RTL and on the synthesized and final netlists, at both periods (bench
       and gatesim of both configurations)
   * - SG6
     - Calling the reference "the RTL of release 1.3" would contradict any RTL change made for timing.
     - minor
     - The RTL is the reference for the layout's equivalence. No RTL change was needed, so every unit
       is its release 1.3 version and no unit comparison against 1.3 arises.
     - ``equiv`` and ``rtl`` of both configurations; the RTL files equal those of ``5101c9e``
   * - SG7
     - With one functional SDC at 1.176 ns, ``tjd_950`` would fail its period limit and the hand-off
       would carry no 950 MHz constraints.
     - minor
     - An SDC per grade (``func.sdc``, ``func_950.sdc``) with the common part written once
       (``func_common.sdc``), for the flow, sign-off and the hand-off.
     - timing of both configurations; ``make check-handoff`` on both hand-off SDCs
   * - SG8
     - Both grades sign off at the slow corner, so a bin would select nothing.
     - minor
     - No binning is claimed: 950 MHz is the clock of a derivative SoC, and the 850 MHz SoC uses the
       same layout (specification, section Speed grades; hand-off note).
     - none needed
   * - DR42
     - The hand-off note gave +16.3 ps as sign-off's worst sample hold at FF for release 1.3. That
       figure was the own port boundary check's timing of sign-off's extraction; sign-off's own
       tables give +17.4 ps, and its worst hold, +16.7 ps, is a scan link.
     - minor
     - The note takes each sign-off figure from sign-off's own timing tables
       (``scripts/port_slack.py``) and names the own check's figures as such.
     - hand-off note, section Release 2.0
   * - DR43
     - Closed at 950 MHz with the tree aimed at the band's target before routing, the routed tree
       spread from 307.6 to 339.9 ps, and 234 sinks on small leaves already at their smallest buffer
       lay under the band.
     - moderate
     - The tree stage aims the latest sink up to 30 ps above the target, and the ECO stage's
       threshold swaps bring the top back, as on the earlier layouts.
     - own clock check at both grades (run record "Routed layout of release 2.0")
   * - DR44
     - The flow's stages read every clock wire with M5's values. On release 2.0's routed tree that
       estimate read the sinks 7 to 27 ps late, by a different amount on each trunk, so a tree of
       16 ps on the estimate came out 29 ps wide and reached the band only through the ECO stage's
       threshold swaps.
     - moderate
     - From the tree stage on, estimates forecast from the kit's extraction rules, which read the same
       routed tree within -1.7 to +4.2 ps. The swaps and the 30 ps allowance are gone, and the tree is
       LVT from root to leaves.
     - run records "Clock tree estimate against extraction" and "Clock trees of release 2.1"; own
       clock check at both grades
   * - DR45
     - With the spare gate's enable on a tie-low cell, the timer passes no edge through the gate even
       in shift mode, where its test enable is held at 1 and the gate is open. The scan links out of
       the 118 spare flops (65 scan inputs) were unconstrained in both modes, and sign-off's
       ``constrained`` check failed.
     - serious
     - The gate's enable is on ``scan_en`` with its test enable, which is the same function (the gate
       opens on scan_en alone), and the timer then clocks the spare flops in shift mode. In
       functional mode they take no edge; ``func_common.sdc`` holds the output of each unused spare
       flop behind its gate by case analysis, so that the scan input it drives is constant.
     - ``constrained``, ``exceptions`` and ``sdc`` of both configurations; spare check and its case
       ``flop_ungated``; own scan shift simulation
   * - DR46
     - Three root delay buffers at the clock pin drove the 50 um wire up to the tree's root buffer. The
       estimate read that wire's delay 3.3 ps slow, so the routed tree came out 4.6 ps early at the
       median.
     - minor
     - The root delay buffers stand beside the tree's root buffer, so that the pin's driver drives the
       long wire, and the last two are sized with the root buffer to the band's target.
     - the tree reports of each stage (run record "Clock trees of release 2.1")
   * - DR47
     - The routing stage set the root delay again on the global routes' estimate, which read the tree
       up to 4 ps early, and lowered the routed tree by 2.8 ps.
     - minor
     - The band is set at the tree stage only; the routing stage reports the tree and leaves it.
     - the tree reports of each stage (run record "Clock trees of release 2.1")
   * - DR48
     - The ECO stage slowed every leaf whose sinks lay under 325 ps on the extraction. On a tree that
       came out 4.6 ps early it resized 262 clock cells, and the final extraction read the earliest
       sink at 317.6 ps, under the band.
     - moderate
     - The tree stage keeps every sink 9 ps above the floor on its estimate; the ECO stage slows a leaf
       only where its sinks lie under the band itself, and lists every clock cell that it resizes.
     - ``reports/eco/clock_cells_changed.txt`` of each layout (run record "Routed layout of release
       2.1")
   * - DR49
     - The specification gave the outcome of an AHB reset against a ``STATUS`` read with
       ``FLUSH_CUT`` set only for a reset after the core had seen the request, and no run tried any
       timing of it. Read as written, a reset in the core cycle that sees the request left the
       outcome open.
     - moderate
     - The specification (section AHB reset alone) gives the outcome for each hclk cycle of the
       reset. A raised request is up for at least one hclk period, which holds two core edges at
       either grade, so it is always seen. The bit is kept only where the reset is taken at or
       before the edge that would raise the request, and that boundary does not move with the clock
       phase. No RTL change.
     - ``test=ahb_reset_status`` (STATUS reads cut at hclk offsets 0 to 11 over eight bus phases in
       traffic, and ROWBUF writes cut the same way); its own mutants in ``make mutant-check``
   * - DR50
     - No run drove samples in the cycles after ``core_rst_n`` rises, so the rule that samples
       before the synchronized release are ignored was never checked (every core reset of the bench
       was followed by idle cycles or a drained bus).
     - minor
     - A run that streams from the first core edge after the pin rises. The sample at the second
       edge, with a sector start into another zone, must be ignored, and the one at the third edge
       is step 0. A one-cycle pulse in traffic is not run, because the bench starts the new segment
       at the pin and the synchronized reset asserts only after it.
     - ``test=core_reset_samples`` (core resets of 2, 3, 4, 6 and 16 cycles in traffic)
   * - DR51
     - After the last zone change in flight reached the adaptation, the lookup went back to the
       working set at once, while the working-set load was read four steps later and committed two
       steps after that. In steps ``a + 1`` to ``a + 6`` the slices were sent the previous zone's
       variances (the reset values for the first zone after a core reset), and those six entries kept
       them until the round-robin came back to them, about 40 steps after every zone change.
     - moderate
     - The lookup serves the BMU set until the working-set load that ends the change has committed
       (specification, section Adaptation and zones), in the RTL and the model, for the first zone
       after a core reset, the last change after a suspension and a change that starts up to the
       load's read. A new layout (release 2.3).
     - ``test=zone_lookup`` and, with ``STATES = 8``, ``test=zone_lookup_8`` (``make bench-states8``):
       random samples over two rows far apart with adaptation off, so that every broadcast entry
       shows in the decisions, and bus writes into the new zone's row between its arrival and the
       load's read; model tests ``LookupSource``; five own mutants of the source flag in ``make
       mutant-check``

Reset rows of the collision table
---------------------------------

Each reset row of the interface specification's collision table is covered by the runs below. A
part is named by its comment in the run's generator, and we list what that part leaves open.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Row
     - Runs and parts
     - Not checked
   * - Core reset alone during a handshake
     - ``test=resets``, part "core reset during a write and during a read": a ROWBUF write and an ID
       read cut 2 and 3 core cycles after they start by 16-cycle resets, OKAY or ERROR accepted, and
       ROWBUF then reads its reset value, which a replay would change. Part "core reset pulses at each
       phase of a zone-table write": row writes cut 0 to 15 core cycles after they start by pulses of
       one to three cycles, and every word of the row read back must be the old or the new one.
       ``test=reset_edge``: a write in the first hclk cycle after resets of one to four cycles gets
       ERROR and leaves no trace (DR14).
     - ERROR is required only for the STATUS read of the next row and for transfers started after
       the reset. A cut write or read may end OKAY in these parts.
   * - Core reset alone during a write or a read
     - ``test=resets``, part "core reset during a STATUS read with FLUSH_CUT set": the read is cut
       one core cycle after it starts by a 16-cycle reset and must end with ERROR, and the next STATUS read returns
       the bit clear. The parts of the row above cover writes. ``HRDATA`` 0 with ERROR is held by the
       bench's protocol monitor in every run.
     - As above.
   * - AHB reset alone during a handshake, write or read
     - ``test=ahb_reset_status``: STATUS reads with ``FLUSH_CUT`` set cut at hclk offsets 0 to 11,
       eight bus phases each, in traffic. The bit must be set after offsets 0 and 1 and clear from 2
       on. ROWBUF writes cut the same way must read back the old word after offsets 0 and 1 and the
       written one from 2 on. ``test=resets``, part "AHB reset during a write and during a read":
       offsets 1, 2, 3, 5 and 8 with the input idle, either word accepted. ``test=ahb_reset_busy``:
       twelve one-cycle resets against a zone-table read waiting for the detector, in traffic. In
       every run the decisions are compared with the model, so a detector stopped by an AHB reset
       fails.
     - A replay of a write with its own data cannot be seen. A cut read that completes in the core
       is checked only through its effect on ``FLUSH_CUT``.
   * - First cycle after an AHB reset
     - ``test=ahb_reset_status``: a STATUS read, a ROWBUF write and its read-back, or an ID read in
       the first hclk cycle after each of 96 resets of one to three cycles, and a ROWBUF read after
       each of 48 more, all in traffic. The bench counts the cuts in the address phase, in a wait
       state and in the completing cycle, and fails the run unless each occurs. ``test=resets``, part
       "AHB reset alone in mid-traffic, then a write and a read at once", and the ADAPT read after
       each cut read. ``test=ahb_reset_busy``: an ID or TARGET read after each reset.
     - Nothing open.
   * - First cycle after a core reset
     - ``test=core_reset_samples``: samples from the first core edge after ``core_rst_n`` rises, the
       one at the second edge ignored and the next one step 0, after resets of 2 to 16 cycles in
       traffic, with an ID read in the first hclk cycle (ERROR) and a CTRL read 200 steps later
       (OKAY). ``test=resets``, part "core reset alone in mid-traffic, then a write and a read at
       once" (the write must get ERROR, the read OKAY or ERROR) and part "a read in the first cycle
       after core resets of every short length" (ERROR after resets of one to six cycles, OKAY 46
       idle cycles later). ``test=reset_edge`` as in the first row.
     - The end of the ERROR window (16 core cycles and two hclk cycles after the release) is not
       found exactly, only ERROR at the start and service well after it. Samples during a one-cycle
       pulse in traffic are not run.
