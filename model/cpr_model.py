"""Bit-exact, cycle-exact model of vreden_cpr at its ports, in core cycles."""

import math

LATENCY = 132
DECISION_READY = 6
LANES = 16
SUBCARRIERS = 8

RECIPROCAL = [0] + [math.floor(4096 / n + 0.5) for n in range(1, 17)]
SINE = [min(63, math.floor(64 * math.sin(i * math.pi / 128) + 0.5)) for i in range(65)]

REGISTER_RESET = {0x01: 0x0000, 0x02: 0x0012, 0x03: 0x0010, 0x04: 0x0010}

# Release 1.1: radius classes of the input symbol (squared radius) that pick
# the diagonal points for the acquisition detector
RADIUS_INNER = 1344
RADIUS_OUTER = 3520


# arithmetic

def sat8(x):
    return -128 if x < -128 else 127 if x > 127 else x


def sat24(x):
    return -(1 << 23) if x < -(1 << 23) else (1 << 23) - 1 if x > (1 << 23) - 1 else x


def rnd6(a):
    return (a + 32) >> 6 if a >= 0 else -((-a + 32) >> 6)


def dec(y):
    if y >= 32:
        return 3
    if y >= 0:
        return 1
    if y >= -32:
        return -1
    return -3


def neg(v):
    return 127 if v == -128 else -v


def sin16(theta):
    j = (theta >> 8) & 0xFF
    quadrant, i = j >> 6, j & 63
    return (SINE[i], SINE[64 - i], -SINE[i], -SINE[64 - i])[quadrant]


def cos16(theta):
    return sin16((theta + 0x4000) & 0xFFFF)


def quarter_turn(r, i, q):
    if r == 0:
        return i, q
    if r == 1:
        return neg(q), i
    if r == 2:
        return neg(i), neg(q)
    return q, neg(i)


def diagonal(i, q):
    r2 = i * i + q * q
    return r2 < RADIUS_INNER or r2 >= RADIUS_OUTER


def sign(y):
    return 1 if y >= 0 else -1


def weight(x, shift):
    return 0 if shift == 7 else x >> shift


def slice_pilot(i, q):
    di, dq = dec(i), dec(q)
    if abs(di) != 3 or abs(dq) != 3:
        return None
    if di > 0:
        return 0 if dq > 0 else 3
    return 1 if dq > 0 else 2


def lfsr_step(state):
    bit = ((state >> 6) ^ (state >> 5)) & 1
    return ((state << 1) | bit) & 0x7F, bit


# configuration

class Config:
    __slots__ = ("enable", "kp", "ki", "wc", "wo", "tkp", "tki")

    def __init__(self, registers=None):
        regs = dict(REGISTER_RESET)
        if registers:
            regs.update(registers)
        self.enable = regs[0x01] & 0xFF
        self.kp, self.ki = regs[0x02] & 7, (regs[0x02] >> 4) & 7
        self.wc, self.wo = regs[0x03] & 7, (regs[0x03] >> 4) & 7
        self.tkp, self.tki = regs[0x04] & 7, (regs[0x04] >> 4) & 7


# cycle-slip corrector of one subcarrier

class SlipCorrector:
    LOCK_RUN = 4
    WINDOW_PILOTS = 16
    LOSS_COUNT = 8

    def __init__(self):
        self.reset()

    def reset(self):
        self.pilots_seen = 0
        self.lock_pilot = None
        self.locked = False
        self.history = [0] * 4
        self.run = [0] * 4
        self.fill = 0
        self.lfsr = 0
        self.turn = [0, 0]
        self.window_pilots = 0
        self.window_bad = 0

    def _forget(self):
        self.fill = 0
        self.run = [0] * 4

    def _history_full(self, k):
        return self.fill == 4

    def _open_window(self):
        self.window_pilots = 0
        self.window_bad = 0

    def _restart_acquisition(self):
        self.locked = False
        self.turn = [0, 0]
        self.history = [0] * 4
        self.run = [0] * 4
        self.fill = 0

    def pilot(self, ys):
        """ys: derotated (I, Q) of X and Y. Returns decision, ambiguity flags and events."""
        self.pilots_seen += 1
        received = [slice_pilot(*ys[0]), slice_pilot(*ys[1])]
        pilot_error = received[0] is None or received[1] is None
        slip = False
        decision, ambiguous = (0, 0), (False, False)

        if not self.locked:
            if received[0] is None:
                self._forget()
            else:
                for k in range(4):
                    quadrant = (received[0] + k) % 4
                    b1, b0 = quadrant >> 1, quadrant & 1
                    h = self.history[k]
                    p1 = ((h >> 6) ^ (h >> 5)) & 1
                    shifted = ((h << 1) | p1) & 0x7F
                    p0 = ((shifted >> 6) ^ (shifted >> 5)) & 1
                    if self._history_full(k) and (p1, p0) == (b1, b0):
                        self.run[k] += 1
                    else:
                        self.run[k] = 0
                    self.history[k] = ((h << 2) | (b1 << 1) | b0) & 0x7F
                self.fill = min(self.fill + 1, 4)
                found = [k for k in range(4) if self.run[k] >= self.LOCK_RUN]
                if found:
                    k = found[0]
                    self.locked = True
                    self.lock_pilot = self.pilots_seen
                    self.lfsr = self.history[k]
                    quadrant = (received[0] + k) % 4
                    turn_y = 0 if received[1] is None else (quadrant - received[1]) % 4
                    self.turn = [k, turn_y]
                    self._open_window()
                    # the lock pilot's own frame may leave with (0, 0) or with the new turn
                    decision = (k, turn_y)
                    ambiguous = (k != 0, turn_y != 0)
            return decision, ambiguous, False, pilot_error

        self.lfsr, b1 = lfsr_step(self.lfsr)
        self.lfsr, b0 = lfsr_step(self.lfsr)
        expected = 2 * b1 + b0
        for p in range(2):
            if received[p] is not None:
                turn = (expected - received[p]) % 4
                if turn != self.turn[p]:
                    slip = True
                    self.turn[p] = turn
        self.window_pilots += 1
        if pilot_error or slip:
            self.window_bad += 1
        if self.window_bad >= self.LOSS_COUNT:
            self._restart_acquisition()
        else:
            decision = tuple(self.turn)
        if self.window_pilots == self.WINDOW_PILOTS:
            self.window_pilots = 0
            self.window_bad = 0
        return decision, ambiguous, slip, pilot_error


# the core

class Stage:
    __slots__ = ("valid", "pilot", "tag", "n", "lanes", "flags")

    def __init__(self, valid=False, pilot=False, tag=0, n=-1, lanes=None, flags=None):
        self.valid, self.pilot, self.tag, self.n, self.lanes = valid, pilot, tag, n, lanes
        self.flags = flags if flags is not None else [False] * LANES


ZERO_LANES = [(0, 0)] * LANES
EMPTY_LOOP = (-1, [False] * SUBCARRIERS, [0] * SUBCARRIERS, [0] * SUBCARRIERS, [False] * SUBCARRIERS)


class Core:
    """Core clock domain. freeze_from stops every carrier-loop error update that
    comes from a symbol presented in that input cycle or later. acquisition
    selects release 1.1: the acquisition detector until sequence lock, the
    carrier mean over locked columns only, and F loaded at enable. tracking
    selects release 1.2 on top of it: an acquiring column takes the next F of
    the lowest locked column every cycle. fix selects release 1.3 on top of
    release 1.1: while no kept column is locked the enable load takes F from
    the lowest kept column, and at wo = 7 every enabled column steps its F
    from one column's F. acquiring_in_mean puts acquiring columns back into
    the carrier mean, for the acquisition study only."""

    def __init__(self, freeze_from=None, acquisition=False, acquiring_in_mean=False, tracking=False,
                 fix=False):
        if (tracking or fix) and not acquisition:
            raise ValueError("tracking and release 1.3 need the acquisition detector of release 1.1")
        if tracking and fix:
            raise ValueError("release 1.3 is built on release 1.1, without tracking")
        self.freeze_from = freeze_from
        self.acquisition = acquisition
        self.acquiring_in_mean = acquiring_in_mean
        self.tracking = tracking
        self.fix = fix
        self.reset(0)

    def reset(self, first_cycle):
        """Core reset: the state of cycle first_cycle is the reset state."""
        self.cycle = first_cycle
        self.first_cycle = first_cycle
        self.cfg = Config()
        self.pending = None
        self.s0 = Stage(lanes=ZERO_LANES)
        self.s1 = Stage(lanes=ZERO_LANES)
        self.s2 = Stage(lanes=ZERO_LANES)
        self.s3 = Stage(lanes=([0] * LANES, [0] * LANES, [False] * SUBCARRIERS))
        self.loop_pipe = [EMPTY_LOOP, EMPTY_LOOP]        # S4, S5
        self.s6 = (-1, [False] * 8, [0] * 8, 0, 0, 0, [False] * 8, 0)
        self.s7 = (-1, [False] * 8, [0] * 8, 0, 0, 0, [False] * 8, 0)
        self.s8 = (-1, [False] * 8, [0] * 8, 0, 0, 0, [False] * 8)
        self.s9 = (-1, [False] * 8, [0] * 8, [0] * 8)
        self.theta = [0] * 8
        self.freq = [0] * 8
        self.follow_first = None
        self.follow = [False] * 8
        self.phasor = [(63, 0)] * 8
        self.timing_freq = 0
        self.tau = 0
        self.previous = [(0, 0, 0, 0)] * LANES
        self.previous_floor = [-1] * LANES
        self.correctors = [SlipCorrector() for _ in range(8)]
        self.pilots = [[] for _ in range(8)]
        self.pilot_inputs = [[] for _ in range(8)]
        self.slip_count = [0] * 8
        self.error_count = [0] * 8
        self.event_cycles = []
        self.disabled_since = [first_cycle] * 8
        self.disabled_spans = [[(first_cycle, None)] for _ in range(8)]
        self.records = {}

    # ring-side effects

    def deliver(self, registers):
        self.pending = Config(registers)

    def clear_counters(self):
        self.slip_count = [0] * 8
        self.error_count = [0] * 8

    def lock_bits(self):
        return sum(1 << s for s in range(8)
                   if self.correctors[s].locked and (self.cfg.enable >> s) & 1)

    # frequency sources

    def frequency_source(self, locked=None):
        """The lowest column enabled in the sets in force and pending and in
        sequence lock, or None: the source of the enable load."""
        if not self.acquisition:
            return None
        if locked is None:
            locked = [c.locked for c in self.correctors]
        pending = (self.pending if self.pending is not None else self.cfg).enable
        for j in range(8):
            if (self.cfg.enable >> j) & 1 and (pending >> j) & 1 and locked[j]:
                return j
        if self.fix:
            for j in range(8):
                if (self.cfg.enable >> j) & 1 and (pending >> j) & 1:
                    return j
        return None

    def follow_choice(self, enable, wo, locked):
        """Release 1.3: the follow source and the followers of the next cycle,
        from the configuration of the next cycle. At wo = 7 every enabled
        column steps its F from the F of the lowest enabled locked column, or
        while none is locked, of the lowest enabled column."""
        if not self.fix:
            return None, [False] * 8
        enabled = [bool((enable >> j) & 1) for j in range(8)]
        first = next((j for j in range(8) if enabled[j] and locked[j]), None)
        if first is None:
            first = next((j for j in range(8) if enabled[j]), None)
        return first, [enabled[j] and wo == 7 for j in range(8)]

    def tracking_source(self, pending_enable=None):
        """Release 1.2: the lowest tracking source, a column enabled in the sets
        in force and pending with a locked symbol in S7, and the columns with
        an acquiring symbol there, which take that source's next F."""
        if not self.tracking:
            return None, [False] * 8
        if pending_enable is None:
            pending_enable = (self.pending if self.pending is not None else self.cfg).enable
        m7, a7 = self.s7[1], self.s7[6]
        source = None
        for j in range(8):
            if (self.cfg.enable >> j) & 1 and (pending_enable >> j) & 1 and m7[j] and not a7[j]:
                source = j
                break
        if source is None:
            return None, [False] * 8
        return source, [m7[s] and a7[s] for s in range(8)]

    def frequency_steps(self):
        """Each column's next F from its own integral step."""
        n9, ev, _, weighted_f = self.s9
        if self.freeze_from is not None and n9 >= self.freeze_from:
            ev = [False] * 8
        base = [self.freq[self.follow_first] if self.follow[s] else self.freq[s] for s in range(8)]
        return [sat24(base[s] - (weighted_f[s] << self.cfg.ki)) if ev[s] else base[s]
                for s in range(8)]

    def next_frequencies(self, pending_enable=None):
        """Each column's next F outside an enable, with tracking."""
        steps = self.frequency_steps()
        source, track = self.tracking_source(pending_enable)
        return [steps[source] if track[s] else steps[s] for s in range(8)]

    # one core cycle

    def step(self, valid, pilot, lanes):
        k = self.cycle
        cfg = self.cfg
        locked = [c.locked for c in self.correctors]

        # slip correctors look at pilots in S2
        s2 = self.s2
        if s2.valid and s2.pilot:
            for s in range(8):
                if (s2.tag >> s) & 1:
                    ys = (s2.lanes[2 * s], s2.lanes[2 * s + 1])
                    self.pilot_inputs[s].append(ys)
                    decision, ambiguous, slip, error = self.correctors[s].pilot(ys)
                    self.pilots[s].append((s2.n, decision, ambiguous))
                    if slip:
                        self.slip_count[s] = min(self.slip_count[s] + 1, 0xFFFF)
                    if error:
                        self.error_count[s] = min(self.error_count[s] + 1, 0xFFFF)
                    self.event_cycles.append(k)

        # detector into S3
        errors, timings = [0] * LANES, [0] * LANES
        acquiring = [self.acquisition and not locked[s] for s in range(8)]
        for lane in range(LANES):
            yi, yq = s2.lanes[lane]
            di, dq = dec(yi), dec(yq)
            ip, qp, dip, dqp = self.previous[lane]
            if not acquiring[lane >> 1]:
                errors[lane] = yq * di - yi * dq
            elif s2.flags[lane]:
                errors[lane] = yq * sign(yi) - yi * sign(yq)
            timings[lane] = (ip * di - yi * dip) + (qp * dq - yq * dqp)
            if s2.valid and s2.n > self.previous_floor[lane]:
                self.previous[lane] = (yi, yq, di, dq)
        new_s3 = Stage(s2.valid, s2.pilot, s2.tag, s2.n, (errors, timings, acquiring))
        if s2.valid:
            self.records[s2.n] = (s2.pilot, list(s2.lanes))

        # derotator S1 and S2
        s1 = self.s1
        new_s2 = Stage(s1.valid, s1.pilot, s1.tag, s1.n,
                       [(sat8(rnd6(ai)), sat8(rnd6(aq))) for ai, aq in s1.lanes], s1.flags)
        s0 = self.s0
        products = []
        for lane in range(LANES):
            c, si = self.phasor[lane >> 1]
            xi, xq = s0.lanes[lane]
            products.append((xi * c - xq * si, xi * si + xq * c))
        new_s1 = Stage(s0.valid, s0.pilot, s0.tag, s0.n, products,
                       [diagonal(*s0.lanes[lane]) for lane in range(LANES)])

        # loop engine S4 to S9
        s3 = self.s3
        mask = [s3.valid and bool((s3.tag >> s) & 1) for s in range(8)]
        own = [(s3.lanes[0][2 * s] + s3.lanes[0][2 * s + 1]) if mask[s] else 0 for s in range(8)]
        tpair = [(s3.lanes[1][2 * s] + s3.lanes[1][2 * s + 1]) if mask[s] else 0 for s in range(8)]
        acquire = list(s3.lanes[2])
        new_s4 = (s3.n, mask, own, tpair, acquire)
        n5, m5, own5, tpair5, a5 = self.loop_pipe[1]
        carrier = [m5[s] and (self.acquiring_in_mean or not a5[s]) for s in range(8)]
        # while no column is locked, the mean runs over every enabled column,
        # so that F learns the common carrier offset at power-up
        if not any(carrier):
            carrier = list(m5)
        new_s6 = (n5, m5, own5, sum(own5[s] for s in range(8) if carrier[s]), sum(tpair5), 2 * sum(m5),
                  a5, 2 * sum(carrier))
        n6, m6, own6, sum_e, sum_t, count, a6, count_e = self.s6
        new_s7 = (n6, m6, own6, sum_e * RECIPROCAL[count_e], sum_t * RECIPROCAL[count], count, a6, count_e)
        n7, m7, own7, product_e, product_t, count7, a7, _ = self.s7
        new_s8 = (n7, m7, own7, (product_e + 2048) >> 12, (product_t + 2048) >> 12, count7, a7)
        n8, m8, own8, mean, tmean, count8, a8 = self.s8
        # An acquiring column's own error moves its phase at the fixed weight
        # and never its frequency, so that its F stays with the common term
        new_s9 = (n8, m8,
                  [weight(mean, cfg.wc) + weight(own8[s] >> 1, 1 if a8[s] else cfg.wo) for s in range(8)],
                  [weight(mean, cfg.wc) + (0 if a8[s] else weight(own8[s] >> 1, cfg.wo)) for s in range(8)])

        source = self.frequency_source(locked)
        track_source, track = self.tracking_source()

        # carrier loops
        n9, ev, weighted, _ = self.s9
        if self.freeze_from is not None and n9 >= self.freeze_from:
            ev = [False] * 8
        new_theta = [0] * 8
        new_freq = self.frequency_steps()
        for s in range(8):
            advance = (self.freq[s] >> 8) if (s0.valid and (s0.tag >> s) & 1) else 0
            correction = (weighted[s] << cfg.kp) if ev[s] else 0
            new_theta[s] = (self.theta[s] + advance - correction) & 0xFFFF
        new_phasor = [(cos16(t), sin16(t)) for t in self.theta]

        # timing loop
        if count8:
            new_timing_freq = sat24(self.timing_freq + (tmean << cfg.tki))
            new_tau = (self.tau + (self.timing_freq >> 8) + (tmean << cfg.tkp)) & 0xFFFF
        else:
            new_timing_freq, new_tau = self.timing_freq, self.tau

        # configuration at a pilot in S0
        new_cfg = cfg
        enabled_now = 0
        if s0.valid and s0.pilot and self.pending is not None:
            new_cfg = self.pending
            self.pending = None
            enabled_now = new_cfg.enable & ~cfg.enable
        for s in range(8):
            was, now = (cfg.enable >> s) & 1, (new_cfg.enable >> s) & 1
            if was and not now:
                self.disabled_spans[s].append((k + 1, None))
            elif now and not was:
                start, _ = self.disabled_spans[s][-1]
                self.disabled_spans[s][-1] = (start, k)
        for s in range(8):
            if (enabled_now >> s) & 1:
                loaded = self.freq[source] if source is not None else 0
                new_theta[s], new_freq[s], new_phasor[s] = 0, loaded, (63, 0)
                self.correctors[s].reset()
                self.pilots[s] = []
                self.pilot_inputs[s] = []
                for lane in (2 * s, 2 * s + 1):
                    self.previous[lane] = (0, 0, 0, 0)
                    self.previous_floor[lane] = s0.n

        # Release 1.2: a tracking column's register takes the source's next F
        # ahead of its own step and of the enable load
        for s in range(8):
            if track[s]:
                new_freq[s] = new_freq[track_source]

        follow_first, follow = self.follow_choice(new_cfg.enable, new_cfg.wo, locked)

        # commit
        self.follow_first, self.follow = follow_first, follow
        self.s0 = Stage(bool(valid), bool(valid and pilot), new_cfg.enable, k, list(lanes))
        self.s1, self.s2, self.s3 = new_s1, new_s2, new_s3
        self.loop_pipe = [new_s4, self.loop_pipe[0]]
        self.s6, self.s7, self.s8, self.s9 = new_s6, new_s7, new_s8, new_s9
        self.theta, self.freq, self.phasor = new_theta, new_freq, new_phasor
        self.timing_freq, self.tau = new_timing_freq, new_tau
        self.cfg = new_cfg
        self.cycle = k + 1

    # ports

    def enabled_throughout(self, s, first, last):
        for start, end in self.disabled_spans[s]:
            if start <= last and (end is None or end >= first):
                return False
        return True

    def turn_for(self, s, u):
        pilots = self.pilots[s]
        for j in range(len(pilots) - 1, -1, -1):
            a, decision, ambiguous = pilots[j]
            if a + DECISION_READY <= u and (j == 0 or pilots[j - 1][0] + LATENCY < u):
                return decision, ambiguous
        return (0, 0), (False, False)

    def outputs(self, u):
        """Port values in cycle u (the model must be at state u). Returns
        (valid, pilot, lanes, lane_check, tcorr) with lane_check a 16-bit mask of
        lanes whose value the specification fixes."""
        assert self.cycle == u
        n = u - LATENCY
        record = self.records.get(n) if n >= self.first_cycle else None
        if record is None:
            return False, False, ZERO_LANES, 0xFFFF, self.tau
        pilot, ys = record
        out = []
        check = 0xFFFF
        for s in range(8):
            if not self.enabled_throughout(s, u - LATENCY + 1, u - 1):
                out += [(0, 0), (0, 0)]
                continue
            decision, ambiguous = self.turn_for(s, u)
            for p in range(2):
                out.append(quarter_turn(decision[p], *ys[2 * s + p]))
                if ambiguous[p]:
                    check &= ~(1 << (2 * s + p))
        return True, pilot, out, check, self.tau

    def prune(self):
        """Drop history that no later output can use."""
        limit = self.cycle - LATENCY - 8
        for n in [n for n in self.records if n < limit]:
            del self.records[n]
        for s in range(8):
            pilots = self.pilots[s]
            while len(pilots) > 4 and pilots[1][0] + LATENCY + 8 < self.cycle:
                pilots.pop(0)
