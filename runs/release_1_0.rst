.. ============================================================================
.. release_1_0.rst
.. Release 1.0: both revisions from an empty build folder
.. ============================================================================

==========================================================
Release 1.0: both revisions from an empty build folder
==========================================================

Release 1.0 is commit 8e49630. A fresh clone of that commit, with ``build``
a link to an empty folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``
once, from 14:06 to 18:24 UTC (4 h 18 min). The make built both revisions from the RTL to
GDS, ran ``signoff run`` on each with ``--record``, and ran the project's
own checks on each final database. Both verdicts were SIGNOFF PASS. The
record file that the run wrote is committed as ``runs/signoff.csv``.

Nothing was copied into the clone's build folder, and no stage was run
apart from that make. For the base revision's sign-off the clone had no
locked limits beside it, so the lock check reported "not applicable"; they
were linked beside it before the ECO revision's sign-off started, and the
release checks below compared both revisions with them.

Trial route
===========

Commit 8e49630 changed the route stage. The ECO stage removes every signal
and clock wire and routes the whole block again from the global route
(record Incremental route of the ECO stage), so the route stage's wires
serve only the extraction that the ECO stage's hold repair reads. The
route stage now stops the router after iterations 0 and 1
(``-droute_end_iter 1``) on 14 threads, and the ECO stage routes the block
whether or not a cell changed. The comment in ``flow/route.tcl`` of commit
8e49630 says that the router stops after its first iteration; the log
shows iterations 0 and 1, and the comment was corrected after the release.

.. table:: Route stage, fourth pass and release

   ============================== ===================== =====================
   Figure                         Fourth pass (full)    Release (trial)
   ============================== ===================== =====================
   threads                        8                     14
   router iterations              7                     2
   markers at the end             0                     2,312
   time of the stage              3 h 23 min (route)    39 min
   peak memory of the router      23.6 GB               26.2 GB
   setup, func SS, on its SPEF    +136.0 ps             +134.1 ps
   hold, worse of SS and FF       -5.6 ps               -4.6 ps
   ============================== ===================== =====================

On the trial route's SPEF the ECO stage found 258 hold endpoints below its
8 ps margin, against 264 on the fourth pass's full route, and it inserted
295 hold buffers (353 cells added or resized), against 358 buffers. After
the route of every net from the global route its own figures were func SS
setup +136.2 ps and hold +12.8 ps, func FF hold +4.2 ps and shift FF hold
+4.3 ps; the fourth pass's ECO stage ended at +4.1 ps func FF hold.

Stage times
===========

Every stage before the route read the same inputs as the fourth pass, and
its report gave the same slack (global route +70.7 ps setup at func SS and
+8.0 ps hold after repair, as in the fourth pass).

.. table:: Stage times of the release run

   ============================================= =============== =========
   Stage                                         Threads         Time
   ============================================= =============== =========
   synthesis to global route (10 stages)         8               34.5 min
   trial route and extraction                    14              39.4 min
   ECO stage (repair, route of every net)        14              67.5 min
   final stage, GDS, views, picture              8 and 4         10.0 min
   base sign-off and project checks              12              about 35 min
   class-7 ECO stage                             12              90 min
   ECO revision's final stage and GDS            8               7.6 min
   ECO revision's sign-off and project checks    12              about 19 min
   ============================================= =============== =========

The ECO stage's route took 58 min over 7 iterations (18,012 markers after
the first, 0 after the last) with a peak of 28.5 GB, and found no antenna
violation. The base revision's sign-off ran beside the class-7 ECO stage,
which ``make -j2`` started as soon as the base revision's ECO database was
written.

Base revision
=============

``signoff run signoff/torne_ats.toml -j 12 --record`` gave SIGNOFF PASS
with 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults
and record not applicable. The project's four-state check and its
counter-test, the floorplan and scan target check on the placed and final
databases, the clock report and the scan shift through all 16 chains of
the final netlist (17 of 17 checks) passed in the same make.

.. table:: Base revision, fourth-pass sign-off and release

   =============================== ================== ==================
   Figure                          950c7d6+           8e49630 (release)
   =============================== ================== ==================
   setup, func SS                  +133.8 ps          +136.2 ps
   setup, shift SS                 +68.0 ps           +69.4 ps
   hold, SS / TT / FF              +13.1 / +13.9 /    +16.8 / +13.7 /
                                   +4.1 ps            +4.2 ps
   port skew, SS                   22.6 ps            22.4 ps
   skew over the tree              39.7 ps            40.4 ps
   clock slew, TT                  33.4 ps            33.5 ps
   static drop, worse rail         2.20%              2.20% (15.4 mV)
   power, workload at TT           118.4 mW           118.4 mW
   placed cells                    55,331             55,326
   utilization                     58.4%              58.4%
   wire                            413,224 um         413,172 um
   vias                            627,875            627,892
   =============================== ================== ==================

Slack, drop and power figures that touch the SRAMs rest on their
typical-only views and are estimates.

ECO revision
============

``make eco-tc7`` ran on the release's base ECO database. It added 108
cells, removed 8, resized and moved none, and gave 236 nets new pins, as on
the fourth pass (record Class-7 override ECO on the signed-off base). Its
route from the global route took 1 h 18 min on 12 threads beside the base
revision's sign-off, with a peak of 26.7 GB, and ended with no marker and
no antenna violation.

.. table:: Class-7 ECO route markers by iteration, release run

   ========= ====== ===== ===== === === === ===
   Iteration 0      1     2     3   4   5   6
   ========= ====== ===== ===== === === === ===
   Markers   18,257 2,515 1,769 47  5   5   0
   ========= ====== ===== ===== === === === ===

``signoff run signoff/torne_ats_eco.toml -j 12 --record`` gave SIGNOFF
PASS with 29 checks passed, among them lock (1 of 1), frozen (11 of 11
against the base revision's ECO database), goals (7 of 7: 108 cells added
or resized, at most 200, and none moved, at most 500) and equiv (6 of 6),
and antenna, rebuilt, levels, faults and record not applicable. The
floorplan and scan target check and the scan shift through all 16 chains
of the ECO revision's final netlist (17 of 17 checks) passed in the same
make.

.. table:: Main figures of both revisions, release run

   ============================ ==================== ==================== ====================
   Figure                       Limit                Base                 ECO revision
   ============================ ==================== ==================== ====================
   setup, func SS / shift SS    >= 0                 +136.2 / +69.4 ps    +134.3 / +68.0 ps
   hold, SS / TT / FF           >= 0                 +16.8 / +13.7 / +4.2 +18.1 / +13.5 / +4.4
   clock slew at TT             <= 60 ps             33.5 ps              32.7 ps
   port skew at SS              5% of the period     22.4 ps              22.8 ps
   static drop, worse rail      <= 3%                2.20%                2.20%
   power, workload at TT        -                    118.4 mW             118.4 mW
   placed cells                 -                    55,326               55,426
   wire                         -                    413,172 um           415,019 um
   vias                         -                    627,892              630,534
   ============================ ==================== ==================== ====================

Drop and power are estimates, since they rest on the typical-only SRAM
views.

The tightest endpoint of each release selector, at func SS and FF, as
``scripts/selector_slack.py`` prints it from each sign-off run's folder
(base first, ECO revision second):

.. table:: Tightest selector slack, base and ECO revision, release run (ps)

   ===== ================= ================= ============== ==============
   Group setup SS          setup FF          hold SS        hold FF
   ===== ================= ================= ============== ==============
   0     514.9 / 510.8     808.7 / 804.5     36.6 / 36.1    11.9 / 11.5
   1     543.5 / 519.5     818.6 / 805.3     36.7 / 37.5    11.5 / 12.2
   2     544.2 / 514.8     823.4 / 798.7     29.4 / 31.4    10.1 / 10.8
   3     499.0 / 495.9     799.2 / 796.2     38.2 / 38.0    12.9 / 12.8
   ===== ================= ================= ============== ==============

In groups 1 and 2 the patched ``visit_order`` input is the tightest setup
endpoint of the ECO revision, as on the fourth pass:

::

   SS 1 setup 519.5  g_group[1]...u_selector.next_select[3]_reg/QN -> g_group[1]...u_selector.visit_order_reg/D
   SS 2 setup 514.8  g_group[2]...u_selector.next_select[2]_reg/QN -> g_group[2]...u_selector.visit_order_reg/D

The stage's own report on its new wires gives the four ``visit_order``
inputs 514.8 to 544.8 ps of setup at SS, against 550.9 to 577.5 ps in the
base revision, and 39.5 to 61.3 ps of hold at FF.

Release checks
==============

After the run, ``signoff run --release`` ran on each configuration in the
same clone, on the same final databases, with the locked limits beside it.
It gave SIGNOFF PASS for ``torne_ats`` with 29 checks passed (lock 2 of 2
and record 21 of 21 among them) and for ``torne_ats-eco`` with 30 checks
passed (lock 1 of 1 and record 22 of 22 among them), frozen being not
applicable to the base revision only. ``make handoff`` then wrote the views
of both revisions from the final databases in 4 min 25 s.

What was not checked
====================

- The trial route's SPEF was compared with a full route's only through the
  figures above, taken on different passes: the fourth pass's full route
  and this run's trial route were not extracted on the same database.
- The worst func FF hold of the base revision (+4.2 ps) and of the ECO
  revision (+4.4 ps) rests on the 8 ps margin of the ECO stage against the
  move of a full reroute. The class-7 stage repairs no hold of its own, so
  its full reroute moves hold without a repair after it.
- The run's stages before the route were not compared with the fourth
  pass's databases byte for byte, only by their reported slack.
