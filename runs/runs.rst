====
Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup
slack at SS in func mode, hold is the worst hold slack at FF, overflow is the
global-route overflow and DRC the detailed router's violation count. The
records beside this table give the cause and fix of each run, and the CI and
mutant trials.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-place-1
     - 449db87
     - xbar_quadrant
     - detailed placement
     - +140.0
     - 0
     - not run
     - not run
     - not run
     - 5,941
   * - trial-place-1
     - 449db87
     - xbar_arbiter
     - detailed placement
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 5,117
   * - trial-place-1
     - 449db87
     - xbar_slice
     - detailed placement
     - -87.1
     - -517.8
     - not run
     - not run
     - not run
     - 5,048
   * - trial-place-2
     - 68fe8cd
     - xbar_slice
     - detailed placement
     - +23.5
     - 0
     - not run
     - not run
     - not run
     - 5,039
   * - route-1
     - 946e8ea
     - xbar_quadrant
     - global route (detailed route stopped)
     - +10.5
     - 0
     - +9.9 (FF)
     - 0
     - 13,448 at 80% of the first pass
     - 7,144
   * - route-1
     - 946e8ea
     - xbar_arbiter
     - global route (detailed route stopped)
     - +10.1
     - 0
     - +10.0 (FF)
     - 0
     - 11,064 at 40% of the second pass
     - 5,538
   * - route-2
     - bda114d (route-1 trees)
     - xbar_quadrant
     - global route, detailed route stopped
     - +16.5
     - 0
     - +4.2 (FF)
     - 0
     - 2,810 after the second pass
     - not measured
   * - route-2
     - bda114d (route-1 trees)
     - xbar_arbiter
     - GDS, first whole sign-off run
     - -27.4
     - -430.5
     - +6.8 (FF)
     - 0
     - 0
     - 5,541
   * - route-3
     - 3c8c905 (RTL 80395bb)
     - xbar_quadrant
     - global route, detailed route stopped
     - +25.6
     - 0
     - +10.0 (FF)
     - 0
     - 3,173 after the second pass
     - not measured
   * - route-3
     - 3c8c905 (RTL 80395bb)
     - xbar_arbiter
     - GDS, views, whole sign-off run
     - -22.1
     - -26.4
     - +6.0 (FF)
     - 0
     - 0
     - 5,435 at global route
   * - route-4
     - 6622de6 (RTL 80395bb)
     - xbar_quadrant
     - detailed route, stopped at 318 pin faults on M6
     - +32.0 at global route
     - 0
     - +5.4 (FF) at global route
     - 0
     - 318 after the eleventh pass
     - 7,136 at global route
   * - route-4
     - 6622de6 (RTL 80395bb)
     - xbar_arbiter
     - GDS, views, Vt swap, whole sign-off run
     - +30.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,446 at global route
   * - route-5
     - 6622de6 (RTL 80395bb)
     - xbar_quadrant
     - detailed route, clean; final stage cut off by the end of the session
     - +33.2 extracted (+28.6 at global route)
     - 0
     - +6.3 (FF) extracted
     - 0
     - 0 after the eighth pass
     - not read
   * - route-6
     - 6622de6 (RTL 80395bb), sign-off at c4115dd
     - xbar_quadrant
     - GDS, views, whole sign-off run (route-5 database)
     - +47.2 in sign-off
     - 0
     - -7.1 (FF) in sign-off, open
     - 0
     - 0
     - 7,108 (sign-off)
   * - route-6 grid trial
     - b4f346b, reverted
     - xbar_quadrant
     - global route, stopped in hold repair
     - -155.8 at global route before repair
     - -9,153 before repair
     - -126.6 (FF) during repair
     - 0
     - not run
     - not read
   * - route-6 hold repair trial
     - b4b0af2 and af46e29, taken out in d523932
     - xbar_quadrant, xbar_arbiter
     - final stage, stopped in the repair's detailed route
     - +47.5 (quadrant, unchanged by the repair)
     - 0
     - +10.0 (FF) chosen, not routed
     - not read
     - quadrant 1,508 after the first pass; arbiter stopped by DRT-1231
     - not read
   * - route-6 top
     - d339785
     - xbar_slice
     - global route without lane drivers, stopped in its passes
     - -14.3 after the tree
     - -105.3 after the tree
     - not read
     - 1,070,136 before passes
     - not run
     - not read
   * - route-6 top
     - d224d90
     - xbar_slice
     - global route with lane drivers and M8 in range, stopped in its passes
     - -160.7 after the tree
     - -951.0 after the tree
     - not read
     - 422 cells after 15 passes
     - not run
     - not read
   * - route-6 top
     - 3dd0e9a
     - xbar_slice
     - global route with branches on both sides, stopped in its passes
     - -164.2 after the tree
     - -877.6 after the tree
     - not read
     - 496 cells after 5 passes
     - not run
     - not read
   * - route-6 top
     - 9ac26f5
     - xbar_slice
     - global route with channel buffers and the reset register moved, stopped
     - -400.8 after the tree
     - -1,503.7 after the tree
     - not read
     - 168 cells after 5 passes
     - not run
     - not read
   * - route-6 top
     - 5790a55
     - xbar_slice
     - global route, stopped with 166 overflowing cells after five passes
     - -138.8 after the tree
     - -685.7 after the tree
     - not read
     - 166 cells
     - not run
     - not read
   * - route-6 top
     - 5fcb0af
     - xbar_slice
     - global route converged, stopped in its timing repair
     - -194.1 before repair, -129.0 when stopped
     - -16,296 before repair
     - not read
     - 0
     - not run
     - not read

   * - route-7 hold swaps, first
     - ea162c1 before its 12 ps target (working tree)
     - xbar_quadrant
     - final stage (route-5 database)
     - +47.5 (final report)
     - 0
     - -6.8 (final report)
     - 0
     - 0
     - not read
   * - route-7
     - ea162c1
     - xbar_quadrant
     - final stage with hold swaps, GDS, views, whole sign-off run
     - +47.2 in sign-off
     - 0
     - +1.0 (FF), +0.5 (TT) in sign-off
     - 0
     - 0
     - 7,108 (sign-off)
   * - route-7
     - ea162c1
     - xbar_arbiter
     - final stage with hold swaps, GDS, views, whole sign-off run, PASS
     - +30.7 in sign-off
     - 0
     - +7.2 (FF) in sign-off
     - 0
     - 0
     - 5,446 (sign-off)
   * - route-7 top, schedule stages held
     - 93a00d4 without its slew limit (working tree)
     - xbar_slice
     - tree, on the route-5 and route-4 views
     - -820.4 after the tree (-729.2 after placement)
     - -9,031 after the tree
     - -2.1 after the tree
     - not run
     - not run
     - not read
   * - route-7 top, slew limit and port buffers
     - 93a00d4
     - xbar_slice
     - global route, stopped at 19 passes without converging
     - -37.7 after the tree
     - -63.4 after the tree
     - -5.2 after the tree
     - 4,359, 3,876 and 2,427 cells after 5, 10 and 15 passes
     - not run
     - not read
   * - route-7 top, held nets
     - 920492b
     - xbar_slice
     - global route converged, stopped in its design repair
     - -962.1 after the tree (hold repair only)
     - -11,842 after the tree
     - -14.5 after the tree
     - 0
     - not run
     - not read
   * - route-7 top, detailed-routing trial
     - 920492b, unrepaired global route
     - xbar_slice
     - initial detailed route, stopped in the first repair pass
     - -2,044.0 at global route, unrepaired
     - -30,806 at global route
     - -116.5 at global route
     - 0
     - 20,071 after the initial route, 10,695 at half the first pass
     - not read
   * - route-7 top, channel repeaters
     - a16e24a
     - xbar_slice
     - global route converged and repaired
     - -76.9 after repair (-172.7 before)
     - -2,545 after repair
     - +1.5 after repair
     - 0
     - not run
     - not read
   * - route-7 top, registers spread
     - 15c099c
     - xbar_slice
     - global route converged and repaired for setup, stopped in hold repair
     - -21.3 after repair (-120.4 before)
     - -391 after repair
     - -222.6 before hold repair, -156.6 when stopped
     - 0
     - not run
     - not read
   * - route-7 top, ring clock chains
     - 2953ee6
     - xbar_slice
     - tree only, from the placement of 15c099c
     - -34.9 after the tree
     - -68.8 after the tree
     - -12.0 after the tree
     - not run
     - not run
     - not read
   * - route-8 top, ring stage chain
     - 56e53b1
     - xbar_slice
     - tree only, from the placement of 81b38a2
     - -34.9 after the tree
     - -68.8 after the tree
     - -12.0 after the tree (ring clock +11.1)
     - not run
     - not run
     - not read
   * - route-8 top, first global route
     - 56e53b1
     - xbar_slice
     - stopped in the setup repair at global route (ODB-0372)
     - -117.9 in the repair (-220.1 before)
     - -604.4 in the repair
     - not reached
     - 0
     - not run
     - not read
   * - route-8 top
     - e546f54
     - xbar_slice
     - global route converged and repaired, then detailed routing
     - -73.2 after repair (-75.4 before)
     - -154.6 after repair
     - +0.7 after repair (+10.3 at SS)
     - 0
     - not reached: detailed routing ended at its third pass (608 violations) when the machine was shut down
     - 8,980
   * - route-9 arbiter
     - a1941e8
     - xbar_arbiter
     - signed off from an empty build folder
     - +30.7 in sign-off
     - 0
     - +7.2 in sign-off
     - 0
     - 0
     - 5,446
   * - route-9 quadrant
     - a1941e8
     - xbar_quadrant
     - signed off from an empty build folder, static drop open
     - +47.2 in sign-off
     - 0
     - +0.5 in sign-off
     - 0
     - 0
     - 7,108
   * - route-9 quadrant grid trial
     - a1941e8 with three strap pairs
     - xbar_quadrant
     - global route did not converge
     - +47.5 after the tree
     - 0
     - +6.0 after the tree
     - 110
     - not run
     - not read
   * - route-9 quadrant, SRAM clock buffers under straps only
     - 1a912c0 with the buffer part of 94783f5
     - xbar_quadrant
     - global route, from the main build's placement
     - +31.1 after repair
     - 0
     - +6.5 after repair
     - 0
     - not run
     - not read
   * - route-9 quadrant, SRAM clock buffers under straps
     - 1a912c0 with the change of 94783f5 but its halo
     - xbar_quadrant
     - global route, from synthesis
     - +28.6 after repair
     - 0
     - +2.3 after repair
     - 0
     - not run
     - not read
   * - route-9 quadrant, buffers, channel straps and halo
     - 1a912c0 with the change of 94783f5
     - xbar_quadrant
     - global route, from synthesis
     - +30.8 after repair
     - 0
     - +7.2 after repair
     - 0
     - not run
     - not read
   * - route-9 top
     - 1e01ccc
     - xbar_slice
     - global route, hold repair stopped
     - -99.7 after setup repair (-290.0 before)
     - -10,622.9 after setup repair
     - -70.2 in the hold repair
     - 0
     - not run
     - not read
   * - route-10 arbiter
     - 52c0d82
     - xbar_arbiter
     - signed off
     - +30.7 in sign-off
     - 0
     - +7.2 in sign-off
     - 0
     - 0
     - 5,446
   * - route-10 quadrant
     - 52c0d82
     - xbar_quadrant
     - routed and streamed, hold open in sign-off
     - +52.7 in sign-off
     - 0
     - -2.6 in sign-off
     - 0
     - 0
     - 7,111
   * - route-10 quadrant, SRAM checks at library values
     - d28b62e
     - xbar_quadrant
     - signed off, from the floorplan
     - +42.3 in sign-off (+34.4 at global route)
     - 0
     - +6.8 in sign-off (+10.0 at global route)
     - 0
     - 0
     - 7,125
   * - route-10 top clock trial, fast-corner branch arrivals
     - 1e01ccc with a first version of the tree of 6df2db0
     - xbar_slice
     - tree, from route-9's placement, hold repair stopped
     - -453.5 after the tree
     - -425,115.1 after the tree
     - -272.7 in the hold repair
     - not run
     - not run
     - not read
   * - route-10 top clock trial
     - 1e01ccc with the tree of 6df2db0, without its reset copies
     - xbar_slice
     - tree, from route-9's placement
     - -92.9 after the tree
     - -477.3 after the tree
     - -42.4 after the tree's hold repair
     - not run
     - not run
     - not read
   * - route-10 top trial
     - 6df2db0
     - xbar_slice
     - global route, from synthesis, with route-9's partition views
     - -14.3 after repair (-92.2 before)
     - -154.5 after repair
     - -13.6
     - 0
     - 10,419 at 70% of the first pass, stopped
     - not read
   * - route-10 top
     - 6df2db0
     - xbar_slice
     - global route
     - -14.3 after repair
     - -154.5 after repair
     - -5.4
     - 0
     - not run
     - not read
   * - route-10 top trial, spread pads
     - 6df2db0 with the first round's pads 60 um apart
     - xbar_slice
     - tree, from the main build's placement
     - -164.2 after the tree
     - -2,255.9 after the tree
     - not read
     - not run
     - not run
     - not read
   * - route-11
     - 490dc4a
     - xbar_arbiter
     - GDS and views, sign-off
     - +30.7
     - 0
     - +7.2
     - 0
     - 0
     - 5,446
   * - route-11
     - 490dc4a
     - xbar_slice
     - GDS, sign-off
     - -21.5 final (-18.9 in sign-off)
     - -347.5 final
     - -43.3
     - 0
     - 1
     - 9,377 at global route
   * - route-12
     - 3d08b76
     - xbar_slice
     - global route; detailed routing cut off by the machine's replacement
     - +2.2 at global route
     - 0 at global route
     - -2.2 at global route
     - 0
     - not run
     - not read
   * - route-13
     - e2ab7b7
     - xbar_quadrant
     - GDS and views
     - +42.2
     - 0
     - +6.8
     - 0
     - 0
     - not read
   * - route-13
     - e2ab7b7
     - xbar_arbiter
     - GDS and views
     - +30.7
     - 0
     - +7.2
     - 0
     - 0
     - not read
   * - route-14
     - f17dbca
     - xbar_quadrant
     - GDS and views, sign-off
     - +42.2
     - 0
     - +6.8
     - 0
     - 0
     - 7,124.5
   * - route-14
     - f17dbca
     - xbar_arbiter
     - GDS and views, sign-off
     - +30.7
     - 0
     - +7.2
     - 0
     - 0
     - 5,445.8
   * - route-14
     - f17dbca
     - xbar_slice
     - global route; detailed routing stopped in its first pass
     - +2.2 at global route
     - 0 at global route
     - -2.2 at global route
     - 0
     - 5,682 at 70% of pass 1
     - not read
   * - b0-2
     - 9447d0b
     - xbar_arbiter_b0
     - metal ECO, GDS and views, sign-off
     - +30.7
     - 0
     - +7.2
     - 0
     - 0
     - 5,445.8
   * - b0-2
     - 9447d0b
     - xbar_quadrant_b0
     - metal ECO, GDS and views, sign-off (routing and DRC fail)
     - +42.9
     - 0
     - +6.8
     - 0
     - 0 (17 corner-spacing in sign-off)
     - 7,124.5
   * - route-15
     - 750991b (top flow of f17dbca)
     - xbar_slice
     - GDS, sign-off (hold, electrical and clocks open)
     - +2.1 in sign-off
     - 0
     - -29.0 (-29.8 at SS)
     - 0
     - 0
     - 9,219.6
   * - route-15
     - bfc86da, 750991b
     - xbar_slice
     - hold ECO on the routed top, reroute stopped (DRT-1231); stage made optional
     - +14.6 before the ECO
     - 0
     - -22.4 after the repair, not routed
     - not read
     - 1,579 after pass 1
     - not read
   * - route-15
     - 750991b (reroute of 7f1595a)
     - xbar_quadrant_b0
     - sign-off of the B0 reroute, SIGNOFF PASS
     - +41.4
     - 0
     - +6.5
     - 0
     - 0
     - 7,124.5
   * - route-15
     - b8a64d7
     - xbar_slice_b0
     - B0 stream, sign-off (frozen cannot run; A0's open checks)
     - +2.1 in sign-off
     - 0
     - -29.0 (-29.8 at SS)
     - 0
     - 0
     - 9,219.6
   * - chain-1
     - 49980ea
     - xbar_slice
     - clock tree and global route with repair
     - -12.3 at global route
     - -205.0 at global route
     - +10.0 at global route
     - 0
     - not run
     - not read
   * - route-16
     - 045c5c2, final stage again on 940a4e5
     - xbar_slice
     - GDS (final stage stopped once on error 127, rerun on 940a4e5); not signed off
     - -10.6 after routing (+5.3 at global route)
     - -141.4 after routing
     - -50.2 (-53.1 at SS) after routing (+10.0 at global route)
     - 0
     - 0
     - 9,360.6 at global route
   * - route-16
     - 045c5c2
     - xbar_quadrant_b0
     - metal ECO rebuilt, reroute stopped in its second pass for memory
     - not read
     - not read
     - not read
     - not run
     - 1,107 after pass 0
     - not read
   * - skew-1
     - f17dbca
     - xbar_quadrant
     - clock tree step only, trials
     - +41.9 to +57.8 after the tree
     - not read
     - +7.8 to +9.1 after the tree
     - not run
     - not run
     - not read
