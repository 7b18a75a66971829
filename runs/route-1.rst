===========================================
route-1: partitions through global routing
===========================================

Both partitions were taken from their trial-place-1 placements through the
clock tree, repair at SS and FF, and global routing with the stages of commit
946e8ea (``make LEVEL-cts`` and ``make LEVEL-global_route`` at 4 threads),
then into detailed routing, which was stopped unfinished.

The first quadrant tree run stopped in hold repair:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

It had inserted 8,584 hold buffers and the worst SRAM ``wdata_in`` still
missed by 52.4 ps. Each SRAM clock pin (25 fF) had been hung on the nearest
register leaf, which then carried 108 fF with 130 ps of slew, so the SRAMs
were clocked about 100 ps after the flops that launch their data. Each SRAM
now has its own buffer beside that leaf, the delay cells are freed for hold
repair, and repair may add up to 40% more buffers. ``scan_en`` drove 8,520
loads unbuffered, because placement repair skips a pin under case analysis.
It is now buffered before the tree.

.. list-table:: Slow / fast corner, ps
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Hold WNS
     - Cell area (um2)
     - Instances
   * - xbar_quadrant
     - tree, before repair
     - +105.0 / +279.4
     - -68.5 / -53.9
     - 6,355
     - 38,444
   * - xbar_quadrant
     - tree, repaired
     - +12.5 / +253.1
     - +19.2 / +5.7
     - 7,123
     - 45,967
   * - xbar_quadrant
     - global route
     - +10.5 / +237.3
     - +26.5 / +9.9
     - 7,144
     - 46,257
   * - xbar_arbiter
     - tree, before repair
     - +3.7 / +190.9
     - -55.3 / -36.2
     - 5,346
     - 36,968
   * - xbar_arbiter
     - tree, repaired
     - +11.0 / +168.3
     - +18.8 / +9.2
     - 5,532
     - 38,793
   * - xbar_arbiter
     - global route
     - +10.1 / +164.7
     - +28.4 / +10.0
     - 5,538
     - 38,855

Global routing left no overflow on any layer. TNS was 0 at both corners in
every row. Hold repair added 7,523 buffers to the quadrant and 1,821 to the
arbiter, mostly for the partition inputs, whose minimum input delay is 0, and
for the gated clock branches, which the tree left shallower than the free
ones.

Detailed routing was stopped at the session's end. The quadrant was at 80% of
its first pass with 13,448 violations after 53 minutes (15.7 GB). The arbiter
finished its first pass with 14,945 violations in 33 minutes, most of them on
M2 (4,299 end-of-line keep-outs and 1,329 shorts), and was at 40% of the
second with 11,064. Global routing had filled M2 and M3 to 43 to 60% while M4
to M6 stayed light, so the next run raises the global-route adjustment of M2
and M3 and is judged at global routing before detailed routing starts. Fill,
extraction, GDS and the routed views have not run.
