========
route-11
========

Every level was built again in ``build/`` with commit 490dc4a. The quadrant
of route-10 (flow of d28b62e) was current and stood. The arbiter was rebuilt
from its floorplan, because its stages read the timing settings that commit
d28b62e changed, at 8 threads. The top was then built from synthesis to GDS
against both partitions' views, with detailed routing at 12 threads.

Arbiter
=======

The settings of commit d28b62e concern the SRAM's timing checks, and the
arbiter holds no SRAM, so the rebuild gave the same database: the detailed
route wrote the same ``5_2_route.odb`` (sha1 ce428edb...) as route-10, in 27
minutes at 8 threads. The figures are route-10's: +30.7 ps of setup at SS
and +7.2 ps of hold at FF, 657 cells swapped to SLVT (1.75%), and its whole
sign-off run gives SIGNOFF PASS (26 checks, 13.5 minutes at 6 jobs) with the
same figures in ``runs/signoff.csv``. Its own final check and timing check
pass (74.9 ps of skew, 196.7 to 271.6 ps of insertion at SS).

Scan shift
==========

``make scan-shift`` passes on the placed levels of this run, the top's 62
reset registers of commit 6df2db0 included: the top's 9 chains hold 7,866
flops (the longest 973), the quadrant's 10 hold 8,443 and the arbiter's 8
hold 6,150. Every chain shifts its pattern through with the expected
inversion. The same check fails on the faulty chain list kept with the test
cases, as it must.

Top
===

The top was built from synthesis with the routed views of this quadrant and
arbiter. Placement read -45.7 ps of setup (route-10: -44.0 ps, with the first
quadrant's views). The tree and its two padding rounds came out as in
route-10, with every partition's tap and every band branch within 845 to 864
ps of early arrival at SS:

.. code-block:: text

   Clock tree: round 2, u_arbiter at 851.8 ps with its insertion, target 863.6, ...
   Clock tree: round 2, u_quadrant_in0_out0 at 860.3 ps with its insertion, target 863.6, ...

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-10 (global route only)
     - Route-11
   * - after the tree, setup at SS
     - -135.1 ps
     - -138.1 ps (TNS -826.7 ps)
   * - after the tree, hold after repair
     - -30.9 ps at FF, 5,195 buffers
     - -32.3 ps at FF, 5,554 buffers
   * - global route
     - no overflow, 26.7%
     - no overflow, 26.7%
   * - after repair at global route, setup at SS
     - -14.3 ps, TNS -154.5 ps
     - -17.8 ps, TNS -256.4 ps
   * - after repair at global route, hold at FF
     - -5.4 ps, 818 buffers
     - -17.6 ps at one endpoint, 832 buffers
   * - global route stage
     - 1 h 27 min at 4 threads
     - 1 h 42 min at 8 threads, 84 minutes of it in the repairs
   * - detailed routing
     - not run
     - 76 minutes at 12 threads, peak 39.1 GB, 1 violation left
   * - final report, after the Vt and hold swaps, setup at SS
     - not run
     - -21.5 ps, TNS -347.5 ps, at ``u_arbiter/request_valid[27]``
   * - final report, hold at SS / FF
     - not run
     - -16.3 ps / -43.3 ps (TNS -191.8 ps)

The hold repair at global route started from 2,057 endpoints, most of them
ingress pin registers. At FF the input delay counts from the early arrival at
its reference register (581.7 ps) and the capture from the late arrival at
the pin register (734.2 ps), so every ingress input needs about 150 ps of
delay cells. The last one left is ``ingress_sop[5]``:

.. code-block:: text

                      581.7  581.7   clock network delay (propagated)
                        0.0  581.7 ^ input external delay
                             731.8   data arrival time
                      734.2  734.2   clock network delay (propagated)
                             -17.6   slack (VIOLATED)

Detailed routing left 19,340 violations after its initial route, 1,736
after the first pass, 1,102 after the second and 38 after the third, and
then spent 60 more passes on the last few. The one left is a short on M6 at
the west edge of ``u_quadrant_in0_out1``, between the repeater net
``net29943`` and the quadrant's routing obstruction, 0.06 um inside the
outline:

.. code-block:: text

   violation type: Short
     srcs: inst:u_quadrant_in0_out1 net:net29943
     bbox = (71.0880, 280.0640) - (71.1470, 280.0960) on Layer M6

The final stage swapped 1,959 cells to SLVT (3.23% of cells) and 3,917 cells
for hold, 796 of them registers to their RVT twins. The worst hold path left
at FF runs between two spare flops on a scan chain (-43.3 ps), then an
egress register to another output's egress register (-11.7 ps) and an
ingress input (-11.1 ps). The flow's own drop analysis at the top reads 0.91%
on VDD and 0.92% on VSS with the grid fed over all its top straps.

The routed top is in ``doc/images/xbar_slice_route.png``, drawn by ``make
xbar_slice-picture`` from this run's database.

Flat timing
===========

``make flat-timing`` ran for the first time on a routed top. It reported
231,095 loaded drivers without parasitics: every ``read_spef -corner`` of
this OpenSTA (3.1.0) replaces what that corner held, so only the last file
read, the arbiter's, stayed annotated. Read once for every corner, each file
adds to the others. A trial on the linked slice showed it:

.. code-block:: text

   read_spef -corner slow top, then -path u_arbiter:  225,695 then 252,332 unannotated drivers
   read_spef top, then -path u_arbiter:                225,695 then 189,907 unannotated drivers

The script now reads each file once. Every loaded net of the slice is then
annotated, and the check still fails on the faulty arbiter constraints kept
with the test cases. With one reading for both corners the quadrant alone
reads +4.3 ps of hold at FF against +6.8 ps with a reading per corner, which
sign-off gives, so the check is now about 2.5 ps more pessimistic than
sign-off at FF.

.. code-block:: text

   Flat timing: 13067 drivers without parasitics, 0 of them loaded, 0 partly annotated
   Flat timing: slow worst setup    -16.7 ps, worst hold   -559.7 ps
   Flat timing: fast worst setup    114.8 ps, worst hold   -353.9 ps
   Flat timing: slow core_clk insertion  808.6 to 1101.4 ps, skew  292.8 ps
   Flat timing: slow ring_clk insertion  364.4 to  809.0 ps, skew  444.6 ps

The setup figure is real: the request inputs (-16.7 ps) and the ingress
lines into ``u_quadrant_in0_out1`` (-15.5 ps). The hold figures are not. The
worst hold paths are the ring-to-core transfers inside the arbiter
(``u_transfer.toggle`` to its synchronizer, ``core_value`` to
``pending_offset``), whose exceptions stand in the arbiter's constraints,
which the flat check does not read. Alone, with its constraints, the arbiter
passes them. The flat check must apply each partition's exceptions to its
instances before its hold figures count. The skew figures mix the top's
registers with the partitions', since the check takes the spread of every
register's arrival, and the insertion reaches 1,101 ps at SS, against 400 ps.

Own checks on the routed top
============================

``make xbar_slice-final-check`` passes every item but one: the SLVT share is
3.22% (1,952 of 60,653 cells), spares 7.52% in 228 groups with the farthest
point 18.3 um from one, the chains and routing layers as set. It fails
``pin_faces``: ``ingress_valid[0]`` and ``egress_valid[0]`` lie above the
northmost quadrant, in the north strip, not beside it. ``make
xbar_slice-timing`` times the top alone, with the partitions as empty
boxes, so its figures do not count.

Top sign-off
============

The whole sign-off run of the top (``signoff run signoff/xbar_slice.toml
--record -j 8``) passes lock, size, design, bench, coverage, mutants and,
with only their stale pending rows failing, antenna, structure, placement,
crossings, grid, equiv, rtl, gatesim, lvs, parasitics, corners, power,
exceptions, constrained and sdc. Those rows are removed. It fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
   * - slack
     - setup -18.9 ps at SS, ``request_valid[27]`` (29 endpoints); hold -43.3
       ps at FF between two spare flops on a scan chain (39 endpoints)
   * - electrical
     - 277 pins over the 320 ps slew at SS, worst ``scan_out[50]`` at 795
       ps; 406 request and grant ports wired to the arbiter's pins with no
       buffer
   * - clocks
     - port registers up to 85.1 ps from their mean arrival at SS against
       50 ps (94.9 ps at FF); 676.6 ps of clock slew at ``scan_head[39]``
   * - ir
     - 4.40% on VDD, 5.25% on VSS, against the top's 2.5%
   * - macros
     - the partitions' placed abstracts in the top's database against their
       routed LEFs: implant obstructions differ

.. code-block:: text

   fail drop/VDD: 4.4039 % (at most 2.5), 30.8 mV at u_quadrant_in0_out1 (130.758, 231.033)
   fail drop/VSS: 5.2534 % (at most 2.5), 36.8 mV at u_quadrant_in0_out0 (130.758, 798.009)
   fail port_skew/func/SS/core_clk: 0.085104 ns (at most 0.05), g_output[11].u_egress_merge.egress_valid$_SDFF_PN0_/CLK at 1.039, mean 0.9539; 1470 of 4301 port registers over

The drop analysis lists one terminal per partition instance, on M1 at the
partition's centre, so each partition's whole power (130.0 mW for a
quadrant, from its own sign-off) enters the top's grid at one point, where
the real currents enter over the partition's M6 straps. How much of the 4.4%
this model adds was not measured.

The run took 76 min 39 s at 8 jobs, most of it in the DRC, which ran the
deck on 414 of the die's 2,070 windows and found no class of marker beyond
the stock blocks' (211,798 markers in 17 such rules). The routing check finds
the router's one short, and levels, goals and the record pass, so the top
has six open checks: slack, electrical, clocks, ir, macros and routing. Its
figures are in ``runs/signoff.csv`` (624.7 mW at TT, 2.33 m of wire, 9,377.1
um2 of cells of its own).

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 3468 s
           fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_quadrant_in0_out1 and net29943 at 71.118 280.080 um
   FAIL  drc          3 of 4 items passed, 4592 s
           note: 211798 markers lie in 17 rules that stock blocks break too, and are not judged

``make ir-split`` then reads the three sign-off reports:

.. code-block:: text

   xbar_slice      5.253 %  ir check open
   xbar_quadrant   0.463 %  ir check pass
   xbar_arbiter    0.325 %  ir check pass
   FAIL xbar_slice 5.253 % + xbar_quadrant 0.463 % = 5.717 %, limit 3.0 %

Not done
========

No ECO ran on the routed top, so its hold misses, its short and the scan
output slews stand as routed. The flat timing check does not apply the
partitions' exceptions, the bands are balanced at SS only, and the insertion
delay is about 2.5 times the specification's. The quadrant's skew is open as
in route-10. ``make signoff`` was not run as one command: its parts ran one
by one in this build, the quadrant's from route-10.
