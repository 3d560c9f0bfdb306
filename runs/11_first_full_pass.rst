First full pass
===============

Run 12 is the first run of the whole flow on the full netlist by ``make signoff``, from a clean clone of commit
cd5eb79 (the frozen RTL of commit d939119) with its own build folder. Before it, run 11 took run 9's clock
trees (run 5's netlist) through the new global route stage and into detailed routing, to learn the back end's
time and memory at this size.

Floorplan change
----------------

Run 10's 948 global routing overflows lay in the channels in front of the queue columns' pins. Each column of
four register files has about 850 pins on one edge, and three of those edges faced the back of the next column
across 8 or 12 um, so every pin had to leave up that channel or cross the next column on M6. Those three
channels are now 24 um wide (``pin_channel`` in ``flow/macros.tcl``), which moves the spine 40 um west and
leaves a west band of 66 um. The global route stage no longer repairs timing, because its hold repair had not
finished in 40 minutes (run 10), and detailed routing runs 12 threads.

.. list-table:: Global routing
   :header-rows: 1

   * - run
     - channels (um)
     - overflow
     - M6
     - M4
     - M2
     - time
   * - 10 (run 5's placement)
     - 8, 12, 12
     - 948
     - 678
     - 248
     - 18
     - 20 min first pass
   * - 11 (run 5's placement, same as 10)
     - 8, 12, 12
     - 948
     - 678
     - 248
     - 18
     - 28 min stage
   * - 12 (commit cd5eb79)
     - 24, 24, 24
     - 190
     - 140
     - 39
     - 7
     - 32 min stage

Run 12's remaining overflow is one track per global cell at most, and lies over the south half of the spine
(x 160 to 240 um, y 0 to 80 um), mostly on M6 where nets cross the columns.

Run 12 through the clock trees
------------------------------

.. list-table:: Run 12, func mode at SS with 5% OCV
   :header-rows: 1

   * - stage
     - parasitics
     - sw_clk setup (ps)
     - dev_clk setup (ps)
     - hold, worst (ps)
   * - repair and detailed placement
     - placement
     - -182.5 (TNS -530,012)
     - -168.9 (TNS -58,923)
     - not timed
   * - clock trees and repair
     - placement
     - -216.0
     - -182.6
     - +5.0 (SS and FF)
   * - global route, no repair
     - global route
     - -1,315.6
     - -265.5
     - -178.4 (sw_clk, FF)

The placed slack is the best so far (run 6: -290 and -324 ps), from the packer's registered window and
chooser of commit d939119 together with the wider channels. The clock tree stage inserted 11,018 hold buffers
in func mode and 1,447 in the shift pass.

The global route estimate is far worse than the placement's, in setup and hold alike. On the worst sw_clk
path two BUFx2 cells that repair had put on control nets drive 84 fF and 78 fF of routed wire, and each of the
next stages takes over 500 ps:

.. code-block:: text

   9   84.2  326.5   58.8   670.3 v _244763_/Y (BUFx2_ASAP7_75t_SL)
   3   16.2  132.3  530.3  1200.7 v _244764_/Y (AO32x2_ASAP7_75t_SL)
  10   77.5  470.8  456.6  1971.9 ^ _298911_/Y (BUFx2_ASAP7_75t_SL)
   1   32.9  528.9  571.1  2542.9 ^ _299192_/Y (AND3x1_ASAP7_75t_R)
                            -1304.5   slack (VIOLATED)

The placement estimate takes one average resistance and capacitance for every signal wire, and repair sized
drivers and buffers for it. At the kit's 0.15 to 0.19 fF/um, 84 fF is about 450 um of routed wire, and the long
control nets behind small buffers became slow. Hold suffers the same way on the clock side: in run 11, a leaf of
the E2W data gate's subtree took 268 ps behind a 124 fF clock net, and the capturing flop's clock came 239 ps
after that of the flop before it in the chain (hold slack -162.8 ps at SS). Repair on the routing estimate is
what the flow lacks, and it needs to be fast enough at this size.

Detailed routing
----------------

Run 11's router, at 6 threads beside other jobs, reached 40% of its first iteration in 40 minutes with 36,093
markers and 21.7 GB, and was stopped to leave the machine to run 12. Run 12's first router start, at 12
threads and up to 20 iterations, reached 40% of the first iteration in 23 minutes with 40,265 markers and
25.7 GB, and was stopped so that the stage could be bounded (commit 9e585d2). Run 12 then continued from its
global route with ``flow/detail_route.tcl`` and ``flow/backend.mk`` of that commit, the rest of the clone
unchanged. Its ``-droute_end_iter 1`` runs two iterations, not one: the router counts from iteration 0.

The first iteration took 72 minutes at 12 threads, with a peak of 32.1 GB, and left 158,360 markers, almost all
on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2330      0   1037      0    193      0     51      0
   EOL                  0      0   9605      0   3886      0   1630      0    220      0     47      0      4
   Metal Spacing      476      0   4626      0   7497      0   2255      0    236      0     99      0      8
   Recheck             21      0  12364      0   8920      0   2657      0    739      0    181      0     39
   Short                0      1  19656   1058   6513    123   3491     81   1232     25    506      2     29
   eolKeepOut           0      0  44058      0  12519      0   8408      0   1265      0    258      0     12

The likely cause is that global routing kept back only a tenth of each layer (run 10 had found that 0.25 on
every layer left overflow and slow extra passes), so it assigned M2 and M3 more wire than the detailed router
can fit beside the cell pins: 530,352 um on M2 and 826,766 um on M3 of 2,744,328 um in all. The next run needs larger global routing
adjustments on M2 and M3, judged at global route together with the overflow they bring back.

The second iteration took 71 minutes and brought the router's count down to 54,635. The marker file written at
the end lists 37,889, by rule and layer in ``9_drt.txt``; the largest groups are end-of-line keep-out on M2
(5,907), shorts on M2 (4,491) and metal spacing on M3 (4,294). The stage took 9,583 s in all and peaked at
34.0 GB. Fill, the final database, DEF and netlist followed in 71 s. The picture ``runs/routed.png`` is drawn
from that final database by ``flow/layout_png.py``.

Run 14 tried larger global routing adjustments on run 12's clock tree database, to leave the detailed router
more room on the lower layers:

.. list-table:: Global routing of run 12's tree
   :header-rows: 1

   * - run
     - adjustments M2, M3, M4, M5, M6, M7
     - overflow
     - M6
     - M4
     - M2
     - time
   * - 12
     - 0.1 on every layer
     - 190
     - 140
     - 39
     - 7
     - 24 min routing
   * - 14
     - 0.5, 0.4, 0.2, 0.15, 0.1, 0.1
     - 6,058
     - 3,582
     - 2,311
     - 150
     - 35 min routing

The wiring moved up to M4 and M6 and overflowed there, so the layers together do not hold this netlist's
wiring at the present density. Fewer long nets (timing-driven placement, fewer buffer chains from repair) or
more area are needed before the router can finish, rather than other adjustments.

The GDS was streamed in 115 s (460 MB, with the four macro cells empty, as the stream allows for them).

The scan shift simulation on the final netlist (``make scan-sim NETLIST=build/aegaeon_fcp/final.v``) shifted
5,108 cycles through all 16 chains with the expected lengths and inversions: SCAN PASS.

The sign-off command had reached these checks when the figures were taken:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 124 s
           fail cells: 1.9306e+05 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
   PASS  design       14 of 14 items passed, 125 s
   PASS  bench        17 of 17 items passed, 222 s
   FAIL  structure    4 of 6 items passed, 250 s
           fail constant_output: 8 constant outputs not listed under [[allow]] ...
           fail unread_input: 21 unread inputs not listed under [[allow]] ...
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 808 s
   PASS  placement    4 of 4 items passed, 994 s

The constant outputs are read data bits that are zero in every register, and the unread inputs are
``apb_pprot``, the upper byte strobes and write data bits 31:16, which no register has. They are now listed
under ``[[allow]]``, and ``signoff run --only structure`` on the same final database passes 7 of 7.

The clock check on the final database, which estimates the clock wires from placement as it does on the tree,
gave the tree's figures within 3 ps: at SS in func mode sw_clk 398.6 to 489.6 ps and dev_clk 440.6 to 539.0 ps,
up to 596.2 ps in capture mode, skew up to 98.4 ps, SLVT 11.2%: CLOCK TREE FAIL. The sign-off command had also
passed grid when these figures were taken.

Not reached in run 12. The sign-off command's later checks and its verdict, and the controller and reset
simulations on the final netlist, had not finished when these figures were taken, and their
results are not part of this record.
