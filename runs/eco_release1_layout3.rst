ECO of release 1.0, third layout run
====================================

The second layout run's databases did not survive on the machine, so the
ECO's RTL with patches 10 to 46 was laid out again from synthesis. The run is
``make eco-flow ECO_THREADS=8``, pinned to cores 0 to 7, with flow patches 70
to 98. Flow patch 98 (design review finding 59) was made during this run,
after its first clock tree stage, and the stages from the clock tree on ran
again with it. The read-ahead trials of ``eco/trials`` are not in it.

This machine has 15 cores of an Intel Xeon at 2.0 GHz. Every stage took
1.7 to 2.3 times as long as in the second run, with the same results where
the inputs were the same.

Stages
------

===================== ========= ==========================================================
Stage                 Time (s)  Result
===================== ========= ==========================================================
Synthesis             459       21,842.7 um2 of cells after the scan swap, as before
Floorplan             61        57.6%
Global placement      1,116
Placement             540       setup met on the placement estimate, 60%
Clock tree            653       10 memory clock pins taken off the tree
Clock tree repair     4,983     2 far sinks moved; setup -27.5 ps, TNS -0.03 ns; hold -51.4 ps, 64%
Shift hold            222       shift hold -2.0 ps after legalizing
Global route          3,435     no overflow; setup -1.3 ps on one endpoint; hold +6.7 ps, 65%
===================== ========= ==========================================================

Global route left one setup miss, the ready input of the DisplayPort
egress into its valid register, and used 54.8% of M2 and 62.0% of M3:

.. code-block:: text

   slack  depth startpoint       endpoint
   -1.3   5     dp_tx_ready      dp_tx_valid$_SDFFE_PP0P_/D
   5.2    3     dp_rx_data[6]    g_port[4].u_ingress.rx_q_data[6]$_DFF_P_/D
   8.3    3     dp_rx_data[80]   g_port[4].u_ingress.rx_q_data[80]$_DFF_P_/D

.. image:: images/global_route_eco4.png
   :width: 400

The picture shows the block after global route, exported from
``7_global_route.odb`` by ``flow/lib/export_def.tcl`` and
``flow/lib/picture.py``.

Far clock sinks on leaves
-------------------------

A probe of the clock slew at every clock pin at TT, on the clock tree
stage's database with placement parasitics, found two clock gates far above
the rest:

.. code-block:: text

   59.6 ps  g_port[4].u_egress.u_tx_gate.u_icg_copy6/CLK
   59.4 ps  g_port[0].u_ingress.u_queue.g_word[56].u_next_gate.u_icg/CLK
   46.3 ps  u_reg_port.access_check$_SDFF_PP0_/CLK (the next pin)

Each hung 62 um from its leaf buffer, with another leaf's buffer 1.0 and
1.9 um away. Of the other 7,769 sinks on leaves, none lay more than 40 um
from its buffer. Flow patch 96 had left them alone: it counts every buffer
on a net as a tree buffer, and the tree builder's 607 dummy loads
(``clkload*``, with open outputs) made each leaf that carries one look like
an upper-level net, judged at 65 um. Flow patch 98 counts only buffers that
drive a net, and moves a sink that lies more than 45 um from its leaf buffer
to the nearest leaf of its tree. The tree repair stage, run again with it,
moved both gates:

.. code-block:: text

   clock: g_port\[0\].u_ingress.u_queue.g_word\[56\].u_next_gate.u_icg/CLK moved from clknet_leaf_168_core_clk (61.9 um) to leaf clknet_leaf_169_core_clk (1.9 um)
   clock: g_port\[4\].u_egress.u_tx_gate.u_icg_copy6/CLK moved from clknet_leaf_530_core_clk (62.1 um) to leaf clknet_leaf_526_core_clk (1.0 um)
   clock: 2 far sinks moved to a leaf

On the repaired tree the same probe reads up to 172 ps at the memories'
clock pins and 110.6 ps at ``dp_tx_valid``'s register, whose leaf also
carries port 4's two memory clock pins, the farther 54 um away. The routed
ECO stage buffers each memory clock pin beside the pin, as on the earlier
layouts. With those ten buffers added in the probe, the worst clock pin
read 45.0 ps and neither gate nor ``dp_tx_valid`` was among the first 25.
These are placement estimates, not sign-off figures.

Detailed route
--------------

Detailed route started at 8 threads, and the flow added its 32 GB swap file
itself before it. Pin access took about 20 minutes. The first iteration
ended with 46,397 violations (46,596 on run 7), and the second iteration
had reached 90% with 14,006 when the run was stopped so that the work could
land, with 46 GB of memory and 15 GB of swap in use. A bench run of a rate
trial shared the machine's other cores and memory during the route. The
routed ECO stages, the final stage, the GDS, sign-off, the own checks and
the views have not run on this layout.
