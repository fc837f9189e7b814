ECO trials
==========

Patches here are not applied by ``make eco-tree`` and are in no layout. They
apply by hand in an ECO tree built with every patch of ``eco/patches``
(``patch -p1`` in the tree).

``47-buffer-read-ahead-rtl.patch`` reads ahead of the read stream of each
ingress's packet queue, in ``packet_queue.sv`` alone. The next packet's first
word is read once, for its request, and kept in a 256-bit register, and a
second 256-bit register holds the stream's word, so that the stream can keep
a whole word ahead while the SRAM output holds the next one. A first-word
read that has waited 5 cycles is forced in the second beat of a word, and
only when the next cycle has no write, which costs the packet exactly one
cycle. The patch adds 520 flops a port, 2,600 over the five ports (counted
from the RTL, not synthesized).

``signoff run --only design,bench`` on an ECO tree with every patch and this
one gave 17-beat packets from the buffer 18.00 cycles apart (bound 18),
latency 7 cycles and 17.00 cycles for cut-through packets. Every bench run
passes except the one-beat part of ``backtoback``. The same run with
``PATHS`` 64 set in the top's default gave the same figures. ``random``
passed with seeds 1 to 9 on a build before the patch's last two edits (a
comment and an unused signal).

The pipeline model does not follow the patch, since it has none of the new
registers, and coverage, mutants and the flow were not run with it.
One-beat packets still take 7 cycles each against 2. Meeting that needs two
or three packets of an ingress in flight, each with its first word in a
register, and a candidate every two cycles on one path (Specification, ECO
of release 1.0).

``48-buffer-rate-rtl.patch`` contains the read-ahead of patch 47 and lets a
path's one-beat packets overlap in the request loop, in ``packet_queue.sv``
and ``port_ingress.sv``. You apply it instead of patch 47, not on top of it.
Patch 47's paragraphs above still describe patch 47 alone.

On the ECO's RTL and with patch 47, one-beat packets from the buffer leave 7
cycles apart because each of them passes the whole loop alone. While the read
stream holds a packet for its grant, the queue's next slot holds that same
packet, so the next packet can be taken only when the stream has sent it. The
loop, as traced on ``backtoback`` (lane_down1 to the lane_up egress), is:

===== ======================================================================
Cycle Step
===== ======================================================================
0     stream idle, candidate taken as the next packet
1     first word read from the SRAM
2     stream holds the word, request fields registered from the SRAM output
3     buffered request on the request bus
4     egress first request stage
5     credit check registered, arbitration and grant
6     grant seen by the ingress, the beat is sent and the stream goes idle
7     next candidate taken (cycle 0 again)
===== ======================================================================

With the patch, a stream whose request is on the egress waits for its grant
in the carrying state, and the next slot is freed in that cycle. The packet
after it is taken at once, its first word is read while the grant is on its
way, and its request goes on the bus in the cycle after the grant arrives.
The scout reports a one-word packet from the lookup that finds its end, one
cycle earlier than before. An ingress still has one buffered request at a
time, so the loop left is the request bus, the two egress stages and the
grant, 4 cycles. A withdrawal or a cancel of the waiting packet puts it back
with the next packet, and the waiting packet's path is passed over as a
withdrawn next packet's path is. No candidate is taken in the two cycles
after the stream moves to another path, because the candidate does not yet
offer the path that the stream left.

The patch adds 4 flops a port to patch 47's 520 (the stream's wait flag and
the egress of the request that waits), 524 a port and 2,620 over the five
ports, counted from the RTL and not synthesized.

================================== ===================== ===================
RTL                                17-beat packets       one-beat packets
================================== ===================== ===================
ECO patches                        19.57 (recorded)      7.00 (recorded)
ECO patches and patch 47           18.00                 7.00
ECO patches and patch 48           18.00                 4.00
bound                              18                    2
================================== ===================== ===================

The figures are ``FIGURE buffered_packet_cycles`` and ``FIGURE
buffered_one_beat_cycles`` of ``backtoback``, the same on all five ingresses.
The first row is the one recorded in the Specification (ECO of release 1.0)
and was not run again. The other two come from ``signoff run
signoff/transport_switch_eco.toml --only design,bench`` in an ECO tree with
the trial patch applied. With patch 48, every run passes except
``backtoback``, which still fails on the one-beat bound (4.00 against 2).
Latency stays at 7 cycles and cut-through packets at 17.00 cycles. ``random``
passed with seeds 1 to 9, run with the binary that sign-off built. The same
runs with ``PATHS`` 64 set in the top's default gave the same results.

The pipeline model does not follow the patch, and coverage, mutants and the
flow were not run with it. The one-beat bound of 2 still needs two or three
requests of an ingress at one egress and a next packet taken every two
cycles. A scratch version that kept a second buffered request of an ingress
in the egress's first stage reached 3.00 cycles, but it broke the egress's
weighted round robin in ``contention`` and sent wrong packets in ``random``,
so it is not part of the patch.
