.. ============================================================================
.. third_pass_to_gds.rst
.. Third pass from the power grid to GDS
.. ============================================================================

=====================================
Third pass from the power grid to GDS
=====================================

The third pass takes the frozen RTL with the closure changes of commit
cd006b5: port buffers, SRAM clock buffers, scan chains rebuilt along the
clock tree, the denser grid over the macros, an 8 ps hold margin and new
layer adjustments at global route, and an ECO stage that reads the routed
database's SPEF. Its stages ran in a build folder of their own (``trial``)
with the scripts of cd006b5, and the routed, ECO and final stages with those
of 1300811, which change no earlier stage. Synthesis gave the same netlist,
byte for byte, as the second pass.

Placement held 51,224 cells and 8,031 um2 with 18.0% SLVT, and +128.9 ps at
SS with ideal clocks against +166.8 ps in the second pass. The worst paths
now run through the output buffers of ``rel1_valid`` and ``rel2_valid``,
whose 625 ps output budget leaves the least room, and the buffer at the pin
adds 69 ps there. 148 input and 187 output buffers went in.

.. table:: Worst slack by stage and scene (setup / hold, ps)

   ======================= =============== =============== =============== ===============
   Stage                   func SS         func FF         shift SS        shift FF
   ======================= =============== =============== =============== ===============
   tree, chains rebuilt    +112.6 / -42.9  +312.4 / -35.3  -116.2 / -37.7  +247.3 / -30.0
   tree, repaired          +113.7 / +15.6  +339.9 / +2.3   +9.9 / +21.7    +286.5 / +4.8
   global route            +78.2 / +2.9    +355.4 / -1.0   -4.6 / +5.4     +284.1 / +2.9
   global route, repaired  +78.2 / +9.6    +355.4 / +8.0   +0.7 / +12.1    +284.4 / +8.2
   detailed route          +136.2 / -11.3  +359.4 / -2.1   +63.2 / -8.0    +317.7 / +1.2
   ======================= =============== =============== =============== ===============

The tree stage put in 1,897 hold buffers and global route 291, against 7,150
and 460 in the second pass (record Hold repair by endpoint class). Global
route had no overflow. The demand on M2 fell from 173,760 to 119,956 track
lengths and moved to M4 and M5, and 21.1% of all resources were in use.

Detailed routing ended with no violation and no antenna violation after 7
iterations in 3 h 15 min on eight threads (the second pass took 2 h 52 min),
with a peak of 23.3 GB. The machine also ran other jobs for most of that
time. The routed design has 415,091 um of wire and 629,505 vias.

.. table:: Detailed route violations by iteration

   ========= ====== ===== ===== === === === ===
   Iteration 0      1     2     3   4   5   6
   ========= ====== ===== ===== === === === ===
   Markers   18,071 2,437 1,571 51  6   6   0
   ========= ====== ===== ===== === === === ===

The first pass left 11% fewer markers than the second pass's 20,351, and
end-of-line keep-outs on M2 fell from 6,540 to 5,511. The layer adjustments
and the smaller cell count cut the markers only a little, and the route
still takes most of a working session. Setup at SS is +136.2 ps on the
routed database against +164.7 ps in the second pass.

ECO stage
=========

The routed database missed hold by 11.3 ps at func SS (26.6 ps in all), by
2.1 ps at func FF and by 8.0 ps at shift SS, on 26 endpoints, among them the
scan input of ``g_group[2].u_release_group.clamp_half[7]_reg`` and ring
memory data inputs. The 8 ps margin at global route did not cover them. The
ECO stage read the routed SPEF, repaired hold with 34 buffers to a 3 ps
margin, and left 67 nets to route again.

The incremental route ran pin access for the whole block and then a first
pass over the whole die, which reached 349 markers at 60%. It then stopped:

::

   [ERROR DRT-1231] Pin u_enqueue.g_ring\[4\].u_write_buffer.g_slot\[1\].entry\[55\]_reg/SE does not have access point
   Error: eco.tcl, 78 DRT-1231

That flop was not changed. A second attempt took the wires off the nets of
every cell within one row of a changed cell as well (245 cells, 548 nets in
all), on the guess that a new hold buffer beside the flop had taken its scan
enable pin's access point. Its first pass reached 1,067 markers at 60% and
stopped with the same error on the same pin, so the wires around the pin are
not the cause. Pin access itself fails for that flop once the new cells are
legalized, which points at the placement of the new cells next to it. The
next attempt should keep new cells a site away from locked ones during
legalization and check pin access before routing. That attempt was not made
in this pass, the change of the second attempt was not kept, and the final
stage has no ECO database of this pass.

Sign-off
========

Because the ECO stage stopped, the final stage was run once by hand on the
routed database itself (fill, database, DEF, netlist and SPEF with
``flow/final.tcl``, then the GDS and picture with the commands of the GDS and
picture rules), and the command checked the layout with
``signoff run --only ir,clocks,electrical,slack,drc,lvs,routing -j 10``. It
was not a whole run, and nothing was recorded.

.. table:: Layout checks of the third pass against the second pass

   =================== ================================== ==================================
   Check               Second pass (whole run)            Third pass, before the ECO stage
   =================== ================================== ==================================
   ir                  3.44% VDD, 3.45% VSS (fail)        2.15% VDD, 2.21% VSS (pass)
   electrical          16 ports without a buffer (fail)   every port buffered (pass)
   clocks, slew at TT  88.7 ps on 20 pins (fail)          60.8 ps on 5 pins (fail)
   clocks, port skew   22.8 ps at SS                      23.9 ps at SS
   slack, setup        +164.7 ps func SS, +66.8 ps shift  +136.2 ps func SS, +58.3 ps shift
   slack, hold         -8.8 ps SS, -5.1 ps FF             -10.6 ps SS, -1.9 ps FF (3 and 4)
   drc, lvs, routing   pass                               pass
   =================== ================================== ==================================

The drop of the new grid is what the proxy predicted (2.13% and 2.19%). The
clock slew miss moved from the SRAM leaf to a ``ring_clk`` leaf of the ring
node, where five flops see 60.8 ps at TT. Port skew rose by 1.1 ps. The hold
misses run from ``scan_in[5]`` into the first flop of chain 5, which the
ECO stage repairs once its route is sound. Setup lost 28.5 ps at func SS on
the same descriptor FIFO clock gate enable as before: the launching flop
arrives 10 ps later and the logic on that path came out slower, and the
shift SS path from ``rst_n`` to ``rel0_valid`` lost 8.5 ps through its
output buffer.
