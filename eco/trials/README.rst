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

``49-buffer-one-beat-rtl.patch`` contains patch 48 and shortens the loops
that pace one-beat packets from the buffer, in ``packet_queue.sv``,
``port_ingress.sv``, ``port_egress.sv`` and ``transport_switch.sv``. You apply
it instead of patches 47 and 48. It does not meet the bound of 2 cycles.

Traced on ``backtoback`` with patch 48, the ingress has two loops of 4
cycles, not one. Besides the request loop in the table above, the queue takes
a next packet only every fourth cycle. A packet taken in cycle 0 restarts the
scout, which finds the end of a one-word packet in cycle 1, and the candidate
that has seen this result is taken in cycle 4.

The patch cuts each loop to 3 cycles. The scout looks up the first word of a
packet in the cycle in which the packet is taken, so a one-word packet stops
it at once. In the egress, a buffered request goes straight into the second
request stage when the first stage holds nothing of its ingress. Its credit
check is then made in the cycle in which the request is on the bus, from
fields that the ingress drives from its request registers (``req_held``,
``req_held_hop``, ``req_held_need`` and ``req_held_priority``), because the
bus itself settles only after the cut-through decision. A buffered request
that meets a cut-through request of its ingress in the first stage passes
both stages as before. The check still serves one request of each ingress a
cycle and still sees the charges of the grants of that cycle and the one
before it. Arbitration still works on registered inputs, and cut-through
requests still pass both stages, so the latency stays at 7 cycles. An
ingress still has one buffered request at a time, so the weighted round
robin, the withdrawal and the cancel work as before. A grant, a withdrawal
or the effect of a cancel now reaches the ingress one cycle sooner after its
request. A grant can still arrive in the cycle after a cancel is on the bus,
as it could before.

The loop that is left, as traced on ``backtoback`` (lane_down1 to the lane_up
egress), is:

===== ======================================================================
Cycle Step
===== ======================================================================
0     request on the bus and checked at the egress, next packet taken
1     arbitration and grant, next packet's first word read
2     grant seen, beat sent, next request registered from the SRAM output
3     next request on the bus (cycle 0 again)
===== ======================================================================

Writes to the buffer take the SRAM first. In ``backtoback`` the writer takes
about every other cycle, and a write in the cycle of the first-word read
moves that read, and the request behind it, by a cycle or more. The mean is
3.40 cycles. The bound of 2 needs two next packets and two requests of an
ingress in flight, with the egress checking the second request against the
charge of the first, which the patch does not do.

The patch adds no flop to patch 48, so it has 524 a port and 2,620 over the
five ports, counted from the RTL and not synthesized. It adds 18 wires from
each ingress to the five egresses.

================================== ===================== ===================
RTL                                17-beat packets       one-beat packets
================================== ===================== ===================
ECO patches and patch 48           18.00                 4.00
ECO patches and patch 49           18.00                 3.40
bound                              18                    2
================================== ===================== ===================

The figures come from the bench of an ECO tree with this patch in place of
patch 48. It was built with the Verilator command that ``signoff run
signoff/transport_switch_eco.toml --only design,bench`` uses for its bench
(``build.log.cmd`` in its output), compiled with ``make -C obj -f Vbench.mk
-j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0`` to save build time, and run once for each
of sign-off's runs with that run's plusargs, for example ``obj/bench
+verilator+seed+1 +test=backtoback +period_ns=0.9434``. ``random`` ran with
``+seed=1`` to ``+seed=9``. For ``PATHS`` 64 the top's default was set to 64
and the bench built again.

============================== ========================= =========================
Run                            ``PATHS`` 32              ``PATHS`` 64
============================== ========================= =========================
``backtoback``                 fails, one-beat 3.40      fails, one-beat 3.40
``contention``                 passes                    passes
``credits``                    passes                    passes
``errors`` with long drops     passes                    passes
``latency``                    passes, 7 cycles          passes, 7 cycles
``registers``                  passes                    passes
``reset_both``                 passes                    passes
``reset_core``                 passes                    passes
``reset_mgmt``                 passes                    passes
``stalls``                     passes                    passes
``workload``                   passes, 17.00 cycles      passes, 17.00 cycles
``random``, seeds 1 to 9       passes                    passes
============================== ========================= =========================

``backtoback`` fails only on the one-beat bound, which is its last check.
Run again with ``+keep_going`` at both values of ``PATHS``, it gives 18.00
cycles for 17-beat packets and 3.40 for one-beat packets on all five
ingresses, and no other failure.

The sign-off command itself, coverage, mutants, gate-level runs, the
pipeline model and the flow were not run with the patch. The credit check
now starts at the ingress's request registers across the block rather than
at the egress's first stage, and the scout's lookup in the cycle of the take
lengthens a path from the candidate register, so the timing of both is not
known.
