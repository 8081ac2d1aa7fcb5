# Torne-ATS

Torne-ATS is the asynchronous traffic shaper (IEEE 802.1Qcr) of a 16-port
automotive TSN switch. It takes one shaped-stream descriptor per cycle at
800 MHz, computes each frame's eligibility time from its shaper and scheduler
group in a one-cycle read-modify-write loop, drops frames that would exceed
their maximum residence time or find their queue full, and holds the rest in
32 shaped queues (two per egress port) until four release selectors hand them
to egress. The block is one flat level in ASAP7 with 17 SRAM macros and about
53,000 cells.

![Routed Torne-ATS, M2 blue, M3 green, M4 red](runs/layout.png)

The picture shows the final base revision from its GDS (run below, drawn by
`flow/layout_picture.py`), 223 um wide, with the signal metals M2 to M4. The
macros have no layout of their own in the kit, so they are the black
rectangles in the north and south rows.

## Status

The base revision `torne_ats` is signed off. `make signoff-base
SIGNOFF_FLAGS=--record` on commit 950c7d6, with the last row of
`signoff/pending` removed as in the commit that follows it, gave SIGNOFF
PASS. 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record did not apply. The run renewed `runs/signoff.csv`. The build folder
held the fourth pass up to its routed database, and make kept those stages
because the content of their inputs had not changed since commit 660c706.
The ECO stage (commit 4fad1e3), the final stage, the GDS and the views ran
in that make. A whole `make signoff` from an empty build folder was not run.

In the same make the project's clock report failed, because it counted the
17 SRAM clock pins, which hang higher up the tree on purpose, as register
sinks (84.4 ps of skew at SS). It now gives them apart, and on the final
database it reads 34.4 ps of register skew at SS against 62.5 ps. The
four-state check and its counter-test, the floorplan and scan target check
on the placed and final databases, the clock report and the scan shift
through all 16 chains of the final netlist (17 of 17 checks) pass.
`signoff/pending` is empty and has been removed.

The ECO revision `torne_ats-eco` is signed off too. Its stage (`make
eco-tc7` on commit 950c7d6) added 108 cells, removed 8 and moved none, and
routed every net again with no router marker (record Class-7 override ECO
on the signed-off base). `make signoff-eco SIGNOFF_FLAGS=--record` on commit
34f66d0 gave SIGNOFF PASS, with 29 checks passed (frozen and the goals of
at most 200 cells added or resized and 500 moved among them) and antenna,
rebuilt, levels, faults and record not applicable. Its floorplan check and
scan shift check ran in the same make.

`signoff run --release` on each configuration, on the same final
databases, gave SIGNOFF PASS for `torne_ats` on commit 34f66d0 (29 checks
passed, the record check among them) and for `torne_ats-eco` on commit
76508c1 (30 checks passed).
`make handoff` built the hand-off views of both revisions from their final
databases. Release 1.0 is not made yet: it needs one `make signoff` from an
empty build folder, which takes about seven hours (three full detailed
routes and two sign-off runs), and that run has not been made.

The fourth pass (run record Fourth pass from the clock tree to sign-off)
and its ECO stage (run record Incremental route of the ECO stage) closed
the last misses of the earlier passes:

- Each SRAM clock pin has its own clock buffer, hung on the balanced tree
  three levels above its nearest register leaf, so no leaf carries a macro.
- `ring_clk` leaves of more than 16 registers are cut in two, which brought
  clock slew from 60.8 ps to 33.4 ps.
- The scan chains are rebuilt along the clock tree, leaf by leaf. Hold
  endpoints before repair fell from 4,436 to 487, and hold buffers number
  1,652 in all (1,018 at the tree, 276 at global route and 358 in the ECO
  stage).
- Every signal port has a buffer at its pin.
- The grid has M7 straps at 10.8 um and M5 straps at 2.16 um over the
  macros, which brought the static drop from 3.44% to 2.20%.
- Global route repairs hold with an 8 ps margin. The ECO stage repairs hold
  on the routed SPEF with another 8 ps margin and then routes every net
  again from the global route (1 h 58 min on 14 threads, 0 markers),
  because an incremental route with the old wires in place stopped with a
  router error (DRT-1231) on three passes.

## Targets and measured results

The table gives each target of the specification against the signed-off
base revision. Unless a row says otherwise, figures come from the whole
sign-off run `make signoff-base SIGNOFF_FLAGS=--record` on 950c7d6+ (the
run above, recorded in `runs/signoff.csv`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS >= 0 | WNS +133.8 ps func, +68.0 ps shift, TNS 0 (TT +313.0 ps, FF +363.0 ps); estimates, SRAM paths on typical views | 950c7d6+, `make signoff-base` |
| Hold at every corner, 10 ps uncertainty | >= 0 | +13.1 ps at SS, +13.9 ps at TT, +4.1 ps at FF | 950c7d6+, `make signoff-base` |
| Clock skew, clk | 5% of the period at port registers | port skew 22.6 ps at SS, 39.7 ps over the tree; register skew 34.4 ps at SS by `scripts/clock_report.tcl` (placement wire estimate) | 950c7d6+, `make signoff-base`; 675b71b, `make clock-report` on the final database |
| Clock slew | <= 60 ps | 33.4 ps at TT | 950c7d6+, `make signoff-base` |
| Ring clock | 10 ns | setup and hold met at every corner | 950c7d6+, `make signoff-base` |
| Throughput | >= 995 descriptors per 1,000 cycles | 1000 | 950c7d6+, `make signoff-base` (bench) |
| Enqueue latency, uncontended | <= 10 cycles | 8 | 950c7d6+, `make signoff-base` (bench) |
| Release latency, uncontended | <= 9 cycles | 8 | 950c7d6+, `make signoff-base` (bench) |
| Coverage | >= 90% of lines and branches | 99.4% lines, 98.8% branches; 96.7% of mutants caught, 100% in control logic | 950c7d6+, `make signoff-base` |
| Size | about 50,000 cells (limit 100,000) | 52,702 synthesized (48,884 logic cells), 55,331 placed in the final database | 950c7d6+, `make signoff-base` |
| Utilization | 56% | 56.3% placed with scan, 58.4% at the end with hold buffers | 8670efd, `scripts/check_floorplan.tcl`; 950c7d6+, `make signoff-base` |
| Outline | about 3:2, die 33,500 to 33,600 um2 | core 218.754 x 146.070 um (1.498), die 223.074 x 150.390 um (33,548 um2) | 950c7d6+, `make signoff-base` |
| SLVT share | <= 35% of cells | 17.4% of the standard cells of the final database, taps and fill left out | 675b71b, OpenROAD read of the final database |
| Port budgets (500, 625, 560 ps, 5 ns) | as specified | `sdc`, `constrained` and the port buffer rule pass on all 335 signal ports | 950c7d6+, `make signoff-base` |
| Routing layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, 413,224 um of wire, 627,875 vias | 950c7d6+, `make signoff-base` |
| Power, workload at TT | - | 118.4 mW, 100.7 mW of it in the macros (estimate) | 950c7d6+, `make signoff-base` |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.20% (15.4 mV) on the worse rail (estimate, typical-only SRAM views) | 950c7d6+, `make signoff-base` |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | 950c7d6+, `make signoff-base` |
| Scan | 16 chains, 15 on clk and one on ring_clk | 9,841 flops on chains of 640 to 658 and 111; shift through every chain of the final netlist passes 17 of 17 checks | 675b71b, `make scan-check` on the final database |

The ECO revision's main figures, from the whole sign-off run `make
signoff-eco SIGNOFF_FLAGS=--record` on commit 34f66d0, are listed below.

| Target | Limit | ECO revision | Commit, run |
|---|---|---|---|
| Core clock at SS | 1.25 ns, WNS >= 0 | WNS +137.4 ps func, +64.8 ps shift (estimates, SRAM paths on typical views) | 34f66d0, `make signoff-eco` |
| Hold at every corner | >= 0 | +6.9 ps at SS, +13.9 ps at TT, +3.8 ps at FF | 34f66d0, `make signoff-eco` |
| Clock slew, port skew | <= 60 ps, 5% of the period | 33.2 ps, 22.3 ps | 34f66d0, `make signoff-eco` |
| ECO size | at most 200 cells added or resized, 500 moved | 108 added, 0 resized, 0 moved, 8 removed | 34f66d0, `make signoff-eco` |
| Static IR drop, power | <= 3% per rail | 2.20%, 118.4 mW (estimates) | 34f66d0, `make signoff-eco` |
| DRC, LVS, frozen | clean, unchanged | clean, 11 of 11 frozen items unchanged | 34f66d0, `make signoff-eco` |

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
| `make ci` | the test command: testbench, coverage, mutants, memory model tests, four-state check, loop test, placement, floorplan check, early sign-off, scan shift simulation, and the ECO revision's lock, design and bench checks |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and placement into `build/flow/` |
| `make cts`, `make grt`, `make route` | clock tree, scan chains rebuilt along the tree, and repair; global route with repair; detailed route and its SPEF |
| `make final`, `make views` | fill, final database, DEF, netlist, SPEF, GDS and layout picture; block LEF and one Liberty view per corner |
| `make eco` | hold repair on the routed database's SPEF, incremental global route of the changed nets and a detailed route of every net from the global route; `make final` takes its database |
| `make eco-source`, `make eco-tc7` | the ECO revision's patched RTL and bench under `build/eco/`; the class-7 ECO on the routed base, to its own final database and GDS |
| `make signoff` | both revisions to GDS, then `signoff run` and the project's own checks on each final database (`make signoff-base` and `make signoff-eco` for one revision) |
| `make handoff` | the hand-off views of both revisions under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF per corner and the SDC of both modes |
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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run log and run records |
