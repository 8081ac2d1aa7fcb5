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
11.3 ps in the third pass. The DRC deck ran, as in every run of the command, on a sample of
the die's windows (74 of 368 here).

ECO stage
=========

The ECO stage read the routed SPEF and repaired hold to a 3 ps margin with
20 buffers on the 14 endpoints. ``flow/pin_touches.py`` listed 450 nets of
the routed database whose wires touch a pin away from its access point
(record Incremental route of the ECO stage), so 490 nets lost their wires.
Pin access found an access point on every pin. The incremental route ran
on 14 threads with a peak of 28.5 GB.

.. table:: ECO route markers by iteration

   ========= ===== === ====================
   Iteration 0     1   2
   ========= ===== === ====================
   Markers   5,583 980 stopped at 50%
   ========= ===== === ====================

The first iteration ran through the whole die without a stop in 32 min, so
the listed nets cleared the pins of that iteration's windows. The third
iteration, whose windows are offset from the first, stopped with

::

   [ERROR DRT-1231] Pin g_group\[3\].u_release_group.g_port\[2\].g_queue\[0\].eligibility\[22\]_reg/SI does not have access point

The stage's second line of defence did not act. The error that the router
returns to the script holds only the message number, not the pin, so the
script could not name the net to clear, and the stage failed as it must.
Three changes follow from this. The listing must take the windows of every
iteration (7 gcells at offsets 0, -2 and -5) and every pin with shapes on
two layers, not only the first iteration and pins with M2. The retry must
read the pin from the stage's log. And the base revision's hold should be
closed before detailed routing, so that its ECO stage has nothing to route:
the misses left are at most 1.9 ps (below).

ECO stage routed from the global route
======================================

Commit 4fad1e3 changed the ECO stage in two ways. Every signal and clock wire
is removed after the incremental global route, so that the router starts
from guides alone, as the route stage does. And hold is repaired to an 8 ps
margin on the routed SPEF, the margin of the global-route stage, because the
new wires move the slack again. On the fourth pass's routed database, 264
endpoints lay under that margin, most of them at func FF on SRAM data inputs,
and the repair added 358 ``BUFx2_ASAP7_75t_L`` buffers (counted by comparing
the two databases). Legalization moved no other cell, and the new cells
moved 1.7 um at most. 711 nets were routed globally again, and the wires of
55,226 nets were removed.

.. table:: ECO route markers by iteration, route from the global route

   ========= ====== ===== ===== === ===
   Iteration 0      1     2     3   4
   ========= ====== ===== ===== === ===
   Markers   17,726 2,279 1,614 49  0
   ========= ====== ===== ===== === ===

The route took 1 h 58 min on 14 threads, with a peak of 28.6 GB, and ended
with no marker and no antenna violation. The stage took 2 h 14 min in all.
The block has 413,223 um of wire and 627,875 vias.

.. table:: Worst slack of the ECO stage by scene (setup / hold, ps)

   ======================= =============== =============== =============== ===============
   Wires                   func SS         func FF         shift SS        shift FF
   ======================= =============== =============== =============== ===============
   routed, before repair   +136.0 / -5.6   +364.7 / -1.4   +66.4 / -1.5    +317.1 / +1.1
   routed again            +133.8 / +8.2   +362.6 / +4.1   +66.6 / +12.1   +318.0 / +7.4
   ======================= =============== =============== =============== ===============

The new route moved the worst func FF hold from the 8 ps target to +4.1 ps,
so the margin was needed. Hold buffers now number 1,652 in all (1,018 at the
tree, 276 at global route and 358 in the ECO stage), against the aim of
2,000.

Whole sign-off
==============

``make signoff-base SIGNOFF_FLAGS=--record`` on commit 950c7d6, with the
last pending row removed, ran the final stage, the GDS, the views and the
whole sign-off on the new ECO stage's database, and gave SIGNOFF PASS. 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record did
not apply. The first attempt of the same run failed only because the
pending row for hold no longer covered a failure, and it was stopped.

.. table:: Main figures of the whole sign-off run

   ============================ ==================== ======================
   Figure                       Limit                Measured
   ============================ ==================== ======================
   setup, func SS / shift SS    >= 0                 +133.8 ps / +68.0 ps
   hold, SS / TT / FF           >= 0                 +13.1 / +13.9 / +4.1 ps
   clock slew at TT             <= 60 ps             33.4 ps
   port skew at SS              5% of the period     22.6 ps
   static drop, worse rail      <= 3%                2.20% (estimate)
   power, workload at TT        -                    118.4 mW (estimate)
   wire, vias                   -                    413,224 um, 627,875
   DRC, LVS                     clean                clean
   ============================ ==================== ======================

The project's checks in the same make passed up to the clock report, which
failed at 84.4 ps of skew at SS against 62.5 ps. The 17 SRAM clock pins were
among its sinks, and they hang higher up the tree on purpose (345.0 to
396.5 ps against a register mean of 410.2 ps). The report now gives them
apart. Run again on the final database, it reads 34.4 ps of register skew
at SS and 27.9 ps at FF, and the scan shift through all 16 chains of the
final netlist passed 17 of 17 checks (commit 675b71b).

Layout checks before the new ECO stage
======================================

Before the ECO stage was changed, the final stage was run by hand on the routed
database (``flow/final.tcl`` with the routed database as its input, in a
folder of its own), and the command checked it with ``signoff run --only
clocks,slack,electrical,ir -j 8`` and ``signoff run --only
drc,lvs,routing,antenna -j 12``, the GDS streamed from that database by the
commands of the GDS rule. These were not whole runs, and nothing was
recorded.

.. table:: Layout checks of the fourth pass against the third pass

   =================== ==================================== ====================================
   Check               Third pass, routed                   Fourth pass, routed
   =================== ==================================== ====================================
   clocks, slew at TT  60.8 ps on 5 pins (fail)             33.7 ps, no pin over (pass)
   clocks, port skew   23.9 ps at SS                        22.6 ps at SS (40.0 ps over all sinks)
   ir                  2.15% VDD, 2.21% VSS (pass)          2.15% VDD, 2.20% VSS (pass)
   electrical          pass                                 pass
   slack, setup        +136.2 ps func SS, +58.3 ps shift    +136.0 ps func SS, +68.0 ps shift
   slack, hold SS      -10.6 ps on 3 endpoints              -1.9 ps on 1 endpoint
   slack, hold FF      -1.9 ps on 4 endpoints               -1.4 ps on 3 endpoints
   drc, lvs, routing   pass                                 pass
   =================== ==================================== ====================================

The clock slew check passes with 26 ps to spare, and the pending row for it
is removed. Port skew is back under the second pass's 22.8 ps. The worst
hold miss at SS runs from ``scan_in[7]`` into the scan input of
``u_enqueue.g_ring[5].u_write_buffer.tail_slot[1]_reg``, and those at FF
from ring 0's write buffer into the data inputs of its SRAM. TT passes. The
worst setup at func SS is the descriptor FIFO clock gate enable, as in the
third pass.
The DRC deck of the command runs on a sample of the die's windows, 74 of 368
in this run.
