======
skew-1
======

The quadrant's core clock reads 94.2 ps of skew at SS in the routed database
against the specification's 80 ps (Clocking, in the specification). This run
looked for the cause at the clock tree step, on copies of the quadrant's
placed database of route-14 (commit f17dbca), with placement parasitics at
SS. Each trial reran the tree step alone, at 3 threads. No change reached
the flow.

Cause
=====

The project's timing script takes the skew from ``report_clock_latency``,
whose minimum is the earliest pin's early arrival and whose maximum the
latest pin's late arrival. With the constraints' 5% early and late derate,
about 40 ps of the figure comes from the derate alone at 300 ps of insertion
(the earliest pin also reads 4% less early than late without derate, from
its pin capacitance). The arrivals themselves must therefore stay within
about 35 ps of each other to meet 80 ps.

.. code-block:: text

   259.1         network latency g_output[0].u_stage2.out_data[14]$_DFF_P_/CLK
           354.4 network latency g_lane[0].u_lane.u_staging.g_shallow.u_memory/rclk
   ---------------
   259.1   354.4 latency
            95.3 skew

Read without derate, the registers arrive between 284.5 and 328.0 ps and the
SRAM clock pins between 324.0 and 337.6 ps. Each SRAM's clock buffer drives
both of its clock pins (50 fF) and takes 52 to 55 ps, where the leaf buffers
beside it take 28 to 43 ps. The clock gates land up to 20 ps either side of
the registers, because the tree builder pads gated branches with whole
BUFx12 stages of about 28 ps. The latest register is the write branch of
``g_lane[14]``, whose ICGx1 drives a long wire. The ungated tree alone spans
about 21 ps.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Derated latency and skew (ps)
     - Hold buffers
     - Setup SS / hold FF (ps)
   * - unchanged
     - 259.1 to 354.4, 95.3
     - 6,448
     - +41.9 / +7.8
   * - ``-balance_levels`` or ``-delay_buffer_derate 0``
     - unchanged
     - 6,448
     - unchanged
   * - macro clustering diameter 20 um
     - 258.0 to 356.7, 98.7
     - 6,522
     - +48.3 / +8.5
   * - one BUFx12 for each SRAM clock pin, late gated branches moved up a net
     - 259.1 to 346.0, 86.9
     - 6,400
     - +41.8 / +7.8
   * - one BUFx16f for each SRAM clock pin, late gated branches moved up a net
     - 259.1 to 344.4, 85.3
     - 6,815
     - +57.8 / +7.9
   * - the same, with the clock gates upsized to ICGx2 / ICGx4
     - 89.3 / 87.5
     - 6,670 / 6,780
     - +61.6 / +7.9, +62.0 / +9.1

The best trial brings the SRAMs about 12 ps earlier and takes 10 ps off the
figure, for 367 more hold buffers. It leaves the ``g_lane[14]`` write branch
as the latest pin, and upsizing the gates, which mends that branch, moves
every gated branch earlier and widens the spread again. The arbiter, with no
SRAM, gave the same tree with and without the change (70.6 ps).

Not done
========

Even with the SRAMs and the late branch mended, the ungated tree and the
earliest gated branches leave about 76 ps at this step, which is no margin
for routing. Three ways remain: a shorter tree (about 14% of insertion comes
back as derated skew, and the register tree carries about 95 ps of padding
to wait for the gated branches), a balancing step finer than a whole BUFx12,
or the SRAM buffers in place before the tree is built so that the tree
builder sizes their parent nets. None was tried, and the change above was not
routed, so the routed figure stays route-14's.
