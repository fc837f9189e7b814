# Portsoy-RTR transport switch

`transport_switch` is the five-port transport-layer switch of the Portsoy-RTR
USB4 dock router. It connects the upstream and two downstream USB4 lane
adapters, the PCIe/USB3 tunnel adapter and the DisplayPort adapter through a
5x5, 128-bit crossbar, with a path table (64x28 SRAM) and a 2 KB packet
buffer (64x256 SRAM) on each port. Packets cut through in 7 cycles when their
egress is free and their credits cover them, and are otherwise queued per
path. It is built for ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C), with full scan in 16 chains and clock gating throughout.

![Block after the clock tree, run 6](runs/images/cts_run6.png)

The specification is in `doc/` (start with `doc/specification.rst`, the pins
and registers are in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`). Run records are in `runs/`.

## Targets and results

Run 6 in `runs/` took commit `f1a50ba` (the RTL of `944fc33`) from synthesis
through global route; run 5 took the RTL of `d72fec9` to the clock tree, and
its global route was stopped (see below).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, placed (scan flops, clock gates, 5% OCV, 30 ps uncertainty, ideal clocks) | WNS no worse than -47 ps | 0.0 ps worst slack, TNS 0 | flow run 6, `f1a50ba` |
| Setup and hold at the clock tree (propagated clocks, estimated wires) | no negative slack | setup 0.0 ps, TNS 0, at SS; hold -20.1 ps at FF in func before the shift session (scan inputs), +9.8 ps in shift | flow run 6, `f1a50ba` |
| Global route | no overflow | 0 on every layer, 1.50 M um of wire; after repair, setup -15.5 ps at SS on one endpoint (TNS -0.02 ns), hold +8.3 ps at FF | flow run 6, `f1a50ba` |
| Setup and hold, routed, both modes, SS and FF | no negative slack | not measured: no detailed route yet | |
| Sustained throughput, 17-beat packets, all ports loaded | at most 17 cycles | 17 | bench `workload`, `a6c51ed` |
| Cut-through latency without contention | at most 8 cycles | 7 | bench `latency`, `a6c51ed` |
| Size | about 50,000 cells (sign-off bar 150,000) | 144,630 cells by the sign-off count (156,202 with synthesis buffers), 25,038 flops at `PATHS` 32 | `signoff --only size` on run 6 synthesis, `f1a50ba` |
| Starting utilization, after the scan swap | 56% | 56.0% (21,006 um2 of cells, 8,219 um2 of SRAM) | flow run 6 floorplan, `f1a50ba` |
| Aspect ratio | 1.2:1 at most | 1.005 (core 227.93 x 228.96 um) | flow run 6 floorplan, `f1a50ba` |
| SLVT share | at most 35% | 1.3% of 167,293 cells (LVT 91.2%, RVT 7.5%) | flow run 6 clock tree report; `make vt-share` gave 2.7% on run 5's tree |
| Clock skew at port registers | 5% of the period (47.2 ps) from the mean | 34.5 ps at SS, 26.0 ps at FF (core_clk, 1,536 registers, estimated wires) | `make clock-report` on the clock tree, run 5 |
| Static IR drop | 3% per rail | estimate 2.46% VDD, 2.43% VSS at 125 mW (20% toggle rate, analyzer's default feed on the top straps, SRAM power from their typical-only views); sign-off's ir check not yet run | `scripts/ir_estimate.tcl` on run 6's tree |
| Scan | 16 chains, balanced, shift through every chain | 16 chains of 1,564 and 1,565 flops, one lockup latch (CI floorplan check, `cbeabb5`); every bit shifted out after its chain length on run 5's placement | CI; `make scan-shift`, run 5 |
| Port budgets, uncertainty, derates in the SDC | the limits | pass (`signoff run --early`: sdc, constrained, exceptions) | CI, `cbeabb5` |
| No control output unknown after reset (Icarus, four-state) | none | none of 36 | `make xcheck`, CI, `cbeabb5` |
| Layer RC fit and stage margins | 5% total, 10% a layer; 95% of 1,000 endpoints | not measured: no routed block yet | |
| Testbench | every run passes | 12 of 12 runs pass | CI, `cbeabb5` |
| Coverage | 90% of lines and of branches | 100% of lines (1,111), 99.6% of branches (479 of 481) | CI, `cbeabb5` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | CI, `cbeabb5` |

## Closed and open

The block is not signed off, and the RTL is not frozen. What is closed: the
specification and interface, the review table, the two protocol models (no
error at the sizes in `model/README.rst`), the RTL at full size with `PATHS`
32, the testbench with its reference model, coverage, the four-state reset
check, the constraints of both modes, and the flow through the clock tree.
The flow's later stages (detailed route, fill, GDS and the timing ECO) are
written but have not been run.

What is open:

- Routing. Run 5's global route overflowed on the vertical layers (M3 at
  177% of its tracks), because the scan stitch ordered flops by position
  alone and every scan connection crossed the block's rows
  (`runs/global_route_scan_order.rst`). Commit `f1a50ba` fixed the order,
  and run 6 routed globally with no overflow. Its detailed route has not
  been run, so the full `signoff run`, the layer RC fit, the stage margins,
  IR drop and RTL freeze (with the outline derived from its netlist) remain
  open. The `make signoff` target and the own checks are in place for it.
  The IR figure in the table is an estimate before routing; an earlier
  estimate in flow run 2 gave 6.7% with another feed, whose script was not
  kept, so the two are not comparable.
- Setup at global route misses by 15.5 ps on one path, from a tunnel rx
  pin through the same-HopID comparison into the rx register; computing
  that flag a cycle later, from the registered beat, is the RTL change that
  it calls for. Hold at the tree left scan inputs at -20.1 ps in func; the
  shift session and global route repaired them (+8.3 ps at global route).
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
| `make flow` | the whole flow to `build/flow/9_final.gds`: synthesis, floorplan, power grid, placement with scan, clock tree, scan shift hold, global and detailed route, fill, and GDS (threads by `FLOW_THREADS`, 8 for the recorded runs) |
| `make place`, `make cts`, `make global-route`, `make detail-route` | the flow up to that stage |
| `make signoff` | `make flow`, then the whole `signoff run`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final block: scan shift through every chain, clock skew and insertion at port registers and memories, SLVT share, layer RC fit against OpenRCX, and stage margins (`scripts/checks.mk`; each has a `-case` target that shows it failing on a bad input) |
| `make ir-estimate` | a static IR drop estimate of the tree database (`scripts/ir_estimate.tcl`) |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make coverage` | line and branch coverage of the RTL by the bench, through `signoff` (about 5 minutes) |
| `make mutants` | the mutants check through `signoff` (about 15 minutes) |
| `make xcheck` | the four-state reset check in Icarus Verilog (`scripts/xcheck.sh`, seconds) |
| `make xcheck-case` | shows the reset check failing on an undriven control output |

`build/` holds every result. Each flow stage is redone when the content of
its inputs, its settings, the tool versions or the thread count change.
