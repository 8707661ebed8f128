Runs
====

One row for each run of the flow that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 25 ps setup uncertainty unless the record says otherwise, and hold is at the fast corner. Cells and area are
standard cells (area with taps) without the macros, at the last stage reached.

The RTL is frozen at commit 717feb8 (``rtl/`` and ``tb/``), with coverage of 98.5% of lines and 97.0% of branches
(sign-off ``coverage`` at commit 14b6276, no exclusion). Runs from r06 on take that RTL. The runs of the clock tree and
routing called for no RTL change: the macro clock gates are sized by the flow, and setup and hold met at global route
but for 1.4 ps on two endpoints. The bench changed twice after the freeze (commits d9514ef and 95f0ff3): its demapper
and MAC port monitors wait for the third ``core_clk`` edge of the first reset, when the synchronized reset reaches the
logic, since gate-level runs from random starts had failed on the power-up state. No check of the RTL changed, and the
bench passes 18 of 18 items on the RTL and on the netlists (sign-off ``bench`` and ``gatesim``).

The RTL changed once after the freeze, at commit 8f79bb6: the MMSE engine's issue slots are registered one-hot, since
run r07's worst setup path went through its state decode (``r07_full_pass.rst``). The bench passed 18 of 18 items on
the changed RTL, and coverage (98.58% of lines, 97.10% of branches) and mutants (25 of 30) were run again on it with
the bench of commit 8177acc. Runs from r08 on take that RTL. The bench of commit 17b855a adds an exact check of LAST_SIGNAL and LAST_NOISE
against a bit-exact model of the listen path, with no RTL change, and run r12 takes it.

The RTL changed again for release 1.3, at commit c699f0c: the fine CFO estimate's 15-bit operands, which release 1.2
put in by ECO, are the block's own, and nine defects seen at the ports are repaired (the wait for the end of the frame
that L-SIG gives, the symbol counts of HT NDPs and HT short-GI frames, the short-GI back-off, the legacy weights' start,
the signal beats at one multiplier, chain B's ring index, the end marker after an abort and the signal fields at low
level). Run r17 takes that RTL. The bench, the cases and the documents changed after it, with no RTL change.

The RTL changed for release 1.4, at commit e8a9838: the symbol count of HT short-GI frames coded with LDPC takes the
extra symbol of the LDPC rule (``rtl/lrx_ldpc_symbols.sv``), and HT frames of more than two space-time streams are
reported as beyond the block. Runs r19 and r20 take that RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01 synthesis, COMB_CMULS 1 to 4
     - 65a492a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 151,150 at 2
     - 25,821 at 2
     - ``r01_synthesis_size.rst``
   * - r02 first placement, first outline
     - c487e5e
     - detailed placement
     - -180.0
     - -689.7
     - -12.2
     - 0.47% of tiles (placer)
     - 
     - 169,380
     - 21,448
     - ``r02_first_placement.rst``
   * - r03 clean placement, second outline
     - f95809a
     - detailed placement
     - -191.3
     - -84.0 (-240.9 from ``scan_en``)
     - -9.9
     - 0.83% of tiles (placer)
     - 
     - 156,181
     - 20,093
     - ``r03_placed_timing.rst``
   * - r04 ABC speed script, third outline
     - f95809a
     - detailed placement
     - -362.0
     - -340.8 (-179.9 from ``scan_en``)
     - -10.2
     - 0.73% of tiles (placer)
     - 
     - 155,388
     - 20,525
     - ``r04_abc_script.rst``
   * - r05 ci-place, flow's own settings
     - 769db7f
     - detailed placement
     - -15.6 (-99.3 from ``scan_en``)
     - -0.1 (-125.0 from ``scan_en``)
     - -10.7
     - 0.86% of tiles (placer)
     - 
     - 157,191
     - 20,493
     - ``r05_ci_place.rst``
   * - r06 clock tree, global route, detailed route of r05's placement
     - 7613fd6
     - global route; detailed routing not finished (memory)
     - -1.4
     - -0.0
     - +5.4
     - 0
     - 38,731 after the first pass
     - 162,029
     - 21,124
     - ``r06_first_route.rst``
   * - r07 first full pass: new outline, root buffer, clock on M5 to M7, from synthesis to GDS
     - a325fb9
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -40.8 (sign-off extraction)
     - -0.20
     - functional met; shift -13.7
     - 0
     - 0 after detailed routing
     - 161,216
     - 21,023
     - ``r07_full_pass.rst``
   * - r07 studies on r07's databases: estimate against extraction, clock groups, ECO up to routing
     - 5c07698, 5657b0b, 1aa9a0b
     - no new database
     - setup gap up to 53 ps (estimate against extraction)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r07_correlation.rst``, ``r07_clock_groups.rst``, ``r07_eco.rst``
   * - r08f synthesis without state machine recoding
     - b39a9cb
     - synthesis; sign-off ``size`` and ``rtl`` pass
     - 
     - 
     - 
     - 
     - 
     - 149,093 logic cells
     - 
     - ``r08_closure.rst``
   * - r08 MMSE issue slots, arrays under RTL names, shift hold budgets, margins from extraction, jemalloc routing
     - 25e4a68 to b0df13f
     - GDS before the ECO; sign-off slack, electrical, clocks, parasitics on it; ECO started
     - +33.6 (sign-off extraction; +30.4 at global route)
     - 0
     - -2.4 at FF on 2 macro inputs, both modes
     - 0
     - 0 after detailed routing
     - 160,232 synthesized
     - 
     - ``r08_closure.rst``
   * - r09 release run: ``make signoff`` from a clean clone
     - 1a7ee86 to GDS, ECO stage of 7fff97b
     - GDS and two ECO rounds, routed clean (the first with the clock trim, 3 cells added and 10 resized; the second
       12 hold buffers); whole sign-off run on the release database: SIGNOFF OPEN, 26 checks passed, mutants open; ``--release``:
       SIGNOFF FAIL, 27 checks passed, mutants failed (25 of 30 against 85%)
     - +49.5 (sign-off extraction)
     - 0
     - +5.2 at FF (sign-off); -27.4 at FF after the first ECO round, +5.2 after the second (flow extraction)
     - 0
     - 0 after detailed routing and after each ECO round
     - 160,287
     - 20,902
     - ``r09_release.rst``
   * - r10 rebuild on a new machine: ``make final`` from a clean checkout, beside a sign-off ``mutants`` run
     - 03e3006 (flow of 1a7ee86, ECO stage of 7fff97b)
     - GDS and the first ECO round, routed clean (3 cells added, 10 resized, as in r09); the second round was still
       running when the session closed, and no sign-off run was made on this database. Synthesis to the end of the
       first ECO round took 2 h 12 min; the ECO's detailed routing peaked at 41.4 GB. Sign-off ``mutants`` on the same
       commit: 25 of 30, the same five survivors as r09, in 303 s
     - +49.5 after the first ECO round (flow extraction), as in r09; +47.5 before it
     - 0
     - -27.4 at FF after the first ECO round (flow extraction), as in r09
     - 0
     - 0 after detailed routing and after the first ECO round
     - 
     - 
     - this table
   * - r11 ``make signoff`` from a clean checkout of one commit
     - 7a40e38
     - GDS and two ECO rounds, routed clean, in 3 h 46 min with the sign-off run and the own checks; whole sign-off
       run: SIGNOFF OPEN, 27 checks passed, mutants open (25 of 30); every figure equal to r09's; with the bench of
       commit e1a432c on the same database, bench, gatesim and coverage pass and control mutants reach 16 of 20
     - +49.5 (sign-off extraction)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 after detailed routing and after each ECO round
     - 160,287
     - 20,902
     - ``r11_clean_checkout.rst``
   * - r12 ``make signoff`` from a clean checkout, with the bit-exact decision check
     - 17b855a
     - GDS and two ECO rounds, routed clean, in 3 h 23 min with the sign-off run and the own checks; whole sign-off
       run: SIGNOFF PASS, 28 checks passed; mutants 27 of 30 and 16 of 20 in control; every layout figure equal to
       r11's
     - +49.5 (sign-off extraction)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 after detailed routing and after each ECO round
     - 160,287
     - 20,902
     - ``r12_signoff_pass.rst``
   * - r13 fine CFO precision ECO on the release 1.1 database
     - e3e0d91, rounds of e4cf09a
     - the patched lrx_snr's cones in place of the old ones (8,613 cells added, 2,689 removed), four routing rounds,
       each routed clean; not signed off: functional setup 32.2 ps short at SS
     - -32.2 (flow extraction)
     - -0.120
     - +5.1 at FF (flow extraction)
     - 0
     - 0 after each round
     -
     -
     - ``r13_cfo_eco.rst``
   * - r14 fine CFO precision ECO, rounds 5 and 6
     - 5001759
     - register VT swap and useful skew (round 5) and a hold round (6) on r13's database; routed clean to +7.3 ps at
       SS, but the chain nets' names made the netlist unreadable to sign-off, and the renamed rounds were lost with the
       machine; base sign-off at 5001759 on r12's database: SIGNOFF PASS, 29 passed
     - +7.3 (flow extraction, first try)
     - 0
     - +5.1 at FF (flow extraction, first try)
     - 0
     - 0 after each round
     -
     -
     - ``r14_cfo_closure.rst``
   * - r15 base on a new machine, held-net routing trial, ECO rounds again
     - 9490e36
     - make final from an empty build/ in 3 h 11 min, every figure equal to r12's; held-net routing trial, no gain
       (reverted); ECO rounds 1 to 3 again with r13's figures
     - -41.0 (flow extraction, round 3)
     - -0.163
     - +5.1 at FF (flow extraction)
     - 0
     - 0 after each round
     -
     -
     - ``r15_new_machine.rst``
   * - r16 ECO rounds 4 to 7, sign-off of both configurations, release 1.2
     - 1147a5e
     - ECO rounds 4 to 6 on r15's database; sign-off of round 6 failed electrical and clocks; round 7 moved three new
       loads behind the port buffers and rerouted one clock leaf net; base sign-off on r15's database: SIGNOFF PASS,
       29 passed; release run of the ECO on
       round 7: SIGNOFF PASS, 30 passed; views built and read back
     - +13.1 (sign-off)
     - 0
     - +5.1 at FF (sign-off)
     - 0
     - 0 after each round
     - 166,230
     - 21,342.5
     - ``r16_cfo_signoff.rst``
   * - detector, listening and noise-estimate study (bit-exact and reference models, probed bench copy)
     - 46928d5
     - no flow: detection 99% from 16.5, 11.0 and 8.0 dB at 20, 40 and 80 MHz; up to 1.5 detections a ms in 20 MHz
       data; a frame 4 us behind received; gains up to 37 LSB (97 for legacy) below those of the true noise
     -
     -
     -
     -
     -
     -
     -
     - ``detect_study.rst``
   * - r17 release 1.3: the fine CFO estimate in the RTL, nine repairs, one run from an empty build/
     - c699f0c
     - make final with one ECO round; first sign-off FAIL (gatesim wake, clock slew 66.6 ps at TT); electrical round;
       release run on its database: SIGNOFF FAIL, 28 passed, clocks failed (62.9 ps at TT against 60)
     - +23.0 (sign-off)
     - 0
     - +2.5 at FF (sign-off)
     - 0
     - 0 after each round
     - 165,460
     - 21,314.6
     - ``r17_release_1_3.rst``
   * - r18 release 1.3: the electrical round again on run r17's database, with a clock buffer for one leaf net's far registers
     - d93d919
     - make eco3 from run r17's first ECO round: 1 clock buffer added, 3 nets rerouted, 0 violations; first sign-off
       run failed only the emptied pending row; make release: SIGNOFF PASS, 29 passed, worst clock slew 24.4 ps at TT
     - +23.0 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - 0
     - 0
     - 165,461
     - 21,314.9
     - ``r18_clock_split.rst``
   * - r19 release 1.4: the HT LDPC symbol count and HT space-time streams, make final from an empty build/
     - bbcf0e7
     - make final with one ECO round (274 routing violations left, cleared by the electrical round's routing) and
       the electrical round (2 clock buffers), then the new hold round make eco4 (11 hold buffers); make signoff:
       SIGNOFF PASS, 29 passed; own checks failed the routed utilization (57.3% against 56% +-1)
     - +18.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 after the last three rounds
     - 167,658
     - 21,583.3
     - ``r19_release_1_4.rst``
   * - r20 release 1.4's RTL in a core of 269.136 x 192.24 um, make final from an empty build/; outline dropped
     - d7caabf
     - make final with one ECO round (52 router markers left after three repeats, held to the LEF's spacing by
       sign-off), the electrical round with nothing to repair; make signoff: SIGNOFF FAIL, 28 passed, goals failed
       (die 53,751 um2 against 52,600); routed utilization 55.9%
     - +30.0 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 52 router markers
     - 167,436
     - 21,564.0
     - ``r20_outline.rst``
   * - r21 placement of a core of 269.568 x 190.08 um in release 1.4's die (west and east margins of 0.432 um)
     - d7caabf with the outline and margins changed, not committed
     - make ci-place and make signoff-early: floorplan check 16 of 16 (55.1% placed, aspect 1.418), both SDCs' flow
       checks clean, early sign-off run 5 passed
     - not timed
     -
     -
     -
     -
     - not counted
     - 21,050 (placed)
     - ``doc/floorplan.rst``, Outline
   * - r22 release 1.5: the detector's rise estimate in a core of 269.568 x 190.08 um, make final from an empty build/
     - ccb87e8
     - make final with one ECO round (60 routing violations left, cleared by the second round), the second round (24
       hold buffers), the electrical round (1 clock buffer) and the hold round (3 hold buffers); make signoff: SIGNOFF
       PASS, 29 passed; own checks failed the clock report (channel-estimate memory 24.1 ps early at FF); routed
       utilization 56.7%
     - +16.2 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - 0 after the last three rounds
     - 168,269
     - 21,688.7
     - ``r22_release_1_5.rst``
