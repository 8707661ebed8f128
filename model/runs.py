from dataclasses import dataclass, field

import numpy as np

import channel
import phy
import receiver
from channel import ChannelSpec
from transmitter import STF_SAMPLES, FrameSpec, build_frame

LEAD = 480                         # 6 us of noise before the first frame
GAP = 1280                         # 16 us from the end of a frame to the next start
SHORT_GAP = 1120                   # 14 us, after a frame that sends no bins
TAIL = 1280
NOISE_RAMP = 160                   # noise level changes only this far inside a gap


@dataclass
class Entry:
    frame: FrameSpec
    link: ChannelSpec
    scenario: str = "normal"       # normal, fallback, abort, missed
    gap: int = GAP
    check_bins: bool = True
    ack_cycles: int = None         # wake run: rf_wake_ack this many core cycles after rf_wake_req


@dataclass
class Run:
    name: str
    seed: int
    entries: list
    register_writes: list = field(default_factory=list)
    tail: int = TAIL
    min_energy: int = receiver.DETECT_MIN_ENERGY   # DETECT[31:16] as the run's register writes leave it
    appended: list = field(default_factory=list)   # runs drawn on their own and played after this one's samples


@dataclass
class Record:
    entry: Entry
    frame: object
    start: int
    bin_noise: tuple = None
    paths: list = None
    timing_error: int = 0          # detected stf_end_index minus the true L-STF end
    level_db: float = 0.0          # ADC level applied, relative to SIGNAL_RMS
    plateau_middle: int = 0


# RUN TABLE
def vht(width, mcs, data=1, nsts=1, **options):
    return FrameSpec("vht", width, mcs, nsts, data_symbols=data, **options)


def ht(width, mcs, data=2, **options):
    return FrameSpec("ht", width, mcs, phy.ht_space_time_streams(mcs, options.get("stbc", 0)), data_symbols=data,
                     **options)


def legacy(rate, data=2, **options):
    return FrameSpec("legacy", 20, rate, 1, data_symbols=data, **options)


def link(snr, seed, **options):
    return ChannelSpec(snr_db=snr, seed=seed, **options)


LOW_LEVEL_WRITES = [(0x00C, 0x0008_20B4)]     # DETECT minimum energy 8
WAKE_WRITES = [(0x004, 0x0000_0007), (0x014, 0x0000_00C8)]   # force_wake, SETTLE 200
BOUNDARY_ACK_CYCLES = (4761, 4762, 4760)
BRACKET_ACK_CYCLES = (4748, 4774)

# signal fields beyond the block, written over HT-SIG or VHT-SIG-A: (first bit, width, value)
HT_MCS_17 = ((0, 7, 17),)
HT_EXTENSION_STREAM = ((32, 2, 1),)
VHT_NSTS_3 = ((10, 3, 2),)
VHT_MCS_11 = ((28, 4, 11),)


def long_frame(name, offset_hz, seed, level_db):
    """One VHT 80 MCS 2 frame of 48 data symbols at 40 dB SNR over the mild channel, as a run of its own."""
    entry = Entry(vht(80, 2, data=48), link(40, seed, level_db=level_db, cfo_hz=offset_hz))
    return Run(name, 300 + seed, [entry], register_writes=LOW_LEVEL_WRITES, min_energy=0x0008)


RUNS = [
    # A failed or unsupported frame is followed 14 us later by a good one. The fourth frame is an HT NDP.
    Run("formats", 1, [
        Entry(legacy(36), link(30, 11)),
        Entry(vht(80, 2, crc_error=True), link(38, 171), check_bins=False),
        Entry(ht(20, 0), link(30, 12), gap=SHORT_GAP),
        Entry(ht(20, 1, data=1, sig_fields=HT_EXTENSION_STREAM), link(38, 172), check_bins=False),
        Entry(ht(40, 4), link(30, 13), gap=SHORT_GAP),
        Entry(ht(20, 0, data=0), link(30, 173)),
        Entry(vht(20, 2), link(30, 14), gap=SHORT_GAP),
        Entry(vht(80, 1, sig_fields=VHT_NSTS_3), link(38, 174), check_bins=False),
        Entry(vht(40, 5), link(30, 15), gap=SHORT_GAP),
        Entry(vht(40, 3, sig_fields=VHT_MCS_11), link(38, 175), check_bins=False),
        Entry(vht(80, 8), link(34, 16), gap=SHORT_GAP),
    ], appended=[
        # HT MCS 8 to 15 with STBC has three or four space-time streams and four HT-LTFs, so it is beyond the block
        Run("formats_stbc", 14, [
            Entry(ht(20, 13, stbc=1), link(38, 176), check_bins=False),
            Entry(vht(40, 3), link(30, 17), gap=SHORT_GAP),
            Entry(ht(40, 10, stbc=2), link(38, 177), check_bins=False),
            Entry(ht(20, 2), link(30, 18), gap=SHORT_GAP),
        ]),
    ]),
    Run("fading", 2, [
        Entry(vht(80, 0, data=2), link(28, 21, taps="deep")),
        Entry(vht(80, 9), link(27, 22, taps="deep")),
    ]),
    Run("workload", 3, [
        Entry(vht(80, 4, data=4, nsts=2), link(36, 31)),
        Entry(vht(80, 4, data=4, nsts=2), link(36, 32)),
    ]),
    Run("backpressure", 4, [
        Entry(vht(80, 3, data=2), link(28, 41)),
        Entry(vht(40, 2, data=2, nsts=2), link(36, 42)),
    ], appended=[
        # dm_ready is held low from the second symbol of the first frame until after the second frame's signal
        # fields, so that the beats held from the aborted symbol leave just before the next frame's bins
        Run("backpressure_abort", 43, [
            Entry(vht(80, 4, data=10), link(34, 431), scenario="abort", check_bins=False),
            Entry(vht(40, 3), link(30, 432)),
        ]),
    ]),
    Run("escalate", 5, [
        Entry(vht(20, 4, nsts=2), link(36, 51)),
        Entry(vht(40, 3, data=2, nsts=2, stbc=True), link(36, 52)),
        Entry(ht(20, 12), link(36, 53)),
        Entry(vht(80, 9), link(27, 54)),
        Entry(vht(80, 2), link(25, 55)),
    ], appended=[
        # Behind an echo 2 dB down at 12 samples the detector is 5 and 7 samples late, inside the 24 samples that the
        # bin tolerances cover
        Run("escalate_echo", 56, [
            Entry(ht(40, 9, data=1), link(24, 602, taps="echo")),
            Entry(vht(80, 4, nsts=2), link(36, 707, taps="echo")),
        ]),
    ]),
    Run("resets", 6, [
        Entry(legacy(54), link(30, 61)),
        Entry(vht(20, 3, nsts=2), link(36, 62), gap=1600),
        Entry(legacy(24), link(30, 63), gap=1600),
        Entry(vht(40, 4), link(30, 64), gap=1600),
        Entry(legacy(36), link(30, 65), gap=1600),
    ], register_writes=[(0x010, 0x0000_0010), (0x018, 0x0001_C000), (0x030, 0x4E84_319A)]),
    Run("wake", 7, [
        Entry(vht(80, 9), link(27, 71), scenario="fallback"),
        Entry(vht(80, 9), link(27, 72), scenario="fallback", gap=1920),
        Entry(vht(80, 9), link(27, 73), gap=1920),
    ], register_writes=WAKE_WRITES, appended=[
        # The acknowledge steps over the cycle in which it and SETTLE end at the liveness check, 4,761 cycles
        # after the request. Chain B's last live frame ended more than 1,000 samples further into its listening
        # time than these frames' first VHT-LTF window.
        Run("wake_boundary", 74, [
            Entry(vht(40, 3, data=2), link(35, 740 + k, taps="flat"), ack_cycles=cycles)
            for k, cycles in enumerate(BOUNDARY_ACK_CYCLES)
        ], register_writes=WAKE_WRITES),
        # An acknowledge raised on a clock edge is taken on that edge or the next, and the liveness check moves by
        # a cycle with the phase of the ADC clock, so a netlist's boundary may lie a cycle or two away from the
        # RTL's. These frames stand 13 cycles before and after it, so that one goes live and one falls back.
        Run("wake_bracket", 75, [
            Entry(vht(40, 3, data=2), link(35, 750 + k, taps="flat"), ack_cycles=cycles)
            for k, cycles in enumerate(BRACKET_ACK_CYCLES)
        ], register_writes=WAKE_WRITES),
    ]),
    Run("stall", 8, [
        Entry(vht(80, 2, data=6), link(30, 81), scenario="abort", check_bins=False),
        Entry(vht(40, 3), link(30, 82), gap=1920),
    ]),
    Run("sigerr", 9, [
        Entry(legacy(36, parity_error=True), link(30, 91), check_bins=False),
        Entry(vht(20, 0, crc_error=True), link(30, 92), check_bins=False),
        Entry(FrameSpec("noise_burst"), link(30, 93, taps="flat"), check_bins=False),
        Entry(FrameSpec("stf_burst"), link(30, 94), check_bins=False),
        Entry(ht(20, 2, crc_error=True), link(38, 96), check_bins=False),
        Entry(vht(20, 1), link(30, 95), gap=SHORT_GAP),
        Entry(ht(20, 1, data=1, sig_fields=HT_MCS_17), link(38, 97), check_bins=False),
        Entry(ht(20, 3, data=9, short_gi=True), link(38, 98, taps="flat"), gap=SHORT_GAP, check_bins=False),
    ], appended=[
        # The block listens again about 13 us after the lone L-STF's end, when the legacy frame's L-STF has about
        # 30 samples fewer left than detection needs, and it must not find that frame. A detector that took a plateau
        # before its 128 samples of history were filled would find it with about 30 samples to spare.
        Run("late_listen", 95, [
            Entry(FrameSpec("stf_burst"), link(30, 951), check_bins=False),
            Entry(legacy(24, data=1), link(30, 952), scenario="missed", gap=424, check_bins=False),
        ]),
    ]),
    Run("chains", 10, [
        Entry(vht(80, 9), link(26, 101, chain_b_gain_db=-12, chain_b_noise_db=12)),
        Entry(vht(40, 8), link(25, 102, chain_b_gain_db=-12, chain_b_noise_db=12)),
    ]),
    Run("cfo", 11, [
        Entry(vht(80, 3), link(10, 111, cfo_hz=200e3), check_bins=False),
        Entry(vht(20, 5), link(14, 112, cfo_hz=-180e3), check_bins=False),
        Entry(vht(40, 3, data=2, short_gi=True), link(10, 113, cfo_hz=120e3), check_bins=False),
    ], appended=[
        # Short-GI frames on a flat channel with small offsets, whose data bins are held to the ideal equalized
        # symbol with the tolerance of a long-GI symbol
        Run("short_gi", 12, [
            Entry(vht(20, 4, data=3, short_gi=True), link(38, 114, taps="flat", cfo_hz=7e3)),
            Entry(vht(40, 3, data=3, short_gi=True), link(38, 115, taps="flat", cfo_hz=-4e3)),
            Entry(vht(80, 0, data=3, short_gi=True), link(38, 116, taps="flat", cfo_hz=9e3)),
            Entry(ht(20, 2, data=2, short_gi=True), link(38, 117, taps="flat", cfo_hz=-9e3)),
            Entry(ht(40, 4, data=2, short_gi=True), link(38, 118, taps="flat", cfo_hz=3e3)),
        ]),
        # HT short-GI frames coded with LDPC whose payload fills its last symbols, so that the standard's LDPC rule
        # adds symbols: 9 instead of 8 at MCS 4, and 6 instead of 4 at MCS 1 with STBC. The third, HT 40 MCS 7 with
        # LENGTH 100, has one codeword of 1944 bits and no punctured bit, so it keeps its 2 symbols.
        Run("short_gi_ldpc", 13, [
            Entry(ht(20, 4, data=9, short_gi=True, ldpc=True, ht_length=154),
                  link(38, 119, taps="flat", cfo_hz=5e3)),
            Entry(ht(20, 1, data=6, stbc=1, short_gi=True, ldpc=True, ht_length=24),
                  link(38, 120, taps="flat", cfo_hz=-6e3)),
            Entry(ht(40, 7, data=2, short_gi=True, ldpc=True, ht_length=100),
                  link(38, 178, taps="flat", cfo_hz=4e3)),
        ]),
        # Short-GI frames from two transmit antennas with the standard's cyclic shifts, each antenna on a single
        # path. The second antenna's copy keeps the correlation ratio above the threshold for up to 20 samples into
        # the L-LTF, so a detector that takes the L-STF end from the plateau's fall alone places their data windows
        # in the next symbol.
        Run("csd", 16, [
            Entry(ht(20, 15, short_gi=True), link(38, 1601, taps="flat", cfo_hz=6e3)),
            Entry(ht(20, 8, short_gi=True), link(38, 1602, taps="flat", cfo_hz=-8e3), gap=SHORT_GAP),
            Entry(ht(20, 12, short_gi=True), link(38, 1603, taps="flat", cfo_hz=2e3), gap=SHORT_GAP),
            Entry(ht(40, 10, short_gi=True), link(38, 1604, taps="flat", cfo_hz=-5e3), gap=SHORT_GAP),
            Entry(ht(40, 14, short_gi=True), link(38, 1605, taps="flat", cfo_hz=9e3), gap=SHORT_GAP),
            Entry(ht(20, 5, stbc=1, short_gi=True), link(38, 1606, taps="flat", cfo_hz=-3e3), gap=SHORT_GAP),
            Entry(ht(40, 2, stbc=1, short_gi=True), link(38, 1607, taps="flat", cfo_hz=7e3), gap=SHORT_GAP),
            Entry(vht(20, 6, data=2, nsts=2, short_gi=True), link(38, 1608, taps="flat", cfo_hz=-9e3), gap=SHORT_GAP),
            Entry(vht(40, 4, data=2, nsts=2, short_gi=True), link(38, 1609, taps="flat", cfo_hz=4e3), gap=SHORT_GAP),
            Entry(vht(80, 2, data=2, nsts=2, short_gi=True), link(38, 1610, taps="flat", cfo_hz=-6e3), gap=SHORT_GAP),
            Entry(vht(20, 3, data=2, nsts=2, stbc=True, short_gi=True), link(38, 1611, taps="flat", cfo_hz=8e3),
                  gap=SHORT_GAP),
            Entry(vht(40, 0, data=2, nsts=2, stbc=True, short_gi=True), link(38, 1612, taps="flat", cfo_hz=-2e3),
                  gap=SHORT_GAP),
            Entry(vht(80, 1, data=2, nsts=2, stbc=True, short_gi=True), link(38, 1613, taps="flat", cfo_hz=5e3),
                  gap=SHORT_GAP),
        ]),
    ]),
    # The minimum energy is lowered to 8 so that the frames at -18 dB are still detected. The noise that rises
    # before the 14 dB frame is then above the detector's floor. The fifth and sixth frames carry 18 dB more noise
    # in some subchannels, whose signal-field weights fall to about 4 against 255, so that some QBPSK values of
    # VHT-SIG-A2 fall below 64. The seventh has two streams on a flat channel, so one phase holds across its bins.
    Run("levels", 241, [
        Entry(vht(80, 2), link(30, 121, level_db=-18)),
        Entry(ht(20, 0), link(14, 122, level_db=-6)),
        Entry(vht(40, 5), link(24, 123, level_db=4)),
        Entry(vht(20, 1), link(30, 124, peak=0.96, cfo_hz=150e3)),
        Entry(vht(80, 1), link(30, 125, taps="deep", level_db=-12, subchannel_noise_db=(0, 18, 18, 18)),
              check_bins=False),
        Entry(vht(40, 1), link(30, 126, level_db=-15, subchannel_noise_db=(0, 18, 0, 0)), check_bins=False),
        Entry(vht(40, 3, data=3, nsts=2), link(40, 127, taps="flat", level_db=-20)),
    ], register_writes=LOW_LEVEL_WRITES, min_energy=0x0008, appended=[
        # One-stream VHT 80 frames at the two lowest levels on a flat channel at 40 dB, where the noise of each
        # subchannel's L-LTF sums is a few LSB and the signal-field products are small, with their bins checked
        Run("flat_low", 242, [
            Entry(vht(80, 3), link(40, 128, taps="flat", level_db=-18)),
            Entry(vht(80, 3), link(40, 129, taps="flat", level_db=-20)),
        ], register_writes=LOW_LEVEL_WRITES, min_energy=0x0008),
        # A VHT 40 frame at -19 dB behind notches, with 9 dB more noise in its second subchannel. That subchannel's
        # signal-field weight is 52, and two QBPSK values of VHT-SIG-A2 come to 52, whose leading one is bit 5.
        Run("sig_small", 250, [
            Entry(vht(40, 0), link(32, 1811, taps="deep", level_db=-19, subchannel_noise_db=(0, 9, 0, 0)),
                  check_bins=False),
        ], register_writes=LOW_LEVEL_WRITES, min_energy=0x0008),
        # Long frames for the residual carrier offset, each drawn as a run of its own so that the frames above keep
        # their samples. They are the four frames at -18 dB of the long-frame study and the one of twelve alike at
        # 0 dB that failed earliest on the 9-bit fine estimate.
        long_frame("long_p200_1", 200e3, 751, -18),
        long_frame("long_m050_0", -50e3, 720, -18),
        long_frame("long_p050_0", 50e3, 710, -18),
        long_frame("long_p120_1", 120e3, 731, -18),
        long_frame("long_p200_0_at00", 200e3, 800, 0),
    ]),
]


# ASSEMBLY
def occupied_tones(spec):
    if spec.format in ("legacy", "stf_burst"):
        return 52
    if spec.format == "noise_burst":
        return 242
    return {20: 56, 40: 114, 80: 242}[spec.width]


def assemble(run):
    """Transmit, propagate and quantise a run. Returns (adc chain A, adc chain B, records)."""
    rng = np.random.default_rng(run.seed)
    records = []
    position = LEAD
    for index, entry in enumerate(run.entries):
        if index:
            position += entry.gap
        frame = build_frame(entry.frame, rng)
        records.append(Record(entry, frame, position))
        position += frame.length
    total = position + run.tail

    signal = np.zeros((2, total + channel.MAX_DELAY), dtype=complex)
    knots = []
    levels = []
    for record in records:
        spec = record.entry.link
        link_rng = np.random.default_rng(spec.seed)
        frame = record.frame
        record.paths = channel.draw_paths(spec, 2, frame.tx_count, link_rng)
        n = np.arange(record.start, record.start + frame.length + channel.MAX_DELAY)
        rotation = np.exp(2j * np.pi * spec.cfo_hz / phy.SAMPLE_RATE * n)
        chain_gain = (1.0, 10 ** (spec.chain_b_gain_db / 20))
        received = [channel.apply_paths(frame.samples, record.paths[c]) * rotation * chain_gain[c] for c in range(2)]
        adc_gain = 10 ** (spec.level_db / 20)
        if spec.peak is not None:
            largest = max(max(np.max(np.abs(x.real)), np.max(np.abs(x.imag))) for x in received)
            adc_gain = spec.peak * channel.ADC_LIMIT / (largest * channel.ADC_UNIT)
        record.level_db = 20 * np.log10(adc_gain)
        for c in range(2):
            signal[c, n] += received[c] * adc_gain
        variance = channel.noise_variance(spec.snr_db, occupied_tones(record.entry.frame)) * adc_gain ** 2
        level = np.array([variance, variance * 10 ** (spec.chain_b_noise_db / 10)])

        # coloured noise has its own generator, so that the white noise of every run stays as it was
        if any(spec.subchannel_noise_db):
            band_rng = np.random.default_rng(spec.seed + 2000)
            for c in range(2):
                signal[c, n] += channel.subchannel_noise(len(n), level[c], spec.subchannel_noise_db, band_rng)
        knots += [record.start - NOISE_RAMP, record.start + frame.length + NOISE_RAMP]
        levels += [level, level]
        unit = channel.ADC_UNIT ** 2
        record.bin_noise = tuple(phy.FFT_SIZE * (level[c] * unit + channel.QUANTISATION_VARIANCE)
                                 for c in range(2))

    levels = np.array(levels)
    time = np.arange(total)
    noise_rng = np.random.default_rng(run.seed + 1000)
    adc = []
    clipped = 0
    for c in range(2):
        sigma = np.sqrt(np.interp(time, knots, levels[:, c]) / 2)
        noise = sigma * (noise_rng.standard_normal(total) + 1j * noise_rng.standard_normal(total))
        samples, count = channel.quantise(signal[c, :total] + noise)
        adc.append(samples)
        clipped += count

    # frame timing as the specified detector finds it
    detections = receiver.detect(adc[0], run.min_energy)
    for record in records:
        true_end = record.start + STF_SAMPLES
        found = [d for d in detections if record.start <= d[0] < true_end + 64]
        if found:
            record.timing_error = found[0][1] - true_end
            record.plateau_middle = found[0][2]
        else:
            assert record.entry.frame.format == "noise_burst", "frame at %d not detected" % record.start
    return adc[0], adc[1], records, clipped


def assemble_all(run):
    """A run followed by its appended runs, each assembled alone, with the records moved to their place."""
    adc_a, adc_b, records, clipped = assemble(run)
    for part in run.appended:
        assert part.register_writes == run.register_writes and part.min_energy == run.min_energy, part.name
        more_a, more_b, more_records, more_clipped = assemble(part)
        for record in more_records:
            record.start += len(adc_a)
            record.plateau_middle += len(adc_a)
        adc_a = np.concatenate([adc_a, more_a])
        adc_b = np.concatenate([adc_b, more_b])
        records += more_records
        clipped += more_clipped
    return adc_a, adc_b, records, clipped


# EXPECTATIONS
def expected_mode(record, result):
    spec = record.entry.frame
    if spec.format == "legacy":
        return 0
    if record.entry.scenario == "fallback":
        return 1
    if result.wake:
        return 3 if record.frame.tx_count == 2 else 2
    return 1


def report_fields(record):
    """Report fields from the transmitted bits, as the standard defines them."""
    frame = record.frame
    spec = frame.spec
    if spec.format in ("noise_burst", "stf_burst"):
        return None
    lsig_ok = phy.lsig_parity_ok(frame.lsig) and tuple(frame.lsig[0:4]) in phy.VALID_RATE_CODES
    fields = {"lsig": phy.bits_to_int(frame.lsig), "siga": 0, "format": 0, "ok": lsig_ok,
              "nsts": 1, "sig2_end": None, "emitted": 0, "hltf": None}
    if not lsig_ok:
        return fields
    if spec.format == "legacy":
        fields["emitted"] = frame.emitted
        return fields
    fields["format"] = 1 if spec.format == "ht" else 2
    fields["siga"] = phy.bits_to_int(frame.siga)
    fields["ok"] = phy.sig_crc_ok(frame.siga)
    fields["nsts"] = spec.nsts
    sig2 = next(s for s in frame.symbols if s.kind == "SIG2")
    fields["sig2_end"] = record.start + sig2.start + sig2.guard + phy.FFT_SIZE - 1
    first_hltf = next(s for s in frame.symbols if s.kind == "HLTF")
    fields["hltf"] = record.start + first_hltf.body - receiver.WINDOW_BACKOFF
    if fields["ok"] and phy.sig_unsupported(fields["format"], frame.siga):
        fields["format"] = 3
    elif fields["ok"]:
        fields["emitted"] = frame.emitted
    return fields
