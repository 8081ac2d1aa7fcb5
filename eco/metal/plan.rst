.. ============================================================================
.. plan.rst
.. Residence change made in metal on spare cells
.. ============================================================================

===================================
Torne-ATS metal-only residence ECO
===================================

1 Change
========

The parameter stage registers the residence limit term as

``product_limit <= arrival + (max_residence << 13)``

and the revised RTL ORs bit 29 into the addend when the 13-bit field is
zero. The field ends at bit 25, so bits 31:29 of the old addend are always
zero and the OR is an addition. With z = (max_residence == 0):

``product_limit_new = product_limit_old + z * 2^29``

Only bits 31:29 change, and they take a 3-bit increment by z. Both limit
terms read ``product_limit`` (``residence_limit`` directly and
``bucket_limit`` through ``limit_rows``), so nothing else is touched. The
registers reset to zero. Their present D nets (v29 to v31 below) already
carry the reset, so only the increment's own input needs it:

=======  =========================================
Bit      New D
=======  =========================================
29       v29 XOR zr
30       v30 XOR (zr AND v29)
31       v31 XOR (zr AND v29 AND v30)
=======  =========================================

where zr = NOR of the 13 field bits and the reset. Where a register keeps
the complement of its RTL value, its D is the complement too, and XOR with
the carry still gives the new D. The literals of the carry terms then take
the inverted D net.

2 Changed registers
===================

2.1 Synthesis comparison
------------------------

The patched RTL is synthesized with the base script, and every state point
(register D, clock gate enable, macro input and output port) is proved
against the base synthesis. Both netlists are cut at registers, clock gates
and macros, whose outputs become inputs of the same name, and Yosys proves
each point with ``equiv_simple`` over its whole cone. The stage stops when a
point exists in only one netlist, when a point other than a register D
differs, or when the differing registers are not those found in the block.

The comparison of the 800 MHz base (release 1.2 synthesis) gave:

==============================  ==========
Figure                          Value
==============================  ==========
State points compared           11,870
Proved equal                    11,867
Not equal                       3
Points in one netlist only      0
Run time                        31 min
==============================  ==========

The three points are ``u_param.limit_rows[29]_reg/D``,
``u_param.limit_rows[30]_reg/D`` and ``u_param.limit_rows[31]_reg/D``.
Random simulation does not see them, because a zero field comes once in
16^13 random words.

2.2 Function in the block
-------------------------

Names of the routed block are used only as starting points. Every net that
the change uses is found by its function on random signatures of the
register outputs, as follows:

#. Reset. The one net, in either polarity, that holds the D input of all 52
   read registers of the field at a constant when asserted. Every net with
   that signature is a candidate.
#. Polarity. A register whose D is 0 under reset keeps its RTL value, and
   one whose D is 1 keeps the complement.
#. Field bits. From the four ``u_param.read_q`` registers of a bit (word bit
   40 + i of each bank), the outputs of up to four gate levels forward are
   evaluated for all 16 values of those registers. A net that is their OR
   or NOR for every value, independent of the rest of the design, carries
   the bit.
#. Limit sum. With the field forced to zero and reset released, each
   register in the forward cone of the field equals one arrival register.
   The 19 registers so paired are ranked by how many of the paired arrival
   registers their cone reaches, which gives bits 13 to 31, and each is
   checked against arrival + field on 512 random lanes.

On the 1.2 placed database the search found the registers below, each
keeping its RTL value. Bits 13 to 28 are found the same way and stay
unchanged.

=====  ==============================  ==========  ========
Bit    Register                        D net       Polarity
=====  ==============================  ==========  ========
29     ``u_param.limit_rows[29]_reg``  ``_36977_`` true
30     ``u_param.limit_rows[30]_reg``  ``_36976_`` true
31     ``u_param.limit_rows[31]_reg``  ``_37487_`` true
=====  ==============================  ==========  ========

Each field bit has three carriers: the NOR of the banks, its buffered copy,
and the OR that also feeds the configuration read data. The reset has 157
carriers (64 active high, 93 active low). Of each, the carrier whose driver
is nearest the three registers is taken.

3 Patch
=======

Gates are built from the spare types. Low literals pair in NOR2 gates, high
literals in AND3 and AND2 gates, and a lone low literal takes an INV. The
carry into bit 30 is a NAND2 feeding an XNOR2, so that each spare cluster
gives one XOR2 and one XNOR2. Spares are mapped from the registers back to
the field: each gate takes the nearest free spare of its type to the middle
of its placed loads and of the drivers of its existing inputs. A spare is
free when every input is on a low tie net and its output has no net. No
cell is added, removed, resized or moved, and every unused spare input
stays tied.

The mapping on the 1.2 placed database is shown below. That database
predates the two parameter-stage clusters, so the grid clusters were
taken. The stage maps again on the routed base and writes its own table to
``reports/eco_metal_plan.txt``.

=========================  ======  ====================================================  =============================
Spare                      Type    Inputs                                                Output
=========================  ======  ====================================================  =============================
spare_grid_1_2_invx4_0     INV     net3312 (reset)                                       metal_residence_0
spare_grid_1_1_nor2x1_2    NOR2    config_param_read_data[44], [45]                      metal_residence_1
spare_grid_1_1_nor2x1_1    NOR2    config_param_read_data[46], [47]                      metal_residence_2
spare_grid_1_1_nor2x1_0    NOR2    config_param_read_data[49], [50]                      metal_residence_3
spare_grid_1_0_and3x1_0    AND3    net3430, net3437, net3432 (NOR of bits 0, 1, 2)       metal_residence_4
spare_grid_1_0_and3x1_1    AND3    net3435, net3434, net3429 (NOR of bits 3, 8, 11)      metal_residence_5
spare_grid_1_1_and2x2_0    AND2    net3428 (NOR of bit 12), metal_residence_0            metal_residence_6
spare_grid_1_3_and3x1_0    AND3    metal_residence_1, _2, _3                             metal_residence_7
spare_grid_1_2_and3x1_0    AND3    metal_residence_4, _5, _6                             metal_residence_8
spare_grid_1_2_and2x2_0    AND2    metal_residence_7, _8                                 metal_residence_zero
spare_grid_1_3_xor2x1_0    XOR2    _36977_ (v29), metal_residence_zero                   metal_residence_next_29
spare_grid_1_2_nand2x2_0   NAND2   metal_residence_zero, _36977_                         metal_residence_carry_30
spare_grid_1_2_xnor2x1_0   XNOR2   _36976_ (v30), metal_residence_carry_30               metal_residence_next_30
spare_grid_1_2_and3x1_1    AND3    metal_residence_zero, _36977_, _36976_                metal_residence_carry_31
spare_grid_1_2_xor2x1_0    XOR2    _37487_ (v31), metal_residence_carry_31               metal_residence_next_31
=========================  ======  ====================================================  =============================

The D pins of bits 29, 30 and 31 move to ``metal_residence_next_29`` to
``_31``. The patch takes 15 spare cells:

=======  =====
Type     Cells
=======  =====
AND2     2
AND3     5
INV      1
NAND2    1
NOR2     3
XNOR2    1
XOR2     2
=======  =====

4 Nets
======

Every net that gains or loses a pin is routed again: the new nets, the
existing nets that gain a spare input or lose a register D pin, and the tie
nets that lose spare inputs. They are routed in a scratch session from the
DEF on M2 to M4 with every other net held, and only their wiring is
spliced back. The stage's figure ``nets_reconnected`` is the number of
rerouted nets that the sign-off goal ``nets_rerouted`` takes.

The mapping of section 3 reconnects these nets:

=====================================  =====
Kind                                   Nets
=====================================  =====
New nets of the patch                  15
Field bits                             13
Reset                                  1
Old D nets of bits 29 to 31            3
Tie nets of the used spares            8
Total                                  40
=====================================  =====

The tie net count follows the clusters used. On the routed 1.2 base the
two parameter-stage clusters are nearest, so it will differ, and the goal
must be set from that run's figure.

5 Stage
=======

``make eco-metal`` builds ``build/metal/flow/6_final.odb``, ``.def``,
``.v`` and ``.gds`` from ``build/flow/6_final.odb`` and
``make eco-metal-900`` builds ``build/metal_900/flow`` from
``build/flow_900/6_final.odb``. Each grade's own core period is used. The
patched synthesis of the grade must exist (``make metal-synth`` or
``metal-900-synth``). The stage's scripts are:

=================================  =================================================
Script                             Work
=================================  =================================================
``flow/eco_metal.tcl``             Lists the block, reconnects, writes the patched DEF
``flow/eco_metal.py``              Comparison, search by function, spare mapping
``flow/metal_route.tcl``           Route of the changed nets, and splice
``flow/eco_metal_final.tcl``       Database, DEF and Verilog from the routed DEF
``flow/eco_metal_timing.tcl``      Extracted slack of the three registers
=================================  =================================================

The database is written from the routed DEF in a session of its own, so
the base's fill, taps and every unchanged wire are read back as they were,
and nothing is placed or routed in it. Spare cells and tie nets get
dont_touch again, because DEF does not carry it.

The revision's reports are ``eco_metal_plan.txt`` (registers, nets and
gates), ``eco_metal_figures.txt`` (cells added, removed, resized and moved,
and nets reconnected), ``eco_metal_timing.txt`` (setup at SS and hold at
FF of the three registers) and ``eco_metal_paths_ss.txt`` and
``eco_metal_paths_ff.txt`` (their paths).

6 Status
========

The synthesis comparison ran on the release 1.2 netlists. The search,
mapping and reconnection ran on the 1.2 placed database, with cells
added, removed, resized and moved all 0. The database and timing sessions
ran there on the patched DEF as a smoke test, and their slack figures
mean nothing before the clock tree. The route of the changed nets, the
GDS, the timing of the changed paths on a routed revision and the sign-off
of both grades have not been run, so no slack is given here.
