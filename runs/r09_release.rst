r09 release run
===============

Run r09 is ``make signoff`` from a clean clone of commit 1a7ee86 with an empty ``build/``. The
flow to GDS is the one that run r08 and the synthesis-only run r08f tested: synthesis without state machine recoding
and with arrays mapped to flops under their RTL names, the macro clock gates hung on the mean late arrival after the
tree, the shift mode's hold budgets in repair, and repair margins from run r07's extraction gap. Before the flow reached
its ECO, the clone was brought to commit adb68db, whose changes touch only the CI target and the ECO stage (its margins,
and its detailed routing in a session of its own).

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

ECO
---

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
ACS group at +20.1 ps at SS, so the report still fails on those two. Insertion delay is 323.0 ps at SS and skew 74.4 ps.

The whole sign-off run of ``make signoff`` then started on the ECO's database. It had not ended when the session
landed, and ``make signoff`` in the same clone carries on with it.
