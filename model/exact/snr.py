from collections import namedtuple

LltfSums = namedtuple("LltfSums", "signal_sub noise_sub sub_active sub_weight cordic fine_angle")

SUBCHANNELS = 4

# FINE CFO OPERANDS
# Operands keep OPERAND_BITS of the 16-bit bins, rounded half up at 2^OPERAND_SHIFT and saturated symmetrically.
# Their products are in units of 2^(2 OPERAND_SHIFT), and the correlation is kept in units of 64.
OPERAND_BITS = 15
OPERAND_SHIFT = 16 - OPERAND_BITS
OPERAND_LIMIT = (1 << (OPERAND_BITS - 1)) - 1
PRODUCT_BITS = 2 * OPERAND_BITS - 1
CROSS_BITS = PRODUCT_BITS + 1
CROSS_SUM_BITS = CROSS_BITS + 6
CROSS_SHIFT = 2 * OPERAND_SHIFT - 6

# CORDIC ARC TABLE
# atan(2^-i) in turns x 2^20, as lrx_cordic_vec holds it
ARCS = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5)


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pair_bins(ltf1, ltf2):
    """The L-LTF 2 beats as lrx_bin_pair presents them: (bin, i, q, pair_i, pair_q)."""
    memory = {}
    for bin_index, i, q in ltf1:
        memory[bin_index & 0xFF] = (wrap(i, 16), wrap(q, 16))
    paired = []
    for bin_index, i, q in ltf2:
        if bin_index & 0xFF not in memory:
            raise ValueError("L-LTF 2 bin %d has no L-LTF 1 bin to pair with" % bin_index)
        pair_i, pair_q = memory[bin_index & 0xFF]
        paired.append((bin_index & 0xFF, wrap(i, 16), wrap(q, 16), pair_i, pair_q))
    return paired


def occupied(bin_index):
    offset = bin_index & 0x3F
    return 6 <= offset <= 58 and offset != 32


def subchannel(bin_index):
    return ((~bin_index >> 6) & 2) | ((bin_index >> 6) & 1)


def magnitude_round(value, shift):
    return min(1023, (abs(value) + (1 << (shift - 1))) >> shift)


def round_operand(value):
    rounded = wrap((value + ((1 << OPERAND_SHIFT) >> 1)) >> OPERAND_SHIFT, OPERAND_BITS + 1)
    return max(-OPERAND_LIMIT, min(OPERAND_LIMIT, rounded))


def cross_product(first_i, first_q, second_i, second_q):
    """One bin's cross term Im conj(Y1) Y2 from the four rounded operands, in units of 2^(2 OPERAND_SHIFT)."""
    cross_iq = wrap(first_i * second_q, PRODUCT_BITS)
    cross_qi = wrap(first_q * second_i, PRODUCT_BITS)
    return wrap(cross_iq - cross_qi, CROSS_BITS)


def cross_scaled(value):
    """A subchannel's cross sum in the correlation's units of 64, rounded half up when shifted right."""
    if CROSS_SHIFT >= 0:
        return wrap(value << CROSS_SHIFT, 36)
    return wrap((value + (1 << (-CROSS_SHIFT - 1))) >> -CROSS_SHIFT, 36)


def cordic_angle(x, y):
    """Angle of lrx_cordic_vec for 24-bit signed inputs, turns x 2^16."""
    width = 34
    x = wrap(x, 24) << 8
    y = wrap(y, 24) << 8
    angle = 0
    if x < 0:
        x, y = wrap(-x, width), wrap(-y, width)
        angle = 1 << 19
    for iteration, arc in enumerate(ARCS):
        shifted_x = x >> iteration
        shifted_y = y >> iteration
        if y >= 0:
            x, y = wrap(x + shifted_y, width), wrap(y - shifted_x, width)
            angle += arc
        else:
            x, y = wrap(x - shifted_y, width), wrap(y + shifted_x, width)
            angle -= arc
    return ((angle + 8) >> 4) & 0xFFFF


# The weights' reference, the least noise sum of the active subchannels, is held to at least this
NOISE_FLOOR = 64


def divide_weight(reference, noise):
    remainder = reference
    quotient = 0
    for _ in range(9):
        fits = remainder >= noise
        quotient = ((quotient << 1) | fits) & 0x1FF
        less = remainder - noise if fits else remainder
        remainder = (less & ((1 << 27) - 1)) << 1
    return 255 if quotient >> 8 else quotient


def llft_sums(ltf1, ltf2, threshold):
    """Outputs of lrx_snr at done for chain A's two L-LTF symbols.

    Each symbol is a list of (bin, i, q) in the order that lrx_fft emits them, with signed 16-bit i and q. The
    CORDIC request is None when no subchannel is active, and otherwise the 24-bit (x, y) that lrx_snr sends.
    """
    # SUBCHANNEL SUMS
    signal_sum = [0] * SUBCHANNELS
    noise_sum = [0] * SUBCHANNELS
    cross_sum = [0] * SUBCHANNELS
    for bin_index, i, q, pair_i, pair_q in pair_bins(ltf1, ltf2):
        if bin_index == 0:
            signal_sum = [0] * SUBCHANNELS
            noise_sum = [0] * SUBCHANNELS
            cross_sum = [0] * SUBCHANNELS
        if not occupied(bin_index):
            continue
        sub = subchannel(bin_index)
        signal_i = magnitude_round(pair_i + i, 6)
        signal_q = magnitude_round(pair_q + q, 6)
        noise_i = magnitude_round(pair_i - i, 4)
        noise_q = magnitude_round(pair_q - q, 4)
        cross = cross_product(round_operand(pair_i), round_operand(pair_q), round_operand(i), round_operand(q))
        signal_sum[sub] = (signal_sum[sub] + signal_i ** 2 + signal_q ** 2) & ((1 << 27) - 1)
        noise_sum[sub] = (noise_sum[sub] + noise_i ** 2 + noise_q ** 2) & ((1 << 27) - 1)
        cross_sum[sub] = wrap(cross_sum[sub] + cross, CROSS_SUM_BITS)

    # ACTIVE SUBCHANNELS
    # The serial product sets an overflow flag at 2^34, where 128 signal_sum can no longer reach it.
    threshold &= 0xFFFF
    active = [128 * signal_sum[sub] >= threshold * noise_sum[sub] for sub in range(SUBCHANNELS)]
    sub_active = sum(1 << sub for sub in range(SUBCHANNELS) if active[sub])

    # CORRELATION AND FINE ANGLE
    cordic = None
    fine_angle = 0
    chosen = [sub for sub in range(SUBCHANNELS) if active[sub]]
    if chosen:
        vector_x = wrap(sum(16 * signal_sum[sub] - noise_sum[sub] for sub in chosen), 36)
        vector_y = wrap(sum(cross_scaled(cross_sum[sub]) for sub in chosen), 36)
        while not (-(1 << 23) <= vector_x < (1 << 23) and -(1 << 23) <= vector_y < (1 << 23)):
            coarse = -(1 << 31) <= vector_x < (1 << 31) and -(1 << 31) <= vector_y < (1 << 31)
            vector_x >>= 1 if coarse else 8
            vector_y >>= 1 if coarse else 8
        cordic = (vector_x & 0xFFFFFF, vector_y & 0xFFFFFF)
        fine_angle = cordic_angle(vector_x, vector_y)

    # SUBCHANNEL WEIGHTS
    weights = [0] * SUBCHANNELS
    if chosen:
        reference = max(NOISE_FLOOR, min(noise_sum[sub] for sub in chosen))
        for sub in chosen:
            weights[sub] = divide_weight(reference, noise_sum[sub])

    return LltfSums(signal_sub=[value << 4 for value in signal_sum],
                    noise_sub=[value << 1 for value in noise_sum],
                    sub_active=sub_active,
                    sub_weight=weights,
                    cordic=cordic,
                    fine_angle=fine_angle)
