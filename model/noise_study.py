"""Noise estimate behind the weights and the gains, against the true noise, on the reference model.

    python3 model/noise_study.py [--quick]

The block and the model estimate each chain's noise alike: the mean power of the null bins of the first LTF symbol,
or for a legacy frame the L-LTF difference over subchannel 0. Here the model's weights are formed once with that
estimate and once with the true noise of the run, and the gains (the diagonal of W H) are compared on every tone.
"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import receiver                               # noqa: E402
import runs                                   # noqa: E402
from runs import Entry, Run, legacy, link, vht   # noqa: E402

# The weight calls of one receive, captured with their arguments
captured = []
weights = receiver._weights


def capture(h, noise_a, noise_b):
    captured.append((h, noise_a, noise_b))
    return weights(h, noise_a, noise_b)


receiver._weights = capture


def gains(h, noise_a, noise_b):
    w = weights(h, noise_a, noise_b)
    return np.real(np.diagonal(w @ h, axis1=1, axis2=2)).T


def study(name, spec, snr, mode, frames, seed):
    ratios = []
    shortfalls = []
    excesses = []
    skipped = 0
    for index in range(frames):
        run = Run(name, seed + index, [Entry(spec, link(snr, 10 * seed + index))])
        adc_a, adc_b, records, _ = runs.assemble(run)
        record = records[0]
        captured.clear()
        receiver.receive((adc_a, adc_b), record, mode)
        if not captured:
            skipped += 1
            continue
        h, noise_a, noise_b = captured[0]
        true_a, true_b = record.bin_noise
        chains = h.shape[1]
        if chains == 1:
            true_b = true_a
        ratios.append(noise_a / true_a)
        if chains == 2:
            ratios.append(noise_b / true_b)
        tones = np.abs(h).sum(axis=(1, 2)) > 0
        estimated = 255 * gains(h, noise_a, noise_b)[:, tones]
        exact = 255 * gains(h, true_a, true_b)[:, tones]
        shortfalls.append(np.max(exact - estimated))
        excesses.append(np.max(estimated - exact))
    ratios = np.array(ratios)
    shortfalls = np.array(shortfalls)
    excesses = np.array(excesses)
    print("%-22s %3d dB %4d   %5.2f %5.2f %5.2f %5.2f %5.2f   %6.1f %6.1f %6.1f   %6.1f"
          % (name, snr, frames, ratios.min(), np.percentile(ratios, 1), np.median(ratios), np.percentile(ratios, 99),
             ratios.max(),
             np.median(shortfalls), np.percentile(shortfalls, 99), shortfalls.max(), excesses.max())
          + ("   (%d not decoded by the model)" % skipped if skipped else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="fewer frames")
    args = parser.parse_args()
    frames = 20 if args.quick else 200

    print("Noise estimate over true noise per chain, and the largest gain of a frame below (above) the gain that the")
    print("true noise gives, in LSB of 255, over the tones of the frame, mild channel")
    print("frame                  SNR  frames  ratio min    1%  median   99%   max   below: median   99%    max"
          "   above: max")
    study("legacy 24 Mbit/s", legacy(24, data=1), 20, 0, frames, 1000)
    study("legacy 24 Mbit/s", legacy(24, data=1), 30, 0, frames, 2000)
    study("VHT 80 MCS 0, chain A", vht(80, 0), 10, 1, frames, 3000)
    study("VHT 80 MCS 0, chain A", vht(80, 0), 20, 1, frames, 4000)
    study("VHT 80 MCS 0, chain A", vht(80, 0), 30, 1, frames, 5000)
    study("VHT 20 MCS 0, chain A", vht(20, 0), 20, 1, frames, 6000)
    study("VHT 80 NSTS 2, 2x2", vht(80, 4, nsts=2), 30, 3, frames, 7000)


if __name__ == "__main__":
    main()
