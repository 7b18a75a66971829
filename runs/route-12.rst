========
route-12
========

Route-12 built the top again, from synthesis, with the core clock
distribution of commit f000fd8 and the grid of commit 6ea32a5, on commit
3d08b76, against route-11's routed quadrant and arbiter, at 10 threads. It
reached detailed routing. The machine was then shut down and replaced, and
the build folder with its logs and databases went with it, so detailed
routing, the final stage, the GDS and the sign-off run of this top were not
made. The figures below were read off the stage logs while the run went on.

Clock distribution
==================

Route-11 carried the clock up a spine in the west strip and balanced the taps
and bands by padding at SS, which left about 860 ps of insertion at the
partition taps and a spread that grew at the other corners. The new
distribution enters at the middle of the west edge and reaches every node by
a chain of equal 71 um stages, with the same buffer and the same wire on every
branch, and pads only by whole stages (Clocking, in the specification).
After the tree step, the stages read 104 ps from the port to the root's
output, 47 ps a chain stage, 30 ps at a node, 24 ps a tap
delay, 32 ps a tap, 52 ps a pad, 49 ps a hub stage, 30 ps a leaf and 25 ps a
register delay, at SS. The chains that zig-zag (rows 2 and 3) arrive 11 to 21
ps after the straight ones.

The tree step reported every partition's and every branch's mean register
arrival within these bounds:

.. code-block:: text

   slow: partitions and branches within 637.0 to 722.3 ps
   fast: partitions and branches within 402.3 to 464.7 ps

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-11
     - Route-12
   * - tree, register arrival at SS
     - 845 to 864 ps (padded at SS)
     - 637.0 to 722.3 ps (402.3 to 464.7 ps at FF)
   * - tree, hold buffers
     - 5,554
     - 4,795
   * - tree, setup at SS after repair
     - -138.1 ps
     - -136.5 ps, on the reset net from ``schedule_reset_n`` into the schedule pipe
   * - tree, hold after repair
     - -32.3 ps at FF
     - +11.7 ps at SS, -3.1 ps at FF
   * - global route
     - no overflow, 26.7%
     - no overflow, 26.73%
   * - global route, setup at SS after repair
     - -17.8 ps
     - +2.2 ps
   * - global route, hold after repair
     - -17.6 ps at FF
     - +12.3 ps at SS, -2.2 ps at FF (1,240 endpoints repaired)
   * - global route stage
     - 1 h 42 min at 8 threads
     - 1 h 28 min at 10 threads, 15 minutes of it in repair_design
   * - detailed routing
     - 76 minutes, 1 violation left
     - cut off at about 60% of the first pass (14.5 minutes, 35.5 GB)

The new distribution took the top from -17.8 ps to +2.2 ps of setup at global
route and from -17.6 to -2.2 ps of hold at FF, with 759 fewer hold buffers
after the tree. The setup miss of -136.5 ps after the tree is on the reset
line across the schedule pipe, which the global-route repair buffers, as in
route-11.

Not run
=======

Detailed routing, the final stage, the GDS, the top's sign-off, the flat
timing and the IR split were not run on this top, so none of its routed
figures exist. The scan output buffers of the top's own chains were not moved
to their ports in this run (the cause of the 795 ps slew at ``scan_out[50]``
in route-11). That fix is in the global placement script of the following
commit and has not been built yet.
