r12 make signoff from a clean checkout, signed off
==================================================

Run r12 is ``make signoff`` in a clean clone of commit 17b855a with an empty ``build/``, on the same machine as run
r11 (15 cores, 48 GB, a 24 GB swap file that was not touched). The commit changes no RTL, flow script or constraint
since run r11. It adds the bench's exact check of LAST_SIGNAL and LAST_NOISE against the bit-exact model of the
listen path (``doc/model.rst``), the model's own unit checks (``make exact``) and the case files ``last.hex``, and it
removes the pending mutants row. The run ended with exit status 0 after 3 h 23 min::

    SIGNOFF PASS lrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder, as in CI. Every own check passed: the clock
report, the cell report, the routed floorplan check, the scan shift simulation of the eight chains, the four-state
reset check and the four bit-exact units.

``signoff run --release`` on the same database (``--out build/signoff/release``) ended in 30 minutes with the same
verdict, SIGNOFF PASS with 28 checks passed, which makes it release 1.1.

Flow
----

The stages ran on the pinned thread counts of run r11 (8, and 12 for global and detailed routing, under jemalloc).
The routed database is the same as run r11's: ``5_2_route.odb`` has the same hash in both runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - r12
     - r11
   * - Clock tree
     - 5 min
     - 6 min
   * - Global routing
     - 13 min
     - 16 min
   * - Detailed routing
     - 44 min, 44.04 GB peak
     - 57 min, 44.06 GB peak
   * - ECO round 1
     - 3 cells added, 10 resized, no routing violation; setup +49.5 ps, hold -27.4 ps at FF
     - the same
   * - ECO round 2
     - 12 cells added, 18 nets rerouted, no routing violation
     - the same
   * - Whole run
     - 3 h 23 min
     - 3 h 46 min

The ECO figures are the flow's own extraction (``6_eco_figures.rpt``, ``6_eco2.rpt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r11
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 27 passed, mutants open
   * - Mutants
     - 27 of 30 (90%), 16 of 20 in control (80%)
     - 25 of 30, 15 of 20
   * - Setup slack at SS, hold slack at FF
     - +49.5 ps, +5.2 ps
     - the same
   * - Power, IR drop
     - 84.7 mW, 1.40%
     - the same
   * - Logic, synthesized and placed cells, utilization
     - 149,093, 158,104, 160,287, 55.5%
     - the same
   * - Coverage
     - 98.58% of lines, 97.10% of branches
     - the same
   * - Bench, gatesim
     - 18 of 18, 24 of 24
     - the same
   * - Clock report (SS, FF)
     - insertion 322.1 and 245.2 ps, skew 74.2 and 74.6 ps, every group within 20 ps
     - the same
   * - Hold buffers, SLVT
     - 1.11%, 17.03%
     - the same
   * - ``record``
     - 17 of 17 within 2% of ``runs/signoff.csv``
     - the same

The mutants that survive are 8 (a combiner product bit that moves 3 of 55,110 output values by 1 LSB) and the two
inverted macro clocks 14 and 24, which change no port in any cycle of the twelve runs (``doc/open_items.rst``).

What failed or went unchecked
-----------------------------

- The bench's twelve runs took 45 s in the sign-off run, against the 40 s aimed at (``bench_time`` in
  ``signoff/pending``).
- The pending rows for the cell estimate and the long frames stay open; neither is a sign-off check.
- The hand-off views (``make views``) were not built from this database; every layout figure of release 1.0, whose views were built, equals this run's.
- CI on a clean clone of commit 1a182eb passed in 23 min, beside the release run; at commit 17b855a, beside the flow,
  it took 13.5 min.
