========================================================
mutants-5: every bench run of both revisions in sign-off
========================================================

Until commit 1a60825 the B0 design files were copies of the A0 ones with
``+revision_b0`` added to the same twelve runs. The B0 sign-off's bench,
gate simulation and mutant draw then reached the late-cell flag only
through ``late_cell``, which makes two lanes late, and ran neither
``late_flag`` nor ``late_flag_resets``. ``starvation`` and the misroute
seeds ran only in ``make bench`` on A0, and CI ran no B0 run at all.

A design file holds twelve runs at most. B0's now holds ``late_flag``,
``late_flag_resets`` and ``starvation`` in place of ``idle_busy``,
``offset`` and ``single_cell``, which the B0 changes leave alone, and every
configuration gives the runs beyond its design file to coverage and mutants
as an extra bench. ``make signoff-checks`` runs the whole B0 list beside the
whole A0 list, and CI runs ``make b0-bench``.

Runs
====

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` on
commit 1a60825's configurations (the RTL and bench of 2653bcd), for all six
configurations, 3 to 6 jobs each. Every check passed. Bench 16 of 16 items
and coverage 100% of lines and branches in each, by the design file's runs
alone too.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Survivors
   * - xbar_slice
     - 30 of 30
     - 17 of 20
     - 91, 107, 109
   * - xbar_slice_b0
     - 30 of 30
     - 17 of 20
     - 91, 107, 109
   * - xbar_quadrant
     - 27 of 30
     - 16 of 20
     - 2, 14, 26, 90, 93, 106, 109
   * - xbar_quadrant_b0
     - 27 of 30
     - 16 of 20
     - 2, 14, 26, 90, 93, 106, 109
   * - xbar_arbiter
     - 29 of 30
     - 18 of 20
     - 6, 99, 106
   * - xbar_arbiter_b0
     - 29 of 30
     - 18 of 20
     - 6, 94, 99

The bars are 26 of 30 and 14 of 20. The top's survivors are those of
mutants-4 and the B0 quadrant's those of route-15. On B0, ``starvation`` is
the first run to fail for six mutants of the quadrant and three of the top,
and ``late_flag_resets`` for one each of the top and the arbiter.

.. code-block:: text

   survivor 106 (control): build/b0/rtl/xbar_write_controller.sv:83: g_lane[1].u_lane.u_write.fifo_late stuck at 0

The B0 quadrant's survivor 106 now also survives ``late_flag``, which makes
every lane late. It is listed as a survivor that no port can show: a copy of
the mutant that printed each store (route-16) showed late cells stored in
lane 1 of all four quadrants, but such a word is read only after a newer
cell has overwritten it. The A0 quadrant's draw leaves the same mutant. That
it is invisible there too was not shown by a run, because the route-16 copy
ran the B0 runs only.

Fault
=====

``tests/cases/fault_b0_late_lane.patch`` changes the B0 patch so that the
flag misses the late slots of lane 1 in every quadrant. By hand, on a
scratch copy, ``late_cell`` and ``late_flag_resets`` pass and ``late_flag``
fails. As the B0 quadrant's ``[[fault]]``, ``signoff run
signoff/xbar_quadrant_b0.toml --only faults`` passed in 229 s:

.. code-block:: text

   caught by bench:run/test=late_flag,revision_b0: BENCH FAIL: too many mismatches, run stopped,
   after: MISMATCH cycle 9491 (9490.200 ns): ring_out_data 00000000, expected 00010000

Not run
=======

No whole sign-off ran on these configurations, because the machine's build
folder was empty and no level was built again. Gate simulation of the new B0
lists on the B0 netlists is therefore not run. The time of CI with the new
runs is in the CI record.
