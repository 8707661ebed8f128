# FORMATS
PHASE_BITS = 24                   # accumulator, turns x 2^24
PHASE_MASK = (1 << PHASE_BITS) - 1
INDEX_MASK = 0xFFFF

ITERATIONS = 12
WIDTH = 21
ANGLE_WIDTH = 18
GUARD = 4
FINE_JUMP_SAMPLES = 320

# Arc tangent of 2^-i in turns x 2^18
ARC = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# REGISTER VALUES

def coarse_step(coarse_angle):
    """Step loaded by coarse_valid, in turns x 2^24 per chain A sample."""
    return -(signed(coarse_angle, 16) << 2) & PHASE_MASK


def fine_step(fine_angle):
    return signed(fine_angle, 16) & PHASE_MASK


def fine_jump(fine_angle):
    """Phase drift since the fine estimate's reference, added once at the first corrected sample."""
    return -(signed(fine_angle, 16) * FINE_JUMP_SAMPLES) & PHASE_MASK


def fine_due(index, fine_index):
    """The correction applies once the 16-bit distance from fine_index is not negative."""
    return ((index - fine_index) & INDEX_MASK) < 0x8000


# ROTATION

def rotate(word, phase):
    """Rotate the 24-bit word {I, Q} (12 bits each, signed) by the applied phase in turns x 2^24.

    The result (out_i, out_q) is a pair of signed 16-bit integers, the input times 8 times the CORDIC gain.
    Positive phases rotate counterclockwise. Only phase bits 23 to 8 reach the CORDIC.
    """
    sample_i = signed(word >> 12, 12)
    sample_q = signed(word, 12)
    angle = (phase >> 8) & 0xFFFF

    # Quadrant
    quadrant = ((angle >> 14) + ((angle >> 13) & 1)) & 3
    scaled_i = sample_i << 7
    scaled_q = sample_q << 7
    if quadrant == 0:
        x, y = scaled_i, scaled_q
    elif quadrant == 1:
        x, y = -scaled_q, scaled_i
    elif quadrant == 2:
        x, y = -scaled_i, -scaled_q
    else:
        x, y = scaled_q, -scaled_i
    x = signed(x, WIDTH)
    y = signed(y, WIDTH)
    z = signed(angle & 0x3FFF, 14) << 2

    # Iterations
    for i in range(ITERATIONS):
        if z >= 0:
            x, y = signed(x - (y >> i), WIDTH), signed(y + (x >> i), WIDTH)
            z = signed(z - ARC[i], ANGLE_WIDTH)
        else:
            x, y = signed(x + (y >> i), WIDTH), signed(y - (x >> i), WIDTH)
            z = signed(z + ARC[i], ANGLE_WIDTH)

    # Round and saturate
    return round_saturate(x), round_saturate(y)


def round_saturate(value):
    rounded = signed(signed(value + (1 << (GUARD - 1)), WIDTH) >> GUARD, WIDTH - GUARD + 1)
    return max(-32768, min(32767, rounded))


# CHAIN A PHASES

def phases(count, coarse_after, coarse_angle, fine=None):
    """Applied phases of the first count chain A samples after a clear.

    An event raised in a core cycle is counted after the chain A samples popped since the clear up to and including
    that cycle, so the sample popped in the event's own cycle still sees the old registers. With coarse_after = k,
    samples 0 to k-1 advance the accumulator by the old step (zero after a clear) and samples from k on by the new
    one. coarse_after is None when there is no coarse event.

    fine is None or (fine_angle, fine_index, fine_after), with fine_after the pop count at the fine_valid event.
    The correction takes effect at the first sample n with n >= fine_after whose 16-bit distance from fine_index is
    not negative. That sample gets the jump -320 x fine_angle, and the step drops by fine_angle from the next sample
    on. A coarse event counted at n + 1 or later replaces the step, fine change included.
    """
    result = []
    phase = 0
    step = 0
    pending = False
    applied = False
    for n in range(count):
        if coarse_after is not None and n == coarse_after:
            step = coarse_step(coarse_angle)
        if fine is not None and not applied and n == fine[2]:
            pending = True
        jump = pending and fine_due(n, fine[1])
        if jump:
            result.append((phase + fine_jump(fine[0])) & PHASE_MASK)
            phase = (phase + step + fine_jump(fine[0]) - signed(fine[0], 16)) & PHASE_MASK
            step = (step - fine_step(fine[0])) & PHASE_MASK
            pending = False
            applied = True
        else:
            result.append(phase)
            phase = (phase + step) & PHASE_MASK
    return result


# BOTH CHAINS, CYCLE BY CYCLE

def segment(cycles):
    """Index and applied phase of every sample popped in one clear-to-clear segment.

    cycles lists the core cycles after the clear in order, each a tuple (a_pop, b_pop, b_open, coarse, fine) with
    coarse the coarse_angle or None and fine (fine_angle, fine_index) or None. Cycles in which nothing happens may be
    left out, except those with b_open high, because an open chain B follows chain A's accumulator every cycle. The
    result is a list of (chain, index, phase) in pop order, chain 0 for A and 1 for B.

    While b_open is high a chain B sample takes chain A's accumulator and the index of the next chain A sample. After
    the opening chain B counts on from there with its own accumulator and the current step, and it never receives the
    fine jump. Without an opening chain B counts from 0 with its own accumulator. When chain B opens after the
    fine correction has been applied and no event follows, its sample of index m has the phase of chain A's sample
    m.
    """
    result = []
    phase_a = 0
    phase_b = 0
    step = 0
    index_a = 0
    index_b = 0
    pending = False
    fine_registers = None  # (angle, index) as last loaded
    for a_pop, b_pop, b_open, coarse, fine in cycles:
        b_pop = b_pop and not a_pop
        due = pending and fine_due(index_a, fine_registers[1])
        jump_sample = None

        # Samples of this cycle
        if a_pop:
            jump_sample = len(result) if due else None
            result.append((0, index_a, phase_a))
        elif b_pop:
            if b_open:
                result.append((1, index_a, phase_a))
            else:
                result.append((1, index_b, phase_b))

        # Chain B accumulator and index
        if b_open and b_pop:
            phase_b = (phase_a + step) & PHASE_MASK
            index_b = (index_a + 1) & INDEX_MASK
        elif b_open:
            phase_b = phase_a
            index_b = index_a
        elif b_pop:
            phase_b = (phase_b + step) & PHASE_MASK
            index_b = (index_b + 1) & INDEX_MASK

        # Chain A accumulator
        apply = a_pop and due
        if a_pop:
            if due:
                angle = fine_registers[0]
                phase_a = (phase_a + step + fine_jump(angle) - signed(angle, 16)) & PHASE_MASK
            else:
                phase_a = (phase_a + step) & PHASE_MASK
            index_a = (index_a + 1) & INDEX_MASK

        # Step
        if coarse is not None:
            step = coarse_step(coarse)
        elif apply:
            step = (step - fine_step(fine_registers[0])) & PHASE_MASK

        # Fine request
        if fine is not None:
            pending = True
        elif apply:
            pending = False
        if fine is not None:
            fine_registers = fine

        # The jump is added a cycle after the pop, from the fine registers as they are then.
        if jump_sample is not None:
            chain, index, phase = result[jump_sample]
            result[jump_sample] = (chain, index, (phase + fine_jump(fine_registers[0])) & PHASE_MASK)
    return result
