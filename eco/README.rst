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

Round 1 on run P9
-----------------

At 7.843 ns the base already meets setup at sign-off: the register to register group keeps +0.591 ns at the
slow corner, and the worst end of every corner is a scan input under its 22 ns bound. The round found no
setup end under its 0.3 ns margin and 41 hold ends under 0.1 ns at the fast corner, which it padded with 50
buffers, and it resized one buffer: 51 of 155,882 instances, 0.03%. The whole sign-off of
``signoff/mtb_eco.toml`` ended ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals``, open only
on the sustained rate, which the ECO cannot change. The run record is ``runs/e1_eco_round_1.rst``.

On the earlier base P8 the same script touched 119 instances (0.08%), with the same outcome.
