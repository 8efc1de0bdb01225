Runs
====

Each row is one run of the flow from a clean build at the named commit, at the slow corner with 5% derates and
0.24 ns of setup uncertainty. Slack is in ns, area in mm2. Placement has no clock tree yet, so hold is not
judged there. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Utilization
     - Record
   * - P1
     - ``b01fb91``
     - placement
     - +0.728
     - 0
     - not judged
     - not routed
     - not routed
     - 3.507
     - 74.8%
     - ``p1_first_placement.rst``
   * - P2
     - ``3a25d92``
     - placement
     - +0.726
     - 0
     - not judged
     - not routed
     - not routed
     - 2.433
     - 62.8%
     - ``p2_ids_in_stack.rst``
