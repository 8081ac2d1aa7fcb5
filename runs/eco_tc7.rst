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
