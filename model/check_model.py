#!/usr/bin/env python3
"""Self-check of the model, the encoder and the committed test cases."""

import itertools
import pathlib
import re
import sys
import tempfile

import numpy as np

import cpr_model as model
import encoder
import gen_cases
import gen_phase_table

failures = []


def report(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


# Arithmetic

def check_phase_count():
    package = (model.ROOT / "rtl" / "cpr_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+NUM_PHASES\s*=\s*(\d+)\s*;", package)
    rtl_phases = int(match.group(1)) if match else None
    report("NUM_PHASES agrees with the RTL package", rtl_phases == model.NUM_PHASES and 12 <= model.NUM_PHASES <= 20,
           f"model {model.NUM_PHASES}, cpr_pkg {rtl_phases}")


def rounded_table(phases, scale, function):
    value = function(np.arange(phases) * (np.pi / 2) / phases) * scale
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def check_tables():
    """Tables against the formula, the quadrant symmetry and the worked example at 16 phases."""
    phases = model.NUM_PHASES
    table = model.PhaseTable()
    passed = True
    for scale, cos, sin in ((64, table.search_cos, table.search_sin), (256, table.derotate_cos, table.derotate_sin)):
        passed &= np.array_equal(cos, rounded_table(phases, scale, np.cos))
        passed &= np.array_equal(sin, rounded_table(phases, scale, np.sin))
        passed &= cos[0] == scale and sin[0] == 0 and bool(np.all(np.diff(cos) <= 0))
        passed &= np.array_equal(cos[1:], sin[:0:-1])

    # Worked example of the specification
    example = model.PhaseTable(16)
    passed &= (example.search_cos[:5].tolist() == [64, 64, 63, 61, 59]
               and example.derotate_cos[:5].tolist() == [256, 255, 251, 245, 237])
    report("phase tables", passed, f"N {phases}, Cs {table.search_cos[:5].tolist()}, "
           f"Cd {table.derotate_cos[:5].tolist()}")


def check_symbol_cost_range():
    """Every 8-bit symbol at every phase count the tables cover."""
    axis = np.arange(-128, 128)
    raw_i, raw_q = np.meshgrid(axis, axis)
    x = raw_i[..., None] >> 2
    y = raw_q[..., None] >> 2
    largest = 0
    low = high = 0
    for phases in gen_phase_table.PHASE_COUNTS:
        table = model.PhaseTable(phases)
        largest = max(largest, int(model.symbol_costs(raw_i, raw_q, table).max()))
        rx = (x * table.search_cos + y * table.search_sin + 32) >> 6
        ry = (y * table.search_cos - x * table.search_sin + 32) >> 6
        low = min(low, int(rx.min()), int(ry.min()))
        high = max(high, int(rx.max()), int(ry.max()))
    report("symbol cost range", largest <= 1105 and low >= -45 and high <= 45,
           f"N {gen_phase_table.PHASE_COUNTS.start} to {gen_phase_table.PHASE_COUNTS.stop - 1}, "
           f"largest cost {largest}, rotated coordinates {low} to {high}")


def check_quarter_turns():
    """A quarter turn before rounding turns the decided quadrant, on the axes and at saturation too."""
    values = np.concatenate([np.arange(-600, 601, 7), [-32896, -32768, -128, -127, 0, 127, 128, 32768, 40000]])
    u, v = (grid.ravel() for grid in np.meshgrid(values, values))
    plain = model.decide_quadrant(model.round_saturate(u), model.round_saturate(v))
    origin = (model.round_saturate(u) == 0) & (model.round_saturate(v) == 0)
    passed = True
    for count in range(4):
        turned_u, turned_v = model.quarter_turn(u, v, count)
        turned = model.decide_quadrant(model.round_saturate(turned_u), model.round_saturate(turned_v))
        passed &= bool(np.all(np.where(origin, turned == 0, turned == (plain - count) % 4)))
    report("quarter turns commute with the decision", passed, f"{u.size} points, counts 0 to 3")


# Clean channel

def clean_channel(seed, vectors, turns=(), drift=4e-4, offset=0.5, erased=()):
    rng = np.random.default_rng(seed)
    schedule = encoder.Schedule()
    schedule.idle(16, rst_n=False)
    schedule.idle(model.STARTUP_CYCLES)
    schedule.full_rate(vectors)
    schedule.idle(8)
    lanes = rng.integers(0, model.LANES, vectors)
    lanes[::7] = 0
    lanes[3::7] = 63
    frame = encoder.transmit(rng, lanes, rng.integers(0, 4, vectors))
    phase = encoder.phase_track(rng, vectors, offset=offset, drift=drift, turns=turns)
    received = encoder.receive(rng, frame, phase, erased=erased)
    return encoder.assemble(rng, schedule, frame, *received), frame, phase


def search_misses(results, stimulus, phase):
    """Vectors in which a fine index is more than 1.5 steps from the channel phase, and the vectors after them.

    With only six test symbols in a window, blind phase search on 16QAM can settle about 37 degrees
    away when the test symbols are edge points of one kind. Random data does that in about one
    window of 700 even without noise, so the decoding checks leave those vectors out.
    """
    missed = set()
    for result in results:
        vector = int(stimulus.vector[result.cycle])
        fine = phase[vector, 4::model.TILE_LANES] % gen_cases.QUARTER / gen_cases.INDEX_STEP
        distance = np.abs((result.index - fine + model.NUM_PHASES / 2) % model.NUM_PHASES - model.NUM_PHASES / 2)
        if np.any(distance > 1.5):
            missed |= {vector, vector + 1}
    return missed


def wrong_symbols(results, stimulus, frame, after_reset=True, skip=()):
    """(vector, lane) of every decoded quadrant that differs from what was sent.

    A differential vector should return the information, a coherent one the sent quadrant. The first
    data lane after reset is left out, since its reference is not the transmitter's.
    """
    wrong = []
    for position, result in enumerate(results):
        vector = stimulus.vector[result.cycle]
        if vector in skip:
            continue
        data = frame.info[vector] >= 0
        sent = np.where(data, frame.info[vector], frame.quadrant[vector]) if result.differential else frame.quadrant[vector]
        mismatch = result.quadrant != sent
        if after_reset and position == 0:
            mismatch[np.flatnonzero(data)[0]] = False
        wrong += [(int(vector), int(lane)) for lane in np.flatnonzero(mismatch)]
    return wrong


def check_clean_channel():
    stimulus, frame, phase = clean_channel(11, 1000)
    for word, mode in ((0x1188, "default"), (0x1180, "differential"), (0x100F, "coherent")):
        results = model.expected_vectors(model.run(stimulus, model.Thresholds.from_word(word)))
        missed = search_misses(results, stimulus, phase)
        wrong = wrong_symbols(results, stimulus, frame, skip=missed)
        differential = sum(result.differential for result in results)
        report(f"clean channel, {mode} thresholds", not wrong and len(missed) < len(results) // 20,
               f"{len(results)} vectors, {differential} differential, {len(missed)} left out after a search miss, "
               f"{len(wrong)} wrong symbols")

    kept = [result for result in results if stimulus.vector[result.cycle] not in missed]
    vector = stimulus.vector[[result.cycle for result in kept]]
    error = max(np.abs(np.array([result.symbol_i for result in kept]) - frame.symbol_i[vector]).max(),
                np.abs(np.array([result.symbol_q for result in kept]) - frame.symbol_q[vector]).max())
    report("clean channel, derotated symbols", error <= 10, f"largest error {error} LSB")


def check_quadrant_meaning():
    """Previous quadrant 0 and data 1, 1, 1 are sent as quadrants 1, 2, 3.

    A coherent vector hands the FEC the sent quadrants and a differential one the data, so the FEC must
    follow fec_differential.
    """
    rng = np.random.default_rng(15)
    vectors = 40
    example = 20
    schedule = encoder.Schedule()
    schedule.idle(16, rst_n=False)
    schedule.idle(model.STARTUP_CYCLES)
    schedule.full_rate(vectors)
    schedule.idle(8)
    forced_info = [(example, lane, 1) for lane in (5, 6, 7)]
    frame = encoder.transmit(rng, np.full(vectors, 40), rng.integers(0, 4, vectors), forced_info, [(example, 4, 0)])
    phase = encoder.phase_track(rng, vectors, offset=0.5, drift=1e-4)
    stimulus = encoder.assemble(rng, schedule, frame, *encoder.receive(rng, frame, phase))
    decoded = {}
    for word, mode in ((0x100F, "coherent"), (0x1180, "differential")):
        results = model.expected_vectors(model.run(stimulus, model.Thresholds.from_word(word)))
        result = next(result for result in results if stimulus.vector[result.cycle] == example)
        decoded[mode] = (bool(result.differential), result.quadrant[4:8].tolist())
    passed = (frame.quadrant[example, 4:8].tolist() == [0, 1, 2, 3] and decoded["coherent"] == (False, [0, 1, 2, 3])
              and decoded["differential"][0] and decoded["differential"][1][1:] == [1, 1, 1])
    report("fec_quadrant by mode", passed, f"sent 0 1 2 3, coherent {decoded['coherent'][1]}, "
           f"differential {decoded['differential'][1]}")


def first_data_at_or_after(frame, vector, lane):
    while True:
        if frame.info[vector, lane] >= 0:
            return vector, lane
        vector, lane = (vector, lane + 1) if lane < model.LANES - 1 else (vector + 1, 0)


def check_slip_cost():
    """A sudden quarter turn costs exactly the symbol where it happens, wherever the pilot is."""
    rng = np.random.default_rng(12)
    vectors = 600
    turns = []
    for vector in range(20, vectors - 40, 9):
        lane = int(rng.choice([0, 1, 7, 8, 31, 62, 63, int(rng.integers(0, 64))]))
        turns.append((vector, lane, int(rng.choice([-1, 1, 2]))))
    stimulus, frame, phase = clean_channel(13, vectors, turns=turns, drift=1e-4)
    results = model.expected_vectors(model.run(stimulus, model.Thresholds.from_word(0x1180)))
    missed = search_misses(results, stimulus, phase)
    wrong = wrong_symbols(results, stimulus, frame, skip=missed)
    expected = [first_data_at_or_after(frame, vector, lane) for vector, lane, _ in turns]
    expected = [(vector, lane) for vector, lane in expected if vector not in missed]
    report("slip costs one symbol in differential mode", wrong == expected and len(expected) > 50,
           f"{len(expected)} slips, {len(wrong)} wrong symbols, {len(missed)} vectors left out after a search miss")


def check_acquisition():
    """The first valid pilot after reset takes the channel's quadrant count, also behind missing pilots."""
    passed = True
    acquired = []
    for count in (1, 2, 3):
        stimulus, frame, phase = clean_channel(20 + count, 200, offset=0.5 + count * gen_cases.QUARTER,
                                               erased=range(count))
        results = model.expected_vectors(model.run(stimulus))
        first = results[count]
        slips = sum(result.slip for result in results)
        missed = search_misses(results, stimulus, phase)
        passed &= all(result.missing and not result.pilot for result in results[:count])
        passed &= first.pilot and first.delta == count and slips == 0
        passed &= not wrong_symbols(results[count:], stimulus, frame, after_reset=False, skip=missed)
        acquired.append(f"correction {first.delta} after {count} missing, {slips} slips")
    report("first valid pilot acquires without a slip", passed, "; ".join(acquired))


# Cycle rules

def check_acceptance():
    rng = np.random.default_rng(14)
    schedule = encoder.Schedule()
    schedule.full_rate(10, rst_n=False)
    rise = schedule.cycles
    schedule.full_rate(model.STARTUP_CYCLES + 120)
    fall = schedule.cycles
    schedule.full_rate(3, rst_n=False)
    second_rise = schedule.cycles
    schedule.full_rate(model.STARTUP_CYCLES + 60)
    frame = encoder.transmit(rng, rng.integers(0, 64, schedule.vectors), rng.integers(0, 4, schedule.vectors))

    # Slips and missing pilots in both periods, and a quadrant count of 2 when the reset comes
    turns = [[(100, 30, 1), (130, 5, 1), (160, 60, -1)], [(290, 12, 2), (315, 41, -1)]]
    erased = [[110, 111], [300]]
    phase = encoder.phase_track(rng, schedule.vectors, offset=2.0, turns=turns[0] + turns[1])
    received = encoder.receive(rng, frame, phase, noise=1.0, erased=erased[0] + erased[1])
    stimulus = encoder.assemble(rng, schedule, frame, *received)
    segments = model.run(stimulus)

    first, second = segments
    passed = (first.cycles[0] == rise + model.STARTUP_CYCLES and first.cycles[-1] == fall - 1
              and second.cycles[0] == second_rise + model.STARTUP_CYCLES and first.fall == fall)
    report("acceptance after reset", passed,
           f"first vectors at cycles {first.cycles[0]} and {second.cycles[0]}, core reset at {fall}")

    listed = model.expected_vectors(segments)
    droppable = [result.cycle for result in listed if result.droppable]
    latency = {result.leave_cycle - result.cycle for result in listed if result.leave_cycle >= 0}
    passed = (droppable == list(range(fall - model.DROP_WINDOW, fall - 1)) and latency == {21}
              and listed[-1].cycle == second.cycles[-1 - model.LEAVE_ADVANCES])
    report("droppable and leaving vectors", passed,
           f"droppable cycles {droppable[0]} to {droppable[-1]}, latency {sorted(latency)}")

    # After the reset the model must behave as if the second period were the whole case
    alone = encoder.Stimulus(**{name: np.array(value) for name, value in vars(stimulus).items()})
    alone.rst_n[:second_rise] = 0
    repeated = model.run(alone)[0].results
    same = all(np.array_equal(a.quadrant, b.quadrant) and np.array_equal(a.symbol_i, b.symbol_i)
               and a.likelihood == b.likelihood and a.differential == b.differential
               for a, b in zip(second.results, repeated))
    report("core reset clears the state", same and len(repeated) == len(second.results))

    totals = [tuple(int(sum(values)) for values in zip(*[(result.slip, result.missing, result.ambiguous)
                                                          for result in segment.results]))
              for segment in segments]
    injected = [(len(period_turns), len(period_erased)) for period_turns, period_erased in zip(turns, erased)]
    report("counters restart at a core reset", totals == [segment.counters for segment in segments]
           and [total[:2] for total in totals] == injected,
           f"slips, missing pilots and ambiguous steps per period {totals}")

    # The carry is 0 after the reset while the channel is not, and the first pilot must not count that
    first_pilots = [next(result for result in segment.results if result.pilot) for segment in segments]
    report("first pilot of each period acquires",
           all(result.delta != 0 and not result.slip for result in first_pilots),
           f"corrections {[result.delta for result in first_pilots]}, "
           f"counted as slips {[int(result.slip) for result in first_pilots]}")


# Cases

def check_case_sizes(generated):
    cycles = {name: len(case.stimulus.rst_n) for name, (case, _, _) in generated.items()}
    report("case sizes", max(cycles.values()) < 3000 and sum(cycles.values()) < 20000,
           f"total {sum(cycles.values())} cycles, largest {max(cycles.values())}")


def check_pilot_agreement(generated):
    """Every valid pilot leaves in the quadrant that the frame synchronizer named."""
    checked = 0
    passed = True
    for case, expected, _ in generated.values():
        stimulus = case.stimulus
        for result in expected:
            if result.pilot:
                lane = stimulus.fs_pilot_lane[result.cycle]
                passed &= result.quadrant[lane] == stimulus.fs_pilot_quadrant[result.cycle]
                checked += 1
    report("pilot check and tile agree", passed, f"{checked} valid pilots")


def check_workload(case, expected):
    passed = len(expected) == 2000 and all(result.pilot for result in expected) and sum(case.stimulus.eq_valid) > 2000
    indices = np.concatenate([result.index for result in expected])
    report("workload", passed, f"{len(expected)} vectors, {sum(result.slip for result in expected)} slips, "
           f"indices {np.bincount(indices, minlength=model.NUM_PHASES).tolist()}")


def check_linerate(case, expected):
    valid = case.stimulus.eq_valid.astype(bool)
    first, last = np.flatnonzero(valid)[[0, -1]]
    invalid = np.flatnonzero(~valid[first:last + 1]) + first
    spacing = set(np.diff(invalid).tolist())
    first_real = case.stimulus.vector[gen_cases.FIRST_ACCEPTED]
    parity = {int(case.stimulus.vector[cycle - 1] - first_real) % 2 for cycle in invalid}
    latency = max(result.leave_cycle - result.cycle for result in expected)
    rate = valid[first:last + 1].mean() * 64
    report("line rate", spacing == {15, 16} and len(parity) == 2 and latency <= 23 and len(expected) == 1500,
           f"{len(expected)} vectors, {rate:.2f} of 64 valid, spacing {sorted(spacing)}, "
           f"latency at most {latency}")


def check_slips(case, expected):
    stimulus = case.stimulus
    frame = case.frame
    by_vector = {int(stimulus.vector[result.cycle]): result for result in expected}
    results = [by_vector[vector] for vector in sorted(by_vector)]

    modes = set()
    for result in results:
        if result.pilot:
            modes.add((int(stimulus.fs_pilot_lane[result.cycle]), bool(result.differential)))
    lanes_covered = all((lane, mode) in modes for lane in (0, 7, 8, 20, 63) for mode in (False, True))
    changes = sum(a.differential != b.differential for a, b in zip(results, results[1:]))
    no_pilot = sum(not stimulus.fs_pilot_valid[result.cycle] for result in results)
    wrong_reported = sum(frame.reported_quadrant[vector] != frame.pilot_quadrant[vector] for vector in by_vector)
    report("slips: pilots and modes", lanes_covered and changes >= 10,
           f"{sum(result.slip for result in results)} slips, {sum(result.missing for result in results)} "
           f"missing pilots, {no_pilot} vectors without a pilot, {wrong_reported} wrong pilots, "
           f"{changes} mode changes, pilot lanes 0 7 8 20 63 in both modes")

    dr4 = [by_vector[vector] for vector in case.notes["dr4_vectors"]]
    differential = [result for result in dr4 if result.differential]
    sent = all(frame.quadrant[vector, 19] == 1 and frame.info[vector, 21] == 2 and frame.quadrant[vector, 20] == 0
               for vector in case.notes["dr4_vectors"])
    decoded = all(result.quadrant[21] == 2 for result in differential)
    report("slips: DR-4", sent and decoded and len(differential) >= 4,
           f"{len(differential)} differential vectors with the pilot at lane 20 decode lane 21 as 2")

    dr5 = case.notes["dr5_vectors"]
    section = [by_vector[vector] for vector in dr5]
    wrong = wrong_symbols(section, stimulus, frame, after_reset=False)
    steps = [first_data_at_or_after(frame, vector, lane) for vector, lane in case.notes["dr5_steps"]]
    turns = [first_data_at_or_after(frame, vector, lane) for vector, lane in case.notes["dr5_turns"]]
    jumps = [int(by_vector[vector].step[lane // model.TILE_LANES]) for vector, lane in case.notes["dr5_steps"]]
    lane_63 = np.diff(frame.quadrant[dr5, 63])
    cycles = [section[0].cycle] + [result.cycle for result in section]
    gaps = sum(b - a > 1 for a, b in zip(cycles, cycles[1:]))
    passed = (all(result.differential for result in section) and sorted(wrong) == sorted(steps + turns)
              and np.all(lane_63 != 0) and all(abs(jump) > model.NUM_PHASES // 2 for jump in jumps))
    report("slips: DR-5", passed, f"{len(steps)} false steps (index steps {jumps}) and {len(turns)} quarter turns, "
           f"{len(wrong)} wrong symbols, lane 63 changes in every vector, {gaps} gaps between vectors")


def check_clipped(case, expected):
    stimulus = case.stimulus
    by_vector = {int(stimulus.vector[result.cycle]): result for result in expected}
    valid = stimulus.eq_valid.astype(bool)
    extremes = all(np.any(axis[valid] == value) for axis in (stimulus.eq_symbol_i, stimulus.eq_symbol_q)
                   for value in (-128, 127))
    report("clipped: extreme values", extremes, "-128 and 127 on both axes")

    middle = model.NUM_PHASES // 2
    combinations = set()
    passed = True
    for vector, _, _ in case.notes["dr10"]:
        result = by_vector[vector]
        passed &= bool(result.flat[3]) and result.index[3] == 0 and result.ambiguous >= 2
        combinations.add((int(result.index[2]), int(result.index[4])))
    wanted = set(itertools.product((middle - 1, middle, middle + 1), repeat=2))
    report("clipped: DR-10", passed and combinations == wanted,
           f"{len(case.notes['dr10'])} vectors, flat window at group 3, neighbour indices "
           f"{sorted(combinations)}")

    seen = {}
    for vector, axis, count in case.notes["dr12"]:
        result = by_vector[vector]
        group = stimulus.fs_pilot_lane[result.cycle] // model.TILE_LANES
        on_axis = 0 in result.pilot_symbol
        if axis == 4:
            ok = result.missing
        else:
            ok = result.pilot and on_axis and model.decide_quadrant(*result.pilot_symbol) == axis
        if ok:
            key = (int(result.counts[group]), axis)
            seen[key] = seen.get(key, 0) + 1
    wanted = set(itertools.product(range(4), range(5)))
    counts = {count: sum(number for (key_count, _), number in seen.items() if key_count == count) for count in range(4)}
    report("clipped: DR-12", set(seen) == wanted,
           f"pilots on +I, +Q, -I, -Q and the origin at quadrant counts 0 to 3, per count {counts}")


def tie_hits(case, expected, table):
    """(lane, coordinate, value) of every data symbol whose u (0) or v (1) lies on a value of TIE_VALUES,
    with the (quadrant count, sign of the other coordinate, fine index) of each."""
    stimulus = case.stimulus
    ties = np.array(gen_cases.TIE_VALUES)
    hits = {}
    for result in expected:
        symbol_i = stimulus.eq_symbol_i[result.cycle]
        symbol_q = stimulus.eq_symbol_q[result.cycle]
        index = np.repeat(result.index, model.TILE_LANES)
        count = np.repeat(result.counts, model.TILE_LANES)
        u = symbol_i * table.derotate_cos[index] + symbol_q * table.derotate_sin[index]
        v = symbol_q * table.derotate_cos[index] - symbol_i * table.derotate_sin[index]
        data = np.ones(model.LANES, dtype=bool)
        if stimulus.fs_pilot_valid[result.cycle]:
            data[stimulus.fs_pilot_lane[result.cycle]] = False
        for coordinate, (value, other) in enumerate(((u, v), (v, u))):
            for lane in np.flatnonzero(data & np.isin(value, ties)):
                key = (int(lane), coordinate, int(value[lane]))
                hits.setdefault(key, []).append((int(count[lane]), int(np.sign(other[lane])), int(index[lane])))
    return hits


def check_ties(case, expected):
    """Ties and their neighbours on the data lanes of the index sweep.

    A wrong zero test of u or v turns the decided quadrant for one sign of the other coordinate only, so
    every lane outside the test lanes must see both signs, at every quadrant count. The test lanes steer the
    phase search and carry only the ties that leave it where it is, so they are held to the ties alone.
    """
    hits = tie_hits(case, expected, model.PhaseTable())
    test_lanes = {8 * tile + offset for tile in range(model.TILES) for offset in model.TEST_LANES}
    missing = []
    complete = total = 0
    for lane in range(model.LANES):
        values = (-384, -128, 128, 384) if lane in test_lanes else gen_cases.TIE_VALUES
        for coordinate in (0, 1):
            for value in values:
                seen = hits.get((lane, coordinate, value), [])
                counts = {count for count, _, _ in seen}
                signs = {sign for _, sign, _ in seen}
                everywhere = counts == set(range(4)) and signs == {-1, 1}
                complete += everywhere
                total += 1
                if not seen or lane not in test_lanes and not everywhere:
                    missing.append(f"lane {lane} {'uv'[coordinate]} = {value}")
    report("clipped: rounding ties on every lane", not missing,
           f"{complete} of {total} lane values at counts 0 to 3 with both signs; missing {', '.join(missing[:4]) or 'none'}")

    # Ties by lane position and sign
    per_position = np.zeros((model.TILE_LANES, 2), dtype=int)
    for (lane, _, value), seen in hits.items():
        if abs(value) % 256 == 128:
            per_position[lane % model.TILE_LANES, int(value > 0)] += len(seen)
    indices = sorted({index for seen in hits.values() for _, _, index in seen})
    lane_5 = [sum(1 for _, sign, _ in hits.get((tile * model.TILE_LANES + 5, 1, -128), []) if sign > 0)
              for tile in range(model.TILES)]
    report("clipped: ties by position and index", np.all(per_position > 0) and len(indices) >= 8 and min(lane_5) > 0,
           f"negative and positive ties per lane position {per_position.tolist()}, indices {indices}, "
           f"v = -128 with u > 0 in lane 5 of tiles 0 to 7 {lane_5}")


def check_pilot_indices(case, expected):
    """Missing pilots, and valid pilots deciding each quadrant before the turn, at every fine index."""
    stimulus = case.stimulus
    missing = np.zeros(model.NUM_PHASES, dtype=int)
    decided = np.zeros((model.NUM_PHASES, 4), dtype=int)
    for result in expected:
        if not stimulus.fs_pilot_valid[result.cycle]:
            continue
        index = result.index[stimulus.fs_pilot_lane[result.cycle] // model.TILE_LANES]
        if result.missing:
            missing[index] += 1
        elif result.pilot:
            decided[index, model.decide_quadrant(*result.pilot_symbol)] += 1
    report("clipped: pilots at every index", np.all(missing > 0) and np.all(decided > 0),
           f"missing pilots per index {missing.tolist()}, fewest valid pilots of one quadrant at an index "
           f"{decided.min()}")


def check_reset_core(case, expected, segments):
    thresholds = model.Thresholds.from_word(case.word)
    passed = case.word != model.DEFAULT_THRESHOLD_WORD and len(segments) == 3
    details = []
    for segment in segments[:-1]:
        last = segment.results[-20:]
        passed &= all(result.counts[-1] != 0 and result.likelihood >= thresholds.threshold for result in last)
        details.append(f"carry {last[-1].counts[-1]}, likelihood {last[-1].likelihood}")
    for number, segment in enumerate(segments[1:]):
        first_pilot = next(result for result in segment.results if result.pilot)
        passed &= segment.results[0].carry == 0 and first_pilot.delta != 0 and not first_pilot.slip
        details[number] += f", then acquired with a correction of {first_pilot.delta}"
    report("reset_core", passed, f"THRESHOLD 0x{case.word:04x}, at the two resets: {'; '.join(details)}")


def run_keeping(stimulus, thresholds, kept):
    """The model with a core reset that leaves the named receiver fields as they were."""
    clear = model.Receiver.reset

    def reset(receiver):
        saved = {name: getattr(receiver, name) for name in kept if hasattr(receiver, name)}
        clear(receiver)
        vars(receiver).update(saved)

    model.Receiver.reset = reset
    try:
        return model.run(stimulus, thresholds)
    finally:
        model.Receiver.reset = clear


def check_restart(case, expected):
    """The first vector after each core reset, decoded differentially from its own pilot.

    Any of the fields below, if a reset left it from before, would change some first vector's outputs.
    """
    thresholds = model.Thresholds.from_word(case.word)
    segments = model.run(case.stimulus, thresholds)
    firsts = [segment.results[0] for segment in segments[1:]]
    reloaded = [firsts[reset] for reset in gen_cases.RESTART_RELOADS]
    passed = (len(segments) == gen_cases.RESTART_RESETS + 1
              and all(result.pilot and result.differential and not result.slip for result in firsts)
              and sorted(result.anchor for result in reloaded) == [0, 1, 2, 3]
              and [int(case.stimulus.fs_pilot_lane[result.cycle]) for result in reloaded]
              == list(gen_cases.RESTART_PILOT_LANES))
    report("restart: first vectors after a core reset", passed,
           f"{len(firsts)} resets, anchors after the reloads alone {[result.anchor for result in reloaded]}")

    def outputs(result):
        return (result.quadrant.tolist(), result.symbol_i.tolist(), result.symbol_q.tolist(), result.likelihood,
                result.differential, result.pilot, result.slip)

    kinds = {"group 7 costs, index and flatness": ("previous_costs", "previous_index", "previous_flat"),
             "tile-0 reference": ("reference",),
             "carry and acquisition": ("carry", "anchored")}
    changed = {}
    for name, kept in kinds.items():
        stale = run_keeping(case.stimulus, thresholds, kept)
        changed[name] = sum(outputs(segment.results[0]) != outputs(result)
                            for segment, result in zip(stale[1:], firsts))
    report("restart: stale state would show", all(count > 0 for count in changed.values()),
           ", ".join(f"{name} in {count}" for name, count in changed.items()) + f" of {len(firsts)} first vectors")


# Without a valid pilot the estimator's count took a missing pilot as no step at all under the earlier
# rule. The other two are the likely faults of the step.
AMBIGUITY_RULES = {
    "without the step": lambda ambiguity, steps, missing: min(15, ambiguity + steps),
    "with the step twice": lambda ambiguity, steps, missing: min(15, ambiguity + steps + 2 * int(missing)),
    "with the step unsaturated": lambda ambiguity, steps, missing: (min(15, ambiguity + steps) + int(missing)) % 16,
}


def run_with_rule(stimulus, thresholds, rule):
    """The model with another count of ambiguous steps for a vector without a valid pilot."""
    held = model.held_ambiguity
    model.held_ambiguity = rule
    try:
        return model.run(stimulus, thresholds)
    finally:
        model.held_ambiguity = held


def vector_outputs(result):
    return (result.quadrant.tolist(), result.symbol_i.tolist(), result.symbol_q.tolist(), result.likelihood,
            result.differential, result.pilot, result.slip)


def check_missing_pilots(case, expected):
    """Runs of missing pilots before a valid pilot, each of which changes that pilot's outputs against the
    earlier rule: the threshold crossed through the added steps alone, missing pilots at M = 14 and 15,
    right after each core reset and beside slips.
    """
    thresholds = model.Thresholds.from_word(case.word)
    segments = model.run(case.stimulus, thresholds)
    earlier = run_with_rule(case.stimulus, thresholds, AMBIGUITY_RULES["without the step"])
    turns = set(case.notes["turns"])
    vector = case.stimulus.vector
    crossed = []
    saturated = {14: 0, 15: 0}
    first_pilots = []
    beside_slips = {"slip after missing pilots": 0, "slip before missing pilots": 0,
                    "quarter turn in a missing-pilot vector": 0}
    slip_modes = 0
    for segment, other in zip(segments, earlier):
        ambiguity = 0
        run = []
        slipped = False
        first = True
        for result, old in zip(segment.results, other.results):
            if result.missing:
                run.append((result, ambiguity))
            if result.pilot:
                changed = vector_outputs(result) != vector_outputs(old)
                if run and changed:
                    if result.differential and not old.differential:
                        crossed.append(len(run))
                    for _, before in run:
                        if before in saturated:
                            saturated[before] += 1
                    if result.slip:
                        beside_slips["slip after missing pilots"] += 1
                        slip_modes += result.differential != old.differential
                    if slipped:
                        beside_slips["slip before missing pilots"] += 1
                    if any(vector[missing.cycle] in turns for missing, _ in run) and result.slip:
                        beside_slips["quarter turn in a missing-pilot vector"] += 1
                if first:
                    first_pilots.append((len(run), result.likelihood, old.likelihood, changed))
                first = False
                run = []
                slipped = result.slip
            ambiguity = result.ambiguity

    report("missing_pilots: threshold crossed by the added steps alone",
           len(crossed) >= 6 and min(crossed) == 1 and max(crossed) >= 9,
           f"{len(crossed)} valid pilots decoded differentially that the earlier rule leaves coherent, after "
           f"{min(crossed, default=0)} to {max(crossed, default=0)} missing pilots (THRESHOLD 0x{case.word:04x})")
    report("missing_pilots: missing pilots at M = 14 and 15", all(saturated.values()),
           f"{saturated[14]} at 14 and {saturated[15]} at 15, each changing the next valid pilot's outputs")
    report("missing_pilots: missing pilots right after each core reset",
           len(first_pilots) == 3 and all(missing > 0 and changed for missing, _, _, changed in first_pilots),
           "; ".join(f"{missing} missing, then likelihood {new} against {old}" for missing, new, old, _ in first_pilots))
    report("missing_pilots: missing pilots beside a slip", all(beside_slips.values()) and slip_modes > 0,
           ", ".join(f"{name} {count}" for name, count in beside_slips.items())
           + f", {slip_modes} of them changing the mode")

    # The two resets in traffic, as in reset_core
    passed = len(segments) == 3
    details = []
    for segment in segments[:-1]:
        last = segment.results[-20:]
        passed &= all(result.counts[-1] != 0 and result.likelihood >= thresholds.threshold for result in last)
        details.append(f"carry {last[-1].counts[-1]}, likelihood {last[-1].likelihood}")
    for number, segment in enumerate(segments[1:]):
        first_pilot = next(result for result in segment.results if result.pilot)
        passed &= segment.results[0].carry == 0 and first_pilot.delta != 0 and not first_pilot.slip
        details[number] += f", then acquired with a correction of {first_pilot.delta}"
    report("missing_pilots: core resets in traffic", passed, "; ".join(details))

    changed = {}
    for name, rule in AMBIGUITY_RULES.items():
        faulty = model.expected_vectors(run_with_rule(case.stimulus, thresholds, rule))
        changed[name] = sum(vector_outputs(a) != vector_outputs(b) for a, b in zip(expected, faulty))
    report("missing_pilots: other counts of the step would show", all(changed.values()),
           ", ".join(f"{name} in {count}" for name, count in changed.items()) + f" of {len(expected)} vectors")


def check_alternatives(name, case, expected, alternative):
    """The two files differ only in the mode and the data quadrants that it changes."""
    passed = len(expected) == len(alternative) and all(result.pilot for result in expected)
    differing = 0
    for result, other in zip(expected, alternative):
        passed &= (np.array_equal(result.symbol_i, other.symbol_i) and result.likelihood == other.likelihood
                   and result.slip == other.slip and np.array_equal(result.absolute, other.absolute))
        differing += result.differential != other.differential
    likelihoods = sorted({result.likelihood for result in expected})
    if name == "thresholds":
        passed &= likelihoods == list(range(16))
    report(name, passed and differing > 50,
           f"THRESHOLD 0x{case.word:04x} and 0x{case.alternative_word:04x}, modes differ in {differing} vectors, "
           f"likelihoods {likelihoods[0]} to {likelihoods[-1]} ({len(likelihoods)} values)")


def check_cases():
    with tempfile.TemporaryDirectory() as scratch:
        target = pathlib.Path(scratch)
        try:
            generated = gen_cases.generate(target, quiet=True)
        except ValueError as error:
            report("cases can be generated", False, str(error))
            return
        differences = gen_cases.compare(target, gen_cases.CASES_DIR)
    report("committed cases are up to date", not differences, ", ".join(differences[:5]))

    check_case_sizes(generated)
    check_pilot_agreement(generated)
    check_workload(*generated["workload"][:2])
    check_linerate(*generated["linerate"][:2])
    check_slips(*generated["slips"][:2])
    check_clipped(*generated["clipped"][:2])
    check_ties(*generated["clipped"][:2])
    check_pilot_indices(*generated["clipped"][:2])
    case, expected, _ = generated["reset_core"]
    check_reset_core(case, expected, model.run(case.stimulus, model.Thresholds.from_word(case.word)))
    check_restart(*generated["restart"][:2])
    check_missing_pilots(*generated["missing_pilots"][:2])
    for name in ("reset_apb", "thresholds", "restart"):
        check_alternatives(name, *generated[name])


def main():
    check_phase_count()
    check_tables()
    check_symbol_cost_range()
    check_quarter_turns()
    check_clean_channel()
    check_quadrant_meaning()
    check_slip_cost()
    check_acquisition()
    check_acceptance()
    check_cases()
    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
