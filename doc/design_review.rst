===============================
Surgeonfish-XBAR design review
===============================

The plan in the specification was reviewed before any design work by reviewers
who had no part in writing it and who saw only the requirements and the plan.
They worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. Each finding was fixed
in the plan, and the table gives the fix and the test or run that covers it.
Later work that changes the architecture gets the same review.

A blocker breaks the function or a target in normal operation. A serious
finding breaks it in a special case such as a reset or a mode change. A minor
finding is a budget or an estimate that was wrong without yet doing harm.

The top's core clock distribution was redesigned during closure and reviewed
the same way, by one reviewer who saw only the requirements and the changed
plan. Its findings are rows 19 to 24. The plan changed again when the trunk
moved 20 um off the column and the arbiter's tap took a fourth delay stage,
and a second such review gave rows 25 to 32.

You run the bench runs by the names that the testbench gives them. Sign-off
items are named by their check, and the B0 items come with the B0 change.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Input 3 sends a cell to output 20 and then one to output 5. Both
       quadrants of input half 0 stored both cells, so in the second cell's
       slot the quadrant for outputs 0 to 15 read the first cell and sent it
       on output 5. Each later cell of that input trailed by one.
     - blocker
     - The top's ingress register latches header bit 4 at sop, and the line
       register raises the lane valid of that output half's quadrant only.
     - ``random`` run, which checks that each cell leaves on its granted output,
       and ``workload`` run
   * - 2
     - Output 3 carries a cell in slot k and none in slot k+1. Its gated
       stage 2 register kept beat 7 with valid high, and the free-running
       egress register sent it for 8 more cycles as a cell that was not
       sent. After reset, registers that had not yet been clocked left
       ``egress_valid`` unknown.
     - blocker
     - Clock gates switch data bits only. Valid, sop and control flops run on
       the free clock with their reset, and each gate enable includes the
       reset.
     - ``idle_busy`` run, the four-state reset simulation script, and the
       gate-level simulation in sign-off, started from all ones
   * - 3
     - The late-cell change needed 16 valid gates and 15 gates to combine the
       late events, plus hold logic, so 32 gates or more against a limit of
       30. Gating the lane valid with the live empty flag let beats 3 to 7 of a
       cell that completed during its slot out without sop.
     - blocker
     - Each A0 read controller loads ``lane_scheduled`` and ``lane_read`` at
       slot start. B0 moves the lane valid onto ``lane_read`` in metal and
       builds the flag from about 18 spare gates.
     - ``late_cell`` run on A0 and on B0, the B0 spare-use record (future),
       and B0 equivalence in sign-off (future)
   * - 4
     - Input 3 is granted outputs 2, 9 and 5 in slots 10, 11 and 12. Cell P
       is incomplete at its slot and the read pointer stayed, so P left on
       output 9 and Q on output 5, and the FIFO kept one extra cell until
       reset.
     - serious
     - The read index advances at each scheduled slot. A cell whose slot has
       passed is dropped and still advances the write index.
     - ``late_cell`` run, with normal cells after the late one, on A0 and B0
   * - 5
     - A match in one slot was granted as the next slot's snapshot was taken,
       so a line card could not clear its request bit in time, and a second
       grant came with no cell behind it.
     - blocker
     - The matrix keeps plain set and clear messages. The interface
       specification gives the exact cycle at which a message enters a
       snapshot and at which its grant appears, and the line card's rule for
       its last cell, which the testbench's line-card model follows.
     - ``single_cell`` run, which checks that no grant comes without a cell
   * - 6
     - A core reset alone in mid-traffic with D = 4. Up to four slots of
       granted cells arrived after the reset, landed in empty FIFOs with no
       match and shifted later cells. Messages held in pin registers that
       were not reset were applied after the release.
     - serious
     - The core reset reaches the pin registers. After it ends the arbiter
       makes no grant and the write controllers discard cells for
       ``STAGING_CELLS`` slots, and the line cards send their requests again.
     - ``core_reset`` run in mid-traffic, with an access in the first cycle
       after the reset ends
   * - 7
     - After two ring writes the toggle was back at 0, so a core reset alone
       left the core on its defaults while the ring read back the written
       values.
     - serious
     - When either reset ends the core loads all held values once.
     - ``core_reset`` and ``ring_reset`` runs, each checking read-back and
       behavior
   * - 8
     - ``schedule_offset`` was changed from 4 to 2 under traffic. The match of
       slot k-1 was applied at slot k+1, two matches were not applied at all,
       and their cells left on the wrong outputs.
     - serious
     - The core takes a new offset only while matching is stopped and the
       delay line is empty.
     - ``offset`` run, which follows the stated procedure, and the RTL
       assertion that the offset never changes while a match is pending
   * - 9
     - With an offset of 1 no cell can be present at its slot even without a
       link, and an offset of 2 leaves 5 cycles from grant to first beat, so
       all cells are late.
     - minor
     - The offset runs from 3 to ``STAGING_CELLS`` - 1, and the specification
       derives the least value and the link allowance of each.
     - ``offset`` run at the least and the largest offset, and ``ring_map``
       run, which checks that an illegal offset is refused
   * - 10
     - At about 1.8 W/mm2 over a quadrant, one source point per bump at a
       50 um pitch gave about 3% drop in the top alone. The kit's SRAM
       Liberty also adds 5.4 mW of clock power per macro to the 1.5 mW.
     - blocker
     - The drop is split into 2.5% for the top and 0.5% for each partition.
       Each bump is modeled as points along the straps under its pad, with
       one bump over each SRAM field, and the SRAM is read through a Liberty
       copy without internal power, so that 1.5 mW is its whole figure.
     - sign-off's ir check at each level, from the first routed runs
   * - 11
     - With the arbiter against the die edge, the top had no room for the
       buffers of the 416 request and grant ports or for the arbiter's clock
       tap.
     - serious
     - A 10 um top strip lies below the arbiter.
     - sign-off's electrical check and the request and grant port timing at
       the first routed top
   * - 12
     - 7,392 data flops and 5,280 4:1 muxes need 4,540 um2 alone and about
       5,100 um2 with control and buffers, so a 108 x 162 um quadrant starts
       at 51%, not 46%.
     - minor
     - The quadrant starts at about 113 x 170 um and the die at about
       200 x 830 um. The outline is set from the measured area at RTL freeze.
     - the first synthesis cell count and the utilization check script
   * - 13
     - A request that meets another for its input or output waits at least
       one more slot, up to 25 cycles, so the 24-cycle target cannot hold for
       all requests.
     - minor
     - The target applies to a request that meets no other for its input or
       output, and the specification states the round-robin bound for a
       contended one.
     - ``latency`` run, and ``contention`` run, which checks the bound

Changes after the review
========================

The changes below were made during design work. Each was checked as the table
says, but none has yet had a review by reviewers outside the design work, so
each stays open until it has.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Reason
     - Checked by
   * - The arbiter has one 32-input round-robin picker per index. Picker k
       serves output k in the grant phases and input k in the accept phases.
     - Grant and accept never run in the same cycle, so one picker per index
       saves about 5,400 cells and keeps the grant and accept of one index
       together, which shortens the 32x32 transpose.
     - every bench run, with the A0 pointer rule checked against the
       reference model each cycle; ``workload`` (32 matches a slot)
   * - A pointer holds the last accepted partner and the search starts one
       above it, in place of holding one past the partner.
     - This removes the +1 from the pointer update, so the pointer shares its
       encoder with the pair record. Behaviour at the ports is unchanged.
     - ``contention``, ``random`` and ``workload`` runs
   * - The 160 input bits of each delay-line entry are clock-gated by the
       entry's write select.
     - This removes about 1,280 multiplexer cells from the arbiter.
     - ``offset`` and ``workload`` runs
   * - The top's core scan ports have 10% of the period in func mode.
     - They carry no data while ``scan_en`` is low, and a chain's ends lie up
       to 900 um up the column.
     - top placement (run trial-place-2)

Second review
=============

A second review of the plan against the requirements worked five more cases
through it. Each case below held for the plan. The design answers them as the
table says, and each answer was run as stated. The fixes of cases 15, 16 and
18 change the design and have not yet been reviewed outside the design work.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With D = 7 and a link of 10 cycles each way, a card with two cells for
       an idle output clears its bit when a grant leaves it one cell. It sees
       the first grant in cycle 17, and the bit is still in the snapshots at
       8, 16 and 24, so two of four grants have no cell.
     - serious
     - The line-card rule counts every snapshot that may contain the bit and
       whose result the card has not seen, and each reserves one queued cell.
       The interface document states it for a card with link delays, with
       this case as its example.
     - ``single_cell`` run, whose long-link part has cards with 10-cycle
       links at D = 7 and must also catch a card that follows the naive rule
   * - 15
     - An input's link fails with its request bit set. After N scheduled
       slots the read index leads by N and the FIFO reads as full, so stale
       words would leave with valid high in B0. The RTL took any unequal
       indices as a present cell, which already failed at the second
       missing cell.
     - serious
     - A cell is present when the written count leads by 1 to N. A slot that
       finds the read index N-1 ahead makes the lane lost, its slots are
       late and its cells refused until the lanes are realigned, and the
       lane-fault flag is set.
     - ``late_cell`` run, whose lost-lane part runs a failed link past N
       slots and the recovery
   * - 16
     - A cell lost on the link, or an extra one, puts every later cell of
       its lane one slot off, so each leaves on the output of another grant
       until a core reset.
     - serious
     - The quadrant's output register suppresses a cell whose bits [3:0]
       differ from its output and sets the lane-fault flag. The lanes are
       realigned at a slot with an empty delay line while matching is off,
       which the interface document gives as the recovery.
     - ``overflow`` run, whose misroute part drops one cell on a link and
       adds one extra cell
   * - 17
     - Port budgets count from an unstated clock. Counted from the pin, the
       grant path must carry the whole top insertion delay inside 320 ps.
       Counted from the registers, a link controller clocked at the pin's
       phase gets its grants late.
     - serious
     - The budgets count from the mean clock arrival at the slice's
       registers, and the link controllers must clock their registers at
       that arrival within 30 ps. The specification states it and takes the
       insertion delay from the routed top's sign-off.
     - sign-off ``clocks`` and port timing of the routed top, not built yet
   * - 18
     - Software writes CONTROL 0, OFFSET and CONTROL 1 one ring cycle apart
       under traffic, before the delay line has drained. The ring then reads
       the new D while the core could still apply the old one.
     - serious
     - The core keeps the new D pending and holds matching off until the
       delay line is empty, which the design already did. The run of this
       case found that a raised D re-applied matches already used, and a
       delay-line entry's valid bits now count only while it is pending.
     - ``offset`` run, whose burst part writes the three registers back to
       back under traffic and then resets the ring in traffic
   * - 19
     - The clocking section balanced a quadrant register against a top
       register without stage delays. Read literally, two pad stages had to
       stand for 310 ps, and the arbiter's top branches came 220 ps early.
     - serious
     - The section now gives each stage's cell, wire and delay at SS from the
       route-12 tree step, and the sum on each side (721 and 699 ps).
     - the tree step's report of every partition and branch at SS and FF
       (route-12: 637 to 722 ps and 402 to 465 ps)
   * - 20
     - The 400 ps per-level insertion limit applied to the top, whose
       registers are balanced to the partitions at about 700 ps, and a
       quadrant at its own limit would break the 750 ps flat limit.
     - serious
     - The 400 ps limit now applies to a partition from its clock pin, and
       the flat limit is 800 ps: the quadrant pin's arrival of about 390 ps
       plus the quadrant's 400 ps. The top has no timing target of its own.
     - ``make flat-timing`` and each partition's ``make LEVEL-timing``
   * - 21
     - The partitions' and branches' mean arrivals already span 85 ps, and a
       quadrant's own tree reaches 46 ps past its mean, so the flat skew
       reaches about 131 ps against 100 ps.
     - serious
     - None in the distribution. The quadrant's own skew (94.2 ps against 80)
       is the larger part and needs the quadrant's tree rebuilt. Both stay
       open with their figures.
     - ``make flat-timing`` and ``make xbar_quadrant-timing``
   * - 22
     - The north node lies 473 um from the root, which six 71 um stages do
       not cover, and the leaves of the arbiter and north nodes that fall
       outside the core leave their hubs lighter than the others.
     - minor
     - The north chain's six stages are 79 um each, which the section now
       states. A hub with fewer leaves is left as it is, because it drives
       about 15 ps early and its branches stay inside the port-register
       spread.
     - the tree step's report and sign-off ``clocks``
   * - 23
     - The flat check derates the top's share of a partition's clock path
       (about 13 ps at SS for a quadrant, 18 ps for the arbiter), which no
       partition budget holds, because every budget split adds up to the
       period.
     - serious
     - None in the budgets. The top's repairs and the flat check see the
       derate, and a miss there is a flat-timing miss.
     - ``make flat-timing``
   * - 24
     - The request and grant registers are the arbiter's, whose mean arrival
       is not the top's reference, so a link controller aligned to the top's
       mean can be up to 65 ps off the arbiter's port registers.
     - serious
     - The arbiter's registers are balanced to the top's within the tree
       step's report (690.8 ps against a 637 to 722 ps spread at SS), and the
       request and grant budgets are timed flat and by sign-off against the
       top's reference with the arbiter's view.
     - sign-off ``slack`` on ``request_*`` and ``grant_*``, and ``make
       flat-timing``
   * - 25
     - By the plan's own stage table the quadrant pin comes at 426 ps at SS,
       not the 390 ps that the flat derivation used, and the arbiter's latest
       register at about 816 ps, so the structure cannot keep every register
       under the flat limit of 800 ps.
     - serious
     - The derivation now uses the table's sums and states that the flat
       limit is missed by that margin. The limit stays, and the miss stays
       open with its figure.
     - ``make flat-timing``
   * - 26
     - The arbiter's latest register and a top branch on its node lie about
       127 ps apart at SS, and the node means alone span 85 ps, so the flat
       skew limit of 100 ps cannot hold.
     - serious
     - None in the distribution, as for row 21. The flat skew stays open with
       its figure.
     - ``make flat-timing``
   * - 27
     - The link controller shares no clock path with the slice, so the 5%
       derate on the whole path to the arbiter's registers (about 27 ps of
       setup at SS and 17 ps of hold at FF) falls inside the 650 ps request
       budget, and moving the arbiter's clock can only trade setup for hold.
     - serious
     - None yet. The fix is in the arbiter's own request budget, which would
       have to hold the derate, and the arbiter closed again. The request
       inputs' margins are sign-off figures of the top.
     - sign-off ``slack`` on ``request_*``
   * - 28
     - The arbiter's fourth tap delay gains about 23 ps of setup at SS and
       costs about 16 ps of hold at FF on the request inputs, which leaves
       the hold margin near zero, and it costs the grant registers the same
       setup. No run showed either.
     - minor
     - The delay stays. At global route in route-16 the request inputs met
       setup by 5.3 ps at SS (chain-1: -12.3 ps) and hold met the repair's
       10 ps margin at FF. The grant paths had 140 ps of setup slack in
       route-15. The routed figures are still to be read in sign-off.
     - sign-off ``slack`` on ``request_*`` and ``grant_*``
   * - 29
     - The plan let a link controller clock its registers up to 50 ps off
       the slice's mean arrival, but the request inputs' window is only a few
       ps wide at each end, so such an offset misses setup or hold by about
       40 ps.
     - serious
     - The clocking section now charges any offset of the controller's clock
       from the mean arrival to its own budgets (interface specification,
       section Top ports).
     - the specification's clocking section and the integration notes
   * - 30
     - Read late at SS, a quadrant's registers sit about 37 ps after the top's
       own, which would cost the lane inputs part of their budget and break
       the 30 ps minimum delay at FF.
     - minor
     - None. The sum mixed an early tree figure into a late one. The tree
       step measures each partition with its view's insertion against every
       branch, and the quadrants lie inside the branches' spread (669 to 689
       ps against 636 to 720 ps at SS in route-16). The lane inputs are
       timed by sign-off.
     - the tree step's report and sign-off ``slack``
   * - 31
     - Balance by structure fails where the cells or wires of two paths
       differ (zig-zag chains, pads standing for chain stages, the 79 um
       north stages, the arbiter's chain standing for tree depth), and the
       spread scales by 0.74 from SS to FF, not 0.64.
     - minor
     - The structure matches buffers and stage lengths, not wire direction.
       The section keeps the tree step's figures at both corners, which come
       from the placed wires, and sign-off reads both corners routed.
     - the tree step's report and sign-off ``clocks``
   * - 32
     - With the trunk 20 um off the column, the root lies 79 um from the
       clock pin and each tap 80 um from the trunk, not 51 and 65 um, and the
       zig-zag chains swing on every stage to within 3 um of the core's edge.
     - minor
     - The section now gives the moved geometry. The chain builder stops
       with FLW 777 if a swing would leave the core.
     - the tree step of route-16
