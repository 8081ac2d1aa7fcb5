# Torne-ATS

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a 16-port
automotive TSN switch. It takes one shaped-stream descriptor per cycle at
800 MHz (900 MHz in its speed grade), computes each frame's eligibility time from its shaper and scheduler
group in a one-cycle read-modify-write loop, drops frames that would exceed
their maximum residence time or find their queue full, and holds the rest in
32 shaped queues (two per egress port) until four release selectors hand them
to egress. The block is one flat level in ASAP7 with 17 SRAM macros and about
53,000 cells.

![Routed Torne-ATS, M2 blue, M3 green, M4 red](runs/layout.png)

The picture shows the final base revision of the release 1.1 run (commit ba8e190) from its GDS (drawn by
`flow/layout_picture.py`), 223 um wide, with the signal metals M2 to M4. The
macros have no layout of their own in the kit, so they are the black
rectangles in the north and south rows.

## Status

Release 1.1 adds a 900 MHz speed grade, `torne_ats_900`, of the base
revision. It is the base revision's RTL built again with a 1.111 ns clock in
the same outline, pins, macro places and supply grid, so that the chip can
take either grade in place of the other. Releases are named by their commit.
A fresh clone of main holds no tag, so no tag is claimed.

Release 1.1 is commit d0ba069. Its flow, constraints and RTL are those of
commit ba8e190, on which its release runs started; d0ba069 only removes the
pending row of the slew miss (below). Later commits change documentation,
records and the measurement targets (`make measure-<revision>`), which no
flow stage reads.

- The two 800 MHz revisions are signed off in release 1.1. A fresh clone of
  ba8e190 with an empty build folder ran `make -j2 signoff-base signoff-eco
  SIGNOFF_FLAGS=--record` (record Release 1.1, section "The 800 MHz
  revisions"). Its base sign-off failed only because the pending row of the
  slew miss had nothing under it; every pin met the slew limit. On commit
  d0ba069, without that row, `make signoff-base` and `make signoff-eco` ran
  the command and the project's checks again on the same databases:
  `torne_ats` SIGNOFF PASS with 28 checks passed, `torne_ats-eco` SIGNOFF
  PASS with 29 checks passed, and the project's own checks passed (the
  four-state check and its counter-test, the floorplan and scan target
  checks, the clock report and the scan shift through all 16 chains).
  `signoff run --release` on the same databases gave SIGNOFF PASS for both
  (29 and 30 checks passed, record 21 of 21 and 22 of 22). The
  inputs of both revisions changed since release 1.0 (the period taken from
  `CORE_PERIOD`, the shift constraints, the ECO stage's slew and hold passes
  and the class-7 stage's hold check), so both were rebuilt.
- The speed grade `torne_ats_900` is signed off in release 1.1. A fresh
  clone of ba8e190 with an empty build folder of its own built it to global
  route beside the run above, and then, moved to d0ba069, ran `make
  signoff-900 SIGNOFF_FLAGS=--record` (record Release 1.1, section "The
  speed grade on the release commit"). Its ECO stage was killed once for
  want of memory while other jobs ran beside the router, and ran again
  from the saved trial route. The sign-off gave SIGNOFF PASS with 29 checks
  passed (frozen 8 of 8 against the base revision's power grid stage, goals
  5 of 5 with the outline goal, electrical 13 of 13), and the project's own
  checks passed in the same make: the four-state check and its
  counter-test, the floorplan and scan target check with the drop-in items
  (29 of 29), the clock report against 5% of 1.111 ns and the scan shift
  through all 16 chains (17 of 17). `signoff run --release` on the same
  database, with its rows in `runs/signoff.csv` (commit dc747f5), gave
  SIGNOFF PASS with 30 checks passed (record 21 of 21). The speed grade was first
  signed off on commit 49ca5c9, before the slew pass of commit c7e8545.
- `make signoff` builds and signs off all three configurations, the 800 MHz
  revisions first (about 3 h 10 min for them on this machine, and about 2 h
  for the speed grade). Stages up to the clock tree repeat byte for byte,
  and the global route repeats its reported slack. The detailed routes do
  not always repeat: the trial route of the base revision left 2,434
  markers in this run, and a few ps of hold after the route are run-to-run
  spread (record Release 1.1).
- CI (`.ci/run`, the `make ci` target) runs the testbench with coverage
  and mutants, the memory model tests, the four-state check, the loop test,
  the base placement with its floorplan check and early sign-off, the scan
  shift simulation, the ECO revision's lock, design and bench checks, and
  the speed grade's lock and design checks and early sign-off on its
  synthesized netlist. On commit 44388f8 it passed in 823 s (13 min 43 s)
  on this machine with an empty HOME and ``.ci/run``; the commits after it
  change documentation, records and `runs/signoff.csv` only.

`signoff/pending` is empty and has been removed. The weaknesses that stay
listed are in the release records' sections "What was not checked".

## Closure

The route stage lays only a trial route of two router iterations for the
extraction that the ECO stage's hold repair reads, since the ECO stage
routes every net again from the global route. The fourth pass (run record Fourth pass from the clock tree to sign-off)
and its ECO stage (run record Incremental route of the ECO stage) closed
the last misses of the earlier passes:

- Each SRAM clock pin has its own clock buffer, hung on the balanced tree
  three levels above its nearest register leaf, so no leaf carries a macro.
- `ring_clk` leaves of more than 16 registers are cut in two, which brought
  clock slew from 60.8 ps to 33.4 ps.
- The scan chains are rebuilt along the clock tree, leaf by leaf. Hold
  endpoints before repair fell from 4,436 to 487. The fourth pass had
  1,652 hold buffers (1,018 at the tree, 276 at global route and 358 in the
  ECO stage); in the release 1.0 run the ECO stage inserted 295.
- Every signal port has a buffer at its pin.
- The grid has M7 straps at 10.8 um and M5 straps at 2.16 um over the
  macros, which brought the static drop from 3.44% to 2.20%.
- Global route repairs hold with an 8 ps margin. The ECO stage repairs hold
  on the SPEF of the route stage with another 8 ps margin and then routes
  every net again from the global route (58 min on 14 threads, 0 markers,
  in the release 1.0 run), because an incremental route with the old wires in
  place stopped with a router error (DRT-1231) on three passes.

Release 1.1 added the following to the flow and constraints:

- The shift constraints hold the scan flops' SE pins at 1 instead of
  `scan_en`, because the kit's ICG model passes no rising edge in OpenSTA
  when its test enable is constant. Every register is then clocked in the
  shift mode, and `scan_en` is timed at each clock gate's test enable.
- In the shift mode the reset pins are timed as tester inputs in the
  0.5 ns window of the other tester inputs, since `scan_mode` bypasses the
  synchronizers (run record 900 MHz speed grade: plan from the release 1.0
  database).
- The ECO stage repairs slew and load on the trial route's wires with 10%
  margins before its timing repair, and repeats the hold repair once when a
  scene is still short of its 8 ps margin (run record Hold drift from the
  trial route to the final route).
- The class-7 stage checks hold at SS and FF in both modes on its own
  extraction, repairs a miss and fails below zero.

## Targets and measured results

The table gives each target of the specification against the base
revision as signed off in release 1.1. Unless a row says otherwise, figures
come from the release 1.1 run of the 800 MHz revisions, `make -j2
signoff-base signoff-eco SIGNOFF_FLAGS=--record` on a fresh clone of commit
ba8e190 from an empty build folder, with the sign-off of its databases on
commit d0ba069 (recorded in `runs/signoff.csv`). Figures that rest on the
typical-only SRAM views are estimates. The figures of release 1.0 are in
its record.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS >= 0 | WNS +128.8 ps func, +1,018.3 ps shift, TNS 0 (func TT +267.6 ps, FF +335.7 ps); estimates, SRAM paths on typical views | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Hold at every corner, 10 ps uncertainty | >= 0 | +4.9 ps at SS, +11.0 ps at TT, +7.1 ps at FF | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Clock skew, clk | 5% of the period at port registers | port skew 22.6 ps, 40.4 ps over the tree at SS; register skew 34.4 ps at SS and 27.9 ps at FF by `scripts/clock_report.tcl` (placement wire estimate) | ba8e190 run, d0ba069 sign-off, release 1.1, sign-off and clock report on the final database |
| Clock slew | <= 60 ps | 32.9 ps at TT | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Electrical (slew, load) | Liberty and SDC limits | electrical check passed, 13 of 13 items | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Ring clock | 10 ns | setup and hold met at every corner | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Throughput | >= 995 descriptors per 1,000 cycles | 1000 | ba8e190 run, d0ba069 sign-off, release 1.1 (bench) |
| Enqueue latency, uncontended | <= 10 cycles | 8 | ba8e190 run, d0ba069 sign-off, release 1.1 (bench) |
| Release latency, uncontended | <= 9 cycles | 8 | ba8e190 run, d0ba069 sign-off, release 1.1 (bench) |
| Coverage | >= 90% of lines and branches | 99.4% lines, 98.8% branches; 96.7% of mutants caught, 100% in control logic | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Size | about 50,000 cells (limit 100,000) | 52,702 synthesized (48,884 logic cells), 55,360 placed in the final database | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Utilization | 56% | 56.3% placed with scan, 58.4% at the end with hold buffers | 8670efd, `scripts/check_floorplan.tcl`; ba8e190 run, d0ba069 sign-off, release 1.1 |
| Outline | about 3:2, die 33,500 to 33,600 um2 | core 218.754 x 146.070 um (1.498), die 223.074 x 150.390 um (33,548 um2) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| SLVT share | <= 35% of cells | 17.3% (9,590 of 55,360 standard cells of the final database, taps and fill left out) | ba8e190 run, d0ba069 sign-off, release 1.1, `scripts/slvt_share.tcl` on the final database |
| Port budgets (500, 625, 560 ps, 5 ns) | as specified | `sdc`, `constrained` and the port buffer rule pass on all 335 signal ports | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Routing layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, 413,306 um of wire, 627,621 vias | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Power, workload at TT | - | 118.4 mW, 100.7 mW of it in the macros (estimate) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.20% (15.4 mV) on the worse rail (estimate, typical-only SRAM views) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Scan | 16 chains, 15 on clk and one on ring_clk | 9,841 flops on chains of 640 to 658 and 111; shift through every chain of the final netlist passes 17 of 17 checks | ba8e190 run, d0ba069 sign-off, release 1.1, `make scan-check` on the final database |

The ECO revision's main figures, from the same release 1.1 run, are listed
below.

| Target | Limit | ECO revision | Commit, run |
|---|---|---|---|
| Core clock at SS | 1.25 ns, WNS >= 0 | WNS +133.9 ps func, +1,018.2 ps shift (estimates, SRAM paths on typical views) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Hold at every corner | >= 0 | +5.1 ps at SS, +12.9 ps at TT, +6.9 ps at FF | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Clock slew, port skew | <= 60 ps, 5% of the period | 32.5 ps, 23.2 ps | ba8e190 run, d0ba069 sign-off, release 1.1 |
| ECO size | at most 200 cells added or resized, 500 moved | 108 added, 0 resized, 0 moved, 8 removed | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Static IR drop, power | <= 3% per rail | 2.20%, 118.4 mW (estimates) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| DRC, LVS, frozen | clean, unchanged | clean, 11 of 11 frozen items unchanged | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Scan | 16 chains | shift through every chain of the final netlist passes 17 of 17 checks | ba8e190 run, d0ba069 sign-off, release 1.1, `make scan-check` on the final database |

The speed grade's figures, from its release 1.1 run (`make signoff-900
SIGNOFF_FLAGS=--record` on commit d0ba069, empty build folder from
ba8e190), are listed below against its own limits. Figures that rest on the typical-only
SRAM views are estimates.

| Target | Limit | 900 MHz speed grade | Commit, run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 38 ps uncertainty | 1.111 ns, WNS >= 0 | WNS +47.0 ps func, +870.2 ps shift (10 ns), TNS 0 (func TT +157.5 ps, FF +223.8 ps); estimates, SRAM paths on typical views | d0ba069, speed grade release 1.1 run |
| Hold at every corner, 10 ps uncertainty | >= 0 | +16.5 ps at SS, +12.2 ps at TT, +6.2 ps at FF | d0ba069, speed grade release 1.1 run |
| Clock skew, clk | 5% of 1.111 ns at port registers | port skew 21.4 ps (the sign-off's worst over modes and corners), 41.6 ps over the tree at SS; register skew 38.6 ps at SS and 31.1 ps at FF against 55.6 ps by `scripts/clock_report.tcl` (placement wire estimate) | d0ba069, speed grade release 1.1 run, sign-off and clock report on the final database |
| Clock slew | <= 60 ps | 44.9 ps at TT | d0ba069, speed grade release 1.1 run |
| Electrical (slew, load) | Liberty and SDC limits | electrical check passed, 13 of 13 items | d0ba069, speed grade release 1.1 run |
| Throughput, latencies | >= 995 per 1,000 cycles, <= 10 and <= 9 cycles | 1000 per 1,000 cycles, 8 and 8 cycles | d0ba069, speed grade release 1.1 run (bench) |
| Size | limit 100,000 cells | 52,702 synthesized, 55,316 placed in the final database | d0ba069, speed grade release 1.1 run |
| Utilization | 56% at RTL freeze | 58.3% at the end with hold buffers | d0ba069, speed grade release 1.1 run |
| Outline and drop-in | die 33,500 to 33,600 um2, same outline, pins, ports, macros and grid as the base revision | die 223.074 x 150.390 um (33,548 um2); frozen 8 of 8 against the base revision's power grid stage; floorplan check 29 of 29 with the drop-in items (0 of 17 macros moved, 77,473 supply shapes equal) | d0ba069, speed grade release 1.1 run |
| SLVT share | <= 35% of cells | 17.3% (9,590 of 55,316 standard cells of the final database, taps and fill left out) | d0ba069, speed grade release 1.1 run, `scripts/slvt_share.tcl` on the final database |
| Routing layers | signals M1 to M7, power M8 and M9 | 412,570 um of wire, 627,778 vias, 0 router violations | d0ba069, speed grade release 1.1 run |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.37% (16.6 mV) on the worse rail (estimate) | d0ba069, speed grade release 1.1 run |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | d0ba069, speed grade release 1.1 run |
| Power, workload at TT | - | 125.8 mW (estimate) | d0ba069, speed grade release 1.1 run |
| Scan | 16 chains | shift through every chain of the final netlist passes 17 of 17 checks | d0ba069, speed grade release 1.1 run, `make scan-check` on the final database |

## RTL freeze

The RTL is frozen from commit 36f6284 on, with the changes of the second plan
review (the release turn rule and the queue number in the shaper word). Later
RTL changes need a reason from a report, a review or a failing test. The
outline below gives 56% utilization with the cells, taps and macros of the
placed design with scan, as `scripts/check_floorplan.tcl` measures it (56.3%
at 8670efd, whose synthesized netlist is that of the frozen RTL).

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 223.074 | 150.390 | 33,548 |
| Core | 218.754 | 146.070 | 31,953 |

The core's aspect ratio is 1.498, and the core is inset 2.16 um from the die
edge on every side. The block is one flat level, so its timing is flat, and
no partition has views or timing of its own.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (at
`$FLOW_HOME/platforms/asap7`, default `/opt/orfs/flow`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the sign-off
command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants, memory model tests, four-state check, loop test, placement, floorplan check, early sign-off, scan shift simulation, the ECO revision's lock, design and bench checks, and the speed grade's lock and design checks and early sign-off |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement into `build/flow/` |
| `make cts`, `make grt`, `make route` | clock tree, scan chains rebuilt along the tree, and repair; global route with repair; trial detailed route of two router iterations and its SPEF |
| `make final`, `make views` | fill, final database, DEF, netlist, SPEF, GDS and layout picture; block LEF and one Liberty view per corner |
| `make eco` | hold repair on the routed database's SPEF, incremental global route of the changed nets and a detailed route of every net from the global route; `make final` takes its database |
| `make eco-source`, `make eco-tc7` | the ECO revision's patched RTL and bench under `build/eco/`; the class-7 ECO on the routed base, to its own final database and GDS |
| `make signoff` | every configuration to GDS, then `signoff run` and the project's own checks on each final database: the two 800 MHz revisions side by side, then the speed grade (`make signoff-base`, `make signoff-eco` and `make signoff-900` for one configuration) |
| `make place-900`, `make grt-900`, `make final-900` | the 900 MHz speed grade's flow into `build/flow_900/`, on the base revision's outline |
| `make grade-function-checks`, `make early-900` | the speed grade's lock and design checks; its early sign-off on its synthesized netlist |
| `make handoff` | the hand-off views of every configuration under `build/handoff/`: GDS, LEF, a late and an early Liberty view at SS, TT and FF (one session a corner, with the block's OCV inside), netlist, SPEF per corner and the SDC of both modes |
| `make function-checks` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make eco-function-checks` | the ECO revision's `signoff run --only lock,design,bench` on the patched copy |
| `make xcheck`, `make scan-check` | four-state reset check, scan shift through every chain |
| `make loop-timing` | the two forms of the shaper loop timed at SS |
| `python3 scripts/selector_slack.py RUN` | each release selector's tightest setup and hold endpoint at SS and FF, from a sign-off run's folder |

Each flow stage saves its database under `build/flow/` and runs again only
when the content of one of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the macro simulation models in `rtl/models/` |
| `tb/` | top-level testbench and reference model |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the ECO revision's plan, RTL and bench patches, and its design description generator |
| `scripts/` | floorplan and scan target check |
| `tests/` | memory model tests, four-state check, loop forms, scan shift simulation |
| `signoff/` | sign-off configuration, locked limits and, while an item is open, the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run log and run records |
