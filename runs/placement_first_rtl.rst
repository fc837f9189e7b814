Placement of the first RTL
==========================

The first full RTL was taken through the flow at ``PATHS`` 48 (runs 1 and 2)
and, once ``PATHS`` was set, at 32 (run 3). Every floorplan and scan rule of
the CI check passed, and ``signoff run --early`` on the global placement
passed lock, placement, sdc, constrained and exceptions. Timing did not come
near the period.

Run 3, from the slow-corner report of detailed placement (worst slack per
register group, all five ports together):

=========== ===================================================== ============ ======================================
Slack (ps)  Endpoint group                                        Cells        Startpoint
=========== ===================================================== ============ ======================================
-3,275      ``u_ingress.candidate_*`` (buffered candidate)        232 to 240   ``u_queue.eligible_q``, path priority
-1,100      ``u_egress`` credit check, refusal window, grants     63 to 65     ``u_egress.beat_charge_shared``
-550        ``u_ingress`` held counts                             37           ``u_ingress.request_port``
-370        ``X_tx_data`` and the skid register                   24           ``u_ingress.d6_packet`` (crossbar)
-330        egress counters, free map and queue pointers          about 35     ``u_queue.free_map``
=========== ===================================================== ============ ======================================

About 25 to 30 cells fit in one 943 ps cycle at SS. The cause of the worst
group was a serial maximum over the paths' priorities followed by two
priority encoders and a weight multiplexer, all in one cycle. In the egress,
the charge of the previous grant fed the credit check, the refusal window
and the arbiter in series.

The fix was made in the RTL, while that is cheap: the candidate is chosen
from a registered eligibility vector with one OR per priority level and
tree encoders, the egress arbiter takes registered inputs only and checks
credits for each possible winner in parallel, held counts are updated a
cycle after their events, and the crossbar select is a registered one-hot
with the new HEC computed when the request is made. Run 4 is the first on
that RTL.

Two flow faults were found on the way. The 28,000-pin scan-enable net took
over 20 minutes of repair, so the flow now builds a placement-aware tree for
it when it stitches the chains. Later RTL left short rows between SRAM halos
that held only end caps with no M5 strap across them, and the power-grid
check failed (PSM-0069), so the floorplan now drops row pieces shorter than
the strap pitch.

Setup repair was skipped in these runs, since no sizing recovers misses of
this size. Hold, clock tree and routing were not run.
