#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from exact import detector   # noqa: E402

BUILD = os.path.join(ROOT, "build", "exact", "detector")
CASES = os.path.join(ROOT, "tests", "cases")
FRAME_WORDS = 16
NONE = 0xFFFFFFFF
SEED = 20261

RESET_DETECT = (0xB4, 0x20, 0x0040)
LOW_ENERGY_DETECT = (0xB4, 0x20, 0x0008)

SOURCES = [
    "tests/exact/detector_tb.sv",
    "tests/exact/icg_cell.sv",
    "tb/macros/fakeram7_128x64.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_sram_128x64.sv",
    "rtl/lrx_cordic_vec.sv",
    "rtl/lrx_detector.sv",
]

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "-j", "4"]


# CASE FILES
def read_words(path):
    with open(path) as handle:
        return [int(word, 16) for word in handle.read().split() if not word.startswith("@")]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def folder_data(name):
    folder = os.path.join(CASES, name)
    words = read_words(os.path.join(folder, "adc_a.hex"))

    # Chain A's word holds I in bits 23:12 and Q in bits 11:0. The NCO at zero phase gives about 8 times each.
    samples = [((signed(word >> 12, 12) * 8) & 0xFFFF, (signed(word, 12) * 8) & 0xFFFF) for word in words]
    frames = read_words(os.path.join(folder, "frames.hex"))
    starts = []
    for frame in range(len(frames) // FRAME_WORDS):
        if frames[frame * FRAME_WORDS] == NONE:
            break
        starts.append(frames[frame * FRAME_WORDS])
    registers = {}
    settings = read_words(os.path.join(folder, "regs.hex"))
    for position in range(0, len(settings) - 1, 2):
        if settings[position] == NONE:
            break
        registers[settings[position]] = settings[position + 1]
    return samples, starts, registers


# SYNTHETIC STRETCHES
def to_words(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [(int(i) & 0xFFFF, int(q) & 0xFFFF) for i, q in zip(real, imaginary)]


def noise(generator, count, level):
    return level * (generator.standard_normal(count) + 1j * generator.standard_normal(count)) / np.sqrt(2)


def periodic_burst(generator, level, noise_level):
    lead = int(generator.integers(0, 500))
    periods = int(generator.integers(4, 24))
    pattern = (generator.standard_normal(64) + 1j * generator.standard_normal(64)) / np.sqrt(2)
    burst = np.tile(pattern, periods)
    step = generator.uniform(-np.pi / 64, np.pi / 64)
    burst = level * burst * np.exp(1j * step * np.arange(len(burst)))
    count = lead + len(burst) + 400
    values = noise(generator, count, noise_level)
    values[lead:lead + len(burst)] += burst
    return to_words(values)


# CASE LIST
def build_cases(generator):
    cases = []
    folders = sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "frames.hex")))
    for name in folders:
        samples, starts, registers = folder_data(name)
        detect_word = registers.get(0x00C)
        settings = [RESET_DETECT, LOW_ENERGY_DETECT]
        if detect_word is not None:
            settings.append((detect_word & 0xFF, detect_word >> 8 & 0xFF, detect_word >> 16 & 0xFFFF))

        # Noise ahead of the first frame
        cases.append(("%s noise" % name, samples[:starts[0]], 0, RESET_DETECT))
        cases.append(("%s noise" % name, samples[:starts[0]], 0, LOW_ENERGY_DETECT))

        # Frames, sometimes armed late enough that the plateau starts before the history is full
        for frame, start in enumerate(starts):
            for setting in dict.fromkeys(settings):
                late = generator.random() < 0.25
                lead = int(generator.integers(0, 128)) if late else int(generator.integers(128, 700))
                first = max(0, start - lead)
                offset = int(generator.integers(0, 65536)) if generator.random() < 0.5 else 0
                cases.append(("%s frame %d" % (name, frame), samples[first:first + lead + 1400],
                              (first + offset) & 0xFFFF, setting))

    # Noise at several levels
    for level in (0, 8, 100, 1000, 6000, 30000):
        for setting in (RESET_DETECT, LOW_ENERGY_DETECT, (0x40, 0x20, 0x0000)):
            cases.append(("noise level %d" % level, to_words(noise(generator, 1200, level)),
                          int(generator.integers(0, 65536)), setting))

    # Periodic bursts with random offsets and settings
    for burst in range(80):
        level = float(np.exp(generator.uniform(np.log(50), np.log(40000))))
        noise_level = level * float(generator.choice([0.0, 0.05, 0.3, 1.0]))
        setting = (int(generator.choice([0xB4, 0x00, 0x40, 0x80, 0xE0, 0xFF])),
                   int(generator.choice([0x00, 0x01, 0x20, 0x80, 0xFF])),
                   int(generator.choice([0x0000, 0x0008, 0x0040, 0x0400])))
        cases.append(("burst %d" % burst, periodic_burst(generator, level, noise_level),
                      int(generator.integers(0, 65536)), setting))

    # Deciding sample early in the index range, so that stf_end_index wraps
    for burst in range(6):
        words = periodic_burst(generator, 4000.0, 200.0)
        result = detector.detect(sample_list(words, 0), *RESET_DETECT)
        deciding = int(generator.integers(0, 32))
        first_index = (deciding - result.position) & 0xFFFF if result is not None else 0
        cases.append(("wrapping burst %d" % burst, words, first_index, RESET_DETECT))
    return cases + rise_cases()


# RISE ESTIMATE STRETCHES
# Each stretch is a periodic burst in weak noise whose pattern has a constant magnitude, so that the plateau's end
# moves by one sample with each sample of length. The length is chosen on the model to put the plateau's end or the
# rise estimate exactly where the case needs it.
RISE_SEED = 4711
RISE_LEAD = 300
RISE_TAIL = 300
LOW_RATIO_DETECT = (0x40, 0x20, 0x0040)
RESTART_LENGTH = 690


def rise_stretch(length, level=4000.0, fade=None, inverted=(), noise_level=20.0):
    """Burst of length samples after RISE_LEAD samples of noise. fade = (first sample, factor per 64, floor)."""
    generator = np.random.default_rng(RISE_SEED)
    pattern = np.exp(2j * np.pi * generator.random(64))
    values = noise(generator, RISE_LEAD + 1200 + RISE_TAIL, noise_level)[:RISE_LEAD + length + RISE_TAIL]
    n = np.arange(length)
    envelope = np.ones(length)
    if fade is not None:
        first, factor, floor = fade
        envelope = np.where(n < first, 1.0, np.maximum(factor ** ((n - first) / 64.0), floor))
    burst = level * envelope * np.tile(pattern, length // 64 + 1)[:length]
    for position in inverted:
        burst[position] = -burst[position]
    values[RISE_LEAD:RISE_LEAD + length] += burst
    return to_words(values)


def rise_terms(words, setting, first_index):
    """Model result and 64 area / level of its plateau (None for a zero level)."""
    samples = sample_list(words, first_index)
    result = detector.detect(samples, *setting)
    if result is None:
        return None, None
    _, _, _, magnitude = detector.plateau_tests(samples, setting[0], setting[2])
    start = result.plateau_start
    values = [m >> detector.RISE_SHIFT for m in magnitude[start:start + detector.RISE_WINDOW]]
    level = sum(values[detector.RISE_WINDOW - detector.RISE_LEVEL:])
    return result, (sum(values) << 6) // level if level else None


def distance(later, earlier):
    return (later - earlier) & 0xFFFF


def tuned(name, setting, first_index, wanted, lengths, **shape):
    """The first burst length whose stretch meets wanted(result, quotient, first_index), as a case."""
    for length in lengths:
        words = rise_stretch(length, **shape)
        result, quotient = rise_terms(words, setting, first_index)
        if result is not None and wanted(result, quotient, first_index):
            return name, words, first_index, setting
    raise RuntimeError("no burst length gives the stretch '%s'" % name)


def overflow_near(lowest, highest):
    """Test for a quotient in lowest..highest whose wrapped estimate lies 16 to 48 samples before the fall estimate."""
    def wanted(result, quotient, first_index):
        # The nine restoring steps leave all ones above 511 and with a zero level
        steps = 511 if quotient is None else min(quotient, 511)
        wrapped = (first_index + result.plateau_start + detector.RISE_LAG - (steps & 0xFF)) & 0xFFFF
        if lowest is None:
            inside = quotient is None
        else:
            inside = quotient is not None and lowest <= quotient <= highest
        return inside and result.rise_index is None and 16 <= distance(result.fall_index, wrapped) <= 48
    return wanted


def rise_cases():
    cases = []

    # A level that falls during the plateau's first samples, as fast as a ratio of 0x40 passes, gives a quotient of
    # 256 or more and so no rise estimate. The length puts the estimate that the quotient's low eight bits would give
    # well inside the reach of the fall estimate, where a detector that ignored the overflow would take it.
    cases.append(tuned("rise quotient 256 to 511", LOW_RATIO_DETECT, 0, overflow_near(256, 511), range(300, 1100),
                       level=20000.0, fade=(16, 0.4, 0.1)))
    cases.append(tuned("rise quotient 512 or more", LOW_RATIO_DETECT, 0, overflow_near(512, 1 << 20),
                       range(300, 1100), level=20000.0, fade=(16, 0.3, 0.06)))

    # With no minimum energy, a burst too weak for abs(C) >> 8 gives a zero area and level
    cases.append(tuned("rise level zero", (0xB4, 0x20, 0x0000), 0, overflow_near(None, None), range(300, 1100),
                       level=24.0, noise_level=6.0))

    # The plateau ends on the first sample after the rise window and on the next one. A rise estimate can come
    # within reach of the fall estimate only on a plateau of 480 samples or more, so both keep the fall estimate.
    ends = {}
    for after in (detector.RISE_WINDOW, detector.RISE_WINDOW + 1):
        ends[after] = tuned("plateau end %d samples after its start" % after, RESET_DETECT, 0,
                            lambda result, quotient, first_index, after=after:
                            result.position - result.plateau_start == after, range(120, 300))
        cases.append(ends[after])

    # With samples 12 cycles apart, the closest that the detector takes, the decision on the first sample after the
    # window comes before the reach test has seen the new rise estimate, and it still holds the one of the plateau
    # before. The indices put that estimate 32 samples before this fall estimate, so the fall estimate is kept only
    # because no sample was decided after the window.
    name, words, _, setting = ends[detector.RISE_WINDOW]
    _, before_words, before_index, _ = ends[detector.RISE_WINDOW + 1]
    earlier = detector.detect(sample_list(before_words, before_index), *RESET_DETECT).rise_index
    ending = detector.detect(sample_list(words, 0), *RESET_DETECT).position
    first_index = (earlier + detector.END_LAG + 32 - ending) & 0xFFFF
    cases.append((name + ", samples 12 cycles apart", words, first_index, setting, 12))

    # The rise estimate 63 samples before the fall estimate is taken and 64 before is not, once with the indices
    # wrapping between the two estimates
    for reach, first_index in ((63, 0), (64, 0), (63, 0xFC40), (64, 0xFC40)):
        cases.append(tuned("rise estimate %d before the fall, first index %d" % (reach, first_index), RESET_DETECT,
                           first_index,
                           lambda result, quotient, first_index, reach=reach:
                           result.rise_index is not None and distance(result.fall_index, result.rise_index) == reach,
                           range(600, 800)))

    # Inverted samples early in the burst fail the test before the plateau has min_plateau samples, so that it starts
    # again. Two samples restart it 11 samples later, and its rise estimate, from the second start, is taken. Ten
    # restart it past the rising edge, and the fall estimate is kept where the first start's estimate would be taken.
    cases.append(restarted_case("plateau restarted early, rise estimate taken", range(72, 74), True))
    cases.append(restarted_case("plateau restarted late, fall estimate kept", range(84, 94), False))
    return cases


def restarted_case(name, inverted, rise_taken):
    words = rise_stretch(RESTART_LENGTH, inverted=inverted)
    samples = sample_list(words, 0)
    result = detector.detect(samples, *RESET_DETECT)
    unbroken = detector.detect(sample_list(rise_stretch(RESTART_LENGTH), 0), *RESET_DETECT)
    condition = detector.plateau_tests(samples, RESET_DETECT[0], RESET_DETECT[2])[0]
    first_pass = condition.index(True)
    first_length = condition[first_pass:].index(False)
    assert first_length < RESET_DETECT[1] and result.plateau_start > first_pass, name
    assert (result.stf_end_index == result.rise_index) == rise_taken, name
    assert result.stf_end_index != unbroken.stf_end_index and unbroken.stf_end_index == unbroken.rise_index, name
    return name, words, 0, RESET_DETECT


def build_vectors(generator):
    full = 1 << 23
    vectors = [(int(x), int(y)) for x, y in generator.integers(-full, full, size=(2000, 2))]
    vectors += [(int(x), 0) for x in generator.integers(-full, full, size=100)]
    vectors += [(0, int(y)) for y in generator.integers(-full, full, size=100)]
    vectors += [(int(x), int(y)) for x, y in zip(generator.integers(-full, 0, size=300),
                                                 generator.integers(-full, full, size=300))]
    vectors += [(int(x), int(y)) for x, y in generator.integers(-64, 64, size=(200, 2))]
    corners = (-full, -full + 1, -1, 0, 1, full - 1)
    vectors += [(x, y) for x in corners for y in corners]
    return [(x & 0xFFFFFF, y & 0xFFFFFF) for x, y in vectors]


# COMMAND FILE
def sample_list(words, first_index):
    return [((first_index + position) & 0xFFFF, i, q) for position, (i, q) in enumerate(words)]


def write_commands(path, cases, vectors, generator):
    lines = []
    vector_position = 0
    for number, case in enumerate(cases):
        _, words, first_index, (ratio, min_plateau, min_energy) = case[:4]
        spacing = case[4] if len(case) > 4 else None
        low_cycles = int(generator.integers(1, 5))
        lead_cycles = int(generator.integers(1, 8))
        lines.append(0x1 << 60 | low_cycles << 56 | lead_cycles << 52 | ratio << 40 | min_plateau << 32 |
                     min_energy << 16 | number)
        for index, i, q in sample_list(words, first_index):
            gap = 15 if generator.random() < 0.2 else 14
            if spacing is not None:
                gap = spacing
            if index == first_index:
                gap = int(generator.integers(1, 16))
            lines.append(0x2 << 60 | gap << 48 | index << 32 | i << 16 | q)
        lines.append(0x3 << 60)

        # Vectors between cases, while the detector is disarmed
        share = len(vectors) * (number + 1) // len(cases)
        for x, y in vectors[vector_position:share]:
            lines.append(0x4 << 60 | x << 24 | y)
        vector_position = share
    with open(path, "w") as handle:
        handle.write("".join("%016X\n" % line for line in lines))


# EXPECTED AND OBSERVED
def expected_events(cases, vectors):
    expected = []
    for number, case in enumerate(cases):
        _, words, first_index, (ratio, min_plateau, min_energy) = case[:4]
        samples = sample_list(words, first_index)
        result = detector.detect(samples, ratio, min_plateau, min_energy)
        if result is None:
            expected.append(("none", number, len(samples)))
        else:
            # One more sample is accepted after the deciding one at 14 or 15 cycles a sample.
            accepted = min(result.position + 2, len(samples))
            expected.append(("found", number, result.stf_end_index, result.cfo_angle, accepted))
    for number, (x, y) in enumerate(vectors):
        expected.append(("vector", number) + detector.vectoring(x, y))
    return expected


def observed_events(path):
    cases = {}
    vectors = {}
    done = None
    unparsed = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            try:
                values = [int(field) for field in fields[1:]]
                if fields[0] == "found" and len(values) == 6:
                    number, index, angle, fed, accepted, count = values
                    cases[number] = ("found", number, index, angle, accepted, fed, count)
                elif fields[0] == "none" and len(values) == 3:
                    number, fed, accepted = values
                    cases[number] = ("none", number, accepted, fed)
                elif fields[0] == "vector" and len(values) == 3:
                    vectors[values[0]] = ("vector",) + tuple(values)
                elif fields[0] == "done" and len(values) == 2:
                    done = tuple(values)
                else:
                    unparsed.append(line.strip())
            except (ValueError, IndexError):
                unparsed.append(line.strip())
    return cases, vectors, done, unparsed


def describe(event):
    if event is None:
        return "no event"
    if event[0] == "none":
        return "none, %d accepted" % event[2]
    return "stf_end_index %d, cfo_angle %d, %d accepted" % event[2:5]


def compare(cases, expected, observed_cases, observed_vectors):
    mismatches = []
    case_matches = 0
    vector_matches = 0
    for event in expected:
        if event[0] == "vector":
            seen = observed_vectors.get(event[1])
            if seen == event:
                vector_matches += 1
            else:
                mismatches.append("vector %d (x %06X, y %06X): expected angle %d magnitude %d, got %s" % (
                    event[1], cases["vectors"][event[1]][0], cases["vectors"][event[1]][1], event[2], event[3],
                    "nothing" if seen is None else "angle %d magnitude %d" % seen[2:4]))
            continue
        seen = observed_cases.get(event[1])
        name = cases["cases"][event[1]][0]
        if seen is not None and seen[0] == "found" and seen[6] != 1:
            mismatches.append("case %d (%s): found pulsed %d times" % (event[1], name, seen[6]))
        elif seen is not None and seen[0] == event[0] == "none" and seen[2] == event[2]:
            case_matches += 1
        elif seen is not None and seen[0] == event[0] == "found" and seen[2:5] == event[2:5]:
            case_matches += 1
        else:
            mismatches.append("case %d (%s): expected %s, got %s" % (event[1], name, describe(event), describe(seen)))
    return case_matches, vector_matches, mismatches


# BUILD AND RUN
def build():
    os.makedirs(BUILD, exist_ok=True)
    command = VERILATOR + ["--top-module", "detector_tb", "-Mdir", BUILD, "-o", "detector_tb"] + \
        [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, cwd=BUILD, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as handle:
        handle.write(result.stdout)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected value")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    cases = build_cases(generator)
    vectors = build_vectors(generator)
    commands = os.path.join(BUILD, "commands.hex")
    events = os.path.join(BUILD, "events.txt")

    if not build():
        print("verilator build failed, see %s/build.log: detector exact: FAIL" % BUILD)
        return 1
    write_commands(commands, cases, vectors, generator)
    if os.path.exists(events):
        os.remove(events)

    try:
        result = subprocess.run([os.path.join(BUILD, "detector_tb"), "+commands=" + commands, "+events=" + events,
                                 "+verilator+rand+reset+2", "+verilator+seed+%d" % (arguments.seed % 1000 + 1)],
                                cwd=BUILD, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
        simulation_log = result.stdout
        simulation_ok = result.returncode == 0
    except subprocess.TimeoutExpired:
        simulation_log = "simulation timed out"
        simulation_ok = False
    with open(os.path.join(BUILD, "simulation.log"), "w") as handle:
        handle.write(simulation_log)

    expected = expected_events(cases, vectors)
    if arguments.corrupt:
        for position, event in enumerate(expected):
            if event[0] == "found":
                expected[position] = event[:3] + (event[3] ^ 1,) + event[4:]
                break

    observed_cases, observed_vectors, done, unparsed = ({}, {}, None, []) if not os.path.exists(events) \
        else observed_events(events)
    case_matches, vector_matches, mismatches = compare({"cases": cases, "vectors": vectors}, expected,
                                                       observed_cases, observed_vectors)

    problems = []
    if not simulation_ok:
        problems.append("simulation failed, see %s/simulation.log" % BUILD)
    if "%Error" in simulation_log or "Error:" in simulation_log:
        problems.append("simulation reported errors")
    if done != (len(cases), len(vectors)):
        problems.append("testbench finished with %s, expected %d cases and %d vectors" % (
            done, len(cases), len(vectors)))
    if unparsed:
        problems.append("%d unparsed lines, first: %s" % (len(unparsed), unparsed[0]))

    found = sum(1 for event in expected if event[0] == "found")
    for line in (problems + mismatches)[:8]:
        print(line)
    passed = not problems and not mismatches
    print("cases %d (model finds %d, none %d), cases matched %d/%d, cordic vectors matched %d/%d, "
          "mismatches %d: detector exact: %s" % (
              len(cases), found, len(cases) - found, case_matches, len(cases), vector_matches, len(vectors),
              len(mismatches) + len(problems), "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
