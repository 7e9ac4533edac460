"""Words dropped by a restart and the first good output."""

import unittest

from sarnen_cpr import Settings, run
from stimulus import Channel, generate

CHANNEL = Channel(polarization_angle=10.0, polarization_phase=20.0, common_phase=10.0, noise=1.0)


class RestartDropTest(unittest.TestCase):

    def check_drop(self, old, new, restart_at=300, words=450):
        stimulus = generate(seed=31, words_per_lane=words, channel=CHANNEL)
        plain = run(stimulus.words, old)
        restarted = run(stimulus.words, old, [(restart_at, new)])
        dropped = old.window // 4 + 12

        # Advance a takes word a - 1, so the words taken by advances r - W/4 - 12 to r - 1 are these.
        first_dropped = restart_at - dropped - 1
        kept_before = list(range(first_dropped))
        for lane in range(4):
            indices = restarted.output_indices[lane]
            self.assertEqual(indices[:first_dropped], kept_before)
            self.assertEqual(indices[first_dropped], restart_at - 1, "first good output is the word taken by r")
            self.assertEqual(indices[first_dropped:], list(range(restart_at - 1, indices[-1] + 1)))
            self.assertEqual(restarted.outputs[lane][:first_dropped], plain.outputs[lane][:first_dropped])

        # The last word kept enters the FIFO on the restart advance itself.
        self.assertEqual(restarted.output_advances[0][first_dropped - 1], restart_at)
        return restarted

    def test_drop_at_window_128(self):
        self.check_drop(Settings(window_code=7), Settings(window_code=0, gain_step=8))

    def test_drop_at_window_48(self):
        self.check_drop(Settings(window_code=2), Settings(window_code=7))

    def test_drop_at_window_16(self):
        self.check_drop(Settings(window_code=0), Settings(window_code=3))

    def test_restart_without_change_of_settings(self):
        self.check_drop(Settings(window_code=3), Settings(window_code=3))

    def test_restart_on_first_advance_drops_nothing(self):
        stimulus = generate(seed=32, words_per_lane=200, channel=CHANNEL)
        settings = Settings(window_code=5, slicer_level=60, gain_step=2)
        direct = run(stimulus.words, settings)
        restarted = run(stimulus.words, Settings(), [(1, settings)])
        self.assertEqual(direct.outputs, restarted.outputs)
        self.assertEqual(direct.estimates, restarted.estimates)
        self.assertEqual(restarted.output_indices[0][0], 0)

    def test_fifo_entry_follows_the_window_in_use(self):
        restart_at = 300
        old = Settings(window_code=7)
        new = Settings(window_code=0)
        result = self.check_drop(old, new, restart_at)

        # Word k is r(k + 2), which enters the FIFO on advance k + 2 + W/4 + 12.
        for k, entry in zip(result.output_indices[0], result.output_advances[0]):
            window = old.window if k < restart_at - 1 else new.window
            self.assertEqual(entry, k + 2 + window // 4 + 12, f"word {k}")


if __name__ == "__main__":
    unittest.main()
