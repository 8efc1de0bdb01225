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

Function runs
-------------

The sign-off command's ``--only lock,design,bench,mutants`` at commit ``137cf52`` (before the level stack
change) passed. The ten runs took 182 s together, over the 40 s that keeps gate simulation and mutants quick,
because the workload run is slow at 0.238 pixels a clock. Four mutants survived, each still without a test
that catches it:

.. code-block:: text

   survivor 13 (all): rtl/mtb_clock_gate.sv:10: gen_lane[2].u_lane.u_clock_gate.enable stuck at 1
   survivor 21 (all): rtl/mtb_row_tree.sv:752: bit 1 of the value after 'state <= R_RELEASE_ABOVE;' inverted
   survivor 99 (control): rtl/mtb_retire.sv:343: gen_lane[1].u_lane.u_retire.entry_valid is never reset
   survivor 108 (control): rtl/mtb_ring.sv:272: u_ring.launch_commit inverted as the condition of
     'end else if (launch_commit) begin', in the logic of u_ring.held_height
