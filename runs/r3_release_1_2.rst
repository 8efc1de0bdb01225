Release 1.2: make signoff from a clean checkout, and the kit's extra DRC rules
=============================================================================

Commit ``e525ec6``, whose design, constraint, flow and configuration files are those of the release commit
``fd3b716`` (the three commits between them change only documents), was cloned into an empty folder beside
the lock and built with ``make signoff SIGNOFF_JOBS=12``: the flow of the base from the RTL to GDS, the
127.5 MHz round and the 135 MHz round on its routed database, the project's own checks on the three layouts,
and the whole sign-off of the base, the ECO and the grade, one after the other. It ran from 06:33:12 to
11:12:53 (4 h 40 min) and ended with exit 0.

The machine has 15 cores and 47 GB. For the first two and a half hours it shared them with a run of the
kit's extra DRC rules on the base (below), and from 09:14 to 10:23 with ``.ci/run`` in another clone, so
each step took longer than when it runs alone: the flow of the three revisions and the project's own
checks took 28 minutes (06:33 to 07:01), against 11 minutes for the two revisions of release 1.1, and the
base's whole run 76 minutes (07:01 to 08:17), against 45, the ECO's 89 minutes (08:17 to 09:46), against
44, and the grade's 86 minutes (09:46 to 11:12), against 65 for its recorded run at eight jobs. The
testbench's runs took 190, 245 and 239 s in the three runs. The clone stood beside the lock, so each run
compared it (``lock`` passed).

Databases
---------

The flow rebuilt the three databases of the release bit for bit: the base's ``6_final.odb``, ``.def`` and
``.v`` have the checksums of ``doc/release.rst`` (``84573e8c...``, ``6d47f797...``, ``5dedfe0c...``), and the
ECO's and the grade's are equal to each other and to the release's (``3a8ff062...``, ``d8397477...``,
``9e518df5...``). ``strmcmp`` of the ECO's and the grade's GDS files exited 0 with no difference, object by
object; between the base's and the ECO's it exited 1 with 19,760 lines of differences.

Project checks
--------------

.. code-block:: text

   reset_x: 0 unknown, 0 failures, PASS (RTL, synthesized netlist, ECO netlist, grade netlist, each in both release orders)
   scan-shift: 10 passed, 0 failed (base, ECO and grade; 2,218 or 2,219 cells a chain)
   eqcheck: PASS
   targets: 0 of 186 checked rows failed on the routed layout (base, ECO and grade)
   eco-touched: touched      714, 0.49% of the base's instances, limit 4.00% (ECO and grade)
   eco-touched: PASS
   eqcheck-eco: PASS
   eqcheck-eco-135: PASS

Whole sign-off of the base
--------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  slack        42 of 42 items passed, 858 s
   PASS  routing      6 of 6 items passed, 2734 s
   PASS  rtl          6 of 6 items passed, 2992 s
   PASS  lvs          13 of 13 items passed, 3432 s
   PASS  power        4 of 4 items passed, 3811 s
   PASS  mutants      2 of 2 items passed, 3879 s
   PASS  gatesim      22 of 22 items passed, 3925 s
   PASS  drc          3 of 3 items passed, 4054 s
   PASS  ir           2 of 2 items passed, 4576 s
   OPEN  goals        8 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Whole sign-off of the ECO
-------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 767 s
   PASS  slack        42 of 42 items passed, 1066 s
   PASS  frozen       6 of 6 items passed, 1594 s
   PASS  rtl          6 of 6 items passed, 3217 s
   PASS  routing      6 of 6 items passed, 3402 s
   PASS  lvs          13 of 13 items passed, 3833 s
   PASS  drc          3 of 3 items passed, 4193 s
   PASS  mutants      2 of 2 items passed, 4452 s
   PASS  power        4 of 4 items passed, 4483 s
   PASS  gatesim      22 of 22 items passed, 4772 s
   PASS  ir           2 of 2 items passed, 5272 s
   OPEN  goals        9 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Whole sign-off of the 135 MHz grade
-----------------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 523 s
   PASS  equiv        6 of 6 items passed, 886 s
   PASS  slack        42 of 42 items passed, 1118 s
   PASS  frozen       6 of 6 items passed, 1924 s
   PASS  routing      6 of 6 items passed, 2711 s
   PASS  rtl          6 of 6 items passed, 3233 s
   PASS  gatesim      22 of 22 items passed, 4218 s
   PASS  lvs          13 of 13 items passed, 4250 s
   PASS  power        4 of 4 items passed, 4294 s
   PASS  mutants      2 of 2 items passed, 4371 s
   PASS  ir           2 of 2 items passed, 5035 s
   PASS  drc          3 of 3 items passed, 5141 s
   OPEN  goals        9 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb-135 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Each block above shows the slowest checks and the verdict; the other checks of each run (lock, design,
size, structure, placement, antenna, crossings, coverage, grid, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc, macros, and frozen for the ECO and the grade) passed too. The open goal of each run
is the sustained rate, 0.2551 pixels a clock, listed in ``signoff/pending``. Every run drew the mutant
survivors 9, 28, 91 and 107.

Every figure of the three runs lies within 2% of ``runs/signoff.csv``, as the record check found. Read
from each run's ``report.json``, all 19 recorded figures of each revision are the recorded values: 14
exactly, and the areas, the wire length and the power equal to the six significant digits of the record
(power 95.149, 99.018 and 104.807 mW; setup WNS +0.400, +0.193 and +0.193 ns; hold WNS +0.083, +0.108 and
+0.108 ns; IR drop 0.162, 0.169 and 0.179%). The grade's run passed 30 checks here against 29 in its
recorded run, because the record check, not applicable while the figures were being recorded, now passed.

The kit's extra DRC rules
-------------------------

``signoff run signoff/mtb_drc_extra.toml --only drc -j 3 --out /var/cache/drc_extra/base`` ran the sign-off's
drc check with the extra rules on the base's layout of this clean build, from 06:42 beside the clean run.
The check splits the extra rules into six parts, each a flat KLayout run on one thread, three at a time at
``-j 3``, and runs the main rules after them.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Outcome on the base
   * - 1
     - LU.a
     - finished, 0 markers, 1,737 s
   * - 2
     - LU.d
     - finished, 0 markers, 4,171 s
   * - 0
     - the front-end and fill rules (AFil, Act, Cnt, CntB, EXTB, GFil, Gat, LBE and the rest of its list)
     - stopped unfinished: the kernel ended it for lack of memory at 09:08, after 2 h 11 min
   * - 4
     - LU.c, LU.c1
     - stopped unfinished: ended for lack of memory at 09:11, after 2 h 14 min
   * - 3
     - LU.d1
     - stopped unfinished: ended for lack of memory at 09:10, 34 minutes in
   * - 5
     - the metal, metal fill and slot rules (M1.c to M5Fil.d, Slt)
     - stopped unfinished at 09:13, 5 minutes in, with the run

At 09:08 the ECO's whole run held 16.5 GB in the sign-off command and about 20 GB more in its DRC, LVS and
routing checks, and the extra rules' three parts about 14 GB with their own command's 4 GB. The extra run's
processes had been given the kernel's highest out-of-memory score, so that the kernel ended them and not the
clean run; once three of its six parts were lost, the run could not give a result, and it was stopped at
09:13. So **the extra rules have no result on any of the three databases**: two parts (LU.a and LU.d) found
no marker on the base, and the other four parts did not finish. The extra rules were not run on the ECO's or
the grade's layout. Parts 0 and 4 alone take over two hours each on this layout, so a whole run of the extra
rules needs a machine of its own for about three hours or more, with no whole sign-off beside it; each
revision needs such a run.
