.. ============================================================================
.. specification.rst
.. Torne-ATS design specification
.. ============================================================================

=========================
Torne-ATS specification
=========================

1 Design
========

Torne-ATS is the asynchronous traffic shaper of a 16-port automotive TSN
switch, built to IEEE 802.1Qcr, Asynchronous Traffic Shaping. The ingress
classifier sends one descriptor for each shaped frame. The unit computes the
frame's eligibility time from the state of its shaper and of its scheduler
group, and it drops the frame if the frame would stay in the switch longer than
its maximum residence time. Admitted frames wait in 32 shaped queues, two per
egress port, until one of four release selectors hands them to egress at or
after their eligibility time. The block is one flat level in ASAP7 at 800 MHz
with 17 SRAM macros, and its top module is ``torne_ats``. It synthesizes to
about 56,300 cells (section 8).

The ports, words, registers and cycle timing seen from outside are given in the
Torne-ATS interface specification. This document describes the design behind
them and derives its sizes and margins.

1.1 Traffic
-----------

The switch has one Torne-ATS, and only shaped streams pass through it.
Best-effort frames take another path through the switch. They are ordinary
Ethernet traffic with no delay guarantee and the lowest priority, kept apart
from the rate-constrained and time-triggered classes (Models and algorithms for
processing real-time traffic in computer network control systems, section 1.3,
and Hardware/Software Co-Design for real-time Ethernet-based controllers,
section 1.4). They are not shaped, so they need no shaper state and would only
take descriptor slots.

The arrival time in a descriptor is stamped by the MAC when it detects the
start-of-frame delimiter, not when the descriptor reaches this unit. A stamp
taken between the physical layer and the MAC is exact. A stamp taken behind the
buffers and buses that follow the MAC varies with frame length and load
(Hardware/Software Co-Design for real-time Ethernet-based controllers, sections
1.3 and 2.3). The shaper must see when the frame arrived on the wire, so the
arrival time is already in the past when the descriptor is accepted. A
minimum-size frame takes 51.2 ns (41 cycles) to receive at 10 Gb/s. A frame of
an idle shaper is therefore eligible before its descriptor can reach the unit,
and the release latency is counted as section 6.5 describes.

1.2 Throughput
--------------

A 64-byte frame occupies 84 bytes on the wire with its preamble, delimiter and
interframe gap, so one 10 Gb/s port carries at most 14.88 million frames per
second. Sixteen ports need 238 million descriptors per second, about 240
million. The unit accepts one descriptor per cycle, 800 million per second,
which is 3.36 times that rate.

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The block has two clocks, ``clk`` for the core and ``ring_clk`` for the
register ring node. They are asynchronous to each other. The signed-off modes
are ``func`` and ``shift``, with the clock periods listed below.

.. table:: Clock periods by mode

   ============ ========= ========= ================================================
   Clock        func      shift     Registers
   ============ ========= ========= ================================================
   ``clk``      1.25 ns   10 ns     everything except the ring node
   ``ring_clk`` 10 ns     10 ns     ring node and the ring side of the handshake
   ============ ========= ========= ================================================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, with 5% on-chip variation, 38 ps of setup uncertainty and 10 ps
of hold uncertainty on both clocks. Paths between the two clocks are held to
a maximum delay of 1.25 ns, and so are the paths from a reset pin to its
synchronizer in ``func``. In ``func`` both ``scan_en`` and ``scan_mode`` are
0. In ``shift`` both are 1.

2.2 Resets
----------

Each reset pin is sampled by a two-stage synchronizer (``ats_reset_sync``) in
its domain, so each domain enters and leaves reset on its own clock edge. All
resets are synchronous, because no ASAP7 scan flop has an asynchronous reset.
In ``shift`` mode ``scan_mode`` selects the reset pins directly in place of the
synchronizer outputs.

``desc_ready`` and every valid output are gated by the synchronized reset
register of their domain, so they are low from the first cycle in which it is
asserted (section 2.3). A descriptor taken on the edge before that cycle is
discarded by the reset together with the rest of the FIFO. The synchronized
reset is also ORed into every functional clock-gate enable. A gated register
would otherwise keep its clock off through reset and miss the synchronous
reset.

A core reset alone has the following effects:

* All queues, the descriptor FIFO, the release output buffers and the drop
  register are emptied. No pointer is returned, because the buffer manager is
  reset with the core.
* The drop counters and occupancy counters are cleared.
* After the reset ends, the initialization sweep of section 4.5 rewrites the
  memories in 256 cycles. ``desc_ready`` stays low until the reset and the
  sweep have both ended.
* The ring node keeps running and answers each request that it takes during
  the reset and the sweep with the "core not ready" status (section 2.4).

A ring reset alone leaves traffic untouched. The ring node drops the request
that it holds, ``ring_out_valid`` is low, and bytes on ``ring_in_data`` are
ignored until the ring reset ends (section 2.4).

No port accepts a transfer while the logic behind it is in reset.
``desc_ready`` is low during a core reset, the release and drop buses offer
nothing because their valid outputs are low, and the ring input is ignored
during a ring reset. The cycle-exact definition of when each domain enters and
leaves reset is given in the Torne-ATS interface specification, section 7.

2.3 Port budgets
----------------

All ports except the scan pins are timed against a budget for the logic
outside. The share left for the path inside the block is the clock period less
the external delay and the 38 ps setup uncertainty, as listed below.

.. table:: Path budget left inside the block

   ====================== ======== ============== ============
   Interface              Period   External delay Block share
   ====================== ======== ============== ============
   descriptor and time    1,250 ps 500 ps         712 ps
   release                1,250 ps 625 ps         587 ps
   drop                   1,250 ps 560 ps         652 ps
   register ring          10 ns    5 ns           4,962 ps
   ====================== ======== ============== ============

A share of 587 ps leaves room for little more than a register's clock-to-output
delay, one gate and the wire to the pin. The release and drop data outputs
therefore come straight from registers, and ``relg_ready`` goes straight into a
register. The descriptor and time inputs, with 712 ps, pass short logic
before their registers (``desc_valid`` enters the FIFO's count and ready
logic). The placer puts port registers by connectivity, not by their pins, so
the release registers of groups 1 and 2 sit 66 to 75 um from the east edge in
the first placement. The handshake outputs are ANDs of registers, as listed
below.

.. table:: Handshake outputs

   ================== ===================================================================
   Output             Formed as the AND of
   ================== ===================================================================
   ``desc_ready``     FIFO ready register, ``init_done`` and the inverted core reset
   ``relg_valid``     output buffer occupied, registered ``relg_ready`` and the inverted
                      core reset
   ``drop_valid``     drop register and the inverted core reset
   ``ring_out_valid`` output byte register and the inverted ring reset
   ================== ===================================================================

``relg_valid`` cannot come from a single register. The release buses have a
ready latency of one cycle, so ``relg_ready`` of cycle *c* - 1 decides
``relg_valid`` in cycle *c*, and ``relg_ready`` only reaches its register at
the end of cycle *c* - 1.

2.4 Register ring node
----------------------

The ring node (``ats_ring_node``) counts the bytes of 12-byte packets on
``ring_clk``, forwards the packets of other nodes one cycle later and takes its
own requests. It passes a request to ``ats_config`` in the core by a four-phase
request and acknowledge, with a two-stage synchronizer (``ats_sync``) on each
of the two lines. The request data registers (command, address and write data)
are in the ring domain and have no reset, so a ring reset in mid-request cannot
change data that the core is about to capture. They load only before the
request is raised and after it has been acknowledged. The answer registers of
``ats_config`` (status and data) have no reset. After a core reset the ring
side can still see the old acknowledge for two ring cycles and sample them, so
the reset must not change them. They load only while the acknowledge is low.

The node learns the state of the core from a synchronized copy of
``core_ready``, a register that ``ats_config`` loads from ``init_done`` and
that the core reset clears. It raises a request only while it sees the core
ready and answers 0x01 at once otherwise. A raised request that sees
``core_ready`` fall before its acknowledge is withdrawn and answered 0x01.
``ats_config`` leaves a core reset waiting for the request to fall, so a
request raised before the reset is never carried out after it. In a unit
simulation of the node and ``ats_config``, which is not kept in the repository,
the first answer byte left 2 to 5 ``ring_clk`` cycles after the last request
byte. The Torne-ATS interface specification, section 6.2, allows 24.

3 Units and pipeline
====================

A descriptor passes the units below in order. The cycle column gives the
stage when the descriptor is accepted in cycle 0 and nothing holds it back.

.. table:: Units

   ==================== ===================== ======== =========================================================
   Unit                 Module                Cycle    Job
   ==================== ===================== ======== =========================================================
   descriptor FIFO      ``ats_desc_fifo``     0        input register, which is the head while the FIFO is
                                                       empty, and 8 entries of 83 bits in flops
   issue                ``ats_issue``         1        picks a descriptor, a configuration access or a scrub
                                                       operation, takes a ring write credit, reads the
                                                       parameter word
   parameter stage      ``ats_param``         2 to 4   forms L and F with two pipelined multipliers and the
                                                       sums that do not depend on B or G
   shaper update        ``ats_shaper_update`` 3 to 6   reads B and G in cycle 3, forwards, runs the one-cycle
                                                       loop in cycle 5 and writes back in cycle 6
   admission            ``ats_admit``         5 to 6   queue lookup, one enqueue or one drop per descriptor,
                                                       per-queue occupancy counters
   drop                 ``ats_drop``          7        drop bus register and 16 per-ingress-port drop counters
   enqueue              ``ats_enqueue``       7 to 8   eight ring write buffers and the ring memories, nominal
                                                       write in cycle 8
   release group (x4)   ``ats_release_group`` any      8 queue heads, the selector, refill and the release
                                                       output buffer
   configuration        ``ats_config``,       any      register ring node on ``ring_clk``, handshake into the
                        ``ats_ring_node``              core, registers and memory access
   ==================== ===================== ======== =========================================================

The issue stage holds a descriptor back while its ring has no write credit
(section 5.2). A configuration access to the parameter memory also takes an
issue slot, because the parameter memory is single-port and shared with the
descriptor path, and so does a forced scrub (section 4.5). After the
initialization sweep a forced scrub wins the slot over a configuration access,
which wins over a descriptor, and a scrub takes every slot left idle.

The enqueue latency limit is 10 cycles from acceptance to the ring entry or
head register being written. The enqueue request leaves admission in cycle 7,
and the entry reaches its ring's write buffer or its head register in cycle 8.
A ring write with an empty write buffer falls in cycle 8, 9 or 10, because the
two refill slots of a ring are consecutive (section 6.1) and a write that meets
them waits two cycles at most.

4 Shaper update
===============

4.1 The standard's update
-------------------------

For a descriptor of shaper *s* with frame length *len* and arrival time *A*,
the parameter word of *s* gives the reciprocal rate *r* in ns per byte, the
committed burst size *cbs* in bytes, the maximum residence time *M* and the
scheduler group *g*. Let *B* be the bucket-empty time of *s* and *G* the
eligibility time of *g*. IEEE 802.1Qcr, Asynchronous Traffic Shaping, computes
the following::

    lengthRecoveryDuration     L  = len * r
    emptyToFullDuration        F  = cbs * r
    schedulerEligibilityTime      = B + L
    bucketFullTime                = B + F
    eligibilityTime            ET = max(A, G, B + L)

The frame passes the max-residence check if ``ET <= A + M``. Only a frame that
passes updates the state::

    groupEligibilityTime       G' = ET
    bucketEmptyTime            B' = B + L                    if ET <  B + F
                               B' = B + L + (ET - (B + F))   if ET >= B + F

A frame that fails the check is dropped and changes no state. The rate is a
14.10 fixed-point number, and *L* and *F* are truncated to whole nanoseconds
(Torne-ATS interface specification, section 3.2). *M* is the parameter field in
units of 8,192 ns. In the metal-only revisions a field of 0 selects 2^29 ns
instead (section 9.6).

The field widths bound the durations. The reciprocal rate is below 2^14 ns per
byte, so the lowest rate is 488 kb/s. The length is below 2^14 bytes and the
burst below 2^16 bytes. Hence *L* is below 2^28 - 2^14 ns (at most
268,419,056 ns), *F* is at most 2^30 - 16,448 ns, and *M* is below 2^26 ns
(67 ms). The 13-bit residence field keeps
that range at a step of 8.2 us, which frees three bits of the word for the
shaper's queue number.

4.2 Loop restructuring
----------------------

A descriptor may follow one of the same shaper or group in the next cycle and
must see its result, so the read-modify-write of *B* and *G* issues each cycle
with no stage added. In the standard's form ``B + L`` feeds a three-way maximum
that gives *ET*. ``ET - (B + F)`` is then formed, its sign selects the final
add, and the residence check on *ET* decides the write. These dependent 32-bit
operations do not fit one cycle. The update is rewritten so that all terms
without *B* or *G* are formed before the loop. With ``D = L - F`` the steps are
these.

1. Substitute the two cases of the bucket update into one expression::

       B' = B + L + max(0, ET - B - F)

2. Expand *ET* inside it::

       ET - B - F = max(A - B - F, G - B - F, L - F)

3. Add ``B + L`` to each term of the maximum::

       B' = max(B + L, A + L - F, G + L - F, B + 2L - F)
          = max(B + L + max(0, D), A + D, G + D)

4. *ET* is the maximum of *A*, *G* and ``B + L``, and ``A <= A + M`` always
   holds, so the check ``ET <= A + M`` reduces to two comparisons::

       G <= A + M    and    B <= A + M - L

The group update stays ``G' = max(A, G, B + L)``. The candidate
``B + L + max(0, D)`` is at least ``A + D`` exactly when ``B + max(L, F) - A``
is not negative, and likewise against ``G + D``. The parameter stage forms the
ten terms below in cycle 4, before *B* and *G* are read into the loop.

.. table:: Loop-independent terms

   ======================== ==================================================
   Term                     Used for
   ======================== ==================================================
   ``A``                    *ET* when the arrival is the latest
   ``L``                    ``B + L``, the scheduler eligibility time
   ``L - A``                ``B + L`` against *A*
   ``D``                    ``G + D``, third candidate of the bucket update
   ``A + D``                second candidate of the bucket update
   ``L + max(0, D)``        ``B + L + max(0, D)``, first candidate
   ``max(L, F)``            first candidate against ``G + D``
   ``max(L, F) - A``        first candidate against ``A + D``
   ``A + M``                group half of the check
   ``A + M - L``            bucket half of the check
   ======================== ==================================================

In the loop each comparison is then one carry-save add of *B* or *G* against
one or two of these terms followed by one 32-bit carry-propagate add, and the
signs only select among candidates already formed. A read issued in cycle 3
misses the writes of the three operations ahead of it. The nearest comes from
the loop register itself, and the other two are merged into one forwarded time
a cycle early, the later one winning. The forwarding selects are registers
decoded one cycle earlier from the shaper and group numbers, so the loop input
is one AND-OR level over the loop register, the forwarded time and the memory
read register. Bucket and group times are forwarded separately, since
different shapers can share a group. A failed check keeps the old times in the
loop registers, so those always hold the latest times of their shaper and group
and forwarding needs no write flag. A failed check writes nothing back.

The rewritten loop must stay cycle-exact against the reference model. The
record Shaper loop restructuring compares the two forms in one harness, mapped
by the flow's synthesis settings and timed at SS with an ideal clock and no
wires (``make -f tests/loop/loop.mk loop-timing``). Its figures are listed
below and are estimates before layout.

.. table:: Loop path at SS before layout

   ===================== ============ ============ ============
   Form                  Arrival      Slack        Depth
   ===================== ============ ============ ============
   standard's            1,499.1 ps   -302.8 ps    49 cells
   rewritten (as built)  685.2 ps     +511.1 ps    22 cells
   ===================== ============ ============ ============

In the same record both forms agree with the standard's update in 167,998
checked results, across the wrap of the 32-bit time and on the edges of every
comparison (``make -f tests/loop/loop.mk loop-test``).

4.3 Time window
---------------

All times are 32-bit nanosecond counts, and two times compare by the sign of
their 32-bit difference, which is correct while they lie less than 2^31 ns
apart. The scrub (section 4.5) keeps the stored times near ``time_now``. It
treats a bucket or group time as stale once it lags ``time_now`` by more than
the clamp age *C* = 2^30 + 2^28 - 2^14 ns (1,342,160,896 ns) and writes the
clamp value ``time_now - C`` in its place.

The clamp age is set by the conditions of the Torne-ATS interface
specification, section 3.2, under which the results must equal the
standard's: the arrival lags ``time_now`` by less than 2^30 ns - *F*, and
``time_now`` advances by less than 2^29 ns during one sweep of the scrub
(*S* below). A time *T* at least *C* behind ``time_now`` gives
``T + L <= A`` for every later arrival, because *L* is below 2^28 - 2^14 ns,
and ``T + F < A`` as well. In the standard's update such a time therefore
plays no part: *ET* is ``max(A, G)``, the bucket reads as full and ``B'`` is
``ET + D``. The clamp value gives exactly these results, and so does the
stale time that it replaces. An idle group compares the same way, since only
``G <= A`` matters for it. A clamp age of 2^30 ns is too short: a clamped
bucket plus an *L* above *F* can then be later than an arrival that lags by
more than 2^30 ns - *L*, and it sets *ET*.

A passing frame writes ``G' = ET``, between *A* and ``A + M``, and a bucket
time ``B' <= G' + max(0, D)``, which is more than ``A - F`` (section 4.2).
Updates by other shapers of the group only raise *G*, and the scrub raises
only the time that it clamps, so a bucket time stays less than 2^28 ns ahead
of its group's time while its shaper keeps its scheduler group. A stored time lags ``time_now`` by at most *C* plus the
advance of ``time_now`` since the clamp value's sample, which is below *S*
until the next visit of the scrub. The stored times therefore lie within the
bounds below. *S* is counted from the clamp value's sample, two cycles before
its write.

.. table:: Stored times against ``time_now``

   ====== ================================ ================================
   Time   Earliest                         Latest
   ====== ================================ ================================
   *A*    ``time_now`` - 2^30 + *F*        ``time_now``
   *G*    ``time_now`` - *C* - *S*         ``time_now`` + *M*
   *B*    ``time_now`` - *C* - *S*         ``time_now`` + *M* + 2^28
   ====== ================================ ================================

Every comparison of the loop reads the sign of one of the differences below.
With *M* below 2^26 ns and *S* below 2^29 ns each stays below 2^31 ns in
magnitude. The scrub's age test reads an age from -2^30 to 0 ns as stale and
one from 0 to 3 x 2^30 ns as not. The margins below are to 2^31 ns, and for
the two age tests to 3 x 2^30 ns. They take the arrival as not after
``time_now``, and an arrival stamped ahead of ``time_now`` uses up margin by
as much as it leads.

.. table:: Loop comparisons

   ====================== =========================== ============================== ==================
   Difference             Signal in                   Largest magnitude (ns)         Margin (ns)
                          ``ats_shaper_loop``
   ====================== =========================== ============================== ==================
   ``B + L - A``          ``scheduler_minus_arrival`` *C* + *S*                      2^28 + 2^14
   ``B + L - G``          ``scheduler_minus_group``   *C* + *S* + *M*                2^28 - 2^26 + 2^14
   ``G - A``              ``group_minus_arrival``     *C* + *S*                      2^28 + 2^14
   ``B + max(L, F) - A``  ``candidate_minus_arrival`` *C* + *S*                      2^28 + 2^14
   ``B + max(L, F) - G``  ``candidate_minus_group``   *C* + *S* + *M*                2^28 - 2^26 + 2^14
   ``A + M - G``          ``group_headroom``          *C* + *S* + *M*                2^28 - 2^26 + 2^14
   ``A + M - L - B``      ``bucket_headroom``         *C* + *S* + *M*                2^28 - 2^26 + 2^14
   ``B - (time_now - C)`` ``bucket_age``              -*S* to *C* + *S* + *M* + 2^28 2^30 - 2^26 + 2^14
   ``G - (time_now - C)`` ``group_age``               -*S* to *C* + *S* + *M*        2^30 + 2^28 - 2^26 + 2^14
   ====================== =========================== ============================== ==================

The loop window check (``make loop-window``) runs random sequences of frames,
idle stretches and scrubs through the loop's 32-bit equations and through the
standard's update on unbounded times, at and inside these bounds, and
compares the check and *ET* of every frame. Its figures are in the record
Release 1.2.

The metal-only revisions allow a limit of 2^29 ns, and section 9.7 repeats this
derivation for them.

4.4 Forwarding of the scrub
---------------------------

Two shapers share each bucket memory word and two groups share each group
memory word. A scrub carries one shaper number and one group number like a
descriptor and writes only its own half of each word, by write mask. It passes
through the same forwarding as a descriptor, so a descriptor and a scrub of the
same shaper in adjacent cycles see each other's results. A scrub that wrote a
whole word could put back the old time of the other shaper in that word, read
before a descriptor's write to it.

4.5 Initialization and scrub
----------------------------

After a core reset an initialization sweep writes all bucket and group times to
the clamp value (full bucket, idle group) and all parameter words to disabled.
The four parameter banks are written in parallel, one row per cycle, so the
sweep takes 256 cycles. The bucket rows are written in its first 128 cycles and
the group rows in its first 64, both halves of each word at once.

The clamp value is ``time_west`` (``time_now`` registered at the west edge)
registered once more, less the clamp age *C* = 2^30 + 2^28 - 2^14 ns
(section 4.3). In the cycle of the write it is therefore the value of
``time_now`` two cycles earlier less *C*. Being 2.5 ns older than the exact
value in operation, it only makes a clamped time read as idle for slightly
longer.

Afterwards a scrub operation takes an idle issue slot, or the slot after 65,535
cycles without a scrub if none is idle. It reads one bucket time and one group
time and writes the clamp value in place of either if its age against the
clamp value lies between -2^30 and 0 ns. Its shaper and group numbers count up
by one with each scrub. A sweep of the 1,024 shapers therefore takes at most
2^26 cycles (83.9 ms), against a sweep bound of 2^29 ns (537 ms). A
forced scrub costs one descriptor slot in 65,536, which leaves 999.98
descriptors per 1,000 cycles.

5 Admission and enqueue
=======================

5.1 Admission and drops
-----------------------

A frame's queue number is the ``queue`` field of its shaper's parameter word,
read with the rest of the word in cycle 2. A single table from scheduler group
to queue number cannot separate groups on every egress port. Five groups that
meet in pairs on ten egress ports would need five numbers where a port has two
queues, so two of them would share a queue on the port where they meet. A frame
of one group would then wait behind a later-eligible frame of the other while
the port's other queue stands empty. Software instead sets the queue per
shaper, and each egress port then separates the groups that meet on it. Frames
of one group reach a queue in non-decreasing eligibility time, because the
group's eligibility time never decreases.

A frame that passes the residence check is admitted only if its queue has room
by the admission counter. The counter counts at admission and is decremented by
the release event from its release group a few cycles later, so it never
under-counts. A queue holds at most the ring depth plus its head register, 65
frames. The shaper state has already been written when admission is decided,
so a frame dropped for a full queue still counts against its shaper and group.

A frame is dropped when its shaper is disabled, when it fails the residence
check, or when its queue is full. Its pointer leaves on the drop bus in cycle
7, and the drop counter of its ingress port counts it. One descriptor is
accepted per cycle, so one drop per cycle is enough, and the bus needs no
ready.

5.2 Ring write credits
----------------------

Each ring memory serves one egress port pair and has eight write credits. A
descriptor takes a credit of its ring at issue, in cycle *a* + 1 when it was
accepted in cycle *a*. The credit comes back as listed below, and the issue
stage can take it again in the cycle in which it comes back.

.. table:: Credit return

   ======================================== =================================
   Outcome of the descriptor                Credit back in cycle
   ======================================== =================================
   entry written into the ring in cycle *w* *w* + 1
   written straight into its head register  *a* + 9
   dropped                                  *a* + 7
   ======================================== =================================

An entry reaches the write buffer in cycle *a* + 8 and can be written in that
cycle. The shortest round trip is therefore eight cycles (issue in *a* + 1,
write in *a* + 8, next issue in *a* + 9), and eight credits let one ring take
one descriptor per cycle while it is written in each cycle. ``ats_issue``
asserts in simulation that no ring ever holds more than eight credits.

5.3 Write buffers
-----------------

Each ring memory has a write buffer of five entries (``WRITE_BUFFER_DEPTH`` in
``ats_enqueue``). It writes its oldest entry into the ring in every cycle in
which the ring has no refill read, because refills win. The depth follows from
the credit loop of section 5.2. Two rules bound the number *n* of entries held
in a cycle *c*, counting one that enters in *c*.

1. Entries enter at most one per cycle. If the buffer has held entries without
   a break since cycle *s*, then *n* is at most the *c* - *s* + 1 entries that
   can have entered since *s*, less the writes in cycles *s* to *c* - 1.
2. Let *j* be the issue cycle of the newest entry held in *c*. Every entry held
   in *c*, and every entry written in cycles *j* to *c* - 1, still held its
   credit in cycle *j*. Hence *n* plus those writes is at most 8.

Refill reads fall in at most two consecutive slots of every four (section 6.1).
Any six consecutive cycles therefore contain at least two write slots, and any
seven contain at least three. If the run began in cycle *c* - 6 or later, rule
1 leaves at most five entries, the worst case being seven entries against two
writes. Otherwise the buffer held entries through cycles *c* - 7 to *c* - 1,
which wrote at least three of them, and *j* is at most *c* - 7, so rule 2
leaves at most 8 - 3 = 5. A credit loop one cycle shorter would need a sixth
entry.

In both cases five entries need the fewest writes that the refill slots allow,
which places a write slot in cycle *c* itself. An entry that enters in cycle
*a* + 8 behind four others is then written at the fifth write slot, at the
latest in cycle *a* + 16. Behind fewer entries it is written earlier, and with
an empty buffer in *a* + 8 to *a* + 10. Writes later than *a* + 10 occur only
under contention for one ring, which the enqueue latency limit does not cover.

``ats_write_buffer`` asserts in simulation that no entry is pushed into an
occupied slot, unless the oldest entry leaves that same slot in the cycle of
the push. A buffer overflow therefore stops every testbench run in which it
occurs.

Uniform traffic does not wait for credits. A single ring takes one write per
cycle without refills and two in four cycles with a refill at each visit. The
sustained rate of one descriptor per cycle holds for traffic in which no port
pair receives more than one descriptor in two cycles. That is 400 million per
second per pair, 13 times the 29.8 million that two 10 Gb/s ports carry at
minimum frame size.

5.4 Queue state
---------------

Each queue has a head valid flag, a refill-pending flag, a direct-write-pending
flag, a ring count that includes its entries in the write buffer, and read and
write pointers. They change in one update per cycle, which sees the enqueue,
the release and the refill together. An enqueue and a release of the same queue
in one cycle are resolved in that update, not by two units.

A frame is written straight into the head register only when the head, the
ring with its write buffer and the refill of the queue are all empty after the
release of the same cycle. A pending refill or a pending direct write counts as
a full head. The update sees the enqueue of a frame accepted in cycle *a* in
cycle *a* + 7, so the frame goes into the ring whenever its queue's head is
still in place in that cycle, even if the head is moved in *a* + 8. A refill
whose entry is still in the write buffer takes it from there. The buffer is searched by address in the refill cycle, and the matching
entry is read in the next cycle. It is still in its slot then, because nothing
is written from the buffer in a refill cycle and a slot is reused only after
its entry has been written.

5.5 Ring entry
--------------

A head register and a ring entry hold the same 64-bit word, laid out below.

.. table:: Ring entry word

   ========= ================== =================================================
   Bits      Field              Meaning
   ========= ================== =================================================
   [15:0]    pointer            buffer pointer
   [29:16]   length             frame length in bytes
   [32:30]   frame_priority     descriptor priority
   [63:33]   eligibility_half   eligibility time bits 31 to 1, rounded up
   ========= ================== =================================================

Pointer, length and priority take 33 bits, which leaves 31 for the time, so its
lowest bit is dropped. The stored value is ``(ET + 1) >> 1``, which stands for
whichever of ``ET`` and ``ET + 1`` is even. A frame is therefore never released
early and at most 1 ns late, which is less than one cycle and a fifth of the 5
ns visit period.

6 Release selector
==================

6.1 Visit schedule
------------------

All four selectors visit port ``t mod 4`` of their group in cycle *t*, with *t*
counted from the end of a core reset. Ring memory 2\ *g* serves ports 4\ *g*
and 4\ *g* + 1, and ring memory 2\ *g* + 1 serves ports 4\ *g* + 2 and 4\ *g* +
3. A refill read follows its visit by one cycle, so each ring memory can be
read for a refill only in two fixed, consecutive slots out of four. The slots
of group *g* are listed below.

.. table:: Visit and refill slots of group *g*

   =========== ================ ======================== ========================
   ``t mod 4`` Port visited     Ring 2\ *g*              Ring 2\ *g* + 1
   =========== ================ ======================== ========================
   0           4\ *g*           write                    refill of 4\ *g* + 3
   1           4\ *g* + 1       refill of 4\ *g*         write
   2           4\ *g* + 2       refill of 4\ *g* + 1     write
   3           4\ *g* + 3       write                    refill of 4\ *g* + 2
   =========== ================ ======================== ========================

A write buffer writes into its ring in its write slots and in any refill slot
that carries no refill.

6.2 Minimum search
------------------

Each selector makes the comparisons for the visit of cycle *t* one cycle early,
in cycle *t* - 1, on the heads that the port to be visited holds in that cycle.
They are the heads that the visit decides on. A head written directly in cycle
*a* + 8 counts from that cycle, through its pending flag, so it can be selected
from the visit in *a* + 9. A refilled head is in place from cycle *t* + 3 after a
visit in cycle *t*, in time for the comparisons for the port's next visit
(section 6.3).

The comparisons use ``time_west``, which in cycle *t* - 1 holds the value of
``time_now`` in cycle *t* - 2. A head is eligible when its stored time is at or
before ``time_west`` halved and rounded down, which is the same as its rounded
eligibility time being at or before ``time_west``. The comparisons give, for
each head, whether it is eligible and whether it is 2^30 ns or more old
(section 6.4), and for each pair of queues which one is earlier. With two
queues per port there is one pair. The results are registered, and the visit
cycle only combines them. The earliest eligible head wins, and the lower queue
number wins a tie. The decision is registered at the end of the visit cycle.
The visit cycle is kept this short to give it timing slack. In the ECO
revision ``torne_ats-eco`` an eligible class-7 head precedes the others in this
order (section 9.1), and that logic sits in the comparison cycle (section 9.3).

6.3 Output buffer and refill
----------------------------

In cycle *t* + 1 the selected frame is moved into the group's two-entry release
output buffer if that has room after the transfer of the same cycle. Its head
is cleared, a release event goes to the admission counters, and the refill read
of the queue's next ring entry is issued. The data returns in cycle *t* + 2 and
is written into the head at the end of that cycle. If the output buffer has no
room, nothing moves and the port is decided again at its next visit.

Without a further rule an egress that frees one entry in a fixed phase of the
visit order, such as one acceptance every 80 cycles, would always hand the
entry to the port whose decision falls in that phase, and the other three ports
would never release. A port whose decision is not moved is therefore marked as
waiting, and the mark is cleared when one of its frames moves or when its visit
selects no head. While any port waits, only the first waiting port after the
port of the last move (a round-robin turn, port 0 after reset) may move, and
the decisions of the others are dropped and made again at their next visits.
While the waiting set settles, a free entry can stay unused for up to seven
cycles, because ports that join the set earlier in the order take the turn
from the port that held it. Every port with an eligible head still moves
within four moves of its group. The grant for the next
decision is registered one cycle ahead, so the move needs only one more AND
input and the visit path keeps its slack.

``relg_ready`` goes straight into a register. ``relg_valid`` is high when the
first entry of the output buffer is occupied, the registered ready is high and
the core is not in reset (section 2.3), and every such cycle transfers the word
in ``relg_data``, which is a plain register. A frame selected at visit *t* is
therefore offered in cycle *t* + 2 when ready was held high. The release
handshake is given in the Torne-ATS interface specification, section 4.3.

6.4 Old heads
-------------

A head that is eligible and 2^30 ns or more older than ``time_west`` at its
comparisons is clamped at its visit to that ``time_west`` less 2^30, the same
``time_now`` of cycle *t* - 2 that the comparisons used. The head's time has a
clock gate of its own, so a clamp rewrites only the time.

The ring entries are scrubbed the same way in idle ring cycles, those without a
buffer write or a refill read. Each ring takes one scrub step every 16 cycles.
A step reads the next ring word in an idle cycle and writes it back in the very
next cycle if that cycle is idle too, with its time clamped if it is older than
``time_now - 2^30`` (``time_now`` of two cycles earlier, as in section 4.5).
Otherwise the write-back is dropped and the step is repeated at a later idle
cycle. No other access to the ring can fall between a read and a write-back in
adjacent idle cycles, so no cancel logic is needed. The word is written back
whether or not it was clamped, so that no enable depends on a ring slot that
was never written. A sweep of the 256 words of a ring takes 4,096 cycles (5.1
us) when each step finds its idle cycles, and it is longer only while the ring
is busy. A ring that had a refill read or a buffer write in every cycle would
get no scrub step at all. Two ports within their line rate leave a ring idle
in most cycles, and the sweep needs only one pair of idle cycles every 16
cycles, so this does not arise in operation. The testbench advances
``time_now`` by at most 2^17 ns per cycle, so that a ring entry ages by less
than 2^30 ns during one sweep of its ring.

An assertion in ``ats_enqueue`` checks in every simulation that each
write-back follows its own read in the cycle before.

Frames held back by egress for seconds therefore neither wrap to a time in the
future nor fall behind fresher heads.

6.5 Release latency
-------------------

Release latency is counted from the later of two cycles (the first in which
``time_now`` reaches the frame's eligibility time, and the one in which the
frame is written into its head) to the cycle in which ``relg_valid`` is
asserted for it. The worst case without contention, with the eligibility time
reached after the head was written, is counted below.

.. table:: Release latency, eligibility time reached last

   ========================================================= ==========
   Step                                                      Cycles
   ========================================================= ==========
   stored time rounded up by 1 ns                            up to 1
   ``time_west`` register and comparison register            2
   wait for the port's visit                                 up to 3
   visit to release output buffer                            1
   output buffer to ``relg_valid``                           1
   total                                                     8
   ========================================================= ==========

With the head written last, the visit follows within five cycles and
``relg_valid`` within seven. The limit is 9 cycles, which leaves one cycle in
hand.

7 Memories
==========

7.1 Macros
----------

The 17 macros are the kit's fakeram and fakeregfile views. Two-port means one
read port and one write port on the same clock. The macros are organized as
listed below.

.. table:: Memories

   ======================= ======================== ===== ===================================================
   Function                Macro                    Count Organization
   ======================= ======================== ===== ===================================================
   shaper parameters       ``fakeram_256x64``       4     bank = shaper[9:8], row = shaper[7:0], single port
                                                          shared with configuration
   bucket-empty times      ``fakeregfile_128x64``   4     bank = shaper[9:8], row = shaper[7:1], half by
                                                          write mask = shaper[0]
   group eligibility times ``fakeregfile_64x64``    1     row = group[6:1], half by write mask = group[0]
   shaped-queue rings      ``fakeram_256x64``       8     one per port pair, 2 ports x 2 queues x 64 entries
   ======================= ======================== ===== ===================================================

Each macro sits behind a wrapper (``ats_sram_sp_256x64``,
``ats_sram_2p_128x64``, ``ats_sram_2p_64x64``). Each bucket and group word
holds two 32-bit times, so a descriptor reads one word and writes one half of
it.

Read data is registered before any logic that is timed against the loop. Each
parameter bank's read data passes an AND with its registered bank enable before
its register, so the word in cycle 3 is an OR of four registers rather than a
wide select. The bucket and group read registers take the bank and half select
in front of them, so the loop starts from a plain register.

7.2 Simulation models
---------------------

The kit's simulation models are not used. The fakeram model ORs each write into
the old word (pointer 0x0101 written over 0x0012 reads back 0x0113) and leaves
unknown each bit written as 0 after power-up. The fakeregfile models have ports
that differ from their views. The project therefore has a model of each macro,
with the behaviour below:

* A write overwrites the word, under the bit mask for the register files.
* A read of the address being written returns the old word.
* Read data is unknown after a cycle without a read, so that logic which uses
  stale read data fails in simulation.

7.3 Read timing
---------------

Each macro has only a typical view (0.7 V, 25 C), with a clock-to-output delay
of 218 ps. It is derated by 10% in the slow-corner analysis, which gives 240
ps. The path from a macro to the register that captures its read data therefore
has 1,250 - 38 - 240 = 972 ps for the select in front of the register, the
wire and setup. All macro inputs need 50 ps of hold in their views. These
figures rest on the typical-only views and are estimates.

8 Size
======

The plan estimated about 50,000 cells, a third of it in the release groups. The
sizing parameter is the number of shaped queues per port, ``QUEUES_PER_PORT``
in ``rtl/ats_pkg.sv``. Four were planned and two to six are accepted, and the
value is the accepted one that comes nearest 50,000 cells. The figures below
come from the flow's synthesis script (``flow/synth.tcl``, run by
``make synth``) on the full design. They count every mapped cell, the 17
macros included. The trial synthesis figures were taken on the RTL of that time and
are rounded to hundreds.

.. table:: Synthesis cell counts

   ================= ========================== ==============
   QUEUES_PER_PORT   RTL                        Cells
   ================= ========================== ==============
   4                 trial synthesis            82,900
   3                 trial synthesis            70,200
   2                 trial synthesis            62,200
   2                 commit 30a065d             56,320
   ================= ========================== ==============

``QUEUES_PER_PORT`` is therefore 2. At the trial the design was about 25% over
the plan's estimate even with the smallest accepted value. Most of the later
drop is in the ring write buffers of the enqueue unit, which now select their
slots by one-hot pointers and AND-OR reads, and the design remains about 13%
over the estimate. No logic was added or removed to approach the estimate.
Because the smallest accepted value stays above 50,000 cells, it remains the
nearest.

The ring depth follows as 128 divided by the number of queues, rounded down,
so the ring memories and the throughput stay the same. The parameter moves the
head registers, the width of each selector's minimum search, the admission
counters and the width of the group-to-queue table, as listed below.

.. table:: Quantities moved by QUEUES_PER_PORT

   ========= ====== ========== ======== ========== ======== ==============
   Per port  Total  Ring depth Capacity Head flops Map bits Status
   ========= ====== ========== ======== ========== ======== ==============
   2         32     64         65       2,048      1        as built
   3         48     42         43       3,072      2
   4         64     32         33       4,096      2        planned
   5         80     25         26       5,120      3
   6         96     21         22       6,144      3
   ========= ====== ========== ======== ========== ======== ==============

Each queue per port adds 16 head registers of 64 bits, one more input to each
of the four minimum searches and 16 admission counters.

9 Functional ECO
================

After netlist freeze one functional ECO is planned. Each selector will release
an eligible traffic-class-7 head ahead of the minimum search on its port. The
base revision ships without it, and both revisions are delivered. The ECO adds
some tens of gates on each selector's tightest path. The floorplan, macros,
clock tree and scan chains stay frozen. Up to 200 cells may be added or resized
and up to 500 moved. The ECO is a script on the routed base and is proved
equivalent to the changed RTL. The metal-only revisions of sections 9.6 to 9.8
make a smaller change of their own after the base layers are fixed.

.. Sections 9.1 to 9.5 describe the ECO revision torne_ats-eco only.

9.1 Class-7 override
--------------------

The override belongs to the ECO revision, whose sign-off name is
``torne_ats-eco``. The base revision ``torne_ats`` does not have it and
selects by the minimum search of section 6.2 alone.

A class-7 head is one whose priority field (ring entry bits 32 to 30, section
5.5) is 7. The field is the descriptor's priority, taken as the traffic class
without a mapping. At a visit, an eligible class-7 head is selected ahead of
every eligible head of another class on the visited port, whatever their
eligibility times. Among eligible class-7 heads the minimum search decides as
before, so the earliest rounded eligibility time wins and the lower queue
number wins a tie. A visit without an eligible class-7 head selects as in the
base revision.

Eligibility is not changed, so a class-7 head is never released early. The
override acts only on heads, so frames of one queue still leave in the order in
which they joined it. It is strict. A head of another class moves only at a
visit at which no class-7 head of its port is eligible and counted by the
comparisons for that visit, and the shapers of the class-7 streams bound how
long that can last. A class-7 head is counted from the visit in cycle *i* + 8
after a direct write and from visit *t* + 4 after a refill that follows visit
*t* (section 9.4).

9.2 Priority in the head registers
----------------------------------

The priority travels with the frame from the descriptor to the release word.
The parameter stage carries it beside the multipliers, admission puts it into
the ring entry, and each head register holds it in its frame field, which a
refill or a direct write loads together with the pointer and the length. The
reset loads 0, because the frame sources are ANDed with selects that are low
in reset. The base revision's selector sees only the head valid flags and the
head eligibility times.

The smallest change gives the selector one more input per head, the AND of the
three priority flops of that head, formed in ``ats_release_group``. It adds
eight AND3 cells per group and no flop, clock gate, ring word or macro, so the
scan chains stay as they are. A class-7 flag of its own in each head, loaded
with the frame, would take 32 new flops with clock-gate enables and would
change the scan chains, which the ECO must leave frozen.

9.3 Decision logic
------------------

The class-7 flags of the port to be visited are selected in cycle *t* - 1 by
the same one-hot port select as the head times. The order bit of each pair of
queues then ranks class before time, as listed below.

.. table:: Order bit of queues i < j in the ECO revision

   ============ ============ ====================================================
   Class-7 i    Class-7 j    Queue i is first when
   ============ ============ ====================================================
   1            0            always
   0            1            never
   equal        equal        its rounded eligibility time is at or before j's
                             (section 6.2)
   ============ ============ ====================================================

The visit cycle is not changed. Its minimum search combines the registered
eligibility and order bits as before, and an order bit counts only between two
eligible heads, so a class-7 head that is not eligible changes nothing. The
class and the time of a head come from the same registers in the same cycle,
so the two are always judged together. Ranking by class and then by time keeps
the order transitive for any number of queues per port.

The comparison cycle was chosen over the visit cycle because there the flags
join the time comparisons without a new register. In the visit cycle they
would have to be registered, which adds flops, or be read from the heads one
cycle after the times were compared.

9.4 Turn rule, output buffer and refill
---------------------------------------

The override changes which queue of the visited port is decided, never which
port may move. The waiting flags, the turn and the grant of section 6.3 act on
a class-7 decision as on any other. A class-7 decision that is not moved,
because the output buffer has no room or the turn belongs to another port,
makes its port wait, and the port is decided again at its next visit. Frames
already in the output buffer keep their order.

A refill is not changed. A class-7 entry behind a head moved after visit *t*
is in its head from cycle *t* + 3 and competes from visit *t* + 4, where it is
eligible if its rounded time is at or before ``time_now`` of cycle *t* + 2.
Until then the pending refill keeps its queue out of the decision, as in the
base revision. The clamp of section 6.4 rewrites only the time, so it never
changes a head's class.

A class-7 frame written straight into an empty head competes from the visit in
cycle *i* + 8, where *i* is the cycle in which the issue stage takes its
descriptor. For a descriptor accepted in cycle *a* that is *a* + 1, and the
first such visit is *a* + 9, unless the issue stage holds the descriptor back
(no ring write credit, a SHAPER read or write or a forced scrub in the slot)
or descriptors accepted before it still wait in the FIFO. The head is in its
register from cycle *i* + 7, but the comparisons for a visit in *i* + 7 were
made in *i* + 6 without it, so that visit selects the other queue's eligible
head.

A core reset clears the head valid flags, the frame fields and the order
registers, so no class-7 head held before the reset is released after it.

9.5 Cost and timing
-------------------

Each selector takes the cells below. The figures are estimated from the
logic, before the ECO is placed.

.. table:: Cells added per release group

   ================================================ =====
   Logic                                            Cells
   ================================================ =====
   class-7 flag of each head (AND3)                 8
   flags of the next port, one-hot AND-OR           6
   order bit, class before time                     2
   total                                            16
   ================================================ =====

The four groups add about 64 cells, with room for buffers and resized drivers
within the 200 that the ECO may change. The flags reach the order bit's
two-input select long before the sign bit of the 31-bit subtraction, so the
comparison path to the order register gains one cell, about 20 ps at the slow
corner. The slack of the selector's paths in the routed base at SS, with the
final extracted parasitics, is listed below.

.. table:: Selector slack in the routed base at SS

   ============================================== ================
   Endpoints                                      Worst slack
   ============================================== ================
   eligible and old flags (``visit_eligible``,    +486.8 ps
   ``visit_stale``), tightest endpoints in the
   selector
   order register (``visit_order``), changed      above +521.2 ps
   paths that start in the selector, the          +336.1 ps
   tightest ending at the scrub address of
   ring 3, not changed
   ============================================== ================

.. Sections 9.6 to 9.8 describe the metal-only revisions torne_ats-metal
   and torne_ats_900-metal only.

9.6 Residence limit of zero
---------------------------

The metal-only revisions ``torne_ats-metal`` (800 MHz) and
``torne_ats_900-metal`` (900 MHz speed grade) change one rule of the shaper
update. A ``max_residence`` of 0 selects a residence limit of 2^29 ns
(536,870,912 ns, about 537 ms) instead of 0. Every other rule and every cycle
are those of the base revision, and neither revision has the class-7
override of sections 9.1 to 9.5. The base revision ``torne_ats``, its speed
grade ``torne_ats_900`` and the ECO revision ``torne_ats-eco`` keep a limit of
0 for a field of 0, so there a frame with that field passes only if it is
eligible on arrival. The limit *M* selected by the field is listed below.

.. table:: Residence limit by revision

   ================= ================================ =======================
   ``max_residence`` ``torne_ats``, ``torne_ats_900`` ``torne_ats-metal`` and
                     and ``torne_ats-eco``            ``torne_ats_900-metal``
   ================= ================================ =======================
   0                 0                                2^29 ns
   1 to 8,191        field x 8,192 ns                 field x 8,192 ns
   ================= ================================ =======================

A field of 0 therefore gives a stream a limit about eight times the longest
that the field can express, but the check itself stays. It is the residence
check that holds the bucket-empty and group times near the arrival time, and
without it an overloaded slow shaper breaks the time window (section 9.8).

The change lies in the parameter stage. ``ats_param`` registers the sum
``A + M`` in cycle 3 (``product_limit``), and a zero detect of the 13-bit field
sets bit 29 of its addend. That bit is free, because the field's own span ends
at bit 25. The sum reaches the loop as ``residence_limit`` and, less *L*, as
``bucket_limit`` in cycle 4 (section 4.2), so the loop, its forwarding and the
pipeline are those of the base revision, and no flop is added. The RTL change
is a patch of the base RTL (``eco/metal/rtl.patch``) that the build applies to
a copy, and each revision's netlist is proved equivalent to that copy's
synthesis.

Synthesis of the patched copy by the flow's script gives 53,112 cells, against
52,719 for the base revision, both with the 17 macros. The zero detect and the
carries of bits 26 to 31 are estimated at a few tens of cells. The rest is a
different mapping by ABC, mostly of the parameter unit (8,414 logic cells in
the base, 8,796 patched). In the layout the change is made from spare cells.

9.7 Time window with a limit of 2^29 ns
---------------------------------------

The derivation of section 4.3 is repeated here for *M* up to 2^29 ns, with
the same clamp age *C* = 2^30 + 2^28 - 2^14 ns and the same stale test. The
conditions are those of the Torne-ATS interface specification, section 3.2,
for the metal-only revisions: the arrival lags ``time_now`` by less than
2^30 ns - *F*, and ``time_now`` advances by less than 2^28 ns during one
sweep of the scrub (*S*, counted from the clamp value's sample). The clamp age
does not depend on *M*, so a clamped or stale time gives the standard's
results here as in section 4.3. The stored times lie within the bounds of
that section with *M* = 2^29 ns, and the loop's differences within the
bounds below.

.. table:: Loop comparisons with a limit of 2^29 ns

   ====================== =========================== ============================== ==================
   Difference             Signal in                   Largest magnitude (ns)         Margin (ns)
                          ``ats_shaper_loop``
   ====================== =========================== ============================== ==================
   ``B + L - A``          ``scheduler_minus_arrival`` 2^30 + *M* + 2\ *L*            2^15
   ``B + L - G``          ``scheduler_minus_group``   *C* + *S* + *M*                2^14
   ``G - A``              ``group_minus_arrival``     2^30 + *M*                     2^29
   ``B + max(L, F) - A``  ``candidate_minus_arrival`` 2^30 + *M* + 2\ *L*            2^15
   ``B + max(L, F) - G``  ``candidate_minus_group``   *C* + *S* + *M*                2^14
   ``A + M - G``          ``group_headroom``          *C* + *S* + *M*                2^14
   ``A + M - L - B``      ``bucket_headroom``         *C* + *S* + *M*                2^14
   ``B - (time_now - C)`` ``bucket_age``              -*S* to *C* + *S* + *M* + 2^28 2^30 - 2^28 + 2^14
   ``G - (time_now - C)`` ``group_age``               -*S* to *C* + *S* + *M*        2^30 + 2^14
   ====================== =========================== ============================== ==================

Four differences set a time up to 2^29 ns ahead against a clamped one, and
with *S* at its bound of 2^28 ns they leave 2^14 ns, so an arrival stamped
more than 16 us ahead of ``time_now`` can break them there. In operation *S*
is below 2^27 ns, which leaves 2^27 + 2^14 ns. A limit of 2^30 ns would carry these
differences past 2^31 ns, so 2^29 ns is the largest power of two that the
window allows. The bucket age of a time up to ``M + 2^28`` ahead of
``time_now`` reaches 2^31 ns less 2^15 ns plus the advance of ``time_now``
over the clamp value's two register stages. Read by its sign alone it would
turn stale when ``time_now`` jumps, and the stale test of section 4.3 reads
it correctly up to 3 x 2^30 ns.

The loop window check of section 4.3 runs these bounds too, with a field of
0 giving 2^29 ns. With the new clamp age but a stale test by the sign alone
it finds a difference, a frame passed that the standard drops.

The release side sees the longer limit only through the eligibility times in
the heads and rings, which now lie up to 2^29 + 1 ns ahead of ``time_now``
instead of 2^26 ns. Such a head reads as not eligible, and a ring entry that
far ahead lies at most 2^30 + 2^29 + 1 ns after the ring scrub's clamp value,
so it is never read as old. The order of two heads counts only when both are
eligible, and then both lie behind ``time_west`` as in the base revision. The
bounds of sections 6.2 and 6.4 therefore hold unchanged.

A shaper that is moved to another scheduler group is outside this derivation,
as it is outside that of section 4.3. Its bucket time is then bounded only by
the table above and not by its new group's time, so the comparisons with that
group's time are not covered.

9.8 Overloaded slow shaper
--------------------------

The limit of a field of 0 cannot be removed altogether. Take a shaper at 1 Mb/s
(reciprocal rate 8,000 ns per byte), a burst of 1,522 bytes and
``max_residence`` 0, fed 1,522-byte frames every 1,230 ns. Then
*L* = *F* = 12,176,000 ns and *D* = 0. The first frame empties the bucket, and
every later frame that passes advances *B* and *G* by *L* while the arrival
advances by 1,230 ns. The *k*-th frame to pass has an eligibility time
``(k - 1) x 12,174,770`` ns after its arrival, and it writes a bucket time
about as far ahead of ``time_now``.

The outcome with the check forced to pass and with the limit of 2^29 ns is
listed below.

.. table:: Shaper at 1 Mb/s fed 1,522-byte frames every 1,230 ns

   ============================= ============================ ==============================
   Quantity                      Check forced to pass         Limit 2^29 ns
   ============================= ============================ ==============================
   frames that pass              every frame                  frames 1 to 45, then one
                                                              every 12.176 ms
   first frame dropped           none                         frame 46, with ``ET - A`` of
                                                              547,864,650 ns
   lead of *B* over ``time_now`` grows by 12,174,770 ns a     535,689,880 ns after frame 45,
                                 frame                        never more than 2^29 ns
   bucket time read as stale     from frame 156,              never (``bucket_age`` below
                                 1,887,089,350 ns ahead       *C* + 2^29 + 2^28 ns)
   wrong term of the maximum     from frame 178, if the scrub never
                                 has not yet clamped *B*
   long-term rate                far above 1 Mb/s once the    1 Mb/s
                                 scrub refills the bucket
   ============================= ============================ ==============================

Without a limit the 156th frame writes a bucket time more than
2^31 - 2^28 ns ahead of ``time_now``, whose age the scrub's test reads as
stale (section 4.3). The scrub then clamps it and so refills the bucket, and
the stream is released far above its rate. From frame 178 on, if the scrub has not clamped *B* first,
``B + L - A`` also passes 2^31 ns and the maximum picks *G* in place of
``B + L``. With the limit, frame 46 fails the bucket half of the
check (``B + L - A`` of 547,864,650 ns against 536,870,912 ns) and is dropped at
the limit without changing any state. From then on a frame passes only when
the arrival has caught up to within 2^29 ns of ``B + L``, once every *L*, so
the stream keeps its rate of 1 Mb/s and the rest of its frames are dropped. In
the base revision the same shaper passes only frames that are eligible on
arrival.

10 Floorplan
============

10.1 Core size
--------------

The outline is a rectangle of about 3:2 (width to height), sized at RTL freeze
to 56% utilization with the macros counted. The macros take 9,785 um2 by their
outlines (twelve 16.72 x 42.0 um, four 8.36 x 33.6 um and one 8.36 x 28.0 um).
With the estimate of 8,500 um2 of placed cells, 18,285 um2 at 56% needs a core
of 32,650 um2, which is 221 x 148 um at 3:2. The first core is about 225 x 150
um. The final outline is set at RTL freeze from the synthesized and
scan-replaced area.

10.2 Macro placement
--------------------

Data flows from west to east. The macros stand in two rows along the north and
south core edges, flush with the edge. They are placed in back-to-back pairs,
so that each pin edge (the macro's left edge, on M4) faces open logic with a
channel for the hold buffers that its inputs need. The plan of the core is
shown below, with P the parameter memories, B the bucket memories, G the group
memory and R the ring memories::

    north   B0 B1  B2 B3  G    drop pins    R2 R3  R0 R1
            FIFO   issue  multipliers  loop  admission  write buffers | group 0 | rel0
    west    desc, time                                               | group 1 | rel1
    pins                                                             | group 2 | rel2
            ring node      P0 P1  P2 P3               R4 R5  R6 R7   | group 3 | rel3
    south   ring and scan pins

Ring memories 2\ *g* and 2\ *g* + 1 belong to release group *g*, so groups 0
and 3 own the pairs nearest the east corners. The north row is 108.7 um of
macros wide and the south row 133.8 um, and both stop short of the east edge by
a channel for the release output logic and pins. The shaper loop sits against
the pin edges of the B and G memories. The main risk is the east half, where
head registers, ring macros and release wiring meet.

10.3 Pins
---------

Pins are placed by interface, as listed below.

.. table:: Pin edges

   ======== ======= ================================================================
   Edge     Pins    Interfaces
   ======== ======= ================================================================
   west     119     ``clk``, ``rst_n``, descriptor and time
   east     148     release buses, group 0 at the top, 37 pins each
   north    17      drop bus, between the B and G row and the ring row
   south    54      register ring and scan, in the south-west corner by the node
   ======== ======= ================================================================

The east edge carries 148 pins. In the first placement they lie between
y = 59.9 um and 91.5 um of the 149.3 um edge, about 3.5 um for each group's 37
pins, group 0 at the top.

10.4 Region guides and headroom
-------------------------------

The plan's region guides for the release groups were tried and dropped,
because every placement with them failed (run record Release group region
guides). Connectivity alone places the groups in order from north to south,
groups 0 and 3 beside the east corners and groups 1 and 2 level with their
ring memories, and the floorplan check holds each group's centre east of its
ring pair. Global placement pads the cells of each selector's decision logic,
so that the placement leaves headroom for the functional ECO of section 9
within reach of those cells.

The ECO changes the next-state logic of ``visit_order_reg`` (section 9.3), so
the headroom is measured around that register and its combinational fan-in
inside the selector, traced back to registers. In each group these are 248
cells of 34.0 um2. The window is their bounding box grown by 5.4 um (20 rows)
on every side. An ECO cell legalized that far from the logic it joins adds at
most about 11 um of wire, or 1.9 fF with the flow's signal wire model, on a
path with more than 500 ps of slack (section 9.5). The local utilization is the
standard-cell area in the window, taps included and fill cells excluded, over
the area of its rows outside the macro halos.

The limit follows from the ECO's budget. Shared among the four selectors, the
200 added or resized cells and the 500 moves give each selector 50 cells and
125 moves, so the legalizer may shift two neighbours for every ECO cell. Each
ECO cell is taken as 9 sites wide, the width of AO22x1 and XOR2xp5, the widest
cells planned. At a utilization *U* and a mean cell width of *w* sites, the
mean free run beside a cell is *w* (1 - *U*) / *U* sites. A cell that shifts
two neighbours pools three such runs, which must reach 9 sites. The order path
cells average 9.4 sites, so *U* must not exceed 9.4 / (9.4 + 3), or 76%, and
the floorplan check holds every window to 75%.

The windows measured on the database after detailed placement
(``4_place.odb``) and on the final routed database with its fill cells
(``6_final.odb``) are listed below. The routed figures include the clock tree
and the hold buffers. Every window is below the limit, and the fullest, group 2
after routing, is 12 points under it.

.. table:: Local utilization around the order path

   ===== ========================= =========================
   Group Placed                    Routed
   ===== ========================= =========================
   0     48.5% of 1,050 um2        56.7% of 1,052 um2
   1     53.5% of 1,196 um2        60.8% of 1,206 um2
   2     54.4% of 1,003 um2        62.7% of 1,006 um2
   3     47.3% of 1,062 um2        54.1% of 1,058 um2
   ===== ========================= =========================

10.5 Spare cells
----------------

From release 1.2 on, the base layout carries spare cells, so that a
functional change after the base layers are fixed can be made in metal
alone. The speed grade runs the same flow and takes the same population.
The spares are part of the function in that sense only: no spare gate
drives a net in the base revision. ``flow/spares.tcl`` inserts them after
global placement and before the chains are stitched, and finds every place
by query on the placed block.

The clusters are listed below. Each grid row lies in the band of logic
between the north and south macro rows, and a place that falls on a macro
moves to the nearest free place at least 7.5 um from every macro edge.

.. table:: Spare clusters

   ========= ===== ==========================================================
   Clusters  Count Place
   ========= ===== ==========================================================
   grid      20    5 columns over the core width by 4 rows over the band
                   between the macro rows
   loop      5     in front of the pin edge of each bucket memory and of the
                   group memory, level with the middle of the edge, just past
                   the hold buffer strip (shaper loop)
   select    8     two in each release selector's region, at the first and
                   third quartile of its selector cells' columns, on their
                   median row
   param     2     among the registers of the parameter stage's residence and
                   bucket limit sums, at the first and third quartile of
                   their columns
   ========= ===== ==========================================================

Each cluster holds the gates below, one SDFHx1, and its own tie cells. A
selector's decision logic is made of wide OR terms and AO22 selects, so the
selector clusters trade some NAND, AOI and OAI gates for OR2, INV and AO22.
The kit has no multiplexer, so AO22 with an inverter stands for one. Every
gate is LVT, because a metal-only change cannot alter a cell's threshold.

.. table:: Spare gates per cluster

   ======= ================================== ==================
   Type    Grid, loop and param clusters      Selector clusters
   ======= ================================== ==================
   NAND2   3 x1, 1 x2                         2 x1
   NOR2    3 x1, 1 x2                         3 x1
   AND2    2 x2                               2 x2
   AND3    2 x1                               2 x1
   OR2     2 x2                               10 x2
   INV     2 x2, 1 x4                         6 x2
   BUF     1 x2, 2 x4                         1 x2, 2 x4
   AOI22   2 x1                               1 x1
   OAI22   2 x1                               1 x1
   AO22    2 x1, 1 x2                         4 x1
   XOR2    1 x1                               1 x1
   XNOR2   1 x1                               1 x1
   Gates   29                                 36
   ======= ================================== ==================

Every gate input and the flop's D input are tied low, by TIELOx1 cells
driving at most 24 inputs each. One TIEHIx1 per cluster drives nothing
until a change needs a constant one. No spare gate output has a net. The
gates and the tie cells are set dont_touch, so that no repair buffers,
resizes or removes them, and their supply pins are connected before. The
spare flop stays free, because a flop under dont_touch stops the tree
builder. Its clock is on ``clk`` and its scan enable on ``scan_en`` from
insertion, so the clock tree and the chains take it like any register,
and a change that uses it leaves both as they are.

The floorplan and scan check counts the spares by cluster and type, fails
on a cluster without one of the types or a flop, on a spare gate that
drives a net or has an input off a tie in the base revision, and on a spare
flop whose clock does not come from the tree. The chain checks cover the
spare flops. It also reports the utilization with and without the spares.

The population is sized from two changes, each built from spare types alone
and mapped by ``scripts/spare_sizing.tcl`` onto the nearest free spares of
the placed base (``4_place.odb`` of commit 4b6c1c9, whose placement later
commits keep). The first is the
class-7 override of section 9, as if it had come after the base layers were
fixed. Its 108 library cells become 160 spare gates, 40 on each selector,
because an OR3 takes two OR2, an AO221 an AO22 and an OR2, an AOI221 an AO22
and a NOR2, and an OA211 an OR2 and an AND3. The gates and their distances
are listed below.

.. table:: Class-7 override built from spares

   ============================= ====== ====== ====== ====== =====
   Figure                        Sel. 0 Sel. 1 Sel. 2 Sel. 3 Total
   ============================= ====== ====== ====== ====== =====
   OR2                           19     19     19     19     76
   INV                           11     11     11     11     44
   AO22                          6      6      6      6      24
   NOR2                          3      3      3      3      12
   AND3                          1      1      1      1      4
   Farthest pin, worst (um)      39.3   63.4   57.4   106.2  106.2
   Farthest pin, median (um)     15.2   26.8   36.3   57.5   28.6
   ============================= ====== ====== ====== ====== =====

The selector clusters give 42 of the 76 OR2 gates, and the rest come from the
grid clusters of the east half. No output wire is long enough to need a
buffer (140 um of wire, the load at which an x1 gate reaches 90% of the slew
limit at SS). With the first population, two OR2 a cluster, the same change
reached spares up to 274 um away.

11 Power grid
=============

Signals route on M1 to M7. The grid has the following layers:

* M1 and M2 rails along the cell rows.
* M5 and M6 straps at a 5.4 um pitch.
* M7 straps at a 10.8 um pitch, which carry the stack between M6 and M8.
* M8 and M9 straps at a 21.6 um pitch, which are also the block's supply pins.

The macros' supply pins are M4 stripes across each macro. Over every macro the
grid adds M5 straps at a 2.16 um pitch, joined to the M4 stripes below and to
the M6 straps above, because the core M5 straps cross a register file only
once or twice. The static drop limit is 3% on each rail. The drop is judged
at the typical corner, so the budget is 21 mV on each of the supply and ground
rails. The block is one flat level, so the whole budget belongs to the block's
grid, from the M9 pins down to the rails.

The drop analysis takes each instance's power over the workload run at the
typical corner. It gives each fakeram_256x64 5.29 mW and each register file
7.44 mW, 100.7 mW for the 17 macros against 18.1 mW for the logic, so a
register file draws about 10.6 mA at 0.7 V. The budget of 3 mW per macro that
the limits name lies well below that. The macro figures rest on the
typical-only SRAM views and are estimates. The register files of the north row
are reached by their own M5 straps, and the drop of the grid is given in the
run record Static drop at the north macro row.

12 Clock tree
=============

The ``clk`` tree enters on the west edge and feeds the core registers. The
``ring_clk`` tree enters at the south-west corner and feeds the ring node and
the ring side of the handshake. The SRAM clock pins are connected to the
register tree after clock tree synthesis and branch balancing, not to a macro
tree of their own. Each SRAM has its own clock buffer, which hangs two levels
above the nearest register leaf and so sits beside that leaf's parent buffer.
The SRAM clock therefore arrives up to one buffer stage ahead of the registers
around it, which drive its inputs and capture its read data. The offset is
given to the SRAM's 50 ps input hold time. It is paid for out of the setup
slack of the SRAM inputs, and the read paths gain it. At the slow corner the
offsets lie between 4 and 42 ps.

The registers below are clock gated by ICG wrappers (``ats_clock_gate``), 114
gates in all. The test enable of each gate is ``scan_en``, so gated clocks run
during shift, and the synchronized reset is ORed into the functional enable
(section 2.2).

.. table:: Clock gates

   ============================================== ========= =======
   Registers                                      Gated per Gates
   ============================================== ========= =======
   descriptor FIFO input register                 FIFO      1
   descriptor FIFO entries                        entry     8
   ring write buffer slots                        slot      40
   head frame fields (pointer, length, priority)  queue     32
   head eligibility times                         queue     32
   group-to-queue table                           table     1
   ============================================== ========= =======

13 Scan
=======

The design uses full scan with 16 chains. The chains are first stitched by
location after the flops are replaced by scan flops, and are rebuilt along the
clock tree once it stands. Flops on one clock leaf share their whole clock
path but the last wire, so a shift between them meets hold without buffers.
Each chain therefore takes whole leaves, cut into vertical strips of equal
flop count, and runs from its latest leaf to its earliest in bands of 5 ps of
fast-corner arrival. No chain mixes clocks. Fifteen chains are on
``clk`` and one is on ``ring_clk``, and no chain ends on a synchronizer's first
stage. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The RTL leaves
``scan_in`` unused and ties ``scan_out`` to 0, and the chains are built in the
flow. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run
at 10 ns.

14 Verification figures
=======================

The self-checking testbench reports the figures below, and the limits apply to
them.

.. table:: Testbench figures

   ============================================ =================== ============
   Figure line                                  Run                 Limit
   ============================================ =================== ============
   ``FIGURE descriptors_per_1000_cycles N``     ``+test=workload``  at least 995
   ``FIGURE enqueue_latency_cycles N``          ``+test=latency``   at most 10
   ``FIGURE release_latency_cycles N``          ``+test=latency``   at most 9
   ============================================ =================== ============

The workload run sustains traffic, and the latency run has no contention. The
latency figures give the maximum observed, and only the latency run prints
them. The workload run also gives the switching activity for the power
analysis. In every run the assertions of ``ats_write_buffer`` (section 5.3),
``ats_issue`` (section 5.2) and ``ats_enqueue`` (section 6.4) stop the
simulation on a buffer overflow, a credit count above eight or a scrub
write-back that does not follow its own read.

The project's own checks outside the testbench are listed below with their
commands.

.. table:: Project checks

   ============================================ ============================== ==================================
   Check                                        Command                        Passes when
   ============================================ ============================== ==================================
   four-state simulation after reset (Icarus)   ``make xcheck``                no control output is unknown from
                                                                               cycle 8 on, and one frame of a
                                                                               disabled shaper is dropped
   counter-test of the four-state check         ``make xcheck-selftest``       the same simulation without a
                                                                               reset reports unknown outputs
   macro simulation models                      ``make model-tests``           33 checks pass
   shaper loop against the standard's update    ``make -f tests/loop/loop.mk`` every checked result agrees
                                                ``loop-test``
   ============================================ ============================== ==================================

A shift simulation must also pass data through each scan chain of the
stitched netlist. It is not yet part of the project's checks.
