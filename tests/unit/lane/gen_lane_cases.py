#!/usr/bin/env python3
"""Lane testbench cases from the lane model"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import lane as model  # noqa: E402

MASK32 = 0xFFFFFFFF
LAP_LIMIT = 30
INTERVAL = 16
RUN_LINES = 17
BURST_LINES = 80
UPDATE_LINES = 3

# Nominal code rate of each band in chips per sample
CHIPS_PER_SAMPLE = (0.05, 0.25, 0.5)

SCENARIOS = {
    # four channels on an L5 lane, an idle restart, a restart in mid-burst and
    # accumulators preset near saturation
    "l5_four": dict(band=model.L5, lane=1, slots=(0, 1, 2, 3), blocks=46, shift=2,
                    port=65, ready=60, latency=24, update=60,
                    events=(("restart", 2, 24), ("cancel", 3, 33), ("preset", 1, 4))),
    # three channels, a dump that is never answered, the lap that follows, then a resync
    "l5_skip": dict(band=model.L5, lane=0, slots=(1, 2, 3), blocks=72, shift=1,
                    port=80, ready=80, latency=12, update=40,
                    events=(("stall", 2, 0), ("resync", 60, 3))),
    # two channels, and a third started at block 65 before a resync to block
    # 60, which must leave its first dump at block 80
    "l5_ahead": dict(band=model.L5, lane=0, slots=(1, 2), blocks=84, shift=1,
                     port=80, ready=80, latency=12, update=40,
                     events=(("restart", 0, 40, 65), ("resync", 56, 3))),
    # two channels on an E6 lane, no rounding shift
    "e6_two": dict(band=model.E6, lane=2, slots=(1, 2), blocks=44, shift=0,
                   port=50, ready=50, latency=30, update=60,
                   events=()),
    # one channel on an E1 lane, so every burst follows one of its own channel
    "e1_one": dict(band=model.E1, lane=0, slots=(2,), blocks=44, shift=3,
                   port=60, ready=70, latency=20, update=48,
                   events=()),
    # four channels on an E1 lane, a restart in mid-burst and a preset
    "e1_four": dict(band=model.E1, lane=1, slots=(0, 1, 2, 3), blocks=40, shift=4,
                    port=70, ready=60, latency=24, update=60,
                    events=(("cancel", 1, 30), ("preset", 2, 2))),
}


def next_congruent(at_least, residue):
    """Smallest block at or after at_least that is residue modulo 16."""
    return at_least + (residue - at_least) % 16


def encode_sample(value):
    """Sign and magnitude: bit 1 negative, bit 0 magnitude 3."""
    return (2 if value < 0 else 0) | (1 if abs(value) == 3 else 0)


def preset_values(count):
    """Accumulators close to both 24-bit limits, as the testbench writes them."""
    values = []
    for v in range(count):
        magnitude = (1 << 23) - 1 - 37 * (v % 16)
        values.append(magnitude if (v % 16 + v // 16) % 2 == 0 else -magnitude)
    return values


def pack(values, width, words):
    """Pack values into 64-bit words, value v at bit width x v."""
    vector = 0
    for v, value in enumerate(values):
        vector |= (value & ((1 << width) - 1)) << (width * v)
    return [(vector >> (64 * w)) & ((1 << 64) - 1) for w in range(words)]


class Run:
    """One channel from a start (or restart) to the next restart."""

    def __init__(self, scenario, rng, slot, start_field, blk, trigger):
        band = scenario["band"]
        self.slot = slot
        self.channel = 4 * scenario["lane"] + slot
        self.start_field = start_field
        self.start = next_congruent(max(start_field, blk + 2), (self.channel + 1) % 16)
        self.next_dump = self.start + INTERVAL - 1
        self.trigger = trigger
        self.carrier = rng.getrandbits(32)
        self.code = rng.getrandbits(32)
        self.carrier_rate = rng.getrandbits(32)
        self.code_rate = self.nominal_rate(band, rng)
        self.word0 = self.phase_word()
        self.word1 = self.rate_word()
        self.chips = [rng.getrandbits(1) for _ in range(32 * 160)]
        self.position = 0
        self.accumulators = None
        self.fresh = True
        self.toggle = 0
        self.bursts = []
        self.updates = []
        self.cancels = 0
        self.dumps = 0
        self.stalls = set()
        self.preset = None

    @staticmethod
    def nominal_rate(band, rng):
        rate = int(CHIPS_PER_SAMPLE[band] * (1 << 32))
        return (rate + rng.randint(-(1 << 18), 1 << 18)) & MASK32

    def phase_word(self):
        return (self.code << 32) | self.carrier

    def rate_word(self):
        return (self.code_rate << 32) | self.carrier_rate


def simulate(name, scenario, seed):
    """Work out which channel runs which block, as the lane and the testbench's
    combiner stand-in decide it, and take every compared number from model.lane."""
    rng = random.Random(seed)
    band = scenario["band"]
    boc = band == model.E1
    blocks = scenario["blocks"]
    shift = scenario["shift"]
    values = model.values(band)

    # random samples for every block the ring will hold
    samples = [[(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) for _ in range(64)]
               for _ in range(blocks + 64)]

    restarts = {}
    cancels = {}
    stalls = {}
    presets = {}
    resync = None
    for event in scenario["events"]:
        kind = event[0]
        if kind == "restart":
            restarts[event[2]] = (event[1], event[3] if len(event) > 3 else None)
        elif kind == "cancel":
            cancels[(event[1], event[2])] = True
        elif kind == "stall":
            stalls[event[1]] = event[2]
        elif kind == "preset":
            presets[event[1]] = event[2]
        elif kind == "resync":
            resync = (event[1], event[2])

    runs = []
    active = [None] * 4
    for slot in scenario["slots"]:
        run = Run(scenario, rng, slot, 0, 0, (0, 0, 0))
        if slot in stalls:
            run.stalls.add(stalls[slot])
        run.preset = presets.get(slot)
        runs.append(run)
        active[slot] = run
    skips = []
    loads = 0

    def burst(run, k):
        nonlocal loads
        loads += 1
        window = run.chips[run.position:run.position + 64]
        chips = sum(bit << i for i, bit in enumerate(window))
        partials, run.carrier, run.code, _, count = model.burst(
            band, samples[k], run.carrier, run.code, run.carrier_rate, run.code_rate, chips, 64)
        run.position += 64 - count
        base = [0] * values if run.fresh or run.accumulators is None else run.accumulators
        fresh = run.fresh
        run.fresh = False
        dump = k == run.next_dump
        record = dict(block=k, dump=dump, fresh=fresh, slot=run.toggle, phase=run.phase_word(),
                      partials=partials, dump_words=[0] * 8)
        if dump:
            dumped = model.dump(base, partials, shift)
            record["dump_words"] = pack(dumped[:16], 16, 4) + (pack(dumped[16:], 16, 4) if boc else [0] * 4)
            run.accumulators = [0] * values
            record["acc_words"] = [0] * 12
            run.toggle ^= 1
            stalled = run.dumps in run.stalls
            run.dumps += 1
            if stalled:
                run.updates.append((0, 1))
            else:
                run.carrier_rate = (run.carrier_rate + rng.randint(-(1 << 24), 1 << 24)) & MASK32
                run.code_rate = Run.nominal_rate(band, rng)
                run.updates.append((run.rate_word(), 0))
                run.next_dump = k + INTERVAL
        else:
            run.accumulators = model.accumulate(base, partials)
            acc = run.accumulators
            record["acc_words"] = pack(acc[:16], 24, 6) + (pack(acc[16:], 24, 6) if boc else [0] * 6)
        run.bursts.append(record)
        if run.preset == len(run.bursts) - 1:
            # the testbench overwrites the accumulators once this burst is written back
            assert not dump
            run.accumulators = preset_values(values)

    def skip(blk, overrun):
        # The combiner stand-in leaves a channel whose start block lies after
        # blk + 2 alone, and the lane leaves it out of its skip mask
        skips.append((blk - 1 if overrun else blk, overrun))
        for run in active:
            if run is not None:
                run.fresh = True
                if run.start <= blk + 2:
                    run.next_dump = next_congruent(blk + 2, run.channel % 16)

    k = 0
    while k < blocks:
        lapped = False
        for slot in range(4):
            run = active[slot]
            if run is None or k < run.start:
                continue
            if (slot, k) in cancels:
                # the burst of block k is cut short by a restart of its channel
                loads += 1
                fresh = Run(scenario, rng, slot, k + 4, k + 2, (2, k, len(run.bursts)))
                runs.append(fresh)
                active[slot] = fresh
                continue
            if run.next_dump < k:
                # the update never came, so the lane waits here until the writer laps it
                blk = k + LAP_LIMIT + 1
                if blk > blocks:
                    raise SystemExit(f"{name}: the lap at block {k} falls after the last block")
                skip(blk, True)
                k = blk - 1
                lapped = True
                break
            burst(run, k)
        if lapped:
            continue
        if resync is not None and k == resync[0]:
            k = k + 1 + resync[1]
            skip(k, False)
            continue
        if k in restarts:
            slot, field = restarts[k]
            fresh = Run(scenario, rng, slot, k + 4 if field is None else field, k + 1, (1, k, 0))
            runs.append(fresh)
            active[slot] = fresh
        k += 1

    return dict(samples=samples, runs=runs, skips=skips, loads=loads, resync=resync)


def write_case(folder, name, scenario, seed, result):
    folder.mkdir(parents=True, exist_ok=True)
    band = scenario["band"]

    def write(file, lines):
        with open(folder / file, "w") as out:
            out.write(f"// {name}: generated by tests/unit/lane/gen_lane_cases.py, seed {seed}\n")
            for value in lines:
                out.write(f"{value & MASK32:08x}\n")

    runs = result["runs"]
    chip_lines, run_lines, burst_lines, update_lines = [], [], [], []
    for run in runs:
        chip_base = len(chip_lines)
        for w in range(len(run.chips) // 32):
            chip_lines.append(sum(bit << i for i, bit in enumerate(run.chips[32 * w:32 * w + 32])))
        burst_base = len(burst_lines) // BURST_LINES
        for record in run.bursts:
            lines = [record["block"], record["dump"] | record["fresh"] << 1 | record["slot"] << 2,
                     record["phase"], record["phase"] >> 32]
            for word in record["acc_words"]:
                lines += [word, word >> 32]
            for word in record["dump_words"]:
                lines += [word, word >> 32]
            partials = record["partials"] + [0] * (32 - len(record["partials"]))
            lines += partials
            lines += [0] * (BURST_LINES - len(lines))
            burst_lines += lines
        update_base = len(update_lines) // UPDATE_LINES
        for word, stalled in run.updates:
            update_lines += [word, word >> 32, stalled]
        kind, block, count = run.trigger
        record = [run.slot, run.start_field, run.word0, run.word0 >> 32, run.word1, run.word1 >> 32,
                  chip_base, len(run.chips) // 32, burst_base, len(run.bursts), update_base,
                  len(run.updates), kind, block, count, run.start,
                  MASK32 if run.preset is None else run.preset]
        assert len(record) == RUN_LINES
        run_lines += record

    skip_lines = []
    for block, overrun in result["skips"]:
        skip_lines += [block, overrun]
    resync = result["resync"] or (0xFFFFFFFF, 0)
    params = [band, scenario["lane"], band == model.E1, INTERVAL, scenario["shift"], scenario["blocks"],
              seed, scenario["port"], scenario["ready"], scenario["latency"], len(runs),
              len(burst_lines) // BURST_LINES, len(result["skips"]), resync[0], resync[1],
              scenario["update"], result["loads"]]
    write("params.hex", params)
    sample_lines = []
    for block in result["samples"]:
        for w in range(8):
            word = 0
            for s in range(8):
                i, q = block[8 * w + s]
                word |= (encode_sample(i) | encode_sample(q) << 2) << (4 * s)
            sample_lines.append(word)
    write("samples.hex", sample_lines)
    write("chips.hex", chip_lines)
    write("runs.hex", run_lines)
    write("bursts.hex", burst_lines)
    write("updates.hex", update_lines or [0])
    write("skips.hex", skip_lines or [0])
    bursts = sum(len(run.bursts) for run in runs)
    dumps = sum(sum(record["dump"] for record in run.bursts) for run in runs)
    print(f"case {name}: {len(runs)} channel runs, {bursts} bursts, {dumps} dumps, "
          f"{len(result['skips'])} skips, {result['loads']} bursts started")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder that receives one subfolder per scenario")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    args = parser.parse_args()
    for name in args.names:
        scenario = SCENARIOS[name]
        seed = args.seed * 1000 + sorted(SCENARIOS).index(name)
        write_case(args.out / name, name, scenario, seed, simulate(name, scenario, seed))


if __name__ == "__main__":
    main()
