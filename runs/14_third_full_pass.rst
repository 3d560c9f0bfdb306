Third full pass
===============

Run 23 is ``make signoff`` from a clean clone of commit 78a3884: the RTL with credit returns counted when
their flit leaves (b041e6f) and the staged write data bit from the constant (4f24495), one tie cell for each
constant pin, repair on the global route's parasitics (9a42324), and clock clusters of at most 20 sinks within
25 um (78a3884). It ran at 8 threads (12 in detailed routing). The working session ended after the detailed
route, which killed the run as it began the final stage; a second ``make signoff`` in the same clone, pulled
to commit 504cae3 (later commits changed only the run records, the pending list and the sign-off command's
``--record`` flag, none of them an input of a stage), found every stage up to the detailed route current by
its content stamps and went on from the final stage.

Stages
------

.. list-table:: Stage times and results, run 23
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 488 s
     - 213,477 cells (L 41,269, R 151,281, SL 20,927), 29,587.5 um2 of standard cells; the size check counts
       193,210 cells with buffers and ties aside, against at most 144,000
   * - floorplan and power grid
     - 396 s
     - die 359.640 x 239.760 um, core 353.160 x 235.440 um, 51.98% utilization, keep-out x 268.110 to
       359.640 um and y 0 to 80.460 um
   * - scan swap, global placement, scan stitch
     - 551 s
     - 16 chains, 37,191 scan flops, 241 to 2,530 flops a chain
   * - repair and detailed placement
     - 1,544 s
     - 217,827 cells; 3,525 buffers for 1,639 slew and 33 capacitance violations; setup repair from
       -910.9 ps to -232.1 ps, 8,592 endpoints still failing
   * - clock trees and repair
     - 1,171 s
     - sw_clk -250.6 ps and dev_clk -217.0 ps at SS, hold +5.0 ps at FF, 3,689 hold buffers (6,301 in run 16)
   * - shift mode hold pass
     - 460 s
     -
   * - global route, repair on its parasitics, antennas
     - 3 h 1 min: 37 min for the first route, most of the rest in repair_design
     - no overflow after 15 of the 40 extra passes, 3,169,134 um of wire; repair_design found 1,732 slew and
       180 capacitance violations and inserted 4,684 buffers in 1,732 nets; no antenna violation
   * - detailed route, one iteration, 12 threads
     - 71.6 min, 32.2 GB at most
     - 182,686 violations in the router's own count (run 15: 151,291), most on M2 (end-of-line keep-out
       46,972, shorts 22,622), 40,389 shorts on all layers; its report file lists 56,443 of them, since it holds
       at most 10,000 markers of each type, and the stage's ``9_drt.txt`` counted that file (the stage now
       reports the router's count as well)
   * - fill, final database, DEF, netlist; GDS stream
     - 65 s; 91 s
     - final.odb 636 MB, final.gds 459 MB, final.def 408 MB

Sign-off checks on the clock-tree database
------------------------------------------

While the route ran, two sign-off checks ran alone on run 23's ``7_cts.odb`` (a copy of the configuration with
that database, outside the clone's committed files):

- crossings: 15 of 15 items pass (281 s), with the 11 entries of commit 27d09e6.
- rtl: every item passes but the pending row, which the check asks to remove, since nothing fails under it
  (3,277 s). 181 of 116,359 compare points, dev_tx's flit format bits among them, rest on 20,000 random cycles
  rather than a proof; the comparison holds scan_en and scan_mode at 0 and leaves the scan outputs out. The row
  is removed. The final netlist adds only clock, repair and hold buffers and fill to this one, but the check has
  not run on it.

Global route
------------

Worst slack with the global route's parasitics (ps), func mode, 5% OCV, from the stage's report
``8_grt.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - sw_clk setup SS
     - sw_clk setup FF
     - dev_clk setup SS
     - sw_clk hold FF
     - dev_clk hold FF
   * - first route
     - -1,398.4
     - -745.2
     - -435.6
     - -207.3
     - -76.2
   * - after repair_design
     - -682.0
     - -178.2
     - -451.5
     - -207.3
     - -77.7
   * - after the setup pass
     - -522.8
     - -79.4
     - -451.5
     - -207.3
     - -77.7

With the repaired database and its parasitics, 1,683 sw_clk and 593 dev_clk endpoints miss hold at FF. The
worst setup path (-514.9 ps read from the written SPEF) runs from ``u_e2w_pack.window.win_entry[567]``
between the queue columns to ``u_host_tx.send_data[1079]``: about 1.2 ns of logic and wire-repair buffers,
and its launch clock arrives 161 ps after its capture clock.

Cause: clock wires around the macro columns
-------------------------------------------

The worst hold paths are shift and data paths inside ``u_host_tx`` between neighbouring leaves. The launch
leaf ``clkbuf_leaf_890`` is reached at 199.8 ps at FF, the capture leaf ``clkbuf_leaf_889``, 4.6 um away, at
465.0 ps. The capture branch takes two long wires: ``clkbuf_4_8_0`` adds 119.8 ps behind
``clkbuf_2_2_1`` (at x 192.6, y 48.3 um, with loads at x 155 and 211 um, 51.3 fF), and ``clkbuf_leaf_889``
adds 135.2 ps behind ``clkbuf_7_67`` (at x 149.9, y 23.8 um, with leaves from x 90 to 133 um, 61.8 fF). Both
nets cross macro columns low in the die, where M4 is blocked over the macros and M6 is the only horizontal
layer across them. At M4's 20 ohm and 0.19 fF a micron, 120 ps is the delay of about 250 um of wire, far more
than the pins' spread: the routes detour round the column ends. The guides of ``clknet_2_2_1_sw_domain_clk`` show it: from
the pin at x 155.0, y 35.3 um the route climbs on M7 to y 94.6 um and crosses east at y 104 to 109 um in short
steps of M4, M5 and M6, then comes back down, where the straight route would cross at y 35 to 48 um. The macros
block only M1 to M4, so M5 to M7 over them are shared with every signal that crosses the spine, and the clock
nets, routed with the signals, lose that room. The tree builder estimates its wires as straight, so the tree
is balanced on placement and comes apart on the route.

Run 24: the earlier clusters on the same placement
--------------------------------------------------

Run 24 built the trees on run 23's placement with the clusters of before commit 78a3884 (30 sinks within
60 um) and routed them with the same first global route:

.. list-table:: Clusters of 20 within 25 um (run 23) against 30 within 60 um (run 24), ps
   :header-rows: 1

   * - figure
     - run 23
     - run 24
   * - after the tree (placement estimate): sw_clk / dev_clk setup SS
     - -250.6 / -217.0
     - -267.2 / -229.6
   * - hold buffers of the tree stage
     - 3,689
     - 5,862
   * - first global route: sw_clk / dev_clk setup SS
     - -1,398.4 / -435.6
     - -1,216.7 / -399.5
   * - first global route: sw_clk / dev_clk hold FF
     - -207.3 / -76.2
     - -223.2 / -115.8
   * - first global route: endpoints below 0 ps of hold at FF / SS
     - 2,225 / 566
     - 950 / 274

The first route of run 23's tree was run a second time outside the stage and gave the same figures. The smaller
clusters are better on the placement estimate and on the worst hold after routing, but worse on setup after
routing and leave more than twice as many hold misses, since the tree stage, balanced on straight wires,
inserted fewer hold buffers. Neither setting touches the cause above, which lies in the branches above the
leaves. The smaller clusters stay in the flow, since the one leaf they were chosen for is the worst hold of
run 20; the comparison is open until a routed run shows the sign-off timer's figures for both.

The project's own checks on the final views
-------------------------------------------

``make signoff`` runs them beside the sign-off command on ``final.odb`` and ``final.v``:

- floorplan check: 0 faults; utilization 51.98% at the floorplan and 55.47% on the final database; pins west
  520, east 552, north 125.
- controller simulation (fan-in cone of the final netlist): PASS, 200 requests on each controller, each with
  exactly two full-width link pulses, no runt, no scan pulse in capture and no link pulse in shift.
- four-state reset simulation: PASS, every control output known within 64 cycles of its clock after release.
- scan shift through all 16 chains: SCAN PASS, 5,124 cycles (compile 1,225 s, simulation 6 s).
- clock check: CLOCK TREE FAIL. The SLVT share (27,437 of 231,254 cells, 11.9%) and the register domain pass:

.. code-block:: text

   domain    mode     corner clock      sinks  min (ps)  max (ps) skew (ps)  result
   sw        func     SS     sw_clk     20263     301.5     361.4      59.9  FAIL insertion at u_host_tx.x1_addr\[0\]$_DFF_P_/CLK
   dev       func     SS     dev_clk    16743     344.3     434.5      90.2  FAIL insertion at u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[0\].macro/wclk, skew
   sw        func     TT     sw_clk     20263     242.4     287.7      45.3  pass
   dev       func     FF     dev_clk    16743     237.6     326.4      88.8  FAIL skew
   sw        shift    SS     scan_clk   20263     422.6     482.5      59.9  FAIL insertion at u_host_tx.x1_addr\[0\]$_DFF_P_/CLK
   dev       shift    SS     scan_clk   16743     447.4     537.6      90.2  FAIL insertion at u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[0\].macro/wclk, skew
   dev       capture  SS     dev_clk    16743     377.7     468.0      90.3  FAIL insertion at u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[0\].macro/wclk, skew

  Against run 15 the dev_clk skew fell from 107.8 to 114.0 ps to 87.8 to 90.3 ps, still over 80 ps, and the
  insertion limit is still missed at SS in every mode; sw_clk insertion at SS is 361.4 ps in func mode (run
  15: 363.7 ps), still over 350 ps, with its skew within the limit.

Timing in the sign-off command's timer
--------------------------------------

Worst slack of each path group in the sign-off command's timer sessions on run 23's final views (ps), read from
its ``setup.rpt`` and ``hold.rpt`` of each mode and corner; capture mode gives the link clocks' func figures,
and its register domain is on scan_clk:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sw_clk setup / hold
     - dev_clk setup / hold
     - register domain setup / hold
   * - func SS
     - -672.6 / -212.7
     - -615.2 / -82.7
     - +4,071.1 / +15.8
   * - func TT
     - -365.2 / -222.4
     - -65.8 / -92.3
     - +4,272.9 / +8.5
   * - func FF
     - -214.4 / -237.8
     - +126.6 / -102.1
     - +4,384.8 / +1.1
   * - capture FF (register domain on scan_clk)
     - -214.4 / -237.8
     - +126.6 / -102.1
     - +4,374.9 / -3.2
   * - shift SS / TT / FF (scan_clk)
     - setup met; hold -212.7 / -222.4 / -237.8
     -
     -

Against run 20 (run 15's views) the worst setup at SS went from -2,084 to -672.6 ps, the repair on the global
route's estimate carrying through to the routed views, and the worst hold from -465 to -237.8 ps. The hold
misses are those of the global route: the flow did not repair hold after the tree, which the global route
stage now does (run 26).

The sign-off command
--------------------

``make signoff`` started ``signoff run signoff/aegaeon_fcp.toml -j 8 --record`` at 18:40 of the second
session, beside the own checks. Read from the start and end times of its tools' logs:

.. list-table::
   :header-rows: 1

   * - steps
     - when
     - time
   * - export of the final views, netlists, parasitics at SS (327 s), placement survey
     - 18:40 to 18:48
     - 8 min
   * - bench, gate-level simulation of both netlists, activity, equiv, mutants
     - 18:42 to 19:03
     - about 20 min, beside the timer
   * - timer sessions, nine (three modes at SS, TT and FF), one at a time
     - 18:50 to 21:28
     - 14.5 to 18 min each
   * - drc, 173 windows, several at a time beside the timer
     - 19:20 to 20:00
     - 75 to 196 s a window
   * - grid analysis of VDD; routing shapes; rtl; crossings
     - 19:04 to 20:09
     - beside the timer
   * - legal placement; routing check of one tile
     - 21:28 to 21:31
     - 3 min
   * - timing audits of capture and func mode at SS, one at a time
     - 21:31 to 23:31
     - an hour each
   * - routing check, strip by strip; timing audit of shift mode at SS
     - from 23:44 and 23:48
     - about 3 minutes a strip

The audit of shift mode, the routing strips, the grid analysis of VSS, lvs, the electrical, slack and goals items and the verdict were
still to come when the working session had to land, after more than five hours of the command, and the run
was stopped with it.
Its ``runs/signoff.csv`` was never written. The figures above from the timer and the deck are read from the
reports the command had written; none of its item counts or check results were printed.
