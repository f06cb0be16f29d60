#!/usr/bin/env python3
"""Bit-exact reference model of the Azalea-CPR receiver."""

import argparse
import math
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import gen_phase_table  # noqa: E402

NUM_PHASES = 20
LANES = 64
TILES = 8
TILE_LANES = 8
TEST_LANES = (0, 4)
COST_LIMIT = 1023
COUNTER_LIMIT = 65535

# Cycle rules of the core
STARTUP_CYCLES = 72
DROP_WINDOW = 26
LEAVE_ADVANCES = 18
LEAVE_DELAY = 3

DEFAULT_THRESHOLD_WORD = 0x00001188


@dataclass(frozen=True)
class Thresholds:
    threshold: int = 8
    slip_weight: int = 8
    ambiguity_band: int = 1
    leak: int = 1

    @classmethod
    def from_word(cls, word):
        return cls(threshold=word & 0xF,
                   slip_weight=(word >> 4) & 0xF,
                   ambiguity_band=(word >> 8) & 0xF,
                   leak=(word >> 12) & 0x3)


class PhaseTable:
    def __init__(self, phases=NUM_PHASES):
        self.phases = phases
        self.search_cos = self._table(gen_phase_table.SEARCH_SCALE, math.cos)
        self.search_sin = self._table(gen_phase_table.SEARCH_SCALE, math.sin)
        self.derotate_cos = self._table(gen_phase_table.DEROTATE_SCALE, math.cos)
        self.derotate_sin = self._table(gen_phase_table.DEROTATE_SCALE, math.sin)

    def _table(self, scale, function):
        return np.array(gen_phase_table.table(self.phases, scale, function), dtype=np.int64)


# Blind phase search

def nearest_level(r):
    return np.select([r >= 8, r >= 0, r >= -8], [12, 4, -4], -12)


def symbol_costs(i, q, table):
    """Cost of each symbol at every test phase, shape (..., N)."""
    x = np.asarray(i, dtype=np.int64)[..., None] >> 2
    y = np.asarray(q, dtype=np.int64)[..., None] >> 2
    rx = (x * table.search_cos + y * table.search_sin + 32) >> 6
    ry = (y * table.search_cos - x * table.search_sin + 32) >> 6
    return (rx - nearest_level(rx)) ** 2 + (ry - nearest_level(ry)) ** 2


def tile_costs(symbol_i, symbol_q, table):
    """c[t][b] for one vector, shape (8, N)."""
    test_i = np.asarray(symbol_i).reshape(TILES, TILE_LANES)[:, TEST_LANES]
    test_q = np.asarray(symbol_q).reshape(TILES, TILE_LANES)[:, TEST_LANES]
    return np.minimum(symbol_costs(test_i, test_q, table).sum(axis=1), COST_LIMIT)


# Derotation and decision

def quarter_turn(u, v, count):
    count = np.asarray(count) % 4
    turned_u = np.select([count == 0, count == 1, count == 2], [u, v, -u], -v)
    turned_v = np.select([count == 0, count == 1, count == 2], [v, -u, -v], u)
    return turned_u, turned_v


def round_saturate(w):
    magnitude = (np.abs(w) + 128) >> 8
    return np.clip(np.sign(w) * magnitude, -128, 127)


def derotate(i, q, index, count, table):
    """Turn raw symbols back by phi(index) + count * pi/2, round and saturate."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    cos = table.derotate_cos[index]
    sin = table.derotate_sin[index]
    u = i * cos + q * sin
    v = q * cos - i * sin
    u, v = quarter_turn(u, v, count)
    return round_saturate(u), round_saturate(v)


def decide_quadrant(i, q):
    # Half-open regions that turn into each other; the origin falls through to 0
    return np.select([(i > 0) & (q >= 0), (i <= 0) & (q > 0), (i < 0) & (q <= 0), (i >= 0) & (q < 0)],
                     [0, 1, 2, 3], 0)


# Slip estimator

def held_ambiguity(ambiguity, ambiguous_steps, missing):
    """Ambiguity count after a vector without a valid pilot. A missing pilot counts as one more step."""
    return min(15, ambiguity + ambiguous_steps + int(missing))


# Per-vector receiver

@dataclass
class Vector:
    cycle: int
    symbol_i: np.ndarray
    symbol_q: np.ndarray
    pilot_valid: bool
    pilot_lane: int
    pilot_quadrant: int


@dataclass
class VectorResult:
    cycle: int

    # Outputs
    symbol_i: np.ndarray
    symbol_q: np.ndarray
    quadrant: np.ndarray
    likelihood: int
    differential: bool
    pilot: bool
    slip: bool

    # Events for the counters
    missing: bool
    ambiguous: int

    # Internal values, for tracing
    index: np.ndarray
    flat: np.ndarray
    step: np.ndarray
    counts: np.ndarray
    delta: int
    anchor: int
    pilot_symbol: tuple
    absolute: np.ndarray
    reference: int
    carry: int
    ambiguity: int

    droppable: bool = False
    leave_cycle: int = -1


class Receiver:
    def __init__(self, thresholds=Thresholds(), phases=NUM_PHASES):
        self.thresholds = thresholds
        self.table = PhaseTable(phases)
        self.reset()

    def reset(self):
        self.previous_costs = np.zeros(self.table.phases, dtype=np.int64)
        self.previous_index = 0
        self.previous_flat = False
        self.carry = 0
        self.anchored = False
        self.likelihood = 0
        self.ambiguity = 0
        self.differential = False
        self.reference = 0
        self.slip_count = 0
        self.missing_count = 0
        self.ambiguous_count = 0
        self.pending = None

    @property
    def counters(self):
        return self.slip_count, self.missing_count, self.ambiguous_count

    def accept(self, vector):
        """Take one real vector and return the previous one's result, or None."""
        # Group 7's window needs the next vector's group 0 costs, so we finish each vector when the
        # next one arrives, as the phase network does.
        costs = tile_costs(vector.symbol_i, vector.symbol_q, self.table)
        finished = None
        if self.pending is not None:
            finished = self._finish(*self.pending, right_costs=costs[0])
        self.pending = (vector, costs)
        return finished

    def _finish(self, vector, costs, right_costs):
        phases = self.table.phases
        half = phases // 2
        band = self.thresholds.ambiguity_band

        # Window sums and minimum
        left = np.vstack([self.previous_costs, costs[:-1]])
        right = np.vstack([costs[1:], right_costs])
        window = left + costs + right
        index = np.argmin(window, axis=1)
        flat = np.all(window == window[:, :1], axis=1)

        # Unwrap steps and ambiguity
        previous_index = np.concatenate([[self.previous_index], index[:-1]])
        previous_flat = np.concatenate([[self.previous_flat], flat[:-1]])
        step = index - previous_index
        quadrant_step = np.where(step > half, -1, np.where(step < -half, 1, 0))
        ambiguous = ((np.abs(step) >= half - band) & (np.abs(step) <= half + band)) | flat | previous_flat
        ambiguous_steps = int(ambiguous.sum())
        uncorrected = (self.carry + np.cumsum(quadrant_step)) % 4

        # Pilot check
        valid_pilot = False
        missing = False
        anchor = 0
        delta = 0
        pilot_symbol = (0, 0)
        if vector.pilot_valid:
            group = vector.pilot_lane // TILE_LANES
            pilot_i, pilot_q = derotate(vector.symbol_i[vector.pilot_lane], vector.symbol_q[vector.pilot_lane],
                                        index[group], 0, self.table)
            pilot_symbol = (int(pilot_i), int(pilot_q))
            missing = pilot_symbol == (0, 0)
            valid_pilot = not missing
            if valid_pilot:
                anchor = (int(decide_quadrant(pilot_i, pilot_q)) - vector.pilot_quadrant) % 4
                delta = (anchor - int(uncorrected[group])) % 4
        counts = (uncorrected + delta) % 4
        # The first valid pilot after reset acquires the count and is no slip.
        slip = valid_pilot and self.anchored and delta != 0
        self.anchored = self.anchored or valid_pilot
        carry = self.carry
        self.carry = int(counts[-1])

        # Slip estimator
        if valid_pilot:
            accumulated = min(15, self.ambiguity + ambiguous_steps)
            weight = self.thresholds.slip_weight if slip else 0
            self.likelihood = min(15, max(0, self.likelihood - self.thresholds.leak) + weight + accumulated)
            self.ambiguity = 0
            self.differential = self.likelihood >= self.thresholds.threshold
        else:
            self.ambiguity = held_ambiguity(self.ambiguity, ambiguous_steps, missing)

        # Derotate and decide
        lane_index = np.repeat(index, TILE_LANES)
        lane_count = np.repeat(counts, TILE_LANES)
        out_i, out_q = derotate(vector.symbol_i, vector.symbol_q, lane_index, lane_count, self.table)
        absolute = decide_quadrant(out_i, out_q)

        # Differential decoding
        # The reference is corrected by -delta, since a decided quadrant turns back when the count turns
        # forward. A re-anchor then costs one symbol instead of two.
        data = np.ones(LANES, dtype=bool)
        if vector.pilot_valid:
            data[vector.pilot_lane] = False
        reference = (self.reference - delta) % 4
        data_quadrant = absolute[data]
        previous_data = np.concatenate([[reference], data_quadrant[:-1]])
        decoded = absolute.copy()
        if self.differential:
            decoded[data] = (data_quadrant - previous_data) % 4
        self.reference = int(data_quadrant[-1])

        # Carried into the next vector
        self.previous_costs = costs[-1]
        self.previous_index = int(index[-1])
        self.previous_flat = bool(flat[-1])

        # Counters
        self.slip_count = min(COUNTER_LIMIT, self.slip_count + int(slip))
        self.missing_count = min(COUNTER_LIMIT, self.missing_count + int(missing))
        self.ambiguous_count = min(COUNTER_LIMIT, self.ambiguous_count + ambiguous_steps)

        return VectorResult(cycle=vector.cycle, symbol_i=out_i, symbol_q=out_q, quadrant=decoded,
                            likelihood=self.likelihood, differential=self.differential, pilot=valid_pilot,
                            slip=slip, missing=missing, ambiguous=ambiguous_steps, index=index, flat=flat,
                            step=step, counts=counts, delta=delta, anchor=anchor, pilot_symbol=pilot_symbol,
                            absolute=absolute, reference=reference, carry=carry, ambiguity=self.ambiguity)


# Cycle-level acceptance

@dataclass
class Segment:
    start: int
    fall: int = None
    cycles: list = None
    results: list = None
    counters: tuple = (0, 0, 0)


def run(stimulus, thresholds=Thresholds(), phases=NUM_PHASES):
    """Run a per-cycle stimulus and return the running periods between core resets.

    The stimulus needs the arrays rst_n, eq_valid, fs_pilot_valid, fs_pilot_lane, fs_pilot_quadrant,
    eq_symbol_i and eq_symbol_q (cycles x 64), indexed by cycle.
    """
    if stimulus.rst_n[0]:
        raise ValueError("the stimulus must start with rst_n low")
    receiver = Receiver(thresholds, phases)
    segments = []
    segment = None
    for cycle in range(len(stimulus.rst_n)):
        if not stimulus.rst_n[cycle]:
            if segment is not None:
                segment.fall = cycle
                segment.counters = receiver.counters
                segment = None
            receiver.reset()
            continue
        if not stimulus.rst_n[cycle - 1]:
            segment = Segment(start=cycle + STARTUP_CYCLES, cycles=[], results=[])
            segments.append(segment)
        if cycle < segment.start or not stimulus.eq_valid[cycle]:
            continue
        vector = Vector(cycle=cycle,
                        symbol_i=np.asarray(stimulus.eq_symbol_i[cycle], dtype=np.int64),
                        symbol_q=np.asarray(stimulus.eq_symbol_q[cycle], dtype=np.int64),
                        pilot_valid=bool(stimulus.fs_pilot_valid[cycle]),
                        pilot_lane=int(stimulus.fs_pilot_lane[cycle]),
                        pilot_quadrant=int(stimulus.fs_pilot_quadrant[cycle]))
        segment.cycles.append(cycle)
        result = receiver.accept(vector)
        if result is not None:
            segment.results.append(result)
            segment.counters = receiver.counters

    for segment in segments:
        for position, result in enumerate(segment.results):
            if position + LEAVE_ADVANCES < len(segment.cycles):
                result.leave_cycle = segment.cycles[position + LEAVE_ADVANCES] + LEAVE_DELAY
            if segment.fall is not None:
                result.droppable = segment.fall - DROP_WINDOW <= result.cycle < segment.fall
                if not result.droppable and result.leave_cycle < 0:
                    raise ValueError(f"vector of cycle {result.cycle} cannot leave before the core reset "
                                     f"at cycle {segment.fall}")
    return segments


def expected_vectors(segments):
    """The vectors that leave or may leave, in output order."""
    return [result for segment in segments for result in segment.results
            if result.droppable or result.leave_cycle >= 0]


# Case files

class CaseStimulus:
    def __init__(self, folder):
        folder = pathlib.Path(folder)
        self.meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        lines = (folder / "stim.hex").read_text().split()
        header = np.array([int(line[:3], 16) for line in lines])
        self.rst_n = (header >> 10) & 1
        self.eq_valid = (header >> 9) & 1
        self.fs_pilot_valid = (header >> 8) & 1
        self.fs_pilot_lane = (header >> 2) & 0x3F
        self.fs_pilot_quadrant = header & 3
        self.eq_symbol_q = np.array([self._lanes(line[3:131]) for line in lines])
        self.eq_symbol_i = np.array([self._lanes(line[131:259]) for line in lines])

    @staticmethod
    def _lanes(digits):
        return np.frombuffer(bytes.fromhex(digits)[::-1], dtype=np.int8).astype(np.int64)


def trace(folder, alternative=False, first=0, count=None):
    stimulus = CaseStimulus(folder)
    thresholds = Thresholds.from_word(stimulus.meta[3 if alternative else 2])
    vectors = expected_vectors(run(stimulus, thresholds))
    last = len(vectors) if count is None else first + count
    print("cycle  index                    counts    delta  L   M  mode  pilot  slip  a")
    for result in vectors[first:last]:
        print(f"{result.cycle:5d}  {' '.join(f'{k:2d}' for k in result.index)}  "
              f"{''.join(str(q) for q in result.counts)}  {result.delta:5d}  {result.likelihood:2d}  {result.ambiguity:2d}  "
              f"{'diff' if result.differential else 'coh ':4s}  {int(result.pilot):5d}  {int(result.slip):4d}  "
              f"{result.ambiguous}{'  droppable' if result.droppable else ''}")


def main():
    parser = argparse.ArgumentParser(description="Trace the model on a case folder.")
    parser.add_argument("case", help="case folder, e.g. tests/cases/slips")
    parser.add_argument("--alternative", action="store_true", help="use THRESHOLD word meta[3]")
    parser.add_argument("--first", type=int, default=0, help="first expected vector to print")
    parser.add_argument("--count", type=int, help="number of vectors to print")
    arguments = parser.parse_args()
    trace(arguments.case, arguments.alternative, arguments.first, arguments.count)


if __name__ == "__main__":
    main()
