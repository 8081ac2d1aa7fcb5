.. ============================================================================
.. loop_restructuring.rst
.. Shaper loop slack before and after restructuring
.. ============================================================================

============================
Shaper loop restructuring
============================

1 Design
========

The shaper update reads the bucket-empty time *B* and the group eligibility
time *G*, computes the eligibility time *ET*, applies the residence check and
writes both times back in one cycle. Its timed path runs from a loop register
through the forwarding multiplexer and the update back to a loop register. The
update of IEEE 802.1Qcr is given in the Torne-ATS specification, section 4.1::

    ET = max(A, G, B + L)            pass if ET <= A + M
    G' = ET
    B' = B + L                       if ET <  B + F
    B' = B + L + (ET - (B + F))      if ET >= B + F

Both forms were synthesized and timed in one harness
(``tests/loop/ats_loop_harness.sv``). It holds the boundary registers of the
update unit: the memory data registers, the forwarding selects decoded a cycle
early, the forwarded times, the clamp time and the loop-independent terms. Each
form gets its own terms, formed from registered raw parameters one cycle before
the loop. The standard's form is ``tests/loop/ats_shaper_loop_standard.sv``,
and the rewritten form is the design's ``rtl/ats_shaper_loop.sv``.

2 The standard's form
=====================

Written as the standard states it, the update puts its 32-bit operations in
series. The forwarded *B* enters the add ``B + L``. The signs of
``(B + L) - A`` and ``(B + L) - G`` then select *ET* from three values.
``ET - (B + F)`` is formed from the selected value, and its sign chooses
between ``B + L`` and the final add ``(B + L) + (ET - B - F)``. The check of
``A + M`` against *ET* decides the write. Three carry chains follow each other,
each behind a 32-bit select, and the loop path is 49 cells deep. It misses the
clock by 302.8 ps at SS, as these lines of the report show::

    Startpoint: g_standard.u_loop.bucket_state[13]_reg
    Endpoint: g_standard.u_loop.bucket_state[26]_reg
         1   51.8   51.8 ^ g_standard.u_loop.bucket_state[13]_reg/QN (DFFHQNx1_ASAP7_75t_L)
         1   45.9  124.5 v g_standard.u_loop._77_/Y (AO222x2_ASAP7_75t_SL)
        10   26.5  151.0 v g_standard.u_loop._78_/Y (BUFx4f_ASAP7_75t_SL)
         8   45.1  196.1 ^ g_standard.u_loop._79_/Y (XOR2x2_ASAP7_75t_SL)
       ...
        10   26.0  663.1 ^ g_standard.u_loop._1066_/Y (BUFx4f_ASAP7_75t_SL)
       ...
        10   46.4 1383.1 v g_standard.u_loop._1690_/Y (XNOR2x2_ASAP7_75t_SL)
       ...
             0.0 1499.1 ^ g_standard.u_loop.bucket_state[26]_reg/D (DFFHQNx1_ASAP7_75t_L)
                 1196.3   data required time
                -1499.1   data arrival time
                 -302.8   slack (VIOLATED)

The AO222 cell is the forwarding multiplexer. Mapping removes the names of the
adders, so the report does not label the later cells by operation.

3 Restructuring
===============

The update is rewritten so that every term without *B* or *G* is formed in the
parameter stage (Torne-ATS specification, section 4.2). With ``D = L - F`` the
steps are these.

1. The two cases of the bucket update become one expression,
   ``B' = B + L + max(0, ET - B - F)``.
2. *ET* is expanded inside it, ``ET - B - F = max(A - B - F, G - B - F, L - F)``.
3. ``B + L`` is added to each term of the maximum, which gives
   ``B' = max(B + L + max(0, D), A + D, G + D)``.
4. ``A <= A + M`` always holds, so ``ET <= A + M`` reduces to
   ``G <= A + M`` and ``B <= A + M - L``.

Each comparison in the loop then needs at most one carry-save add of *B* or
*G* with a precomputed term and one carry-propagate add. For example,
``B + L + max(0, D) >= A + D`` is the sign of ``B + (max(L, F) - A)``. All
comparisons and candidate sums start together behind the forwarding
multiplexer, and their signs only select among candidates already formed. The loop path of the rewritten form is 22 cells::

    Startpoint: g_rewritten.u_loop.bucket_state[14]_reg
    Endpoint: g_rewritten.u_loop.group_state[28]_reg
         3   49.7  132.9 v g_rewritten.u_loop._116_/Y (AO222x2_ASAP7_75t_SL)
       ...
             0.0  685.2 ^ g_rewritten.u_loop.group_state[28]_reg/D (DFFHQNx1_ASAP7_75t_L)
                 1196.3   data required time
                 -685.2   data arrival time
                  511.1   slack (MET)

4 Result
========

Both forms were mapped with the flow's synthesis settings (LVT and SLVT cells
at SS, Kogge-Stone carries, the speed script of ABC at 1,250 ps and the
dont-use list), with the loop kept as a module of its own so that its cells
can be counted. OpenSTA timed them at SS (0.63 V, 100 C) with a 1.25 ns clock,
38 ps setup uncertainty and 5% derates on cells and nets. The clock is ideal
and there are no wires, so every figure here is an estimate before layout.

The table below compares the two forms. Every figure comes from
``make -f tests/loop/loop.mk loop-timing`` at commit ffcf00f.

.. table:: Loop figures before and after restructuring

   =========================================== ============= =============
   Figure                                      Standard      Rewritten
   =========================================== ============= =============
   Loop path arrival (ps)                      1,499.1       685.2
   Loop path slack (ps)                        -302.8        511.1
   Loop path depth (cells)                     49            22
   Worst slack of any path into the loop (ps)  -320.7        488.6
   Loop cells, 65 flops included               2,555         2,357
   Loop cell area (um2)                        293.5         271.9
   Loop-independent terms (32-bit registers)   4             10
   Harness cells outside the loop              1,887         4,374
   =========================================== ============= =============

The worst path into the loop starts at a forwarding select register in both
forms (``bucket_from_recent`` and ``group_from_recent``). The rewritten form
needs six more terms, formed before the loop, which shows as the larger
harness outside it. The harness forms these terms with plain adders, whereas
the parameter stage uses carry-save sums, so that row does not measure the
design's parameter stage.

5 Agreement of the two forms
============================

The two forms run side by side on the same stimulus, and each is checked in
every cycle against the other and against the standard's update computed in
unwrapped 64-bit time. Each sequence uses one to four shapers (including
neighbours that share a memory word) and one to three groups. Start times
spread over many wraps of 2^32 ns, stored times lie up to 2^30 + 2^27 ns
behind ``time_now``, and arrivals are placed on the edges of the comparisons.
A run fails if any compared difference leaves the signed range, or if an edge
or forwarding distance is never reached. The command
``make -f tests/loop/loop.mk loop-test`` at commit ffcf00f gave the figures
below.

.. table:: Agreement test, 4,000 sequences of 48 cycles

   ============================================= ========================
   Figure                                        Count
   ============================================= ========================
   Results checked                               167,998
   Updates (passed the check)                    143,649 (76,542)
   Scrubs (clamped a time)                       24,349 (3,314)
   Updates across a wrap of 2^32                 16,661
   Same shaper 1, 2 and 3 cycles apart           78,022 / 30,062 / 16,608
   ``ET = A + M``                                8,451
   ``B + L = A + M``                             1,055
   ``G = A + M``                                 1,980
   ``ET = B + F``                                23,379
   Widest compared difference (ns)               1,409,252,272
   Result                                        LOOP PASS
   ============================================= ========================

Two changed copies of the loops, kept outside the repository, were run with
the same command to show that the test sees a difference at an edge. A
standard's check made strict (``ET < A + M``) gave ``LOOP FAIL: 60359
mismatches``, and a rewritten bucket check made strict (``B < A + M - L``)
gave ``LOOP FAIL: 2086 mismatches``.

6 Placed slack
==============

``make loop-placed`` read the placed database of the full design
(``build/flow/4_place.odb``, flow at commit aa637ff with the scan chain fix of
c1151f0) and timed the loop registers of ``u_shaper_update`` at SS with the
functional SDC, ideal clocks and wires estimated from placement. The report
lines are:

::

   LOOP placed loop slack 319.4 ps depth 17 from u_shaper_update.result_eligibility[13]_reg to u_shaper_update.bucket_state[9]_reg/D
   LOOP placed worst slack 222.6 ps depth 18 from u_shaper_update.bucket_from_forward_reg to u_shaper_update.result_eligibility[5]_reg/D

The rewritten loop keeps 319.4 ps in the placed design, against 511.1 ps in
the stand-alone run without wires. The standard's form was not placed,
because it is not part of the design.

7 Routed slack
==============

``make -f tests/loop/loop.mk loop-routed`` times the same loop registers on
a final routed database with the functional SDC. The clocks are propagated
through the built tree, and the SS and FF scenes each read the final SPEF,
because the kit has one set of extraction rules. Setup and hold are reported
for the same endpoints, and the run stops if a driver on a reported path has
no extracted wire.

The lines below come from the final database of the base revision in the
release run (commit 8e49630, record Release 1.0), the signed-off layout,
with ``make -f tests/loop/loop.mk loop-routed`` and its default database and
SPEF.

::

   LOOP routed ss setup loop slack 284.1 ps depth 16 from u_shaper_update.result_eligibility[4]_reg to u_shaper_update.result_eligibility[5]_reg/D
   LOOP routed ss setup worst slack 187.4 ps depth 17 from u_shaper_update.group_from_memory_reg to u_shaper_update.result_eligibility[5]_reg/D
   LOOP routed ss hold loop slack 53.5 ps depth 0 from u_shaper_update.result_eligibility[13]_reg to u_shaper_update.result_eligibility[17]_reg/SI
   LOOP routed ss hold worst slack 39.4 ps depth 0 from u_shaper_update.bucket_forward[1]_reg to u_shaper_update.bucket_state[2]_reg/SI
   LOOP routed ff setup loop slack 687.2 ps depth 17 from u_shaper_update.bucket_state[0]_reg to u_shaper_update.result_eligibility[13]_reg/D
   LOOP routed ff setup worst slack 623.5 ps depth 18 from u_shaper_update.bucket_from_forward_reg to u_shaper_update.result_eligibility[4]_reg/D
   LOOP routed ff hold loop slack 20.7 ps depth 0 from u_shaper_update.result_eligibility[13]_reg to u_shaper_update.result_eligibility[17]_reg/SI
   LOOP routed ff hold worst slack 13.9 ps depth 0 from u_shaper_update.bucket_forward[1]_reg to u_shaper_update.bucket_state[2]_reg/SI

The table below sets these figures beside the placed ones of section 6,
those of the third pass's final database (commit 1300811) and those of the
fourth pass's routed database before its ECO stage (commit 423d14c).

.. table:: Loop register slack placed and routed (ps)

   ================================ ========== ========== ========== ========== ==========
   Path                             Placed SS  Third SS   Fourth SS  Final SS   Final FF
   ================================ ========== ========== ========== ========== ==========
   Loop path, setup                 319.4      280.3      283.8      284.1      687.2
   Worst path into the loop, setup  222.6      175.4      187.8      187.4      623.5
   Loop path, hold                  -          40.9       52.9       53.5       20.7
   Worst path into the loop, hold   -          36.9       39.4       39.4       13.9
   ================================ ========== ========== ========== ========== ==========

On the final database the loop path keeps 284.1 ps at SS, 35.3 ps less than
the placed 319.4 ps, and the worst path into the loop keeps 187.4 ps against
222.6 ps. The placed figure comes from the placement of commit aa637ff,
so the difference holds the changes between the passes as well as the wires
and the clock tree. The shortest hold paths are scan connections into the SI
pins of the loop registers, which are still timed in functional mode.

The same target ran on the final database of the 900 MHz speed grade from
its release run (commit 49ca5c9, record Release 1.1), with the speed grade's
period (``CORE_PERIOD=1111``) and that run's final SPEF:

::

   make loop-routed CORE_PERIOD=1111 LOOP_BUILD=build/loop_900 \
     LOOP_ROUTED_DATABASE=build/flow_900/6_final.odb LOOP_ROUTED_SPEF=build/flow_900/6_final.spef

   LOOP routed ss setup loop slack 183.9 ps depth 17 from u_shaper_update.bucket_state[0]_reg to u_shaper_update.result_eligibility[13]_reg/D
   LOOP routed ss setup worst slack 92.6 ps depth 18 from u_shaper_update.bucket_from_forward_reg to u_shaper_update.result_eligibility[1]_reg/D
   LOOP routed ss hold loop slack 56.6 ps depth 0 from u_shaper_update.bucket_state[29]_reg to u_shaper_update.bucket_state[28]_reg/SI
   LOOP routed ss hold worst slack 39.5 ps depth 0 from u_shaper_update.bucket_retire[2]_reg to u_shaper_update.bucket_state[1]_reg/SI
   LOOP routed ff setup loop slack 555.9 ps depth 17 from u_shaper_update.bucket_state[0]_reg to u_shaper_update.result_eligibility[13]_reg/D
   LOOP routed ff setup worst slack 508.1 ps depth 18 from u_shaper_update.bucket_from_forward_reg to u_shaper_update.result_eligibility[1]_reg/D
   LOOP routed ff hold loop slack 22.5 ps depth 0 from u_shaper_update.bucket_state[29]_reg to u_shaper_update.bucket_state[28]_reg/SI
   LOOP routed ff hold worst slack 13.3 ps depth 0 from u_shaper_update.bucket_retire[2]_reg to u_shaper_update.bucket_state[1]_reg/SI

At 1,111 ps the loop path keeps 183.9 ps at SS, against 284.1 ps of the base
revision at 1,250 ps. The period is 139 ps shorter and the slack 100.2 ps
smaller, because the flow at the new period made the loop path 38.8 ps
faster. The worst path into the loop keeps 92.6 ps.

The same target on the speed grade's final database of its release 1.1 run
(commit d0ba069, record Release 1.1, section "The speed grade on the
release commit") gave:

::

   LOOP routed ss setup loop slack 184.8 ps depth 17 from u_shaper_update.bucket_state[0]_reg to u_shaper_update.result_eligibility[13]_reg/D
   LOOP routed ss setup worst slack 91.9 ps depth 18 from u_shaper_update.bucket_from_memory_reg to u_shaper_update.result_eligibility[1]_reg/D
   LOOP routed ss hold loop slack 55.6 ps depth 0 from u_shaper_update.result_eligibility[16]_reg to u_shaper_update.result_eligibility[18]_reg/SI
   LOOP routed ss hold worst slack 39.4 ps depth 0 from u_shaper_update.bucket_retire[2]_reg to u_shaper_update.bucket_state[1]_reg/SI
   LOOP routed ff setup loop slack 556.3 ps depth 17 from u_shaper_update.bucket_state[0]_reg to u_shaper_update.result_eligibility[13]_reg/D
   LOOP routed ff setup worst slack 502.5 ps depth 18 from u_shaper_update.bucket_from_memory_reg to u_shaper_update.result_eligibility[1]_reg/D
   LOOP routed ff hold loop slack 23.2 ps depth 0 from u_shaper_update.result_eligibility[16]_reg to u_shaper_update.result_eligibility[18]_reg/SI
   LOOP routed ff hold worst slack 13.2 ps depth 0 from u_shaper_update.bucket_retire[2]_reg to u_shaper_update.bucket_state[1]_reg/SI

The loop path keeps 184.8 ps at SS, within 1 ps of the run of commit
49ca5c9, and the worst path into the loop 91.9 ps.

Release 1.2 and the metal-only revisions
----------------------------------------

``make loop-routed`` on the final databases of the release 1.2 runs gave
the figures below, each grade beside its metal-only revision. The metal
change lies in the parameter stage, and the loop's cells and wires are
those of the grade, so each pair reads the same to the tenth of a ps. The
800 MHz metal revision measured is that of the first route of the run
(record Release 1.2), whose changed nets lie outside the loop.

.. table:: Loop slack at SS, release 1.2

   ============================== ================= ==================
   Database                       Loop path (ps)    Worst into the loop
   ============================== ================= ==================
   ``torne_ats``, 225fa75 run      +273.0            +193.2
   ``torne_ats-metal``             +273.0            +193.2
   ``torne_ats_900``, 225fa75 run  +188.3            +146.0
   ``torne_ats_900-metal``         +188.3            +146.0
   ============================== ================= ==================

8 Not checked
=============

The routed figures come from the flow's own extraction, one set of rules
for both corners. The final databases of the fourth pass and of the ECO
revision were not measured.
The harness keeps each time in a word of its own, so the half-word write
masks and the initialization sweep are not exercised by the agreement test.
