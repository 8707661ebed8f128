from dataclasses import dataclass, field

import numpy as np

import phy

SIGNAL_RMS = 256.0                 # LSB per ADC, I and Q each
ADC_LIMIT = 2047
MAX_DELAY = 12                     # samples, inside the guard left after the window back-off


@dataclass
class ChannelSpec:
    snr_db: float = 30.0           # per occupied subcarrier, chain A
    cfo_hz: float = 0.0
    taps: str = "mild"             # flat, mild, deep, echo
    chain_b_gain_db: float = 0.0
    chain_b_noise_db: float = 0.0  # chain B noise power relative to chain A
    level_db: float = 0.0          # ADC level relative to SIGNAL_RMS, signal and noise together
    peak: float = None             # if set, level so that the largest I or Q of either chain is this fraction of full scale
    subchannel_noise_db: tuple = (0.0, 0.0, 0.0, 0.0)   # noise density per 20 MHz subchannel against the white floor
    seed: int = 0


@dataclass
class Path:
    delays: list
    gains: np.ndarray = field(default=None)


def draw_paths(spec, rx_count, tx_count, rng):
    """Tapped delay lines per receive chain and transmit antenna, unit energy each."""
    paths = []
    for _ in range(rx_count):
        row = []
        for _ in range(tx_count):
            if spec.taps == "flat":
                delays = [0]
                gains = np.exp(2j * np.pi * rng.random(1))
            elif spec.taps == "deep":
                # two strong paths of nearly equal power give notches across the band
                delays = [0, int(rng.integers(5, 9)), MAX_DELAY]
                gains = np.array([1.0, 0.8, 0.12]) * np.exp(2j * np.pi * rng.random(3))
            elif spec.taps == "echo":
                # one strong echo at the longest delay, which makes the detector late
                delays = [0, MAX_DELAY]
                gains = np.array([1.0, 0.8]) * np.exp(2j * np.pi * rng.random(2))
            else:
                # a direct path and weaker echoes: frequency selective, no notch deeper than 9 dB
                delays = [0, 2, 5, 9]
                gains = np.array([1.0, 0.35, 0.2, 0.1]) * np.exp(2j * np.pi * rng.random(4))
            gains = gains / np.sqrt(np.sum(np.abs(gains) ** 2))
            row.append(Path(delays, gains))
        paths.append(row)
    return paths


def apply_paths(samples, paths_of_chain):
    out = np.zeros(samples.shape[1] + MAX_DELAY, dtype=complex)
    for antenna, path in enumerate(paths_of_chain):
        for delay, gain in zip(path.delays, path.gains):
            out[delay:delay + samples.shape[1]] += gain * samples[antenna]
    return out


def noise_variance(snr_db, occupied_tones):
    """Complex noise variance per sample, in units of unit signal power, for a per-tone SNR."""
    return phy.FFT_SIZE / (occupied_tones * 10 ** (snr_db / 10))


def subchannel_noise(length, variance, levels_db, rng):
    """Complex noise that raises each 20 MHz subchannel's density to its level over a white floor of this variance."""
    frequency = np.fft.fftfreq(length)
    subchannel = np.clip(np.floor((frequency + 0.5) * 4).astype(int), 0, 3)
    extra = np.array([10 ** (level / 10) - 1 for level in levels_db])[subchannel]
    white = np.sqrt(variance / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return np.fft.ifft(np.fft.fft(white) * np.sqrt(extra))


def quantise(signal):
    scaled = signal * SIGNAL_RMS * np.sqrt(2)
    i = np.clip(np.round(scaled.real), -ADC_LIMIT, ADC_LIMIT).astype(int)
    q = np.clip(np.round(scaled.imag), -ADC_LIMIT, ADC_LIMIT).astype(int)
    clipped = np.count_nonzero(np.abs(scaled.real) > ADC_LIMIT) + np.count_nonzero(np.abs(scaled.imag) > ADC_LIMIT)
    return i + 1j * q, clipped


ADC_UNIT = SIGNAL_RMS * np.sqrt(2)
QUANTISATION_VARIANCE = 2.0 / 12.0
