# Surgeonfish-XBAR

Surgeonfish-XBAR is one plane of a fabric chip: a 32-port crossbar slice with
64-bit ports and its request-grant arbiter, for ASAP7 at 1.0 GHz. In every
8-cycle slot the arbiter matches inputs to outputs with three round-robin
grant-accept iterations over a 32x32 request matrix and returns the match to
the line cards as grants. Each quadrant stages the granted cells in two-port
SRAM FIFOs and, `schedule_offset` slots later, switches them through pipelined
16:1 AND-OR trees. The top merges each output's two quadrants and registers
egress. At full load the slice moves 2,048 Gb/s.

The design has three levels: four identical `xbar_quadrant` partitions (16
SRAMs each), one `xbar_arbiter` and the top `xbar_slice`. A metal-only B0
stepping follows A0 and is scripted on the routed A0 databases. The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review of the
plan in [doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/xbar_slice_route.png" width="100" alt="Routed top of route-16: four quadrants above the arbiter in the column, the ingress strip to the west and the egress strip to the east, with the top's cells, the M8 and M9 supply grid and the partitions' outlines">

The routed top of run route-16, drawn by `make xbar_slice-picture`: from
north to south `u_quadrant_in0_out0`, `u_quadrant_in1_out0`,
`u_quadrant_in1_out1`, `u_quadrant_in0_out1` (purple) and `u_arbiter`
(green), the ingress strip to the west and the egress strip to the east with
the top's cells, and the supply grid over the whole die.

## Status

The design is not signed off. Both partitions give SIGNOFF PASS in A0 and
in B0; the top is routed and signed off with three checks open.

Route-15 ([runs/route-15.rst](runs/route-15.rst), commit 750991b, whose
flow for the top up to its final stage is that of f17dbca) routed
route-14's top to 0 violations (1 h 33 min at 10 threads, 40.6 GB) and ran
its whole sign-off. Against route-11, the top now passes setup at every
corner, routing (the M6 short is gone), static IR drop (1.96% on VDD and
2.33% on VSS against its 2.5% share, with the bumps entered as pads), the
abstracts comparison and the final floorplan check (the lane pins of rows 1
and 4 beside their partitions). Three checks stay open: hold (-29.8 ps at SS,
-29.0 ps at FF, on 13 and 20 endpoints, worst a scan shift between two
ingress lanes whose clocks arrive 143 ps apart), electrical (315 pins over
320 ps of slew at SS, worst `scan_out[56]` at 1.0 ns) and clocks (port
registers up to 90.0 ps from their mean arrival against 50 ps, 80 of 4,301
over; clock slew 92.4 ps at TT on three pins, against 676.6 ps in
route-11). The hold ECO stage written for the routed top
(`make HOLD_ECO=1`) got hold to -22.4 ps, but its reroute did not converge,
so it is off by default. `make flat-timing` on the same build reads -5.9 ps
of setup inside the arbiter, -161.8 ps of hold at `scan_in[39]`, and 232.5
ps of core_clk skew with 838.7 ps of insertion at SS (open).

Route-16 ([runs/route-16.rst](runs/route-16.rst), commit 045c5c2) is the
first top built with the clock trunk 20 um off the partitions' west pin edge
(commit 49980ea, measured in chain-1), with one more tap delay for the
arbiter, two delay buffers ahead of the arbiter node's hubs, a chain of its
own for each of the top's ring-clock sinks, the scan outputs' buffers moved
to their ports, slew repair aimed 45% under the limit and a guard on the
final stage's hold swaps. Global route met setup (+5.3 ps at SS) and hold
(+12.3 and +10.0 ps) with no overflow, and detailed routing reached 0
violations in 1 h 36 min (40.6 GB). The routed top read -10.6 ps of setup
and -53.1 / -50.2 ps of hold at SS / FF, worse than route-15, and the paths
were not read. Its final stage stopped once on a make variable of the new
guard (fixed in commit 940a4e5), then wrote the GDS with the same figures
in its final report; route-16 has no sign-off run. The figures in the table below stay
those of route-15.

The partitions are those of route-14 ([runs/route-14.rst](runs/route-14.rst),
commit f17dbca), built from an empty build: quadrant SIGNOFF PASS with 29
checks (+42.2 ps of setup at SS, +6.8 ps of hold at FF), arbiter SIGNOFF
PASS with 28 (+30.7 ps, +7.2 ps). The quadrant's clock skew reads 94.2 ps
against its 80 ps (open, [runs/skew-1.rst](runs/skew-1.rst)). Every open
item, with its figure, stands in [signoff/pending](signoff/pending), and the
sign-off figures of each run are in [runs/signoff.csv](runs/signoff.csv).

The RTL is frozen at commit 80395bb, with the partition outlines in the table
(45.94% and 52.28% starting utilization in 2:3 rectangles). From here on an
RTL change needs a reason from a report, a review or a failing test. Two have
been made since, both in the top: the scan head registers (commit 3399bde),
for the scan input paths that route-8's global route missed by 73.2 ps, and a
reset register for each ingress lane and egress merge (commit 6df2db0), for
the reset nets across the column that missed setup by up to 92.9 ps after
the tree in route-10.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, routed and extracted | worst slack no worse than 0 | arbiter +30.7 ps and quadrant +42.2 ps in sign-off; top +2.1 ps in sign-off (`request_valid[27]` into `u_arbiter`), flat -5.9 ps inside the arbiter (open) | route-14 (partitions, f17dbca), route-15 (top, 750991b) |
| Core clock at SS and FF, at global route | met | quadrant +34.4 / hold +10.0 ps (d28b62e); arbiter -7.9 / hold +10.0 ps; top -17.8 / hold -17.6 ps after repair; no overflow | route-10 (partitions), route-11 (top, 490dc4a) |
| Hold at SS and FF, routed and extracted | met | arbiter +7.2 ps (FF); quadrant +6.8 ps (FF) in sign-off, after the routed hold swaps; top -29.8 ps (SS) and -29.0 ps (FF) in sign-off (open) | route-14 (partitions), route-15 (top) |
| Detailed routing | no violation | arbiter, quadrant and top 0; the top in 1 h 33 min at 10 threads | route-14 (partitions), route-15 (top) |
| Clock skew and insertion in a level at SS | at most 80 ps, at most 400 ps | arbiter 74.9 ps, 196.7 to 271.6 ps (route-11); quadrant 94.2 ps (open), 261.5 to 355.7 ps (route-14); slice flat 232.5 ps, 606.2 to 838.7 ps against 100 ps and 800 ps (open, route-15) | `make LEVEL-timing`, `make flat-timing` |
| Throughput at full load | at least 2,048 Gb/s | 2,048 Gb/s | route-10 sign-off of both partitions (bench on the RTL of 6df2db0) |
| First beat at egress after slot start | at most 6 cycles | 5 cycles | route-10 sign-off of both partitions |
| Grant after an unopposed request | at most 24 cycles | 17 cycles | route-10 sign-off of both partitions |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20, survivors listed | mutants-4, afe0155 |
| Coverage of the RTL, lines / branches | 90% / 90% | 100% / 100% | mutants-3 |
| Starting utilization, quadrant / arbiter | 46% / 52% | 45.94% / 52.28%, outlines fixed in the configuration | route-4 |
| Partition outline | 2:3, west and east long | 119.34 x 179.01 um, 81.00 x 121.50 um | route-4 |
| Channels between partitions | at most 12 um | 10.0 um | trial-place-2, 68fe8cd |
| SLVT share | at most 25% of cells | arbiter 1.75% (657 cells from the Vt swap), quadrant 0% (route-11); top 0.13% (75 cells) | route-15 (`make xbar_slice-final-check`) |
| Spares per level | at least 2%, every point within 20 um | quadrant 2.09%, arbiter 2.56% (route-11), top 7.77%, routed; 17.4, 9.9, 18.3 um | route-11, route-15 (top) |
| Scan chains | one domain, about 1,000 flops each | 927, 871 and 973 flops at most; every chain of the three placed levels shifts, the top's 62 reset registers included | route-11 (`make scan-shift`) |
| Routing layers | partitions M6, top M7, supply to M9 | as set, checked at placement and on the routed partitions | route-9 |
| DRC, LVS, antennas, routing, grid, equivalence, gate simulation | pass | arbiter and quadrant pass (DRC on the deck's sampled windows: no class beyond the stock blocks', 12,821 and 22,207 markers there); the top passes DRC (275,848 markers in stock-block rules), LVS, routing, grid, equivalence and gate simulation | route-11 (partitions), route-15 (top) |
| Static IR drop, partition share and top share | at most 0.5%, at most 2.5% | arbiter 0.32% (VDD) and 0.33% (VSS); quadrant 0.42% and 0.46%, with ideal supplies on the M6 pins; top 1.96% and 2.33%, with the bumps entered as pads | route-11 (partitions), route-15 (top) |
| Slew at SS after routing | at most 320 ps | arbiter and quadrant pass; top 315 pins over, worst 1,002 ps at `scan_out[56]` (open) | route-15 |

## B0 stepping

B0 is a metal-only respin of the routed A0 partitions. The arbiter's round-robin
pointers advance only on an accept in the first iteration, and each quadrant
sends a cell whose staging FIFO is empty at its slot with valid low and sets a
sticky late-cell flag, read through the reserved ring status bit
([doc/ring_map.rst](doc/ring_map.rst)). The RTL changes are patches in `eco/`,
which `make b0-rtl` applies to a copy of the frozen RTL, and each partition's
change is a script on its routed A0 database (`make LEVEL-b0`) that rewires
spares placed in A0, reroutes only the touched nets and writes the B0
database, GDS and views.

In run b0-2 ([runs/b0-2.rst](runs/b0-2.rst), on the route-14 partitions)
both B0 partitions were built: the arbiter with one OR2 spare and the
quadrant with 25 spare gates and one spare flop, each proved equivalent to
its resynthesized patched RTL, with no cell added, removed, resized or moved
and the base layers of A0 and B0 equal. The reroute keeps every net regular
and lets the router repair the whole database around the touched nets
(commit 7f1595a). On that version both B0 partitions give SIGNOFF PASS: the
arbiter with 28 checks (b0-2) and the quadrant with 29 (route-15, +41.4 ps
of setup at SS and +6.5 ps of hold at FF), where b0-2's version had failed
routing and DRC on corner spacing against wires held as special wiring.
Which spares each change took is in [doc/spare_use.rst](doc/spare_use.rst),
generated by `make spare-use`. The top's B0 (`make xbar_slice-b0`) ran in route-15: its sign-off passes
routing, DRC, LVS, equivalence, the B0 bench and IR, misses slack, clocks
and electrical as the A0 top does, and its frozen check could not run,
because the B0 top's database was a copy of A0's. Since commit c5642c9 the
target writes the B0 top's own database, A0's routed layout read onto the
B0 partitions' abstracts, on which the frozen check passed in a trial on
route-15's layout (pending rows until a whole run). The B0 quadrant's
database of route-15 was deleted in route-16, when make found it older than
its reroute script and started the ECO again, so `make xbar_quadrant-b0`
must rebuild it. The hand-off views (`make handoff-a0` and
`make handoff-b0`: merged GDS, the slice's LEF and Liberty for each corner,
every level's netlist, SPEF and SDC, listed as they are written) are in the
makefiles and have not run.

### Bench runs on each revision

The sign-off command runs the bench with the model in the revision's mode.
Its design file holds twelve runs at most, which the bench check and gate
simulation run. Coverage and mutants also run the configuration's extra
bench, except at a release, where the design file's runs alone count. B0's
design file gives the places of three runs that its changes leave alone to
the three that exercise them, and `make b0-design` writes it.

| Runs | A0 | B0 |
|---|---|---|
| Sign-off bench, gate simulation, coverage and mutants | workload, latency, contention, random, single_cell, late_cell, overflow, idle_busy, core_reset, ring_reset, ring_map, offset | workload, latency, contention, random, late_cell, overflow, core_reset, ring_reset, ring_map, late_flag, late_flag_resets, starvation |
| Coverage and mutants only (extra bench) | starvation, misroute with seeds 2 to 5 | idle_busy, offset, single_cell, misroute with seeds 2 to 5 |
| `make bench` (A0) and `make b0-bench` (B0), both in `make signoff` | all 17 | all 19 |
| CI | the top's sign-off bench, coverage and mutants, with its extra bench | `make b0-bench` |

The late-cell run makes two lanes late (local input 3 of one quadrant and
local input 4 of another), and the late-flag run makes every lane late in
turn, so a flag that misses any other lane fails the B0 sign-off's bench.
The B0 quadrant's sign-off plants such a flag as a fault (`tests/cases/fault_b0_late_lane.patch`, lane 1 of every
quadrant). Its mutant draw leaves survivor 106 (`fifo_late` stuck at 0 in
lane 1), which no port can show: the late cell that it lets into the FIFO
is overwritten by a newer cell before it is read. Run mutants-5
([runs/mutants-5.rst](runs/mutants-5.rst)) gives the draws of both
revisions with these lists.

The slice synthesizes to about 185,500 cells, against the planned 125,000; the
specification explains why and keeps `STAGING_CELLS` at 8.

Open items stand in [signoff/pending](signoff/pending). Runs and their records
are in [runs/](runs/runs.rst).

## Building

`make` takes every level from RTL through detailed placement in `build/`.
Targets per level are `LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-global_place`,
`LEVEL-place`, `LEVEL-cts`, `LEVEL-global_route`, `LEVEL-route`,
`LEVEL-final`, `LEVEL-gds`, `LEVEL-final-views` (a partition's LEF and
Liberty for each corner from its routed database, in `build/LEVEL/views/`)
and `LEVEL-check`. The final stage swaps the cells of paths under the setup
margin for their SLVT twins on the routed database and records the swaps in
`vt_eco.tsv`. Its final report reads the constraints again, so that the
port budgets count from the mean clock arrival of the routed tree, as in
sign-off. The top is synthesized, floorplanned and placed against the placed
partitions' views, and timed from its tree on against their routed views,
with its own clock trunk. Its tree step first checks that each partition's
placed and routed abstracts agree. A stage reruns when the content of its inputs
changes. `NUM_CORES` sets the threads of each run (4 by default).

`make -k signoff` rebuilds every level to GDS and both partitions' B0, runs
the sign-off command on each level with `--record` as soon as that level is
built, and runs the project's own checks. It takes hours
and runs outside CI. In route-14 and route-15 the top's global route stage
took 1 h 17 min and its detailed routing 1 h 33 min at 10 threads with a
peak of 40.6 GB, so give it a machine with 48 GB and run nothing large
beside the top's detailed routing. `make HOLD_ECO=1` adds a hold ECO stage
on the top's routed wires (`flow/xbar_slice/eco_hold.tcl`); it is off by
default, because its reroute did not converge in route-15.

The test command is `.ci/run`, which calls `make ci`. It runs the four-state
reset simulation and its failing case, the sign-off command's lock, design,
bench, coverage and mutant checks, every run of the B0 bench list, places
both partitions, holds the quadrant to the
floorplan and scan targets, shows that check and the flow's own checks
failing on planted faults, synthesizes the top, and runs the early sign-off of
every level. `tests/run_bench.sh` builds and runs the bench alone.

The project's own checks cover what the sign-off command does not measure:

| Check | Target | Seen failing on |
|---|---|---|
| `make four-state` | no control output of the top unknown after reset (Icarus) | `tests/cases/four_state_bad_snapshot_reset.patch` |
| `make scan-shift` | every chain of every placed level shifts with its listed length and polarity | `tests/cases/scan_shift_bad_xbar_quadrant.tcl` |
| `make LEVEL-check`, `make LEVEL-final-check` | utilization, aspect, keep-outs, pin sides, macro orientation, chains, spares, routing layers and SLVT share, on the placed and on the routed database | `tests/cases/check_floorplan_bad_xbar_quadrant.tcl` |
| flow checks in every stage | no constraint matching nothing, no unconstrained endpoint, legal macros, connected supplies | `tests/cases/flow_checks_bad.tcl` |
| `make LEVEL-timing`, `make flat-timing` | setup at SS and hold at SS and FF from each routed netlist and its parasitics, every loaded net annotated, clock skew at most 80 ps in a level and 100 ps flat, insertion delay at most 400 ps | `tests/cases/flat_timing_bad_xbar_arbiter.sdc` |
| `scripts/compare_abstracts.sh`, in the top's tree step | each partition's placed and routed abstracts have the same outline, pins and routing obstructions | `tests/cases/compare_abstracts_bad.sed` (`make compare-abstracts-bad`) |
| `make ir-split` | the top's static drop plus the worst partition's within the 3% rail limit, from the sign-off reports | `tests/cases/ir_split_bad/` (`make ir-split-bad`) |
| `make b0-base-layers` | every layer below M1 equal in the A0 and B0 GDS of each partition | `tests/cases/compare_base_layers_bad.py` (`make compare-base-layers-bad`) |
| `make spare-use` | the record of spares taken by B0, which stops on a spare whose cell or place differs from A0 | `tests/cases/spare_use_bad.tcl` (`make spare-use-bad`) |

`make flat-timing` reads every level's routed netlist and parasitics and
applies each partition's own constraints to its instance. On route-15 it
reads -5.9 ps of setup at SS inside the arbiter, -161.8 ps of hold at SS
from `scan_in[39]` (the flat check counts that ring-clock port's budget
from the mean of every ring register, the partitions' included, and the
top's sign-off from the top's own ring registers, which route-15 clocked
about 210 ps later; route-16 gives each of them a chain of its own), and 232.5 ps of core_clk skew
with up to 838.7 ps of insertion (open). The IR split, run on the route-15 and route-14 sign-off reports, reads 2.790% for the top (2.327%) and a quadrant together, within the 3% rail limit.
`make bumps` writes the slice's supply sources for its
sign-off (`signoff/xbar_slice.bumps.toml`, a generated file) from the top's
floorplan.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | floorplan, placement, clock tree, routing, views |
| Yosys with `read_slang` | synthesis |
| Verilator | the bench and the scan shift check |
| Icarus Verilog | the four-state reset simulation |
| KLayout Python module (`$PYTHON_EXE`) | the layout picture |
| ASAP7 platform of OpenROAD-flow-scripts | cells, SRAM views, technology |
