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
