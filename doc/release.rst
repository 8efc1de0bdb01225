Release notes
=============

These notes list what the block ``mtb`` hands to chip integration in release 1.2, and how far it is signed
off. **Release 1.2 is not signed off.** It is made at commit ``fd3b716`` under the rule of the requirements
for a target that three well-founded attempts have missed: the sustained rate stays listed with its best
figure and cause, and the release goes on from the best routed database. Every other check of the three
revisions passes, the goals on the period and on workload power among them.

Release 1.2 adds a 135 MHz speed grade to the two revisions of release 1.1, which ship unchanged and are
rebuilt bit for bit from the same checkout. The grade is the timing ECO's round on the same routed base at
7.407 ns. The round made exactly the edits that it makes at 127.5 MHz, so the grade's database is the
ECO's, and its own sign-off at 7.407 ns proves that layout at 135 MHz. Releases 1.0 and 1.1 stay buildable
from their commits ``bfbda58`` and ``d334f44``, and their notes are in those commits' ``doc/release.rst``.

What ships
----------

Three revisions of one database, all built by ``make`` from a clean checkout of commit ``fd3b716``:

- the base, closed at 122.5 MHz (8.163 ns), run P10 of the flow (``runs/w2_release_1_1.rst``);
- the timing ECO at 127.5 MHz (7.843 ns), round E2 on the base's routed database, which touches 714 of the
  base's 144,400 instances (0.49%);
- the 135 MHz grade (7.407 ns), round E3 on the same base (``runs/e3_grade_135.rst``), whose database equals
  the ECO's.

``make eco eco-135`` builds all three; ``make views`` writes their hand-off views (GDS, LEF, Liberty at the
slow and fast corners, one corner a session, the netlist, SPEF and the SDC of each mode) into
``build/views/``, ``build/views/eco/`` and ``build/views/eco_135/``. The floorplan is described in
``doc/floorplan.rst`` (unchanged from release 1.0), the pin order is ``flow/pin_order.csv``, and
``doc/integration.rst`` gives clocks, resets, port budgets, feed points, IR drop, power, the SRAMs' clock
lead and the differences between the revisions.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``84573e8c61ad276bdda4cfe0e9c1d087050c8f1c17f64ae0ffa1a1ae4d364726``
   * - base ``6_final.def``
     - ``6d47f797ddc6b3fde9e4d4edb31d62c23c4d91ea583360eb16c8e3080be37d41``
   * - base ``6_final.v``
     - ``5dedfe0c969228d6c37b1071aa72d2d529faefbefc8dd5d8a23b50f297a14bd5``
   * - ECO and grade ``6_final.odb``
     - ``3a8ff062253838ce46138e55a1fb902dbe1210f1562529d03530047437eab2f6``
   * - ECO and grade ``6_final.def``
     - ``d839747772bd85a11ce94cc045adab4dc1b3b27f9848630899fd0eaa6afe1d31``
   * - ECO and grade ``6_final.v``
     - ``9e518df59edc4a09878738dab88ee2261aec47fa16be6c50594f1ff03e5748de``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/``, the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/`` and the grade's in ``build/eco_135/results/ihp-sg13g2/mtb/eco_135/``.
The base and ECO checksums are those of release 1.1; the builds of this release, the clean checkout's among
them, gave the same files. A GDS file holds the time it was written in its headers, so its checksum changes
with every build; ``strmcmp`` found the grade's GDS equal to the ECO's, object by object.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Base (``signoff/mtb.toml``)
     - ECO (``signoff/mtb_eco.toml``)
     - Grade (``signoff/mtb_135.toml``)
   * - whole runs with ``--record`` (P10 at ``66e8dac``, E2 at ``44ce490``, E3 at ``f789752``)
     - ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals``
     - ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals``
     - ``SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals``
   * - ``make signoff``, clean checkout of ``e525ec6`` (the build inputs of ``fd3b716``)
     - ``SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals``
     - ``SIGNOFF OPEN mtb-eco (not signed off): 30 passed; open: goals``
     - ``SIGNOFF OPEN mtb-135 (not signed off): 30 passed; open: goals``

The clean checkout stood beside the lock, so each run compared it, and its record check found every figure of
each revision within 2% of ``runs/signoff.csv``; read from the reports, they are the recorded values. The
flow rebuilt the three databases with the checksums above. ``make signoff`` with three revisions ran for
4 h 40 min (flow and the project's checks 28 minutes, whole runs 76, 89 and 86 minutes) on a machine that it
shared with other runs for most of that time (``runs/r3_release_1_2.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 122.5 MHz
     - ECO, 127.5 MHz
     - Grade, 135 MHz
   * - power on the workload, typical corner
     - 95.1 mW (release 1.0: 166.6)
     - 99.0 mW (release 1.0: 173.3)
     - 104.8 mW (goal 107.0)
   * - of it clock network / registers / logic / macros
     - 26.6 / 45.9 / 3.4 / 19.2 mW
     - 27.7 / 47.8 / 3.6 / 19.9 mW
     - 29.3 / 50.6 / 3.8 / 21.1 mW
   * - setup WNS, func, slow / typical / fast
     - +0.400 / +1.687 / +2.437 ns
     - +0.193 / +1.564 / +2.354 ns
     - +0.193 / +1.564 / +2.354 ns
   * - hold WNS, func, slow / typical / fast
     - +0.192 / +0.135 / +0.083 ns
     - +0.330 / +0.198 / +0.108 ns
     - +0.330 / +0.198 / +0.108 ns
   * - setup WNS, shift, slow / typical / fast
     - +13.074 / +16.484 / +18.388 ns
     - +13.074 / +16.484 / +18.388 ns
     - +13.074 / +16.484 / +18.388 ns
   * - hold WNS, shift, slow / typical / fast
     - +0.192 / +0.135 / +0.083 ns
     - +0.330 / +0.198 / +0.108 ns
     - +0.330 / +0.198 / +0.108 ns
   * - register to register, slow
     - +1.190 ns
     - +0.870 ns
     - +0.434 ns
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - cells, synthesized / routed
     - 124,352 / 144,380
     - 124,352 / 144,948
     - 124,352 / 144,948
   * - utilization, routed
     - 61.92%
     - 62.00%
     - 62.00%
   * - static IR drop, VDD / VSS
     - 0.163% / 0.068%
     - 0.169% / 0.070%
     - 0.179% / 0.075%
   * - DRC (main rules), LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
   * - sustained rate
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock

The worst setup path of every revision is a scan input under its 22 ns bound, which the period does not
move; register to register the three keep the figures in the table.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect for integration
   * - The 135 MHz grade, signed off at 7.407 ns with ``constraints/func_135.sdc``
     - A third set of views. Its GDS, netlist and SPEF are the ECO's; its Liberty views and SDC are its own.
       The port budgets stay in ns.
   * - Sign-off configuration ``signoff/mtb_135.toml``, and ``signoff/mtb_drc_extra.toml`` for the kit's
       extra DRC rules on one layout
     - None.
   * - The stage stamps ignore the settings of the checks, so that timing a layout with other parasitics
       rebuilds nothing
     - None; the databases of release 1.1 are rebuilt bit for bit.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Sustained rate
     - 0.2551 pixels a clock against 2.0, in every revision
     - Each lane needs about 20 clocks a pixel, because the workload needs about 3.9 dependent node table
       reads a pixel through the table's single port (specification, "Lane schedule and throughput").
       Listed in ``signoff/pending`` for the three configurations.
   * - Global route overflow of the base
     - 17 tracks over the adjusted capacity on 11 gcell edges
     - Lane 0's stamp flag groups and their gate clocks crowd a strip at the west end of the lane; the router
       cleared it with 0 violations (``runs/w2_release_1_1.rst``).
   * - Release runs
     - not run
     - ``--release`` requires that nothing is open, and the rate is open.
   * - DRC extra rules
     - no result on any revision: on the base, parts LU.a and LU.d finished with 0 markers, and the other
       four parts did not finish; not run on the ECO or the grade
     - The extra rules run in six flat parts on one thread each, two of which take over two hours on this
       layout; run beside the clean sign-off, three parts were ended by the kernel for lack of memory
       (``runs/r3_release_1_2.rst``). Each revision needs a run on a machine of its own; the sign-off's
       drc of the main rules found 0 markers on all three.
   * - DRC density
     - not run
     - No metal fill is drawn in the block.
   * - Mutant survivors
     - 4 survivors (28 of 30 and 18 of 20 caught): 9, 28, 91, 107
     - Each changes only timing or power (``runs/README.rst``).
   * - Testbench run time
     - 92 to 120 s for the bench's runs in the recorded whole runs, up to 245 s on a shared machine
     - Over the sign-off command's 40 s mark, which makes its gate simulation and mutants slow.
   * - Continuous integration time
     - 59.5 minutes for ``.ci/run`` at ``e525ec6``, against a mark of 30
     - It passes; the sign-off command's routing check took 1,554 s of it, against 581 s at an earlier
       commit, for a cause not yet found (``runs/README.rst``).
   * - Congestion map
     - not in CI
     - ``make congestion`` needs OpenROAD's interface off screen.
