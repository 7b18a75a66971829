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

The design is not signed off. Every level was built again from an empty
build folder in run route-9 ([runs/route-9.rst](runs/route-9.rst)), the
partitions with the flow of commit a1941e8, and both came out figure for
figure as in their earlier runs. The arbiter is signed off: routed clean,
with its GDS and views, its whole sign-off run gives SIGNOFF PASS (26
checks, figures in [runs/signoff.csv](runs/signoff.csv)). The quadrant is
routed clean and streamed, with its views for each corner. Its whole
sign-off run passes 26 checks and leaves one open: static drop reads 0.78%
on VDD and 0.80% on VSS against the partition's 0.5% share. Its own timing
check also misses its skew by 1.7 ps (81.7 ps against 80 ps at SS).

The flow of commit 94783f5 places each SRAM clock buffer under a core M5
strap and adds a strap pair in the one SRAM channel that had none. A build
of the quadrant with it was judged at global route only (no overflow, setup
+30.8 ps at SS, hold +7.2 ps at FF), where OpenROAD's static drop analysis
reads 0.39% on VDD and 0.44% on VSS. The quadrant of route-9 predates it,
and the sign-off command has not judged the change.

The top is not routed in detail. Route-9 built it with the scan head
registers that start each quadrant chain (commit 3399bde) and with its
synthesis, floorplan and placement on the placed partitions' views, so that
they run while the partitions are routed (commit c6c7528); every chain of the
placed top shifts through its head. Its global route converges with no
overflow, but setup after the repair misses by 99.7 ps at SS (TNS -10.6 ns,
327 endpoints), worst at the arbiter's request inputs, and the hold repair
was still at -70.2 ps at the egress registers when the run was stopped. The
top's registers are clocked up to about 100 ps after the partitions' pins
inside their branches, and the port budgets count from them
([runs/route-9.rst](runs/route-9.rst)). The last top that was repaired at
global route (route-8, flow of commit e546f54) missed setup by 73.2 ps with
hold met, and its detailed routing was at 608 violations in its third pass
when its machine was shut down ([runs/route-8.rst](runs/route-8.rst)). The
flat timing of the slice, the split of the static drop and the top's own
sign-off wait for the routed top.

The RTL is frozen at commit 80395bb, with the partition outlines in the table
(45.94% and 52.28% starting utilization in 2:3 rectangles). From here on an
RTL change needs a reason from a report, a review or a failing test. One has
been made since: the top's scan head registers (commit 3399bde), for the
scan input paths that route-8's global route missed by 73.2 ps.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, routed and extracted | worst slack no worse than 0 | arbiter +30.7 ps after the Vt swap (-16.1 ps before); quadrant +47.2 ps in sign-off; top not routed | route-9 (a1941e8) |
| Core clock at SS and FF, at global route | met | quadrant +28.6 / hold +5.5 ps, arbiter -7.9 / hold +10.0 ps, no overflow; top no overflow; after repair -99.7 ps at SS, hold repair stopped at -70.2 ps (route-9), or -73.2 ps with hold +0.7 ps at FF (route-8) | route-9 (a1941e8, 1e01ccc), route-8 (e546f54) |
| Hold at SS and FF, routed and extracted | met | arbiter +7.2 ps (FF); quadrant +0.5 ps in sign-off, after the routed hold swaps | route-9 (a1941e8) |
| Detailed routing | no violation | arbiter 0; quadrant 0 after eight passes; top not run to the end (route-8 stopped at 608 in its third pass) | route-9 (a1941e8), route-8 |
| Clock skew and insertion in a level at SS | at most 80 ps, at most 400 ps | arbiter 74.9 ps, 196.7 to 271.6 ps; quadrant 81.7 ps (open), 259.9 to 341.6 ps | route-9 (`make LEVEL-timing`) |
| Throughput at full load | at least 2,048 Gb/s | 2,048 Gb/s | route-4 sign-off of the arbiter, and mutants-3 |
| First beat at egress after slot start | at most 6 cycles | 5 cycles | route-4 sign-off of the arbiter |
| Grant after an unopposed request | at most 24 cycles | 17 cycles | route-4 sign-off of the arbiter |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20, survivors listed | mutants-4, afe0155 |
| Coverage of the RTL, lines / branches | 90% / 90% | 100% / 100% | mutants-3 |
| Starting utilization, quadrant / arbiter | 46% / 52% | 45.94% / 52.28%, outlines fixed in the configuration | route-4 |
| Partition outline | 2:3, west and east long | 119.34 x 179.01 um, 81.00 x 121.50 um | route-4 |
| Channels between partitions | at most 12 um | 10.0 um | trial-place-2, 68fe8cd |
| SLVT share | at most 25% of cells | arbiter 1.75% (657 cells from the Vt swap), quadrant 0% | route-9 (`make LEVEL-final-check`) |
| Spares per level | at least 2%, every point within 20 um | quadrant 2.09%, arbiter 2.56% routed, top 12.8% placed; 17.3, 9.9, 16.5 um | route-9, trial-place-2 |
| Scan chains | one domain, about 1,000 flops each | 927, 871 and 965 flops at most; every chain of the three placed levels shifts | route-9 (`make scan-shift`) |
| Routing layers | partitions M6, top M7, supply to M9 | as set, checked at placement and on the routed partitions | route-9 |
| DRC, LVS, antennas, routing, grid, equivalence, gate simulation | pass | arbiter and quadrant pass (DRC: no class beyond the stock blocks' 12,821 and 21,810 markers); top not run | route-9 (a1941e8) |
| Static IR drop, partition share | at most 0.5% | arbiter 0.33%; quadrant 0.78% (VDD) and 0.80% (VSS), open; with ideal supplies on the M6 pins; top not run | route-9 (a1941e8) |
| Slew at SS after routing | at most 320 ps | arbiter and quadrant pass | route-9 (a1941e8) |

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

`make -k signoff` rebuilds every level to GDS, runs the sign-off command on
each level with `--record`, and runs the project's own checks. It takes hours
and runs outside CI.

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

`make flat-timing` and `make ir-split` need the routed top, which does not
exist yet, so the timing check has run on each partition alone (in
route-9 the arbiter passes and the quadrant misses its skew by 1.7 ps) and
the IR split not at all. `make bumps` writes the slice's supply sources for its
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
