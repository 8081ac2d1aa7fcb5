.. ============================================================================
.. release_1_2.rst
.. Release 1.2: spare cells and the metal-only revisions
.. ============================================================================

=======================================================
Release 1.2: spare cells and the metal-only revisions
=======================================================

Release 1.2 adds spare cells to the base layout of both grades
(specification section 10.5) and the metal-only revisions
``torne_ats-metal`` and ``torne_ats_900-metal``, which give a
``max_residence`` of 0 a limit of 2^29 ns (specification sections 9.6 to
9.8). It also carries the fixes of the review of release 1.1 (design review,
section 9): the shift constraints find scan flops by their scan enable pin,
and the tree stage repairs setup to a 150 ps margin. All five
configurations are rebuilt from empty build folders. The 800 MHz
revisions run in one fresh clone and the speed grade in another, with the
locked limits beside each, and each clone is moved forward only across
commits that leave the inputs of its remaining stages as they were.

First run, commit 4b6c1c9
=========================

The first run built the base from synthesis to its final database in
1 h 47 min on commit 4b6c1c9. A trial sign-off of that database stopped in
every check that reads the final netlist::

   ERROR: Cannot add cell `\spare_grid_0_0_tielo_0' because a signal with
   the same name was already created

``flow/spares.tcl`` had named each tie net after its TIELO cell, and the
written netlist declared the name twice. The parasitics check also counted
the 113 tie nets as unextracted for the same reason. Commit 225fa75 names
the nets ``spare_CLUSTER_low_N``, which changes the input of the scan stage,
so both grades were built again from that stage on, and the speed grade's
route of the first run was stopped. A copy of the first database with the
nets renamed passed structure, equiv, crossings and gatesim, and the second
build gave the same global route figures as the first (func SS +116.4 ps,
hold +6.6 ps).

Base revision
=============

The base was built on commit 225fa75 (the clone was moved to af4c300
before the ECO stage, across commits that changed only the ECO scripts,
documents and make rules of the later stages). The stage times and the
sign-off figures are listed below.

.. table:: Stage times of the base revision, second run

   ========================================= ======== ==========
   Stage                                     Threads  Time
   ========================================= ======== ==========
   scan stage (spares and chains)            8        9 s
   placement to global route (5 stages)      8        17.4 min
   trial route                               14       30.5 min
   ECO stage (repair, route of every net)    14       56.3 min
   final stage, GDS, picture, views          8        about 7 min
   ========================================= ======== ==========

``make signoff-base SIGNOFF_FLAGS=--record`` on commit 09ffb82 gave
SIGNOFF PASS with 28 checks passed and renewed the base rows of
``runs/signoff.csv``. Its own checks stopped at the floorplan check of the
final database, whose spare share counted the fill cells (0.28% of 454,960
cells). Commit 8b1642a counts standard cells only, and on the same database
the check then passed 29 of 29 (2.28% of 55,021 cells, utilization 58.6%
with the spares and 58.2% without), the four-state check and its
counter-test passed, the clock report gave the figures below, and the shift
simulation passed 17 of 17 checks through all 16 chains.

.. table:: Base revision, release 1.1 and release 1.2

   ================================== =============== ===============
   Figure                             Release 1.1     Release 1.2
   ================================== =============== ===============
   Setup, func SS                     +128.8 ps       +168.1 ps
   Setup, shift SS                    +1,018.3 ps     +1,001.2 ps
   Hold at SS, TT, FF                 +4.9, +11.0,    +11.1, +14.0,
                                      +7.1 ps         +5.6 ps
   ``rel1_valid`` setup at SS         +151.0 ps       +168.2 ps
   Port skew, clk, SS                 22.6 ps         30.7 ps
   Clock pin slew at TT (limit 60)    32.9 ps         57.8 ps
   Register skew, clock report, SS    34.4 ps         59.9 ps
   IR drop, worse rail (estimate)     2.20%           2.21%
   Power, workload at TT (estimate)   118.4 mW        117.7 mW
   Cell area                          8,732.2 um2     8,809.5 um2
   Wire length                        413,306 um      415,750 um
   ================================== =============== ===============

The clock pin slew and the register skew rose against release 1.1 and stand
near their limits; the worst slew is on a ring clock pin of the ring node.
Their cause was not traced in this run.

Metal-only revision at 800 MHz
==============================

``make eco-metal`` ran on the base's final database in 42.6 min, 31 min of
which is the comparison of the two syntheses. The comparison proved 11,867
of 11,870 state points equal and found exactly the three registers that the
ECO plan names. The stage used 15 spares (AND2 2, AND3 5, INV 1, NAND2 1,
NOR2 3, XNOR2 1, XOR2 2) from the clusters ``grid_1_0`` to ``grid_1_3`` and
``param_b``, and reconnected 40 nets. No cell was added, removed, resized or
moved. The route of the 40 nets took 1 min 45 s at a peak of 4.4 GB and left
no marker.

.. table:: Changed registers of torne_ats-metal

   ================================ ========== =========
   Register                         SS setup   FF hold
   ================================ ========== =========
   ``u_param.limit_rows[29]_reg/D`` +302.9 ps  +75.3 ps
   ``u_param.limit_rows[30]_reg/D`` +282.1 ps  +47.5 ps
   ``u_param.limit_rows[31]_reg/D`` +274.3 ps  +60.3 ps
   ================================ ========== =========

The shaper loop keeps +273.0 ps at SS on the metal revision, the base's
figure to the tenth of a ps (record Shaper loop restructuring).

The first sign-off of the revision ran beside the speed grade's ECO stage
with 12 jobs and was stopped at 05:56 UTC, with 335 MB of memory left, so
that the route was not killed. Run again with 4 jobs on commit 09ffb82, it
passed lock, size, structure, placement, design, equiv, crossings and grid,
and failed two checks::

   FAIL  frozen  16 of 17 items passed
     fail layer/M1: 33 changes: _36977_ (VIA12 new at 67.149 82.773),
     config_param_read_data[44] (VIA12 new at 67.725 66.771), ...
   FAIL  lvs     6 of 7 items passed
     fail shorts: 3 shorts: net3429 to net3434 to net3435 to net3437,
     _36976_ to _36977_ to _37487_ to metal_residence_0,
     config_param_read_data[45] to config_param_read_data[46] to
     config_param_read_data[47] to metal_residence_1

Each shorted group is the set of inputs of spare gates that were tied by
one tie net, and the router's own check had found no marker. The likely
cause, not yet confirmed, is the route's trim, which removes a lost pin's
wiring only where it is a dead end, so that old tie wiring can still reach
pins that left the tie net. Every new
connection to a cell pin needs a V1 via, whose enclosure lies on M1, and
the frozen check counts each such via as a change of M1. The revision is
not signed off.

The metal route was changed after this run (commit 69d2d2b). On a copy of
the revision's patched DEF the trim found two faults. Overlapping M2 stubs
over pins that left a tie net counted as each other's branch and were kept,
and the tie nets, which only lost pins, were absent from the route session,
so the router drew new wiring over their kept M2. With both fixed, the
router reports one short on that DEF::

   violation type: Short
     srcs: net:metal_residence_0 net:spare_grid_1_2_low_2
     bbox = (65.4790, 82.6560) - (65.5430, 82.6740) on Layer M2

The M2 run of that tie net is its only link between two clusters of its
pins, and it passes over the output pin of the inverter that the plan took
for ``metal_residence_0``. Commit fd98a72 therefore routes a net that only
lost pins again from its pins, on M2 to M4, and stops if such a net had
wiring on V4 or above. On the same patched DEF the route then gave 23 nets
routed from their pins and 17 branched, with no router marker, in about
5 min. The revision written from it in a scratch copy (its final stage
and GDS as ``make eco-metal`` writes them, and sign-off with ``--only``)
gave the results below::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  frozen       16 of 17 items passed
     fail layer/M1: 32 changes: _36976_ (VIA12 new at 69.309 82.773), ...
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed

The layer comparison against the base gave M1 43 polygons (0.0081 um2),
V1 165, M2 409 (3.11 um2), V2 726, M3 459, V3 230 and M4 116, with V4 and
above equal. The frozen item on M1 is now the revision's only known miss.
Each new connection to a cell pin takes a V1 via whose M1 enclosure reaches
a little past the pin, so a metal-only change through cell pins changes M1
by construction. It stands in ``signoff/pending`` after this first
attempt. The full sign-off of the rebuilt revision (``make eco-metal`` and
``make signoff-metal`` on one commit) has not run.

The layer comparison of the revision of this run against the base
(``scripts/mask_diff.py``) found M1 changed in 16 polygons (0.0031 um2),
V1 in 53, M2 in 297 (2.62 um2), and V2, M3, V3 and M4, with V4 and above
equal to the base. So the new V1 vias on cell pins change the M1 mask
itself slightly, where their enclosures reach past the pin shapes, as well
as the frozen check's count of wiring on M1.

Speed grade
===========

The speed grade was built on commit 225fa75 to its global route and moved
to af4c300 before its trial route, across commits that changed no input of
its remaining stages. Its global route gave func SS +111.4 ps, against
+4.8 ps in release 1.1, with the tree stage's setup margin. The trial route
took 30.3 min and the ECO stage 64.0 min. Two sign-offs beside other runs
were stopped for want of memory. ``signoff run signoff/torne_ats_900.toml
-j 6 --record`` on commit 196d703 then gave SIGNOFF PASS with 29 checks
passed, and renewed the speed grade's rows of ``runs/signoff.csv``.

.. table:: Speed grade, release 1.1 and release 1.2

   ================================== =============== ===============
   Figure                             Release 1.1     Release 1.2
   ================================== =============== ===============
   Setup, func SS                     +47.0 ps        +146.0 ps
   Setup, shift SS                    -               +867.1 ps
   Hold at SS, TT, FF                 +16.5, +12.2,   +8.6, +12.5,
                                      +6.2 ps         +4.0 ps
   Port skew, clk, SS                 -               24.2 ps
   Clock pin slew at TT (limit 60)    -               34.4 ps
   IR drop, worse rail (estimate)     2.37%           2.37%
   Power, workload at TT (estimate)   125.8 mW        126.5 mW
   Cell area                          8,707.1 um2     8,883.5 um2
   Wire length                        412,570 um      416,407 um
   ================================== =============== ===============

The project's own checks passed on the speed grade's final database: the
four-state check and its counter-test, the floorplan and scan check, the
clock report and the shift simulation (17 of 17 through all 16 chains).
The tree stage's margin moved the speed grade's worst setup by about
100 ps, for 176 um2 more cells and 0.6 mW. Hold at FF is 2.2 ps lower, on
a ring memory's enable input.

Metal-only revision of the speed grade
======================================

``make eco-metal-900`` ran on the speed grade's final database on commit
1477561, with the route of fd98a72. A first run of the stage on commit
196d703 kept the synthesis comparison (11,867 of 11,870 points equal, the
same three registers) and was stopped before its route, so that the stage
ran again with the new route and took the kept comparison. The plan used 14
spares (AND2 2, AND3 5, NAND2 1, NOR2 3, XNOR2 1, XOR2 2), with no inverter
because the reset net found carries the other polarity, and reconnected 39
nets, eight of them tie nets. No cell was added, removed, resized or moved,
and the route of the 39 nets left no marker.

.. table:: Changed registers of torne_ats_900-metal

   ================================ ========== =========
   Register                         SS setup   FF hold
   ================================ ========== =========
   ``u_param.limit_rows[29]_reg/D`` +173.1 ps  +65.8 ps
   ``u_param.limit_rows[30]_reg/D`` +150.8 ps  +50.1 ps
   ``u_param.limit_rows[31]_reg/D`` +138.6 ps  +61.8 ps
   ================================ ========== =========

The layer comparison against the speed grade gave M1 49 polygons
(0.0092 um2), V1 149, M2 451, V2 802, M3 505, V3 249 and M4 125, with V4 and
above equal, the same pattern as at 800 MHz.

A first sign-off failed at once in every check that reads the design,
because ``build/metal_900/design.json`` had not been written (commit fa5be65
makes ``signoff-900-metal`` build it). The second, with 12 jobs beside a CI
run, was stopped at 07:43 UTC by the memory guard that stopped sign-off
runs when less than 1.5 GB was left, and the CI run with it. A guard of
this kind protected the routes of this run, and it stopped five runs in
all. A third sign-off with ``--only`` on commit 41ec37f gave::

   PASS  equiv        6 of 6 items passed
   FAIL  frozen       16 of 17 items passed
     fail layer/M1: 32 changes: _36977_ (VIA12 new at 69.579 82.503), ...
   PASS  lvs          7 of 7 items passed

The same run passed slack 36 of 36 (func SS +138.6 ps, hold +4.0 ps at
FF) and five of the nine goals: cells added, removed, resized and moved
all 0 and at most 39 rerouted nets. The other four goals failed only
because their figures come from checks that ``--only`` left out (bench and
outline). The frozen item on M1 stands in ``signoff/pending`` for this
revision too. The full sign-off of the revision has not run.

What was not run
================

The class-7 revision was not rebuilt on the 1.2 base, and its stage's hold
repair branch (design review, H3) has not run. The metal-only revisions
are not signed off: the 800 MHz one was checked only in a scratch copy with
``--only``, and ``make eco-metal`` has not run again with the new route.
Their project checks (four-state check on the patched RTL, floorplan and
scan check, clock report, shift) have not run on their final databases. No
release 1.2 run has used ``--release``, ``make handoff`` has not been run
on the 1.2 databases, and ``make measure-<revision>`` has not been run.
The base's clock pin slew (57.8 ps against 60 ps) and register skew
(59.9 ps against 62.5 ps) rose against release 1.1, and their cause was not
traced.

Release 1.2 was then rebuilt in full with the scrub's clamp age mended. The
record Release 1.2 rebuilt with the scrub clamp age mended gives those runs,
which supersede the figures above.
