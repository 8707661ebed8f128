lrx_top interface
=================

The block has four clock domains and five interfaces: two sample ports, the demapper stream, the MAC report, the wake
handshake and the register port. Every port of the core, register and sample domains is registered at the pin, with one
exception, ``dm_ready``. This note gives what a testbench or an integrator sees at the ports, and is the reference for
verification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,120 MHz (892.8 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_a_clk``, ``adc_b_clk``
     - in
     - 1
     -
     - sample clocks, 80 MHz, forwarded with the data; ``adc_b_clk`` may stop while chain B sleeps
   * - ``adc_a_rst_n``, ``adc_b_rst_n``
     - in
     - 1
     - async
     - sample port resets, active low
   * - ``adc_a_data``, ``adc_b_data``
     - in
     - 12
     - ``adc_x_clk``, both edges
     - I on the rising edge, Q on the falling edge, two's complement
   * - ``dm_valid``
     - out
     - 1
     - core
     - demapper stream valid
   * - ``dm_ready``
     - in
     - 1
     - core
     - demapper ready
   * - ``dm_data``
     - out
     - 64
     - core
     - one bin of up to two streams (below)
   * - ``dm_last``
     - out
     - 1
     - core
     - last bin of a symbol
   * - ``mac_sig_valid``
     - out
     - 1
     - core
     - report strobe, one cycle
   * - ``mac_sig_format``
     - out
     - 2
     - core
     - 0 legacy, 1 HT-mixed, 2 VHT, 3 unsupported
   * - ``mac_sig_ok``
     - out
     - 1
     - core
     - signal fields passed their checks
   * - ``mac_sig_escalated``
     - out
     - 1
     - core
     - chain B was woken for the frame
   * - ``mac_lsig``
     - out
     - 24
     - core
     - decoded L-SIG, bit 0 first in time
   * - ``mac_siga``
     - out
     - 48
     - core
     - decoded HT-SIG or VHT-SIG-A, first symbol in bits 23:0, bit 0 first in time, zero for legacy
   * - ``rf_wake_req``
     - out
     - 1
     - core
     - wake request for chain B
   * - ``rf_wake_ack``
     - in
     - 1
     - core
     - chain B powered and clocked
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg
     - request and direction
   * - ``reg_addr``
     - in
     - 16
     - reg
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains; the RTL ties ``scan_out`` low, and after stitching each follows the last flop of its chain, so it
       toggles in function

Port timing budgets are the specification's: the sample data is valid from 300 ps before to 400 ps after each edge at
the pins, the demapper stream has 400 ps, the wake handshake and MAC outputs 450 ps, and the register port 2.5 ns, each
counted from the mean clock arrival at the port registers.

Sample ports
------------

Each ADC sample is a pair. I is taken on a rising edge of ``adc_x_clk`` and Q on the falling edge that follows it. The
pair enters a 16-entry asynchronous FIFO. The core reads chain A from the first edges after reset. Chain B is read only
while it is awake and settled (see the wake handshake), and its FIFO is flushed otherwise, so samples written while chain
B sleeps are discarded. A sample arriving when the FIFO is full is dropped, which cannot happen at the nominal rates.

Demapper stream
---------------

A beat is transferred in every cycle in which ``dm_valid`` and ``dm_ready`` are both high. ``dm_valid`` does not wait for
``dm_ready``: a beat is offered as soon as the block has one. While ``dm_valid`` is high and ``dm_ready`` is low,
``dm_data`` and ``dm_last`` hold. ``dm_ready`` may be low for any time, and the block then stops
after at most the beats already held in the output register and skid buffer and the end markers waiting (below). With
``dm_ready`` high the stream moves one beat a cycle.

Every data symbol of a frame (VHT-SIG-B included) leaves as 256 beats, one for each bin of the 256-point FFT, in the FFT's
bit-reversed order, with ``dm_last`` on the 256th. Bin ``b`` is at frequency ``(b < 128 ? b : b - 256) x 312.5 kHz``.
Bins with no tone in the frame's bandwidth carry zero. A legacy frame's bandwidth is not signalled, so all four
subchannels of a legacy frame are equalized, each with its own L-LTF estimate, and only the null tones of the 20 MHz
pattern carry zero. The subchannels that the frame does not occupy carry equalized noise with low gains.

.. list-table:: Data symbols of a frame
   :header-rows: 1

   * - Frame
     - Symbols of 256 beats
   * - legacy
     - ``ceil((22 + 8 LENGTH) / N_DBPS)`` from L-SIG
   * - HT or VHT, long guard interval
     - ``(LENGTH + 3) / 3 - 3 - N_LTF`` from L-SIG, VHT-SIG-B included
   * - HT, short guard interval, BCC
     - ``m_STBC ceil((8 LENGTH + 22) / (m_STBC N_DBPS))`` from HT-SIG's LENGTH, MCS, bandwidth and STBC
   * - HT, short guard interval, LDPC
     - ``N_SYM`` of IEEE 802.11-2016, 19.3.11.7.5, from HT-SIG: ``m_STBC ceil((8 LENGTH + 16) / (m_STBC N_DBPS))``,
       plus ``m_STBC`` when Equation 19-39 adds a symbol for the codewords of Table 19-16
   * - VHT, short guard interval
     - ``floor(10 r / 9)`` less VHT-SIG-A's disambiguation bit, plus VHT-SIG-B, where ``r = (LENGTH + 3) / 3 - 4 -
       N_LTF`` from L-SIG

N_LTF is 2 for two space-time streams and 1 otherwise, and m_STBC is 2 with STBC and 1 otherwise. A frame with no data
symbol, such as an HT NDP, gives its report and no beat. It also gets none when its L-SIG leaves no symbol after the
LTFs, or, with a short guard interval, when HT-SIG's LENGTH is 0.

.. list-table:: One beat of ``dm_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - stream 0 I, signed
   * - 23:12
     - stream 0 Q, signed
   * - 31:24
     - stream 0 gain, unsigned, 255 = 1.0
   * - 43:32
     - stream 1 I
   * - 55:44
     - stream 1 Q
   * - 63:56
     - stream 1 gain

The equalized value is scaled so that a transmitted constellation point of unit average power arrives at 512 times the
gain. The gain is the diagonal element of W H for the stream, where W is the MMSE weight of the bin and H its channel
estimate, so the demapper can scale its LLRs by it. One-stream frames carry zero in stream 1.

If the rings would overwrite samples that have not been read, because ``dm_ready`` stayed low too long, the frame is
aborted: ``STATUS.abort_backpressure`` sets, ``ABORTS`` counts, and no further beats of the frame are sent after those
already in the output stage. The abort comes when a ring has been written 1,000 samples past the start of the oldest
window not yet read. Each ring holds 1,024 samples (12.8 us) and the FFT takes one more symbol while the output waits,
so a stall that begins with no backlog is ridden through for 13 to 17 us, depending on where in the symbol it begins. A
backlog in the rings shortens this by its own length.

A frame that is aborted after its report, by backpressure, a FIFO reset or the watchdog, ends its stream with one
end-marker beat after the beats already in the output stage. The marker is ``dm_data`` = 0x0000_0000_0000_0800 (stream 0
I of -2048, every other field zero) with ``dm_last`` high. It closes the symbol in flight, or forms a one-beat symbol
when no symbol is open, and the demapper discards the symbol that it closes. A data beat never carries -2048, since
every component saturates at +-2047. The next frame's beats follow the marker. While ``dm_ready`` is low at most 15
markers wait, and a frame aborted beyond those gets none. A frame aborted before its report sends no beat and no marker.

A frame ended by ``core_rst_n`` gets no marker. Up to four beats can still be taken after ``core_rst_n`` falls, until
the synchronized reset acts, and the open symbol then stops without ``dm_last``. The demapper shares the reset and
discards that symbol. After the release the next frame's beats start a new symbol.

MAC report
----------

Every detected frame whose L-SIG was decoded gives one report: ``mac_sig_valid`` is high for one cycle and the other
``mac_`` outputs hold their values until the next report. The report is given after the second symbol after L-SIG has
been decoded, or right after L-SIG when its parity fails or its RATE is reserved. L-SIG, HT-SIG and VHT-SIG-A are
decoded at any input level from the detector's floor to ADC full scale. With the minimum energy of ``DETECT`` at 8 that
floor is about -22.4 dB, 19 LSB RMS on each ADC input.

.. list-table::
   :header-rows: 1

   * - Case
     - format
     - ok
     - siga
   * - L-SIG parity error or reserved RATE
     - 0
     - 0
     - 0
   * - legacy (neither of the next two symbols is QBPSK, or L-SIG RATE is not 6 Mbps)
     - 0
     - 1
     - 0
   * - HT-mixed (first symbol after L-SIG is QBPSK)
     - 1
     - CRC-8
     - HT-SIG1, HT-SIG2
   * - VHT (first BPSK, second QBPSK)
     - 2
     - CRC-8
     - VHT-SIG-A1, A2
   * - HT or VHT beyond the block (more than two space-time streams, HT extension streams, HT MCS above 15, VHT MCS
       above 9 or 160 MHz), CRC-8 passed
     - 3
     - 1
     - as decoded

Format 3 is given only with a good CRC-8. An HT or VHT frame whose CRC-8 fails is reported in its own format (1 or
2) with ok 0, whether or not the block supports it. A failed or unsupported frame sends no bins. An HT frame has
``N_SS + STBC`` space-time streams (IEEE 802.11-2016, Table 19-12), so MCS 8 to 15 with STBC, and STBC 2 or 3 with MCS
0 to 7, are beyond the block.

``mac_sig_escalated`` is high when the block decided to wake chain B for the frame. The report comes with the
decision, so a request that meets an old acknowledge is reported as 1 although it may rise late or never for the
frame (see Requests that meet). Such a frame falls back, and ``ESCALATIONS`` counts its request only if it rises.

After a frame whose L-SIG passed parity with a valid RATE, the block listens again only once the end of the frame
that L-SIG gives has passed, ``ceil((22 + 8 LENGTH) / N_DBPS)`` symbols of 4 us after L-SIG at the RATE's
``N_DBPS``. That end is timed from the detected end of the L-STF on chain A's samples. The wait follows every end of
such a frame, whether by a failed or unsupported HT-SIG or VHT-SIG-A, an abort by backpressure or the watchdog, or a
normal end that comes earlier, so the rest of the frame gives no detection, report or bins. ``STATUS`` shows frame
state 9 during the wait. A reset of FIFO A, or of FIFO B while chain B is live, ends the frame without the wait
(Resets), and a reset of FIFO A also ends a wait in progress. Clearing ``listen_enable`` lets the wait run to its end.

After an L-SIG parity error or a reserved RATE no length is known, so the block listens again at once. The rest of the
frame (its HT-STF or VHT-STF, or its data) may then be detected and give a report of its own, normally with ok clear.
A false L-SIG there that passes parity with a valid RATE is taken as a legacy frame. Its report has ok set, its bins
are sent, and the block stays busy for the length that it gives, up to 5.5 ms, so frames on the air in that time are
missed. Reports come in the order of their detections.

Wake handshake
--------------

For an HT or VHT frame with good signal fields the block decides, within 600 core cycles of the last sample of the
second signal symbol at the pins and at every ``COMB_CMULS`` from 1 to 4, whether chain B is needed. It is needed when
escalation is enabled and the frame has two or more space-time streams, uses STBC, is an HT frame of MCS 8 or above,
``CONTROL.force_wake`` is set, or its SNR is below the one-stream threshold of its MCS (HT MCS 0 to 7 use the thresholds
of VHT MCS 0 to 7). The SNR test is ``16 S < T N``, where S and N are the signal and noise sums of the L-LTF over the 20
MHz subchannels of the frame's bandwidth and T is the threshold register entry. Legacy frames never wake chain B.

The handshake is four-phase. ``rf_wake_req`` rises only while ``rf_wake_ack`` is low, so a request that meets an old
acknowledge still high waits until it falls. After ``rf_wake_ack`` is seen high, the block waits ``SETTLE`` core cycles
for the AGC, then opens chain B's FIFO. At the start of the first HT-LTF or VHT-LTF window chain B is live if the
acknowledge is high and the settle time has passed. For a short-GI frame that window starts 16 samples (224 core cycles)
later than for a long-GI one (*lrx_top specification*, Frame timeline). A frame whose check passes runs live also when
chain B's first sample of the wake reaches the ring after the window has started. If the check fails, ``rf_wake_req``
falls, ``STATUS.fallback`` sets, and the frame is received on chain A alone from its first LTF symbol, whatever its
number of streams. An acknowledge that rises after this point is ignored, and the next request waits for it to fall.
``rf_wake_req`` falls at the end of the frame.

``rf_wake_ack`` is taken by one register on ``core_clk``, and SETTLE counts from the first edge that registers it high,
so an acknowledge that changes on a ``core_clk`` edge may be seen on that edge or the next. The cycle of the liveness
check, counted from the rise of ``rf_wake_req``, can also move by one with the phase of the ADC clock against
``core_clk``. The acknowledge time at which a frame turns from live to fallback is therefore defined only to one or two
cycles, and the frame arrives whole either way.

A frame that falls back keeps its symbol count and window timing, and its beats carry the one-stream equalization of
chain A in stream 0, with the estimate and noise of chain A's first LTF symbol. Stream 1 carries zero with a gain of 0.
For a frame of two space-time streams that estimate is the sum of both streams' channels (the first column of P), so
stream 0 separates neither stream, while its gain is near 255 at a high SNR. Such a frame is told from a good one by
``STATUS.fallback``, or by a stream 1 gain of 0 in a frame whose report gives two streams.

Listening after a frame
-----------------------

After a frame that ends normally the block listens again in the cycle after the last bin of its last symbol leaves
the combiner for the output stage, or at the end of the frame that L-SIG gives if that is later (MAC report).

* With ``dm_ready`` high that is about 0.1 us after the last sample of a long-GI HT or VHT frame at the pins. A
  short-GI frame can end up to 3.6 us before the end that L-SIG gives, and the block then listens again at that end.
* A legacy frame is decided two symbols after its L-SIG, and its weights are computed while those two symbols pass.
  The block listens again 28.5 to 28.8 us after the start of a legacy frame of one or two data symbols, which is later
  than the frame's end, and 0.1 us after the last sample of a longer one. At ``COMB_CMULS`` = 1 these are 28.8 to
  29.2 us and 0.35 us.
* With ``dm_ready`` low over the frame's end, the block listens again once the output has drained, 0.46 us after
  ``dm_ready`` returns, or at an abort if the rings overflow first. Once the last symbol's window has been read into
  the FFT no abort can come, and the block waits for ``dm_ready`` however long it stays low.

The detector finds a frame when it starts listening at least 143 samples (1.8 us) before the end of the frame's L-STF,
since it needs 128 samples of history and then a plateau of the DETECT minimum. With ``dm_ready`` high, a frame that
follows one that ended normally is therefore received at any gap. With ``dm_ready`` low over the earlier frame's end, it
is received when ``dm_ready`` returns within about 9.7 us of that frame's last sample or the earlier frame is aborted by
then (received with ``dm_ready`` back after 3.9, 5.9 and 7.9 us, and with an abort at 9.5 us). These figures were
measured at ``COMB_CMULS`` = 2.

Detection
---------

The detector sees the noise of the whole 80 MHz channel, and its 64-sample correlation holds fewer independent samples
of a narrow frame, so a narrow frame needs more SNR in its own band. With ``DETECT`` at its reset value a frame is
detected with its L-STF end within 24 samples of the true one from the SNRs below (per occupied subcarrier, as in the
reference model document, mild channel, 200 frames a point). A zero carrier offset is the worst case of the magnitude
approximation, and the other column has offsets drawn within 200 kHz.

.. list-table:: Lowest in-band SNR from which a frame is detected
   :header-rows: 1

   * - Bandwidth
     - Half the frames, offset 0 (within 200 kHz)
     - 99% of the frames, offset 0 (within 200 kHz)
     - 99%, over the 80 MHz channel, offset 0
   * - 20 MHz
     - 13.0 dB (12.0 dB)
     - 16.5 dB (15.5 dB)
     - 9.9 dB
   * - 40 MHz
     - 10.0 dB (9.0 dB)
     - 11.0 dB (10.5 dB)
     - 7.5 dB
   * - 80 MHz
     - 6.5 dB (5.5 dB)
     - 8.0 dB (7.5 dB)
     - 7.8 dB

Below these SNRs 16 failing samples in a row end the plateau inside the L-STF, and the frame is not detected or is
detected hundreds of samples early, so that its signal fields are read in the wrong place. A 20 MHz frame of MCS 0,
whose escalation threshold is 5 dB, is therefore detected reliably only from 16.5 dB.

The L-STF end is taken from the plateau's rising edge where that estimate is the earlier one, and from its end
otherwise (plateau test, below). The first samples of the L-LTF still correlate with the L-STF 64 samples before
them when the frame comes from two transmit antennas with the cyclic shift of its non-HT fields, or over an echo, so
the end of a plateau is late for those frames, while its rise is not. The table gives the timing error e of the
detected L-STF end at 20, 30 and 40 dB, over 20, 40 and 80 MHz frames (200 frames each, offsets within 200 kHz,
``python3 model/detect_study.py --timing`` at commit e3bb582, on the bit-exact model of commit fc4baa1). Frames
from two antennas carry two streams, and a frame from one antenna one.

.. list-table:: Timing error of the detected L-STF end, in samples at 80 Msps
   :header-rows: 1

   * - Channel (delay spread d)
     - One antenna
     - Two antennas
     - Frames with ``d - 16 <= e <= 16``, two antennas
   * - single path (0)
     - -6 to +2
     - -12 to +12
     - 100%
   * - mild (9)
     - -8 to +4
     - -12 to +14
     - 90 to 98.5%
   * - deep fade (12)
     - -7 to +8
     - -9 to +16
     - 82.5 to 97%
   * - echo of 0.8 at 12 samples (12)
     - -5 to +11
     - -9 to +18
     - 94.5 to 99%

A window of a long guard interval stays inside its symbol while the timing error e and the channel's delay spread d
meet ``d - 32 <= e <= 32`` samples, and a window of a short guard interval while they meet ``d - 16 <= e <= 16``.
Every frame above meets the first. With one antenna, 93.5 to 100% of the frames meet the second on the deep-fade
channel and 98 to 100% on the others. The frames that miss it lie up to 5 samples below ``d - 16``, so that the
tail of the previous symbol reaches into the window, except for some two-antenna frames behind the echo of 0.8,
which lie up to 2 samples beyond +16. With two antennas the rise itself moves by up to 12 samples either way,
because the two copies of the L-STF add to an envelope that differs from frame to frame.

Data symbols of a frame whose start was missed can form a plateau. Listening from the first data symbol and again
920 samples after each detection, over 10 ms of data at each SNR, the detections were:

.. list-table:: Detections without a preamble, per ms of data (mild channel)
   :header-rows: 1

   * - Frame
     - 10 dB
     - 20 dB
     - 30 dB
     - 40 dB
   * - VHT 20 MCS 7
     - 0
     - 0.3
     - 1.5
     - 0.5
   * - legacy 54 Mbit/s
     - 0
     - 0.2
     - 0.7
     - 0.5
   * - VHT 40 MCS 7, VHT 80 MCS 7
     - 0
     - 0
     - 0
     - 0

The rate is given as measured and is not bounded. Each such detection gives a report with format 0, ok 0 and
``mac_lsig`` zero and no bins, since L-LTF windows that fall on data pass the ``SUBCHANNEL`` test in no subchannel
(11 of 11 detections in 15.6 ms of VHT 20 and legacy data on the bench). A detection on the HT-STF or VHT-STF of a frame whose L-SIG failed reads other fields and can give a false legacy frame
(MAC report). The figures of this section come from the bit-exact model of the listen path (``make detect-study``)
and the bench.

Precision
---------

The bins and gains follow the MMSE result of the block's own channel and noise estimates. The figures below are what
a user may count on. Those against the model compare the block with the reference receiver in floating point on the
same samples (reference model document), where a point of unit power lies at 512 LSB and the bins' RMS is about 360
LSB.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Source
   * - bins against the model's MMSE result, one stream
     - 0.35 to 5.0 LSB RMS over a frame at 24 to 40 dB, 11.6 LSB for an HT 20 MCS 0 frame at 14 dB and -6 dB input
       level; every bin within the model's tolerance and every symbol's RMS error within 0.30 of its RMS tolerance
     - the twelve bench runs
   * - bins against the model's MMSE result, two streams (the combiner)
     - 0.6 to 4.4 LSB RMS per stream over a frame, at 36 dB and at 40 dB and -20 dB input level
     - ``workload``, ``escalate``, ``backpressure``, ``resets``, ``levels``
   * - gains against the model's
     - within 3 LSB, within 1 LSB in all but one frame
     - the twelve bench runs
   * - deep fades
     - 5.0 and 0.4 LSB RMS against the model for the two frames of ``fading``; bins in a fade carry their low gain, and
       the model's tolerance reaches its cap of 254 LSB there
     - ``fading``
   * - noise estimate of an HT or VHT frame (12 null bins of the first LTF symbol)
     - 0.45 to 1.9 times the true noise in 98% of frames, so that a gain lies below the MMSE gain of the true noise by
       at most 37 LSB in 99% of frames at 10 dB, 24 LSB at 20 dB and 2 LSB at 30 dB (one stream), and 33 LSB for two
       streams at 30 dB
     - ``make noise-study``
   * - noise estimate of a legacy frame (L-LTF difference over subchannel 0)
     - 1.2 to 1.3 times the true noise in the median and up to 5 times in 99% of frames, because the difference also
       holds the L-LTF's phase drift under the residual coarse offset; a gain then lies up to 97 LSB below the MMSE
       gain of the true noise in 99% of frames at 20 and 30 dB
     - ``make noise-study``

The noise-estimate rows come from the reference model, whose estimates are those of the block within the gain
tolerance above. The following is not given and is free: the error against the transmitted points, which depends on
the channel, the SNR and the estimates; any figure for a frame whose timing error leaves the window outside its
guard interval (``d - 32 <= e <= 32`` with a long guard interval, ``d - 16 <= e <= 16`` with a short one, Detection);
and any figure at a ``COMB_CMULS`` other than 2, at which the bench figures were measured.

Register port
-------------

A transfer follows four phases in ``reg_clk``: the requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable; the block raises ``reg_ack``, with ``reg_rdata`` valid for a read and zero for a write; the
requester lowers ``reg_req``; the block lowers ``reg_ack``. The inputs must hold until ``reg_ack`` rises. A new request
may be raised once ``reg_ack`` is low. Inside, the request crosses to the core by a four-phase level handshake, so a
transfer takes about 10 ``reg_clk`` cycles.

Unmapped addresses read zero and ignore writes, and are still acknowledged.

.. list-table:: Registers (32 bits, byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C52_5801
     - constant
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] listen_enable, [1] escalate_enable, [2] force_wake
   * - 0x008
     - STATUS
     - RO, W1C 15:8
     - 0
     - [3:0] frame state (below), [8] abort_backpressure, [9] abort_fifo_reset, [10] abort_watchdog, [11] fallback
   * - 0x00C
     - DETECT
     - RW
     - 0x0040_20B4
     - [7:0] plateau ratio (unsigned 0.8, below), [15:8] minimum plateau in samples (32, since a shorter false plateau can form on the first samples of the L-STF between 10 and 13 dB), [31:16] minimum energy
   * - 0x010
     - SUBCHANNEL
     - RW
     - 0x0000_0010
     - [15:0] minimum subchannel SNR for signal-field combining, unsigned 12.4 (below)
   * - 0x014
     - SETTLE
     - RW
     - 0x0000_0400
     - [15:0] AGC settle time in core cycles, at least 64 (57 ns)
   * - 0x018
     - WATCHDOG
     - RW
     - 0x0002_0000
     - [23:0] frame watchdog in units of 64 core cycles, counted from detection (below)
   * - 0x020 to 0x030
     - THRESHOLD0 to 4
     - RW
     - see below
     - one-stream SNR threshold of MCS 2k in [15:0] and of MCS 2k+1 in [31:16], unsigned 12.4
   * - 0x040
     - FRAMES
     - RO
     - 0
     - reports given, wrapping
   * - 0x044
     - ESCALATIONS
     - RO
     - 0
     - wake requests raised (rising edges of ``rf_wake_req``)
   * - 0x048
     - ABORTS
     - RO
     - 0
     - frames ended by backpressure, a FIFO reset or the watchdog
   * - 0x04C
     - LAST_SIGNAL
     - RO
     - 0
     - S of the last decision
   * - 0x050
     - LAST_NOISE
     - RO
     - 0
     - N of the last decision

The threshold reset values are 0x0065_0033, 0x0192_00C9, 0x07DD_03F1, 0x13C4_0C77 and 0x4E85_319B, which are the
linear SNRs of 5, 8, 11, 14, 18, 21, 23, 25, 29 and 31 dB for MCS 0 to 9.

The frame state in ``STATUS`` [3:0] reads 0 listening, 1 preamble, 2 signal fields, 3 decision, 4 waiting for the first
LTF window, 5 LTFs, 6 weights, 7 data, 8 restart and 9 waiting for the end of the frame that L-SIG gives (MAC report).
A legacy frame goes from 3 to 6. States 3 and 8 last one cycle (8 lasts longer only while FIFO A is in reset). Between
frames the field therefore reads 0, or 9 until the end that a passed L-SIG gives when the frame ended before it.

The plateau test compares an approximate magnitude of the autocorrelation C with the ratio field times the power,
``256 |C| >= ratio P``. The magnitude is 15/16 of the larger plus 15/32 of the smaller of ``|Re C|`` and ``|Im C|``,
which lies between 0.9375 and 1.048 times ``|C|`` depending on the angle of C, that is on the carrier offset. A ratio
above 0xF0 can therefore reject a clean L-STF.

The end of a plateau is confirmed by 16 failing samples in a row, and the fall estimate of the L-STF end is the index
of the confirming sample less 32. The rise estimate uses the plateau's first 160 samples from the one that started it
(index s). With A the sum of the magnitude, shifted right by 8, over those 160 samples and L its sum over the last 64
of them, it is ``s + 702 - floor(64 A / L)``, and there is none when ``64 A >= 256 L``. The detector takes the rise
estimate when it lies 1 to 63 samples before the fall estimate and at least one sample was decided between the 160
samples and the plateau's end. Otherwise it takes the fall estimate, as for a plateau that started inside the L-STF
because listening began there.

A subchannel takes part in the signal-field combining when its own L-LTF sums meet ``16 S >= SUBCHANNEL x N``, the
test of the decision for one subchannel. When no subchannel passes, every soft bit is zero and the fine CFO is left
at zero. L-SIG then decodes as zero and the frame is reported as an L-SIG failure (format 0, ok 0, ``mac_lsig`` zero).

The watchdog counts from the cycle after the detection, which follows the sample that confirms the end of the L-STF by
about 20 core cycles (the coarse CFO's CORDIC). A frame still running ``64 WATCHDOG + 2`` cycles after its detection
(one cycle more when ``WATCHDOG`` is a nonzero multiple of 4,096) ends with ``STATUS.abort_watchdog``, and ``ABORTS``
counts it. At the reset value that is 7.49 ms. A ``WATCHDOG`` of 0 ends every frame two cycles after its detection,
before its report, so the block then reports no frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONTROL write during a frame
     - takes effect at the next frame start; clearing listen_enable lets the frame in progress finish and stops new
       detections
   * - THRESHOLD or SUBCHANNEL write during a frame
     - used by every decision made after the write is acknowledged; a decision already made stands
   * - STATUS read in the cycle a bit sets
     - the read returns the bits set up to the cycle the core serves it; the new bit is seen by the next read
   * - STATUS W1C write in the cycle a bit sets
     - the bit that sets stays set; only bits written as 1 and not set in that cycle clear
   * - counter read in the cycle it counts
     - returns the value before the count
   * - two frames' reports
     - cannot overlap; each report holds until the next one
   * - wake request against an old acknowledge still high
     - the request waits for the acknowledge to fall, and the frame may then fall back to chain A
   * - acknowledge after the HLTF start
     - ignored for the frame, which runs on chain A with fallback set
   * - abort and ``dm_ready`` in the same cycle
     - the beat on the pins is delivered when ``dm_ready`` takes it, and after it only the end marker of a reported
       frame

Resets
------

Each reset input is asynchronous. Assertion enters a two-flop reset synchronizer, followed by two ordinary flops, so that
the logic sees both assertion and release on its own clock edge. No port accepts a transfer while the logic behind it is
in reset: in reset, ``reg_ack``, ``dm_valid``, ``mac_sig_valid`` and ``rf_wake_req`` are low, and the sample FIFOs show
empty to the core.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
     - First cycle after release
   * - ``core_rst_n``
     - everything in the core: registers to reset values, frame ended, rings, FFT and outputs emptied; both FIFOs cleared,
       the write sides through their own copy of the core reset; a register request waits unacknowledged
     - a register request still high is served exactly once; listening starts once the FIFO read side has taken the
       write pointer
   * - ``adc_a_rst_n``
     - chain A capture and both sides of FIFO A; a frame in progress ends with ``STATUS.abort_fifo_reset``
     - listening resumes on the first samples written after release
   * - ``adc_b_rst_n``
     - chain B capture and FIFO B; a frame with chain B live ends with ``STATUS.abort_fifo_reset``; otherwise no effect
     - chain B's FIFO stays flushed until the next wake
   * - ``reg_rst_n``
     - register front end; a transfer in flight is lost unacknowledged; the core finishes it and drops its acknowledge
     - a request is taken once the core's acknowledge is seen low, at the earliest a few ``reg_clk`` cycles after release

Each reset must be held low for at least four cycles of the slowest running clock that it reaches: 50 ns for
``core_rst_n`` and the ADC resets while the ADC clocks run, 20 ns for ``reg_rst_n``. A shorter pulse of ``core_rst_n`` can
end on one side of a FIFO before the other side has seen it, and the write pointer can then restart behind a read side
that has already left its flush.

``adc_b_clk`` may stop while chain B sleeps. A reset that reaches chain B's write side while its clock is stopped acts
on the write pointer on the third rising edge after the clock restarts, since two ordinary flops follow the
synchronizer, 25 to 37.5 ns after the restart. The acknowledge may come as the clock starts, and chain B's FIFO stays
flushed until ``SETTLE`` cycles after it, so ``SETTLE`` must be at least 64 (57 ns). With less than about 45 the read
side can open before the pointer resets, and then takes stale words and a pointer jump that is not Gray-coded.
