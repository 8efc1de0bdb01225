Interface of the max-tree builder
=================================

The block ``mtb`` takes one 8-bit monochrome frame at a time from the ISP over an AXI4-Stream input, builds
the max-tree of a region of interest (ROI), and sends the tree as a stream of 128-bit records over a 256-bit
AXI4-Stream output. You configure it over a byte-wide control ring. This document gives what you see at the
ports and in the registers. The algorithm that decides node IDs and record order is in the specification
(section "Lane algorithm"), and a test that compares records exactly needs it.

Ports
-----

Every signal is active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.5 MHz (127.5 MHz after the ECO)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low asynchronously, released through a two-stage synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, asserted low asynchronously, released through a two-stage synchronizer
   * - ``s_axis_pix_tdata``
     - in
     - 16
     - ``clk``
     - two pixels, the left one in bits 7:0
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``s_axis_pix_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when valid and ready are both 1, driven by a flip-flop
   * - ``m_axis_rec_tdata``
     - out
     - 256
     - ``clk``
     - two records, the first in bits 127:0
   * - ``m_axis_rec_tkeep``
     - out
     - 32
     - ``clk``
     - all ones, or ``0x0000ffff`` when only the first record is present
   * - ``m_axis_rec_tlast``
     - out
     - 1
     - ``clk``
     - the beat holds the last end record of a frame
   * - ``m_axis_rec_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_rec_tready``
     - in
     - 1
     - ``clk``
     - beat taken
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode. Opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs, 0 until the chains are stitched

Pixel input
-----------

A frame starts with the beat that has ``tuser`` set. Lines end with ``tlast``. Columns count from 0 at the
start of each line, two a beat, and rows count from 0 at the start of the frame. The ROI covers columns
``x0`` to ``x0 + width - 1`` and rows ``y0`` to ``y0 + height - 1``. Every line that reaches the ROI's
rows must hold all of the ROI's columns, except the line that a short frame ends in (section "Short
frames"). Beats outside the ROI are accepted and dropped. Every ROI beat goes to lane
``(column - x0) / 256``. The frame's ROI is cut into stripes of 256 columns, and stripe ``s`` belongs to
lane ``s``. The number of active lanes is ``ceil(width / 256)``. The last active lane can be narrower than
256 columns, and lanes beyond it receive nothing in that frame.

A frame is processed only if, at its ``tuser`` beat, the block is enabled, the core holds a configuration
from a commit, and no ring reset has happened since that commit. Otherwise every beat up to the next
``tuser`` is accepted and dropped. A processed frame uses the configuration that the core held at its
``tuser`` beat. Each processed frame gets the next value of a 4-bit frame tag, which starts at 0 after a
core reset.

``tready`` comes straight from a flip-flop, so it depends on no input in the same clock. The block takes
every beat into an input register of two entries. A beat waits in the first entry while it starts a row of
a lane that has no free row buffer. A ``tuser`` beat that ends a short frame waits one clock, or longer
while a lane that misses rows has not yet ended its stripe of an earlier short frame. While a beat waits,
the next beat is still accepted into the second entry. ``tready`` falls in the clock after a beat is
accepted behind a waiting one, and rises in the clock after the waiting beat moves on. So ``tready``
depends only on the beats that the block holds, the lanes' free row buffers and the cuts that the lanes
still hold, as they stood a clock earlier. It is 0 during a core reset. A lane holds four rows. It needs its current row and the row above it, so it can take up to
two rows ahead of the row that it is building. Beats are taken in order, so a full lane stalls the whole
input.

Short frames
~~~~~~~~~~~~

A ``tuser`` beat that arrives before the ROI's last row is complete ends the frame early, and the frame is
short. The last row is complete once the beat with the ROI's last column in that row has been accepted.
The ``tuser`` beat is the first beat of the next frame and is not lost. The next frame starts clean with
it and gives exactly the records that it would give alone. Any number of short frames may follow each
other. Note that only the next ``tuser`` beat ends a short frame, so its last records wait for that beat,
which may belong to a frame that is dropped.

Each active lane ends its stripe after the last ROI row whose columns of that lane it has received in
full. When the frame ends in the middle of an ROI row, the lanes to the left of the cut hold that row and
the others do not, so a lane can hold one row more than its right neighbor. A lane that has received all
its rows finishes as in any frame. Every other lane's stripe is short: the lane's records are those that a
frame whose last row is the lane's own last row would give, though the nodes that this row does not reach
leave first, and its lane end record has the short bit set and gives that row. A
lane that has received no row of the frame sends its lane end record alone, with 1023 as its last row.
A seam sends a pair only when the block received both of its pixels. When lane ``k`` holds the cut row
``r`` and lane ``k + 1`` does not, the seam pairs lane ``k``'s pixel in row ``r`` with lane ``k + 1``'s
pixel in row ``r - 1``, which touches it across the diagonal, and skips the pairs that need row ``r`` of
lane ``k + 1``. Its seam end record has the short bit set when the stripe of either lane is short. The
rules of the section "Record output" hold for a short frame as for any other.

Record output
-------------

Each beat carries one or two records. The first record is in bits 127:0 and the second in bits 255:128.
``tkeep`` is ``0xffffffff`` for two records and ``0x0000ffff`` for one. Records come from sources, which
are the lanes and the seams (seam ``k`` lies between lane ``k`` and lane ``k + 1``). Each source's records
leave in the order in which the source made them. The order between sources is free. Every record of
frame N leaves before any record of frame N+1. The frame ends with one lane end record from each active
lane and one seam end record from each seam between two active lanes. ``tlast`` is set on the beat that
holds the last of these, and that beat holds nothing of the next frame.

Records
-------

Every record has the type in bits 127:124, the frame tag in bits 123:120 and the lane or seam index in
bits 119:117. Unused bits are 0. Rows and columns are ROI coordinates (row 0 is ROI row ``y0``, column 0 is
ROI column ``x0``).

.. list-table:: Node record, type 1
   :header-rows: 1

   * - Bits
     - Field
   * - 116:108
     - node ID
   * - 107
     - has parent (0 for the root of the stripe)
   * - 106:98
     - parent ID, the parent's surviving node at the time of retirement
   * - 97:90
     - level
   * - 89:71
     - area in pixels, the node and all its descendants
   * - 70:61
     - top row
   * - 60:51
     - bottom row
   * - 50:40
     - left column
   * - 39:29
     - right column

.. list-table:: Alias record, type 2
   :header-rows: 1

   * - Bits
     - Field
   * - 116:108
     - node ID
   * - 106:98
     - ID of the node at the same level that absorbed it
   * - 97:90
     - level
   * - 60:51
     - bottom row, by the same rule as for a node record (specification, "Retirement")

An alias carries no area of its own. Its pixels and its bounds were added to the absorbing node.

.. list-table:: Seam record, type 3
   :header-rows: 1

   * - Bits
     - Field
   * - 119:117
     - seam index ``k``
   * - 116:108
     - node ID in lane ``k`` at column 255 of the stripe
   * - 107:98
     - its row
   * - 97:90
     - its level (the pixel value)
   * - 89:81
     - node ID in lane ``k + 1`` at column 0 of the stripe
   * - 80:71
     - its row
   * - 70:63
     - its level

A seam record says that the two pixels are 8-connected, so the two nodes are joined at the lower of the
two levels.

.. list-table:: Lane end record, type 4
   :header-rows: 1

   * - Bits
     - Field
   * - 119:117
     - lane
   * - 116:107
     - last row of the lane's stripe: ``height - 1``, or in a short stripe the last row that the lane
       received, 1023 if it received none
   * - 106
     - overflow: the lane ran out of node IDs and its records of this frame are incomplete
   * - 105:103
     - number of active lanes in the frame
   * - 102
     - short: the frame ended before the lane received its last ROI row

.. list-table:: Seam end record, type 5
   :header-rows: 1

   * - Bits
     - Field
   * - 119:117
     - seam index
   * - 116
     - short: the stripe of lane ``k`` or lane ``k + 1`` is short

Naming a node
~~~~~~~~~~~~~

IDs are reused within a frame, so an ID alone does not name a node. A reference to lane ``l``, ID ``i``
and row ``r`` (a seam record's side, or a parent ID with the child's bottom row) means the record of lane
``l`` with ID ``i`` whose bottom row is the smallest one not less than ``r``. An ID is freed only after a
row that its node no longer reaches, and is taken again only in a later row, so this choice is unique.

Control ring
------------

The ring carries packets of bytes on ``ring_clk``. A packet is a burst of consecutive valid bytes, and
packets are separated by at least one idle cycle. Every byte leaves on ``ring_out_*`` exactly seven
``ring_clk`` cycles after it arrived on ``ring_in_*``, so the node has seen a packet's sixth byte before the
packet's first byte leaves.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bits 7:6 command (0 error, 1 write, 2 read, 3 response), bits 5:0 node address
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

The node address of ``mtb`` is ``0x21``. A packet with another address, or with command 0 or 3, passes
unchanged. For a read or write to ``0x21`` of six bytes or more the node sets the command of byte 0 to 3 as
the byte passes. For a read it replaces bytes 2 to 5 with the register's value. A write takes effect when
its sixth byte arrives. Bytes after the sixth pass unchanged.

A read or write to ``0x21`` that is shorter than six bytes is refused. It has no effect, its bytes pass
unchanged, and byte 0 leaves with command 0, so the sender can tell it from a served packet (command 3) and
from a packet that found no node (command 1 or 2). A packet cut short on its way to the node, for example
by the reset of a node before it, is refused in the same way.

After a ring reset the node drops every byte until it has seen an idle cycle, so a packet cut by the reset
is neither decoded nor forwarded. The node leaves its reset on the second or third ``ring_clk`` edge after
``ring_rst_n`` rises (its synchronizer), and only an idle cycle after that ends the dropping. Bytes that are
inside the node when the reset starts are lost. ``ring_out_valid`` is 0 during a ring reset.

Registers
---------

Registers are 32 bits. Writes go to a staging set. A write to ``COMMIT`` copies the staging set to the held
set and hands it to the core, which acknowledges it a few clocks later. When no earlier commit or reload
waits, the core holds the new set within 8 ``ring_clk`` cycles after the edge at which the ``COMMIT``
write's sixth byte arrives, and a frame whose ``tuser`` beat comes later uses it. A commit written before
the acknowledgement waits and takes effect after it. It then copies the staging set as it stands, so writes
made while it waits are included. The core copies the held set into its pending set as soon as the commit
arrives, and loads the pending set at its next start of frame, so a frame never sees a mix of two
commits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - ``0x4d544231``
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 enable
   * - 0x02
     - ``ROI_X``
     - read, write
     - 0
     - bits 11:0 left column ``x0``. Bit 0 reads 0
   * - 0x03
     - ``ROI_Y``
     - read, write
     - 0
     - bits 11:0 top row ``y0``
   * - 0x04
     - ``ROI_WIDTH``
     - read, write
     - 256 x ``NUM_LANES`` (1280 at five lanes)
     - bits 10:0 width. Bit 0 reads 0. A value under 2 reads 2, one over 256 x ``NUM_LANES`` reads
       256 x ``NUM_LANES``
   * - 0x05
     - ``ROI_HEIGHT``
     - read, write
     - 1024
     - bits 10:0 height. A value under 1 reads 1, one over 1024 reads 1024
   * - 0x06
     - ``COMMIT``
     - write
     -
     - any write commits the staging set. Reads 0
   * - 0x07
     - ``STATUS``
     - read
     - 0
     - status, in the fields below

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - a commit or a reload waiting for the core
   * - 15:8
     - frames sent, the count of ``tlast`` beats modulo 256
   * - 21:16
     - overflow flags of the last frame sent, bit ``16 + l`` for lane ``l`` (bit 106 of its lane end
       record). The bits of lanes that ``NUM_LANES`` leaves out read 0
   * - 24
     - the last frame sent was short: one of its lane end records has bit 102 set

The other bits of ``STATUS`` read 0. Reads of the configuration registers return the staging set. The
register values are clamped when written, and the widest ROI is 256 columns a lane. Unused addresses read 0
and ignore writes. The frame count, the overflow flags and the short-frame flag are kept in the core and
copied to ``STATUS`` after each frame. A core reset clears them. During the core reset ``STATUS`` may still
show the old values, and within 7 ``ring_clk`` cycles after the reset ends it shows them cleared. After a
ring reset ``STATUS`` reads 0 until the next frame has been sent. A frame whose ``tlast`` leaves during a
ring reset, or within 4 ``ring_clk`` cycles after it ends, may not show.

Resets
------

``rst_n`` resets the ``clk`` domain alone. The frame in progress is dropped, and every buffer, FIFO and
ID pool is emptied. The records of the dropped frame that have already left carry its frame tag, and no
end record and no ``tlast`` follow them, so the consumer must discard the frame in progress when the core is
reset (the chip resets it with the block or tells it). ``tready`` and ``tvalid`` of both streams are 0
during the reset. The ring registers keep their values. When the reset ends, the core asks the ring side
for the held set again and has it within 6 ring clocks, whatever the state of the commit handshake. It
takes the held set as it stands then. A ``COMMIT`` whose sixth byte arrives at least 8 ring clocks before
the reset ends is in that set, so no frame runs on the set from before it. A later ``COMMIT`` reaches the
core as any commit does (section "Registers"), and frames run on the set that the core took until then.
Until the core has the held set it starts no frame, and a frame whose ``tuser`` beat comes earlier is
dropped. After the reset the input drops beats until the next ``tuser`` beat, and the frame tag starts
again at 0.

``ring_rst_n`` resets the ``ring_clk`` domain alone. The registers return to their reset values, so the
block is disabled. The held set keeps its ROI and only its enable is cleared. The core finishes the frame in
progress with the configuration that it loaded at that frame's start. A frame whose ``tuser`` beat comes
within three core clocks after ``ring_rst_n`` falls can still start, with the set that the core holds. From
then on the core starts no new frame until the first commit after the ring reset, which rewrites the held
set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - node table port
     - column work of the current row, retirement
     - A lane retires the nodes of row ``k`` after it has built and merged row ``k`` and before it starts
       row ``k + 1``. The two never overlap, so the outcome does not depend on timing.
   * - record chain slots
     - upstream records, the stage's seam, the stage's lane
     - Upstream records always pass. Free slots go to the seam first, then the lane. A source whose record
       finds no slot waits, and so does the lane behind a full FIFO.
   * - stripe buffer
     - a new row for a lane that already holds four
     - The beat waits in the input register until the lane frees a row, and ``tready`` falls once a
       second beat is held.
   * - stripe buffer
     - the end of a short frame and the next frame's rows
     - A lane builds every row that it received before the end, then ends its stripe. Rows of the next
       frame that arrive meanwhile wait in the buffer.
   * - record chain at a frame boundary
     - records of frame N+1 while frame N is still open
     - A source holds its first record of frame N+1 until the beat with frame N's ``tlast`` has been taken.
   * - core configuration
     - a commit while the core is in reset
     - The core takes the held set after its reset ends (section "Resets").
   * - ring registers
     - a read or write during a core reset
     - It is served as usual. A commit goes into the held set that the core takes after its reset (row
       "core configuration").
   * - node IDs
     - a new node when all 512 IDs of a lane are live
     - The lane sets its overflow flag, creates no further nodes in the frame, keeps taking pixels, frees
       its IDs at the frame's end without records, and reports the overflow in its lane end record.
