Open items
==========

Each row of ``signoff/pending`` with its best figure, its cause and the attempts made on it, with their commits and
results. Every row left is one of the project's own targets, which the sign-off verdict does not read. The last
sign-off row, ``lrx_top:clocks``, was closed at commit d93d919 (run r18), and ``lrx_top:mutants`` at commit 17b855a;
their histories stay below.

Mutants (``lrx_top:mutants``, closed)
-------------------------------------

Figure: 27 of 30 caught over all modules, where 26 are needed, and 16 of 20 in control logic, where 14 are needed
(``signoff run --only mutants`` at commit 17b855a, and run r22's sign-off run at commit ccb87e8). From release run r09 to commit 54bcfff the figure was 25 of 30.

Attempts, each a better test for the survivors of its time:

.. list-table::
   :header-rows: 1

   * - Commit
     - Test
     - Result
   * - 1307c4c, 882f8bd
     - the symbol RMS error held to 0.3 of the RMS tolerance, and the mean error of I and Q per symbol and stream held
       against zero
     - common rotation, scale and bias faults fail at a few LSB instead of at a bin's 35 to 80 LSB tolerance
   * - 27e569a
     - each frame's mean error held to half an LSB plus four standard errors of the frame's own scatter
     - mutant 0 caught: a combiner product bit that pulls stream 1's Q by about an LSB
   * - 04a27f7
     - the ``levels`` run gains two VHT frames whose signal-field weights fall to about 4
     - mutant 16 caught: a wrong leading one of the soft-bit exponent
   * - bf73478
     - demapper offers counted only once the reset has acted
     - mutant 26 caught: a load enable stuck without its ``dm_valid`` term (25 of 30)
   * - 0dabd09, withdrawn by da91b90
     - a checker bound to each macro master that fails when a macro clock pin rises while ``core_clk`` is low
     - mutants 14 and 24 caught (27 of 30), but sign-off's ``design`` check counts the binds as reaching inside the
       design (bench/inside), which the specification's bench must not do, so the checker was withdrawn
   * - 9bcbe14
     - the three arithmetic survivors measured against the unmutated FFT's own error from the exact transform
     - none moves the bench's worst bin, symbol or frame figure (below)
   * - 1627bd5
     - ``make mutant-ports``: every survivor run again with all output ports traced each core cycle and compared with
       the run with no mutant, and each checked frame's RMS error against the model computed from the trace
     - survivors 14 and 24 change no port in any cycle of the twelve runs; 3 and 7 change ``dm_data`` and the
       LAST_SIGNAL and LAST_NOISE reads, 8 changes 7 ``dm_data`` values by 1 LSB, and none moves a checked frame's RMS
       error by more than -0.23 to +0.11 LSB (below); control survivor 109 moves unchecked bins of legacy frames by up
       to 2,044 LSB
   * - e1a432c
     - the mean gain of a legacy frame's empty subchannels held to the model's (doc/model.rst, Tolerances)
     - control mutant 109 caught (16 of 20 in control logic); the count over all modules stays 25 of 30
   * - 17b855a
     - LAST_SIGNAL and LAST_NOISE at the end of each run held to a bit-exact model of the listen path (doc/model.rst,
       Bit-exact listen path)
     - FFT mutants 3 and 7 caught (27 of 30); the row is closed
   * - ee6ea06
     - the ``levels`` run gains a VHT 40 frame at -19 dB whose noisier subchannel weighs 52, so that two QBPSK values
       of VHT-SIG-A2 come to 52
     - mutant 17 of the repaired RTL's draw caught: a wrong leading one of the signal-field store's imaginary
       exponent erases VHT-SIG-A2, and the frame's report fails its CRC
   * - cb10d4e
     - the ``sigerr`` run gains a lone L-STF and then a legacy frame whose L-STF ends about 30 samples too soon after
       the block listens again, which must not be reported with ok
     - control mutant 107 caught: a detector that takes a plateau before its 128 samples of history are in finds
       that frame
   * - cf097d9
     - ``make exact`` holds the combiner's multiplier against exact integer products
     - mutant 9 applied by hand fails every operand set, but sign-off counts only the bench, where it still survives

Cause. Three survivors are arithmetic bits at or below the block's own rounding. An FFT twiddle multiplier carry
(mutant 3) and an FFT stage 6 adder bit (mutant 7) add 0.60 and 0.43 FFT LSB RMS against the unmutated FFT's 0.52 to
1.24 LSB RMS from the exact transform. The combiner product offset (mutant 8) is a constant +2 before the output
shift, and it moves 3 of 55,110 output values by 1 LSB. These changes reach the ports, but by less than the
tolerances of a floating-point model allow. The FFT's two also move LAST_SIGNAL and LAST_NOISE, which depend only on
chain A's listen path: derotation, detector, FFT and the L-LTF sums. A bit-exact model of that path (commit 17b855a)
predicts both registers up to the clock phase at which the coarse step lands, and the bench now requires one of the
two or three pairs it allows, which catches mutants 3 and 7. The combiner's mutant 8 would need a bit-exact model of
the channel estimate, the MMSE weights and the combiner as well, and it still survives.

The other two survivors invert a macro clock (mutant 14 at the decision memory's write clock, mutant 24 at the
detector's delay memory). Each macro clock comes from its own clock gate, so the inverted pin rises on the falling
edge of each gated pulse: while the gate is open, an access moves half a cycle earlier with the same address, data and
enables; where the gate closes, the inverted pin adds one access with the enables of the cycle after the last pulse,
and where it opens, it drops the access of the first pulse. By a reading of the RTL, these edges change no port. The
detector's gate follows ``det_enable``: the dropped access falls while the detector is not armed and its enables are
low, and the added one is at most a read whose word reaches working registers that the disarm takes out of use and
the next arming loads again before its first product. The Viterbi unit's gate follows ``vit_clock_enable``, which
closes at the decision or at the frame's end: an added write lands in a word that the next frame writes before its
traceback reads it. While the gate is open, in
``rtl/lrx_detector.sv`` a read's word reaches the working registers one cycle after the read, so a half-cycle-early
read differs only when another read follows within that cycle. The access after a read is the same sample's write two
cycles later, which leaves the read port as it is, and the next read comes 14 cycles later, since ADC samples arrive
at 80 Msps on a 1.12 GHz clock. The traceback in ``rtl/lrx_viterbi.sv`` starts reading a cycle after the last write of
the decisions, so it never reads a word in the cycle that writes it. By this reading of the RTL, neither change shows
at a port in a zero-delay run at the specification's sample rates; no proof of that was run. The sign-off proofs of
both end satisfiable, as they must with the macros cut out and the changed clock pin compared.

The port trace of commit 1627bd5 (bench of commit 7a40e38, sign-off's mutant runs with their seeds) measures both
kinds. Survivors 14 and 24 leave every output port unchanged in every core cycle of all twelve runs. Survivors 3 and 7
change ``dm_data`` in every run and the LAST_SIGNAL and LAST_NOISE reads in most (a field by up to 20 LSB in checked
bins and up to 202 LSB in the unchecked pilots of a two-stream frame), and survivor 8 changes 7 values by 1 LSB. Held
against the model, the RMS error of each checked frame and stream moves by -0.23 to +0.11 LSB, against 0.3 to 5.1 LSB
RMS with no mutant, and as often down as up. The bench's limits rest on a floating-point model whose windows differ
from the block's by up to 16 samples, so no bound that it can honestly draw separates these changes from the
block's own rounding.

Survivors 92, 102, 105 and 106 of the control draw change no port in any of the twelve runs either. Control survivor
109 did: it moved the unchecked bins of legacy frames by up to 2,044 LSB, and the bench's new mean gain test of
commit e1a432c catches it.

The design was not changed to kill a mutant. Mutants 8, 14 and 24 survive, within the four that the bar allows.

On the repaired RTL sign-off's draw caught 26 of 30 and 15 of 20 in control logic. With the frames of commits ee6ea06
and cb10d4e, that draw's own mutated model fails ``levels`` on mutant 17 and ``sigerr`` on mutant 107 and passes both
with no mutant, so we expect 27 of 30 and 16 of 20. The RTL of release 1.4 adds ``rtl/lrx_ldpc_symbols.sv``, which
moves the numbers of sign-off's draw. Its first run (``--only mutants``, commit 2964c2d) also left control mutant 93, a
step label of the available-bit product in that unit that makes the product 0, which agrees with the unit on the two
frames that gain the extra symbol; the HT 40 MCS 7 LDPC frame of ``cfo``, which keeps its two symbols, was added for
it, and the next run caught it. The survivors of that draw are the seven of release 1.3, 27 of 30 and 16 of 20
(90% and 80%). Mutant 10 (a constant +2 in one pair sum of a combiner multiplier) and the inverted macro clocks 16
and 26 are of the kinds described above. The four control survivors were each traced over the twelve runs of
release 1.3's bench, port by port and cycle by cycle, against the run with no mutant, and read against the RTL; they
are numbered below as in the draw of release 1.4 (94, 97, 103 and 106 in release 1.3's). Release 1.5's rise estimate
moves the numbers of the whole draw again: run r22's sign-off leaves 11 (one bit of a combiner multiplier's
carry-save tree stuck at 1), 17 and 26 (the inverted clocks of the decision memory's write port and the detector's
delay line), and the same four control survivors, 27 of 30 and 16 of 20. Whether mutant 11 is the same fault as
release 1.4's mutant 10 was not checked.

* Mutant 95 drops the state term of ``est_claim`` in ``rtl/lrx_mmse.sv``, so a cycle in IDLE with ``divide_count``
  at 49 would hold the beats. That count is reached in IDLE only in the first cycle after a clear or reset that
  came with the count at 48, since a normal end of the weights leaves it at 7, 37, 1 or 39 for one to four
  multipliers. The clear empties the bin pairing stage and the FFT in the same cycle, so no beat is offered in the
  cycle whose ``in_ready`` the mutant lowers. No port changes in any reachable case.
* Mutant 98 drops the word check of ``word_ready`` in ``rtl/lrx_replay.sv``. A fetch starts only once the window's
  chain A samples are written (the first 241 of them for a signal-field window), and a two-chain window waits for
  chain B's as well. The rest of a signal-field window arrives at one sample every 14 cycles, while the fetch, paced
  by the FFT's one sample a cycle behind a four-word buffer, reaches the last word about 30 cycles after it is
  written. ``adc_a_clk`` runs throughout, and a FIFO A reset ends the frame and clears the FFT within a few cycles,
  long before the FFT would emit a window read past its written samples. No port changes in any reachable case.
* Mutant 105 lets chain B's write index follow chain A's, so a two-chain window's fetch starts as soon as chain A's
  samples are in, while the word check still holds every chain B read until its word is written. Chain B's index
  trails chain A's by about one sample, so the symbols leave up to that much earlier, and a two-chain window's
  overflow abort comes up to one sample earlier. The data of every beat are unchanged. Beats leave a few cycles
  earlier in seven of the twelve runs (8 cycles in ``resets``), and the bench cannot tell this from the up to 16
  samples by which the block's windows may differ from the model's, so no test of ours catches it.
* Mutant 108 keeps ``rho`` from the previous frame when it should be cleared at the end of the first division. In
  the two-chain modes the last division writes ``rho`` before any use. In the one-chain modes chain B's entries of
  H are zero, so rho multiplies only zeros, except in s^2 rho / det G. Its exponent never exceeds that of s^2 / det G,
  since rho is at most 32767 in a scale of 2^15, and it enters only chain B's weights and a bound that chain A's
  term dominates. No port changes in any reachable case.

Cell estimate (``cells_estimate``)
----------------------------------

Figure: 156,214 logic cells at ``COMB_CMULS`` 2 (run r22, release 1.5, sign-off ``size``; release 1.4: 155,271 in
run r19; release 1.3: 153,400 in run r17; release 1.1: 149,093 in run r08f) against the specification's estimate of
50,000. Sign-off ``size`` passes against its limit of 300,000.

.. list-table::
   :header-rows: 1

   * - Commit or run
     - Attempt
     - Result
   * - r01 (65a492a)
     - synthesis at ``COMB_CMULS`` 1 to 4
     - 143,035 to 168,995 cells, about 8,000 a step; 1 halves the throughput
   * - ef3a30f
     - the combiner's products reduced in carry-save form
     - combiner unit 50,631 to 48,875 cells, results bit-identical
   * - 8b83c45
     - the combiner's partial sums narrowed to the bits their bounds need, three 128-bit registers dropped
     - combiner unit 52,827 to 51,178 cells, results bit-identical
   * - 8bc2d44
     - Booth rows that the FFT stages' twiddle factors never use dropped
     - FFT unit 28,168 to 28,016 cells, bit-exact
   * - b39a9cb
     - synthesis without state machine recoding, arrays mapped to flops under their RTL names
     - 149,093 logic cells, the release count

Cause. The plan's unit estimates were low: the FFT's three twiddle multipliers, the combiner's shared multipliers and
the NCO's rotation CORDIC are each several thousand cells once mapped, and the design holds about 17,000 flops. No
setting of ``COMB_CMULS`` comes near the estimate, and the cells are not padded or cut.

Utilization (``utilization``, met, row removed)
-----------------------------------------------

Figure: 56.7% of the core in run r22's routed database, release 1.5 (``make check-routed``: 21,886 um2 of cells and
taps and 7,181 um2 of macros in a core of 269.568 x 190.08 um), inside the specification's 56% +-1. Release 1.4 read
57.3% in a core of 266.112 x 190.08 um (run r19), and release 1.3 56.7% (run r18).

Cause of the miss. The floorplan was sized for release 1.3's cells. Release 1.4's repairs added the LDPC unit and a
third divider job (164,689 cells synthesized against 162,561), and with the ECO rounds' buffers the standard-cell area
rose by 1.3%, 0.6 points of utilization. The specification also bounds the die at 52,600 um2 (sign-off ``goals``), and
the outline's die is 52,572 um2, so the core could not grow with a 2.16 um margin on every side.

Attempts.

- Run r20 (commits 1130cae and d4d7212): release 1.4's RTL in a core derived again from run r19's area, 269.136 x
  192.24 um with the 2.16 um margin. It routed at 55.9%, and ``make signoff`` ended ``SIGNOFF FAIL lrx_top: 28 passed;
  failed: goals`` on its die of 53,751 um2. The outline was dropped (``runs/r20_outline.rst``).
- Run r21 placed the same die with margins of 0.432 um on the west and east sides, a core of 269.568 x 190.08 um, at
  55.1% with every placement check passing.
- Run r22 (release 1.5, ``runs/r22_release_1_5.rst``) laid that outline out from an empty ``build/`` with the RTL of
  commit fc4baa1, whose rise estimate adds 1,020 synthesized cells: 55.3% placed and 56.7% routed.

Group arrivals (``group_arrivals``)
-----------------------------------

Figure: the channel-estimate memory's clock pin (``u_combiner.u_est_ram``) arrives 24.1 ps before the mean register
arrival at FF on run r22's routed database (release 1.5), against the macro group's tolerance of 20 ps; it reads
-11.3 ps at SS. Every other macro pin lies within -9.8 to +16.8 ps at FF and -3.0 to +12.3 ps at SS, and the ACS and
port register groups (-9.1 to +11.2 ps), the insertion delay (305.4 ps at SS, 228.2 ps at FF) and the skew outside
the groups (55.8 and 58.1 ps) are met (clock report of ``make views`` at commit ccb87e8).

Cause. The first ECO round's trim sized the macro gates on the extracted database (``trim_sized: worst macro arrival
error +16.8 ps``). The later rounds changed no macro gate. Why the channel-estimate memory's gate ends so early at
FF has not been traced; the same gate was the one outside the window in run r09 (+26.4 ps at SS then).

Attempts: none yet. The next step is a scripted ECO stage on the routed database that sizes that gate, or hangs it
one level lower, checked at both corners, followed by ``make signoff``.

Bench time (``bench_time``)
---------------------------

Best figure: 43 s for the twelve runs in the whole sign-off run of run r11 (commit 7a40e38), against the 40 s aimed
at. Release 1.5's runs hold 559,624 samples against 317,920 before the repairs of releases 1.3 to 1.5 and the frames
for the mutant survivors, and took 103 s in run r22's sign-off run (release 1.4: 104 s run alone on the RTL of run
r19; release 1.3: 92 s in run r17's whole sign-off run).

One attempt was made, in commit 27e569a: each run ends when the status register shows listening rather than 25 us
after its last sample (2,731 us simulated over the twelve runs against 2,831 us). The runs took 111 s at commit
769db7f on a nearly idle machine, and 84 s in the release run.

Cause, measured with ``perf`` on the ``formats`` run of the release bench (Verilator as sign-off builds it): 44% of
the run time is Verilator's trigger evaluation, and by its instruction profile most of that is the copy and compare
of the ``tree`` arrays of the FFT's three twiddle multipliers (``rtl/lrx_fft_cmul.sv``). Each level of such an
array reads the level before it, so Verilator watches the whole array and copies it at every evaluation pass. The RTL
changed for releases 1.3 to 1.5 only for defects seen at the ports, not for simulation speed. The remaining time is the design's own evaluation, spread over many small functions;
shortening the runs further would mean fewer frames.

CI time (met, row removed)
--------------------------

CI took 13 minutes (777 s) for the landing of commit 7a40e38 and 17 minutes (1,006 s) for the landing before it,
against the 20 minutes aimed at, so the ``ci_time`` row has left ``signoff/pending``. The same CI took 33 minutes
(2,009 s) two landings earlier, so the time still follows the load of the machine that runs it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Attempt
     - Result
   * - 769db7f
     - ``make ci`` with the sign-off of the sources, then the flow to global placement
     - 47 minutes
   * - 25e4a68
     - the sign-off of the sources and the flow side by side (``make -j 3``)
     - from 66 minutes at commit 28451ab, where they ran one after the other; not timed on its own
   * - e96a8a1
     - CI places in a variant of its own without the timing- and routability-driven modes (global placement 3 minutes
       against 24)
     - 29 minutes
   * - e58f5cd
     - the same CI, for the landing of that commit
     - 26 minutes
   * - 7a40e38
     - the same CI, for the landing of that commit
     - 13 minutes

Cause. Synthesis of 150,000 cells takes 14 of the minutes, and the early sign-off of the placed database 3 to 13.

Long frames (``long_frames``, closed)
-------------------------------------

The block's own RTL now holds the fine CFO estimate with 15-bit cross-product operands, which release 1.2 put in by
ECO (``runs/cfo_width_study.rst``), so ``make final`` builds it and ``make precision`` holds it in CI and in the own
checks: 12.0 Hz RMS and 28.6 Hz worst at -18 dB and 5.2 and 15.0 Hz at 0 dB against 15 and 35 Hz, and the five
48-symbol frames of ``levels`` pass in the bench. Release 1.1's 9-bit operands missed it (180.9 Hz RMS at -18 dB).

Known limits and weaknesses
---------------------------

Each was found by a probe or by reading the RTL, and none is covered by a bench run that fails:

- While ``dm_ready`` is low at most 15 end markers wait; a frame aborted beyond those sends none.
- While ``dm_ready`` stays low after the last window of a frame has been read, no abort can come and the block waits
  without listening for as long as ``dm_ready`` is low (16 to 22 us behind a one-symbol legacy frame in a probed copy
  of the bench at commit 46928d5, which missed a frame 4 us behind).
- A legacy 54 Mbit/s frame of four data symbols at 30 dB (a private case, seed 912) fails the bench's check of the mean
  gain of the empty subchannels, 18.4 LSB against 12 allowed, on the RTL before and after the repairs of release
  1.3. The legacy noise estimate also takes in the phase drift that the residual coarse offset leaves between the
  two L-LTF symbols, so legacy gains can lie up to 97 LSB below the MMSE gain of the true noise
  (``runs/detect_study.rst``).
- In the cycle of an abort, ``pipe_clear`` is still a register stage away, so a beat from the combiner may enter the
  output stage in that cycle, ahead of the marker. Read from the RTL, not run.
- The frames of three and four space-time streams in ``formats`` are sent from three and four antennas, and their
  data after HT-SIG is plausible rather than a coded 802.11 signal; the four-stream frame writes 0 in the cases'
  two-bit stream field (flags bits 17:16), which the bench reads only in ``workload``. The block reports both frames as
  beyond it after HT-SIG, so neither reaches the bins.
- The model's self-check (``model/test_model.py``, not in CI) passes 281 of 294 items (``doc/model.rst``, Self-check).
  Ten frames with checked bins, nine of them short-GI frames from two antennas in ``cfo``, fail the check that their
  tolerances hold for windows moved by up to 12 samples, and three 40 MHz two-antenna frames of ``cfo`` fail the
  check that their tolerances catch a short-GI window 6 samples early at the start of the guard interval. The bench
  does not notice a block whose short-GI windows sit 6 samples early on those three frames.
- The detected L-STF end still leaves the short guard interval for some frames over echoes: up to 5 samples below
  ``d - 16`` on the mild, deep-fade and echo profiles (82.5 to 100% of the frames inside), and up to 2 samples
  beyond +16 for some two-antenna frames behind the echo of 0.8 (interface specification, Detection). No bench run
  holds a short-GI frame over an echo.
- The check of the two ``escalate`` frames behind the echo passes on the detector before the rise estimate as well
  (windows 25 to 28 samples late, worst 0.74 of a bound), because their tolerances are wide. Only the ``cfo`` frames
  from two antennas catch that detector.
- Run r20's routed database kept 52 markers of the router's own check from the first ECO round, and run r22's first
  round left 60 of the same kinds: 38 spacing markers (35 on M2, 33 of all markers naming a supply rail, several on
  upper levels of the clock trees, which carry a non-default rule), 16 left to check again, 3 shorts and 3
  end-of-line keep-outs. In r22 the second round's routing cleared them, and its database and the later rounds'
  have none. The cause
  in the router has not been found. ``flow/eco.tcl`` now ends the repeats of the leftover-violation step once one
  leaves as many markers on the same nets as the one before (commit 82f46ce); in run r22 that ended them after one
  repeat of about 22 minutes.

Fine CFO precision ECO (``cfo_eco_setup``, closed) and the time of ``make signoff`` (``signoff_time``, closed)
--------------------------------------------------------------------------------------------------------------

Release 1.2 put the fine CFO estimate's 15-bit operands in by a functional ECO on release 1.1's routed database, signed
off in run r16 (``SIGNOFF PASS lrx_top-cfo: 30 passed``). It took seven routing rounds of 40 to 45 minutes, so ``make
signoff`` of both configurations took about ten hours, over a session of about five and a half, and the release was
made over two sessions. The first round missed setup by 262.2 ps, on operand paths through a copy of the pair buffer's
read multiplexer that the patched netlist read directly, and each later round's repair saw its new nets without wires.

Release 1.3 takes the 15-bit operands into the RTL, with the repairs of nine defects, and lays the block out in one
run (run r17). ``make final`` took 2 h 39 min with one ECO round (+23.2 ps setup and +1.3 ps hold by the flow's
extraction), and the electrical round that its first sign-off run called for added 47 minutes; the whole sign-off run
takes about 42 minutes and ``make own-checks`` 9 minutes beside it. The steps of ``make signoff`` therefore take about
4 h 10 min from an empty ``build/``. In run r17 they ran as separate commands, not as one ``make signoff``, and the
sign-off runs added ``--record`` and ``--release``. The ECO's files stay in the tree and run at commit 1147a5e.

Release 1.4 (run r19) was built in one clean checkout from an empty ``build/``: ``make final`` took 3 h 29 min, and
``make eco4``, the hold round added to it during the run, 47 minutes more. ``make signoff`` in the same checkout, at
commit bbcf0e7, then found the flow done and ran the whole sign-off run (38 minutes, SIGNOFF PASS) and the own checks
after it (6 minutes), which failed only the routed utilization (above). The steps of ``make signoff`` from an
empty ``build/`` therefore take about 5 h 20 min on this machine.

Clock slew of one leaf net (``lrx_top:clocks``, closed)
-------------------------------------------------------

Figure: 24.4 ps worst register clock slew at TT, 0 of 18,551 pins over 60, in run r18's sign-off runs on the split
leaf's database (``runs/r18_clock_split.rst``). In run r17's release run the figure was 62.9 ps on three registers of
``clknet_leaf_436_core_clk_regs`` (``u_combiner``'s multiplier and MMSE result registers).

.. list-table::
   :header-rows: 1

   * - Run
     - Attempt
     - Result
   * - r17, first sign-off run
     - the flow's clock tree and repairs, which met every slew limit they check
     - 66.6 ps at TT (70.5 to 70.8 ps at SS by the flow's extraction)
   * - r17, ``make eco3``
     - the leaf net routed again at double spacing at the layers' own width (``flow/eco_electrical.tcl``)
     - 62.9 ps at TT
   * - r18, ``make eco3`` (commit 308e3b0)
     - a second buffer of the tree's cell beside the leaf buffer, fed from its input net, for the three pins over the
       limit, placed at their centroid
     - 24.4 ps worst at TT over the block; the row is closed

Cause, traced in run r18 on run r17's release database and its TT extraction: the leaf buffer drives 18.1 ps, and
its twelve near registers, within 4 um, read 18.8 to 21.5 ps through 0.1 to 0.4 kOhm of wire. The three far
registers sit 24 um east, and the route to them climbs 26 um north, runs east and comes back on M3, M5 and M7, about
75 um and 3.0 kOhm. Double spacing changed the coupling and not that length, so it took only 3.7 ps off. Release 1.2's
double-width try reached 49.6 ps on a similar net but left Rect Only violations on M5, and double widths are outside
the layers' width tables. Why the router took the long way, with no macro between, was not traced.