Release notes
=============

These notes list what the block ``mtb`` hands to chip integration in release 1.1, and how far it is signed
off. **Release 1.1 is not signed off.** It is made at commit ``d334f44`` under the rule of the requirements
for a target that three well-founded attempts have missed: the sustained rate stays listed with its best
figure and cause, and the release goes on from the best routed database. Every other check of both
revisions passes, the goal on workload power among them.

Release 1.1 cuts the workload power of release 1.0 by 42.9% in both revisions, with the same function: the
register banks that load in few clocks sit behind 145 clock gates of their own (specification, "Power"), and
every record, the sustained rate and the testbench are unchanged. Release 1.0 stays buildable from its commit
``bfbda58``, and its notes are in that commit's ``doc/release.rst``.

What ships
----------

Two revisions of one database, both built by ``make`` from a clean checkout of commit ``d334f44``:

- the base, closed at 122.5 MHz (8.163 ns), run P10 of the flow (``runs/w2_release_1_1.rst``);
- the timing ECO at 127.5 MHz (7.843 ns), round E2 on the base's routed database, which touches 714 of the
  base's 144,400 instances (0.49%).

``make eco`` builds both; ``make views`` writes their hand-off views (GDS, LEF, Liberty at the slow and fast
corners, one corner a session, the netlist, SPEF and the SDC of each mode) into ``build/views/`` and
``build/views/eco/``. From a clean clone of commit ``44ce490``, whose design files are those of ``d334f44``,
it built both databases and all of these views in 312 s. The floorplan is described in ``doc/floorplan.rst``
(unchanged from release 1.0), the pin order is ``flow/pin_order.csv``, and ``doc/integration.rst`` gives
clocks, resets, port budgets, feed points, IR drop, power, the SRAMs' clock lead and the differences between
the revisions.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``84573e8c61ad276bdda4cfe0e9c1d087050c8f1c17f64ae0ffa1a1ae4d364726``
   * - base ``6_final.def``
     - ``6d47f797ddc6b3fde9e4d4edb31d62c23c4d91ea583360eb16c8e3080be37d41``
   * - base ``6_final.gds``
     - ``8b4fc13e3ccf92aecd67cdaf808d779edf305b63b6a2db03f8be18fbd0b03568`` (see below)
   * - base ``6_final.v``
     - ``5dedfe0c969228d6c37b1071aa72d2d529faefbefc8dd5d8a23b50f297a14bd5``
   * - ECO ``6_final.odb``
     - ``3a8ff062253838ce46138e55a1fb902dbe1210f1562529d03530047437eab2f6``
   * - ECO ``6_final.def``
     - ``d839747772bd85a11ce94cc045adab4dc1b3b27f9848630899fd0eaa6afe1d31``
   * - ECO ``6_final.gds``
     - ``3d056df6ac6f25f0542ffde362216a5aa439ca3442b769dc660adf338fdd9839`` (see below)
   * - ECO ``6_final.v``
     - ``9e518df59edc4a09878738dab88ee2261aec47fa16be6c50594f1ff03e5748de``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/`` and the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/``. The checksums are those of the clean checkout's ``make signoff``
(``runs/r2_release_1_1.rst``). Its ODB, DEF and netlist files are the same, bit for bit, as those of the builds
that the recorded whole runs of P10 and E2 judged, of the clean clone that wrote the views, and (for the
base) of a clean clone CI run. A GDS file holds the time it was written in its headers, so a rebuilt GDS
keeps its content but not its checksum; the GDS files of the clean checkout were not compared record by
record with the earlier builds'.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Base (``signoff/mtb.toml``)
     - ECO (``signoff/mtb_eco.toml``)
   * - whole runs with ``--record`` (P10 at ``66e8dac``, E2 at ``44ce490``)
     - ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals``
     - ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals``
   * - ``make signoff``, clean checkout of ``d334f44``
     - ``SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals`` (1 h 40 min for both)
     - ``SIGNOFF OPEN mtb-eco (not signed off): 30 passed; open: goals``

In every run the one goal not met is the sustained rate; the clean checkout stood beside the lock, so its
runs passed the lock check too, and its record check found all 21 recorded figures within 2%. The goal on workload power (at most 141.5 mW for
the base and 147.3 mW for the ECO, 15% under release 1.0) passed in each. The release runs (``--release``),
which bar anything open, were not run for this release: they fail on the open rate by construction, as both
did at release 1.0. The project's own checks passed on both layouts in the clean checkout's ``make
signoff``: the four-state reset check (0 unknown in both release orders, on the RTL, the synthesized netlist
and the ECO netlist), the scan shift simulation (10 of 10 chains on each), ``make eqcheck`` and ``make
eqcheck-eco`` (equivalent), the utilization and clock target check (186 of 186 rows on each) and the ECO's
touched count (714, 0.49%, limit 4%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 122.5 MHz
     - ECO, 127.5 MHz
   * - power on the workload, typical corner
     - 95.1 mW (release 1.0: 166.6)
     - 99.0 mW (release 1.0: 173.3)
   * - of it clock network / registers / logic / macros
     - 26.6 / 45.9 / 3.4 / 19.2 mW
     - 27.7 / 47.8 / 3.6 / 19.9 mW
   * - setup WNS, func, slow / typical / fast
     - +0.400 / +1.687 / +2.437 ns
     - +0.193 / +1.564 / +2.354 ns
   * - hold WNS, func, slow / typical / fast
     - +0.192 / +0.135 / +0.083 ns
     - +0.330 / +0.198 / +0.108 ns
   * - setup WNS, shift, slow / typical / fast
     - +13.074 / +16.484 / +18.388 ns
     - +13.074 / +16.484 / +18.388 ns
   * - hold WNS, shift, slow / typical / fast
     - +0.192 / +0.135 / +0.083 ns
     - +0.330 / +0.198 / +0.108 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - cells, synthesized / routed
     - 124,352 / 144,380
     - 124,352 / 144,948
   * - utilization, routed
     - 61.92%
     - 62.00%
   * - static IR drop, VDD / VSS
     - 0.163% / 0.068%
     - 0.169% / 0.070%
   * - DRC, LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
   * - sustained rate
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock

The worst setup path of both revisions is a scan input under its 22 ns bound; register to register the
base has +1.190 ns and the ECO +0.870 ns.

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect for integration
   * - 145 register bank clock gates (RTL frozen again at ``232b2fc``)
     - Same ports, function and timing budgets. ``test_mode`` opens these gates too. Workload power 42.9%
       lower.
   * - Reset synchronizers placed at their ports
     - None; the reset's assertion path is shorter.
   * - ECO margins from the measured extraction offset (0.35 ns setup, 0.13 ns hold)
     - The ECO adds 568 hold buffers and resizes 146 cells, against 50 and 1 at release 1.0; fast-corner hold
       at sign-off is +0.108 ns.
   * - Different netlists, parasitics, Liberty views and GDS
     - Take the views of release 1.1; the LEF abstract's outline, pins and supply straps are unchanged.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Sustained rate
     - 0.2551 pixels a clock against 2.0, in both revisions
     - Each lane needs about 20 clocks a pixel, because the workload needs about 3.9 dependent node table
       reads a pixel through the table's single port (specification, "Lane schedule and throughput").
       Listed in ``signoff/pending`` for both configurations.
   * - Global route overflow of the base
     - 17 tracks over the adjusted capacity on 11 gcell edges
     - Lane 0's stamp flag groups and their gate clocks crowd a strip at the west end of the lane; the router
       cleared it with 0 violations (``runs/w2_release_1_1.rst``).
   * - Release runs
     - not run
     - ``--release`` requires that nothing is open, and the rate is open.
   * - DRC extra rules and density
     - not run
     - The kit's extra rules are left out above 10,000 cells, and no metal fill is drawn in the block.
   * - Mutant survivors
     - 4 survivors (28 of 30 and 18 of 20 caught): 9, 28, 91, 107
     - Each changes only timing or power; none lies in the new gates (``runs/README.rst``).
   * - Testbench run time
     - 92 s for the bench's runs in the base's whole run
     - Over the sign-off command's 40 s mark, which makes its gate simulation and mutants slow.
   * - Congestion map
     - not in CI
     - ``make congestion`` needs OpenROAD's interface off screen.
