"""Tentative cuts and the slicer."""

import unittest

from sarnen_cpr import cut_byte, cut_coefficient, derotate, sat, slice_component, tentative_decisions

WIDTH = 9
SLICER_LEVEL = 64


def truncated_decisions(e, symbol, slicer_level, width, coefficient_bits):
    """Decisions with cuts that drop bits instead of rounding, on the slicer's 6-bit scale."""
    e_cut = tuple(sat(c >> (width - coefficient_bits), coefficient_bits) for c in e)
    r_cut = tuple(sat(x >> 2, 6) for x in symbol)
    scale = 1 << (6 - coefficient_bits)
    return tuple(slice_component(scale * v, 4 * slicer_level) for v in derotate(e_cut, r_cut))


class CutTest(unittest.TestCase):

    def test_coefficients_round_to_nearest(self):
        self.assertEqual(cut_coefficient(205, WIDTH), 26)
        self.assertEqual(cut_coefficient(127, WIDTH), 16)
        self.assertEqual(cut_coefficient(-1, WIDTH), 0)
        self.assertEqual(cut_coefficient(-4, WIDTH), 0)
        self.assertEqual(cut_coefficient(-5, WIDTH), -1)
        self.assertEqual(cut_coefficient(255, WIDTH), 31)
        self.assertEqual(cut_coefficient(-255, WIDTH), -31)

    def test_bytes_round_to_nearest(self):
        self.assertEqual(cut_byte(96), 24)
        self.assertEqual(cut_byte(61), 15)
        self.assertEqual(cut_byte(62), 16)
        self.assertEqual(cut_byte(-2), 0)
        self.assertEqual(cut_byte(-3), -1)
        self.assertEqual(cut_byte(127), 31)
        self.assertEqual(cut_byte(-128), -31)

    def test_cut_keeps_its_scale_at_every_width(self):
        for width in (8, 9, 10):
            self.assertEqual(cut_coefficient(1 << (width - 2), width), 16)

    def test_slicer_thresholds(self):
        threshold = 4 * SLICER_LEVEL
        cases = {threshold: 3, threshold - 1: 1, 0: 1, -1: -1, -threshold: -1, -threshold - 1: -3}
        for v, expected in cases.items():
            self.assertEqual(slice_component(v, threshold), expected, v)


class DirectedSlicerTest(unittest.TestCase):
    """E11 = E22 = 127 - 1j and E12 = E21 = -1j, one LSB off identity with 1.0 = 128, on X = Y = 96 + 96j."""

    estimate = (127, -1, 0, -1, 0, -1, 127, -1)
    corner = (96, 96, 96, 96)

    def test_rounded_six_bit_cut_decides_three(self):
        self.assertEqual(tentative_decisions(self.estimate, self.corner, SLICER_LEVEL, WIDTH), (3, 3, 3, 3))

    def test_truncated_five_bit_cut_decides_one(self):
        decisions = truncated_decisions(self.estimate, self.corner, SLICER_LEVEL, WIDTH, 5)
        self.assertEqual(decisions, (1, 3, 1, 3))

    def test_truncated_six_bit_cut_keeps_this_corner(self):
        # Dropping bits at 6 bits gives 312 against the threshold of 256 here, so this corner alone needs the
        # 5-bit cut to fail. The rounding still matters for the bias that the cut tests above pin down.
        decisions = truncated_decisions(self.estimate, self.corner, SLICER_LEVEL, WIDTH, 6)
        self.assertEqual(decisions, (3, 3, 3, 3))


if __name__ == "__main__":
    unittest.main()
