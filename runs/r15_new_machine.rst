r15 base rebuilt on a new machine, held-net routing trial and the fine CFO precision ECO again
=============================================================================================

The machine of run r14 was replaced, and ``build/`` started empty. Run r15 builds the base again with ``make final``
(the frozen flow, unchanged since commit 17b855a; the checkout stood at commit 5001759 when it started), tries
detailed routing with held nets on the base's first ECO round, and starts the fine CFO precision ECO again from the
rebuilt database. The stages ran on the pinned thread counts (8, and 12 for global and detailed routing and the ECO
rounds, under jemalloc).

Base
----

``make final`` ran from 19:37 to 22:48, 3 h 11 min, against 3 h 23 min in run r12 on the old machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15
     - r12
   * - Synthesis to detailed placement
     - 19 min
     -
   * - Clock tree
     - 6 min
     - 5 min
   * - Global routing
     - 13 min
     - 13 min
   * - Detailed routing
     - 46 min, 43.0 GB peak, 0 violations
     - 44 min, 44.04 GB peak
   * - ECO round 1
     - 3 cells added, 10 resized, 46 nets; detailed routing 25.0 min, 41.4 GB, 0 violations; setup +49.5 ps, hold
       -27.4 ps at FF
     - the same figures
   * - ECO round 2
     - 12 cells added, 18 nets rerouted; detailed routing 25.4 min, 41.4 GB, 0 violations; setup +49.5 ps, hold +5.2 ps
       at FF
     - the same figures

Round 2's detailed routing was held stopped for 8 minutes (SIGSTOP at its start) while the trial below routed, so
that two routers never ran together; the pause fell while it read the database, before the 25.4 minutes of routing. The figures are the flow's own
extraction (``6_eco_figures.rpt``). Neither the base's sign-off run nor its own checks ran on this database: the ECO
took the machine. Every figure above equals run r12's, as the frozen flow and thread counts should give.

Held-net routing trial
----------------------

Each ECO round's detailed routing reads the whole routed design, whatever the change: the base's first ECO round
routed 46 changed nets in 25.0 minutes (pin access 3.8, the router's first iteration 9.7) with a peak of 41.4 GB. The
trial (commit 9dcbbc7, reverted in 9490e36) held every routed net away from the change as a special net, whose wires
became special wires, so that the router would route only the changed nets and their neighbours, and copied the new
wires back into the round's database. On the flow's ``gcd`` example for ASAP7 (14 buffers inserted, 28 nets to route)
the result had the same ``drt::check_drc`` violations as the flow's own routing.

On the base's first ECO round (``6_eco_placed.odb``, a copy in a variant of its own):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - pin access on the round's database
     - 4.6 min
     - 2.2 GB
   * - hold: 46 changed nets, 20,650 routed nets left free within 540 database units of their global routes,
       139,490 held with 1,995,969 shapes
     - 0.5 min
     - 0.9 GB
   * - detailed routing of the held database (violations after each iteration: 1,338, 979, 967, 8, 1, 1, 0)
     - 19.1 min
     - 40.8 GB
   * - copy of the new wires
     - 0.2 min, then stopped: 11 nets without a wire that the change list did not name (a clock net first)
     - 1.1 GB

The held routing took as long and as much memory as the whole-design routing (24.4 against 25.0 minutes, 40.8
against 41.4 GB), since the router's first iteration works over the whole die either way, and it started from more
violations. For its first 11 minutes it shared the cores with the base round's extraction and reports, so its time
may read a few minutes long, but not its memory. It was taken out again; the ECO rounds route the whole design as before.

Fine CFO precision ECO
----------------------

``make eco-cfo`` started at 22:49 on the rebuilt database at commit 9490e36 (the ECO's
files equal those of commit 3b734bc). The patched synthesis gave the cones of run r13 (467 changed registers and 8,496
cells patched, 354 and 3,341 frozen), and each round repeated run r13's figures exactly.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS, extracted
     - Hold at FF, extracted
     - Round, wall clock
   * - 1, edits
     - 8,613 cells added, 2,689 removed, 1 resized, 1 moved, 9,442 nets rerouted
     - 27.6 min, 42.2 GB, 0 violations
     - -262.2 ps, TNS -10.181 ns
     - +3.9 ps
     - 45 min (edits 10)
   * - 2, repair on extraction
     - 13 added, 517 resized, 108 moved, 1,464 nets rerouted
     - 24.8 min, 42.1 GB, 0 violations
     - -56.4 ps, TNS -0.335 ns
     - +5.1 ps
     - 42 min
   * - 3, sizing on extraction
     - 0 added, 144 resized, 52 moved, 519 nets rerouted
     - 25.0 min, 42.2 GB, 0 violations
     - -41.0 ps, TNS -0.163 ns
     - +5.1 ps
     - 43 min

Outside detailed routing a round spends about 5 minutes on its edits and repairs, 6 on the flow's report, extraction
and GDS, and 5 on the two timing measurements.

State: round 4 started at 00:59, and the run was stopped with the session before it ended; its database, and rounds 5
and 6, are still to come. Round 3's routed and extracted database is the last one of this run. Neither sign-off
configuration ran on a database of this run, nor did the own checks.
