"""Advance-level reference model of the Sarnen-CPR core, bit-exact to the interface specification."""

from dataclasses import dataclass

JONES_WIDTH = 8
LANES = 4
HISTORY_STAGES = 64
SUM_WIDTH = 18
GAIN_MAX = 4095
GAIN_COUNTER_MODULUS = 64

# G0 by window code
GAIN_RESET = (2097, 1049, 699, 524, 419, 350, 300, 262)

# Partitions added in stage 7 (sc1 + sc2 north, sc0 + sc3 south)
NORTH_PAIR = (1, 2)
SOUTH_PAIR = (0, 3)


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    limit = (1 << (n - 1)) - 1
    return max(-limit, min(limit, x))


def seed_value(width):
    return (16 * (1 << (width - 2)) + 5) // 10


def seed_estimate(width):
    seed = seed_value(width)
    return (seed, 0, 0, 0, 0, 0, seed, 0)


def energy_target(width):
    return 2 * seed_value(width) ** 2


@dataclass(frozen=True)
class Settings:
    window_code: int = 3
    slicer_level: int = 64
    gain_step: int = 4

    def __post_init__(self):
        if not 0 <= self.window_code <= 7:
            raise ValueError(f"window code out of range: {self.window_code}")
        if not 0 <= self.slicer_level <= 255 or not 0 <= self.gain_step <= 255:
            raise ValueError("slicer level and gain step are 8-bit fields")

    @property
    def window(self):
        return 16 * (self.window_code + 1)

    @property
    def half_window(self):
        return self.window // 2

    @property
    def center_delay(self):
        return self.window // 4 + 9

    @property
    def gain_reset(self):
        return GAIN_RESET[self.window_code]


# Words and symbols

def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_word(word):
    """Return the two symbols of a link word as (XI, XQ, YI, YQ) tuples, symbol 0 first."""
    symbols = []
    for half in range(2):
        bits = word >> (32 * half)
        symbols.append(tuple(signed_byte(bits >> (8 * field)) for field in range(4)))
    return symbols


def pack_word(symbols):
    word = 0
    for half, symbol in enumerate(symbols):
        for field, value in enumerate(symbol):
            if not -128 <= value <= 127:
                raise ValueError(f"byte out of range: {value}")
            word |= (value & 0xFF) << (32 * half + 8 * field)
    return word


# Arithmetic of the processing chain

def derotate(e, symbol):
    """E^H r for one symbol, coefficients in bus order."""
    E11r, E11i, E12r, E12i, E21r, E21i, E22r, E22i = e
    XI, XQ, YI, YQ = symbol
    vXI = E11r * XI + E11i * XQ + E21r * YI + E21i * YQ
    vXQ = E11r * XQ - E11i * XI + E21r * YQ - E21i * YI
    vYI = E12r * XI + E12i * XQ + E22r * YI + E22i * YQ
    vYQ = E12r * XQ - E12i * XI + E22r * YQ - E22i * YI
    return (vXI, vXQ, vYI, vYQ)


def cut_coefficient(c, width):
    return sat(rnd(c, width - 6), 6)


def cut_byte(x):
    return sat(rnd(x, 2), 6)


def slice_component(v, threshold):
    if v >= threshold:
        return 3
    if v >= 0:
        return 1
    if v >= -threshold:
        return -1
    return -3


def tentative_decisions(e, symbol, slicer_level, width):
    e6 = tuple(cut_coefficient(c, width) for c in e)
    r6 = tuple(cut_byte(x) for x in symbol)
    threshold = 4 * slicer_level
    return tuple(slice_component(v, threshold) for v in derotate(e6, r6))


def jones_product(symbol, decision):
    """r d^H of one symbol, in the order S11 re to S22 im."""
    XI, XQ, YI, YQ = symbol
    dXI, dXQ, dYI, dYQ = decision
    return (
        XI * dXI + XQ * dXQ,
        XQ * dXI - XI * dXQ,
        XI * dYI + XQ * dYQ,
        XQ * dYI - XI * dYQ,
        YI * dXI + YQ * dXQ,
        YQ * dXI - YI * dXQ,
        YI * dYI + YQ * dYQ,
        YQ * dYI - YI * dYQ,
    )


def word_product(symbols, decisions):
    """P of one word: the products of both symbols summed."""
    first = jones_product(symbols[0], decisions[0])
    second = jones_product(symbols[1], decisions[1])
    return tuple(a + b for a, b in zip(first, second))


def output_byte(y, width):
    return sat(rnd(y, width - 2), 8)


def scale_estimate(total, gain, width):
    return tuple(sat(rnd(s * gain, 26 - width), width) for s in total)


# Partition

class Subcarrier:
    """One cpr_subcarrier: tentative derotator, slicer, window sums and output derotator."""

    def __init__(self, width):
        self.width = width
        zero_word = ((0, 0, 0, 0), (0, 0, 0, 0))
        no_decision = ((1, 1, 1, 1), (1, 1, 1, 1))

        # stage 1: r(a) and e(a)
        self.stage1_valid = False
        self.stage1_word = zero_word
        self.stage1_index = -1
        self.e = seed_estimate(width)

        # stage 2: 6-bit cuts
        self.stage2_valid = False
        self.stage2_word = zero_word
        self.stage2_index = -1
        self.stage2_e6 = (0,) * 8
        self.stage2_r6 = zero_word

        # stage 3: tentative derotation
        self.stage3_valid = False
        self.stage3_word = zero_word
        self.stage3_index = -1
        self.stage3_v = zero_word

        # stage 4: decisions and their history
        self.stage4_valid = False
        self.stage4_word = zero_word
        self.stage4_index = -1
        self.stage4_d = no_decision
        # History entries are not reset. After a reset or restart they hold stale words and decisions, which
        # the fill count keeps out of the sums.
        self.history = [(zero_word, no_decision)] * HISTORY_STAGES

        # stage 5: leading and trailing products
        self.stage5_valid = False
        self.stage5_leading = (0,) * 8
        self.stage5_trailing = (0,) * 8

        # stage 6: window sums
        self.S = (0,) * 8
        self.F = 0

        # await storage and output derotator
        self.await_words = {}
        self.output1_valid = False
        self.output1_y = zero_word
        self.output1_index = -1
        self.output2_valid = False
        self.output2_word = 0
        self.output2_index = -1

        # output FIFO contents and the decision trace
        self.outputs = []
        self.output_indices = []
        self.output_advances = []
        self.decisions = {}

    def advance(self, word, word_valid, word_index, estimate, settings, number):
        """One advance. word is u(a-1), estimate is E(a-1), number is a."""
        width = self.width
        D = settings.center_delay

        # output FIFO entry
        if self.output2_valid:
            self.outputs.append(self.output2_word)
            self.output_indices.append(self.output2_index)
            self.output_advances.append(number)

        # output derotator, second stage: round and saturate
        self.output2_valid = self.output1_valid
        self.output2_word = pack_word([tuple(output_byte(y, width) for y in symbol) for symbol in self.output1_y])
        self.output2_index = self.output1_index

        # output derotator, first stage: E^H r with e(a-1) and r(a-1-D)
        awaited = self.await_words.pop(number - 1 - D, None)
        self.output1_valid = awaited is not None
        if awaited is not None:
            symbols, index = awaited
            self.output1_y = tuple(derotate(self.e, symbol) for symbol in symbols)
            self.output1_index = index

        # stage 6: window sums with fill count
        if self.stage5_valid:
            if self.F < settings.half_window:
                self.S = tuple(s + p for s, p in zip(self.S, self.stage5_leading))
                self.F += 1
            else:
                self.S = tuple(s + p - t for s, p, t in
                               zip(self.S, self.stage5_leading, self.stage5_trailing))
            limit = 1 << (SUM_WIDTH - 1)
            if not all(-limit <= s < limit for s in self.S):
                raise OverflowError(f"window sum out of {SUM_WIDTH} bits: {self.S}")

        # stage 5: products of the new word and of the word leaving the window
        trailing_word, trailing_d = self.history[settings.half_window - 1]
        self.stage5_valid = self.stage4_valid
        self.stage5_leading = word_product(self.stage4_word, self.stage4_d)
        self.stage5_trailing = word_product(trailing_word, trailing_d)

        # stage 4: slicer and history shift
        self.history = [(self.stage4_word, self.stage4_d)] + self.history[:-1]
        threshold = 4 * settings.slicer_level
        self.stage4_valid = self.stage3_valid
        self.stage4_word = self.stage3_word
        self.stage4_index = self.stage3_index
        self.stage4_d = tuple(tuple(slice_component(v, threshold) for v in symbol) for symbol in self.stage3_v)
        if self.stage4_valid:
            self.decisions[self.stage4_index] = self.stage4_d

        # stage 3: tentative derotation
        self.stage3_valid = self.stage2_valid
        self.stage3_word = self.stage2_word
        self.stage3_index = self.stage2_index
        self.stage3_v = tuple(derotate(self.stage2_e6, symbol) for symbol in self.stage2_r6)

        # stage 2: 6-bit cuts
        self.stage2_valid = self.stage1_valid
        self.stage2_word = self.stage1_word
        self.stage2_index = self.stage1_index
        self.stage2_e6 = tuple(cut_coefficient(c, width) for c in self.e)
        self.stage2_r6 = tuple(tuple(cut_byte(x) for x in symbol) for symbol in self.stage1_word)

        # stage 1: r(a) and e(a), and the await write
        self.stage1_valid = word_valid
        self.stage1_word = word
        self.stage1_index = word_index
        self.e = estimate
        if word_valid:
            self.await_words[number] = (word, word_index)

    def restart(self):
        """Flush applied on the advance that takes a restart, after that advance's own updates."""
        self.stage1_valid = False
        self.stage2_valid = False
        self.stage3_valid = False
        self.stage4_valid = False
        self.stage5_valid = False
        self.S = (0,) * 8
        self.F = 0
        self.await_words = {}
        self.output1_valid = False
        self.output2_valid = False


# Top level

class SarnenCpr:
    """The core at advance level: deskew read register, four partitions, combiner and gain loop."""

    def __init__(self, settings=Settings(), width=JONES_WIDTH):
        self.width = width
        self.settings = settings
        self.seed = seed_estimate(width)
        self.partitions = [Subcarrier(width) for _ in range(LANES)]
        self.number = 0

        # deskew read side: u(a), the words taken by the last advance
        self.taken_valid = False
        self.taken_words = [((0, 0, 0, 0), (0, 0, 0, 0))] * LANES
        self.taken_index = -1

        # stages 7 and 8
        self.Sn = (0,) * 8
        self.Ss = (0,) * 8
        self.stage7_full = False
        self.St = (0,) * 8
        self.stage8_GB = settings.gain_reset
        self.stage8_full = False

        # estimate and gain loop
        self.E = self.seed
        self.live = False
        self.G = settings.gain_reset
        self.GB = settings.gain_reset
        self.n = 0
        self.Q = 0

        # per-advance trace, index a
        self.estimates = [self.E]
        self.gains = [self.G]
        self.encoded_gains = [self.GB]
        self.live_flags = [self.live]

    def advance(self, words, restart=None):
        """One advance, taking the next word of each lane. restart is the Settings of a restart applied here."""
        self.number += 1
        settings = self.settings
        estimate_before = self.E
        live_before = self.live
        encoded_gain_before = self.GB

        # gain loop
        if live_before:
            if self.n == 0:
                self.Q = sum(c * c for c in estimate_before)
            if self.n == 9:
                target = energy_target(self.width)
                margin = target // 32
                if self.Q > target + margin:
                    self.G = max(self.G - settings.gain_step, 1)
                elif self.Q < target - margin:
                    self.G = min(self.G + settings.gain_step, GAIN_MAX)
            if self.n == 15:
                self.GB = self.G
            self.n = (self.n + 1) % GAIN_COUNTER_MODULUS

        # stage 9: the estimate register
        if self.stage8_full:
            self.E = scale_estimate(self.St, self.stage8_GB, self.width)
            self.live = True
        else:
            self.E = self.seed

        # stage 8: total of the pair sums, with the gain held before this advance
        self.St = tuple(a + b for a, b in zip(self.Sn, self.Ss))
        self.stage8_GB = encoded_gain_before
        self.stage8_full = self.stage7_full

        # stage 7: pair sums of facing partitions
        parts = self.partitions
        self.Sn = tuple(a + b for a, b in zip(parts[NORTH_PAIR[0]].S, parts[NORTH_PAIR[1]].S))
        self.Ss = tuple(a + b for a, b in zip(parts[SOUTH_PAIR[0]].S, parts[SOUTH_PAIR[1]].S))
        self.stage7_full = parts[0].F == settings.half_window

        # partitions, with r(a) = u(a-1) and e(a) = E(a-1)
        for lane, part in enumerate(parts):
            part.advance(self.taken_words[lane], self.taken_valid, self.taken_index,
                         estimate_before, settings, self.number)

        # deskew read register
        self.taken_valid = True
        self.taken_words = [unpack_word(word) for word in words]
        self.taken_index = self.number - 1

        # restart flush and new settings
        if restart is not None:
            self.settings = restart
            for part in parts:
                part.restart()
            self.stage7_full = False
            self.stage8_full = False
            self.E = self.seed
            self.live = False
            self.G = restart.gain_reset
            self.GB = restart.gain_reset
            self.n = 0

        self.estimates.append(self.E)
        self.gains.append(self.G)
        self.encoded_gains.append(self.GB)
        self.live_flags.append(self.live)


@dataclass
class Result:
    outputs: list
    output_indices: list
    output_advances: list
    estimates: list
    gains: list
    encoded_gains: list
    live: list
    decisions: list


def run(lanes, settings=Settings(), restarts=(), width=JONES_WIDTH):
    """Run the core over per-lane word lists (after the discards), one advance per word.

    restarts is a list of (advance number, Settings). Traces are indexed by advance number, with index 0 the
    reset state.
    """
    count = len(lanes[0])
    if any(len(lane) != count for lane in lanes):
        raise ValueError("lanes differ in length")
    restart_at = dict(restarts)
    core = SarnenCpr(settings, width)
    for a in range(1, count + 1):
        core.advance([lane[a - 1] for lane in lanes], restart_at.get(a))
    parts = core.partitions
    return Result(
        outputs=[part.outputs for part in parts],
        output_indices=[part.output_indices for part in parts],
        output_advances=[part.output_advances for part in parts],
        estimates=core.estimates,
        gains=core.gains,
        encoded_gains=core.encoded_gains,
        live=core.live_flags,
        decisions=[part.decisions for part in parts],
    )
