"""Closed-loop runs of the block model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.combiner import GAIN_RESET
from model.lane import E1
from model.scenario import Scenario, Track
from model.signal import DOPPLER_SCALE, Satellite, truth_state

# Gains that pull in within a few hundred updates at N = 16 (about 8 Hz of
# delay loop and 50 Hz of carrier loop), for runs short enough to test
FAST_GAINS = (4000, 200, 360, 2500)
FAST_GAINS_E1 = (14000, 0, 360, 2500)
RESET_GAINS = GAIN_RESET
BLOCK_CYCLES = 429


def signed(word):
    return word - (1 << 32) if word >> 31 else word


def run_loop(updates, gains, error, mask=0b111, cn0=58.0, gap=((0, 0), (0, 0), (0, 0)), satellite=None):
    """Track one satellite on channel 0 and compare each new loop state with the truth."""
    satellite = satellite or Satellite(3, position=300.25, doppler=1800.0, iono=0.04, iono_rate=2e-3, cn0=cn0)
    cycles = 3000 + (updates + 2) * 16 * BLOCK_CYCLES
    scenario = Scenario("loop", tracks=[Track(0, satellite, mask, error)], cycles=cycles, gap=gap, gains=gains)
    transactions, _ = scenario.plan_ring()
    model = scenario.run(transactions)

    rows = []
    for (channel, block, result), record in zip(model.results, model.records):
        after = scenario.trace.block(E1, block + 17)
        if after is None:
            break
        position, iono, phase, doppler = truth_state(satellite, scenario.block_sample(block + 17))
        tau, iono_word, theta, dopp = result["state"]
        trace = result["trace"]
        rows.append(dict(
            block=block,
            tau=((tau / 2.0 ** 32 - position) + 0.5) % 1.0 - 0.5,
            iono=signed(iono_word) / 2.0 ** 32 - iono,
            doppler=signed(dopp) / DOPPLER_SCALE - doppler,
            phase=trace["e_phase"],
            prompt=trace["wide_prompt"],
            missing=record.beats[0] >> 13 & 7,
            lost=record.beats[0] >> 10 & 7,
        ))
    return model, rows


def settled(rows, count):
    return rows[-count:]


def locked_share(rows):
    """Share of updates whose wide prompt is in phase."""
    return sum(1 for row in rows if row["prompt"][0] > 0 and abs(row["phase"]) < 8192) / len(rows)
