Floorplan
=========

lrx_top is placed flat in ASAP7 with its twelve SRAM macros. The floorplan follows the data flow from the sample ports
on the west edge to the demapper stream on the east edge. Everything here is built by the flow hooks in ``flow/`` from
the settings in ``flow/config.mk``, and ``make ci-place`` holds the placed result to it.

Outline
-------

Utilization is cells and taps plus macros over the core, measured on the routed database, with a target of 56% within
one point. The core was first sized from a detailed-placed database of the whole RTL as ``(g A_placed + A_macros) /
0.56`` at 1.4:1, where ``A_placed`` is the area of cells and taps after the scan swap and the placer's repair, and
``g`` = 1.11 allowed for the growth from detailed placement to routing (clock tree, hold buffers and repair). The first
global-routed run showed a growth of 3%, and the outline now comes from that run's area (below).

.. list-table:: Macro area
   :header-rows: 1

   * - Master
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,809
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 281
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468
   * - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - 102
   * - total
     - 12
     -
     - 7,181

The first outline (314.496 x 224.64 um) came from the first synthesis, 25,788 um2 times 1.25. Its placed run had
21,448 um2 of cells and taps (ABC's area script, scan flops, repair buffers), only 40.5% of that core, because the
synthesized area still counted the ABC buffers that the floorplan removes. A second outline of 278.208 x 198.72 um
followed from that placed figure, but the RTL had shrunk by 4% before the next run, whose placed database held
20,093 um2 of cells and taps (49.3%, below the window). The outline now follows that run:

- routed cells: 1.11 x 20,093 = 22,303 um2
- core: (22,303 + 7,181) / 0.56 = 52,650 um2
- height: sqrt(52,650 / 1.4) = 193.9 um, rounded to 194.4 um (90 steps of 2.16 um, the common step of the 0.27 um rows
  and the 0.048 um M4 tracks)
- width: 1.4 x 194.4 = 272.16 um (630 steps of 0.432 um, the common step of the 0.054 um sites and the M5 tracks)

The core is 52,908 um2 and the die, with a 2.16 um margin on each side for the grid, 276.48 x 198.72 um. With 10, 11
or 12% growth the routed utilization comes to 55.3, 55.7 or 56.1%. The height is rounded up rather than down, because
89 steps would put 11% growth at 57.0%, on the edge of the tolerance.

CI checks the placed database, so ``scripts/check_floorplan.py`` holds it to the window from which routing can reach
56% within one point with 10 to 12% growth. Macros do not grow, so the window's ends are

- low: ((0.55 x 52,908 - 7,181) / 1.12 + 7,181) / 52,908 = 50.6%
- high: ((0.57 x 52,908 - 7,181) / 1.10 + 7,181) / 52,908 = 53.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - cells and taps
     - 20,093 um2 (run r03)
     - 22,102 to 22,504 um2
   * - utilization
     - 51.5%, window 50.6 to 53.1%
     - 56% within one point

Every RTL change moves these figures, so the outline is derived again whenever the placed utilization leaves the
window, and from the first routed run.

The first run through the clock tree and global routing (r06) grew the cells and taps by only 3%, from 20,493 to
21,124 um2, because hold repair added 195 um2 and setup repair little more. Utilization there is 53.5%, outside the
target, and detailed routing adds no cell. With that area the outline for 56% is

- core: (21,124 + 7,181) / 0.56 = 50,545 um2
- height: sqrt(50,545 / 1.4) = 190.0 um, rounded to 190.08 um (88 steps of 2.16 um)
- width: 50,545 / 190.08 = 265.9 um, rounded to 266.112 um (616 steps of 0.432 um), 1.400:1
- utilization 55.96%; die 270.432 x 194.4 um, 52,572 um2

Run r07 built this outline (``flow/config.mk``). ``scripts/check_floorplan.py`` now takes the growth from placement
to routing as 2 to 5% (r06 grew 3.1% to global routing), which puts the placed window at 53.1 to 56.2%. r07's
global-placed database came to 54.6%, and its global-routed database to 55.8% (21,023 um2 of cells and taps, 1.400:1),
inside 56% within one point.

Releases 1.3 and 1.4 kept that outline while the cells grew. Run r19's routed database (release 1.4) held 21,778 um2
of cells and taps, 57.3% of the core, outside the tolerance. Run r20 laid the same RTL out in a core derived again from
that area, 269.136 x 192.24 um with the same 2.16 um margin, and routed at 55.9%. Its die of 273.456 x 196.56 um
(53,751 um2) broke the specification's outline, at most 52,600 um2 of die (sign-off ``goals``), so that outline was
dropped (``runs/r20_outline.rst``).

Within the die of 270.432 x 194.4 um the core can still grow if the margin shrinks. A margin of 0.432 um on the west
and east sides (one step of sites and M5 tracks), with 2.16 um kept on the north and south sides for the rows and M4
tracks, gives a core of 269.568 x 190.08 um (51,239 um2, 1.418:1, within the 0.02 tolerance of the aspect check) and
56.5% with run r19's area. Run r21 placed it on release 1.4's RTL at 55.1%, and ``flow/config.mk`` takes it since
commit 480b6d6 (``CORE_MARGIN_X`` = 0.432, ``CORE_MARGIN_Y`` = 2.16). Run r22 (release 1.5) placed 55.3% (21,150 um2
of cells and taps) and routed 56.7% in it (21,886 um2 after the last ECO round). The feed points of the sign-off
configuration were printed again from r22's floorplan, since the core and its straps moved 1.728 um west.

Macro placement
---------------

``flow/macro_place.tcl`` finds each macro by instance path and checks its master, then places it from a table. The x
positions are fractions of the core width, so the plan survives a change of outline. Every macro has its pins on its
west edge on M4, so R0 faces them west and MY faces them east, toward the logic that uses them. A macro is flush with a
core edge or at least 14 um from it.

.. list-table:: Macro placement of run r22 (die coordinates of the lower-left corner, um)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - x
     - y
     - Position
   * - ``u_detector.u_delay_ram.u_macro``
     - ``fakeram7_128x64``
     - MY
     - 22.032
     - 86.400
     - west third, pins east to the detector
   * - ``u_replay.u_ring_a0.u_macro``
     - ``fakeram_256x64``
     - R0
     - 59.616
     - 150.240
     - flush north, pins west to the NCO
   * - ``u_replay.u_ring_a1.u_macro``
     - ``fakeram_256x64``
     - MY
     - 76.336
     - 150.240
     - abuts A0, pins east to the FFT
   * - ``u_replay.u_ring_b0.u_macro``
     - ``fakeram_256x64``
     - R0
     - 59.616
     - 2.160
     - flush south, pins west to the NCO
   * - ``u_replay.u_ring_b1.u_macro``
     - ``fakeram_256x64``
     - MY
     - 76.336
     - 2.160
     - abuts B0, pins east to the FFT
   * - ``u_fft.u_delay128.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 116.208
     - 80.400
     - middle third, on the centre line
   * - ``u_fft.u_delay64.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 137.808
     - 16.176
     - middle third, 14 um from the south edge
   * - ``u_fft.u_delay32.u_macro``
     - ``fakeregfile_32x46``
     - R0
     - 162.000
     - 74.784
     - middle third, below the centre line
   * - ``u_viterbi.u_decision_ram.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 127.008
     - 150.240
     - 14 um from the north edge
   * - ``u_bin_pair.u_pair_ram.u_macro``
     - ``fakeram7_256x32``
     - R0
     - 159.408
     - 136.224
     - 14 um from the north edge, toward the combiner
   * - ``u_combiner.u_est_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 212.544
     - 55.200
     - east third, pins west to the bin pairing and combiner
   * - ``u_combiner.u_weight_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 253.280
     - 55.200
     - flush east, pins west into the combiner channel

- The detector's delay line sits in the west third, with its pins toward the detector and the rings.
- The four ring macros stand west of centre in two back-to-back pairs, chain A's pair flush with the north edge and
  chain B's flush with the south edge. Each pair faces one macro's pins west, toward the NCO and the ring writes, and
  the other's east, toward the FFT that reads the rings.
- The three FFT register files are spread over the middle third, at least 30 um apart, so that each draws from a
  different bump of the 30 um array. The bin-pairing macro and the Viterbi decisions sit near the north edge.
- The channel estimate and the weights stand on the east side, both facing west, with a 24 um channel in front of the
  weights for the combiner.

Rows are cut within 2.16 um of every macro (``MACRO_KEEPOUT``), which is the keep-out. Channels under 10 um between two
macros, or between a macro and the core edge, get a soft blockage so that the placer leaves them to buffers and routing.
This plan has none: the rings of a pair abut, and every other gap is wider.

Pins
----

``flow/pins.tcl`` constrains each group of ports to its side before the pin placer runs, and leaves out any edge behind a
macro that is flush with it. Pins are on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
   * - ``adc_a_*``
     - west, upper half (chain A's rings are north)
   * - ``adc_b_*``
     - west, lower half
   * - ``dm_*``
     - east
   * - ``reg_*``
     - north, west fifth
   * - ``mac_*``, ``rf_*``
     - north, from 40% of the width eastward
   * - ``core_clk``, ``core_rst_n``
     - south, within 2 um of the centre
   * - ``scan_*``, ``test_mode``
     - south, east of the clock

Power grid
----------

The grid in ``flow/pdn.tcl`` is a mesh from M1 to M9, with the block's supply pins on M9. Signal routing is limited to M2
to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``), inside the M1 to M7 of the specification.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 5.4
     -
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 5.4
     - both nets cross every macro, the 6 um wide register file included
   * - M8
     - 1.6
     - 10.8
     -
   * - M9
     - 1.6
     - 10.8
     - supply pins

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, because the default via arrays
break the deck's cut spacing. Each macro has its own grid of M5 and M6 straps over its M4 supply rails, joined to the M7
straps above it. An earlier M7 pitch of 10.8 um left the two narrowest register files without a strap of one net, which
``make flow-checks`` reported as unconnected (PSM-0069).

The sign-off configuration feeds the grid at ``power.sources``: a 30 um bump array centred on the die, VDD and VSS
alternating, with three points on each M9 strap of the bump's net under its 16 um pad. ``flow/power_sources.tcl``
prints those points from a floorplanned database.

Checks
------

``make ci-place`` runs the flow through global placement and then two checks on the placed database:

- ``flow/ci_checks.tcl``, once for each mode's SDC: every object query in the SDC must match something, ``check_setup``
  must report no unconstrained endpoint, missing clock, loop or generated-clock fault, every macro must be fixed, in R0
  or MY, inside the core, on the manufacturing grid and clear of the others, and every supply pin must be on its net,
  with ``check_power_grid`` clean on VDD and VSS.
- ``scripts/check_floorplan.py`` holds the database and the settings to the plan: outline and aspect ratio, placed
  utilization in the window derived under Outline, macro orientation and edge clearance, keep-outs, soft blockages in
  narrow channels, pin sides, signal routing layers and the scan chains.

The runs log keeps each placed run. The first clean pass of ``make ci-place`` was run r04, in this outline, with
52.4% placed and both SDCs' flow checks clean; ``make signoff-early`` passed on the same database. The figures below are
from the last run with the flow's own settings (run r05, commit 769db7f), with placement parasitics and ideal clocks. Setup is read
at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Target
   * - utilization
     - 52.3% (20,493 um2 cells and taps, scan flops included, and 7,181 um2 macros)
     - 56% routed within one point; placed window 50.6 to 53.1%
   * - aspect ratio
     - 1.400
     - 1.4:1
   * - setup WNS, TNS of functional paths
     - -15.6 ps, -0.1 ns (12 endpoints)
     - about -45 ps at this stage
   * - setup WNS, TNS of ``scan_en`` paths
     - -99.3 ps, -125.0 ns
     -
   * - hold WNS
     - -10.7 ps, on macro inputs before hold repair
     - 0 after repair
   * - SLVT share of cells
     - 16.3% (RVT 67.0%, LVT 16.8%)
     - at most 25%
   * - placer's overflowed tiles
     - 0.86%
     -

.. figure:: images/lrx_top_placed.png
   :width: 600

   Run r05 after detailed placement: the twelve macros and the placement density.

The floorplan check fails on a wrong setting given on make's command line, for example::

    make check-floorplan FLOW_CHECK_VARS="MAX_ROUTING_LAYER=M9"

On the first placed database this printed::

    FAIL: signal routing M2 to M9, the plan gives M1 to M7
    FLOORPLAN CHECK FAILED

The utilization window failed where it should: on r03's database, placed in the previous outline after the RTL had
shrunk, it printed::

    FAIL: placed utilization 49.3% (20093 um2 cells and taps, 7181 um2 macros); routed target 56% +-1, placed window 50.5 to 53.0%

``make flow-checks`` was seen to fail in the same way on deliberate faults in copies of a database and the SDC: a
``set_false_path`` on a port that does not exist (``get_ports no_such_port matches nothing``), the functional SDC
without the demapper's output delays (66 unconstrained endpoints), and a ring macro moved onto its neighbour, turned to
R90 and unfixed, with one cell's VDD pin disconnected (four failures). Its first run on a floorplan also found the two
narrowest register files off the M7 straps (PSM-0069), which the 5.4 um M7 pitch mended.
