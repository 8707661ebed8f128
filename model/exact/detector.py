from collections import namedtuple

import numpy as np

# VECTORING CORDIC
CORDIC_ITERATIONS = 16
CORDIC_GUARD = 8
CORDIC_WIDTH = 24 + 2 + CORDIC_GUARD
ANGLE_WIDTH = 22
ARC = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5)

# DETECTOR
DELAY = 64
FULL_FILL = 127
END_HOLD = 16
END_LAG = 32
# Rise estimate: the area under abs(C) over the first RISE_WINDOW samples of the plateau against its level over the
# last RISE_LEVEL of them gives the middle of the rising edge, RISE_LAG - RISE_WINDOW samples before the L-STF end.
RISE_SHIFT = 8
RISE_WINDOW = 160
RISE_LEVEL = 64
RISE_LAG = 702
RISE_REACH = 63
AVERAGE_LENGTH = 512
PLATEAU_LIMIT = 1023
SUM_WIDTH = 31
ANGLE_SUM_WIDTH = 35

Found = namedtuple("Found", "position stf_end_index cfo_angle plateau_start plateau_length angle_x angle_y shifts "
                             "fall_index rise_index")


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap_array(values, width):
    half = np.int64(1) << (width - 1)
    return ((values + half) & ((np.int64(1) << width) - 1)) - half


def vectoring(x, y):
    """Angle (turns x 2^16) and saturated magnitude of lrx_cordic_vec for the 24-bit words x and y."""
    x = wrap(x, 24) << CORDIC_GUARD
    y = wrap(y, 24) << CORDIC_GUARD
    z = 0

    # Half-turn fold
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARC[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARC[i]
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = wrap(z, ANGLE_WIDTH)

    # Round and saturate
    angle = ((z + 8) >> 4) & 0xFFFF
    magnitude = (x + (1 << (CORDIC_GUARD - 1))) & ((1 << CORDIC_WIDTH) - 1)
    if magnitude >> (24 + CORDIC_GUARD):
        return angle, 0xFFFFFF
    return angle, magnitude >> CORDIC_GUARD & 0xFFFFFF


def plateau_tests(samples, ratio, min_energy):
    """Per-sample plateau condition and the correlation sums divided by 64, as the detector forms them."""
    count = len(samples)
    top_i = np.array([wrap(sample[1], 16) >> 4 for sample in samples], dtype=np.int64)
    top_q = np.array([wrap(sample[2], 16) >> 4 for sample in samples], dtype=np.int64)

    # Delayed copies, zero before arming
    a, b = top_i, top_q
    c = np.zeros(count, dtype=np.int64)
    d = np.zeros(count, dtype=np.int64)
    e = np.zeros(count, dtype=np.int64)
    f = np.zeros(count, dtype=np.int64)
    c[DELAY:] = a[:-DELAY]
    d[DELAY:] = b[:-DELAY]
    e[2 * DELAY:] = a[:-2 * DELAY]
    f[2 * DELAY:] = b[:-2 * DELAY]

    # Running sums
    # Wrapping the cumulative sum once gives the same value as wrapping after every term.
    sum_p = wrap_array(np.cumsum(c * c + d * d - e * e - f * f), SUM_WIDTH)
    sum_r = wrap_array(np.cumsum(a * c + b * d - c * e - d * f), SUM_WIDTH)
    sum_i = wrap_array(np.cumsum(b * c - a * d - d * e + c * f), SUM_WIDTH)

    # Energy and ratio product
    power = sum_p & ((1 << 30) - 1)
    energy_ok = (power >> 12) >= min_energy
    ratio_power = power * ratio

    # Magnitude estimate
    abs_r = np.abs(sum_r) & ((1 << 30) - 1)
    abs_i = np.abs(sum_i) & ((1 << 30) - 1)
    larger = np.where(abs_r > abs_i, abs_r, abs_i)
    smaller = np.where(abs_r > abs_i, abs_i, abs_r)
    magnitude = (larger - (larger >> 4) + (smaller >> 1) - (smaller >> 5)) & ((1 << 31) - 1)

    full = np.arange(count) >= FULL_FILL
    condition = ((magnitude << 8) >= ratio_power) & energy_ok & full
    return condition.tolist(), (sum_r >> 6).tolist(), (sum_i >> 6).tolist(), magnitude.tolist()


def rise_index(samples, magnitude, start):
    """L-STF end from the rising edge of a plateau that starts at list position start, or None.

    The area under abs(C) >> RISE_SHIFT over the RISE_WINDOW samples from the plateau's first one, divided by the
    mean over the last RISE_LEVEL of them, is the window less the half-rise point. The quotient takes 8 bits; a larger
    one (or a zero level) gives no estimate.
    """
    if start + RISE_WINDOW > len(magnitude):
        return None
    values = [m >> RISE_SHIFT for m in magnitude[start:start + RISE_WINDOW]]
    area = sum(values)
    level = sum(values[RISE_WINDOW - RISE_LEVEL:])
    if (area << 6) >= (level << 8):
        return None
    quotient = (area << 6) // level
    return (samples[start][0] + RISE_LAG - quotient) & 0xFFFF


def detect(samples, ratio, min_plateau, min_energy):
    """Run lrx_detector over samples, a list of (in_index, in_i, in_q) accepted from arming on.

    Returns None while no plateau has ended, or a Found record. Its position is the place in the list of the
    sample whose decision ended the plateau (the sixteenth failing one). fall_index is that sample's index less 32,
    rise_index the estimate from the plateau's rising edge (or None), and stf_end_index the one of them taken. The detector accepts one more sample after it when samples come 12 to 21 cycles apart.
    """
    condition, snap_r, snap_i, magnitude = plateau_tests(samples, ratio, min_energy)

    # Plateau tracking
    in_plateau = False
    plateau_length = 0
    plateau_start = 0
    fail_count = 0
    sum_x = 0
    sum_y = 0
    ended = None
    for position, passed in enumerate(condition):
        if not in_plateau:
            if passed:
                in_plateau = True
                plateau_length = 1
                plateau_start = position
                fail_count = 0
                sum_x = snap_r[position]
                sum_y = snap_i[position]
            continue
        if passed:
            fail_count = 0
            if plateau_length < AVERAGE_LENGTH:
                sum_x = wrap(sum_x + snap_r[position], ANGLE_SUM_WIDTH)
                sum_y = wrap(sum_y + snap_i[position], ANGLE_SUM_WIDTH)
            if plateau_length != PLATEAU_LIMIT:
                plateau_length += 1
        elif plateau_length < min_plateau:
            in_plateau = False
            plateau_length = 0
        elif fail_count == END_HOLD - 1:
            ended = position
            break
        else:
            fail_count += 1
    if ended is None:
        return None

    # Normalize to 24 bits
    shifts = 0
    while not (-(1 << 23) <= sum_x < (1 << 23) and -(1 << 23) <= sum_y < (1 << 23)):
        sum_x >>= 1
        sum_y >>= 1
        shifts += 1

    angle, _ = vectoring(sum_x, sum_y)

    # L-STF end: the fall estimate, or the rise estimate where at least one sample was decided between the plateau's
    # first RISE_WINDOW samples and its end, and the rise estimate lies 1 to RISE_REACH samples earlier
    fall = (samples[ended][0] - END_LAG) & 0xFFFF
    rise = rise_index(samples, magnitude, plateau_start) if ended > plateau_start + RISE_WINDOW else None
    stf_end_index = fall
    if rise is not None and 1 <= ((fall - rise) & 0xFFFF) <= RISE_REACH:
        stf_end_index = rise
    return Found(ended, stf_end_index, angle, plateau_start, plateau_length, sum_x, sum_y, shifts, fall, rise)
