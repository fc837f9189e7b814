Interface
=========

Portsoy-RTR's transport switch, ``transport_switch``, has five data ports, a
register port, two clocks, two resets and the scan pins. Every data port is
an ingress (the switch receives on ``rx``) and an egress (the switch sends on
``tx``), with a credit sideband in each direction. This page gives what is
seen at the pins, fully enough to build a partner model or a testbench from.
Everything is synchronous to ``core_clk`` except the register port and
``mgmt_rst_n``, which belong to ``mgmt_clk``.

Ports
-----

The five data ports are numbered as below. The number is used in the
register map and in a path-table entry's output port field.

====== =============== ========================================= ============
Number Prefix          Adapter                                   Edge
====== =============== ========================================= ============
0      ``lane_up_``    USB4 lane adapter, upstream               north
1      ``lane_down0_`` USB4 lane adapter, downstream             south, west
2      ``lane_down1_`` USB4 lane adapter, downstream             south, east
3      ``tunnel_``     PCIe/USB3 tunnel adapter                  east, north
4      ``dp_``         DisplayPort adapter                       east, south
====== =============== ========================================= ============

Each data port X has the signals below.

========================== ==== ===== ==================================================
Signal                     Dir  Width Meaning
========================== ==== ===== ==================================================
``X_rx_valid``             in   1     ingress beat valid
``X_rx_first``             in   1     first beat of a packet
``X_rx_last``              in   1     last beat of a packet
``X_rx_data``              in   128   ingress beat
``X_rx_charge_shared``     in   1     with the first beat: the sender charged the shared pool
``X_rx_charge_hopid``      in   6     with the first beat: the HopID whose credits were charged
``X_tx_valid``             out  1     egress beat valid
``X_tx_first``             out  1     first beat of a packet
``X_tx_last``              out  1     last beat of a packet
``X_tx_data``              out  128   egress beat
``X_tx_charge_shared``     out  1     with the first beat: the switch charged the partner's shared pool
``X_tx_charge_hopid``      out  6     with the first beat: the HopID whose credits were charged
``X_tx_ready``             in   1     the partner takes the beat when valid and ready are high
``X_credit_tx_valid``      out  1     credit grant from the switch to the partner
``X_credit_tx_shared``     out  1     the grant is for the shared pool
``X_credit_tx_hopid``      out  6     path of a dedicated grant
``X_credit_tx_count``      out  4     words granted, 1 to 15
``X_credit_rx_valid``      in   1     credit grant from the partner to the switch
``X_credit_rx_shared``     in   1     the grant is for the partner's shared pool
``X_credit_rx_hopid``      in   6     path of a dedicated grant
``X_credit_rx_count``      in   4     words granted, 1 to 15
``X_active``               out  1     high when the port can exchange beats and grants
========================== ==== ===== ==================================================

The other pins are listed below.

================ ==== ===== ================================================================
Signal           Dir  Width Meaning
================ ==== ===== ================================================================
``core_clk``     in   1     core clock, 943 ps (1.06 GHz)
``core_rst_n``   in   1     core reset, active low, asserted asynchronously
``mgmt_clk``     in   1     management clock, 5 ns, asynchronous to ``core_clk``
``mgmt_rst_n``   in   1     management reset, active low, asserted asynchronously
``reg_req``      in   1     register request (four-phase)
``reg_write``    in   1     the request is a write
``reg_addr``     in   16    byte address; bits [1:0] are ignored
``reg_wdata``    in   32    write data
``reg_ack``      out  1     register acknowledge (four-phase)
``reg_rdata``    out  32    read data, valid while ``reg_ack`` is high
``scan_en``      in   1     scan shift enable
``test_mode``    in   1     test mode: reset synchronizers bypassed, clock gates open
``scan_in``      in   16    scan chain inputs
``scan_out``     out  16    scan chain outputs
================ ==== ===== ================================================================

All outputs are driven from flip-flops. In functional mode ``scan_en`` and
``test_mode`` must be low.

Packet format
-------------

A packet is a 32-bit header followed by 0 to 256 payload bytes, sent as 1 to
17 beats of 16 bytes, least significant byte first. The header is in bits
[31:0] of the first beat.

========= ====== ==========================================================
Bits      Field  Meaning
========= ====== ==========================================================
[31:28]   PDF    protocol-defined field, not checked and not changed
[27:17]   HopID  input HopID (11 bits)
[16:8]    Length payload bytes, 0 to 256
[7:0]     HEC    CRC-8 over bits [31:8]
========= ====== ==========================================================

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1, a zero start value and
no final inversion, computed over header bits [31:8] with bit 31 first. The
HEC is good when the CRC of bits [31:8] equals bits [7:0].

A packet with a Length of L bytes has n = ceil((L + 4) / 16) beats, so a
260-byte packet (L = 256) has 17 beats and a header-only packet has one.

Credits
-------

One credit is one word of the receiver's packet buffer, which is 32 bytes or
two beats. A packet of n beats costs ceil(n / 2) credits. The same protocol
runs in both directions. On ``rx`` the switch is the receiver and the partner
the sender; on ``tx`` the roles swap.

The receiver gives each path a dedicated allocation and the port a shared
pool. Grants on the credit sideband carry a count of 1 to 15 words. A grant
with ``shared`` set adds to the shared pool and its HopID is ignored.

The sender keeps one counter for each HopID and one for the shared pool. It
sends a packet on HopID h from h's dedicated credits when they cover the
packet, and otherwise from the shared pool. It may not send a packet that
neither covers. With the first beat it states which credits it charged, on
``X_rx_charge_shared`` and ``X_rx_charge_hopid``. The receiver returns the
credits to exactly that path or pool, whatever the header says, so the two
sides never disagree on which pool a packet used.

Credits come back to the sender as new grants once the packet has left the
receiver's buffer or has been dropped. A dropped packet returns ceil(b / 2)
credits, where b is the number of beats received for it.

The charge fields are ignored on every beat but the first. A packet whose
charge HopID is at or above ``PATHS`` is dropped as a HopID error, and its
credits are returned only if it charged the shared pool.

Switch as receiver
^^^^^^^^^^^^^^^^^^

Each port grants its partner:

- for each enabled path h, the path's dedicated allocation (path-table field
  ``allocation``). The switch counts for each path the credits held, which
  are those granted and not yet returned (held by the partner, or carried by
  packets in flight or in the switch). It owes an enabled path its
  allocation less the credits held, or nothing when that is negative, and a
  disabled path nothing. Enabling a path therefore grants its allocation
  less the credits still held, disabling it withdraws the grants that have
  not yet been sent, and a returned credit is granted again only while the
  path is enabled and below its allocation.
- the shared pool (register ``POOL``). The switch owes the pool ``POOL`` less
  the pool credits held, or nothing when that is negative. Raising ``POOL``
  grants up to the new value, and lowering it withdraws grants not yet sent
  and keeps back the rest of the excess as credits return.

A port never has more than 64 words granted and not yet returned, the size
of its buffer. The switch counts the credits held for every path, enabled or
not, and for the pool, and cuts each grant to the words that they leave free,
so the buffer cannot overflow whatever the order in which you write the
registers. Credits that the partner keeps for a disabled path, or above a
lowered allocation or ``POOL``, count against the 64 words until the partner
sends packets on them or the core is reset, and until then they hold back the
grants of other paths and of the pool. To have every enabled path and the
pool granted in full, keep the enabled allocations and ``POOL``, together
with the words still held for disabled paths and above lowered values, at 64
words or less. Change an enabled path's allocation by disabling it first.

Credits owed to the partner wait in one counter for each path and one for
the pool. The ``credit_tx`` sideband drains them round robin over the paths
and the pool, one grant each cycle of up to 15 words and never more than the
port's free words. The round robin moves on every cycle, also while no words
are free, so a returned word goes to the owed counter that it reaches next.
A path therefore needs 9 words of allocation to pass a 260-byte packet at
all, and 18 to send such packets back to back at one beat per cycle.

Switch as sender
^^^^^^^^^^^^^^^^

Each egress keeps an 8-bit credit counter for each output HopID below
``PATHS`` and one for the shared pool, raised by ``X_credit_rx`` grants and
lowered when the switch sends a packet. A grant that would take a counter
past 255, or that names a HopID at or above ``PATHS``, is not applied and
counts in ``CREDIT_ERRORS``. With the first beat of each packet the switch
states its charge on ``X_tx_charge_shared`` and ``X_tx_charge_hopid``. The
charge HopID is the packet's output HopID. An output HopID at or above
``PATHS`` has no dedicated counter, so such a packet is always sent from the
shared pool, with ``X_tx_charge_shared`` high.

Reset and ``X_active``
^^^^^^^^^^^^^^^^^^^^^^

``X_active`` is low while the core logic is in reset, including the cycles
in which the reset synchronizer releases it. While it is low, the partner
sends no beat and no grant, abandons the packet that it is sending, clears
its credit counters for the switch, and discards a packet that the switch
was sending to it. Once ``X_active`` rises, the partner grants the switch
its allocations less the words still held in its own buffer.
The switch ignores ``rx`` beats and ``credit_rx`` grants while in reset, and
drives ``tx_valid`` and ``credit_tx_valid`` low. After a core reset every
path is disabled, ``POOL`` is 0 and the egress credit counters are 0, so the
partner grants its buffer again once ``X_active`` rises.

Ingress behaviour
-----------------

The ingress frames a packet from a beat with ``first`` set. A beat that
arrives with no packet open and without ``first`` is dropped and counts as a
length error.

If the HEC is good and the Length is at most 256, the packet is the first
beat and the next n - 1 valid beats, whatever their flags say, also when it
is then dropped for a HopID error. ``rx_valid`` may drop between beats. If
``last`` is not set on beat n, or ``first`` is set on a later beat, the
packet still ends at beat n and counts once as a length error. A packet
dropped for a HopID or charge HopID at or above ``PATHS`` does not count it.
A ``last`` flag on an earlier beat is ignored and not counted. The switch
sends the packet with ``first`` and ``last`` on its own first and last beats.

A packet whose HEC is bad or whose Length is above 256 is dropped, and it
ends at the next beat with ``last`` set or before the next beat with
``first`` set. The reason for every drop is counted, in this order of
precedence:

================= ===================================================================
Counter           Cause
================= ===================================================================
``HEC_ERRORS``    the HEC does not match
``LENGTH_ERRORS`` Length above 256
``HOPID_ERRORS``  HopID at or above ``PATHS``, path disabled, or charge HopID at or
                  above ``PATHS``
================= ===================================================================

A packet that is not dropped counts in ``PACKETS_IN``. It leaves on the
egress that the path-table entry names, with its HopID field set to the
entry's output HopID (zero-extended to 11 bits) and a new HEC. The PDF,
Length and payload are unchanged. A path whose output port is above 4 sends
to no egress, and its packets are dropped as HopID errors.

Order and latency
-----------------

Packets of one path leave in the order in which they arrived. After a path
is moved to another egress, a one-beat packet already in the old egress's
skid register may leave after the path's later packets on the new egress.
Packets of different paths, or of different ingresses, may leave in any
order.

Without contention, the first beat of a packet is on the ``tx`` pins 7
cycles after it was on the ``rx`` pins, and never more than 8. "Without
contention" means that the egress is idle or busy with the previous packet
of the same ingress, the ingress is not sending, or about to send, a packet
from its buffer, the packet's path has no packet in the buffer, and the
egress credit counter covers the packet. A
packet that meets these conditions cuts through. A packet that doesn't is
written to the ingress's packet buffer and sent from there later. Each
ingress and each egress moves one beat per cycle, so back-to-back 17-beat
packets of one path leave in 17 cycles each, and so do one-beat packets.

Packets sent from the buffer move at a lower rate, because the buffer has one
port for writes and reads and each packet starts on a new word. A stream of
n-beat packets from the buffer needs 2 ceil(n / 2) buffer cycles for n beats
when it is also being written, so it moves at 17 beats in 18 cycles for
17-beat packets and one beat in two cycles for one-beat packets.

Egress arbitration
^^^^^^^^^^^^^^^^^^

When an egress is free, or in the cycle in which the last beat of its
current packet enters the egress, it grants one of the ingresses that
request it. The highest priority (path-table field ``priority``, 7 highest)
wins. Among equal priorities the egress takes the ingresses round robin,
granting up to ``weight`` packets to one ingress before it moves on (a
weight of 0 counts as 1). A packet whose egress credits don't cover it is
not granted. An ingress that has buffered packets for several paths chooses
among them in the same way, by priority and then by weighted round robin
over its paths, and passes over a path whose egress refused it for credit
until a grant arrives at that egress.

Egress stall
^^^^^^^^^^^^

While ``X_tx_ready`` is low the switch holds its beat on ``tx``, and can
take one more beat into a skid register. An egress whose tx and skid
registers are both full takes no beat. A packet that is cut through when its
egress stalls is finished through the ingress's buffer. A packet sent from
the buffer is left there in the same way when its egress has taken no beat
for 3 cycles. In both cases the egress stays with that packet until its last
beat has been sent, and other paths of the same ingress keep moving
meanwhile. A buffered packet that is about to be requested at such an
egress, or whose request waits there, is put back, and its path is passed
over until that egress takes a beat again. Once the stalled egress can take
beats again, the stalled packet is resumed ahead of every new packet of its
ingress, after the packets that the ingress is already sending.

The egress chooses a packet's charge when it grants the packet, and charges
the counter then. A packet whose first beat a stall holds back keeps that
charge, so it can state a shared charge although its dedicated counter has
covered it since a grant that arrived during the stall.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The controller
drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, and holds all four until ``reg_ack`` is high. The switch raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read
(0 for a write). The controller then lowers ``reg_req``, and the switch lowers
``reg_ack``. A new request may start once ``reg_ack`` is low.

At the rated clocks, ``reg_ack`` rises at the seventh rising edge of
``mgmt_clk`` after ``reg_req`` rises, unless the access waits for a
path-table read or meets a reset, or ``reg_req`` rises before the first
``mgmt_clk`` edge after ``reg_ack`` fell. ``mgmt_clk`` may stop while no
access is in progress, because the core carries traffic without it.

An access to a path table waits while the port's ingress reads that table.
The ingress reads it for each header with a Length of at most 256 and a
HopID and charge HopID below ``PATHS``, except for a header that arrives in
the cycle after a header with the same HopID that passed the HEC, Length and
HopID checks.
That beat reuses the entry, unless an access took the cycle before it. An
access that has waited 16 core cycles takes the next cycle. The packet whose
lookup it displaces, with every beat after it, then reaches ``tx`` one cycle
later (8 cycles of latency), until ``rx`` has a cycle without a valid beat.
Until then a waiting access takes only a cycle without a read, so that no
packet is delayed by more than one cycle. Uninterrupted one-beat packets of
one path therefore never delay an access by more than a cycle. Uninterrupted
one-beat packets whose HopID changes from each packet to the next delay
every access after the first displacement until ``rx`` has a cycle without a
valid beat.

An access is carried out only when both clock domains are out of reset.
While ``mgmt_rst_n`` is low, ``reg_ack`` is low and ``reg_req`` is ignored.
While only the core is in reset, a request waits and is carried out after
the core's reset ends. An access whose ``reg_ack`` has not yet risen when
``core_rst_n`` falls is carried out again after the core's reset ends, and
``reg_ack`` then rises once, with the read data of the repeated access. This
gives the same result as one access, because no register changes on a read
and a write sets the whole register. It holds when ``core_rst_n`` falls at
least one ``core_clk`` period before the ``mgmt_clk`` edge at which
``reg_ack`` rises. A core reset that falls later counts as one after the
access, whose write it clears with the rest of the core.

Register map
^^^^^^^^^^^^

Addresses are byte addresses. Reads of unlisted addresses return 0 and writes
to them are ignored. Port p's registers are at 0x0100 + 0x20 p, and its path
table at 0x1000 + 0x100 p, for p from 0 to 4.

=========== ================= ====== ===========================================================
Address     Name              Access Content
=========== ================= ====== ===========================================================
0x0000      ``ID``            RO     0x5254 in [31:16], 1 in [15:8], ``PATHS`` in [7:0]
port + 0x00 ``POOL``          RW     [6:0] shared pool in words
port + 0x04 ``HEC_ERRORS``    RC     [15:0] packets dropped for a HEC error
port + 0x08 ``HOPID_ERRORS``  RC     [15:0] packets dropped for a HopID or path error
port + 0x0C ``LENGTH_ERRORS`` RC     [15:0] length and framing errors
port + 0x10 ``CREDIT_ERRORS`` RC     [15:0] ``credit_rx`` grants not applied
port + 0x14 ``PACKETS_IN``    RC     [15:0] packets accepted by the ingress
port + 0x18 ``PACKETS_OUT``   RC     [15:0] packets sent by the egress
table + 4 h path entry        RW     path h, h from 0 to 63 (below)
=========== ================= ====== ===========================================================

RC counters are read-only and cleared by a write of any value. Error
counters stop at 0xFFFF, and the two packet counters wrap. A counter is
incremented when its event is decided; ``PACKETS_OUT`` counts when the first
beat of a packet is granted the egress.

A path-table entry is 28 bits, in [27:0] of the register.

======= ============== ================================================
Bits    Field          Meaning
======= ============== ================================================
[27]    enable         the path is enabled
[26:24] output port    egress number, 0 to 4
[23:18] output HopID   HopID that the packet carries on the egress
[17:15] priority       7 is highest
[14:7]  weight         packets per round robin turn
[6:0]   allocation     dedicated credits, in words
======= ============== ================================================

Entries at or above ``PATHS`` can be written and read, but their enable
stays 0. A read returns the entry as written, with bit 27 taken from the
enable that is in effect.

Where requests meet
^^^^^^^^^^^^^^^^^^^

====================================================== ==============================================
Requests                                               Outcome
====================================================== ==============================================
path-table lookup and register access, same cycle      the lookup goes first; the access takes the
                                                       next cycle without a table read, or after 16
                                                       cycles displaces one lookup, whose packet is
                                                       then one cycle later (8 cycles of latency),
                                                       unless packets are one cycle later already
path-table write and a packet of that path             a packet looked up before the write uses the
                                                       old entry, one looked up after it the new one
enable or disable under traffic                        packets looked up while the path was enabled
                                                       are forwarded; later ones are HopID errors
credit return and enable grant on one path, same cycle both are applied; the owed counter gets their sum
credit return and ``POOL`` write, same cycle           the write is applied first, then the return
counter read and increment, same cycle                 the read returns the value before the increment
counter clear and increment, same cycle                the counter is 1 afterwards
``credit_rx`` grant and charge on one counter          both are applied in that cycle
two ingresses to one egress                            priority, then weighted round robin
new packet and buffered packets of one ingress         priority, then alternately on a tie
====================================================== ==============================================

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. The synchronized reset lasts at least
two cycles of its clock after the pin rises.

================ ======================================================================
Reset            Effect
================ ======================================================================
``core_rst_n``   every core register: path enables, credit counts, buffers' queues and
                 free lists, egress counters, counters and the core side of the register
                 port. Path-table contents (SRAM) are kept. ``X_active`` goes low.
``mgmt_rst_n``   the management side of the register port. An access in progress is
                 abandoned, and the core side finishes its part of the handshake alone.
                 An abandoned access is carried out with the address and data of its
                 request, or not at all.
================ ======================================================================

Each reset must be held low for at least 4 cycles of its own clock: 4
``core_clk`` cycles for ``core_rst_n`` and 4 ``mgmt_clk`` cycles (20 ns) for
``mgmt_rst_n``. That covers the clock gates, which must pass one clock edge
with their reset enable, and leaves the synchronizer's two cycles as margin.
The first register access may start in the first ``mgmt_clk`` cycle after
``mgmt_rst_n`` rises, and the first beat may arrive in the first cycle in
which ``X_active`` is high.
