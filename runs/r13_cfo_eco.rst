r13 fine CFO precision ECO on the release 1.1 database
=======================================================

Run r13 makes the fine CFO precision ECO (``eco/cfo_precision``) on the routed database of release 1.1, which is run
r12's (commit 17b855a, copied into this checkout's ``build/flow`` with its hash unchanged), and signs it off under
``signoff/lrx_top_cfo.toml``. The patch widens the cross-product operands of ``lrx_snr`` from 9 to 15 bits
(``runs/cfo_width_study.rst``), and the ECO puts the resynthesized cones of the changed registers into the routed
database in place of the old ones (``make eco-cfo``). The stages ran on 12 threads under jemalloc, as the timing ECO
does.

Edits and placement
-------------------

The patched RTL was synthesized with the frozen settings in the flow's variant ``cfo`` (5 min). The cones of the 308
changed registers of ``lrx_snr``, and of the 159 registers of the unit that read them, hold 8,496 cells in the patched
netlist and 3,341 in the frozen one. 2,689 of the frozen cells drive nothing outside the cones and were removed, 354
registers were kept and rewired at their D pins, and 113 registers were added as scan flops beside their bus's
neighbours, each one ahead of its neighbour in the neighbour's chain. The ECO reuses the named nets of the routed
design outside the unit, but the operand registers still take a copy of the pair buffer's read multiplexer, since the
patched netlist reads the buffer's registers directly.

Three trials decided the placement and the repair:

- Legalized straight from the mean of their connected cells, the new cells moved 14.6 um on average, packed round
  their registers, and the incremental global routing was still in maze routing after 40 minutes.
- Global placement of the new cells alone, with every other cell fixed and the flow's density rule (0.607), spread them
  60.5 um from their start on average (135.6 um at most), and incremental global routing then took 0.1 min.
- Repairs on global-route parasitics stopped twice on RSZ-0074 (no tree from an unchanged net's global route, once
  after routing the edits incrementally and once after routing every net again), and estimating from placement replaced
  the extraction of every net, clock nets too. The first round therefore repairs with the new nets unwired, and the
  later rounds repair the new cones on their own extraction.

Judged at global routing, with every net estimated from its global route, the first round stood at -318.9 ps setup and
-42.1 ps hold at SS (-14.2 ns TNS), on paths from the pair buffer's read index through the copied read multiplexer to
the operand registers. The incremental global routing left no overflow. Detailed routing was started on that
judgement, since the repair of those paths needs their wires.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS, extracted
     - Hold at FF, extracted
   * - 1, edits
     - 8,613 cells added, 2,689 removed, 1 resized, 1 moved, 9,442 nets rerouted
     - 26.4 min, 42.2 GB, 0 violations
     - -262.2 ps, TNS -10.18 ns
     - +3.9 ps
   * - 2, repair on extraction
     - 13 added, 517 resized, 108 moved, 1,464 nets rerouted
     - 23.9 min, 42.2 GB, 0 violations
     - -56.4 ps, TNS -0.335 ns
     - +5.1 ps
   * - 3, sizing on extraction
     - 0 added, 144 resized, 52 moved, 519 nets rerouted
     - 33.7 min, 42.2 GB, 0 violations
     - -41.0 ps, TNS -0.163 ns
     - +5.1 ps
   * - 4, sizing on extraction
     - 0 added, 51 resized, 11 moved, 276 nets rerouted
     - 24.0 min, 42.3 GB, 0 violations
     - -32.2 ps, TNS -0.120 ns
     - +5.1 ps

The first try of round 3 stopped on RSZ-0074 in the resizer's buffering (after 29 RSZ-0075 warnings), so from round 3
on the setup repair sizes and swaps only (``CFO_SIZING`` in ``eco/cfo_precision/eco.mk``).

Each round repairs with the new cells of that round unwired (``after repair, new nets without wires``: -8.7, +1.1 and
-1.4 ps for rounds 2 to 4), and the extraction then takes back 30 to 55 ps, so the sizing rounds converge slowly. The
shift mode meets setup by +2,844.6 ps and hold by +21.3 ps at SS after every round, and no round left a slew or
routing violation.

State
-----

The ECO is not closed. After four rounds (``make eco-cfo`` stops there) the functional mode misses setup by 32.2 ps at
SS with a TNS of 0.120 ns, on the operand paths through the copied read multiplexer. Neither the ECO's whole sign-off
run (``signoff run signoff/lrx_top_cfo.toml``), nor its own checks on the routed database (``make eco-cfo-checks``),
nor the views of its database were run, and release 1.2 was not made. ``make signoff`` of base and ECO from a clean
checkout was not run either.

What did run on the patched copy: sign-off ``design``, ``bench`` (18 of 18, the runs taking 62 s), ``coverage`` and
``mutants`` (the same six survivors as release 1.1) passed (``--only design,bench,coverage,mutants``, 14 min), and
``make eco-cfo-precision`` passed (12.0 and 28.6 Hz at -18 dB, 5.2 and 15.0 Hz at 0 dB). A trial of the frozen check
on the first edited database, before detailed routing, passed ports, pins, pin order and outline, and its logic item
allowed the 449 changes inside ``u_snr`` and failed one scan input outside it, after which new registers go ahead of
their neighbours in the chains; that check was not run again.

Next: repair the operand paths with their wires seen, most simply by keeping one copy of the pair buffer's read
multiplexer (the cone could end at the existing multiplexer's outputs if the patched netlist kept them as named nets),
or by repairing setup on an extraction that includes the new buffers in the same round.
