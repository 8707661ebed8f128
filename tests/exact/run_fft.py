#!/usr/bin/env python3
import argparse
import cmath
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT))

from model.exact.fft import transform  # noqa: E402

BUILD = ROOT / "build" / "exact" / "fft"
SOURCES = [
    "tests/exact/fft_tb.sv",
    "tests/exact/icg_cell.sv",
    "tb/macros/fakeregfile_128x64.sv",
    "tb/macros/fakeregfile_64x64.sv",
    "tb/macros/fakeregfile_32x46.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_sram_2p_128x64.sv",
    "rtl/lrx_sram_2p_64x64.sv",
    "rtl/lrx_sram_2p_32x46.sv",
    "rtl/lrx_fft_adder.sv",
    "rtl/lrx_fft_butterfly.sv",
    "rtl/lrx_fft_cmul.sv",
    "rtl/lrx_fft_twiddle.sv",
    "rtl/lrx_fft_delay.sv",
    "rtl/lrx_fft.sv",
]
VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
    "--x-assign", "unique", "-j", "4", "--top-module", "fft_tb",
]
POINTS = 256


def clip(value):
    return max(-32768, min(32767, int(round(value))))


# BLOCKS
def random_block(rng, amplitude):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(POINTS)]


def tone_block(rng):
    tones = rng.choice([1, 1, 2, 3])
    amplitude = rng.choice([32767, 30000, 16000, 4000, 300]) / tones
    values = [0j] * POINTS
    for _ in range(tones):
        frequency = rng.choice([rng.randrange(POINTS), rng.uniform(0, POINTS)])
        phase = rng.uniform(0, 2 * cmath.pi)
        for n in range(POINTS):
            values[n] += amplitude * cmath.exp(1j * (2 * cmath.pi * frequency * n / POINTS + phase))
    return [(clip(v.real), clip(v.imag)) for v in values]


def impulse_block(rng):
    block = [(0, 0)] * POINTS
    extremes = [-32768, 32767, 1, -1, 12345]
    for _ in range(rng.choice([1, 1, 2])):
        block[rng.randrange(POINTS)] = (rng.choice(extremes), rng.choice(extremes + [0]))
    return block


def extreme_blocks():
    blocks = [
        [(-32768, -32768)] * POINTS,
        [(32767, 32767)] * POINTS,
        [(32767, -32768)] * POINTS,
        [(32767 if n % 2 == 0 else -32768, 0) for n in range(POINTS)],
        [(0, -32768 if n % 2 == 0 else 32767) for n in range(POINTS)],
        [(-32768 if (n >> 2) % 2 else 32767, 32767 if (n >> 3) % 2 else -32768) for n in range(POINTS)],
    ]
    chirp = [32767 * cmath.exp(1j * cmath.pi * n * n / POINTS) for n in range(POINTS)]
    blocks.append([(clip(v.real), clip(v.imag)) for v in chirp])
    return blocks


def read_adc(path):
    samples = []
    for line in path.read_text().split():
        word = int(line, 16)
        real = word & 0xFFF
        imag = (word >> 12) & 0xFFF
        samples.append((real - 4096 if real & 0x800 else real, imag - 4096 if imag & 0x800 else imag))
    return samples


def bench_blocks(rng, count):
    files = sorted((ROOT / "tests" / "cases").glob("*/adc_a.hex"))
    if not files:
        raise SystemExit("fft exact: no tests/cases/*/adc_a.hex found: FAIL")
    recordings = [read_adc(path) for path in files]
    blocks = []
    while len(blocks) < count:
        recording = rng.choice(recordings)
        start = rng.randrange(len(recording) - POINTS)
        piece = recording[start:start + POINTS]
        if not any(i or q for i, q in piece):
            continue
        scale = 16 if len(blocks) % 5 == 4 else 8
        blocks.append([(scale * i, scale * q) for i, q in piece])
    return blocks


def make_blocks(rng):
    blocks = [("random", random_block(rng, 32767)) for _ in range(60)]
    blocks += [("small", random_block(rng, rng.choice([0, 1, 2, 5, 40, 700]))) for _ in range(40)]
    blocks += [("tone", tone_block(rng)) for _ in range(30)]
    blocks += [("impulse", impulse_block(rng)) for _ in range(20)]
    blocks += [("extreme", block) for block in extreme_blocks()]
    blocks += [("bench", block) for block in bench_blocks(rng, 100)]
    rng.shuffle(blocks)
    return blocks


# STREAM
# Gaps before a block cover back to back symbols, a first beat inside the zero-fill frame's first half (late
# start) or second half, and an idle pipeline after the last bins have left.
def stream_words(rng, blocks):
    words = []
    tags = []
    for number, (_, samples) in enumerate(blocks):
        tag = rng.randrange(256)
        tags.append(tag)
        gap = rng.choice([0, 0, 0, rng.randint(1, 140), rng.randint(1, 140), rng.randint(120, 300),
                          rng.randint(500, 1200)])
        inner_gaps = number % 4 == 1
        stalls = number % 3 == 2
        for n, (i, q) in enumerate(samples):
            idle = gap if n == 0 else (rng.randint(1, 20) if inner_gaps and rng.random() < 0.02 else 0)
            stall = rng.randint(1, 400) if stalls and rng.random() < 0.01 else 0
            flags = (n == 0) | (n == POINTS - 1) << 1
            words.append(stall << 64 | idle << 48 | flags << 40 | tag << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF))
    return words, tags


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# BUILD AND RUN
def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["-Mdir", str(BUILD / "obj"), "-o", "fft_tb"] + [str(ROOT / s) for s in SOURCES]
    try:
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"fft exact: Verilator did not run ({error}): FAIL")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("fft exact: Verilator build failed: FAIL")
    return BUILD / "obj" / "fft_tb"


def simulate(binary, words, seed):
    input_path = BUILD / "fft_in.hex"
    output_path = BUILD / "fft_out.txt"
    input_path.write_text("".join(f"{word:020x}\n" for word in words))
    if output_path.exists():
        output_path.unlink()
    command = [str(binary), f"+input={input_path}", f"+output={output_path}", f"+beats={len(words)}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"fft exact: simulation did not finish ({error}): FAIL")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"fft exact: simulation exited with {result.returncode}: FAIL")
    if not output_path.exists():
        raise SystemExit("fft exact: no output file: FAIL")
    return output_path.read_text().splitlines()


def parse(lines):
    beats = []
    cycles = None
    counts = None
    problems = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "end" and len(fields) == 8:
                cycles = int(fields[1])
                counts = [int(f) for f in fields[3:]]
            elif len(fields) == 5 and cycles is None:
                bin_index, real, imag, tag, last = (int(f, 16) for f in fields)
                beats.append((bin_index, signed16(real), signed16(imag), tag, last))
            else:
                problems.append(f"line {number} not understood: {line}")
        except (ValueError, IndexError):
            problems.append(f"line {number} not understood: {line}")
    if cycles is None:
        problems.append("no end line in the output")
    return beats, cycles, counts, problems


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected value")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    blocks = make_blocks(rng)
    words, tags = stream_words(rng, blocks)

    expected = []
    for (kind, samples), tag in zip(blocks, tags):
        for n, (bin_index, real, imag) in enumerate(transform(samples)):
            expected.append((bin_index, real, imag, tag, int(n == POINTS - 1), kind))
    if arguments.corrupt:
        bin_index, real, imag, tag, last, kind = expected[len(expected) // 3]
        expected[len(expected) // 3] = (bin_index, signed16((real ^ 1) & 0xFFFF), imag, tag, last, kind)

    binary = build()
    beats, cycles, counts, problems = parse(simulate(binary, words, arguments.seed))
    if counts:
        saturated = sum(abs(value) >= 32767 for beat in beats for value in beat[1:3])
        print(f"{counts[0]} late starts at counts {counts[1]} to {counts[2]}, {counts[3]} flushes, "
              f"{counts[4]} cycles with out_ready low, {saturated} saturated parts")

    fields = ("bin", "i", "q", "tag", "last")
    matched = 0
    differ = []
    for index, (got, want) in enumerate(zip(beats, expected)):
        if got == want[:5]:
            matched += 1
        else:
            names = [fields[f] for f in range(5) if got[f] != want[f]]
            differ.append(f"beat {index} (block {index // POINTS}, {want[5]}): {'/'.join(names)} "
                          f"got {got} expected {want[:5]}")
    missing = max(0, len(expected) - len(beats))
    extra = max(0, len(beats) - len(expected))

    for line in problems[:5] + differ[:8]:
        print(line)
    passed = not problems and not differ and missing == 0 and extra == 0 and matched == len(expected)
    print(f"{len(blocks)} blocks, {len(expected)} beats expected, {len(beats)} received, {matched} exact, "
          f"{len(differ)} differ, {missing} missing, {extra} extra, {len(problems)} unparsed, "
          f"{cycles} cycles: fft exact: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
