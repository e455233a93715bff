import math
import os
import random
import re
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tjd_model as tm
from channel import Channel


def noiseless_errors(states, steps, seed):
    rng = random.Random(seed)
    k = states.bit_length() - 1
    mask = 2 * states - 1
    bits = [rng.randrange(2) for _ in range(2 * steps)]

    def pattern(n):
        value = 0
        for i in range(n - k, n + 1):
            value = (value << 1) | (bits[i] if i >= 0 else 0)
        return value & mask

    detector = tm.Detector(states)
    for step in range(steps):
        y0 = tm.default_target(pattern(2 * step), states)
        y1 = tm.default_target(pattern(2 * step + 1), states)
        detector.cycle(1, y0 & 63, y1 & 63, 0, 0)
    for _ in range(tm.FILL_DEPTH + 300):
        detector.cycle(0, 0, 0, 0, 0)
    detector.finish()
    outputs = detector.segments[-1][0]
    assert len(outputs) == steps
    return sum(1 for step, (bits_out, _) in enumerate(outputs)
               if bits_out != bits[2 * step] | (bits[2 * step + 1] << 1))


class VarianceUpdate(unittest.TestCase):

    def test_tracks_floating_reference(self):
        rng = random.Random(5)
        for mu in (1, 4, 6, 8):
            for sigma in (0.7, 4.0, 20.0):
                fixed = tm.VAR_RESET
                exact = fixed / 256.0
                total = 0.0
                tracked = 0.0
                count = 0
                for n in range(6000):
                    e = max(-63, min(63, int(round(rng.gauss(0.0, sigma)))))
                    fixed = tm.update_variance(fixed, e * e, mu)
                    exact += (e * e - exact) / 2 ** mu
                    self.assertLessEqual(abs(fixed / 256.0 - exact), 2 ** mu / 256.0 + 1e-9)
                    if n >= 3000:
                        total += e * e
                        tracked += fixed / 256.0
                        count += 1
                self.assertLess(fixed, 1 << 20)
                if mu >= 4:
                    mean = total / count
                    self.assertLess(abs(tracked / count - mean), 0.1 * mean + 2 ** mu / 256.0)

    def test_no_drift_at_small_variance(self):
        fixed = tm.VAR_RESET
        for n in range(4000):
            fixed = tm.update_variance(fixed, 16 if n % 2 else 16, 6)
        self.assertAlmostEqual(fixed / 256.0, 16.0, delta=0.25)

    def test_combined_update(self):
        rng = random.Random(9)
        for _ in range(2000):
            mu = rng.randrange(1, 9)
            v = rng.randrange(0, 3969 * 256)
            e0 = rng.randrange(-63, 64)
            e1 = rng.randrange(-63, 64)
            combined = tm.update_combined(v, e0 * e0, e1 * e1, mu)
            self.assertEqual(combined, v - 2 * (v >> mu) + ((e0 * e0 + e1 * e1) << (8 - mu)))
            self.assertGreaterEqual(combined, 0)
            self.assertLess(combined, 1 << 20)
            exact = v / 256.0
            exact += (e0 * e0 - exact) / 2 ** mu
            exact += (e1 * e1 - exact) / 2 ** mu
            bound = 2 * 2 ** mu / 256.0 + v / 256.0 / 4 ** mu + 3969.0 / 2 ** (2 * mu)
            self.assertLessEqual(abs(combined / 256.0 - exact), bound)

    def test_core_uses_combined_update_for_equal_patterns(self):
        core = tm.Core(tm.ZoneTable())
        core.mu_field = 2
        for sequence, combined in ((0x00, True), (0xFF, True), (0x55, False), (0x3E, False)):
            before = [1000 + 37 * p for p in range(core.patterns)]
            after = tm.apply_update(before, core.error_terms(sequence, 7, -5))
            p0 = (sequence >> 1) & 31
            p1 = sequence & 31
            e0 = 7 - core.target_adapt[p0]
            e1 = -5 - core.target_adapt[p1]
            if combined:
                self.assertEqual(p0, p1)
                self.assertEqual(after[p0], tm.update_combined(before[p0], e0 * e0, e1 * e1, 3))
            else:
                self.assertEqual(after[p0], tm.update_variance(before[p0], e0 * e0, 3))
                self.assertEqual(after[p1], tm.update_variance(before[p1], e1 * e1, 3))
            changed = [p for p in range(core.patterns) if after[p] != before[p]]
            self.assertTrue(set(changed) <= {p0, p1})


class Adaptation(unittest.TestCase):

    def test_variances_settle_near_the_channel(self):
        channel = Channel(21, jitter=0.8)
        detector = tm.Detector()
        detector.table.write(5, [tm.CODE_RESET] * 32)
        core = detector.core
        core.adapt_enable = 1
        core.mu_field = 4
        for step in range(9000):
            _, y0, y1 = channel.step()
            detector.cycle(1, y0 & 63, y1 & 63, int(step == 0), 5)
        self.assertEqual(core.zone_loaded, 1)
        for p in range(32):
            expected = channel.sigma(p) ** 2 + 1.0 / 12
            self.assertLess(abs(core.variance[p] / 256.0 - expected), 0.35 * expected + 0.3,
                            "pattern %d: %.2f against %.2f" % (p, core.variance[p] / 256.0, expected))


class Code(unittest.TestCase):

    def test_against_floating_reference(self):
        for v in list(range(0, 4096)) + [random.Random(3).randrange(1 << 20) for _ in range(20000)]:
            code = tm.encode(v)
            self.assertLess(code, 256)
            d = tm.decode(code)
            self.assertLessEqual(d, v)
            if v >= 32:
                self.assertEqual(code >> 4, int(math.floor(math.log2(v))) - 4)
                self.assertLess(v - d, v / 16.0)
            else:
                self.assertLessEqual(v - d, 1)

    def test_monotonic_and_reset(self):
        previous = -1
        for v in range(1 << 20):
            code = tm.encode(v)
            self.assertGreaterEqual(code, previous)
            previous = code
        self.assertEqual(tm.decode(tm.CODE_RESET), tm.VAR_RESET)
        self.assertEqual(tm.encode(tm.VAR_RESET), tm.CODE_RESET)

    def test_lookup(self):
        self.assertEqual(tm.WEIGHT[0], 255)
        self.assertEqual(tm.LOG[0], 0)
        self.assertEqual(tm.WEIGHT[tm.CODE_RESET], 128)
        self.assertEqual(tm.LOG[tm.CODE_RESET], 62)
        for code in range(1, 256):
            d = tm.decode(code)
            self.assertAlmostEqual(tm.WEIGHT[code], min(255.0, 131072.0 / d), delta=1.0)
            expected = 16 * math.log(d / 256.0) + 40.5
            self.assertTrue(0 <= tm.LOG[code] <= 255)
            if 0 <= expected < 255:
                self.assertEqual(tm.LOG[code], int(math.floor(expected)))


LOOKUP_SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tjd_lookup.sv")
LOOKUP_ENTRY = re.compile(r"8'h([0-9a-f]{2}): entry = \{8'd(\d+), 8'd(\d+)\}")


def lookup_mismatches(path):
    entries = {}
    with open(path) as f:
        for line in f:
            match = LOOKUP_ENTRY.search(line)
            if match:
                entries[int(match.group(1), 16)] = (int(match.group(2)), int(match.group(3)))
    if sorted(entries) != list(range(256)):
        return ["table has %d of 256 entries" % len(entries)]
    return ["code %02x: %s against %s" % (code, entries[code], (tm.WEIGHT[code], tm.LOG[code]))
            for code in range(256) if entries[code] != (tm.WEIGHT[code], tm.LOG[code])]


class GeneratedLookup(unittest.TestCase):

    def test_rtl_table_matches_the_formulas(self):
        self.assertEqual(lookup_mismatches(LOOKUP_SOURCE), [])

    def test_a_changed_entry_is_found(self):
        with open(LOOKUP_SOURCE) as f:
            text = f.read()
        changed = text.replace("8'h60: entry = {8'd128,", "8'h60: entry = {8'd127,")
        self.assertNotEqual(changed, text)
        with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as f:
            f.write(changed)
        try:
            self.assertEqual(len(lookup_mismatches(f.name)), 1)
        finally:
            os.unlink(f.name)


class Trellis(unittest.TestCase):

    def test_noiseless_stream_16_states(self):
        self.assertEqual(noiseless_errors(16, 3000, 1), 0)

    def test_noiseless_stream_8_states(self):
        self.assertEqual(noiseless_errors(8, 2000, 2), 0)

    def test_ties_go_to_the_lowest_predecessor(self):
        self.assertEqual(tm.select([5, 5, 5, 5]), 0)
        self.assertEqual(tm.select([7, 5, 5, 9]), 1)
        self.assertEqual(tm.select([9, 9, 3, 3]), 2)
        self.assertEqual(tm.select([8, 9, 10, 8]), 0)

    def test_modulo_compare_wraps(self):
        self.assertEqual(tm.select([2, 0x3FFE, 5, 0x3FFE]), 1)
        self.assertEqual(tm.select([0x3F80, 0x0010, 0x3F00, 0x0005]), 2)

    def test_noisy_stream_is_mostly_right(self):
        channel = Channel(4, jitter=0.7)
        detector = tm.Detector()
        sent = []
        for _ in range(3000):
            bits, y0, y1 = channel.step()
            sent.append(bits[0] | (bits[1] << 1))
            detector.cycle(1, y0 & 63, y1 & 63, 0, 0)
        for _ in range(tm.FILL_DEPTH + 300):
            detector.cycle(0, 0, 0, 0, 0)
        detector.finish()
        outputs = [bits for bits, _ in detector.segments[-1][0]]
        errors = sum(1 for a, b in zip(outputs, sent) if a != b)
        self.assertLess(errors, 30)


class Fill(unittest.TestCase):

    def test_fill_starts_after_fill_gap_idle_cycles(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 3
        core.cycle(1, 0, 0, 0, 0)
        for expected in (1, 1, 1, 2, 3):
            core.cycle(0, 0, 0, 0, 0)
            self.assertEqual(core.steps, expected)

    def test_fill_stops_after_fill_depth(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 0
        core.cycle(1, 0, 0, 0, 0)
        for _ in range(tm.FILL_DEPTH + 50):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, 1 + tm.FILL_DEPTH)

    def test_no_fill_before_the_first_real_step(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 0
        for _ in range(100):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, 0)


def worst_latency(fill_budget, seed, fill_gap=256, cycles=60000):
    """Worst pin-to-pin latency of the real steps over a random pattern of bursts and gaps."""
    rng = random.Random(seed)
    core = tm.Core(tm.ZoneTable())
    core.fill_gap = fill_gap
    core.fill_budget = fill_budget
    entered = []
    worst = 0
    cycle = 0
    while cycle < cycles:
        burst = rng.randrange(1, 80)
        gap = rng.choice([rng.randrange(1, 16), rng.randrange(16, fill_gap + 1), rng.randrange(1, 1200)])
        for valid in [1] * burst + [0] * gap:
            core.cycle(valid, 0, 0, 0, 0)
            cycle += 1
            if core.steps > len(entered):
                entered.append(cycle)
                arrived = core.steps - 1 - tm.FILL_DEPTH
                if arrived >= 0 and core.samples[arrived][2]:
                    worst = max(worst, cycle - entered[arrived] + 2)
    return worst


class FillBudget(unittest.TestCase):

    def test_budget_starts_fill_after_its_idle_cycles(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 511
        core.cycle(1, 0, 0, 0, 0)
        for _ in range(tm.FILL_BUDGET):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, 1)
        core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, 2)

    def test_counts_leave_the_window_with_their_group(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 511
        core.cycle(1, 0, 0, 0, 0)
        for _ in range(tm.FILL_BUDGET - 1):
            core.cycle(0, 0, 0, 0, 0)
        for _ in range(tm.WINDOW_GROUPS * tm.GROUP_STEPS - 1):
            core.cycle(1, 0, 0, 0, 0)
        self.assertEqual(sum(core.group_idle), 0)
        for _ in range(tm.FILL_BUDGET):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, tm.WINDOW_GROUPS * tm.GROUP_STEPS)

    def test_latency_bounded_over_random_gaps(self):
        bound = tm.FILL_DEPTH + 2 + tm.FILL_BUDGET
        for seed, fill_gap in ((1, 256), (2, 511), (3, 100)):
            self.assertLessEqual(worst_latency(tm.FILL_BUDGET, seed, fill_gap), bound)

    def test_fill_gap_alone_exceeds_the_bound(self):
        unreachable = tm.WINDOW_GROUPS * tm.GROUP_IDLE_MAX + 1
        self.assertGreater(worst_latency(unreachable, 2, 511), tm.FILL_DEPTH + 2 + tm.FILL_BUDGET)


def ideal_stream(steps, seed, tail=(1, 1, 1)):
    """Random bits ending in tail, and their noise-free samples as a list of step pairs."""
    rng = random.Random(seed)
    bits = [rng.randrange(2) for _ in range(2 * steps)]
    bits[len(bits) - len(tail):] = list(tail)

    def pattern(n):
        value = 0
        for i in range(n - 4, n + 1):
            value = (value << 1) | (bits[i] if i >= 0 else 0)
        return value & 31

    samples = [(tm.default_target(pattern(2 * step)), tm.default_target(pattern(2 * step + 1)))
               for step in range(steps)]
    return bits, samples


def decided_errors(detector, bits):
    """Steps whose decided bits differ from the sent ones, after a flush."""
    for _ in range(tm.FILL_DEPTH + 300):
        detector.cycle(0, 0, 0, 0, 0)
    detector.finish()
    outputs = detector.segments[-1][0]
    assert len(outputs) == len(bits) // 2
    return [step for step, (bits_out, _) in enumerate(outputs)
            if bits_out != bits[2 * step] | (bits[2 * step + 1] << 1)]


def ideal_stream_errors(steps, seed, gap_step=None, gap=0, tail=(1, 1, 1)):
    """Decision errors on ideal samples, with one gap before gap_step."""
    bits, samples = ideal_stream(steps, seed, tail)
    detector = tm.Detector()
    for step, (y0, y1) in enumerate(samples):
        if step == gap_step:
            for _ in range(gap):
                detector.cycle(0, 0, 0, 0, 0)
        detector.cycle(1, y0 & 63, y1 & 63, 0, 0)
    return decided_errors(detector, bits)


class FillHoldsTheTrellis(unittest.TestCase):

    def test_stream_end_decides_the_sent_bits(self):
        for seed in range(4):
            self.assertEqual(ideal_stream_errors(1000, seed), [])

    def test_every_end_state_decides_every_bit(self):
        for state in range(16):
            tail = [(state >> i) & 1 for i in (3, 2, 1, 0)]
            self.assertEqual(ideal_stream_errors(300, state, tail=tail), [], "end state %d" % state)

    def test_gap_inside_a_sector_decides_the_sent_bits(self):
        for seed in range(4):
            self.assertEqual(ideal_stream_errors(1000, seed, gap_step=500, gap=300), [])

    def test_long_gap_inside_a_sector_decides_the_sent_bits(self):
        for seed in range(4):
            self.assertEqual(ideal_stream_errors(1000, seed, gap_step=500, gap=600), [])

    def test_gap_across_a_sector_start_decides_the_sent_bits(self):
        for gap in (300, 2000):
            bits, samples = ideal_stream(700, 5)
            detector = tm.Detector()
            detector.table.write(0, [tm.CODE_RESET] * 32)
            for step, (y0, y1) in enumerate(samples):
                if step == 350:
                    for _ in range(gap):
                        detector.cycle(0, 0, 0, 0, 0)
                detector.cycle(1, y0 & 63, y1 & 63, int(step in (0, 350)), 0)
            self.assertEqual(decided_errors(detector, bits), [], "gap of %d cycles" % gap)

    def test_fill_cut_by_real_steps(self):
        bits, samples = ideal_stream(800, 11)
        rng = random.Random(12)
        detector = tm.Detector()
        core = detector.core
        core.fill_gap = 2
        for y0, y1 in samples:
            for _ in range(rng.choice([0, 0, 0, 3, 4, 9])):
                detector.cycle(0, 0, 0, 0, 0)
            detector.cycle(1, y0 & 63, y1 & 63, 0, 0)
        flags = core.fill_flags
        cuts = sum(1 for n in range(1, len(flags)) if flags[n - 1] and not flags[n])
        self.assertGreater(cuts, 50)
        self.assertEqual(decided_errors(detector, bits), [])

        # a fill step's slot repeats the bits of the last real step before it
        last_real = None
        for n, fill in enumerate(flags[:len(core.decided)]):
            if fill:
                self.assertEqual(core.decided[n], last_real)
            else:
                last_real = core.decided[n]

    def test_fill_holds_the_metrics(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 0
        for y in (5, -7, 12, 3):
            core.cycle(1, y & 63, -y & 63, 0, 0)
        metrics = list(core.metric)
        word = core.survivor[-1]
        for _ in range(20):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.metric, metrics)
        self.assertEqual(core.survivor[4:], [word] * 20)
        self.assertEqual(core.fill_flags, [False] * 4 + [True] * 20)

    def test_adaptation_history_skips_fill(self):
        bits, samples = ideal_stream(900, 21)
        detector = tm.Detector()
        detector.table.write(0, [tm.CODE_RESET] * 32)
        core = detector.core
        core.adapt_enable = 1
        core.fill_gap = 2
        sequences = []
        error_terms = core.error_terms

        def record(sequence, y0, y1):
            sequences.append((core.steps - tm.DECIDED_LAG, sequence))
            return error_terms(sequence, y0, y1)

        core.error_terms = record
        for step, (y0, y1) in enumerate(samples):
            if step % 7 == 3:
                for _ in range(6):
                    detector.cycle(0, 0, 0, 0, 0)
            detector.cycle(1, y0 & 63, y1 & 63, int(step == 0), 0)
        for _ in range(tm.FILL_DEPTH + 300):
            detector.cycle(0, 0, 0, 0, 0)
        self.assertIn(True, core.fill_flags)

        real_index = {}
        for n, sample in enumerate(core.samples):
            if sample[2]:
                real_index[n] = len(real_index)
        self.assertGreater(len(sequences), 800)
        for n, sequence in sequences:
            m = real_index[n]
            expected = 0
            for i in range(2 * m - 4, 2 * m + 2):
                expected = (expected << 1) | (bits[i] if i >= 0 else 0)
            self.assertEqual(sequence & 63, expected, "real step %d" % m)


def track(seed, steps, lead):
    """Noise-free samples of a track whose first step follows lead bits that are not sent."""
    rng = random.Random(seed)
    bits = [rng.randrange(2) for _ in range(lead + 2 * steps)]

    def pattern(n):
        value = 0
        for i in range(n - 4, n + 1):
            value = (value << 1) | (bits[i] if i >= 0 else 0)
        return value & 31

    samples = [(tm.default_target(pattern(lead + 2 * step)), tm.default_target(pattern(lead + 2 * step + 1)))
               for step in range(steps)]
    return bits[lead:], samples


class ClearingCore(tm.Core):
    """Core that records the decided steps and the best states at each completed flush."""

    def __init__(self, table):
        super().__init__(table)
        self.at_clear = []

    def step(self, y0, y1, real, sector, zone, clear=False):
        if clear:
            self.at_clear.append((self.real_steps(), len(self.decided), len(self.best_states)))
        super().step(y0, y1, real, sector, zone, clear)


class FlushCompletion(unittest.TestCase):

    def test_last_fill_step_clears_the_metrics(self):
        core = tm.Core(tm.ZoneTable())
        core.fill_gap = 0
        for y in (5, -7, 12, 3, -20):
            core.cycle(1, y & 63, -y & 63, 0, 0)
        metrics = list(core.metric)
        self.assertNotEqual(metrics, [0] * 16)
        for _ in range(tm.FILL_DEPTH - 1):
            core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.metric, metrics)
        core.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.metric, [0] * 16)
        self.assertTrue(core.drained())

    def test_clear_comes_after_the_last_real_step_is_decided(self):
        for steps in (1, 126, 127, 128, 129, 255, 300):
            core = ClearingCore(tm.ZoneTable())
            for _ in range(steps):
                core.cycle(1, 3, 61, 0, 0)
            for _ in range(core.fill_gap + tm.FILL_DEPTH + 10):
                core.cycle(0, 0, 0, 0, 0)
            self.assertEqual(len(core.at_clear), 1)
            real, decided, best = core.at_clear[0]
            self.assertEqual(real, steps)
            self.assertGreaterEqual(decided, steps, "%d steps" % steps)
            self.assertGreaterEqual(best * tm.BLOCK, steps + tm.BLOCK, "%d steps" % steps)

    def test_no_clear_before_the_flush_completes(self):
        core = ClearingCore(tm.ZoneTable())
        for step in range(2000):
            if step % 300 == 299:
                for _ in range(core.fill_gap + tm.FILL_DEPTH - 1):
                    core.cycle(0, 0, 0, 0, 0)
            core.cycle(1, 3, 61, 0, 0)
        self.assertEqual(core.at_clear, [])

    def test_jump_between_tracks_after_a_completed_flush(self):
        failing = []
        for seed in range(24):
            first_bits, first = track(2 * seed, 400, 0)
            second_bits, second = track(2 * seed + 1, 400, 8)
            detector = tm.Detector()
            for step, (y0, y1) in enumerate(first + second):
                if step == len(first):
                    for _ in range(detector.core.fill_gap + tm.FILL_DEPTH):
                        detector.cycle(0, 0, 0, 0, 0)
                detector.cycle(1, y0 & 63, y1 & 63, 0, 0)
            self.assertEqual(detector.core.fill_flags.count(True), tm.FILL_DEPTH)
            errors = decided_errors(detector, first_bits + second_bits)
            if errors:
                failing.append((seed, errors))
        self.assertEqual(failing, [])


def adapted_real_steps(gap):
    """Indices of the real steps that the adaptation updated, for two streams around one gap."""
    channel = Channel(41, jitter=0.6)
    detector = tm.Detector()
    detector.table.write(0, [tm.CODE_RESET] * 32)
    core = detector.core
    core.adapt_enable = 1
    adapted = []
    error_terms = core.error_terms

    def record(sequence, y0, y1):
        adapted.append(core.steps - tm.DECIDED_LAG)
        return error_terms(sequence, y0, y1)

    core.error_terms = record
    for step in range(1200):
        if step == 600:
            for _ in range(gap):
                detector.cycle(0, 0, 0, 0, 0)
        _, y0, y1 = channel.step()
        detector.cycle(1, y0 & 63, y1 & 63, int(step == 0), 0)
    for _ in range(core.fill_gap + tm.FILL_DEPTH + 10):
        detector.cycle(0, 0, 0, 0, 0)
    real_index = {}
    for n, sample in enumerate(core.samples):
        if sample[2]:
            real_index[n] = len(real_index)
    return [real_index[n] for n in adapted]


class FlushAdaptation(unittest.TestCase):

    def test_first_two_steps_after_a_completed_flush_are_not_adapted(self):
        adapted = adapted_real_steps(256 + tm.FILL_DEPTH + 40)
        self.assertEqual([m for m in range(560, 640) if m not in adapted], [600, 601])
        self.assertEqual([m for m in range(1000, 1200) if m not in adapted], [])

    def test_a_flush_cut_short_skips_nothing(self):
        adapted = adapted_real_steps(256 + tm.FILL_DEPTH - 1)
        self.assertEqual([m for m in range(560, 640) if m not in adapted], [])


FLUSH_CUT = 1 << 3


def flush_cut_after(cycle, fill_gap=256, fill_budget=tm.FILL_BUDGET):
    """FLUSH_CUT after a real step in cycle 0 and the next one in the given cycle."""
    detector = tm.Detector()
    detector.core.fill_gap = fill_gap
    detector.core.fill_budget = fill_budget
    detector.cycle(1, 0, 0, 0, 0)
    for _ in range(cycle - 1):
        detector.cycle(0, 0, 0, 0, 0)
    detector.cycle(1, 0, 0, 0, 0)
    _, value, _ = detector.access(False, tm.ADDRESS_STATUS)
    return bool(value & FLUSH_CUT)


def status_cut(detector):
    _, value, _ = detector.access(False, tm.ADDRESS_STATUS)
    return bool(value & FLUSH_CUT)


def cut_flush(detector):
    """A real step, one fill step and the real step that cuts the flush, with FILL_GAP 0."""
    detector.core.fill_gap = 0
    detector.cycle(1, 0, 0, 0, 0)
    detector.cycle(0, 0, 0, 0, 0)
    detector.cycle(1, 0, 0, 0, 0)


class FlushCut(unittest.TestCase):

    def test_first_and_last_cycle_that_set_it(self):
        for fill_gap in (256, 16, 0, 400):
            self.assertFalse(flush_cut_after(fill_gap + 1, fill_gap), "FILL_GAP %d" % fill_gap)
            self.assertTrue(flush_cut_after(fill_gap + 2, fill_gap), "FILL_GAP %d" % fill_gap)
            self.assertTrue(flush_cut_after(fill_gap + 522, fill_gap), "FILL_GAP %d" % fill_gap)
            self.assertFalse(flush_cut_after(fill_gap + 523, fill_gap), "FILL_GAP %d" % fill_gap)

    def test_reset_value_cycles(self):
        ends = list(range(255, 262)) + list(range(774, 781))
        self.assertEqual([c for c in ends if flush_cut_after(c)], [258, 259, 260, 261, 774, 775, 776, 777, 778])

    def test_gap_shorter_than_fill_gap_sets_nothing(self):
        for fill_gap in (256, 16):
            self.assertFalse(flush_cut_after(fill_gap, fill_gap))
            self.assertFalse(flush_cut_after(fill_gap - 1, fill_gap))

    def test_budget_fill_in_a_short_gap_sets_nothing(self):
        detector = tm.Detector()
        core = detector.core
        core.fill_gap = 511
        detector.cycle(1, 0, 0, 0, 0)
        for _ in range(tm.FILL_BUDGET + 2):
            detector.cycle(0, 0, 0, 0, 0)
        self.assertEqual(core.steps, 3)
        detector.cycle(1, 0, 0, 0, 0)
        self.assertFalse(status_cut(detector))

    def test_window_closes_with_a_flush_that_the_budget_started(self):
        # Fill starts after FILL_BUDGET idle cycles, so the flush completes 522 cycles later and
        # the idle count reaches FILL_GAP on the way.
        first_fill = tm.FILL_BUDGET + 1
        ends = list(range(508, 516)) + list(range(first_fill + tm.FILL_DEPTH - 4, first_fill + tm.FILL_DEPTH + 4))
        setting = [c for c in ends if flush_cut_after(c, fill_gap=511)]
        self.assertEqual(setting, [c for c in ends if 512 <= c < first_fill + tm.FILL_DEPTH])

    def test_completed_flush_sets_nothing(self):
        for extra in (1, 7, 300):
            self.assertFalse(flush_cut_after(256 + 522 + extra))

    def test_no_flush_before_the_first_real_step(self):
        detector = tm.Detector()
        detector.core.fill_gap = 0
        for _ in range(300):
            detector.cycle(0, 0, 0, 0, 0)
        detector.cycle(1, 0, 0, 0, 0)
        self.assertFalse(status_cut(detector))

    def test_samples_while_disabled_are_not_real_steps(self):
        detector = tm.Detector()
        core = detector.core
        core.fill_gap = 0
        detector.cycle(1, 0, 0, 0, 0)
        detector.cycle(0, 0, 0, 0, 0)
        core.enable = 0
        detector.cycle(1, 0, 0, 0, 0)
        self.assertFalse(status_cut(detector))
        core.enable = 1
        detector.cycle(1, 0, 0, 0, 0)
        self.assertTrue(status_cut(detector))

    def test_sticky_until_the_read_that_returns_it(self):
        detector = tm.Detector()
        cut_flush(detector)
        for _ in range(600):
            detector.cycle(1, 0, 0, 0, 0)
        for address in (tm.ADDRESS_ID, tm.ADDRESS_CTRL, tm.ADDRESS_VAR):
            detector.access(False, address)
        _, peeked, _ = detector.access(False, tm.ADDRESS_STATUS, peek=True)
        self.assertTrue(peeked & FLUSH_CUT)
        self.assertTrue(status_cut(detector))
        self.assertFalse(status_cut(detector))

    def test_cut_in_the_completing_cycle_is_kept(self):
        # A read between two cycles completes in the second one.
        detector = tm.Detector()
        detector.core.fill_gap = 0
        detector.cycle(1, 0, 0, 0, 0)
        detector.cycle(0, 0, 0, 0, 0)
        self.assertFalse(status_cut(detector))
        detector.cycle(1, 0, 0, 0, 0)
        self.assertTrue(status_cut(detector))
        self.assertFalse(status_cut(detector))

    def test_set_before_the_read_and_again_in_its_cycle(self):
        detector = tm.Detector()
        cut_flush(detector)
        detector.cycle(0, 0, 0, 0, 0)
        self.assertTrue(status_cut(detector))
        detector.cycle(1, 0, 0, 0, 0)
        self.assertTrue(status_cut(detector))
        self.assertFalse(status_cut(detector))

    def test_core_reset_clears_it(self):
        detector = tm.Detector()
        cut_flush(detector)
        detector.core_reset()
        self.assertFalse(status_cut(detector))

    def test_status_read_beside_the_other_fields(self):
        detector = tm.Detector()
        cut_flush(detector)
        _, value, _ = detector.access(False, tm.ADDRESS_STATUS)
        self.assertEqual(value, FLUSH_CUT)

    def test_id_version(self):
        self.assertEqual(tm.Detector(16).access(False, tm.ADDRESS_ID)[1], 0x544A0210)
        self.assertEqual(tm.Detector(8).access(False, tm.ADDRESS_ID)[1], 0x544A0208)


class BestState(unittest.TestCase):

    def test_smallest_metric_wins(self):
        metrics = [900 + 13 * s for s in range(16)]
        metrics[11] = 850
        self.assertEqual(tm.best_state(metrics), 11)

    def test_ties_go_to_the_lowest_state(self):
        self.assertEqual(tm.best_state([7] * 16), 0)
        metrics = [40] * 16
        metrics[13] = 12
        metrics[6] = 12
        metrics[9] = 12
        self.assertEqual(tm.best_state(metrics), 6)
        metrics[1] = 12
        self.assertEqual(tm.best_state(metrics), 1)

    def test_modulo_compare_wraps(self):
        metrics = [0x0100] * 16
        metrics[3] = 0x3F00
        metrics[12] = 0x3F00
        self.assertEqual(tm.best_state(metrics), 3)

    def test_tree_matches_a_flat_search(self):
        rng = random.Random(31)
        for _ in range(3000):
            base = rng.randrange(1 << 14)
            offsets = [rng.choice([0, rng.randrange(4093), rng.randrange(8)]) for _ in range(16)]
            metrics = [(base + offset) & 0x3FFF for offset in offsets]
            smallest = min(offsets)
            self.assertEqual(tm.best_state(metrics), offsets.index(smallest))


def short_gap_latency(fill_gap, burst, gap, cycles, fill_budget=tm.FILL_BUDGET):
    """Worst pin-to-pin latency for bursts of real steps between equal gaps, then a stream end."""
    core = tm.Core(tm.ZoneTable())
    core.fill_gap = fill_gap
    core.fill_budget = fill_budget
    entered = []
    worst = 0
    cycle = 0
    pattern = ([1] * burst + [0] * gap) * (cycles // (burst + gap)) + [1] * burst
    for valid in pattern + [0] * (fill_gap + tm.FILL_DEPTH + 64):
        core.cycle(valid, 0, 0, 0, 0)
        cycle += 1
        if core.steps > len(entered):
            entered.append(cycle)
            arrived = core.steps - 1 - tm.FILL_DEPTH
            if arrived >= 0 and core.samples[arrived][2]:
                worst = max(worst, cycle - entered[arrived] + 2)
    assert core.drained()
    return worst


class ShortGaps(unittest.TestCase):

    def test_gaps_below_fill_gap_keep_the_bound(self):
        self.assertLessEqual(short_gap_latency(256, 64, 100, 8000), tm.FILL_DEPTH + 2 + tm.FILL_BUDGET)

    def test_single_gaps_of_the_longest_fill_gap_keep_the_bound(self):
        self.assertLessEqual(short_gap_latency(511, 800, 511, 8000), tm.FILL_DEPTH + 2 + tm.FILL_BUDGET)
        self.assertLessEqual(short_gap_latency(511, 64, 100, 8000), tm.FILL_DEPTH + 2 + tm.FILL_BUDGET)

    def test_fill_gap_alone_exceeds_the_limit(self):
        unreachable = tm.WINDOW_GROUPS * tm.GROUP_IDLE_MAX + 1
        self.assertGreater(short_gap_latency(256, 64, 100, 8000, unreachable), 1040)
        self.assertGreater(short_gap_latency(511, 800, 511, 8000, unreachable), tm.FILL_DEPTH + 2 + tm.FILL_BUDGET)


def write_row(detector, row, codes):
    for i in range(8):
        word = sum(codes[4 * i + j] << (8 * j) for j in range(4))
        detector.access(True, tm.ADDRESS_ROWBUF + 4 * i, word)
    detector.access(True, tm.ADDRESS_ZT_CMD, (2 << 8) | row)


def read_row(detector, row):
    detector.access(True, tm.ADDRESS_ZT_CMD, (1 << 8) | row)
    codes = []
    for i in range(8):
        _, word, _ = detector.access(False, tm.ADDRESS_ROWBUF + 4 * i)
        codes.extend((word >> (8 * j)) & 255 for j in range(4))
    return codes


def run_sector(detector, zone, steps=tm.DECIDED_LAG + 200):
    detector.cycle(1, 0, 0, 1, zone)
    for _ in range(steps - 1):
        detector.cycle(1, 0, 0, 0, 0)
    for _ in range(tm.FILL_DEPTH + 300):
        detector.cycle(0, 0, 0, 0, 0)


class ActiveZoneLoad(unittest.TestCase):

    def setUp(self):
        self.old = [0x60 + p for p in range(32)]
        self.new = [0x80 + p for p in range(32)]
        self.detector = tm.Detector()
        write_row(self.detector, 5, self.old)
        write_row(self.detector, 6, [0x70] * 32)
        run_sector(self.detector, 5)
        write_row(self.detector, 5, self.new)
        run_sector(self.detector, 5)

    def variances(self):
        return [self.detector.access(False, tm.ADDRESS_VAR + 4 * p)[1] for p in range(32)]

    def test_load_of_the_active_row_takes_effect(self):
        self.assertEqual(self.variances(), [tm.decode(code) for code in self.new])
        run_sector(self.detector, 6)
        self.assertEqual(read_row(self.detector, 5), self.new)


ROW_OLD = 5
ROW_NEXT = 6
ROW_LATER = 7


def codes_of(base):
    return [base + (p % 16) for p in range(32)]


class ZoneTableCase(unittest.TestCase):
    """Three written rows, with ROW_OLD loaded and adapted unless the test starts from reset."""

    def setUp(self):
        self.from_reset()
        self.steps(1, ROW_OLD)
        self.steps(tm.DECIDED_LAG + 100)
        self.assertEqual(self.core.adapt_zone, ROW_OLD)

    def from_reset(self):
        self.channel = Channel(31)
        self.detector = tm.Detector()
        self.rows = {ROW_OLD: codes_of(0x40), ROW_NEXT: codes_of(0x50), ROW_LATER: codes_of(0x58)}
        for row, codes in self.rows.items():
            write_row(self.detector, row, codes)
        self.detector.access(True, tm.ADDRESS_ADAPT, 7)
        self.detector.access(True, tm.ADDRESS_CTRL, 0x01000003)

    @property
    def core(self):
        return self.detector.core

    def steps(self, count, zone=None):
        for i in range(count):
            _, y0, y1 = self.channel.step()
            sector = int(zone is not None and i == 0)
            self.detector.cycle(1, y0 & 63, y1 & 63, sector, zone or 0)

    def steps_to(self, step):
        self.assertGreaterEqual(step, self.core.steps)
        self.steps(step - self.core.steps)

    def detector_accesses(self, first_step, kind, row):
        return [step for step, seen, seen_row in self.core.table.accesses
                if step is not None and step >= first_step and seen == kind and seen_row == row]

    def write(self, row, codes):
        self.rows[row] = codes
        write_row(self.detector, row, codes)

    def decoded(self, row):
        return [tm.decode(code) for code in self.rows[row]]

    def reads(self, count, zone=None):
        """Take count steps and return the detector reads issued in them as (step, set, row)."""
        issued = []
        for i in range(count):
            self.steps(1, zone if i == 0 else None)
            issued.extend((when - tm.SET_COMMIT_STEPS, kind, row) for when, kind, row, _ in self.core.commits
                          if when == self.core.steps - 1 + tm.SET_COMMIT_STEPS)
        return issued


class HeldRowWrite(ZoneTableCase):
    """Bus row writes against the sets that hold the row, with the write placed between two steps."""

    def test_working_set_reloads_at_the_next_free_step(self):
        n = self.core.steps
        self.write(ROW_OLD, codes_of(0xA0))
        self.steps(1)
        self.assertEqual(self.detector_accesses(n, "read", ROW_OLD), [])
        self.steps(1)
        self.assertEqual(self.detector_accesses(n, "read", ROW_OLD), [n + 1])
        self.steps(1)
        self.assertNotEqual(self.core.variance, self.decoded(ROW_OLD))
        self.steps(1)
        self.assertEqual(self.core.variance, self.decoded(ROW_OLD))
        self.assertEqual(self.core.round_robin, 0)
        self.steps(1)
        self.assertEqual(self.core.variance, self.decoded(ROW_OLD))

    def test_steps_up_to_the_reload_read_are_not_adapted(self):
        self.assertIsNotNone(self.core.update_pipe[2])
        self.write(ROW_OLD, codes_of(0xA0))
        self.steps(2)
        self.assertEqual(self.core.update_pipe[1:], [None, None])
        self.steps(1)
        self.assertIsNotNone(self.core.update_pipe[2])

    def test_write_back_stores_values_adapted_from_the_written_row(self):
        self.write(ROW_OLD, codes_of(0xA0))
        self.steps(300)
        adapted = self.core.variance
        self.assertNotEqual(adapted, self.decoded(ROW_OLD))
        self.steps(1, ROW_NEXT)
        self.steps(tm.DECIDED_LAG + 10)
        stored = read_row(self.detector, ROW_OLD)
        self.assertNotEqual(stored, self.rows[ROW_OLD])
        for code, written in zip(stored, self.rows[ROW_OLD]):
            self.assertLessEqual(written - code, 8)
            self.assertLessEqual(code, written)

    def test_write_back_still_to_come_is_dropped(self):
        for offset in range(-2, 8):
            with self.subTest(offset=offset):
                self.setUp()
                arrival = self.core.steps + tm.DECIDED_LAG
                self.steps(1, ROW_NEXT)
                self.steps_to(arrival + offset)
                codes = codes_of(0xA0 + offset)
                self.write(ROW_OLD, codes)
                self.steps(20)
                self.assertEqual(read_row(self.detector, ROW_OLD), codes)
                self.assertEqual(self.core.adapt_zone, ROW_NEXT)
                write_backs = self.detector_accesses(arrival, "write", ROW_OLD)
                if 0 <= offset <= tm.WRITE_BACK_STEP:
                    self.assertEqual(write_backs, [])
                else:
                    self.assertEqual(write_backs, [arrival + tm.WRITE_BACK_STEP])

    def test_write_after_an_issued_load_reloads_after_its_commit(self):
        change = self.core.steps
        self.steps(1, ROW_NEXT)
        load = change + tm.DECIDED_LAG + tm.WORK_LOAD_STEP
        self.steps_to(load + 1)
        self.write(ROW_NEXT, codes_of(0xA0))
        self.steps_to(load + tm.SET_COMMIT_STEPS + 1)
        self.assertEqual(self.core.variance, [tm.decode(code) for code in codes_of(0x50)])
        self.assertEqual(self.detector_accesses(load, "read", ROW_NEXT), [load, load + 2])
        self.steps(2)
        self.assertEqual(self.core.variance, self.decoded(ROW_NEXT))

    def test_current_zone_reloads_the_bmu_set(self):
        change = self.core.steps
        self.steps(1, ROW_NEXT)
        self.steps(10)
        n = self.core.steps
        self.write(ROW_NEXT, codes_of(0xA0))
        self.steps(1)
        self.assertEqual(self.detector_accesses(n, "read", ROW_NEXT), [n])
        self.steps(2)
        self.assertEqual(self.core.bmu_set, self.rows[ROW_NEXT])
        self.assertEqual(self.core.round_robin, 0)
        self.steps_to(change + tm.DECIDED_LAG + tm.WORK_LOAD_STEP + tm.SET_COMMIT_STEPS + 1)
        self.assertEqual(self.core.variance, self.decoded(ROW_NEXT))

    def test_write_in_the_step_of_a_sector_start_is_loaded_once(self):
        change = self.core.steps
        self.steps(1, ROW_NEXT)
        self.write(ROW_NEXT, codes_of(0xA0))
        self.steps(10)
        self.assertEqual(self.detector_accesses(change, "read", ROW_NEXT), [change + 1])
        self.assertEqual(self.core.bmu_set, self.rows[ROW_NEXT])

    def test_intermediate_zone_changes_only_the_table(self):
        self.steps(1, ROW_NEXT)
        self.steps(50)
        n = self.core.steps
        self.write(ROW_NEXT, codes_of(0x90))
        self.steps(10)
        self.assertEqual(self.detector_accesses(n, "read", ROW_NEXT), [n])
        self.steps(1, ROW_LATER)
        self.steps(50)
        n = self.core.steps
        self.write(ROW_NEXT, codes_of(0xA0))
        self.steps(2 * tm.DECIDED_LAG)
        self.assertEqual(self.detector_accesses(n, "read", ROW_NEXT), [])
        self.assertEqual(self.detector_accesses(n, "write", ROW_NEXT), [])
        self.assertEqual(self.core.adapt_zone, ROW_LATER)
        self.assertEqual(read_row(self.detector, ROW_NEXT), self.rows[ROW_NEXT])

    def test_row_held_by_both_sets_reloads_both(self):
        self.steps(1, ROW_NEXT)
        self.steps(20)
        self.steps(1, ROW_OLD)
        self.steps(20)
        n = self.core.steps
        self.write(ROW_OLD, codes_of(0xA0))
        self.assertEqual(self.reads(6), [(n, "bmu", ROW_OLD), (n + 2, "work", ROW_OLD)])
        self.assertEqual(self.core.bmu_set, self.rows[ROW_OLD])
        self.assertEqual(self.core.variance, self.decoded(ROW_OLD))

    def test_both_reloads_due_in_one_step_take_the_working_set_first(self):
        self.steps(1, ROW_NEXT)
        self.steps(20)
        change = self.core.steps
        self.assertEqual(self.reads(2, ROW_OLD), [(change + 1, "bmu", ROW_OLD)])
        n = self.core.steps
        self.write(ROW_OLD, codes_of(0xA0))
        self.assertEqual(self.reads(4), [(n + 1, "work", ROW_OLD), (n + 3, "bmu", ROW_OLD)])
        self.assertEqual(self.core.variance, self.decoded(ROW_OLD))
        self.steps(2)
        self.assertEqual(self.core.bmu_set, self.rows[ROW_OLD])

    def test_write_in_a_gap_waits_for_steps(self):
        for _ in range(tm.FILL_DEPTH + 300):
            self.detector.cycle(0, 0, 0, 0, 0)
        before = list(self.core.variance)
        n = self.core.steps
        self.write(ROW_OLD, codes_of(0xA0))
        for _ in range(50):
            self.detector.cycle(0, 0, 0, 0, 0)
        self.assertEqual(self.core.steps, n)
        variances = [self.detector.access(False, tm.ADDRESS_VAR + 4 * p)[1] for p in range(32)]
        self.assertEqual(variances, before)
        self.steps(4)
        self.assertEqual(self.detector_accesses(n, "read", ROW_OLD), [n + 1])
        self.assertEqual(self.core.variance, self.decoded(ROW_OLD))

    def test_write_of_another_row_leaves_the_sets(self):
        n = self.core.steps
        self.write(ROW_LATER, codes_of(0xA0))
        self.steps(20)
        self.assertEqual(self.detector_accesses(n, "read", ROW_LATER), [])
        self.assertFalse(self.core.work_stale)


class LookupSource(ZoneTableCase):
    """The lookup serves the BMU set from a zone change to the commit of the load that ends it."""

    LOAD_COMMIT = tm.WORK_LOAD_STEP + tm.SET_COMMIT_STEPS

    def broadcasts(self, first, last):
        """Step to last and return the code broadcast in each step from first on, with its entry."""
        self.steps_to(first)
        seen = {}
        while self.core.steps <= last:
            n = self.core.steps
            self.steps(1)
            seen[n] = self.core.bus[-1]
        return seen

    def expect_row(self, seen, steps, row):
        for n in steps:
            entry, code = seen[n]
            self.assertEqual(code, self.rows[row][entry], "step %d, entry %d" % (n, entry))

    def expect_load(self, change, arrival):
        """From the arrival to the commit the lookup serves ROW_NEXT from the BMU set, and in the
        step after the commit entry 0 of the working set, which holds the same row."""
        seen = self.broadcasts(arrival, arrival + self.LOAD_COMMIT + 1)
        self.expect_row(seen, seen, ROW_NEXT)
        self.assertEqual(seen[arrival + self.LOAD_COMMIT + 1][0], 0)
        self.assertFalse(self.core.lookup_from_bmu)

    def test_first_zone_after_a_core_reset(self):
        self.from_reset()
        self.steps(1, ROW_NEXT)
        self.expect_load(0, tm.DECIDED_LAG)

    def test_change_from_an_adapted_zone(self):
        change = self.core.steps
        self.steps(1, ROW_NEXT)
        self.expect_load(change, change + tm.DECIDED_LAG)

    def test_change_after_a_suspension(self):
        change = self.core.steps + 300
        self.steps(300, ROW_LATER)
        self.steps(1, ROW_NEXT)
        self.steps_to(change + tm.DECIDED_LAG - 300 + 1)
        self.assertTrue(self.core.lookup_from_bmu)
        self.expect_load(change, change + tm.DECIDED_LAG)

    def test_change_up_to_the_load_read(self):
        for offset in range(0, tm.WORK_LOAD_STEP + 1):
            with self.subTest(offset=offset):
                self.setUp()
                change = self.core.steps
                self.steps(1, ROW_NEXT)
                arrival = change + tm.DECIDED_LAG
                self.steps_to(arrival + offset)
                self.steps(1, ROW_LATER)
                while self.core.steps <= arrival + self.LOAD_COMMIT + 10:
                    self.assertTrue(self.core.lookup_from_bmu, "step %d" % self.core.steps)
                    self.steps(1)
                self.assertEqual(self.core.bmu_set, self.rows[ROW_LATER])


class PortSchedule(ZoneTableCase):
    """BMU-set loads around the write-back and working-set load of a zone change's arrival."""

    def arrival_of(self, history):
        """Start a change to ROW_NEXT and return its arrival step. With history "dropped" a bus
        write into ROW_OLD drops the write-back, and after from_reset there is none."""
        arrival = self.core.steps + tm.DECIDED_LAG
        self.steps(1, ROW_NEXT)
        if history == "dropped":
            self.steps_to(arrival + 1)
            self.write(ROW_OLD, codes_of(0xA0))
        return arrival

    def test_no_read_in_the_write_back_step(self):
        for history in ("made", "dropped", "reset"):
            for offset in range(1, 6):
                with self.subTest(history=history, offset=offset):
                    if history == "reset":
                        self.from_reset()
                    else:
                        self.setUp()
                    arrival = self.arrival_of(history)
                    reads = self.reads(arrival + offset - self.core.steps)
                    change = self.core.steps
                    reads += self.reads(12, ROW_LATER)
                    reads = [read for read in reads if read[0] >= arrival]
                    write_backs = self.detector_accesses(arrival, "write", ROW_OLD)
                    self.assertEqual(write_backs, [arrival + tm.WRITE_BACK_STEP] if history == "made" else [])
                    read_steps = [step for step, _, _ in reads]
                    self.assertNotIn(arrival + tm.WRITE_BACK_STEP, read_steps)
                    self.assertIn((arrival + tm.WORK_LOAD_STEP, "work", ROW_NEXT), reads)
                    for earlier, later in zip(read_steps, read_steps[1:]):
                        self.assertGreater(later - earlier, 1)
                    bmu = [step for step, kind, _ in reads if kind == "bmu"]
                    self.assertEqual(len(bmu), 1)
                    delay = bmu[0] + tm.SET_COMMIT_STEPS - change
                    self.assertGreaterEqual(delay, tm.BMU_COMMIT_FIRST)
                    self.assertLessEqual(delay, tm.BMU_COMMIT_LAST)
                    if offset == 2:
                        self.assertEqual(delay, tm.BMU_COMMIT_LAST)
                    self.assertEqual(self.core.bmu_set, self.rows[ROW_LATER])

    def test_bmu_load_with_the_port_free(self):
        change = self.core.steps
        self.assertEqual(self.reads(tm.BMU_COMMIT_FIRST, ROW_NEXT), [(change + 1, "bmu", ROW_NEXT)])
        self.assertEqual(self.core.bmu_set, self.rows[ROW_OLD])
        self.steps(1)
        self.assertEqual(self.core.bmu_set, self.rows[ROW_NEXT])

    def test_load_reads_the_zone_current_at_arrival(self):
        arrival = self.arrival_of("made")
        self.steps_to(arrival + 1)
        reads = self.reads(tm.WORK_LOAD_STEP + tm.SET_COMMIT_STEPS, ROW_LATER)
        self.assertIn((arrival + tm.WORK_LOAD_STEP, "work", ROW_NEXT), reads)
        self.assertEqual(self.core.adapt_zone, ROW_NEXT)
        self.assertEqual(self.core.variance, self.decoded(ROW_NEXT))
        self.assertTrue(self.core.adapt_open)
        self.steps(50)
        self.assertNotEqual(self.core.variance, self.decoded(ROW_NEXT))

    def test_change_in_the_arrival_step_suspends(self):
        arrival = self.arrival_of("made")
        self.steps_to(arrival)
        reads = self.reads(10, ROW_LATER)
        self.assertEqual([read for read in reads if read[1] == "work"], [])
        self.assertFalse(self.core.adapt_open)
        self.assertEqual(self.core.adapt_zone, ROW_OLD)


if __name__ == "__main__":
    unittest.main()
