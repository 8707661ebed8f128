from dataclasses import dataclass, field

import numpy as np

import phy

STF_SAMPLES = 640
LTF_SAMPLES = 640
SYMBOL = 320
SHORT_SYMBOL = 288
LONG_GI = 64
SHORT_GI = 32

# CYCLIC SHIFTS IN SAMPLES AT 80 MSPS
# non-HT portion by transmit antenna count: 0 and -200 ns for two, 0, -100 and -200 ns for three, 0, -50, -100
# and -150 ns for four
# HT/VHT portion by space-time stream: 0, -400, -200 and -600 ns
LEGACY_SHIFT = {1: (0,), 2: (0, -16), 3: (0, -8, -16), 4: (0, -4, -8, -12)}
STREAM_SHIFT = (0, -32, -16, -48)
P_MATRIX = np.array([[1, -1, 1, 1], [1, 1, -1, 1], [1, 1, 1, -1], [-1, 1, 1, 1]])
LTF_COUNT = {1: 1, 2: 2, 3: 4, 4: 4}


@dataclass
class FrameSpec:
    format: str = "vht"            # legacy, ht, vht, noise_burst, stf_burst
    width: int = 20
    mcs: int = 0                   # VHT MCS, HT MCS 0..15, or legacy rate in Mbps
    nsts: int = 1
    stbc: int = 0                  # HT-SIG STBC field; VHT uses it as a flag
    data_symbols: int = 1          # data symbols, VHT-SIG-B not counted
    short_gi: bool = False
    parity_error: bool = False
    crc_error: bool = False
    partial_aid: int = 0x05A
    sig_fields: tuple = ()         # (first bit, width, value) written over HT-SIG or VHT-SIG-A before its CRC
    ldpc: bool = False             # HT-SIG FEC coding
    ht_length: int = None          # HT-SIG LENGTH, else the largest that gives the data symbols with BCC


@dataclass
class Symbol:
    kind: str                      # LTF1, LTF2, LSIG, SIG1, SIG2, STF, HLTF, SIGB, DATA
    start: int                     # first sample of the guard interval, relative to the frame start
    guard: int
    streams: np.ndarray = None     # transmitted points per stream and bin (DATA and SIGB)

    @property
    def body(self):
        return self.start + self.guard


@dataclass
class Frame:
    spec: FrameSpec
    samples: np.ndarray            # transmit antennas x samples, unit power per field
    symbols: list = field(default_factory=list)
    lsig: list = None
    siga: list = None
    ltf_count: int = 0
    emitted: int = 0

    @property
    def length(self):
        return self.samples.shape[1]

    @property
    def tx_count(self):
        return self.samples.shape[0]


# FREQUENCY TO TIME
def _body(bins, tones, shift):
    """256-sample body of a field from its bin vector, with a cyclic shift in samples."""
    k = np.fft.fftfreq(phy.FFT_SIZE, 1.0 / phy.FFT_SIZE)
    spectrum = bins * np.exp(-2j * np.pi * k * shift / phy.FFT_SIZE)
    return np.fft.ifft(spectrum) * phy.FFT_SIZE / np.sqrt(tones)


def _with_guard(body, guard):
    return np.concatenate([body[-guard:], body]) if guard else body


def _legacy_field(width, pattern):
    """Duplicate a 20 MHz pattern {subcarrier: value} over the frame's subchannels with gamma."""
    bins = np.zeros(phy.FFT_SIZE, dtype=complex)
    for s in range(phy.subchannel_count(width)):
        for k, v in pattern.items():
            bins[phy.bin_of(phy.SUBCHANNEL_CENTRES[s] + k)] = v * phy.GAMMA[width][s]
    return bins, len(pattern) * phy.subchannel_count(width)


def _wide_field(width, pattern):
    """Place a pattern {subcarrier relative to the frame centre: value} with gamma."""
    bins = np.zeros(phy.FFT_SIZE, dtype=complex)
    centre = phy.frame_centre(width)
    for k, v in pattern.items():
        bins[phy.bin_of(centre + k)] = v * phy.gamma_of_tone(width, k)
    return bins, len(pattern)


def _stf_pattern():
    return {k: v * (1 + 1j) / np.sqrt(2) for k, v in phy.LSTF_TONES.items()}


def _lltf_pattern():
    return {k: v for k, v in zip(range(-26, 27), phy.LLTF) if v}


def _signal_pattern(coded48, pilot_polarity, quadrature):
    values = np.array(phy.interleave(coded48)) * 2 - 1
    if quadrature:
        values = values * 1j
    pattern = dict(zip(phy.legacy_data_subcarriers(), values))
    for k, v in zip(phy.LEGACY_PILOTS, (1, 1, 1, -1)):
        pattern[k] = v * pilot_polarity
    return pattern


# SIGNAL FIELD BITS
def _legacy_length(rate, symbols):
    n_dbps = phy.LEGACY_RATES[rate][2]
    length = (symbols * n_dbps - 22) // 8
    assert length >= 1 and -(-(22 + 8 * length) // n_dbps) == symbols
    return length


def _ht_data_bits_per_symbol(width, mcs):
    bits, rate = phy.MCS_TABLE[mcs % 8]
    return int(round({20: 52, 40: 108}[width] * bits * rate * (mcs // 8 + 1)))


def ht_sig_bits(spec, ht_length):
    sig1 = phy.int_to_bits(spec.mcs, 7) + [1 if spec.width == 40 else 0] + phy.int_to_bits(ht_length, 16)
    not_sounding = 1 if spec.data_symbols else 0
    sig2 = ([1, not_sounding, 1, 0] + phy.int_to_bits(int(spec.stbc), 2) + [1 if spec.ldpc else 0]
            + [1 if spec.short_gi else 0] + [0, 0])
    return _finish_sig(sig1 + sig2, spec)


def vht_siga_bits(spec, disambiguation):
    bw = {20: 0, 40: 1, 80: 2}[spec.width]
    sig1 = (phy.int_to_bits(bw, 2) + [1] + [1 if spec.stbc else 0] + phy.int_to_bits(63, 6)
            + phy.int_to_bits(spec.nsts - 1, 3) + phy.int_to_bits(spec.partial_aid, 9) + [0, 1])
    sig2 = ([1 if spec.short_gi else 0, disambiguation, 0, 0] + phy.int_to_bits(spec.mcs, 4) + [0, 1])
    return _finish_sig(sig1 + sig2, spec)


def _finish_sig(bits34, spec):
    for first, width, value in spec.sig_fields:
        bits34[first:first + width] = phy.int_to_bits(value, width)
    crc = phy.crc_bits(bits34)
    if spec.crc_error:
        crc[3] ^= 1
    return bits34 + crc + [0] * 6


# FRAME ASSEMBLY
def build_frame(spec, rng):
    if spec.format == "noise_burst":
        samples = (rng.standard_normal(STF_SAMPLES) + 1j * rng.standard_normal(STF_SAMPLES)) / np.sqrt(2)
        return Frame(spec, samples[None, :])
    if spec.format == "stf_burst":
        bins, tones = _legacy_field(20, _stf_pattern())
        return Frame(spec, np.tile(_body(bins, tones, 0), 3)[None, :STF_SAMPLES])

    tx_count = spec.nsts if spec.format != "legacy" else 1
    pieces = [[] for _ in range(tx_count)]
    symbols = []
    position = [0]

    def emit_legacy(bins, tones, guard, kind=None, repeat=1, length=None):
        for a in range(tx_count):
            body = _body(bins, tones, LEGACY_SHIFT[tx_count][a]) / np.sqrt(tx_count)
            chunk = _with_guard(np.tile(body, repeat), guard)
            pieces[a].append(chunk[:length] if length else chunk)
        if kind:
            symbols.append(Symbol(kind, position[0], guard))
        position[0] += length if length else guard + repeat * phy.FFT_SIZE

    def emit_streams(stream_bins, tones, guard, kind, points=None):
        for a in range(tx_count):
            body = _body(stream_bins[a], tones, STREAM_SHIFT[a] if tx_count > 1 else 0) / np.sqrt(tx_count)
            pieces[a].append(_with_guard(body, guard))
        symbols.append(Symbol(kind, position[0], guard, points))
        position[0] += guard + phy.FFT_SIZE

    width = spec.width
    legacy_width = 20 if spec.format == "legacy" else width

    # legacy preamble
    stf_bins, stf_tones = _legacy_field(legacy_width, _stf_pattern())
    emit_legacy(stf_bins, stf_tones, 0, repeat=3, length=STF_SAMPLES)
    ltf_bins, ltf_tones = _legacy_field(legacy_width, _lltf_pattern())
    for a in range(tx_count):
        body = _body(ltf_bins, ltf_tones, LEGACY_SHIFT[tx_count][a]) / np.sqrt(tx_count)
        pieces[a].append(np.concatenate([body[-128:], body, body]))
    symbols.append(Symbol("LTF1", position[0] + 128 - LONG_GI, LONG_GI))
    symbols.append(Symbol("LTF2", position[0] + 128 + phy.FFT_SIZE - LONG_GI, LONG_GI))
    position[0] += LTF_SAMPLES

    # lengths and signal fields
    ltf_count = LTF_COUNT[spec.nsts] if spec.format != "legacy" else 0
    if spec.format == "legacy":
        length = _legacy_length(spec.mcs, spec.data_symbols)
        lsig = phy.lsig_bits(phy.LEGACY_RATES[spec.mcs][0], length, spec.parity_error)
        siga = None
        emitted = spec.data_symbols
    else:
        after_preamble = 3 + ltf_count + (1 if spec.format == "vht" else 0)
        if spec.short_gi:
            data_units = -(-spec.data_symbols * 9 // 10)
        else:
            data_units = spec.data_symbols
        length = 3 * (after_preamble + data_units) - 3
        lsig = phy.lsig_bits(phy.LEGACY_RATES[6][0], length, spec.parity_error)
        if spec.format == "ht":
            n_dbps = _ht_data_bits_per_symbol(width, spec.mcs)
            stbc_factor = 2 if spec.stbc else 1
            assert spec.data_symbols % stbc_factor == 0
            # an NDP has no data symbols and an HT-SIG LENGTH of 0
            ht_length = spec.ht_length
            if ht_length is None:
                ht_length = max(0, (spec.data_symbols * n_dbps - 22) // 8)
            assert ht_length >= 1 or spec.data_symbols == 0
            assert phy.ht_data_symbols(ht_length, spec.mcs, width, spec.stbc, spec.ldpc) == spec.data_symbols
            siga = ht_sig_bits(spec, ht_length)
            emitted = spec.data_symbols
        else:
            disambiguation = 1 if (spec.short_gi and spec.data_symbols % 10 == 9) else 0
            siga = vht_siga_bits(spec, disambiguation)
            emitted = spec.data_symbols + 1

    signal_coded = phy.bcc_encode(lsig)
    bins, tones = _legacy_field(legacy_width, _signal_pattern(signal_coded, phy.PILOT_POLARITY[0], False))
    emit_legacy(bins, tones, LONG_GI, "LSIG")

    polarity_index = 1
    if siga is not None:
        coded = phy.bcc_encode(siga)
        quadrature = (True, True) if spec.format == "ht" else (False, True)
        for half in range(2):
            pattern = _signal_pattern(coded[48 * half:48 * half + 48], phy.PILOT_POLARITY[polarity_index],
                                      quadrature[half])
            bins, tones = _legacy_field(width, pattern)
            emit_legacy(bins, tones, LONG_GI, ("SIG1", "SIG2")[half])
            polarity_index += 1

        # HT/VHT training
        stf_bins, stf_tones = _legacy_field(width, _stf_pattern())
        emit_streams([stf_bins] * tx_count, stf_tones, LONG_GI, "STF")
        tones_map = phy.ht_tones(width)
        pilots = set(phy.PILOTS[width])
        for n in range(ltf_count):
            stream_bins = []
            for i in range(tx_count):
                # VHT-LTF pilot tones use the first row of P for every stream (R matrix)
                pattern = {k: v * (P_MATRIX[0, n] if (spec.format == "vht" and k in pilots) else P_MATRIX[i, n])
                           for k, v in tones_map.items()}
                stream_bins.append(_wide_field(width, pattern)[0])
            emit_streams(stream_bins, len(tones_map), LONG_GI, "HLTF")

    # data
    data_subcarriers = (phy.legacy_data_subcarriers() if spec.format == "legacy"
                        else phy.ht_data_subcarriers(width))
    pilot_subcarriers = phy.LEGACY_PILOTS if spec.format == "legacy" else phy.PILOTS[width]
    tone_count = len(data_subcarriers) + len(pilot_subcarriers)
    if spec.format == "legacy":
        bits_per_subcarrier = phy.LEGACY_RATES[spec.mcs][1]
    else:
        bits_per_subcarrier = phy.MCS_TABLE[spec.mcs % 8 if spec.format == "ht" else spec.mcs][0]
    points = phy.constellation(bits_per_subcarrier)
    centre = phy.frame_centre(legacy_width)

    def place(values, polarity):
        bins = np.zeros(phy.FFT_SIZE, dtype=complex)
        plain = np.zeros(phy.FFT_SIZE, dtype=complex)
        pattern = dict(zip(data_subcarriers, values))
        for k in pilot_subcarriers:
            pattern[k] = polarity
        for k, v in pattern.items():
            bins[phy.bin_of(centre + k)] = v * phy.gamma_of_tone(legacy_width, k)
            plain[phy.bin_of(centre + k)] = v
        return bins, plain

    if spec.format == "vht":
        sigb = rng.integers(0, 2, len(data_subcarriers)) * 2.0 - 1.0
        placed = [place(sigb, phy.PILOT_POLARITY[polarity_index % 127]) for _ in range(tx_count)]
        emit_streams([p[0] for p in placed], tone_count, LONG_GI, "SIGB", np.array([p[1] for p in placed]))
        polarity_index += 1

    # Alamouti pairs of space-time streams, then the streams sent without STBC
    guard = SHORT_GI if spec.short_gi else LONG_GI
    pairs = 0
    if spec.stbc:
        pairs = int(spec.stbc) if spec.format == "ht" else tx_count // 2
    pending = []
    for m in range(spec.data_symbols):
        polarity = phy.PILOT_POLARITY[polarity_index % 127]
        polarity_index += 1
        if spec.stbc:
            if m % 2 == 0:
                pending = [(rng.choice(points, len(data_subcarriers)), rng.choice(points, len(data_subcarriers)))
                           for _ in range(pairs)]
            values = []
            for first, second in pending:
                values += [first, -np.conj(second)] if m % 2 == 0 else [second, np.conj(first)]
            values += [rng.choice(points, len(data_subcarriers)) for _ in range(tx_count - 2 * pairs)]
            placed = [place(v, polarity) for v in values]
        else:
            placed = [place(rng.choice(points, len(data_subcarriers)), polarity) for _ in range(tx_count)]
        plain = np.array([p[1] for p in placed])
        if spec.format == "legacy":
            emit_legacy(placed[0][0], tone_count, guard, "DATA")
            symbols[-1].streams = plain
        else:
            emit_streams([p[0] for p in placed], tone_count, guard, "DATA", plain)

    if spec.format != "legacy" and spec.short_gi:
        # transmitted time ends on a 4 us boundary
        padding = 320 * data_units - spec.data_symbols * SHORT_SYMBOL
        for a in range(tx_count):
            pieces[a].append(np.zeros(padding, dtype=complex))

    samples = np.array([np.concatenate(p) for p in pieces])
    return Frame(spec, samples, symbols, lsig, siga, ltf_count, emitted)
