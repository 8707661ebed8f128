r22: release 1.5, the detector's rise estimate in a wider core
================================================================

Run r22 lays out the RTL of commit fc4baa1 with ``make final`` from an empty ``build/`` in a clean checkout at commit
480b6d6. Two changes against release 1.4 (run r19) go into it, so that the block is laid out once: the listen
detector takes the L-STF end from the plateau's rising edge where that is earlier, and the core is widened inside the
same die to bring the routed utilization back into 56% +-1.

Detector timing
---------------

Frames sent from two transmit antennas carry the cyclic shift of IEEE 802.11-2016 Tables 19-9 and 21-10 on the
second antenna (-200 ns in the non-HT fields). The block took the L-STF end as the sample that confirms the end of
the plateau (16 failing samples in a row) less 32, a lag set for a clean single path. With the shifted copy the first
samples of the L-LTF still correlate with the L-STF 64 samples before them, so the ratio stays above the threshold
for up to about 20 samples longer, and the lag passed that into every window. A short-GI window keeps only 16 samples
of back-off, so frames detected 17 or more samples late took samples of the next symbol. The same happens over an
echo, where the echo's own L-STF tail keeps the ratio up.

On the bit-exact model, frames from two antennas on a single path at 38 dB were detected -3 to +17 samples from the
true L-STF end, against -3 to -2 for one antenna. An end test at 7/8 of the plateau's running mean, tried on the
model in a scratch script that is not kept, spread two-antenna frames over 26 samples as well, since for some channel
phases ``abs(C)`` stays near its plateau level for up to 20 samples into the L-LTF.

The rise of ``abs(C)`` at the plateau's start does not depend on what follows the L-STF. It ramps over 64 samples from
the moment the delayed window reaches the frame, so the area under it over the plateau's first 160 samples, divided by
its mean over the last 64 of them, gives the middle of the ramp, independent of SNR. The detector now forms that
quotient with a nine-step restoring division and takes ``start + 702 - quotient`` where it lies 1 to 63 samples before
the fall estimate (interface specification, plateau test). A plateau that starts inside the L-STF, because listening
began there or a dip restarted it, gives a late rise estimate and keeps the fall estimate. With two antennas the ramp
itself moves by up to 12 samples either way, since the two copies of the L-STF add to an envelope that differs from
frame to frame.

The timing error e over 20, 40 and 80 MHz VHT frames at 20, 30 and 40 dB (200 frames a row, offsets within 200 kHz,
``python3 model/detect_study.py --timing`` at commit e3bb582 on the model of commit 76f10ac and of fc4baa1), with the
share of frames whose short-GI windows stay inside the guard interval (``d - 16 <= e <= 16``):

.. list-table::
   :header-rows: 1

   * - Channel (delay spread d)
     - Antennas
     - Before: e
     - Before: inside
     - After: e
     - After: inside
   * - single path (0)
     - 1
     - -5 to +5
     - 100%
     - -6 to +2
     - 100%
   * - single path (0)
     - 2
     - -5 to +18
     - 74 to 95%
     - -12 to +12
     - 100%
   * - mild (9)
     - 1
     - -8 to +17
     - 97.5 to 100%
     - -8 to +4
     - 98.5 to 100%
   * - mild (9)
     - 2
     - -6 to +32
     - 79.5 to 96%
     - -12 to +14
     - 90 to 98.5%
   * - deep fade (12)
     - 1
     - -7 to +33
     - 79 to 93%
     - -7 to +8
     - 93.5 to 100%
   * - deep fade (12)
     - 2
     - -7 to +56
     - 66 to 82.5%
     - -9 to +16
     - 82.5 to 97%
   * - echo of 0.8 at 12 samples (12)
     - 1
     - -5 to +33
     - 55.5 to 62%
     - -5 to +11
     - 98 to 100%
   * - echo of 0.8 at 12 samples (12)
     - 2
     - -5 to +55
     - 51.5 to 61.5%
     - -9 to +18
     - 94.5 to 99%

The frames that still miss the short-GI bound lie up to 5 samples below ``d - 16`` on the channels with echoes, and
some two-antenna frames behind the echo of 0.8 up to 2 samples beyond +16.

Tests. The ``cfo`` run gains thirteen short-GI frames from two antennas on a single path at 38 dB, with their bins
checked (commit 93abe09). On the RTL of commit 76f10ac it fails on frames 14, 17 and 21, which the fall estimate took
17 samples late::

    frame 14 symbol 0 beat 5 stream 0: got 351 -319 gain 253, expected 365 -368 gain 255 (tolerance 28, gain 3)
    frame 14 symbol 0: RMS error 1.36 of the RMS tolerance, at most 0.32 allowed
    BENCH FAIL cfo: 654 errors

with symbol errors of -20 to -27 dB against -41 to -47 dB on the repaired RTL, where the bench passes 18 of 18
items. ``tests/exact/run_detector.py`` holds the RTL to the model on 332 cases, twelve of them built for the rise
estimate (overflowing quotients, a zero level, plateaus ending right after the window, estimates 63 and 64 samples
before the fall estimate, restarted plateaus), and each of five RTL mutants of the estimate fails it.

Outline
-------

Run r19 routed 57.3% in a 266.112 um wide core. The die stays release 1.4's, 270.432 x 194.4 um (52,572 um2, under
the specification's bound of 52,600 um2), and the west and east margins shrink to one 0.432 um step of sites and M5
tracks, so the core is 269.568 x 190.08 um (51,239 um2, 1.418:1). The north and south margins stay 2.16 um, the step on
which rows and M4 tracks meet. Run r21 had placed this outline on release 1.4's RTL. The bump feed points of the
sign-off configuration were printed again from run r22's floorplan (commit 95e7216), since the M9 straps move 1.728 um
west with the core.

Flow
----

``make final`` started at 22:09 with 8 threads (12 for global and detailed routing and the ECO rounds) under jemalloc.

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
     - r20
   * - Synthesis to detailed placement
     - 18 min (synthesis 4.0 min, global placement 6.6 min); 165,710 cells synthesized, 1,020 more than release
       1.4 for the rise estimate
     - 16 min
   * - Placed utilization (``make check-floorplan`` on the global-placed database)
     - 55.3% (21,150 um2 of cells and taps), inside the placed window of 53.0 to 56.2%
     - 54.6%
   * - Clock tree
     - 7.0 min; setup +49.1 ps on the placement estimate at the 50 ps repair margin, 2,713 hold buffers
     - 6.3 min; +49.5 ps
   * - Global routing
     - 14.7 min; 0 overflow, 21.61% of resources, 1,061,864 um; repair left setup at +23.5 ps on the estimate with
       218 buffers and 1,977 resized cells, and inserted 417 hold buffers
     - 13.5 min; 0 overflow; +23.7 ps
   * - Detailed routing
     - 38.4 min, 45.4 GB peak, 0 violations; 56.7% routed utilization (21,882 um2 of cells and taps)
     - 42.3 min, 0 violations; 55.9%
   * - Extraction, before the ECO
     - setup -8.5 ps at SS, hold 0.0 ps at FF
     - -13.6 ps, +3.6 ps
   * - ECO round 1
     - 26 cells added, 12 resized, 98 nets; routing left 60 violations, and one repeat over their 33 nets left the
       same 60, so the repeats ended (commit 82f46ce); setup +14.7 ps, hold -8.2 ps at FF (86 min)
     - 8 added, 12 resized; 52 violations left after three repeats of 22 min; +30.0 ps, +5.0 ps
   * - ECO round 2
     - 24 hold buffers, 48 nets; routing ended with 0 violations, the 60 of round 1 included; setup +16.2 ps, hold
       +4.5 ps (36 min)
     - not run
   * - Electrical round
     - two register clock pins at 64.1 and 64.0 ps of slew at SS on one leaf net, which was split with one clock
       buffer; routing 0 violations; setup +16.2 ps, hold -6.8 ps at FF (41 min)
     - nothing to repair
   * - Hold round
     - 3 hold buffers, 6 nets, routing 0 violations; setup +16.2 ps at SS, hold +4.5 ps at FF in ``func`` and +5.3 ps
       in ``shift`` (38 min)
     - not run

``make final`` ended at 02:58, 4 h 49 min after it started. The final database routes at 56.7% utilization (21,886
um2 of cells and taps, ``make check-routed``), inside 56% +-1, where release 1.4 read 57.3%. The first ECO round's
repeat loop ended after one repeat as intended, and the second round's routing, not the repeats, cleared the
markers; their cause in the router is still open.

The record (``runs/signoff.csv``) was renewed by a partial ``--record`` run on a copy of the database after the second
ECO round (variant ``rec``, commit ccb87e8), while the electrical and hold rounds ran: every check passed, setup +16.2
ps, hold +4.5 ps, 87.1 mW, 165,709 synthesized cells and 21,688 um2 of cells. The later rounds added four cells.

Sign-off
--------

``make signoff`` ran in the same checkout at commit ccb87e8 (the record and the tests of this release committed).
The flow was found done, apart from the GDS merge, which make ran again from the final DEF. The sign-off run took
33 minutes and ended::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.5)
     - r19 (release 1.4)
   * - setup at SS, hold at FF
     - +16.2 ps, +4.5 ps
     - +18.1 ps, +5.4 ps
   * - worst register clock slew at TT
     - 26.9 ps
     - 28.2 ps
   * - power, static drop
     - 87.11 mW; 1.87% VDD, 1.52% VSS
     - 86.31 mW; 1.40%, 1.32%
   * - logic cells, synthesized, placed
     - 156,214; 165,709; 168,269
     - 155,271; 164,689; 167,658
   * - standard-cell area, utilization
     - 21,688.7 um2; 56.7%
     - 21,583.3 um2; 57.3%
   * - wire length, DRC markers of stock rules
     - 799,316 um; 97,157
     - 796,259 um; 95,156
   * - mutants, coverage
     - 27 of 30 and 16 of 20; 98.47% of lines, 96.77% of branches
     - 27 of 30 and 16 of 20; 98.44%, 96.65%

The feed points moved with the straps, and the drop rose by 0.47 points on VDD; its worst point is at the FFT's
32-word delay memory. The own checks then ran. The clock report failed on one pin: the channel-estimate memory's clock
(``u_combiner.u_est_ram``) arrives 24.1 ps before the mean register arrival at FF, against the macro group's 20 ps
(-11.3 ps at SS); every other group, the insertion delay (305.4 ps at SS) and the skew (55.8 ps) are met. So ``make
signoff`` failed, and release 1.5 is not signed off as the requirements define it. ``group_arrivals`` stands in
``signoff/pending``; the next step is a scripted ECO stage on the routed database that sizes or hangs that gate,
checked at both corners.

The other own checks passed: hold buffers 1.07% of the standard-cell area and SLVT 16.66% of the cells, the routed
floorplan check 16 of 16, the scan shift through all eight chains, the four-state reset check, the bit-exact units
(the detector on 332 cases) and the residual carrier offset (11.6 Hz RMS and 28.6 Hz worst at -18 dB). ``make
signoff`` took 41 minutes. ``make views`` built the hand-off views from the same database beside it, and each read
back (``views read-back: PASS``).

``make bench-cmuls1`` (the bench at ``COMB_CMULS`` 1, ``formats`` and ``escalate``) passed at commit 2d92eb3, with
an escalation latency of 138 cycles, where release 1.4 read 432 behind the echo. Not run on this release: ``make
release`` and ``make mutant-ports``.
