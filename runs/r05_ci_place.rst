r05: make ci-place with the flow's own settings, placed timing of commit 769db7f
================================================================================

The RTL of commit 769db7f (exported with ``git archive``), which holds the pipelined MMSE weights, the twiddle
multiplier changes and the narrowed combiner, was built from a clean folder with the flow of commit 3e40444 (ABC's area
script, LVT, RVT and SLVT, outline 272.16 x 194.4 um): ``make ci-place``, ``make signoff-early``'s command on the
global-placed database, ``make place`` and ``make timing-report``.

Tool lines::

    Chip area for module '\lrx_top': 26087.154300            (synthesis, 159,895 cells)
    scan swap: 18243 flops to SDFH, 24 to SDFL
    [INFO GPL-0042] Number of overflowed tiles: 1445 (0.86%)
    FLOW CHECKS PASSED                                        (functional and shift SDC)
    ok: placed utilization 52.3% (20493 um2 cells and taps, 7181 um2 macros); routed target 56% +-1, placed window 50.6 to 53.1%
    FLOORPLAN CHECK PASSED
    PASS  lock, placement, constrained, exceptions, sdc       (early sign-off, verdict SIGNOFF PARTIAL)
    worst slack max -99.3
    Failing max paths at slow: 12 endpoints, TNS -0.1 ns, WNS -15.6 ps, not counting scan_en
    Failing max paths at slow from scan_en: 7465 endpoints, TNS -125.0 ns, WNS -99.3 ps
    Failing min paths at fast: 106 endpoints, TNS -0.5 ns, WNS -10.7 ps, not counting scan_en

``make ci-place`` passes on a clean build with the committed settings. The synthesized area grew by 5% over r03, but
the placed cells and taps by only 2%, and the placed utilization stays inside the window.

The RTL changes closed the functional paths of r03. Twelve endpoints still fail: six in the FFT's position counters,
reached from ``core_rst_n`` through the test-mode bypass of ``lrx_reset_sync`` (-15.6 ps), a path that only the flow
times (r03), and six in the escalation unit (the worst into its settle counter, -10.0 ps). The worst slack that the tool reports,
-99.3 ps, is on scan-enable pins fed from ``scan_en``, which the flow's SDC times at 450 ps against ``core_clk``. Hold at
FF fails on 106 macro inputs by up to 10.7 ps, before the macro clocks move and before hold repair. SLVT rose to 16.3%
of 157,191 cells (RVT 67.0%, LVT 16.8%), within the 25% allowed. The picture ``doc/images/lrx_top_placed.png`` is from
this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (f95809a)
     - r05 (769db7f)
   * - synthesized cells, area (um2)
     - 147,447, 24,789
     - 159,895, 26,087
   * - placed cells and taps (um2), utilization
     - 20,093, 49.3% (larger core)
     - 20,493, 52.3%
   * - setup WNS, TNS at SS, functional
     - -191.3 ps, -84.0 ns
     - -15.6 ps, -0.1 ns
   * - from ``scan_en``
     - -121.6 ps, -240.9 ns
     - -99.3 ps, -125.0 ns
   * - hold WNS at FF
     - -9.9 ps
     - -10.7 ps
   * - SLVT share
     - 5.4%
     - 16.3%
   * - placer's overflowed tiles
     - 0.83%
     - 0.86%

Not done here: the clock tree, routing and hold repair, so there is no DRC and the overflow is the placer's estimate.
The ``scan_en`` and reset-bypass paths are left under the flow's constraints as they stand.
