.. ============================================================================
.. power_grid_drop.rst
.. Static drop at the north macro row
.. ============================================================================

==================================
Static drop at the north macro row
==================================

The second pass failed the static drop limit of 3% on each rail. The sign-off
analysis feeds the grid only at the M9 straps and gives each instance its
power over the workload window.

::

   drop/VDD  3.4439 % (at most 3), 24.1 mV at u_shaper_update.g_bank[0].u_bucket_mem.u_macro (15.34, 131.256)
   drop/VSS  3.4496 % (at most 3), 24.1 mV at u_shaper_update.u_group_mem.u_macro

Note that the analysis does not use the 3 mW per SRAM of the specification's
budget. It gives each fakeram_256x64 5.29 mW and each register file 7.44 mW,
100.7 mW for the macros and 18.1 mW for the logic, so a register file draws
about 10.6 mA at 0.7 V.

Cause
=====

The register files are 8.36 um wide, and the core M5 straps (0.12 um at a
5.4 um pitch) cross each of them once or twice. g_bank[1] and g_bank[2] have
a single VDD strap. Those straps are fed by 0.288 um M6 straps that run up to
10 um sideways from M7 straps 21.6 um apart. One V5 crossing over g_bank[1]
carried 2.36 mA in the sign-off current file.

A proxy of the analysis was set up in OpenROAD (``analyze_power_grid`` fed at
the M9 straps, the sign-off run's layer and via resistances and instance
powers, Liberty not loaded because it would add each cell's own power a
second time). It read 3.42% and 3.43% on the second pass's grid, at the same
instances as sign-off. Making one layer nearly ideal at a time showed where
the 23.9 mV of VDD drop lies.

.. table:: Drop removed by making one layer ideal (VDD, mV)

   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   M5    M6    M7    M8    M4    V4    V5    V6    V7    V8    M9
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   11.8  9.4   6.1   3.1   1.5   1.1   0.6   0.5   0.6   0.45  0
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The drop is in the M5, M6 and M7 metal over the north row, not in the vias.

Fix
===

The proxy compared five grids, each rebuilt with ``pdngen -ripup`` on the
second pass's placed database.

.. table:: Worst drop in the proxy (% of 0.7 V)

   ================================================== ===== ===== ================
   Grid                                               VDD   VSS   pdngen
   ================================================== ===== ===== ================
   second pass                                        3.42  3.43  clean
   macro M5 straps at 1.08 um                         2.93  3.15  330 PDN-0110
   the same with macro M6 and M7                      1.80  3.45  VSS not improved
   M7 at 10.8 um and macro M5 at 1.08 um              1.90  1.98  330 PDN-0110
   M7 at 10.8 um only                                 2.66  2.63  clean
   M7 at 10.8 um and macro M5 at 2.16 um              2.13  2.19  clean
   ================================================== ===== ===== ================

The last grid was taken (commit cd006b5). Its M7 straps halve the pitch, and
the macro grid adds 0.12 um M5 straps at a 2.16 um pitch, joined to the M4
pins and to the core M6 straps. The PDN-0110 warnings of the 1.08 um pitch
were missing M4 to M5 vias at one pin end of a ring memory.

.. table:: Tracks taken by supply straps

   ===== ============== ============== ==================
   Layer Whole core     Over macros    North row
   ===== ============== ============== ==================
   M5    7.2% to 9.4%   7.0% to 15.7%  7.1% to 10.2%
   M7    5.6% to 11.3%  4.7% to 10.7%  4.6% to 10.0%
   ===== ============== ============== ==================

Global route of the second pass used 7.3% of M5 and 0.3% of M7, so the
placed design needs none of those tracks.

What was not checked
====================

The sign-off check refuses a placed database (``extraction found no routed
net``), so the grid is judged by sign-off only on the routed third pass. The
proxy spreads the logic's power by area rather than by activity, and its
worst cell read 15.4 mV against sign-off's 17.7 mV. Dynamic drop and current
density were not analyzed.
