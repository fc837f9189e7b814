Release 1.0
===========

Release 1.0 of the Portsoy-RTR transport switch is the block of run 7,
from the RTL after its two changes after freeze (commit ``7b1416e``) to
GDS with flow library 1.0, and everything needed to rebuild and judge it
from the committed files.

Contents
--------

============================ =================================================================
Part                         Where
============================ =================================================================
RTL                          ``rtl/``, with the memory wrappers' models in ``models/``
Testbench and protocol       ``tb/`` (the sign-off bench, 16 tests), ``model/`` (two Murphi
models                       models), the mutant proofs in ``scripts/mutant_proof.sh``
Constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
Flow library 1.0             ``flow/lib/``, with its guide ``flow/lib/README.rst``, and the
                             block's four files in ``flow/transport_switch/``
Sign-off configuration       ``signoff/transport_switch.toml`` and its locked limits, and
                             ``signoff/pending``
Own checks                   ``scripts/checks.mk`` (scan shift, clock report, SLVT share,
                             layer RC fit, stage margins) and their failing cases
Hand-off views               ``views/`` (abstract, timing models, netlists, constraints, the
                             layout note); the GDS and SPEF are rebuilt by ``make views``
Documents                    ``doc/specification.rst``, ``doc/interface.rst``,
                             ``doc/integration.rst``, ``doc/design_review.rst``
Run records                  ``runs/``, with ``runs/route_run7.rst`` for this block and
                             ``runs/signoff.csv`` for its sign-off figures
============================ =================================================================

Sign-off result
---------------

The whole ``signoff run`` of run 7's final block, with the locked limits
compared, in the func and shift modes at SS, TT and FF, ended in
``SIGNOFF PASS`` with nothing pending. Its figures are in
``runs/signoff.csv``, and the README's table gives the main ones with the
run of each. The project's own checks (scan shift through every chain,
clock latency and skew at the port registers, SLVT share, layer RC fit and
stage margins) passed on the same block, and so did the checks of the
hand-off views. Figures for paths through the memories, power and IR drop
are estimates, since the memories have typical-only views.

``make signoff`` at 8 threads in a clean clone, started into an empty
``build/`` at ``2845f26`` and moved forward to ``a81e970`` along commits
that change no flow stage's input, rebuilt the same block: its final
netlist and DEF equal run 7's byte for byte, and its GDS and parasitics
but for their date fields. Its ``signoff run --release`` ended in
``SIGNOFF PASS`` with every figure of ``runs/signoff.csv`` unchanged, the
ten committed views equal to the rebuilt ones, and the own checks and the
views check passed. It took about 60,400 s (16.8 hours) of stages and
checks, over three sessions (run record "Release rebuild from a clean
clone"). The release is commit ``a81e970`` on main. The README and this
note in that commit still describe the rebuild as under way, and the next
commit on main, ``20a7349``, states the result.

Open items
----------

============================== ==============================================================
Item                           Reason
============================== ==============================================================
Mending stages in the flow     Stages ``8_1_restore``, ``8_3_swap`` and ``8_4_fix`` mend
                               faults that run 7 met after its ECOs. The fixes at their
                               cause, in the ECO and tree stages, have not run through a
                               routed block and are not in flow library 1.0.
Size                           About 145,000 cells by the sign-off count at the lowest
                               accepted ``PATHS``, three times the planned 50,000, within the
                               sign-off bar of 150,000 (Specification, Units).
Register access under one-beat A path-table access waits for a pause in the traffic once
traffic                        one lookup has been displaced (Interface, Register port).
Credits of a disabled path     Software can't read the credits still held for a path, so it
                               waits for traffic to drain before reusing the path's words
                               (Interface, Credits in release 1.0). The ECO bounds the
                               credits held per port instead (below).
Memory power counted twice     The power and drop analysis adds the assumed memory power to
                               the typical-only Liberty's, so the drop figure is pessimistic
                               (Integration, Power).
Router memory                  Detailed route and the routed ECO need about 58 GB, so a 48 GB
                               machine needs swap. The stages add the swap file of ``make swap``
                               themselves when make runs as root; without root they stop.
Weights of buffered packets    Buffered packets get one packet a turn whatever their weights,
                               at an ingress and at an egress, which the Interface's "up to
                               ``weight`` packets a turn" allows. Mutant 106 of the seed-7
                               draw, which shortens turns, survives for that reason (run
                               record "Bench coverage and mutants", Answers to the three
                               survivors).
Mutant proof time-out in       In the release commit, ``make mutant-proofs`` (part of the test
``a81e970``                    target) lets ABC's pdr keep its anytime schedule, which times
                               frames by the clock, so the case ``m099_covered_caught`` can
                               end undecided after 300 s and fail the target (2 of 7 runs
                               here). The next commits on main turn the schedule off
                               ("Testbench", Mutant proofs); the block and its sign-off
                               are unchanged by it.
============================== ==============================================================

Faults found after the release
------------------------------

The faults below were found at the pins of release 1.0 after it was signed
off. Each is shown by a case in the bench of the ECO of release 1.0
(Specification, ECO of release 1.0), which fails on release 1.0. The ECO
mends them in a copy of the released files, and release 1.0 itself is
unchanged. The priority among buffered paths and the stalled egress are
mended, and the rate from the buffer is raised to 19.57 cycles a 17-beat
packet and 7.00 a one-beat packet but still misses the Interface's 18 and 2
(Specification, ECO of release 1.0). Findings 45 to 55 of the design review
give each case and its test. The mended block is not laid out yet.

================================ ==============================================================
Fault in release 1.0             Seen at the pins
================================ ==============================================================
Order within a path              A packet of a path can pass an earlier packet of the same
                                 path that its egress refused, when a refusal of another path
                                 of the ingress falls between them.
Output HopIDs from ``PATHS`` up  At ``PATHS`` 32, packets to output HopIDs 32 to 63 are sent
                                 with a dedicated charge that the egress has no counter for,
                                 and without credit.
Credits of a disabled path       Credits that a partner keeps for a disabled path are granted
                                 again to other paths, and packets are lost once the partner
                                 holds more than the 64-word buffer.
Write across a core reset        A write whose core reset falls shortly before ``reg_ack``
                                 rises is acknowledged and lost.
Register port crossings          Wire skew between the read data and the acknowledge, or
                                 between the request and its held fields, lets a reset give a
                                 cleared read or a wrong access.
Rate from the buffer             A path served from the buffer moves at 25 cycles a 17-beat
                                 packet and 9 a one-beat packet, against 18 and 2, and a
                                 backlogged higher priority loses every other turn at an egress.
Priority among buffered paths    An ingress alternates between its buffered paths, and between
                                 new and buffered packets, whatever their priorities.
Stalled egress                   A packet from the buffer, or a waiting buffered request, at a
                                 stalled egress stops every other path of its ingress.
Stalls at two egresses           An ingress with packets left at two stalled egresses resumes
                                 at the lower-numbered one, even while that egress still takes
                                 no beat, so the packet at the egress that recovered first waits
                                 for the other and keeps its egress locked.
One-beat framing count           A one-beat packet without ``last`` right after another
                                 counted packet is not counted in ``LENGTH_ERRORS``.
Stage margin check               The check passed endpoints routed any amount better than
                                 their estimate. Judged within the margin both ways, run 7's
                                 share was not recorded.
================================ ==============================================================
