Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements
and the plan. A second review read the plan again, and a third read the specification after the lane
algorithm had been rewritten (rows L1 to L9), working cases through a model of its own. A fourth review read
only the requirements and the specification and interface after the lane schedule, the short-frame rule,
the registered record chain and ``tready``, and the per-SRAM clock gates had been added (rows N1 to N15).
A fifth review read the requirements, the specification, the interface and the change that put the register
banks behind clock gates of their own (section "Power"), looking for a register that must load while its
gate is closed, an enable unknown after reset or moving while the clock is high, scan through the new gates,
a reset of one domain in mid-traffic, and the crossings (rows G1 and G2). It compared every rewritten load
rule with the one it replaced and ran the old and new RTL side by side on seven tests with the same seeds,
with identical logs (2,225 timed lines), and found no functional fault.
A sixth review read the requirements, the specification's budgets, the plan of the 135 MHz grade (ECO
document, "135 MHz grade"), its constraints and the round's script and make rules, worked every budget at
7.407 ns from the Liberty files, and timed the routed base with the sign-off's parasitics on its own (rows T1
to T5). It found every budget met and the constraints, round and sign-off configuration in order.
A seventh review read the requirements, the specification's plan of the spare cells and the dead-end
pockets, and the scripts that carry it out, before the base was closed. It worked a fix in lane 2's merge
engine, a fix beside the record formatter, the clock, reset and scan of a used spare flop, and what each
check sees of unused spares through the plan, ran the floorplan check and the equivalence check's broken
copy on the first placed layout with spares, and recomputed the reach and the delay from the Liberty
tables (rows S1 to S9).
Each row below gives a failing case that a review showed, its severity, the fix
or the reason for none, and the test or run that covers it. Rows marked open are listed in
``signoff/pending`` or in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rows such as 50, 50, 50, 120, 50 cover the level-50 node under the level-120 one, and a 256 x 16
       stack word cannot hold its ID, left column, count and level.
     - high
     - The stack is addressed by level with an open-level vector. First the word held the left column and
       the count and the IDs sat in a 256 x 9 register array. That array made the block 1.8 times its planned
       area, so the word now holds the ID and a partial count, and a covered node's pixels go to the node
       table (specification, "Level stack storage").
     - ``test=shapes`` (nested runs), the model's brute-force check
   * - R2
     - A widening disc kept the bounds of its first row, and a ring around an older blob kept its own top.
     - high
     - Retirement folds area, top, left and right into the canonical parent, and an alias gives its area
       and bounds to the node that absorbs it.
     - ``test=shapes`` (widening disc, ring around a blob), the brute-force check
   * - R3
     - The node table budget was counted in accesses, not clocks, so 0.2 new nodes a pixel joined in three
       steps each cost 2.8 clocks a pixel.
     - high
     - The budget is counted in clocks. The above pixel's value gives the above node's level without a read.
       The model counts every node table access on the workload.
     - model figures in the specification, ``test=workload`` (``FIGURE pixels_per_clock``)
   * - R4
     - On a full-range ramp, rows 0 and 1 took all 512 IDs.
     - high
     - A new node whose creating pixel touches an equal-level pixel above takes that node's canonical ID.
     - ``test=shapes`` (ramp), model peak live IDs, ``test=overflow`` for exhaustion
   * - R5
     - Retired in ID order, a parent's area went to its survivor before a child's area was added to it.
     - high
     - Retirement runs in decreasing level order. Aliases carry no area, so their order within a level
       does not matter.
     - ``test=shapes`` (noise of one grey level), the brute-force check
   * - R6
     - Two register writes left the configuration toggle unchanged, and a reset of one domain left the
       two domains disagreeing.
     - high
     - Staging set, commit register, acknowledgement, ring reset carried as a level, reload request after a
       core reset.
     - ``test=resets``
   * - R7
     - An odd left column split one beat across two lanes.
     - medium
     - ``ROI_X`` and ``ROI_WIDTH`` are even, and bit 0 of each reads 0.
     - ``test=ring`` (odd values written and read back), ``test=roi``
   * - R8
     - With lanes three rows apart, frame N+1 shared a buffer slot with frame N and its records left before
       frame N's ``tlast``.
     - medium
     - Free-running row pointer per lane, row metadata with each row, frame N+1 records held at their source.
     - ``test=frames``
   * - R9
     - A ring reset in mid-packet let the next node decode the rest of the packet as a new one.
     - medium
     - Packets are bursts separated by idle cycles, and after a reset the node drops bytes until an idle
       cycle.
     - ``test=ring`` (ring reset in mid-packet)
   * - R10
     - SRAM input hold at the slow corner (up to 1.05 ns) cannot be met by registers beside the pins on a
       balanced tree.
     - medium
     - SRAM clock pins on an early branch about 0.8 ns ahead. A macro behind a lane's engine gate has a clock
       gate of its own in the RTL, hung on the ungated tree beside the macro, since the engine gate drives
       the root of the lane's tree and allowed only 0.50 to 0.74 ns (P3).
     - run P7, ``scripts/measure_targets.tcl``: every SRAM clock leads its lane's registers by 0.661 to
       0.992 ns at the slow corner; the sign-off slack check holds hold at every macro input.
   * - R11
     - The north macro row left 27 um a slot, too little for a 40 um halo.
     - low
     - Macro sides carry no pins and need only strap spacing. The pin channel is at least 40 um.
     - floorplan check in CI
   * - R12
     - A centre-fed trunk put 0.6 ns of skew between lane gates.
     - low
     - The lane gates and the formatter gate are sinks of the ungated tree, which balances the registers
       below them; a gate with a shallower tree below it is fed later.
     - run P7, ``scripts/measure_targets.tcl``: the mean arrival of the registers below the six gates
       spreads over 0.078 ns at the slow corner (2.137 to 2.215 ns); the gate inputs spread over 0.168 ns.
   * - S1
     - A row starting 10, 50, 20 under level-30 pixels made the merge walk from node 50 before its parent was
       known, and the closing write then replaced the link to node 30.
     - high
     - A node is written when it opens, and closing a node is a merge with its row parent, never a write of
       its parent field. Each row is built and merged column by column before retirement.
     - ``test=shapes``, the brute-force check
   * - S2
     - Rows 3 4 5 4 3 then 3 3 5 3 3 twice. The inherited node A was closed with area 1 and parent R, losing
       its earlier area and its parent B.
     - high
     - Closing adds the row's count to the stored area and widens the stored bounds, then merges the stored
       chain with the row parent.
     - ``test=shapes``, the brute-force check
   * - S3
     - A lane, ID and row did not name a node uniquely, because a node's record gives the top of its whole
       subtree.
     - medium
     - A reference selects the record with that lane and ID whose bottom row is the smallest one not less
       than the referenced row.
     - interface, section "Naming a node", ``tests/test_stitch.py`` (whole frames stitched from the records
       alone)
   * - S4
     - ``tlast`` could close a frame before its last seam records had left.
     - medium
     - Each seam sends a seam end record, and ``tlast`` waits for every active lane's and seam's end record.
     - ``test=seams``, ``test=frames``
   * - S5
     - A second commit could change the held set while the core copied it at a start of frame.
     - high
     - The core copies the held set into a pending set as soon as the commit arrives and acknowledges it. A
       later commit waits for the acknowledgement.
     - ``test=resets`` (width-then-height update), crossings check
   * - S6
     - A 1,024-column ROI left lane 4 without pixels, and its seam and the formatter waited for it.
     - medium
     - Active lanes follow from the ROI width. Only seams between active lanes run, and only active units
       send end records.
     - ``test=roi``
   * - L1
     - In rows [[0,1],[1,2],[2,0],[0,1]] the walk linked two equal-level nodes that were already on one chain, so
       nodes 0 and 3 became aliases of each other and the next canonical lookup never ended. Noise hung a lane
       within a few rows.
     - high
     - A merge starts from canonical nodes, and a parent read in the walk that is an alias is replaced by its
       canonical node and written back. The side rule then ranks only distinct canonical nodes.
     - the model's brute-force check (every 3-level image up to 9 pixels), ``test=shapes``, ``test=random``
   * - L2
     - In [[0,0,1,0,1],[1,1,0,2,0]] an alias data move went to a node that had already passed its data on, and
       one pixel was lost from the level-1 node and the root.
     - high
     - The same fix as L1: data moves go to canonical nodes only.
     - the brute-force check
   * - L3
     - A column merge stamped above nodes higher than the pixel, which row ``k`` does not reach, so in
       [[0,1],[0,0]] node 1 retired with bottom row 1 instead of 0.
     - high
     - A column merge stamps only nodes at or below the pixel's value.
     - the brute-force check compares every bottom row
   * - L4
     - With aliases held below the row minimum, a ramp by row with noise of one grey level overflowed after 8
       rows.
     - high
     - The end-of-row walk takes the aliases off the root chain, and an unstamped alias retires at any level.
       The peak on that scene is now 494 of 512 IDs over 256 rows and 432 over 600 rows.
     - model figures, ``tests/test_model.py``
   * - L5
     - Lane 0 column 255 rows 0 to 2 at 1, 0, 1 and lane 1 column 0 at 0, 1, 1: ID 1 named a new node in row 2,
       and the seam dropped its pairs as repeats of the pair sent in row 1.
     - medium
     - A repeat is judged only within one row of the remembered pair.
     - ``tests/test_model.py`` (seam repeat within one row), ``test=seams``
   * - L6
     - A sawtooth (column plus twice the row, modulo 256) holds 497 true nodes that reach one row, and noise of
       eight grey levels 243, so the 512 IDs of a lane overflow.
     - medium
     - None. The node table's 512 IDs are a stated limit of the block (interface, "Where requests meet"),
       and the lane reports the overflow in its lane end record and in ``STATUS``.
     - ``test=overflow`` and the overflow frame of ``test=short`` for the behaviour; the capacity stays a
       stated limit
   * - L7
     - The 2.5 clocks a pixel budget cannot be met: a smooth scene needs about 12 node table accesses a pixel
       and the sustained workload 7.5 to 7.9 by the model's count.
     - high
     - Four lane designs were timed clock by clock on the workload (specification, "Lane schedule and
       throughput"). The best needs about 14 clocks a pixel, because the scene needs about 3.9 dependent
       node table reads a pixel. The cheapest one, with the same records, is built. The miss stays.
     - ``test=workload`` (open, listed in ``signoff/pending``)
   * - L8
     - An ISP frame shorter than the ROI (a 960-row sensor with the reset height of 1,024) never finishes, and
       every later frame waits behind it.
     - medium
     - A ``tuser`` beat before the ROI's last row is complete cuts the frame. Each lane ends its stripe
       after the last row that it received in full and retires what is left, the seams send every pair
       whose two pixels were received, and the end records and ``STATUS`` carry a short flag (interface,
       "Short frames"). The ``tuser`` beat starts the next frame clean. The seams first dropped the extra
       row of the left lane, so two level-200 pixels touching across the diagonal at the cut joined only at
       the background level. That row is now paired with the right lane's last row.
     - ``test=short``, ``tests/test_model.py`` (short frames), ``tests/test_stitch.py`` (short frames
       stitched and compared with the brute-force tree of the pixels received)
   * - L9
     - Commits written during a core reset, with staging writes between them, had no stated outcome.
     - medium
     - A waiting commit copies the staging set when it goes, and the core acknowledges the held set that it
       takes after its reset.
     - ``test=resets``: two commits during a core reset with staging writes between and after them, and a
       commit swept across the end of a core reset so that its toggle reaches the core in its first cycles
   * - O1
     - Retirement overlapping the next row made the IDs that a new node takes depend on timing, so no model
       could predict the records.
     - medium
     - A lane retires row ``k``'s nodes before it starts row ``k + 1``.
     - every data run compares records exactly
   * - O2
     - If the older node stayed canonical at equal levels, every row whose continuation failed to inherit
       would add an alias that stays an ancestor, and IDs would leak.
     - medium
     - At equal levels the node from the current row's side becomes the parent, so the older one becomes a
       child and retires when its subtree ends.
     - model peak live IDs on noise
   * - N1
     - The SRAM clock leads by 0.6 to 1.0 ns, and the macros need up to 1.05 ns of data hold; at a lead of
       0.6 ns a register beside the pins (0.34 ns) misses data hold by about 0.16 ns. The enables' setup
       sentence gave no budget.
     - high
     - The lead is not meant to cover hold: the flow repairs hold at the macro pins at both corners with a
       0.1 ns margin after the tree, and the specification now says so and gives the enables' setup budget
       (5.95 ns, 5.63 ns at 7.843 ns).
     - sign-off ``slack`` (hold at every macro pin, slow and fast, both modes) on each routed run and on
       the ECO
   * - N2
     - No rule said which requests open a per-SRAM clock gate; the distributor writes a stripe buffer while
       its lane is idle, and the first beat after a core reset meets a closed gate.
     - medium
     - The gates share the engine gate's enable, which is registered state of the lane, and every access to
       a gated macro comes from registers behind the engine gate. The stripe buffer's write port takes the
       ungated clock. Written in the specification ("SRAM clock branches").
     - ``test=resets`` (first beat through a core reset), every data run, sign-off ``gatesim``
   * - N3
     - Design B takes the next engine command early; a read of the next command could pass a held write of
       the one before (row 0 = 5, 2, 5, then row 1 = 5, 5, 1), and retirement could sample the flags before
       the end-of-row walk's last write.
     - medium
     - The engine takes a command only when no write is left, a held write included, and retirement starts
       only when the engine is idle. Written in the specification ("Node engine schedule"); the RTL asserts
       that a held write never meets a new one.
     - ``test=shapes`` (a frame of the review's rows, 5, 2, 5 over 5, 5, 1, across the stripe), every data
       run compares records exactly; the engine's assertions
   * - N4
     - Retirement reads ahead: an entry whose word a fold writes (the surviving parent behind an alias)
       could be read before the fold.
     - medium
     - The next entry is read beside the last read of the alias chain only when it is not that surviving
       parent, and no other read goes ahead of a fold. Written in the specification ("Retirement
       schedule").
     - ``test=random``, ``shapes``, ``frames`` and ``workload`` each fail with the guard removed (records
       differ)
   * - N5
     - The free flags settle in two clocks and the find-first loads group flags at a pass's start; an ID
       freed at the end of one pass could be seen live by the next, or be missed by the next row's open.
     - low
     - Every record and every ID is compared with the reference model, so a retired-twice ID or a different
       ID choice fails a run; the specification's retirement schedule gives the pass start clocks.
     - every data run compares records and IDs exactly
   * - N6
     - The interface said that a short stripe's nodes all retire with the lane's last row as bottom row,
       and the specification gave ``k - 1`` to nodes that row ``k`` does not reach.
     - low
     - The interface now says that the records are those of a frame that ends at the lane's last row, the
       unreached nodes first.
     - ``test=short``, ``tests/test_model.py`` (short frames)
   * - N7
     - The bottom row of an alias record was given two ways ("the row after which it retired" against "as a
       node record"); an unstamped alias below ``mk`` gets ``k - 1``.
     - low
     - One rule in the specification ("Retirement"), which the interface cites.
     - every data run compares records exactly
   * - N8
     - Width 512, four rows, a cut at row 2, column 300: lane 0 holds rows 0 to 2 and lane 1 rows 0 and 1,
       and the seam dropped lane 0's row 2, so the diagonal pair (a2, b1) was lost and two level-200 pixels
       that touch across the seam joined only at level 10.
     - high
     - The seam sends every pair whose two entries exist: the left lane's extra row is paired with the
       right lane's last row, under the same repeat rule (specification, "Seams"; interface, "Short
       frames").
     - ``test=short``; ``tests/test_stitch.py`` stitches short frames from the records alone and compares
       them with the brute-force tree of the received pixels (the review's two cases and 120 random cuts)
   * - N9
     - After a cut the documents did not say how a begun row's slot and credit come back, so repeated cuts
       could leak credits and stall the input.
     - medium
     - The distributor returns the credit of a begun row and the lane frees its last row's buffer at the
       cut (specification, "Input distributor" and "Short stripes").
     - ``test=short`` (seven cuts, then full frames)
   * - N10
     - The 4-bit frame tag could wrap if 16 frames were open while the output is stalled.
     - low
     - None needed: lane 0 is active in every frame and holds at most two records, and a source holds a
       record of a later frame until the earlier frame's ``tlast`` has left, so a lane can run only a few
       frames ahead of the output and the tag cannot wrap.
     - ``test=backpressure`` (output stalls); argued, not tested at 16 frames
   * - N11
     - A core reset in mid-frame leaves records of the dropped frame with no end record, and the next frame
       starts again at tag 0.
     - low
     - The interface now says that the consumer discards the frame in progress at a core reset.
     - ``test=resets``
   * - N12
     - The pixel port budget left out the clock's insertion delay, and no minimum input delay was given.
     - low
     - The budgets count from the clock edge at the block's registers, as the sign-off times them with the
       real tree; the integration notes give the insertion delay and the ports' budgets, and the hold check
       uses a minimum input delay of 0.
     - sign-off ``slack`` (port budgets), ``make timing-groups``
   * - N13
     - The specification kept an alias flag per ID in flip-flops, while the lane designs offered one as a
       lever not taken.
     - low
     - The alias bit lives only in the node's word; the specification says so.
     - document
   * - N14
     - The throughput section gave the model's access count (11 clocks a pixel) as the lane's clocks, while
       the RTL needs about 21.
     - medium
     - The section "Lane schedule and throughput" gives the clocks as the RTL spends them, and the access
       count is marked as a lower bound.
     - ``tests/test_schedule.py`` (model against the RTL within 5% a lane)
   * - N15
     - The record chain's text had the skid word leave first, which would let a later record of one source
       pass an earlier one.
     - low
     - The held word leaves first and the skid word takes its place; the specification says so.
     - ``test=backpressure`` (output stalls with every source active) compares each source's order
   * - G1
     - The bank gates change the RTL, the netlist and the clock tree below the lane gates after the RTL
       freeze at ``21e899b``, so a rebuild no longer gives release 1.0's database, and the ECO's frozen table
       would compare against a different base.
     - high
     - The freeze is lifted for release 1.1 on the workload power table and declared again with each change
       and its reason (section "RTL freeze"). Release 1.0 stays buildable from its commit, and the ECO round
       runs again on the new base.
     - both whole sign-off runs (``frozen``, ``equiv``, ``rtl``) on release 1.1
   * - G2
     - The clock tree plan named only the six top gates, and the target check put the registers below the
       seam recorders' and record chain's gates into the ungated group unbounded as gated registers.
     - low
     - The plan names the bank gates and bounds the mean arrival below each within 0.10 ns of its group's;
       ``scripts/measure_targets.tcl`` finds every gate cell by query and checks that bound.
     - ``make targets``
   * - T1
     - The plan of the 135 MHz grade called the 20 input-to-register ends within 1 ns all scan inputs and
       gave the pixel and record ports +1.6 ns and more; 8 of them are port paths that follow the period,
       ``s_axis_pix_tuser`` to ``hold_tuser`` at +0.590 ns (a multiplexer at the west edge and 1.75 mm of
       wire) and ``m_axis_rec_tready`` at +0.826 to +0.995 ns.
     - medium
     - The ECO document gives these ends with their figures and names sizing as their lever; the
       specification says that one multiplexer stands in front of the pixel input register. Nothing fails at
       7.407 ns, and both ends lie above the round's 0.35 ns margin.
     - whole sign-off of ``signoff/mtb_135.toml`` (``slack``), ``make timing-groups-135``
   * - T2
     - The specification carried no figure of the 135 MHz grade: not its clock, its budgets or its power
       goal.
     - low
     - The clock table, the read path, pixel port and enable budgets at 7.407 ns, and the 107.0 mW goal with
       its basis are in the specification.
     - document
   * - T3
     - The reading at 7.407 ns was said to find no failing end at either corner, but it timed ``func`` alone,
       setup at the slow corner only.
     - low
     - The ECO document says what the reading covered and leaves fast setup and ``shift`` to the sign-off.
     - whole sign-off of ``signoff/mtb_135.toml`` (``slack``, every mode and corner)
   * - T4
     - The worst end at 7.407 ns is a clock gate enable (+0.356 ns), a group whose extraction offset had not
       been measured, so the round's 0.35 ns setup margin was not shown to carry over for it.
     - low
     - ``scripts/timing_groups.tcl`` times the clock gate enables as a group, and the offset between the
       round's and the sign-off's extraction is measured for it on the grade's layout.
     - ``make timing-groups-135`` with both parasitics (run record ``runs/e3_grade_135.rst``)
   * - T5
     - The specification gave the SRAMs' hold need as up to 1.05 ns on data and 0.9 ns on the address, the
       Liberty tables' values at the smallest clock slew; the tables reach 1.22 and 1.38 ns.
     - low
     - The specification gives both ends of the tables. The sign-off times the real slews.
     - whole sign-off runs (``slack``, hold at every macro pin)
   * - S1
     - The floorplan check failed on the first layout with spares: 22,185 of 22,317 scan flops in the chains,
       since the 132 spare flops are scan flops that sit in no chain.
     - high
     - The check leaves spare instances out of the scan flops and the scan enable check, and checks that
       none sits in a chain.
     - ``make check-floorplan`` (32 checks), ``make check-floorplan-broken``, both in CI
   * - S2
     - The equivalence check's broken copy stopped with a Python error on the routed netlist with spares,
       whose unused outputs the netlist leaves out.
     - high
     - The search for a gate to change passes over cells without an output net.
     - ``make eqcheck-broken`` in CI
   * - S3
     - The plan's reach did not hold: on the first layout 1,731 placed cells lay more than 250 um from a spare
       of some kind, up to 324 um. Edge rows stood 1.5 pitches from a point, moves out of macros had no
       bound, and the clearance closed every pin channel.
     - high
     - The lattice stands inside the core by the bound less the pitch, at 200 um pitch, with 10 um of
       clearance, and clusters are added at the farthest cells until every placed cell lies within 225 um
       of a cluster point. The floorplan check holds the reach of each kind.
     - ``make check-floorplan`` (worst 231 um), run P14 record
   * - S4
     - The plan's 0.37 ns for a spare at full reach came from the rising arc alone. Both arcs, both wires
       and the slower edges give 0.8 to 0.9 ns at the slow corner, more than the slack of lane 2's gate
       enables at 7.843 and 7.407 ns.
     - high
     - The specification gives the cost from both arcs and the slack that a fix at full reach needs (about
       1.0 ns in the slowest revision that it ships in). No timing of a real spare fix was made.
     - document; no run
   * - S5
     - The plan named a floorplan check of the spares and an integration section that did not exist.
     - medium
     - Both are written.
     - ``make check-floorplan``; integration notes, "Metal-only changes"
   * - S6
     - Most clock leaves drive eight sinks, the Liberty limit (211 of 217 under lane 2's engine gate on the
       reviewed layout, 213 of 215 on P14), so a used spare flop finds no free leaf slot of its own gate near
       its cluster.
     - medium
     - No slots are reserved. The integration notes give the method: a register of a full leaf of the right
       gate moves behind a spare buffer that the leaf drives, with the spare flop, and both are timed.
     - integration notes, "Metal-only changes"; open, no such change was made
   * - S7
     - A spare flop joined to a chain makes the scan shift simulation fail, because its expected lengths
       come from the stitch report, and a spare flop in the ``ring_clk`` domain needs lockup latches that
       the clusters do not hold.
     - medium
     - The integration notes say to write the chain report again for a patched layout and keep a
       ``ring_clk`` spare flop out of the chains.
     - integration notes, "Metal-only changes"; open
   * - S8
     - Moves put clusters at the mouths of two dead-end pockets and within 30 um of macros, and clusters
       legalize up to six rows tall against a margin of one and a half.
     - low
     - The margin is six rows, and the pockets keep clusters at the same clearance as macros. The global
       route of the base ends with no overflow.
     - run P14 (global route, ``make congestion``)
   * - S9
     - The west pocket opens east as well, through the 36 um channel above the island, so "one way out"
       was wrong.
     - low
     - The specification says so.
     - document
