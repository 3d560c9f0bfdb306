Route capacity over the spine, and hold repair on the global route
==================================================================

Four trials on run 23's databases (commit 78a3884), each outside the flow's stages, while run 23's sign-off
command ran. Only the second, hold repair on the global route, has gone into the flow.

Clock detours on the first route
--------------------------------

``flow/clock_detours.py`` (``make route`` writes its report as ``8_grt_clock_detours.txt``) compares each clock
net's wire on the first global route with the half perimeter of its pins. On run 23's first route
(``7_cts.odb`` and ``8_grt.segments``):

.. code-block:: text

   nets: 2322 routed, 0 with no route segment
   wire: 65210 um against 41372 um of pin half perimeters
   nets with more than twice their half perimeter and 20 um: 32, 3585 um of excess wire

   net                                               pins     wire     hpwl          pins y          wire y
   clknet_7_66__leaf_sw_domain_clk                      7    266.2     73.4    11.7-26.1       11.7-94.9
   clknet_2_2_1_sw_domain_clk                           5    234.8     69.2    35.2-48.5       35.1-108.6
   clknet_4_1__leaf_u_w2e_queue.hdr_stage\[1\].gate.gclk     7    210.3     45.6   104.1-114.6     104.0-176.4

The branch of run 23's record (``clknet_2_2_1_sw_domain_clk``) is the second; the first is a leaf net near the
south edge that climbs to y 95 um. The header stage clocks of the W2E queue, whose pins sit just north of the
spine columns, climb to y 150 to 176 um: they cross where the columns end and the placement is densest.

Run 25: a second horizontal layer over the spine
------------------------------------------------

Run 25 repeated run 23's first global route on the same ``7_cts.odb`` with ``set_routing_layers -clock
M4-M8`` in place of M4-M7, to let the clock nets cross the macro columns on M8. The router took M8 as its top
layer for every net (``GRT-0021 Max routing layer: M8``), and 1,550 signal nets used it, 51,437 um of wire, the
read data of both data columns and about 950 logic nets among them; the clock nets used 282 um of it. The
requirements route signals on M1 to M7 only, and the locked limits name M7 as the top layer, so this setting
cannot enter the flow. As a measurement of the spine's crossing capacity it is plain:

.. list-table:: First global route of run 23's tree, func mode, 5% OCV, global route parasitics (ps)
   :header-rows: 1

   * - figure
     - run 23 (M2 to M7)
     - run 25 (M8 open as well)
   * - router time, extra passes
     - 37 min, 15
     - 6 min, 3
   * - wire (um)
     - 3,169,134
     - 2,779,284
   * - M5 / M7 wire, the vertical layers of the detours (um)
     - 324,073 / 111,397
     - 176,931 / 29,607
   * - sw_clk setup SS / hold FF
     - -1,398.4 / -207.3
     - -245.9 / -4.8
   * - dev_clk setup SS / hold FF
     - -435.6 / -76.2
     - -264.5 / -37.5
   * - endpoints below 0 ps of hold at FF / SS
     - 2,225 / 566
     - 194 / 4
   * - clock nets over twice their half perimeter, excess wire
     - 32, 3,585 um
     - 3, 204 um

With about 51,000 um of east-west wire moved onto a second horizontal layer over the columns, the first route
reaches the placement's setup figure (-232 ps) and nearly all hold misses go. The M6 tracks over the spine
are what the present floorplan and netlist lack: the detours of the signal nets, not only of the clock nets,
make most of the 1.15 ns between the placement estimate and run 23's first route. The nets that took M8 show
where the demand comes from: the read data of the W2E data column, whose pins face east into the back of the
W2E header column, and of the E2W data column, whose pins face west into the back of the E2W header column,
and about 950 logic nets of the cells that the placer put between and beside the columns.

``flow/spine_crossings.py`` (``make route`` writes ``8_grt_spine_crossings.txt``) counts, for each macro column,
the nets with an M6 guide over it and the nets whose M6 guide spans it from edge to edge, against the M6
tracks across its height, of which the supply straps take about a sixth. The first route's guides of both
runs:

.. list-table:: M6 over the spine columns, first global route (nets over / nets across / tracks)
   :header-rows: 1

   * - column
     - run 23
     - run 25
   * - E2W header, x 139.4 to 147.8 um
     - 1,272 / 1,036 / 1,843
     - 1,615 / 1,215 / 1,843
   * - E2W data, x 171.8 to 180.1 um
     - 1,737 / 712 / 2,194
     - 2,237 / 1,717 / 2,194
   * - W2E data, x 182.1 to 190.5 um
     - 1,827 / 730 / 2,194
     - 1,930 / 1,786 / 2,194
   * - W2E header, x 214.5 to 222.8 um
     - 1,586 / 915 / 1,843
     - 2,113 / 1,552 / 1,843

In run 23 the nets over each column already fill about three quarters of its M6 tracks, most of what the
straps leave, but fewer than half of them run straight across: the rest climb onto the column from a channel
on M5 or M7 and come down again. With M8 open the router ran far more nets straight across on M6 as well,
since the vertical layers in the channels between the columns were then free for the nets that had to turn
there. So the crossings over the spine are bounded by M6 and by the vertical tracks and vias in the 2 to 24 um
channels between the columns together, in the band of the columns (y 0 to 143 um), where run 25 put about 50,900 of
its 51,400 um of M8 wire.

Run 26: hold repair on the global route
---------------------------------------

The flow repaired hold only after the tree, on straight-wire estimates, so the detours of run 23's clock
branches left 2,384 endpoints below 0 ps of hold at FF once its global route had been repaired. Run 26 read run
23's ``8_grt.odb`` (its global routes come back with it: the slacks read there equal the stage's report) and ran
one round of ``repair_timing -hold -hold_margin 0 -max_buffer_percent 10`` inside the router's incremental mode,
then ``detailed_placement`` and the incremental route of the changed nets:

.. code-block:: text

   [INFO RSZ-0046] Found 2384 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -207.282 | -87899.969 | u_host_tx.send_data[730]$_SDFFCE_PN0P_/SI
   final |       0 |    6772 |            0 |    +1.1% | -21.013 | -21.013 | u_host_tx.send_data[128]$_SDFFCE_PN0P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 6772 hold buffers.

.. list-table:: Run 23's repaired global route before and after one round of hold repair (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - sw_clk / dev_clk setup SS
     - -522.8 / -451.5
     - -522.8 / -451.5
   * - sw_clk / dev_clk setup FF
     - -79.4 / +146.1
     - -81.2 / +146.1
   * - sw_clk / dev_clk hold SS
     - -187.7 / -47.8
     - +2.7 / +3.2
   * - sw_clk / dev_clk hold FF
     - -207.3 / -77.7
     - -63.8 / -61.9
   * - endpoints below 0 ps of hold at SS / FF
     - 586 / 2,384
     - 0 / 65

The round took 2,067 s and the route of the new buffers another 109 s. The 65 endpoints left come from the
buffers' own routes, which the repair estimated before they were routed. Setup did not move at SS. A second
round on that database inserted 134 buffers in 102 s and left 5 endpoints below 0 ps at FF (sw_clk -26.7 ps,
dev_clk 0.0 ps) and none at SS once routed (183 s in all); the repair reports the worst of them,
``u_host_tx.send_data[128]`` at -20.5 ps, as one it cannot repair, since that endpoint misses setup too. The
flow's global route stage now runs these two rounds after its setup pass (``flow/global_route.tcl``), each
inside the router's incremental mode as here; no full run has used it yet.

Run 27: timing-critical nets first
----------------------------------

Run 27 repeated run 23's first global route with ``-critical_nets_percentage 10``, which gives the tenth of
the nets with the worst slack preference during the congestion passes. The route came out the same as run
23's: 3,169,134 um of wire after 15 extra passes (41 min 46 s against 37 min 12 s), the same layer demands,
and the same slacks (sw_clk -1,398.4 ps at SS, -207.3 ps of hold at FF, 2,225 endpoints below 0 ps at FF and
566 at SS). The option stays out of the flow.

Run 29: detailed routing again on the routed database
-----------------------------------------------------

Detailed routing stops after one iteration so that the flow fits a working session. Run 29 tried whether a
second ``detailed_route -droute_end_iter 0`` on run 23's ``9_drt.odb`` (8 threads) takes up the repair from
its wires, so that the route could be continued in a stage of its own. Pin access took about 15 minutes; in
the first iteration the router stopped on nine pins of nets that the run had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_host_tx.gather_data\[1739\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_host_tx.x1_data\[73\]$_DFF_P_/D does not have access point
   ...
   Error: drt_more.tcl, 8 DRT-1231

It ended with exit status 1 after 35 minutes and 32.1 GB. The remedy known for this stop (destroy the wires of
those pins' nets as well and route again) was not tried in the time left, so whether a continued route
repairs run 23's 182,686 violations is not known.
