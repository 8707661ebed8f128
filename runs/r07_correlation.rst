r07 correlation: global-route estimate against extraction
=========================================================

Run r07 met setup at global route (-0.4 ps, ``estimate_parasitics -global_routing``) and missed it by 40.8 ps at SS
on the extracted database, and 49 pins came out over the 0.32 ns slew limit at SS that the estimate had passed. We
timed r07's global-routed database ``5_1_grt.odb`` twice in one OpenSTA session at SS, once with the extracted
``6_final.spef`` (the same file as sign-off's ``SS.spef`` but for its date line) and once with the global-route
estimate, so that the netlist, the placement and the functional SDC (scan controls held, as in sign-off) are the same
and only the parasitics differ. The estimate reproduces the flow's figure and the SPEF reproduces sign-off's::

    worst slack max -40.76      (extracted)
    tns max -203.54
    worst slack max -0.37       (global-route estimate)
    tns max -0.37

``scripts/correlation.tcl`` ran the session, through ORFS as ``flow/flow.mk`` runs its checks, on one thread with
the slow corner alone::

    CORRELATION_DIR=$PWD/build/corr make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$PWD/build/corr/work FLOW_VARIANT=r07 CORNERS=slow NUM_CORES=1 \
        run RUN_SCRIPT=$PWD/scripts/correlation.tcl \
        CHECK_ODB=<copy of 5_1_grt.odb> CHECK_SDC=$PWD/constraints/lrx_top_func.sdc CHECK_SPEF=<r07>/6_final.spef
    python3 scripts/correlation.py --work build/corr --def <r07>/6_final.def --spef <r07>/6_final.spef \
        --layer-rc $FLOW_HOME/platforms/asap7/setRC.tcl

The session writes the 200 worst setup paths at the extracted figures, times the same pins again on the estimate, and
writes the estimate as a SPEF. It then writes the estimate seven more times with one layer at 1 fF/um and the others
near zero, which gives each net's length on each layer as the estimate sees it. ``scripts/correlation.py`` sets these
against the extracted SPEF and the routed lengths of ``6_final.def`` (2.5 minutes). The endpoint and slew comparisons
and the trial layer values below came from a second session of the same kind, not committed.

Diagnosis
---------

We fitted the extracted capacitance and resistance of the 9,061 signal nets of 20 um or more against their routed
length on each layer. On M3 to M6 the platform's ``set_layer_rc`` capacitance is within 8% of the extraction and its
resistance 4% to 16% higher. M2 is 15% high in capacitance and 54% in resistance, and M7 is 24% low in capacitance:

.. list-table::
   :header-rows: 1

   * - Layer
     - C extracted (fF/um)
     - C platform (fF/um)
     - R extracted (ohm/um)
     - R platform (ohm/um)
   * - M2
     - 0.161
     - 0.185
     - 30.0
     - 46.2
   * - M3
     - 0.151
     - 0.154
     - 31.3
     - 36.3
   * - M4
     - 0.175
     - 0.189
     - 17.9
     - 20.3
   * - M5
     - 0.175
     - 0.172
     - 18.6
     - 19.3
   * - M6
     - 0.180
     - 0.176
     - 11.2
     - 11.9
   * - M7
     - 0.193
     - 0.147
     - 11.6
     - 12.5

A via came out at 17.6 ohm against the platform's 17.2. Only M7's capacitance is clearly low, and M7 carries 0.5%
of the signal wire. Detailed routing followed the guides: on nets of 20 um or more the routed length is 92% to 96% of
the global-route length. On short nets the estimate is the longer one, because it runs every pin to its gcell centre
on M2 (359,892 um of M2 against 170,356 um routed), so nets under 5 um carry 1.85 times their extracted capacitance.
Over the whole design the estimate is therefore pessimistic (signal nets 154,752 fF against 120,389 fF extracted),
and the median endpoint within 150 ps of failing reads 26.5 ps worse on the estimate than on the extraction.

The endpoints that fail are the exception. Their extra delay sits on long nets in dense upper-layer routing, where
coupling makes up 58% to 64% of the extracted capacitance, and on the placer's high-fanout buffer trees. The 200
worst paths, extracted minus estimate:

.. list-table::
   :header-rows: 1

   * - Nets of the worst paths
     - Nets
     - Routed / estimated length
     - C extracted / estimated
     - R extracted / estimated
     - Wire delay extracted / estimated (ps)
   * - under 5 um
     - 475
     - 0.62
     - 0.59
     - 0.67
     - 0.2 / 0.2
   * - 20 to 50 um
     - 66
     - 0.96
     - 1.01
     - 0.92
     - 6.1 / 5.4
   * - 50 to 100 um
     - 101
     - 0.97
     - 1.08
     - 0.95
     - 13.8 / 11.5
   * - top layer M6
     - 65
     - 0.99
     - 1.11
     - 0.96
     - 14.8 / 12.2
   * - top layer M7
     - 18
     - 0.99
     - 1.20
     - 0.96
     - 12.5 / 9.7
   * - fanout 32 or more
     - 19
     - 0.89
     - 0.92
     - 0.95
     - 30.0 / 24.3

Timed through the same pins, the 21 failing paths were 36.7 ps optimistic on the estimate on average and 77.8 ps at
most. Long nets of 50 um or more gave +19.4 ps of it, buffer trees of fanout 16 or more +8.7 ps, nets of 20 to 50 um
+6.9 ps and short nets +4.0 ps, while the clock gave 5.0 ps back. The clock tree reads 25 to 28 ps later on the
estimate, but launch and capture move together. Its nets are routed at double spacing, which brings coupling down to
32% of their extracted capacitance (51% on signal nets), and the estimate carries 37% more capacitance on them than
the extraction. The worst path shows the buffer-tree effect. ``place13864`` (``BUFx10_ASAP7_75t_L``, 63 loads, 159 um
on M2 to M6) drives the 43-load ``place13863``::

    extracted:                 305.26  101.56  685.70 v place13863/A (BUFx12f_ASAP7_75t_SL)
                43   27.88     40.48   61.37  747.07 v place13863/Y (BUFx12f_ASAP7_75t_SL)
    estimated:                 228.18   75.38  697.52 v place13863/A (BUFx12f_ASAP7_75t_SL)
                43   27.55     37.54   53.51  751.03 v place13863/Y (BUFx12f_ASAP7_75t_SL)

The net's wire capacitance is 15% over the estimate and its resistance 3%, yet the wire delay to the far buffer is 35%
over, because the routed tree reaches that pin through more of the net's resistance than the estimated tree does.

The 49 slew pins lie on ten nets, each driven by a weak cell over 83 to 108 um on M2 to M6 (one also on M7) with two
to five loads. Their routed length matches the estimate within 1.5% and their resistance within 10%, but their
extracted capacitance is 14% to 30% higher, and the slew follows it:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Loads
     - Routed (um)
     - C est / ext (fF)
     - Slew est / ext (ps)
   * - ``_168801_``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - 102.9
     - 18.1 / 22.7
     - 313.3 / 390.1
   * - ``_168555_``
     - ``INVx1_ASAP7_75t_R``
     - 5
     - 107.6
     - 17.4 / 22.0
     - 306.7 / 376.9
   * - ``_170250_``
     - ``INVx1_ASAP7_75t_R``
     - 5
     - 96.2
     - 16.7 / 19.3
     - 300.2 / 346.0
   * - ``_170219_``
     - ``INVx1_ASAP7_75t_R``
     - 5
     - 87.3
     - 15.3 / 19.7
     - 271.9 / 343.4
   * - ``_283820_``
     - ``AO21x1_ASAP7_75t_R``
     - 4
     - 89.3
     - 15.6 / 17.8
     - 306.2 / 341.1
   * - ``_285729_``
     - ``AND3x1_ASAP7_75t_R``
     - 3
     - 97.0
     - 16.9 / 19.5
     - 288.1 / 333.2
   * - ``_169269_``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - 87.2
     - 15.4 / 18.1
     - 281.5 / 327.3
   * - ``_169459_``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - 86.5
     - 15.1 / 18.8
     - 267.6 / 326.1
   * - ``_169745_``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - 83.6
     - 14.5 / 18.9
     - 254.7 / 326.1
   * - ``_234769_``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 86.6
     - 15.3 / 19.6
     - 256.2 / 325.2

The slews are the worst over each net's pins. Over all long nets of the design the extracted capacitance is 0.90
times the estimate at the median, 1.15 at the 95th percentile and 1.29 at the 99th: the slew nets sit in that tail.

Correction
----------

The gap is a spread from net to net, and per-layer values cannot remove it. We tried three sets of layer values on a
copy of ``5_1_grt.odb`` and compared the worst slack of every endpoint within 150 ps of failing:

- M7 at 0.195 fF/um,
- M2 at 0.095 fF/um, which takes out the pin-access excess, with M7 at 0.195,
- every layer at its fit against global-route length.

M2 moved the median gap from -26.5 to +2 ps, but the spread stayed at 17 to 18 ps standard deviation, so the failing
endpoints then read 26 to 76 ps positive on the estimate and a margin had to grow by the same amount. M7 alone helped
by about 1 ps. We therefore propose no layer file. The platform's values stay, with their pessimism on short nets, and
repair aims past the spread with margins. Run r07's figures support these settings in ``flow/config.mk``, at global
route and before it:

- ``SETUP_SLACK_MARGIN = 50`` (ps). The 21 failing endpoints read 11.6 to 47.1 ps on the estimate. A margin of
  20 ps leaves 16 of them, and 50 ps leaves none. The gap reaches 53.4 ps at the 99.9th percentile of the 4,927
  endpoints compared.
- ``SLEW_MARGIN = 25`` (%). The estimate then limits slew to 240 ps, and every pin over 320 ps extracted is above
  that. At 20% the estimate limit of 256 ps leaves seven pins (the nets of ``_169745_`` and ``_234769_``, 253 to
  256 ps on the estimate).
- ``CAP_MARGIN = 20`` (%) stays. No pin exceeded its capacitance limit at sign-off (worst slack 7.1 fF of
  23.0 fF), and 20% covers the 95th to 99th percentile of the capacitance spread above.

Check on a copy of ``5_1_grt.odb`` at SS with the functional SDC and the platform's values, over the endpoints within
150 ps of failing and the 90,878 pins of nets of 30 um or more:

.. list-table::
   :header-rows: 1

   * - Setting
     - Failing at extraction but passed by the estimate
     - Flagged by the estimate
   * - setup margin 0 ps
     - 21 of 21 endpoints
     - 1 endpoint
   * - setup margin 20 ps
     - 16
     - 377 endpoints
   * - setup margin 50 ps
     - 0
     - 1,589 endpoints
   * - slew margin 0%
     - 50 pins
     - 0 pins
   * - slew margin 20%
     - 7
     - 380 pins
   * - slew margin 25%
     - 0
     - 670 pins

The margins work on r07's netlist and nets, and repair changes both. ORFS applies ``SETUP_SLACK_MARGIN`` at the
floorplan and clock tree stages as well, on placement parasitics, whose gap we did not measure. At 50 ps four times as
many endpoints must be repaired as at 20 ps, at a cost in area and runtime that we did not measure. The larger part of
the gap sits on placer buffer trees of high fanout and on weak cells driving long nets, so capping the fanout of
placement buffers and upsizing such drivers would narrow the spread and let the margins come down. The check counts 50
slew pins over 320 ps rather than 49, because the output of ``_285729_`` (328 ps) meets a limit of its own.

Not run
-------

- The fast corner (sign-off's three slew pins at FF) and hold were not compared.
- No flow run with the new margins was made, so their effect on area and on the extracted result is not known.
- The clock tree's 25 to 28 ps of pessimism on the estimate matters for the macro clocks that are hung on global-route
  parasitics. It was measured but not corrected here.
