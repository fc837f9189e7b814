Detailed route and sign-off of run 6
====================================

Run 6 (RTL of commit 944fc33, flow of f1a50ba through global route, 8
threads) was taken from its global route (see the global route record)
through detailed route, fill and GDS with the flow of commit e652750, and
then through the whole ``signoff run``. Its RTL is the freeze RTL.

Detailed route
--------------

The router ran on M2 to M7 with the stage's 64 iterations at most. It
started with no global-route overflow and with setup at SS 15.5 ps short on
one path after global-route repair.

=========== ========== ===============================
Iteration   Violations Note
=========== ========== ===============================
0           45,135     mostly M2 end-of-line keep-out
1           5,870
2           4,058
3           174
4           12
5 to 64     3, then 1
=========== ========== ===============================

One violation stayed to the end: M4 spacing at the die's west edge between
the ``core_clk`` pin and the neighbouring ``reg_addr[0]`` pin, which the
pin placer put one track apart while the clock net carries the tree's
double-spacing rule. The stage took 1 h 37 min (pin access 9 min, routing
1 h 22 min) and left 1.18 M um of wire and 1.82 M vias.

Memory
------

The router needs more memory than the machine's 48 GB at this size. Its
resident size grew from 5.7 GB after pin access to 46.4 GB at the end of
the first iteration, and the first attempt was ended by the kernel at 46.7 GB,
90% through that iteration. The second attempt ran with a 32 GB swap file
on the build disk. It used up to 47.5 GB of memory and 10.7 GB of swap.
While it swapped, in the second iteration, the eight threads were mostly
idle and that iteration took 27 minutes against 21 for the first. The ECO's
incremental route of a few thousand nets needs as much (47 GB and 8 GB of
swap), since it repeats pin access and an iteration over the whole block.

So you need a swap file of about 16 GB or more to route the block on a
48 GB machine (``swapon`` before ``make flow``). The figure follows the
cell count, about 0.34 MB a cell, which is one more reason for the size
reduction listed in the README.

Timing ECO
----------

The ECO stage read the routed block's SPEF (extracted in a session of its
own) and found setup at SS 4.3 ps short on 6 endpoints and hold at FF 8.1
ps short, with 1,325 endpoints inside the 10 ps hold margin, nearly all of
them scan inputs. Setup repair resized 5 cells, and hold repair added 1,196
delay cells (0.4% of the area) and met the margin. Its incremental route of
the 2,405 touched nets (with congestion allowed in global routing) went from
2,019 violations to 112 in two iterations and then stopped with DRT-1231: the
D pin of ``u_reg_port.request_wdata[16]``, whose net was not touched, had no
access point left. The stage was therefore taken out of the chain to fill,
and the final views were written from the detailed route. The stage now also
reroutes the nets of every cell within 2 um of a change, the remedy for that
stop, but that has not been run.

Final views and GDS
-------------------

Fill needed the fill cells of every flavour, since the filler placer keeps
each gap to one implant. The final block has 168,800 standard cells (LVT
89.8%, RVT 8.3%, SLVT 1.9%) with 32,220 um2 of cell and SRAM area, 62% of
the core. The flow's own report after extraction gives no setup miss and a
worst hold of -41.6 ps at FF, on SRAM write-data pins. Sign-off, which times
each corner alone, finds hold on those pins met, so the flow's figure comes
from its two corners in one session. The GDS was streamed with the SRAMs as
empty cells.

.. image:: images/final_run6.png

The picture shows cell outlines, M1 and M4 of the final block, north up.

Sign-off
--------

``signoff run signoff/transport_switch.toml -j 12 --record`` ran on the final
block in both modes at SS, TT and FF. Its report is summarized in the README,
and every miss has a row in ``signoff/pending``. The run was made from a
checkout without the locked limits beside it, so ``lock`` reads N/A there;
CI compares the lock.

The run took 87 minutes at 12 cores and ended in ``SIGNOFF FAIL``: 23
checks passed (among them equiv, gatesim, bench, coverage, mutants, lvs,
drc, routing with 0 violations, ir at 2.83%, power at 95.8 mW, sdc,
constrained, exceptions and crossings), and four failed.

================ ==========================================================
Check            Miss
================ ==========================================================
electrical       slew on 3,375 pins, worst 27.3 ns at SS, the clock gates'
                 SE pins on ``scan_en``; capacitance of one inverter in
                 shift, 401 fF against 46.1, the reset bypass to 292 gate
                 enables
slack            setup -7.7 ps at SS in func on one endpoint
                 (``tunnel_rx_data[21]`` to ``rx_q_same``); hold -6.5 ps at
                 SS and -4.1 ps at FF on one endpoint (``scan_in[15]`` to
                 chain 15's first flop) in both modes
clocks           clock slew 133.6 ps at TT against 60 on 938 of 25,039
                 clock pins
rtl              5 outputs and 2,537 registers differ from the RTL over
                 random runs, 530 RTL registers unmatched; not yet analysed
================ ==========================================================

The routing check passed although the router left one violation, since it
holds nets with a non-default rule to the LEF's spacing.

Own checks on the final block
-----------------------------

``make own-checks`` ran on the same final block.

============================== =================================================== =======
Check                          Figure                                              Verdict
============================== =================================================== =======
Scan shift                     16 chains of 1,564 and 1,565 flops, 25,034 of 25,034 pass
                               scan flops, every bit out after its chain length
Port register clock spread     core_clk 44.9 ps at SS and 27.6 ps at FF from the    pass
                               mean of 387.8 and 250.3 ps, bound 47.2 ps; mgmt_clk
                               7.8 and 4.4 ps from 93.8 and 54.5 ps
SLVT share                     1.9% of 168,800 cells, at most 35%                  pass
Net capacitance, estimate      -0.04% (524,233 fF against 524,465 fF), limit 5%    pass
against OpenRCX
Layer capacitance M2 to M7     +5.75, +0.72, +4.15, -0.67, +1.04 and -6.29%,       pass
                               limit 10%
Stage margins                  100% of the 1,000 worst endpoints within the margin pass
                               at placement (60 ps), clock tree (40) and global
                               route (25), at least 95%
============================== =================================================== =======

Next run
--------

The misses call for these changes, none of which is in the flow of this run:

- Put the clock gates' SE pins, copies included, on the scan enable tree,
  and repair the reset bypass net's drive with the test ports free, so that
  nets that both modes hold constant are still sized.
- Compute the same-HopID flag a cycle later from the registered beat, a
  change of RTL for which the setup miss is the reason.
- Run the timing ECO again with the neighbours' nets rerouted.
- Keep two free tracks beside the clock pins, where the router left its one
  violation.
- Reduce the router's memory, or the cell count (see Memory).
