Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 20 MHz legacy frame leaves three subchannels empty; y/h there is heavy-tailed noise, and adding those copies
       fails L-SIG parity at any SNR (SIG-A of a 40 MHz frame likewise)
     - serious
     - conj(h) y, subchannels weighted by their L-LTF SNR and dropped below ``SUBCHANNEL``
     - ``formats``: 20, 40 and 80 MHz frames decoded against the model
   * - R2
     - A 0 dB bin leaves at 0.5 s and a 20 dB bin at 0.99 s with no way for the demapper to tell them apart
     - serious
     - 12-bit I and Q plus an 8-bit gain (diagonal of W H) a stream; W as 13-bit mantissas with a shift a bin, the gains in its word
     - ``fading``: gains checked against the model on a deep-fade channel
   * - R3
     - With ``dm_ready`` registered a beat either goes twice or ``dm_valid`` drops every other cycle (768 cycles a pair)
     - serious
     - ``dm_ready`` drives only the output register's enable and the skid select
     - ``workload`` reports ``symbol_cycles`` of at most 512; ``backpressure`` checks every beat once and in order
   * - R4
     - VHT NSTS 2, MCS 4 at 30 dB meets the MCS 4 threshold, so chain B sleeps and two streams cannot be separated
       (STBC likewise)
     - serious
     - always wake for NSTS of 2 or more, STBC and HT MCS 8 and above; thresholds indexed by MCS for one stream
     - ``escalate``: each kind at high SNR must wake
   * - R5
     - Parking {A1, B1} in the channel-estimate macro makes the B2 pass read and write it every bin, 512 accesses in 256
       cycles
     - serious
     - {A1, B1} go to the weights macro; the B2 pass writes H to the channel-estimate macro
     - ``escalate``: two-stream frame against the model; an assertion in the combiner that no macro takes two accesses
       a cycle
   * - R6
     - With toggle handshakes a one-sided reset repeats, loses or invents register transfers
     - serious
     - four-phase level handshake, each side's flop reset low, held flops without reset, a request still high after a core
       reset served once
     - ``resets``: each reset alone mid-transfer, an access in the first cycle after each release, read-back
   * - R7
     - ``adc_a_rst_n`` alone leaves the read pointer ahead of the write pointer, and 19 stale entries are read as samples
     - serious
     - either reset clears both sides through cross-domain synchronizers; the read side takes the synchronized write
       pointer; a FIFO reset ends the frame
     - ``resets``: each reset alone mid-frame, then the next frame decoded against the model
   * - R8
     - In ``shift`` the opposite edge is 5 ns away, under the 5.95 ns input delay
     - none
     - no fault: the sample-port budget binds in ``func`` only, and ``scan_en`` deselects the capture flops' D pins in
       ``shift``
     - sign-off timing in ``shift`` shows no path from ``adc_*_data``
   * - R9
     - A chain SI, R1 (SDFH), F1 (SDFL), R2 makes F1 copy R1 on every falling edge, so the chain is a stage short
     - serious
     - SDFL flops at the head of each ADC chain
     - scan shift simulation through every chain, length equal to its flop count
   * - R10
     - A late or missing acknowledge leaves FIFO B closed, bin pairing waits for chain B for ever and the detector stays
       idle
     - serious
     - liveness check at the first LTF window, fallback to chain A, pairing waits only for a live chain B, frame watchdog
     - ``wake``: acknowledge missing and late, each finishing on chain A, then a frame received
   * - R11
     - ``dm_ready`` low for about 700 samples lets the rings overwrite unread samples
     - minor
     - the frame is aborted with a status and the block returns to listening
     - ``stall``: a ring holds 12.8 us, so the overwrite comes 13 to 17 us into a stall without a backlog rather than at
       8.8 us; ``dm_ready`` held low for 10 us must leave the frame whole, and for 18 us must abort it, with the status
       and the next frame checked
   * - R12
     - Sixteen fakeram clock pins at 3 mW each plus the locked 3 mW a macro give 84 mW, so the block reaches 4 to 5 W/mm2
     - serious
     - idle macros clock-gated; mesh to M9 with wide straps, several feed points a bump, FFT register files over
       different bumps
     - sign-off power and IR drop on the first routed database: on run r07, 84.3 mW on the sustained workload, 44.6 mW
       of it in the macros, and a static drop of 1.37% on VSS and 1.29% on VDD with the feed points under the bumps,
       against 3% (``power`` and ``ir`` pass)
   * - R13
     - A decision bit written straight from the compare into a macro clocked 100 ps early has 90 ps less than the ACS loop
     - serious
     - decisions are registered before the macro write
     - placed timing of the decision-write paths: 614.5 ps of slack against 97.7 ps in the ACS loop (r05 database, clock
       tree note)
   * - R14
     - A port register at mean plus 25 ps passes the plan's 30 ps but fails the 20 ps group tolerance
     - serious
     - port registers at mean within 20 ps
     - achieved-arrival report (``make clock-report``): on the release database of run r09 (extracted parasitics) the
       port registers lie -10.5 to +7.0 ps from the mean at SS and -6.1 to +7.0 ps at FF, within 20 ps (run r07: -15.0
       to +11.2 ps; at global route of run r06 they had reached -27.3 ps)
   * - R15
     - A 100 ps advance built at SS is about 56 ps at FF, so the macro input hold margin at FF is about zero
     - minor
     - the schedule gives SS and FF arrivals, the report checks both, one hold buffer a macro input is budgeted; the
       placed paths then showed that the macro writes bind, so the macros are scheduled at the mean
     - arrival report at SS and FF, hold-buffer area script (``make clock-report``, ``make cell-report``): on the release
       database of run r09 hold buffers are 1.11% of cell area (3,156 cells), and the twelve macros arrive within -2.5
       to +7.5 ps at SS and -8.5 to +8.9 ps at FF (run r07: 15 to 56 ps early at SS); sign-off ``slack`` times the
       macro input hold at every corner
   * - R16
     - Sizing the core from synthesized cells alone gives 60% placed and 62 to 67% routed
     - minor
     - size for the routed area (1.25 times the synthesized cells plus the macros), 56% measured on the routed database
     - utilization and aspect script on the routed database (``make check-routed``): the growth from placement to
       routing was 3%, not the 11% allowed, so run r06 landed at 53.5%; the outline derived from it gives 55.8% at
       1.400:1 on the routed database of run r07 and 55.5% on run r09; release 1.4's larger RTL read 57.3% on run
       r19, and run r20's larger core read 55.9% but broke the die bound of the specification
       (``runs/r20_outline.rst``); release 1.5 reads 56.7% at 1.418:1 on run r22, in a core widened inside the same
       die (``doc/floorplan.rst``)
   * - R17
     - The coarse CFO from one 64-sample correlation at 10 dB has a sigma of 7.9 kHz; with no refinement SIG-A2 sees
       34 degrees of phase error, and about 18% of frames read QBPSK as BPSK
     - serious
     - fine CFO from conj(L-LTF1) L-LTF2 on the vectoring CORDIC, applied to the NCO from the L-SIG window with a phase
       step to the L-LTF reference
     - ``cfo``: VHT frames at 10 dB with CFO, SIG-A decoded against the model
   * - R18
     - W with one s^2 from chain A: chain B 12 dB weaker with 16 times the noise gives 6.3 dB less than chain A alone
     - serious
     - per-chain noise from the LTF null bins; ``W = (H^H D H + s^2 I)^-1 H^H D`` with ``D = diag(1, noise_A/noise_B)``
     - ``chains``: unequal chain noise, output against the model
   * - R19
     - An asynchronously asserted cross-domain reset reaches synchronous logic of a running core inside its setup window,
       so the frame state machine can reach a mixed state
     - serious
     - two ordinary flops follow every reset synchronizer, so assertion is synchronous as well
     - ``resets``: ADC resets mid-frame; the crossing check on the final netlist, which passes on the global-routed
       netlist of run r06
   * - R20
     - ``scan_en`` is held by case analysis in both modes, so its own arrival at the 18,205 scan flops is timed in
       neither, and a tester could switch it too late for the first shift or capture edge
     - moderate
     - none in the design: its arrival is reported on the routed database and the tester's window is given in the
       *lrx_top integration notes* (Timing of scan_en); the frozen constraints stay, since the arrival fits the shift
       cycle
     - ``make scan-en-report`` on the release 1.1 database of run r12: latest arrival 3,197.5 ps at SS and 1,941.8 ps
       at FF, setup slack +2,743.3 ps against the 10 ns shift clock; ``make scan-en-selftest`` fails it on one open
       SE pin
   * - R21
     - The README's picture drew signal wiring over everything, so the twelve macros could not be told apart and the
       pin sides could not be seen
     - minor
     - a picture of the routed database with the macros outlined and labelled, the cell rows shaded, upper-layer
       wiring and straps faint and the pins marked by side (``scripts/layout_picture.py``)
     - ``make layout-picture`` on the release 1.1 database (``doc/images/lrx_top_routed.png``); it fails when fewer
       than twelve macros are drawn

Review of the fine CFO precision ECO
------------------------------------

The patch of the fine CFO precision ECO (``eco/cfo_precision``) was reviewed against the requirements, the plan and
the patch itself, with experiments on copies of the patched sources. Figures in Hz are the block's carrier offset minus
the model's estimate, RMS and worst over the frames of each level.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The bench cannot tell a block that meets the residual-offset figure from one that misses it: a 13-bit unit
       (36 Hz RMS, 88 Hz worst) and the patch with 38 Hz forced onto every fine estimate both pass ``levels``, since
       the drift allowance comes on top of tolerances that already absorb 17 to 25 Hz over 48 symbols
     - serious
     - an own check of the figure itself: the probed bench runs 48 short frames at -18 dB and at 0 dB, and the block's
       offset is held to 15 Hz RMS and 35 Hz worst against the model's (``make eco-cfo-precision``, in CI)
     - passes on the patch (12.0 and 28.6 Hz at -18 dB, 5.2 and 15.0 Hz at 0 dB); fails on the 13-bit unit (38.2 and
       88.3 Hz at -18 dB) and on the frozen 9-bit unit (180.9 and 435.7 Hz)
   * - R23
     - A fine angle of half its value (the cross sums shifted one bit too far) passes all twelve runs of the bench
     - serious
     - the same own check, and the bit-exact unit check, whose model has the right shift
     - ``make eco-cfo-precision`` fails on it (51.4 and 128.2 Hz at -18 dB, 43.9 and 90.9 Hz at 0 dB); the SNR
       unit check of ``make exact`` failed 474 of 4,416 outputs on a unit with the shift's sign reversed
   * - R24
     - The 15 x 15 signed product is formed in one 892.8 ps cycle, and a Yosys estimate of the unit alone at SS put
       the multiplier, the accumulate and the rounded combine over the period at LVT
     - risk
     - none in the RTL: the flow's synthesis maps it with SLVT where needed, and the ECO repairs the new cones on
       their extraction; four rounds left 32.2 ps at SS on the high product bits (run r13), which a fifth round closed
       by swapping the unit's scan flops on those paths to SLVT in place and by a later clock on six product
       registers, within the latest register arrival (``flow/eco_useful_skew.tcl``, ``doc/clock.rst``)
     - sign-off ``slack`` on the ECO's database and ``make eco-cfo-checks`` (clock report): +13.1 ps at SS by sign-off
       on the sixth round's database and the clock report passing (run r16);
       on the seventh round's database the release run passed ``slack`` (+13.1 ps) and ``make eco-cfo-checks``
       passed (run r16)
   * - R25
     - The five long frames make ``levels`` the longest run (8.5 s to 28.5 s), and every mutant pays for it
     - moderate
     - none: the bench allows twelve runs, so the frames join ``levels``; listed with the bench time
     - ``signoff/pending`` row ``bench_time``
   * - R26
     - The 35 Hz worst case is a tail (three sigma at 11.8 Hz RMS) over a finite set, and the SIG-A2 budget that
       gives it is a choice rather than a derivation
     - note
     - the plan states the budget as a choice and the figure over a named set of 48 frames at each level
     - *lrx_top specification* (Carrier frequency offset)
   * - R27
     - The drift term applies to every checked frame, though the figure is stated for VHT 80 at -18 and 0 dB
     - note
     - kept: the old runs' frames end at most 4.84 mrad after their estimate, so their bounds grow by at most 0.5% of a
       bin's magnitude
     - the twelve bench runs on the patched RTL
   * - R28
     - Rounding the per-bin drift allowance up adds 1 LSB to nearly every checked bin where the exact amount is about
       0.45 LSB
     - note
     - kept, as a bound that errs by one LSB on the loose side
     - none
   * - R29
     - The integration notes, open items, pending list, checks document and the RTL's comments still described the
       9-bit unit, and no review row covered the change
     - minor
     - brought up to date with the ECO
     - this table and the runs record of the ECO
   * - R30
     - At widths other than 15 the unused branch of the scaling gives width warnings in lint
     - note
     - none: only 15 bits is built
     - lint of the patched unit at 15 bits is clean
   * - R31
     - The first try of the fifth round named each delay chain's net after its buffer; a netlist cannot hold a wire
       and a cell of one name, so sign-off ``equiv`` could not read the routed netlist, and the extraction's pins of
       those nets were not found when the SPEF was read back
     - serious
     - the chain nets take names of their own (``..._clock``), and rounds 5 and 6 ran again
     - sign-off ``equiv`` (6 of 6) and ``rtl`` pass on the sixth round's database, with the renamed nets, and the
       extraction is read back (``parasitics`` 3 of 3) (run r16)
   * - R32
     - An ECO round routes every net whose pins change again from scratch, so hanging registers behind a chain
       reroutes their whole leaf net and moves the clock of the other registers on it
     - risk
     - none in the stage: the chains stay 5 ps before the latest register arrival, and the clock report is read on
       the routed database
     - ``make eco-cfo-checks`` on the sixth round's database (run r16): insertion delay 327.1 ps at SS, skew of the
       group ``other`` 75.2 ps at SS and 75.7 ps at FF (limit 80), every scheduled group within 11.1 ps; the
       clock report reads arrivals, not slew, and sign-off ``clocks`` found a slew miss on another unit's leaf net
       (row R34); on the seventh round's database 323.3 ps, and 71.6 and 72.3 ps (run r16)
   * - R33
     - The edit joins each new cone to the routed net of the name that the patched netlist reads; for an input port
       that is the port's own net, ahead of the buffer that the flow put in, so a new cell of ``lrx_snr`` loaded
       ``core_rst_n`` and ``test_mode`` directly
     - serious
     - a seventh round moves every new load of an input port behind the port's buffer (``flow/eco_electrical.tcl``);
       the edit itself is unchanged, since a change there runs every round again, and is listed in the open items
     - sign-off ``electrical`` failed ``port_buffers`` on the sixth round's database (run r16), and passed (13 of 13) on the seventh
       round's database in the release run
   * - R34
     - The rounds' detailed routing moves wires of nets that no round changed; a leaf net of the clock tree in
       ``u_combiner`` took 0.8 fF more and its far registers' clock slew rose from 57.7 to 61.4 ps at TT, over the
       limit of 60, and the project's clock report reads arrivals only
     - serious
     - the seventh round routes every clock net with a register clock pin over the release 1.1 database's worst slew
       at SS again at double spacing on the clock layers (a double-width try left three Rect Only violations on M5);
       from run r18 on, the electrical round (``make eco3``) gives such pins a clock buffer of their own beside their
       leaf buffer, since on release 1.3's database spacing took only 3.7 ps off a leaf whose far registers sat behind
       a 75 um route
     - sign-off ``clocks`` failed ``slew`` on the sixth round's database (run r16), and passed (28 of 28) on the seventh
       round's database in the release run (far registers 52.0 ps at TT by the flow's extraction); on release 1.3 it
       failed at 62.9 ps after spacing (run r17) and read 24.4 ps worst after the split (run r18)

Second review of the plan
-------------------------

A second review of the plan raised the two cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - An aborted frame leaves the demapper in mid-symbol: the beats of the aborted symbol that the output stage
       holds leave without ``dm_last`` once ``dm_ready`` returns, and the next frame's bins follow them directly, so
       the demapper takes the first bins of the next frame as the rest of the old symbol and misframes its first
       symbol
     - serious
     - after an abort the block tells the demapper where the next frame begins, without a new port (*lrx_top
       interface*, Demapper stream). A reported frame that is aborted ends its stream with one end-marker beat, stream
       0 I of -2048 with ``dm_last`` high, a value that no data beat carries, so the held beats of the aborted symbol
       close before the next frame's first bin
     - ``backpressure``, ``stall`` and ``resets``: the bench counts the beats between two ``dm_last`` as the demapper
       does and fails a symbol of more than 256 beats, across an abort by a ``dm_ready`` held low until after the next
       frame's signal fields, a stall abort and a chain reset in mid-symbol
   * - R36
     - A two-stream frame that falls back reaches the demapper as valid data: stream 0 is chain A's one-stream
       equalization with the first LTF symbol's estimate, which is the sum of both streams' channels and separates
       neither stream, while its gain is near 255
     - moderate
     - none in the RTL, since one chain cannot separate two streams: the interface note states what the beats carry
       (stream 1 zero with a gain of 0) and how such a frame is told from a good one (``STATUS.fallback``, or a
       report of two streams with a stream 1 gain of 0)
     - no bench run: the fallbacks of ``wake`` are one-stream frames
