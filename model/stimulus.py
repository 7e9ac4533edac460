"""16QAM test symbols through a Jones matrix, packed into link words."""

from dataclasses import dataclass

import numpy as np

from sarnen_cpr import LANES, pack_word

NOMINAL_LEVELS = (20, 60)


@dataclass(frozen=True)
class Channel:
    """Angles in degrees, rates in degrees per symbol, noise as the deviation of each component in byte steps."""

    polarization_angle: float = 0.0
    polarization_phase: float = 0.0
    common_phase: float = 0.0
    polarization_angle_rate: float = 0.0
    polarization_phase_rate: float = 0.0
    common_phase_rate: float = 0.0
    noise: float = 0.0


@dataclass
class Stimulus:
    words: list
    sent: list
    clipped: int


def jones_matrices(channel, times):
    """J(t) = exp(j phi) [[cos theta, -exp(-j psi) sin theta], [exp(j psi) sin theta, cos theta]], one per time."""
    times = np.asarray(times, dtype=np.float64)
    theta = np.radians(channel.polarization_angle + channel.polarization_angle_rate * times)
    psi = np.radians(channel.polarization_phase + channel.polarization_phase_rate * times)
    phi = np.radians(channel.common_phase + channel.common_phase_rate * times)
    common = np.exp(1j * phi)
    matrices = np.empty((len(times), 2, 2), dtype=np.complex128)
    matrices[:, 0, 0] = common * np.cos(theta)
    matrices[:, 0, 1] = -common * np.exp(-1j * psi) * np.sin(theta)
    matrices[:, 1, 0] = common * np.exp(1j * psi) * np.sin(theta)
    matrices[:, 1, 1] = common * np.cos(theta)
    return matrices


def random_symbols(rng, count, levels=NOMINAL_LEVELS):
    """count dual-polarization 16QAM symbols, shape (count, 2), X then Y."""
    inner, outer = levels
    amplitudes = np.array([-outer, -inner, inner, outer], dtype=np.float64)
    picks = rng.integers(0, 4, size=(count, 2, 2))
    values = amplitudes[picks]
    return values[:, :, 0] + 1j * values[:, :, 1]


def to_bytes(received):
    """Round to nearest and saturate to signed bytes; returns (XI, XQ, YI, YQ) rows and the clip count."""
    parts = np.stack([received[:, 0].real, received[:, 0].imag, received[:, 1].real, received[:, 1].imag], axis=1)
    rounded = np.floor(parts + 0.5)
    clipped = int(np.count_nonzero((rounded > 127) | (rounded < -128)))
    return np.clip(rounded, -128, 127).astype(np.int64), clipped


def transmit(sent, channel, rng=None):
    """Apply J(t) to the symbols, t counting from 0, add noise and cut to bytes."""
    matrices = jones_matrices(channel, np.arange(len(sent)))
    received = np.einsum("tij,tj->ti", matrices, sent)
    if channel.noise > 0:
        if rng is None:
            raise ValueError("a noisy channel needs a random generator")
        noise = rng.normal(0.0, channel.noise, size=(len(sent), 2, 2))
        received = received + noise[:, :, 0] + 1j * noise[:, :, 1]
    return to_bytes(received)


def pack_words(rows):
    """Pack byte rows, two symbols per word, symbol 0 the earlier one."""
    values = [tuple(int(v) for v in row) for row in rows]
    return [pack_word(values[2 * k:2 * k + 2]) for k in range(len(values) // 2)]


def generate(seed, words_per_lane, channel, levels=NOMINAL_LEVELS, lanes=LANES):
    """Words for every lane, with the sent symbols. All lanes share one channel, as XPM is common to them."""
    rng = np.random.default_rng(seed)
    words = []
    sent = []
    clipped = 0
    for _ in range(lanes):
        symbols = random_symbols(rng, 2 * words_per_lane, levels)
        rows, lane_clipped = transmit(symbols, channel, rng)
        words.append(pack_words(rows))
        sent.append(symbols)
        clipped += lane_clipped
    return Stimulus(words=words, sent=sent, clipped=clipped)


def sent_decisions(sent, levels=NOMINAL_LEVELS):
    """The slicer decisions (±1, ±3) that each sent symbol should get, as (dXI, dXQ, dYI, dYQ)."""
    inner, outer = levels
    codes = {-outer: -3, -inner: -1, inner: 1, outer: 3}
    return [tuple(codes[int(v)] for v in (x.real, x.imag, y.real, y.imag)) for x, y in sent]


def decision_errors(decisions, sent, first_word, last_word, levels=NOMINAL_LEVELS):
    """Symbols of words first_word to last_word - 1 whose decisions differ from what was sent."""
    wanted = sent_decisions(sent[2 * first_word:2 * last_word], levels)
    errors = 0
    for k in range(first_word, last_word):
        pair = decisions[k]
        errors += (pair[0] != wanted[2 * (k - first_word)]) + (pair[1] != wanted[2 * (k - first_word) + 1])
    return errors
