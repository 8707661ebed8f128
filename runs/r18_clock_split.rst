r18 release 1.3: the electrical round again, with a clock buffer for the far registers of one leaf net
=======================================================================================================

Run r18 runs the electrical round (``make eco3``) of ``make final`` again on run r17's database, with the repair of
commit 308e3b0 in ``flow/eco_electrical.tcl``, and signs the result off as release 1.3. The RTL, the flow up to the
first ECO round and the thread counts are those of run r17 (commit c699f0c); the round starts from the first ECO
round's routed and extracted database, which run r17 kept as ``6_eco3_pre`` (the second round did not run there, since
the first left no setup or hold miss).

Cause of the slew
-----------------

Run r17's release run read 62.9 ps of clock slew at TT on three registers of ``clknet_leaf_436_core_clk_regs``, against
60, after a round that had routed that net again at double spacing. On the release run's database and its TT
extraction (read in OpenROAD with sign-off's TT libraries and the functional SDC):

.. list-table::
   :header-rows: 1

   * - Load of the leaf net
     - Distance from the leaf buffer
     - Resistance from the buffer (TT extraction)
     - Clock slew at TT
   * - twelve registers of ``u_combiner.u_mmse`` and the tree's load inverter
     - within 4 um
     - 0.11 to 0.41 kOhm
     - 18.8 to 21.5 ps
   * - ``u_combiner.g_unit[1].u_cmul.y_reg[3][0]``, ``u_combiner.u_mmse.res_w[1][2]``, ``res_wide[6][3]``
     - 24 um east
     - 2.9 to 3.1 kOhm
     - 62.5 to 62.9 ps

The net's 4.3 kOhm of wire lies mostly on the way to the far three: its route from the buffer at (207.6, 125.0) climbs
to y = 150.9 um on M3, M5 and M7, runs east on M4 and M6, and comes back south to y = 124 um on M3, M5 and M7
(the DEF's wires), about 75 um for a distance of 24 um. No macro lies between them. Double spacing changes the coupling, not that length or
its layers, which is why it took only 3.7 ps off. The leaf buffer itself drives 18.1 ps.

Repair
------

For each clock net with register clock pins over ``ECO_CLOCK_SLEW_SS`` (63 ps) at SS by the flow's extraction, the
round now adds a buffer of the leaf buffer's cell (``BUFx12f_ASAP7_75t_SL``, the tree's buffer) at the centroid of the
pins over the limit, fed from the leaf buffer's own input net, so that those pins stay one buffer level below the
same branch. It moves them to a new net, legalizes the new buffer alone with every other cell locked, and routes the
feeding net, the old leaf net and the new net again. The same three pins were over (70.5 to 70.8 ps at SS);
``clkbuf_leaf_436_core_clk_regs_far`` went to (231.44, 124.29) and was legalized at (231.39, 124.20), fed from
``clknet_6_57__leaf_core_clk_regs``, driving ``clknet_leaf_436_core_clk_regs_far``.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS
     - Hold at FF
   * - electrical round, run r17 (double spacing)
     - 1 clock net spaced, 1 net rerouted
     - 26.7 min, 42.0 GB, 0 violations
     - +23.0 ps
     - +2.5 ps
   * - electrical round, run r18 (split)
     - 1 buffer added, 3 nets rerouted
     - 26.4 min, 41.9 GB, 0 violations, 0 antenna violations
     - +23.0 ps
     - +3.9 ps (shift +4.6 ps)

Figures are the flow's extraction after the round (``6_eco3.rpt``). The round took about 45 minutes: 4 for the edit
and incremental global routing, 27 for detailed routing, the rest for the report, GDS and the two measurements.
``make final`` from an empty ``build/`` with this round was not run in this session; its stages up to the round are
run r17's, and the round repeats at the pinned thread count.

Own checks
----------

``make own-checks`` on the round's database, beside the first sign-off run below: exit status 0. Insertion 287.1 ps at
SS and 198.4 ps at FF; skew of ``other`` 43.7 and 31.0 ps; macros within -3.1 to +10.6 ps at SS and -6.8 to +13.0 ps
at FF; hold buffers 1.15% (3,375 cells); SLVT 16.50% of 165,461 cells; utilization 56.7%; the eight chains shift;
four-state, the exact units and the CFO precision (12.0 and 28.6 Hz at -18 dB) pass.

Sign-off
--------

``signoff run signoff/lrx_top.toml --release --out build/signoff/release_base`` on the round's database, sources of
commit 308e3b0, from 04:48 to 05:31::

    SIGNOFF FAIL lrx_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` passed every slew and skew item (worst register clock slew at TT 24.4 ps, on
``u_combiner.weight_word[34]``, 0 of 18,551 pins over 60) and failed only its ``pending/*`` item: nothing failed
under the pending row ``lrx_top:clocks`` any more. Every other check passed: setup +23.0 ps at SS, hold +3.9 ps at FF,
gatesim 24 of 24, mutants 27 of 30 and 16 of 20, coverage 98.79% and 96.84%, 153,400 logic cells, IR drop 1.57% and
1.40%, record 18 of 18. The row was removed (commit d93d919) and ``make release`` ran the release run again, then the
views.

``make release`` (sources of commit d93d919, 05:32 to 06:23; the sign-off run took 38 minutes)::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the first run: setup +23.0 ps at SS (``u_combiner.u_mmse.issue_slot[9]`` to
``u_combiner.g_unit[0].u_cmul.y_reg[0][10]``), hold +3.9 ps at FF (``u_combiner.u_mmse.gain_code1[4]`` to the weight
macro's ``wd_in[124]``), worst register clock slew 24.4 ps at TT, 165,451 signal nets with no open, DRC passed (93,985
markers on the 15 rules that stock blocks break, not judged), LVS 7 of 7, power 85.88 mW at TT. The views went into
``build/views/base`` and each was read back (``views read-back: PASS``): the LEF's outline of 270.432 x 194.4 um with
279 signal pins, VDD and VSS, both Liberty views with those pins, both modes' SDC clean with the netlist and SPEF, and
the GDS's top cell at the LEF's outline. Release 1.3 is signed off on this database.
