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

The documents are in `doc/`: the specification, the interface (pins and
registers), the design review's findings, the integration notes (what the
chip top needs) and the release note. Run records are in `runs/`, and the
flow library's guide is in `flow/lib/`. Release 1.0 (commit `a81e970`) is
signed off. Faults found at its pins since are being mended by an ECO,
whose patches are in `eco/` (below, "ECO of release 1.0"); the mended
block is not yet laid out or signed off.

## Targets and results

Run 7, the closure run (run record "Closure run 7"), took the RTL after its two
changes after freeze from synthesis to GDS with flow library 1.0, and its
whole `signoff run --record` from main, with the locked limits compared,
ended in `SIGNOFF PASS`. It is the block of release 1.0
(release note "Release 1.0"), commit `a81e970` on main. `make signoff`
at 8 threads in a clean clone, started into an empty `build/` at `2845f26`
and moved forward to `a81e970` along commits that change no flow stage's
input, rebuilt run 7's final block (netlist, DEF and GDS equal to run 7's)
and its views, and ended in `SIGNOFF PASS` at the release bars with every
figure below unchanged (run record "Release rebuild from a clean clone").
The flow that made it equals, stage for stage, flow library 1.0, which is
the flow of main as of `0014865`, and the sign-off ran from main at
`08d097f` with its pending list emptied. The figures below are from that
run unless the last column names another.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS` | `signoff run`, run 7, `08d097f` |
| `make signoff` from a clean clone, empty `build/`, 8 threads | figures as above, within the record check's 2% | `SIGNOFF PASS` at the release bars, record check 17 of 17, each figure of `runs/signoff.csv` equal; the ten committed views equal the rebuilt ones; views check 9 of 9; lock not compared in the clone (`signoff lock` in the working checkout: `LOCK PASS`); about 60,400 s (16.8 h) of stages and checks | `make signoff`, release 1.0, `a81e970` |
| Setup, routed and extracted | no negative slack | +4.6 ps at SS in func (`dp_rx_data[11]` to port 4's rx register); shift +4,822 ps | `signoff run`, run 7, `08d097f` |
| Hold, routed and extracted | no negative slack | +8.9 ps at FF, +16.1 ps at TT, +22.6 ps at SS, in func and shift (worst at FF into the port 2 packet buffer, an estimate: SRAM views are typical only) | `signoff run`, run 7, `08d097f` |
| Slew and capacitance | Liberty's limits | every pin within both limits in both modes at SS, TT and FF | `signoff run`, run 7, `08d097f` |
| Detailed route | no violation, M2 to M7, supplies on M8 and M9 | 0 router violations after the clock pin repair's route; sign-off's routing check passed with no violation, open or short | flow and `signoff run`, run 7, `08d097f` |
| DRC and LVS | none | DRC and LVS pass (the kit has no LVS deck: wiring traced to pins) | `signoff run`, run 7, `08d097f` |
| Static IR drop | 3% per rail | 2.85% (19.9 mV) on VDD, 2.79% (19.5 mV) on VSS (SRAM power from typical-only views: an estimate) | `signoff run`, run 7, `08d097f` |
| Power | none set | 99.2 mW at TT on the bench workload, 67.3 mW of it the SRAMs' assumed power (estimate: SRAM views are typical only) | `signoff run`, run 7, `08d097f` |
| Sustained throughput, 17-beat packets, all ports loaded | at most 17 cycles | 17 | bench `workload`, `signoff run`, run 7, `08d097f` |
| Cut-through latency without contention | at most 8 cycles | 7 | bench `latency`, `signoff run`, run 7, `08d097f` |
| Size | about 50,000 cells (sign-off bar 150,000) | 143,927 cells by the sign-off count (155,737 with buffers and ties), 25,063 registers at `PATHS` 32; 171,535 standard cells in the final block | `signoff run`, run 7, `08d097f` |
| Starting utilization, after the scan swap | 56% | 55.8% at the floorplan; final 63% (32,620 um2 of cells and SRAM) | flow run 7, `0014865` |
| Aspect ratio | 1.2:1 at most | 1.005 (core 227.934 x 228.96 um, fixed at RTL freeze) | flow run 7, `0014865` |
| SLVT share | at most 35% | 2.5% of 171,537 cells (LVT 88.4%, RVT 9.1%) | `make vt-share`, run 7, `08d097f` |
| Clock slew at the registers | 60 ps at TT | every clock pin within the limit in both modes | `signoff run`, run 7, `08d097f` |
| Clock skew at port registers | 5% of the period (47.2 ps) from the mean | core_clk 28.1 ps at SS, 21.7 at TT, 18.5 at FF from means of 395.5, 304.4 and 252.8 ps; mgmt_clk 4.2, 2.5 and 2.4 ps | `make clock-report`, run 7, `08d097f` |
| Layer RC fit against OpenRCX | total within 5%, each of M2 to M7 within 10% | total -1.07%; capacitance M2 to M7 -5.93, -2.52, -0.58, -0.97, +0.74, -2.52%; resistance within 0.2% | `make rc-fit`, run 7, `08d097f` |
| Stage margins | 95% of the 1,000 worst endpoints within each stage's margin of its estimate | not known: the check of run 7 judged the share routed no worse than the estimate less the margin (95.5% at placement, 35 ps; 100.0% after the tree, 25 ps; 97.1% at global route, 10 ps), which passes an endpoint routed any amount better. The share within the margin both ways was printed but not recorded. The check now judges that share; it needs run 7's databases, which were not rebuilt here | `make stage-margins`, run 7, `08d097f` |
| Scan | 16 balanced chains, shift through every chain | 16 chains of 1,566 and 1,567 flops (25,059 in all), one lockup latch; every bit of every chain shifts through | `make scan-shift`, run 7, `08d097f` |
| No control output unknown after reset (Icarus, four-state) | none | none of 36 | `make xcheck`, CI |
| Testbench, gate-level simulation, equivalence | every run passes, proof complete | bench 16 of 16 items, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6; with the current bench on run 7's netlists, gatesim 24 of 24 again | `signoff run`, run 7, `08d097f`; `--only coverage,gatesim` on `1b38911` |
| Coverage | 90% of lines and of branches | 100% of lines (1,106), 99.6% of branches (479 of 481) | `signoff run`, run 7, `08d097f` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 27 of 30 (90%) and 20 of 20 (100%); the 3 survivors are proved to change no output (`make mutant-proofs`). With the current bench: the same 27 of 30 and 20 of 20; another draw (seed 7) 28 of 30 (93.3%) and 19 of 20 (95%), its survivors 12 and 26 proved to change no output and 106 allowed by the Interface | `signoff run`, run 7, `08d097f`; `--only mutants` and `--only mutants --seed 7` on `1b38911`; CI |

Figures that involve the SRAMs (paths through them, power and IR drop) are
estimates, since the kit gives the SRAMs typical-only views.

## ECO of release 1.0

Eleven faults were found at the pins of release 1.0 after it was signed off
(release note, Faults found after the release; design review findings 45
to 55). They are being mended by an ECO that leaves the released RTL, testbench,
flow and sign-off configuration as they are, so `make signoff` still
rebuilds release 1.0. The ECO's changes are patches in `eco/patches`, which
`make eco-tree` applies to a copy of the released files in
`build/eco/tree`, where the mended block is benched, laid out and signed off
with `signoff/transport_switch_eco.toml` (the same limits, the released
outline, pins and pin order frozen, and a goal of 18 cycles for 17-beat
packets sent from the buffer). The Interface and Specification describe the
mended block, and the Specification's section "ECO of release 1.0" lists
each patch with its reason.

| Fault of release 1.0 | Mend | Test, and its result |
|---|---|---|
| Order within a path after refusals of other paths (finding 45) | patch 10 | `contention` case (n): fails on release 1.0, passes on the ECO |
| Output HopIDs at or above `PATHS` sent without credit (46) | patch 10 | `credits` case (o) and the end-of-run audit: fails on 1.0, passes |
| Buffer overflow from credits kept for a disabled path (47) | patch 20, patch 60 for the message model | `credits` case (p) and a 64-word check in every run: fails on 1.0, passes; message model 2,463,528 states, no error |
| Write lost across a core reset (48) | patch 30 | `reset_core`, 144 writes: fails on 1.0, passes |
| Register port crossings under wire skew and resets (49) | patch 30 | `make eco-regport-crossing` (Icarus): 6 of 9 cases fail on 1.0, 9 of 9 pass |
| Rate from the buffer, 25 cycles a 17-beat packet against 18 (50) | patch 40, in part | `backtoback`: fails on 1.0 (25.00 and 9.00 cycles) and on the ECO (19.57 and 7.00 against 18 and 2), listed in `signoff/pending` |
| Priority among buffered packets (50, 51) | patch 40, patch 60 for the pipeline model | `contention`: fails on 1.0, passes; pipeline model 591,682 states, no error |
| A stalled egress stops its ingress's other paths (52) | patch 40, patch 60 | `stalls` case (m): fails on 1.0, passes; the pipeline model with the source held at a stall (`HOLD_AT_STALL`) fails its liveness check |
| A resume at the lower-numbered of two stalled egresses, which still takes no beat (55) | patch 45 | `stalls` case (s), bound 20 cycles: fails on 1.0 (314 to 368 cycles) and on the ECO without patch 45 (306 to 375 cycles in the ten rounds with that order), passes (5 cycles, once 7 behind a short packet) |
| One-beat framing count (53) | patch 20 | `errors` case (q): fails on 1.0, passes |
| A cancel lost on the request bus, which patch 40 brought in: a packet leaves twice, or an ingress and an egress wait for good (56) | patch 46, patch 61 for the pipeline model | `stalls` case (t), 100 rounds: fails on the ECO without patch 46 (P and Q each leave twice when ready falls with Y's last beat and N arrives 4 cycles later), passes (the last packet 16 or 19 cycles after ready rises, bound 60); pipeline model 591,682 states, no error |
| Stage margin check judged one way (54) | `scripts/stage_margins.tcl` | on the ECO's final block: 72.8%, 35.9% and 63.1% within the margin both ways against 95%, a miss; the case of a block a third faster than its estimates (`make stage-margins-case`) not yet run |

The bench and crossing results for findings 45 to 49 and 53 are those of
`make test` on a clean clone of main at `4ad3206` (run record "ECO of
release 1.0, bench"), and the message model's of its own run (model
README). The ECO's cells take the starting utilization past the floorplan
check's 56% within half a point: 56.59% with patches 10 to 30 on that
clone, 57.5% (21,777.6 um2 of cells after the scan swap) with patch 40,
and 57.6% with patch 45 (21,855.4 um2) and with patch 46 (21,842.7 um2), by the ECO's flow on this machine. The miss is listed in `signoff/pending`
as `eco_floorplan_utilization`, which `make eco-ci-flow` lets stand open.

The last layout of the ECO that reached GDS is that of `da541be`: the RTL
with patches 10 to 45, laid out with flow patches 70, 80, 90 and 95 (run
record "ECO of release 1.0, first layout run"). It is not signed off, and
its build no longer exists. `signoff run --only timing,layout,decks` on it
passed slack in both modes at SS, TT and FF (setup +5.4 ps, hold +8.4 ps;
paths through the SRAMs are estimates, since their views are typical only),
routing, DRC, LVS and IR drop, and failed two items: the clock slew of
`dp_tx_valid`'s register at TT (71.3 ps against 60) and the slew at three
reset synchronizer inputs (0.342 ns against 0.32). The function and logic
groups, the views and `make eco-signoff` did not run on it. The own checks
on it passed the scan shift, the port register spread (30.1 ps at SS
against 47.2), the SLVT share (2.0%) and the RC fit, and failed the stage
margins judged both ways (72.8%, 35.9% and 63.1% of the 1,000 worst
endpoints within the margin at placement, the tree and global route,
against 95%), which stand as a miss with those figures.

The RTL at the head of main (patches 10 to 46) is in no signed-off block,
and no layout of it has reached GDS. Flow patches 96, 97 and 98 mend the
first layout's two slew failures and a third risk at their cause (design
review findings 57 to 59): the tree repair stage moves a clock pin that
hangs far from an upper-level tree buffer, or more than 45 um from its leaf
buffer, to the nearest leaf, and placement gives every constant pin its own
tie cell. The second layout run of this RTL was routed with no violations
and stopped in the shift-mode ECO, and its databases are gone (run record
"ECO of release 1.0, second layout run"). The third, with flow patches 70 to
98, ran again from synthesis on a machine about twice as slow, and reached
global route with no overflow, setup -1.3 ps on one endpoint and hold +6.7
ps (run record "ECO of release 1.0, third layout run"). Its detailed route
was stopped in its second iteration so that the work could land. The routed ECO stages, the final stage,
the GDS, sign-off, the own checks and the views have not run on it. On that
machine the stages from synthesis to global route took 3.3 hours, against
1.6 hours in the second run, and the routed stages to GDS took about 4.4
hours on the first two runs' machine, so the layout and its sign-off need
more than one working session there.

Patch 40 mends the buffered request pipeline (findings 50 to 52) in part:
the priority order and the stall rule hold, but packets from the buffer
still miss the Interface's rate, 19.57 cycles a 17-beat packet against 18
and 7.00 a one-beat packet against 2 (`signoff run --only design,bench` on
the ECO tree). At that rate every SRAM cycle is a read or a write, so the
next packet's first words must be read ahead of the stream and kept in
registers, and one-beat packets need two or three packets of an ingress in
flight (Specification, ECO of release 1.0). A read-ahead trial of 520 flops a
port, `eco/trials/47-buffer-read-ahead-rtl.patch`, gave 18.00 and 7.00 with
every other run passing. Trial `48-buffer-rate-rtl.patch` adds to it a
stream that waits for its grant while the next packet is taken and read, and
gave 18.00 and 4.00 with every other run passing, at `PATHS` 32 and 64
(524 flops a port, counted from the RTL). Trial `49-buffer-one-beat-rtl.patch`
also starts the scout in the cycle in which a packet is taken and checks a
buffered request's credits while it is on the bus, and gave 18.00 and 3.40
with every other run passing (`signoff run --only design,bench`, `PATHS` 32).
None is applied by `make
eco-tree` or in a layout, and the pipeline model, coverage and mutants have
not run with them (`eco/trials/README.rst`). The miss is listed in
`signoff/pending`, and with it coverage and mutants, which `signoff` does
not measure while a run fails. A probe of the bench without `backtoback`
gave 100% of lines, 99.66% of branches, and 29 of 30 and 19 of 20 mutants
caught. Its survivors are 30, a proved case, and 110, which only delays
some packets from the buffer by a cycle or two (run record "ECO of release
1.0, bench"). With patches 46 and 51, `signoff run --only design,bench`
gives bench 15 of 16, `backtoback` failing alone, and `make eco-bench-case`
still fails the mended bench on release 1.0 (10 of 16).

## Closed and open

The block is signed off: run 7's whole `signoff run` ended in `SIGNOFF
PASS` with nothing pending, and the project's own checks pass on the same
block. `make signoff` from a clean clone of the release commit rebuilt the
same block and passed at the release bars. It took about 16.8 hours at 8
threads, so it ran over three sessions, each resuming from the last
finished stage, with the clone moved forward between them along commits
that change no flow stage's input (run record "Release rebuild from a
clean clone"). The RTL is frozen but for the two changes after freeze that the
specification's RTL freeze section gives with their reasons. The hand-off
views that the chip top reads are in `views/` (abstract, timing models and
constraints, with the layout note), and sign-off rebuilds and compares
them. The GDS, SPEF and netlists are built by `make views` into
`build/views/`, since the project commits no layout, parasitics or
netlist. The integration notes tell the chip top how to use them.

What is open:

- The flow reaches the signed-off block through three mending stages
  after the ECOs (`8_1_restore`, `8_3_swap`, `8_4_fix`), each for a fault
  met on run 7. Fixes at the cause of each, in the ECO and tree stages,
  have not yet run through a routed block and are not in the repository's
  flow. They were written in `ff09383`, `8df531d` and `b50565c` and taken
  out again by `0014865`.
- Memory. Detailed routing and the routed ECO need about 58 GB at this
  size (60 GB are checked), since the router holds a quarter of the block's
  workers at a time, whatever the thread count. On a 48 GB machine the flow
  adds a 32 GB swap file itself when make runs as root, which slows those
  stages; without root, or with `FLOW_AUTO_SWAP=0`, they stop with a message
  and `make signoff` can't finish there. No allocator setting was found that
  fits the route into 48 GB (run record "Router memory on a 48 GB machine").
- Size. The RTL is about three times the planned 50,000 cells at the lowest
  accepted `PATHS`, as the specification now states. The lever is the
  register count, not `PATHS` (run record "PATHS setting").
- A path-table access during uninterrupted one-beat packets whose HopID
  changes from each packet to the next waits for the traffic to pause once
  one lookup has been displaced, because a second displacement would pass the
  8-cycle latency limit (Interface, section Register port).
- In release 1.0, software can't read the credits still held for a path, so
  it must wait for traffic to drain before reusing a disabled path's words.
  The ECO bounds the credits held per port to the buffer instead
  (Interface, section Credits).
- Release 1.0 has the eleven faults of the section above. The ECO's patches
  mend ten of them and the rate from the buffer in part, and mend the lost
  cancel that patch 40 brought in. None counts as mended until a layout of
  the ECO's RTL is signed off, and the RTL at the head of main is in no
  signed-off block. Its layout from synthesis to GDS and sign-off takes
  longer than a working session on a slow machine, so it goes on from kept
  stage databases, and starts again from synthesis where they are lost.
- Mutant 106 of the seed-7 draw survives the bench. It makes one queue's
  turns shorter, which the Interface's "up to `weight` packets a turn"
  allows. On the RTL itself buffered packets get one packet a turn whatever
  their weights: an ingress among its paths (one probe, not kept in the
  bench) and an egress among ingresses (the bench's `contention` run prints
  the order 012012... for weights 3, 1 and 2). Weights do take effect on
  streams that cut through (the bench's weight-255 case). The register
  table calls the weight "packets per round robin turn". If full turns are
  meant, the Interface must say when, and the RTL does not give them now
  (run record "Bench coverage and mutants", Answers to the three
  survivors).
- In the release commit `a81e970`, `make mutant-proofs` can fail CI's test
  target by time-out: ABC's pdr kept its anytime schedule, which times its
  frames by the clock, and the case `m099_covered_caught` ended undecided
  after 300 s in 2 of 7 runs on this machine. Main turns the schedule off
  ("Testbench", Mutant proofs); nothing of the block or its sign-off
  depends on it.
- The sign-off power and drop analysis counts the memories' power twice
  (their Liberty's internal power and the assumed figures), so the drop
  figure is pessimistic (Integration, section Power).

## Tools

The repository needs the installed tools only: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`) and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off. The protocol models need Rumur (Debian
package `rumur`), and the ECO's tree needs `git`, `patch` and `rsync`, which
CI installs when they are missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the library-name, cell-list and flavour-layout checks, lock, design, bench, coverage and mutants by `signoff`, the mutant proofs, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check, each with its failing case; then the same for the ECO in its tree (`eco-bench`, `eco-bench-case`, `eco-regport-crossing` and its case, `eco-xcheck`, `eco-ci-flow`) |
| `make eco-tree` | the released files with the ECO's patches applied, in `build/eco/tree` |
| `make eco-bench`, `make eco-bench-case` | design, bench, coverage and mutants of the mended block, and the mended bench run on the released RTL, which must fail |
| `make eco-regport-crossing`, `make eco-regport-crossing-case` | the register port's crossings under wire skew and resets at any time (Icarus), on the mended RTL and, failing, on the released one |
| `make eco-flow`, `make eco-signoff` | the mended block to GDS in its tree, and its sign-off with `signoff/transport_switch_eco.toml`, the own checks and the views (the sign-off needs the released floorplan database, `build/flow/3_pdn.odb`) |
| `make eco-model` | the protocol models of the mended block |
| `make swap` | adds a 32 GB swap file (as root), which detailed route and the routed ECO stages also add themselves as root when memory and swap are short of 60 GB; without root they stop with a message |
| `make route-memory-case` | shows the memory check stopping a stage when memory and swap are short (no swap added) |
| `make flow` | the whole flow to `build/flow/9_final.gds`: synthesis, floorplan, power grid, placement with scan, clock tree, global and detailed route, timing ECO in both modes with the clock wire restore, setup swaps and clock pin repair after it, fill and GDS (`FLOW_THREADS`, default and recorded runs 8) |
| `make place`, `make cts`, `make global-route`, `make detail-route`, `make eco` | the flow up to that stage |
| `make signoff` | `make flow`, the views beside `make own-checks`, the whole `signoff run --release` (the release bars: nothing may be open) and `make views-check`, going on past a failure; about 16.8 hours from an empty `build/` at 8 threads, 2 h 41 min of it after the flow; then `make eco-signoff` |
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
