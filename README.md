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

The picture shows the final base revision of the release run from its GDS (drawn by
`flow/layout_picture.py`), 223 um wide, with the signal metals M2 to M4. The
macros have no layout of their own in the kit, so they are the black
rectangles in the north and south rows.

## Status

Release 1.0 is commit 8e49630, which carries the annotated tag `v1.0`. On a
fresh clone of that commit, with an empty build folder, one `make -j2
signoff SIGNOFF_FLAGS=--record` built both revisions from the RTL to GDS
and signed both off (record Release 1.0, both revisions from an empty build
folder). `runs/signoff.csv` is the record that this run wrote.

- The base revision `torne_ats` is signed off: SIGNOFF PASS, 27 checks
  passed, and lock, frozen, antenna, rebuilt, levels, faults and record not
  applicable (the locked limits were not beside the clone when this
  sign-off started; the release check below compared them).
- The ECO revision `torne_ats-eco` is signed off: SIGNOFF PASS, 29 checks
  passed (lock, frozen 11 of 11, goals 7 of 7 with 108 cells added or
  resized and none moved, and equiv among them), and antenna, rebuilt,
  levels, faults and record not applicable.
- The project's own checks passed in the same make. On the base revision
  they are the four-state check and its counter-test, the floorplan and
  scan target check on the placed and final databases, the clock report and
  the scan shift through all 16 chains (17 of 17 checks). On the ECO
  revision they are the floorplan and scan target check and the scan shift
  (17 of 17 checks) on its final database.
- `signoff run --release` on the release's final databases, with the locked
  limits beside the clone, gave SIGNOFF PASS for `torne_ats` (29 checks
  passed, lock and record among them) and for `torne_ats-eco` (30 checks
  passed).
- `make handoff` built the hand-off views of both revisions from the
  release's final databases (GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF per corner and the SDC of both modes) in 4 min 25 s.

`signoff/pending` is empty and does not exist, and no target of the
specification is open. The weaknesses that stay listed are in
the record's section "What was not checked": the trial route's
parasitics were compared with a full route's only across passes, and the
class-7 stage has no hold repair of its own after its full reroute.

The release run took 4 h 18 min on this machine's 15 cores. Its route stage lays only a trial route of
two router iterations (39 min on 14 threads) for the extraction that the
ECO stage's hold repair reads, since the ECO stage routes every net again
from the global route. The full route of the earlier passes took 3 h 23 min
on eight threads.

The fourth pass (run record Fourth pass from the clock tree to sign-off)
and its ECO stage (run record Incremental route of the ECO stage) closed
the last misses of the earlier passes:

- Each SRAM clock pin has its own clock buffer, hung on the balanced tree
  three levels above its nearest register leaf, so no leaf carries a macro.
- `ring_clk` leaves of more than 16 registers are cut in two, which brought
  clock slew from 60.8 ps to 33.4 ps.
- The scan chains are rebuilt along the clock tree, leaf by leaf. Hold
  endpoints before repair fell from 4,436 to 487. The fourth pass had
  1,652 hold buffers (1,018 at the tree, 276 at global route and 358 in the
  ECO stage); in the release run the ECO stage inserted 295.
- Every signal port has a buffer at its pin.
- The grid has M7 straps at 10.8 um and M5 straps at 2.16 um over the
  macros, which brought the static drop from 3.44% to 2.20%.
- Global route repairs hold with an 8 ps margin. The ECO stage repairs hold
  on the SPEF of the route stage with another 8 ps margin and then routes
  every net again from the global route (58 min on 14 threads, 0 markers,
  in the release run), because an incremental route with the old wires in
  place stopped with a router error (DRT-1231) on three passes.

## Targets and measured results

The table gives each target of the specification against the signed-off
base revision. Unless a row says otherwise, figures come from the release
run, `make -j2 signoff SIGNOFF_FLAGS=--record` on commit 8e49630 from an
empty build folder (recorded in `runs/signoff.csv`). Figures that rest on
the typical-only SRAM views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS >= 0 | WNS +136.2 ps func, +69.4 ps shift, TNS 0 (func TT +317.2 ps, FF +363.9 ps); estimates, SRAM paths on typical views | 8e49630, release run |
| Hold at every corner, 10 ps uncertainty | >= 0 | +16.8 ps at SS, +13.7 ps at TT, +4.2 ps at FF | 8e49630, release run |
| Clock skew, clk | 5% of the period at port registers | port skew 22.4 ps at SS, 40.4 ps over the tree; register skew 34.4 ps at SS by `scripts/clock_report.tcl` (placement wire estimate) | 8e49630, release run, sign-off and clock report on the final database |
| Clock slew | <= 60 ps | 33.5 ps at TT | 8e49630, release run |
| Ring clock | 10 ns | setup and hold met at every corner | 8e49630, release run |
| Throughput | >= 995 descriptors per 1,000 cycles | 1000 | 8e49630, release run (bench) |
| Enqueue latency, uncontended | <= 10 cycles | 8 | 8e49630, release run (bench) |
| Release latency, uncontended | <= 9 cycles | 8 | 8e49630, release run (bench) |
| Coverage | >= 90% of lines and branches | 99.4% lines, 98.8% branches; 96.7% of mutants caught, 100% in control logic | 8e49630, release run |
| Size | about 50,000 cells (limit 100,000) | 52,702 synthesized (48,884 logic cells), 55,326 placed in the final database | 8e49630, release run |
| Utilization | 56% | 56.3% placed with scan, 58.4% at the end with hold buffers | 8670efd, `scripts/check_floorplan.tcl`; 8e49630, release run |
| Outline | about 3:2, die 33,500 to 33,600 um2 | core 218.754 x 146.070 um (1.498), die 223.074 x 150.390 um (33,548 um2) | 8e49630, release run |
| SLVT share | <= 35% of cells | 17.4% (9,616 of 55,326 standard cells of the final database, taps and fill left out) | 8e49630, release run, OpenROAD read of the final database |
| Port budgets (500, 625, 560 ps, 5 ns) | as specified | `sdc`, `constrained` and the port buffer rule pass on all 335 signal ports | 8e49630, release run |
| Routing layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, 413,172 um of wire, 627,892 vias | 8e49630, release run |
| Power, workload at TT | - | 118.4 mW, 100.7 mW of it in the macros (estimate) | 8e49630, release run |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | 2.20% (15.4 mV) on the worse rail (estimate, typical-only SRAM views) | 8e49630, release run |
| DRC, LVS | clean | 0 DRC violations on the command's deck, LVS passes | 8e49630, release run |
| Scan | 16 chains, 15 on clk and one on ring_clk | 9,841 flops on chains of 640 to 658 and 111; shift through every chain of the final netlist passes 17 of 17 checks | 8e49630, release run, `make scan-check` on the final database |

The ECO revision's main figures, from the same release run (`make -j2
signoff SIGNOFF_FLAGS=--record` on commit 8e49630), are listed below.

| Target | Limit | ECO revision | Commit, run |
|---|---|---|---|
| Core clock at SS | 1.25 ns, WNS >= 0 | WNS +134.3 ps func, +68.0 ps shift (estimates, SRAM paths on typical views) | 8e49630, release run |
| Hold at every corner | >= 0 | +18.1 ps at SS, +13.5 ps at TT, +4.4 ps at FF | 8e49630, release run |
| Clock slew, port skew | <= 60 ps, 5% of the period | 32.7 ps, 22.8 ps | 8e49630, release run |
| ECO size | at most 200 cells added or resized, 500 moved | 108 added, 0 resized, 0 moved, 8 removed | 8e49630, release run |
| Static IR drop, power | <= 3% per rail | 2.20%, 118.4 mW (estimates) | 8e49630, release run |
| DRC, LVS, frozen | clean, unchanged | clean, 11 of 11 frozen items unchanged | 8e49630, release run |
| Scan | 16 chains | shift through every chain of the final netlist passes 17 of 17 checks | 8e49630, release run, `make scan-check` on the final database |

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
| `make cts`, `make grt`, `make route` | clock tree, scan chains rebuilt along the tree, and repair; global route with repair; trial detailed route of two router iterations and its SPEF |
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
