.. ============================================================================
.. hold_drift.rst
.. Hold drift from the trial route to the final route
.. ============================================================================

===================================================
Hold drift from the trial route to the final route
===================================================

The ECO stage repairs hold with an 8 ps margin on the SPEF of the route
stage's trial route, then removes every wire and routes every net again
from the global route. The margin must cover the change of hold slack
between the two routes. That change was measured on the release 1.0 run
(commit 8e49630), between the trial route (``6_route.odb`` and its SPEF)
and the final database (``6_final.odb`` and its SPEF).

``scripts/hold_drift.tcl`` writes the hold slack of every endpoint of one
database at one corner and mode, one OpenROAD session each, with the SPEF
read before the constraints. ``scripts/hold_drift.py`` compares two such
files and leaves out every endpoint that the repair touched: an endpoint
whose worst hold path, before or after, contains one of the 353 cells that
the ECO stage added, or crosses one of the 703 nets on their pins, or whose
driver changed. The comparison stops with an error on files of different
corners or modes, on files with different endpoints, on a file cut short
and on two files that read the same SPEF, which was tried on each case.

Results
=======

The change (final less trial) over the untouched endpoints is listed below
in ps.

.. table:: Hold slack change from the trial route to the final route

   ============= ======== ====== ===== ====== ====== ===== ====== ======
   Corner, mode  Compared Mean   Std   0.1%   1%     50%   Min    Max
   ============= ======== ====== ===== ====== ====== ===== ====== ======
   FF func       21,005   -0.05  1.00  -5.72  -3.32  0.00  -7.84  +7.43
   FF shift      10,115   +0.02  0.76  -4.12  -2.29  +0.01 -5.80  +7.43
   TT func       21,009   -0.04  1.14  -6.50  -3.73  0.00  -7.90  +10.27
   SS func       21,023   -0.05  1.51  -8.45  -4.74  0.00  -10.40 +13.64
   ============= ======== ====== ===== ====== ====== ===== ====== ======

The spread grows with the slack, because longer hold paths cross more nets.
At FF, 7,670 untouched endpoints were below 20 ps on the trial route, and
their change had a standard deviation of 0.49 ps and a worst value of
-5.80 ps (``u_admit.enqueue_entry[13]_reg/D``, from 12.79 to 6.99 ps). Every
change beyond -8 ps at SS is on an endpoint with more than 40 ps of slack.
No endpoint is below zero on the final route.

Decision
========

The margin stays at 8 ps. The worst change near the repair's target is
-5.8 ps, and the worst at FF over every endpoint is -7.84 ps. A lower
margin would leave almost nothing over the worst case seen in one run.

One endpoint (``u_enqueue.g_ring[6].u_ring_mem.u_macro/wd_in[13]`` at FF)
was left at 3.83 ps by the repair, although the repair's last line gave
8.007 ps as the worst slack. It ended at 4.18 ps only because its own change
was +0.35 ps. The cause was not found. The ECO stage now runs the hold
repair once more when any scene is still below the margin after the first
repair.

Release 1.1
===========

The same comparison was made again on the base revision of the release 1.1
run of the 800 MHz revisions (commit ba8e190, record Release 1.1, section
"The 800 MHz revisions"), whose ECO stage also repairs slew and splits the
loads of pins near the slew limit. ``make measure-torne_ats`` runs
``scripts/hold_drift.tcl`` and ``scripts/hold_drift.py`` on the trial route
and the final database of the build folder. The ECO stage added 382 cells
(373 hold buffers, 4 slew buffers and 5 buffers of the slew pass), and the
endpoints whose worst path touches them or their 759 nets are left out.

.. table:: Hold slack change from the trial route to the final route, release 1.1

   ============= ======== ====== ===== ====== ====== ===== ====== ======
   Corner, mode  Compared Mean   Std   0.1%   1%     50%   Min    Max
   ============= ======== ====== ===== ====== ====== ===== ====== ======
   FF func       20,907   +0.06  1.01  -6.49  -2.90  +0.02 -8.28  +8.67
   FF shift      21,012   +0.03  1.42  -15.56 -3.39  +0.02 -34.19 +23.05
   TT func       20,915   +0.08  1.16  -6.58  -3.22  +0.02 -8.41  +9.45
   SS func       20,933   +0.11  1.45  -6.84  -4.07  +0.02 -8.17  +12.85
   ============= ======== ====== ===== ====== ====== ===== ====== ======

At FF, 7,661 untouched endpoints were below 20 ps on the trial route. Their
change had a standard deviation of 0.50 ps and a worst value of -3.04 ps
(``u_enqueue.g_ring[6].u_write_buffer.g_slot[2].entry[24]_reg/SI``, from
17.96 to 14.92 ps), against -5.80 ps in release 1.0. Every change beyond
-8 ps in the functional mode is on an endpoint with more than 95 ps of
slack. The shift mode's outliers down to -34.2 ps are the scan enable pins
of clock gates in ring 3 and release group 3, whose hold slack is above
890 ps; their paths run from ``scan_en``, which the shift constraints now
time, through branches of the scan enable tree beside those that the slew
pass split. Their paths hold none of the added cells or their nets, so the
comparison keeps them; the likely cause is the change of load on the
tree's shared upper levels, which was not traced further. No
untouched endpoint is below zero on the final route; 21 at FF and one at SS
are below 8 ps.

The margin stays at 8 ps: the worst change near the repair's target was
-3.0 ps in this run and -5.8 ps in release 1.0, and the worst over every
functional endpoint at FF was -8.3 ps, on endpoints far from the target.

Not checked
===========

The touched endpoints have no trial figure after the repair, since that
state was not saved. Each endpoint is compared on its worst path only, and
there is one trial route and one final route. For paths from ports the
one-corner sessions differ from the flow's four-scene session by up to
about 4 ps, because the reference register of a port delay is chosen per
session.
