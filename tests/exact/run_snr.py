#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from exact import snr   # noqa: E402

BUILD = os.path.join(ROOT, "build", "exact", "snr")
SOURCES = ["tests/exact/snr_tb.sv", "tests/exact/icg_cell.sv", "tb/macros/fakeram7_256x32.sv",
           "rtl/lrx_clock_gate.sv", "rtl/lrx_sram_256x32.sv", "rtl/lrx_bin_pair.sv", "rtl/lrx_snr.sv",
           "rtl/lrx_cordic_vec.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "-j", "4", "--top-module", "snr_tb"]
SIM_TIMEOUT = 900

TAG_LTF1 = 0x00
TAG_LTF2 = 0x08
TAG_LSIG = 0x10
FRAME_WORDS = 16
LTF_WINDOW = 736           # first L-LTF window from a frame's start, with the receiver's 32-sample backoff
FIELDS = ["signal_sub0", "signal_sub1", "signal_sub2", "signal_sub3", "noise_sub0", "noise_sub1", "noise_sub2",
          "noise_sub3", "sub_active", "sub_weight0", "sub_weight1", "sub_weight2", "sub_weight3", "cordic_x",
          "cordic_y", "fine_angle"]


def bit_reverse(value):
    return int("{:08b}".format(value)[::-1], 2)


def clip(value):
    return max(-32768, min(32767, int(value)))


# SYMBOL SOURCES
# Symbols are lists of 256 (i, q) pairs indexed by bin.
def uniform_symbol(rng, low=-32768, high=32767):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(256)]


def saturating_pair(rng):
    first = []
    second = []
    for _ in range(256):
        pair = []
        for _ in range(2):
            sign = rng.choice((-1, 1))
            value = rng.randint(32600, 32768) * sign
            pair.append((clip(value), clip(value * rng.choice((1, 1, 1, -1)) - rng.randint(0, 80) * sign)))
        first.append((pair[0][0], pair[1][0]))
        second.append((pair[0][1], pair[1][1]))
    return first, second


def boundary_symbol(rng):
    # Values next to the rounding steps of the cross-product operands and of the magnitudes (2^4 and 2^6)
    step = rng.choice((1 << snr.OPERAND_SHIFT, 16, 64, 128))
    return [tuple(clip(rng.randint(-256, 256) * step + step // 2 + rng.randint(-1, 1)) for _ in range(2))
            for _ in range(256)]


# Full-scale codes: the two that saturate the operands and their neighbours that do not
FULL_SCALE = (32767, 32766, 32765, -32768, -32767, -32766)


def full_scale_symbol(rng):
    return [(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)) for _ in range(256)]


def subchannel_bins(sub):
    return [bin_index for bin_index in range(256) if snr.occupied(bin_index) and snr.subchannel(bin_index) == sub]


def extreme_cross_pair(rng, signs):
    # Y2 = j Y1 or -j Y1 at full scale in every occupied bin, so a subchannel's cross sum is 52 times the largest term
    first = [(0, 0)] * 256
    second = [(0, 0)] * 256
    for sub, sign in enumerate(signs):
        for bin_index in subchannel_bins(sub):
            high = rng.choice((32767, 32766))
            low = rng.choice((-32768, -32767))
            first[bin_index] = (high, low)
            second[bin_index] = (high, high) if sign > 0 else (low, low)
    return first, second


def operand_input(rng, value):
    # Any input that rounds to the operand value
    half = (1 << snr.OPERAND_SHIFT) >> 1
    return clip((value << snr.OPERAND_SHIFT) + rng.randint(-half, max(0, half - 1)))


def rounding_pair(rng, targets):
    # Cross sums of chosen remainders at the shift into units of 64, from two bins a subchannel with all others zero
    first = [(0, 0)] * 256
    second = [(0, 0)] * 256
    for sub, target in enumerate(targets):
        bins = rng.sample(subchannel_bins(sub), 2)
        step = 1 << max(0, -snr.CROSS_SHIFT)
        whole = rng.randint(-400, 400)
        for bin_index, (a, b) in zip(bins, ((step, whole), (target, 1))):
            if rng.random() < 0.5:
                a, b = -a, -b
            first[bin_index] = (operand_input(rng, a), 0)
            second[bin_index] = (0, operand_input(rng, b))
    return first, second


def noise_target_pair(rng, targets):
    # L-LTF 2 equal to L-LTF 1 but for differences of 16 k on single components, so that subchannel s has a noise
    # sum of exactly targets[s] at the magnitudes' rounding at 2^4
    first = uniform_symbol(rng, -20000, 20000)
    second = list(first)
    for sub, target in enumerate(targets):
        slots = [(bin_index, part) for bin_index in subchannel_bins(sub) for part in (0, 1)]
        rng.shuffle(slots)
        remaining = target
        for bin_index, part in slots:
            if remaining == 0:
                break
            step = min(int(np.sqrt(remaining)), 31)
            remaining -= step * step
            values = list(second[bin_index])
            values[part] = first[bin_index][part] + rng.choice((-1, 1)) * (16 * step + rng.randint(-8, 7))
            second[bin_index] = tuple(values)
        if remaining:
            raise ValueError("noise target %d does not fit one subchannel" % target)
    return first, second


def read_words(path):
    with open(path) as handle:
        return [int(word, 16) for word in handle.read().split() if not word.startswith("@")]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def case_windows():
    windows = []
    folder = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(folder)):
        adc_path = os.path.join(folder, name, "adc_a.hex")
        frame_path = os.path.join(folder, name, "frames.hex")
        if not (os.path.exists(adc_path) and os.path.exists(frame_path)):
            continue
        words = read_words(adc_path)
        samples = np.array([complex(signed(word, 12), signed(word >> 12, 12)) for word in words])
        frames = read_words(frame_path)
        starts = [frames[index] for index in range(0, len(frames) - FRAME_WORDS + 1, FRAME_WORDS)
                  if frames[index] != 0xFFFFFFFF]
        windows.append((name, samples, starts))
    return windows


def fft_symbol(samples, first, scale):
    window = samples[first:first + 256]
    if len(window) < 256:
        window = np.concatenate([window, np.zeros(256 - len(window))])
    spectrum = np.fft.fft(8 * window) / 32 * scale
    return [(clip(np.floor(value.real + 0.5)), clip(np.floor(value.imag + 0.5))) for value in spectrum]


def emission(symbol):
    return [(bit_reverse(position), *symbol[bit_reverse(position)]) for position in range(256)]


# VECTORS
THRESHOLDS = [0x0000, 0x0001, 0x0010, 0x0040, 0x0100, 0x1000, 0x8000, 0xFFFF]


def make_vectors(seed):
    rng = random.Random(seed)
    vectors = []

    def add(kind, first, second, threshold=None):
        ltf1 = emission(first)
        ltf2 = emission(second)
        if threshold is None and rng.random() < 0.5:
            # A threshold at one subchannel's own ratio 128 signal_sum / noise_sum, to split the mask at the compare
            sums = snr.llft_sums(ltf1, ltf2, 0)
            sub = rng.randrange(4)
            signal_sum = sums.signal_sub[sub] >> 4
            noise_sum = sums.noise_sub[sub] >> 1
            ratio = 128 * signal_sum // noise_sum if noise_sum else 0xFFFF
            threshold = min(0xFFFF, ratio + rng.choice((0, 0, 1)))
        if threshold is None:
            threshold = rng.choice(THRESHOLDS + [rng.randint(0, 0xFFFF), rng.randint(1, 64)])
        mode = rng.choice((0, 0, 1, 2)) | (4 if rng.random() < 0.4 else 0)
        vectors.append({"kind": kind, "ltf1": ltf1, "ltf2": ltf2, "lsig": emission(uniform_symbol(rng)),
                        "threshold": threshold, "mode": mode})

    # Random bins over the full range
    for _ in range(80):
        add("random", uniform_symbol(rng), uniform_symbol(rng))

    # Small values
    for _ in range(20):
        limit = rng.choice((1, 8, 40, 200, 1000))
        add("small", uniform_symbol(rng, -limit, limit), uniform_symbol(rng, -limit, limit))

    # Saturation of the magnitudes and operands
    for _ in range(20):
        add("saturate", *saturating_pair(rng))

    # Rounding boundaries
    for _ in range(20):
        add("boundary", boundary_symbol(rng), boundary_symbol(rng))

    # L-LTF 2 turned from L-LTF 1 by a random angle, for the correlation in every quadrant
    for _ in range(24):
        first = uniform_symbol(rng, -12000, 12000)
        turn = np.exp(2j * np.pi * rng.random())
        noise = rng.choice((0, 50, 2000))
        second = []
        for i, q in first:
            value = complex(i, q) * turn
            second.append((clip(value.real + rng.gauss(0, noise)), clip(value.imag + rng.gauss(0, noise))))
        add("rotated", first, second)

    # Equal symbols, zero symbols and one quiet subchannel
    for threshold in (0x0000, 0x0010, 0xFFFF):
        symbol = uniform_symbol(rng)
        add("equal", symbol, symbol, threshold)
        add("zero", [(0, 0)] * 256, [(0, 0)] * 256, threshold)
        quiet = uniform_symbol(rng)
        noisy = [(clip(i + rng.randint(-40, 40)), clip(q + rng.randint(-40, 40))) for i, q in quiet]
        for bin_index in range(128, 192):
            noisy[bin_index] = quiet[bin_index]
        add("quiet", quiet, noisy, threshold)

    # Full-scale bins, saturating and not
    for _ in range(12):
        add("full", full_scale_symbol(rng), full_scale_symbol(rng))

    # Cross sums at the ends of their range, in every subchannel and of both signs
    for signs in ((1, 1, 1, 1), (-1, -1, -1, -1), (1, -1, 1, -1), (-1, 1, 1, -1)):
        add("extreme", *extreme_cross_pair(rng, signs), threshold=0)
    for _ in range(8):
        add("extreme", *extreme_cross_pair(rng, [rng.choice((-1, 1)) for _ in range(4)]))

    # Rounding of each subchannel's cross sum into units of 64, at and next to the half step
    half = 1 << max(0, -snr.CROSS_SHIFT - 1)
    remainders = (half, -half, half - 1, 1 - half, half + 1, -half - 1, 3 * half, -3 * half, 0, 1, -1)
    for _ in range(24):
        add("rounding", *rounding_pair(rng, [rng.choice(remainders) for _ in range(4)]), threshold=0)

    # L-LTF windows of the bench cases
    for name, samples, starts in case_windows():
        picks = rng.sample(starts, min(len(starts), 6))
        for start in picks:
            first = start + LTF_WINDOW + rng.randint(-16, 16)
            scale = rng.choice((1, 1, 1, 0.25, 4, 16))
            add("case", fft_symbol(samples, first, scale), fft_symbol(samples, first + 256, scale))
        first = rng.randint(0, max(0, len(samples) - 512))
        add("case", fft_symbol(samples, first, 1), fft_symbol(samples, first + 256, 1))

    # Noise sums around the weights' reference floor of 64, of quiet frames and of one noisier subchannel
    floor = snr.NOISE_FLOOR
    patterns = [(1, 4, 2, 0), (0, 0, 0, 0), (floor - 1, floor, floor + 1, 2 * floor), (3, 40, 700, 2500),
                (floor, floor - 1, 300, 9000), (20, 20, 20, 4000)]
    for targets in patterns:
        add("floor", *noise_target_pair(rng, targets), threshold=0)
    for _ in range(10):
        targets = [rng.choice((0, 1, rng.randint(0, floor), rng.randint(floor, 4 * floor), rng.randint(0, 20000)))
                   for _ in range(4)]
        add("floor", *noise_target_pair(rng, targets))
    return vectors


def write_vectors(path, vectors):
    lines = [str(len(vectors))]
    for vector in vectors:
        beats = [(TAG_LTF1, beat) for beat in vector["ltf1"]] + [(TAG_LTF2, beat) for beat in vector["ltf2"]]
        beats += [(TAG_LSIG, beat) for beat in vector["lsig"]]
        lines.append("%04x %x %d" % (vector["threshold"], vector["mode"], len(beats)))
        for position, (tag, (bin_index, i, q)) in enumerate(beats):
            lines.append("%02x %02x %04x %04x %x" % (tag, bin_index, i & 0xFFFF, q & 0xFFFF, position % 256 == 255))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def expected_values(vector):
    sums = snr.llft_sums(vector["ltf1"], vector["ltf2"], vector["threshold"])
    cordic_x, cordic_y = sums.cordic if sums.cordic else (0, 0)
    values = sums.signal_sub + sums.noise_sub + [sums.sub_active] + sums.sub_weight
    return values + [cordic_x, cordic_y, sums.fine_angle], 1 if sums.cordic else 0


def build():
    os.makedirs(BUILD, exist_ok=True)
    command = VERILATOR + ["--Mdir", os.path.join(BUILD, "obj"), "-o", "snr_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        return None
    return os.path.join(BUILD, "obj", "snr_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected value")
    arguments = parser.parse_args()

    vectors = make_vectors(arguments.seed)
    expected = [expected_values(vector) for vector in vectors]
    if arguments.corrupt:
        expected[0][0][0] ^= 1 << 4

    binary = build()
    if binary is None:
        print("verilator build failed; snr exact: FAIL")
        return 1
    vector_path = os.path.join(BUILD, "vectors.txt")
    result_path = os.path.join(BUILD, "results.txt")
    write_vectors(vector_path, vectors)
    if os.path.exists(result_path):
        os.remove(result_path)
    try:
        run = subprocess.run([binary, "+vectors=" + vector_path, "+results=" + result_path,
                              "+verilator+rand+reset+2", "+verilator+seed+%d" % (arguments.seed + 1)],
                             cwd=BUILD, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        print("snr exact: simulation timed out after %d s, FAIL" % SIM_TIMEOUT)
        return 1
    problems = []
    if run.returncode != 0:
        problems.append("simulation exited with %d: %s" % (run.returncode, run.stdout[-500:] + run.stderr[-500:]))

    # COMPARE
    lines = open(result_path).read().split("\n") if os.path.exists(result_path) else []
    lines = [line for line in lines if line.strip()]
    if not lines or lines[-1] != "END":
        problems.append("results incomplete: %s" % (lines[-1] if lines else "no results file"))
    compared = 0
    mismatches = []
    seen = set()
    kinds = {}
    for line in lines:
        if line == "END":
            continue
        fields = line.split()
        if len(fields) != 4 + len(FIELDS) or not fields[0].isdigit() or int(fields[0]) >= len(vectors):
            problems.append("unparsed line: %s" % line)
            continue
        index = int(fields[0])
        seen.add(index)
        values, requests = expected[index]
        pulses = [int(field) for field in fields[1:4]]
        if pulses != [1, 1, requests]:
            mismatches.append((index, "done/fine/request pulses", "1 1 %d" % requests, " ".join(fields[1:4])))
        bad = 0
        for name, field, value in zip(FIELDS, fields[4:], values):
            compared += 1
            if "x" in field.lower() or int(field, 16) != value:
                bad += 1
                mismatches.append((index, name, "%x" % value, field))
        kind = vectors[index]["kind"]
        total, failed = kinds.get(kind, (0, 0))
        kinds[kind] = (total + 1, failed + (1 if bad else 0))
    missing = [index for index in range(len(vectors)) if index not in seen]
    if missing:
        problems.append("%d vectors without results, first %d" % (len(missing), missing[0]))

    for kind, (total, failed) in sorted(kinds.items()):
        print("  %-9s %3d vectors, %3d with mismatches" % (kind, total, failed))
    for index, name, want, got in mismatches[:10]:
        print("  vector %d (%s) %s: expected %s, RTL %s" % (index, vectors[index]["kind"], name, want, got))
    for problem in problems:
        print("  " + problem)
    verdict = "FAIL" if mismatches or problems or compared == 0 else "PASS"
    print("%d vectors, %d outputs compared, %d mismatches, %d problems; snr exact: %s"
          % (len(vectors), compared, len(mismatches), len(problems), verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
