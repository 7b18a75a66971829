==============================
Surgeonfish-XBAR specification
==============================

Surgeonfish-XBAR is a 32-port crossbar slice with 64-bit ports and its
request-grant arbiter, built in ASAP7 for a 1.0 GHz core clock. The fabric
chip carries eight slices as independent planes, and each line card spreads its
cells across all eight. A slice switches one 64-byte cell (8 beats of 64 bits)
per port in each 8-cycle slot, which is 64 bits per port per cycle or
2,048 Gb/s per slice.

In each slot the arbiter matches inputs to outputs and returns the match to
the line cards as grants. The line cards then send the granted cells, which
reach the slice skewed by their links, so each quadrant holds them in staging
FIFOs. D slots after the match the crossbar moves each cell to its output. D is
the ring register ``schedule_offset``. The structure follows the pipelined
multiplexer crossbar of "CMOS Crossbar" (Wu, Tsui and Hamdi), slides 12 and 13,
with four sub-crossbars, a final 2:1 merge and a register stage that drives the
long input lines. Slide 11 of the same document shows why repeaters alone do not
meet the cycle on those lines.

Revision A0 is built from the RTL. Revision B0 differs from A0 in metal and via
layers only, and both revisions are delivered. Cycle and edge numbers follow
the convention of the interface specification (Surgeonfish-XBAR interface,
section Conventions), which also lists the ports and registers.


Levels
======

The slice is a hierarchy of three levels. A level's name is used for its RTL
module, its sign-off configuration and its limits file.

.. list-table::
   :header-rows: 1
   :widths: 18 10 28 44

   * - Level
     - Instances
     - First estimate
     - Contents
   * - ``xbar_quadrant``
     - 4
     - 24,000 to 26,000 cells and 16 SRAMs each
     - staging FIFOs, and pipelined 16:1 mux trees from 16 inputs to 16
       outputs
   * - ``xbar_arbiter``
     - 1
     - 19,000 cells
     - request matrix, three grant-accept iterations, schedule delay line and
       grant registers
   * - ``xbar_slice``
     - top
     - 10,000 cells of its own
     - ingress and line registers, schedule pipeline, 2:1 merge and egress
       registers, reset pipeline and the top ring node

A quadrant is named by its input half and its output half. The quadrants are
identical and carry no identity straps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - Instance
     - Inputs
     - Outputs
     - Row (north to south)
     - Ring hop
   * - ``u_quadrant_in0_out0``
     - 0 to 15
     - 0 to 15
     - row 1
     - 4
   * - ``u_quadrant_in1_out0``
     - 16 to 31
     - 0 to 15
     - row 2
     - 3
   * - ``u_quadrant_in1_out1``
     - 16 to 31
     - 16 to 31
     - row 3
     - 2
   * - ``u_quadrant_in0_out1``
     - 0 to 15
     - 16 to 31
     - row 4
     - 1
   * - ``u_arbiter``
     - all
     - all
     - south of row 4
     - 0
   * - top node
     - none
     - none
     - top level
     - 5

All sizes come from the package ``xbar_pkg``, and no level has a parameter
that its parent overrides. ``STAGING_CELLS`` is the one sizing parameter. You
may raise it from 8 to 16 if the trial floorplans allow, and you change it in
the package only.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constant
     - Value
     - Use
   * - ``PORTS``
     - 32
     - ports of the slice
   * - ``QUADRANT_PORTS``
     - 16
     - inputs and outputs of a quadrant
   * - ``BEAT_BITS``
     - 64
     - data bits of a beat
   * - ``CELL_BEATS``
     - 8
     - beats of a cell, and cycles of a slot
   * - ``PORT_BITS``
     - 5
     - width of a port number
   * - ``STAGING_CELLS``
     - 8
     - cells per staging FIFO (16 allowed)
   * - ``CELL_INDEX_BITS``
     - 3
     - log2 of ``STAGING_CELLS``
   * - ``STAGING_WORDS``
     - 64
     - words per staging SRAM
   * - ``OFFSET_MIN``, ``OFFSET_MAX``
     - 3, ``STAGING_CELLS`` - 1
     - legal ``schedule_offset``
   * - ``OFFSET_RESET``
     - 4
     - ``schedule_offset`` after a ring reset
   * - ``QUADRANT_CHAINS``
     - 10
     - scan chains of a quadrant
   * - ``ARBITER_CHAINS``
     - 8
     - scan chains of the arbiter
   * - ``SLICE_OWN_CHAINS``
     - 9
     - scan chains of the top's own flops
   * - ``SLICE_CHAINS``
     - 57
     - scan pins of the top in each direction
   * - ``IDENT``
     - 32'h5842_2000
     - identification register ("XB", 32 ports, revision 0)


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - 1.0 GHz, setup at SS (0.63 V, 100 C) with maximum RC, hold at SS and FF
   * - Ring clock
     - 100 MHz, asynchronous to the core clock
   * - Scan shift
     - 100 MHz on both clocks
   * - Uncertainty
     - 30 ps for setup and 8 ps for hold on both clocks in both modes
   * - Derates
     - 5% on cells and nets, 10% on SRAM instances
   * - Threshold voltage
     - LVT unrestricted, SLVT on at most 25% of cells
   * - Throughput
     - 2,048 Gb/s at full load
   * - Egress latency
     - first beat at egress within 6 cycles of its slot start
   * - Grant latency
     - within 24 cycles of the request, for a request that meets no other
       request for its input or output
   * - Static IR drop
     - 3% per rail over both levels together
   * - Spares
     - at least 2% of the instances of each level, and every point of the
       core within 20 um of a spare group
   * - Routing
     - partitions to M6, the top to M7, M8 and M9 for supply

The modes are ``func`` and ``shift`` at each level. In ``func`` the scan
enable is held at 0 and scan capture is timed by it. In ``shift`` the scan
enable is held at 1 and both clocks run at 10 ns.

Each clock domain has a separate synchronous, active-low reset, because no ASAP7
scan flop has an asynchronous reset. ``core_rst_n`` passes through the register
``core_reset_pipe`` in the top's south strip, which drives the partitions'
``core_rst_n`` pins and the top's second-stage copies. Each partition
registers its pin once more. As a result, ``core_rst_n`` sampled low at edge n
resets all core registers at edge n+2, at all levels. ``ring_rst_n`` has no
pipeline. Data-path registers (the 64 data bits, SRAM address and data, and the
schedule input fields) have no reset, while all valid, sop, state, counter,
flag and pointer registers have one.


Data path
=========

Ingress and staging
-------------------

The first beat of a cell carries its destination output in data bits [4:0]. The
slice reads that field only to steer the cell and to check it at the quadrant's
output register, and forwards all 64 bits of each beat unchanged. Each input's ingress register at the west pin latches bit 4 at
sop. The line register one edge later raises the lane valid of only that output
half's quadrant for the whole cell, so each quadrant receives only the cells
for its outputs. Both quadrants of an input half see the same data and sop.

Inputs 0 to 15 feed rows 1 and 4 at the two ends of the column, and inputs 16
to 31 feed rows 2 and 3. Each line register drives its two rows through a lane
driver in front of each quadrant pin (see Top), so its long line runs up the
west strip between the two drivers.
In the table, e is the edge at which a beat is sampled at the ingress pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Level
     - Stage
   * - e
     - top
     - ingress register at the west pin (valid, sop, data, output half)
   * - e+1
     - top
     - line register, with a separate lane valid for each output half
   * - e+2
     - quadrant
     - lane register at the quadrant's west pins
   * - e+3
     - quadrant
     - SRAM write, and the write controller's decision at sop

Each quadrant input has a write controller, one two-port SRAM and a read
controller. The SRAM is ``fakeregfile_64x64`` behind the wrapper
``xbar_staging_ram``, with both clock pins on ``core_clk`` and the write mask
tied to ones. With ``STAGING_CELLS`` at 16 the wrapper selects
``fakeregfile_128x64``. Beat b of a cell goes to word {cell index, b}.

The write and read indices run free with one extra bit, so with N equal to
``STAGING_CELLS`` their difference (write minus read, modulo 2N) tells empty,
full and late apart. The write controller counts 8 valid beats from sop. Beats
with valid low are skipped. A sop inside an unfinished cell abandons that cell
without advancing the write index, and valid beats outside a cell are ignored.
At sop the controller decides as follows, using the indices before the edge.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Case
     - Test
     - Action
   * - holdoff
     - the reset holdoff is running
     - discard the cell, write index held
   * - lost
     - the lane is lost
     - discard the cell, write index held, no flag
   * - late
     - difference of N+1 or more (write index behind the read index)
     - discard the beats, write index advances after the eighth beat
   * - full
     - difference of N, or N-1 at a sop decided at an edge from S+1 to S+8
       of a slot in which the lane is read
     - discard the cell, write index held, overflow flag of the lane set
   * - accept
     - otherwise
     - write the beats, write index advances at the eighth beat

A cell counts as present once its eighth beat is written, so a read never
meets a word that is under write. The full test with N-1 keeps a new cell out
of the slot that is being read, so the SRAM does not read and write one word
in the same cycle. The read index advances at each scheduled slot, whether or
not the cell is present, so each cell keeps its slot and a late or missing cell
does not shift the cells behind it.

A cell is present at S when the difference is from 1 to N. A difference of
N+1 or more means that the read index leads, and the read side must never let
it lead by N, where the difference would read as full. So a scheduled slot
that finds the read index N-1 ahead makes the lane lost. The slot is late,
``lane_read`` stays 0, and neither index moves until the lane is realigned. The
quadrant's lane-fault flag is set in that cycle.

The arbiter marks the schedule of a slot with ``schedule_realign`` when the
slot has no match, no entry of the delay line holds one, and matching is held
off for the slot being computed, so that no grant is outstanding. At a slot
start with ``schedule_realign`` high, every write controller copies the read
index into its write index, drops the lost state and abandons a cell under
write. The next grant can appear no earlier than the following slot's phase
7, so its cell arrives after the realignment.

Read, mux trees, merge and egress
---------------------------------

Slot start S is the edge at which a quadrant's select registers load. A beat
carries 66 bits through the trees (data, sop and lane valid). The selects are
decoded to one-hot and pipelined beside the data. ASAP7 has no mux cell, so
each 4:1 stage is built from AO22 and OR cells. In the table, b is the beat
number from 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Level
     - Stage
   * - S
     - quadrant
     - select registers load, and each read controller loads
       ``lane_scheduled`` and ``lane_read`` and, if the lane is scheduled,
       advances its read index
   * - S+1+b
     - quadrant
     - SRAM samples read address {cell index, b}
   * - S+2+b
     - quadrant
     - input line register, which drives the lane across the quadrant
   * - S+3+b
     - quadrant
     - stage 1, a 4:1 mux for each output and group of four inputs
   * - S+4+b
     - quadrant
     - stage 2, a 4:1 mux for each output, which is the quadrant's output
       register
   * - S+5+b
     - top
     - 2:1 merge and egress register, so beat b is at egress in cycle S+5+b

Each read controller holds two registers for the slot. ``lane_scheduled`` is
set when one of the quadrant's outputs selects the lane, and ``lane_read`` is
set when, in addition, the cell is present. ``lane_read`` drives the SRAM read
enable. In A0 the lane valid follows ``lane_scheduled``, so a slot whose cell is
missing goes out with valid high and stale data. B0 moves the lane valid onto
``lane_read``.

The stage 2 register of each output checks the first beat of each cell. A
beat with valid and sop whose data bits [3:0] differ from the output's local
index is loaded with valid and sop low, and a suppress bit keeps the rest of
that cell's beats out until the next sop. Each such cell sets the lane-fault
flag. The compare is 4 bits against a constant beside the stage 2 mux, so it
costs no cycle. A cell is out of step with its slots only after a link error
or a line card fault (a lost cell, an extra cell or a cell cut short), and the
check keeps it from leaving on another output until the lanes are realigned.

The top merges each output's two quadrants. Its merge select loads at S+4 from
the schedule (the output's valid and input bit 4) and qualifies each quadrant's
lane valid, and the egress register loads at S+5. The first beat therefore
leaves 5 cycles after slot start against the 6-cycle target. The one spare
cycle is kept for a register in the merge channel, should the routed top need
it, and for nothing else.

Clock gating
------------

Clock gates switch only the 64 data bits of a register. Gated registers are the
top's ingress and line registers, the quadrant's lane and input line registers,
the stage 1 and stage 2 registers, the egress register and the ring's data
fields. Valid, sop and control flops run on the free clock with their
synchronous reset, because a gated valid register would hold a valid beat
through an idle slot. Each enable includes the level's internal reset, so that
a synchronous reset always reaches its flops. The gate is ``ICGx1_ASAP7_75t_L``
behind the wrapper ``xbar_clock_gate``, with its test enable on ``scan_en``.


Arbiter
=======

Request messages are registered at the arbiter's south pins with no logic
between pin and flop, and they update the 32x32 request matrix at the next
edge. A message from input i names an output o and sets or clears bit (i, o). A
match does not clear a bit. One message per input per cycle means no two
messages meet on one bit in the same cycle.

A phase counter, reset to 0, counts the 8 cycles of a slot. The work of phase k
happens at the edge before which the counter equals k, so for a slot whose
snapshot edge is T0 the phases fall on edges T0 to T0+7. After a core reset the
snapshot edges are R+2+8k.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Phase
     - Edge
     - Work
   * - 0
     - T0
     - snapshot of the request matrix, matched masks cleared,
       ``effective_enable`` sampled
   * - 1, 3, 5
     - T0+1, T0+3, T0+5
     - grant, in which each unmatched output picks the first requesting
       unmatched input at or after its grant pointer
   * - 2, 4, 6
     - T0+2, T0+4, T0+6
     - accept, in which each unmatched input picks the first granting output
       at or after its accept pointer, and matches, masks and pointers update
   * - 4
     - T0+4
     - schedule outputs load the delay line entry written D slots earlier,
       with ``schedule_load`` high for that cycle in each slot
   * - 7
     - T0+7
     - the match goes to the grant registers and into the delay line entry of
       this slot

A grant pointer moves to one past its accepted input, and an accept pointer to
one past its accepted output. One net, ``pointer_advance``, from one driver, is
the only enable of the pointer updates. In A0 it equals ``accept_phase``, so
the pointers move on an accept in any iteration. In B0 it becomes
``accept_phase`` and ``first_iteration``, so that they move only on an accept
in the first iteration. Both signals are registers in A0. Synthesis must keep
``pointer_advance`` as a separate net, because the B0 change re-drives it
without touching the other loads of ``accept_phase``.

A slot produces no match, no grant and an empty delay line entry when
``effective_enable`` is 0 at its phase 0. ``effective_enable`` is 1 when the
core copy of ``matching_enable`` is 1, the active offset equals the pending
one, and the reset holdoff is over. The holdoff covers the first
``STAGING_CELLS`` snapshots after a core reset.

Schedule delay line and offset
------------------------------

The delay line holds ``STAGING_CELLS`` entries of a valid bit and a 5-bit input
for each output, indexed by the slot number modulo ``STAGING_CELLS``. An entry
is written at phase 7 of slot j and read at phase 4 of slot j+D. A pending bit
per entry is set when the entry holds any match and is cleared when it is read,
and the line is empty when no pending bit is set.

You set D through the ring register OFFSET, which the core holds as its pending
offset. D is the core's active offset. It takes the pending value only at a
phase-0 edge while the delay line is empty and no match is in progress, and
matching stays stopped while the two differ. A change under traffic would
otherwise apply some matches twice and others not at all. An immediate
assertion in the RTL checks that the active offset never changes while an entry
is pending. Entries keep their valid bits after they are read, and a raised
offset points back at entries that were applied already, so an entry's valid
bits count only while its pending bit is set.

With the schedule of each slot the arbiter drives ``schedule_realign`` high
when the delay line is empty and ``effective_enable`` was 0 at the phase 0 of
the slot being matched. The entry read at that edge still counts as pending
until the edge, so a slot that carries a match is never a realigning slot.
``schedule_realign`` travels with ``schedule_load`` through the same registers
to every quadrant.

The arbiter launches each schedule 4 cycles early, and the top adds three
registers on the way to each quadrant, so that the quadrant's select registers
load at S. The registers are no more than about 190 um apart. Each copy
is a separate register at its place, and synthesis must not merge copies.
Each register stands in the channel of its stage, spread over the column's
width in the order of the quadrant pins that its bit reaches, and global
placement places the rest of the top around them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quadrant
     - T1 (edge T0+5)
     - T2 (edge T0+6)
     - T3 (edge T0+7)
   * - row 1, ``u_quadrant_in0_out0``
     - channel 3/4
     - channel 2/3
     - channel 1/2
   * - row 2, ``u_quadrant_in1_out0``
     - channel 3/4
     - channel 2/3
     - channel 2/3
   * - row 3, ``u_quadrant_in1_out1``
     - channel 4/arbiter
     - channel 4/arbiter
     - channel 3/4
   * - row 4, ``u_quadrant_in0_out1``
     - channel 4/arbiter
     - channel 4/arbiter
     - channel 4/arbiter

In this table T0 is the phase-0 edge of the slot in which the arbiter loads
the schedule, D slots after the match, and channel 3/4 lies between rows 3 and
4. For a quadrant of input half I and output half H, the top sends local output
o the valid of output 16H+o, qualified by input bit 4 being equal to I, and
input bits [3:0]. The match of a slot whose snapshot edge is T0 therefore
reaches the crossbar at S = T0 + 8(D+1).

With all 1,024 requests set, the round-robin pointers spread apart and the
matching reaches 32 matches a slot, which gives the 2,048 Gb/s of the slice.
Starting from pointers reset to 0, three iterations give 3 matches in the first
slot and 32 in every slot from the 11th slot on in A0 and from the 30th on in
B0. A throughput window must therefore begin after those slots.


Cycle budgets
=============

Egress latency
--------------

From the stage table, beat 0 is at egress in cycle S+5, which is 5 cycles
after slot start against a target of 6. The one spare cycle is reserved for the
merge channel.

Grant latency
-------------

A request driven in cycle r is sampled at edge r+1 and enters the matrix at
edge r+2. The snapshot takes the matrix as it stands before its edge, so the
request is in the snapshot at the first phase-0 edge T0 at or after r+3. That
edge lies between r+3 and r+10, and the grant is shown in cycle T0+7.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Least cycles
     - Most cycles
   * - request to pin register (edge r+1)
     - 1
     - 1
   * - pin register to matrix (edge r+2)
     - 1
     - 1
   * - matrix to the next snapshot
     - 1
     - 8
   * - snapshot to grant (cycle T0+7)
     - 7
     - 7
   * - total, against 24
     - 10
     - 17

The target applies to a request that meets no other request for its input or
output. Contention adds at least one slot. While k inputs request output o and
none of them requests another output, or while one input requests k outputs
that no other input requests, each such request is granted at least once in
any k consecutive slots. Its grant then comes at most 8k + 9 cycles after the
request (25 cycles for k = 2, 265 for k = 32), in A0 and B0 alike.

In B0, where the pointers move only in the first iteration, a general bound
holds. While the matrix does not change, a request (i, o) is granted within k_o
times k_max slots of its first snapshot, and again within as many slots after
each of its grants, where k_o is the number of inputs that request output o
and k_max is the largest number of outputs that any of them requests. At most
that is 1,024 slots. A0 gives no general bound, because a
pointer that moves in the second or third iteration can pass over a waiting
input. This is the starvation that the first B0 change removes.

Least schedule_offset and link allowance
----------------------------------------

The grant of a match is shown in cycle G = T0+7, and the match reaches the
quadrant at S = T0 + 8(D+1), so S = G + 8D + 1. The quadrant needs the cell
present before S, which means its write index advances at edge S-1 at the
latest. The eighth beat is written 3 edges after it is sampled, so it must be
sampled by edge S-4 and driven by cycle S-5. With back-to-back beats the first
beat is driven by cycle S-12 = G + 8D - 11. That leaves the line card and its
link 8D - 11 cycles from the grant to the first beat, and this allowance must
cover the grant's path to the link controller, the link in both directions and
the line card's turnaround.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - D
     - S - G (cycles)
     - Link allowance (cycles)
     - Last first-beat cycle
     - Last eighth-beat cycle
   * - 1
     - 9
     - -3
     - no time
     - no time
   * - 2
     - 17
     - 5
     - G+5
     - G+12
   * - 3
     - 25
     - 13
     - G+13
     - G+20
   * - 4 (reset value)
     - 33
     - 21
     - G+21
     - G+28
   * - 5
     - 41
     - 29
     - G+29
     - G+36
   * - 6
     - 49
     - 37
     - G+37
     - G+44
   * - 7
     - 57
     - 45
     - G+45
     - G+52

D = 1 cannot work because the cell cannot be present even with no link at
all. D = 2 leaves 5 cycles, less than the registers at the link controllers
and one link crossing in each direction take, so the least offset is 3, which
leaves 13 cycles. With ``STAGING_CELLS`` at 16 the largest offset is 15, which
allows 109 cycles. You choose D so that its allowance covers the longest link
in the fabric.

A cell for the match of slot j arrives after grant j, and the slot of match
j-D-1 started 7 cycles before that grant. A FIFO therefore holds
at most D+1 cells if the line cards send only granted cells, and D+1 is at most
``STAGING_CELLS``. At the sop of such a cell the difference of the indices is
at most D-1, so the full test does not drop a granted cell.


Ring
====

Configuration and status sit on a daisy-chained register ring on ``ring_clk``.
The ring enters at the south, runs through the arbiter (hop 0), the quadrants
from south to north (hops 1 to 4) and the top node (hop 5), and leaves at the
south. Each node adds one register stage, so a message sampled at ``ring_in``
at ring edge n is on ``ring_out`` in ring cycle n+5. The message format, the
map and the outcome of each access are given in the interface specification.

Configuration registers live in the ring domain and reach the core through a
qualified transfer. The value is held while a toggle crosses through a two-flop
synchronizer (``xbar_sync``), and the core loads all held values of the node
when the synchronized toggle changes. The core also loads all held values once
as a core reset ends. The toggle synchronizer and the core's record of the
last toggle seen are not reset, so they keep running through a core reset. A
write that meets the end of the reset is then loaded again when its toggle
arrives, and the end of the reset itself does not look like a write.
A ring reset returns the held values to their reset values and clears the
toggle at each reset edge, and the node flips the toggle at the first ring edge
after the reset, so the core loads the defaults. The core therefore
agrees with the ring after a reset of either domain alone.

Status flags are single-bit sticky flops in the core domain. Each is read
through a separate two-flop synchronizer in the ring domain, and a write of one
clears it through the same kind of qualified transfer with a held mask. The
reserved late-cell bit (quadrant ``STATUS[16]``) reads 0 in A0. Its
synchronizer, its read path and its clear pulse in the core must still exist as
real cells, because B0 connects a spare flop to them. Each crossing is bounded
by a ``set_max_delay`` of one core period with the hold check removed, and the
ring period must be at least 5 core periods for the toggle scheme to see each
write.


Floorplan
=========

Outlines
--------

Each partition is a 2:3 rectangle, taller than wide, with west and east as
the long edges. Its starting utilization is the synthesized cell area after
scan replacement plus the SRAM area, divided by the core area. It is 46% for a
quadrant and 52% for the arbiter, and it fixes the outlines at RTL freeze. For
a 2:3 core of area A the width is the square root of A/1.5.

The quadrant's cell area starts from its data flops and muxes. It has 7,392
data flops (66 bits in each of 16 lane registers, 16 input line registers, 64
stage 1 registers and 16 stage 2 registers) and 5,280 4:1 muxes. At 0.365 um2
per SDFHx1 and 0.350 um2 per mux (two AO22x1 and an OR2x2) they take 4,540 um2,
and control and buffers bring the estimate to about 5,100 um2. Each SRAM is
8.36 x 28 um (234 um2).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 14 16 16

   * - Level (estimate)
     - Cell area (um2)
     - SRAM area (um2)
     - Utilization
     - Core area (um2)
     - Core (um)
   * - quadrant, 8-cell staging
     - 5,100
     - 3,745
     - 46%
     - 19,210
     - 113 x 170
   * - arbiter
     - 3,000
     - none
     - 52%
     - 5,766
     - 62 x 93
   * - quadrant, 16-cell staging
     - 5,100
     - 4,494
     - 46%
     - 20,886
     - 118 x 177

These figures were first estimates. The first synthesis replaced them, as the
table below shows, and the outline is set from the measured area at RTL
freeze. At 16 cells the arbiter's delay line also doubles, by about 1,540
flops.

.. list-table:: Measured at the first synthesis (run trial-place-1)
   :header-rows: 1
   :widths: 16 14 12 16 12 16 14

   * - Level
     - Cells (without buffers)
     - Flops
     - Cell area after scan (um2)
     - SRAM area (um2)
     - Die (um)
     - Starting utilization
   * - quadrant
     - 33,130 (29,489)
     - 8,311
     - 5,692
     - 3,745
     - 118.80 x 178.20
     - 45.96%
   * - arbiter
     - 34,586 (32,203)
     - 6,052
     - 4,980
     - none
     - 81.54 x 122.31
     - 52.21%
   * - top (own)
     - 18,380 (17,665)
     - 7,300
     - 3,418
     - none
     - 206.01 x 897.48
     - not applicable

The cell counts include the 16 SRAMs of a quadrant. The slice synthesizes to
about 185,500 cells (4 x 33,130 + 34,586 + 18,380), not the planned 125,000,
for three reasons. Every ASAP7 flop that suits scan has only an inverted
output, so each register of a plain pipeline brings an inverter (about 2,600
in a quadrant and 7,200 in the top). The arbiter holds 6,052 flops (matrix,
snapshot, grant registers and the delay line) against about 3,000 in the
estimate. Synthesis adds about 3,600 buffers to a quadrant. A staging depth of
16 cells would only add to the count, so ``STAGING_CELLS`` stays at 8, the
least that is accepted, and the estimate of 125,000 cells is corrected to about
185,000. The die grows from about 200 x 830 um to 206 x 897 um, and to
226.53 x 899.91 um with the 70 um west strip (see Top).

The partition outlines are now fixed in the flow's configuration, at the
values that the RTL of commit 80395bb gave in runs route-3 and route-4: a
quadrant die of 119.34 x 179.01 um (45.94% starting utilization) and an
arbiter die of 81.00 x 121.50 um (52.28%). A later RTL change keeps them, and
the floorplan reports the utilization it reaches.

The RTL is frozen at commit 80395bb, with these outlines. Both partitions are
routed from it and have had their whole sign-off runs, and the top's closing
runs have called for no change to it. The core reset's path to the northmost
quadrant, which missed setup by 164 ps with the reset register beside its
port, has +156.6 ps after the clock tree with the register and its inverter
placed halfway up the west strip (run route-6). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Partitions
----------

In a quadrant the 16 SRAMs stand in four columns of four at the west side.
They are mirrored (MY) so that their M4 pins face east, with channels of 5 to
6 um between the columns for the write and read controllers and room for hold
buffers (the SRAM needs 50 ps of hold at all corners). The mux field lies east
of them, with the output registers by the east pins. M5 and M6 run over the
SRAMs.

The arbiter sits 10 um above the south die edge. That strip holds the wires
of the 416 request and grant ports and the arbiter's clock tap. These ports
have no buffer of their own. With one, the request inputs missed setup by up
to 10 ps after the clock tree, and without it they missed hold by up to 8 ps
there. After the repairs at global routing they still miss setup by up to
21 ps (run route-7), because the arbiter's window at these pins is only a
few ps wider than the budget, and the on-chip variation of the long clock
trunk counts against it. This boundary is open.
The request and grant registers lie along the arbiter's south pins, and the
schedule output registers lie on its north side. The ring pins are on the
south edge with the clocks and resets, since the ring runs at 100 MHz and its
wires need no placement of their own.

Top
---

The top is one column of unrotated partitions. From north to south it holds
``u_quadrant_in0_out0``, ``u_quadrant_in1_out0``, ``u_quadrant_in1_out1``,
``u_quadrant_in0_out1`` and ``u_arbiter``. Rows 1 and 2 share outputs 0 to 15,
and rows 3 and 4 share outputs 16 to 31, so both merge pairs are neighbors on
the latency-bound egress side. Rows 2 and 3 share inputs 16 to 31. Only inputs
0 to 15 span rows 1 to 4, on the ingress side, where a register stage costs no
egress latency.

Channels between partitions are 10 um (at most 12 um). A west strip holds the
ingress registers and the long lines, and an east strip holds the merge and
egress registers. Their first sizes were about 50 um and 35 um, to be set from
the first global route. That route (run route-4, a trial on views of the
partitions' global-route databases) overflowed most in the middle of the
west strip, where the lines of inputs 16 to 31 reach rows 2 and 3 and the
lines of inputs 0 to 15 pass, so the west strip is now 70 um. The first
estimate of the die was about 200 x 830 um.

The global routes of the first runs showed two faults of the floorplan that
no strip width cures (run route-6). The Steiner trunk of a lane net that
reaches two rows runs along the pins themselves, at the partition's edge,
where the partition leaves two tracks a column, so up to 750 nets met on one
column edge. Each quadrant lane pin therefore has a buffer of its own in the
strip at its height (a lane driver for each input pin, a lane receiver for
each output pin). The buffers of one lane bit stand at the same distance from
the partition in every row, and that distance steps with the lane and bit
across the strip, so the runs between rows spread over the strip's width.
Inputs 0 to 15 take the western half of the west strip and inputs 16 to 31
the eastern half. The merge cells behind a receiver stand in its column. The
second fault is the global router's own: it takes M7, the top of its range
and blocked below by a partition, as blocked above too, and gave it no
capacity over the partitions. The slice's global route therefore runs to M8
with M8 at no capacity, so that M7 over the partitions is open and M8 still
carries no signal, and detailed routing is held to M7. For the same reason
as the clock branches, a load in the other strip from its driver, with no
channel between their heights, gets a buffer in the nearest channel before
global routing. A net that stays inside the column, between two channels or between a
channel and a partition pin at another height, runs on M7 over a partition,
and its only legal places for buffers are the channels. Placement repair put
them in the strips beside the column, from which their wires ran back across
the partition on layers that it blocks. Each such net therefore gets one
repeater in every channel from its driver's to the last before its farthest
load, and is held from further buffering until the clock tree. The top's
setup repair waits for global routing, whose parasitics know the layer (run
route-7).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Die dimension
     - Parts (um)
     - Sum (um)
   * - width
     - 50 + 113 + 35
     - 198
   * - height
     - 10 + 93 + 10 + 4 x 170 + 3 x 10
     - 823

Ingress pins for inputs 0 to 7 face row 1, those for inputs 16 to 31 face rows
2 and 3, and those for inputs 8 to 15 face row 4. Egress pins for outputs 0 to
15 face rows 1 and 2, and those for outputs 16 to 31 face rows 3 and 4. The
partitions route to M6. The top routes signals to M7, over the partitions too,
and keeps M8 and M9 for supply.

Pins per edge
-------------

The counts come from the port tables of the interface specification. Places
are counted on alternate routing tracks (M4 and M5 at 0.048 um pitch, M6 and
M7 at 0.064 um).

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 8 20 16

   * - Level
     - Edge
     - Ports
     - Pins
     - Layers and places
     - Use of places
   * - quadrant
     - west
     - ``lane_in_valid``, ``lane_in_sop`` (16 each), ``lane_in_data`` (1,024)
     - 1,056
     - M4 and M6 on 170 um, 1,328 places on M6 alone
     - 80% on M6 alone
   * - quadrant
     - east
     - ``lane_out_valid``, ``lane_out_sop`` (16 each), ``lane_out_data``
       (1,024)
     - 1,056
     - M4 and M6 on 170 um, 3,098 places
     - 34%
   * - quadrant
     - south
     - clocks and resets (4), schedule (82), ring (92), scan (21)
     - 199
     - M5 on 113 um, 1,177 places
     - 17%
   * - arbiter
     - south
     - clocks and resets (4), request (224), grant (192), ring (92), scan (17)
     - 529
     - M5 on 62 um, 645 places
     - 82%
   * - arbiter
     - north
     - schedule (194)
     - 194
     - M5 on 62 um, 645 places
     - 30%
   * - top
     - west
     - ingress (2,112), of which 528 face row 1, 1,056 rows 2 and 3, 528 row 4
     - 2,112
     - M4 and M6 on 830 um, 6,484 places on M6
     - 33% on M6
   * - top
     - east
     - egress (2,112), of which 1,056 face rows 1 and 2 and 1,056 rows 3 and 4
     - 2,112
     - M4 and M6 on 830 um, 6,484 places on M6
     - 33% on M6
   * - top
     - south
     - clocks and resets (4), request and grant (416, under the arbiter),
       ring (92), scan (115)
     - 627
     - M5 and M7 on 200 um, 1,129 places under the arbiter
     - 37% under the arbiter

In all a quadrant has 2,310 pins, the arbiter 722 and the top 4,851. No level
has a pin on its north edge except the arbiter. The quadrant's west
edge gets its places on M6, because the SRAM columns block M4 along part of it.
The arbiter's south edge is the densest in the design. Its pins fit on
alternate M5 tracks, less what the supply straps cover, and the floorplan may
put the rest on the other M5 tracks.


Port budgets
============

The partition budgets are derived from the top's port budgets and the
placement above. The budgets count from the mean clock arrival at the level's
registers, and the top balances the partition clock taps to the insertion delay
of each partition's timing view, so the levels' references line up. Inside a
level a path from a port gets the period less the outside budget and the 30 ps
uncertainty. Minimum delays are 0, except at the quadrant inputs that the top
drives from its own registers (``lane_in_*`` and ``schedule_*``), which take
30 ps. That is the clock to output of the top's register and its line driver
at the fast corner, and the top's timing and the flat timing hold the top to
it. Without it each of the quadrant's 1,138 such inputs needs two or three
hold buffers. Each port at each level has the driver ``BUFx4_ASAP7_75t_L`` and
a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Level
     - Ports
     - Outside (ps)
     - Inside (ps)
     - Reason
   * - top
     - ``ingress_*`` (input)
     - 450
     - 520
     - requirement, with the ingress register at the west pin
   * - top
     - ``egress_*`` (output)
     - 500
     - 470
     - requirement, with the egress register at the east pin
   * - top
     - ``request_*`` (input), ``grant_*`` (output)
     - 650
     - 320
     - requirement, because the link controllers sit at the far die edges
       beside the SerDes
   * - top
     - ``core_rst_n`` (input)
     - 500
     - 470
     - set here, with ``core_reset_pipe`` at the south pin
   * - arbiter
     - ``request_*`` (input)
     - 680
     - 290
     - the top's 650 ps plus about 30 ps for the wire across the 10 um
       strip, with the request register at the pin
   * - arbiter
     - ``grant_*`` (output)
     - 680
     - 290
     - the same path in the other direction
   * - arbiter
     - ``schedule_*`` (output)
     - 600
     - 370
     - the top's wire of about 190 um over row 4 to T1, while the arbiter
       keeps only clock to output of its north registers
   * - quadrant
     - ``lane_in_*`` (input)
     - 500
     - 470
     - the top's line register drives up to about 350 um of long line, and
       the quadrant's lane register sits at the pin
   * - quadrant
     - ``lane_out_*`` (output)
     - 600
     - 370
     - the top's wire along the east strip to the merge logic and egress
       register, while the quadrant keeps only clock to output
   * - quadrant
     - ``schedule_*`` (input)
     - 300
     - 670
     - T3 sits in the channel below the quadrant, so the outside path is
       short, and the select decode, present test and read index update
       inside need the time
   * - quadrant, arbiter
     - ``core_rst_n`` (input)
     - 600
     - 370
     - ``core_reset_pipe`` in the south strip drives all partitions up the
       column, and the partition registers the pin at once
   * - all
     - ``ring_*``, ``ring_rst_n``
     - 40% of 10 ns
     - 5,970
     - requirement at the top, taken unchanged by the partitions
   * - all (``shift``)
     - ``scan_in``, ``scan_out``
     - 40% of 10 ns
     - 5,970
     - set here for scan shift at 100 MHz

The ring and scan budgets are not a strict split. Two neighbors each claim
60% of the ring period, and the top's wire from its pin to a partition pin
has no separate share. This holds because each ring output comes straight
from a register and the wires are a few hundred picoseconds at most, and the
top's flat timing checks each hop.


Clocking
========

``core_clk`` enters at the middle of the west edge and ``ring_clk`` at the
south edge. The top distributes ``core_clk`` by a structure of its own, built
before the tree builder runs, which is balanced by construction rather than
by padding: every path of the same kind has the same buffers
(``BUFx12_ASAP7_75t_L``) and the same wire, so it keeps its balance at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Structure
   * - Root
     - One buffer in the west strip, midway between the nodes of rows 4 and 1
       (y = 421 um), 20 um west of the column's edge (79 um from the clock
       pin). The chains run up and down the strip at the same distance from
       the column.
   * - Chains
     - One chain from the root to a node in each channel or strip below a
       partition and one in the north strip. Each stage is about 71 um long.
       The four quadrant chains have four stages each. A chain to a nearer node
       swings west on odd stages and back on even ones, so that every stage
       keeps the same length. The chains to rows 2 and 3 swing about 47 um,
       to within 3 um of the core's west edge. The chains to the arbiter and
       north nodes have six stages.
   * - Taps
     - At each partition node, three delay buffers and a tap buffer beside the
       partition's clock pin (the middle of its south edge). The arbiter's
       tap has a fourth delay buffer.
   * - Pads and hubs
     - At each node, two pad stages (none at the arbiter and north nodes,
       whose chains are two stages longer), then a hub pair into each strip,
       142 um long on both sides.
   * - Leaves
     - Four leaves per strip and node, at 23.5 um and 70.5 um above and below
       the node.
   * - Branches
     - Every register and clock gate hangs on a branch of its nearest leaf on
       its side (channel registers on the west leaves). Registers and clock
       gates take separate branches of at most 12 sinks, and a register branch
       has three delay buffers in front, because a gated register sits behind
       its clock gate and that gate's own tree. The tree builder builds below
       the branches.

The stages and their delays at SS, late, after the tree step of route-12,
are these. The fast corner scales every stage by about 0.64.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Stage
     - Cell and wire
     - Delay at SS (ps)
   * - Port to root output
     - driving cell, 66 um, root buffer
     - 104
   * - Chain stage
     - buffer and 71 um (79 um to the north node)
     - 47
   * - Node buffer
     - buffer beside the last chain stage
     - 30
   * - Tap delay stage
     - buffer beside the tap
     - 24
   * - Tap
     - buffer and 80 um to the partition pin
     - 32
   * - Pad stage
     - buffer and 71 um into the strip and back
     - 52
   * - Hub stage
     - buffer and 71 um
     - 49
   * - Leaf
     - buffer and up to 71 um along the strip
     - 30
   * - Register delay stage
     - buffer beside the leaf
     - 25

A quadrant's registers therefore sit behind the root, four chain stages, the
node buffer, three tap delays, the tap and the quadrant's own tree (about 310
ps at SS from its view, 0.95 of it early): about 104 + 188 + 30 + 72 + 32 +
295 = 721 ps, with the tree builder's levels not counted. The top's ungated
registers sit behind the same root, chain and node, then two pads, a hub
pair, a leaf, three register delays, a branch and the tree builder's level:
about 104 + 188 + 30 + 104 + 98 + 30 + 75 + 35 + 35 = 699 ps, and a gated
register sits behind a branch, its clock gate and that gate's tree in place of
the three delays. The arbiter's tree is about 75 ps shorter than the
quadrant's, which its chain's two extra stages (94 ps) make up, and its two
missing pads keep its top branches on the same total.

The arbiter's request registers, where the 650 ps request budget ends, sit
about 30 ps ahead of its own tree's mean (196 to 272 ps from its clock pin
at SS, the request registers near 195). Their window is the narrowest of
the top's ports: in route-15 the request inputs met setup by 2.1 ps at SS
and hold by 16.2 ps at FF, and with the trunk 20 um from the column, which
no longer delays the arbiter's chain, setup read -12.3 ps at global route
(chain-1). Each input is a port buffer and a short wire at the top, so the
top can only place the window. The fourth delay buffer in the arbiter's tap
(24 ps at SS, about 15 ps at FF) moves it toward setup. It can gain setup
only as long as hold at FF keeps the repair's 10 ps margin, because any hold
buffer that the repair then adds takes its delay back from setup. The chains that zig-zag
(rows 2 and 3) reach their nodes 11 to 21 ps after the straight ones, because
each of their stages runs in both directions, so the partitions' arrivals
spread by about 20 ps.

The stage delays above hold only where each chain stage gets a straight
wire. With the trunk 5 um from the column's edge, beside the partitions'
west pins, the lane drivers and pin escapes filled the vertical layers
there, and global routing detoured the first stages of the chains to rows 4
and north by up to 90 um (95 and 110 ps a stage at SS), so that the lanes
on the north node sat 54 to 57 ps after the mean (route-14). 20 um from the
edge the strip's vertical layers are half as full, and every chain stage
takes 45 to 61 ps at SS at global route, with at most 10 guides a stage
(run chain-1, at global route only): the registers' mean arrival is 757.5
ps at SS and 478.9 ps at FF, and every port group (each input's ingress
registers, each output's egress registers) lies within 28 ps of it at SS
and 19 ps at FF, against 57 and 54 ps before. With the repairs, the hold
repair at global route found 735 endpoints instead of 1,240.

The clock tree step reports, at SS and at FF, the mean arrival of every
partition's registers (from the tap arrival and the view's insertion) and of
every branch's registers. In route-12 they lay within 637 to 722 ps at SS and
402 to 465 ps at FF. The ring clock reaches each partition's pin
through a chain and a tap of its own, with the stage count of the longest, and
the top's own ring registers through a chain whose end the tree builder
buffers. The SRAM clock pins join the register tree of their partition.

The tree of ``core_clk`` must reach every register of a partition within 80
ps of skew at SS, with an insertion delay from its clock pin of at most 400
ps, and every register of the slice, read flat, within 100 ps of skew, with
an insertion delay from the ``core_clk`` port of at most 800 ps. The top has
no limit of its own apart from the flat one, because its registers are
balanced to the partitions'. The setup margin of the repairs and the hold repair absorb skew
of that size, and a longer insertion delay would widen the variation between
the partition views and the routed top. The project's timing script checks
both at each level and flat, from the routed netlists and their parasitics.

The flat insertion limit follows from the floorplan. The clock pins of rows 4
and 1 lie 567 um apart, so one of them is at least 284 um from any root. At
SS a chain covers that in four stages of about 45 ps, and the pin, root and
tap buffers add about 70 ps, so the nearest structure reaches the farthest
quadrant pin about 250 ps after the clock port. The quadrant's own tree adds
up to 356 ps (route-10), so its latest register sits at least 600 ps after
the port, and no distribution can meet 400 ps for the slice. The top's own
registers need the pads, hub pair, leaf and branch to reach the strips, which
the tap's three delay stages match. By the stage table the quadrant's pin
comes at about 426 ps at SS (root 104, chain 188, node 30, taps 72, tap 32),
so a quadrant at its own limit of 400 ps ends at about 826 ps and one at its
measured 356 ps at about 782 ps. The arbiter, behind two more chain stages
and a fourth tap delay, reaches its pin at about 544 ps and its latest
register (272 ps) at about 816 ps. The structure therefore cannot hold every
register under the flat limit of 800 ps at SS, which stays the target and is
missed by that margin (839 ps in route-15's flat timing).

The top's port budgets count from the mean clock arrival at its registers,
which lies one insertion delay after the ``core_clk`` pin. The slice's own
port registers already use the window that the budgets leave (the request
inputs' setup and hold margins are a few ps each at SS and FF), so the
interface specification (section Top ports) charges any offset of a link
controller's clock from that arrival to the link controller's own budgets.
The insertion delay at each corner is a figure of the routed top's sign-off
(``clock_latency_ns``), which the integration notes carry once the top is
routed.

Clock gates are ICG cells behind ``xbar_clock_gate`` (see Clock gating). Each
crossing between ``core_clk`` and ``ring_clk`` uses ``xbar_sync`` or the
qualified transfer, and its timing exception is a ``set_max_delay`` of one core
period, written with its reason in the constraints.


Power and IR drop
=================

A partition has M1 rails and M5 and M6 straps, and the SRAM supply pins (M4)
are tied through M5. Its supply pins are its M6 straps. The top lays M7 straps
onto them, with a via array at every crossing, and an M8 and M9 mesh above.
The slice is fed from the fabric chip's bump array, whose VDD bumps lie on a
50 um square grid with a VSS bump at the centre of each square. Every bump
therefore has a bump of the other rail 35 um away, and the SRAM field of each
quadrant (about 50 x 170 um) has bumps of both rails over it.

Each pad is taken as a 20 um square that feeds every M9 strap of its net under
it. ``scripts/bump_sources.tcl`` gives sign-off each pad as source points every
2 um along those straps, leaves out a pad that would overhang the die, and
stops if a pad covers no strap of its net. After a change of outline or grid,
you regenerate the sources with ``make bumps``.

Drop budget
-----------

A partition's drop adds to the top's drop at its supply pins, so the 3% per
rail is split between the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Static IR drop
     - Reason
   * - top (``xbar_slice``)
     - 2.5%
     - long M8 and M9 paths from the bumps across SRAM fields
   * - each partition
     - 0.5%
     - short paths from its M6 pins to the rails
   * - total per rail
     - 3.0%
     - requirement

Each two-port SRAM counts 1.5 mW in all (``power.macro_mw``). The kit's SRAM
Liberty adds clock energy of about 5.4 mW per macro at 1 GHz (2 clocks at
2.69 pJ each) and 129 uW of leakage. The flow therefore reads the SRAM through
a Liberty copy, made at build time, whose internal power and leakage are zero,
so that 1.5 mW is its whole figure. The 16 SRAMs of a quadrant then draw 24 mW,
or 1.25 W/mm2 averaged over the quadrant's core, and the four quadrants draw
96 mW. The logic's share comes from the workload's activity. In route-11 a
quadrant drew 130.0 mW in its own sign-off run, 106 mW of it in logic, and
the slice 624.7 mW.

Partition grid
--------------

In a quadrant, each SRAM has M5 straps of its own at a 1.08 um pitch over
its area and a halo (0.5 um at the sides, 0.3 um below and 0.4 um above),
and the core straps stop at that halo. An SRAM channel that the 5.4 um strap
pitch misses gets a strap pair of its own, and each SRAM's clock buffer
stands under a core VDD strap. A clock buffer left at the row end beside its
SRAM drew its current along up to 4 um of rail and read 0.80% of drop
(route-9), against 0.46% at most with these rules (route-10).

Top grid
--------

The quadrants set the grid. A quadrant's 130.0 mW is 6.1 W/mm2 over its
outline, twice the 3.1 W/mm2 of the die as a whole. At 0.7 V this is 8.7 uA
per um2, so a bump over a quadrant carries the 2,500 um2 around it, or
21.7 mA. The top's share of 2.5% is 17.5 mV.

M8 and M9 have 0.401 ohm per square in sign-off. Straps of width w at pitch p
for one net conduct like a sheet of 0.401 p / w ohm per square. Straps of
1.6 um at 25 um (route-11) make 6.3 ohm per square on each layer, or 3.4
together with M7 vertically or the partitions' M6 horizontally. With 20 um
pads that grid reads 3.6% on both rails, most of it in the M8 and M9 mesh.
For a fixed bump grid the drop scales with the sheet resistance. The same
1.6 um straps at a 10 um pitch give 2.5 ohm per square, or 1.9 with M7 or M6,
which predicts 2.0%. The pitch divides the bump pitch. The VDD straps on M9 lie
at multiples of 10 um on the die and the VSS straps 5 um east of them, so that
every pad covers exactly two straps of its net, against one before. Straps of
2.0 um, the widest that the kit allows on these layers, would gain only about
0.2 point, and 1.6 um is the width that passed DRC in route-11.

M7 keeps 0.544 um at 10.8 um, because the top routes its signals on M7 and
the straps already take 10% of it. Its share of the drop is small: M8 crosses
it every 10 um, and a quadrant's current leaves through 363 arrays of 28 cuts
for each net, about 0.5 mA and 0.15 mV each.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - horizontal
     - rails of the top's own cells
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - vertical, horizontal
     - the strips and channels
   * - M7
     - 0.544
     - 10.8
     - vertical
     - joins every M6 strap of every partition
   * - M8
     - 1.6
     - 10.0
     - horizontal
     - mesh
   * - M9
     - 1.6
     - 10.0
     - vertical
     - mesh and supply pins, under the pads

The grid was tried on the routed top of route-11, rebuilt with pdngen on a
copy, with sign-off's powers and resistances. The figures are estimates,
because each SRAM counts a fixed 1.5 mW. Sign-off attaches each partition's
power to one node, which its solver ties through 1 mohm to the centre of each
of the partition's M6 pin rectangles. Each strap's current then runs along M6
from the strap's centre and ends to the nearest M7 straps. The own runs in the
table spread that current along the straps every 1.08 um instead.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 10 10

   * - Grid
     - Sources
     - Analysis
     - VDD
     - VSS
   * - route-11
     - 5 points on one strap for each bump
     - sign-off
     - 4.40%
     - 5.25%
   * - route-11
     - 5 points on one strap for each bump
     - own, spread
     - 4.48%
     - 3.96%
   * - route-11
     - 20 um pads
     - own, spread
     - 3.64%
     - 3.55%
   * - M8 and M9 at 2.0 um and 10 um
     - 20 um pads
     - own, spread
     - 1.12%
     - 1.23%
   * - M8 and M9 at 2.0 um and 10 um
     - 20 um pads
     - sign-off
     - 1.81%
     - 2.08%
   * - M8 and M9 at 1.6 um and 10 um
     - 20 um pads
     - own, spread
     - 1.33%
     - 1.47%
   * - M8 and M9 at 1.6 um and 10 um
     - 20 um pads
     - sign-off
     - 1.96%
     - 2.33%

Every crossing of a partition's M6 strap with a top M7 strap has its via
array, so a partition's current does enter over its whole area. The one-node
model reads up to 1.3 points more than the spread current (VSS on the route-11
grid), and 0.6 point on VDD and 0.9 on VSS on the new grid. Sign-off's figure
on the new grid is within the top's 2.5% share all the same.

Scan
====

Full scan uses SDFHx1, which has only a QN output, so the data inverts at each
flop along a chain. The project's odb script swaps the flops and stitches
the chains by location. Each chain holds one clock domain and at most about
1,000 flops, and no chain ends on a synchronizer's first stage. The partitions'
scan ports stand in the RTL, and the top brings each chain out on separate
``scan_in`` and ``scan_out`` pins.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 20 20

   * - Level
     - Core flops (estimate)
     - ``core_clk`` chains
     - ``ring_clk`` chains
     - Flops per core chain (estimate)
     - Top pins ``scan_in``, ``scan_out``
   * - quadrant (each)
     - 8,600
     - 9 (chains 0 to 8)
     - 1 (chain 9)
     - 960
     - [9:0], [19:10], [29:20], [39:30] in row order 1 to 4
   * - arbiter
     - 5,900
     - 7 (chains 0 to 6)
     - 1 (chain 7)
     - 840
     - [47:40]
   * - top (own)
     - 7,700
     - 8 (chains 0 to 7)
     - 1 (chain 8)
     - 960
     - [56:48], with 56 the ring chain

The quadrant's estimate is its 7,392 data flops, about 1,200 control flops and
70 spare flops. The arbiter's is the matrix and snapshot (2,048), the grant
results (1,024), the delay line (1,544), pointers, matches and pin registers.
The top's is its ingress, line and egress registers (6,400), the schedule
pipeline and its spare flops. These counts include no margin for a 16-cell
staging depth, which would put about 1,050 flops in each arbiter core chain.
If you raise the staging depth, add a core chain to the arbiter. With the 57
chains the top has 57 ``scan_in`` pins, 57 ``scan_out`` pins and
``scan_en``.

Each quadrant chain enters its partition through one plain register in the
top, its scan head, clocked as the chain is (``ring_clk`` for chain 9 of a
quadrant, ``core_clk`` for the others). The row 1 quadrant's scan pins lie
about 900 um from the south scan pins, and in ``func`` the port budget of
these pins leaves 90% of the cycle for the wire and the partition's own path
(route-8 missed it by 73 ps). The head gives the wire to the partition pin a
cycle of its own. The flow keeps the heads out of the top's own chains, so a
quadrant chain is one flop longer at the top's pins than in the partition.
The arbiter's chains start at its south pins beside the scan pins and have
no head.


Spares
======

Each level holds spares of at least 2% of its instances, in groups of 20 cells.
A group holds two each of NAND2, NOR2, INV, AND2, OR2, AOI22, OAI21, OA21 and
BUF, and two SDFHx1. Gate inputs are tied off. The spare flops sit on a
``core_clk`` leaf and in a scan chain. The flow writes a record of all spares
with its cell and location.

The groups sit on a grid no coarser than 28 um. The farthest point of a 28 um
square from its center is 28/sqrt(2), or 19.8 um, so every point of the core is
within 20 um of a group. A group whose grid point falls on an SRAM goes to the
nearest SRAM channel.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 12 12 12

   * - Level
     - Area covered
     - Grid
     - Groups
     - Cells
     - Share (estimate)
   * - quadrant
     - 113 x 170 um core
     - 5 x 7 (22.6 x 24.3 um)
     - 35
     - 700
     - 2.9%
   * - arbiter
     - 62 x 93 um core
     - 4 x 5 (15.5 x 18.6 um)
     - 20
     - 400
     - 2.1%
   * - top
     - strips, channels, and the area beside and below the arbiter
     - 28 um or finer
     - about 150
     - about 3,000
     - about 30%

In the quadrant the distance rule sets the count. In the arbiter the 2% rule
does, because a 3 x 4 grid of 12 groups would meet the distance alone. In the
top the distance rule dominates, because the strips are long and narrow. Each
strip needs two columns of 30 groups, the four channels about 5 groups each,
and the area beside and below the arbiter about 13. Those 3,000 cells take only
about 320 um2, but they are about 30% of the top's estimate of 10,000 cells.


B0 design-in
============

B0 is a metal-only change scripted on the routed A0 databases. Its RTL is a
patch, and it has separate sign-off configurations that keep placement and base
layers frozen. No instance is added, moved, resized or changed in threshold
voltage, and the A0 and B0 GDS must compare equal on all device layers. Each
change is proved equivalent to the changed RTL. The top changes only by the new
partition views.

.. list-table::
   :header-rows: 1
   :widths: 14 44 28 14

   * - Level
     - Change
     - Spare gates
     - Limit
   * - arbiter
     - ``pointer_advance`` is re-driven from ``accept_phase`` and
       ``first_iteration``, both registers in A0, so that the pointers move
       only on an accept in the first iteration
     - one AND2, and up to three BUF if the new driver needs them, so under 5
     - 30
   * - quadrant
     - each lane valid moves from ``lane_scheduled`` to ``lane_read`` in metal
       alone, and a sticky late-cell flag is built in a spare flop and
       connected to the reserved ``STATUS[16]`` synchronizer in place of its
       tie-off
     - 8 AOI22 and 7 two-input gates combine the 16 late events
       (``lane_scheduled`` and not ``lane_read``), and up to 3 gates hold and
       clear the flag, about 18 in all
     - 30

The late-cell flag is cleared by the core reset and by the clear pulse that a
write of one to ``STATUS[16]`` already produces in A0. Its flop is a spare
SDFHx1 that is already on a ``core_clk`` leaf and in a scan chain. A0 must
therefore keep ``lane_scheduled`` and ``lane_read`` as separate registers in
each read controller, the nets ``accept_phase``, ``first_iteration`` and
``pointer_advance``, and the reserved status path as real cells.


Estimates
=========

The SRAM Liberty is typical only, so treat any timing figure on a path through
an SRAM as an estimate, taken with a 10% derate. The same holds for all power
and IR figures, since each SRAM counts as a fixed 1.5 mW. Areas, outlines, flop
counts per chain and spare counts in this document are first estimates until
the first synthesis gives the measured figures in the table under Outlines.
