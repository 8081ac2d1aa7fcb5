.. ============================================================================
.. eco_tc7.rst
.. Class-7 override ECO on the signed-off base
.. ============================================================================

==============================================
Class-7 override ECO on the signed-off base
==============================================

The class-7 override (ECO plan, Torne-ATS class-7 override ECO) was applied by
``make eco-tc7`` to the base revision's ECO database, the database from
which the signed-off base revision was finished (record Fourth pass from the
clock tree to sign-off). The stage read that database and its SPEF, found
the changed registers by simulating the base and the patched netlists,
copied their fan-in cones into the database, swept the dead gates, placed
the new cells with every old cell locked, and routed.

Patch
=====

Only the D inputs of the four ``visit_order`` registers changed their
next-state function. Each cone took 27 new cells, and the old order gates
of each selector (an ``XNOR2`` and an ``AND2``) drove nothing afterwards and
were removed. The counts below are the stage's own, from its comparison of
the cells before and after (``eco_tc7_figures.txt`` of the stage's reports).

.. table:: Cells and nets of the patch

   ===================== ===== ======
   Figure                Count Limit
   ===================== ===== ======
   cells added           108
   cells resized         0
   added and resized     108   200
   cells removed         8
   cells moved           0     500
   nets with new pins    236
   ===================== ===== ======

Legalization moved the new cells by 2.6 um at most from the centre of their
neighbours, and no old cell moved. The 236 nets were routed globally again,
and then the wires of all 55,802 routed nets were removed, so that the
detailed route started from the global route alone (record Incremental
route of the ECO stage).

Route
=====

The detailed route took 2 h 07 min on 12 threads, beside the base
revision's sign-off run and a CI run at low priority, with a peak of 26.8 GB.
It ended with no marker and no antenna violation. The block then had
415,046 um of wire and 630,664 vias, against 413,224 um and 627,875 vias in
the base revision.

.. table:: ECO route markers by iteration

   ========= ====== ===== ===== === === === ===
   Iteration 0      1     2     3   4   5   6
   ========= ====== ===== ===== === === === ===
   Markers   17,980 2,573 1,867 54  2   2   0
   ========= ====== ===== ===== === === === ===

Slack of the changed registers
==============================

The stage reports the slack at the D input of each ``visit_order`` register
on the extracted wires of the base (``base``) and of the patched block
(``eco``), in OpenROAD, at func SS and FF. The report lines are listed
below (ps).

::

   base  g_group[0]...visit_order_reg/D  ss setup 576.4 hold  90.8  ff setup 842.5 hold 35.8
   base  g_group[1]...visit_order_reg/D  ss setup 549.0 hold 108.8  ff setup 826.1 hold 43.5
   base  g_group[2]...visit_order_reg/D  ss setup 556.0 hold 130.6  ff setup 837.4 hold 56.6
   base  g_group[3]...visit_order_reg/D  ss setup 561.0 hold 100.1  ff setup 831.0 hold 40.5
   eco   g_group[0]...visit_order_reg/D  ss setup 553.1 hold  98.4  ff setup 829.4 hold 40.5
   eco   g_group[1]...visit_order_reg/D  ss setup 525.2 hold 116.0  ff setup 810.4 hold 47.0
   eco   g_group[2]...visit_order_reg/D  ss setup 532.5 hold 138.0  ff setup 818.2 hold 61.6
   eco   g_group[3]...visit_order_reg/D  ss setup 541.1 hold 108.1  ff setup 825.2 hold 44.8

The new cones cost 20 to 24 ps of setup at SS and 6 to 19 ps at FF, and more
than 520 ps remain at SS. Hold grew by 3.5 to 8.0 ps.

.. table:: Worst slack of the whole block by scene (setup / hold, ps)

   ================== =============== =============== =============== ===============
   Wires              func SS         func FF         shift SS        shift FF
   ================== =============== =============== =============== ===============
   base, final        +133.8 / +8.3   +364.3 / +4.1   +65.9 / +13.4   +317.7 / +7.4
   ECO, final         +137.4 / +7.7   +363.9 / +3.8   +67.6 / +12.2   +318.1 / +7.1
   ================== =============== =============== =============== ===============

The second full route moved the worst func FF hold of the whole block from
+4.1 to +3.8 ps. The stage repairs no timing of its own, so that margin comes
from the base revision's ECO stage.

Sign-off
========

``make signoff-eco SIGNOFF_FLAGS=--record`` on commit 34f66d0 ran the
command on ``torne_ats-eco`` and gave SIGNOFF PASS, with 29 checks passed
and antenna, rebuilt, levels, faults and record not applicable. The frozen
check passed 11 of 11 items against the base revision's ECO database, and
the goals passed 7 of 7, among them 108 cells added or resized (at most 200)
and none moved (at most 500). The equivalence of the final netlist to the
patched RTL's synthesis passed 6 of 6 items.

.. table:: Main figures of the ECO revision against the base revision

   ============================ ==================== ==================== ====================
   Figure                       Limit                Base                 ECO revision
   ============================ ==================== ==================== ====================
   setup, func SS / shift SS    >= 0                 +133.8 / +68.0 ps    +137.4 / +64.8 ps
   hold, SS / TT / FF           >= 0                 +13.1 / +13.9 / +4.1 +6.9 / +13.9 / +3.8
   clock slew at TT             <= 60 ps             33.4 ps              33.2 ps
   port skew at SS              5% of the period     22.6 ps              22.3 ps
   static drop, worse rail      <= 3%                2.20%                2.20%
   power, workload at TT        -                    118.4 mW             118.4 mW
   placed cells                 -                    55,331               55,431
   ============================ ==================== ==================== ====================

Drop and power are estimates, since they rest on the typical-only SRAM views.

The tightest endpoint of each release selector in both runs, at func SS and
FF, is listed below, as ``scripts/selector_slack.py`` prints it from the
endpoint slacks of each run (base line first, ECO line second, ps).

::

   SS 0 setup 513.7  time_west[10]_reg/QN -> g_group[0]...u_selector.visit_stale[0]_reg/D
   SS 0 setup 515.7  time_west[10]_reg/QN -> g_group[0]...u_selector.visit_stale[0]_reg/D
   SS 1 setup 542.1  time_west[19]_reg/QN -> g_group[1]...u_selector.visit_stale[0]_reg/D
   SS 1 setup 525.2  g_group[1]...u_selector.next_select[3]_reg/QN -> g_group[1]...u_selector.visit_order_reg/D
   SS 2 setup 544.3  g_group[2]...u_selector.next_select[2]_reg/QN -> g_group[2]...u_selector.visit_stale[0]_reg/D
   SS 2 setup 532.5  g_group[2]...u_selector.next_select[2]_reg/QN -> g_group[2]...u_selector.visit_order_reg/D
   SS 3 setup 495.9  time_west[10]_reg/QN -> g_group[3]...u_selector.visit_stale[0]_reg/D
   SS 3 setup 499.1  time_west[10]_reg/QN -> g_group[3]...u_selector.visit_stale[0]_reg/D
   FF 0 hold   12.2  g_group[0].u_release_group.release_event_valid_reg/QN -> g_group[0]...u_selector.visit_eligible[0]_reg/SI
   FF 0 hold   12.1  g_group[0].u_release_group.release_event_valid_reg/QN -> g_group[0]...u_selector.visit_eligible[0]_reg/SI
   FF 1 hold   11.5  g_group[1]...g_queue[1].valid_reg/QN -> g_group[1]...u_selector.visit_stale[0]_reg/SI
   FF 1 hold   11.2  g_group[1]...g_queue[1].valid_reg/QN -> g_group[1]...u_selector.visit_stale[0]_reg/SI
   FF 2 hold    9.7  g_group[2]...g_queue[0].read_pointer[2]_reg/QN -> g_group[2]...u_selector.visit_stale[1]_reg/SI
   FF 2 hold   10.0  g_group[2]...u_selector.visit_port[0]_reg/QN -> g_group[2]...u_selector.select_port[0]_reg/D
   FF 3 hold   12.9  g_group[3]...u_selector.visit_order_reg/QN -> g_group[3]...u_selector.next_select[1]_reg/SI
   FF 3 hold   12.8  g_group[3]...u_selector.visit_order_reg/QN -> g_group[3]...u_selector.next_select[1]_reg/SI

.. table:: Tightest selector slack, base and ECO revision (ps)

   ===== ================= ================= ============== ==============
   Group setup SS          setup FF          hold SS        hold FF
   ===== ================= ================= ============== ==============
   0     513.7 / 515.7     805.1 / 805.6     37.0 / 36.8    12.2 / 12.1
   1     542.1 / 525.2     818.6 / 810.4     36.6 / 36.5    11.5 / 11.2
   2     544.3 / 532.5     822.3 / 818.2     28.8 / 32.6    9.7 / 10.0
   3     495.9 / 499.1     794.8 / 796.1     38.2 / 38.0    12.9 / 12.8
   ===== ================= ================= ============== ==============

In groups 1 and 2 the patched ``visit_order`` input became the selector's
tightest setup endpoint, 17 and 12 ps below the base revision's tightest. In
groups 0 and 3 the tightest endpoint stayed the same and moved by 2 to 3 ps
with the new wires. Every selector keeps more than 490 ps at SS.

What was not checked
====================

The stage's own timing figures and the sign-off's differ by up to 5 ps at SS
hold, because each extracts the wires itself (base revision +8.3 ps in the
final stage against +13.1 ps in the sign-off). The worst hold of the ECO
revision at SS fell from +13.1 to +6.9 ps with the new route, on the same
path as in the base revision (``scan_in[5]`` into
``g_group[2].u_release_group.clamp_half[7]_reg``), which lies outside the
patch. A full detailed route can thus move hold by about 6 ps by itself, and
the ECO stage has no hold repair of its own to take that up.
