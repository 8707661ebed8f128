r07 ECO: repair on the routed database
======================================

Run r07 missed sign-off by 40.8 ps of setup at SS on 21 endpoints, by 13.7 ps of shift-mode hold at FF on the
``adc_b_data`` inputs, and on 49 slew pins at SS. We wrote the ECO stage (``flow/eco.tcl``, run by ``make eco`` at the
end of ``make final``) and ran it on a copy of r07's final files in the variant ``r07eco``, on 4 threads. It reads the
variant's ``6_final.spef`` for each corner with ``read_spef -corner``, then the functional SDC with the shift mode's
minimum delays (``flow/shift_hold.tcl``). The ECO then runs ``repair_design`` and ``repair_timing -setup`` and ``-hold``,
legalizes with every unchanged cell locked, and routes the changed nets in incremental global routing.
Detailed routing, fill and the new extraction were not run (see below).

Before the ECO
--------------

The stage's own figures on r07's database agree with sign-off's, except for shift-mode hold at SS (-8.5 ps against
sign-off's -8.7 ps). Sign-off extracts again with its own via resistances, whereas we read the flow's SPEF.

Repair
------

Tool lines from ``6_eco.log`` of ``r07eco``::

    [INFO RSZ-0034] Found 106 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 43 instances.
    [INFO RSZ-0038] Inserted 60 buffers in 73 nets.
    [INFO RSZ-0094] Found 74 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -40.762 |    -5337.0 |     -200.0 |     74 | u_combiner.g_unit\[0\].u_cmul.y_reg\[0\]\[9\]$_DFF_P_/D
        final |       0 |      42 |        0 |      4 |     2 |    +0.0% |   20.919 |    -5154.4 |        0.0 |      0 | u_combiner.u_mmse.res_w\[0\]\[42\]$_SDFFCE_PN1P_/D
    [INFO RSZ-0051] Resized 42 instances: 5 up, 0 up match, 0 down, 37 VT
    [INFO RSZ-0049] Cloned 4 instances.
    [INFO RSZ-0046] Found 198 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 223 hold buffers.
    eco: 287 cells added, 83 resized, 13 moved, 0 removed, 776 nets to reroute

The slew repair counts pins against the limit less the 20% ``SLEW_MARGIN``, so it found 106. Setup repair brought
the worst endpoint from -40.8 to +20.9 ps, past the 20 ps ``SETUP_SLACK_MARGIN``, mostly by Vt swaps. ``RSZ-0075``
(makeBufferedNet failed) came up twice on the placer buffer ``place13863``. The legalizer moved 370 cells, by 10.5 um
at most. Only 13 of them were cells that were there before, all of them resized ones. Two runs of ``make eco
ECO_STOP=route`` gave the same change list and a byte-identical ``6_eco_placed.odb``.

Figures
-------

Setup is WNS and TNS. Hold is over all endpoints, where the shift budgets on the sample ports bind. Slew is the count of
pins over 0.32 ns with the worst slew. "After repair" is read in the ECO session before legalization, when the new
nets have no wires and the changed nets are read on the old SPEF, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - State (r07eco)
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew over limit
   * - Before
     - func with shift budgets
     - SS
     - -40.8 ps
     - -0.204 ns
     - -8.5 ps
     - 49 (390.15 ps)
   * - Before
     - func with shift budgets
     - FF
     - 219.6 ps
     - 0
     - -13.7 ps
     - 3 (320.75 ps)
   * - Before
     - shift
     - SS
     - 2877.0 ps
     - 0
     - -8.5 ps
     - 49 (390.15 ps)
   * - Before
     - shift
     - FF
     - 2919.6 ps
     - 0
     - -13.7 ps
     - 3 (320.75 ps)
   * - After repair, estimate
     - func with shift budgets
     - SS
     - 20.9 ps
     - 0
     - 20.0 ps
     - 3 (321.50 ps)
   * - After repair, estimate
     - func with shift budgets
     - FF
     - 216.9 ps
     - 0
     - 10.0 ps
     - 0
   * - After routing
     - both
     - SS, FF
     - not run
     - not run
     - not run
     - not run

The three pins over the limit after repair, by 1.5 ps, are the input of the new buffer ``wire19313`` and two loads
of the same net (``_285756_/A3``, ``_285730_/B``). They have to be read again on the new extraction.

Run time and memory
-------------------

Times and resident memory are from the ``eco step`` lines of the second run (``6_eco.log``), on 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Memory (GB)
   * - Libraries and database
     - 0.6
     - 1.1
   * - SPEF for both corners
     - 2.9
     - 2.1
   * - SDC and shift budgets (mean clock arrivals)
     - 3.6
     - 3.7
   * - Fillers out, state of cells and nets
     - 0.3
     - 4.2
   * - ``global_route -start_incremental``
     - 0.3
     - 4.9
   * - ``repair_design``
     - 1.6
     - 5.0
   * - ``repair_timing -setup``
     - 2.6
     - 5.1
   * - ``repair_timing -hold``
     - 0.6
     - 5.1
   * - ``detailed_placement`` with unchanged cells locked
     - 0.3
     - 5.2
   * - Wires destroyed, ``global_route -end_incremental``
     - 0.3
     - 5.3
   * - Shift-mode figures before the ECO (own session, load and figures)
     - 5.1
     - 3.5

Extraction and GDS steps
------------------------

We ran the recipe's last steps, from ``do-6_report`` on, by hand in a scratch variant (``r07ecotail``) on r07's
unchanged database, to check them and to time them on 4 threads. ``do-6_report`` took 19.8 minutes at 5.2 GB and
``do-gds`` 0.8 minutes at 1.1 GB. Each measuring session (``flow/eco_report.tcl``) took 6 to 7 minutes at 3.7 GB.
On the new SPEF both modes read as before the ECO at both corners (setup -40.8 ps, TNS -0.204 ns, hold -8.5 and
-13.7 ps, 49 and 3 slew pins), so the stage's extraction and the SPEF it starts from agree.

What was not run
----------------

- Detailed routing. One attempt (``6_eco_from_route.log``) was stopped after 13 minutes, still in pin access at 20,000
  of about 95,000 instance groups, so that it would not run into r08's detailed routing. r07's own pin access took
  10 minutes on 12 threads (``5_2_route.log``), so on 4 threads we expect 35 to 45 minutes of pin access before the
  routing iterations. Its memory was 2.2 GB at that point. The DRT-1231 retry has therefore never been triggered.
- The antenna check, fill and ``global_connect`` after routing, the recipe's extraction and GDS on the ECO's own
  database, and the figures after the ECO in both modes. The table's last row stays empty until then.
- ``make final`` as a whole on a variant with the full flow behind it, and sign-off on the ECO's database. The rule
  that keeps a second ``make final`` from running the ECO again was checked on empty marker files only.

The run goes on from the kept database with ``make eco FLOW_VARIANT=r07eco ECO_START=route``.
