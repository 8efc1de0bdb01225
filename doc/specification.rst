Specification of the streaming max-tree builder
===============================================

The streaming max-tree builder ``mtb`` turns the ISP's 8-bit monochrome stream into the component tree
(max-tree) of every frame, as a stream of node records for on-chip area and shape filtering. It is one flat
level in IHP SG13G2, closed at a 122.5 MHz core clock and raised to 127.5 MHz by a timing ECO on the routed
database. The ports, registers and record formats are in the interface document. This document gives the
structure, the lane algorithm that fixes every record exactly, and the budgets behind the floorplan and
clocking.

The line buffers follow the model of "Data flow architectures dedicated to image processing using
mathematical morphology" (chapter 2, sections 2.2.3 and 2.2.4): dual-port memory addressed by counters,
with the borders handled by row and column counters.

Structure
---------

The ROI, at most 256 x ``NUM_LANES`` columns (1,280 at five lanes) by 1,024 rows, is cut into stripes of
256 columns. Stripe ``s`` belongs to lane ``s``, so the five lanes work on the same rows side by side. Each
lane builds the max-tree of its stripe row by row and retires a node as soon as it can no longer grow. Seam
recorders log which nodes touch across each stripe boundary, so that software can stitch the stripe trees
into the frame's tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Memory
   * - input distributor
     - ``mtb_distributor``
     - 1
     -
   * - stripe buffer
     - ``mtb_stripe_buffer``
     - a lane
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``, four rows of 256 pixels
   * - row tree builder
     - ``mtb_row_tree``
     - a lane
     - level stack ``RM_IHPSG13_1P_256x16_c2_bm_bist`` holding the open nodes' IDs, free map of 512
       flip-flops
   * - vertical merge
     - ``mtb_merge``
     - a lane
     - node table ``RM_IHPSG13_1P_512x64_c2_bm_bist``, row map ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - retirement
     - ``mtb_retire``
     - a lane
     - shares the node table port
   * - record chain stage
     - ``mtb_record_stage``
     - a lane
     -
   * - seam recorder
     - ``mtb_seam``
     - lanes minus one
     -
   * - record formatter
     - ``mtb_formatter``
     - 1
     -
   * - control ring node
     - ``mtb_ring``
     - 1
     - (``ring_clk`` domain)

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a wrapper (``mtb_sram_*``,
``mtb_clock_gate``, ``mtb_sync``, ``mtb_reset_sync``). The wrappers tie the SRAMs' BIST inputs inactive and
``A_DLY`` and ``B_DLY`` to 1. A lane holds four macros, so five lanes hold 20. The sizing parameter
``NUM_LANES`` (3 to 6, default 5) sets the widest ROI to 256 x ``NUM_LANES`` columns.

Input distributor
~~~~~~~~~~~~~~~~~

The distributor takes every beat into an input register of two entries before it looks at it, so that
``s_axis_pix_tready`` leaves from a flip-flop. The first entry holds the beat that the distributor works
on. The second takes a beat that arrives while the first waits, and ``tready`` is the registered inverse of
its valid bit. The distributor counts columns and rows from the ROI's corner and keeps four credits for each
lane, one for each row slot of its stripe buffer. A beat that starts a lane's row takes a credit, and the
lane gives it back when it frees the row. Each beat goes east on the pixel bus, one register stage a lane.

A ``tuser`` beat that reaches the first entry before the frame in progress has completed the ROI's last row
cuts that frame. In that clock the distributor sends a cut on the pixel bus to the active lanes from the
first one that misses a row, returns the credit of a row that a lane had begun, and closes the frame. The
``tuser`` beat starts the next frame in the clock after. A lane's stripe buffer holds the cut behind the
rows that came before it, so the lane takes it only after it has built those rows (section "Short
stripes"), while rows of the next frame may already arrive behind it. A lane holds one cut at a time and
reports back when its row tree builder takes it, so a cut whose lanes still hold the one before waits, and
the ``tuser`` beat with it.

Record chain
~~~~~~~~~~~~

Records travel east to the formatter along a chain of one stage a lane (``mtb_record_stage``). A stage
holds a word of two 128-bit slots, and loads a new word whenever it is empty or the next stage takes its
word. The records that arrive from the west keep their slots, and the free slots take a record of the
stage's seam first and then one of its lane. Slot 1 never holds a record alone. The formatter packs the
word of the last stage into one output beat.

The chain stops by a registered stall from each stage to the one west of it, because one stall for the whole
chain would drive about 1,300 flop enables along the outline in a single clock. The stall that a stage
receives is the full flag of the next stage's skid register, or of the formatter's skid register for the
last stage. A stage that holds a word while it is stalled catches the word arriving from the west in its
skid register, and its full flag stops the stage west of it from the next clock on. When the stall ends,
the held word goes east, and in the same clock the skid word takes its place, as a word from the west
does, so the stage's seam and lane can only fill the slots that the skid word leaves free. The flag then
clears. The chain keeps its rate of one word a clock, and a stall travels west one stage a clock while
words keep arriving. Each stage holds up to two words and sends them on in the order in which they
arrived, so every source's records keep their order.

The formatter's frame tag passes west one register a stage. A source holds a record of a later frame until
the tag at its stage shows that frame, which keeps the frame boundary rule of the interface document
(section "Where requests meet") whatever the stalls. The formatter also gathers the overflow and short-frame bits of
the lane end records that it takes, and holds them for the last frame sent until the status crossing
copies them to ``STATUS``.

Planned size
~~~~~~~~~~~~

The requirements' figure of about 103,000 cells came from the plan's estimate of 1.85 mm2 of cells at 18 um2
a cell, made before trial synthesis, and the plan counted only the open-node arrays among the registers. The
RTL holds 22,380 registers, about 4,400 in each lane with its chain stage and seam, and synthesis gives
each register about 4.6 cells of load and read logic. The planned size at five lanes is therefore about
125,000 synthesized cells (release 1.1, with the register bank gates; 137,200 at release 1.0; 125,300 at
release 1.4, with the eight-entry row map queue) and 144,400 routed, where scan, the clock tree (4,067
cells), repair and tie cells add about 16%. By unit, from the netlist of the floorplan, tie cells aside
(``scripts/power_breakdown.py --def``):

.. list-table::
   :header-rows: 1

   * - Unit, five lanes summed
     - Registers
     - Cells, release 1.4
     - Cells, release 1.1
     - Cells, release 1.0
   * - retirement (16-entry level sorter, record queue, node word, fold)
     - 3,755
     - 32,293
     - 32,429
     - 34,081
   * - row tree builder, open-level vector included
     - 3,965
     - 31,168
     - 30,983
     - 30,609
   * - vertical merge, 512 stamp flags included
     - 5,695
     - 28,724
     - 28,028
     - 28,147
   * - free map, 512 flags a lane
     - 2,560
     - 8,625
     - 8,567
     - 16,336
   * - stripe buffer
     - 1,685
     - 5,927
     - 5,923
     - 5,891
   * - seam recorders
     - 792
     - 5,328
     - 5,337
     - 5,284
   * - record chain stages
     - 1,740
     - 4,546
     - 4,564
     - 8,273
   * - lane control and seam entry queues
     - 1,075
     - 3,826
     - 3,822
     - 3,868
   * - distributor and pixel bus
     - 363
     - 1,543
     - 1,537
     - 1,529
   * - formatter
     - 431
     - 1,514
     - 1,514
     - 1,513
   * - ring and register handshake
     - 315
     - 1,053
     - 1,010
     - 1,016
   * - clock gates, buffers and logic that several units share
     - 4
     - 1,039
     - 1,099
     - 646
   * - total
     - 22,380
     - 125,586
     - 124,813
     - 137,193

Lane algorithm
--------------

A lane processes the rows of its stripe one at a time. For row ``k`` it first works through the columns
from left to right, building the row's one-dimensional tree and joining it to the tree of the rows above.
It then retires the nodes that row ``k`` no longer reaches, and only then starts row ``k + 1``. All the
rules below are exact. The reference model follows them step by step, so it predicts every ID and the
order of every lane's records.

Node table
~~~~~~~~~~

The node table holds 512 nodes of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - alias. The node was absorbed by its parent, which has the same level
   * - 62
     - has parent
   * - 61:53
     - parent ID
   * - 52:45
     - level
   * - 44:26
     - area, own pixels plus those folded in from retired descendants and absorbed aliases
   * - 25:16
     - top row
   * - 15:8
     - left column in the stripe
   * - 7:0
     - right column in the stripe

The lane also keeps a free flag and a stamp flag for each ID in flip-flops. The alias bit lives only in the
node's word. A node is live while its ID is not free. The canonical node of ``n`` is found by following parent links from ``n`` while
the alias bit is set.

Columns
~~~~~~~

Let ``v`` be the value of pixel ``(k, c)`` and ``W`` the lane's width. For ``k > 0`` the above neighbors of
column ``c`` are columns ``c - 1``, ``c`` and ``c + 1`` of row ``k - 1``, in that order, where they lie in
the stripe. Each has a value (the pixel above) and an ID (its node, from the row map). At the start of
each row every stamp flag is cleared.

For each column the lane first updates the level stack, which holds the open nodes of the row, one for each
open level, with the level's left column and own-pixel count:

1. At column 0 the lane opens a node at ``v`` with left column 0.
2. If ``v`` is above the top level ``T``, it opens a node at ``v`` with left column ``c``.
3. If ``v`` equals ``T``, the top node's count grows by one.
4. If ``v`` is below ``T``, the top node closes, repeatedly. Let ``L`` be the highest open level below
   ``T``. If ``L`` exists and is at least ``v``, the top node closes with the node at ``L`` as parent and
   ``L`` becomes the top. If ``L`` equals ``v``, its count grows by one and the column's stack work ends.
   If ``L`` is above ``v`` the closing goes on. If ``L`` is missing or below ``v``, the lane opens a node at
   ``v`` whose left column is the closing node's left column, then closes the top node with the new node
   as parent. The new node becomes the top with a count of one.

Opening a node at ``v`` for the pixel in column ``c`` first looks at the above neighbors in order. The first
one whose value equals ``v`` gives its ID ``m``, and the new node takes the canonical node of ``m``
(inheritance). Nothing is written to the node table. Otherwise the lane takes the lowest free ID and writes
a new node: no parent, level ``v``, area 0, top row ``k``, left and right column the given left column. In
both cases the ID is stamped and becomes the open node at level ``v``.

Closing the top node ``t`` (level ``T``) with parent ``p`` adds to the canonical node of ``t`` its count to
the area, and widens its left and right columns to the node's left column and to ``c - 1`` (to ``W - 1`` at
the end of the row). The lane then merges ``t`` (side A) with ``p`` (side B).

After the stack work, the pixel's node ``n`` is the open node at ``v``. For ``k > 0`` the lane merges each
above neighbor's ID (side A, at the above pixel's value ``a``) with ``n`` (side B, at ``v``), in the order of
the neighbors. A column merge is skipped in three cases:

- Its relation follows from pixels already joined. Let ``t`` be the lower of ``v`` and ``a``. The relation
  with the above-left or the above neighbor follows when column ``c - 1`` of row ``k`` has a value of at least
  ``t``. The relation with the above neighbor also follows when the above-left value is at least ``t``, and the
  relation with the above-right neighbor follows when the above value is at least ``t``.
- The two IDs are equal.
- The pair (above ID, ``n``) equals one of the last two pairs that a column merge executed in this row.

The lane then stores ``n`` in the row map at column ``c``, for
the next row. Column 0 and column 255 also give the seam recorders their entries (``n``, ``v`` and ``k``).

At the end of the row the open nodes close from the top down, each with the next open level below as its
parent. The last one, ``R``, has no parent, so only its area and bounds are updated. Its level is the row's
minimum ``mk``. The lane then walks from ``R`` up the parent links while the parent's level equals ``mk``,
stamping every node on the way. From the last node reached it walks on while there is a parent. A parent
that is an alias is replaced by its canonical node, which is written as the new parent. The walk stops at
the first parent whose level is below the lower of ``mk`` and the previous row's minimum (``mk`` in row 0).
This takes the aliases off the root chain, so that no live node points to an alias there.

Level stack storage
~~~~~~~~~~~~~~~~~~~

The rules above keep a left column and a count for every open node. The lane stores less, and its records
are the same. The top node is held in registers with its level, ID, left column and own-pixel count. Every
other open node has a word in the level stack at the address of its level. Bits 8:0 hold its ID and bits
15:9 the own pixels that it gathered since its pixels were last added to the node table (0 to 127). A flag
for each level marks the open levels.

When a node is covered by a higher open level, it gives its pixels to the node table if its count is 128 or
more, or if the node table may not yet hold its left column. Its count is then added to the area of its
canonical node, that node's bounds widen to its left column and to ``c - 1``, and it enters the stack with a
count of 0. The node table holds the node's left column already when the node was created in this row, was
opened by rule 4, came from the stack, or was inherited from a canonical node whose left column is at most
the opening column. When a node comes back to the top, it takes ``c - 1`` as its left column, and a node
that rule 4 opens takes ``c``.

While nodes are open, the bounds in the node table can be narrower than the run of the node. The run's left
column then belongs to a descendant (the closing node of rule 4, or the node's own earlier part, which was
written before it entered the stack). Retirement folds every descendant into its ancestors before they
retire, so every record carries the bounds that the rules above give. The area is exact, because every own
pixel is counted once, at a cover write or at the closing.

Merge
~~~~~

A merge joins two chains of ancestors in level order, as in the union of two max-trees. The node farther
from the root is ``x`` and the other ``y``. A node is above another if its level is higher, or if the levels
are equal and it comes from side A. So at equal levels a side-A node becomes a child of a side-B node.

1. ``a`` and ``b`` are replaced by their canonical nodes. If they are equal nothing is done. Otherwise ``x``
   is ``a`` if ``a`` is above ``b``, else ``b``, and ``y`` is the other. Both are stamped.
2. If ``x`` has no parent, ``x`` is linked to ``y`` and the merge ends.
3. Let ``z`` be the parent of ``x``. If ``z`` is an alias, it is replaced by its canonical node, which is
   written as the parent of ``x``. If ``z`` is ``y`` the merge ends. ``z`` is read and stamped.
4. If ``z`` is above ``y`` (``z`` is on the side of ``x``), ``x`` moves to ``z`` and the merge goes on at
   step 2.
5. Otherwise ``x`` is linked to ``y``. Then ``x`` becomes ``y`` (with ``y``'s side), ``y`` becomes ``z`` (with
   the old ``x``'s side), and the merge goes on at step 2.

A column merge stamps only nodes whose level is at most ``v``, since row ``k`` reaches only those. A merge
from a closing stamps every node that it visits. Following an alias to its canonical node stamps nothing.

Linking ``x`` to ``y`` sets the parent of ``x`` to ``y``. If the two levels are equal, ``x`` becomes an alias
of ``y``: its alias bit is set, and its area is added to ``y``'s area and its top, left and right bounds
widen ``y``'s. An ancestor step reads one node and at most writes two, and takes at most three clocks.

Node engine schedule
~~~~~~~~~~~~~~~~~~~~

The rules above fix every record. This section gives only the clocks that the row tree builder and the
node engine spend on them, which the testbench does not check.

The row tree builder hands each open, closing, merge and root walk to the node engine through one command
register, so it can issue one command while the engine works on the one before. The engine takes a
command in ``S_IDLE``. It also takes one in an ``S_BEGIN`` that ends a merge with nothing left to write,
because the node table port is free in that clock. A new node is not taken there when ``S_BEGIN`` stamps
both ends of the merge, because its own stamp needs one of the two stamp ports. ``S_RESOLVE``, which always
leads to that ``S_BEGIN``, registers the decision, so that the compares stay off the row tree's issue logic.

The canonical ID of an inherited node reaches the row tree in the clock after ``S_X_DATA`` when the node is
canonical, and in ``S_RESOLVE`` after an alias chain. In that clock of ``R_CANON_WAIT`` the row tree also
does what follows the open: it makes the node the top and pushes the old top, or it issues the closing of
the old top into the inherited node. Only a push that finds the stack's second entry still being fetched
waits in ``R_OPEN_DONE``. Every decision of that clock is taken from registers.

.. list-table:: Clocks of the node engine
   :header-rows: 1

   * - Step
     - Clocks
   * - taking a command
     - 1 in ``S_IDLE``, none in an ``S_BEGIN`` that ends a merge
   * - canonical lookup of a canonical node
     - 3
   * - start of a closing or of a merge
     - 4
   * - each alias link followed
     - 3 at most
   * - ancestor step
     - 3
   * - link between two levels, no held write waiting
     - 1, the write in ``S_LINK_WAIT``
   * - link between equal levels, or behind a held write
     - 2
   * - write-back of a changed end or of a held write (``S_END``)
     - 1 each

A merge whose ends are equal, or whose ``x`` already has ``y`` as its parent, ends in ``S_Y_DATA`` or
``S_BEGIN`` with no ``S_END`` when it changed nothing. A command is taken early, and a canonical ID given
early, only in a state whose decision comes from registers. A state that decides on the word just read
(``S_X_DATA``, ``S_Y_DATA``, ``S_Z_DATA``) would put the node table's read data on the row tree's issue
logic, beside the path from the read register to the table's address that sets the lane's clock.

The engine takes a command only when it has no write left to issue, a held write included, so every read
of a command finds the writes of the commands before it in the node table. Retirement starts only when the
engine is idle after the end-of-row walk, so its scan sees every stamp and link of the row.

Retirement
~~~~~~~~~~

After row ``k`` the candidates are the live nodes that are not stamped and whose level is at least ``mk``,
and every alias that is not stamped. After the last row of the frame every live node is a candidate. Candidates retire in order of decreasing
level, and by increasing ID at equal level.

- An alias gives an alias record with its parent ID.
- Any other node gives a node record whose parent is the canonical node of its parent. Its area and bounds
  are then folded into that canonical node: the areas add, and the top, left and right bounds widen.

Every record carries a bottom row. It is ``k - 1`` when row ``k`` does not reach the node, which means that
the node is not stamped and is an alias or lies at a level of at least ``mk``. It is ``k`` otherwise, which
for a node happens only after the last row, and for an alias only after the last row when it is stamped.

The retired ID is then free. A node that is not an alias and lies at a level below ``mk`` always reaches
row ``k``, because it reached row ``k - 1`` and every pixel of row ``k`` lies at or above ``mk``. So the lane
need not stamp the root chain below the row's minimum. An alias does not reach a row by itself, and once
the root chain is free of aliases no live node points to one that is not stamped, so it can retire at any
level. This rests on the brute-force comparison of the reference model, not on a proof.

After the last row the lane sends its lane end record. When a lane needs a new ID and none is free, it sets
its overflow flag, stops all column work and retirement for the rest of the frame, keeps taking pixels,
gives seam entries without a node (the seam recorders skip them), frees every ID at the end of the frame
without records and sends its lane end record with the overflow bit set.

Retirement schedule
~~~~~~~~~~~~~~~~~~~

The order rule above fixes every record. This section gives only the clocks that the lane spends on it,
which the testbench does not check.

Retirement runs in passes. A pass reads the word of every unstamped live node (every live node after the
last row), keeps the best 16 candidates in a sort buffer ordered by the rule, and then retires them in that
order. When more than 16 nodes were candidates, another pass follows, and it finds the next 16. Each pass
reads every remaining unstamped live node again, because the lane keeps no level outside the node table.

The scan splits the live and stamp flags into 16 groups of 32 IDs. At the start of a pass the lane registers
which groups hold an unstamped live node. It then reads one node a clock, lowest ID first, and loads the
flags of the next such group while it reads the last node of the current one, so an empty group costs no
clock. After the last row a second phase reads the stamped live nodes and visits all 16 groups, empty ones
included. A word returns three clocks after its read, is classified, and enters the sort buffer one clock
later. The first entry is read when the last candidate has entered.

The entries are then read back to back. An alias or a root leaves in the clock its word arrives. A node
with a parent reads its parent, and its parent's parent while that is an alias, then writes the folded word
in one clock, in which its record also leaves. The reads already issued behind such a node are dropped and
issued again after the fold, because the fold may write one of those nodes. The read of the next entry is
issued beside the read that reaches the surviving parent (the last read of the alias chain, whose word the
fold writes) only when that entry is not the surviving parent, so the entry's word is read before the fold
only when the fold does not change it. No other read is issued ahead of a fold. A full record queue also stops the
entries: the node waits with its word held, and the reads behind it are issued again.

.. list-table:: Clocks of a retirement pass
   :header-rows: 1

   * - Step
     - Clocks
   * - start of the pass
     - 2
   * - scan
     - 1 for each node read
   * - stamped phase, after the last row only
     - at most 17 besides its reads
   * - classification and sort, after the last read
     - 5
   * - first entry read
     - 3
   * - alias or root
     - 1
   * - node with a parent
     - 6, or 8 when the next entry is its parent
   * - each alias on the way to the parent
     - 3
   * - end of the pass
     - 1

A wait for room in the record queue adds its own clocks.

Short stripes
~~~~~~~~~~~~~

A stripe that a cut ends before the ROI's last row is short. Its rows, the last one ``k`` included, are
built and retired as inner rows. The lane then makes a second retirement pass as after the last row of a
frame, with ``k`` as the row and ``mk`` as its minimum. Every node that is left after row ``k``'s own pass
reaches row ``k``, because it is stamped or lies below ``mk`` without being an alias. So every live node is
a candidate, each one gets ``k`` as its bottom row, and the candidates retire in order of decreasing level,
and by increasing ID at equal level. Each record equals the one that the frame would give if row ``k`` were
its last, but the nodes that row ``k`` does not reach leave first. A lane that has overflowed frees its IDs
without records. The lane end record carries the short bit and ``k``, or 1023 when the lane built no row
of the frame, which no short stripe can end at because the ROI holds at most 1,024 rows. Before the second
pass the lane sends a cut entry to each of its seam recorders and frees the row buffer of row ``k``.

Seams
~~~~~

Seam ``k`` takes, for every row ``r``, the entry of lane ``k`` at column 255 (``a_r``) and that of lane
``k + 1`` at column 0 (``b_r``). It considers the pairs ``(a_r, b_r)``, then for ``r > 0`` ``(a_r, b_(r-1))``
and ``(a_(r-1), b_r)``, in that order. It remembers the last pair that it sent in the frame, with each side's row.
A pair whose IDs equal the remembered ones, and whose rows each lie within one row of the remembered rows,
is a repeat. The seam skips it and moves each remembered row on to the later of the two. Every other pair
gives a seam record and becomes the remembered pair. An ID can name another node two rows later, after it
has been freed and taken again, so a repeat is judged only within one row. After the last row it sends its seam end record. A seam is active
in a frame only if lane ``k + 1`` is active.

In a short frame lane ``k`` can hold one row more than lane ``k + 1``, but never one row less, because
only the lanes left of the cut keep the row that the cut ends. The seam works through that extra row ``r``
as through any other, with the cut entry of lane ``k + 1`` in place of ``b_r``. It sends only pairs whose
two entries exist, so the row's one pair is ``(a_r, b_(r-1))`` for ``r > 0``, under the same repeat rule.
The extra row can be an inner row, which lane ``k`` follows with its own cut entry, or the ROI's last row,
after which lane ``k`` sends no cut entry because its stripe is complete. Once both sides have reached
their end, the seam sends its seam end record with the short bit set.

Control and clocks
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` mode
     - ``shift`` mode
   * - ``clk``
     - ``clk``
     - 8.163 ns (122.5 MHz), ECO 7.843 ns (127.5 MHz), 135 MHz grade 7.407 ns
     - 40 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 40 ns, timed with ``clk``

Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns on both clocks in both modes. In ``shift``
mode ``test_mode`` and ``scan_en`` are 1 by case analysis, every clock gate is open and the reset
synchronizers are bypassed.

The ring node sits in the ``ring_clk`` domain. The crossings into ``clk`` are the commit toggle with its
held set, the ring-reset level and the reload request. The crossings back are the acknowledgement and the
status toggle with its held status. Every toggle and level passes a two-stage synchronizer, and the data
that goes with it is held stable from before the toggle until its acknowledgement. The held set changes
only when a commit goes, which waits for the core to acknowledge the toggle before it. It has no reset but
its enable, a single bit, so a ring reset does not change the ROI that the core may be copying. The held
status words have no reset either, so a core reset does not change them while the ring copies them.

Floorplan
---------

The outline is a 3.5:1 rectangle between the ISP to the north and the video encoder to the south. The long
edges carry no signal pin. The flow derives the outline from each synthesis (``flow/outline.tcl``): the
synthesized cells, the growth of their flops into scan flops, the growth that the clock tree, repair, taps
and antenna cells bring by the end of routing, and the macros, fill 62% of the core. The core lies 21 sites
(10.08 um) inside the die at the west and east and three rows (11.34 um) at the north and south.

Outline from the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P3 (commit ``0b7e53a``) routed 2,517,645 um2 of standard cells, fill aside, beside 1,621,158 um2 of
macros, 4,138,803 um2 in all. The scan netlist of that run held 2,364,688 um2 of cells, so the flow added
6.47%, which the outline now takes as its growth term.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Cells and macros of the routed design
     - 4,138,803 um2
   * - Core at 62%
     - 4,138,803 / 0.62 = 6,675,489 um2
   * - Die height ``h`` from (3.5 ``h`` - 20.16)(``h`` - 22.68) = core, on whole rows
     - 1,398.60 um
   * - Die width, 3.5 ``h`` on whole sites
     - 4,895.04 um
   * - Die area
     - 6.846 mm2, under the 7 mm2 limit

The flow repeats this derivation from its own synthesis at every run, with the growth term above. From run
P4 on, with the RTL that is now frozen, it gives a core of 4,861.92 x 1,372.14 um and a die of 4,882.08 x
1,394.82 um (6.810 mm2, aspect 3.500), and the routed design fills 61.98% of the core (run P7). That
outline is frozen with the RTL, and the sign-off configuration holds it as goals.
``scripts/measure_targets.tcl`` holds the routed layout to 62% plus or minus 1.5 points, counting every
placed cell but fill, and reports the placed layout's figure beside it.

Macro and cell placement
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/macros.tcl`` places the macros by query, lane by lane from west to east, each lane in a slot of a
fifth of the core's width.

- The north row holds each lane's stripe buffer and row map side by side, unrotated (R0), pins facing south.
- The south row holds each lane's node table, mirrored about the x axis (MX), pins facing north.
- The level stack stands as an island in the band below its lane's stripe buffer, unrotated, with a channel
  of whole rows, at least 40 um, in front of the north row's pins.
- A hard blockage one row (3.78 um) wide surrounds every macro, and the rows stop one row clear of it.

The band between the macro rows holds the logic. The spine along its middle carries the pixel bus, the
record chain and the ring. Pins are placed by ``flow/pins.tcl``: pixel input, ring input and scan inputs on
the west edge, records, ring output and scan outputs on the east edge, all inside the band, alternating
between Metal3 and Metal5 three tracks apart. The clock enters at the west end of the spine. The floorplan
check (``scripts/check_floorplan.tcl``) holds the placed layout to these rules.

After global placement, ``flow/read_flops.tcl`` pulls each SRAM's read data flops to its pins, and
``flow/reset_flops.tcl`` moves the flops that a reset port clears (the two stages of each reset synchronizer)
to the core's edge in front of that port. A reset's assertion must reach them within its 22 ns budget from
an input delay of 18 ns, and the placer once left the core synchronizer 1.6 mm from its port, 0.51 ns short.

Dead-end pockets
~~~~~~~~~~~~~~~~

Some of the band's corners are closed on three sides. West of lane 0's level stack island, the core's west
edge, the island and the stripe buffer enclose a pocket of 148 x 163 um, open only to the south and,
through the 36 um channel above the island, to the east. In each gap of the north row, a
lane's row map and the next lane's stripe buffer, or a macro and the core's edge, enclose the part of the
gap above the higher of the two bottom edges (132 x 144 um between lanes, 66 um wide at the ends). West
of lane 0's node table, the core's west and south edges and the node table enclose a pocket of 90 x 195 um,
open only to the north. Logic placed in a pocket leaves mostly through its mouth, on the vertical layers.

The global route of run P10 ended 17 tracks over the adjusted capacity on 11 gcell edges at the mouth of
the island pocket (x 86 to 166 um, y 994 to 1008 um). The nets through those edges are the stamp registers
of lane 0's merge engine and their select logic, which the placer had packed into the pocket at 50 to 100%
density, with the tree's leaves among them. With that pocket kept empty and the spare cells added, run P12
ended 2 tracks over on 2 edges at the mouth of the gap between lanes 3 and 4 (x 3830 to 3852 um, y 1246 to
1253 um), again on lane 3's stamp registers. With the row map queue at eight entries, run P15 ended 5
tracks over on 4 edges, three of them at the mouth of the pocket west of lane 0's node table (x 50 to 100
um, y 194 to 201 um), again on lane 0's stamp registers. ``flow/macros.tcl`` finds these pockets by query
and puts a soft placement blockage over each, so that the placer moves their logic to open ground and the
repair steps may still put buffers there. The eight pockets hold 142,000 um2, 2.9% of the free core. The
gaps between the node tables are 188 um wide, and no run overflowed in them, so they stay open.

Spare cells
~~~~~~~~~~~

The routed base carries clusters of unused cells, so that a small fix can later be made in metal and vias
alone. A cluster holds what a fix of a few gates and a flag or a short count takes:

.. list-table::
   :header-rows: 1

   * - Kind
     - In a cluster
     - Area, um2
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.03
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 36.29
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 29.03
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - 127.01
   * - ``sg13g2_tielo``
     - 5
     - 36.29
   * - Cluster
     - 21
     - 295.75

Every input is tied low through a tie cell that drives at most eight pins, the Liberty fanout limit, so
the 38 inputs of a cluster take five tie cells. Outputs stay open. An unused flop has its clock, reset,
data, scan data and scan enable low, so it holds 0, loads no clock net and has no timing path. The gates,
tie cells and tie nets are marked ``dont_touch`` once wired. The flops are not marked, since a flop marked
``dont_touch`` stops the clock tree builder, and no repair step acts on a cell without a timing path. The
flops are scan flops, so that a used one can join a chain by metal. Instances are named
``spare_cNNN_KIND_N`` and tie nets ``spare_cNNN_low_N``.

A spare is only useful near the fix. At the slow corner, an X1 gate's delay grows by up to 6.8 ns/pF
(the falling arc of ``sg13g2_nand2_1`` between 23 and 39 fF of load; the rising arc gives 4.3), and a signal
wire carries 0.173 fF/um, so each um of wire that an X1 gate drives costs up to 1.2 ps. A fix through one
spare gate 250 um away, in x plus y, drives 250 um to the spare and 250 um back, which with the spare's own
delay and the slower edges adds 0.8 to 0.9 ns. Two spare gates 150 um away add about 0.63 ns. These figures
come from the Liberty tables with the flow's wire estimates, not from extraction. A fix at full reach
therefore fits a path with about 1.0 ns of slack in the slowest revision that it ships in, and a path with
less needs a nearer cluster or none. The paths with less than 1.0 ns at 7.407 ns are listed by ``make
timing-groups-135``. Every standard cell must lie within 250 um, in x plus y, of a spare of each kind.

``flow/spares.tcl`` lays the clusters on a diamond lattice after global placement: rows lie a pitch p apart
and points 2p apart within a row, every other row shifted by p, so a point serves every place within p in
x plus y. The distance to a point is bound at 225 um, which leaves 25 um of the reach for the spread of a
legalized cluster, so p is 200 um and the first row and column stand 25 um inside the core. Points inside a
macro, within 10 um of one, or within 10 um of a dead-end pocket move to the nearest free point, with room
for the cluster's own 30 um width and six rows. The moves leave some cells beyond the bound, mostly in the
pin channels and beside moved points, so the script then adds a cluster at the free point nearest to the
farthest cell until every placed cell lies within 225 um of a cluster point. On the 4,861.92 x 1,372.14 um
core this gives 91 lattice points and 13 added clusters, 104 in all: 2,184 instances (1.5% of the base's)
and 30,760 um2 of cells, 0.46% of the core, which stays within the utilization band. The floorplan check
holds the count of each kind, the completeness of each cluster and the reach of each kind on the placed
layout.

How a spare is used, and what the checks see of unused ones, is in the integration notes, section
"Metal-only changes".

Clock tree
----------

``clk`` enters at the west edge and is built by the tree builder with the sinks of each gate clustered
(eight at most, the Liberty fanout limit) and a skew bound of 0.15 ns below each gate. The five lane gates
and the formatter gate are sinks of the ungated tree, and the builder balances the registers below them, so
a gate with a shallower tree below it, such as the formatter's, is fed later than the others. The register
bank gates (section "Power") are sinks of their lane's tree, or of the ungated tree for the seam recorders
and the record chain, and the builder balances their registers with the rest of that tree.
The plan's bounds, which ``scripts/measure_targets.tcl`` measures at the slow corner on the routed layout,
are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Mean arrival of the registers below each of the six clock gates
     - within 0.10 ns of each other
   * - Mean arrival of the registers below each register bank gate
     - within 0.10 ns of the mean of its lane's registers, or of the ungated registers
   * - Skew of the registers below one gate, or of the ungated registers
     - 0.25 ns
   * - Insertion delay at the registers, mean
     - 2.5 ns, for ``clk`` and ``ring_clk``
   * - Lead of each SRAM clock pin over the mean of its lane's registers
     - 0.6 to 1.0 ns, aiming at 0.8 ns

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

Each macro behind a lane's engine clock gate has a clock gate of its own in the RTL (``u_stripe_clock_gate``,
``u_stack_clock_gate``, ``u_node_clock_gate`` and ``u_map_clock_gate`` in each lane), with the engine gate's
enable and test enable. The enable is a combination of lane registers, so the gate's latch sees it a whole
cycle ahead: it is set while the lane holds a row or a cut to build, while the row tree or the engine is
busy, while retirement runs, while a record or a seam entry waits, and during the reset and the cycle after
it. Every access to these macros comes from registers behind the engine gate, and the macros' gates share
its enable, so a macro is clocked in every cycle in which those registers are. The stripe buffer's write
port is not gated: it takes the ungated clock, so the distributor writes a row into an idle lane. In
``shift`` mode ``test_mode`` opens every gate. Before the tree is built, ``flow/cts_pre.tcl`` takes the SRAM clock pins off their
nets, so that the builder does not balance them with the registers, and moves each macro's own gate beside
its pins; that gate's clock input stands in for the macro's gated pins. After the tree,
``flow/cts_post.tcl`` hangs each of these inputs on the point of the ungated tree that gives the planned
lead, through a buffer of its own on a tree net that drives fewer than eight pins, and corrects the choice
once the branch's own delay is known. After the repair that follows, a branch left more than 0.1 ns off
its lead tries up to three other points and keeps the one that comes nearest. Behind the engine gate, which
drives the root of the lane's tree, the macros led by 0.50 to 0.74 ns at most (run P3).

Power grid
----------

``flow/pdn.tcl`` builds the grid. Metal1 rails follow the rows. TopMetal1 straps, 2.2 um wide, run north to
south across the core at a pitch of 75.6 um for each net, and are the block's supply pins. Metal5 straps,
3 um wide at a pitch of 30.24 um, run along each macro row across every SRAM's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins and climb to TopMetal1. ``VDDARRAY!`` joins ``VDD``. The core grid carries
no Metal5, which the spine's signals use. The chip feeds the block from its TopMetal2 grid as the
integration notes say, and the sign-off IR drop analysis feeds the grid at those points
(``signoff/mtb.sources.toml``, written by ``scripts/power_sources.py``).

Power
-----

On the workload at the typical corner, release 1.0 took 166.6 mW at 122.5 MHz and 173.3 mW at 127.5 MHz
(run record ``runs/w1_workload_power.rst``). Registers took 60% of it and the clock network 27%, at about
4.6 uW a flop whatever its data does, because a flop's clock pin costs more than its output. Combinational
logic took 2.1% and the SRAMs 11.5%. Most register banks change in few clocks, while the lane's engine gate
is open in 97 to 99.7% of them, so power is recovered by clocking each such bank only in the clocks in which
it loads. Release 1.1 aims at 15% less than release 1.0 in each revision, at most 141.5 mW for the base and
147.3 mW for the ECO, held as goals on ``power_mw`` in each revision's sign-off configuration. The 135 MHz
grade of release 1.2 is held to 107.0 mW: release 1.1's 99.0 mW at 127.5 MHz scaled by the clock to
104.8 mW, with 2% for the cells that its rounds add. The levers, largest first, with the register power of
release 1.0 (five lanes):

.. list-table::
   :header-rows: 1

   * - Lever
     - Register power, mW
     - Loads in
     - Taken
   * - Free map, stamp flags and open levels, each in groups of 64 flops behind a gate of their own that
       opens for an update into the group or a clear of the whole vector
     - 29.8
     - under 1% of the clocks a group (open levels: under 3.8%)
     - yes
   * - Record chain slot and skid words, each behind a gate that opens when a record moves into it
     - 7.5
     - 0 to 9.1%
     - yes
   * - The retirement's record queue, one gate a register
     - 4.9
     - 0 to 3.0%
     - yes
   * - Each lane's two seam entry queues, one gate a queue that opens on a push
     - 4.5
     - under 0.02%
     - yes
   * - Each seam recorder, one gate that opens in a step of the recorder or while a record waits
     - 3.5
     - under 0.05%
     - yes
   * - The stripe buffer's pair queue, one gate that opens on a push
     - 2.7
     - 0.6% an entry
     - yes
   * - The retirement's node word, one gate that opens when a node arrives
     - 1.4
     - under 2%
     - yes
   * - The merge engine's ``y_word`` and ``queue_word``
     - 2.9
     - 4.5 to 7.7%
     - no: each loads in several states of the node engine's schedule, whose enables sit on the merge loop
   * - The merge engine's read, port and ``x_word`` registers
     - 4.7
     - 17 to 36%
     - no: too busy to gain much
   * - SRAM clocks only in access clocks
     - 19.2 (macros)
     - most clocks
     - no: the kit's Liberty charges nothing to a clock edge with neither read nor write
   * - Buses held still while their valid is low
     - 3.5 (all logic)
     - -
     - no: combinational logic takes 2.1%

Every bank gate is a ``mtb_clock_gate`` with ``test_mode`` as its test enable, so scan shifts and captures
through it, and the four-state reset check samples its enable like every other gate's. The registers behind a
gate load unconditionally on its clock where the whole bank loads, so the gate's enable is the bank's load
enable. Where a group holds one bit that changes (free map, stamp flags, open levels), the bit's own
condition stays inside. Most bank gates sit below a lane's engine gate. The tree builder balances their
registers with the rest of the lane, and the mean arrival of the registers below each bank gate must lie
within 0.10 ns of its group's mean (``make targets``).

With these gates the base takes 95.1 mW on the workload and the ECO 99.0 mW, 42.9% less than release 1.0 in
each (runs P10 and E2, ``runs/w2_release_1_1.rst``). Registers still take 48% and the clock network 28%, now
mostly in the merge engine's and the retirement's busy registers, and the SRAMs 20%.

Scan
----

After the floorplan every flop is swapped for its scan twin (``flow/scan_swap.tcl``). After the first global
placement ``flow/scan_stitch.tcl`` orders the flops into ten chains by location, from ``scan_in[k]`` on the
west edge to ``scan_out[k]`` on the east edge, within one flop of each other in length. Where a chain passes
from one clock tree to another it passes a lockup latch (``sg13g2_dllrq_1``, ``scan_lockup_*``). No chain
ends on the first stage of a synchronizer. A chain passes through the register bank gates without a lockup
latch, since their registers belong to the same clock tree. In ``shift`` mode ``test_mode`` opens every clock
gate and bypasses both reset synchronizers, and ``scan_en`` reaches the flops through a buffer tree.

Budgets
-------

SRAM read paths
~~~~~~~~~~~~~~~

The node table's clock-to-output at the slow corner is 6.42 to 6.48 ns, 6.8 ns with the 5% derate. Against
the 8.163 ns period less the 0.24 ns uncertainty, that leaves about 1.1 ns for the flip-flop's setup and
the wire, so read data goes straight into a flip-flop beside the macro's pins with no logic between. The
SRAM clock pins hang on an early branch about 0.8 ns ahead of the registers around them, which adds 0.8 ns
to every read path. At 7.843 ns the read path keeps about 1.1 ns less 0.32 ns, and at 7.407 ns (the
135 MHz grade) about 1.1 ns less 0.76 ns, 0.37 ns before the lead.

Pixel input port
~~~~~~~~~~~~~~~~

The ISP's output gives the pixel inputs 3.1 ns of input delay and takes 3.1 ns of output delay on
``tready``. A path from ``tuser`` through the block to ``tready`` would keep 8.163 - 3.1 - 3.1 = 1.96 ns,
1.64 ns at 7.843 ns and 1.21 ns at 7.407 ns, before the uncertainty and the wires along the west edge. So
the inputs go straight into the input register and its skid register, with one multiplexer in front of the
input register, and ``tready`` leaves from a flip-flop. Each side then
keeps 8.163 - 3.1 - 0.24 = 4.82 ns for its wire and flip-flop, 4.50 ns at 7.843 ns and 4.07 ns at 7.407 ns,
counted from the clock edge at the block's registers. The ISP's clock must therefore arrive early by the
block's insertion delay (about 2.2 ns at the slow corner), which the integration notes give, and the ISP
must hold its data for the block's hold requirement at the port, which the sign-off's hold check of the
inputs (a minimum input delay of 0) bounds.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the macros need 1.05 ns of hold on data and 0.85 ns on the address at the smallest clock
slew of their Liberty tables, rising to 1.22 ns and 1.38 ns at the largest. A register
beside the pins gives about 0.34 ns, and the SRAM clock's lead adds to the hold that the macro needs, so
the lead of 0.6 to 1.0 ns does not cover it by itself. The flow repairs hold at the macro pins at both
corners with a margin of 0.1 ns after the tree (buffers on the data and address nets), and the sign-off's
hold check at every macro pin, at the slow and the fast corner in both modes, is the proof. The enables
``A_MEN``, ``A_WEN`` and ``A_REN`` need up to 0.97 ns of setup, so a path into them keeps
8.163 - 1.0 - 0.97 - 0.24 = 5.95 ns at the largest lead, 5.63 ns at 7.843 ns and 5.20 ns at 7.407 ns.

Node table clocks a pixel
~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel that needs no node table access costs one clock. An ancestor step costs at most three. Node
writes, closings and retirement add their own accesses. The lane must average 2.5 clocks a pixel or better
on the sustained workload, so that five lanes take 2 pixels a clock. The section "Lane schedule and
throughput" counts the lane's clocks as the RTL spends them, and the section "Measured on the model" counts
the accesses that the algorithm needs.

Stripe buffer depth
~~~~~~~~~~~~~~~~~~~

A lane needs its current row and the row above it while the distributor writes the next one. Four rows
(512 words of two pixels) hold those two, one complete row ahead and the row being written, so a lane can
fall two rows behind the input before ``tready`` falls.

Lane schedule and throughput
----------------------------

The schedule model ``model/schedule.py`` counts a lane's clocks as the RTL spends them, both the frozen RTL
(design A) and the RTL as built since (design B). It runs the lane's function on a case exactly as the RTL
computes it: the row tree builder with its top registers, level stack and cover writes, the node engine
state by state with its cached words and held writes, and retirement with its sort buffer of 16. The
records that it produces must equal the reference model's in every lane, or the model stops. From the same
run it steps the three state machines in time: the row tree's single command register, the engine's
three-clock node table reads, the level stack's refetch after a pop, the free map's two-clock settling, and
retirement's scan and reads, by groups of 64 and one entry at a time in design A, and by the find-first
over groups of 32 and back-to-back reads in design B. The lanes are coupled through the distributor's four
row credits and through the record chain, which holds a lane's records of a frame until every lane has
ended the frame before.

Design A against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was profiled on the workload run (1,280 x 64 pixels, two frames, 32,768 pixels a lane) by a bind
module that counts the clocks of each state of the three state machines and the node table port's
accesses in every lane. The model gives every non-idle state count of the row tree, the engine and
retirement within 4 clocks in all five lanes, and the accesses and writes exactly.

.. list-table:: Workload run, model against the RTL
   :header-rows: 1

   * - Lane
     - Clocks, model
     - Clocks, RTL
     - Node table accesses, model and RTL
     - Writes, model and RTL
   * - 0
     - 711,743
     - 713,344
     - 307,850
     - 68,093
   * - 1
     - 711,743
     - 713,344
     - 321,964
     - 72,541
   * - 2
     - 711,743
     - 713,344
     - 296,509
     - 68,497
   * - 3
     - 711,743
     - 713,344
     - 291,746
     - 66,046
   * - 4
     - 711,743
     - 713,344
     - 295,318
     - 66,167

The model's clocks are 0.22% short. The whole difference lies in the idle states, 1,601 clocks in every
lane, which belong to the bench's reset and configuration before the first beat and its drain after the
last record. The model does not run those. Its input span of 689,154 clocks gives 0.2377 pixels a clock,
the figure that the workload run measures.

.. list-table:: Lane 0 by group of states
   :header-rows: 1

   * - States
     - Model
     - RTL
   * - Engine start reads (``S_START_X`` to ``S_Y_DATA``, ``S_RESOLVE``, ``S_BEGIN``)
     - 186,696
     - 186,696
   * - Engine alias chains (``S_CHAIN_*``)
     - 55,997
     - 55,997
   * - Engine ancestor steps (``S_Z_*``)
     - 188,808
     - 188,808
   * - Engine link and write-back (``S_LINK_WAIT``, ``S_LINK``, ``S_END``)
     - 48,410
     - 48,410
   * - Retirement scan (``T_PASS``, ``T_SCAN``, ``T_DRAIN``)
     - 67,621
     - 67,621
   * - Retirement reads and records (``T_EMIT`` to ``T_LANE_END``)
     - 68,803
     - 68,807
   * - Row tree column and stack states
     - 416,203
     - 416,203
   * - Row tree waiting for a canonical ID (``R_CANON_WAIT``)
     - 150,380
     - 150,380
   * - Row tree waiting for retirement (``R_RETIRE``, ``R_RETIRE_WAIT``)
     - 138,472
     - 138,476

Every lane clock is given one kind. A clock in which retirement runs is retirement. Otherwise a clock in
which the engine is busy takes the kind of the engine's work: the canonical lookup of an inherited node
(open), the start of a closing (closing) or of a column merge (merge start), a read of an ancestor with the
link and write-back that end a walk (ancestor step), and every read that follows an alias link (alias).
Any other clock takes the kind of the row tree's state: open for ``R_OPEN``, ``R_INHERIT`` and
``R_CANON_WAIT``, merge start for ``R_MERGE``, ancestor step for ``R_ROOT`` and ``R_RETIRE``, retirement for
``R_RETIRE_WAIT``, idle for ``R_IDLE``, and stack work for the other column and end-of-row states. The
profile does not record which clocks overlap, so only the model gives the kinds.

Design B against the built RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The built RTL was profiled the same way, with the retirement enum of the built RTL (``T_IDLE``,
``T_PASS``, ``T_SCAN``, ``T_DRAIN``, ``T_EMIT``, ``T_PARENT_WAIT1``, ``T_PARENT_WAIT2``,
``T_PARENT_DATA``, ``T_FOLD``, ``T_PUSH``, ``T_LANE_END``) and the row tree's ``R_CUT`` after ``R_SKIP``.
Design B gives every non-idle state count of the row tree, the engine and retirement in all five lanes
within 23 clocks, and the engine's exactly. The largest differences are ``R_RETIRE_WAIT`` and ``T_EMIT`` in
lane 4. The node table accesses include the reads that retirement issues behind an entry and
drops when that entry folds or waits for the record queue. They are exact in lanes 0 to 2, and 4 and 14
short in lanes 3 and 4, where a few records wait for the queue in another clock than the model's.

.. list-table:: Workload run, design B against the built RTL
   :header-rows: 1

   * - Lane
     - Clocks, model
     - Clocks, RTL
     - Node table accesses, model
     - Node table accesses, RTL
     - Writes, model and RTL
   * - 0
     - 663,074
     - 664,677
     - 312,036
     - 312,036
     - 68,093
   * - 1
     - 663,074
     - 664,677
     - 326,561
     - 326,561
     - 72,541
   * - 2
     - 663,074
     - 664,677
     - 300,660
     - 300,660
     - 68,497
   * - 3
     - 663,074
     - 664,677
     - 296,146
     - 296,150
     - 66,046
   * - 4
     - 663,074
     - 664,677
     - 299,880
     - 299,894
     - 66,167

The model's clocks are 0.24% short, and again the difference lies in the idle states, 1,580 to 1,603
clocks a lane, which belong to the bench's reset, configuration and drain. Its input span gives 0.2551
pixels a clock, which is the figure that the workload run measures.

.. list-table:: Design A, clocks a pixel by kind on the workload
   :header-rows: 1

   * - Lane
     - Stack work
     - Open
     - Closing
     - Merge start
     - Ancestor step
     - Alias
     - Retirement
     - Idle
     - Total
   * - 0
     - 0.86
     - 1.75
     - 2.87
     - 3.55
     - 4.94
     - 3.38
     - 4.17
     - 0.20
     - 21.72
   * - 1
     - 0.88
     - 1.75
     - 3.00
     - 3.55
     - 5.42
     - 2.56
     - 4.37
     - 0.20
     - 21.72
   * - 2
     - 0.87
     - 1.78
     - 2.92
     - 3.57
     - 4.85
     - 2.71
     - 4.00
     - 1.02
     - 21.72
   * - 3
     - 0.83
     - 1.74
     - 2.81
     - 3.48
     - 4.62
     - 3.52
     - 3.85
     - 0.86
     - 21.72
   * - 4
     - 0.85
     - 1.80
     - 2.85
     - 3.57
     - 4.60
     - 3.34
     - 3.94
     - 0.77
     - 21.72

The node table port is idle in 57% of the clocks (lane 0: 405,494 of 713,344). The lane does not wait for
the port but for the three-clock loop of each dependent read, and for retirement, which works alone after
every row. Retirement reads every unstamped live node once per pass, and a row of about 95 candidates
takes six passes through the sort buffer of 16, so the scan costs 1.8 reads a pixel.

Lane designs
~~~~~~~~~~~~

Five designs were timed on the workload with the same records. Design B is the RTL as built, and B2 adds
to it the engine changes that were left out. Designs C and D are deeper.

- A: the frozen RTL.
- B: the built RTL. Retirement finds the next candidate by a find-first over the candidate flags (16
  groups of 32) in place of the group steps of the scan, and reads its sorted entries back to back (an
  alias or a root leaves in one clock, and the reads behind a node with a parent are issued again after
  its fold). The engine writes a link that moves no data in ``S_LINK_WAIT`` unless a held write has the
  port, ends a merge in ``S_Y_DATA`` or ``S_BEGIN`` without an ``S_END`` that writes nothing, and takes the
  next command in an ``S_BEGIN`` that ends a merge. The row tree takes an inherited node's canonical ID in
  ``S_RESOLVE`` after an alias chain, and in the clock that it takes the ID it also pushes the old top or
  issues its closing, which ``R_OPEN_DONE`` did a clock later.
- B2: B, with the next command also taken, and a canonical ID also given, in every other last engine state
  that leaves the port free. Those states decide on the word just read (``S_X_DATA``, ``S_Y_DATA``,
  ``S_Z_DATA``).
- C: B with a node table port that issues an access every clock and forwards held writes, so that only a
  dependent read waits three clocks and both start chains of a merge run at once, and a sort buffer of 32.
- D: C with a word cache of eight node words beside the engine, written through on every table write. A
  hit is taken to cost one clock and no port access, which the engine's timing has yet to confirm.

The area that B added was measured by synthesis of the RTL before and after it with the project's
synthesis script, standard cells only. The other figures are counted from the registers of the RTL at 49
to 64 um2 a flip-flop (without and with scan) and 9 um2 a logic cell, the mean logic cell of the frozen
design's synthesis (990,954 um2 in 109,552 cells). A lane holds about 4,000 registers today. The lane's
clocks a pixel below leave out the clocks in which it waits for a row, and the block's pixels a clock are
measured over the input's span, as the workload run measures them.

.. list-table:: Workload, clocks a pixel per lane
   :header-rows: 1

   * - Design
     - Lane clocks a pixel, lanes 0 to 4
     - Node table accesses a pixel
     - Block pixels a clock
     - Added a lane
     - Added for five lanes
     - Bound
   * - A
     - 21.52, 21.52, 20.70, 20.86, 20.95
     - 9.39, 9.83, 9.05, 8.90, 9.01
     - 0.2377 (RTL 0.2377)
     - none
     - none
     - serial engine with three-clock reads (busy 14.6 clocks a pixel in lane 0), retirement alone after
       each row (4.2)
   * - B
     - 20.01, 19.98, 19.19, 19.39, 19.46
     - 9.52, 9.97, 9.18, 9.04, 9.15 (RTL the same, to 0.005%)
     - 0.2551 (RTL 0.2551)
     - 14 flip-flops, 540 cells, 6.5 thousand um2 (measured)
     - 32 thousand um2, 2,720 cells (1.6% of the standard cell area)
     - as A, with retirement at 3.3 clocks a pixel, most of it the scan's repeated passes
   * - B2
     - 19.76, 19.73, 18.94, 19.15, 19.22
     - as B
     - 0.2583
     - not synthesized
     - not synthesized
     - as B
   * - C
     - 17.98, 17.84, 17.19, 17.54, 17.52
     - 8.61, 8.88, 8.31, 8.27, 8.31
     - 0.2833
     - 500 flip-flops, 1,600 cells, 39 to 47 thousand um2
     - 200 to 230 thousand um2 (10 to 11%)
     - dependent reads at three clocks: 13.1 clocks a pixel of engine work in lane 0
   * - D
     - 13.83, 13.69, 13.00, 13.45, 13.30
     - 5.42, 5.60, 5.02, 5.09, 5.03
     - 0.3648
     - 1,120 flip-flops, 2,340 cells, 76 to 93 thousand um2
     - 380 to 460 thousand um2 (19 to 23%)
     - dependent reads that miss the cache (8.8 clocks a pixel of engine work in lane 0), retirement (2.3)

Two levers of the row tree were timed and left out, because the row tree does only 0.9 clocks a pixel of
work of its own. In lane 0 a command queue of four between the row tree and the engine saves 0.02 clocks
a pixel in C and 0.07 in D, and a prefetch of the level stack's next entry through its idle port saves
0.02 in C and 0.19 in D.

The records of all five designs are those of the lane algorithm, bit for bit. None of them changes an ID,
because retirement still ends before the next row takes an ID, and the order of retirement does not depend
on the depth of the sort buffer.

.. list-table:: Node table work a pixel on the workload (design A)
   :header-rows: 1

   * - Lane
     - Engine commands
     - Engine reads
     - Engine writes
     - Scan reads
     - Retirement node reads
     - Parent reads
     - Fold writes
     - Accesses
   * - 0
     - 1.75
     - 4.99
     - 2.00
     - 1.80
     - 0.37
     - 0.15
     - 0.08
     - 9.39
   * - 1
     - 1.81
     - 4.92
     - 2.13
     - 2.15
     - 0.40
     - 0.14
     - 0.08
     - 9.83
   * - 2
     - 1.77
     - 4.77
     - 2.01
     - 1.69
     - 0.37
     - 0.13
     - 0.08
     - 9.05
   * - 3
     - 1.71
     - 4.89
     - 1.93
     - 1.48
     - 0.36
     - 0.16
     - 0.09
     - 8.90
   * - 4
     - 1.73
     - 4.87
     - 1.93
     - 1.61
     - 0.36
     - 0.16
     - 0.09
     - 9.01

No design reaches 2.5 clocks a pixel. On this scene the lane issues 1.75 engine commands a pixel (noise
of two grey levels creates a row node for about every 1.5 pixels), which make 5.0 reads and 2.0 writes,
and retirement adds 2.4 accesses. Of the engine's reads, 3.9 a pixel depend on the word read before them
(the start of a command, alias links and ancestor steps). At three clocks each they take 11.7 clocks a
pixel, and even at one clock each, as with a cache that always hits, they take 3.9. The single-port node
table, at one access a clock, needs 5.0 to 5.6 clocks a pixel in design D and 8.9 to 9.8 in design A. The
target therefore needs fewer node table operations a pixel, not a faster schedule. The levers that remain
do not close the gap either. Taking the above node's ID instead of making an alias changes which ID
survives an equal-level merge, and so the records, and it can save at most the alias share (3.4 clocks a
pixel in lane 0). Retirement of row ``k`` overlapped with the columns of row ``k + 1`` would hide at most
the retirement share (2.3 to 3.4), but the lowest free ID that row ``k + 1`` takes would then depend on
timing unless allocation waits for retirement. An alias flag for each ID in flip-flops would let an
inherited node skip its canonical lookup when it is not an alias, which 0.16 inherits a pixel are, and
saves at most 0.6 clocks a pixel for 512 flip-flops.

Design B was built. It gives the same records in all eleven bench runs, and the workload run measures
0.2551 pixels a clock against 0.2377 for the frozen RTL (7.3% more), for 1.6% more standard cell area.
Retirement's find-first and back-to-back reads give most of it (0.2490). The engine states that were
dropped and the canonical ID taken together with the push or the closing give the rest, 2.4% (680,802 to
664,677 clocks a lane in the workload run). Lane 0 makes 8,551 inheritances on the workload, and each now
ends in ``R_CANON_WAIT`` without a clock in ``R_OPEN_DONE``, which falls from 58,227 to 49,293 clocks.
Design B2 would add only 1.3% (0.2583), and every
state that it adds decides on the word just read, so it would put the node table's read data on the row
tree's issue path and lengthen the path that sets the lane's clock. It was left out. Designs C and D give
1.11 and 1.43 times the rate of B for 10 to 23% more standard cells, and they still need 7.2 and 5.5 times
the target's clocks. Neither fits the outline limit of 7 mm2. Run P9 fills 4,216,487 um2 of its core with
cells and macros. Routing grows synthesized cell area by about 23% (scan flops, tree, repair), so C's
200,000 to 230,000 um2 and D's 380,000 to 460,000 um2 become about 0.26 and 0.52 mm2 more, and at 62%
the core would need about 7.2 and 7.6 mm2, before the die's margins.

Running the model
~~~~~~~~~~~~~~~~~

Run ``python3 model/schedule.py`` to time the workload in every design. It prints the records check,
designs A and B against the RTL, the clocks a pixel by kind for each design and the design table, and it
takes about 20 seconds. ``--designs A B`` limits the designs and ``--case`` times another case run of the
generator. ``--sort-depth``, ``--queue-depth`` and ``--stack-refetch`` try the sort buffer, the row tree's
command queue and the level stack refetch in C and D. To compare with bench runs, give the profile's
``PROF`` lines of the frozen RTL with ``--profile FILE`` and those of the built RTL with
``--built-profile FILE``, and add ``--states`` for the clocks of designs A and B in every state of every
lane.

``python3 -m pytest -q tests/test_schedule.py`` checks that the kinds add up to the total, that design B
never needs more busy clocks than design A nor B2 more than B, that the records equal the reference
model's, that one row (3, 7, 3, 3) in design A and two rows (5, 2 twice) in design B give the clocks
worked out from the RTL's states, and that the workload stays within 5% of the RTL's clocks: lane 0 of the
frozen RTL with its accesses exact and its main state counts within 0.1%, and every lane of the built RTL
with its accesses within 0.1%, its writes exact and the main state counts of lane 0 within 0.1%.

Measured on the model
---------------------

The figures below come from ``python3 model/figures.py --noise 0 1 2`` on the sustained workload (1,280 x
64 pixels, two frames, the scene of the verification plan) at commit ``b615015``. They count the algorithm's
node table accesses, not the RTL's clocks: clocks a pixel here are one clock a pixel, three for each ancestor
step and one for every other access, a lower bound that the section "Lane schedule and throughput" replaces
with the clocks of the built lane.

.. list-table:: Sustained workload, noise of plus or minus 2 grey levels
   :header-rows: 1

   * - Lane
     - Walk steps a pixel
     - Nodes retired a pixel
     - Aliases retired a pixel
     - Node table accesses a pixel
     - Clocks a pixel
     - Peak live IDs
   * - 0
     - 1.19
     - 0.081
     - 0.291
     - 7.72
     - 11.1
     - 414
   * - 1
     - 1.32
     - 0.085
     - 0.318
     - 7.89
     - 11.5
     - 496
   * - 2
     - 1.15
     - 0.077
     - 0.297
     - 7.50
     - 10.8
     - 465
   * - 3
     - 1.10
     - 0.085
     - 0.277
     - 7.54
     - 10.7
     - 382
   * - 4
     - 1.08
     - 0.088
     - 0.273
     - 7.48
     - 10.7
     - 398

The access count alone misses the budget of 2.5 clocks a pixel by a factor of four to five on this scene. Without noise
it needs 2.0 to 5.2 clocks a pixel, and with noise of one grey level 6.4 to 8.0. Noise creates a row node
for about every 1.5 pixels, and each costs an open, a closing with its merge, and an alias or a retirement,
all through the one node table port. Peak live IDs come within 16 of the 512 that a lane holds.

.. list-table:: One 256-column stripe
   :header-rows: 1

   * - Scene
     - Rows
     - Walk steps a pixel
     - Peak live IDs
     - Overflow
   * - ramp, pixel = column
     - 64
     - 0
     - 256
     - no
   * - ramp, pixel = row
     - 256
     - 0
     - 256
     - no
   * - noise of 1 on 128
     - 64
     - 0.18
     - 141
     - no
   * - noise of 2 on 128
     - 64
     - 0.77
     - 248
     - no
   * - noise of 8 on 128
     - 64
     - 2.12
     - 512
     - after row 2
   * - uniform 0 to 255
     - 64
     - 5.07
     - 512
     - after row 2
   * - ramp by row, noise of 1
     - 256
     - 0.54
     - 494
     - no

Noise of 8 grey levels and uniform noise overflow because the true tree that reaches row 1 already holds
243 and 412 nodes, which is a limit of the node table's size and not a leak.

RTL freeze
----------

The RTL was first frozen at commit ``c0b96ec``, after the sign-off runs had given the lane's engine gate a
registered enable (the crossings check and the worst setup path of run P3) and each SRAM behind the engine
gate a clock gate of its own (the rtl check of run P5). The freeze was lifted because the sustained rate, a
goal of the sign-off run, missed by a factor of 8.4, and the RTL is frozen again at commit ``21e899b``.
The changes in between, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Retirement by find-first and back-to-back reads, an early link write, an open finished in the clock
       of its canonical ID, the next engine command taken where nothing is left to write
     - the sustained rate (review row L7); the lane's clocks fall from about 21.5 to 20 a pixel with the
       same records (section "Lane schedule and throughput")
   * - The frame cut at a start of frame before the ROI's last row, the short flag in the end records and
       ``STATUS``, and the seam's pair of a longer left stripe
     - review rows L8 and N8: a short frame hung the block
   * - ``tready`` from a flip-flop behind a two-entry input register
     - the path from ``tuser`` to ``tready`` kept 1.96 ns of the port budgets, 1.64 ns at 127.5 MHz
   * - A registered stall with a skid word at each record chain stage
     - the one-cycle stall reached about 1,300 enables over 4.4 mm
   * - ``STATUS`` bits 21:16 for six lanes, a ring packet too short for its command answered with command 0,
       and the ring's read kept in range
     - findings noted at the first freeze
   * - The pixel bus's one-bit stages and the retirement's valid flags as packed vectors
     - the sign-off rtl check paired each flop of these unpacked arrays with another lane's or slot's,
       because the RTL reader and synthesis flattened them in opposite orders
   * - Record bits 28:0, which every record type keeps at 0, left out of the chain's registers
     - to pay for the skid words inside the frozen outline

From this commit on, an RTL change needs a reason from a report, a review or a failing test, given in its
commit and in a run record. The sustained rate stays open at the freeze (``signoff/pending``).

For release 1.1 the freeze was lifted on the workload power table of release 1.0 (run record
``runs/w1_workload_power.rst``), and the RTL is frozen again at commit ``232b2fc``. Every record, the rate and
the testbench's items stay as they were. The changes, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The free map, the stamp flags and the open-level vector in groups of 64 flops, each group behind a
       clock gate that opens for an update into it or a clear of the vector
     - 29.8 mW of register power in flops whose groups change in under 1% of the clocks (open levels under
       3.8%)
   * - Each record chain stage's slot and skid words behind gates that open when a record moves into them;
       the skid word loads only when an upstream word can land in it
     - 7.5 mW in words that change in 0 to 9.1% of the clocks
   * - Each seam recorder behind one gate that opens in a step or while a record waits
     - 3.5 mW in registers that change in under 0.05% of the clocks
   * - Each lane's seam entry queues and the stripe buffer's pair queue, one gate a queue that opens on a push
     - 7.2 mW in queues that change in under 0.6% of the clocks
   * - The retirement's record queue, one gate a register, and its node word behind a gate that opens when a
       node arrives
     - 6.3 mW in registers that change in under 3% of the clocks

For release 1.4 the freeze was lifted on three faults that tests and a reading of the crossings found in
the laid-out release 1.3 (run record ``runs/p15_p17_repairs.rst``), and the RTL is frozen again at commit
``717df35``. The testbench runs ``test=commit_in_reset,flat_rows`` for the first two. The changes, each with
its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - After its reset the core adopts the synchronized commit toggle without a copy while its
       synchronizer settles, and copies only a toggle that changes after that
     - a commit written during a core reset queued behind the reload toggle, and the core took that toggle
       with the set from before the commit, so frames after the release ran on the old set (interface,
       "Resets")
   * - The vertical merge's row map read queue at eight entries, not four
     - a slot came back about five clocks after its read, so a pixel without node table access cost 1.29
       clocks (116 and 364 clocks a row at 64 and 256 columns, now 100 and 292)
   * - No reset on the held ROI fields and on the held status words
     - a reset of one side could change a word while the other side copied it, and leave a mix of reset and
       written bits, such as an ROI wider than the lanes
