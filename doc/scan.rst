Scan
====

``lrx_top`` is full scan. Every flop of the four clock domains, except the synchronizers, becomes an ASAP7 scan flop
after floorplan and joins one of eight chains after global placement. Two odb scripts of the flow do this:
``flow/scan_swap.tcl`` (``POST_FLOORPLAN_TCL``) and ``flow/scan_stitch.tcl`` (``POST_GLOBAL_PLACE_SKIP_IO_TCL``). The
scan ports stand in the RTL, where ``scan_in`` is unread and ``scan_out`` is tied low until the stitch. Clock gates take
``scan_en`` as their test enable, and ``test_mode`` makes each domain's reset follow its port.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 4
     - ``scan_in[0..4]``, ``scan_out[0..4]``
     - ``core_clk``
     - 3,201 or 3,202 each
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``adc_a_clk``
     - 453, the first 12 falling-edge
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``adc_b_clk``
     - 453, the first 12 falling-edge
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 130

In shift mode every domain runs at 100 MHz from its own clock port, with ``scan_en`` and ``test_mode`` at 1. The longest
chain sets the shift time, 32 us a load. The figures are from the first placement of the full RTL (see Runs).

Swap
----

Each ``DFFHQNx1``, ``x2`` or ``x3`` becomes the ``SDFH`` of the same drive and threshold voltage, and each ``DFFLQN``
an ``SDFL``. D, CLK and QN keep their nets, SE goes to ``scan_en`` and SI to one tie-low net until the stitch. The new
flop keeps the instance name, so that equivalence and the constraints still find each register.

``DFFHQx4`` and ``DFFLQx4`` have a Q output and no scan twin, so the flow's dont-use list keeps them out of synthesis
and Yosys maps to the QN flops. A flop without a scan twin that is not a synchronizer stage stops the flow
(FLW-0961). This was seen once, on the 24 falling-edge capture flops that Yosys had mapped to ``DFFLQx4`` before that
cell joined the list.

Flops off the chains
--------------------

- Every synchronizer stage, found by the instance name ``sync_stage`` that ``lrx_sync`` and ``lrx_reset_sync`` give
  their flops. A chain through a synchronizer's first stage gives that stage a second load and fails the crossing
  check after layout, and the stages carry no function that scan would test.
- The asynchronous-clear flops of the reset synchronizers (``DFFASRHQNx1``). No ASAP7 scan flop has a reset pin.

These flops are found by master and name, not by a list. They are not observable by scan, and the testbench's reset
runs cover them.

Order
-----

The stitch finds each flop's domain by walking back from its clock pin through buffers, inverters and clock gates to a
clock port. An odd number of inverters would turn a rising-edge flop into a falling-edge one, and the walk counts them.

The core flops are split by x into five columns of equal count. Each column, and each of the other domains, is ordered
by a serpentine that runs up its left half in bands and down its right half, so that a chain starts and ends at the
south edge, where the scan pins are. On the full RTL the chains come to 33.5 mm of estimated wire at global placement,
against 195 mm in instance-name order. A band is 1.7 flop pitches high, which balances the step along a band against the
step across it. Falling-edge flops lead their chain: a falling-edge flop behind a rising-edge one would copy it on the
same clock and the chain would lose a stage, so no lockup latch is needed (design review, R9). No chain passes through
or ends on a synchronizer stage, since none is on a chain.

The last flop of each chain drives ``scan_out`` through a ``BUFx2`` once the RTL's tie cell is removed. The SDFH and
SDFL have only QN, so a chain inverts at every stage. The stitch writes ``scan_chains.txt`` into the flow's results
folder: for each chain a line with its index, clock, ports, length and parity (1 when the output is the inverse of
the input), one line a flop with its name, edge and place, and an ``end`` line.

Shift simulation
----------------

``make scan-sim`` runs ``scripts/scan_shift_sim.py`` on the placed database, or on ``SCAN_DB`` once the design is
routed. The driver writes the netlist from the database without physical cells, builds the cell models from the
slow-corner Liberty with Yosys ``read_liberty``, adds its own model of the ICG cells (a latch on the low phase, which
the Liberty state table does not give Yosys), takes the macro models from ``tb/macros`` and compiles everything with
Verilator together with ``scripts/scan_shift_tb.sv``.

The bench drives all four clock ports from one 100 MHz clock, holds ``scan_en`` and ``test_mode`` at 1 and the
resets inactive, and shifts a random pattern into all eight chains for the longest chain's length plus 64 cycles.
Inputs change and outputs are sampled in the low phase after the falling edge, so a chain of falling-edge flops
followed by rising-edge ones shows its full length, as a chain of rising-edge flops does. A chain passes when every
bit at its ``scan_out`` equals the bit given to its ``scan_in`` exactly as many cycles earlier as the chain has flops,
inverted when that count is odd. The bench also prints the measured length, the shortest delay at which every later
bit matches. A missing netlist, chain file or tool, a chain file that does not add up, or a failed compile fails the
run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Swapped to SDFH, SDFL
     - Left plain
     - Chain lengths
     - Shift simulation
   * - development
     - own synthesis of the RTL before ``lrx_snr``, ``lrx_sig_demod`` and ``lrx_viterbi`` landed (stand-ins in the
       build folder), placed and legalized with the flow's repair buffers
     - 14,667, 24
     - 38 synchronizer stages, 16 asynchronous-clear flops
     - 2,730 or 2,731 (x5), 453, 453, 133
     - passed, 2,795 cycles
   * - full RTL
     - flow's synthesis of every unit, placed and legalized by the flow with its repair buffers
     - 17,021, 24
     - 38 synchronizer stages, 16 asynchronous-clear flops
     - 3,201 or 3,202 (x5), 453, 453, 130
     - passed, 3,266 cycles
   * - run r07, routed
     - ``6_final.odb`` of run r07 (``make scan-sim FLOW_VARIANT=r07``), with the flow's hold and repair buffers
     - 18,243, 24
     - 38 synchronizer stages, 16 asynchronous-clear flops
     - 3,446 (x4), 3,447, 453, 453, 130
     - passed, 3,511 cycles

Each chain's measured length equalled its flop count, with the expected inversion, and every bit after the first
pass through the chain matched. The full RTL's stitched database after global placement, before the flow's repair, passed
as well. A run takes about three and a half minutes, most of it in the Verilator build. The routed netlist of run r07
passed every chain at its flop count.

The check was seen to fail. On a copy of the placed netlist of the development run, with two SI connections of chain 5
swapped (``u_fifo_a.entry[5][16]`` and ``u_capture_a.sample[16]``), the first flop fed itself, chain 5 became one flop
shorter with the opposite parity, and no delay matched. With the first rising-edge flop of chain 5 moved ahead of the falling-edge ones, which is the order that
the design review's R9 rules out, chain 5 measured 452 for its 453 flops. Both runs ended in ``SCAN SHIFT FAILED``, and the
other seven chains passed. A run on a netlist path that did not exist failed too.
