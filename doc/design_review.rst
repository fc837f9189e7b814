Design review
=============

The transport switch's architecture was reviewed against the requirements
before any RTL was written. Concrete cases of traffic, limits, errors, mode
changes and budgets were worked through the plan step by step, and only
faults that could be shown with a failing case were reported. The plan was
then fixed, and no requirement was eased. Findings 19 to 24 come from a
second reading of the fixed plan. Findings 25 and 26 come from reviewing the
project's later changes to the architecture (the charge fields and framing by
Length) in the same way. Findings 27 onward come from the layout runs and
their sign-off, each shown by the run named. Findings 45 to 55 are faults
found at the pins of release 1.0, each shown by its input, and are mended by
the ECO of release 1.0 (Specification, ECO of release 1.0). Finding 56 is a
fault that ECO patch 40 brought in, found at the pins of the ECO's RTL.
Findings 57 and 58 come from the sign-off of the ECO's first layout, and
finding 59 from the clock tree of its later layouts. Where the
project's fix differs from the plan's, the table gives the project's fix.

You select a bench run with ``+test=NAME``. The message model and the
pipeline model are the Murphi models of the credit protocol and of the
request pipeline.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 38 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All packets were written to the buffer, each on a new word, and the
       single port alternated writes and reads. Back-to-back 17-beat packets
       needed 9 writes in 17 cycles against 8.5 slots, and one-beat packets
       a write every cycle against 0.5. Beats were then lost, because rx has
       no ready. A cut-through packet could also free a word before its write
       had landed.
     - serious
     - Only packets that don't cut through, and the rest of a stalled one,
       are written. Writes have priority and can take any cycle. Each packet
       starts on a new word (finding 19). A packet of n beats then needs
       2 ceil(n/2) buffer cycles when it is written and read together, which
       is 17 beats in 18 cycles, and one-beat packets at one in two cycles.
       The read stream keeps the second beat of each word in a register, so
       it reads the next word in either cycle of the current one and loses
       a cycle only where writes take both. The contention run measures
       17.79 cycles between buffered 17-beat packets.
       The limit is stated in Interface, section Order and latency.
     - ``backtoback``, ``workload``, message model
   * - 2
     - A 17-beat packet cut through and left its queue in cycle 22. The next
       packet of its path looked up in cycle 19, found the queue busy and
       was buffered, so first beats were 20 to 22 cycles apart and the
       latency passed 8 cycles.
     - serious
     - A packet cuts through unless a packet of its path is in the buffer or
       on its way there. The egress grants the next packet in the cycle in
       which the previous packet's last beat enters it (finding 23), so packets of
       one path follow without a gap.
     - ``workload``, ``latency``, ``backtoback``
   * - 3
     - With one request outstanding per ingress and three cycles from
       request to grant, back-to-back one-beat packets started only once in
       three or four cycles.
     - serious
     - Cut-through requests are one-shot, one per packet and up to one per
       cycle. Each is granted or refused in cycle 5, and a grant clears it.
       Buffered requests wait in one persistent slot per ingress at each
       egress. No sequence bits are needed.
     - ``backtoback``, pipeline model
   * - 4
     - The arbiter combined a credit check made for one request with a
       newer request, so a packet was sent without credit. A granted request
       stayed in the check pipeline and was granted again, which duplicated
       the packet.
     - serious
     - A one-shot request passes the check and the arbiter once. The
       buffered slot holds its request unchanged until it is granted or
       withdrawn, and a grant clears it in the same cycle. The check counts
       the credits reserved by requests in arbitration, and a partner grant
       and a charge on one counter are applied in the same cycle.
     - pipeline model, ``credits``, ``backtoback``
   * - 5
     - A grant in cycle 5 was not yet in the lock register, so a second
       ingress was granted in cycle 6 and its beats merged into the first
       packet. A stall before the last beat left a predicted free result
       standing, and the last beat was lost.
     - serious
     - The egress grants only when it is free, or when the beat that enters
       it in that cycle is its packet's last and the skid register is empty.
       The grant sets the lock at once, and the lock ends only when the last
       beat is accepted.
     - pipeline model, ``stalls``, ``contention``
   * - 6
     - An ingress streaming a buffered packet to egress 1 let a new packet
       of another path request egress 2, which then took the same crossbar
       source.
     - serious
     - Each ingress has one crossbar source, which carries the delay line or
       one read stream. A packet requests cut-through only while the source
       carries the delay line, and a buffered packet is requested only when
       the source is free.
     - pipeline model, ``contention``
   * - 7
     - An ingress kept offering a priority-7 head whose egress had no
       credit, which stopped the other paths of that ingress. A new packet
       also always won against a waiting buffered head.
     - serious
     - A buffered request that the egress counters can't cover is withdrawn,
       and its path is passed over until a credit grant reaches that egress.
       A new packet and the buffered heads of one ingress are chosen by
       priority, and alternately on a tie.
     - ``credits``, ``contention``
   * - 8
     - With dedicated allocations only, the 64 words of a buffer let at most
       seven paths of a port carry a 260-byte packet at all.
     - serious
     - Each port grants a shared pool beside the dedicated allocations, in
       both directions. A sender uses the path's dedicated credits when they cover
       the packet and the pool otherwise, and it names its choice in the
       charge fields (finding 21).
     - ``credits``, message model
   * - 9
     - During a core reset alone, a partner kept sending beats and grants
       that the switch could not refuse. After release the path enables,
       kept in SRAM, showed enabled paths that got no new grants, and the
       egress counters restarted at zero while partners believed they had
       granted.
     - serious
     - Each port drives ``X_active``, which is low in reset. The partner
       sends nothing and clears its counts while it is low. Path enables and
       held counts are flops that reset.
     - ``reset_core``, ``reset_mgmt``, ``reset_both``
   * - 10
     - Disabling and re-enabling a path granted its allocation twice and
       over-committed the buffer. A packet dropped for a HEC error could not
       be trusted to name the path whose credits it held.
     - serious
     - Enabling a path grants its allocation less the credits that the
       partner or packets in the switch still hold. A dropped packet returns
       ceil(b/2) credits for its b received beats to the path or pool that
       its charge names. There is no lost-credit counter and no credit
       reset.
     - ``registers``, ``errors``, message model
   * - 11
     - A bank behind a closed clock gate kept stale queue pointers through
       reset while the free list restarted, so two packets shared a word.
     - serious
     - The enable of each ``clock_gate`` includes the synchronized reset.
       A reset lasts at least 4 cycles, so each gate passes a clock edge.
     - gate simulation from random and all-ones starts, ``reset_core``,
       ``reset_mgmt``, ``reset_both``
   * - 12
     - An enable grant of up to 64 words and a packet return in every cycle
       competed for one grant message per cycle, and a dropped return leaked
       credits.
     - serious
     - Owed credits wait in a counter per path and one for the pool. The
       sideband drains them round robin, one grant of up to 15 words a
       cycle. A return and an enable grant on one path in the same cycle are
       added.
     - ``credits``, ``registers``
   * - 13
     - The 56% core was sized on the netlist before scan. Placement sees the
       scan flops, and the figure would read 59 to 60% before clock tree and
       repair.
     - serious
     - The starting utilization is measured on the floorplan netlist after
       the scan swap.
     - CI floorplan check
   * - 14
     - Back-to-back one-beat packets look up in every cycle. A register
       access to a path table then got no cycle, and ``reg_ack`` did not
       rise.
     - minor
     - A first beat with the HopID of the good header just before it reuses
       that entry and leaves the table to the access, so back-to-back
       one-beat packets of one path never hold an access. Otherwise an
       access that has waited 16 cycles takes the next cycle while the
       elastic stage is empty, and the displaced packet reaches the tx pins
       after 8 cycles. A second displacement before the stage empties would
       make 9, so during uninterrupted one-beat packets with a new HopID in
       each packet a later access waits for rx to pause. The rule is stated
       in Interface, section Register port.
     - ``registers``
   * - 15
     - A partner holding ``tx_ready`` low stopped every path of the ingress
       that fed it.
     - minor
     - The stalled packet is finished through the buffer and the ingress's
       source is released to other paths. It is resumed ahead of new packets
       once its egress accepts again.
     - ``stalls``
   * - 16
     - The management domain has about 90 flops against about 1,200 per
       chain. The chains cannot each keep to one domain and stay balanced.
     - minor
     - The management flops head one chain behind a lockup latch
       (``DLLx1``).
     - scan shift simulation
   * - 17
     - ``ASYNC_DFFHx1`` is not in the kit, and the platform's don't-use list
       bars all scan flops and clock gates.
     - minor
     - ``reset_sync`` uses ``DFFASRHQNx1``, and the block's cell lists
       replace the platform's.
     - synthesis and technology setup
   * - 18
     - A path with under 9 words can never pass a 260-byte packet, and one
       with under 18 cannot send them back to back. The width of the egress
       counters was not given.
     - minor
     - Both figures are stated. The egress counters are 8 bits wide, and a
       grant that would pass 255 is not applied and is counted in
       ``CREDIT_ERRORS``.
     - ``credits``
   * - 19
     - Four paths have 16 dedicated words each, the pool is 0 and the egress
       has no credits. Each path receives a one-beat packet and then fifteen
       2-beat packets, 31 beats in 16 words for 16 credits. The one-beat
       packets leave and return a credit each while their words still hold
       the next packets' first beats. One more 2-beat packet per path then
       needs 17 words each, 68 in a 64-word buffer.
     - serious
     - Packets never share a word, so the words that a packet can use equal
       the credits that it was charged.
     - ``credits``, ``backtoback``, message model
   * - 20
     - A stalled packet may not regain its ingress's source for as long as
       that ingress keeps receiving priority-7 packets for another egress, and
       the stalled egress stays locked.
     - serious
     - Once the stalled egress accepts again and the rest of the packet is
       buffered, the ingress stops new cut-through requests and resumes the
       stalled packet ahead of all others.
     - ``stalls``, pipeline model
   * - 21
     - A credit return that crosses a packet's first beat makes sender and
       receiver disagree on the pool that the packet used. When 9 dedicated
       credits are returned in the cycle in which a second packet arrives
       charged to the pool, the partner ends with 18 dedicated credits and
       no shared ones.
     - serious
     - Charge fields beside the first beat, in both directions, name the
       path or pool that the sender charged. Credits return to the path or
       pool named.
     - message model, ``credits``
   * - 22
     - A short packet overtook the previous packet of its path. P1 was
       refused for credit in cycle 5, and P2's request, already in flight,
       was granted in cycle 6.
     - serious
     - After a refusal the egress refuses, for three cycles, every
       cut-through request of the same ingress and path. Later packets find
       the path's buffered packet at the ingress and are buffered behind it.
     - pipeline model, ``backtoback``
   * - 23
     - An egress shared by two ingresses starved one of them when its lock
       passed to the same ingress, or lost a cycle per packet when free was
       registered only after the last beat.
     - serious
     - The egress arbitrates among all ingresses at every packet boundary,
       in the cycle in which the last beat enters it, and counts as free
       when the skid register is empty.
     - ``contention``, ``workload``, pipeline model
   * - 24
     - A per-path credit reset that recovers HEC-error credits over-grants.
       A path of 18 words loses 9 to a HEC drop, and the reset grants 18
       while the partner still holds 9, which makes 27. Credits lost from
       the shared pool are not restored at all.
     - serious
     - With the charge fields a dropped packet returns ceil(b/2) credits to
       the path or pool named. The lost-credit counter and the credit reset
       are removed.
     - ``errors``, message model
   * - 25
     - The charge fields add 14 pins per port (7 in, 7 out), which the pin
       fields and port budgets of the plan do not include.
     - minor
     - The charge pins are placed in their port's pin field and constrained
       with that port's input and output delays.
     - CI floorplan check, sign-off ``sdc`` check
   * - 26
     - A good header arrives with its ``last`` flag early or late. Framed by
       its flags, the packet would leave with a beat count other than the
       one its Length gives, and could use buffer words that its charge does not
       cover.
     - serious
     - A good header frames its packet by Length, n = ceil((L+4)/16) beats.
       The packet leaves with ``first`` and ``last`` on its first and last
       beats and counts once as a length error.
     - ``errors``
   * - 27
     - Run 6: 938 of 25,039 register clock pins had over 60 ps of clock slew
       at TT (worst 133.6 ps). A clock gate that kept one part of its split
       group stayed where global placement had put it, up to 96 um from its
       registers, and groups of about 20 registers spread over 50 to 75 um.
     - serious
     - Each gate's group is bounded by 24 loads and a 30 um half perimeter,
       and every gate, the original too, is moved to the centre of its group.
     - sign-off ``clocks``
   * - 28
     - Run 6: ``scan_en`` drove the test enables of all 2,188 clock gates
       with no buffer (27.3 ns slew at SS), and one INVx1 of the reset bypass
       drove 292 gate enables (401 fF in shift). Both nets are constant in a
       mode, so repair under case analysis never saw them.
     - serious
     - The clock gates' test enables join the scan enable tree, and slew and
       capacitance are repaired with ``scan_en`` and ``test_mode`` free.
     - sign-off ``electrical``
   * - 29
     - Run 6: the same-HopID flag compared the rx pins with the rx register,
       and missed setup by 7.7 ps at SS behind the input's hold buffers.
     - minor
     - The flag is computed from the rx register and a copy of the previous
       beat's HopID bits, with the same value in every cycle.
     - ``backtoback``, ``latency``, sign-off ``slack``
   * - 30
     - Run 6: the scan input of chain 15 missed hold by 6.5 ps at SS and
       4.1 ps at FF. Its first flop sat behind a clock gate, clocked about
       50 ps after the mean arrival that the input's budget counts from.
     - minor
     - Each chain is led by an ungated flop where one is near its start, and
       reaches it through a delay cell placed beside it.
     - sign-off ``slack``, ``make scan-shift``
   * - 31
     - Run 6: the flow's final report showed -41.6 ps of hold at FF on SRAM
       write-data pins that sign-off found met. In a session with both
       corners, extraction and a plain ``read_spef`` annotate the slow corner
       only, so the fast corner was timed on bare wires.
     - serious
     - The flow reads the SPEF into each corner, as sign-off times them, so
       the ECO repairs what sign-off sees.
     - sign-off ``slack`` against the flow's final report
   * - 32
     - Run 6: the ``rtl`` check found 5 outputs and 2,537 registers that
       differ and 530 unmatched. Registers with the same next state as a
       twin (the five active flags, the charge fields, the enable change
       fields, the credit arrivals, read data bit 30) were merged by
       synthesis, and the pass-over ports were packed as a memory.
     - minor
     - The twins are taken out of the RTL, and the pass-over ports are kept
       as flops.
     - sign-off ``rtl``, ``registers``, ``credits``
   * - 33
     - Run 6: the router left an M4 spacing fault at the ``core_clk`` pin,
       whose double-spacing rule met a register port pin on the next track.
     - minor
     - The floorplan fixes each clock source pin and keeps three tracks
       free on each side of it.
     - the router's report, sign-off ``routing``
   * - 34
     - Run 6: fitted against OpenRCX, the kit's layer resistance was 56%
       high on M2, 16% on M3 and 13% on M4, and the clock wires were
       estimated without their vias.
     - minor
     - The estimate uses resistance and capacitance fitted per layer on
       run 6's routed nets, with the vias kept in the wire defaults.
     - ``make rc-fit``
   * - 35
     - Detailed routing of run 6 needed about 58 GB on a 48 GB machine and
       was ended once by the kernel. The router's memory grows with routed
       progress and not with threads (29.5 GB at 4 threads against 32.1 GB
       at 8, at 20% of the first iteration).
     - minor
     - The route and ECO stages check memory and swap before they start,
       and add the swap file of ``make swap`` themselves as root; without
       root they stop with a message. The router holds a quarter of the
       block's workers at a time (run record "Router memory on a 48 GB
       machine").
     - the stage logs' peak memory
   * - 36
     - Run 6: the ECO's incremental route stopped on DRT-1231 at a pin of a
       net that the ECO had not touched.
     - minor
     - The ECO also reroutes the nets of cells within 2 um of each change,
       and on DRT-1231 takes up the wires within 10 um of the pin and
       routes again.
     - ``make eco``
   * - 37
     - Before run 7 reached its ECO: the ECO and final stages annotated
       each corner through ``sta::corners``, which this OpenROAD does not
       have (its timer names corners as scenes), so both stages would have
       stopped once the SPEF was written.
     - major
     - The two procs move to ``flow/lib/parasitics.tcl``, which loops over
       the corners that the stages define. On a two-flop case, run by hand
       and not committed, both corners' delays changed when the SPEF was
       read.
     - run 7's ECO and final stages
   * - 38
     - Run 7's func ECO: rerouting the nets of every cell within 2 um of
       its 342 changes took up 29,876 nets, and the route then ran for
       2 h 26 min (33,427 violations after the first iteration, 2,096 after
       the second) before it stopped on DRT-1231 at the SI pin of
       ``g_port[3].u_ingress.d5_data_n[1]``. The retry of row 36 did not
       start, since it looked the flop up by its name with the escapes
       taken out, and the database holds the name escaped.
     - major
     - The ECO reroutes the changed cells' nets alone (library default
       ``eco(neighbour_reach)`` 0), and the retry looks the instance up by
       its name as logged, escapes included. A lookup of that flop in
       run 7's tree database found it by the logged name and not by the
       stripped one.
     - run 7's second func ECO
   * - 39
     - CI on run 7's flow: the floorplan check traced every scan chain as
       length 0, since scan stitching now puts a delay cell (HB4xp67) on
       each scan input and the trace followed only buffers and inverters.
     - minor
     - The trace follows the delay cells too (16 chains of 1,566 and 1,567
       flops on run 7's placement), and a failing case takes one flop off
       chain 3.
     - ``make floorplan-check``, ``make floorplan-check-chain-case``
   * - 40
     - Run 7's ECO: every incremental route of this block sweeps the whole
       die in its first two iterations and reruns pin access, about two
       hours however few its nets (679 nets in the third attempt, 122 in
       the fourth), and DRT-1231 stopped the third and fourth attempts in
       their third iteration, both times at the SI pin of
       ``g_port[2].u_ingress.u_queue.g_word[62].next_word_n[5]``.
     - major
     - The ECO swaps cells between the kit's flavours before any repair
       that needs a route (``flow/lib/vt_swap.tcl``); the flavours share
       one layout, which ``make flavours`` checks. On run 7 the swaps alone
       took setup from -6.2 to +5.1 ps and hold from -4.5 to +3.8 ps in
       func; the route is left for the memory clock buffers and 53 delay
       cells. The DRT-1231 stops are not explained; the retry that takes
       up the wires around the pin stays.
     - run 7's fourth func ECO
   * - 41
     - Run 7's fourth func ECO: its route retry took up every wire of
       every cell within 10 um of the pin without access point, clock
       trunks included. Rerouted under the clock's double-spacing rule,
       they left 50 spacing violations against the supply rails, and the
       route ended with 58 violations (2 of them shorts) that no later
       iteration changed.
     - major
     - The retry keeps clock nets and nets with a non-default rule, and
       the ECO prints the violations that its route leaves. Run 7 keeps
       its ECO, whose database holds the 58 violations.
     - not yet run: the next ECO with a retry; run 7's violations were
       mended by finding 42
   * - 42
     - Run 7: the 58 violations of finding 41 stood in the func ECO's
       database, and only the shift ECO's route was left before fill. The
       clock trunks that the retry rerouted had been clean in the
       detailed route before the ECO, with the same pins.
     - major
     - A stage between the two ECO modes (``wire_restore.tcl``) copies back
       from the detailed route the wire of each clock net that the ECO's
       route report names, if its pins are unchanged, and checks each copy
       against its original. On run 7 it put back 18 nets, and the shift
       ECO's route, which checks the whole block, ended with no violation.
     - run 7's shift ECO; ``make wire-restore-case``
   * - 43
     - Run 7's final stage: func setup -49.7 ps at SS on 103 endpoints, the
       packet buffers' write data of ports 1 and 2. The shift ECO, which
       times only shift mode at 100 MHz, had put a delay cell behind each
       of those queues' write-half flop, ahead of the buffer tree that
       selects the write data.
     - major
     - A stage after the shift ECO (``mode_swap.tcl``) swaps the func setup
       paths under the margin to faster flavours and undoes swaps until
       shift hold is back at its floor: 107 swaps took func setup to +5.2
       ps with hold at 9.0 ps in both modes. A rule in the shift ECO itself,
       keeping every net under 200 ps of func setup slack from its repairs
       (``eco(main_setup_keep)``), was written in ``b50565c`` and taken out
       again by ``0014865``, so it is not in flow library 1.0 or in the
       repository's flow. The clock pin repair stage uses the same rule.
     - run 7's ``8_3_swap``; the ECO's own rule: not yet run in a flow
   * - 44
     - Run 7's sign-off: the clock tree builder left the CLK pin of
       ``g_port[4].u_ingress.u_queue.g_word[39].u_next_gate.u_icg`` on no
       net, with only a warning (CTS-0179) for its six registers, so port
       4's word-39 next-word pointer is never clocked. Structure,
       crossings, equivalence, rtl and gate-level simulation (test
       ``credits`` and a random seed) fail on it, and so does the own scan
       shift check (chain 11).
     - serious
     - Stage ``8_4_fix`` (``clock_fix.tcl``) finds each clock pin that
       was on a root before the tree and is on no net, puts it on the
       nearest net that clocks a cell of its kind (``clock_attach.tcl``),
       repairs hold and reroutes, and stops if one stays off. On run 7 it
       put the pin on the word-38 gate's leaf, added 4 delay cells and
       rerouted 9 nets with no violation left. Doing the same in the tree
       stage itself was written in ``ff09383`` and taken out again by
       ``0014865``, so it is not in flow library 1.0 or in the repository's
       flow.
     - run 7's ``8_4_fix`` and the sign-off of the repaired block; the
       tree stage's version rerun on run 7's placement only
   * - 45
     - lane_down0 sends X, 14 beats to its own egress, which cuts through.
       lane_up sends C (path 1), A (path 0), D (path 2) and B (path 0) back
       to back to lane_down0. C, A and D are refused while X holds the
       egress, and D's refusal replaced the window of path 0, so B was
       granted as X's last beat entered and left before A.
     - serious
     - The egress keeps the paths refused in each of the last two cycles for
       each ingress and refuses a cut-through request of any of them (ECO
       patch 10).
     - ``contention``, case (n), every egress from every ingress
   * - 46
     - PATHS 32: lane_up path 0 to lane_down0 with output HopID 44. Its
       packets were checked against the counter of HopID 12, lowered no
       counter and left with a dedicated charge to HopID 44, beyond the
       partner's 3 pool words.
     - serious
     - An output HopID at or above ``PATHS`` is checked and charged on the
       shared pool alone (ECO patch 10). Interface, Switch as sender.
     - ``credits``, case (o), every egress; the end-of-run audit of HopIDs ``PATHS`` to 63
   * - 47
     - lane_up: path 0's 64 words kept by the partner, path 0 disabled, path
       1 enabled with 64, path 0 enabled again with 0. The partner held 128
       words, and 7 of 14 packets of 17 beats were lost.
     - serious
     - A port count bounds the words granted and not returned to 64 whatever
       software writes (ECO patch 20). Interface, Switch as receiver, gives
       the rule.
     - ``credits``, case (p), every port; the 64-word check in every run
   * - 48
     - A POOL write with a 4-cycle core reset 29 to 37 core cycles after
       ``reg_req``, while ``reg_ack`` was low, was acknowledged and read back
       0.
     - serious
     - A third ``reset_sync`` brings the core reset to the management side,
       which holds back ``reg_ack`` while it is asserted (ECO patch 30).
     - ``reset_core``, a write with a core reset in each of 48 cycles at three phases
   * - 49
     - With 0.3 ns more wire on the acknowledge than on the read data, a
       core reset just before the management capture edge gave ID reads of
       0x00000000, acknowledged. A management reset cleared the held request
       fields on the edge on which the core could copy them.
     - serious
     - The hold-back of finding 48 covers the read direction, and the held
       fields have no reset and load only when a request is accepted (ECO
       patch 30). func.sdc bounds ``core_rst_n`` to the management-side
       synchronizer.
     - ``make eco-regport-crossing`` (Icarus, wire skew), and its failing case on the released RTL
   * - 50
     - lane_up path 6 to the tunnel egress with packets always in the
       buffer: 25 cycles a 17-beat packet and 9 a one-beat packet, against
       the Interface's 18 and 2. Four ingresses of priorities 7, 5, 3 and 0
       buffered for one egress left 7 5 7 5 7 5 7 5 3 0 3 0 3 0 3 0.
     - major
     - The queue keeps a next packet beside its read stream, found ahead
       of the stream and requested while the packet before it still
       streams (ECO patch 40). The priority order now holds. The rate is
       still missed: 19.57 cycles a 17-beat packet and 7.00 a one-beat
       packet. Both figures are the buffer's bound, every SRAM cycle a read
       or a write, so the next packet's first word must be read two or
       three words ahead of the stream and kept in registers, at about
       2,500 flops over the five ports. Open, listed in
       ``signoff/pending``.
     - ``backtoback`` (``FIGURE buffered_packet_cycles``), ``contention``, every egress
   * - 51
     - lane_up paths at priorities 6, 6, 2 and 0 buffered for one egress
       left 2 3 2 3 after the priority-6 paths, and buffered priority-6
       packets alternated with a priority-3 stream that arrived after their
       grant.
     - major
     - The mend of finding 50: the streaming path offers the packet after
       the streaming one as a candidate (ECO patch 40).
     - ``contention``, every ingress
   * - 52
     - A packet sent from lane_up's buffer to lane_down0, or waiting there
       as a buffered request, held lane_up's source while lane_down0 stalled,
       so none of five packets to an idle lane_down1 left in 200 cycles.
     - major
     - An egress that takes no beat for 3 cycles counts as stalled. A
       packet from the buffer is left at its stall record and resumed
       later, and a buffered request waiting there is cancelled and its
       path passed over until the egress takes a beat (ECO patch 40).
       Interface, Egress stall, gives the rule.
     - ``stalls``, case (m), every ingress
   * - 53
     - Three one-beat packets without ``last``, each sent after the one
       before had left, counted 2 in ``LENGTH_ERRORS``.
     - minor
     - The framing count's one-beat term no longer waits for the previous
       packet's flag (ECO patch 20).
     - ``errors``, case (q), every port
   * - 54
     - The stage margin check passed an endpoint routed any amount better
       than its stage's estimate, so it did not judge the share within the
       margin of the estimate.
     - minor
     - The check judges the share within the margin both ways, and a case of a
       block a third faster than every estimate must fail it.
     - ``make stage-margins`` on the ECO's final block: 72.8%, 35.9% and 63.1% within the margin both ways, against 95%, a miss; ``make stage-margins-case``: not yet run on the ECO
   * - 55
     - lane_up: packet A to lane_down0 and then packet B to lane_down1 cut
       through, and each egress stalled after a few beats, lane_down0 for
       400 cycles and lane_down1 for 20 to 60. Once lane_down1 took beats
       again, only the two beats of B in its tx and skid registers left,
       and the rest of B followed 319 to 366 cycles later, after lane_down0
       had recovered. lane_down1 stayed locked to B all that time.
     - major
     - A resume goes to the lowest-numbered egress whose stall record waits
       and that accepts a beat, picked when the resume becomes due and kept
       until it starts. Before, it went to the lowest-numbered waiting
       record, whose egress could still be stalled (ECO patch 45).
     - ``stalls``, case (s), every ingress
   * - 56
     - lane_down0 received Y (17 beats), which cut through, and lane_up then
       received P and Q for lane_down0, which went to the buffer.
       lane_down0_tx_ready fell for 200 cycles with Y's last beat on tx,
       and lane_up received N for the idle lane_down1 4 cycles later. After
       the stall, P, Q and then P again left on lane_down0. In random
       traffic with stalls, an ingress and an egress stopped for good.
     - serious
     - A buffered request or a cancel counts as sent only in a cycle in
       which it is on the request bus. A cut-through request takes the bus
       first, so a displaced request is held and a displaced cancel is made
       again (ECO patch 46). Before, a cancel that met N's cut-through
       decision was dropped from the bus but counted as sent, and the egress
       granted the cancelled request after the stall.
     - ``stalls``, case (t), every N arrival from 0 to 24 cycles after the
       fall and every fall from 1 to 3 beats before Y's end
   * - 57
     - The ECO's first layout: ``signoff`` failed the clock slew of
       ``dp_tx_valid``'s register at TT, 71.3 ps against 60. The tree
       builder had hung its clock pin on a level-4 BUFx24 about 95 um away.
     - major
     - The tree repair stage moves a register or clock gate clock pin that
       lies more than 65 um from its driver, on a net that also drives tree
       buffers, to the nearest leaf of its tree (ECO flow patch 96).
     - ``signoff`` clocks group on the ECO's next layout
   * - 58
     - The ECO's first layout: ``signoff`` failed the slew at three reset
       synchronizer D pins, 0.342 ns against 0.32, in every mode and corner.
       One tie-low cell drove every constant-0 pin of the block, and its net
       ran from the ``reg_rdata[29]`` port to those pins.
     - major
     - Placement gives every constant pin a tie cell of its own beside it
       with ``repair_tie_fanout`` (ECO flow patch 97).
     - ``signoff`` electrical group on the ECO's next layout
   * - 59
     - The ECO's tree with patch 96: two clock gates hung 62 um from their
       leaf buffers, each with another leaf's buffer 1 to 2 um away, and
       the placement estimate gave them 59.6 and 59.4 ps of clock slew at
       TT against 60. Every other sink of a leaf lay within 40 um. Patch 96
       left them alone, because it counted the tree builder's dummy loads
       as tree buffers, so a leaf with a dummy load was judged at the 65 um
       of an upper-level net.
     - major
     - The tree repair stage counts no dummy load as a tree buffer, and
       moves a sink that lies more than 45 um from its leaf buffer to the
       nearest leaf of its tree (ECO flow patch 98).
     - ``signoff`` clocks group on the ECO's next layout
