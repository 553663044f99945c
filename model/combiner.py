"""Combiner arithmetic, bit exact"""

import math
from typing import NamedTuple

BANDS = (0, 1, 2)
N_CARRIER = (154, 125, 115)
M_CODE = (1, 5, 10)
K_DELAY = (16384, 24868, 29381)
K_ROTATE = (0, 5178, 7298)
UNIT_SHIFT = (16, 16, 17)

R_NOM = 214748365
R_BLOCK = (64 * R_NOM) & 0xFFFFFFFF
K_TENTH = 26214

GAIN_RESET = (64, 200, 55, 56)

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

SINE = [math.floor(2047 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(65)]


class LoopState(NamedTuple):
    tau: int
    iono: int
    theta: int
    dopp: int


def wrap(x):
    return x & MASK32


def signed(x, bits=32):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def msb(x):
    return x.bit_length() - 1


def scale(x, k):
    return x << k if k >= 0 else x >> -k


def norm(num, den):
    if den == 0:
        return 0
    return sat(scale(num, 12 - msb(den)), 16)


def sine(index):
    quadrant = (index >> 6) & 3
    k = index & 63
    if quadrant == 0:
        return SINE[k]
    if quadrant == 1:
        return SINE[64 - k]
    if quadrant == 2:
        return -SINE[k]
    return -SINE[64 - k]


def cosine(index):
    return sine((index + 64) & 255)


def lerp(lo, hi, fraction):
    return ((lo << 14) + fraction * (hi - lo)) >> 14


def rotate(x, c, s):
    i, q = x
    return ((i * c + q * s) >> 11, (q * c - i * s) >> 11)


def band_flags(value):
    """Three booleans from a mask, a sequence of booleans or a set of band numbers."""
    if isinstance(value, int):
        return tuple(bool(value >> b & 1) for b in BANDS)
    value = list(value)
    if len(value) == 3 and all(isinstance(v, bool) for v in value):
        return tuple(value)
    return tuple(b in value for b in BANDS)


def as_state(state):
    if isinstance(state, LoopState):
        return state
    return LoopState(*(wrap(v) for v in state))


def delay_term(iono, band):
    if band == 0:
        return iono
    return (iono * K_DELAY[band]) >> 14


def code_rate_e1(dopp):
    return wrap(R_NOM + ((dopp * K_TENTH) >> 30))


def nco_step(dopp_eff):
    return (dopp_eff + 2048) >> 12


def pack16(values):
    word = 0
    for n, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * n)
    return word


def init_nco(state, band, dump_log2):
    """Words 0 and 1 that the init pass writes for one band."""
    state = as_state(state)
    iono = signed(state.iono)
    dopp = signed(state.dopp)
    code_phase = wrap(M_CODE[band] * (state.tau - delay_term(iono, band)))
    carrier_rate = wrap(N_CARRIER[band] * nco_step(dopp))
    code_rate = wrap(M_CODE[band] * code_rate_e1(dopp))
    return (0, code_phase, carrier_rate, code_rate)


def init_state(state, dump_log2):
    """Loop state that the init pass writes back, advanced to the first dump block."""
    state = as_state(state)
    shift = 10 + dump_log2
    dopp = signed(state.dopp)
    r = code_rate_e1(dopp)
    tau = wrap(state.tau + (r << shift))
    theta = wrap(state.theta + (((154 * nco_step(dopp)) << shift) >> 16))
    return LoopState(tau, state.iono, theta, state.dopp)


def interpolate_e1(v, j, fraction):
    early = tuple(lerp(v[2 * (j - 1) + c], v[2 * j + c], fraction) for c in (0, 1))
    prompt = tuple(lerp(v[2 * j + c], v[2 * (j + 1) + c], fraction) for c in (0, 1))
    late = tuple(lerp(v[2 * (j + 1) + c], v[2 * (j + 2) + c], fraction) for c in (0, 1))
    return early, prompt, late


def interpolate_wide(v, j, fraction):
    prompt = tuple(lerp(v[2 * j + c], v[2 * (j + 1) + c], fraction) for c in (0, 1))
    difference = tuple(lerp(v[2 * (j - 1) + c] - v[2 * (j + 1) + c],
                            v[2 * j + c] - v[2 * (j + 2) + c], fraction) for c in (0, 1))
    return prompt, difference


def update(channel, block, enabled, present, taps, taps_q, phases, state, gains, dump_log2,
           state_block=None):
    """One update of a channel for the dump of a block.

    state_block is the block that the stored loop state refers to (pred_blk).
    It differs from block only after a lane skip moved the dump block.
    """
    enabled = band_flags(enabled)
    present = tuple(p and e for p, e in zip(band_flags(present), enabled))
    state = as_state(state)
    gain_code, gain_iono, gain_phase, gain_freq = (g & 0xFFFF for g in gains)
    shift = 10 + dump_log2

    tau = state.tau
    iono = signed(state.iono)
    theta = state.theta
    dopp = signed(state.dopp)

    # Carry the prediction over a skipped gap
    gap = 0 if state_block is None else signed(block - state_block, 16)
    tau_k = wrap(tau + R_BLOCK * gap)
    theta_k = wrap(theta + ((154 * ((dopp * gap) >> 16)) >> 6))

    # Collect the taps, zero for absent bands
    values = []
    for b in BANDS:
        values.append([signed(x, 16) for x in taps[b]] if present[b] else [0] * 16)
    values_q = [signed(x, 16) for x in taps_q] if present[0] else [0] * 16
    code_phase = [phases[b][1] if present[b] else 0 for b in BANDS]
    carrier_phase_e1 = phases[0][0] if present[0] else 0

    # Offset of the model from each NCO
    delay = [delay_term(iono, b) for b in BANDS]
    offset = [signed(M_CODE[b] * (tau_k - delay[b]) - code_phase[b]) for b in BANDS]

    # Interpolate to the model delay
    points = []
    for b in BANDS:
        x = 65536 - (offset[b] >> UNIT_SHIFT[b])
        x = max(49152, min(81919, x))
        points.append((x >> 14, x & 16383))
    j, fraction = points[0]
    e1_early, e1_prompt, e1_late = interpolate_e1(values[0], j, fraction)
    q_early, q_prompt, q_late = interpolate_e1(values_q, j, fraction)
    prompt = [e1_prompt, None, None]
    difference = [None, None, None]
    for b in (1, 2):
        prompt[b], difference[b] = interpolate_wide(values[b], *points[b])

    # Turn E6 and L5 back by their differential carrier advance
    rotated_prompt = [e1_prompt, None, None]
    rotated_difference = [None, None, None]
    for b in (1, 2):
        advance = wrap((iono * K_ROTATE[b]) >> 3)
        index = ((advance + (1 << 23)) >> 24) & 255
        c, s = cosine(index), sine(index)
        rotated_prompt[b] = rotate(prompt[b], c, s)
        rotated_difference[b] = rotate(difference[b], c, s)

    # Sum the bands and normalise on the prompt
    wide_prompt = tuple(sum(rotated_prompt[b][c] for b in BANDS) for c in (0, 1))
    wide_difference = tuple(rotated_difference[1][c] + rotated_difference[2][c] for c in (0, 1))
    big = max(abs(wide_prompt[0]), abs(wide_prompt[1]))
    small = min(abs(wide_prompt[0]), abs(wide_prompt[1]))
    magnitude = big + (small >> 1)
    lead = msb(magnitude) if magnitude else 13
    p_norm = tuple(scale(x, 13 - lead) for x in wide_prompt)
    d_norm = tuple(sat(scale(x, 13 - lead), 18) for x in wide_difference)

    # Discriminators
    e_wide = norm(d_norm[0] * p_norm[0] + d_norm[1] * p_norm[1], p_norm[0] ** 2 + p_norm[1] ** 2)
    if p_norm[0] >= 0:
        e_phase = p_norm[1]
    else:
        e_phase = 32767 if p_norm[1] >= 0 else -32768

    sets = ((e1_early, e1_prompt, e1_late), (q_early, q_prompt, q_late))
    d_power = sum((e[c] - l[c]) * (e[c] + l[c]) for e, _, l in sets for c in (0, 1))
    p_power = sum(p[c] * p[c] for _, p, _ in sets for c in (0, 1))
    e_boc = norm(d_power, p_power)

    l5p, l5d = prompt[2], difference[2]
    e_l5 = norm(l5d[0] * l5p[0] + l5d[1] * l5p[1], l5p[0] ** 2 + l5p[1] ** 2)

    e_delay = sat(e_wide + e_boc, 16)
    e_iono = sat(e_boc - ((5 * e_l5) >> 5), 16) if present[0] and present[2] else 0

    # Loop filters
    d_tau = (gain_code * e_delay + 2) >> 2
    d_iono = (gain_iono * e_iono + 32) >> 6
    d_prop = (gain_phase * e_phase + 8) >> 4
    d_freq = (gain_freq * e_phase + 8192) >> 14
    tau_c = wrap(tau_k + d_tau)
    iono_new = wrap(iono + d_iono)
    dopp_new = wrap(dopp + d_freq)
    dopp_eff = signed(dopp_new + d_prop)
    step = nco_step(dopp_eff)
    r = code_rate_e1(dopp)

    # New rates
    rates = [None, None, None]
    for b in BANDS:
        if not enabled[b]:
            continue
        carrier_rate = wrap(N_CARRIER[b] * step)
        if present[b]:
            if b == 0:
                delay_change = d_iono
            else:
                delay_change = ((gain_iono * K_DELAY[b]) * e_iono + (1 << 19)) >> 20
            residual = signed(offset[b] + M_CODE[b] * (d_tau - delay_change))
            code_rate = wrap(M_CODE[b] * r + (residual >> shift))
        else:
            code_rate = wrap(M_CODE[b] * r)
        rates[b] = (carrier_rate, code_rate)

    # New loop state
    tau_new = wrap(tau_c + (r << shift))
    theta_new = wrap(theta_k + ((((154 * step) << shift) + (carrier_phase_e1 & 0xFFFF)) >> 16))
    new_state = LoopState(tau_new, iono_new, theta_new, dopp_new)

    # Output beats
    e6p = tuple(sat(x, 16) for x in rotated_prompt[1])
    l5p_out = tuple(sat(x, 16) for x in rotated_prompt[2])
    beats = [
        pack16([e1_prompt[0], e1_prompt[1], e6p[0], e6p[1]]),
        pack16([l5p_out[0], l5p_out[1], e_boc, e_l5]),
        tau_c | pack16([0, 0, e_delay, e_phase]),
    ]

    trace = dict(offset=offset, points=points, e_wide=e_wide, e_boc=e_boc, e_l5=e_l5,
                 e_delay=e_delay, e_iono=e_iono, e_phase=e_phase, lead=lead,
                 wide_prompt=wide_prompt, wide_difference=wide_difference,
                 d_tau=d_tau, d_iono=d_iono, r=r, step=step)
    return {"state": new_state, "rates": rates, "outputs": beats, "beats": beats, "trace": trace}


def _check(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: got {got}, want {want}")
    print(f"  {name}: {got}")


def _self_test():
    print("combiner model self-test")

    print("tables and helpers")
    _check("quarter sine", (SINE[0], SINE[32], SINE[64]), (0, 1447, 2047))
    _check("cosine at a quarter turn", (cosine(0), cosine(64), cosine(128)), (2047, 0, -2047))
    _check("norm 3 over 4", norm(3, 4), 3072)
    _check("norm saturates", norm(-1 << 20, 1), -32768)
    _check("lerp half way", lerp(100, 200, 8192), 150)
    _check("lerp rounds down", lerp(0, -1, 8192), -1)
    _check("rotation by zero", rotate((1000, -1000), 2047, 0), (999, -1000))

    print("init pass at rest")
    rest = LoopState(0, 0, 0, 0)
    _check("e1 words", init_nco(rest, 0, 0), (0, 0, 0, R_NOM))
    _check("l5 code rate", init_nco(rest, 2, 0)[3], wrap(10 * R_NOM))
    _check("advanced tau", init_state(rest, 0).tau, wrap(R_NOM << 10))

    print("init pass with delay and Doppler")
    state = LoopState(0x40000000, 1 << 20, 0, 40960 * 4096)
    words = init_nco(state, 1, 0)
    # 5 (2^30 - (2^20 x 24868 >> 14)) = 5 (1073741824 - 1591552)
    _check("e6 code phase", words[1], wrap(5 * (1073741824 - 1591552)))
    _check("e6 carrier rate", words[2], 125 * 40960)
    # (167772160 x 26214) >> 30 = 4095
    _check("e1 code rate", init_nco(state, 0, 0)[3], R_NOM + 4095)

    print("update on a symmetric peak")
    peak = [0, 0, 1000, 0, 3000, 0, 5000, 0, 7000, 0, 5000, 0, 3000, 0, 1000, 0]
    quad = [0] * 16
    grow = init_state(rest, 0)
    phases = [(0, grow.tau), (0, wrap(5 * grow.tau)), (0, wrap(10 * grow.tau))]
    result = update(0, 15, 7, 7, [peak, peak, peak], quad, phases, grow, GAIN_RESET, 0, 15)
    trace = result["trace"]
    _check("offsets", trace["offset"], [0, 0, 0])
    _check("points", trace["points"], [(4, 0)] * 3)
    _check("errors", (trace["e_delay"], trace["e_phase"], trace["e_iono"]), (0, 0, 0))
    _check("l5 rate", result["rates"][2], (0, wrap(10 * R_NOM)))
    _check("tau", result["state"].tau, wrap(grow.tau + (R_NOM << 10)))
    # prompt 7000 x 3 bands, so |P| = 21000 and the shift is 13 - 14
    _check("wide prompt", trace["wide_prompt"], (7000 + 2 * ((7000 * 2047) >> 11), 0))
    _check("beat 3", result["beats"][0], pack16([7000, 0, 6996, 0]))

    print("update with the signal late on l5")
    late = [0, 0, 1000, 0, 3000, 0, 5000, 0, 6000, 0, 6000, 0, 3000, 0, 1000, 0]
    result = update(0, 15, 4, 4, [None, None, late], None, [None, None, phases[2]], grow,
                    GAIN_RESET, 0, 15)
    trace = result["trace"]
    # Dl = 5000 - 6000 and Pr = 6000, so -6000000 >> (25 - 12)
    _check("l5 error", trace["e_l5"], -733)
    # rotated by zero: P' = 2 x 5997 and D' = 2 x -1000, so -23988000 >> (27 - 12)
    _check("delay error", trace["e_delay"], -733)
    _check("no ionosphere without e1", trace["e_iono"], 0)

    print("PASS combiner model")


if __name__ == "__main__":
    _self_test()
