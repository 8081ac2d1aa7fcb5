.. ============================================================================
.. design_review.rst
.. Torne-ATS design review findings and their coverage
.. ============================================================================

==========================
Torne-ATS design review
==========================

1 Review
========

The plan was reviewed against the requirements before design work. The review
had only the requirements and the plan as input. It worked concrete cases
through the plan, covering area and pin counts, timing budgets across
boundaries and corners, the clock and power plans and the design's hazards,
and it recomputed the budgets. A finding was kept only if it came with a
failing case. The plan was then fixed, and the Torne-ATS specification carries
every fix. Later changes to the architecture are reviewed in the same way and
added here.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and the
run that covers them. Section numbers refer to the Torne-ATS specification.
Testbench runs are named by their plus-argument (``+test=NAME``) and are the
runs listed under ``bench`` in ``design.json``. The reference model checks
every run cycle by cycle, including the cycle in which each eligible head is
released.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The queue was chosen by priority alone. Two priority-5 streams from
       ingress ports 1 and 2 share queue 1 of egress port 0. Stream X at
       100 Mb/s with 1,500-byte frames puts its second frame at the head with
       an eligibility time of 120,000 ns, and the first frame of the other
       stream, eligible at 1,300 ns, waits 118.7 us behind it.
     - serious
     - The queue is read from a 128-entry table indexed by scheduler group
       (section 5.1).
     - ``+test=queues``. Two groups on separate queues of one port are
       released independently, and two groups on one queue keep head-of-line
       order.
   * - R2
     - A queue holds head H and one ring entry E1. H is released in cycle 9
       and the refill of E1 lands in cycle 10. Entry E2 reaches enqueue in
       cycle 9 or 10, finds the head and the ring empty and is written into
       the head. One frame is overwritten and its buffer leaks, or E2
       overtakes E1.
     - serious
     - A pending refill counts as a full head. The direct write needs head,
       ring, write buffer and refill all empty, and each queue's state
       changes in one update per cycle (section 5.4).
     - ``+test=refill``. Enqueues are placed in each cycle from the release
       of H to the refill landing, on ports 5 and 10. The model checks the
       order and that each pointer leaves exactly once.
   * - R3
     - The kit's fakeram model ORs each write into the old word (0x0101
       written over 0x0012 reads back 0x0113) and leaves unknown each bit
       written as 0 after power-up. The fakeregfile models have the wrong
       ports. The parameter sweep, ring reuse and the four-state check all
       fail with them.
     - serious
     - A project model of each macro, with plain overwrite, the old
       word on a read of the address being written and unknown data after a
       cycle without a read (section 7.2).
     - ``make model-tests``, 33 checks of the three macro models, and
       ``+test=refill``, whose last part reuses the ring slots.
   * - R4
     - Ring write buffers drained only in fixed slots, with four credits per
       ring. A descriptor accepted in a cycle *a* with *a* mod 4 = 0 reaches
       its ring in a refill slot and is written in cycle *a* + 11, over the
       10-cycle limit. Four credits over the eight-cycle round trip cap one
       ring at 0.5 writes per cycle and uniform traffic at about 990
       descriptors per 1,000 cycles.
     - serious
     - Each buffer writes into its ring in any cycle without a refill, each
       ring has eight credits, the nominal write is in cycle 8, and five
       buffer entries hold every entry that the credits allow (sections 5.2
       and 5.3).
     - ``descriptors_per_1000_cycles`` from ``+test=workload``, and
       ``+test=latency`` at all four acceptance phases for frames written
       straight into a head. The last phase of ``+test=refill`` fills a
       ring's write buffer to its bound (finding A1). The ring write cycle
       is timed through its credit in ``+test=latency`` (finding A2).
   * - R5
     - A forced scrub in one slot of 1,024 caps a sustained stream at 999
       descriptors per 1,000 cycles.
     - minor
     - One forced slot in 65,536, which still sweeps all shapers in 84 ms
       (section 4.5).
     - ``+test=workload``. A forced scrub takes an issue slot and delays the
       descriptors behind it, which the model's check of each release cycle
       sees. A copy of the design with four queues per port and one forced
       slot in 1,024 failed this run at that check. The run is shorter than
       65,536 cycles, so it shows that no forced scrub falls within it rather
       than the exact interval.
   * - R6
     - A scrub wrote a whole bucket word while forwarding tracked single
       times. A descriptor of shaper 7 writes its new bucket time in cycle
       *t* + 2. A scrub of the word that holds shapers 6 and 7, read in
       cycle *t* + 1 without a forwarding match, writes the old clamped time
       of shaper 7 back in cycle *t* + 3. The bucket reads full again and
       the next frame is released above its rate.
     - serious
     - A scrub carries one shaper number and one group number and writes
       only its own half of each word (section 4.4).
     - ``+test=shaper``. Descriptors of shapers 6 and 7, which share a
       bucket word, and of groups 6 and 7, which share a group word, are
       offered adjacent and two apart, and then between scrubs in idle slots
       for four sweeps.
   * - R7
     - With an asynchronously asserted reset and synchronous registers,
       ``desc_ready`` stayed high in the cycle in which ``rst_n`` fell, so a
       descriptor was taken into a unit in reset. Gating ``desc_ready`` by
       the asynchronous reset would make an untimed change on a constrained
       port.
     - serious
     - Each reset is sampled into its domain and asserted and released on
       its clock. ``desc_ready`` and every valid output are gated by the
       synchronized reset register (section 2.2).
     - ``+test=reset_core``. A core reset lands in mid-traffic at each of the
       four visit phases. No transfer may be accepted in reset, and a
       descriptor is offered from the first cycle after the reset ends.
   * - R8
     - Clock-gated registers missed the synchronous reset. A valid head of
       queue 2 on port 5 kept its gated clock off through reset, so its stale
       pointer (0x0400) was released after reset. At power-up the gated flops
       stayed unknown.
     - serious
     - The synchronized reset is ORed into every functional clock-gate
       enable (sections 2.2 and 12).
     - ``+test=reset_core``, which holds frames in the heads of ports 5, 9,
       2 and 14 across each reset, and the four-state check ``make xcheck``,
       in which no control output is unknown after reset. Its counter-test
       ``make xcheck-selftest`` runs the same simulation without a reset and
       must fail.
   * - R9
     - Head and ring times wrapped under long back-pressure. With
       ``rel1_ready`` low for 3.0 s, the distance from a head's time to
       ``time_now`` exceeds 2^31 ns, so the head reads as 1.3 s in the future
       and is held. Fresher heads overtake it, and its queue drops new
       frames.
     - serious
     - An eligible head older than ``time_now - 2^30`` is clamped at each
       visit, and ring entries are scrubbed the same way in free ring slots
       (section 6.4).
     - ``+test=backpressure``. All ready inputs are held low while ``time_now`` is
       stepped by 2.3 s, then fresh frames are offered and the old frames
       must leave first on each port.
   * - R10
     - A frame of an idle shaper is eligible at its arrival time, at least 41
       cycles before its descriptor can exist. A release latency counted
       from the eligibility time would read 54 cycles.
     - minor
     - Release latency is counted from the later of the eligibility time
       being reached and the frame being written into its head (section
       6.5).
     - ``+test=latency``, which offers frames that are eligible on arrival and
       reports ``release_latency_cycles`` counted that way.
   * - R11
     - The north ring pairs stood in reverse order. Group 0 had the top band
       of the east edge but the north pair farther from it, so about 280 ring
       signals of each of groups 0 and 1 crossed the other group's area.
     - minor
     - Groups 0 and 3 own the ring pairs nearest the east corners, and the
       ring rows stop short of the east edge (section 10.2).
     - The first placement (commit aa637ff, picture in ``runs/``) puts
       group 0 beside the north-east ring pair and group 3 beside the
       south-east one, and its global route at the clock tree stage has no
       overflow on any layer.

3 Review of the design as built
===============================

The changes since the plan (two queues per port, a write buffer of five
entries, the selector's comparisons one cycle before the visit, the ready
latency of one on the release buses, the clamp value, the configuration answer
registers without reset, and the dropped region guides) were reviewed in the
same way. The findings are listed below.

.. list-table:: Findings on the design as built
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - No run fills a ring write buffer beyond 2 entries, and the issue
       stage waits for a credit in at most 2 cycles of any run. A copy of
       the RTL with a buffer of 3 entries passes every run. Traffic to one
       port pair at one descriptor per cycle fills the buffer to 5 entries
       and holds the pair at about 515 descriptors per 1,000 cycles.
     - serious
     - A testbench case drives one port pair at one descriptor per cycle
       with refills at every visit, on an even and an odd ring.
     - ``+test=refill``, whose last phase offers one descriptor per cycle
       to each even port pair in turn, for 2,000 cycles to ports 0 and 1
       and to ports 6 and 7 and for 600 cycles to each other pair, and
       requires 480 to 560 accepted per 1,000 cycles (503 to 541 seen).
       Every ring thereby fills its write buffer, which the inverted slot
       clock of ring 5 needed to fail.
       Copies of the RTL with buffers of 3 and 4 entries stop on the
       overflow assertion in that phase. An exhaustive search of one ring's
       credit loop (229,986 states) confirms the bound of 5 entries
       (section 5.3).
   * - A2
     - The enqueue latency figure is inferred from frames written straight
       into an empty head, so no run times a ring write. A copy in which the
       first ring write after an empty buffer is one cycle late (writes in
       cycles *a* + 9 to *a* + 11) passes every run.
     - serious
     - A latency case that queues frames behind a held head at all four
       acceptance phases. The ports do not show when a ring write happens,
       so the case can bound it only through the release order and timing.
     - ``+test=latency``, eight cases over both ring parities and all four
       acceptance phases. The ports show a ring write only through its
       credit, so each case holds all eight credits of a ring and checks
       the drop cycle of a descriptor that waits for the first entry's
       credit, which gives the write cycle (*a* + 8, 9 or 10). Release
       cycles cannot show the write, because the write buffer answers
       refills. A copy whose first write after an empty buffer is one write
       slot late fails all eight cases.
   * - A3
     - The specification said that region guides keep each release group in
       place and that port registers sit by their pins. As placed, groups 1
       and 2 lie level with their ring memories and their release registers
       66 to 75 um from the east edge.
     - minor
     - The specification describes the placement as built (sections 2.3,
       10.3 and 10.4). At global route the release ports keep +283.5 ps or
       more at SS.
     - Routed timing of the ``rel*`` ports at SS and FF, pending.

The same review found the following sound: the write buffer bound of 5
entries under the cycles as built (6 with a loop one cycle shorter), the
selector's early comparison against refills and direct head writes in the
two cycles before a visit, the ready latency of one with ready low for a
single cycle, the throughput with two queues per port (1,000 descriptors per
1,000 cycles), a core reset in the cycle a ring request is acknowledged, and
the clamp under the testbench's time steps.

4 Second review of the plan
===========================

A second reading of the plan against the requirements raised the three cases
below. Each held for the plan. Each was then tried on the design as built with
a directed run, and the first two failed there as well.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Four ports of a group have eligible heads and the output buffer is
       full. Egress takes one word every 80 cycles, so each free entry
       appears in the same phase of the four-cycle visit order and always
       goes to the port decided in that phase. The other three ports never
       release, and their queues fill and drop. Any acceptance period that
       is a multiple of four does this, while random ready does not.
     - serious
     - A port whose decision is not moved waits, and while any port waits
       only the first waiting port in round-robin order after the last mover
       may move (specification section 6.3).
     - ``+test=fairness``, with ready high one cycle in 80 and one in 12. It
       requires every port to release and each waiting port to move within
       four moves of its group. Each group released 40, 40, 40 and 39 frames
       per phase. A copy of the RTL with the grant tied high fails the run.
   * - B2
     - Ingress ports 0 to 4 each use one scheduler group, and each pair of
       groups meets on its own egress port. A table from group to queue
       number gives a group one queue on every port, so two of the five
       groups share a queue on the port where they meet. A frame eligible in
       10 ms then holds back a frame behind it that is eligible at once,
       although the port's other queue is empty.
     - serious
     - The queue number moves into the shaper parameter word (bits 55:53),
       and the maximum residence time takes 13 bits in units of 8,192 ns,
       which keeps its range. The group-to-queue table is removed
       (specification section 5.1).
     - ``+test=separation``, on all ten egress ports: the frame that is
       eligible at once is released within the 9-cycle limit. ``+test=config``
       checks that the former table addresses are refused and that bit 53
       alone places a frame.
   * - B3
     - The plan scrubs ring entries in free ring slots. If the write-back
       waits for a later free slot, a refill can move the entry away and a
       new frame can be written into the slot before the write-back lands
       on it. The new frame is lost and the old pointer leaves twice.
     - serious
     - Already handled as built. The write-back goes in the cycle after the
       read or not at all, and both cycles are free of refills and buffer
       writes (specification section 6.4).
     - ``+test=scrub`` holds a full queue for more than 2^30 ns and then
       releases it under new traffic to the same ring, checking every
       pointer once and in order. An assertion in ``ats_enqueue`` requires
       each write-back to follow its own read. A copy of the RTL whose
       write-back waits for any later free cycle fails that assertion in 9
       of the 12 runs. Without the assertion, ``+test=scrub`` still fails
       that copy at the release ports.

5 Checked and found sound
=========================

The review recomputed the following and found them sound: the loop algebra,
the word widths (83, 64, 64 and 35 bits), the macro area (9,785 um2), the
SRAM read budget, the refill landing before the next visit, the release
latency of 8 cycles with the head in place, the port budgets (587 to 712 ps
from a register) and the pin counts (119 on the west edge and 148 on the east
edge).

6 Review of the class-7 override plan
=====================================

The plan of the functional ECO (specification section 9 and interface
specification section 10) was reviewed in the same way, against the release
selector, the release group, the enqueue stage, the reference model and the
testbench. No failing case was found in the decision logic itself. The order
bit, the cycle in which the class flags are read, refill, clamp, turn rule,
output buffer and reset all give the outcomes that the specification states.
The findings concern stated outcomes and the directed cases of
``+test=class7``, and they are listed below. That run and the faulty RTL
copies belong to the ECO revision. On the ECO revision's bench the cases
follow the fairness run (``+test=fairness +class7``). Every case passes on
the ECO RTL, the cases that the plan names fail on the base RTL, and each of
the five faulty copies fails the cases that the plan names.

.. list-table:: Findings on the class-7 override plan
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A copy of the ECO RTL that decodes the class from bit 32 alone passes
       the case meant to catch it. The case paired priority 6 (3'b110) with
       priority 5 (3'b101), both of which have bit 32 set, so the copy flags
       both heads and the time decides as expected. Only the case with the
       other head at priority *p* mod 7 catches that copy, on ports whose
       other head has priority 4, 5 or 6.
     - medium
     - The case pairs priorities 3, 5 and 6, each with the later time,
       against a priority 0 head with the earlier time, so any decode from a
       proper subset of bits 32 to 30 fails. Both cases are named as the
       ones that catch the bit-32 copy.
     - ``+test=class7`` cases C1 and C2. The bit-32 copy must fail them.
   * - E2
     - A class-7 frame is accepted in cycle *a* into an empty queue while
       the other queue holds an eligible priority 2 head K. A ring SHAPER
       write takes issue slot *a* + 1, so the frame issues in *a* + 2 and
       competes from *a* + 10. Correct RTL selects K at a visit in *a* + 9,
       while the stated outcome said that the class-7 head competes from
       *a* + 9. A missing write credit, a forced scrub or descriptors
       waiting in the FIFO have the same effect.
     - medium
     - The outcome is stated from the issue cycle *i*, which is *a* + 1
       unless the issue stage holds the descriptor back. The head is written
       in *i* + 7 and competes from the visit in *i* + 8 (specification
       section 9.4, interface specification section 10.2).
     - ``+test=class7`` case C19, a C12 variant whose ring write takes issue
       slot *a* + 1. K must leave at *a* + 9 and the class-7 frame at
       *a* + 13.
   * - E3
     - The model rule read "when both queues may present an eligible head
       and exactly one of them is class 7, only that head is a choice". A
       class-7 frame whose head write may be held by a configuration access
       has the status MAYBE, and the other head K is PRESENT. Read
       literally, the model offers only the class-7 frame and fails correct
       RTL, which moves K when the access took the issue slot.
     - medium
     - The rule applies inside each combination of present heads that the
       model tries. A combination in which the class-7 head is absent keeps
       the other head (plan of the ECO, section 4).
     - ``+test=class7`` case C19, run with the patched model on the ECO RTL,
       must pass.
   * - E4
     - Rounding was not pinned. Two class-7 heads with times *T* + 1 and
       *T* + 2 round alike only when *T* + 1 is odd. With 1000 in queue 1
       and 1001 in queue 0 they round to 1000 and 1002, so correct RTL
       releases queue 1 first and fails the case, and with the even time in
       queue 0 the tie is never tested. A refilled head with time 1001 and
       ``time_now`` at 1001 in the cycle that its comparisons use is not yet
       eligible, against the stated outcome.
     - medium
     - The tie case uses 2\ *k* + 2 in queue 0 and 2\ *k* + 1 in queue 1,
       which round alike with the raw-earlier time in queue 1. The refill
       cases use an even time reached in *t* + 2, and an odd time
       2\ *k* + 1 with ``time_now`` at 2\ *k* + 1 in *t* + 2 and 2\ *k* + 2
       in *t* + 3.
     - ``+test=class7`` cases C6, C9 and C10. A copy that gives ties to
       queue 1 must fail C6, and a copy that rounds the stored time down
       must fail C4 and C10.
   * - E5
     - The cases meant to fail on the base RTL left the relative times
       open. With the priority 1 head K later than both class-7 frames, the
       base RTL also releases them first. A queue 0 backlog later than the
       class-7 frame lets the base RTL select that frame at the same visit.
     - medium
     - K's rounded time is before both class-7 frames, and every queue 0
       head in the direct-write case is before the class-7 frame.
     - ``+test=class7`` cases C8 and C12, which the patched testbench must
       fail on the base RTL at the first class-7 release.
   * - E6
     - A class-7 frame is written straight into its head in cycle *a* + 8,
       which is the visit of its port, and the other queue holds an eligible
       head K. The comparisons of cycle *a* + 7 do not see the new head, so
       that visit selects K. The rule that a head of another class moves
       only at a visit without an eligible class-7 head contradicted this,
       because the class-7 head was in its register and eligible.
     - medium
     - A class-7 head counts from the visit at which the comparisons first
       see it, *i* + 8 after a direct write and *t* + 4 after a refill
       (specification section 9.1, interface specification section 10.1).
     - ``+test=class7`` case C12 at the phase whose visit falls in *a* + 8.
       K must be selected at *a* + 8 and the class-7 frame at *a* + 12.
   * - E7
     - Specification section 6.2 placed the ECO on the visit-cycle path,
       while section 9.3 places it in the comparison cycle, in the order
       register. The ECO plan also called the eligibility flags (+486.8 ps)
       the selector's tightest path, while its own table gave +336.1 ps for
       a path that starts in the selector.
     - minor
     - Section 6.2 says that the visit cycle is kept short for timing and
       refers to section 9.3. The +486.8 ps figure is the tightest endpoint
       in the selector, and +336.1 ps (to the scrub address of ring 3) is
       the tightest path from it (section 9.5).
     - None, text only.
   * - E8
     - The ECO plan said that three runs check an order across the queues
       of one port and listed two. The bench holds three such checks (the
       wrap order, ``clamp_edges`` and the scrub order) in two runs.
     - minor
     - The plan says three checks in two runs.
     - None, text only.

7 Review of release 1.0
=======================

Release 1.0 (both 800 MHz revisions, commit 8e49630) was reviewed after its
release run, against its constraints, flow, records and integration notes.
The findings are listed below, with the run that covers each fix.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In the shift mode ``scan_en`` was held at 1 by case analysis, and
       the kit's ICG model then passes no rising edge in OpenSTA. With the
       hand-off netlist, SPEF and shift SDC, 5,675 endpoints of the gated
       registers and the chain flops after them were unconstrained, so
       the chip got an untimed shift mode for them.
     - serious
     - The shift constraints hold the scan flops' SE pins at 1 instead of
       the port, and time ``scan_en`` at each clock gate's test enable as
       a tester input.
     - ``scripts/view_timing.tcl`` on the hand-off netlist and SPEF of
       release 1.0 with shift constraints written by ``flow/views.tcl``
       from those of release 1.1: 0 unconstrained endpoints at SS and FF
       for both 800 MHz revisions, against 5,675 with the constraints of
       release 1.0.
       The speed grade's hand-off views of its release run (commit
       49ca5c9): 0 at SS and FF in both modes.
   * - G2
     - The class-7 ECO stage routed every net again and repaired no hold
       afterwards, so the ECO revision's +4.4 ps hold at FF rested on the
       base ECO stage's 8 ps margin.
     - medium
     - The stage extracts its own route, checks hold at SS and FF in both
       modes, repairs a miss with an 8 ps margin and routes the new
       buffers' nets, and fails below zero or above the ECO's cell goal.
     - The stage's check on the release 1.0 ECO database gave +12.7,
       +4.4, +17.8 and +5.9 ps in the func SS, func FF, shift SS and
       shift FF scenes, and failed on the base's trial route (-4.6 ps). A
       run with a raised trigger repaired 40 endpoints with 40 buffers
       and moved no base cell, up to the route. The routed repair branch
       has not run.
       In the first release 1.1 run (commit 49ca5c9) the stage ran on that
       run's base database: hold after its route read +7.8 ps at SS and
       +6.3 ps at FF, so its repair branch did not run; the router left 0
       markers. That run's ECO revision was not signed off (G7).
       In the release 1.1 run (commit ba8e190, signed off on d0ba069) the
       check read +4.4 ps at SS and +6.9 ps at FF in both modes after the
       route, the repair branch again did not run, and the ECO revision
       gave SIGNOFF PASS with hold +5.1, +12.9 and +6.9 ps at SS, TT and
       FF. The routed repair branch has still not run.
   * - G3
     - Integration notes sections 3, 5.1 and 10 gave figures of earlier
       passes, not of the release run.
     - minor
     - Each figure was measured again on the release's databases and views
       by a committed script, and on the speed grade's.
     - ``scripts/mode_clocks.tcl``, ``scripts/port_slack.tcl``,
       ``scripts/port_slack.py``, ``scripts/view_files.py`` and
       ``scripts/view_timing.tcl`` on the release 1.0 databases and
       views.
       The same scripts on the speed grade's release run (commit 49ca5c9,
       integration notes section 12).
       For release 1.1, ``make measure-torne_ats`` and
       ``make measure-torne_ats-eco`` ran them on the databases, views and
       sign-off runs of the release 1.1 run of both 800 MHz revisions, and
       integration notes sections 1.1, 3, 5.1 and 10 give those figures;
       ``make measure-torne_ats_900`` on the speed grade's release 1.1 run
       (commit d0ba069, integration notes section 12.8).
   * - G4
     - The ECO stage's 8 ps hold margin rested on the trial route's
       parasitics, and its change to the final parasitics had not been
       measured.
     - medium
     - The change of hold slack from the trial route's SPEF to the final
       SPEF was measured over the endpoints that the repair did not touch.
       The margin stays at 8 ps, and the repair runs once more when a
       scene is still short of it.
     - ``scripts/hold_drift.tcl`` and ``scripts/hold_drift.py`` on the
       release 1.0 trial and final routes (run record Hold drift from the
       trial route to the final route): -5.8 ps at worst at FF within
       20 ps of the target, -7.84 ps over every untouched endpoint.
       Again on the release 1.1 run (same record, section Release 1.1):
       -3.04 ps at worst at FF within 20 ps of the target, -8.28 ps over
       every untouched functional endpoint at FF.
   * - G5
     - The README said that commit 8e49630 carries the annotated tag
       ``v1.0``, but a fresh clone of main holds no tag.
     - minor
     - Each release is named by its commit in the README and its release
       record. A fresh clone of main after landing held no tag, so no tag
       is claimed.
     - Fresh clone of main at the start of release 1.1 work (``git tag``
       lists nothing).
   * - G6
     - The hand-off timing views built every clock-to-output arc from the
       latest arrival and left out the block's derate, so at SS the
       speed grade's views gave early output arrivals up to 199.5 ps later
       than flat timing and input setup slacks up to 28.6 ps above it.
     - serious
     - Each corner gets a late and an early view; the session moves every
       arc to the block's derated timing and leaves out the output load
       (commit 3286aec). The chip settings are listed in the integration
       notes, section 10.3.
     - ``scripts/view_timing.tcl`` on the speed grade's views written by
       commit 3286aec from its release run's database: within 0.7 ps of
       flat timing without the drivers at SS, TT and FF (integration
       notes, section 12.7). The 800 MHz revisions' views of release 1.1,
       written by ``make measure-<revision>``: within 0.6 ps of flat
       timing without the drivers and 5.9 ps with them, at SS, TT and FF,
       in both revisions (integration notes, section 10.3); the speed
       grade's views of its release 1.1 run: 0.7 ps and 5.8 ps (section
       12.8).
   * - G7
     - In the first release 1.1 run (commit 49ca5c9) the base revision
       failed the 320 ps slew limit at FF on 18 pins, worst 328.4 ps on a
       scan enable branch of 80 loads, which ``repair_design`` times from
       its wire-load fallback (EST-0027).
     - serious
     - The ECO stage buffers each pin above 90% of the limit in any scene
       of the trial route's extraction (commit c7e8545).
     - A dry run on the first run's trial route split five nets, the
       failing branch among them. The release 1.1 run of the 800 MHz
       revisions (commit ba8e190, signed off on d0ba069) split the same
       five nets, and the electrical check passed 13 of 13 items for both
       revisions (run record Release 1.1, section "The 800 MHz
       revisions"). The speed grade's release 1.1 run on d0ba069 split five
       nets of its own and passed electrical 13 of 13.

8 Review of the spare cell and metal-only plan
==============================================

The plan for release 1.2 (spare cells in the base layout of both grades,
and the metal-only revisions ``torne_ats-metal`` and
``torne_ats_900-metal``) was reviewed in the same way before its first run,
with only the specification and the plan as input. Cases S1 to S5 came from
a first review of the plan, and R1 to R9 from a second one. The findings are
listed below.

.. list-table:: Findings on the spare cell and metal-only plan
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``max_residence`` of 0 read as no limit lets an overloaded slow
       shaper (1 Mb/s, burst 1,522 B, 1,522 B frames every 1,230 ns) run
       *B* more than 2^30 ns ahead of ``time_now`` after 89 frames. The
       scrub then reads it as stale and refills the bucket.
     - serious
     - A field of 0 selects a limit of 2^29 ns, the largest power of two
       that keeps every loop comparison inside the window (specification
       sections 9.6 to 9.8).
     - The metal bench's slow shaper case (after ``+test=shaper``): frames
       0 to 44 kept and every later one dropped, bucket and group times
       within 2^30 ns of ``time_now`` after each frame. It fails on the
       base RTL.
   * - S2
     - The earlier ECO stages remove the wires of every net, so a frozen
       V4 to M9 and a rerouted-net goal would fail, and an incremental
       route on the database moves neighbours and clock trunks.
     - serious
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, on M2 to M4, and spliced
       back (``flow/metal_route.tcl``).
     - Trial on the release 1.1 base (run record Metal-only route trial): M1
       and V4 to M9 equal to the base. On the 800 MHz metal revision of the 1.2
       run the first route left three shorts. With the route of commit fd98a72
       the revision passed LVS 7 of 7, equiv and slack, and V4 to M9 stayed
       equal, but the frozen check counts 32 new V1 vias on cell pins as
       changes of M1, and the M1 mask differs in 43 polygons (run record
       Release 1.2). Pending, not signed off.
   * - S3
     - A plain spare flop fails the scan replacement rule, a scan flop with
       SE tied fails the scan enable and coverage rules, and joining a
       spare flop's clock in metal reroutes a clock net with runs on M5.
     - serious
     - Spare flops are SDFHx1 on ``clk`` and ``scan_en`` from insertion,
       stitched with the other flops, with only D tied.
     - The floorplan and scan check on the 1.2 placement (commit a791c41): 16
       chains, no fault, no flop outside a chain, no spare off the tree. On the
       base's final database of the 1.2 run: the check 29 of 29 and the shift
       simulation 17 of 17 through all 16 chains. The metal revisions' final
       databases: not yet checked.
   * - S4
     - The first cell list could not build the class-7 sizing case (AND3,
       AO22, OR2, XOR2 and a multiplexer per selector; the kit has no
       multiplexer cell).
     - medium
     - The cell list of specification section 10.5, with AO22 and an
       inverter for a multiplexer.
     - The sizing table of specification section 10.5
       (``scripts/spare_sizing.tcl``).
   * - S5
     - A metal change on one grade only would make the grades behave
       differently for a ``max_residence`` of 0.
     - medium
     - ``torne_ats_900-metal`` makes the same change on the speed grade.
     - ``torne_ats_900-metal`` built on the 1.2 speed grade. Its full
       sign-off in the release 1.2 rebuild passed LVS, equiv and goals and
       failed routing and drc on seven corner-spacing markers of the metal
       route, with frozen M1 open, as the 800 MHz revision does. Both stand
       in the pending list.
   * - R1
     - A changed net rerouted whole on M2 to M4 loses any base wiring on M1
       or on M5 and above, such as a long field or term net between the
       parameter memories and the loop.
     - serious
     - Signals route from M2 up. Each changed net keeps its base wiring
       less the dead ends to pins that it lost, and only its new pins are
       routed. The route stops if a removed piece reaches V4 or above.
     - Trial on the release 1.1 base: two of the four swapped gates had inputs
       with wiring on M5 and above, and V4 to M9 stayed equal. On the 800 MHz
       metal revision of the 1.2 run V4 to M9 stayed equal too, and 17 nets
       kept their wiring and gained a branch.
   * - R2
     - The residence change lands in the parameter stage, where only the
       grid has spares, about 20 cells on the late sum bits.
     - medium
     - Two clusters among the registers of the residence and bucket limit
       sums (``param``). The loop clusters stay, because a change to the
       loop itself lands at the macro pin edges.
     - The residence case of the sizing table, specification section 10.5.
   * - R3
     - With a field of 0 the bucket time reaches ``A + 2^29 + D``, past the
       bound of less than 2^29 ns ahead stated in section 4.3.
     - minor
     - Section 9.7 gives the bounds of the metal revisions, *B* up to
       ``time_now + 2^29 + 2^28``, and the margin of each comparison.
     - The random shaper probe of the metal bench at 2^29 and 2^29 + 1 ns
       with random *L* and *F*.
   * - R4
     - A shaper moved to another scheduler group can break the bound
       between its bucket time and its group's time, in the base from
       F - L of 922,755,072 ns and in the metal revisions from
       452,984,832 ns.
     - minor
     - No RTL change. Section 9.7 states that each shaper keeps its group,
       as section 4.3 assumes for the base.
     - Not covered by a test. The bench never moves a shaper between
       groups.
   * - R5
     - The plan gave no count per type and no number of tie cells, so tie
       fanout and the 2% figure could not be checked.
     - minor
     - Section 10.5 gives the counts, at most 24 loads a tie, and dont_touch
       on the gates and ties.
     - The floorplan and scan check counts the spares by cluster and type.
      
   * - R6
     - The release groups have no region guides, so "inside each release
       group's region" names nothing in the database.
     - minor
     - The selector clusters are placed by query at the quartiles of each
       selector's placed cells.
     - The headroom check of the release groups counts the spares with the
       other cells. On the 1.2 placement of the speed grade (commit 4b6c1c9)
       the four windows stood below the 75% limit.
   * - R7
     - The metal revisions' frozen table names neither the chains nor the
       macros.
     - minor
     - ``base_layers`` holds every cell in its place, macros included. The
       chains are held by the floorplan and scan check and the scan shift
       on each metal revision's final database.
     - Release 1.2 rebuild: floorplan check and shift 17 of 17 passed on
       both metal revisions' final databases.
   * - R8
     - The interface specification, which the bench is written from, did
       not give the rule of the metal revisions.
     - minor
     - Interface specification sections 2.3 and 3.2 give it.
     - The metal bench.
   * - R9
     - The spares do not serve the base function, and no reason was
       written.
     - minor
     - Section 10.5 gives the reason, the count and the area.
     - Specification section 10.5.

9 Review of release 1.1
=======================

Release 1.1 was reviewed after its release runs. The findings are listed
below, with the run that covers each fix.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 4 34 6 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The README was about 20,000 characters, with release history and
       closure narrative.
     - minor
     - The README gives the design, the picture, the status, the targets,
       building and the repository. History moved to the run records.
     - README of commit 3542619, 12,267 characters.
   * - H2
     - The 800 MHz release make of 1.1 ended in SIGNOFF FAIL on a pending
       row with nothing under it, and PASS came from a second make on the
       same databases.
     - medium
     - Before a release make starts, the pending list holds only items that
       fail on its inputs.
     - No pending row stood before the 1.2 base's sign-off, which passed
       in its own make. The release 1.2 rebuild built all five
       configurations from empty folders on commits that changed no input
       of a stage already run, apart from the ECO stage change of e766e6b,
       whose later stages all ran again. Its sign-offs ran one or two at a
       time rather than as one ``make signoff``, and the metal-only
       revisions' pending rows were written after their sign-offs.
   * - H3
     - The class-7 stage's hold repair branch had never run.
     - medium
     - The hold threshold can be raised for a test run
       (``ECO_HOLD_THRESHOLD``), with the repair margin counted above it.
     - The resume entry (``ECO_RESUME``) on the release 1.1 class-7
       database passed straight through the check at +9.4 and +6.9 ps
       (SS and FF). In the release 1.2 rebuild the check again found every
       scene at or above 0 ps. The branch itself has not run.
   * - H4
     - The shift constraints found scan flops by the ``SDF*`` name prefix,
       and skipped the case setting silently when none was found.
     - medium
     - Scan flops are the edge-triggered registers with an SE pin, and the
       constraints stop once ``scan_in[0]`` is stitched and none is found.
     - On the release 1.1 final database the query finds 9,841 SE pins, as
       the prefix did, and with the query made to find nothing the
       constraints stop with the error.
   * - H5
     - The base revision's ``rel1_valid`` setup fell from +231.0 ps to
       +151.0 ps through an INVx1 with 129.7 ps of slew on the core reset
       synchronizer's fan-out, and no repair sized it.
     - medium
     - Every setup repair acted only below zero, and this path never was.
       The tree stage now repairs setup to a 150 ps margin (run record
       Setup margin of the tree stage's repair).
     - The tree stage on the 1.1 input: INVx2, 83.3 ps of slew, +156.3 ps
       at that stage. The 1.2 base at the global route stage (commit 225fa75):
       func SS +116.4 ps, against +73.5 ps in release 1.1, and the 900 MHz
       grade +111.4 ps against +4.8 ps. The 1.2 base's sign-off (commit
       09ffb82): ``rel1_valid`` +168.2 ps at SS.
