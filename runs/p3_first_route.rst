P3: clock tree, routing and GDS
===============================

The first run from the placed design of P2 through the clock tree, global route, detailed route, fill and
GDS, at commit ``0b7e53a``. The floorplan to GDS run takes about five minutes at eight threads.

The SRAM clock pins are taken off their nets before the tree. After it, each macro gets a ``sg13g2_buf_8``
branch at the point of its own clock tree whose arrival comes nearest the registers' mean less 0.8 ns. The
constraints of both modes are then read again on the built tree, and setup and hold are repaired at both
corners with 0.3 ns of setup in hand, because the sign-off extraction with maximum RC is about 11% slower than
the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast setup WNS
     - Hold WNS slow, fast
     - Cells
     - Utilization
     - Router violations
   * - clock tree, repaired
     - -0.914 ns (3 endpoints)
     - +1.073 ns
     - +0.190, +0.094 ns
     - 150,053
     - 63.97%
     -
   * - global route, repaired
     - +0.155 ns
     - +1.247 ns
     - +0.196, +0.101 ns
     - 151,409
     - 64.13%
     -
   * - detailed route
     - +0.260 ns
     - +1.268 ns
     - +0.177, +0.082 ns
     - 151,418 and 230,125 fill
     - 64.13%
     - 0

The global route puts 13 tracks on 11 gcells over the adjusted capacity, none over the real tracks, and its
fullest gcell is at 103%. The router started at 1,351 violations and ended at 0. The shift mode has over
2.4 ns of setup slack at every stage.

.. code-block:: text

   slow  clk       registers  21260  insertion mean 2.308 min 2.008 max 2.419 ns  skew 0.411 ns
   slow  ring_clk  registers    195  insertion mean 0.872 min 0.865 max 0.883 ns  skew 0.018 ns
   slow  clk       gate gen_lane[0].u_lane.u_clock_gate.u_cell        at 0.870 ns,  3498 registers below at 2.349 ns
   slow  clk       gate gen_lane[4].u_lane.u_clock_gate.u_cell        at 1.036 ns,  3478 registers below at 2.371 ns
   slow  clk       gate u_formatter.u_clock_gate.u_cell               at 1.167 ns,   545 registers below at 2.146 ns
   slow  clk       sram gen_lane[0].u_lane.u_merge.u_node_table.u_macro/A_CLK      at 1.525 ns, registers around at 2.354 ns, offset 0.829 ns
   slow  clk       sram gen_lane[1].u_lane.u_stripe_buffer.u_sram.u_macro/B_CLK    at 1.706 ns, registers around at 2.210 ns, offset 0.504 ns

The sign-off command's slack and electrical checks on the routed layout passed (setup +0.029 ns, hold
+0.065 ns, 42 of 42 and 19 of 19 items). The sign-off extraction leaves less setup slack than the flow's own
(+0.260 ns).

Cause and fix
-------------

The first sign-off slack run failed in three ways. Setup missed by 0.147 ns on the path from ``rst_n`` to the
lane clock gates' enables, because the tree latency is added to the port's 18 ns input delay while the
22 ns bound ignores it. Shift-mode hold missed by 1.02 ns on 48 crossings from ``ring_clk`` into ``clk``,
since shift times both clocks together. Two inputs had no port buffer. The repairs now time both modes, keep
0.3 ns of setup in hand after the tree, and buffer every input that lacks a buffer.

Open
----

- The SRAM clocks lead their registers by 0.50 to 1.03 ns, not 0.8 ns everywhere, because every gated macro
  hangs on its lane gate's output, and the gate's depth to the registers limits the lead. The stripe buffer's
  read port has the least.
- The formatter's registers arrive 0.2 ns ahead of the lanes', because the SRAM branches load each lane gate
  after the tree is built.
- The reset path into the lane clock gates has only the margin that the repair keeps. A registered enable in
  the RTL would remove it.
- Not run: KLayout DRC and LVS, the strict antenna deck, density fill, IR drop with the chip's supply points,
  the whole sign-off run.
