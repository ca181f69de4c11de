#!/usr/bin/env python3
"""Checks of the reference model against the worked figures of the specification."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import correlator  # noqa: E402
import scenarios  # noqa: E402
import tile  # noqa: E402
from dem_model import Simulation  # noqa: E402
from ring import Ring, write_sequence  # noqa: E402
from scenarios import Receiver  # noqa: E402

DIRECTED_ERROR = 1982
NEGATIVE_ERROR = -1982
STEP_SIZE = 4
BOUNDARY_SEGMENTS = [4, 7, 9, 12]
STEERED_CHANNELS = (1, 2)
NATURAL_CHANNEL = 5
SWITCH_CYCLES = 1640


def boundary_copies(tile_id):
    """Calibration copies of a tile whose four lanes rest on segment boundaries."""
    lanes = [tile.Lane(tile_id, p) for p in range(tile.LANES)]
    samples = [4096 * j - 32768 for j in BOUNDARY_SEGMENTS]
    while True:
        word = 1 << 64
        for p, lane in enumerate(lanes):
            d = (lane.r >> 22) & 1
            lane.r = tile.lfsr_next(lane.r)
            m, _ = tile.split(tile.dither(samples[p], d))
            m0, m1 = tile.msb_codes(samples[p])
            sel = tile.shaper_select(lane.states, m)
            decided = tile.dither_decided(lane.states, m0, m1)
            lane.states = tile.shaper_update(lane.states, sel, m)
            word |= decided << (tile.ELEMENTS * p)
            word |= d << (60 + p)
        yield word


def run_directed_visit(targets, mute_after=None, mute_cycles=None, copies=None, error=None):
    """Correlator alone: clear, then one visit of channel 0 at step_size 4.

    The aligned inputs are the copies of lanes resting on segment boundaries, or those
    that copies yields, and phase p returns 64 - targets[p] for dither sign 0 and
    targets[p] - 64 for dither sign 1, or error with either sign if it is given. With
    mute_after, channel 0 mutes once that many cycles are counted, which ends the visit
    early, and with mute_cycles it is unmuted again after that many cycles. Returns the
    weights, the kept accumulators, per element the number of counted cycles in which it
    was dither-decided, and the complete counts.
    """
    unit = correlator.Correlator()
    unit.clock(0, 0, 0, [1] * 8, 0, [0] * 4, 0)
    for _ in range(correlator.WORDS):
        unit.clock(1, 0, 0, [1] * 8, 0, [0] * 4, 0)

    decided_counts = [0] * tile.WEIGHTS
    if copies is None:
        copies = boundary_copies(0)
    muted = 0
    muted_cycles = 0
    while not any(event[0] == "end" for event in unit.events):
        cal_word = next(copies)
        dither = (cal_word >> 60) & 0xF
        errors = []
        for p in range(tile.LANES):
            if error is not None:
                errors.append(error)
            elif (dither >> p) & 1:
                errors.append(targets[p] - correlator.DITHER)
            else:
                errors.append(correlator.DITHER - targets[p])
        if mute_after is not None and unit.counted >= mute_after:
            muted = int(mute_cycles is None or muted_cycles < mute_cycles)
            muted_cycles += 1
        if unit.state == correlator.VISIT and unit.counting and not muted:
            for k in range(tile.WEIGHTS):
                decided_counts[k] += (cal_word >> k) & 1
        unit.clock(1, 1, STEP_SIZE, [muted] + [0] * 7, 1, errors, cal_word)

    weights = []
    kept = []
    for k in range(tile.WEIGHTS):
        pair = k // correlator.SLOTS
        address = k % correlator.SLOTS
        weights.append(tile.sign_extend(unit.wgt[pair].words[address], 24))
        kept.append(unit.acc[pair].words[address])
    counted = [event[3] for event in unit.events if event[0] == "full"]
    return weights, kept, decided_counts, counted


def run_bounded_visit(step_size, valid_cycles):
    """Correlator alone: clear, then one visit of channel 0 that counts only in the given
    visit cycles (the first is cycle 1). Returns the events from the visit's start on,
    with cycles counted from it."""
    unit = correlator.Correlator()
    unit.clock(0, 0, 0, [1] * 8, 0, [0] * 4, 0)
    for _ in range(correlator.WORDS):
        unit.clock(1, 0, 0, [1] * 8, 0, [0] * 4, 0)

    copies = boundary_copies(0)
    start = None
    while not any(event[0] == "end" for event in unit.events):
        starts = [event[1] for event in unit.events if event[0] == "start"]
        if starts:
            start = starts[0]
        cycle = unit.cycle_number + 1
        valid = int(start is not None and cycle - start + 1 in valid_cycles)
        unit.clock(1, 1, step_size, [0] + [1] * 7, valid, [64] * 4, next(copies))
    return [(event[0], event[1] - start + 1) + event[2:]
            for event in unit.events if event[0] != "pick"]


def switching_run(switching):
    """Channels 1, 2 and 5 visited in turn with a receiver that may be slow to switch.

    The lanes of channels 1 and 2 rest on segment boundaries, and their errors hold
    every element's counted sum at -1, one step below zero, so a single word counted
    from another channel moves a weight. Channel 5 has plain element errors and noise.
    """
    run = scenarios.Run("switching", "", SWITCH_CYCLES, 1414)
    segments = {c: BOUNDARY_SEGMENTS for c in STEERED_CHANNELS}
    run.signal = scenarios.RestingSignal(run.signal, segments)
    run.ring.write(3, scenarios.mutes_except(*STEERED_CHANNELS, NATURAL_CHANNEL), cal_enable=1)
    run.release_core(152)
    directed = {c: [scenarios.Steering([-1]) for _ in range(tile.LANES)]
                for c in STEERED_CHANNELS}
    errors = {NATURAL_CHANNEL: scenarios.random_errors(random.Random(1415), 40.0)}
    run.receiver = Receiver(random.Random(1416), errors, {NATURAL_CHANNEL: 128}, directed,
                            switching)
    return run


class SwitchState:
    """Weights and memory words at the end of a switching run, and what led to them."""

    def __init__(self, switching):
        run = switching_run(switching)
        result = scenarios.simulate(run)
        top = result.sim.top
        self.tile_weights = [list(unit.weights) for unit in top.tiles]
        self.weight_words = [list(memory.words) for memory in top.correlator.wgt]
        self.acc_words = [list(memory.words) for memory in top.correlator.acc]
        self.errors = [line[3] for line in result.core_lines]
        self.changes = scenarios.obs_chan_changes(result)
        self.visits = scenarios.visits(result)
        self.switched = run.receiver.switched_words

    def same_end(self, other):
        return (self.tile_weights == other.tile_weights
                and self.weight_words == other.weight_words
                and self.acc_words == other.acc_words)


class InterfaceExample(unittest.TestCase):
    def test_sample_0x1234(self):
        m, lsb = tile.split(0x1234)
        self.assertEqual((m, lsb), (9, 0x234))

        sel = tile.shaper_select([0] * tile.ELEMENTS, m)
        self.assertEqual(sel, 0x1FF)

        correction = tile.weight_sum([0] * tile.ELEMENTS, sel)
        code, q = tile.lsb_shape(lsb, correction, 0)
        self.assertEqual(tile.element_word(sel, code), 0x11A01FF)
        self.assertEqual(q, 0)

    def test_dither_saturates(self):
        self.assertEqual(tile.split(tile.dither(32767, 0)), (15, 4095))
        self.assertEqual(tile.split(tile.dither(-32768, 1)), (0, 0))
        self.assertEqual(tile.split(tile.dither(-32768, 0)), (0, 64))


class MsbShaper(unittest.TestCase):
    def test_states_sum_to_zero_and_stay_bounded(self):
        rng = random.Random(3)
        states = [0] * tile.ELEMENTS
        for _ in range(20000):
            m = rng.randrange(16)
            sel = tile.shaper_select(states, m)
            self.assertEqual(bin(sel).count("1"), m)
            states = tile.shaper_update(states, sel, m)
            self.assertEqual(sum(states), 0)
            self.assertLessEqual(max(abs(s) for s in states), 15)

    def test_selection_matches_rank(self):
        rng = random.Random(5)
        for _ in range(3000):
            states = [rng.randrange(-15, 16) for _ in range(tile.ELEMENTS)]
            m = rng.randrange(16)
            ranks = tile.shaper_ranks(states)
            expected = sum(1 << i for i, rank in enumerate(ranks) if rank < m)
            self.assertEqual(tile.shaper_select(states, m), expected)


class DitherDecided(unittest.TestCase):
    def test_xor_of_selections(self):
        rng = random.Random(11)
        states = [0] * tile.ELEMENTS
        decided_samples = 0
        for _ in range(20000):
            if rng.randrange(2):
                x = 4096 * rng.randrange(17) - 32768 + rng.randint(-80, 80)
            else:
                x = rng.randint(-32768, 32767)
            x = tile.sat16(x)
            m0, m1 = tile.msb_codes(x)
            decided = tile.dither_decided(states, m0, m1)
            both = tile.shaper_select(states, m0) ^ tile.shaper_select(states, m1)
            self.assertEqual(decided, both)
            self.assertEqual(bin(decided).count("1"), int(m0 != m1))
            decided_samples += m0 != m1
            m = rng.choice((m0, m1))
            states = tile.shaper_update(states, tile.shaper_select(states, m), m)
        self.assertGreater(decided_samples, 5000)

    def test_tile_copy_has_one_element_per_lane(self):
        rng = random.Random(13)
        unit = tile.Tile(2)
        idle_port = (0, 0, 0)
        unit.clock(0, 0, [0] * tile.LANES, idle_port, 0, 0)
        copies = 0
        for n in range(3000):
            valid = int(rng.random() < 0.9)
            samples = [4096 * rng.randrange(1, 16) - 32768 + rng.randint(-70, 70)
                       for _ in range(tile.LANES)]
            unit.clock(1, valid, samples, idle_port, int(n % 200 < 150), 0)
            cal_valid = (unit.cal_copy >> 64) & 1
            if not cal_valid:
                self.assertEqual(unit.cal_copy, 0)
                continue
            copies += 1
            for p in range(tile.LANES):
                decided = (unit.cal_copy >> (tile.ELEMENTS * p)) & 0x7FFF
                d = (unit.cal_copy >> (60 + p)) & 1
                sel = unit.words[p] & 0x7FFF
                self.assertLessEqual(bin(decided).count("1"), 1)
                # selected with the code of d = 0, not with the code of d = 1
                self.assertEqual(decided & sel, decided if d == 0 else 0)
        self.assertGreater(copies, 1500)


class DecidedMask(unittest.TestCase):
    def test_one_side_clamp_drops(self):
        # 64 below a boundary the code of d = 0 is 0, so a correction of -300 clamps it
        low_lsb = 0
        self.assertFalse(tile.decided_kept(low_lsb, -300, -20, 0, 0))
        self.assertFalse(tile.decided_kept(low_lsb + tile.OTHER_LSB_OFFSET, -280, -20, 1, 0))

        # 63 above a boundary the code of d = 1 is 4095, so any carry clamps it
        high_lsb = 127
        self.assertFalse(tile.decided_kept(high_lsb, 300, 30, 0, 0))
        self.assertFalse(tile.decided_kept(high_lsb + tile.OTHER_LSB_OFFSET, 270, 30, 1, 0))

    def test_neither_side_clamps_keeps(self):
        # -10 with a residue of 100 carries back to exactly 0
        self.assertTrue(tile.decided_kept(0, -10, -2, 0, 100))
        self.assertTrue(tile.decided_kept(tile.OTHER_LSB_OFFSET, -8, -2, 1, 100))
        self.assertTrue(tile.decided_kept(64, 0, 0, 0, 0))
        self.assertTrue(tile.decided_kept(4032, 0, 0, 1, 0))

    def test_same_for_both_dither_signs(self):
        rng = random.Random(19)
        outcomes = {True: 0, False: 0}
        for _ in range(20000):
            boundary = 4096 * rng.randrange(1, 16) - 32768
            x = boundary + rng.randint(-64, 63)
            states = [0] * tile.ELEMENTS
            for _ in range(rng.randrange(8)):
                m = rng.randrange(16)
                states = tile.shaper_update(states, tile.shaper_select(states, m), m)
            bank = [rng.randint(-3000, 3000) for _ in range(tile.ELEMENTS)]
            q = rng.randrange(256)
            m0, m1 = tile.msb_codes(x)
            self.assertEqual(m0, m1 + 1)
            decided = tile.dither_decided(states, m0, m1)
            weight = tile.decided_weight(bank, decided)

            kept = []
            raw = []
            for d in (0, 1):
                m, lsb = tile.split(tile.dither(x, d))
                correction = tile.weight_sum(bank, tile.shaper_select(states, m))
                kept.append(tile.decided_kept(lsb, correction, weight, d, q))
                raw.append(tile.lsb_raw(lsb, correction, q))
            self.assertEqual(kept[0], kept[1])
            self.assertEqual(kept[0], all(0 <= code <= tile.LSB_MAX for code in raw))
            outcomes[kept[0]] += 1
        self.assertGreater(min(outcomes.values()), 2000)

    def test_tile_drops_the_clamped_lanes(self):
        low = 4096 * 12 - 32768 - 64
        high = 4096 * 12 - 32768 + 63
        samples = [low, low, high, high]
        for mask in (True, False):
            unit = tile.Tile(1, mask)
            idle_port = (0, 0, 0)
            unit.clock(0, 0, [0] * tile.LANES, idle_port, 0, 0)

            # Lane 0 clamps at 0 with either dither sign. Lane 2 clamps only with the
            # code of d = 0, which is 127 before 12 weights of -2800, so with d = 1 the
            # test holds only if it adds the decided element's own weight.
            writes = [(i, -600) for i in range(tile.ELEMENTS)]
            writes += [(2 * tile.ELEMENTS + i, -2800) for i in range(tile.ELEMENTS)]
            for address, weight in writes:
                unit.clock(1, 0, [0] * tile.LANES, (1, address, weight), 1, 0)
            unit.clock(1, 0, [0] * tile.LANES, idle_port, 1, 0)

            copies = 0
            for _ in range(200):
                unit.clock(1, 1, samples, idle_port, 1, 0)
                if not (unit.cal_copy >> 64) & 1:
                    continue
                copies += 1
                for p in range(tile.LANES):
                    decided = (unit.cal_copy >> (tile.ELEMENTS * p)) & 0x7FFF
                    dropped = unit.dropped8[p]
                    if mask and p in (0, 2):
                        self.assertEqual((decided, bin(dropped).count("1")), (0, 1), f"lane {p}")
                    else:
                        self.assertEqual((bin(decided).count("1"), dropped), (1, 0), f"lane {p}")
            self.assertGreater(copies, 150)


class ReceiverDither(unittest.TestCase):
    def test_perfect_dac_gives_zero_terms(self):
        rng = random.Random(23)
        receiver = Receiver(random.Random(29))
        unit = tile.Tile(4)
        idle_port = (0, 0, 0)
        unit.clock(0, 0, [0] * tile.LANES, idle_port, 0, 0)
        terms = 0
        for _ in range(4000):
            samples = []
            for _ in range(tile.LANES):
                if rng.randrange(4):
                    x = 4096 * rng.randrange(17) - 32768 + rng.randint(-70, 70)
                else:
                    x = rng.randint(-32768, 32767)
                samples.append(tile.sat16(x))
            unit.clock(1, 1, samples, idle_port, 1, 0)
            if not (unit.cal_copy >> 64) & 1:
                continue
            word = receiver.observe(unit)
            for p in range(tile.LANES):
                decided = (unit.cal_copy >> (tile.ELEMENTS * p)) & 0x7FFF
                d = (unit.cal_copy >> (60 + p)) & 1
                err = tile.sign_extend(word >> (12 * p), 12)
                if decided:
                    self.assertEqual(err, -64 if d else 64)
                    self.assertEqual(correlator.term(1, d, err), 0)
                    terms += 1
        self.assertGreater(terms, 5000)


class TimeConstant(unittest.TestCase):
    def test_worked_example(self):
        total = correlator.dump_sum(0, 273 * DIRECTED_ERROR)
        self.assertEqual(correlator.weight_step(total, 0), (8, 16798))

    def test_one_visit_step(self):
        targets = [DIRECTED_ERROR] * tile.LANES
        weights, kept, decided_counts, counted = run_directed_visit(targets)
        visit = 1 << (8 + STEP_SIZE)
        self.assertEqual(counted, [visit])
        for p in range(tile.LANES):
            lane = decided_counts[tile.ELEMENTS * p:tile.ELEMENTS * (p + 1)]
            self.assertEqual(sum(lane), visit)
        for k in range(tile.WEIGHTS):
            total = decided_counts[k] * DIRECTED_ERROR
            self.assertEqual(weights[k], total >> 16, f"element {k}")
            self.assertEqual(kept[k], total % (1 << 16), f"element {k}")
        self.assertTrue(all(w > 0 for w in weights))

    def test_early_end_steps_the_weights(self):
        targets = [DIRECTED_ERROR, NEGATIVE_ERROR, DIRECTED_ERROR, NEGATIVE_ERROR]
        mute_after = 1500
        weights, kept, decided_counts, counted = run_directed_visit(targets, mute_after)
        self.assertEqual(counted, [])
        for p in range(tile.LANES):
            lane = decided_counts[tile.ELEMENTS * p:tile.ELEMENTS * (p + 1)]
            self.assertEqual(sum(lane), mute_after)
        for k in range(tile.WEIGHTS):
            total = decided_counts[k] * targets[k // tile.ELEMENTS]
            self.assertEqual(weights[k], total >> 16, f"element {k}")
            self.assertEqual(kept[k], total % (1 << 16), f"element {k}")
        self.assertTrue(all(w != 0 for w in weights))

    def test_short_mute_ends_the_visit(self):
        # 1500 counted cycles are 25 whole passes, so the 18-cycle mute ends within the
        # pass in which it starts. Counting must not resume.
        targets = [DIRECTED_ERROR] * tile.LANES
        mute_after = 1500
        weights, kept, decided_counts, counted = run_directed_visit(targets, mute_after, 18)
        self.assertEqual(counted, [])
        for p in range(tile.LANES):
            lane = decided_counts[tile.ELEMENTS * p:tile.ELEMENTS * (p + 1)]
            self.assertEqual(sum(lane), mute_after)
        for k in range(tile.WEIGHTS):
            self.assertEqual(weights[k], (decided_counts[k] * DIRECTED_ERROR) >> 16)

    def test_element_counted_in_its_dump_cycle(self):
        # Element 59 is decided in every cycle, so also while its word is written.
        def followed():
            for word in boundary_copies(0):
                others = word & ~(0x7FFF << (3 * tile.ELEMENTS))
                yield others | (1 << (4 * tile.ELEMENTS - 1))

        targets = [DIRECTED_ERROR] * tile.LANES
        weights, kept, decided_counts, counted = run_directed_visit(targets, copies=followed())
        visit = 1 << (8 + STEP_SIZE)
        total = visit * DIRECTED_ERROR
        self.assertEqual(counted, [visit])
        self.assertEqual(decided_counts[tile.WEIGHTS - 1], visit)
        self.assertEqual((weights[-1], kept[-1]), (total >> 16, total % (1 << 16)))

    def test_inverted_sign_steps_the_other_way(self):
        original = correlator.term
        correlator.term = lambda decided, dither, err: -original(decided, dither, err)
        try:
            targets = [DIRECTED_ERROR] * tile.LANES
            weights, kept, decided_counts, _ = run_directed_visit(targets)
        finally:
            correlator.term = original
        for k in range(tile.WEIGHTS):
            total = -decided_counts[k] * DIRECTED_ERROR
            self.assertEqual(weights[k], total >> 16, f"element {k}")
            self.assertEqual(kept[k], total % (1 << 16), f"element {k}")
        self.assertTrue(all(w < 0 for w in weights))


class UsableErrors(unittest.TestCase):
    LIMITS = {0: (-1919, 2046), 1: (-2047, 1918)}

    def test_limits(self):
        for d, (low, high) in self.LIMITS.items():
            self.assertTrue(correlator.usable(d, low), f"d = {d}, {low}")
            self.assertTrue(correlator.usable(d, high), f"d = {d}, {high}")
            self.assertFalse(correlator.usable(d, low - 1), f"d = {d}, {low - 1}")
            self.assertFalse(correlator.usable(d, high + 1), f"d = {d}, {high + 1}")

    def test_terms_at_limits(self):
        self.assertEqual(correlator.term(1, 0, -1919), 1983)
        self.assertEqual(correlator.term(1, 0, 2046), -1982)
        self.assertEqual(correlator.term(1, 1, -2047), -1983)
        self.assertEqual(correlator.term(1, 1, 1918), 1982)
        for d, err in ((0, -1920), (0, 2047), (1, -2048), (1, 1919)):
            self.assertEqual(correlator.term(1, d, err), 0, f"d = {d}, {err}")
        for d, err in ((0, -1919), (1, 1918), (0, 64), (1, -64)):
            self.assertEqual(correlator.term(0, d, err), 0, f"d = {d}, {err}")

    def test_both_signs_strictly_inside(self):
        # the other dither sign's error lies 128 LSB lower for d = 0 and higher for d = 1
        for d in (0, 1):
            for err in range(-2048, 2048):
                other = err + 128 if d else err - 128
                inside = -2048 < err < 2047 and -2048 < other < 2047
                self.assertEqual(correlator.usable(d, err), inside, f"d = {d}, {err}")
                self.assertEqual(scenarios.usable_error(d, err), inside, f"d = {d}, {err}")
                low, high = scenarios.USABLE_LIMITS[d]
                self.assertEqual(low <= err <= high, inside, f"d = {d}, {err}")

    def test_directed_pattern_usable(self):
        # E reaches the largest magnitude for which both signs' errors stay usable
        for e in (DIRECTED_ERROR, NEGATIVE_ERROR):
            self.assertTrue(correlator.usable(0, correlator.DITHER - e))
            self.assertTrue(correlator.usable(1, e - correlator.DITHER))
        self.assertFalse(correlator.usable(0, correlator.DITHER - (NEGATIVE_ERROR - 1)))
        self.assertFalse(correlator.usable(1, DIRECTED_ERROR + 1 - correlator.DITHER))

    def test_saturated_visit_moves_nothing(self):
        weights, kept, decided_counts, counted = run_directed_visit(None, error=2047)
        self.assertEqual(counted, [1 << (8 + STEP_SIZE)])
        self.assertGreater(min(decided_counts), 0)
        self.assertEqual(weights, [0] * tile.WEIGHTS)
        self.assertEqual(kept, [0] * tile.WEIGHTS)

        # counted anyway, the same errors move the weights
        original = correlator.usable
        correlator.usable = lambda dither, err: True
        try:
            weights = run_directed_visit(None, error=2047)[0]
        finally:
            correlator.usable = original
        self.assertTrue(any(weights))


class VisitBound(unittest.TestCase):
    def test_nothing_counted_ends_in_cycle_512(self):
        events = run_bounded_visit(0, set())
        self.assertEqual(events, [("start", 1, 0), ("early", 512, 0, 0), ("end", 601, 0, 0)])

    def test_bound_follows_step_size(self):
        # cycle 1024 lies in the pass of cycles 1021 to 1080, so the closing pass ends in 1141
        events = run_bounded_visit(1, set())
        self.assertEqual(events, [("start", 1, 0), ("early", 1024, 0, 0), ("end", 1141, 0, 0)])

    def test_count_completing_in_cycle_511_is_full(self):
        events = run_bounded_visit(0, set(range(256, 512)))
        self.assertEqual(events[:2], [("start", 1, 0), ("full", 511, 0, 256)])
        self.assertEqual(events[2][:2], ("end", 601))

    def test_count_due_in_cycle_512_ends_early(self):
        # the cycle of the bound is not counted, so the count stays one short
        events = run_bounded_visit(0, set(range(257, 513)))
        self.assertEqual(events, [("start", 1, 0), ("early", 512, 0, 255), ("end", 601, 0, 0)])

    def test_full_visit_is_not_cut(self):
        events = run_bounded_visit(0, set(range(1, 600)))
        self.assertEqual(events[:2], [("start", 1, 0), ("full", 256, 0, 256)])
        self.assertEqual(events[2][:2], ("end", 361))


class SlowReceiver(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.ideal = SwitchState(None)

    def test_ideal_run_is_meaningful(self):
        ideal = self.ideal
        self.assertEqual([v[1] for v in ideal.visits], [1, 2, 5])
        self.assertGreaterEqual(len(ideal.changes), 4)
        for c in STEERED_CHANNELS:
            self.assertEqual(ideal.tile_weights[c], [-1] * tile.WEIGHTS, f"channel {c}")

    def test_old_or_wrong_errors_are_never_counted(self):
        for switching in ("old", "wrong"):
            slow = SwitchState(switching)
            self.assertEqual(slow.switched, scenarios.OBS_SWITCH * len(slow.changes))
            differ = sum(1 for a, b in zip(slow.errors, self.ideal.errors) if a != b)
            self.assertGreater(differ, len(slow.changes) * scenarios.OBS_SWITCH // 2, switching)
            self.assertTrue(slow.same_end(self.ideal), switching)

    def test_short_settling_counts_old_errors(self):
        # Two cycles short, the first two counted words of a visit fall in the switch.
        saved = correlator.SETTLE_CYCLES
        correlator.SETTLE_CYCLES = saved - 2
        try:
            ideal = SwitchState(None)
            slow = SwitchState("old")
        finally:
            correlator.SETTLE_CYCLES = saved
        self.assertEqual([v[1] for v in ideal.visits], [1, 2, 5])
        self.assertFalse(slow.same_end(ideal))
        moved = sum(1 for c in STEERED_CHANNELS
                    for a, b in zip(slow.tile_weights[c], ideal.tile_weights[c]) if a != b)
        self.assertGreater(moved, 0)


class TopLevel(unittest.TestCase):
    def test_ring_write_and_read_back(self):
        ring = Ring()
        ring.edge(0, 0, 0, 0)
        ring.edge(1, 0, 0, 0)
        ring.edge(1, 0, 1, 1)
        mutes = [0, 1, 1, 0, 1, 0, 0, 1]
        for bit in write_sequence(mutes, 1, 9):
            ring.edge(1, bit, 1, 0)
        ring.edge(1, 0, 0, 1)
        self.assertEqual([ring.mute(c) for c in range(8)], mutes)
        self.assertEqual((ring.cal_enable(), ring.step_size()), (1, 9))

        ring.edge(1, 0, 1, 1)
        read = [ring.ring_so()]
        for _ in range(12):
            ring.edge(1, 0, 1, 0)
            read.append(ring.ring_so())
        self.assertEqual(read, [1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 1, 1, 0])

    def test_latency_is_eight_cycles(self):
        sim = Simulation()
        ring_lines = [(0, 0, 0, 0), (1, 0, 0, 0), (1, 0, 0, 0)]
        ring_lines += [(1, bit, 1, 0) for bit in write_sequence([0] * 8, 0, 0)]
        ring_lines += [(1, 0, 0, 1)] + [(1, 0, 0, 0)] * 20
        rise = 152
        marker = rise + 6
        quiet = [[0] * 4 for _ in range(8)]
        seen = None
        for n in range(1, marker + 12):
            dac, _, live = sim.outputs()
            if dac is not None and (dac & 0x7FFF) == 0x7FFF and seen is None:
                seen = n
            samples = [[0x7FFF] * 4 for _ in range(8)] if n == marker else quiet
            sim.clock(ring_lines, int(n >= rise), samples, 0, 0)
        self.assertEqual(seen, marker + 8)


if __name__ == "__main__":
    unittest.main()
