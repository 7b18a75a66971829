==================================
Surgeonfish-XBAR integration notes
==================================

The slice is one hard block of 226.53 x 899.91 um (run route-11) that the
fabric chip places eight times, one for each plane. It holds four
``xbar_quadrant`` partitions of 119.34 x 179.01 um and one ``xbar_arbiter`` of
81.00 x 121.50 um in one column, with a 70 um west strip for ingress, a 35 um
east strip for egress, and 10 um strips and channels elsewhere. Signals route
to M7, over the partitions too, and M8 and M9 carry the supply mesh. The
ports, their timing at the pins and the register ring are specified in the
interface specification (Surgeonfish-XBAR interface), and the ring's
registers are listed in the ring map (Surgeonfish-XBAR ring map).

The slice is not signed off. The open items that concern integration are
listed under Open items below, each with its figure.


Hand-off files
==============

A0 is built from the RTL. B0 is a metal-only change of both partitions,
scripted on their routed A0 databases. It rewires spares that A0 placed and
keeps every cell in its A0 place. The spare-use record (Spare use in B0,
written by ``make spare-use`` in b0-2) lists each spare taken, 26 of the 960
in the quadrant and 1 of the 960 in the arbiter. The B0 top is a database of
its own, in which the A0 top's routed layout is read onto the B0 partitions'
abstracts, so the top's own cells and wires are A0's and only the
partitions' metal differs. ``make xbar_slice-b0`` builds it only when each
B0 partition's abstract compares equal to its A0 abstract, and it streams
the B0 top's GDS with the B0 partitions merged.

``make handoff-a0`` and ``make handoff-b0`` build whatever their revision
still lacks and copy the files that you read into ``build/handoff/a0`` and
``build/handoff/b0``. Each run empties its folder first and prints the list
of files that it wrote. Neither target has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - File
     - In ``build/handoff/REVISION``
     - Copied from, in A0
   * - GDS of the slice, with both partitions and every cell layout merged
     - ``gds/xbar_slice.gds``
     - ``build/xbar_slice/results/6_final.gds``
   * - LEF of the slice
     - ``lef/xbar_slice.lef``
     - ``build/xbar_slice/views/xbar_slice_final.lef``
   * - Liberty of the slice, slow, typical and fast
     - ``lib/xbar_slice_slow.lib``, ``xbar_slice_typical.lib``,
       ``xbar_slice_fast.lib``
     - ``build/xbar_slice/views/``
   * - netlist of each level
     - ``netlist/LEVEL.v``
     - ``build/LEVEL/results/6_final.v``
   * - SPEF of each level, for every corner
     - ``spef/LEVEL.spef``
     - ``build/LEVEL/results/6_final.spef``
   * - SDC of each level, modes ``func`` and ``shift``
     - ``sdc/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/``

REVISION is ``a0`` or ``b0``, and LEVEL stands for ``xbar_quadrant``,
``xbar_arbiter`` or ``xbar_slice``. In B0 every file but the SDC is copied
from the level's B0 folder (``build/LEVEL_b0``), and the SDC files serve
both revisions. The B0 top's netlist and SPEF are the A0 top's, which ``make
xbar_slice-b0`` copies into its folder, and its Liberty is timed against the
B0 partitions' views.

The hand-off targets call the targets below, which build every file in
``build/`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Target
     - Writes
     - Built
   * - ``make LEVEL-final``
     - the routed level's netlist, SPEF and SDC (mode ``func``) in
       ``build/LEVEL/results/6_final.v``, ``6_final.spef`` and
       ``6_final.sdc``, and its Vt swaps in ``vt_eco.tsv``
     - partitions in route-14, top in route-15
   * - ``make LEVEL-gds``
     - the level's GDS in ``build/LEVEL/results/6_final.gds``, the slice's
       with both partitions and every cell layout merged
     - partitions in route-14, top in route-15
   * - ``make LEVEL-final-views``
     - the level's LEF and Liberty from its routed database,
       ``build/LEVEL/views/LEVEL_final.lef``, ``LEVEL_slow.lib``,
       ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``
     - partitions in route-14, not run yet on the top
   * - ``make LEVEL-b0`` (partitions)
     - the partition's B0 database, netlist, SPEF, GDS, LEF and Liberty in
       ``build/LEVEL_b0/``
     - b0-2
   * - ``make xbar_slice-b0``
     - the B0 top's database and GDS in ``build/xbar_slice_b0/results/``
     - route-15, by the earlier form of the target, which copied the A0
       top's database
   * - ``make handoff-b0``
     - the B0 top's LEF and Liberty in ``build/xbar_slice_b0/views/``,
       besides the hand-off folder
     - not run yet
   * - ``make handoff-a0``, ``make handoff-b0``
     - ``build/handoff/a0``, ``build/handoff/b0``
     - not run yet

These targets check the builds and write the records that go with them.
``make signoff-levels`` runs the sign-off of every level in both revisions,
and ``make signoff`` adds the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Target
     - Writes
     - Run
   * - ``make signoff-LEVEL``
     - the A0 sign-off of the level in ``build/signoff/LEVEL``
     - SIGNOFF PASS on both partitions in route-14, open checks on the top in
       route-15 (see Open items)
   * - ``make signoff-LEVEL_b0``
     - the B0 sign-off of the level in ``build/signoff/LEVEL_b0``
     - SIGNOFF PASS on the arbiter in b0-2 and on the quadrant in route-15,
       open checks on the top in route-15
   * - ``make b0-base-layers`` (both partitions), ``make
       compare-base-layers BASE_LEVEL=LEVEL``
     - the layers under M1 of the level's A0 and B0 GDS compared, in
       ``build/checks/base_layers/LEVEL.txt``
     - equal on both partitions in b0-2, no run recorded on the slice
   * - ``make spare-use``
     - the spare-use record (Spare use in B0), from the A0 and B0 databases
       of both partitions
     - b0-2
   * - ``make LEVEL-global_place``
     - scan chain lists and spare cells in
       ``build/LEVEL/results/scan_chains.tsv`` and ``spares.tsv``
     - route-14
   * - ``make bumps``
     - the supply sources for sign-off (bumps) in
       ``signoff/xbar_slice.bumps.toml``
     - committed

The slice's netlist instantiates ``xbar_quadrant`` and ``xbar_arbiter`` by
name, so read it with both partitions' netlists. The quadrant's netlist
instantiates the staging SRAM ``fakeregfile_64x64`` of the ASAP7 platform,
which has a LEF and a Liberty but no layout, so its cell in every GDS is
empty. The flow writes the slice's Liberty views, like the partitions',
without derates and without a driving cell on the inputs, because the level
above applies its own. Apply your own derate (5% on cells and nets, 10% on
SRAM instances, as in the specification's Targets) and time each input with
the cell that drives it on the chip.

The base-layer comparison flattens both GDS of a level and XORs every layer
under M1 that either carries. In route-11 these are well, fin, Active, Gate,
GCut, Nselect, Pselect, SDT, LISD, LIG, V0 and the Vt layers LVT and SLVT,
and only the cell layouts of the library carry them. It also compares
the placements of the SRAM instances, because their cells carry no layout. It
prints each differing layer with its first locations and fails on any
difference. On the route-11 GDS it took about a minute for a partition and
38 minutes for the slice, at one thread and under 1.6 GB. In b0-2 it found
every layer under M1 equal between A0 and B0 on both partitions.

The kit gives a single set of extraction rules, so the one SPEF of each level
that the final stage writes serves every corner, and the hand-off carries
that one. The sign-off run extracts each level once for each corner, and in
route-11 the three SPEF files of each level were identical. The constraint
files in ``constraints/`` set the port budgets through ``at_mean_arrival``,
which the sign-off command supplies. A tool without it must read the flow's
``build/LEVEL/results/6_final.sdc``, which the hand-off folder does not
carry, and where each budget refers to the clock pin of the register whose
arrival lies nearest the mean.


Pins
====

All signal pins of the slice lie on its west, east and south edges, on the
layers and spans below (route-11 database). Ingress and egress pins alternate
between M4 and M6, and the south pins are on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 22 24

   * - Ports
     - Pins
     - Edge
     - Layers
     - Span along the edge (um)
     - Pitch (um)
   * - ``ingress_*`` of inputs 0 to 7
     - 528
     - west
     - M4, M6
     - 709.79 to 888.46 (row 1)
     - 0.34, 0.70 on one layer
   * - ``ingress_*`` of inputs 16 to 31
     - 1,056
     - west
     - M4, M6
     - 331.79 to 699.41 (rows 2 and 3)
     - 0.35, 0.70 on one layer
   * - ``ingress_*`` of inputs 8 to 15
     - 528
     - west
     - M4, M6
     - 142.76 to 321.42 (row 4)
     - 0.34, 0.70 on one layer
   * - ``egress_*`` of outputs 0 to 15
     - 1,056
     - east
     - M4, M6
     - 520.76 to 888.46 (rows 1 and 2)
     - 0.35, 0.70 on one layer
   * - ``egress_*`` of outputs 16 to 31
     - 1,056
     - east
     - M4, M6
     - 142.76 to 510.42 (rows 3 and 4)
     - 0.35, 0.70 on one layer
   * - ``ring_in_*``
     - 46
     - south
     - M5
     - 1.50 to 37.79
     - 0.82
   * - ``ring_rst_n``, ``ring_clk``, ``core_rst_n``, ``scan_en``
     - 4
     - south
     - M5
     - 38.60, 39.42, 40.24, 41.05
     -
   * - ``scan_in``
     - 57
     - south
     - M5
     - 41.82 to 87.04
     - 0.82
   * - ``request_*``, ``grant_*``, grouped by input, inputs 0 to 15 in the
       western half
     - 416
     - south
     - M5
     - 92.36 to 169.16, under the arbiter
     - 0.19, at least 0.144
   * - ``scan_out``
     - 57
     - south
     - M5
     - 173.48 to 201.90
     - 0.53
   * - ``ring_out_*``
     - 46
     - south
     - M5
     - 202.38 to 225.18
     - 0.53

Spans are measured from the die's south-west corner, along y on the west and
east edges and along x on the south edge. The pitch is the median between
neighboring pins. The request and grant pins are wired straight to the
arbiter's pins, and the line cards' request and grant links must reach the
slice there. The ``core_clk`` pin is described under Clocks.


Port budgets
============

Every budget counts from the mean clock arrival at the slice's registers (see
Clocks). Minimum delays are 0, each input is driven by ``BUFx4_ASAP7_75t_L``,
and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Dir
     - Outside the slice
     - Inside the slice
   * - ``ingress_*``
     - in
     - 450 ps
     - 520 ps
   * - ``egress_*``
     - out
     - 500 ps
     - 470 ps
   * - ``request_*``
     - in
     - 650 ps
     - 320 ps
   * - ``grant_*``
     - out
     - 650 ps
     - 320 ps
   * - ``core_rst_n``
     - in
     - 500 ps
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, and ``scan_in``,
       ``scan_out`` of the ``ring_clk`` chains
     - in, out
     - 4.0 ns (40% of 10 ns)
     - 5.97 ns
   * - ``scan_in``, ``scan_out`` of the ``core_clk`` chains
     - in, out
     - 100 ps (10% of 1 ns)
     - 870 ps

These are the budgets of ``func``. In ``shift`` every port has 4.0 ns of its
10 ns period outside. The inside figure is the period less the outside budget
and the 30 ps setup uncertainty.


Clocks
======

The slice has two clocks, and both are pins of the top.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - ingress, egress, request, grant and the core logic
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the register ring, asynchronous to ``core_clk``, and its period must be
       at least 5 core periods

The uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both
modes.

Every core port of the slice is timed against the slice's mean register
clock arrival, so clock the registers of every link controller at that arrival
at each corner. The interface specification gives the rule for a link
controller whose clock is offset from it (section Top ports).

The position of the ``core_clk`` pin and the top's core clock distribution
are given in the specification (section Clocking). The clock arrival of the
routed top at each corner is not given yet. The ``ring_clk`` pin is on the
south edge, at x = 39.42 um in route-11.


Power
=====

The slice is fed from the fabric chip's bump array onto its M9 straps. VDD
bumps sit every 50 um in both directions, starting 25 um in from the
south-west corner, and VSS bumps sit midway between them, so that each VDD
bump has VSS bumps 35 um away. Sign-off takes each bump as a 20 um pad that
feeds the two M9 straps of its net under it, with a source point every 2 um
along each (specification, section Power and IR drop). The VDD column at
x = 225 um is left out, because its pads would overhang the die, so the
generated supply file holds 1,440 VDD points in 72 pads and 1,360 VSS points
in 68 pads on the 226.53 x 899.91 um outline. The top's drop of 1.96% and
2.33% below rests on this model, so the chip's bumps and pads must supply at
least these pads and points.

The static drop limit of 3% per rail is shared between the levels, because a
partition's drop adds to the top's drop at its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Level
     - Share
     - Measured, VDD and VSS
     - Run
   * - top (``xbar_slice``)
     - 2.5%
     - 1.96% and 2.33%
     - route-15 sign-off
   * - each ``xbar_quadrant``
     - 0.5%
     - 0.42% and 0.46%
     - route-11 sign-off (route-10 database)
   * - ``xbar_arbiter``
     - 0.5%
     - 0.32% and 0.33%
     - route-11 sign-off
   * - total per rail
     - 3.0%
     - 2.79%, the top's and a quadrant's worst drops
     - route-15 IR split (route-14 partitions)

The route-15 sign-off of the top puts the slice at 624.9 mW under the bench's
workload. Of this, 536.5 mW is in the partitions, whose own sign-offs give
130.0 mW for each quadrant and 16.5 mW for the arbiter (route-11). Each of
the 64 SRAMs counts a fixed 1.5 mW, so these and the drop figures are
estimates.


Resets
======

Each domain has its own synchronous, active-low reset, so its clock must run
while the reset is applied. Apply both resets at power-up, each for at least
one edge of its own clock at which it is sampled low. Either domain can then
be reset alone. The interface specification gives the full behavior (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Timing
     - While and after it
   * - ``core_rst_n`` on ``core_clk``
     - sampled at the south pin into ``core_reset_pipe`` and registered once
       more in each partition, so a low sample at edge F clears the core at
       edge F+2, and the core runs normally from edge R+2 after the first
       high sample R
     - ``egress_valid``, ``egress_sop``, grants and the request matrix are
       cleared. No grant is shown before cycle R+73, and cells whose sop is
       sampled up to edge R+65 are discarded. STATUS accesses on the ring
       are refused.
   * - ``ring_rst_n`` on ``ring_clk``
     - no pipeline, the ring registers are cleared at each ring edge at which
       it is sampled low
     - messages on the ring are lost. CONTROL and OFFSET return to 0 and 4,
       so matching stops until you enable it again. The data path and the
       STATUS flags are kept.

After power-up, write OFFSET if you need a schedule offset other than 4, and
then write 1 to CONTROL. The line cards then send their requests. After a
core reset alone they must send their requests again, because the request
matrix starts empty and cells granted before the reset are not delivered.


Scan
====

The slice has 57 scan chains, each on its own ``scan_in`` and ``scan_out``
pin, and ``scan_en`` selects shift for every chain and acts as the test enable
of every clock gate. In ``shift`` both clocks run at 10 ns. Every flop on a
chain inverts, because SDFHx1 and the scan head registers have only a QN
output, so a chain returns the data inverted when its length is odd. Each
quadrant chain passes one scan head register in the top first, which is
counted in the lengths below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14 22

   * - Pins
     - Level
     - Chains
     - Clock
     - Flops at the pins
   * - [8:0], [18:10], [28:20], [38:30]
     - quadrants of rows 1, 2, 3 and 4
     - 9 each
     - ``core_clk``
     - 927 or 928
   * - 9, 19, 29, 39
     - quadrants of rows 1, 2, 3 and 4
     - 1 each
     - ``ring_clk``
     - 105
   * - [46:40]
     - ``u_arbiter``
     - 7
     - ``core_clk``
     - 871
   * - 47
     - ``u_arbiter``
     - 1
     - ``ring_clk``
     - 53
   * - [55:48]
     - top
     - 8
     - ``core_clk``
     - 972 or 973
   * - 56
     - top
     - 1
     - ``ring_clk``
     - 46

Row 1 is ``u_quadrant_in0_out0``, row 2 ``u_quadrant_in1_out0``, row 3
``u_quadrant_in1_out1`` and row 4 ``u_quadrant_in0_out1``. The lengths come
from the chain lists of run route-11 (the quadrant's from the route-10
database that route-11 kept), which hold 8,443 flops in a quadrant, 6,150 in
the arbiter and 7,826 in the top's own chains, plus the 40 scan heads. The
order of every flop in every chain is in each level's chain list.


Register ring
=============

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, both on the
south edge, and runs on ``ring_clk``. The addressing of a message, the
registers of every node and their reset values are given in the ring map
(Surgeonfish-XBAR ring map).


Estimates
=========

The SRAM Liberty of the kit is typical only. Treat these figures as
estimates:

* every timing figure of a path that starts or ends at a staging SRAM, at
  every corner, which the quadrant's own timing and the flat timing of the
  slice contain,
* every power figure, and every static drop figure, because each SRAM counts
  a fixed 1.5 mW.


Open items
==========

The route-15 run of the top leaves these items open that bear on
integration, each figure from its sign-off. Against route-11, setup,
routing and the top's static drop now pass, and the top's final check finds
every lane pin facing its partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - hold at SS and FF
     - -29.8 ps at SS (13 of 20,397 endpoints), worst on a scan shift from
       ingress lane 15 to lane 19, and -29.0 ps at FF (20 endpoints)
   * - output hold at FF
     - -2.5 ps from ``spare_group8_flop_1`` to ``scan_out[53]``, 2 of 2,407
       endpoints
   * - port register spread about the mean arrival
     - up to 90.0 ps at SS (80 of 4,301 port registers over) and 58.7 ps at
       FF (12 over), against the 50 ps that sign-off allows. This is a check
       of the slice alone and gives a link controller's clock no allowance
       (interface specification, section Top ports)
   * - slew at SS
     - 315 pins over 320 ps, worst ``scan_out[56]`` at 1,002 ps
   * - capacitance at SS
     - 5 pins over, worst the ingress port buffer ``input140`` at 32.2 fF
       against 23.04 fF

The B0 top's sign-off in route-15 misses the same checks with the same
figures. Its frozen check, which compares the B0 top's placement, base
layers, pins and outline with A0's, could not run, because the B0 top's
database was then a copy of A0's. ``make xbar_slice-b0`` now writes a
database of its own for the B0 top, which that check compares with A0's.
