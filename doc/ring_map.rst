=========================
Surgeonfish-XBAR ring map
=========================

Configuration and status of the slice are reached through the register ring,
a daisy chain of six register stages on ``ring_clk``. The ring enters at the
south pins (``ring_in_*``), passes the arbiter, the four quadrants from south
to north and the top node, and leaves at the south pins (``ring_out_*``). A
message sampled at ``ring_in`` at ring edge n is on ``ring_out`` in ring cycle
n+5, and you may send one message in every ring cycle. Cycle and edge numbers
follow the interface specification (Surgeonfish-XBAR interface, section
Conventions).


Nodes
=====

Each node is one stage of the ring and is named by its hop number, which is
also its position counted from ``ring_in``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 14 14 20

   * - Hop
     - Instance
     - Inputs
     - Outputs
     - Row
     - Registers
   * - 0
     - ``u_arbiter``
     - all
     - all
     - south of row 4
     - CONTROL, OFFSET
   * - 1
     - ``u_quadrant_in0_out1``
     - 0 to 15
     - 16 to 31
     - row 4
     - STATUS
   * - 2
     - ``u_quadrant_in1_out1``
     - 16 to 31
     - 16 to 31
     - row 3
     - STATUS
   * - 3
     - ``u_quadrant_in1_out0``
     - 16 to 31
     - 0 to 15
     - row 2
     - STATUS
   * - 4
     - ``u_quadrant_in0_out0``
     - 0 to 15
     - 0 to 15
     - row 1
     - STATUS
   * - 5
     - top node (``u_ring_stage`` and ``u_slice_registers`` in
       ``xbar_slice``)
     - none
     - none
     - top level
     - IDENT


Messages
========

A message is 46 bits wide and travels on the ``ring_in_*`` and ``ring_out_*``
ports of the same names.

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Field
     - Bits
     - You send
     - You get back
   * - valid
     - 1
     - 1 in the ring cycle of the message
     - 1 in the ring cycle of the message, 0 otherwise
   * - write
     - 1
     - 1 for a write, 0 for a read
     - as sent
   * - hop
     - 3
     - the hop number of the node (0 to 5)
     - 7 if a node acted on the message
   * - address
     - 8
     - the register address within the node
     - as sent
   * - data
     - 32
     - write data, or any value for a read
     - the register for a performed read, otherwise as sent
   * - ack
     - 1
     - 0
     - 1 if the access was performed, 0 if it was not

Each node looks at the hop field of the message that arrives. A node that
finds hop 0 acts on the message. It performs the access if it can, sets ack to
1 if it did and to 0 if it did not, and sets hop to 7. A node that finds hop 7
passes the message unchanged, and a node that finds any other hop passes it
with hop decremented by one. As a result, a message sent with hop 6 reaches no
node and comes back with hop 0 and ack as sent.

To access a register, send a message with hop set to its node, address set to
the register, and ack at 0. The access was performed when the message comes
back with hop 7 and ack 1. A message back with hop 7 and ack 0 was refused,
and the register is unchanged. The fields of ``ring_out`` other than
``ring_out_valid`` hold their last value between messages, except at ring
edges at which ``ring_rst_n`` is sampled low, which may change them. Sample
them only while ``ring_out_valid`` is 1.


Register map
============

Bits that are not listed read 0, and writes to them are ignored. The core
reset (``core_rst_n``) passes through ``core_reset_pipe`` in the top and one
register in each partition, so a low sample at edge F clears the core
registers at edge F+2. The ring reset (``ring_rst_n``) has no pipeline and
clears the ring registers at every ring edge at which it is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 6 7 9 7 20 14 9 10 10 8

   * - Hop
     - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset value
     - Clock
     - Cleared by
     - A0, B0
   * - 0
     - 0x00
     - CONTROL
     - [0]
     - ``matching_enable``, 1 lets the arbiter match
     - read, write
     - 0
     - ``ring_clk``
     - ring reset
     - same
   * - 0
     - 0x01
     - OFFSET
     - [3:0]
     - ``schedule_offset`` (D), the slots from a match to its slot start
     - read, write of 3 to 7
     - 4
     - ``ring_clk``
     - ring reset
     - same
   * - 1 to 4
     - 0x00
     - STATUS
     - [15:0]
     - overflow of local input k in bit k, a cell was dropped at a full FIFO
     - read, write one to clear
     - 0
     - ``core_clk``
     - core reset
     - same
   * - 1 to 4
     - 0x00
     - STATUS
     - [16]
     - late cell, a scheduled slot of this quadrant found no cell present
     - A0: read only, reads 0. B0: read, write one to clear
     - 0
     - ``core_clk``
     - core reset
     - differs
   * - 1 to 4
     - 0x00
     - STATUS
     - [17]
     - lane fault, a lane of this quadrant became lost or a cell was
       suppressed at an output
     - read, write one to clear
     - 0
     - ``core_clk``
     - core reset
     - same
   * - 5
     - 0x00
     - IDENT
     - [31:0]
     - identification, 32'h5842_2000
     - read only
     - constant
     - none
     - none
     - same

Local input k of a quadrant is input k of the slice at hops 1 and 4, and
input 16+k at hops 2 and 3. The overflow flag for a cell from input i to
output o is therefore in the node of input half i/16 and output half o/16.


Configuration registers
-----------------------

CONTROL and OFFSET are held in the arbiter's ring domain and read back from
there. Each performed write is passed to the core through a qualified transfer
(a held value and a toggle through a two-flop synchronizer), and the core
keeps its own copies (``matching_enable`` and ``pending_offset``). The core
reset clears those copies to 0 and 4, and the core loads the held values once
as the reset ends. A ring reset returns CONTROL and OFFSET to 0 and 4 and
passes these values to the core like a write.

The arbiter checks only bits [3:0] of an OFFSET write. A value of 3 to 7
(``OFFSET_MIN`` to ``STAGING_CELLS`` - 1) is written, and any other value in
bits [3:0] is refused with ack 0. Bits [31:4] are ignored, so a write of 0x13
writes 3.

Reads and writes of CONTROL, reads of OFFSET and legal writes of OFFSET are
performed during a core reset too.


Status flags
------------

Each STATUS flag is a sticky flop on ``core_clk``. An event sets it, the core
reset and a write of one to its bit clear it, and a set in the core cycle of
its clear wins. You read the flags through a two-flop synchronizer per bit on
``ring_clk``, and a write of one reaches the core through the same kind of
qualified transfer as CONTROL. A write to STATUS returns its own data, and a
write of 0 to a bit leaves that flag as it is.

The quadrant node refuses STATUS accesses (ack 0, no flag cleared) while the
core is in reset. It learns the reset state through its own synchronizer on
``ring_clk``, so the refusal starts and ends a few ring cycles after the core
reset does. The ring reset clears that synchronizer and those of the flags,
but not the flags themselves. Its ready flag is 0 in the first ring cycle
after a ring reset, so a STATUS access to hop 1 in the message sampled at the
first ring edge after the reset comes back with ack 0. Hops 2 to 4 see that
message a cycle or more later and perform it. Send a refused STATUS access
again.

The interface specification gives the crossing delays of every register and
the windows in which the order of two events is free (section Ring, Crossing
delays), the outcome of each access (section Ring, Access outcomes), and the
sequences for changing the offset under traffic and recovering from a lane
fault (sections Where transfers meet and Lane faults).


Revisions A0 and B0
===================

The map and the message format are the same in both revisions, and IDENT
reads 32'h5842_2000 in both. The only difference is STATUS bit 16 of each
quadrant.

In A0 the bit is reserved. Its flag input is tied to 0, so the bit always
reads 0, and a write of one to it is performed (ack 1) without effect. Its
synchronizer (``u_late_sync``, a separate ``xbar_reserved_status`` instance),
its read path and its clear pulse (``late_clear``) are built as real cells so
that B0 can use them.

In B0 the bit is the late-cell flag. A late slot (a scheduled slot whose cell
is not present at its slot start, ``lane_scheduled`` without ``lane_read``) in
any of the quadrant's 16 lanes sets it. The flag is a spare SDFHx1 on a
``core_clk`` leaf and in a scan chain, connected in metal. The core reset
clears it, and a write of one to bit 16 clears it through the same qualified
path as the other flags. In B0 a late slot also goes out with valid and sop
low, where A0 sends it with valid high and stale data.
