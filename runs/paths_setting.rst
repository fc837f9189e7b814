PATHS setting
=============

``PATHS`` was planned at 48 and is the parameter that sizes the per-path
state. The first synthesis of the full RTL gave three times the planned
50,000 cells, so it was set to 32, the lowest value accepted, which comes
nearest to the plan. Counts are from the flow's synthesis (Yosys, ASAP7 LVT
at SS, flops mapped to ``DFFHQNx1``), read from its cell report.

===== ========= ================ ======= =========== ============
PATHS Cells     Without ABC bufs Flops   Clock gates Area (um2)
===== ========= ================ ======= =========== ============
48    178,277   162,654          28,039  2,265       22,196
32    142,020   130,528          23,719  1,785       17,801
===== ========= ================ ======= =========== ============

The 48 row is from the first RTL, and the 32 row from the RTL of the commit
that set it. Each path costs about 270 flops and 2,300 cells over the five
ports. About 19,000 flops don't depend on ``PATHS``: the seven 128-bit
delay and rx stages of each port (4,480), the queue's next-word pointers
and word flags (2,560), the egress credit counters and the skid registers.
``DFFHQNx1`` and its scan twin have only an inverted output, so about
21,000 inverters follow the flops.

At 32 the block is still 2.6 times the planned cell count, with about twice
the planned cell area (17,800 um2 against 10,500). ``PATHS`` alone can't
bring it to plan, and no function was cut or padded to do so. The lever is
the RTL's register count: per-path attributes that duplicate the path table,
per-word state held in flops, and the read multiplexers over them. At 32 the
netlist stays within the sign-off size bar (1.5 times the 100,000-cell
ceiling of the limits, buffers aside).
