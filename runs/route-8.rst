=======
route-8
=======

The top went from its placement (flow of commit 81b38a2) through the tree,
global routing with its repairs and detailed routing in ``build/`` at 8
threads. The partitions are those of route-7: the arbiter's route-4 database
and the quadrant's route-5 database, each with the final stage of commit
ea162c1.

Ring clock of the top
=====================

The top's own ring sinks, the ring stage's clock gate and one register, hung
on two branch buffers that the ring clock port's net drove directly across
the south strip and up the column. The gate saw 650 ps of slew at FF, and
the ring stage's registers were clocked about 0.5 ns after the partitions'
ring pins:

.. code-block:: text

   652.4    0.0  208.0 ^ clkring_east/A (BUFx12_ASAP7_75t_L)
   693.5  207.8  465.2 ^ u_ring_stage.u_fields_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)

The sinks stand together in the east strip, so they now get a chain of the
trunk's stage count from the ring root to their centre, as each partition's
ring pin does (commit 56e53b1). A tree-only run from the same placement
clocked the ring registers at 295 to 334 ps at FF, beside 239 and 318 ps at
the quadrants, with 10 ps of slew at the gate, and the ring stage's hold
paths met by 11.1 ps at FF before routing.

Held nets
=========

Placement holds the nets across the partitions from buffering
(``resize_prepare.tcl``), and the tree step released only the nets that
still crossed a partition after legalisation. 289 nets stayed held. The
repairs at global routing left them unbuffered, setup read -220.1 ps before
repair against -75.4 ps once they were free, and the setup repair stopped
after 27 minutes on one of them:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _20688_/C of dont_touch net _10602_

The tree step now releases every held net (commit e546f54), 960 in this
run.

Global route
============

The global route converged with no overflow. The design repair took 1,044 s
(966 buffers on 615 nets) and the timing repair 1,515 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - after the tree
     - -34.9
     - -10.3 / -12.0
   * - global route, before repair
     - -75.4 (70 endpoints)
     - 684 endpoints
   * - after repair
     - -73.2 (TNS -154.6, 9 endpoints)
     - +10.3 / +0.7

Nine endpoints miss setup after the repair. Four are scan inputs of the
northmost quadrant, whose chains start at the south scan ports 900 um away.
The port budget in func mode is 10% of the period, and the wire up the
column takes 560 ps through five repeaters:

.. code-block:: text

   100.0 1000.7 v input external delay
    26.2 1029.5 v input2394/Y (BUFx6f_ASAP7_75t_L)
   108.6 1185.7 v wire23093/Y (BUFx16f_ASAP7_75t_L)
    99.5 1486.7 v wire23090/Y (BUFx16f_ASAP7_75t_L)
    71.9 1558.6 v u_quadrant_in0_out0/scan_in[0] (xbar_quadrant)
                -73.2 slack (VIOLATED)

The scan ports carry nothing while scan_en is low, but the sign-off
configuration keeps 10% of the period outside for them in func mode too. A
scan register in the top beside each distant partition's scan inputs would
cut the path in two. That changes the top's netlist and chains, so it
waits for the next full run of the top.

The other five are the arbiter's request inputs (-6.5 ps at worst), whose
pin window is narrow because the on-chip variation of the 800 ps clock
trunk counts against it on both sides.

The tree step inserted 5,069 hold buffers. 1,530 of them stand ahead of the
ingress pin registers, which sit behind their lanes' clock gates and are
clocked about 100 ps after the ungated registers among which the port
reference lies, so a port with no minimum input delay misses hold by that
much. Clocking the gated registers earlier would save most of these
buffers.

Detailed routing
================

Detailed routing started from this global route at 8 threads and took up
to 36.7 GB. Its initial route left 18,120 violations after about 48
minutes, the first pass 1,647 and the second 926 (11 minutes); the third
pass was at 608 violations, 40% through, when the machine was shut down.
That ended the run, and the build folder went with the machine, so no
routed database of the top exists from this run.

Not done
========

Not done in this run: the top's detailed routing to the end, its fill,
final report, stream and sign-off, the flat timing of the slice and the
split of the static drop. Every level is rebuilt from its committed files
in the next run.
