Stonechat-TJD specification
===========================

Stonechat-TJD is the pattern-dependent transition-jitter trellis detector of a HAMR read channel.
It takes two equalized 6-bit samples per core cycle and returns two decided bits per core cycle,
with sector markers, at 850 MHz on ASAP7, and at 950 MHz in its faster speed grade (section Speed
grades). Each branch metric weights the squared error of its data
pattern by the inverse of that pattern's noise variance and adds the log of the variance, because
transition jitter makes the noise depend on the written pattern. The variances adapt from the
detector's own delayed decisions, per head and zone.

The block is one flat level, ``tjd``. Ports and registers are specified in the Stonechat-TJD interface
specification; this note covers function, arithmetic, timing of
events in steps, clocks and resets, and the physical plan.

Steps and the step rule
-----------------------

We call one trellis step a *step*. Step ``k`` carries samples ``y[2k]`` (``smp_sample0``) and
``y[2k+1]`` (``smp_sample1``), and its decision is the bit pair ``b[2k]`` (``dec_bits[0]``) and
``b[2k+1]`` (``dec_bits[1]``). A step is either real or fill:

- A *real* step is a core cycle with ``smp_valid`` high while ``CTRL.ENABLE`` is 1 and the core is
  out of reset.
- A *fill* step is inserted by the detector after a gap. It moves every pipeline on by one step
  but leaves the path metrics and the adaptation's bit history as they were, except that the fill
  step that completes a flush clears the metrics (see `Gaps and fill`_).

Steps are numbered from 0 after each core reset. All detector state advances only on steps: the
branch-metric unit, branch adders, add-compare-select, survivor banks, tracebacks, sample delay
line, adaptation, lookup round-robin and zone logic. The path metrics and the bit history advance
only on real steps.

Gaps that insert no fill change nothing but the output cycle. A fill can change the decisions. It
decides the bits before it from the best state at the last real step, with no look-ahead past the
gap, and its steps move the lookup round-robin and the adaptation in time against the real steps.
A 600-cycle gap inside a sector, for example, makes the next block all fill. The bench therefore
compares gapped runs with the model, not with the same steps run without gaps.

Every data-path register bank is loaded through a clock gate. Where a bank has a reset value, the
enable is the synchronized core reset ORed with its step condition (``rst | step ...``), so a core
reset clears the bank without waiting for a step. The plain data registers of the pipelines (lane
and branch metrics, SRAM holding registers, the reversal buffer) have no reset, and the valid flags
and priming counters beside them keep them from being used before they are loaded. SRAM read data
that is needed later is captured into a holding register in the cycle after the read, so nothing
depends on a macro output staying stable.

Trellis
-------

The pattern of sample ``n`` is ``p(n) = {b[n-4], b[n-3], b[n-2], b[n-1], b[n]}`` with ``b[n]`` as
bit 0, so each sample has 32 patterns. A state holds the last four bits: after step ``k`` it is
``S = {b[2k-2], b[2k-1], b[2k], b[2k+1]}``. The four predecessors of a new state ``S'`` are
``{j, S'[3:2]}`` for ``j = 0..3``, where ``j = {b[2k-4], b[2k-3]}``. The 6-bit branch index is
``{j, S'}``. Sample 0 is scored under pattern ``branch[5:1]`` and sample 1 under ``branch[4:0]``.

The parameter ``STATES`` (8 or 16, default 16) sets the state count. With ``STATES = 8`` states
hold three bits, patterns four bits and branches five bits, and everything below scales with it.
Throughput is two bits per cycle either way. ``STATES`` is chosen at the first synthesis so that
the placed-instance count comes nearest 50,000 (see `Size and the sizing parameter`_).

Arithmetic
----------

All widths are those of the RTL and the reference model, which agree bit for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Definition
   * - Sample ``y``, target ``t``
     - 6-bit signed
     - -32 to 31
   * - Error ``e``
     - 7-bit signed
     - ``y - T[p]``, -63 to 63
   * - Squared error ``sq``
     - 10 bits
     - ``(e * e) >> 2``, 0 to 992
   * - Weight ``W``, log term ``L``
     - 8 bits each
     - from the lookup, per pattern
   * - Lane metric ``m``
     - 10 bits
     - ``min(1023, ((sq * W[p]) >> 3) + L[p])``
   * - Branch metric
     - 11 bits
     - ``m0[branch[5:1]] + m1[branch[4:0]]``
   * - Path metric
     - 14 bits
     - modulo ``2^14``, all 0 after reset

The path-metric width follows from the spread bound. Any state reaches any other in two radix-4
steps, so the spread of the path metrics is at most ``2 x 2046 = 4092``. A fill step holds the
metrics, which cannot widen the spread. A candidate adds one
branch metric, so two metrics differ by less than ``4092 + 2046 = 6138 < 2^13``, and a 14-bit
modulo comparison is exact.

The add-compare-select step forms four candidates ``c_j = PM[{j, S'[3:2]}] + BM[{j, S'}]`` modulo
``2^14``. ``a < b`` means that bit 13 of ``(a - b) mod 2^14`` is set. The winner is the candidate
with the smallest metric, with ties to the lowest ``j``, so ``j`` wins when ``c_j < c_i`` for every
``i < j`` and not ``c_i < c_j`` for every ``i > j``. The new path metric is ``c_j`` and the decision
of state ``S'`` is ``j``. The survivor word of a step holds the decision of state ``s`` in bits
``[2s+1:2s]``.

Variances and their code
~~~~~~~~~~~~~~~~~~~~~~~~

The working variance ``v[p]`` of each pattern is a 20-bit unsigned fixed-point number with 12
integer and 8 fraction bits, in units of 1/256 LSB squared. Its reset value is 1024 (4.0 LSB
squared). For each adapted sample with error ``e = y - TA[p]`` against the adaptation's own copy of
the targets, the update is

``v <= v - (v >> mu) + ((e * e) << (8 - mu))``

with ``mu`` from 1 to 8 (``ADAPT.MU + 1``). The fraction bits keep small steps from rounding away,
which a plain integer variance does not (at ``mu = 6`` a true variance of 16 settled near 0.5).
The squared error is at most 3,969, so ``v`` never exceeds ``3969 x 256 + 1 = 1,016,065`` and 20 bits
hold it without saturation. The two samples of a step share a pattern only for 00000 and 11111.
That entry then takes one combined update,

``v <= v - 2 * (v >> mu) + ((e0 * e0 + e1 * e1) << (8 - mu))``

with both error terms formed ahead of the register, so the variance loop holds one shift and one
carry-propagate add.

The zone table and the lookup use an 8-bit floating code of ``v`` with a 4-bit exponent ``E``
(bits 7:4) and a 4-bit mantissa ``M`` (bits 3:0), because a plain bit field cannot cover variances
from about 1 to 4,000 LSB squared:

- decode: ``E == 0 ? (M << 1) : ((16 + M) << E)``
- encode: for ``v < 32``, ``E = 0`` and ``M = v >> 1``. Otherwise, with ``n`` the index of the top
  set bit of ``v`` (5 to 19), ``E = n - 4`` and ``M = (v >> E) & 15``.

Decoding an encoded value never exceeds the original. Code ``8'h60`` decodes to 1024.

Lookup
~~~~~~

One lookup pair maps a code to its weight and log term, with ``d = decode(code)``:

- ``W = 255`` for ``d = 0``, else ``min(255, floor((131072 + floor(d / 2)) / d))``
- ``L = 0`` for ``d = 0``, else ``clamp(floor(16 ln(d / 256) + 40.5), 0, 255)``

With these scales the lane metric is about ``16 e^2 / sigma^2 + 16 ln sigma^2 + 40``, twice the
negative log-likelihood scaled by 16. The tables hold 256 entries each as logic, generated from the
formulas by a script that is committed with them.

The lookup runs round-robin over the patterns. Each step it reads entry ``rr`` of its source set,
broadcasts pattern index, weight and log term to the branch-metric unit, and advances ``rr``. Every
weight is therefore refreshed every 32 steps. Each branch-metric slice keeps its own copy of its
pattern's weight, log term and target, so no wide register bank fans out across the trellis core.

Target defaults
~~~~~~~~~~~~~~~

After reset the target of pattern ``p`` is
``2a(p0) + 6a(p1) + 8a(p2) + 6a(p3) + 2a(p4)``, with ``a(b) = 2b - 1`` and ``pi`` bit ``i`` of
``p`` (with ``STATES = 8``, ``2a(p0) + 6a(p1) + 6a(p2) + 2a(p3)``). The slices and the adaptation
each hold a copy, and every ``TARGET`` write changes both.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Steps
   * - Input register, sample fan-out
     - tjd_input
     - 1
   * - Error, square, weight, log term, saturate
     - tjd_bmu
     - see below
   * - 64 radix-4 branch metrics
     - tjd_branch
     - 1
   * - Add-compare-select
     - tjd_acs
     - 1 (a loop)
   * - Survivor write
     - tjd_survivor
     - 1
   * - Block traceback and reversal
     - tjd_traceback
     - 4 x 128
   * - Output register
     - tjd_traceback
     - 1

The traceback works on blocks of 128 steps. Block ``h`` covers steps ``128h`` to ``128h + 127``
and uses survivor bank ``h mod 4``, half ``(h div 4) mod 2``, so every word is used in turn. In the
128-step period in which block ``h`` is written, the merge traceback runs through block ``h - 1``
from the best state at its last step (see `Best state`_), which gives the end state of block
``h - 2``. Block ``h - 3`` is
decoded backwards from the end state found in the period before, and block ``h - 4`` leaves in
forward order from the reversal buffer. A step therefore leaves ``4 x 128 = 512`` steps after it is
written, and the four banks are one written, one merged, one waiting and one decoded. The merge depth
of 128 steps (256 bits) is far beyond the survivor convergence of a 16-state trellis.

The decode traceback takes the bits of a step with state ``S'`` as ``(S'[1], S'[0])`` and steps back
to ``{d[S'], S'[3:2]}``. The merge steps back the same way. At a fill step both tracebacks keep
``S'`` instead (see `Fill steps in the trellis`_). The reversal buffer holds 128 x 2 bits. Its address direction alternates
from block to block, and each slot is read before it is written in the same step, so one buffer
serves.

Latency is counted from the cycle a step is on the input pins to the cycle its bits are on the
output pins. On a gapless stream it is ``512 + P`` cycles, where ``P`` counts every other pipeline
register, input and output included, and must stay within 24. The RTL's figures are in
`Pipeline offsets`_. That leaves over 500 cycles of the 1,040-cycle target for input gaps and fill.

Gaps and fill
-------------

The equalizer has no backpressure, and steps advance only on ``smp_valid``. A gap therefore delays
the release of pending decisions by its length. Each idle cycle that passes while a step is pending
adds one cycle to its latency, so the detector inserts fill steps to keep the latency of every step
within 1,040 cycles. Fill steps move the pipelines on without adding to the path metrics, produce
no output and are not adapted, and fill stops in the cycle a real step arrives. Two rules start
fill:

- After ``CTRL.FILL_GAP`` idle cycles in a row (9 bits, reset value 256). This flushes the pipeline
  at the end of a stream and after long gaps. A short gap inserts no fill and leaves the pipeline
  where it is.
- When the idle cycles of the recent steps reach a budget. Steps are grouped by 128 by step index,
  and the input stage counts the idle cycles that pass while each group is current (in an idle
  cycle, the group of the next step's index is current), for the current group and the five before
  it (10 bits each, saturating at 1023). A 13-bit register holds their sum
  exactly as it stands at the start of each cycle. When the sum reaches ``FILL_BUDGET`` (504), every
  idle cycle becomes a fill step while a real step is pending.

An idle cycle is a cycle with no step at all. The oldest pending step entered at most ``FILL_DEPTH``
(522) steps ago, so every idle cycle that it waited through lies in the six groups, and the sum
bounds its wait. Its latency is therefore at most ``512 + P + 504`` cycles, which is 1,028 with
``P = 12``, for any pattern of gaps. On a stream without gaps the latency is ``512 + P``.

- The idle count is the number of consecutive cycles without a real step. It saturates at 511 and
  clears with every real step.
- A cycle without a real step is a fill step when fewer than ``FILL_DEPTH`` steps have passed since
  the last real step, and either the idle count before it has reached ``FILL_GAP`` or the sum of the
  six group counts has reached ``FILL_BUDGET``. ``FILL_DEPTH`` is the number of steps that
  a real step needs to reach the output pins, so fill stops exactly when the last real step has
  left. There is no fill before the first real step after a reset.
- ``FILL_GAP = 0`` starts fill in the first idle cycle.

The group counts also take the idle cycles in which no step is pending. After a long idle period the
sum therefore stays at or above ``FILL_BUDGET`` until the groups of that period have left the
window, which happens 640 to 768 steps into the next stream. Until then every idle cycle with a real
step pending is a fill step, so short gaps in those steps insert fill. We keep this. The fill holds
the path metrics, so such a gap moves the output cycle and the adaptation timing, and takes away only
the look-ahead of the bits just before it, as any fill does.

A flush is complete when ``FILL_DEPTH`` fill steps have followed the last real step. With a gap of
``FILL_GAP`` idle cycles before the fill, that takes at most ``FILL_GAP + 522`` idle cycles (778 at
the reset value).

``dec_valid`` and ``dec_sector_start`` are asserted only in the cycle after a step edge, for one
cycle per decided real step. They are low in idle cycles and in the output cycles of fill steps,
and ``dec_bits`` holds between steps. ``dec_sector_start`` is asserted with the bits of the step
that carried ``smp_sector_start``. ``smp_zone`` is sampled only with ``smp_sector_start``. The real
and sector flags travel with the samples in the delay line, and ``dec_valid`` stays low until the
delay line has been written once since reset.

Fill steps in the trellis
~~~~~~~~~~~~~~~~~~~~~~~~~

A fill step holds the path metrics. The first real step after a gap extends the paths that ended
at the last real step before it, and its patterns hold the bits before the gap. The input stage
still sends zero samples for a fill step, but no metric formed from them is used.

- The real flag travels with the samples through the four BMU stages and the branch stage, so the
  add-compare-select sees the flag of a step with its branch metrics. A clear flag travels beside
  it and is set only on the fill step that completes a flush.
- The metric-register clock gate is enabled by ``rst | (step & branch_valid & (real | clear))``,
  and the select of the registers' synchronous reset term is ``rst | clear``, with ``clear`` taken
  from the branch stage's flag register. No mux enters the one-cycle loop, and the D input of the
  path-metric registers stays the select output.
- The decision register shares that gate and reset term, so the survivor word of a fill step repeats
  the word before it, or is 0 after a clear. The tracebacks never use it.
- The survivor store keeps a fill flag for every step beside the survivor words (see
  `Fill flags`_), and both tracebacks pass the state unchanged across a fill step.
- The decode writes its reversal slot on every step. ``dec_bits`` in a fill step's output cycle are
  free while ``dec_valid`` is low.

With ``fill`` the flag of the word in use, the tracebacks are, for every step::

  merge_state  <= fill ? merge_current  : {merge_choice,  merge_current[K-1:2]}
  decode_state <= fill ? decode_current : {decode_choice, decode_current[K-1:2]}

where ``merge_current`` is the best state at the first word of a period and ``decode_current`` is the
merge's end state there.

With the reset variances every pattern has the same weight and log term. A noise-free stream then
decides every bit up to its last one, whatever its end state, because the true end state has the
smallest metric when the fill starts and keeps it through the fill. The same holds for the bits
before a fill inside a sector. With adapted variances this is not guaranteed, because the log terms
of the patterns differ, and a path that misses the last samples can win by its smaller variances.
The last one or two steps before a fill can then be decided otherwise.

Fill flags
~~~~~~~~~~

The 256 x 32 banks have no spare bit, because 16 states of 2 bits fill the word, so the flags stand in
four registers that rotate with the traceback periods. The survivor word of step ``w`` is written at
the step edge that ends the cycle of step ``w + 7``, two steps ahead of the traceback's counter
(``write_step = trace_step + 2``). When a period ends, the write side has therefore taken the first
step of the next block and takes the second at the same edge, so the write register holds 129 flags
to keep the whole block in it.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
     - Loads
   * - Write flags
     - 129
     - the last 129 steps written, newest in bit 0
     - shifts in the flag of ``write_step`` with every survivor write
   * - Merge flags
     - 128
     - the block being merged, bit ``i`` its step ``127 - i``
     - bits 128 to 1 of the write flags, at the period's last step edge
   * - Waiting flags
     - 128
     - the block between merge and decode
     - the merge flags, at the same edge
   * - Decode flags
     - 128
     - the block being decoded
     - the waiting flags, at the same edge

The period's last step edge is the one at which ``trace_step[6:0]`` is 127. At that edge bit 1 of the
write flags holds the last step of the block that ends and bit 128 its first step. In a period the
merge and the decode each read bit ``trace_step[6:0]`` of their register, which is the flag of the word
they use in that cycle, through one 128:1 mux each. The flag beside the decision register loads on
every step edge, and the write flags take it one step later, beside ``write_word``. The flag
registers and their pipeline are cleared by reset (every step real), so no traceback state is
unknown before step 0. The store adds 513 flops and seven flag stages in the BMU, branch stage,
add-compare-select and survivor write.

Best state
~~~~~~~~~~

The merge of a block starts from the state with the smallest path metric after the block's last step,
with ties to the lowest state index. The metrics are compared with the 14-bit modulo compare of the
add-compare-select. By the spread bound in `Arithmetic`_ any two metrics of one step lie less than
``2^13`` apart, so the modulo compare orders them as their unwrapped values do and is transitive over
all 16. A tree of two-way compares in which the lower-indexed side wins a tie therefore returns the
same state as a search over all 16 at once. When the block ends in fill, the held metrics are those of
its last real step.

The search is pipelined on step edges. With ``w = 128h + 127`` the last step of block ``h``, the
path-metric registers hold the metrics after step ``w`` in the cycle of step ``w + 6``, counted at the
input stage's output. The merge reads the word of step ``w`` at the edge ending step ``w + 8`` and
uses it, with the start state, in the cycle of step ``w + 10``. Four step edges lie between, and the
search uses three:

.. list-table::
   :header-rows: 1

   * - Step edge ending the cycle of
     - ``trace_step[6:0]``
     - Loads
   * - ``w + 6``
     - 124
     - snapshot of the 16 path metrics (224 flops)
   * - ``w + 7``
     - 125
     - four group winners, metric and state index, after two compare levels
   * - ``w + 8``
     - 126
     - best state (4 bits), after two more compare levels
   * - ``w + 9``
     - 127
     - nothing (spare step)

The merge takes the best-state register in the cycle of step ``w + 10``, when ``trace_step[6:0]`` is 0.
The snapshot gives each path-metric bit exactly one extra load, a flop's D pin, and the compare tree
works from a register that is stable for 128 steps. Two levels of a 14-bit compare and select fit one
cycle with room to spare. Every register of the search loads once per block, and the best state is
reset to 0, which only the merge of the block before step 0 uses. The search adds no pipeline offset
and no latency.

Sector starts and stream ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector start leaves the path metrics as they are. The fill step that completes a flush clears
them to 0, as a core reset does, so a stream that follows a completed flush starts from equal
metrics.

- A sector whose next sector arrives before its flush has completed is decided together with the
  next sector's first steps, as one stream with a gap would be. The end state of the block that
  holds the last real step comes from the merge of the block after it, so the tail is decided
  jointly whenever that next block holds a real step.
- After a completed flush the first real step extends every state from the same metric, and the
  bits before the new stream carry no preference. Its patterns still reach into the last bits of
  the stream before, in the trellis and in the adaptation's history, so the adaptation skips the
  first two decided real steps after a completed flush (see `Adaptation and zones`_).

The clear cannot reach a real step of the stream before. With ``r`` its last real step, the clear
comes with step ``r + 522`` and first shows in the metrics after that step. Step ``r`` lies in a
block whose last step is at most ``r + 127``, and its bits are fixed by the merge of the next block,
which starts from the best state after a step no later than ``r + 255``. Every best state that the
stream's bits depend on is therefore taken at least 267 steps before the clear. The survivor word
of step ``r + 522`` lies at least three blocks after the block of step ``r``, and it is a fill word,
which no traceback uses. The clear flag moves with its step through the pipeline, so it reaches the
add-compare-select after the stream's other fill steps and before the next stream's first real
step, however long the input stays idle between them.

Where the samples of a new sector do not continue the bits before it (a jump between tracks), the
trellis still fits one path across the junction if the flush has not completed. The last steps of
the old read and the first steps of the new one are then decided jointly and can go wrong. Between
reads that do not continue the track, the input must therefore stay idle until the flush completes,
for ``FILL_GAP + 522`` cycles (778 at the reset value). The new stream then starts from equal
metrics.

Flush cut short
~~~~~~~~~~~~~~~

``STATUS.FLUSH_CUT`` (bit 3) tells firmware that the rule above was broken in the one way the block
can see: a real step arrived while a flush was running. It is sticky and read-only, and it was added
in version 0x02 of the block (``ID`` 0x544A0210).

- It is set in the core cycle in which a real step arrives while the idle count has reached
  ``FILL_GAP``, at least one fill step has followed the last real step, and fewer than ``FILL_DEPTH``
  (522) have. The register shows it from the next cycle.
- Counted from the cycle of the last real step (cycle 0), and with no fill from the budget in the
  gap, a real step in cycle ``FILL_GAP + 2`` is the first that sets it (the gap had ``FILL_GAP`` idle
  cycles and one fill step), and a real step in cycle ``FILL_GAP + 522`` is the last (521 fill
  steps). At the reset value these are cycles 258 and 778. A step in cycle ``FILL_GAP + 1`` arrives
  as fill would have started and finds no fill step; a step in cycle ``FILL_GAP + 523`` or later
  finds the flush completed. Neither sets it.
- A gap shorter than ``FILL_GAP`` idle cycles is a pause within the stream and sets nothing, even
  where the budget has inserted fill in it. Where the budget started fill before the idle count
  reached ``FILL_GAP``, the flush completes earlier, and the window closes with it.
- A read of ``STATUS`` returns the bit and clears it, in the core cycle that completes the read. A
  cut in that same cycle is not returned and stays set for the next read. A core reset clears it.
- A core reset that cuts a ``STATUS`` read short answers the read with ERROR and ``HRDATA`` 0, as for
  any register, and leaves the bit clear, with any cut recorded before the reset lost. An AHB reset
  that abandons a ``STATUS`` read after the core has seen its request clears the bit, and the value
  that the read took is lost with it.
  Section `AHB reset alone`_ gives the outcome for each hclk cycle of the reset.

What it cannot see:

- A jump between tracks after a gap shorter than ``FILL_GAP``, or with no gap at all. The block
  cannot tell a pause within a stream from a new read that follows too soon.
- A real step in cycle ``FILL_GAP + 1``, before any fill step.
- Whether the new samples continue the track. A flush cut short by a read that does continue the
  track is harmless and still sets the bit.
- Steps while ``CTRL.ENABLE`` is 0, which are not real steps.

Cases
~~~~~

- Stream end: the last real step's metrics are held through 521 fill steps, and the 522nd clears
  them. The block that holds the last real step and the blocks of fill up to the clear start their
  merge from that step's best state.
- Gap inside a sector: a 300-cycle gap with ``FILL_GAP`` 256 gives 256 idle cycles and 44 fill steps,
  and a 600-cycle gap 344 fill steps. The real steps after the gap continue the path through the real
  steps before it, in the trellis and in the adaptation's patterns alike.
- Gap across a sector start: as a gap inside a sector while the flush has not completed, because
  the sector start does not touch the trellis. After a completed flush the new sector starts from
  equal metrics.
- Core reset during fill: the reset clears the fill control, metrics, flags, tracebacks and pending
  steps, and no fill is inserted before the next real step.
- ``FILL_GAP`` 0: fill and real steps can alternate step by step, and every fill step is passed
  over by both tracebacks. ``FILL_GAP`` 511: the budget normally starts fill first, and fill steps
  behave as at any other setting.
- Zone change during fill: fill steps carry no sector start, so they cause no zone change. A change
  in flight reaches the adaptation after 522 steps, fill steps counted.

Adaptation and zones
--------------------

The adaptation pairs each decided step with its own samples, delayed by the decision latency in
steps (fill steps included), in two 256 x 64 banks. Each row holds four steps of 16 bits, so the
banks form a circular buffer written once and read once in every four steps, in different slots.

For a decided real step ``m``, with ``CTRL.ADAPT_EN`` set, its zone's working-set load read in an
earlier step and adaptation not suspended, the pattern ``p0`` of sample 0 holds ``b[2m]`` and the
four decided bits before it, and ``p1`` holds ``b[2m+1]`` and the four before it. Only real steps
count here. The decided-bit history shifts on decided real steps and holds on fill steps, so the
patterns of the first real steps after a gap use the bits before the gap, as the trellis does. Bits
before step 0 are taken as 0. When ``p0`` and ``p1`` differ each entry takes its own update, and
when they are equal the entry takes the combined update. An update uses the ``ADAPT.MU``,
``CTRL.ADAPT_EN`` and target that stand when its decided step reaches the adaptation.

A completed flush reaches the adaptation as a run of 522 decided fill steps. The first two decided
real steps after such a run are not adapted, because their patterns reach into the last bits of the
stream before, which the history still holds. A local counter of consecutive decided fill steps,
saturating at 522 and cleared by reset, marks the run. The two skipped steps are counted whether or
not they would have been adapted, and a shorter run of fill skips nothing.

The flush does not drain the adaptation, because the adaptation moves only on steps. The updates of
the last three real steps of a stream, and the write-back and load of a zone change among its last
steps, complete with the first steps of the next stream. A ``VAR`` or zone-table readback while the
input is idle therefore shows the variances without them, and a core reset before the next stream
loses them.

A zone change is seen twice:

- At the branch-metric side, a real step whose sector start carries a zone other than the current
  one, or the first sector start after a core reset, is a zone change. The new zone becomes current,
  a count of zone changes in flight goes up, the step carries a zone-change flag down the delay line,
  and the zone's row is read from the zone table into the 256-bit BMU variance set. While any change
  is in flight, and until the working-set load that ends it has committed, the lookup serves the
  slices from the BMU set.
- When the flagged step reaches the adaptation, about 530 steps later, the working set is written
  back to the old zone's row (only if a zone was loaded and adaptation is not suspended) and the
  count goes down. If no other change is in flight, the working set is loaded with the current zone's
  row, the zone-loaded flag is set, and the lookup returns to the working set when the load commits.
  If another change is still in flight, adaptation is suspended until the last one arrives, so
  intermediate zones are neither adapted nor written back.

The choice between load and suspension, and the row to load, are fixed in the step of the arrival
(a change that starts in that step counts as in flight). A change that starts in the four steps up to
the working-set read does not alter them. The steps that arrive after the load still belong to the
loaded zone, so it is adapted until the newer change arrives. A zone is therefore adapted only when
the next zone change comes more than 522 steps after its own.

The round-robin restarts at pattern 0 whenever either set is loaded, so the first 32 steps after a
load see a known mix of old and new weights, which the model reproduces. The zone-loaded flag is
cleared by reset, so the first sector start after any core reset loads its row into both sets, and
nothing is adapted or written back before it. Before that sector start the lookup serves the reset
values (code ``8'h60`` in every entry, working variances 1024).

A zone change 522 steps or fewer after the previous one is therefore handled as follows: the
branch-metric side switches at once, and the adaptation writes back the zone that was being adapted,
pauses through the intermediate zone and resumes with the newest zone.

A bus write into a zone-table row that a set holds must reach that set, or the next write-back
would restore the old codes. A set holds a row as follows:

- The working set, while adaptation is open and whatever ``CTRL.ADAPT_EN`` is, holds the row that
  its last load read. This includes the two steps between that read and its commit.
- The working set, from a zone change's arrival at the adaptation to its working-set load and while
  adaptation is suspended, holds the adapted zone's row.
- The BMU set, while a zone change is in flight, holds the current zone's row.

A bus write into a held row sets a reload flag for that set at once, whether or not a step is
taken. Everything that the flag changes in the detector happens at step edges, so the step rule
holds. The working set's flag stops adaptation from the next step on, and the reload is a working-set
read of the same row, issued and committed like a load, so the round-robin restarts and adaptation
reopens with the read as it does after a zone change. While adaptation is closed for a zone change,
the flag is not acted on by a reload. It drops a write-back of that row that has not been issued,
and the working-set load that ends the change clears it. The BMU set's flag is a BMU-set load of the
current zone, which a pending load already is. The outcome of each collision is listed in the
interface specification, section Collisions and ordering.

A target write while data flows takes effect at once in both copies. The adaptation then scores
about 530 steps that were decided with the old target against the new one, which biases those
variances for one decision latency. The model reproduces this transient.

Zone-table port
~~~~~~~~~~~~~~~

The zone table is one single-port 64 x 256 macro. The detector's operations are issued only in step
cycles, one per step, in the order write-back, working-set load or reload, BMU-set load or reload. A
newer BMU-set load replaces one that has not been issued yet. A load that is due in the step of a
newer change is still issued, and the newer load follows at its first free step. Read data is
captured in the cycle after the read and committed to its set at the second step edge after the
read, which keeps the step rule. One holding register serves both sets, so a read is never issued in
the step after another read. AHB zone-table commands use any cycle in which the detector issues
nothing, so they wait for the detector. A write-back is dropped while the working set's reload flag
is set.

The write-back and the working-set load of a zone change that arrives at step ``a`` have fixed slots
at ``a + 3`` and ``a + 4``, and the other reads are placed around them:

- No read is issued at ``a + 3``, even when no write-back is made there (the first zone after a core
  reset, adaptation suspended, or the write-back dropped after a bus write). A read there would be
  replaced in the holding register by the working-set load before it commits.
- The BMU-set load of a zone change and every set reload wait for a free step. Free steps, and the
  first step at which each of these reads may be issued, are given in the interface specification,
  section Collisions and ordering.

The working-set reload waits one step after the flag is first seen, so the last update that entered
the adaptation before the flag lands before the commit. The first decided step adapted after the
reload arrives in the step after its read, and its operand is fetched after the commit, as after a
load. No update therefore lands at a commit edge, and the variance loop is unchanged.

Pipeline offsets
~~~~~~~~~~~~~~~~

The RTL fixes these step offsets, and the model carries them as named constants. A decided step
``m`` reaches the adaptation and the output register in the cycle of step ``m + 522``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Steps
   * - Input stage to output pins and to the adaptation (``FILL_DEPTH``)
     - 522
   * - Input stage to the survivor word (branch-metric unit 4, branch stage 1, ACS 1)
     - 6
   * - Input stage to the survivor write and its fill flag
     - 7
   * - Block's last step to the best-state snapshot, group winners and best state
     - 6, 7 and 8
   * - Block's last step to the first merge word and its start state
     - 10
   * - Lookup to first use of its weight and log term by a lane metric
     - 2
   * - Decided step's arrival to its variance update
     - 3
   * - Zone-change arrival to the write-back
     - 3
   * - Zone-change arrival to the working-set read
     - 4
   * - Zone-table read to commit of its set
     - 2

Around a zone change the decided steps that arrive in the cycle of the flagged step and in the four
steps after it are not adapted, because the table port and the working set are busy.

Between a zone change and the commit of its BMU set the lookup serves the previous contents of the
BMU set. With the port free the read is issued in the step after the change, so the set commits three
steps after it. The longest wait near one arrival ``a`` is for a change at ``a + 2``. Step ``a + 3``
is kept free, ``a + 4`` is the working-set load and ``a + 5`` follows a read, so the BMU read is at
``a + 6`` and the set commits at ``a + 8``, six steps after the change. A working-set reload that is
due first, or arrivals in neighbouring steps, delay it further by the same rules.

Latency
~~~~~~~

``P`` is 12. The input register and the six stages up to the survivor word account for seven of
them, and the survivor read, traceback and delay-line holding registers and the output register for
the rest. A gapless stream therefore gives ``512 + 12 = 524`` cycles from input pins to output pins,
which is the figure that the bench measures. The fill flags and the best-state search sit beside
the decision path and add no stage to it, so ``FILL_DEPTH`` stays 522 and the latency of every real
step stays within ``512 + 12 + 504 = 1,028`` cycles for any pattern of gaps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - core_clk
     - core_clk
     - 1.176 ns (850 MHz grade), 1.052 ns (950 MHz grade)
     - 10 ns
     - everything but the AHB slave
   * - hclk
     - hclk
     - 2.5 ns
     - 10 ns
     - tjd_ahb and its side of tjd_cdc_bridge

The clocks are asynchronous. All configuration registers live in the core domain. An AHB access is
carried by a 4-phase request and acknowledge handshake, with address and data held stable (a
qualified crossing) and ``HREADYOUT`` low until the acknowledge returns. Every control and state
flop has a synchronous reset. The holding registers of the crossing and the plain data registers of
the pipelines have none.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` is asynchronous at the pin and passes a two-flop reset synchronizer. While the
synchronized reset is asserted, every core register returns to its reset value: configuration,
targets, path metrics, pipelines, counters, the zone-loaded flag and the variance sets. Samples
before the synchronized release are ignored, ``dec_valid`` is low, and steps that were pending are
lost. The zone table keeps its contents.

The AHB side sees a core-reset flag. The core drives it high during reset and for 16 core cycles
after, which is more than two hclk periods, so a short core reset cannot be missed. The AHB side
synchronizes it, answers ERROR to the outstanding transfer and to new ones while it is up, and then
ignores the acknowledge until it has seen it low. After its reset the core side accepts a request
only once the flag has fallen and it has seen the request low. A request that the AHB side raised
just before it saw the flag is therefore answered ERROR and never runs, and a cut handshake is never
replayed. The AHB side sees the flag and drops such a request within about ten core cycles, well
inside the 16. A write cut by a core reset may or may not have taken effect before the reset, and is
then reset with everything else.

AHB reset alone
~~~~~~~~~~~~~~~

``ahb_hresetn`` follows the AMBA convention. It is synchronous to hclk, timed with the AHB budget,
and resets the AHB side directly, so a transfer in the first cycle after it rises is served. An AHB
reset in the middle of a handshake drops the request at once. If the core side had already seen the
request, the access completes once in the core domain and is never replayed. A read's data is lost.
The holding registers are not reset and load only when a handshake starts, so a reset on one side
never changes what the other side is still sampling. The detector keeps running through an AHB
reset.

The AHB side raises the request at an hclk edge, as the holding registers take the address and the
write data, so at the end of the first data-phase cycle at the earliest, and at once when the
previous handshake has returned. The reset takes effect at the first rising hclk edge at which
``ahb_hresetn`` is low, and drops the request at that edge. A raised request is therefore up for at
least one hclk period (2.5 ns), which holds two core edges at either grade (2.352 ns at 850 MHz and
2.104 ns at 950 MHz). The core side's synchronizer takes it at the first or the second of them, so a
request that was raised is always seen, and its access runs exactly once. A write whose request was
raised takes effect, and one cut before that has none.

For a ``STATUS`` read with ``FLUSH_CUT`` set, the outcome depends on the hclk cycle in which
``ahb_hresetn`` is first low:

.. list-table::
   :header-rows: 1

   * - ``ahb_hresetn`` first low
     - The read in the core domain
     - ``FLUSH_CUT`` after the reset
   * - Before the core side has seen the request: in the address phase, or in a data-phase cycle at
       whose end the request would be raised or that ends earlier
     - Never runs
     - Set. The next ``STATUS`` read returns it and clears it.
   * - In the core cycle that sees the request: the request is up and the synchronizer takes it
       during this hclk cycle
     - Runs once, because the reset drops the request only at the end of the hclk cycle
     - Clear, and the value that the read took is lost
   * - After the core side has seen the request and before ``HREADYOUT`` returns high
     - Runs once
     - Clear, and the value is lost
   * - In the hclk cycle in which the read completes (``HREADYOUT`` high)
     - Has run
     - Clear. The bus is in reset and does not take ``HRDATA``, so the value is lost.

The core cycle that takes the request, and the hclk cycle in which the acknowledge returns, each move
by one cycle with the phase of the two clocks. Around these moves the order of the reset and the
core's clear is free, and both orders leave the bit clear. The outcome changes only at the edge that
raises the request, which lies in the hclk domain, so no clock phase moves that boundary. A cut in
the core cycle that completes a cut read is kept for the next read, as for any read.

A transfer in the first hclk cycle after ``ahb_hresetn`` rises is served normally, with OKAY and its
data. It waits until the cut handshake has returned, and the core side completes the cut read before
it takes the new request, so a ``STATUS`` read there returns the bit as the table gives.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case analysis and both
clocks run at 100 MHz. Full scan uses 16 chains. Chains do not cross clock domains, so the hclk flops
form chain 15 and the core flops are balanced over chains 0 to 14. ASAP7's scan flop has only QN, so
the chains invert. Every enabled register bank and every SRAM macro has a clock gate (ICG cell)
whose test enable is tied to ``scan_en``. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched in the layout.

Speed grades
------------

One layout serves two SoCs. The drive SoC clocks the read channel at 850 MHz (1.7 Gb/s), and its
faster derivative at 950 MHz (1.9 Gb/s). The block is closed at 950 MHz and signed off twice, once
against each grade's limits. Both grades decide two bits per core cycle with the same function at
the ports, cycle for cycle. No pipeline stage is added for the faster grade: the adaptation feeds
back into the branch metrics, so an extra step would change the decisions, and an extra output
stage would move ``dec_valid`` against the step and the flush. Every offset of section Pipeline
offsets and the latency bound of 1,028 cycles hold in both grades.

The 950 MHz grade is the clock of another SoC, not a bin. The layout is signed off at 950 MHz at
the slow corner, so every good part runs at either clock, and nothing is screened by speed.

.. list-table::
   :header-rows: 1

   * - Limit
     - 850 MHz grade
     - 950 MHz grade
   * - Core clock period (func)
     - 1,176 ps
     - 1,052 ps
   * - Setup uncertainty, core clock and fabric clock
     - 35 ps, 75 ps
     - 35 ps, 75 ps
   * - Hold uncertainty
     - 10 ps
     - 10 ps
   * - On-chip variation
     - 5% early and late
     - 5% early and late
   * - Sample inputs, decision outputs, AHB
     - 530 ps, 650 ps, 1.25 ns
     - 530 ps, 650 ps, 1.25 ns
   * - Neighbours' clock depth for the port budgets
     - 350 ps
     - 350 ps
   * - Insertion delay to every flop and SRAM pin (SS)
     - at most 350 ps
     - at most 350 ps
   * - SRAM macro at full activity
     - 1.2 mW
     - 1.35 mW
   * - Power of the workload
     - at most 38.9 mW
     - at most 43.4 mW
   * - Static IR drop
     - at most 3% per rail
     - at most 3% per rail
   * - SLVT share
     - at most 28% of instances
     - at most 28% of instances
   * - Throughput, latency
     - 2 bits per cycle, at most 1,040 cycles
     - 2 bits per cycle, at most 1,040 cycles

Everything outside the core period is kept in picoseconds. The equalizer and the ECC front end are
the same silicon at the same voltage in both SoCs, so their share of a boundary path does not scale
with the period, and the block absorbs the shorter cycle. The fabric clock, the scan shift at
100 MHz and the shift mode's constraints are the same in both grades.

Power of the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 mW per macro at full activity is energy per cycle at 850 MHz, so at 950 MHz it is
1.2 x 1,176 / 1,052 = 1.341 mW, which we round up to 1.35 mW. The 950 MHz ceiling follows from the
850 MHz one in the same way. Of 38.9 mW, 8.4 mW are the seven macro terms and 0.94 mW is leakage of
cells and SRAMs, which does not depend on the clock. The other 29.56 mW scale to 33.04 mW, and with
9.45 mW of macro terms and the leakage the ceiling is 43.4 mW. Leakage is counted once here, since
the 0.94 mW already holds the SRAMs' own.

Constraints and sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each grade has its own functional SDC, ``func.sdc`` at 1,176 ps and ``func_950.sdc`` at 1,052 ps.
Both set the core period and then read ``func_common.sdc``, which holds the fabric clock, the
uncertainties, the port budgets, the drivers, loads and derates, the crossings and the reset. Two
constraints there follow the grade's period. The scan ports keep the tester's 40% of the period in
func, and each crossing is bounded by one core period. The shift mode keeps ``shift.sdc`` unchanged,
with its crossing bounds at 1,176 ps in both grades.

From release 2.1 the spare flops hang behind their cluster's spare clock gate, which is closed in
functional mode (section Spare cells). The timer then gives them no clock there, and the scan input
that each drives would be unconstrained. ``func_common.sdc`` therefore holds the output of every
unused spare flop behind its gate (D on a tie-low cell, clock from a spare gate) at 1 by case
analysis, the value that D tied low leaves after any edge; the output reaches only the next flop's
scan input, which ``scan_en`` deselects in this mode. A spare flop that a fix takes has D on logic and
is timed like any other register. Shift mode is unchanged: the gates are open, and the links out of
the spare flops are timed at the shift clock.

Sign-off runs the bench and the power workload at the first clock's period of the design
description that it reads. The 950 MHz configuration therefore reads its own description, with
core_clk at 1.052 ns, so that its power and IR drop are measured on a 950 MHz workload. The flow
and the hand-off read ``func_950.sdc``, and the hand-off gives an SDC for each grade. The timing
models do not depend on the grade.

Physical plan
-------------

Size and the sizing parameter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit estimates add up to about 55,000 cells before repair and clock tree. The figures of the
first synthesis with ``STATES = 16`` and ``STATES = 8``, and the choice, are recorded with the
synthesis runs.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Role
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_256x32
     - survivor banks
     - 4
     - 8.36 x 42.0
     - 1,404.5
   * - fakeram_256x64
     - sample delay
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - fakeram7_64x256
     - zone table
     - 1
     - 33.25 x 46.8
     - 1,556.1

The macros take 4,365 um2. With a standard-cell area ``A`` (scan flops included) the core area at
52% starting utilization is ``(A + 4365) / 0.52``, and at 1.3:1 the core is
``sqrt(1.3 x area)`` wide. The planned 8,400 um2 of cells gives a core of about 180 x 138 um. The
frozen netlist has 7,591 um2 of cells with every flop at its scan twin's size, which gives a core of
172.908 x 133.11 um (3,202 sites by 493 rows, 1.299:1, 51.9% starting utilization) and a die of
177.228 x 137.43 um with a 2.16 um margin. This outline was fixed at RTL freeze, and the floorplan
script still derives the outline from the netlist as a check on the starting utilization.

Floorplan
~~~~~~~~~

The floorplan follows the data from west to east. Coordinates are those of the planned 180 x 138 um
core, with the origin at the south-west corner, and scale with the real outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - tjd_input and the sample pins
     - west edge, y 60 to 85, inside the BMU region
   * - tjd_bmu slices
     - x 0 to 112, y 48 to 138, about 50% density
   * - tjd_branch and tjd_acs
     - x 112 to 147, y 54 to 138, about 45%
   * - Survivor banks
     - x 147.3 to 180, y 54 to 138, two columns of two with their pins facing across a 16 um channel
       that holds tjd_survivor and tjd_traceback
   * - Sample delay banks
     - x 0 to 47.4, y 0 to 42, pins facing across a 14 um channel that holds tjd_delay
   * - tjd_adapt, row buffer and arbitration
     - x 47.4 to 100, y 0 to 48, at the zone table's pin edge, about 35%
   * - Zone table
     - x 100 to 133.3, y 0 to 46.8, flush south, pins facing west
   * - tjd_ahb, tjd_cdc_bridge, tjd_regs, reversal and output
     - x 133.3 to 180, y 0 to 54, under 25%

Only the 32-bit register path and the row index and command cross the zone table, and its 512 data
pins face the logic that uses them. Routing passes over the macros on M5 to M7. Channels at macro pin
edges get partial placement blockages so that pin access does not congest. Macros are flush with the
core edge where they meet it, because short rows beside a macro get no taps. Pins are placed by side:
samples west, decisions east, AHB, clocks and resets south, scan north. From release 1.1 on, every
signal pin stays where release 1.0 placed it, so that a chip routed to one release fits the next.

Power grid
~~~~~~~~~~

Signals may use M1 to M7, and the router keeps them on M2 to M7, because its M1 wires could cross a
cell's pin stub over its V0 cut. The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the
block's supply pins on M9, sized for 3% static drop per rail with each SRAM at 1.2 mW (an estimate,
since the models carry no power).

Clock plan
~~~~~~~~~~

The core clock enters at the middle of the south edge. The tree must reach every flop and the seven
SRAM clock pins within 350 ps at the slow corner, with the SRAMs on the register tree. The equalizer
and the ECC front end are clocked at that depth, while sign-off counts port budgets from this block's
mean arrival. We therefore build the tree to a band of 320 to 350 ps at the slow corner rather than to
its minimum, and our own script reports the port registers' arrival against 350 ps. Clock gates are
nodes of the tree: the band holds for the registers and SRAM pins behind them, the spare flops
included. ``scan_en`` has its own buffer tree.

The band is reached at the tree stage, on the extraction that the tree will have once routed:

- From the tree stage on, every estimate forecasts its wires from the kit's extraction rules. The
  wire values of the placement stages had read release 2.0's routed tree 7 to 27 ps late, varying
  with the layers that each trunk took, so that a tree of 16 ps on the estimate came out 29 ps wide.
  The rules read the same routed tree within -1.7 to +4.2 ps (run record "Clock tree estimate
  against extraction").
- The tree is built of one threshold voltage (below), with leaf clusters of at most 24 sinks within
  40 um.
- One buffer at the root lifts the whole tree, and it is sized together with the tree's own root
  buffer until the latest sink comes nearest 342 ps without passing it: 8 ps under the cap, for the
  3 ps or so by which sign-off's extraction reads the top later than the flow's.
- Every leaf whose sinks arrive under 329 ps (9 ps over the floor) is slowed: first a smaller size of
  the leaf at its own threshold voltage, and where its smallest is not enough, a buffer of the tree's
  threshold voltage in front of it, with the leaf enlarged again up to three sizes where that buffer
  lifts its sinks past 342 ps. A leaf that no choice brings into that range is left and listed.
- The cell that drives each SRAM clock pin alone is sized until the pin arrives with the flops'
  median.

The ECO stage then judges the band on the routed extraction and changes no clock cell's threshold
voltage. It resizes an SRAM pin's leaf only where the pin lies more than 2 ps off the flops' median,
slows a leaf only where its sinks arrive under the band itself, and lists every clock cell that it
resizes or inserts.

The tree's threshold voltage follows from the cap, the band, the slew limit and power. Built on the
release 2.1 placement by ``scripts/clock_vt_trial.tcl`` and read on the rules' estimate before any
root delay (run record "Clock trees of release 2.1"):

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Buffers, both trees
     - Sinks (ps)
     - Spread (ps)
     - Clock group power (mW)
   * - RVT, BUFx4 to BUFx12
     - 958
     - 360.0 to 373.7
     - 13.7
     - 6.09
   * - RVT, BUFx4 to BUFx24
     - 633
     - 288.3 to 306.1
     - 17.8
     - 5.79
   * - LVT, BUFx4 to BUFx12
     - 859
     - 285.0 to 303.5
     - 18.5
     - 5.71

The power column is the clock group at the typical corner with default activities, for comparison
only. At RVT the tree of the usual sizes lies over the cap before any delay is added, so RVT needs
the largest buffers, whose wide inputs cost power. Both remaining trees leave room for one root
buffer of about 33 ps and spread alike; the tree stage's leaf balancing takes in their tails either
way. LVT draws 0.08 mW less, its slew at the registers is as sharp or sharper (the tree builder's
worst is 41.9 ps, against sign-off's limit of 60 ps at typical), and its leakage is a few microwatts.
SLVT costs internal power on every edge: on release 2.0's layout the swaps of 806 clock buffers to
SLVT raised the same figure from 6.19 to 6.93 mW. Both trees are therefore LVT from the root to the
leaves. The clock gates are those of synthesis, RVT or LVT (the approved list has no SLVT clock
gate), and are sized only at their own threshold voltage.

Vt plan
~~~~~~~

The approved cell list removes every cell below x1 drive (xp2, xp25, xp33, xp5, xp67 and xp75 sizes)
and every SLVT flop, latch and clock gate, and keeps tap, fill and decap cells. A build-time script
writes filtered copies of the kit's Liberty and LEF, and every step reads only those. RVT is the base,
and synthesis picks each cell's threshold from timing and leakage among all three. SLVT is thereby kept
to the critical loops, under 28% of instances. No cell on a clock net is SLVT: the clock buffers are
LVT (Clock plan), and from release 2.1 no stage changes a clock cell's threshold voltage.

Timing budget of the ACS loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop closes in one cycle at both grades, so the 950 MHz grade sets its budget. At the slow
corner it has 1,052 ps less 35 ps of uncertainty, about 60 to 90 ps of clock-to-Q, 20 to 25 ps of
setup and the 5% derate, which leaves about 888 ps for logic and wire (about 1,000 ps at 1,176 ps).
Branch-metric differences are formed outside the loop, so that each compare is one carry-save add
and one sign.

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Plan at 1,176 ps
     - Release 1.3, 1,176 ps
     - Release 2.0, 1,052 ps
   * - Clock-to-Q
     - 60
     - 68
     - 90
   * - Metric fan-out to the compares
     - with the wire
     - 57
     - 169
   * - Add and compare
     - 500
     - 652
     - 434
   * - Decode of the decision
     - 60
     - 76
     - 138
   * - Select with its fan-out
     - 120
     - 161
     - 105
   * - Wire across the butterfly
     - up to 100
     - in the cells
     - in the cells
   * - Data path
     - about 1,000
     - 1,015
     - 936

The measured columns are the worst loop path of each layout on its hand-off extraction at SS, in
ps (run record "Timing plan of the 950 MHz grade"). The loop needed about 23 ps more than release
1.3 gave at 1,176 ps, plus the 15 ps or so by which the flow's extraction reads worse than
sign-off's. It gained about 100 ps of logic, without a change to the RTL. Synthesized at 1,176 ps,
the add and compare was a ripple of ten full-adder carry cells. Synthesized at 1,052 ps, it is a
carry tree of AND-OR and majority cells, 218 ps faster. The tree loads the metric more, so its
fan-out takes 112 ps more, and the scan flop at the start is RVT where release 1.3 had LVT (22 ps).
What is left of the gain is the loop's sign-off slack at 1,052 ps.

Power plan
~~~~~~~~~~

The workload's power at release 1.0 is 45.77 mW at the typical corner (run record "Power of release
1.0"): 25.35 mW in the seven SRAMs, of which 15.4 mW is their clock pins' energy at every edge, 0.9
mW leakage and 8.4 mW the 1.2 mW per macro that sign-off adds; 8.3 mW in the clock trees (3.7 mW
buffers, 0.55 mW gates, 4.1 mW the registers' clock pins); 11.2 mW in the branch-metric unit's
registers and logic, 2.4 mW in the add-compare-select and under 1 mW in each other unit. The
target of release 1.1 is at most 38.9 mW (15% below 1.0), with every other target of 1.0 kept.
Each step names the breakdown line behind it and its expected saving; each is judged with the power
estimate before routing (``make power-estimate``, the workload on the netlist after the clock tree
with placement parasitics) and then by sign-off on the routed layout.

P1. SRAM clock gates (breakdown line: SRAM clock pins, 15.4 mW at 100 edges per 100 cycles). Each
    macro's clock passes an approved clock gate opened by the macro's own chip enable, in the macro
    wrapper, with ``scan_en`` as its test enable like every other gated bank. A macro then sees an
    edge only in a cycle with an access: 0.05 in 100 cycles for the zone table, 20.8 for each delay
    bank and 62 to 63 for each survivor bank in the workload. Expected saving about 9.0 mW (2.29 +
    2 x 2.22 x 0.79 + 4 x 2.17 x 0.38, less about 0.1 mW for the seven gates), to about 36.8 mW. The
    function is unchanged: a macro does nothing at an edge with its chip enable low, and the gate
    opens in exactly the cycles in which the chip enable is high. The clock pins stay on the
    register tree, within 350 ps at the slow corner, and the ECO stage sizes the cell that drives
    each one until it arrives with the registers' median, as for the ungated pins of 1.0.

    Outcome: taken. The estimate before routing fell from 45.93 to 36.78 mW, and sign-off reads
    36.38 mW on the layout of release 1.1 (run records "SRAM clock gates" and "Sign-off of the
    power change"), with the SRAM clock pins at 334.3 to 340.1 ps.

P2. Cell size and threshold voltage (breakdown lines: combinational logic 7.9 mW, the registers'
    data side 4.2 mW). After the clock tree and its repair, a scripted stage gives the spare setup
    slack of paths far from critical to smaller cells and higher threshold voltages. Expected saving
    0.3 to 0.8 mW (a few percent of the switching and internal power of the logic). The stage keeps
    40 ps of estimated setup slack at SS after the tree, above the critical paths (with P1, the
    worst path after the tree read +29.5 ps there and +32.7 ps at sign-off), so that the paths that
    set the sign-off slack are not touched and the routed layout keeps at least 25 ps at SS for the
    wiring and extraction differences seen between the flow and sign-off (14 to 18 ps). Hold repair
    and its margins (20 ps after the tree, 5 ps in the ECO) are unchanged, and a smaller or slower
    cell only adds hold slack, so hold keeps at least 10 ps at FF. The stage is kept only if the
    estimate shows a saving.

    Outcome: not taken (run record "Cell size and threshold voltage"). With 40 ps kept nothing was
    given away, since the worst path lies under the margin; aimed at 29 ps the stage saved 0.23 mW
    (0.6%) with 10,584 cells changed. The block therefore keeps the setup slack of P1's layout,
    +32.7 ps at SS, and its hold of +12.4 ps at FF: both above the 25 ps and 10 ps stated here.

Considered and not taken, from the same breakdown:

- Finer register gating. The large banks (BMU slices, branch sums, metrics) are gated by the step
  and their words change in nearly every step, though each bit changes in only a third of them; a
  gate per word would open as often. The adaptation's step-gated bank (gate open in 83 of 100
  cycles, data changing in 12) takes 0.44 mW in all, so finer gating there saves under 0.3 mW
  against new gates and control.
- Operand isolation in the branch metrics and adaptation. Their operands change only at steps,
  when the results are used; fill steps, whose branch metrics the trellis ignores, are 3 of 83
  steps in 100 cycles, so isolation would save about 0.2 mW of the branch-metric unit's logic.
- A smaller clock tree. The tree's depth is set by the insertion band of 320 to 350 ps that the
  port budgets need, and its leaf count by the slew limit and the 12 ps skew limit; a larger sink
  cluster would trade skew, and with it setup slack in the ACS loop, for a fraction of the 3.7 mW
  of buffers.

Spare cells
~~~~~~~~~~~

Once the base layers are on masks, a functional fix can change only metal and vias. From release
1.2 on, the base layout therefore carries spare cells in small clusters over the standard-cell area,
and a scripted stage connects them (see Metal-only fixes below). The likely fixes of this block are a
few gates of control logic and a register or two: in the bus and register block, in the
adaptation's control (step, skip and zone-change conditions) and in the traceback's control (block
counters, fill flags, best-state handling). The mix serves those.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Count
     - Use
   * - ``flop0``, ``flop1``
     - SDFHx1
     - 2
     - a new or cloned register; the scan flop of the chains, so that a used spare stays scanned
   * - ``gate``
     - ICGx1
     - 1
     - clock of the two spare flops, open only in shift mode until a fix opens it
   * - ``low0`` to ``low2``
     - TIELOx1
     - 3
     - hold the spare inputs, at most 16 each
   * - ``high``
     - TIEHIx1
     - 1
     - a constant 1 for a fix, for example to open the spare clock gate for an ungated register
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - polarity, and as a pair a buffer to re-drive a net or delay a hold path
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2
     - two-input terms of control fixes
   * - ``nand3``, ``nor3``
     - NAND3x1, NOR3x1
     - 2
     - three-input decode of a state or an address
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 2
     - qualify an enable or a valid without changing its polarity
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 4
     - and-or terms in one stage; the approved list keeps these forms at x1
   * - ``ao22``
     - AO22x1
     - 1
     - a 2:1 mux with ``inv0`` on its select, since the approved list has no mux cell
   * - ``xor2``
     - XOR2x1
     - 1
     - compare, parity, or a bit inverted under control

A cluster holds 21 cells, all RVT at x1 or larger and on the approved list, in three rows (2.79 um2
of cells, 3.73 x 0.81 um).

Grid and count. The clusters stand on a grid of equal cells over the core, at most 20 um on a side:
9 x 7 points at a pitch of 19.2 x 19.0 um. In open area no site is then farther than 13.5 um from a
grid point, which leaves 1.5 um for the moves below. A cluster takes the place within 0.5 um of its
point where global placement left the least cell area. A point that falls in a macro, its halo, a tap column or a macro's pin-access strip moves
to the nearest free place within a pitch, and is dropped where that place lies within half a pitch of
another cluster. None stands in a halo or a pin-access strip. We expect 59 clusters (four of the 63
points fall in the delay banks and the zone table with a cluster beside them) and 1,239 spare cells,
2.1% of about 59,100 placed cells, with the farthest standard-cell site within 15 um of a cluster.
The spare report (``make spare-report``) measures these on the final layout.

Holding. Every spare input is tied to one of its cluster's tie-low cells, and every gate output is
open, except the spare clock gate's, which clocks the cluster's two spare flops.
The logic spares and their tie nets are don't-touch, so that repair neither removes nor buffers them.
The clusters are placed after global placement, as a stage of their own, and fixed, so that detailed
placement, the clock tree, repair and routing place around them and never move them. Global
placement runs without them and is exactly that of release 1.1; the rest of the layout moves only
where legalization makes room for a cluster (about 3 um2 of cells at each, chosen where global
placement left the least) and where the later stages answer to the spares' own loads.

Spare flops. The two flops of a cluster hang behind the cluster's spare clock gate, with D tied low
and SE on ``scan_en``, and are stitched into the chains by location. The gate's clock pin is a sink
of the tree and its test enable is on ``scan_en``, like every gated register bank. In shift mode
the gate is open and the flops shift in their chains, so full scan on 16 chains stays. In
functional mode the gate is closed and the flops hold, and they and their clock pins draw no clock
power. The two clusters nearest the bus flops hang on ``hclk`` instead and join chain 15, so that a
fix in the fabric domain finds flops of its own. Until release 2.0 the spare flops hung on the tree
directly and took every edge: on release 1.2 that cost 0.59 mW of the workload's power, most of it
for the 177 clock pins of the spare flops and gates (run record "Release 1.2").

The gate's enable is on ``scan_en`` too, not on a tie-low cell. A clock gate opens on its enable or
its test enable, so with both on ``scan_en`` it opens exactly when a tie-low enable would, in every
mode and cycle. The timer, however, passes no edge through a clock gate whose enable a tie cell holds
at 0, even while the test enable is held at 1, so with a tie-low enable the scan links out of the
spare flops would go untimed in shift mode (65 unconstrained scan inputs, run record "Clock trees of
release 2.1"). In functional mode the spare flops take no edge, and the SDC holds their outputs by
case analysis (section Constraints and sign-off configurations).

A spare flop behind its closed gate keeps its power-up value in functional mode. It feeds only the
next scan input, which ``scan_en`` = 0 deselects, so its value reaches no output, but sign-off's
equivalence check cannot decide the next state of such a register against the synthesized netlist,
which has no counterpart. Its comparison therefore holds the spare gates' enable at 1 as well as
``scan_en`` at 0, so that each spare flop loads its tied-low D as on release 2.0's ungated spare
clock; a spare flop that reached functional logic would still fail it. The closed gate in
functional mode and the open gate in shift mode are checked by the spare check and the scan shift
run (sign-off configurations, section ``[[inserted]]``).

The spare flops move behind their gate at the tree stage, before the tree is built, so that every
cell keeps the place that placement gave it. The tree builder balances the gate with its two flops
against every other sink, and the band holds for the spare flops with the gate open: the flow's
stages from the tree on, and our own clock check, time them so.

A fix that uses a spare flop opens its gate in metal: the gate's enable leaves ``scan_en`` for the
output of the cluster's tie-high cell, for a flop that clones or adds an ungated register, or for
the bank's enable, for a gated one. The flop then keeps its clock net and chain place, and the fix
connects D and QN. The trial patch (``eco/trial.patch``) clones an ungated register this way.

Cost. 1,239 cells and 165 um2, which raises the utilization by 0.7 points. Until release 2.0 the spare
flops' and gates' clock pins (177 sinks) toggled in every cycle, and the tree grew to reach them;
from release 2.1 only the 59 gates' clock pins do. We expect 0.2 to
0.4 mW more in the workload (the clock pins and the tree, and the spares' leakage) over release 1.1's
36.38 mW, inside the 38.9 mW target.

Outcome (run records "Spare cells at placement and global route" and "Release 1.2"): 59 clusters,
1,239 spare cells, 2.1% of 59,534 placed cells, and the farthest standard-cell site 14.27 um from a
cluster. The spare flops arrive at 330.3 to 342.0 ps on the sign-off extraction, inside the band.
The workload's power rose by 0.59 mW to 36.96 mW, more than the 0.2 to 0.4 mW expected: the spare
flops take 0.12 mW and the spare gates 0.02 mW, the clock buffers 0.36 mW more (40 more buffers, and
longer leaves, to reach 177 sinks spread over the core), the hold buffers of the new scan links 0.06
mW and the rest of the logic 0.03 mW. The logic spares' leakage is under 0.001 mW.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes connections on the routed base layout and nothing else. Every cell stays
where it is, at its size, so the base layers and the fill are those of the base. The new function
comes from the spare clusters. The fix is written as a patch in ``eco/`` and made with ``make
metal-eco PATCH=eco/NAME.patch`` on the base's final DEF, into ``build/metal_eco/NAME/``.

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

Lines apply in order, and ``#`` starts a comment, which names the spares that the fix takes. A pin
is disconnected before it is connected again, so the patch names every connection that it makes or
breaks. An unknown instance, pin or net, a supply pin, or any other line stops the stage with the
line's number. A patch cannot add, remove, move or resize a cell.

The stage routes only the touched nets, those whose pins differ from the base or that the patch
creates. In a scratch session from the base DEF, every other routed signal net is made special with
its wire copied segment by segment and via by via, so that the router sees only the touched nets and
takes every other shape as fixed. The touched nets lose their old wire and are routed on the lowest
layer range that leaves them clean (M2 to M3, then M2 to M4 and M2 to M5). Their new entries are
spliced into a copy of the base DEF in place of the old ones, and every other line of the base stays
byte for byte. A fresh session then checks placement, the connection of every touched net and its
antennas, writes the netlist and the GDS, and reports timing at SS and FF and the clock arrivals.
The stage repairs nothing: a fix that breaks setup, hold or slew is changed by hand.

A released fix is signed off by the block's own configuration, whose files are then the patched
layout in ``build/metal_eco/NAME/``, and a trial fix by a configuration of its own with the same
limits, modes and exceptions. Either has a ``[frozen]`` table that starts from the base layout and
keeps the base layers, pins, outline, clock tree and every metal and via layer that the stage
reports unchanged. A fix that keeps the function is compared with the base's synthesized netlist, a
functional fix with the netlist of its new RTL. Release 1.3 is the first released fix: its base is
release 1.2's layout, rebuilt from that release's commit (``make base``), and its patch is
``eco/flush_cut.patch``.

