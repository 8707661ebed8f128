r09 release run
===============

Run r09 is ``make signoff`` from a clean clone of commit 1a7ee86 with an empty ``build/``. The flow to GDS is the one
that run r08 and the synthesis-only run r08f tested: synthesis without state machine recoding and with arrays mapped
to flops under their RTL names, the macro clock gates hung on the mean late arrival after the tree, the shift mode's
hold budgets in repair, and repair margins from run r07's extraction gap. Before the flow reached its ECO, the clone
was brought to commit adb68db, whose changes touch only the CI target and the ECO stage (its margins, and its detailed
routing in a session of its own). After the first ECO, the clone was brought to commits 4c5e3ae, 84a5dcb and 7fff97b
for the ECO stage's clock trim and its second round (below), which change nothing before the ECO.

Flow to the routed database
---------------------------

The stages ran on 8 threads, and global and detailed routing on 12, under jemalloc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 10 min
     - 158,116 cells, 25,889 um2 (Yosys's count with buffers and ties)
   * - Floorplan and placement
     - 39 min
     - scan flops swapped and stitched into eight chains
   * - Clock tree, macro clock hang, repair
     - 15 min
     - hang converged in four rounds, worst macro error -2.0 ps on the placement estimate; setup +50.1 ps and hold
       +10.0 ps against the repair margins
   * - Global routing and repair
     - 39 min
     - no overflow (M2 at 47% of its tracks); 224 buffers and 643 cells resized for setup, 648 hold buffers
   * - Detailed routing
     - 1 h 15 min, 42.1 GB peak
     - clean in the eighth of the eight passes allowed (35,444 violations after the first pass, 0 after the last)
   * - Fill, extraction, reports, GDS
     - 15 min
     - the routed picture in the README is this database

Detailed routing ended clean in its last allowed pass (``DETAILED_ROUTE_END_ITERATION`` = 8), with 2 violations left
in the three passes before it. A run that needs one more pass would end with violations, so the cap sits at the edge
of what this design needs.

Sign-off before the ECO
-----------------------

The routed database before the ECO (``6_final_pre_eco.*``, linked as variant ``r09pre``) was given every sign-off
check that does not need the bench, power or the layout decks::

    signoff run signoff/lrx_top.toml -D variant=r09pre --only rtl,equiv,structure,crossings,slack,electrical,clocks,parasitics,corners,macros,grid,routing,antenna,sdc,constrained,exceptions,placement,size -j 3
    SIGNOFF FAIL lrx_top (not signed off): 15 passed; failed: rtl, slack; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, frozen, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

``rtl`` and ``slack`` failed only on their pending rows: every item of both passed, and sign-off asks for the rows to
go (``nothing fails under the pending row``). Both rows have left ``signoff/pending``. ``rtl`` passes on the routed
netlist with 401 of 56,986 compare points resting on random runs (the channel estimate's write data among them).

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 before its ECO
     - r09 before its ECO
   * - Setup, worst over modes and corners
     - +33.6 ps
     - +47.5 ps
   * - Hold, worst over modes and corners
     - -2.4 ps at FF
     - +3.8 ps at FF
   * - Sign-off ``rtl`` on the routed netlist
     - 294 registers of u_escalation unproved
     - passes
   * - Slew, capacitance, fanout
     - pass
     - pass
   * - Clock checks (``clocks``)
     - 28 of 28
     - 28 of 28
   * - Routing, grid, equivalence, crossings
     - not run
     - pass

The project's own checks on the same database:

- ``make clock-report``: insertion delay 322.9 ps at SS and 245.8 ps at FF, skew outside the groups 74.6 and
  74.9 ps, port registers within 20 ps. The macro group misses at ``u_est_ram`` (+26.4 ps at SS, +20.9 ps at FF) and
  the ACS group by 0.1 ps at SS (+20.1 ps). ``doc/clock.rst`` gives the table and the cause.
- ``make cell-report``: 3,142 hold buffers, 1.11% of standard-cell area (limit 8%), SLVT 17.03% of cells (limit 25%).
- ``make check-routed``: routed utilization 55.5% (target 56% within one point), aspect 1.400, 279 ports on their
  sides, eight scan chains.
- ``make scan-sim``: all eight chains shift at their lengths (3,433, 4 x 3,434, 2 x 453, 130 flops).

First ECO: sizing only
----------------------

The ECO measured the flow's extraction first::

    eco figures: before ECO, func with shift budgets      slow  setup     47.5 ps  TNS    0.000 ns  hold     7.1 ps
    eco figures: before ECO, func with shift budgets      fast  setup    206.7 ps  TNS    0.000 ns  hold     3.8 ps

It sized the macro gates (estimated within -3.1 to +2.3 ps at SS, all but ``u_est_ram`` at +26.4 ps on the largest
gate), added one buffer for slew and three hold buffers below the 5 ps margin::

    eco: 4 cells added, 8 resized, 0 moved, 0 removed, 39 nets to reroute

Its detailed routing ran in a session of its own, at a 40.0 GB peak, and ended clean after six passes (360, 60, 49, 11,
2 and 0 violations), in 58 minutes of which 20 were a hold while the sign-off run above needed the memory. No DRT-1231
came up. The ECO's own extraction then gave::

    after ECO, func with shift budgets       slow  setup     47.5 ps  TNS    0.000 ns  hold     7.2 ps  sample-port hold    21.2 ps
    after ECO, func with shift budgets       fast  setup    206.7 ps  TNS    0.000 ns  hold     4.3 ps  sample-port hold     7.1 ps
    after ECO, shift                         fast  setup   2906.7 ps  TNS    0.000 ns  hold     5.5 ps  sample-port hold     7.1 ps

The clock report after the ECO (``make clock-report``) puts eleven macros within -3.2 to +6.8 ps at SS and -8.6 to
+8.4 ps at FF, against -16.7 to +8.5 ps before it. ``u_est_ram`` stays at +26.4 ps at SS and +20.9 ps at FF, and the
ACS group at +20.1 ps at SS, so the report fails on those two. Insertion delay is 323.0 ps at SS and skew 74.4 ps.

The whole sign-off run on this database was started twice and stopped both times before it ended, first by the end
of a working session and then, 15 minutes in, by a closed output pipe. It gave no verdict, and this database was
replaced by the one below.

ECO with the clock trim on the extracted database
-------------------------------------------------

The timing of the first ECO's database showed why ``u_est_ram`` stayed late. Its gate hung on a leaf net of the tree
(``clknet_6_58__leaf_core_clk_regs``) whose routed wire gave the gate's clock pin 241.4 ps at SS, where another load
of the same net at the same distance from the driver read 222.8 ps. The Viterbi metric gate was still the synthesized
``ICGx1_ASAP7_75t_R``, with 33.8 ps from its clock pin to its output. Commit 4c5e3ae adds two steps to the ECO's clock
trim (``doc/clock.rst``, *Macro clock gates*): a gate that sizing leaves more than 10 ps off moves to a free tree net
within 20 um, and the clock gate above a register group of the schedule is sized for the group's worst member.

The ECO ran again from r09's database before the ECO. Its edits and incremental global routing ran with the scripts of
commit 4c5e3ae in a variant of the working build, on copies of the release clone's ``6_final_pre_eco.*``. The
resulting ``6_eco_placed.odb`` and change list went into the release clone, where ``make eco`` then ran the detailed
routing, the reports, the GDS and the measures. The trim printed::

    rehang: u_combiner.u_est_ram.u_clock_gate.u_icg       +26.4 ps, to clkbuf_4_15_0_core_clk_regs at 6.0 um as ICGx5_ASAP7_75t_L, predicted +1.5 ps
    trim: group viterbi_acs gate u_viterbi.u_metric_gate.u_icg as ICGx1_ASAP7_75t_SL, worst +6.4 ps at SS
    eco: 3 cells added, 10 resized, 0 moved, 0 removed, 46 nets to reroute

Detailed routing took 43.4 minutes at a 41.3 GB peak and ended clean after six passes (398, 57, 48, 11, 2 and 0
violations). The clock report on the result passes at both corners. ``u_est_ram`` came to -2.1 ps at SS against the
predicted +1.5 ps, and the ACS group to -5.6 to +7.2 ps.

.. list-table:: Clock report after the ECO with the clock trim (``make clock-report``)
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
     - Verdict
   * - mean register arrival
     - 267.8
     - 185.7
     -
   * - insertion delay
     - 322.1
     - 245.3
     - met (350)
   * - ``macros`` (16 pins)
     - -2.5 to +7.5
     - -8.1 to +8.8
     - met (20)
   * - ``viterbi_acs`` (297)
     - -5.6 to +7.2
     - -8.4 to +3.8
     - met (20)
   * - ``port_registers`` (211)
     - -10.6 to +6.9
     - -6.2 to +7.0
     - met (20)
   * - ``other`` (16,684), skew
     - 74.2
     - 74.6
     - met (80)

Hold at FF failed on the flow's extraction::

    after ECO, func with shift budgets       slow  setup     49.5 ps  TNS    0.000 ns  hold     0.4 ps  sample-port hold    21.2 ps
    after ECO, func with shift budgets       fast  setup    206.7 ps  TNS    0.000 ns  hold   -27.4 ps  sample-port hold     7.1 ps

Five paths missed, all inside the MMSE engine, four of them scan paths from ``QN`` to ``SI`` and one a data path
(-5.0 ps). The ECO destroys the whole wire of every net whose pins changed, so the leaf net that the gate left was
routed again from scratch, and its route came out far shorter. Against the first ECO's database, 139 register clock
pins came more than 10 ps earlier at FF, by up to 50.4 ps, and the launching registers of the five paths are among
them (``l2_h[1][6]`` 238.8 to 190.3 ps). The ECO times the changed nets on their old extracted parasitics until they
are routed again, so it could not see this.

Commit 84a5dcb adds a second ECO round (``make eco2``, part of ``make final``), which runs only when the first round's
extraction still shows a setup or hold miss. It starts from that round's routed and extracted database and repairs
without the clock trim.

Second ECO round
----------------

The round ran in the release clone with the scripts of commit 7fff97b (commit 84a5dcb wrote its database under an
instance's name, since the round's name sat in a variable that the loops over instances reuse; the file was renamed
and the round carried on at its detailed routing). It started from the first round's routed and extracted database,
which it keeps as ``6_eco1.*``, and added twelve hold buffers and nothing else::

    before ECO round 2, func with shift budgets fast  setup    206.7 ps  TNS    0.000 ns  hold   -27.4 ps
    eco: 12 cells added, 0 resized, 0 moved, 0 removed, 18 nets to reroute

Detailed routing took 44.1 minutes at a 41.4 GB peak and ended clean after four passes (44, 34, 34 and 0
violations). On the flow's extraction::

    after ECO round 2, func with shift budgets slow  setup     49.5 ps  TNS    0.000 ns  hold     6.6 ps  sample-port hold    21.2 ps
    after ECO round 2, func with shift budgets fast  setup    206.7 ps  TNS    0.000 ns  hold     5.2 ps  sample-port hold     7.1 ps

This is the release database.

Whole sign-off run
------------------

The whole sign-off run ran in the release clone on the release database, with ``--record``, beside ``make views``
and the own checks::

    signoff run signoff/lrx_top.toml --record --out build/signoff/lrx_top
    SIGNOFF OPEN lrx_top (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed or had nothing to judge, but ``mutants``, whose miss over all modules (25 of 30, 26 needed) is its
row in ``signoff/pending``. The run took 58 minutes. With ``--record`` it wrote 15 figures to ``runs/signoff.csv``,
among them setup +49.5 ps, hold +5.2 ps, 84.73 mW and 158,104 synthesized cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``
     - not applicable
   * - ``design``
     - pass, 14 of 14 items
   * - ``bench``
     - pass, 18 of 18 items
   * - ``coverage``
     - pass, 3 of 3 items
   * - ``mutants``
     - open, 1 of 2 items
   * - ``gatesim``
     - pass, 24 of 24 items
   * - ``size``
     - pass, 2 of 2 items
   * - ``equiv``
     - pass, 6 of 6 items
   * - ``rtl``
     - pass, 7 of 7 items
   * - ``structure``
     - pass, 7 of 7 items
   * - ``crossings``
     - pass, 10 of 10 items
   * - ``frozen``
     - not applicable
   * - ``placement``
     - pass, 4 of 4 items
   * - ``macros``
     - pass, 31 of 31 items
   * - ``grid``
     - pass, 7 of 7 items
   * - ``routing``
     - pass, 5 of 5 items
   * - ``antenna``
     - not applicable
   * - ``power``
     - pass, 6 of 6 items
   * - ``ir``
     - pass, 2 of 2 items
   * - ``drc``
     - pass, 3 of 3 items
   * - ``lvs``
     - pass, 7 of 7 items
   * - ``corners``
     - pass, 11 of 11 items
   * - ``parasitics``
     - pass, 3 of 3 items
   * - ``slack``
     - pass, 42 of 42 items
   * - ``clocks``
     - pass, 28 of 28 items
   * - ``electrical``
     - pass, 13 of 13 items
   * - ``sdc``
     - pass, 23 of 23 items
   * - ``constrained``
     - pass, 19 of 19 items
   * - ``exceptions``
     - pass, 3 of 3 items
   * - ``rebuilt``
     - not applicable
   * - ``levels``
     - not applicable
   * - ``goals``
     - pass, 3 of 3 items
   * - ``faults``
     - not applicable
   * - ``record``
     - not applicable

Own checks and views on the release database
--------------------------------------------

- ``make clock-report``: passes at SS and FF (``doc/clock.rst``, *Release database of run r09*). Insertion delay
  322.1 ps at SS and 245.2 ps at FF, skew outside the groups 74.2 and 74.6 ps.
- ``make cell-report``: 3,156 hold buffers, 1.11% of standard-cell area (limit 8%), SLVT 17.03% of 160,287 cells
  (limit 25%).
- ``make check-routed``: routed utilization 55.5%, aspect 1.400, 279 ports on their sides, eight scan chains.
- ``make scan-sim``: all eight chains shift at their lengths (3,433, 4 x 3,434, 2 x 453, 130 flops).
- ``make fourstate``: passes; the control outputs are known in every cycle after reset.
- ``make views``: all pass: 279 signal pins and ``VDD``, ``VSS`` in the LEF, the same pins in both Liberty files and
  the netlist, both SDC files clean on the netlist with the SPEF (4,710 untimed endpoints in ``shift``), GDS top cell
  270.432 x 194.4 um

``signoff run --release`` on the same database ran in the release clone at commit 3246211 (changes since 7fff97b
are documents only) and took 59 minutes::

    signoff run signoff/lrx_top.toml --release --out build/signoff/lrx_top_release
    FAIL  mutants      1 of 2 items passed, 766 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 3412 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lrx_top (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars hold no row open, so ``mutants`` fails at 25 of 30 against 85%, with the same five survivors as the
whole run. Every other check passed, and the report's 108 figures equal the whole run's but the bench's run time
(127 s here, beside the run's other checks, against 84 s). ``record`` found its 17 figures within 2% of
``runs/signoff.csv``.
