# Portsoy-RTR transport switch

`transport_switch` is the five-port transport-layer switch of the Portsoy-RTR
USB4 dock router. It connects the upstream and two downstream USB4 lane
adapters, the PCIe/USB3 tunnel adapter and the DisplayPort adapter through a
5x5, 128-bit crossbar, with a path table (64x28 SRAM) and a 2 KB packet
buffer (64x256 SRAM) on each port. Packets cut through in 7 cycles when their
egress is free and their credits cover them, and are otherwise queued per
path. It is built for ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C), with full scan in 16 chains and clock gating throughout.

![Final block, run 6](runs/images/final_run6.png)

The specification is in `doc/specification.rst`, the pins and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and what
the chip top needs in `doc/integration.rst`. Run records are in `runs/`, and
the flow library's guide is `flow/lib/README.rst`.

## Targets and results

Run 6 took the freeze RTL (`944fc33`) from synthesis to GDS and through the
whole `signoff run` (`runs/route_run6.rst`), and its figures are the last
sign-off measurement in the table below. Run 7, the closure run, carries a
fix for every miss of run 6 and the two RTL changes after freeze
(`runs/route_run7.rst`). It reached global route with no overflow, setup met
and hold at +9.8 ps at FF on the estimate (flow `463e834`), and detailed
route ended with no violation. Its timing ECO on the routed block has not
ended. The ECO now swaps cells between the kit's flavours first, which
needs no new route: on run 7 that alone took setup from -6.2 to +5.1 ps and
hold from -4.5 to +3.8 ps in func (flow `058fd36`). The func ECO then
buffered the memory clock pins, added 53 delay cells and rerouted. Its
route stopped once on DRT-1231 (a pin without access point), and its retry
rerouted clock trunks near that pin and ended with 58 violations, 2 of them
shorts; its timing read +5.4 ps setup and +4.5 ps hold. The shift ECO added
32 delay cells for the 10 ps hold margin, and its route was stopped
because it could not end before the session's landing time, so run 7 has
no final database and no sign-off figure yet.
Every route of this block sweeps the whole die and takes up to 49 GB, so
the router swaps on this 48 GB machine and each of its first two iterations
takes about 40 minutes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF FAIL`: 23 checks pass; rtl, slack, clocks (clock slew at TT) and electrical fail, each now a row of `signoff/pending`, which was written after the run | `signoff run`, run 6, `e652750` |
| Setup, routed and extracted | no negative slack | -7.7 ps at SS in func on 1 of 53,734 endpoints (tunnel rx pin to the same-HopID flag); shift met | `signoff run`, run 6 |
| Hold, routed and extracted | no negative slack | -6.5 ps at SS, -4.1 ps at FF, on 1 endpoint (scan_in[15] to the first flop of chain 15), in func and shift | `signoff run`, run 6 |
| Slew and capacitance | Liberty's limits | 3,375 pins over the slew limit (the clock gates' test enables on scan_en, 27.3 ns at SS); 1 pin over the capacitance limit in shift (401 fF) | `signoff run`, run 6 |
| Detailed route | no violation, M2 to M7, supplies on M8 and M9 | 1 router violation left (M4 spacing at the `core_clk` pin); sign-off's routing check passes with 0 violations (it holds the clock's non-default-rule nets to the LEF's spacing) | flow run 6; `signoff run` |
| DRC and LVS | none | DRC and LVS pass (the kit has no LVS deck: wiring traced to pins; DRC on 116 of 576 windows) | `signoff run`, run 6 |
| Static IR drop | 3% per rail | 2.83% (19.8 mV) on the worse rail, at 95.8 mW (SRAM power from typical-only views: an estimate) | `signoff run`, run 6 |
| Power | none set | 95.8 mW at 1.06 GHz on the bench workload, 67.3 mW of it the SRAMs' assumed power (estimate: SRAM views are typical only) | `signoff run`, run 6 |
| Sustained throughput, 17-beat packets, all ports loaded | at most 17 cycles | 17 | bench `workload`, `signoff run`, run 6 |
| Cut-through latency without contention | at most 8 cycles | 7 | bench `latency`, `signoff run`, run 6 |
| Size | about 50,000 cells (sign-off bar 150,000) | 144,630 cells by the sign-off count, 25,038 flops at `PATHS` 32; 168,800 standard cells in the final block | `signoff run`, run 6 |
| Starting utilization, after the scan swap | 56% | 56.0% (21,006 um2 of cells, 8,219 um2 of SRAM); final 62% | flow run 6 |
| Aspect ratio | 1.2:1 at most | 1.005 (core 227.934 x 228.96 um, fixed at RTL freeze) | flow run 6 |
| SLVT share | at most 35% | 1.9% of 168,800 cells (LVT 89.8%, RVT 8.3%) | `make vt-share`, run 6 final |
| Clock slew at the registers | 60 ps at TT | 133.6 ps on 938 of 25,039 clock pins (a gate drives up to 32 registers directly) | `signoff run`, run 6 |
| Clock skew at port registers | 5% of the period (47.2 ps) from the mean | core_clk 44.9 ps at SS, 27.6 ps at FF from means of 387.8 and 250.3 ps; mgmt_clk 7.8 and 4.4 ps | `make clock-report`, run 6 final |
| Layer RC fit against OpenRCX | total within 5%, each of M2 to M7 within 10% | total -0.04%; layers +5.75, +0.72, +4.15, -0.67, +1.04, -6.29% | `make rc-fit`, run 6 final |
| Stage margins | 95% of the 1,000 worst endpoints within each stage's margin | 100% at placement (60 ps), clock tree (40 ps) and global route (25 ps); the margins are now 35, 25 and 10 ps, from run 6's spread | `make stage-margins`, run 6 final |
| Scan | 16 balanced chains, shift through every chain | 16 chains of 1,564 and 1,565 flops, one lockup latch, every bit shifted out | `make scan-shift`, run 6 final |
| No control output unknown after reset (Icarus, four-state) | none | none of 36 | `make xcheck`, CI |
| Testbench, gate-level simulation, equivalence | every run passes, proof complete | bench 16 of 16 items, gatesim 24 of 24, equiv pass, rtl fails (5 outputs and 2,537 registers differ over random runs: twin registers merged by synthesis, since taken out of the RTL) | `signoff run`, run 6 |
| Coverage | 90% of lines and of branches | pass (100% of lines, 99.6% of branches in CI) | `signoff run`, run 6; CI |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | pass, 27 of 30 and 20 of 20 on the RTL after freeze; the 3 survivors are proved to change no output (`make mutant-proofs`) | `signoff run --only mutants`, `59e6d23`; CI |

Figures that involve the SRAMs (paths through them, power and IR drop) are
estimates, since the kit gives the SRAMs typical-only views.

## Closed and open

The block is not signed off. Run 6's `signoff run` ended in `SIGNOFF
FAIL`, and each of its misses is a row of `signoff/pending`, which also says
that run 7 carries the fix. The RTL is frozen but for the two changes after
freeze that the specification's RTL freeze section gives with their
reasons, and the outline is fixed. What is closed: the specification and
interface, the review table, the protocol models, the RTL, the testbench
with coverage, mutants and their proofs, the four-state reset check, the
constraints of both modes, the flow from synthesis to GDS with its own
checks, and the scripts of the hand-off views.

What is open:

- Sign-off of run 7, and with it the electrical, slack, clock slew and RTL
  rows of `signoff/pending`. The func ECO's route left 58 violations
  (clock trunks against the rails, after a route retry took them up); the
  retry now keeps clock nets, but run 7's database holds them. Run 7's clock tree showed a new cause of clock
  slew, the memories' clock pins hung on a leaf up to 60 um away, which the
  func ECO now mends with a buffer beside each pin.
- The hand-off views of a signed-off block, `views/` with its `[[rebuilt]]`
  entries, and release 1.0. The view scripts and their checks ran on run 6.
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
