Project checks
==============

lrx_top is signed off by the ``signoff`` command. A few checks that the command does not make are the project's own
scripts, and each is described here with what it does, how it was seen to fail and the run that gave its present figure.
Every one of them fails when it cannot run, for a missing tool or file, an elaboration error or a time-out.

Four-state reset simulation
---------------------------

``python3 scripts/four_state_reset.py`` simulates the RTL of ``lrx_top`` with Icarus Verilog (``iverilog -g2012``, version
13.0) from a cold start with every reset asserted, and checks that no output with a defined reset value is unknown
(X or Z) once reset has acted. It builds in ``build/fourstate/`` and ends with ``FOUR-STATE PASS`` or with
``FOUR-STATE FAIL`` and the reason, exiting non-zero on a failure.

The simulation compiles the RTL files listed in ``design.json``, the macro models in ``tb/macros/`` and the ASAP7 model
of ``ICGx1_ASAP7_75t_R`` (which ``lrx_clock_gate`` instantiates), read from the platform's
``asap7sc7p5t_SEQ_RVT_TT_220101.v`` under ``$FLOW_HOME``. The bench, ``scripts/four_state_reset_tb.sv``, does the following:

- runs ``core_clk`` at 892.8 ps, both ADC clocks at 12.5 ns and ``reg_clk`` at 5 ns, with unrelated phases
- ties the data inputs, ``rf_wake_ack``, ``reg_req``, ``scan_en`` and ``test_mode`` to 0 and ``dm_ready`` to 1
- holds all four resets low from time zero to 200.3 ns, four times the longest minimum pulse in the
  *lrx_top interface* (Resets), and releases them one after another over 7.6 ns, away from any clock edge
- reads ID once after release and compares it with 0x4C52_5801
- runs 600 core cycles after the read

Outputs are sampled on the falling edge of their own clock from the 17th cycle after time zero, through the rest of
reset and everything after it.

.. list-table:: Outputs judged
   :header-rows: 1

   * - Output
     - Clock
     - Judged
   * - ``dm_valid``, ``dm_last``, ``mac_sig_valid``, ``mac_sig_format``, ``mac_sig_ok``, ``mac_sig_escalated``,
       ``rf_wake_req``, ``scan_out``
     - core
     - yes, control
   * - ``mac_lsig``, ``mac_siga``
     - core
     - yes, cleared by a core reset
   * - ``reg_ack``
     - reg
     - yes, control
   * - ``reg_rdata``
     - reg
     - yes, resets to zero
   * - ``dm_data``
     - core
     - reported only, it has no reset value

Icarus does not accept every form in the RTL. The script then writes a copy of the file under
``build/fourstate/rewritten/`` with the rejected lines put in an equivalent form, simulates that copy and reports the
lines. The check still fails while any line needs such a rewrite, because the RTL as written cannot be simulated by
Icarus. The first run, on commit a704d1b, found the lines below. All of them have since been put in forms that Icarus,
Yosys and Verilator accept, and the present RTL needs no rewrite.

.. list-table:: RTL lines rejected by Icarus 13.0
   :header-rows: 1

   * - File and line
     - Icarus message
     - Simulated as
   * - ``rtl/lrx_chanest.sv`` 59, 60, 62 to 66
     - unpacked array parameters are not supported
     - the training sign tables as packed vectors of negative signs
   * - ``rtl/lrx_cmul.sv`` 74, 75
     - type of the variable does not match the context type
     - element-by-element copy of the unpacked array
   * - ``rtl/lrx_combiner.sv`` 398
     - type of the variable does not match the context type
     - element-by-element copy of the unpacked array
   * - ``rtl/lrx_viterbi.sv`` 131
     - type of the variable does not match the context type
     - element-by-element copy of the unpacked array
   * - ``rtl/lrx_mmse.sv`` 322
     - assignment requires an explicit cast
     - the conditional cast to ``state_t``

Icarus also gives 165 notes that do not stop it. The kit's cell models have conditional delay paths that Icarus ignores,
which leaves the cell function intact. Several ``always_comb`` processes are made sensitive to whole vectors where a
constant select would do, which costs run time and changes no value.

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

A small module compiled beside the bench (``--inject FILE``) forces a port net of the bench. The files stay in
``build/fourstate/inject/`` and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Last line
   * - ``rf_wake_req`` forced to X from 300 to 320 ns
     - ``FOUR-STATE FAIL: unknown or wrong after reset: dm_last rf_wake_req and Icarus rejects 12 RTL lines in 5
       files as written`` (``rf_wake_req`` unknown in 22 cycles from 300.874 ns)
   * - ``dm_last`` forced to 0 throughout
     - bench verdict ``FOUR-STATE BENCH PASS``, then ``FOUR-STATE FAIL: Icarus rejects 12 RTL lines in 5 files as
       written``
   * - both of the above
     - ``FOUR-STATE FAIL: unknown or wrong after reset: rf_wake_req and Icarus rejects 12 RTL lines in 5 files as
       written``
   * - ``PATH`` without Icarus
     - ``FOUR-STATE FAIL: iverilog is not installed``

The second run shows the bench passing once the one unknown output is masked, and the third shows it failing again on
the injected X alone. These runs were made on commit a704d1b. On commit 882f8bd, where the RTL passes, the first
injection ends with ``FOUR-STATE FAIL: unknown or wrong after reset: rf_wake_req``.

Present result
~~~~~~~~~~~~~~

The run on commit 882f8bd took 2.4 s and ended with ``FOUR-STATE PASS``. Icarus compiled the RTL as written, with
no line rewritten. 903 core cycles and 148 ``reg_clk`` cycles were watched, and ID read 0x4C52_5801.

.. list-table::
   :header-rows: 1

   * - Output
     - Cycles unknown
   * - ``dm_data``
     - 903 of 903, from 15.178 ns (reported)
   * - every other output
     - none

The first run, on commit a704d1b, failed on ``dm_last``, unknown in all 903 cycles, and on the 12 rejected lines. The
output register loaded ``dm_last`` from the combiner's last flag whenever it loaded, which with ``dm_ready`` high is
every cycle, and that flag has no reset and is unknown while no beat is valid. ``lrx_dm_out`` now resets ``dm_last``
and takes the flag only with a valid beat, so ``dm_last`` is low between beats.
Resets of one domain alone and resets in mid-traffic are not part of this check.

Clock arrival report
--------------------

``make clock-report`` measures the clock arrival at every sink of ``core_clk`` on the routed database and judges it
against the skew schedule (``flow/skew_schedule.tsv``, described in the clock tree note). ``scripts/clock_arrivals.tcl``
runs once at SS and once at FF, each in an OpenROAD session with only that corner's Liberty loaded and the flow's
extracted ``6_final.spef`` read, and writes the late arrival (with the SDC's derates) at each register clock pin and
macro clock pin, with a flag for the registers on paths from and to the ports that the schedule names.
``scripts/clock_report.py`` then gives for each corner:

- the insertion delay, the latest arrival at any sink, against 350 ps
- for each scheduled group, every member's arrival against the mean register arrival plus the group's offset, within
  the group's tolerance
- for the other registers, their skew (latest less earliest) against 80 ps

It prints one table a corner, a ``MISS`` line for each miss, and ends with ``clock report: PASS`` or
``clock report: FAIL``. A line that it cannot parse, a sink with no clock arrival, a group with no member or a corner
missing from the schedule fails it. The table is kept in ``build/reports/clock_report.txt``. Its present figures, from
the global-routed database of run r06, are in the clock tree note.

``make check-selftest`` runs the report on the cases in ``tests/cases/clock_report/``. The good case passes, and the
three bad ones fail as they should: a port register 35 ps late (``MISS: ss group port_registers off its arrival by
+26.1 ps``), a register with no arrival (``FAIL: ... has no clock arrival (inf)``) and a register 90 ps late
(``MISS: ss insertion delay 354.4 ps`` and ``MISS: ss skew of group other 104.4 ps``).

Cell report
-----------

``make cell-report`` runs ``scripts/cell_report.py`` under OpenROAD's Python on the routed database. It gives the
hold buffers' share of standard-cell area against 8% and the SLVT share of cells against 25%. Fill, decap and tap
cells count in neither figure, and hold buffers are the cells that the flow's hold repair names ``hold<N>``. A cell
of unknown threshold voltage, or a database with no clock tree, fails it, since hold repair follows the tree. Run on
the detailed-placed database (``--odb build/flow/results/asap7/lrx_top/base/3_5_place_dp.odb``), it ends with
``FAIL: the database has no clock tree``.

On the global-routed database of run r06 (``5_1_grt.odb``, whose cells are the routed ones) the report gave 2,670
hold buffers, 194.6 um2 or 0.93% of 20,922 um2 of standard-cell area, and 27,250 SLVT cells of 162,029, 16.8%.
On the routed database of run r07 it gave 2,287 hold buffers, 166.7 um2 or 0.80% of 20,828 um2, and 27,208 SLVT
cells of 161,216, 16.9%: ``cell report: PASS``.

Routed floorplan check
----------------------

``make check-routed`` runs ``scripts/check_floorplan.py`` with ``--routed`` on the routed database: utilization (cells
and taps plus macros over the core, fill and decap left out) within one point of 56%, the aspect ratio within 0.02 of
1.4, macro keep-outs and orientations, port sides, signal wires no higher than M7, and the scan chains. The placed
form of the check, which CI runs, is described in the floorplan note.

On the global-routed database of run r06 it fails on utilization alone (53.5%, with 21,124 um2 of cells and taps and
7,181 um2 of macros in the 272.16 x 194.4 um core), and passes the aspect ratio (1.400), the macros, the 279 port
sides, the routing layers and the eight scan chains. On the routed database of run r07 (``6_final.odb``) it passes
all 16 items: 55.8% utilization (21,023 um2 of cells and taps, 7,181 um2 of macros, 266.112 x 190.08 um core), aspect
1.400, the 279 port sides, signal routing on M2 to M7 and the eight chains.

scan_en arrival report
----------------------

``make scan-en-report`` times ``scan_en`` in the shift mode, which both modes otherwise hold by case analysis. One
OpenROAD session per corner (``scripts/scan_en_arrival.tcl``) reads the routed database, its SPEF and the shift SDC,
removes the case on ``scan_en`` and follows its net through buffers and inverters to the SE pins. It counts the scan
flops in the database itself (every instance with SE and SI pins) and fails when the tree reaches fewer SE pins, when
an SE pin takes ``scan_en`` inverted, when a reached pin has no arrival or no setup or hold check, or when the setup
slack is below 0 at the shift period read from the SDC. The figures and the tester's window are in the *lrx_top
integration notes* (Test mode and scan).

``make scan-en-selftest`` disconnects the SE pin of one scan flop in memory (``SCAN_EN_OPEN=first``) and passes only
when the report fails on it. On the release 1.1 database of run r12 it ended with ``FAIL: SE pins reached 18204, scan
flops in the database 18205``. The report itself passed at SS and FF on that database in 2 min 43 s for both corners.

Bit-exact units
---------------

``make exact`` runs one script a unit of the bit-exact listen path model (``doc/model.rst``), one for the
combiner's four-product multiplier, whose results are exact integer sums of products, and one for the LDPC extra
symbol of HT short-GI frames. Each script writes its
vectors, builds a Verilator testbench of the RTL unit alone with sign-off's Verilator options in ``build/exact/``, runs
it and compares every output with the model. It prints one line ending in PASS or FAIL and exits non-zero on a
mismatch, a failed build, a crash, a time-out, a missing or unparsed output line, or a missing end line. CI runs it,
and so does ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Script
     - Vectors
     - Result at commit 17b855a
   * - ``tests/exact/run_fft.py``
     - random, small, tone, impulse and extreme blocks and 100 pieces of the bench's ADC data, streamed back to back,
       with gaps, late starts, flushes and ``out_ready`` stalls
     - 257 blocks, 65,792 of 65,792 beats exact
   * - ``tests/exact/run_nco.py``
     - 74 runs of random, full-scale and small samples with coarse and fine events at many timings and angles,
       chain B opened at many points, clears in mid-run and a run that wraps the 16-bit index
     - 238,292 of 238,292 outputs exact
   * - ``tests/exact/run_detector.py``
     - 216 cases from the twelve runs' ADC data, noise and synthetic bursts, armed 0 to 700 samples ahead, with
       both DETECT settings of the bench and random ones; 2,736 direct CORDIC vectors
     - 216 of 216 cases and 2,736 of 2,736 vectors exact
   * - ``tests/exact/run_snr.py``
     - 228 pairs of L-LTF symbols: random, small, saturating, boundary and rotated bins, transforms of the bench's
       L-LTF windows, with thresholds that put a subchannel's ratio on each side of its limit
     - 3,648 of 3,648 outputs exact
   * - ``tests/exact/run_cmul.py``
     - 40,004 operand sets of ``lrx_cmul``, one a cycle: random, corner, small and mixed 16-bit operands and the four
       full-scale sign patterns, against x0 y0 + x1 y1, x2 y2 + x3 y3 and their sum
     - 40,004 of 40,004 operand sets exact
   * - ``tests/exact/run_ldpc.py``
     - 292,608 HT frames coded with LDPC: every HT-SIG LENGTH from 1 to 4095 and 2,000 random longer ones, for each
       MCS 0 to 15, 20 and 40 MHz and (MCS 0 to 7) STBC, with the divider's two results computed, against
       ``phy.ht_data_symbols``
     - at commit e8a9838: 292,608 of 292,608 symbol counts exact, 6,418 of them with the extra symbol

The four took 43 s together from an empty build folder. Each was seen to fail with ``--corrupt``, which flips one
bit of one expected value: the FFT script reported "65791 exact, 1 differ", the NCO script "238291 exact, 1
mismatched", the detector script "cases matched 215/216" and the SNR script "1 mismatches", each ending in FAIL with
exit status 1. The multiplier script, added later, took 10 s and reported "40003 exact, 1 mismatched" with
``--corrupt``, which changes one expected sum by one. Bit 1 of one carry-save adder input held at 1 (level 5, group 1, in
both pair trees) adds 2 to every pair sum, and the script failed all 40,004 operand sets on it.

The LDPC script, added for ``lrx_ldpc_symbols``, takes 11 s. With ``--corrupt``, which adds one to one expected
count, it reported "1 mismatched" and FAIL. A copy of the unit that scales the punctured bits by 16 in place of 18 for
rate 3/4 failed 963 of its frames. Every LENGTH from 1 to 65,535 for the same MCS, width and STBC settings (3,145,680
frames, taken with a reference written apart from the model) gave no mismatch either, and the extra symbol came only
below LENGTH 4096, where the script takes every LENGTH.

Fine CFO precision ECO
----------------------

The ECO's patch (``eco/cfo_precision/cfo_precision.patch``) goes onto a copy of the sources in
``build/eco/cfo_precision/tree``, and ``make eco-cfo-checks`` runs the own checks of the block on the ECO's routed
database (clock report, cell report, routed floorplan check and scan shift, written to ``build/reports/cfo``) and the
copy's own four-state reset and bit-exact unit checks. The patched SNR unit check takes 276 pairs of L-LTF symbols,
the 228 of the frozen check and 48 that drive the wider operands: full-scale and saturating bins, Y2 = +/-jY1 at full
scale, whose cross sums need all 36 bits, and sparse bins that put each cross sum on every remainder of the rounded
scaling. It compares 4,416 outputs and failed 351 of them against the frozen unit.

``make eco-cfo-precision`` holds the patched RTL to the residual carrier offset of the plan. The probed bench runs 48
short VHT 80 frames at -18 dB and 48 at 0 dB (``model/long_frame.py check`` in the copy), and the block's offset after
the fine correction, read from the NCO step, is compared with the model's estimate of each frame. The check fails
unless both levels stay within 15 Hz RMS and 35 Hz worst, and on a missing or unparsed probe file, a frame count short
of 48, or a bench that stops without its verdict. It takes 72 s. It failed on three units that the bench passes:

.. list-table::
   :header-rows: 1

   * - Unit
     - -18 dB, RMS and worst
     - 0 dB, RMS and worst
     - Result
   * - patched, 15-bit operands
     - 12.0 Hz, 28.6 Hz
     - 5.2 Hz, 15.0 Hz
     - PASS
   * - 13-bit operands
     - 38.2 Hz, 88.3 Hz
     - 6.3 Hz, 16.4 Hz
     - FAIL
   * - cross sums shifted one bit too far (half the fine angle)
     - 51.4 Hz, 128.2 Hz
     - 43.9 Hz, 90.9 Hz
     - FAIL
   * - frozen, 9-bit operands
     - 180.9 Hz, 435.7 Hz
     - 53.0 Hz, 108.7 Hz
     - FAIL

``scripts/eco_cones.py`` stops on a netlist with assign statements or constant connections, a master that no LEF
holds, a net with two drivers or none, and a register pattern that matches nothing. ``flow/eco_function.tcl`` stops
when a register of the frozen cones is not in the database, a leaf of the new cones has no net, a register is in no
scan chain, or a changed net has no global route before detailed routing. ``flow/eco_useful_skew.tcl`` stops on a
master that the kit lacks, when no register of the unit may take a later clock, and when a changed net has no global
route; it writes what it saw and did to ``6_cfo5_skew.rpt`` (each candidate's setup in and out and hold at FF, each
chain with its stages and the group's slack and clock arrival before and after, the swapped registers).
``flow/eco_electrical.tcl`` stops when an input port with new loads has no buffer or more than one, when a register
clock pin over the slew has no net, when such a pin's clock net has other than one driver, a driver that is not a
buffer or a buffer without an input net, when every register pin of the net is over (a split would only move the
net), when it finds nothing to repair, and when a changed net has no global route; it names each pin that it moves,
each clock buffer that it adds with its place before and after legalization, and each net that it routes again in
its log. The project's clock report reads
arrivals, not slew: the clock slew limit is sign-off's ``clocks`` check alone (review row R34).

Surviving mutants at the ports
------------------------------

``make mutant-ports`` is a measurement rather than a pass or fail check. It runs sign-off's ``mutants`` check, then
builds the mutated bench again from sign-off's own command line with a copy of ``tb/lrx_tb.sv`` that writes every
output port of the dut once a ``core_clk`` cycle, and runs each survivor and the design with no mutant through the
twelve runs with sign-off's seeds. For each run and survivor it prints the ports that differ and in how many cycles,
the largest change of a ``dm_data`` field and, from the case files, how far each checked frame's RMS error against
the model moves. It fails on a missing sign-off result or bench command, a failed build, a run with no mutant that
does not pass, and an empty or unparsed trace, and it was seen to fail on a folder with no ``mutants.csv``.

At commit 1627bd5, on the mutants of the bench of commit 7a40e38, survivors 14 and 24 and the control survivors 92,
102, 105 and 106 changed no port in any cycle of the twelve runs. Survivors 3, 7 and 8 changed ``dm_data`` and moved
the checked frames' RMS errors by -0.23 to +0.11 LSB. Control survivor 109 moved the unchecked bins of legacy frames
by up to 2,044 LSB, which led to the mean gain test of commit e1a432c (``doc/model.rst``).
