P1: first full-size placement
=============================

The first run of the whole flow at full size, five lanes and 20 macros, from ``make place`` on a clean build at
commit ``b01fb91``.

Synthesis gave 180,657 cells, of which 33,065 are flip-flops, and 2.954 mm2 of standard cells.

.. code-block:: text

   unit                      registers       area_um2
   lane_0                         6107       299190.9
   lane_1                         6490       317973.6
   lane_2                         6491       317991.7
   lane_3                         6492       318062.5
   lane_4                         6357       311438.1
   u_formatter                     545        26700.7

The register area alone (the column above) is about 0.3 mm2 a lane, and the flops are 55% of the standard cell
area. At the specified 62% utilization the core would need 8.15 mm2, more than the 7 mm2 outline allows, so the
outline script held the die at the limit.

.. code-block:: text

   standard cells        2954016 um2  (33065 flops)
   scan growth            479945 um2
   macros                1621158 um2  (20)
   core at 62%         8153418 um2
   core               4927.68 x 1391.04 um  (73.75% filled)
   die                4947.84 x 1413.72 um  (6.995 mm2, aspect 3.500)

Placement met setup with margin.

.. code-block:: text

   setup wns 0.728 ns
   setup tns 0.00 ns
   cells 198435, cell area 3507175 um2, macro area 1621158 um2
   utilization 74.82 %

The floorplan check passed 16 of its 17 checks and failed on utilization (74.82% against 62 +- 3%).

Cause and fix
-------------

The lane holds its 256 x 9 open-node ID array, 1,536 flag bits and several FIFOs in flip-flops, and the ID array
needs wide read multiplexers (about 32,000 ``a22oi`` cells in the whole design). The next step moves the open-node
IDs into the level stack SRAM, which is addressed by level already, and trims the lane's FIFOs, without changing
any record.

Not checked in this run: clock tree, hold, routing, IR drop.
