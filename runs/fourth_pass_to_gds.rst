.. ============================================================================
.. fourth_pass_to_gds.rst
.. Fourth pass from the clock tree to sign-off
.. ============================================================================

==============================================
Fourth pass from the clock tree to sign-off
==============================================

The fourth pass reruns the third pass from the clock tree on, with the
changes of commit 660c706 to the tree stage and of commits b57bd2b to
423d14c to the ECO stage. Synthesis, floorplan, grid and placement are the
third pass's, unchanged by content, and make skipped them.

Clock tree
==========

The third pass left 5 clock pins at 60.8 ps of slew at TT, all on one
``ring_clk`` leaf. The tree builder clusters sinks only on large nets, so
the 111 sinks of ``ring_clk`` got an H-tree without clustering, and its
leaves took 10 to 23 registers. The leaf ``clknet_3_7_0_ring_clk`` held 23
registers over 28 x 9 um. The tree stage now cuts every ``ring_clk`` leaf
with more than 16 loads in two across its longer side and gives the far
half a buffer on the same parent. Two leaves were cut, 23 into 11 and 12 and
17 into 8 and 9. The ``clk`` leaves, clustered to 16 sinks and 25 um, are
left as built.

The SRAM clock buffers now hang three levels above the nearest register
leaf instead of two, as judged at global route in the third pass. The
SRAMs are clocked 22 to 66 ps ahead of their nearest leaf at SS (file
``sram_clock_offsets.txt`` of the tree stage), against 4 to 42 ps before.

.. table:: Worst slack by stage and scene (setup / hold, ps)

   ======================= =============== =============== =============== ===============
   Stage                   func SS         func FF         shift SS        shift FF
   ======================= =============== =============== =============== ===============
   tree, chains rebuilt    +105.7 / -57.1  +315.5 / -47.9  -121.1 / -52.0  +245.9 / -42.7
   tree, repaired          +107.1 / +15.6  +344.0 / +2.2   +11.9 / +19.6   +284.6 / +3.9
   global route            +70.7 / -2.4    +351.9 / -0.8   +1.2 / +3.2     +282.6 / +2.1
   global route, repaired  +70.7 / +8.4    +351.9 / +8.0   +1.2 / +14.0    +282.6 / +8.1
   detailed route          +136.0 / -5.6   +364.7 / -1.4   +66.4 / -1.5    +317.1 / +1.1
   ======================= =============== =============== =============== ===============

.. table:: Hold repair against the third pass

   ============================== ============ ============
   Figure                         Third pass   Fourth pass
   ============================== ============ ============
   endpoints before tree repair   756          487
   hold buffers at the tree       1,897        1,018
   endpoints at global route      272          246
   hold buffers at global route   291          276
   ============================== ============ ============

Global route had no overflow, with 21.1% of the resources in use.

Detailed route
==============

Detailed routing ended with no violation and no antenna violation after 8
iterations in 3 h 23 min on eight threads, with a peak of 23.6 GB, beside
other runs for most of that time. The routed design has 412,974 um of wire
and 626,661 vias.

.. table:: Detailed route violations by iteration

   ========= ====== ===== ===== === === === === ===
   Iteration 0      1     2     3   4   5   6   7
   ========= ====== ===== ===== === === === === ===
   Markers   18,020 2,352 1,648 51  9   8   8   0
   ========= ====== ===== ===== === === === === ===

On the routed SPEF the block missed hold on 14 endpoints, by 5.6 ps at func
SS, 1.4 ps at func FF and 1.5 ps at shift SS, against 26 endpoints and
11.3 ps in the third pass.

ECO stage
=========

The ECO stage read the routed SPEF and repaired hold to a 3 ps margin with
20 buffers on the 14 endpoints. ``flow/pin_touches.py`` listed 450 nets of
the routed database whose wires touch a pin away from its access point
(record Incremental route of the ECO stage), so 490 nets lost their wires.
Pin access found an access point on every pin, and the first iteration of
the incremental route ran through the whole die on 14 threads in 34 min
without a stop, ending with 5,583 markers. The later iterations were still
running when this record was written.

Sign-off
========

The whole sign-off run of this pass had not started when this record was
written.
