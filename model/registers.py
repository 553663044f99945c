"""Register map and ring transactions"""

from dataclasses import dataclass

NODE_ADDRESS = 0x54
WRITE = 0x01
READ = 0x02
ANY = 0xFFFFFFFF

ID = 0x0000
CONFIG = 0x0001
GAIN_CODE = 0x0002
GAIN_IONO = 0x0003
GAIN_PHASE = 0x0004
GAIN_FREQ = 0x0005
STATUS = 0x0008
DROP_COUNT = 0x0009
BLOCK = 0x000A
CHANNEL = 0x0010
LANE_SAMPLES = 0x0040
LANE_BUSY = 0x0041
STATE = 0x8000

ID_VALUE = 0x54524B31

# State SRAM selects in the STATE window
SRAM_E1_A = 0
SRAM_E6 = 1
SRAM_L5 = 2
SRAM_E1_B = 3
BAND_SRAM = (SRAM_E1_A, SRAM_E6, SRAM_L5)


@dataclass
class Transaction:
    cycle: int
    command: int
    address: int
    data: int = 0

    def lines(self):
        return [self.cycle, self.command, self.address, self.data & 0xFFFFFFFF]


def config_word(lanes, dump_log2, dump_shift):
    return (lanes & 0xF) | (dump_log2 & 0x7) << 4 | (dump_shift & 0xF) << 8


def channel_word(mask, start):
    return (mask & 0x7) | (start & 0xFFFF) << 16


def state_address(sram, channel, word, high):
    return STATE | sram << 9 | (channel * 16 + word) << 1 | int(high)


def decode_state_address(address):
    offset = address & 0x7FFF
    sram = offset >> 9 & 0x3
    word = offset >> 1 & 0xFF
    return sram, word >> 4, word & 0xF, offset & 1


def lane_index(band, lane):
    return 4 * band + lane


def loop_state_writes(cycle, pitch, channel, state):
    """Four writes that put a loop state into words 0 and 1 of the E1 b SRAM."""
    tau, iono, theta, dopp = state
    halves = ((0, 0, tau), (0, 1, iono), (1, 0, theta), (1, 1, dopp))
    return [Transaction(cycle + n * pitch, WRITE, state_address(SRAM_E1_B, channel, word, high), value)
            for n, (word, high, value) in enumerate(halves)]
