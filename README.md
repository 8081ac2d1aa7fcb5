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

The picture shows the routed block of the fourth pass from its GDS (commit
423d14c, routed database finished by hand without the ECO stage, drawn by
`flow/layout_picture.py`), 223 um wide, with the signal metals M2 to M4. The
macros have no layout of their own in the kit, so they are the black
rectangles in the north and south rows.

The design is not signed off. The last whole sign-off run (second pass,
inputs of 8670efd) failed IR drop, clock slew, port buffers and hold. The
third pass (commits cd006b5 to 1300811) changed the flow at each of those
causes and routed with no router violation, but its ECO stage stopped with
a router error (DRT-1231). The layout checks of the command, run once on its
routed database without a whole run, passed IR drop, port buffers, DRC, LVS
and routing, and missed clock slew (60.8 ps against 60 on 5 pins) and hold
(-10.6 ps on 3 endpoints). Every open item is listed in `signoff/pending`.

The fourth pass (commits 660c706 to 423d14c) reruns the third from the clock
tree. It cuts the oversized `ring_clk` leaves that carried the slew miss,
hangs the SRAM clock buffers one level higher (1,294 hold buffers in all,
against 2,188), and clears the pins that stopped the ECO route in its first
iteration. It routes with no router violation. Its ECO stage repaired hold
with 20 buffers, but its route stopped with DRT-1231 at another pin in its
third iteration, so the layout checks of the command were run once more on
the routed database itself: clock slew (33.7 ps), port skew (22.6 ps), IR
drop, port buffers and setup pass, and hold misses by 1.9 ps at SS on one
endpoint and by 1.4 ps at FF on three (record Fourth pass from the clock
tree to sign-off). DRC, LVS and routing pass there too.

The third and fourth passes change the flow as follows (run records in
`runs/`):

- Each SRAM clock pin has its own clock buffer, hung on the balanced tree
  three levels above its nearest register leaf, so no leaf carries a macro.
- `ring_clk` leaves of more than 16 registers are cut in two.
- The scan chains are rebuilt along the clock tree, leaf by leaf. Hold
  endpoints before repair fell from 4,436 to 487 and hold buffers from 7,610
  to 1,294.
- Every signal port has a buffer at its pin.
- The grid has M7 straps at 10.8 um and M5 straps at 2.16 um over the macros.
  A proxy of the drop analysis read 2.13% on VDD where the old grid read
  3.42%.
- Global route repairs hold with an 8 ps margin, and the ECO stage repairs
  the rest on the routed SPEF and routes the changed nets again, with the
  nets whose wires would stop the router.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the commit and run that produced it. The second pass ran
on the inputs of commit 8670efd before it was made, and later commits change
no input of its stages up to the final database. Sign-off figures come from
`make signoff SIGNOFF_FLAGS=--record` on that database (recorded in
`runs/signoff.csv`). The third pass's figures named "layout checks before
the ECO stage" come from `signoff run --only
ir,clocks,electrical,slack,drc,lvs,routing` on its routed database, finished
by hand with `flow/final.tcl` (record Third pass from the power grid to GDS),
and were not recorded. The fourth pass's figures named "layout checks of the
routed database" come from `signoff run --only clocks,slack,electrical,ir`
and `--only drc,lvs,routing,antenna` on its routed database, finished the
same way (record Fourth pass from the clock tree to sign-off), and were not
recorded either. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS >= 0 | fourth pass: WNS +136.0 ps func, +68.0 ps shift, TNS 0 (TT +316.4 ps, FF +362.2 ps); third pass: WNS +136.2 ps func, +58.3 ps shift, TNS 0 (TT +307.3 ps, FF +359.1 ps); second pass +164.7 and +66.8 ps; estimates, SRAM paths on typical views | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| Hold at every corner, 10 ps uncertainty | >= 0 | fourth pass: -1.9 ps at SS (1 endpoint, from `scan_in[7]`), TT met, -1.4 ps at FF (3 endpoints, ring 0 SRAM inputs), without the ECO stage, whose route stopped (DRT-1231); third pass: -10.6 ps at SS (3 endpoints), -4.3 ps at TT, -1.9 ps at FF, from `scan_in[5]`; the ECO stage repairs them but its route stopped (DRT-1231); second pass -8.8, -2.2 and -5.1 ps | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| Clock skew, clk | 5% of the period at port registers | fourth pass: port skew 22.6 ps at SS, 40.0 ps over all sinks; third pass: port skew 23.9 ps at SS (second pass 22.8 ps, 54.0 ps over all sinks) | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| Clock slew | <= 60 ps | fourth pass: 33.7 ps at TT, no pin over; third pass: 60.8 ps at TT on 5 of 9,841 clock pins (a `ring_clk` leaf); second pass 88.7 ps on 20 | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| Ring clock | 10 ns | setup met at every corner | 8670efd, second pass, `make signoff` |
| Throughput | >= 995 descriptors per 1,000 cycles | 1000 | 6c9f576, bench `+test=workload` |
| Enqueue latency, uncontended | <= 10 cycles | 8 | 6c9f576, bench `+test=latency` |
| Release latency, uncontended | <= 9 cycles | 8 | 6c9f576, bench `+test=latency` |
| Coverage | >= 90% of lines and branches | 99.4% lines, 98.8% branches | 6c9f576, `make function-checks` |
| Size | about 50,000 cells (limit 100,000) | 52,702 synthesized (48,884 logic cells); 61,190 placed after repair in the second pass, 51,224 placed before the tree in the third | 8670efd, second pass, `make signoff`; cd006b5, third pass, `flow/place.tcl` |
| Utilization | 56% | 56.3% placed with scan, 59.9% at the end with hold buffers | 8670efd, `scripts/check_floorplan.tcl` and `make signoff` |
| Outline | about 3:2 | core 218.754 x 146.070 um (1.498), die 223.074 x 150.390 um | 8670efd, `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 18.1% placed | 8670efd, `flow/place.tcl` |
| Port budgets (500, 625, 560 ps, 5 ns) | as specified | `sdc` and `constrained` pass (second pass); the third pass buffers all 335 signal ports and passes the port buffer rule | 8670efd, second pass, `make signoff`; 1300811, third pass, layout checks before the ECO stage |
| Routing layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7, no router violation; 413,179 um of wire in the second pass, 415,091 um in the third | 8670efd, second pass, `make signoff`; 1300811, third pass, `flow/route.tcl` |
| Power, workload at TT | - | 118.9 mW, 100.7 mW of it in the macros (estimate) | 8670efd, second pass, `make signoff` |
| Static IR drop, 3 mW per SRAM | <= 3% per rail | fourth pass: 2.15% VDD, 2.20% VSS; third pass: 2.15% VDD, 2.21% VSS at the workload's power (estimate, typical-only SRAM views); second pass 3.44% and 3.45% | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| DRC, LVS | clean | 0 DRC violations, LVS passes, in the second, third and fourth passes | 423d14c, fourth pass, layout checks of the routed database; 1300811, third pass, layout checks before the ECO stage; 8670efd, second pass, `make signoff` |
| Scan | 16 chains, 15 on clk and one on ring_clk | 9,841 flops on chains of 648 to 649 and 111; shift through every chain of the final netlist passes 17 of 17 checks | 8670efd, second pass, `make scan-check` on the final database |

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
| `make function-checks` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make eco-function-checks` | the ECO revision's `signoff run --only lock,design,bench` on the patched copy |
| `make xcheck`, `make scan-check` | four-state reset check, scan shift through every chain |
| `make loop-timing` | the two forms of the shaper loop timed at SS |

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
