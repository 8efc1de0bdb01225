P11 to P14, E4 and E5: spare cells and the dead-end pockets
===========================================================

Release 1.3 builds a new base with clusters of spare cells for metal-only fixes, and clears the global
route's overflow that run P10 left at lane 0's west end. The RTL, constraints, testbench and cases are those
of release 1.2. Each run below rebuilt the flow from the floorplan on, with synthesis unchanged.

The overflow of P10
-------------------

P10's global route ended 17 tracks over the adjusted capacity on 11 gcell edges, all vertical, at x 86 to
166 um and y 994 to 1008 um. The congestion report names the nets through those edges:

.. code-block:: text

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   violation type: Vertical congestion
     srcs: ... gen_lane\[0\].u_lane.u_merge.gen_stamp_group\[5\].bits\[0\] ... clknet_leaf_2__003483_ ...
     comment: capacity:8 usage:12 congestion:4
     bbox = (158.4000, 993.6000) - (165.6000, 1000.8000)

Their pins lie at x 40 to 370 um and y 920 to 1130 um: the stamp registers of lane 0's merge engine, their
select logic (``a221oi`` gates on select nets that span 300 um) and the tree's leaves among them. The edges
form the mouth of a pocket that the core's west edge, lane 0's level stack island and its stripe buffer
close on three sides. The placer had packed it at 50 to 100% density in 20 um bins, and its logic could
leave only south past the island's corner or east through the 36 um channel above the island. The other
lanes' islands have the previous lane's logic to their west and no such pocket.

Runs
----

P11 put a partial placement blockage of 40% over the pocket and added 66 spare clusters after global
placement. The placer, whose target density is 52%, kept the pocket empty and packed the strip below it to
94% (100% in places). The global route ended 1 track over on 1 edge, now at the gap in the north row between
lane 3's row map and lane 4's stripe buffer (x 3838 to 3845 um, y 1238 to 1246 um).

P12 made the pocket's blockage soft, so that the placer keeps out and repair may still put buffers there,
and centred each cluster on its point. The global route ended 2 tracks over on 2 edges at x 3830 to 3852 um, y 1246 to 1253 um, again on stamp registers, of lane 3:

.. code-block:: text

   srcs: ... gen_lane\[3\].u_lane.u_merge.gen_stamp_group\[3\].bits\[28\] ...
   comment: capacity:17 usage:18 congestion:1
   bbox = (3830.4000, 1245.6000) - (3837.6000, 1252.8000)

That gap is a pocket of the same kind: the row map to the west, the stripe buffer to the east and the core's
edge to the north. P13 (commit ``165f78c``) found every such pocket by query, the west pocket and the part
of each north-row gap above the higher bottom edge of its two neighbours (seven in all, 124,500 um2, 2.5% of
the free core), and put a soft blockage over each. The pockets held 0 to 2% of cells and the west pocket's mouth 35 to 48%.
Its global route ended with no overflow, and the router
with 0 violations. The project's checks passed on its base, ECO and grade, and the sign-off command's
structure, equiv, rtl, crossings and clocks checks passed on its base. A review of the spare plan then ran
the floorplan check and a reach count on P13's placement: 1,731 of 138,432 cells lay more than 250 um from a
spare of some kind, up to 324 um, and the floorplan check failed on the spare flops, which it counted among
the scan flops (design review, rows S1 and S3). The lattice's edge rows stood 1.5 pitches from a point, the
moves out of macros had no bound, and the 30 um clearance closed the pin channels. P13's whole sign-off was
started from a clean checkout and stopped after its first checks.

P14 (commit ``192bee5``) lays the lattice at 200 um pitch from 25 um inside the core's edges, with 10 um of
clearance from macros and pockets, and adds clusters at the farthest cells until each placed cell lies within
225 um of a cluster point:

.. code-block:: text

   spares: 91 lattice points, 91 clusters
   spares: 147342 cells to cover, 46 left on macros until legalization
   spares: 13 clusters added for the reach, farthest cell 222.2 um from a cluster point
   spares: 2184 instances in 104 clusters

Its global route passed 1 track over in its fifth extra iteration and ended with none; the router left 0
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - P14
   * - global route, final
     - 17 tracks over on 11 edges
     - none
   * - router violations
     - 0
     - 0
   * - setup WNS, flow after fill
     - +0.618 ns
     - +0.604 ns
   * - hold WNS, flow after fill, fast
     - +0.078 ns
     - +0.059 ns
   * - cells routed, fill aside
     - 144,380
     - 146,704
   * - spare cells and their tie cells
     - none
     - 1,664 and 520 in 104 clusters
   * - cell area
     - 2.510 mm2
     - 2.536 mm2
   * - utilization, routed (``make targets``)
     - 61.92%
     - 62.32%

The floorplan check on P14's placement finds every cluster complete and each kind within 250 um of every
cell:

.. code-block:: text

   check: pass  22185 scan flops and 0 plain flops, besides 208 spare flops
   check: pass  inv_1 spares reach every cell within 250 um, worst 226.14 um at gen_lane\[0\].u_lane.u_stripe_buffer.u_sram.u_macro_423 (0 beyond)
   check: pass  buf_2 spares reach every cell within 250 um, worst 230.88 um at gen_lane\[4\].u_lane.u_stripe_buffer.u_sram.u_macro_2298 (0 beyond)
   check: 32 checks, 0 failed, 0 failed and listed

The worst cells of every kind are the read flops in front of the stripe buffers' pins, 19 to 26 um inside the
reach.

ECO and grade
-------------

Round 1 ran unchanged on P14, at 7.843 ns (E4, ``make eco``) and at 7.407 ns (E5, ``make eco-135``). Neither
found a setup end under its 0.35 ns margin, and both made the same hold repair:

.. code-block:: text

   eco_start: slow setup wns 0.604 ns, tns 0.00 ns; hold wns 0.131 ns, tns 0.00 ns
   eco_start: fast setup wns 2.482 ns, tns 0.00 ns; hold wns 0.059 ns, tns 0.00 ns
   eco: slow       setup,     0 ends under 0.350 ns
   [INFO RSZ-0046] Found 730 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 695 hold buffers.
   eco: 695 added, 94 resized, 0 moved, 0 removed
   eco_route: slow setup wns 0.526 ns, tns 0.00 ns; hold wns 0.296 ns, tns 0.00 ns
   eco_route: fast setup wns 2.452 ns, tns 0.00 ns; hold wns 0.130 ns, tns 0.00 ns

``make eco-touched`` counts 789 of the new base's 146,704 instances (0.54%, limit 4%): 695 added, 94
resized, none moved or removed; no spare cell is among them. The grade's netlist and placement equal the
ECO's, but its database does not: the router wired one net (lane 2's ``u_retire.group_pending[10]``)
otherwise under the grade's constraints, so the two DEF files differ in 50 lines of that net's wiring.

Sign-off from a clean checkout
------------------------------

Commit ``192bee5`` was cloned into an empty folder beside the lock and built with ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record`` from 18:11:54, alone on the machine but for short checks. The flow
of the three revisions and the project's own checks took 24 minutes and passed; the three databases equal
those of the working build bit for bit (the checksums of ``doc/release.rst``). The base's whole run took 65
minutes (18:35 to 19:40) and ended:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 594 s
           fail slow_1p08V_125C: 1 of 145576 loaded nets have no or partial parasitics (unrouted or open?): spare_c054_low_0
   PASS  lvs          13 of 13 items passed, 2713 s
   PASS  routing      6 of 6 items passed, 3235 s
   SIGNOFF FAIL mtb (not signed off): 27 passed; failed: parasitics; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The net is the first tie net of cluster c054 (at 826 um, 830 um). In the sign-off's SPEF the tie cell's
output sits on a node of its own, with a resistor to nothing else, while its eight inputs form a tree. The
flow's own extraction of the same layout joins the tie's output to all eight pins through 13 resistors, the
routing trace finds no open, and LVS matches the net whole. In the router's DEF the net's Metal2 branch that
ends at the tie's pin is listed ahead of the wire whose end it starts from, and the extraction, which reads
the layout from that DEF, takes it as a separate piece: in a copy of the DEF with those two paths swapped,
the same wires, the same extraction joins the tie's output to all eight pins through 13 resistors. The
layout is whole; the DEF's path order and the extraction's reading of it disagree. The item is listed in
``signoff/pending`` as a fault of the tool for the three configurations, and the base's run was not made
again with the row. make stopped after the base's run, and the ECO's whole run was started by hand in the same
checkout after the row's commit, which changes no build input (19:40 to 20:51, 70 minutes). The grade's run
followed and was stopped three minutes in: at about 70 minutes it could not end before the release had to
land, and the machine went to a timed CI run instead. The grade has passed the project's own checks, not its
whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - E4
     - E5
   * - verdict
     - ``SIGNOFF FAIL``, 27 passed; failed: parasitics; open: goals (without the row)
     - ``SIGNOFF OPEN mtb-eco (not signed off): 28 passed; open: parasitics, goals``
     - not run
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.441 / +1.703 / +2.430
     - +0.359 / +1.658 / +2.404
     - not run
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.178 / +0.115 / +0.072
     - +0.311 / +0.190 / +0.102
     - not run
   * - power on the workload (mW)
     - 93.2
     - 97.0
     - not run
   * - static IR drop, VDD / VSS
     - 0.164% / 0.075%
     - 0.171% / 0.079%
     - not run

The ECO's run (``signoff run signoff/mtb_eco.toml -j 12 --record``, 19:40 to 20:51):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 621 s
           fail slow_1p08V_125C: 1 of 146271 loaded nets have no or partial parasitics (unrouted or open?): spare_c054_low_0 [open: tool: ...]
   PASS  slack        42 of 42 items passed, 663 s
   PASS  frozen       6 of 6 items passed, 1316 s
   PASS  routing      6 of 6 items passed, 2330 s
   PASS  lvs          13 of 13 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 3867 s
   PASS  ir           2 of 2 items passed, 4203 s
   SIGNOFF OPEN mtb-eco (not signed off): 28 passed; open: parasitics, goals; not applicable: rebuilt, levels, faults, record

Against P10 in release 1.2, the base's setup WNS at the slow corner moved from +0.400 to +0.441 ns (both a
scan input under its 22 ns bound), fast hold from +0.083 to +0.072 ns, workload power from 95.1 to 93.2 mW,
and the VDD drop from 0.163% to 0.164%. Leakage is 0.034 mW.

``runs/signoff.csv`` holds the recorded figures of P14 and E4. Release 1.2's rows of the grade are taken out,
since they describe another layout, so a run of the grade has nothing to compare with until one is recorded.

Not run: the grade's whole sign-off, the kit's extra DRC rules on any of the three layouts, the base's
whole run with the row, and the release runs.
