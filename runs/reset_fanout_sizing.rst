.. ============================================================================
.. reset_fanout_sizing.rst
.. Setup margin of the tree stage's repair
.. ============================================================================

=======================================
Setup margin of the tree stage's repair
=======================================

1 Path
======

In release 1.1 the setup slack of ``rel1_valid`` in the base revision fell
to +151.0 ps, from +231.0 ps in release 1.0 (``rel3_valid`` then). The path
starts at the synchronized core reset register, passes its reset gate and a
BUFx5 of fanout 8, and reaches an INVx1 of fanout 5 in release group 1
whose output slew is close to 130 ps. The path was timed again on the
release 1.1 final database and its SPEF, in an OpenROAD session with the
flow's scenes and the committed constraints of commit dccd5ee (whose flow
and constraints equal those of ba8e190).

::

   Fanout    Cap   Slew  Delay   Time   Description
        8   26.9   61.8   57.0  578.5 v place3340/Y (BUFx5_ASAP7_75t_L)
                  112.8   31.4  609.8 v g_group[1].u_release_group._235_/A (INVx1_ASAP7_75t_L)
        5    8.8  129.7   83.8  693.6 ^ g_group[1].u_release_group._235_/Y (INVx1_ASAP7_75t_L)
        1   12.7   86.3   64.3  762.8 ^ g_group[1].u_release_group._2474_/Y (AND2x2_ASAP7_75t_L)
        1    4.0   24.0   50.1  820.6 ^ output4361/Y (BUFx4_ASAP7_75t_L)
                               972.1   data required time
                               151.5   slack (MET)

The session gives 151.5 ps, with an arrival of 820.6 ps against 972.1 ps,
where the integration notes (section 5.1) give 151.0 ps, 821.5 ps and
972.5 ps from the sign-off. The path and its cells are the same.

2 Cause
=======

The inverter is ``_235_`` from synthesis, and it stays an INVx1 through every
stage. The path is traced below at SS in the functional mode, on each
stage's output database with that stage's wires.

.. table:: The rel1_valid path by stage, release 1.1, func SS

   ============ ==================== ======== ========== ==========
   Database     Wires                Inverter Slew       Slack
   ============ ==================== ======== ========== ==========
   4_place      placement, ideal     INVx1    127.3 ps   +128.9 ps
   5_cts        placement            INVx1    127.3 ps   +126.1 ps
   6_1_grt      global route         INVx1    132.6 ps   +130.7 ps
   6_route      trial route SPEF     INVx1    127.9 ps   +148.1 ps
   6_eco        ECO SPEF             INVx1    129.7 ps   +151.5 ps
   6_final      final SPEF           INVx1    129.7 ps   +151.5 ps
   ============ ==================== ======== ========== ==========

Nothing holds the cell back. It has no dont-touch, the constraints put no
false path, ideal network or case value on the reset net in the functional
mode, and the path is in the ``clk`` group that every repair times. No
repair was asked to size it. Each setup repair of the flow (tree, global
route and ECO stages) works only on endpoints below zero, and each logged::

   [INFO RSZ-0098] No setup violations found

``repair_design`` works against the library's slew limit of 320 ps
(``default_max_transition``), with a 10% margin in the ECO stage, and
130 ps is far inside it. No slew, load or fanout check fails on the
inverter at any stage.

In release 1.0 the same cells were sized by the tree stage because of the
shift mode. The reset pin was then bounded to one core period
(``set_max_delay 1250``) and passed the bypassed synchronizer into the same
reset gate, buffer, inverter and AND gate, to an output delay of 500 ps.
With the release 1.0 shift constraints on the release 1.1 input of the
tree stage (``5_2_scan.odb``), those paths miss::

   rel1_valid (output)                   750.0  828.3  -78.3 (VIOLATED)
   rel2_valid (output)                   750.0  806.9  -56.9 (VIOLATED)
   rel0_valid (output)                   750.0  794.6  -44.6 (VIOLATED)
   rel3_valid (output)                   750.0  782.1  -32.1 (VIOLATED)

Commit 7598130 times the reset pins as tester inputs in the shift mode,
which is correct, and the same path now has +8,475 ps there. The functional
path lost a sizing that it had only got from the shift bound, and since
then no stage has had a reason to touch it.

3 Fix
=====

The tree stage is the one that sized the path in release 1.0, and it is the
first setup repair with the clock tree in place. Its setup repair in
``flow/cts.tcl`` now runs with a margin of 150 ps
(``repair_timing -setup -setup_margin 150``). No limit or constraint is
changed. On the release 1.1 input of the base revision only ten endpoints
lie below 150 ps at that stage (none below 100 ps) out of 21,738.

The tree stage alone was run again on a copy of the release 1.1
``5_2_scan.odb`` with the changed script, on 4 threads. The setup repair
logged::

   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 4 buffers.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT

Against the release 1.1 ``5_cts.odb``, the inverter became INVx2 and
``u_desc_fifo._92_`` went from AND4x1 (SLVT) to AND4x2 (LVT), and four
buffers were added. The hold repair inserted 1,023 buffers, as before.

.. table:: Tree stage output of the base revision, before and after

   ================================= ============== ==============
   Figure                            Release 1.1    Margin 150 ps
   ================================= ============== ==============
   inverter ``_235_``                INVx1          INVx2
   inverter output slew, SS          127.3 ps       83.3 ps
   inverter delay, SS                84.9 ps        56.7 ps
   ``rel1_valid`` setup, func SS     +126.1 ps      +156.3 ps
   worst ``rel*_valid``, func SS     +126.1 ps      +152.5 ps
   worst setup, func SS / FF         +107.1 /       +153.6 /
                                     +316.9 ps      +322.1 ps
   worst hold, SS / FF               +15.6 / +2.2   +15.6 / +2.2
   setup repair                      none           2 resized,
                                                    4 buffers
   hold buffers                      1,023          1,023
   ================================= ============== ==============

4 Speed grade
=============

The 900 MHz grade runs the same script with a period of 1,111 ps. On its
release 1.1 tree stage input 150 endpoints lie below 150 ps, 8 of them
below zero. Its tree stage was run again in the same way on a copy of its
``5_2_scan.odb``, and the comparison with its release 1.1 tree stage is
given below.

.. table:: Tree stage output of the speed grade, before and after

   ================================= ============== ==============
   Figure                            Release 1.1    Margin 150 ps
   ================================= ============== ==============
   worst setup, func SS              +29.0 ps       +125.4 ps
   worst setup, func FF              +204.6 ps      +236.8 ps
   worst hold, SS / FF               +8.9 / +2.1    +8.9 / +2.1
   cells resized by setup repair     none logged    84 (45 up,
                                                    39 Vt)
   buffers from setup repair         2              38
   hold buffers                      1,009          1,009
   ================================= ============== ==============

The repair stopped at +125.4 ps, short of the margin, without an error.
The SLVT share after the 39 Vt changes was not counted. It was 17.3% in
release 1.1, against a limit of 35%.

5 Not checked
=============

- The global route, trial route, ECO and final stages were not run with the
  change, so the final slack of ``rel1_valid`` and its inverter size after
  the detailed route are not known. The tree stage gives +156.3 ps against
  +126.1 ps, and from that stage to the final database the path gained
  25 ps in release 1.1.
- Sign-off, the floorplan and scan check and the scan shift were not run,
  for either grade. Neither grade's later stages were run, so the effect
  on hold repair, area, wire and run time after the tree stage is not
  known.
- The runs used the repair line written out with the value 150 in a copy
  of the script. The line in ``flow/cts.tcl`` sets it through
  ``setup_margin``.
- The gain is about 30 ps of the 80 ps lost since release 1.0. The other
  cells that the shift bound sized in release 1.0 are not known, because no
  release 1.0 database was kept.
