#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600
RUN_JOBS = 4

ICG_MODEL = """module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class BenchFailure(Exception):
    pass


def step(command, log_path, what, cwd=None):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise BenchFailure("%s timed out after %d s (%s)" % (what, BUILD_TIMEOUT_S, log_path))
    if status != 0:
        raise BenchFailure("%s exited with %d (%s)" % (what, status, log_path))


# BUILD
def build(out, cmuls):
    models = os.path.join(out, "models.sv")
    with open(models, "w") as handle:
        for name in sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv"))):
            handle.write('`include "%s"\n' % name)
        handle.write(ICG_MODEL)
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    if not sources:
        raise BenchFailure("no RTL sources in rtl/")

    # The bench instantiates the block with its defaults, so a copy of the top takes the multiplier count as default
    top = os.path.join(ROOT, "rtl", "lrx_top.sv")
    with open(top) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter int COMB_CMULS = \d+", "parameter int COMB_CMULS = %d" % cmuls, text)
    if count != 1:
        raise BenchFailure("COMB_CMULS default found %d times in rtl/lrx_top.sv, expected once" % count)
    top_copy = os.path.join(out, "lrx_top.sv")
    with open(top_copy, "w") as handle:
        handle.write(text)
    sources = [top_copy if source == top else source for source in sources]
    obj = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "lrx_tb",
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(ROOT, "tb"), models]
    command += sources + [os.path.join(ROOT, "tb", "lrx_tb.sv")]
    step(command, os.path.join(out, "verilate.log"), "verilator")
    step(["make", "-C", obj, "-f", "Vbench.mk", "-j", "2", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
         os.path.join(out, "make.log"), "bench build")
    return os.path.join(obj, "bench")


# RUNS
# A run passes only with exit 0 and BENCH PASS. The runs read tests/cases from the checkout.
def finish(name, process, log, started):
    log.close()
    with open(log.name) as handle:
        lines = handle.read().splitlines()
    status = process.returncode
    verdict = [line for line in lines if line.startswith("BENCH")]
    figures = [line for line in lines if line.startswith("FIGURE")]
    passed = status == 0 and "BENCH PASS" in lines
    print("%s %s, exit %s, %.0f s%s" % (name, "PASS" if passed else "FAIL", status, time.time() - started,
                                        "".join(", " + figure for figure in figures)))
    if not passed:
        print("  %s (%s)" % (verdict[-1] if verdict else "no bench verdict", log.name))
    return passed


def run_all(bench, out, names):
    waiting = list(names)
    running = {}
    failures = []
    while waiting or running:
        while waiting and len(running) < RUN_JOBS:
            name = waiting.pop(0)
            log = open(os.path.join(out, name + ".log"), "w")
            command = [bench, "+verilator+seed+1", "+test=" + name, "+period_ns=0.8928"]
            process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, log, time.time())
        time.sleep(0.5)
        for name, (process, log, started) in list(running.items()):
            if process.poll() is None and time.time() - started > RUN_TIMEOUT_S:
                process.kill()
                process.wait()
                print("%s FAIL, timed out after %d s" % (name, RUN_TIMEOUT_S))
                log.close()
                failures.append(name)
                del running[name]
            elif process.poll() is not None:
                if not finish(name, process, log, started):
                    failures.append(name)
                del running[name]
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cmuls", type=int, required=True, help="COMB_CMULS of the block")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("runs", nargs="+", help="bench runs, as in +test=")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    try:
        failures = run_all(build(out, options.cmuls), out, options.runs)
    except BenchFailure as failure:
        print("FAIL %s" % failure)
        failures = ["build"]
    print("BENCH COMB_CMULS=%d %s in %.0f s" % (options.cmuls, "FAIL" if failures else "PASS", time.time() - started))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
