=======================================================
route-5: the quadrant with its M6 pins off the straps
=======================================================

This run rebuilds the quadrant in a build folder of its own from the RTL of
commit 80395bb and the flow of commit 6622de6, whose pin plan skips every M6
track within a grid strap and 0.15 um of spacing, at 6 threads. Everything
else is as in route-4.

The floorplan has no M6 signal pin within 0.135 um of a strap (route-4 had
174 M6 lane pins on or under one). Placement, tree and global route read as
in route-4: setup +28.6 ps at SS and hold +5.5 ps at FF at global route, with
6,455 hold buffers after the tree.

Detailed routing at 6 threads left 18,560 violations after the first pass,
3,020 after the second, 2,382 after the third and 114 after the fourth,
against 18,625, 3,332, 2,465 and 426 in route-4. Only 5 of the second pass's
faults were on M6 (route-4: 352 on M6 after its second pass), and the 114
lie in the mux field on M2 to M4, which the router clears in later passes:

.. code-block:: text

   violation type: Metal Spacing        41
   violation type: Lef58EolKeepOut      36
   violation type: Short                20
   M1 3  M2 29  M3 46  M4 26  M5 2  M6 1  V3 5  V4 2

The fifth pass left 34, and the sixth and seventh 2 each, both metal
spacing between a routed net and the grid's via stacks in the mux field:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net8642 net:VSS
     bbox = (87.8250, 97.7230) - (87.8400, 97.7240) on Layer M3
   violation type: Metal Spacing
     srcs: net:VDD net:clknet_0_g_output\[15\].g_group\[1\].u_stage1.data_clock
     bbox = (82.5200, 98.0220) - (82.6240, 98.0640) on Layer M4

The eighth pass cleared them: the quadrant routed clean in 2 h 52 min at 6
threads. The Vt step of the final stage extracted the routed database and
found nothing to swap:

.. code-block:: text

   Corners vt_eco_before: slow  worst setup slack     33.2 ps
   Corners vt_eco_before: slow  worst hold slack       4.7 ps
   Corners vt_eco_before: fast  worst hold slack       6.3 ps
   VT ECO: 0 cells swapped to SLVT, 0 restored for hold, SLVT share 0.00 %

The final stage completed just before the session ended. The stream, the
views for each corner and the first whole sign-off run of this database
followed in the next session, and route-6 records them.
