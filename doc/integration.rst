.. ============================================================================
.. integration.rst
.. Torne-ATS integration notes for the switch
.. ============================================================================

============================
Torne-ATS integration notes
============================

1 Design
========

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of the 16-port
automotive TSN switch. It is delivered as one flat hard block in ASAP7 with 17
SRAM macros, 338 signal pins on its four edges and supply pins on M8 and M9.
Descriptors enter on the west edge, frames leave on the east edge, and
configuration reaches the block over the register ring on the south edge. The
ports, words, registers and cycle timing are given in the Torne-ATS interface
specification. The design behind them is given in the Torne-ATS
specification.

The block is delivered in two revisions with the same ports, outline, pins
and supply pins. The base revision is named ``torne_ats``, and the ECO
revision ``torne_ats-eco`` adds the traffic-class-7 override of section 11.
Both keep the module name ``torne_ats``, so the chip instantiates either one
in the same way.

A third configuration, the 900 MHz speed grade ``torne_ats_900``, implements
the RTL of the base revision again at a core period of 1.111 ns, in the same
outline and with the same pins and supply pins. Section 12 describes it.

Both revisions were built from an empty build folder in one run of ``make
-j2 signoff-base signoff-eco`` on commit ba8e190 and signed off on commit
d0ba069, release 1.1 (run record Release 1.1, section "The 800 MHz
revisions"). The base revision's stages up to the clock tree read the same
inputs as in release 1.0. The route stage ends after two router iterations,
and its wires serve only the extraction for the ECO stage. That stage
repaired slew and load on those parasitics, split the loads of five pins
near the slew limit, repaired hold to an 8 ps margin with 373 buffers and
then routed every net again from the global route, ending with no
violation. The figures of the base revision are read from the final
database of that run or taken from the base revision's sign-off of it, as
stated with each figure.

The sign-off of the base revision gave SIGNOFF PASS with 28 checks passed,
and the base revision is signed off. The project's own checks on its final
database passed in the same make: the four-state check after reset, the
floorplan checks of the placed and the final database, the clock report
(section 3) and the shift simulation through all 16 chains (section 9).

The ECO revision is built by ``make eco-tc7`` from the database of the base
revision's ECO stage (run record Class-7 override ECO on the signed-off
base). Its sign-off gave SIGNOFF PASS with 29 checks passed. Both revisions
are therefore signed off. The floorplan check and the shift simulation
through all 16 chains passed on the final database of the ECO revision in
the same make. Its figures are taken from its sign-off or read from its
final database, in the same way as those of the base revision. Release 1.0
(commit 8e49630) signed off both revisions with the constraints and flow of
that time; its figures are in its run record. In these notes "the release
run" of the 800 MHz revisions is the release 1.1 run unless release 1.0 is
named.

1.1 Figures
-----------

The main figures of the block are listed below. Timing, clock, drop, power
and layout check figures of each revision come from its sign-off in release
1.1, and the cell figures are read from its final database of that run.
Figures that rest on the typical-only SRAM views are estimates, as noted
with each.

.. table:: Block figures, release 1.1

   ================================= ===================== ======================= =======================
   Figure                            Limit                 Base                    ECO revision
   ================================= ===================== ======================= =======================
   setup slack, func, SS             >= 0                  +128.8 ps               +133.9 ps
   setup slack, shift, SS            >= 0                  +1,018.3 ps             +1,018.2 ps
   hold slack, SS, TT, FF            >= 0                  +4.9, +11.0, +7.1 ps    +5.1, +12.9, +6.9 ps
   clock slew at TT                  <= 60 ps              32.9 ps                 32.5 ps
   port register skew, SS            5% of the period      22.6 ps                 23.2 ps
   static drop, worse rail, TT       <= 3% each            2.20%, estimate         2.20%, estimate
   power, workload run, TT                                 118.4 mW, estimate      118.4 mW, estimate
   DRC, LVS                          clean                 clean                   clean
   standard cells                    about 50,000          55,360 and 4,801 taps   55,460 and 4,801 taps
   SLVT share                        <= 35% of cells       17.3%                   17.3%
   utilization                       56% at RTL freeze     58.4%                   58.4%
   signal wire                                             413,306 um              415,037 um
   ================================= ===================== ======================= =======================

The worst setup path of the functional mode at SS runs from the read index of
the descriptor FIFO into the enable of an entry's clock gate, as in the
earlier passes. In the shift mode the reset pins are timed as tester inputs
(section 10.5), and the worst setup path runs inside the ring node, from
``u_ring_node.access_write_data[60]_reg`` to
``u_config.config_param_write_data[60]_reg``, a crossing from ``ring_clk``
to ``clk`` under its maximum delay of 1.25 ns. The worst hold path at SS runs from ``scan_in[5]`` into the scan
input of ``g_group[2].u_release_group.clamp_half[7]_reg``, in both modes; it
is a port path, whose reference register the sign-off chooses for itself,
and the flow's own scenes read it about 4 ps higher. The worst hold path at
FF ends at a data input of ring 6's SRAM, so the FF hold figure is an
estimate as well. The port register skew is the largest distance of the
clock arrival at any of the 313 registers on port paths of ``clk`` from the
mean arrival of section 3. Over all 9,730 registers of ``clk`` the arrivals
spread over 40.4 ps at SS (41.4 ps in the ECO revision). The DRC deck of the
command ran on 74 of the die's 368 windows, as in every run, and found no
marker outside the 17 rules that stock blocks break too. The SLVT share
counts SLVT cells among the standard cells without taps and fill
(``scripts/slvt_share.tcl``: 9,590 of 55,360 and 9,594 of 55,460).

In the ECO revision the worst setup paths of both modes and the worst hold
path at SS are the same as in the base revision. Its worst hold path at FF
runs between two scan flops of the descriptor FIFO, from
``u_desc_fifo.entry_descriptor[372]_reg`` into the scan input of
``entry_descriptor[79]_reg``.

2 Position in the switch
========================

Each interface faces the unit that drives or receives it, as listed below.

.. table:: Neighbours by edge

   ====== ======================= ============================================ ==========================================
   Edge   Interface               Ports                                        Neighbour
   ====== ======================= ============================================ ==========================================
   west   core clock and reset    ``clk``, ``rst_n``                           switch core clock and reset
   west   descriptor              ``desc_valid``, ``desc_data``,               ingress classifier, adjacent
                                  ``desc_ready``
   west   time                    ``time_now``                                 time-sync unit
   east   release, group 0 to 3   ``relg_valid``, ``relg_data``,               egress, across the die
                                  ``relg_ready``
   north  drop                    ``drop_valid``, ``drop_pointer``             buffer manager
   south  register ring           ``ring_clk``, ``ring_rst_n``,                previous and next node of the ring
                                  ``ring_in_*``, ``ring_out_*``
   south  scan                    ``scan_en``, ``scan_mode``, ``scan_in``,     test controller
                                  ``scan_out``
   ====== ======================= ============================================ ==========================================

The arrival time in each descriptor is stamped by the MAC at the
start-of-frame delimiter and is compared directly with ``time_now``. The MAC
stamps and the time-sync unit must therefore count the same nanoseconds of one
time base. How far an arrival time may lag ``time_now`` is bounded in the
Torne-ATS interface specification, section 3.2.

Release group *g* serves egress ports 4\ *g* to 4\ *g* + 3. The drop bus has
no ready. The buffer manager must take one pointer in each cycle in which
``drop_valid`` is high, and that can be consecutive cycles. The block
forwards the ring packets of other nodes one ``ring_clk`` cycle after they
arrive, which adds one ring cycle to each pass around the ring.

3 Clocks
========

The block has two clocks, listed below. They are asynchronous to each other.

.. table:: Clocks

   ============ ================== ===================== ========== ========== ================================
   Clock        Pin                Source                func       shift      Registers
   ============ ================== ===================== ========== ========== ================================
   ``clk``      west, y = 122.5 um switch core clock     1.25 ns    10 ns      core, scan chains 0 to 14
   ``ring_clk`` south, x = 10.1 um register ring clock   10 ns      10 ns      ring node, scan chain 15
   ============ ================== ===================== ========== ========== ================================

``ring_clk`` need not be derived from the core clock or kept in phase with it.
Each port is timed on the clock of the logic behind it, and the crossings
between the two domains lie inside the block. The chip therefore has no path
to time between ``clk`` and ``ring_clk`` at the boundary. Both clocks are
timed with 38 ps of setup uncertainty, 10 ps of hold uncertainty and 5%
on-chip variation.

The port budgets of section 5 are set against the mean clock arrival at the
registers inside the block. The chip clock tree must deliver each clock to the
neighbours' registers with the same latency as to those registers, or the
difference must be taken out of the neighbours' budgets. The mean arrivals of
the base revision, from its sign-off in release 1.1, are listed below. Each
is counted from the clock edge at the input of the assumed port driver
(section 5.1), whose delay it includes, to the registers' clock pins, midway
between early and late. They are the same in both modes.

.. table:: Mean register clock arrival, base revision, release 1.1

   ============ ========== ========== ==========
   Clock        SS         TT         FF
   ============ ========== ========== ==========
   ``clk``      354.1 ps   267.5 ps   219.5 ps
   ``ring_clk`` 80.4 ps    63.0 ps    53.7 ps
   ============ ========== ========== ==========

The session that writes each hand-off SDC (section 10.5) measures the same
figures and prints them at the head of the file. ``scripts/mode_clocks.tcl``
measured them again on the final databases of release 1.1 and their SPEF,
with the committed constraints of each mode in OpenROAD and the cell
libraries of one corner at a time (``make measure-torne_ats``). In both modes
it clocks all 9,841 registers (9,730 on ``clk`` and 111 on ``ring_clk``) and
gives the means above to within 0.01 ps. The shift constraints of release 1.0
left the 5,675 registers behind the clock gates unclocked in OpenSTA, so the
shift SDC of that release gave a mean of ``clk`` over 4,055 registers only
(356.1 ps at SS); the shift constraints now clock every register
(section 10.5), and the shift mean equals the functional one.

The project's clock report (``make clock-report``) estimates the wires from
placement and keeps the 17 SRAM clock pins apart, because they are clocked
ahead of the registers on purpose (run record Fourth pass from the clock tree
to sign-off). On the final database of release 1.1 it reads 34.4 ps of
register skew at SS and 27.9 ps at FF against its limit of 62.5 ps (5% of the
period), with the SRAM clock pins between 345.0 and 396.5 ps at SS. The
sign-off command, on the extracted parasitics, measured the 40.4 ps of
section 1.1.

The ECO revision keeps the clock tree of the base revision, so its arrivals can
differ only through the few cells and wires that it changes. Its mean
arrivals, from its sign-off in release 1.1 and counted in the same way, are
listed below. They lie within 0.3 ps of those of the base revision.

.. table:: Mean register clock arrival, ECO revision, release 1.1

   ============ ========== ========== ==========
   Clock        SS         TT         FF
   ============ ========== ========== ==========
   ``clk``      354.4 ps   267.7 ps   219.8 ps
   ``ring_clk`` 80.5 ps    63.0 ps    53.7 ps
   ============ ========== ========== ==========

4 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a
two-stage synchronizer on its own clock, and every register resets
synchronously. Each clock must therefore run while its reset is asserted, and
a reset pin must stay low for at least two rising edges of its clock. The
cycles in which each domain enters and leaves reset, and what a core reset
alone and a ring reset alone do at the ports, are defined in the Torne-ATS
interface specification, section 7. In the functional mode the
pin-to-synchronizer path of each reset is held to 1.25 ns inside the block.

The switch must observe the following rules:

* ``rst_n`` is asserted together with the reset of the buffer manager. A core
  reset empties the descriptor FIFO and the queues without returning their
  pointers, and the buffer manager reclaims them only by its reset.
* The ring master accepts the "core not ready" status while the core is in
  reset or initializing its memories, and repeats the request later.
* ``ring_rst_n`` can be asserted alone at any time without disturbing
  traffic. The request that the node holds is lost without an answer, and
  the ring master must time out and repeat it.
* The two resets can be asserted and released in any order.
* ``scan_mode`` is held at 0 in functional operation, because it routes both
  reset pins past their synchronizers.

5 Port timing
=============

5.1 Budgets
-----------

The block is timed with the external delays below at the slow corner (SS,
0.63 V, 100 C). An input delay is the time that the neighbour takes from its
clock edge to the block's pin. An output delay is the time that the block
leaves to the neighbour from its pin to the next clock edge. The share left
inside the block is derived in the Torne-ATS specification, section 2.3.

.. table:: External delays assumed by the block

   ====================================== ============ ============ ============
   Ports                                  Clock        Input delay  Output delay
   ====================================== ============ ============ ============
   ``desc_valid``, ``desc_data``          ``clk``      500 ps
   ``desc_ready``                         ``clk``                   500 ps
   ``time_now``                           ``clk``      500 ps
   ``relg_ready``                         ``clk``      625 ps
   ``relg_valid``, ``relg_data``          ``clk``                   625 ps
   ``drop_valid``, ``drop_pointer``       ``clk``                   560 ps
   ``ring_in_valid``, ``ring_in_data``    ``ring_clk`` 5 ns
   ``ring_out_valid``, ``ring_out_data``  ``ring_clk``              5 ns
   ====================================== ============ ============ ============

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 4 fF. A longer route to a neighbour must be buffered on the
chip side. Every signal port meets a buffer at its pin inside the block. The
minimum external delay is 0 on all ports. The block meets hold for inputs that
change at the clock edge, and its outputs are held only up to that edge. A
neighbour with a hold requirement at its inputs must cover it on its side.

The worst slack of each interface of the base revision is listed below, in
the functional mode, setup at SS and hold at FF, where each is smallest. The
sign-off figures are taken from the endpoint slacks of the base revision's
sign-off in release 1.1, on the final database and its SPEF, by
``scripts/port_slack.py``. Because the sign-off keeps only the worst path of
each endpoint, every interface was also timed in OpenROAD by
``scripts/port_slack.tcl`` on the same database, SPEF and committed
functional constraints, with the cell libraries of one corner at a time and
the worst path from or to each group of ports (``make measure-torne_ats``).
Both give the same figures, with the same start and end points.

.. table:: Worst port slack, base revision, release 1.1

   ====================================== ============ ============ ============ ============
   Ports                                  Setup, SS    Setup, SS    Hold, FF     Hold, FF
                                          sign-off     OpenROAD     sign-off     OpenROAD
   ====================================== ============ ============ ============ ============
   ``desc_valid``, ``desc_data``,         +289.4 ps    +289.4 ps    +16.0 ps     +16.0 ps
   ``time_now``
   ``desc_ready``                         +399.2 ps    +399.2 ps    +68.0 ps     +68.0 ps
   ``relg_ready``                         +352.8 ps    +352.8 ps    +12.2 ps     +12.2 ps
   ``relg_valid``, ``relg_data``          +151.0 ps    +151.0 ps    +43.5 ps     +43.5 ps
   ``drop_valid``, ``drop_pointer``       +261.4 ps    +261.4 ps    +56.0 ps     +56.0 ps
   ``ring_in_valid``, ``ring_in_data``    +4,527.5 ps  +4,527.5 ps  +12.2 ps     +12.2 ps
   ``ring_out_valid``, ``ring_out_data``  +4,684.1 ps  +4,684.1 ps  +37.1 ps     +37.1 ps
   ====================================== ============ ============ ============ ============

The tightest output is ``rel1_valid``, on its path from the synchronized core
reset register ``u_core_reset.stage1_q_reg``, because the 625 ps output delay
leaves the least room. Its slack is 80 ps below that of release 1.0
(+231.0 ps). At SS the path reaches the pin at 821.5 ps against a required
972.5 ps, through the reset gate of the synchronizer, a BUFx5 of fanout 8 and
an INVx1 of fanout 5 in release group 1 whose output slew is 129.7 ps. The
cause of the change from release 1.0 was not traced; the drop and descriptor
outputs, which start at the same register, lost 72 and 14 ps.

The worst slack of each interface of the ECO revision is listed below. It was
measured in the same two ways on the ECO revision's final database of
release 1.1 and taken from its sign-off (``make measure-torne_ats-eco``).
Both give the same figures, and every worst path starts and ends where it
does in the base revision, except that the worst ring input setup path ends
at another bit of the same register.

.. table:: Worst port slack, ECO revision, release 1.1

   ====================================== ============ ============ ============ ============
   Ports                                  Setup, SS    Setup, SS    Hold, FF     Hold, FF
                                          sign-off     OpenROAD     sign-off     OpenROAD
   ====================================== ============ ============ ============ ============
   ``desc_valid``, ``desc_data``,         +286.7 ps    +286.7 ps    +16.9 ps     +16.9 ps
   ``time_now``
   ``desc_ready``                         +400.4 ps    +400.4 ps    +67.8 ps     +67.8 ps
   ``relg_ready``                         +352.3 ps    +352.3 ps    +11.0 ps     +11.0 ps
   ``relg_valid``, ``relg_data``          +149.9 ps    +149.9 ps    +43.5 ps     +43.5 ps
   ``drop_valid``, ``drop_pointer``       +259.8 ps    +259.8 ps    +55.8 ps     +55.8 ps
   ``ring_in_valid``, ``ring_in_data``    +4,526.2 ps  +4,526.2 ps  +12.0 ps     +12.0 ps
   ``ring_out_valid``, ``ring_out_data``  +4,683.3 ps  +4,683.3 ps  +37.6 ps     +37.6 ps
   ====================================== ============ ============ ============ ============

5.2 Descriptor handshake
------------------------

``desc_ready`` is an AND of registers and depends on no input. It may reach
the pin up to 712 ps after the clock edge (1,250 ps less the 500 ps output
delay and the 38 ps uncertainty), while ``desc_valid`` must be at the pin
within 500 ps. ``desc_valid`` must therefore come from a register in the
classifier and must not wait for ``desc_ready`` of the same cycle.

5.3 Release handshake
---------------------

The release buses have a ready latency of one cycle (Torne-ATS interface
specification, section 4.3). ``relg_valid`` can be high in a cycle only if
``relg_ready`` was high in the cycle before, and every cycle with
``relg_valid`` high transfers one word, whatever ``relg_ready`` is in that
cycle. The receiver must therefore take one more word in the first cycle in
which it holds ``relg_ready`` low.

``relg_ready`` must come from a register at the receiver, because the 625 ps
budgets leave no time for a path from ``relg_valid`` to ``relg_ready`` across
the die. A receiver that forms ``relg_ready`` from its registered occupancy
alone must lower it while fewer than two of its entries are free. It needs at
least two entries, and three to take a word in every cycle while it passes one
on in every cycle.

6 Outline and pins
==================

6.1 Outline
-----------

The outline is sized by ``flow/floorplan.tcl`` from the scan-replaced netlist
to 56% utilization with the macros counted, at a core aspect of 3:2. The
figures read from the base revision's final database of the release run are
listed below.
The die, the core and the macros are the same as in the third pass.

.. table:: Outline, base revision

   ====================== ================================================
   Item                   Value
   ====================== ================================================
   die                    223.074 x 150.390 um
   core                   218.754 x 146.070 um, origin (2.160, 2.160) um
   core margin            2.160 um on each side
   core aspect            1.498
   standard cells         55,326 and 4,801 taps, 8,869 um2 together
   macros                 17, 9,785 um2
   utilization            58.4% of the core, macros counted
   ====================== ================================================

Fill cells are not counted. The clock tree and the port and hold buffers raise
the utilization above the 56% of the floorplan. The final database holds 537
cells fewer than the third pass. Its rebuilt clock tree took 879 fewer hold
buffers, and its ECO stage added 295.

The macros stand in two rows against the north and south core edges, as the
Torne-ATS specification, section 10.2, describes. Their extents in the final
database are listed below.

.. table:: Macro rows, base revision

   ====== ========================================= ====================== ======================
   Row    Macros from west to east                  x span                 y span
   ====== ========================================= ====================== ======================
   north  4 bucket, 1 group, 4 ring memories        11.160 to 196.914 um   106.200 to 148.200 um
   south  4 parameter, 4 ring memories              15.660 to 196.914 um   2.160 to 44.160 um
   ====== ========================================= ====================== ======================

Both rows stop 24 um short of the east core edge, which leaves a channel for
the release output logic behind the east pins.

6.2 Pins
--------

Each interface is restricted by ``flow/floorplan.tcl`` to a band of its edge,
and the pin placer packs its pins near the cells that they serve, as close as
two tracks (0.096 um) apart. Pins on the west and east edges are on M4 and
those on the north and south edges on M5, and each pin shape is 0.084 um deep
and 0.024 um wide. The bands follow from the macro positions by the rules of
the floorplan script. The bands and the placed positions in die coordinates,
read from the final database of the base revision, are listed below. Every
pin lies where it lay in the third pass.

.. table:: Pins by edge, base revision

   ====== ===== ===== ========================= ============================ ======================================
   Edge   Layer Pins  Interface                 Band allowed                 Placed at
   ====== ===== ===== ========================= ============================ ======================================
   west   M4    119   ``clk``                   whole edge                   y = 122.51 um
   west   M4          ``rst_n``, descriptor,    whole edge                   y = 71.63 to 82.86 um
                      time
   east   M4    148   release group 0           y = 87.20 to 147.23 um       y = 87.28 to 90.73 um
   east   M4          release group 1           y = 76.20 to 85.20 um        y = 76.24 to 79.69 um
   east   M4          release group 2           y = 65.18 to 74.20 um        y = 70.67 to 74.12 um
   east   M4          release group 3           y = 3.16 to 63.18 um         y = 59.63 to 63.08 um
   north  M5    17    drop                      x = 88.96 to 115.53 um       x = 110.80 to 112.33 um
   south  M5    54    ``scan_in``               x = 3.16 to 13.66 um         x = 3.18 to 4.62 um
   south  M5          ring, ``scan_en``,        x = 3.16 to 13.66 um         x = 10.09 to 13.64 um
                      ``scan_mode``,
                      ``scan_out``
   ====== ===== ===== ========================= ============================ ======================================

The pins are placed by the floorplan stage on each run of the flow. The block
LEF of each revision gives the positions that hold for it. The
ECO revision keeps the pins of the base revision, because its sign-off holds
the outline, the pins, their order and the ports frozen against the routed
base.

7 Power
=======

7.1 Supply pins
---------------

The block has one power domain with the nets ``VDD`` and ``VSS``. Its supply
pins are the M8 and M9 straps of the grid that ``flow/pdn.tcl`` builds. The M8
straps run across the whole core width and the M9 straps across its whole
height, and they end at the core boundary, 2.16 um inside the die edge. On
each layer a ``VSS`` strap and a ``VDD`` strap form a pair with 1.6 um between
them, and the pairs repeat every 21.6 um. The straps read from the final
database of the base revision are listed below. They are the same as in the
third pass.

.. table:: Supply pins, base revision

   ===== =========== ======== ============== ============= =========================================
   Layer Direction   Width    Pitch per net  Straps        First strap centre
   ===== =========== ======== ============== ============= =========================================
   M8    horizontal  1.6 um   21.6 um        7 VDD, 7 VSS  ``VSS`` y = 5.16 um, ``VDD`` y = 8.36 um
   M9    vertical    1.6 um   21.6 um        10 VDD,       ``VSS`` x = 5.16 um, ``VDD`` x = 8.36 um
                                             10 VSS
   ===== =========== ======== ============== ============= =========================================

The ECO revision keeps the layers V7 to M9 of the base revision unchanged, so
its supply pins are the same. The grid below the pins is listed in the next
table for reference. The M5 straps also reach the M4 supply pins of the
macros.

.. table:: Grid below the supply pins

   ====== ============================= ========== ==========
   Layer  Use                           Width      Pitch
   ====== ============================= ========== ==========
   M1, M2 rails along the cell rows     0.018 um   row
   M5     vertical straps               0.120 um   5.4 um
   M5     vertical straps over macros   0.120 um   2.16 um
   M6     horizontal straps             0.288 um   5.4 um
   M7     vertical straps               0.544 um   10.8 um
   ====== ============================= ========== ==========

7.2 IR drop
-----------

The static drop limit is 3% of the supply on each rail, from the chip's supply
down to the cell rails. The drops of the chip grid and of the block's grid
add, and the limit is shared between the levels. The share of the block is
its measured drop from its M8 and M9 pins to its rails, and the chip grid may
use what remains of the 3%. The sign-off limits of the block
(``signoff/torne_ats.limits.toml``) hold the block alone to 3% per rail, which
only bounds its share from above.

The drop is judged at the typical corner (0.7 V, so 21 mV on each rail), with
each instance's power over the testbench's workload run, 3 mW added for each
SRAM macro, and the supply fed at the block's M9 pins. The figures of both
revisions, each from its sign-off in the release run, and the share that
the base revision leaves to the chip are listed below. They rest on the typical-only
SRAM views and are estimates.

.. table:: Static drop and chip share

   ====== ==================== ====================== ====================
   Rail   Block, base          Left to the chip grid  ECO revision
   ====== ==================== ====================== ====================
   VDD    2.15% (15.0 mV)      0.85%                  2.15% (15.0 mV)
   VSS    2.20% (15.4 mV)      0.80%                  2.20% (15.4 mV)
   ====== ==================== ====================== ====================

The worst drop of each rail lies at an SRAM of the north row in both
revisions, the group memory on ``VDD`` and bucket memory 3 on ``VSS``. The
share that binds the chip is that of the revision in use. Rounded to 0.01%,
the ECO revision leaves the chip grid the same 0.85% on ``VDD`` and 0.80% on
``VSS``. For reference, the final stage's own analysis at SS (0.63 V), with
the tool's default activity, read 3.63% on ``VDD`` and 3.00% on ``VSS`` for
the base revision, and 3.62% and 3.00% for the ECO revision. That analysis
is not the judged figure.

7.3 Power
---------

The power of each revision over the testbench's workload run at TT, from its
sign-off in the release run, is listed below. The activity is that of the 5,000 ns
of the workload run in a simulation without cell delays, so glitch power is
left out. Each SRAM macro is counted at the power of its typical Liberty
view, and a further 3 mW per macro, 51 mW for the 17 macros, is added as the
sign-off limits state. That 3 mW is an assumption, made because the macros
have only typical views. The macro rows and the total are therefore
estimates.

.. table:: Power over the workload run, TT

   ============================== ============ ============
   Part                           Base         ECO revision
   ============================== ============ ============
   clock network                  8.4 mW       8.4 mW
   registers                      5.2 mW       5.2 mW
   combinational logic            4.1 mW       4.1 mW
   SRAM macros, Liberty views     49.7 mW      49.7 mW
   SRAM macros, 3 mW each         51.0 mW      51.0 mW
   total                          118.4 mW     118.4 mW
   ============================== ============ ============

Leakage accounts for 2.4 mW of the total in each revision. The ECO revision
draws 0.02 mW more than the base revision over the same run.

8 Routing layers
================

Signals inside the block route on M1 to M7, and clock nets on M4 to M7. M8 and
M9 carry only the supply straps. The chip reaches the signal pins on M4 and
M5 from outside the block, and chip routes are not planned across it. The
block LEF obstructs every layer over the whole outline. In the final database
of the base revision the wires lie on M2 to M7, and M1 carries only the vias
down to the cell pins, as the routing check of the sign-off command found.
The clock nets are guided on M4 to M7, but the final DEF of the release 1.0
run held 15,506 um of their 29,754 um of wire on M2 and M3; this was not
measured again on the databases of release 1.1. The last detailed
route of the base revision ended with no violation.

9 Scan
======

The block uses full scan with 16 chains. They are stitched by location after
global placement and rebuilt along the clock tree once it stands. Chain *n*
runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``ring_clk``. In functional operation ``scan_en`` and
``scan_mode`` must be held at 0. In the shift mode both are 1 and both clocks
run at 10 ns. The chains of the base revision, traced through its final
database of the release run from each ``scan_in`` pin to its ``scan_out``
pin, are listed below.
They are the same as in the third pass.

.. table:: Scan chains, base revision

   ============ ============ ========== =================================================
   Chains       Clock        Flops      Polarity
   ============ ============ ========== =================================================
   0 to 14      ``clk``      640 to 658 chains 0, 2, 4, 5, 6, 11, 12 and 14 invert
   15           ``ring_clk`` 111        inverting
   ============ ============ ========== =================================================

The chains hold 9,841 scan flops, which are all the flops of the netlist.
Every flop is an ``SDFHx1``, which has only an inverted output, and the chains
hold buffers but no inverter, so a chain inverts when it holds an odd number
of flops. The chain lengths and polarities change whenever the design is
placed again, so the pattern tools must take them from the hand-off netlist of
the revision in use. In the release run the shift simulation through every
chain of the base revision's final netlist (``make scan-check``) passed 17 of
17 checks, and so did the one through the final netlist of the ECO revision.

In the shift mode the scan inputs are timed for data launched up to 2 ns
after the clock edge, and the scan outputs for data sampled up to 2 ns before
the next edge. The ring outputs are timed with 500 ps of output delay on
``ring_clk`` in that mode, because the bypassed ring reset reaches them.
Both reset pins are timed there as tester inputs with 500 ps of input delay.
The capture cycle, with ``scan_en`` at 0 and ``scan_mode`` at 1, is not one
of the signed-off modes.

10 Hand-off views
=================

``make handoff`` writes the views of both revisions from each revision's final
database, the base revision from ``build/flow`` and the ECO revision from
``build/eco/flow``. ``make handoff-torne_ats`` and
``make handoff-torne_ats-eco`` write one revision each. Each target first
brings the stages of its revision up to date, and each view is written again
only when the content of one of its inputs changes (database, SPEF,
constraints or script). The views are placed under
``build/handoff/<revision>/`` and are not kept in the repository. They are
listed below.

.. table:: Hand-off views of one revision

   ========= =========================================== ===================================================
   View      Files                                       Written by
   ========= =========================================== ===================================================
   layout    ``<revision>.gds``                          the GDS stage, copied
   abstract  ``<revision>.lef``                          ``flow/views.tcl``, slow session
   timing    ``<revision>_ss.lib``, ``_tt.lib``,         ``flow/views.tcl``, one session per corner
             ``_ff.lib`` (late),
             ``<revision>_ss_early.lib``,
             ``_tt_early.lib``, ``_ff_early.lib``
             (early)
   netlist   ``<revision>.v``                            the final stage, copied
   SPEF      ``<revision>_ss.spef``, ``_tt.spef``,       the final stage, copied once per corner
             ``_ff.spef``
   SDC       ``<revision>_func.sdc``,                    ``flow/views.tcl``, one session per mode
             ``<revision>_shift.sdc``
   ========= =========================================== ===================================================

The views of both revisions of release 1.1 were written from the final
databases of its release run, in the run's clone on commit d0ba069, by the
``make handoff-<revision>`` step of ``make measure-<revision>``, which then
runs every check that this section reports on them (``mk/measure.mk``).
``scripts/view_files.py`` compares the layout, abstract, timing view
headers, early against late views, netlist and SPEF with the revision's
final database and DEF, and all 23 of its checks passed for each revision.
``scripts/view_timing.tcl`` times the views in plain OpenSTA, and its
figures are given in sections 10.3 and 10.5.

The corners of the views are those of the kit's cell libraries, as listed
below. The SRAM macros have one typical view, which every corner uses with
the doubled derate of the constraints (10% early and late). Every figure that
rests on an SRAM path, an SRAM power or the SRAM layout is therefore an
estimate.

.. table:: Corners of the views

   ====== ======= ===========
   Corner Voltage Temperature
   ====== ======= ===========
   SS     0.63 V  100 C
   TT     0.70 V  25 C
   FF     0.77 V  0 C
   ====== ======= ===========

``make views`` still writes the SS and FF timing views and the LEF of the base
revision under ``build/flow/views`` for ``make signoff``, with the same
script.

10.1 Layout
-----------

The GDS is streamed by KLayout from the final DEF with the kit's cell layouts.
Its top cell is ``torne_ats`` and its extent is the die. The kit has no layout
for the fakeram and fakeregfile macros, so their cells are empty in the GDS
and must be replaced by the memory layouts at the chip level.

10.2 Abstract
-------------

The LEF is written by ``write_abstract_lef -bloat_occupied_layers`` on the
final database. It holds the outline of the die, the 338 signal pins as
placed, the ``VDD`` and ``VSS`` pins as the M8 and M9 straps of section 7.1,
and an obstruction over the whole outline on every layer that the block uses.
In the views of the release run every signal pin has the shape and position
of its pin in the final DEF, each supply net has 7 straps on M8 and 10 on
M9, and the obstruction covers the die on M1 to M9 and on the six
threshold-voltage implant layers.

10.3 Timing views
-----------------

Each corner has two Liberty views, written by ``write_timing_model`` in one
OpenROAD session that holds the final database, its SPEF and the cell
libraries of that corner only. With several corners loaded, the fast view
would take the slow clock-to-output delays. The late view
(``<revision>_<corner>.lib``) gives the latest arrival at every output and is
read for maximum delays. The early view (``<revision>_<corner>_early.lib``)
gives the earliest arrival and is read for minimum delays, because
``write_timing_model`` builds every clock-to-output arc from the latest
arrival only. Both views name one cell, ``torne_ats``, in libraries named
after the revision and corner (``torne_ats_ss`` and ``torne_ats_ss_early``,
``torne_ats_eco_ss`` and so on), in ps and fF. They have the same pins and
arcs and differ only in their clock-to-output delay tables. Their nominal and
operating conditions are copied from the corner's cell library, because
``write_timing_model`` labels every view 0.70 V and 25 C.

The session reads the functional constraints without their
``set_driving_cell`` and ``set_load`` and with a source latency of 0. A
driving cell would be counted into every arc from the clock port and make the
view's hold look better than the block's. The output tables are indexed by
the load, so the 4 fF of the constraints would otherwise be counted a second
time. The arcs therefore carry the block's own insertion delay and no driver
or load, and the chip adds its own.

The views carry the block's on-chip variation derate (5%, 10% on the SRAM
macros). ``write_timing_model`` leaves the derates out, and a chip's
``set_timing_derate`` scales the output and clock tree arcs of a view but none
of its setup and hold arcs, which would leave the inputs optimistic by about
5% of the block's clock and data delay (22.6 to 28.6 ps of setup slack at the
``clk`` inputs of the speed grade at SS). The session therefore moves every
arc to the derated timing of the block: the output tables of the late view to
the late arrival and those of the early view to the early arrival, the setup
and hold arcs to the derated slack at the pin, and the clock tree arcs to the
derated range of the insertion delay. The chip must not derate the view's
cell again.

A chip reads and constrains the views as listed below.

.. table:: Chip settings for the timing views

   ================== ==========================================================
   Item               Setting
   ================== ==========================================================
   libraries          ``read_liberty -max <revision>_<corner>.lib`` and
                      ``read_liberty -min <revision>_<corner>_early.lib``
   derate             ``set_timing_derate -early 1.0`` and ``-late 1.0`` on the
                      block's instance, beside the chip's own derate
   clocks             propagated into the view's clock pins
   drivers and loads  the chip's own
   reset pins         bounded by the chip, see below
   shift mode         netlist, SPEF and shift SDC, timed flat
   ================== ==========================================================

The views model the functional mode only. The reset pins ``rst_n`` and
``ring_rst_n`` are bounded in the constraints by a maximum delay of one core
period without clock latency, which no arc of a view can carry. Their setup
arcs subtract the block's insertion delay, so the chip must bound the path to
each reset pin itself. ``scripts/reset_slack.tcl`` gives the slack of each
bound in flat timing with the hand-off SDC.

``scripts/view_timing.tcl`` compares the views with the flat timing of the
block at a test top that takes the drivers, loads and global derates of the
hand-off SDC and times the view's instance without derate. Each input is
timed from the ideal edge of its own clock. The script fails when a
difference exceeds 10 ps with the drivers, or 2 ps without them
(``VIEW_DRIVERS=0``). Both runs are made, since the drivers' slew at the
view's pins, which the scalar clock and check arcs cannot follow, can hide a
fault of a few ps. The release run's figures are listed below, as flat minus
view for arrivals and view minus flat for slacks, so that a positive figure is
optimistic except for early arrivals.

The figures of the views of release 1.1 are listed below. Both revisions
gave the same ranges to within 0.1 ps, and the table gives the range over
both.

.. table:: Timing views against flat timing with the assumed drivers, base and ECO revision, release 1.1 (ps)

   ============ ==================== ============ ============ ============
   Clock        Figure               SS           TT           FF
   ============ ==================== ============ ============ ============
   ``clk``      late output arrival  +1.7 to +2.0 -0.4 to 0.0  -1.0 to -0.6
   ``clk``      early output arrival +1.2 to +1.5 -0.4 to -0.1 -1.0 to -0.7
   ``clk``      input setup slack    +2.4 to +4.7 +2.9 to +4.2 +2.8 to +3.6
   ``clk``      input hold slack     -3.4 to -1.3 -3.6 to -2.4 -3.3 to -2.5
   ``ring_clk`` late output arrival  +5.7 to +5.9 +3.3 to +3.6 +1.8 to +2.0
   ``ring_clk`` early output arrival +4.2 to +4.3 +2.6         +1.4 to +1.5
   ``ring_clk`` input setup slack    -0.6 to +0.9 0.0 to +0.5  0.0 to +0.8
   ``ring_clk`` input hold slack     +1.3 to +2.6 +0.6 to +1.2 -0.1 to +0.6
   ============ ==================== ============ ============ ============

The largest difference with the drivers is 5.9 ps, at ``ring_out_valid``
at SS, within the 10 ps tolerance. Without the drivers on either side, the
views agree with flat timing to within 0.6 ps at every output and input at
each corner, in both revisions, against the 2 ps tolerance. The views of
release 1.0 had neither the early view nor the derate; section 12.7 gives
how far such views were off for the speed grade.

At the reset pins the views carry no bound. In flat timing with the
hand-off SDC (``scripts/reset_slack.tcl``), the maximum delay from
``rst_n`` to ``u_core_reset.stage0_q_reg`` has a slack of 696.5 ps (SS),
843.6 ps (TT) and 923.7 ps (FF) in the base revision, and that from
``ring_rst_n`` 1,088.4, 1,130.2 and 1,151.8 ps. The ECO revision's figures
lie within 0.3 ps of these.

10.4 Netlist and SPEF
---------------------

The netlist is the final database written without fill and tap cells and
without supply connections. The SPEF is extracted once by OpenROAD with the
kit's extraction rules (``rcx_patterns.rules``). The kit has one set of
rules, with no corner of its own, so the three SPEF files of a revision are
the same file, byte for byte. The corners differ in the cells only. In the
views of the release run the netlist and every SPEF file equal the final
stage's files byte for byte, and the netlist holds no tap or fill cell and
no supply net.

10.5 Constraints
----------------

The committed constraints of each mode (``constraints/func.sdc``,
``constraints/shift.sdc``) place the port delays against the register nearest
the mean clock arrival, which a helper of the sign-off tool finds on the
routed block. Those files therefore run only where that helper is installed.
The hand-off SDC of each mode is written by ``write_sdc`` from an OpenROAD
session that holds the final database, its SPEF and the libraries of SS, TT
and FF together, after the committed constraints have been read. Each port
delay then names its reference register clock pin directly, and the files need
no helper. The register is chosen against the mean arrival of every corner at
once, so one file serves all three corners. The head of each file names the
database it was resolved on and the mean arrivals that the session measured.
In the files of release 1.1, measured by ``scripts/mode_clocks.tcl`` at each
corner, the reference registers of both modes lie within 0.25 ps of each
corner's mean in both revisions (``u_drop.drop_count[241]_reg`` in the base
revision and ``u_drop.drop_count[430]_reg`` in the ECO revision for
``clk``, ``u_ring_node.access_write_data[42]_reg`` for ``ring_clk``).

The hand-off SDC holds the input drivers and output loads of section 5.1, the
case analysis of its mode, the derates, the crossing bounds and the reset
exceptions of the committed constraints. It is in ps and fF, and it names the
macros' derates by their kit library names (``fakeram_256x64`` and so on).
The files of release 1.1 were read back in plain OpenSTA on the hand-off
netlist and SPEF of each revision, one corner at a time. The worst slacks
are listed below beside those of the final stage (the ECO stage's own
scenes, which time both modes at SS and FF in one session) and of the
sign-off.

.. table:: Worst slack of the hand-off views read back, release 1.1 (ps)

   ============== ================ ======================== ========================
   Mode, corner   Check            Base: views, final,      ECO: views, final,
                                   sign-off                 sign-off
   ============== ================ ======================== ========================
   func, SS       setup            128.8, 128.8, 128.8      133.9, 133.9, 133.9
   func, SS       hold             9.5, 9.0, 4.9            9.3, 4.4, 5.1
   func, TT       setup            266.0, -, 267.6          265.8, -, 265.6
   func, TT       hold             13.0, -, 11.0            13.0, -, 12.9
   func, FF       setup            335.6, 335.0, 335.7      335.7, 336.6, 335.7
   func, FF       hold             7.1, 7.1, 7.1            6.9, 6.9, 6.9
   shift, SS      setup            1,018.3, 1,018.3,        1,018.2, 1,018.2,
                                   1,018.3                  1,018.2
   shift, SS      hold             9.5, 9.0, 4.9            9.3, 4.4, 5.1
   shift, FF      setup            1,131.3, 1,131.3,        1,131.4, 1,131.4,
                                   1,131.3                  1,131.4
   shift, FF      hold             7.1, 7.1, 7.1            6.9, 6.9, 6.9
   ============== ================ ======================== ========================

Setup agrees with the sign-off to within 1.6 ps in every row, and hold at FF
to within 0.1 ps. Hold at SS reads 4.2 to 4.6 ps higher in the views than in
the sign-off, on the port path from ``scan_in[5]`` of section 1.1: the
sign-off and the views' session each choose the reference register of the
port delay for themselves, and so does the flow (run record Hold drift from
the trial route to the final route). The ECO revision's final-stage hold at
SS (4.4 ps) is the class-7 stage's own check on its extraction. These
differences were not traced further.

With the hand-off SDC of either mode, no endpoint is unconstrained at SS,
TT or FF in either revision.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1. The shift constraints of release 1.0 held ``scan_en`` at 1, so the
registers behind the clock gates were unclocked in that mode, and 5,675
endpoints (the gated registers and the registers and scan outputs that
follow them along the chains) were unconstrained with the committed and the
hand-off shift constraints of that release. A chip-level run in OpenSTA with
the views of release 1.0 shows the same gap; the block's sign-off timed
those registers itself.

The shift constraints of release 1.1 hold the scan flops' SE pins at 1
instead of ``scan_en``, so the clock passes every gate and ``scan_en`` is
timed at each gate's test enable. ``scripts/mode_clocks.tcl`` finds every
register clocked in the shift mode, and the readback above finds no
unconstrained endpoint. The reset pins are timed in the shift mode as tester
inputs with 500 ps of input delay, like the descriptor inputs, since
``scan_mode`` bypasses the synchronizers; the flow's hold repair sees the hold
check of ``rst_n`` to ``u_core_reset.stage0_q_reg/D`` in its shift scenes (it
read -24.7 ps on the release 1.0 databases before that repair).

11 Functional ECO revision
==========================

The base revision is the design described in these notes. After netlist
freeze one functional ECO is made on the routed base. It makes each release
selector (``ats_release_selector``) release an eligible traffic-class-7 head
ahead of the minimum search on its port, as the OEM's network profile asks.
That profile still awaits approval, so both revisions are delivered, each with
its database, GDS and hand-off views, and the choice between them follows the
approval.

The ECO keeps the floorplan, the macros, the clock tree and the scan chains as
they are, and it adds or resizes at most 200 cells and moves at most 500. The
outline, the pins, the supply pins, the scan chains and the port budgets of
these notes therefore hold for both revisions. At the ports only the release
order on an egress port changes, as the Torne-ATS interface specification,
section 10, defines. ``make eco-tc7`` builds the ECO revision's final database
and GDS under ``build/eco/flow``, and ``make handoff`` writes its views with
the same scripts as those of the base revision. The ECO revision has a
sign-off configuration of its own with the same limits as the base revision,
and its netlist, SPEF, SDC and timing views must be used with it. Its
sign-off in the release run passed the frozen check with 11 of 11 items, with
108 cells added, 8 removed and none resized or moved. Its layout, timing and power
figures are given beside those of the base revision in sections 1.1, 3, 5.1,
7.2 and 7.3.

12 900 MHz speed grade
======================

The speed grade ``torne_ats_900`` is the RTL of the base revision implemented
again at a core clock of 900 MHz (1.111 ns). It is placed and routed in the
outline of the base revision, with the same pins, macro places and supply
grid, so that the chip can take either grade in place of the other. Its
sign-off configuration is ``signoff/torne_ats_900.toml``, which holds the same
limits as the base revision apart from the period and the crossing bound.
``make final-900`` builds its final database and GDS under ``build/flow_900``,
``make signoff-900`` signs it off, and ``make handoff-torne_ats_900`` writes
its views under ``build/handoff/torne_ats_900/``.

The speed grade is signed off in release 1.1: a fresh clone with an empty
build folder built it and ran ``make signoff-900 SIGNOFF_FLAGS=--record``
on commit d0ba069 (run record Release 1.1, section "The speed grade on the
release commit"). Its sign-off gave SIGNOFF PASS with 29 checks passed, and
the project's own checks on the final database passed in the same make: the
four-state check after reset and its counter-test, the floorplan check, the
clock report and the shift simulation through all 16 chains (17 of 17
checks). Section 12.8 gives the figures of that run.

Sections 12.1 to 12.7 give the figures of the speed grade's first signed-off
run, one ``make signoff-900 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 49ca5c9 with an empty build folder (SIGNOFF PASS, 29 checks passed),
whose ECO stage had no slew pass yet. Sign-off figures are taken from that
run's sign-off. The other figures were measured on its final database, SPEF
and hand-off views at a core period of 1,111 ps with the scripts of sections
3, 5.1 and 10. An earlier release run on commit 0603411 failed the
sign-off's electrical check on the slew of two nets, which the ECO stage of
commit 49ca5c9 now repairs (run record Release 1.1).

12.1 Drop-in
------------

The items below are the same as in the base revision. The sign-off holds the
outline, the pins, their order, the ports and the layers V7 to M9 frozen
against the power grid stage of the base revision, built in the same run. Its
frozen check passed 8 of 8 items.

.. table:: Items shared with the base revision

   ======================== ======================================= ==============================
   Item                     Speed grade                             Held by
   ======================== ======================================= ==============================
   module and ports         ``torne_ats``, 338 signal pins          RTL of the base revision,
                                                                    frozen check
   outline                  die 223.074 x 150.390 um (section 6.1)  core of the base floorplan,
                                                                    frozen check
   signal pins              layers, shapes, places and order of     floorplan script, frozen check
                            section 6.2
   macros                   17, places and orientations of section  floorplan script, floorplan
                            6.1                                     check
   supply pins              M8 and M9 straps of section 7.1         power grid script, frozen
                                                                    check, floorplan check
   port budgets             external delays of section 5.1, in ps   committed constraints
   shift mode, ``ring_clk`` 10 ns                                   committed constraints
   scan chains              16, chains 0 to 14 on ``clk``, chain 15 scan stages, floorplan check
                            on ``ring_clk``
   ======================== ======================================= ==============================

The final database was also compared with that of the base revision in release
1.0 (commit 8e49630). The die, the places and orientations of the 17 macros,
the 338 signal pins and the 34 supply pin shapes (17 of each net) are the
same, and the speed grade's hand-off LEF gives every signal pin and both
supply pins exactly as the LEF of the base revision in release 1.0 does.

The project's floorplan check (``scripts/check_floorplan.tcl``), run by ``make
signoff-900`` on the final database, passed 29 of 29 items. Its drop-in items
compare the speed grade with the power grid stage of the base revision and
passed: the same die and core, 0 of 17 macros moved, and 77,473 supply shapes
against 77,473 in the base, all equal.

The chains, traced through the final database by ``make scan-check`` in the
same run, are listed below. Their lengths and polarities follow from placement
and differ from those of the base revision (section 9), so the pattern tools
must take them from the speed grade's own hand-off netlist.

.. table:: Scan chains, speed grade release run, commit 49ca5c9

   ======= ============ ========== ============================================
   Chains  Clock        Flops      Polarity
   ======= ============ ========== ============================================
   0 to 14 ``clk``      636 to 665 chains 0, 1, 5, 10, 11, 12, 13 and 14 invert
   15      ``ring_clk`` 111        inverting
   ======= ============ ========== ============================================

12.2 Differences from the base revision
---------------------------------------

The speed grade differs from the base revision in the items below. Its figures
are given in the following sections.

.. table:: Items that differ from the base revision

   ======================================== ================== =====================
   Item                                     Base revision      Speed grade
   ======================================== ================== =====================
   ``clk`` period, functional mode          1.25 ns            1.111 ns
   crossing bounds, functional reset bounds 1.25 ns            1.111 ns
   cells, clock tree and wiring             flow at 1.25 ns    flow at 1.111 ns
   netlist, SPEF, GDS, timing views         ``torne_ats``      ``torne_ats_900``
   clock arrival, port slack, power         sections 3, 5.1, 7 sections 12.3 to 12.6
   ======================================== ================== =====================

The port budgets stay those of the base revision in ps, so the time that they
leave inside the block is 139 ps shorter on every ``clk`` port, as listed
below.

.. table:: Time left inside the block by the port budgets, before the 38 ps of uncertainty

   =============================== ====== ======== ========
   Ports                           Budget 1,250 ps 1,111 ps
   =============================== ====== ======== ========
   ``desc_*``, ``time_now`` inputs 500 ps 750 ps   611 ps
   ``desc_ready`` output           500 ps 750 ps   611 ps
   ``relg_ready`` inputs           625 ps 625 ps   486 ps
   ``relg_valid``, ``relg_data``   625 ps 625 ps   486 ps
   ``drop_*`` outputs              560 ps 690 ps   551 ps
   =============================== ====== ======== ========

12.3 Clock arrival
------------------

The mean register clock arrivals are counted as in section 3, from the clock
edge at the input of the assumed port driver to the registers' clock pins,
midway between early and late. The chip clock tree must deliver each clock to
the neighbours' registers with these latencies, or the difference must be
taken out of the neighbours' budgets. The sign-off figures are listed below
beside those that ``scripts/mode_clocks.tcl`` measured on the final database
and SPEF with the committed constraints of each mode, one corner at a time.
Each cell gives the sign-off figure first.

.. table:: Mean register clock arrival, sign-off and OpenROAD, speed grade release run, commit 49ca5c9

   ============ ===== ================== ================== ==================
   Clock        Mode  SS                 TT                 FF
   ============ ===== ================== ================== ==================
   ``clk``      func  370.4 ps, 370.4 ps 279.2 ps, 279.2 ps 228.3 ps, 228.3 ps
   ``clk``      shift 370.4 ps, 370.4 ps 279.2 ps, 279.2 ps 228.3 ps, 228.3 ps
   ``ring_clk`` func  88.3 ps, 88.3 ps   68.3 ps, 68.2 ps   57.4 ps, 57.4 ps
   ``ring_clk`` shift 88.3 ps, 88.3 ps   68.3 ps, 68.2 ps   57.4 ps, 57.4 ps
   ============ ===== ================== ================== ==================

Both give the same means to within 0.01 ps. The arrivals are later than those
of the base revision (section 3), on ``clk`` by 15.3 ps at SS, 10.6 ps at TT
and 7.7 ps at FF, and on ``ring_clk`` by 8.0, 5.4 and 3.7 ps. A chip whose
clock tree is balanced for one grade must take that difference out of the
neighbours' budgets when it takes the other.

In both modes and at every corner the means are taken over 9,730 registers of
``clk`` and 111 of ``ring_clk``, and none of the 9,841 registers is unclocked.
The committed shift constraints hold the scan flops' scan enables at 1 instead
of ``scan_en``, so OpenSTA clocks the registers behind the clock gates in that
mode too, and the shift mean of ``clk`` is taken over every register, unlike
the shift figures of the base revision in section 3. The reference registers
named in the hand-off SDC of both modes lie within 0.14 ps of each corner's
mean on ``clk`` and within 2.24 ps on ``ring_clk``.

The project's clock report (``make clock-report``), which estimates the wires
from placement and keeps the 17 SRAM clock pins apart, read 38.6 ps of
register skew at SS and 31.1 ps at FF on the final database in the same run,
against its limit of 55.6 ps (5% of the period), with the SRAM clock pins
between 361.0 and 420.3 ps at SS.

Over all registers of ``clk`` the arrivals spread over 41.9 ps at SS in the
sign-off, against 40.4 ps in the base revision.

12.4 Port timing
----------------

The worst slack of each interface is listed below, in the functional mode,
setup at SS and hold at FF. The sign-off figures are taken from the endpoint
slacks of the speed grade's sign-off by ``scripts/port_slack.py``, and the
OpenROAD figures were timed by ``scripts/port_slack.tcl`` on the final
database, its SPEF and the committed functional constraints, with the cell
libraries of one corner at a time.

.. table:: Worst port slack, speed grade release run, commit 49ca5c9

   ===================================== =========== =========== ======== ========
   Ports                                 Setup, SS   Setup, SS   Hold, FF Hold, FF
                                         sign-off    OpenROAD    sign-off OpenROAD
   ===================================== =========== =========== ======== ========
   ``desc_valid``, ``desc_data``,        +184.6 ps   +184.6 ps   +14.8 ps +14.8 ps
   ``time_now``
   ``desc_ready``                        +219.1 ps   +219.1 ps   +71.6 ps +71.6 ps
   ``relg_ready``                        +214.3 ps   +214.3 ps   +13.1 ps +13.1 ps
   ``relg_valid``, ``relg_data``         +49.8 ps    +49.8 ps    +52.0 ps +52.0 ps
   ``drop_valid``, ``drop_pointer``      +149.5 ps   +149.5 ps   +53.1 ps +53.1 ps
   ``ring_in_valid``, ``ring_in_data``   +4,527.7 ps +4,527.7 ps +12.0 ps +12.0 ps
   ``ring_out_valid``, ``ring_out_data`` +4,678.8 ps +4,678.8 ps +43.7 ps +43.7 ps
   ===================================== =========== =========== ======== ========

Both give the same figures, with the same start and end points.

The tightest output is ``rel1_valid``, on its path from the synchronized core
reset register ``u_core_reset.stage1_q_reg``, at +49.8 ps, against +231.0 ps
on ``rel3_valid`` in the base revision. The shorter period accounts for 139 ps
of the difference.

12.5 Sign-off figures
---------------------

The main figures of the speed grade's sign-off are listed below beside those
of the base revision in release 1.0 (section 1.1). Figures that rest on the
typical-only SRAM views are estimates, as noted with each.

.. table:: Sign-off figures, speed grade release run, commit 49ca5c9

   ============================= ================= =========================== ===========================
   Figure                        Limit             Speed grade                 Base, release 1.0
   ============================= ================= =========================== ===========================
   setup slack, func, SS         >= 0              +49.8 ps                    +136.2 ps
   setup slack, shift, SS        >= 0              +869.7 ps                   +69.4 ps
   hold slack, func, SS, TT, FF  >= 0              +13.9 ps, +12.3 ps, +6.4 ps +16.8 ps, +13.7 ps, +4.2 ps
   hold slack, shift, SS, TT, FF >= 0              +13.9 ps, +12.3 ps, +6.4 ps +16.8 ps, +13.7 ps, +4.2 ps
   clock slew at TT              <= 60 ps          43.4 ps                     33.5 ps
   port register skew, func, SS  5% of the period  20.0 ps (limit 55.6 ps)     22.4 ps (limit 62.5 ps)
   static drop, VDD and VSS, TT  <= 3% each        2.30%, 2.37%, estimate      2.15%, 2.20%, estimate
   power, workload run, TT                         125.8 mW, estimate          118.4 mW, estimate
   DRC, LVS                      clean             pass, pass                  pass, pass
   standard cells                about 50,000      55,311 and 4,801 taps       55,326 and 4,801 taps
   SLVT share                    <= 35% of cells   17.3%                       17.4%
   utilization                   56% at RTL freeze 58.3%                       58.4%
   signal wire                                     412,514 um                  413,172 um
   ============================= ================= =========================== ===========================

The shift figures of the base revision were taken with the shift constraints
of release 1.0, which bounded the reset pins to one core period. The speed
grade was signed off with the committed shift constraints, which time them in
the tester's 0.5 ns window on the 10 ns shift clock, so the shift setup
figures of the two columns do not compare.

The worst functional setup at SS (+49.8 ps) runs from
``u_core_reset.stage1_q_reg/QN`` to ``rel1_valid``. The worst shift setup at
SS (+869.7 ps) runs from ``u_ring_node.access_write_data[58]_reg/QN`` to
``u_config.config_param_write_data[58]_reg/D``. The worst hold at SS (+13.9
ps, both modes) runs from ``scan_in[4]`` to ``u_param.word_stage[36]_reg/SI``.
The worst hold at FF (+6.4 ps, both modes) runs from
``u_enqueue.g_ring[6].u_write_buffer.g_slot[4].address[4]_reg/QN`` to
``u_enqueue.g_ring[6].u_write_buffer.forward_slot[4]_reg/D``.

12.6 Power and IR drop
----------------------

Power and static drop are judged as for the base revision (sections 7.2 and
7.3), over the testbench's workload run at TT with 3 mW added for each SRAM
macro. They rest on the typical-only SRAM views and are estimates.

.. table:: Power over the workload run, TT, speed grade release run, commit 49ca5c9

   ========================== =========== =================
   Part                       Speed grade Base, release 1.0
   ========================== =========== =================
   clock network              8.8 mW      8.4 mW
   registers                  5.8 mW      5.2 mW
   combinational logic        4.5 mW      4.1 mW
   SRAM macros, Liberty views 55.6 mW     49.7 mW
   SRAM macros, 3 mW each     51.0 mW     51.0 mW
   total                      125.8 mW    118.4 mW
   of which leakage           2.4 mW      2.4 mW
   ========================== =========== =================

The workload run clocks ``clk`` at 1.112 ns against the signed-off 1.111 ns,
which the sign-off's power check accepted, and its activity is counted over
4,448 ns instead of the base revision's 5,000 ns. The power is 7.5 mW higher
than in the base revision, 5.9 mW of it in the SRAM macros' Liberty views.

.. table:: Static drop and chip share, speed grade release run, commit 49ca5c9

   ==== =============== ===================== ==================================================
   Rail Block           Left to the chip grid Worst instance
   ==== =============== ===================== ==================================================
   VDD  2.30% (16.1 mV) 0.70%                 ``u_shaper_update.u_group_mem.u_macro``
   VSS  2.37% (16.6 mV) 0.63%                 ``u_shaper_update.g_bank[3].u_bucket_mem.u_macro``
   ==== =============== ===================== ==================================================

12.7 Hand-off views
-------------------

``make handoff-torne_ats_900`` writes the views of section 10 for the speed
grade from ``build/flow_900``, with the constraints resolved at 1,111 ps. The
timing views are named ``torne_ats_900_ss``, ``torne_ats_900_ss_early`` and
so on, and each holds one cell, ``torne_ats``. The views of release 1.1 were
written by commit 3286aec from the final database of the speed grade's release
run (commit 49ca5c9), in the release run's clone, in 7 min 22 s.
``scripts/view_files.py`` passed 23 of its 23 checks against the final
database and DEF.

The hand-off SDC files were read back in plain OpenSTA by
``scripts/view_timing.tcl`` on the hand-off netlist and SPEF, one corner at a
time. The worst slacks are listed below beside those of the final stage, whose
session times both modes at SS and FF together, and those of the sign-off.

.. table:: Worst slack of the hand-off views read back, speed grade release run, commit 49ca5c9

   ============ ===== ========= =========== =========
   Mode, corner Check Views     Final stage Sign-off
   ============ ===== ========= =========== =========
   func, SS     setup +53.4 ps  +54.1 ps    +49.8 ps
   func, SS     hold  +10.6 ps  +10.5 ps    +13.9 ps
   func, TT     setup +161.4 ps -           +161.6 ps
   func, TT     hold  +12.3 ps  -           +12.3 ps
   func, FF     setup +224.4 ps +225.2 ps   +224.5 ps
   func, FF     hold  +6.4 ps   +6.4 ps     +6.4 ps
   shift, SS    setup +869.7 ps +869.7 ps   +869.7 ps
   shift, SS    hold  +10.6 ps  +10.5 ps    +13.9 ps
   shift, FF    setup +987.9 ps +987.9 ps   +987.9 ps
   shift, FF    hold  +6.4 ps   +6.4 ps     +6.4 ps
   ============ ===== ========= =========== =========

The views agree with the final stage to within 0.8 ps. Against the sign-off,
the functional setup at SS reads 3.6 ps higher, on the same path from
``u_core_reset.stage1_q_reg`` to ``rel1_valid``, and the hold at SS reads 3.3
ps lower in both modes. The other figures agree with the sign-off to within
0.2 ps. These differences were not traced further.

With the hand-off SDC, no endpoint is unconstrained in either mode at SS, TT
or FF. The shift constraints clock every register, so the gap of section 10.5
does not arise for the speed grade.

The timing views were compared with flat timing as section 10.3 describes.
The differences are listed below, as flat minus view for arrivals and view
minus flat for slacks, so that a positive figure is optimistic except for
early arrivals.

.. table:: Timing views against flat timing with the assumed drivers, speed grade (ps)

   ============ ==================== ============ ============ ============
   Clock        Figure               SS           TT           FF
   ============ ==================== ============ ============ ============
   ``clk``      late output arrival  +2.1 to +2.5 0.0 to +0.4  -0.7 to -0.3
   ``clk``      early output arrival +1.5 to +1.9 -0.2 to +0.2 -0.7 to -0.4
   ``clk``      input setup slack    +2.1 to +4.3 +2.6 to +3.9 +2.5 to +3.3
   ``clk``      input hold slack     -3.0 to -0.9 -3.3 to -2.1 -3.0 to -2.2
   ``ring_clk`` late output arrival  +5.6 to +5.8 +3.3 to +3.5 +1.8 to +2.0
   ``ring_clk`` early output arrival +4.3 to +4.4 +2.5 to +2.6 +1.3 to +1.5
   ``ring_clk`` input setup slack    -0.6 to +0.8 -0.1 to +0.5 0.0 to +0.9
   ``ring_clk`` input hold slack     +1.2 to +2.5 +0.6 to +1.2 -0.2 to +0.6
   ============ ==================== ============ ============ ============

Without the drivers on either side, the views agree with flat timing to
within 0.7 ps at every output and input at each corner. The views of the
release run as first written, by commit 49ca5c9, gave early output arrivals
up to 199.5 ps later than flat timing at SS and input setup slacks up to
28.6 ps above it, in the same test.

At the reset pins the views carry no bound, as section 10.3 describes. In
flat timing with the hand-off SDC, whose reset inputs arrive at the mean
register clock arrival, the maximum delay from ``rst_n`` has a slack of
548.7 ps (SS), 698.4 ps (TT) and 780.8 ps (FF), and that from ``ring_rst_n``
917.1, 972.2 and 1,000.5 ps.

No chip-level run was made with the views. The SRAM paths, the power and the
static drop rest on the typical-only SRAM views and are estimates.

12.8 Release 1.1 run
--------------------

The speed grade's release 1.1 run on commit d0ba069 gave the figures below,
beside those of the run of commit 49ca5c9 that sections 12.1 to 12.7 give.
Its ECO stage has the slew pass of commit c7e8545, which split the loads of
five nets. The stages up to the trial route gave the same slack and markers
in both runs. Figures that rest on the typical-only SRAM views are
estimates.

.. table:: Speed grade, release 1.1 run against the run of commit 49ca5c9

   ================================= ================= ======================= =======================
   Figure                            Limit             d0ba069, release 1.1    49ca5c9
   ================================= ================= ======================= =======================
   setup slack, func, SS             >= 0              +47.0 ps                +49.8 ps
   setup slack, shift, SS            >= 0              +870.2 ps               +869.7 ps
   setup slack, func, TT, FF         >= 0              +157.5, +223.8 ps       +161.6, +224.5 ps
   hold slack, SS, TT, FF            >= 0              +16.5, +12.2, +6.2 ps   +13.9, +12.3, +6.4 ps
   clock slew at TT                  <= 60 ps          44.9 ps                 43.4 ps
   port register skew                5% of the period  21.4 ps                 21.6 ps
   skew over the tree, SS                              41.6 ps                 41.9 ps
   register skew, clock report       55.6 ps           38.6 ps SS, 31.1 ps FF  38.6 ps SS, 31.1 ps FF
   mean arrival of ``clk``, SS                         370.5 ps                370.4 ps
   static drop, VDD and VSS, TT      <= 3% each        2.30%, 2.37%, estimate  2.30%, 2.37%, estimate
   power, workload run, TT                             125.8 mW, estimate      125.8 mW, estimate
   standard cells                    about 50,000      55,316                  55,311
   SLVT share                        <= 35% of cells   17.3%                   17.3%
   utilization                       56% at RTL freeze 58.3%                   58.3%
   signal wire                                         412,570 um              412,514 um
   shaper loop setup slack, SS                         184.8 ps                183.9 ps
   ================================= ================= ======================= =======================

The worst functional setup path at SS runs from
``u_core_reset.stage1_q_reg/QN`` to ``rel1_valid``, as before, and the
worst shift setup path is the crossing from
``u_ring_node.access_write_data[58]_reg`` to
``u_config.config_param_write_data[58]_reg``. The worst hold at SS (+16.5
ps, both modes) runs from ``scan_in[8]`` into the scan input of
``u_enqueue.g_ring[5].u_write_buffer.g_slot[3].entry[22]_reg``, and the worst
hold at FF (+6.2 ps, both modes) is the path into
``u_enqueue.g_ring[6].u_write_buffer.forward_slot[4]_reg/D`` of section 12.5.
The frozen check passed 8 of 8 items against the base revision's power grid
stage of the same clone, and the floorplan check 29 of 29, with 0 of 17
macros moved and 77,473 supply shapes equal. The chains have the lengths and
polarities of section 12.1.

``make measure-torne_ats_900`` wrote the speed grade's hand-off views from
the final database of this run and measured them as for the 800 MHz
revisions (section 10):

- ``scripts/view_files.py`` passed 23 of 23 checks.
- The hand-off SDC read back in plain OpenSTA gave setup +51.5 ps and hold
  +11.5 ps at SS, setup +160.3 ps and hold +12.2 ps at TT, and setup
  +223.6 ps and hold +6.2 ps at FF in the functional mode, and shift setup
  +870.2, +946.6 and +988.3 ps. Against the sign-off, setup at SS reads
  4.5 ps higher and hold at SS 5.0 ps lower; the other figures agree to
  within 2.8 ps. No endpoint is unconstrained in either mode at any
  corner.
- The timing views agree with flat timing to within 0.7 ps without the
  drivers and 5.8 ps with them (at ``ring_out_valid``, SS), at SS, TT and
  FF.
- In both modes ``scripts/mode_clocks.tcl`` clocks all 9,841 registers, with
  means of ``clk`` of 370.5, 279.2 and 228.3 ps at SS, TT and FF, equal to
  the sign-off's to within 0.01 ps. The reference registers of the hand-off
  SDC lie within 0.25 ps of the mean on ``clk`` and 2.2 ps on ``ring_clk``.
- The worst port slacks from the sign-off and from ``scripts/port_slack.tcl``
  agree; the tightest output is ``rel1_valid`` at +47.0 ps, and the other
  ``clk`` interfaces keep at least +147.2 ps of setup at SS and +11.8 ps of
  hold at FF.
- The maximum delay from ``rst_n`` has a slack of 549.4, 698.8 and 781.1 ps
  at SS, TT and FF in flat timing with the hand-off SDC, and that from
  ``ring_rst_n`` 917.0, 972.0 and 1,000.4 ps.
- From the trial route to the final route the hold slack of the endpoints
  that the ECO stage's 464 added cells and one resized cell leave alone
  changed by -4.01 ps at worst at FF among the 7,498 endpoints below 20 ps
  (standard deviation 0.49 ps), and by -9.35 ps at worst over all 20,695 at
  FF (functional mode). No untouched endpoint is below zero on the final
  route; 31 at FF are below 8 ps.

13 Metal-only revisions
=======================

The metal-only revisions ``torne_ats-metal`` and ``torne_ats_900-metal``
change one rule of the shaper update on the 800 MHz base and on the speed
grade. A ``max_residence`` of 0 selects a residence limit of 2^29 ns instead
of 0 (Torne-ATS specification, section 9.6, and interface specification,
sections 2.3 and 3.2). Every other rule and every cycle at the ports are
those of the grade. Software that never writes a field of 0 sees no
difference.

Each revision is made from its grade's final database by reconnecting spare
cells and tie nets only (specification section 10.5, ECO plan of the
metal-only residence change). No cell is added, removed, resized or moved,
and the wiring of M1 and of V4 to M9 is the grade's, so only the masks from
V1 to M4 change. The outline, pins, supply pins, macro places, clock tree,
scan chains and port budgets of the grade hold for its metal revision.
``make eco-metal`` and ``make eco-metal-900`` build the revisions under
``build/metal/flow`` and ``build/metal_900/flow``, ``make signoff-metal`` and
``make signoff-900-metal`` sign them off, and ``make handoff`` writes their
views under ``build/handoff/torne_ats-metal/`` and
``build/handoff/torne_ats_900-metal/``.

Neither revision is signed off in this release run. The 800 MHz revision
was made from the 1.2 base and checked in a scratch copy with the route of
commit fd98a72: LVS, equivalence with the patched RTL's synthesis and
timing passed, and the frozen check failed only on M1 (run record Release
1.2). The figures of that revision are listed below.

.. table:: The 800 MHz metal-only revision against its base

   ================================= ===================================
   Figure                            Value
   ================================= ===================================
   Spare cells used                  15 (AND2 2, AND3 5, INV 1, NAND2 1,
                                     NOR2 3, XNOR2 1, XOR2 2)
   Cells added, removed, resized,    0
   moved
   Nets rerouted                     40 (15 new, 13 field bits, the
                                     reset, 3 old D nets, 8 tie nets)
   Masks that differ                 M1 (43 polygons, 0.008 um2), V1, M2,
                                     V2, M3, V3, M4
   Masks equal to the base           V4, M5, V5, M6, V6, M7, V7, M8, V8,
                                     M9 and every base layer
   Setup at SS, changed registers    +274.3 to +302.9 ps
   Hold at FF, changed registers     +47.5 to +75.3 ps
   Shaper loop at SS                 +273.0 ps, as in the base
   ================================= ===================================

The M1 differences are the enclosures of the new V1 vias where they reach
past the cells' M1 pins, so the M1 mask of a metal-only revision is not
that of its base, and a chip that fixes M1 with the base layers cannot take
this change as it stands. The timing figures of the changed registers come
from the revision of the first route, whose wiring of those nets differs
from the checked one.
