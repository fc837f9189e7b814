Clock tree
==========

Run 5 took the RTL of commit d72fec9 (the same RTL as 2d23154) through the
whole flow on 8 threads. The first three attempts at the clock tree stage
were stopped, and each one changed the clock file or the tree scripts. The
figures below come from the logs of the stage, with estimated placement
parasitics and propagated clocks at SS.

Stock tree under every gate
---------------------------

The tree builder treated each of the 1,780 clock gates as a root of its own
and built a tree below it, so the gates were clocked about 230 ps before the
flops that drive their enables. It then delayed the ungated flops with ten
buffers in series to match the gated ones. The first attempt also hung the
memories on the clock port net, because the search for a register leaf
stopped at an SLVT buffer that the tree builder's long-wire repair had put
on the root.

::

   Clock core_clk
    2062.0 source latency g_port[4].u_path_table.u_sram.u_ram/clk ^
    -795.6 target latency g_port[4].u_ingress.u_d3_gate.u_icg/CLK ^
   ...
    0* | ... | -1050.391 | ... | 6975 | g_port\[4\].u_ingress.drop_return_words\[2\]$_SDFF_PP0_/D

With the memories on the nearest register leaf, 6,253 endpoints still
failed, the worst by 174 ps at a gate's enable.

Gates split to drive their own groups
-------------------------------------

Clock gates with more than 32 loads are now split over copies of the gate
(388 copies over 1,780 gates), each group is driven straight from its gate,
and each gate is sized by its load (ICGx2, ICGx3 or ICGx5). The tree is
built from the two clock ports only, with the gates and ungated flops as its
sinks. The memories hang on the nearest register leaf, and every buffer on
the clock roots is swapped to LVT.

=============================== ============== ==============
Figure                          Tree per gate  Gates split
=============================== ============== ==============
Worst setup slack before repair -174 ps        -131 ps
Violating endpoints             6,253          4,517
Worst setup slack after repair  not reached    -14.4 ps
Worst hold slack, func          not reached    +3.2 ps
Worst hold slack, shift         not reached    +9.7 ps
=============================== ============== ==============

The worst path after the split runs from the ingress request flops through
the egress arbiter to the gate of the tx register (20 cells, 887 ps). The
gate itself is clocked 108 ps before the flop that launches the path, and
its setup time is 63 ps.

The memories remain the latest sinks (441 ps mean against 403 ps for the
flops at SS), because the nearest register leaf lies 13 to 80 um from each
memory's clock pin. The distance was measured from the memory's origin
rather than its clock pin, which the next run corrects.

.. image:: images/cts_run5.png
   :width: 400
