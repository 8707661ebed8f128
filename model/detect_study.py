"""Sensitivity of the listen detector and its detections without a preamble, on the bit-exact listen path model.

    python3 model/detect_study.py [--quick]

Chain A's samples pass the NCO at phase zero, as they do while the block listens, and the detector model of
model/exact finds the plateaus with the DETECT reset value. Every figure comes from fixed seeds.
"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel                                # noqa: E402
import phy                                    # noqa: E402
from channel import ChannelSpec               # noqa: E402
from exact import detector, nco               # noqa: E402
from transmitter import STF_SAMPLES, FrameSpec, build_frame   # noqa: E402

# DETECT at reset
RATIO = 0xB4
MIN_PLATEAU = 0x20
MIN_ENERGY = 0x0040

LEAD = 400                  # noise ahead of a frame, beyond the detector's 128-sample history
TIMING_LIMIT = 24           # stf_end error that the bench's tolerances allow
REARM = 920                 # samples from a detection to listening again after an L-SIG failure (bench, 11.5 us)
SAMPLE_RATE = phy.SAMPLE_RATE


# LISTEN PATH
def listen_words(adc):
    """{I, Q} ADC words of complex ADC values."""
    i = np.asarray(adc.real, dtype=np.int64) & 0xFFF
    q = np.asarray(adc.imag, dtype=np.int64) & 0xFFF
    return (i << 12) | q


def wrap(values, bits):
    half = np.int64(1) << (bits - 1)
    return ((values + half) & ((np.int64(1) << bits) - 1)) - half


def rotate_zero(words):
    """nco.rotate(word, 0) for an array of words. At phase zero every sample takes the same CORDIC branches."""
    x = wrap((wrap(words >> 12, 12)) << 7, nco.WIDTH)
    y = wrap((wrap(words, 12)) << 7, nco.WIDTH)
    z = 0
    for i in range(nco.ITERATIONS):
        if z >= 0:
            x, y = wrap(x - (y >> i), nco.WIDTH), wrap(y + (x >> i), nco.WIDTH)
            z = nco.signed(z - nco.ARC[i], nco.ANGLE_WIDTH)
        else:
            x, y = wrap(x + (y >> i), nco.WIDTH), wrap(y - (x >> i), nco.WIDTH)
            z = nco.signed(z + nco.ARC[i], nco.ANGLE_WIDTH)

    def round_saturate(value):
        rounded = wrap(wrap(value + (1 << (nco.GUARD - 1)), nco.WIDTH) >> nco.GUARD, nco.WIDTH - nco.GUARD + 1)
        return np.clip(rounded, -32768, 32767)

    return round_saturate(x), round_saturate(y)


def check_rotate(rng):
    words = np.concatenate([rng.integers(0, 1 << 24, 4000), [0x7FF7FF, 0x801801, 0x7FF801, 0x8017FF, 0]])
    out_i, out_q = rotate_zero(words)
    for word, i, q in zip(words, out_i, out_q):
        assert (int(i), int(q)) == nco.rotate(int(word), 0), "rotation at phase zero differs at word %06X" % word


def listen(words):
    """Detector input: (16-bit index, I, Q) of each sample as the NCO gives them."""
    out_i, out_q = rotate_zero(words)
    index = (np.arange(len(words)) & 0xFFFF).tolist()
    return list(zip(index, out_i.tolist(), out_q.tolist()))


# RECEIVED SAMPLES
def received(spec, link, rng, lead=LEAD):
    """Chain A's ADC values for one frame after lead samples of noise, and the frame's first sample."""
    frame = build_frame(spec, rng)
    paths = channel.draw_paths(link, 1, frame.tx_count, rng)
    signal = np.zeros(lead + frame.samples.shape[1] + channel.MAX_DELAY, dtype=complex)
    n = np.arange(lead, len(signal))
    signal[lead:] = channel.apply_paths(frame.samples, paths[0]) * np.exp(2j * np.pi * link.cfo_hz / SAMPLE_RATE * n)
    occupied = 52 if spec.format == "legacy" else {20: 56, 40: 114, 80: 242}[spec.width]
    variance = channel.noise_variance(link.snr_db, occupied)
    noise = np.sqrt(variance / 2) * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    adc, _ = channel.quantise(signal + noise)
    return frame, adc, lead


# SENSITIVITY
def timing_error(spec, link, rng):
    """Detected L-STF end less the true one, or None without a detection."""
    frame, adc, start = received(spec, link, rng)
    words = listen_words(adc[:start + STF_SAMPLES + 4 * detector.DELAY])
    found = detector.detect(listen(words), RATIO, MIN_PLATEAU, MIN_ENERGY)
    if found is None:
        return None
    return ((found.stf_end_index - (start + STF_SAMPLES) + 0x8000) & 0xFFFF) - 0x8000


def detected(spec, link, rng):
    error = timing_error(spec, link, rng)
    return error is not None and abs(error) <= TIMING_LIMIT


def sensitivity(widths, offsets, grid, trials, seed):
    """Share of frames detected with their timing, per width, offset kind and SNR."""
    table = {}
    for width in widths:
        for offset in offsets:
            rng = np.random.default_rng([seed, width, int(offset is None)])
            for snr in grid[width]:
                hits = 0
                for _ in range(trials):
                    cfo = rng.uniform(-200e3, 200e3) if offset is None else offset
                    link = ChannelSpec(snr_db=snr, cfo_hz=cfo, seed=0)
                    hits += detected(FrameSpec("vht", width, 0, data_symbols=1), link, rng)
                table[width, offset, snr] = hits / trials
    return table


def lowest(table, width, offset, grid, share):
    """Lowest SNR of the grid from which every point detects at least share of the frames."""
    result = None
    for snr in reversed(grid[width]):
        if table[width, offset, snr] < share:
            break
        result = snr
    return result


# DETECTIONS WITHOUT A PREAMBLE
def false_detections(spec, snr, seed):
    """Detections in the data field of a long frame, listening from its first data symbol, with the block's re-arm."""
    rng = np.random.default_rng(seed)
    link = ChannelSpec(snr_db=snr, seed=0)
    frame, adc, start = received(spec, link, rng)
    first_data = start + next(s.start for s in frame.symbols if s.kind == "DATA")
    end = start + frame.samples.shape[1]
    samples = listen(listen_words(adc[:end]))
    count = 0
    position = first_data
    while position < end - 2 * detector.DELAY:
        found = detector.detect(samples[position:], RATIO, MIN_PLATEAU, MIN_ENERGY)
        if found is None:
            break
        count += 1
        position += found.position + REARM
    return count, (end - first_data) / SAMPLE_RATE


# TIMING
DELAY_SPREAD = {"flat": 0, "mild": 9, "deep": channel.MAX_DELAY, "echo": channel.MAX_DELAY}


def timing_table(trials):
    print("\nTIMING ERROR OF THE DETECTED L-STF END (samples), %d frames a row, offsets within +-200 kHz" % trials)
    print("VHT frames from one antenna (one stream) and from two (two streams, cyclic shifts of 0 and -200 ns)")
    print("short GI: share with d - 16 <= e <= 16 for the channel's delay spread d")
    print("width  channel  antennas  SNR   within 24  short GI   min   1%  median   99%   max  (of errors within +-100)")
    for taps in ("flat", "mild", "deep", "echo"):
        spread = DELAY_SPREAD[taps]
        for antennas in (1, 2):
            for width in (20, 40, 80):
                for snr in (20, 30, 40):
                    rng = np.random.default_rng([31, width, snr, len(taps), antennas])
                    errors = []
                    for _ in range(trials):
                        link = ChannelSpec(snr_db=snr, cfo_hz=rng.uniform(-200e3, 200e3), taps=taps, seed=0)
                        spec = FrameSpec("vht", width, 0, nsts=antennas, data_symbols=1)
                        errors.append(timing_error(spec, link, rng))
                    near = np.array([e for e in errors if e is not None and abs(e) <= 100])
                    within24 = np.mean([e is not None and abs(e) <= 24 for e in errors])
                    short_gi = np.mean([e is not None and spread - 16 <= e <= 16 for e in errors])
                    print("%2d MHz %-7s %9d %4d %9.1f%% %8.1f%% %5d %4.0f %7.0f %5.0f %5d"
                          % (width, taps, antennas, snr, 100 * within24, 100 * short_gi, near.min(),
                             np.percentile(near, 1), np.median(near), np.percentile(near, 99), near.max()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="fewer trials and shorter data")
    parser.add_argument("--timing", action="store_true", help="the timing table alone")
    args = parser.parse_args()
    trials = 40 if args.quick else 200
    symbols = 250 if args.quick else 2500

    if args.timing:
        timing_table(trials)
        return

    rng = np.random.default_rng(1)
    check_rotate(rng)
    print("rotation at phase zero equals nco.rotate on 4,005 words")

    # SENSITIVITY
    grid = {20: np.arange(8.0, 22.01, 0.5), 40: np.arange(5.0, 16.01, 0.5), 80: np.arange(2.0, 12.01, 0.5)}
    offsets = [0.0, None]
    table = sensitivity((20, 40, 80), offsets, grid, trials, 27)
    detect_value = MIN_ENERGY << 16 | MIN_PLATEAU << 8 | RATIO
    print("\nDETECTION WITH CORRECT TIMING, %d frames a point, DETECT 0x%08X" % (trials, detect_value))
    for width in (20, 40, 80):
        for offset in offsets:
            name = "0 Hz" if offset is not None else "+-200 kHz"
            shares = " ".join("%4.0f" % (100 * table[width, offset, snr]) for snr in grid[width])
            print("%2d MHz %-9s SNR %s dB" % (width, name, " ".join("%4.1f" % s for s in grid[width])))
            print("%2d MHz %-9s %%   %s" % (width, name, shares))
    print("\nLOWEST SNR IN BAND (dB), from which every point of the grid detects the share given")
    print("width  offset      50%    99%   100%   (over the 80 MHz channel at 99%)")
    for width in (20, 40, 80):
        for offset in offsets:
            name = "0 Hz" if offset is not None else "+-200 kHz"
            points = [lowest(table, width, offset, grid, share) for share in (0.5, 0.99, 1.0)]
            text = " ".join("%6s" % ("-" if p is None else "%.1f" % p) for p in points)
            occupied = {20: 56, 40: 114, 80: 242}[width]
            channel_db = "" if points[1] is None else "%.1f" % (points[1] + 10 * np.log10(occupied / 256))
            print("%2d MHz %-9s %s   (%s)" % (width, name, text, channel_db))

    timing_table(trials)

    # WITHOUT A PREAMBLE
    print("\nDETECTIONS IN DATA WITHOUT A PREAMBLE (listening from the first data symbol, re-armed %d samples after"
          " each)" % REARM)
    print("frame                 SNR  data ms  detections  per ms")
    cases = [("VHT 20 MCS 7", FrameSpec("vht", 20, 7, data_symbols=symbols)),
             ("VHT 40 MCS 7", FrameSpec("vht", 40, 7, data_symbols=symbols)),
             ("VHT 80 MCS 7", FrameSpec("vht", 80, 7, data_symbols=symbols)),
             ("legacy 54 Mbit/s", FrameSpec("legacy", 20, 54, data_symbols=symbols))]
    for index, (name, spec) in enumerate(cases):
        for snr in (10, 20, 30, 40):
            count, seconds = false_detections(spec, snr, 100 * index + snr)
            print("%-20s %4d %8.2f %11d %7.2f" % (name, snr, seconds * 1e3, count, count / (seconds * 1e3)))


if __name__ == "__main__":
    main()
