Route trials on the layer adjustments
=====================================

The placement and tree of run 53 (RTL of commit f7b2869, flow of commit f160fa1) were built again in a fresh
build folder. The tree report is the same as run 53's (-32.4 ps on dev_clk and -35.9 ps on sw_clk at SS after
the tree), so the trials below start from run 53's tree. Each trial is a first global route of
``7_cts.odb`` by ``flow/route_trial.tcl`` at four threads, without repair, outside the flow's stages.

Global route
------------

.. list-table:: First global route of run 53's tree, func mode at SS and FF, 5% OCV, global route parasitics
   :header-rows: 1

   * - trial
     - adjustments M2 / M3 / M4 / M5 / M6 / M7
     - time (min), extra passes
     - overflow
     - demand on M2 / M3 / M4 / M5 / M6 / M7 (thousand gcell tracks)
     - wire (um)
     - setup sw_clk / dev_clk (ps)
     - hold FF sw_clk / dev_clk (ps)
   * - base
     - 0.1 / 0.1 / 0.05 / 0.1 / 0.0 / 0.1
     - 13.3, 9
     - none
     - 1,003 / 1,282 / 927 / 415 / 440 / 78
     - 2,868,891
     - -75.7 / -124.1
     - -9.6 / -19.0
   * - mid
     - 0.35 / 0.35 / 0.2 / 0.1 / 0.0 / 0.0
     - 30.4, 19
     - none
     - 787 / 1,051 / 920 / 649 / 661 / 227
     - 2,986,839
     - -157.6 / -291.2
     - -43.4 / -114.8
   * - high
     - 0.5 / 0.5 / 0.3 / 0.15 / 0.05 / 0.0
     - stopped after 18 extra passes
     - not read
     - not read
     - not read
     - not read
     - not read

The base trial repeats run 53's first route (32.19% against 32.18%). The mid trial moves a fifth of the M2
and M3 demand to M5 to M7 for 4% more wire, but it needs 19 extra congestion passes, and the detours that
they make cost 82 ps of setup on sw_clk and 167 ps on dev_clk, and 96 ps of hold on dev_clk at FF. The clock
nets are not the cause (``flow/clock_detours.py``: 53,327 um of clock wire against 52,759 um in the base
trial). The worst paths of the mid trial were not read, since the trial keeps no routing guides. The high
trial was stopped to free memory for the detailed route below.

Detailed route of the mid trial
-------------------------------

``flow/detail_route.tcl`` (commit e3ef7d2, eight threads) ran on the mid trial's database, without
repair. Against run 53, whose global route kept back a tenth of M2 and M3 and was repaired, at 14 threads:

.. code-block:: text

   iteration   run 53     mid trial   time (min)
   0           209,499      113,013         28.1
   1           110,459       35,186         26.5
   2           107,311       34,672         19.3
   3            69,092        8,611         11.3
   4            62,235        5,036          4.9
   5            59,105        3,661          3.5
   6            56,896        2,864          3.3
   7            55,480        2,453          3.2
   8                 -        1,910          3.7
   9                 -        1,652          4.5
   10                -        1,117          5.6
   11                -          858          7.7
   12                -          753         12.2
   13                -          662         14.4

The trial ran at eight threads beside other work (run 54's placement and global route, the bench checks), so
its times are not comparable with run 53's, which ran alone at 14 threads.

Iteration 0 leaves 9,520 shorts on M2 where run 53 left 28,042, and 2,104 on M3 where it left 10,247.
After iteration 1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1033      0    833      0    133      0     70      0
   EOL                  0   2107      0    753      0    989      0    252      0     69      0     13
   Metal Spacing      270    687      0   1099      0    515      0    212      0     74      0     13
   Recheck             14   1057      0    720      0     81      0      0      0      0      0      0
   Short                0   2460    119   1300     31   1289     36    367     14    256      8     15
   eolKeepOut           0   9054      0   2655      0   4985      0   1185      0    378      0     39

The marker report after iteration 1 (``flow/marker_map.py``, ``runs/markers_trial_mid.png``, bins of
5 um) shows where they lie: 1% of the bins hold 30.6% of the 26,890 listed markers, and 10% hold 76.2%. The
fullest bins lie north of the queue row at x 110 to 130 um and y 80 to 100 um (474 markers in one bin), with
smaller clusters at x 235 um, y 165 um and at x 310 um, y 95 um. Their cells fill only 51 to 54% of the area,
but a third of them are OA222x2 muxes (seven pins on twelve sites) of the E2W packer rows, the E2W unpacker's
header 2 channel and the W2E window, with OA22x2 and OA211x2 next.

The trial was stopped during iteration 14 to free memory for the checks of the merged RTL. Its later
iterations cleared 10 to 20% each. After iteration 13 every one of the 662 markers lies in the fullest 1% of the bins
(``runs/markers_trial_mid_13.png``), in the same two clusters: the E2W unpacker's header 2 channel at x 230
to 250 um, y 160 to 170 um, and the E2W packer rows at x 115 to 130 um, y 80 to 90 um. End-of-line keep-outs
(338) and shorts (158) make up most of them.

Changes
-------

Commit 921817e sets the mid trial's adjustments in the global route stage. Commit d62554e pads OA222x2,
OA22x2 and OA211x2 by one site on each side in every stage that legalizes (``flow/padding.tcl``), which
widens those cells by about 0.8% of the standard cell width. Run 54 takes both through the whole flow.

Not run or not checked
----------------------

The mid trial's route was not repaired, so its timing after repair is not known. The paths that its detours
lengthen were not read, and the route did not run to its end. The padding has not been routed yet.
