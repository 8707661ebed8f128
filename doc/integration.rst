lrx_top integration notes
=========================

``lrx_top`` is the receive front end of a 2x2 802.11ac station, one flat ASAP7 block with 12 SRAM macros and four
asynchronous clocks. The chip places it as a hard block from its abstract LEF and GDS, and times it either from its
Liberty models or flat from its netlist, SPEF and constraints. Figures measured on a layout stand in one table at the
end, each with the run that made it. They are from the release database of run r09 (release 1.0), which is not
signed off: the README gives the verdict and what is open. Release 1.5 is run r22's database after its hold round;
its views (into ``build/views``, by ``make views``) come from that database and passed the read-back below, with the
same 279 signal pins and supplies in a die of the same 270.432 x 194.4 um, and its figures are in the README's
release 1.5 table. Its core is 269.568 x 190.08 um from (0.432, 2.16) um, so the M9 straps and the feed points lie
1.728 um further west than in the earlier releases (``signoff/lrx_top_common.toml``). Release 1.4, run r19's database,
and release 1.3, run r17's database with run r18's electrical round, had their views built the same way. Release
1.2, the fine CFO precision ECO's database signed off in run r16, had its views built the same way
(``build/views/cfo``). The figures in this document were not measured again on any of them.

Views
-----

``make views FLOW_VARIANT=<run>`` writes the views of the routed database into ``build/views/`` and then reads each one
back with the tool that would use it. Any warning or error while a view is read fails the target, with one exception:
OpenSTA's note that two clocks have no common period (STA-1010), which the four asynchronous clocks always give.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back by, and checked
   * - ``lrx_top.gds``
     - the layout, top cell ``lrx_top``
     - KLayout: ``lrx_top`` is the only top cell, and its bounding box is the LEF's outline at the origin
   * - ``lrx_top.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9, obstructions over every occupied layer
     - OpenROAD ``read_lef``: class BLOCK, a shape on every pin, ``VDD`` as power and ``VSS`` as ground
   * - ``lrx_top_slow.lib``, ``lrx_top_fast.lib``
     - timing model of the functional mode at SS and at FF
     - OpenROAD ``read_liberty``: cell ``lrx_top`` with exactly the LEF's signal pins and directions, supply pins as
       ``pg_pin``
   * - ``lrx_top.v``
     - netlist without physical-only cells (fill, decap, taps)
     - OpenROAD (OpenSTA): read and linked to the kit's cells and the macros, its ports equal to the LEF's pins
   * - ``lrx_top.spef``
     - extracted parasitics of the routed database
     - read onto the linked netlist at SS and at FF
   * - ``lrx_top_func.sdc``, ``lrx_top_shift.sdc``
     - constraints of the two modes
     - read onto the netlist with the SPEF: every object query matches something, ``check_setup`` is clean, and
       every input has an input delay or starts a timed path
   * - ``lrx_top_clock_report.txt``
     - achieved ``core_clk`` arrivals against the skew schedule at SS and FF, with each group's reason
     - written by ``scripts/clock_report.py`` from the extracted database (*Clock tree and skew schedule*, Achieved
       arrivals)

Points to note about the views:

- The Liberty models the functional mode as sign-off times it, with ``scan_en`` and ``test_mode`` held low and no
  driver on the inputs, since the chip's own timing gives the drivers. The shift mode has no model and is timed flat.
- The SRAM macros have typical-only Liberty views, read at both corners with a 10% derate. The header of each Liberty
  file says whether any arc of the model passes through a macro. In the release run r09 none does, because every port
  is registered at the pin and ``dm_ready`` reaches only the output register's enable and the skid buffer's select.
- ASAP7 has one extraction model, and the flow extracts with one process corner, so one SPEF serves SS and FF, as it
  does in sign-off.
- Both SDC files source the sign-off installation's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. A timing session
  without it needs the mean clock arrivals of the table below as fixed latencies.
- The kit's SRAM macros have no layout. Their cells in the GDS are empty, so the chip's DRC and LVS over them see only
  the abstract.
- The resets have no input delay. Each is bounded by a maximum delay from its port, so the read-back accepts an input
  without an input delay when it starts a timed path.
- In shift mode OpenSTA passes no clock edge through a clock gate whose enable is held by ``scan_en``, so the
  endpoints behind the macro and Viterbi gates are untimed, and the shift SDC's read-back leaves out the
  unconstrained-endpoint check. The chip's own shift-mode timing will see the same untimed endpoints.

``make views-selftest`` reads a functional SDC cut short after the demapper stream
(``tests/cases/views/lrx_top_func_truncated.sdc``) and passes only when the read-back fails on it. On the views of run
r07 the read-back stopped on the 64 inputs left without a delay or a bound: the resets, the register port,
``rf_wake_ack`` and ``scan_in``.

Outline and pins
----------------

The die is a rectangle with its origin at the south-west corner, and the core lies 2.16 um inside each edge. The LEF's
``SIZE`` is the die. Each pin is a shape 0.024 um wide and 0.084 um deep at the die edge, on M4 on the west and east
edges and on M5 on the north and south edges. The sides follow the data flow (*Floorplan*, Pins), and the LEF is the
source for every position. The positions below are from the release LEF of run r09, in um along the edge from the
south-west corner. The pin placer follows the cell placement, so they move from run to run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Span (um)
   * - ``adc_a_clk``, ``adc_a_rst_n``, ``adc_a_data``
     - west
     - M4
     - 99.3 to 100.5
   * - ``adc_b_clk``, ``adc_b_rst_n``, ``adc_b_data``
     - west
     - M4
     - 42.3 to 61.6
   * - ``dm_valid``, ``dm_ready``, ``dm_data``, ``dm_last``
     - east
     - M4
     - 12.5 to 31.0
   * - ``reg_*``
     - north
     - M5
     - 4.0 to 58.7
   * - ``mac_*``, ``rf_wake_req``, ``rf_wake_ack``
     - north
     - M5
     - 108.2 to 115.7
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - 133.3 to 133.4
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 141.2 to 230.1

Signal routing inside the block uses M2 to M7. M8 and M9 carry only supply straps, and the supply pins are the M9
straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - baseband PLL
     - 892.8 ps (1,120 MHz)
     - 10 ns
   * - ``adc_a_clk``
     - forwarded by ADC A with its data
     - 12.5 ns
     - 10 ns
   * - ``adc_b_clk``
     - forwarded by ADC B with its data, stopped while chain B sleeps
     - 12.5 ns
     - 10 ns
   * - ``reg_clk``
     - control bus
     - 5 ns
     - 10 ns

The four clocks are asynchronous to each other. Their crossings inside the block are the two sample FIFOs, the register
handshake and the reset synchronizers, each bounded by a maximum delay of one core period (10 ns in shift). The block
has a built tree for each clock.

- The port budgets of the core and register interfaces count from the mean clock arrival at the block's registers, not
  from the pin. The chip must clock the neighbours on these ports at that arrival, which is the pin's arrival plus the
  block's mean latency (below). The Liberty arcs already contain the latency, so with the models the chip times to the
  pin.
- The sample data is timed against the clock at the block's pin, because the ADC forwards its clock with the data.
  The chip must bring ``adc_x_clk`` and ``adc_x_data`` from the pads to the block's pins with matched delay, since the
  window is measured at the block's pins.

Port budgets
------------

The functional ports' budgets are the specification's and the scan ports' the plan's. All stand in
``constraints/lrx_top_func.sdc`` and ``lrx_top_shift.sdc``. A maximum
is the time that the outside takes: from the reference to the block's input pin, or from the block's output pin to the
capturing register's setup. A minimum of 0 means that the outside adds no hold margin. The references are the mean
register arrival of a clock (``at_mean_arrival``), except at the sample ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (max, min)
     - ``shift`` (max, min)
     - Reference
   * - ``adc_a_data``, ``adc_b_data`` in
     - 5.95 ns, 0.4 ns after each edge, both edges
     - 2 ns, 0
     - ``func``: the clock at the pin. ``shift``: mean arrival of ``adc_x_clk``
   * - ``dm_ready`` in, ``dm_valid``, ``dm_data``, ``dm_last`` out
     - 400 ps, 0
     - 2 ns, 0
     - mean arrival of ``core_clk``
   * - ``rf_wake_ack`` in, ``rf_wake_req``, ``mac_*`` out
     - 450 ps, 0
     - 2 ns, 0
     - mean arrival of ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - 2.5 ns, 0
     - 2 ns, 0
     - mean arrival of ``reg_clk``
   * - ``scan_in[0..4]``, ``scan_out[0..4]``, ``scan_en``, ``test_mode``
     - 450 ps, 0
     - 2 ns, 0 (``scan_in``, ``scan_out``)
     - mean arrival of ``core_clk``
   * - ``scan_in[5..7]``, ``scan_out[5..7]``
     - 450 ps, 0
     - 2 ns, 0
     - ``func``: mean arrival of ``adc_a_clk``, ``adc_b_clk`` and ``reg_clk``. ``shift``: of ``core_clk``
   * - ``core_rst_n``, ``adc_a_rst_n``, ``adc_b_rst_n``, ``reg_rst_n``
     - maximum delay 892.8 ps from the port, no hold check
     - maximum delay 10 ns
     - clock latency ignored

Outside the block the constraints assume:

- every input driven by a ``BUFx4_ASAP7_75t_R``
- 4 fF on every output, and 10 fF on ``rf_*`` and ``mac_*``, which cross the die to the RF controller and the MAC
- 25 ps of setup and 8 ps of hold uncertainty on every clock, and 5% early and late derates on cells and wires
- ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, by case analysis

Resets
------

Each domain has its own active-low asynchronous reset: ``core_rst_n``, ``adc_a_rst_n``, ``adc_b_rst_n`` and
``reg_rst_n``. Assertion is asynchronous and release is synchronous, through a two-flop synchronizer and two more flops
in every domain that the reset reaches. Each reset must be held low for four cycles of the slowest running clock that it
reaches: 50 ns for ``core_rst_n`` and the ADC resets while the ADC clocks run, 20 ns for ``reg_rst_n``.

The *lrx_top specification* (Resets and crossings) puts no order on the resets. A sample FIFO stays empty to the core
until both of its sides are out of reset, and a register request waits unacknowledged while the core is in reset. The
bench releases all four resets together after power-up and asserts each one alone in mid-traffic (bench run
``resets``). Other release orders at power-up were not simulated.

.. list-table:: A reset of one domain alone, seen at the ports
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - ``dm_valid``, ``mac_sig_valid`` and ``rf_wake_req`` low, a frame in progress ends, both FIFOs are cleared, a
       register request waits unacknowledged and is served once after release
   * - ``adc_a_rst_n``
     - chain A's capture and FIFO cleared, a frame in progress ends with ``STATUS.abort_fifo_reset``
   * - ``adc_b_rst_n``
     - chain B's capture and FIFO cleared, a frame with chain B live ends with ``STATUS.abort_fifo_reset``
   * - ``reg_rst_n``
     - ``reg_ack`` low, a transfer in flight is lost unacknowledged

The first cycle after each release is given in the *lrx_top interface* (Resets). In test mode each domain takes its
reset straight from its port, so that the tester controls it.

Test mode and scan
------------------

The block is full scan with eight chains, one clock domain each. Shift runs with ``scan_en`` and ``test_mode`` at 1 and
every clock at 100 MHz from its own port. In function both must be held at 0. Every stage of a chain inverts, since the
scan flops have only a QN output. Each chain's parity, length and flops are in ``scan_chains.txt`` in the flow's
results folder of the run. After stitching, each ``scan_out`` follows the last flop of its chain, so it also toggles in
function.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
   * - 0 to 4
     - ``scan_in[0..4]``, ``scan_out[0..4]``
     - ``core_clk``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``adc_a_clk``, the 12 falling-edge flops first
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``adc_b_clk``, the 12 falling-edge flops first
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``

Timing of scan_en
~~~~~~~~~~~~~~~~~

Both SDC files hold ``scan_en`` by case analysis and give it no input delay in ``shift``, so sign-off never times its
own switching. ``make scan-en-report`` times it on the routed database with extracted parasitics and the shift SDC,
with the case removed. The flops of each clock are timed from ``scan_en`` switching at that clock's ideal edge at the
block's pins, with an input delay of 0 for both maximum and minimum. The report fails when a figure cannot be read or
when the tree does not reach the SE pin of every scan flop in the database (``make scan-en-selftest`` opens one SE pin
and must see it fail).

On the release 1.1 database of run r12 (commit 17b855a), ``scan_en`` reaches all 18,205 scan flops through 421
buffers and inverters, and the SE pins of 14 clock gates:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - latest arrival at an SE pin (``u_reg_port.wdata_pin[1]``)
     - 3,197.5 ps
     - 1,941.8 ps
   * - transition there
     - 202.7 ps
     - 173.3 ps
   * - earliest arrival at an SE pin (``u_fft.u_stage2.out_q[1]``)
     - 87.3 ps
     - 46.2 ps
   * - worst setup slack, at a falling-edge flop of chain 6
     - +2,743.3 ps
     - +3,545.2 ps
   * - worst hold slack, at a ``core_clk`` flop
     - -197.8 ps
     - -154.1 ps

The arrival fits the shift cycle of 10 ns at both corners. The falling-edge flops at the head of chains 5 and 6 bind,
because they capture 5 ns after the rising edge. The tester must therefore switch ``scan_en`` at the block's pin no
later than 2.74 ns after a rising shift edge at the clock pins, which is 7.26 ns before the next rising edge (the
first shift or capture edge), and no earlier than 0.2 ns after that edge, because the nearest SE pins see it before
their clock. The scan_en tree was not repaired for setup, since the functional SDC gives it a false path there, so
its arrival is long against the core period but not against the shift period.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a 10.8 um pitch over the core's height. Sign-off
computed the static drop with ideal supplies at feed points on these straps: a 30 um bump array centred on the die,
``VDD`` and ``VSS`` alternating, three points on each strap of the bump's net under its 16 um pad.
``flow/power_sources.tcl`` prints them for an outline, and ``signoff/lrx_top.toml`` lists them under ``[power]``. The
chip must feed the straps at least as closely, or the block's drop is no longer the figure below.

The drops of the chip's grid and the block's add, so the 3% limit is shared between the two levels. The block's share
is its measured drop, and the rest is left for the chip's grid and bumps. The power is from the bench's sustained
workload at TT, with each SRAM macro counted at 3 mW.

Figures of run r09
------------------

All figures are from the release database of run r09 after its two ECO rounds and its whole sign-off run
(``runs/r09_release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 270.432 x 194.4 um (52,572 um2)
     - sign-off ``placement``, LEF ``SIZE``
   * - core
     - 266.112 x 190.08 um from (2.16, 2.16) um, 55.5% utilization
     - sign-off ``placement``
   * - mean register arrival of ``core_clk``, SS, TT, FF
     - 247.6, 197.8, 172.6 ps
     - sign-off ``clocks`` (``at_mean_arrival``)
   * - mean register arrival of ``adc_a_clk``, SS, TT, FF
     - 90.2, 68.2, 57.2 ps
     - sign-off ``clocks``
   * - mean register arrival of ``adc_b_clk``, SS, TT, FF
     - 85.4, 64.9, 54.3 ps
     - sign-off ``clocks``
   * - mean register arrival of ``reg_clk``, SS, TT, FF
     - 72.9, 56.1, 48.3 ps
     - sign-off ``clocks``
   * - ``core_clk`` insertion delay to the latest sink, SS, FF
     - 322.1, 245.2 ps (limit 350)
     - ``make clock-report``, late arrivals with the 5% derate
   * - ``core_clk`` skew outside the scheduled groups, SS, FF
     - 74.2, 74.6 ps (limit 80)
     - ``make clock-report``
   * - port registers against the mean, SS, FF
     - -10.5 to +7.0 ps, -6.1 to +7.0 ps (tolerance 20)
     - ``make clock-report``
   * - worst setup slack over both modes and three corners
     - +49.5 ps, functional mode at SS; met in both modes at every corner (run r07: -40.8 ps on 21 endpoints)
     - sign-off ``slack``
   * - worst hold slack over both modes and three corners
     - +5.2 ps at FF, in both modes; met at every corner (run r07: -13.7 ps on 11 ``adc_b_data`` paths in the shift
       mode)
     - sign-off ``slack``
   * - scan chain lengths
     - 3,433 (chain 0), 3,434 (1 to 4), 453 (5), 453 (6), 130 (7); every chain shifts at its length
     - ``make scan-sim``
   * - power, sustained workload at TT
     - 84.7 mW, of which 44.7 mW in the macros
     - sign-off ``power``
   * - feed points
     - 117 on ``VDD``, 126 on ``VSS``
     - ``signoff/lrx_top.toml``, printed for this outline
   * - static drop against 3%
     - ``VDD`` 1.32% (9.23 mV), ``VSS`` 1.40% (9.80 mV), both at ``u_fft.u_delay32``
     - sign-off ``ir``
   * - drop left for the chip
     - ``VDD`` 1.68%, ``VSS`` 1.60% of the supply
     - 3% less the block's drop
   * - views read back
     - all pass: 279 signal pins and ``VDD``, ``VSS`` in the LEF, the same pins in both Liberty files and the netlist,
       both SDC files clean on the netlist with the SPEF (4,710 untimed endpoints in ``shift``), GDS top cell 270.432
       x 194.4 um
     - ``make views`` in the release clone

What was not checked
--------------------

- Release 1.5 is run r22's routed database after its hold round (``runs/r22_release_1_5.rst``). Its sign-off verdict
  and the views are given in the README, and the figures of this note were measured on the release database of run
  r09 (release 1.0) and not again since. ``signoff/pending`` lists the project's own misses, none of them a sign-off
  check: the cell estimate and the bench time (``doc/open_items.rst``, which also lists the known limits of the
  block).
- Timing through the SRAM macros rests on typical-only Liberty views with a 10% derate, so it is an estimate at SS and
  FF. The macros' power is their Liberty power plus 3 mW each.
- Sign-off timed SS, TT and FF with one set of parasitics, since ASAP7 has one extraction model, so no RC corner was
  checked. The Liberty models exist at SS and FF only, and for the functional mode only.
- Power and IR drop are at TT, from a simulation without cell delays (no glitch power), and the drop is static only.
- The read-back checks that each view loads, matches the others and constrains every port. It does not compare the
  Liberty model's timing with flat timing of the netlist.
