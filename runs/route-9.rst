=======
route-9
=======

Every level was built again from an empty build folder on a new machine,
because the machine of route-8 was shut down with its builds. The
partitions were built with the flow of commit a1941e8 (the arbiter at 6
threads, the quadrant at 8), and the top with the scan head registers of
commit 3399bde and the flow of commit 1a912c0 and later, at 8 threads.

Partitions
==========

Both partitions came out as in their earlier runs, figure for figure. The
quadrant's global route read +28.6 ps of setup at SS and +5.5 ps of hold at
FF, and its detailed route took the same eight passes (18,560, 3,020, 2,382,
114, 34, 2, 2 and 0 violations) in 2 h 11 min at 8 threads, with a peak of
20.5 GB. The arbiter routed clean in 57 minutes at 6 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS (ps)
     - Hold (ps)
     - Static drop VDD / VSS
   * - xbar_arbiter
     - SIGNOFF PASS, 26 checks
     - +30.7
     - +7.2
     - within its share
   * - xbar_quadrant
     - SIGNOFF OPEN, 26 passed, ir open
     - +47.2
     - +0.5
     - 0.78% / 0.80% at clkbuf_sram_9

The arbiter's own timing check gives +30.7 ps of setup at SS, +7.2 ps of
hold at FF and 74.9 ps of skew with 196.7 to 271.6 ps of insertion at SS, as
in route-4.

Quadrant static drop
====================

The quadrant's static drop peaks at the SRAM clock buffers, as route-6
found. Three changes were tried, each from the quadrant's synthesis or its
placement in a build folder of its own, and judged at global route. The
drop figures come from OpenROAD's analyze_power_grid with the kit's layer
resistances, the M6 pins as sources and the per-instance power of the
sign-off run. On the main build's tree database it reads 0.790% and 0.804%,
beside sign-off's 0.783% and 0.799% on the routed database.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
     - Setup SS / hold FF (ps)
     - Drop VDD / VSS
   * - none (main build)
     - no overflow
     - +28.6 / +5.5
     - 0.790% / 0.804% at clkbuf_sram_9
   * - a strap pair 1.2 um east of the first and fourth SRAM columns and
       2.5 um east of the second, SRAM halo 0.3 um below and 0.4 um above
     - 110 overflows after 30 extra iterations
     - not reached
     - 0.45% / 0.47% on a routed copy
   * - each SRAM clock buffer under the nearest core strap, from the main
       build's placement
     - no overflow
     - +31.1 / +6.5
     - 0.387% / 0.509% at clkbuf_leaf_1_core_clk (tree database)
   * - each SRAM clock buffer under the nearest core strap, and a strap
       pair in the one SRAM channel without a core strap
     - no overflow
     - +28.6 / +2.3
     - 0.387% / 0.489% at clkbuf_leaf_1_core_clk
   * - the same, with the SRAM halo 0.3 um below and 0.4 um above
     - no overflow
     - +30.8 / +7.2
     - 0.387% / 0.438% at clkbuf_4_10__f_core_clk_regs

The first change placed and routed differently, and its overflows sit on
M5 where the new straps cross the SRAM channels:

.. code-block:: text

   M3              461881        236966           51.30%             0 /  1 / 10
   M4              469983        213013           45.32%             1 /  1 / 13
   M5              473197        181737           38.41%             0 /  2 / 64
   M6              392704        114392           29.13%             1 /  1 / 23
   Total          2084647        881992           42.31%             2 /  5 / 110

The last change moves each buffer by up to 4.4 um (clkbuf_sram_9 from
51.68 to 55.13 um, under the VDD strap at 55.51 um), leaves the tree's slack
as it was (+41.0 ps at SS after the tree, against +41.1 ps), and adds one
strap pair where the second and third SRAM columns leave a 4.5 um channel
that the 5.4 um strap pitch misses. With the smaller halo, pdngen keeps the
rail vias next to each SRAM end, which serve the leaf buffers in the rows
between SRAM rows. It is in the flow from commit 94783f5. The quadrant of
this run predates it, and the change has not been routed in detail nor
judged by the sign-off command.

Top
===

Synthesis, floorplan and placement of the top now read the placed
partitions' views (commit c6c7528), so they ran while the partitions were
routed. The tree step compares each partition's placed abstract with its
routed one first. The routed arbiter's abstract also blocks the RVT and SLVT
implant layers, and the quadrant's routed abstract blocks its layers up to
178.923 um where the placed one stops at 178.912 um, because the abstract
writer bloats each layer to the extent of its shapes. Both views now block
the whole die of the partition on every layer they name (commit 1e01ccc), and
the comparison leaves the implant layers out.

The 40 scan head registers stayed plain flops through the floorplan, and the
scan shift check traced each quadrant chain through its head (one flop,
polarity as listed) on the placed top.

The tree built the trunk of route-8 and balanced the partitions' clock pins
to 791 to 811 ps with their insertion. After the tree and its hold repair
(5,369 hold buffers), setup missed by 149.9 ps at SS (TNS -847.8 ps) and
hold was met (+1.5 ps at SS), against -34.9 ps of setup in route-8. The
global route converged with no overflow (27.0% usage). Its design repair
inserted 971 buffers on 629 nets, and the setup repair took the worst slack
from -290.0 ps (608 endpoints, TNS -16.9 ns) to -99.7 ps (327 endpoints, TNS
-10.6 ns), worst at the arbiter's request inputs. The hold repair after it
started from -97.8 ps (TNS -13.2 ns), worst at the egress registers. After
480 iterations and 1,046 hold buffers it was still at -70.2 ps (TNS -6.0 ns)
and was stopped, so the top of this run is not repaired at global route.

The tree pads each partition's tap and each strip branch so that the mean
clock arrival of the registers on every branch meets the partitions' pins
with their insertion, and its second round read 785 to 811 ps on every
branch. Inside a branch the registers still spread: the register that the
port budgets count from (``at_mean_arrival``) is clocked at 906.6 ps, and
the egress reset register at 922.2 ps, five buffers below its branch on the
north register tree. The request inputs therefore arrive about 100 ps
later against the arbiter's pin registers than the partitions' clocks
allow, and the egress registers miss hold by up to 97.8 ps against the
quadrants' outputs:

.. code-block:: text

    720.3 ^ clkbranch_3/Y (BUFx12_ASAP7_75t_L)
    853.9 ^ clkbuf_2_3__f_clkbranch_3_net_regs/Y (BUFx12_ASAP7_75t_L)
    906.3 ^ clkbuf_leaf_25_clkbranch_3_net_regs/Y (BUFx12_ASAP7_75t_L)
    906.6 ^ g_output[12].u_egress_merge.take_lower$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   1556.6 ^ input external delay

Timed after the tree with placement parasitics and the late derate, the
top's core_clk registers arrive at 885 to 1,050 ps (6,500 registers on the
strips' west and east trees, mean 913 ps), and the latest are the egress
registers and spare flops of the east branches beside rows 2 and 3
(``g_output[29].u_egress_merge.egress_sop`` at 1,049 ps), where the hold
repair stalled. The spread inside the strips' trees, not the branch means,
is what the port budgets and the paths from the quadrants see.

The 40 scan head registers are placed in the channels beside the column,
between the south scan pins and the partitions' scan pins, and the tree
builder hung them on the west strip's register trees (18 on branch 3, 9 on
each of branches 1 and 2, and the 4 ring heads on the ring stage's chain).
They do not explain the latest arrivals, which lie on the east trees, where
no head hangs. Route-8's database went with its machine, so its arrivals
could not be compared. The next run should measure the spread of register
arrivals on each strip tree after the tree step and hold it to the
partitions' pins, not only each branch's mean.

Not done
========

The top's detailed routing, fill, final report, stream and sign-off did not
run, nor the flat timing of the slice and the split of the static drop. The
quadrant with the strap and buffer change of commit 94783f5 was not routed in
detail.
