Width study: cross-product operands of the fine CFO estimate
============================================================

The patch under eco/cfo_precision replaces the 9-bit cross-product operands of ``lrx_snr`` by operands of
``OPERAND_BITS`` bits. Each operand is rounded half up at 2^(16 - ``OPERAND_BITS``) and saturated symmetrically, and
the product, cross-term and cross-sum widths and the scaling of the cross sums into the correlation's units of 64
follow from it. We chose the width from these runs against the requirement of the plan. After the fine estimate, the block's
carrier offset (the frequency of its NCO step after the fine correction) must lie within 15 Hz RMS and 35 Hz worst
case of the model's estimate from the same frame, at -18 dB and at 0 dB input level, 40 dB SNR, VHT 80 on the mild
channel. Without pilot tracking, 35 Hz turns the last symbol of a 48-data-symbol VHT 80 frame, 196 us after the
VHT-LTF, by 2.5 degrees.

What was run
------------

The cases, the probe and the method are those of the long-frame study ("What was run" and "Spread over many
frames"), unchanged: 12 frames of 48 data symbols at -18 dB, 2 at 0 dB, and two runs of 48 short frames at -18 dB and
0 dB, which give 60 frames at -18 dB and 50 at 0 dB. Everything was built and run in ``/var/cache/lrx/width_study``.
Each copy of the patch's ``rtl/lrx_snr.sv`` differs from it only in the ``OPERAND_BITS`` line (MD5 of the unit at 15
bits 2083cb31cb411610c414ee33d8e3acff, before the patch lost one comment line). The patch's ``model/long_frame.py variant --width W`` writes the same files
(compared with ``cmp``). Each bench takes ``rtl/`` of this checkout with the copy in place of ``rtl/lrx_snr.sv``, and
``rtl9`` takes ``rtl/`` as it stands::

    OUT=/var/cache/lrx/width_study
    python3 model/long_frame.py generate --out $OUT/gen
    sed 's/^  localparam int OPERAND_BITS = 15;/  localparam int OPERAND_BITS = 14;/' $PATCH/rtl/lrx_snr.sv > $OUT/w14/lrx_snr.sv
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $OUT/w14/obj --cc --main --exe \
        --prefix Vbench --top-module lrx_tb -o bench --x-initial unique --x-assign unique \
        -Itb -Irtl $OUT/gen/models.sv $(ls rtl/*.sv | grep -v /lrx_snr.sv) $OUT/w14/lrx_snr.sv tb/lrx_tb.sv \
        $OUT/gen/long_probe.sv
    make -C $OUT/w14/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    (cd $OUT/gen && $OUT/w14/obj/bench +verilator+seed+1 +test=long_p050_0 +period_ns=0.8928 \
        +probe=$OUT/w14/probes/long_p050_0.probe > $OUT/w14/probes/long_p050_0.log)
    (cd $PATCH && python3 model/long_frame.py analyse --out $OUT/gen --probes $OUT/w14/probes --width 14)

``$PATCH`` is the patch's tree. Each build took 25 s, a long frame 5 s and a run of 48 short frames 57 s, six runs at
a time. The analysis is the patch's ``model/long_frame.py``, in which ``fine_correlation`` now rounds half up when it
shifts a cross sum right, as the unit does. It repeated the unit's correlation bit for bit in all 110 frames of every
build in the table.

Results
-------

Block minus model is RMS and largest in Hz. A long frame fails the bench when a symbol's RMS error exceeds 0.30 of
the RMS tolerance, and the symbols are counted from VHT-SIG-B (0).

.. list-table::
   :header-rows: 1

   * - Operands
     - -18 dB (60 frames)
     - Over 35 Hz
     - 0 dB (50 frames)
     - Over 35 Hz
     - Long frames failing, first symbol
     - Build
   * - 9 bits, ``rtl/`` unchanged
     - 176.4, 435.7
     - 52
     - 52.4, 108.7
     - 25
     - 12 of 14, symbols 3 to 38
     - ``rtl9``
   * - 13 bits
     - 36.2, 88.3
     - 21
     - 6.2, 16.4
     - 0
     - 3 of 14, symbols 14, 22, 37
     - ``w13``
   * - 14 bits
     - 16.9, 49.5
     - 3
     - 5.6, 15.0
     - 0
     - none
     - ``w14``
   * - 15 bits
     - 11.8, 28.6
     - 0
     - 5.1, 15.0
     - 0
     - none
     - ``w15``
   * - 16 bits
     - 8.5, 20.2
     - 0
     - 5.1, 15.0
     - 0
     - none
     - ``w16``

The 9-bit figures equal those of the long-frame study. The fine angle differs from the exact angle of the block's own
bins by 33.8, 16.2, 7.6 and 1.6 Hz RMS at -18 dB for 13 to 16 bits (4.4, 2.8, 2.0 and 1.7 Hz at 0 dB). The rest is the
block's windows and bin rounding, 8.6 Hz RMS (21.0 Hz largest) at -18 dB and 4.7 Hz RMS (11.5 Hz largest) at 0 dB
whatever the width, so above 13 bits the figures at 0 dB barely change. At 15 bits the largest RMS ratio at symbol
48 is 0.30 (``long_p000_1``, 19.7 Hz, the same frame and offset as at 9 bits), so that frame passes at the limit.

Choice
------

We take 15 bits. It is the smallest width that meets both figures at both levels, with 11.8 Hz RMS and 28.6 Hz
largest at -18 dB (3.2 Hz and 6.4 Hz below the limits) and 5.1 Hz and 15.0 Hz at 0 dB. 14 bits misses both figures
at -18 dB (16.9 Hz RMS, 3 frames over 35 Hz) even though its 14 long frames pass. 16 bits would give 8.5 Hz RMS and
20.2 Hz largest at -18 dB. Note that the requirement is looser than the bench. A 48-symbol frame allows 16.7 to 25.3 Hz
(long-frame study, "Long frames on the RTL"), and at 15 bits 6 of the 60 frames at -18 dB lie above 19.1 Hz.

Scaling of the cross sums
-------------------------

The copies first built (``w13_first`` to ``w16_first``) were taken before the unit's ``CROSS_SHIFT`` was corrected
from 6 - 2 ``OPERAND_SHIFT`` to 2 ``OPERAND_SHIFT`` - 6. That form shifts the cross sums left where they must be
shifted right, which multiplies the imaginary part of the correlation by 2^(12 - 4 ``OPERAND_SHIFT``). The probed
imaginary part of ``long_p050_0`` was 16 against 1 of the corrected unit at 14 bits, 6,944 against 27 at 15 bits and
-114,880 against -28 at 16 bits, and at 14 bits the emulation matched the unit in none of the 110 frames.

.. list-table::
   :header-rows: 1

   * - First copy
     - Result
   * - 13 bits
     - the same as ``w13`` (the shift is 0 in both forms)
   * - 14 bits
     - 1,453.2 Hz RMS (3,676.9 largest) at -18 dB, 1,283.4 (2,712.9) at 0 dB, 13 of 14 long frames fail from symbol 0
       to 12
   * - 15 bits
     - all 14 long frames fail, 7 with the signal fields lost and 7 from symbol 0 or 1, and the short runs give 81
       and 77 detections for 48 frames, so ``analyse`` stops (index out of range)
   * - 16 bits
     - all 14 long frames fail, 13 with the signal fields lost and one with the wrong format, and the short runs
       give 19 and 4 detections for 48 frames

These builds say nothing about the widths and are kept in the build folder only to show the defect.

What was not done
-----------------

* The copies ran only in Verilator in the build folder. Their cells and timing were not measured, and no synthesis of
  any width was run for this study.
* Only the 110 frames of the long-frame study were run, with VHT 80 MCS 2, one stream, the mild channel and 40 dB
  SNR. With 60 frames at -18 dB the largest value is not a worst case. At 11.8 Hz RMS, 35 Hz is about three sigma.
* The 15 Hz and 35 Hz figures are not yet stated in the block plan's "Carrier frequency offset" section.
* ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` of this checkout are unchanged, and no sign-off item was run.
