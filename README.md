# Torne-ATS

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a 16-port
automotive TSN switch. It takes one shaped-stream descriptor per cycle at
800 MHz (900 MHz in its speed grade), computes each frame's eligibility time
from its shaper and scheduler group in a one-cycle read-modify-write loop,
drops frames that would exceed their maximum residence time or find their
queue full, and holds the rest in 32 shaped queues (two per egress port)
until four release selectors hand them to egress. The block is one flat
level in ASAP7 with 17 SRAM macros and about 53,000 cells.

![Routed Torne-ATS, M2 blue, M3 green, M4 red](runs/layout.png)

The picture is drawn by `flow/layout_picture.py` from the GDS of the final
base revision of the release 1.1 run (commit ba8e190). It is 223 um wide and
shows the signal metals M2 to M4. The macros have no layout of their own in
the kit, so they appear as the black rectangles of the north and south rows.

## 1 Status

Each release is named by its commit. A fresh clone of main holds no tag, so
no tag is claimed. Release 1.0 is commit 8e49630. Release 1.1 is commit
d0ba069, whose flow, constraints and RTL are those of commit ba8e190, and
later commits change no flow stage input. The RTL is frozen from commit
36f6284 on.

The configurations and their sign-off are listed below. The run records
Release 1.0 and Release 1.1 give each run and end with what was not checked.

| Configuration | Clock | Status | Sign-off | Release | Run |
|---|---|---|---|---|---|
| `torne_ats` | 800 MHz | signed off | SIGNOFF PASS, 28 checks (29 with `--release`) | 1.1, d0ba069 | ba8e190 run, d0ba069 sign-off |
| `torne_ats-eco` | 800 MHz | signed off | SIGNOFF PASS, 29 checks (30 with `--release`) | 1.1, d0ba069 | ba8e190 run, d0ba069 sign-off |
| `torne_ats_900` | 900 MHz | signed off | SIGNOFF PASS, 29 checks (30 with `--release`) | 1.1, d0ba069 | d0ba069, speed grade release 1.1 run |

The project's own checks passed on every final database of release 1.1.
No item of release 1.1 is pending.

Release 1.2 adds spare cells to the base layout of both grades and the
metal-only revisions `torne_ats-metal` and `torne_ats_900-metal`, which give
a `max_residence` of 0 a limit of 2^29 ns. Its release run is under way, and
the state of each configuration on the 1.2 base is listed below. The run
record Release 1.2 gives the runs. The target tables that follow keep the
release 1.1 figures until release 1.2 is signed off in full.

| Configuration | Release 1.2 state | Run |
|---|---|---|
| `torne_ats` | SIGNOFF PASS, 28 checks, with `--record`; own checks passed (floorplan 29 of 29, clock report) | 225fa75 run, 09ffb82 sign-off |
| `torne_ats-metal` | built: 0 cells added, removed, resized or moved, 40 nets rerouted; first route left 3 shorts; with the route of fd98a72 (scratch copy) LVS 7 of 7, equiv and slack pass, frozen M1 fails on 32 new V1 vias (pending); not signed off | 225fa75 base, af4c300 and fd98a72 ECO route |
| `torne_ats-eco` | class-7 stage not yet run on the 1.2 base | |
| `torne_ats_900` | SIGNOFF PASS, 29 checks, with `--record`: setup +146.0 ps at func SS (1.1: +47.0 ps), hold +4.0 ps at FF; own checks passed (four-state, floorplan, clock report, shift 17 of 17) | 225fa75 run, af4c300 from the trial route on, 196d703 sign-off |
| `torne_ats_900-metal` | built: 0 cells added, removed, resized or moved, 39 nets rerouted, no router marker; sign-off with `--only`: LVS 7 of 7 and equiv pass, frozen M1 fails on 32 new V1 vias (pending); not signed off | 196d703 comparison, 1477561 ECO stage |

## 2 Targets and measured results

The base revision's figures against the targets of the specification are
listed below. Figures that rest on the typical-only SRAM views are
estimates, and the sign-off rows are kept in `runs/signoff.csv`.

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

The ECO revision's main figures from the same run are listed below.

| Target | Limit | ECO revision | Commit, run |
|---|---|---|---|
| Core clock at SS | 1.25 ns, WNS >= 0 | WNS +133.9 ps func, +1,018.2 ps shift (estimates, SRAM paths on typical views) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Hold at every corner | >= 0 | +5.1 ps at SS, +12.9 ps at TT, +6.9 ps at FF | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Clock slew, port skew | <= 60 ps, 5% of the period | 32.5 ps, 23.2 ps | ba8e190 run, d0ba069 sign-off, release 1.1 |
| ECO size | at most 200 cells added or resized, 500 moved | 108 added, 0 resized, 0 moved, 8 removed | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Static IR drop, power | <= 3% per rail | 2.20%, 118.4 mW (estimates) | ba8e190 run, d0ba069 sign-off, release 1.1 |
| DRC, LVS, frozen | clean, unchanged | clean, 11 of 11 frozen items unchanged | ba8e190 run, d0ba069 sign-off, release 1.1 |
| Scan | 16 chains | shift through every chain of the final netlist passes 17 of 17 checks | ba8e190 run, d0ba069 sign-off, release 1.1, `make scan-check` on the final database |

The speed grade's figures are listed below against its own limits.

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

## 3 Building

The project needs the sign-off command `signoff`, which judges every result,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`,
default `/opt/orfs/flow`). The test command that CI runs is `make ci`
(`.ci/run` runs `make ci`). The main make targets are listed below.

| Command | Result |
|---|---|
| `make ci` | testbench with coverage and mutants, memory model tests, four-state check, loop test and time window check, base placement with its floorplan check and early sign-off, scan shift simulation, the ECO revision's lock, design and bench checks, and the speed grade's lock and design checks and early sign-off |
| `make place`, `cts`, `grt`, `route`, `eco`, `final`, `views` | the base revision's flow stages in `build/flow/`, each run again only when an input changes |
| `make eco-source`, `make eco-tc7` | the ECO revision's patched RTL and bench, and the class-7 ECO on the routed base to its own final database and GDS |
| `make place-900`, `grt-900`, `final-900` | the speed grade's flow in `build/flow_900/` on the base revision's outline |
| `make grade-function-checks`, `make early-900` | the speed grade's lock and design checks, and its early sign-off |
| `make signoff` | every configuration to GDS, then `signoff run` and the project's own checks on each (`signoff-base`, `signoff-eco` or `signoff-900` for one) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every configuration in `build/handoff/` |
| `make measure-<revision>` | the measurements of the integration notes on a signed-off revision, in `build/measure/` |
| `make xcheck`, `make scan-check`, `make loop-timing`, `make loop-window` | four-state reset check, scan shift through every chain, shaper loop forms at SS, shaper loop and scrub against the standard's unclamped update |

`SIGNOFF_FLAGS=--record` makes the sign-off targets renew
`runs/signoff.csv`. On this machine `make signoff` takes about 3 h 10 min
for the 800 MHz revisions and about 2 h for the speed grade, which follows
them so that no two detailed routes share the memory.

## 4 Repository

The folders of the repository are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, and macro models in `rtl/models/` |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the ECO revision's plan and patches |
| `scripts/` | floorplan, scan, clock and measurement scripts |
| `tests/` | memory model, four-state, loop and scan shift tests |
| `signoff/` | sign-off configuration, locked limits and, while an item is open, the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run log and run records |
