.. ============================================================================
.. speed_grade_plan.rst
.. 900 MHz speed grade: plan from the release 1.0 database
.. ============================================================================

=======================================================
900 MHz speed grade: plan from the release 1.0 database
=======================================================

Before any run of the speed grade, the final base database of release 1.0
(commit 8e49630) and its SPEF were timed at SS with the constraints at a
core period of 1,111 ps. ``scripts/slack_by_class.tcl`` reads the database,
the SPEF and one mode's SDC in OpenROAD with the slow cell libraries, and
sorts every endpoint below a slack bound by class. At 1,250 ps the same
script gives +136.2 ps, the sign-off's figure for that database.

Functional mode
===============

Six endpoints are below zero at 1,111 ps, all of them enables of the
descriptor FIFO's entry clock gates. The table gives the endpoints of each
class below 0 and below 300 ps, with the worst slack of the class.

.. table:: Functional endpoints at SS by class, release database at 1,111 ps

   ================== ======== ========== ========== ==================================================
   Class              Below 0  Below 300  Worst      Worst path
   ================== ======== ========== ========== ==================================================
   clock gate enable  6        53         -2.8 ps    ``u_desc_fifo.read_index[0]_reg`` to
                                                     ``u_desc_fifo.g_entry[6].u_gate.u_cell/ENA``
   SRAM inputs        0        456        +140.0 ps  ``u_desc_fifo.read_index[1]_reg`` to
                                                     ``u_param.g_bank[3]`` parameter memory ``ce_in``
   SRAM outputs       0        0          -
   shaper loop        0        64         +48.4 ps   ``u_shaper_update.group_from_memory_reg`` to
                                                     ``result_eligibility[5]_reg``
   ports              0        110        +92.0 ps   ``u_core_reset.stage1_q_reg`` to ``rel3_valid``
   release selectors  0        0          -
   descriptor FIFO    0        11         +172.2 ps  ``read_index[0]_reg`` to ``ready_q_reg``
   others             0        1,979      +72.0 ps   ``u_param.recovery_row[0]_reg`` to
                                                     ``longer_minus_arrival[14]_reg``
   ================== ======== ========== ========== ==================================================

The worst path leaves the FIFO's read index at 521 ps (clock arrival
388 ps), crosses the issue stage's pop decision in 15 cells with four
buffers of fanout 12 to 21, and reaches the ICGx1 enable at 1,263 ps. The
gate's setup time is 57 ps and its clock arrives at 1,340 ps. These enables
are the only class that needs work, and timing repair at the new period
reaches them from placement on.

The port budgets are the neighbours' delays in ps and do not shrink with the
period. The time that they leave inside the block is listed below, from the
mean clock arrival, before the 38 ps of uncertainty.

.. table:: Time left inside the block by the port budgets

   ==================================== ========== ========== ==========
   Ports                                Budget     1,250 ps   1,111 ps
   ==================================== ========== ========== ==========
   ``desc_*``, ``time_now`` inputs      500 ps     750 ps     611 ps
   ``desc_ready`` output                500 ps     750 ps     611 ps
   ``rel*_ready`` inputs                625 ps     625 ps     486 ps
   ``rel*_valid``, ``rel*_data``        625 ps     625 ps     486 ps
   ``drop_*`` outputs                   560 ps     690 ps     551 ps
   ==================================== ========== ========== ==========

At 1,111 ps the tightest port path keeps +92.0 ps on the release database,
so no port register needs to move towards its pin.

Shift mode
==========

In the shift mode 476 endpoints are below zero at 1,111 ps, all of them on
paths from ``rst_n``: 357 output ports (worst -70.0 ps, ``rst_n`` to
``rel3_valid``) and 119 SRAM inputs (worst -42.4 ps, to the write enable of
parameter memory 3). The path crosses the port buffer, the bypass gate of
the core reset synchronizer and three buffers, and reaches the pin in
298.8 ps. Its arrival also carries the 382.2 ps of clock arrival at the
reference register of the port delay, which ``-ignore_clock_latency`` does
not remove, against a required time of 1,111 ps less the 500 ps output
delay.

The bound was one functional core period because the locked limit on the
longest ``set_max_delay`` holds in every mode. In the shift mode, however,
``scan_mode`` bypasses both synchronizers, and the tester drives ``rst_n``
and ``ring_rst_n`` in step with the 10 ns shift clocks like its other
inputs. The shift constraints therefore time both reset pins as clocked
inputs in the tester's 0.5 ns window, with their hold checks, and keep the
one-period bound only on the clock domain crossings. The functional mode
keeps the asynchronous bound to each synchronizer's first stage. On the
release database at 1,111 ps the sign-off's timing group then passed every
shift item except one new hold check, ``rst_n`` to
``u_core_reset.stage0_q_reg/D`` at -24.7 ps, which the flow's hold repair
sees in its shift scenes.

The same change times the registers behind the clock gates in the shift
mode. With ``scan_en`` held at 1, the kit's ICG model passes no rising edge
in OpenSTA, so 5,675 endpoints were unclocked there. The shift constraints
now hold the scan flops' SE pins at 1 instead of the port, and time
``scan_en`` at each gate's test enable as a tester input.

Synthesis
=========

The speed script of ABC maps for delay and does not read the delay target,
so the speed grade's synthesis at 1,111 ps gave exactly the base revision's
netlist (52,702 cells, compared byte for byte). The SLVT share of the release
database is 17.4%, so sizing and Vt swaps at the new period have room up to
the 35% cap.

Plan
====

The speed grade runs the base flow unchanged at 1,111 ps on the base
revision's outline, pins, macro places and grid. Clock gate enables and the
loop are left to the flow's timing repair, which sees them from global
placement on. No useful skew, cloning or Vt change ahead of repair is
planned, since every other class keeps 48 ps or more on the release
database.

.. table:: First run of the speed grade, stages before the route

   ================= ================== ================== =================
   Stage             func SS setup      shift SS setup     Hold, worst scene
   ================= ================== ================== =================
   clock tree        -7.4 ps            -207.7 ps          -54.9 ps
   after tree repair +41.5 ps           -64.1 ps           +2.1 ps
   global route      +5.2 ps            -56.2 ps           +7.7 ps
   ================= ================== ================== =================

That run (commit fa0c7a2, with the shift constraints of release 1.0 and
their bounds set to one core period) shows the functional mode close to the
base revision's path at global route, where the base revision had +70.7 ps
at 1,250 ps and gained about 64 ps from the route. The shift mode's misses
are the reset paths above. With the new shift constraints the release runs
reached +4.8 ps func SS setup and +7.6 ps hold at global route, and +53.9 ps
setup on the trial route, and the speed grade was signed off at +49.8 ps
(record Release 1.1: the 900 MHz speed grade from an empty build folder).
