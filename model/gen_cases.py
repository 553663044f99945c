#!/usr/bin/env python3
"""Testbench case writer"""

import argparse
import dataclasses
import math
import os
import sys
import time

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import registers as reg
from model.block import (BURST_CYCLES, NOTICE_DELAY, RING_LANDING, RING_NOMINAL, CodeStall, later, record_lines,
                         update_start_lines)
from model.lane import BANDS, BAND_NAMES, E1, E6, L5
from model.scenario import READ_PITCH, WRITE_PITCH, Scenario, Track
from model.signal import SEQUENCE_LENGTH, Satellite, chip_words
from model.stream import word_cycle

HEADER = "// Written by model/gen_cases.py, do not edit"
STREAM_START = 100
CHIP_MARGIN = 256

# Loop gains written to GAIN_CODE, GAIN_IONO, GAIN_PHASE and GAIN_FREQ. The
# reset values of the combiner description are written because the register
# file resets them to zero. The E1 offset run uses a fast delay loop so that
# the pull-in shows within a bench run.
GAINS = (64, 200, 55, 56)
E1_OFFSET_GAINS = (65535, 0, 360, 2500)

# Core reset run: the reset lands this many cycles after the model offers the
# second record, so that the record is half sent at a low ready rate.
RESET_AXIS_READY = 10
RESET_AFTER_RECORD = 28

# Ring reset run: the ring reset falls this many ring cycles after the status
# byte of the cut write, and the spare loop state word takes these values
# before, during and after it.
CUT_EDGES_AFTER_STATUS = 3
SPARE_WORDS = (0x0F0F1234, 0xA5A55678, 0x5A5A9ABC)

# Strong E1 run: a satellite on an alternating E1 code, handed over half a
# chip off, and an echo of it a quarter chip away. The quadrature early and
# late then reach about 20,000 each with one sign, so that their sum needs 17
# bits in the discriminator products, and the echo keeps the prompt large
# enough that e_boc does not saturate. Dumps of 128 blocks reach these levels,
# and every gain is zero so that each dump sees the same offsets. The seed
# gives E - L bit 5 set in two of the three updates, so that the top Booth
# digit of (E - L)(E + L) meets a one in that bit.
STRONG_CN0 = 70.0
ECHO_CN0 = 64.0
ECHO_SHIFT = -0.25
STRONG_DUMP_LOG2 = 3
STRONG_UPDATES = 3
OPEN_LOOP_GAINS = (0, 0, 0, 0)
STRONG_SEED = 2

# The strong run also disables an E1 channel of lane 1 during its fifth
# burst. The write is sent 45 cycles before the model's burst start, so that
# the model lands it at most 55 cycles into the 68-cycle burst.
CUT_BURST = 4
CUT_LEAD = 45

# Skips at a channel start. E6 sends no word from 930 until 30 cycles before
# E1 and L5 complete block 47, so that it stops inside block 45, aligns at
# block 48 and its lane 0 skips. The skip reaches the combiner four cycles
# after that completion. The CHANNEL[1] write is sent so that the testbench's
# ring restarts the channel one cycle before the skip (skip_at_write), or 18
# cycles before it, so that its init pass ends in the cycle before the skip
# (skip_at_init_end). The ring lands a write only at one of its own clock
# edges, about every 5.5 core cycles, so skip_at_init_end delays the streams
# by one cycle to reach its cycle. Each pair gives the stream delay and how
# many cycles before the completion the write is sent.
E6_PAUSE = 900
E6_RESUME_LEAD = 30
SKIP_AIMS = {"skip_at_write": (0, 61), "skip_at_init_end": (1, 79)}

# Testbench time base in picoseconds
RESET_CYCLES = 16
CORE_PERIOD_PS = 7300
RING_PERIOD_PS = 40000

# Words per band that arrive in exactly the same cycles as word 0 onwards
LOCKSTEP_WORDS = 125
LOCKSTEP_CYCLES = 1674


class AlternatingSatellite(Satellite):
    """A satellite whose E1 chips alternate, so that its code repeats every two chips."""

    def sequence(self, band):
        if band == E1:
            return np.resize(np.array((0, 1), dtype=np.uint8), SEQUENCE_LENGTH)
        return super().sequence(band)


def satellites(count, seed=7):
    """A fixed constellation with spread code delays, Doppler and ionosphere."""
    generator = np.random.default_rng(seed)
    result = []
    for n in range(count):
        result.append(Satellite(
            number=n + 1,
            position=float(generator.uniform(200.0, 900.0)),
            doppler=float(generator.uniform(-3500.0, 3500.0)),
            phase=float(generator.uniform(0.0, 1.0)),
            iono=float(generator.uniform(0.01, 0.08)),
            iono_rate=float(generator.uniform(-2e-4, 2e-4)),
            cn0=float(generator.uniform(52.0, 58.0)),
        ))
    return result


def handover_error(channel):
    """A small loop-state error at hand-over, different per channel."""
    generator = np.random.default_rng(100 + channel)
    return (float(generator.uniform(-0.05, 0.05)), float(generator.uniform(-0.005, 0.005)),
            float(generator.uniform(-0.05, 0.05)), float(generator.uniform(-20.0, 20.0)))


def tracks(channels, constellation, mask=0b111):
    return [Track(c, constellation[c], mask, handover_error(c)) for c in channels]


def start_all(scenario, transactions, cycle, pending, after=0):
    """Start tracks in the order that reaches the earliest start blocks."""
    pending = list(pending)
    while pending:
        best = None
        for track in pending:
            landing = cycle + 4 * WRITE_PITCH + 200
            common = scenario.trace.blk_common(landing)
            start = max(track.start, common + 2)
            start += ((track.channel + 1) % 16 - start) % 16
            if best is None or start < best[0]:
                best = (start, track)
        pending.remove(best[1])
        cycle = scenario.start_track(transactions, cycle, best[1], after)
    return cycle


def configure(scenario, cycle):
    transactions = [reg.Transaction(cycle, reg.WRITE, reg.CONFIG,
                                    reg.config_word(scenario.lanes, scenario.dump_log2, scenario.dump_shift))]
    cycle += WRITE_PITCH
    for n, gain in enumerate(scenario.gains):
        transactions.append(reg.Transaction(cycle, reg.WRITE, reg.GAIN_CODE + n, gain))
        cycle += WRITE_PITCH
    transactions.append(reg.Transaction(cycle, reg.READ, reg.ID, reg.ID_VALUE))
    return transactions, cycle + READ_PITCH


def quiet_end(cycles, channels, start=STREAM_START):
    """A run length near cycles whose last two blocks hold no dump, so every dump is served before the streams end."""
    residues = {c % 16 for c in channels}
    index = (cycles - start) * 1000 // (32 * 13392)
    while index % 16 in residues or (index - 1) % 16 in residues:
        index += 1
    return word_cycle(start, 32 * index + 31) + 40


def block_complete(scenario, index, band=E1, after=0):
    return scenario.trace.block(band, index, after).complete


# Read-back of the state SRAMs

E1_SETS = ((reg.SRAM_E1_A, slice(0, 16)), (reg.SRAM_E1_B, slice(16, 32)))


def state_half(values, width, word, high):
    """32-bit half of a word of values packed from bit 0, width bits each, from the first word on."""
    bits = 0
    for n, value in enumerate(values):
        bits |= (value & ((1 << width) - 1)) << (width * n)
    return bits >> (64 * word + 32 * high) & 0xFFFFFFFF


def settled(model, cycles):
    """A cycle after the streams end by which every burst, pass and dump is over."""
    last = max((burst[0] for burst in model.bursts), default=0)
    return max(cycles, last + BURST_CYCLES + NOTICE_DELAY) + 4 * READ_PITCH


def state_reads(cycle, expected):
    """Reads of (address, value) pairs, READ_PITCH apart, leaving out values that the bench takes as any."""
    transactions = []
    for address, value in expected:
        if value != reg.ANY:
            transactions.append(reg.Transaction(cycle, reg.READ, address, value))
            cycle += READ_PITCH
    return transactions


def tap_zero_reads(model, cycle, channels):
    """Reads of tap 0 in the last dump and in the accumulators of E1 channels, in both sets.

    The combiner uses taps 2 to 6 only, so no record shows tap 0.
    """
    expected = []
    for c in channels:
        state = model.lane_channels[E1][c]
        slot = state.slot_next ^ 1
        if state.slots[slot] is None or state.accumulators is None:
            continue
        for sram, values in E1_SETS:
            dump = state_half(state.slots[slot][values], 16, 0, 0)
            expected.append((reg.state_address(sram, c, 8 + 4 * slot, False), dump))
            expected.append((reg.state_address(sram, c, 2, False), state_half(state.accumulators[values], 24, 0, 0)))
    return state_reads(cycle, expected)


# Runs

def run_workload(lanes, constellation):
    # lengthen the run past 20,000 cycles only if the last dumps would meet the end of the streams
    for cycles in range(20000, 22000, 25):
        scenario = Scenario("workload", tracks(range(4 * lanes), constellation), lanes=lanes,
                            cycles=cycles, start=(STREAM_START,) * 3, gains=GAINS)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, scenario.tracks)

        # read every lane's counters at the end
        cycle = 20000 - 2 * 3 * lanes * READ_PITCH - 400
        for band in BANDS:
            for lane in range(lanes):
                index = reg.lane_index(band, lane)
                for address in (reg.LANE_SAMPLES + 2 * index, reg.LANE_BUSY + 2 * index):
                    transactions.append(reg.Transaction(cycle, reg.READ, address, reg.ANY))
                    cycle += READ_PITCH
        if not scenario.run(transactions).doubts:
            break
    return scenario, transactions


def run_idle(lanes, constellation):
    scenario = Scenario("idle", [], lanes=lanes, cycles=20000, start=(STREAM_START,) * 3, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    transactions.append(reg.Transaction(scenario.cycles // 2, reg.READ, reg.BLOCK, reg.ANY))
    return scenario, transactions


def run_e1_four(lanes, constellation):
    scenario = Scenario("e1_four", tracks(range(4), constellation, mask=0b001), lanes=lanes,
                        cycles=20000, start=(STREAM_START,) * 3, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)
    return scenario, transactions


def run_lane_load(lanes, constellation):
    channels = [0, 4, 5] + ([8, 9, 10] if lanes > 2 else [1, 2])

    # Leave channel 5 off E1, so E1 lane 1 carries channel 4 alone
    masks = {5: 0b110}

    # Run channel 3 on E6 alone, so a band mask with one bit starts a channel
    if lanes == 2:
        channels.append(3)
        masks[3] = 0b010
    track_list = [Track(c, constellation[c], masks.get(c, 0b111), handover_error(c)) for c in channels]
    scenario = Scenario("lane_load", track_list, lanes=lanes,
                        cycles=quiet_end(30000, channels), start=(STREAM_START,) * 3, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)

    # Write the high half of an unused state word before its low half, then read both back
    spare = 4 * lanes - 1
    cycle = max(t.cycle for t in transactions) + WRITE_PITCH
    halves = ((1, 0x93579BDF), (0, 0x2468ACE0))
    for high, value in halves:
        transactions.append(reg.Transaction(cycle, reg.WRITE, reg.state_address(reg.SRAM_E1_A, spare, 5, high), value))
        cycle += WRITE_PITCH
    for high, value in halves:
        transactions.append(reg.Transaction(cycle, reg.READ, reg.state_address(reg.SRAM_E1_A, spare, 5, high), value))
        cycle += READ_PITCH
    return scenario, transactions


def run_retune(lanes, constellation):
    channels = [1, 2, 5, 6]
    scenario = Scenario("retune", tracks(channels, constellation), lanes=lanes,
                        cycles=quiet_end(37000, channels + [3]), start=(STREAM_START,) * 3, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)

    # lengthen N to 32 blocks before the first dumps, in a block without dumps
    config = reg.config_word(lanes, 1, scenario.dump_shift + 1)
    transactions.append(reg.Transaction(block_complete(scenario, 28) + 100, reg.WRITE, reg.CONFIG, config))

    # disable channel 2 between its bursts, then start channel 3
    transactions.append(reg.Transaction(block_complete(scenario, 44) + 330, reg.WRITE, reg.CHANNEL + 2,
                                        reg.channel_word(0, 0)))
    late = Track(3, constellation[3], 0b111, handover_error(3), start=0)
    scenario.tracks.append(late)
    start_all(scenario, transactions, block_complete(scenario, 45) + 100, [late])
    return scenario, transactions


def run_stream_gap(lanes, constellation, channels=None):
    start = (STREAM_START, STREAM_START, STREAM_START + 3 * LOCKSTEP_CYCLES)

    # Keep channel 5 out at two lanes, because its block 21 record would be
    # offered within a few cycles of the E6 rejoin and its lost flags would
    # depend on which comes first.
    if channels is None:
        channels = [3, 4, 8, 9] if lanes > 2 else [3, 4, 6, 7]
    probe = Scenario("stream_gap", tracks(channels, constellation), lanes=lanes, cycles=quiet_end(27000, channels),
                     start=start, gains=GAINS)
    transactions, cycle = configure(probe, 40)
    start_all(probe, transactions, cycle, probe.tracks)

    # stop E6 inside the block of channel 3's first dump, for 10 us
    dump_block = [s for track, s, _, _ in probe.plans if track.channel == 3][0] + 15
    gap_start = block_complete(probe, dump_block, E6) - 150
    gap = ((0, 0), (gap_start, 1370), (0, 0))
    scenario = Scenario("stream_gap", tracks(channels, constellation), lanes=lanes, cycles=quiet_end(27000, channels),
                        start=start, gap=gap, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)
    return scenario, transactions


def run_code_stall(lanes, constellation):
    channels = [0, 1, 2]
    length = 35 * 428

    # try stall starts between lane bursts until every lane is lapped and one update times out
    for index in range(26, 40):
        scenario = Scenario("code_stall", tracks(channels, constellation), lanes=lanes, cycles=quiet_end(42000, channels),
                            start=(STREAM_START,) * 3, gains=GAINS)
        stall_start = block_complete(scenario, index) + 6 + 3 * BURST_CYCLES + 60
        scenario.code_stall = CodeStall(stall_start, length)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, scenario.tracks)
        model = scenario.run(transactions)
        lapped = {band for _, band, _, _, overrun in model.skips if overrun}
        timed_out = any(record.beats[0] >> 13 & 7 for record in model.records)
        if not model.doubts and lapped == set(BANDS) and timed_out:
            return scenario, transactions
    raise RuntimeError("code_stall: no stall start laps every lane")


def run_dump_overlap(lanes, constellation):
    # E6 lane 3 serves channels 12, 13 and 15 at four lanes, so the dump burst
    # of channel 15 ends after the first burst of lane 0 in the next block,
    # which holds the dump of channel 0.
    channels = [0, 12, 13, 15]
    scenario = Scenario("dump_overlap", tracks(channels, constellation, mask=0b010), lanes=lanes,
                        cycles=quiet_end(24000, channels), start=(STREAM_START,) * 3, gains=GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)
    return scenario, transactions


def run_catch_up(lanes, constellation):
    # Every lane is lapped during a stall of 50 blocks and then runs blocks
    # back to back, so that lanes of E6 and L5 end dump bursts close together.
    # Dumps come every 32 blocks, so that the second round after the stall
    # comes once the lanes have caught up. The model's nominal bursts fall
    # behind the lanes while they run back to back.
    channels = [0, 1, 2, 3]
    masks = {0: 0b010, 1: 0b010, 2: 0b100, 3: 0b100}
    length = 50 * 428
    for index in range(26, 40):
        track_list = [Track(c, constellation[c], masks[c], handover_error(c)) for c in channels]
        scenario = Scenario("catch_up", track_list, lanes=lanes, cycles=quiet_end(48000, channels),
                            start=(STREAM_START,) * 3, gains=GAINS, dump_log2=1)
        stall_start = block_complete(scenario, index) + 6 + 3 * BURST_CYCLES + 60
        scenario.code_stall = CodeStall(stall_start, length)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, scenario.tracks)
        model = scenario.run(transactions)
        lapped = {band for _, band, _, _, overrun in model.skips if overrun}
        if not model.doubts and lapped == {E6, L5}:
            return scenario, transactions
    raise RuntimeError("catch_up: no stall start laps every lane")


def run_permit_same_index(lanes, constellation):
    # Channels 0 and 1 on L5 and channel 3 on E6 share lane index 0. A stall
    # of 50 blocks from block 29 laps both lanes, and as they catch up the last
    # dump words of channels 0 and 3 wait in the same cycle. Only one of the
    # two channels may take the permit, or the second update starts late.
    channels = [0, 1, 3]
    masks = {0: 0b100, 1: 0b100, 3: 0b010}
    track_list = [Track(c, constellation[c], masks[c], handover_error(c)) for c in channels]
    scenario = Scenario("permit_same_index", track_list, lanes=lanes, cycles=quiet_end(48000, channels),
                        start=(STREAM_START,) * 3, gains=GAINS, dump_log2=1)
    stall_start = block_complete(scenario, 29) + 6 + 3 * BURST_CYCLES + 60
    scenario.code_stall = CodeStall(stall_start, 50 * 428)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)
    return scenario, transactions


def run_core_reset(lanes, constellation):
    before = [0, 1, 4]
    after = [5, 6] + ([9] if lanes > 2 else [7])
    probe = Scenario("core_reset", tracks(before, constellation), lanes=lanes, cycles=28000,
                     start=(STREAM_START,) * 3, gains=GAINS, axis_ready=RESET_AXIS_READY)
    transactions, cycle = configure(probe, 40)
    start_all(probe, transactions, cycle, probe.tracks)
    model = probe.run(transactions)

    # reset while the second record leaves, released between stream words
    reset_at = model.records[1].cycle + RESET_AFTER_RECORD
    reset_length = 60
    first_word = (reset_at - STREAM_START) * 1000 // 13392
    while any(abs(word_cycle(STREAM_START, n) - reset_at - reset_length) < 7 for n in range(first_word, first_word + 20)):
        reset_length += 1

    # withhold chips before the reset so that requests are outstanding when it lands
    for stall_length in range(200, 420, 20):
        stall = CodeStall(reset_at - stall_length, stall_length)
        scenario = Scenario("core_reset", tracks(before, constellation), lanes=lanes, cycles=28000,
                            start=(STREAM_START,) * 3, gains=GAINS, axis_ready=RESET_AXIS_READY,
                            core_reset=(reset_at, reset_length), code_stall=stall)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, scenario.tracks)

        # configure again and start other channels after the reset
        restart = reset_at + reset_length + 400
        more, cycle = configure(scenario, restart)
        transactions.extend(more)
        late = tracks(after, constellation)
        scenario.tracks.extend(late)
        start_all(scenario, transactions, cycle, late, after=reset_at)

        model = scenario.run(transactions)
        held = [request for request in model.requests if stall.start <= request[0] < reset_at]
        if held and not model.doubts:
            return scenario, transactions
    raise RuntimeError("core_reset: no code stall holds requests at the reset")


def ring_edge_cycle(edge):
    """Core cycle that the testbench counts at falling ring clock edge number edge.

    Cycle 0 is the rising core edge after the 16 reset cycles, and the ring
    clock falls every 40 ns from time 0.
    """
    cycle_zero_ps = (RESET_CYCLES + 0.5) * CORE_PERIOD_PS
    return math.floor((edge * RING_PERIOD_PS - cycle_zero_ps) / CORE_PERIOD_PS)


def first_ring_edge(cycle):
    edge = 1
    while ring_edge_cycle(edge) < cycle:
        edge += 1
    return edge


def run_ring_reset(lanes, constellation):
    channels = [0, 5] + ([9] if lanes > 2 else [6])
    write_at = 12000

    # Send the write alone and assert the ring reset a few ring cycles after its
    # status byte, while the core side handles the transfer.
    edge = first_ring_edge(write_at) + 9 + CUT_EDGES_AFTER_STATUS
    reset_at = ring_edge_cycle(edge - 1) + 1
    reset_length = 60
    scenario = Scenario("ring_reset", tracks(channels, constellation), lanes=lanes, cycles=quiet_end(22000, channels),
                        start=(STREAM_START,) * 3, gains=GAINS, ring_reset=(reset_at, reset_length))
    transactions, cycle = configure(scenario, 40)

    # use a loop state word of a channel that never starts
    spare = reg.state_address(reg.SRAM_E1_B, 4 * lanes - 1, 0, False)
    transactions.append(reg.Transaction(cycle, reg.WRITE, spare, SPARE_WORDS[0]))
    start_all(scenario, transactions, cycle + WRITE_PITCH, scenario.tracks)
    transactions.append(reg.Transaction(write_at, reg.WRITE, spare, SPARE_WORDS[1]))

    # after the reset and the bench's own accesses, write the word again and read
    # everything that the ring has written
    cycle = reset_at + reset_length + 4 * READ_PITCH
    transactions.append(reg.Transaction(cycle, reg.READ, reg.BLOCK, reg.ANY))
    cycle += READ_PITCH
    transactions.append(reg.Transaction(cycle, reg.WRITE, spare, SPARE_WORDS[2]))
    cycle += WRITE_PITCH
    transactions.append(reg.Transaction(cycle, reg.READ, spare, SPARE_WORDS[2]))
    cycle += READ_PITCH
    transactions.append(reg.Transaction(cycle, reg.READ, reg.CONFIG,
                                        reg.config_word(lanes, scenario.dump_log2, scenario.dump_shift)))
    for n, gain in enumerate(scenario.gains):
        cycle += READ_PITCH
        transactions.append(reg.Transaction(cycle, reg.READ, reg.GAIN_CODE + n, gain))
    return scenario, transactions


def run_ready_random(lanes, constellation):
    channels = [0, 1, 4, 6] + ([8, 11] if lanes > 2 else [2, 7])
    scenario = Scenario("ready_random", tracks(channels, constellation), lanes=lanes, cycles=quiet_end(26000, channels),
                        start=(STREAM_START,) * 3, gains=GAINS, axis_ready=40, code_ready=50,
                        code_latency=20, seed=5)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)

    # read back tap 0 of every E1 channel once the streams have ended
    model = scenario.run(transactions)
    transactions.extend(tap_zero_reads(model, settled(model, scenario.cycles), sorted(channels)))
    return scenario, transactions


def run_e1_offset(lanes, constellation):
    track = Track(1, constellation[1], 0b001, (0.5, 0.0, 0.0, 0.0))
    scenario = Scenario("e1_offset", [track], lanes=lanes, cycles=quiet_end(118000, [1]),
                        start=(STREAM_START,) * 3, gains=E1_OFFSET_GAINS)
    transactions, cycle = configure(scenario, 40)
    start_all(scenario, transactions, cycle, scenario.tracks)
    return scenario, transactions


def run_e1_strong(lanes, constellation):
    channel = 1
    strong = AlternatingSatellite(**{**dataclasses.asdict(constellation[channel]), "cn0": STRONG_CN0})
    strong_track = Track(channel, strong, 0b001, (0.5, 0.0, 0.0, 0.0))

    # Run channel 5, on lane 1, on E1 alone beside it, to be disabled in mid-burst
    other = 5
    cut_track = Track(other, constellation[other], 0b001, handover_error(other))
    track_list = [strong_track, cut_track]

    # Run until the last dump of the strong channel is served
    interval = 16 << STRONG_DUMP_LOG2
    probe = Scenario("e1_strong", track_list, lanes=lanes, cycles=(STRONG_UPDATES + 2) * interval * 428,
                     start=(STREAM_START,) * 3, gains=OPEN_LOOP_GAINS, dump_log2=STRONG_DUMP_LOG2)
    transactions, cycle = configure(probe, 40)
    start_all(probe, transactions, cycle, probe.tracks)
    start = [s for track, s, _, _ in probe.plans if track.channel == channel][0]
    cycles = quiet_end(block_complete(probe, start + STRONG_UPDATES * interval - 1) + 1000, [channel, other])

    def build(disable_at):
        scenario = Scenario("e1_strong", track_list, lanes=lanes, cycles=cycles, start=(STREAM_START,) * 3,
                            gains=OPEN_LOOP_GAINS, dump_log2=STRONG_DUMP_LOG2, seed=STRONG_SEED)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, scenario.tracks)

        # Add the echo with the carrier phase that the hand-over set
        scenario.noise_satellites = [dataclasses.replace(strong, position=strong.position + ECHO_SHIFT, cn0=ECHO_CN0)]
        if disable_at is not None:
            transactions.append(reg.Transaction(disable_at, reg.WRITE, reg.CHANNEL + other, reg.channel_word(0, 0)))
        return scenario, transactions

    # Find the burst to cut
    scenario, transactions = build(None)
    model = scenario.run(transactions)
    bursts = [cycle for cycle, band, c, _, _ in model.bursts if band == E1 and c == other]

    # Take the accumulators from a run in which the disable lands between the cut burst and the one before
    scenario, transactions = build(bursts[CUT_BURST - 1] + (bursts[CUT_BURST] - bursts[CUT_BURST - 1]) // 3)
    model = scenario.run(transactions)
    if model.doubts:
        raise RuntimeError(f"e1_strong: the disable between bursts is in doubt: {model.doubts[0]}")
    accumulators = model.lane_channels[E1][other].accumulators
    expected = [(reg.state_address(sram, other, 2, high), state_half(accumulators[values], 24, 0, high))
                for sram, values in E1_SETS for high in (0, 1)]
    reads = state_reads(settled(model, scenario.cycles), expected)

    # Check that the disable lands before the burst ends, however late the ring delivers it
    cut_at = bursts[CUT_BURST] - CUT_LEAD
    if cut_at + RING_LANDING[1] >= bursts[CUT_BURST] + BURST_CYCLES:
        raise RuntimeError(f"e1_strong: the disable may land after the burst at cycle {bursts[CUT_BURST]}")

    # Disable it in mid-burst, which must leave its accumulators as they were
    scenario, transactions = build(cut_at)
    scenario.cut_write = transactions[-1]
    transactions.extend(reads)
    return scenario, transactions


def run_e1_join(lanes, constellation):
    # E6 runs two blocks alone and stops, then E6 and L5 start in one word cycle
    # with blk 2 and 0, and E1 joins while both end their blocks together
    start = (STREAM_START + 2 * LOCKSTEP_CYCLES, STREAM_START, STREAM_START + LOCKSTEP_CYCLES)
    gap = ((0, 0), (1000, STREAM_START + LOCKSTEP_CYCLES - 1000), (0, 0))
    channels = [0, 1]
    residues = {c % 16 for c in channels}

    def build(cycles):
        scenario = Scenario("e1_join", tracks(channels, constellation, mask=0b001), lanes=lanes,
                            cycles=cycles, start=start, gap=gap, gains=GAINS)
        transactions, cycle = configure(scenario, 40)
        joined = scenario.trace.bands[E1].starts[0][0]
        start_all(scenario, transactions, max(cycle, joined + 100), scenario.tracks)
        return scenario, transactions

    # End the streams after a block that holds no dump and follows none
    probe, _ = build(30000)
    first = min(s for _, s, _, _ in probe.plans)
    index = first + 18
    while index % 16 in residues or (index - 1) % 16 in residues:
        index += 1
    scenario, transactions = build(block_complete(probe, index) + 40)

    # Refuse the run unless E1 takes the later of two block numbers
    joins = [(cycle, blk) for cycle, blk, resync in scenario.trace.bands[E1].starts if resync]
    if len(joins) != 1:
        raise RuntimeError(f"e1_join: E1 resyncs at {joins}, not once")
    cycle, blk = joins[0]
    e6 = scenario.trace.blk(E6, cycle - 1)
    l5 = scenario.trace.blk(L5, cycle - 1)
    if not (blk == e6 and e6 > l5):
        raise RuntimeError(f"e1_join: E1 joined at block {blk}, with E6 at {e6} and L5 at {l5}")
    return scenario, transactions


def run_start_resync(lanes, constellation):
    # Channel 0 tracks on E6 alone. At BLOCK = 44 channel 1 is started on E6
    # alone at block 66, and at BLOCK = 46 E6 sends no word for 100 cycles, so
    # that it resyncs while channel 1's start block is still ahead. The resync
    # moves channel 0's dump from 48 to 64 and marks it lost, and must leave
    # channel 1 alone: neither lost nor moved, with its first dump in block 81.
    channels = [0, 1]
    start = (STREAM_START,) * 3
    first = Track(0, constellation[0], 0b010, handover_error(0))
    late = Track(1, constellation[1], 0b010, handover_error(1), start=66)

    def build(cycles, gap):
        scenario = Scenario("start_resync", [first, late], lanes=lanes, cycles=cycles, start=start, gap=gap,
                            gains=GAINS)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, [first])
        scenario.start_track(transactions, block_complete(scenario, 43) + 20, late)
        return scenario, transactions

    probe, _ = build(60000, ((0, 0),) * 3)
    gap_start = block_complete(probe, 45, E6) + 150
    gap = ((0, 0), (gap_start, 100), (0, 0))
    cycles = quiet_end(block_complete(probe, 113) + 200, channels)
    scenario, transactions = build(cycles, gap)

    # Refuse the run unless it sets up the case: channel 0 first dumps in
    # block 32, channel 1 starts at 66, and E6 resyncs once while channel 1's
    # start block lies after blk_common + 2
    starts = {track.channel: s for track, s, _, _ in scenario.plans}
    if starts != {0: 17, 1: 66}:
        raise RuntimeError(f"start_resync: start blocks {starts}, not 17 and 66")
    joins = [(cycle, blk) for cycle, blk, resync in scenario.trace.bands[E6].starts if resync]
    if len(joins) != 1 or not 46 <= joins[0][1] <= 48:
        raise RuntimeError(f"start_resync: E6 resyncs at {joins}, not once near block 47")

    # Read STATUS once every record is out: no lane may have overrun
    model = scenario.run(transactions)
    status = 0
    for _, band, lane, _, overrun in model.skips:
        if overrun:
            status |= 1 << reg.lane_index(band, lane)
    transactions.append(reg.Transaction(settled(model, scenario.cycles), reg.READ, reg.STATUS, status))
    return scenario, transactions


def run_start_overrun(lanes, constellation):
    # As start_resync, but the skip is an overrun: channel 0 tracks on E6
    # alone, channel 1 is started on E6 alone at block 98, and the code
    # generator withholds its responses for 35 blocks from about block 50, so
    # that E6 lane 0 runs dry and is lapped while channel 1's start block is
    # still ahead. The lap moves channel 0's dump and marks it lost, and must
    # leave channel 1 alone, with its first dump in block 113. STATUS is
    # cleared once the record after the lap is out, so that no later record
    # carries bit 9 unless a lane overruns again.
    channels = [0, 1]
    first = Track(0, constellation[0], 0b010, handover_error(0))
    late = Track(1, constellation[1], 0b010, handover_error(1), start=98)
    length = 35 * 428
    overrun_bit = 1 << reg.lane_index(E6, 0)

    def build(cycles, stall_start, clear_at=None):
        scenario = Scenario("start_overrun", [first, late], lanes=lanes, cycles=cycles,
                            start=(STREAM_START,) * 3, gains=GAINS, code_stall=CodeStall(stall_start, length))
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, [first])
        scenario.start_track(transactions, block_complete(scenario, 43) + 20, late)
        if clear_at is not None:
            transactions.append(reg.Transaction(clear_at, reg.WRITE, reg.STATUS, overrun_bit))
        return scenario, transactions

    probe, _ = build(60000, 0)
    cycles = quiet_end(block_complete(probe, 130) + 200, channels)

    # try stall starts between lane bursts until E6 lane 0 is lapped once,
    # while channel 1's start block lies after blk_common + 2
    for index in range(48, 56):
        stall_start = block_complete(probe, index) + 200
        scenario, transactions = build(cycles, stall_start)
        model = scenario.run(transactions)
        laps = [(cycle, band, lane) for cycle, band, lane, _, overrun in model.skips if overrun]
        if model.doubts or len(laps) != 1 or laps[0][1:] != (E6, 0):
            continue
        lap = laps[0][0]
        if not later(98, scenario.trace.blk_common(lap) + 2):
            continue
        after = [record for record in model.records if record.cycle > lap]
        if not after or after[0].channel != 0:
            continue
        clear_at = after[0].cycle + 600
        scenario, transactions = build(cycles, stall_start, clear_at)
        model = scenario.run(transactions)
        if model.doubts or any(abs(record.cycle - clear_at - RING_NOMINAL) < 300 for record in model.records):
            continue
        transactions.append(reg.Transaction(settled(model, scenario.cycles), reg.READ, reg.STATUS, 0))
        return scenario, transactions
    raise RuntimeError("start_overrun: no stall start laps E6 lane 0 once before channel 1 starts")


def run_skip_at_start(name, lanes, constellation):
    # Channel 0 tracks on E6 alone from block 17, and channel 1 is started on
    # E6 alone at block 66 around E6's resync at block 48. The resync moves
    # channel 0's dump from 48 to 64 and marks it lost, and must leave channel
    # 1 alone, with its first dump in block 81.
    channels = [0, 1]
    first = Track(0, constellation[0], 0b010, handover_error(0))
    late = Track(1, constellation[1], 0b010, handover_error(1), start=66)
    delay, lead = SKIP_AIMS[name]

    def build(cycles, gap, write_at):
        scenario = Scenario(name, [first, late], lanes=lanes, cycles=cycles, start=(STREAM_START + delay,) * 3,
                            gap=gap, gains=GAINS)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, [first])
        if write_at is not None:
            scenario.start_track(transactions, write_at - 4 * WRITE_PITCH, late)
        return scenario, transactions

    probe, _ = build(60000, ((0, 0),) * 3, None)
    aligned = block_complete(probe, 47)
    resume = aligned - E6_RESUME_LEAD
    gap = ((0, 0), (resume - E6_PAUSE, E6_PAUSE), (0, 0))
    cycles = quiet_end(block_complete(probe, 113) + 200, channels)
    scenario, transactions = build(cycles, gap, aligned - lead)

    # Refuse the run unless it sets up the case: channel 0 starts at 17 and
    # channel 1 at 66, E1 and L5 complete block 47 together, and E6 resyncs
    # once, from block 45 to 48, in the cycle after
    starts = {track.channel: s for track, s, _, _ in scenario.plans}
    if starts != {0: 17, 1: 66}:
        raise RuntimeError(f"{name}: start blocks {starts}, not 17 and 66")
    if block_complete(scenario, 47, L5) != aligned:
        raise RuntimeError(f"{name}: E1 and L5 complete block 47 apart")
    joins = [(cycle, blk) for cycle, blk, resync in scenario.trace.bands[E6].starts if resync]
    if joins != [(aligned + 1, 48)] or scenario.trace.blk(E6, aligned) != 45:
        raise RuntimeError(f"{name}: E6 resyncs at {joins}, not once from 45 to 48 at cycle {aligned + 1}")

    # Read STATUS once every record is out: no lane may have overrun
    model = scenario.run(transactions)
    status = 0
    for _, band, lane, _, overrun in model.skips:
        if overrun:
            status |= 1 << reg.lane_index(band, lane)
    transactions.append(reg.Transaction(settled(model, scenario.cycles), reg.READ, reg.STATUS, status))
    return scenario, transactions


# Skips during an init pass whose start field lies behind. E6 stops inside
# block 86 and aligns at block 89, and its lane 0 reports the skip. CHANNEL[1]
# is written with start field 48, so that its init pass puts the start block
# at 98. The ring restarts the channel 17 cycles before the skip reaches the
# combiner, so that the skip meets the init pass's last cycle
# (skip_past_start_end), or 15 cycles before, so that it meets the pass two
# cycles before its end (skip_past_start_pass); the streams start one and
# five cycles late to place the skip between the ring's clock edges. Each
# pair gives the stream delay and how many cycles before E1 and L5 complete
# block 88 the write is sent.
PAST_FIELD = 48
PAST_AIMS = {"skip_past_start_end": (1, 77), "skip_past_start_pass": (5, 74)}


def run_skip_past_start(name, lanes, constellation):
    # Channel 0 tracks on E6 alone from block 17, and channel 1 is started on
    # E6 alone with a start field long past, around E6's resync at block 89.
    # The resync marks channel 0 lost for its record of block 96, and must
    # leave channel 1 alone, with its first dump in block 113.
    channels = [0, 1]
    first = Track(0, constellation[0], 0b010, handover_error(0))
    late = Track(1, constellation[1], 0b010, handover_error(1), start=PAST_FIELD)
    delay, lead = PAST_AIMS[name]

    def build(cycles, gap, write_at):
        scenario = Scenario(name, [first, late], lanes=lanes, cycles=cycles, start=(STREAM_START + delay,) * 3,
                            gap=gap, gains=GAINS)
        transactions, cycle = configure(scenario, 40)
        start_all(scenario, transactions, cycle, [first])
        if write_at is not None:
            scenario.start_track(transactions, write_at - 4 * WRITE_PITCH, late, field=PAST_FIELD)
        return scenario, transactions

    probe, _ = build(80000, ((0, 0),) * 3, None)
    aligned = block_complete(probe, 88)
    resume = aligned - E6_RESUME_LEAD
    gap = ((0, 0), (resume - E6_PAUSE, E6_PAUSE), (0, 0))
    cycles = quiet_end(block_complete(probe, 145) + 200, channels)
    scenario, transactions = build(cycles, gap, aligned - lead)

    # Refuse the run unless it sets up the case: channel 0 starts at 17 and
    # channel 1 at 98, E1 and L5 complete block 88 together, and E6 resyncs
    # once, from block 86 to 89, in the cycle after
    starts = {track.channel: s for track, s, _, _ in scenario.plans}
    if starts != {0: 17, 1: 98}:
        raise RuntimeError(f"{name}: start blocks {starts}, not 17 and 98")
    if block_complete(scenario, 88, L5) != aligned:
        raise RuntimeError(f"{name}: E1 and L5 complete block 88 apart")
    joins = [(cycle, blk) for cycle, blk, resync in scenario.trace.bands[E6].starts if resync]
    if joins != [(aligned + 1, 89)] or scenario.trace.blk(E6, aligned) != 86:
        raise RuntimeError(f"{name}: E6 resyncs at {joins}, not once from 86 to 89 at cycle {aligned + 1}")

    # Read STATUS once every record is out: no lane may have overrun
    model = scenario.run(transactions)
    status = 0
    for _, band, lane, _, overrun in model.skips:
        if overrun:
            status |= 1 << reg.lane_index(band, lane)
    transactions.append(reg.Transaction(settled(model, scenario.cycles), reg.READ, reg.STATUS, status))
    return scenario, transactions


def run_skip_past_start_end(lanes, constellation):
    return run_skip_past_start("skip_past_start_end", lanes, constellation)


def run_skip_past_start_pass(lanes, constellation):
    return run_skip_past_start("skip_past_start_pass", lanes, constellation)


def run_skip_at_write(lanes, constellation):
    return run_skip_at_start("skip_at_write", lanes, constellation)


def run_skip_at_init_end(lanes, constellation):
    return run_skip_at_start("skip_at_init_end", lanes, constellation)


RUNS = {
    "workload": run_workload,
    "idle": run_idle,
    "e1_four": run_e1_four,
    "lane_load": run_lane_load,
    "retune": run_retune,
    "stream_gap": run_stream_gap,
    "code_stall": run_code_stall,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "ready_random": run_ready_random,
    "e1_offset": run_e1_offset,
    "e1_strong": run_e1_strong,
    "e1_join": run_e1_join,
    "dump_overlap": run_dump_overlap,
    "catch_up": run_catch_up,
    "permit_same_index": run_permit_same_index,
    "start_resync": run_start_resync,
    "start_overrun": run_start_overrun,
    "skip_at_write": run_skip_at_write,
    "skip_at_init_end": run_skip_at_init_end,
    "skip_past_start_end": run_skip_past_start_end,
    "skip_past_start_pass": run_skip_past_start_pass,
}

# Runs that exist at one lane count only
RUN_LANES = {"dump_overlap": 4}


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for line in lines:
            handle.write(line + "\n")


def chip_files(scenario):
    """chips.hex lines and chip_base.hex lines for every channel that starts."""
    lines = []
    base = [0] * 64
    blocks = scenario.cycles / 428.0 + 2
    for band in BANDS:
        per_block = 64 * (0.05, 0.25, 0.5)[band] * 1.001
        needed = int(math.ceil((blocks * per_block + CHIP_MARGIN) / 32))
        for channel in range(4 * scenario.lanes):
            sequence = scenario.chips[band][channel]
            base[16 * band + channel] = len(lines)
            if len(sequence) == 0:
                continue
            words = chip_words(sequence, min(needed, len(sequence) // 32))
            lines.extend(f"{word:08x}" for word in words)
    return lines, [f"{value:08x}" for value in base]


def params_lines(scenario, records, transactions):
    values = [scenario.cycles, *scenario.start]
    for gap_start, gap_length in scenario.gap:
        values += [gap_start, gap_length]
    values += [*scenario.core_reset, *scenario.ring_reset, scenario.axis_ready, scenario.code_ready,
               scenario.code_latency, scenario.seed, len(records), len(transactions)]
    return [f"{value & 0xFFFFFFFF:08x}" for value in values]


def write_case(folder, scenario, transactions, model):
    os.makedirs(folder, exist_ok=True)
    records = model.records
    write_lines(os.path.join(folder, "params.hex"), params_lines(scenario, records, transactions))
    for band in BANDS:
        write_lines(os.path.join(folder, f"stream_{BAND_NAMES[band]}.hex"),
                    [f"{word:02x}" for word in scenario.streams[band]])
    chips, base = chip_files(scenario)
    write_lines(os.path.join(folder, "chips.hex"), chips)
    write_lines(os.path.join(folder, "chip_base.hex"), base)
    ring = []
    for transaction in scenario.transactions:
        ring.extend(f"{value:08x}" for value in transaction.lines())
    write_lines(os.path.join(folder, "ring.hex"), ring)
    write_lines(os.path.join(folder, "records.hex"), record_lines(records))
    write_lines(os.path.join(folder, "update_start.hex"), update_start_lines(records))
    stall = scenario.code_stall
    if stall.length:
        write_lines(os.path.join(folder, "code_stall.hex"), [f"{stall.start:08x}", f"{stall.length:08x}"])


def intended(scenario, doubt):
    """The doubt about the channel write that a run places in an E1 burst on purpose."""
    cut = getattr(scenario, "cut_write", None)
    if cut is None:
        return False
    window = cut.cycle + RING_LANDING[0]
    channel = cut.address - reg.CHANNEL
    return doubt == f"cycle {window}: CHANNEL[{channel}] write lands near a burst of the channel on band {E1}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--lanes", type=int, default=2, help="LANES_PER_BAND")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args(argv)

    names = args.runs or list(RUNS)
    constellation = satellites(16)
    failed = 0
    skipped = 0
    for name in names:
        if RUN_LANES.get(name, args.lanes) != args.lanes:
            print(f"{name}: left out, it runs at {RUN_LANES[name]} lanes")
            skipped += 1
            continue
        began = time.time()
        scenario, transactions = RUNS[name](args.lanes, constellation)
        model = scenario.run(transactions)
        doubts = [doubt for doubt in model.doubts if not intended(scenario, doubt)]
        if doubts:
            failed += 1
            print(f"{name}: FAILED, the outcome depends on timing:")
            for doubt in doubts:
                print(f"  {doubt}")
            continue
        write_case(os.path.join(args.out, name), scenario, scenario.transactions, model)
        print(f"{name}: {len(model.records)} records, {len(scenario.transactions)} ring transactions, "
              f"{len(model.bursts)} bursts, {time.time() - began:.1f} s")
    print(f"{len(names) - failed - skipped} written, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
