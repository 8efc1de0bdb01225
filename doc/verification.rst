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
       foreign packets passing with a two-cycle delay, a ring reset in mid-packet
   * - ``test=roi``
     - ROI at every edge of the input frame, widths that leave the last lane narrow or empty
   * - ``test=random``
     - random images against the model
   * - ``test=backpressure``
     - gaps on the input and random ``tready`` on the output, each alone and both
   * - ``test=resets``
     - a core reset and a ring reset, each alone in mid-traffic, with an access in the first cycle after
       each, a width-then-height update across a start of frame, and an uncommitted height across the
       reload after a core reset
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
       always ready. Prints ``FIGURE pixels_per_clock``

The sustained workload is a synthetic inspection scene: a smooth background, bright and dark blobs and
low noise. Its noise is uniform in plus or minus 2 grey levels. It is 1,280 columns wide and 64 rows
high, enough that a lane 5% slower than 2.5 clocks a pixel stalls the input. ``pixels_per_clock`` is the
accepted pixels over the clocks from the first to the last accepted beat.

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
     - ``make eqcheck-broken``: one NAND turned into an AND
   * - ``make targets``
     - Utilization, insertion delay, skew, the balance below the clock gates and the SRAM clock lead against
       the specification's bounds
     - ``make targets-broken``: one SRAM clock pin taken off its net
