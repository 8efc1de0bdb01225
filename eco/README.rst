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
4. It removes the fill, repairs setup to the flow's setup margin after the tree (0.3 ns) and then hold to
   the flow's hold margin (0.1 ns), at both corners and in both modes.
5. It legalizes the new and resized cells with every unchanged cell locked, takes the wires off each net
   whose pins changed or moved, and routes these nets again, with antenna repair.
6. It fills the rows, joins the supplies and writes ``5_route.odb`` and ``5_route.sdc``. The flow's own
   finishing steps then write the final database, DEF, netlist, parasitics and GDS as the variant ``eco``.

The script finds the clock tree, the touched cells and the changed nets by query, so it runs unchanged on a
later base. The round extracts with nominal capacitance, as the flow does, while sign-off reads the slow
corner with 12% more. On run P8 the round read the worst register path 0.17 ns better than sign-off (+0.42
against +0.25 ns), so the 0.3 ns setup margin covers that difference. The settings are in ``config.mk``,
and the router's own repair options in ``tools/eco.mk``.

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

Round 1 on run P8
-----------------

At 7.843 ns the base already meets setup and hold at sign-off: no end fails at the slow corner, and the
worst setup slack is +0.252 ns, from the node table's read data to the merge engine's port address in lane 3.
The round's own reading found one end under its 0.3 ns margin, the pixel input's ready, an input to output
path that it reads about 0.24 ns worse than sign-off does. Setup repair sized four inverters on that path.
Hold repair padded the 79 ends under 0.1 ns at the fast corner with 115 buffers.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off slack check at 7.843 ns
     - Base (P8)
     - ECO round 1
   * - Setup WNS, slow corner, ``func``
     - +0.252 ns
     - +0.252 ns
   * - Setup TNS, slow corner
     - 0
     - 0
   * - Output setup, ``s_axis_pix_tready``, slow corner
     - +0.273 ns
     - +0.315 ns
   * - Hold WNS, slow corner
     - +0.150 ns
     - +0.249 ns
   * - Hold WNS, fast corner
     - +0.034 ns
     - +0.070 ns
   * - Instances touched
     - -
     - 119 of 151,097 (0.08%): 115 added and 4 resized, one of which moved, none removed

The ECO's own route ended with no router violation, and the round took about one minute, with the finishing
steps and the GDS another half minute. The figures above come from the sign-off command's slack check. Its
electrical, frozen, equiv, rtl, routing, placement, bench, power, sdc, exceptions, constrained and clocks
checks passed one by one on the ECO database as well, and so did ``make eqcheck-eco``, ``scan-shift-eco``,
``reset-x-eco``, ``targets-eco`` and ``eco-touched``. Of the goals, the ECO period and the outline pass. The
sustained rate of 2 pixels a clock stays open, as for the base, and is listed as pending under ``mtb-eco``.
The whole sign-off, with DRC, LVS and IR drop, has not yet run on the ECO, and its figures are not yet
recorded for the record check.
