r11 make signoff from a clean checkout
======================================

Run r11 is ``make signoff`` in a clean clone of commit 7a40e38 with an empty ``build/``, on a machine of 15 cores and
48 GB with a 24 GB swap file that was not touched. Unlike run r09, whose clone was brought forward to later commits
while it ran, the whole run comes from one commit, the flow to GDS with both ECO rounds, the whole sign-off run and the
own checks. It ended with exit status 0 after 3 h 46 min::

    SIGNOFF OPEN lrx_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder, as in CI. ``record`` passed: all 17 of its
figures lie within 2% of ``runs/signoff.csv``.

Flow
----

The stages ran on 8 threads, and global and detailed routing on 12, under jemalloc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - 158,104 cells (sign-off ``size``: 149,093 logic cells)
   * - Floorplan and placement
     - 13 min
     - 
   * - Clock tree, macro clock hang, repair
     - 6 min
     - 
   * - Global routing and repair
     - 16 min
     - no overflow
   * - Detailed routing
     - 57 min, 44.06 GB peak
     - clean (42.1 GB in run r09)
   * - Fill, extraction, reports, GDS
     - 7 min
     - 
   * - ECO round 1
     - 45 min, detailed routing 41.4 GB peak
     - 3 cells added, 10 resized, 46 nets rerouted, no routing violation; setup +49.5 ps, hold -27.4 ps at FF
   * - ECO round 2
     - 32 min
     - 12 cells added, 18 nets rerouted, no routing violation; setup +49.5 ps, hold +5.2 ps at FF (func) and +5.3 ps
       (shift)
   * - Sign-off run
     - 39 min
     - SIGNOFF OPEN, 27 passed, mutants open
   * - Own checks
     - 6 min
     - all pass

The ECO figures are the flow's own extraction (``6_eco_figures.rpt``, ``6_eco2.rpt``).

Results
-------

Every figure that the two runs share is equal to run r09's, so the flow repeats exactly at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r09
   * - Setup slack at SS (sign-off)
     - +49.5 ps
     - +49.5 ps
   * - Hold slack at FF (sign-off)
     - +5.2 ps
     - +5.2 ps
   * - Power
     - 84.7 mW
     - 84.7 mW
   * - IR drop
     - 1.40%
     - 1.40%
   * - Placed cells, utilization
     - 160,287, 55.5%
     - 160,287, 55.5%
   * - Clock report (SS, FF)
     - insertion 322.1 and 245.2 ps, skew 74.2 and 74.6 ps, every group within 20 ps
     - the same
   * - Hold buffers, SLVT
     - 1.11%, 17.03%
     - 1.11%, 17.03%
   * - Mutants
     - 25 of 30, control 15 of 20
     - 25 of 30, control 15 of 20
   * - Bench, gatesim
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24

The bench of commit e1a432c adds a test of the mean gain of a legacy frame's empty subchannels. With it, sign-off's
``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` were run again on the r11 database in a
clean clone of commit 54bcfff (``--out build/signoff/r11b``): ``SIGNOFF PARTIAL``, with bench 18 of 18, gatesim 24 of
24 on both netlists, coverage 98.58% of lines and 97.10% of branches as before, and mutants 25 of 30 over all modules and 16 of 20 in control logic (mutant
109 caught).

What failed or went unchecked
-----------------------------

- ``mutants`` misses by one: 25 of 30 against 26 (``doc/open_items.rst``).
- Detailed routing peaked at 44.06 GB, 2 GB more than in run r09 with the same database and thread count, and just
  over the 44 GB aimed at. The swap file was not used.
- The bench's twelve runs took 43 s in the whole sign-off run, against the 40 s aimed at.
