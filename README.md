# Aegaeon-FCP

Aegaeon-FCP is the flit converting port of a CXL 3 switch. It terminates the host's 256-byte flit link on the
west side (`sw_clk`, 1.125 GHz) and a CXL 2 device's 68-byte flit link on the east side (`dev_clk`, 1.0 GHz),
each with its own CRC, sequence numbers, replay buffer and credits, and moves CXL.cache and CXL.mem messages
between them through two-clock queues. It has APB4 registers, scan ports, and an on-chip clock controller on
each link clock. The block is built flat as one level, `aegaeon_fcp`, in ASAP7, from SystemVerilog RTL through
the project's own OpenROAD Tcl stages under make, inside an outline of 359.640 x 239.760 um.

![placed layout, run 49](runs/placed.png)

The picture is run 49's placement (`flow/layout_png.py`): cell density in blue, macros in orange, hard
blockages (the keep-out and the pin channels) hatched.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, flit formats, link layer, credits, ordering, resets, registers |
| doc/plan.rst | units, memories, write rate and skid, clocks and modes, resets, latency, floorplan, power grid |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/integration.rst | outline, pins, clocks, resets, port budgets, scan and supplies for the switch top |
| model/README.rst | protocol models and the Python reference model |
| runs/ | run table, run records, and the status history up to run 47 (`runs/history.md`) |

## Status

The block is not signed off: no `make signoff` has reached a verdict. The RTL and its checks pass (commit
9948d2d and the commits named below). The macros now stand along the die's south and north edges, and on the
same netlist as the earlier runs the first global route reads -109.0 ps on sw_clk and -129.3 ps on dev_clk
with no overflow (run 49), where the spine read -872.2 ps (run 41). The clock trees miss their insertion and
skew limits by about 60 to 170 ps in every mode, detailed routing has not run on the new floorplan, and the
RTL of commits fed3b50, 4b14162 and cd73f4d has not been through the flow. Flow figures below come from runs
48 to 50 (`runs/22_edge_floorplan.rst`), which place the netlist of commit a99b262, and from earlier runs
where the table names them.

| target | limit | measured | source | state |
|---|---|---|---|---|
| bench | every run passes | 12 of 12 runs, 18 of 18 items | `make test`, commits fed3b50, 4b14162, 3f64f90, 90cc5de | met |
| west and east throughput | 8.0 sw_clk and 2.0 dev_clk cycles per flit | 8.000 and 2.000 on the bench's seed; 24 of workload seeds 1 to 500 miss one of them (8.083 to 8.250, 2.025), 20 with the RTL of 91455ac on the same bench | workload run, `make seed-sweep`, commit 90cc5de | met on the bench's seed, open over seeds |
| W2E latency | 15.33 ns | 13.549 ns worst over 600 trials at random phase (a head in slot 14, in slot 1, M2S RwD and H2D data first) | workload run, commits 7066564 and ce01fe7 | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | `make mutants`, commits fed3b50, 743cf49, 3f64f90, 90cc5de | met |
| coverage | 90% of lines and branches | 99.2% and 98.1% (4b14162), 99.3% and 98.2% (3f64f90), 99.2% and 97.7% (90cc5de) | `make coverage` | met |
| internal checks | every run passes the bound checkers and the RTL's assertions | 12 of 12; all six broken copies stopped | `make internal-checks`, `make internal-checks-negative`, commits 3f64f90, 90cc5de | met |
| synchronizer sources | each apb_clk synchronizer bit from a link domain comes from one flop | 26 of 26 bits; the OR form fails on its eight in-reset bits | `make sync-source`, commits fed3b50, 90cc5de | met |
| controller simulation | two full-width pulses per request, no runt, on each controller and the register gate | 200 of 200 on all three, on the RTL and the synthesized netlist; four broken copies caught | `make occ-sim`, `make occ-sim-negative`, commit 743cf49 | met before layout |
| outline | 86,000 to 86,300 um2, aspect 1.49 to 1.51 | 359.640 x 239.760 um, 86,227 um2, 1.50 | floorplan report, runs 48 to 50 | met |
| utilization at floorplan | 52% | 52.21% | floorplan report, runs 48 to 50 | met |
| cells | at most 400,000 | 214,751 after synthesis (194,452 in the size check's count) | `signoff run --only size`, commit a99b262 | met |
| setup, placed, SS, 5% OCV | -44 ps (sw_clk), -50 ps (dev_clk) at placement | -62.0 ps (sw_clk, 66 endpoints) and +4.3 ps (dev_clk) on timing-driven placement (run 50); -99.1 / -3.3 ps on wirelength placement (run 49); on the spine -27.3 / +0.2 ps (run 47) | runs 49 and 50, `make place` | open (sw_clk 18 ps short) |
| setup, global route, SS | slack >= 0 | -83.6 / -73.7 ps after repair on the route's parasitics, -109.0 / -129.3 ps on the first route (run 49); -92.4 / -54.5 ps after repair and -108.1 / -139.0 ps on the first route (run 50) | runs 49 and 50 | open |
| global routing | no overflow | none on the first route (run 49, 32.08% usage); no overflow in any congestion estimate | run 49 | met on the first route |
| insertion per domain, every mode and corner | 350 ps | func SS 412.2 ps (sw_clk) and 428.1 ps (dev_clk), shift SS 518.1 and 499.6 ps; register domain at most 251.7 ps | own clock check on run 49's tree, placement estimate | open |
| skew per domain | 80 ps | 82.7 to 104.6 ps on both link domains, 10.8 ps at most on the register domain | the same | open |
| SLVT share | at most 28% of cells | 11.5% | the same | met |
| static IR drop | 3% per rail | 0.84% (VDD) and 0.55% (VSS) on the grid alone, at an assumed 54 mW | `runs/21_grid_vias.rst` | estimate, not on a placed design |
| hold, SS and FF, every mode | slack >= 0 | after repair in all three modes on the global route's parasitics, 0.0 ps at FF in every mode within the stage and -0.7 ps at FF in every mode once its SPEF is read back, -3.9 ps on the host inputs in shift mode (run 52); runs 49 and 50 repaired and measured func mode alone; not yet on extracted parasitics | run 52 (`runs/24_mode_hold.rst`) | open |
| detailed routing | no violation | 195,653 after the first iteration and 103,070 after the second on run 49, still running when recorded; run 23 left 182,686 after one on the spine | runs 49 and 23 | open |
| sign-off command, every mode | SIGNOFF PASS | not seen; no whole run has finished (`signoff/pending`) | runs 20 and 23 | open |
| scan shift, four-state reset | every chain shifts; no control output unknown | passed on run 23's final netlist; not yet on the present RTL | runs 23, `make scan-sim`, `make reset-xsim` | open on the present RTL |

### Open

- Clock trees: the tree builder splits about 990 clusters of 20 flops in a binary H-tree, so every flop is
  nine buffers of about 28 ps behind the controller, and the staging clock gates stand far from their sinks.
  Larger or two-level clusters gained about 30 ps (run record 22). A trunk of the project's own with wider
  branching is the next step.
- Detailed routing has run two iterations on the new floorplan (run 49: 195,653 violations after the first
  and 103,070 after the second, nearly all on M2 to M4). The ECO stage (`make eco`), the final views and the
  sign-off command have not run on it. `flow/eco.tcl` is written but not yet run on a routed database, and
  `make views` was tested only on placed and tree databases with placement parasitics.
- Placed sw_clk timing misses its target by 18 ps on timing-driven placement (run 50, -62.0 ps in the E2W
  packer), and dev_clk loses 143 ps from placement to the first route there.
- The register gate's last capture pulse can end at 30 ns, the end of the 3-cycle scan_en hold, when scan_en
  changes at an unfavourable phase.
- The E2W credit loop proofs end UNKNOWN (`make formal`), and 14 workload seeds miss a throughput limit.
- The DRC deck's V5.M6.AUX.2 and V7.M8.AUX.2 fire on every cut under a horizontal M6 or M8, the grid's
  included; the sign-off drc check counts them among those stock blocks break (`runs/21_grid_vias.rst`).
- Every miss stands in `signoff/pending`. Earlier findings and their history are in `runs/history.md`.

## Running

The test command is `make test`. It runs `signoff run signoff/aegaeon_fcp.toml --only lock,design,bench`.
`.ci/run` runs it, the synchronizer source check, the mutants and coverage checks and the internal checks,
each check with its negative case, with
synthesis, floorplan, power grid, scan flop swap, global placement and the scan stitch (`make ci-place`)
running beside them, then the floorplan check, `signoff run --early` on the stitched database, and the
controller simulation with its negative cases on the synthesized netlist.

| target | does |
|---|---|
| `make test` | sign-off checks lock, design and bench |
| `make mutants`, `make coverage` | sign-off checks mutants and coverage |
| `make ci-place` | flow through the scan stitch, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make place` | flow through repair and detailed placement, with timing reports per mode and worst slack by unit |
| `make cts`, `make route`, `make eco`, `make final` | clock trees with repair; global routing with repair, then detailed routing to convergence after decap and fill cells; the scripted ECO on the routed database with extracted parasitics; the final database without routing guides or markers, netlist, DEF and GDS |
| `make views`, `make views-check`, `make views-check-negative` | hand-off views from the final database (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, the three SDCs) and their checks against the RTL, the port table and the block's own timing |
| `make signoff` | the whole flow to GDS, `signoff run` in full, and the project's own checks below on the final views |
| `make floorplan-check`, `make floorplan-check-negative` | holds the placed design to the floorplan targets (macros on the die's edges in facing pairs, blocked pin channels, the open middle band, pins, keep-out, layers); the negative copy moves a queue macro back onto the old spine and must fail |
| `make netlist-timing` | setup timing of the synthesized netlist with pin loads only, worst slack by start point, to judge an RTL change before placement (no placement figure) |
| `make picture`, `make routed-picture` | layout pictures of the placed database and of the final database (`runs/placed.png`, `runs/routed.png`) |
| `make early` | `signoff run --early` on the stitched database |
| `make clock-check`, `make clock-check-negative` | insertion and skew per domain, mode and corner, and the SLVT share; the negative target delays one sink and must fail |
| `make scan-sim`, `make scan-sim-negative` | shift simulation through all 16 chains of a netlist; the negative target cuts one chain and must fail on it alone |
| `make model` | Murphi models of the link layer (needs the Debian package rumur), outside CI |
| `make occ-sim`, `make occ-sim-negative`, `make reset-xsim` | controller simulation on the fan-in cone of the controllers and of a register-domain flop (`NETLIST=rtl` or a netlist), its negative cases with a swapped mode mux, a bypassed register gate, one that closes after one pulse and an RTL copy that shifts early, and four-state reset simulation (a netlist; Icarus cannot compile the RTL) |
| `make formal`, `make formal-negative` | k-induction on two properties of the E2W credit loop (fails: both proofs end UNKNOWN); the negative target lowers the balance bound and must fail, and each of its 13 broken copies must fail a named assertion |
| `make seed-sweep` | the workload run over seeds 1 to 500 (`SEED_FIRST`, `SEED_LAST`) on the internal checks' build, listing every run that misses; fails while any does, outside CI |
| `make sync-source`, `make sync-source-negative` | every synchronizer on apb_clk that takes a link-domain bit takes it straight from one flop, on the flattened RTL in functional mode; the negative target puts back the OR of the reset and handshake copies in a copy of the RTL and must fail on exactly the eight in-reset bits, and must fail on a clock that no synchronizer uses |
| `make internal-checks`, `make internal-checks-negative` | checkers bound inside the block (snoop order, response count, header bank reads) and the RTL's own assertions over every bench run; the negative target breaks each checker and the packer window's pend check in a copy of the RTL and must see it stopped |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/aegaeon_fcp.toml` counts as
signed off.
