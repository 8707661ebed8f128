r02: first placement of the full RTL and the outline
====================================================

The full RTL of about commit 50e04e6 was synthesized with ABC's area script (``ABC_AREA=1``, 156,705 cells and
25,802 um2) and placed through detailed placement in the first outline, 314.496 x 224.64 um, which had been sized from
the first synthesis as 1.25 times the synthesized area plus the macros over 0.56. The flow was that of commit
c487e5e. Timing was read afterwards with ``flow/report_timing.tcl`` (commit 6945c88) on the placed database, with
placement parasitics and ideal clocks.

Tool lines::

    [INFO GPL-0042] Number of overflowed tiles: 1051 (0.47%)
    worst slack max -180.0
    tns max -689737.8
    worst slack min -12.2
    Failing max paths at slow: 17057 endpoints
    Design area 28630 um^2 41% utilization.

The placed database held 21,448 um2 of cells and taps, which is 40.5% of the core with the macros. The synthesized
area counts the ABC buffers that the floorplan removes (``REMOVE_ABC_BUFFERS``), so the factor of 1.25 on it left the
core about a tenth too big, and routing could not come near 56%. The outline was derived again from the placed figure,
``(1.11 x 21,448 + 7,181) / 0.56`` at 1.4:1, which gave 278.208 x 198.72 um (commit 0d12713).

Of the 17,057 failing setup endpoints, 15,384 start at a port. This report did not name the ports, but in r03 all but
70 of such endpoints were scan-enable pins fed from ``scan_en``, which the flow's SDC leaves free and times at 450 ps
against ``core_clk``. The worst functional paths ran from the channel-estimate macro's read to
``u_combiner.total`` (-180.0 ps) and from the FFT's 32-word register file read straight into its write data
(-154.8 ps). Both have since been pipelined in the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
   * - core (um)
     - 314.496 x 224.64
   * - cells and taps (um2)
     - 21,448
   * - placed utilization
     - 40.5%
   * - setup WNS, TNS at SS
     - -180.0 ps, -689.7 ns
   * - hold WNS at FF
     - -12.2 ps
   * - SLVT share
     - 7.4%

Not checked in this run: the supply connections of the repair buffers (``global_connect`` did not yet run after each
placement stage, and ``make flow-checks`` failed on them).
