P9: the faster lane, short frames, the registered record chain, and the ECO to 127.5 MHz
========================================================================================

RTL at commit ``21e899b`` (the second RTL freeze), flow at commit ``16da60d``, synthesis to GDS in about
five minutes at eight threads, then the whole sign-off run with ``--record`` (38 minutes at twelve jobs). Synthesis gave 136,969 cells and 2,126,820 um2 of standard
cells, against 131,012 and 2,042,286 um2 at P8. The outline stays that of the first freeze, die
4882.08 x 1394.82 um (6.810 mm2), which the flow now holds whatever the synthesis gives.

What changed from P8
--------------------

The RTL changes and their reasons are in the specification, section "RTL freeze". In short: a faster
retirement and node engine schedule with the same records, the frame cut for a frame shorter than the ROI,
``tready`` from a flip-flop, a registered stall with a skid word along the record chain, ``STATUS`` for six
lanes, and packed vectors for the one-bit arrays that the sign-off rtl check paired wrongly. Record bits that
every format keeps at 0 left the chain's registers, which saved 37,000 um2 of the 125,000 um2 that the
other changes added.

The flow takes the SRAM timing views from the kit: the platform's copy of the node table's view gave
``A_DOUT``'s ``max_capacitance`` as 6.4e-14 in a library of picofarads, for 0.064 pF, so the flow counted
320 false violations and the repair buffered every read data pin. In P8 the 320 pins drove between
3.1 and 4.9 fF with the sign-off's slow extraction, at most 7.6% of the real limit.

Trial runs
----------

Five trial runs of the same outline came before P9, each judged at the stage that decided it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What it showed
     - Fix
   * - P9a (``138155d``)
     - faster retirement, short frames, registered chain
     - routed at 63.42%, setup +0.714 ns (flow); crossings failed: a lockup latch behind
       ``u_ring.u_sync_status.stage1`` gave that synchronizer's first stage a second load
     - every run of one clock domain in a chain now ends on a flop that is no first stage
   * - P9b (``412a067``)
     - the same
     - the clock tree step stopped: the builder put an inverter at the root of ``clk``, and the SRAM
       branches, which hang on buffer outputs, found no point
     - the tree is built of buffers alone (``-buf_list``), as every earlier tree was
   * - P9c (``83f48eb``)
     - the same
     - routed at 63.19%, setup +0.610 ns (flow); crossings and structure passed; ``make targets`` 41 of 41
     -
   * - P9d (``270a4ff``)
     - with the early engine commands
     - routed at 63.25%, setup +0.508 ns (flow), sign-off slack passed (+0.247 ns, on ``rst_n``'s 22 ns
       bound)
     - the seam's pair of a longer left stripe came after it
   * - P9e (``21e899b``)
     - the frozen RTL
     - ``make targets`` failed one row: lane 0's stripe buffer write clock led its registers by 1.079 ns
       against the bound of 1.0. The tree step had placed it at 0.805 ns; its estimate read the 1.9 mm branch
       0.28 ns slower than the routed wire, and every other branch came within 0.1 ns of its estimate.
     - after the global route, each branch is measured again on the routed wires and one that leads by more
       than 0.9 ns gets small buffers in front of its own; three branches took one or two

Flow figures of P9
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast hold WNS
     - Cells
     - Utilization
   * - placement
     - +0.826 ns
     - not judged
     - 150,523
     - 61.96%
   * - clock tree, repaired
     - +0.109 ns
     - -0.080 ns (repaired at global route)
     - 154,687
     - 63.07%
   * - global route
     - +0.402 ns
     - +0.100 ns
     - 155,850
     - 63.20%
   * - detailed route
     - +0.450 ns
     - +0.061 ns
     - 155,857 and 243,939 fill
     - 63.20%

The flow's worst setup path at every stage is a scan input under its 22 ns bound. The global route ends
with no gcell edge over its adjusted capacity, using 29.61% of the tracks, and its fullest area is at 97%
of what detailed routing can fill. The router ends at 0 violations. Scan has ten chains of 2,218 to 2,219
flops with 9 lockup latches.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          455316        188868           41.48%             0 /  0 /  0
   Metal3          803704        283177           35.23%             0 /  0 /  0
   Metal4         1109048        339962           30.65%             0 /  0 /  0
   Metal5         1670551        383628           22.96%             0 /  0 /  0
   Total          4038619       1195635           29.61%             0 /  0 /  0

Each SRAM branch was measured again after the global route, and three led by more than 0.9 ns:

.. code-block:: text

   clock tree: gen_lane[0].u_lane.u_row_tree.u_level_stack.u_macro/A_CLK    led by 0.927 ns on the global route, 1 delay buffers, now 0.792 ns
   clock tree: gen_lane[0].u_lane.u_stripe_buffer.u_sram.u_macro/A_CLK      led by 1.074 ns on the global route, 2 delay buffers, now 0.878 ns
   clock tree: gen_lane[3].u_lane.u_stripe_buffer.u_sram.u_macro/A_CLK      led by 0.968 ns on the global route, 1 delay buffers, now 0.847 ns

Once routed, every SRAM clock leads the registers around it by 0.645 to 0.892 ns at the slow corner, and
``make targets`` passes 41 of 41 rows.

Sign-off
--------

The whole run ended ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals``. The one open goal is
the listed rate.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 430 s
   PASS  electrical   19 of 19 items passed, 416 s
   PASS  rtl          6 of 6 items passed, 1603 s
   PASS  routing      6 of 6 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2064 s
   PASS  gatesim      22 of 22 items passed, 2109 s
   PASS  lvs          13 of 13 items passed, 2136 s
   PASS  mutants      2 of 2 items passed, 2247 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_pixels_per_clock: 0.2551 (at least 2)
   SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The rtl check now pairs and proves every register with no [[retimed]] entry (before the packed vectors it
failed on 2,055 registers of P8's netlist). The electrical check sees the node table's ``A_DOUT`` at
most 10.1 fF against its limit of 64 fF, and the flow no longer reports the false violations.

.. list-table:: P8 against P9
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Synthesized cells, flops
     - 131,012, 21,460
     - 136,969, 22,191
   * - Routed cells (fill aside), utilization
     - 151,077, 61.98%
     - 155,862, 63.20%
   * - Setup WNS func, slow / typical / fast (ns)
     - +0.440 / +1.027 / +1.268
     - +0.168 / +1.505 / +2.285
   * - Register to register, slow (ns)
     - +0.572
     - +0.911
   * - Hold WNS func, slow / typical / fast (ns)
     - +0.150 / +0.103 / +0.034
     - +0.160 / +0.118 / +0.080
   * - Shift setup slow, hold fast (ns)
     - +2.630, +0.034
     - +14.835, +0.080
   * - IR drop VDD, VSS
     - 0.162%, 0.134%
     - 0.170%, 0.120%
   * - Power on the workload, typical
     - 163.4 mW
     - 166.6 mW
   * - Sustained rate (pixels a clock)
     - 0.2377
     - 0.2551
   * - Coverage, lines and branches
     - 98.9%, 98.2%
     - 99.2%, 98.1%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20

The worst setup end of every functional corner is a scan input under its 22 ns bound, which does not move
with the period. The shift mode's worst setup end moved from +2.630 to +14.835 ns; the cause of P8's figure
was not looked at again.

Timing by path group
--------------------

``make timing-groups`` on P9 with the sign-off's extraction, slow corner (slack in ns; "near" counts
setup ends under 0.32 ns, which 7.843 ns would take away):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup
     - Near
     - Worst path
   * - register to register, ``clk``
     - +0.911
     - 0 of 54,831
     - ``bus_lane[4][0]`` to lane 4's ``stripe_buffer.write_data_q[15]``
   * - SRAM read
     - +1.481
     - 0 of 525
     - lane 1 node table ``A_DOUT[59]`` to ``read_data_q[59]``
   * - SRAM address and write
     - +4.137
     - 0 of 850
     - lane 4 ``write_data_q[7]`` to the stripe buffer's ``A_DIN[7]``
   * - input to register
     - +0.168
     - 5 of 287
     - ``scan_in[8]`` under its 22 ns bound
   * - register to output
     - +2.096
     - 0 of 236
     - ``u_formatter.out_two`` to ``m_axis_rec_tkeep[20]``
   * - input to output
     - no path
     - -
     - ``tready`` leaves from a flip-flop
   * - to reset pins (recovery)
     - +0.352
     - 0 of 11,694
     - ``rst_n`` to the core reset synchronizer, under its 22 ns bound
   * - crossing ``clk`` to ``ring_clk``
     - +0.811
     - 0 of 22
     - ``scan_in[5]`` under its 22 ns bound
   * - crossing ``ring_clk`` to ``clk``
     - +4.446
     - 0 of 53
     - ``u_ring.held_height[2]`` to ``u_config_sync.pending_height[2]``, 8.163 ns bound

Hold is +0.160 ns at the slow corner (lane 3's node table ``A_DIN[5]``) and +0.080 ns at the fast corner
(a record chain skid register in scan order). The five near ends are scan inputs, whose bound does not move
with the period, so no functional end lies within 0.32 ns of failing.

Not run or not met
------------------

The DRC left out the kit's extra rules and density, as before. The five mutant survivors are listed in the
runs table's notes. The sustained rate stays open.
