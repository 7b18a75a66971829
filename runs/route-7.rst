=======
route-7
=======

Quadrant hold on the routed database
====================================

The quadrant's sign-off (route-6) missed hold by 7.6 ps at SS and 7.1 ps at
FF at 61 lane inputs. Every one of them is a port, one input buffer and the
write data register, on a leaf of the tree that comes 45 ps after the port's
reference register:

.. code-block:: text

   1    1.0    6.6    0.8  199.6 v lane_in_data[710] (in)
   1    6.0   18.0   14.8  214.4 v input1739/Y (BUFx2_ASAP7_75t_L)
               20.7    3.4  217.9 v g_lane[11].u_lane.u_write.write_data[6]$_DFF_P_/D
                          213.4   clock network delay (propagated)
                           -7.0   slack (VIOLATED)

A routed ECO with new delay cells had failed in route-6, so the repair now
keeps every wire. HB2xp67 has the size of BUFx2 and an input pin that
contains BUFx2's, but its output pin is shorter, so a buffer is swapped only
where its routed VIA12 on the output lies on the hold buffer's pin too
(``access_kept`` in flow/common/vt_eco.tcl). On one path the hold buffer gave
+20.5 ps at FF and +39.6 ps at SS with 313 ps of setup left. Where the via
would miss, the buffer and the capturing register take their RVT twins,
which gave +2.9 ps and +4.2 ps at FF on the same path.

.. list-table::
   :header-rows: 1

   * - Final stage (route-5 database)
     - Swaps
     - Hold SS (ps)
     - Hold FF (ps)
   * - before
     - none
     - -7.2
     - -7.0
   * - hold buffers only, 5 ps target
     - 50 HB2xp67, 81 buffers left for their vias
     - -7.2
     - -6.8
   * - hold buffers and RVT twins, 12 ps target
     - 80 HB2xp67, 117 BUFx2 and 105 SDFHx1 to RVT
     - +4.0
     - +0.2

The hold figures are the final report's, which reads the constraints again
after extraction as sign-off does. The target of 12 ps covers the difference
between the Vt swap's own reading and the final report's, because the
reference register that a session with two corners picks is not the one that
sign-off picks for one corner at a time, and on these paths that moved the
reference by 5.7 ps. The lane inputs whose buffer could not take the hold
buffer stay the worst paths, with only the RVT twins' 7 ps.

The whole sign-off run of the quadrant on this database (commit ea162c1) then
passed its slack check, with the worst hold +3.6 ps at SS, +0.5 ps at TT and
+1.0 ps at FF, and setup unchanged at +47.2 ps. The margin at TT and FF is
thin. A routed ECO that rewires the output nets of the remaining buffers to
hold buffers would give them about 13 ps more and was not run.

The arbiter's final stage was rebuilt with the same script. It swapped two
cells (one buffer and one register to RVT) and kept its figures.

Top placement and global route
==============================

Route-6 left the top's setup at global route 194 ps short at the quadrants'
schedule inputs, because placement by wire length alone had put the
schedule registers anywhere between the arbiter and the rows. Each of the
720 registers of the two schedule pipelines is now held, during global
placement, in the channel below the quadrant pin that its bit reaches
(flow/xbar_slice/schedule_stages.tcl), and released for legalization.

The first placement with the held stages (on the route-5 and route-4 views)
read -729.2 ps after repair, at the scan inputs of row 1:

.. code-block:: text

   1  142.2  152.2   81.2  184.0 ^ input2439/Y (BUFx6f_ASAP7_75t_L)
             4237.8 1405.5 1589.5 ^ u_quadrant_in0_out0/scan_in[7] (xbar_quadrant)

The partitions' timing views give their pins no slew limit, so placement
repair left every net into a partition unchecked. The top's constraints now
set the library's 320 ps on the whole design (``set_max_transition``).
Checked that way, the placed top also showed the ring, reset and scan inputs
of the partitions at 700 ps to 4.2 ns of slew. Port buffers that global
placement had left far from their ports (the scan outputs' stood beside the
quadrants, 700 um from the pins) move to the ports.

.. list-table::
   :header-rows: 1

   * - Placement (views of route-5 and route-4)
     - Setup after placement
     - Setup after the tree (SS)
     - Endpoints under 0
   * - schedule stages held
     - -729.2
     - -820.4
     - 31
   * - and the slew limit on the design
     - -4.6
     - -48.7
     - 31 (scan inputs, one ingress register, 26 request inputs)
   * - and no buffer on the request and grant ports
     - -2.7
     - -37.7
     - 4 (scan inputs of row 1, one ingress register)

The request inputs had missed setup by up to 10.5 ps with a buffer at each
port. Without it they missed hold by up to 8.4 ps, which the hold repair at
global routing took up in the run of commit a16e24a below, while in the run
of commit 15c099c they were again the worst setup paths after repair, at
-21.3 ps. The arbiter's pin window for these inputs is only a few ps wider
than the budget needs, because the on-chip variation of the long clock
trunk counts against it.

The global route of that placement did not converge: 4,359, 3,876 and 2,427 overflowing cells after 5, 10 and 15 passes,
against 72, 77 and 1 in route-6. Nearly all were horizontal runs over rows 3
and 4 where the partitions leave no horizontal track:

.. code-block:: text

   g_output_half[0].u_schedule_pipe.stage1_input[32]/D  at 147.04 328.59 (channel 3/4)
   wire23149 (BUFx12)                              Y  at 191.65 250.83 (east strip)

Placement repair had buffered the nets between channels, which cross a
partition on M7, at the mean layer's resistance (2.6 times M7's), and the
nearest legal place for those buffers was the strip beside the column. The
643 nets whose pins all lie inside the column and more than 30 um apart were
then held from buffering until the tree, and the top repaired only hold
there and setup at global routing, because setup repair at the tree on held
nets stopped with ODB-0372 (commit 920492b). That global route converged
with no overflow after 25 passes, with 317, 41, 93, 15 and 1 overflowing
cells after 5, 10, 15, 20 and 25. Timed on it without repair (a copy of the
database in a folder of its own), setup missed by 2,044 ps, because the held
nets included the scan outputs of row 1, which ran 700 um unbuffered with
6.4 ns of slew at the port buffer:

.. code-block:: text

   1  165.5  200.2  473.0 1077.1 v u_quadrant_in0_out0/scan_out[5] (xbar_quadrant)
   1    5.3  217.6 2815.0 3892.2 v output4835/Y (BUFx2_ASAP7_75t_L)

and the repair after global routing worked for over 40 minutes on one batch
of nets before the run was stopped.

Such a net can only be buffered in the channels, so each now gets one BUFx6f
repeater in every channel from its driver's to the last before its farthest
load, at the mean x of the loads it drives (flow/xbar_slice/
channel_repeaters.tcl, commit a16e24a): 690 repeaters on 630 nets. Setup at
placement then read +71.9 ps and after the tree -41.0 ps. Its global route
converged with no overflow after 25 passes (945, 21, 492 and 17 overflowing
cells after 5, 10, 15 and 20), with most of the early overflow on M7 over
row 4 between x 140 and 180 um, where the schedule runs between channels
stood within the middle half of the column, over the quadrants' schedule
pins. The schedule registers were then spread over the whole column width
in their pins' order (commit 15c099c), which read +71.5 ps at placement and
-34.9 ps after the tree, and its global route converged in 432 s against
905 s, with 150 and 142 overflowing cells after 5 and 10 passes. Both runs
then went through the flow's repairs after global routing, each in a folder
of its own from the same placed views:

.. list-table::
   :header-rows: 1

   * - Flow
     - Global route
     - Setup at SS after design repair
     - After timing repair
     - Hold
   * - 920492b, nets held, no repeaters
     - 0 overflow, 993 s
     - design repair stopped after 40 minutes on one batch
     - not reached
     - not reached
   * - a16e24a, channel repeaters
     - 0 overflow, 905 s
     - -172.7 ps, 290 endpoints (design repair 1,547 s)
     - -62.2 ps, 230 endpoints, worst at the scan inputs of row 1; -76.9 ps
       (TNS -2,545 ps) after the hold repair and the incremental routes, with
       no overflow
     - 732 endpoints, -15.3 ps before repair; +11.2 ps (SS) and +1.5 ps (FF)
       after it
   * - 15c099c, registers spread
     - 0 overflow, 432 s
     - -120.4 ps, 155 endpoints (design repair 739 s)
     - -21.3 ps, 67 endpoints, worst at the request inputs
     - 1,044 endpoints, -222.6 ps before repair, -156.6 ps when stopped

In the last run, hold repair was adding delay cells at about one endpoint
in six seconds when it was stopped to close the session.

The hold misses of the last run are worst at the partitions' ring inputs.
The ring passes from one partition's ring outputs to the next one's inputs
through the channel repeaters alone, and the partitions' ring clock pins hang
on the two ring branches, which are not balanced to the partitions' view
insertion as the core clock's taps are. Timed after the tree with
placement parasitics, the ring clock reaches ``u_quadrant_in1_out1`` at
762.1 ps and ``u_quadrant_in1_out0`` at 1,122.4 ps at FF, with 1,830 ps of
slew at the first pin:

.. code-block:: text

                        762.1  762.1   clock network delay (propagated)
              1829.7    0.0  762.1 ^ u_quadrant_in1_out1/ring_clk (xbar_quadrant)
                       1122.4 1122.4   clock network delay (propagated)

so each partition's ring clock pin now gets a chain and a tap of its own,
with the stage count of the core clock's chains (commit 2953ee6). After
the tree of that flow (same placement, placement parasitics), the ring clock
reaches the two quadrants at 238.8 and 318.1 ps at FF with 10 ps of slew,
and the setup and hold figures after the tree did not change. The top's own
ring registers still hang on the two branches and are clocked at up to
714.2 ps, 537 ps after the arbiter's pin, so the top's ring node is not yet
balanced with the partitions. The global route of this flow was not run.

The global route of commit a16e24a ended as:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3     2877987   1232862   42.84%   0 / 0 / 0
   M5     2798315   1135497   40.58%   0 / 0 / 0
   M7     2741429    546412   19.93%   0 / 0 / 0
   Total 15273613   4127560   27.02%   0 / 0 / 0

Detailed routing trial
======================

To learn the cost of the top's detailed routing, the global route of commit
920492b, unrepaired, went through detailed routing in a folder of its own at
8 threads. The initial route took 37 minutes and 36 GB and left 20,071
violations, mostly shorts and end-of-line spacing on M2 to M5 in the strips:

.. code-block:: text

   Viol/Layer     M2     M3     V3     M4     V4     M5
   Short         579    306     79    428    246   1878
   eolKeepOut   1176    395      0   1016      0    834

The first repair pass stood at 10,695 violations at half its area after
22 minutes, when the run was stopped to free memory for the global routes
above. With 36 GB for one run, the top's detailed routing takes the machine
alone.

Not done
========

The top's hold repair at global routing, its detailed routing, final stage,
stream and sign-off, the flat timing of the slice and the split of the
static drop were not run on a finished database. The quadrant's static drop
(0.78% and 0.80%) stays open, because a grid change rebuilds the partition
from its floorplan. The routed hold swaps leave the quadrant's hold margin
at +0.5 ps (TT), and a routed ECO that rewires the remaining buffers to hold
buffers was not tried. The Vt swap script repeats its loop that undoes swaps
on failing paths, once for the setup swaps and once for the hold swaps, and
was left so, because any change to it rebuilds both partitions' final stages.
