"""Correlator of Licorice-DEM: visits, running accumulators, sweeps and the weight step.

The correlator visits one unmuted channel at a time. A visit starts once the channel
has settled for SETTLE_CYCLES cycles after its pick, so that the receiver can follow
obs_chan, and ends early in its cycle 2^(9 + step) if its count has not completed. In
every counted cycle the dither-decided element of each lane adds 64 - err for dither
sign 0 and 64 + err for dither sign 1, which removes the dither that the error holds,
unless that error or the other dither sign's would reach the 12-bit limits, and every
other element adds nothing. A sweep dumps the running values
into 40-bit words in the accumulator memories, and the pass after the counting ends,
complete or early, steps every weight by its word shifted right 16 and broadcasts it.
"""

from tile import sign_extend

ELEMENTS = 15
LANES = 4
SLOTS = 30
DITHER = 64
POSITIONS = 60
WORDS = 256
RUN_BITS = 18
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
WEIGHT_MIN = -(1 << 23)
WEIGHT_MAX = (1 << 23) - 1
STEP_SHIFT = 16

# Tests set this to a shorter value to show what the settling protects
SETTLE_CYCLES = 30

CLEAR = "clear"
WAIT = "wait"
SETTLE = "settle"
VISIT = "visit"


# The error with the dither removed, err - 64 for dither 0 and err + 64 for dither 1,
# must lie in this range for both signs' errors, 128 LSB apart, to lie strictly inside
# the 12-bit limits (-1983 to 1982)
USABLE_MIN = -2048 + DITHER + 1
USABLE_MAX = 2047 - DITHER - 1


def usable(dither, err):
    """Whether the error and the other dither sign's, 128 LSB away, are both unsaturated."""
    removed = err + DITHER if dither else err - DITHER
    return USABLE_MIN <= removed <= USABLE_MAX


def term(decided, dither, err):
    """Contribution of one counted cycle to an element's running accumulator."""
    if not decided or not usable(dither, err):
        return 0
    if dither:
        return DITHER + err
    return DITHER - err


def sat24(value):
    return max(WEIGHT_MIN, min(WEIGHT_MAX, value))


def dump_sum(word, run):
    """Stored 40-bit word plus the running value, as written back (40 bits)."""
    return ((word & MASK40) + run) & MASK40


def weight_step(total, weight, shift=STEP_SHIFT):
    """Closing write: the new weight and the word that stays in the accumulator."""
    signed_total = sign_extend(total, 40)
    step = signed_total >> shift
    new_weight = sat24(weight + step)
    kept = total & ((1 << shift) - 1)
    return new_weight, kept


def unpack_cal(word):
    """Aligned calibration copy: (valid, dither bits, dither-decided bits)."""
    valid = (word >> 64) & 1
    dither = (word >> 60) & 0xF
    decided = word & ((1 << 60) - 1)
    if not valid and (dither or decided):
        raise ValueError("calibration copy: bits set without cal_valid")
    for p in range(LANES):
        if bin((decided >> (ELEMENTS * p)) & 0x7FFF).count("1") > 1:
            raise ValueError(f"calibration copy: more than one element of lane {p}")
    return valid, dither, decided


class Memory:
    """Single-port memory that writes plainly. A read shows its word in the next cycle."""

    def __init__(self, name, width):
        self.name = name
        self.mask = (1 << width) - 1
        self.words = [None] * WORDS
        self.rdata = None

    def cycle(self, ce, we, addr, wdata):
        if not ce:
            self.rdata = None
        elif we:
            self.words[addr] = wdata & self.mask
            self.rdata = None
        else:
            self.rdata = self.words[addr]

    def read_value(self):
        if self.rdata is None:
            raise ValueError(f"{self.name}: read data used without a read in the last cycle")
        return self.rdata


class Correlator:
    def __init__(self):
        self.acc = [Memory("u_acc0", 64), Memory("u_acc1", 64)]
        self.wgt = [Memory("u_wgt0", 32), Memory("u_wgt1", 32)]
        self.state = None
        self.settle_cycles = SETTLE_CYCLES
        self.settled = 0
        self.clear_addr = 0
        self.visit_chan = 0
        self.last_chan = 7
        self.counting = 0
        self.closing = 0
        self.fin = 0
        self.first_pass = 0
        self.sc = 0
        self.counted = 0
        self.elapsed = 0
        self.run = [0] * POSITIONS
        self.broadcast = (0, 0, 0, 0)

        # Whether the count completed is only recorded in the end event. The closing
        # pass steps the weights after an early end as well.
        self.complete = 0
        self.events = []
        self.cycle_number = 0

    def cal_active(self, channel):
        return int(self.state == VISIT and self.counting and self.visit_chan == channel)

    def clock(self, rst_n, cal_run, step_reg, ch_muted, obs_valid, errors, cal_word):
        """One clk edge. errors are the four aligned errors, signed."""
        self.cycle_number += 1
        if rst_n is None:
            if self.state is not None:
                raise ValueError("correlator: reset unknown")
            return
        if not rst_n:
            for memory in self.acc + self.wgt:
                memory.cycle(0, 0, 0, 0)
            self._reset()
            return

        if self.state is None:
            raise ValueError("correlator: state unknown out of reset")
        elif self.state == CLEAR:
            self._clear()
        elif self.state == WAIT:
            self._wait(cal_run, ch_muted)
        elif self.state == SETTLE:
            self._settle()
        else:
            self._visit(cal_run, step_reg, ch_muted, obs_valid, errors, cal_word)

    def _reset(self):
        self.state = CLEAR
        self.settled = 0
        self.clear_addr = 0
        self.visit_chan = 0
        self.last_chan = 7
        self.counting = 0
        self.complete = 0
        self.closing = 0
        self.fin = 0
        self.first_pass = 0
        self.sc = 0
        self.counted = 0
        self.elapsed = 0
        self.run = [0] * POSITIONS
        self.broadcast = (0, 0, 0, 0)

    def _clear(self):
        for memory in self.acc + self.wgt:
            memory.cycle(1, 1, self.clear_addr, 0)
        if self.clear_addr == WORDS - 1:
            self.state = WAIT
        self.clear_addr = (self.clear_addr + 1) % WORDS
        self.broadcast = (0, 0, 0, 0)

    def _wait(self, cal_run, ch_muted):
        for memory in self.acc + self.wgt:
            memory.cycle(0, 0, 0, 0)
        self.broadcast = (0, 0, 0, 0)
        if not cal_run:
            return
        for offset in range(1, 9):
            c = (self.last_chan + offset) % 8
            if ch_muted[c] is None:
                raise ValueError(f"correlator: ch_muted[{c}] unknown")
            if not ch_muted[c]:
                self.state = SETTLE
                self.visit_chan = c
                self.settled = 0
                self.events.append(("pick", self.cycle_number, c))
                return

    def _settle(self):
        """Settling cycles. The visit starts after the last one, whatever the mutes say."""
        for memory in self.acc + self.wgt:
            memory.cycle(0, 0, 0, 0)
        self.broadcast = (0, 0, 0, 0)
        self.settled += 1
        if self.settled < self.settle_cycles:
            return
        self.state = VISIT
        self.sc = 0
        self.counting = 1
        self.complete = 0
        self.closing = 0
        self.fin = 0
        self.first_pass = 1
        self.counted = 0
        self.elapsed = 0
        self.events.append(("start", self.cycle_number + 1, self.visit_chan))

    def _visit(self, cal_run, step_reg, ch_muted, obs_valid, errors, cal_word):
        c = self.visit_chan
        target = 1 << (8 + step_reg)
        last_cycle = (1 << (9 + step_reg)) - 1

        # counting
        expired = self.elapsed == last_cycle
        early = self.counting and (ch_muted[c] or not cal_run or expired)
        cal_valid, dither, decided = unpack_cal(cal_word)
        count = self.counting and not early and obs_valid and cal_valid
        counting_next = self.counting
        counted_next = self.counted
        complete_next = self.complete
        if early:
            counting_next = 0
            self.events.append(("early", self.cycle_number, c, self.counted))
        if count:
            counted_next = (self.counted + 1) & MASK24
            if self.counted == target - 1:
                counting_next = 0
                complete_next = 1
                self.events.append(("full", self.cycle_number, c, target))

        if count:
            terms = []
            for k in range(POSITIONS):
                p = k // ELEMENTS
                terms.append(term((decided >> k) & 1, (dither >> p) & 1, errors[p]))

        # memory operations of this cycle
        writes = []
        reads = []
        if not self.fin:
            if self.sc % 2 == 0:
                reads.append((0, self.sc // 2))
                if not (self.sc == 0 and self.first_pass):
                    slot = (self.sc // 2 + SLOTS - 1) % SLOTS
                    writes.append((1, slot, self.closing and self.sc != 0))
            else:
                writes.append((0, (self.sc - 1) // 2, self.closing))
                reads.append((1, (self.sc - 1) // 2))
        else:
            writes.append((1, SLOTS - 1, True))

        operations = {0: None, 1: None}
        broadcast = (0, 0, 0, 0)
        run_next = list(self.run)
        dumped = set()
        for g, slot, closing_write in writes:
            k = SLOTS * g + slot
            addr = SLOTS * c + slot
            total = dump_sum(self.acc[g].read_value(), self.run[k])
            if closing_write:
                weight = sign_extend(self.wgt[g].read_value(), 24)
                new_weight, kept = weight_step(total, weight)
                operations[g] = ("write", addr, kept, new_weight & MASK24)
                broadcast = (1, c, k, new_weight)
            else:
                operations[g] = ("write", addr, total, None)
            run_next[k] = terms[k] if count else 0
            dumped.add(k)
        for g, slot in reads:
            operations[g] = ("read", SLOTS * c + slot)

        for g in (0, 1):
            op = operations[g]
            if op is None:
                self.acc[g].cycle(0, 0, 0, 0)
                self.wgt[g].cycle(0, 0, 0, 0)
            elif op[0] == "read":
                self.acc[g].cycle(1, 0, op[1], 0)
                self.wgt[g].cycle(1 if self.closing else 0, 0, op[1], 0)
            else:
                _, addr, acc_word, weight_word = op
                self.acc[g].cycle(1, 1, addr, acc_word)
                if weight_word is None:
                    self.wgt[g].cycle(0, 0, 0, 0)
                else:
                    self.wgt[g].cycle(1, 1, addr, weight_word)

        # running accumulators
        if count:
            for k in range(POSITIONS):
                if k not in dumped:
                    run_next[k] = self.run[k] + terms[k]
        for k in range(POSITIONS):
            limit = 1 << (RUN_BITS - 1)
            if not -limit <= run_next[k] < limit:
                raise ValueError(f"correlator: running accumulator {k} overflows")
        self.run = run_next
        self.broadcast = broadcast

        # pass progression
        fin = self.fin
        if not fin:
            if self.sc == 2 * SLOTS - 1:
                self.first_pass = 0
                if self.closing:
                    self.fin = 1
                elif counting_next == 0:
                    self.closing = 1
                self.sc = 0
            else:
                self.sc += 1
        else:
            self.state = WAIT
            self.last_chan = c
            self.fin = 0
            self.closing = 0
            self.events.append(("end", self.cycle_number, c, self.complete))

        if self.counting:
            self.elapsed += 1
        self.counting = counting_next
        self.counted = counted_next
        self.complete = complete_next
