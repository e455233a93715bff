import math

# PIPELINE OFFSETS IN STEPS
BUS_STEPS = 2              # lookup of step n is first used by the lane metrics of step n + BUS_STEPS
FILL_DEPTH = 522           # fill steps after the last real step, so that it reaches the pins
DECIDED_LAG = 522          # decided step m reaches the adaptation in the cycle of step m + DECIDED_LAG
UPDATE_STEPS = 3           # its variance update lands at the edge UPDATE_STEPS steps after arrival
WRITE_BACK_STEP = 3        # write-back issued this many steps after a marked step arrives
REOPEN_STEP = 4            # adaptation reopens at the edge of this step after a marked arrival
WORK_LOAD_STEP = 4         # working-set read issued this many steps after a marked step arrives
SET_COMMIT_STEPS = 2       # a zone-table read in step r commits at the edge of step r + 2
FLUSH_SKIP = 2             # decided real steps not adapted after a completed flush
BMU_COMMIT_FIRST = 3       # zone change to the commit of its BMU set, port free
BMU_COMMIT_LAST = 6        # the same for a change near one arrival, no reload ahead of it

BLOCK = 128
IDLE_MAX = 511
FILL_BUDGET = 504          # idle cycles in the window that start fill while a real step is pending
GROUP_STEPS = 128
WINDOW_GROUPS = 6
GROUP_IDLE_MAX = 1023
VAR_RESET = 1024
CODE_RESET = 0x60

ID_VALUE = 0x544A0200
ADAPT_RESET = 5

OKAY = 0
ERROR = 1


# CODE AND LOOKUP

def decode(code):
    exponent = code >> 4
    mantissa = code & 15
    if exponent == 0:
        return mantissa << 1
    return (16 + mantissa) << exponent


def encode(value):
    if value < 32:
        return value >> 1
    exponent = value.bit_length() - 1 - 4
    return (exponent << 4) | ((value >> exponent) & 15)


def weight_of(code):
    d = decode(code)
    if d == 0:
        return 255
    return min(255, (131072 + d // 2) // d)


def log_of(code):
    d = decode(code)
    if d == 0:
        return 0
    return max(0, min(255, math.floor(16 * math.log(d / 256) + 40.5)))


WEIGHT = [weight_of(code) for code in range(256)]
LOG = [log_of(code) for code in range(256)]


# VARIANCE UPDATE

def update_variance(v, e2, mu):
    return v - (v >> mu) + (e2 << (8 - mu))


def update_combined(v, e2_first, e2_second, mu):
    return v - 2 * (v >> mu) + ((e2_first + e2_second) << (8 - mu))


def less(a, b):
    return bool((a - b) & 0x2000)


def select(candidates):
    """Index of the smallest modulo metric, ties to the lowest index."""
    for j, c in enumerate(candidates):
        earlier = all(less(c, candidates[i]) for i in range(j))
        later = all(not less(candidates[i], c) for i in range(j + 1, len(candidates)))
        if earlier and later:
            return j
    raise AssertionError("no winner among %s" % candidates)


def best_state(metrics):
    """Smallest modulo metric, ties to the lowest state, by the tree of two-way compares of the RTL."""

    def level(entries):
        winners = []
        for i in range(0, len(entries), 2):
            low, high = entries[i], entries[i + 1]
            winners.append(high if less(high[1], low[1]) else low)
        return winners

    entries = list(enumerate(metrics))
    while len(entries) > 1:
        entries = level(entries)
    return entries[0][0]


def signed6(value):
    value &= 63
    return value - 64 if value & 32 else value


def default_target(pattern, states=16):
    bipolar = [2 * ((pattern >> i) & 1) - 1 for i in range(5)]
    if states == 16:
        taps = [2, 6, 8, 6, 2]
    else:
        taps = [2, 6, 6, 2]
    return sum(tap * bipolar[i] for i, tap in enumerate(taps))


class UpdateTerms(list):
    """Terms of one variance update, with the step size they were formed with."""

    def __init__(self, terms, mu):
        super().__init__(terms)
        self.mu = mu


def apply_update(variance, terms):
    variance = list(variance)
    for pattern, decay, increment in terms:
        variance[pattern] = variance[pattern] - decay * (variance[pattern] >> terms.mu) + increment
        assert 0 <= variance[pattern] < (1 << 20)
    return variance


class TimingError(Exception):
    pass


class ZoneTable:
    """Rows of 32 codes; None marks a code never written since power-up."""

    def __init__(self):
        self.rows = [[None] * 32 for _ in range(64)]
        self.accesses = []

    def read(self, row, patterns, step=None):
        codes = self.rows[row][:patterns]
        if None in codes:
            raise ValueError("detector load of zone-table row %d before it was written" % row)
        self.accesses.append((step, "read", row))
        return list(codes)

    def write(self, row, codes, step=None):
        self.rows[row] = list(codes) + [None] * (32 - len(codes))
        self.accesses.append((step, "write", row))


class Core:
    """Core domain from one core reset to the next, advanced one step at a time."""

    def __init__(self, table, states=16):
        self.fill_budget = FILL_BUDGET
        self.states = states
        self.k = states.bit_length() - 1
        self.patterns = 2 * states
        self.table = table
        self.reset()

    # RESET STATE

    def reset(self):
        patterns = self.patterns
        self.enable = 1
        self.adapt_enable = 0
        self.fill_gap = 256
        self.mu_field = ADAPT_RESET
        self.zt_row = 0
        self.rowbuf = [0] * 8
        self.target_bmu = [default_target(p, self.states) for p in range(patterns)]
        self.target_adapt = list(self.target_bmu)
        self.weight = [WEIGHT[CODE_RESET]] * patterns
        self.log = [LOG[CODE_RESET]] * patterns
        self.metric = [0] * self.states
        self.survivor = []
        self.fill_flags = []
        self.best_states = []
        self.decided = []
        self.samples = []
        self.idle = 0
        self.idle_spread = 0
        self.fill_uncertain = False
        self.since_real = FILL_DEPTH
        self.group_idle = [0] * WINDOW_GROUPS
        self.group_spread = [0] * WINDOW_GROUPS
        self.steps = 0
        self.fill_active = 0
        self.flush_cut = 0
        self.flush_cuts = 0
        self.history = 0
        self.decided_fill_run = 0
        self.flush_skip = 0

        self.variance = [VAR_RESET] * patterns
        self.bmu_set = [CODE_RESET] * patterns
        self.round_robin = 0
        self.bus = [(0, CODE_RESET)] * (BUS_STEPS - 1)
        self.bmu_zone = 0
        self.zone_seen = 0
        self.bmu_pending = False
        self.adapt_zone = 0
        self.zone_loaded = 0
        self.in_flight = 0
        self.lookup_from_bmu = False
        self.load_read_last = False
        self.adapt_open = False
        self.update_pipe = [None] * UPDATE_STEPS
        depth = max(WRITE_BACK_STEP, REOPEN_STEP, WORK_LOAD_STEP) + 1
        self.marked_pipe = [False] * depth
        self.write_back_pipe = [False] * depth
        self.load_pipe = [False] * depth
        self.load_row = 0
        self.read_last_step = False
        self.commits = []
        self.work_stale = False
        self.reload_ready = False

    # CYCLE LEVEL INPUT

    def cycle(self, valid, sample0, sample1, sector, zone):
        real = bool(valid and self.enable)
        if real:
            if self.fill_uncertain and self.since_real < FILL_DEPTH:
                raise TimingError("fill count depends on the length of a pause at step %d" % self.steps)
            self.flush_cut_step()
            self.fill_uncertain = False
            self.idle = 0
            self.idle_spread = 0
            self.since_real = 0
            self.fill_active = 0
            self.step(signed6(sample0), signed6(sample1), True, bool(sector), zone & 63)
            self.enter_group()
            return
        pending = self.since_real < FILL_DEPTH
        window = sum(self.group_idle)
        window_late = window + sum(self.group_spread)
        fill = pending and (self.idle >= self.fill_gap or window >= self.fill_budget)
        late = pending and (self.idle + self.idle_spread >= self.fill_gap or window_late >= self.fill_budget)
        if fill != late:
            # only a full drain makes the fill count independent of the pause
            self.fill_uncertain = True
        self.idle = min(IDLE_MAX, self.idle + 1)
        self.fill_active = int(fill)
        if fill:
            self.since_real += 1
            self.step(0, 0, False, False, 0, clear=self.since_real == FILL_DEPTH)
            self.enter_group()
        else:
            slot = self.group_slot()
            self.group_idle[slot] = min(GROUP_IDLE_MAX, self.group_idle[slot] + 1)

    def flush_cut_step(self):
        """Set FLUSH_CUT for a real step that arrives while a flush runs."""
        gap_reached = self.idle >= self.fill_gap
        flushing = 0 < self.since_real < FILL_DEPTH
        if flushing and gap_reached != (self.idle + self.idle_spread >= self.fill_gap):
            raise TimingError("flush cut depends on the length of a pause at step %d" % self.steps)
        if gap_reached and flushing:
            self.flush_cut = 1
            self.flush_cuts += 1

    def group_slot(self):
        return (self.steps // GROUP_STEPS) % WINDOW_GROUPS

    def enter_group(self):
        """Clear the counts of a group as it becomes current, dropping the group six before it."""
        if self.steps % GROUP_STEPS == 0:
            slot = self.group_slot()
            self.group_idle[slot] = 0
            self.group_spread[slot] = 0

    def pause(self, cycles_max):
        """An idle stretch of unknown length, up to cycles_max cycles, with no fill in it."""
        if self.since_real < FILL_DEPTH:
            if self.idle + self.idle_spread + cycles_max >= self.fill_gap:
                raise TimingError("pause of up to %d cycles could start fill at step %d" % (cycles_max, self.steps))
            if sum(self.group_idle) + sum(self.group_spread) + cycles_max >= self.fill_budget:
                raise TimingError("pause of up to %d cycles could exhaust the fill budget at step %d"
                                  % (cycles_max, self.steps))
        self.idle_spread += cycles_max
        self.group_spread[self.group_slot()] += cycles_max

    def drained(self):
        return self.since_real >= FILL_DEPTH

    # ONE STEP

    def step(self, y0, y1, real, sector, zone, clear=False):
        n = self.steps
        k = self.k
        states = self.states
        patterns = self.patterns
        mask = patterns - 1

        # zone change at the branch-metric side
        zone_change = real and sector and (not self.zone_seen or zone != self.bmu_zone)
        self.samples.append((y0, y1, real, sector, zone_change))

        # lane metrics
        weight = self.weight
        log = self.log
        target = self.target_bmu
        lane0 = [0] * patterns
        lane1 = [0] * patterns
        for p in range(patterns):
            e = y0 - target[p]
            lane0[p] = min(1023, ((((e * e) >> 2) * weight[p]) >> 3) + log[p])
            e = y1 - target[p]
            lane1[p] = min(1023, ((((e * e) >> 2) * weight[p]) >> 3) + log[p])

        # add compare select
        # A fill step holds the metrics and the decision register, so its survivor word repeats the
        # one before it and only its fill flag tells the tracebacks to pass over it. The fill step
        # that completes a flush clears both through their reset term.
        if clear:
            self.metric = [0] * states
            word = 0
        elif real:
            metric = self.metric
            new_metric = [0] * states
            word = 0
            for s in range(states):
                candidates = []
                for j in range(4):
                    branch = (j << k) | s
                    previous = (j << (k - 2)) | (s >> 2)
                    candidates.append((metric[previous] + lane0[branch >> 1] + lane1[branch & mask]) & 0x3FFF)
                winner = select(candidates)
                new_metric[s] = candidates[winner]
                word |= winner << (2 * s)
            self.metric = new_metric
        else:
            word = self.survivor[-1] if self.survivor else 0
        self.survivor.append(word)
        self.fill_flags.append(not real)

        # best state after the block's last step
        # The search registers all load before the merge takes its result, so the metrics after the
        # last step are exactly the ones it compares.
        if (n + 1) % BLOCK == 0:
            self.best_states.append(best_state(self.metric))

        # block traceback
        if (n + 1) % BLOCK == 0 and n + 1 >= 2 * BLOCK:
            self.traceback((n + 1) // BLOCK - 2)

        # broadcast: the bus loaded at this edge reaches the slices at the next step edge
        index, code = self.bus.pop(0)
        self.weight[index] = WEIGHT[code]
        self.log[index] = LOG[code]
        rr = self.round_robin
        if self.lookup_from_bmu:
            self.bus.append((rr, self.bmu_set[rr]))
        else:
            self.bus.append((rr, encode(self.variance[rr])))
        self.round_robin = (rr + 1) % patterns

        # decided step at the adaptation
        decided = n - DECIDED_LAG
        marked = False
        update = None
        if decided >= 0:
            bits = self.decided[decided]
            sequence = (self.history << 2) | bits
            d_y0, d_y1, d_real, d_sector, d_zone_change = self.samples[decided]
            skipped = False
            if d_real:
                self.history = sequence & 0xFF
                self.decided_fill_run = 0
                skipped = self.flush_skip > 0
                self.flush_skip = max(0, self.flush_skip - 1)
            else:
                self.decided_fill_run = min(FILL_DEPTH, self.decided_fill_run + 1)
                if self.decided_fill_run == FILL_DEPTH:
                    self.flush_skip = FLUSH_SKIP
            marked = d_zone_change
            if (d_real and self.adapt_enable and self.adapt_open and not d_zone_change and not skipped
                    and not self.work_stale):
                update = self.error_terms(sequence, d_y0, d_y1)

        # zone-table port, one detector operation per step
        write_back_issue = self.write_back_pipe[WRITE_BACK_STEP] and not self.work_stale
        work_read_issue = self.load_pipe[WORK_LOAD_STEP]
        reload_issue = self.reload_ready and self.adapt_open and not self.read_last_step
        bmu_read_issue = (self.bmu_pending and not self.marked_pipe[WRITE_BACK_STEP]
                          and not work_read_issue and not reload_issue and not self.read_last_step)
        assert not (write_back_issue and work_read_issue)
        assert not (reload_issue and (self.write_back_pipe[WRITE_BACK_STEP] or work_read_issue))
        assert not (self.read_last_step and (work_read_issue or reload_issue or bmu_read_issue))
        if write_back_issue:
            self.table.write(self.adapt_zone, [encode(v) for v in self.variance], n)
        elif work_read_issue or reload_issue:
            self.commits.append((n + SET_COMMIT_STEPS, "work", self.load_row,
                                 self.table.read(self.load_row, patterns, n)))
        if bmu_read_issue:
            self.commits.append((n + SET_COMMIT_STEPS, "bmu", self.bmu_zone,
                                 self.table.read(self.bmu_zone, patterns, n)))

        # variance update of the step that arrived UPDATE_STEPS ago
        variance = self.variance
        if self.update_pipe[0] is not None:
            variance = apply_update(variance, self.update_pipe[0])
        self.update_pipe = self.update_pipe[1:] + [update]

        # set commits, the loaded working set wins over an update at the same edge
        committed = False
        remaining = []
        for when, kind, row, codes in self.commits:
            if when != n:
                remaining.append((when, kind, row, codes))
                continue
            committed = True
            if kind == "bmu":
                self.bmu_set = codes
            else:
                variance = [decode(c) for c in codes]
                self.zone_loaded = 1
                self.adapt_zone = row
        self.commits = remaining
        self.variance = variance
        if committed:
            self.round_robin = 0

        # zone state at this edge
        in_flight_next = self.in_flight + int(zone_change) - int(marked)
        load = marked and in_flight_next == 0
        if load:
            self.load_row = self.bmu_zone
        reopen = self.load_pipe[REOPEN_STEP]
        # the BMU set serves the lookup while a change is in flight and, after the last one has
        # arrived, until the working-set load that ends it commits
        self.lookup_from_bmu = (in_flight_next > 0 or marked or any(self.load_pipe[1:WORK_LOAD_STEP + 1])
                                or self.load_read_last)
        self.load_read_last = work_read_issue
        self.write_back_pipe = [False, marked and self.adapt_open] + self.write_back_pipe[1:-1]
        self.marked_pipe = [False, marked] + self.marked_pipe[1:-1]
        self.load_pipe = [False, load] + self.load_pipe[1:-1]
        if marked:
            self.adapt_open = False
        elif reopen:
            self.adapt_open = True
        self.read_last_step = work_read_issue or reload_issue or bmu_read_issue
        self.reload_ready = self.work_stale and not (work_read_issue or reload_issue)
        if work_read_issue or reload_issue:
            self.work_stale = False
        self.bmu_pending = zone_change or (self.bmu_pending and not bmu_read_issue)
        self.in_flight = in_flight_next
        if zone_change:
            self.bmu_zone = zone
            self.zone_seen = 1

        self.steps = n + 1

    # BUS WRITE OF A ZONE-TABLE ROW

    def row_written(self, row):
        """Flag a reload of each set that holds the row, seen from the next step on."""
        held = self.load_row if self.adapt_open else self.adapt_zone
        if (self.adapt_open or self.zone_loaded) and row == held:
            self.work_stale = True
        if self.in_flight > 0 and row == self.bmu_zone:
            self.bmu_pending = True

    def error_terms(self, sequence, y0, y1):
        """Update terms of one decided step: (pattern, decay multiple, increment) per entry."""
        mask = self.patterns - 1
        pattern0 = (sequence >> 1) & mask
        pattern1 = sequence & mask
        e0 = y0 - self.target_adapt[pattern0]
        e1 = y1 - self.target_adapt[pattern1]
        mu = self.mu_field + 1
        if pattern0 == pattern1:
            terms = [(pattern0, 2, (e0 * e0 + e1 * e1) << (8 - mu))]
        else:
            terms = [(pattern0, 1, (e0 * e0) << (8 - mu)), (pattern1, 1, (e1 * e1) << (8 - mu))]
        return UpdateTerms(terms, mu)

    # TRACEBACK OF ONE BLOCK

    def traceback(self, block):
        k = self.k
        state = self.best_states[block + 1]
        for step in range((block + 2) * BLOCK - 1, (block + 1) * BLOCK - 1, -1):
            if not self.fill_flags[step]:
                choice = (self.survivor[step] >> (2 * state)) & 3
                state = (choice << (k - 2)) | (state >> 2)
        bits = [0] * BLOCK
        for step in range((block + 1) * BLOCK - 1, block * BLOCK - 1, -1):
            bits[step - block * BLOCK] = state & 3
            if not self.fill_flags[step]:
                choice = (self.survivor[step] >> (2 * state)) & 3
                state = (choice << (k - 2)) | (state >> 2)
        assert len(self.decided) == block * BLOCK
        self.decided.extend(bits)

    def outputs_so_far(self):
        """Real steps whose blocks are decided, as (dec_bits, sector) in order."""
        result = []
        for m in range(len(self.decided)):
            y0, y1, real, sector, zone_change = self.samples[m]
            if real:
                state_bits = self.decided[m]
                result.append((((state_bits & 1) << 1) | (state_bits >> 1), int(sector)))
        return result

    def real_steps(self):
        return sum(1 for sample in self.samples if sample[2])


# REGISTERS

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_ADAPT = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_ZT_CMD = 0x010
ADDRESS_ROWBUF = 0x020
ADDRESS_TARGET = 0x080
ADDRESS_VAR = 0x100


class Detector:
    """The block seen from its pins: core resets, the zone table and the register map."""

    def __init__(self, states=16):
        self.states = states
        self.patterns = 2 * states
        self.table = ZoneTable()
        self.core = Core(self.table, states)
        self.segments = []

    # SAMPLES AND RESETS

    def cycle(self, valid, sample0, sample1, sector, zone):
        self.core.cycle(valid, sample0, sample1, sector, zone)

    def core_reset(self):
        self.segments.append((self.core.outputs_so_far(), False))
        self.core = Core(self.table, self.states)

    def finish(self):
        core = self.core
        outputs = core.outputs_so_far()
        if len(outputs) != core.real_steps():
            raise TimingError("stream ends with %d of %d real steps decided" % (len(outputs), core.real_steps()))
        self.segments.append((outputs, True))

    # REGISTER ACCESS BETWEEN STEPS

    def legal(self, write, address, size):
        if size != 2 or address & 3:
            return False
        patterns = self.patterns
        if address in (ADDRESS_ID, ADDRESS_STATUS):
            return not write
        if address in (ADDRESS_CTRL, ADDRESS_ADAPT, ADDRESS_ZT_CMD):
            return True
        if ADDRESS_ROWBUF <= address < ADDRESS_ROWBUF + 32:
            return True
        if ADDRESS_TARGET <= address < ADDRESS_TARGET + 4 * patterns:
            return True
        if ADDRESS_VAR <= address < ADDRESS_VAR + 4 * patterns:
            return not write
        return False

    def access(self, write, address, data=0, size=2, peek=False):
        """Returns (response, value, mask); mask 0 where the value is unknown.

        A peek returns what a read would, without the read's effect on FLUSH_CUT.
        """
        if not self.legal(write, address, size):
            return ERROR, 0, 0
        if write:
            self.write(address, data & 0xFFFFFFFF)
            return OKAY, 0, 0
        return self.read(address, peek)

    def read(self, address, peek=False):
        core = self.core
        full = 0xFFFFFFFF
        if address == ADDRESS_ID:
            return OKAY, ID_VALUE | self.states, full
        if address == ADDRESS_CTRL:
            return OKAY, core.enable | (core.adapt_enable << 1) | (core.fill_gap << 16), full
        if address == ADDRESS_ADAPT:
            return OKAY, core.mu_field, full
        if address == ADDRESS_STATUS:
            value = (core.zone_loaded | (core.fill_active << 1) | (int(core.in_flight > 0) << 2)
                     | (core.flush_cut << 3) | (core.bmu_zone << 8) | (core.adapt_zone << 16))
            # A read between two cycles stands for one that completes in the second, so a cut in
            # that cycle comes after the clear and is kept for the next read.
            if not peek:
                core.flush_cut = 0
            return OKAY, value, full
        if address == ADDRESS_ZT_CMD:
            return OKAY, core.zt_row, full
        if ADDRESS_ROWBUF <= address < ADDRESS_ROWBUF + 32:
            word = core.rowbuf[(address - ADDRESS_ROWBUF) >> 2]
            if word is None:
                return OKAY, 0, 0
            return OKAY, word, full
        if ADDRESS_TARGET <= address < ADDRESS_VAR:
            return OKAY, core.target_adapt[(address - ADDRESS_TARGET) >> 2] & 63, full
        return OKAY, core.variance[(address - ADDRESS_VAR) >> 2], full

    def write(self, address, data):
        core = self.core
        if address == ADDRESS_CTRL:
            core.enable = data & 1
            core.adapt_enable = (data >> 1) & 1
            core.fill_gap = (data >> 16) & 0x1FF
        elif address == ADDRESS_ADAPT:
            core.mu_field = data & 7
        elif address == ADDRESS_ZT_CMD:
            core.zt_row = data & 63
            command = (data >> 8) & 3
            if command == 1:
                codes = self.table.rows[core.zt_row]
                self.table.accesses.append((core.steps, "ahb read", core.zt_row))
                for i in range(8):
                    group = codes[4 * i:4 * i + 4]
                    if None in group:
                        core.rowbuf[i] = None
                    else:
                        core.rowbuf[i] = group[0] | (group[1] << 8) | (group[2] << 16) | (group[3] << 24)
            elif command == 2:
                codes = []
                for i in range(8):
                    word = core.rowbuf[i]
                    for j in range(4):
                        codes.append(None if word is None else (word >> (8 * j)) & 255)
                self.table.rows[core.zt_row] = codes
                self.table.accesses.append((core.steps, "ahb write", core.zt_row))
                core.row_written(core.zt_row)
        elif ADDRESS_ROWBUF <= address < ADDRESS_ROWBUF + 32:
            core.rowbuf[(address - ADDRESS_ROWBUF) >> 2] = data
        elif ADDRESS_TARGET <= address < ADDRESS_VAR:
            pattern = (address - ADDRESS_TARGET) >> 2
            core.target_bmu[pattern] = signed6(data)
            core.target_adapt[pattern] = signed6(data)
