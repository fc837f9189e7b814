Closure run 7
=============

Run 7 takes the RTL after the two changes after freeze (commit ``7b1416e``)
from synthesis to GDS with every fix that run 6's sign-off called for, at 8
threads, from an empty build folder. Its first final block failed sign-off
on one clock gate whose clock pin the tree builder had dropped; a stage
after the ECOs put the pin back and rerouted, and the repaired block is the
one signed off below (see Clock pin repair and Sign-off of the repaired
block). Flow library 1.0, the flow of main as of commit ``0014865``, is
this run's flow, stage for stage. Synthesis through clock tree repair ran
with the flow of commit ``1e13ea9``, shift hold through detailed route with
that of ``a4bdf75``, which differs only in how make starts a stage and in
the routed-block stages (see Two flow faults), and the ECO with that of
``463e834``, which adds the memory clock buffers to the ECO. Every stage
before the ECO has the same inputs under all three, so the run table names
``463e834``.

Fixes in this run
-----------------

================================ ==================================================================
Run 6 miss                       Change in run 7
================================ ==================================================================
Slew on the gates' test enables  Every clock gate's SE pin on the scan enable tree, and slew and
and the reset bypass             capacitance repair with the test pins free in every stage
Clock slew at TT                 Gated groups bounded to 24 loads within 30 um, every gate moved to
                                 the centre of its group
Setup at ``rx_q_same``           Same-HopID flag from the rx register (RTL change after freeze)
Hold at ``scan_in[15]``          Each chain starts behind a delay cell on an ungated flop
Router fault at ``core_clk``     Three free tracks beside each clock pin
RTL against netlist              Twin registers taken out of the RTL (RTL change after freeze)
ECO route stop (DRT-1231)        Neighbours' nets rerouted, and a retry that takes up the wires
                                 around a pin without access point; the ECO is in the chain
Flow timing at FF after routing  Each corner annotated from the SPEF, and the constraints read
                                 again after it, as sign-off does
Layer RC                         Fitted per layer on run 6's routed nets
Stage margins                    35, 25 and 10 ps from run 6's measured spread
================================ ==================================================================

Two flow faults
---------------

The first attempt at the shift hold stage stopped at once with status 127:
make ran each stage under ``/usr/bin/time``, which took the stage's variable
settings (``SHIFT_FROM=6_1_cts``) for the command. Every stage that sets a
variable (shift hold, extraction and both ECO stages) had that fault, and
it came in with the stage time and memory log after run 6. The stage
command now runs through ``env``.

Reading the routed-block stages before they ran showed that their
``read_parasitics`` looped over ``sta::corners``, which this OpenROAD does
not have, so the ECO would have stopped once the SPEF was read. The
procedure moved to ``flow/lib/parasitics.tcl``, which only the ECO and final
stages read, so the stages before detailed route kept their results.

Placement and clock tree
------------------------

Placement ended with no setup miss at SS on the placement estimate, at 58%
utilization. The tree stage split 1,785 clock gates over 938 more copies,
each group at most 24 loads within 30 um.

Clock tree repair took 70 minutes, most of it in hold repair. It started
with setup at -147.5 ps on 3,716 endpoints (the copies' enables), which the
slew repair and setup repair brought to -8.4 ps (the repair aims at 25 ps
beyond zero).
Hold at FF started at -123.5 ps on 12,721 endpoints, and the repair stopped
at -43.5 ps after 285 buffers (``RSZ-0064``). Most endpoints were scan
inputs (``SI``) and the packet buffers' write data:

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -123.481 | -193738.016 | g_port[0].u_ingress.u_queue.u_buffer.u_ram/wd_in[37]
       final |       9 |     285 |            0 |    +4.6% | -46.059 | -1680.254 | g_port[0].u_egress.b_weight[2]$_SDFFE_PP0P_/SI

The memories' write data lost its hold because the memories are clocked
late. Each memory's clock pin hangs on the nearest leaf net of the
register tree, and that leaf's driver stood up to 59.8 um away
(``u_buffer.u_ram`` of port 0). With the fitted clock-wire resistance
(52 ohm/um, vias included) the estimate put that memory's clock at 596 ps at
SS, against 422 ps at a flop of the latest register leaf. Run 6 had the kit's M5 figure for the
clock wires, which hid the same distance. A buffer beside each memory's
clock pin, driven from the leaf, is the fix for the next run.

.. image:: images/clock_run7.png
   :width: 400

The picture shows both clock trees of the tree database (``make
clock-picture``), coloured by depth from the clock pin.

Global route
------------

Global route converged with no overflow. Its repair met setup at SS on the
global-route estimate (1,005 cells resized) and hold at FF in func (678
delay cells):

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              736667        385148           52.28%             0 /  0 /  0
   M3             1084011        649543           59.92%             0 /  0 /  0
   M4             1088807        435923           40.04%             0 /  0 /  0
   M5             1133634        399789           35.27%             0 /  0 /  0
   M6              999726        126043           12.61%             0 /  0 /  0
   M7             1017240         66922            6.58%             0 /  0 /  0
   Total          6060085       2063368           34.05%             0 /  0 /  0

   grt: tns max 0.0
   wns max 0.0
   worst slack min 9.8

   slack      depth  startpoint                                        endpoint
   4.8        15     g_port[1].u_ingress.d6_current[32]$_DFF_P_/QN     g_port[1].u_ingress.u_queue.g_word[4].u_next_gate.u_icg/ENA
   5.0        20     g_port[4].u_egress.a_valid[4]$_SDFF_PP0_/QN       g_port[4].u_egress.g_request[4].covered_q$_SDFF_PP0_/D

That met the bar for detailed route (no overflow, setup nearly met), so
detailed route started from it.

Detailed route
--------------

Detailed route started at 8 threads with 78 GB of memory and swap free. Its
memory grew with routed progress to 47.8 GB in the first iteration, and the
machine then swapped (up to 11 GB), so each iteration took about twice as
long as in run 6:

=========== ========== =============== =========================
Iteration   Violations Time (minutes)  Peak memory (GB)
=========== ========== =============== =========================
Pin access             19              2.5
0           46,596     50              47.8
1           6,336      59              47.8
2           4,632      38              47.8
3           165        18              47.8
4           0          2               47.8
=========== ========== =============== =========================

The router ended with no violation, so keeping three free tracks beside each
clock pin removed run 6's one fault at ``core_clk``. The stage took 3 h 7 min
(11,200 s) and left 1.20 M um of wire (M2 189,023, M3 389,981, M4 281,778,
M5 225,471, M6 71,857 and M7 38,431 um) and 1.86 M vias:

::

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations left
   flow: 8_detail_route took 11199.84 s, peak memory 48942816 kB

Timing ECO
----------

Extraction of the routed block took 3 minutes. The func ECO read its SPEF
into both corners and found setup at SS and hold at FF a few ps short, on
the flow's own timing of the routed block:

::

   worst slack max -6.2
   worst slack min -4.5

It buffered the ten memory clock pins, resized 3 cells for setup (to +5.1
ps against its 5 ps margin), and added 332 delay cells for hold (to the
10 ps margin), 342 new cells in all. With the nets of every cell within
2 um of a change, it took up and rerouted 29,876 nets.

The first attempt was ended by the stop of the session that started it.
The second, from the same database and flow, repeated the repair exactly
and routed for 2 h 26 min: 33,427 violations after the first iteration and
2,096 after the second. Ten minutes into the third, the router stopped on
DRT-1231, a pin without access point, at the SI pin of
``g_port[3].u_ingress.d5_data_n[1]``, and the stage failed (8,783 s, 47.6
GB peak):

::

   [ERROR DRT-1231] Pin g_port\[3\].u_ingress.d5_data_n\[1\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 164 eco: detailed route failed on g_port\[3\].u_ingress.d5_data_n\[1\]$_DFF_P_/SI, which is not found: DRT-1231

The ECO's retry, which takes up the wires around such a pin and routes
again, did not start: it looked the flop up with the escapes taken out of
its name, and the database holds the name escaped. Two changes went into
the ECO (the flow of ``463e834`` with commit ``b043f68`` of main): the
retry looks the instance up by the name as logged, and the ECO reroutes
only the changed cells' nets, since taking up the neighbours' nets made the
route as long as a detailed route of the whole block and did not keep
DRT-1231 away. The ECO then started again from the routed database (review
rows 38 and 39).

The third attempt (``463e834`` with ``b043f68``) repeated the same repair
(setup -6.2 and hold -4.5 ps before it, 3 resizes and 342 new cells) and
took up only the changed cells' 679 nets. Its route still took about 40
minutes an iteration, since the router again held 47 GB and the machine
swapped: 801 violations after the first iteration, 235 during the second.
In the third it stopped on DRT-1231 at another SI pin,
``g_port[2].u_ingress.u_queue.g_word[62].next_word_n[5]``; this time the
retry started, took up 2,281 wires within 10 um and routed again:

::

   [ERROR DRT-1231] Pin g_port\[2\].u_ingress.u_queue.g_word\[62\].next_word_n\[5\]$_DFF_P_/SI does not have access point
   eco: attempt 1 stopped at g_port\[2\].u_ingress.u_queue.g_word\[62\].next_word_n\[5\]$_DFF_P_/SI without access point, 2281 wires within 10 um taken up

That second route could not end within the session's time, so it was
stopped after 2 h 21 min of the stage. No ECO database of run 7 exists yet.

A replay of the ECO's repair and placement, without the route, on the same
database (a session run by hand, not committed) placed no new or resized
cell within 1.5 um across or 0.3 um up or down of either flop whose SI pin
lost its access point. Each of the two flops abuts an HB4xp67 delay cell
that global route's hold repair had placed (``hold43141`` and
``hold43325``), which detailed route had routed around without a fault. So
the ECO's own cells did not take those access points away. Why the
incremental route loses them is not known; the retry, which takes up the
wires around the pin, is what the ECO relies on.

The fourth attempt changed how the ECO repairs (``42a4870`` on main). Every
route of this block, however few its nets, sweeps the whole die in its
first two iterations and rereads pin access (19 minutes), so it costs about
two hours here, and DRT-1231 had stopped both routes that got that far. The
kit's SL, L and R flavours of a cell share one layout: their LEF macros
differ only in the implant layers (``make flavours`` now checks this in CI,
with a failing case). A swap between flavours therefore changes no pin or
blockage and needs no new route. The ECO now swaps first
(``flow/lib/vt_swap.tcl``): for each setup endpoint under the 5 ps margin
it makes the cells of the worst path faster, one at a time, keeping each
cell's hold slack; for each hold endpoint under the 10 ps margin it makes
the cell with the most setup slack on the worst path slower, keeping that
cell's setup slack at 20 ps. Each swap also has to leave the block's worst
setup and hold slacks no worse, or it is swapped back. That guard came from
a trial on the routed database (a session run by hand, not committed): one
of nineteen setup swaps made the worst setup slack read -1,120 ps in the
session that swapped, while a fresh session on the saved database read +5.1
ps; the cause was not found, and the guard keeps any such swap out.

On the routed database (the fourth attempt, with ``42a4870``) the swaps
came first: 6 cells to a faster flavour and 280 to a slower one, 284 of
them scan flops going from L to R (the launch flop of an SI path, whose
clock-to-output then rises), and the scan input delay cell of chain 8
(``scan_in_delay_8``) from L to R. A fresh timing of the same session then
read:

::

   worst slack max 5.1
   worst slack min 3.8

The memory clock buffers followed, then the repairs: no slew or
capacitance miss, no setup miss, and 48 endpoints under the 10 ps hold
margin, which 53 delay cells mended (``RSZ-0032``). With no resize, the
route took up 122 nets instead of 679. Pin access took 20 minutes, the
first iteration 38 minutes (372 violations) and the second 41 (60
violations). In the third the router stopped on DRT-1231 once more, at the
same SI pin as in the third attempt,
``g_port[2].u_ingress.u_queue.g_word[62].next_word_n[5]``:

::

   [ERROR DRT-1231] Pin g_port\[2\].u_ingress.u_queue.g_word\[62\].next_word_n\[5\]$_DFF_P_/SI does not have access point
   eco: attempt 1 stopped at g_port\[2\].u_ingress.u_queue.g_word\[62\].next_word_n\[5\]$_DFF_P_/SI without access point, 2284 wires within 10 um taken up

The same pin failed in the same iteration with 679 nets and with 122, and
the ECO's cells stand nowhere near it, so the fault follows the routed
database and the router's third iteration, not the ECO's changes. Each
failing pin so far is the SI pin of a flop that abuts the delay cell
driving it, joined by a wire of a few hundred nanometres over the pin. One
explanation that fits, not proved: the incremental route computes pin
access with every routed wire present, the net's own short wire included,
so such a pin can be left without access point; the net keeps its wires
through the first two iterations, and the first repair iteration that
takes the net up then finds no access point. The retry takes those wires
up, so pin access sees the pin free.

The retry took up 2,284 wires and routed again: pin access 20 minutes,
then 2,494, 223, 170 and 58 violations after the first four iterations
(37, 42, 2 and 1 minutes). No pin lost its access point this time, but the
last 58 violations stayed through the 64th iteration, each later iteration
ending at once without a change. They are the retry's doing: within 10 um
of the flop it took up the wires of every net of every cell there, clock
trunks included, and rerouted them under the clock's double-spacing rule.
50 of the 58 are spacing between a clock net and a supply rail on M1 or M2,
and two are shorts:

::

   52 Metal Spacing (50 of them a clock net of core_clk or mgmt_clk against VDD or VSS)
    2 Short   (_011361_ against net25684 on M2; VDD against clknet_leaf_123_core_clk_regs on M3)
    3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine   (_007371_ against _054402_ on M3)

A retry that keeps clock nets and nets with a non-default rule, and an ECO
that prints the violations that its route leaves, were written next
(``8df531d``), and ``0014865`` took them out again, so they are not in the
repository's flow. Run 7 keeps the ECO of ``42a4870``, since changing it
would rerun its func ECO, and flow library 1.0 keeps it too. The stage took
13,878 s (3 h 51 min) with a peak of 48.9 GB, and the func ECO's own timing
of its extracted result read:

::

   worst slack max 5.4
   worst slack min 4.5
   tns max 0.0

The shift ECO started at once from that database. Its swaps took 8 cells
whose loads are all scan inputs or delay cells (7 flops and one AO21x1, L
to R); 31 endpoints stayed under the 10 ps hold margin (worst 4.5 ps, at
``g_port[4].u_ingress.u_queue.u_buffer.u_ram/wd_in[6]``), so it added 32
delay cells and took up 63 nets for another route of the whole die. That
route could not end before that session's landing time, and a session's
stop ends its runs, so it was stopped in pin access.

Clock wires put back
~~~~~~~~~~~~~~~~~~~~

The 58 violations had to go before fill, and the shift ECO's route was the
one route left in the chain. A new stage between the two ECO modes,
``8_1_restore`` (``flow/lib/wire_restore.tcl``, commit ``e409b63`` on
main), reads the func ECO's violation report and copies, for each clock net
that it names, the wire that the net had in ``8_detail_route.odb``, where
those trunks were clean, if the net's pins are unchanged. It decodes the
old wire and encodes it again in the ECO's database, and stops if the copy
does not decode as its original (a copy of the stage that moves one
coordinate of each copied wire stopped on the first net, ``delaynet_3_``:
``tests/cases/wire_restore_point_moved.sed``, ``make wire-restore-case``).
On run 7 it put back 18 nets named by 50 of the 58 violations: the
``core_clk`` and ``mgmt_clk`` trunks and the port-register clock delay nets
(``delaynet_*``, ``net29185``, ``net29186``).
``clknet_leaf_123_core_clk_regs`` kept its wire, since the memory clock
buffer changed its pins. The other violations, on signal nets, were left to
the next route. The stage took 26 s and its extraction 187 s.

The shift ECO then ran again from the restored database (with ``e409b63``).
Its timing of the extracted wires read setup +1,241.7 ps at 100 MHz and hold
+4.1 ps; its swaps took 10 scan-only cells (9 flops and the AO21x1), 30
endpoints stayed under the 10 ps margin, and it added 33 delay cells and
took up 63 nets. The route checked the whole block, the restored wires and
the 8 signal-net violations included:

=========================== ========== ============
Step                        Minutes    Violations
=========================== ========== ============
Pin access                  17.6
Iteration 0                 39.3       265
Iteration 1                 42.5       66
Iteration 2                 1.6        64
Iterations 3 to 5           2.7        1, 1, 0
=========================== ========== ============

The route ended with no violation and no DRT-1231 stop
(``reports/8_eco_drc.rpt`` is empty). The stage took 7,487 s with a peak of
48.9 GB. Its own timing after extraction, in shift mode:

::

   worst slack max 1241.3
   worst slack min 9.0
   tns max 0.0

Setup swaps after the shift ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first final stage on that database read func setup at -49.7 ps at SS
on 103 endpoints (tns -2,429 ps), all of them the write data of the packet
buffers of ports 1 and 2. The shift ECO had put a delay cell
(``hold44178``, ``hold44169``) behind the write-half flop of each of those
two queues, ahead of the three-buffer tree that selects the memories'
write data. In shift mode that net is a hold path into the memories at 100
MHz; in func it is a setup path, 145 ps slower with the cell, and the shift
session does not time func:

::

   g_port[2].u_ingress.u_queue.writer_half$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)   80.7  497.5
   hold44178/Y (HB4xp67_ASAP7_75t_R)                                             144.9  642.4
   place27092/Y, place27091/Y, place27089/Y (BUFx5_ASAP7_75t_L)                  335.3  977.8
   ...
   g_port[2].u_ingress.u_queue.u_buffer.u_ram/wd_in[49]                                 1347.6
   slack (VIOLATED)                                                              -49.7

Another route was out of reach in the session's time, so a stage that needs
none went between the shift ECO and fill: ``8_3_swap``
(``flow/lib/mode_swap.tcl``, commit ``f82576f`` on main). In func it swaps
the cells of each setup path under the 5 ps margin to a faster flavour with
the ECO's swap procedure (each swap kept only if the cell's func hold slack
stays at the 10 ps margin and the block's worst slacks get no worse), then
times shift mode and would undo swaps, last first, until shift hold is back
at the margin or at its value before. Its first run printed the block's
worst slacks in seconds as if they were ps, so its shift check compared
nothing; the slacks are now converted, and the stage was run again. On run
7 it swapped 107 cells, most of them func hold cells on those write-data
paths (HB4xp67 R to L) and the buffers of the two trees (BUFx5 L to SL),
and undid none:

::

   swap: shift worst hold before 9.0 ps
   swap: func worst setup before -49.7 ps, worst hold 9.0 ps, 103 endpoints under the 5 ps margin
   swap: 107 cells swapped to a faster flavour in func
   swap: shift worst hold after 9.0 ps (floor 9.0 ps)
   swap: 107 swaps kept; func worst setup 5.2 ps, worst hold 9.0 ps, 0 endpoints with negative setup slack

The stage took 14 minutes. A fix at the cause was written next
(``eco(main_setup_keep)`` in the ECO, ``b50565c``, which ``0014865`` took
out again, so it is not in the repository's flow): the shift ECO first
times func and makes every net under 200 ps of func setup slack dont-touch
for its own repairs. Run 7 keeps its shift ECO, since a new one would need
another route, and flow library 1.0 keeps the swap stage.

With the machine then free, sign-off's parasitics, slack and electrical
checks ran with ``--only`` on the func ECO's database (``8_1_eco.odb``)
through a scratch copy of the configuration that names that database, as a
probe and not as this run's sign-off. Parasitics passed. Slack passed every
setup and hold item in both modes at SS, TT and FF, and electrical every
slew and capacitance item; each failed only on its two pending rows, since
nothing was left under them ("remove the row"). The rows stay until a
sign-off of the final block. The probe's clocks and routing checks had not
ended when the session closed.

Repeat from a clean clone
-------------------------

A clean clone of main at ``2ddc23f`` (the flow of this run with the two
procedures that ``parasitics.tcl`` replaces taken out of ``common.tcl``, and
the clock settings added to the ECO's hashed inputs) ran ``make signoff``
at 8 threads into an empty build folder, beside this run's ECO. Its
synthesis netlist and its floorplan, power grid, global placement,
placement, tree and shift hold databases were byte for byte those of this
run. Its clock tree repair log differed from this run's in one line, the
wire length after legalization (1,018,148.2 against 1,018,148.6 um), and
its global route log only in run time (2,810 s with the ECO beside it),
though the repair and global route databases differ in their bytes. It
was stopped as it started detailed route, whose 49 GB would not fit beside
the ECO, so it has not yet reached the routed stages.

Stage time and memory
---------------------

Each stage's log ends with its time and peak memory (``/usr/bin/time``).
Global placement, placement and the tree ran beside a mutants check on the
other seven cores.

============== ========= =================
Stage          Time (s)  Peak memory (GB)
============== ========= =================
0_tech         10        0.4
1_synth        313       2.1
2_floorplan    40        1.2
3_pdn          169       2.4
4_global_place 965       2.8
5_place        411       2.2
6_0_cts_tree   553       3.5
6_1_cts        4,202     4.3
6_2_shift_hold 216       2.9
7_global_route 2,682     6.2
8_detail_route 11,200    48.9, and swap
8_0_extract    164       1.4
8_1_eco        13,878    48.9, and swap (fourth func ECO, with one route retry)
8_1_restore    26        1.5
(extraction)   187       1.4
8_2_eco        7,487     48.9, and swap (second shift ECO)
8_3_swap       826       5.0 (second run; the first, with the unit fault, took 12.5 min)
8_4_fix        6,713     48.9, and swap (clock pin repair with its route)
9_final        551       5.7 (first final, before 8_4_fix: 713 s)
9_gds          46        1.3 (first: 51 s)
============== ========= =================

Final block
-----------

After the clock pin repair, fill and the final views took 551 s (flow
``0014865``, which is flow library 1.0), and the GDS 46 s, with the
memories as empty cells. The final block has 171,535 standard cells (LVT
151,688 or 88.4%, RVT 15,548 or 9.1%, SLVT 4,299 or 2.5%) and 32,620 um2 of
cell and SRAM area, 63% of the core. The flow's own timing after
extraction, func mode: setup met (worst 0.0 ps as printed, tns 0), hold
+8.9 ps. The first final block, before the repair, had 171,531 cells.

.. image:: images/final_run7.png

The picture shows cell outlines, M1 and M4 of the repaired final block,
north up.

.. image:: images/clock_final_run7.png

The clock trees of the final block (``clock_tree_lines.tcl`` on
``9_final.odb``), as in the tree section's picture.

First sign-off
--------------

``signoff run signoff/transport_switch.toml --record -j 12`` ran from main
at ``f82576f`` (its working tree also held the ECO rule and documents
committed next as ``b50565c``, which sign-off does not read) on run 7's
final block, with the lock compared, in both modes at SS, TT and FF.

When this record was written the run had not ended: after about 140 minutes the checks below had reported, and ``routing``, ``levels``, ``goals``, ``faults``, ``record`` had not reported (so ``runs/signoff.csv`` is not renewed). Its verdict can only be ``SIGNOFF FAIL``, since structure, crossings, equiv and gatesim failed outside the pending list.

=============== ======= =====================================================
Check           Result  Items
=============== ======= =====================================================
rebuilt         N/A     no [[rebuilt]] view is listed
lock            PASS    2 of 2 items passed
frozen          N/A     the configuration freezes nothing
antenna         N/A     the kit has no antenna rules
design          PASS    14 of 14 items passed
size            PASS    2 of 2 items passed
placement       PASS    4 of 4 items passed
structure       FAIL    6 of 7 items passed
grid            PASS    7 of 7 items passed
crossings       FAIL    5 of 6 items passed
equiv           FAIL    5 of 6 items passed
coverage        PASS    3 of 3 items passed
bench           PASS    16 of 16 items passed
electrical      FAIL    13 of 15 items passed
parasitics      PASS    3 of 3 items passed
slack           FAIL    48 of 50 items passed
corners         PASS    11 of 11 items passed
lvs             PASS    7 of 7 items passed
gatesim         FAIL    22 of 24 items passed
macros          PASS    11 of 11 items passed
drc             PASS    3 of 3 items passed
power           PASS    4 of 4 items passed
mutants         PASS    2 of 2 items passed
ir              PASS    2 of 2 items passed
rtl             OPEN    4 of 6 items passed
exceptions      PASS    3 of 3 items passed
constrained     FAIL    14 of 19 items passed
clocks          FAIL    16 of 17 items passed
sdc             PASS    21 of 21 items passed
=============== ======= =====================================================

Timing, from sign-off's own reports (``timing/MODE/CORNER``); paths into
the memories are estimates, since their views are typical only:

============ ============= =========== ============================================================
Mode, corner Worst setup   Worst hold  Worst paths
============ ============= =========== ============================================================
func, SS     +5.2 ps       +22.2 ps    setup: ``g_port[1]...writer_half`` to the port 1 packet buffer
func, TT     +139.9 ps     +16.1 ps    hold: ``lane_down0_tx_data[41]`` to a port 2 path priority flop
func, FF     +210.6 ps     +9.0 ps     hold: ``g_port[4].u_egress.skid_data[104]`` to
                                       ``g_port[2].u_ingress.u_queue.assembly[92]``
shift, SS    +4,822 ps     +22.2 ps
shift, TT    +4,875 ps     +16.1 ps
shift, FF    +4,900 ps     +9.0 ps     hold: the same path as in func at FF
============ ============= =========== ============================================================

Every setup, hold, slew and capacitance item passed in both modes at every
corner, so the slack and electrical checks failed only on their four
pending rows from run 6 ("nothing fails under the pending row: remove the
row"); the rows are now removed. The six registers of the next section are
unclocked in this block and so untimed in these figures.

The unclocked clock gate
~~~~~~~~~~~~~~~~~~~~~~~~

Structure, crossings, equivalence and gate-level simulation failed on one
fault: the CLK pin of ``g_port[4].u_ingress.u_queue.g_word[39].u_next_gate.u_icg``
is on no net, so the six registers of port 4's word-39 next-word pointer
(``next_word_n[0]`` to ``[5]``) are never clocked:

::

   FAIL  structure  fail undriven: ... g_port[4].u_ingress.u_queue.g_word[39].u_next_gate.u_icg.CLK
   FAIL  crossings  fail clocked/func: 6 registers whose clock pin can switch and takes no clock of the SDC
   FAIL  equiv      fail clocks: 6 of 25063 registers' clocks and edges differ from the synthesised netlist
   FAIL  gatesim    fail final/test=credits: ... egress 3 HopID 11: first beat ..., expected packet 129 from port 4
                    fail final/test=random,seed=3: ... traffic did not drain within 6000 cycles

The project's own scan shift check failed on the same fault (chain 11, all
1,583 bits unknown). Reading each stage's database showed the pin on
``core_clk`` in ``5_place.odb`` and on no net from ``6_0_cts_tree.odb`` on:
the tree builder dropped it, and its log said so only as a warning for the
six registers (``CTS-0179 No paths found for pin ...next_word_n[5]$_DFF_P_/CLK``).
The gate stands 0.5 um from the word-38 gate, which the builder kept; why
it dropped this one was not found.

A version of the tree stage written next, which ``0014865`` took out again,
records every clock pin on the roots before the tree, puts any pin that the
builder leaves on no net on the nearest net of its tree that already clocks
a cell of its kind, and stops if one stays off
(``flow/lib/clock_attach.tcl``, ``ff09383``). Run on run 7's placement it
found this one pin and put it on ``clknet_leaf_361_core_clk``, the word-38
gate's leaf, 3.2 um from its driver. For run 7 itself, a stage after the
setup swaps (``flow/lib/clock_fix.tcl``, ``8_4_fix``, flow ``0014865``)
does the same on the routed block, repairs hold in func and then in shift
with func's setup-critical nets kept, and reroutes the changed nets. A dry
run of it, stopped before the route, put the pin on the same leaf (3.3 um),
read func setup +5.2 ps and hold +9.0 ps with the pin on the tree, added 4
delay cells for the 10 ps margin (shift hold then +10.0 ps) and left 9 nets
to reroute. Its run through the route is in Clock pin repair below.

Other checks
~~~~~~~~~~~~

The routing check was the last one running. It checks the routed block in
tiles and splits a tile that reports markers; when this record was written
its reports for tiles 17 and 21 and their parts listed 354 markers on the
router's own terms (226 Lef58EolKeepOut, 53 Metal Spacing, 32 Corner
Spacing, 24 Lef58SpacingEndOfLine, 19 Min Width, mostly on M3), where the
flow's router had ended with none. The run was ended with the session before the check
reported. Run alone afterwards on a copy of that final block
(``signoff run --only routing``), the check passed 6 of 6 items in 1,908 s
with no router violation. Its tile reports at its two tile sizes (17 and
21) name different places, as the false tile-edge markers that the check
leaves out would.


DRC passed 3 of 3 items and LVS 7 of 7 (the kit has no LVS deck: sign-off
traces the wiring to the pins). IR drop passed at 2.85% (19.9 mV) on VDD
and 2.79% on VSS, on the memories' assumed power (an estimate). The
clocks check passed every item, clock slew at TT among them, and failed
only on run 6's clock slew row, now removed: the bounded gate groups and
the memory clock buffers closed run 6's 133.6 ps. Constrained failed on the
six registers too (no clock in either mode, 18 endpoints unconstrained).

Own checks (``make own-checks`` on ``9_final``):

=================== ======= ==========================================================================
Check               Result  Figure
=================== ======= ==========================================================================
scan-shift          FAIL    16 chains of 1,566 and 1,567 flops traced; 15 shift every bit, chain 11
                            shifts all 1,583 bits unknown (through the six unclocked registers)
clock-report        FAIL    clock_latency: the same 6 clock pins have no propagated edge; port
                            register spread core_clk 28.4, 22.0, 18.7 ps at SS, TT, FF from means of
                            396.4, 305.2 and 253.6 ps (bound 47.2); mgmt_clk 4.3, 2.5, 2.4 ps
vt-share            PASS    SLVT 2.5% of 171,533 cells (at most 35%)
rc-fit              PASS    total -1.07%; capacitance M2 to M7 -5.92, -2.52, -0.58, -0.97, +0.74,
                            -2.52%; resistance within 0.2%
stage-margins       PASS    95.7% at placement (35 ps), 100.0% after the tree (25 ps), 96.9% at
                            global route (10 ps) of the 1,000 worst endpoints
=================== ======= ==========================================================================

``make own-checks`` stopped after the scan shift failure, so the other four
ran as ``make -k -f scripts/checks.mk clock-report vt-share rc-fit
stage-margins``.

Hand-off views
~~~~~~~~~~~~~~

``make -j2 views`` and ``make views-check`` ran on run 7's final block:
the abstract's 1,633 pins match the layout's pin shapes and labels, each of
the six timing models gives every port's slack within 1.0 ps or 0.5% of
the block's, and each mode's plain SDC reads alone and gives the worst
slack of every path group at SS as the mode's own constraints. The views
were not committed, since the block is not signed off.

Clock pin repair
----------------

Stage ``8_4_fix`` (``flow/lib/clock_fix.tcl``, flow ``0014865``) ran on
``8_3_swap.odb`` with the shift ECO's SPEF. It found the one clock pin on
no net that had been on ``core_clk`` before the tree, put it on
``clknet_leaf_361_core_clk`` (the word-38 gate's leaf, driver 3.3 um
away), repaired hold in func and then in shift with func's setup-critical
nets kept, and rerouted the changed nets:

::

   fix: g_port\[4\].u_ingress.u_queue.g_word\[39\].u_next_gate.u_icg/CLK is on no net
   fix: func worst setup 5.2 ps, worst hold 9.0 ps with the pins on the tree
   fix: shift worst hold 10.0 ps, 84723 nets of func kept
   fix: 4 cells added or resized, 9 nets to reroute
   fix: 0 route violations left

The four cells are HB4xp67 (R) delay cells of the func hold repair, which
took func hold on the SPEF from 9.0 to 10.0 ps at the 10 ps margin (on the
SI pins of queue flops); shift then read 10.0 ps and needed none. The
route checked the whole block as the ECOs' routes do: pin access 18 min,
then iterations with 40, 24, 24, 1, 1 and 0 violations (the first two 33
and 43 minutes), 79 minutes of routing in all. The stage took 6,713 s with
a peak of 48.9 GB and swap. No DRT-1231 stop came.

Sign-off of the repaired block
------------------------------

``signoff run signoff/transport_switch.toml --record -j 12`` ran from main
at ``08d097f``, with the pending list emptied, on the repaired final block,
with the lock compared, in both modes at SS, TT and FF. A first start with
the old pending rows still in place was stopped after eight minutes, since
structure and crossings already reported "nothing fails under the pending
row: remove the row". The run took 7,515 s (2 h 5 min) and ended in ``SIGNOFF PASS``.

=============== ======= =========================================================
Check           Result  Items
=============== ======= =========================================================
frozen          N/A     the configuration freezes nothing
lock            PASS    2 of 2 items passed
rebuilt         N/A     no [[rebuilt]] view is listed
antenna         N/A     the kit has no antenna rules
size            PASS    2 of 2 items passed
design          PASS    14 of 14 items passed
placement       PASS    4 of 4 items passed
structure       PASS    7 of 7 items passed
crossings       PASS    6 of 6 items passed
equiv           PASS    6 of 6 items passed
rtl             PASS    6 of 6 items passed
bench           PASS    16 of 16 items passed
lvs             PASS    7 of 7 items passed
coverage        PASS    3 of 3 items passed
grid            PASS    7 of 7 items passed
parasitics      PASS    3 of 3 items passed
electrical      PASS    13 of 13 items passed
slack           PASS    48 of 48 items passed
corners         PASS    11 of 11 items passed
gatesim         PASS    24 of 24 items passed
power           PASS    4 of 4 items passed
macros          PASS    11 of 11 items passed
drc             PASS    3 of 3 items passed
ir              PASS    2 of 2 items passed
mutants         PASS    2 of 2 items passed
exceptions      PASS    3 of 3 items passed
clocks          PASS    16 of 16 items passed
constrained     PASS    19 of 19 items passed
sdc             PASS    21 of 21 items passed
routing         PASS    6 of 6 items passed
levels          N/A     no macro is a hardened block with a gds and no netlist
goals           PASS    3 of 3 items passed
faults          N/A     no [[fault]] is listed for this run
record          N/A     15 figures were written to runs/signoff.csv, not compared
=============== ======= =========================================================

The rebuilt check was N/A because the views were committed after this
run; ``signoff run --only rebuilt`` then passed on them (see below). The
routing check noted that nets with a non-default rule were held to the
LEF's spacing, not to that rule's. DRC ran the deck on 116 of the die's
576 windows, as it draws them. Sign-off's power is 99.2 mW on the bench's
workload at TT, 67.3 mW of it the memories' assumed power (an estimate),
and the IR drop 2.85% (19.9 mV) on VDD and 2.79% (19.5 mV) on VSS.

Timing, from sign-off's own reports (``timing/MODE/CORNER``); paths into
the memories are estimates, since their views are typical only:

============ ============= =========== ============================================================
Mode, corner Worst setup   Worst hold  Worst paths
============ ============= =========== ============================================================
func, SS     +4.6 ps       +22.6 ps    setup: ``dp_rx_data[11]`` to port 4's ``rx_q_data[11]``
func, TT     +139.9 ps     +16.1 ps    hold: ``lane_down0_tx_data[41]`` to a port 2 path priority flop
func, FF     +210.7 ps     +8.9 ps     hold: ``g_port[2].u_ingress.d6_data[43]`` to the port 2 packet
                                       buffer
shift, SS    +4,822 ps     +22.6 ps
shift, TT    +4,875 ps     +16.1 ps
shift, FF    +4,900 ps     +8.9 ps
============ ============= =========== ============================================================

The worst setup path is an input of the ``dp_`` port, whose 470 ps budget
counts from the clock arrival at the reference register (0.4185 ns at SS).
Its two delay cells come from hold repair at the port, since the input's
minimum delay is 0:

::

   0.4700    0.8885 v input external delay
   0.0083    0.8968 v dp_rx_data[11] (in)
   0.1571    1.0539 v hold30560/Y (HB4xp67_ASAP7_75t_R)
   0.0616    1.1155 v input27554/Y (BUFx2_ASAP7_75t_L)
   0.1467    1.2622 v hold30561/Y (HB4xp67_ASAP7_75t_R)
             1.2632   data arrival time
   0.0007    1.3180 ^ g_port[4].u_ingress.rx_q_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0300    1.2880   clock uncertainty
  -0.0202    1.2678   library setup time
             0.0046   slack (MET)

The setup path that bound the first final block (the write-half flop to
the port 1 packet buffer) is now third at +5.2 ps, behind an input port
path at +4.6 ps and a port 2 egress path at +5.0 ps. The six registers of
port 4's word-39 next-word pointer are clocked and timed.

Own checks (``make own-checks`` on the repaired ``9_final``, all five
passed):

=================== ======= ==========================================================================
Check               Result  Figure
=================== ======= ==========================================================================
scan-shift          PASS    16 chains of 1,566 and 1,567 flops traced, 25,059 of 25,059 scan flops;
                            every bit of every chain came out after exactly its chain length
clock-report        PASS    port register spread core_clk 28.1, 21.7, 18.5 ps at SS, TT, FF from means
                            of 395.5, 304.4 and 252.8 ps (bound 47.2); mgmt_clk 4.2, 2.5, 2.4 ps
vt-share            PASS    SLVT 2.5% of 171,537 cells (at most 35%)
rc-fit              PASS    total -1.07%; capacitance M2 to M7 -5.93, -2.52, -0.58, -0.97, +0.74,
                            -2.52%; resistance within 0.2%
stage-margins       PASS    95.5% at placement (35 ps), 100.0% after the tree (25 ps), 97.1% at global route (10 ps) of the 1,000 worst endpoints
=================== ======= ==========================================================================

The scan shift check took about 40 minutes in Icarus (3,150 cycles over
171,547 instances).

``make -j2 views`` and ``make views-check`` ran on the repaired block: the
abstract's 1,633 pins match the layout's pin shapes and labels, each of the
six timing models gives every port's slack within 1.0 ps or 0.5% of the
block's, and each mode's plain SDC reads alone and gives the worst slack of
every path group at SS as the mode's own constraints. The abstract, the
six timing models, both SDCs and the layout note are committed in
``views/`` and named under ``[[rebuilt]]``; ``signoff run --only rebuilt``
then passed 10 of 10 items against the views just built.
