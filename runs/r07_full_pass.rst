r07: first full pass, synthesis to GDS and the whole sign-off run
=================================================================

The flow of commit a325fb9 was run from synthesis in its own variant folder (``FLOW_VARIANT=r07``), since the build
machine had been replaced and no earlier database was left. Against r06 it has the core of 266.112 x 190.08 um
that r06's global-routed area gives for 56%, the root buffer at the ``core_clk`` pin after the tree, clock nets on M5
to M7 from global routing, and M2 at half its tracks in global routing (``doc/clock.rst`` and ``flow/pre_grt.tcl``
give the causes). Synthesis, floorplan, placement and the clock tree ran on 8 threads, detailed routing on 12.

Synthesis to the clock tree
---------------------------

Synthesis gave 26,087 um2 (``synth_stat.txt``) and the same netlist as before: sign-off's ``size`` check counts
151,050 cells without buffers and ties, against at most 150,000. Synthesis took 9 minutes, the floorplan 4,
placement 25 and the clock tree stage 13, of which 10 in ``flow/post_cts.tcl``.

The tree builder made 871 buffers for the 14,349 ungated register sinks of ``core_clk`` (seven levels), 166 behind
the FFT's datapath gate and 36 behind the Viterbi metric gate, with 5 delay buffers to balance the gated trees and 699
dummy loads on the register tree. The root buffer drives the 3 loads of the pin (the two trees' first buffers and a
delay buffer). On the placement estimate the mean register arrival was 277.6 ps at SS, against 288.7 ps in r06, and
the twelve macro gates were hung within -17.4 to +11.2 ps of it (r06: -19.2 to +30.7). Repair after the tree
inserted 2,026 hold buffers for 1,466 endpoints at FF.

Global routing
--------------

Global routing had no overflow, with 20.6% of the resources of M2 to M7 used. M2, at half its tracks, carried
358,075 units against r06's 458,672, and the clock nets stayed on M5 to M7::

    M2              760877        358075           47.06%             0 /  0 /  0
    M3             1569813        500619           31.89%             0 /  0 /  0
    M4             1203962        258718           21.49%             0 /  0 /  0
    Total          6391060       1313874           20.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1012440 um

Repair with global-route parasitics fixed 550 setup endpoints, inserted 39 buffers and 261 hold buffers, and found no
antenna violation. The stage took 27 minutes and 4.5 GB.

Checks on the global-routed database
------------------------------------

The project's checks on ``5_1_grt.odb``, with global-route parasitics (``make clock-report cell-report check-routed
FLOW_VARIANT=r07 FINAL_ODB=.../5_1_grt.odb ARRIVAL_SPEF=`` and ``make timing-report`` with ``CHECK_ODB`` the same)::

    worst slack max -0.4        (one endpoint, u_combiner.buffer_data[7][39], functional SDC at SS)
    worst slack min 8.8         (FF)
    hold buffers: 2287 cells, 166.7 um2 of 20827.8 um2 standard-cell area, 0.80% (limit 8%)  ok
    SLVT: 27208 of 161216 cells, 16.88% (limit 25%)  ok
    ok: routed utilization 55.8% (21023 um2 cells and taps, 7181 um2 macros, core 266.11 x 190.08 um, die 270.43 x 194.40 um); target 56% +-1
    ok: aspect ratio 1.400, target 1.4:1
    ok: 279 ports on their planned sides

The clock report (``scripts/clock_report.py``)::

    corner ss: 17270 sinks, mean register arrival 314.8 ps
      insertion delay 349.1 ps (limit 350)  ok
      macros               16     +0.0     -53.5    -22.6   -36.0  -53.5 (tolerance 20)  MISS
      viterbi_acs         297     +0.0     +15.2    +27.0   +21.8  +27.0 (tolerance 20)  MISS
      port_registers      211     +0.0     -15.5     +2.2    -5.8  -15.5 (tolerance 20)  ok
      other             16746     +0.0     -22.7    +34.3    -0.3  skew 57.0 (limit 80)  ok
    corner ff: 17270 sinks, mean register arrival 216.3 ps
      insertion delay 252.8 ps (limit 350)  ok
      macros               16     +0.0     -33.5     -2.2   -21.2  -33.5 (tolerance 20)  MISS
      viterbi_acs         297     +0.0      -1.3     +9.3    +4.6  +9.3 (tolerance 20)  ok
      port_registers      211     +0.0     -11.1     +5.8    -1.4  -11.1 (tolerance 20)  ok
      other             16746     +0.0     -16.2    +36.5    -0.1  skew 52.7 (limit 80)  ok

The root buffer and the M5 clock wiring took the insertion delay from 383.1 to 349.1 ps at SS and the port registers
inside their 20 ps. The mean still moved 37 ps later from the placement estimate to global routing, and the macros,
hung on the estimate, moved less and land 22 to 54 ps early at SS. Hanging the macro gates, and tuning the ACS
group, on global-route parasitics is the next step for the clock.

Detailed routing
----------------

Detailed routing ran on 12 threads with glibc's malloc arenas limited to twelve, at most eight iterations and no
antenna repair after routing (global routing had found no antenna violation), alone on the machine with a 24 GB swap
file, which is the same as ``MALLOC_ARENA_MAX=12 make route final FLOW_VARIANT=r07 NUM_CORES=12
FLOW_ARGS='DETAILED_ROUTE_END_ITERATION=8 SKIP_ANTENNA_REPAIR_POST_DRT=1'``. It ended clean after seven iterations, so
the cap on iterations did not act, and the router's own antenna check after routing found no violation::

    [INFO DRT-0199]   Number of violations = 35449.     (iteration 0, 32 minutes)
    [INFO DRT-0199]   Number of violations = 3882.      (iteration 1, 38 minutes)
    [INFO DRT-0199]   Number of violations = 2064.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 760875 um.
    Total number of vias = 1503195.
    Elapsed time: 1:52:41[h:]min:sec. CPU time: user 68587.62 sys 1408.05 (1035%). Peak memory: 48822992KB.

The first iteration left 11,235 end-of-line keep-outs and 2,461 shorts on M2, against r06's 12,579 and 3,394. The
router's own peak was 47.7 GB, and the process's 48.8 GB, with 0.6 GB of it in swap during the second iteration,
where r06's run on 8 threads had been killed at 49 GB without swap. Routing this design needs a machine of 64 GB, or
the swap file.

Sign-off ``rtl`` on the synthesized netlist
-------------------------------------------

Sign-off's ``rtl`` check had failed on r06's global-routed netlist. Run on r07's synthesized netlist alone (a
variant folder whose final database links ``1_synth.odb``, ``--only size,rtl``), it fails the same way, so the cause
lies in synthesis and not in scan or layout::

    fail outputs: 1 of 177 outputs differ from the RTL: rf_wake_req
    fail macros: 337 of 1235 macro inputs differ from the RTL
    note: 1694 registers of the RTL have no partner: u_combiner.stage_bin[6][6], ...
    note: 1236 registers of the final netlist have no partner: _295822_, ...

The registers without a partner are unpacked arrays that synthesis takes as memories and maps to flip-flops under
other names: the delay lines of the FFT (``u_fft.u_delay16.line[9]`` to ``[15]``, 294 bits, come out as words of
``line[0]`` and ``line[1]``), the CORDIC stages of ``u_nco`` (``x``, ``y``, ``z``, 612 bits) and the combiner's
pipelines (``l1_h``, ``l2_h``, ``l5_h``, ``stage_bin``, ``stage_tag``). Whatever they feed rests on random runs,
which find the differences above. The same check on a netlist synthesized with ``SYNTH_SLANG_ARGS =
--no-implicit-memories`` (variant r07nim, not used further) left 4,356 RTL registers without a partner, so that
setting is not the fix. The bench passes on the synthesized and global-routed netlists (sign-off ``gatesim`` on
r06), so no functional difference is known; the check stays open until synthesis keeps names that it can match.

The whole sign-off run
----------------------

``signoff run signoff/lrx_top.toml -D variant=r07 --record -j 8`` on the routed database and GDS, started when the GDS
was written, beside the project's own checks and the hand-off views (``make own-checks views FLOW_VARIANT=r07``)::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed, 1666 s
    PASS  grid         7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 5000 s
    PASS  ir           2 of 2 items passed
    FAIL  electrical   9 of 13 items passed
    PASS  macros       31 of 31 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        38 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      5 of 5 items passed
    FAIL  rtl          3 of 6 items passed, 6174 s
    PASS  drc          3 of 3 items passed, 6374 s
    OPEN  mutants      1 of 2 items passed, 6500 s
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       28 of 28 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lrx_top (not signed off): 23 passed; failed: rtl, slack, electrical; open: mutants, size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 114 minutes on this machine; gatesim ended 5,000 s and DRC 6,374 s into it.
``runs/signoff.csv`` holds its figures (``--record``). The three failed checks now stand in ``signoff/pending``.
Functional hold is met at every corner (+3.6 ps at FF, +11.4 ps at TT, +20.0 ps at SS), as is shift-mode setup.
Setup fails at SS in the functional mode by 40.8 ps on 21 endpoints (TNS -0.20 ns), where global routing had read
-0.4 ps on one. The worst paths run from the combiner's state registers through a placer buffer
(``BUFx12f_ASAP7_75t_SL``, 43 loads) that takes 163 ps with the extracted wires, into the input multiplexers of the
complex multipliers. Hold fails only in the shift mode, on the ``adc_b_data`` inputs into the capture registers
(-8.7 ps at SS, -11.4 ps at TT, -13.7 ps at FF, 11 endpoints at FF), since the flow repairs hold against the
functional SDC alone. Slew exceeds 0.32 ns on 49 pins at SS (worst 0.390 ns) and 3 at FF (0.3207 ns). All three
are for an ECO on the routed database: repair of slew and setup with the extracted parasitics, and hold buffers on
the ADC data inputs against the shift SDC.

The static drop, with the 243 feed points under the bumps, is 1.29% on VDD and 1.37% on VSS at 84.3 mW (the total
power in the ``ir`` check's log), against 3%. DRC passes: its 94,830 markers lie in 17 rules that stock blocks
break too, on the 112 of the die's 560 windows that the check draws; it ended 6,374 s into the run, with one
thread a window. ``rtl`` fails as on the synthesized netlist (above), with 1,697 RTL registers and 1,240 netlist registers
without a partner. The mutants stay at 23 of 30.

The project's own checks on the same database (``make own-checks FLOW_VARIANT=r07``, extracted parasitics of
``6_final.spef``)::

    corner ss: 17270 sinks, mean register arrival 280.1 ps
      insertion delay 325.6 ps (limit 350)  ok
      macros               16     +0.0     -55.6    -15.4   -33.8  -55.6 (tolerance 20)  MISS
      viterbi_acs         297     +0.0     +14.1    +24.0   +20.4  +24.0 (tolerance 20)  MISS
      port_registers      211     +0.0     -15.0     +8.7    -2.0  -15.0 (tolerance 20)  ok
      other             16746     +0.0     -17.4    +45.5    -0.3  skew 62.9 (limit 80)  ok
    corner ff: 17270 sinks, mean register arrival 191.2 ps
      insertion delay 235.3 ps (limit 350)  ok
      macros               16     +0.0     -36.9     -8.0   -21.3  -36.9 (tolerance 20)  MISS
      viterbi_acs         297     +0.0      -1.5     +8.6    +4.4  +8.6 (tolerance 20)  ok
      port_registers      211     +0.0     -10.8    +11.2    +1.6  +11.2 (tolerance 20)  ok
      other             16746     +0.0     -14.7    +44.1    -0.1  skew 58.8 (limit 80)  ok
    hold buffers: 2287 cells, 166.7 um2 of 20827.8 um2 standard-cell area, 0.80% (limit 8%)  ok
    SLVT: 27208 of 161216 cells, 16.88% (limit 25%)  ok
    check_floorplan: 16 passed, 0 failed
    SCAN SHIFT PASSED: 8 chains, 3511 shift cycles
    FOUR-STATE PASS

``make views`` wrote the GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and both SDC files.

Routed outline
--------------

The routed database of r07 is at 55.8% in a core of 266.112 x 190.08 um (50,582 um2), at 1.400:1, in a die of
270.432 x 194.4 um (52,572 um2), with the core 2.16 um inside the die on each side.

Next
----

- An ECO stage on the routed database for setup, slew and the shift-mode hold above.
- The macro gates hung, and the ACS group tuned, on global-route parasitics.
- Synthesis that keeps the array registers' names, for sign-off's ``rtl``.
