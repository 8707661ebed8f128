# QUARTER-WAVE TABLE
# The RTL table is round(8192 cos(2 pi r / 256)) except r = 0, which is capped at 8191.
COSINE = (
    8191, 8190, 8182, 8170, 8153, 8130, 8103, 8071, 8035, 7993, 7946, 7895, 7839, 7779, 7713, 7643,
    7568, 7489, 7405, 7317, 7225, 7128, 7027, 6921, 6811, 6698, 6580, 6458, 6333, 6203, 6070, 5933,
    5793, 5649, 5501, 5351, 5197, 5040, 4880, 4717, 4551, 4383, 4212, 4038, 3862, 3683, 3503, 3320,
    3135, 2948, 2760, 2570, 2378, 2185, 1990, 1795, 1598, 1401, 1202, 1003, 803, 603, 402, 201,
    0,
)

POINTS = 256


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def twiddle(exponent):
    angle = exponent & 63
    cos_part = COSINE[angle]
    sin_part = COSINE[64 - angle]
    quadrant = (exponent >> 6) & 3
    if quadrant == 0:
        return cos_part, -sin_part
    if quadrant == 1:
        return -sin_part, -cos_part
    if quadrant == 2:
        return -cos_part, sin_part
    return sin_part, cos_part


def exponent_at(position, log_span):
    h1 = (position >> (log_span + 1)) & 1
    h2 = (position >> log_span) & 1
    k = position & ((1 << log_span) - 1)
    product = ((k if h1 else 0) + (2 * k if h2 else 0)) & 0xFF
    return (product << (6 - log_span)) & 0xFF


# STAGES
# Data is kept in the order the pipeline carries it, one entry per position in the frame.
def butterfly(data, delay, rotating, width):
    result = [None] * POINTS
    for p in range(POINTS):
        if p & delay:
            continue
        old_i, old_q = data[p]
        new_i, new_q = data[p + delay]
        rotate = rotating and ((p + delay) >> 1) & delay
        if rotate:
            result[p] = (wrap(old_i + new_q, width + 1), wrap(old_q - new_i, width + 1))
            result[p + delay] = (wrap(old_i - new_q, width + 1), wrap(old_q + new_i, width + 1))
        else:
            result[p] = (wrap(old_i + new_i, width + 1), wrap(old_q + new_q, width + 1))
            result[p + delay] = (wrap(old_i - new_i, width + 1), wrap(old_q - new_q, width + 1))
    return result


# The Booth array in the RTL forms the exact product, so the product is taken directly and rounded half up.
def rotate_by_twiddle(data, log_span, shift, width_out):
    drop = 13 + shift
    half = 1 << (drop - 1)
    result = []
    for p, (x_i, x_q) in enumerate(data):
        c, s = twiddle(exponent_at(p, log_span))
        real = x_i * c - x_q * s
        imag = x_i * s + x_q * c
        result.append((wrap((real + half) >> drop, width_out), wrap((imag + half) >> drop, width_out)))
    return result


# OUTPUT SCALING
def round_output(value):
    scaled = wrap((value >> 2) + ((value >> 1) & 1), 20)
    return max(-32768, min(32767, scaled))


def bit_reverse(position):
    return int(f"{position:08b}"[::-1], 2)


# TRANSFORM
def transform(samples):
    """Return the 256 (bin, i, q) beats of lrx_fft for one symbol of (i, q) samples, in output order."""
    if len(samples) != POINTS:
        raise ValueError(f"expected {POINTS} samples, got {len(samples)}")
    if any(not -32768 <= value <= 32767 for sample in samples for value in sample):
        raise ValueError("samples must be signed 16-bit integers")
    data = [(int(i), int(q)) for i, q in samples]

    data = butterfly(data, 128, False, 16)
    data = butterfly(data, 64, True, 17)
    data = rotate_by_twiddle(data, 6, 0, 19)

    data = butterfly(data, 32, False, 19)
    data = butterfly(data, 16, True, 20)
    data = rotate_by_twiddle(data, 4, 2, 19)

    data = butterfly(data, 8, False, 19)
    data = butterfly(data, 4, True, 20)
    data = rotate_by_twiddle(data, 2, 1, 20)

    data = butterfly(data, 2, False, 20)
    data = butterfly(data, 1, True, 21)

    return [(bit_reverse(p), round_output(i), round_output(q)) for p, (i, q) in enumerate(data)]
