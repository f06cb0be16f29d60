"""Transmitter, channel and cycle schedule for the Azalea-CPR test stimulus."""

from dataclasses import dataclass

import numpy as np

LANES = 64
LEVELS = np.array([16, 48])
OUTER = 48


@dataclass
class Frame:
    info: np.ndarray
    quadrant: np.ndarray
    symbol_i: np.ndarray
    symbol_q: np.ndarray
    pilot_valid: np.ndarray
    pilot_lane: np.ndarray
    pilot_quadrant: np.ndarray
    reported_quadrant: np.ndarray

    @property
    def vectors(self):
        return len(self.pilot_valid)


def turn(a, b, quadrant):
    """Place the quadrant 0 point (a, b) in the given quadrant."""
    i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [a, -b, -a], b)
    q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [b, a, -b], -a)
    return i, q


def transmit(rng, pilot_lane, pilot_quadrant, forced_info=(), forced_quadrant=(), start_quadrant=0):
    """Differentially encoded 16QAM vectors with one known pilot each.

    pilot_lane is -1 for a vector without a pilot. forced_info and forced_quadrant hold
    (vector, lane, value) items that fix the information or the sent quadrant of a data lane.
    """
    pilot_lane = np.asarray(pilot_lane)
    pilot_quadrant = np.asarray(pilot_quadrant) % 4
    vectors = len(pilot_lane)
    has_pilot = pilot_lane >= 0

    # Data chain, skipping pilot lanes
    data = np.ones((vectors, LANES), dtype=bool)
    data[np.flatnonzero(has_pilot), pilot_lane[has_pilot]] = False
    positions = np.flatnonzero(data.ravel())
    info = rng.integers(0, 4, positions.size)

    # Forced lanes, in chain order
    forced = [(vector * LANES + lane, value, "info") for vector, lane, value in forced_info]
    forced += [(vector * LANES + lane, value, "quadrant") for vector, lane, value in forced_quadrant]
    for position, value, kind in sorted(forced):
        link = np.searchsorted(positions, position)
        if link == positions.size or positions[link] != position:
            raise ValueError(f"symbol {position} is a pilot and cannot carry data")
        if kind == "info":
            info[link] = value % 4
        else:
            before = start_quadrant + int(info[:link].sum())
            info[link] = (value - before) % 4
    chain = (start_quadrant + np.cumsum(info)) % 4

    info_lanes = np.full(vectors * LANES, -1)
    info_lanes[positions] = info
    quadrant = np.zeros(vectors * LANES, dtype=np.int64)
    quadrant[positions] = chain
    info_lanes = info_lanes.reshape(vectors, LANES)
    quadrant = quadrant.reshape(vectors, LANES)
    quadrant[np.flatnonzero(has_pilot), pilot_lane[has_pilot]] = pilot_quadrant[has_pilot]

    # Points
    level = LEVELS[rng.integers(0, 2, (2, vectors, LANES))]
    level[:, ~data] = OUTER
    symbol_i, symbol_q = turn(level[0], level[1], quadrant)

    return Frame(info=info_lanes, quadrant=quadrant, symbol_i=symbol_i, symbol_q=symbol_q,
                 pilot_valid=has_pilot, pilot_lane=np.where(has_pilot, pilot_lane, 0),
                 pilot_quadrant=pilot_quadrant.copy(), reported_quadrant=pilot_quadrant.copy())


def phase_track(rng, vectors, offset=0.0, drift=0.0, noise=0.0, turns=()):
    """Carrier phase of every symbol in radians, shape (vectors, 64).

    drift is added per symbol and noise is the deviation of a random walk per symbol. turns holds
    (vector, lane, quarters) items, each a sudden quarter turn from that symbol on.
    """
    symbols = vectors * LANES
    increment = np.full(symbols, drift)
    if noise:
        increment += rng.normal(0.0, noise, symbols)
    phase = (offset + np.cumsum(increment)).reshape(vectors, LANES)
    for vector, lane, quarters in turns:
        shift(phase, vector, lane, quarters * np.pi / 2)
    return phase


def shift(phase, vector, lane, angle):
    """Add angle to the phase from one symbol on."""
    phase[vector, lane:] += angle
    phase[vector + 1:] += angle


def corner(frame, vector, lane):
    """Send the outer corner point of the lane's quadrant."""
    frame.symbol_i[vector, lane], frame.symbol_q[vector, lane] = turn(OUTER, OUTER, frame.quadrant[vector, lane])


def receive(rng, frame, phase, gain=1.0, noise=0.0, erased=()):
    """Rotate, scale and disturb the frame, then round and clip to 8 bits.

    gain and noise (the deviation per axis) can be arrays that broadcast against (vectors, 64).
    """
    signal = (frame.symbol_i + 1j * frame.symbol_q) * gain * np.exp(1j * phase)
    signal = signal + rng.normal(0.0, noise, signal.shape) + 1j * rng.normal(0.0, noise, signal.shape)
    received_i = np.clip(np.rint(signal.real), -128, 127).astype(np.int64)
    received_q = np.clip(np.rint(signal.imag), -128, 127).astype(np.int64)

    # Missing pilots arrive as 0+0j
    for vector in erased:
        received_i[vector, frame.pilot_lane[vector]] = 0
        received_q[vector, frame.pilot_lane[vector]] = 0
    return received_i, received_q


# Cycle schedule

class Schedule:
    def __init__(self):
        self.rst_n = []
        self.valid = []

    def add(self, rst_n, valid):
        valid = [bool(value) for value in valid]
        self.valid += valid
        self.rst_n += [bool(rst_n)] * len(valid)

    def idle(self, cycles, rst_n=True):
        self.add(rst_n, [False] * cycles)

    def full_rate(self, cycles, rst_n=True):
        self.add(rst_n, [True] * cycles)

    @property
    def cycles(self):
        return len(self.valid)

    @property
    def vectors(self):
        return sum(self.valid)


def line_rate(vectors, first=15):
    """Valid pattern of single invalid cycles spaced alternately 15 and 16 cycles apart."""
    pattern = []
    spacing = first
    sent = 0
    while sent < vectors:
        run = min(spacing - 1, vectors - sent)
        pattern += [True] * run
        sent += run
        if sent < vectors:
            pattern.append(False)
        spacing = 31 - spacing
    return pattern


def gaps(rng, vectors, probability, longest):
    """Valid pattern with random gaps of 1 to longest cycles after a vector."""
    pattern = []
    for _ in range(vectors):
        pattern.append(True)
        if rng.random() < probability:
            pattern += [False] * int(rng.integers(1, longest + 1))
    return pattern


@dataclass
class Stimulus:
    rst_n: np.ndarray
    eq_valid: np.ndarray
    fs_pilot_valid: np.ndarray
    fs_pilot_lane: np.ndarray
    fs_pilot_quadrant: np.ndarray
    eq_symbol_i: np.ndarray
    eq_symbol_q: np.ndarray
    vector: np.ndarray


def assemble(rng, schedule, frame, received_i, received_q):
    """Lay the vectors on the valid cycles in order. Invalid cycles carry random values."""
    cycles = schedule.cycles
    valid = np.array(schedule.valid, dtype=bool)
    if valid.sum() != frame.vectors:
        raise ValueError(f"schedule has {valid.sum()} valid cycles for {frame.vectors} vectors")
    vector = np.full(cycles, -1)
    vector[valid] = np.arange(frame.vectors)

    stimulus = Stimulus(rst_n=np.array(schedule.rst_n, dtype=np.int64),
                        eq_valid=valid.astype(np.int64),
                        fs_pilot_valid=rng.integers(0, 2, cycles),
                        fs_pilot_lane=rng.integers(0, LANES, cycles),
                        fs_pilot_quadrant=rng.integers(0, 4, cycles),
                        eq_symbol_i=rng.integers(-128, 128, (cycles, LANES)),
                        eq_symbol_q=rng.integers(-128, 128, (cycles, LANES)),
                        vector=vector)
    stimulus.fs_pilot_valid[valid] = frame.pilot_valid
    stimulus.fs_pilot_lane[valid] = frame.pilot_lane
    stimulus.fs_pilot_quadrant[valid] = frame.reported_quadrant
    stimulus.eq_symbol_i[valid] = received_i
    stimulus.eq_symbol_q[valid] = received_q
    return stimulus
