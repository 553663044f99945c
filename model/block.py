"""Block-level tracker model"""

import heapq
import importlib

import numpy as np
from dataclasses import dataclass, field

from model import lane as arithmetic
from model import registers as reg
from model.lane import BANDS, BURST_CHIPS, MASK32, decode_sample
from model.stream import StreamTrace

BLOCK_MASK = 0xFFFF
LAP_LIMIT = 30
RESPONSE_CHIPS = 32
TIMEOUT = 256
MARKER = 0xA55A
RECORD_BEATS = 6

# Nominal delays in core cycles. Results never depend on them, but they
# decide the order of events that the cases keep far apart. A dump notice
# follows its burst by about 50 cycles in the RTL, because the holding bank
# and the four dump writes pass the state port first. Lanes of different
# channels whose last dump writes meet take the combiner's permit in turn.
BLOCK_DELAY = 6
BURST_CYCLES = 68
NOTICE_DELAY = 50
UPDATE_CYCLES = 40
PERMIT_CYCLES = 8
INIT_CYCLES = 16
RESPONSE_DELAY = 8
RING_LANDING = (40, 100)
RING_NOMINAL = 60
RING_WRITE_CYCLES = 70
RING_READ_CYCLES = 150

RESET_GAINS = (64, 200, 55, 56)

# Distance in cycles below which two competing events count as undecided
GUARD = 40


def signed16(x):
    x &= BLOCK_MASK
    return x - 0x10000 if x & 0x8000 else x


def later(a, b):
    """Block a is after block b, with 16-bit wrap."""
    return signed16(a - b) > 0


def next_congruent(at_least, residue):
    """Smallest block >= at_least with block mod 16 = residue."""
    return at_least + (residue - at_least) % 16


def decode_block(words):
    samples = []
    for word in words:
        samples.append((decode_sample(word & 3), decode_sample(word >> 2 & 3)))
        samples.append((decode_sample(word >> 4 & 3), decode_sample(word >> 6 & 3)))
    return samples


@dataclass
class LaneChannel:
    """What the lane and the band's state SRAM hold for one channel."""
    band: int
    channel: int
    word0: tuple = (0, 0)
    word1: tuple = (0, 0)
    external_word0: bool = False
    chip_position: int = 0
    count: int = 0
    outstanding: int = 0
    accumulators: list = None
    fresh: bool = True
    slot_next: int = 0
    slots: list = field(default_factory=lambda: [None, None])


@dataclass
class Lane:
    band: int
    index: int
    block: int = 0
    slot: int = 0
    free_at: int = 0
    last_channel: int = None
    own_phase: tuple = (0, 0)
    overrun: bool = False


@dataclass
class Pending:
    block: int
    first: int
    bands: dict = field(default_factory=dict)
    dump_log2: int = 0


@dataclass
class Channel:
    number: int
    mask: int = 0
    start: int = 0
    next_dump: int = 0
    ready: bool = False
    generation: int = 0
    loop_state: tuple = (0, 0, 0, 0)
    lost: list = field(default_factory=lambda: [False, False, False])
    pending: Pending = None
    served: int = None
    updating: bool = False
    update_start: int = 0
    start_field: int = 0
    pass_end: int = None
    predicted: int = 0
    ready_at: int = 0

    def enabled(self, band):
        return bool(self.mask >> band & 1)


@dataclass
class Record:
    cycle: int
    channel: int
    block: int
    beats: list
    present: tuple
    state: tuple
    started: int = 0


@dataclass
class CodeStall:
    start: int = 0
    length: int = 0


class BlockModel:
    """Tracker behaviour at block level on the time base of the testbench.

    streams holds each band's stream words by word number, chips each
    (band, channel) code generator sequence from its chip base, and
    transactions the ring script.
    """

    def __init__(self, lanes, timing, streams, chips, transactions, code_stall=None,
                 combiner=None, seed_state=None, trace=None):
        self.lanes_per_band = lanes
        self.channels_per_band = 4 * lanes
        self.lane_offset = 428 // lanes
        self.timing = timing
        self.trace = trace or StreamTrace(timing)
        self.streams = streams
        self.chips = chips
        self.transactions = list(transactions)
        self.code_stall = code_stall or CodeStall()
        self.combiner = combiner or importlib.import_module("model.combiner")

        self.doubts = list(self.trace.doubts)
        self.records = []
        self.bursts = []
        self.updates = []
        self.starts = []
        self.reads = []
        self.config_changes = []
        self.state_writes = []

        self.served_at = {}
        self.sample_cache = {}
        self.requests = []
        self.results = []
        self.channel_writes = []
        self.skips = []
        self.lost_marks = []
        self.notices = []
        self.queue = []
        self.order = 0
        self.epoch = 0
        self.sram_state = dict(seed_state or {})
        self._reset_core(0)

    # Event queue

    def at(self, cycle, action, *args):
        self.order += 1
        heapq.heappush(self.queue, (cycle, self.order, self.epoch, action, args))

    def doubt(self, cycle, text):
        self.doubts.append(f"cycle {cycle}: {text}")

    # Core reset

    def _reset_core(self, cycle):
        self.epoch += 1
        self.dump_log2 = 0
        self.dump_shift = 0
        self.gains = list(RESET_GAINS)
        self.sequence = 0
        self.combiner_free = cycle
        self.permit_free = cycle
        self.permit_channel = None
        self.init_queue = []
        self.last_delivery = cycle
        self.channels = [Channel(c) for c in range(self.channels_per_band)]
        for c, state in self.sram_state.items():
            self.channels[c].loop_state = state
        self.lanes = [[Lane(b, l) for l in range(self.lanes_per_band)] for b in BANDS]
        self.lane_channels = [[LaneChannel(b, c) for c in range(self.channels_per_band)] for b in BANDS]
        self.blocks = [dict() for _ in BANDS]
        self.nco_memory = getattr(self, "nco_memory", None) or {}
        for (b, c), words in self.nco_memory.items():
            self.lane_channels[b][c].word0, self.lane_channels[b][c].word1 = words

    # Run

    def run(self):
        reset_at, reset_length = self.timing.core_reset
        for band in BANDS:
            for block in self.trace.bands[band].blocks:
                self.at(block.complete, self._block_complete, block)
            for cycle, blk, resync in self.trace.bands[band].starts:
                if resync:
                    self.at(cycle, self._resync, band, blk)
            for _, end in self.trace.bands[band].running:
                self.at(end, self._combiner_check)
        self._schedule_ring()
        if reset_length:
            self.order += 1
            heapq.heappush(self.queue, (reset_at, self.order, None, self._core_reset, ()))

        while self.queue:
            cycle, _, epoch, action, args = heapq.heappop(self.queue)
            if epoch is not None and epoch != self.epoch:
                continue
            if self.timing.in_reset(cycle) and action != self._core_reset:
                continue
            action(cycle, *args)

        self._post_checks()
        return self.records

    def _core_reset(self, cycle):
        for c, channel in enumerate(self.channels):
            if channel.updating:
                self.doubt(cycle, f"core reset meets the update of channel {c}")
        self.sram_state = {c: ch.loop_state for c, ch in enumerate(self.channels)}
        self.nco_memory = {(b, c): (lc.word0, lc.word1)
                           for b in BANDS for c, lc in enumerate(self.lane_channels[b])}
        self._reset_core(cycle)
        for band in BANDS:
            for block in self.trace.bands[band].blocks:
                if block.complete >= cycle:
                    self.at(block.complete, self._block_complete, block)
            for start, blk, resync in self.trace.bands[band].starts:
                if resync and start >= cycle:
                    self.at(start, self._resync, band, blk)
            for _, end in self.trace.bands[band].running:
                if end >= cycle:
                    self.at(end, self._combiner_check)
        release = cycle + self.timing.core_reset[1]
        for transaction, landing in self.ring_schedule:
            if landing >= release:
                self.at(landing, self._ring_apply, transaction)

    # Streams and blocks

    def _block_complete(self, cycle, block):
        self.blocks[block.band][block.index] = block
        for lane in self.lanes[block.band]:
            self._lane_step(cycle, lane)

    def block_samples(self, block):
        key = (block.band, block.first_word)
        if key not in self.sample_cache:
            words = self.streams[block.band][block.first_word:block.first_word + 32]
            self.sample_cache = {key: decode_block(words)} if len(self.sample_cache) > 64 else self.sample_cache
            self.sample_cache[key] = decode_block(words)
        return self.sample_cache[key]

    def _resync(self, cycle, band, blk):
        for lane in self.lanes[band]:
            if lane.free_at > cycle:
                self.doubt(cycle, f"resync of band {band} meets a burst of lane {lane.index}")
            self._skip(cycle, lane, blk, overrun=False)
            self._lane_step(cycle, lane)

    def _skip(self, cycle, lane, block, overrun):
        band = lane.band
        lane.block = block & BLOCK_MASK
        lane.slot = 0
        lane.last_channel = None
        if overrun:
            lane.overrun = True
        self.skips.append((cycle, band, lane.index, block & BLOCK_MASK, overrun))
        common = self.trace.blk_common(cycle)
        for slot in range(4):
            c = 4 * lane.index + slot
            channel = self.channels[c]
            if not channel.enabled(band):
                continue
            self.lane_channels[band][c].fresh = True

            # From its CHANNEL write until its init pass ends a channel has
            # nothing to lose, whatever its start field, since the pass puts its
            # start block at or after blk_common + 2 as it reads it; from then
            # on the channel is judged by that start block. Near the end of the
            # pass the outcome depends on the cycles of the skip and the pass
            # unless that block is ahead.
            if not channel.ready:
                if (channel.pass_end is not None and channel.pass_end - cycle < GUARD
                        and not later(channel.start, common + 2)):
                    self.doubt(cycle, f"band {band} skips near the end of the init pass of channel {c}, "
                                      f"whose start block {channel.start} is not ahead")
                continue
            start = channel.start
            if cycle - channel.ready_at < GUARD and not later(start, common + 2):
                self.doubt(cycle, f"band {band} skips near the end of the init pass of channel {c}, "
                                  f"whose start block {start} is not ahead")

            # A channel whose start block lies after blk_common + 2 has nothing
            # to lose: it is neither marked lost nor moved. The RTL judges this
            # from a flag that follows blk_common a cycle late.
            ahead = {later(start, self.trace.blk_common(t) + 2) for t in (cycle - GUARD, cycle, cycle + GUARD)}
            if len(ahead) > 1:
                self.doubt(cycle, f"band {band} skips as channel {c} comes within two blocks of its start block")
            if later(start, common + 2):
                continue
            channel.lost[band] = True
            self.lost_marks.append((cycle, band, c, channel.next_dump))
            if channel.pending is None and not channel.updating:
                channel.next_dump = next_congruent(common + 2, c % 16) & BLOCK_MASK
            elif channel.pending is not None and cycle - channel.pending.first < GUARD:
                self.doubt(cycle, f"band {band} skips as the entry of channel {c} opens")

    # Lanes

    def active(self, channel, band, block):
        return channel.enabled(band) and channel.ready and not later(channel.start, block)

    def _lane_step(self, cycle, lane):
        if lane.free_at > cycle:
            return
        band = lane.band
        while True:
            k = lane.block
            blk = self.trace.blk(band, cycle)
            if signed16(blk - k) > LAP_LIMIT:
                if abs(cycle - (lane.free_at - BURST_CYCLES)) < GUARD:
                    self.doubt(cycle, f"lane {band}/{lane.index} is lapped as it starts a burst")
                self._skip(cycle, lane, blk - 1, overrun=True)
                continue
            block = self.blocks[band].get(k)
            if block is None:
                return
            ready = block.complete + BLOCK_DELAY + lane.index * self.lane_offset
            if cycle < ready:
                self.at(ready, self._lane_step, lane)
                return
            while lane.slot < 4:
                c = 4 * lane.index + lane.slot
                channel = self.channels[c]
                if not self.active(channel, band, k):
                    lane.slot += 1
                    continue
                if later(k, channel.next_dump):
                    return
                state = self.lane_channels[band][c]
                if state.count - 3 < BURST_CHIPS[band]:
                    return
                self._burst(cycle, lane, channel, state, block)
                lane.slot += 1
                lane.free_at = cycle + BURST_CYCLES
                self.at(lane.free_at, self._lane_step, lane)

                # move to the next block as the last burst of this one starts
                rest = [4 * lane.index + j for j in range(lane.slot, 4)]
                if not any(self.active(self.channels[c], band, k) for c in rest):
                    lane.block = (k + 1) & BLOCK_MASK
                    lane.slot = 0
                return
            lane.block = (k + 1) & BLOCK_MASK
            lane.slot = 0

    def _burst(self, cycle, lane, channel, state, block):
        band = lane.band
        c = channel.number

        # pick the phases
        if lane.last_channel == c:
            if state.external_word0:
                self.doubt(cycle, f"lane {band}/{lane.index} keeps its own phase over a written word 0 of channel {c}")
            carrier_phase, code_phase = lane.own_phase
        else:
            carrier_phase, code_phase = state.word0
        state.external_word0 = False
        carrier_rate, code_rate = state.word1

        # correlate
        sequence = self.chips[band][c]
        window = sequence[state.chip_position:state.chip_position + state.count]
        chips = int(np.packbits(window, bitorder="little").tobytes()[::-1].hex() or "0", 16) if len(window) else 0
        partials, carrier_phase, code_phase, _, count = arithmetic.burst_vector(
            band, self.block_samples(block), carrier_phase, code_phase, carrier_rate, code_rate,
            chips, state.count)
        state.chip_position += state.count - count
        state.count = count
        state.word0 = (carrier_phase, code_phase)
        lane.own_phase = state.word0
        lane.last_channel = c

        # accumulate or dump
        base = [0] * len(partials) if state.fresh or state.accumulators is None else state.accumulators
        state.fresh = False
        dump = block.index == channel.next_dump
        if dump:
            values = arithmetic.dump(base, partials, self.dump_shift)
            slot = state.slot_next
            state.slots[slot] = values
            state.slot_next ^= 1
            state.accumulators = [0] * len(partials)
            self.at(cycle + BURST_CYCLES + NOTICE_DELAY, self._notice, band, c, block.index, slot,
                    channel.generation)
        else:
            state.accumulators = arithmetic.accumulate(base, partials)
        self.bursts.append((cycle, band, c, block.index, dump))
        self._request_chips(cycle + BURST_CYCLES, band, c, cycle)

    # Code generator

    def _request_chips(self, cycle, band, c, earliest=None):
        """Ask for chips while those held and on their way fall short of a burst.

        The lane may ask at any time from earliest on.
        """
        state = self.lane_channels[band][c]
        channel = self.channels[c]
        while state.count + RESPONSE_CHIPS * state.outstanding - 3 < BURST_CHIPS[band]:
            state.outstanding += 1
            self.requests.append((cycle, band, c))
            self.at(self._delivery(cycle, cycle if earliest is None else earliest), self._chips_arrive,
                    band, c, channel.generation)

    def _delivery(self, cycle, earliest):
        due = cycle + RESPONSE_DELAY
        start, length = self.code_stall.start, self.code_stall.length
        if length:
            if earliest - GUARD <= start <= cycle + GUARD:
                self.doubt(cycle, "chip request close to the start of the code stall")
            if start <= due < start + length:
                due = start + length + RESPONSE_DELAY
        due = max(due, self.last_delivery + 2)
        self.last_delivery = due
        return due

    def _chips_arrive(self, cycle, band, c, generation):
        state = self.lane_channels[band][c]
        if generation != self.channels[c].generation:
            return
        state.outstanding -= 1
        state.count += RESPONSE_CHIPS
        self._request_chips(cycle, band, c)
        self._lane_step(cycle, self.lanes[band][c // 4])

    # Combiner

    def _notice(self, cycle, band, c, block, slot, generation):
        # The last dump write waits for the combiner's permit, which the lanes
        # of one channel hold at a time and none while an update runs
        if cycle < self.permit_free and c != self.permit_channel:
            self.at(self.permit_free, self._notice, band, c, block, slot, generation)
            return
        self.permit_channel = c
        self.permit_free = max(self.permit_free, cycle + PERMIT_CYCLES)
        channel = self.channels[c]
        self.notices.append((cycle, band, c))
        if cycle > self.timing.cycles - 100:
            self.doubt(cycle, f"band {band} notice of channel {c} as the streams end")
        if channel.updating and block == channel.next_dump and cycle - channel.update_start < GUARD:
            self.doubt(cycle, f"band {band} notice of channel {c} block {block} as its update starts")
        if (generation != channel.generation or not channel.ready or not channel.enabled(band)
                or block != channel.next_dump or channel.updating):
            return
        entry = channel.pending
        if entry is None:
            entry = Pending(block, cycle)
            channel.pending = entry
            self.at(cycle + TIMEOUT, self._combiner_check)
        state = self.lane_channels[band][c]
        entry.bands[band] = (slot, list(state.slots[slot]), state.word0)
        if abs(cycle - (entry.first + TIMEOUT)) < GUARD:
            self.doubt(cycle, f"band {band} notice of channel {c} close to the timeout")
        self._combiner_check(cycle)

    def _entry_ready(self, cycle, channel):
        entry = channel.pending
        if cycle >= entry.first + TIMEOUT:
            return True
        for band in BANDS:
            if channel.enabled(band) and band not in entry.bands and self.trace.running(band, cycle):
                return False
        return True

    def _combiner_check(self, cycle):
        if cycle < self.combiner_free:
            self.at(self.combiner_free, self._combiner_check)
            return
        ready = [ch for ch in self.channels if ch.pending is not None and ch.mask and self._entry_ready(cycle, ch)]
        if not ready:
            return
        channel = ready[0]
        entry = channel.pending
        channel.pending = None
        channel.updating = True
        channel.update_start = cycle
        entry.dump_log2 = self.dump_log2
        for band in BANDS:
            if channel.enabled(band) and band not in entry.bands:
                stop = self.trace.stop_cycle(band, cycle)
                if stop is not None and abs(stop - cycle) < GUARD:
                    self.doubt(cycle, f"band {band} stops running as channel {channel.number} updates")
        self.combiner_free = cycle + UPDATE_CYCLES
        self.permit_free = self.combiner_free + PERMIT_CYCLES
        self.permit_channel = None
        self.at(self.combiner_free, self._finish_update, channel.number, entry)

    def _finish_update(self, cycle, c, entry):
        channel = self.channels[c]
        channel.updating = False
        channel.served = entry.block
        self.served_at[c] = cycle

        enabled = tuple(channel.enabled(b) for b in BANDS)
        present = tuple(b in entry.bands for b in BANDS)
        taps = [None, None, None]
        taps_q = None
        phases = [None, None, None]
        for band, (slot, values, word0) in entry.bands.items():
            taps[band] = values[:16]
            phases[band] = word0
            if band == 0:
                taps_q = values[16:]
        result = self.combiner.update(c, entry.block, enabled, present, taps, taps_q, phases,
                                      channel.loop_state, tuple(self.gains), entry.dump_log2,
                                      state_block=channel.predicted)
        self.results.append((c, entry.block, result))
        new_state, words, outputs = unpack_update(result)

        # write back the loop state and NCO words
        channel.loop_state = new_state
        for band in BANDS:
            if words[band] is None:
                continue
            state = self.lane_channels[band][c]
            if len(words[band]) == 4:
                state.word0 = tuple(words[band][:2])
                state.external_word0 = True
                state.word1 = tuple(words[band][2:])
            else:
                state.word1 = tuple(words[band])
        channel.next_dump = (entry.block + (16 << entry.dump_log2)) & BLOCK_MASK
        channel.predicted = channel.next_dump

        # offer the record
        missing = sum(1 << b for b in BANDS if enabled[b] and not present[b])
        lost = sum(1 << b for b in BANDS if channel.lost[b])
        channel.lost = [False, False, False]
        overrun = any(self.lanes[b][c // 4].overrun for b in BANDS if enabled[b])
        header = (MARKER << 48 | RECORD_BEATS << 40 | c << 32 | entry.block << 16
                  | missing << 13 | lost << 10 | int(overrun) << 9 | self.sequence & 0xFF)
        tau, iono, theta, dopp = new_state
        beats = [header, iono << 32 | tau, dopp << 32 | theta] + [x & 0xFFFFFFFFFFFFFFFF for x in outputs]
        self.records.append(Record(cycle, c, entry.block, beats, present, new_state, channel.update_start))
        self.sequence += 1
        self.updates.append((cycle, c, entry.block, present, new_state))

        for b in BANDS:
            self._lane_step(cycle, self.lanes[b][c // 4])
        self._combiner_check(cycle)
        self._init_check(cycle)

    # Register ring

    def _schedule_ring(self):
        self.ring_schedule = []
        free = 0
        for transaction in self.transactions:
            start = transaction.cycle
            if start < free:
                self.doubt(start, f"ring transaction to {transaction.address:#06x} queued behind the last one")
                start = free
            landing = start + RING_NOMINAL
            free = start + (RING_WRITE_CYCLES if transaction.command == reg.WRITE else RING_READ_CYCLES)
            self.ring_schedule.append((transaction, landing))
            self.at(landing, self._ring_apply, transaction)

    def _ring_apply(self, cycle, transaction):
        address = transaction.address
        data = transaction.data
        window = (cycle - RING_NOMINAL + RING_LANDING[0], cycle - RING_NOMINAL + RING_LANDING[1])
        if transaction.command == reg.READ:
            self.reads.append((cycle, address, data))
            return
        if address == reg.CONFIG:
            self.dump_log2 = data >> 4 & 0x7
            self.dump_shift = data >> 8 & 0xF
            self.config_changes.append(window)
        elif reg.GAIN_CODE <= address <= reg.GAIN_FREQ:
            self.gains[address - reg.GAIN_CODE] = data & 0xFFFF
            self.config_changes.append(window)
        elif address == reg.STATUS:
            for b in BANDS:
                for lane in self.lanes[b]:
                    if data >> reg.lane_index(b, lane.index) & 1:
                        lane.overrun = False
        elif reg.CHANNEL <= address < reg.CHANNEL + self.channels_per_band:
            self._channel_write(cycle, window, address - reg.CHANNEL, data)
        elif address & reg.STATE:
            self._state_write(cycle, window, address, data)
        else:
            self.doubt(cycle, f"write to {address:#06x} is not modelled")

    def _state_write(self, cycle, window, address, data):
        sram, c, word, high = reg.decode_state_address(address)

        # Accept scratch writes to a channel that never runs, which no result reads
        if c < self.channels_per_band and word > 1 and self.channels[c].generation == 0:
            return
        if c >= self.channels_per_band or word > 1:
            self.doubt(cycle, f"state write to channel {c} word {word} is not modelled")
            return
        self.state_writes.append((window, c))
        if sram == reg.SRAM_E1_B:
            values = list(self.channels[c].loop_state)
            values[2 * word + high] = data & MASK32
            self.channels[c].loop_state = tuple(values)
            return
        band = reg.BAND_SRAM.index(sram)
        state = self.lane_channels[band][c]
        if word == 0:
            words = list(state.word0)
            words[high] = data & MASK32
            state.word0 = tuple(words)
            state.external_word0 = True
        else:
            words = list(state.word1)
            words[high] = data & MASK32
            state.word1 = tuple(words)

    def _channel_write(self, cycle, window, c, data):
        channel = self.channels[c]
        mask = data & 0x7
        start_field = data >> 16 & BLOCK_MASK
        if channel.updating:
            self.doubt(cycle, f"CHANNEL[{c}] write during its update")
        # The bands on which a skip before the write would mark the channel
        exposed = channel.mask if channel.ready else 0
        self.channel_writes.append((window, c, exposed, channel.start))
        channel.pending = None
        channel.generation += 1
        channel.mask = mask
        channel.ready = False
        channel.pass_end = None
        channel.served = None
        channel.lost = [False, False, False]
        for b in BANDS:
            self.lanes[b][c // 4].last_channel = None
            state = self.lane_channels[b][c]
            state.chip_position = 0
            state.count = 0
            state.outstanding = 0
            state.fresh = True
            state.slot_next = 0
        if not mask:
            return
        channel.start_field = start_field
        self.init_queue.append((c, channel.generation, window[0]))
        self._init_check(cycle)

    def start_block(self, c, start_field, cycle):
        first = max(start_field, self.trace.blk_common(cycle) + 2)
        return next_congruent(first, (c + 1) % 16) & BLOCK_MASK

    def _init_check(self, cycle):
        """Start the next init pass once the combiner is free and no entry is open."""
        if not self.init_queue:
            return
        if cycle < self.combiner_free:
            self.at(self.combiner_free, self._init_check)
            return
        if any(ch.pending is not None for ch in self.channels):
            return
        c, generation, earliest = self.init_queue.pop(0)
        channel = self.channels[c]
        if generation != channel.generation:
            self._init_check(cycle)
            return

        # pick the start block as the pass starts
        starts = {self.start_block(c, channel.start_field, t) for t in (earliest, cycle + GUARD)}
        if len(starts) > 1:
            self.doubt(cycle, f"CHANNEL[{c}] start block depends on when its init pass runs: {sorted(starts)}")
        channel.start = self.start_block(c, channel.start_field, cycle)
        channel.next_dump = (channel.start + (16 << self.dump_log2) - 1) & BLOCK_MASK
        channel.predicted = channel.next_dump
        self.starts.append((cycle, c, channel.start, channel.mask, (earliest, cycle)))
        self.combiner_free = cycle + INIT_CYCLES
        channel.pass_end = self.combiner_free
        self.at(self.combiner_free, self._init_pass, c, generation, self.dump_log2)

    def _init_pass(self, cycle, c, generation, dump_log2):
        channel = self.channels[c]
        if generation == channel.generation:
            for band in BANDS:
                if channel.enabled(band):
                    words = self.combiner.init_nco(channel.loop_state, band, dump_log2)
                    state = self.lane_channels[band][c]
                    state.word0 = tuple(words[:2])
                    state.word1 = tuple(words[2:])
                    state.external_word0 = False
                    self._request_chips(cycle, band, c)
            channel.loop_state = tuple(self.combiner.init_state(channel.loop_state, dump_log2))
            channel.ready = True
            channel.ready_at = cycle
            for band in BANDS:
                self._lane_step(cycle, self.lanes[band][c // 4])
        self._combiner_check(cycle)
        self._init_check(cycle)

    # Checks on the schedule of the case

    def _post_checks(self):
        for window, c, exposed, start in self.channel_writes:
            # A skip that the model puts just before the write may reach the RTL's table after it,
            # where it finds the channel in its init pass
            for cycle, band, lane, _, _ in self.skips:
                if (lane == c // 4 and exposed >> band & 1 and window[0] - GUARD <= cycle <= window[1] + GUARD
                        and not later(start, self.trace.blk_common(cycle) + 2)):
                    self.doubt(cycle, f"band {band} skips near the CHANNEL[{c}] write, "
                                      f"which the skip would have marked before it")
            for burst_cycle, band, channel, block, dump in self.bursts:
                if channel == c and window[0] - GUARD <= burst_cycle + BURST_CYCLES + NOTICE_DELAY and burst_cycle <= window[1] + GUARD:
                    self.doubt(window[0], f"CHANNEL[{c}] write lands near a burst of the channel on band {band}")
            for update_cycle, channel, block, _, _ in self.updates:
                if channel == c and window[0] - GUARD <= update_cycle and update_cycle - UPDATE_CYCLES - TIMEOUT <= window[1] + GUARD:
                    self.doubt(window[0], f"CHANNEL[{c}] write lands near the update of the channel")
        for window in self.config_changes:
            for update_cycle, c, block, _, _ in self.updates:
                if window[0] - GUARD <= update_cycle and update_cycle - UPDATE_CYCLES <= window[1] + GUARD:
                    self.doubt(window[0], f"configuration write lands near the update of channel {c}")
            for burst_cycle, band, c, block, dump in self.bursts:
                if dump and window[0] - GUARD <= burst_cycle + BURST_CYCLES and burst_cycle <= window[1] + GUARD:
                    self.doubt(window[0], f"configuration write lands near a dump of channel {c}")
        # A skip marks the channel lost for the record being offered or the next
        # one, and moves a dump that has not been noticed yet, so it must stay
        # clear of the channel's dump bursts, notices and record offers.
        for cycle, band, c, dump_block in self.lost_marks:
            for burst_cycle, other, channel, block, dump in self.bursts:
                if (channel == c and other != band and (dump or block == dump_block)
                        and abs(burst_cycle - cycle) < GUARD):
                    self.doubt(cycle, f"band {band} skip meets the band {other} dump burst of channel {c}")
            for notice_cycle, other, channel in self.notices:
                if channel == c and abs(notice_cycle - cycle) < GUARD:
                    self.doubt(cycle, f"band {band} skip meets the band {other} dump notice of channel {c}")
            for update_cycle, channel, block, _, _ in self.updates:
                if channel == c and abs(update_cycle - cycle) < GUARD:
                    self.doubt(cycle, f"band {band} skip meets the record of channel {c} block {block}")
        for window, c in self.state_writes:
            for update_cycle, channel, block, _, _ in self.updates:
                if channel == c and window[0] - GUARD <= update_cycle and update_cycle - UPDATE_CYCLES <= window[1] + GUARD:
                    self.doubt(window[0], f"state write lands near the update of channel {c}")


def unpack_update(result):
    """New loop state, NCO words per band and the three output beats of an update."""
    if isinstance(result, dict):
        return tuple(result["state"]), list(result["rates"]), list(result["outputs"])
    state, words, outputs = result
    return tuple(state), list(words), list(outputs)


def record_lines(records):
    lines = []
    for record in records:
        lines.extend(f"{beat:016x}" for beat in record.beats)
    return lines


def update_start_lines(records):
    """Cycle at which each record's update starts, after its last dump notice or the timeout."""
    return [f"{record.started:08x}" for record in records]

