ECO trials
==========

Patches here are not applied by ``make eco-tree`` and are in no layout. They
apply by hand after the RTL patches of ``eco/patches`` up to 46.

``47-buffer-read-ahead-rtl.patch`` reads ahead of the read stream of each
ingress's packet queue. The next packet's first word is read once, for its
request, and kept in a 256-bit register, and a 128-bit register beside the
upper-beat register lets the stream hold a whole word and read one word
further ahead. It adds about 387 flops a port (counted from the RTL, not
synthesized). With it, the bench's ``backtoback`` run gives 17-beat packets
from the buffer 18.53 cycles apart against 19.57 without it, and one-beat
packets 7.00 apart, against the Interface's 18 and 2. Every other run passes,
and ``random`` passes with seeds 1 to 9. It was not run at ``PATHS`` 64, and
the pipeline model does not follow it.

About every other packet, the next packet's first word is still read only
at the last word of the packet before, which leaves a 4-cycle gap. Forcing
that read after 7 cycles gave 18.00 but left a one-cycle hole inside a
packet, which ``contention`` fails. A full 256-bit word register in place of
the 128-bit one should allow the forced read without the hole, at about the
flop count of a 512-bit read-ahead. One-beat packets need two or three
packets of an ingress in flight, each with its first word in a register, and
a candidate every two cycles on one path (Specification, ECO of release 1.0).
