.. ============================================================================
.. plan.rst
.. Class-7 override ECO plan
.. ============================================================================

================================
Torne-ATS class-7 override ECO
================================

1 Change
========

The ECO revision ``torne_ats-eco`` releases an eligible class-7 head ahead of
the minimum search on its port. At a visit, an eligible head whose priority is
7 is selected ahead of every eligible head of another class on the visited
port. Two eligible class-7 heads are ranked by the minimum search, so the
earlier rounded eligibility time wins and the lower queue wins a tie. Nothing
else changes: eligibility, refill, clamp, the turn rule and the output buffer
work as in the base revision ``torne_ats``, whose RTL and scripts stay as they
are. The behaviour is specified in the Torne-ATS specification, sections 9.1
to 9.5, and at the ports in the Torne-ATS interface specification, section 10.

2 Priority source
=================

The priority is the descriptor's priority field (bits 16 to 14). It passes
the units in the registers listed below and is already held in every head.

.. table:: Priority on its way to the selector

   ===================== ============================== ========================
   Module                Register                       Bits
   ===================== ============================== ========================
   ``ats_param``         ``product_priority``,          3, with the descriptor
                         ``admit_priority``
   ``ats_admit``         ``decide_priority``, then      ring entry [32:30]
                         ``enqueue_entry``
   ``ats_enqueue``       write buffer slots, ring       ring entry [32:30]
                         memory word
   ``ats_release_group`` head ``frame`` of each queue   ``frame[32:30]``
   ===================== ============================== ========================

The selector has only ``head_valid`` and ``head_time``, so it cannot see the
priority. The smallest change is one new selector input per head, the AND of
that head's three priority flops. The flops exist in the routed base
(``g_group[g].u_release_group.g_port[p].g_queue[q].frame[30..32]_reg``), so the
ECO adds eight AND3 cells per group and no flop, clock gate, ring word or
macro. A flag flop of its own per head was rejected, because its 32 flops
would change the frozen scan chains and need clock-gate enables.

3 RTL changes
=============

The patch ``eco/rtl.patch`` changes two modules. The signals are listed below.

.. table:: RTL signals of the ECO

   ========================== ================================================ ======================================
   Module                     Signal                                           Change
   ========================== ================================================ ======================================
   ``ats_release_group``      ``head_class7[p][q]``                            new, ``&frame[32:30]`` of each head
   ``ats_release_group``      ``u_selector.head_class7``                       new connection
   ``ats_release_selector``   ``head_class7`` (input, 4 x 2)                   new port
   ``ats_release_selector``   ``next_class7[q]``                               new, one-hot AND-OR by ``next_select``
                                                                               beside ``next_time``
   ``ats_release_selector``   ``next_order[pair]``                             class before time
   ========================== ================================================ ======================================

The order bit of queues *i* < *j* becomes the line below. Everything else in
the selector, the visit cycle included, is unchanged::

    next_order = (next_class7[i] ^ next_class7[j]) ? next_class7[i] : ~distance[30]

The minimum search of the visit cycle already masks the order bits of heads
that are not eligible, so a class-7 head that is not eligible changes nothing,
and an eligible one precedes every eligible head of another class. The flags
come from the same heads in the same cycle as the times.

The decision was placed in the comparison cycle, not in the visit cycle. There
the flags join the existing ``visit_order`` register, so the register set of
the design is unchanged and the equivalence check of the ECO netlist against
the changed RTL matches registers by name, with only the next-state function
of four ``visit_order_reg`` flops changed. In the visit cycle the flags would
need new flops or a read of the heads one cycle after their times were
compared.

3.1 Cost
--------

The cells added per group are listed below. They are estimated from the
logic and must be confirmed by the ECO script's count.

.. table:: Cells per release group

   ============================================ ===== ===========================
   Logic                                        Cells On the tightest path
   ============================================ ===== ===========================
   class-7 flag of each head (AND3)             8     no
   flags of the next port (2 x AO22, OR2)       6     no
   order bit (XOR2, MUX2)                       2     the MUX2
   total                                        16
   ============================================ ===== ===========================

The four groups add about 64 cells of the 200 allowed, which leaves room for
resized drivers and hold buffers. All of them sit in the selector's comparison
stage. Only the MUX2 after the sign bit of ``next_time[1] - next_time[0]`` is
on a timed path that ends in the subtraction, and it adds about 20 ps at SS.
The flags arrive at the select from a flop through three cells and are not
critical.

The routed base was timed at SS with its final extracted parasitics
(``report_checks`` on ``build/flow/6_final.odb`` and ``6_final.spef``). The
tightest endpoints in the selector are the eligibility comparisons, which the
ECO does not touch. The tightest path that starts in the selector ends at the
scrub address of ring 3 and is not changed either. The figures are listed
below.

.. table:: Selector slack in the routed base at SS

   ============================================ ===================================
   Endpoints                                    Worst slack
   ============================================ ===================================
   ``visit_stale[0]_reg`` of group 3            +486.8 ps, the tightest endpoint
                                                in the selector
   ``visit_eligible[1]_reg`` of group 3         +501.5 ps
   ``visit_order_reg``, all groups              above +521.2 ps (not among the
                                                worst eight), the changed path
   paths from the selector's registers          +336.1 ps, the tightest path from
                                                the selector, to the scrub address
                                                of ring 3, not changed
   ============================================ ===================================

4 Reference model
=================

``tb/ats_model.sv`` changes in the patch ``eco/tb.patch``. In ``decide``
each candidate head gets a class-7 flag from its descriptor's priority. The
rule is applied inside each combination of present heads that ``decide`` tries
(``take_low`` and ``take_high``). In a combination in which both queues present
an eligible head and exactly one of them is class 7, only that head is a
choice. A combination in which the class-7 head is absent keeps the other
head, so a head of status ``MAYBE`` never removes a choice that the RTL makes
when that head was not yet written. Otherwise the time ranges decide as now,
including the range of a head that a clamp may have moved. The
scope comment at the top of the model names the override. The patched model
runs only with the ECO RTL, and the base bench stays with the base RTL.

5 Testbench
===========

The bench draws each frame's priority at random from 0 to 7, so every run
already meets class-7 heads, and the model checks each release cycle against
the override. Three checks in two runs compare an order across the queues of
one port in the bench itself, by eligibility time. The frames that those
checks compare are drawn from 0 to 6, as listed below. All other runs keep 0
to 7.

.. table:: Runs whose own order checks assume the minimum search

   ======================= =========================================================
   Run                     Frames drawn from priorities 0 to 6
   ======================= =========================================================
   ``+test=backpressure``  old and fresh frames of the time wrap, and ``clamp_edges``
   ``+test=scrub``         held queue 0 frames and fresh frames of port 6
   ======================= =========================================================

``offer_frame`` gets an optional priority argument for the directed cases and
a bench variable ``priority_span`` (8, or 7 in the sections above) for the
random draw. The cases of section 5.1 form the run ``+test=class7``. The
sign-off command takes at most twelve runs, so the ECO revision's bench list
runs them as ``+test=fairness +class7``, in which the cases follow the
fairness run's own checks after a reset of both clock domains.

5.1 Directed cases
------------------

Unless a case says otherwise, ``relg_ready`` is held high, both heads of a
port are written before either is eligible, and ``time_now`` is then stepped
across both eligibility times in one cycle, so that both become eligible at
the same comparisons. *T* is the earlier eligibility time, *t* the visit whose
comparisons first see both eligible.

.. table:: Directed cases of ``+test=class7``

   ==== ======================================================== ==================================================
   No.  Case                                                     Expected
   ==== ======================================================== ==================================================
   C1   every port of every group, class-7 head with ET =        class-7 frame valid in *t* + 2, the other in
        *T* + 200 ns, other head priority *p* mod 7 with         *t* + 6; run with class 7 in queue 1 and again in
        ET = *T*                                                 queue 0
   C2   no class-7 head: priorities 3, 5 and 6, each with        the priority 0 head first in every pair, so a
        ET = *T* + 200 ns, against a priority 0 head with        decode from any proper subset of bits 32 to 30
        ET = *T*, in both queues of ports of every group         fails
   C3   class-7 head with ET = *T* + 2,000 ns, other head        other head valid in *t* + 2; class-7 head only
        eligible at *T*                                          after the visit whose time of *t* - 2 reaches its
                                                                 rounded ET, never before
   C4   class-7 ET odd (*E*), ``time_now`` held at *E*           not selected while the time is *E*; selected at
        then *E* + 1                                             the first visit that sees *E* + 1
   C5   both class 7, ET *T* + 100 in queue 0, *T* in            queue 1 first
        queue 1
   C6   both class 7, ET 2\ *k* + 2 in queue 0 and               queue 0 first (tie on the rounded time)
        2\ *k* + 1 in queue 1, both rounded to 2\ *k* + 2
   C7   both class 7, queue 1 not yet eligible                   queue 0 at *t*, queue 1 at its own first eligible
                                                                 visit
   C8   queue 1 holds class-7 H and class-7 E behind it,         H valid in *t* + 2, E in *t* + 6, K in *t* + 10
        queue 0 holds priority 1 K, K's rounded ET before
        H's and E's, all eligible
   C9   as C8, E's ET even and first reached by                  E selected at *t* + 4 (valid *t* + 6), K at
        ``time_now`` of *t* + 2                                  *t* + 8
   C10  as C8, E's ET odd (2\ *k* + 1), ``time_now`` of          K selected at *t* + 4 (valid *t* + 6), E at
        *t* + 2 at 2\ *k* + 1 and of *t* + 3 at 2\ *k* + 2       *t* + 8
   C11  as C8, E still in the ring write buffer at the           as C8, the refill takes E from the buffer
        refill
   C12  class-7 frame C to an empty queue 1, accepted in         C selected at the first visit from *a* + 9 on,
        cycle *a* at each of the four visit phases; queue        queue 0 heads at the visits before; at the phase
        0 holds eligible priority 3 heads, each with a           whose visit falls in *a* + 8, a queue 0 head at
        rounded ET before C's, and their backlog is in the       *a* + 8 and C at *a* + 12
        ring before C is offered, so nothing holds C at
        issue
   C13  visit phases: C1 and C5 on ports 4g to 4g + 3 of         as C1 and C5 at every phase
        all four groups (phase = port mod 4)
   C14  full output buffer: group ready low, two fillers         no move while full; each port waits; on release
        fill the buffer, every port holds a class-7 head         each port's class-7 frame leaves before its other
        and an earlier eligible head of another class;           head; ports move by the turn rule, every port
        then ready one cycle in 12 and one in 80                 within four moves of its group
   C15  turn against class 7: ports 4g and 4g + 1 wait,          the port first in turn after the last mover moves
        only 4g + 1 holds a class-7 head                         first, whatever the class
   C16  clamp: class-7 head beside a head held over 2^30         class-7 selected; the old head is clamped at the
        ns                                                       same visit and leaves at the next one
   C17  class-7 frame behind a priority 2 frame in one           priority 2 frame first, class-7 frame when it is
        queue, other queue empty                                 the head
   C18  core reset in mid-traffic at each visit phase:           no transfer accepted in reset; no pre-reset
        ports 5, 9, 2 and 14 hold class-7 heads and              pointer released after it; a descriptor and
        eligible other heads behind a full buffer;               ``relg_ready`` high from the first cycle after the
        descriptor offered, ``relg_ready`` high and a ring       reset, descriptor accepted when the initialization
        read sent in the first cycle after the reset ends;       ends, ring read answered 0x01; then class-7 first
        then a C1 pair on the same ports                         on each port
   C19  as C12 at the phase whose visit falls in *a* + 9,        the model passes every repeat on the ECO RTL; in
        with a ring SHAPER write; the case is repeated           the repeat whose write takes slot *a* + 1, C
        with the end of the ring request stepped over the        issues in *a* + 2, a queue 0 head is selected at
        cycles around *a*, so that in one repeat the write       *a* + 9 and C at *a* + 13, and at least one repeat
        takes issue slot *a* + 1                                 must show this
   ==== ======================================================== ==================================================

The model checks every release cycle in all cases, and the bench checks the
order and cycles named in the table. Three checks show that the run can fail.
The patched bench run against the base RTL must fail C1, C8, C12, C14 and C18.
Copies of the ECO RTL must fail the cases listed below. The copies are kept
out of the repository, and their results go into the ECO run record.

.. table:: Faulty copies of the ECO RTL

   ================================================== ===================
   Copy                                               Must fail
   ================================================== ===================
   class decoded from bit 32 alone                    C1 and C2
   class-7 head wins without being eligible           C3
   lower queue wins between two class-7 heads         C5
   tie between two class-7 heads given to queue 1     C6
   stored time rounded down                           C4 and C10
   ================================================== ===================

6 Timing figure to measure
==========================

The exact slack of ``visit_order_reg`` in each group was not reported in the
run of section 3.1 and must be taken from the routed base at SS before the ECO
script is written, and again after it. The ECO must keep the setup and hold
limits of the base revision on every path that it touches.

7 Requests that meet
====================

Every case where a class-7 head meets another request has one outcome, listed
in the Torne-ATS interface specification, section 10.2. No case leaves the
order free. In short:

* Two eligible heads of one port, one of them class 7: the class-7 head.
* Two eligible class-7 heads: the earlier rounded eligibility time, the lower
  queue on a tie.
* A class-7 head not yet eligible: the other head, and the class-7 head from
  its first eligible visit.
* A class-7 entry behind a head moved after visit *t*: a head from visit
  *t* + 4, selected there if eligible at that visit.
* A class-7 frame written into an empty queue: competes from the visit in
  *i* + 8, where *i* is the cycle in which the issue stage takes its
  descriptor (*a* + 1 after acceptance in *a* unless the issue stage holds it
  back). A visit in *i* + 7 does not see it yet, although it is in its head.
* A class-7 decision and no room in the output buffer, or the turn held by
  another waiting port: nothing moves, the port waits and is decided again at
  its next visit. Frames in the buffer keep their order.
* A core reset with class-7 heads held: the heads are discarded, and nothing
  is released until a frame accepted after the reset has been moved.
