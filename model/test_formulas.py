"""The register model against the closed-form rules of the processing section, advance by advance."""

import unittest

from sarnen_cpr import (GAIN_MAX, JONES_WIDTH, Settings, cut_byte, cut_coefficient, derotate, energy_target, output_byte,
                        pack_word, run, scale_estimate, seed_estimate, slice_component, unpack_word, word_product)
from stimulus import Channel, generate


def closed_form(lanes, settings, restarts, width=JONES_WIDTH):
    """Every value X(a) written from the values of earlier advances."""
    count = len(lanes[0])
    restart_at = dict(restarts)
    seed = seed_estimate(width)

    def latest_restart(a):
        return max([1] + [r for r in restart_at if r <= a])

    def in_use(a):
        """Settings in use after advance a."""
        r = latest_restart(a)
        return restart_at.get(r, settings)

    def r_word(lane, a):
        return unpack_word(lanes[lane][a - 2])

    def valid(a):
        return a >= 2 and a - 1 >= latest_restart(a)

    E = {0: seed}
    G = {0: settings.gain_reset}
    GB = {0: settings.gain_reset}
    live = {0: False}
    n = {0: 0}
    Q = {0: 0}
    F = {0: 0}
    S = {(lane, 0): (0,) * 8 for lane in range(4)}
    d = {}

    for a in range(1, count + 1):
        now = in_use(a - 1)

        # decisions of r(a - 3), with e(a - 3) = E(a - 4)
        b = a - 3
        if b >= 2 and valid(b):
            e6 = [cut_coefficient(c, width) for c in E[b - 1]]
            for lane in range(4):
                d[lane, b] = tuple(tuple(slice_component(v, 4 * now.slicer_level)
                                         for v in derotate(e6, [cut_byte(x) for x in symbol]))
                                   for symbol in r_word(lane, b))

        # window sums on advance b + 5 for r(b)
        b = a - 5
        F[a] = F[a - 1]
        for lane in range(4):
            S[lane, a] = S[lane, a - 1]
        if b >= 2 and valid(b) and latest_restart(b) == latest_restart(a - 1):
            half = now.half_window
            for lane in range(4):
                product = word_product(r_word(lane, b), d[lane, b])
                if F[a - 1] < half:
                    S[lane, a] = tuple(s + p for s, p in zip(S[lane, a - 1], product))
                else:
                    trailing = word_product(r_word(lane, b - half), d[lane, b - half])
                    S[lane, a] = tuple(s + p - t for s, p, t in zip(S[lane, a - 1], product, trailing))
            if F[a - 1] < half:
                F[a] += 1

        # estimate from the sums after a - 3 and GB(a - 2)
        computed = (a >= 4 and latest_restart(a - 3) == latest_restart(a - 1)
                    and F[a - 3] == in_use(a - 3).half_window)
        if computed:
            total = [sum(S[lane, a - 3][c] for lane in range(4)) for c in range(8)]
            E[a] = scale_estimate(total, GB[a - 2], width)
        else:
            E[a] = seed
        live[a] = live[a - 1] or computed

        # gain loop
        G[a], GB[a], Q[a], n[a] = G[a - 1], GB[a - 1], Q[a - 1], n[a - 1]
        if live[a - 1]:
            target = energy_target(width)
            if n[a - 1] == 0:
                Q[a] = sum(c * c for c in E[a - 1])
            if n[a - 1] == 9 and Q[a - 1] > target + target // 32:
                G[a] = max(G[a - 1] - now.gain_step, 1)
            if n[a - 1] == 9 and Q[a - 1] < target - target // 32:
                G[a] = min(G[a - 1] + now.gain_step, GAIN_MAX)
            if n[a - 1] == 15:
                GB[a] = G[a - 1]
            n[a] = (n[a - 1] + 1) % 64

        if a in restart_at:
            F[a] = 0
            for lane in range(4):
                S[lane, a] = (0,) * 8
            E[a] = seed
            live[a] = False
            G[a] = GB[a] = restart_at[a].gain_reset
            n[a] = 0

    # outputs: r(a) with e(a + D) = E(a + D - 1), into the FIFO on advance a + D + 3
    outputs = [[] for _ in range(4)]
    for a in range(2, count + 1):
        if not valid(a):
            continue
        D = in_use(a).center_delay
        entry = a + D + 3
        if entry > count or any(a < r < entry for r in restart_at):
            continue
        for lane in range(4):
            outputs[lane].append(pack_word([tuple(output_byte(y, width) for y in derotate(E[a + D - 1], symbol))
                                            for symbol in r_word(lane, a)]))

    trace = [E[a] for a in range(count + 1)], [G[a] for a in range(count + 1)], [live[a] for a in range(count + 1)]
    return outputs, trace


class ClosedFormTest(unittest.TestCase):

    def compare(self, settings, restarts, words, channel, seed):
        stimulus = generate(seed=seed, words_per_lane=words, channel=channel)
        result = run(stimulus.words, settings, restarts)
        outputs, (estimates, gains, live) = closed_form(stimulus.words, settings, restarts)
        self.assertEqual(result.estimates, estimates)
        self.assertEqual(result.gains, gains)
        self.assertEqual(result.live, live)
        self.assertEqual(result.outputs, outputs)

    def test_workload(self):
        channel = Channel(polarization_angle=10.0, polarization_phase=20.0, common_phase=10.0,
                          polarization_angle_rate=0.005, common_phase_rate=0.02, noise=1.0)
        self.compare(Settings(window_code=3), [], 700, channel, 41)

    def test_restarts(self):
        channel = Channel(polarization_angle=8.0, polarization_phase=30.0, common_phase=5.0, noise=1.0)
        restarts = [(1, Settings(window_code=7)), (300, Settings(window_code=0, gain_step=8)),
                    (310, Settings(window_code=2, slicer_level=60)), (420, Settings(window_code=5, gain_step=0))]
        self.compare(Settings(), restarts, 700, channel, 42)

    def test_strong_signal_moves_the_gain(self):
        channel = Channel(polarization_angle=5.0, common_phase=5.0, noise=2.0)
        stimulus = generate(seed=43, words_per_lane=500, channel=channel, levels=(23, 69))
        result = run(stimulus.words, Settings(window_code=1, gain_step=16))
        _, (estimates, gains, _) = closed_form(stimulus.words, Settings(window_code=1, gain_step=16), [])
        self.assertEqual(result.gains, gains)
        self.assertEqual(result.estimates, estimates)
        self.assertLess(min(gains), gains[0])


if __name__ == "__main__":
    unittest.main()
