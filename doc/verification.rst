Verification plan
=================

The block is verified against a Python reference model of the specification. The model gives, for an input
image and a configuration, the exact record sequence of every lane and every seam, and checks each record
against a brute-force labelling of small images. A committed generator writes the testbench's inputs and
expected records into ``tests/cases/``. The self-checking testbench drives the top-level ports only,
compares each source's records in order, and lets sources interleave freely.

Case files
----------

Each case ``NAME`` has four files in ``tests/cases/``, all read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``NAME.cfg.hex``
     - 10 hex digits: register address (2) and value (8)
     - register writes, in order, before the first frame. The testbench writes them over the ring and then
       writes ``COMMIT``
   * - ``NAME.stim.hex``
     - 5 hex digits: bit 17 ``tuser``, bit 16 ``tlast``, bits 15:0 ``tdata``
     - every input beat of every frame, frames back to back
   * - ``NAME.exp.hex``
     - 32 hex digits
     - expected records, grouped by source (lanes 0 to 4, then seams 0 to 3), each source's records in
       order over all frames
   * - ``NAME.meta.hex``
     - 8 hex digits
     - line 0 the number of beats, line 1 the number of frames, then for each of the nine sources its first
       line in ``NAME.exp.hex`` and its record count

A record belongs to a lane if its type is 1, 2 or 4 and to a seam if its type is 3 or 5. Bits 119:117 give
the index.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=ring``
     - register access and commit, clamping and odd values written to ``ROI_X`` and ``ROI_WIDTH``,
       foreign packets passing unchanged (delay: interface, "Control ring"), a ring reset in mid-packet
   * - ``test=roi``
     - ROI at every edge of the input frame, widths that leave the last lane narrow or empty
   * - ``test=random``
     - random images against the model
   * - ``test=backpressure``
     - gaps on the input and random ``tready`` on the output, each alone and both
   * - ``test=resets``
     - a core reset and a ring reset, each alone in mid-traffic, with an access in the first cycle after
       each, a width-then-height update across a start of frame, an uncommitted height across the
       reload after a core reset, two commits during a core reset with staging writes between and after
       them, a first beat of a frame offered through a core reset, and a commit swept across the end of a
       core reset
   * - ``test=shapes``
     - nested runs, a full-range ramp, a widening disc, a ring around a blob, plus or minus one grey level
       of noise
   * - ``test=overflow``
     - node table exhaustion in one lane, and a frame that exhausts lane 1's IDs between two seams
   * - ``test=seams``
     - shapes across every seam
   * - ``test=frames``
     - back-to-back frames with one stripe far busier than the others
   * - ``test=workload``
     - the sustained workload at the full width, two frames back to back, input always valid and output
       always ready. Prints ``FIGURE pixels_per_clock`` and ``FIGURE lane_clocks_per_pixel_L`` for each
       lane ``L``
   * - ``test=short``
     - frames that a ``tuser`` beat ends before the ROI's last row, in mid-row and at a row boundary, and
       the clean frames after them. ``STATUS`` is read after every frame
   * - ``test=commit_in_reset,flat_rows``
     - a 2-column set run, then a 4-column ``ROI_WIDTH`` and ``COMMIT`` written during a core reset and two
       frames offered from the eighth clock after the release, each of which must be dropped or run with 4
       columns, also with ``CONTROL`` = 0 committed and at both parities of the commit toggle. Then rows of
       one level at 64 and at 256 columns, input always valid and output always ready, where the wide rows
       may take at most one clock more for each added column (specification, "Node table clocks a pixel")

Every run that sends frames ends by reading ``STATUS`` and comparing the whole word with the frames
that the testbench has seen leave: the frame count, the overflow flags and the short-frame flag of the
last frame, and 0 in every other bit. A missing case file, a case that the runs cannot use and an
unknown run name all end the run with ``BENCH FAIL``.

A short frame ends only when the next frame's ``tuser`` beat has been taken. The ``short`` run therefore
sends that beat alone after each short frame, waits for every record of the short frame, reads ``STATUS``
and then sends the rest of the next frame. Bit 24 must be set after a short frame and clear after a clean
one. The run finds the short frames from bit 102 of the expected lane end records, and it fails when no
short frame is followed by a clean one or when a case ends with a short frame.

Resets and commits
------------------

The ``resets`` run makes an access on every port in the first cycle after each reset ends, as the
table shows.

.. list-table::
   :header-rows: 1

   * - Port
     - After a core reset
     - After a ring reset
   * - Pixel input
     - A beat is held valid through the reset. ``tready`` must stay 0 for the two clocks of the reset
       synchronizer and rise within three clocks after them, and the beat is taken in that cycle. Once
       it is a mid-frame beat, which is dropped, and once the first beat of a frame, whose frame is
       dropped because the core cannot have the held set back in that cycle
     - The frame in progress keeps streaming through the reset and after it
   * - Record output
     - ``tready`` is 1 through the reset and after it. ``tvalid`` must be 0 during the reset, and any
       record before the next processed frame fails the run
     - Records of the frame in progress keep leaving through the reset and after it
   * - Ring
     - A ``STATUS`` read starts within two ring clocks of the release, and in the sweep below the
       ``COMMIT`` write straddles the release
     - A write is driven on the first ring clock after the release. The node is still in reset behind
       its synchronizer, so the write is dropped whole, and the register reads confirm it

Two commits are written during one core reset, with a width write between them and a height write
after the second. ``STATUS`` bit 0 must read 1 after each commit while the reset lasts. After the release
the core takes the held set as it stands, with both commits and the height write in it, so the next frame
must show the width and the height of the reset, and no frame may run on an earlier set. The testbench
models a commit written during a core reset in this way. It takes the staging set when ``STATUS`` bit 0
has read 0 twice.

The commit toggle crosses into the core through a two-stage synchronizer, and the ring and core clocks
are asynchronous, so no fixed write time reaches the core in a chosen cycle. The run sweeps it
instead. Each step starts the ``COMMIT`` write on a ring clock edge, so that its sixth byte arrives
seven ring clocks later, and asserts the core reset at a delay that moves by one core clock a step. The
steps cover the sixth byte from two ring clocks before the reset is asserted to three ring clocks after
it ends. A core reset makes the ring node send the held set again, and the node answers within about
three ring clocks. The sweep therefore runs with resets of 8, 10 and 12 clocks, which end while that
answer or the commit is on its way, so that in some steps the toggle reaches the core in its first
cycle out of reset and in others in the cycles after it. Each length is swept twice, the second time
with one more commit before every step, so that each step meets both states of the toggle. Steps
alternate between two small ROIs (6 x 2 at ``x0`` 2, ``y0`` 1 and 4 x 3 at ``x0`` 4, ``y0`` 0) in a 16 x 4
frame. After each step ``STATUS`` bit 0 must read 0 within 60 reads, the next frame must match the
committed ROI with frame tag 0, and ``STATUS`` must show one frame sent since the reset. A commit that
is lost, or taken with the set of the step before, changes the records.

Throughput figures
------------------

The sustained workload is the committed case ``workload`` of ``tests/cases/``, a synthetic inspection
scene of a smooth background, bright and dark blobs and low noise. Its noise is uniform in plus or minus 2
grey levels. It is 1,280 columns wide and 64 rows high, enough that a lane 5% slower than 2.5 clocks a
pixel stalls the input. ``pixels_per_clock`` is the accepted pixels over the clocks from the first to the
last accepted beat.

``lane_clocks_per_pixel_L`` is measured at the ports. In each frame a lane counts as busy from the clock in
which the first pixel of its stripe is accepted until its lane end record is taken from the output. When
the lane's previous lane end record leaves later than that first pixel, the count starts there instead,
so that frames back to back are not counted twice. The figure is the sum of these clocks over the run
divided by the pixels accepted for the lane's stripe. Beats are accepted in order, so a lane also counts
the clocks in which it waits for a slower lane to free the input. The slowest lane's figure is the one
that limits the input, and the others are upper bounds.

Stitching
---------

``model/stitch.py`` does what software does with the output. It takes the records of one frame in any order
between sources, resolves every reference by the naming rule and the alias records, joins the stripe trees
through the seam records and builds the max-tree of the whole ROI. ``tests/test_stitch.py`` compares that tree
with a brute-force max-tree of the whole ROI on random frames of two and three lanes, on shapes that cross
the seams and on an ID that is reused in a seam column, and shows that the comparison fails when a needed
seam record is dropped.

Checks beyond the testbench
---------------------------

The sign-off command runs the testbench on the RTL and on the synthesized and routed netlists, and measures
coverage and mutants. The project's own checks cover what it does not. Each has a run that must fail on a
broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Failing run
   * - ``make reset-x``, ``make reset-x-netlist``
     - From unknown values, with either reset released first, no control output (``tready``, ``tvalid``,
       ``tlast``, ``tkeep``, ``ring_out_valid``) is unknown after reset, nor after one ring access and one
       frame; the SRAM enables and clock gate enables are known whenever the core runs
     - ``make reset-x-broken``: a formatter or distributor register without its reset
   * - ``make scan-shift``
     - A pattern three times the longest chain shifts through each of the ten chains of the routed netlist
       and comes out after exactly the chain's length
     - ``make scan-shift-broken``: one chain cut
   * - ``make eqcheck``
     - The routed netlist equals the RTL in functional mode
     - ``make eqcheck-broken``: the buffer from a register with a reset to an output port turned into an
       inverter; only a difference found passes
   * - ``make targets``
     - Utilization, insertion delay, skew, the balance below the clock gates and the SRAM clock lead against
       the specification's bounds
     - ``make targets-broken``: one SRAM clock pin taken off its net
