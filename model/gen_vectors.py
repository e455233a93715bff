import argparse
import os
import random
import sys

import tjd_model as tm
from channel import Channel

ITEM_CYCLES = 40          # longest AHB transfer in core cycles, the bench fails beyond it
RESET_QUIET = 6           # idle cycles after each core reset release
LATENCY_EXTRA = 2         # input and output registers around the step pipeline
LATENCY_LIMIT = 1040
CUT_SWEEP = 24            # cycles of the flush cut against a STATUS read

OP_END = 0
OP_CYCLE = 1
OP_WRITE = 2
OP_READ = 3
OP_CORE_RESET = 4
OP_AHB_RESET = 5
OP_WAIT_AHB = 6
OP_MARK = 7

ALLOW_OKAY = 1
ALLOW_ERROR = 2
ALLOW_BOTH = 3
NOT_CHECKED = 0
NO_REFERENCE = 0xFFFF

# A cut whose place against a read's completing cycle is not known is returned by exactly one of
# two reads, the first marked CUT_FIRST and the second CUT_LAST, and their masks leave FLUSH_CUT out.
CUT_FIRST = 4
CUT_LAST = 8
FLUSH_CUT = 1 << 3

# Checks made on the model's results, which stop the vectors of a run where they fail
FILL_CHECK = "fill_tail"
ROW_CHECK = "active_row"


class CheckFailure(Exception):
    pass


class Run:
    """One bench run: the stimulus, the model beside it and the expected results."""

    def __init__(self, name, seed, states=16):
        self.name = name
        self.random = random.Random(seed)
        self.detector = tm.Detector(states)
        self.patterns = 2 * states
        self.stim = []
        self.expected = []
        self.cycles = 0
        self.elapsed = 0
        self.step_cycles = []
        self.worst_latency = 0
        self.queue_free = 0
        self.windows = []
        self.real_count = 0
        self.sent = {}            # real step of this segment: (decision, case)
        self.sent_segments = []
        self.findings = []        # (check, case, message)
        self.idle(RESET_QUIET)

    @property
    def core(self):
        return self.detector.core

    # SAMPLE STREAM

    def sample(self, y0, y1, sector=0, zone=0):
        real = int(self.core.enable)
        word = (OP_CYCLE << 60) | (1 << 32) | (real << 29) | (1 << 28) | (sector << 24)
        word |= ((zone & 63) << 16) | ((y1 & 63) << 8) | (y0 & 63)
        self.stim.append(word)
        self.detector.cycle(1, y0 & 63, y1 & 63, sector, zone)
        self.tick()
        if not real:
            return None
        self.real_count += 1
        return self.real_count - 1

    def idle(self, count):
        while count > 0:
            chunk = min(count, 0xFFFF)
            junk = self.random.getrandbits(25) & 0x13F3F3F
            self.stim.append((OP_CYCLE << 60) | (chunk << 32) | junk)
            for _ in range(chunk):
                self.detector.cycle(0, 0, 0, 0, 0)
                self.tick()
            count -= chunk

    def ignored_sample(self, channel, zone):
        """A valid sample with a sector start that the core must ignore, as in reset."""
        _, y0, y1 = channel.step(None)
        word = (OP_CYCLE << 60) | (1 << 32) | (1 << 28) | (1 << 24)
        word |= ((zone & 63) << 16) | ((y1 & 63) << 8) | (y0 & 63)
        self.stim.append(word)
        self.detector.cycle(0, 0, 0, 0, 0)
        self.tick()

    def stream(self, channel, steps, sectors=(), bits=None):
        """Feed steps from the channel; sectors maps a step index to its zone."""
        sectors = dict(sectors)
        for i in range(steps):
            _, y0, y1 = channel.step(None if bits is None else bits(i))
            if i in sectors:
                self.sample(y0, y1, 1, sectors[i])
            else:
                self.sample(y0, y1)

    def stream_clean(self, channel, steps, case, sectors=(), bits=None, skip=0, tail=0):
        """Noise-free steps, whose decisions must be the sent bits except in the first skip and last tail.

        The margins keep out steps that noise next to the stretch may still reach.
        """
        floor, jitter = channel.floor, channel.jitter
        channel.floor = channel.jitter = 0.0
        sectors = dict(sectors)
        for i in range(steps):
            sent, y0, y1 = channel.step(None if bits is None else bits(i))
            index = self.sample(y0, y1, int(i in sectors), sectors.get(i, 0))
            if index is not None and skip <= i < steps - tail:
                self.sent[index] = (sent[0] | (sent[1] << 1), case)
        channel.floor, channel.jitter = floor, jitter

    def stream_past_window(self, channel):
        """Stream until the idle cycles counted so far have left the fill-budget window.

        The register writes before this are pauses of unknown length, so their idle cycles would
        make the budget fill of later gaps unpredictable while they stay in the window.
        """
        group = self.core.steps // tm.GROUP_STEPS
        self.stream(channel, (group + tm.WINDOW_GROUPS) * tm.GROUP_STEPS - self.core.steps)

    def settle(self, channel):
        """Stream on until the AHB queue can have drained."""
        self.stream(channel, max(0, self.queue_free - self.cycles) + 8)

    def drain(self):
        self.idle(self.core.fill_gap + tm.FILL_DEPTH + 64)

    def mark(self, code):
        self.stim.append((OP_MARK << 60) | code)

    def tick(self):
        self.cycles += 1
        self.elapsed += 1
        core = self.core
        if core.steps > len(self.step_cycles):
            self.step_cycles.append(self.elapsed)
            arrived = core.steps - 1 - tm.FILL_DEPTH
            if arrived >= 0 and core.samples[arrived][2]:
                latency = self.elapsed - self.step_cycles[arrived] + LATENCY_EXTRA
                self.worst_latency = max(self.worst_latency, latency)
        still_open = []
        for window in self.windows:
            window.observe(self)
            if window.last_cycle > self.cycles:
                still_open.append(window)
            else:
                window.close(self)
        self.windows = still_open

    # AHB QUEUE

    def queue_slot(self):
        start = max(self.queue_free, self.cycles)
        self.queue_free = start + ITEM_CYCLES
        return self.queue_free

    def pause_for(self, items):
        waiting = max(0, self.queue_free - self.cycles) + items * ITEM_CYCLES
        self.core.pause(waiting)
        self.elapsed += waiting
        self.queue_free = self.cycles

    def write(self, address, data, blocking=True, size=2, allowed=None):
        self.stim.append((OP_WRITE << 60) | (int(blocking) << 56) | (size << 48)
                         | (address << 32) | (data & 0xFFFFFFFF))
        effect = allowed is None or allowed != ALLOW_ERROR
        if blocking:
            self.pause_for(1)
            response, _, _ = self.detector.access(True, address, data, size)
        elif not effect:
            self.queue_slot()
            response = tm.ERROR
        else:
            legal = self.detector.legal(True, address, size)
            quiet = address == tm.ADDRESS_ZT_CMD or tm.ADDRESS_ROWBUF <= address < tm.ADDRESS_ROWBUF + 32
            if address == tm.ADDRESS_ZT_CMD and (data >> 8) & 3 == 2 and data & 63 in self.held_rows():
                quiet = False
            if legal and not quiet:
                raise ValueError("%s: a non-blocking write to 0x%03x would move a step" % (self.name, address))
            last = self.queue_slot()
            response, _, _ = self.detector.access(True, address, data, size)
            if address == tm.ADDRESS_ZT_CMD and (data >> 8) & 3 in (1, 2):
                self.windows.append(RowWindow(self, data & 63, last))
        if allowed is None:
            allowed = ALLOW_OKAY if response == tm.OKAY else ALLOW_ERROR
        self.expected.append((allowed, 0, 0, 0))

    def read(self, address, blocking=True, size=2, allowed=None, alternative=None, cut_once=0):
        self.stim.append((OP_READ << 60) | (int(blocking) << 56) | (size << 48) | (address << 32))
        if blocking:
            self.pause_for(1)
        else:
            last = self.queue_slot()
        response, value, mask = self.detector.access(False, address, 0, size)
        if allowed is None:
            allowed = ALLOW_OKAY if response == tm.OKAY else ALLOW_ERROR
        if response != tm.OKAY:
            mask = 0
        if cut_once:
            if address != tm.ADDRESS_STATUS or blocking:
                raise ValueError("%s: only a queued STATUS read can share a flush cut" % self.name)
            mask &= ~FLUSH_CUT
            value &= ~FLUSH_CUT
        other = value if alternative is None else alternative
        index = len(self.expected)
        self.expected.append((allowed | cut_once, mask, value, other))
        if not blocking and response == tm.OKAY:
            self.windows.append(ReadWindow(self, index, address, last, bool(cut_once)))

    def read_status(self, cut=None, blocking=True):
        """STATUS read, where cut says whether the scenario before it must have set FLUSH_CUT."""
        if cut is not None and bool(self.core.flush_cut) != cut:
            raise ValueError("%s: FLUSH_CUT is %d before a read that expects %d at step %d"
                             % (self.name, self.core.flush_cut, int(cut), self.core.steps))
        self.read(tm.ADDRESS_STATUS, blocking=blocking)

    def wait_ahb(self):
        self.stim.append(OP_WAIT_AHB << 60)
        self.pause_for(0)

    def core_reset(self, length=16, delay=NO_REFERENCE, quiet=RESET_QUIET + 40):
        self.stim.append((OP_CORE_RESET << 60) | (delay << 16) | length)
        self.flush_windows()
        self.detector.core_reset()
        self.sent_segments.append(self.sent)
        self.sent = {}
        self.real_count = 0
        self.step_cycles = []
        self.queue_free = self.cycles
        self.idle(quiet)

    def ahb_reset(self, length=3, delay=NO_REFERENCE, blocking=False):
        self.stim.append((OP_AHB_RESET << 60) | (int(blocking) << 56) | (delay << 16) | length)
        self.expected.append((NOT_CHECKED, 0, 0, 0))
        if blocking:
            self.pause_for(1)
        else:
            self.queue_slot()

    def abandon(self, address, data=None, runs=True):
        """A queued read, or a write of data, that an AHB reset queued right behind it cuts.

        runs says whether the core side completes it. A read then takes its effect on FLUSH_CUT and
        a write its effect on the register, as if the core had served it at once.
        """
        write = data is not None
        op = OP_WRITE if write else OP_READ
        self.stim.append((op << 60) | (2 << 48) | (address << 32) | ((data or 0) & 0xFFFFFFFF))
        self.expected.append((NOT_CHECKED, 0, 0, 0))
        self.queue_slot()
        if runs:
            self.detector.access(write, address, data)

    def held_rows(self):
        """Rows that the working set or the BMU set may hold, which a bus row write reloads."""
        core = self.core
        rows = {row for _, _, row, _ in core.commits}
        if core.zone_loaded:
            rows.add(core.adapt_zone)
        if any(core.load_pipe):
            rows.add(core.load_row)
        if core.in_flight or core.bmu_pending:
            rows.add(core.bmu_zone)
        return rows

    def flush_windows(self):
        for window in self.windows:
            window.close(self)
        self.windows = []

    # REGISTER HELPERS

    def write_row(self, row, codes):
        for i in range(8):
            group = (list(codes) + [0] * 32)[4 * i:4 * i + 4]
            self.write(tm.ADDRESS_ROWBUF + 4 * i, group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24))
        self.write(tm.ADDRESS_ZT_CMD, (2 << 8) | row)

    def read_row(self, row):
        blocking = self.core.drained()
        self.write(tm.ADDRESS_ZT_CMD, (1 << 8) | row, blocking=blocking)
        for i in range(8):
            self.read(tm.ADDRESS_ROWBUF + 4 * i, blocking=blocking)

    def read_variances(self):
        blocking = self.core.drained()
        for p in range(self.patterns):
            self.read(tm.ADDRESS_VAR + 4 * p, blocking=blocking)

    def expect_codes(self, case, got, wanted, away_from=None):
        """Codes must equal wanted, or with away_from given lie nearer to wanted in every pattern."""
        if away_from is None:
            wrong = [p for p in range(len(wanted)) if got[p] != wanted[p]]
        else:
            wrong = [p for p in range(len(wanted))
                     if abs(got[p] - wanted[p]) >= abs(got[p] - away_from[p])]
        for p in wrong[:4]:
            message = "pattern %d holds code 0x%02x, loaded 0x%02x" % (p, got[p], wanted[p])
            if away_from is not None:
                message += ", before the load 0x%02x" % away_from[p]
            self.findings.append((ROW_CHECK, case, message))
        if len(wrong) > 4:
            self.findings.append((ROW_CHECK, case, "%d more patterns" % (len(wrong) - 4)))

    def expect_row(self, row, case, wanted, away_from=None):
        if not self.core.drained():
            raise ValueError("%s: row %d is checked while steps are pending" % (self.name, row))
        self.read_row(row)
        got = [(self.core.rowbuf[i // 4] >> (8 * (i % 4))) & 255 for i in range(self.patterns)]
        self.expect_codes("%s, row %d read back" % (case, row), got, wanted, away_from)

    def expect_variances(self, case, wanted, away_from=None):
        if not self.core.drained():
            raise ValueError("%s: VAR is checked while steps are pending" % self.name)
        self.read_variances()
        got = [tm.encode(v) for v in self.core.variance]
        self.expect_codes("%s, VAR read back" % case, got, wanted, away_from)

    def control(self, enable=1, adapt=1, fill_gap=256):
        self.write(tm.ADDRESS_CTRL, enable | (adapt << 1) | (fill_gap << 16))

    def targets(self, values):
        for p, value in enumerate(values):
            self.write(tm.ADDRESS_TARGET + 4 * p, value & 63)

    # OUTPUT FILES

    def compare_sent(self):
        """Findings for noise-free steps whose decisions differ from the sent bits."""
        cases = {}
        for sent, (outputs, _) in zip(self.sent_segments + [self.sent], self.detector.segments):
            for index, (bits, case) in sorted(sent.items()):
                checked, wrong = cases.setdefault(case, ([], []))
                checked.append(index)
                if index >= len(outputs):
                    wrong.append((index, bits, None))
                elif outputs[index][0] != bits:
                    wrong.append((index, bits, outputs[index][0]))
        for case, (checked, wrong) in cases.items():
            if not wrong:
                continue
            shown = []
            for index, bits, decided in wrong[:3]:
                if decided is None:
                    shown.append("step %d not decided" % index)
                else:
                    shown.append("step %d sent %d%d decided %d%d"
                                 % (index, bits & 1, bits >> 1, decided & 1, decided >> 1))
            self.findings.append((FILL_CHECK, case, "%d of %d steps differ (%s)"
                                  % (len(wrong), len(checked), ", ".join(shown))))

    def finish(self, directory, waived=()):
        self.drain()
        self.flush_windows()
        self.stim.append(OP_END << 60)
        self.detector.finish()
        self.compare_sent()
        for check, case, message in self.findings:
            print("%s: %s%s: %s: %s" % (self.name, check, " (waived)" if check in waived else "", case, message))
        if any(check not in waived for check, _, _ in self.findings):
            raise CheckFailure(self.name)
        os.makedirs(directory, exist_ok=True)
        header = "// generated by make vectors from model/gen_vectors.py, run %s; do not edit\n" % self.name
        with open(os.path.join(directory, "stim.hex"), "w") as f:
            f.write(header)
            f.writelines("%016x\n" % word for word in self.stim)
        with open(os.path.join(directory, "dec.hex"), "w") as f:
            f.write(header)
            segments = self.detector.segments
            for index, (outputs, complete) in enumerate(segments):
                for bits, sector in outputs:
                    f.write("%02x\n" % ((sector << 2) | bits))
                last = index == len(segments) - 1
                f.write("%02x\n" % (0x80 | (int(last) << 6) | int(complete)))
        with open(os.path.join(directory, "ahb.hex"), "w") as f:
            f.write(header)
            for allowed, mask, value, other in self.expected:
                f.write("%01x%08x%08x%08x\n" % (allowed, mask, value & 0xFFFFFFFF, other & 0xFFFFFFFF))
        assert len(self.stim) <= 65536 and len(self.expected) <= 4096
        outputs = sum(len(s[0]) + 1 for s in self.detector.segments)
        assert outputs <= 65536
        if self.worst_latency > LATENCY_LIMIT:
            raise ValueError("%s: a step may take %d cycles" % (self.name, self.worst_latency))
        return self.cycles, outputs, len(self.expected), self.worst_latency


class ReadWindow:
    """A read queued during traffic: every value it may see until the queue reaches it.

    FLUSH_CUT keeps the value that the model's read took, since the model clears it there. A STATUS
    read must therefore not meet a flush cut, unless it shares the cut with a second read.
    """

    def __init__(self, run, index, address, last_cycle, shared=False):
        self.index = index
        self.address = address
        self.last_cycle = last_cycle
        self.shared = shared
        self.held = FLUSH_CUT if address == tm.ADDRESS_STATUS else 0
        self.taken = run.expected[index][2] & self.held
        self.cuts = run.core.flush_cuts
        self.values = []

    def observe(self, run):
        _, value, _ = run.detector.access(False, self.address, peek=True)
        value = (value & ~self.held) | self.taken
        if value not in self.values:
            self.values.append(value)

    def close(self, run):
        if self.held and not self.shared and run.core.flush_cuts != self.cuts:
            raise ValueError("%s: a flush cut meets a queued STATUS read at step %d" % (run.name, run.core.steps))
        allowed, mask, value, other = run.expected[self.index]
        seen = [value] + [v for v in self.values if v != value]
        if len(seen) == 2:
            other = seen[1]
        elif len(seen) > 2:
            for v in seen:
                mask &= ~(v ^ value)
        run.expected[self.index] = (allowed, mask, value, other)


class RowWindow:
    """A zone-table command queued during traffic must not meet a detector access to its row."""

    def __init__(self, run, row, last_cycle):
        self.row = row
        self.first_step = run.core.steps
        self.last_cycle = last_cycle
        self.core = run.core

    def observe(self, run):
        pass

    def close(self, run):
        for step, kind, row in run.detector.table.accesses:
            if step is not None and row == self.row and kind in ("read", "write") \
                    and self.first_step - 2 <= step <= self.core.steps + 2:
                raise ValueError("%s: zone-table command on row %d meets the detector at step %d"
                                 % (run.name, row, step))


def ending_in(steps, state):
    """Bits of a stream that leave the trellis in state {b[2k-2], b[2k-1], b[2k], b[2k+1]}."""
    def bits(i):
        if i == steps - 2:
            return (state >> 3) & 1, (state >> 2) & 1
        if i == steps - 1:
            return (state >> 1) & 1, state & 1
        return None
    return bits


def raised_codes(codes):
    """Codes four octaves above the given ones, far enough that adaptation cannot close the distance."""
    return [min(0xFF, code + 0x40) for code in codes]


# RUNS

def run_workload(seed):
    run = Run("workload", seed)
    channel = Channel(seed, skew=1)
    run.targets(channel.target)
    run.write_row(3, channel.variance_codes(1.5))
    run.write_row(7, channel.variance_codes(0.7))
    run.write(tm.ADDRESS_ADAPT, 3)
    run.control(enable=1, adapt=1)
    sectors = {0: 3, 4096: 3, 8192: 7, 12288: 7}
    total = 14000
    for i in range(total):
        if i == 600:
            run.mark(1)
        if i == total - 100:
            run.mark(2)
        _, y0, y1 = channel.step()
        run.sample(y0, y1, int(i in sectors), sectors.get(i, 0))
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()
    run.read_row(3)
    return run


def run_gaps_fill(seed):
    run = Run("gaps_fill", seed)
    channel = Channel(seed)
    run.write_row(0, channel.variance_codes())
    run.control(enable=1, adapt=1)

    # short gaps, then gaps around FILL_GAP, each far enough from the last
    run.stream(channel, 200, {0: 0})
    run.stream_past_window(channel)
    for gap in [1, 2, 3, 7, 31, 100]:
        run.idle(gap)
        run.stream(channel, run.random.randrange(20, 60))
    run.stream(channel, 600)
    for gap in [255, 256, 257, 300, 128, 600, 1000]:
        run.idle(gap)
        run.stream(channel, 600)

    # gaps shorter than FILL_GAP close together, so the budget starts fill
    for gap in [1, 2, 3, 7, 31, 100, 255, 256, 257, 300, 4, 600, 1, 1000, 128]:
        run.idle(gap)
        run.stream(channel, run.random.randrange(10, 60))
    run.drain()
    run.read(tm.ADDRESS_STATUS)

    # short FILL_GAP
    run.control(enable=1, adapt=1, fill_gap=8)
    run.read(tm.ADDRESS_CTRL)
    run.stream_past_window(channel)
    for gap in [5, 8, 9, 20, 3, 700, 9, 1]:
        run.stream(channel, run.random.randrange(20, 300))
        run.idle(gap)
    run.stream(channel, 300)
    run.drain()
    run.control(enable=1, adapt=1, fill_gap=0)
    for gap in [1, 2, 5, 1]:
        run.stream(channel, run.random.randrange(20, 200))
        run.idle(gap)
    run.stream(channel, 200)
    run.drain()

    # longest FILL_GAP, with gaps that only the budget ends
    run.control(enable=1, adapt=1, fill_gap=511)
    run.stream(channel, 300)
    run.stream_past_window(channel)
    run.idle(400)
    run.stream(channel, 600)
    for _ in range(12):
        run.idle(400)
        run.stream(channel, run.random.randrange(5, 80))
    run.drain()
    run.read_variances()

    # stream ends in each final state, noise-free and then noisy, each flushed after a short FILL_GAP
    run.control(enable=1, adapt=1, fill_gap=16)
    for state in range(16):
        case = "noise-free stream end in state %s" % format(state, "04b")
        run.stream_clean(channel, 80, case, bits=ending_in(80, state), skip=8 if state == 0 else 0)
        run.drain()
    for state in range(16):
        run.stream(channel, 80, bits=ending_in(80, state))
        run.drain()
    run.read_variances()

    # jumps between tracks after a completed flush, the new track noise-free in every fourth case;
    # the first real step after the flush, in cycle FILL_GAP + 523 or later, sets no FLUSH_CUT
    run.control(enable=1, adapt=1)
    run.read_status()
    case = "noise-free stream after a jump between tracks"
    for jump in range(40):
        run.stream(channel, run.random.randrange(60, 160))
        run.idle(run.core.fill_gap + tm.FILL_DEPTH + (0, 1, 7, 90)[jump % 4])
        assert run.core.drained()
        channel.bits ^= run.random.randrange(1, 16)
        if jump % 4 == 3:
            run.stream_clean(channel, 40, case, tail=8)
        else:
            run.stream(channel, 40)
    run.stream(channel, 100)
    run.drain()
    run.read_status(cut=False)
    run.read_variances()

    # fill over a whole traceback block, cut by a real step in the first step of the next block
    run.control(enable=1, adapt=1, fill_gap=16)
    run.stream_past_window(channel)
    case = "noise-free end of a block-long fill"
    for gap in range(24):
        if gap % 2:
            run.stream_clean(channel, run.random.randrange(100, 200), case, skip=8)
        else:
            run.stream(channel, run.random.randrange(100, 200))
        first_fill = run.core.steps
        while run.core.steps % tm.BLOCK or run.core.steps - first_fill < tm.BLOCK:
            run.idle(1)
        run.stream(channel, 60)
    run.drain()
    run.read_variances()
    return run


def run_zones(seed):
    run = Run("zones", seed)
    channel = Channel(seed, jitter=1.3)
    scales = {0: 1.0, 1: 1.4, 2: 0.6, 5: 2.0, 9: 0.8, 33: 1.1}
    for row, scale in scales.items():
        run.write_row(row, channel.variance_codes(scale))
    run.write(tm.ADDRESS_ADAPT, 4)
    run.control(enable=1, adapt=1)

    # zone changes, three of them within 600 steps
    run.stream(channel, 300)
    run.stream(channel, 5200, {0: 1, 800: 1, 2000: 2, 2300: 5, 2500: 9, 3200: 9, 4300: 1})
    run.read(tm.ADDRESS_STATUS)
    run.stream(channel, 2400, {100: 33, 500: 33})
    run.read(tm.ADDRESS_STATUS)
    run.stream(channel, 200)
    run.core_reset()

    # first sector after a core reset in zone 0
    run.control(enable=1, adapt=1)
    run.stream(channel, 3000, {300: 0, 2000: 2})
    run.read(tm.ADDRESS_STATUS)
    run.stream(channel, 100)
    run.core_reset()

    # first sector after a core reset in another zone
    run.control(enable=1, adapt=1)
    run.stream(channel, 2500, {0: 5, 1200: 5})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()
    for row in sorted(scales):
        run.read_row(row)

    # bus load of every row in turn while zone 5 is held, without adaptation so that codes stay exact.
    # Read back are the held row, the newly loaded one and the rows one address bit away.
    zone = 5
    assert run.core.adapt_zone == zone
    run.control(enable=1, adapt=0)
    case = "bus load of every row in turn"
    rows = [[0x40 + (row + 7 * p) % 0x80 for p in range(run.patterns)] for row in range(64)]
    rows[zone] = [tm.encode(v) ^ 0x30 for v in run.core.variance]
    for row in range(64):
        run.write_row(row, rows[row])
    run.stream(channel, 200, {0: zone})
    run.drain()
    run.expect_variances(case, rows[zone])
    run.stream(channel, 100, {0: 40})
    run.drain()
    for row in [zone, 40] + [zone ^ (1 << bit) for bit in range(6)]:
        run.expect_row(row, case, rows[row])
    return run


def run_regs(seed):
    run = Run("regs", seed)
    channel = Channel(seed)
    patterns = run.patterns

    # reset values of every register
    for address in [tm.ADDRESS_ID, tm.ADDRESS_CTRL, tm.ADDRESS_ADAPT, tm.ADDRESS_STATUS, tm.ADDRESS_ZT_CMD]:
        run.read(address)
    for i in range(8):
        run.read(tm.ADDRESS_ROWBUF + 4 * i)
    for p in range(patterns):
        run.read(tm.ADDRESS_TARGET + 4 * p)
    run.read_variances()

    # writes and read-back of every writable register
    run.write(tm.ADDRESS_CTRL, 0xFFFFFFFC)
    run.read(tm.ADDRESS_CTRL)
    run.write(tm.ADDRESS_CTRL, 0x00A50003)
    run.read(tm.ADDRESS_CTRL)
    run.write(tm.ADDRESS_ADAPT, 0xFFFFFFF2)
    run.read(tm.ADDRESS_ADAPT)
    run.write(tm.ADDRESS_ZT_CMD, 0xFFFFFC2A)
    run.read(tm.ADDRESS_ZT_CMD)
    for i in range(8):
        run.write(tm.ADDRESS_ROWBUF + 4 * i, run.random.getrandbits(32))
    for i in range(8):
        run.read(tm.ADDRESS_ROWBUF + 4 * i)
    originals = list(run.core.target_adapt)
    for p in range(patterns):
        run.write(tm.ADDRESS_TARGET + 4 * p, run.random.getrandbits(32))
    for p in range(patterns):
        run.read(tm.ADDRESS_TARGET + 4 * p)
    run.targets(originals)

    # error responses
    for size in (0, 1, 3):
        run.read(tm.ADDRESS_CTRL, size=size)
        run.write(tm.ADDRESS_CTRL, 0, size=size)
    for address in (0x014, 0x018, 0x01C, 0x040, 0x07C, 0x180, 0x200, 0xFFC):
        run.read(address)
        run.write(address, 0x12345678)
    run.write(tm.ADDRESS_ID, 0)
    run.write(tm.ADDRESS_STATUS, 0xFFFFFFFF)
    run.write(tm.ADDRESS_VAR, 0xFFFF)
    run.write(tm.ADDRESS_VAR + 4 * (patterns - 1), 0xFFFF)
    run.read(tm.ADDRESS_CTRL)
    run.read(tm.ADDRESS_ID)

    # zone table round trip
    rows = {}
    for row in (0, 4, 8, 12, 40, 63):
        rows[row] = [run.random.randrange(0x20, 0xA0) for _ in range(32)]
        run.write_row(row, rows[row])
    for row in (63, 0, 40):
        run.read_row(row)
    run.write(tm.ADDRESS_ZT_CMD, (3 << 8) | 12)
    run.write(tm.ADDRESS_ZT_CMD, 4)
    run.read(tm.ADDRESS_ZT_CMD)
    run.read_row(12)

    # samples while disabled are dropped
    run.control(enable=1, adapt=1)
    run.stream(channel, 300, {0: 4})
    run.stream_past_window(channel)
    run.control(enable=0, adapt=1)
    run.stream(channel, 60)
    run.control(enable=1, adapt=1)
    run.read(tm.ADDRESS_STATUS)
    run.stream(channel, 500)

    # zone-table commands against the detector's loads and write-backs
    change = run.core.steps + 200
    run.stream(channel, 200)
    run.stream(channel, 1, {0: 8})
    for offset in range(12):
        run.write(tm.ADDRESS_ZT_CMD, (1 << 8) | 63, blocking=False)
        run.read(tm.ADDRESS_ROWBUF + 4 * (offset % 8), blocking=False)
        run.stream(channel, 2)
    run.stream(channel, tm.DECIDED_LAG - 40)
    for offset in range(20):
        run.write(tm.ADDRESS_ZT_CMD, (1 << 8) | 40, blocking=False)
        run.read(tm.ADDRESS_STATUS, blocking=False)
        run.read(tm.ADDRESS_VAR + 4 * (offset % patterns), blocking=False)
        run.stream(channel, 3)
    for offset in range(6):
        run.write(tm.ADDRESS_ROWBUF + 4 * offset, 0x30313233 + offset, blocking=False)
        run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | 63, blocking=False)
        run.stream(channel, 4)
    assert run.core.steps > change

    # AHB write to the row of the zone being adapted
    for i in range(8):
        run.write(tm.ADDRESS_ROWBUF + 4 * i, 0x11111111 * (i + 1), blocking=False)
    run.settle(channel)
    assert run.core.adapt_zone == 8
    run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | 8)
    run.stream(channel, 100)
    run.read_row(8)
    run.stream(channel, 600, {100: 0})
    run.drain()
    run.read_row(8)
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()

    # bus load of the active zone's row while idle, then a sector of the same zone
    run.write(tm.ADDRESS_ADAPT, 7)
    assert run.core.adapt_zone == 0 and run.core.zone_loaded
    case = "bus load of the active zone's row while idle"
    before = [tm.encode(v) for v in run.core.variance]
    loaded = raised_codes(before)
    run.write_row(0, loaded)
    run.stream(channel, 300, {0: 0})
    run.drain()
    run.expect_variances(case, loaded, before)
    run.stream(channel, 100, {0: 4})
    run.drain()
    run.expect_row(0, case, loaded, before)

    # the same load with traffic running, the row command stopping the stream briefly
    run.stream(channel, 300)
    run.stream_past_window(channel)
    assert run.core.adapt_zone == 4
    case = "bus load of the active zone's row in traffic"
    loaded = raised_codes([tm.encode(v) for v in run.core.variance])
    for i in range(8):
        group = loaded[4 * i:4 * i + 4]
        run.write(tm.ADDRESS_ROWBUF + 4 * i, group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24),
                  blocking=False)
    run.settle(channel)
    before = [tm.encode(v) for v in run.core.variance]
    run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | 4)
    run.stream(channel, 300)
    run.drain()
    run.expect_variances(case, loaded, before)
    run.stream(channel, 100, {0: 0})
    run.drain()
    run.expect_row(4, case, loaded, before)

    # FLUSH_CUT holds through reads of other registers and clears on the STATUS read that returns it
    run.read_status()
    run.stream_past_window(channel)
    run.idle(run.core.fill_gap + 40)
    run.stream(channel, 200)
    run.drain()
    for address in (tm.ADDRESS_ID, tm.ADDRESS_CTRL, tm.ADDRESS_ZT_CMD, tm.ADDRESS_VAR):
        run.read(address)
    run.read_status(cut=True)
    run.read_status(cut=False)

    # A cut in each core cycle from the one in which a STATUS read is queued to well after it has
    # completed, so that one falls in its completing cycle. The read and the next one must return it
    # exactly once. With FILL_GAP 0 one idle cycle is a fill step and the next real step cuts.
    # Three sweeps move the reads against the bus clock in different steps, so that a drift of the
    # completing cycle between neighbouring offsets cannot skip it in all of them.
    run.control(enable=1, adapt=1, fill_gap=0)
    run.stream(channel, 40)
    for spacing in range(3):
        for offset in range(CUT_SWEEP):
            run.read(tm.ADDRESS_STATUS, blocking=False, cut_once=CUT_FIRST)
            run.stream(channel, offset)
            run.idle(1)
            run.stream(channel, 1)
            run.read(tm.ADDRESS_STATUS, blocking=False, cut_once=CUT_LAST)
            run.settle(channel)
            run.stream(channel, spacing)
    run.drain()
    run.read_status(cut=False)
    return run


def run_resets(seed):
    run = Run("resets", seed)
    channel = Channel(seed)
    run.write_row(6, channel.variance_codes())
    run.control(enable=1, adapt=1)

    # core reset alone in mid-traffic, then a write and a read at once
    run.stream(channel, 1500, {10: 6})
    run.core_reset(length=16, quiet=0)
    run.write(tm.ADDRESS_CTRL, 0x00400003, blocking=False, allowed=ALLOW_ERROR)
    run.read(tm.ADDRESS_CTRL, blocking=False, allowed=ALLOW_BOTH)
    run.wait_ahb()
    run.idle(RESET_QUIET + 40)
    run.read(tm.ADDRESS_CTRL)
    run.control(enable=1, adapt=1)
    run.stream(channel, 1500, {0: 6})

    # AHB reset alone in mid-traffic, then a write and a read at once
    run.ahb_reset(length=3)
    run.write(tm.ADDRESS_ROWBUF + 12, 0xA5A55A5A, blocking=False)
    run.read(tm.ADDRESS_ROWBUF + 12, blocking=False)
    run.stream(channel, 1200)
    run.drain()

    # AHB reset during a write and during a read
    for delay in (1, 2, 3, 5, 8):
        old = run.core.rowbuf[1]
        new = 0x01020304 * delay
        run.write(tm.ADDRESS_ROWBUF + 4, new, blocking=False, allowed=NOT_CHECKED)
        run.ahb_reset(length=2, delay=delay)
        run.wait_ahb()
        run.read(tm.ADDRESS_ROWBUF + 4, alternative=old)
        run.read(tm.ADDRESS_ID, blocking=False, allowed=NOT_CHECKED)
        run.ahb_reset(length=2, delay=delay)
        run.read(tm.ADDRESS_ADAPT, blocking=False)
        run.wait_ahb()

    # core reset during a write and during a read
    run.stream(channel, 600)
    run.stream_past_window(channel)
    run.write(tm.ADDRESS_ROWBUF + 8, 0x5555AAAA)
    run.write(tm.ADDRESS_ROWBUF + 8, 0x0F0F0F0F, blocking=False, allowed=ALLOW_BOTH)
    run.core_reset(length=16, delay=2)
    run.read(tm.ADDRESS_ROWBUF + 8)
    run.read(tm.ADDRESS_ID, blocking=False, allowed=ALLOW_BOTH)
    run.core_reset(length=16, delay=3)
    run.read(tm.ADDRESS_ID)

    # core reset during a STATUS read with FLUSH_CUT set: ERROR, and the bit is clear after it
    run.control(enable=1, adapt=1)
    run.stream(channel, 300)
    run.idle(run.core.fill_gap + 100)
    run.stream(channel, 1)
    assert run.core.flush_cut
    run.stream(channel, 100)
    run.read(tm.ADDRESS_STATUS, blocking=False, allowed=ALLOW_ERROR)
    run.core_reset(length=16, delay=0)
    run.read_status(cut=False)

    # core reset pulses at each phase of a zone-table write
    for delay in range(0, 16):
        old = [0x40 + ((delay + i) % 32) for i in range(32)]
        new = [0x70 + ((3 * delay + i) % 32) for i in range(32)]
        run.write_row(20, old)
        for i in range(8):
            group = new[4 * i:4 * i + 4]
            run.write(tm.ADDRESS_ROWBUF + 4 * i, group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24))
        run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | 20, blocking=False, allowed=ALLOW_BOTH)
        run.core_reset(length=1 + delay % 3, delay=delay)
        run.write(tm.ADDRESS_ZT_CMD, (1 << 8) | 20)
        for i in range(8):
            a = sum(old[4 * i + j] << (8 * j) for j in range(4))
            b = sum(new[4 * i + j] << (8 * j) for j in range(4))
            run.read(tm.ADDRESS_ROWBUF + 4 * i, alternative=b if a == run.core.rowbuf[i] else a)

    # traffic resumes in a new zone after the resets
    run.control(enable=1, adapt=1)
    run.stream(channel, 1500, {5: 6})
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()

    # a read in the first cycle after core resets of every short length
    run.drain()
    run.wait_ahb()
    for length in range(1, 7):
        run.core_reset(length=length, quiet=0)
        run.read(tm.ADDRESS_ID, blocking=False, allowed=ALLOW_ERROR)
        run.wait_ahb()
        run.idle(RESET_QUIET + 40)
        run.read(tm.ADDRESS_ID)
    return run


def run_reset_edge(seed):
    run = Run("reset_edge", seed)
    channel = Channel(seed)
    run.control(enable=1, adapt=0)
    run.stream(channel, 300)
    run.drain()

    # a write in the first cycle after short core resets gets ERROR and must leave no trace
    for length in range(1, 5):
        for spacing in range(4):
            run.core_reset(length=length, quiet=0)
            run.write(tm.ADDRESS_ROWBUF + 20, 0x5A5A0000 | (length << 8) | spacing,
                      blocking=False, allowed=ALLOW_ERROR)
            run.wait_ahb()
            run.idle(RESET_QUIET + 40 + spacing)
            run.read(tm.ADDRESS_ROWBUF + 20)
    run.control(enable=1, adapt=0)
    run.stream(channel, 300)
    return run


def run_extremes(seed):
    run = Run("extremes", seed)
    channel = Channel(seed, floor=3.0, jitter=4.0)
    run.write_row(2, channel.variance_codes(4.0))
    run.write(tm.ADDRESS_ADAPT, 0)
    run.control(enable=1, adapt=1)
    run.stream(channel, 800, {0: 2})
    run.stream(channel, 400, bits=lambda i: (0, 0))
    run.stream(channel, 400, bits=lambda i: (1, 1))
    run.stream(channel, 300)
    for i in range(200):
        run.sample(31 if i % 2 else -32, -32 if i % 3 else 31)
    run.stream(channel, 300)
    run.write(tm.ADDRESS_ADAPT, 7)
    run.stream(channel, 300, bits=lambda i: (1, 1))
    run.stream(channel, 300, bits=lambda i: (0, 0))
    run.stream(channel, 100, bits=lambda i: (i & 1, i & 1))
    for i in range(300):
        run.sample(31, 31)
    for i in range(300):
        run.sample(-32, -32)
    run.stream(channel, 600)
    run.read_variances()
    run.drain()
    run.read_variances()
    run.read_row(2)
    return run


def run_targets(seed):
    run = Run("targets", seed)
    channel = Channel(seed, skew=2)
    run.write_row(1, channel.variance_codes())
    run.write(tm.ADDRESS_ADAPT, 3)
    run.control(enable=1, adapt=1)
    run.stream(channel, 1500, {0: 1})
    run.targets(channel.target[:4])
    run.stream(channel, 1500)
    run.idle(60)
    for p in range(4, 8):
        run.write(tm.ADDRESS_TARGET + 4 * p, channel.target[p] & 63)
    run.stream(channel, 1500)
    run.drain()
    run.targets(channel.target)
    run.stream(channel, 1500)
    run.read_variances()
    run.stream(channel, 800)
    run.drain()
    for p in range(run.patterns):
        run.read(tm.ADDRESS_TARGET + 4 * p)
    run.read_variances()
    return run


def run_lookup(seed):
    run = Run("lookup", seed)
    channel = Channel(seed)
    codes = list(range(256))
    run.random.shuffle(codes)
    rows = list(range(16, 24))
    for i, row in enumerate(rows):
        run.write_row(row, codes[32 * i:32 * i + 32])
    run.write(tm.ADDRESS_ADAPT, 7)
    run.control(enable=1, adapt=1)

    # zone changes 64 steps apart keep the lookup on the BMU set, which serves every code twice
    run.stream(channel, 200)
    starts = {64 * i: rows[i % 8] for i in range(16)}
    run.stream(channel, 64 * 16, starts)

    # zone changes 700 steps apart load every row into the working set and write it back
    run.stream(channel, 700, {0: rows[7]})
    for row in rows:
        run.stream(channel, 700, {0: row})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()
    for row in rows:
        run.read_row(row)
    return run


def run_zone_timing(seed):
    run = Run("zone_timing", seed)
    channel = Channel(seed, jitter=1.5, skew=2)
    quiet = channel.variance_codes(0.25)
    loud = [0xE0 - code if code < 0xE0 else 0 for code in channel.variance_codes(16.0)]
    zone_a = 4
    zone_b = 44
    zone_c = 50
    run.write_row(zone_a, quiet)
    run.write_row(zone_b, loud)
    run.write_row(zone_c, channel.variance_codes())
    run.targets(channel.target)
    run.write(tm.ADDRESS_ADAPT, 6)
    run.control(enable=1, adapt=1)
    run.stream(channel, 100)
    run.stream(channel, 700, {0: zone_a})

    # sector starts on consecutive steps, so the second BMU-set load waits behind the first
    for first, second in [(zone_b, zone_a), (zone_a, zone_b), (zone_b, zone_a)]:
        run.stream(channel, 700, {0: first, 1: second})

    # a zone change in each step around the write-back and working-set read of the one before
    zones = [zone_b, zone_a]
    for offset in range(8):
        run.stream(channel, tm.DECIDED_LAG + offset, {0: zones[offset % 2]})
    run.stream(channel, 700, {0: zone_a})

    # zone-table reads from the bus while a sector start in every step keeps the detector's port busy
    for i in range(30):
        run.write(tm.ADDRESS_ZT_CMD, (1 << 8) | zone_c, blocking=False)
        run.read(tm.ADDRESS_ROWBUF + 4 * (i % 8), blocking=False)
        run.stream(channel, 24, {step: zones[step % 2] for step in range(24)})
    run.stream(channel, 700, {0: zone_a})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()
    run.read_row(zone_a)
    run.read_row(zone_b)
    run.read_row(zone_c)

    # Bus row writes around zone changes, each made in a short gap that stops the stream at the
    # step it names. The steps count from the sector start that changes the zone, whose change
    # reaches the adaptation in step DECIDED_LAG.
    incoming_steps = [1, 2, 3, 4, 5, 8, 261, 520, 521, 522]
    outgoing_steps = [522, 523, 524, 525, 526, 527, 528, 530]
    zones = list(range(8, 8 + len(incoming_steps) + len(outgoing_steps) + 2))
    original = {zone: channel.variance_codes(0.5 + 0.1 * (zone % 8)) for zone in zones}
    written = {}
    for zone in zones:
        run.write_row(zone, original[zone])
    run.stream(channel, 700, {0: zones[0]})
    run.stream_past_window(channel)

    def load_rowbuf(codes):
        for i in range(8):
            group = codes[4 * i:4 * i + 4]
            run.write(tm.ADDRESS_ROWBUF + 4 * i, group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24),
                      blocking=False)
        run.settle(channel)

    def write_at(start, offset, row):
        run.stream(channel, start + offset - run.core.steps)
        run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | row)

    # write into the BMU set's new zone while its change is in flight
    for zone, offset in zip(zones[1:], incoming_steps):
        written[zone] = raised_codes(original[zone])
        load_rowbuf(written[zone])
        start = run.core.steps
        run.stream(channel, 1, {0: zone})
        write_at(start, offset, zone)
        assert run.core.in_flight
        run.stream(channel, start + 700 - run.core.steps)
    last = zones[len(incoming_steps)]
    run.drain()
    run.expect_variances("bus write of the new zone's row %d steps after its change" % incoming_steps[-1],
                         written[last], original[last])
    run.stream_past_window(channel)

    # write into the outgoing zone's row once its change has reached the adaptation
    outgoing = zones[len(incoming_steps) + 1]
    run.stream(channel, 700, {0: outgoing})
    for zone, offset in zip(zones[len(incoming_steps) + 2:], outgoing_steps):
        start = run.core.steps
        run.stream(channel, 1, {0: zone})
        written[outgoing] = raised_codes(original[outgoing])
        load_rowbuf(written[outgoing])
        write_at(start, offset, outgoing)
        run.stream(channel, start + 700 - run.core.steps)
        outgoing = zone
    run.drain()

    # Incoming rows hold codes adapted from the written ones after their write-back. Outgoing rows
    # written after the arrival keep the written codes, whether their write-back was dropped or made
    # before the write.
    for zone, offset in zip(zones[1:], incoming_steps):
        run.expect_row(zone, "bus write of the new zone's row %d steps after its change" % offset,
                       written[zone], original[zone])
    for zone, offset in zip(zones[len(incoming_steps) + 1:], outgoing_steps):
        case = "bus write of the outgoing zone's row %d steps after the change" % offset
        if offset > tm.DECIDED_LAG:
            run.expect_row(zone, case, written[zone])
        else:
            run.expect_row(zone, case, written[zone], original[zone])
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()
    return run


def run_short_gaps(seed):
    run = Run("short_gaps", seed)
    channel = Channel(seed)
    run.write_row(0, channel.variance_codes())
    run.control(enable=1, adapt=1)
    run.stream(channel, 200, {0: 0})
    run.stream_past_window(channel)

    # bursts of 64 steps between 100-cycle gaps, none long enough for FILL_GAP
    for _ in range(48):
        run.stream(channel, 64)
        run.idle(100)
    run.stream(channel, 600)
    run.drain()
    run.read_status(cut=False)

    # longest FILL_GAP, with single gaps of exactly that length. The budget starts fill after 504
    # of their idle cycles, so the step after each gap finds the idle count at FILL_GAP and seven
    # fill steps, and cuts the flush.
    run.control(enable=1, adapt=1, fill_gap=511)
    run.read(tm.ADDRESS_CTRL)
    run.stream(channel, 300)
    run.stream_past_window(channel)
    for _ in range(6):
        run.idle(511)
        run.stream(channel, 800)
    for _ in range(24):
        run.stream(channel, 64)
        run.idle(100)
    run.stream(channel, 64)
    run.drain()
    run.read_status(cut=True)

    # noise-free gaps inside a sector, the first one cut after a single fill step
    run.control(enable=1, adapt=1)
    run.stream_past_window(channel)
    for gap in (257, 300, 600):
        case = "noise-free %d-cycle gap in a sector" % gap
        run.stream_clean(channel, 200, case, {0: 0}, skip=16)
        run.idle(gap)
        run.stream_clean(channel, 200, case, tail=16)
        run.stream_past_window(channel)
    run.drain()
    run.read_status(cut=True)

    # fill after a short FILL_GAP cut by the next real step
    run.control(enable=1, adapt=1, fill_gap=16)
    run.stream_past_window(channel)
    case = "noise-free fill after FILL_GAP cut by a real step"
    run.stream_clean(channel, 40, case, skip=16)
    for extra in (1, 2, 3, 5, 9, 17, 33):
        run.idle(16 + extra)
        run.stream_clean(channel, 40, case)
    run.drain()
    run.read_status(cut=True)

    # fill from the budget cut by the next real step, in gaps shorter than FILL_GAP
    run.control(enable=1, adapt=1, fill_gap=511)
    run.stream_past_window(channel)
    case = "noise-free fill from the budget cut by a real step"
    run.stream_clean(channel, 64, case, skip=16)
    for _ in range(10):
        run.idle(100)
        run.stream_clean(channel, 64, case)
    run.drain()
    run.read_status(cut=False)
    run.read_variances()

    # FLUSH_CUT from the real step after each gap, at the ends of the window in which it is set.
    # A gap of g idle cycles puts that step in cycle g + 1 after the last real step. Each gap is
    # left out of the budget window before the next, so no budget fill moves the ends.
    for fill_gap in (256, 16):
        run.drain()
        run.control(enable=1, adapt=1, fill_gap=fill_gap)
        run.read_status()
        for gap, cut in ((fill_gap - 1, False), (fill_gap, False), (fill_gap + 1, True),
                         (fill_gap + tm.FILL_DEPTH - 1, True), (fill_gap + tm.FILL_DEPTH, False)):
            if fill_gap == 256:
                run.stream_past_window(channel)
            else:
                run.stream(channel, 60)
            run.idle(gap)
            run.stream(channel, 1)
            run.read_status(cut=cut, blocking=False)
            run.stream(channel, 60)

    # At FILL_GAP 511 the budget starts fill after 504 idle cycles, so the flush completes, and the
    # window closes, 522 cycles later and seven cycles before FILL_GAP + 522.
    run.drain()
    run.control(enable=1, adapt=1, fill_gap=511)
    run.read_status()
    for gap, cut in ((tm.FILL_BUDGET + tm.FILL_DEPTH - 1, True), (tm.FILL_BUDGET + tm.FILL_DEPTH, False)):
        run.stream_past_window(channel)
        run.idle(gap)
        run.stream(channel, 1)
        run.read_status(cut=cut, blocking=False)
        run.stream(channel, 60)
    run.drain()
    run.read_status(cut=False)
    return run


def run_ahb_reset_busy(seed):
    run = Run("ahb_reset_busy", seed)
    channel = Channel(seed)
    zone_a = 10
    zone_b = 11
    zone_c = 12
    rows = {zone: channel.variance_codes(scale) for zone, scale in ((zone_a, 1.0), (zone_b, 1.5), (zone_c, 0.8))}
    for zone, codes in rows.items():
        run.write_row(zone, codes)
    run.targets(channel.target)
    run.control(enable=1, adapt=1)
    run.stream(channel, 700, {0: zone_a})

    # the bus side holds row zone_c already, so a cut command leaves the same words either way
    run.drain()
    run.read_row(zone_c)
    words = list(run.core.rowbuf)
    run.stream(channel, 100)

    # one-cycle AHB reset while a zone-table read waits behind the detector's port
    zones = [zone_a, zone_b]
    for phase in range(12):
        delay = 1 + phase % 6
        run.write(tm.ADDRESS_ZT_CMD, (1 << 8) | zone_c, blocking=False, allowed=NOT_CHECKED)
        run.ahb_reset(length=1, delay=delay)
        first = tm.ADDRESS_ID if phase % 2 == 0 else tm.ADDRESS_TARGET + 12
        run.read(first, blocking=False)
        run.read(tm.ADDRESS_TARGET + 4 * (phase % run.patterns), blocking=False)
        index = phase % 8
        value = 0x5A000000 | (phase << 16) | 0x3C3C
        run.write(tm.ADDRESS_ROWBUF + 4 * index, value, blocking=False)
        run.read(tm.ADDRESS_ROWBUF + 4 * index, blocking=False, alternative=words[index])
        run.read(tm.ADDRESS_ID, blocking=False)
        run.stream(channel, 48, {step: zones[step % 2] for step in range(48)})
    run.stream(channel, 700, {0: zone_a})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read(tm.ADDRESS_ID)
    run.read_row(zone_c)
    return run


# AHB reset against a transfer. The offset counts hclk cycles from the cut transfer's address phase
# (cycle 0) to the cycle in which ahb_hresetn first goes low. The slave takes the reset at the end of
# that cycle, and the timings are those of the specification, section AHB reset alone.
#   0        address phase, which the bench withdraws with the reset: before the core side has
#            seen the request, since none is raised.
#   1        first data-phase cycle, at whose end the handshake would start: the same.
#   2        the request rose at the start of this cycle and the core side's synchronizer takes it
#            during it. The reset drops it at the end, one hclk period after it rose, which holds
#            at least two core edges at either bench period, so the read runs.
#   3 to 5   the core side has taken the request and HREADYOUT is low at both periods (3 is still
#            the capturing core cycle at some phases).
#   6 and 7  the acknowledge crosses and HREADYOUT is high in one of them, by clock phase: the
#            cycle in which the read completes, or a wait state before it.
#   8 to 11  after the transfer completed, with nothing left to cut.
# Only offsets 1 and 2 differ in outcome, and their boundary lies in the hclk domain, so no phase
# moves it. The phases move the address phase over eight hclk edges, whose core clock phases step by
# 0.148 ns at 1.176 ns and 0.396 ns at 1.052 ns, and the bench requires cuts in the address phase, in
# a wait state and in the completing cycle.
RESET_OFFSETS = 12
FIRST_SEEN_OFFSET = 2
BUS_PHASES = 8


def run_ahb_reset_status(seed):
    run = Run("ahb_reset_status", seed)
    channel = Channel(seed)
    run.mark(3)
    zone = 9
    run.write_row(zone, channel.variance_codes())
    run.control(enable=1, adapt=1, fill_gap=0)
    run.stream(channel, 400, {0: zone})

    # STATUS read with FLUSH_CUT set, cut by an AHB reset, then a transfer in the first cycle after
    # it. With FILL_GAP 0 one idle cycle is a fill step and the next real step cuts the flush.
    for offset in range(RESET_OFFSETS):
        runs = offset >= FIRST_SEEN_OFFSET
        for phase in range(BUS_PHASES):
            run.stream(channel, 2 * phase + 1)
            run.idle(1)
            run.stream(channel, 1)
            assert run.core.flush_cut
            run.abandon(tm.ADDRESS_STATUS, runs=runs)
            run.ahb_reset(length=1 + phase % 3, delay=offset)
            first = (offset + phase) % 3
            index = phase % 8
            if first == 1:
                run.write(tm.ADDRESS_ROWBUF + 4 * index, 0x5A000000 | (offset << 8) | phase, blocking=False)
                run.read(tm.ADDRESS_ROWBUF + 4 * index, blocking=False)
            elif first == 2:
                run.read(tm.ADDRESS_ID, blocking=False)
            run.read(tm.ADDRESS_STATUS, blocking=False)
            run.read(tm.ADDRESS_STATUS, blocking=False)
            run.settle(channel)

    # ROWBUF write cut the same way, read back in the first cycle after the reset
    for offset in range(RESET_OFFSETS):
        runs = offset >= FIRST_SEEN_OFFSET
        for phase in range(BUS_PHASES // 2):
            index = (offset + phase) % 8
            run.stream(channel, 4 * phase + 1)
            run.abandon(tm.ADDRESS_ROWBUF + 4 * index, 0xA5000000 | (offset << 8) | phase, runs=runs)
            run.ahb_reset(length=1 + phase % 2, delay=offset)
            run.read(tm.ADDRESS_ROWBUF + 4 * index, blocking=False)
            run.settle(channel)

    run.drain()
    run.read_status(cut=False)
    run.read(tm.ADDRESS_ID)
    return run


def run_core_reset_samples(seed):
    run = Run("core_reset_samples", seed)
    channel = Channel(seed)
    zone = 5
    other = 6
    run.write_row(zone, channel.variance_codes())
    run.write_row(other, channel.variance_codes(1.5))
    run.control(enable=1, adapt=1)
    run.stream(channel, 700, {0: zone})

    # Core resets in mid-traffic with samples driven from the first core edge after core_rst_n
    # rises. The bench raises the pin a quarter period after an edge, so the sample at the second
    # edge after it meets the synchronized reset and must be ignored, sector start and zone
    # included, and the one at the third edge is step 0. A read in the first hclk cycle gets ERROR,
    # and one 200 steps later is served. A one-cycle pulse is left out: the synchronized reset then
    # asserts after the pin has risen, and the bench, which starts the next segment at the pin,
    # would count the last decisions of the old stream as new ones.
    for length in (2, 3, 4, 6, 16):
        run.core_reset(length=length, quiet=0)
        run.read(tm.ADDRESS_ID, blocking=False, allowed=ALLOW_ERROR)
        run.ignored_sample(channel, other)
        run.stream(channel, 200, {0: zone})
        run.read(tm.ADDRESS_CTRL, blocking=False)
        run.stream(channel, 400 + 37 * length)
    run.drain()
    run.read_status(cut=False)
    run.read(tm.ADDRESS_ID)
    return run


def run_zone_lookup(seed, states=16):
    """Lookup source from a zone change's arrival at the adaptation to the commit of its load.

    Adaptation is off and the two rows lie far apart (W 255 and L 29 against W 2 and L 129), so
    that random samples give decisions that follow every broadcast weight and log term. Each
    working-set load is reached in another way: the first zone after a core reset, a change after
    changes every 700 steps, the last of two changes 300 steps apart after a suspension, and a
    change that starts one to four steps after the arrival of the one before.
    """
    run = Run("zone_lookup" if states == 16 else "zone_lookup_%d" % states, seed, states)
    patterns = 2 * states
    rows = {0: [0x30] * patterns, 1: [0xC0] * patterns}
    for row, codes in rows.items():
        run.write_row(row, codes)
    run.control(enable=1, adapt=0)

    def stream_random(steps, sectors=()):
        sectors = dict(sectors)
        for i in range(steps):
            y0, y1 = run.random.randrange(64), run.random.randrange(64)
            run.sample(y0, y1, int(i in sectors), sectors.get(i, 0))

    # the first zone after a core reset, then a change every 700 steps
    stream_random(700 * 14, {700 * i: i % 2 for i in range(14)})

    # two changes 300 steps apart: the first arrives while the second is in flight
    stream_random(1400, {0: 1, 300: 0})

    # a change one to four steps after the arrival of the one before, at the arrival plus offset
    for offset in range(1, tm.WORK_LOAD_STEP + 1):
        start = tm.DECIDED_LAG + offset
        stream_random(start + 700, {0: 1, start: 0})

    # A bus write into the new zone's row after its arrival and before the load's read reaches the
    # working set only, so the BMU set then holds other codes than the row until the commit.
    for offset, code in zip(range(1, 4), (0x90, 0x30, 0xC0)):
        rows[1] = [code] * patterns
        for i in range(8):
            group = (rows[1] + [0] * 32)[4 * i:4 * i + 4]
            run.write(tm.ADDRESS_ROWBUF + 4 * i, group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24),
                      blocking=False)
        stream_random(200)
        stream_random(tm.DECIDED_LAG + offset, {0: 1})
        run.write(tm.ADDRESS_ZT_CMD, (2 << 8) | 1)
        stream_random(700 - tm.DECIDED_LAG - offset)
        stream_random(700, {0: 0})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    run.read_variances()

    # the first zone after another core reset is zone 1
    run.core_reset()
    run.control(enable=1, adapt=0)
    stream_random(1400, {0: 1, 700: 0})
    run.drain()
    run.read(tm.ADDRESS_STATUS)
    return run


RUNS = {
    "workload": (run_workload, 11),
    "gaps_fill": (run_gaps_fill, 12),
    "zones": (run_zones, 13),
    "regs": (run_regs, 14),
    "resets": (run_resets, 15),
    "extremes": (run_extremes, 16),
    "targets": (run_targets, 17),
    "lookup": (run_lookup, 18),
    "zone_timing": (run_zone_timing, 19),
    "reset_edge": (run_reset_edge, 20),
    "short_gaps": (run_short_gaps, 21),
    "ahb_reset_busy": (run_ahb_reset_busy, 22),
    "ahb_reset_status": (run_ahb_reset_status, 23),
    "core_reset_samples": (run_core_reset_samples, 24),
    "zone_lookup": (run_zone_lookup, 25),
    "zone_lookup_8": (lambda seed: run_zone_lookup(seed, states=8), 26),
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--waive", action="append", default=[], choices=[FILL_CHECK, ROW_CHECK],
                        help="write a run's vectors even where this check fails")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    failed = []
    for name in args.runs:
        builder, seed = RUNS[name]
        run = builder(seed)
        try:
            cycles, outputs, transfers, latency = run.finish(os.path.join(args.out, name), args.waive)
        except CheckFailure:
            failed.append(name)
            continue
        print("%-10s %6d cycles %6d outputs %5d transfers, latency at most %d cycles"
              % (name, cycles, outputs, transfers, latency))
    if failed:
        print("checks failed, no vectors written for: %s" % " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
