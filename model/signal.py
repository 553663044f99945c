"""Triple-band satellite signal generator"""

import math
from dataclasses import dataclass

import numpy as np

from model.lane import E1

SAMPLE_RATE = 20.46e6
BASE_RATE = 10.23e6
CARRIER_RATIO = (154, 125, 115)
CHIPS_PER_E1_CHIP = (1, 5, 10)
E1_CHIP_RATE = 1.023e6

# Ionospheric code delay of each band relative to L1
IONO_FACTOR = tuple((CARRIER_RATIO[E1] / ratio) ** 2 for ratio in CARRIER_RATIO)

SEQUENCE_LENGTH = 1 << 20
QUANT_THRESHOLD = 1.0


@dataclass
class Satellite:
    """One satellite as seen at the antenna, referred to common sample 0.

    position is the geometric E1 code position in chips, doppler the L1
    Doppler in Hz, phase the geometric L1 carrier phase in cycles, iono the
    L1 ionospheric delay in E1 chips and iono_rate its drift in E1 chips per
    second. period, if given, repeats each band's chip sequence after that
    many chips of that band.
    """
    number: int
    position: float = 1000.0
    doppler: float = 0.0
    phase: float = 0.0
    iono: float = 0.0
    iono_rate: float = 0.0
    cn0: float = 55.0
    period: tuple = None

    def time(self, sample):
        return np.asarray(sample, dtype=np.float64) / SAMPLE_RATE

    def geometric_position(self, sample):
        t = self.time(sample)
        return self.position + E1_CHIP_RATE * (1.0 + self.doppler / (CARRIER_RATIO[E1] * BASE_RATE)) * t

    def iono_at(self, sample):
        return self.iono + self.iono_rate * self.time(sample)

    def code_position(self, band, sample):
        """Code position in chips of the band, delayed by the ionosphere."""
        delay = IONO_FACTOR[band] * self.iono_at(sample)
        return CHIPS_PER_E1_CHIP[band] * (self.geometric_position(sample) - delay)

    def carrier_phase(self, band, sample):
        """Carrier phase in cycles of the band, advanced by the ionosphere."""
        t = self.time(sample)
        ratio = CARRIER_RATIO[band] / CARRIER_RATIO[E1]
        geometric = ratio * (self.phase + self.doppler * t)
        advance = CARRIER_RATIO[band] * BASE_RATE * IONO_FACTOR[band] * self.iono_at(sample) / E1_CHIP_RATE
        return geometric + advance

    def sequence(self, band):
        return chip_sequence(self.number, band, None if self.period is None else self.period[band])


_sequences = {}


def chip_sequence(number, band, period=None):
    """Pseudo-random chips (0 for +1, 1 for -1) of one satellite and band."""
    key = (number, band, period)
    if key not in _sequences:
        generator = np.random.default_rng(7919 * (number + 1) + band)
        if period is None:
            chips = generator.integers(0, 2, SEQUENCE_LENGTH, dtype=np.uint8)
        else:
            one = generator.integers(0, 2, period, dtype=np.uint8)
            chips = np.resize(one, SEQUENCE_LENGTH)
        _sequences[key] = chips
    return _sequences[key]


# Loop-state Doppler unit, 2^-44 cycles per sample per 10.23 MHz of carrier
DOPPLER_SCALE = 2.0 ** 44 / (CARRIER_RATIO[E1] * SAMPLE_RATE)


def loop_state(satellite, sample, error=None):
    """Loop state words (tau, iono, theta, dopp) at a common sample.

    theta is the whole E1 carrier phase, ionospheric advance included.
    error optionally adds (E1 chips, E1 chips, L1 cycles, Hz) to the truth.
    """
    delay_error, iono_error, phase_error, doppler_error = error or (0.0, 0.0, 0.0, 0.0)
    position = float(satellite.geometric_position(sample)) + delay_error
    iono = float(satellite.iono_at(sample)) + iono_error
    phase = float(satellite.carrier_phase(E1, sample)) + phase_error
    doppler = satellite.doppler + doppler_error
    tau = int(math.floor((position % 1.0) * 2.0 ** 32)) & 0xFFFFFFFF
    iono_word = int(round(iono * 2.0 ** 32)) & 0xFFFFFFFF
    theta = int(round(phase * 2.0 ** 16)) & 0xFFFFFFFF
    dopp = int(round(doppler * DOPPLER_SCALE)) & 0xFFFFFFFF
    return (tau, iono_word, theta, dopp)


def align_carrier(satellite, sample):
    """Set the carrier phase so that every band's phase is zero at the sample, as the NCOs start.

    The init pass starts all three carrier NCOs at phase zero and the E6 and
    L5 NCOs run at n_b / 154 of the E1 rate, so the bands stay coherent only
    if the E1 phase, ionospheric advance included, starts from that zero.
    """
    t = sample / SAMPLE_RATE
    advance = CARRIER_RATIO[E1] * BASE_RATE * satellite.iono_at(sample) / E1_CHIP_RATE
    satellite.phase = -satellite.doppler * t - float(advance)


def truth_state(satellite, sample):
    """Loop state of the satellite as floats: E1 position, iono in E1 chips, E1 cycles, L1 Hz."""
    return (float(satellite.geometric_position(sample)), float(satellite.iono_at(sample)),
            float(satellite.carrier_phase(E1, sample)), satellite.doppler)


def replica_position(satellite, band, sample, error=None):
    """Code position of the band that a replica started from loop_state sees."""
    delay_error, iono_error = (error or (0.0, 0.0))[:2]
    geometric = float(satellite.geometric_position(sample)) + delay_error
    iono = float(satellite.iono_at(sample)) + iono_error
    return CHIPS_PER_E1_CHIP[band] * (geometric - IONO_FACTOR[band] * iono)


def replica_chips(satellite, band, sample, error=None):
    """Chips from two before the prompt chip at the sample, as the code generator sends them."""
    first = int(math.floor(replica_position(satellite, band, sample, error))) - 2
    if first < 0:
        raise ValueError("satellite position too small for its replica")
    return satellite.sequence(band)[first:]


def band_samples(satellites, band, first, count, seed):
    """Quantised complex samples of one band for common samples first to first + count - 1.

    Returns an int8 array of shape (count, 2) holding I and Q in {-3, -1, 1, 3}.
    """
    sample = np.arange(first, first + count, dtype=np.float64)
    generator = np.random.default_rng(seed * 3 + band)
    signal = generator.normal(size=count) + 1j * generator.normal(size=count)

    # add every satellite
    for satellite in satellites:
        amplitude = math.sqrt(2.0 * 10.0 ** (satellite.cn0 / 10.0) / SAMPLE_RATE)
        position = satellite.code_position(band, sample)
        index = np.floor(position).astype(np.int64)
        chips = 1.0 - 2.0 * satellite.sequence(band)[index]
        if band == E1:
            chips *= np.where(position - index < 0.5, 1.0, -1.0)
        carrier = np.exp(2j * np.pi * satellite.carrier_phase(band, sample))
        signal += amplitude * chips * carrier

    # quantise to two-bit sign and magnitude
    result = np.empty((count, 2), dtype=np.int8)
    for column, part in enumerate((signal.real, signal.imag)):
        magnitude = np.where(np.abs(part) > QUANT_THRESHOLD, 3, 1)
        result[:, column] = np.where(part < 0, -magnitude, magnitude)
    return result


def stream_words(samples):
    """Pack sample pairs into stream words, earlier sample in bits 3:0."""
    values = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    codes = np.where(values < 0, 2, 0) | np.where(np.abs(values) == 3, 1, 0)
    words = codes[:, 0] | codes[:, 1] << 2 | codes[:, 2] << 4 | codes[:, 3] << 6
    return [int(w) for w in words]


def chip_words(chips, count):
    """32-chip words, bit 0 first, from a chip array."""
    words = []
    for w in range(count):
        part = chips[32 * w:32 * w + 32]
        words.append(sum(int(bit) << i for i, bit in enumerate(part)))
    return words

