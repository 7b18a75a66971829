==============================
trial-place-1: first placement
==============================

Every level was synthesized and placed at full size from commit 449db87, with
``make -j2 xbar_slice-place`` at 4 threads a run. Placement is timed at SS
with ideal clocks, 5% derates, 30 ps of setup uncertainty and the func SDC of
each level.

Both partitions met the placement target of -50 ps with room. The top missed
it, and every failing endpoint was a partition scan pin passed through the top:

.. code-block:: text

   Startpoint: u_quadrant_in0_out0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[0] (output port clocked by core_clk)
        1   23.1   16.3   40.5  620.2 v wire11982/Y (BUFx16f_ASAP7_75t_L)
                  112.7   36.9  657.1 v scan_out[0] (out)
                        -400.0  570.0   output external delay
                                -87.1   slack (VIOLATED)

A chain of the row 1 quadrant starts and ends about 880 um from the south
pins, and seven repeaters take 640 ps over that distance. The func SDC gave the
scan ports 40% of the core period outside, although they carry no data while
``scan_en`` is low. The fix gives them 10% in func and keeps 40% of the shift
period in shift (trial-place-2).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Worst slack, global / detailed placement
     - TNS
     - Starting utilization
     - Die (um)
   * - xbar_quadrant
     - 33,130
     - +135.4 / +140.0 ps
     - 0
     - 45.96%
     - 118.80 x 178.20
   * - xbar_arbiter
     - 34,586
     - +21.0 / +19.9 ps
     - 0
     - 52.21%
     - 81.54 x 122.31
   * - xbar_slice
     - 18,385
     - -59.7 / -87.1 ps
     - -517.8 ps
     - not applicable
     - 206.01 x 897.48

The quadrant's worst path runs from ``schedule_input[61]`` through the lane
select decode to ``lane_read``. The arbiter's runs from ``grant_enable[18]``
through an accept pick to ``grant_pointer[52]`` in 16 logic levels, so it has
the least margin for the clock tree and routing. The slice synthesizes to
about 185,500 cells against the planned 125,000, which the specification
explains. Not run here: the clock tree, routing, the fast corner and hold.
