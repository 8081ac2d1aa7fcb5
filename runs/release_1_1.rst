.. ============================================================================
.. release_1_1.rst
.. Release 1.1: the 900 MHz speed grade from an empty build folder
.. ============================================================================

===============================================================
Release 1.1: the 900 MHz speed grade from an empty build folder
===============================================================

Release 1.1 adds the 900 MHz speed grade ``torne_ats_900`` of the base
revision. It has the base revision's RTL, outline, pins, macro places and
supply grid, and its own clock of 1,111 ps. Each release run below started
from a fresh clone of one commit, with ``build`` a link to an empty folder
and the locked limits beside the clone, and ran
``make signoff-900 SIGNOFF_FLAGS=--record``. That target builds the base
revision up to its power grid stage (the speed grade's outline and the start
of its drop-in check), then the speed grade from its RTL to GDS, runs
``signoff run`` with ``--record``, and runs the project's own checks on the
final database.

Release 1.1 is commit d0ba069. Its flow, constraints and RTL are those of
commit ba8e190, on which the last release runs of all three configurations
started, and d0ba069 only removes the pending row of the slew miss (section
"The 800 MHz revisions"). Later commits change documentation, records and
the measurement targets (``make measure-<revision>``), which no flow stage
reads.

First release run
=================

The first run started on commit 79714af at 23:55 UTC. During its global
placement the clone was moved forward to commit 0603411. The commits between
them changed only the integration notes, five new measurement scripts and
the sign-off configuration (the shift budget of the reset pins), which no
flow stage reads. The make
ended at 01:47 UTC (1 h 52 min).

.. table:: Stage times of the first release run

   ============================================= ======== =========
   Stage                                         Threads  Time
   ============================================= ======== =========
   base revision, synthesis to power grid        8        2.3 min
   synthesis to global route (10 stages)         8        19.4 min
   trial route and extraction                    14       24.1 min
   ECO stage (repair, route of every net)        14       42.5 min
   final stage, GDS, views, picture              8        5.7 min
   sign-off and project checks                   12       about 12 min
   ============================================= ======== =========

The sign-off gave SIGNOFF FAIL with 28 checks passed and one failed:
electrical. Ten pins at SS were above the 320 ps slew limit, on a net of
nine loads driven by ``u_enqueue._8060_`` (AO21x1, 29.2 fF, 366 ps), and up
to 23 SE pins at FF on a branch of the scan enable tree, where one BUFx24
drove 75 SE pins of release group 0 (343 ps). The scan enable tree used to
be constant in both modes of the flow's sessions, and no stage repaired its
slew. With the new shift constraints it is timed in the shift mode. No
stage after the global route repaired slew either, so the ECO stage now
runs ``repair_design`` with 10% margins on slew and load on the trial
route's wires before its timing repair (commit 49ca5c9).

Every other check passed, among them frozen (8 of 8 against the base
revision's power grid stage), goals (5 of 5), slack (36 of 36), equiv and
LVS. Its figures are given below beside those of the second run.

Second release run
==================

The second run started on commit 49ca5c9 at 01:49 UTC in a fresh clone
and ended at 03:50 UTC (2 h 1 min), with exit status 0. Every stage up to
the trial route gave the same figures as in the first run, and its trial
route had the same slack (func SS +53.9 ps, hold at FF -3.4 ps). In the ECO
stage ``repair_design`` found the two slew misses, inserted 3 buffers on the
two nets and resized one cell. The hold repair inserted 456 buffers and
reached +8.02 ps, so it did not run a second time. The route of every net
took 38.4 min on 14 threads with a peak of 28.4 GB, and ended with no
violation.

.. table:: Stage times of the second release run

   ============================================= ======== =========
   Stage                                         Threads  Time
   ============================================= ======== =========
   base revision, synthesis to power grid        8        2.2 min
   synthesis to global route (10 stages)         8        21.0 min
   trial route and extraction                    14       28.6 min
   ECO stage (repair, route of every net)        14       47.0 min
   final stage, GDS, views, picture              8        6.5 min
   sign-off and project checks                   12       about 15 min
   ============================================= ======== =========

``signoff run signoff/torne_ats_900.toml -j 12 --record`` gave SIGNOFF PASS
with 29 checks passed, among them lock (3 of 3), frozen (8 of 8 against the
base revision's power grid stage of the same run), goals (5 of 5, with the
die of 33,548 um2), electrical (13 of 13) and equiv (6 of 6), and antenna,
rebuilt, levels, faults and record not applicable. The project's own checks
passed in the same make: the four-state check and its counter-test, the
floorplan and scan target check on the final database with the drop-in
items (29 of 29; 0 of 17 macros moved and 77,473 supply shapes equal), the
clock report (register skew 38.6 ps at SS and 31.1 ps at FF, against
55.6 ps) and the scan shift through all 16 chains (17 of 17).

.. table:: Speed grade, both release runs

   =============================== ================== ==================
   Figure                          0603411 (first)    49ca5c9 (second)
   =============================== ================== ==================
   verdict                         FAIL (electrical)  PASS
   setup, func SS                  +47.5 ps           +49.8 ps
   setup, shift SS                 +865.9 ps          +869.7 ps
   hold, SS / TT / FF              +16.3 / +13.0 /    +13.9 / +12.3 /
                                   +3.4 ps            +6.4 ps
   port skew, worst                21.5 ps            21.6 ps
   skew over the tree, SS          41.9 ps            41.9 ps
   clock slew, TT                  44.6 ps            43.4 ps
   static drop, worse rail         2.37%              2.37%
   power, workload at TT           125.8 mW           125.8 mW
   placed cells                    55,298             55,311
   SLVT share                      17.3%              17.3%
   utilization                     58.3%              58.3%
   wire                            412,516 um         412,514 um
   vias                            627,567            627,335
   =============================== ================== ==================

Slack, drop and power figures that touch the SRAMs rest on their
typical-only views and are estimates. The worst functional setup path runs
from the synchronized core reset register to ``rel1_valid``. The loop record
gives the shaper loop's slack on this database (183.9 ps at SS).

``signoff run signoff/torne_ats_900.toml --release`` on the same final
database, in the same clone with the locked limits beside it, gave SIGNOFF
PASS with 30 checks passed, record 21 of 21 among them, and antenna,
rebuilt, levels and faults not applicable. ``make handoff-torne_ats_900``
then wrote the speed grade's views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and the SDC of both modes) in 6 min 14 s. With the
hand-off netlist, SPEF and shift SDC, ``scripts/view_timing.tcl`` finds no
unconstrained endpoint at SS or FF in either mode.

The 800 MHz revisions
=====================

The inputs of both revisions changed after release 1.0, so both were built
again. The changes are listed below.

- The core period is taken from ``CORE_PERIOD``.
- The shift constraints hold the scan flops' SE pins at 1 instead of
  ``scan_en`` and time the reset pins as tester inputs in the 0.5 ns window
  of the other tester inputs (record 900 MHz speed grade: plan from the
  release 1.0 database).
- The ECO stage repairs slew and load on the trial route's wires with 10%
  margins before its timing repair, and repeats the hold repair once when a
  scene is still short of its 8 ps margin (record Hold drift from the trial
  route to the final route). The slew pass of commit c7e8545 below was
  added during this release.
- The class-7 stage checks hold at SS and FF in both modes on its own
  extraction, repairs a miss and fails below zero.

First release run, commit 49ca5c9
---------------------------------

A fresh clone of commit 49ca5c9 with an empty build folder ran
``make -j2 signoff-base signoff-eco SIGNOFF_FLAGS=--record``. Synthesis to
global route took about 17 min, the trial route 1,711 s, the ECO stage
3,111 s (373 hold buffers and 4 slew buffers; its own scenes read setup
+132.7 ps and hold +10.1 ps at SS, hold +6.3 ps at FF, after its hold
repair had reached +8.03 ps on the trial route's parasitics) and the final
stage 357 s.

``signoff run signoff/torne_ats.toml`` gave SIGNOFF FAIL with 27 checks
passed. The electrical check failed on 18 pins over the 320 ps slew limit
at FF, in the functional and the shift mode. The worst is the scan enable
pin ``u_enqueue.g_ring[4].u_write_buffer.g_slot[4].u_slot_gate.u_cell/SE``
at 328.4 ps, on the branch ``net4645`` of the scan enable tree, which the
buffer ``wire4661`` (BUFx24) drives into 80 loads. The driver's own slew is
43 ps; the wire makes the rest. The global route estimated 234 ps on that
net and the trial route's extraction 315.3 ps at FF. ``repair_design`` in
the ECO stage does not see it, because it times the wire from its
wire-load fallback (EST-0027) even on the routed database. The other
figures of the failed sign-off were: setup at func SS +132.7 ps, hold
+6.3 ps (worse of SS and FF), wire 413,345 um, cell area 8,731.3 um2 and
power 118.4 mW. The project's own checks of the base revision passed
(floorplan and scan target check, clock report, scan shift 17 of 17).

The make stopped on that verdict, so ``signoff-eco`` did not run. The
class-7 stage had run on that base database beside the sign-off (3,768 s):
after its full reroute, hold at SS and FF read +7.8 ps and +6.3 ps, so its
repair branch did not run, and the router left 0 markers.

Commit c7e8545 adds a slew pass to the ECO stage: after ``repair_design``,
each pin above 90% of the 320 ps limit in any scene of the trial route's
extraction gets a BUFx8 placed at the centre of its failing loads (of all
its loads where the pin is a driver or an input port). On the first run's
trial route this pass, run dry, split five nets, ``net4645`` with 26 of its
loads among them. The pass changes the ECO stage of every configuration.

Second release run, commit ba8e190
----------------------------------

Two tries of this run on commit c7e8545 were lost with their machines
before they ended: one reused the first run's build folder from the ECO
stage on, and the other, from an empty build folder, had passed its ECO
stage (with the same ECO-stage figures as below) when its machine stopped.

The second run started at 17:58 UTC in a fresh clone of commit ba8e190,
whose flow, constraints and RTL equal those of c7e8545 (the commits between
them change documentation, records and the pending list only), with an
empty build folder, and ran ``make -j2 signoff-base signoff-eco
SIGNOFF_FLAGS=--record``. The speed grade's global placement and global
route ran beside it in a clone of their own for the first 25 minutes.

.. table:: Stage times of the second run of the 800 MHz revisions

   ============================================= ======== =========
   Stage                                         Threads  Time
   ============================================= ======== =========
   synthesis of both revisions                   1        1.5 min
   floorplan to global route (9 stages)          8        17.1 min
   trial route and extraction                    14       23.9 min
   ECO stage (repair, route of every net)        14       46.6 min
   final stage, GDS, views, picture              8        6.8 min
   sign-off of the base and project checks       12       about 20 min
   class-7 stage, beside the base's sign-off     12       71.0 min
   sign-off of the ECO revision and its checks   12       about 20 min
   ============================================= ======== =========

The trial route left 2,434 markers after its two iterations (peak 25.9 GB)
and read setup +135.0 ps at SS and hold -1.2 ps at SS and -2.8 ps at FF
before repair. In the ECO stage
``repair_design`` inserted 4 buffers on 2 nets, and the slew pass of commit
c7e8545 split five nets, as its dry run on the first run's trial route had
found: ``net4645`` (26 of its loads), ``net4632`` (32), ``net4627`` (17),
``net4542`` (14) and ``net4634`` (9). The hold repair inserted 373 buffers.
After the route of every net (0 markers) the stage's own scenes read setup
+128.8 ps and hold +9.0 ps at SS, hold +7.1 ps at FF, and shift setup
+1,018.3 ps at SS, the same figures as the lost try on c7e8545. The route
of every net took 39.7 min on 14 threads with a peak of 28.4 GB.

``signoff run signoff/torne_ats.toml`` gave SIGNOFF FAIL with 27 checks
passed, and electrical failed on one item only: no pin failed under the
pending row of the slew miss, and the command fails a pending row under
which nothing fails. The other 13 electrical items passed, so the base
revision met the slew limit on every pin. The make stopped on that verdict,
after the project's own checks of the base revision had passed, and
``signoff-eco`` did not start; the class-7 stage ran on to its end.

Commit d0ba069 removes the pending row and changes nothing else. In the
same clone, moved to d0ba069, ``make signoff-base SIGNOFF_FLAGS=--record``
and then ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the command and the
project's checks on the databases of this run; no flow stage ran again,
since no stage input had changed.

- ``torne_ats``: SIGNOFF PASS with 28 checks passed (electrical 13 of 13,
  slack 36 of 36, goals 5 of 5, LVS and DRC among them), and frozen,
  antenna, rebuilt, levels, faults and record not applicable. The
  four-state check and its counter-test, the floorplan and scan target
  check on the placed and on the final database, the clock report and the
  scan shift through all 16 chains (17 of 17) passed.
- ``torne_ats-eco``: SIGNOFF PASS with 29 checks passed (frozen 11 of 11,
  goals 7 of 7 and electrical 13 of 13 among them), and antenna, rebuilt,
  levels, faults and record not applicable. The floorplan check on its
  final database (26 of 26) and the scan shift through all 16 chains
  (17 of 17) passed.

``signoff run --release`` on the same databases, in the same clone on
commit 660424f (which changes no stage input and holds the rows of this
run in ``runs/signoff.csv``), gave SIGNOFF PASS for ``torne_ats`` with 29
checks passed (record 21 of 21) and for ``torne_ats-eco`` with 30 (record
22 of 22).

The class-7 stage (71.0 min) added 108 cells and routed every net again with
0 markers. Its own hold check on its extraction read +4.4 ps at SS and
+6.9 ps at FF in both modes, so its repair branch did not run.

.. table:: 800 MHz revisions, release 1.0 and release 1.1

   ============================= ================= ================= ================= =================
   Figure                        base, 1.0         base, 1.1         ECO, 1.0          ECO, 1.1
   ============================= ================= ================= ================= =================
   commit                        8e49630           ba8e190, d0ba069  8e49630           ba8e190, d0ba069
   setup, func SS                +136.2 ps         +128.8 ps         +134.3 ps         +133.9 ps
   setup, shift SS               +69.4 ps          +1,018.3 ps       +68.0 ps          +1,018.2 ps
   setup, func TT / FF           +317.2 / +363.9   +267.6 / +335.7   -                 +265.6 / +335.7
   hold, SS / TT / FF            +16.8 / +13.7 /   +4.9 / +11.0 /    +18.1 / +13.5 /   +5.1 / +12.9 /
                                 +4.2 ps           +7.1 ps           +4.4 ps           +6.9 ps
   clock slew, TT                33.5 ps           32.9 ps           32.7 ps           32.5 ps
   port skew                     22.4 ps           22.6 ps           22.8 ps           23.2 ps
   skew over the tree, SS        40.4 ps           40.4 ps           39.9 ps           41.4 ps
   static drop, worse rail       2.20%             2.20%             2.20%             2.20%
   power, workload at TT         118.4 mW          118.4 mW          118.4 mW          118.4 mW
   placed cells                  55,326            55,360            55,426            55,460
   cell area                     8,729.3 um2       8,732.2 um2       -                 8,740.7 um2
   utilization                   58.4%             58.4%             58.4%             58.4%
   wire                          413,172 um        413,306 um        415,019 um        415,037 um
   vias                          627,892           627,621           -                 630,714
   ============================= ================= ================= ================= =================

Slack, drop and power figures that touch the SRAMs rest on their
typical-only views and are estimates. A dash marks a figure that the
release 1.0 record does not give.

The shift setup slack grew from +69.4 ps to +1,018.3 ps because the reset
pins are now timed as tester inputs in the shift mode (the 1.0 figure was
the path from ``rst_n`` through the bypassed synchronizer under the 1.25 ns
reset bound); the worst shift setup path is now a crossing from the ring
node's ``access_write_data[60]_reg`` to ``u_config`` under its maximum delay
of 1.25 ns. The hold at SS fell from +16.8 ps to +4.9 ps on the path from
``scan_in[5]`` to the scan input of ``g_group[2].u_release_group.clamp_half[7]_reg``,
in both modes. The ECO stage's own scenes read +9.0 ps at SS; the
difference of about 4 ps on port paths is that of the reference register,
which each sign-off session chooses for itself (run record Hold drift from
the trial route to the final route). The worst hold at FF is on an SRAM
data input of ring 6, and the worst functional setup path at SS runs from
the descriptor FIFO's read index to the enable of an entry's clock gate, as
in release 1.0.

The speed grade on the release commit
=====================================

The speed grade was first signed off on commit 49ca5c9 (section Second
release run), before the slew pass of commit c7e8545 changed the ECO stage
of every configuration.

A fresh clone of commit ba8e190 with an empty build folder of its own ran
``make grt-900`` beside the run of the 800 MHz revisions, from 17:59 UTC:
the base revision up to its power grid stage (2.1 min) and the speed grade
from synthesis to global route (18.5 min). The clone was then moved to
commit d0ba069, which changes no stage input, and ran ``make signoff-900
SIGNOFF_FLAGS=--record`` from 20:43 UTC, after the class-7 stage of the
800 MHz run had ended, so that no two detailed routes shared the machine.

The trial route took 1,894 s (beside the sign-off of the ECO revision) and
gave the same slack and markers as both earlier release runs of the speed
grade: setup +53.9 ps at SS, hold -3.4 ps at FF before repair, 2,394
markers. The first ECO stage was killed by the kernel for want of memory at
21:58 UTC, 6 min into the router's second optimization iteration (28.6 GB),
while a CI run and ``signoff run --release`` of the base revision ran
beside it. The make was started again at 22:00 UTC on the same build
folder, and it redid the
ECO stage from the saved trial route; no other stage ran again.

In the ECO stage ``repair_design`` inserted 3 buffers on 2 nets, the slew
pass split five nets (``net4596``, ``net4608``, ``net4594``, ``net4665`` and
``net4566``, 7 to 18 loads each), and the hold repair inserted 456 buffers.
The route of every net ended with 0 markers, and the stage's own scenes
read setup +51.8 ps and hold +11.4 ps at SS, hold +6.2 ps at FF, and shift
setup +870.2 ps at SS. The stage took 2,858 s and the final stage, GDS,
views and picture 7.1 min. The make ended by 23:10 UTC without error.

``signoff run signoff/torne_ats_900.toml -j 12 --record`` gave SIGNOFF PASS
with 29 checks passed, among them lock (3 of 3), frozen (8 of 8 against the
base revision's power grid stage of the same clone), goals (5 of 5, with
the die of 33,548 um2), electrical (13 of 13) and equiv (6 of 6), and
antenna, rebuilt, levels, faults and record not applicable. The project's
own checks passed in the same make: the four-state check and its
counter-test, the floorplan and scan target check on the final database
with the drop-in items (29 of 29; 0 of 17 macros moved and 77,473 supply
shapes equal), the clock report (register skew 38.6 ps at SS and 31.1 ps at
FF, against 55.6 ps) and the scan shift through all 16 chains (17 of 17).

.. table:: Speed grade, release 1.1 run against the run of 49ca5c9

   =============================== ================== ==================
   Figure                          49ca5c9            d0ba069 (1.1)
   =============================== ================== ==================
   verdict                         PASS               PASS
   setup, func SS                  +49.8 ps           +47.0 ps
   setup, shift SS                 +869.7 ps          +870.2 ps
   hold, SS / TT / FF              +13.9 / +12.3 /    +16.5 / +12.2 /
                                   +6.4 ps            +6.2 ps
   port skew, worst                21.6 ps            21.4 ps
   skew over the tree, SS          41.9 ps            41.6 ps
   clock slew, TT                  43.4 ps            44.9 ps
   static drop, worse rail         2.37%              2.37%
   power, workload at TT           125.8 mW           125.8 mW
   placed cells                    55,311             55,316
   SLVT share                      17.3%              17.3%
   utilization                     58.3%              58.3%
   wire                            412,514 um         412,570 um
   vias                            627,335            627,778
   =============================== ================== ==================

``signoff run signoff/torne_ats_900.toml --release`` on the same database,
in the same clone on commit dc747f5 (which holds this run's rows in
``runs/signoff.csv`` and changes no stage input), gave SIGNOFF PASS with 30
checks passed, record 21 of 21 among them. ``make measure-torne_ats_900``
then wrote the speed grade's views and measured them (integration notes,
section 12.8).

Slack, drop and power figures that touch the SRAMs rest on their
typical-only views and are estimates. ``make loop-routed`` on the final
database gave the shaper loop 184.8 ps of setup slack at SS (record Shaper
loop restructuring).

Repeatability
=============

Stages up to the clock tree repeat byte for byte from run to run, and the
global route repeats its reported slack. The detailed routes do not always
repeat. The base revision's trial route left 2,434 markers in the second
run of the 800 MHz revisions, against 2,312 in release 1.0, and a few ps of
hold after the route are run-to-run spread.

Continuous integration
======================

CI (``.ci/run``, which runs ``make ci``) passed on commit 44388f8 in 823 s
(13 min 43 s) on this machine, with an empty ``HOME``. The commits after it
in this release change documentation, records and ``runs/signoff.csv``
only.

What was not checked
====================

- The class-7 stage's routed repair branch has never run: its check found
  no hold miss in either release 1.1 run of the ECO revision, and its repair
  was run up to the route on a copy of the release 1.0 ECO database.
- The speed grade's release 1.1 run redid its ECO stage once, after the
  kernel killed the first try for want of memory; the make was not started
  again from an empty build folder.
- The release run of the 800 MHz revisions was signed off in a second make
  on the same databases, after the pending row was removed; the make from
  an empty build folder itself ended with SIGNOFF FAIL on that row alone.
- The shift constraints clock every register only if its scan cell's name
  starts with SDF. A scan cell of another name would keep its SE pin free,
  which is pessimistic. The written hand-off shift SDC holds one case line
  per scan flop (about 1 MB).
- The hand-off views read back in plain OpenSTA give hold at SS 4.2 to
  4.6 ps above the sign-off in both 800 MHz revisions, and the speed
  grade's views of commit 49ca5c9 gave 3.6 ps more setup on the
  ``rel1_valid`` path and 3.3 ps less hold at SS than its sign-off. The
  sessions choose the reference register of the port delays each for
  itself; the differences were not traced further (integration notes,
  sections 10.5 and 12.7).
- The setup slack of ``rel1_valid`` in the base revision fell from
  +231.0 ps (``rel3_valid``) in release 1.0 to +151.0 ps; the path runs
  from the core reset synchronizer through an INVx1 with 129.7 ps of slew.
  Its cause was not traced (integration notes, section 5.1).
- The speed grade's three trial routes gave the same slack and the same
  2,394 markers. Their final routes are not a repeat test, because the ECO
  stage changed between the runs.
