"""Sample stream timing and block alignment"""

import bisect
from dataclasses import dataclass, field

from model.lane import BANDS

WORD_PERIOD_MILLI = 13392
WORDS_PER_BLOCK = 32
RUNNING_WINDOW = 64
BLOCK_MASK = 0xFFFF

# Words this close to the core reset release may or may not be taken
RESET_GUARD = 6


def word_cycle(start, n):
    return start + n * WORD_PERIOD_MILLI // 1000


@dataclass
class Timing:
    """Stream and reset timing of one run, as in the case parameters."""
    cycles: int
    start: tuple = (0, 0, 0)
    gap: tuple = ((0, 0), (0, 0), (0, 0))
    core_reset: tuple = (0, 0)

    def words(self, band):
        """Cycle of every stream word that is presented, by word number."""
        start = self.start[band]
        gap_start, gap_length = self.gap[band]
        n = 0
        while True:
            cycle = word_cycle(start, n)
            if cycle >= self.cycles:
                return
            if not (gap_length and gap_start <= cycle < gap_start + gap_length):
                yield n, cycle
            n += 1

    def word_count(self, band):
        """Words numbered before the end of the run, gaps included."""
        n = 0
        while word_cycle(self.start[band], n) < self.cycles:
            n += 1
        return n

    def in_reset(self, cycle):
        at, length = self.core_reset
        return length > 0 and at <= cycle < at + length


@dataclass
class Block:
    band: int
    index: int
    first_word: int
    complete: int


@dataclass
class BandTrace:
    blocks: list = field(default_factory=list)
    # (cycle, blk, resync) whenever blk advances or jumps
    starts: list = field(default_factory=list)
    # (first word cycle, last word cycle + RUNNING_WINDOW)
    running: list = field(default_factory=list)


class StreamTrace:
    """Blocks, block starts and running intervals of the three bands."""

    def __init__(self, timing):
        self.timing = timing
        self.bands = [BandTrace() for _ in BANDS]
        self.doubts = []
        self._start_cycles = None
        self._simulate()

    def _simulate(self):
        timing = self.timing
        events = sorted((cycle, band, n) for band in BANDS for n, cycle in timing.words(band))
        reset_at, reset_length = timing.core_reset
        release = reset_at + reset_length

        blk = [0, 0, 0]
        position = [0, 0, 0]
        first_word = [0, 0, 0]
        last_word = [None, None, None]
        waiting = [False, False, False]
        wait_since = [0, 0, 0]
        run_from = [None, None, None]
        reset_done = reset_length == 0

        def running(band, cycle):
            return last_word[band] is not None and cycle - last_word[band] <= RUNNING_WINDOW

        def close_run(band):
            if run_from[band] is not None:
                self.bands[band].running.append((run_from[band], last_word[band] + RUNNING_WINDOW))
                run_from[band] = None

        for cycle, band, n in events:
            # apply core reset
            if not reset_done and cycle >= reset_at:
                for b in BANDS:
                    if last_word[b] is not None and last_word[b] + RUNNING_WINDOW > reset_at:
                        last_word[b] = reset_at - RUNNING_WINDOW - 1
                    close_run(b)
                    last_word[b] = None
                    blk[b] = 0
                    position[b] = 0
                    waiting[b] = False
                reset_done = True
            if timing.in_reset(cycle):
                continue
            if reset_length and abs(cycle - release) <= RESET_GUARD:
                self.doubts.append(f"band {band} word {n} at cycle {cycle} is close to the reset release")

            # notice a stopped band
            if last_word[band] is not None and not running(band, cycle):
                close_run(band)
                position[band] = 0
                last_word[band] = None

            # start or resume, seeing the other bands as they were a cycle earlier
            if last_word[band] is None:
                others = [b for b in BANDS if b != band and not waiting[b] and run_from[b] is not None
                          and run_from[b] < cycle and running(b, cycle - 1)]
                if others:
                    waiting[band] = True
                    wait_since[band] = cycle
                else:
                    run_from[band] = cycle
                    position[band] = 0
            last_word[band] = cycle

            # align to a running band's next block start
            if waiting[band]:
                # A word that arrives with the completing word of the other
                # band is still discarded, because the block start is seen
                # one cycle later.
                starts = [(c, j) for b in BANDS if b != band
                          for c, j, _ in self.bands[b].starts
                          if wait_since[band] <= c < cycle and running(b, c) and not waiting[b]]
                if not starts:
                    continue
                aligned_at, _ = min(starts)
                target = max(j for c, j in starts if c == aligned_at)
                waiting[band] = False
                run_from[band] = aligned_at + 1
                position[band] = 0
                if target != blk[band]:
                    blk[band] = target
                    self.bands[band].starts.append((aligned_at + 1, target, True))

            # write the word
            if position[band] == 0:
                first_word[band] = n
            position[band] += 1
            if position[band] == WORDS_PER_BLOCK:
                self.bands[band].blocks.append(Block(band, blk[band], first_word[band], cycle))
                blk[band] = (blk[band] + 1) & BLOCK_MASK
                position[band] = 0
                self.bands[band].starts.append((cycle, blk[band], False))

        for band in BANDS:
            close_run(band)

    def running(self, band, cycle):
        return any(a <= cycle < b for a, b in self.bands[band].running)

    def blk(self, band, cycle):
        """blk of the band at the end of a cycle."""
        if self._start_cycles is None:
            self._start_cycles = [[c for c, _, _ in self.bands[b].starts] for b in BANDS]
        starts = self.bands[band].starts
        position = bisect.bisect_right(self._start_cycles[band], cycle)
        reset_at, reset_length = self.timing.core_reset
        if position == 0:
            return 0
        c, value, _ = starts[position - 1]
        if reset_length and cycle >= reset_at > c:
            return 0
        return value

    def blk_common(self, cycle):
        """Latest blk of the running bands, held while no band runs."""
        reset_at, reset_length = self.timing.core_reset
        floor = reset_at if reset_length and cycle >= reset_at else 0
        while cycle >= floor:
            values = [self.blk(b, cycle) for b in BANDS if self.running(b, cycle)]
            if values:
                return max(values)
            moments = [end - 1 for b in BANDS for _, end in self.bands[b].running if end - 1 < cycle]
            moments = [m for m in moments if m >= floor]
            if not moments:
                return 0
            cycle = max(moments)
        return 0

    def stop_cycle(self, band, cycle):
        """End of the running interval that holds the cycle, or None."""
        for a, b in self.bands[band].running:
            if a <= cycle < b:
                return b
        return None

    def block(self, band, index, after=0):
        """The first block of that index completed at or after a cycle."""
        for block in self.bands[band].blocks:
            if block.index == index and block.complete >= after:
                return block
        return None
