"""Correlator lane arithmetic"""

import numpy as np

E1 = 0
E6 = 1
L5 = 2
BANDS = (E1, E6, L5)
BAND_NAMES = ("e1", "e6", "l5")

TAPS = 8
BURST = 64
MASK32 = 0xFFFFFFFF

# Delay units per chip and the chips a burst needs after the prompt chip
UNITS = (4, 4, 2)
UNIT_BITS = (2, 2, 1)
BURST_CHIPS = (6, 19, 35)

COS = (3, 1, -1, -3, -3, -1, 1, 3)
SIN = (1, 3, 3, 1, -1, -3, -3, -1)

# BOC(1,1) subcarriers per quarter chip
SUB_I = (1, 1, -1, -1)
SUB_Q = (1, -1, -1, 1)


class ChipUnderflow(Exception):
    pass


def values(band):
    """Number of partial sums a burst of this band returns."""
    return 4 * TAPS if band == E1 else 2 * TAPS


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat24(x):
    return sat(x, 24)


def round_half_even_sat16(x, shift):
    if shift == 0:
        return sat(x, 16)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return sat(quotient, 16)


def decode_sample(bits):
    """Two-bit sign and magnitude to -3, -1, 1 or 3."""
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def burst(band, samples, carrier_phase, code_phase, carrier_rate, code_rate,
          chips, count):
    """Correlate one 64-sample block of one channel.

    Returns the partial sums (value 2t is I and 2t+1 is Q of tap t, E1 gives
    the in-phase subcarrier set followed by the quadrature set), the phases
    after the block and the chip buffer after the block.
    """
    units = UNITS[band]
    unit_shift = 32 - UNIT_BITS[band]
    boc = band == E1
    partials = [0] * values(band)

    for sample_i, sample_q in samples:
        # wipe off the carrier
        octant = carrier_phase >> 29
        wipe_i = sample_i * COS[octant] + sample_q * SIN[octant]
        wipe_q = sample_q * COS[octant] - sample_i * SIN[octant]

        # correlate every tap
        unit = code_phase >> unit_shift
        for tap in range(TAPS):
            offset = 4 - tap
            index = (2 * units + unit + offset) // units
            if index >= count:
                raise ChipUnderflow(f"tap {tap} needs chip {index}, buffer holds {count}")
            chip = -1 if (chips >> index) & 1 else 1
            if boc:
                quarter = (unit + offset) % 4
                sign_a = chip * SUB_I[quarter]
                sign_b = chip * SUB_Q[quarter]
                partials[2 * tap] += wipe_i * sign_a
                partials[2 * tap + 1] += wipe_q * sign_a
                partials[2 * TAPS + 2 * tap] += wipe_i * sign_b
                partials[2 * TAPS + 2 * tap + 1] += wipe_q * sign_b
            else:
                partials[2 * tap] += wipe_i * chip
                partials[2 * tap + 1] += wipe_q * chip

        # advance both NCOs
        carrier_phase = (carrier_phase + carrier_rate) & MASK32
        code_phase += code_rate
        if code_phase > MASK32:
            code_phase &= MASK32
            chips >>= 1
            count -= 1

    return partials, carrier_phase, code_phase, chips, count


_COS = np.array(COS, dtype=np.int64)
_SIN = np.array(SIN, dtype=np.int64)
_SUB_I = np.array(SUB_I, dtype=np.int64)
_SUB_Q = np.array(SUB_Q, dtype=np.int64)
_STEP = np.arange(BURST, dtype=np.int64)
_OFFSET = 4 - np.arange(TAPS, dtype=np.int64)


def burst_vector(band, samples, carrier_phase, code_phase, carrier_rate, code_rate,
                 chips, count):
    """The same result as burst, computed with numpy for long runs."""
    units = UNITS[band]
    samples = np.asarray(samples, dtype=np.int64).reshape(BURST, 2)

    # wipe off the carrier
    octant = ((carrier_phase + _STEP * carrier_rate) & MASK32) >> 29
    wipe_i = samples[:, 0] * _COS[octant] + samples[:, 1] * _SIN[octant]
    wipe_q = samples[:, 1] * _COS[octant] - samples[:, 0] * _SIN[octant]

    # find the chip of every tap and sample
    position = code_phase + _STEP * code_rate
    shifts = position >> 32
    unit = (position & MASK32) >> (32 - UNIT_BITS[band])
    index = shifts[:, None] + (2 * units + unit[:, None] + _OFFSET[None, :]) // units
    if int(index.max()) >= count:
        raise ChipUnderflow(f"burst needs chip {int(index.max())}, buffer holds {count}")
    bits = np.array([(chips >> i) & 1 for i in range(count)], dtype=np.int64)
    chip = 1 - 2 * bits[index]

    # sum the taps
    if band == E1:
        quarter = (unit[:, None] + _OFFSET[None, :]) % 4
        sign_a = chip * _SUB_I[quarter]
        sign_b = chip * _SUB_Q[quarter]
        partials = np.empty(4 * TAPS, dtype=np.int64)
        partials[0:2 * TAPS:2] = wipe_i @ sign_a
        partials[1:2 * TAPS:2] = wipe_q @ sign_a
        partials[2 * TAPS::2] = wipe_i @ sign_b
        partials[2 * TAPS + 1::2] = wipe_q @ sign_b
    else:
        partials = np.empty(2 * TAPS, dtype=np.int64)
        partials[0::2] = wipe_i @ chip
        partials[1::2] = wipe_q @ chip

    # advance both NCOs
    end = code_phase + BURST * code_rate
    carries = end >> 32
    return ([int(x) for x in partials], (carrier_phase + BURST * carrier_rate) & MASK32,
            end & MASK32, chips >> carries, count - carries)


def accumulate(accumulators, partials):
    """Add partial sums into the 24-bit running accumulators."""
    return [sat24(a + p) for a, p in zip(accumulators, partials)]


def dump(accumulators, partials, shift):
    """Finish a dump: the 16-bit dump values of accumulators plus partials."""
    return [round_half_even_sat16(a, shift) for a in accumulate(accumulators, partials)]
