Release notes
=============

These notes list what the block ``mtb`` hands to chip integration in release 1.3, and how far it is signed
off. **Release 1.3 is not signed off.** It is made at commit ``b6a9f7c``. The sustained rate stays listed
with its best figure and cause, under the rule of the requirements for a target that three well-founded
attempts have missed. In all three revisions the sign-off command's extraction reads one tie net of an
unused spare cluster as open, which the same command's LVS and routing trace find whole; that item is listed
as a fault of the tool.

Release 1.3 builds a new base, run P14, with the RTL, constraints, testbench and cases of release 1.2. The
base carries 104 clusters of spare cells, so that a later functional fix can be made in metal and vias alone
(specification, "Spare cells"; integration notes, "Metal-only changes"), and soft placement blockages keep
logic out of the band's dead-end pockets, which clears the global route's overflow of release 1.2
(specification, "Dead-end pockets"). The timing ECO at 127.5 MHz (E4) and the 135 MHz grade (E5) are the
same round, rerun on the new base. Releases 1.0, 1.1 and 1.2 stay buildable from their commits ``bfbda58``,
``d334f44`` and ``fd3b716``.

What ships
----------

Three revisions, all built by ``make`` from a clean checkout of commit ``192bee5``, whose build inputs the
release commit keeps:

- the base, closed at 122.5 MHz (8.163 ns), run P14 (``runs/p14_spares.rst``);
- the timing ECO at 127.5 MHz (7.843 ns), round E4 on the base, which touches 789 of the base's 146,704
  instances (0.54%) and no spare cell;
- the 135 MHz grade (7.407 ns), round E5 on the same base. It makes the ECO's edits, and its netlist and
  placement equal the ECO's, but its database is its own: the router wired one net
  (``gen_lane[2].u_lane.u_retire.group_pending[10]``) otherwise under the grade's constraints.

``make eco eco-135`` builds all three; ``make views`` writes their hand-off views into ``build/views/``,
``build/views/eco/`` and ``build/views/eco_135/``. The floorplan is described in ``doc/floorplan.rst``
(written again for this release), the pin order is ``flow/pin_order.csv``, and ``doc/integration.rst``
gives clocks, resets, port budgets, feed points, IR drop, power, the differences between the revisions and
the use of the spare cells.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``43c22afd0a6f768baf9557e48ca76f15381fe7237eafaa685e51403221dcc895``
   * - base ``6_final.def``
     - ``df1f9f60450bdd12683cf06b061508e1d201a40fb3ec9e49f0b06e8cecaa1f1a``
   * - base ``6_final.v``
     - ``4507ef55abb52521b10b19a68c8097f0b30a0af4eb2d611e436fa84f84edc3ca``
   * - ECO ``6_final.odb``
     - ``20aaf087f29e0f6d752f0c5c3583b2b5a1e25c5466f3b0225bfed32a5cf7d5d2``
   * - ECO ``6_final.def``
     - ``356115b60a6f4a723f85f5864595927e73271ea4a9dd73d707d64449aa98cb1a``
   * - ECO ``6_final.v``
     - ``8cd1b467f3c4dbc81fd4535c23b13bb8409d462afca37543f8ed3653d8b1580f``
   * - grade ``6_final.odb``
     - ``a203dc2e3dc81204c5325ecdfd92fc9660b285fd9be782ee47c4de7e341bfd99``
   * - grade ``6_final.def``
     - ``d50922c40ffcae2ebbde06d6671ab207373fe95a9acc290f5de31efed751a0fb``
   * - grade ``6_final.v``
     - ``8cd1b467f3c4dbc81fd4535c23b13bb8409d462afca37543f8ed3653d8b1580f``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/``, the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/`` and the grade's in ``build/eco_135/results/ihp-sg13g2/mtb/eco_135/``.
The working build and the clean checkout gave the same files. A GDS file holds the time it was written in
its headers, so its checksum changes with every build.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record`` ran in a clean checkout of ``192bee5`` beside the
lock from 18:11: flow of the three revisions and the project's own checks 24 minutes, then the whole runs
one after another. The base's run ended ``SIGNOFF FAIL mtb (not signed off): 27 passed; failed:
parasitics; open: goals`` (65 minutes), because the row for the extraction's fault was not yet in
``signoff/pending``; make then stopped. With the row added (its commit changes no build input), the ECO's
and the grade's whole runs were started by hand in the same checkout:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
   * - base (``signoff/mtb.toml``)
     - ``SIGNOFF FAIL mtb (not signed off): 27 passed; failed: parasitics; open: goals``, without the row
   * - ECO (``signoff/mtb_eco.toml``)
     - ``SIGNOFF OPEN mtb-eco (not signed off): 28 passed; open: parasitics, goals``
   * - grade (``signoff/mtb_135.toml``)
     - not run

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 122.5 MHz
     - ECO, 127.5 MHz
     - Grade, 135 MHz
   * - power on the workload, typical corner
     - 93.2 mW (goal 141.5)
     - 97.0 mW (goal 147.3)
     - not run (goal 107.0)
   * - of it clock network / registers / logic / macros
     - 24.8 / 45.8 / 3.4 / 19.2 mW
     - 25.8 / 47.7 / 3.6 / 19.9 mW
     - not run
   * - setup WNS, func, slow / typical / fast
     - +0.441 / +1.703 / +2.430 ns
     - +0.359 / +1.658 / +2.404 ns
     - not run
   * - hold WNS, func, slow / typical / fast
     - +0.178 / +0.115 / +0.072 ns
     - +0.311 / +0.190 / +0.102 ns
     - not run
   * - setup WNS, shift, slow / typical / fast
     - +13.399 / +16.645 / +18.440 ns
     - +13.399 / +16.644 / +18.440 ns
     - not run
   * - hold WNS, shift, slow / typical / fast
     - +0.178 / +0.115 / +0.072 ns
     - +0.311 / +0.190 / +0.102 ns
     - not run
   * - TNS, setup and hold
     - 0
     - 0
     - not run
   * - cells, synthesized / routed
     - 124,352 / 146,684
     - 124,352 / 147,379
     - 124,352 / 147,379, as the ECO
   * - spare cells, tie cells, clusters
     - 1,664, 520, 104
     - the same
     - the same
   * - utilization, routed
     - 62.32%
     - 62.41%
     - 62.41% (the flow's figure)
   * - global route overflow
     - none (release 1.2: 17 tracks on 11 edges)
     - none in the round's incremental route
     - none in the round's incremental route
   * - static IR drop, VDD / VSS
     - 0.164% / 0.075%
     - 0.171% / 0.079%
     - not run
   * - DRC (main rules), LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
     - not run
   * - sustained rate
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock

The worst setup path of every revision is a scan input under its 22 ns bound, which the period does not
move. TNS is 0 for setup and hold in every mode and corner of the two runs.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect for integration
   * - 104 spare cell clusters, 2,184 instances, 30,760 um2
     - A fix of a few gates and a flag can be made in metal and vias alone (integration notes, "Metal-only
       changes"). Cell area grows by 1% and utilization by 0.4 points; the base's leakage is 0.034 mW.
   * - Soft blockages over seven dead-end pockets
     - No logic in the north row's gaps and west of lane 0's island; the global route ends with no overflow.
   * - New base, ECO and grade databases
     - New views and checksums. Timing, power and IR drop differ slightly from release 1.2 (tables above).
   * - CI as side-by-side steps with their times
     - None. ``.ci/run`` passed in 26.3 minutes with the machine to itself (``runs/README.rst``).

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
   * - Extraction of one tie net
     - 1 of 145,576 loaded nets, ``spare_c054_low_0``, read as open in all three revisions
     - The sign-off command's LVS (13 of 13) and routing trace (no open) and the flow's own extraction find
       the net whole; listed in ``signoff/pending`` as a fault of the tool. A copy of the DEF with two of the
       net's paths in the other order, the same wires, extracts whole (``runs/p14_spares.rst``).
   * - Base whole run with the row
     - not run
     - The base's run ended before the row was added; its other 27 checks passed.
   * - Grade's whole run
     - not run
     - Stopped three minutes in; a run takes about 70 minutes, which the release's time did not leave. The
       grade's project checks (targets, scan shift, equivalence proof, reset check, touched count) passed.
   * - Release runs
     - not run
     - ``--release`` requires that nothing is open.
   * - DRC extra rules
     - not run on any revision of release 1.3
     - Each revision needs about three hours or more with no other run beside it, and the whole runs took
       the session's time. On release 1.2's base two of the six parts found 0 markers and three ran out of
       memory beside another run (``runs/r3_release_1_2.rst``).
   * - DRC density
     - not run
     - No metal fill is drawn in the block.
   * - Mutant survivors
     - 4 survivors (28 of 30 and 18 of 20 caught): 9, 28, 91, 107
     - Each changes only timing or power (``runs/README.rst``).
   * - Testbench run time
     - 156 s in the base's whole run, against 40 s
     - The workload run simulates 5 ms, and the simulator's C++ compile takes most of the check's time.
   * - A used spare flop
     - no free clock leaf of its own gate near most clusters
     - Most leaves drive 8 sinks, the Liberty limit; the integration notes give a method through a spare
       buffer, which no change has yet used (design review, row S6).
