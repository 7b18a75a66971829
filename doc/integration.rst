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

Every file is built in ``build/`` from a clean checkout. A0 is built from the
RTL, and B0 is a metal-only change scripted on the routed A0 databases of the
partitions. The top changes in B0 only by the partitions' new views.

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - File
     - Target
     - Location
     - State
   * - GDS of the slice, A0, with both partitions and every cell layout
       merged in
     - ``make xbar_slice-gds``
     - ``build/xbar_slice/results/6_final.gds``
     - built in route-11
   * - GDS of each partition, A0
     - ``make LEVEL-gds``
     - ``build/LEVEL/results/6_final.gds``
     - built in route-11
   * - GDS of each partition, B0
     - ``make LEVEL-b0-gds``
     - ``build/LEVEL_b0/results/6_final.gds``
     - not yet built
   * - GDS of the slice, B0
     - none yet
     -
     - planned
   * - base layers of A0 against B0
     - ``make compare-base-layers BASE_LEVEL=LEVEL``
     - ``build/checks/base_layers/LEVEL.txt``
     - runs once B0 is built
   * - LEF of the slice
     - none yet
     -
     - planned
   * - Liberty of the slice, slow, typical and fast
     - none yet
     -
     - planned
   * - LEF and Liberty of each partition (slow, typical, fast)
     - ``make LEVEL-final-views``
     - ``build/LEVEL/views/LEVEL_final.lef``, ``LEVEL_slow.lib``,
       ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - built in route-11
   * - netlist of each level
     - ``make LEVEL-final``
     - ``build/LEVEL/results/6_final.v``
     - built in route-11
   * - SPEF of each level at SS, TT and FF
     - ``make signoff-levels``
     - ``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - built in route-11
   * - SDC of each level, modes ``func`` and ``shift``
     - source files
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - present
   * - SDC of each level as written by the flow, mode ``func``
     - ``make LEVEL-final``
     - ``build/LEVEL/results/6_final.sdc``
     - built in route-11
   * - supply sources for sign-off (bumps)
     - ``make bumps``
     - ``signoff/xbar_slice.bumps.toml``
     - present
   * - scan chain lists and spare cells
     - ``make LEVEL-global_place``
     - ``build/LEVEL/results/scan_chains.tsv``, ``spares.tsv``
     - built in route-11
   * - Vt swaps of the final stage
     - ``make LEVEL-final``
     - ``build/LEVEL/results/vt_eco.tsv``
     - built in route-11

LEVEL stands for ``xbar_quadrant``, ``xbar_arbiter`` or ``xbar_slice``. No
target collects the set into one folder yet. The level rules define
``xbar_slice-final-views`` too, but it has not been run on the top, and the
slice's LEF and Liberty are planned with it.

The slice's netlist instantiates ``xbar_quadrant`` and ``xbar_arbiter`` by
name, so read it with both partitions' netlists. The quadrant's netlist
instantiates the staging SRAM ``fakeregfile_64x64`` of the ASAP7 platform,
which has a LEF and a Liberty but no layout, so its cell in every GDS is
empty. The partitions' Liberty views carry no derate, so apply your own (5% on cells
and nets, 10% on SRAM instances, as in the specification's Targets).

The base-layer comparison flattens both GDS of a level and XORs every layer
under M1 that either carries. In route-11 these are well, fin, Active, Gate,
GCut, Nselect, Pselect, SDT, LISD, LIG, V0 and the Vt layers LVT and SLVT,
and only the cell layouts of the library carry them. It also compares
the placements of the SRAM instances, because their cells carry no layout. It
prints each differing layer with its first locations and fails on any
difference. On the route-11 GDS it took about a minute for a partition and
38 minutes for the slice, at one thread and under 1.6 GB.

The sign-off run extracts each level once for each corner. In route-11 the
three SPEF files of each level are identical, because the kit gives a single
set of extraction rules. The constraint files in ``constraints/`` set the
port budgets through ``at_mean_arrival``, which the sign-off command supplies,
so a tool without it must read the flow's ``6_final.sdc``, where each budget
refers to the clock pin of the register whose arrival lies nearest the mean.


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

The port budgets hold only if the link controllers launch and capture at the
slice's mean register clock arrival. Clock the registers of every link
controller so that their clock reaches them at that arrival at each corner,
within the spread that the specification allows the slice's own port
registers about it (section Clocking). Every core port of the slice is timed
against that one reference, so a link controller clocked earlier or later
than it moves the budget by the difference.

The position of the ``core_clk`` pin and the clock arrival at each corner are
given in the specification (section Clocking), which will be updated with the
top's new core clock distribution. The ``ring_clk`` pin is on the south edge,
at x = 39.42 um in route-11.


Power
=====

The slice is fed from the fabric chip's bump array onto its M9 straps. VDD
bumps sit every 50 um in both directions, starting 25 um in from the
south-west corner, and VSS bumps sit midway between them, so that each VDD
bump has VSS bumps 35 um away. Each bump feeds the strap of its net nearest to
its grid point, and sign-off takes it as 5 source points along that strap
under its 16 um pad. The generated supply file places 90 VDD and 68 VSS bumps
on the 226.53 x 899.91 um outline.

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
     - 4.40% and 5.25% (open)
     - route-11 sign-off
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
     -
     -

The route-11 sign-off of the top puts the slice at 624.7 mW under the bench's
workload, of which 536.5 mW is in the partitions (130.0 mW in each quadrant
and 16.5 mW in the arbiter). Each of the 64 SRAMs counts a fixed 1.5 mW, so
these and the drop figures are estimates.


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
     - egress, grants and the request matrix are cleared. No grant is shown
       before cycle R+73, and cells whose sop is sampled up to edge R+65 are
       discarded. STATUS accesses on the ring are refused.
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

The route-11 run of the top leaves these items open that bear on
integration. The pin faces come from the top's final check, and every other
figure from its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - setup at SS
     - -18.9 ps, worst at ``request_valid[27]`` into ``u_arbiter``
   * - hold at FF
     - -43.3 ps, between two spare flops on a scan chain
   * - port register spread about the mean arrival
     - up to 85.1 ps at SS, against the 50 ps that sign-off allows
   * - static drop of the top
     - 4.40% on VDD and 5.25% on VSS, against its 2.5% share
   * - slew at SS
     - 277 pins over 320 ps, worst ``scan_out[50]`` at 795 ps
   * - detailed routing
     - one short on M6 at the west edge of ``u_quadrant_in0_out1``
   * - pin faces
     - ``ingress_valid[0]`` lies at y = 709.79 um, 0.23 um below row 1, and
       ``egress_valid[0]`` at y = 520.76 um, 0.13 um below row 2, both in the
       channel under the row that they face
