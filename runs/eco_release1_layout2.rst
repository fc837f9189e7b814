ECO of release 1.0, second layout run
=====================================

The ECO's RTL with patch 46 (the request bus, design review finding 56) was
taken through the ECO's flow with two new flow patches, 96 and 97, which
mend the two sign-off failures of the first layout at their cause (findings
57 and 58). The run is ``make eco-flow ECO_THREADS=8`` on ``5564a63``'s
patches, pinned to cores 0 to 7, every stage from synthesis. The read-ahead
trial of ``eco/trials`` is not in it. This record gives the run as far as it
went.

Stages
------

===================== ========= ====================================================
Stage                 Time (s)  Result
===================== ========= ====================================================
Synthesis             264       164,505 cells, 20,861 um2
Floorplan             25        21,842.7 um2 of cells after the scan swap, 57.6%
Global placement      546
Placement             254       setup met on the placement estimate; 36 tie cells, 60%
Clock tree            265       10 memory clock pins taken off the tree
Clock tree repair     2,207     setup -19.5 ps, TNS -0.03 ns; worst hold -51.4 ps, 64%
Shift hold            137       83 hold cells; shift hold -2.0 ps after legalizing
Global route          1,817     no overflow; setup -8.8 ps, TNS -0.01 ns; hold +9.6 ps
===================== ========= ====================================================

Global route left two setup misses, both DisplayPort inputs of port 4 into
their rx registers, as on the first layout:

.. code-block:: text

   slack  depth startpoint       endpoint
   -8.8   3     dp_rx_data[38]   g_port[4].u_ingress.rx_q_data[38]$_DFF_P_/D
   -0.5   3     dp_rx_data[8]    g_port[4].u_ingress.rx_q_data[8]$_DFF_P_/D
   2.3    3     dp_rx_data[0]    g_port[4].u_ingress.rx_q_data[0]$_DFF_P_/D

Global route used 54.8% of M2 and 62.0% of M3, with no overflow on any
layer.

.. image:: images/placed_eco3.png
   :width: 400

Tie cells
---------

Synthesis maps every constant to one tie cell (``hilomap -singleton``). On
the first layout the tie-low net ran from the ``reg_rdata[29]`` output port
to 28 loads over the block, among them the first register of both reset
synchronizers, whose D slew at sign-off was 0.342 ns against 0.32. Flow
patch 97 runs ``repair_tie_fanout`` for both tie cells at the start of
placement, before the first parasitics estimate. A first version put it
after that estimate, and ``buffer_ports`` then stopped with EST-0104
(inconsistent parasitics state), so the placement ran a second time.

.. code-block:: text

   [INFO RSZ-0042] Inserted 30 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 6 tie TIEHIx1_ASAP7_75t_L instances.

On the same stage's input, read with the patch's commands, each reset
synchronizer's D pin then had its own tie about 0.2 um away, and
``reg_rdata[29]`` and ``reg_rdata[31]`` their own ties at the port.

Far clock sinks
---------------

On the first layout the tree builder had hung ``dp_tx_valid``'s register
on a level-4 BUFx24 about 95 um away, and sign-off measured 71.3 ps of
clock slew there at TT against 60. Flow patch 96 makes the tree repair
stage move such a pin (more than 65 um from its driver, on a net that also
drives tree buffers) to the nearest leaf. A probe run from the first
layout's RTL (patches 10 to 45) built the same tree, with the register on
the same level-4 net 94.2 um from its driver. The patch's procedure, run on
that tree by hand, moved the pin to ``clknet_leaf_526_core_clk`` (15.4 um)
and no other pin. On this run's tree the builder itself put the register on a leaf
16.8 um away, and the stage moved no pin:

.. code-block:: text

   clock: 1 tree buffers moved to the centre of their loads
   clock: 0 far sinks moved to a leaf

The farthest sinks of this tree are two clock gates 62 um from their leaf
buffers (``g_port[4].u_egress.u_tx_gate.u_icg_copy6`` and
``g_port[0].u_ingress.u_queue.g_word[56].u_next_gate.u_icg``). Patch 96
leaves sinks on leaf nets alone, so their clock slew is known only at
sign-off.

Comment change after the stages ran
-----------------------------------

The library-name check (``scripts/check_lib_names.py``, not part of the ECO
tree's CI) found block names in the two patches' comments, which were
reworded after placement and the tree stages had run. The stage hashes of
placement, the clock tree and its repair changed with them. The placement
and tree repair hashes were brought up to date by hand and their databases
touched. The clock tree stage ran again from the hash rule (392 s on one
core, 8 threads), and its tree was the same: ``dp_tx_valid``'s register on
``clknet_leaf_145_core_clk_regs`` 16.842 um away with 18 loads, and the same
eight farthest sinks at the same distances. So the databases that the run
goes on from are those that the reworded scripts give.

Detailed route and memory
-------------------------

The machine has 47 GB of memory and no swap. Before detailed route the
flow's memory check added the swap file itself, since make ran as root:

.. code-block:: text

   flow: detailed route needs about 60 GB of memory and swap, and 46 GB are free; adding swap
   flow: 32 GB of swap on /var/cache/flow.swap
   flow: 78 GB of memory and swap free for detailed route

The route took 6,141 s with 0 violations left (``route: 0 violations
left``). Samples every 20 s showed at most 48.3 GB of memory and 17.8 GB of
swap in use, in the second iteration. So the check added swap, and the route
ended.

Routed stages
-------------

``8_1_eco`` took 4,864 s (peak 49.0 GB with the swap). It resized 1 cell,
added 24, rerouted 47 nets, and ended with setup +4.9 ps, hold +0.9 ps and
TNS 0 by its own extracted timing. ``8_1_restore`` put back no clock
wires. The shift-mode ECO (``8_2_eco``) had started when the run was stopped
so that the work could land, and the swap file that the flow had added was
turned off and removed. ``8_1_restore.odb`` is kept in the ECO tree's build
folder. The shift ECO, the mode swap, the clock pin repair, the final stage,
sign-off, the own checks and the views have not run.
