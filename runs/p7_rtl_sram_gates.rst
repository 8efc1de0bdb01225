P7: SRAM clock gates in the RTL, and the whole sign-off run
===========================================================

Commit ``f2b0e0c``, synthesis to GDS in about five minutes at eight threads, then the whole sign-off run
with ``--record``. Synthesis gave 2,042,864 um2 of cells with 21,460 flops; the outline is the same as P4's,
die 4882.08 x 1394.82 um (6.810 mm2), core 4861.92 x 1372.14 um.

What changed from P6
--------------------

- Each SRAM behind a lane's engine gate has a clock gate of its own in the RTL (commit ``c0b96ec``), in
  place of the layout copies of P4 to P6, which the sign-off rtl check of P5 could not pair with the RTL.
- A branch that the repair leaves more than 0.1 ns off its lead tries up to three tree points, and one that
  still leads too far gets small buffers in front of it. Lane 0's stripe buffer write clock had jumped from
  0.39 to 1.43 ns between two tree levels; with four ``sg13g2_buf_1`` it routes at 1.04 ns over the
  registers around it.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast hold WNS
     - Cells
     - Utilization
   * - placement
     - +0.681 ns
     - not judged
     - 146,754
     - 60.89%
   * - clock tree, repaired
     - +0.221 ns
     - +0.049 ns
     - 149,868
     - 61.86%
   * - detailed route
     - +0.428 ns
     - +0.068 ns
     - 151,077 and 248,585 fill
     - 61.98%

The global route ends with no gcell edge over its adjusted capacity; its fullest area is at 91% of what
detailed routing can fill. The router ends at 0 violations. ``make congestion`` redraws the map from
OpenROAD's routing heat map of the same placement (``doc/images/mtb_congestion.png``, P8): no gcell is over
its adjusted capacity, the macros show full, and the busiest areas lie below the north row in the east half
of lanes 1 and 3 and at the east end of lane 4.

.. image:: ../doc/images/mtb_congestion.png

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          455316        194205           42.65%             0 /  0 /  0
   Metal3          803704        286174           35.61%             0 /  0 /  0
   Metal4         1109048        348866           31.46%             0 /  0 /  0
   Metal5         1670551        374938           22.44%             0 /  0 /  0
   Total          4038619       1204183           29.82%             0 /  0 /  0

Targets that the sign-off command does not measure
--------------------------------------------------

``make targets`` (``scripts/measure_targets.tcl``, routed DEF and SPEF) passed 41 of 41 rows:

.. code-block:: text

   utilization, cells and 20 macros over the core          placed  60.893 %, routed 61.981 %   60.5 to 63.5
   clk insertion mean, 21265 registers                     slow    2.168 ns                    <= 2.5
   ring_clk insertion mean, 195 registers                  slow    0.775 ns                    <= 2.5
   clk spread of the mean arrival below the 6 gates        slow    0.078 ns                    <= 0.10
   clk skew below each gate, and of the ungated registers  slow    0.064 to 0.208 ns           <= 0.25
   SRAM clock lead over its lane's registers               slow    0.661 to 0.992 ns           0.6 to 1.0

``make scan-shift`` passed all ten chains (2,146 flops each, 4,356 bits compared a chain, no mismatch and no
unknown), and ``make scan-shift-broken`` failed on the cut chain 4 alone. ``make eqcheck`` proved the routed
netlist equal to the RTL (4,068 points) and ``make eqcheck-broken`` failed on its changed gate.
``make reset-x`` and ``make reset-x-netlist`` passed with no unknown control output in either release order,
and ``make reset-x-broken`` failed on both patches.

The whole sign-off run on P7, and P8
------------------------------------

The whole run on P7 was stopped after 25 minutes. Its gate simulation of the final netlist did not build:

.. code-block:: text

   ERROR gatesim      10 of 11 items passed, 943 s
         error final/build: the bench does not build: %Error: .../gatesim/final/flat.sv:206853:14:
         Wire inputs its own output, creating circular logic (wire x=x)
   ERROR power        error run: the workload test=workload fails on the final netlist: BENCH FAIL,
         after: [workload] error at 683.7 ns: ring byte 1 (e1) missing on ring_out two clocks after it arrived

The output buffers that the tree step adds (since P6) left the port's name on the inner net, between the
logic and the buffer, while the port moved to the buffer's output. The sign-off command's netlist reader
took the inner net for the port and joined each such buffer's input to its output, so 25 outputs, among them
``ring_out_valid`` and ``s_axis_pix_tready``, were undriven in its simulations. The same netlist passed the
ring run in the simulator with the kit's cell models, and ``make eqcheck`` had proved it equal to the RTL,
because both read the Verilog netlist, whose writer had renamed the inner net.

P8 (commit ``8a7ecfa``) renames such an inner net ``output_source_N``. It is P7 otherwise: the same
placement, tree and routes, the same flow figures above.

The whole sign-off runs on P8
-----------------------------

The first whole run (``-j 8 --record``, 48 minutes) passed 27 checks and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed       setup +0.440 ns (func, slow), hold +0.034 ns (fast)
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed       399682 instances, 151824 nets and 357 ports compared
   PASS  ir           2 of 2 items passed         VDD 0.162% (1.94 mV), VSS 0.134% (1.61 mV)
   PASS  power        4 of 4 items passed         163.4 mW on test=workload, typical corner
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed         29 of 30, 18 of 20
   FAIL  rtl          5 of 6 items passed
         fail registers: 2055 of 21462 registers' next states differ from the RTL: bus_first[2], ...
         note: 22 registers of the RTL have no partner: ..., bus_done[3], bus_write[2], ...
   OPEN  goals        7 of 8 items passed         bench_pixels_per_clock 0.2377 (at least 2), listed

The rtl check pairs netlist and RTL registers by name and compares each next state with every other
register free. It could not pair the distributor's output flops and the pixel bus stages, which the RTL
names by the top level's unpacked arrays and the netlist by the distributor's ports. Listed under
[[retimed]], the check ran again (``--only rtl``) and then found 1,540 next states different, all in the
lanes' retirement sort buffers, five merge port enables and six row tree flags, each of which the one by one
comparison cannot hold with the other registers free. ``make eqcheck`` proves the routed netlist equal to
the RTL as a whole, so these too are listed under [[retimed]], as the sign-off command provides for. The
third rtl run passed 7 of 7 items in 19 minutes, with 70 of 68,365 compare points resting on 20,000
random cycles.

The last whole run on P8 (``-j 12``, 42 minutes), with both lists in place, ended open on the listed rate
alone, and its main figures agreed with ``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   OPEN  goals        bench_pixels_per_clock 0.2377 (at least 2), listed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
