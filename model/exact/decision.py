"""Bit-exact LAST_SIGNAL and LAST_NOISE of a bench run, from its case files.

    python3 model/exact/decision.py [RUN ...]

The listen path of chain A is modelled exactly: derotation, the detector and its vectoring CORDIC, the FFT of the two
L-LTF windows and the subchannel sums. Only one quantity is left open: the chain-A sample count at which the coarse
step reaches the NCO, which depends on how the ADC and core clocks fall. Every count the detector's latency allows is
tried, and last.hex lists each distinct (LAST_SIGNAL, LAST_NOISE) pair that results.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from exact import detector, fft, nco, snr   # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")
FRAME_WORDS = 16
NONE = 0xFFFFFFFF

# DETECT and SUBCHANNEL at reset
RESET_REGISTERS = {0x00C: 0x0040_20B4, 0x010: 0x0000_0010}

HISTORY = 400              # samples modelled ahead of a frame's start, beyond the detector's 128-sample window
LTF_OFFSET = 96            # first L-LTF window from stf_end_index, as the escalation unit places it
WINDOW = 256
# The coarse step lands 60 to 70 core cycles after the deciding sample's pop (NCO, detector pipeline, normalization
# and CORDIC), so 4 to 6 chain-A samples at 14 cycles a sample depending on the clock phase.
COARSE_LATENCY = range(4, 7)


def read_words(path):
    with open(path) as handle:
        return [int(word, 16) for word in handle.read().split() if not word.startswith("@")]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def registers(folder):
    values = dict(RESET_REGISTERS)
    words = read_words(os.path.join(folder, "regs.hex"))
    for index in range(0, len(words) - 1, 2):
        if words[index] == NONE:
            break
        values[words[index]] = words[index + 1]
    return values


def decided_frames(frames):
    """Frames whose signal field leads to a decision: HT or VHT, CRC good and supported (format 1 or 2)."""
    decided = []
    for frame in range(len(frames) // FRAME_WORDS):
        words = frames[frame * FRAME_WORDS:(frame + 1) * FRAME_WORDS]
        if words[0] == NONE:
            break
        flags = words[1]
        if flags & 1 and flags >> 1 & 1 and (flags >> 4 & 3) in (1, 2):
            decided.append((frame, words))
    return decided


def subchannels(words):
    """Subchannels summed for the decision, from the decoded bandwidth."""
    siga = (words[4] & 0xFFFFFF) << 24 | (words[3] & 0xFFFFFF)
    if (words[1] >> 4 & 3) == 2:
        bandwidth = siga & 3
    else:
        bandwidth = siga >> 7 & 1
    return {0: 1, 1: 2}.get(bandwidth, 4)


def candidates(samples, start, count, settings):
    """Distinct (LAST_SIGNAL, LAST_NOISE) pairs for the frame starting at sample start."""
    first = max(0, start - HISTORY)
    listen = [(position & 0xFFFF, *nco.rotate(samples[position], 0)) for position in range(first, len(samples))]
    found = detector.detect(listen, settings["ratio"], settings["min_plateau"], settings["min_energy"])
    if found is None:
        raise ValueError("frame at %d: the detector model finds nothing" % start)
    deciding = first + found.position
    stf_end = deciding - detector.END_LAG - ((found.fall_index - found.stf_end_index) & 0xFFFF)
    window = stf_end + LTF_OFFSET
    pairs = []
    for latency in COARSE_LATENCY:
        # phases from the L-STF end on, all zero up to the coarse event
        phases = nco.phases(window + 2 * WINDOW - stf_end, deciding + latency - stf_end, found.cfo_angle)
        ltf = []
        for symbol in range(2):
            first_sample = window + symbol * WINDOW
            ltf.append(fft.transform([nco.rotate(samples[position], phases[position - stf_end])
                                      for position in range(first_sample, first_sample + WINDOW)]))
        sums = snr.llft_sums(ltf[0], ltf[1], settings["threshold"])
        signal = sum(sums.signal_sub[:count]) & ((1 << 34) - 1)
        noise = sum(sums.noise_sub[:count]) & ((1 << 34) - 1)
        pair = (signal >> 2, noise >> 2)
        if pair not in pairs:
            pairs.append(pair)
    return found, stf_end, pairs


def write_case(folder):
    samples = [word & 0xFFFFFF for word in read_words(os.path.join(folder, "adc_a.hex"))]
    frames = read_words(os.path.join(folder, "frames.hex"))
    values = registers(folder)
    settings = {"ratio": values[0x00C] & 0xFF, "min_plateau": values[0x00C] >> 8 & 0xFF,
                "min_energy": values[0x00C] >> 16 & 0xFFFF, "threshold": values[0x010] & 0xFFFF}
    decided = decided_frames(frames)
    lines = []
    note = "no decision"
    if decided:
        frame, words = decided[-1]
        found, stf_end, pairs = candidates(samples, words[0], subchannels(words), settings)
        lines = ["%08X" % len(pairs)] + ["%08X %08X" % pair for pair in pairs]
        note = "frame %d, L-STF end at sample %d, coarse angle %d, %d exact pairs" % (
            frame, stf_end, signed(found.cfo_angle, 16), len(pairs))
    else:
        lines = ["00000000"]
    with open(os.path.join(folder, "last.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return note


def main():
    names = sys.argv[1:] or sorted(name for name in os.listdir(CASES)
                                   if os.path.isfile(os.path.join(CASES, name, "adc_a.hex")))
    for name in names:
        print("%s: %s" % (name, write_case(os.path.join(CASES, name))))


if __name__ == "__main__":
    main()
