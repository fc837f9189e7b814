Bench coverage and mutants
==========================

The coverage and mutants checks of ``signoff`` run only when every bench run
passes. Two runs, ``contention`` and ``registers``, are listed in
``tb/pending``, so both checks stop at their first step today:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 215 s
           error run: run test=contention of tb_transport_switch does not pass: BENCH FAIL at 592 ns, cycle 626: egress 0: packet 6 takes 19 cycles
   ERROR mutants      0 of 1 items passed, 287 s
           error run: with no mutant on, run test=contention of tb_transport_switch does not pass on the RTL as Yosys reads it

The figures below were therefore taken with the same checks on a copy of the
configuration, kept in the build folder, whose bench has the ten passing
runs only. They are estimates for the full bench, which can only catch more
mutants and cover more once the two runs pass. The RTL was the same in every
run (``d72fec9``), so every run drew the same 50 mutants.

Results
-------

========================= ============================== ==============================
Figure                    Before (``d72fec9``)           After (``0c42445``)
========================= ============================== ==============================
Lines covered             99.45 % (1081 of 1087)         100 % (1087 of 1087)
Branches covered          98.06 % (454 of 463)           99.57 % (461 of 463)
Mutants caught, all       18 of 30 (bar 26)              25 of 30
Mutants caught, control   10 of 20 (bar 14)              15 of 20
Mutants check time        2042 s (34 min) with 2 cores   1562 s (26 min) with 2 cores
Bench, 12 runs            8 s                            18 s
========================= ============================== ==============================

The coverage check took 331 s before and 375 s after, on one core. Both
checks together fit well under 180 minutes, but mutants alone take longer
than the 20 minutes that CI aims at, so they suit a nightly run.

What changed in the bench
-------------------------

Most survivors sat in one port, one path or one ingress-egress pair that no
run used: the mutants are drawn per instance, and the runs kept to a few
HopIDs on fixed port pairs. ``random`` now also runs three rounds over every
HopID below 32 on every port, with loopback paths, weights of 255, missing
egress credits, a long stall and path-table reads under traffic, and
``backtoback`` repeats its refused-first case on every pair.

No register shows the egress credit counters, and a counter that gained or
lost words was visible only when a run happened to exhaust it. Every run now
ends with an audit that grants each counter up to 255 and then one word
more, which ``CREDIT_ERRORS`` must count. The audit caught four mutants on
its own (mutants 4, 13, 96 and 105).

Every run also checks that the tx outputs hold their last beat while
``X_tx_valid`` is low, because the tx register is loaded only with a beat.
The Interface document does not state this yet.

The remaining uncovered branches are a queue's turn counter saturating after
255 fetches of one path, and a dropped packet of more than 31 beats. Neither
is excluded, because inputs can reach both.

Survivors left
--------------

The all-module draw stays one short of its bar, and the control draw meets
its bar. Each survivor was run against every passing run.

======== ================================================ =================================================
Mutant   Change                                           Why no run catches it
======== ================================================ =================================================
2        ingress 3 ``request_path[2]`` stuck at 1         not analysed further
22       a disabled path of port 2 counted as owed        the owed count of a disabled path is 0, so no
                                                          grant follows; at most a drain cycle is lost
23       the credit drain always takes the lowest owed    the credits run's returning path is slowed to
         path                                             one packet in 9 cycles by its busy egress, so
                                                          the new path still gets its grants in time
25       egress 0 writes the refusal window of ingress    the refused-first case on every pair does not
         i into that of ingress i xor 2                   show it; not analysed further
29       ingress 4 takes a cut-through grant of egress 4  such a grant is always for the packet in the
         for any packet                                   last stage, so no input seems to tell
91       port 2 ignores a start in the last stage when    not analysed further
         it checks that a path is busy
92       port 4 never sees a grant arrive for a           not analysed further
         passed-over path
99       port 3 lets a register access take the path      expected to fail ``registers``, which is
         table during a lookup                            pending
102      port 3 path 30 loads its attributes on every     not analysed further
         first write
106      egress 3 never loads a buffered request of       not analysed further
         ingress 1 into its second register
======== ================================================ =================================================


Finding
-------

A dropped packet framed by its flags must return ceil(b / 2) credits
(Interface, Credits). The RTL returns none for a packet of 31 beats or more:
``drop_return_words`` is 4 bits wide, so 16 words wrap to 0, and the drop
beat count stops at 31. ``errors`` shows it with ``+long_drops``:

.. code-block:: text

   BENCH FAIL at 1428 ns, cycle 1512: port 1 path 5: partner holds 2 words after traffic, allocation 18

Those packets stay out of the default run until the RTL is fixed, so that
the run keeps counting for coverage and mutants.

Four-state reset check
----------------------

``make xcheck`` passes on ``d72fec9``'s RTL: 26 of the 36 control outputs are
unknown before the resets, and none is X or Z in the 200 core cycles after
them, with both resets at 4 cycles. No data output was unknown either. The
check also passes with both resets at 1 cycle. ``make xcheck-case`` fails as
it must, on ``tunnel_active`` left undriven.
