Integration notes
=================

These notes tell you, as the chip's integrator, what the block ``mtb`` needs from the chip and what it
gives. The ports and their behaviour are in the interface document, and the floorplan, clock tree, power
grid and scan structure in the specification. Figures name the run that gave them (see the runs table).

Placement in the chip
---------------------

The block is one flat level. Place it in the channel between the ISP to the north and the video encoder to
the south, unrotated, with its west edge toward the ISP's output port. The outline is a 3.5:1 rectangle; the
run record gives each run's die size. The north and south edges carry no signal pin. Every signal pin lies
on Metal3 or Metal5 within the logic band, on the west edge for the pixel input, the ring input, the clocks,
resets, ``scan_en``, ``test_mode`` and ``scan_in``, and on the east edge for the records, the ring output and
``scan_out``. Signals of the block use Metal1 to Metal5. TopMetal1 holds the block's supply straps, and
TopMetal2 is free for the chip.

Ports and budgets
-----------------

``flow/pin_order.csv`` gives the edge, order, layer and height of every pin, and the floorplan reads it.
Heights are above the die's south edge. The budgets are the interface's, in ns, and stay in ns at
127.5 and 135 MHz. An input budget is the time that the chip's logic takes before the block's pin, and an output
budget the time that it takes after it, both counted from the clock edge at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Height (um)
     - Budget (ns), ``func``
   * - ``s_axis_pix_*``
     - west
     - 659.40 to 683.34
     - input 3.1, output (``tready``) 3.1
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - 684.60 to 688.38
     - clocks and asynchronous resets
   * - ``ring_in_*``
     - west
     - 689.64 to 699.72
     - input 18.0
   * - ``scan_en``, ``test_mode``
     - west
     - 700.98 to 702.24
     - 18.0 (held by case analysis in ``func``)
   * - ``m_axis_rec_*``
     - east
     - 492.24 to 857.64
     - output 3.5, input (``tready``) 3.5
   * - ``ring_out_*``
     - east
     - 858.90 to 868.98
     - output 18.0
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - west, east
     - 249.06 to 1113.84, chain ``k`` at the same height on both edges
     - 18.0 in ``shift`` (25 MHz)

Power
-----

The block's supply pins are its TopMetal1 straps: ``VDD`` and ``VSS``, each 2.2 um wide, run north to south
at a pitch of 75.6 um for each net. The chip must feed them from its TopMetal2 grid as follows.

- TopMetal2 straps run east to west across the whole block, one ``VDD`` and one ``VSS`` strap in each
  150 um of height. The ``VDD`` straps are centred 75 um, 225 um, 375 um and so on above the block's south
  edge, and the ``VSS`` straps 150 um, 300 um, 450 um and so on.
- Each strap joins every TopMetal1 strap of its net that it crosses, through a full TopVia2 array.

The sign-off IR drop analysis feeds the grid at exactly these crossings (``signoff/mtb.sources.toml``, from
``scripts/power_sources.py``). The static drop limit of 3% for each rail covers the block's grid from these
points down to the cells. The drop of the chip's own grid and bumps up to the crossings is the chip's, and
the chip's budget must leave the block its 3%.

Clocks
------

``clk`` is the pixel clock of the ISP's output, 122.5 MHz for the base, 127.5 MHz for the ECO and 135 MHz
for the 135 MHz grade, and ``ring_clk`` is the control ring's 25 MHz clock. The two are asynchronous to each other. Each enters at the
west edge into the block's own tree. The port budgets of the interface count from the mean clock arrival
at the registers that the port meets, so the chip's clock at the block's pin has to be balanced against the
chip's registers at the ports by the block's insertion delay.

.. list-table:: Insertion delay and skew at the registers (run P9; the ECO leaves the tree as it is)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Skew, slow corner
   * - ``clk``, 21,940 registers
     - 2.274 ns (2.198 to 2.348)
     - 1.061 ns
     - 0.150 ns
   * - ``ring_clk``, 245 registers
     - 0.922 ns
     - 0.419 ns
     - 0.024 ns

Each SRAM's clock leads the registers around it by 0.645 to 0.892 ns at the slow corner, inside the
specification's window of 0.6 to 1.0 ns, so that its read data has time to reach the lane's registers. In
``shift`` mode the tester drives both clocks with the same 25 MHz waveform.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and independent. Each is asserted at once inside
the block and released through a two-stage synchronizer of its own clock, so the chip may release them at
any time. Hold each for at least three edges of its clock. The two may be released in either order: after
its reset the core asks the ring side for the held set again, and it starts a frame only once it holds a
committed set, so the usual order is both resets released, then the ring's configuration and ``COMMIT``,
then the first frame. Which ``COMMIT`` written during the core's reset is in the set that the core takes
when the reset ends is given in the interface, section "Resets".

Test
----

Scan has ten chains from ``scan_in[k]`` to ``scan_out[k]``, within one flop of each other in length (the run
record gives the lengths). Set ``test_mode`` to 1 for every scan pattern: it opens every clock gate, the 145
register bank gates of release 1.1 among them, and
connects ``rst_n`` and ``ring_rst_n`` straight to the flops' resets. Hold both resets inactive while
shifting. Set ``scan_en`` to 1 to shift and to 0 to capture. In functional mode both inputs are 0.

Revisions
---------

Three revisions ship from the same RTL, floorplan, pins, power grid and clock tree. The base and the ECO
differ in the core clock and in the cells that the timing ECO added or resized. The 135 MHz grade makes the
ECO's edits, and its netlist and placement are the ECO's, but the router wired one net otherwise under its
constraints, so its layout is its own. The figures below are those of release 1.3 (runs P14, E4 and E5);
earlier releases' are in their release notes.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
     - 135 MHz grade
   * - ``clk`` period
     - 8.163 ns (122.5 MHz)
     - 7.843 ns (127.5 MHz)
     - 7.407 ns (135 MHz)
   * - Functional constraints
     - ``constraints/func.sdc``
     - ``constraints/func_eco.sdc`` (the same budgets in ns)
     - ``constraints/func_135.sdc`` (the same budgets in ns)
   * - Routed database
     - ``build/flow/results/ihp-sg13g2/mtb/base/``, run P14
     - ``build/eco/results/ihp-sg13g2/mtb/eco/``, round E4 on P14
     - ``build/eco_135/results/ihp-sg13g2/mtb/eco_135/``, round E5 on P14
   * - Cells
     - 146,684 and fill, the 2,184 spare and tie cells included
     - 695 hold buffers more, 94 cells resized
     - as the ECO
   * - Power on the workload, typical corner
     - 93.2 mW (clock 24.8 mW, macros 19.2 mW)
     - 97.0 mW (clock 25.8 mW, macros 19.9 mW)
     - not measured for release 1.3
   * - Static IR drop, VDD and VSS
     - 0.164% and 0.075%
     - 0.171% and 0.079%
     - not measured for release 1.3
   * - SRAM clock lead, slow corner
     - within 0.6 to 1.0 ns (``make targets``)
     - the same tree
     - the same tree

At 135 MHz the chip must give the block what it gives the other revisions, in ns: the ISP's pixel inputs
within 3.1 ns of the clock edge at the block's registers and ``tready`` taken within 3.1 ns, which leaves
the block 4.07 ns a side, and the record port's 3.5 ns a side, which leaves 3.67 ns. The chip's clock at
the block's pin must still lead the chip's registers at the ports by the block's insertion delay. The
crossing bound between ``clk`` and ``ring_clk`` is one core period, 7.407 ns, inside the block, and needs
nothing from the chip. The nearest port path, ``s_axis_pix_tuser``, kept +0.590 ns at 135 MHz in the
review's timing of release 1.2's base (design review, row T1), so a chip that keeps to these budgets keeps
the block's margins.

The LEF abstract is the same for all three. The base's other views differ from the others'. The grade's
netlist is the ECO's, while its Liberty views, SPEF, GDS and SDC are its own, so the chip must take the views
of the revision that it builds. The IR drop above is this level's share: it counts from the chip's TopMetal2
crossings down to the cells, and the 3% of each rail that the limits give this level leave
the rest of the chip's budget to its own grid and bumps.

Views
-----

``make views`` writes the hand-off views of the base into ``build/views/``, those of the ECO into
``build/views/eco/`` and those of the 135 MHz grade into ``build/views/eco_135/``, each from its routed
layout: the GDS, the LEF
abstract, Liberty timing models for the slow and the fast corner, each written in a session of its own,
the netlist, the SPEF and the SDC of each mode. The timing models are written from the block's flat timing,
which is also its sign-off timing, and from the functional constraints without their port drivers. The
functional SDC (``mtb_func.sdc``) and the shift SDC (``mtb_shift.sdc``) are written from the routed layout,
with every port budget resolved against the routed tree, so each reads on its own. A budget counts from the
register clock pin whose arrival lies nearest the mean clock arrival, as in sign-off.

Metal-only changes
------------------

The routed base carries 104 clusters of unused cells, 2,184 instances in all (run P14), so that a later
functional fix can be made in metal and vias alone. Every cluster holds the same 16 cells and 5 tie cells
(specification, "Spare cells"), and every standard cell lies within 250 um, in x plus y, of a spare of each
kind. The timing ECO touches no spare, so the ECO and the 135 MHz grade carry the same clusters in the same
places. You make a fix on the layout of each revision that ships it, and sign it off at that revision's
clock. The tables at the end of this section give the clusters by region and the centre of each. ``make
spare-table`` writes them from the routed DEF.

Connecting a spare
~~~~~~~~~~~~~~~~~~

A spare is named ``spare_cNNN_KIND_N``, its cluster's tie cells ``spare_cNNN_tie_N`` (``sg13g2_tielo``) and
their nets ``spare_cNNN_low_N``. Every input is on a tie net, and every output is open. The gates, tie cells
and tie nets are ``dont_touch``, and OpenROAD refuses to disconnect a pin of a ``dont_touch`` net or
instance. To use a spare, take these steps in an OpenROAD session on the routed database:

1. Clear ``dont_touch`` on the spare gate (the flops carry none) and on each tie net that you take a pin
   from.
2. Move the inputs that the fix needs from the tie net to their signals, and connect the output. The tie
   cell stays, and keeps the cluster's other inputs low.
3. Set ``dont_touch`` again on the gate and the tie nets.
4. Start an incremental global route, take the wires off each net whose pins changed, end the incremental
   route and run the detailed route, as the sign-off command's help describes a metal-only ECO ("closing",
   section "ECOs"). Write the result as ``6_1_fill.odb`` with its SDC in a flow variant of its own, and
   let the flow's finishing steps write the final database, netlist, parasitics and GDS, as the timing ECO
   does. No cell moves, so the fill stays.

An input that the fix does not need may stay on its tie net only where a 0 leaves the output free, such as
``B1`` of ``sg13g2_a21oi_1`` or ``S`` of ``sg13g2_mux2_1``. A low input of an AND, a NAND or
``sg13g2_o21ai_1`` fixes the output, which the sign-off command's structure check reports as a constant
output. Where the fix needs a logic 1, use a spare inverter whose input stays on its tie net, or a free pin
of an ``sg13g2_tiehi`` net (416 of the 1,623 tie-high nets drive fewer than 8 pins).

Clock and reset of a used flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A used flop must be clocked below the clock gate of the registers that its logic joins: a lane's engine
gate, a register bank gate, the formatter's gate, or the ungated tree. A leaf of another gate clocks it on
another enable, which changes its function, and the equivalence proof then fails on that register. The
tree's leaf nets drive at most 8 pins, the Liberty fanout limit, and most of them are full:

.. list-table:: Register leaf nets of ``clk`` and ``ring_clk`` (run P14)
   :header-rows: 1

   * - Clock gate
     - Leaf nets
     - With fewer than 8 pins
   * - Engine gates of lanes 0, 2 and 4
     - 215 each
     - 5, 2 and 6
   * - Engine gates of lanes 1 and 3
     - 240 each
     - 147 and 136
   * - Formatter gate
     - 59
     - 11
   * - 145 register bank gates
     - 1,504
     - 127
   * - Ungated ``clk``
     - 155
     - 59
   * - ``ring_clk``
     - 37
     - 12

Where a leaf net of the right gate with a free pin lies within reach of the cluster, connect the flop's
``CLK`` to it. Otherwise use the cluster's spare ``sg13g2_buf_2``:

1. Choose a full leaf net of the right gate near the cluster, and the register on it that lies nearest the
   cluster.
2. Take that register's ``CLK`` off the leaf net and connect the buffer's input in its place, so the leaf
   keeps its 8 pins.
3. Connect the register's and the spare flop's ``CLK`` to the buffer's output.

Both registers then see the buffer's delay, 0.12 to 0.15 ns at the slow corner by the Liberty tables for a
leaf slew of 0.05 to 0.1 ns and 10 fF of load. Setup into the two registers gains that delay and hold into
them loses it, while the paths that they launch lose it in setup and gain it in hold. The wire to the buffer
also loads the leaf net and slows its other registers. Time all of them on the extracted layout, and hold
the patched layout to the tree's skew bound of 0.25 ns below one gate (``make targets``, specification,
"Clock tree"), so choose a register that arrives early within its gate.

Connect ``RESET_B`` to the nearest buffered net of the flop's own domain's synchronized reset
(``u_reset_sync_core`` for ``clk``, ``u_reset_sync_ring`` for ``ring_clk``) that drives fewer than 8 pins.
In run P14, 1,309 of the 2,072 buffered reset nets have a free pin. A flop that needs no reset takes a logic
1 on ``RESET_B``, as above.

Scan
~~~~

Unused spare flops belong to no chain. A used flop may stay out of the chains with ``SCD`` and ``SCE`` on
its tie net, and is then not tested by scan. To put it in a chain, choose two consecutive flops of one chain
in the flop's clock domain near the cluster, with no lockup latch between them. Connect the spare's ``SCD``
to the first flop's ``Q``, its ``Q`` to the second flop's ``SCD``, and its ``SCE`` to a net of the
``scan_en`` tree with a free pin (1,989 of the 3,678 have one). The chain then holds one flop more, and the
chains of 2,218 and 2,219 flops differ by 2 at most, within 1%.

The scan shift simulation takes each chain's length from ``scan_chains.rpt``, which the stitch wrote for
the base. Write a copy with the patched chain's new length, and run ``make scan-shift
ROUTED_NETLIST=PATCHED.v SCAN_CHAIN_REPORT=PATCHED.rpt``. The floorplan check, which requires that no spare
flop sits in a chain, holds the base's placement and is not run on a patched layout.

A spare flop used in the ``ring_clk`` domain must stay out of the chains. A chain that passes between
``clk`` and ``ring_clk`` needs a lockup latch, and the clusters hold none, so the fix's register in that
domain is not tested by scan.

Timing
~~~~~~

A fix through one spare gate at the full reach of 250 um adds 0.8 to 0.9 ns to its path at the slow corner,
and two spare gates 150 um away add about 0.63 ns (specification, "Spare cells"). A fix at full reach
therefore needs about 1.0 ns of setup slack on its path in the slowest revision that ships it, which is
7.407 ns for a fix that goes into the 135 MHz grade. ``make timing-groups-135`` lists the paths with less.
On such a path use a nearer cluster, or make no metal-only fix.

Proving the change
~~~~~~~~~~~~~~~~~~

Keep the RTL change as a patch in ``eco/`` that make applies to a copy of the RTL, so that the base's RTL and
scripts stay as they are. Then prove and sign off the patched layout:

1. Prove the patched netlist against the patched RTL with ``make eqcheck``, whose variables for another
   netlist and another RTL are set in ``tools/``. The proof matches registers by function, not by name, so
   a used spare flop needs no new name.
2. Run the scan shift simulation with the rewritten chain report, and ``make targets`` on the patched
   layout.
3. Give the fix a sign-off configuration of its own beside ``signoff/mtb_eco.toml``, with the same limits
   and includes. Its design file names the patched copy of the RTL, and ``files.synth`` the netlist that
   synthesis makes from it. Only ``SIGNOFF PASS`` from its whole run signs the fix off.

The configuration's ``[frozen]`` table holds the base. Keep ``ports``, ``clock_tree``, ``base_layers``,
``pins``, ``pin_order`` and ``outline``. Leave out ``logic`` and ``netlist``, which the fix changes. As the
sign-off command's help defines them ("logic", section "frozen"):

- ``base_layers`` holds the same cells in the same places, fill too, which makes the change metal-only.
- ``layers`` names routing and cut layers whose wires, vias and fill must be unchanged. Name at least
  ``Cont``, ``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2`` (the names of the technology LEF),
  and every further layer that the chip's mask plan holds. The router rewires neighbouring nets on each
  layer that it routes, so a held signal layer needs the held nets' wires fixed as special wires before the
  route ("closing", section "ECOs").
- ``except`` lists, by the names that the failure prints, the changes that the fix makes to a kept item,
  and ``reason`` says why.

A flop on a spare buffer shows three changes in ``clock_tree``. The spare flop and the register that moved
to the buffer take a new clock driver, and the buffer joins the tree. For the example above, with cluster
``c044`` in lane 2 and a merge engine register of a full leaf net (``$base`` is the base's results folder,
set in ``[vars]`` as in ``signoff/mtb_eco.toml``):

.. code-block:: toml

   [frozen]
   start = "$base/6_final.def"
   keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
   layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   except = ["spare_c044_sdfrbpq_1_0", "spare_c044_buf_2_0",
             "gen_lane[2].u_lane.u_merge.stamp_b_id_q[7]$_DFF_PP0_"]
   reason = "metal-only fix; the used spare flop and the register on its buffer take a new clock driver"

``signoff validate`` accepted a configuration with this table. It checks keys and types, while the item and
layer names are checked when the run starts.

What the checks see of unused spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Unused spares
   * - Equivalence proof (``make eqcheck``) and the sign-off command's ``equiv`` and ``rtl``
     - Registers and gates whose outputs reach nothing. P14's routed netlist, with its 208 spare flops among
       22,574 state elements, was proved equal to the RTL, and ``equiv`` (6 of 6) and ``rtl`` (6 of 6)
       passed in P14's whole sign-off run.
   * - The sign-off command's ``structure`` and ``crossings``
     - Nothing to report, because the outputs are open and a flop whose clock is tied low belongs to no clock
       domain. Both passed in P14's whole sign-off run.
   * - Timing
     - Constant pins and no timing path, so no repair step acts on them, and ``constrained`` passed.
   * - The sign-off command's ``parasitics``
     - In P14 the extraction reads one tie net, ``spare_c054_low_0``, as open, while LVS and the routing
       trace find it whole. The item stands in ``signoff/pending`` as a fault of the tool. A fix that uses a
       spare of cluster c054 rewires that net, and the new route may read whole.
   * - Scan stitch and floorplan check
     - The stitch runs before the spares are placed, and the floorplan check counts spare flops apart by name
       and requires that none sits in a chain. The chains hold 22,185 flops, beside the 208 spare flops.
   * - The timing ECO's count of touched instances
     - None touched in round E4 on P14, whose layout holds the 2,184 spares in the base's places.

Spare table
~~~~~~~~~~~

.. include:: spares.rst
