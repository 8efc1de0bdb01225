Release notes
=============

These notes list what the block ``mtb`` hands to chip integration in release 1.0, and how far it is signed
off. **Release 1.0 is not signed off.** It is made at commit ``bfbda58`` under the rule of the requirements
for a target that three well-founded attempts have missed: the sustained rate stays listed with its best
figure and cause, and the release goes on from the best routed database. Every other check of both
revisions passes.

What ships
----------

Two revisions of one database, both built by ``make`` from a clean checkout of commit ``bfbda58``:

- the base, closed at 122.5 MHz (8.163 ns), run P9 of the flow (``runs/p9_lane_schedule.rst``);
- the timing ECO at 127.5 MHz (7.843 ns), round E1 on the base's routed database (``runs/e1_eco_round_1.rst``),
  which touches 51 of the base's 155,882 instances (0.03%).

``make eco`` builds both; ``make views`` writes their hand-off views (GDS, LEF, Liberty at the slow and fast
corners, one corner a session, the netlist, SPEF and the SDC of each mode) into ``build/views/`` and
``build/views/eco/``; from a second clean clone of ``bfbda58`` it built both databases and all of these
views in 17 minutes. The floorplan is described in ``doc/floorplan.rst``, the pin order is
``flow/pin_order.csv``, and ``doc/integration.rst`` gives clocks, resets, port budgets, feed points, IR
drop, power, the SRAMs' clock lead and the differences between the revisions.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``65c85c012ad617d758aace36f5217f6a5c7c4d48e2d57ca9962d39495bf1ffd6``
   * - base ``6_final.def``
     - ``6fabe163679ccab8f1f8e21c26340e7c30cf53e76c9dadc97d8a79ee5ccefb8d``
   * - base ``6_final.gds``
     - ``acd0f20ededeb1e9043e766263ab6f37bbbc43c13175ac28ca0ef1382083eaee`` (see below)
   * - base ``6_final.v``
     - ``c0bba022faec78f7446e208a453fff260bf61496e02002677f3077c43e9763ba``
   * - ECO ``6_final.odb``
     - ``dddb1852433e0685dc103e6ec4768307ffae87574a0c0aeee58f47ee9e004c7f``
   * - ECO ``6_final.def``
     - ``33f8b470339b6038c5a84a1cb9f54934b42a55e8142cac67f6d069f642c3131b``
   * - ECO ``6_final.gds``
     - ``ce710fa3bb694f26b06335fd10863fb4dfa7753e101ad4546b6eb2c466574a8a`` (see below)
   * - ECO ``6_final.v``
     - ``ca5ad069fb57a254c0fe8ebdab0d5bf8cccefccd4bb5e68afecd72d956f5c065``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/`` and the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/``. The checksums are those of the clean checkout's ``make signoff``
(``runs/r1_release_1_0.rst``). Its ODB, DEF and netlist files are the same, bit for bit, as those of the
earlier builds that the sign-off runs of P9 and E1 judged, and the base's DEF is also the same as that of
each clean clone CI run. A GDS file holds the time it was written in its library and structure headers, so
a rebuilt GDS keeps its content but not its checksum: the base GDS of the clean checkout and that of a CI
run an hour later differ in 513 header date records and in none of the other 20,144,630 records.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Base (``signoff/mtb.toml``)
     - ECO (``signoff/mtb_eco.toml``)
   * - ``make signoff``, clean checkout of ``bfbda58``
     - ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals``
     - ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals``
   * - ``--release`` on that build, from a checkout beside the lock
     - ``SIGNOFF FAIL mtb (not signed off): 29 passed; failed: goals`` (69 minutes)
     - ``SIGNOFF FAIL mtb-eco (not signed off): 30 passed; failed: goals`` (71 minutes)

In every run the one goal not met is the sustained rate, and the record check found all 21 recorded
figures within 2% of ``runs/signoff.csv``. Both release runs also passed the lock check, which the
clean clone outside the workspace could not make. The project's own checks passed on both layouts in the same
``make signoff``: the four-state reset check (0 unknown in both release orders, on the RTL, the
synthesized netlist and the ECO netlist), the scan shift simulation (10 of 10 chains), ``make eqcheck`` and
``make eqcheck-eco`` (equivalent), the utilization and clock target check (41 of 41 rows) and the ECO's
touched count (51, 0.03%, limit 4%).

Figures
-------

Every figure that these runs report is the same, to the digits given, as the README's table of targets,
whose figures come from runs P9 and E1 (``runs/r1_release_1_0.rst`` sets them side by side). In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 122.5 MHz
     - ECO, 127.5 MHz
   * - setup WNS, func, slow / typical / fast
     - +0.168 / +1.505 / +2.285 ns
     - +0.168 / +1.505 / +2.285 ns
   * - hold WNS, func, slow / typical / fast
     - +0.160 / +0.118 / +0.080 ns
     - +0.244 / +0.171 / +0.080 ns
   * - setup WNS, shift, slow / typical / fast
     - +14.835 / +17.477 / +18.665 ns
     - +14.835 / +17.477 / +18.665 ns
   * - hold WNS, shift, slow / typical / fast
     - +0.161 / +0.118 / +0.080 ns
     - +0.244 / +0.171 / +0.080 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - power on the workload, typical corner
     - 166.6 mW
     - 173.3 mW
   * - static IR drop, VDD / VSS
     - 0.170% / 0.120%
     - 0.176% / 0.125%
   * - DRC, LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
   * - sustained rate
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock

The worst setup path of both revisions is a scan input under its 22 ns bound; register to register the
base has +0.911 ns and the ECO +0.591 ns.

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
       reads a pixel through the table's single port. Four lane designs were timed clock by clock and two
       were built (0.238 at P8, 0.255 at P9); the best timed would reach 0.365 and does not fit the 7 mm2
       outline (specification, "Lane schedule and throughput"). Listed in ``signoff/pending`` for both
       configurations.
   * - Release runs
     - ``SIGNOFF FAIL`` on the rate alone, in both revisions
     - ``--release`` requires that nothing is open, and the rate is open.
   * - DRC extra rules and density
     - not run
     - The kit's extra rules are left out above 10,000 cells, and no metal fill is drawn in the block.
   * - Mutant survivors
     - 5 survivors (27 of 30 and 18 of 20 caught)
     - Each changes only timing or power; the testbench asserts no lane's clock count (``runs/README.rst``).
   * - Testbench run time
     - 310 s for the bench's runs in the base's whole run, 298 s in the ECO's
     - Over the sign-off command's 40 s mark, which makes its gate simulation and mutants slow.
   * - ``make views`` after ``make signoff SIGNOFF_JOBS=N``
     - the flow runs again
     - The stages' stamps hold the variables of make's command line, so a later ``make`` with other
       variables runs the flow again (to the same layout). Give ``make views`` the same variables.
   * - Congestion map
     - not in CI
     - ``make congestion`` needs OpenROAD's interface off screen.
