#!/usr/bin/env python3

import argparse
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "exact", "cmul")
BENCH = os.path.join(ROOT, "tests/exact/cmul_tb.sv")
UNITS = [os.path.join(ROOT, "rtl/lrx_cmul.sv"), os.path.join(ROOT, "rtl/lrx_csa_tree.sv")]
SIMULATOR = os.path.join(BUILD, "obj/cmul_sim")
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "2",
]
SIMULATION_TIMEOUT = 300
CORNERS = [-32768, -32767, -16384, -1, 0, 1, 2, 16383, 16384, 32766, 32767]


def fail(message):
    print(f"cmul exact: {message}")
    print("cmul exact: FAIL")
    sys.exit(1)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# VECTORS
# Random operands, operands drawn from the corners, and small operands, whose sums leave most low bits of the
# carry-save rows clear.

def operand(rng, kind):
    if kind == "random":
        return rng.randint(-32768, 32767)
    if kind == "corner":
        return rng.choice(CORNERS)
    if kind == "small":
        return rng.randint(-40, 40)
    return rng.choice([rng.randint(-32768, 32767), rng.choice(CORNERS), rng.randint(-300, 300)])


def vectors(seed, count):
    rng = random.Random(seed)
    result = []
    for number in range(count):
        kind = ("random", "corner", "small", "mixed")[number % 4]
        result.append(([operand(rng, kind) for _ in range(4)], [operand(rng, kind) for _ in range(4)]))
    for a in (-32768, 32767):
        for b in (-32768, 32767):
            result.append(([a] * 4, [b] * 4))
    return result


def pack(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def expected(x, y):
    out_a = x[0] * y[0] + x[1] * y[1]
    out_b = x[2] * y[2] + x[3] * y[3]
    return out_a, out_b, out_a + out_b


# BUILD AND RUN

def build():
    os.makedirs(BUILD, exist_ok=True)
    shutil.rmtree(os.path.join(BUILD, "obj"), ignore_errors=True)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", "cmul_tb", "--Mdir", os.path.join(BUILD, "obj"),
               "-o", "cmul_sim", BENCH, *UNITS]
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(SIMULATOR):
        fail(f"Verilator build failed, see {BUILD}/build.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--corrupt", action="store_true", help="change one expected value by one")
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not arguments.no_build:
        build()
    if not os.path.exists(SIMULATOR):
        fail("simulator not built")

    cases = vectors(arguments.seed, arguments.count)
    vector_path = os.path.join(BUILD, "vectors.txt")
    log_path = os.path.join(BUILD, "cmul.log")
    with open(vector_path, "w") as file:
        for x, y in cases:
            file.write(f"{pack(x):016x} {pack(y):016x}\n")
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
    outputs = [tuple(int(field) for field in line.split()) for line in lines[:lines.index("E")]]
    if len(outputs) != len(cases):
        fail(f"{len(cases)} results expected, {len(outputs)} logged")

    wanted = [expected(x, y) for x, y in cases]
    if arguments.corrupt:
        out_a, out_b, out_s = wanted[len(wanted) // 2]
        wanted[len(wanted) // 2] = (out_a + 1, out_b, out_s)
    mismatches = [(number, want, got) for number, (want, got) in enumerate(zip(wanted, outputs)) if want != got]
    for number, want, got in mismatches[:5]:
        x, y = cases[number]
        print(f"cmul exact: vector {number} x {x} y {y}: expected (a, b, s) {want}, got {got}")
    verdict = "PASS" if not mismatches else "FAIL"
    print(f"cmul exact: {len(cases)} operand sets, {len(cases) - len(mismatches)} exact, {len(mismatches)} mismatched,"
          f" cmul exact: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
