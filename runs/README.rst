.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

=====================
Torne-ATS run log
=====================

Each row below is one run of the flow, named by the commit it ran on. Timing
is at SS (0.63 V, 100 C) with the functional SDC, and hold is the worse of
SS and FF. Before clock tree synthesis clocks are ideal, and until routing
parasitics are estimated from placement. A dash means
that the run did not reach the stage that gives the figure, and a commit
marked with + ran with uncommitted changes on top of it. Rows named 900
are the 900 MHz speed grade, timed at its period of 1,111 ps. Records of the
runs that decided something are listed after the table.

.. table:: Runs

   ========================= ======== ============== ========= ========= ========= ================= ====== ==============
   Run                       Commit   Stage reached  WNS (ps)  TNS (ps)  Hold (ps) Overflow          DRC    Cell area (um2)
   ========================= ======== ============== ========= ========= ========= ================= ====== ==============
   trial synthesis, 4 queues a6b0aef+ synthesis      -         -         -         -                 -      10,484
   trial synthesis, 3 queues a6b0aef+ synthesis      -         -         -         -                 -      9,070
   trial synthesis, 2 queues a6b0aef+ synthesis      -         -         -         -                 -      7,877
   regions, second pass      48f882d+ detailed place -         -         -         -                 -      -
   first placement           aa637ff  placement      +180.1    0         -         5.08 on 68 tiles  -      8,372
   first clock tree          a150e5f  clock tree     +97.3     0         +0.7      -                 -      -
   first global route        a150e5f+ global route   +62.1     0         +4.9      0                 -      -
   second synthesis          8670efd  synthesis      -         -         -         -                 -      7,157
   second placement          8670efd  placement      +166.8    0         -         -                 -      8,075
   second clock tree         8670efd  clock tree     +157.1    0         -0.5      -                 -      -
   second global route       8670efd  global route   +123.5    0         +3.0      0                 -      -
   second detailed route     8670efd  route          +164.7    0         -7.7      0                 0      -
   second sign-off           8670efd  final          +164.7    0         -8.8      0                 0      9,223
   third placement           cd006b5  placement      +128.9    0         -         -                 -      8,031
   third clock tree          cd006b5  clock tree     +113.7    0         +2.3      -                 -      -
   third global route        cd006b5  global route   +78.2     0         +8.0      0                 -      -
   SRAM buffers 3 levels up  cd006b5+ global route   +71.5     0         +8.0      0                 -      -
   third detailed route      1300811  route          +136.2    0         -11.3     0                 0      -
   third layout checks       1300811  route          +136.2    0         -10.6     0                 0      -
   fourth clock tree         660c706  clock tree     +107.1    0         +2.2      -                 -      -
   fourth global route       660c706  global route   +70.7     0         +8.0      0                 -      -
   fourth detailed route     660c706  route          +136.0    0         -5.6      0                 0      -
   fourth layout checks      423d14c  route          +136.0    0         -1.9      0                 0      -
   fourth ECO stage          4fad1e3  ECO route      +133.8    0         +4.1      0                 0      -
   fourth sign-off           950c7d6+ final          +133.8    0         +4.1      0                 0      8,730
   class-7 ECO stage         950c7d6  ECO route      +137.4    0         +3.8      0                 0      -
   class-7 sign-off          34f66d0  final          +137.4    0         +3.8      0                 0      8,738
   release trial route       8e49630  route          +134.1    0         -4.6      0                 2,312  -
   release ECO stage         8e49630  ECO route      +136.2    0         +4.2      0                 0      -
   release sign-off          8e49630  final          +136.2    0         +4.2      0                 0      8,729
   release class-7 ECO stage 8e49630  ECO route      +134.3    0         +4.4      0                 0      -
   release class-7 sign-off  8e49630  final          +134.3    0         +4.4      0                 0      8,738
   900 plan, release base    8e49630  timing only    -2.8      -7.4      -         -                 -      -
   900 first clock tree      fa0c7a2+ clock tree     +41.5     0         +2.1      -                 -      -
   900 first global route    fa0c7a2+ global route   +5.2      0         +7.7      0                 -      -
   900 release 1 trial route 0603411  route          +53.9     0         -3.4      0                 2,394  -
   900 release 1 sign-off    0603411  final          +47.5     0         +3.4      0                 0      8,705
   900 release 2 trial route 49ca5c9  route          +53.9     0         -3.4      0                 2,394  -
   900 release 2 ECO stage   49ca5c9  ECO route      +53.4     0         +6.4      0                 0      -
   900 release 2 sign-off    49ca5c9  final          +49.8     0         +6.4      0                 0      8,706
   800 1.1 run 1 ECO stage   49ca5c9  ECO route      +132.7    0         +6.3      -                 0      -
   800 1.1 run 1 sign-off    49ca5c9  final          +132.7    0         +6.3      -                 0      8,731
   800 1.1 run 1 class-7     49ca5c9  ECO route      -         -         +6.3      -                 0      -
   800 1.1 run 2 trial route ba8e190  route          +135.0    0         -2.8      0                 2,434  -
   800 1.1 run 2 ECO stage   ba8e190  ECO route      +128.8    0         +7.1      0                 0      -
   800 1.1 run 2 sign-off    d0ba069  final          +128.8    0         +4.9      0                 0      8,732
   800 1.1 run 2 class-7     ba8e190  ECO route      +133.9    0         +4.4      0                 0      -
   800 1.1 run 2 ECO rev.    d0ba069  final          +133.9    0         +5.1      0                 0      8,741
   metal route trial         3542619+ metal route    -         -         -         0                 0      -
   tree margin trial         dccd5ee+ clock tree     +153.6    0         +2.2      -                 -      -
   800 1.2 run 1 final       4b6c1c9  final          +168.1    0         +5.6      0                 0      8,809
   800 1.2 run 2 grt         225fa75  global route   +116.4    0         +1.5      0                 -      -
   800 1.2 run 2 ECO stage   af4c300  ECO route      +168.1    0         +5.6      0                 0      -
   800 1.2 run 2 sign-off    09ffb82  final          +168.1    0         +5.6      0                 0      8,809
   800 1.2 metal ECO         af4c300  metal route    -         -         -         -                 0      -
   800 1.2 metal route fix   fd98a72+ metal route    -         -         -         -                 0      -
   900 1.2 run 2 grt         225fa75  global route   +111.4    0         -14.6     0                 -      -
   900 1.2 run 2 sign-off    196d703  final          +146.0    0         +4.0      0                 0      8,884
   900 1.2 metal ECO         1477561  metal route    -         -         -         -                 0      -
   800 1.2 rebuild grt       0945900  global route   +133.3    0         +0.5      0                 -      -
   800 1.2 rebuild final     268104a  final          +159.7    0         +5.1      0                 0      8,843
   800 1.2 rebuild sign-off  268104a  final          +159.7    0         +5.1      0                 0      8,843
   800 1.2 clock split       e766e6b  final          +155.8    0         +6.3      0                 0      8,844
   900 1.2 rebuild grt       0945900  global route   +96.3     0         -7.6      0                 -      -
   900 1.2 rebuild sign-off  e766e6b  final          +113.6    0         +6.2      0                 0      8,876
   800 1.2 class-7 sign-off  7822093  final          +154.3    0         +6.6      0                 0      -
   800 1.2 metal sign-off    7822093  metal route    +155.8    0         +6.3      0                 7      -
   900 1.2 metal sign-off    7822093  metal route    +113.5    0         +6.2      0                 7      -
   ========================= ======== ============== ========= ========= ========= ================= ====== ==============

The RTL is frozen from commit 36f6284 on, with the changes of the second
plan review (the release turn rule and the queue number in the shaper word).
Later RTL changes need a reason from a report, a review or a failing test.
The outline was fixed at the freeze for 56% utilization with the cells, taps
and macros of the placed design with scan, as ``scripts/check_floorplan.tcl``
measures it (56.3% at commit 8670efd, whose synthesized netlist is that of
the frozen RTL).

Records:

- Trial synthesis and queues per port (``trial_synthesis.rst``)
- Release group region guides (``release_group_regions.rst``)
- Shaper loop restructuring (``loop_restructuring.rst``)
- First clock tree and global route (``clock_tree_and_global_route.rst``)
- Second pass from synthesis to GDS, ECO trial and sign-off (``second_pass_to_gds.rst``)
- Hold repair by endpoint class (``hold_repair_by_class.rst``)
- Static drop at the north macro row (``power_grid_drop.rst``)
- Incremental route of the ECO stage (``eco_route.rst``)
- Third pass from the power grid to GDS (``third_pass_to_gds.rst``)
- Surviving mutants of both revisions (``mutant_survivors.rst``)
- Fourth pass from the clock tree to sign-off (``fourth_pass_to_gds.rst``)
- Class-7 override ECO on the signed-off base (``eco_tc7.rst``)
- Release 1.0: both revisions from an empty build folder (``release_1_0.rst``)
- Hold drift from the trial route to the final route (``hold_drift.rst``)
- 900 MHz speed grade: plan from the release 1.0 database (``speed_grade_plan.rst``)
- Release 1.1: the 900 MHz speed grade from an empty build folder (``release_1_1.rst``)
- Metal-only route of changed nets on the release 1.1 base (``metal_route_trial.rst``)
- Setup margin of the tree stage's repair (``reset_fanout_sizing.rst``)
- Release 1.2: spare cells and the metal-only revisions (``release_1_2.rst``)
- Release 1.2 rebuilt with the scrub clamp age mended (``release_1_2_rebuild.rst``)
