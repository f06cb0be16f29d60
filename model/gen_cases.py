#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the encoder and the model."""

import argparse
import filecmp
import pathlib
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

import cpr_model as model
import encoder

CASES_DIR = model.ROOT / "tests" / "cases"
LANES = model.LANES
QUARTER = np.pi / 2
INDEX_STEP = QUARTER / model.NUM_PHASES

# Every case starts the same way
RESET_CYCLES = 48
EARLY_VECTORS = 8
TAIL_CYCLES = 8
WRITE_MARGIN = 24
FIRST_ACCEPTED = RESET_CYCLES + model.STARTUP_CYCLES


@dataclass
class Case:
    name: str
    stimulus: encoder.Stimulus
    frame: encoder.Frame
    word: int = model.DEFAULT_THRESHOLD_WORD
    alternative_word: int = None
    write_by: int = FIRST_ACCEPTED - WRITE_MARGIN
    notes: dict = field(default_factory=dict)


class Plan:
    """Sideband, forced data and quarter turns for each transmitted vector."""

    def __init__(self, rng, vectors, lane):
        self.rng = rng
        self.vectors = vectors
        self.pilot_lane = np.full(vectors, lane)
        self.pilot_quadrant = rng.integers(0, 4, vectors)
        self.reported_offset = np.zeros(vectors, dtype=np.int64)
        self.erased = []
        self.turns = []
        self.forced_info = []
        self.forced_quadrant = []
        self.corners = []

    def turn(self, vector, lane, quarters):
        self.turns.append((vector, lane, quarters))

    def corner(self, vector, lane, quadrant):
        """Send the corner point of a chosen quadrant, pilot or data."""
        if lane == self.pilot_lane[vector]:
            self.pilot_quadrant[vector] = quadrant
        else:
            self.forced_quadrant.append((vector, lane, quadrant))
        self.corners.append((vector, lane))

    def transmit(self):
        frame = encoder.transmit(self.rng, self.pilot_lane, self.pilot_quadrant,
                                 self.forced_info, self.forced_quadrant)
        frame.reported_quadrant = (frame.pilot_quadrant + self.reported_offset) % 4
        for vector, lane in self.corners:
            encoder.corner(frame, vector, lane)
        return frame

    def phase(self, offset, drift=0.0, noise=0.0):
        return encoder.phase_track(self.rng, self.vectors, offset, drift, noise, self.turns)


def start(schedule):
    """Core reset, then start-up with the last few vectors presented early and dropped."""
    schedule.idle(RESET_CYCLES, rst_n=False)
    schedule.idle(model.STARTUP_CYCLES - EARLY_VECTORS)
    schedule.full_rate(EARLY_VECTORS)


def finish(schedule):
    """Vectors that push the last expected one out, then idle cycles until it has left."""
    schedule.full_rate(model.LEAVE_ADVANCES)
    schedule.idle(TAIL_CYCLES)


def slip_every(plan, rng, first, last, spacing, lane_below=LANES):
    for vector in range(first, last, spacing):
        plan.turn(vector, int(rng.integers(0, lane_below)), int(rng.choice([-1, 1, 2])))


def corner_search(plan, table, phase, lanes, accept):
    """Send corner points on (vector, lane) test lanes, drawing quadrants until accept(costs) holds.

    costs holds a row of test-phase costs for each lane, as the noise-free channel delivers them.
    """
    angles = np.array([phase[vector, lane] for vector, lane in lanes])
    for _ in range(1000):
        quadrants = plan.rng.integers(0, 4, len(lanes))
        corner_i, corner_q = encoder.turn(encoder.OUTER, encoder.OUTER, quadrants)
        points = (corner_i + 1j * corner_q) * np.exp(1j * angles)
        costs = model.symbol_costs(np.rint(points.real), np.rint(points.imag), table)
        if accept(costs):
            for (vector, lane), quadrant in zip(lanes, quadrants):
                plan.corner(vector, lane, int(quadrant))
            return
    raise ValueError(f"no corner points found for the test lanes {lanes}")


def false_step(plan, table, phase, vector, lane):
    """Move the phase by half a quadrant and one index step, which the unwrap takes for a quadrant step
    the other way.

    The phase lands a quarter step inside the new index, so the next false step goes back.
    """
    half = model.NUM_PHASES // 2
    fine = phase[vector, lane] % QUARTER / INDEX_STEP
    before = int(np.floor(fine + 0.5)) % model.NUM_PHASES
    if before + half + 1 < model.NUM_PHASES:
        after = before + half + 1
    elif before > half:
        after = before - half - 1
    else:
        raise ValueError(f"index {before} at vector {vector} leaves no room for a false step")
    direction = np.sign(after - before)
    encoder.shift(phase, vector, lane, (after - 0.25 * direction - fine) * INDEX_STEP)

    # The two windows that straddle the step often settle an index or two off, or split the jump between
    # them, so we choose test symbols of the four groups around the step that keep the whole quadrant
    # step between those two windows.
    group = vector * model.TILES + lane // model.TILE_LANES
    lanes = []
    for neighbour in range(group - 2, group + 2):
        owner, tile = divmod(neighbour, model.TILES)
        lanes += [(owner, tile * model.TILE_LANES + offset) for offset in model.TEST_LANES]

    def step_between_straddling_windows(costs):
        groups = costs.reshape(4, 2, -1).sum(axis=1)
        left = np.argmin(groups[:3].sum(axis=0))
        right = np.argmin(groups[1:].sum(axis=0))
        return abs(left - before) <= half and abs(after - right) <= half and (right - left) * direction > half

    corner_search(plan, table, phase, lanes, step_between_straddling_windows)


def group_indices(symbol_i, symbol_q, table):
    """Fine indices of groups 1 to 6, which depend on this vector alone."""
    costs = model.tile_costs(symbol_i, symbol_q, table)
    window = costs[:-2] + costs[1:-1] + costs[2:]
    return {group: int(np.argmin(window[group - 1])) for group in range(1, model.TILES - 1)}


def axis_pilot(table, index, axis):
    """A raw pilot that derotates by phi(index) onto an axis (0 is +I, 1 is +Q, 2 is -I, 3 is -Q).

    We prefer a symbol that lies just off the axis before rounding, like (20.3, -0.4).
    """
    angle = index * INDEX_STEP + axis * QUARTER
    exact = None
    for magnitude in range(36, 60):
        for offset_i in (0, 1, -1):
            for offset_q in (0, 1, -1):
                raw_i = int(round(magnitude * np.cos(angle))) + offset_i
                raw_q = int(round(magnitude * np.sin(angle))) + offset_q
                out_i, out_q = model.derotate(raw_i, raw_q, index, 0, table)
                if model.decide_quadrant(out_i, out_q) != axis or (out_i != 0 and out_q != 0):
                    continue
                u = raw_i * table.derotate_cos[index] + raw_q * table.derotate_sin[index]
                v = raw_q * table.derotate_cos[index] - raw_i * table.derotate_sin[index]
                if (v if axis % 2 == 0 else u) != 0:
                    return raw_i, raw_q
                exact = exact or (raw_i, raw_q)
    if exact is None:
        raise ValueError(f"no pilot derotates onto axis {axis} at index {index}")
    return exact


TIE_VALUES = (-384, -129, -128, -127, 127, 128, 129, 384)


def tie_symbols(table):
    """Raw symbols keyed by (index, coordinate, value, sign of the other coordinate).

    The fine derotation by phi(index) puts coordinate 0 (u) or 1 (v) of each symbol exactly on the value,
    a rounding tie or its neighbour. Whether a fault in the zero test of u or v shows in the decision
    depends on the sign of the other coordinate, so we keep both signs apart.
    """
    axis = np.arange(-128, 128)
    raw_i, raw_q = (grid.ravel() for grid in np.meshgrid(axis, axis, indexing="ij"))
    symbols = {}
    for index in range(model.NUM_PHASES):
        u = raw_i * table.derotate_cos[index] + raw_q * table.derotate_sin[index]
        v = raw_q * table.derotate_cos[index] - raw_i * table.derotate_sin[index]
        for coordinate, (value, other) in enumerate(((u, v), (v, u))):
            for tie in TIE_VALUES:
                for sign in (-1, 1):
                    hit = np.flatnonzero((value == tie) & (np.sign(other) == sign))
                    if hit.size:
                        symbols[index, coordinate, tie, sign] = [(int(raw_i[n]), int(raw_q[n])) for n in hit]
    return symbols


class TieSweep:
    """Vectors that step the fine index through 0 to N-1 and carry rounding ties on their data lanes.

    Each index gets valid pilots that decide quadrants 0 to 3 before the quarter turn, then a missing pilot.
    The quadrant count steps by one at every valid pilot. Test lanes carry corner points that hold every
    group on the vector's index, and the other lanes carry the tie symbols of that index.
    """

    def __init__(self, table, first):
        self.table = table
        self.symbols = tie_symbols(table)
        self.first = first
        self.vectors = []
        count = 0
        for index in range(model.NUM_PHASES):
            values = {key[2] for key in self.symbols if key[0] == index}
            valid = 7 if len(values) == len(TIE_VALUES) else 5 if values else 4
            for decided in range(valid):
                self.vectors.append((index, count, decided % 4))
                count = (count + 1) % 4
            self.vectors.append((index, self.vectors[-1][1], None))
        self.hits = {}
        self.by_index = {index: [(key[1:], candidates) for key, candidates in self.symbols.items() if key[0] == index]
                         for index in range(model.NUM_PHASES)}
        self.scarcity = {}
        for key in self.symbols:
            self.scarcity[key[1:]] = self.scarcity.get(key[1:], 0) + 1

    def __len__(self):
        return len(self.vectors)

    def pilot_lane(self, number):
        # A missing pilot sits away from the vector's edges, where a window may settle on the next index
        tile = number % model.TILES
        if self.vectors[number][2] is None:
            tile = 1 + number % (model.TILES - 2)
        return 8 * tile + model.TEST_LANES[number // model.TILES % 2]

    def sideband(self, plan):
        for number, (_, count, decided) in enumerate(self.vectors):
            vector = self.first + number
            plan.pilot_lane[vector] = self.pilot_lane(number)
            plan.pilot_quadrant[vector] = 0 if decided is None else (decided - count) % 4

    def steer(self, rng, received_i, received_q, numbers=None):
        """Corner points on every lane, then the pilots."""
        for number in range(len(self)) if numbers is None else numbers:
            index, count, decided = self.vectors[number]
            vector = self.first + number
            corner_i, corner_q = encoder.turn(encoder.OUTER, encoder.OUTER, rng.integers(0, 4, LANES))
            points = (corner_i + 1j * corner_q) * np.exp(1j * (count * QUARTER + index * INDEX_STEP))
            received_i[vector] = np.rint(points.real)
            received_q[vector] = np.rint(points.imag)
            lane = self.pilot_lane(number)
            if decided is None:
                received_i[vector, lane] = received_q[vector, lane] = 0
            else:
                pilot_i, pilot_q = encoder.turn(encoder.OUTER, encoder.OUTER, np.array(decided))
                point = (pilot_i + 1j * pilot_q) * np.exp(1j * index * INDEX_STEP)
                received_i[vector, lane] = np.rint(point.real)
                received_q[vector, lane] = np.rint(point.imag)

    def indices(self, costs):
        """Fine index of every group of the sweep, from the tile costs of the sweep and one vector either side."""
        chain = costs.reshape(-1, self.table.phases)
        window = chain[:-2] + chain[1:-1] + chain[2:]
        return np.argmin(window, axis=1)[model.TILES - 1:-(model.TILES - 1)].reshape(len(self), model.TILES)

    def ranked(self, lane, index, count):
        """Tie symbols of this index, those that add most to the lane's coverage first."""
        scored = []
        for item, candidates in self.by_index[index]:
            coordinate, tie, sign = item
            seen = self.hits.get((lane, coordinate, tie), (set(), set()))
            gain = (count not in seen[0]) + 2 * (sign not in seen[1])
            scored.append((gain, abs(tie) % 256 == 128, -self.scarcity[item], item, candidates))
        scored.sort(key=lambda entry: entry[:3], reverse=True)
        return scored

    def record(self, lane, count, item):
        coordinate, tie, sign = item
        seen = self.hits.setdefault((lane, coordinate, tie), (set(), set()))
        seen[0].add(count)
        seen[1].add(sign)

    def settle(self, rng, received_i, received_q):
        """Steer every vector and return the fine indices of its groups with the tile costs around them.

        A few corner points of one kind can settle a step away, so we draw those vectors again. A window
        that reaches into a vector of the next index may settle on either.
        """
        intended = np.array([[index] * model.TILES for index, _, _ in self.vectors])
        rows = range(self.first - 1, self.first + len(self) + 1)
        self.steer(rng, received_i, received_q)
        for attempt in range(100):
            costs = np.array([model.tile_costs(received_i[vector], received_q[vector], self.table) for vector in rows])
            indices = self.indices(costs)
            wrong = np.flatnonzero(np.any(indices != intended, axis=1))
            if wrong.size == 0 or attempt >= 20 and np.all(np.abs(indices - intended) <= 1):
                return indices, costs
            self.steer(rng, received_i, received_q, wrong)
        raise ValueError(f"sweep vectors {wrong.tolist()} do not settle on their indices")

    def fill_test_lanes(self, rng, received_i, received_q, indices, costs):
        """Ties on the test lanes, each kept only where every index of the sweep stays.

        The first pass tries only the values that a lane has not seen yet, which gives the weaker pulls a
        chance before the lanes fill up.
        """
        test_lanes = [8 * tile + offset for tile in range(model.TILES) for offset in model.TEST_LANES]
        taken = set()
        for unseen_only in (True, False):
            for number, (_, count, _) in enumerate(self.vectors):
                vector = self.first + number
                for lane in rng.permutation(test_lanes).tolist():
                    if lane == self.pilot_lane(number) or (number, lane) in taken:
                        continue
                    saved = received_i[vector, lane], received_q[vector, lane]
                    trials = [(item, symbol) for gain, _, _, item, candidates in
                              self.ranked(lane, indices[number, lane // model.TILE_LANES], count)
                              if gain > 0 and not (unseen_only and (lane, *item[:2]) in self.hits)
                              for symbol in candidates]
                    for item, symbol in trials:
                        received_i[vector, lane], received_q[vector, lane] = symbol
                        costs[number + 1] = model.tile_costs(received_i[vector], received_q[vector], self.table)
                        if np.array_equal(self.indices(costs), indices):
                            self.record(lane, count, item)
                            taken.add((number, lane))
                            break
                    else:
                        received_i[vector, lane], received_q[vector, lane] = saved
                        costs[number + 1] = model.tile_costs(received_i[vector], received_q[vector], self.table)

    def fill_data_lanes(self, rng, received_i, received_q, indices):
        """Ties on the other lanes, in the vectors with the fewest ties first.

        Once a lane has seen a value at every count and with both signs, it gets a random tie.
        """
        lanes = [lane for lane in range(LANES) if lane % model.TILE_LANES not in model.TEST_LANES]
        offered = {index: len(self.by_index[index]) for index in range(model.NUM_PHASES)}
        for number in sorted(range(len(self)), key=lambda number: offered[self.vectors[number][0]]):
            count = self.vectors[number][1]
            vector = self.first + number
            for lane in lanes:
                ranked = self.ranked(lane, indices[number, lane // model.TILE_LANES], count)
                if not ranked:
                    continue
                if ranked[0][0] == 0:
                    ranked = [entry for entry in ranked if entry[1]] or ranked
                    ranked = [ranked[int(rng.integers(len(ranked)))]]
                *_, item, candidates = ranked[0]
                received_i[vector, lane], received_q[vector, lane] = candidates[int(rng.integers(len(candidates)))]
                self.record(lane, count, item)

    def craft(self, rng, received_i, received_q):
        indices, costs = self.settle(rng, received_i, received_q)
        self.fill_test_lanes(rng, received_i, received_q, indices, costs)
        self.fill_data_lanes(rng, received_i, received_q, indices)


def build_workload():
    rng = np.random.default_rng(1001)
    schedule = encoder.Schedule()
    start(schedule)
    schedule.full_rate(2000)
    finish(schedule)

    plan = Plan(rng, schedule.vectors, lane=37)
    for section, lane in enumerate((37, 0, 63, 20, 4, 45, 8, 58)):
        plan.pilot_lane[section * 256:] = lane
    for vector, lane, quarters in ((300, 17, 1), (810, 40, -1), (1290, 3, 2), (1700, 58, 1)):
        plan.turn(vector, lane, quarters)
    frame = plan.transmit()
    phase = plan.phase(offset=1.0, drift=3e-4, noise=2e-3)
    received = encoder.receive(rng, frame, phase, gain=1.05, noise=1.5)
    return Case("workload", encoder.assemble(rng, schedule, frame, *received), frame)


def build_linerate():
    rng = np.random.default_rng(1002)
    schedule = encoder.Schedule()
    start(schedule)
    schedule.add(True, encoder.line_rate(1500 + model.LEAVE_ADVANCES))
    schedule.idle(TAIL_CYCLES)

    plan = Plan(rng, schedule.vectors, lane=45)
    plan.pilot_lane[800:] = 2
    plan.turn(400, 30, 1)
    plan.turn(1100, 62, -1)
    frame = plan.transmit()
    phase = plan.phase(offset=4.0, drift=-2e-4, noise=2e-3)
    received = encoder.receive(rng, frame, phase, gain=0.95, noise=1.5)
    return Case("linerate", encoder.assemble(rng, schedule, frame, *received), frame)


def build_slips():
    rng = np.random.default_rng(1003)
    schedule = encoder.Schedule()
    start(schedule)
    schedule.full_rate(242)
    schedule.add(True, encoder.gaps(rng, 60, probability=0.8, longest=3))
    schedule.full_rate(30)
    finish(schedule)

    first = EARLY_VECTORS
    plan = Plan(rng, schedule.vectors, lane=33)
    notes = {}

    # Single slips at a vector boundary, before and after the pilot
    for vector, lane, quarters in ((35, 0, 1), (45, 20, -1), (55, 50, 2)):
        plan.turn(first + vector, lane, quarters)

    # Two slips in a row: differential mode is reached and left
    plan.turn(first + 65, 10, 1)
    plan.turn(first + 66, 40, 1)

    # Pilot lanes 0, 7, 8, 20 and 63, each with slips on both sides of the pilot
    for section, lane in enumerate((0, 7, 8, 20, 63)):
        vector = first + 86 + 16 * section
        plan.pilot_lane[vector:vector + 16] = lane
        plan.turn(vector, lane, -1)
        plan.turn(vector + 1, (lane + 1) % LANES, -1)

    # Pilot at lane 20 between sent quadrant 1 at lane 19 and information 2 at lane 21
    dr4 = list(range(first + 166, first + 182))
    plan.pilot_lane[dr4] = 20
    plan.pilot_quadrant[dr4] = 0
    for vector in dr4:
        plan.forced_quadrant.append((vector, 19, 1))
        plan.forced_info.append((vector, 21, 2))
    plan.turn(first + 166, 5, 1)
    plan.turn(first + 167, 12, 1)
    notes["dr4_vectors"] = dr4

    # Missing pilots, then no pilots, with a slip in each stretch
    plan.pilot_lane[first + 182:first + 212] = 44
    plan.erased += list(range(first + 184, first + 192))
    plan.turn(first + 186, 30, 1)
    plan.pilot_lane[first + 196:first + 202] = -1
    plan.turn(first + 198, 12, -1)
    plan.pilot_lane[first + 205] = 0
    plan.pilot_lane[first + 207] = 63
    plan.erased += [first + 205, first + 207]

    # Wrong pilot quadrants
    plan.pilot_lane[first + 212:first + 242] = 27
    for vector, offset in ((215, 1), (222, 2), (229, 3), (237, 1)):
        plan.reported_offset[first + vector] = offset

    # Lane 63 changes every vector, gaps between vectors, and false quadrant steps caught at the next pilot
    dr5 = list(range(first + 242, first + 302))
    for vector in dr5:
        plan.pilot_lane[vector] = 1 + vector % 6
        plan.forced_quadrant.append((vector, 63, vector % 4))
    notes["dr5_turns"] = [(first + 242, 0), (first + 243, 0)]
    for vector, lane in notes["dr5_turns"]:
        plan.turn(vector, lane, 1)
    phase = plan.phase(offset=QUARTER + 0.3, drift=5e-6)
    table = model.PhaseTable()
    steps = []
    for number, vector in enumerate(range(first + 248, first + 298, 4)):
        lane = 0 if number % 4 == 3 else 8 * (2 + number % 6)
        false_step(plan, table, phase, vector, lane)
        steps.append((vector, lane))
    notes["dr5_vectors"] = dr5
    notes["dr5_steps"] = steps

    frame = plan.transmit()
    noise = np.ones((schedule.vectors, 1))
    noise[dr5[0] - 1:dr5[-1] + 2] = 0.0
    received = encoder.receive(rng, frame, phase, gain=1.0, noise=noise, erased=plan.erased)
    return Case("slips", encoder.assemble(rng, schedule, frame, *received), frame, notes=notes)


def build_clipped():
    rng = np.random.default_rng(1004)
    table = model.PhaseTable()
    schedule = encoder.Schedule()
    start(schedule)
    first = EARLY_VECTORS
    sweep = TieSweep(table, first + 172)
    schedule.full_rate(172 + len(sweep))
    finish(schedule)

    plan = Plan(rng, schedule.vectors, lane=11)
    gain = np.ones(schedule.vectors)
    noise = np.ones(schedule.vectors)
    section_phase = np.full(schedule.vectors, QUARTER + 0.6)
    notes = {}

    # Heavy clipping
    gain[first:first + 40] = 2.3

    # Flat windows from lanes 16 to 39 between neighbour indices around half a quadrant
    dr10 = []
    base = first + 60
    middle = model.NUM_PHASES // 2
    neighbours = (middle - 1, middle, middle + 1)
    section_phase[base - 1:base + 37] = QUARTER + middle * INDEX_STEP
    for number, (left, right) in enumerate((a, b) for a in neighbours for b in neighbours for _ in (0, 1)):
        vector = base + 2 * number
        plan.pilot_lane[vector] = 3 if number % 2 == 0 else 58
        dr10.append((vector, left, right))
    noise[base:base + 37] = 0.0

    # Pilots derotated onto each axis and onto the origin, at quadrant counts 0 to 3
    dr12 = []
    pilot_lanes = (9, 18, 27, 37, 46, 53)
    for section, count in enumerate((2, 3, 0, 1)):
        vector = first + 98 + 12 * section
        section_phase[vector:vector + 12] = count * QUARTER + 3.5 * INDEX_STEP
        plan.pilot_lane[vector:vector + 12] = 30
        for axis in range(5):
            plan.pilot_lane[vector + 2 + 2 * axis] = pilot_lanes[(section + axis) % len(pilot_lanes)]
            dr12.append((vector + 2 + 2 * axis, axis, count))
    for vector, axis, count in dr12:
        if axis < 4:
            plan.pilot_quadrant[vector] = (axis - count) % 4

    # Pilots of the index sweep
    sweep.sideband(plan)

    phase = plan.phase(offset=0.0, noise=1e-3) + section_phase[:, None]

    # A clean channel on either side of the index sweep, at its first and last index
    first_index, first_count, _ = sweep.vectors[0]
    last_index, last_count, _ = sweep.vectors[-1]
    phase[sweep.first - 1] = first_count * QUARTER + first_index * INDEX_STEP
    phase[sweep.first + len(sweep):] = last_count * QUARTER + last_index * INDEX_STEP
    noise[sweep.first - 1:] = 0.0

    for vector, left, right in dr10:
        phase[vector, :16] = QUARTER + left * INDEX_STEP
        phase[vector, 40:] = QUARTER + right * INDEX_STEP
        for lanes, target in (((8, 12), left), ((40, 44), right)):
            corner_search(plan, table, phase, [(vector, lane) for lane in lanes],
                          lambda costs, target=target: np.argmin(costs.sum(axis=0)) == target)
    frame = plan.transmit()
    received_i, received_q = encoder.receive(rng, frame, phase, gain=gain[:, None], noise=noise[:, None])

    # Extreme values in bursts
    extremes = np.array([-128, -127, -1, 0, 1, 127])
    for vector in range(first + 40, first + 48):
        hit = rng.random(LANES) < 0.5
        received_i[vector, hit] = rng.choice(extremes, hit.sum())
        received_q[vector, hit] = rng.choice(extremes, hit.sum())
    for vector, (value_i, value_q) in enumerate(((-128, -128), (127, 127), (127, -128), (-128, 127)), first + 48):
        received_i[vector] = value_i
        received_q[vector] = value_q
    for vector in range(first + 52, first + 56):
        received_i[vector] = np.where(np.arange(LANES) % 2 == 0, -128, 127)
        received_q[vector] = np.where(np.arange(LANES) % 3 == 0, 127, -128)
    for vector in range(first + 56, first + 60):
        burst = int(rng.integers(0, LANES - 8))
        value = -128 if vector % 2 == 0 else 127
        received_i[vector, burst:burst + 8] = value
        received_q[vector, burst:burst + 8] = value

    # Crafted lanes
    for vector, left, right in dr10:
        received_i[vector, 16:40] = -128
        received_q[vector, 16:40] = -128
        indices = group_indices(received_i[vector], received_q[vector], table)
        if (indices[2], indices[4]) != (left, right):
            raise ValueError(f"vector {vector}: indices {indices[2]}, {indices[4]} instead of {left}, {right}")
    for vector, axis, count in dr12:
        lane = plan.pilot_lane[vector]
        if axis == 4:
            received_i[vector, lane] = received_q[vector, lane] = 0
            continue
        index = group_indices(received_i[vector], received_q[vector], table)[lane // model.TILE_LANES]
        received_i[vector, lane], received_q[vector, lane] = axis_pilot(table, index, axis)
    notes["dr10"] = dr10
    notes["dr12"] = dr12

    # Index sweep with rounding ties
    sweep.craft(rng, received_i, received_q)

    stimulus = encoder.assemble(rng, schedule, frame, received_i, received_q)
    return Case("clipped", stimulus, frame, notes=notes)


def build_reset_core():
    rng = np.random.default_rng(1005)
    schedule = encoder.Schedule()
    start(schedule)
    segments = []
    for pulse in (10, 4, None):
        first = schedule.vectors
        schedule.add(True, encoder.gaps(rng, 520, probability=0.05, longest=4))
        schedule.full_rate(60)
        segments.append((first, schedule.vectors))
        if pulse is None:
            break
        schedule.full_rate(pulse, rst_n=False)
        schedule.full_rate(model.STARTUP_CYCLES)
    finish(schedule)

    plan = Plan(rng, schedule.vectors, lane=50)
    for first, last in segments:
        slip_every(plan, rng, first + 100, first + 500, 150)
    phase = plan.phase(offset=2 * QUARTER + 0.3, drift=2e-5, noise=1e-3)

    # Slips every other vector before each reset keep the likelihood high. The quadrant count
    # alternates between 2 and 3, so the carry is never 0 when the reset comes.
    for first, last in segments[:-1]:
        for vector in range(last - 40, last, 2):
            lane = int(rng.integers(0, LANES))
            count = int(phase[vector, lane] // QUARTER) % 4
            encoder.shift(phase, vector, lane, ((3 if count == 2 else 2) - count) % 4 * QUARTER)
    frame = plan.transmit()
    received = encoder.receive(rng, frame, phase, gain=1.0, noise=1.0)
    stimulus = encoder.assemble(rng, schedule, frame, *received)
    return Case("reset_core", stimulus, frame, word=0x2265)


def build_reset_apb():
    rng = np.random.default_rng(1006)
    schedule = encoder.Schedule()
    start(schedule)
    schedule.add(True, encoder.gaps(rng, 1400, probability=0.02, longest=3))
    finish(schedule)

    plan = Plan(rng, schedule.vectors, lane=24)
    slip_every(plan, rng, EARLY_VECTORS + 5, schedule.vectors - 30, 9, lane_below=24)
    frame = plan.transmit()
    phase = plan.phase(offset=0.7, drift=1e-4, noise=1e-3)
    received = encoder.receive(rng, frame, phase, gain=1.0, noise=1.0)
    stimulus = encoder.assemble(rng, schedule, frame, *received)
    return Case("reset_apb", stimulus, frame, word=0x1184, alternative_word=model.DEFAULT_THRESHOLD_WORD)


def build_thresholds():
    rng = np.random.default_rng(1007)
    schedule = encoder.Schedule()
    start(schedule)
    schedule.full_rate(1500)
    finish(schedule)

    plan = Plan(rng, schedule.vectors, lane=40)
    for number, vector in enumerate(range(EARLY_VECTORS + 10, schedule.vectors - 30, 24)):
        plan.turn(vector, int(rng.integers(0, 40)), 1)
        if number % 3:
            plan.turn(vector + 1, int(rng.integers(0, 40)), -1)
    frame = plan.transmit()
    phase = plan.phase(offset=3.0, drift=-1e-4, noise=1e-3)
    received = encoder.receive(rng, frame, phase, gain=1.0, noise=1.0)
    stimulus = encoder.assemble(rng, schedule, frame, *received)
    return Case("thresholds", stimulus, frame, alternative_word=0x118C)


# Core resets of the restart case. The bench writes no threshold at the resets in RESTART_RELOADS, so
# the reload alone brings back meta[2]. Each running period starts the channel in its own quadrant, and
# the periods after those resets take all four.
RESTART_RESETS = 12
RESTART_RELOADS = (0, 2, 4, 6)
RESTART_PILOT_LANES = (0, 1, 40, 63)
RESTART_QUADRANTS = (1, 0, 2, 1, 3, 2, 0, 3, 1, 2, 3, 0, 1)
RESTART_RUN = 50
RESTART_PULSE = 50
RESTART_TAIL = 450
RESTART_FIRST_INDEX = 2.3
RESTART_LAST_INDEX = 12.0


def build_restart():
    rng = np.random.default_rng(1008)
    schedule = encoder.Schedule()
    start(schedule)
    periods = []
    for period in range(RESTART_RESETS + 1):
        first = schedule.vectors
        schedule.full_rate(RESTART_RUN if period < RESTART_RESETS else RESTART_RUN + RESTART_TAIL)
        periods.append((first, schedule.vectors))
        if period < RESTART_RESETS:
            schedule.full_rate(RESTART_PULSE, rst_n=False)
            schedule.full_rate(model.STARTUP_CYCLES)
    finish(schedule)

    # Each period ramps from index 2 to index 12 in its own quadrant, and the vectors dropped in the
    # reset and the start-up stay where it ended. Anything left from before a reset would then make an
    # ambiguous step, a wrong carry or a wrong reference for the first vector after it.
    phase = np.empty((schedule.vectors, LANES))
    position = np.arange(LANES) / LANES
    ends = [first for first, _ in periods[1:]] + [schedule.vectors]
    begin = 0
    for (first, last), end, quadrant in zip(periods, ends, RESTART_QUADRANTS):
        last = last if end < schedule.vectors else end
        span = (np.arange(begin, end)[:, None] - first + position) / (last - first)
        fine = RESTART_FIRST_INDEX + (RESTART_LAST_INDEX - RESTART_FIRST_INDEX) * np.clip(span, 0.0, 1.0)
        phase[begin:end] = quadrant * QUARTER + fine * INDEX_STEP
        begin = end

    plan = Plan(rng, schedule.vectors, lane=0)
    plan.pilot_lane[:] = rng.integers(0, LANES, schedule.vectors)
    for reset, lane in zip(RESTART_RELOADS, RESTART_PILOT_LANES):
        plan.pilot_lane[periods[reset + 1][0]] = lane
    frame = plan.transmit()
    received = encoder.receive(rng, frame, phase, gain=1.0, noise=0.0)
    stimulus = encoder.assemble(rng, schedule, frame, *received)
    return Case("restart", stimulus, frame, word=0x1180, alternative_word=model.DEFAULT_THRESHOLD_WORD,
                notes={"periods": periods})


# Vectors of the missing_pilots case, one letter each: V a valid pilot, M a missing pilot, N no pilot
# flag. A lower-case letter clips lanes 16 to 39 to -128-128j, which makes the window of group 3 flat
# and adds two ambiguous steps. A + puts a quarter turn at lane 0 of the vector after it. Each running
# period starts with missing pilots, goes through the patterns with a clean stretch after each, and
# ends with the likelihood held high before the next core reset.
MISSING_WORD = 0x1159
MISSING_STARTS = ("MMMMNMMMMMNM V", "NMMMMMMMMMMMM V", "mMmMM NM V")
MISSING_PATTERNS = (
    # The threshold is crossed through the added steps alone
    "MMMMMMMMM V", "nnnn M V", "nnn MMM V", "MM n MM NN m V", "vvvv MMMMM V",

    # Missing pilots at M = 14 and 15
    "nnnnnnn M M V", "nnnnnn MM M M m V", "nnnnnnnn M V",

    # Missing pilots beside a slip
    "MM +M MM V", "MMMM +V", "+V MMMMM V", "M +V",
)
MISSING_BEFORE_RESET = "v" * 20 + "mv" * 6 + "MMM"
MISSING_CLEAN = "V" * 16
MISSING_TAIL = "V" * 60
MISSING_PILOT_LANES = [lane for lane in range(LANES) if lane % 4 != 0 and not 16 <= lane < 40]


def missing_vectors(text):
    """(kind, clipped, turned) of each vector of a pattern."""
    vectors = []
    turned = False
    for letter in text.replace(" ", ""):
        if letter == "+":
            turned = True
            continue
        vectors.append((letter.upper(), letter.islower(), turned))
        turned = False
    return vectors


def build_missing_pilots():
    rng = np.random.default_rng(1009)
    periods = []
    for number, first in enumerate(MISSING_STARTS):
        order = rng.permutation(len(MISSING_PATTERNS))
        text = " ".join([first, MISSING_CLEAN] + [MISSING_PATTERNS[k] + MISSING_CLEAN for k in order])
        text += MISSING_TAIL if number == len(MISSING_STARTS) - 1 else MISSING_BEFORE_RESET
        periods.append(missing_vectors(text))

    # Core resets as in reset_core, with the last vectors before each at full rate
    schedule = encoder.Schedule()
    start(schedule)
    firsts = []
    for period, pulse in zip(periods, (10, 4, None)):
        firsts.append(schedule.vectors)
        schedule.add(True, encoder.gaps(rng, len(period) - 60, probability=0.05, longest=4))
        schedule.full_rate(60)
        if pulse is not None:
            schedule.full_rate(pulse, rst_n=False)
            schedule.full_rate(model.STARTUP_CYCLES)
    finish(schedule)

    # Corner points on the test lanes hold every window on the channel's index, so the clipped
    # vectors are the only source of ambiguous steps.
    plan = Plan(rng, schedule.vectors, lane=0)
    plan.pilot_lane[:] = rng.choice(MISSING_PILOT_LANES, schedule.vectors)
    for vector in range(schedule.vectors):
        for tile in range(model.TILES):
            plan.corners += [(vector, 8 * tile + offset) for offset in model.TEST_LANES]
    clipped = []
    turns = []
    for first, period in zip(firsts, periods):
        for vector, (kind, flat, turned) in enumerate(period, first):
            if kind == "N":
                plan.pilot_lane[vector] = -1
            if kind == "M":
                plan.erased.append(vector)
            if flat:
                clipped.append(vector)
            if turned:
                plan.turn(vector, 0, 1)
                turns.append(vector)
    frame = plan.transmit()

    # The channel starts in quadrant 2, and each period's four quarter turns bring it back there,
    # so the carry is 2 when each reset comes
    phase = plan.phase(offset=2 * QUARTER + 3.3 * INDEX_STEP)
    received_i, received_q = encoder.receive(rng, frame, phase, gain=1.0, noise=0.5, erased=plan.erased)
    received_i[clipped, 16:40] = -128
    received_q[clipped, 16:40] = -128
    stimulus = encoder.assemble(rng, schedule, frame, received_i, received_q)
    return Case("missing_pilots", stimulus, frame, word=MISSING_WORD, notes={"turns": turns})


BUILDERS = {
    "workload": build_workload,
    "linerate": build_linerate,
    "slips": build_slips,
    "clipped": build_clipped,
    "reset_core": build_reset_core,
    "reset_apb": build_reset_apb,
    "thresholds": build_thresholds,
    "restart": build_restart,
    "missing_pilots": build_missing_pilots,
}


# Files

def lanes_hex(values):
    return (np.asarray(values) & 0xFF).astype(np.uint8)[::-1].tobytes().hex()


def quadrant_hex(quadrant):
    packed = np.asarray(quadrant).reshape(-1, 4) << np.array([0, 2, 4, 6])
    return packed.sum(axis=1).astype(np.uint8)[::-1].tobytes().hex()


def stimulus_lines(stimulus):
    header = (stimulus.rst_n << 10 | stimulus.eq_valid << 9 | stimulus.fs_pilot_valid << 8
              | stimulus.fs_pilot_lane << 2 | stimulus.fs_pilot_quadrant)
    return [f"{header[cycle]:03x}{lanes_hex(stimulus.eq_symbol_q[cycle])}{lanes_hex(stimulus.eq_symbol_i[cycle])}"
            for cycle in range(len(header))]


def expect_lines(vectors):
    lines = []
    for result in vectors:
        header = (result.cycle << 8 | result.droppable << 7 | result.slip << 6 | result.pilot << 5
                  | result.differential << 4 | result.likelihood)
        lines.append(f"{header:08x}{quadrant_hex(result.quadrant)}"
                     f"{lanes_hex(result.symbol_q)}{lanes_hex(result.symbol_i)}")
    return lines


def event_lines(vectors):
    return [f"{result.ambiguous << 4 | result.missing << 1 | result.slip:02x}" for result in vectors]


def simulate(case):
    """Expected vectors for the case's word and its alternative word."""
    expected = model.expected_vectors(model.run(case.stimulus, model.Thresholds.from_word(case.word)))
    alternative = expected
    if case.alternative_word is not None and case.alternative_word != case.word:
        thresholds = model.Thresholds.from_word(case.alternative_word)
        alternative = model.expected_vectors(model.run(case.stimulus, thresholds))
    return expected, alternative


def write_case(case, folder, expected, alternative):
    cycles = len(case.stimulus.rst_n)
    last_leave = max(result.leave_cycle for result in expected)
    if last_leave >= cycles:
        raise ValueError(f"{case.name}: a vector leaves in cycle {last_leave}, after the stimulus ends")
    alternative_word = case.word if case.alternative_word is None else case.alternative_word
    meta = [cycles, len(expected), case.word, alternative_word, case.write_by, 0]

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "meta.hex": [f"{word:08x}" for word in meta],
        "stim.hex": stimulus_lines(case.stimulus),
        "expect.hex": expect_lines(expected),
        "expect_alt.hex": expect_lines(alternative),
        "events.hex": event_lines(expected),
    }
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")


def summary(case, expected):
    differential = sum(result.differential for result in expected)
    return (f"{case.name:14s} cycles {len(case.stimulus.rst_n):5d}  vectors {len(expected):5d}  "
            f"slips {sum(result.slip for result in expected):3d}  "
            f"missing {sum(result.missing for result in expected):3d}  "
            f"differential {differential:4d}  ambiguous {sum(result.ambiguous for result in expected):4d}")


def generate(target, names=None, quiet=False):
    """Write the cases under target and return each case with its expected and alternative vectors."""
    generated = {}
    for name in names or BUILDERS:
        case = BUILDERS[name]()
        expected, alternative = simulate(case)
        write_case(case, target / name, expected, alternative)
        generated[name] = (case, expected, alternative)
        if not quiet:
            print(summary(case, expected))
    return generated


def compare(generated, committed):
    """Names of the files that differ between two case trees."""
    differences = []
    for folder in sorted(generated.iterdir()):
        for path in sorted(folder.iterdir()):
            other = committed / folder.name / path.name
            if not other.exists() or not filecmp.cmp(path, other, shallow=False):
                differences.append(f"{folder.name}/{path.name}")
    for folder in sorted(path for path in committed.iterdir() if path.is_dir()):
        if not (generated / folder.name).exists():
            differences.append(f"{folder.name}/")
    return differences


def check(committed=CASES_DIR):
    with tempfile.TemporaryDirectory() as scratch:
        generated = pathlib.Path(scratch)
        generate(generated, quiet=True)
        return compare(generated, pathlib.Path(committed))


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases instead")
    parser.add_argument("--only", nargs="+", choices=sorted(BUILDERS), help="generate these cases only")
    arguments = parser.parse_args()
    if arguments.check:
        differences = check()
        for name in differences:
            print(f"out of date: tests/cases/{name}")
        sys.exit(1 if differences else 0)
    generate(CASES_DIR, arguments.only)


if __name__ == "__main__":
    main()
