Capacitance correlation of the four-lane derivative
===================================================

The four-lane derivative is built in two levels, the lane ``sova_lane`` and the top level
``hurley_sova_x4``, which places the lane four times along the strip with a channel of 35 rows over
the lanes and the hub between lanes 1 and 2. Each level is held to the correlation targets of
release 1.0 against its own sign-off run: 90% of the nets over 20 um (clock nets counted) within
10% of the sign-off command's extraction, and the global-route WNS within 25 ps of the signed-off
WNS for each clock. Both levels were built with release 1.0's layer values and a copy of its
capacitance model, and run X5 found 67.2% of the lane's 1,203 nets and 58.4% of the top level's
4,501 nets within 10%, with the WNS target met. This record fits each level's own layer values and
model, measures them, and bins the nets that still miss. The method and the earlier attempts are
those of the record "Capacitance correlation of the global route".

Summary
-------

.. list-table:: Nets over 20 um within 10% of the sign-off command's extraction
   :header-rows: 1

   * - Estimate
     - Lane (LW5)
     - Top level (XW4)
     - Run
   * - global route at release 1.0's values, no model
     - 45.6%
     - 46.7%
     - F1
   * - release 1.0's model, as built
     - 67.2%
     - 58.4%
     - X5
   * - the level's own values and model, in-sample
     - 69.2%
     - 61.0%
     - F1, F2
   * - the same, each half of the nets judged by fits to the other half
     - 67.9%
     - 60.2%
     - F3

Release 1.0 itself reached 65.0% in-sample and 64.8% held out (C1), and 65.7% on a layout its
model had not seen (R9). The own fits gain 2.0 points at the lane and 2.6 at the top level
in-sample, and 0.7 and 1.8 points held out. The target stays far off at both levels. The WNS
figures of X5 (lane 0.7 ps, top level 19.5 ps on ``clk``) do not move here, because the timing of
the global-route stage changes only when the levels are built again with the new files.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - LW5, XW4
     - whole sign-off runs of the lane and the top level on CI's build of a6b14e9 (record of the
       first full pass), whose layouts have not changed since
   * - X5
     - ``make x4-checks`` on the same build, with release 1.0's values and model
   * - F1
     - the fits of each level by calling ``flow/correlate.py --fit`` and ``flow/capacitance_model.py
       fit`` on a frozen copy of that build's flow folders and of LW5 and XW4, then
       ``capacitance_model.py apply`` on the plain estimate and ``correlate.py --estimate`` on the
       result
   * - F2
     - ``make x4-fit`` and ``make x4-correlation-bins`` for each level on the same copy
   * - F3
     - held-out halves, in a session by hand with the functions of the two scripts
   * - F4
     - the saved global route of each level estimated again by the layout tool, at release 1.0's
       values and at the new ones, to check the repricing
   * - F5
     - the long nets of F2's bins by where their routed wire lies in ``final.def``, in a session
       by hand
   * - F6
     - trials by hand of further model terms, held-out halves
   * - F7
     - the new values with a model that was not fitted at them, in a session by hand

The fits
--------

Each level has its own ``layer_rc.tcl`` and ``capacitance_model.txt`` in ``flow/sova_lane`` and
``flow/hurley_sova_x4``. Both files are generated, and their headers name the layout and the
sign-off run (LW5 or XW4 on the build of a6b14e9) and the values in force when the layout was
built.

The layer fit scales each net's global-route estimate by its routed split over the layers, so it
needs the estimate before the model (``6_grt_estimate_ss.spef``, not the rescaled
``6_grt_ss.spef``) and the values that made it. Both levels were built with release 1.0's values.
The lane's old ``layer_rc.tcl`` only sourced release 1.0's file, and ``correlate.py`` reads the
``set_layer_rc`` lines of the file it is given, so with that file the fit would have taken the
platform's values as the ones in force. We gave it ``flow/hurley_sova/layer_rc.tcl``, and
``correlate.py --fit`` now stops (exit 2) on a file without values.

.. list-table:: Capacitance per layer (fF/um)
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Lane, 1,084 signal nets (LW5)
     - Top level, 4,326 signal nets (XW4)
   * - M2
     - 0.1428
     - 0.1267
     - 0.1217
   * - M3
     - 0.1637
     - 0.1334
     - 0.1267
   * - M4
     - 0.1834
     - 0.1890
     - 0.1945
   * - M5
     - 0.1821
     - 0.1640
     - 0.1833
   * - M6
     - 0.1409
     - 0.1427
     - 0.1474
   * - M7
     - 0.1362
     - 0.1233
     - 0.1417

The model rescales the estimate that the stage makes at the level's own values, so it must be
fitted to that estimate too. ``capacitance_model.py`` takes ``--priced-with`` (the values that made
the estimate) and ``--price-at`` (the values to fit at) and reprices each net by the split of its
guides over the layers before the fit. It does the same in ``apply``. The repricing factors lie at
0.815, 0.887 and 0.973 (lane) and 0.773, 0.875 and 1.033 (top level) at the 10th, 50th and 90th
percentile. The layout tool's own estimate of the saved global route at both sets of values (F4)
agrees with the repricing within 1% on 90.4% of the lane's long nets and 86.0% of the top level's
(0.991 to 1.004 and 0.994 to 1.009, 10th to 90th percentile). Without the repricing the new
values would cost more than the fit gains (F7):

.. list-table:: Nets over 20 um within 10%, estimate at the new values (F7)
   :header-rows: 1

   * - Model
     - Lane
     - Top level
   * - release 1.0's
     - 57.7%
     - 49.2%
   * - fitted to the estimate at release 1.0's values
     - 54.1%
     - 52.4%
   * - fitted to the repriced estimate (committed)
     - 69.2%
     - 61.0%

``x4/correlation.mk`` repeats both fits from the live build. ``make x4-fit LEVEL=sova_lane`` (or
``hurley_sova_x4``) reads the level's flow folder and sign-off run through ``X4_LANE_DIR``,
``X4_TOP_DIR``, ``LANE_SIGNOFF_DIR`` and ``X4_SIGNOFF_DIR``, writes both files to ``X4_FIT_OUT``
(default ``flow/LEVEL``), applies the new model to the plain estimate and reports the in-sample
share. ``X4_FIT_IN_FORCE`` names the values the layout was built with. It defaults to the level's
own file, and the rule stops when the global-route stamp of the layout records another version of
that file, or when the file holds no values. For LW5 and XW4 it must be
``flow/hurley_sova/layer_rc.tcl``. ``X4_FIT_RUN`` and ``X4_FIT_BUILD`` go into the headers.
``make x4-correlation-bins LEVEL=...`` writes the bins of ``X4_BINS_ESTIMATE`` priced at
``X4_BINS_LAYER_RC``. F2 ran both on the frozen copy:

.. code-block:: text

   make x4-fit LEVEL=sova_lane SETUP_DIR=<copy>/setup X4_LANE_DIR=<copy>/x4/lane \
     LANE_SIGNOFF_DIR=<copy>/signoff/sova_lane X4_FIT_IN_FORCE=flow/hurley_sova/layer_rc.tcl \
     X4_FIT_RUN=LW5 X4_FIT_BUILD=a6b14e9 X4_FIT_OUT=<work>/out_sova_lane X4_CHECK_DIR=<work>
   nets     count  within 10%  estimate / extraction (10th, 50th, 90th percentile)
   all       1203       69.2%  0.878 0.997 1.133
   signal    1084       67.1%  0.874 0.998 1.137
   clock      119       89.1%  0.923 0.996 1.081

The same rule for the top level (XW4) printed::

   all       4501       61.0%  0.864 0.997 1.189
   signal    4326       60.4%  0.864 0.997 1.193
   clock      175       76.6%  0.896 0.994 1.109

The four files that F2 wrote equal F1's byte for byte, and so do the rescaled estimates. F3 fitted
both the layer values and the model to one half of the nets (alternate names in sorted order) and
judged the other half with ``correlate.py``'s measure. It gives 67.9% at the lane (signal 66.0%,
clock 85.7%) and 60.2% at the top level (signal 59.8%, clock 70.9%). The model's own held-out line
in its header, over the nets with 10 um of guides or more, reads 66.6% (lane) and 59.8% (top
level).

Release 1.0's files and its build do not change. Without the new options both scripts write what
they wrote before. ``capacitance_model.py apply`` with the lane's old model gave a file equal to
the lane's ``6_grt_ss.spef``, and the fits and check reports of the old and new scripts are equal.
``tests/x4_correlation_fails.sh`` passes at both levels on the frozen copy, and
``tests/correlation_fails.sh`` on the lane's layout and LW5, since release 1.0's layout was not at
hand.

The nets that miss
------------------

The bins are ``flow/correlation_bins.py`` on F2's rescaled estimate, priced at the level's new
values, against LW5's and XW4's extractions. Regions come from F5 and give a net to the area that
holds over half of its routed wire. The script's regions follow release 1.0's module names, which
the lane's flattened cells do not carry, so for the lane the floorplan's areas stand in. The wire
and neighbour parts are as in release 1.0's record (10th, 50th and 90th percentile).

.. list-table:: Lane, 1,203 nets over 20 um (F2, F5)
   :header-rows: 1

   * - Bin
     - Nets
     - Within 10%
     - Over / under
     - Led by wire / neighbours
     - Wire part
     - Neighbour part
   * - all
     - 1,203
     - 69.2%
     - 194 / 176
     - 126 / 244
     - 0.82 0.98 1.16
     - 0.83 1.01 1.25
   * - bank group (four banks and their cross-shaped channel)
     - 375
     - 54.1%
     - 86 / 86
     - 48 / 124
     - 0.82 1.01 1.21
     - 0.79 0.98 1.27
   * - above the banks
     - 177
     - 72.3%
     - 24 / 25
     - 14 / 35
     - 0.84 1.00 1.13
     - 0.86 0.98 1.21
   * - east half
     - 529
     - 74.5%
     - 76 / 59
     - 56 / 79
     - 0.82 0.97 1.14
     - 0.86 1.03 1.24
   * - clock
     - 119
     - 89.1%
     - 7 / 6
     - 8 / 5
     - 0.79 0.92 1.08
     - 0.93 1.07 1.28
   * - mostly M3
     - 265
     - 76.6%
     - 41 / 21
     - 31 / 31
     - 0.90 1.03 1.19
     - 0.85 0.98 1.17
   * - mostly M5
     - 353
     - 62.0%
     - 57 / 77
     - 43 / 91
     - 0.80 0.91 1.06
     - 0.88 1.09 1.31
   * - mostly M6
     - 216
     - 63.4%
     - 45 / 34
     - 21 / 58
     - 0.84 1.00 1.19
     - 0.79 1.01 1.26
   * - 20 to 30 um
     - 468
     - 61.8%
     - 101 / 78
     - 67 / 112
     - 0.85 1.00 1.19
     - 0.83 0.98 1.24
   * - 50 to 100 um
     - 279
     - 77.4%
     - 32 / 31
     - 13 / 50
     - 0.82 0.96 1.09
     - 0.85 1.06 1.27
   * - fanout 1
     - 53
     - 32.1%
     - 28 / 8
     - 7 / 29
     - 0.74 0.94 1.20
     - 0.87 1.16 1.50
   * - fanout 2
     - 186
     - 47.8%
     - 43 / 54
     - 26 / 71
     - 0.81 1.03 1.23
     - 0.77 0.96 1.29
   * - fanout 9 and more
     - 577
     - 81.3%
     - 63 / 45
     - 41 / 67
     - 0.84 0.99 1.15
     - 0.86 1.01 1.23

Three signal nets have no area with over half their wire. The rows left out lie between those
shown. Nets mostly on M2, M4 and M7 reach 72.7%, 78.7% and 69.7%, nets of 30 to 50 um 71.7%, and
nets of 3 to 4 and 5 to 8 loads 64.7% and 70.5%. In the bank group the nets at the banks' pins (190) reach
55.3% and the nets that pass through it (185) 53.0%, against 73.8% for the 709 signal nets
elsewhere.

.. list-table:: Top level, 4,501 nets over 20 um (F2, F5)
   :header-rows: 1

   * - Bin
     - Nets
     - Within 10%
     - Over / under
     - Led by wire / neighbours
     - Wire part
     - Neighbour part
   * - all
     - 4,501
     - 61.0%
     - 950 / 806
     - 817 / 939
     - 0.87 1.17 1.45
     - 0.68 0.85 1.17
   * - channel over the lanes
     - 1,526
     - 55.6%
     - 381 / 296
     - 353 / 324
     - 0.94 1.23 1.54
     - 0.66 0.81 1.08
   * - of these over lanes 0 and 1
     - 1,168
     - 55.4%
     - 310 / 211
     - 281 / 240
     - 0.98 1.26 1.56
     - 0.66 0.79 1.05
   * - of these over lanes 2 and 3
     - 358
     - 56.4%
     - 71 / 85
     - 72 / 84
     - 0.86 1.15 1.44
     - 0.68 0.87 1.14
   * - hub
     - 2,568
     - 64.4%
     - 448 / 467
     - 380 / 535
     - 0.84 1.16 1.41
     - 0.69 0.86 1.20
   * - west column (west of lane 0)
     - 232
     - 47.0%
     - 103 / 20
     - 60 / 63
     - 0.87 1.04 1.27
     - 0.85 1.05 1.25
   * - clock
     - 175
     - 76.6%
     - 18 / 23
     - 24 / 17
     - 0.93 1.10 1.28
     - 0.81 0.90 1.04
   * - script's region lane
     - 812
     - 55.9%
     - 199 / 159
     - 192 / 166
     - 0.87 1.19 1.48
     - 0.67 0.85 1.14
   * - script's region hub
     - 3,033
     - 62.2%
     - 589 / 556
     - 505 / 640
     - 0.86 1.18 1.44
     - 0.68 0.85 1.18
   * - script's region link
     - 481
     - 55.9%
     - 144 / 68
     - 96 / 116
     - 0.91 1.17 1.44
     - 0.69 0.89 1.19
   * - mostly M2
     - 700
     - 54.7%
     - 241 / 76
     - 223 / 94
     - 1.06 1.35 1.63
     - 0.65 0.77 1.03
   * - mostly M3
     - 434
     - 53.0%
     - 185 / 19
     - 125 / 79
     - 0.97 1.18 1.42
     - 0.75 0.91 1.20
   * - mostly M4
     - 1,249
     - 70.2%
     - 175 / 197
     - 132 / 240
     - 0.79 1.10 1.30
     - 0.75 0.89 1.28
   * - mostly M6
     - 1,253
     - 57.2%
     - 235 / 301
     - 227 / 309
     - 0.95 1.26 1.45
     - 0.64 0.79 1.08
   * - 20 to 30 um
     - 1,621
     - 61.9%
     - 366 / 252
     - 316 / 302
     - 0.88 1.16 1.45
     - 0.70 0.87 1.16
   * - 50 to 100 um
     - 1,206
     - 57.5%
     - 266 / 246
     - 209 / 303
     - 0.85 1.18 1.40
     - 0.68 0.86 1.21
   * - fanout 1
     - 2,796
     - 56.3%
     - 678 / 543
     - 576 / 645
     - 0.87 1.18 1.47
     - 0.67 0.85 1.18
   * - fanout 9 and more
     - 339
     - 74.3%
     - 50 / 37
     - 52 / 35
     - 0.95 1.16 1.38
     - 0.75 0.87 1.03

The script's regions take a net to a lane when all its named cells sit next to one lane, and to
the hub when they sit in the hub's modules. Again the rows left out lie between those shown. Nets
mostly on M5 and M7 reach 64.0% and 59.1%, nets of 30 to 50 um 62.4%, and nets of 2, 3 to 4 and 5
to 8 loads 63.0%, 69.5% and 72.2%. Nearly two thirds of the top level's long nets have one load.
Over the long nets the router lays 17% less M3 and 21% more M5 than the global route and moves a
median of 39% of a net's wire to another layer (lane 32%), while its length stays within 0.97 to
1.05 of the global route's (10th to 90th percentile).

Inside the channel the misses gather at its two edges. Of the channel's signal nets, the 1,318
whose wire runs 1 to 8 um above the lanes reach 58.2%. The 75 nets that reach a lane's pins and
run within 1 um of the lanes' north edge reach 28.0% (ratio 0.717 to 1.326), and the 90 that run
along the core's north edge reach 38.9%, half of them high (median ratio 1.10). The nets to the
top level's own pins reach 44.3% (203 nets), and the nets to the lanes' pins 51.6% (308).

Cause
-----

At both levels the misses gather where nets pass between closed areas: in the lane's bank group,
between banks that close M1 to M4, and in the top level's channel, between lanes that close every
routing layer and the edge of the core. Away from them the figures are those of a flat block, the
hub at 64.4% near release 1.0's 65%, and the rest of the lane at 73.8%. In the channel the routed length
equals the guides' length (median 1.00) for the nets that miss high and low alike. What separates
them is the neighbour part (median 0.92 for those high, 0.75 for those low) more than the wire
part (1.33 and 1.13). So what decides a miss is again what the detailed router puts next to
each wire, the cause that release 1.0's record found. The passages concentrate it, and at the top
level they hold a third of the long nets.

We found no term that a global route knows and that follows it. In F6, leaving closed gcells and
the die's outside out of the model's demand means gave 68.2% (lane) and 60.4% (top level) held out,
against 67.9% and 60.3% with the same layer values and the model's present terms. A term for the
guides beside a closed area or the die edge gave 68.1% and 60.4%. At the top level, terms for the
guides' share in the channel by layer, the two edge strips, the top level's own pins and the
lanes' pins together gave 60.8%. One model for the passages and one for the rest gave 68.5% and 60.0%.
The layout tool can also price the saved global route at the gcell centres, as OpenROAD does
(F4). That leaves out the extra capacitance that its usual estimate puts on the channel (median 23%
over the centre pricing), but fitted the same way it foresees less, 63.2% (lane) and 60.2% (top
level) in-sample.

The channel's two edge strips are what release 1.0's four attempts did not meet. Its block had no
area closed on every layer, and its record did not look at the nets along the core's edge. One
attempt would keep the horizontal
runs off them: a routing blockage on M2, M4 and M6 over the lowest gcell row of the channel along
each lane (so that a lane's pins are reached by their M5 stubs from further up), and over the top
gcell row under the core's north edge, outside the hub. It is judged at global route by the
channel's use and overflow and the edge nets' estimates, and on a trial route by these bins. If
the 165 edge nets came to the channel's 58% it would gain about 40 nets, 0.9 points at the top
level (to about 62%), and nothing at the lane. It would not bring either level near 90%. That
needs the detailed route to settle each net's neighbours in a way the global route foresees, as
release 1.0's record concludes.

Not run, and not checked
------------------------

The levels were not built again with the new files. The new layer values also change the estimates
of placement, clock tree and repair, so the real figures, and the global-route WNS against LW5 and
XW4, need that rebuild and new sign-off runs. The F1 to F3 figures are in-sample or held out on the
layouts that the fits came from. The repricing was checked against the layout tool's estimate of
the saved global route (F4), not against a global route run at the new values. The FF estimate is
rescaled with the SS model, as in release 1.0. ``signoff/pending`` still gives X5's figures for
both levels. The channel trial above was not run, and no trial route was made. The WNS figures
quoted from X5 rest on the SRAMs' typical-only timing views and are estimates.

Channel-edge attempt
--------------------

We made the attempt proposed under "Cause" on the top level. The horizontal layers M2, M4 and M6
are closed over the lowest gcell row of the channel along each lane and over the top gcell row
under the core's north edge, outside the hub. The blockages are made at the start of the
global-route stage by ``flow/hurley_sova_x4/routing.tcl``, which ``flow/global_route.tcl`` sources
where a block has one, and ``route(channel_edges)`` in ``settings.tcl`` switches them on. The
script finds the lanes and the hub from the lane instances and the gcell rows from the router's
grid (gcells of 0.57 um). The strips run from 74.790 to 75.240 um over each lane and from 83.790
to 84.240 um from the core's west edge to the hub and from the hub to the core's east edge. The
cells' M1 pins are reached through M2, so the strips are also closed to cells. The 114 cells that
stood in them were moved out by up to 2.6 um before the first route. Taps and end caps are fixed,
so their columns are left out of the placement blockages.

The trial layout T7 was built by ``make x4-final`` in a worktree of 167898c from a copy of the
build of XR7 (the top level built with its own layer values and model). Floorplan, placement and
clock tree came out byte for byte as XR7's, so the two layouts differ from the global route on.
T8 measured both layouts alike: ``correlate.py``'s capacitance measure and
``correlation_bins.py`` against each layout's own ``7_route.spef``, the channel's load over each
lane from the saved global route (as ``channel.tcl`` counts it, with tracks under a blockage taken
off), and ``make x4-budgets`` on each layout's final netlist and ``8_eco.spef``. XR7's
``7_route.spef`` gives the same share as the extraction of its sign-off run XW5 (54.3% of 4,207
nets). That is well below the 61.0% that F2 found in-sample on XW4. XR7 is the first layout
built with the fitted files, and its nets are out of sample.

The edge bins place a net, as F5 does, in the area that holds over half of its routed wire. A
lane-edge net is a channel net to a lane pin with at least 1 um of M2, M4 or M6
within 1 um above the lanes' edge, and a core-edge net is a channel net with at least 1 um of
these layers within 1 um of the core's north edge outside the hub. The sets were taken from XR7
and followed by name in T7.

.. list-table:: XR7 against the trial T7 (T8)
   :header-rows: 1

   * - Figure
     - XR7
     - T7
   * - gcell edges over the derated capacity after the stage (none short of tracks)
     - 48
     - 59
   * - entries in the congestion report (hub, channel over the lanes, west column)
     - 40 (33, 3, 4)
     - 50 (38, 3, 9)
   * - tightest area of the first route
     - 114%
     - 111%
   * - channel over lane 1: nets, usable tracks, use
     - 321, 537.6, 59.7%
     - 321, 490.4, 65.5%
   * - global-route stage, setup WNS clk / aclk (ps)
     - 7.8 / 90.2
     - -29.7 / 123.5 (12 ends failing)
   * - router violations, route and ECO
     - 0
     - 26
   * - routed, setup WNS clk (ps)
     - 6.0
     - -28.7
   * - after the ECO, setup WNS clk / aclk (ps)
     - 6.0 / 124.0
     - 25.2 / 152.7
   * - after the ECO, hold WNS clk / aclk (ps)
     - 10.1 / 9.8
     - 10.1 / 13.4
   * - after the ECO, setup lane to top / top to lane / top to top (ps)
     - 107.8 / 96.4 / 81.7
     - 25.4 / 55.4 / 27.9
   * - after the ECO, hold port to top (ps), input ends left under the 20 ps margin
     - 27.8, 0
     - 14.3, 2
   * - lane budgets at SS, ends over budget (worst)
     - 1 (scan_out[9] of lane 2, 611.5 of 610 ps)
     - 3 (scan_out[2] of lane 2, 698.0 of 610 ps)
   * - nets over 20 um within 10%, all / signal / clock
     - 54.3% / 53.8% / 72.6%
     - 56.7% / 56.2% / 74.3%
   * - estimate / extraction (10th, 50th, 90th percentile)
     - 0.833 0.983 1.197
     - 0.850 0.996 1.200
   * - lane-edge nets of XR7 (116)
     - 31.0%
     - 44.8%
   * - core-edge nets of XR7 (95, 93 of them in T7)
     - 41.1%
     - 55.9%
   * - other channel nets of XR7 (1,167)
     - 51.1%
     - 52.5%
   * - script's region hub (2,896 and 2,904 nets)
     - 55.7%
     - 57.2%

The blockages did what they were meant to do at global route. No horizontal wire lies in the
strips of T7, the edge nets' median ratio moves from 0.891 to 0.966 (lane edge) and from 1.035 to
1.012 (core edge), and the channel keeps free tracks everywhere, at 65.5% over lane 1. The wires
of the core's edge moved up into the die's margin above the core, which carries 3,310 um of
horizontal wire over the lanes against 1,714 um in XR7. The edge nets gain about 30 nets between
them, and the whole top level 2.4 points. The script's hub region, whose nets lie away from the
strips, gains 1.5 points, so part of the overall gain is the spread between two routes of one
placement.

The trial route fails. Detailed routing leaves 26 violations, and the ECO does not clear them.
Twenty-five lie on the first M4 track above the lanes' strip, at the pin fields of all four lanes,
where the M5 stubs from neighbouring pins now land on M4 at the same height. The other is an M2
wire of the hub against the end of the core-edge strip.

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:_05444_ net:net1849
   	bbox = (97.0130, 75.3120) - (97.0450, 75.3120) on Layer M4
   violation type: Metal Spacing
   	srcs: net:_02496_ obstruction:
   	bbox = (310.1630, 84.1500) - (310.1760, 84.1680) on Layer M2

The paths through the lanes' pins also lose margin. The global-route stage ends 29.7 ps short on
12 ends, and the ECO repairs them to 25.2 ps, so the top level's own WNS holds. Lane to top
drops from 107.8 to 25.4 ps, on lane 2's scan outputs to their stages in the west column, and the
top level now takes 698.0 ps outside lane 2 on ``scan_out[2]`` against the budget of 610 ps.
The global-route WNS also lies 54.9 ps from the WNS after the ECO, against 1.8 ps in XR7. With
the ECO's figure standing in for sign-off's, that misses the WNS target of 25 ps.

We do not keep the blockages, and the script and its setting were not taken into the main line. The router
violations alone rule them out. Most of the setup margin across the levels is gone as well, and
three ends of the lanes' budgets fail. The gain in correlation is about two points, far from the
90% target, as the estimate under "Cause" expected. Leaving the pin fields open might avoid the
violations, but it was not tried, and the edge nets there are the ones that reach the pins, so
the gain would shrink.

Not run, and not checked
~~~~~~~~~~~~~~~~~~~~~~~~

T7 had no sign-off run, so its figures rest on the flow's own extraction and timing. XW5 wrote no
``report.json``, so ``correlate.py`` itself (which needs the sign-off report for its WNS part)
was run on neither layout, and T8 used its functions. The edge bins are our definitions on XR7
and do not reproduce F5's counts on XW4. Only one draw of the route was made, so the spread
between routes was judged from the hub alone. The rows under the strips are left without filler
cells, which sign-off's placement checks were not asked about. The lane was not touched. The
timing figures rest on the SRAMs' typical-only views and are estimates.

The top level's WNS at global route
-----------------------------------

After the closure, run X8 found clk's global-route WNS on XR12 at -19.6 ps against +15.5 ps
signed off (MS2), 35.1 ps apart against the target of 25 ps, and the row
``hurley_sova_x4.correlation_wns`` was listed. XR12 was built again at 9c6fc2b in a build of its
own, at four threads (XR12R), and its stage reports equal XR12's. They show where the gap comes from:

.. list-table:: XR12 (XR12R) by stage, clk at SS and hold at FF (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - clock tree
     - +27.2
     - +10.1
   * - first global route
     - -5.9
     - -19.3 (168 ends)
   * - global route after repair (the correlation's figure)
     - -19.6
     - +10.5
   * - detailed route
     - -26.5
     - +9.9
   * - after the ECO stage
     - +21.2
     - +9.9
   * - signed off (MS2)
     - +15.5
     - +9.9

The global-route figure follows the detailed route (6.9 ps apart). What it cannot foresee is the
ECO stage, which found 23 setup ends short of its 20 ps margin on the routed layout and resized
24 cells on them. The global route's repair ran setup first, on the first route's -5.9 ps, then
hold, which inserted 450 hold cells and resized 290 cells at both corners, then the delay cells
at the input paths short of 30 ps. Nothing repaired setup after those cells. The worst path at
global route, ``smp_valid`` to ``u_dispatcher.buffer_data[0][39]``, runs through the input delay
cell ``input6751`` (HB3, 77.1 ps) and four cells that hold repair and the input loop put there:
``hold10242`` (36.2 ps), ``hold9124`` (46.5 ps), ``hold10227`` (32.9 ps) and ``buf10555``
(HB2, 40.7 ps).

Fix
~~~

The global-route stage repairs setup once more after the hold and delay cells, for a block that
sets ``route(setup_margin)``, with the ECO stage's margin of 20 ps and the delay cells kept
(``-skip_buffer_removal``). Only the top level sets it. Releases 1.0 and 1.1 and the lane run the
stage's commands as before (d8f599d). The trial T10 built the top level with the change in a
worktree of 9c6fc2b, at four threads, on XR12R's lane, and T10W is the top level's sign-off run on it
(no lane run beside it, so ``levels`` and ``record`` could not pass there). The second repair found
60 ends short of the margin, resized 1,707 cells (1,139 up, 53 down, 515 to another threshold
voltage) and added 4 hold cells, and left the rest of the stage as it was.

.. list-table:: The top level before and after the second setup repair (ps)
   :header-rows: 1

   * - Figure
     - XR12 (XR12R, MS2)
     - T10 (T10W)
     - XR13 (MS4)
   * - global route, setup WNS clk / aclk
     - -19.6 / +94.2
     - +44.0 / +172.7
     - +44.0 / +172.7
   * - detailed route, setup WNS clk
     - -26.5
     - +38.7
     - +38.7
   * - ECO stage: setup ends found, cells added, cells resized
     - 23, 4, 24
     - 0, 6, 0
     - 0, 6, 0
   * - signed off, setup / hold
     - +15.5 / +9.9
     - +33.1 / +10.6
     - +33.1 / +10.6
   * - global-route WNS against signed-off, clk
     - 35.1
     - 10.9
     - 10.9 (aclk 2.3)
   * - the top level's cell area, signed off (um2)
     - 3,080.1
     - 3,130.7
     - 3,130.7

The cells that the ECO stage adds on T10 are the four lanes' clock buffers of the lead and two
delay cells at input paths. The second repair moves the setup margin that the top level keeps
from the ECO stage to the global route, where the correlation measures it, and the signed-off
setup of the top level rises by 17.6 ps (T10W against MS2). Run MS4 (``make signoff`` from a clean
checkout of d8f599d) built the same change at eight threads as XR13 and measured both targets
with the own checks: clk +44.0 ps at global route against +33.1 ps signed off (10.9 ps apart)
and aclk +172.7 against +170.4 ps (2.3 ps), so the top level's WNS target is met, as the lane's
is (15.1 ps). The capacitance measure moves little with the new repair: 60.3% of the top level's
4,310 nets over 20 um within 10% (60.6% of 4,316 on XR12), and the lane's 72.1% is unchanged,
since the lane's layout is. The correlation check failed in MS4 only because the met WNS row was
still listed. With the row taken off the list (13c5559) it passed on MS4's build (X9):

.. code-block:: text

   Setup WNS at SS by clock
   clock  global route (ps)  signed off (ps)  difference (ps)
   aclk               172.7            170.4             -2.3
   clk                 44.0             33.1            -10.9
   target: within 25 ps for every clock; met

   open: hurley_sova_x4.correlation_capacitance (60.3% of nets over 20 um within 10%), listed in signoff/pending
   correlate: PASS

Not checked: the lane was not built with the second repair, since it sets no margin and its
target is met. T10 was built at four threads and XR13 at eight; their DEFs and netlists are equal
byte for byte. The timing figures rest on the SRAMs' typical-only views and are estimates.

The top level's fall after release 2.0
--------------------------------------

The top level's share fell from 60.3% of 4,310 nets (release 2.0, MS4) to 56.8% of 4,398 (release
2.1, MS6) and 54.5% of 4,122 on 12a6ff7 (CC0). Only the hub's RTL changed in between, and the flow
not at all. The layer values and the model in force were fitted to XW4 on a6b14e9. We built
release 2.0's top level again from d8f599d (MS4B), and its DEF gave MS4's figures (60.3%, setup
+33.1 ps, hold +10.6 ps), so the three layouts could be compared net by net with one tool.

Cause
~~~~~

A refit can't bring the figure back, because the fall lies in the layouts. The same model terms
fitted to each layout in-sample foresee 60.2% of MS4B, 56.7% of MS6 and 57.3% of CC0. Against
these the XW4 files give 60.3%, 56.8% and 54.5%, so they cost nothing on the older two layouts and
2.8 points on CC0. A fit to one layout foresees the others worse than the XW4 files do (below).

What differs is what the detailed router makes of the same guides. All three global routes put
about 36,000 um of the long nets on M2, but the router keeps 88% of it on MS4B against 70% on MS6
and 68% on CC0, and it puts the rest on M5 and M6 (M5 1.19, 1.37 and 1.36 times the guides). On
the routed wire of the long nets, the extraction per um of M4 rose from 0.202 to 0.221 fF/um and
of M6 from 0.195 to 0.213 fF/um between MS4B and CC0, because these layers now carry the wire
that M2 lost. The estimate is priced on the guides, so the new misses are low. Nets foreseen
short rose from 820 to 1,028 while those foreseen high stayed near 850, and the median ratio
moved from 0.993 to 0.976. The fall shows in every bin (below), not in one part of the hub.
Among the 1,730 nets with one name in MS4B and CC0, 414 left the 10% band and 348 joined it, and
of the 257 among them whose guides kept their length within 5%, 58 left and 50 joined. The
estimate of one net moves by that much between two layouts of one flow.

The hub grew with each release (15,437, 15,860 and 16,564 cells in synthesis, 5,623, 5,675 and
5,728 um2), and the cells of the top level placed in the channel over the lanes rose from 2,548 to
2,891 and 3,391, most of them beside the hub (683 over lane 2 between 360 and 400 um on CC0, 221 on
MS4B). We did not show that these cells make the router leave M2. The router's share on M2 also
moves with the layer values alone (CC1 and CC2 below, from one netlist), so we take the M2 share
as a property of each route, which the global route does not foresee.

.. list-table:: Bins of the three layouts, current files (share within 10%, nets)
   :header-rows: 1

   * - Bin
     - MS4B (d8f599d)
     - MS6 (87827da)
     - CC0 (12a6ff7)
   * - all
     - 60.3% of 4,310
     - 56.8% of 4,398
     - 54.5% of 4,122
   * - foreseen high / low
     - 893 / 820
     - 851 / 1,050
     - 849 / 1,028
   * - script's region lane, hub, link
     - 56.6%, 62.0%, 51.2%
     - 50.1%, 58.8%, 51.2%
     - 46.5%, 56.0%, 50.7%
   * - mostly on M2, M5, M6
     - 55.4%, 66.7%, 55.6%
     - 47.9%, 61.5%, 53.5%
     - 46.8%, 55.3%, 48.0%
   * - 50 to 100 um
     - 57.8%
     - 53.9%
     - 49.2%
   * - fanout 1
     - 54.3%
     - 50.2%
     - 48.6%
   * - the reference buffer's nets
     - 48.4% of 581
     - 43.2% of 553
     - 37.1% of 498
   * - routed over guides on M2 / M5 / M6
     - 0.877 / 1.185 / 1.122
     - 0.700 / 1.374 / 1.238
     - 0.680 / 1.359 / 1.209

Each fit was then judged on the other layouts. The estimates were priced again from the XW4
values by each net's guides, as the model's own repricing does:

.. list-table:: A fit to some layouts judged on each (share within 10%)
   :header-rows: 1

   * - Fitted to
     - MS4B
     - MS6
     - CC0
   * - XW4 (the files in force)
     - 60.3%
     - 56.8%
     - 54.5%
   * - MS4B
     - 60.2%
     - 56.0%
     - 55.1%
   * - MS6
     - 57.6%
     - 56.7%
     - 56.3%
   * - CC0
     - 57.7%
     - 56.3%
     - 57.3%
   * - MS4B and MS6
     - 59.5%
     - 56.4%
     - 56.6%
   * - all three
     - 59.1%
     - 56.4%
     - 57.2%

Trials
~~~~~~

Each trial is the top level built by ``make x4-final THREADS=8`` on the lane of MS6 (its DEF is
equal to MS6's), ``make x4-check-routed`` and ``make x4-correlate`` against that run and the
lane's run ``lane_routed``. CC1 is the fit of ``make x4-fit`` to CC0 (f8668fa, branch ``cc1``).
CC2 fits both files to MS4B, MS6 and CC0 together (1984c35, branch ``cc2``). 3546565 commits
CC2's files as ``flow/pooled_fit.py`` writes them through ``make x4-fit-pooled``, and its layout is
CC3. The two sets differ only in the factor for nets without guides, because the generator takes
its median over all three layouts. CC3's final DEF is equal to CC2's byte for byte, and so are its
figures.

.. list-table:: The top level before and after
   :header-rows: 1

   * - Figure
     - CC0
     - CC1
     - CC2
   * - nets over 20 um within 10% (in-sample fit)
     - 54.5% of 4,122
     - 53.0% of 4,160 (57.3%)
     - 56.3% of 4,034 (57.7%)
   * - estimate / extraction (10th, 50th, 90th percentile)
     - 0.832 0.976 1.190
     - 0.836 0.994 1.227
     - 0.860 1.007 1.223
   * - global route, setup clk / aclk, hold (ps)
     - +27.2 / +213.4, +9.5
     - +15.8 / +163.0, +4.4
     - +32.8 / +118.3, +10.0
   * - routed check, setup / hold (ps)
     - +13.1 / +9.5
     - +22.8 / +11.6
     - +22.3 / +10.1
   * - WNS apart, clk / aclk (ps)
     - 14.1 / 17.7
     - 7.0 / 1.2
     - 10.5 / 3.7
   * - router violations, global-route congestion (gcells)
     - 0, 69
     - 0, 23
     - 0, 82
   * - routed over guides on M2
     - 0.680
     - 0.741
     - 0.895

CC1 loses 1.5 points against CC0, and 4.3 points against its own fit. The fit follows the router's
choices on one layout, and a new layout makes other choices. CC2 gains 1.8 points over CC0,
close to the 2.1 points that the two older layouts had foreseen for CC0, and keeps the timing and
the router clean. On CC2 the router kept 90% of the M2 guides, and 329 of its 378 misses mostly on
M2 are now foreseen high, so the M2 share still swings between layouts and the pooled fit only
splits the difference.

Fix
~~~

The committed files come from ``make x4-fit-pooled``, which fits the layer values and the model
to several layouts of a level at once. ``X4_POOL`` lists each layout's flow folder, sign-off
run and label. Every layout must have been built with the values of ``X4_FIT_IN_FORCE``, and the
header of the model gives the share of each layout that a fit to the others foresees (d8f599d
58.2%, 87827da 56.3%, 12a6ff7 56.6%). The correlation check also counts a setup path to an output
port as a setup check (1ab2c68). CC1's routed run listed ``s_axi_rdata[9]`` among aclk's worst
paths, and the check had stopped there, unable to run.

Not run, and not checked
~~~~~~~~~~~~~~~~~~~~~~~~

No fit regains 60.3% on the current sources, in-sample or on a rebuilt layout. The shares of the
trials rest on one route each, and on MS4B, MS6 and CC0 alone the same files ranged over
5.8 points, so CC2's gain is within that spread. No whole sign-off ran on a trial; the routed
checks ran macros, grid, routing and slack. We did not trace why the router keeps less of M2 on one
layout than another, and the channel's cells were not kept out of the channel to test it. The lane
was not touched. The timing figures rest on the SRAMs' typical-only views and are estimates.
