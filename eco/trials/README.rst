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
