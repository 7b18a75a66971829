=====================================
mutants-1 and mutants-2: mutant draws
=====================================

``signoff run signoff/xbar_slice.toml --only mutants`` drew 30 mutants over all
modules and 20 more in control logic. The first run, on commit 89542a0,
passed its bars but left five survivors:

.. code-block:: text

   survivor 17 (all): rtl/xbar_held_transfer.sv:28: ...u_clear_transfer.held_value[5] stuck at 1
   survivor 91 (control): rtl/xbar_ingress_lane.sv:51: g_input[23].u_ingress_lane.u_pin_gate.enable stuck at 1
   survivor 95 (control): rtl/xbar_write_controller.sv:113: ...u_write.discard stuck at 0 in '~discard'
   survivor 106 (control): rtl/xbar_write_controller.sv:66: ...u_write.u_lane_gate.enable stuck at 1
   survivor 110 (control): rtl/xbar_quadrant_registers.sv:57: ...access_done stuck at 1 in 'access_done & access_write'

Three of them showed gaps in the ``overflow`` run. It cleared every flag with
one write, so a stuck bit of the clear mask went unseen. It never filled a
FIFO to exactly ``STAGING_CELLS`` cells, the only case in which a dropped cell
written to the SRAM lands on the head cell. It never sent a write that is not
performed while flags were set. The run now fills all 64 FIFOs with cells sent
ahead of their grants, drops one more cell into each, sends refused writes
with all data bits set, clears the flags in subsets that differ per quadrant,
and checks every queued cell at egress (commit 10160d1).

The other two are clock-gate enables stuck at 1 on data registers. The next
register of each loads only on the registered valid, which equals the original
enable, so no port can show the extra loads. They stay as survivors with that
reason and have no test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - mutants-1
     - 89542a0
     - 29 of 30
     - 16 of 20
     - 17, 91, 95, 106, 110
   * - mutants-2
     - 10160d1
     - 30 of 30
     - 18 of 20, one more proved equivalent
     - 91, 106
