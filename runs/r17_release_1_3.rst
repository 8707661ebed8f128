r17 release 1.3: the fine CFO estimate in the RTL and nine repairs, laid out in one run
=====================================================================================

Run r17 builds release 1.3 with ``make final`` from an empty ``build/`` on a new machine, at commit c699f0c. Its RTL
holds the fine CFO estimate's 15-bit cross-product operands, which release 1.2 put in by ECO, and the repairs of nine
defects seen at the ports. The flow, constraints and thread counts are those of release 1.1 (8 threads, 12 for global
and detailed routing and the ECO, under jemalloc).

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Defect at the ports
     - Cause
     - Repair
     - Bench run that failed before and passes after
   * - A failed or unsupported HT or VHT frame was detected again on its own HT-STF or VHT-STF and gave a second report
     - the block listened again one cycle after the decision not to go on
     - after any end of a frame whose L-SIG passed, the block waits for the end that L-SIG gives (frame state 9)
     - ``formats``, ``sigerr`` (one report for each frame whose L-SIG passed)
   * - ``COMB_CMULS`` 1: every legacy frame aborted by the ring overflow
     - a legacy frame's weights started at the decision
     - they start when L-SIG passes; a legacy frame keeps at most 613 samples of the 1,000
     - ``formats`` at ``COMB_CMULS`` 1 (``make bench-cmuls1``)
   * - ``COMB_CMULS`` 1: the wake request up to 686 cycles after the last SIG2 sample
     - the combiner held every beat for a cycle, signal beats too
     - only LTF and data beats are held; worst 432 cycles
     - ``escalate`` at ``COMB_CMULS`` 1
   * - A frame lost as backpressure when chain B opened within a few cycles of the first LTF window
     - chain B's ring distance read the index an earlier live frame had left
     - chain B's index and tests wait for its first word of the wake
     - ``wake`` (acknowledge stepped over the liveness check)
   * - L-SIG lost at -18 dB and below
     - fixed rounding of the signal-field operands; weights from a noise sum near zero
     - operands shifted to each frame's L-LTF level; a noise floor of 64 in the weights
     - ``levels`` (VHT 80 at -18 and -20 dB), ``make exact`` (snr)
   * - An HT NDP got one data symbol
     - the symbol count started at 1
     - zero symbols give no beat
     - ``formats``
   * - Short-GI data symbols windowed at the start of their guard interval
     - the 32-sample back-off of long GI
     - 16 samples from the first LTF on
     - ``cfo`` (five short-GI frames with bins checked)
   * - The held beats of an aborted symbol ran into the next frame
     - no end of the symbol in flight
     - one end-marker beat with ``dm_last`` after the held beats
     - ``backpressure``, ``stall`` (demapper framing)
   * - An HT short-GI frame of 9, 19, 29 ... symbols got one more
     - the count came from the L-SIG duration
     - the count comes from HT-SIG's LENGTH, MCS and STBC
     - ``sigerr``

Each bench check failed on the RTL of commit cb75a37 and passed on commit c699f0c, run by the quick Verilator build
that ``model/long_frame.py`` uses; the twelve runs, ``make exact`` and ``make fourstate`` passed on the merged RTL
before the run started. The bench, cases and documents changed after commit c699f0c without an RTL change: the
restored one-report check, frames for four mutant survivors (``doc/open_items.rst``), a unit check of ``lrx_cmul``
and the figure lines in sign-off's form.

Flow
----

``make final`` ran from 22:51 to 01:30, 2 h 39 min (run r15: 3 h 11 min for release 1.1, whose ECO took two rounds).

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r15 (release 1.1)
   * - Synthesis to detailed placement
     - 21 min; 162,573 cells synthesized (158,104 in run r12)
     - 19 min
   * - Clock tree
     - 9 min; repair at 50 ps setup margin left setup at +50.0 ps and hold at +10.0 ps on the placement estimate,
       1,924 hold buffers
     - 6 min
   * - Global routing
     - 15 min; 0 overflow, 20.99% of resources, 1,034,636 um; repair left setup at +43.8 ps on the estimate (81
       endpoints under the 50 ps margin) with 367 buffers and 1,043 resized cells, and inserted 357 hold buffers
     - 13 min
   * - Detailed routing
     - 51 min, 44.6 GB peak, 0 violations after seven iterations (36,401 after the first)
     - 46 min, 43.0 GB
   * - Extraction, before the ECO
     - setup +24.2 ps at SS, hold +4.1 ps at FF
     -
   * - ECO round 1
     - 11 cells added, 10 resized, 1 moved, 63 nets; detailed routing 29.4 min, 42.0 GB, 0 violations; setup +23.2 ps,
       hold +1.3 ps at FF
     - 3 added, 10 resized; hold -27.4 ps
   * - ECO round 2
     - not run: no setup or hold miss after the first round
     - 12 cells added; hold +5.2 ps

The figures are the flow's own extraction (``6_eco_figures.rpt``). The shift mode met setup by +2,851.2 ps and hold by
+1.3 ps at FF after the ECO.

First sign-off run
------------------

``signoff run signoff/lrx_top.toml --record --out build/signoff/lrx_top`` ran from 01:30 to 02:12 on the sources of
commit 56676ef, beside ``make own-checks`` (exit status 0, 9 minutes), and renewed ``runs/signoff.csv``::

    SIGNOFF FAIL lrx_top (not signed off): 26 passed; failed: gatesim, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 42 of 42: setup +23.2 ps at SS, hold +1.3 ps at FF, over both modes and all three corners
   * - ``clocks``
     - 26 of 28: ``slew/func/TT`` and ``slew/shift/TT`` 66.6 ps (at most 60) at
       ``u_combiner.u_mmse.res_wide[6][3]``, 3 of 18,551 register clock pins over, all on
       ``clknet_leaf_436_core_clk_regs`` (70.5 to 70.8 ps at SS by the flow's extraction)
   * - ``gatesim``
     - 23 of 24: ``final/test=wake`` fails from every start, "3 of the 3 frames with a set acknowledge time lost the
       wake before their first beat"; the synthesized netlist and the RTL pass it
   * - ``bench``, ``coverage``, ``mutants``
     - 18 of 18 (runs 92 s); 98.79% of lines and 96.84% of branches; 27 of 30 and 16 of 20 in control
   * - ``equiv``, ``rtl``
     - 6 of 6; 7 of 7, with 398 of 57,886 compare points on random cycles
   * - ``size``
     - 153,400 logic cells (162,561 synthesized)
   * - ``drc``, ``lvs``, ``routing``, ``electrical``
     - pass (no judged DRC marker on 112 of 560 windows; no open or short among 165,452 nets; 0 rule violations; no
       slew or capacitance over the limits)
   * - ``power``, ``ir``
     - 85.87 mW at TT; static drop 1.57% on VDD, 1.40% on VSS

The clock slew repeats what release 1.2's sixth ECO round met (review row R34): the flow's repairs met every slew limit
that it checks (0 pins over in its own measurement), while sign-off holds register clock pins to 60 ps at TT, and this
leaf net's far registers came out above that. The electrical round of release 1.2 (``flow/eco_electrical.tcl``) is now a stage of the
base flow (``make eco3``).

Electrical round and the bench's acknowledge steps
--------------------------------------------------

``make eco3`` (commit c1afd75) ran ``flow/eco_electrical.tcl`` on the routed database without ``ECO_PREFIX``, so only
its clock part acted. Three register clock pins exceeded 63 ps at SS by the flow's extraction, all on
``clknet_leaf_436_core_clk_regs`` (``u_combiner.g_unit[1].u_cmul.y_reg[3][0]`` 70.5 ps, ``u_combiner.u_mmse.res_w[1][2]``
and ``res_wide[6][3]`` 70.8 ps), and that net was routed again at double spacing at the layers' own width. A first
start of the round's detailed routing, held stopped beside the sign-off run, ended on a hangup and was started again
from its saved database after the sign-off run.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS
     - Hold at FF
   * - ECO round 1 (``make eco``)
     - 11 added, 10 resized, 1 moved, 63 nets
     - 29.4 min, 42.0 GB, 0 violations
     - +23.2 ps
     - +1.3 ps
   * - electrical round (``make eco3``)
     - 1 clock net spaced, 1 net rerouted
     - 26.7 min, 42.0 GB, 0 violations
     - +23.0 ps
     - +2.5 ps

The round took 42 minutes, so ``make final`` now takes about 3 h 26 min from an empty ``build/``.

The gate-level ``wake`` failure was the bench's own race (commit 42b5647). The RF controller model raised
``rf_wake_ack`` on the ``core_clk`` edge that samples it, and Verilator runs that nonblocking assignment in an initial
block as a blocking one, so the RTL's input register took it on that edge and the netlist's, clocked through the tree,
on the next. A probe on both builds measured the acknowledge seen one cycle later on the netlist for every frame, and
one liveness check one cycle later as well; no frame was aborted on either. Two more frames, with the acknowledge 13
cycles before and after the boundary, make the straddle check hold on both, and it still fails with all five steps
moved 60 cycles to either side. The three boundary frames and their samples are unchanged.

Release run
-----------

``signoff run signoff/lrx_top.toml --release --out build/signoff/release_base`` ran on the electrical round's database
from 02:48 to 03:27 on the sources of commit f3056f0, beside ``make own-checks`` (exit status 0 again; insertion
287.1 ps at SS and 198.4 ps at FF, skew of ``other`` 43.6 and 31.0 ps, every group within 13.5 ps)::

    SIGNOFF FAIL lrx_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``gatesim`` passed 24 of 24 with the bench of commit 42b5647. ``clocks`` failed on the same three registers at 62.9 ps
at TT (66.6 ps before the round), so release 1.3 is not signed off, and ``signoff/pending`` lists the item as
``lrx_top:clocks`` (``doc/open_items.rst``). Not done in this run for want of time: another electrical round on the
leaf net's drive, the sign-off after it, and the views of release 1.3. Run r18 (``r18_clock_split.rst``) did those on
this run's database.
