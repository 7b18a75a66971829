=================================================================
route-6: the quadrant's sign-off, its grid, and the top's routing
=================================================================

Quadrant sign-off
=================

The routed quadrant of route-5 (flow of commit 6622de6, RTL of 80395bb) was
streamed and its views written for each corner in a session of its own. Its
whole sign-off run (`signoff run signoff/xbar_quadrant.toml --record`, commit
c4115dd) passes 25 checks, among them DRC (no class beyond the stock blocks'
21,810 markers, on 44 of the 216 windows), LVS, equivalence, gate simulation,
routing, the grid, clocks and mutants. Two checks stay open:

.. code-block:: text

   fail hold/func/FF: -0.007122 ns (at least 0), lane_in_data[710] to
     g_lane[11].u_lane.u_write.write_data[6]$_DFF_P_/D; 61 of 18149 endpoints miss
   fail drop/VDD: 0.78271 % (at most 0.5), 5.48 mV at clkbuf_sram_9 (52.11, 34.83)
   fail drop/VSS: 0.79871 % (at most 0.5), 5.59 mV at clkbuf_sram_9 (52.11, 35.1)
   SIGNOFF OPEN xbar_quadrant (not signed off): 25 passed; open: ir, slack

Setup passes at +47.2 ps at SS, and the quadrant draws 129.8 mW.

The hold misses are all lane inputs to the write data registers. Sign-off
counts the 30 ps minimum input delay from the register whose clock arrives
at the mean of the routed tree (169 ps at FF), while the lane write registers
are clocked 45 ps later through their clock gate. The flow's final stage read
+6.3 ps on the same paths because it timed them against the reference that
the constraints chose at the clock tree step, before routing. The fix is to
read the constraints again in the final stage, so that the flow and
sign-off agree, and to repair these paths with delay cells on the routed
database. Neither is done yet.

The static drop peaks at the SRAM clock buffers (BUFx12) at the west ends of
the rows just east of each SRAM column. The SRAM grid's halo takes the core
M5 straps out beside every SRAM, so those rows draw their current along up to
4 um of M1 and M2 rail to the next strap, and the channel between the second
and third SRAM columns has no M5 strap at all:

.. code-block:: text

   VDD M5 straps at y = 34.83 um, x from 30 to 70 um:
     ... 49.572 50.652 (over the SRAM, no rail vias) 55.512 60.912 ...
   clkbuf_sram_9 BUFx12_ASAP7_75t_L at x = 51.68 um

The hold repair trial below rebuilt both partitions' final stages, so after
it was taken out both were rebuilt from their routed databases with commit
d523932 and signed off again: the arbiter gives SIGNOFF PASS (26 checks) and
the quadrant SIGNOFF OPEN with the same two items, each with the same
figures in runs/signoff.csv as before. The final report of the flow now
reads the quadrant's hold as sign-off does (-7.2 ps at SS, -7.0 ps at FF).

Grid trial
==========

A quadrant grid script added an M5 strap pair 0.3 um outside each SRAM
column's halo on both sides (seven pairs). It built clean, with the same 24
PDN-0195 warnings as before, but the quadrant rebuilt with it placed and
clocked differently: one leaf of the clock gates' tree took 148 ps at FF
after global routing, and global-route setup fell from -7.1 ps to -155.8 ps
before repair (245 endpoints against 4) and hold to -126.6 ps during repair.
The run was stopped in its hold repair, the grid change reverted, and route-5
stands. The drop stays open until a grid change is found that leaves the
clock tree as it is, or the tree itself is made robust to such changes.

Hold repair trial
=================

Reading the constraints again after extraction, in a session of the final
stage, gave the flow sign-off's figures on the quadrant (setup +47.5 ps, hold
-7.2 ps at SS and -7.0 ps at FF, against sign-off's +47.2, -7.6 and -7.1),
because the port reference is then chosen on the routed tree. A repair step
on that basis chose a delay cell for every data pin under the 10 ps hold
margin while keeping twice the setup margin: 196 cells in the quadrant (121
HB1, 67 HB2, 8 HB3), which timed +10.5 ps at SS and +10.0 ps at FF with setup
unchanged, and 26 in the arbiter. A second session placed them and routed
their nets again on the routed database. That did not hold up:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - quadrant, routed cells free to move
     - 2,275 violations after the router's first pass, most of them spacing
       and shorts on M1 and M2 around cells that legalization had moved
   * - quadrant, routed cells locked
     - 1,508 after the first pass (23 minutes at 6 threads), 1,338 at 40% of
       the second, stopped
   * - arbiter, routed cells locked
     - stopped by DRT-1231 (``u_request_matrix.matrix[730]$_SDFFE_PN0P_/SI``
       has no access point), a pin the repair did not touch

The repair steps were taken out of the final stage again (commit d523932),
and the quadrant's hold stays open. The final report keeps reading the
constraints again, so that its hold figures are sign-off's. The next try
is to read the constraints again before the hold repair at global route, so
that the repair works against the built tree's own reference before the
detailed route, where a delay cell costs nothing to place.

Top global routing
==================

The top was placed and routed globally against the route-5 quadrant's and
the route-4 arbiter's routed views. Its first global route in this session
(flow of commit d339785, west strip 70 um, east strip 35 um) reported,
before any repair pass:

.. code-block:: text

   Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
   M3     2877987   1415042  49.17%  3 / 380 / 569010
   M5     2798315   1018130  36.38%  2 / 385 / 377237
   M7     2021170    434878  21.52%  1 /  19 / 103544
   Total 14553337   3647255  25.06%  34 / 792 / 1070136

and its congestion report showed the cause. One column of global-routing
cells, the one that holds the quadrants' west lane pins (x 70.68 um), had a
vertical capacity of 2 and a usage of up to 756: the Steiner trunk of every
lane net that reaches two rows runs along the pins themselves.

.. code-block:: text

   (754, 'Vert', 70.68, 523.83, capacity 2, usage 756)
   (748, 'Vert', 70.68, 509.58, capacity 2, usage 750)

The lane drivers (flow/xbar_slice/lane_drivers.tcl) give each lane pin a
buffer in the strip at its own height, at a distance from the partition
that steps with the lane and bit. Timing-driven placement had to go,
because it buffered the lane nets along the pin column before the drivers
existed. Probes of global routing without repair passes then read:

.. list-table::
   :header-rows: 1

   * - Placement
     - Total overflow
     - Max V
   * - 70/35 um strips, no drivers
     - 1,070,136
     - 792
   * - 100/55 um strips, drivers after timing-driven placement
     - 352,525
     - 89
   * - 100/55 um strips, drivers, wire-length placement
     - 78,077
     - 20
   * - same, global route to M8 at no capacity
     - 8,842
     - 11
   * - 70/35 um strips, drivers, wire-length placement, route to M8
     - 20,618
     - 19

The step from 78,077 to 8,842 is the global router's own behaviour. Every
overflowing vertical cell over a partition had a capacity of 0, M7 included,
and dropping the partitions' obstructions changed nothing. The router takes
a layer that is blocked below and lies at the top of its range as blocked
above too, and so closed M7 over the partitions. With M8 in its range at no
capacity, M7 over the partitions carries the rows' crossing nets, and M8
carries none. The 70 um and 35 um strips were kept.

The first full run with these (commit d224d90) came down to 705, 639 and 422
overflowing cells after 5, 10 and 15 passes, against 11,727 after 5 in the
earlier trial. Almost all of the rest were two nets that crossed a partition
at a row's height: a clock leaf with clock gates in both strips (210 cells),
and a ring reset buffer that legalization had pushed into the west strip
while its loads stood in the east strip (210 cells). Three changes followed,
each run from the stage it touches:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflowing cells after 5 passes
   * - 3dd0e9a
     - a west and an east register branch at each trunk node
     - 496 (210 on the ring reset buffer, 210 on the ring clock tree)
   * - 9ac26f5
     - ring clock branches, a channel buffer for every strip crossing (56),
       reset register moved
     - 168 (145 on the ring clock net)
   * - 5790a55
     - reset inverter moved with its register, ring branches at the channel
       above the arbiter
     - 166 (145 on the ring clock net)

The ring clock still crossed: the tree builder split its east branch into a
macro and a register net and cloned the west branch buffer three times, and
one clone stood at the middle of the column, so the port's net ran across
row 3 at y = 436 um. Marking the clock cells do-not-touch did not stop it,
because the clones are made while the tree is built, and it made global
connection skip their supply pins (ODB-0383), so that change was reverted.
With each ring branch driving its seven sinks itself (commit 5fcb0af), the
global route converged, with 72, 77 and 1 overflowing cells after 5, 10 and
15 passes and none after 17:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3     2877987   1198632   41.65%   0 / 0 / 0
   M5     2798315   1151573   41.15%   0 / 0 / 0
   M7     2741429    562662   20.52%   0 / 0 / 0
   M8           0         0    0.00%   0 / 0 / 0
   Total 15273696   4155213   27.21%   0 / 0 / 0

This last run was made in a folder of its own from the flow of commit
5fcb0af, with the placement of commit 5790a55 and copies of the partitions'
routed views (the quadrant's of route-5, the arbiter's of route-4), because
the partitions' final stages were being rebuilt at the time.

Timed on the global routes, setup at SS missed by 194.1 ps at 408
endpoints before repair, nearly all at the quadrants' schedule inputs: with
placement driven by wire length alone, the schedule pipeline's registers no
longer sit in the channels beside the quadrants they feed, and those inputs
have 300 ps of budget. Repair had brought it to -129.0 ps when the run was
stopped. The schedule stages need places of their own in the channels, as
the lane drivers have in the strips.

After the tree (commit 5790a55, placement parasitics) the core reset's paths
have +156.6 ps to the northmost quadrant, +174.3 ps to the southmost and
+194.5 ps to the arbiter, against -164.2 ps with the register beside its
port and -400.8 ps with the register moved but not its inverter. The worst
setup paths are now the core scan outputs in func mode (-152.8 ps at
``scan_out[0]``): their port buffers stand far from the south pins and drive
up to 700 um of wire.

Not done in this run: the top's timing closure at global route, its
detailed routing, stream and sign-off, the flat timing of the slice and the
split of the static drop.
