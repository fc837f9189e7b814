ECO of release 1.0, bench
=========================

Ten faults were found at the pins of release 1.0 after its sign-off
(design review findings 45 to 54). This record gives the bench's view of the
ECO that mends them: each fault's new case on release 1.0 and on the ECO's
RTL. No layout of the ECO has been run yet, beyond the flow through global
placement that CI runs.

How it was run
--------------

``make eco-tree`` copies the released files into ``build/eco/tree`` and
applies the patches of ``eco/patches`` in order: 10 (egress), 20 (ingress),
30 (register port), 50 (the bench's new cases) and 60 (the message model).
``make eco-bench`` runs ``signoff run signoff/transport_switch_eco.toml
--only design,bench,coverage,mutants`` there. ``make eco-bench-case`` builds
a second tree with the bench patch alone, so that the new cases run on the
released RTL, and passes only when the bench fails there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Case, run
     - Release 1.0
     - ECO
   * - (n) order after refusals, ``contention``
     - ``BENCH FAIL ... egress 0 HopID 20: first beat e2ce3c87..., expected packet 647 from port 0``
     - pass
   * - (o) output HopID 44, ``credits``
     - ``BENCH FAIL ... egress 0 packet 1429 charged to HopID 44, which has no dedicated counter (PATHS 32)``
     - pass
   * - (p) 64-word bound, ``credits``
     - not reached on 1.0, since (o) stops the run first. With (o) mended alone: ``port 0 holds 79 words granted and not returned ..., more than its 64-word buffer``, rising to 128, and 7 of 14 packets a port lost
     - pass
   * - write across a core reset, ``reset_core``
     - ``BENCH FAIL ... register 141c reads 047ee800 after a write of 0c7ee800 with a core reset 26 cycles and phase 1 after the request``
     - pass, 144 writes, 105 carried out again
   * - (q) one-beat framing, ``errors``
     - ``BENCH FAIL ... register 010c reads 00000003, expected 00000005``
     - pass
   * - crossings, ``make eco-regport-crossing``
     - ``REGPORT CROSSING FAIL``, 6 of 9 cases (reads of 0x00000000 acknowledged, an access never requested)
     - ``REGPORT CROSSING PASS``, 9 of 9
   * - rate from the buffer, ``backtoback``
     - ``17-beat packets from the buffer take 25.00 cycles each, more than 18``; one-beat packets 9.00
     - the same, fails
   * - buffered priority, ``contention``
     - ``16 buffered packets left at priorities 7 5 7 5 7 5 7 5 3 0 3 0 3 0 3 0``
     - the same, fails
   * - (m) stalled egress, ``stalls``
     - ``0 of 5 packets to ready egress 2 left in the first 200 cycles``
     - the same, fails

On the ECO's RTL the bench gave ``FAIL bench 13 of 16`` with only
``contention``, ``backtoback`` and ``stalls`` failing, each on the buffered
request pipeline's cases (findings 50 to 52), whose mend is not in the ECO
yet. The other nine runs pass, with ``bench_packet_cycles`` 17 and
``bench_cut_through_cycles`` 7 as on release 1.0. On release 1.0 the
mended bench gave ``FAIL bench 10 of 16``: ``contention``, ``credits``,
``errors``, ``reset_core``, ``backtoback`` and ``stalls``.

Changes to existing cases
-------------------------

With the port-wide bound of patch 20, the partners of ``contention``,
``stalls`` and ``random`` held up to 186, 121 and 138 words of paths
disabled earlier, which release 1.0 granted again and the ECO does not.
Those runs now spend the stale words with dropped packets where a case
ends (``spend_stale_words``), and ``stalls`` resets the core before case
(g), whose enabled allocations on port 0 came to 90 words. This moves the
random draws of those runs. The packets from the buffer are measured in
``backtoback`` rather than in ``workload``, whose activity gives the power
figure.

Size
----

CI's flow of the ECO tree (patches 10 to 30) gave 21,311.5 um2 of cells
after the scan swap, a starting utilization of 56.59% in the released
outline, against 20,894.1 um2 and 55.8% for release 1.0:

.. code-block:: text

   floorplan: cells 21311.5 um2, macros 8219.4 um2, core 227.93 x 228.96 um, utilization 56.6%

The floorplan check holds the starting utilization to 56% within half a
point, so the ECO misses it by 0.09 points, and the miss stands in
``signoff/pending`` as ``eco_floorplan_utilization``. An earlier synthesis
of the first forms of the same patches gave 20,872 um2 (55.7%); the
ingress's port count, whose final form keeps the count exact after a
return of credits never held, accounts for most of the difference (about
50 um2 a port by its engineer's estimate), and the mapper's spread for the
rest. The mends must shrink, or the outline be derived anew, which the
fixed outline does not allow.

Coverage and mutants on the passing runs
----------------------------------------

While three runs fail, ``signoff`` measures neither coverage nor mutants,
so both stand in ``signoff/pending``. As a probe, a copy of the ECO tree
whose bench kept the nine passing runs (``contention``, ``backtoback`` and
``stalls`` left out, not committed) ran ``--only coverage,mutants``:

============================ ==============================================
Figure                       ECO, nine runs
============================ ==============================================
Lines covered                100 % (1,120 of 1,120)
Branches covered             99.59 % (486 of 488)
Mutants caught, all          26 of 30 (bar 26); survivors 2, 27, 30, 31
Mutants caught, control      18 of 20 (bar 14); survivors 91, 107
============================ ==============================================

The survivors are ``request_path[2]`` of ingress 3 stuck at 1, a bit of
ingress 4's grant test, a priority bit of ingress 1's candidate in the
new-packet comparison, the queue's free-word search, ingress 2's
``d6_tag`` in ``path_busy``, and egress 3's buffered flag of ingress 1.
Three of them sit in the logic that the buffered request mend changes. The
three runs left out may catch some of them; they have not been answered
yet.

The buffered request pipeline
-----------------------------

A mend of findings 50 to 52 was written but is not applied: it is kept as
``eco/candidates/40-buffered-requests-rtl.patch``, which applies after
patch 30. The queue keeps a next-packet slot beside its read stream, finds
the packet after the streaming one, of its own path or another, and
requests it while the stream still carries the packet before it. A stalled
egress leaves the ingress's source free: a packet read from the buffer is
left at the egress's stall record and resumed later, and a buffered
request waiting there is cancelled and its path passed over until the
egress takes beats again.

Applied after patches 10 to 30, with the bench patch, it gives:

=================================== ======================= ========================
Figure                              First part (requests)   Whole candidate
=================================== ======================= ========================
``contention``                      pass                    pass
``stalls``                          fail, 0 of 5 as before  pass
``backtoback``, 17-beat packets     19.57 cycles (bar 18)   19.57 cycles (bar 18)
Runs, all 12                        not noted               44 s (guideline 40 s)
Cells after the scan swap           21,574 um2              21,777.6 um2
Starting utilization                57.1%                   57.5%
=================================== ======================= ========================

Its engineer measured 7.00 cycles a one-beat packet from the buffer
against 2. Meeting 18 would need a register of the next packet's first
word in each ingress, and 2 a second buffered request in flight at an
egress. It also adds a rule that the Interface must state: an egress that
takes no beat for 3 cycles counts as stalled, and a packet from the buffer
that meets it is left at its stall record and resumed later. The random
run with seed 5 (not the bench's seed 3) fails on it: a packet left at a
stall on its first beat leaves about 30 cycles after its grant, charged to
the pool chosen at the grant, beyond the bench's 10-cycle window. The
outline is fixed, so the candidate must shrink by about 600 um2 beyond the
other patches' 45, or the ECO needs a new outline, before it can be
applied, and the rates and the seed-5 case need an answer first.

What was not run
----------------

The ECO's coverage and mutants on the whole bench (listed in
``signoff/pending`` while three runs fail), gate-level simulation,
equivalence, the layout beyond global placement, timing, and the stage
margin check's new case, which needs a routed block.
