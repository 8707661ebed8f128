Clock tree and skew schedule
============================

``core_clk`` enters at the south centre of the die and is built by the flow's clock tree stage (TritonCTS) with one
buffer, ``BUFx12f_ASAP7_75t_SL``, and clock wires estimated with M5's resistance and capacitance
(``flow/pre_cts.tcl``). The same run builds the small trees of ``adc_a_clk``, ``adc_b_clk`` and ``reg_clk``. The
targets for ``core_clk`` are at most 350 ps of insertion delay and at most 80 ps of skew outside the scheduled groups,
with every register of a scheduled group within 20 ps of its intended arrival.

Skew schedule
-------------

The schedule is written before the tree, from the timing of the detailed-placed database with ideal clocks (run r05,
commit 769db7f, SS with the SDC's derates for setup, FF for hold). It lives in ``flow/skew_schedule.tsv``, which the
clock tree hooks and the arrival report both read. Arrivals are given against the mean arrival at ``core_clk``'s
registers, at SS and at FF.

.. list-table:: Schedule
   :header-rows: 1

   * - Group
     - Members
     - SS (ps)
     - FF (ps)
     - Tolerance (ps)
     - Reason
   * - ``macros``
     - clock pins of the 12 SRAM macros
     - 0
     - 0
     - 20
     - writes bind and reads do not (table below), so an advance would take from the writes and a delay would add
       hold buffers on about 1,000 macro inputs at FF
   * - ``viterbi_acs``
     - the 64 path-metric registers of the Viterbi decoder
     - 0
     - 0
     - 20
     - the add-compare-select recurrence is a one-cycle loop, so skew borrowed inside it nets to zero
   * - ``port_registers``
     - registers on paths from and to ``dm_*``, ``rf_*`` and ``mac_*``
     - 0
     - 0
     - 20
     - port budgets count from the mean arrival
   * - ``other``
     - every other register of ``core_clk``
     - 0
     - 0
     - skew 80
     -

The plan expected the SRAM read paths to bind, with 218 ps of access time before any logic. In this RTL every macro's
read data is registered next to the macro, so the read paths keep 290 ps or more at placement. The writes are tighter,
because address, data and enable come from pipeline logic that may sit far from the macro.

.. list-table:: Macro paths at placement (run r05, ideal clocks)
   :header-rows: 1

   * - Macro
     - Read setup slack at SS (ps)
     - Write setup slack at SS (ps)
     - Write hold slack at FF (ps)
   * - ``u_bin_pair.u_pair_ram``
     - 530.4
     - 343.6
     - 13.5
   * - ``u_combiner.u_est_ram``
     - 522.9
     - 211.5
     - 1.9
   * - ``u_combiner.u_weight_ram``
     - 513.9
     - 111.7
     - 8.9
   * - ``u_detector.u_delay_ram``
     - 576.6
     - 662.5
     - -10.7
   * - ``u_fft.u_delay128``
     - 598.9
     - 149.9
     - 6.6
   * - ``u_fft.u_delay32``
     - 594.9
     - 115.9
     - -9.8
   * - ``u_fft.u_delay64``
     - 599.1
     - 73.9
     - -9.6
   * - ``u_replay.u_ring_a0``
     - 324.5
     - 602.4
     - -9.2
   * - ``u_replay.u_ring_a1``
     - 297.7
     - 593.8
     - 1.9
   * - ``u_replay.u_ring_b0``
     - 292.4
     - 609.2
     - -4.9
   * - ``u_replay.u_ring_b1``
     - 365.5
     - 581.0
     - 2.2
   * - ``u_viterbi.u_decision_ram``
     - 325.5
     - 614.5
     - -7.9

The ACS loop kept 97.7 ps at placement. The Viterbi decisions are registered before the decision memory, so the
decision write (614.5 ps) is far from the loop.

Macro clocks
------------

Each macro is clocked through its own clock gate (``lrx_clock_gate``), whose output drives only that macro. The
tree builder would balance the gate's clock pin with the registers, which puts the macro one gate delay late, and it
ignores latency set on pins. ``flow/pre_cts.tcl`` therefore takes the twelve gates off the tree before clock tree
synthesis. It also sizes them from the wrapper's ``ICGx1`` to ``ICGx5_ASAP7_75t_SL``, since an ``ICGx1`` took 190 to
420 ps at SS to drive the macros' 25 fF clock pins (two pins on the register files), against 47 to 96 ps for the
larger gate.

``flow/hang_macro_clocks.tcl`` puts each gate back on the tree in two steps. Both time the macro's late arrival at
SS against the mean late arrival at the register clock pins, which is what the arrival report measures.

- The hang connects the gate's clock pin to the output net of an ungated tree buffer of ``core_clk``, aiming 15 ps
  ahead of the scheduled arrival. A tree net takes one gate at most. Nets above another clock gate are left out, and
  a net above more than a sixth of the registers costs 20 ps in the choice, because a gate with its wire there moves
  the mean. The delay from the source buffer to the macro is modelled as the gate's own part plus a part that grows
  with the distance, and the gates more than 10 ps off the aim move again, for at most five more rounds.
- The sizing then gives each gate the master among ``ICGx2`` to ``ICGx5`` in SL, L and R that brings its macro
  nearest the scheduled arrival, with the macro clock slew at most 250 ps at SS. These masters have the row height
  of the ``ICGx5`` and are no wider, so a sized gate keeps its place and its wires. Sizing can only delay a macro,
  hence the 15 ps lead of the hang.

The steps run at three stages of the flow. After the tree the gates are only hung, which is the step that the
repair in ``flow/post_cts.tcl`` was seen to follow on run r07.

.. list-table:: Macro clock steps
   :header-rows: 1

   * - Stage
     - Script
     - Parasitics
     - Steps
   * - after the tree
     - ``flow/post_cts.tcl`` (``lrx_hang_macro_gates``)
     - placement estimate with M5's RC
     - hang on the scheduled arrival, without the lead and without sizing
   * - after global routing
     - ``flow/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
     - global routes, those of the changed nets redone incrementally
     - hang and sizing, and the route guides written again
   * - ECO on the routed database
     - ``lrx_trim_macro_clocks`` in ``flow/hang_macro_clocks.tcl``
     - extracted SPEF of each corner, read again after the changes
     - sizing, then a hang for a gate that sizing leaves more than 10 ps off, and the size of the clock gate above
       a register group

On the extracted database the gates are sized first, since a sized gate keeps its extracted wires. A gate that
sizing leaves more than 10 ps off its arrival moves to another free tree net within 20 um, with the size that comes
nearest. Its new wire has no parasitics until routing and extraction run again, so its clock arrival is predicted as
the arrival at the candidate net's nearest pin plus 0.3 ps a micron, and its delay from the clock pin to the macro is
timed at each size on its present net. A size far from the present one costs 0.2 ps for each ps of delay it adds or
takes away, since the corners scale a slow gate differently. The same step sizes the clock gate above a register
group of the schedule (the Viterbi metric gate above the ACS registers), choosing among ``ICGx1`` to ``ICGx5`` in SL,
L and R the master that brings the group's worst member nearest its arrival at SS.

Achieved arrivals
-----------------

``make clock-report`` gives the arrivals of the routed database against the schedule (see the checks note), late
arrivals with the SDC's 5% derate. The first table is from the global-routed database of run r06 (global-route
parasitics), the second from the routed database of run r07 (extracted parasitics of ``6_final.spef``), with the root
buffer and the clock layers below.

.. list-table:: Arrivals against the mean, run r06 at global route
   :header-rows: 1

   * - Group
     - Sinks
     - SS earliest to latest (ps)
     - FF earliest to latest (ps)
     - Verdict
   * - mean register arrival
     - 17,254
     - 337.4
     - 224.5
     -
   * - insertion delay
     -
     - 383.1
     - 261.0
     - miss at SS (350)
   * - ``macros``
     - 16 pins
     - -63.5 to -9.0
     - -46.1 to -2.3
     - miss (20)
   * - ``viterbi_acs``
     - 297
     - -18.8 to -7.8
     - -22.9 to -12.6
     - miss at FF (20)
   * - ``port_registers``
     - 211
     - -27.3 to +19.1
     - -19.3 to +15.3
     - miss at SS (20)
   * - ``other``
     - 16,746
     - -27.5 to +45.8 (skew 73.2)
     - -23.8 to +36.5 (skew 60.3)
     - met (80)

.. list-table:: Arrivals against the mean, run r07 routed
   :header-rows: 1

   * - Group
     - Sinks
     - SS earliest to latest (ps)
     - FF earliest to latest (ps)
     - Verdict
   * - mean register arrival
     - 17,270
     - 280.1
     - 191.2
     -
   * - insertion delay
     -
     - 325.6
     - 235.3
     - met (350)
   * - ``macros``
     - 16 pins
     - -55.6 to -15.4
     - -36.9 to -8.0
     - miss (20)
   * - ``viterbi_acs``
     - 297
     - +14.1 to +24.0
     - -1.5 to +8.6
     - miss at SS (20)
   * - ``port_registers``
     - 211
     - -15.0 to +8.7
     - -10.8 to +11.2
     - met (20)
   * - ``other``
     - 16,746
     - -17.4 to +45.5 (skew 62.9)
     - -14.7 to +44.1 (skew 58.8)
     - met (80)

The tree was sized, and the macro gates hung, with clock wires estimated on M5 (288.7 ps mean at SS), but the
database kept the platform's clock layers, M4 to M7, and global routing gave the clock nets M4 to M7 trunks with M1 to
M3 stacks at the pins; the mean moved 49 ps later. Of the 383.1 ps to the latest register, 78.2 ps came before the
first tree buffer: the SDC's port driver (a ``BUFx4``) drove the 100 um wire from the pin at the south edge to the
tree's first buffers at the centre of the sinks, with a 131 ps slew. The macro paths, with fewer buffers and longer
wires from higher tree levels, moved less and ended 9 to 64 ps early.

Root buffer and clock layers
----------------------------

From run r07 the flow changes three things, each for a cause above:

- ``flow/post_cts.tcl`` puts a ``BUFx24_ASAP7_75t_SL`` at the ``core_clk`` pin (``clkbuf_root_core_clk``), which
  drives the wire to the tree in place of the port driver. It goes in after the tree: with the buffer in place before
  clock tree synthesis, the tree builder balanced the gated trees against the ungated one with 21 delay buffers ahead
  of the register tree, and the mean arrival at SS rose from 289 to 383 ps.
- ``flow/pre_grt.tcl`` sets the clock nets' layers to M5 to M7 (``MIN_CLK_ROUTING_LAYER``) before global routing, so
  that the wiring that the tree and the hang were sized with is the wiring that they get.
- ``flow/hang_macro_clocks.tcl`` follows any buffer back to the port, since the tree builder's delay buffers and the
  root buffer stand between the port and the tree nets, and stops with an error when no free tree net is left for a
  gate.

Macro and ACS arrivals by stage
-------------------------------

We timed run r07's databases at each stage (the run record *r07 clock groups* gives the tables). The macros were
already 19 to 48 ps early at SS on the placement estimate that they were hung with, and routing moved them by no more
than 10 ps against the mean, but for the decision memory (below). The error lay in the hang's target. It aimed at the
sign-off SDC's ``mean_clock_arrival``, the midpoint of each register's early and late arrival, which was 30.5 ps below
the late mean that the report counts from (277.6 against 308.1 ps at SS). The 37 ps by which the mean seemed to move
from the clock tree to global routing is the same difference. The late mean moved 6.7 ps.

The ACS registers lay at -3.5 to +7.0 ps at SS on the tree before the hang. The Viterbi metric gate stands behind four
delay buffers that the tree builder added to balance its subtree, and the hang, which took these nets for ungated
tree nets, put three macro gates on that branch with 75 to 80 um of wire each. The metric gate's clock came 22.6 ps
later while the mean moved 9.4 ps, so the group landed 14 to 24 ps late. The gate, its place and its own subtree
were as balanced.

The decision memory's gate stands 52 um west of the macro's clock pins, so 107 to 137 ps of its delay is that wire,
which the placement estimate put 30 ps too high, and its clock slew is 251 to 319 ps. A gate placed at its macro's
clock pins before the tree would remove both.

The fixes were tried on copies of r07's databases (run record *r07 clock groups*). On global routes the hook took the
macros from -53.5 to -22.6 ps to -15.6 to +3.4 ps at SS (-16.1 to +16.9 ps at FF), eleven of them within 5 ps at SS,
and the ACS group from +15.2 to +27.0 ps to -15.1 to -3.3 ps, and the clock report passes at both corners. On the extracted database the
ECO's sizing alone took eleven macros from -55.6 to -15.4 ps to -10.4 to +7.4 ps at SS, but to -21.1 to -7.4 ps at
FF, since it aims at SS alone, and left the decision memory at -48.6 ps, since its slew allows no smaller gate. The repair of setup and hold after the hook stopped with EST-0104,
so the macro paths wait for the ECO stage's repair.

Run r09 before its ECO
----------------------

Run r09 is the first routed database with the hang on the mean late arrival and without macro gates on the Viterbi
branch. Its routed database, before the ECO, gives the table below (``make clock-report`` on ``6_final_pre_eco``). The
ACS group lands at +7.4 to +20.1 ps at SS, 0.1 ps over its tolerance, and eleven of the twelve macros lie within 17 ps.
The channel-estimate memory (``u_combiner.u_est_ram``) is the exception, at +26.4 ps at SS. Its gate hung within 1 ps
of the target on the placement estimate, and the mean register arrival then fell 27 ps from the estimate (295.3 to
268.2 ps at SS) while that gate's branch did not. Its routed clock pin read 241.4 ps at SS, where another load of
the same leaf net at the same distance from the driver read 222.8 ps. The largest gate could not win that back, so
the ECO's trim now hangs such a gate on another tree net, and it sizes the Viterbi metric gate, which was still the
synthesized ``ICGx1_ASAP7_75t_R`` (33.8 ps from clock to output), for the ACS group.

.. list-table:: Arrivals against the mean, run r09 routed, before its ECO
   :header-rows: 1

   * - Group
     - Sinks
     - SS earliest to latest (ps)
     - FF earliest to latest (ps)
     - Verdict
   * - mean register arrival
     - 17,208
     - 268.2
     - 185.9
     -
   * - insertion delay
     -
     - 322.9
     - 245.8
     - met (350)
   * - ``macros``
     - 16 pins
     - -16.7 to +26.4
     - -13.4 to +20.9
     - miss (20), at ``u_est_ram`` alone
   * - ``viterbi_acs``
     - 297
     - +7.4 to +20.1
     - -3.9 to +8.2
     - miss at SS by 0.1 ps (20)
   * - ``port_registers``
     - 211
     - -11.4 to +6.3
     - -6.8 to +6.7
     - met (20)
   * - ``other``
     - 16,684
     - -19.9 to +54.7 (skew 74.6)
     - -15.0 to +59.9 (skew 74.9)
     - met (80)

Release database of run r09
---------------------------

The ECO's trim moved the channel-estimate memory's gate to ``clkbuf_4_15_0_core_clk_regs``, 6 um away, as
``ICGx5_ASAP7_75t_L``, with a predicted arrival of +1.5 ps. It resized the metric gate to ``ICGx1_ASAP7_75t_SL``, which
put the ACS group's worst member at +6.4 ps at SS. On the routed and extracted release database, after both ECO
rounds, every group lies within its tolerance at both corners (``make clock-report``, written into
``build/views/lrx_top_clock_report.txt`` by ``make views``). ``u_est_ram`` arrives at -2.0 ps at SS, 3.5 ps from the
prediction.

.. list-table:: Arrivals against the mean, run r09 release database
   :header-rows: 1

   * - Group
     - Sinks
     - SS earliest to latest (ps)
     - FF earliest to latest (ps)
     - Verdict
   * - mean register arrival
     - 17,208
     - 267.7
     - 185.6
     -
   * - insertion delay
     -
     - 322.1
     - 245.2
     - met (350)
   * - ``macros``
     - 16 pins
     - -2.5 to +7.5
     - -8.5 to +8.9
     - met (20)
   * - ``viterbi_acs``
     - 297
     - -5.4 to +7.4
     - -8.2 to +4.0
     - met (20)
   * - ``port_registers``
     - 211
     - -10.5 to +7.0
     - -6.1 to +7.0
     - met (20)
   * - ``other``
     - 16,684
     - -19.8 to +54.4 (skew 74.2)
     - -14.9 to +59.7 (skew 74.6)
     - met (80)

The trim's hang has a cost that its timing does not see. The ECO destroys the whole wire of every net whose pins
change, so the leaf net that the gate left was routed again from scratch, and 139 register clock pins below it came
more than 10 ps earlier at FF, by up to 50 ps. Five hold paths of the MMSE engine then failed at FF (-27.4 ps), and a
second ECO round added twelve hold buffers (``runs/r09_release.rst``). The skew outside the groups stayed at 74.2 ps.


Useful skew in the fine CFO precision ECO
-----------------------------------------

After four routing rounds of the fine CFO precision ECO (run r13), the functional mode still missed setup by 32.2 ps
at SS, on ten endpoints, all of them high bits of the 15-bit products ``cross_iq`` and ``cross_qi`` of ``lrx_snr``.
Sizing had taken about 9 ps a round, and the resizer never touches the scan flops (``SDF*`` is a dont-use of the flow),
although the SLVT variant of a scan flop has the same footprint and pin shapes as its LVT one. The product registers
had 140 ps or more of setup onward and 44 ps or more of hold at FF on their data inputs, and their clock arrived 44 to
53 ps before the latest register of ``core_clk`` at SS (283.7 against 327.1 ps).

The fifth round (``flow/eco_useful_skew.tcl``, run r14) therefore works on registers only:

- The registers of ``lrx_snr`` that launch or capture a path under 15 ps at SS take the SLVT variant of their master
  in place, repeated while a swap uncovers others. Their wires stay, since the masters have the same pins.
- The registers still under 15 ps, grouped by the leaf net that clocks them, move behind a chain of buffers hung from
  that net, one stage at a time. A stage takes the slowest of ``BUFx2`` in R, L and SL that keeps the group's clock
  arrival 5 ps or more before the latest register arrival of ``core_clk`` at SS (the new wires are not seen yet), so
  that neither the insertion delay nor the skew outside the groups grows; a stage that none fits is taken out again.
  A register joins only if its paths onward keep 15 ps after three stages of 25 ps and its data input keeps hold at FF
  after three stages of 12 ps.
- The flow's hold repair then mends the scan inputs that the later clock shortens.

The chains are not in the skew schedule: their registers belong to the group ``other``, which the skew limit holds.

Clock slew after the ECO
------------------------

The ECO's detailed routing moves wires of nets that no round changed. After its sixth round, the leaf net
``clknet_leaf_443_core_clk_regs`` of ``u_combiner``, whose three far registers sit 24 um from its driver, had taken
0.8 fF more wire capacitance, and sign-off read 61.4 ps of clock slew at TT on them against the limit of 60 (57.7 ps on
release 1.1). The project's clock report reads arrivals, not slew. The seventh round (``flow/eco_electrical.tcl``,
run r16) routes every clock net with a register clock pin over 63 ps at SS, the release 1.1 database's worst, again
with double spacing on the clock layers from M5 up: that net alone, whose far registers then read 52.0 ps at TT by
the flow's extraction, and the release run's ``clocks`` check passed. After the round the clock report read an
insertion delay of 323.3 ps at SS (327.1 after round 6) and a skew of 71.6 ps in the group ``other`` (75.2).

On release 1.3's database (run r17) the same pattern came back on ``clknet_leaf_436_core_clk_regs``: twelve registers
within 4 um of the leaf buffer and three 24 um east, reached through a route of about 75 um and 3.0 kOhm, so the far
three read 66.6 ps at TT and, after double spacing, 62.9 ps. From run r18 on, the round gives the register clock pins
over 63 ps at SS a buffer of the tree's cell (``BUFx12f_ASAP7_75t_SL``) of their own, at their centroid and fed from
the leaf buffer's input net, so that they stay one level below the same branch (``clkbuf_leaf_436_core_clk_regs_far``
at (231.39, 124.20) um). Sign-off then read a worst register clock slew of 24.4 ps at TT over the block. The clock
report was unchanged within 0.1 ps: insertion 287.1 ps at SS and 198.4 ps at FF, skew of ``other`` 43.7 and 31.0 ps.

In run r19 (release 1.4) the round split two leaf nets, ``clknet_leaf_549_core_clk_regs`` (two registers of the MMSE
engine's ``l1_h``, 69.3 and 69.4 ps at SS) and ``clknet_leaf_447_core_clk_regs`` (``res_wide[6][9]``, 70.4 ps), and
sign-off read a worst register clock slew of 28.2 ps at TT. The moved clock pins left two scan SI pins of their
neighbours 1.2 ps under hold at FF, which the hold round (``make eco4``) then mended with 11 hold buffers. The clock
report read an insertion delay of 284.8 ps at SS and 203.8 ps at FF and a skew of ``other`` of 39.0 and 34.6 ps.

In run r22 (release 1.5) the round split one leaf net, ``clknet_leaf_462_core_clk_regs`` (``res_w[1][5]`` and
``res_w[6][0]`` of the MMSE engine, 64.1 and 64.0 ps at SS), which left hold at -6.8 ps at FF until the hold round
added 3 hold buffers. The clock report read an insertion delay of 305.4 ps at SS and 228.2 ps at FF and a skew of
``other`` of 55.8 and 58.1 ps, but the channel-estimate memory's clock (``u_combiner.u_est_ram``) arrived 24.1 ps
before the mean at FF, beyond the macro group's 20 ps, while it read -11.3 ps at SS. The first ECO round's trim had
sized the macro gates (``trim_sized: worst macro arrival error +16.8 ps``), and on the final database the macro
arrivals spread from -24.1 to +16.8 ps at FF, so the report fails on that one pin. Why the trim left that gate so
early at FF has not been traced.
