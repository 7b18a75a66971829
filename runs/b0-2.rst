====
b0-2
====

This run took both partitions' B0 metal change from their routed A0
databases of route-14 (commit f17dbca, with the B0 files of the following
commit) to GDS, views and sign-off. The A0 databases were built in the same
build folder, and both partitions gave SIGNOFF PASS on them first.

Arbiter
=======

``make NUM_CORES=2 xbar_arbiter-b0`` rewired one OR2 spare, 7.8 um from the
two phase flags, as the new pointer enable, and rerouted the four nets that
the change touched in one pass with every other net held:

.. code-block:: text

   B0: 2 loads of accept_phase take the new pointer_advance
   B0: spare_group36_or2_0 (OR2x2_ASAP7_75t_L) at 7.8 um from the flags
   Reroute: pass 1 of 1, 4 nets
   [INFO DRT-0199]   Number of violations = 0.

The change and the reroute took 8 minutes, most of it in pin access. The
final report reads the same slack as A0, +30.7 ps of setup at SS and +7.2 ps
of hold at FF. The B0 sign-off passed every check but the record (the row was
missing from the sign-off record, so the run was repeated with ``--record``),
with equivalence of the layout to the resynthesized patched RTL, and the
frozen check of placement, base layers, pins and outline.

The B0 netlist has 1,007 fewer cells than A0's (32,571 and 33,578, b0-1).
Both were made with the same ABC command and delay target, and both hold the
same 6,054 flops, 9 clock gates and one tie cell. The difference is spread
over the combinational cells (418 fewer BUFx2, 251 fewer NAND2, 217 fewer
OA211, 192 more OAI22), so it is the delay-driven mapping of a changed enable
cone, not a lost function. The netlist serves only as the equivalence
reference, and sign-off proved the B0 layout equal to it.

Quadrant
========

``make NUM_CORES=3 xbar_quadrant-b0`` took 25 spare gates and one spare flop
(12.6 um from the synchronizer) for the late-cell flag, and moved the input of
every lane's valid register from ``lane_scheduled`` to ``lane_read``. Its
first run rerouted the 89 touched nets in passes of 15 and failed in the
fifth:

.. code-block:: text

   violation type: Short
     srcs: net:late_middle_5 net:late_middle_6
     bbox = (25.4790, 99.5040) - (25.4840, 99.5220) on Layer M2
   [ERROR FLW-0822] Reroute: pass 5 left 1 violations.

Both nets have pins on the same spare (``late_middle_5`` enters it, and
``late_middle_6`` leaves it). The earlier pass had routed one of them, and the
router cannot move a net that is held, so no iteration removed the short. The
passes had been sized for a machine with 6 GB, and one pass of all 89 nets
peaked at 6.4 GB here, so the second run routed every touched net in one
pass. That pass went from 203 violations after the initial route to 0 in
three iterations (5 min 42 s at 3 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup at SS, final report
     - +42.2 ps
     - +42.9 ps
   * - hold at SS / FF, final report
     - +9.4 / +6.8 ps
     - +9.1 / +6.8 ps
   * - spares taken
     - 0 of 960
     - 26 of 960

The B0 sign-off of the quadrant passed every check but two: equivalence,
crossings (with the spare flop as the late flag's source), frozen, LVS and
timing passed, and routing and DRC failed on corner spacing between the
rerouted nets and the held ones:

.. code-block:: text

   FAIL  routing      5 of 9 items passed
         fail rules/Corner_Spacing/M2: 6 ... _06191_ and late_south_11 at 27.806 53.559 um ...
         fail rules/Corner_Spacing/M3: 9 ...
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (25.66, 144.31)

The router sees a held net as special wiring, and checks no corner spacing
against it, so its own count of 0 hid these. The reroute script now keeps
every net as a regular net, and the router repairs the whole database after
the change routes the touched nets. That version was first started on both
partitions and stopped after a few minutes, because the top's detailed
routing beside it needed the memory. Run again on its own (commit 7f1595a),
the arbiter's router stopped once on a scan input of an untouched net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_request_matrix.matrix\[730\]$_SDFFE_PN0P_/SI does not have access point

The make rule took the pin from the log, and the second attempt, with that
net's wires destroyed too, went from 122 violations to 0 in three iterations.
The arbiter's B0 then gave SIGNOFF PASS again (28 checks, +30.7 ps of setup
at SS, +7.2 ps of hold at FF). The quadrant's B0 routed to 0 violations on
this version and reached its views (+41.7 ps of setup at SS, +6.5 ps of
hold at FF in its final report), but its sign-off was not run in this
session, so its routing and DRC rows stay open.

Both levels
===========

``make b0-base-layers`` found every layer below M1 equal between A0 and B0
(14 layers on the quadrant, 15 on the arbiter with its SLVT layer), and
``make compare-base-layers-bad`` found the moved cell of its test case.
``make spare-use`` wrote doc/spare_use.rst from the four databases, and
``make spare-use-bad`` stopped on a spare flop moved by one site. The top's
B0 was not built, because the A0 top is not routed yet.
