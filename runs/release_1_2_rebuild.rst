.. ============================================================================
.. release_1_2_rebuild.rst
.. Release 1.2 rebuilt with the scrub clamp age mended
.. ============================================================================

====================================================
Release 1.2 rebuilt with the scrub clamp age mended
====================================================

The scrub wrote a stale bucket-empty time, and the reset initialization wrote
every bucket time, as ``time_now - 2^30``. Such a bucket reads as full, but
for *L* above *F* the clamp value plus *L* can still be the latest term of
``max(A, G, B + L)`` when the arrival lags ``time_now`` by more than
2^30 ns - *L*, which the interface specification, section 3.2, allows. The
frame then gets a later eligibility time than IEEE 802.1Qcr gives, and a
residence drop or a late release follows. The project's reference model
accepted the results of both the clamped and the unclamped time, so the
bench could not see it.

Cause and mend
==============

Commit 3dd48da sets the stale age and the clamp value to
*C* = 2^30 + 2^28 - 2^14 ns (``CLAMP_AGE``). *L* stays below 2^28 - 2^14 ns,
so a time *C* old plus *L* lies before every arrival within the lag bound,
and a clamped or stale time gives the standard's results. With *C* the age of
a bucket time up to ``M + 2^28`` ahead of ``time_now`` in the metal-only
revisions reaches 2^31 - 2^15 ns plus the advance of ``time_now`` over the
clamp value's two register stages, so a jump of ``time_now`` could make
the age's sign read it as stale. Commit 0945900 reads an age as stale only
between -2^30 and 0 ns (the top two bits of the difference). The loop path
is unchanged: the clamp value is a register, and the stale test adds one
AND gate per time beside the age's adder.

The loop window check (``tests/loop/window_check.py``, ``make loop-window``,
in CI) runs random sequences of frames, idle stretches and scrubs through the
loop's 32-bit equations and through the standard's update on unbounded times,
at and inside the bounds of interface section 3.2.

.. table:: Loop window check, 20,000 sequences each

   ============================================== ======== ============================
   Design and bounds                              Seed     Result
   ============================================== ======== ============================
   mended, base bounds (sweep below 2^29 ns)      1        3,608,867 frames agree
   mended, limit 2^29 ns, sweep below 2^28 ns     2        3,563,391 frames agree
   old clamp (2^30 ns), sign-only stale test      1        fails after 1,070 frames
   clamp age *C*, sign-only stale test, 2^29 ns   2        fails after 235,129 frames
   ============================================== ======== ============================

The first failure is the defect itself: a frame stamped 1,072,747,826 ns
before ``time_now`` with *L* of 39,946,352 ns and *F* of 0 passes in the
standard and is dropped by the old design. The last is the one that the
two-bit stale test removes: a bucket time at the limit read as stale and
clamped, so that a later frame passed that the standard drops.

Testbench
=========

The reference model now keeps the standard's bucket-empty and group times in
64-bit time, from a shaper idle for ever after a core reset, and accepts no
clamped alternative inside the bounds of interface section 3.2. The scrub
run starts with the case ``idle_shaper_long_frame``: shaper 41 at
0xFFFFFF ns per 1,024 bytes with no burst and a limit of 8,191 units sends
one short frame, idles for 2^31 + 2^29 ns, and then a 16,383-byte frame
(*L* = 268,419,056 ns) stamped 2^30 - 2^27 ns before ``time_now`` must be
released. On the RTL of commit 7d9cbd3 the run fails::

   ERROR cycle 24111: idle shaper: 16383-byte frame of shaper 41 dropped in
   cycle a + 7, expected released: L = 268419056 ns, F = 0, A = time_now -
   939524096 ns, bucket empty 1744843459 ns and group idle 1744859842 ns
   before A, so ET = A under a limit of 67100672 ns

and the bench gives 15 of 16 items. On the mended RTL ``make
function-checks`` passed: bench 16 of 16, coverage 99.4% of lines and 98.8%
of branches, mutants 29 of 30 with survivor 8 as before, 20 of 20 in control
logic. The class-7 and metal-only benches, patched as before, passed 16 of
16 and release the frame in cycle a + 14. No run of the bench leaves the
bounds (0 descriptors outside them, 0 unpredicted frames).

Layout runs
===========

Both grades were built from empty build folders in two fresh clones, the
800 MHz revisions in one and the speed grade in the other, with the locked
limits beside each. The speed grade's detailed route and ECO stage followed
the base's, so that no two detailed routes shared the memory. A clone was
moved forward only across commits that left the inputs of its remaining
stages as they were, except where a stage is named below as run again.

.. table:: Stage times

   ========================================= ======== ============ ============
   Stage                                     Threads  Base         Speed grade
   ========================================= ======== ============ ============
   synthesis to global route (10 stages)     8        19.5 min     22.6 min
   trial route                               14       33.1 min     38.5 min
   ECO stage, first build                    14       51.6 min     -
   ECO stage with the clock split            14       61.2 min     49.5 min
   final stage, GDS, picture and views       8        about 8 min  about 7 min
   ========================================= ======== ============ ============

.. table:: Slack at each stage, func at SS and hold at the worse of SS and FF

   ===================== ============= ============= ============= =============
   Stage                 Base setup    Base hold     900 setup     900 hold
   ===================== ============= ============= ============= =============
   global route          +133.3 ps     +0.5 ps       +96.3 ps      -7.6 ps
   trial route           +161.3 ps     -8.4 ps       -             -
   final, first build    +159.7 ps     +5.1 ps       -             -
   final                 +155.8 ps     +6.3 ps       +113.6 ps     +6.2 ps
   ===================== ============= ============= ============= =============

Base revision, first build
==========================

The first base build (commit 0945900, clone moved to 268104a before its ECO
stage) reached its final database in 1 h 52 min. Its sign-off with four jobs
gave 26 checks passed and one failed::

   FAIL  clocks       14 of 16 items passed, 1099 s
         fail slew/func/TT: 91.769 ps (at most 60), u_ring_node.access_write_data[22]_reg/CLK; 15 of 9876 pins over
         fail slew/shift/TT: 91.769 ps (at most 60), u_ring_node.access_write_data[22]_reg/CLK; 15 of 9876 pins over

The 15 pins are the loads of ``clknet_3_6_0_ring_clk``. The tree builder put
their ``BUFx12f`` at (12.5, 9.7) um, beside a dummy load, and the flops at
(31 to 42, 49 to 55) um, so one leaf wire runs up to 75 um. On that wire the
slew at SS (94.3 ps) is within a few ps of the 91.8 ps at TT. At SS with the
final wires 37 register clock pins on three ``ring_clk`` leaf nets exceeded
45 ps, and no pin of ``clk``. This is also the likely cause of the clock pin
slew of 57.8 ps in the first build of release 1.2, which was not traced
then. Commit e766e6b makes the ECO stage insert a buffer of the driver's cell
at the centre of the loads of each clock net with a register clock pin above
45 ps at SS, ahead of its timing repair. On the base it split the three nets
(11, 16 and 16 loads); on the speed grade no pin was above 45 ps (0 of 9,893
at 40 ps on its trial route) and nothing was split. The base's ECO stage,
final stage and everything after them ran again.

Speed grade
===========

The speed grade was built on commit 0945900 to its trial route and moved to
e766e6b before its ECO stage, which therefore ran with the clock split and
split nothing. ``signoff run signoff/torne_ats_900.toml -j 6 --record`` on
e766e6b gave SIGNOFF PASS with 29 checks passed: func SS +113.6 ps (release
1.2 first build +146.0 ps, release 1.1 +47.0 ps), hold +6.2 ps at FF, clock
pin slew 32.5 ps and port skew 24.7 ps. Its own checks passed except the
shift check, which reported chain 0 broken with 652 flops on no chain. Hold
repair had put eight buffers in series between ``scan_in[0]`` and
``u_param.read_q[0]_reg/SI``, one more than the trace followed. The chain
was followed by hand through the eight buffers, and with the deeper search
of commit 5f3d459 the same database passed 17 of 17 checks.

Metal-only revisions
====================

The comparison of the two syntheses again found 11,867 of 11,870 points
equal, the three ``limit_rows[29..31]`` registers being the difference.

On the speed grade the ECO stage mapped the increment onto 15 spares (AND2
1, AND3 5, INV 1, NAND2 1, NOR2 4, XNOR2 1, XOR2 2) and reconnected 40 nets
(15 new, 25 existing), one more than on the first 1.2 build, so commit
7822093 states the plan's count of 40 in the revision's goal. Its sign-off
(``-j 5``, ``--record``, commit 7822093) gave 26 checks passed, goals 10 of
10 (no cell added, removed, resized or moved, 40 nets), slack 36 of 36 with
func SS +113.5 ps and hold +6.2 ps at FF, LVS and equiv passed. It failed
two checks on one cause::

   FAIL  routing      5 of 6 items passed, 1087 s
         fail rules/Corner_Spacing/M3: 7 in build/signoff/torne_ats_900-metal/routing/violations.txt: _35224_ and config_param_read_data[48] at 57.987 66.319 um, ...
   FAIL  drc          3 of 4 items passed, 1398 s
         fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (73.83, 95.64) in torne_ats, ...

Each marker lies between a net of the metal route and a held net (a field
bit of ``config_param_read_data``, a tie net or ``metal_residence_0``). The
scratch session holds the unchanged nets as special wires, and its router
reported 0 violations, so it does not apply the corner rule against them.
The first 1.2 build of this revision was never judged by these two checks,
because its sign-off ran with ``--only``. The frozen item on M1 stays open
as before (36 changes, M1 mask 54 polygons, 0.010 um2; V4 and above equal).
Its own checks passed: four-state check on the patched RTL, floorplan 32
of 32 with 15 spare gates used and 0 faults, clock report, shift 17 of 17
and the layer comparison.

On the base the stage mapped the increment onto 14 spares (AND2 1, AND3 6,
INV 1, NAND2 1, NOR2 2, XNOR2 1, XOR2 2) and reconnected 40 nets (14 new,
26 existing), the plan's count in the revision's goal. Its sign-off (``-j
5``, ``--record``, commit 7822093) gave 26 checks passed, goals 10 of 10,
slack 36 of 36 with func SS +155.8 ps and hold +6.3 ps at FF, LVS and equiv
passed, and failed routing and drc on the same cause as the speed grade's
revision::

   FAIL  routing      5 of 8 items passed, 821 s
         fail rules/Corner_Spacing/M2: 2 in build/signoff/torne_ats-metal/routing/violations.txt: _35405_ and config_param_read_data[46] at 67.314 66.483 um, net4489 and spare_param_b_low_1 at 72.929 95.445 um
         fail rules/Corner_Spacing/M3: 9 in build/signoff/torne_ats-metal/routing/violations.txt: _16576_ and net3408 at 40.383 51.725 um, ...
         fail rules/Lef58CutSpacingTable/V3: 1 in build/signoff/torne_ats-metal/routing/violations.txt: net3405 at 49.437 54.612 um
   FAIL  drc          3 of 5 items passed, 1401 s
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The frozen item on M1 stays open (36 changes, M1 mask 86 polygons,
0.016 um2; V4 and above equal). Its own checks passed: four-state check on
the patched RTL, floorplan check with 14 spare gates used and 0 faults,
clock report, shift 17 of 17 and the layer comparison. Each of these items stands in
``signoff/pending`` after one attempt. A route that sees the held wiring as
ordinary routed nets, or a spacing repair of the spliced shapes, is the
next step; neither was tried in this run.

Class-7 revision
================

The class-7 stage ran on the base's ECO database of e766e6b in 71 min
(commit e766e6b, clone moved to 7822093 before the sign-off). Its hold
check found every scene at or above 0 ps, so the stage's hold repair branch
(design review, H3) did not run here either. The final stage read +11.2 ps
at SS and +6.6 ps at FF. ``signoff run signoff/torne_ats_eco.toml -j 6
--record`` gave SIGNOFF PASS with 29 checks passed: 108 cells added, 8
removed, 0 resized or moved, frozen 11 of 11, func SS +154.3 ps and hold
+6.6 ps at FF. ``make signoff-eco`` now runs the four-state check and its
counter-test on the revision's patched RTL. Both gave what they must
(XCHECK PASS, and XCHECK FAIL without the reset), and the floorplan check
(29 of 29) and the shift (17 of 17) passed on the final database.

Release make
============

The five configurations were built from empty folders on commits 0945900
to 7822093. Every commit in that range left the RTL and the inputs of the
stages already run as they were, except e766e6b, after which the base's ECO
stage and every later stage of the base, the class-7 revision and the
800 MHz metal revision ran again, and the speed grade's ECO stage ran for
the first time. ``make signoff`` on the last commit would therefore rebuild
nothing that differs from these runs, but it was not run as one command:
the sign-offs ran one or two at a time with five or six jobs beside the
routes, and one pair was stopped by the memory guard at 20:50 UTC and run
again.

What was not run
================

No run used ``--release``. ``make handoff`` and ``make
measure-<revision>`` were not run on the release 1.2 databases. The
class-7 stage's hold repair branch has still not run. The metal-only
revisions are not signed off (routing, drc and frozen M1 pending).
