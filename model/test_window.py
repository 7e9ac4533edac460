"""Window sums, fill count and the timing of the estimation loop."""

import copy
import unittest

from sarnen_cpr import JONES_WIDTH, SarnenCpr, Settings, seed_estimate, unpack_word, word_product
from stimulus import Channel, generate

CHANNEL = Channel(polarization_angle=10.0, polarization_phase=20.0, common_phase=10.0, noise=1.0)


def lane_words(stimulus, index):
    return [lane[index] for lane in stimulus.words]


def expected_sums(part, words, indices):
    total = (0,) * 8
    for k in indices:
        product = word_product(unpack_word(words[k]), part.decisions[k])
        total = tuple(s + p for s, p in zip(total, product))
    return total


class WindowSumTest(unittest.TestCase):

    def test_restart_over_stale_trailing_data(self):
        # Run at W = 128 so that every history stage holds a live word, then restart to W = 16.
        stimulus = generate(seed=11, words_per_lane=400, channel=CHANNEL)
        restart_at = 300
        new = Settings(window_code=0)
        core = SarnenCpr(Settings(window_code=7))
        for a in range(1, restart_at + 40):
            core.advance(lane_words(stimulus, a - 1), new if a == restart_at else None)
            if a < restart_at:
                continue

            # Word k enters the sums on advance k + 7, and the first word after the restart is k = restart_at - 1.
            newest = a - 7
            oldest = max(restart_at - 1, newest - new.half_window + 1)
            indices = range(oldest, newest + 1)
            for lane, part in enumerate(core.partitions):
                expected = expected_sums(part, stimulus.words[lane], indices)
                self.assertEqual(part.S, expected, f"lane {lane} after advance {a}")
                self.assertEqual(part.F, min(len(indices), new.half_window))

        self.assertEqual(core.partitions[0].F, new.half_window)

    def test_sums_hold_the_last_half_window_of_words(self):
        stimulus = generate(seed=12, words_per_lane=200, channel=CHANNEL)
        settings = Settings(window_code=2)
        core = SarnenCpr(settings)
        for a in range(1, 200):
            core.advance(lane_words(stimulus, a - 1))
            newest = a - 7
            indices = range(max(0, newest - settings.half_window + 1), newest + 1)
            for lane, part in enumerate(core.partitions):
                self.assertEqual(part.S, expected_sums(part, stimulus.words[lane], indices), f"advance {a}")


class LoopTimingTest(unittest.TestCase):

    def run_core(self, settings, advances, seed=13):
        stimulus = generate(seed=seed, words_per_lane=advances + 40, channel=CHANNEL)
        core = SarnenCpr(settings)
        for a in range(1, advances + 1):
            core.advance(lane_words(stimulus, a - 1))
        return core, stimulus

    def test_first_estimate_from_reset(self):
        for code in (0, 3, 7):
            settings = Settings(window_code=code)
            core, _ = self.run_core(settings, settings.half_window + 12)
            first = settings.half_window + 9
            self.assertEqual(core.live_flags.index(True), first, f"code {code}")
            self.assertTrue(all(e == seed_estimate(JONES_WIDTH) for e in core.estimates[:first]))
            self.assertNotEqual(core.estimates[first], seed_estimate(JONES_WIDTH))

    def test_forced_estimate_reaches_estimate_nine_advances_later(self):
        core, stimulus = self.run_core(Settings(), 200)
        forced = copy.deepcopy(core)
        e = core.E
        forced.E = (e[2], e[3], e[0], e[1], e[6], e[7], e[4], e[5])

        first_difference = None
        for a in range(201, 240):
            words = lane_words(stimulus, a - 1)
            core.advance(words)
            forced.advance(words)
            if first_difference is None and forced.E != core.E:
                first_difference = a
        self.assertEqual(first_difference, 200 + 9)

    def test_word_reaches_estimate_nine_advances_after_it_is_taken(self):
        core, stimulus = self.run_core(Settings(), 200)
        changed = copy.deepcopy(core)
        taken_at = 201
        first_difference = None
        for a in range(taken_at, 240):
            words = lane_words(stimulus, a - 1)
            core.advance(words)
            if a == taken_at:
                words = [word ^ 0x00000000_80808080 for word in words]
            changed.advance(words)
            if first_difference is None and changed.E != core.E:
                first_difference = a
        self.assertEqual(first_difference, taken_at + 9)


if __name__ == "__main__":
    unittest.main()
