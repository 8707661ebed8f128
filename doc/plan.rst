lrx_top specification
=====================

``lrx_top`` is the receive front end of a 2x2 802.11ac station. Chain A listens alone. It detects a frame, removes the
carrier frequency offset, measures the L-LTF SNR of each 20 MHz subchannel and decodes L-SIG and HT-SIG or VHT-SIG-A.
The escalation controller then decides, within 600 core cycles of the last VHT-SIG-A sample at the pins, whether the
frame's streams, STBC, MCS and SNR need chain B. If they do, it wakes chain B through the RF controller, both chains are
recorded from the LTFs on, and the combiner applies per-subcarrier 2x2 MMSE weights to the replayed symbols. Equalized
bins leave on a 64-bit valid/ready stream to the demapper, and the signal fields go to the MAC.

The block is one flat level in ASAP7 at 1.12 GHz, about 50,000 standard cells and 12 SRAM macros. The ports, registers
and reset behaviour seen from outside are in the interface note. This note covers the inside: units, rates, memories,
latency, clocks, floorplan and clock tree.

Rates
-----

- 80 Msps gives 14 core cycles a sample. A 4 us symbol is 320 samples (256 plus a 64-sample guard interval), or 4,480
  cycles.
- The FFT takes one sample a cycle, so a symbol of both chains takes 512 cycles, 8.75 times line rate.
- When no symbol follows, the FFT flushes its last one with a frame of zeros. A symbol whose first sample arrives in
  the first half of that frame, typically while the output holds the flush, takes the frame over: the samples of the
  positions already passed are written into the stage 1 delay, which only stores in that half. A backlog that builds
  behind a flush therefore still drains at 512 cycles a symbol pair.
- The combiner builds each bin in two passes that follow the FFT's chain order. With ``COMB_CMULS`` = 2 each pass takes
  one cycle a bin and keeps pace with the FFT at 512 cycles a symbol pair. With 1 it takes two, stalls the FFT and gives
  1,024 cycles (4.4 times line rate). 3 and 4 shorten only the weight computation.

Size
----

The first synthesis of the full RTL (run r01) gave 151,150 cells and 25,821 um2 at ``COMB_CMULS`` = 2, with about 17,000
flops, three times the estimate of 50,000 cells. Each step of ``COMB_CMULS`` moves the count by about 8,000 cells, so no
setting comes near the estimate: 1 would save about 5% of the cells and halve the throughput the specification
states. We keep 2, the smallest setting that clears a symbol pair in 512 cycles. The sign-off limits take the measured
count as the planned size, with 300,000 cells as the ceiling for the synthesized netlist, and hold the outline that 56%
utilization gives for this RTL to a die of at most 52,600 um2 (run r07: 52,572 um2). The largest
units are the combiner with its weight engine (about 51,000 cells synthesized alone), the FFT (about 28,000) and the
signal-field path (about 27,000 for the SNR unit, the demodulator and the Viterbi decoder). Their multipliers are
carry-save trees with a final prefix adder, pipelined so that no path needs more than about 20 gate levels.

Units
-----

One module per file under ``rtl/``. The sample capture and FIFO write side run on each ADC clock, the register front end
on ``reg_clk`` and all else on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Macros
   * - sample capture
     - ``lrx_adc_capture`` x2
     - I into a rising-edge flop, Q into a falling-edge flop, pair registered on the next rising edge
     -
   * - sample FIFO
     - ``lrx_async_fifo`` x2
     - 16 x 24 bits in flops, Gray pointers, flushed while held
     -
   * - derotation
     - ``lrx_nco``
     - one 24-bit phase accumulator a chain, one pipelined rotation CORDIC shared by both chains; keeps each chain's
       sample index
     -
   * - listen detector
     - ``lrx_detector``, ``lrx_cordic_vec``
     - energy and autocorrelation at lag 64 over 64 samples, plateau detection, coarse timing, coarse CFO
     - 128x64 1RW
   * - replay buffer
     - ``lrx_replay``
     - a ring of 1,024 derotated samples a chain (16-bit I and Q, two samples a word); chain A's ring also stages every
       listen symbol; feeds the FFT by symbol requests
     - 4 x 256x64 1RW
   * - FFT
     - ``lrx_fft``
     - 256-point radix-2^2 SDF, eight stages, three twiddle multipliers, bit-reversed output with a tag
     - 128x64, 64x64, 32x46 2P
   * - bin pairing
     - ``lrx_bin_pair``
     - holds chain A's bins until the matching symbol arrives (L-LTF1 meets L-LTF2, A's LTF meets B's)
     - 256x32 1RW
   * - SNR and fine CFO
     - ``lrx_snr``
     - signal and noise of each 20 MHz subchannel from L-LTF1 and L-LTF2, subchannel weights, and the L-LTF phase
       drift for the fine CFO
     -
   * - signal-field demodulation
     - ``lrx_sig_demod``
     - conj(h) y on chain A, BPSK or QBPSK soft bits, subchannels weighted by SNR and dropped below a threshold,
       deinterleaving
     -
   * - Viterbi
     - ``lrx_viterbi``
     - K = 7, 64 states, one trellis step a cycle with a single-cycle ACS, traceback, L-SIG parity, CRC-8
     - 64x64 2P
   * - escalation
     - ``lrx_escalation``
     - frame state machine, symbol requests, wake decision and handshake, AGC settle timer, chain B liveness check,
       aborts
     -
   * - combiner
     - ``lrx_combiner`` with ``lrx_chanest`` and ``lrx_mmse``
     - channel estimates, per-chain noise, MMSE weights with one shared reciprocal, two-pass application with
       ``COMB_CMULS`` complex multipliers
     - 2 x 256x128 1RW
   * - output
     - ``lrx_dm_out``, ``lrx_mac_out``
     - port registers and the demapper skid buffer
     -
   * - registers
     - ``lrx_reg_port``, ``lrx_regs``
     - request/acknowledge front end on ``reg_clk``, four-phase crossing, register file in the core
     -

Wrappers hold the macros (``lrx_sram_*``, each with its own clock gate), the clock gate (``lrx_clock_gate``) and the
synchronizers (``lrx_sync``, ``lrx_reset_sync``).

Data flow
---------

FIFO output goes through the NCO into the rings. The escalation controller asks the replay unit for symbol windows
by start index, and the replay unit streams each window, chain A first and then chain B when both are asked for, into the
FFT. The FFT's bins pass through bin pairing and the combiner. The SNR unit watches the stream after bin pairing, the
signal-field demodulator takes the L-SIG and SIG symbols from the combiner together with their L-LTF estimate, and data
bins leave through ``lrx_dm_out``.

Every bin carries an 8-bit tag: the chain in bit 7, the symbol kind in bits 6:3 (L-LTF1, L-LTF2, L-SIG, SIG1, SIG2,
HT/VHT-LTF, data) and two flags in bits 2:0 (LTF number, last LTF, last data symbol). Units act on the tag alone, so no
unit needs to know the frame's timing.

Frame timeline
--------------

Windows are placed by chain A's sample index. The detector reports the end of the L-STF, and ``w1`` is that index plus
128 (the L-LTF guard interval at 80 Msps) less 32 samples of back-off, so that a timing error of up to 16 samples and the
channel's delay spread stay inside the guard interval.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Window start
   * - L-LTF1, L-LTF2
     - ``w1``, ``w1 + 256``
   * - L-SIG
     - ``w1 + 576``
   * - k-th 4 us symbol after L-SIG
     - ``w1 + 576 + 320 k``
   * - short GI, LTFs and VHT-SIG-B at k
     - ``w1 + 592 + 320 k``
   * - short GI, first HT data symbol at k
     - ``w1 + 560 + 320 k``
   * - short GI, first VHT data symbol
     - VHT-SIG-B's window plus 288
   * - short GI, further data symbols
     - the previous window plus 288

For HT and VHT frames, k = 1 and 2 are the signal symbols, k = 3 the STF, k = 4 and 5 the LTFs (one per space-time
stream), then VHT-SIG-B and the data. With a long guard interval the number of symbols after the LTFs is
``(LENGTH + 3) / 3 - 3 - N_LTF`` from the L-SIG length. Short-GI counts and the other formats' are in the *lrx_top
interface* (Demapper stream). Legacy frames use k = 1 on as data and are equalized with chain A's L-LTF estimate.

A short-GI HT or VHT frame takes every window from its first LTF on with 16 samples of back-off, half the short guard
interval, so that the estimate and the data share one phase ramp and no correction is needed. A data window then
keeps a timing error of up to 16 samples either way, less the delay spread on the early side, inside the guard
interval.

A legacy frame's weights are computed from the L-LTF estimate and noise as soon as L-SIG passes, while the two
signal symbols pass, so that its first data symbols are still in the ring when the weights end, also with one
combiner multiplier. Its data then follows the decision at once. With ``dm_ready`` high its oldest unread window lies
at most 613 samples behind the ring's write index, at one and at two multipliers, against the abort at 1,000. An HT or
VHT frame computes its weights again after its LTFs.

The FFT must start reading a listen symbol from the ring before its last sample is written, or the escalation budget is
missed. The replay unit starts a listen window once 240 of its 256 samples are in the ring. Reading at one sample a
cycle, it then ends about 45 cycles after the last write and never overtakes it.

Carrier frequency offset
~~~~~~~~~~~~~~~~~~~~~~~~

The coarse estimate is the angle of the L-STF autocorrelation at lag 64 (0.8 us, unambiguous to 625 kHz). At 10 dB SNR
its error has a sigma of 1/sqrt(64 x 10) = 0.040 rad over 0.8 us (7.9 kHz), which would leave 34 degrees of phase error
at VHT-SIG-A2, 15 lags after the L-LTF. We therefore refine it with the L-LTF: the SNR unit sums conj(L-LTF1) L-LTF2 over
the occupied bins of the active subchannels, and the angle of that sum is the drift over 256 samples. The NCO adds it to
its step from the first sample of the L-SIG window on, and steps the phase once by 5/4 of it, because the L-LTF estimate
refers to the midpoint of the two L-LTF windows, 320 samples earlier. The sigma at SIG-A2 falls to about 5 degrees. The
fine result is due about 40 samples before the L-SIG window starts.

The block does no pilot tracking, so whatever offset is left after the fine estimate turns every bin of a data symbol
by the same angle, 360 d t degrees at a time t after the channel estimate. The block serves frames of up to 48 data
symbols of VHT 80 without tracking. Their last symbol ends 196 us after the VHT-LTF. We budget 2.5 degrees there for
the block's own precision, half the sigma at SIG-A2, so that it adds about 12% to that error in quadrature. The fine
estimate must therefore lie within

    d = 2.5 / (360 x 196 us) = 35 Hz

of the estimate that the reference model makes from the same frame in every frame of a set of 48 at each level, and
within 15 Hz RMS over the set, so that 35 Hz lies more than two sigma out. The sets are VHT 80 frames on the mild
channel at 40 dB SNR, at input levels of -18 dB and 0 dB, with the offsets of the ``cfo`` run. The bench's tolerances
carry a drift of 35 Hz for every checked bin, and an own check measures the figures themselves, since the bench alone
cannot tell a block that meets them from one that misses them by a few hertz. The noise of the L-LTF estimate itself
is common to the block and the model (the model's estimate lies 43 Hz RMS from the true offset at -18 dB). Longer
frames, and that noise, are left to phase tracking on the pilots in the demapper.

Release 1.1 rounds the SNR unit's cross-product operands to 9 bits and misses this by a factor of ten (176 Hz RMS and
436 Hz worst at -18 dB). The fine CFO precision ECO keeps 15 bits, the smallest width that meets both figures
(12.0 Hz RMS and 28.6 Hz worst at -18 dB, 5.2 and 15.0 Hz at 0 dB).

Signal fields
~~~~~~~~~~~~~

L-SIG, HT-SIG and VHT-SIG-A must decode from the detector's floor at ``DETECT``'s minimum energy of 8 (about -22.4 dB,
19 LSB RMS) to ADC full scale, which is more than the demodulator's 10-bit operands hold at one scale. The demodulator
therefore rounds each frame's bins and L-LTF estimate at a shift that follows the frame's level, ``(m - 11) / 2``
held between 0 and 6, where m is the leading one of the largest subchannel signal sum of the L-LTF. A bin's RMS then
lies at 35 to 71 steps, with room for channel peaks of four times that below the saturation at 511. The product
conj(h) y is rounded at 2^6 into 14 bits.

The subchannel weights are ``256 max(N_min, 64) / N_k``, capped at 255, where N_k is a subchannel's L-LTF noise sum and
N_min the least of the active subchannels'. Each sum holds 104 rounded terms, whose rounding adds about 9 to it, and
below 64 that bias exceeds the sum's own scatter, so such sums are taken as equal.

Escalation latency
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - DDR capture, pairing and FIFO write
     - 14
   * - pointer synchronizer and read
     - 4
   * - derotation and ring write
     - 20
   * - FFT, last input to last bin (SDF delay 255, pipeline about 30)
     - 285
   * - bin pairing, estimate look-up, level scaling, soft bits, subchannel combining
     - 17
   * - normalization, deinterleaving and 24 trellis steps of SIG2 (SIG1 is decoded 4 us earlier)
     - 30
   * - traceback 48, CRC-8, decision, port register
     - 60
   * - total
     - about 430

The FFT window of SIG2 ends 32 samples (448 cycles) before the symbol's last sample at the pins, because of the
back-off, so the last sample that the decision needs arrives earlier than the budget counts. The margin against 600
cycles therefore also covers a late detection.

Memories by frame phase
-----------------------

A single-port macro has one user at a time, and every macro sees at most one access a cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Listen
     - LTFs
     - Data replay
   * - detector delay
     - ``fakeram7_128x64``
     - detector
     - idle, gated
     - idle, gated
   * - replay A0, A1
     - ``fakeram_256x64``
     - chain A staging
     - chain A ring
     - chain A ring
   * - replay B0, B1
     - ``fakeram_256x64``
     - idle, gated
     - chain B ring
     - chain B ring
   * - FFT delays 128, 64, 32
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - FFT
     - FFT
     - FFT
   * - bin pairing
     - ``fakeram7_256x32``
     - L-LTF1 bins
     - chain A LTF bins
     - idle, gated
   * - channel estimate
     - ``fakeram_256x128``
     - chain A's L-LTF estimate
     - H
     - combiner partials
   * - weights
     - ``fakeram_256x128``
     - L-LTF W from the L-SIG pass
     - {A1, B1}, then W
     - W, read
   * - Viterbi decisions
     - ``fakeregfile_64x64``
     - L-SIG, SIG
     - idle, gated
     - idle, gated

Two-stream channel estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT emits the LTF symbols as A1, B1, A2, B2. A1 waits in the bin-pairing macro, and the B1 pass writes {A1, B1} to
the weights macro over the L-LTF weights, which an HT or VHT frame no longer needs. A2 waits in the bin-pairing
macro, and the B2 pass reads {A1, B1} and writes ``H = Y P^T / 2`` with ``P = [[1, -1], [1, 1]]`` to the
channel-estimate macro. A one-stream frame with chain B live writes ``[A1, B1]`` directly, and a frame on chain A alone
writes A1.

Weights
~~~~~~~

The chains can settle to different AGC gains, so their noise differs. Each chain's noise power is measured on the null
bins (DC, the two next to it, and the 80 MHz band edges) of its first LTF symbol. The weights are
``W = (H^H D H + s^2 I)^-1 H^H D`` with ``D = diag(1, r)``, ``r = noise_A / noise_B`` and ``s^2 = noise_A``. This is the
MMSE weight of the whitened channel, so a weak, noisy chain B no longer pulls the result below chain A's alone. One real
reciprocal a bin is shared by all four entries. W is stored as 13-bit I and Q mantissas with one 5-bit shift a bin,
chosen from the bin's largest entry, and the two 8-bit gains (the diagonal of W H) in the same 128-bit word. The data
pass shifts each product by its bin's exponent. A fixed W scale would need a floor on the noise estimate to keep W in
range, and at an ADC level 18 dB below the usual one that floor made the gains come out low.

Combiner passes
~~~~~~~~~~~~~~~

In the chain A pass of a data symbol the combiner forms ``w00 a`` and ``w10 a`` and parks them in the channel-estimate
macro, whose estimate is no longer needed once W exists. In the chain B pass it adds ``w01 b`` and ``w11 b`` and the bin
leaves. A frame on chain A alone leaves in the chain A pass.

Errors and fallbacks
--------------------

- At the first LTF window the controller checks that chain B is live (acknowledged and settled). If not, it drops
  ``rf_wake_req``, keeps FIFO B held and runs the frame on chain A. Bin pairing waits for chain B only when chain B is
  live.
- A frame that fails L-SIG parity or has a reserved RATE returns to listening after the MAC report. Any other frame
  returns to listening no earlier than the end that its L-SIG gives, however it ends, so that its own HT-STF or
  VHT-STF and data are not detected as a frame. A watchdog ends the frame from any state.
- If ``dm_ready`` stays low until a ring would overwrite unread samples, the frame is aborted with a status. Without a
  backlog this takes 13 to 17 us of stall, the ring's 1,024 samples plus up to one symbol that the FFT absorbs. A
  reported frame's stream then ends with an end-marker beat.
- A FIFO reset during a frame ends the frame.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 892.8 ps
     - everything behind the FIFOs and the register front end
   * - ``adc_a_clk``, ``adc_b_clk``
     - 12.5 ns
     - capture and FIFO write side; ``adc_b_clk`` stops while chain B sleeps
   * - ``reg_clk``
     - 5 ns
     - register front end
   * - all four in ``shift``
     - 10 ns
     - scan shift, each domain from its own port

Resets and crossings
--------------------

Each domain has its own reset input. Every reset synchronizer asserts asynchronously through two flops with an
asynchronous clear and releases synchronously, and two ordinary flops follow it. The logic takes the last flop's output as
a synchronous reset. The two extra flops matter for the cross-domain copies: an ADC reset that arrives in a running core
would otherwise reach the FIFO pointer and the frame state machine inside their setup window, and some flops would take it
a cycle later than others. ASAP7's scan flops have no reset pin, which is why the logic resets synchronously. The
synchronizer flops stay off the scan chains, and in test mode each reset comes straight from its port.

- A sample FIFO is cleared on both sides when either of its domains resets. Each reset also enters the other domain
  through its own synchronizer, and the read side stays empty until both sides are out of reset, then takes its pointer
  from the synchronized write pointer.
- The register crossing is a four-phase level handshake. The request stays high until the acknowledge, which falls after
  the request falls. Each side's reset forces its own handshake flop low, the held address and data flops have no reset,
  and the core serves a request that is still high after its reset exactly once.
- Crossings are the two FIFOs (Gray pointers through two-flop synchronizers, data qualified), the register handshake
  (address and data held and qualified) and the reset synchronizers. No other signal crosses.

Floorplan
---------

Utilization counts cells and taps plus macros over the core, without fill and decap, on the routed database, and must
come to 56% within one point. The macros take 7,181 um2. Scan flops (SDFHx1 is 0.365 um2 against 0.292 for DFFHQNx1) and
the growth from placement, the tree and repair (8 to 24% on this kit) take the synthesized cells to about 1.25 times their
area once routed, so the core is ``(1.25 A_synth + 7,181) / 0.56`` at 1.4:1. The first synthesis gives ``A_synth``, and
the floorplan note records the outline taken from it and the placed utilization beside it.

- Data flows west to east. The west third holds capture, FIFOs, derotation, the detector and the replay rings. The
  middle third holds the FFT with its three register files and the bin-pairing macro, the SNR and signal-field path, and
  the Viterbi unit near the north edge. The east third holds the channel estimate, weights, combiner and output stage.
- The two 256x128 macros (84 um tall) sit on the east side, the four 256x64 macros west of centre, chain A's pair north
  of chain B's.
- Macro pins are on the left edge, on M4. A macro is flush with a core edge or at least 14 um from it, in R0 or MY so
  that its pins face the logic that uses them. M1 to M4 are blocked over the macros, so channels are sized for their pin
  count, and soft blockages keep the placer out of narrow ones.
- Signal routing uses M1 to M7. The grid is a mesh from M1 to M9 with wide M8 and M9 straps.
- Pins: sample ports west, demapper stream east, register port, wake and MAC north, core clock and reset south centre,
  scan south.

Clock tree and skew schedule
----------------------------

``core_clk`` enters at the south centre. The targets are at most 350 ps of insertion delay and at most 80 ps of skew
outside the scheduled groups. Clock wires are estimated on M5, with a tree of large buffers. The schedule below is a first
one, which the clock tree note replaces with one derived from the placed paths before clock tree synthesis.

.. list-table::
   :header-rows: 1

   * - Group
     - Intended arrival (SS)
     - Reason
   * - the 12 macros
     - mean minus 100 ps
     - read paths spend 218 ps (240 ps with the 10% derate of a typical-only view) before any logic; clocking the macro
       early also eases its 50 ps input hold
   * - Viterbi ACS path-metric registers
     - mean
     - single-cycle loop, so borrowed skew nets to zero; decisions are registered before the early macro
   * - port registers
     - mean, within 20 ps
     - port budgets count from the mean arrival
   * - all other registers
     - mean, 80 ps skew
     -

A tree-built advance shrinks at the fast corner (BUFx12f is 36 ps at SS and 20 ps at FF), so 100 ps at SS is about 56 ps
at FF. The schedule therefore states each group's arrival at both corners, and the arrival report checks both. At FF the
macro input hold is then about even, so about one hold buffer a macro input is budgeted, about 1% of cell area against
the 8% limit.

The tree builder ignores latency set on pins, so the macros' clock pins are taken off before CTS and hung on the tree node
that gives their arrival afterwards, and late groups get delay buffers. Idle macros have their clocks gated (detector and
Viterbi outside listen, bin pairing in data replay, chain B's ring while it sleeps).

Scan
----

Full scan, with flops swapped to SDFH (SDFL for the falling-edge capture flops) and stitched by location by the flow's
own script, one or more chains per clock domain. In each ADC chain the SDFL flops come first, so that each flop is its own
shift stage and no lockup latch is needed. Clock gates take ``scan_en`` as their test enable.

Power
-----

Every fakeram clock pin draws 1.345 pJ an edge, 3 mW at 1.12 GHz whether the macro is enabled or not, and sign-off
adds 3 mW for each macro. With sixteen macro clock pins the macros alone could reach 84 mW, so idle macros are
clock-gated. We expect 110 to 150 mW in the sustained workload, about 4 to 5 W/mm2, which a stock M6 grid cannot hold
within 3% of 0.7 V. The grid is a mesh to M9 with wide M8 and M9 straps, fed at the bumps on a 30 um pitch with several
points over each bump, and the three FFT register files are spread over different bump cells.
