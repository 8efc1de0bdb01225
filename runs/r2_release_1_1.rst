Release 1.1: make signoff from a clean checkout
===============================================

Commit ``d334f44``, cloned into an empty folder beside the lock, and built with ``make signoff
SIGNOFF_JOBS=12``: the flow of the base from the RTL to GDS, the timing ECO on its routed database, the
project's own checks on both layouts, and the whole sign-off of the base and then of the ECO. It ran from
23:53 to 01:33 (1 h 40 min) and ended with exit 0. The flow of both revisions and the project's own
checks took 11 minutes of that, and the whole runs 45 and 44 minutes. The clone stood beside the lock, so
both runs compared it (``lock`` passed). Both whole runs drew the mutant survivors 9, 28, 91 and 107.

Project checks
--------------

.. code-block:: text

   reset_x: PASS (RTL, synthesized netlist and ECO netlist, each in both release orders)
   scan-shift: 10 passed, 0 failed (base and ECO)
   eqcheck: PASS
   targets: 0 of 186 checked rows failed on the routed layout (base and ECO)
   eco-touched: touched      714, 0.49% of the base's instances, limit 4.00%
   eco-touched: PASS
   eqcheck-eco: PASS

Whole sign-off of the base
--------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  lvs          13 of 13 items passed, 1396 s
   PASS  rtl          6 of 6 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  power        4 of 4 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2621 s
   PASS  gatesim      22 of 22 items passed, 2713 s
   OPEN  goals        8 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Whole sign-off of the ECO
-------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  frozen       6 of 6 items passed, 644 s
   PASS  rtl          6 of 6 items passed, 1293 s
   PASS  lvs          13 of 13 items passed, 1653 s
   PASS  power        4 of 4 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2288 s
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  gatesim      22 of 22 items passed, 2636 s
   OPEN  goals        9 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Every figure of both runs lies within 2% of ``runs/signoff.csv``, as the record check found, and the ODB, DEF
and netlist of both revisions are the same, bit for bit, as those that the recorded runs P10 and E2 judged.
The runs gave the recorded figures exactly (power 95.149 and 99.018 mW, setup +0.400 and +0.193 ns, hold
+0.083 and +0.108 ns). The GDS files have other checksums than the earlier builds', since each holds the time
it was written; their content was not compared record by record this time. The release notes (``doc/release.rst``) give
the checksums.
