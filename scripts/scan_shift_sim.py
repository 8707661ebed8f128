#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CHAINS = 8
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAILED")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with exit code {result.returncode} (log {log})")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 9 and current is None:
                current = int(fields[1])
                chains[current] = {"domain": fields[2], "length": int(fields[6]), "parity": int(fields[8]), "flops": 0}
            elif fields[0] == "flop" and len(fields) == 5 and current is not None:
                chains[current]["flops"] += 1
            elif fields[0] == "end" and current is not None:
                current = None
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if current is not None:
        fail(f"{path}: chain {current} has no end line")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} found, {CHAINS} expected")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"] or chain["length"] == 0:
            fail(f"{path}: chain {index} lists {chain['flops']} flops for length {chain['length']}")
        if chain["parity"] != chain["length"] % 2:
            fail(f"{path}: chain {index} parity {chain['parity']} does not follow from {chain['length']} inverting stages")
    return chains


def cell_models(work):
    # Functions from the slow-corner Liberty; the clock gate's state table has no Liberty function, so it is written here
    libraries = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path]
    if len(libraries) != 15:
        fail(f"{len(libraries)} standard-cell Liberty files found in {LIB_DIR}, 15 expected")
    models = os.path.join(work, "asap7_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))

    gates = os.path.join(work, "asap7_icg.v")
    with open(gates, "w") as handle:
        for path in libraries:
            if "_SEQ_" not in path:
                continue
            with open(path) as lib:
                names = re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", lib.read())
            for name in names:
                handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enabled;\n"
                             "  always @(CLK or ENA or SE)\n"
                             "    if (!CLK) enabled = ENA | SE;\n"
                             "  assign GCLK = CLK & enabled;\n"
                             "endmodule\n")
    return [models, gates]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every lrx_top chain at 100 MHz")
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb) written by the flow")
    parser.add_argument("--chains", required=True, help="chain description written by the scan stitch")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/sim"))
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    for tool in ("yosys", "verilator") + (("openroad",) if args.netlist.endswith(".odb") else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    for index, chain in sorted(chains.items()):
        print(f"scan shift: chain {index} on {chain['domain']}, {chain['length']} flops, parity {chain['parity']}")

    netlist = args.netlist
    if netlist.endswith(".odb"):
        netlist = os.path.join(args.work, "lrx_top_scan.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(args.netlist)}\n")
            handle.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {netlist}\n")
        run(["openroad", "-no_init", "-exit", "-threads", "4", script], os.path.join(args.work, "write_netlist.log"))

    sources = cell_models(args.work)
    sources += sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    sources += [os.path.abspath(netlist), os.path.join(ROOT, "scripts/scan_shift_tb.sv")]

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Mdir", build,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
         "-CFLAGS", "-O1"] + sources, os.path.join(args.work, "verilator.log"))

    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs += [f"+length{index}={chain['length']}", f"+parity{index}={chain['parity']}"]
    log = os.path.join(args.work, "shift.log")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(build, "Vscan_shift_tb")] + plusargs,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        output = handle.read()
    print("\n".join(line for line in output.splitlines() if "scan shift" in line or "SCAN SHIFT" in line))
    passes = len(re.findall(r"bits wrong: PASS", output))
    if result.returncode != 0 or "SCAN SHIFT PASSED" not in output or passes != CHAINS:
        fail(f"{passes} of {CHAINS} chains passed (log {log})")


if __name__ == "__main__":
    main()
