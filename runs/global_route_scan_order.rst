Global route and the scan order
===============================

Run 5 (RTL of commit d72fec9, flow of 1e34759, 8 threads) reached global
route after the clock tree (see the clock tree record) with setup at SS of
-14.4 ps and hold of +3.2 ps in func and +9.7 ps in shift. Global route
did not converge, so it was stopped before detailed routing.

What the router reported
------------------------

The stage's own run spent 30 minutes in the router's overflow iterations and
had reached the seventh of fifty, each slower than the last, when it was
stopped. Two side runs from the same tree database, one with the flow's layer
adjustments and one with lower ones (0.3 on M2 and M3, 0.2 on M4 and M5, 0.1
above), both needed a second round of iterations after ten and were stopped
too. A third side run routed once with no overflow iterations, to give the
demand on each layer:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              737354        385615           52.30%             1 /  2 / 63
   M3             1076367       1903140          176.81%             0 / 45 / 980101
   M4             1082419        455474           42.08%             3 /  1 / 148
   M5             1126476       1103562           97.97%             0 / 13 / 177344
   M6              997594        162659           16.31%             2 /  1 / 34
   M7             1010268        844573           83.60%             0 / 13 / 75585
   Total          6030478       4855023           80.51%             6 / 75 / 1233275

The vertical layers carried four times the demand of the horizontal ones.
Summed over every signal net of the tree database, the bounding boxes were
2.13 M um tall and 0.45 M um wide, and 1.50 M um of the height came from nets
more than 50 um tall. Those were almost all scan flop outputs with three to
six loads, 60 to 120 um tall and about 1 um wide, and the buffers that
placement's repair had put on them. The vertical overflow covered the whole
core outside the memories (overflow by 19 um square, first 10,000 markers of
the report, north at the top):

::

       0     0     0     0     0     0     0     0     0     0     0     0
       0     2    38   167    81     6    62   463   221    50    18     0
       0    18   242  1151   473    31   678  1225   946   270    72     0
       0    99   735  1750  1757   647  1332  2156  1869  1002   739   205
       0   159  1284  2428  2492  1388  1686  2628  1745  1654   807   258
       3   319  1208  2340  3145  1375  2599  3963  1930  1793   993   575
      54   602  1511  2149  3080  1802  2447  4323  2257  1930   424   251
      12   534   966  2078  2545  1829  2223  3200  2381  1720   480   732
       0   118   943  2278  2345  1603  2420  3746  2089  1267   414   679
       0     9   597  1799  1151  1007  1424  2890  1478    27    16   252
       0     1   139   704   646   511   726  1860   391     1     0    17
       0     0     0    10     2     0     2   130     3     0     0     0

Cause and fix
-------------

The scan stitch orders flops along a serpentine of 16 horizontal bands, one
band a chain. It sorted by band first and by position along the band last,
and Tcl's sort is stable, so the flops came out ordered by position alone.
Every scan connection then jumped between bands, and global placement, which
sees the scan wires, pulled connected flops into tall columns. The scan
enable groups used the same sort. Commit f1a50ba sorts by position first and
by band last, so each chain runs along its own band.

Run 6 takes the fix, with the RTL of main at that commit, from synthesis on.

Run 6
-----

Run 6 (commit f1a50ba, 8 threads) ran from synthesis to global route. Its
RTL has the bench fixes of c6adc99 and the drop-credit fix of 944fc33.

======================================== ============= =============
Figure                                   Run 5         Run 6
======================================== ============= =============
Synthesized cells (without buffers)      149,623       144,630
Net bounding boxes, height (M um)        2.13 (tree)   0.51 (global)
Net bounding boxes, width (M um)         0.45 (tree)   0.41 (global)
Placed setup at SS, worst / total        0.0 / 0       0.0 / 0
Placed cell area (um2, SRAM aside)       23,631        22,069
Tree setup at SS, worst / total          -14.4 / -0.01 0.0 / 0
Tree hold at FF, func / shift (ps)       +3.2 / +9.7   -20.1 / +9.8
One routing pass, total overflow         1,233,275     147
One routing pass, M3 / M5 / M7 usage     177 / 98 / 84 % 56 / 37 / 5 %
======================================== ============= =============

The single routing pass of run 6 was taken on its placed database, before
the tree, and that of run 5 on its tree database. The func hold figure of
run 6 is the tree stage's own, before the shift session repaired the scan
inputs, and its worst endpoints are scan inputs (``SI``).

Run 6's global route converged with no overflow on any layer and 1.50 M um of
wire, so the scan order was the cause of run 5's overflow:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              737388        386410           52.40%             0 /  0 /  0
   M3             1084011        642608           59.28%             0 /  0 /  0
   M4             1088807        426910           39.21%             0 /  0 /  0
   M5             1133634        392215           34.60%             0 /  0 /  0
   M6              999726        116752           11.68%             0 /  0 /  0
   M7             1017240         62534            6.15%             0 /  0 /  0
   [INFO RSZ-0099] Repairing 468 out of 2343 (20.00%) violating endpoints...
          0* | ... |  -57.515 |   -17084.4 |    -5650.7 |   2343 | g_port\[2\].u_egress.g_request\[0\].covered_q$_SDFF_PP0_/D

Setup on the global-route estimate was -57.5 ps before the stage's repair
(TNS -5.65 ns), against 0.0 ps at the tree. After the repair (1,312 cells
resized, 70 buffers, then 1,337 hold buffers) one endpoint is left:

::

   grt: tns max -15.5
   worst slack min 8.3
   slack      depth  startpoint                  endpoint
   -15.5      5      tunnel_rx_data[20]          g_port[3].u_ingress.rx_q_same$_DFF_P_/D
   1.4        3      tunnel_rx_valid             g_port[3].u_ingress.u_rx_gate.u_icg_copy3/ENA

The failing path runs from a tunnel rx pin, with its 470 ps input budget,
through the comparison of the arriving HopID with the previous beat's
(the same-HopID flag that c6adc99 added at the rx register). The flag can
be computed a cycle later from the registered beat, which is the RTL change
this path calls for. Hold is +8.3 ps at FF in func, and the cells grew to
24,001 um2 (62%) with 1.9% SLVT.

.. image:: images/cts_run6.png
   :width: 400

Not run in run 6: detailed routing, fill, GDS, extraction, the full sign-off
run, the layer RC fit, the stage margins and sign-off's IR drop.
