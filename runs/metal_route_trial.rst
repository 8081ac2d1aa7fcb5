.. ============================================================================
.. metal_route_trial.rst
.. Metal-only route of changed nets, tried on the release 1.1 base
.. ============================================================================

Metal-only route trial on the release 1.1 base
==============================================

1 Change
--------

The release 1.1 base final DEF (55,360 cells) was patched with four input
swaps on 2-input commutative gates, one in each quadrant of the block, so
the function is unchanged. Two of the swapped gates have an input net with
wiring on M5 and above. Eight nets changed connections.

The following table lists the swapped gates.

========================  ===================  =============  ================================  ===========
Gate                      Cell                 Net on A       Net on B                          A net M5+
========================  ===================  =============  ================================  ===========
``u_config._381_``        NAND2x1_ASAP7_75t_L  ``net3342``    ``config_param_read_data[61]``    yes
``u_enqueue._1905_``      NOR2x1_ASAP7_75t_SL  ``_32681_``    ``_32685_``                       no
``u_shaper_update._97_``  AND2x2_ASAP7_75t_L   ``net3222``    ``_44229_``                       yes
``u_enqueue._7155_``      OR2x2_ASAP7_75t_L    ``_29687_``    ``_29688_``                       no
========================  ===================  =============  ================================  ===========

2 Method
--------

``flow/metal_route.tcl`` reads the LEFs and the patched DEF in a scratch
session. Each changed net keeps its old wiring, less the dangling ends on
M1 to M4 that led to pins it lost. The kept wiring becomes one pin of the
net, and only the pins the net gained are routed to it, on M2 to M4. Every
other routed net (55,959) is turned into special wiring with its own
shapes. ``flow/metal_splice.py`` then replaces the changed nets' routing in
the patched DEF with the kept statements followed by the new ones, and
copies every other line unchanged.

The script was called from the repository root as follows.

.. code-block:: sh

   FLOW_BUILD=$RUN CORE_PERIOD=1250 METAL_DEF_IN=$RUN/patched.def \
   METAL_NETS=$RUN/nets.txt METAL_DEF_OUT=$RUN/metal.def \
   /usr/bin/time -v openroad -no_init -exit flow/metal_route.tcl

The router's own lines on the final attempt:

.. code-block:: text

   Changed nets: 8 (0 routed whole, 8 branched, 0 trimmed only)
   Nets held as special wiring: 55959
   [INFO GRT-0014] Routed nets: 8
   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M2
   Short                2
   [INFO DRT-0199]   Number of violations = 0.
   Router markers on the changed nets: 0

3 Attempts
----------

Three attempts were made on the same patched DEF. In the first, nets
without wiring above M4 were routed again from their pins. Their new vias
landed on other access points of pins whose connection had not changed,
and three V1 enclosures reached past the pin ends, so M1 differed from the
base by 3 polygons (198 nm2 each). The fix was to keep the old wiring of
every changed net and route only the gained pins.

In the second attempt, the trim treated the router's RECT patches as
dangling ends and removed 5 of them from ``net3342`` and ``net3222``. The
router's check then found 4 corner-spacing markers on those nets that the
base does not have. A patch also counted as a branch, so a VIA34 at the end
of a dead M3 run of ``config_param_read_data[61]`` was kept and gave a
minimum-area marker on M4. Patches now neither count as a branch nor go
before the wire they sit on.

The following table compares the attempts with the 1.1 GDS, by layer XOR
of the flat layouts.

=================================  =========  =========  =========
Figure                             Attempt 1  Attempt 2  Attempt 3
=================================  =========  =========  =========
Nets rerouted                      8          8          8
Old statements kept (of 664)       534        624        628
New statements                     158        46         46
Router markers after routing       0          0          0
Extra markers in readback DRC      not run    5          0
XOR polygons M1                    3          0          0
XOR polygons M2, V1, V2, M3        174        69         64
XOR polygons V3, M4                30         11         12
XOR polygons V4 to M9              0          0          0
Wall time (s)                      109        91         91
Peak memory (GB)                   3.9        3.7        3.6
=================================  =========  =========  =========

4 Result
--------

On attempt 3 the changed layers are M2, V1, V2, M3, V3 and M4, with 76
differing polygons in all. M1 and every layer from V4 up are equal to the
1.1 GDS, and so are all lines of the DEF outside the eight nets' entries
and those entries' connection lists.

The spliced DEF was read back into OpenROAD. Every pin of the eight nets
is joined by its wiring (one piece per net, no open). ``check_antennas``
reports 0 violations on the eight nets and on the whole block. The
router's ``check_drc`` over each changed net's box plus 1 um gives the
same 18 markers as on the base DEF in the same boxes, all on unchanged
nets (``_22803_``, ``_35974_``, ``_36391_``, ``net3718``).

Streaming the DEF to GDS took 13 s, and the XOR of all 45 layers took
64 s.

5 Limits and unchecked items
----------------------------

A dangling end is trimmed back to the nearest junction, pin or V4, even
when the gained pin sits beside the lost one. For
``config_param_read_data[61]`` this removed 6.6 um of M4, and the new
branch laid 2.7 um of M4 back beside it. Reusing the dead end
would change less of M4.

The script stops when a lost pin's path reaches V4 or above, or when the
trimmed wiring falls into pieces. Neither case came up here. A net that
gains a load only on M5 and above is not covered.

Global route does not count the held special wiring as used capacity (0%
reduction on M2 to M4), so its guides ignore the held nets. With eight
short branches this did not matter.

Not run: the ``signoff`` frozen check, the KLayout DRC and LVS decks, and
timing on the changed netlist.
