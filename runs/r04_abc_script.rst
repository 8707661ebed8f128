r04: ABC's speed script against the area script, judged by placed timing
========================================================================

The flow sets ``ABC_AREA=1`` because the area script had synthesized the same area as the speed script in less time.
Its mapping (``map`` after ``dch``) is delay-driven, while the speed script maps with ``&nf`` between rounds of
restructuring, so the choice was judged again by placed timing. This run repeated r03 with one setting changed,
``ABC_AREA=0``: the same RTL of commit f95809a and the same SDC (both exported into the build folder), the same Vt
list (LVT, RVT, SLVT). It was the first run in the outline of commit 7963f09 (272.16 x 194.4 um), which is 4% smaller
than r03's. That shortens wires by about 2%, a few picoseconds on these paths, far less than the difference found.

Tool lines::

    Chip area for module '\lrx_top': 24992.881560            (synthesis, 143,452 cells, 10.7 minutes against 8.1)
    FLOW CHECKS PASSED                                        (functional and shift SDC)
    ok: placed utilization 52.4% (20525 um2 cells and taps, 7181 um2 macros); routed target 56% +-1, placed window 50.6 to 53.1%
    FLOORPLAN CHECK PASSED
    SIGNOFF PARTIAL lrx_top (not signed off): 5 passed; ...   (lock, placement, exceptions, constrained, sdc)
    worst slack max -362.0
    Failing max paths at slow: 2937 endpoints, TNS -340.8 ns, WNS -362.0 ps, not counting scan_en
    Failing max paths at slow from scan_en: 8722 endpoints, TNS -179.9 ns, WNS -87.7 ps
    Failing min paths at fast: 154 endpoints, TNS -0.6 ns, WNS -10.2 ps, not counting scan_en

The speed script lost in every unit but the Viterbi decoder, by 75 to 250 ps, and its functional TNS is four times the
area script's. We keep ``ABC_AREA=1``. The Vt list stays as it is: SLVT is 5.4% of the cells with the area script,
far below the 25% allowed. Whether more of the RVT logic (72% of the cells) should move to a faster flavor is left for
a run that changes the list alone.

.. list-table:: Functional setup WNS by end unit at SS (ps)
   :header-rows: 1

   * - Unit
     - Area script (r03)
     - Speed script (r04)
   * - ``u_combiner``
     - -191.3
     - -287.7
   * - ``u_fft``
     - -116.4
     - -362.0
   * - ``u_snr``
     - -118.0
     - -322.7
   * - ``u_cordic``
     - -85.2
     - -300.2
   * - ``u_detector``
     - -33.5
     - -265.5
   * - ``u_sig_demod``
     - -39.4
     - -216.9
   * - ``u_escalation``
     - -30.1
     - -213.6
   * - ``u_replay``
     - -87.3
     - -211.2
   * - ``u_nco``
     - -58.4
     - -150.7
   * - ``u_dm_out``
     - met
     - -76.6
   * - ``u_viterbi``
     - -27.1
     - -25.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Area script (r03)
     - Speed script (r04)
   * - synthesized cells, area (um2)
     - 147,447, 24,789
     - 143,452, 24,993
   * - placed cells, cells and taps (um2)
     - 156,181, 20,093
     - 155,388, 20,525
   * - setup WNS, TNS at SS, functional
     - -191.3 ps, -84.0 ns (1,686 endpoints)
     - -362.0 ps, -340.8 ns (2,937 endpoints)
   * - from ``scan_en``
     - -121.6 ps, -240.9 ns
     - -87.7 ps, -179.9 ns
   * - hold WNS at FF
     - -9.9 ps
     - -10.2 ps
   * - Vt mix (RVT, LVT, SLVT)
     - 71.8%, 22.8%, 5.4%
     - 68.9%, 26.8%, 4.3%
   * - placer's overflowed tiles
     - 0.83%
     - 0.73%

This was also the first clean run that passed ``make ci-place`` in full: both SDCs' flow checks and the floorplan
check, at 52.4% placed. The area script places about 2% less area, which on this outline gives about 51.5%, inside the
window. r05 repeats ``make ci-place`` with the flow's own settings.
