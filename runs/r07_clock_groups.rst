r07 clock groups: macro and ACS arrivals by stage
=================================================

Run r07's routed database missed the schedule in two groups: the macros landed 15 to 56 ps early at SS and 8 to 37
ps early at FF, and the Viterbi ACS registers 14 to 24 ps late at SS. We measured every group at each stage of r07,
found the causes, and tried the fixes on copies of r07's databases in scratch variants ``r07clk*``, on 4 threads.
No detailed routing was run.

Arrivals by stage
-----------------

Each database was timed at one corner a session, with the functional SDC and its 5% derate, as
``scripts/clock_arrivals.tcl`` does: ``4_1_tree.odb`` (the tree before the macro gates were hung) and
``4_1_cts.odb`` on the placement estimate with M5's clock RC, as the clock tree stage sees them, ``5_1_grt.odb`` on
global-route parasitics, and ``6_final.odb`` with ``6_final.spef``. The global-route and extracted figures equal
those of ``make clock-report`` on the same databases. Offsets are from the mean late arrival at the 17,254 register
clock pins, in ps.

.. list-table:: Run r07 at SS
   :header-rows: 1

   * - Stage
     - Mean
     - ``macros``
     - ``viterbi_acs``
     - ``port_registers``
     - ``other``
   * - tree, placement estimate
     - 298.7
     - not hung
     - -3.5 to +7.0
     - -7.4 to +11.9
     - -21.0 to +21.3
   * - after the hang, placement estimate
     - 308.1
     - -47.9 to -19.4
     - +13.5 to +23.9
     - -14.2 to +3.6
     - -20.9 to +23.9
   * - global routes
     - 314.8
     - -53.5 to -22.6
     - +15.2 to +27.0
     - -15.5 to +2.2
     - -22.7 to +34.3
   * - extracted
     - 280.1
     - -55.6 to -15.4
     - +14.1 to +24.0
     - -15.0 to +8.7
     - -17.4 to +45.5

.. list-table:: Run r07 at FF
   :header-rows: 1

   * - Stage
     - Mean
     - ``macros``
     - ``viterbi_acs``
     - ``port_registers``
     - ``other``
   * - tree, placement estimate
     - 205.9
     - not hung
     - -9.9 to -0.7
     - -3.5 to +11.0
     - -15.1 to +19.3
   * - after the hang, placement estimate
     - 210.8
     - -29.2 to +23.5
     - -1.5 to +7.8
     - -8.2 to +6.1
     - -13.2 to +18.2
   * - global routes
     - 216.3
     - -33.5 to -2.2
     - -1.3 to +9.4
     - -11.1 to +5.8
     - -16.2 to +36.5
   * - extracted
     - 191.2
     - -36.9 to -8.0
     - -1.5 to +8.6
     - -10.8 to +11.2
     - -14.7 to +44.1

.. list-table:: Macros at SS, worst clock pin
   :header-rows: 1

   * - Macro
     - Hang's source net
     - After the hang
     - Global routes
     - Extracted
   * - ``u_bin_pair.u_pair_ram``
     - ``clkbuf_3_6_0_core_clk_regs``
     - -25.0
     - -28.0
     - -25.9
   * - ``u_combiner.u_est_ram``
     - ``clkbuf_5_29_0_core_clk_regs``
     - -19.4
     - -22.6
     - -15.4
   * - ``u_combiner.u_weight_ram``
     - ``clkbuf_3_7_0_core_clk_regs``
     - -23.5
     - -31.6
     - -23.8
   * - ``u_detector.u_delay_ram``
     - ``clkbuf_3_3_0_core_clk_regs``
     - -32.0
     - -38.0
     - -33.3
   * - ``u_fft.u_delay128``
     - ``clkbuf_1_1__f_core_clk``
     - -23.1
     - -27.9
     - -24.3
   * - ``u_fft.u_delay32``
     - ``delaybuf_3_core_clk``
     - -31.8
     - -40.6
     - -35.8
   * - ``u_fft.u_delay64``
     - ``clkbuf_2_3_0_core_clk_regs``
     - -31.0
     - -37.1
     - -34.4
   * - ``u_replay.u_ring_a0``
     - ``clkbuf_3_2_0_core_clk_regs``
     - -36.5
     - -40.9
     - -37.6
   * - ``u_replay.u_ring_a1``
     - ``clkbuf_2_0_0_core_clk_regs``
     - -47.9
     - -53.5
     - -55.6
   * - ``u_replay.u_ring_b0``
     - ``clkbuf_3_1_0_core_clk_regs``
     - -30.4
     - -31.1
     - -33.6
   * - ``u_replay.u_ring_b1``
     - ``clkbuf_3_0_0_core_clk_regs``
     - -25.1
     - -24.2
     - -27.2
   * - ``u_viterbi.u_decision_ram``
     - ``clkbuf_0_core_clk``
     - -21.2
     - -47.5
     - -48.7

Why the macros land early
-------------------------

The macros were already 19 to 48 ps early on the placement estimate that they were hung with. The hang aimed at
``mean_clock_arrival`` of the sign-off SDC, which is the midpoint of each register's early and late arrival, and
compared the macros' late arrivals with it. The arrival report compares late with late. In r07's clock tree stage the
midpoint was 277.6 ps at SS, against a late mean of 308.1 ps, so the hang's own errors of -17.4 to +11.2 ps were
-47.9 to -19.4 ps in the report's terms. The midpoint also lies below the late mean at global routing (292.7 against
314.8 ps) and on the extracted database (259.6 against 280.1 ps).

Routing moved the macros little against the mean. From the placement estimate to global routing eleven macros moved
by -9 to +1 ps, and from global routing to extraction by -3 to +8 ps. The exception is ``u_viterbi.u_decision_ram``,
whose gate stands 52 um west of the macro's clock pins. That wire took 137 ps on the placement estimate with M5's RC,
120 ps on global routes and 107 ps extracted, and the macro clock slew was 319, 280 and 251 ps. The mean itself moved
6.7 ps later from the placement estimate to global routing and 34.7 ps earlier from global routing to extraction. The
r07 record's 37 ps "later" from the clock tree to global routing compared the hang's midpoint with the report's
late mean.

Why the ACS group lands late
----------------------------

The 576 registers behind the Viterbi metric gate (``u_viterbi.u_metric_gate.u_icg``, an ``ICGx1_ASAP7_75t_R``) include
the 297 path-metric registers. The tree builder put the gate behind the root buffer, ``clkbuf_0_core_clk``, four delay
buffers of its latency balancing (``delaybuf_0_core_clk`` to ``delaybuf_3_core_clk``) and ``clkbuf_1_1__f_core_clk``,
and built three levels of buffers below it. On the tree before the hang the group lay at
-3.5 to +7.0 ps at SS, so the gate (40 ps at SS), its place, its branch and its subtree were balanced. The hang then
put three macro gates on that branch, each with 75 to 80 um of wire: the decision memory's on ``clkbuf_0_core_clk``,
``u_fft.u_delay32``'s on ``delaybuf_3_core_clk`` and ``u_fft.u_delay128``'s on ``clkbuf_1_1__f_core_clk``. The metric
gate's clock came 22.6 ps later (placement estimate at SS)::

    net driver                  tree     after the hang
    clkbuf_0_core_clk/Y         94.3      98.7   slew 19.0 -> 30.7
    delaybuf_3_core_clk/Y      156.8     169.9   slew  8.3 -> 20.5
    clkbuf_1_1__f_core_clk/Y   172.9     194.3   slew 11.6 -> 25.2
    u_metric_gate CLK          175.5     198.1

The mean moved 9.4 ps, so the group moved 17 ps late against it, and routing added 2 ps. The hang had counted these
nets as ungated, because they lie ahead of every clock gate.

Fixes
-----

All three are in ``flow/hang_macro_clocks.tcl`` (see the clock tree note, Macro clocks):

- The target is the mean late arrival at the register clock pins, as in the report.
- Nets above a clock gate other than the macro gates are no candidates, so the gated trees keep the latency that
  the tree builder balanced. Nets above more than a sixth of the registers cost 20 ps in the choice.
- After global routing each gate is hung 15 ps early and then sized among ``ICGx2`` to ``ICGx5`` in SL, L and R,
  which closes the rest without new wires. After the tree the gates are only hung, on the target itself, since that
  is the step that ``flow/post_cts.tcl``'s repair followed on r07, and repair after the sizing was not seen to work
  (below).

``flow/post_grt.tcl`` runs the hang and the sizing again on global-route parasitics, with the changed nets routed
again incrementally, then repairs setup and hold and writes the route guides again. ``lrx_trim_macro_clocks`` sizes
the gates on the extracted parasitics for the ECO stage.

Global routing with the new hook
--------------------------------

We copied r07's ``4_1_cts.odb`` and ``4_cts.sdc`` to the variant ``r07clkgrt`` and ran ORFS's global routing with the
hook (``make -C $FLOW_HOME ... FLOW_VARIANT=r07clkgrt NUM_CORES=4 POST_GLOBAL_ROUTE_TCL=$PWD/flow/post_grt.tcl
SETUP_SLACK_MARGIN=0 SLEW_MARGIN= CAP_MARGIN= do-5_1_grt``, the margins set back to r07's so that the flow's repair is
r07's). Pin access took 34 minutes on 4 threads. Before the hook the macros stood exactly as in r07's
``5_1_grt.odb`` (-53.5 to -22.6 ps at SS). The hang converged in three rounds, but the run stopped in a setup and hold
repair that the hook then ran::

    [INFO RSZ-0094] Found 59 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

The same error came with the repair moved out of the incremental routing, as the flow's own script orders it, so the
hook no longer repairs. The sizing of that run was also timed wrongly: it timed each size with the gate's nets
stripped of their parasitics, and three macros came out 16 to 24 ps late once the nets were estimated again. The
sizing now times all gates at one size at a time, with the changed nets routed again and the parasitics estimated.

Since the flow's repair left r07's ``5_1_grt.odb`` exactly as at the hook, we ran the hook of commit 5657b0b on a copy
of it (variant ``r07clkdev``, one session, ``flow/post_grt.tcl`` sourced after ``load_design`` and
``estimate_parasitics -global_routing``). The hang took three rounds and the sizing twelve timings, about 25 minutes.
The hook's own figures on global-route parasitics at SS::

    hang: round 0 target 297.8 ps, worst error +166.4 ps, 10 gates to move
    hang: round 1 target 304.1 ps, worst error -20.8 ps, 3 gates to move
    hang: round 2 target 302.7 ps, worst error -9.9 ps, 0 gates to move
    hang: u_viterbi.u_decision_ram.u_clock_gate.u_icg   ICGx5_ASAP7_75t_SL   on clkbuf_0_core_clk_regs  -15.6 ps, slew 279.9 ps
    hang: worst macro arrival error -15.6 ps

.. list-table:: Macros at SS on global routes, r07 against the hook
   :header-rows: 1

   * - Macro
     - r07
     - Hook: source net
     - Hook: gate
     - Hook
   * - ``u_bin_pair.u_pair_ram``
     - -28.0
     - ``clkbuf_3_7_0_core_clk_regs``
     - ``ICGx2_ASAP7_75t_SL``
     - +1.7
   * - ``u_combiner.u_est_ram``
     - -22.6
     - ``clkbuf_5_29_0_core_clk_regs``
     - ``ICGx4_ASAP7_75t_R``
     - +0.3
   * - ``u_combiner.u_weight_ram``
     - -31.6
     - ``clkbuf_5_28_0_core_clk_regs``
     - ``ICGx4_ASAP7_75t_L``
     - -0.1
   * - ``u_detector.u_delay_ram``
     - -38.0
     - ``clkbuf_5_11_0_core_clk_regs``
     - ``ICGx3_ASAP7_75t_SL``
     - +1.5
   * - ``u_fft.u_delay128``
     - -27.9
     - ``clkbuf_3_3_0_core_clk_regs``
     - ``ICGx4_ASAP7_75t_SL``
     - +3.4
   * - ``u_fft.u_delay32``
     - -40.6
     - ``clkbuf_2_0_0_core_clk_regs``
     - ``ICGx5_ASAP7_75t_L``
     - -4.8
   * - ``u_fft.u_delay64``
     - -37.1
     - ``clkbuf_3_4_0_core_clk_regs``
     - ``ICGx5_ASAP7_75t_L``
     - -0.7
   * - ``u_replay.u_ring_a0``
     - -40.9
     - ``clkbuf_5_10_0_core_clk_regs``
     - ``ICGx4_ASAP7_75t_SL``
     - -3.4
   * - ``u_replay.u_ring_a1``
     - -53.5
     - ``clkbuf_5_14_0_core_clk_regs``
     - ``ICGx5_ASAP7_75t_L``
     - +2.6
   * - ``u_replay.u_ring_b0``
     - -31.1
     - ``clkbuf_3_1_0_core_clk_regs``
     - ``ICGx2_ASAP7_75t_SL``
     - +0.7
   * - ``u_replay.u_ring_b1``
     - -24.2
     - ``clkbuf_3_0_0_core_clk_regs``
     - ``ICGx4_ASAP7_75t_L``
     - -3.5
   * - ``u_viterbi.u_decision_ram``
     - -47.5
     - ``clkbuf_0_core_clk_regs``
     - ``ICGx5_ASAP7_75t_SL``
     - -15.6

The decision memory needs the earliest source of all, since 120 ps of its path is the wire from its gate, and its
slew of 280 ps (over the sizing's 250 ps limit) rules out any smaller gate. Its gate went to the register tree's
first net, 100 um away, and that wire moved the mean 5 ps later during the rounds.

The hook wrote ``5_1_grt_hung.odb`` (hang and sizing took 1,084 s), and ``make clock-report FLOW_VARIANT=r07clkdev
FINAL_ODB=.../r07clkdev/5_1_grt_hung.odb ARRIVAL_SPEF=`` passes on it::

    corner ss: 17270 sinks, mean register arrival 317.6 ps
      insertion delay 346.0 ps (limit 350)  ok
      macros               16     +0.0     -15.6     +3.4    -2.2  -15.6 (tolerance 20)  ok
      viterbi_acs         297     +0.0     -15.1     -3.3    -8.4  -15.1 (tolerance 20)  ok
      port_registers      211     +0.0     -12.4     +9.9    +0.7  -12.4 (tolerance 20)  ok
      other             16746     +0.0     -21.0    +28.3    +0.1  skew 49.3 (limit 80)  ok
    corner ff: 17270 sinks, mean register arrival 219.2 ps
      insertion delay 250.0 ps (limit 350)  ok
      macros               16     +0.0     -16.1    +16.9    -3.6  +16.9 (tolerance 20)  ok
      viterbi_acs         297     +0.0     -18.1     -7.4   -12.2  -18.1 (tolerance 20)  ok
      port_registers      211     +0.0      -8.4    +10.4    +2.8  +10.4 (tolerance 20)  ok
      other             16746     +0.0     -20.0    +30.7    +0.2  skew 50.7 (limit 80)  ok
    clock report: PASS

With the three gates off the Viterbi branch the ACS group moved 30 ps earlier against the mean, from +21.8 to -8.4
ps on average at SS: 22.6 ps of it is the branch's own load, and the rest is the mean, which the decision memory's
gate on the register tree's first net made later without touching the gated trees. The group is now early by up to
15.1 ps at SS and 18.1 ps at FF, inside its 20 ps but with little room, and the decision memory is 16.9 ps late at FF.
Both margins come from that one gate, which a place at its macro would free (clock tree note, Macro and ACS
arrivals by stage). Insertion delay is 346.0 ps at SS against 349.1 ps on r07's global routes.

Trim on the extracted database
------------------------------

On a copy of r07's ``6_final.odb`` with ``6_final.spef`` read for both corners (variant ``r07clktrim``, one session),
``lrx_trim_macro_clocks`` sized the gates in 525 s. The figures are on the extracted parasitics with the gates'
pins where the new masters put them and no routing redone, so they are an estimate of the ECO's result. The SPEF's
parasitics stayed with the nets when a gate changed master: a second sizing pass after reading the SPEF again found
every macro where the first pass had put it, to 0.1 ps. The committed proc therefore sizes in one pass and reads the
SPEF once more at the end.

.. list-table:: Macros at SS, extracted, before and after the trim
   :header-rows: 1

   * - Macro
     - r07
     - Gate
     - After
   * - ``u_bin_pair.u_pair_ram``
     - -25.9
     - ``ICGx3_ASAP7_75t_L``
     - -2.0
   * - ``u_combiner.u_est_ram``
     - -15.4
     - ``ICGx4_ASAP7_75t_L``
     - -2.7
   * - ``u_combiner.u_weight_ram``
     - -23.8
     - ``ICGx3_ASAP7_75t_L``
     - +0.2
   * - ``u_detector.u_delay_ram``
     - -33.3
     - ``ICGx4_ASAP7_75t_R``
     - +0.4
   * - ``u_fft.u_delay128``
     - -24.3
     - ``ICGx4_ASAP7_75t_L``
     - -0.1
   * - ``u_fft.u_delay32``
     - -35.8
     - ``ICGx5_ASAP7_75t_R``
     - +1.3
   * - ``u_fft.u_delay64``
     - -34.4
     - ``ICGx5_ASAP7_75t_R``
     - +7.4
   * - ``u_replay.u_ring_a0``
     - -37.6
     - ``ICGx2_ASAP7_75t_L``
     - +4.0
   * - ``u_replay.u_ring_a1``
     - -55.6
     - ``ICGx3_ASAP7_75t_R``
     - -10.4
   * - ``u_replay.u_ring_b0``
     - -33.6
     - ``ICGx4_ASAP7_75t_R``
     - -2.1
   * - ``u_replay.u_ring_b1``
     - -27.2
     - ``ICGx2_ASAP7_75t_SL``
     - -1.5
   * - ``u_viterbi.u_decision_ram``
     - -48.7
     - ``ICGx5_ASAP7_75t_SL`` (kept)
     - -48.6

The trim does not move the decision memory, whose 251 ps slew is over the sizing's limit, nor the ACS group, which
only the hang's choice of nets fixes. ``make clock-report FLOW_VARIANT=r07clktrim FINAL_ODB=.../r07clktrim/6_final.odb
ARRIVAL_SPEF=.../r07/6_final.spef`` on the trimmed copy::

    corner ss: 17270 sinks, mean register arrival 280.1 ps
      macros               16     +0.0     -49.2     +7.4    -6.0  -49.2 (tolerance 20)  MISS
      viterbi_acs         297     +0.0     +14.1    +24.0   +20.4  +24.0 (tolerance 20)  MISS
    corner ff: 17270 sinks, mean register arrival 191.2 ps
      macros               16     +0.0     -21.1     -7.4   -11.8  -21.1 (tolerance 20)  MISS
    clock report: FAIL (3 misses)

The sizing aims at SS alone, and the slower masters that it chose lose more of their delay at FF, so at FF the eleven
sized macros lie 7.4 to 21.1 ps early (``u_replay.u_ring_a1`` with ``ICGx3_ASAP7_75t_R`` at -21.1 ps). A sizing that
weighs both corners is the next step for the trim.

Not run
-------

- Detailed routing and extraction after either fix.
- The clock tree stage with the new hang (``flow/post_cts.tcl`` on the placement estimate, hang only): its code path
  is the global-route hook's with the placement estimate in place of incremental routing, and it was not timed.
- A repair of setup and hold after the hook (EST-0104 above). The macros' input hold at FF after they move later
  by 20 to 50 ps is left to the ECO stage.
- The committed one-pass trim: the figures above are from the two-pass version, which gave the same sizes in both
  passes.
