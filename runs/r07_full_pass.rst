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
file. It ended clean after seven iterations::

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
