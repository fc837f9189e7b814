ECO of release 1.0, first layout run
====================================

The ECO's RTL (patches 10 to 40, with the bench and model patches) was taken
through the released flow, unchanged, inside the released floorplan:
``make eco-flow`` at 8 threads, from an empty flow folder of the ECO tree
at ``a4e21f4``. The run stopped before detailed route on the flow's memory
check, since the machine had no swap, and detailed route was not started
because global route left setup short by 41 ps. This record gives what the
run decided.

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
register. The register's clock arrives 33.5 ps before the tree's mean
latency, from which the input's budget counts, so the path has that much
less time. The next are the egress credit check of patch 10 (``a_valid`` to
``use_shared_q`` and ``covered_q``), the ingress's next-HopID register, and
the scout of patch 40. Run 7 met setup at this stage.

What comes next
---------------

Detailed route needs setup nearly met at global route, so the flow must
first close these paths.
