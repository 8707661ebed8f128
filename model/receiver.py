from dataclasses import dataclass, field

import numpy as np

import phy
from transmitter import LONG_GI, P_MATRIX, STF_SAMPLES

NCO_SCALE = 8 * 1.6468             # NCO output, 16-bit, CORDIC gain kept
WINDOW_BACKOFF = 32
SHORT_GI_BACKOFF = 16              # middle of the 32-sample short guard interval
OUTPUT_SCALE = 512
OUTPUT_LIMIT = 2047

# DETECTOR REGISTER DEFAULTS
DETECT_RATIO = 0xB4 / 256
DETECT_MIN_PLATEAU = 0x20
DETECT_MIN_ENERGY = 0x0040
DETECTOR_LAG = 32
END_HOLD = 16
RISE_WINDOW = 160                  # plateau samples whose area under abs(C) gives the rise estimate
RISE_LEVEL = 64                    # last samples of that window that give the plateau's level
RISE_LAG = 702                     # rise estimate: plateau start + RISE_LAG - RISE_LEVEL area / level
RISE_REACH = 63                    # the rise estimate is taken 1 to RISE_REACH samples before the fall estimate

# TOLERANCE
WINDOW_SHIFT_MARGIN = 24           # samples of window shift covered (detector spec is 16)
SIGMA_COUNT = 5
FIXED_ALLOWANCE = 4                # LSB
RELATIVE_ALLOWANCE = 0.02
OBSERVED_FACTOR = 1.5
TOLERANCE_LIMIT = 254
NOT_CHECKED = 255
ESTIMATE_NOISE = {0: 0.5, 1: 1.0, 2: 1.0, 3: 0.5}

# The block's carrier offset after the fine estimate lies within 35 Hz of the model's (15 Hz RMS) at -18 and 0 dB
# input level and 40 dB SNR, for frames of up to 48 data symbols. There is no pilot tracking, so every bin of an
# emitted symbol may turn by 2 pi d t against the model's, with d that offset and t the time since the channel
# estimate.
RESIDUAL_CFO_HZ = 35


@dataclass
class FrameResult:
    lsig: list = None
    lsig_ok: bool = False
    siga: list = None
    crc_ok: bool = False
    qbpsk: tuple = (False, False)
    format: int = 0
    signal_sub: np.ndarray = None
    noise_sub: np.ndarray = None
    active: np.ndarray = None
    fine_turns: float = 0.0
    coarse_turns: float = 0.0
    decision_db: float = None      # 10 log10(16 S / (T N)), None when the SNR rule does not decide
    wake: bool = False
    outputs: list = field(default_factory=list)     # per symbol: streams x 256 complex, scaled
    gains: list = field(default_factory=list)       # per symbol: streams x 256
    sigma: list = field(default_factory=list)       # per symbol: streams x 256, per component
    mode: int = 0


# DETECTOR
def detect(adc_a, min_energy=DETECT_MIN_ENERGY):
    """Plateau runs of the delayed autocorrelation: (plateau end, stf_end_index, plateau middle)."""
    r = adc_a * NCO_SCALE
    lagged = np.zeros_like(r)
    lagged[64:] = r[:-64]
    product = r * np.conj(lagged)
    power = np.abs(lagged) ** 2
    c = np.cumsum(product)
    p = np.cumsum(power)
    corr = np.zeros_like(c)
    energy = np.zeros_like(p)
    corr[64:] = c[64:] - c[:-64]
    energy[64:] = p[64:] - p[:-64]
    corr[:128] = 0
    energy[:128] = 0
    plateau = (np.abs(corr) >= DETECT_RATIO * energy) & (energy / 2 ** 20 >= min_energy)

    # the end of a plateau counts only after END_HOLD failing samples in a row; the L-STF end is the fall estimate
    # (confirming sample - DETECTOR_LAG) or, where it lies 1 to RISE_REACH samples earlier, the rise estimate
    magnitude = np.abs(corr)

    def stf_end(begin, n):
        fall = n - DETECTOR_LAG
        if n <= begin + RISE_WINDOW:
            return fall
        area = np.sum(magnitude[begin:begin + RISE_WINDOW])
        level = np.sum(magnitude[begin + RISE_WINDOW - RISE_LEVEL:begin + RISE_WINDOW])
        if level <= 0 or RISE_LEVEL * area >= 256 * level:
            return fall
        rise = begin + RISE_LAG - int(np.floor(RISE_LEVEL * area / level))
        return rise if 1 <= fall - rise <= RISE_REACH else fall

    runs = []
    length = 0
    failing = 0
    begin = 0
    for n, passing in enumerate(plateau):
        if length == 0:
            if passing:
                begin = n
                length = 1
                failing = 0
        elif passing:
            length += 1
            failing = 0
        elif length < DETECT_MIN_PLATEAU:
            length = 0
        elif failing == END_HOLD - 1:
            runs.append((n, stf_end(begin, n), (begin + n - END_HOLD) // 2))
            length = 0
        else:
            failing += 1
    return runs


# WINDOWS AND DEROTATION
class Derotator:
    def __init__(self, coarse_turns, coarse_start):
        self.coarse = coarse_turns
        self.coarse_start = coarse_start
        self.fine = 0.0
        self.fine_index = None

    def phase(self, n):
        turns = self.coarse * (n - self.coarse_start)
        if self.fine_index is not None:
            after = n >= self.fine_index
            turns = turns + after * (self.fine / phy.FFT_SIZE * (n - self.fine_index) + 1.25 * self.fine)
        return turns

    def spectrum(self, samples, start):
        n = np.arange(start, start + phy.FFT_SIZE)
        return np.fft.fft(samples[n] * np.exp(-2j * np.pi * self.phase(n)))


def _legacy_subchannel_bins():
    return [phy.legacy_tone_bins([s]) for s in range(4)]


LEGACY_BINS = _legacy_subchannel_bins()
LEGACY_SIGNS = phy.legacy_tone_bins(range(4))


def _signal_soft(spectrum, estimate, weights):
    data = phy.legacy_data_subcarriers()
    accumulator = np.zeros(48, dtype=complex)
    for s in range(4):
        if weights[s] == 0:
            continue
        bins = [phy.bin_of(phy.SUBCHANNEL_CENTRES[s] + k) for k in data]
        accumulator += weights[s] * np.conj(estimate[bins]) * spectrum[bins]
    quadrature = np.sum(np.abs(accumulator.imag)) > np.sum(np.abs(accumulator.real))
    soft = accumulator.imag if quadrature else accumulator.real
    return phy.deinterleave(soft), quadrature


def _frame_width(result):
    if result.format == 1:
        return 40 if result.siga[7] else 20
    if result.format == 2:
        return (20, 40, 80, 160)[result.siga[0] | (result.siga[1] << 1)]
    return 20


def _one_stream_mcs(result):
    if result.format == 1:
        return phy.bits_to_int(result.siga[0:7]) % 8
    return phy.bits_to_int(result.siga[28:32])


def _nsts(result):
    if result.format == 1:
        return phy.ht_space_time_streams(phy.bits_to_int(result.siga[0:7]), phy.bits_to_int(result.siga[28:30]))
    return phy.bits_to_int(result.siga[10:13]) + 1


def _stbc(result):
    if result.format == 1:
        return phy.bits_to_int(result.siga[28:30]) != 0
    return result.siga[3] == 1


def _weights(h, noise_a, noise_b):
    """MMSE weights per bin: h is bins x chains x streams."""
    bins, chains, streams = h.shape
    d = np.array([1.0, noise_a / noise_b])[:chains]
    hd = np.conj(np.transpose(h, (0, 2, 1))) * d[None, None, :]
    gram = hd @ h + noise_a * np.eye(streams)[None, :, :]
    w = np.linalg.solve(gram, hd)
    return w


# REFERENCE RECEIVER
def receive(adc, record, mode, offset=0, coarse_offset=0, want_outputs=True, short_gi_backoff=None):
    """Run the specified receive algorithm on one frame. adc is (chain A, chain B) complex samples.

    Short-GI data symbols are windowed SHORT_GI_BACKOFF samples before their body at the true frame timing, so that
    their bins are the ideal equalized symbol whatever the detector's error and offset. With short_gi_backoff set,
    they are windowed that far before the body at the detected timing instead, as a block would window them. Either
    way the spectrum takes the phase ramp of its window's displacement from the channel estimate's.
    """
    frame = record.frame
    start = record.start + record.timing_error + offset
    stf_end = start + STF_SAMPLES
    result = FrameResult(mode=mode)

    # coarse CFO from the middle of the plateau
    r = adc[0] * NCO_SCALE
    middle = record.plateau_middle + offset + coarse_offset
    k = np.arange(middle - 63, middle + 1)
    correlation = np.sum(r[k] * np.conj(r[k - 64]))
    result.coarse_turns = np.angle(correlation) / (2 * np.pi * 64)
    derotator = Derotator(result.coarse_turns, stf_end)

    # L-LTF, subchannel SNR and fine CFO
    w1 = stf_end + 128 - WINDOW_BACKOFF
    y1 = derotator.spectrum(adc[0], w1)
    y2 = derotator.spectrum(adc[0], w1 + 256)
    result.signal_sub = np.array([sum(abs(y1[b] + y2[b]) ** 2 for b in LEGACY_BINS[s]) / 4 for s in range(4)])
    result.noise_sub = np.array([sum(abs(y1[b] - y2[b]) ** 2 for b in LEGACY_BINS[s]) / 2 for s in range(4)])
    result.active = result.signal_sub >= phy.SUBCHANNEL_THRESHOLD / 16 * result.noise_sub
    fine_sum = 0
    for s in range(4):
        if result.active[s]:
            fine_sum += sum(np.conj(y1[b]) * y2[b] for b in LEGACY_BINS[s])
    result.fine_turns = np.angle(fine_sum) / (2 * np.pi) if result.active.any() else 0.0
    derotator.fine = result.fine_turns
    derotator.fine_index = w1 + 576
    lltf_estimate = np.zeros(phy.FFT_SIZE, dtype=complex)
    for b, sign in LEGACY_SIGNS.items():
        lltf_estimate[b] = (y1[b] + y2[b]) / 2 * sign
    weights = np.where(result.active, result.noise_sub.min() / np.maximum(result.noise_sub, 1e-30), 0.0)
    if result.active.any():
        weights = weights / weights[result.active].max()

    # signal fields
    def signal_symbol(k):
        spectrum = derotator.spectrum(adc[0], w1 + 576 + 320 * k)
        return _signal_soft(spectrum, lltf_estimate, weights)

    soft, _ = signal_symbol(0)
    result.lsig = phy.viterbi_decode(soft)
    rate_code = tuple(result.lsig[0:4])
    result.lsig_ok = phy.lsig_parity_ok(result.lsig) and rate_code in phy.VALID_RATE_CODES
    if not result.lsig_ok:
        result.format = 0
        return result
    soft1, q1 = signal_symbol(1)
    soft2, q2 = signal_symbol(2)
    result.qbpsk = (q1, q2)
    is_six = rate_code == phy.LEGACY_RATES[6][0]
    result.format = 1 if (q1 and is_six) else 2 if (q2 and is_six) else 0
    if result.format == 0:
        result.siga = None
        result.crc_ok = True
    else:
        result.siga = phy.viterbi_decode(np.concatenate([soft1, soft2]))
        result.crc_ok = phy.sig_crc_ok(result.siga)

    # escalation decision
    if result.format != 0 and result.crc_ok and not phy.sig_unsupported(result.format, result.siga):
        width = _frame_width(result)
        subchannels = list(range(width // 20))
        signal = result.signal_sub[subchannels].sum()
        noise = result.noise_sub[subchannels].sum()
        threshold = phy.THRESHOLDS[_one_stream_mcs(result)]
        if _nsts(result) >= 2 or _stbc(result):
            result.wake = True
        else:
            result.decision_db = 10 * np.log10(16 * signal / (threshold * noise))
            result.wake = result.decision_db < 0

    if not want_outputs:
        return result

    # channel estimate and weights
    streams = frame.tx_count if mode == 3 else 1
    chains = 2 if mode in (2, 3) else 1
    true_noise = [record.bin_noise[0], record.bin_noise[1]]
    if mode == 0:
        h = lltf_estimate[:, None, None].copy()
        noise_a = result.noise_sub[0] / len(LEGACY_BINS[0])
        noise_b = noise_a
    else:
        width = frame.spec.width
        signs = np.zeros(phy.FFT_SIZE)
        for b, v in phy.frame_tone_bins(width).items():
            signs[b] = v
        hltf = [s for s in frame.symbols if s.kind == "HLTF"]
        spectra = [[derotator.spectrum(adc[c], start + s.body - WINDOW_BACKOFF) for s in hltf]
                   for c in range(chains)]
        noise = [np.mean(np.abs(spectra[c][0][list(phy.NOISE_BINS)]) ** 2) for c in range(chains)]
        noise_a = noise[0]
        noise_b = noise[1] if chains == 2 else noise_a
        h = np.zeros((phy.FFT_SIZE, chains, streams), dtype=complex)
        for c in range(chains):
            if streams == 1:
                h[:, c, 0] = spectra[c][0] * signs
            else:
                for i in range(2):
                    h[:, c, i] = sum(spectra[c][n] * P_MATRIX[i, n] for n in range(2)) / 2 * signs
    w = _weights(h, noise_a, noise_b)
    wh = w @ h
    gains = np.real(np.diagonal(wh, axis1=1, axis2=2)).T

    # output noise per bin, for the tolerance
    noise_matrix = np.diag(true_noise[:chains])
    output_noise = np.real(np.einsum("bsc,cd,bsd->bs", w, noise_matrix, np.conj(w))).T

    # emitted symbols
    emitted = [s for s in frame.symbols if s.kind in ("DATA", "SIGB")]
    bins = np.arange(phy.FFT_SIZE)
    for symbol in emitted:
        window = start + symbol.body - WINDOW_BACKOFF
        ramp = 1.0
        if symbol.guard < LONG_GI:
            if short_gi_backoff is None:
                short_window = record.start + symbol.body - SHORT_GI_BACKOFF
            else:
                short_window = start + symbol.body - short_gi_backoff
            ramp = np.exp(-2j * np.pi * bins * (short_window - window) / phy.FFT_SIZE)
            window = short_window
        y = np.stack([derotator.spectrum(adc[c], window) * ramp for c in range(chains)], axis=1)
        z = np.einsum("bsc,bc->bs", w, y).T * OUTPUT_SCALE
        points = symbol.streams[:streams] if streams > 1 else symbol.streams[:1]
        energy = np.sum(np.abs(points) ** 2, axis=0)
        variance = output_noise * (1 + ESTIMATE_NOISE[mode] * energy[None, :])
        result.outputs.append(z)
        result.gains.append(gains)
        result.sigma.append(OUTPUT_SCALE * np.sqrt(variance / 2))
    return result


def drift_allowance(record, mode):
    """Largest phase in radians between the block's bins and the model's, per emitted symbol."""
    frame = record.frame
    if mode == 0:
        first = STF_SAMPLES + 128
        estimate = [first, first + phy.FFT_SIZE]
    else:
        streams = frame.tx_count if mode == 3 else 1
        estimate = [s.body for s in frame.symbols if s.kind == "HLTF"][:streams]
    centre = np.mean(estimate)
    bodies = np.array([s.body for s in frame.symbols if s.kind in ("DATA", "SIGB")])
    return 2 * np.pi * RESIDUAL_CFO_HZ * (bodies - centre) / phy.SAMPLE_RATE


# QUANTISATION OF PREDICTIONS
def quantise_output(z):
    i = np.clip(np.round(z.real), -OUTPUT_LIMIT, OUTPUT_LIMIT).astype(int)
    q = np.clip(np.round(z.imag), -OUTPUT_LIMIT, OUTPUT_LIMIT).astype(int)
    return i, q


def quantise_gain(g):
    return np.clip(np.round(g * 255), 0, 255).astype(int)


def tolerance(sigma, z, observed):
    """Allowed |error| of I and Q per bin, from the output noise that a window shift changes.

    observed is the largest change of I or Q seen when the model's own window moves.
    """
    shifted_fraction = np.sqrt(2 * WINDOW_SHIFT_MARGIN / phy.FFT_SIZE)
    noise_term = np.maximum(SIGMA_COUNT * shifted_fraction * sigma, OBSERVED_FACTOR * observed)
    size = np.maximum(np.abs(z.real), np.abs(z.imag))
    value = noise_term + FIXED_ALLOWANCE + RELATIVE_ALLOWANCE * size
    return np.minimum(np.ceil(value), TOLERANCE_LIMIT).astype(int)
