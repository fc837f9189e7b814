# Portsoy-RTR transport switch

`transport_switch` is the five-port transport-layer switch of the Portsoy-RTR
USB4 dock router. It connects the upstream and two downstream USB4 lane
adapters, the PCIe/USB3 tunnel adapter and the DisplayPort adapter through a
5x5, 128-bit crossbar, with a path table (64x28 SRAM) and a 2 KB packet
buffer (64x256 SRAM) on each port. Packets cut through in 7 cycles when their
egress is free and their credits cover them, and are otherwise queued per
path. It is built for ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C), with full scan in 16 chains and clock gating throughout.

![Placed block](runs/images/placed.png)

The specification is in `doc/` (start with `doc/specification.rst`, the pins
and registers are in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`). Run records are in `runs/`.

## Targets and results

Commit `27c834b` is the RTL of run 4 in `runs/`; `2d23154` added two bench fixes after it, and `cc35062` to `c6adc99` changed the RTL again, measured by synthesis and the bench only.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, placed (scan flops, clock gates, 5% OCV, 30 ps uncertainty, ideal clocks) | WNS no worse than -47 ps | +17.6 ps worst slack, TNS 0 | flow run 4, `27c834b` |
| Setup and hold, routed, both modes, SS and FF | no negative slack | not measured: no clock tree or routing yet | |
| Sustained throughput, 17-beat packets, all ports loaded | at most 17 cycles | 17 | bench `workload`, `c6adc99` |
| Cut-through latency without contention | at most 8 cycles | 7 | bench `latency`, `c6adc99` |
| Size | about 50,000 cells | 143,255 cells (154,773 with synthesis buffers), 24,968 flops at `PATHS` 32 | flow synthesis, `c6adc99` |
| Starting utilization, after the scan swap | 56% | 56.0% (20,722 um2 of cells, 8,219 um2 of SRAM) | flow run 4 floorplan, `27c834b` |
| Aspect ratio | 1.2:1 at most | 1.005 (core 227.88 x 226.80 um) | flow run 4 floorplan, `27c834b` |
| SLVT share | at most 35% | 1.6% (LVT 94.0%, RVT 4.3%) | flow run 4 placement, `27c834b` |
| Static IR drop | 3% per rail | 6.7% VDD, 6.9% VSS, planning estimate on an earlier placement, not met | flow run 2 |
| Scan | 16 chains, balanced | 16 chains of 1,482 and 1,483 flops, one lockup latch | CI floorplan check, `e52c44c` |
| Port budgets, uncertainty, derates in the SDC | the limits | pass (`signoff run --early`: sdc, constrained, exceptions) | CI, `2d23154` |
| Layer RC fit and stage margins | 5% total, 10% a layer; 95% of 1,000 endpoints | not measured: no routed block yet | |
| Testbench | every run passes | 12 of 12 runs pass | bench, `c6adc99` |

## Closed and open

The block is not signed off. What is closed: the specification and
interface, the review table, the two protocol models (no error at the sizes
in `model/README.rst`), the RTL at full size with `PATHS` 32, the testbench
with its reference model, the constraints of both modes, and the flow through
detailed placement, where setup at SS closes with the scan flops in.

What is open:

- Size. The RTL is about three times the planned 50,000 cells at the lowest
  accepted `PATHS`. The lever is the register count (per-path attributes that
  duplicate the path table, per-word state in flops), not `PATHS`
  (`runs/paths_setting.rst`).
- A path-table access during uninterrupted one-beat packets whose HopID
  changes from each packet to the next waits for the traffic to pause once
  one lookup has been displaced, because a second displacement would pass the
  8-cycle latency limit (`doc/interface.rst`, Register port). One-beat
  packets of one path never delay an access.
- Mutants and coverage are not yet in CI. The bench passes whole from
  `c6adc99` on, so mutants can be added.
- The planned IR drop is over the 3% limit; the next step is M5 straps at
  half the pitch.
- Clock tree, routing, GDS, the layer RC fit, the stage margins and a full
  `signoff run` have not been run. The commit after run 4 (`2d23154`) changed
  two RTL files and has been taken through global placement only, in CI.
  The RTL changes from `cc35062` to `c6adc99` have not been placed, so their
  timing is not yet measured.
- Software can't read the credits still held for a path, so it must wait for
  traffic to drain before reusing a disabled path's words (`doc/interface.rst`,
  Credits).

## Tools

The repository needs the installed tools only: Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which
is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off. The
protocol models need Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design and bench checks by `signoff`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | the testbench runs through `signoff` |
| `make flow` | synthesis, floorplan, power grid and placement to `build/flow/5_place.odb` |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make coverage` | line and branch coverage of the RTL by the bench, through `signoff` (about 6 minutes) |
| `make mutants` | the mutants check through `signoff` (about 26 minutes on 2 cores) |
| `make xcheck` | the four-state reset check in Icarus Verilog (`scripts/xcheck.sh`, seconds) |
| `make xcheck-case` | shows the reset check failing on an undriven control output |

`build/` holds every result. Each flow stage is redone when the content of
its inputs changes.
