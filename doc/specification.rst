Portsoy-RTR transport switch
============================

The transport switch connects the five adapters of the Portsoy-RTR USB4 dock
router: the upstream and two downstream USB4 lane adapters, the PCIe/USB3
tunnel adapter and the DisplayPort adapter. It is one flat block,
``transport_switch``, on ASAP7, clocked at 1.06 GHz (943 ps) at the slow
corner (SS, 0.63 V, 100 C). Each port has its own ingress, path table,
packet queue with a 2 KB packet buffer, and egress, and the five meet in a
5x5, 128-bit crossbar. What is seen at the pins and registers is specified
in the Interface document. This page describes how the block is built.

Units
-----

=================== ====== ====================================================================
Unit                Copies Content
=================== ====== ====================================================================
``port_ingress``    5      rx register, elastic stage, HEC, HopID and length checks, lookup
                           register, delay line, framing, source selection and request stream,
                           credit return to the partner
``path_table``      5      ``sram_64x28`` and the per-path enable flops; lookups first
``packet_queue``    5      ``sram_64x256`` packet buffer, word assembly, free list, per-path
                           linked-list queues, buffered candidate selection, one read stream
``port_egress``     5      credit counters, request registers, credit check, one-cycle arbiter
                           and lock, HopID and HEC rewrite, tx and skid registers
``crossbar``        1      five 5:1 multiplexers of 128 data bits and flags, selected by each
                           egress's lock
``reg_port``        1      register-port handshake on ``mgmt_clk`` and its crossing into the core
``switch_config``   1      register map, path-table access, pools, counters
``sram_64x256``     5      wrapper of ``fakeram7_64x256``
``sram_64x28``      5      wrapper of ``fakeram7_64x28``
``clock_gate``      many   wrapper of the ICG cell, with test enable
``sync_bits``       few    two-flop synchronizer
``reset_sync``      3      reset synchronizer on ``DFFASRHQNx1``
=================== ====== ====================================================================

``PATHS``, the number of HopIDs that each port serves, sizes the per-path
state. It was planned at 48 and is set after the first synthesis, within 32
to 64, to come nearest to 50,000 cells. The settings tried are recorded in
the run records.

The planned size of about 50,000 cells is replaced by that of the first
synthesis at ``PATHS`` = 32, the lowest value accepted: about 145,000 cells
by the sign-off count (144,630 on run 6's netlist), within the sign-off bar
of 150,000. Nothing was padded or cut to reach it. The table gives the
breakdown of that synthesis (Yosys, ASAP7 LVT at SS).

=========================================== ============================
Part                                        Size
=========================================== ============================
Cells, with the mapper's buffers            142,020
Cells, without the mapper's buffers         130,528
Flops                                       23,719
Clock gates                                 1,785
Cell area                                   17,801 um2
Flops that ``PATHS`` does not size          about 19,000
Flops and cells per path, all five ports    about 270 and 2,300
Inverters behind the flops' inverted output about 21,000
=========================================== ============================

The flops that ``PATHS`` does not size are the seven 128-bit delay and rx
stages of each port (4,480), the queues' next-word pointers and word flags
(2,560), the egress credit counters and the skid registers. The lever on the
size is the register count, not ``PATHS``.

Cut-through pipeline
--------------------

Cycle 0 is the cycle in which a packet's first beat is on the rx pins.

===== ================== =====================================================================
Cycle Where              Work
===== ================== =====================================================================
0     ingress            beat captured in the rx register
1     ingress            HEC, Length and HopID checks; path-table read issued
2     ingress            entry returned; enable and output-port checks; lookup register
3     ingress to egress  source check and cut-through decision; request registered at the egress
4     egress             credit check, registered
5     egress             arbitration and lock, registered; crossbar select set
6     crossbar, egress   first beat through the crossbar, HopID and HEC rewritten, tx register
7     egress             first beat on the tx pins
===== ================== =====================================================================

The latency is 7 cycles against the limit of 8. Every beat passes the same
delay line, so the beats of a packet reach the crossbar in cycles 6 onward in
the order and with the gaps in which they arrived. The spare cycle belongs to
the elastic stage between the rx register and the delay line.

A register access to the path table takes a cycle in which cycle 1 does not
read the table. That is a cycle without a first beat in cycle 1, or one whose
first beat has the same HopID as the good header that was in cycle 1 in the
cycle before. Such a beat reuses that header's entry. Its enable and output-
port checks are taken from the header's, and its entry fields from the cycle
3 register, which holds the header's packet by then. The first beat after a
cycle that an access took reads the table again, because the access may have
changed the entry. If the access has waited 16 cycles while the elastic stage
is empty, it takes the next cycle anyway, and the first beat of that cycle,
with every beat after it, passes through the elastic stage. The stage empties
in the first cycle without a valid beat at the rx register. Until then a
waiting access takes only a cycle that does not read the table, because a
second displaced lookup would delay the packets by a second cycle, past the
limit of 8. During uninterrupted one-beat packets whose HopID changes from
each packet to the next, an access after the first displacement therefore
waits until rx has a cycle without a valid beat.

Ingress
-------

The ingress checks the header of a first beat in cycle 1. The HEC is a CRC-8
over bits [31:8], the Length must be at most 256, the HopID must be below
``PATHS`` and the charge HopID below ``PATHS``. The path-table read is
issued for every first beat, whatever the HEC, so that the CRC stays off the
SRAM's address path. The entry returns in cycle 2 with the enable from the
flop copy. A packet whose checks fail is
dropped: its beats leave the delay line to nowhere, and its credits return
once its last beat is seen. The framing rules are in the Interface document, under Ingress behaviour.

Each ingress has one crossbar source, which carries either the delay line's
output or the packet queue's read stream. The source is in one of four
states: free, cut-through (streaming packets from the delay line), reserved
for a buffered request or its read stream, or resuming a stalled packet. In
cycle 3 a good packet is decided:

- it is sent to the buffer if its path has a packet in the buffer or on its
  way there, if the source is reserved or resuming, or if a resume or a
  buffered request is waiting for the source;
- it is sent to the buffer if the best buffered packet of the ingress has a
  higher priority, or the same priority and it is the buffer's turn; the
  buffered packet is then requested as soon as the source is free;
- otherwise it requests cut-through at its egress.

Cut-through requests are one-shot. The egress grants the request in cycle 5
or refuses it, and the ingress sees the answer in cycle 6, when the first
beat is at the end of the delay line. A refused packet is written to the
buffer. Because requests of one path can be in flight behind a refused one,
the egress also refuses, for three cycles after each refusal, every
cut-through request of the same ingress and path. The egress keeps the paths
refused in each of the last two cycles for each ingress, so the windows of
different paths of one ingress can overlap and each is held. Per-path order
is kept that way without a round trip to the ingress.

Packet queue
------------

The packet buffer is a 64-word, 256-bit single-port SRAM. A word holds two
beats, and every packet starts on a new word, so a packet of n beats uses at
most ceil(n / 2) words, which is the credit that it was charged. The buffer
cannot overflow, because the ingress never has more than 64 words granted
and not yet returned.

Writes have priority over reads and at most one is needed in a cycle, so no
beat is lost. A word is written when its second beat, or the packet's last,
is at the end of the delay line. Free words are kept in a 64-bit map, and
the lowest free word is taken. Each path has a linked-list queue (head,
tail, packet count), and each word has a next pointer and flags. A word
written to a queue and a grant of that queue's head in the same cycle both
take effect: the new word is linked behind the tail first, and the head
then moves on. The stored first beat of each packet carries what the
packet needs later in its own header fields, which the egress rewrites
anyway: the charge pool and HopID and the output port in the HopID field,
and the output HopID in the HEC field. The beat count follows from the
Length. A path-table change therefore never alters a packet already queued.
The priority and weight that the candidate selection uses are those of the
last packet queued on the path.

A buffered packet can be requested once all its beats are in the buffer.
The queue keeps one candidate: the head packet of the highest-priority path
that is not passed over, chosen round robin among equal priorities with up
to ``weight`` packets a turn. The candidate is registered two cycles after
the queue state that it reflects.

Beside the read stream the queue keeps one next packet, which the ingress
takes from the candidate while the source is free or while the stream
carries a packet from the buffer. A scout walks the newest packet that the
stream carries or has taken, using the word-flag lookup in the cycles that
the stream leaves it free, and finds the head of the packet after it and
whether that packet is complete. The path of that packet offers it to the
candidate selection, and the stream's own path offers nothing else. While
the stream carries a packet, a candidate is taken only three cycles after
the scout has stopped, so that it has seen the scout's result and the
packet after the stream's one competes by its priority. No candidate is
taken in the two cycles after a withdrawal or after a packet is left at a
stall, because the candidate may still name the path that was taken out.

The next packet's first word is read once for its request. When the source
is free the stream reads it and holds it on the SRAM output until the grant.
While the stream carries a packet, the word is read in the first cycle of a
two-beat word when neither that cycle nor the next is written, or otherwise
at the last word of the stream's packet as the stream's next word. A first
word read in the first way is read again by the stream. The request fields
are registered from the SRAM output, and the request is sent in the next
cycle. It goes at once to the egress that the stream feeds, and to another
egress only from the last word of the stream's packet and only for another
path, so that one source is never granted by two egresses and a packet left
at a stall is never passed by one of its own path. Each ingress has at most
one buffered request at a time, at one egress. It waits there until it is
granted, or is withdrawn because the egress counters can't cover it at all.
The path is then passed over until a credit grant arrives at that egress,
unless one arrived in the cycle of the withdrawal or the cycle before. A
grant that arrives while the stream still carries its packet is kept, and
the stream goes on into the next packet at that packet's last beat.

The read stream presents the beats of one packet with a valid flag. The
first beat of a word comes from the SRAM's output, which holds the last word
read, and a register takes the second beat in the same cycle. The stream
therefore reads the next word in either cycle of the current one: in the
first once its beat is accepted, or in the second. Only a word whose two
cycles are both taken by writes leaves a gap of one cycle in the stream.
Writes fall in consecutive cycles only for a word of one beat, which is the
last word of a packet with an odd number of beats or a one-beat packet, so a
17-beat packet written meanwhile costs the stream at most one cycle. A word
is freed when its last beat is accepted by the egress, and the packet's
credits are returned with its last beat.

Egress
------

Each egress holds, for each ingress, a two-stage register for cut-through
requests (checked in cycle 4, arbitrated in cycle 5) and one slot for a
buffered request. The credit check is worked out in parallel for each
ingress that could win the arbitration in the same cycle, with that
winner's charge taken off, and the arbiter's one-hot grant picks the
result. A grant in cycle t and a check in cycle t therefore never spend
the same credits, and two waiting requests never block each other. The
check chooses the dedicated counter when it covers the packet and the
shared one otherwise, and registers that choice with the covered bit, so
that the arbiter works on registered inputs only. An output HopID at or
above ``PATHS`` has no dedicated counter, and is checked on the shared
counter alone.

The arbiter grants in cycle t if the egress is free, or if the beat that
enters the egress in cycle t is the last beat of its packet and the skid
register is empty. The new packet's first beat then follows in cycle t + 1.
Every packet boundary is a full arbitration among the ingresses, so two
ingresses sharing an egress alternate without a lost cycle. The grant
charges the chosen counter in the same cycle, and sets the lock: the source
ingress, the output HopID and the pool.

The egress accepts a beat when its skid register is empty. A stalled
``X_tx_ready`` holds the tx register, and the skid register takes the beat
in flight. A cut-through source whose beat is not accepted writes that beat
and the rest of its packet to the buffer, and the egress stays locked to the
packet. The ingress's source is then free for other packets. Once the
stalled packet's remaining beats are all in the buffer and its egress
accepts again, the ingress stops requesting cut-through, finishes the
packets already granted, and resumes the stalled packet from the buffer
ahead of any other. An ingress keeps one stall record for each egress. A
buffered request that is still waiting when a resume is due is cancelled
(a grant that arrives in the same cycle wins), because otherwise two
ingresses, each stalled at the egress that the other waits for, would hold
each other's source. The egress's lock ends only when the packet's last
beat is accepted.

Each ingress also counts, for each egress, the cycles in which that egress
accepts no beat, and takes an egress that has accepted none for three cycles
as stalled. The threshold keeps a short drop of ``X_tx_ready`` from moving
packets around. A packet that the read stream carries to a stalled egress is
left in the buffer: the egress's stall record takes its path, word, half
word, first-beat flag and charge, its path offers nothing to the candidate
selection until the resume, and the stream goes on into the next packet when
that packet belongs to another path. A next packet of the same path is
dropped, so that it never passes the packet left behind. A resume reads the
recorded word and skips a half that the egress has already taken. A next
packet whose egress is stalled is dropped before its request is sent, or
cancelled while its request waits, and its path is passed over until that
egress accepts a beat again. The stall records take their fields from the
source, which is the read stream while the stream is busy and the delay line
otherwise.

The grant charges the egress counter that the check chose, and the lock
keeps that choice for the first beat. A packet that a stall holds back after
its grant therefore states the charge of its grant, whatever credits arrive
before its first beat leaves.

Credits
-------

Credits owed to the partner are kept in ``port_ingress`` as, for each path,
the enable (in ``path_table``), the allocation and a held count (credits
granted and not yet returned), and for the port the pool's held count. The
owed amount is derived rather than stored: allocation less held for an
enabled path, ``POOL`` less held for the pool, and never below zero. A
grant raises the held count, and a departing or dropped packet lowers the
held count of the path or pool that its charge names, so a returned credit
is owed again only up to the allocation or ``POOL``. The sideband drains
round robin over the paths and the pool, at most 15 words a grant. A
dropped packet's return is applied in the cycle after its last beat, one a
cycle, and the drain skips that cycle.

A port count keeps the sum of the held counts of every path and of the
pool, updated in the same cycle as they are. Each grant is cut to 64 words
less the port count and less the grant still in the ``credit_tx`` register.
A return of credits that the partner never held clamps its held count at
zero; the clamped part reaches the port count one cycle later, and that
cycle grants nothing, so the count stays exact.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything but the management side of ``reg_port``,
which is on ``mgmt_clk``. The two are asynchronous. The register request
crosses into the core as a level, synchronized by ``sync_bits``, with the
address and data held in the management domain while it is high. The
acknowledge crosses back the same way, with the read data held in the core.
The held address and data have no reset and are loaded only when a request
is accepted, so a management reset never changes them while the core takes
them.

A core reset can clear the read data and the acknowledge on different core
edges, and can undo a write that has been acknowledged in the core but not
yet at the pins. The core reset therefore also reaches the management side,
through a third ``reset_sync`` on ``mgmt_clk``. While it is asserted,
``reg_ack`` cannot rise and the acknowledge synchronizer is held clear. The
request is dropped and taken again from the pins, since the controller holds
``reg_req`` until ``reg_ack``, and the core carries the access out after its
reset.

Registers use synchronous reset, from ``reset_sync`` in their domain. Only
``reset_sync`` uses the asynchronous ``DFFASRHQNx1``, and ``test_mode``
bypasses it with the reset pin. Every register bank with a write enable is
clocked through a ``clock_gate``, whose enable includes the synchronized
reset, so that a gated bank resets. The register port's held request fields
are the one gated bank without a reset.

In shift mode both clocks run at 100 MHz from the tester, ``scan_en`` and
``test_mode`` are high, and the clock gates pass the clock through their test
enable. There are 16 balanced scan chains, stitched by placement. The
management-domain flops head one chain behind a lockup latch (``DLLx1``), and
no chain ends on a synchronizer's first stage.

Each chain runs along one of 16 horizontal bands of the core, in a
serpentine, so that a scan connection joins neighbouring flops.

The clock tree is built from the two clock ports with LVT buffers alone, and
its sinks are the clock gates and the ungated flops. A gate drives its
registers directly, with no tree of its own, so a gate is clocked only its
own delay (about 45 ps at SS) ahead of the flops behind it, and its enable
keeps nearly a whole period. After placement, a gate's registers are split
into groups of at most 24 that lie within 30 um of each other, each group
gets its own copy of the gate, and every gate is moved to the centre of its
group. Each gate is sized by its load (``ICGx2`` up to 8 registers,
``ICGx3`` up to 16, ``ICGx5`` up to 24). Run 6, with groups of up to 32
registers and no bound on their spread, had 133.6 ps of clock slew at TT
against the 60 ps limit. The memories are clocked from the register leaf of
``core_clk`` nearest their clock pin, so that they are timed like flops
rather than on an early tree of their own. The routed block's timing ECO
puts a buffer beside each memory's clock pin, driven from that leaf, since
the leaf's driver can stand up to 60 um away. Every clock pin on the clock
ports before the tree must be on the tree after it: on run 7 the tree
builder dropped one clock gate's pin, and a stage after the timing ECO
puts such a pin on the nearest net that clocks a cell of its kind, repairs
hold and reroutes.

The scan enable reaches the scan flops and the test enables of every clock
gate, copies included, through a buffer tree of at most 32 loads a buffer.
Each chain's ``scan_in`` pin drives its first flop through a delay cell
(``HB4xp67``), and that flop is left ungated, so that hold at the pin is met
where it arises. Nets that a mode holds constant, such as the scan enable in
func and the reset fan-out to the gate enables in shift, are repaired for
slew and capacitance with the test pins free.

RTL freeze
----------

The RTL is frozen at commit ``944fc33``, whose RTL the routed run 6 implements.
The block's outline was derived from it at that point: the netlist after the
scan swap has 21,006 um2 of cells and 8,219 um2 of SRAM, which at the 56%
starting utilization give a core of 52,188 um2. Squared on the 2.16 um grid
that rows and M4 pins share, the core is 227.934 um wide and 228.96 um high
(aspect 1.005), and the floorplan settings now fix it at that size.

From here on you change the RTL only for a reason that a timing or sign-off
report, a review finding or a failing test gives, and the commit names that
reason. The floorplan check still holds the starting utilization to 56% within
half a point, so an RTL change that moves the area by more than about 1% shows
there and needs a new outline.

One RTL change has been made after freeze, for the setup report of run 6. At
SS in func mode, the path from ``tunnel_rx_data[21]`` to the tunnel ingress's
``rx_q_same`` register missed by 7.7 ps, because the same-HopID flag was
computed on the rx pins, comparing the incoming beat's HopID bits with those in
the rx register. The change after freeze keeps the previous beat's HopID bits
[5:0] in a register of their own, clocked with the rx register, and computes
the flag from the rx register and that copy. The flag has the same value as
before in every cycle from reset on, and the elastic stage takes its copy of it
as before, so nothing changes at the ports. Each ingress gains six flops and
loses the flag's one, which leaves the outline as it is.

A second change after freeze comes from the RTL-to-netlist comparison of
run 6's sign-off, which left 530 RTL registers without a partner in the
netlist. Most were twins, registers with the same next state as another
(the five port active flags, each egress's charge hop, pool and packet-out
flag, the path tables' enable-change fields, the queues' last credit
arrivals and bit 30 of the read data), of which synthesis kept one. The
RTL now holds one register of each, and the pass-over ports are kept out of
memory inference so that their flops keep their path's name. Behaviour at
the ports is unchanged, and the bench gives the same figures.

ECO of release 1.0
------------------

Release 1.0, commit ``a81e970``, is built from the RTL above. Faults found at
its pins after the release are mended by an ECO, which leaves ``rtl/``,
``tb/``, the flow and the released sign-off configuration as they are, so
that ``make signoff`` still rebuilds release 1.0. The ECO's changes are
patches in ``eco/patches``, which ``make eco-tree`` applies in order to a
copy of the released files in ``build/eco/tree``. The mended block is
benched, laid out and signed off there, with ``signoff/transport_switch_eco.toml``,
which has the released limits, freezes the released outline, pins and pin
order against the released floorplan database, and adds a goal on packets
sent from the buffer. The mends change the logic of every port, so the ECO
places and routes the block again inside the released floorplan rather than
changing metal alone.

The ECO's RTL is the released RTL with the patches below. Each is made for a
failing case at the pins, which the bench patch tests.

==================================== ===================================================================
Patch                                Change, and the case that it answers
==================================== ===================================================================
``10-egress-rtl``                    The egress keeps the paths refused in each of the last two cycles
                                     for each ingress, and refuses a cut-through request of any of them.
                                     With one window per ingress, a refusal of another path replaced the
                                     window, and a later packet of the first path passed its refused one.
                                     An output HopID at or above ``PATHS`` is checked and charged on the
                                     shared pool alone. At ``PATHS`` 32, HopIDs 32 to 63 were checked on
                                     another path's counter and lowered none.
``20-ingress-rtl``                   A port count bounds the words granted and not returned to 64.
                                     Credits that a partner kept for a disabled path let the partner
                                     hold 128 words, and packets were lost. Every one-beat packet without
                                     ``last`` counts once as a length error; one right after another
                                     counted packet was missed.
``30-register-port-rtl``             A third ``reset_sync`` brings the core reset to the management side,
                                     which holds back ``reg_ack`` while it is asserted, and the held
                                     request fields have no reset. A write whose core reset fell before
                                     ``reg_ack`` rose was acknowledged and lost, and a reset could clear
                                     the read data or the held fields on the edge that confirmed them.
``40-buffered-requests-rtl``         The queue keeps a next packet beside its read stream and requests
                                     it while the stream carries the packet before it, and a stalled
                                     egress leaves the ingress's source free. Buffered packets waited for
                                     the whole request loop after each packet, so a lower priority won
                                     every other turn, and a stalled egress stopped every other path of
                                     its ingress.
``45-stall-resume-rtl``              An ingress resumes a packet left at a stall only at the egress whose
                                     taking of beats made the resume due. With records at two stalled
                                     egresses, the resume went to the lower-numbered one whether it took
                                     beats or not, so a packet at an egress that had recovered waited for
                                     the other egress and held its own locked.
``46-request-bus-rtl``               A buffered request or a cancel counts as sent only in a cycle in
                                     which it is on the request bus. A cut-through request takes the bus
                                     first, so a displaced request is held and a displaced cancel is made
                                     again. A cancel for a stalled egress that met a cut-through decision
                                     was dropped but counted as sent, so the egress granted the
                                     cancelled request after the stall and a packet left twice, or the
                                     ingress and the egress waited on each other.
==================================== ===================================================================

Packets sent from the buffer still move slower than the Interface states.
With patch 40 a path that always has packets in the buffer sends 17-beat
packets 19.57 cycles apart and one-beat packets 7.00 apart, against 18 and
2 (bench ``backtoback``). Both figures are the buffer's bound: while the path
is written, every SRAM cycle is a read or a write, so no cycle is left for
reading a packet's first word twice or for a gap at a packet boundary. The
next packet's request needs its stored header, and it must be in the egress's
second request stage when the last beat of the packet before it enters the
egress. The stream would then have to read two or three words ahead of the
beats that it presents and keep them in registers, and one-beat packets would
need three requests of an ingress in flight. That is about 2,500 flops over
the five ports by a cycle model of the read port, or some 3 more points of
starting utilization (an estimate) in an outline that the ECO already fills
past its starting utilization. The miss stays open (design review finding
50).

The ECO lays the block out with the released flow and seven changes to it.
Patch ``70-route-repair-flow`` makes global route repair setup at every
violating endpoint rather than at a fifth of them, because the ECO's larger
ingress logic left 228 endpoints failing after that stage's repair. Patch
``80-tree-branches-flow`` makes the tree repair stage move a tree buffer
whose farthest load lies more than 65 um away to the centre of its loads,
where that brings them all within 65 um. On the ECO's tree two such buffers
clocked port 4's rx registers late, by 78 ps against the mean, and hold
repair then put delay cells on the DisplayPort inputs that missed setup.
Patch ``90-wire-restore-rules-flow`` makes the wire restore stage read each
path's non-default rule from the wire's own data. OpenROAD's wire decoder
crashed (signal 11) on the clock tree's rules of the ECO's routed block when
the stage read them from the database before the ECO, and it returned
a rule other than the wire's own for some paths that it did read.
Patch ``95-clock-fix-none-flow`` ends the clock pin repair stage with
``exit`` when no clock pin is on no net, since ``return`` outside a
procedure stopped OpenROAD with an error there.
Patch ``96-far-clock-sinks-flow`` makes the tree repair stage move a
register or clock gate clock pin that lies more than 65 um from its driver,
on a net that also drives tree buffers, to the nearest leaf of its tree. The
tree builder had hung ``dp_tx_valid``'s register on a level-4 buffer about
95 um away, and its clock slew at TT broke the 60 ps limit. Patch
``97-tie-cells-flow`` gives every constant pin a tie cell of its own
beside it (``repair_tie_fanout`` at placement). Synthesis maps each constant
to one tie cell, and the constant-0 net that ran from the ``reg_rdata[29]``
port to the reset synchronizers' D pins broke the 0.32 ns slew limit there.
Patch ``98-far-leaf-sinks-flow`` makes the same stage move a sink that lies
more than 45 um from its leaf buffer to the nearest leaf, and counts the tree
builder's dummy loads as no tree buffers, so that a leaf with one is still
taken as a leaf. Two clock gates had hung 62 um from their leaf buffers, with
another leaf's buffer beside each, at 59.6 ps of estimated clock slew at TT.
