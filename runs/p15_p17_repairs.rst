P15 to P17, E6 and E7: three RTL repairs laid out once
=====================================================

Release 1.4 lays out a new base for three faults found on the routed release 1.3 and one fault of the hand-off
views. The RTL changes are at commit ``717df35`` (specification, "RTL freeze"); the testbench gained
``test=commit_in_reset,flat_rows``. Each run below rebuilt the flow from synthesis.

The faults
----------

A commit written during a core reset was taken late. The core reset cleared ``commit_taken`` and raised
``reload_request`` whatever the state of the ring's commit toggle. While the core was still in reset, the
ring node either launched the reload or saw its last commit as unacknowledged, so the ``COMMIT`` written
during the reset queued behind that toggle and the held set kept the values from before it. When the reset
ended the core took the pending toggle at once, with the old values, and started frames on them until the
queued commit arrived one ring round trip later (up to about 133 ns after the release at 7.407 ns). With
``CONTROL`` = 0 committed in the reset, two frames ran although the block was disabled. The core now adopts
the synchronized toggle without a copy for the three clocks in which its synchronizer settles, and copies
only a toggle that changes after that. The reload request or the queued commit then brings the held set as it
stands.

A pixel without node table access cost 1.29 clocks. The row map read queue of the vertical merge had four
entries, and a slot came back about five clocks after its read was issued (read register, macro, capture
register, queue entry, pop), so a row with a row above got at most four column IDs every five clocks. At
eight entries a flat row takes one clock a pixel:

.. list-table::
   :header-rows: 1

   * - ``test=flat_rows``, clocks a row in steady state
     - 64 columns
     - 256 columns
   * - four-entry queue (``717df35^``)
     - 116.0
     - 364.0
   * - eight-entry queue (``717df35``)
     - 100.0
     - 292.0

A reset of one side could tear a word that the other side copies. ``ring_rst_n`` reset the held ROI fields
asynchronously while the core might copy them in the clock of its take, so each bit could settle to the
committed or to the reset value on its own, for example a width of 896 words from 384 and 640. The status
words had the same fault under ``rst_n`` while the ring copied them. Both now have no reset; the held enable,
one bit, keeps its reset. The four-state reset check (``make reset-x``) passes on the RTL.

The shift view of ``make views`` was a copy of ``constraints/shift.sdc``, which sources the sign-off machine's
arrival script. ``flow/shift_view.tcl`` now writes it from each revision's routed database and SPEF with
every port budget resolved, and fails unless each of them names its reference pin (706 on each revision;
seen to fail on a copy of the constraints with one budget added without a reference pin: ``706 of 707 port
budgets have a reference pin``).

Runs
----

P15 (commit ``717df35``) ended its global route 5 tracks over on 4 gcell edges; the router ended with 0
violations. Three edges lay at the mouth of the pocket that the core's west and south edges and lane 0's node
table enclose, one at lane 3's record chain stage in open ground:

.. code-block:: text

   violation type: Vertical congestion
     srcs: ... gen_lane\[0\].u_lane.u_merge.gen_stamp_group\[0\].bits\[5\] ... clknet_leaf_1__003482_ ...
     comment: capacity:11 usage:13 congestion:2
     bbox = (93.6000, 194.4000) - (100.8000, 201.6000) on Layer -
   violation type: Horizontal congestion
     srcs: ... gen_lane\[3\].gen_chain_stage.u_record_stage.gen_slot\[0\].gen_register.slot_data\[110\] ...
     comment: capacity:20 usage:21 congestion:1
     bbox = (3456.0000, 504.0000) - (3463.2000, 511.2000) on Layer -

It is the pattern of run P10: lane 0's stamp registers packed into a pocket closed on three sides. The
eight-entry queues add 195 registers, 39 a lane. Run P14's global route had no overflow at this pocket; its
density there was not measured.

P16 put soft blockages over both ends of the south row, west of lane 0's node table and east of lane 4's. Its
clock tree step hung one branch of lane 0's stripe buffer from a leaf buffer late by 1.969 ns at first, and
the step that moves such branches brought it to a lead of 0.800 ns. The hold repair that followed started
from a hold slack of -9.582 ns at that macro's address pins, inserted 169 hold buffers, strings of up to 24
delay cells on the write address, and left setup at -8.403 ns:

.. code-block:: text

   0 | 0 | 0 | 0 | +0.0% | -9.582 | -251.391 | gen_lane\[0\].u_lane.u_stripe_buffer.u_sram.u_macro/A_ADDR[8]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts: slow setup wns -8.403 ns, tns -49.29 ns; hold wns -0.411 ns, tns -4.08 ns

The cause of the -9.582 ns was not found: after the repair, the macro's clock led the launching registers as
planned. The run was stopped at global route, and the east end, where no run had overflowed, was left open.

P17 (commit ``56446ed``) blocks the west end alone (89.8 x 195.1 um). Its clock tree step placed every SRAM
branch within the tolerance, global route ended with no overflow after four extra iterations, and the router
with 0 violations. The floorplan check passed (32 checks). ECO round E6 at 7.843 ns and the grade's round
E7 at 7.407 ns run on it as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold
     - Global route
     - Cells
     - Utilization
   * - P15
     - +0.412
     - +0.078
     - 5 tracks over on 4 edges
     - 147,618
     - 62.53%
   * - P16
     - -8.403 (clock tree step)
     - -0.411
     - stopped
     - 147,270
     - 62.51%
   * - P17
     - +0.549
     - +0.067
     - no overflow
     - 147,845
     - 62.78%
   * - E6 on P17, 7.843 ns
     - +0.432
     - +0.129
     - no overflow
     - 148,286
     - 62.83%

The flow's figures are at the slow corner for setup and the worse corner for hold, before sign-off's
extraction.

Sign-off
--------

The three databases were built from commit ``dc7a9be`` in the working build, and a clean checkout of the
same commit gave the same ``6_final.odb``, ``6_final.def`` and ``6_final.v`` of each revision. Before the
whole runs, ``--only parasitics`` runs on P17, E6 and E7 passed 3 of 3 each (831, 824 and 748 s) and noted
that nothing failed under the three 'tool:' rows of release 1.3's spare tie net, so those rows were removed.
The whole runs were made one after another with ``-j 12 --record``. The base's took 101 minutes, against release 1.3's 65.
Its power check, which waits for the workload's activity run, ended at 86 minutes and the gate simulation
at 90; why these ran longer than at release 1.3 was not found. Its report ends:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 821 s
   PASS  drc          3 of 3 items passed, 3592 s
   PASS  routing      6 of 6 items passed, 3827 s
   PASS  mutants      2 of 2 items passed, 4807 s
   PASS  lvs          13 of 13 items passed, 4944 s
   PASS  power        4 of 4 items passed, 5149 s
   PASS  gatesim      24 of 24 items passed, 5427 s
   OPEN  goals        ... fail bench_pixels_per_clock: 0.2551 (at least 2) [open: ...]
   SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The ECO's run ended ``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals`` (110 minutes) and the grade's ``SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals`` (97 minutes), with frozen 6 of 6, parasitics 3 of 3, DRC 0 markers and LVS 13 of 13 in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14 (release 1.3)
     - P17
     - E6
   * - setup WNS func slow / typical / fast, ns
     - +0.441 / +1.703 / +2.430
     - +0.421 / +1.707 / +2.434
     - +0.301 / +1.630 / +2.396 ns
   * - hold WNS func slow / typical / fast, ns
     - +0.178 / +0.115 / +0.072
     - +0.200 / +0.110 / +0.057
     - +0.307 / +0.171 / +0.100 ns
   * - setup WNS shift slow, ns
     - +13.399
     - +12.829
     - +12.828
   * - power on the workload, mW
     - 93.2
     - 97.1
     - 101.1
   * - IR drop VDD / VSS
     - 0.164% / 0.075%
     - 0.165% / 0.088%
     - VDD 0.172% (2.06 mV), VSS 0.091%
   * - parasitics
     - 1 tie net read as open (listed)
     - 3 of 3
     - 3 of 3

The grade's setup WNS at 7.407 ns equals the ECO's (+0.301 ns) because the worst path is a scan input under its 22 ns bound; its power is 107.0 mW against the goal of 107.0.
