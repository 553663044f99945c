"""Run set-up: satellites, streams, ring script and the model run"""

from dataclasses import dataclass, field

import numpy as np

from model import registers as reg
from model import signal
from model.block import GUARD, RING_LANDING, BlockModel, CodeStall, next_congruent
from model.lane import BANDS, E1
from model.stream import StreamTrace, Timing

RING_START = 40
WRITE_PITCH = 80
READ_PITCH = 160
DEFAULT_GAINS = (0, 0, 0, 0)


@dataclass
class Track:
    """One satellite on one channel, handed over with a loop-state error.

    error is (E1 chips, E1 chips of ionosphere, L1 cycles, Hz).
    """
    channel: int
    satellite: signal.Satellite
    mask: int = 0b111
    error: tuple = (0.0, 0.0, 0.0, 0.0)
    start: int = 0


@dataclass
class Scenario:
    name: str
    tracks: list = field(default_factory=list)
    lanes: int = 3
    cycles: int = 20000
    start: tuple = (100, 100, 100)
    gap: tuple = ((0, 0), (0, 0), (0, 0))
    core_reset: tuple = (0, 0)
    ring_reset: tuple = (0, 0)
    axis_ready: int = 100
    code_ready: int = 100
    code_latency: int = 8
    seed: int = 1
    dump_log2: int = 0
    dump_shift: int = 0
    gains: tuple = DEFAULT_GAINS
    extra: list = field(default_factory=list)
    code_stall: CodeStall = field(default_factory=CodeStall)
    noise_satellites: list = field(default_factory=list)
    ring_start: int = RING_START

    def __post_init__(self):
        self.timing = Timing(self.cycles, self.start, self.gap, self.core_reset)
        self.trace = StreamTrace(self.timing)
        self.offsets = self._offsets()
        self.plans = []

    # Time base

    def _offsets(self):
        """Common word index of word 0 of each band, so that equal blocks are simultaneous."""
        offsets = [0, 0, 0]
        reference = {}
        for block in self.trace.bands[E1].blocks:
            reference.setdefault(block.index, block.first_word)
        for band in BANDS[1:]:
            for block in self.trace.bands[band].blocks:
                if block.index in reference:
                    offsets[band] = reference[block.index] - block.first_word
                    break
        return offsets

    def block_sample(self, index, after=0):
        """Common sample at the start of E1 block index."""
        block = self.trace.block(E1, index, after)
        if block is None:
            raise ValueError(f"{self.name}: E1 block {index} after cycle {after} is not in the run")
        return 2 * (block.first_word + self.offsets[E1])

    # Ring script

    def plan_ring(self):
        """Configuration writes, then each track's loop state and CHANNEL write."""
        transactions = []
        cycle = self.ring_start
        transactions.append(reg.Transaction(cycle, reg.WRITE, reg.CONFIG,
                                            reg.config_word(self.lanes, self.dump_log2, self.dump_shift)))
        cycle += WRITE_PITCH
        for n, gain in enumerate(self.gains):
            transactions.append(reg.Transaction(cycle, reg.WRITE, reg.GAIN_CODE + n, gain))
            cycle += WRITE_PITCH
        transactions.append(reg.Transaction(cycle, reg.READ, reg.ID, reg.ID_VALUE))
        cycle += READ_PITCH
        for track in self.tracks:
            cycle = self.start_track(transactions, cycle, track)
        return transactions, cycle

    def start_track(self, transactions, cycle, track, after=0, field=None):
        """Append the writes that start a track at the first block they can reach.

        field, if given, is the start field written, which the init pass
        replaces by the first block it can reach when it lies behind.
        """
        landing = cycle + 4 * WRITE_PITCH + RING_LANDING[1] + GUARD
        common = self.trace.blk_common(landing)
        start = next_congruent(max(track.start, common + 2), (track.channel + 1) % 16)
        sample = self.block_sample(start, after)
        signal.align_carrier(track.satellite, sample)
        state = signal.loop_state(track.satellite, sample, track.error)
        transactions.extend(reg.loop_state_writes(cycle, WRITE_PITCH, track.channel, state))
        transactions.append(reg.Transaction(cycle + 4 * WRITE_PITCH, reg.WRITE, reg.CHANNEL + track.channel,
                                            reg.channel_word(track.mask, start if field is None else field)))
        self.plans.append((track, start, sample, state))
        return cycle + 5 * WRITE_PITCH

    # Signals

    def stream_words(self):
        satellites = [track.satellite for track in self.tracks] + list(self.noise_satellites)
        words = []
        for band in BANDS:
            count = self.timing.word_count(band)
            samples = signal.band_samples(satellites, band, 2 * self.offsets[band], 2 * count, self.seed)
            words.append(signal.stream_words(samples))
        return words

    def chip_sequences(self):
        """Code generator sequence of every (band, channel), from its chip base."""
        sequences = [[np.zeros(0, dtype=np.uint8) for _ in range(4 * self.lanes)] for _ in BANDS]
        for track, start, sample, state in self.plans:
            for band in BANDS:
                sequences[band][track.channel] = signal.replica_chips(track.satellite, band, sample, track.error)
        return sequences

    # Model run

    def run(self, transactions, combiner=None):
        self.transactions = sorted(transactions, key=lambda t: t.cycle)
        self.streams = self.stream_words()
        self.chips = self.chip_sequences()
        self.model = BlockModel(self.lanes, self.timing, self.streams, self.chips, self.transactions,
                                self.code_stall, combiner, trace=self.trace)
        self.model.run()
        self._check_starts()
        return self.model

    def _check_starts(self):
        planned = {}
        for track, start, sample, state in self.plans:
            planned.setdefault(track.channel, []).append(start)
        seen = {}
        for cycle, c, start, mask, window in self.model.starts:
            seen.setdefault(c, []).append(start)
        for c, starts in planned.items():
            if seen.get(c, [])[:len(starts)] != starts:
                self.model.doubts.append(f"channel {c} started at {seen.get(c)} instead of {starts}")
