Bench coverage and mutants
==========================

The coverage and mutants checks of ``signoff`` run the twelve bench runs
and pass only when each of them passes with no mutant on. The bench was
improved in three rounds, each on fixed RTL, so that each round's checks drew
the same mutants before and after the bench changes. The third round
answers the mutants that the RTL after the freeze change drew.

First round
-----------

In the first round two runs, ``contention`` and ``registers``, did not pass
yet, and both checks stopped at their first step:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 215 s
           error run: run test=contention of tb_transport_switch does not pass: BENCH FAIL at 592 ns, cycle 626: egress 0: packet 6 takes 19 cycles
   ERROR mutants      0 of 1 items passed, 287 s
           error run: with no mutant on, run test=contention of tb_transport_switch does not pass on the RTL as Yosys reads it

The figures of this round were therefore taken with the same checks on a
copy of the configuration whose bench had the ten passing runs only. The
RTL was the same in every run (``d72fec9``), so every run drew the same 50
mutants.

Results of the first round
^^^^^^^^^^^^^^^^^^^^^^^^^^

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

What changed in the first round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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

Survivors of the first round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The all-module draw stays one short of its bar, and the control draw meets
its bar. Each survivor was run against every passing run. The numbers are
those of this round's draw, which the second round's RTL changed.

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


Second round
------------

The second round started from ``16ac43e``, on which all twelve runs pass.
Coverage passed, and the mutants check met the control bar but caught 23 of
the 30 all-module mutants against a bar of 26. The RTL did not change in
this round, so both mutant checks drew the same 50 mutants. The bench
figure is the sum of the twelve runs' simulation times that the bench check
reports.

Results of the second round
^^^^^^^^^^^^^^^^^^^^^^^^^^^

========================= ============================== ==============================
Figure                    Before (``16ac43e``)           After (``2a7a88c``)
========================= ============================== ==============================
Lines covered             100 % (1111 of 1111)           100 % (1111 of 1111)
Branches covered          99.58 % (479 of 481)           99.58 % (479 of 481)
Mutants caught, all       23 of 30 (bar 26)              27 of 30
Mutants caught, control   15 of 20 (bar 14)              18 of 20
Mutants check time        593 s                          904 s with 4 cores
Coverage check time       254 s                          347 s with 2 cores
Bench, 12 runs            19.8 s                         23.0 s
========================= ============================== ==============================

The cores of the checks before were not recorded, and the coverage check
after shared the machine with a bench check, so the check times compare
only roughly. The two branches still not covered are a queue's turn
counter saturating after 255 fetches of one path and the drop beat count
stopping at 255, which no run reaches.

What changed in the second round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutants 20, 21, 31 and 91 changed the order or the timing in which the
switch serves packets or grants credits, which the reference model does
not predict. The bench now checks four scheduling rules of the Interface
and Specification documents in directed cases on every port, as the
testbench document describes. Mutants 24, 92 and 108 sat in a buffer word,
a path and an egress slot that no run used in the way that shows them, and
the new cases reach them on every port. A core reset separates each new
case from the rest of its run, so that the credit rules for software hold
throughout.

======== ================================================ ============== ==================================================
Mutant   Change                                           Run            Case that catches it
======== ================================================ ============== ==================================================
20       disabled path 17 of port 2 counted as owed       ``credits``    the drain takes a turn on the disabled path, so
                                                                         the new path waits 3 cycles between grants
21       port 4's drain always takes the lowest owed      ``credits``    the new path gets no grant while path 1 returns
         path                                                            a word every cycle
24       buffer word 36 of port 3 reads its one-beat      ``credits``    case (a) on every port fills all 64 words with
         flag inverted                                                   packets that end in them
31       ingress 1 takes a tie with an odd priority for   ``contention`` the buffered priority-7 packet waits for the
         the new packet                                                  end of the stream
91       port 2 misses a start at the end of the delay    ``contention`` the second packet of a path passes the first
         line in its path-busy check                                     at one point of the sweep
92       port 4's path 29 stays passed over after the     ``contention`` the passed-over packet never leaves
         credit arrives
108      egress 3 does not check again ingress 1's        ``stalls``     the loser is sent on an empty shared pool
         waiting buffered request
======== ================================================ ============== ==================================================

Mutants that change no output
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three all-module survivors change no output for any input, with
``scan_en`` low as the sign-off holds it. The proof of the check did not
finish for them within its time, so they still count as survivors.

Mutant 2 sets bit 2 of ingress 3's ``request_path``, which reaches the
egresses only as the path of a buffered request. The egress reads a
request's path only for the refusal window, and that window only makes a
cut-through request in the second stage ineligible. A cut-through request
stays there one cycle and enters it from the first stage in the cycle
before, so the path that the window compares is then always that of a
cut-through request. The refused path and the window's path are also
taken only from cut-through requests.

Mutant 23 drops the reset of egress 0's refusal window count for ingress 4,
which then keeps its old value, at most 3. The count only matters above 1
and falls by one a cycle after the reset, so it is at most 1 from the third
cycle after the reset's release. In the two cycles before that the second
request stage is still empty, because no ingress sends a request in the
first two cycles after the release.

Mutant 28 makes ingress 4 see a cut-through grant from egress 4 for any
packet at the end of its delay line. A cut-through grant from egress 4
reaches the ingress exactly three cycles after its request, and the delay
line moves the requesting packet from cycle 3 to cycle 6 in those same
three cycles. A grant from egress 4 therefore only arrives while a packet
for egress 4 is at the end of the delay line, and then both forms agree.

Survivors left
^^^^^^^^^^^^^^

Both control survivors change outputs only in narrow cases, and the bench
does not reach them.

======== ================================================ =================================================
Mutant   Change                                           Why no run catches it
======== ================================================ =================================================
97       port 4 takes a reused lookup's priority from     a register access that takes the reuse cycle
         the path-table output                            changes one packet's priority; only an
                                                          arbitration at that moment shows it, and no
                                                          check predicts the order there
102      port 3 path 30 loads its priority and weight     the extra loads repeat the last queued packet of
         from every beat at the end of the delay line     path 30, unless a path-table write moves the
                                                          path to another egress while its packets wait
======== ================================================ =================================================

Third round, after the freeze change
------------------------------------

The change after freeze took out the twin registers that synthesis merged,
and computes the same-HopID flag ``rx_q_same`` from the rx register. The RTL
that the mutants check reads changed with it, so the check drew a new set of
mutants. On ``1e13ea9`` it passed, with 26 of the 30 all-module mutants
caught (bar 26) and 18 of the 20 control mutants (bar 14), in 1102 s. Its
own proof replaced mutants 16, 18 and 108 as equivalent, and it set mutant 98
aside by its rule for idle RAM pins and unused reads. Six mutants survived.

Survivors of the third round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutants 2, 28, 97 and 102 are the same changes as in the second round,
because the draw comes from each expression's own text. Mutant 24 is the
second round's mutant 23 under a new number. Mutant 14 is new.

======== ======= ================================================ ===================================================
Mutant   Draw    Change                                           Answer
======== ======= ================================================ ===================================================
2        all     ingress 3 ``request_path[2]`` stuck at 1         proved, ``m002_ingress_path`` and
                                                                  ``m002_buffered_path``
14       all     ingress 3 path 13's ``passed_port`` bit 2        caught by ``credits``, pass-over on every path
                 inverted after its multiplexer, so the port
                 that ends a pass-over flips in every cycle
24       all     egress 0's reset of the refusal window count     proved, ``m024_ingress_reset`` and
                 of ingress 4 written beyond the array, so the    ``m024_window_reset``
                 count keeps its value through a reset
28       all     ingress 4 takes a cut-through grant of egress    proved, ``m028_egress_grant`` and
                 4 for any packet at the end of its delay line    ``m028_grant_port``
97       control port 4 takes a reused lookup's priority from     caught by ``registers``, reused entry
                 the path-table output
102      control port 3 path 30 loads its priority and weight     caught by ``registers``, rerouted path
                 in every cycle in which the end of the delay
                 line holds a path-30 packet, written or not
======== ======= ================================================ ===================================================

The proved mutants change no output for any input from a start of zeros,
with ``scan_en`` low as the sign-off holds it. The proofs are in ``make mutant-proofs``, which the
testbench document describes, and all eight cases ended as expected:

.. code-block:: text

   PASS m002_buffered_path (9 s)
   PASS m002_ingress_path (10 s)
   PASS m024_ingress_reset (10 s)
   PASS m024_window_reset (8 s)
   FAIL m024_without_assumption (12 s)
   PASS m028_egress_grant (11 s)
   PASS m028_grant_port (11 s)
   FAIL m099_covered_caught (71 s)
   MUTANT PROOFS PASS: 8 cases ended as expected

The two cases that fail are the failing inputs. ``m024_without_assumption``
drops the ingress property that ``m024_window_reset`` assumes, and
``m099_covered_caught`` compares two whole egresses, one with mutant 99,
which ``backtoback`` catches. The check's own proof does not finish for
mutants 2, 24 and 28, so it still counts them as survivors.

What changed in the third round
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 14 inverts the bit after the multiplexer that either loads the
refusing egress or holds the last one, so it flips the bit in every cycle.
A pass-over then ends only on a grant that arrives at the refusing egress in
every other cycle, or at the egress whose number differs in bit 2 in the
others. Grants that arrive in two or more consecutive cycles still end it,
which is why case (a), with eight grant messages to each egress, did not show
it. ``credits`` now
passes over one packet on path h of every ingress, for every h below 32, and
releases each with a single one-word grant, 3 cycles after the grant of the
ingress before. It repeats this with the grants one cycle later, so that in
one of the two the packet's own grant falls in the wrong cycle, and the other
grants with it.

Mutant 97 is caught by the reused-entry case of ``registers``, on ingress 4,
when the pair of path-5 packets comes 10 cycles into the stream.

Mutant 102's extra loads copy the priority of the packet at the end of the
delay line. That differs from the last queued packet's only when a packet of
the path cuts through while older packets of the path wait in the buffer.
The refusal window keeps that from happening on one egress, so it takes a
path-table write that moves the path to another egress between two of its
packets. ``registers`` now does that on every port, over 8 timings, and in 6
or 7 of them per port the first two packets are buffered for the old egress
and the third cuts through to the new one. The reference model accepts
either route for packets that arrive while such a write is in flight.

Results of the third round
^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutants check ran again on ``e748293``, with the three new cases, and
drew the same 50 mutants. It caught mutant 14 in ``credits`` and mutants 97
and 102 in ``registers``:

.. code-block:: text

   14 caught test=credits     ingress 3 path 13: the packet passed over at egress 0 did not leave after its grant
   97 caught test=registers   ingress 4, pair at 10: 3 packets at egress 0, the first of path 5, not the priority-3 one of path 6
   102 caught test=registers  ingress 3, packets at 14: 3 packets at egress 4, the first of path 30, not the priority-3 one of path 31

``59e6d23`` then shortened the sweeps and waits of these cases, because the
twelve runs had grown past the 40 s of simulation that the bench aims at. The
check on ``59e6d23`` drew the same mutants again and caught the three in the
same runs, mutant 102 at the 13th cycle of its sweep.

========================= ==================== ==================== ====================
Figure                    ``1e13ea9``          ``e748293``          ``59e6d23``
========================= ==================== ==================== ====================
Mutants caught, all       26 of 30 (bar 26)    27 of 30             27 of 30
Mutants caught, control   18 of 20 (bar 14)    20 of 20             20 of 20
Survivors left            2, 14, 24, 28, 97,   2, 24, 28            2, 24, 28
                          102
Mutants check time        1102 s               1403 s               1370 s
Bench, 12 runs            not measured         45 s                 47 s
``cut_through_cycles``    7                    7                    7
``packet_cycles``         17                   17                   17
========================= ==================== ==================== ====================

The three survivors left are the proved mutants 2, 24 and 28. The bench
figure is the simulation time that the bench check reports for the twelve
runs. Both checks after the change ran beside a mutants check on the same
seven cores, so their 45 s and 47 s are high, and the check notes them as
over 40 s. The twelve runs simulate 167 us on ``e37b342`` (33.5 s alone) and
187 us on ``59e6d23``, which at the same speed is an estimated 38 s alone.
Coverage was not run in this round.


Finding
-------

A dropped packet framed by its flags must return ceil(b / 2) credits
(Interface, Credits). The first round found that the RTL returned none for
a packet of 31 beats or more, because ``drop_return_words`` was 4 bits wide
and the drop beat count stopped at 31. The RTL now counts to 255 and
returns eight bits, and ``errors`` sends 31- and 34-beat drops with
``+long_drops``, which its entry in ``design.json`` sets. It passes.

Four-state reset check
----------------------

``make xcheck`` passes on ``d72fec9``'s RTL: 26 of the 36 control outputs are
unknown before the resets, and none is X or Z in the 200 core cycles after
them, with both resets at 4 cycles. No data output was unknown either. The
check also passes with both resets at 1 cycle. ``make xcheck-case`` fails as
it must, on ``tunnel_active`` left undriven.


Another draw
------------

The three rounds above judged the bench on the check's default draw. A
probe with another draw, ``signoff run --only mutants --seed 7`` on the
frozen RTL of run 7, failed: 21 of 30 caught over all modules (70 %, bar
85 %) and 15 of 20 in control (75 %, bar 70 %). Most survivors again sat on
one port, egress or ingress pair that the directed cases never reached, so
the new checks run on every port or every pair:

- ``latency`` sends HopID 0 from every ingress to every egress, loopback
  included, each within 8 cycles (mutants 15 and 112).
- ``contention`` runs case (e) on every egress, again with 36-word paths so
  that both ingresses always wait, and puts a priority-0 packet beside a
  priority-7 stream of back-to-back packets for every ordered pair of
  ingresses (mutants 30 and 107).
- ``errors`` sends dropped packets that pause after their first beat and
  dropped packets ended by the next first beat, on every port (mutant 28).
- ``registers`` reads the path table of every port while its one-beat
  packets alternate between two paths, within the same bound as with
  reused entries, in case (l) (mutant 1).
- ``stalls`` diverts a cut-through packet at its second-to-last beat and
  sends a packet to another egress at once, on every ingress and egress
  (mutant 22).
- ``credits`` releases passed-over paths in falling priority, one shared
  word at a time, checks that a passed-over path never delays its ingress's
  other packets past 8 cycles, and charges every fifth one-beat packet of a
  dedicated stream to a 4-word pool (mutants 8, 18 and 113).

Mutant 12 (the acknowledge synchronizer's reset stuck low) is proved to
change no output in functional mode by ``m012_ack_sync_reset``, and
``m012_one_edge_reset`` shows the difference that a reset of one edge in test
mode would make, which the 4-cycle minimum reset excludes. The check still
counts it as a survivor, because its own proof leaves out the kit cells of
the reset synchronizer.

========================= ============================== ==============================
Figure                    Before (``2845f26``)           After (``4855529``)
========================= ============================== ==============================
Mutants caught, all,      21 of 30 (70 %)                28 of 30 (93.3 %)
seed 7
Mutants caught, control,  15 of 20 (75 %)                18 of 20 (90 %)
seed 7
Mutants, default draw     27 of 30, 20 of 20 (run 7)     27 of 30, 20 of 20
Lines, branches covered   100 %, 99.6 % (run 7)          100 %, 99.58 % (479 of 481)
Bench, 12 runs            all pass                       all pass, packet 17, cut-through 7
Mutants check time        1951 s at -j 6                 2006 s (seed 7), 1777 s (default)
========================= ============================== ==============================

Every run of this round shared the machine with a detailed route. The
bench check notes that the runs now take 63 s against its 40 s guideline.
Three mutants of the seed-7 draw still survive, and no proof covers them:

- 26, bit 3 of path 22's head pointer reset value at port 3. The value is
  read only before the path's first word is linked, and an empty path is
  never resumed, so no output seems to change. A proof over the whole
  ingress was undecided after 300 s.
- 105, the queue reset held in ``new_turn`` at port 2. A new packet ties
  with a buffered one only in the one idle cycle of the buffer's read
  stream, which no run times a fresh path to.
- 106, bit 3 of port 1's ``turn_count`` stuck high. The queue's candidate is
  two cycles old, so after each buffered packet the next fetch goes to
  another eligible path whatever its weight, and the turn count matters only
  when cut-through traffic delays a fetch. Weights among one ingress's
  buffered paths therefore have little effect. The Interface allows up to
  ``weight`` packets a turn, so this is within it, but it is a reading of
  the RTL that no run has checked yet.

Gate-level simulation of this longer bench was then run on run 7's
netlists, ``signoff run --only gatesim -j 6`` on ``8da261b``, and passed 24
of 24 items in 1,621 s, every run from three random starts and from all
ones on the synthesised and the final netlist.

Answers to the three survivors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The check mutates the netlist that Yosys reads, so each survivor was
reproduced as the nearest RTL edit in a copy of the RTL, in its own port
alone, and the bench was built with Verilator on that copy and on the RTL.
Mutant 105 now fails a bench run, mutant 26 is proved to change no output,
and mutant 106 stays a survivor because the Interface allows what it does.

======== ================================================ ===================================================
Mutant   Change                                           Answer
======== ================================================ ===================================================
26       bit 3 of path 22's head reset value inverted in  proved, ``m026_head_reset`` with
         port 3's queue, so the head names word 8         ``m026_resume_written``, ``m026_divert_record``
                                                          and ``m026_delay_line``
105      ``new_turn`` held in reset at port 2, so a tie   caught by ``contention``, the tie after one won
         always goes to the buffer                        by the buffer
106      bit 3 of port 1's ``turn_count`` stuck at 1      none, allowed by the Interface
         after an increment
======== ================================================ ===================================================

Mutant 105. A new packet ties with the ingress's best buffered packet when
it reaches its decision while the source is free or cutting through. The
existing case gives the first tie to the buffer, which the mutant does as
well. The new case in ``contention`` holds a path-24 packet passed over on
every ingress while a stream of two-beat packets goes to the same egress,
and releases it with one credit 16 cycles into the stream, in three rounds.
In the first the stream has priority 3 and loses at once. In the other two
it has priority 7, and each such round ends with a tie that the buffer
wins, so the third must start on the new packet's turn and let one more
packet of the stream ahead:

.. code-block:: text

   ingress 2: 9, 10 and 10 stream packets ahead of the buffered one                              (RTL)
   BENCH FAIL at 3782 ns, cycle 4005: ingress 2: a tie after one won by the buffer let 9 stream
   packets ahead, 9 with priority alone                                               (copy with 105)

A first version of the case streamed one-beat packets of 16 paths in every
cycle and failed on the RTL itself. Every packet that lost a tie was written
to the buffer, and writes of one-beat packets in every cycle leave the
single port no read cycle, so the buffered packet was read only after the
stream had ended and no second tie came.

Mutant 26. The reset value of a head is read only until the path's first
word is linked. A fetch takes only a path with packets queued, and the head
of the packet that the writer is filling matters only for such a path, so
only a resume could read it. A stalled packet is resumed once its last beat
is in the buffer, and that write links a word of the path. A proof of this
over the whole ingress was undecided after 300 s, so it is split into steps,
each assuming the one before, as the testbench document describes:

.. code-block:: text

   PASS m026_delay_line (4 s)
   PASS m026_divert_record (14 s)
   PASS m026_resume_written (13 s)
   PASS m026_head_reset (9 s)
   FAIL m026_without_assumption (10 s)

The whole set, ``make mutant-proofs``, ended with ``MUTANT PROOFS PASS: 15
cases ended as expected`` in about four minutes on one core.
``m026_without_assumption`` lets the queue resume any path, and its
counterexample resumes path 22 in the first cycle after a reset. The check's
own proof runs over the whole design, where it was undecided before, so it
may still count mutant 26 as a survivor.

Mutant 106. The turn count only decides whether the candidate stays on the
path whose turn it is. The mutant's count rises faster than the RTL's, so a
path gets at most as many packets a turn as with the RTL, and never more
than its weight. The Interface grants up to ``weight`` packets a turn, so
the mutant is within it, and only a rule that the Interface does not state
could catch it. A probe that was not kept in the bench gave every ingress
a path of weight 4 and one of weight 1, eight buffered two-beat packets on
each, and then credits. The RTL and the copy with mutant 106 both sent
``ABABABABABABABAB`` on every ingress. The RTL itself gives one packet a
turn here, because its candidate is two cycles old, so a check for full
turns would fail on the RTL. The two differ only when a path of weight 3 or
more gets a third packet in one turn. That needs the source kept from the
buffer for a few cycles after each of the path's packets, for example by a
new packet that cuts through in the idle cycle, so that every fetch sees a
fresh candidate. Before a check can catch mutant 106, the Interface has to
state when a turn must run to its full weight.

======================== ========================== ==========================
Figure                   Before (``8da261b``)       After
======================== ========================== ==========================
Seed-7 survivors without 26, 105, 106               106
an answer
``contention``           29,010 cycles              30,430 cycles
Bench, 12 runs           231,324 cycles             232,744 cycles
Bench check, 12 runs     63 s (round above)         52 s
12 runs in a row, both   45.0 s                     46.8 s
benches at once
Mutant proof cases       10                         15
======================== ========================== ==========================

The bench check ran with ``--only design,bench -j 2`` on the shared machine
and passed, with ``packet_cycles`` 17 and ``cut_through_cycles`` 7. Run
times there vary by about a third between identical runs, so the cycle
counts compare the two benches better. At the bench's usual 5,000 cycles a
second, the new case costs about 0.3 s.

After the merge into main (``1b38911``), both draws, coverage and
gate-level simulation were run again, with ``signoff run --only`` beside a
detailed route on the same machine. The default draw is unchanged, and the
seed-7 draw's control figure rises by one mutant:

============================== ======================== ==========================
Check                          Result                   Run
============================== ======================== ==========================
Mutants, default draw          27 of 30 (90 %), 20 of   ``--only mutants -j 3``,
                               20 (100 %)               2,356 s
Mutants, seed 7                28 of 30 (93.3 %), 19 of ``--only mutants --seed 7
                               20 (95 %)                -j 3``, 2,571 s
Coverage                       100 % of lines (1,106),  ``--only coverage,gatesim
                               99.58 % of branches (479 -j 6``, 1,347 s
                               of 481)
Gate-level simulation, run 7's 24 of 24 items           same run, 2,242 s
netlists
============================== ======================== ==========================

The default draw's survivors are still 2, 24 and 28, which the earlier
proof cases cover. Of the seed-7 draw, 12 and 26 survive the bench and are
covered by the proof cases ``m012_ack_sync_reset`` and ``m026_head_reset``
(the check's own proof does not settle them), and 106 survives as
described above. The longest gate-level run, ``registers`` from the
second random start, took 100 s of simulation.
