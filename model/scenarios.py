"""Bench runs for dem_top: stimulus, ring programs, the observation receiver and checks."""

import math
import random

import correlator
from correlator import SETTLE_CYCLES, SLOTS
from dem_model import (CHANNELS, CLK_PERIOD_PS, OBS_DELAY, RING_PERIOD_PS, Simulation,
                       first_clk_edge_after_ring_edge)
from ring import write_sequence
from tile import (DITHER, ELEMENTS, LANES, OTHER_LSB_OFFSET, WEIGHTS, decided_kept,
                  dither, lfsr_next, shaper_ranks, shaper_select, shaper_update,
                  sign_extend, split)

LSB_SCALE = 256
OBS_SWITCH = 32
WRONG_SEED = 3203
PUSH = 64
UNIT_LSB = 4096
SINE = [round(32767 * math.sin(2 * math.pi * i / 4096)) for i in range(4096)]


# The largest directed E whose errors are usable with either dither sign
DIRECTED_ERROR = 1982
NEGATIVE_ERROR = -1982

# Lowest and highest usable error by dither sign
USABLE_LIMITS = {0: (-1919, 2046), 1: (-2047, 1918)}


def clamp(value, low, high):
    return max(low, min(high, value))


def usable_error(d, err):
    """Both the error and the other dither sign's error lie strictly inside 12 bits."""
    other = err + 2 * DITHER if d else err - 2 * DITHER
    return all(-2048 < value < 2047 for value in (err, other))


def counted_term(d, err):
    """What a counted cycle adds for the dither-decided element of a lane."""
    if not usable_error(d, err):
        return 0
    return DITHER + err if d else DITHER - err


def update_cycle(k):
    """First cycle in which ch_muted shows a mute written at ring edge k."""
    return first_clk_edge_after_ring_edge(k) + 3


# Stimulus


class ToneSignal:
    """A few sinusoids plus a little noise on every lane, from a seeded generator."""

    def __init__(self, rng, amplitudes, tones=3, noise=40):
        self.rng = rng
        self.noise = noise
        self.lanes = []
        for c in range(CHANNELS):
            shares = [rng.uniform(0.2, 1.0) for _ in range(tones)]
            scale = amplitudes[c] / sum(shares)
            components = []
            for share in shares:
                increment = rng.randrange(1 << 22, 1 << 30)
                components.append((int(share * scale), increment, rng.randrange(1 << 32)))
            self.lanes.append(components)

    def channel(self, c, n):
        samples = []
        for p in range(LANES):
            index = 4 * n + p
            value = 0
            for amplitude, increment, phase in self.lanes[c]:
                angle = ((increment * index + phase) >> 20) & 4095
                value += (amplitude * SINE[angle]) >> 15
            value += self.rng.randint(-self.noise, self.noise)
            samples.append(clamp(value, -32768, 32767))
        return samples

    def __call__(self, n):
        return [self.channel(c, n) for c in range(CHANNELS)]


class CounterSignal:
    """A counter per lane, so that every output can be traced to the cycle of its sample."""

    def __call__(self, n):
        samples = []
        for c in range(CHANNELS):
            lane = []
            for p in range(LANES):
                lane.append(sign_extend((4 * n + p) * 29 + 4099 * c, 16))
            samples.append(lane)
        return samples


class RestingSignal:
    """DC samples resting on segment boundaries on some channels, another signal elsewhere.

    resting maps a channel to the boundary of each lane, as the segment number above it.
    """

    def __init__(self, other, resting):
        self.other = other
        self.resting = resting

    def __call__(self, n):
        samples = self.other(n)
        for c, segments in self.resting.items():
            samples[c] = [boundary_sample(j) for j in segments]
        return samples


def boundary_sample(segment):
    return 4096 * segment - 32768


class ElementSignal:
    """Another signal, with one lane moved between segment boundaries so that one of its
    elements is the dither-decided element of every sample.

    A boundary sample of segment j has m1 = j - 1, and the element of rank m1 is decided,
    so the lane takes the boundary one above the element's rank. The rank is that of the
    shaper states which the sample meets in stage 4: the states as they stand, moved on
    by the valid samples in stage 3, stage 2 and the feeder. watch() is a run monitor and
    gives the model's state of the current cycle.
    """

    def __init__(self, other, channel, lane, element):
        self.other = other
        self.channel = channel
        self.lane = lane
        self.element = element
        self.top = None

    def watch(self, n, top, observed):
        self.top = top

    def states_ahead(self):
        unit = self.top.tiles[self.channel]
        lane = unit.lanes[self.lane]
        r = lane.r
        codes = [unit.m3[self.lane]] if unit.v3 else []
        waiting = [(unit.v2, unit.x2[self.lane]),
                   (self.top.feed_valid[self.channel],
                    self.top.feed_samples[self.channel][self.lane])]
        for valid, x in waiting:
            if valid:
                m, _ = split(dither(x, (r >> 22) & 1))
                codes.append(m)
                r = lfsr_next(r)
        states = list(lane.states)
        for m in codes:
            states = shaper_update(states, shaper_select(states, m), m)
        return states

    def __call__(self, n):
        samples = self.other(n)
        if self.top is not None:
            rank = shaper_ranks(self.states_ahead())[self.element]
            samples[self.channel][self.lane] = boundary_sample(rank + 1)
        return samples


# Offset binary 0 to 63, where the negative dither saturates and no element is decided
BOTTOM = [-32768, -32767, -32768 + 40, -32768 + 63]


class LaneSchedule:
    """Another signal, with some lanes replaced from given cycles on.

    lanes maps (channel, lane) to a list of (first cycle, values). A lane takes one of
    the values of the latest entry that has started, at random in every cycle.
    """

    def __init__(self, rng, other, lanes):
        self.rng = rng
        self.other = other
        self.lanes = lanes

    def __call__(self, n):
        samples = self.other(n)
        for (c, p), entries in self.lanes.items():
            started = [values for first, values in entries if first <= n]
            if started:
                samples[c][p] = self.rng.choice(started[-1])
        return samples


# 64 below the upper boundaries, where the code of dither sign 0 is at the bottom of the
# LSB range, and a mid-segment sample that no dither reaches a boundary from
LOW_EDGES = [boundary_sample(j) - 64 for j in range(12, 16)]
UNDECIDED_SAMPLE = boundary_sample(8) + 2048
BREAK_PERIOD = 8


class EdgeBreaks:
    """Another signal, with one lane at LOW_EDGES from a given cycle on, breaking off once
    every BREAK_PERIOD cycles for a sample on the boundary of segment 1 and then one that
    has no dither-decided element.

    With a small negative weight on every element, the code of dither sign 0 of an edge
    sample is -1 before the residue's carry. For an edge sample with d = 1 that is the
    other code, so stage 7 keeps its decided element exactly when the fraction of its
    own other-sign correction carries. The segment 1 sample has an other-sign correction
    of 0 or of one weight, so its fraction is 0 or close to 256, far from those of the
    edge samples, and the sample after it is the lane's first without a decided element.
    """

    def __init__(self, rng, other, channel, lane, first):
        self.rng = rng
        self.other = other
        self.channel = channel
        self.lane = lane
        self.first = first

    def __call__(self, n):
        samples = self.other(n)
        if n >= self.first:
            step = (n - self.first) % BREAK_PERIOD
            if step == 0:
                x = boundary_sample(1)
            elif step == 1:
                x = UNDECIDED_SAMPLE
            else:
                x = self.rng.choice(LOW_EDGES)
            samples[self.channel][self.lane] = x
        return samples


class ExtremeSignal:
    """Samples at and near both ends of the range, and later on the LSB segment edges.

    From rest_from the edge channel rests on segment boundaries, so that a visit can
    step its weights. From edge_from each of its lanes sits within the dither of a
    boundary, where one dither sign gives an LSB code at an end of the range: -1 in
    edge_sides for 0 and +1 for 4095. Every such sample has a dither-decided element.
    """

    def __init__(self, rng, edge_channel, rest_from, edge_from, segments, edge_sides):
        self.rng = rng
        self.edge_channel = edge_channel
        self.rest_from = rest_from
        self.edge_from = edge_from
        self.segments = segments
        self.ends = [32767, 32766, 32767 - 40, 32767 - 63, -32768, -32767, -32768 + 40, -32768 + 63]

        # 64 below a boundary in offset binary gives an LSB code of 0 after the positive
        # dither, and 63 above one gives 4095 after the negative dither. The upper segments
        # select the most elements and so carry the largest correction.
        self.edges = {
            -1: [boundary_sample(j) - 64 for j in range(12, 16)],
            1: [boundary_sample(j) + 63 for j in range(13, 16)],
        }
        self.edge_sides = edge_sides

    def __call__(self, n):
        samples = []
        for c in range(CHANNELS):
            if c != self.edge_channel or n < self.rest_from:
                samples.append([self.rng.choice(self.ends) for _ in range(LANES)])
            elif n < self.edge_from:
                samples.append([boundary_sample(j) for j in self.segments])
            else:
                samples.append([self.rng.choice(self.edges[side]) for side in self.edge_sides])
        return samples


class MidScaleSignal:
    """Another signal, with every lane of one channel near mid-scale from a given cycle on.

    The samples are offset binary 32768 + r with r uniform in -64 to 63, all within the
    dither of the boundary of segment 8, so every one has a dither-decided element.
    """

    def __init__(self, rng, other, channel, first):
        self.rng = rng
        self.other = other
        self.channel = channel
        self.first = first

    def __call__(self, n):
        samples = self.other(n)
        if n >= self.first:
            samples[self.channel] = [self.rng.randint(-DITHER, DITHER - 1) for _ in range(LANES)]
        return samples


# Ring programs


class RingProgram:
    def __init__(self, rng):
        self.rng = rng
        self.operations = {}
        self.reset_lines = {0}

    def _set(self, k, si, shift, update):
        if k in self.operations:
            raise ValueError(f"ring line {k} used twice")
        self.operations[k] = (si, shift, update)

    def write(self, k, mutes, cal_enable=0, step_size=0):
        """Shifts at edges k to k + 12 and an update at k + 13, the edge it returns."""
        for offset, bit in enumerate(write_sequence(mutes, cal_enable, step_size)):
            self._set(k + offset, bit, 1, 0)
        self._set(k + 13, self.rng.randrange(2), 0, 1)
        return k + 13

    def read_back(self, k):
        """Capture at edge k and 12 shifts after it, up to the edge it returns."""
        self._set(k, self.rng.randrange(2), 1, 1)
        for offset in range(1, 13):
            self._set(k + offset, self.rng.randrange(2), 1, 0)
        return k + 12

    def reset(self, first, last):
        for k in range(first, last + 1):
            self.reset_lines.add(k)

    def poke(self, k, si, shift, update):
        self._set(k, si, shift, update)

    def lines(self, count):
        result = []
        for k in range(count):
            rst_n = 0 if k in self.reset_lines else 1
            si, shift, update = self.operations.get(k, (self.rng.randrange(2), 0, 0))
            result.append((rst_n, si, shift, update))
        return result


# Observation receiver


class Receiver:
    """Returns, OBS_DELAY cycles later, the errors of the word of the observed channel.

    The error of a phase is the DAC output minus the presented sample in offset binary.
    Each selected unary element counts 4096 LSB plus its own error, and the LSB code
    counts as it stands, so the error holds the dither. A channel's DAC can also sit a
    fixed offset (LSB) above that. Noise is added and the result is rounded and saturated
    to 12 bits. Element errors and noise are held in 1/256 LSB. A directed channel
    returns, with the E of each phase, 64 - E for dither sign 0 and E - 64 for dither
    sign 1, so its dither-decided element gains E in every counted cycle in which the
    error is usable. A phase of a directed channel can also take its E from a Steering.
    The words of the channels in left_out are returned with obs_valid low.

    A slow receiver takes the OBS_SWITCH words that the specification allows to follow
    a change of obs_chan. For the words of the cycle in which obs_chan changes at the
    port and the 31 after it, it returns the previous channel's errors (switching "old")
    or large errors of neither channel (switching "wrong"), and obs_valid stays as the
    run sets it. The noise draws are the same as an ideal receiver's.
    """

    def __init__(self, rng, element_errors=None, noise=None, directed=None, switching=None,
                 offsets=None, left_out=()):
        self.rng = rng
        self.element_errors = element_errors or {}
        self.noise = noise or {}
        self.directed = directed or {}
        self.offsets = offsets or {}
        self.left_out = set(left_out)
        if switching not in (None, "old", "wrong"):
            raise ValueError(f"unknown switching {switching}")
        self.switching = switching
        self.wrong_rng = random.Random(WRONG_SEED)
        self.channel = None
        self.previous = None
        self.changed = None
        self.switched_words = 0

    def word(self, n, top, obs_chan):
        """Errors returned for the word that dac_elem shows in cycle n."""
        if self.channel is not None and obs_chan != self.channel:
            self.previous = self.channel
            self.changed = n
        self.channel = obs_chan
        draws = self._draws()
        slow = self.changed is not None and n < self.changed + OBS_SWITCH
        if not slow or self.switching is None:
            return self._errors(top.tiles[obs_chan], top, draws)
        self.switched_words += 1
        if self.switching == "old":
            return self._errors(top.tiles[self.previous], top, draws)
        word = 0
        for p in range(LANES):
            err = self.wrong_rng.choice([-1, 1]) * self.wrong_rng.randint(1024, 2047)
            word |= (err & 0xFFF) << (12 * p)
        return word

    def observe(self, tile, top=None):
        return self._errors(tile, top, self._draws())

    def measured(self, obs_chan):
        return obs_chan not in self.left_out

    def _draws(self):
        return [self.rng.randint(-1 << 16, 1 << 16) for _ in range(LANES)]

    def _errors(self, tile, top, draws):
        c = tile.tile_id
        word = 0
        for p in range(LANES):
            sel = tile.words[p] & 0x7FFF
            code = tile.words[p] >> 15
            if c in self.directed:
                target = self.directed[c][p]
                if isinstance(target, Steering):
                    target = target.error(tile, p, top)
                err = target - DITHER if tile.d8[p] else DITHER - target
                if not -2048 <= err <= 2047:
                    raise ValueError(f"directed error {target} does not fit 12 bits")
            else:
                errors = self.element_errors.get(c)
                total = (code - tile.x8[p] - 32768 + self.offsets.get(c, 0)) * LSB_SCALE
                for i in range(ELEMENTS):
                    if (sel >> i) & 1:
                        total += UNIT_LSB * LSB_SCALE
                        if errors:
                            total += errors[ELEMENTS * p + i]
                amplitude = self.noise.get(c, 0)
                total += (draws[p] * amplitude) >> 16
                err = clamp((total + LSB_SCALE // 2) // LSB_SCALE, -2048, 2047)
            word |= (err & 0xFFF) << (12 * p)
        return word


class Steering:
    """Directed errors of one phase that steer every element's counted sum onto a goal.

    goals[v] is the sum since reset that each element of the phase should reach in the
    channel's visit v (the last goal holds for later visits). A counted cycle adds the
    goal minus the element's sum so far, as far as an error reaches, so the sum sits on
    the goal after the element's first cycle. In the first push_copies copies of the
    visits listed in pushed, cycles with dither sign 0 steer to the goal plus PUSH and
    cycles with sign 1 add -PUSH, so the sum is back on the goal after each sign 1 cycle.
    The rest of the visit steers to the goal, so every element ends on it whatever the
    sign of its last pushed cycle. With the goal at -1, one step below zero, a single
    sign 1 cycle that the correlator does not count leaves the sum at 63 or above and the
    weight one step higher.

    The tile's calibration copy names the element of each word. With obs_valid held high,
    the first copies of a visit are exactly its counted cycles.
    """

    def __init__(self, goals, pushed=(), visit_length=256, push_copies=192):
        self.goals = goals
        self.pushed = set(pushed)
        self.visit_length = visit_length
        self.push_copies = push_copies
        self.sums = [0] * ELEMENTS
        self.visit = -1
        self.copies = 0

    def decided(self, tile, p, top):
        """The dither-decided element and dither sign of a counted copy, else None."""
        word = tile.cal_copy
        if not word or not (word >> 64) & 1:
            return None
        starts = [e for e in top.correlator.events if e[0] == "start" and e[2] == tile.tile_id]
        if len(starts) - 1 != self.visit:
            self.visit = len(starts) - 1
            self.copies = 0
        self.copies += 1
        decided = (word >> (ELEMENTS * p)) & 0x7FFF
        if not decided or self.copies > self.visit_length:
            return None
        return decided.bit_length() - 1, (word >> (60 + p)) & 1

    def steer(self, i, goal):
        term = clamp(goal - self.sums[i], NEGATIVE_ERROR, DIRECTED_ERROR)
        self.sums[i] += term
        return term

    def error(self, tile, p, top):
        found = self.decided(tile, p, top)
        if found is None:
            return 0
        i, d = found
        goal = self.goals[min(self.visit, len(self.goals) - 1)]
        if self.visit in self.pushed and self.copies <= self.push_copies:
            if d:
                goal = self.sums[i] - PUSH
            else:
                goal += PUSH
        return self.steer(i, goal)


# Errors on and next to the usable limits, by the goal of the element's sum and the
# dither sign. With the sum at -1, one below a weight step, the weight moves if an
# unusable error with a positive term is counted or a usable one with a negative term
# is lost. With the sum at 0 the other two kinds move it.
LIMIT_PROBES = {
    (-1, 0): (-1920, 2046),
    (-1, 1): (1919, -2047),
    (0, 0): (-1919, 2047),
    (0, 1): (1918, -2048),
}


class LimitProbes(Steering):
    """Directed errors of one phase that put errors on and next to the usable limits.

    In the probed visit even elements are steered to a sum of -1 and odd ones to 0. In
    its first probe_copies copies, a cycle whose element sits on its goal returns the next
    value of LIMIT_PROBES for the goal and the dither sign, usable and unusable in turn,
    and every other cycle steers. A usable probe moves the sum off the goal, and the
    rest of the visit steers it back, so a limit that a correlator moves by one leaves a
    weight one step away from its goal. Every other word gets the E given as other.
    """

    def __init__(self, probed_visit, other, probe_copies=160, visit_length=256):
        super().__init__([0], visit_length=visit_length)
        self.probed_visit = probed_visit
        self.other = other
        self.probe_copies = probe_copies
        self.turns = {key: 0 for key in LIMIT_PROBES}

    @staticmethod
    def goal(i):
        return -1 if i % 2 == 0 else 0

    def error(self, tile, p, top):
        found = self.decided(tile, p, top)
        if found is None or self.visit != self.probed_visit:
            return self.other
        i, d = found
        goal = self.goal(i)
        if self.copies > self.probe_copies or self.sums[i] != goal:
            return self.steer(i, goal)
        key = (goal, d)
        err = LIMIT_PROBES[key][self.turns[key] % 2]
        self.turns[key] += 1
        self.sums[i] += counted_term(d, err)

        # the receiver turns E back into this error
        return err + DITHER if d else DITHER - err


def random_errors(rng, spread_lsb):
    spread = int(spread_lsb * LSB_SCALE)
    return [rng.randint(-spread, spread) for _ in range(WEIGHTS)]


# Runs


class Run:
    def __init__(self, name, description, cycles, seed):
        self.name = name
        self.description = description
        self.cycles = cycles
        self.rng = random.Random(seed)
        self.ring = RingProgram(random.Random(seed + 1))
        self.reset_low = [(1, 1)]
        self.signal = ToneSignal(random.Random(seed + 2), [24000] * CHANNELS)
        self.receiver = Receiver(random.Random(seed + 3))
        self.obs_valid = lambda n: 1
        self.overrides = {}
        self.watch = {}
        self.monitors = []
        self.checks = []
        self.notes = []

    def release_core(self, cycle):
        """Holds rst_n low from cycle 1 and raises it in the given cycle."""
        self.reset_low = [(1, cycle - 1)]
        return cycle + 6

    def pulse_core_reset(self, first, last):
        self.reset_low.append((first, last))
        return last + 7

    def rst_n(self, n):
        for first, last in self.reset_low:
            if first <= n <= last:
                return 0
        return 1

    def samples(self, n):
        samples = self.signal(n)
        if n in self.overrides:
            samples = self.overrides[n](samples)
        return samples

    def ring_lines(self):
        count = self.cycles * CLK_PERIOD_PS // RING_PERIOD_PS + 2
        return self.ring.lines(count)


class Result:
    def __init__(self, run):
        self.run = run
        self.core_lines = []
        self.ring_lines = []
        self.sim = None
        self.live_history = []
        self.accepted = []
        self.weight_compares = 0
        self.landed = []
        self.failures = []


def simulate(run, mask=True):
    sim = Simulation(mask)
    ring_inputs = run.ring_lines()
    pending = {}
    compare_at = {}
    events_seen = 0
    result = Result(run)

    for n in range(1, run.cycles + 1):
        sim.advance_ring(ring_inputs, CLK_PERIOD_PS * n)
        dac, obs_chan, live = sim.outputs()
        top = sim.top
        if n in run.watch:
            run.watch[n](top)

        observed = None
        if obs_chan is not None and top.tiles[obs_chan].live is not None:
            observed = run.receiver.word(n, top, obs_chan)
            pending[n + OBS_DELAY] = (observed, run.receiver.measured(obs_chan))
        for monitor in run.monitors:
            monitor(n, top, observed)

        rst_n = run.rst_n(n)
        samples = run.samples(n)
        obs_err, measured = pending.pop(n, (None, False))
        obs_valid = int(run.obs_valid(n) and measured) if obs_err is not None else 0
        if obs_err is None:
            obs_err = 0

        result.core_lines.append((rst_n, samples, obs_valid, obs_err, dac, obs_chan, live))
        result.live_history.append(live)
        sim.clock(ring_inputs, rst_n, samples, obs_valid, obs_err)
        result.accepted.append([v for v in top.feed_valid])

        # a visit's weights have landed in the tile a few cycles after its end
        events = top.correlator.events
        for event in events[events_seen:]:
            if event[0] == "end":
                compare_at[event[1] + 6] = event[2]
        events_seen = len(events)
        if n in compare_at and top.correlator.state != "clear":
            c = compare_at.pop(n)
            compare_channel_weights(result, top, c)
            result.landed.append(ChannelState(n, top, c))

    sim.advance_ring(ring_inputs, float("inf"))
    result.ring_lines = list(zip(ring_inputs, sim.ring_so))
    result.sim = sim
    return result


# Checks shared by the runs


def visits(result):
    """(start cycle, channel, end cycle, full) of every visit that ended."""
    events = result.sim.top.correlator.events
    found = []
    start = {}
    for event in events:
        if event[0] == "start":
            start = {"cycle": event[1], "chan": event[2]}
        elif event[0] == "end":
            found.append((start["cycle"], event[2], event[1], bool(event[3])))
    return found


def obs_chan_changes(result):
    """Cycles in which obs_chan changes at the port."""
    chans = [line[5] for line in result.core_lines]
    return [n for n in range(2, len(chans) + 1)
            if None not in chans[n - 2:n] and chans[n - 1] != chans[n - 2]]


def sram_weight(correlator, c, k):
    word = correlator.wgt[k // SLOTS].words[SLOTS * c + k % SLOTS]
    return None if word is None else sign_extend(word, 24)


def sram_accumulator(correlator, c, k):
    return correlator.acc[k // SLOTS].words[SLOTS * c + k % SLOTS]


def kept_sums(correlator, c):
    """The channel's accumulator words as signed 40-bit sums."""
    return [sign_extend(sram_accumulator(correlator, c, k), 40) for k in range(WEIGHTS)]


def expect_steps(state, totals, what):
    """Weights and words of a channel whose visits from zero added totals[k] in all.

    Every closing pass keeps the low 16 bits, so weight k is floor(totals[k] / 2^16)
    and its word keeps totals[k] mod 2^16, as long as no weight saturates.
    """
    for k in range(WEIGHTS):
        expected = (totals[k] >> 16, totals[k] % (1 << 16))
        found = (state.tile_weights[k], state.words[k])
        if found != expected or state.memory_weights[k] != expected[0]:
            raise AssertionError(f"channel {state.channel} element {k} in cycle "
                                 f"{state.cycle}: {what} {totals[k]}, weight and word "
                                 f"{found}, expected {expected}")
    return [totals[k] >> 16 for k in range(WEIGHTS)]


def expect_directed_steps(state, counts, targets):
    """With the directed pattern every counted dither-decided cycle adds the phase's E."""
    totals = [targets[k // ELEMENTS] * counts[k] for k in range(WEIGHTS)]
    return expect_steps(state, totals, "n_k E")


class CopyLog:
    """Every valid calibration copy of a channel, with the error the receiver returns for it.

    With obs_valid held high the correlator counts every valid copy of the visited tile
    until its count ends, so the first copies shown after a visit starts are exactly its
    counted cycles. The log also keeps the dither-decided elements that the stage 7 mask
    dropped from each copy's word.
    """

    def __init__(self, channel):
        self.channel = channel
        self.copies = []

    def __call__(self, n, top, observed):
        tile = top.tiles[self.channel]
        word = tile.cal_copy
        if not word or not (word >> 64) & 1:
            return
        if top.obs_chan != self.channel:
            raise AssertionError(f"cycle {n}: copy of channel {self.channel} while "
                                 f"channel {top.obs_chan} is observed")
        dropped = sum(1 for bits in tile.dropped8 if bits)
        self.copies.append((n, word, observed, dropped))

    def select(self, after, count):
        chosen = [copy for copy in self.copies if copy[0] > after][:count]
        if len(chosen) < count:
            raise AssertionError(f"{len(chosen)} copies of channel {self.channel} after cycle "
                                 f"{after}, {count} counted")
        return chosen

    def counts(self, after, count):
        """Dither-decided cycles per element, and the elements dropped, in count copies."""
        totals = [0] * WEIGHTS
        dropped = 0
        for _, word, _, lost in self.select(after, count):
            for k in range(WEIGHTS):
                totals[k] += (word >> k) & 1
            dropped += lost
        return totals, dropped

    def sums(self, after, count, rule=None):
        """Per element, the terms that the correlator adds over count counted copies."""
        rule = rule or counted_term
        totals = [0] * WEIGHTS
        for _, word, errors, _ in self.select(after, count):
            for p in range(LANES):
                err = sign_extend(errors >> (12 * p), 12)
                d = (word >> (60 + p)) & 1
                for i in range(ELEMENTS):
                    k = ELEMENTS * p + i
                    if (word >> k) & 1:
                        totals[k] += rule(d, err)
        return totals


class ChannelState:
    """A channel's weights in the tile and in memory, and its accumulator words."""

    def __init__(self, cycle, top, c):
        correlator = top.correlator
        self.cycle = cycle
        self.channel = c
        self.tile_weights = list(top.tiles[c].weights)
        self.memory_weights = [sram_weight(correlator, c, k) for k in range(WEIGHTS)]
        self.words = [sram_accumulator(correlator, c, k) for k in range(WEIGHTS)]


def compare_channel_weights(result, top, c):
    tile = top.tiles[c]
    for k in range(WEIGHTS):
        if tile.weights[k] != sram_weight(top.correlator, c, k):
            result.failures.append(f"cycle {top.cycle}: channel {c} weight {k} is "
                                   f"{tile.weights[k]} in the tile and "
                                   f"{sram_weight(top.correlator, c, k)} in memory")
            return
    result.weight_compares += 1


def early_message(result):
    early = [e for e in result.sim.top.correlator.events if e[0] == "early"]
    if not early:
        raise AssertionError("no visit ended early")
    cycle, channel, counted = early[0][1:]
    end = next(v[2] for v in visits(result) if v[2] > cycle)
    return (f"visit of channel {channel} ended early in cycle {cycle} after {counted} "
            f"counted cycles, closing pass done in cycle {end}")


def expect_settle_stop(result, c, stop):
    """A visit whose channel stops in settling starts as usual and ends in its first cycle.

    stop is the first cycle in which the channel is muted or calibration no longer runs.
    """
    events = result.sim.top.correlator.events
    picks = [e[1] for e in events if e[0] == "pick" and e[2] == c and e[1] < stop]
    if not picks:
        raise AssertionError(f"channel {c} not picked before cycle {stop}")
    pick = picks[-1]
    start = pick + SETTLE_CYCLES + 1
    if not pick < stop < start:
        raise AssertionError(f"channel {c} picked in cycle {pick}, stop in cycle {stop} is "
                             f"not in its settling")
    if ("start", start, c) not in events or ("early", start, c, 0) not in events:
        raise AssertionError(f"channel {c}: no visit from cycle {start} that ends in its "
                             f"first cycle: {[e for e in events if pick <= e[1] <= start]}")
    return (f"channel {c} picked in cycle {pick}, stopped in settling cycle {stop - pick}, "
            f"visit from cycle {start} ended early in its first cycle")


def expect_early_step(result, c, log):
    """A visit from empty words that ended early steps its weights like a complete one.

    Each weight moves by floor(S / 2^16) and each word keeps S mod 2^16, where S is the
    element's sum over the counted cycles before the early end. A negative sum therefore
    leaves a negative weight and a word below 2^16.
    """
    early = [e for e in result.sim.top.correlator.events if e[0] == "early" and e[2] == c]
    if not early:
        raise AssertionError(f"no early end of channel {c}")
    state = next(state for state in result.landed if state.channel == c)
    totals = log.sums(0, early[0][3])
    steps = expect_steps(state, totals, "S")
    moved = sum(1 for step in steps if step)
    if not moved:
        raise AssertionError(f"no weight of channel {c} stepped at the early end: {totals}")
    negative = sum(1 for total in totals if total < 0)
    return (f"channel {c}: {sum(1 for total in totals if total)} partial sums, "
            f"{negative} negative, {moved} weights stepped in the closing pass, every "
            f"weight and word as floor(S / 2^16) and S mod 2^16 give")


def fill_latency_marker(run, accept_cycle):
    """0x7fff on every lane in the first accepted cycle, then 12 cycles within +/-8192."""

    def marker(samples):
        return [[0x7FFF] * LANES for _ in range(CHANNELS)]

    def quiet(samples):
        return [[clamp(s // 4, -8192, 8192) for s in lane] for lane in samples]

    run.overrides[accept_cycle] = marker
    for n in range(accept_cycle + 1, accept_cycle + 13):
        run.overrides[n] = quiet


def expect_first_accept(result, cycle, channels):
    for c in channels:
        first = next((n for n, valid in enumerate(result.accepted, 1) if valid[c]), None)
        if first != cycle:
            raise AssertionError(f"channel {c} first accepts in cycle {first}, expected {cycle}")
    return f"samples first accepted in cycle {cycle}"


# Run definitions

ALL_ON = [0] * CHANNELS
ALL_OFF = [1] * CHANNELS


def mutes_except(*unmuted):
    return [0 if c in unmuted else 1 for c in range(CHANNELS)]


def workload():
    run = Run("workload", "All channels unmuted, calibration on (step_size 0), sustained full "
              "load. The latency marker 0x7fff is on every lane in the first accepted cycle. "
              "The receiver returns large wrong errors for the first 32 words after each "
              "change of obs_chan.", 3600, 101)
    run.signal = ToneSignal(random.Random(1011), [30000, 26000, 32000, 20000, 28000, 24000,
                                                  31000, 22000])
    update = run.ring.write(3, ALL_ON, cal_enable=1)
    accept = run.release_core(update_cycle(update) + 1)
    fill_latency_marker(run, accept)
    run.receiver = Receiver(random.Random(1013),
                            {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)}, switching="wrong")
    run.notes.append(f"latency marker in cycle {accept}")

    def check(result):
        messages = [expect_first_accept(result, accept, range(CHANNELS))]
        tail = result.live_history[-2000:]
        if any(live != 0xFF for live in tail):
            raise AssertionError("a channel is not live in the last 2000 cycles")
        messages.append("every channel live in the last 2000 cycles")
        visited = [v[1] for v in visits(result)]
        if visited[:8] != list(range(8)):
            raise AssertionError(f"visit order {visited}")
        messages.append(f"{len(visited)} full visits, channels {visited}")
        return messages

    run.checks.append(check)
    return run


def idle():
    run = Run("idle", "All channels muted and calibration off; samples and obs_valid keep "
              "toggling and are dropped.", 1000, 202)
    run.ring.write(3, ALL_OFF, cal_enable=0)
    run.release_core(20)
    run.receiver = Receiver(random.Random(2023),
                            {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)})

    def check(result):
        if any(live for live in result.live_history[3:]):
            raise AssertionError("a muted channel went live")
        if result.sim.top.correlator.events:
            raise AssertionError("the correlator visited with calibration off")
        return ["no channel live, no visit"]

    run.checks.append(check)
    return run


def partial():
    run = Run("partial", "Channels 2 and 5 unmuted with calibration on (step_size 0), the "
              "others muted; obs_valid drops in short bursts. The receiver returns large "
              "wrong errors for the first 32 words after each change of obs_chan.", 2240, 303)
    run.ring.write(3, mutes_except(2, 5), cal_enable=1)
    run.release_core(152)
    late_step = run.ring.write(100, mutes_except(2, 5), cal_enable=1, step_size=3)
    run.receiver = Receiver(random.Random(3033),
                            {c: random_errors(run.rng, 3.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)}, switching="wrong")
    run.obs_valid = lambda n: 0 if (n // 37) % 9 == 4 else 1
    run.notes.append(f"step_size 3 written with calibration running at ring edge {late_step}, "
                     "without effect on the visits")

    def check(result):
        visited = [v[1] for v in visits(result)]
        if visited[:4] != [2, 5, 2, 5]:
            raise AssertionError(f"visit order {visited}")
        lengths = {e[3] for e in result.sim.top.correlator.events if e[0] == "full"}
        if lengths != {256}:
            raise AssertionError(f"visit lengths {lengths}")
        return [f"visits of channels {visited}, every one 256 counted cycles"]

    run.checks.append(check)
    return run


FILL_DELAYS = list(range(1, 11))
FILL_FIRST_EDGE = 108
FILL_EDGES = 16
FILL_MUTES = [1, 0, 1, 0, 1, 0, 1, 0]
FEEDER_DELAY = 7


class MuteLog:
    """Per cycle, the feeders' sample_valid and every tile's ch_muted."""

    def __init__(self):
        self.valid = {}
        self.muted = {}

    def __call__(self, n, top, observed):
        self.valid[n] = list(top.feed_valid)
        self.muted[n] = [tile.ch_muted for tile in top.tiles]

    def fill_delays(self, channel, resets):
        """For each core reset, ch_muted's rise after the feeder's first valid cycle."""
        delays = []
        for release in resets:
            first = next(n for n in sorted(self.valid) if n > release and self.valid[n][channel])
            rise = next(n for n in sorted(self.muted) if n > first and self.muted[n][channel])
            delays.append(rise - first)
        return delays

    def shortest_mute(self, channel):
        """Fewest cycles from a fall of ch_muted to its next rise."""
        cycles = sorted(self.muted)
        fall = None
        shortest = None
        for previous, n in zip(cycles, cycles[1:]):
            before = self.muted[previous][channel]
            now = self.muted[n][channel]
            if before and not now:
                fall = n
            elif now and not before and fall is not None:
                if shortest is None or n - fall < shortest:
                    shortest = n - fall
        return shortest


def mute():
    run = Run("mute", "Counter samples. Channels are muted and unmuted in mid-traffic by "
              "ring updates at several edges, with calibration on. Then calibration is off "
              "and the core is reset ten times, each released so that a mute of channels "
              "0, 2, 4 and 6 reaches ch_muted 1 to 10 cycles after their feeders first mark "
              "a sample valid, while the pipeline is still filling. One shift and a second "
              "update later the ring unmutes them again and mutes channels 1, 3, 5 and 7, "
              "which the update before had unmuted, the shortest mute after an unmute "
              "that the ring allows.", 2460, 404)
    run.signal = CounterSignal()
    run.ring.write(3, ALL_ON, cal_enable=1)
    run.release_core(152)
    updates = []
    updates.append(run.ring.write(30, [0, 1, 0, 0, 0, 0, 1, 0], cal_enable=1))
    updates.append(run.ring.write(45, [0, 0, 1, 1, 0, 0, 1, 0], cal_enable=1))
    updates.append(run.ring.write(61, [0, 0, 0, 1, 0, 0, 0, 1], cal_enable=1))
    updates.append(run.ring.write(76, [0, 0, 0, 0, 1, 0, 0, 0], cal_enable=1))
    updates.append(run.ring.write(92, ALL_ON, cal_enable=1))
    run.receiver = Receiver(random.Random(4043),
                            {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)})
    cycles = [update_cycle(k) for k in updates]
    run.notes.append("ch_muted changes in cycles " + ", ".join(str(c) for c in cycles))

    # Mutes into a filling pipeline. A shift moves every mute bit one tile on, so the
    # even pattern becomes the odd one. The top's bits stay 0 because tile 3 is 0 in it.
    releases = []
    for index, delay in enumerate(FILL_DELAYS):
        mute_edge = run.ring.write(FILL_FIRST_EDGE + FILL_EDGES * index, FILL_MUTES)
        run.ring.poke(mute_edge + 1, 0, 1, 0)
        run.ring.poke(mute_edge + 2, run.ring.rng.randrange(2), 0, 1)
        release = update_cycle(mute_edge) - delay - FEEDER_DELAY
        run.pulse_core_reset(release - 2, release - 1)
        releases.append(release)
    run.notes.append("rst_n rises in cycles " + ", ".join(str(n) for n in releases))
    log = MuteLog()
    run.monitors.append(log)

    def check(result):
        live_after = result.live_history[cycles[-1] + 8]
        if live_after != 0xFF:
            raise AssertionError("not every channel is live after the last unmute")
        delays = {c: log.fill_delays(c, releases) for c in (0, 2, 4, 6)}
        for c, found in delays.items():
            if found != FILL_DELAYS:
                raise AssertionError(f"channel {c}: mutes {found} cycles after the first "
                                     f"valid sample, expected {FILL_DELAYS}")
        shortest = [log.shortest_mute(c) for c in (1, 3, 5, 7)]
        if max(shortest) > 19:
            raise AssertionError(f"shortest unmuted spans of channels 1, 3, 5, 7: {shortest}")
        return ["every channel live again after the last unmute",
                "channels 0, 2, 4, 6 muted " + ", ".join(str(j) for j in delays[0]) +
                " cycles after the feeder's first valid sample",
                "channels 1, 3, 5, 7 muted again " + ", ".join(str(j) for j in shortest) +
                " cycles after an unmute"]

    run.checks.append(check)
    return run


def core_reset():
    run = Run("core_reset", "Channels 3 and 5 run with calibration, so channel 3 gets "
              "weights. Channel 3 is muted, the others unmuted, and rst_n is pulsed low for "
              "two cycles in mid-traffic during a visit of channel 5. Channel 3 is unmuted "
              "afterwards and must restart from reset. A second pulse ends just as a mute of "
              "channel 6 crosses, so channel 6 accepts one sample after release and is then "
              "muted. That sample must still reach dac_elem.", 1350, 505)
    run.ring.write(3, mutes_except(3, 5), cal_enable=1)
    run.release_core(152)
    mute_update = run.ring.write(76, mutes_except(0, 1, 2, 4, 5, 6, 7), cal_enable=1)
    accept = run.pulse_core_reset(900, 901)
    unmute_update = run.ring.write(105, ALL_ON, cal_enable=1)

    # The lane clock must stay on for the sample accepted in the first cycle after release,
    # although the mute of channel 6 has already reached its synchronizer.
    late_mute_update = run.ring.write(119, mutes_except(0, 1, 2, 3, 4, 5, 7), cal_enable=1)
    late_accept = run.pulse_core_reset(1191, 1192)
    run.receiver = Receiver(random.Random(5053),
                            {c: random_errors(run.rng, 60.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)})
    run.notes.append(f"channel 3 muted from cycle {update_cycle(mute_update)}, rst_n low in "
                     f"cycles 900 and 901, first accepted cycle {accept}, channel 3 "
                     f"unmuted from cycle {update_cycle(unmute_update)}")
    run.notes.append(f"rst_n low again in cycles 1191 and 1192, channel 6 muted from cycle "
                     f"{update_cycle(late_mute_update)}, its one sample accepted in cycle "
                     f"{late_accept}")
    weights_before = {}

    def probe(top):
        weights_before["tile3"] = list(top.tiles[3].weights)

    run.watch[899] = probe

    def check(result):
        if not any(weights_before["tile3"]):
            raise AssertionError("channel 3 had no weights before the reset")
        accepted_after = [n for n, valid in enumerate(result.accepted, 1) if n > 901 and valid[0]]
        if accepted_after[0] != accept:
            raise AssertionError(f"first accepted cycle {accepted_after[0]}, expected {accept}")
        if any(result.sim.top.tiles[3].weights):
            raise AssertionError("channel 3 kept weights through the core reset")
        events = [e for e in result.sim.top.correlator.events if e[1] < 900]
        if events[-1][0] != "start" or events[-1][2] != 5:
            raise AssertionError(f"the reset does not meet a counting visit of channel 5: "
                                 f"{events[-3:]}")
        late = [n for n, valid in enumerate(result.accepted, 1) if n > 1192 and valid[6]]
        if late != [late_accept]:
            raise AssertionError(f"channel 6 accepts in cycles {late} after the second reset, "
                                 f"expected only {late_accept}")
        shown = [n for n, live in enumerate(result.live_history, 1)
                 if n > late_accept and live is not None and (live >> 6) & 1]
        if not shown:
            raise AssertionError("channel 6's last sample never reaches dac_elem")
        visited = visits(result)
        return [f"channel 3 had {sum(1 for w in weights_before['tile3'] if w)} nonzero "
                f"weights before the reset", f"first accepted cycle after release {accept}",
                f"channel 6 accepts one sample in cycle {late_accept} and shows it in cycle "
                f"{shown[0]}",
                "visits " + ", ".join(f"{v[1]}@{v[0]}" for v in visited)]

    run.checks.append(check)
    return run


SWEEP = 2 * SLOTS
CLOSING = SWEEP + 1
FULL_VISIT = 256
FIRST_COUNTED = 19
LEFT_OUT_BOUND = 512
RING_RESET_EDGE = 43


def visit_end(start, stop):
    """Last closing cycle of a visit from cycle start whose counting stops in its cycle stop."""
    return start + -(-stop // SWEEP) * SWEEP + CLOSING - 1


def port_chans(result, first, last):
    """The values of obs_chan at the port in cycles first to last."""
    return {line[5] for line in result.core_lines[first - 1:last]}


def ring_reset():
    run = Run("ring_reset", "The core leaves reset with every channel muted, and the ring then "
              "unmutes all of them with calibration on. The ring reset is asserted for two "
              "ring cycles during the visit of channel 0, with shifts and updates that must "
              "be ignored, and the ring is written again from the first edge after release, "
              "with channels 0, 1 and 2 unmuted. The receiver returns every word of channel "
              "1 with obs_valid low, so its visit counts nothing and ends early in its cycle "
              "512 (step_size 0). Channel 2 and then channel 0 are visited after it.",
              1620, 606)
    run.ring.write(3, ALL_ON, cal_enable=1)
    run.release_core(20)
    reset_edge = RING_RESET_EDGE
    run.ring.reset(reset_edge, reset_edge + 1)
    run.ring.poke(reset_edge, 1, 1, 0)
    run.ring.poke(reset_edge + 1, 0, 1, 1)
    run.ring.poke(reset_edge + 2, 1, 1, 0)
    run.ring.poke(reset_edge + 3, 1, 0, 1)
    run.ring.write(reset_edge + 4, mutes_except(0, 1, 2), cal_enable=1)
    run.receiver = Receiver(random.Random(6063),
                            {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)}, left_out=[1])
    run.notes.append(f"ring_rst_n low at ring edges {reset_edge} and {reset_edge + 1}, mutes "
                     f"reach ch_muted in cycle {update_cycle(reset_edge)}")
    log = CopyLog(0)
    run.monitors.append(log)

    def check(result):
        visited = visits(result)
        first = visited[0]
        if first[1] != 0 or first[3]:
            raise AssertionError(f"first visit {first} did not end early")
        if visited[1][1] != 1:
            raise AssertionError("the visit after the ring reset is not of channel 1")

        # The bound ends channel 1's visit in its cycle 512, and the sweep then finishes
        # its pass and runs the closing pass. The next pick is in the cycle after it.
        events = result.sim.top.correlator.events
        start = visited[1][0]
        early = start + LEFT_OUT_BOUND - 1
        end = visit_end(start, LEFT_OUT_BOUND)
        stops = [e for e in events if e[2] == 1 and e[0] in ("early", "full")]
        if stops != [("early", early, 1, 0)]:
            raise AssertionError(f"channel 1's visit from cycle {start} does not end early "
                                 f"in cycle {early} with nothing counted: {stops}")
        if visited[1][2] != end:
            raise AssertionError(f"channel 1's closing pass ends in cycle {visited[1][2]}, "
                                 f"expected {end}")
        top = result.sim.top
        if any(top.tiles[1].weights) or any(kept_sums(top.correlator, 1)):
            raise AssertionError("channel 1 weights or accumulators moved")

        # channel 2 in full, then channel 0
        second_start = end + SETTLE_CYCLES + 2
        second = (second_start, 2, visit_end(second_start, FULL_VISIT + FIRST_COUNTED - 1), True)
        if visited[2] != second:
            raise AssertionError(f"visit after channel 1 {visited[2]}, expected {second}")
        restart = second[2] + SETTLE_CYCLES + 2
        if ("start", restart, 0) not in events:
            raise AssertionError(f"no visit of channel 0 from cycle {restart}")
        seen = [port_chans(result, start - SETTLE_CYCLES + 1, end + 2),
                port_chans(result, end + 3, second[2] + 2),
                port_chans(result, second[2] + 3, len(result.core_lines))]
        if seen != [{1}, {2}, {0}]:
            raise AssertionError(f"obs_chan {seen} in the visits of channels 1, 2 and 0")
        return [early_message(result), expect_early_step(result, 0, log),
                f"next visit channel 1 from cycle {start}, nothing counted, ended early in "
                f"cycle {early} and closed in cycle {end}",
                f"channel 2 visited in full from cycle {second[0]}, channel 0 from cycle "
                f"{restart}, obs_chan 1, 2 and 0 in turn"]

    run.checks.append(check)
    return run


END_MUTE_EDGES_FROM = 1000


class OtherCodeLog:
    """Stage 7 samples of one lane with dither sign 1 whose other code is -1 before the
    residue's carry: (cycle, kept) for each, read from the model before the clk edge."""

    def __init__(self, channel, lane):
        self.channel = channel
        self.lane = lane
        self.samples = []

    def __call__(self, n, top, observed):
        unit = top.tiles[self.channel]
        p = self.lane
        if not unit.v6 or not unit.decided6[p] or not unit.d6[p]:
            return
        lsb = unit.lsb6[p]
        correction = unit.correction6[p]
        weight = unit.decided_weight6[p]
        other = lsb - OTHER_LSB_OFFSET + ((correction + weight) >> 8)
        if other == -1:
            kept = decided_kept(lsb, correction, weight, 1, unit.lanes[p].q)
            self.samples.append((n, kept))


def end_mute():
    run = Run("end_mute", "Channels 0 and 1 unmuted with calibration on. Channel 0 is "
              "muted after about 100 counted cycles of its visit, then unmuted during the "
              "visit of channel 1 and visited in full. It is muted again in the closing "
              "pass of that visit, so its weights are written while it is muted. One shift "
              "and a second update later channel 1 is muted too, while it settles for its "
              "next visit, which starts and ends in its first cycle. Three shifts and an "
              "update later channels 0, 1 and 4 to 7 are unmuted, within the first pass of "
              "that visit. Counting must not resume, so the visit still ends after its "
              "closing pass and leaves channel 1's weights as they were, and channel 4 is "
              "visited next. Lane 0 of channel 0 rests on a boundary in the channel's first "
              "visit, and its errors steer every element's sum to -1, one step below zero. "
              "In the second visit the lane sits 64 below the upper boundaries with a break "
              "every 8 cycles, and the errors push the sums as in the switch run, so a "
              "sample with dither sign 1 that stage 7 wrongly drops leaves a weight at 0.",
              1650, 707)
    lanes = {(0, 0): [(1, [boundary_sample(12)])]}
    resting = LaneSchedule(random.Random(7079), run.signal, lanes)
    run.signal = EdgeBreaks(random.Random(7081), resting, 0, 0, END_MUTE_EDGES_FROM)
    run.ring.write(3, mutes_except(0, 1), cal_enable=1)
    run.release_core(152)
    mute_update = run.ring.write(48, mutes_except(1), cal_enable=1)
    unmute_update = run.ring.write(85, mutes_except(0, 1), cal_enable=1)
    closing_mute = run.ring.write(141, mutes_except(1), cal_enable=1)

    # The shift moves tile 0's mute into tile 1 and keeps cal_enable at tile 3's 1.
    run.ring.poke(closing_mute + 1, 1, 1, 0)
    settle_mute = closing_mute + 2
    run.ring.poke(settle_mute, run.ring.rng.randrange(2), 0, 1)

    # After three more shifts cal_enable holds the 1 written into tile 0, tiles 2 and 3
    # hold 1s, and tiles 0, 1 and 4 to 7 hold 0s.
    for offset, bit in enumerate([1, 0, 0], 3):
        run.ring.poke(closing_mute + offset, bit, 1, 0)
    pass_unmute = closing_mute + 6
    run.ring.poke(pass_unmute, run.ring.rng.randrange(2), 0, 1)

    errors = {c: random_errors(run.rng, 40.0) for c in range(CHANNELS)}
    steered = Steering([-1], pushed=[1])
    run.receiver = Receiver(random.Random(7073), errors, {c: 128 for c in range(CHANNELS)},
                            {0: [steered, DIRECTED_ERROR, NEGATIVE_ERROR, DIRECTED_ERROR]})
    run.notes.append(f"channel 0 muted from cycle {update_cycle(mute_update)}, unmuted from "
                     f"cycle {update_cycle(unmute_update)}, muted from cycle "
                     f"{update_cycle(closing_mute)} and unmuted from cycle "
                     f"{update_cycle(pass_unmute)}; channel 1 muted from cycle "
                     f"{update_cycle(settle_mute)} and unmuted from cycle "
                     f"{update_cycle(pass_unmute)}")
    run.notes.append(f"Channel 0 lane 0 rests on the boundary of segment 12 until cycle "
                     f"{END_MUTE_EDGES_FROM - 1}. From then on it sits at "
                     f"{', '.join(str(x) for x in LOW_EDGES)}, except that every "
                     f"{BREAK_PERIOD} cycles it takes {boundary_sample(1)}, on the boundary "
                     f"of segment 1, and then {UNDECIDED_SAMPLE}, which has no decided "
                     f"element.")
    log = CopyLog(0)
    other_codes = OtherCodeLog(0, 0)
    run.monitors += [log, other_codes]

    def check(result):
        visited = visits(result)
        events = result.sim.top.correlator.events
        early = [e for e in events if e[0] == "early"]
        if not early or early[0][2] != 0:
            raise AssertionError("no early end of channel 0")
        if [v[1] for v in visited[:3]] != [0, 1, 0] or visited[0][3] or not visited[2][3]:
            raise AssertionError(f"visits {visited}")
        gap = visited[1][0] - early[0][1]
        closing_start = visited[2][2] - 60
        if not closing_start < update_cycle(closing_mute) < visited[2][2]:
            raise AssertionError("the second mute does not fall in the closing pass")
        if visited[3][1] != 1 or visited[3][3]:
            raise AssertionError(f"visits {visited}")
        settled = expect_settle_stop(result, 1, update_cycle(settle_mute))
        states = [state for state in result.landed if state.channel == 1]
        before, after = states[-2], states[-1]
        if (before.tile_weights, before.words) != (after.tile_weights, after.words):
            raise AssertionError("the visit that ended in its first cycle changed channel 1")
        moved = sum(1 for w in after.tile_weights if w)

        # channel 1 unmuted within the first pass of its empty visit
        start, end = visited[3][0], visited[3][2]
        unmuted = update_cycle(pass_unmute)
        if not start < unmuted < start + 59:
            raise AssertionError(f"channel 1 unmuted in cycle {unmuted}, outside the first "
                                 f"pass of its visit from cycle {start}")
        if end != start + 120:
            raise AssertionError(f"the visit of channel 1 from cycle {start} ends in cycle "
                                 f"{end}, not after its first pass and the closing pass")
        picks = [e for e in events if e[0] == "pick" and e[1] > end]
        if not picks or picks[0][1:] != (end + 1, 4):
            raise AssertionError(f"picks after cycle {end}: {picks}")

        # channel 0 lane 0 after its pushed visit
        second = visited[2][0]
        totals = [a + b for a, b in zip(log.sums(0, early[0][3]), log.sums(second, 256))]
        state = [s for s in result.landed if s.channel == 0][1]
        steps = expect_steps(state, totals, "S")
        if steps[:ELEMENTS] != [-1] * ELEMENTS:
            raise AssertionError(f"channel 0 lane 0 weights {steps[:ELEMENTS]}")
        count_end = [e[1] for e in events if e[0] == "full"][1]
        edges = [kept for n, kept in other_codes.samples if second <= n <= count_end]
        kept = sum(edges)
        if kept < 20 or kept == len(edges):
            raise AssertionError(f"lane 0: {len(edges)} samples with the other code at -1 "
                                 f"before the carry, {kept} kept")
        return [f"channel 0 visit ended early in cycle {early[0][1]} after {early[0][3]} "
                f"counted cycles", expect_early_step(result, 0, log),
                f"channel 1 visit started {gap} cycles later",
                f"channel 0 visited in full from cycle {visited[2][0]}, muted in cycle "
                f"{update_cycle(closing_mute)} of its closing pass", settled,
                f"channel 1: {moved} nonzero weights and every word as before that visit",
                f"channel 1 unmuted in cycle {unmuted}, visit from cycle {start} still ends "
                f"in cycle {end}, channel 4 picked next",
                f"channel 0 lane 0: every weight -1 after the pushed visit, in which "
                f"{len(edges)} samples of dither sign 1 had the other code at -1 before "
                f"the carry and {kept} of them were kept"]

    run.checks.append(check)
    return run


def end_disable():
    run = Run("end_disable", "All channels unmuted. cal_enable is written to 0 during the "
              "visit of channel 0 and to 1 again later. One shift and a second update "
              "after that, cal_enable is 0 again while channel 1 settles, so its visit "
              "starts and ends in its first cycle with nothing counted. A last write turns "
              "calibration on for a full visit of channel 2.", 1450, 808)
    run.ring.write(3, ALL_ON, cal_enable=1)
    run.release_core(152)
    off_update = run.ring.write(45, ALL_ON, cal_enable=0)
    on_update = run.ring.write(85, ALL_ON, cal_enable=1)

    # The shift moves tile 3's 0 into cal_enable and cal_enable's 1 into step_size.
    run.ring.poke(on_update + 1, 0, 1, 0)
    settle_update = on_update + 2
    run.ring.poke(settle_update, run.ring.rng.randrange(2), 0, 1)
    last_update = run.ring.write(on_update + 3, ALL_ON, cal_enable=1)
    run.receiver = Receiver(random.Random(8083),
                            {c: random_errors(run.rng, 40.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)})
    run.notes.append(f"cal_enable written to 0 at ring edge {off_update}, to 1 at ring edge "
                     f"{on_update}, to 0 at {settle_update} and to 1 at {last_update}")
    log = CopyLog(0)
    running = {}
    run.monitors.append(log)
    run.monitors.append(lambda n, top, observed: running.__setitem__(n, top.cal_run))

    def check(result):
        visited = visits(result)
        if visited[0][1] != 0 or visited[0][3]:
            raise AssertionError(f"first visit {visited[0]} did not end early")
        if [v[1] for v in visited[1:3]] != [1, 2] or visited[1][3] or not visited[2][3]:
            raise AssertionError(f"visits after the enable {visited[1:]}")
        stop = next(n for n in sorted(running) if n > visited[1][0] - SETTLE_CYCLES
                    and not running[n])
        top = result.sim.top
        if any(top.tiles[1].weights) or any(kept_sums(top.correlator, 1)):
            raise AssertionError("channel 1 weights or accumulators moved")
        return [early_message(result), expect_early_step(result, 0, log),
                expect_settle_stop(result, 1, stop),
                "channel 1: weights and accumulators all 0",
                f"channel 2 visited in full from cycle {visited[2][0]}"]

    run.checks.append(check)
    return run


WEIGHT_STEP_SEGMENTS = {0: [4, 7, 9, 12], 1: [2, 5, 8, 11]}
WEIGHT_STEP_VISIT = 4096
LARGE_ERRORS = {3: 1500.0, 20: -1500.0, 37: 1000.0, 54: -1000.0}
FOLLOWED_LANE = 3
FOLLOWED_ELEMENT = 14
FOLLOWED = ELEMENTS * FOLLOWED_LANE + FOLLOWED_ELEMENT


def weight_step():
    run = Run("weight_step", "All channels unmuted, step_size 4, so a visit counts 4096 "
              "cycles. Channels 0 and 1 rest on segment boundaries, except lane 3 of "
              "channel 0, which moves between boundaries so that element 14 is its "
              "dither-decided element in every sample. Element 59, the last slot of "
              "memory pair 1, is thus counted in every cycle, also in the cycle of each "
              "dump of its word. Channel 0 is visited "
              "with the directed error pattern on every phase, 64 - E for dither sign 0 and "
              "E - 64 for dither sign 1 with E = 1982, so weight k steps by floor(n_k E / "
              "2^16) and its accumulator keeps (n_k E) mod 2^16, with n_k the counted cycles "
              "in which element k was dither-decided. Channel 1 is then visited with one "
              "element per phase 1000 or 1500 LSB off.", 8900, 909)
    followed = ElementSignal(RestingSignal(run.signal, WEIGHT_STEP_SEGMENTS), 0,
                             FOLLOWED_LANE, FOLLOWED_ELEMENT)
    run.signal = followed
    run.monitors.append(followed.watch)
    run.ring.write(3, ALL_ON, cal_enable=1, step_size=4)
    run.release_core(152)
    errors = {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)}
    for k, error in LARGE_ERRORS.items():
        errors[1][k] = int(error * LSB_SCALE)
    run.receiver = Receiver(random.Random(9093), errors, {c: 256 for c in range(CHANNELS)},
                            {0: [DIRECTED_ERROR] * LANES})
    log = CopyLog(0)
    run.monitors.append(log)

    def check(result):
        top = result.sim.top
        correlator = top.correlator
        visited = visits(result)
        if [v[1] for v in visited[:2]] != [0, 1] or not (visited[0][3] and visited[1][3]):
            raise AssertionError(f"visits {visited}")
        lengths = [e[3] for e in correlator.events if e[0] == "full"]
        if lengths[:2] != [WEIGHT_STEP_VISIT] * 2:
            raise AssertionError(f"visit lengths {lengths}")
        counts, dropped = log.counts(0, WEIGHT_STEP_VISIT)
        for p in range(LANES):
            if sum(counts[ELEMENTS * p:ELEMENTS * (p + 1)]) != WEIGHT_STEP_VISIT:
                raise AssertionError(f"lane {p} lacks a dither-decided element in some cycle")
        if dropped:
            raise AssertionError(f"{dropped} dither-decided elements dropped with zero weights")
        if counts[FOLLOWED] != WEIGHT_STEP_VISIT:
            raise AssertionError(f"element {FOLLOWED} decided in {counts[FOLLOWED]} counted "
                                 f"cycles")

        state = result.landed[0]
        steps = expect_directed_steps(state, counts, [DIRECTED_ERROR] * LANES)
        resting = counts[:ELEMENTS * FOLLOWED_LANE]
        large = {k: top.tiles[1].weights[k] for k in LARGE_ERRORS}
        for k, error in LARGE_ERRORS.items():
            if large[k] * error >= 0:
                raise AssertionError(f"channel 1 weights {large} against errors {LARGE_ERRORS}")
        return [f"channel 0: n_k from {min(resting)} to {max(resting)} on the resting "
                f"lanes, steps from {min(steps)} to {max(steps)}, every weight and "
                f"accumulator as the formula gives",
                f"channel 0: element {FOLLOWED} decided in every counted cycle, step "
                f"{steps[FOLLOWED]}",
                f"channel 1: weights {large} against the large errors",
                f"second visit ends in cycle {visited[1][2]}"]

    run.checks.append(check)
    return run


def ring_readback():
    run = Run("ring_readback", "The core leaves reset with every channel muted. The ring is "
              "then written with cal_enable 1 and step_size 1 in one update, captured and "
              "read back; the first visit counts 512 cycles. A second write turns "
              "calibration off with step_size 10 and is read back too.", 1300, 1010)
    run.release_core(20)
    first_mutes = mutes_except(0, 2, 5, 7)
    update = run.ring.write(30, first_mutes, cal_enable=1, step_size=1)
    run.ring.read_back(update + 3)
    second = run.ring.write(115, ALL_ON, cal_enable=0, step_size=10)
    run.ring.read_back(second + 2)
    run.receiver = Receiver(random.Random(10103),
                            {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)},
                            {c: 128 for c in range(CHANNELS)})
    run.notes.append(f"first write updates at ring edge {update}, captured at {update + 3}; "
                     f"second updates at {second}, captured at {second + 2}")

    def check(result):
        events = result.sim.top.correlator.events
        full = [e for e in events if e[0] == "full"]
        if not full or full[0][3] != 512:
            raise AssertionError(f"first visit length {full[:1]}")
        so = [line[1] for line in result.ring_lines]
        read = so[update + 3:update + 16]
        expected = [first_mutes[7], first_mutes[6], first_mutes[5], first_mutes[4],
                    0, 0, 0, 1, 1, first_mutes[3], first_mutes[2], first_mutes[1],
                    first_mutes[0]]
        if read != expected:
            raise AssertionError(f"read back {read}, expected {expected}")
        read = so[second + 2:second + 15]
        expected = [0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0]
        if read != expected:
            raise AssertionError(f"second read back {read}, expected {expected}")
        return ["first visit counted 512 cycles", "both read-backs match the written values"]

    run.checks.append(check)
    return run


SATURATION_TARGETS = [NEGATIVE_ERROR, DIRECTED_ERROR, NEGATIVE_ERROR, DIRECTED_ERROR]
SATURATION_SIDES = [-1, 1, -1, 1]
SATURATION_VISIT = 1024
SATURATION_MUTE = 90
SATURATION_EDGE_FROM = 1520
SATURATION_HIGH_WRITE = 282
SATURATION_HIGH_MUTE = 320
HIGH_CHANNEL = 5
HIGH_OFFSET = 2200


def every_term(d, err):
    """The term of every dither-decided cycle, as counted before the usable test."""
    return DITHER + err if d else DITHER - err


def saturation():
    run = Run("saturation", "All channels unmuted, step_size 2. Samples sit at and near both "
              "ends of the range, so the dither add saturates. Channel 0 rests on segment "
              "boundaries while it is visited with the directed error pattern, E = -1982 on "
              "phases 0 and 2 and 1982 on phases 1 and 3. The other channels are then "
              "muted, so channel 0 is visited again with the same pattern while its samples "
              "lie within the dither of a boundary where one dither sign puts the LSB code "
              "at 0 or 4095. The nonzero weights drive the code past the ends, and stage 7 "
              "drops the dither-decided element whenever the code of either sign would "
              "clamp. Once that visit has counted, calibration is turned off, and one shift "
              "and a second update later it is on again with step_size 0 and channels 0 and "
              "5 unmuted, so channel 0 shows its new weights. Channel 5 is visited next, and "
              "channel 0 is muted during that visit, so channel 5 is visited twice. Channel 5 "
              "has samples near mid-scale, each with a dither-decided element, and a DAC "
              "2200 LSB high, so every error it returns is saturated at 2047. Such errors "
              "are not usable, and no weight of channel 5 may move.", 3550, 1111)
    extreme = ExtremeSignal(random.Random(11113), 0, 300, SATURATION_EDGE_FROM,
                            [3, 6, 10, 13], SATURATION_SIDES)
    run.ring.write(3, ALL_ON, cal_enable=1, step_size=2)
    run.release_core(152)
    mute_update = run.ring.write(SATURATION_MUTE, mutes_except(0), cal_enable=1, step_size=2)

    # The shift moves tile 3's mute into cal_enable, cal_enable's 0 and step_size's low
    # bits up into step_size, its bit 3 into tile 4 and tile 4's 0 into tile 5. Tile 0
    # takes the 0 shifted in.
    off_update = run.ring.write(SATURATION_HIGH_WRITE, [1, 1, 1, 1, 0, 1, 1, 1],
                                cal_enable=0, step_size=8)
    run.ring.poke(off_update + 1, 0, 1, 0)
    high_update = off_update + 2
    run.ring.poke(high_update, run.ring.rng.randrange(2), 0, 1)
    high_from = update_cycle(high_update)
    high_mute = run.ring.write(SATURATION_HIGH_MUTE, mutes_except(HIGH_CHANNEL), cal_enable=1)
    run.signal = MidScaleSignal(random.Random(11119), extreme, HIGH_CHANNEL, high_from)

    errors = {c: random_errors(run.rng, 2.0) for c in range(CHANNELS)}
    spread = random.Random(11121)
    errors[HIGH_CHANNEL] = [spread.choice([-1, 1]) * spread.randint(3, 7) * LSB_SCALE
                            for _ in range(WEIGHTS)]
    noise = {c: 128 for c in range(CHANNELS) if c != HIGH_CHANNEL}
    run.receiver = Receiver(random.Random(11117), errors, noise, {0: SATURATION_TARGETS},
                            offsets={HIGH_CHANNEL: HIGH_OFFSET})
    log = CopyLog(0)
    high_log = CopyLog(HIGH_CHANNEL)
    run.monitors += [log, high_log]
    run.notes.append(f"channels 1 to 7 muted from cycle {update_cycle(mute_update)}, channel 0 "
                     f"on the LSB edges from cycle {SATURATION_EDGE_FROM}")
    run.notes.append(f"calibration off, channel 0 muted and channel 4 unmuted from cycle "
                     f"{update_cycle(off_update)}, calibration on again with step_size 0, "
                     f"channels 0 and {HIGH_CHANNEL} unmuted and channel 4 muted from cycle "
                     f"{high_from}, channel 0 muted from cycle {update_cycle(high_mute)}. Channel {HIGH_CHANNEL}'s "
                     f"element errors are 3 to 7 LSB either way and its DAC sits "
                     f"{HIGH_OFFSET} LSB high.")

    def check(result):
        top = result.sim.top
        events = top.correlator.events
        visited = visits(result)
        if [v[1] for v in visited[:2]] != [0, 0] or not (visited[0][3] and visited[1][3]):
            raise AssertionError(f"visits {visited}")
        off = update_cycle(off_update)
        if not [e[1] for e in events if e[0] == "full"][1] < off < high_from < visited[1][2]:
            raise AssertionError(f"calibration off in cycle {off} and on in cycle {high_from}, "
                                 f"not between the end of the count and the end of the "
                                 f"closing pass in cycle {visited[1][2]}")

        # the first visit counts only resting samples and the second only edge samples
        count_end = [e[1] for e in events if e[0] == "full"][0]
        second_start = visited[1][0]
        if not count_end - 23 < SATURATION_EDGE_FROM <= second_start - 5:
            raise AssertionError(f"edge samples from cycle {SATURATION_EDGE_FROM}, first count "
                                 f"ends in cycle {count_end}, second visit starts in cycle "
                                 f"{second_start}")

        first, first_dropped = log.counts(0, SATURATION_VISIT)
        second, dropped = log.counts(second_start, SATURATION_VISIT)
        if first_dropped:
            raise AssertionError(f"{first_dropped} elements dropped in the first visit")
        used = sum(second)
        if dropped < 50 or used < 50:
            raise AssertionError(f"second visit: {dropped} dither-decided elements dropped, "
                                 f"{used} kept")
        states = [state for state in result.landed if state.channel == 0]
        expect_directed_steps(states[0], first, SATURATION_TARGETS)
        totals = [a + b for a, b in zip(first, second)]
        steps = expect_directed_steps(states[1], totals, SATURATION_TARGETS)
        ranges = []
        for p in range(LANES):
            lane = steps[ELEMENTS * p:ELEMENTS * (p + 1)]
            ranges.append(f"{min(lane)} to {max(lane)}")

        tile = top.tiles[0]
        low, high = tile.clamp_low, tile.clamp_high
        if low < 20 or high < 20:
            raise AssertionError(f"LSB clamp reached {low} times at 0, {high} at 4095")

        # the same run without the mask must end with other weights
        unmasked = simulate(saturation(), mask=False)
        other = [state for state in unmasked.landed if state.channel == 0][1]
        differ = sum(1 for a, b in zip(states[1].tile_weights, other.tile_weights) if a != b)
        first_change = next((n for n, (a, b) in enumerate(
            zip(result.core_lines, unmasked.core_lines), 1) if a[4] != b[4]), None)
        if not differ or first_change is None:
            raise AssertionError("the run gives the same weights and outputs without the mask")

        run.notes.append(f"In the {SATURATION_VISIT} counted cycles of the second visit of "
                         f"channel 0 the stage 7 mask dropped {dropped} dither-decided "
                         f"elements and kept {used}. Without the mask {differ} of the "
                         f"channel's weights would end differently and dac_elem would "
                         f"first differ in cycle {first_change}.")
        return ["channel 0 weights by phase " + ", ".join(ranges) + " after two visits, as "
                "the formula gives with the kept elements",
                f"second visit: {dropped} dither-decided elements dropped, {used} kept",
                f"without the mask {differ} weights differ, dac_elem first differs in cycle "
                f"{first_change}",
                f"LSB clamp on channel 0: {low} times at 0, {high} times at 4095"]

    def check_high(result):
        visited = visits(result)
        high = visited[2:4]
        if [v[1] for v in high] != [HIGH_CHANNEL] * 2 or not all(v[3] for v in high):
            raise AssertionError(f"visits {visited}")
        if high[0][0] != visited[1][2] + SETTLE_CYCLES + 2:
            raise AssertionError(f"channel {HIGH_CHANNEL} visited from cycle {high[0][0]}, not "
                                 f"right after the closing pass of channel 0")
        if not high[0][0] < update_cycle(high_mute) < high[0][2]:
            raise AssertionError(f"channel 0 muted in cycle {update_cycle(high_mute)}, outside "
                                 f"the first visit of channel {HIGH_CHANNEL}")

        # every counted error saturated, every lane decided
        decided = 0
        for visit in high:
            for _, word, errors, _ in high_log.select(visit[0], FULL_VISIT):
                decided += bin(word & ((1 << WEIGHTS) - 1)).count("1")
                found = [sign_extend(errors >> (12 * p), 12) for p in range(LANES)]
                if found != [2047] * LANES:
                    raise AssertionError(f"channel {HIGH_CHANNEL} returned errors {found}")
        if decided != 2 * FULL_VISIT * LANES:
            raise AssertionError(f"{decided} dither-decided elements in the counted cycles of "
                                 f"channel {HIGH_CHANNEL}")

        states = [state for state in result.landed if state.channel == HIGH_CHANNEL]
        for state in states:
            expect_steps(state, [0] * WEIGHTS, "S")
        top = result.sim.top
        if any(top.tiles[HIGH_CHANNEL].weights) or any(kept_sums(top.correlator, HIGH_CHANNEL)):
            raise AssertionError(f"channel {HIGH_CHANNEL} weights or accumulators moved")

        # counted as they were before the usable test, the errors would move the weights
        before = [0] * WEIGHTS
        moved = []
        for visit in high:
            terms = high_log.sums(visit[0], FULL_VISIT, every_term)
            before = [a + b for a, b in zip(before, terms)]
            moved.append(sum(1 for total in before if total >> 16))
        if not all(moved):
            raise AssertionError(f"counting every error would move {moved} weights")
        return [f"channel {HIGH_CHANNEL}: two full visits, every counted error 2047 with a "
                f"dither-decided element on every lane, every weight and word 0 after both",
                f"channel {HIGH_CHANNEL}: counting every error would move {moved[0]} weights "
                f"in the first visit and {moved[1]} after the second"]

    run.checks += [check, check_high]
    return run


def moved_limit(d, side, outward):
    """A usable test with one limit moved by one, outward or inward."""
    bounds = {sign: list(limits) for sign, limits in USABLE_LIMITS.items()}
    bounds[d][side] += 1 if outward == (side == 1) else -1

    def usable(dither, err):
        low, high = bounds[dither]
        return low <= err <= high

    return usable


def expect_limit_probes(result, log, start, steps, builder):
    """Lane 0 of a LimitProbes visit: every probe counted, and every moved limit seen.

    The weights must sit on their goals. Each limit is then moved by one in the model,
    outward and inward, and the run must give another dac_elem each time.
    """
    found = {}
    for _, word, errors, _ in log.select(start, FULL_VISIT):
        if word & 0x7FFF:
            err = sign_extend(errors, 12)
            key = ((word >> 60) & 1, err)
            found[key] = found.get(key, 0) + 1
    counts = [found.get((d, err), 0) for (_, d), values in LIMIT_PROBES.items()
              for err in values]
    if min(counts) < 2:
        raise AssertionError(f"limit probes counted {counts} times")
    goals = [LimitProbes.goal(i) for i in range(ELEMENTS)]
    if steps != goals:
        raise AssertionError(f"lane 0 weights {steps}, goals {goals}")

    changes = []
    saved = correlator.usable
    for d in (0, 1):
        for side in (0, 1):
            for outward in (True, False):
                correlator.usable = moved_limit(d, side, outward)
                try:
                    moved = simulate(builder())
                finally:
                    correlator.usable = saved
                changes.append(next((n for n, (a, b) in enumerate(
                    zip(result.core_lines, moved.core_lines), 1) if a[4] != b[4]), None))
    if None in changes:
        raise AssertionError(f"dac_elem first differs in cycles {changes} with a limit moved")
    return (f"channel {log.channel} lane 0: every probe counted {min(counts)} to "
            f"{max(counts)} times, weights on their goals; with a limit moved by one, "
            f"outward or inward, dac_elem first differs in cycles "
            f"{', '.join(str(n) for n in changes)}")


SWITCH_REST_FROM = 800
SWITCH_EDGE = boundary_sample(15) - 64


def switch():
    run = Run("switch", "Channels 4 and 5 unmuted with calibration on and obs_valid held "
              "high. Errors are injected on channel 4, so the weights and accumulators of "
              "channel 5 must stay 0. The receiver is slow: for the first 32 words after "
              "each change of obs_chan it returns the previous channel's errors. Channel 5 "
              "is muted during the second visit of channel 4 and unmuted in the cycle in "
              "which it is picked. In the closing pass of its second visit all channels but "
              "2 and 3 are muted, so the next visit wraps around from channel 5 to channel "
              "2, and the visit after it, with channel 2 as the last one visited, goes to "
              "channel 3. Errors are injected on channel 3 as well, and channel 2 must stay "
              "at 0 like channel 5. In the second visit of channel 4 the errors of lane 0 "
              "include every value on and next to the usable limits, and only the usable "
              "ones may move its accumulators.", 2800, 1212)
    lanes = {
        (4, 0): [(1, BOTTOM), (SWITCH_REST_FROM, [boundary_sample(6)])],
        (4, 2): [(1, [SWITCH_EDGE])],
        (3, 0): [(1, [boundary_sample(5)])],
        (3, 3): [(1, [boundary_sample(11)])],
    }
    run.signal = LaneSchedule(random.Random(12127), run.signal, lanes)
    run.ring.write(3, mutes_except(4, 5), cal_enable=1)
    run.release_core(149)
    mute_update = run.ring.write(125, mutes_except(4), cal_enable=1)
    unmute_update = run.ring.write(162, mutes_except(4, 5), cal_enable=1)
    wrap_update = run.ring.write(198, mutes_except(2, 3), cal_enable=1)
    steered = Steering([-1], pushed=[1])
    held = Steering([-1])
    probes = LimitProbes(1, NEGATIVE_ERROR)
    run.receiver = Receiver(random.Random(12123), {}, {},
                            {4: [probes, NEGATIVE_ERROR, steered, NEGATIVE_ERROR],
                             3: [held, NEGATIVE_ERROR, NEGATIVE_ERROR, NEGATIVE_ERROR]},
                            switching="old")
    unmute_cycle = update_cycle(unmute_update)
    wrap_cycle = update_cycle(wrap_update)
    run.notes.append(f"channel 5 muted from cycle {update_cycle(mute_update)}, unmuted from "
                     f"cycle {unmute_cycle}, channels 4 and 5 muted and 2 and 3 unmuted from "
                     f"cycle {wrap_cycle}")
    run.notes.append(f"Channel 4 lane 0 sits at offset binary 0 to 63, where no element is "
                     f"decided, until cycle {SWITCH_REST_FROM} and then rests on a boundary. "
                     f"Lane 2 sits at {SWITCH_EDGE}, 64 below the top boundary, so the "
                     f"stage 7 mask tests the code of dither sign 0 at the bottom of the "
                     f"LSB range with the decided element's weight. Its errors steer every "
                     f"element's sum to -1. In the second visit, cycles with dither sign 0 "
                     f"steer it to {PUSH - 1} and each cycle with sign 1 adds -{PUSH}, so a "
                     f"sign 1 cycle that the mask wrongly drops leaves a weight one step "
                     f"higher. Channel 3 lanes 0 and 3 rest on boundaries, and lane 0 is "
                     f"steered to -1.")
    run.notes.append("In the second visit of channel 4 the even elements of lane 0 are "
                     "steered to -1 and the odd ones to 0. In the first 160 counted cycles, "
                     "each decided cycle of an element on its goal returns a probe, in turn one "
                     "just outside a usable limit and one on a limit: -1920 and 2046 (dither "
                     "sign 0) and 1919 and -2047 (sign 1) for the goal -1, -1919 and 2047 "
                     "(sign 0) and 1918 and -2048 (sign 1) for the goal 0. A limit moved by "
                     "one leaves a weight off its goal.")
    log4 = CopyLog(4)
    log3 = CopyLog(3)
    run.monitors += [log4, log3]

    def check(result):
        top = result.sim.top
        events = top.correlator.events
        visited = visits(result)
        if [v[1] for v in visited[:6]] != [4, 5, 4, 5, 2, 3]:
            raise AssertionError(f"visits {visited}")
        pick = [e[1] for e in events if e[0] == "pick"][3]
        if pick != unmute_cycle or visited[3][0] != pick + SETTLE_CYCLES + 1:
            raise AssertionError(f"channel 5 unmuted in cycle {unmute_cycle}, picked in "
                                 f"cycle {pick}, visit from cycle {visited[3][0]}")
        changes = obs_chan_changes(result)
        switched = run.receiver.switched_words
        if len(changes) < 6 or switched != OBS_SWITCH * len(changes):
            raise AssertionError(f"{switched} words from the previous channel after "
                                 f"obs_chan changes in cycles {changes}")
        count_end = [e[1] for e in events if e[0] == "full"][3]
        if not count_end < wrap_cycle < visited[3][2]:
            raise AssertionError(f"channels 2 and 3 unmuted in cycle {wrap_cycle}, outside "
                                 f"the closing pass of channel 5 ({count_end} to "
                                 f"{visited[3][2]})")
        for c in (2, 5):
            if any(top.tiles[c].weights) or any(kept_sums(top.correlator, c)):
                raise AssertionError(f"channel {c} weights or accumulators moved")

        first = log4.sums(0, 256)
        if any(first[:ELEMENTS]):
            raise AssertionError("channel 4 lane 0 counted a decided element at the bottom")
        second = log4.sums(visited[2][0], 256)
        totals = [a + b for a, b in zip(first, second)]
        state = [s for s in result.landed if s.channel == 4][1]
        steps = expect_steps(state, totals, "S")
        lane = steps[2 * ELEMENTS:3 * ELEMENTS]
        if lane != [-1] * ELEMENTS:
            raise AssertionError(f"channel 4 lane 2 weights {lane}")
        pushes = sum(1 for _, word, _, _ in log4.select(visited[2][0], steered.push_copies)
                     if (word >> (2 * ELEMENTS)) & 0x7FFF and (word >> 62) & 1)
        limits = expect_limit_probes(result, log4, visited[2][0], steps[:ELEMENTS], switch)

        sums = log3.sums(visited[5][0], 256)
        state = [s for s in result.landed if s.channel == 3][0]
        steps = expect_steps(state, sums, "S")
        if steps[:ELEMENTS] != [-1] * ELEMENTS:
            raise AssertionError(f"channel 3 lane 0 weights {steps[:ELEMENTS]}")
        moved = sum(1 for w in top.tiles[3].weights if w)
        return ["channel 5 is picked in the first cycle of its unmute",
                f"{switched} words returned from the previous channel after "
                f"{len(changes)} changes of obs_chan",
                "channels 2 and 5: weights and accumulators all 0",
                f"visits wrap from channel 5 to 2 and go on to 3 in cycle {visited[5][0]}",
                f"channel 4: every weight and word as its counted sums give, lane 2 at -1 "
                f"after {pushes} pushed cycles", limits,
                f"channel 3: every weight and word as its counted sums give, {moved} "
                f"weights moved"]

    run.checks.append(check)
    return run


RUNS = [workload, idle, partial, mute, core_reset, ring_reset, end_mute, end_disable,
        weight_step, ring_readback, saturation, switch]
