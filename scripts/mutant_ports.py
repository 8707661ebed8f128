"""Runs sign-off's mutated bench with every output port traced each core cycle, once with no mutant and once for each
survivor, and reports which ports each survivor changes and by how much.

    python3 scripts/mutant_ports.py --mutants build/signoff/mut/mutants --out build/mutant_ports

The bench itself is not changed: a copy of tb/lrx_tb.sv gets a trace of the dut's ports, and it is built by the same
Verilator command line that sign-off used, with the copy in place of the bench.
"""
import argparse
import csv
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIELDS = ["time", "dm_valid", "dm_ready", "dm_data", "dm_last", "mac_sig_valid", "mac_sig_format", "mac_sig_ok",
          "mac_sig_escalated", "mac_lsig", "mac_siga", "rf_wake_req", "reg_ack", "reg_rdata", "scan_out", "frame"]

TRACE = """
  // PORT TRACE
  integer trace_file = 0;
  initial begin
    string trace_name;
    if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");
  end
  always @(posedge core_clk) if (trace_file != 0)
    $fwrite(trace_file, "%0t %b %b %h %b %b %b %b %b %h %h %b %b %h %b %0d\\n", $time, dm_valid, dm_ready, dm_data, dm_last,
      mac_sig_valid, mac_sig_format, mac_sig_ok, mac_sig_escalated, mac_lsig, mac_siga, rf_wake_req, reg_ack, reg_rdata,
      scan_out, current_frame());
  final if (trace_file != 0) $fclose(trace_file);
"""

FRAME_WORDS = 16

# dm_data fields: name, low bit, width, signed
BEAT = [("s0_i", 0, 12, True), ("s0_q", 12, 12, True), ("s0_gain", 24, 8, False),
        ("s1_i", 32, 12, True), ("s1_q", 44, 12, True), ("s1_gain", 56, 8, False)]


def field(word, low, width, signed):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def read_trace(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != len(FIELDS) or not parts[0].isdigit():
            raise ValueError(f"{path}:{number}: unparsed trace line")
        rows.append(parts)
    if not rows:
        raise ValueError(f"{path}: empty trace")
    return rows


def read_words(path):
    return [int(word, 16) for word in path.read_text().split() if not word.startswith("@")]


def frame_errors(case, rows):
    """Sum of squared I and Q errors against the case's expected bins, and their count, for each checked frame and
    stream, over the bins that the bench checks (a tolerance other than FF)."""
    frames = read_words(case / "frames.hex")
    bins = read_words(case / "bins.hex")
    tolerances = read_words(case / "tol.hex")
    beats = {}
    errors = {}
    for row in rows:
        if row[1] != "1" or row[2] != "1":
            continue
        frame = int(row[-1])
        if frame < 0 or "x" in row[3]:
            continue
        count = beats.get(frame, 0)
        beats[frame] = count + 1
        words = frames[frame * FRAME_WORDS:(frame + 1) * FRAME_WORDS]
        if not (words[1] >> 24) & 1 or count >= 256 * words[6]:
            continue
        line = (words[7] + count // 256) * 256 + count % 256
        actual, expected = int(row[3], 16), bins[line]
        for stream in range(2):
            if (tolerances[line] >> (8 * stream)) & 0xFF == 0xFF:
                continue
            total = errors.setdefault((frame, stream), [0.0, 0])
            for low in (0, 12):
                error = field(actual, 32 * stream + low, 12, True) - field(expected, 32 * stream + low, 12, True)
                total[0] += error * error
                total[1] += 1
    return {key: (value[0] / value[1]) ** 0.5 for key, value in errors.items() if value[1]}


def compare(clean, mutated):
    if len(clean) != len(mutated):
        return {"cycles": f"{len(clean)} against {len(mutated)}"}
    changed = {}
    largest = 0
    for left, right in zip(clean, mutated):
        if left == right:
            continue
        for name, a, b in zip(FIELDS[:-1], left, right):
            if a != b:
                changed[name] = changed.get(name, 0) + 1
        if left[3] != right[3] and "x" not in left[3] + right[3]:
            a, b = int(left[3], 16), int(right[3], 16)
            for _, low, width, signed in BEAT:
                largest = max(largest, abs(field(a, low, width, signed) - field(b, low, width, signed)))
    if "dm_data" in changed:
        changed["dm_data largest field change"] = largest
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, help="sign-off's mutants folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    mutants = Path(args.mutants).resolve()
    out = Path(args.out).resolve()
    root = Path(__file__).resolve().parent.parent

    try:
        with open(mutants / "mutants.csv") as table:
            survivors = [row["number"] for row in csv.DictReader(table) if row["verdict"] == "survived"]
        build_command = (mutants / "bench0" / "build.log.cmd").read_text().strip()
        run_commands = sorted((mutants / "bench0").glob("test=*.log.cmd"))
        run_commands = [path for path in run_commands if ".again." not in path.name]
    except (OSError, KeyError) as error:
        sys.exit(f"mutant_ports: {error}")
    if not survivors or not run_commands:
        sys.exit(f"mutant_ports: no survivors or no bench runs in {mutants}")

    # BENCH WITH PORT TRACE
    out.mkdir(parents=True, exist_ok=True)
    bench = (root / "tb" / "lrx_tb.sv").read_text()
    ending = bench.rstrip().rfind("endmodule")
    if ending < 0:
        sys.exit("mutant_ports: no endmodule in tb/lrx_tb.sv")
    (out / "lrx_tb.sv").write_text(bench[:ending] + TRACE + bench[ending:])
    words = shlex.split(build_command.split("&&", 1)[1])
    words = [str(out / "lrx_tb.sv") if word.endswith("tb/lrx_tb.sv") else word for word in words]
    words[words.index("--Mdir") + 1] = str(out / "obj")
    for command in (words, ["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{args.jobs}",
                            "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]):
        result = subprocess.run(command, cwd=root, capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"mutant_ports: build failed\n{result.stderr[-2000:]}")

    # RUNS
    jobs = []
    for path in run_commands:
        line = path.read_text().strip()
        plusargs = [word for word in shlex.split(line) if word.startswith("+") and "signoff_mutant" not in word]
        test = re.sub(r"\.log\.cmd$", "", path.name)
        for mutant in ["none"] + survivors:
            extra = [] if mutant == "none" else [f"+signoff_mutant={mutant}"]
            trace = out / f"{test}.{mutant}.trace"
            jobs.append((test, mutant, [str(out / "obj" / "bench")] + plusargs + extra + [f"+trace={trace}"]))

    def run(job):
        test, mutant, command = job
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
        return test, mutant, result.stdout

    with ThreadPoolExecutor(args.jobs) as pool:
        outputs = {(test, mutant): text for test, mutant, text in pool.map(run, jobs)}

    # COMPARISON
    failed = False
    tests = sorted({test for test, _ in outputs})
    print(f"{'run':<22} {'mutant':>6}  ports that differ from the run with no mutant (cycles)")
    for test in tests:
        if "BENCH PASS" not in outputs[(test, "none")]:
            print(f"{test}: the run with no mutant did not pass")
            failed = True
            continue
        try:
            clean = read_trace(out / f"{test}.none.trace")
            for mutant in survivors:
                mutated = read_trace(out / f"{test}.{mutant}.trace")
                changed = compare(clean, mutated)
                verdict = "BENCH PASS" if "BENCH PASS" in outputs[(test, mutant)] else "fails"
                listed = ", ".join(f"{name} {count}" for name, count in changed.items()) or "none"
                if "dm_data" in changed:
                    case = root / "tests" / "cases" / test.split("=", 1)[1]
                    before, after = frame_errors(case, clean), frame_errors(case, mutated)
                    moved = [(after[key] - before[key], key) for key in before if key in after and before[key] > 0]
                    if moved:
                        spread = [before[key] for _, key in moved]
                        lowest, highest = min(moved), max(moved)
                        listed += (f"; checked frames' RMS error against the model moves {lowest[0]:+.2f} to"
                                   f" {highest[0]:+.2f} LSB, from {min(spread):.2f} to"
                                   f" {max(spread):.2f} LSB RMS with no mutant")
                print(f"{test:<22} {mutant:>6}  {listed} ({verdict})")
        except (OSError, ValueError) as error:
            print(f"mutant_ports: {error}")
            failed = True
    if failed:
        print("mutant ports: FAIL")
        sys.exit(1)
    print("mutant ports: done")


if __name__ == "__main__":
    main()
