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

<img src="doc/images/xbar_slice_place.png" width="120" alt="Placed top: four quadrants above the arbiter, with the ingress strip to the west and the egress strip to the east">

The picture shows the placed top of run trial-place-2: from north to south
`u_quadrant_in0_out0`, `u_quadrant_in1_out0`, `u_quadrant_in1_out1`,
`u_quadrant_in0_out1` and `u_arbiter`, with the ingress strip to the west and
the egress strip to the east.

## Status

Route-14 ([runs/route-14.rst](runs/route-14.rst), commit f17dbca) rebuilt
both partitions to GDS and the top to global routing from an empty build. Both partitions came out as in route-11 and
give SIGNOFF PASS with the outline goals of the locked limits (quadrant 29
checks, arbiter 28). The top reached global routing with the clock
distribution of commit f000fd8 at +2.2 ps of setup at SS and -2.2 ps of hold
at FF, no overflow, as in route-12. Its registers' clock arrivals show why
the port-register spread and the ingress hold repair are still open: the
ingress lanes 4 to 7 sit 50 to 59 ps after the mean at both corners, because
global routing detours two chain stages along the quadrants' west pin edge.
Detailed routing of that top was stopped in its first pass, so the top's
routed figures below are still route-11's. The quadrant's clock skew trials
are in [runs/skew-1.rst](runs/skew-1.rst).

The design is not signed off: both partitions are, the top is not. In run
route-11 ([runs/route-11.rst](runs/route-11.rst), commit 490dc4a) every
level was built to GDS in `build/`: the quadrant of route-10 (flow of commit
d28b62e, unchanged since), the arbiter again, figure for figure as in
route-10, and the top from synthesis with both partitions' routed views. Both
partitions give SIGNOFF PASS (quadrant 27 checks, arbiter 26): the quadrant
with +42.3 ps of setup at SS, +6.8 ps of hold at FF and 0.42% / 0.46% of
static drop, the arbiter with +30.7 ps, +7.2 ps and 0.32% / 0.33%. Figures
are in [runs/signoff.csv](runs/signoff.csv).

The top is routed, filled and streamed with the partitions merged, and its
whole sign-off run has been made (76 minutes at 8 jobs): DRC on the deck's
sampled windows, LVS, antennas, grid, equivalence, gate simulation and the
bench pass, and six checks stay open. Detailed routing left one short on M6 at
the west edge of `u_quadrant_in0_out1`. The top misses setup by 18.9 ps at
SS in sign-off, at the request inputs, whose budget loses about 80 ps to the
5% derate on the top's 900 ps of clock insertion, and hold by 43.3 ps at FF,
between two spare flops on a scan chain (39 endpoints). Its static drop reads
4.40% on VDD and 5.25% on VSS against the top's 2.5% share, its port
registers spread 85 ps about their mean clock arrival against 50 ps, and 406
request and grant ports meet the arbiter's pins with no buffer between. Every
open item, with its figure, stands in [signoff/pending](signoff/pending).
The flat timing of the slice runs on every level's routed netlist and
parasitics: it reads -16.7 ps of setup at SS, but its hold figures are those
of clock domain crossings inside the arbiter, whose exceptions live in the
partition's constraints, which the flat check does not apply.

<img src="doc/images/xbar_slice_route.png" width="80" alt="Routed top of route-11: the M7 routing over the five partitions, with the arbiter at the south">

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
| Core clock at SS, routed and extracted | worst slack no worse than 0 | arbiter +30.7 ps after the Vt swap (-16.1 ps before); quadrant +42.3 ps in sign-off; top -18.9 ps in sign-off (open), flat -16.7 ps | route-11 (490dc4a; quadrant flow d28b62e) |
| Core clock at SS and FF, at global route | met | quadrant +34.4 / hold +10.0 ps (d28b62e); arbiter -7.9 / hold +10.0 ps; top -17.8 / hold -17.6 ps after repair; no overflow | route-10 (partitions), route-11 (top, 490dc4a) |
| Hold at SS and FF, routed and extracted | met | arbiter +7.2 ps (FF); quadrant +6.8 ps (FF) in sign-off, after the routed hold swaps; top -16.3 ps (SS) and -43.3 ps (FF) in sign-off (open) | route-11 (490dc4a; quadrant flow d28b62e) |
| Detailed routing | no violation | arbiter 0 after seven passes; quadrant 0 after seven passes; top 1 short after 64 passes (open) | route-11 (490dc4a; quadrant flow d28b62e) |
| Clock skew and insertion in a level at SS | at most 80 ps, at most 400 ps | arbiter 74.9 ps, 196.7 to 271.6 ps; quadrant 94.2 ps (open), 261.5 to 355.7 ps; slice flat 292.8 ps, 808.6 to 1,101.4 ps (open) | route-11 (`make LEVEL-timing`, `make flat-timing`) |
| Throughput at full load | at least 2,048 Gb/s | 2,048 Gb/s | route-10 sign-off of both partitions (bench on the RTL of 6df2db0) |
| First beat at egress after slot start | at most 6 cycles | 5 cycles | route-10 sign-off of both partitions |
| Grant after an unopposed request | at most 24 cycles | 17 cycles | route-10 sign-off of both partitions |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20, survivors listed | mutants-4, afe0155 |
| Coverage of the RTL, lines / branches | 90% / 90% | 100% / 100% | mutants-3 |
| Starting utilization, quadrant / arbiter | 46% / 52% | 45.94% / 52.28%, outlines fixed in the configuration | route-4 |
| Partition outline | 2:3, west and east long | 119.34 x 179.01 um, 81.00 x 121.50 um | route-4 |
| Channels between partitions | at most 12 um | 10.0 um | trial-place-2, 68fe8cd |
| SLVT share | at most 25% of cells | arbiter 1.75% (657 cells from the Vt swap), quadrant 0%, top 3.22% | route-11 (`make LEVEL-final-check`) |
| Spares per level | at least 2%, every point within 20 um | quadrant 2.09%, arbiter 2.56%, top 7.52%, routed; 17.4, 9.9, 18.3 um | route-11 |
| Scan chains | one domain, about 1,000 flops each | 927, 871 and 973 flops at most; every chain of the three placed levels shifts, the top's 62 reset registers included | route-11 (`make scan-shift`) |
| Routing layers | partitions M6, top M7, supply to M9 | as set, checked at placement and on the routed partitions | route-9 |
| DRC, LVS, antennas, routing, grid, equivalence, gate simulation | pass | arbiter and quadrant pass (DRC on the deck's sampled windows: no class beyond the stock blocks', 12,821 and 22,207 markers there); top passes DRC (211,798 markers in stock-block rules), LVS, antennas, grid, equivalence and gate simulation, and its routing check finds one short (open) | route-10, route-11 |
| Static IR drop, partition share and top share | at most 0.5%, at most 2.5% | arbiter 0.32% (VDD) and 0.33% (VSS); quadrant 0.42% and 0.46%, with ideal supplies on the M6 pins; top 4.40% and 5.25% (open) | route-11 |
| Slew at SS after routing | at most 320 ps | arbiter and quadrant pass; top 277 pins over, worst 795 ps at `scan_out[50]` (open) | route-11 |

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
and the base layers of A0 and B0 equal. The arbiter's B0 gives SIGNOFF PASS.
The quadrant's fails the routing check on 17 corner-spacing violations and
DRC on one (M3.S.6), between rerouted nets and the nets that the reroute
held as special wiring, which the router does not check for corner spacing.
The reroute now keeps every net regular and lets the router repair the
whole database around the touched nets. On that version the arbiter's B0
passes sign-off again, and the quadrant's routes to 0 violations, with its
sign-off not yet run. Which spares each change took is in
[doc/spare_use.rst](doc/spare_use.rst), generated by `make spare-use`.
The top's B0 (`make xbar_slice-b0`, which streams the A0 top with the B0
partitions merged, and its sign-off configuration) and the hand-off views
(`make handoff-a0` and `make handoff-b0`: merged GDS, the slice's LEF and
Liberty for each corner, every level's netlist, SPEF and SDC, listed as they
are written) are in the makefiles but have never run, because the A0 top is
not yet routed.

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
and runs outside CI. In route-11 the top's global route stage took 1 h 42 min
and its detailed routing 76 minutes at 12 threads with a peak of 39 GB, so
give it a machine with 48 GB.

The test command is `.ci/run`, which calls `make ci`. It runs the four-state
reset simulation and its failing case, the sign-off command's lock, design,
bench, coverage and mutant checks, places both partitions, holds the quadrant to the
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

`make flat-timing` reads every level's routed netlist and parasitics. Its
setup and clock figures for the slice stand (route-11), but it does not yet
apply the partitions' own exceptions to their instances, so its hold figure
is that of the arbiter's ring-to-core transfers and does not count. `make
ir-split` reads 5.717% for the top and a quadrant together against 3%
(route-11). `make bumps` writes the slice's supply sources for its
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
