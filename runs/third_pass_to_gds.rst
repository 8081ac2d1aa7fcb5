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

The incremental route of the ECO stage was still running when this record
was written.

Sign-off
========

The sign-off run of the third pass has not been made yet.
