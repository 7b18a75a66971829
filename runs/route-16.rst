========
route-16
========

Route-16 rebuilt the top from its floorplan on commit 045c5c2, with the
partitions of route-14 (their views written again without input drivers),
and ran it through detailed routing, the final stage, the stream and its
whole sign-off. It is the first routed top with the clock trunk 20 um off
the column (commit 49980ea, measured in chain-1 at global route only).

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Commit
     - Change
     - Cause (route-15 or chain-1)
   * - c5a620b
     - The arbiter's tap takes a fourth delay stage.
     - The request inputs into ``u_arbiter`` missed setup by 12.3 ps at
       global route in chain-1 (+2.1 ps in route-15's sign-off), with 16.2
       ps of hold at FF. The arbiter's request registers sit about 30 ps
       ahead of its own tree's mean.
   * - c5a620b
     - The port-buffer move runs again after the scan stitch.
     - The stitch makes the scan outputs' buffers after the first move, so
       ``scan_out_56_buffer`` stayed 441 um from its port beside the chain's
       last flop (1,002 ps of slew at the port).
   * - c5a620b
     - The top's repairs aim 45% under the slew limit (was 20%).
     - About 300 nets read 400 to 470 ps after routing that the repair at
       global route had brought under 256 ps.
   * - c5a620b
     - Partition views are written without any input driver.
     - A driver in the view's input arcs makes the top's hold on them look
       better by the driver's delay.
   * - c49843a
     - Each of the top's six ring-clock sinks has a chain and a tap of its
       own, behind four delay stages.
     - One chain to the sinks' centre, buffered across the die by the tree
       builder (``clone_1_clkringstage_9``, 173 ps), clocked the scan heads
       about 210 ps after the partitions' ring registers and gave them 92.4
       ps of clock slew at TT. The same offset explains flat timing's
       -161.8 ps at ``scan_in[39]``: the flat check counts that port's budget
       from the mean of every ring register, the partitions' included
       (about 465 ps at SS), while the top's sign-off counts it from the
       mean of the top's own ring registers (about 676 ps).
   * - c1d3c98
     - The final stage times its hold swaps on the routed parasitics before
       it applies them, and gives any hold buffer that breaks the slew or
       capacitance limit its RVT twin instead
       (``flow/xbar_slice/vt_eco_guard.tcl``).
     - ``input140`` as HB2xp67 drove 32.15 fF (limit 23.04) and 608 ps of
       slew. All five capacitance misses and six slew misses were such
       swaps.
   * - 045c5c2
     - The arbiter node's hubs sit behind two delay buffers.
     - The node's hubs lose half their leaves below the core. Its bands came
       30 to 40 ps early at the tree step, and its registers (74 south spare
       flops first) up to 90 ps ahead of the mean in sign-off, against the
       50 ps port-register limit.

Clock tree
==========

.. code-block:: text

   Clock tree: slow, u_arbiter node, partition at 695.0 ps with its insertion, 8 branches at 691.2 to 708.5 ps
   Clock tree: slow, u_quadrant_in0_out1 node, partition at 669.3 ps with its insertion, 40 branches at 656.0 to 700.4 ps
   Clock tree: slow, u_quadrant_in1_out1 node, partition at 688.6 ps with its insertion, 46 branches at 642.6 to 718.0 ps
   Clock tree: slow, u_quadrant_in1_out0 node, partition at 683.8 ps with its insertion, 42 branches at 670.5 to 720.2 ps
   Clock tree: slow, u_quadrant_in0_out0 node, partition at 678.6 ps with its insertion, 36 branches at 635.6 to 703.3 ps
   Clock tree: slow, north node, no partition, 9 branches at 661.7 to 681.3 ps
   Clock tree: fast, u_arbiter node, partition at 439.8 ps with its insertion, 8 branches at 432.1 to 443.7 ps

Before the arbiter node's delay buffers (the same tree otherwise) its
branches read 640.2 to 657.6 ps at SS and 403.8 to 415.5 ps at FF.

Global route
============

No overflow (26.7% of the resources used, 2.43 m of wire). The repair at a
45% slew margin found 1,874 slew violations and inserted 2,737 buffers in
1,509 nets in 2,671 s (route-14: 618, 895 buffers in 583 nets, 650 s at
20%). Hold repair found 598 endpoints (chain-1: 735, route-14: 1,240) and
inserted 909 hold buffers in 1,124 s.

.. code-block:: text

   Corners global_route: slow  worst setup slack      5.3 ps
   Corners global_route: slow  total negative         0.0 ps
   Corners global_route: slow  worst hold slack      12.3 ps
   Corners global_route: fast  worst hold slack      10.0 ps

The worst setup path is again ``request_valid[15]`` into ``u_arbiter``,
now +5.3 ps against chain-1's -12.3 ps. The stage took 1 h 17 min, of
which the slew repair at the wider margin took 45 minutes.

Detailed routing
================

Detailed routing ran at 10 threads and converged to 0 violations in 1 h 36
min, with a peak of 40.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19546.   (initial route)
   [INFO DRT-0199]   Number of violations = 1726.    (pass 1)
   ...
   [INFO DRT-0199]   Number of violations = 8.       (several passes)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2334020 um.   Total number of vias = 559295.
   5_2_route   5742 s   39650 MB

For several passes the last 8 violations were four M6 shorts, each between
a top net into a quadrant's west pins and the quadrant (its M6 obstruction
and the end of a VDD or VSS strap), at x = 71.09 to 71.15 um, the class of
route-11's one short. The router cleared them in the end. Their cause, a
via of the top's pin access poking 59 nm into the partition's edge, was not
fixed, so a later build can meet them again.

Final stage, stopped
====================

The Vt swap session on the routed top read, before and after its swaps:

.. code-block:: text

   Corners vt_eco_before: slow  worst setup slack     -9.6 ps   (TNS -119.8)
   Corners vt_eco_before: slow  worst hold slack     -53.1 ps   (total -2358.9)
   Corners vt_eco_before: fast  worst hold slack     -50.2 ps   (total -2429.7)
   VT ECO: 53 cells swapped to SLVT, 1 restored for hold, SLVT share 0.09 %
   VT ECO: 1092 cells swapped for hold, 343 of them registers to RVT, 1 undone for setup
   Corners vt_eco: slow  worst setup slack    -10.6 ps   (TNS -141.4)
   Corners vt_eco: slow  worst hold slack     -53.1 ps   (total -1693.7)
   Corners vt_eco: fast  worst hold slack     -50.2 ps   (total -1654.4)

Against route-15 (+14.6 ps of setup, -29.8 and -29.0 ps of hold after
routing) the routed top is worse on both, although global route had met
both with margin (+5.3 ps, +12.3 and +10.0 ps). Which paths these are was
not read in this run.

The next step, the new hold-swap guard, did not run: its make variable had
been written inside the level rules' define, so its ORFS call expanded
empty there and the recipe ran ``run`` alone (``make: *** [...] Error
127``). Commit 940a4e5 defines it after the rules. The final stage then ran
again on that commit and wrote the GDS. The guard gave 25 hold-swapped port
buffers their RVT twin (for example ``input115``: 387.4 ps and 20.27 fF
with the hold buffer), and the final report reads:

.. code-block:: text

   slow  worst setup slack    -10.6 ps    (TNS -141.4)
   slow  worst hold slack     -53.1 ps    (total -1693.7)
   fast  worst hold slack     -50.2 ps    (total -1696.1)

Route-16 has no sign-off run, flat timing or hand-off views.

B0 quadrant
===========

``make xbar_quadrant-b0-views``, meant to write the B0 views again without
input drivers, found the B0 quadrant's database older than its ECO stamp
(the reroute script had changed in commit 7f1595a after that database was
routed) and started the metal ECO again, deleting the B0 results first. The
whole-database reroute of commit 7f1595a then took 37 minutes and 17 GB for
its first pass (1,107 violations) and was stopped in its second, so that
the top's detailed routing had the memory. The B0 quadrant must be rebuilt
by ``make xbar_quadrant-b0``. Its SIGNOFF PASS of route-15 stands for the
database that was deleted.

Bench and reviews
=================

The B0 late-flag run now makes every lane of every quadrant late in turn
(commit 92c5d4e). A lane's late event stuck at 0 in the flag logic, which
the old run missed, fails it, and the bad case
``tests/cases/bench_bad_b0_late_lane`` fails as it must. Route-15's
survivor 106 (``fifo_late`` stuck at 0 in lane 1) still survives 19 of 19
B0 runs: a copy of the mutant that printed each store showed late cells
stored in lane 1 of all four quadrants, but such a word is only read after
a newer cell has overwritten it, so the mutant changes nothing at the
slice's ports. It belongs with the survivors that no port can show. The
sign-off command's bench list (12 runs, its maximum) does not include the
late-flag runs, so its mutant draw does not use the new check.

A second review of the changed clock plan gave eight findings, entered as
rows 25 to 32 of the design review, with the specification's clocking
section corrected where they showed a fault (commit d3a548e).

Not done
========

Sign-off, flat timing and the hand-off targets did not run on this build. The B0 top's database step (commit c5642c9) was
tried only on route-15's layout (``--only frozen``: 4 of 4 items passed).
