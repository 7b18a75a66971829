========
route-10
========

The partitions were built again with the flow of commit 52c0d82, which holds
the quadrant's grid and SRAM clock buffer change of commit 94783f5, the
quadrant at 8 threads and the arbiter at 6. The top's clock tree and its
reset distribution were reworked in build folders of their own, from the
placement of route-9 and then from synthesis, against the routed partition
views of route-9, and the result went into commit 6df2db0.

Partitions
==========

The arbiter came out figure for figure as in route-9: detailed routing in 43
minutes at 6 threads (13,247 violations after the first pass, 0 after the
seventh), +30.7 ps of setup at SS and +7.2 ps of hold at FF, and its whole
sign-off run gives SIGNOFF PASS (26 checks). Its own timing check passes
(74.9 ps of skew, 196.7 to 271.6 ps of insertion at SS) and so does its
final check (1.75% SLVT, 2.56% spares, 9.9 um to the farthest spare).

The quadrant with the grid and buffer change routed clean in eight passes
(17,879, 2,878, 2,097, 113, 12, 3, 3 and 0 violations) in 1 h 56 min at 8
threads, with a peak of 20.3 GB. Its final stage swapped 310 cells for hold.
The change closes its static drop:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Route-9 (flow of a1941e8)
     - Route-10 (flow of 52c0d82)
   * - static drop, VDD / VSS
     - 0.78% / 0.80%
     - 0.39% / 0.37%
   * - setup at SS in sign-off
     - +47.2 ps
     - +52.7 ps
   * - hold at FF in sign-off
     - +0.5 ps
     - -2.6 ps
   * - skew at SS, own timing check
     - 81.7 ps
     - 84.0 ps
   * - sign-off verdict
     - 26 passed, ir open
     - 25 passed, slack open (the ir check also fails because its pending row
       has nothing left to hold)

The hold miss is one endpoint, the write data of lane 2's SRAM, in func and
shift:

.. code-block:: text

   fail hold/func/FF: -0.00259 ns (at least 0), g_lane[2].u_lane.u_write.write_data[4]$_DFF_P_/QN to g_lane[2].u_lane.u_staging.g_shallow.u_memory/wdata_in[4]; 1 of 18149 endpoints miss, by 0.00259 ns in all

The flow's final report read +2.4 ps on the same path, because the flow
derated the SRAM's timing checks by 10% on top of its delays, which cut the
50 ps write-data hold to 45 ps, and its repairs met that. The constraints
that sign-off reads derate the SRAM's delays only. The flow keeps the checks
at their library values from commit d28b62e. The quadrant's own final check
was not run on this database: started after that commit, it rebuilt the
quadrant from the floorplan, as the changed flow requires, and was stopped,
so the routed quadrant of this run is gone with its GDS. Its sign-off report
and the routed views stand. That rebuild went on to global route, where the
quadrant with commit d28b62e reads +34.4 ps of setup at SS and +10.0 ps of
hold at FF after repair (+30.8 and +7.2 ps before the commit), so the repairs
now meet the SRAM's hold check with their 10 ps margin. That quadrant was
then routed in detail at 12 threads, clean after seven passes (18,661, 2,761,
2,228, 88, 10, 10 and 0 violations) in 59 minutes with a peak of 22.2 GB, and
streamed with its views.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Flow of 52c0d82
     - Flow of d28b62e
   * - setup at SS in sign-off
     - +52.7 ps
     - +42.3 ps
   * - hold at FF in sign-off
     - -2.6 ps
     - +6.8 ps
   * - static drop, VDD / VSS
     - 0.39% / 0.37%
     - 0.42% / 0.46%
   * - skew at SS, own timing check
     - 84.0 ps
     - 94.2 ps (261.5 to 355.7 ps)
   * - SLVT share, spares, farthest point from a spare
     - not checked
     - 0%, 2.09%, 17.4 um
   * - sign-off verdict
     - 25 passed, slack open
     - SIGNOFF PASS, 27 checks

The quadrant is signed off with the flow of commit d28b62e. Its own timing
check still misses its skew, by more than before.
The changed checks are read from placement on, so the placement and the tree
differ from the earlier build. The skew itself was not worked on.

Top clock tree
==============

Route-9's tree hung every top register near a trunk node on one branch per
strip, so that one branch took up to 2,380 registers over about 200 um of
strip. Timed after the tree at SS with placement parasitics, the registers
on a branch spread over 40 to 150 ps. The latest were the egress registers
of outputs 28 to 31, whose leaf buffers the tree builder had put in the
channel at x = 85 to 106 um, 110 um west of their registers and 80 um below
them, with up to 420 ps of slew at the clock pin:

.. code-block:: text

   slowleaf clkbuf_4_4__f_clkbranch_east_3_net at (106.3,511.9) sinks 9 worst slew 361.9 at g_output[29].u_egress_merge.egress_valid$_SDFF_PN0_/CLK
   slowleaf clkbuf_4_5__f_clkbranch_east_3_net at (84.7,511.9) sinks 10 worst slew 419.8 at spare_group189_flop_1/CLK

Every chain of route-9's trunk also left the root on its own, so a
partition and the registers beside it shared no clock buffer, and the timer
could remove none of the 5% derate on their 800 to 900 ps of insertion.

The tree of commit 6df2db0 runs one spine up the west strip, with a node
buffer at each node that drives the tap and a feeder in each strip. The strips
are cut into bands 45 um tall, and each band's registers and clock gates get a
branch buffer of their own at their centre. The padding step balances each
branch by the arrival at its registers' data and scan inputs at SS, and puts
the pads that a node's tap and branches share in front of the node buffer. Two
faults of the first version were found in trials and fixed before the commit:
the registers' clock pin arrivals read in the tree step's session, which holds
both corners, gave the fast corner's figures, so that the branches were padded
about 400 ps too far (setup -453.5 ps after the tree, and the hold repair was
stopped at -272.7 ps after 16,302 buffers), and the first rounding of pad
counts left branches up to 20 ps early.

From route-9's placement, the tree then built 64 band branches, and after
the second padding round every branch lay within 822 to 843 ps and every
partition within 827 to 839 ps (early arrival with insertion). Read at SS
with the late derate, the registers of each band spread by 2 to 14 ps.

Reset copies
============

With the new tree, the worst setup paths after the tree started at the one
register of the egress reset stage, which fed all 32 merges up and down the
column through the crossing buffers (-92.9 ps at SS), and at the ingress
reset stage (-69.2 ps at ``g_input[3]``). Each ingress lane and each egress
merge now registers the core reset itself (commit 6df2db0), 64 registers in
place of two. Synthesis keeps every copy (32 ``lane_reset_n`` and 32
``merge_reset_n`` registers, 7,410 flops against 7,348).

Top at global route
===================

The top was built from synthesis with commit 6df2db0 and route-9's routed
partition views, at 4 threads, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-9 (flow of 1e01ccc)
     - Commit 6df2db0
   * - after the tree, setup at SS
     - -149.9 ps
     - -135.1 ps (TNS -823 ps), at the schedule reset
   * - after the tree, hold after repair
     - +1.5 ps, 5,369 buffers
     - -40.1 ps at SS, -30.9 ps at FF, 5,195 buffers
   * - global route
     - no overflow, 27.0%
     - no overflow, 26.7%
   * - setup after repair at global route
     - -99.7 ps, TNS -10.6 ns, 327 endpoints
     - -14.3 ps, TNS -154.5 ps, 46 endpoints
   * - worst setup endpoint
     - ``u_arbiter/request_valid[27]``
     - ``u_arbiter/request_valid[27]``
   * - hold at FF after repair at global route
     - stopped at -70.2 ps after 480 iterations
     - -13.6 ps at one endpoint, 1,824 buffers
   * - time of the global route stage
     - not finished
     - 1 h 46 min at 4 threads, most of it in the hold repair

The hold repair at global route started at -84.9 ps (TNS -14.6 ns, 1,684
endpoints) and held at -59.3 ps on one scan input for most of its 1,900
iterations, while the total fell. The last miss is the ingress input
``ingress_data[1186]`` at ``g_input[18]``'s pin register (-13.6 ps at FF).
The request inputs remain the worst setup paths. Their budget leaves 320 ps
for the top and the arbiter together, and the 5% derate takes about 80 ps of
it, because the input delay counts from the late arrival at its reference
register and the capture from the early arrival at the arbiter's pin, with
no common part credited, out of about 900 ps of insertion on each side.

.. code-block:: text

    951.8 ^ g_input[26].u_ingress_lane.line_valid[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   1601.8 v input external delay
   1664.3 ^ u_arbiter/core_clk (xbar_arbiter)
      0.0   clock reconvergence pessimism

The bands are balanced at SS only. Read at FF, their mean arrivals spread
from 586 to 642 ps, because the northern bands carry more spine wire and
fewer pad buffers, and wire delay falls less than cell delay at the fast
corner. Paths between a partition and the bands beside it share their node
and see little of this, but the schedule and ingress lines that run between
rows do.

A trial from the main build's placement spread the first round's pads 60 um
apart along their strip or channel, so that a padded branch would speed up
at FF as the spine does, and trimmed with stacked pads after it. A spread pad
gave up to 70 ps at SS against the 40 ps assumed, one branch of the northmost
node overshot to 974.6 ps, and the later rounds raised every other branch to
it. The bands then spread over 65.7 ps at SS and 90.3 ps at FF (26.0 and
55.7 ps without the change), with about 140 ps more insertion and 6,563 hold
buffers after the tree against 5,195. It was not committed.

Top in the main build
=====================

The main build then took the top from synthesis through global route with
commit 6df2db0 and the views of route-10's first quadrant (flow of 52c0d82)
and arbiter, at 4 threads. It came out as
the trial did: after the tree -135.1 ps of setup and -30.9 ps of hold at FF
after 5,195 hold buffers, then no overflow at global route (26.7% usage),
829 buffers from the design repair, and after the repairs -14.3 ps of setup
at SS (TNS -154.5 ps, worst at ``u_arbiter/request_valid[27]``) and -5.4 ps
of hold at FF (TNS -7.9 ps, at the ingress input ``ingress_data[1884]``),
with 818 hold buffers. The global route stage took 1 h 27 min.

.. code-block:: text

   slow  worst setup slack    -14.3 ps
   slow  total negative      -154.5 ps
   slow  worst hold slack       8.2 ps
   fast  worst setup slack    118.1 ps
   fast  worst hold slack      -5.4 ps
   fast  total hold            -7.9 ps

This is the first top whose global route is nearly met on both corners. Its
detailed routing was not started in this run.

Not done
========

The top was not routed in detail, so its fill, final report, stream and
sign-off, the flat timing of the slice and the split of the static drop did
not run. A detailed route of the trial top at 6 threads was stopped in its
first pass, at 70% with 10,419 violations and 35.2 GB after 38 minutes, to
free memory for the main build and the CI trial, so its run time is not
known. The bands are not balanced at FF, and the quadrant's skew is open.
