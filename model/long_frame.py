import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases                             # noqa: E402
import phy                                   # noqa: E402
import receiver                              # noqa: E402
import runs                                  # noqa: E402
from runs import Entry, Run, link, vht       # noqa: E402
from transmitter import STF_SAMPLES          # noqa: E402

DATA_SYMBOLS = 48
SNR_DB = 40
LEVEL_DB = -18
MCS = 2
SYMBOL_SAMPLES = 320
HERTZ_PER_TURN = phy.SAMPLE_RATE         # a step of one turn a sample
FINE_LAG = 256                           # L-LTF2 against L-LTF1

# CASES
# The three non-zero offsets of the cfo run, 0 and +/-50 kHz. Each case is one frame of its own, from two seeds.
OFFSETS_HZ = (0.0, 50e3, -50e3, 120e3, -180e3, 200e3)
SEEDS = (0, 1)

# Runs of short frames for the spread of the fine estimate, at -18 dB and at the usual ADC level
SPREAD_FRAMES = 48
SPREAD_LEVELS_DB = (-18, 0)


def case_name(offset_hz, seed, level_db):
    sign = "m" if offset_hz < 0 else "p"
    level = "" if level_db == LEVEL_DB else "_at%02d" % abs(level_db)
    return "long_%s%03d_%d%s" % (sign, round(abs(offset_hz) / 1e3), seed, level)


def low_level_registers(level_db):
    """DETECT minimum energy 8, as in the levels run, so that a frame at -18 dB is detected."""
    if level_db < -6:
        return {"register_writes": [(0x00C, 0x0008_20B4)], "min_energy": 0x0008}
    return {}


def case_run(offset_hz, seed, level_db=LEVEL_DB):
    """One VHT 80 frame of 48 data symbols at 40 dB SNR over the mild channel, at -18 dB unless asked."""
    index = OFFSETS_HZ.index(offset_hz)
    frame_seed = 700 + 10 * index + seed + (50 if level_db != LEVEL_DB else 0)
    entry = Entry(vht(80, MCS, data=DATA_SYMBOLS), link(SNR_DB, frame_seed, level_db=level_db, cfo_hz=offset_hz))
    return Run(case_name(offset_hz, seed, level_db), 300 + frame_seed, [entry], **low_level_registers(level_db))


def spread_run(level_db):
    """Short VHT 80 frames at 40 dB SNR, the offsets taken in turn, each frame with its own channel and noise."""
    entries = []
    for k in range(SPREAD_FRAMES):
        offset_hz = OFFSETS_HZ[k % len(OFFSETS_HZ)]
        entries.append(Entry(vht(80, MCS), link(SNR_DB, 900 + k, level_db=level_db, cfo_hz=offset_hz),
                             check_bins=False))
    name = "spread_%s%02d" % ("m" if level_db < 0 else "p", abs(level_db))
    return Run(name, 500 + abs(level_db), entries, **low_level_registers(level_db))


def selected_runs():
    selected = [case_run(offset_hz, seed) for offset_hz in OFFSETS_HZ for seed in SEEDS]
    selected += [case_run(offset_hz, 0, 0) for offset_hz in (50e3, -180e3)]
    selected += [spread_run(level_db) for level_db in SPREAD_LEVELS_DB]
    return {run.name: run for run in selected}


# BENCH PROBE
# Bound into the bench from the build folder, so that tb/ stays as it is. It prints nothing and writes one line per
# event to the file given by +probe=.
PROBE = """`timescale 1ns/1ps
module long_probe;
  integer handle = 0;
  string  path;

  initial begin
    if ($value$plusargs("probe=%s", path)) handle = $fopen(path, "w");
  end

  always @(posedge lrx_tb.core_clk) begin
    if (handle != 0) begin
      if (lrx_tb.dut.coarse_valid)
        $fwrite(handle, "coarse %0d %0d\\n", $signed(lrx_tb.dut.coarse_angle), lrx_tb.dut.u_detector.stf_end_index);
      if (lrx_tb.dut.u_snr.in_take & lrx_tb.dut.u_snr.in_occupied)
        $fwrite(handle, "ltf %0d %0d %0d %0d %0d\\n", lrx_tb.dut.u_snr.in_bin,
                $signed(lrx_tb.dut.u_snr.in_pair_i), $signed(lrx_tb.dut.u_snr.in_pair_q),
                $signed(lrx_tb.dut.u_snr.in_i), $signed(lrx_tb.dut.u_snr.in_q));
      if (lrx_tb.dut.u_snr.cordic_req)
        $fwrite(handle, "vector %0d %0d %b\\n", $signed(lrx_tb.dut.u_snr.cordic_x), $signed(lrx_tb.dut.u_snr.cordic_y),
                lrx_tb.dut.u_snr.active);
      if (lrx_tb.dut.u_snr.combine_start)
        $fwrite(handle, "correlation %0d %0d\\n", $signed(lrx_tb.dut.u_snr.correlation_re),
                $signed(lrx_tb.dut.u_snr.correlation_im));
      if (lrx_tb.dut.fine_valid)
        $fwrite(handle, "fine %0d %0d\\n", $signed(lrx_tb.dut.fine_angle), lrx_tb.dut.fine_index);
      if (lrx_tb.dut.u_nco.fine_apply)
        $fwrite(handle, "apply %0d %0d\\n", lrx_tb.dut.u_nco.index_a, $signed(lrx_tb.dut.u_nco.step - lrx_tb.dut.u_nco.fine_step));
      if (lrx_tb.dm_valid & lrx_tb.dm_ready)
        $fwrite(handle, "beat %0d %h\\n", lrx_tb.cur_frame, lrx_tb.dm_data);
    end
  end

  final if (handle != 0) $fclose(handle);
endmodule

bind lrx_tb long_probe u_long_probe ();
"""

# ICG cell model for the study's bench, latching the enable while the clock is low
ICG_MODEL = """module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_bench_files(out):
    macros = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "macros")
    with open(os.path.join(out, "models.sv"), "w") as handle:
        for name in sorted(os.listdir(macros)):
            handle.write('`include "%s"\n' % os.path.abspath(os.path.join(macros, name)))
        handle.write(ICG_MODEL)
    with open(os.path.join(out, "long_probe.sv"), "w") as handle:
        handle.write(PROBE)


# STUDY COPY OF THE SNR UNIT
def write_variant(out, width):
    """A copy of lrx_snr.sv with its cross-product operands at width bits, for the build folder only."""
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lrx_snr.sv")
    with open(source) as handle:
        text = handle.read()
    old = re.search(r"^  localparam int OPERAND_BITS = \d+;$", text, re.MULTILINE)
    assert old, "lrx_snr.sv has no OPERAND_BITS"
    text = text[:old.start()] + "  localparam int OPERAND_BITS = %d;" % width + text[old.end():]
    folder = os.path.join(out, "variant_w%d" % width)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "lrx_snr.sv"), "w") as handle:
        handle.write(text)


# GENERATION
def generate(out, chosen=None, log_path=None):
    cases = os.path.join(out, "tests", "cases")
    summary = {}
    log = []
    for run in chosen or selected_runs().values():
        gen_cases.generate_run(run, os.path.join(cases, run.name), log)

        # model estimates of every frame, in Hz
        adc_a, adc_b, records, _ = runs.assemble(run)
        frames = []
        for record in records:
            result = receiver.receive((adc_a, adc_b), record, 0, want_outputs=False)
            frames.append({"true_hz": record.entry.link.cfo_hz,
                           "coarse_hz": result.coarse_turns * HERTZ_PER_TURN,
                           "fine_hz": result.fine_turns * HERTZ_PER_TURN / FINE_LAG,
                           "timing_error": record.timing_error, "level_db": record.level_db})
        summary[run.name] = frames
    with open(os.path.join(out, "model.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    write_bench_files(out)
    if log_path:
        with open(log_path, "w") as handle:
            handle.write("\n".join(log) + "\n")
    else:
        print("\n".join(log))


# RTL ARITHMETIC OF THE FINE ESTIMATE
def round_operand(value, width):
    """The SNR unit's cross-product operand: round a 16-bit value to width bits at 2^(16 - width), saturated."""
    shift = 16 - width
    limit = (1 << (width - 1)) - 1
    rounded = (value + (1 << (shift - 1))) >> shift if shift else value
    return np.clip(rounded, -limit, limit)


def magnitude_round(value, shift):
    return np.minimum((np.abs(value) + (1 << (shift - 1))) >> shift, 1023)


def fine_correlation(bins, active, width):
    """conj(Y1) Y2 summed over the active subchannels as the SNR unit forms it, in units of 64."""
    number, first_i, first_q, second_i, second_q = bins.T
    subchannel = ((~number >> 7) & 1) * 2 + ((number >> 6) & 1)
    keep = np.array([bool(active >> s & 1) for s in subchannel])
    signal = magnitude_round(first_i + second_i, 6) ** 2 + magnitude_round(first_q + second_q, 6) ** 2
    noise = magnitude_round(first_i - second_i, 4) ** 2 + magnitude_round(first_q - second_q, 4) ** 2
    cross = (round_operand(first_i, width) * round_operand(second_q, width)
             - round_operand(first_q, width) * round_operand(second_i, width))
    real = int(np.sum(16 * signal[keep] - noise[keep]))

    # each subchannel's cross sum is scaled to units of 64 from the operands' step of 2^(16 - width), rounding half
    # up when it shifts right
    scale = 2 * (16 - width) - 6
    imaginary = 0
    for s in range(4):
        total = int(np.sum(cross[keep & (subchannel == s)]))
        imaginary += total << scale if scale >= 0 else (total + (1 << (-scale - 1))) >> -scale
    return real, imaginary


def exact_correlation(bins, active):
    number, first_i, first_q, second_i, second_q = bins.T.astype(float)
    subchannel = ((~bins[:, 0] >> 7) & 1) * 2 + ((bins[:, 0] >> 6) & 1)
    keep = np.array([bool(active >> s & 1) for s in subchannel])
    product = (first_i - 1j * first_q) * (second_i + 1j * second_q)
    return np.sum(product[keep]) / 64


def angle_hz(real, imaginary):
    return math.atan2(imaginary, real) / (2 * math.pi) * HERTZ_PER_TURN / FINE_LAG


# PROBE AND BENCH FILES
def read_probe(path):
    """Per detected frame: coarse and fine angles, the NCO step, the SNR unit's L-LTF bins and the frame's beats."""
    frames = []
    beats = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "beat":
                beats.setdefault(int(words[1]), []).append(int(words[2], 16))
                continue
            if words[0] == "coarse":
                frames.append({"ltf": []})
            if not frames:
                continue
            if words[0] == "ltf":
                frames[-1]["ltf"].append([int(w) for w in words[1:]])
            elif words[0] == "vector":
                frames[-1]["active"] = int(words[3], 2)
            else:
                frames[-1][words[0]] = [int(w) for w in words[1:]]
    for index, frame in enumerate(frames):
        frame["ltf"] = np.array(frame["ltf"], dtype=np.int64)
        frame["beats"] = beats.get(index, [])
    return frames


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed12(value):
    return value - 4096 if value & 0x800 else value


def lanes(word):
    i = signed12(word & 0xFFF)
    q = signed12((word >> 12) & 0xFFF)
    return complex(i, q)


def symbol_figures(beats, expected, tolerance):
    """Per symbol: phase of the block's bins against the model's, the bench's RMS ratio and the failing bins."""
    figures = []
    for symbol in range(len(beats) // 256):
        lines = [symbol * 256 + p for p in range(256) if tolerance[symbol * 256 + p] & 0xFF != 255]
        got = np.array([lanes(beats[line]) for line in lines])
        want = np.array([lanes(expected[line]) for line in lines])
        limit = np.array([tolerance[line] & 0xFF for line in lines], dtype=float)
        error = got - want
        phase = np.angle(np.sum(np.conj(want) * got))
        residual = got * np.exp(-1j * phase) - want
        figures.append({"phase": phase,
                        "rms": math.sqrt(np.sum(np.abs(error) ** 2) / np.sum(2 * limit ** 2)),
                        "failing": int(np.sum(np.maximum(np.abs(error.real), np.abs(error.imag)) > limit)),
                        "tolerance_power": float(np.sum(2 * limit ** 2)),
                        "value_power": float(np.sum(np.abs(want) ** 2)),
                        "residual_power": float(np.sum(np.abs(residual) ** 2))})
    return figures


# ANALYSIS
WIDTHS = (9, 10, 11, 12, 13, 14, 15, 16)
RMS_LIMIT = 0.30                         # the bench's symbol RMS error against the RMS tolerance


def frame_figures(frame, model, width):
    coarse_hz = frame["coarse"][0] * HERTZ_PER_TURN / 2 ** 22
    fine_hz = frame["fine"][0] * HERTZ_PER_TURN / 2 ** 24
    step_hz = -frame["apply"][1] * HERTZ_PER_TURN / 2 ** 24
    model_hz = model["coarse_hz"] + model["fine_hz"]

    # fine estimate from the block's own L-LTF bins, exact and with the cross-product operands at several widths
    exact = exact_correlation(frame["ltf"], frame["active"])
    exact_hz = angle_hz(exact.real, exact.imag)
    width_error = {}
    for trial in WIDTHS:
        real, imaginary = fine_correlation(frame["ltf"], frame["active"], trial)
        width_error[trial] = angle_hz(real, imaginary) - exact_hz
    real, imaginary = fine_correlation(frame["ltf"], frame["active"], width)
    return {"true_hz": model["true_hz"], "model_hz": model_hz, "block_hz": step_hz,
            "block_coarse_hz": coarse_hz, "block_fine_hz": fine_hz,
            "model_coarse_hz": model["coarse_hz"], "model_fine_hz": model["fine_hz"],
            "block_minus_model_hz": step_hz - model_hz, "model_minus_true_hz": model_hz - model["true_hz"],
            "exact_fine_hz": exact_hz, "fine_minus_exact_hz": fine_hz - exact_hz,
            "exact_block_minus_model_hz": coarse_hz + exact_hz - model_hz,
            "cordic_hz": fine_hz - angle_hz(real, imaginary),
            "emulation_exact": [int(real) == frame["correlation"][0], int(round(imaginary)) == frame["correlation"][1]],
            "width_error_hz": width_error,
            "bin_rms": float(np.sqrt(np.mean(frame["ltf"][:, 1:].astype(float) ** 2)))}


def window_figures(row, frame, adc, record):
    """Find the model window that the block's L-LTF bins came from, and split the block's offset from the model's."""
    result = receiver.receive(adc, record, 0, want_outputs=False)
    bins = frame["ltf"][:, 0]
    first = frame["ltf"][:, 1] + 1j * frame["ltf"][:, 2]
    second = frame["ltf"][:, 3] + 1j * frame["ltf"][:, 4]
    best = None
    for shift in range(-8, 9):
        stf_end = record.start + record.timing_error + shift + STF_SAMPLES
        derotator = receiver.Derotator(result.coarse_turns, stf_end)
        w1 = stf_end + 128 - receiver.WINDOW_BACKOFF
        model_first = derotator.spectrum(adc[0], w1)[bins]
        model_second = derotator.spectrum(adc[0], w1 + 256)[bins]

        # one complex scale takes the model's bins to the block's, and what is left is the block's own error
        scale = np.vdot(model_first, first) / np.vdot(model_first, model_first)
        difference = np.concatenate([first - scale * model_first, second - scale * model_second])
        left = np.sqrt(np.mean(np.abs(difference) ** 2) / 2)
        if best is None or left < best[1]:
            best = (shift, left, model_first, model_second)
    shift, left, model_first, model_second = best
    subchannel = ((~bins >> 7) & 1) * 2 + ((bins >> 6) & 1)
    keep = np.array([bool(frame["active"] >> s & 1) for s in subchannel])
    correlation = np.sum(np.conj(model_first[keep]) * model_second[keep])
    window_hz = result.coarse_turns * HERTZ_PER_TURN + angle_hz(correlation.real, correlation.imag)
    row.update({"window_shift": shift, "bin_error_lsb": float(left),
                "window_part_hz": window_hz - row["model_hz"],
                "bin_part_hz": row["block_coarse_hz"] + row["exact_fine_hz"] - window_hz})


def drift_figures(row, frame, folder):
    expected = read_hex(os.path.join(folder, "bins.hex"))
    tolerance = read_hex(os.path.join(folder, "tol.hex"))
    symbols = symbol_figures(frame["beats"], expected, tolerance)
    phases = np.unwrap([s["phase"] for s in symbols])
    slope = np.polyfit(np.arange(len(phases)), phases, 1)[0]

    # the phase that keeps a symbol within the RMS limit, beside the error that the block shows without the drift
    residual = np.mean([s["residual_power"] for s in symbols])
    allowed = [math.sqrt(max(RMS_LIMIT ** 2 * s["tolerance_power"] - residual, 0.0) / s["value_power"])
               for s in symbols]

    # VHT-SIG-B is emitted symbol 0 and follows the one VHT-LTF that the estimate comes from
    last = len(symbols) - 1
    seconds = (last + 1) * SYMBOL_SAMPLES / phy.SAMPLE_RATE
    row.update({"drift_hz": slope / (2 * math.pi) * phy.SAMPLE_RATE / SYMBOL_SAMPLES, "symbols": len(symbols),
                "rms": [round(s["rms"], 3) for s in symbols], "failing": [s["failing"] for s in symbols],
                "phase_deg": [round(math.degrees(p - phases[0]), 2) for p in phases],
                "allowed_last_deg": math.degrees(allowed[last]),
                "allowed_last_hz": allowed[last] / (2 * math.pi * seconds),
                "first_rms_fail": next((k for k, s in enumerate(symbols) if s["rms"] > RMS_LIMIT), None),
                "first_bin_fail": next((k for k, s in enumerate(symbols) if s["failing"]), None)})


def spread(values):
    values = np.array(values)
    return "%6.1f %6.1f" % (np.sqrt(np.mean(values ** 2)), np.max(np.abs(values)))


def analyse(out, probes, width):
    with open(os.path.join(out, "model.json")) as handle:
        model = json.load(handle)
    selected = selected_runs()
    rows = []
    for name, frames in model.items():
        probe_path = os.path.join(probes, name + ".probe")
        if not os.path.exists(probe_path):
            print("%s: no probe file, not analysed" % name)
            continue
        probed = read_probe(probe_path)
        if len(probed) != len(frames):
            print("%s: %d detections against %d frames, not analysed" % (name, len(probed), len(frames)))
            continue
        adc_a, adc_b, records, _ = runs.assemble(selected[name])
        for index, (frame, expected) in enumerate(zip(probed, frames)):
            row = frame_figures(frame, expected, width)
            window_figures(row, frame, (adc_a, adc_b), records[index])
            row.update({"run": name, "frame": index, "level_db": round(expected["level_db"])})
            if frame["beats"] and name.startswith("long_"):
                drift_figures(row, frame, os.path.join(out, "tests", "cases", name))
            rows.append(row)
    with open(os.path.join(probes, "analysis.json"), "w") as handle:
        json.dump(rows, handle, indent=1)

    # LONG FRAMES
    print("%-12s %8s %11s %11s %8s %8s %6s %6s %5s %5s %6s"
          % ("case", "true", "model", "block", "b-m", "drift", "rms24", "rms48", "rms>", "bin>", "allow"))
    for row in rows:
        if "drift_hz" in row:
            print("%-12s %8.0f %11.1f %11.1f %8.1f %8.1f %6.2f %6.2f %5s %5s %6.1f"
                  % (row["run"], row["true_hz"], row["model_hz"], row["block_hz"], row["block_minus_model_hz"],
                     row["drift_hz"], row["rms"][24], row["rms"][-1], row["first_rms_fail"], row["first_bin_fail"],
                     row["allowed_last_hz"]))

    # SPREAD OF THE ESTIMATES, RMS AND LARGEST IN HZ
    for level_db in sorted({row["level_db"] for row in rows}):
        group = [row for row in rows if row["level_db"] == level_db]
        print("level %+d dB, %d frames, L-LTF bin RMS %.0f LSB, emulation exact in %d"
              % (level_db, len(group), np.mean([r["bin_rms"] for r in group]),
                 sum(all(r["emulation_exact"]) for r in group)))
        print("  block - model      %s" % spread([r["block_minus_model_hz"] for r in group]))
        print("  fine - exact       %s" % spread([r["fine_minus_exact_hz"] for r in group]))
        print("  exact fine - model %s" % spread([r["exact_block_minus_model_hz"] for r in group]))
        print("  model - true       %s" % spread([r["model_minus_true_hz"] for r in group]))
        print("  CORDIC             %s" % spread([r["cordic_hz"] for r in group]))
        print("  bins: window       %s" % spread([r["window_part_hz"] for r in group]))
        print("  bins: rounding     %s" % spread([r["bin_part_hz"] for r in group]))
        print("  window shifts %s, bin error %.2f LSB RMS" % (sorted({r["window_shift"] for r in group}),
                                                            np.mean([r["bin_error_lsb"] for r in group])))
        for width in WIDTHS:
            print("  width %2d           %s" % (width, spread([r["width_error_hz"][width] for r in group])))


# CHECK OF THE RESIDUAL OFFSET
# Limits of the block plan, section "Carrier frequency offset": the block's offset after the fine estimate against the
# model's estimate from the same frame, at each level of SPREAD_LEVELS_DB
OFFSET_RMS_LIMIT_HZ = 15.0
OFFSET_WORST_LIMIT_HZ = 35.0

CHECK_JOBS = 4
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 900
PROBE_WORDS = {"coarse": 2, "ltf": 5, "vector": 3, "correlation": 2, "fine": 2, "apply": 2, "beat": 2}


class CheckFailure(Exception):
    pass


def command_step(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailure("%s timed out after %d s (%s)" % (what, timeout, log_path))
    if status != 0:
        raise CheckFailure("%s exited with %d (%s)" % (what, status, log_path))


def build_bench(rtl, out):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not sources:
        raise CheckFailure("no RTL sources in %s" % rtl)
    obj = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "lrx_tb",
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(root, "tb"), "-I" + rtl, os.path.join(out, "models.sv")]
    command += sources + [os.path.join(root, "tb", "lrx_tb.sv"), os.path.join(out, "long_probe.sv")]
    command_step(command, os.path.join(out, "verilate.log"), BUILD_TIMEOUT_S, "verilator")
    command = ["make", "-C", obj, "-f", "Vbench.mk", "-j", str(CHECK_JOBS), "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    command_step(command, os.path.join(out, "make.log"), BUILD_TIMEOUT_S, "bench build")
    return os.path.join(obj, "bench")


def run_benches(bench, out, names):
    """Every run at once, each with its own probe and log. A run passes only with exit 0 and BENCH PASS."""
    started = {}
    for name in names:
        probe = os.path.join(out, name + ".probe")
        if os.path.exists(probe):
            os.remove(probe)
        log = open(os.path.join(out, name + ".log"), "w")
        command = [bench, "+verilator+seed+1", "+test=" + name, "+period_ns=0.8928", "+probe=" + probe]
        started[name] = (subprocess.Popen(command, cwd=out, stdout=log, stderr=subprocess.STDOUT), log)
    failures = []
    deadline = time.time() + RUN_TIMEOUT_S
    for name, (process, log) in started.items():
        try:
            status = process.wait(timeout=max(deadline - time.time(), 1))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "timed out after %d s" % RUN_TIMEOUT_S
        log.close()
        with open(log.name) as handle:
            lines = handle.read().splitlines()
        if status != 0 or "BENCH PASS" not in lines:
            verdict = [line for line in lines if line.startswith("BENCH")]
            failures.append("%s: exit %s, %s (%s)" % (name, status, verdict[-1] if verdict else "no bench verdict",
                                                      log.name))
    return failures


def read_offsets(path):
    """The block's offset in Hz, from the NCO step after the fine correction, of every detection in a probe file."""
    if not os.path.exists(path):
        raise CheckFailure("no probe file %s" % path)
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or len(words) != PROBE_WORDS.get(words[0], -1) + 1:
                raise CheckFailure("%s:%d: unparsed line %r" % (path, number, line.rstrip("\n")))
            try:
                values = [int(word, {"beat": 16, "vector": 2}.get(words[0], 10) if k == len(words) - 2 else 10)
                          for k, word in enumerate(words[1:])]
            except ValueError:
                raise CheckFailure("%s:%d: unparsed line %r" % (path, number, line.rstrip("\n")))
            if words[0] == "coarse":
                frames.append({})
            if words[0] in ("coarse", "fine", "apply"):
                if not frames or words[0] in frames[-1]:
                    raise CheckFailure("%s:%d: %s out of order" % (path, number, words[0]))
                frames[-1][words[0]] = values
    for index, frame in enumerate(frames):
        if "apply" not in frame:
            raise CheckFailure("%s: detection %d has no fine correction" % (path, index))
    return [-frame["apply"][1] * HERTZ_PER_TURN / 2 ** 24 for frame in frames]


def check(rtl, out):
    chosen = [spread_run(level_db) for level_db in SPREAD_LEVELS_DB]
    names = [run.name for run in chosen]
    write_bench_files(out)
    bench = build_bench(rtl, out)
    generate(out, chosen, os.path.join(out, "generate.log"))
    failures = run_benches(bench, out, names)
    with open(os.path.join(out, "model.json")) as handle:
        model = json.load(handle)

    # BLOCK MINUS MODEL PER LEVEL
    for level_db, name in zip(SPREAD_LEVELS_DB, names):
        try:
            block = read_offsets(os.path.join(out, name + ".probe"))
        except CheckFailure as failure:
            failures.append(str(failure))
            continue
        if len(block) != len(model[name]):
            failures.append("%s: %d detections against %d frames" % (name, len(block), len(model[name])))
            continue
        error = np.array([b - m["coarse_hz"] - m["fine_hz"] for b, m in zip(block, model[name])])
        rms = float(np.sqrt(np.mean(error ** 2)))
        worst = float(np.max(np.abs(error)))
        verdict = "pass" if rms <= OFFSET_RMS_LIMIT_HZ and worst <= OFFSET_WORST_LIMIT_HZ else "FAIL"
        print("level %+3d dB  %2d frames  block - model %6.1f Hz RMS (limit %.0f)  %6.1f Hz worst (limit %.0f)  %s"
              % (level_db, len(error), rms, OFFSET_RMS_LIMIT_HZ, worst, OFFSET_WORST_LIMIT_HZ, verdict))
        if verdict != "pass":
            failures.append("%s: %.1f Hz RMS, %.1f Hz worst" % (name, rms, worst))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("generate", "variant", "analyse", "check"))
    parser.add_argument("--out", required=True, help="build folder for the cases, probes and figures")
    parser.add_argument("--probes", help="folder of the probe files, if not the build folder")
    parser.add_argument("--width", type=int, default=9,
                        help="cross-product operand width, of the copy or the RTL probed")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"),
                        help="RTL folder that check builds the bench from")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    if options.step == "generate":
        generate(options.out)
    elif options.step == "variant":
        write_variant(options.out, options.width)
    elif options.step == "analyse":
        analyse(options.out, options.probes or options.out, options.width)
    else:
        try:
            failures = check(os.path.abspath(options.rtl), os.path.abspath(options.out))
        except CheckFailure as failure:
            failures = [str(failure)]
        except Exception as failure:
            failures = ["check stopped on %s: %s" % (type(failure).__name__, failure)]
        for failure in failures:
            print("FAIL %s" % failure)
        print("CFO PRECISION %s" % ("FAIL" if failures else "PASS"))
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
