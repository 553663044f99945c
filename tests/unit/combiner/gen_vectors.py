#!/usr/bin/env python3
"""Combiner unit vectors"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import combiner as cm  # noqa: E402

LANES = 3
CHANNELS = 4 * LANES
EVENT_WORDS = 8

WRITE_MEM = 1
NOTICE = 2
SKIP = 3
RESTART = 4
BANDS = 5
CONFIG = 6
OVERRUN = 7
CHECK_MEM = 8
CHECK_TABLE = 9
END = 10
ASSERT_OFF = 11
ASSERT_ON = 12

BANK_OF_BAND = (0, 2, 3)
MASK16 = 0xFFFF


def later(a, b):
    difference = (a - b) & MASK16
    return difference != 0 and difference < 0x8000


def next_congruent(base, residue):
    return (base + ((residue - base) & 15)) & MASK16


def pack_values(values):
    return [sum((values[4 * w + n] & MASK16) << (16 * n) for n in range(4)) for w in range(4)]


class Channel:
    def __init__(self):
        self.mask = 0
        self.ready = False
        self.start = 0
        self.next_dump = 0
        self.pred = 0
        self.lost = 0
        self.state = cm.LoopState(0, 0, 0, 0)


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycle = 10
        self.events = []
        self.records = []
        self.memory = {}
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.blk = [0, 0, 0]
        self.running = 0
        self.dump_log2 = 0
        self.gains = cm.GAIN_RESET
        self.overrun = 0
        self.common = 0
        self.sequence = 0
        self.updates = 0
        self.inits = 0

    # Events

    def event(self, cycle, kind, *args):
        words = [cycle, kind] + list(args)
        words += [0] * (EVENT_WORDS - len(words))
        self.events.append(words)

    def wait(self, cycles):
        self.cycle += cycles

    def write(self, cycle, bank, address, data):
        self.memory[(bank, address)] = data
        self.event(cycle, WRITE_MEM, bank, address, data)

    def check_memory(self, cycle, bank, address):
        self.event(cycle, CHECK_MEM, bank, address, self.memory.get((bank, address), 0))

    def check_table(self, cycle, c):
        channel = self.channels[c]
        self.event(cycle, CHECK_TABLE, c, int(channel.ready), channel.start, channel.next_dump)

    def blk_common(self):
        common = None
        for b in range(3):
            if self.running >> b & 1:
                if common is None or later(self.blk[b], common):
                    common = self.blk[b]
        if common is not None:
            self.common = common
        return self.common

    # Configuration

    def set_bands(self, running, blocks):
        self.running = running
        self.blk = list(blocks)
        self.event(self.cycle, BANDS, running, *blocks)
        self.wait(4)
        self.blk_common()

    def set_config(self, dump_log2, gains):
        self.dump_log2 = dump_log2
        self.gains = tuple(gains)
        self.event(self.cycle, CONFIG, dump_log2, *gains)
        self.wait(2)

    def set_overrun(self, flags):
        self.overrun = flags
        self.event(self.cycle, OVERRUN, flags)
        self.wait(2)

    # Channel start

    def random_state(self):
        rng = self.rng
        return cm.LoopState(rng.getrandbits(32),
                            rng.randint(-(1 << 28), 1 << 28) & 0xFFFFFFFF,
                            rng.getrandbits(32),
                            rng.randint(-(1 << 30), 1 << 30) & 0xFFFFFFFF)

    def write_state(self, c, state):
        channel = self.channels[c]
        channel.state = cm.LoopState(*state)
        self.write(self.cycle, 1, 16 * c, state[1] << 32 | state[0])
        self.write(self.cycle, 1, 16 * c + 1, state[3] << 32 | state[2])
        self.wait(2)

    def restart(self, c, mask, start_field, check_after=120):
        """Write CHANNEL[c]; the init pass follows when the combiner is free."""
        channel = self.channels[c]
        self.event(self.cycle, RESTART, c, mask, start_field)
        channel.mask = mask
        channel.lost = 0
        channel.ready = False
        # the table holds the written start block from the write on
        channel.start = next_congruent(start_field, (c + 1) % 16) & MASK16
        when = self.cycle
        self.wait(2)
        if mask == 0:
            return
        self.initialise(c, start_field, when + check_after)

    def initialise(self, c, start_field, check_cycle, ready=True):
        channel = self.channels[c]
        base = start_field if later(start_field, (self.blk_common() + 2) & MASK16) else (self.blk_common() + 2) & MASK16
        channel.start = next_congruent(base, (c + 1) % 16)
        interval = 16 << self.dump_log2
        channel.next_dump = (channel.start + interval - 1) & MASK16
        channel.pred = channel.next_dump
        for b in range(3):
            if channel.mask >> b & 1:
                words = cm.init_nco(channel.state, b, self.dump_log2)
                self.memory[(BANK_OF_BAND[b], 16 * c)] = words[1] << 32 | words[0]
                self.memory[(BANK_OF_BAND[b], 16 * c + 1)] = words[3] << 32 | words[2]
        channel.state = cm.init_state(channel.state, self.dump_log2)
        self.memory[(1, 16 * c)] = channel.state.iono << 32 | channel.state.tau
        self.memory[(1, 16 * c + 1)] = channel.state.dopp << 32 | channel.state.theta
        channel.ready = ready
        self.inits += 1
        for b in range(3):
            if channel.mask >> b & 1:
                self.check_memory(check_cycle, BANK_OF_BAND[b], 16 * c)
                self.check_memory(check_cycle, BANK_OF_BAND[b], 16 * c + 1)
        self.check_memory(check_cycle, 1, 16 * c)
        self.check_memory(check_cycle, 1, 16 * c + 1)
        self.check_table(check_cycle, c)

    # Dumps and updates

    def random_taps(self, style):
        rng = self.rng
        if style == "zero":
            return [0] * 16
        if style == "saturated":
            return [rng.choice((-32768, 32767, -32767, 0)) for _ in range(16)]
        amplitude = rng.choice((40, 300, 3000, 12000, 30000))
        phase = rng.uniform(0, 2 * math.pi)
        centre = 4 + rng.uniform(-1.2, 1.2)
        width = rng.choice((1.5, 2.5, 4.0))
        noise = amplitude * rng.choice((0.0, 0.05, 0.3))
        values = []
        for t in range(8):
            shape = max(0.0, 1 - abs(t - centre) / width)
            for part in (math.cos(phase), math.sin(phase)):
                value = amplitude * shape * part + rng.gauss(0, noise + 1)
                values.append(max(-32768, min(32767, int(round(value)))))
        return values

    def target(self, state, block, pred, band):
        gap = cm.signed(block - pred, 16)
        tau_k = (state.tau + cm.R_BLOCK * gap) & 0xFFFFFFFF
        delay = cm.delay_term(cm.signed(state.iono), band)
        return cm.wrap(cm.M_CODE[band] * (tau_k - delay))

    def update(self, c, present=None, delays=None, style=None, check_after=120, timed_out=False,
               restart_after=None):
        """Dumps of channel c for its next dump block, their notices and the expected record."""
        rng = self.rng
        channel = self.channels[c]
        mask = channel.mask
        if present is None:
            present = mask
        present &= mask
        block = channel.next_dump
        slots = [rng.getrandbits(1) for _ in range(3)]
        taps = [None, None, None]
        taps_q = None
        phases = [None, None, None]
        t0 = self.cycle

        for b in range(3):
            if not present >> b & 1:
                continue
            taps[b] = self.random_taps(style or rng.choice(("peak",) * 8 + ("zero", "saturated")))
            bank = BANK_OF_BAND[b]
            for w, word in enumerate(pack_values(taps[b])):
                self.write(t0, bank, 16 * c + 8 + 4 * slots[b] + w, word)
            if b == 0:
                taps_q = self.random_taps(style or "peak")
                for w, word in enumerate(pack_values(taps_q)):
                    self.write(t0, 1, 16 * c + 8 + 4 * slots[0] + w, word)
            spread = rng.choice((0, 1 << 20, 1 << 27, 1 << 30, 1 << 31))
            offset = rng.randint(-spread, spread - 1) if spread else 0
            code_phase = (self.target(channel.state, block, channel.pred, b) - offset) & 0xFFFFFFFF
            carrier_phase = rng.getrandbits(32)
            phases[b] = (carrier_phase, code_phase)
            self.write(t0, bank, 16 * c, code_phase << 32 | carrier_phase)

        last = t0 + 1
        for b in range(3):
            if present >> b & 1:
                delay = delays[b] if delays else rng.randint(0, 30)
                lane = 4 * b + c // 4
                self.event(t0 + 1 + delay, NOTICE, lane, c, block, slots[b])
                last = max(last, t0 + 1 + delay)

        result = cm.update(c, block, mask, present, taps, taps_q, phases, channel.state,
                           self.gains, self.dump_log2, state_block=channel.pred)
        state = result["state"]

        missing = mask & ~present
        overrun = any(mask >> b & 1 and self.overrun >> (4 * b + c // 4) & 1 for b in range(3))
        header = (0xA55A << 48 | 6 << 40 | c << 32 | block << 16 | missing << 13
                  | channel.lost << 10 | int(overrun) << 9 | self.sequence & 0xFF)
        beats = [header, state.iono << 32 | state.tau, state.dopp << 32 | state.theta] + result["beats"]
        self.records.append(beats)
        self.sequence += 1
        self.updates += 1

        channel.state = state
        channel.lost = 0
        interval = 16 << self.dump_log2
        channel.next_dump = (block + interval) & MASK16
        channel.pred = channel.next_dump
        for b in range(3):
            if result["rates"][b] is not None:
                carrier_rate, code_rate = result["rates"][b]
                self.memory[(BANK_OF_BAND[b], 16 * c + 1)] = code_rate << 32 | carrier_rate
        self.memory[(1, 16 * c)] = state.iono << 32 | state.tau
        self.memory[(1, 16 * c + 1)] = state.dopp << 32 | state.theta

        finish = last + (300 if timed_out else 0) + check_after
        if restart_after is not None:
            return finish, last
        for b in range(3):
            if mask >> b & 1:
                self.check_memory(finish, BANK_OF_BAND[b], 16 * c + 1)
        self.check_memory(finish, 1, 16 * c)
        self.check_memory(finish, 1, 16 * c + 1)
        self.check_table(finish, c)
        self.cycle = finish + 4
        return finish, last

    def skip(self, lane, mask):
        band, lane_index = divmod(lane, 4)
        self.event(self.cycle, SKIP, lane, mask)
        for j in range(4):
            c = 4 * lane_index + j
            if mask >> j & 1 and c < CHANNELS:
                channel = self.channels[c]
                # a channel whose start block lies after blk_common + 2 is left alone
                if later(channel.start, (self.blk_common() + 2) & MASK16):
                    continue
                channel.lost |= 1 << band
                channel.next_dump = next_congruent((self.blk_common() + 2) & MASK16, c)
        self.wait(4)

    def finish(self):
        self.event(self.cycle + 50, END)


def build(seed, rounds):
    s = Scenario(seed)
    rng = s.rng
    print(f"gen_vectors: seed {seed}, {rounds} rounds")

    s.set_config(0, cm.GAIN_RESET)
    s.set_bands(7, (1000, 1000, 1000))

    # Start every channel on a random mask
    masks = {}
    for c in range(CHANNELS):
        masks[c] = (7, 3, 1)[c] if c < 3 else rng.choice((7, 7, 7, 1, 3, 5, 6, 2, 4))
        s.write_state(c, s.random_state())
        s.restart(c, masks[c], rng.choice((0, 1005, 1100)))
        s.wait(60)
    s.wait(200)
    print(f"gen_vectors: {CHANNELS} channels started")

    # Plain updates on random channels
    for _ in range(rounds):
        c = rng.randrange(CHANNELS)
        s.update(c)
    print(f"gen_vectors: {s.updates} plain updates")

    # A band that never sends its notice times out
    c = next(c for c in range(CHANNELS) if s.channels[c].mask == 7)
    s.update(c, present=3, timed_out=True)

    # A stopped band is not waited for
    s.set_bands(3, (1000, 1000, 1000))
    s.update(c, present=3)
    s.set_bands(7, (1000, 1000, 1000))

    # Stale notices, and a notice of a band outside the mask, are dropped
    c2 = next(c for c in range(CHANNELS) if s.channels[c].mask == 3)
    s.event(s.cycle, NOTICE, 4 * 2 + c2 // 4, c2, s.channels[c2].next_dump, 0)
    s.event(s.cycle + 1, NOTICE, 4 * 0 + c2 // 4, c2, (s.channels[c2].next_dump - 16) & MASK16, 0)
    s.wait(400)
    s.update(c2)
    print("gen_vectors: timeout, stopped band and dropped notices")

    # A lane skip moves the next dump and carries the prediction over the gap
    c3 = 5
    s.update(c3)
    s.set_bands(7, (1300, 1300, 1300))
    s.skip(4 * 1 + c3 // 4, 1 << (c3 % 4))
    s.update(c3)
    s.update(c3)

    # A skip while an entry is open keeps the next dump and reports the band lost
    c4 = next(c for c in range(CHANNELS) if s.channels[c].mask == 7)
    t0 = s.cycle
    finish, _ = s.update(c4, present=1, delays=(0, 0, 0), timed_out=True, check_after=150)
    s.records[-1][0] |= 1 << 12
    s.event(t0 + 20, SKIP, 4 * 2 + c4 // 4, 1 << (c4 % 4))

    # A skip before a channel's start block neither marks it lost nor moves its
    # next dump, even when the lane's mask names it
    c8 = 6
    s.write_state(c8, s.random_state())
    s.restart(c8, 7, (s.blk_common() + 40) & MASK16)
    s.wait(150)
    s.skip(4 * 0 + c8 // 4, 1 << (c8 % 4))
    s.check_table(s.cycle, c8)
    s.wait(4)
    s.update(c8)

    # Skips in the cycle after a CHANNEL write and during its init pass leave
    # alone a channel whose written start block lies ahead
    c9 = 10
    s.write_state(c9, s.random_state())
    t0 = s.cycle
    s.restart(c9, 7, (s.blk_common() + 40) & MASK16)
    for delay in (1, 9):
        s.event(t0 + delay, SKIP, 4 * 1 + c9 // 4, 1 << (c9 % 4))
    s.wait(150)
    s.check_table(s.cycle, c9)
    s.wait(4)
    s.update(c9)

    # Skips from a CHANNEL write to the end of its init pass leave alone a
    # channel whose start field lies behind, since the pass puts its start
    # block after blk_common + 2
    c10 = 9
    s.write_state(c10, s.random_state())
    t0 = s.cycle
    s.restart(c10, 7, (s.blk_common() - 40) & MASK16)
    for delay in (1, 9, 15):
        s.event(t0 + delay, SKIP, 4 * 2 + c10 // 4, 1 << (c10 % 4))
    s.wait(150)
    s.check_table(s.cycle, c10)
    s.wait(4)
    s.update(c10)
    print("gen_vectors: lane skips")

    # Overrun flags reach the header
    s.set_overrun(0b000100000010)
    for c in (1, 4, 9):
        if s.channels[c].mask:
            s.update(c)
    s.set_overrun(0)

    # A disable with an entry open discards the update
    c5 = next(c for c in range(CHANNELS) if s.channels[c].mask == 7)
    ch5 = s.channels[c5]
    lane = c5 // 4
    s.event(s.cycle, NOTICE, lane, c5, ch5.next_dump, 0)
    s.event(s.cycle + 20, RESTART, c5, 0, 0)
    ch5.mask = 0
    ch5.start = next_congruent(0, (c5 + 1) % 16)
    ch5.ready = False
    ch5.lost = 0
    s.wait(40)
    s.check_table(s.cycle, c5)
    s.wait(400)
    s.write_state(c5, s.random_state())
    s.restart(c5, 7, 0)
    s.wait(200)
    s.update(c5)
    print("gen_vectors: disable with an entry open")

    # A restart during an update lets the update finish first
    c6 = next(c for c in range(CHANNELS) if s.channels[c].mask == 7)
    finish, last = s.update(c6, delays=(0, 0, 0), restart_after=10)
    s.event(last + 10, RESTART, c6, 5, 0)
    s.channels[c6].mask = 5
    s.channels[c6].ready = False
    s.channels[c6].lost = 0
    s.cycle = last + 12
    s.initialise(c6, 0, last + 200)
    s.cycle = last + 210
    s.update(c6)
    print("gen_vectors: restart during an update")

    # Two channels ready in one cycle are served lowest first. The second one
    # waits for the first, so the bound on the combine is not checked here.
    enabled = [c for c in range(CHANNELS) if s.channels[c].mask]
    a, b = sorted(rng.sample(enabled, 2))
    while a // 4 == b // 4:
        a, b = sorted(rng.sample(enabled, 2))
    t0 = s.cycle
    s.event(t0, ASSERT_OFF)
    s.event(t0 + 190, ASSERT_ON)
    fa, _ = s.update(a, delays=(5, 5, 5), restart_after=0)
    s.cycle = t0
    fb, _ = s.update(b, delays=(5, 5, 5), restart_after=0)
    for c in (a, b):
        ch = s.channels[c]
        for band in range(3):
            if ch.mask >> band & 1:
                s.check_memory(t0 + 200, BANK_OF_BAND[band], 16 * c + 1)
        s.check_memory(t0 + 200, 1, 16 * c)
        s.check_table(t0 + 200, c)
    s.cycle = t0 + 210
    print(f"gen_vectors: channels {a} and {b} in one cycle")

    # An update that becomes ready during an init pass goes first
    free = [c for c in range(CHANNELS) if s.channels[c].mask]
    a = free[0]
    b = free[-1]
    s.write_state(a, s.random_state())
    t0 = s.cycle
    s.event(t0, RESTART, a, s.channels[a].mask, 0)
    s.channels[a].ready = False
    s.channels[a].lost = 0
    s.cycle = t0 + 3
    s.update(b, delays=(0, 0, 0), restart_after=0)
    s.cycle = t0
    s.initialise(a, 0, t0 + 250)
    ch = s.channels[b]
    for band in range(3):
        if ch.mask >> band & 1:
            s.check_memory(t0 + 250, BANK_OF_BAND[band], 16 * b + 1)
    s.check_memory(t0 + 250, 1, 16 * b)
    s.cycle = t0 + 260
    print("gen_vectors: update during an init pass")

    # A disable during an init pass lets the pass finish and leaves the channel not ready
    c7 = next(c for c in range(CHANNELS) if s.channels[c].mask == 7)
    s.write_state(c7, s.random_state())
    t0 = s.cycle
    s.event(t0, RESTART, c7, 7, 0)
    s.channels[c7].lost = 0
    s.cycle = t0 + 2
    s.initialise(c7, 0, t0 + 250, ready=False)
    s.event(t0 + 8, RESTART, c7, 0, 0)
    s.channels[c7].mask = 0
    s.cycle = t0 + 260
    print("gen_vectors: disable during an init pass")

    # Longer dump intervals
    for dump_log2 in (2, 7, 5):
        s.set_config(dump_log2, (rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16)))
        for _ in range(max(4, rounds // 4)):
            s.update(rng.choice([c for c in range(CHANNELS) if s.channels[c].mask]))
        c = rng.choice([c for c in range(CHANNELS) if s.channels[c].mask])
        s.write_state(c, s.random_state())
        s.restart(c, rng.choice((7, 1, 6)), 0)
        s.wait(150)
        s.update(c)
    print(f"gen_vectors: {s.updates} updates and {s.inits} init passes in all")

    s.finish()
    return s


def write_hex(path, words, digits):
    with open(path, "w") as f:
        for word in words:
            f.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=60)
    args = parser.parse_args()

    s = build(args.seed, args.rounds)
    s.events.sort(key=lambda e: e[0])
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "events.hex"), [w for e in s.events for w in e], 16)
    write_hex(os.path.join(args.out, "records.hex"), [w for r in s.records for w in r], 16)
    write_hex(os.path.join(args.out, "counts.hex"), [len(s.events), len(s.records)], 8)
    print(f"gen_vectors: {len(s.events)} events and {len(s.records)} records in {args.out}")


if __name__ == "__main__":
    main()
