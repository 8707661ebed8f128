Reference model
===============

The reference model is a Python 3 package in ``model/`` (numpy only). It transmits 802.11 frames at 80 Msps in
the 80 MHz channel, passes them through two receive chains with multipath, noise, carrier offset and a 12-bit ADC,
and runs a floating-point receiver that follows the block's algorithm as the interface specification states it.
``make model`` runs ``model/gen_cases.py``, which writes the bench runs in ``tests/cases/`` from fixed seeds, so two
runs give identical files. ``python3 model/test_model.py`` checks the model itself.

What is compared bit for bit (L-SIG, HT-SIG and VHT-SIG-A fields, format, ok, NSTS, the number of emitted symbols)
comes from the transmitted bits and the rules of IEEE 802.11-2016, never from the receiver model. The receiver
model gives the expected equalized bins, the gains, the escalation decision and the tolerances.

Transmitter
-----------

The transmitter (``model/transmitter.py``, sequences and coding in ``model/phy.py``) builds every field of
IEEE 802.11-2016 clauses 17, 19 and 21 on a 256-point IFFT: L-STF, L-LTF, L-SIG, HT-SIG1/2, HT-STF and HT-LTFs, or
VHT-SIG-A1/2, VHT-STF, VHT-LTFs and VHT-SIG-B, then the data symbols.

* A 20 or 40 MHz frame sits in the lowest 20 or 40 MHz of the channel. A 20 MHz pattern is centred on subcarrier
  -96, a 40 MHz frame on -64 and an 80 MHz frame on 0. Subcarrier k is FFT bin k mod 256.
* Non-HT fields are duplicated over the frame's 20 MHz subchannels with the gamma rotation of the standard
  (1, j for 40 MHz and 1, -1, -1, -1 for 80 MHz). HT and VHT fields take the same rotation per subcarrier.
* L-SIG, HT-SIG and VHT-SIG-A are real: BCC rate 1/2, K = 7 (133, 171), interleaved with N_CBPS = 48, BPSK or QBPSK
  (HT-SIG1, HT-SIG2 and VHT-SIG-A2 on the Q axis), with the L-SIG parity and the CRC-8 of the standard.
* HT/VHT LTF signs are the standard's HT-LTF 20 and 40 and VHT-LTF 80 sequences (``phy.LTF20``, ``LTF40``,
  ``LTF80``), spread over the LTF symbols by the standard's 4x4 P matrix, which is [[1, -1], [1, 1]] for two
  streams (rows are streams). On VHT-LTF pilot tones every stream uses the first row of P, as the standard's R matrix
  says. HT-LTFs use P on every tone. Three or four space-time streams get four LTF symbols.
* Cyclic shifts are the standard's: 0 and -200 ns (0 and -16 samples) on two antennas in the non-HT part, 0 and
  -400 ns (0 and -32 samples) on two space-time streams from HT-STF or VHT-STF on, and the standard's values for
  three and four. Streams map directly to antennas.
* Data symbols carry random points of the MCS's constellation (legacy: the rate's). STBC is Alamouti over symbol
  pairs on two space-time streams, one pair for each unit of the HT-SIG STBC field, and further streams carry
  points of their own. VHT-SIG-B carries random BPSK on the data tones, the same on both streams (first
  column of P). Every pilot tone carries the polarity sequence p_n. The per-pilot pattern of the standard is left
  out because the block does no pilot tracking.
* L-SIG LENGTH is set from the standard's TXTIME rule, so (LENGTH + 3) / 3 - 3 - N_LTF is the number of symbols
  after the HLTFs (VHT-SIG-B included). A short guard interval sets the VHT-SIG-A2 disambiguation bit as the
  standard says. HT-SIG LENGTH matches the number of data symbols at the MCS, or a frame gives its own LENGTH and
  its symbol count must match it. An HT frame can be marked as LDPC-coded in HT-SIG, and its count then follows the
  LDPC rule of clause 19.3.11.7.5, extra symbol included (``phy.ht_data_symbols``). Its data symbols are the same
  random points as for BCC.

Channel
-------

Each receive chain sees every transmit antenna through its own tapped delay line (``model/channel.py``), with taps
at integer delays up to 12 samples, so that the channel stays inside the guard interval left after the 32-sample
window back-off and a 16-sample detector error. Four profiles are used. The ordinary one is a direct path with three
weaker echoes (notches no deeper than 9 dB). The deep-fade one has two nearly equal paths. The flat one is a single
path, so one gain and one phase hold across the band. The echo one adds a path 2 dB below the direct one at 12
samples, which makes the detector late. Each path has unit energy.

The SNR of a frame is the ratio of signal power to noise power per occupied subcarrier of its data field on
chain A. Noise is white over the 80 MHz channel and independent per chain. Chain B can be weaker and noisier
(``chains``: 12 dB weaker with 16 times the noise power). The carrier offset is the same on both chains. The signal
is scaled to 256 LSB RMS per ADC (I and Q each), then rounded and clipped to 12 bits; no run clips. In the
``levels`` run a frame can set another ADC level, given in dB against 256 LSB RMS for signal and noise together,
or as the fraction of full scale that its largest I or Q value reaches on either chain. The noise level
changes only inside the gaps between frames, on a ramp, so that a step in the noise floor cannot look like a
plateau. A frame can also raise the noise density of single 20 MHz subchannels over the white floor, as an
overlapping neighbour would. That noise is filtered from its own generator and lasts for the frame, so the white
noise of every run stays as it was.

Reference receiver
------------------

The receiver (``model/receiver.py``) follows the interface specification step by step in floating point.

* Detector on chain A: delayed autocorrelation over 64 samples, plateau while abs(C) >= 0.70 P and P >> 20 >= 64,
  end confirmed after 16 failing samples in a row. stf_end_index is the rise estimate from the area under abs(C)
  over the plateau's first 160 samples where it lies 1 to 63 samples before the confirming sample - 32, and that
  sample - 32 otherwise (interface specification, plateau test). The model's windows come from this detector, not
  from the known frame timing. Over the 91 generated frames with a preamble but those behind the echo its stf_end
  error is -10 to +8 samples (mean -1.7), and behind the echo it is +5 and +7.
* Coarse CFO from C in the middle of the plateau, derotation from the L-STF end on. L-LTF windows at w1 and
  w1 + 256, per-subchannel signal and noise sums, fine CFO from the active subchannels, applied from w1 + 576 with
  the phase jump of 5/4 of the fine angle.
* L-SIG, SIG1 and SIG2 by conj(h) y on chain A, weighted by 1/noise per active subchannel, QBPSK test, deinterleaver
  and a soft-decision Viterbi decoder, then parity, RATE and CRC-8, and the format rule.
* Escalation by the specification's rule (16 S < T N with the reset thresholds, NSTS >= 2, STBC).
* Channel estimates per mode: L-LTF for legacy, HLTF 1 of chain A, 2x1, or 2x2 as H = Y P^T / 2. Chain noise is the
  mean power of the null bins {0, 1, 255, 123..131} of the first HLTF symbol.
* Data symbols and VHT-SIG-B are windowed like the LTFs, 32 samples before their body. Short-GI data symbols are the
  exception: their window starts 16 samples before the body at the true frame timing, whatever the detector found, and
  their spectrum is turned by the phase ramp of that window's displacement from the channel estimate's. Their
  expected bins are then those of the symbol without intersymbol interference, which any window inside the guard
  interval gives, so the bench holds a short-GI symbol to the accuracy of a long-GI one and does not depend on where
  the block places its window.
* ``W = (H^H D H + s^2 I)^-1 H^H D`` with ``D = diag(1, noise_A/noise_B)`` and ``s^2 = noise_A``, or
  ``conj(h)/(|h|^2 + s^2)`` with ``s^2`` from subchannel 0 for legacy. The output is 512 W y, rounded and saturated to 12 bits, and the gain is
  255 (W H)_kk, rounded.

Tolerances
----------

A window that starts d samples away from the model's sees the same signal (the channel estimate absorbs the shift)
but a slightly different noise realisation: 2|d| of its 256 noise samples are new. The part of the output noise that
changes is then sqrt(2|d|/256) of the whole. For each bin and stream the model computes the output noise
sigma (per component) from W, the true chain noise, and the channel-estimate noise scaled by the transmitted point's
energy (the estimate from one HLTF symbol has the noise of one symbol, the L-LTF and the 2x2 estimate half of it).
The tolerance of I and Q is

    tol = max(5 sigma sqrt(48/256), 1.5 c) + 4 + 0.02 max(abs(I), abs(Q))

in LSB, capped at 254. The first term covers a window shift of 24 samples at five sigma. c is the largest change of
I or Q that the model itself shows when its windows move by -16 and +16 samples, which covers bins where the
linear noise estimate does not hold (deep fades, badly conditioned 2x2 channels). The last two terms allow for the
block's fixed-point arithmetic (16-bit FFT, 13-bit weight mantissas, shared reciprocal). Typical tolerances are 35 to 80 LSB
at 30 dB and reach the cap in deep fades.

The gain tolerance of a frame is 3 + 1.5 g LSB, where g is the largest gain change over the same two shifted runs.
It is 3 to 6 LSB on ordinary channels, 11 to 45 LSB in the deep-fade and 2x2 frames.

Over a symbol the bench also tests the mean error of I and of Q of each stream against zero. The bins carry
independent noise and zero-mean constellation points, so the sum of the N errors has a deviation of sqrt(sum s^2),
where s = tol / 5 bounds the deviation of each bin. The sum must stay within 4 sqrt(sum s^2) + 1.5 N LSB, the last
term for the block's rounding. A bias common to every bin, which a per-bin tolerance of 35 to 80 LSB lets through,
fails here at a few LSB. In the twelve runs on the RTL of commit 8f79bb6 the largest mean error was 0.15 of this
bound, in ``workload``.

Over a whole frame the bench tests the same means once more, against the scatter that the frame itself shows. For
each stream and each of I and Q with at least 100 checked bins, the mean error must stay within 0.5 LSB plus four
standard errors, where the standard error is the sample deviation of the frame's errors over the square root of
their number. Half an LSB is the most that rounding to nearest can leave. The tolerances above allow for a window
that moves the noise, but the block and the model read the same samples, and the error that we see is 0.3 to 5 LSB
RMS against tolerances of 10 to 95 LSB. A fault in a low-order product bit that pulls one stream's Q down by an LSB
on average therefore passes every symbol's bound and fails here. In the same runs the largest frame mean error was
0.34 of this bound, in ``fading``.

The block does no pilot tracking, and its carrier offset after the fine estimate may lie up to 35 Hz from the
model's own estimate of the same frame (15 Hz RMS, at -18 and 0 dB input level and 40 dB SNR, for frames of up to 48
data symbols of VHT 80). Every bin of an emitted symbol can then turn against the model's by 2 pi d t, with d = 35 Hz
and t the time from the middle of the channel estimate's windows (the two L-LTF windows in a legacy frame, else the
HLTF windows that the estimate uses) to the middle of the symbol's window. The model writes that phase for the first
emitted symbol and its growth per symbol into frame words 11 and 12, in microradians. The bench adds to each bound
what a common turn by that phase can cause:

* the expected magnitude times the phase to a bin's I/Q tolerance,
* the RMS of the same turn to the symbol's RMS bound, which becomes 0.30 of the RMS tolerance plus the root of the
  sum of the squared expected magnitudes times the squared phase,
* the phase times the magnitude of the sum of the expected bins to each symbol mean bound.

The frame mean test is unchanged, since it takes its scatter from the frame itself. The phase is 0.88 mrad at
VHT-SIG-B and 43.1 mrad (2.5 degrees) at the 48th data symbol, where a bin of 512 LSB gains 23 LSB. The frames of the
short runs end at most 4.84 mrad after their estimate (``workload``), 0.5% of a bin's magnitude.

Two kinds of bins are not checked (tolerance FF). In a legacy frame the three empty subchannels have an L-LTF
estimate of pure noise, so their equalized value cannot be predicted. In a VHT frame with two streams the pilot
tones of the VHT-LTF use the R matrix, so H = Y P^T / 2 is singular there and stream 1's output is noise.

The empty subchannels of a legacy frame still carry a gain, 255 |h|^2 / (|h|^2 + s^2) with h an estimate of noise
alone, so an MMSE weight keeps it well below 255 there. Over each whole symbol the bench holds the mean gain of those
156 bins to the mean of the model's gains within 3 LSB plus 1.5 times the largest change of that mean over the two
shifted runs (frame word 10). The bound is 52 LSB for the legacy frame of ``formats`` and 44 LSB for the last one of
``resets``, where the block's mean lies 8.9 and 25.4 LSB from the model's (commit 7a40e38). The first two legacy
frames of ``resets`` are cut by a core reset before their first symbol is complete, so they are not tested. Sign-off's
control mutant 109, which changes the combiner mode that a legacy frame gets, passed the bench until this test was
added: it gives a gain of 255 in every such bin and moves their I and Q by up to 2,044 LSB, while every checked bin
stays within 2 LSB.

Escalation decisions are predicted with a margin. The generator stops unless 16 S / (T N) is at least 3 dB away
from 1 for every frame decided by SNR. A 20 MHz frame at 10 dB in-band SNR has about 3 dB over the 80 MHz channel,
below the SNR of 3.7 dB that a plateau ratio of 0.70 needs, so the 20 MHz frame of ``cfo`` is at 14 dB. That ratio
is a mean, and the block detects only 78% of 20 MHz frames at 14 dB with their timing, and 99% from 16.5 dB
(*lrx_top interface*, Detection). The frames of ``cfo`` and ``levels`` at 14 dB are detected.

Runs
----

Every run starts with 6 us of noise, leaves 16 us between frames, or 14 us after a frame that sends no bins, and
ends with 16 us of noise. A core cycle
is 1/14 of a sample.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12

   * - Run
     - Frames (SNR)
     - Samples
     - Core cycles
   * - formats
     - legacy 36 Mbit/s, HT 20 MCS 0, HT 40 MCS 4, VHT 20 MCS 2, VHT 40 MCS 5 (30 dB), VHT 80 MCS 8 (34 dB), one
       stream, no wake. Before the last five come a VHT 80 frame with a bad CRC, an HT 20 frame with an extension
       stream, an HT 20 NDP (30 dB), a VHT 80 frame signalling NSTS 3 and a VHT 40 frame signalling MCS 11 (38 dB).
       Then HT 20 MCS 13 with STBC 1 and HT 40 MCS 10 with STBC 2 (38 dB), three and four space-time streams that
       must be reported as unsupported, each followed by a good frame (VHT 40 MCS 3, HT 20 MCS 2, 30 dB)
     - 71,520
     - 1,001,280
   * - fading
     - VHT 80 MCS 0 (28 dB, no wake), VHT 80 MCS 9 (27 dB, wake, 2x1), deep fades
     - 10,400
     - 145,600
   * - workload
     - two VHT 80 NSTS 2 MCS 4 frames with VHT-SIG-B and 4 data symbols (36 dB)
     - 12,640
     - 176,960
   * - backpressure
     - VHT 80 MCS 3 one stream (28 dB), VHT 40 NSTS 2 MCS 2 (36 dB), then VHT 80 MCS 4 with 10 data symbols
       (34 dB, abort expected) and VHT 40 MCS 3 (30 dB)
     - 24,000
     - 336,000
   * - escalate
     - VHT 20 NSTS 2, VHT 40 STBC, HT 20 MCS 12 (36 dB), VHT 80 MCS 9 at 27 dB (wake), VHT 80 MCS 2 at 25 dB (no
       wake), then HT 40 MCS 9 (24 dB) and VHT 80 NSTS 2 MCS 4 (36 dB) behind an echo 12 samples late
     - 36,160
     - 506,240
   * - resets
     - legacy, VHT 20 NSTS 2, legacy, VHT 40, legacy, 20 us gaps, non-default register writes
     - 22,240
     - 311,360
   * - wake
     - three VHT 80 MCS 9 frames at 27 dB, the first two with the fallback expected, then three VHT 40 MCS 3 frames
       (35 dB, flat) with the acknowledge 4,760 to 4,762 cycles after the request, CONTROL 7 and SETTLE 200
     - 32,000
     - 448,000
   * - stall
     - VHT 80 with 6 data symbols (abort expected), then VHT 40
     - 12,320
     - 172,480
   * - sigerr
     - legacy frame with a wrong L-SIG parity bit, VHT 20 with a bad CRC, a noise burst, a lone L-STF, HT 20 MCS 2
       with a bad CRC (38 dB), a good VHT 20, HT 20 signalling MCS 17, HT 20 MCS 3 with a short guard interval and 9
       data symbols (38 dB, flat, bins not checked), then a lone L-STF and, 424 samples after it, a legacy 24 Mbit/s
       frame whose L-STF ends too soon after the block listens again to be detected (30 dB, no report with ok allowed)
     - 38,184
     - 534,576
   * - chains
     - VHT 80 MCS 9 (26 dB) and VHT 40 MCS 8 (25 dB), chain B 12 dB weaker with 16 times the noise
     - 10,080
     - 141,120
   * - cfo
     - VHT 80 (10 dB, +200 kHz), VHT 20 (14 dB, -180 kHz), VHT 40 short GI (10 dB, +120 kHz), MCS 3 or 5, bins
       not checked, then short GI on a flat channel at 38 dB within 10 kHz, bins checked: VHT 20 MCS 4, VHT 40 MCS 3
       and VHT 80 MCS 0 with 3 data symbols, HT 20 MCS 2 and HT 40 MCS 4 with 2, then three LDPC-coded frames: HT
       20 MCS 4 with LENGTH 154 (9 data symbols) and HT 20 MCS 1 with STBC and LENGTH 24 (6), whose counts include
       the extra symbols of the LDPC rule, and HT 40 MCS 7 with LENGTH 100 (2), which has none. Then thirteen
       short-GI frames from two antennas, each on a single path at 38 dB within 10 kHz, bins checked: HT 20 MCS 15,
       8 and 12, HT 40 MCS 10 and 14, HT 20 MCS 5 and HT 40 MCS 2 with STBC, VHT 20, 40 and 80 with two streams
       and with STBC
     - 127,360
     - 1,783,040
   * - levels
     - VHT 80 MCS 2 at -18 dB (30 dB SNR), HT 20 MCS 0 at -6 dB (14 dB), VHT 40 MCS 5 at +4 dB (24 dB), VHT 20
       MCS 1 with its largest value at 0.96 of full scale (30 dB, +150 kHz), VHT 80 MCS 1 at -12 dB (deep fades,
       three subchannels 18 dB noisier) and VHT 40 MCS 1 at -15 dB (upper subchannel 18 dB noisier), both with
       bins not checked, VHT 40 NSTS 2 MCS 3 at -20 dB (40 dB, flat), minimum energy lowered to 8, then VHT 80
       MCS 3 at -18 and -20 dB (40 dB, flat), then VHT 40 MCS 0 at -19 dB (32 dB, deep fades, upper subchannel
       9 dB noisier, bins not checked), then five VHT 80 MCS 2 frames of 48 data symbols (40 dB, mild channel), four
       at -18 dB (+200, -50, +50 and +120 kHz) and one at 0 dB (+200 kHz)
     - 152,000
     - 2,128,000

Together the runs are 559,624 samples, about 7.8 million core cycles. A run ends when STATUS shows the block
listening with no beat offered, polled each microsecond from the last sample on, or 25 us after the last sample.

The ``levels`` run writes 8 to the minimum energy of DETECT, and the model's detector uses the same floor, so that
the frames at -18 and -20 dB (32 and 26 LSB RMS) are still detected. Across the gap before the 14 dB frame the
noise rises to about 52 LSB RMS, above that floor. The two near full scale frames reach 1,869 and 1,997 LSB without
clipping. A frame with an ADC value above 2,488 LSB in magnitude would reach the NCO's output saturation, but at
these crest factors no such value occurs before the I or Q value clips, so that line stays unreached.

In the first simulation of this run the block failed the frame at -18 dB, and only on its gains: 94 bin values
in its two symbols came out 6 to 11 LSB below the model's 254 and 255, against a gain tolerance of 5, while I and Q
stayed inside their tolerances and the symbol means inside their bounds. The other three frames passed. A gain of
about 247 means that the weights saw a noise about 30 times the model's. The weight unit then clamped its noise
estimate to at least 32 squared, a floor that the interface specification does not state, so that W fitted its fixed
scale. The weight unit now stores each bin's W as 13-bit mantissas with the bin's own output shift and clamps the
noise only to at least 1, and the whole run passes.

The last three frames of ``levels`` test the signal-field and weight arithmetic where the values are small. The
signal-field path rounds h and y at a shift that follows the frame's L-LTF level, sums conj(h) y over the subchannels
with weights of 256 times the least subchannel noise sum (held to at least 64) over each subchannel's own, and keeps
each sum as a 5-bit mantissa and an exponent. With subchannels 18 dB noisier their
weights fall to about 4, so the combined values of one symbol span many exponents. A wrong exponent wraps the
symbol's output shift and zeroes all its soft bits, so the CRC fails. The two-stream
frame at -20 dB has a flat channel, so every bin has the same weights, and its products are small enough that a
low-order bit of a product moves the rounded output. The run now draws from seed 241, since with the added frames
seed 12 left the +4 dB frame 2.9 dB from its threshold, inside the generator's 3 dB margin. A minimum energy of 8
lets the detector take frames down to about -22.4 dB (19 LSB RMS), so no frame goes below -20 dB.

Two one-stream VHT 80 MCS 3 frames at -18 and -20 dB on a flat channel at 40 dB SNR follow, with their bins
checked. At 40 dB SNR their noise is about as large as the ADC's rounding, so the subchannels' L-LTF noise sums are
at their smallest, and so are the products of the signal-field demodulator. The two are drawn as a run of their own
and appended, like the long frames below.

After its own frames, ``levels`` plays five VHT 80 MCS 2 frames of 48 data symbols at 40 dB SNR over the mild
channel, for the residual carrier offset over a long frame. Each is drawn as a run of its own and appended, so that
the first seven frames keep their samples. The four at -18 dB are the frames of the long-frame study ("Long-frame
study: precision of the fine CFO estimate", section "Long frames on the RTL") that failed earliest. The one at 0 dB
failed earliest of twelve drawn alike (the study's six offsets, two seeds each). With the drift term, the RTL with
9-bit cross-product operands in ``lrx_snr`` fails all five on the symbol RMS bound, first at symbols 3, 3, 7, 8 and
10, and the RTL with 15-bit operands passes the whole run, its largest symbol RMS error at 0.27 of its bound.

The port monitors start after the fourth ``core_clk`` edge of the first reset. The reset is low from time zero, so
the synchronizer's asynchronous clear may only act on the first edge. Its output is then low after the third edge,
and the core's logic takes it as a synchronous reset on the fourth, so until then the ports show the power-up state
of their flops. Gate-level runs from random starts failed on the first edges, with "good report before any frame"
and "demapper beat before any frame" (seed 2 of the synthesized netlist, and every start of the three runs simulated
on the global-routed netlist of run r06), until the monitors waited for three edges. With that wait sign-off's
gatesim passed 24 of 24 on that netlist. Three edges were still one short. Mutant runs also start the RTL from random
values, and once the bench had changed, ``backpressure`` failed "demapper beat before any frame" on the fourth edge
with no mutant on, which would have counted every mutant as caught. RTL bench runs start from zeros and never showed
it. The count of demapper offers that ``backpressure`` needs starts there too, since a power-up dm_valid of one
counted as an offer. Outputs in any later reset are still judged.

Bit-exact listen path
---------------------

Beside the floating-point receiver, ``model/exact/`` models chain A's listen path bit for bit, from the ADC words to
the L-LTF sums that end in LAST_SIGNAL and LAST_NOISE. It follows the RTL's own fixed-point formats, so it finds a
departure of the RTL from those formats, not an error in the formats themselves. Each unit is a plain Python module
with no state between calls:

.. list-table::
   :header-rows: 1

   * - Module
     - RTL
     - What it gives
   * - ``nco.py``
     - ``lrx_nco``
     - the 16-bit derotated sample of a 24-bit ADC word at a phase, and the phase of each chain-A sample after a
       clear, given the pop count at which the coarse (and fine) event lands
   * - ``detector.py``
     - ``lrx_detector``, ``lrx_cordic_vec``
     - the deciding sample, ``stf_end_index`` and the coarse angle, and the vectoring CORDIC's angle and magnitude
   * - ``fft.py``
     - ``lrx_fft`` and its stages
     - the 256 output beats of a symbol in emission order, with the twiddle table's 8191 at angle 0 and rounding half
       up in every multiplier and at the output
   * - ``snr.py``
     - ``lrx_bin_pair``, ``lrx_snr``
     - the signal and noise sums of the four subchannels, the active mask, the signal-field weights and the fine
       angle's CORDIC request
   * - ``decision.py``
     - ``lrx_escalation`` (sums for the decision)
     - ``last.hex`` of each run: the (LAST_SIGNAL, LAST_NOISE) pairs that the run's last decided frame may leave

``decision.py`` takes the last HT or VHT frame with a good CRC in a run, runs the detector over its ADC words from 400
samples before the frame's start at zero phase, derotates the two L-LTF windows (96 and 352 samples after the L-STF
end), transforms them and forms the sums. LAST_SIGNAL and LAST_NOISE are the top 32 bits of the 34-bit sums over the
subchannels of the decoded bandwidth. One quantity is not a function of the samples: the chain-A pop count at which
the coarse step reaches the NCO depends on how the ADC and core clocks fall. It lands 60 to 70 core cycles after the
deciding sample's pop, so the model tries 4, 5 and 6 samples after it and lists each distinct pair. A copy of the
bench with a probe on the NCO's pop count, which is not part of the repository, gave 5 in all 44 detections of the
twelve runs on the RTL of commit 17b855a. ``make model`` writes ``last.hex`` with the other
case files, and the bench requires that the registers read at the end of a run equal one listed pair. The resets run
lists two pairs and the other eleven three.

``make exact`` holds each unit against its RTL in a Verilator testbench of its own (``tests/exact/``, doc/checks.rst),
with thousands of random, extreme and bench-derived vectors. A bench run with one altered LAST_NOISE in ``last.hex``
fails with "LAST_SIGNAL 53716 and LAST_NOISE 8 match none of the 1 exact pairs", and one without the file fails with
"last.hex missing or unreadable". Sign-off's FFT mutants 3 and 7 each move both registers of the ``escalate`` run
(LAST_SIGNAL 5731504 and 5730344 against 5730596, LAST_NOISE 14828 and 14794 against 14804, port trace of the
bench of commit 54bcfff). The bench read those registers before only to see that they were not zero.

Writing the units brought out some properties of the RTL that the other documents do not state. None of them
changes a port in the bench's runs, and none was changed:

* The FFT's twiddle table holds 8191 for cos 0, so a sample with twiddle exponent 0 is scaled by 8191/8192 and
  rounded. Every multiplier and the output round half up, a bias of half an LSB per rounding.
* Chain B never takes the fine jump of ``lrx_nco``; it copies chain A's accumulator while ``b_open`` is high. By the
  escalation unit's sequence chain B opens after the wake decision, which follows the signal fields by about 900
  samples past the fine correction's index, so the copied phase already holds the jump. A chain B opened before that index would stay about 320 times the fine angle off.
* The detector keeps ``in_i[15:4]``, which drops the ADC's least significant bit at the NCO's scale of about 8, and it
  cannot decide before the 128th sample after arming.
* ``lrx_cordic_vec`` gives an angle of 18183 for a zero vector, and its magnitude saturates above about 1.21 x 2^23.

What the model leaves out
-------------------------

The floating-point model has no fixed-point arithmetic and no clock-level timing, and the bit-exact model covers
only the listen path up to LAST_SIGNAL and LAST_NOISE. It does not decode data symbols, and it models no
phase noise, sampling-clock offset, I/Q imbalance, DC offset, AGC or Doppler. Channel taps sit at whole samples. The
detector's coarse angle is taken at the middle of the plateau, while the RTL may average C over the plateau; the
self-check shows that moving that point leaves the outputs inside their tolerance. After a failed report the model
does not follow the block back into listening, so a second detection on the rest of a failed frame is allowed for in
the expected results rather than predicted.

Self-check
----------

``model/test_model.py`` checks the model and prints one line a check and a closing count:

* The L-SIG of the standard's annex example (36 Mbit/s, LENGTH 100) against its SIGNAL bits, parity, coded bits and
  interleaved bits as printed in the annex.
* The CRC-8 generator against the polynomial's catalogue check value (0xF4 for "123456789", preset 0, no inversion),
  and the SIG CRC against a flipped bit. We did not have a worked HT-SIG CRC example from the standard to type in.
* The Viterbi decoder on clean and noisy code words of the encoder.
* The HT data symbol count of ``phy.ht_data_symbols`` for the first two LDPC frames of ``cfo`` as worked by hand (9
  and 6 symbols), and for every HT-SIG LENGTH, MCS 0 to 15, width, STBC and coding against the same rule in rational
  arithmetic (``phy.check_ht_data_symbols``, about two minutes, LENGTH below 4096 with ``--quick``).
* For every generated frame, detection within the tolerance's 24 samples, and the reference receiver decoding the
  transmitted signal fields at the generated SNR. The noise burst must not be detected.
* For every frame with checked bins, that the tolerances hold when the windows move by -12, -6, 6 and 12 samples
  and when the coarse CFO is taken 100 samples earlier. Short-GI data symbols are windowed there as a block would
  window them, 16 samples before the body at the moved timing.
* For every frame with short-GI data and checked bins, that the tolerances fail when those symbols are windowed at
  the start of their guard interval with the timing 6 samples early.

The check was seen to fail on a bad input. ``python3 model/test_model.py --bad-input --quick`` flips bit 7 of the
annex SIGNAL field and reports::

    FAIL annex L-SIG bits
    FAIL annex L-SIG parity
    FAIL annex BCC coded bits
    FAIL annex interleaved bits
    ...
    8 passed, 4 failed

with exit status 1. Without ``--bad-input`` the full check (commit 89540fd) reports 281 passed and 13 failed. Ten
failures are the check of moved windows: nine short-GI frames of ``cfo`` from two antennas (the HT 20 MCS 1 frame
with STBC and eight of the thirteen two-antenna frames at the end of the run) and the HT 40 frame of ``escalate`` behind the echo
(1 of 1,140 bin values outside). Their detected timing lies -8 to +7 samples from the true one, so a short-GI
window moved 12 samples more leaves the guard interval. Three are the check of early windows: three 40 MHz frames
of ``cfo`` from two antennas have no bin value outside their tolerances when windowed 6 samples early at the start
of the guard interval. Of the 21 short-GI frames checked there, the others have 0.3% to 100% of their values outside.
