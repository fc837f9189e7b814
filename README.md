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

The specification is in `doc/` (start with `doc/specification.rst`, the pins
and registers are in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, and what the chip top needs in
`doc/integration.rst`). Run records are in `runs/`.

## Targets and results

Run 6 in `runs/` took the RTL of `944fc33`, the freeze RTL, from synthesis
to GDS: commit `f1a50ba` through global route, and the flow of `e652750`
for detailed route, fill and GDS. The whole `signoff run` then ran on its
final block (`runs/route_run6.rst`), and `make own-checks` on the same block.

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
| Stage margins | 95% of the 1,000 worst endpoints within each stage's margin | 100% at placement (60 ps), clock tree (40 ps) and global route (25 ps) | `make stage-margins`, run 6 final |
| Scan | 16 balanced chains, shift through every chain | 16 chains of 1,564 and 1,565 flops, one lockup latch, every bit shifted out | `make scan-shift`, run 6 final |
| No control output unknown after reset (Icarus, four-state) | none | none of 36 | `make xcheck`, CI |
| Testbench, gate-level simulation, equivalence | every run passes, proof complete | bench 16 of 16 items, gatesim 24 of 24, equiv pass, rtl fails (5 outputs and 2,537 registers differ over random runs, not yet analysed) | `signoff run`, run 6 |
| Coverage | 90% of lines and of branches | pass (100% of lines, 99.6% of branches in CI) | `signoff run`, run 6; CI |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | pass, 27 of 30 and 18 of 20 | `signoff run`, run 6; CI |

Figures that involve the SRAMs (paths through them, power and IR drop) are
estimates, since the kit gives the SRAMs typical-only views.

## Closed and open

The block is not signed off: run 6's `signoff run` ended in `SIGNOFF FAIL`,
and every miss now has a row in `signoff/pending`. The RTL is frozen (see the specification's RTL
freeze section), and the outline is fixed at the core that 56% of the
freeze netlist gives. What is closed: the specification and interface, the
review table, the protocol models, the RTL, the testbench with coverage,
mutants and the four-state reset check, the constraints of both modes, and
the flow from synthesis to GDS with its own checks.

What is open:

- Electrical limits. The scan enable tree buffers only the scan flops, so
  `scan_en` drives the test enables of the 2,188 clock gates directly, and the
  reset bypass drives 292 gate enables from one small inverter. Both nets are
  constant in func and shift, so the flow's repair never sized them. The fix
  belongs in the scan enable stage and a repair with the test ports free.
- Setup and hold misses of under 8 ps on one endpoint each. The timing ECO
  stage met both on the routed block but its incremental route stopped on
  DRT-1231 (`runs/route_run6.rst`); it has since been changed to reroute the
  neighbours' nets and has not been run again. The setup miss is the reason
  for the one RTL change after freeze that is planned: compute the same-HopID
  flag from the registered beat.
- Memory. Detailed routing needs about 58 GB at this size (47.5 GB of memory
  and 10.7 GB of swap in run 6). On a 48 GB machine, add a swap file before
  `make flow`.
- Size. The RTL is about three times the planned 50,000 cells at the lowest
  accepted `PATHS`. The lever is the register count (per-path attributes that
  duplicate the path table, per-word state in flops), not `PATHS`
  (`runs/paths_setting.rst`).
- Mutants. Three mutants of the all-module draw and two of the control draw
  survive; the bench's reasoning that three of them change no output is
  written down in `runs/bench_coverage_mutants.rst` but not proved.
- A path-table access during uninterrupted one-beat packets whose HopID
  changes from each packet to the next waits for the traffic to pause once
  one lookup has been displaced, because a second displacement would pass the
  8-cycle latency limit (`doc/interface.rst`, Register port). One-beat
  packets of one path never delay an access.
- Software can't read the credits still held for a path, so it must wait for
  traffic to drain before reusing a disabled path's words (`doc/interface.rst`,
  Credits).

## Tools

The repository needs the installed tools only: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which
is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off. The
protocol models need Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants by `signoff`, the four-state reset check and its failing case, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check (about 25 minutes) |
| `make bench` | the `signoff` checks of CI's first step |
| `make flow` | the whole flow to `build/flow/9_final.gds`: synthesis, floorplan, power grid, placement with scan, clock tree, scan shift hold, global and detailed route, fill, and GDS (threads by `FLOW_THREADS`, default and recorded runs 8; detailed route needs about 58 GB, so add swap on a 48 GB machine) |
| `make place`, `make cts`, `make global-route`, `make detail-route` | the flow up to that stage |
| `make eco` | the timing ECO on the routed block (extraction, then func setup and hold and shift hold on the extracted wires, and an incremental route), kept out of the chain to fill since its run-6 route stopped |
| `make signoff` | `make flow`, then the whole `signoff run`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final block: scan shift through every chain, clock skew and insertion at port registers and memories, SLVT share, layer RC fit against OpenRCX, and stage margins (`scripts/checks.mk`; each has a `-case` target that shows it failing on a bad input) |
| `make views` | the hand-off views of the final block in `build/views/`: GDS with a note on its memories, abstract LEF, timing models of func and shift at SS, TT and FF (one session each; `make -j3 views` runs three at a time), netlists with and without supplies, SPEF and stand-alone SDC by mode (`flow/lib/views.mk`; `VIEWS_FROM=DIR` writes them from a final block copied to DIR, without the flow) |
| `make views-check` | the views against the block: the abstract's pins against the layout's pin shapes and labels, every port's setup and hold slack in each timing model against the block's own at that corner, and each SDC read alone in `sta` against the mode's own constraints |
| `make views-check-cases` | shows each of those checks failing on its bad input in `tests/cases/` |
| `make ir-estimate` | a static IR drop estimate of the tree database (`scripts/ir_estimate.tcl`) |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make coverage` | line and branch coverage of the RTL by the bench, through `signoff` (about 5 minutes) |
| `make mutants` | the mutants check through `signoff` (about 15 minutes) |
| `make xcheck` | the four-state reset check in Icarus Verilog (`scripts/xcheck.sh`, seconds) |
| `make xcheck-case` | shows the reset check failing on an undriven control output |

`build/` holds every result. Each flow stage is redone when the content of
its inputs, its settings, the tool versions or the thread count change.
