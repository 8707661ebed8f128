r03: clean placement at 278.208 x 198.72 um, placed timing by unit
==================================================================

The RTL of commit f95809a (exported with ``git archive`` into the build folder, because other RTL edits were open in
the checkout) was built from a clean folder with the flow of commit 0d12713: ``make ci-place``, then ``make place``,
with ABC's area script, LVT, RVT and SLVT, and the outline of r02. ``make signoff-early``'s command was run on the
global-placed database. Timing is from ``make timing-report`` (commit 6945c88) on the detailed-placed database, with
placement parasitics and ideal clocks.

Tool lines::

    Chip area for module '\lrx_top': 24789.140640            (synthesis, 147,447 cells)
    scan swap: 17250 flops to SDFH, 24 to SDFL
    [INFO GPL-0042] Number of overflowed tiles: 1468 (0.83%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    FLOW CHECKS PASSED                                        (functional and shift SDC)
    FAIL: placed utilization 49.3% (20093 um2 cells and taps, 7181 um2 macros); routed target 56% +-1, placed window 50.5 to 53.0%
    SIGNOFF PARTIAL lrx_top (not signed off): 5 passed; not run: ...     (lock, placement, exceptions, constrained, sdc)
    worst slack max -191.3
    tns max -324879.5
    worst slack min -9.9
    Failing max paths at slow: 1686 endpoints, TNS -84.0 ns, WNS -191.3 ps, not counting scan_en
    Failing max paths at slow from scan_en: 10003 endpoints, TNS -240.9 ns, WNS -121.6 ps
    Failing min paths at fast: 78 endpoints, TNS -0.3 ns, WNS -9.9 ps, not counting scan_en

``make ci-place`` failed on utilization alone. Since r02 the FFT and complex-multiplier changes took the synthesized
area from 25,802 to 24,789 um2 (4% less), and the placed cells and taps came to 20,093 um2 instead of 21,448, so the
placed utilization fell below the window. The outline was derived again from this run's placed figure,
``(1.11 x 20,093 + 7,181) / 0.56`` = 52,650 um2, which gave 272.16 x 194.4 um (90 rows of 2.16 um, 630 steps of
0.432 um). Routed utilization is then 55.3 to 56.1% for 10 to 12% growth, and this run's placed figure would be 51.5%
in a window of 50.6 to 53.1%.

Worst setup paths by unit
-------------------------

Functional paths (every start but ``scan_en``) at SS. The levels are cells between the launching and the capturing
flop, repair buffers included.

.. list-table::
   :header-rows: 1

   * - End unit
     - Failing endpoints
     - TNS (ns)
     - WNS (ps)
     - Worst path
     - Levels
   * - ``u_combiner``
     - 896
     - -64.4
     - -191.3
     - ``u_mmse.res_cinv[33]`` to ``u_mmse.l5_s_b[7]``
     - 36
   * - ``u_snr``
     - 176
     - -4.8
     - -118.0
     - ``check_bit[0]`` to ``active[0]``
     - 30
   * - ``u_fft``
     - 131
     - -3.2
     - -116.4
     - ``u_cmul3.kept[1][38]`` to ``u_cmul3.out_q[18]``
     - 21
   * - ``u_replay``
     - 62
     - -3.0
     - -87.3
     - ``act_chain`` to ``ring_addr[1][0]``
     - 26
   * - ``u_cordic``
     - 47
     - -2.9
     - -85.2
     - ``iteration[0]`` to ``y[33]``
     - 31
   * - ``u_nco``
     - 64
     - -1.9
     - -58.4
     - ``core_rst_n`` to ``phase_b[18]`` (test-mode reset bypass), -39.4 within ``u_nco``
     - 13
   * - ``u_sig_demod``
     - 254
     - -3.1
     - -39.4
     - ``product_ii_high[1]`` to ``filtered_re[13]``
     -
   * - ``u_detector``
     - 18
     - -0.3
     - -33.5
     - ``serial_bit[1]`` to ``ratio_power[28]``
     -
   * - ``u_escalation``
     - 30
     - -0.4
     - -30.1
     - unnamed top-level flop to ``settle_count[1]``
     -
   * - ``u_viterbi``
     - 4
     - -0.1
     - -27.1
     - ``g_acs[13].metric0[0]`` to ``path_metric[457]``
     -

- The MMSE weight computation in the combiner holds the worst path and over three quarters of the functional TNS.
- In the SNR unit the check bit fans out through about 30 levels to the subchannel activity flags. 130 more endpoints in
  ``u_snr`` start at flops that carry no unit name (-67.2 ps).
- In the FFT the worst paths are in the third twiddle multiplier, from the registered carry-save rows through the final
  adder.
- ``core_rst_n`` reaches ``u_fft`` (-98.4 ps), ``u_nco`` and ``u_combiner`` through the test-mode bypass in
  ``lrx_reset_sync`` (``rst_out_n = test_mode ? rst_in_n : sync_stage4``). The flow leaves ``test_mode`` free and bounds
  the reset ports at 892.8 ps, so it times this path, which sign-off's functional mode does not have (``test_mode`` held
  at 0) and its shift mode bounds at 10 ns.
- The 10,003 paths from ``scan_en`` end on scan-enable pins. The flow's SDC times ``scan_en`` at 450 ps against
  ``core_clk``. The specification's budget for it is 2 ns at the 10 ns shift clock, and sign-off holds it constant in
  both modes. The constraint was left as it is.

Hold at FF fails on 78 macro inputs by up to 9.9 ps (detector delay line, FFT 64-word register file, ring A0, Viterbi
decisions), with ideal clocks and no hold repair yet. The Vt mix is 71.8% RVT, 22.8% LVT and 5.4% SLVT of 156,181
cells. The global placer's routability mode ended at 0.83% overflowed tiles without reaching its target. Its density
picture (later replaced by r05's in ``doc/images/lrx_top_placed.png``, which looks alike) showed the cells spread
evenly between the macros at about 50 to 60%, with the corners beside the ring pairs nearly empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - core (um)
     - 314.496 x 224.64
     - 278.208 x 198.72
   * - synthesized cells, area (um2)
     - 156,705, 25,802
     - 147,447, 24,789
   * - placed cells and taps (um2)
     - 21,448
     - 20,093
   * - placed utilization
     - 40.5%
     - 49.3%
   * - setup WNS at SS, functional (ps)
     - -180.0
     - -191.3
   * - setup TNS at SS, functional and from ``scan_en`` (ns)
     - -689.7 in all
     - -84.0 and -240.9
   * - hold WNS at FF (ps)
     - -12.2
     - -9.9
   * - SLVT share
     - 7.4%
     - 5.4%

Not done here: routing, so the overflow is the placer's estimate and no DRC exists yet. The run's timing misses the
stage's target of about -45 ps by 146 ps, in the RTL of the units above.
