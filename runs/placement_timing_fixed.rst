Placement after the timing fixes
================================

Run 4 took the RTL of commit 27c834b, which shortened the paths that run 3
had found, through synthesis, floorplan, power grid, global placement with
scan stitching, and detailed placement with repair, on 8 threads. Setup at
SS closes at placement, with the scan flops, clock gates, 5% OCV (10% on the
SRAMs) and 30 ps of uncertainty in, and ideal clocks.

From the flow's logs and reports:

::

   floorplan: cells 20721.8 um2, macros 8219.4 um2, core 227.88 x 226.80 um, utilization 56.0%
   [INFO RSZ-0038] Inserted 7354 buffers in 3849 nets.
   Design area 31579 um^2 61% utilization.
   flavour L   153988 cells  94.0%
   flavour R     7088 cells   4.3%
   flavour SL    2664 cells   1.6%
   place: tns max 0.0

======================= ============ ============
Figure                  Run 3        Run 4
======================= ============ ============
Synthesized cells       142,020      158,896
Worst setup slack (ps)  -3,275       +17.6
Total negative slack    -2,464 ns    0
Placed utilization      63%          61%
======================= ============ ============

The worst remaining paths are the egress credit check into the pool choice
(``use_shared_q``, 21 cells, +18.9 ps) and the egress counters (16 cells,
+19 ps). The synthesized netlist grew by 16,900 cells, mostly from the
parallel credit check for each possible winner in the egress.

Not checked in this run: hold, clock tree, global route overflow and
routing. Commit 2d23154, which came after this run, changed two RTL files
(an error-counter pulse and a passed-over flag) and has been placed only
through global placement in CI.
