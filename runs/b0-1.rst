====
b0-1
====

This run was made on commit a891a2f, with the uncommitted B0 files. It was
meant to take the arbiter's B0 metal change from the routed A0 database to
GDS and sign-off. Only the steps that need no layout were run. The ECO,
the reroute, the final report, the stream, the views and the B0 sign-off
were not started, so none of them has yet been seen to work.

The A0 arbiter was rebuilt to GDS and its final views in the same checkout
before the run, and its make ended with exit 0.

What ran
========

``make b0-rtl`` copied the RTL to ``build/b0/rtl`` and applied both
patches. The arbiter's patch changes ``xbar_match_engine.sv``, and the
quadrant's changes ``xbar_quadrant.sv``, ``xbar_quadrant_registers.sv`` and
``xbar_read_controller.sv``. ``make b0-design`` wrote both B0 design files.
``make xbar_arbiter-b0-synth NUM_CORES=2`` synthesized the B0 RTL of the
arbiter in 1 minute 20 seconds, with no problem in the check pass.

.. code-block:: text

   rtl/xbar_match_engine.sv (patched)
   Chip area for module '\xbar_arbiter': 4366.010160
   Found and reported 0 problems.

.. list-table:: Arbiter synthesis, A0 and B0
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
   * - A0, ``build/xbar_arbiter``
     - 33,578
     - 4,477.2
   * - B0, ``build/xbar_arbiter_b0``
     - 32,571
     - 4,366.0

The B0 netlist has 1,007 fewer cells than the A0 one, although the patch
adds one AND term. The A0 report was read as it stands in
``build/xbar_arbiter`` and was not made again for this run. Before you
compare the two, check that both were made from the same settings. This
netlist is only the reference for the equivalence check, and the layout is
taken from A0.

Not run
=======

The ECO, the B0 sign-off, the base-layer comparison and the spare-use record
were not run in this run. Run b0-2 made them on both partitions.
