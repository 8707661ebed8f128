r06: clock tree, global and detailed routing of the r05 placement
=================================================================

The detailed-placed database of r05 (commit 769db7f) was taken through the clock tree stage, global routing, detailed
routing, fill and GDS with the flow of commit 7613fd6, in its own variant folder so that r05's databases stayed as they
were. Each stage's database was kept (``4_1_tree.odb`` before the macro clocks were hung, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``).

Clock tree
----------

The first tree stage was stopped twice. With the wrapper's ``ICGx1`` in front of each macro, the gates took 190 to
420 ps at SS to drive the macros' 25 fF clock pins, so no tree node was early enough for any schedule. Sized to
``ICGx5_ASAP7_75t_SL`` they took 47 to 96 ps::

    hang: u_fft.u_delay32.u_clock_gate.u_icg            gate to macro 419.6 ps     (ICGx1)
    hang: u_fft.u_delay32.u_clock_gate.u_icg            gate to macro 96.4 ps      (ICGx5)

The second stop came from the flow SDC. With the tree built, the ports' budgets count from the mean arrival, and
``scan_en``'s 450 ps budget at the core period into every scan-enable pin, ADC and register domains included, left
14,684 endpoints failing, by up to 361 ps, which timing repair could not fix::

    [INFO RSZ-0094] Found 14684 endpoints with setup violations.
           0* | ... | -361.036 | ... | u_fifo_b.entry\[11\]\[10\]$_DFFE_PP_/SE

Those paths are timed at the shift mode's 10 ns in sign-off, and ``scan_en`` is held at 0 in the functional mode, so
the flow SDC now leaves their setup out (its hold through the scan multiplexers is still repaired). The ``scan_in``
ports of the ADC and register chains failed the same way (-177.7 ps after the tree), because the SDC timed them
against ``core_clk``; they are now timed against their own chains' clocks (below), a change made after this run's
tree stage.

The tree builder made 859 buffers for the 15,078 ungated sinks of ``core_clk`` (768 leaf buffers, six to seven
levels), 163 behind the FFT's datapath gate (2,455 sinks) and 36 behind the Viterbi metric gate (603 sinks), and 26,
28 and 17 for ``adc_a_clk``, ``adc_b_clk`` and ``reg_clk``. The mean arrival at ``core_clk``'s registers was 288.7 ps
at SS (placement parasitics, M5 clock wires). The twelve macro gates were hung within -19.2 to +30.7 ps of that mean:

.. list-table::
   :header-rows: 1

   * - Gate
     - Tree net
     - Macro arrival at SS (ps)
   * - ``u_bin_pair.u_pair_ram``
     - ``clkbuf_2_3_1_core_clk_regs``
     - 288.2 (-0.5)
   * - ``u_combiner.u_est_ram``
     - ``clkbuf_4_15_0_core_clk_regs``
     - 299.7 (+11.0)
   * - ``u_combiner.u_weight_ram``
     - ``clkbuf_4_14_0_core_clk_regs``
     - 307.4 (+18.7)
   * - ``u_detector.u_delay_ram``
     - ``clkbuf_2_0_1_core_clk_regs``
     - 289.3 (+0.6)
   * - ``u_fft.u_delay128``
     - ``clkbuf_2_2_0_core_clk_regs``
     - 291.4 (+2.7)
   * - ``u_fft.u_delay32``
     - ``clkbuf_2_2_0_core_clk_regs``
     - 313.2 (+24.4)
   * - ``u_fft.u_delay64``
     - ``clkbuf_2_0_0_core_clk_regs``
     - 287.5 (-1.2)
   * - ``u_replay.u_ring_a0``
     - ``clkbuf_2_1_1_core_clk_regs``
     - 269.5 (-19.2)
   * - ``u_replay.u_ring_a1``
     - ``clkbuf_4_6_0_core_clk_regs``
     - 301.3 (+12.5)
   * - ``u_replay.u_ring_b0``
     - ``clkbuf_4_1_0_core_clk_regs``
     - 319.4 (+30.7)
   * - ``u_replay.u_ring_b1``
     - ``clkbuf_2_2_1_core_clk_regs``
     - 318.4 (+29.6)
   * - ``u_viterbi.u_decision_ram``
     - ``clkbuf_1_1_0_core_clk_regs``
     - 289.1 (+0.4)

Two gates share ``clkbuf_2_2_0``. The final step puts each gate on the best source of any round, and two rounds had
chosen the same net for different gates, which the one-gate-a-net rule only prevents within a round. The replay rings
at the north and south edges have no ungated tree net near them early enough, and stay 20 to 31 ps late.

Repair after the tree inserted 2,363 hold buffers for 1,586 endpoints at FF (10 ps margin) and left setup failing
only on the ``scan_in`` paths above. The stage took 11 minutes on 8 threads and 3.1 GB.

Global routing
--------------

Global routing had no overflow, with 18.7% of the resources of M2 to M7 used::

    M2             1218165        458672           37.65%             0 /  0 /  0
    M3             1649743        501781           30.42%             0 /  0 /  0
    Total          7131814       1334462           18.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1024050 um

Repair with global-route parasitics fixed 628 setup endpoints down to the three ``scan_in`` paths, inserted 309 more
hold buffers and 27 buffers for slew, and antenna checking found no violation (ASAP7 has no diode cell, and none was
needed). The stage took 31 minutes and 4.5 GB. Timed in a session of its own with the functional SDC of commit e24527e and
global-route parasitics (``make timing-report``), setup failed on two endpoints, by 1.4 ps (``u_fft``) and 0.1 ps
(``u_cordic``), and hold met with 5.4 ps at FF. The database held 162,029 cells (SLVT 16.8%) and 28,305 um2 with
the macros, 53% of the core.

Checks on the global-routed database
------------------------------------

Detailed routing adds no cell, so the cell figures of the global-routed database are the routed ones. The project's
scripts gave (``scripts/cell_report.py`` and ``scripts/check_floorplan.py --routed`` on ``5_1_grt.odb``)::

    hold buffers: 2670 cells, 194.6 um2 of 20922.0 um2 standard-cell area, 0.93% (limit 8%)  ok
    SLVT: 27250 of 162029 cells, 16.82% (limit 25%)  ok  [LVT 26674, RVT 108105, SLVT 27250]
    FAIL: routed utilization 53.5% (21124 um2 cells and taps, 7181 um2 macros, core 272.16 x 194.40 um, die 276.48 x 198.72 um); target 56% +-1
    ok: 279 ports on their planned sides
    ok: scan chain scan_in[0] to scan_out[0]: 3446 flops, 0 falling-edge first

The clock arrival report on the same database (global-route parasitics) is in the clock tree note: insertion delay
383.1 ps at SS against 350, skew of the ungated registers 73.2 ps, and the macros, the ACS registers and the port
registers outside their 20 ps. Cell area grew 3% from detailed placement to global routing (20,493 to 21,124 um2 of
cells and taps), where the outline allowed 11%, so utilization lands at 53.5%. The outline that gives 56% with this
area at 1.4:1 is a core of 266.112 x 190.08 um (55.96%), a die of 270.432 x 194.4 um, 52,572 um2.

Sign-off's size check on the synthesized netlist (``--only size``) fails: 151,050 cells without buffers and ties,
against 1.5 times the 100,000 planned.

Sign-off's logic checks were run on the global-routed database, given as ``files.odb`` through a variant folder that
links it, since its netlist is the routed one (``--only crossings,structure``). The first run failed three ways::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_fifo_a.rd_pointer[4] (core_clk) to u_fifo_a.u_rd_pointer_sync.sync_stage1[4] (adc_a_clk), ...
    fail qualified/u_fifo_a.entry: scan_out[5] takes u_fifo_a.entry with no select, enable or clock gate that follows from a listed synchroniser out of adc_a_clk ...
    fail synchroniser/u_reg_port.xreq: u_reg_port.xreq reaches scan_out[7], which is no flip-flop

The two low address bits are ignored by the interface, and are now allowed with that reason. Synthesis merged the top
bit of each Gray read pointer with the equal top bit of the binary pointer, so the merged register is listed as a
synchroniser source. The ADC and register chains end on a FIFO word and on ``xreq``, and the functional SDC timed
every ``scan_out`` against ``core_clk``, which made each chain's last flop a crossing into the core. Each chain's
``scan_in`` and ``scan_out`` are now timed against the clock of its own chain, which also removes the flow-only
exception on ``scan_in`` that the ADC and register chains had needed. With those changes both checks pass
(``PASS structure 7 of 7``, ``PASS crossings 10 of 10``), as do the early sign-off of r05's global-placed database
and the flow's constraint checks.

Detailed routing
----------------

Detailed routing did not finish. The first attempt, on 8 threads, ended its first pass after 42 minutes with 38,731
violations, most of them end-of-line keep-outs, rechecks and shorts on M2, and was killed by the kernel 30 minutes
into the second pass, at 49 GB, the machine's memory::

    [INFO DRT-0199]   Number of violations = 38731.
    eolKeepOut           0      0  12579      0    966      0    397      0     16      0     15      0      3
    Short                0      3   3394    110    568     13     88      8     65      8     99      1      4
    Command terminated by signal 9
    Elapsed time: 1:30:23[h:]min:sec. CPU time: user 40009.28 sys 929.34 (754%). Peak memory: 49001220KB.

A second attempt with glibc's malloc arenas limited to two ran its pin access at half the speed and was stopped. A
third, with eight arenas and the router held to its first two passes, took the same 44 GB through the first pass, and
a 24 GB swap file was added to the machine (not to the repository) during its second pass. It was stopped 5 minutes
into that pass, at 10%, to leave the machine to the checks of the changed constraints, so the run has no routed
database, GDS, extracted timing or sign-off run.

Next
----

- Detailed routing needs memory: a swap file on the build machine, fewer threads, and less work on M2, where most
  first-pass violations are (a larger global-route adjustment on M2, judged at global route).
- Clock nets on M5 and above (``MIN_CLK_ROUTING_LAYER``), so that the tree, sized with M5's RC, gets that wiring,
  and the macro gates hung on the global-routed database.
- The outline above, for 56% routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (placed, ideal clocks)
     - r06 global route
   * - setup WNS, TNS at SS, functional
     - -15.6 ps, -0.1 ns
     - -1.4 ps, -0.0 ns (2 endpoints)
   * - hold WNS at FF
     - -10.7 ps
     - +5.4 ps
   * - cells, cells and taps (um2)
     - 157,191, 20,493
     - 162,029, 21,124
   * - hold buffers
     -
     - 2,670, 0.93% of area
   * - SLVT
     - 16.3%
     - 16.8%
   * - overflow
     - 0.86% of tiles (placer)
     - 0
