#!/usr/bin/env python3

import argparse
import os
import random
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
from exact import nco  # noqa: E402

BUILD = os.path.join(ROOT, "build", "exact", "nco")
BENCH = os.path.join(ROOT, "tests/exact/nco_tb.sv")
UNIT = os.path.join(ROOT, "rtl/lrx_nco.sv")
SIMULATOR = os.path.join(BUILD, "obj/nco_sim")
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
]
SIMULATION_TIMEOUT = 600
LATENCY = 15       # pop cycle to the cycle in which out_valid is high
DROP_CYCLES = 14   # pops in the cycles just before a clear never reach the output
TAIL_CYCLES = 40   # the bench's run-out after its last scheduled cycle

KIND_CLEAR = 0
KIND_COARSE = 1
KIND_FINE = 2
KIND_OPEN = 3


def fail(message):
    print(f"nco exact: {message}")
    print("nco exact: FAIL")
    sys.exit(1)


# SAMPLE WORDS

def word(sample_i, sample_q):
    return ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF)


def words(rng, count, kind):
    corners = [2047, -2048, -2047, 2046, 0, 1, -1]
    result = []
    for _ in range(count):
        if kind == "random":
            result.append(rng.getrandbits(24))
        elif kind == "full":
            result.append(word(rng.choice(corners), rng.choice(corners)))
        elif kind == "small":
            result.append(word(rng.randint(-8, 8), rng.randint(-8, 8)))
        else:
            result.append(rng.choice([rng.getrandbits(24), word(rng.choice(corners), rng.choice(corners))]))
    return result


# SCHEDULES

class Run:
    def __init__(self, name):
        self.name = name
        self.a_samples = []   # (cycle, word)
        self.b_samples = []   # (cycle, word), offered until popped
        self.controls = []    # (cycle, length, kind, value, index)

    def control(self, cycle, kind, value=0, index=0, length=1):
        self.controls.append((cycle, length, kind, value & 0xFFFF, index & 0xFFFF))


def sample_cycles(rng, count, start, jitter, bursts=0):
    cycles = []
    cycle = start
    burst_left = 0
    for _ in range(count):
        cycles.append(cycle)
        if burst_left == 0 and bursts and rng.random() < bursts:
            burst_left = rng.randint(2, 16)
        if burst_left:
            burst_left -= 1
            cycle += 1
        else:
            cycle += max(1, 14 + rng.randint(-jitter, jitter))
    return cycles


def build_run(rng, name, count, kind="random", coarse=(0, 0, 1), fine=None, chain_b=None, clears=(),
              bursts=0, jitter=2, extra=()):
    """Events are given as (angle, pop, delay) for coarse and (angle, index, pop, delay) for fine. Each is raised
    delay cycles after the cycle of chain A pop number pop - 1, so that it counts pop pops, and delay 0 puts it in
    that pop's cycle. chain_b is (offset, opening) with opening None, ("pulse", pop, delay) or
    ("held", pop, delay, length)."""
    run = Run(name)
    run.control(0, KIND_CLEAR)
    a_cycles = sample_cycles(rng, count, rng.randint(2, 20), jitter, bursts)
    run.a_samples = list(zip(a_cycles, words(rng, count, kind)))

    def event_cycle(pop, delay):
        return (a_cycles[pop - 1] if pop > 0 else 1) + delay

    if coarse is not None:
        angle, pop, delay = coarse
        run.control(event_cycle(pop, delay), KIND_COARSE, angle)
    if fine is not None:
        angle, index, pop, delay = fine
        run.control(event_cycle(pop, delay), KIND_FINE, angle, index)
    if chain_b is not None:
        offset, opening = chain_b
        b_cycles = []
        previous = 0
        for cycle in a_cycles:
            previous = max(previous, cycle + offset + rng.randint(-1, 1), 1)
            b_cycles.append(previous)
        run.b_samples = list(zip(b_cycles, words(rng, count, kind)))
        if opening is not None and opening[0] == "pulse":
            run.control(event_cycle(opening[1], opening[2]), KIND_OPEN)
        elif opening is not None:
            run.control(event_cycle(opening[1], opening[2]), KIND_OPEN, length=opening[3])
    for pop, delay in clears:
        run.control(event_cycle(pop, delay), KIND_CLEAR)
    for pop, delay, kind_extra, value, index in extra:
        run.control(event_cycle(pop, delay), kind_extra, value, index)
    return run


def vectors(seed):
    rng = random.Random(seed)
    runs = []

    def add(name, *args, **kwargs):
        runs.append(build_run(rng, name, *args, **kwargs))

    def angle():
        return rng.choice([rng.randint(-32768, 32767), rng.randint(-64, 64), rng.randint(-4000, 4000)])

    # Zero, small, large and negative coarse angles
    add("zero angle", 1500, coarse=(0, 100, 3))
    add("no coarse event", 800, coarse=None)
    for value in (1, -1, 3, -17, 100, -1000, 12345, -12345, 16384, -16384, 32767, -32768):
        add(f"coarse {value}", 1200, coarse=(value, rng.randint(0, 200), rng.randint(0, 13)))
    for value in (0, 5, -4321, 32767, -32768, 8192):
        add(f"full scale, coarse {value}", 1500, kind="full", coarse=(value, rng.randint(0, 50), rng.randint(0, 13)))
    add("small samples", 1000, kind="small", coarse=(angle(), 10, 0))

    # Coarse timing
    add("coarse before the first pop", 600, coarse=(2000, 0, 0))
    add("coarse in a pop cycle", 600, coarse=(-3000, 57, 0))
    add("coarse a cycle after a pop", 600, coarse=(-3000, 57, 1))
    add("coarse twice", 900, coarse=(2500, 40, 0), extra=[(300, 5, KIND_COARSE, -700, 0)])

    # Fine corrections
    for _ in range(8):
        fine_after = rng.randint(50, 600)
        fine_index = fine_after + rng.choice([0, 1, rng.randint(2, 700)])
        add("fine ahead", 2000, kind="mixed", coarse=(angle(), rng.randint(0, 60), rng.randint(0, 13)),
            fine=(angle(), fine_index, fine_after, rng.randint(0, 13)))
    add("fine late", 1500, coarse=(1234, 30, 2), fine=(-321, 100, 400, 6))
    add("fine index one behind", 1500, coarse=(-999, 30, 0), fine=(77, 399, 400, 0))
    add("fine index past half range", 1500, coarse=(4000, 30, 2), fine=(500, 400 + 40000, 400, 3))
    add("fine index just inside half range", 1500, coarse=(4000, 30, 2), fine=(500, 400 + 32767, 400, 3))
    add("fine extreme positive", 1500, kind="full", coarse=(32767, 20, 1), fine=(32767, 700, 300, 4))
    add("fine extreme negative", 1500, kind="full", coarse=(-32768, 20, 1), fine=(-32768, 700, 300, 4))
    add("fine before coarse", 1500, coarse=(6000, 500, 1), fine=(-50, 200, 100, 1))
    add("coarse in the fine pop cycle", 1500, coarse=(3000, 20, 0), fine=(-200, 800, 500, 0),
        extra=[(801, 0, KIND_COARSE, 3100, 0)])
    add("coarse just before the fine pop", 1500, coarse=(3000, 20, 0), fine=(-200, 800, 500, 0),
        extra=[(800, 3, KIND_COARSE, 3100, 0)])
    add("second fine in the fine pop cycle", 1500, coarse=(3000, 20, 0), fine=(-200, 800, 500, 0),
        extra=[(801, 0, KIND_FINE, 911, 1200)])
    add("second fine after the first", 1500, coarse=(3000, 20, 0), fine=(-200, 800, 500, 0),
        extra=[(900, 2, KIND_FINE, 911, 1200)])

    # Chain B
    for offset in (0, 1, 7, 13):
        add(f"chain B closed, offset {offset}", 1500, coarse=(angle(), 60, rng.randint(0, 13)),
            fine=(angle(), 700, 400, 2), chain_b=(offset, None))
    for offset in (0, 5, 7):
        add(f"chain B opened after fine, offset {offset}", 2000, coarse=(angle(), 60, 1),
            fine=(angle(), 700, 400, 2), chain_b=(offset, ("pulse", 1000, rng.randint(0, 13))))
    add("chain B opened in an A pop cycle", 1500, coarse=(-2222, 60, 1), fine=(-15, 700, 400, 2),
        chain_b=(6, ("pulse", 901, 0)))
    add("chain B opened in a B pop cycle", 1500, coarse=(-2222, 60, 1), fine=(-15, 700, 400, 2),
        chain_b=(6, ("pulse", 900, 6)))
    add("chain B opened before coarse", 1500, coarse=(5000, 300, 1), fine=(40, 800, 500, 2),
        chain_b=(3, ("pulse", 100, 4)))
    add("chain B opened at the fine index", 1500, coarse=(5000, 30, 1), fine=(40, 800, 500, 2),
        chain_b=(3, ("pulse", 800, 2)))
    add("chain B held open", 1500, coarse=(-7000, 30, 1), fine=(-333, 600, 300, 2),
        chain_b=(9, ("held", 500, 0, 3000)))
    add("chain B with bursts", 2000, kind="mixed", bursts=0.02, coarse=(angle(), 60, 0), fine=(angle(), 900, 500, 0),
        chain_b=(4, ("pulse", 1200, 3)))

    # Clears within a run
    add("clear mid-run", 2000, coarse=(2345, 40, 2), fine=(60, 700, 300, 1), chain_b=(5, ("pulse", 400, 1)),
        clears=[(1000, rng.randint(0, 13))], extra=[(1100, 4, KIND_COARSE, -5432, 0), (1300, 3, KIND_FINE, -90, 400)])
    add("three segments", 2400, kind="mixed", coarse=(angle(), 10, 0), clears=[(800, 0), (1600, 7)],
        extra=[(850, 1, KIND_COARSE, angle(), 0), (1650, 0, KIND_COARSE, angle(), 0),
               (1700, 3, KIND_FINE, angle(), 200)])
    add("clear in a pop cycle", 1500, coarse=(-100, 10, 0), clears=[(700, 0)], extra=[(750, 0, KIND_COARSE, 99, 0)])

    # Bursts and random runs
    add("bursts", 3000, kind="mixed", bursts=0.03, coarse=(angle(), 40, 0), fine=(angle(), 1000, 900, 0))
    for _ in range(12):
        fine_after = rng.randint(0, 1500)
        add("random", 2500, kind="mixed", jitter=rng.randint(0, 3),
            coarse=(angle(), rng.randint(0, 300), rng.randint(0, 13)),
            fine=(angle(), rng.randint(0, 2500), fine_after, rng.randint(0, 13)),
            chain_b=rng.choice([None, (rng.randint(0, 13), None),
                                (rng.randint(0, 13), ("pulse", rng.randint(1, 2400), rng.randint(0, 13)))]))

    # Index wrap
    add("index wrap", 70000, coarse=(-1500, 100, 2), fine=(25, 65600, 60000, 5), jitter=1)
    return runs


def write_schedule(run, path):
    with open(path, "w") as file:
        file.write(f"{len(run.a_samples)} {len(run.b_samples)} {len(run.controls)}\n")
        for cycle, value in run.a_samples:
            file.write(f"{cycle} {value:06x}\n")
        for cycle, value in run.b_samples:
            file.write(f"{cycle} {value:06x}\n")
        for control in run.controls:
            file.write(" ".join(str(field) for field in control) + "\n")


# EXPECTED TRACE
# The arbitration and the schedule give the pops of every cycle. The trace is built here and compared with the
# bench's log, rather than taken from it.

def schedule_trace(run):
    a_by_cycle = dict(run.a_samples)
    end = max([cycle for cycle, _ in run.a_samples + run.b_samples]
              + [cycle + length for cycle, length, _, _, _ in run.controls]) + TAIL_CYCLES
    b_next = 0
    trace = []
    for cycle in range(end + 1):
        controls = {KIND_CLEAR: None, KIND_COARSE: None, KIND_FINE: None, KIND_OPEN: None}
        for start, length, kind, value, index in run.controls:
            if start <= cycle < start + length:
                controls[kind] = (value, index)
        a_word = a_by_cycle.get(cycle)
        b_word = None
        if a_word is None and b_next < len(run.b_samples) and run.b_samples[b_next][0] <= cycle:
            b_word = run.b_samples[b_next][1]
            b_next += 1
        trace.append((cycle, controls, a_word, b_word))
    return trace


def expected_outputs(run, log_events):
    """Returns the expected (cycle, chain, index, i, q) list and the number of chain A samples checked with
    phases()."""
    trace = schedule_trace(run)

    # Segments
    segments = []
    for cycle, controls, a_word, b_word in trace:
        if controls[KIND_CLEAR] is not None:
            segments.append({"clear": cycle, "cycles": [], "pops": []})
            continue
        if not segments:
            continue
        fine = controls[KIND_FINE]
        coarse = controls[KIND_COARSE]
        record = (a_word is not None, b_word is not None, controls[KIND_OPEN] is not None,
                  None if coarse is None else coarse[0], fine)
        if any(record[:3]) or coarse is not None or fine is not None:
            segments[-1]["cycles"].append(record)
        if a_word is not None:
            segments[-1]["pops"].append((cycle, 0, a_word))
        elif b_word is not None:
            segments[-1]["pops"].append((cycle, 1, b_word))

    # Pop counts at the events, as the bench logged them
    counts = {}
    for kind, cycle, fields in log_events:
        if kind in "CF":
            counts[(kind, cycle)] = fields[0]

    expected = []
    closed_form = 0
    for number, segment in enumerate(segments):
        end = segments[number + 1]["clear"] if number + 1 < len(segments) else None
        timed = nco.segment(segment["cycles"])
        if len(timed) != len(segment["pops"]):
            raise RuntimeError("model and schedule disagree on the pops")

        # Chain A by the closed form where a segment has one coarse and at most one fine event
        a_phases = [phase for chain, _, phase in timed if chain == 0]
        coarse_events = [(cycle, controls[KIND_COARSE][0]) for cycle, controls, _, _ in trace
                         if controls[KIND_COARSE] is not None and segment["clear"] < cycle
                         and (end is None or cycle < end)]
        fine_events = [(cycle, controls[KIND_FINE]) for cycle, controls, _, _ in trace
                       if controls[KIND_FINE] is not None and segment["clear"] < cycle
                       and (end is None or cycle < end)]
        if len(coarse_events) <= 1 and len(fine_events) <= 1:
            coarse_after, coarse_angle = None, 0
            if coarse_events:
                coarse_after = counts[("C", coarse_events[0][0])]
                coarse_angle = coarse_events[0][1]
            fine = None
            if fine_events:
                cycle, (fine_angle, fine_index) = fine_events[0]
                fine = (fine_angle, fine_index, counts[("F", cycle)])
            closed = nco.phases(len(a_phases), coarse_after, coarse_angle, fine)
            if closed != a_phases:
                raise RuntimeError(f"phases() and segment() disagree in segment {number}")
        else:
            closed = None

        for (cycle, chain, value), (_, index, phase) in zip(segment["pops"], timed):
            if end is not None and cycle >= end - DROP_CYCLES:
                continue
            out_i, out_q = nco.rotate(value, phase)
            expected.append((cycle + LATENCY, chain, index & 0xFFFF, out_i, out_q))
            if chain == 0 and closed is not None:
                closed_form += 1
    return expected, closed_form, trace


# LOG

def read_log(path):
    events = []
    outputs = []
    finished = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "Y":
                    outputs.append(tuple(int(field) for field in fields[1:6]))
                    if len(fields) != 6:
                        raise ValueError
                elif kind in "AB":
                    events.append((kind, int(fields[1]), [int(fields[2], 16)]))
                elif kind in "XOCF":
                    events.append((kind, int(fields[1]), [int(field) for field in fields[2:]]))
                elif kind == "E":
                    finished = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise RuntimeError(f"unparsed log line: {line.strip()}")
    if not finished:
        raise RuntimeError("log ends before the end of the run")
    return events, outputs


def check_events(trace, events):
    """The bench's pops and controls against the schedule's own trace."""
    wanted = []
    for cycle, controls, a_word, b_word in trace:
        if controls[KIND_CLEAR] is not None:
            wanted.append(("X", cycle))
        if controls[KIND_OPEN] is not None:
            wanted.append(("O", cycle))
        if a_word is not None:
            wanted.append(("A", cycle, a_word))
        if b_word is not None:
            wanted.append(("B", cycle, b_word))
        if controls[KIND_COARSE] is not None:
            wanted.append(("C", cycle))
        if controls[KIND_FINE] is not None:
            wanted.append(("F", cycle))
    seen = []
    for kind, cycle, fields in events:
        seen.append((kind, cycle, fields[0]) if kind in "AB" else (kind, cycle))
    for position, (want, got) in enumerate(zip(wanted, seen)):
        if want != got:
            return f"event {position}: expected {want}, logged {got}"
    if len(wanted) != len(seen):
        return f"{len(wanted)} events expected, {len(seen)} logged"
    return None


# BUILD AND RUN

def build():
    os.makedirs(BUILD, exist_ok=True)
    shutil.rmtree(os.path.join(BUILD, "obj"), ignore_errors=True)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", "nco_tb", "--Mdir", os.path.join(BUILD, "obj"),
               "-o", "nco_sim", BENCH, UNIT]
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(SIMULATOR):
        fail(f"Verilator build failed, see {BUILD}/build.log")


def simulate(number, run):
    schedule = os.path.join(BUILD, f"run{number:03d}.schedule")
    log = os.path.join(BUILD, f"run{number:03d}.log")
    write_schedule(run, schedule)
    if os.path.exists(log):
        os.remove(log)
    try:
        result = subprocess.run([SIMULATOR, f"+schedule={schedule}", f"+log={log}"], capture_output=True, text=True,
                                timeout=SIMULATION_TIMEOUT, cwd=BUILD)
    except subprocess.TimeoutExpired:
        return f"time-out after {SIMULATION_TIMEOUT} s"
    if result.returncode != 0:
        return f"simulator exit {result.returncode}: {result.stderr.strip()[-300:]}"
    return None


# COMPARISON

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected value")
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not arguments.no_build:
        build()
    if not os.path.exists(SIMULATOR):
        fail("simulator not built")

    runs = vectors(arguments.seed)
    with ThreadPoolExecutor(max_workers=4) as pool:
        errors = list(pool.map(lambda item: simulate(*item), enumerate(runs)))

    totals = {"outputs": 0, "chain_a": 0, "chain_b": 0, "matched": 0, "closed_form": 0}
    problems = []
    mismatches = 0
    corrupted = False
    for number, (run, error) in enumerate(zip(runs, errors)):
        label = f"run {number} ({run.name})"
        if error is not None:
            problems.append(f"{label}: {error}")
            continue
        try:
            events, outputs = read_log(os.path.join(BUILD, f"run{number:03d}.log"))
            expected, closed_form, trace = expected_outputs(run, events)
        except (OSError, RuntimeError, KeyError) as exception:
            problems.append(f"{label}: {exception}")
            continue
        event_error = check_events(trace, events)
        if event_error is not None:
            problems.append(f"{label}: {event_error}")

        if arguments.corrupt and not corrupted and expected:
            cycle, chain, index, out_i, out_q = expected[len(expected) // 2]
            expected[len(expected) // 2] = (cycle, chain, index, nco.signed(out_i ^ 1, 16), out_q)
            corrupted = True

        totals["outputs"] += len(expected)
        totals["chain_a"] += sum(1 for item in expected if item[1] == 0)
        totals["chain_b"] += sum(1 for item in expected if item[1] == 1)
        totals["closed_form"] += closed_form
        for position, (want, got) in enumerate(zip(expected, outputs)):
            if want == got:
                totals["matched"] += 1
            else:
                mismatches += 1
                if mismatches <= 5:
                    problems.append(f"{label} output {position}: expected (cycle, chain, index, i, q) {want}, "
                                    f"got {got}")
        if len(outputs) < len(expected):
            problems.append(f"{label}: {len(expected) - len(outputs)} outputs missing")
        if len(outputs) > len(expected):
            problems.append(f"{label}: {len(outputs) - len(expected)} unexpected outputs")

    for problem in problems[:12]:
        print(f"nco exact: {problem}")
    verdict = "PASS" if not problems and totals["matched"] == totals["outputs"] > 0 else "FAIL"
    print(f"nco exact: {len(runs)} runs, {totals['outputs']} outputs ({totals['chain_a']} chain A, of which "
          f"{totals['closed_form']} phased by phases(), {totals['chain_b']} chain B), {totals['matched']} exact, "
          f"{mismatches} mismatched, {len(problems)} problems, nco exact: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
