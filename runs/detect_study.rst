Detector, listening and noise-estimate study
============================================

The interface specification gave no figure for the SNR at which a frame is detected, for detections without a
preamble, for the gap between frames that the block receives, or for the precision of the bins and gains. We
measured them on the RTL of commit cb75a37 (the fine CFO precision folded into the sources), which no part of this
study changed. The scripts are those of commit 46928d5.

What was run
------------

``make detect-study`` (``model/detect_study.py``, 7 minutes) passes chain A's ADC words through the NCO at phase zero,
as while the block listens, and through the detector of the bit-exact listen path model with ``DETECT`` at reset. The
rotation was first held against ``nco.rotate`` on 4,005 words, and the check fails on a rotation that is one LSB off
for one word ("rotation at phase zero differs at word 7FF7FF"). It builds frames with the model's transmitter and
channel, 200 a point, and counts a frame as detected when its L-STF end lies within 24 samples of the true one. For
detections without a preamble it listens from the first data symbol of a frame of 2,500 data symbols (10 ms) and again
920 samples after each detection, the time from a detection to listening again after an L-SIG failure on the bench.

``make noise-study`` (``model/noise_study.py``, 46 s) runs the reference receiver on 200 frames a row and forms its
weights once with its noise estimate, as the block forms it, and once with the true noise of the run.

The bench figures come from a copy of the bench with a probe, which is not part of the repository: it prints each
detection, report, state change and symbol end, and per frame and stream the RMS error against the model over the
bins with a gain. It was built from ``rtl/`` and ``tb/`` with the quick bench script and run on the twelve runs and on
cases made by the model's ``gen_cases.generate_run`` into a scratch folder. Those cases were: frames 0, 1, 2 and 4 us
apart, with ``dm_ready`` high and with ``dm_ready`` held low for 8 to 14 us from a frame's first beat; HT and VHT
frames with an L-SIG parity error; two-stream frames that fall back; ``SUBCHANNEL`` at 0xFFFF over the frames of
``formats``; and 2 to 2.4 ms of data of VHT 20 and legacy frames whose preamble and signal fields were replaced by
noise.

Detection
---------

Share of frames detected with their timing (mild channel, %)::

    20 MHz 0 Hz      SNR 11.0 12.0 13.0 14.0 15.0 16.0 16.5 17.0
    20 MHz 0 Hz      %     14   44   58   78   93   98  100  100
    40 MHz 0 Hz      SNR  8.0  9.0 10.0 10.5 11.0 12.0
    40 MHz 0 Hz      %      2   21   75   92  100  100
    80 MHz 0 Hz      SNR  5.0  6.0  6.5  7.0  7.5  8.0
    80 MHz 0 Hz      %      2   32   68   87   96  100

.. list-table:: Lowest in-band SNR from which every point detects the share (offset 0, in brackets within 200 kHz)
   :header-rows: 1

   * - Bandwidth
     - 50%
     - 99%
     - 99% over the 80 MHz channel
   * - 20 MHz
     - 13.0 dB (12.0)
     - 16.5 dB (15.5)
     - 9.9 dB (8.9)
   * - 40 MHz
     - 10.0 dB (9.0)
     - 11.0 dB (10.5)
     - 7.5 dB (7.0)
   * - 80 MHz
     - 6.5 dB (5.5)
     - 8.0 dB (7.5)
     - 7.8 dB (7.3)

The reference model document gives 3.7 dB over the channel as the SNR at which the mean ratio reaches 0.70. The block
needs 7.3 to 9.9 dB, because the plateau must hold for 32 samples and must not fail 16 samples in a row before the
L-STF ends: a 64-sample window holds only 16 independent samples of a 20 MHz frame. Frames that failed were detected
up to 431 samples early, from a plateau cut short (six of the first twelve 20 MHz frames at 14 dB). The magnitude
approximation makes a zero offset the worst case, by 0.5 to 1 dB.

Timing errors (samples, 200 frames, offsets within 200 kHz) were -9 to +16 on the mild channel. On the deep-fade
channel 2 to 5% of frames were 25 to 31 samples late, for example::

    80 MHz deep      40      97.5%      93.0%    -4   -4       4    26    31

On a channel with a second path of 0.8 times the first, 12 samples late, outside the model's profiles, 60 frames at
40 dB gave errors up to +32 samples for one stream and +36 for two-stream HT 20 frames, beyond the 32 samples that the
window back-off leaves. We take the case of an HT 20 MCS 14 frame with 49 LSB RMS of error on such a channel to be
of this kind.
The float model's detector was 39 samples late on the first of these frames, so the bench's generator refuses them.

Detections without a preamble (per ms of data)::

    frame                 SNR  data ms  detections  per ms
    VHT 20 MCS 7           20    10.00           3    0.30
    VHT 20 MCS 7           30    10.00          15    1.50
    VHT 20 MCS 7           40    10.00           5    0.50
    legacy 54 Mbit/s       30    10.00           7    0.70

None at 10 dB, and none for VHT 40 and VHT 80 data at any SNR. On the bench, 11 detections in 15.6 ms of such data
each gave a report with format 0, ok 0 and ``mac_lsig`` zero, with no subchannel active, and no bins.

Listening after a frame
-----------------------

With ``dm_ready`` high the block went from frame state 7 to 8 (and listened) 7 to 12 samples after the last sample of
each HT and VHT frame, and frames 0, 1, 2 and 4 us behind were received. After a legacy frame of one or two data
symbols it listened 2,562 and 2,585 samples after the frame's start, since the weights of a legacy frame start at its
decision. A VHT 20 frame right behind a legacy frame of one data symbol was missed (listening began at the end of its
L-STF) and its VHT-STF gave a report with ok 0. 2 us behind, listening began 158 samples before the next frame's
L-STF ended, and it was received. With ``dm_ready`` held low from a frame's first beat for 8, 10 and 12 us the block
listened 0.46 us after ``dm_ready`` returned, 3.9, 5.9 and 7.9 us after the VHT 80 frame's last sample, and for 14 us
the frame was aborted 757 samples after its last sample. In each case the frame 4 us behind was received. Behind a
legacy frame of one data symbol the same holds kept the block from listening until 16 to 22 us after its end, with
no abort, since its only data window had been read into the FFT, and the frame 4 us behind was missed.

L-SIG failures and fallback
---------------------------

All four HT and VHT frames with an L-SIG parity error were detected again about 1,900 samples after their first
detection, on their HT-STF or VHT-STF. Three gave a report with format 0 and ok 0. The fourth (HT 40) decoded a false
L-SIG that passed (0x034769, 2,619 bytes at RATE 1001) and was taken as a legacy frame: its report had ok set, bins
followed, and the block stayed busy so long that the two frames after it gave no report. With ``SUBCHANNEL`` at
0xFFFF every frame of ``formats`` was reported as an L-SIG failure with ``mac_lsig`` zero.

A VHT 80 frame of two streams and an HT 20 MCS 12 frame that fell back (acknowledge missing and late) passed the bench
against the model's one-stream equalization with chain A's first LTF: 1.28 and 0.62 LSB RMS, mean gain 254.2 and
254.9 on stream 0, stream 1 zero with gain 0.

Precision
---------

Bins against the model's MMSE result, per frame and stream over the bins with a gain (twelve runs)::

    PROBE_FRAME workload frame 0 stream 0 bins 1170 rms_error 4.44 rms_expected 354.9 gain_bias -0.06 gain_max 3
    PROBE_FRAME fading frame 0 stream 0 bins 726 rms_error 4.98 rms_expected 361.0 gain_bias 0.04 gain_max 1
    PROBE_FRAME levels frame 1 stream 0 bins 112 rms_error 11.57 rms_expected 362.0 gain_bias -0.30 gain_max 1

One-stream frames gave 0.35 to 4.98 LSB RMS (11.57 for the HT 20 frame at 14 dB and -6 dB), two-stream frames 0.58
to 4.44, and gains were within 3 LSB of the model's.

Noise estimate over the true noise, and the largest gain of a frame below the gain of the true noise (LSB)::

    frame                  SNR  frames  ratio min    1%  median   99%   max   below: median   99%    max   above: max
    legacy 24 Mbit/s        20 dB  200    0.74  0.76  1.34  4.95  5.10     18.4   96.9   98.5     19.3   (1 not decoded by the model)
    legacy 24 Mbit/s        30 dB  200    0.69  0.75  1.22  4.74  6.44     12.7   94.5  110.8     23.5
    VHT 80 MCS 0, chain A   10 dB  200    0.45  0.53  0.97  1.79  2.01     -0.1   36.7   44.0     48.3
    VHT 80 MCS 0, chain A   20 dB  200    0.46  0.48  0.93  1.83  2.50     -0.1   24.2   31.7     27.2
    VHT 80 MCS 0, chain A   30 dB  200    0.43  0.47  1.01  1.86  2.35      0.0    2.2    2.6      1.4
    VHT 20 MCS 0, chain A   20 dB  200    0.39  0.45  0.93  1.80  1.94     -0.1    7.3   15.5     15.3
    VHT 80 NSTS 2, 2x2      30 dB  200    0.33  0.45  0.96  1.78  2.16      3.2   32.7   44.4     51.7

The null-bin estimate spreads as the mean of 12 complex squares should (0.45 to 1.79 at 1% and 99%). The legacy
estimate is high, because the L-LTF difference also holds the phase drift that the residual coarse offset leaves
between the two L-LTF symbols, so legacy gains lie up to 97 LSB under the gains of the true noise.

Not checked
-----------

- Everything was measured at ``COMB_CMULS`` = 2. At 1 a legacy frame is aborted before its first data symbol, so the
  gap after it was not measured.
- Short guard intervals, whose windows start at the guard interval, were not studied.
- The sensitivity is for the mild channel. The deep-fade channel was run for timing only.
- The bench figures come from the probed copy, whose cases are not in the repository. The two-stream fallback has no
  bench run of its own (review row R36).
- The rates of detections without a preamble rest on 10 ms of data a point, and of 15 detections at most.
