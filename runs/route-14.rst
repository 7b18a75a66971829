========
route-14
========

The machine was replaced again, with an empty build folder. Route-14 rebuilt
both partitions and then the top from synthesis, on commit f17dbca (the top
with the scan output buffers at their ports of commit a891a2f and the routed
partition views from its first database). The quadrant ran at 9 threads and
the arbiter at 5, side by side, and the top at 10.

Partitions
==========

Both partitions came out as in route-13, figure for figure, and both pass
sign-off with the outline goals that the locked limits now carry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Arbiter
   * - final report, setup at SS / hold at FF
     - +42.2 / +6.8 ps
     - +30.7 / +7.2 ps
   * - detailed routing
     - 0 violations, 77.6 min at 9 threads
     - 0 violations
   * - synthesis to views
     - 1 h 40 min
     - 1 h
   * - sign-off (without ``--record``, at 3 jobs)
     - SIGNOFF PASS, 29 checks, die 21,363 um2
     - SIGNOFF PASS, 28 checks, die 9,841.5 um2
   * - ``make LEVEL-timing``, core_clk skew at SS
     - 94.2 ps against 80 (open, skew-1)
     - not run in this build

Top clock distribution at global route
======================================

The top reached global routing 16 minutes after it started. The clock tree
step reported the same partition and branch arrivals as route-12 (637.0 to
722.3 ps at SS, 402.3 to 464.7 ps at FF), and global routing gave the same
figures: +2.2 ps of setup at SS, -2.2 ps of hold at FF, no overflow. The
stage took 1 h 17 min, 58 minutes of it in ``repair_timing``, which runs on
one thread and repaired 1,240 hold endpoints, nearly all of them ingress pin
registers:

.. code-block:: text

   Took 3453 seconds: repair_timing -setup_margin 30 -hold_margin 10 -repair_tns 100 -verbose
   Corners global_route: slow  worst setup slack      2.2 ps
   Corners global_route: fast  worst hold slack      -2.2 ps

The clock arrival of every register of the top (midway between early and
late, as the port budgets count it) was read on the global-route database.
The mean is 775.3 ps at SS and 494.1 ps at FF. Most groups lie within 25 ps
of it, but the ingress lanes 4 to 7 sit 50 to 59 ps late at both corners
(829 to 834 ps at SS, 546 to 549 ps at FF), and the egress data registers of
outputs 27 and 11 sit 45 and 28 ps early. The port budgets' reference
register is an egress register near the mean, so an ingress pin register of
lanes 4 to 7 needs over 100 ps of hold delay at FF on every bit.

Lanes 4 to 7 hang on node 5, whose chain runs up at x = 66 um beside the
quadrants' west pin edge. Its first two stages take 95 and 110 ps at SS,
against about 47 ps for a 71 um stage, because the global router detours
their nets through the congested pin edge (62 M4 and 31 M5 guides for one
79 um vertical hop, with no non-default rule). Node 4's chain beside it
takes 95 and 55 ps. The distribution is balanced by structure only where the
chain stages get straight wires, so the next change routes the chains on
their own layer (M7 over the column is free) or beside the pin edge, and
measures each stage again at global route.

Detailed routing, stopped
=========================

Detailed routing of the top left 18,630 violations after its initial route
(route-11: 19,340) and had 5,682 at 70% of its first optimization pass, after
54 minutes at 10 threads and 37.3 GB. It was stopped there, because the B0
reroutes of both partitions needed the memory, and the stage's remaining
passes, the final stage, the GDS, the top's sign-off, the flat timing and the
IR split could not have finished in this session after it. None of the
top's routed figures therefore exists for this build, and the M6 short of
route-11 was not looked for.
