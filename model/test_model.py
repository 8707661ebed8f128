import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import phy                                   # noqa: E402
import receiver                              # noqa: E402
import runs                                  # noqa: E402

# ANNEX EXAMPLE OF IEEE 802.11-2016 (36 Mbit/s, LENGTH 100): SIGNAL, coded and interleaved bits
ANNEX_SIGNAL = "101100010011000000000000"
ANNEX_CODED = "110100011010000100000010001111100111000000000000"
ANNEX_INTERLEAVED = "100101001101000000010100100000110010010010010100"

# CRC-8 catalogue check value of the generator x^8+x^2+x+1 ("123456789", preset 0, not inverted)
CRC_CHECK_VALUE = 0xF4

results = []
timings = []


def check(name, passed, detail=""):
    results.append(passed)
    print("%s %s%s" % ("PASS" if passed else "FAIL", name, (": " + detail) if detail else ""))


def bits(text):
    return [int(c) for c in text]


def test_signal_field(bad_input):
    signal = bits(ANNEX_SIGNAL)
    if bad_input:
        signal[7] ^= 1
    built = phy.lsig_bits(phy.LEGACY_RATES[36][0], 100)
    check("annex L-SIG bits", built == signal)
    check("annex L-SIG parity", phy.lsig_parity_ok(signal))
    coded = phy.bcc_encode(signal)
    check("annex BCC coded bits", coded == bits(ANNEX_CODED))
    check("annex interleaved bits", phy.interleave(coded) == bits(ANNEX_INTERLEAVED))
    check("deinterleave inverts interleave", list(phy.deinterleave(phy.interleave(coded))) == coded)


def test_crc():
    message = []
    for character in b"123456789":
        message += [(character >> (7 - i)) & 1 for i in range(8)]
    check("CRC-8 generator check value", phy.crc8(message, preset=0, invert=False) == CRC_CHECK_VALUE)
    rng = np.random.default_rng(5)
    field = list(rng.integers(0, 2, 34))
    sig = field + phy.crc_bits(field) + [0] * 6
    damaged = list(sig)
    damaged[12] ^= 1
    check("SIG CRC accepts its own CRC and rejects a flipped bit", phy.sig_crc_ok(sig) and not phy.sig_crc_ok(damaged))


def test_viterbi():
    rng = np.random.default_rng(7)
    clean = 0
    noisy = 0
    for trial in range(20):
        message = list(rng.integers(0, 2, 42)) + [0] * 6
        coded = np.array(phy.bcc_encode(message)) * 2.0 - 1.0
        clean += phy.viterbi_decode(coded) == message
        noisy += phy.viterbi_decode(coded + 0.6 * rng.standard_normal(coded.size)) == message
    check("Viterbi decodes clean code words", clean == 20, "%d of 20" % clean)
    check("Viterbi decodes code words with noise of 0.6 RMS on unit soft values", noisy == 20, "%d of 20" % noisy)


def test_ht_data_symbols(lengths):
    # the two frames of the short_gi_ldpc run, worked by hand from clause 19.3.11.7.5
    check("HT LDPC symbols, MCS 4, LENGTH 154: N_shrt 210 and N_punc 70 add a symbol to 8",
          phy.ht_data_symbols(154, 4, 20, 0, 1) == 9)
    check("HT LDPC symbols, MCS 1 with STBC, LENGTH 24: N_shrt 116 and N_punc 116 add two symbols to 4",
          phy.ht_data_symbols(24, 1, 20, 1, 1) == 6)
    mismatches = phy.check_ht_data_symbols(lengths)
    check("HT data symbols in integers against the rational form, LENGTH %d to %d" % (lengths[0], lengths[-1]),
          not mismatches, "%d differ, first %s" % (len(mismatches), mismatches[:1]) if mismatches else "")


def test_runs():
    for run in runs.RUNS:
        adc_a, adc_b, records, _ = runs.assemble_all(run)
        adc = (adc_a, adc_b)
        detections = receiver.detect(adc_a, run.min_energy)
        for record in records:
            spec = record.entry.frame
            end = record.start + record.frame.length
            found = [d for d in detections if record.start <= d[0] < end + 64]
            label = "%s %s %d MHz at %d" % (run.name, spec.format, spec.width, record.start)
            if spec.format == "noise_burst":
                check(label + ": no detection", not found)
                continue
            stf_end = record.start + 640
            timing = found[0][1] - stf_end if found else None
            timings.append(timing)
            check(label + ": detected, window inside the tolerance's %d samples" % receiver.WINDOW_SHIFT_MARGIN,
                  timing is not None and abs(timing) <= receiver.WINDOW_SHIFT_MARGIN, "stf_end error %s" % timing)
            if spec.format == "stf_burst":
                continue
            fields = runs.report_fields(record)
            result = receiver.receive(adc, record, 0, want_outputs=False)
            decoded = result.lsig == list(record.frame.lsig)
            if fields["format"]:
                # an unsupported frame (format 3) is decoded as the HT or VHT frame it is
                decoded_format = 1 if spec.format == "ht" else 2
                decoded = (decoded and result.siga == list(record.frame.siga)
                           and result.format == decoded_format and fields["format"] in (decoded_format, 3))
            check(label + ": signal fields decoded", decoded)
            if not (record.entry.check_bins and fields["emitted"]):
                continue
            mode = runs.expected_mode(record, result)
            test_tolerance(adc, record, mode, label)


def test_tolerance(adc, record, mode, label):
    """Tolerances made from shifts of 16 must also hold for other shifts and coarse CFO points.

    Short-GI data symbols are then windowed as a block would window them, half-way into the guard interval at the
    shifted timing. Windows at the start of the guard interval with the timing 6 samples early must fail.
    """
    nominal = receiver.receive(adc, record, mode)
    shifted = [receiver.receive(adc, record, mode, offset=d) for d in (-16, 16)]
    backoff = receiver.SHORT_GI_BACKOFF
    variants = [receiver.receive(adc, record, mode, offset=d, short_gi_backoff=backoff) for d in (-12, -6, 6, 12)]
    variants.append(receiver.receive(adc, record, mode, coarse_offset=-100, short_gi_backoff=backoff))
    misses, values = tolerance_misses(record, mode, nominal, shifted, variants)
    check(label + ": tolerance holds for shifts of 6 and 12 and a moved coarse CFO point",
          misses == 0, "%d of %d bin values outside" % (misses, values))
    if record.entry.frame.short_gi:
        early = [receiver.receive(adc, record, mode, offset=-6, short_gi_backoff=receiver.WINDOW_BACKOFF)]
        misses, values = tolerance_misses(record, mode, nominal, shifted, early)
        check(label + ": tolerance fails short-GI windows at the start of the guard interval, 6 samples early",
              misses > 0, "%d of %d bin values outside" % (misses, values))


def tolerance_misses(record, mode, nominal, shifted, variants):
    misses = 0
    values = 0
    for index, z in enumerate(nominal.outputs):
        observed = np.zeros(z.shape)
        for other in shifted:
            change = other.outputs[index] - z
            observed = np.maximum(observed, np.maximum(np.abs(change.real), np.abs(change.imag)))
        tol = receiver.tolerance(nominal.sigma[index], z, observed)
        live = nominal.gains[index] > 0
        if mode == 0:
            for s in (1, 2, 3):
                live[0, list(receiver.LEGACY_BINS[s])] = False
        if record.entry.frame.format == "vht" and z.shape[0] == 2:
            for k in phy.PILOTS[record.entry.frame.width]:
                live[:, phy.bin_of(phy.frame_centre(record.entry.frame.width) + k)] = False
        i, q = receiver.quantise_output(z)
        for other in variants:
            oi, oq = receiver.quantise_output(other.outputs[index])
            error = np.maximum(np.abs(oi - i), np.abs(oq - q))
            misses += int(np.count_nonzero((error > tol) & live))
            values += int(np.count_nonzero(live))
    return misses, values


def main():
    bad_input = "--bad-input" in sys.argv
    test_signal_field(bad_input)
    test_crc()
    test_viterbi()
    test_ht_data_symbols(range(4096) if "--quick" in sys.argv else range(65536))
    if "--quick" not in sys.argv:
        test_runs()
    if timings:
        known = [t for t in timings if t is not None]
        print("detector stf_end error over %d bursts: %d to %d samples, mean %.1f"
              % (len(known), min(known), max(known), np.mean(known)))
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
