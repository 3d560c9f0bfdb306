Second full pass
================

Run 15 is ``make signoff`` from a clean clone of commit 09b71b4 (the frozen RTL of commit d939119) with its
own build folder, and the locked limits reachable beside the clone so that the lock check compares them.
Detailed routing stops after its first iteration, so that the whole pass fits one working session, and the
sign-off command runs beside the project's own checks on the final views.

Flow
----

Synthesis, floorplan, power grid, placement and repair gave the same databases as run 12, bit for bit (the
SHA-256 of ``1_synth.v``, ``5_stitch.odb`` and ``6_dpl.odb`` match), so run 12's placed figures stand for
this run: -182.5 ps on sw_clk and -168.9 ps on dev_clk at SS. The clock tree stage of commit a92c401 then
built the same database as run 16, whose figures are in the clock tree trials record: -228.6 ps and
-188.8 ps after repair, 6,301 and 694 hold buffers, and the sw_clk domain within the skew limit at SS. The
machine was shared with other runs up to the tree, so the early stages took longer than in run 12.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - stage
     - run 12
     - run 15
   * - synthesis
     - 488
     - 607
   * - floorplan and power grid
     - 317
     - 477
   * - global placement and scan stitch
     - 762
     - 977
   * - repair and detailed placement
     - 1,184
     - 1,831
   * - clock trees and shift pass
     - 1,861
     - 2,016
   * - global route
     - 1,911
     - 2,257
   * - detailed route
     - 9,583 (two iterations)
     - 4,742 (one iteration)
   * - fill, final views, stream
     - 186
     - 156

Global routing left 309 overflows (M6 231, M4 60, M5 9, M2 6), more than run 12's 190 on the old tree; the
next section shows where they went. On its parasitics the timer read -1,579.8 ps on sw_clk and -228.3 ps on
dev_clk at SS, and -321.7 ps and -394.6 ps of hold at FF.

The one iteration of detailed routing took 79 minutes at 12 threads and 32.5 GB at most. The router counted
151,291 violations at its end (run 12: 158,360 after the same iteration), and its marker file lists 54,433,
most on M2:

.. code-block:: text

   Lef58EolKeepOut M2                         8023
   Lef58SpacingEndOfLine M2                   6863
   Short M2                                   6567
   Recheck M2                                 4597
   Recheck M3                                 3208
   Lef58CutSpacingTable V3                    2201

The routed wire is 2,711,533 um with 3,263,180 vias. The GDS was streamed in 96 s. ``runs/routed.png`` is
drawn from this run's final database by ``flow/layout_png.py``.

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

Own checks on the final views
-----------------------------

The own checks ran beside the sign-off command, on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - 0 faults; utilization 52.11% at floorplan, 55.67% after placement
   * - clock check
     - CLOCK TREE FAIL, the same figures as run 16 (wires estimated from placement): at SS in func mode sw_clk
       292.1 to 363.7 ps (skew 71.6 ps) and dev_clk 344.8 to 458.8 ps (skew 114.0 ps); sw_clk passes at TT
       and FF, dev_clk fails skew everywhere; SLVT 11.1%
   * - scan shift simulation
     - SCAN PASS, all 16 chains, 5,108 cycles
   * - controller simulation
     - FAIL: the form of commit 09b71b4 simulates the whole netlist and timed out after 15 minutes. The form
       of commit f5ac366, which simulates only the controllers' fan-in cone (76 cells here), passes the same
       netlist in 79 s: 200 requests on each controller, each with exactly two full-width pulses, no runt
   * - four-state reset simulation
     - PASS, every control output known within 64 cycles of its clock after release

Sign-off command
----------------

The sign-off command started at 05:14 on the final views, with 8 cores, and gave these results in the order
they came. The timing, grid, routing, IR and goals checks were still running when the run was stopped at 07:28, at
the end of the working session, so the command gave no verdict: after the deck windows, it ran its timer
sessions one at a time, about 19 minutes each, and three of the nine had finished.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - PASS, 2 of 2 (the locked limits reached beside the clone)
   * - size
     - OPEN, on the pending list: 193,060 cells, buffers and ties aside, against at most 144,000
   * - design, bench, structure, coverage, equiv, gatesim, mutants, placement
     - PASS; gatesim 22 of 22 on the synthesized and final netlists; mutants with the same four survivors
   * - frozen, rebuilt, antenna
     - N/A (nothing frozen, no rebuilt view, no antenna rules in the kit)
   * - drc
     - FAIL, 3 of 21 rules pass on 173 of the die's 864 windows (4,288 s); 101,771 further markers lie in rules
       that stock blocks break too and are not judged
   * - rtl
     - FAIL, 4 of 6 items: 258 of 37,863 registers undecided, and one macro input
       (``u_dev_tx.u_replay_ram.gen_macro[0].macro/wd_in[0]``) differs from the RTL; 49 registers of the RTL
       have no partner in the netlist (``u_e2w_unpack.balance[0].short_state[7:5]`` and
       ``short_committed[7:5]`` among them), and every difference comes through them
   * - power
     - PASS, 6 of 6 (activity from a run without cell delays; the macros' power only as their Liberty states)
   * - lvs
     - FAIL, 6 of 7 items: 6,632 shorts, among them VDD to VSS and signal nets to ports (``_115785_`` to
       ``scan_in[9]``, ``host_tx_data[69]`` to ``net1064``); the kit has no LVS deck, so the GDS's metal and
       vias were traced to the cells' pins, with the macros as their LEF pins

The deck's failing rules, with the first markers it names:

.. code-block:: text

   rule/M4.AUX.3   964 of 'M4 may not bend'                         at (315.04, 100.18) ...
   rule/M4.S.1     990 of 'Min. vertical spacing between M4 : 24nm'    at (315.09, 100.15) ...
   rule/M4.S.2     949 of 'Min. horizontal spacing between M4 : 40nm'  at (311.21, 104.65) ...
   rule/M5.S.2     110 of 'Min. vertical spacing between M5 : 40nm'    at (317.44, 109.57) ...
   rule/M6.S.2      24 of 'Min. horizontal spacing between M6 : 40nm'  at (311.32, 103.12) ...
   rule/M3.W.1       8 of 'Min. width of M3 : 18nm'                    at (171.95, 159.29) ...

The shorts that LVS traces are the router's own: one iteration leaves shorts on M2 to M4 by the thousand
(``9_drt.txt``), the supply rails among them. Most of the judged DRC markers lie around x = 311 to 318 um, y = 100 to 110 um, just north of the keep-out in the
east band, where the router's unfinished iteration left the most wiring. The rtl check's unpartnered
registers are the thermometer copies of the credit balance (``short_state`` and ``short_committed``). In the
synthesized netlist each unpacker keeps all 8 bits of each copy for headers 1 and 2 only, bits 1 to 4 for
headers 0, 3 and 4, and bit 1 for the two data channels: synthesis removed the copies that no count level of
their field can select. The check asks for such registers to keep their names or to be listed under
``[[retimed]]``, which has not been done, so the difference at the replay buffer's write data is not yet
explained. The gatesim check, which runs every bench
run on the final netlist (the east CRC errors and the replays from that buffer among them), passes, as does
equiv between the final and the synthesized netlists.

Three of the nine timer sessions had finished when the run was stopped. Their reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the command's folder), on parasitics extracted from the
routed database, give these worst paths:

.. list-table:: Worst slack in the finished timer sessions (ns)
   :header-rows: 1

   * - session
     - setup
     - hold
   * - capture, SS
     - -2.084 (sw_clk, ``u_e2w_pack.slots.count[0]`` to ``u_e2w_pack.choose.sel_unit[75]``)
     - -0.465 (dev_clk, ``u_e2w_unpack.dat_wr_data[48]`` to ``u_e2w_queue.dat_staged_data[48]``)
   * - func, TT
     - -1.559
     - -0.455
   * - shift, SS
     - +0.110
     - -0.464

No stage repairs after the tree, so setup carries the long routed nets of the packers' control, and hold
the late dev_clk branch at the E2W unpacker's write data, whose flops the clock check already shows as the
latest dev_clk sinks (run 19).
