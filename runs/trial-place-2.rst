===========================================
trial-place-2: top with func scan budgets
===========================================

The top was placed again from commit 68fe8cd, on the partition views of
trial-place-1, after the func SDC gave the core scan ports 10% of the period
outside in place of 40% (trial-place-1 has the cause). The shift SDC is
unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack, global / detailed placement
     - TNS
     - Worst endpoint
   * - trial-place-1
     - -59.7 / -87.1 ps
     - -517.8 ps
     - ``scan_out[0]``
   * - trial-place-2
     - -32.0 / +23.5 ps
     - 0
     - ``u_quadrant_in0_out0`` reset pin

The worst path now runs from ``core_reset_pipe`` at the south pins to the
``core_rst_n`` pin of the row 1 quadrant, about 650 um up the column, timed
through the quadrant's view to its own reset register, with 23.5 ps to spare. The clock tree
will move the launch and capture of this path apart, so it needs watching in
the first routed run. Spares take 12.8% of the top's instances, because the
20 um rule over the long strips needs 218 groups. The placement is pictured in
the README.
