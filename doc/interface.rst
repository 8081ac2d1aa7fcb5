.. ============================================================================
.. interface.rst
.. Torne-ATS ports, registers and transfer rules
.. ============================================================================

==================================
Torne-ATS interface specification
==================================

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a 16-port
automotive TSN switch. It takes one shaped-stream descriptor per cycle from the
ingress classifier, computes the frame's eligibility time from its shaper and
scheduler group, drops frames that would exceed their maximum residence time or
find their queue full, and holds the others in shaped queues until four release
selectors hand them to egress. This document gives everything that is seen at
the ports and registers, with enough timing to verify the block cycle by cycle.

All core-side times below are cycles of ``clk``. Cycle *c* ends at the rising
edge at which the inputs of cycle *c* are sampled. Times carried in words are
nanoseconds modulo 2^32, and two times compare by the sign of their 32-bit
difference, so "x is at or before y" means that ``y - x`` read as a signed
32-bit number is zero or positive.

1 Ports
=======

The ports are listed below by interface. Budgets are given against the mean
clock arrival at the registers.

.. table:: Ports

   ======================== ===== ========== ========== ==================================
   Port                     Dir   Width      Edge       Timing
   ======================== ===== ========== ========== ==================================
   ``clk``                  in    1          west       1.25 ns core clock
   ``rst_n``                in    1          west       asynchronous, active low
   ``desc_valid``           in    1          west       500 ps input delay
   ``desc_ready``           out   1          west       500 ps output delay
   ``desc_data``            in    83         west       500 ps input delay
   ``time_now``             in    32         west       500 ps input delay
   ``relg_valid``           out   1          east       625 ps output delay, g = 0 to 3
   ``relg_ready``           in    1          east       625 ps input delay, g = 0 to 3
   ``relg_data``            out   35         east       625 ps output delay, g = 0 to 3
   ``drop_valid``           out   1          north      560 ps output delay
   ``drop_pointer``         out   16         north      560 ps output delay
   ``ring_clk``             in    1          south      10 ns, asynchronous to ``clk``
   ``ring_rst_n``           in    1          south      asynchronous, active low
   ``ring_in_valid``        in    1          south      5 ns input delay on ``ring_clk``
   ``ring_in_data``         in    8          south      5 ns input delay on ``ring_clk``
   ``ring_out_valid``       out   1          south      5 ns output delay on ``ring_clk``
   ``ring_out_data``        out   8          south      5 ns output delay on ``ring_clk``
   ``scan_en``              in    1          south      test only, 0 in functional mode
   ``scan_mode``            in    1          south      test only, 0 in functional mode
   ``scan_in``              in    16         south      test only
   ``scan_out``             out   16         south      test only
   ======================== ===== ========== ========== ==================================

2 Words
=======

2.1 Descriptor
--------------

The descriptor on ``desc_data`` is laid out as follows.

.. table:: Descriptor word

   ========= ============ ====================================================
   Bits      Field        Meaning
   ========= ============ ====================================================
   [9:0]     shaper       shaper instance, 0 to 1,023
   [13:10]   ingress      ingress port, selects the drop counter
   [16:14]   priority     carried to the release word
   [20:17]   egress       egress port, 0 to 15
   [36:21]   pointer      buffer pointer, returned on release or drop
   [50:37]   length       frame length in bytes
   [82:51]   arrival      arrival time in ns, stamped by the MAC at the SFD
   ========= ============ ====================================================

2.2 Release word
----------------

Release group *g* serves egress ports 4\ *g* to 4\ *g* + 3 and carries the
word below on ``relg_data``.

.. table:: Release word

   ========= ============ ====================================================
   Bits      Field        Meaning
   ========= ============ ====================================================
   [15:0]    pointer      buffer pointer of the frame
   [29:16]   length       frame length in bytes
   [32:30]   priority     descriptor priority
   [34:33]   port         egress port within the group (egress mod 4)
   ========= ============ ====================================================

2.3 Shaper parameter word
-------------------------

Each of the 1,024 shapers has one 64-bit parameter word.

.. table:: Shaper parameter word

   ========= ================= ==================================================
   Bits      Field             Meaning
   ========= ================= ==================================================
   [23:0]    reciprocal_rate   ns per byte, unsigned 14.10 fixed point (1/CIR)
   [39:24]   burst             committed burst size in bytes (CBS)
   [52:40]   max_residence     maximum residence time in units of 8,192 ns
   [55:53]   queue             shaped queue of the shaper's frames on their
                               egress port; bit 53 is used, and bits 55:54 are
                               stored but ignored with two queues per port
   [62:56]   group             scheduler group, 0 to 127
   [63]      enable            0 drops every descriptor of the shaper
   ========= ================= ==================================================

A ``max_residence`` of 0 selects a residence limit that depends on the
revision, as listed below. A value of 1 to 8,191 selects that value times
8,192 ns in every revision.

.. table:: Residence limit of a max_residence of 0

   ======================================================== ===================
   Revision                                                 Limit
   ======================================================== ===================
   ``torne_ats``, ``torne_ats_900`` and ``torne_ats-eco``   0
   ``torne_ats-metal`` and ``torne_ats_900-metal``          2^29 ns
                                                            (536,870,912 ns)
   ======================================================== ===================

With a limit of 0 a frame passes the residence check only if its eligibility
time is at or before its arrival time. The metal-only revisions
``torne_ats-metal`` and ``torne_ats_900-metal`` differ from the base revision
and its speed grade in this rule and in the bound of section 3.2 on the
advance of ``time_now`` during a scrub sweep. Every other rule of this
document holds for them unchanged, and they have no class-7 override.

3 Descriptor processing
=======================

3.1 Handshake
-------------

A descriptor is accepted in every cycle in which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` is the AND of registers, with no
path from an input port.
It is low while the core is in reset and while the memories are being
initialized after a core reset, and it falls when the descriptor FIFO fills.
``desc_data`` is only sampled in a cycle in which the descriptor is accepted.

3.2 Shaper update
-----------------

Descriptors are processed one at a time in the order of acceptance, and each
one sees every state change made by the descriptors before it, also when two
descriptors of one shaper or one scheduler group are accepted in adjacent
cycles. For a descriptor of shaper *s* with parameter word *P*, length *len*
and arrival time *A*, let *B* be the bucket-empty time of *s* and *G* the
eligibility time of group *P.group*. The processing follows IEEE 802.1Qcr,
asynchronous traffic shaping:

1. If *P.enable* is 0, the frame is dropped and no state changes.
2. *L* = floor(*len* x *P.reciprocal_rate* / 1024) and
   *F* = floor(*P.burst* x *P.reciprocal_rate* / 1024), in ns.
3. The scheduler eligibility time is *B* + *L*, the bucket-full time is
   *B* + *F*, and the eligibility time is *ET* = max(*A*, *G*, *B* + *L*).
4. If *ET* is after *A* + *P.max_residence* x 8192, the frame is dropped and no
   state changes. In the metal-only revisions a *P.max_residence* of 0 gives
   *A* + 2^29 in place of *A* (section 2.3).
5. Otherwise *G* becomes *ET*, and *B* becomes *B* + *L* if *ET* is before
   *B* + *F*, or *B* + *L* + (*ET* - *B* - *F*) otherwise.
6. The frame goes to queue *q* = *P.queue* of its egress port. If
   that queue already holds 65 frames, the frame is dropped. The state changes
   of step 5 stand in this case. Frames moved out of the queue up to cycle
   *i* + 3 count as gone, where *i* is the cycle in which the issue stage
   takes the descriptor (*a* + 1 unless it is held back, section 5).

These results equal the standard's exactly under three conditions: *L* and
*F* are below 2^30 ns, every arrival time lags ``time_now`` by less than
2^30 ns - *F*, and ``time_now`` advances by less than 2^29 ns during one scrub
sweep. In the metal-only revisions the last bound is 2^28 ns, because a group
eligibility time can lie up to 2^29 ns ahead of ``time_now`` there
(Torne-ATS specification, section 9.7). After a core reset every bucket-empty
and group eligibility time reads ``time_now`` - (2^30 + 2^28 - 2^14) (full
bucket, idle group). A background scrub sets every stored time that is older
than ``time_now`` - (2^30 + 2^28 - 2^14) to that value, so every stored time
stays within 2^31 ns of ``time_now`` and compares correctly. Under the
conditions above such a time plus *L* is never after the arrival time, so a
clamped time gives the results of the older time that it replaces and the
scrub is not visible at the ports. It takes one issue slot per
shaper and group, an idle slot where there is one, or one slot in 65,536
otherwise, so a sweep of the 1,024 shapers takes 1,024 cycles on an idle unit
and at most 2^26 cycles under full load.

3.3 Drop bus
------------

A dropped frame's pointer is put on ``drop_pointer`` with ``drop_valid`` high
for one cycle. The bus has no ready. Drops leave in the order in which their
descriptors were accepted. The drop counter of the descriptor's ingress port
counts every drop, whatever its reason.

4 Queues and release
====================

4.1 Queues
----------

Each egress port has two shaped queues. A frame joins the queue that its
shaper's parameter word names, and frames leave each queue in the order in
which they joined it. A queue holds at most 65 frames: one in its head register
and 64 in its ring. The queue is chosen per shaper, so that scheduler groups
that meet on one egress port can be kept in separate queues on that port
whatever they share on other ports. Software must give the shapers of such
groups different queues where IEEE 802.1Qcr's queue allocation rules require
it, and must not change a shaper's queue while it has frames in flight.

4.2 Release selection
---------------------

Each release group has a visit counter that is 0 in the first cycle after a
core reset ends and counts modulo 4. In a cycle *t* with counter value *k*, the
group visits its port 4\ *g* + *k*. A head is eligible at a visit when its
eligibility time, rounded up to an even number of ns, is at or before the time
that was on ``time_now`` in cycle *t* - 2. Among the eligible heads of the
visited port, the one with the earliest rounded eligibility time is selected,
and the lowest queue number wins a tie. Its frame is moved into the group's
two-entry release output buffer in cycle *t* + 1 if the buffer has room after
the transfer of that cycle and the turn rule below allows it. Otherwise
nothing is moved, and the port is selected again at its next visit.

A port whose selected frame is not moved is waiting. Its wait ends when one of
its frames is moved, or at a visit of the port that selects no head. While any
port of the group is waiting, a frame is moved only for the waiting port that
comes first in the order of ports that starts after the port of the last moved
frame, wrapping from 3 to 0. Until the first move after a core reset the order
starts at port 0. Every port with an eligible
head therefore gets an entry among any four consecutive moves of its group,
also when egress frees entries at a fixed phase of the visit order.

In the ECO revision ``torne_ats-eco`` an eligible class-7 head is selected
ahead of the other eligible heads of its port (section 10). The base revision
``torne_ats`` has no such rule.

A head whose rounded eligibility time is more than 2^30 ns before the time at
its visit is clamped to that time minus 2^30 ns, and so are ring entries in
idle ring cycles. This keeps frames that egress holds back for seconds
eligible and in order across the wrap of the 32-bit time. This holds while
``time_now`` never steps back and advances by less than 2^30 ns during one
scrub sweep of a ring, which takes at least 4,096 cycles.

The next frame of a released queue is loaded into its head register before the
port's next visit. A frame that reaches an empty queue is written straight into
its head register.

4.3 Release handshake
---------------------

The release buses have a ready latency of one cycle, because ``relg_ready``
comes from across the die and is registered at the edge. ``relg_valid`` is
asserted in cycle *c* only if ``relg_ready`` was high in cycle *c* - 1, and
every cycle in which ``relg_valid`` is high transfers one word. The receiver
must therefore take a word in any cycle that follows a cycle in which it held
``relg_ready`` high. ``relg_data`` is driven from a register and holds no
meaning while ``relg_valid`` is low.

5 Timing
========

The cycle counts below hold when the issue stage does not hold the descriptor
back. It holds a descriptor while the ring of its egress port pair has no
write credit, and for one cycle when a SHAPER read or write that is carried
out (status 0x00), or a forced scrub, takes the issue slot. Other register
accesses take no slot.

.. table:: Latencies

   ======================================================== ================================
   Event                                                    Cycle
   ======================================================== ================================
   descriptor accepted                                      *a*
   ``drop_valid`` for a dropped frame                       *a* + 7
   frame written into its head register (empty queue)       *a* + 8, visible from *a* + 9
   frame written into its ring (write buffer empty)         *a* + 8 to *a* + 10
   visit *t* selects a head                                 *t*
   ``relg_valid`` for that frame, ready held high           *t* + 2
   ======================================================== ================================

The enqueue latency is the number of cycles from acceptance to the cycle in
which the frame is written into its head register or ring, at most 10. The
release latency is counted from the later of two cycles, the first cycle in
which ``time_now`` is at or after the frame's eligibility time and the cycle in
which the frame is written into its head register, to the cycle in which
``relg_valid`` is asserted for it. Without contention it is at most 9 cycles.
A frame is never released before its eligibility time. In cycle *c* with
``relg_valid`` high, the value that was on ``time_now`` in cycle *c* - 4 is at
or after the frame's eligibility time.

The unit accepts one descriptor per cycle for as long as no ring receives more
than one descriptor in any two consecutive cycles. Each ring serves an egress
port pair (ports 2\ *r* and 2\ *r* + 1).

6 Register ring
===============

6.1 Packets
-----------

Configuration and the drop counters are reached over an 8-bit register ring
on ``ring_clk``. A byte is transferred in every ``ring_clk`` cycle with
``ring_in_valid`` (or ``ring_out_valid``) high. Packets are 12 bytes long, and
valid low between bytes of a packet is allowed, because the node counts bytes,
not cycles. The packet layout is given below.

.. table:: Ring packet

   ======= =========================================================================
   Byte    Content
   ======= =========================================================================
   0       request: {0, hop[6:0]}; answer: 0x80
   1       request: command (0x01 read, 0x02 write); answer: status
   2, 3    word address, low byte first
   4 to 11 data, low byte first (ignored in a read request)
   ======= =========================================================================

A request whose hop count is 0 is taken by this node. A request with a
non-zero hop count is forwarded with the hop count decreased by one, and an
answer (byte 0 with bit 7 set) is forwarded unchanged. Forwarded bytes leave
on ``ring_out_data`` one ``ring_clk`` cycle after they arrive.

6.2 Answers
-----------

The node answers a request that it takes with a 12-byte answer in consecutive
cycles, starting no later than 24 ``ring_clk`` cycles after the last request
byte arrived. Bytes 2 and 3 echo the address. Bytes 4 to 11 carry the register
value in an answer to a successful read, and echo the request's bytes 4 to 11
in every other answer. The status codes are listed below.

.. table:: Status codes

   ====== ====================================================================
   Status Meaning
   ====== ====================================================================
   0x00   done
   0x01   core not ready (in reset or initializing its memories); no effect
   0x02   unknown command, unmapped address or write to a read-only register;
          no effect
   ====== ====================================================================

The ring master keeps one request in flight on the ring. Bytes that reach the
node while it holds a request of its own, from its byte 0 up to and including
the cycle in which the last answer byte is driven, are discarded. A packet
whose byte 0 is discarded is discarded whole, also its bytes that arrive after
the hold has ended, so the packet framing is kept. After a ring reset the node
takes the next valid byte as byte 0 of a packet.

6.3 Register map
----------------

Registers are 64-bit words at 16-bit word addresses. Bits that a register does
not define read as 0 and are ignored on a write.

.. table:: Register map

   ================= ============ ====== ==========================================
   Address           Name         Access Content
   ================= ============ ====== ==========================================
   0x0000 to 0x03FF  SHAPER[s]    RW     parameter word of shaper *s* (section 2.3)
   0x0480 to 0x048F  DROPS[i]     RO     [31:0] drops of ingress port *i*, wrapping
   0x0490            CAPABILITY   RO     [7:0] ports (16), [15:8] queues per port
                                         (2), [23:16] ring depth (64), [31:24]
                                         release groups (4)
   0x04C0 to 0x04DF  OCCUPANCY[n] RO     [6:0] frames held by queue *n* = 2 x port
                                         + queue
   ================= ============ ====== ==========================================

After a core reset every parameter word reads 0 (shaper disabled), and every
drop counter and occupancy reads 0.

7 Resets
========

Each reset pin is sampled on its own clock by a two-stage synchronizer, so a
domain enters and leaves reset on its own clock edge. The core is in reset from
the second rising edge of ``clk`` at which ``rst_n`` is sampled low, and the
first cycle after the core reset ends is the cycle after the second rising edge
at which ``rst_n`` is sampled high. The ring domain behaves alike on
``ring_clk``.

A core reset alone empties the descriptor FIFO and every queue without
returning their pointers, clears the drop counters and the occupancy counters,
and then initializes every parameter word to 0 and every stored
bucket-empty and group eligibility time to ``time_now`` - (2^30 + 2^28 -
2^14), a full bucket and an idle group, which takes 256 cycles. ``desc_ready``, every ``relg_valid`` and ``drop_valid`` are low from
the first cycle in reset until the initialization has ended (``desc_ready``) or
until there is something to send. A descriptor accepted in the cycle before the
core enters reset is discarded. The ring node keeps running and answers every
request that it takes during the core reset and initialization with status
0x01.

A ring reset alone leaves traffic untouched. The node drops the request that it
holds and sends no answer for it, and ``ring_out_valid`` is low while the ring
domain is in reset. A write whose request had already reached the core when the
ring reset began may still take effect.

8 Requests that meet
====================

The outcomes below hold where two requests meet on one address or resource. The
ECO revision adds the cases of section 10.2.

.. table:: Meeting requests

   ================================================ ==========================================================
   Case                                             Outcome
   ================================================ ==========================================================
   descriptors of one shaper in adjacent cycles     the second sees the first's bucket-empty and group
                                                    times (section 3.2)
   descriptors of one scheduler group in adjacent   the second sees the first's group eligibility time
   cycles
   the scrub and a descriptor of one shaper or      no visible effect, the descriptor's result is as if no
   group                                            scrub had run
   enqueue, release and refill of one queue in one  one combined update, so the queue keeps its order and
   cycle                                            every pointer leaves exactly once
   parameter write and a descriptor of that shaper  a descriptor uses either the old or the new word, never a
                                                    mix; every descriptor accepted after the write's answer
                                                    has been received uses the new word; for earlier ones
                                                    the order is free
   drop counter read and a drop of that port        the read returns the count before or after the drop,
                                                    the order is free
   core reset during a ring request                 the request is answered with status 0x01, or with 0x00
                                                    if the core had finished it just before the reset; any
                                                    write that it made is undone by the initialization
   ring reset during a ring request                 no answer; a write may or may not take effect
   ================================================ ==========================================================

9 Test pins
===========

``scan_en`` and ``scan_mode`` must be 0 in functional operation. In shift mode
both are 1 and both clocks run at 10 ns. ``scan_mode`` selects the reset pins
directly in place of the synchronizer outputs. There are 16 scan chains, 15 on
``clk`` and one on ``ring_clk``, from ``scan_in[n]`` to ``scan_out[n]``.

10 Class-7 override (ECO revision)
==================================

.. The rules of this section belong to the ECO revision torne_ats-eco only.

The rules of this section hold only for the ECO revision, whose sign-off name
is ``torne_ats-eco``. The base revision ``torne_ats`` selects by section 4.2
alone. Ports, words, registers and every other rule of this document are the
same in both revisions.

10.1 Selection
--------------

A class-7 frame is one whose descriptor carried 7 in its priority field
(``desc_data[16:14]``, and bits [32:30] of its release word). At a visit of a
port, an eligible class-7 head is selected ahead of every eligible head of
another class, whatever their eligibility times. Among eligible class-7 heads
the rule of section 4.2 applies, so the earliest rounded eligibility time is
selected and the lowest queue number wins a tie. Without an eligible class-7
head a visit selects as in section 4.2.

Eligibility, the move into the output buffer, the turn rule and the release
handshake are those of sections 4.2 and 4.3. A class-7 frame is therefore
never released before its eligibility time, and it never leaves before a frame
that joined its queue ahead of it. The override acts only between the queues
of one port. It never gives a port a turn, and it never moves a frame ahead of
one already in the output buffer. A head of another class is moved only at a
visit of its port at which no class-7 head of that port is eligible and visible
to the comparisons of that visit. A class-7 head written straight into an
empty queue is visible from the visit in cycle *i* + 8 (section 10.2), and one
loaded by a refill after visit *t* from visit *t* + 4.

10.2 Requests that meet
-----------------------

The outcomes below hold in the ECO revision where a class-7 head meets another
request on one port or on the output buffer of its group. The visit is in
cycle *t*, and its comparisons use the time that was on ``time_now`` in cycle
*t* - 2. A descriptor accepted in cycle *a* is taken by the issue stage in
cycle *i*, which is *a* + 1 unless the issue stage holds it back (section 5)
or descriptors accepted before it still wait in the FIFO. Every case of
section 8 holds as well.

.. table:: Meeting requests of the class-7 override

   ================================================ ==========================================================
   Case                                             Outcome
   ================================================ ==========================================================
   eligible class-7 head and eligible head of       the class-7 head is selected, whatever the two eligibility
   another class on one port                        times; the other head is selected at a later visit
   class-7 head not yet eligible and eligible head  the other head is selected; the class-7 head is selected
   of another class                                 from the first visit at which it is eligible
   two eligible class-7 heads on one port           the earlier rounded eligibility time is selected, the
                                                    lower queue on a tie
   two class-7 heads, one of them eligible          the eligible one is selected
   class-7 entry behind a head moved after visit    the entry is a head from visit *t* + 4; there it is
   *t* (refill pending), eligible head in the       selected if it is eligible at that visit, and the other
   port's other queue                               queue's head is selected otherwise
   class-7 frame accepted in cycle *a* into an      the other queue's head is selected at visits up to *i* + 7;
   empty queue, eligible head in the other queue    the class-7 head competes from the visit in *i* + 8 on
                                                    (*a* + 9 when nothing holds the descriptor back)
   head becomes eligible after the comparisons of   the decision of visit *t* stands and is moved if the
   visit *t*                                        buffer and the turn allow it; the new head competes from
                                                    visit *t* + 4
   class-7 head selected and no room in the output  nothing moves and the port waits; the port is decided
   buffer after the transfer of cycle *t* + 1       again at its next visit, where the class-7 head wins
                                                    again while it is eligible; frames in the buffer keep
                                                    their order
   class-7 head selected while the turn belongs to  the other port moves first; the class-7 frame moves in
   another waiting port                             its own port's turn, within four moves of the group
   class-7 heads selected on two ports of a group   the moves follow the turn rule of section 4.2, as for
                                                    any two ports
   class-7 head and a head of the other queue more  the class-7 head is selected, and the clamp of section
   than 2^30 ns old                                 4.2 still acts on the old head
   class-7 frame behind a frame of another class    the queue keeps its order; the class-7 frame competes
   in one queue                                     only once it is the head
   core reset with class-7 heads held               the heads are discarded without release or pointer
                                                    return; no ``relg_valid`` is asserted until a frame
                                                    accepted after the reset has been moved, also with
                                                    ``relg_ready`` high from the first cycle after the reset
   ================================================ ==========================================================
