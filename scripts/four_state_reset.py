#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = os.path.join(ROOT, "scripts/four_state_reset_tb.sv")
BENCH_TOP = "four_state_reset_tb"
MAX_REWRITES = 20


def fail(message):
    print(f"four-state: {message}")
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def relative(path):
    return os.path.relpath(path, ROOT)


# ICARUS REWRITES
# Icarus rejects a few SystemVerilog forms that other tools accept. Each rejected line is rewritten into an equivalent
# form in a copy under the build folder, so that the rest of the design is still simulated; the check fails all the
# same, because the RTL as written cannot be simulated by Icarus.

def rewrite_sign_tables(text):
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{([^}]*)\};")
    names = []

    def packed(match):
        name, size = match.group(1), int(match.group(2))
        values = [int(value) for value in match.group(3).replace("\n", " ").split(",")]
        if len(values) != size or not set(values) <= {1, -1}:
            return match.group(0)
        names.append(name)
        bits = "".join("1" if value < 0 else "0" for value in reversed(values))
        # Line count kept, so that Icarus messages on the copy give the lines of the original
        return f"localparam logic [{size - 1}:0] {name}_NEGATIVE = {size}'b{bits};" + "\n" * match.group(0).count("\n")

    text = pattern.sub(packed, text)
    for name in names:
        text = re.sub(rf"\b{name}\[([^\]]+)\]", rf"({name}_NEGATIVE[\1] ? -1 : 1)", text)
    return text, names


def rewrite_line(lines, number, message):
    line = lines[number - 1]

    # Whole unpacked array copied in one assignment
    match = re.search(r"variable '(\w+)' doesn't match the context type", message)
    if match:
        found = re.match(rf"^(\s*)(\w+)\s*<=\s*{match.group(1)}\s*;\s*$", line)
        if found:
            indent, target = found.group(1), found.group(2)
            source = match.group(1)
            lines[number - 1] = f"{indent}foreach ({target}[element]) {target}[element] <= {source}[element];\n"
            return "whole unpacked array assignment, copied element by element"

    # Enumerated variable assigned a conditional of its own constants
    if "requires an explicit cast" in message:
        found = re.match(r"^(.*?\b)(\w+)\s*<=\s*([^;]+);\s*$", line)
        if found:
            declaration = re.compile(rf"^\s*(\w+_t)\s+{found.group(2)}\s*;", re.M)
            typed = declaration.search("".join(lines))
            if typed:
                lines[number - 1] = f"{found.group(1)}{found.group(2)} <= {typed.group(1)}'({found.group(3)});\n"
                return f"enumerated assignment, cast to {typed.group(1)}"
    return None


def compile_design(sources, extra_tops, output, log):
    command = ["iverilog", "-g2012", "-o", output, "-s", BENCH_TOP]
    for top in extra_tops:
        command += ["-s", top]
    command += sources
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of lrx_top with Icarus Verilog")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/fourstate"))
    parser.add_argument("--inject", action="append", default=[],
                        help="extra top-level module file compiled beside the bench (to show the check failing)")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    args = parser.parse_args()

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    macros = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    if len(macros) != len(design["macros"]):
        fail(f"{len(macros)} macro models in tb/macros, {len(design['macros'])} macros in design.json")
    for path in rtl + [BENCH, CELL_MODELS] + args.inject:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    extra_tops = []
    for path in args.inject:
        with open(path) as handle:
            extra_tops += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    rewritten_dir = os.path.join(args.work, "rewritten")
    shutil.rmtree(rewritten_dir, ignore_errors=True)
    os.makedirs(rewritten_dir)

    # ELABORATION
    # The bench comes first so that its time scale also applies to the RTL, which has none.
    rewrites = []
    origin = {}
    output = os.path.join(args.work, "four_state_reset.vvp")
    log = os.path.join(args.work, "iverilog.log")
    for attempt in range(MAX_REWRITES + 1):
        sources = [BENCH] + rtl + macros + [CELL_MODELS] + args.inject
        code, messages = compile_design(sources, extra_tops, output, log)
        if code == 0:
            break

        pending = {}
        for message in messages:
            found = re.match(r"^(\S+?):(\d+): (error|sorry): (.*)$", message)
            if found and found.group(1) in rtl:
                if found.group(3) == "sorry" and "unpacked array parameters" not in found.group(4):
                    continue
                pending.setdefault(found.group(1), []).append((int(found.group(2)), found.group(4)))
        if not pending or attempt == MAX_REWRITES:
            print("\n".join(line for line in messages if "ifnone with an edge" not in line)[-6000:])
            fail(f"Icarus cannot elaborate the design (log {log})")

        for path, errors in pending.items():
            index = rtl.index(path)
            name = origin.get(path, relative(path))
            with open(path) as handle:
                text = handle.read()
            tables_rejected = sorted({line for line, message in errors if "unpacked array parameters" in message})
            if tables_rejected:
                text, tables = rewrite_sign_tables(text)
                if not tables:
                    fail(f"no rewrite known for {name} line {tables_rejected[0]} (unpacked array parameter)")
                rewrites.append((name, tables_rejected, "unpacked array parameters",
                                 f"tables {', '.join(tables)} as packed sign vectors"))
            lines = text.splitlines(keepends=True)
            for line, message in sorted(set(errors)):
                if "unpacked array parameters" in message:
                    continue
                action = rewrite_line(lines, line, message)
                if action is None:
                    print(f"{name}:{line}: {message}")
                    print(f"    {lines[line - 1].strip()}")
                    fail(f"no rewrite known for {name} line {line}")
                rewrites.append((name, [line], message, action))
            copy = os.path.join(rewritten_dir, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write("".join(lines))
            rtl[index] = copy
            origin[copy] = name

    sorry = sum(1 for line in messages if "sorry:" in line)
    print(f"four-state: elaborated with {sorry} Icarus 'sorry' notes (log {log})")
    for name, lines, message, action in rewrites:
        print(f"four-state: {name} line {', '.join(map(str, lines))} rejected by Icarus ({message}); "
              f"simulated as {action}")

    # SIMULATION
    sim_log = os.path.join(args.work, "sim.log")
    try:
        with open(sim_log, "w") as handle:
            result = subprocess.run(["vvp", "-n", output], cwd=args.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s (log {sim_log})")
    with open(sim_log) as handle:
        report = handle.read().splitlines()
    print("\n".join(line for line in report if line.startswith(("four-state", "FOUR-STATE"))))

    # VERDICT
    if result.returncode != 0:
        fail(f"vvp stopped with exit code {result.returncode} (log {sim_log})")
    reasons = []
    if "FOUR-STATE BENCH PASS" not in report:
        findings = [line for line in report if line.startswith("FOUR-STATE BENCH FAIL")]
        if not findings:
            fail(f"no verdict from the bench (log {sim_log})")
        reasons.append("unknown or wrong after reset: " + findings[0].split(":", 1)[1].strip())
    if rewrites:
        lines = sum(len(entry[1]) for entry in rewrites)
        reasons.append(f"Icarus rejects {lines} RTL lines in {len({entry[0] for entry in rewrites})} files as written")
    if reasons:
        fail(" and ".join(reasons))
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    main()
