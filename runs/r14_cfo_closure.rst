r14 closure and sign-off of the fine CFO precision ECO
======================================================

Run r14 continues run r13 in the same ``build/flow`` (variant ``cfo``), from the routed and extracted database of its
fourth round, which missed functional setup by 32.2 ps at SS (``runs/r13_cfo_eco.rst``). It adds a fifth round that
works on registers only (``flow/eco_useful_skew.tcl``, commit 5001759) and a sixth round with the frozen ECO script,
then runs the sign-off of ``signoff/lrx_top_cfo.toml`` and of ``signoff/lrx_top.toml`` and the own checks. The stages
ran on 12 threads under jemalloc.

Cause of the last miss
----------------------

After round 4, the ten failing endpoints were all high bits of the products ``cross_iq`` and ``cross_qi`` of
``lrx_snr``, 29 levels of logic from the 15-bit operands, mostly ``x1`` SLVT cells already. The worst path (-32.2 ps,
``second_q[7]`` to ``cross_iq[26]``) had 792 ps of logic and wire, a launch clock 33 ps later than its capture clock,
and an LVT scan flop at each end. The sizing rounds had taken 15.4 and 8.8 ps, and the resizer never swaps scan flops,
since the flow makes ``SDF*`` a dont-use. The product registers had 140 ps or more of setup onward, 44 ps or more of
hold at FF on their data inputs, and clocks 44 to 53 ps before the latest register arrival of ``core_clk`` at SS (283.7
against 327.1 ps).

Two attempts that were stopped before detailed routing finished:

- Delay chains alone, up to three ``BUFx2`` stages, brought the estimate to +35.7 ps, but would have put the
  ``cross_iq`` registers near 350 ps of clock arrival, over the 80 ps skew limit of the group ``other`` (whose earliest
  register arrives at 251.9 ps at SS) and near the insertion-delay limit.
- Capped at 5 ps before the latest arrival, one stage fitted and left the ``cross_iq`` group at -6.5 ps.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS, extracted
     - Hold at FF, extracted
   * - 4, from run r13
     -
     -
     - -32.2 ps, TNS -0.120 ns
     - +5.1 ps
   * - 5, register VT swap and useful skew (first try, chain nets named after their buffers)
     - 44 scan flops of ``lrx_snr`` to SLVT in place, 2 chain buffers, 1 hold buffer; 6 nets rerouted
     - 26.9 min, 42.3 GB, 0 violations
     - +9.6 ps
     - -2.7 ps (scan inputs of ``cross_qi[22]`` and ``[26]``)
   * - 6, repair on extraction (first try)
     - 3 hold buffers, 8 nets rerouted
     - 28.7 min, 0 violations
     - +7.3 ps
     - +5.1 ps

Round 5 swapped registers in four passes (29, 9, 2 and 4 registers), which took the estimate from -32.2 to -10.8 ps,
and then hung ``cross_iq[26]`` and ``cross_iq[28]`` behind one ``BUFx2_ASAP7_75t_R`` on their leaf net (clock 283.8 to
307.8 ps before wires) and ``cross_qi[22]``, ``[24]``, ``[26]`` and ``[28]`` behind another (281.0 to 308.5 ps). The
estimate with the new nets unwired was +6.2 ps setup and +5.1 ps hold at FF.

The first try of rounds 5 and 6 named each chain's net after its buffer. The rounds routed clean to +7.3 ps setup and
+5.1 ps hold, but sign-off ``equiv`` could not read the routed netlist (a wire and a cell of one name), and the SPEF
reader did not find those nets' pins. The nets were renamed (``..._clock``) and both rounds ran again from round 4's
database. The second try of round 5 was stopped by the kernel for want of memory in detailed routing, while the base's
sign-off ran beside it (48 GB in use and 21 GB of swap), so ``make signoff`` now runs the two one after the other; the
third try ran alone.

State
-----

Run r14 ended without a sign-off. The third try of round 5 was in detailed routing when the machine was replaced, and
its databases were lost with it; the second try had been stopped for want of memory. The figures of the table are the
flow's own extraction of the first tries, whose netlist sign-off could not read, so neither sign-off configuration was
run on a database of rounds 5 and 6, nor were the own checks. Run r15 builds the base again on the new machine.

The base's whole sign-off run (``make signoff-base``) on run r12's database, with the sources of commit 5001759, took
43 minutes and gave::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
