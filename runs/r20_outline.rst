r20: release 1.4's RTL in a larger outline, dropped for its die area
===================================================================

Run r20 lays out release 1.4's RTL (commit e8a9838, unchanged) again with ``make final`` from an empty ``build/``, in
a clean checkout at commit 1130cae, in a core derived again from run r19's routed area: 269.136 x 192.24 um in place
of 266.112 x 190.08 um (``doc/floorplan.rst``, Outline). Run r19's routed database (release 1.4) was at 57.3%
utilization, outside the specification's 56% +-1. The flow, constraints and thread counts are those of run r19 (8 threads, 12 for global
and detailed routing and the ECO rounds, under jemalloc). The bump feed points of the sign-off configuration were
printed again from this run's floorplan (commit d4d7212).

Flow
----

``make final`` ran from 14:20 to 18:19 and stopped in the electrical round, which had nothing to repair and ended with
an error ("eco_electrical: nothing to repair"). The round now stops without one and make goes on (commit 614b91c);
``make final`` at that commit, in the same checkout, found every stage up to the electrical round done, ran the round's
first step again (nothing to repair), and skipped the hold round (no setup or hold miss), so the database is the
first ECO round's.

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r19
   * - Synthesis to detailed placement
     - about 16 min (synthesis 3.8 min, global placement 8.3 min); 164,689 cells synthesized, the same netlist as r19
     - 20 min
   * - Placed utilization (``make check-floorplan`` on the global-placed database)
     - 54.6% (21,059 um2 of cells and taps), inside the placed window of 53.0 to 56.2%
     -
   * - Clock tree
     - 6.3 min; repair at 50 ps setup margin left setup at +49.5 ps on the placement estimate, 2,840 hold buffers
     - 9 min; +49.4 ps
   * - Global routing
     - 13.5 min; 0 overflow, 21.06% of resources, 1,060,833 um; repair left setup at +23.7 ps on the estimate with
       244 buffers and 2,067 resized cells, and inserted 313 hold buffers
     - 14 min; 0 overflow, 21.51%, 1,057,564 um; +22.7 ps
   * - Detailed routing
     - 42.3 min, 45.4 GB peak, 0 violations
     - 47 min, 45.1 GB, 0 violations
   * - Extraction, before the ECO
     - setup -13.6 ps at SS, hold +3.6 ps at FF
     - -40.9 ps, +0.9 ps
   * - ECO round 1
     - 8 hold buffers added, 12 cells resized (2 Vt swaps for setup), 65 nets; detailed routing about 2 h (below),
       52 violations left; setup +30.0 ps at SS, hold +5.0 ps at FF
     - 21 added, 9 resized; 274 violations left; +17.1 ps, +0.9 ps
   * - ECO round 2
     - not run: no setup or hold miss after the first round
     - not run
   * - Electrical round
     - nothing to repair: no register clock pin over 63 ps at SS by the flow's extraction
     - 2 clock buffers; 0 violations
   * - Hold round
     - not run: no setup or hold miss
     - 11 hold buffers

The figures are the flow's own extraction (``6_eco_figures.rpt``).

Routing violations of the first ECO round
-----------------------------------------

The round's detailed routing stopped on DRT-1231 (a pin without access point) after 24 minutes, routed the five nets
concerned again without their wires (24.5 minutes), and ended with 52 markers of the router's own check. The step of
commit 7a78060 then destroyed the wires of the 31 signal nets that the markers name and routed again, three times
(22.8, 22.3 and 21.1 minutes), and each time the same 52 were left::

    Metal Spacing  M2 34, M1 2, M3 1
    Recheck        M2 6, M3 4, M1 1
    Lef58EolKeepOut M2 3
    Lef58CutSpacingTable V5 1

31 of them name a supply rail, and most of the signal nets named are upper levels of the clock trees
(``clknet_0_reg_clk``, ``clknet_0_core_clk``, ``u_fft.datapath_clk`` and the ``delaynet`` nets of ``core_clk``), which
carry the tree's non-default rule. Sign-off's ``routing`` check passed on the database, with the note "nets with a
non-default rule were held to the LEF's spacing, not to that rule's", and its ``drc`` check passed (no judged marker,
95,271 in the rules that stock blocks break). The cause in the router was not found. The repeats cost 66 minutes for no
change. The loop now ends when a repeat leaves the same markers on the same nets (commit 82f46ce).

Sign-off
--------

A partial run with ``--record`` (``--only lock,bench,size,placement,slack,power,routing,exceptions,constrained,record``,
18:08 to 18:34, sources of commit d4d7212) on the first round's database renewed ``runs/signoff.csv`` for the new
outline (commit d7caabf). ``make signoff`` then ran in the same checkout at that commit (18:34 to 19:12, about 30 minutes of it the
sign-off run), found the flow done and ended::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 53751 (at most 52600)
    SIGNOFF FAIL lrx_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The specification bounds the die at 52,600 um2, and the outline's die of 273.456 x 196.56 um is 53,751 um2. Every other
check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - r20
     - r19 (release 1.4)
   * - ``slack``
     - setup +30.0 ps at SS, hold +5.0 ps at FF, both modes
     - +18.1 ps, +5.4 ps
   * - ``clocks``
     - worst register clock slew 55.7 ps (limit 60), skew 49.3 ps
     - 28.2 ps
   * - ``placement``
     - utilization 55.94%, core 269.136 x 192.24 um
     - 57.25%, 266.112 x 190.08 um
   * - ``power``, ``ir``
     - 86.64 mW; static drop 2.02%
     - 86.31 mW; 1.40%
   * - ``bench``, ``gatesim``, ``mutants``, ``coverage``
     - 18 of 18 (runs 90 s), 24 of 24, 27 of 30 and 16 of 20, 98.44% and 96.65%
     - the same (runs 93 s)
   * - ``routing``, ``drc``, ``lvs``
     - pass (52 router markers held to the LEF's spacing, above); no judged DRC marker; 7 of 7
     - pass; no judged marker; 7 of 7
   * - ``goals``
     - **fail**: die 53,751 um2 against at most 52,600
     - pass (52,572 um2)

The own checks after it: ``make clock-report`` PASS (insertion 300.2 ps at SS and 216.8 ps at FF, skew of ``other``
53.3 and 48.2 ps), ``make cell-report`` PASS (hold buffers 1.07%, SLVT 15.99%), ``make check-routed`` PASS ("routed
utilization 55.9% (21760 um2 cells and taps, 7181 um2 macros, core 269.14 x 192.24 um, die 273.46 x 196.56 um)"),
``make scan-sim`` PASS (8 chains, 3,602 shift cycles), ``make fourstate`` and ``make exact`` PASS (six units), ``make
precision`` PASS (12.0 Hz RMS and 28.6 Hz worst at -18 dB). ``make views`` built the views from the same database, and each read back.

Result
------

Utilization met the target in this outline, and the die area did not. The outline was dropped, and release 1.4 stays
run r19's database in the outline of 266.112 x 190.08 um (``flow/config.mk`` and the feed points were set back to it).
Within the die of 270.432 x 194.4 um the core can still grow by narrowing the west and east margins from 2.16 to
0.432 um, to 269.568 x 190.08 um (``doc/floorplan.rst``). The electrical round's change (commit 614b91c) stays: with
nothing to repair, the round now stops and make goes on.
