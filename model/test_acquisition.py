"""Acquisition from the seed and the gain loop."""

import math
import unittest

import numpy as np

from sarnen_cpr import JONES_WIDTH, Settings, run, seed_value
from stimulus import Channel, decision_errors, generate, jones_matrices

ROTATED = Channel(polarization_angle=12.0, polarization_phase=30.0, common_phase=12.0)


def columns(e):
    return (e[0], e[1], e[4], e[5]), (e[2], e[3], e[6], e[7])


def as_matrix(e):
    return np.array([[complex(e[0], e[1]), complex(e[2], e[3])], [complex(e[4], e[5]), complex(e[6], e[7])]])


def alignment(e, channel):
    """|<E, J>| / (|E| |J|), 1.0 when E is a multiple of the channel's Jones matrix."""
    estimate = as_matrix(e)
    jones = jones_matrices(channel, [0])[0]
    inner = np.vdot(jones, estimate)
    return abs(inner) / (np.linalg.norm(estimate) * np.linalg.norm(jones))


def unitary_ratio(e):
    """Frobenius norm of E against 1.6 times a unitary matrix."""
    return float(np.linalg.norm(as_matrix(e))) / (math.sqrt(2) * 1.6 * (1 << (JONES_WIDTH - 2)))


class AcquisitionTest(unittest.TestCase):

    def check_acquired(self, result, stimulus, first_word, last_word, first_live):
        for lane in range(4):
            errors = decision_errors(result.decisions[lane], stimulus.sent[lane], first_word, last_word)
            self.assertEqual(errors, 0, f"lane {lane}")
        self.assertTrue(all(result.live[first_live:]))
        for e in result.estimates[first_live:]:
            first, second = columns(e)
            self.assertNotEqual(first, second)
        self.assertGreater(alignment(result.estimates[-1], ROTATED), 0.99)

    def test_from_reset(self):
        settings = Settings(window_code=3)
        stimulus = generate(seed=21, words_per_lane=600, channel=ROTATED)
        result = run(stimulus.words, settings)

        # The rotation is large enough that the seed alone misdecides.
        self.assertGreater(decision_errors(result.decisions[0], stimulus.sent[0], 0, 32), 0)

        first_live = result.live.index(True)
        self.assertEqual(first_live, settings.half_window + 9)
        self.check_acquired(result, stimulus, first_live + 2 * settings.half_window, 590, first_live)

    def test_from_restart(self):
        restart_at = 300
        new = Settings(window_code=3)
        stimulus = generate(seed=22, words_per_lane=700, channel=ROTATED)
        result = run(stimulus.words, Settings(window_code=7), [(restart_at, new)])

        first_live = result.live.index(True, restart_at)
        self.assertEqual(first_live, restart_at + new.half_window + 8)
        self.assertFalse(any(result.live[restart_at:first_live]))
        self.check_acquired(result, stimulus, first_live + 2 * new.half_window, 690, first_live)


class GainTest(unittest.TestCase):

    def test_gain_reload_at_restart(self):
        restart_at = 400
        new = Settings(window_code=0, gain_step=8)
        stimulus = generate(seed=23, words_per_lane=500, channel=ROTATED)
        result = run(stimulus.words, Settings(window_code=7), [(restart_at, new)])

        self.assertEqual(result.gains[restart_at], 2097)
        self.assertEqual(result.encoded_gains[restart_at], 2097)
        self.assertEqual(result.estimates[restart_at], (seed_value(JONES_WIDTH), 0, 0, 0, 0, 0, seed_value(JONES_WIDTH), 0))

        first_live = result.live.index(True, restart_at)
        ratio = unitary_ratio(result.estimates[first_live])
        self.assertLess(abs(ratio - 1.0), 0.1, f"first estimate after the restart at {ratio:.3f} of 1.6 unitary")

    def test_gain_steps_down_every_64_advances_on_a_strong_signal(self):
        settings = Settings(window_code=3, gain_step=4)
        stimulus = generate(seed=24, words_per_lane=400, channel=ROTATED, levels=(22, 66))
        result = run(stimulus.words, settings)

        first_live = result.live.index(True)
        g0 = settings.gain_reset
        for a in range(first_live, 400):
            moves = len(range(first_live + 10, a + 1, 64))
            loads = len(range(first_live + 16, a + 1, 64))
            self.assertEqual(result.gains[a], g0 - 4 * moves, f"G after advance {a}")
            self.assertEqual(result.encoded_gains[a], g0 - 4 * loads, f"GB after advance {a}")


if __name__ == "__main__":
    unittest.main()
