Long-frame study: precision of the fine CFO estimate
====================================================

A VHT 80 frame of 48 data symbols at -18 dB input level and 40 dB SNR failed the bench on the unmutated RTL in a
trial run, with the phase of the equalized bins drifting over the frame (``signoff/pending``, row ``long_frames``).
The block does no pilot tracking, so any difference between its carrier offset estimate and the model's turns every
bin by the same growing angle, and the model's tolerances have no term that grows with the symbol number. We measured
where the difference comes from. The RTL is that of commit 8f79bb6 as it stands at commit 4c5e3ae, and the bench
that of commit da91b90. Neither was changed, and no case was added to ``tests/cases``.

What was run
------------

``model/long_frame.py`` builds the cases from the model's own transmitter, channel and receiver and writes them into a
build folder only. Every frame is VHT 80 MCS 2, one stream, on the mild channel at 40 dB SNR:

* 12 frames of 48 data symbols at -18 dB, one a run, at offsets of 0, +/-50, +120, -180 and +200 kHz (the last three
  are the offsets of the ``cfo`` run), from two seeds each,
* 2 frames of 48 data symbols at 0 dB, at +50 and -180 kHz,
* two runs of 48 short frames each (one data symbol), at -18 dB and at 0 dB, with the offsets in turn, for the
  spread of the estimate.

The runs at -18 dB write 8 to the minimum energy of DETECT, as ``levels`` does. The bench was built with Verilator
5.046 with sign-off's options, from ``rtl/``, ``tb/lrx_tb.sv`` and the macro models of ``tb/macros``. The generator
also writes a latch model of the ICG cell and a probe module that a ``bind`` places in the bench from the build
folder. The probe prints nothing. It writes the coarse angle, the L-LTF bin pairs that ``lrx_snr`` takes in, its
correlation, the fine angle, the NCO step after the fine correction and every demapper beat to a file::

    python3 model/long_frame.py generate --out $OUT
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $OUT/obj --cc --main --exe \
        --prefix Vbench --top-module lrx_tb -o bench --x-initial unique --x-assign unique \
        -Itb -Irtl $OUT/models.sv rtl/*.sv tb/lrx_tb.sv $OUT/long_probe.sv
    make -C $OUT/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    (cd $OUT && obj/bench +verilator+seed+1 +test=long_p050_0 +period_ns=0.8928 +probe=long_p050_0.probe)
    python3 model/long_frame.py analyse --out $OUT

A long frame takes 7 s of simulation and a run of 48 short frames 95 s. ``analyse`` reads the probes, repeats the
SNR unit's arithmetic on the probed bins (it matched the RTL's correlation bit for bit in all 110 frames), computes
the exact angle of the same bins, finds the model window that the block's bins came from, and measures the phase of
every emitted symbol against the model's bins.

Long frames on the RTL
----------------------

The block's estimate is the frequency of its NCO step after the fine correction. The drift is the slope of the
phase of the emitted symbols against the model's, and it agrees with the difference of the estimates within 0.2 Hz in
every frame. The allowance is the offset at which the last symbol reaches the bench's RMS limit (0.30 of the RMS
tolerance), given the error that the block shows without the drift. The symbols are counted from VHT-SIG-B (0).

.. list-table::
   :header-rows: 1

   * - Case
     - True CFO (Hz)
     - Block minus model (Hz)
     - Drift (Hz)
     - RMS ratio, symbol 24 and 48
     - First symbol over 0.30
     - First failing bin in symbol
     - Allowance (Hz)
   * - 0 kHz, seed 0
     - 0
     - -123.1
     - +123.1
     - 0.95, 1.85
     - 7
     - 17
     - 19.6
   * - 0 kHz, seed 1
     - 0
     - +19.7
     - -19.8
     - 0.16, 0.30
     - none
     - none
     - 19.7
   * - +50 kHz, seed 0
     - +50,000
     - -167.1
     - +167.2
     - 1.28, 2.47
     - 5
     - 11
     - 19.7
   * - +50 kHz, seed 1
     - +50,000
     - -78.0
     - +78.0
     - 0.60, 1.06
     - 11
     - 28
     - 21.7
   * - -50 kHz, seed 0
     - -50,000
     - +301.6
     - -301.7
     - 2.32, 4.52
     - 3
     - 6
     - 19.6
   * - -50 kHz, seed 1
     - -50,000
     - +57.2
     - -57.1
     - 0.44, 0.72
     - 16
     - 40
     - 23.7
   * - +120 kHz, seed 0
     - +120,000
     - -137.2
     - +137.1
     - 1.09, 2.11
     - 6
     - 14
     - 19.1
   * - +120 kHz, seed 1
     - +120,000
     - +147.5
     - -147.4
     - 1.16, 2.06
     - 6
     - 12
     - 21.0
   * - -180 kHz, seed 0
     - -180,000
     - -90.9
     - +91.0
     - 0.72, 1.40
     - 10
     - 21
     - 19.2
   * - -180 kHz, seed 1
     - -180,000
     - -15.5
     - +15.6
     - 0.12, 0.24
     - none
     - none
     - 19.8
   * - +200 kHz, seed 0
     - +200,000
     - -65.9
     - +66.1
     - 0.52, 0.83
     - 14
     - 35
     - 23.6
   * - +200 kHz, seed 1
     - +200,000
     - +314.8
     - -314.8
     - 2.35, 3.65
     - 3
     - 6
     - 25.3
   * - +50 kHz at 0 dB
     - +50,000
     - +44.0
     - -44.1
     - 0.41, 0.78
     - 18
     - 39
     - 16.7
   * - -180 kHz at 0 dB
     - -180,000
     - +21.9
     - -21.9
     - 0.20, 0.37
     - 38
     - none
     - 17.5

Ten of the twelve frames at -18 dB and both frames at 0 dB fail. The bench's own lines for the second frame at
-50 kHz begin::

    BENCH FAIL long_m050_1 at 111275000: frame 0 symbol 16: RMS error 0.30 of the RMS tolerance, at most 0.30 allowed
    BENCH FAIL long_m050_1 at 115274000: frame 0 symbol 17: RMS error 0.32 of the RMS tolerance, at most 0.30 allowed

A 48-symbol frame (196 us from the VHT-LTF to its last symbol) therefore allows 1.2 to 1.8 degrees of phase at its
last symbol, or 16.7 to 25.3 Hz between the block's estimate and the model's. Note that the RMS limit is crossed well
before the first bin leaves its tolerance. The ratio of 0.31 at symbol 23 that the pending row gives for the trial
frame is of this kind, so that frame already failed there, which is what the frames above predict for 44.7 Hz.

Precision of the words
----------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Step
     - Effect measured
   * - coarse angle (``lrx_detector``, lag 64)
     - 16 bits, turns x 2^16
     - 19.07 Hz
     - corrected by the fine estimate
   * - fine angle (``lrx_snr``, lag 256)
     - 16 bits, turns x 2^16
     - 4.77 Hz
     - within +/-2.4 Hz by rounding
   * - NCO step (``lrx_nco``)
     - 24 bits, turns x 2^24 a sample
     - 4.77 Hz
     - the fine angle adds into it exactly
   * - NCO phase to the rotation
     - top 16 of 24 bits
     - 0.0055 degrees
     - not cumulative
   * - rotation CORDIC
     - 12 iterations
     - at most 0.028 degrees left
     - not cumulative
   * - vectoring CORDIC (``lrx_cordic_vec``)
     - 16 iterations, 2^-20 turn inside
     - 2^-16 turn out
     - 1.7 Hz RMS, 3.2 Hz largest against the exact angle of its input
   * - signal and noise magnitudes (real part)
     - 10 bits at 2^6 and 2^4
     - 64 and 16 LSB
     - 0.7 Hz RMS, 2.4 Hz largest
   * - cross-product operands (imaginary part)
     - 9 bits at 2^7
     - 128 LSB
     - 176 Hz RMS, 436 Hz largest at -18 dB

The figures in the last column come from the 60 frames at -18 dB. Only the 9-bit operands of the cross product reach
the allowance. At -18 dB an L-LTF bin has an RMS of 235 LSB (1.8 steps of 128) and 2.9 LSB of noise in each of I and
Q, so L-LTF1 and L-LTF2 mostly round to the same values. The imaginary part of the sum then comes only from the few
bins that straddle a rounding boundary, and the rounding error is not dithered by the noise. In a run of ``levels``
on the probed bench, its frame at -18 dB without offset gave a cross sum of exactly 0, so a fine angle of 0. At 0 dB
the bins have an RMS of 1,870 LSB and 17.6 LSB of noise, and the error falls to 52 Hz RMS, still three times the
allowance.

Spread over many frames
-----------------------

Figures are RMS and largest over the frames of each level (60 at -18 dB, 50 at 0 dB), in Hz. An emulated width
rounds the operands of the probed bins at 2^(16 - width) and adds the rest of the block's error, so that it compares
with the block minus model. The two private copies of ``lrx_snr.sv`` (``long_frame.py
variant --width``) widen the operands, the products and the cross sums and scale the sums into the correlation's units.
They were built as above with ``$OUT/variant_w16/lrx_snr.sv`` (or ``w14``) in place of ``rtl/lrx_snr.sv``, in the
build folder only, ran the same 16 runs, and were analysed with ``--probes`` and ``--width``.

.. list-table::
   :header-rows: 1

   * - Figure
     - -18 dB
     - Frames over 19.1 Hz
     - 0 dB
     - Frames over 16.7 Hz
   * - block minus model, RTL (9 bits)
     - 176.4, 435.7
     - 54 of 60
     - 52.4, 108.7
     - 42 of 50
   * - block fine minus exact angle of its own bins
     - 175.5, 434.8
     -
     - 52.4, 110.2
     -
   * - exact angle of the block's bins minus model
     - 8.6, 21.0
     -
     - 4.7, 11.5
     -
   * - model minus true offset
     - 42.7, 115.0
     -
     - 32.5, 95.7
     -
   * - emulated 12 bits
     - 58.1, 149.3
     - 49 of 60
     - 10.0, 25.8
     - 6 of 50
   * - emulated 13 bits
     - 36.1, 87.7
     - 32 of 60
     - 5.8, 14.9
     - 0 of 50
   * - copy with 14 bits
     - 17.1, 49.5
     - 13 of 60
     - 5.6, 15.0
     - 0 of 50
   * - emulated 15 bits
     - 11.9, 26.5
     - 4 of 60
     - 4.8, 12.7
     - 0 of 50
   * - copy with 16 bits
     - 8.7, 22.8
     - 2 of 60
     - 5.1, 15.0
     - 0 of 50

Both copies passed all 14 long frames (largest RMS ratio at symbol 48 0.28 in each). The 16-bit copy leaves the
error of the block's own L-LTF bins, which we split by finding the model window that reproduces them. The block's
windows lay -2 to +6 samples from the model's, which moves the estimate by 5.9 Hz RMS (16.0 Hz largest), and the bins
then differ from the model's by 0.96 LSB RMS at -18 dB, which moves it by another 5.9 Hz RMS (15.1 Hz largest).

Decision
--------

The residual offset is a precision limit of the block's fine estimate. The word is the pair of 9-bit operands of the
cross product in ``lrx_snr`` (``round_operand``, rounding at 2^7). At -18 dB the fine angle differs from the exact
angle of the block's own bins by 175.5 Hz RMS, against 176.4 Hz RMS between the block and the model and nine times
the 48-symbol allowance. At 0 dB it differs by 52.4 Hz RMS, the whole difference there. The NCO, the two CORDICs and
the width of the fine angle stay within 5 Hz. To hold a 48-symbol frame, the operands need 13 bits at the usual input
level and the full 16 bits of the bins at -18 dB, with the products and cross sums widened to match (32 and 39 bits
at 16). Because the bins at -18 dB sit 3 bits below the usual level, a 13-bit operand taken after a shift that puts
the largest L-LTF bin near full scale should do as well as 16 bits. We built neither that nor a synthesis of the
wider operands.

The tolerances are the smaller part. Even with exact operands the block stays 8.7 Hz RMS and up to 22.8 Hz from the
model at -18 dB, because of its own windows and bin rounding. The model's tolerances allow both for every symbol
(window shifts of 24 samples, and 4 LSB plus 2% for the fixed-point arithmetic), but their effect on the offset adds
up over a frame, and 2 of 60 frames at -18 dB would still fail at symbol 48. The specification sets no figure that a
tolerance could take. The lrx_top specification gives under "Carrier frequency offset" only the phase error at VHT-
SIG-A2 (a sigma of about 5 degrees at 10 dB SNR). It states no accuracy for the data symbols and no longest frame,
and the reference model document notes under "Transmitter" that the block does no pilot tracking. The lrx_top
interface note gives under "Demapper stream" the scale of the equalized value but no phase accuracy, and the
statement of work asks under "Function" only for CFO estimation by CORDIC and NCO derotation. Note also that the
model's own estimate lies 42.7 Hz RMS (115 Hz largest) from the true offset at -18 dB, which turns a 48-symbol frame
by up to 8 degrees at the demapper whatever the block's precision. This is common to the block and the model and so
is not seen by the bench.

What was not done
-----------------

* The RTL, the bench and ``tests/cases`` are unchanged, and no long case joins the bench. The trial frame of the
  pending row could not be rebuilt (its generator was not kept), so its 44.7 Hz was not reproduced. Our frames at
  -18 dB gave -167 to +315 Hz.
* The copies with 14 and 16 bits ran only in Verilator in the build folder. Their cells and timing are unknown.
* Only VHT 80 MCS 2 with one stream, the mild channel and 40 dB SNR were run. Two-stream frames, short guard
  intervals, other channels and lower SNR were not.
* The allowance rests on the bench's symbol RMS limit, with the error that the block shows without the drift taken
  from the same frame. The per-bin tolerances are crossed later (first at symbol 6 to 40). The drift at the demapper
  against the true offset was not judged against any decoding figure.
* No sign-off item was run for this study.
