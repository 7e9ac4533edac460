"""Input levels, byte headroom, word packing and the G0 table."""

import itertools
import unittest

import numpy as np

from sarnen_cpr import GAIN_RESET, Settings, pack_word, seed_value, unpack_word
from stimulus import NOMINAL_LEVELS, Channel, transmit

WORST_ROTATION = Channel(polarization_angle=45.0, common_phase=-45.0)


def every_symbol(levels):
    inner, outer = levels
    amplitudes = (-outer, -inner, inner, outer)
    pairs = [(complex(a, b), complex(c, d)) for a, b, c, d in itertools.product(amplitudes, repeat=4)]
    return np.array(pairs)


class HeadroomTest(unittest.TestCase):

    def test_two_corners_add_to_120(self):
        corner = np.array([[60 + 60j, 60 + 60j]])
        rows, clipped = transmit(corner, WORST_ROTATION)
        self.assertEqual(clipped, 0)
        self.assertEqual(rows[0].tolist(), [0, 0, 120, 0])

    def test_corners_at_72_clip(self):
        corner = np.array([[72 + 72j, 72 + 72j]])
        rows, clipped = transmit(corner, WORST_ROTATION)
        self.assertEqual(clipped, 1)
        self.assertEqual(rows[0].tolist(), [0, 0, 127, 0])

    def test_nominal_levels_never_clip(self):
        symbols = every_symbol(NOMINAL_LEVELS)
        for angle, phase in itertools.product(range(0, 91, 5), range(-90, 91, 5)):
            channel = Channel(polarization_angle=angle, polarization_phase=phase, common_phase=-45.0)
            _, clipped = transmit(symbols, channel)
            self.assertEqual(clipped, 0, f"angle {angle}, phase {phase}")
        _, clipped = transmit(symbols, WORST_ROTATION)
        self.assertEqual(clipped, 0)

    def test_levels_of_24_and_72_clip(self):
        _, clipped = transmit(every_symbol((24, 72)), WORST_ROTATION)
        self.assertGreater(clipped, 0)


class FormatTest(unittest.TestCase):

    def test_field_positions(self):
        word = pack_word([(1, 2, 3, 4), (-1, -2, -3, -128)])
        self.assertEqual(word, 0x80FDFEFF_04030201)
        self.assertEqual(unpack_word(word), [(1, 2, 3, 4), (-1, -2, -3, -128)])

    def test_byte_range(self):
        with self.assertRaises(ValueError):
            pack_word([(128, 0, 0, 0), (0, 0, 0, 0)])


class GainTableTest(unittest.TestCase):

    def test_table_follows_the_formula(self):
        for code, g0 in enumerate(GAIN_RESET):
            window = Settings(window_code=code).window
            self.assertEqual(g0, round(33554.432 / window))

    def test_nominal_levels_give_the_seed(self):
        inner, outer = NOMINAL_LEVELS
        for code, g0 in enumerate(GAIN_RESET):
            window = Settings(window_code=code).window
            diagonal = 4 * window * (inner * 1 + outer * 3)
            self.assertEqual(diagonal, 800 * window)
            for width in (8, 9, 10):
                estimate = diagonal * g0 / 2 ** (26 - width)
                self.assertLess(abs(estimate / (1.6 * 2 ** (width - 2)) - 1), 0.002, f"code {code}, width {width}")

    def test_seed_values(self):
        self.assertEqual([seed_value(width) for width in (8, 9, 10)], [102, 205, 410])


if __name__ == "__main__":
    unittest.main()
