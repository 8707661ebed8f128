r08: closure fixes from synthesis to routing
============================================

Run r08 takes the fixes that run r07's sign-off called for, from synthesis on, in its own variant folder
(``FLOW_VARIANT=r08``). Against r07 it has:

- the MMSE issue slots registered one-hot (``rtl/lrx_mmse.sv``), since r07's worst setup path ran from
  ``u_combiner.u_mmse.state`` through the state decode and a 43-load buffer of 163 ps into the multipliers' input
  registers;
- unpacked arrays mapped to flops word by word ahead of synthesis (``flow/synth_memories.tcl``), so that registers
  keep their RTL names, with a read past an array's last word tied to 0 as sign-off reads the RTL;
- the shift mode's minimum delays on the sample ports added before hold repair (``flow/shift_hold.tcl``);
- repair margins of 20 ps setup and 20% slew at the clock tree stage, then 50 ps and 25% from global routing on,
  the values that run r07's estimate against its extraction gives (``runs/r07_correlation.rst``);
- detailed routing under jemalloc on 12 threads (``flow/flow.mk``).

Synthesis used the flow of commit 25e4a68, which still recoded state machines. Synthesis, floorplan, placement and
the clock tree ran on 8 threads.

Synthesis against the RTL
-------------------------

Sign-off ``rtl`` on r08's synthesized netlist (``-D variant=r08synth --only size,rtl``, 32 minutes) found every
array register paired by name, where r07 had left 1,697 without a partner, but 294 registers' next states different,
all in ``u_escalation``: synthesis had recoded ``calc_state`` into five one-hot bits (``calc_state[3]`` to ``[7]`` only
in the netlist), and everything that the state decodes then failed to match. A synthesis-only run r08f with
``SYNTH_ARGS = -noabc -nofsm`` (commit b39a9cb) left two registers different, ``u_combiner.u_chanest.tone_sign``,
whose next state synthesis takes from a registered ROM read of the legacy sign table (``legacy_sign`` exists only in
the netlist). With that register listed under ``[[retimed]]`` in ``signoff/lrx_top.toml``, ``rtl`` passes on r08f's
netlist (44 minutes)::

    FAIL  rtl          7 of 8 items passed, 2672 s
            fail pending/*: nothing fails under the pending row lrx_top:rtl: remove the row
            note: not a full proof: 341 of 56986 compare points rest on 20000 random cycles

r08f has 149,093 logic cells (r08: 151,400). The layout of r08 was not redone for it, so the row stays in
``signoff/pending`` until a routed netlist of the current flow passes.

Synthesis to global routing
---------------------------

Synthesis gave 26,093 um2 and 151,400 logic cells (sign-off ``size`` passes against 300,000). The stages took
14 minutes for synthesis, 4 for the floorplan, 38 for placement, 18 for the clock tree and 47 for global routing.

After the tree, on the placement estimate, the mean register arrival was 268.7 ps at SS and the twelve macro gates
were hung within -10.6 to +20.3 ps of it. Repair at 20 ps setup margin left setup at +22.2 ps, and hold repair
inserted 2,137 buffers for 1,555 endpoints, including the sample ports' shift-mode budgets (r07: 2,026 for 1,466).

Global routing had no overflow (M2 at 46.9%, total 20.3%, 1,002,956 um). With global-route parasitics, repair
fixed 75 slew violations with 121 buffers, then worked 19 minutes on the 1,681 endpoints under the 50 ps setup margin,
with 264 buffers and 1,705 resized cells, and inserted 295 hold buffers::

    setup  final | ... |   30.437 | ... |    209 | u_snr.noise_sum\[3\]\[24\]$_SDFFCE_PN0P_/D
    hold   final | ... |   10.006 |   0.000 | u_bin_pair.buffer[1][23]$_DFFE_PP_/SI

Setup stood at +30.4 ps on the estimate, 209 endpoints short of the margin, and hold at +10.0 ps, so detailed
routing started.

Detailed routing
----------------

Detailed routing ran through the flow's ``route`` target (``make route FLOW_VARIANT=r08``: 12 threads, jemalloc
preloaded, at most eight iterations, no antenna repair after routing). It ended clean after seven iterations in
1 h 39 min, against r07's 1 h 53 min::

    [INFO DRT-0199]   Number of violations = 35334.     (iteration 0, 36 minutes)
    [INFO DRT-0199]   Number of violations = 3842.      (iteration 1, 30 minutes)
    [INFO DRT-0199]   Number of violations = 2230.      (iteration 2, 13 minutes)
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 751352 um.
    Total number of vias = 1509331.
    Elapsed time: 1:38:46[h:]min:sec. CPU time: user 58245.55 sys 2021.13 (1016%). Peak memory: 42513500KB.

The router's own peak was 41.5 GB and the process's 42.5 GB, against 47.7 and 48.8 GB in r07 on the same thread count
and glibc's allocator. A log of the process's resident memory each minute (``build/flow/r08_route_mem.log``) shows it
rising to 28 to 41 GB within each batch of the first iterations and falling to 7 to 13 GB between them, where r07's
grew through the first iteration and stayed above 42 GB. The machine's 48 GB then suffice for routing alone; 1.6 GB
of swap was in use while other sessions ran beside it.

Sign-off of the routed database before the ECO
----------------------------------------------

The flow's own extraction (``6_final.spef``), read by the ECO's first measurement, gave setup +33.6 ps at SS and
hold +7.7 ps at SS and -2.4 ps at FF in the functional mode with the shift budgets added, the sample ports' hold
+30.4 ps at SS and +5.7 ps at FF, and no slew over its limit at either corner. r07 had read -40.8 ps of setup at SS,
-13.7 ps of hold on the sample ports and 49 slew pins.

Sign-off checked the same database (``-D variant=r08pre`` on ``6_final_pre_eco.odb``, ``--only
parasitics,slack,electrical,clocks -j 4``) with its own extraction::

    FAIL  electrical   13 of 14 items passed, 1103 s
            fail pending/*: nothing fails under the pending row lrx_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 1116 s
    OPEN  slack        40 of 42 items passed, 1119 s
            fail hold/func/FF: -0.002372 ns (at least 0), u_replay.ring_we[0]$_SDFF_PN0_/QN to u_replay.u_ring_a0.u_macro/we_in; 2 of 37357 endpoints miss, by 0.003271 ns in all
            fail hold/shift/FF: -0.002372 ns (at least 0), u_replay.ring_we[0]$_SDFF_PN0_/QN to u_replay.u_ring_a0.u_macro/we_in; 2 of 37352 endpoints miss, by 0.003271 ns in all

The ``clocks`` check passed its 28 items (2,025 s), and the run's figures were ``setup_slack_ns=0.033617`` and
``hold_slack_ns=-0.002372``. Setup now passes in both modes at every corner, and slew, capacitance and fanout pass, so the ``lrx_top:electrical``
row left ``signoff/pending``. Hold misses by 2.4 ps at FF on two macro inputs, where the flow's margin of 10 ps on the
global-route estimate was not enough; the ECO repairs hold on the extracted database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07, sign-off
     - r08 before the ECO, sign-off
   * - Setup at SS, functional mode
     - -40.8 ps, 21 endpoints
     - met
   * - Hold at FF, shift mode
     - -13.7 ps, 11 endpoints on ``adc_b_data``
     - -2.4 ps, 2 endpoints on a macro input
   * - Hold at FF, functional mode
     - +3.6 ps
     - -2.4 ps, the same 2 endpoints
   * - Slew over 0.32 ns
     - 49 pins at SS, 3 at FF
     - none
   * - Detailed routing
     - 1 h 53 min, 48.8 GB
     - 1 h 39 min, 42.5 GB

ECO
---

``make final FLOW_VARIANT=r08`` went on into the ECO stage. On the extracted database it sized the twelve macro
clock gates (estimated worst macro arrival error +5.2 ps at SS), then repaired slew, setup and hold, and legalized::

    eco: 512 cells added, 12 resized, 0 moved, 0 removed, 1055 nets to reroute

Its detailed routing re-read the whole design (pin access, then a pass over every routing window) on 12 threads, with
a peak of 42 GB, the same as the full route.

That first ECO stopped with the session in the router's second pass (60% of the windows done, 501 violations left).

The ECO was started again on r08 (``make eco FLOW_VARIANT=r08``, commit e96a8a1) with smaller margins of its own:
10 ps setup, 5 ps hold and 10% slew and capacitance. The flow's extraction had read the same worst setup (+33.6 ps at
SS) and hold (-2.4 ps at FF) as sign-off, so the 10 ps hold margin had only added buffers to endpoints that already
met timing. With the smaller margins, far fewer cells were added::

    eco figures: after repair, new nets without wires     fast  setup    209.6 ps  TNS    0.000 ns  hold     5.0 ps
    eco: 101 cells added, 12 resized, 0 moved, 0 removed, 246 nets to reroute

The router's passes went as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 453
     - 27 min
   * - 1
     - 88
     - 27 min
   * - 2
     - stopped
     - 11 min

The first two passes reroute every window whatever the number of changed nets, which is why they take about as long
as the full route's. Pass 2 stopped on a pin that the ECO never touched::

    [ERROR DRT-1231] Pin u_viterbi.g_acs\[11\].metric0\[1\]$_DFF_P_/D does not have access point
    eco: DRT-1231 on 5 nets, routing again without their wires: _002978_ _002979_ clknet_leaf_10_u_viterbi.metric_clk net16727 {u_viterbi.path_metric_next\[370\]}

The ECO's retry then began a second routing call, which starts again from pin access. It was stopped after 77 minutes
in all, to leave the memory to the release run's detailed routing. The peak was 47.2 GB, against 42.5 GB for the full
route, because the session also held the timing graph and both corners' parasitics. Since commit adb68db, detailed
routing therefore runs in a session of its own on ``6_eco_placed.odb``, and a run stopped there starts again at
routing. The ECO's own extraction, GDS and measurements, and a sign-off run on its result, have not been reached on r08.

Hang after global routing inside the flow
-----------------------------------------

The fixed macro hang (``flow/hang_macro_clocks.tcl``) and its hook after global routing (``flow/post_grt.tcl``) were
tried inside ORFS's global routing on a copy of r08's clock tree database (variant r08g, 4 threads,
``POST_GLOBAL_ROUTE_TCL`` on make's command line). Global routing and its repair ran as in r08, and the hook's hang
converged in four rounds on the global-route estimate::

    hang: round 3 target 285.9 ps, worst error +3.4 ps, 0 gates to move

It was still sizing the gates at landing, so the hook is not yet in ``flow/config.mk`` and no clock report was made
on its result.

