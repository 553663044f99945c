"""Lane arithmetic checks"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import lane


def test_rounding():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((14, 2), 4), ((1 << 30, 2), 32767), ((-(1 << 30), 2), -32768), ((1234, 0), 1234)]
    for (value, shift), want in cases:
        got = lane.round_half_even_sat16(value, shift)
        assert got == want, f"round_half_even_sat16({value}, {shift}) = {got}, want {want}"
    assert lane.sat24(1 << 24) == (1 << 23) - 1
    assert lane.sat24(-(1 << 24)) == -(1 << 23)


def test_vector_burst_matches():
    generator = random.Random(11)
    for trial in range(600):
        band = generator.choice(lane.BANDS)
        samples = [(generator.choice((-3, -1, 1, 3)), generator.choice((-3, -1, 1, 3))) for _ in range(64)]
        nominal = (214748365, 1 << 30, 1 << 31)[band]
        code_rate = (nominal + generator.randint(-1 << 20, 1 << 20)) & 0xFFFFFFFF
        count = generator.randint(lane.BURST_CHIPS[band] + 3, 72)
        arguments = (band, samples, generator.getrandbits(32), generator.getrandbits(32),
                     generator.getrandbits(32), code_rate, generator.getrandbits(count), count)
        assert lane.burst(*arguments) == lane.burst_vector(*arguments), f"trial {trial}, band {band}"


def test_prompt_peak():
    generator = random.Random(3)
    for band in lane.BANDS:
        rate = (0.05, 0.25, 0.5)[band]
        chips = [generator.randint(0, 1) for _ in range(72)]
        samples = []
        for n in range(64):
            position = n * rate
            value = 3 * (1 - 2 * chips[2 + int(position)])
            if band == lane.E1 and position % 1.0 >= 0.5:
                value = -value
            samples.append((value, value))
        word = sum(bit << i for i, bit in enumerate(chips))
        partials = lane.burst(band, samples, 0, 0, 0, int(rate * 2 ** 32), word, 72)[0]
        power = [partials[2 * t] ** 2 + partials[2 * t + 1] ** 2 for t in range(8)]
        assert power.index(max(power)) == 4, f"band {band}: peak at tap {power.index(max(power))}"
