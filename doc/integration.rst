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
then the first frame. A commit written while the core is in reset waits and is taken when the reset ends
(interface, "Resets").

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
differ in the core clock and in the cells that the timing ECO added or resized. The 135 MHz grade is the
ECO's layout, bit for bit, signed off at 7.407 ns: the ECO's round made the same edits at both clocks, and
the grade's own sign-off proves that layout at 135 MHz. The figures below are those of release 1.2 (runs
P10, E2 and E3); release 1.0's are in the release notes.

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
     - ``build/flow/results/ihp-sg13g2/mtb/base/``, run P10
     - ``build/eco/results/ihp-sg13g2/mtb/eco/``, round E2 on P10
     - ``build/eco_135/results/ihp-sg13g2/mtb/eco_135/``, round E3 on P10, equal to E2's
   * - Cells
     - 144,380 and fill
     - 568 hold buffers more, 146 cells resized
     - as the ECO
   * - Power on the workload, typical corner
     - 95.1 mW (clock 26.6 mW, macros 19.2 mW); 166.6 mW in release 1.0
     - 99.0 mW (clock 27.7 mW, macros 19.9 mW); 173.3 mW in release 1.0
     - 104.8 mW (clock 29.3 mW, macros 21.1 mW)
   * - Static IR drop, VDD and VSS
     - 0.163% and 0.068%
     - 0.169% and 0.070%
     - 0.179% and 0.075%
   * - SRAM clock lead, slow corner
     - 0.664 to 0.885 ns
     - the same tree
     - the same tree

At 135 MHz the chip must give the block what it gives the other revisions, in ns: the ISP's pixel inputs
within 3.1 ns of the clock edge at the block's registers and ``tready`` taken within 3.1 ns, which leaves
the block 4.07 ns a side, and the record port's 3.5 ns a side, which leaves 3.67 ns. The chip's clock at
the block's pin must still lead the chip's registers at the ports by the block's insertion delay. The
crossing bound between ``clk`` and ``ring_clk`` is one core period, 7.407 ns, inside the block, and needs
nothing from the chip. At 135 MHz the sign-off reads +0.434 ns of setup register to register, and the
nearest port path, ``s_axis_pix_tuser``, kept +0.590 ns in the review's timing of the base (design review,
row T1), so a chip that keeps to these budgets keeps the block's margins.

The LEF abstract is the same for all three. The base's Liberty views, netlist, SPEF and GDS differ from the
others', and the grade's Liberty views and SDC differ from the ECO's, so the chip must take the views of
the revision that it builds. The IR drop above is this level's share: it counts from the chip's TopMetal2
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
functional SDC (``mtb_func.sdc``) has every port budget resolved against the routed tree. The shift SDC is
the project's source, which computes its budgets from the mean clock arrival when it is read.
