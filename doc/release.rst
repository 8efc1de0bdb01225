Release notes
=============

These notes list what the block ``mtb`` hands to chip integration in release 1.4, and how far it is signed
off. **Release 1.4 is not signed off.** It is made at commit ``ee03663``, which adds these notes. The sustained rate stays
listed with its best figure and cause, under the rule of the requirements for a target that three
well-founded attempts have missed.

Release 1.4 lays out a new base, run P17, for three RTL repairs (specification, "RTL freeze"): a commit
written during a core reset is in the set that the first frame after the reset uses, a pixel that needs no
node table access costs one clock, and no reset can tear a held word of the register crossings while the
other side copies it. The hand-off views now carry a shift-mode SDC written from each routed database. The
timing ECO at 127.5 MHz (E6) and the 135 MHz grade (E7) are the same round, rerun on the new base. Releases
1.0, 1.1, 1.2 and 1.3 stay buildable from their commits ``bfbda58``, ``d334f44``, ``fd3b716`` and
``b6a9f7c``.

What ships
----------

Three revisions, built by ``make`` from commit ``dc7a9be``, whose build inputs the release commit keeps:

- the base, closed at 122.5 MHz (8.163 ns), run P17 (``runs/p15_p17_repairs.rst``);
- the timing ECO at 127.5 MHz (7.843 ns), round E6 on the base, which touches 546 of the base's 147,865
  instances (0.37%) and no spare cell;
- the 135 MHz grade (7.407 ns), round E7 on the same base. It makes the ECO's edits and its netlist equals
  the ECO's, but its routed database is its own.

``make eco eco-135`` builds all three; ``make views`` writes their hand-off views into ``build/views/``,
``build/views/eco/`` and ``build/views/eco_135/``. Both SDC views of each revision are written from its
routed database with every port budget resolved, so they read on their own. The floorplan is described in
``doc/floorplan.rst``, the pin order is ``flow/pin_order.csv``, and ``doc/integration.rst`` gives clocks,
resets, port budgets, feed points, IR drop, power, the differences between the revisions and the use of the
spare cells.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``36e12095e7119e4fdd22fde184b47858b98aa7024d5c77878af402f784e091d2``
   * - base ``6_final.def``
     - ``360ee81e225f8d380c049fac87012ea248d50c43eef3591094c3182863107073``
   * - base ``6_final.v``
     - ``30b9538620301134afc15fa06a4fbc2e0f2088a5afb8c6a616fbe625af10e506``
   * - ECO ``6_final.odb``
     - ``982a07bec6e0576db450688b247a35bfb3a2240a22a679a849777512492f8d84``
   * - ECO ``6_final.def``
     - ``181ac2edf32ebc7b8cb4869aff7ce3a98fd178ea13cbf4ce823775b07c57d4e2``
   * - ECO ``6_final.v``
     - ``8008212927d80d2bf4183ebe5816d8a12dfee62be1b704f552ebd7b12ef5a5f3``
   * - grade ``6_final.odb``
     - ``8d592d19877ac32bd1bdcce314001db4aeec45fc32d051915d73bafabdd34596``
   * - grade ``6_final.def``
     - ``ee92de13eb27e53fb858578b50c14ec01973d5845e5cbb6501221a76d21d5667``
   * - grade ``6_final.v``
     - ``8008212927d80d2bf4183ebe5816d8a12dfee62be1b704f552ebd7b12ef5a5f3``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/``, the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/`` and the grade's in ``build/eco_135/results/ihp-sg13g2/mtb/eco_135/``.
The working build and a clean checkout of ``dc7a9be`` gave the same files. A GDS file holds the time it was
written in its headers, so its checksum changes with every build.

Sign-off
--------

The whole runs were made one after another on the working build with ``--record``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
   * - base (``signoff/mtb.toml``)
     - ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals`` (101 minutes)
   * - ECO (``signoff/mtb_eco.toml``)
     - ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals`` (110 minutes)
   * - grade (``signoff/mtb_135.toml``)
     - ``SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals`` (97 minutes)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 122.5 MHz
     - ECO, 127.5 MHz
     - Grade, 135 MHz
   * - power on the workload, typical corner
     - 97.1 mW (goal 141.5)
     - 101.1 mW (goal 147.3)
     - 107.0 mW (goal 107.0)
   * - of it clock network / registers / logic / macros
     - 27.8 / 46.8 / 3.4 / 19.2 mW
     - 28.9 / 48.6 / 3.6 / 19.9 mW
     - 30.6 / 51.5 / 3.8 / 21.1 mW
   * - setup WNS, func, slow / typical / fast
     - +0.421 / +1.707 / +2.434 ns
     - +0.301 / +1.630 / +2.396 ns
     - +0.301 / +1.630 / +2.396 ns
   * - hold WNS, func, slow / typical / fast
     - +0.200 / +0.110 / +0.057 ns
     - +0.307 / +0.171 / +0.100 ns
     - +0.307 / +0.171 / +0.100 ns
   * - setup WNS, shift, slow / typical / fast
     - +12.829 / +16.291 / +18.219 ns
     - +12.828 / +16.291 / +18.219 ns
     - +12.828 / +16.291 / +18.219 ns
   * - hold WNS, shift, slow / typical / fast
     - +0.200 / +0.110 / +0.057 ns
     - +0.307 / +0.171 / +0.100 ns
     - +0.307 / +0.171 / +0.100 ns
   * - cells, synthesized / routed
     - 125,181 / 147,845
     - 125,181 / 148,286
     - 125,181 / 148,286, as the ECO
   * - utilization, routed
     - 62.78%
     - 62.83%
     - 62.83% (the flow's figure)
   * - global route overflow
     - none (P15: 5 tracks on 4 edges)
     - none in the round's incremental route
     - none in the round's incremental route
   * - static IR drop, VDD / VSS
     - 0.165% / 0.088%
     - VDD 0.172% (2.06 mV), VSS 0.091%
     - 0.182% / 0.097%
   * - DRC (main rules), LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13
   * - sustained rate
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock
     - 0.2551 pixels a clock

TNS is 0 for setup and hold in every mode and corner of the runs above. Power rose from 93.2 mW at release
1.3 to 97.1 mW, 3.0 mW of it in the clock network; which registers and branches took it was not
measured.

Changes from release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect for integration
   * - A commit written during a core reset is in the set that the core takes when the reset ends
     - The first frame after a core reset runs on it (interface, "Resets").
   * - Row map queue of eight entries
     - A pixel without node table access costs one clock; the workload's rate is unchanged (0.2551).
   * - No reset on the held ROI fields and the held status words
     - A ring reset keeps the held ROI and clears only the enable; the interface's register figures are
       given in ring clocks (interface, "Registers")
   * - A soft blockage over the pocket west of lane 0's node table
     - None; the global route ends with no overflow.
   * - Shift SDC view written from the routed database
     - ``mtb_shift.sdc`` reads without the sign-off machine's script, with each budget from a reference pin.
   * - New base, ECO and grade databases
     - New views and checksums. Timing, power and IR drop differ slightly from release 1.3 (tables above).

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
   * - Release runs
     - not run
     - ``--release`` requires that nothing is open.
   * - DRC extra rules
     - not run on any revision since release 1.2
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
     - 230 s in the base's whole run, against 40 s
     - The workload run simulates 5 ms, and the simulator's C++ compile takes most of the check's time.
   * - A used spare flop
     - no free clock leaf of its own gate near most clusters
     - Most leaves drive 8 sinks, the Liberty limit; the integration notes give a method through a spare
       buffer, which no change has yet used (design review, row S6).
