Timing ECO at 127.5 MHz
=======================

The ECO raises the core clock ``clk`` from 8.163 ns (122.5 MHz) to 7.843 ns (127.5 MHz) on the frozen base.
Both revisions ship, so the base's database stays as the flow builds it, and the ECO writes a database of its
own. The RTL, the netlist's function, the floorplan, the macros, the pins, the power grid and the clock tree
are frozen. A round may size, buffer and move cells, and at most 4% of the base's instances may be touched.
The uncertainty, the derates and every port budget stay those of the specification, and so do its margins:
the SRAM clock lead of 0.6 to 1.0 ns and the hold margin at the slow corner.

Round
-----

Each round is a script on the routed base (``build/flow/results/ihp-sg13g2/mtb/base/6_final.odb``). Round 1
(``round_1.tcl``) takes these steps:

1. It reads the base at the slow and fast corners, with both modes as the flow reads them after the tree,
   ``func`` from ``constraints/func_eco.sdc`` and ``shift`` from ``constraints/shift.sdc``.
2. It extracts the routed wires and counts the ends under zero and under the margins.
3. It puts every clock net and its driver under dont_touch, and notes each instance and the pins of each
   net.
4. It removes the fill, repairs setup to a margin of 0.35 ns and then hold to 0.13 ns, at both corners and
   in both modes.
5. It legalizes the new and resized cells with every unchanged cell locked, takes the wires off each net
   whose pins changed or moved, and routes these nets again, with antenna repair.
6. It fills the rows, joins the supplies and writes ``5_route.odb`` and ``5_route.sdc``. The flow's own
   finishing steps then write the final database, DEF, netlist, parasitics and GDS as the variant ``eco``.

The script finds the clock tree, the touched cells and the changed nets by query, so it runs unchanged on a
later base. The round extracts with nominal capacitance, as the flow does, while sign-off extracts each
corner on its own, the slow one with 12% more. On the routed base of release 1.1, the same timing script
read the worst path of each group with both extractions: the round's wires read the register to register
group 0.344 ns better than sign-off's at the slow corner, the other setup groups up to 0.179 ns better, and
hold up to 0.025 ns better at the fast corner (run record ``runs/w2_release_1_1.rst``). The margins are
these offsets on top of what sign-off must keep, 0 for setup and the flow's 0.1 ns for hold, so that a
round's margin carries over to sign-off: 0.35 ns for setup and 0.13 ns for hold. The settings are in
``config.mk``, and the router's own repair options in ``tools/eco.mk``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make eco``
     - builds the base through the flow's targets, then the ECO database and its GDS in ``build/eco``
   * - ``make eco-touched``
     - counts the instances added, removed, resized and moved against the base's DEF, and fails above 4%
   * - ``make eco-touched-broken``
     - moves every twentieth placed cell of a copy of the ECO's DEF by one site, and expects the count to fail
   * - ``make eqcheck-eco``
     - proves the ECO's netlist equal to the RTL
   * - ``make scan-shift-eco``, ``make reset-x-eco``
     - shift through every scan chain, and the four-state reset check, on the ECO's netlist
   * - ``make targets-eco``
     - holds the ECO layout to the utilization and clock targets
   * - ``make views-eco``
     - writes the hand-off views of the ECO database to ``build/views/eco``
   * - ``make signoff-eco``
     - runs the whole sign-off of ``signoff/mtb_eco.toml``, which compares the layout with the base through
       its ``[frozen]`` table
   * - ``make eco-135``, ``eco-touched-135``, ``eqcheck-eco-135``, ``scan-shift-eco-135``,
       ``reset-x-eco-135``, ``targets-eco-135``, ``views-eco-135``, ``timing-groups-135``, ``signoff-135``
     - the same for the 135 MHz grade, in ``build/eco_135``, with ``constraints/func_135.sdc`` and
       ``signoff/mtb_135.toml``

Round 1 on run P9
-----------------

At 7.843 ns the base already meets setup at sign-off: the register to register group keeps +0.591 ns at the
slow corner, and the worst end of every corner is a scan input under its 22 ns bound. The round found no
setup end under its 0.3 ns margin and 41 hold ends under 0.1 ns at the fast corner, which it padded with 50
buffers, and it resized one buffer: 51 of 155,882 instances, 0.03%. The whole sign-off of
``signoff/mtb_eco.toml`` ended ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals``, open only
on the sustained rate, which the ECO cannot change. The run record is ``runs/e1_eco_round_1.rst``.

On the earlier base P8 the same script touched 119 instances (0.08%), with the same outcome.

135 MHz grade
-------------

Release 1.2 adds a third revision, the routed base of release 1.1 (run P10) at 7.407 ns (135 MHz) under
``constraints/func_135.sdc``. The rules of the 127.5 MHz ECO hold: the same frozen base and clock tree,
the same uncertainty, derates and port budgets in ns, and at most 4% of the base's instances touched,
counted against the base. The crossing bound between ``clk`` and ``ring_clk`` follows the period. The
grade's database is built in ``build/eco_135`` as the flow's variant ``eco_135`` and signed off by
``signoff/mtb_135.toml``.

Reading at 7.407 ns
~~~~~~~~~~~~~~~~~~~

``make timing-groups`` timed the routed base of P10 under the new constraints in ``func`` mode (setup at the
slow corner, hold at the slow and the fast corner), with the parasitics of the base's whole sign-off run
(the sign-off's own extraction of each corner). No end fails in any group, and none is within 0.32 ns of
failing. Setup at the fast corner and the ``shift`` mode were left to the sign-off, which times every mode
and corner. A second reading with the same script, split by kind
of path and counting the ends within 1 ns, placed those ends on the layout:

.. list-table:: Routed base P10 at 7.407 ns, sign-off parasitics, slack in ns
   :header-rows: 1

   * - Group
     - Worst
     - Ends under 1 ns
     - Failing
     - Where the near ends lie
   * - Setup, merge loop (merge to merge)
     - +0.870
     - 17
     - 0
     - in every lane, x 496 to 3,875 um
   * - Setup, register to register, ``clk`` (all)
     - +0.434
     - not counted
     - 0
     - retirement of lane 2 (``group_pending`` to ``slice``)
   * - Setup, clock gate enables
     - +0.356
     - not counted
     - 0
     - ``gen_free_group[2]`` gate of lane 2, from the merge state
   * - Setup, SRAM read
     - +0.625
     - 400
     - 0
     - at the macros' pins in every lane, both macro rows
   * - Setup, SRAM enables, addresses, write data
     - +3.566, +4.083, +4.637
     - 0
     - 0
     - none near
   * - Setup, input to register
     - +0.400
     - 20
     - 0
     - 12 scan and reset ends under their 22 ns bounds, unchanged by the period; 8 port paths that follow it,
       ``s_axis_pix_tuser`` to the distributor's ``hold_tuser`` (+0.590, through a multiplexer at the west
       edge and 1.75 mm of wire to the flop at x 1,739 um) and ``m_axis_rec_tready`` through 13 cells to the
       formatter (+0.826 to +0.995)
   * - Setup, register to output
     - +1.624
     - 0
     - 0
     - none near
   * - Setup, to reset pins
     - +0.445
     - 2
     - 0
     - the core reset synchronizer at its port (x 10 um), 22 ns bound
   * - Setup, crossings (clk to ring_clk, ring_clk to clk)
     - +6.394, +4.394
     - 0
     - 0
     - none near
   * - Setup, all ends
     - +0.356
     - 588
     - 0
     - over the whole core, most along the lower macro row (median y 212 um)
   * - Hold, slow corner (all)
     - +0.192
     - not counted
     - 0
     - node table write data of lane 4
   * - Hold, fast corner (all)
     - +0.083
     - not counted
     - 0
     - pixel input ``s_axis_pix_tdata[3]``; SRAM write data +0.087

The register paths lose exactly the 0.756 ns by which the period falls (+1.190 ns at 8.163 ns), and the
paths whose bounds are in ns (scan inputs, the reset's assertion) do not move. The base therefore meets
7.407 ns at sign-off before any round, with 0.356 ns of setup slack at the worst end.

Plan
~~~~

The grade runs round 1 (``round_1.tcl``) unchanged on the base, with the new constraints. Its margins stay
those that the extraction offsets of the same base set: 0.35 ns for setup and 0.13 ns for hold.

* Merge loop, register paths and clock gate enables: the round's nominal extraction reads register paths
  0.344 ns better than sign-off, so the worst register path (+0.434 ns) reads above the 0.35 ns margin. The
  clock gate enables had no measured offset, so ``scripts/timing_groups.tcl`` now times them as a group of
  their own. Setup repair is expected to size a few cells at most. If an end fails at sign-off, the lever is sizing the cells of
  that path; the clock tree above the leaves is frozen, so the clock cannot be skewed.
* SRAM read paths: the read data goes straight into a flip-flop beside the macro, so only that flip-flop and
  its wire can change. The clock lead (0.664 to 0.885 ns) is frozen above the leaves. +0.625 ns leaves room.
* SRAM enables, addresses and write data: over 3.5 ns of setup to spare at the largest lead. Their lever is
  hold, buffers on the data and address nets, as at 127.5 MHz.
* Ports and reset pins: the scan and reset bounds are in ns and do not follow the period. The pixel and
  record port paths do, since their budgets count from the clock edge: record outputs keep +1.624 ns, but
  ``s_axis_pix_tuser`` keeps +0.590 ns and ``m_axis_rec_tready`` +0.826 ns. Both are above the 0.35 ns
  margin, so the round leaves them alone. Their lever is sizing, the ``inv_1`` and ``buf_1`` drivers of the
  ``tuser`` net and the cells of the ``tready`` cone.
* Crossings: the bound of one core period shrinks by 0.436 ns, and the worst crossing keeps 4.394 ns.
* Hold: the period does not move hold. The round pads the ends under 0.13 ns in its extraction at the fast
  corner, as it did at 127.5 MHz, and keeps sign-off's fast hold above 0.

The expected touch count is that of the 127.5 MHz round on the same base (714 instances, 0.49%, almost all
hold buffers), with a few sized cells more: well under the 5,776 instances (4%) allowed. Should a round
leave a negative end at sign-off, the next round raises the setup margin of that group by the measured
miss and repairs again from the base.

Round 1 at 7.407 ns
~~~~~~~~~~~~~~~~~~~

The round found no setup end under its margin at 7.407 ns and made the same hold repair as at 7.843 ns: 568
buffers added and 146 cells resized, 714 of 144,400 instances (0.49%). Its database is the 127.5 MHz
database, bit for bit, since hold repair does not depend on the period. The whole sign-off of
``signoff/mtb_135.toml`` ended ``SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals``, open only
on the sustained rate, with setup WNS +0.193 ns (a scan input under its 22 ns bound), register to register
+0.434 ns, the clock gate enables +0.356 ns, fast hold +0.108 ns, TNS 0 in every mode and corner, and
104.8 mW on the workload. The clock gate enables read 0.359 ns better in the round's extraction than at
sign-off, so a round that repairs them needs a setup margin of 0.36 ns. The run record is
``runs/e3_grade_135.rst``.
