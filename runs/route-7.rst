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
