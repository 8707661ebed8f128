#!/usr/bin/env python3

import argparse
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import phy  # noqa: E402

BUILD = os.path.join(ROOT, "build", "exact", "ldpc")
BENCH = os.path.join(ROOT, "tests/exact/ldpc_tb.sv")
UNITS = [os.path.join(ROOT, "rtl/lrx_ldpc_symbols.sv")]
SIMULATOR = os.path.join(BUILD, "obj/ldpc_sim")
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--x-initial", "unique", "--x-assign", "unique", "-j", "2",
]
SIMULATION_TIMEOUT = 600
CODEWORD_INFO = {(1, 2): 972, (2, 3): 1296, (3, 4): 1458, (5, 6): 1620}   # 1944 R


def fail(message):
    print(f"ldpc exact: {message}")
    print("ldpc exact: FAIL")
    sys.exit(1)


# VECTORS
# Every HT-SIG LENGTH below 4096 holds all frames of one to four codewords, and random longer ones the rest. The
# symbol count before the extra and the codeword count are what the divider gives lrx_ldpc_symbols; the extra
# symbol expected is the model's LDPC count less that.

def cases(seed, count):
    rng = random.Random(seed)
    result = []
    for mcs in range(16):
        for width in (20, 40):
            for stbc in ((0, 1) if mcs < 8 else (0,)):
                lengths = list(range(1, 4096)) + [rng.randint(4096, 65535) for _ in range(count)] + [65535]
                result.extend((length, mcs, width, stbc) for length in lengths)
    return result


def divider_results(length, mcs, width, stbc):
    rate = phy.HT_RATES[mcs % 8]
    m_stbc = 2 if stbc else 1
    data = phy.ht_coded_bits_per_symbol(mcs, width) * rate[0] // rate[1]
    payload = 8 * length + 16
    base = m_stbc * -(-payload // (m_stbc * data))
    return base, -(-payload // CODEWORD_INFO[rate])


def build():
    os.makedirs(BUILD, exist_ok=True)
    shutil.rmtree(os.path.join(BUILD, "obj"), ignore_errors=True)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", "ldpc_tb", "--Mdir", os.path.join(BUILD, "obj"),
               "-o", "ldpc_sim", BENCH, *UNITS]
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(SIMULATOR):
        fail(f"Verilator build failed, see {BUILD}/build.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000, help="random LENGTHs from 4096 up, per MCS, width and STBC")
    parser.add_argument("--corrupt", action="store_true", help="change one expected count by one")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    build()

    vectors = cases(arguments.seed, arguments.count)
    wanted = []
    vector_path = os.path.join(BUILD, "vectors.txt")
    log_path = os.path.join(BUILD, "ldpc.log")
    with open(vector_path, "w") as file:
        for length, mcs, width, stbc in vectors:
            base, codewords = divider_results(length, mcs, width, stbc)
            wanted.append(phy.ht_data_symbols(length, mcs, width, stbc, True))
            file.write(f"{length % 2048} {base} {codewords} {mcs % 8} {mcs // 8} {int(width == 40)}\n")
    if arguments.corrupt:
        wanted[len(wanted) // 2] += 1
    if os.path.exists(log_path):
        os.remove(log_path)
    try:
        result = subprocess.run([SIMULATOR, f"+vectors={vector_path}", f"+log={log_path}"], capture_output=True,
                                text=True, timeout=SIMULATION_TIMEOUT, cwd=BUILD)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {SIMULATION_TIMEOUT} s")
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}: {result.stderr.strip()[-300:]}")

    try:
        with open(log_path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(str(error))
    if "E" not in lines:
        fail("log ends before the end of the run")
    outputs = lines[:lines.index("E")]
    if len(outputs) != len(vectors):
        fail(f"{len(vectors)} results expected, {len(outputs)} logged")

    mismatches = []
    extras = 0
    for number, (line, want) in enumerate(zip(outputs, wanted)):
        length, mcs, width, stbc = vectors[number]
        base, _ = divider_results(length, mcs, width, stbc)
        if line not in ("0", "1"):
            mismatches.append((number, want, f"no result ({line})"))
            continue
        got = base + int(line) * (2 if stbc else 1)
        extras += int(line)
        if got != want:
            mismatches.append((number, want, got))
    for number, want, got in mismatches[:5]:
        length, mcs, width, stbc = vectors[number]
        print(f"ldpc exact: LENGTH {length} MCS {mcs} {width} MHz STBC {stbc}: expected {want} symbols, got {got}")
    verdict = "PASS" if not mismatches else "FAIL"
    print(f"ldpc exact: {len(vectors)} frames, {extras} with the extra symbol, {len(mismatches)} mismatched,"
          f" ldpc exact: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
