==========================
Surgeonfish-XBAR interface
==========================

The slice has four interfaces to the line cards' link controllers (ingress,
egress, request and grant), a register ring for configuration and status, and
scan. Ingress, egress, request and grant run on ``core_clk``, and the ring runs
on ``ring_clk``, which is asynchronous to it.


Conventions
===========

Edge n is the n-th rising edge of ``core_clk``, and cycle n is the period that
begins at edge n. A register loaded at edge n shows its new value in cycle n,
and an input driven in cycle n is sampled at edge n+1. Ring edges and ring
cycles are counted in the same way on ``ring_clk``. The field of port or index
i in a vector of W-bit fields sits at bits [W*i+W-1 : W*i].

The following symbols are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Symbol
     - Meaning
   * - N
     - ``STAGING_CELLS``, 8 (16 allowed)
   * - D
     - ``schedule_offset`` in force in the core, 3 to N-1
   * - T0
     - a snapshot edge (arbiter phase 0)
   * - G
     - the cycle in which a grant is shown, G = T0+7
   * - S
     - slot start, the edge at which the quadrants load the selects for a
       match, S = G + 8D + 1
   * - F
     - the first edge at which ``core_rst_n`` is sampled low
   * - R
     - the first edge after F at which ``core_rst_n`` is sampled high


Top ports
=========

Each port has the driver ``BUFx4_ASAP7_75t_L`` and a load of 5 fF. Input and
output budgets count from the mean clock arrival at the slice's registers, and
minimum delays are 0. The clock of a link controller must therefore reach its
registers with the slice's mean insertion delay at each corner. Any offset of
its clock from that arrival, early or late, comes out of its own budgets
(ingress, egress, request and grant), because the slice leaves no margin for
it. The insertion delay at each corner is a figure of the routed top's
sign-off, which the integration notes carry once the top is routed.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 8 18 37

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - south
     - 1.0 ns (``func``), 10 ns (``shift``)
     - core clock
   * - ``ring_clk``
     - in
     - 1
     - south
     - 10 ns
     - ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - south
     - input 500 ps
     - synchronous active-low reset of the core domain
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - input 40% of 10 ns
     - synchronous active-low reset of the ring domain
   * - ``ingress_valid``
     - in
     - 32
     - west
     - input 450 ps
     - input i carries a beat in this cycle (bit i)
   * - ``ingress_sop``
     - in
     - 32
     - west
     - input 450 ps
     - the beat of input i is the first of a cell
   * - ``ingress_data``
     - in
     - 2,048
     - west
     - input 450 ps
     - 64 bits per input, and the first beat carries the destination output
       in bits [4:0] of its field
   * - ``egress_valid``
     - out
     - 32
     - east
     - output 500 ps
     - output o carries a beat in this cycle (bit o)
   * - ``egress_sop``
     - out
     - 32
     - east
     - output 500 ps
     - the beat of output o is the first of a cell
   * - ``egress_data``
     - out
     - 2,048
     - east
     - output 500 ps
     - 64 bits per output, forwarded unchanged
   * - ``request_valid``
     - in
     - 32
     - south
     - input 650 ps
     - input i sends a request message in this cycle (bit i)
   * - ``request_set``
     - in
     - 32
     - south
     - input 650 ps
     - 1 sets the request bit of input i, 0 clears it
   * - ``request_output``
     - in
     - 160
     - south
     - input 650 ps
     - the output o of input i's message, 5 bits per input
   * - ``grant_valid``
     - out
     - 32
     - south
     - output 650 ps
     - input i is granted in this cycle (bit i)
   * - ``grant_output``
     - out
     - 160
     - south
     - output 650 ps
     - the granted output, 5 bits per input, 0 when not granted
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - south
     - input 40% of 10 ns
     - ring message in (see Ring)
   * - ``ring_in_hop``, ``ring_in_address``, ``ring_in_data``
     - in
     - 3, 8, 32
     - south
     - input 40% of 10 ns
     - ring message in
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1 each
     - south
     - output 40% of 10 ns
     - ring message out
   * - ``ring_out_hop``, ``ring_out_address``, ``ring_out_data``
     - out
     - 3, 8, 32
     - south
     - output 40% of 10 ns
     - ring message out
   * - ``scan_en``
     - in
     - 1
     - south
     - held 0 in ``func``, 1 in ``shift``
     - scan enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 57
     - south
     - input 40% of 10 ns (``shift``)
     - chain inputs, [9:0] row 1, [19:10] row 2, [29:20] row 3, [39:30]
       row 4, [47:40] arbiter, [56:48] top (56 is the top's ring chain).
       A quadrant chain passes one head register in the top first.
   * - ``scan_out``
     - out
     - 57
     - south
     - output 40% of 10 ns (``shift``)
     - chain outputs, in the same order

Chain k of a level holds the flops of one clock domain. In each level the last
chain is the ``ring_clk`` chain and the others are ``core_clk`` chains. Each
chain inverts the data at each flop, because SDFHx1 has only a QN output.


Cells
=====

A cell is 8 beats on one input. The first beat has sop high, and bits [4:0] of
its data carry the destination output, which must be the output of the grant
that the cell answers. The slice reads that field only to steer the cell and
to check it at its output (see Lane faults), and forwards all 64 bits of each
beat unchanged. A beat counts only while its
valid is high, so the beats of a cell may have gaps. A valid beat without sop
outside a cell is ignored.

At egress, beat b of the cell for slot start S is shown in cycle S+5+b, so the
8 beats are back to back in cycles S+5 to S+12 with sop in cycle S+5. Cells for
one output in consecutive slots follow each other without a gap.

In a cycle without a beat, ``egress_valid`` and ``egress_sop`` are 0 and
``egress_data`` holds its last value, except that it is free from cycle F+2 of
a core reset until the output's next beat. After power-up it is unknown until
the output's first beat.

A slot whose cell is not present at S is a late slot. In A0 it goes out like a
cell, with valid high for 8 cycles and sop in the first, and all 8 data beats
equal the last word read from that input's staging SRAM in that quadrant (beat
7 of the last cell read there, unknown if none since power-up). The destination
check below applies to it as to any cell, so it is suppressed when bits [3:0]
of that word differ from the output's index. In B0 a late slot shows nothing
(valid and sop 0, data held), and the late-cell flag of the quadrant is set.

Lane faults
-----------

Each quadrant keeps, for each of its inputs, a count of the cells written and
a count of the slots read, 4 bits each with N = 8. A cell is present at S when
the written count leads the read count by 1 to N. The read count advances at
every scheduled slot, and a late cell that arrives afterwards is discarded and
advances the written count, so that the counts meet again.

A lane is lost when a scheduled slot finds the read count already N-1 ahead of
the written count. That slot and every later slot of the lane are late slots,
neither count moves, and every cell that arrives is discarded without setting
an overflow flag. The lane stays lost until it is realigned or the core is
reset.

At the quadrant's output register, the first beat of each cell is checked
against the output. A valid beat with sop whose data bits [3:0] differ from
the quadrant's local output index (o mod 16) is suppressed with the rest of
its cell. The output then shows nothing for the slot (valid and sop 0, data
held at egress), exactly as for a B0 late slot. This keeps a cell that is out
of step with its slots, after a lost link cell, an extra cell or a cut-short
cell, from leaving on another output.

A lane fault (a lane becoming lost, or a suppressed cell) sets the lane-fault
flag of the quadrant (STATUS bit 17). The lanes are realigned at a slot start
whose schedule carries no match while the delay line holds none for a later
slot and no match can be made in the slot being computed. At that edge every
lane of every quadrant empties its FIFO (the written count takes the read
count), leaves the lost state, and discards a cell that is being written.
Under traffic this happens only while matching is held off, so recover from a
lane fault as follows.

#. Write 0 to CONTROL.
#. Wait at least D+2 slots after the write of 0 is performed (the delay line
   empties and a realigning slot passes).
#. Write 1 to CONTROL, and write one to STATUS bit 17 of the quadrant.

The request matrix is kept, so matching resumes with the requests that the
line cards hold. A cell of a faulted lane is lost, together with the cells
granted to that lane until the realignment. A lane that is out of step because
a cell was lost or cut short also comes back in step by itself once its FIFO is
empty at one of its slots, because the next cell to arrive is then taken as
late and dropped. A lane that holds an extra cell stays out of step until the
lanes are realigned. Realignment also happens during
the holdoff after a core reset and while an offset change holds matching off.


Requests and grants
===================

A request message from input i is driven in one cycle with ``request_valid[i]``
high. With ``request_set[i]`` high it sets bit (i, o) of the request matrix,
where o is ``request_output[5i+4:5i]``, and with it low it clears that bit. A
match does not clear a bit. Each input sends at most one message per cycle, and
later messages win in order.

A grant is shown for one cycle only. In that cycle ``grant_valid[i]`` is 1 and
``grant_output[5i+4:5i]`` is the output o. In all other cycles both are 0. The
grant tells input i that its next cell must go to output o.

The slot phase is fixed by the core reset. Snapshots are taken at edges
R+2+8k, and grants appear only in cycles R+9+8k.

.. list-table:: Timing relations
   :header-rows: 1
   :widths: 55 45

   * - Relation
     - Cycle or edge
   * - request message driven
     - cycle r, sampled at edge r+1
   * - request matrix updated
     - edge r+2
   * - message first counted in a snapshot
     - the first snapshot edge T0 at or after r+3
   * - a snapshot at T0 contains
     - all messages sampled at or before edge T0-2
   * - grant shown
     - cycle G = T0+7 only
   * - grant latency G - r, request unopposed and matching enabled
     - 10 to 17 cycles (target 24)
   * - slot start of the grant's cell
     - edge S = G + 8D + 1
   * - earliest first beat of the cell at ingress
     - driven in cycle G+1
   * - latest eighth beat of the cell at ingress
     - driven in cycle S-5 = G + 8D - 4
   * - latest first beat with back-to-back beats
     - driven in cycle S-12 = G + 8D - 11
   * - beat b of the cell at egress
     - cycle S+5+b
   * - first beat at egress, from slot start
     - cycle S+5, which is G + 8D + 6 (target S+6)

As an example with D = 4 and a snapshot at edge 0, a request driven in cycle
-3 is granted in cycle 7. The cell's first beat may be driven from cycle 8 to
cycle 28, its eighth beat by cycle 35, and it leaves egress in cycles 45 to 52.

A request that contends with others is granted later. The bound for each case
is derived in the specification (section Cycle budgets, Grant latency).


Line card duties
================

Each line card must do the following for its input i.

#. Send one cell for each grant, in the order of the grants, with the granted
   output in bits [4:0] of the first beat.
#. Drive the first beat no earlier than cycle G+1 and the eighth beat no later
   than cycle G + 8D - 4. With back-to-back beats that leaves 8D - 11 cycles
   from the grant to the first beat (13 at D = 3, 21 at D = 4, 45 at D = 7),
   which must cover the link in both directions.
#. Keep the request bit in step with the cells. At each snapshot, the input's
   cells for output o that have not been granted must be at least as many as
   the snapshots that contain bit (i, o) and whose grants have not yet been
   shown, this snapshot included.
#. After a core reset, send the requests again, because the matrix starts
   empty, and take the cells granted before the reset as lost. A cell for a
   grant shown before the reset may be sent within its allowance or not at all.

Rule 3 means that the bit for the last cell of an output must be in exactly one
snapshot. For a snapshot at T0, drive the set so that it is sampled at edge
T0-2 at the latest, and drive the clear so that it is sampled at edge T0-1.
The clear may be sampled as late as edge T0+6 and still leave snapshot T0+8
clear. If no grant is shown in cycle T0+7, set the bit again for a later
snapshot.

Rule 3 is stated at the slice's pins. A line card sees a grant L1 cycles after
the pins show it, and its messages reach the pins L2 cycles after it drives
them, so it must count as unanswered every snapshot that may contain its bit
and whose grant or absence of a grant it has not yet seen. Each such snapshot
reserves one queued cell, and the bit must be cleared before any snapshot for
which no unreserved cell is left. As an example with D = 7 and L1 = L2 = 10,
a card with two cells for an idle output whose bit is in the snapshot at edge
0 must have its clear sampled by edge 14, so it drives the clear by cycle 3,
before it has seen the grant of cycle 7. A card that clears only once a grant
leaves it one cell sees the first grant in cycle 17, and its clear is sampled
at edge 28. The bit is then in the snapshots at 0, 8, 16 and 24, and two of
the four grants have no cell.

.. list-table:: Last cell, snapshot at T0
   :header-rows: 1
   :widths: 20 45 35

   * - Cycle
     - Line card
     - Slice
   * - T0-3
     - drives the set message
     - samples it at edge T0-2
   * - T0-2
     - drives the clear message
     - samples it at edge T0-1
   * - T0
     -
     - the snapshot contains bit (i, o), snapshot T0+8 will not
   * - T0+7
     - sends the cell if granted, else sets the bit again later
     - shows the grant if (i, o) was matched


Ring
====

The ring is a daisy chain of register stages on ``ring_clk``, one per node. A
message sampled at ``ring_in`` at ring edge n is on ``ring_out`` in ring cycle
n+5. You may send one message in each ring cycle.

.. list-table:: Ring nodes
   :header-rows: 1
   :widths: 15 45 40

   * - Hop
     - Node
     - Registers
   * - 0
     - ``u_arbiter``
     - CONTROL, OFFSET
   * - 1
     - ``u_quadrant_in0_out1`` (inputs 0 to 15, outputs 16 to 31)
     - STATUS
   * - 2
     - ``u_quadrant_in1_out1`` (inputs 16 to 31, outputs 16 to 31)
     - STATUS
   * - 3
     - ``u_quadrant_in1_out0`` (inputs 16 to 31, outputs 0 to 15)
     - STATUS
   * - 4
     - ``u_quadrant_in0_out0`` (inputs 0 to 15, outputs 0 to 15)
     - STATUS
   * - 5
     - top node
     - IDENT

.. list-table:: Message fields
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - a message is present in this ring cycle
   * - write
     - 1
     - 1 for a write, 0 for a read
   * - hop
     - 3
     - the node number as sent, decremented by each node passed
   * - address
     - 8
     - register address in the node
   * - data
     - 32
     - write data, or the read data on return
   * - ack
     - 1
     - sent as 0, set by the addressed node if it performed the access

To reach a register you send a message with hop set to its node's number. A
node acts on a message whose hop is 0. It performs the access if it can,
sets ack to 1 if it did and to 0 if it did not, and sets hop to 7. A node passes
a message with hop 7 unchanged and decrements any other hop. A performed read
returns the register in data, and all other messages keep their data. A message
sent with hop 6 reaches no node and returns with hop 0 and ack as sent. In a
ring cycle without a message ``ring_out_valid`` is 0 and the other ``ring_out``
fields hold their last value, except at ring edges at which ``ring_rst_n`` is
sampled low, which may change them. They are meaningful only while
``ring_out_valid`` is 1.

Register map
------------

Unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 9 10 17 13 11 10 20

   * - Hop
     - Address
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0
     - 0x00
     - CONTROL
     - [0] ``matching_enable``
     - read, write
     - 0
     - ring
     - 1 lets the arbiter match
   * - 0
     - 0x01
     - OFFSET
     - [3:0] ``schedule_offset``
     - read, write
     - 4
     - ring
     - D, legal from 3 to N-1
   * - 1 to 4
     - 0x00
     - STATUS
     - [15:0] overflow of local input 0 to 15
     - read, write 1 to clear
     - 0
     - core
     - a cell was dropped at a full FIFO
   * - 1 to 4
     - 0x00
     - STATUS
     - [16] late cell
     - read, write 1 to clear
     - 0
     - core
     - a slot of this quadrant was late (B0), reads 0 in A0
   * - 1 to 4
     - 0x00
     - STATUS
     - [17] lane fault
     - read, write 1 to clear
     - 0
     - core
     - a lane of this quadrant became lost, or a cell was suppressed at an
       output (see Lane faults)
   * - 5
     - 0x00
     - IDENT
     - [31:0]
     - read only
     - 32'h5842_2000
     - constant
     - identification

Local input k of a quadrant is input k of the slice in hops 1 and 4, and input
16+k in hops 2 and 3. The overflow flag of input i for a cell to output o is
therefore in the node of input half i/16 and output half o/16. The STATUS
flags are reset by the core reset and are not affected by the ring reset.

.. list-table:: Access outcomes
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - read or write CONTROL, read OFFSET, read IDENT
     - performed (ack 1), also during a core reset
   * - write OFFSET with a value from 3 to N-1
     - performed (ack 1), also during a core reset
   * - write OFFSET with any other value
     - not performed (ack 0), the register is unchanged
   * - read or write STATUS, core out of reset
     - performed (ack 1), and a write clears the flags whose data bit is 1
   * - read or write STATUS, core in reset
     - not performed (ack 0), data unchanged, no flag cleared
   * - write IDENT, or any address not in the map
     - not performed (ack 0), data unchanged, nothing changes

Values cross between the domains through synchronizers, so a change is seen on
the other side after a short, bounded delay. The ring period must be at least
5 core periods (it is 10).

.. list-table:: Crossing delays
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Seen
   * - a write to CONTROL or OFFSET, performed at ring edge w
     - in the core within 5 core cycles after w, acting from the next snapshot
   * - a flag set in the core
     - by any read that reaches its node at the fourth ring edge after the
       set or later
   * - a write of one to a STATUS bit, performed at ring edge w
     - flag cleared in the core within 5 core cycles after w
   * - the start or end of a core reset (edge F+2 or R+2)
     - by any STATUS access that reaches its node at the fourth ring edge
       after it or later

Within those windows the order is free, and your test must accept either
outcome.


Resets
======

Apply both resets at power-up, each for at least one sampled edge. Each domain
can also be reset alone, with the results below. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behavior
   * - core registers
     - reset at edges F+2 to R+1, in normal operation from edge R+2 (the
       reset pipeline is two registers deep)
   * - ingress and request pins
     - transfers sampled at edges F+2 to R+1 are ignored, those sampled at F
       and F+1 are flushed at F+2, and transfers sampled from edge R+2 are
       accepted
   * - egress
     - ``egress_valid`` and ``egress_sop`` are 0 from cycle F+2, so a cell
       under way is cut short. ``egress_data`` is free from cycle F+2 until
       the output's next beat
   * - grant
     - ``grant_valid`` and ``grant_output`` are 0 from cycle F+2
   * - state
     - request matrix, snapshot, masks, pointers, delay line, FIFO indices,
       STATUS flags and everything in flight are cleared
   * - grant holdoff
     - the snapshots at R+2+8k for k = 0 to N-1 produce no match, so the first
       possible grant is in cycle R+2+8N+7 (R+73 with N = 8)
   * - cell holdoff
     - cells whose sop is sampled at edges up to R+1+8N (R+65) are discarded,
       and cells whose sop is sampled from edge R+2+8N are accepted
   * - configuration
     - the core loads CONTROL and OFFSET from the ring's held values as the
       reset ends, and they are in force before the holdoff ends
   * - ring
     - keeps running, and only STATUS accesses are refused

Cells granted before the reset are not delivered, and the line cards send
their requests again. A request sampled at edge R+2, the first that is
accepted, enters the snapshot at R+10 but cannot be matched before R+66.

Ring reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behavior
   * - ring registers
     - reset at each ring edge at which ``ring_rst_n`` is sampled low, and in
       normal operation from the first ring edge at which it is sampled high
   * - ring messages
     - messages on the ring are lost, and ``ring_out_valid`` is 0 from the
       first reset edge
   * - configuration
     - CONTROL and OFFSET return to 0 and 4, and the core loads these defaults
       from the first reset edge on, and at the latest within 5 core cycles
       after the first ring edge after the reset
   * - matching
     - stops from the first snapshot after the core first loads the defaults,
       while matches already in the delay line are applied with the offset in
       force, and a changed offset is taken once the delay line is empty
   * - STATUS flags
     - kept in the core, and readable again after the reset
   * - data path
     - not affected, so cells already granted keep moving

A write performed just before a ring reset may take effect in the core although
its returning message is lost. A message sampled at the first ring edge after
the reset is handled normally, except that a STATUS access to hop 1 in it is
refused (ack 0). A write performed at that edge is loaded by the core like any
other, because the write and the toggle flip after the reset share one
toggle change.


Where transfers meet
====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - set or clear sampled at edge T0-1, which updates the matrix at the
       snapshot edge
     - the snapshot at T0 has the old value, and the message counts from
       snapshot T0+8
   * - set of a bit sampled at edge m and its clear at m+1
     - the bit is in a snapshot only if one is taken at edge m+2, and then in
       that one only
   * - clear of a bit sampled at edge m and its set at m+1
     - the bit is absent from a snapshot at m+2 and present from m+3 on
   * - a message for a bit that is being matched
     - the match stands, and the message counts from the next snapshot
   * - SRAM read and write of one word
     - does not happen, because a cell is read only once present and the full
       test keeps a new cell out of the slot under read (difference N-1 at
       edges S+1 to S+8)
   * - a cell that completes during its slot (8th beat written at S or
       later)
     - the slot is a late slot, the cell is written but never read, and the
       next cell keeps its slot
   * - a late cell (sop decided after S)
     - its slot was a late slot, the cell is discarded, the write index
       advances after its eighth beat, and the next cell keeps its slot
   * - a cell at a full FIFO (more cells than grants)
     - discarded, the write index is held, and the overflow flag of that input
       in that quadrant is set
   * - sop inside an unfinished cell
     - the unfinished cell is dropped, and the new cell takes its place in
       the FIFO and its slot. A line card that cuts a cell short must send the
       same cell again. Otherwise the following cells reach their slots one
       early and every one whose destination differs from the slot's output
       is suppressed, until the FIFO is empty at one of the lane's slots, after
       which one late cell is dropped and order returns, or until the lanes
       are realigned
   * - a cell lost on the link, the following cells already stored
     - the next cell is read in the lost cell's slot and is suppressed unless
       it has the same destination. Later cells of the lane stay out of step
       in the same way until the FIFO is empty at one of the lane's slots or
       the lanes are realigned
   * - an extra cell without a grant
     - stored if the FIFO has room, after which each later cell of the lane
       is read one slot late and suppressed unless its destination matches,
       until the lanes are realigned. At a full FIFO it is discarded and the
       overflow flag is set.
   * - a scheduled slot with the read count N-1 ahead
     - the slot is late and the lane becomes lost (see Lane faults)
   * - a cell whose sop is sampled at edge S-3 or earlier, S being a
       realigning slot start
     - discarded, because the FIFO is emptied at S. A cell whose sop is
       sampled from edge S-2 on is stored.
   * - a late cell that arrives after its lane was realigned
     - stored as a new cell, so that it is read in the lane's next slot and
       suppressed unless its destination matches
   * - core reset during a transfer
     - an ingress cell cut short is discarded and its later beats, having no
       sop, are ignored. An egress cell is cut short at cycle F+2, and
       messages and grants in flight are lost.
   * - ring reset during a transfer
     - the message is lost (see Ring reset alone)
   * - ring access to STATUS during a core reset
     - not performed (ack 0), data unchanged
   * - a ring write to CONTROL or OFFSET as a core reset ends
     - the core ends on the written value within 5 core cycles after the
       later of the write and edge R+2. No match is made during the holdoff,
       so the order makes no difference at the ports.
   * - a flag set in the core cycle in which a write of one clears it
     - the set wins, so no event is lost
   * - a flag set while a read of it is on the ring
     - order free within the window in Crossing delays
   * - illegal offset write
     - not performed (ack 0), OFFSET and the core unchanged
   * - unknown address
     - not performed (ack 0), data unchanged, hop 7 on return
   * - an OFFSET write while matches are pending
     - no match is made from the first snapshot after the core loads the new
       value. The pending matches are applied with the old offset, the core
       takes the new one at the first phase-0 edge with the delay line empty,
       and matching resumes with the following slot if enabled.

To change the offset under traffic, write 0 to CONTROL, write OFFSET and write
1 to CONTROL. Each grant after the change uses the new offset, and the line
cards must hold to its allowance from the first such grant.


Partition ports
===============

The partitions are tested in place through the top. Their ring ports match the
top's, and their budgets are derived in the specification (section Port
budgets).

.. list-table:: ``xbar_quadrant``
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and ring reset
   * - ``core_rst_n``
     - in
     - 1
     - south
     - one register stage after the top's pin
   * - ``lane_in_valid``, ``lane_in_sop``
     - in
     - 16 each
     - west
     - valid only for cells of this quadrant's output half
   * - ``lane_in_data``
     - in
     - 1,024
     - west
     - beats of the lanes
   * - ``lane_out_valid``, ``lane_out_sop``
     - out
     - 16 each
     - east
     - beat b in cycle S+4+b, 0 for an output without a cell from this
       quadrant
   * - ``lane_out_data``
     - out
     - 1,024
     - east
     - meaningful only while valid is 1
   * - ``schedule_load``
     - in
     - 1
     - south
     - high in cycle S-1, so that the selects load at S
   * - ``schedule_valid``
     - in
     - 16
     - south
     - local output o takes a cell from this quadrant's input half (bit o)
   * - ``schedule_input``
     - in
     - 64
     - south
     - 4 bits per local output, the local input
   * - ``schedule_realign``
     - in
     - 1
     - south
     - high only with ``schedule_load``, to realign every lane at S
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 46 each
     - south
     - ring stage of hops 1 to 4
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - south
     - chains 0 to 8 on ``core_clk``, chain 9 on ``ring_clk``

.. list-table:: ``xbar_arbiter``
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and ring reset
   * - ``core_rst_n``
     - in
     - 1
     - south
     - one register stage after the top's pin
   * - ``request_valid``, ``request_set``, ``request_output``
     - in
     - 32, 32, 160
     - south
     - as at the top, wired straight from the top's pins
   * - ``grant_valid``, ``grant_output``
     - out
     - 32, 160
     - south
     - as at the top
   * - ``schedule_load``
     - out
     - 1
     - north
     - high in cycle T0+4 of each slot
   * - ``schedule_valid``
     - out
     - 32
     - north
     - output o was matched D slots earlier (bit o), 0 outside the load cycle
   * - ``schedule_input``
     - out
     - 160
     - north
     - 5 bits per output, the matched input, meaningful in the load cycle only
   * - ``schedule_realign``
     - out
     - 1
     - north
     - high with ``schedule_load`` when the lanes are to be realigned
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 46 each
     - south
     - ring stage of hop 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
