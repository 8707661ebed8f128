r19 release 1.4: the HT LDPC symbol count and HT space-time streams, laid out from an empty build
=================================================================================================

Run r19 builds release 1.4 with ``make final`` from an empty ``build/`` on a new machine, in a clean checkout at
commit e8a9838, and signs it off. Its RTL repairs two defects seen at the ports. The flow, constraints and thread
counts are those of release 1.3 (8 threads, 12 for global and detailed routing and the ECO rounds, under jemalloc),
with one change to the ECO's routing made while the run was in its first ECO round (below).

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Defect at the ports
     - Cause
     - Repair
     - Bench frames that fail before and pass after
   * - An HT short-GI frame coded with LDPC lost the symbol (two with STBC) that LDPC encoding adds, for example HT
       20 MCS 4 with LENGTH 154: 8 symbols sent, 9 on the air
     - the count stopped at ``m_STBC ceil((8 LENGTH + 16) / (m_STBC N_DBPS))``
     - a third divider job gives the codeword count ``ceil(N_pld / (1944 R))``, and ``lrx_ldpc_symbols`` adds
       ``m_STBC`` by IEEE 802.11-2016, 19.3.11.7.5 (Table 19-16, Equation 19-39), about 30 cycles later
     - ``cfo`` (run ``short_gi_ldpc``: 9 and 6 symbols where 8 and 4 were sent, and an HT 40 MCS 7 frame that keeps
       its 2)
   * - HT MCS 8 to 15 with STBC was taken as a supported two-stream frame: report format 1, a wake request and bins
       windowed for two HT-LTFs of the four
     - only MCS above 15 and extension streams made an HT frame unsupported
     - an HT frame is beyond the block when ``N_SS + STBC`` exceeds two
     - ``formats`` (run ``formats_stbc``: HT 20 MCS 13 with STBC 1 and HT 40 MCS 10 with STBC 2, each followed
       14 us later by a good frame)

On the RTL of commit f1bc30e the bench failed exactly on those frames ("frame 8: 8 symbols, expected 9", "frame 9: 4
symbols, expected 6", "frame 11: format 1, expected 3", "unexpected wake request"), and on commit e8a9838 it passes 18
of 18. ``make exact`` holds ``lrx_ldpc_symbols`` against the model's count on 292,608 frames (``doc/checks.rst``).
The first mutant run on the new RTL left control mutant 93 in the new unit, which the HT 40 MCS 7 frame, added then,
catches. The bench, cases and documents changed after commit e8a9838 without an RTL change.

Flow
----

``make final`` ran from 08:51 to 12:20, 3 h 29 min, and ``make eco4``, the hold round added while it ran (below),
from 12:24 to 13:11, 47 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r17 (release 1.3)
   * - Synthesis to detailed placement
     - 20 min; 164,701 cells synthesized
     - 21 min; 162,573 cells
   * - Clock tree
     - 9 min; repair at 50 ps setup margin left setup at +49.4 ps and hold at -8.1 ps (under its 10 ps margin, at
       ``u_fft.u_delay64`` write data) on the placement estimate
     - 9 min; +50.0 ps and +10.0 ps
   * - Global routing
     - 14 min; 0 overflow, 21.51% of resources, 1,057,564 um; repair left setup at +22.7 ps on the estimate (534
       endpoints under the 50 ps margin) with 219 buffers and 1,787 resized cells, and inserted 194 hold buffers
     - 15 min; 0 overflow, 20.99%, 1,034,636 um; +43.8 ps
   * - Detailed routing
     - 47 min, 45.1 GB peak, 0 violations
     - 51 min, 44.6 GB
   * - Extraction, before the ECO
     - setup -40.9 ps at SS on one endpoint (``u_combiner.g_unit[1].u_cmul.y_reg[0][5]``), hold +0.9 ps at FF
     - +24.2 ps, +4.1 ps
   * - ECO round 1
     - 21 cells added, 9 resized, 1 moved, 81 nets; detailed routing 38 min (DRT-1231 on 5 nets, routed again
       without their wires), 274 violations left; setup +17.1 ps, hold +0.9 ps at FF
     - 11 added, 10 resized; 0 violations; +23.2 ps, +1.3 ps
   * - ECO round 2
     - not run: no setup or hold miss after the first round
     - not run
   * - Electrical round
     - 2 clock buffers for 3 register clock pins over 63 ps at SS on two leaf nets, 6 nets; detailed routing 30.1
       min, 0 violations; setup +18.1 ps, hold -1.2 ps at FF
     - 1 buffer, 3 nets (run r18); +23.0 ps, +3.9 ps
   * - Hold round (new)
     - 11 hold buffers, 22 nets; detailed routing 30.3 min, 40.8 GB, 0 violations; setup +18.1 ps, hold +5.4 ps at FF
     -

The figures are the flow's own extraction (``6_eco_figures.rpt``).

Routing violations of the first ECO round
-----------------------------------------

The first round's detailed routing stopped on DRT-1231 (a pin without access point) after 12 minutes, and the round
routed the five nets concerned again without their wires, as it does. The second attempt then kept 274 violations
from its third iteration to its eighth, shorts and spacing on M2 to M7 between 175 signal nets, most of them far from
the 81 nets that the round changed. The round went on with them and wrote them into the database. ``flow/eco.tcl``
now takes every signal net that a marker of the router's report names, destroys its wires and routes again, up to
three times (commit 7a78060). The electrical round, which routes with the same script, took that change before its
detailed routing started, so the first round's violations were repaired there.

The electrical round's routing reached 60 violations after its first iteration and 0 after its sixth, so the new
step did not act in this run; the first round's 274 markers were not among those left.

Electrical round and hold round
-------------------------------

The electrical round found three register clock pins over 63 ps at SS by the flow's extraction:
``u_combiner.u_mmse.l1_h[1][13]`` and ``l1_h[5][13]`` (69.3 and 69.4 ps) on ``clknet_leaf_549_core_clk_regs``, and
``u_combiner.u_mmse.res_wide[6][9]`` (70.4 ps) on ``clknet_leaf_447_core_clk_regs``. It gave each group a buffer of the
tree's cell at its centroid (``clkbuf_leaf_549_core_clk_regs_far`` at (232.63, 77.22) um and
``clkbuf_leaf_447_core_clk_regs_far`` at (234.14, 123.39) um). The moved clock pins left two scan paths into their
neighbours under hold at FF, ``u_combiner.u_chanest.est_wdata[91]`` to the SI pin of ``u_combiner.u_mmse.res_w[2][3]``
at -1.21 ps and one into ``res_wide[3][11]`` at -0.21 ps. Sign-off's own extraction read the same -1.21 ps in both
modes (the record run below). ``make eco4`` (commit ef5b44e) is a round of ``flow/eco.tcl`` from the electrical
round's database, run only when that round's figures show a setup or hold miss, and now the last step of ``make
final``. It added 11 hold buffers with the ECO's 5 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Setup at SS
     - Hold at FF
     - Shift mode hold at FF
   * - after detailed routing
     - -40.9 ps
     - +0.9 ps
     - +0.9 ps
   * - after ECO round 1
     - +17.1 ps
     - +0.9 ps
     - +0.9 ps
   * - after the electrical round
     - +18.1 ps
     - -1.2 ps
     - -1.2 ps
   * - after the hold round
     - +18.1 ps
     - +5.4 ps
     - +5.4 ps

Sign-off
--------

A partial run with ``--record`` (``--only lock,bench,size,placement,slack,power,routing,exceptions,constrained,record``,
sources of commit ef5b44e, 12:25 to 12:57 beside the hold round) on the electrical round's database renewed
``runs/signoff.csv``, since the wire length had moved by 2.4% (796,259 um against 777,547), beyond the record's 2%.
Its ``slack`` check failed hold at FF by 1.21 ps on the SI pin of ``u_combiner.u_mmse.res_w[2][3]`` in both modes,
the miss that the hold round mends.

``make signoff`` then ran in the same checkout at commit bbcf0e7. ``make final`` found every stage done (only the GDS
merge ran again, from the same DEF), and the whole sign-off run went from 13:16 to 13:55::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 42 of 42: setup +18.1 ps at SS (``u_combiner.u_mmse.fine_shift[0]`` to ``res_w[4][2]``), hold +5.4 ps at FF,
       over both modes and all three corners
   * - ``clocks``
     - 28 of 28: worst register clock slew 28.2 ps at TT, 0 of 18,780 pins over 60; port registers within their skew
   * - ``bench``, ``gatesim``
     - 18 of 18 (runs 93 s); 24 of 24
   * - ``coverage``, ``mutants``
     - 98.44% of lines and 96.65% of branches; 27 of 30 and 16 of 20 in control, survivors 10, 16, 26, 95, 98, 105 and
       108
   * - ``equiv``, ``rtl``
     - 6 of 6; 7 of 7, with 18,883 of 19,286 register next states proved against the RTL
   * - ``size``
     - 155,271 logic cells (164,689 synthesized)
   * - ``drc``, ``lvs``, ``routing``, ``electrical``
     - pass (no judged DRC marker; no open or short among 167,655 signal nets; 0 rule violations; no slew or
       capacitance over the limits)
   * - ``power``, ``ir``
     - 86.31 mW at TT; static drop 1.40% on VDD, 1.32% on VSS
   * - ``record``
     - 18 of 18 against the partial record above

The own checks that ``make signoff`` runs after it (``make own-checks``, 13:55 to 14:01, with ``-k`` so that every check runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - PASS: insertion 284.8 ps at SS and 203.8 ps at FF, skew of ``other`` 39.0 and 34.6 ps, every group within
       16.7 ps of its target
   * - ``make cell-report``
     - PASS: hold buffers 1.12% of standard-cell area (3,325 cells), SLVT 15.75% of 167,658 cells
   * - ``make check-routed``
     - **FAIL**: "routed utilization 57.3% (21778 um2 cells and taps, 7181 um2 macros, core 266.11 x 190.08 um, die
       270.43 x 194.40 um); target 56% +-1"; the other 15 items pass
   * - ``make scan-sim``
     - PASS: 8 chains, 3,602 shift cycles
   * - ``make fourstate``, ``make exact``
     - PASS; every unit exact (FFT, NCO, detector, L-LTF sums, the combiner's multiplier and the LDPC extra symbol)
   * - ``make precision``
     - PASS: 12.0 Hz RMS and 28.6 Hz worst at -18 dB, 5.2 and 15.0 Hz at 0 dB

So ``make signoff`` exited with status 2 after 46 minutes, and release 1.4 is not signed off as the requirements define it: the sign-off
run passes, and one of the project's own checks does not. ``signoff/pending`` lists the miss as ``utilization``
(``doc/open_items.rst``). ``make views`` built the hand-off views from the same database beside the sign-off run
(13:18 to 13:32), and each was read back (``views read-back: PASS``). Not run: ``make release`` (a ``--release``
run). ``make bench-cmuls1`` passed on the sources of commit 3b320de after the run (``formats`` and ``escalate``, 432
cycles to the wake decision).
