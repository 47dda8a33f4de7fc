#!/usr/bin/env python3
"""Acquisition studies of releases 1.0 to 1.3 on the model; prints the tables of runs/acquisition.rst."""

import argparse
import math
import os
import random
import sys
import time
import zlib
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpr_model import (LATENCY, RADIUS_INNER, RADIUS_OUTER, Core, SlipCorrector, dec, rnd6, sat8,  # noqa: E402
                       slice_pilot)
from scenarios import LEVELS, PILOT_POINTS, FarEnd  # noqa: E402

NOISE = 1.2
WALK = 0.05
CAP = 100
HOLD = 32
RESET_GAIN = 0x12
GAPS_GAIN = 0x32
WEIGHTINGS = {"reset": 0x10, "common": 0x70}
SMALL_OFFSET = 0.003
GAPS_OFFSET = 3.6
BOUND_OFFSETS = (0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.75, 0.8, 0.9, 1.0, 1.2)
GAPS_BOUND_OFFSETS = (0.5, 0.75, 1.0, 1.25, 1.5, 2.0)
BOUND_LINES = (("reset", 1, RESET_GAIN, BOUND_OFFSETS), ("reset", -1, RESET_GAIN, BOUND_OFFSETS),
               ("common", 1, RESET_GAIN, BOUND_OFFSETS), ("common", -1, RESET_GAIN, BOUND_OFFSETS),
               ("reset", 1, GAPS_GAIN, GAPS_BOUND_OFFSETS))
PHASES = list(range(0, 90, 3))
SPREAD = 2.0
LOCKED_SPREAD = 6.0
RAMP_FRAMES = 16
ENABLED_COLUMN = 0
SOURCE_COLUMN = 1
RANDOM_DRAWS = 24
STATED_OFFSET = 0.4
EXTRA_DRAWS = (1, 2)
CURVE_SYMBOLS = 100000
RELEASES = {"1.0": {}, "1.1": {"acquisition": True}, "1.2": {"acquisition": True, "tracking": True},
            "1.3": {"acquisition": True, "fix": True}}

# tracking study
LONG_HOLD = 1000
TRACK_OFFSETS = (0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.1, 1.2)
TRACK_DRAWS = (0, 1, 2)
ENABLE_OFFSETS = (0.0, GAPS_OFFSET)
WRITE_FRAMES = (2, 5)
LOSS_PILOTS = (2, 5)
BAD_PILOT = (16, 16)
WRITE_SYMBOL = 20
TRACE_PHASE = 45
SPREAD_OFFSETS = (None, 0.2, 0.3, 0.4, 0.45, 0.5, 0.55, 0.6, 0.7, 0.8, 0.9, 1.0)
SPREAD_PHASES = [1.5 * k for k in range(8)]

# release 1.3 studies
SEEDS = 30
SEQUENCE_OFFSETS = (0.2, -0.2, 0.3, -0.3, 0.4, -0.4)
SETTLE_FRAMES = 20
RELOCK_COLUMNS = (3, 2)
PAIRS = {"re-enable": (3, 2), "re-enable, other pair": (0, 5)}
RAMP_CAP = 60
RAMP_STEPS = (1, 2, 3)
RAMP_ORDERS = {"up": tuple(range(8)), "down": tuple(range(7, -1, -1))}
BOUND = 20
SWITCH_FRAME = 40
SWITCH_OFFSETS = (0.3, 0.0, -0.3, 0.02)
FIRST_SET = 0x0F
LATE_DELAYS = (1, 4, 7)
POWER_UP_OFFSETS = (None, 0.1, -0.1, 0.2, -0.2, 0.3, -0.3, 0.4, -0.4)
MARGIN_OFFSETS = (0.3, -0.3, 0.4, -0.4)
MARGIN_SEEDS = 100
TRACE_SEED = 10


# faulty forms of the release 1.2 rule, to see the study's figures fail on them

class SelectInForce(Core):
    """Tracking selected from the enables in force alone, the data still from the pending set."""

    def step(self, *arguments):
        m7, a7 = self.s7[1], self.s7[6]
        selected = any((self.cfg.enable >> j) & 1 and m7[j] and not a7[j] for j in range(8))
        source, _ = self.tracking_source()
        track = [m7[s] and a7[s] for s in range(8)]
        super().step(*arguments)
        if selected and source is None:
            for s in range(8):
                if track[s]:
                    self.freq[s] = 0


class LoadsPresentF(Core):
    """A tracking column takes the source's F of this cycle, not its next F."""

    def step(self, *arguments):
        source, track = self.tracking_source()
        present = list(self.freq)
        super().step(*arguments)
        for s in range(8):
            if track[s]:
                self.freq[s] = present[source]


FAULTS = {None: Core, "select in force": SelectInForce, "present F": LoadsPresentF}


# far ends, channel and the core, one frame at a time

class Bench:
    def __init__(self, case):
        self.rng = random.Random(case["seed"])
        core = FAULTS[case.get("fault")]
        self.core = core(**RELEASES[case["release"]], acquiring_in_mean=case["in_mean"])
        self.registers = {0x02: case["gain"], 0x03: WEIGHTINGS[case["weighting"]]}
        self.common = 0.0
        self.walk = math.radians(WALK)
        self.far = [FarEnd(self.rng, self.rng.randrange(1, 128), 0.0, 0.0, noise=NOISE) for _ in range(8)]
        self.lock_trace = [[] for _ in range(8)]
        self.residual_trace = [[] for _ in range(8)]
        self.frequency_trace = [[] for _ in range(8)]
        self.residual_peak = [0.0] * 8
        self.after_step = None
        self.bad_pilots = []
        self.sent = None
        self.wrong = [dict() for _ in range(8)]

    def configure(self, enable):
        self.core.deliver({**self.registers, 0x01: enable})

    def place(self, s, degrees, offset):
        far = self.far[s]
        far.phase = math.radians(degrees) - self.common
        far.freq = math.radians(offset)

    def residual(self, s):
        """Carrier phase left after the derotator, in degrees from the nearest quarter turn."""
        angle = math.degrees(self.far[s].phase + self.common) + self.core.theta[s] * 360 / 65536
        return (angle + 45) % 90 - 45

    def frame(self, watch=(), write=None):
        rng = self.rng
        for index in range(64):
            if write and index == write[0]:
                self.configure(write[1])
            self.common += rng.gauss(0, self.walk)
            pilot = index == 63
            lanes = []
            sent = []
            for far in self.far:
                if pilot:
                    point = PILOT_POINTS[far.pilot_quadrant()]
                    points = (BAD_PILOT, BAD_PILOT) if far in self.bad_pilots else (point, point)
                else:
                    points = ((rng.choice(LEVELS), rng.choice(LEVELS)), (rng.choice(LEVELS), rng.choice(LEVELS)))
                lanes += far.receive(points, self.common)
                sent += points
            if self.sent is not None and not pilot:
                self.sent[self.core.cycle] = sent
            self.core.step(True, pilot, lanes)
            if self.sent is not None:
                self.check_output()
            if self.after_step:
                self.after_step()
            for s in watch:
                self.residual_peak[s] = max(self.residual_peak[s], abs(self.residual(s)))
            if index == 2:
                self.note_locks()

    def check_output(self):
        """Counts the data symbols that leave the ports wrongly sliced, per column and input frame."""
        core = self.core
        u = core.cycle
        points = self.sent.pop(u - LATENCY, None)
        if points is None:
            return
        valid, _, lanes, check, _ = core.outputs(u)
        if not valid:
            return
        frame = (u - LATENCY) // 64
        for lane, ((yi, yq), (xi, xq)) in enumerate(zip(lanes, points)):
            s = lane >> 1
            if (check >> lane) & 1 and (core.cfg.enable >> s) & 1 and (dec(yi), dec(yq)) != (xi // 16, xq // 16):
                self.wrong[s][frame] = self.wrong[s].get(frame, 0) + 1
        if u % 64 == 0:
            core.prune()

    def note_locks(self):
        # the last pilot has just passed the corrector in S2
        for s in range(8):
            corrector = self.core.correctors[s]
            trace = self.lock_trace[s]
            if corrector.pilots_seen < len(trace):
                trace.clear()
                self.residual_trace[s].clear()
                self.frequency_trace[s].clear()
            if corrector.pilots_seen > len(trace):
                trace.append(corrector.locked)
                self.residual_trace[s].append(self.residual(s))
                self.frequency_trace[s].append(self.core.freq[s])

    def first_lock(self, s):
        """First pilot (from the column's enable) in sequence lock, and whether lock was lost after it."""
        trace = self.lock_trace[s]
        if True not in trace or trace.index(True) >= CAP:
            return None, False
        first = trace.index(True)
        return first + 1, not all(trace[first:])

    def frequency(self, s):
        """F of column s in degrees per frame."""
        return self.core.freq[s] / 256 * 360 / 65536 * 64

    def held(self, s, pilots):
        trace = self.lock_trace[s]
        return len(trace) >= pilots and all(trace[-pilots:])


# scenario (i): every column enabled at the first pilot after the core reset

def power_up(case):
    bench = Bench(case)
    rng = bench.rng
    offset = case["offset"]
    if offset is None:
        offset = rng.uniform(-SMALL_OFFSET, SMALL_OFFSET)
    # every column unless the case names a set
    enable = case.get("columns", 0xFF)
    columns = [s for s in range(8) if (enable >> s) & 1]
    bench.configure(enable)
    bench.frame()
    # the enabling pilot is in S0, the columns start with the next symbol
    for s in columns:
        start = rng.uniform(0, 90) if case["independent"] else case["phase"] + rng.uniform(-SPREAD, SPREAD)
        if case.get("spread"):
            start += 90 * s / 8
        bench.place(s, start + 90 * rng.randrange(4), offset)
    while len(bench.lock_trace[columns[0]]) < CAP + HOLD:
        bench.frame()
        if all(bench.held(s, HOLD) for s in columns):
            break
    locks = [bench.first_lock(s) for s in columns]
    return {
        "first": [first for first, _ in locks],
        "lost": any(lost for _, lost in locks),
        "held": [held_from(bench.lock_trace[s]) for s in columns],
        "frequency_error": [bench.frequency(s) + offset * 64 for s in range(8)],
        "residual": [bench.residual(s) for s in range(8)],
    }


# scenario (ii): one column enabled beside seven locked ones

def settle(bench, enable, offset, ramp):
    """Brings the enabled columns to lock near a quarter turn, at the offset by the end."""
    rng = bench.rng
    bench.configure(enable)
    bench.frame()
    for s in range(8):
        bench.place(s, 90 * rng.randrange(4) + rng.uniform(-LOCKED_SPREAD, LOCKED_SPREAD), 0.0 if ramp else offset)
    for _ in range(12):
        bench.frame()

    # a large offset is reached by a ramp after lock, as in the gaps case
    if ramp:
        for frame in range(1, RAMP_FRAMES + 1):
            for far in bench.far:
                far.freq = math.radians(offset * frame / RAMP_FRAMES)
            bench.frame()
    bench.frame()
    return all(bench.held(s, 4) for s in range(8) if (enable >> s) & 1)


def enable_beside(case):
    bench = Bench(case)
    rng = bench.rng
    offset = case["offset"]
    small = offset is None
    if small:
        offset = rng.uniform(-SMALL_OFFSET, SMALL_OFFSET)
    others = [s for s in range(8) if s != ENABLED_COLUMN]
    if not settle(bench, 0xFF & ~(1 << ENABLED_COLUMN), offset, not small):
        return {"setup": False}
    slips = sum(bench.core.slip_count[s] for s in others)
    seen = [len(bench.lock_trace[s]) for s in others]

    # the last pilot is in S0 now, so the set applies with the next symbol
    bench.configure(0xFF)
    bench.place(ENABLED_COLUMN, case["phase"], offset)
    bench.residual_peak = [0.0] * 8
    start = {"loaded": bench.core.freq[SOURCE_COLUMN], "cycles": 0, "first": None}

    def first_update():
        start["cycles"] += 1
        if start["first"] is None and bench.core.s9[1][ENABLED_COLUMN]:
            start["first"] = bench.core.freq[SOURCE_COLUMN]
            bench.after_step = None

    bench.after_step = first_update
    while len(bench.lock_trace[ENABLED_COLUMN]) < CAP + HOLD:
        bench.frame(watch=others)
        if bench.held(ENABLED_COLUMN, HOLD):
            break
    first, lost = bench.first_lock(ENABLED_COLUMN)
    core = bench.core
    return {
        "setup": True,
        "first": [first],
        "lost": lost,
        "slips": sum(core.slip_count[s] for s in others) - slips,
        "others_lost": sum(not all(bench.lock_trace[s][count:]) for s, count in zip(others, seen)),
        "peak": max(bench.residual_peak[s] for s in others),
        "drift": bench.frequency(ENABLED_COLUMN) - bench.frequency(SOURCE_COLUMN),
        "missed": (start["first"] - start["loaded"]) / 256 * 360 / 65536 * 64,
        "missed_raw": start["first"] - start["loaded"],
        "wait": start["cycles"],
    }


# F of a column against its source, every cycle

class FrequencyWatch:
    def __init__(self, bench, column):
        self.core = bench.core
        self.column = column
        self.cycle = 0
        self.lock_cycle = None
        self.at_lock = None
        self.last_unequal = None
        self.last_compared = None

    def source(self):
        core = self.core
        for j in range(8):
            if j != self.column and (core.cfg.enable >> j) & 1 and core.correctors[j].locked:
                return j
        return None

    def step(self):
        self.cycle += 1
        core = self.core
        if not core.correctors[self.column].locked:
            return
        source = self.source()
        if source is None:
            return
        difference = core.freq[self.column] - core.freq[source]
        if self.lock_cycle is None:
            self.lock_cycle, self.at_lock = self.cycle, difference
        self.last_compared = self.cycle
        if difference:
            self.last_unequal = self.cycle

    def equal_from(self):
        """Cycles from the column's first lock after which F stays equal to the source's, None if it never does."""
        if self.lock_cycle is None or self.last_unequal == self.last_compared:
            return None
        return 0 if self.last_unequal is None else self.last_unequal - self.lock_cycle + 1


def losses(trace):
    return [p + 1 for p in range(1, len(trace)) if trace[p - 1] and not trace[p]]


# scenario (iii): one column enabled beside seven locked ones, watched long after its lock

def enable_watched(case):
    bench = Bench(case)
    offset = case["offset"]
    others = [s for s in range(8) if s != ENABLED_COLUMN]
    if not settle(bench, 0xFF & ~(1 << ENABLED_COLUMN), offset, offset != 0):
        return {"setup": False}
    slips = sum(bench.core.slip_count[s] for s in others)
    seen = [len(bench.lock_trace[s]) for s in others]

    bench.configure(0xFF)
    bench.place(ENABLED_COLUMN, case["phase"], offset)
    bench.residual_peak = [0.0] * 8
    watch = FrequencyWatch(bench, ENABLED_COLUMN)
    bench.after_step = watch.step
    trace = bench.lock_trace[ENABLED_COLUMN]
    while True:
        bench.frame(watch=others)
        first = trace.index(True) + 1 if True in trace else None
        if first is None and len(trace) >= CAP or first is not None and len(trace) >= first + LONG_HOLD:
            break

    lost_at = losses(trace)
    core = bench.core
    return {
        "setup": True,
        "first": [first],
        "lost": bool(lost_at),
        "losses": lost_at,
        "locked_pilots": sum(trace),
        "pilots": len(trace),
        "residual": list(bench.residual_trace[ENABLED_COLUMN]),
        "lock_trace": list(trace),
        "at_lock": watch.at_lock,
        "equal_from": None if lost_at else watch.equal_from(),
        "slips": sum(core.slip_count[s] for s in others) - slips,
        "others_lost": sum(not all(bench.lock_trace[s][count:]) for s, count in zip(others, seen)),
        "peak": max(bench.residual_peak[s] for s in others),
        "drift": bench.frequency(ENABLED_COLUMN) - bench.frequency(SOURCE_COLUMN),
    }


# scenario (iv): the last locked column disabled while another acquires

def pending_disable(case):
    bench = Bench(case)
    offset = case["offset"]
    if not settle(bench, 0x01, offset, True):
        return {"setup": False}

    bench.configure(0x03)
    bench.place(1, case["phase"], offset)
    for _ in range(case["write"] - 1):
        bench.frame()
    window = {"pending": [], "applied": None, "acquiring": not bench.core.correctors[1].locked}

    def watch():
        core = bench.core
        error = bench.frequency(1) + offset * 64
        if core.pending is not None:
            window["pending"].append(error)
        elif window["applied"] is None and core.cfg.enable == 0x02:
            window["applied"] = error

    bench.after_step = watch
    bench.frame(write=(WRITE_SYMBOL, 0x02))
    trace = bench.lock_trace[1]
    while len(trace) < CAP + HOLD and not bench.held(1, HOLD):
        bench.frame()
    first, lost = bench.first_lock(1)
    return {
        "setup": True,
        "acquiring": window["acquiring"],
        "first": [first],
        "lost": lost,
        "at_write": window["pending"][0],
        "pending_worst": max(window["pending"], key=abs),
        "applied": window["applied"],
        "final": bench.frequency(1) + offset * 64,
    }


# scenario (v): the source column loses lock while another column tracks it

def source_loss(case):
    bench = Bench(case)
    offset = case["offset"]
    if case["variant"] == "alone":
        enable, source, column = 0x01, 0, 1
    else:
        enable, source, column = 0xFE, SOURCE_COLUMN, ENABLED_COLUMN
    others = [s for s in range(8) if (enable >> s) & 1 and s != source]
    if not settle(bench, enable, offset, True):
        return {"setup": False}
    slips = sum(bench.core.slip_count[s] for s in others)
    seen = [len(bench.lock_trace[s]) for s in others]

    # The source's pilots arrive as inner points until it loses lock. The
    # enable waits until its window needs exactly one bad pilot more than the
    # chosen loss pilot, because one pilot is already on its way to S2.
    bench.bad_pilots = [bench.far[source]]
    corrector = bench.core.correctors[source]
    remaining = case["loss"] + 1
    for _ in range(2 * SlipCorrector.WINDOW_PILOTS):
        if (corrector.window_bad == SlipCorrector.LOSS_COUNT - remaining
                and corrector.window_pilots <= SlipCorrector.WINDOW_PILOTS - remaining):
            break
        bench.frame()
    else:
        return {"setup": False}
    state = {"lost": None, "relocked": None}

    def watch():
        if state["lost"] is None and not corrector.locked:
            state["lost"] = bench.core.correctors[column].pilots_seen
            bench.bad_pilots = []
        if state["lost"] is not None and state["relocked"] is None and corrector.locked:
            state["relocked"] = bench.core.correctors[column].pilots_seen

    bench.after_step = watch
    bench.configure(enable | (1 << column))
    bench.place(column, case["phase"], offset)
    trace = bench.lock_trace[column]
    while len(trace) < CAP + HOLD:
        bench.frame(watch=others)
        if bench.held(column, HOLD) and bench.held(source, HOLD) and state["relocked"] is not None:
            break

    first, lost = bench.first_lock(column)
    core = bench.core
    enabled = [s for s in range(8) if (core.cfg.enable >> s) & 1]
    return {
        "setup": True,
        "first": [first],
        "lost": lost,
        "source_lost": state["lost"],
        "tracking": state["lost"] is not None and (first is None or first > state["lost"]),
        "source_relocked": state["relocked"],
        "source_held": bench.held(source, HOLD),
        "slips": sum(core.slip_count[s] for s in others) - slips,
        "others_lost": sum(not all(bench.lock_trace[s][count:]) for s, count in zip(others, seen)),
        "spread": max(core.freq[s] for s in enabled) - min(core.freq[s] for s in enabled),
    }


# release 1.3: enables made while no enabled column is in lock

def first_lock_from(trace, origin, cap):
    """First pilot from origin in sequence lock within cap pilots, and whether lock was lost after it."""
    seen = trace[origin:]
    if True not in seen[:cap]:
        return None, False
    first = seen.index(True)
    return first + 1, not all(seen[first:])


def watch_columns(bench, origins, cap):
    """Runs frames until every watched column has held lock for HOLD pilots, or cap + HOLD pilots have passed."""
    while True:
        bench.frame()
        traces = [bench.lock_trace[s][origin:] for s, origin in origins.items()]
        if min(len(trace) for trace in traces) >= cap + HOLD:
            break
        if all(len(trace) >= HOLD and all(trace[-HOLD:]) for trace in traces):
            break
    return {s: first_lock_from(bench.lock_trace[s], origin, cap) for s, origin in origins.items()}


def lone_lock(bench, column, offset):
    """Column alone from power-up at a random phase, locked and then left for SETTLE_FRAMES frames."""
    bench.configure(1 << column)
    bench.frame()
    bench.place(column, bench.rng.uniform(0, 360), offset)
    for _ in range(CAP):
        bench.frame()
        if bench.core.correctors[column].locked:
            break
    else:
        return False
    for _ in range(SETTLE_FRAMES):
        bench.frame()
    return bench.held(column, SETTLE_FRAMES)


def held_from(trace):
    """Pilot of the trace from which lock is held to its end, None if the trace ends out of lock."""
    if not trace or not trace[-1]:
        return None
    pilot = len(trace)
    while pilot > 1 and trace[pilot - 2]:
        pilot -= 1
    return pilot


def sequence_result(bench, firsts, acquiring, origins=None, waiting=()):
    """waiting: the columns that were acquiring at a later enable made while no enabled column was in lock."""
    columns = sorted(firsts)
    origins = origins or {}
    return {
        "setup": True,
        "columns": columns,
        "first": [firsts[s][0] for s in columns],
        "lost": any(firsts[s][1] for s in columns),
        "acquiring": acquiring,
        "freq": [bench.core.freq[s] for s in columns],
        "held": [held_from(bench.lock_trace[s][origins.get(s, 0):]) for s in columns],
        "waiting": [s in waiting for s in columns],
    }


def acquiring_enable(case):
    bench = Bench(case)
    rng = bench.rng
    offset = case["offset"]
    core = bench.core
    sequence = case["sequence"]

    # the lone locked column's far end restarts its pilot LFSR, and the
    # second column is enabled in the frame after the loss
    if sequence == "relock":
        lone, added = RELOCK_COLUMNS
        if not lone_lock(bench, lone, offset):
            return {"setup": False}
        far = bench.far[lone]
        far.lfsr = rng.choice([state for state in range(1, 128) if state != far.lfsr])
        for _ in range(2 * SlipCorrector.WINDOW_PILOTS):
            bench.frame()
            if not core.correctors[lone].locked:
                break
        else:
            return {"setup": False}
        bench.frame(write=(WRITE_SYMBOL, (1 << lone) | (1 << added)))
        bench.place(added, rng.uniform(0, 360), offset)
        acquiring = not core.correctors[lone].locked
        origins = {lone: len(bench.lock_trace[lone]), added: 0}
        firsts = watch_columns(bench, origins, CAP)
        return sequence_result(bench, firsts, acquiring, origins)

    # B enabled beside A, A disabled at B's first pilot and enabled again at its second
    if sequence in PAIRS:
        a, b = PAIRS[sequence]
        if not lone_lock(bench, a, offset):
            return {"setup": False}
        bench.configure((1 << a) | (1 << b))
        bench.place(b, rng.uniform(0, 360), offset)
        bench.frame(write=(WRITE_SYMBOL, 1 << b))
        bench.frame(write=(WRITE_SYMBOL, (1 << a) | (1 << b)))
        bench.place(a, rng.uniform(0, 360), offset)
        acquiring = not core.correctors[b].locked
        firsts = watch_columns(bench, {a: 0, b: 0}, CAP)
        return sequence_result(bench, firsts, acquiring)

    # one more column enabled every step pilots from ENABLE = 0, the first
    # few only if enabled is given
    order = RAMP_ORDERS[case["order"]]
    bench.configure(0)
    bench.frame()
    enable = 0
    for column in order[:case.get("enabled", 8)]:
        enable |= 1 << column
    waiting = set()
    for place, column in enumerate(order):
        earlier = [s for s in order[:place] if (enable >> s) & 1]
        if (enable >> column) & 1 and not any(core.correctors[s].locked for s in earlier):
            waiting.update(earlier)
        bench.configure(enable & sum(1 << s for s in order[:place + 1]))
        bench.place(column, rng.uniform(0, 360), offset)
        for _ in range(case["step"]):
            bench.frame()
    firsts = watch_columns(bench, {s: 0 for s in range(8) if (enable >> s) & 1}, RAMP_CAP)
    result = sequence_result(bench, firsts, True, waiting=waiting)
    first = order[0]
    result["trace"] = [(locked, degrees_per_frame(frequency) + offset * 64, residual) for locked, frequency, residual
                       in zip(bench.lock_trace[first], bench.frequency_trace[first], bench.residual_trace[first])]
    return result


def late_enable(case):
    """Columns 0 to 3 from power-up, columns 4 to 7 enabled after delay pilots, before any lock."""
    bench = Bench(case)
    rng = bench.rng
    offset = case["offset"]
    bench.configure(FIRST_SET)
    bench.frame()
    for s in range(8):
        if (FIRST_SET >> s) & 1:
            bench.place(s, rng.uniform(0, 360), offset)
    for _ in range(case["delay"]):
        bench.frame()
    acquiring = not any(bench.core.correctors[s].locked for s in range(8))
    bench.configure(0xFF)
    for s in range(8):
        if not (FIRST_SET >> s) & 1:
            bench.place(s, rng.uniform(0, 360), offset)
    firsts = watch_columns(bench, {s: 0 for s in range(8)}, CAP)
    waiting = [s for s in range(8) if (FIRST_SET >> s) & 1] if acquiring else []
    return sequence_result(bench, firsts, acquiring, waiting=waiting)


# release 1.3: WEIGHT written to the common-only weighting while every column is locked

def weight_switch(case):
    bench = Bench(case)
    rng = bench.rng
    offset = case["offset"]
    core = bench.core
    bench.configure(0xFF)
    bench.frame()
    for s in range(8):
        if case["start"] == "any":
            start = rng.uniform(0, 360)
        else:
            start = 90 * rng.randrange(4) + rng.uniform(-LOCKED_SPREAD, LOCKED_SPREAD)
        bench.place(s, start, offset)
    for _ in range(SWITCH_FRAME - 1):
        bench.frame()
    if not all(bench.held(s, 8) for s in range(8)):
        return {"setup": False}

    state = {"applied": None, "cycle": 0, "at_switch": None, "unequal": 0, "largest": 0, "last": None}

    def watch():
        state["cycle"] += 1
        spread = max(core.freq) - min(core.freq)
        if core.cfg.wo != 7:
            state["at_switch"] = (min(core.freq), max(core.freq))
            return
        if state["applied"] is None:
            state["applied"] = state["cycle"]
            return
        # the follow source acts from the cycle after the apply
        state["largest"] = max(state["largest"], spread)
        if spread:
            state["unequal"] += 1
            state["last"] = state["cycle"] - state["applied"]

    bench.after_step = watch
    bench.sent = {}
    origin = len(bench.lock_trace[0])
    bench.registers[0x03] = 0x70
    bench.frame(write=(WRITE_SYMBOL, 0xFF))
    first_frame = core.cycle // 64
    bench.wrong = [dict() for _ in range(8)]
    while len(bench.lock_trace[0]) < origin + LONG_HOLD:
        bench.frame()

    losses_at, wrong_locked = [], 0
    for s in range(8):
        trace = bench.lock_trace[s]
        losses_at += [p - origin for p in losses(trace) if p > origin]
        # frame f opens with pilot f - 1 and closes with pilot f of the column
        wrong_locked += sum(count for frame, count in bench.wrong[s].items()
                            if frame >= first_frame and trace[frame - 2] and trace[frame - 1])
    return {
        "setup": True,
        "losses": sorted(losses_at),
        "columns_lost": sum(any(p > origin for p in losses(bench.lock_trace[s])) for s in range(8)),
        "wrong_locked": wrong_locked,
        "at_switch": state["at_switch"],
        "unequal": state["unequal"],
        "last_unequal": state["last"],
        "largest": state["largest"],
        "end_spread": max(core.freq) - min(core.freq),
    }


SCENARIOS = {"power_up": power_up, "enable": enable_beside, "enable_watched": enable_watched,
             "pending_disable": pending_disable, "source_loss": source_loss, "acquiring_enable": acquiring_enable,
             "late_enable": late_enable, "weight_switch": weight_switch}


def run_case(case):
    return SCENARIOS[case["scenario"]](case)


def make_case(scenario, release, weighting, phase, offset, gain=None, in_mean=False, independent=False, draw=0,
              **more):
    if gain is None:
        gain = GAPS_GAIN if offset == GAPS_OFFSET else RESET_GAIN
    # the same far ends, noise and walk for every release, weighting and fault
    drawn = tuple(sorted((name, value) for name, value in more.items() if name not in ("fault", "enabled")))
    seed = zlib.crc32(repr((scenario, phase, offset, independent, draw) + drawn).encode())
    return {"scenario": scenario, "release": release, "weighting": weighting, "phase": phase,
            "offset": offset, "gain": gain, "in_mean": in_mean, "independent": independent, "seed": seed, **more}


def key(case):
    return tuple(sorted(case.items()))


# detector error against phase, from the model's arithmetic on whole vectors

def detector_errors(degrees, noise, symbols):
    rng = np.random.default_rng(11)
    levels = np.array(LEVELS)
    if noise:
        xi, xq = rng.choice(levels, symbols), rng.choice(levels, symbols)
        ni, nq = rng.normal(0, noise, symbols), rng.normal(0, noise, symbols)
    else:
        xi, xq = np.repeat(levels, 4), np.tile(levels, 4)
        ni = nq = np.zeros(16)

    def round6(a):
        return np.where(a >= 0, (a + 32) >> 6, -((-a + 32) >> 6))

    def decide(y):
        return np.where(y >= 32, 3, np.where(y >= 0, 1, np.where(y >= -32, -1, -3)))

    rows = []
    wrong = 0
    for angle in degrees:
        c, s = math.cos(math.radians(angle)), math.sin(math.radians(angle))
        ri = np.clip(np.round(xi * c - xq * s + ni), -128, 127).astype(np.int64)
        rq = np.clip(np.round(xi * s + xq * c + nq), -128, 127).astype(np.int64)
        # the phasor at theta = 0 is (63, 0)
        yi, yq = np.clip(round6(ri * 63), -128, 127), np.clip(round6(rq * 63), -128, 127)
        qam = yq * decide(yi) - yi * decide(yq)
        r2 = ri * ri + rq * rq
        diagonal = (r2 < RADIUS_INNER) | (r2 >= RADIUS_OUTER)
        wrong += int(np.count_nonzero(diagonal != (np.abs(xi) == np.abs(xq))))
        acquisition = np.where(diagonal, yq * np.where(yi >= 0, 1, -1) - yi * np.where(yq >= 0, 1, -1), 0)
        rows.append((angle, qam.mean(), acquisition.mean()))
    return rows, wrong, len(degrees) * len(xi)


def zeros(rows, column):
    """Zero crossings of one curve as (degrees, stable), by linear interpolation."""
    found = []
    for (a0, *v0), (a1, *v1) in zip(rows, rows[1:]):
        e0, e1 = v0[column], v1[column]
        if e0 == 0 and a0 == rows[0][0]:
            found.append((a0, True))
        elif (e0 < 0 <= e1) or (e0 > 0 >= e1):
            found.append((a0 + (a1 - a0) * e0 / (e0 - e1), e1 > e0))
    return found


def outer_pilot_limit():
    """Largest rotation (0.05 degree steps) at which the noiseless pilot (48, 48) still slices as an outer point."""
    angle = 0.0
    while True:
        c, s = math.cos(math.radians(angle + 0.05)), math.sin(math.radians(angle + 0.05))
        x = (round(48 * c - 48 * s), round(48 * s + 48 * c))
        if slice_pilot(*(sat8(rnd6(v * 63)) for v in x)) != 0:
            return angle
        angle += 0.05


# radius classes: exact misclassification over the integer grid

def cell_probability(centre, value):
    scale = NOISE * math.sqrt(2)
    low, high = value - 0.5 - centre, value + 0.5 - centre
    if low > 0:
        return 0.5 * (math.erfc(low / scale) - math.erfc(high / scale))
    if high < 0:
        return 0.5 * (math.erfc(-high / scale) - math.erfc(-low / scale))
    return 1 - 0.5 * math.erfc(-low / scale) - 0.5 * math.erfc(high / scale)


def misclassified(point, angle, gain=1.0, inner=RADIUS_INNER, outer=RADIUS_OUTER):
    c, s = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    ci, cq = gain * (point[0] * c - point[1] * s), gain * (point[0] * s + point[1] * c)
    diagonal = abs(point[0]) == abs(point[1])
    total = 0.0
    for a in range(int(ci) - 16, int(ci) + 17):
        pa = cell_probability(ci, a)
        for b in range(int(cq) - 16, int(cq) + 17):
            r2 = a * a + b * b
            if (r2 < inner or r2 >= outer) != diagonal:
                total += pa * cell_probability(cq, b)
    return total


RING_POINTS = (("inner", (16, 16)), ("middle", (48, 16)), ("corner", (48, 48)))


def worst_misclassification(point, gain=1.0, inner=RADIUS_INNER, outer=RADIUS_OUTER, step=9):
    return max(misclassified(point, angle, gain, inner, outer) for angle in range(0, 90, step))


def gain_window(limit=1e-6, inner=RADIUS_INNER, outer=RADIUS_OUTER):
    """Gain range (0.005 steps) over which every ring stays below limit."""
    def fine(gain):
        return all(worst_misclassification(point, gain, inner, outer) < limit for _, point in RING_POINTS)

    low = high = 1.0
    while fine(low - 0.005):
        low -= 0.005
    while fine(high + 0.005):
        high += 0.005
    return low, high


# tables

def table(header, rows):
    """reStructuredText simple table; header is a list of lines, each a list of cells."""
    lines = header + rows
    widths = [max(len(str(line[k])) for line in lines) for k in range(len(lines[0]))]
    rule = "  ".join("=" * w for w in widths)

    def text(line):
        return "  ".join(str(v).ljust(w) for v, w in zip(line, widths)).rstrip()

    return "\n".join([rule] + [text(line) for line in header] + [rule] + [text(line) for line in rows] + [rule])


def cell(result):
    if not result.get("setup", True):
        return "setup"
    locked = [first for first in result["first"] if first is not None]
    if len(locked) == len(result["first"]):
        text = str(max(locked))
    elif locked:
        text = f"{len(locked)}/{len(result['first'])}"
    else:
        text = "none"
    return text + ("x" if result["lost"] else "")


def pilots(result):
    if not result.get("setup", True) or None in result["first"]:
        return None
    return max(result["first"])


def pull_in_range(results):
    """Largest distance from a quarter turn (on the phase grid) within which every run locks and holds."""
    distance = {phase: min(phase, 90 - phase) for phase in PHASES}
    bad = [distance[phase] for phase, result in results if pilots(result) is None or result["lost"]]
    limit = min(bad) if bad else 46
    inside = [distance[phase] for phase in PHASES if distance[phase] < limit]
    return max(inside) if inside else None


def offset_label(offset):
    return "small" if offset is None else f"{offset:g}"


def acquisition_study(arguments):
    began = time.time()

    sweep_offsets = (None, GAPS_OFFSET)
    columns = [(weighting, offset, release) for weighting in WEIGHTINGS for offset in sweep_offsets
               for release in ("1.0", "1.1")]
    cases = []
    for scenario in ("power_up", "enable"):
        for weighting, offset, release in columns:
            cases += [make_case(scenario, release, weighting, phase, offset) for phase in PHASES]
    for weighting, sign, gain, offsets in BOUND_LINES:
        for offset in offsets:
            cases += [make_case("power_up", "1.1", weighting, phase, sign * offset, gain=gain) for phase in PHASES]
    for release in ("1.0", "1.1"):
        for weighting in WEIGHTINGS:
            cases += [make_case("power_up", release, weighting, draw, None, independent=True)
                      for draw in range(RANDOM_DRAWS)]
    for weighting in WEIGHTINGS:
        cases += [make_case("power_up", "1.1", weighting, phase, None, in_mean=True) for phase in PHASES]
        cases += [make_case("power_up", "1.1", weighting, draw, None, in_mean=True, independent=True)
                  for draw in range(RANDOM_DRAWS)]
        for offset in sweep_offsets:
            cases += [make_case("enable", "1.1", weighting, phase, offset, in_mean=True) for phase in PHASES]

    extra = []
    for draw in EXTRA_DRAWS:
        for scenario, offset in (("power_up", None), ("power_up", STATED_OFFSET), ("power_up", -STATED_OFFSET),
                                 ("enable", None), ("enable", GAPS_OFFSET)):
            extra.append((f"{scenario} reset {offset_label(offset)}, draw {draw}",
                          [make_case(scenario, "1.1", "reset", phase, offset, draw=draw) for phase in PHASES]))
    for _, group in extra:
        cases += group

    with Pool(arguments.processes) as pool:
        curve_job = pool.apply_async(detector_errors, ([a / 4 for a in range(0, 361)], NOISE, CURVE_SYMBOLS))
        clean_job = pool.apply_async(detector_errors, ([a / 20 for a in range(0, 1801)], 0, 0))
        ring_jobs = [pool.apply_async(worst_misclassification, (point, 1.0, RADIUS_INNER, RADIUS_OUTER, 1))
                     for _, point in RING_POINTS]
        window_jobs = [pool.apply_async(gain_window, (1e-6, RADIUS_INNER, outer)) for outer in (RADIUS_OUTER, 3456)]
        outcomes = pool.map(run_case, cases, chunksize=1)
        curve, wrong, classified = curve_job.get()
        clean, _, _ = clean_job.get()
        rings = [job.get() for job in ring_jobs]
        windows = [job.get() for job in window_jobs]
    found = {key(case): result for case, result in zip(cases, outcomes)}

    def result(*arguments, **options):
        return found[key(make_case(*arguments, **options))]

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py (cap %d pilots, lock held for %d pilots)." % (CAP, HOLD))

    # error curves
    emit("\nError curve: mean phase error per lane of data symbols against carrier phase (degrees), "
         "odd about 45 degrees\n")
    clean_at = {row[0]: row for row in clean}
    rows = []
    for angle in range(0, 46, 5):
        noisy = curve[angle * 4]
        rows.append([angle, "%.1f" % clean_at[angle][1], "%.1f" % noisy[1], "%.1f" % noisy[2]])
    emit(table([["phase", "16QAM, no noise", "16QAM, noise 1.2", "acquisition, noise 1.2"]], rows))
    for name, rows_of, column in (("16QAM, no noise", clean, 0), ("16QAM, noise 1.2", curve, 0),
                                  ("acquisition, noise 1.2", curve, 1)):
        marks = ", ".join("%.1f %s" % (angle, "stable" if stable else "unstable")
                          for angle, stable in zeros(rows_of, column))
        emit(f"\nzeros of {name}: {marks}")
    inside = [row[2] for row in curve if 0 < row[0] < 45]
    emit("acquisition curve from 0.25 to 44.75 degrees: %s, smallest %.2f" %
         ("all positive" if min(inside) > 0 else "changes sign", min(inside)))
    emit("slope at 0 (per degree): 16QAM %.2f, acquisition %.2f" % (curve[4][1], curve[4][2]))
    emit("noiseless pilot (48, 48) slices as an outer point up to %.2f degrees" % outer_pilot_limit())

    # radius classes
    emit("\nRadius classes (r2 < %d or r2 >= %d is diagonal), noise %.1f, worst over phase in 1 degree steps\n"
         % (RADIUS_INNER, RADIUS_OUTER, NOISE))
    emit(table([["ring", "point", "r2", "worst misclassification"]],
               [[name, str(point), point[0] ** 2 + point[1] ** 2, "%.1e" % worst]
                for (name, point), worst in zip(RING_POINTS, rings)]))
    emit(f"\nmisclassified in the curve's samples: {wrong} of {classified}")
    for outer, (low, high) in zip((RADIUS_OUTER, 3456), windows):
        emit("gain window with every ring below 1e-6 (phase in 9 degree steps), bounds %d and %d: %.3f to %.3f"
             % (RADIUS_INNER, outer, low, high))

    # pull-in
    names = {"power_up": "(i) all eight columns from the core reset", "enable": "(ii) one column beside seven locked"}
    for scenario in ("power_up", "enable"):
        emit(f"\nPull-in, scenario {names[scenario]}: pilots to lock\n")
        header = [["phase"] + [w for w, _, _ in columns],
                  [""] + [offset_label(o) for _, o, _ in columns],
                  [""] + [r for _, _, r in columns]]
        rows = [[phase] + [cell(result(scenario, r, w, phase, o)) for w, o, r in columns] for phase in PHASES]
        emit(table(header, rows))
        ranges = []
        for w, o, r in columns:
            limit = pull_in_range([(phase, result(scenario, r, w, phase, o)) for phase in PHASES])
            ranges.append(f"{w} {offset_label(o)} {r}: " + ("none" if limit is None else f"{limit} deg"))
        emit("\npull-in range (every phase within it locks and holds): " + "; ".join(ranges))
        if scenario == "enable":
            for w, o, r in columns:
                runs = [result(scenario, r, w, phase, o) for phase in PHASES]
                runs = [run for run in runs if run["setup"]]
                emit(f"locked columns, {w} {offset_label(o)} {r}: slips {sum(run['slips'] for run in runs)}, "
                     f"runs with a lock lost {sum(run['others_lost'] > 0 for run in runs)} of {len(runs)}, "
                     f"peak residual {max(run['peak'] for run in runs):.1f} deg")

    # F left in the enabled column
    emit("\nEnabled column's frequency against the locked column 1 at the end of the run, "
         "small offset (degrees per frame)\n")
    picked = (0, 15, 30, 45)
    emit(table([["weighting", "release"] + [f"{p} deg" for p in picked]],
               [[w, r] + ["%.2f" % result("enable", r, w, p, None)["drift"] for p in picked]
                for w in WEIGHTINGS for r in ("1.0", "1.1")]))

    # common frequency steps missed by the enabled column
    emit("\nRelease 1.1, column 1's F change from the apply cycle to column 0's first update "
         "(cycles, degrees per frame), and column 0's F against column 1's at the end of the run\n")
    rows = []
    for w in WEIGHTINGS:
        for o in sweep_offsets:
            for p in picked:
                run = result("enable", "1.1", w, p, o)
                if run["setup"]:
                    rows.append([w, offset_label(o), p, run["wait"], run["missed_raw"], "%.2f" % run["missed"],
                                 "%.2f" % run["drift"], cell(run)])
    emit(table([["weighting", "offset", "phase", "cycles", "F change", "deg/frame", "end difference", "pilots"]],
               rows))

    # power-up offset bound
    emit("\nPower-up carrier offset, release 1.1, scenario (i): worst pilots to lock over %d phases\n" % len(PHASES))
    for weighting, sign, gain, offsets in BOUND_LINES:
        emit(f"\n{weighting} weighting, 0x02 = 0x{gain:02X}, offset {'+' if sign > 0 else '-'}\n")
        rows = []
        reached, broken = None, False
        for offset in offsets:
            runs = [result("power_up", "1.1", weighting, phase, sign * offset, gain=gain) for phase in PHASES]
            failed = sum(pilots(run) is None or run["lost"] for run in runs)
            worst = max((pilots(run) for run in runs if pilots(run) is not None), default="-")
            broken |= failed > 0
            if not broken:
                reached = offset
            rows.append([offset, len(runs) - failed, failed, worst])
        emit(table([["offset (deg/symbol)", "phases held", "phases failed", "worst pilots"]], rows))
        emit(f"every phase locks up to: {reached}")

    # power-up runs in which some columns locked and the others never did
    emit("\nPower-up offset runs in which some columns locked and others did not: F error of the locked "
         "and of the unlocked columns (degrees per frame) and the unlocked columns' phase from the quarter turn, "
         "at the end of the run\n")
    def spread(values):
        return "%.1f to %.1f" % (min(values), max(values)) if values else "-"

    rows = []
    unlocked_all = 0
    for weighting, sign, gain, offsets in BOUND_LINES:
        for offset in offsets:
            for phase in PHASES:
                run = result("power_up", "1.1", weighting, phase, sign * offset, gain=gain)
                if pilots(run) is not None and not run["lost"]:
                    continue
                if all(first is None for first in run["first"]):
                    unlocked_all += 1
                    continue
                inside = [s for s in range(8) if run["first"][s] is not None]
                outside = [s for s in range(8) if run["first"][s] is None]
                rows.append([weighting, f"0x{gain:02X}", f"{sign * offset:g}", phase, cell(run),
                             min(f for f in run["first"] if f is not None),
                             "%.1f" % max(abs(run["frequency_error"][s]) for s in inside),
                             spread([run["frequency_error"][s] for s in outside]),
                             spread([run["residual"][s] for s in outside])])
    if rows:
        emit(table([["weighting", "gain", "offset", "phase", "result", "first lock", "locked F error",
                     "unlocked F error", "unlocked phase"]], rows))
    emit(f"failed runs with no column locked by pilot {CAP}: {unlocked_all}")

    # independent phases
    emit("\nPower-up with independent random phases per column, small offset, %d draws\n" % RANDOM_DRAWS)
    rows = []
    for release in ("1.0", "1.1"):
        for weighting in WEIGHTINGS:
            for in_mean in ((False, True) if release == "1.1" else (False,)):
                runs = [result("power_up", release, weighting, draw, None, in_mean=in_mean, independent=True)
                        for draw in range(RANDOM_DRAWS)]
                held = [run for run in runs if pilots(run) is not None and not run["lost"]]
                worst = max((pilots(run) for run in runs if pilots(run) is not None), default="-")
                rows.append([release + (" in mean" if in_mean else ""), weighting, len(held),
                             sum(pilots(run) is not None and run["lost"] for run in runs), worst])
    emit(table([["release", "weighting", "all lock and hold", "lock, then lost", "worst pilots"]], rows))

    # acquiring columns in the carrier mean
    emit("\nRelease 1.1 with acquiring columns kept out of (out) or put into (in) the carrier mean\n")
    rows = []
    for scenario in ("power_up", "enable"):
        for weighting in WEIGHTINGS:
            for offset in (sweep_offsets if scenario == "enable" else (None,)):
                row = [scenario, weighting, offset_label(offset)]
                for in_mean in (False, True):
                    runs = [result(scenario, "1.1", weighting, phase, offset, in_mean=in_mean) for phase in PHASES]
                    runs = [run for run in runs if run.get("setup", True)]
                    locked = [pilots(run) for run in runs if pilots(run) is not None and not run["lost"]]
                    row.append(f"{len(locked)}/{len(runs)}, {max(locked, default='-')}")
                    if scenario == "enable":
                        at45 = result(scenario, "1.1", weighting, 45, offset, in_mean=in_mean)
                        row.append("%d, %d, %.1f, %.1f" % (sum(run["slips"] for run in runs),
                                                           sum(run["others_lost"] > 0 for run in runs),
                                                           max(run["peak"] for run in runs), at45["peak"]))
                    else:
                        row.append("")
                rows.append(row)
    emit(table([["scenario", "weighting", "offset", "out: held, worst", "out: locked columns",
                 "in: held, worst", "in: locked columns"]], rows))
    emit("locked columns: slips, runs with a lock lost, peak residual over all phases, peak residual at 45 deg")

    # N
    groups = []
    for scenario in ("power_up", "enable"):
        for weighting in WEIGHTINGS:
            for offset in sweep_offsets:
                groups.append((f"{scenario} {weighting} {offset_label(offset)}",
                               [result(scenario, "1.1", weighting, phase, offset) for phase in PHASES]))
    for weighting, sign, gain, offsets in BOUND_LINES:
        for offset in offsets:
            if offset <= STATED_OFFSET:
                groups.append((f"power_up {weighting} 0x{gain:02X} {sign * offset:g}",
                               [result("power_up", "1.1", weighting, phase, sign * offset, gain=gain)
                                for phase in PHASES]))
    for name, group in extra:
        groups.append((name, [found[key(case)] for case in group]))
    emit("\nRelease 1.1, worst pilots to lock among runs that lock (held / lost afterwards)\n")
    rows = []
    for name, runs in groups:
        held = [pilots(run) for run in runs if pilots(run) is not None and not run["lost"]]
        lost = [pilots(run) for run in runs if pilots(run) is not None and run["lost"]]
        rows.append([name, len(held), max(held, default="-"), len(lost), max(lost, default="-")])
    emit(table([["runs", "held", "worst held", "lost", "worst lost"]], rows))

    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


# release 1.2: acquiring columns track the locked frequency

def phase_list(failed, total):
    if len(failed) == total:
        return "all"
    shown = " ".join(f"{phase}/{draw}" for phase, draw in failed[:10])
    return shown + (f" and {len(failed) - 10} more" if len(failed) > 10 else "")


def degrees_per_frame(raw):
    return raw / 256 * 360 / 65536 * 64


def tracking_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.1,1.2")
    if not set(releases) <= {"1.1", "1.2"}:
        raise SystemExit("the tracking study runs releases 1.1 and 1.2")
    signed = [sign * offset for sign in (1, -1) for offset in TRACK_OFFSETS]

    # the 1,000-pilot runs first, so that the pool ends evenly
    cases = []
    for release in releases:
        for weighting in WEIGHTINGS:
            for offset in ENABLE_OFFSETS:
                cases += [make_case("enable_watched", release, weighting, phase, offset) for phase in PHASES]
    for release in releases:
        for weighting in WEIGHTINGS:
            for offset in signed:
                for draw in TRACK_DRAWS:
                    cases += [make_case("power_up", release, weighting, phase, offset, gain=RESET_GAIN, draw=draw)
                              for phase in PHASES]
            for offset in ENABLE_OFFSETS:
                for draw in EXTRA_DRAWS:
                    cases += [make_case("enable", release, weighting, phase, offset, draw=draw) for phase in PHASES]
            for write in WRITE_FRAMES:
                cases += [make_case("pending_disable", release, weighting, phase, GAPS_OFFSET, write=write)
                          for phase in PHASES]
            for variant in ("alone", "beside"):
                for loss in LOSS_PILOTS:
                    cases += [make_case("source_loss", release, weighting, phase, GAPS_OFFSET, variant=variant,
                                        loss=loss) for phase in PHASES]
    with Pool(arguments.processes) as pool:
        outcomes = pool.map(run_case, cases, chunksize=1)
    found = {key(case): result for case, result in zip(cases, outcomes)}

    def result(*arguments, **options):
        return found[key(make_case(*arguments, **options))]

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study tracking (releases %s, cap %d pilots)"
         % (", ".join(releases), CAP))

    # enable beside locked columns, watched long
    emit(f"\nScenario (iii): column 0 enabled beside seven locked columns, watched for {LONG_HOLD} pilots "
         "after its first lock. Per release: runs held throughout, worst pilots to lock, runs that lost lock, "
         "the locked columns' slips, runs with a lock lost and peak residual (deg), and the runs whose F "
         "equals the source's bit for bit from some cycle after lock to the end, with the latest such cycle\n")
    header = [["weighting", "offset"], ["", ""]]
    for release in releases:
        header[0] += [release, "", "", "", ""]
        header[1] += ["held", "worst", "lost", "locked columns", "F equal"]
    rows = []
    for weighting in WEIGHTINGS:
        for offset in ENABLE_OFFSETS:
            row = [weighting, f"{offset:g}"]
            for release in releases:
                runs = [result("enable_watched", release, weighting, phase, offset) for phase in PHASES]
                runs = [run for run in runs if run["setup"]]
                held = [pilots(run) for run in runs if pilots(run) is not None and not run["lost"]]
                equal = [run["equal_from"] for run in runs if run["equal_from"] is not None]
                row += [f"{len(held)}/{len(runs)}", max(held, default="-"), sum(run["lost"] for run in runs),
                        "%d, %d, %.1f" % (sum(run["slips"] for run in runs),
                                          sum(run["others_lost"] > 0 for run in runs),
                                          max(run["peak"] for run in runs)),
                        "-" if weighting == "reset" else f"{len(equal)}, {max(equal)}" if equal else "0"]
            rows.append(row)
    emit(table(header, rows))

    # the common-only enables, phase by phase
    for offset in ENABLE_OFFSETS:
        emit(f"\nScenario (iii), common-only weighting, {offset:g} deg/symbol: first lock, first loss, losses "
             f"within {LONG_HOLD} pilots of the first lock, F against the source at the first lock (deg/frame), "
             "the cycle from the first lock on which F stays equal to the source's, and column 0's phase from the "
             "quarter turn at the end of the run (deg)\n")
        header = [["phase"], [""]]
        for release in releases:
            header[0] += [release, "", "", "", "", ""]
            header[1] += ["lock", "lost at", "losses", "F at lock", "F equal from", "phase at end"]
        rows = []
        for phase in PHASES:
            row = [phase]
            for release in releases:
                run = result("enable_watched", release, "common", phase, offset)
                if not run["setup"]:
                    row += ["setup", "", "", "", "", ""]
                    continue
                row += [pilots(run) or "none", run["losses"][0] if run["losses"] else "-", len(run["losses"]),
                        "-" if run["at_lock"] is None else "%.2f" % degrees_per_frame(run["at_lock"]),
                        "-" if run["equal_from"] is None else run["equal_from"], "%.1f" % run["residual"][-1]]
            rows.append(row)
        emit(table(header, rows))

    # one run pilot by pilot
    runs = {release: result("enable_watched", release, "common", TRACE_PHASE, GAPS_OFFSET) for release in releases}
    marks = set()
    for run in runs.values():
        if run["setup"] and pilots(run):
            marks.add(pilots(run))
            marks.update(run["losses"][:1])
            relock = [p + 1 for p in range(run["losses"][0], len(run["lock_trace"]))
                      if run["lock_trace"][p]][:1] if run["losses"] else []
            marks.update(relock)
    end = max(marks, default=30) + 3
    picked = sorted(set(range(1, end + 1, 3)) | marks)
    emit(f"\nScenario (iii), common-only weighting, {GAPS_OFFSET:g} deg/symbol, phase {TRACE_PHASE}: column 0's "
         "lock and phase from the quarter turn (deg) at each pilot\n")
    header = [["pilot"] + [f"{release} {name}" for release in releases for name in ("lock", "phase")]]
    rows = []
    for pilot in picked:
        row = [pilot]
        for release in releases:
            run = runs[release]
            inside = run["setup"] and pilot <= len(run["lock_trace"])
            row += ["yes" if inside and run["lock_trace"][pilot - 1] else "no",
                    "%.1f" % run["residual"][pilot - 1] if inside else "-"]
        rows.append(row)
    emit(table(header, rows))

    # power-up offsets
    emit(f"\nScenario (i), power-up, gains 0x{RESET_GAIN:02X}, {len(PHASES)} phases and draws "
         f"{', '.join(map(str, TRACK_DRAWS))} at each offset: runs failed, the failed runs as phase/draw, "
         "worst pilots to lock among the others\n")
    reached, broken = {}, set()
    for weighting in WEIGHTINGS:
        for sign in (1, -1):
            header = [["offset"] + [release for release in releases for _ in range(3)],
                      [""] + ["failed", "phase/draw", "worst"] * len(releases)]
            rows = []
            for offset in TRACK_OFFSETS:
                row = [f"{sign * offset:g}"]
                for release in releases:
                    failed, worst, total = [], [], 0
                    for draw in TRACK_DRAWS:
                        for phase in PHASES:
                            run = result("power_up", release, weighting, phase, sign * offset, gain=RESET_GAIN,
                                         draw=draw)
                            total += 1
                            if pilots(run) is None or run["lost"]:
                                failed.append((phase, draw))
                            else:
                                worst.append(pilots(run))
                    line = (release, weighting, sign)
                    if failed:
                        broken.add(line)
                    elif line not in broken:
                        reached[line] = offset
                    row += [f"{len(failed)}/{total}", phase_list(failed, total), max(worst, default="-")]
                rows.append(row)
            emit(f"\n{weighting} weighting, offset {'+' if sign > 0 else '-'}\n")
            emit(table(header, rows))
    for release in releases:
        for weighting in WEIGHTINGS:
            for sign in (1, -1):
                offset = reached.get((release, weighting, sign))
                emit(f"release {release}, {weighting}, {'+' if sign > 0 else '-'}: every run locks and holds up to "
                     + ("none of the sweep" if offset is None else f"{offset:g}"))

    # power-up runs in which some columns locked and others did not
    emit("\nPower-up runs in which some columns locked and others did not: F error of the locked and of the "
         "unlocked columns (deg/frame) and the unlocked columns' phase from the quarter turn, at the end of the run\n")

    def spread(values):
        return "%.1f to %.1f" % (min(values), max(values)) if values else "-"

    rows = []
    none_locked = {release: 0 for release in releases}
    for release in releases:
        for weighting in WEIGHTINGS:
            for offset in signed:
                for draw in TRACK_DRAWS:
                    for phase in PHASES:
                        run = result("power_up", release, weighting, phase, offset, gain=RESET_GAIN, draw=draw)
                        if pilots(run) is not None and not run["lost"]:
                            continue
                        if all(first is None for first in run["first"]):
                            none_locked[release] += 1
                            continue
                        inside = [s for s in range(8) if run["first"][s] is not None]
                        outside = [s for s in range(8) if run["first"][s] is None]
                        rows.append([release, weighting, f"{offset:g}", phase, draw, cell(run),
                                     min(run["first"][s] for s in inside),
                                     "%.1f" % max(abs(run["frequency_error"][s]) for s in inside),
                                     spread([run["frequency_error"][s] for s in outside]),
                                     spread([run["residual"][s] for s in outside])])
    if rows:
        emit(table([["release", "weighting", "offset", "phase", "draw", "result", "first lock", "locked F error",
                     "unlocked F error", "unlocked phase"]], rows))
    emit("failed runs with no column locked by pilot %d: %s"
         % (CAP, ", ".join(f"{release} {count}" for release, count in none_locked.items())))

    # the last locked column disabled during acquisition
    emit(f"\nScenario (iv): column 0 locked alone at {GAPS_OFFSET:g} deg/symbol, column 1 enabled at the swept "
         f"phase, ENABLE = 0x02 written at symbol {WRITE_SYMBOL} of the given frame after the enable. Column 1's "
         "F error against the offset (deg/frame, largest magnitude over the phases) at the write, while the "
         "write is pending and when it applies, and its pilots to lock\n")
    header = [["weighting", "frame"], ["", ""]]
    for release in releases:
        header[0] += [release, "", "", "", "", ""]
        header[1] += ["acquiring", "at write", "pending", "applied", "held", "worst"]
    rows = []
    for weighting in WEIGHTINGS:
        for write in WRITE_FRAMES:
            row = [weighting, write]
            for release in releases:
                runs = [result("pending_disable", release, weighting, phase, GAPS_OFFSET, write=write)
                        for phase in PHASES]
                runs = [run for run in runs if run["setup"]]
                held = [pilots(run) for run in runs if pilots(run) is not None and not run["lost"]]

                def largest(name):
                    return "%.1f" % max((run[name] for run in runs), key=abs)

                row += [f"{sum(run['acquiring'] for run in runs)}/{len(runs)}", largest("at_write"),
                        largest("pending_worst"), largest("applied"), f"{len(held)}/{len(runs)}",
                        max(held, default="-")]
            rows.append(row)
    emit(table(header, rows))

    # the source loses lock
    emit(f"\nScenario (v): the source column's pilots fail until it loses lock at the given pilot of the column "
         f"that tracks it, at {GAPS_OFFSET:g} deg/symbol. alone: column 0 the only locked column, column 1 "
         "enabled; beside: columns 1 to 7 locked, column 0 enabled, column 1 the source. Per release: runs in "
         "which the column was still acquiring at the loss, runs in which it locked and held, its worst pilots "
         "to lock, the source's worst pilots from its loss to its lock again, the other locked columns' slips "
         "and runs with a lock lost, and the largest spread of F over the enabled columns at the end\n")
    header = [["variant", "weighting", "loss"], ["", "", ""]]
    for release in releases:
        header[0] += [release, "", "", "", "", ""]
        header[1] += ["tracking", "held", "worst", "source", "others", "F spread"]
    rows = []
    for variant in ("alone", "beside"):
        for weighting in WEIGHTINGS:
            for loss in LOSS_PILOTS:
                row = [variant, weighting, loss]
                for release in releases:
                    runs = [result("source_loss", release, weighting, phase, GAPS_OFFSET, variant=variant,
                                   loss=loss) for phase in PHASES]
                    runs = [run for run in runs if run["setup"]]
                    held = [pilots(run) for run in runs
                            if pilots(run) is not None and not run["lost"] and run["source_held"]]
                    relock = [run["source_relocked"] - run["source_lost"] for run in runs
                              if run["source_relocked"] is not None]
                    row += [f"{sum(run['tracking'] for run in runs)}/{len(runs)}", f"{len(held)}/{len(runs)}",
                            max(held, default="-"),
                            max(relock) if len(relock) == len(runs) else f"{len(relock)} relocked",
                            "%d, %d" % (sum(run["slips"] for run in runs),
                                        sum(run["others_lost"] > 0 for run in runs)),
                            max(run["spread"] for run in runs)]
                rows.append(row)
    emit(table(header, rows))

    # pilots to lock over every group
    emit("\nWorst pilots to lock among runs that lock (held / lost afterwards)\n")
    groups = []
    for weighting in WEIGHTINGS:
        for offset in ENABLE_OFFSETS:
            groups.append((f"enable {weighting} {offset:g}, watched",
                           lambda r, w=weighting, o=offset: [result("enable_watched", r, w, p, o) for p in PHASES]))
            for draw in EXTRA_DRAWS:
                groups.append((f"enable {weighting} {offset:g}, draw {draw}",
                               lambda r, w=weighting, o=offset, d=draw: [result("enable", r, w, p, o, draw=d)
                                                                         for p in PHASES]))
    for weighting in WEIGHTINGS:
        for offset in signed:
            groups.append((f"power_up {weighting} {offset:g}",
                           lambda r, w=weighting, o=offset: [result("power_up", r, w, p, o, gain=RESET_GAIN, draw=d)
                                                             for d in TRACK_DRAWS for p in PHASES]))
    for weighting in WEIGHTINGS:
        groups.append((f"pending disable {weighting}",
                       lambda r, w=weighting: [result("pending_disable", r, w, p, GAPS_OFFSET, write=f)
                                               for f in WRITE_FRAMES for p in PHASES]))
        for variant in ("alone", "beside"):
            groups.append((f"source loss {variant} {weighting}",
                           lambda r, w=weighting, v=variant: [result("source_loss", r, w, p, GAPS_OFFSET, variant=v,
                                                                     loss=n) for n in LOSS_PILOTS for p in PHASES]))
    header = [["runs"] + [release for release in releases for _ in range(4)],
              [""] + ["held", "worst held", "lost", "worst lost"] * len(releases)]
    rows = []
    for name, runs_of in groups:
        row = [name]
        for release in releases:
            runs = [run for run in runs_of(release) if run.get("setup", True)]
            held = [pilots(run) for run in runs if pilots(run) is not None and not run["lost"]]
            lost = [pilots(run) for run in runs if pilots(run) is not None and run["lost"]]
            row += [f"{len(held)}/{len(runs)}", max(held, default="-"), len(lost), max(lost, default="-")]
        rows.append(row)
    emit(table(header, rows))

    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def fault_study(arguments):
    began = time.time()
    # the faultless runs repeat those of the tracking study
    cases = []
    for fault in ("present F", None):
        cases += [make_case("enable_watched", "1.2", "common", phase, GAPS_OFFSET, fault=fault) for phase in PHASES]
    for fault in ("select in force", None):
        cases += [make_case("pending_disable", "1.2", "common", phase, GAPS_OFFSET, write=write, fault=fault)
                  for write in WRITE_FRAMES for phase in PHASES]
    with Pool(arguments.processes) as pool:
        outcomes = pool.map(run_case, cases, chunksize=1)
    found = {key(case): result for case, result in zip(cases, outcomes)}

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study faults (release 1.2, common-only weighting, "
         f"{GAPS_OFFSET:g} deg/symbol)")
    emit(f"\nScenario (iii) with the rule as modelled and with a tracking column loaded with the source's F of the "
         f"cycle instead of its next F: runs held for {LONG_HOLD} pilots, runs with F equal to the source's from "
         "some cycle after lock to the end, largest F difference at the first lock (raw units), first loss\n")
    rows = []
    for fault in (None, "present F"):
        runs = [found[key(make_case("enable_watched", "1.2", "common", phase, GAPS_OFFSET, fault=fault))]
                for phase in PHASES]
        held = [run for run in runs if pilots(run) is not None and not run["lost"]]
        lost = [run["losses"][0] for run in runs if run["losses"]]
        rows.append([fault or "as modelled", f"{len(held)}/{len(runs)}",
                     f"{sum(run['equal_from'] is not None for run in runs)}/{len(runs)}",
                     max(abs(run["at_lock"]) for run in runs if run["at_lock"] is not None),
                     min(lost, default="-")])
    emit(table([["rule", "held", "F equal", "F at lock", "first loss"]], rows))
    emit(f"\nScenario (iv) with the rule as modelled and with the tracking select taken from the enables in force "
         "alone: largest F error against the offset while the write is pending (deg/frame), runs that lock and "
         "hold\n")
    rows = []
    for fault in (None, "select in force"):
        runs = [found[key(make_case("pending_disable", "1.2", "common", phase, GAPS_OFFSET, write=write,
                                    fault=fault))] for write in WRITE_FRAMES for phase in PHASES]
        held = [run for run in runs if pilots(run) is not None and not run["lost"]]
        rows.append([fault or "as modelled", "%.1f" % max((run["pending_worst"] for run in runs), key=abs),
                     f"{len(held)}/{len(runs)}"])
    emit(table([["rule", "pending", "held"]], rows))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def spread_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.1,1.2")
    signed = [None] + [sign * offset for offset in SPREAD_OFFSETS if offset for sign in (1, -1)]

    def runs_of(release, weighting, offset, kind):
        if kind == "independent":
            return [make_case("power_up", release, weighting, draw, offset, gain=RESET_GAIN, independent=True)
                    for draw in range(RANDOM_DRAWS)]
        return [make_case("power_up", release, weighting, phase, offset, gain=RESET_GAIN, draw=draw, spread=True)
                for draw in TRACK_DRAWS for phase in SPREAD_PHASES]

    kinds = ("independent", "spread")
    cases = [case for release in releases for weighting in WEIGHTINGS for offset in signed for kind in kinds
             for case in runs_of(release, weighting, offset, kind)]
    with Pool(arguments.processes) as pool:
        outcomes = pool.map(run_case, cases, chunksize=1)
    found = {key(case): result for case, result in zip(cases, outcomes)}

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study spread (releases %s, cap %d pilots)"
         % (", ".join(releases), CAP))
    emit(f"\nScenario (i), power-up with each column at its own phase, gains 0x{RESET_GAIN:02X}: independent, "
         f"{RANDOM_DRAWS} draws of a uniform phase per column; spread, column s at the base phase plus 11.25 s "
         f"degrees, base phases {SPREAD_PHASES[0]:g} to {SPREAD_PHASES[-1]:g} in draws "
         f"{', '.join(map(str, TRACK_DRAWS))}. Worst pilots to lock, or the runs that failed\n")
    header = [["offset"], [""], [""]]
    for release in releases:
        for weighting in WEIGHTINGS:
            for kind in kinds:
                header[0].append(release)
                header[1].append(weighting)
                header[2].append(kind)
    rows = []
    for offset in signed:
        row = [offset_label(offset)]
        for release in releases:
            for weighting in WEIGHTINGS:
                for kind in kinds:
                    runs = [found[key(case)] for case in runs_of(release, weighting, offset, kind)]
                    failed = sum(pilots(run) is None or run["lost"] for run in runs)
                    worst = max((pilots(run) for run in runs if pilots(run) is not None), default="-")
                    row.append(f"{failed} failed, {worst}" if failed else worst)
        rows.append(row)
    emit(table(header, rows))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


# release 1.3 studies

def run_cases(cases, processes):
    with Pool(processes) as pool:
        outcomes = pool.map(run_case, cases, chunksize=1)
    return {key(case): result for case, result in zip(cases, outcomes)}


def worst_of(values):
    """Worst pilots to lock over runs, with the runs in which the column never locked."""
    locked = [value for value in values if value is not None]
    missing = len(values) - len(locked)
    worst = max(locked, default="-")
    return f"{missing} none, {worst}" if missing else str(worst)


def first_of(run, column):
    return run["first"][run["columns"].index(column)]


def within(run, cap=BOUND):
    return all(first is not None and first <= cap for first in run["first"]) and not run["lost"]


def held_count(runs):
    return sum(pilots(run) is not None and not run["lost"] for run in runs)


def study_releases(arguments, default):
    return (arguments.releases or default).split(",")


def enables_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.1,1.3")
    seeds = range(arguments.seeds or SEEDS)

    def sequence_runs(release, sequence, offset):
        return [make_case("acquiring_enable", release, "reset", seed, offset, sequence=sequence) for seed in seeds]

    def ramp_runs(release, step, order, offset):
        return [make_case("acquiring_enable", release, "reset", seed, offset, sequence="ramp", step=step,
                          order=order) for seed in seeds]

    sequences = ("relock",) + tuple(PAIRS)
    cases = []
    for release in releases:
        for offset in SEQUENCE_OFFSETS:
            for sequence in sequences:
                cases += sequence_runs(release, sequence, offset)
            for step in RAMP_STEPS:
                for order in RAMP_ORDERS:
                    cases += ramp_runs(release, step, order, offset)
    found = run_cases(cases, arguments.processes)

    def runs_of(case_list):
        return [run for run in (found[key(case)] for case in case_list) if run["setup"]]

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study enables (releases %s, reset gains and weighting, "
         "%d seeds per row, random phases)" % (", ".join(releases), len(seeds)))
    roles = {"relock": (("lone", RELOCK_COLUMNS[0]), ("added", RELOCK_COLUMNS[1]))}
    for sequence, (a, b) in PAIRS.items():
        roles[sequence] = (("A", a), ("B", b))
    for sequence in sequences:
        names = ", ".join(f"{role} column {column}" for role, column in roles[sequence])
        emit(f"\n{sequence}: {names}. Runs that locked within {CAP} pilots and held, worst pilots to lock of each "
             f"column (runs in which it never locked), runs beyond {BOUND} pilots, largest |F difference| at the "
             "end (raw)\n")
        header = [["offset"], [""]]
        for release in releases:
            header[0] += [release, "", "", "", ""]
            header[1] += ["held"] + [role for role, _ in roles[sequence]] + [f"over {BOUND}", "F difference"]
        rows = []
        for offset in SEQUENCE_OFFSETS:
            row = [f"{offset:g}"]
            for release in releases:
                runs = runs_of(sequence_runs(release, sequence, offset))
                row.append(f"{held_count(runs)}/{len(runs)}")
                row += [worst_of([first_of(run, column) for run in runs]) for _, column in roles[sequence]]
                row.append(sum(not within(run) for run in runs))
                row.append(max(abs(run["freq"][0] - run["freq"][1]) for run in runs))
            rows.append(row)
        emit(table(header, rows))
        acquiring = [run["acquiring"] for release in releases for offset in SEQUENCE_OFFSETS
                     for run in runs_of(sequence_runs(release, sequence, offset))]
        emit(f"runs with no enabled column in lock at the enable: {sum(acquiring)} of {len(acquiring)}")

    emit(f"\nramp: one more column enabled every step pilots from ENABLE = 0, columns 0 to 7 (up) or 7 to 0 "
         f"(down), each watched for {RAMP_CAP} pilots from its own enable. Runs in which every column locked and "
         f"held, columns that never locked (over all runs), worst pilots to lock, runs beyond {BOUND} pilots\n")
    header = [["step", "order", "offset"], ["", "", ""]]
    for release in releases:
        header[0] += [release, "", "", ""]
        header[1] += ["held", "never", "worst", f"over {BOUND}"]
    rows = []
    for step in RAMP_STEPS:
        for order in RAMP_ORDERS:
            for offset in SEQUENCE_OFFSETS:
                row = [step, order, f"{offset:g}"]
                for release in releases:
                    runs = runs_of(ramp_runs(release, step, order, offset))
                    firsts = [first for run in runs for first in run["first"]]
                    row += [f"{held_count(runs)}/{len(runs)}", firsts.count(None),
                            max((first for first in firsts if first is not None), default="-"),
                            sum(not within(run) for run in runs)]
                rows.append(row)
    emit(table(header, rows))

    emit(f"\nWorst pilots to lock over every run of each sequence, and runs beyond {BOUND} pilots\n")
    rows = []
    groups = [(sequence, lambda r, q=sequence: [c for o in SEQUENCE_OFFSETS for c in sequence_runs(r, q, o)])
              for sequence in sequences]
    groups.append(("ramp", lambda r: [c for t in RAMP_STEPS for d in RAMP_ORDERS for o in SEQUENCE_OFFSETS
                                      for c in ramp_runs(r, t, d, o)]))
    for name, cases_of in groups:
        row = [name]
        for release in releases:
            runs = runs_of(cases_of(release))
            firsts = [first for run in runs for first in run["first"]]
            row += [f"{held_count(runs)}/{len(runs)}", worst_of(firsts), sum(not within(run) for run in runs)]
        rows.append(row)
    emit(table([["runs"] + [release for release in releases for _ in range(3)],
                [""] + ["held", "worst", f"over {BOUND}"] * len(releases)], rows))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def weight_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.0,1.1,1.3")
    seeds = range(arguments.seeds or SEEDS)
    # release 1.0 locks from power-up only near a quarter turn
    lines = [(offset, "any") for offset in SWITCH_OFFSETS] + [(0.02, "near")]

    def switch_runs(release, offset, start):
        if release == "1.0" and start == "any":
            return []
        return [make_case("weight_switch", release, "reset", seed, offset, start=start) for seed in seeds]

    cases = [case for release in releases for offset, start in lines for case in switch_runs(release, offset, start)]
    found = run_cases(cases, arguments.processes)

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study weight (releases %s, %d seeds per row)"
         % (", ".join(releases), len(seeds)))
    emit(f"\nENABLE = 0xFF and WEIGHT = 0x0010 from power-up (start any: random phases; near: within "
         f"{LOCKED_SPREAD:g} degrees of a quarter turn), WEIGHT = 0x0070 written in frame {SWITCH_FRAME} and "
         f"watched for {LONG_HOLD} pilots. Per release: runs with a lock lost, lock losses, earliest loss (pilots "
         "after the switch), most columns lost in one run, data symbols sliced wrongly in frames whose two pilots "
         "were in lock (all runs, worst run), F spread over the columns at the switch (largest, raw), cycles after "
         "the apply with F unequal and the largest spread then, F spread at the end (largest)\n")
    rows = []
    for release in releases:
        for offset, start in lines:
            runs = [found[key(case)] for case in switch_runs(release, offset, start)]
            if not runs:
                continue
            setup = [run for run in runs if run["setup"]]
            firsts = [run["losses"][0] for run in setup if run["losses"]]
            rows.append([release, f"{offset:g}", start, f"{len(firsts)}/{len(setup)}",
                         sum(len(run["losses"]) for run in setup), min(firsts, default="-"),
                         max(run["columns_lost"] for run in setup), sum(run["wrong_locked"] for run in setup),
                         max(run["wrong_locked"] for run in setup),
                         max(run["at_switch"][1] - run["at_switch"][0] for run in setup),
                         max(run["unequal"] for run in setup), max(run["largest"] for run in setup),
                         max(run["end_spread"] for run in setup)])
    emit(table([["release", "offset", "start", "lost", "losses", "first", "columns", "wrong", "worst",
                 "F at switch", "unequal", "spread", "end"]], rows))
    emit("\nF at the switch (raw), lowest and highest over the columns, first seed of each row")
    for offset, start in lines:
        for release in releases:
            runs = [found[key(case)] for case in switch_runs(release, offset, start)]
            if runs and runs[0]["setup"]:
                low, high = runs[0]["at_switch"]
                emit(f"{release} {offset:g} {start}: {low} to {high}")
    emit("\nLast cycle after the apply with F unequal, over all runs: " + ", ".join(
        f"{release} {max((found[key(c)]['last_unequal'] or 0) for o, t in lines for c in switch_runs(release, o, t))}"
        for release in releases))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def bound_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.1,1.3")
    seeds = range(arguments.seeds or SEEDS)

    def common_runs(release, weighting, offset):
        return [make_case("power_up", release, weighting, phase, offset, gain=RESET_GAIN, draw=draw)
                for draw in TRACK_DRAWS for phase in PHASES]

    def independent_runs(release, weighting, offset):
        return [make_case("power_up", release, weighting, draw, offset, gain=RESET_GAIN, independent=True)
                for draw in range(RANDOM_DRAWS)]

    def late_runs(release, weighting, delay, offset):
        return [make_case("late_enable", release, weighting, seed, offset, gain=RESET_GAIN, delay=delay)
                for seed in seeds]

    cases = []
    for release in releases:
        for weighting in WEIGHTINGS:
            for offset in POWER_UP_OFFSETS:
                cases += common_runs(release, weighting, offset) + independent_runs(release, weighting, offset)
            for delay in LATE_DELAYS:
                for offset in SEQUENCE_OFFSETS:
                    cases += late_runs(release, weighting, delay, offset)
    found = run_cases(cases, arguments.processes)

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study bound (releases %s, gains 0x%02X)"
         % (", ".join(releases), RESET_GAIN))
    emit(f"\nScenario (i), power-up: common phase ({len(PHASES)} phases, draws "
         f"{', '.join(map(str, TRACK_DRAWS))}) and independent phases ({RANDOM_DRAWS} draws). Runs that locked and "
         "held, and the worst pilots to lock\n")
    header = [["offset"], [""], [""]]
    for release in releases:
        for weighting in WEIGHTINGS:
            header[0] += [release, ""]
            header[1] += [weighting, ""]
            header[2] += ["common", "independent"]
    rows = []
    identical, compared = 0, 0
    for offset in POWER_UP_OFFSETS:
        row = [offset_label(offset)]
        for release in releases:
            for weighting in WEIGHTINGS:
                for runs_of in (common_runs, independent_runs):
                    runs = [found[key(case)] for case in runs_of(release, weighting, offset)]
                    worst = max((pilots(run) for run in runs if pilots(run) is not None), default="-")
                    row.append(f"{held_count(runs)}/{len(runs)}, {worst}")
        rows.append(row)
        if len(releases) == 2:
            for weighting in WEIGHTINGS:
                for runs_of in (common_runs, independent_runs):
                    pairs = zip(*(runs_of(release, weighting, offset) for release in releases))
                    for one, other in pairs:
                        compared += 1
                        identical += found[key(one)] == found[key(other)]
    emit(table(header, rows))
    if compared:
        emit(f"power-up runs identical in {releases[0]} and {releases[1]} (first lock of every column, F and "
             f"phase at the end): {identical} of {compared}")

    emit(f"\nEnable while no column is in lock: ENABLE = 0x{FIRST_SET:02X} from power-up, ENABLE = 0xFF after "
         f"the given pilots, random phases, {len(seeds)} seeds. Runs in which every column locked within {CAP} "
         f"pilots of its own enable and held, worst pilots to lock of columns 0 to 3 and 4 to 7, runs beyond "
         f"{BOUND} pilots\n")
    header = [["weighting", "delay", "offset"], ["", "", ""]]
    for release in releases:
        header[0] += [release, "", "", ""]
        header[1] += ["held", "0 to 3", "4 to 7", f"over {BOUND}"]
    rows = []
    acquiring = []
    for weighting in WEIGHTINGS:
        for delay in LATE_DELAYS:
            for offset in SEQUENCE_OFFSETS:
                row = [weighting, delay, f"{offset:g}"]
                for release in releases:
                    runs = [found[key(case)] for case in late_runs(release, weighting, delay, offset)]
                    acquiring += [run["acquiring"] for run in runs]
                    first = [[run["first"][s] for s in range(8) if (FIRST_SET >> s) & 1] for run in runs]
                    late = [[run["first"][s] for s in range(8) if not (FIRST_SET >> s) & 1] for run in runs]
                    row += [f"{held_count(runs)}/{len(runs)}", worst_of(sum(first, [])), worst_of(sum(late, [])),
                            sum(not within(run) for run in runs)]
                rows.append(row)
    emit(table(header, rows))
    emit(f"runs with no enabled column in lock at the enable: {sum(acquiring)} of {len(acquiring)}")
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def common_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.1,1.3")
    watched = [(weighting, offset) for weighting in ("common",) for offset in ENABLE_OFFSETS]

    def watched_runs(release, weighting, offset):
        return [make_case("enable_watched", release, weighting, phase, offset) for phase in PHASES]

    def short_runs(release, offset):
        return [make_case("enable", release, "reset", phase, offset) for phase in PHASES]

    cases = [case for release in releases for weighting, offset in watched
             for case in watched_runs(release, weighting, offset)]
    cases += [case for release in releases for offset in (None, GAPS_OFFSET) for case in short_runs(release, offset)]
    found = run_cases(cases, arguments.processes)

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study common (releases %s)" % ", ".join(releases))
    emit(f"\nScenario (iii): column 0 enabled beside seven locked columns at the common-only weighting, watched "
         f"for {LONG_HOLD} pilots after its first lock. Per release: runs held throughout, worst pilots to lock, "
         "runs that lost lock, lock losses, the locked columns' slips, runs with a lock lost and peak residual "
         "(deg), and the runs whose F equals the source's from some cycle after lock to the end, with the latest "
         "such cycle\n")
    header = [["weighting", "offset"], ["", ""]]
    for release in releases:
        header[0] += [release, "", "", "", "", ""]
        header[1] += ["held", "worst", "lost", "losses", "locked columns", "F equal"]
    rows = []
    for weighting, offset in watched:
        row = [weighting, f"{offset:g}"]
        for release in releases:
            runs = [run for run in (found[key(case)] for case in watched_runs(release, weighting, offset))
                    if run["setup"]]
            equal = [run["equal_from"] for run in runs if run["equal_from"] is not None]
            row += [f"{held_count(runs)}/{len(runs)}",
                    max((pilots(run) for run in runs if pilots(run) is not None), default="-"),
                    sum(run["lost"] for run in runs), sum(len(run["losses"]) for run in runs),
                    "%d, %d, %.1f" % (sum(run["slips"] for run in runs), sum(run["others_lost"] > 0 for run in runs),
                                      max(run["peak"] for run in runs)),
                    f"{len(equal)}, {max(equal)}" if equal else "0"]
        rows.append(row)
    emit(table(header, rows))

    emit(f"\nScenario (iii), common-only weighting, {GAPS_OFFSET:g} deg/symbol, phase by phase: first lock, first "
         "loss, losses, F against the source at the first lock (deg/frame), the cycle from the first lock on which "
         "F stays equal to the source's, column 0's phase from the quarter turn at the end (deg)\n")
    header = [["phase"], [""]]
    for release in releases:
        header[0] += [release, "", "", "", "", ""]
        header[1] += ["lock", "lost at", "losses", "F at lock", "F equal from", "phase at end"]
    rows = []
    for phase in PHASES:
        row = [phase]
        for release in releases:
            run = found[key(make_case("enable_watched", release, "common", phase, GAPS_OFFSET))]
            if not run["setup"]:
                row += ["setup", "", "", "", "", ""]
                continue
            row += [pilots(run) or "none", run["losses"][0] if run["losses"] else "-", len(run["losses"]),
                    "-" if run["at_lock"] is None else "%.2f" % degrees_per_frame(run["at_lock"]),
                    "-" if run["equal_from"] is None else run["equal_from"], "%.1f" % run["residual"][-1]]
        rows.append(row)
    emit(table(header, rows))

    emit("\nScenario (ii) at the reset weighting, draw 0: runs that locked and held, worst pilots, and runs "
         "identical in both releases\n")
    rows = []
    for offset in (None, GAPS_OFFSET):
        row = [offset_label(offset)]
        per_release = [[found[key(case)] for case in short_runs(release, offset)] for release in releases]
        for runs in per_release:
            row.append(f"{held_count(runs)}/{len(runs)}, {max(pilots(run) or 0 for run in runs)}")
        row.append(sum(all(run == runs[0] for run in runs) for runs in zip(*per_release)))
        rows.append(row)
    emit(table([["offset"] + releases + ["identical"]], rows))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def margin_study(arguments):
    began = time.time()
    releases = study_releases(arguments, "1.3")
    # seeds after those of the enables and bound studies
    count = arguments.seeds or MARGIN_SEEDS
    seeds = range(SEEDS, SEEDS + count)
    lines = [("ramp", step, order, offset) for step in RAMP_STEPS for order in RAMP_ORDERS
             for offset in MARGIN_OFFSETS]
    lines += [("late", delay, weighting, offset) for delay in LATE_DELAYS[1:] for weighting in WEIGHTINGS
              for offset in MARGIN_OFFSETS]

    def runs_of(release, line):
        kind, first, second, offset = line
        if kind == "ramp":
            return [make_case("acquiring_enable", release, "reset", seed, offset, sequence="ramp", step=first,
                              order=second) for seed in seeds]
        return [make_case("late_enable", release, second, seed, offset, gain=RESET_GAIN, delay=first)
                for seed in seeds]

    cases = [case for release in releases for line in lines for case in runs_of(release, line)]
    found = run_cases(cases, arguments.processes)

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study margin (releases %s, seeds %d to %d)"
         % (", ".join(releases), seeds[0], seeds[-1]))
    emit("\nRamp (reset weighting; step, order) and late enable (delay, weighting): runs by the worst pilots to "
         "lock of the run, and where the worst column was enabled (the place in the ramp's order, 1 being the "
         "first column enabled, or the group of the late enable)\n")
    bins = ("17 or less", "18", "19", "20", "21", "22 or more", "never")
    rows = []
    for release in releases:
        for line in lines:
            kind, first, second, offset = line
            runs = [found[key(case)] for case in runs_of(release, line)]
            counts = dict.fromkeys(bins, 0)
            places = {}
            for run in runs:
                if None in run["first"] or run["lost"]:
                    counts["never"] += 1
                    continue
                worst = max(run["first"])
                name = "17 or less" if worst <= 17 else "22 or more" if worst >= 22 else str(worst)
                counts[name] += 1
                if worst > BOUND:
                    column = run["columns"][run["first"].index(worst)]
                    if kind == "ramp":
                        place = RAMP_ORDERS[second].index(column) + 1
                    else:
                        place = "0 to 3" if (FIRST_SET >> column) & 1 else "4 to 7"
                    places[place] = places.get(place, 0) + 1
            rows.append([release, kind, first, second, f"{offset:g}"] + [counts[name] for name in bins]
                        + [max((max(run["first"]) for run in runs if None not in run["first"]), default="-"),
                           ", ".join(f"{place}: {n}" for place, n in sorted(places.items(), key=str)) or "-"])
    emit(table([["release", "sequence", "step", "order", "offset"] + list(bins) + ["worst", f"over {BOUND} at"],
                ["", "", "delay", "weighting", ""] + [""] * len(bins) + ["", ""]], rows))

    # the one run of the enables study beyond the bound, pilot by pilot
    traced = {"1.1": ("1.1", 8), "1.3": ("1.3", 8), "1.3, first alone": ("1.3", 1)}
    runs = {name: run_case(make_case("acquiring_enable", release, "reset", TRACE_SEED, 0.4, sequence="ramp", step=3,
                                     order="down", enabled=enabled))
            for name, (release, enabled) in traced.items()}
    emit(f"\nRamp, step 3, order down, +0.4 deg/symbol, seed {TRACE_SEED} (of the enables study): column 7, enabled "
         "first, at each pilot from its enable, in lock or not, its F error against the offset (deg/frame) and its "
         "phase from the quarter turn (deg); 1.3, first alone enables column 7 only, with the same far ends\n")
    header = [["pilot"] + [name for name in traced for _ in range(3)],
              [""] + ["lock", "F error", "phase"] * len(traced)]
    rows = []
    column = RAMP_ORDERS["down"][0]
    last = max(first_of(run, column) or RAMP_CAP for run in runs.values()) + 1
    for pilot in range(1, min([last] + [len(run["trace"]) for run in runs.values()]) + 1):
        row = [pilot]
        for run in runs.values():
            locked, error, residual = run["trace"][pilot - 1]
            row += ["yes" if locked else "no", "%.1f" % error, "%.1f" % residual]
        rows.append(row)
    emit(table(header, rows))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


HOLD_OFFSETS = (0.3, -0.3, 0.4, -0.4)
# power-up enable masks: all eight columns, columns 0 to 3, column 0
HOLD_POWER_UP_SETS = (0xFF, 0x0F, 0x01)


def hold_study(arguments):
    """Pilots from each column's enable to the lock that it then holds, for power-up and for enables made while
    no enabled column is in lock, split into the columns that were acquiring at a later such enable and the
    others."""
    began = time.time()
    releases = study_releases(arguments, "1.3")
    count = arguments.seeds or MARGIN_SEEDS
    seeds = range(SEEDS, SEEDS + count)
    lines = [("power-up", columns, weighting, offset) for columns in HOLD_POWER_UP_SETS for weighting in WEIGHTINGS
             for offset in HOLD_OFFSETS]
    lines += [("ramp", step, order, offset) for step in RAMP_STEPS for order in RAMP_ORDERS
              for offset in HOLD_OFFSETS]
    lines += [("late", delay, weighting, offset) for delay in LATE_DELAYS[1:] for weighting in WEIGHTINGS
              for offset in HOLD_OFFSETS]
    if arguments.sequences:
        kinds = arguments.sequences.split(",")
        unknown = set(kinds) - {"power-up", "ramp", "late"}
        if unknown:
            raise SystemExit(f"--sequences: unknown {', '.join(sorted(unknown))}")
        lines = [line for line in lines if line[0] in kinds]

    def runs_of(release, line):
        kind, first, second, offset = line
        if kind == "power-up":
            # the case names no set for all eight columns, so that their seeds stay those of acq-study-16
            more = {} if first == 0xFF else {"columns": first}
            return [make_case("power_up", release, second, seed, offset, independent=True, **more)
                    for seed in seeds]
        if kind == "ramp":
            return [make_case("acquiring_enable", release, "reset", seed, offset, sequence="ramp", step=first,
                              order=second) for seed in seeds]
        return [make_case("late_enable", release, second, seed, offset, gain=RESET_GAIN, delay=first)
                for seed in seeds]

    cases = [case for release in releases for line in lines for case in runs_of(release, line)]
    found = run_cases(cases, arguments.processes)

    def worst(values):
        return max(values, default="-")

    out = []
    emit = out.append
    emit("Tables written by model/acquisition_study.py --study hold (releases %s, seeds %d to %d)"
         % (", ".join(releases), seeds[0], seeds[-1]))
    emit("\nPilots from a column's enable: first, the first pilot in sequence lock; held, the pilot from which the "
         "column holds lock to the end of the watch (at least %d pilots). Waiting columns were acquiring at a later "
         "enable made while no enabled column was in lock; the others are the rest. A loss is a run in which a "
         "column lost lock after its first lock. Power-up enables the columns of its mask at once, each at its own "
         "phase (reset gains); the ramp runs at the reset weighting; the late enable and the ramp are those of the margin "
         "study, with the same seeds.\n" % HOLD)
    rows = []
    tails = {}
    for release in releases:
        for line in lines:
            kind, first, second, offset = line
            runs = [found[key(case)] for case in runs_of(release, line)]
            groups = {True: {"first": [], "held": [], "over": 0, "none": 0},
                      False: {"first": [], "held": [], "over": 0, "none": 0}}
            losses = 0
            for run in runs:
                waiting = run.get("waiting", [False] * len(run["first"]))
                losses += bool(run["lost"])
                over = {True: False, False: False}
                for column_first, column_held, column_waiting in zip(run["first"], run["held"], waiting):
                    group = groups[column_waiting]
                    if column_held is None:
                        group["none"] += 1
                        over[column_waiting] = True
                        continue
                    if column_first is not None:
                        group["first"].append(column_first)
                    group["held"].append(column_held)
                    over[column_waiting] |= column_held > BOUND
                for column_waiting in (True, False):
                    groups[column_waiting]["over"] += over[column_waiting]
            for column_waiting in (True, False):
                for value in groups[column_waiting]["held"]:
                    if value > BOUND:
                        name = "waiting" if column_waiting else "others"
                        tails.setdefault((release, name), {})
                        tails[(release, name)][value] = tails[(release, name)].get(value, 0) + 1
            shown = f"0x{first:02X}" if kind == "power-up" else first
            row = [release, kind, shown, second, f"{offset:g}", len(runs), losses]
            for column_waiting in (True, False):
                group = groups[column_waiting]
                if not group["held"] and not group["none"]:
                    row += ["-"] * 4
                    continue
                row += [worst(group["first"]), worst(group["held"]), group["over"], group["none"]]
            rows.append(row)
    emit(table([["release", "sequence", "step", "order", "offset", "runs", "losses", "waiting", "", "", "",
                 "others", "", "", ""],
                ["", "", "delay", "weighting", "", "", "", "first", "held", "runs over %d" % BOUND, "not held",
                 "first", "held", "runs over %d" % BOUND, "not held"],
                ["", "", "enable"] + [""] * 12], rows))
    emit("\nColumns held from beyond %d pilots, by the pilot (all rows)\n" % BOUND)
    pilots_seen = sorted({value for tail in tails.values() for value in tail})
    emit(table([["release", "columns"] + [str(value) for value in pilots_seen]],
               [[release, name] + [tail.get(value, 0) for value in pilots_seen]
                for (release, name), tail in sorted(tails.items())] or [["-", "-"]]))
    emit("\n%d model runs, %.0f s with %d processes" % (len(cases), time.time() - began, arguments.processes))
    return out


def main():
    parser = argparse.ArgumentParser()
    studies = {"acquisition": acquisition_study, "tracking": tracking_study, "faults": fault_study,
               "spread": spread_study, "enables": enables_study, "weight": weight_study, "bound": bound_study,
               "common": common_study, "margin": margin_study, "hold": hold_study}
    parser.add_argument("--study", choices=tuple(studies), default="acquisition")
    parser.add_argument("--releases", help="releases of the later studies (1.1,1.2 for tracking and spread, "
                        "1.1,1.3 for the others, with 1.0 in weight)")
    parser.add_argument("--seeds", type=int, help=f"seeds per row, {SEEDS} ({MARGIN_SEEDS} in margin)")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--sequences", help="sequences of the hold study (power-up, ramp, late; all by default)")
    arguments = parser.parse_args()
    study = studies[arguments.study]
    print("\n".join(study(arguments)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
