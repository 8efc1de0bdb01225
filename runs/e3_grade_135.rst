E3: the 135 MHz grade on run P10
================================

Round 1 (``eco/round_1.tcl``) ran on the routed base of run P10 with ``func`` timed at 7.407 ns from
``constraints/func_135.sdc``, the margins of the 127.5 MHz round (0.35 ns setup, 0.13 ns hold) and every
other setting of the base, as ``make eco-135`` at commit ``eb1fa74``. The round took about a minute, and
the flow's finishing steps wrote the grade's database into ``build/eco_135``. The whole sign-off of
``signoff/mtb_135.toml`` then ran with ``--record`` at eight jobs in 65 minutes. It started at commit
``f789752``, whose design, constraint and configuration files are those of ``fd3b716``, the commit that holds
its recorded figures.

The base before the round
-------------------------

With the sign-off's own parasitics of the base, the routed base already meets 7.407 ns in ``func`` at the
slow corner (the ECO document, "135 MHz grade", gives the reading group by group). The register paths lose
exactly the 0.756 ns by which the period falls and keep +0.434 ns; the worst setup end is a clock gate
enable at +0.356 ns, and fast hold is +0.083 ns. The paths whose bounds are in ns, the scan inputs and the
reset's assertion, do not move.

What the round found
--------------------

In its own extraction the round found no setup end under its 0.35 ns margin and padded the hold ends under
0.13 ns at the fast corner. The router left 0 violations.

.. code-block:: text

   eco_start: slow setup wns 0.607 ns, tns 0.00 ns; hold wns 0.152 ns, tns 0.00 ns
   eco_start: fast setup wns 2.509 ns, tns 0.00 ns; hold wns 0.078 ns, tns 0.00 ns
   eco: slow       setup,     0 ends under 0.350 ns
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 671 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 568 hold buffers.
   eco: 568 added, 146 resized, 0 moved, 0 removed
   eco_route: slow setup wns 0.411 ns, tns 0.00 ns; hold wns 0.310 ns, tns 0.00 ns
   eco_route: fast setup wns 2.423 ns, tns 0.00 ns; hold wns 0.129 ns, tns 0.00 ns

The round's edits are those of round E2 at 7.843 ns, and so is its database: the ODB, DEF and netlist of
``build/eco_135`` equal those of ``build/eco`` bit for bit (``6_final.odb`` ``3a8ff062...``), and ``strmcmp``
finds no difference between the two GDS files, object by object (it exits 1 with 19,760 lines of
differences between the base's GDS and the ECO's). Hold repair does not depend on the period, and no setup
end came under the margin at either period. The 127.5 MHz database therefore also meets 135 MHz, and the
grade differs from the ECO only in its constraints, its timing views and its sign-off.

Touched instances
-----------------

``make eco-touched-135`` compares the grade's DEF with the base's, fill aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - added
     - 568 (529 ``sg13g2_buf_1``, 14 ``sg13g2_buf_2``, 6 ``sg13g2_buf_4``, 10 ``sg13g2_dlygate4sd1_1``,
       9 ``sg13g2_dlygate4sd2_1``)
   * - resized
     - 146 (83 buffers to delay cells, 63 delay cells to longer ones); 40 of them also moved and count once
   * - removed, moved
     - 0
   * - touched
     - 714 of 144,400, 0.49%, against the limit of 4% (5,776)

The sign-off's frozen check agrees (568 added, 146 resized, 40 moved, 0 removed, 1,462 nets rerouted) and
finds no change of ports, logic, clock tree, pins, pin order or outline.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 412 s
   PASS  frozen       6 of 6 items passed, 665 s
   PASS  electrical   19 of 19 items passed, 739 s
   PASS  slack        42 of 42 items passed, 751 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  rtl          6 of 6 items passed, 1836 s
   PASS  lvs          13 of 13 items passed, 2656 s
   PASS  routing      6 of 6 items passed, 2735 s
   PASS  power        4 of 4 items passed, 3452 s
   PASS  mutants      2 of 2 items passed, 3685 s
   PASS  gatesim      22 of 22 items passed, 3750 s
   PASS  ir           2 of 2 items passed, 3884 s
   OPEN  goals        9 of 10 items passed, 0 s
   SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The open goal is the sustained rate (0.2551 pixels a clock), listed for ``mtb-135`` as for the other two
revisions. The goals on the period (7.407 ns, at most 7.407) and on workload power (104.8 mW, at most 107.0)
passed.

.. list-table:: The ECO at 7.843 ns (E2) and the 135 MHz grade at 7.407 ns (E3), sign-off
   :header-rows: 1

   * - Figure
     - E2
     - E3
   * - Setup WNS func, slow / typical / fast (ns)
     - +0.193 / +1.564 / +2.354
     - +0.193 / +1.564 / +2.354
   * - Hold WNS func, slow / typical / fast (ns)
     - +0.330 / +0.198 / +0.108
     - +0.330 / +0.198 / +0.108
   * - Setup WNS shift, slow / typical / fast (ns)
     - +13.074 / +16.484 / +18.388
     - +13.074 / +16.484 / +18.388
   * - Hold WNS shift, slow / typical / fast (ns)
     - +0.330 / +0.198 / +0.108
     - +0.330 / +0.198 / +0.108
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Register to register, slow (ns)
     - +0.870
     - +0.434
   * - Workload power, typical corner (mW)
     - 99.018
     - 104.807
   * - of it clock / registers / logic / macros / leakage (mW)
     - 27.675 / 47.795 / 3.580 / 19.934 / 0.034
     - 29.291 / 50.604 / 3.803 / 21.108 / 0.034
   * - Static IR drop, VDD / VSS
     - 0.169% / 0.070%
     - 0.179% (2.15 mV) / 0.075% (0.895 mV)
   * - Cells routed, utilization
     - 144,948, 62.00%
     - 144,948, 62.00%

The worst setup end at every corner is the same scan input under its 22 ns bound in both, which the period
does not move, so the per-corner WNS do not change. Power rises by 5.8%, the ratio of the clocks, and the
IR drop with it.

Timing groups of the grade
--------------------------

``scripts/timing_groups.tcl`` on the grade's layout with the sign-off's parasitics of the whole run (slow
setup and hold, fast hold), and with the flow's extraction for the offset. The clock gate enables are a
group of their own since review row T4.

.. list-table:: Worst end of each group at 7.407 ns (ns)
   :header-rows: 1

   * - Group
     - Sign-off parasitics
     - Flow's extraction
     - Worst end at sign-off
   * - setup, register to register ``clk``
     - +0.434
     - +0.778
     - lane 2 retirement, ``group_pending[2]`` to ``slice[19]``
   * - setup, clock gate enables (171)
     - +0.356
     - +0.715
     - lane 2 row tree ``gen_free_group[2]`` gate, from the merge ``state[2]``
   * - setup, SRAM read
     - +0.625
     - +0.607
     - lane 2 stripe buffer ``B_DOUT[7]`` to ``read_data_q[7]``
   * - setup, SRAM address and write
     - +3.566
     - +3.518
     - lane 0 stripe buffer ``write_enable_q`` to ``A_MEN``
   * - setup, input to register
     - +0.193
     - +0.372
     - ``scan_in[7]`` under its 22 ns bound
   * - setup, register to output
     - +1.624
     - +1.760
     - formatter ``out_two`` to ``m_axis_rec_tkeep[19]``
   * - setup, to reset pins
     - +0.445
     - +0.622
     - ``rst_n`` to the core reset synchronizer, 22 ns bound
   * - setup, crossings ``clk`` to ``ring_clk``, ``ring_clk`` to ``clk``
     - +6.394, +4.394
     - +6.398, +4.405
     - status and held-set words, 7.407 ns bound
   * - hold, slow corner
     - +0.330
     - +0.310
     - lane 2 stripe buffer write data
   * - hold, fast corner
     - +0.108
     - +0.129
     - lane 4 record chain slot to retirement queue (scan data)

The clock gate enables read 0.359 ns better in the flow's extraction than at sign-off, 9 ps more than the
round's setup margin of 0.35 ns. The round repaired no setup end, so the margin decided nothing here; a
later round that repairs these ends needs a margin of 0.36 ns for them. Register paths read 0.344 ns
better, as on the base.

Project checks
--------------

``make targets-eco-135``: 0 of 186 rows failed (the tree is the base's). ``make eqcheck-eco-135``: PASS.
``make reset-x-eco-135``: 0 unknown in both release orders. ``make scan-shift-eco-135``: 10 of 10 chains.
``make views-eco-135`` wrote the grade's GDS, LEF, Liberty at the slow and the fast corner (one corner a
session), netlist, SPEF and the SDC of each mode into ``build/views/eco_135/`` in 21 s.

Not run here: the release run (``--release``), which fails on the open rate by construction.
