Release rebuild from a clean clone
==================================

``make signoff FLOW_THREADS=8`` ran in a clean clone of main whose
``build/`` was an empty folder, to check that the committed files alone
rebuild the signed-off block of run 7 and its views, and pass sign-off at
the release bars. The release commit is ``a81e970``.

How the run went
----------------

At about 14 hours of flow stages, the run was longer than one working
session, so it ran in three parts. Each part started ``make signoff`` again
in the same clone and build folder, and make went on from the last finished
stage, since each stage is redone only when the content of its inputs, its
settings, the tool versions or the thread count change. Between parts the
clone was moved forward along main to later commits, none of which changes
any flow stage's input (they change the bench, the mutant proof cases, the
documents and the ``signoff`` recipe of the Makefile).

===== ============================== ================== ============================================
Part  Started (UTC), commit          Ended              What ran
===== ============================== ================== ============================================
1     2026-12-26 03:35, ``2845f26``  10:03, stopped     synthesis to detailed route and its
                                                        extraction; stopped six minutes into the
                                                        func ECO, which part 2 ran again from its
                                                        start
2     10:57, ``8da261b``             about 18:50, at    extraction, func ECO, clock wire restore,
                                     the session's end  shift ECO, setup swaps, clock pin repair,
                                                        fill and final views, GDS; the views were
                                                        cut part way
3     19:42, ``a81e970``             22:23, exit 0      the views beside the own checks, the whole
                                                        ``signoff run --release``, the views check
===== ============================== ================== ============================================

In part 3 make redid no flow stage: the log goes from the recipe straight
to the views and the own checks.

Stage time and memory
---------------------

Each stage's log ends with its time and peak memory (``/usr/bin/time``).
Every stage ran at 8 threads. The func ECO of part 2 ran beside the bench
checks of the record "Bench coverage and mutants" (three to six cores), so
stage times also depend on what else the machine ran.

============== ============= ========== ================
Stage          Rebuild (s)   Run 7 (s)  Peak memory (GB)
============== ============= ========== ================
0_tech         9             10         0.4
1_synth        344           313        2.1
2_floorplan    40            40         1.2
3_pdn          191           169        2.4
4_global_place 983           965        2.8
5_place        345           411        2.2
6_0_cts_tree   496           553        3.5
6_1_cts        4,702         4,202      4.2
6_2_shift_hold 228           216        3.0
7_global_route 2,590         2,682      6.2
8_detail_route 12,846        11,200     48.9, and swap
8_0_extract    195           164        1.4
8_1_eco        14,392        13,878     48.9, and swap
8_1_restore    27            26         1.5
(extraction)   125           187        1.4
8_2_eco        6,144         7,487      48.9, and swap
8_3_swap       729           826        5.0
8_4_fix        5,808         6,713      48.9, and swap
9_final        546           551        5.7
9_gds          34            46         1.3
Flow, in all   50,776        50,638
============== ============= ========== ================

Part 3 took 9,639 s by ``/usr/bin/time`` (2 h 40 min 39 s, peak 14.6 GB):
the views beside the own checks 2,025 s, ``signoff run --release``
7,301 s at its default core count, and the views check 313 s. With the
flow's 50,776 s, ``make signoff`` from an empty folder takes about 60,400 s
(16.8 hours) at 8 threads on this machine, not counting the 347 s of the
func ECO that part 1 lost when it was stopped.

The rebuilt block against run 7
-------------------------------

The files that leave the flow are run 7's:

=================== =========================================================
File                Against run 7's
=================== =========================================================
``9_final.v``       equal, byte for byte
``9_final.def``     equal, byte for byte (206,356,838 bytes)
``9_final.gds``     equal but for the library's and the structures' date
                    fields (26,101,049 records compared with those fields
                    blanked)
``9_final.spef``    equal but for its ``*DATE`` line
``9_final.odb``     same size; 929 bytes of its object tables differ
=================== =========================================================

Along the way, the synthesis netlist and the floorplan, power grid,
placement and shift hold databases equal run 7's byte for byte; the clock
tree repair database differs in 6 bytes and its log in one line (the wire
length after legalization, 1,018,148.2 against run 7's 1,018,148.6 um, as
the earlier clean build of ``2ddc23f`` also printed); the global route,
detailed route and ECO databases have run 7's sizes and differ in 677 to
1,268 bytes. The logs of detailed route, the shift ECO, the swap, the
clock pin repair and the final stage equal run 7's but for run times, and
the func ECO's differs only in the order of two lines. The detailed
route, func ECO, restore and shift ECO parasitics equal run 7's but for
the date line. So the differing database bytes change nothing that the
later stages, the netlist, the DEF, the GDS or the parasitics carry.

Own checks
----------

``make -j4 -k views own-checks`` printed the same figures as on run 7:
16 chains of 1,566 and 1,567 flops, every bit shifted through; core_clk
spread at the port registers 28.1, 21.7 and 18.5 ps from means of 395.5,
304.4 and 252.8 ps (SS, TT, FF), mgmt_clk 4.2, 2.5 and 2.4 ps; SLVT 2.5% of
171,537 cells; layer RC total -1.07% with M2 to M7 within the limits as
before; stage margins 95.5, 100.0 and 97.1%.

Sign-off at the release bars
----------------------------

``signoff run signoff/transport_switch.toml --release`` ran as the third
step of the recipe on the rebuilt block and views, in both modes at SS, TT
and FF, and ended in:

.. code-block:: text

   SIGNOFF PASS transport_switch: 29 passed; not applicable: lock, frozen, antenna, levels, faults

=============== ======= ===========================================================
Check           Result  Items, and time into the run
=============== ======= ===========================================================
lock            N/A     the clone has no locked limits beside it, so nothing was
                        compared (``signoff lock`` in the working checkout of main,
                        run after it: ``LOCK PASS``)
frozen          N/A     the configuration freezes nothing
rebuilt         PASS    10 of 10 items, 7 s
antenna         N/A     the kit has no antenna rules
size            PASS    2 of 2, 82 s
placement       PASS    4 of 4, 120 s
structure       PASS    7 of 7, 130 s
design          PASS    14 of 14, 138 s
grid            PASS    7 of 7, 263 s
crossings       PASS    6 of 6, 378 s
equiv           PASS    6 of 6, 730 s
lvs             PASS    7 of 7, 1,061 s
rtl             PASS    6 of 6, 1,112 s
bench           PASS    16 of 16, 1,351 s (the runs 52 s in all)
electrical      PASS    13 of 13, 1,703 s
parasitics      PASS    3 of 3, 1,703 s
slack           PASS    48 of 48, 1,712 s
corners         PASS    11 of 11, 1,712 s
coverage        PASS    3 of 3, 2,028 s
macros          PASS    11 of 11, 2,342 s
power           PASS    4 of 4, 2,655 s
gatesim         PASS    24 of 24, 2,699 s
drc             PASS    3 of 3, 2,756 s (116 of the die's 576 windows, as sign-off
                        samples them)
mutants         PASS    2 of 2, 3,059 s (survivors 2, 24 and 28, the default draw's,
                        which ``make mutant-proofs`` proves change no output)
ir              PASS    2 of 2, 3,076 s
exceptions      PASS    3 of 3, 6,167 s
constrained     PASS    19 of 19, 6,169 s
clocks          PASS    16 of 16, 6,169 s
sdc             PASS    21 of 21, 6,171 s
routing         PASS    6 of 6, 7,298 s
levels          N/A     no macro is a hardened block with a GDS and no netlist
goals           PASS    3 of 3
faults          N/A     no [[fault]] is listed for this run
record          PASS    17 of 17: every main figure within 2% of ``runs/signoff.csv``
=============== ======= ===========================================================

The run was not ``--record``, so ``runs/signoff.csv`` still holds run 7's
figures. Each figure in it equals the rebuild's ``report.json`` to the
digits written: setup +4.597 ps, hold +8.901 ps, power 99.15 mW, 155,737
cells by the synthesis count, cell area 24,249.7 um2, core 52,187.8 um2,
die 54,180.2 um2, wire 1.19684 M um, 110,250 timed endpoints, 300 excepted,
12 exceptions, packets 17 cycles and cut-through 7. So the README's
figures stand for the rebuild as they are, and nothing differed to fix.

Views
-----

``make views`` (within ``make -j4 -k views own-checks``) wrote the views of
the rebuilt block, and ``make views-check`` passed 9 of 9: the abstract's
1,633 pins match the layout's pin shapes and labels; each of the six
timing models (func and shift at SS, TT and FF) gives the block's slack
at 1,629 ports within 1.0 ps or 0.5%; each mode's SDC reads alone and
gives the worst slack of every path group at SS as the mode's own
constraints. Sign-off's ``rebuilt`` check found the ten committed views
equal to the rebuilt ones, and a byte compare of ``views/`` with
``build/views/`` after the run found all ten equal (abstract, two SDC
files, six Liberty models and the layout note).

Picture
-------

.. image:: images/final_release.png

The rebuilt final block drawn by ``flow/lib/picture.py`` from
``9_final.def`` with the kit's and the memories' LEF (cell outlines, M1 and
M4; the memories hatched), north up.

What this run does not show
---------------------------

- It was not one uninterrupted ``make signoff``: three starts in the same
  build folder, with the clone moved forward between them. Every stage
  after the first start ran once, from inputs that the later commits do
  not change, but the commit that the first stages ran at is ``2845f26``,
  not ``a81e970``.
- The clone had no locked limits beside it, so sign-off's ``lock`` check
  had nothing to compare. The lock was compared by ``signoff lock`` in the
  working checkout of main after the run (``LOCK PASS``, one locked file,
  unchanged).
- The README and the release note inside ``a81e970`` still say that the
  rebuild has not finished; the commit after it states the result.
- Sign-off's bench note: the bench runs took 52 s in all, over the 40 s
  that keeps gatesim and mutants quick.
