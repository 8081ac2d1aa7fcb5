# Torne-ATS

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a 16-port
automotive TSN switch. It takes one shaped-stream descriptor per cycle at
800 MHz (900 MHz in its speed grade), computes each frame's eligibility time
from its shaper and scheduler group in a one-cycle read-modify-write loop,
drops frames that would exceed their maximum residence time or find their
queue full, and holds the rest in 32 shaped queues (two per egress port)
until four release selectors hand them to egress. The block is one flat
level in ASAP7 with 17 SRAM macros and about 56,000 cells.

![Routed Torne-ATS, M2 blue, M3 green, M4 red](runs/layout.png)

The picture is drawn by `flow/layout_picture.py` from the GDS of the final
base revision of the release 1.2 run (base built on commit 0945900, ECO
stage from e766e6b). It is 223 um wide and shows the signal metals M2 to M4.
The macros have no layout of their own in the kit, so they appear as the
black rectangles of the north and south rows.

## 1 Status

Each release is named by its commit. A fresh clone of main holds no tag, so
no tag is claimed. Release 1.0 is commit 8e49630 and release 1.1 is commit
d0ba069 (flow, constraints and RTL of ba8e190). Release 1.2 adds spare cells
to the base layout of both grades, the metal-only revisions
`torne_ats-metal` and `torne_ats_900-metal`, which give a `max_residence` of
0 a limit of 2^29 ns, and the scrub's clamp age of 2^30 + 2^28 - 2^14 ns,
with which the shaper update equals the standard's under every condition of
the interface specification, section 3.2. Its RTL is that of commit
0945900. Every configuration of release 1.2 was built from empty build
folders, and the run record Release 1.2 rebuilt with the scrub clamp age
mended gives the runs and what was not checked.

| Configuration | Clock | Release 1.2 state | Run |
|---|---|---|---|
| `torne_ats` | 800 MHz | signed off: SIGNOFF PASS, 28 checks, with `--record`; own checks passed (four-state, floorplan 29 of 29, clock report, shift 17 of 17) | 0945900 run, e766e6b ECO stage, 7822093 sign-off |
| `torne_ats-eco` | 800 MHz | signed off: SIGNOFF PASS, 29 checks, with `--record`; own checks passed (four-state check and its counter-test on the patched RTL, floorplan 29 of 29, shift 17 of 17) | class-7 stage on the base of e766e6b, 7822093 sign-off |
| `torne_ats-metal` | 800 MHz | not signed off: SIGNOFF FAIL, 26 checks passed, goals 10 of 10 (0 cells added, removed, resized or moved, 40 nets), LVS and equiv pass; routing and drc fail on 12 and 7 spacing markers of the metal route, frozen M1 open (36 new V1 vias); all pending; own checks passed (four-state on the patched RTL, floorplan with 14 spares used and 0 faults, clock report, shift 17 of 17, layer comparison: M1 86 polygons, V4 and above equal) | base of e766e6b, 7822093 ECO stage and sign-off |
| `torne_ats_900` | 900 MHz | signed off: SIGNOFF PASS, 29 checks, with `--record`; own checks passed (four-state, floorplan 32 of 32, clock report, shift 17 of 17 with the trace of 5f3d459) | e766e6b run and sign-off |
| `torne_ats_900-metal` | 900 MHz | not signed off: SIGNOFF FAIL, 26 checks passed, goals 10 of 10 (0 cells changed, 40 nets), LVS and equiv pass; routing and drc fail on 7 corner-spacing markers of the metal route, frozen M1 open (36 new V1 vias); all pending; own checks passed (four-state on the patched RTL, floorplan 32 of 32 with 15 spares used, clock report, shift 17 of 17, layer comparison: M1 54 polygons, V4 and above equal) | e766e6b base and ECO stage, 7822093 sign-off |

No script or patch of an earlier ECO was left out of this build. The
release 1.1 figures are kept in the run records Release 1.0 and Release 1.1.

## 2 Targets and measured results

The base revision's figures against the targets of the specification are
listed below. Figures that rest on the typical-only SRAM views are
estimates, and the sign-off rows are kept in `runs/signoff.csv`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS >= 0 | WNS +155.8 ps func, +1,028.9 ps shift, TNS 0 (func TT +289.1 ps, FF +352.0 ps); estimates, SRAM paths on typical views | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Hold at every corner, 10 ps uncertainty | >= 0 | +10.4 ps at SS, +12.5 ps at TT, +6.3 ps at FF | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Clock skew, clk | 5% of the period at port registers | port skew 23.1 ps, 39.5 ps over the tree at SS; register skew 40.1 ps at SS and 33.2 ps at FF by `scripts/clock_report.tcl` | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2, clock report on the final database |
| Clock slew | <= 60 ps | 29.8 ps at TT | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Electrical (slew, load) | Liberty and SDC limits | electrical check passed, 13 of 13 items | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Ring clock | 10 ns | setup and hold met at every corner | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Throughput | >= 995 descriptors per 1,000 cycles | 1000 | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 (bench) |
| Enqueue latency, uncontended | <= 10 cycles | 8 | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 (bench) |
| Release latency, uncontended | <= 9 cycles | 8 | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 (bench) |
| Coverage | >= 90% of lines and branches | 99.4% lines, 98.8% branches; 96.7% of mutants caught, 100% in control logic | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Size | about 50,000 cells (limit 100,000) | 52,666 synthesized (48,848 logic cells), 56,416 placed in the final database | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Utilization | 56% | 56.6% placed with scan and spares (56.2% without), 58.8% at the end with hold buffers (58.3% without spares) | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2, `scripts/check_floorplan.tcl` |
| Outline | about 3:2, die 33,500 to 33,600 um2 | core 218.700 x 146.070 um (1.497), die 223.020 x 150.390 um (33,540 um2) | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| SLVT share | <= 35% of cells | 17.0% (9,600 of 56,416 standard cells of the final database, taps and fill left out) | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2, `scripts/slvt_share.tcl` on the final database |
| Port budgets (500, 625, 560 ps, 5 ns) | as specified | `sdc` and `constrained` pass | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Routing layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, 414,428 um of wire, 632,326 vias | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Power, workload at TT | - | 118.3 mW, 100.7 mW of it in the macros (estimate) | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.21% (15.5 mV) on the worse rail (estimate, typical-only SRAM views) | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2 |
| Spares | 1.5 to 2.5% of the standard cells | 1,254 in 35 clusters, 2.27% of the other 55,162 cells, all unused | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2, `scripts/check_floorplan.tcl` |
| Scan | 16 chains, 15 on clk and one on ring_clk | 9,876 flops on chains of 639 to 660 and 111; shift through every chain of the final netlist passes 17 of 17 checks | 0945900 run, e766e6b ECO stage, 7822093 sign-off, release 1.2, `make scan-check` on the final database |

The ECO revision's main figures from the same run are listed below.

| Target | Limit | ECO revision | Commit, run |
|---|---|---|---|
| Core clock at SS | 1.25 ns, WNS >= 0 | WNS +154.3 ps func, +1,028.8 ps shift (estimates, SRAM paths on typical views) | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| Hold at every corner | >= 0 | +16.0 ps at SS, +13.6 ps at TT, +6.6 ps at FF | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| Clock slew, port skew | <= 60 ps, 5% of the period | 29.2 ps, 22.8 ps | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| ECO size | at most 200 cells added or resized, 500 moved | 108 added, 0 resized, 0 moved, 8 removed | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| Static IR drop, power | <= 3% per rail | 2.21%, 118.3 mW (estimates) | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| DRC, LVS, frozen | clean, unchanged | clean, 11 of 11 frozen items unchanged | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2 |
| Four-state check, scan | no unknown control output after reset, 16 chains | XCHECK PASS on the patched RTL and XCHECK FAIL on its counter-test; shift through every chain passes 17 of 17 checks | class-7 stage on the base of e766e6b, 7822093 sign-off, release 1.2, `make signoff-eco` checks on the final database |

The speed grade's figures are listed below against its own limits.

| Target | Limit | 900 MHz speed grade | Commit, run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 38 ps uncertainty | 1.111 ns, WNS >= 0 | WNS +113.6 ps func, +888.9 ps shift (10 ns), TNS 0 (func TT +213.9 ps, FF +251.7 ps); estimates, SRAM paths on typical views | e766e6b run and sign-off, release 1.2 |
| Hold at every corner, 10 ps uncertainty | >= 0 | +16.4 ps at SS, +12.5 ps at TT, +6.2 ps at FF | e766e6b run and sign-off, release 1.2 |
| Clock skew, clk | 5% of 1.111 ns at port registers | port skew 24.7 ps, 45.0 ps over the tree at SS; register skew 46.4 ps at SS and 40.3 ps at FF against 55.6 ps by `scripts/clock_report.tcl` | e766e6b run and sign-off, release 1.2, clock report on the final database |
| Clock slew | <= 60 ps | 32.5 ps at TT | e766e6b run and sign-off, release 1.2 |
| Electrical (slew, load) | Liberty and SDC limits | electrical check passed, 13 of 13 items | e766e6b run and sign-off, release 1.2 |
| Throughput, latencies | >= 995 per 1,000 cycles, <= 10 and <= 9 cycles | 1000 per 1,000 cycles, 8 and 8 cycles | e766e6b run and sign-off, release 1.2 (bench) |
| Size | limit 100,000 cells | 52,666 synthesized, 56,790 placed in the final database | e766e6b run and sign-off, release 1.2 |
| Utilization | 56% at RTL freeze | 58.9% at the end with spares and hold buffers (58.4% without spares) | e766e6b run and sign-off, release 1.2 |
| Outline and drop-in | die 33,500 to 33,600 um2, same outline, pins, ports, macros and grid as the base revision | die 223.020 x 150.390 um (33,540 um2); frozen 8 of 8 against the base revision's power grid stage; floorplan check 32 of 32 with the drop-in items | e766e6b run and sign-off, release 1.2 |
| SLVT share | <= 35% of cells | 17.1% (9,693 of 56,790 standard cells of the final database) | e766e6b run and sign-off, release 1.2, `scripts/slvt_share.tcl` on the final database |
| Routing layers | signals M1 to M7, power M8 and M9 | 414,836 um of wire, 634,949 vias, 0 router violations | e766e6b run and sign-off, release 1.2 |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.55% (17.9 mV) on the worse rail (estimate) | e766e6b run and sign-off, release 1.2 |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | e766e6b run and sign-off, release 1.2 |
| Power, workload at TT | - | 126.5 mW (estimate) | e766e6b run and sign-off, release 1.2 |
| Scan | 16 chains | shift through every chain of the final netlist passes 17 of 17 checks | e766e6b run and sign-off, release 1.2, `make scan-check` on the final database with the trace of 5f3d459 |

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
