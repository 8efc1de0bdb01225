Release 1.0: make signoff from a clean checkout
===============================================

Commit ``bfbda58``, cloned into an empty folder on a newly started machine (15 cores, 48 GB) and built with
``make signoff SIGNOFF_JOBS=12``: the flow of the base from the RTL to GDS, the timing ECO on its routed
database, the project's own checks on both layouts, and the whole sign-off of the base and then of the
ECO. It ran from 11:26 to 14:02 (2 h 36 min) and ended with exit 0, while a clean clone run of ``.ci/run``
shared the machine for its first hour. The flow of both revisions took about 20 minutes of that; the two
whole runs took 66 minutes each.

The clone lay outside the project's workspace, so the sign-off command found no lock to compare (``N/A
lock``); the release runs below were made from a checkout of the same commit beside the lock, on the same
build.

Project checks
--------------

.. code-block:: text

   reset_x: 53536.930 ns 7895 port samples, 236258 memory port and clock gate samples, 0 unknown, 0 failures
   scan: 10 chains of 2218 to 2219 flops, 9 lockup latches
   scan-shift: 10 chains in build/flow/reports/ihp-sg13g2/mtb/base/scan_chains.rpt, 6721 cycles traced
   eqcheck: PASS
   targets: 0 of 1 checked rows failed on the placed layout
   targets: 0 of 41 checked rows failed on the routed layout
   eco-touched: touched       51, 0.03% of the base's instances, limit 4.00%
   eco-touched: PASS
   eqcheck-eco: PASS
   targets-eco: every bound met, table in build/eco/targets/targets.rpt

The reset check ran on the RTL, on the synthesized netlist and on the ECO netlist, each with the core reset
and with the ring reset released first, and found 0 unknown in all six runs. The scan shift simulation
and the target check ran on both layouts.

Whole sign-off of the base
--------------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    3 of 3 items passed, 115 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 306 s
   PASS  grid         7 of 7 items passed, 339 s
   PASS  bench        15 of 15 items passed, 440 s
   PASS  crossings    7 of 7 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 584 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  macros       19 of 19 items passed, 655 s
   PASS  parasitics   3 of 3 items passed, 772 s
   PASS  electrical   19 of 19 items passed, 776 s
   PASS  slack        42 of 42 items passed, 805 s
   PASS  corners      12 of 12 items passed, 806 s
   PASS  exceptions   3 of 3 items passed, 1224 s
   PASS  constrained  19 of 19 items passed, 1224 s
   PASS  clocks       16 of 16 items passed, 1225 s
   PASS  sdc          21 of 21 items passed, 1254 s
   PASS  rtl          6 of 6 items passed, 1949 s
   PASS  lvs          13 of 13 items passed, 3088 s
   PASS  power        4 of 4 items passed, 3214 s
   PASS  drc          3 of 3 items passed, 3327 s
   PASS  mutants      2 of 2 items passed, 3683 s
   PASS  routing      6 of 6 items passed, 3768 s
   PASS  gatesim      22 of 22 items passed, 3790 s
   PASS  ir           2 of 2 items passed, 3934 s
   OPEN  goals        7 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Whole sign-off of the ECO
-------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1410 s
   PASS  rtl          6 of 6 items passed, 2884 s
   PASS  routing      6 of 6 items passed, 3226 s
   PASS  power        4 of 4 items passed, 3241 s
   PASS  lvs          13 of 13 items passed, 3296 s
   PASS  gatesim      22 of 22 items passed, 3552 s
   PASS  mutants      2 of 2 items passed, 3595 s
   PASS  ir           2 of 2 items passed, 3924 s
   PASS  drc          3 of 3 items passed, 3934 s
   OPEN  goals        8 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The ECO's other checks (design, size, placement, structure, antenna, bench, grid, crossings, macros,
parasitics, electrical, equiv, corners, slack, coverage, exceptions, constrained, clocks, sdc) passed as in
the base. In both runs the one open goal is the sustained rate, 0.2551 pixels a clock against 2.0, which
``signoff/pending`` lists.

Figures against the README
--------------------------

Every figure of the README's table that these runs report came out the same to the digits given there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup WNS func, slow / typical / fast (ns)
     - +0.168 / +1.505 / +2.285
     - +0.168 / +1.505 / +2.285
   * - hold WNS func, slow / typical / fast (ns)
     - +0.160 / +0.118 / +0.080
     - +0.244 / +0.171 / +0.080
   * - setup WNS shift, slow / typical / fast (ns)
     - +14.835 / +17.477 / +18.665
     - +14.835 / +17.477 / +18.665
   * - hold WNS shift, slow / typical / fast (ns)
     - +0.161 / +0.118 / +0.080
     - +0.244 / +0.171 / +0.080
   * - period (ns)
     - 8.163
     - 7.843
   * - synthesized / routed cells
     - 136,969 / 155,862
     - 136,969 / 155,912
   * - utilization, routed
     - 63.20%
     - 63.21%
   * - touched by the ECO
     - -
     - 50 added, 1 resized, 0 removed, 0 moved
   * - power (mW), of it clock and macros
     - 166.56, 44.39, 19.16
     - 173.32, 46.19, 19.94
   * - IR drop, worst rail
     - 0.170% (2.03 mV)
     - 0.176% (2.12 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - lines, branches covered
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - mutants caught, all and control
     - 90% (27 of 30), 90% (18 of 20)
     - the same draw
   * - sustained rate (pixels a clock)
     - 0.2551
     - 0.2551

No check reports a TNS other than 0: every WNS above is positive.

Routed databases
----------------

The build's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` of both revisions have the checksums that the
release notes list, the same as the builds that earlier runs judged. The ``6_final.gds`` files differ from
the earlier builds in checksum but not in content: a GDS file holds the time it was written in its library
and structure headers, and a record by record comparison of this base GDS with the one that the clean
clone CI run built from the same commit an hour later found 513 header date records different and none of
the other 20,144,630 records.

Release runs
------------

From a checkout of ``bfbda58`` beside the lock, on the build above, one run at a time at 12 jobs:

.. code-block:: text

   signoff run signoff/mtb.toml --release -j 12      (69 minutes)
   PASS  lock         1 of 1 items passed, 0 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail bench_pixels_per_clock: 0.2551 (at least 2) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mtb (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/mtb_eco.toml --release -j 12  (71 minutes)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 1539 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail bench_pixels_per_clock: 0.2551 (at least 2) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mtb-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Views
-----

``make views`` in a second clean clone of ``bfbda58`` built both databases and wrote the GDS, LEF, slow and
fast Liberty (one corner a session), netlist, SPEF and the SDC of both modes for each revision in 17
minutes, exit 0. Its ODB, DEF and netlist files of both revisions have the same checksums as above.
