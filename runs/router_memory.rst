Router memory on a 48 GB machine
================================

``make signoff`` from a clean clone of ``484351e`` stopped before detailed
route on 48 GB machines without swap: the stage's memory check wants 60 GB
of memory and swap, and 46 GB were free. This record measures what the
router needs, tries to fit it into the machine without changing the
routed result, and gives the change that the flow now makes.

Rebuild to global route
-----------------------

``make -f flow/flow.mk FLOW_BLOCK=transport_switch FLOW_THREADS=8
build/flow/7_global_route.odb`` ran from an empty ``build/`` on ``484351e``
(cores 0 to 7). This machine was about twice as fast as the one of the
release rebuild:

============== ======== ================
Stage          Time (s) Peak memory (GB)
============== ======== ================
1_synth        184      2.1
2_floorplan    21       1.2
3_pdn          91       2.4
4_global_place 504      2.8
5_place        212      2.2
6_0_cts_tree   364      3.5
6_1_cts        2,260    4.3
6_2_shift_hold 105      2.9
7_global_route 1,418    6.2
============== ======== ================

Synthesis gave 155,747 cells, the floorplan 55.8%, and global route ended
with ``grt: tns max 0.0``, ``wns max 0.0`` and ``worst slack min 9.8``,
run 7's global figures.

How the router's memory grows
-----------------------------

The router (OpenROAD 26Q2) cuts each iteration into workers of a few
gcells, and runs them in four batches so that neighbours never run
together. It prints its violation count only when a batch ends, which is
why its progress lines read "0 violations" up to about 25% of the first
iteration. The probes below sampled each router's resident size every
20 s. They show that memory rises through each batch and falls only when
the batch ends: the router holds every worker of a batch, a quarter of the
block, until the batch is committed. The thread count only sets how fast
the batch fills (the design review's finding 35 measured 29.5 GB at 4
threads and 32.1 GB at 8, at 20% of the first iteration).

Probes on a quick block
-----------------------

To compare allocators side by side, a scratch script (not committed) placed
``3_pdn.odb`` without timing (``global_placement -density 0.64``,
``detailed_placement``) and routed it globally with the block's layer
adjustments (667 s, 3.4 GB). It has 146,176 nets and no clock tree. Each
probe then ran ``detailed_route -droute_end_iter 1`` at 3 threads in a
memory control group of 18 GB:

===== ========================================== =================================================
Probe Allocator                                  Resident size
===== ========================================== =================================================
A     glibc                                      rose to 17.0 GB in the first batch and stayed
                                                 there; ended at the 18 GB limit at 40%
B     glibc, ``arena_max=1``                     pin access was still running after 45 minutes
                                                 (18 minutes in A); stopped
C     glibc, mmap and trim thresholds 128 kB     rose to 15.8 GB and stayed; ended at the limit
                                                 at 40%
D     jemalloc (Debian's ``libjemalloc2``,       14.9 and 16.0 GB at the ends of batches 1
      ``LD_PRELOAD``)                            and 2, 3.6 to 4.0 GB between them; ended at the
                                                 limit in batch 3, at 70%
===== ========================================== =================================================

glibc keeps a finished batch's memory and the next batch adds to it;
jemalloc hands it back between batches. Neither lowers a batch's own peak.

The block itself, jemalloc, no swap
-----------------------------------

The flow's ``flow/lib/detail_route.tcl`` then ran on the rebuilt
``7_global_route.odb`` at 8 threads with jemalloc preloaded and no swap
(16:59 to 17:37 UTC):

- pin access took about 7 minutes, at 2.1 GB;
- the first iteration's four batches peaked at 32.8, 36.1, 42.2 and
  46.0 GB, falling to 5 to 18 GB between them;
- the first iteration ended with 46,596 violations, the count of run 7
  (with glibc) in its record;
- the second iteration's first batch reached 42.4 GB at 20%, and the
  kernel then ended the router at 49.0 GB (``Out of memory: Killed
  process ... anon-rss:49012492kB``), after 2,306 s.

So the block's route needs more than the machine's 48 GB whatever the
allocator, and swap stays necessary. jemalloc was not taken into the flow:
it does not remove the need, and only its first iteration was compared
with run 7.

What the flow does now
----------------------

The memory check before detailed route and the three stages that route
again is unchanged (60 GB of memory and swap, from run 6's 47.5 GB of
memory and 10.7 GB of swap). When memory and swap are short and make runs
as root, the stage now adds the swap file of ``make swap`` itself (32 GB,
or more if that is short, at ``/var/cache/flow.swap``), leaves it in use
and checks again. Without root, or with ``FLOW_AUTO_SWAP=0``, it stops with
the message as before, so on such a machine ``make signoff`` still can't
finish. The route itself is run 7's: swap changes no result (the release
rebuild routed with swap and equalled run 7).

``make route-memory-case`` (in ``make test``) runs the check with a need of
100,000 GB and no swap added, and passes only if the check stops. With the
need set to 1 GB on the command line it fails, as it must:

::

   route-memory-case: the check let a stage needing 1 GB start

With ``FLOW_AUTO_SWAP=0`` the stage stops as it did on the two machines:

::

   flow: detailed route needs about 60 GB of memory and swap, and 46 GB are free; add swap with 'make swap' (as root) or stop other jobs

With the default, on this machine as root:

::

   flow: detailed route needs about 60 GB of memory and swap, and 46 GB are free; adding swap
   flow: 32 GB of swap on /var/cache/flow.swap
   flow: 78 GB of memory and swap free for detailed route

The route went on from there at 8 threads (cores 0 to 7) and was stopped
at 20:21 UTC, so that this work could land; it did not reach its end.
Pin access ended at about 19:24. The first iteration ended at about 19:54
with 46,596 violations, run 7's count; the resident size stayed at 45.6
to 47.6 GB from its second batch on, and the machine swapped. At 20:20 the
second iteration was at 80% (14,028 violations so far) with 10.6 GB of
swap in use. The whole stage with swap, and the routed ECO stages after
it, were not run again in this session.
