Second full pass
================

Global routing adjustments
--------------------------

Run 15 (below) routed the tree of commit a92c401 with a tenth of every layer kept back, as run 12 did, and
global routing left 309 overflows, 231 of them on M6 and 60 on M4. M6 is the only layer that runs east to
west over the macros, so the spine crossings have no other way across, and the tenth kept back there was
capacity the crossings needed. Run 17 took run 16's tree (the same database as run 15's, bit for bit) through
the global route stage with M6 at 0 and M4 at 0.05, the other layers unchanged:

.. list-table:: Global routing of the tree of commit a92c401 on run 12's placement
   :header-rows: 1

   * - run
     - adjustments M2, M3, M4, M5, M6, M7
     - overflow
     - M6
     - M4
     - M2
     - wire (um)
   * - 15
     - 0.1 on every layer
     - 309
     - 231
     - 60
     - 6
     - 3,152,147
   * - 17
     - 0.1, 0.1, 0.05, 0.1, 0, 0.1
     - 29
     - 25
     - 1
     - 2
     - 3,044,909
   * - 18
     - as run 17, 40 extra passes in place of 10
     - 0
     - 0
     - 0
     - 0
     - 3,087,089

The replay stack's M6 tracks are a quarter used (374 nets across 1,493 tracks), so what was left on M6 in
run 17 lay elsewhere over the spine. Run 18 gave the router 40 extra passes in place of 10, which cleared the
last 29 in 33 minutes of routing at 4 threads. ``flow/global_route.tcl`` now has run 18's settings; no full
run has used them yet.

.. list-table:: Timing on the global route's parasitics, func, 5% OCV (ps)
   :header-rows: 1

   * - run
     - sw_clk setup, SS
     - dev_clk setup, SS
     - sw_clk hold, FF
     - dev_clk hold, FF
   * - 12 (run 12's tree)
     - -1,315.6
     - -265.5
     - -178.4
     - not kept
   * - 15 (adjustments of run 12)
     - -1,579.8
     - -228.3
     - -321.7
     - -394.6
   * - 17
     - -1,040.9
     - -232.3
     - -143.2
     - -112.4
   * - 18
     - -1,224.2
     - -230.1
     - -257.6
     - -380.6

Hold on these parasitics moves with the detours the router takes around crowded tiles, clock nets included:
run 18 reads 64 ps and 14 ps better than run 15 at FF, but 114 ps and 268 ps worse than run 17. Only a tree
routed ahead of the signals, or repair on these parasitics, would hold it steady. No stage repairs on the
global route's parasitics yet.
