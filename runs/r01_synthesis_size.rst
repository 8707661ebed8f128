r01: first synthesis of the full RTL and the choice of COMB_CMULS
=================================================================

The full RTL at commit 65a492a was synthesized with the project's flow settings (slow-corner mapping, LVT, RVT and
SLVT, no adder map, DFFHQx4 and DFFLQx4 barred) once for each value of ``COMB_CMULS``, through
``VERILOG_TOP_PARAMS``. The counts are Yosys's ``stat`` of ``1_2_yosys.v``, macros and clock gates included.

.. list-table::
   :header-rows: 1

   * - COMB_CMULS
     - Cells
     - Buffers
     - Flops
     - Area (um2)
     - Symbol pair (cycles)
   * - 1
     - 143,035
     - 10,574
     - 16,863
     - 24,868
     - 1,024
   * - 2
     - 151,150
     - 11,247
     - 17,059
     - 25,821
     - 512
   * - 3
     - 159,319
     - 11,541
     - 17,483
     - 26,807
     - 512
   * - 4
     - 168,995
     - 12,079
     - 17,905
     - 27,951
     - 512

Every setting is about three times the specification's estimate of 50,000 cells. The unit estimates of the plan were
low: the FFT's three twiddle multipliers, the combiner's shared multipliers and the NCO's rotation CORDIC are each several
thousand cells once mapped, and the design holds about 17,000 flops. The count moves by only 8,000 cells from one
setting to the next, so no value of ``COMB_CMULS`` comes near 50,000.

We keep ``COMB_CMULS`` at 2. It is the smallest setting that clears a symbol pair in 512 cycles, which the specification
states as the block's throughput and the bench's ``symbol_cycles`` goal holds. Setting 1 is 8,115 cells smaller but
halves the throughput, which would cut the function rather than size it.

Not done here: any area recovery in the multipliers (a three-multiplier complex form, Booth encoding in synthesis), which
would lower the count without changing the function. The count stands as an open item.
