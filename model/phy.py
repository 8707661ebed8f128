import math
from fractions import Fraction

import numpy as np

FFT_SIZE = 256
SAMPLE_RATE = 80e6
SUBCHANNEL_CENTRES = (-96, -32, 32, 96)

# LEGACY TRAINING FIELDS
# IEEE 802.11-2016 clause 17.3.3, L-STF and L-LTF over subcarriers -26..26
LSTF_TONES = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
              4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
LTF_LEFT = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1]
LTF_RIGHT = [1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]
LLTF = LTF_LEFT + [0] + LTF_RIGHT

# HT AND VHT LONG TRAINING SEQUENCES
# clause 19.3.9.4.6 (HT-LTF 20 and 40) and clause 21.3.8.3.5 (VHT-LTF 80)
LTF20 = [1, 1] + LLTF + [-1, -1]
LTF40 = LTF_LEFT + [1] + LTF_RIGHT + [-1, -1, -1, 1] + [0, 0, 0] + [-1, 1, 1, -1] + LTF_LEFT + [1] + LTF_RIGHT
LTF80 = (LTF_LEFT + [1] + LTF_RIGHT + [-1, -1, -1, 1, 1, -1, 1, -1, 1, 1, -1]
         + LTF_LEFT + [1] + LTF_RIGHT + [1, -1, 1, -1] + [0, 0, 0] + [1, -1, -1, 1]
         + LTF_LEFT + [1] + LTF_RIGHT + [-1, -1, -1, 1, 1, -1, 1, -1, 1, 1, -1]
         + LTF_LEFT + [1] + LTF_RIGHT)
LTF_BY_WIDTH = {20: LTF20, 40: LTF40, 80: LTF80}

# PILOT POSITIONS
PILOTS = {20: (-21, -7, 7, 21), 40: (-53, -25, -11, 11, 25, 53),
          80: (-103, -75, -39, -11, 11, 39, 75, 103)}
LEGACY_PILOTS = (-21, -7, 7, 21)

# GAMMA ROTATION PER 20 MHZ SUBCHANNEL
GAMMA = {20: (1,), 40: (1, 1j), 80: (1, -1, -1, -1)}

# LEGACY RATES: RATE bits R1..R4, bits per subcarrier, data bits per symbol
LEGACY_RATES = {6: ((1, 1, 0, 1), 1, 24), 9: ((1, 1, 1, 1), 1, 36), 12: ((0, 1, 0, 1), 2, 48),
                18: ((0, 1, 1, 1), 2, 72), 24: ((1, 0, 0, 1), 4, 96), 36: ((1, 0, 1, 1), 4, 144),
                48: ((0, 0, 0, 1), 6, 192), 54: ((0, 0, 1, 1), 6, 216)}
VALID_RATE_CODES = {code for code, _, _ in LEGACY_RATES.values()}

# MCS: bits per subcarrier and coding rate (VHT MCS 0..9, HT MCS modulo 8)
MCS_TABLE = [(1, 1 / 2), (2, 1 / 2), (2, 3 / 4), (4, 1 / 2), (4, 3 / 4),
             (6, 2 / 3), (6, 3 / 4), (6, 5 / 6), (8, 3 / 4), (8, 5 / 6)]
DATA_TONES = {20: 52, 40: 108, 80: 234}

# ESCALATION THRESHOLDS, register reset values (12.4 linear SNR, one-stream MCS 0..9)
THRESHOLDS = [0x0033, 0x0065, 0x00C9, 0x0192, 0x03F1, 0x07DD, 0x0C77, 0x13C4, 0x319B, 0x4E85]
SUBCHANNEL_THRESHOLD = 0x0010

# NULL BINS FOR THE HLTF NOISE MEASUREMENT
# 132 and 133 (subcarriers -124 and -123) carry HT-LTF/VHT-LTF tones of a 20 MHz frame in the
# lowest subchannel, so the set stops at 131.
NOISE_BINS = (0, 1, 255) + tuple(range(123, 132))


def bin_of(subcarrier):
    return subcarrier % FFT_SIZE


def bit_reverse(value, width=8):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


EMIT_ORDER = np.array([bit_reverse(p) for p in range(FFT_SIZE)])


def subchannel_count(width):
    return width // 20


def frame_centre(width):
    return {20: -96, 40: -64, 80: 0}[width]


def legacy_data_subcarriers():
    return [k for k in range(-26, 27) if k != 0 and k not in LEGACY_PILOTS]


def ht_tones(width):
    """Occupied subcarriers of an HT/VHT field relative to the frame centre, with LTF signs."""
    ltf = LTF_BY_WIDTH[width]
    half = (len(ltf) - 1) // 2
    return {k - half: v for k, v in enumerate(ltf) if v != 0}


def ht_data_subcarriers(width):
    return [k for k in ht_tones(width) if k not in PILOTS[width]]


def legacy_tone_bins(subchannels):
    """Bins of the legacy 52-tone pattern in the given subchannels, with L-LTF signs."""
    signs = {}
    for s in subchannels:
        for offset, value in zip(range(-26, 27), LLTF):
            if value:
                signs[bin_of(SUBCHANNEL_CENTRES[s] + offset)] = value
    return signs


def frame_tone_bins(width):
    """Bins of the frame's HT/VHT LTF pattern in the 80 MHz channel, with signs."""
    centre = frame_centre(width)
    return {bin_of(centre + k): v for k, v in ht_tones(width).items()}


def gamma_of_tone(width, k):
    """Rotation of subcarrier k (relative to the frame centre) of a field of this width."""
    sub = (k + width * 32 // 20) // 64
    return GAMMA[width][sub]


# BITS AND CODING
def int_to_bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


def bits_to_int(bits):
    return sum(int(b) << i for i, b in enumerate(bits))


def lsig_bits(rate_code, length, parity_error=False):
    bits = list(rate_code) + [0] + int_to_bits(length, 12)
    parity = sum(bits) & 1
    if parity_error:
        parity ^= 1
    return bits + [parity] + [0] * 6


def lsig_parity_ok(bits):
    return (sum(bits[0:18]) & 1) == 0


def crc8(bits, preset=0xFF, invert=True):
    register = preset
    for b in bits:
        feedback = ((register >> 7) & 1) ^ int(b)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    return (~register) & 0xFF if invert else register


def crc_bits(bits):
    value = crc8(bits)
    return [(value >> (7 - i)) & 1 for i in range(8)]


def sig_crc_ok(bits48):
    return crc_bits(bits48[0:34]) == list(bits48[34:42])


def ht_space_time_streams(mcs, stbc):
    """N_STS of an HT frame, N_SS plus the STBC field."""
    return mcs // 8 + 1 + int(stbc)


def sig_unsupported(sig_format, bits48):
    """HT-SIG (format 1) or VHT-SIG-A (format 2) beyond the block: three or more space-time streams, HT extension
    streams, HT MCS above 15, VHT MCS above 9 or 160 MHz."""
    if sig_format == 1:
        mcs = bits_to_int(bits48[0:7])
        stbc = bits_to_int(bits48[28:30])
        return mcs > 15 or bits_to_int(bits48[32:34]) != 0 or ht_space_time_streams(mcs, stbc) > 2
    return bits_to_int(bits48[10:13]) > 1 or bits_to_int(bits48[28:32]) > 9 or bits_to_int(bits48[0:2]) == 3


# HT DATA SYMBOLS
# IEEE 802.11-2016 clause 19.3.11.7.5 for LDPC, with the coding rate as a fraction and the 0.1, 0.3 and 1.2 of
# Equation 19-39 scaled by ten, so that every test is exact
HT_RATES = [(1, 2), (1, 2), (3, 4), (1, 2), (3, 4), (2, 3), (3, 4), (5, 6)]


def ht_coded_bits_per_symbol(mcs, width):
    return DATA_TONES[width] * MCS_TABLE[mcs % 8][0] * (mcs // 8 + 1)


def ldpc_codewords(payload, available, numerator, denominator):
    """N_CW and L_LDPC of Table 19-16."""
    spare = denominator - numerator
    if available <= 648:
        long_enough = denominator * available >= denominator * payload + 912 * spare
        return 1, 1296 if long_enough else 648
    if available <= 1296:
        long_enough = denominator * available >= denominator * payload + 1464 * spare
        return 1, 1944 if long_enough else 1296
    if available <= 1944:
        return 1, 1944
    if available <= 2592:
        long_enough = denominator * available >= denominator * payload + 2916 * spare
        return 2, 1944 if long_enough else 1296
    return -(-denominator * payload // (1944 * numerator)), 1944


def ht_data_symbols(length, mcs, width, stbc, ldpc):
    """Data symbols of an HT frame from HT-SIG: LENGTH, MCS 0 to 15, width 20 or 40, STBC field, FEC coding."""
    if length == 0:
        return 0
    numerator, denominator = HT_RATES[mcs % 8]
    m_stbc = 2 if stbc else 1
    coded = ht_coded_bits_per_symbol(mcs, width)
    data = coded * numerator // denominator
    if not ldpc:
        return m_stbc * -(-(8 * length + 16 + 6) // (m_stbc * data))

    payload = 8 * length + 16
    available = coded * m_stbc * -(-payload // (m_stbc * data))
    codewords, codeword_length = ldpc_codewords(payload, available, numerator, denominator)
    shortened = max(0, codewords * codeword_length * numerator // denominator - payload)
    punctured = max(0, codewords * codeword_length - available - shortened)
    spare = denominator - numerator
    parity_bits = codewords * codeword_length * spare
    if ((10 * denominator * punctured > parity_bits and 10 * shortened * spare < 12 * punctured * numerator)
            or 10 * denominator * punctured > 3 * parity_bits):
        available += coded * m_stbc
    return available // coded


def _ht_data_symbols_exact(length, mcs, width, stbc, ldpc):
    """The same count in rational arithmetic, written as the standard states it."""
    if length == 0:
        return 0
    rate = Fraction(*HT_RATES[mcs % 8])
    m_stbc = 2 if stbc else 1
    n_cbps = ht_coded_bits_per_symbol(mcs, width)
    n_dbps = n_cbps * rate
    if not ldpc:
        return m_stbc * math.ceil(Fraction(8 * length + 16 + 6) / (m_stbc * n_dbps))
    n_pld = 8 * length + 16
    n_avbits = n_cbps * m_stbc * math.ceil(n_pld / (n_cbps * rate * m_stbc))
    if n_avbits <= 648:
        n_cw, l_ldpc = 1, 1296 if n_avbits >= n_pld + 912 * (1 - rate) else 648
    elif n_avbits <= 1296:
        n_cw, l_ldpc = 1, 1944 if n_avbits >= n_pld + 1464 * (1 - rate) else 1296
    elif n_avbits <= 1944:
        n_cw, l_ldpc = 1, 1944
    elif n_avbits <= 2592:
        n_cw, l_ldpc = 2, 1944 if n_avbits >= n_pld + 2916 * (1 - rate) else 1296
    else:
        n_cw, l_ldpc = math.ceil(n_pld / (1944 * rate)), 1944
    n_shrt = max(0, n_cw * l_ldpc * rate - n_pld)
    n_punc = max(0, n_cw * l_ldpc - n_avbits - n_shrt)
    tenth = Fraction(1, 10)
    if ((n_punc > tenth * n_cw * l_ldpc * (1 - rate) and n_shrt < 12 * tenth * n_punc * rate / (1 - rate))
            or n_punc > 3 * tenth * n_cw * l_ldpc * (1 - rate)):
        n_avbits += n_cbps * m_stbc
    return n_avbits // n_cbps


def check_ht_data_symbols(lengths=range(65536)):
    """Every MCS 0 to 15, width, STBC and FEC coding over the given HT-SIG LENGTHs against the rational form.
    Returns the mismatches as (length, mcs, width, stbc, ldpc, integer count, rational count)."""
    mismatches = []
    for mcs in range(16):
        for width in (20, 40):
            for stbc in (0, 1):
                for ldpc in (0, 1):
                    for length in lengths:
                        count = ht_data_symbols(length, mcs, width, stbc, ldpc)
                        exact = _ht_data_symbols_exact(length, mcs, width, stbc, ldpc)
                        if count != exact:
                            mismatches.append((length, mcs, width, stbc, ldpc, count, exact))
    return mismatches


def scrambler_sequence(length, state=0x7F):
    out = []
    for _ in range(length):
        bit = ((state >> 6) ^ (state >> 3)) & 1
        state = ((state << 1) & 0x7F) | bit
        out.append(bit)
    return out


PILOT_POLARITY = 1 - 2 * np.array(scrambler_sequence(127))

# BCC, K = 7, generators 133 and 171 (octal)
GENERATORS = (0o133, 0o171)


def _parity(value):
    return bin(value).count("1") & 1


def bcc_encode(bits):
    state = 0
    out = []
    for b in bits:
        register = (int(b) << 6) | state
        for g in GENERATORS:
            out.append(_parity(register & g))
        state = register >> 1
    return out


_NEXT_OUTPUT = np.zeros((64, 2, 2), dtype=int)
for _state in range(64):
    for _bit in range(2):
        _register = (_bit << 6) | _state
        _NEXT_OUTPUT[_state, _bit] = [_parity(_register & g) for g in GENERATORS]


def viterbi_decode(soft):
    """Soft-decision Viterbi, soft > 0 means coded bit 1, terminated in state 0."""
    soft = np.asarray(soft, dtype=float).reshape(-1, 2)
    steps = soft.shape[0]
    metric = np.full(64, -1e30)
    metric[0] = 0.0
    decisions = np.zeros((steps, 64), dtype=int)
    signs = 2 * _NEXT_OUTPUT - 1
    for t in range(steps):
        new_metric = np.full(64, -1e30)
        new_decision = np.zeros(64, dtype=int)
        for state in range(64):
            for bit in range(2):
                target = ((bit << 6) | state) >> 1
                candidate = metric[state] + signs[state, bit] @ soft[t]
                if candidate > new_metric[target]:
                    new_metric[target] = candidate
                    new_decision[target] = state
        metric = new_metric
        decisions[t] = new_decision
    bits = []
    state = 0
    for t in range(steps - 1, -1, -1):
        bits.append((state >> 5) & 1)
        state = decisions[t, state]
    return bits[::-1]


def interleave_indices(n_cbps=48, n_bpsc=1):
    s = max(n_bpsc // 2, 1)
    k = np.arange(n_cbps)
    i = (n_cbps // 16) * (k % 16) + k // 16
    j = s * (i // s) + (i + n_cbps - (16 * i // n_cbps)) % s
    return j


def interleave(bits):
    j = interleave_indices(len(bits))
    out = np.zeros(len(bits), dtype=int)
    out[j] = bits
    return list(out)


def deinterleave(values):
    j = interleave_indices(len(values))
    return np.asarray(values)[j]


# CONSTELLATIONS
def constellation(bits_per_subcarrier):
    if bits_per_subcarrier == 1:
        return np.array([-1.0, 1.0], dtype=complex)
    per_axis = int(round(np.sqrt(2 ** bits_per_subcarrier)))
    levels = np.arange(-per_axis + 1, per_axis, 2, dtype=float)
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    return points / np.sqrt(np.mean(np.abs(points) ** 2))
