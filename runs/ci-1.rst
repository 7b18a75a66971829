========================
ci-1 to ci-4: CI trials
========================

``.ci/run`` was run on clean checkouts with an empty ``HOME`` and an empty
``build`` folder.

ci-1, on commit bb76df8, started the sign-off checks, the quadrant's flow and
the top's synthesis as three jobs of one make, but the flow part called make
again. Both makes then synthesized the quadrant at once, and one of them
stopped:

.. code-block:: text

   make[2]: *** [/opt/orfs/flow/Makefile:406: do-1_synth] Error 1
   make[1]: *** [Makefile:137: .../build/xbar_quadrant/results/1_synth.odb] Error 2

The ``ci`` target now names every flow target in a single make, which builds
each stage once. ci-2, on commit 79062a9, passed in 18 min 56 s of wall time
(87 min of CPU): lock, design, bench (12 runs) and mutants on the slice,
lock and design on the partitions, the quadrant and arbiter placed, the
floorplan check and the flow checks seen failing on their planted faults, and
the early sign-off of every level.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 733 s
   figures: bench_throughput_gbps=2048 bench_egress_latency_cycles=5 bench_grant_latency_cycles=17
   Every flow check failed on its fault

ci-3, on commit 29565a8, added the four-state check with its failing case
and the coverage check (100% of lines and branches), and passed in 20 min 22 s.
ci-4, on commit 34f6afc, which adds the stages after placement to the
Makefile without changing what CI builds, passed in 19 min 58 s.

ci-5, on commit 07f7ec0 with the lane-fault RTL and its bench, failed in its
early sign-off of the quadrant after 31 min 37 s:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
       fail input_delay/func: lane_in_data[0], ... [0.03, 0.5] ns as written at SS (min at most 0, max at least 0.5)

The constraints had raised the minimum delay of the quadrant's lane and
schedule inputs to 30 ps, while the sign-off configuration still bounded it
at 0. The configuration now gives these ports 30 ps in both modes (commit
after 07f7ec0), and the three early runs passed on the same build. ci-6, on
commit a8ae1df, passed in 26 min 29 s on a machine that was also routing.
ci-7, on commit afe0155 with the bench that catches mutants 9, 92 and 94,
passed in 27 min 41 s, with mutants at 1,193 s of it.

ci-8, on commit 6622de6 (frozen outlines, the SLVT and IR split checks, the
views in their own folder, the Vt swap), passed in 20 min 4 s on a clean
clone with an empty HOME, and showed the floorplan check failing on the
faulty quadrant with the new SLVT fault (32.5% of cells). ci-9, on commit
ab574aa (the wider west strip and the regenerated bump sources), passed in
19 min 1 s. ci-10, on commit 6d31dc2 (records and README only since ci-9),
passed in 17 min 28 s.

ci-11, on commit 8f29334 (the quadrant's sign-off records, the slice's lane
drivers and its global route to M8), passed in 16 min 24 s on a clean clone
with an empty HOME.

ci-12, on commit 5fcb0af (the slice's clock branches, channel buffers and
ring clock, and the hold repair since taken out), passed in 19 min 0 s.
ci-13, on commit 0d8ab9f (the final stage as before the hold repair, the
records of route-6), passed in 20 min 21 s, on a machine that was running
two sign-off runs at the same time.
ci-14, on commit be466ce (the slice's column edges found in one place), passed
in 18 min 43 s.

ci-15, on commit 2c58cd0 (the routed hold swaps with their RVT twins, the
slice's schedule stages held in the channels, its slew limit, port buffers
and nets across the partitions), passed in 15 min 25 s on a clean clone with
an empty HOME, while the top was being placed.
ci-16, on commit 15c099c (the slice's channel repeaters and spread schedule
registers), passed in 16 min 18 s.
ci-17, on commit 23069ff (the ring clock chains and the route-7 records),
passed in 17 min 21 s.

ci-18, on commit e546f54 (the top's ring stage on a chain of its own and
every held net released before the repairs), passed in 18 min 54 s on a
clean clone with an empty HOME, while the top was being routed globally.

ci-19, on commit 94783f5 (partitions reading only their own RTL, the top's
scan heads, its placement on the placed views, whole-die abstracts, and the
quadrant's SRAM clock buffers under straps with a strap pair in its
strapless channel), passed in 17 min 52 s on a clean clone with an empty
HOME, while the top was being routed globally.
ci-20, on commit 91eae3e (the master swap shared between the scan
replacement and the scan heads), passed in 17 min 16 s on a clean clone with
an empty HOME. The commits after it change records and the README only.

ci-21, on commit d28b62e (the top's clock spine with band branches, a reset
register for each ingress lane and egress merge, and the SRAM's timing checks
at their library values in the flow), passed in 14 min 26 s on a clean clone
with an empty HOME, while the top was being routed globally.
ci-22, on commit 61930b5 (route-10's records, the quadrant's sign-off and its
picture), passed in 11 min 57 s on a clean clone with an empty HOME. The
commits after it change records and the top's tree step, which CI does not
run.

ci-23, on commit ff067b9 (the flat timing check reading each level's
parasitics once for every corner, and route-11's records), passed in 14 min
43 s on a clean clone with an empty HOME, while the top's sign-off ran its
DRC. The commits after it change records, the README and the specification
only.
ci-24, on commit 53bd5b3 (route-11's sign-off records), passed in 14 min 45 s
on a clean clone with an empty HOME.
ci-25, on commit 6a3191b (the clocking derivation and the flat insertion
limit), passed in 14 min 42 s. ci-26, on commit e2ab7b7 (the bench's B0 runs
and fault cases, with bench, coverage and mutants passing), passed in 13 min
7 s. ci-27, on commit 084c5c2 (route-12 and route-13 records, the top's scan
output buffers moved to their ports), passed in 16 min 21 s on a clean clone
with an empty HOME, while nothing else ran. A first try of it stopped after 9
s because it was started with an empty environment, without the flow's
variables, which CI sets.

The CI run of the landing after ci-27 failed after 736 s on its lock check,
because the locked limits had gained the partition outline goals and the
project's copies had not. Commit f17dbca copied them. ci-28, on commit
6ddc4f0 (the B0 flow, the per-level sign-off targets and route-14's first
records), passed in 14 min 53 s, and ci-29, on commit 7f1595a (the B0
reroute's retry), passed in 15 min 24 s, both on a clean clone with an empty
HOME while B0 runs went on beside them. The commits after it add records
only.
ci-30, on commit 85dee83 (make ir-split a reader of the reports again, and one
rule for the top's B0 design file), passed in 12 min 53 s on a clean clone
with an empty HOME.
ci-31, on commit 49980ea (the moved clock trunk, after the hold ECO stage of
commits bfc86da and 750991b), passed in 17 min 11 s, and ci-32, on commit
b8a64d7 (the top's B0 stream folders), passed in 14 min 59 s, each on a
clean clone with an empty HOME while the top's sign-offs ran beside them. A
first ci-31 was stopped by hand before it ended, to keep memory for the
top's sign-off.
ci-33, on commit d145ac1 (the pending rows and records of route-15 and
chain-1 on top of ci-32's code), passed in 11 min 22 s on a clean clone with
an empty HOME.
ci-34, on commit 1604ff8 (the final stage's starting database chosen in one
place), passed in 12 min 14 s on a clean clone with an empty HOME.
ci-35, on commit f3c3d9e (route-16's flow, bench and B0 top changes),
passed in 11 min 56 s on a clean clone with an empty HOME while the top's
final stage ran beside it.
ci-36, on commit 940a4e5 (the hold-swap guard's make variable outside the
level rules), passed in 9 min 55 s on a clean clone with an empty HOME.
ci-37, on commit 1a60825 (every bench run of both revisions in sign-off and
CI), passed in 14 min 53 s on a clean clone with an empty HOME, with nothing
else running. The whole B0 list (19 runs, ``make b0-bench``) passed beside
the top's function checks, whose mutant check, now with the five runs of
the extra bench, took 728 s.
ci-38, on commit bc0a41d (the B0 design files' run swap by array
subtraction, with sign-off's own design check holding the twelve-run
limit), passed in 15 min 39 s on a clean clone with an empty HOME.
ci-39, on commit 8d643d8 (documents only: egress_data in a core reset and
the link controller's clock offset), passed in 14 min 59 s on a clean clone
with an empty HOME.
