.. ============================================================================
.. hold_repair_by_class.rst
.. Hold repair broken down by endpoint class
.. ============================================================================

=============================
Hold repair by endpoint class
=============================

The second pass (inputs of 8670efd) put 7,150 hold buffers in at the clock
tree stage and 460 more at global route, about 12% of its cells. Its
database after the tree (``5_1_tree.odb``, before any repair) was read again
with both modes at both corners and wires estimated from placement, and
every endpoint within the 5 ps repair margin was listed with
``report_checks -path_delay min -format summary -slack_max 5``. The endpoints
fall into five classes.

.. table:: Hold endpoints within the repair margin after the second pass's tree (count, median and worst slack in ps)

   ====================== ==================== =================== ====================
   Class                  func FF              func SS             shift FF
   ====================== ==================== =================== ====================
   Q to SI, same clock    3,613 (+0.7, -26.3)  699 (-2.5, -32.3)   406 (-0.2, -18.7)
   SRAM input pins        681 (-9.0, -41.5)    41 (+1.3, -8.2)     178 (-3.0, -32.0)
   port to register       121 (-36.2, -55.2)   120 (-54.7, -79.5)  38 (-48.6, -50.6)
   register to register   11 (0.0, -6.8)       -                   10 (-0.1, -6.8)
   scan input port to SI  8 (-33.5, -55.4)     10 (-44.2, -73.4)   6 (-35.8, -50.8)
   ====================== ==================== =================== ====================

Shift SS had 107 endpoints. Over all four scenes 4,436 endpoints were within
the margin, and func FF holds nearly all of them.

Causes
======

Two path reports at func FF show the two large classes.

* A scan hop from ring 6 slot 0 to slot 4 of the write buffer launches at
  219.6 ps and captures at 256.7 ps, because the two slots are clocked by
  different gates whose outputs differ by 27 ps at FF. Clock reconvergence
  pessimism gives back only the common part (18.2 ps), so the hop meets hold
  by 0.5 ps and is repaired to the 5 ps margin. The chains were stitched by
  location before the tree, so most hops crossed from one leaf to another.
* The SRAM clock pins hung on the nearest register leaf. The clock of ring
  5's memory arrived at 270.6 ps, 45 ps after the register driving its
  ``wd_in[19]``, against the SRAM's 50 ps hold time, and the leaf with the
  bucket memories carried 20 clock pins over the 60 ps slew limit.

Port-to-register paths have a minimum input delay of 0 at the mean register
arrival, and the ``time_west`` registers sit 40 ps after it at FF. That class
is a property of the port budgets and is repaired as before.

Fixes
=====

* Each SRAM clock pin now has its own clock buffer, hung two levels above the
  nearest register leaf once the branches are balanced
  (``flow/clock_tree.tcl``). The SRAMs then arrive 4 to 42 ps ahead of their
  registers at SS, and no register leaf carries an SRAM.
* A new stage after the tree (``flow/scan_order.tcl``) rebuilds the chains
  leaf by leaf. Whole leaves are cut into 15 vertical strips of equal flop
  count, and each chain runs from its latest leaf to its earliest in bands
  of 5 ps of FF arrival, alternating south to north and north to south.
  Buffers of the old chains that drive nothing are removed, and the new long
  nets are buffered by ``repair_design``. Chain lengths are 638 to 661 flops
  and 111 on ``ring_clk``.
* Every signal port has a buffer at its pin (``flow/place.tcl``), which adds
  delay to the port-to-register class.

The changes were first tried step by step on the second pass's placed
database and then run from the power grid on (build folder ``trial``, the
scripts of commit cd006b5).

.. table:: Hold endpoints within the margin at func FF, and buffers inserted

   ============================================ ========= ========= =========== ============ ===========
   Run                                          Q to SI   SRAM pins port to reg Total, all   Buffers at
                                                                                scenes       tree / grt
   ============================================ ========= ========= =========== ============ ===========
   second pass                                  3,613     681       121         4,436        7,150 / 460
   SRAM buffers only, second pass placement     -         -         -           -            -
   and chains banded flop by flop               2,377     2         121         2,513        -
   and chains rebuilt leaf by leaf              124       1         121         260          -
   third pass, commit cd006b5                   115       502       121         756          1,897 / 291
   third pass, SRAM buffers three levels up     -         -         -           488          1,020 / 276
   ============================================ ========= ========= =========== ============ ===========

With the SRAM buffers placed before balancing, the balancing delays went in
below them and the SRAMs arrived up to 167 ps ahead of their registers, which
is why the trial on the second pass's placement left only 2 SRAM endpoints.
Once the buffers hang on the balanced tree, the ring memories are only 4 to
12 ps ahead, and 502 SRAM input pins were within the margin. Three levels up
gives 22 to 66 ps at SS and 1,296 hold buffers in all, at a cost of 7 ps of
SS setup before repair (+71.5 ps against +78.2 ps at global route). The third pass was routed with two levels, as
committed, and three levels are left for the next pass.

The total of 2,188 hold buffers of the third pass (1,897 at the tree and 291
at global route) is 29% of the second pass's 7,610 and above the 2,000 aimed
at. What limits it is the SRAM input class at two levels and the port inputs,
whose 0 ps minimum input delay at the mean register arrival needs about
three buffers each.

What was not checked
====================

The classes were counted before repair, not by the repair itself, so the
buffers are not split by class. The timing of the SRAM read paths with the
offset is judged only by the sign-off run's setup check.
