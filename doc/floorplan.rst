Floorplan of mtb
================

This file is written by ``scripts/floorplan_report.tcl`` (``make floorplan-report``) from the floorplan
database of the flow. Do not edit it. Coordinates are in um from the die's south-west corner.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
     - Size
   * - Die
     - 0.00, 0.00
     - 4882.08, 1394.82
     - 4882.08 x 1394.82 (6.810 mm2)
   * - Core
     - 10.08, 11.34
     - 4872.00, 1383.48
     - 4861.92 x 1372.14, 363 rows of 3.78 um

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower left
     - Orientation
     - Status
   * - ``gen_lane[0].u_lane.u_stripe_buffer.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 79.68, 1160.46
     - R0
     - FIRM
   * - ``gen_lane[0].u_lane.u_merge.u_node_table.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 103.68, 11.34
     - MX
     - FIRM
   * - ``gen_lane[0].u_lane.u_row_tree.u_level_stack.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 162.24, 997.92
     - R0
     - FIRM
   * - ``gen_lane[0].u_lane.u_merge.u_row_map.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 492.48, 1243.62
     - R0
     - FIRM
   * - ``gen_lane[1].u_lane.u_stripe_buffer.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 1052.16, 1160.46
     - R0
     - FIRM
   * - ``gen_lane[1].u_lane.u_merge.u_node_table.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1076.16, 11.34
     - MX
     - FIRM
   * - ``gen_lane[1].u_lane.u_row_tree.u_level_stack.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1134.72, 997.92
     - R0
     - FIRM
   * - ``gen_lane[1].u_lane.u_merge.u_row_map.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1464.96, 1243.62
     - R0
     - FIRM
   * - ``gen_lane[2].u_lane.u_stripe_buffer.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2024.64, 1160.46
     - R0
     - FIRM
   * - ``gen_lane[2].u_lane.u_merge.u_node_table.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2048.64, 11.34
     - MX
     - FIRM
   * - ``gen_lane[2].u_lane.u_row_tree.u_level_stack.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2107.20, 997.92
     - R0
     - FIRM
   * - ``gen_lane[2].u_lane.u_merge.u_row_map.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 2437.44, 1243.62
     - R0
     - FIRM
   * - ``gen_lane[3].u_lane.u_stripe_buffer.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2996.64, 1160.46
     - R0
     - FIRM
   * - ``gen_lane[3].u_lane.u_merge.u_node_table.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3021.12, 11.34
     - MX
     - FIRM
   * - ``gen_lane[3].u_lane.u_row_tree.u_level_stack.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 3079.20, 997.92
     - R0
     - FIRM
   * - ``gen_lane[3].u_lane.u_merge.u_row_map.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 3409.44, 1243.62
     - R0
     - FIRM
   * - ``gen_lane[4].u_lane.u_stripe_buffer.u_sram.u_macro``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 3969.12, 1160.46
     - R0
     - FIRM
   * - ``gen_lane[4].u_lane.u_merge.u_node_table.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3993.12, 11.34
     - MX
     - FIRM
   * - ``gen_lane[4].u_lane.u_row_tree.u_level_stack.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4051.68, 997.92
     - R0
     - FIRM
   * - ``gen_lane[4].u_lane.u_merge.u_row_map.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4381.92, 1243.62
     - R0
     - FIRM

Placement blockages
-------------------

53 placement blockages keep cells off the macros' edges and out of the channels beside them.

.. list-table::
   :header-rows: 1

   * - Lower left
     - Upper right
     - Kind
   * - 75.90, 1156.68
     - 486.07, 1383.48
     - hard
   * - 488.70, 1239.84
     - 916.21, 1383.48
     - hard
   * - 158.46, 994.14
     - 402.82, 1120.48
     - hard
   * - 99.90, 11.34
     - 891.94, 206.46
     - hard
   * - 1048.38, 1156.68
     - 1458.55, 1383.48
     - hard
   * - 1461.18, 1239.84
     - 1888.69, 1383.48
     - hard
   * - 1130.94, 994.14
     - 1375.30, 1120.48
     - hard
   * - 1072.38, 11.34
     - 1864.42, 206.46
     - hard
   * - 2020.86, 1156.68
     - 2431.03, 1383.48
     - hard
   * - 2433.66, 1239.84
     - 2861.17, 1383.48
     - hard
   * - 2103.42, 994.14
     - 2347.78, 1120.48
     - hard
   * - 2044.86, 11.34
     - 2836.90, 206.46
     - hard
   * - 2992.86, 1156.68
     - 3403.03, 1383.48
     - hard
   * - 3405.66, 1239.84
     - 3833.17, 1383.48
     - hard
   * - 3075.42, 994.14
     - 3319.78, 1120.48
     - hard
   * - 3017.34, 11.34
     - 3809.38, 206.46
     - hard
   * - 3965.34, 1156.68
     - 4375.51, 1383.48
     - hard
   * - 4378.14, 1239.84
     - 4805.65, 1383.48
     - hard
   * - 4047.90, 994.14
     - 4292.26, 1120.48
     - hard
   * - 3989.34, 11.34
     - 4781.38, 206.46
     - hard
   * - 482.29, 1239.84
     - 492.48, 1383.48
     - hard
   * - 1454.77, 1239.84
     - 1464.96, 1383.48
     - hard
   * - 2427.25, 1239.84
     - 2437.44, 1383.48
     - hard
   * - 3399.25, 1239.84
     - 3409.44, 1383.48
     - hard
   * - 4371.73, 1239.84
     - 4381.92, 1383.48
     - hard
   * - 10.08, 994.14
     - 158.46, 1156.68
     - soft
   * - 10.08, 1156.68
     - 75.90, 1383.48
     - soft
   * - 916.21, 1239.84
     - 1048.38, 1383.48
     - soft
   * - 1888.69, 1239.84
     - 2020.86, 1383.48
     - soft
   * - 2861.17, 1239.84
     - 2992.86, 1383.48
     - soft
   * - 3833.17, 1239.84
     - 3965.34, 1383.48
     - soft
   * - 4805.65, 1239.84
     - 4872.00, 1383.48
     - soft
   * - 10.08, 11.34
     - 99.90, 206.46
     - soft
   * - 99.90, 7.56
     - 891.94, 206.46
     - soft
   * - 488.70, 1239.84
     - 916.21, 1384.37
     - soft
   * - 158.46, 994.14
     - 402.82, 1120.48
     - soft
   * - 75.90, 1156.68
     - 486.07, 1384.01
     - soft
   * - 1072.38, 7.56
     - 1864.42, 206.46
     - soft
   * - 1461.18, 1239.84
     - 1888.69, 1384.37
     - soft
   * - 1130.94, 994.14
     - 1375.30, 1120.48
     - soft
   * - 1048.38, 1156.68
     - 1458.55, 1384.01
     - soft
   * - 2044.86, 7.56
     - 2836.90, 206.46
     - soft
   * - 2433.66, 1239.84
     - 2861.17, 1384.37
     - soft
   * - 2103.42, 994.14
     - 2347.78, 1120.48
     - soft
   * - 2020.86, 1156.68
     - 2431.03, 1384.01
     - soft
   * - 3017.34, 7.56
     - 3809.38, 206.46
     - soft
   * - 3405.66, 1239.84
     - 3833.17, 1384.37
     - soft
   * - 3075.42, 994.14
     - 3319.78, 1120.48
     - soft
   * - 2992.86, 1156.68
     - 3403.03, 1384.01
     - soft
   * - 3989.34, 7.56
     - 4781.38, 206.46
     - soft
   * - 4378.14, 1239.84
     - 4805.65, 1384.37
     - soft
   * - 4047.90, 994.14
     - 4292.26, 1120.48
     - soft
   * - 3965.34, 1156.68
     - 4375.51, 1384.01
     - soft

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width
     - Straps or rails
     - Pitch (most common)
   * - VDD
     - Metal1
     - horizontal
     - 0.44
     - 182
     - 7.56
   * - VDD
     - Metal5
     - horizontal
     - 3.00
     - 21
     - 30.24
   * - VDD
     - TopMetal1
     - vertical
     - 2.20
     - 64
     - 75.60
   * - VSS
     - Metal1
     - horizontal
     - 0.44
     - 182
     - 7.56
   * - VSS
     - Metal5
     - horizontal
     - 3.00
     - 24
     - 30.24
   * - VSS
     - TopMetal1
     - vertical
     - 2.20
     - 65
     - 75.60

Pins
----

45 signal pins sit on the west edge, 310 on the east edge,
0 on the north edge and 0 on the south edge. The floorplan places them
from ``flow/pin_order.csv`` (edge, order, layer and offset of every pin).
