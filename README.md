# Aegaeon-FCP

Aegaeon-FCP is the flit converting port of a CXL 3 switch. It terminates the host's 256-byte flit link on the
west side (`sw_clk`, 1.125 GHz) and a CXL 2 device's 68-byte flit link on the east side (`dev_clk`, 1.0 GHz),
each with its own CRC, sequence numbers, replay buffer and credits, and moves CXL.cache and CXL.mem messages
between them through two-clock queues. It has APB4 registers, scan ports, and an on-chip clock controller on
each link clock. The block is built flat as one level, `aegaeon_fcp`, in ASAP7, from SystemVerilog RTL through
the project's own OpenROAD Tcl stages under make.

![placed layout, run 8](runs/placed.png)

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, flit formats, link layer, credits, ordering, resets, registers |
| doc/plan.rst | units, memories, write rate and skid, clocks and modes, resets, latency, floorplan |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| model/README.rst | protocol models and the Python reference model |
| runs/ | run table and records of the runs that decided something |

## Status

The block is not signed off. The bench passes every run and the mutants and coverage checks pass, but placed
timing is far from the targets, the netlist is four times its planned size, and the flow has reached the clock
tree and a global route with overflow, on an earlier netlist only. Figures name their source: the bench, mutants and coverage figures come from
the commits named, and the flow figures from the runs of the run records (`runs/index.rst`). The picture above is
drawn by `flow/layout_png.py` from run 8's database after repair and detailed placement: cell density in
blue, macros in orange, the keep-out hatched in red.

| target | limit | measured | source | state |
|---|---|---|---|---|
| bench | every run passes | 11 of 11 runs pass | `make test`, commit 22eb737 | met |
| west throughput | 8.0 sw_clk cycles per flit | 8.000 (8.083 with `+seed=13`) | workload run, commit d939119 | met on the bench's seed |
| east throughput | 2.0 dev_clk cycles per flit | 2.000 | workload run, commit d939119 | met |
| W2E latency | 15.33 ns | 14.619 ns (15.169 ns worst over seeds 1 to 60) | workload run, commit d939119 | met |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | `make mutants`, commit 22eb737 | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | `make coverage`, commit 6927b99 | met |
| setup, func and capture, SS, 5% OCV, placed | slack >= -44 ps (sw_clk), -50 ps (dev_clk) at placement | best sw_clk -290 ps, dev_clk -324 ps (run 6); -377 ps and -423 ps in run 8 | runs 6 and 8, after repair and detailed placement | open |
| setup, shift | slack >= 0 | scan_clk +3,993 ps | run 8, after repair and detailed placement | met at placement |
| constraints in every mode (`signoff run --early`) | sdc, constrained, exceptions, taps | all pass: sdc 35 of 35, constrained 26 of 26, exceptions 3 of 3, taps 2 of 2 | run 8's stitched database with the constraints of commit 3bf160e | met |
| hold at SS and FF | slack >= 0 | after the tree with placement estimates: +5.9 ps (sw_clk), +14.6 ps (dev_clk) at SS, +5.0 ps at FF, for 10,878 hold buffers; -220 ps at an SI pin with global-route estimates before repair | runs 9 and 10 | open |
| global routing | no overflow | 948 overflows at the south end of the spine | run 10 | open |
| insertion per domain, every mode and corner | 350 ps | SS: sw_clk 487 to 519 ps, dev_clk 490 to 548 ps; register domain at most 213 ps | own clock check on run 5's netlist after the tree (`make clock-check`) | open |
| skew per domain, every mode and corner | 80 ps | 75 to 93 ps in the link domains, under 6 ps in the register domain | same | open |
| SLVT share | at most 28% of cells | 12.4% after the tree | same | met so far |
| static IR drop | 3% per rail | not run | | open |
| utilization at floorplan | 52% | 52.1% | `make floorplan-check` on a clean clone of commit 3bf160e | met |
| cells | 48,000 planned (96,000 in the locked limits, 1.5 times allowed) | 211,968 after synthesis, 218,092 after repair | run 8 | open |
| scan shift through every chain | every chain shifts with its length and parity | SCAN PASS on all 16 chains of run 5's stitched netlist; the broken-chain netlist fails on its chain alone | `make scan-sim`, `make scan-sim-negative` | met on a placed netlist, not on a routed one |
| controller simulation, 200 requests | two full pulses, no runt | PASS on the synthesized netlist of run 8: 200 requests on each controller, each with exactly two full-width pulses, no runt | `make occ-sim`, run 8's netlist (commit 4974b32) | met on a synthesized netlist, not on a routed one |
| four-state reset simulation (Icarus) | no control output unknown after reset | PASS on the synthesized netlist of run 8: every control output known within 64 cycles of its clock after release | `make reset-xsim`, run 8's netlist (commit 4974b32) | met on a synthesized netlist, not on a routed one |
| protocol models | no error, under five minutes each | both pass (1.55 M and 1.11 M states, 34 s and 14 s) | `make model` | met |

### Open

- Placed timing misses in every link unit. The worst paths are high-fanout control nets (the packers' issue
  and charge state, the unpackers' rollback and commit controls, a handshake's drain, host_tx's active flag)
  repaired into long chains of small buffers, and the queues' and unpackers' deep compare logic. The packer,
  unpacker and queue reworks and the reset copies of this round moved the worst slack from about -520 ps to
  -290 ps and -324 ps (run 6), and run 8 read -377 ps and -423 ps, still far from -44 ps and -50 ps. Timing-driven global placement, which could pull these nets
  together, took far too long at this size (runs 1 and 7).
- The netlist is about four times the first estimate, mainly the unpackers' saved state and crossbars and the
  west transmitter's flit buffer (runs, trial synthesis), and the timing work of this round added flop copies.
  The size check fails against the locked limits.
- The clock trees of run 5's netlist miss the 350 ps insertion limit by 140 to 200 ps and the 80 ps skew limit
  by up to 13 ps. About 110 ps go on the route from the link clock pin to its controller, and the tree below the
  controller has nine buffer levels.
- The workload run misses the west rate on `+seed=13` (8.083 cycles per flit): a read dropped while the
  packer's window is full can leave the window holding only data heads, whose lines take about five cycles,
  so the west transmitter idles for a cycle. Both throughput limits are the links' own maxima, so one lost
  cycle in the measured window fails the check.
- The packer releases a held header 0 head once no header write has happened for 32 cycles, on the
  assumption that an earlier response always reaches the queue within that time. That has no proof or
  assertion yet.
- In capture mode the register domain takes scan_clk through its plain test mux on every cycle while scan_en
  is low, so it captures more than once before the link domains' pulses. It needs a gate of its own.
- Global routing of run 5's placement with its clock trees left 948 overflows at the south end of the macro
  spine (M6 and M4, between the queue columns), and its hold repair was stopped after 40 minutes (runs 9 and
  10). Detailed routing, fill and GDS have run only on a small stand-in design, so every sign-off check past
  `lock`, `design`, `bench`, `mutants`, `coverage` and the early constraint checks is still to run on the full
  netlist. RTL freeze is not declared.
- Five mutants of the last draw survive. For three, reasoning and a probe over all runs say that no input can
  show them, with no proof yet: a credit balance bit for values
  of 128 and more where the balance never passes 24, the saturation constant of dev_tx's held credits where the
  sum never passes 32, and the unpacker's header overrun term, which only matters for a flit that also
  overran its credits and is rejected for that. One adds SRAM reads on idle cycles that no output uses, and one
  releases the register domain's reset an apb_clk edge early, a cycle that the specification does not fix.
- The design is flat, so there is no flat-timing check across levels.
- Every miss above stands in `signoff/pending`.

## Running

The test command is `make test`. It runs `signoff run signoff/aegaeon_fcp.toml --only lock,design,bench`.
`.ci/run` runs it, the mutants and coverage checks, then synthesis, floorplan, power grid, scan flop swap,
global placement and the scan stitch (`make ci-place`), the floorplan check and `signoff run --early` on the
stitched database.

| target | does |
|---|---|
| `make test` | sign-off checks lock, design and bench |
| `make mutants`, `make coverage` | sign-off checks mutants and coverage |
| `make ci-place` | flow through the scan stitch, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make place` | flow through repair and detailed placement, with timing reports per mode and worst slack by unit |
| `make cts`, `make route`, `make final` | clock trees with repair, global and detailed routing, fill and the final database, netlist, DEF and GDS |
| `make signoff` | the whole flow to GDS, `signoff run` in full, and the project's own checks below on the final views |
| `make floorplan-check` | holds the placed design to the floorplan targets |
| `make early` | `signoff run --early` on the stitched database |
| `make clock-check`, `make clock-check-negative` | insertion and skew per domain, mode and corner, and the SLVT share; the negative target delays one sink and must fail |
| `make scan-sim`, `make scan-sim-negative` | shift simulation through all 16 chains of a netlist; the negative target cuts one chain and must fail on it alone |
| `make model` | Murphi models of the link layer (needs the Debian package rumur), outside CI |
| `make occ-sim`, `make reset-xsim` | controller simulation and four-state reset simulation (`NETLIST=rtl` or a netlist) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/aegaeon_fcp.toml` counts as
signed off.
