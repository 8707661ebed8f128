r16 fine CFO precision ECO to sign-off, electrical round and release 1.2
=======================================================================

Run r16 continues run r15 on the same machine and ``build/`` (the base of ``make final`` and the ECO's rounds 1 to 3,
``runs/r15_new_machine.rst``), from commit 41cf937. It runs the ECO's rounds 4 to 6 (``make eco-cfo``), the sign-off
of both configurations and the own checks, a seventh round for what that sign-off found (commit fe60142), and the
release. The stages ran on the pinned thread counts (12 for the ECO rounds, under jemalloc).

Rounds 4 to 6
-------------

Round 4 started again from round 3's routed database, and each round repeated run r13's and r14's figures where they
had run before; the chain nets of round 5 carry their own names (``..._clock``, commit 3b734bc).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup at SS, extracted
     - Hold at FF, extracted
     - Round, wall clock
   * - 4, sizing on extraction
     - 0 added, 51 resized, 11 moved, 276 nets rerouted
     - 23.6 min, 42.2 GB, 0 violations
     - -32.2 ps, TNS -0.120 ns
     - +5.1 ps
     - 40 min
   * - 5, register VT swap and useful skew
     - 44 scan flops of ``lrx_snr`` to SLVT in place (passes of 29, 9, 2 and 4), 2 chain buffers and 1 hold buffer
       added, 6 nets rerouted
     - 25.2 min, 42.2 GB, 0 violations
     - +13.2 ps
     - -6.7 ps (-5.5 ps at SS)
     - 41 min
   * - 6, repair on extraction
     - 3 hold buffers, 6 nets rerouted
     - 25.9 min, 42.2 GB, 0 violations
     - +13.1 ps
     - +5.1 ps
     - 41 min

Round 5's estimate with its new nets unwired was +6.2 ps setup and +5.1 ps hold at FF; the extraction gave +13.2 ps
setup and took the hold of three delayed registers' scan inputs to -6.7 ps at FF, which round 6's three hold buffers
mended (+6.1 ps at SS, +5.1 ps at FF). The shift mode met setup by +2,844.6 ps and hold by +19.5 ps at SS after round 6.

Sign-off of round 6's database
------------------------------

``signoff run signoff/lrx_top_cfo.toml --record --out build/signoff/lrx_top_cfo`` ran from 03:30 to 04:10 and ended::

    SIGNOFF FAIL lrx_top-cfo (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, ``equiv`` and ``rtl`` among them, on the netlist with the renamed chain nets (review row
R31), and ``frozen`` (6 of 6; 446 changes inside ``u_snr`` allowed by ``except``) and ``goals`` (7 of 7). Setup slack
+13.1 ps and hold +5.1 ps by sign-off's own extraction. The two misses:

- ``electrical``, ``port_buffers``: ``core_rst_n`` met logic with no buffer between. The edit joins each new cone to
  the routed net of the name that the patched netlist reads. For an input port that is the port's own net, ahead of
  the buffer the flow put in, so a new ``AND2`` of the cone loaded ``core_rst_n``; the same cell and a new buffer loaded
  ``test_mode`` the same way, which the check did not name.
- ``clocks``, ``slew``: three registers of ``u_combiner`` (``res_w[0][0]``, ``res_w[0][12]``, ``res_wide[3][6]``) read
  61.4 ps of clock slew at TT, against 60, in both modes. They sit 24 um from the driver of their leaf net
  ``clknet_leaf_443_core_clk_regs``, which no round changed; the routers moved its wiring as a neighbour's (M2 3.25 to
  2.97 um, M4 3.73 to 4.00 um) and its wire capacitance rose from 13.13 to 13.97 fF. With the flow's extraction and
  the TT libraries, the same pins read 57.7 ps on the release 1.1 database and 61.4 ps on round 6's; at SS, 62.6 and
  66.3 ps, the worst register clock pins of either database.

The run wrote its 15 figures to ``runs/signoff.csv`` under ``lrx_top-cfo``.

Round 7, electrical repairs
---------------------------

``flow/eco_electrical.tcl`` (commit fe60142), run as the ECO's seventh round whatever the previous extraction shows:

- every new cell that loads an input port beside the port's buffer moves to that buffer's output: the ``AND2``'s
  inputs from ``core_rst_n`` and ``test_mode`` and the new buffer's input from ``test_mode`` (3 pins, 4 nets);
- every clock net with a register clock pin over 63 ps of slew at SS (the release 1.1 database's worst, 62.6 ps) is
  routed again with a non-default rule: ``clknet_leaf_443_core_clk_regs`` alone.

A trial of the stage up to global routing on a copy of round 6's database gave those changes and no setup or hold
change with the nets unwired (+13.1 ps at SS, +5.1 ps at FF).

.. list-table::
   :header-rows: 1

   * - Try
     - Changes
     - Detailed routing
     - Flow's extraction
     - Far registers' clock slew at TT
   * - first, double width and double spacing (commit fe60142)
     - 3 pins moved, 1 clock net, 5 nets rerouted
     - 29.3 min, 42.2 GB, 3 violations left (Rect Only, on the clock net's wide M5 wire)
     - +13.0 ps setup at SS, +5.1 ps hold at FF
     - 49.6 ps
   * - second, double spacing at the layers' own width (commit 1147a5e)
     - 3 pins moved, 1 clock net, 5 nets rerouted
     - 28.1 min, 42.2 GB, 0 violations (176, 69, 33, 1, 1, 0 by iteration)
     - +13.1 ps setup at SS, +5.1 ps hold at FF; shift mode +2,844.6 ps setup and +19.5 ps hold at SS
     - 52.0 ps

The slews in the last column are OpenSTA's at TT with the flow's extraction (57.7 ps on release 1.1, 61.4 ps after
round 6). The first try was stopped during its timing measurements, its database put back to round 6's, and the
second try made from there, since double widths lie off the layers' width tables in the kit's technology file as
well. The leaf net now runs mostly on M5 to M7 (14.1 of its 23.0 um, against none of 21.0 um after round 6), on the clock
layers that the flow sets before global routing. The second try took 44 minutes, from 05:24 to 06:08.

Base sign-off
-------------

``make signoff-base`` (``signoff run signoff/lrx_top.toml``) on run r15's base database, with the sources of commit
41cf937, ran from 04:11 to 04:42, beside the seventh round's edits, and ended::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +49.5 ps and hold +5.2 ps, ``record`` 17 of 17, ``clocks`` 28 of 28 (the three registers of row R34 at 57.7 ps
by the flow's extraction). ``make own-checks`` on the same database ended with exit status 0 (clock report, cell
report, routed floorplan, scan shift of 8 chains, four-state reset, bit-exact units). The database's hash begins
a7e429e0.

Release 1.2
-----------

``signoff run signoff/lrx_top_cfo.toml --release --out build/signoff/release_cfo`` on the seventh round's database
(commit 1147a5e) ran from 06:09 to 06:48 and ended::

    SIGNOFF PASS lrx_top-cfo: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +13.1 ps and hold +5.1 ps; ``electrical`` 13 of 13 and ``clocks`` 28 of 28; ``frozen`` 6 of 6 with 446 changes
inside ``u_snr`` allowed by ``except``; ``goals`` 7 of 7 on the frozen figures: 8,632 cells added (goal at most 9,744),
2,689 removed (7,397), 4 moved (200), 39 resized, 13,143 nets rerouted (14,000); ``bench`` 18 of 18 (the five long
frames of ``levels`` among them), ``gatesim`` 24 of 24, ``mutants`` with the survivors 8, 14 and 24 of release 1.1,
``equiv`` 6 of 6 and ``rtl`` 7 of 7; ``record`` 17 of 17 against the figures that the sign-off of round 6 wrote.
That first run (--record) is the source of the ``lrx_top-cfo`` rows of ``runs/signoff.csv``; there was no time for a
--record run on the seventh round's database, whose figures differ from them only in wire length (792,650 against
792,690 um) and power (85.064 against 85.066 mW).

Beside the release run, on the same database: ``make eco-cfo-checks`` ended with exit status 0 (insertion 323.3 ps
at SS, skew of ``other`` 71.6 ps at SS and 72.3 ps at FF, every scheduled group within 11.2 ps, hold buffers 1.08%,
SLVT 18.50%, utilization 56.8%, 279 ports on their sides, 8 chains shift, four-state reset, bit-exact units,
residual offset 12.0 and 28.6 Hz at -18 dB, 5.2 and 15.0 Hz at 0 dB), and ``make views FLOW_VARIANT=cfo`` wrote the
hand-off views into ``build/views/cfo`` and read each back (``views read-back: PASS``). ``make release`` runs the two
one after the other; here they ran side by side to fit the session. ``make layout-picture FLOW_VARIANT=cfo`` drew
``doc/images/lrx_top_cfo_routed.png``.

Long frames, before and after: the frozen unit measures 180.9 Hz RMS and 435.7 Hz worst at -18 dB and 53.0 and
108.7 Hz at 0 dB, and its ``levels`` run fails the five long frames from symbols 3, 3, 7, 8 and 10; the patched unit
measures 12.0 and 28.6 Hz and 5.2 and 15.0 Hz, and passes them (limits 15 Hz RMS and 35 Hz worst).

Time
----

The rounds took 40 to 41 minutes each, as in run r15, and the second try of round 7 44 minutes. The first try's
detailed routing was held stopped (SIGSTOP at its start) from 04:19 until the base's sign-off ended at 04:42, so that
the two never ran together. With seven rounds, ``make signoff`` of both configurations from a clean checkout would
take about ten hours on this machine (base 3 h 11 min, edits 10 min, seven rounds of 40 to 45 minutes, the two
sign-off runs of 31 and 40 minutes and the own checks), against a session of about five and a half; it was not run
as one command (``signoff/pending`` row ``signoff_time``).
