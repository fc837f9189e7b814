ECO of release 1.0, first layout run
====================================

The ECO's RTL (patches 10 to 40, with the bench and model patches) was taken
through the released flow, unchanged, inside the released floorplan:
``make eco-flow`` at 8 threads, from an empty flow folder of the ECO tree
at ``a4e21f4``. The run stopped before detailed route on the flow's memory
check, since the machine had no swap, and detailed route was not started
because global route left setup short by 41 ps. The cause was a long clock
branch to port 4, and a rerun from the tree stage with flow patch 80
reached global route 4 ps short on one path. A second run, on the RTL with
patch 45, was routed with no violations and taken through the routed ECO
stages to GDS, where sign-off's timing, layout and deck checks failed on
one clock pin's slew and three reset synchronizer inputs' slew. This record
gives what the runs decided.

Stages
------

===================== ========= ====================================================
Stage                 Time (s)  Result
===================== ========= ====================================================
Synthesis             220       163,897 cells
Floorplan             23        21,777.6 um2 of cells after the scan swap, 57.5%
Power grid            104
Global placement      434
Placement             226       setup met on the placement estimate, 60%
Clock tree            276       10 memory clock pins taken off the tree
Clock tree repair     1,812     setup -27.2 ps, TNS -0.30 ns; worst hold -76.0 ps
Shift hold            126       shift hold +9.1 ps
Global route          1,486     no overflow; setup -41.3 ps, TNS -0.50 ns; hold +9.8 ps
===================== ========= ====================================================

Against run 7, the ECO has 970 um2 more cells at placement (23,066 against
22,096) and 1,100 um2 more after the tree. Global route used 54.9% of M2 and
62.1% of M3, against 52.3% and 59.9% on run 7, with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              733025        402460           54.90%             0 /  0 /  0
   M3             1084011        673164           62.10%             0 /  0 /  0
   M4             1088807        451253           41.44%             0 /  0 /  0
   M5             1133634        411226           36.28%             0 /  0 /  0
   M6              999726        131876           13.19%             0 /  0 /  0
   M7             1017240         78975            7.76%             0 /  0 /  0

.. image:: images/placed_eco1.png
   :width: 400

The picture shows the placed block at 60% utilization in the released
outline.

Setup at global route
---------------------

The stage's setup repair, which repairs 20% of the violating endpoints,
took the worst slack from -263.9 ps to -19.3 ps. Hold repair then added 708
delay cells and met hold at FF, but left the worst setup at -41.3 ps:

.. code-block:: text

   slack      depth  startpoint                                  endpoint
   -41.3      3      dp_rx_charge_shared                         g_port[4].u_ingress.rx_q_shared$_DFF_P_/D
   -31.6      3      dp_rx_data[66]                              g_port[4].u_ingress.rx_q_data[66]$_DFF_P_/D
   -19.3      21     g_port[1].u_egress.a_valid[4]$_SDFF_PP0_/QN g_port[1].u_egress.g_request[4].use_shared_q$_SDFF_PP0_/D
   -18.1      4      dp_rx_valid                                 g_port[4].u_ingress.u_rx_gate.u_icg_copy2/ENA
   -13.3      18     g_port[3].u_ingress.elastic_valid$_SDFF_PP0_/QN g_port[3].u_ingress.natural_hop_q[5]$_SDFF_PP0_/D
   -7.5       19     g_port[1].u_ingress.stream_port[1]$_SDFFE_PP0P_/QN g_port[1].u_ingress.u_queue.scout_word[5]$_SDFFE_PP0P_/D

The worst paths are the DisplayPort port's inputs, each with two
``HB4xp67`` hold cells (185 and 158 ps at SS) between the pin and its rx
register, already there after the tree. The register's clock arrives 33.5 ps before the tree's mean
latency, from which the input's budget counts, so the path has that much
less time. The next are the egress credit check of patch 10 (``a_valid`` to
``use_shared_q`` and ``covered_q``), the ingress's next-HopID register, and
the scout of patch 40. Run 7 met setup at this stage.

Every endpoint repaired
-----------------------

The setup repair at global route takes 20% of the violating endpoints, the
share that placement and the tree stage use. A copy of the stage that
repairs all of them, run on the same tree database (8 threads, 2,169 s),
met setup before hold repair with the 10 ps margin (678 endpoints
repaired, 40 buffers, 473 cells resized). Hold repair then needed only 16
delay cells. After the incremental route and legalization that follow, the
stage's report left three of the DisplayPort inputs short, the rest met:

.. code-block:: text

   grt: tns max -59.5
   wns max -29.3
   worst slack min 4.0

   slack      depth  startpoint      endpoint
   -29.3      3      dp_rx_data[25]  g_port[4].u_ingress.rx_q_data[25]$_DFF_P_/D
   -28.1      3      dp_rx_data[1]   g_port[4].u_ingress.rx_q_data[1]$_DFF_P_/D
   -2.1       4      dp_rx_data[42]  g_port[4].u_ingress.rx_q_data[42]$_DFF_P_/D
   1.9        4      dp_rx_data[22]  g_port[4].u_ingress.rx_q_data[22]$_DFF_P_/D
   3.7        18     g_port[3].u_ingress.elastic_valid$_SDFF_PP0_/QN  g_port[3].u_ingress.natural_hop_q[5]$_SDFF_PP0_/D

========================= ================ ================
Global route              20% repaired     all repaired
========================= ================ ================
Setup before hold repair  -19.3 ps         +10.0 ps
Delay cells for hold      708              16
Setup after the stage     -41.3 ps         -29.3 ps
TNS after the stage       -0.50 ns         -0.06 ns
Hold after the stage      +9.8 ps          +4.0 ps
========================= ================ ================

The inputs that stay short carry two delay cells, already in the database
that global route starts from (hold repair after the tree), between the pin
and the register (``hold32158``, 189 ps, and
``hold32159``, 142 ps, at SS on ``dp_rx_data[25]``). Their register is
clocked 34.5 ps before the mean latency. The ECO's flow now repairs every
endpoint at global route (``route(repair_tns)``, patch 70). Its global route
stage, run again with the patch (2,452 s, with a bench run beside it), gave
the same figures and paths as the copy.

Port 4's clock branch
---------------------

The delay cells on the DisplayPort inputs come from hold at FF. The inputs'
minimum delay of 0 counts from the reference register of the budget, and
port 4's rx registers were clocked late. On the tree stage's database, read
with the flow's constraints and placement parasitics, ``dp_rx_data[25]``
was launched at 305.6 ps and captured at 462.1 ps at FF, so even with its
two cells the input missed hold by 31.9 ps there. The register's leaf
buffer, ``clkbuf_leaf_526_core_clk``, was fed over 70 um of wire (108.8 ps
at FF, 75.1 ps at SS, with a slew of 327 ps at the leaf). Its driver,
``clkbuf_6_23__f_core_clk``, stood at x = 156 um, at the centre of the region
that the tree builder gave it, while its ten leaves lie between x = 186 and
227 um, near port 4's pins on the right edge. ``clkbuf_6_21__f_core_clk``
had the same fault (75 um). The ECO's own clock report (``make
clock-report`` on ``6_cts``) showed the port registers 78.0 ps from the
mean at SS, against its bound of 47.2 ps.

Flow patch 80 (``80-tree-branches-flow``) moves a tree buffer (one named
``clkbuf_*``) whose farthest load lies more than ``clock(branch_limit)``,
65 um, away to the centre of its loads' box, when that brings every load
within the limit. It runs in the tree repair stage, before the memories are
hung on the tree and before any repair. The repeaters of the builder's root
wire repair are left alone: a probe that moved one of them
(``wire31832``) with seven tree buffers shifted the whole tree and put the
reset crossing's ``max_delay`` path 11.5 ps short. On the ECO's tree the patch moves the two
level-6 buffers, by 51.0 and 37.5 um, so that their farthest loads are 29.0
and 39.2 um away. ``clkbuf_4_5_0_core_clk_regs``, which clocks
``dp_tx_valid`` 100 um away, would still drive a load 69 um away from its
centre, so it stays, and that flop is now the port register farthest from
the mean.

.. image:: images/clock_eco1_port4.png
   :width: 600

The picture shows the lower right quarter of the clock tree at ``6_cts``,
before (left) and after the patch, with the tree levels in colour and the
registers in grey.

The flow reran from the tree stage (8 threads, with a bench probe beside it):

========================== ================== ==================
``6_cts`` and global route Before (patch 70)  With patch 80
========================== ================== ==================
Port registers off mean    78.0 ps (SS)       44.9 ps (SS)
                           80.7 ps (FF)       38.1 ps (FF)
All flops off mean, SS     104.1 ps           48.5 ps
Tree repair, setup         -27.2 ps           -20.2 ps
Tree repair, TNS           -0.30 ns           -0.24 ns
Tree repair, hold          -76.0 ps           -49.1 ps
Global route, setup        -29.3 ps           -4.0 ps
Global route, TNS          -0.06 ns           -0.004 ns
Global route, hold         +4.0 ps            +8.3 ps
Worst DisplayPort input    -29.3 ps           +11.5 ps
Overflow                   0                  0
========================== ================== ==================

The clock report's figures are its own (``scripts/clock_report.tcl`` on the
stage database, SS, TT and FF, placement parasitics); the others are the
stages' reports. The tree repair took 2,574 s and global route 2,117 s.
Global route repaired 660 endpoints and added 79 delay cells. The one path
left is ingress 3's next-HopID register (``elastic_valid`` to
``natural_hop_q[5]``, 18 levels, -4.0 ps), which the routed ECO can take.
Both clock reports also list two flop clock pins with no propagated edge
(``g_port[1].u_ingress.u_queue.g_word[59].word_end_n`` is one): the tree
builder drops them, as on run 7, and the clock pin repair stage puts them
back after the routed ECO.

Detailed route ran from this global route (``make detail-route`` in the
ECO tree, 8 threads, with 32 GB of swap added by ``make swap``). It took
6,964 s with a peak of 48.7 GB and ended with no violations
(``route: 0 violations left``). Its timing was not read, and the run was
superseded by the second one below.

Second run, with patch 45
-------------------------

Patch 45 changes the ingress's resume logic (design review finding 55), so
every stage ran again from synthesis: ``make eco-flow`` at 8 threads in the
ECO tree at ``a3b2525``, flow patches 70 and 80 included.

===================== ========= ====================================================
Stage                 Time (s)  Result
===================== ========= ====================================================
Synthesis             303       164,646 cells
Floorplan             33        21,855.4 um2 of cells after the scan swap, 57.6%
Power grid            185
Global placement      719
Placement             311       setup met on the placement estimate, 60%
Clock tree            359       10 memory clock pins taken off the tree
Clock tree repair     1,957     0 tree buffers moved; setup -40.6 ps, TNS -0.09 ns;
                                worst hold -44.2 ps
Shift hold            123       shift hold +7.1 ps
Global route          1,839     no overflow; setup -24.4 ps, TNS -0.07 ns; hold +7.5 ps
===================== ========= ====================================================

Global route used 54.9% of M2 and 62.4% of M3, with no overflow on any
layer. The five paths that fail are DisplayPort inputs of port 4, each
with two ``HB4xp67`` delay cells, as in the first run before patch 80:

.. code-block:: text

   -24.4      3      dp_rx_data[49]     g_port[4].u_ingress.rx_q_data[49]$_DFF_P_/D
   -19.6      3      dp_rx_data[70]     g_port[4].u_ingress.rx_q_data[70]$_DFF_P_/D
   -13.6      3      dp_rx_data[47]     g_port[4].u_ingress.rx_q_data[47]$_DFF_P_/D
   -10.0      3      dp_rx_data[28]     g_port[4].u_ingress.rx_q_data[28]$_DFF_P_/D
   -3.4       3      dp_rx_data[11]     g_port[4].u_ingress.rx_q_data[11]$_DFF_P_/D

   1124.3 v hold32225/Y (HB4xp67_ASAP7_75t_R)     191.4 ps, 10.0 fF, 182.6 ps slew
   1191.9 v input29830/Y (BUFx2_ASAP7_75t_L)       67.6 ps
   1316.8 v hold32226/Y (HB4xp67_ASAP7_75t_R)     124.7 ps
   capture clock 396.7 ps against 454.1 ps at the input budget's reference

The first delay cell drives 10 fF of wire to the input buffer, which gives
most of its 191 ps. The own clock report on ``6_cts`` (``scripts/clock_report.tcl``,
placement parasitics) fails the port register spread at SS by 2.1 ps:

.. code-block:: text

   clock_report: registers core_clk  slow      1536    448.3    497.6    530.4     82.1       49.3
   FAIL port_register_spread core_clk slow: 49.3 ps from the mean of 497.6 ps at most
        (dp_tx_valid$_SDFFE_PP0P_/CLK), bound 47.2 ps
   PASS port_register_spread core_clk typical: 40.2 ps ... bound 47.2 ps
   PASS port_register_spread core_clk fast: 34.9 ps ... bound 47.2 ps

``dp_tx_valid`` is clocked early, at the smallest latency of the port
registers. In the first run with patch 80 it hung directly on
``clkbuf_4_5_0_core_clk_regs``, an upper tree level 100 um away, and was
the farthest port register too, at 44.9 ps. Its driver on this tree was not
read. Patch 80 moved no buffer on this tree (``clock: 0 tree buffers
moved``). Both misses are left to the routed ECO stages and to the
final clock report, which judges the routed block, and are not mended in
this run.

The same report on the routed block with its extracted wires passes. A
copy of ``scripts/clock_report.tcl`` that reads ``8_detail_route.spef``
into each corner (the committed script reads a SPEF for ``9_final`` only;
the copy was not committed) gave, in 270 s at 4 threads:

.. code-block:: text

   clock_report: registers core_clk  slow      1536    369.7    401.4    427.0     57.3       31.7
   PASS port_register_spread core_clk slow: 31.7 ps from the mean of 401.4 ps at most
        (dp_tx_valid$_SDFFE_PP0P_/CLK), bound 47.2 ps
   PASS port_register_spread core_clk typical: 25.4 ps ... (dp_tx_data[24]$_DFF_P_/CLK), bound 47.2 ps
   PASS port_register_spread core_clk fast: 25.5 ps ... (dp_tx_data[24]$_DFF_P_/CLK), bound 47.2 ps

The placement estimate overstates the tree's wire delay, by about 96 ps
on the port registers' mean at SS (497.6 against 401.4 ps), and more for
the far registers. The tree is therefore not changed, and the routed ECO
stages run on this database.

Detailed route then took 6,193 s with a peak of 49.0 GB (32 GB of swap
added by ``make swap``) and ended with no violations (``route: 0
violations left``, 45,341 after the first pass), with 1,246,632 um of wire
and 1,944,582 vias.

.. image:: images/routed_eco2.png
   :width: 400

The picture shows the routed block, exported from ``8_detail_route.odb``
by ``flow/lib/export_def.tcl`` and ``flow/lib/picture.py``.

The routed ECO stage (``8_1_eco``, func) started on it. Its first timing of
the extracted block read ``worst slack max -34.0`` and ``worst slack min
1.3`` (ps). After its flavour swaps (414 cells, 351 of them to a slower
flavour for hold, the DisplayPort inputs' delay cells among those made
faster) it read +5.1 ps of setup and +3.4 ps of hold. It then hung the ten
memories on the register tree, repaired one setup endpoint and 29 hold
endpoints (32 delay cells) and began its incremental route. The stage takes
about four hours, and it was stopped in that route so that the session's
work could land. Its database was not written, so the stage runs again from
``8_detail_route.odb``, whose stage hashes ``make eco-flow`` keeps.

Routed ECO stage
----------------

``8_1_eco`` then ran again from the kept ``8_detail_route.odb``, at 8
threads, and took 6,072 s with a peak of 48.9 GB. Its flavour swaps, the
memories' clock buffers, 2 resized and 42 added cells gave the same timing
as before (+5.1 ps of setup and +3.4 ps of hold before the route). The
route of the 84 changed nets stopped on a pin without access point, and
the retry took up 2,622 wires within 10 um of it. The second route ended
with 122 violations, stuck at that count from the fourth to the 64th
iteration (50 shorts, 44 end-of-line keep-outs, 23 metal spacings, five
more). Most lie between the leaves that now feed the memories' clock
buffers and their neighbours, or between clock trunks and the rails.
Extracted, the stage ended at:

.. code-block:: text

   eco: worst slack max 5.2
   worst slack min 2.0
   tns max 0.0

The wire restore stage (``8_1_restore``) then crashed with signal 11 in
OpenROAD's ``dbWireDecoder::getRule`` on ``delaynet_2_``, whose wire
uses the M3 rule of ``CTS_NDR_0``. A probe showed that ``getRule``, on a
block read beside the loaded one, also returns rules other than those that
the wire's data names: for ``mgmt_clk`` it gave ``CTS_NDR_1`` on paths
whose data names ``CTS_NDR_2``, the net's own rule. Where it went wrong
inside the tool was not traced.
Flow patch 90 reads each path's rule from the wire's data instead, and the
stage then put back the wires of 16 clock nets that the report names. It
kept the nine leaves whose pins changed when the memories' clock buffers
were added. The next stage's route checks the whole block.

Release 1.0's run 7 used the same stage with ``getRule``, so its restored
clock wires may carry a rule other than their own. The sign-off of
release 1.0 found no routing or DRC violation on them; this was not
looked at further.

Routed stages to the final block
--------------------------------

With patches 90 and 95 (``0305ffb``), ``make eco-flow`` at 8 threads went
on from ``8_1_eco`` to the GDS:

================= ========= =====================================================
Stage             Time (s)  Result
================= ========= =====================================================
8_1_eco           6,072     +5.2 ps setup, +2.0 ps hold, 122 route violations
8_1_restore       16 + 79   16 clock nets' wires put back, 9 leaves kept
8_2_eco (shift)   3,916     48 delay cells, 0 route violations, func hold +8.4 ps
8_3_swap          384       35 swaps kept, func setup +5.4 ps, hold +8.4 ps
8_4_fix           45        no clock pin on no net
9_final           269       tns 0, worst hold +8.4 ps
9_gds             19
================= ========= =====================================================

The shift ECO's route (96 changed nets) also cleared the violations that
``8_1_eco`` left: 266 after its first pass, 0 after the fifth. The final
block has 181,259 cells (LVT 89.0%, RVT 9.0%, SLVT 2.0%) and 33,747 um2 of
cells and memories, 65% of the core.

.. image:: images/final_eco2.png
   :width: 400

The picture shows the final block, exported from ``9_final.odb`` by
``flow/lib/export_def.tcl`` and ``flow/lib/picture.py``.

First sign-off of the final block
---------------------------------

``signoff run signoff/transport_switch_eco.toml --only timing,layout,decks
-j 8`` on the ECO tree took 4,386 s and ended in ``SIGNOFF FAIL`` on two
checks. Slack passed in both modes at SS, TT and FF (48 of 48 items, setup
+5.4 ps, hold +8.4 ps), as did placement, macros, grid, routing, power,
IR drop, DRC, LVS, parasitics, corners, SDC, exceptions and constrained.
The function, logic and project groups were not run.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1289 s
         fail slew/func/SS: 3 pins over; worst u_core_reset.u_stage1/D 0.3418 ns (at most 0.32),
              u_mgmt_reset.u_stage1/D 0.3376 ns (at most 0.32)
         (the same three pins in both modes at SS, TT and FF)
   FAIL  clocks       14 of 16 items passed, 4002 s
         fail slew/func/TT: 71.335 ps (at most 60), dp_tx_valid$_SDFFE_PP0P_/CLK; 1 of 25956 pins over
   figures: cell_area_um2=25376 wire_length_um=1.2469e+06 power_mw=100.95 setup_slack_ns=0.0054
            hold_slack_ns=0.008387

``dp_tx_valid``'s clock pin hangs on a level-4 tree buffer about 95 um
away (read on ``6_cts`` in the run above). It is the port register whose
latency lies farthest from the mean at SS, and its clock slew is the one
that fails. In the final netlist the first synchronizer register of
``u_core_reset`` takes its constant D input from the net of the output
port ``reg_rdata[29]``, which also carries a constant, so the port's load
and wire set that pin's slew. The other two pins were not traced. Both want a change on the routed block, and neither has been made.

Own checks on the final block
-----------------------------

``make own-checks FLOW_THREADS=8`` in the ECO tree: the scan shift passed
through all 16 chains (1,621 to 1,622 flops, 25,949 scan flops), the port
register spread passed (30.1, 25.4 and 25.4 ps at SS, TT and FF against
47.2, ``dp_tx_valid`` the farthest at SS), the SLVT share was 2.0%
(at most 35%), and the layer RC fit passed (total capacitance -1.09%,
every layer within 10%). The stage margins, judged both ways as design
review finding 54 asks, fail at every stage:

.. code-block:: text

   5_place, margin 35 ps, routed minus estimate +2.2 ps on average
   5_place, 89.6% routed at no less than the estimate less 35 ps
   FAIL stage_margin 5_place: 72.8% of 1000 endpoints routed within 35 ps of the estimate, at least 95%
   6_cts, margin 25 ps, routed minus estimate +40.1 ps on average
   6_cts, 99.9% routed at no less than the estimate less 25 ps
   FAIL stage_margin 6_cts: 35.9% of 1000 endpoints routed within 25 ps of the estimate, at least 95%
   7_global_route, margin 10 ps, routed minus estimate +6.9 ps on average
   7_global_route, 98.7% routed at no less than the estimate less 10 ps
   FAIL stage_margin 7_global_route: 63.1% of 1000 endpoints routed within 10 ps of the estimate, at least 95%

One way, as the check judged before, the shares are 89.6%, 99.9% and
98.7%. Both ways, the tree stage's estimate is pessimistic by 40 ps on
average, which agrees with the placement-parasitic clock latencies that
lay about 96 ps above the extracted ones (above). No margin has been
changed and no attempt to meet the share has been made yet, so the miss
stands with these figures.

What comes next
---------------

Mend the two failing sign-off items on the routed block as a scripted
stage (the clock pin of ``dp_tx_valid`` on a nearer leaf, and the drive of
the three reset synchronizer inputs), then the whole ``make eco-signoff``
with the function and logic groups and the views. The stage margins need
estimates that follow the routed block both ways, or they stay a listed
miss.
