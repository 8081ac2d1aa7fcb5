.. ============================================================================
.. eco_route.rst
.. Incremental route of the ECO stage
.. ============================================================================

==================================
Incremental route of the ECO stage
==================================

The second pass's ECO stage (``flow/eco.tcl``) repaired hold on the routed
database and added about 127 buffers for 126 endpoints. Its incremental
detailed route then reported 750,042 markers at 30% of its first pass and was
stopped, while the full route of the same block had started from 20,351.

Cause
=====

The stage extracted parasitics in the same session in which it routed.
Extraction rewrites the wire of every signal net and drops the router's
patches, so the router read the whole block back as violations. The
router's own check (``drt::check_drc``) on one 30 x 30 um box of the routed
database showed it.

.. table:: Markers in one box of the second pass's routed database

   ===================================== ============ =======================
   Wires in the session                  Nets changed Markers in the box
   ===================================== ============ =======================
   as read from ``6_route.odb``          0            37
   after ``extract_parasitics``          61,807       41,032
   ===================================== ============ =======================

After extraction, shorts, rectangle-only and minimum-area markers each
reached the report's cap of 10,000 in that box, followed by 4,317 metal
spacing and 3,766 end-of-line keep-out markers. ``flow/final.tcl`` already
wrote its database ahead of extraction for the same reason.

Fix
===

The routed stage now writes its SPEF right after its database, and the ECO
stage reads that SPEF for every scene instead of extracting. It extracts its
own wires only after its database is written. Reading the SPEF gave the same
slack as extracting in the session (func SS setup +164.7 ps and hold -7.7 ps,
func FF hold -7.1 ps, shift FF hold -3.9 ps). The repair then changed 128
cells, and 255 nets lost their wires.

What was not checked
====================

With the cause removed, the router still ran pin access for the whole block
(12 min 15 s on four threads) and its first pass checked the whole die. On
four threads the first pass used 11.6 GB at 10% and 15.7 GB six minutes in,
over the 16 GB set aside for the trial, and it was stopped. The same happened
with only five inserted buffers. So the marker count, run time and slack
after a real ECO route on the second pass's database were not measured
there. The router's checker also found 9 to 37 markers in each of four boxes
of the untouched routed database, which an ECO route must clean up too.

Router stop at an untouched pin
===============================

On the third pass the stage repaired hold with 34 buffers, and its
incremental route stopped twice at 60% of the first iteration with
``DRT-1231 Pin u_enqueue.g_ring\[4\].u_write_buffer.g_slot\[1\].entry\[55\]_reg/SE
does not have access point``, a flop that the repair had not changed. A
third attempt kept every new cell a site clear of the locked cells and ran
pin access first, which found a preferred access point on every pin, and
stopped at the same place again.

The router, run on a routed block, finds the pins of each routed net by the
wire ends and vias that touch them, and then wants an access point of each
such pin inside the same routing window. The SE pin of ``SDFHx1`` is two M1
ends joined by M2 inside the cell. The flop's access point lies on the west
end (x = 122.697 um), while its scan enable net lands on the M2 part of the
pin at x = 123.669 um, about 1 um east. A window boundary of the first
iteration falls between the two, so the east window finds the pin with no access point
in it.

``flow/pin_touches.py`` now lists, from the routed database, every net whose
wire touches a pin with M2 shapes more than 0.5 um from its preferred access
point and in another window of the first iteration (7 gcells). The ECO stage takes the
wires off those nets with those of the changed nets, so that the router
routes them afresh from their access points. A pin that still stops the
router has its net cleared and the route runs again, up to twice, as a
second line of defence.

.. table:: Nets listed on the third pass's routed database

   ============== =====
   Pin            Nets
   ============== =====
   ``SDFHx1/D``   304
   ``SDFHx1/SE``  147
   other          7
   all            458
   ============== =====

With the 458 nets and the 67 changed nets cleared, the first iteration on
the third pass's database ran through the whole die without a stop, on four
threads beside the fourth pass's detailed route, and ended with 5,852
markers after 1 h 30 min. The second iteration was then killed when the
machine ran out of memory, so the route was not finished on that database, and
the marker count, time and slack at the end were measured on the fourth
pass instead (record Fourth pass from the clock tree to sign-off).

Route from the global route
===========================

On the fourth pass the listing cleared the first iteration's windows, and
the third iteration stopped with DRT-1231 at a scan input that the listing
had not named (record Fourth pass from the clock tree to sign-off). Taking
the windows of every iteration and every pin with shapes on two layers
would have listed 6,242 nets. The log also showed that the incremental
route was no cheaper than a full one. Its first iteration checked every
window of the die and took 32 min on 14 threads, against 28 min for the
first iteration of a route from guides alone.

The ECO stage therefore removes the wires of every signal and clock net
after the incremental global route, and the router routes the whole block
from its guides, as the route stage does. No route from guides alone has
stopped with DRT-1231 in four passes. The pin listing and the retry on a
stopping pin are gone. Because every wire changes, hold is repaired to an
8 ps margin on the routed SPEF instead of 3 ps.

.. table:: ECO stage on the fourth pass's routed database

   ================================ ====================== ==========================
   Figure                           Incremental route      Route from guides
   ================================ ====================== ==========================
   hold margin                      3 ps                   8 ps
   buffers added                    20                     358
   nets without wires at the start  490                    55,226
   router iterations                2, stopped in the 3rd  5
   markers at the end               stopped (DRT-1231)     0
   detailed route time, 14 threads  over 1 h, not finished 1 h 58 min
   worst hold after the route       -                      +4.1 ps (func FF)
   ================================ ====================== ==========================

The cost is a full detailed route, about two hours on 14 threads, in each
ECO stage. With the new wires the worst func FF hold fell from the 8 ps
target to +4.1 ps, which the margin covered.

