P2: open-node IDs in the level stack SRAM
=========================================

Run P1 filled the core to 74.8% against the specified 62%, because the lane's 256 x 9 open-node ID array and
its read multiplexers sat in flip-flops. Commit ``3a25d92`` moves the IDs into the level stack SRAM, which
is addressed by level already. A stack word now holds the ID and a partial own-pixel count, and a covered node
gives its pixels to the node table only when its count reaches 128 or the node table may not hold its left
column yet. Every record stays the same: the lane bench compared all five lanes with the reference model, and
all ten top-level runs passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (``b01fb91``)
     - P2 (``3a25d92``)
   * - synthesized standard cells
     - 180,637
     - 130,913
   * - standard cell area, mm2
     - 2.954
     - 2.053
   * - flip-flops
     - 33,065
     - 21,455
   * - die
     - 4947.84 x 1413.72 um, 6.995 mm2
     - 4802.40 x 1372.14 um, 6.590 mm2
   * - placed cells
     - 198,435
     - 145,467
   * - utilization at placement
     - 74.8%
     - 62.8%
   * - setup WNS, TNS
     - +0.728 ns, 0
     - +0.726 ns, 0
   * - floorplan check
     - 16 of 17 passed
     - 17 of 17 passed

.. code-block:: text

   standard cells        2053264 um2  (21455 flops)
   scan growth            311424 um2
   macros                1621158 um2  (20)
   core at 62%         6428784 um2
   core               4782.24 x 1349.46 um  (61.76% filled)
   die                4802.40 x 1372.14 um  (6.590 mm2, aspect 3.500)
   lane slot           956.45 um

The outline now follows from 62% of the synthesized cells, their scan growth and the macros, within the
7 mm2 limit. Each lane slot is 956 um, wide enough for the stripe buffer and the row map in the north row.
Throughput was unchanged within 0.2% (0.2377 pixels a clock on the workload run).

Not checked in this run: clock tree, hold, routing, IR drop.
