# Portsoy-RTR transport switch

`transport_switch` is the five-port transport-layer switch of the Portsoy-RTR
USB4 dock router. It connects the upstream and two downstream USB4 lane
adapters, the PCIe/USB3 tunnel adapter and the DisplayPort adapter through a
5x5, 128-bit crossbar, with a path table (64x28 SRAM) and a 2 KB packet
buffer (64x256 SRAM) on each port. Packets cut through in 7 cycles when their
egress is free and their credits cover them, and are otherwise queued per
path. It is built for ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C), with full scan in 16 chains and clock gating throughout.

![Final block, run 7](runs/images/final_run7.png)

The specification is in `doc/specification.rst`, the pins and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and what
the chip top needs in `doc/integration.rst`. Run records are in `runs/`, and
the flow library's guide is `flow/lib/README.rst`.

## Targets and results

Run 7, the closure run (`runs/route_run7.rst`), took the RTL after its two
changes after freeze from synthesis to GDS with a fix for every miss of run
6, and its whole `signoff run --record` ended in `SIGNOFF FAIL`. Every setup,
hold, slew and capacitance item passed in both modes at SS, TT and FF, as
did clock slew, DRC, LVS, IR drop, power, bench, coverage and mutants. The fail has
one cause in the layout: the clock tree builder dropped the clock pin of one
clock gate (port 4, word 39 of the packet queue's next-word pointers), so six
registers are never clocked, and structure, crossings, equivalence,
gate-level simulation and the own scan shift check fail on them. The tree
stage now puts such pins back (`flow/lib/clock_attach.tcl`), and a stage
that mends run 7's routed block has been written and dry-run but not yet
routed. The table gives run 7's figures where its sign-off measured them
(flow of branch `run7-eco` at `4c73b34`; sign-off from main at `f82576f`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF FAIL`: structure, crossings, equiv and gatesim fail and rtl is open, all on six registers behind a clock gate whose clock pin the tree builder dropped; slack and electrical failed only on run 6's pending rows, which nothing failed under and which are now removed (see `runs/route_run7.rst` for the checks still running when it was written) | `signoff run`, run 7, `f82576f` |
| Setup, routed and extracted | no negative slack | +5.2 ps at SS in func (write-half flop to the port 1 packet buffer, an estimate: SRAM views are typical only); shift +4,822 ps | `signoff run`, run 7 |
| Hold, routed and extracted | no negative slack | +9.0 ps at FF, +16.1 ps at TT, +22.2 ps at SS, in func and shift (six unclocked registers untimed) | `signoff run`, run 7 |
| Slew and capacitance | Liberty's limits | every pin within both limits in both modes at SS, TT and FF | `signoff run`, run 7 |
| Detailed route | no violation, M2 to M7, supplies on M8 and M9 | 0 router violations after the shift ECO's route (the func ECO's 58 mended by putting 18 clock nets' wires back) | flow run 7 |
| DRC and LVS | none | DRC and LVS pass (the kit has no LVS deck: wiring traced to pins) | `signoff run`, run 7 |
| Static IR drop | 3% per rail | 2.85% (19.9 mV) on VDD, 2.79% on VSS (SRAM power from typical-only views: an estimate) | `signoff run`, run 7 |
| Power | none set | 95.8 mW at 1.06 GHz on the bench workload, 67.3 mW of it the SRAMs' assumed power (estimate: SRAM views are typical only) | `signoff run`, run 6 |
| Sustained throughput, 17-beat packets, all ports loaded | at most 17 cycles | 17 | bench `workload`, `signoff run`, run 7 |
| Cut-through latency without contention | at most 8 cycles | 7 | bench `latency`, `signoff run`, run 7 |
| Size | about 50,000 cells (sign-off bar 150,000) | 144,630 cells by the sign-off count, 25,038 flops at `PATHS` 32; 168,800 standard cells in the final block | `signoff run`, run 6 |
| Starting utilization, after the scan swap | 56% | 56.0% (21,006 um2 of cells, 8,219 um2 of SRAM, run 6's netlist at freeze); final 63% (32,619 um2) | flow run 6; flow run 7 |
| Aspect ratio | 1.2:1 at most | 1.005 (core 227.934 x 228.96 um, fixed at RTL freeze) | flow run 6 |
| SLVT share | at most 35% | 2.5% of 171,533 cells (LVT 88.4%, RVT 9.1%) | `make vt-share`, run 7 final |
| Clock slew at the registers | 60 ps at TT | every clock pin within the limit in both modes (the six pins behind the dropped gate have no clock) | `signoff run`, run 7 |
| Clock skew at port registers | 5% of the period (47.2 ps) from the mean | core_clk 28.4 ps at SS, 22.0 at TT, 18.7 at FF from means of 396.4, 305.2 and 253.6 ps; mgmt_clk 4.3, 2.5 and 2.4 ps | `make clock-report`, run 7 final |
| Layer RC fit against OpenRCX | total within 5%, each of M2 to M7 within 10% | total -1.07%; capacitance M2 to M7 -5.92, -2.52, -0.58, -0.97, +0.74, -2.52%; resistance within 0.2% | `make rc-fit`, run 7 final |
| Stage margins | 95% of the 1,000 worst endpoints within each stage's margin | 95.7% at placement (35 ps), 100.0% after the tree (25 ps), 96.9% at global route (10 ps) | `make stage-margins`, run 7 final |
| Scan | 16 balanced chains, shift through every chain | 16 chains of 1,566 and 1,567 flops, one lockup latch; 15 chains shift every bit, chain 11 shifts all bits unknown through the six unclocked registers | `make scan-shift`, run 7 final |
| No control output unknown after reset (Icarus, four-state) | none | none of 36 | `make xcheck`, CI |
| Testbench, gate-level simulation, equivalence | every run passes, proof complete | bench 16 of 16 items; gatesim 22 of 24 (test credits and one random seed fail on the unclocked registers); equiv fails and rtl is open on the same six registers (run 6's 530 unmatched registers are gone) | `signoff run`, run 7 |
| Coverage | 90% of lines and of branches | pass (100% of lines, 99.6% of branches in CI) | `signoff run`, run 7; CI |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | pass, 27 of 30 and 20 of 20 on the RTL after freeze; the 3 survivors are proved to change no output (`make mutant-proofs`) | `signoff run --only mutants`, `59e6d23`; CI |

Figures that involve the SRAMs (paths through them, power and IR drop) are
estimates, since the kit gives the SRAMs typical-only views.

## Closed and open

The block is not signed off. Run 7's `signoff run` ended in `SIGNOFF
FAIL` on one fault, an unclocked clock gate, and each of its misses is a
row of `signoff/pending`. The RTL is frozen but for the two changes after
freeze that the specification's RTL freeze section gives with their
reasons, and the outline is fixed. What is closed: the specification and
interface, the review table, the protocol models, the RTL, the testbench
with coverage, mutants and their proofs, the four-state reset check, the
constraints of both modes, the flow from synthesis to GDS with its own
checks, and the scripts of the hand-off views. On run 7, timing, slew and
capacitance in both modes at every corner, routing with no violation, DRC,
LVS, IR drop and power are met.

What is open:

- The unclocked clock gate of run 7 (structure, crossings, equiv, rtl and
  gatesim rows of `signoff/pending`, and chain 11 of the scan shift check).
  Stage `8_4_fix` on the flow branch `run7-eco` puts its pin back on the
  tree, repairs hold and reroutes (`make flow FLOW_BLOCK=transport_switch`
  in a checkout of that branch with run 7's build); it has run only up to
  its route. A new run from main gets the fix in the tree stage instead.
- Run 7 was made with the flow of branch `run7-eco`, whose ECO stages
  differ from main's: main's ECO keeps clock nets in its route retry and
  keeps the shift ECO's repairs off func's setup-critical nets, which run
  7 needed the restore and swap stages for. A clean build from main
  therefore gives a different block from run 7's, and has not been run
  through routing.
- The hand-off views of a signed-off block, `views/` with its `[[rebuilt]]`
  entries, and release 1.0. The view scripts and their checks ran on run
  7's final block and passed, but its views are not committed, since the
  block is not signed off.
- Memory. Detailed routing needs about 58 GB at this size, so on a 48 GB
  machine run `make swap` before `make flow`. The router's memory grows with
  routed progress, not with threads.
- Size. The RTL is about three times the planned 50,000 cells at the lowest
  accepted `PATHS`, as the specification now states. The lever is the
  register count, not `PATHS` (`runs/paths_setting.rst`).
- A path-table access during uninterrupted one-beat packets whose HopID
  changes from each packet to the next waits for the traffic to pause once
  one lookup has been displaced, because a second displacement would pass the
  8-cycle latency limit (`doc/interface.rst`, Register port).
- Software can't read the credits still held for a path, so it must wait for
  traffic to drain before reusing a disabled path's words (`doc/interface.rst`,
  Credits).
- The sign-off power and drop analysis counts the memories' power twice
  (their Liberty's internal power and the assumed figures), so the drop
  figure is pessimistic (`doc/integration.rst`, Power).

## Tools

The repository needs the installed tools only: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`) and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off. The protocol models need Rumur (Debian
package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the library-name, cell-list and flavour-layout checks, lock, design, bench, coverage and mutants by `signoff`, the mutant proofs, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check, each with its failing case |
| `make swap` | adds a 32 GB swap file (as root); detailed route and the ECO need about 58 GB, and stop with a message when memory and swap are short |
| `make flow` | the whole flow to `build/flow/9_final.gds`: synthesis, floorplan, power grid, placement with scan, clock tree, global and detailed route, timing ECO, fill and GDS (`FLOW_THREADS`, default and recorded runs 8) |
| `make place`, `make cts`, `make global-route`, `make detail-route`, `make eco` | the flow up to that stage |
| `make signoff` | `make flow`, the views, the whole `signoff run`, `make own-checks` and `make views-check` |
| `make views` | the hand-off views of the final block in `build/views/` (`make -j3 views` writes three timing models at a time) |
| `make views-check`, `make views-check-cases` | the views against the block, and each check failing on its bad input |
| `make views-install` | copies the views that the chip top reads into `views/` |
| `make own-checks`, `make own-checks-cases` | scan shift through every chain, clock latency and skew at the port registers and memories, SLVT share, layer RC fit and stage margins on the final block, and each failing on its bad input |
| `make rc-fit-write` | fits the layer RC to a routed block and writes `flow/lib/layer_rc.tcl` |
| `make cell-lists` | copies the technology setup's cell lists into `flow/lib/cells` |
| `make clock-picture`, `make flow-picture` | pictures of the clock trees and of the placed block |
| `make bench`, `make coverage`, `make mutants`, `make mutant-proofs` | the bench, coverage and mutants through `signoff`, and the proofs that the surviving mutants change no output |
| `make xcheck` | the four-state reset check in Icarus Verilog |
| `make model` | the two Murphi protocol models (about four minutes) |

`build/` holds every result. Each flow stage is redone when the content of
its inputs, its settings, the tool versions or the thread count change.
