Runs
====

Each row is one run of the flow from a clean build at the named commit, at the slow corner with 5% derates and
0.24 ns of setup uncertainty. Slack is in ns, area in mm2. Placement has no clock tree yet, so hold is not
judged there. From P3 on, the figures in brackets come from the sign-off command's slack check on the
extracted layout. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Utilization
     - Record
   * - P1
     - ``b01fb91``
     - placement
     - +0.728
     - 0
     - not judged
     - not routed
     - not routed
     - 3.507
     - 74.8%
     - ``p1_first_placement.rst``
   * - P2
     - ``3a25d92``
     - placement
     - +0.726
     - 0
     - not judged
     - not routed
     - not routed
     - 2.433
     - 62.8%
     - ``p2_ids_in_stack.rst``
   * - P3
     - ``0b7e53a``
     - detailed route and GDS
     - +0.260 (sign-off +0.029)
     - 0
     - +0.082 (sign-off +0.065)
     - 13 tracks on 11 gcells over the adjusted capacity, none over the real tracks
     - 0
     - 2.518
     - 64.1%
     - ``p3_first_route.rst``
   * - P4
     - ``8acce09``
     - detailed route and GDS
     - +0.453
     - 0
     - +0.077
     - 2 tracks on 2 edges over the adjusted capacity, none over the real tracks
     - 0
     - 2.514
     - 62.0%
     - ``p4_p5_sram_branches.rst``
   * - P5
     - ``6bdf176``
     - whole sign-off
     - +0.637 (sign-off +0.427)
     - 0
     - +0.063 (sign-off +0.063)
     - 7 tracks on 5 edges over the adjusted capacity, none over the real tracks
     - 0 (sign-off deck 0)
     - 2.514
     - 62.0%
     - ``p4_p5_sram_branches.rst``
   * - P6
     - ``2fb500c``
     - detailed route and GDS
     - +0.654 (sign-off +0.433)
     - 0
     - +0.072 (sign-off +0.081)
     - 7 tracks on 5 edges over the adjusted capacity, none over the real tracks
     - 0
     - 2.513
     - 62.0%
     - ``p4_p5_sram_branches.rst``
   * - P7
     - ``f2b0e0c``
     - whole sign-off, stopped
     - +0.428 (sign-off slack 42 of 42)
     - 0
     - +0.068
     - none
     - 0
     - 2.514
     - 62.0%
     - ``p7_rtl_sram_gates.rst``
   * - P8
     - ``8a7ecfa``
     - whole sign-off, open on the listed rate
     - +0.428 (sign-off +0.440)
     - 0
     - +0.068 (sign-off +0.034)
     - none
     - 0 (sign-off deck 0)
     - 2.514
     - 62.0%
     - ``p7_rtl_sram_gates.rst``
   * - P9a to P9e
     - ``138155d`` to ``21e899b``
     - detailed route and GDS, then the checks that decided them
     - +0.450 to +0.714 (sign-off +0.247 at P9d)
     - 0
     - +0.058 to +0.099
     - none
     - 0
     - 2.594 to 2.610
     - 63.2% to 63.4%
     - ``p9_lane_schedule.rst``
   * - P9
     - ``16da60d``
     - whole sign-off, open on the listed rate
     - +0.456 (sign-off +0.168)
     - 0
     - +0.058 (sign-off +0.080)
     - none
     - 0 (sign-off deck 0)
     - 2.595
     - 63.2%
     - ``p9_lane_schedule.rst``
   * - E1
     - ``16da60d``
     - ECO round 1 on P9 at 7.843 ns, whole sign-off
     - +0.456 (sign-off +0.168 at 7.843 ns; register to register +0.591)
     - 0
     - +0.102 (sign-off +0.080)
     - none
     - 0 (sign-off deck 0)
     - 2.596
     - 63.2%
     - ``e1_eco_round_1.rst``
   * - P10
     - ``cdffa13``
     - register bank gates, reset synchronizers at their ports; whole sign-off, open on the listed rate
     - +0.618 (sign-off +0.400; register to register +1.190)
     - 0
     - +0.078 (sign-off +0.083)
     - 17 tracks on 11 edges, cleared by the router
     - 0 (sign-off deck 0)
     - 2.510
     - 61.9%
     - ``w2_release_1_1.rst``
   * - E2
     - ``ee65257``
     - ECO round 1 on P10 at 7.843 ns with the measured margins, whole sign-off
     - +0.411 (sign-off +0.193 at 7.843 ns; register to register +0.870)
     - 0
     - +0.129 (sign-off +0.108)
     - none
     - 0 (sign-off deck 0)
     - 2.515
     - 62.0%
     - ``w2_release_1_1.rst``
   * - E3
     - ``eb1fa74``
     - ECO round 1 on P10 at 7.407 ns (135 MHz grade), whole sign-off; the database of E2, bit for bit
     - +0.411 (sign-off +0.193 at 7.407 ns; register to register +0.434)
     - 0
     - +0.129 (sign-off +0.108)
     - none
     - 0 (sign-off deck 0)
     - 2.515
     - 62.0%
     - ``e3_grade_135.rst``
   * - P11
     - ``23df638`` with the west pocket limited to 40% and 66 spare clusters
     - global route
     - +0.328
     - 0
     - +0.032
     - 1 track on 1 edge at the gap between lanes 3 and 4; the west pocket emptied, its mouth 94% full
     - not routed
     - 2.522
     - 62.1%
     - ``p14_spares.rst``
   * - P12
     - as P11, soft blockage over the west pocket, clusters centred
     - global route
     - +0.367
     - 0
     - +0.069
     - 2 tracks on 2 edges at the mouth of the gap between lanes 3 and 4
     - not routed
     - 2.535
     - 62.3%
     - ``p14_spares.rst``
   * - P13
     - ``165f78c``
     - detailed route and GDS, project checks and part of the sign-off; 1,731 cells beyond the spares' reach
     - +0.611
     - 0
     - +0.083
     - none
     - 0
     - 2.533
     - 62.3%
     - ``p14_spares.rst``
   * - P14
     - ``192bee5``
     - base of release 1.3: spare cells, no pocket logic; whole sign-off
     - +0.604 (sign-off +0.441)
     - 0
     - +0.059 (sign-off +0.072)
     - none
     - 0 (sign-off deck 0)
     - 2.536
     - 62.3%
     - ``p14_spares.rst``
   * - E4
     - ``192bee5``
     - ECO round 1 on P14 at 7.843 ns, whole sign-off
     - +0.526 (sign-off +0.359)
     - 0
     - +0.130 (sign-off +0.102)
     - none
     - 0 (sign-off deck 0)
     - 2.542
     - 62.4%
     - ``p14_spares.rst``
   * - E5
     - ``192bee5``
     - ECO round 1 on P14 at 7.407 ns (135 MHz grade), project checks; E4's cells and netlist, one net routed
       otherwise; whole sign-off stopped
     - +0.526
     - 0
     - +0.130
     - none
     - 0
     - 2.542
     - 62.4%
     - ``p14_spares.rst``
   * - P15
     - ``717df35``
     - detailed route and GDS, repaired RTL
     - +0.412
     - 0
     - +0.078
     - 5 tracks on 4 edges over the adjusted capacity, none over the real tracks
     - 0
     - 2.551
     - 62.5%
     - ``p15_p17_repairs.rst``
   * - P16
     - ``717df35``, both south-row ends blocked
     - global route, stopped
     - -8.403 at the clock tree step
     - -49.29
     - -0.411
     - stopped
     - not routed
     - 2.549
     - 62.5%
     - ``p15_p17_repairs.rst``
   * - P17
     - ``56446ed``
     - base of release 1.4; whole sign-off
     - +0.549 (sign-off +0.421)
     - 0
     - +0.067 (sign-off +0.057)
     - none
     - 0 (sign-off deck 0)
     - 2.567
     - 62.8%
     - ``p15_p17_repairs.rst``
   * - E6
     - ``56446ed``
     - ECO round 1 on P17 at 7.843 ns, whole sign-off
     - +0.432 (sign-off +0.301)
     - 0
     - +0.129 (sign-off +0.100)
     - none
     - 0 (sign-off deck 0)
     - 2.571
     - 62.8%
     - ``p15_p17_repairs.rst``
   * - E7
     - ``56446ed``
     - ECO round 1 on P17 at 7.407 ns (135 MHz grade), whole sign-off
     - +0.432 by the round's report, equal to E6's (sign-off +0.301)
     - 0
     - +0.129 (sign-off +0.100)
     - none
     - 0 (sign-off deck 0)
     - 2.571
     - 62.8%
     - ``p15_p17_repairs.rst``

Function runs
-------------

The sign-off command's ``--only lock,design,bench,mutants`` passed at commit ``3470a28``, in a clean clone
run of ``.ci/run`` (bench 188 s, mutants 722 s at twelve jobs). The ten runs took 225 s together, over the
40 s that keeps gate simulation and mutants quick, because the workload run is slow at 0.2377 pixels a
clock. Six mutants survived, each still without a test that catches it:

.. code-block:: text

   survivor 13 (all): rtl/mtb_clock_gate.sv:10: gen_lane[2].u_lane.u_clock_gate.enable stuck at 1
   survivor 22 (all): rtl/mtb_row_tree.sv:790: bit 1 of the value after 'state <= R_RELEASE_ABOVE;' inverted
   survivor 26 (all): rtl/mtb_row_tree.sv:488: gen_lane[4].u_lane.u_row_tree.state[2] inverted in
     'R_END_CLOSE: begin', in the logic of gen_lane[4].u_lane.u_row_tree.command_right_next
   survivor 91 (control): rtl/mtb_merge.sv:552: 'command_valid && command_op != OP_CREATE' stuck at 0
     as the condition of 'if (command_valid && command_op != OP_CREATE) begin'
   survivor 100 (control): rtl/mtb_retire.sv:341: gen_lane[1].u_lane.u_retire.entry_valid is never reset
   survivor 109 (control): rtl/mtb_ring.sv:272: u_ring.launch_commit inverted as the condition of
     'end else if (launch_commit) begin', in the logic of u_ring.held_height

The same clean run placed the design with the figures of P2 (setup WNS +0.726 ns, 17 of 17 floorplan checks)
and passed the early sign-off run (lock, sdc, constrained, exceptions) on the placed DEF.

Survivors 22 and 109 now have checks: the overflow run adds a frame that exhausts lane 1's IDs between two
seams, and the resets run leaves an uncommitted height in the staging set across the reload. Each check was
seen to fail on its mutant, edited into a scratch copy of the RTL, and to pass on the design. Survivors 13,
26, 91 and 100 change nothing that the ports can show. 13 holds a lane's clock gate open while the lane is
idle. 26 and 91 change an assignment that always repeats a value the register already holds, and 100 drops
the reset of sort-buffer flags that are cleared before any read. These four were argued from the RTL and
simulated together in one build, not one at a time.

A clean clone run of ``.ci/run`` at commit ``0b7e53a`` took 36 minutes and passed: bench 176 s, mutants 565 s
with the four survivors above (22 and 109 are now caught), placement as in P2, floorplan check 17 of 17, the
early run, the flow to GDS, and the sign-off command's slack (42 of 42, setup +0.029 ns, hold +0.065 ns) and
routing (6 of 6) checks on the routed layout.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 565 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  routing      6 of 6 items passed, 773 s
   figures: wire_length_um=8.8711e+06 period_ns=8.163 setup_slack_ns=0.028978 hold_slack_ns=0.0647

A clean clone run of ``.ci/run`` at commit ``bf0ab46``, with an empty HOME, took 32.5 minutes and passed:
bench 14 of 14, coverage 3 of 3, mutants 2 of 2 (481 s at twelve jobs), the reset checks and their failing
runs, placement and the floorplan check, the early run, the flow to GDS, the sign-off command's structure,
crossings, electrical, slack and routing checks, the scan shift simulation, the equivalence proof and the
target check, each with its failing run. It rebuilt the layout of P8 bit for bit (the same routed DEF), and
the slack check gave P8's figures (setup +0.440 ns, hold +0.034 ns). Later commits add the congestion map,
documents and [[retimed]] entries of the sign-off configuration, none of which CI's runs read but for the
configuration's syntax.

The whole run on P8 (48 minutes at eight jobs) caught 29 of 30 mutants and 18 of 20 in control logic; the
three survivors are 26, 91 and 100 above (13 is no longer drawn).

The whole run on P9 caught 27 of 30 mutants and 18 of 20 in control logic, against bars of 85% and 70%.
Five survived, and each changes only when something happens, not what the ports see, so no run of the
testbench can catch it as it stands. 8 holds a lane's stack SRAM clock gate open, which costs only power.
26 makes the retirement's find-first think that a group holds several candidates, which costs scan clocks.
91 stops the merge engine from starting an alias chain early. 31 gives the end-of-row closings the column
before the column register as their right column, which is the same value, since that register stands one
past the last column by then. 107 leaves a register of the early take without a reset,
although it is written in every clock before it is read. 26 and 91 would fail a check of each lane's clocks
against the schedule model, which predicts them exactly (``tests/test_schedule.py``), but the testbench
asserts no clock count, so they stay listed. These were argued from the RTL. Three were then run on the
workload test of P9's mutant bench: 26 raised lane 1's clocks a pixel from 19.991 to 20.211, and 8 and 91
left every figure of the run unchanged; 31 and 107 were not simulated.

A clean clone run of ``.ci/run`` at commit ``5d249a5``, with an empty HOME, passed in 40.6 minutes, beside the
ECO's whole sign-off run on the same machine: bench 15 of 15, coverage 3 of 3 and mutants 2 of 2 (685 s),
the reset checks, placement and the floorplan check, the early run, the flow to GDS, the sign-off
command's structure, crossings, electrical, slack and routing checks, the scan shift simulation, the
equivalence proof and the target check, each with its failing run. It rebuilt P9's routed DEF bit for bit.
Later commits change documents only. Its time is over the 30-minute aim; the mutants and the routing check
take most of it.

After the review's rows became a frame of ``test=shapes``, a second clean clone run at commit ``037a960``
passed in 46.1 minutes, beside the base's release run, and again rebuilt P9's routed DEF bit for bit.

With ``make ci`` running the testbench, coverage and mutants beside the flow, a clean clone run of
``.ci/run`` at commit ``bfbda58``, with an empty HOME, passed in 61.9 minutes on a newly started machine
that it shared with the clean checkout's ``make signoff`` below: bench 15 of 15, coverage 3 of 3 and
mutants 2 of 2 (814 s, beside the flow), the layout side as before, with the routing check taking 1,942 s,
and ``ci: bench exit 0, layout exit 0``. It rebuilt P9's routed DEF bit for bit. Its time, taken on a
shared machine, says nothing firm about CI's own; the routing check is now the longest step.

Release 1.0: ``make signoff SIGNOFF_JOBS=12`` from a clean checkout of commit ``bfbda58`` rebuilt both
revisions, passed the project's own checks on both and ended ``SIGNOFF OPEN`` for the base (28 passed)
and the ECO (29 passed), open on the rate alone, with every figure the same as runs P9 and E1
(``r1_release_1_0.rst``).

Release 1.1: the whole run on P10 caught 28 of 30 mutants and 18 of 20 in control logic. The
survivors are 9 (a lane's stack SRAM clock gate held open, which costs only power), 28 (the retirement's
find-first taking a group for several candidates, which costs clocks), 91 (as before) and 107 (a merge engine
flag without a reset, written before it is read); none lies in the new bank gates. A clean clone run of
``.ci/run`` at commit ``cf692e7`` drew the same four. Each figure in the README and the run records names the
run that drew its survivors, because a survivor set can change between runs where a proof of equivalence is
undecided: the whole run of P9 drew 8, 26, 31, 91 and 107, while ``make signoff`` from a clean checkout of
``82d12ef`` drew 8, 14, 26, 91 and 107, with survivor 14 (``u_config_sync.u_sync_status_seen.data_out`` never
reset) in place of 31.

``.ci/run`` in a clean clone of commit ``cf692e7``, with an empty HOME, passed in 26.2 minutes (1,572 s) on a
machine that it shared with the base's whole sign-off run: bench 15 of 15 (the runs took 98 s), coverage 3
of 3, mutants 2 of 2 (596 s), the layout side with the routing check at 581 s, and ``ci: bench exit 0,
layout exit 0``. It rebuilt P10's routed DEF and ODB bit for bit.

Release 1.1: ``make signoff SIGNOFF_JOBS=12`` from a clean checkout of commit ``d334f44``, beside the lock,
rebuilt both revisions bit for bit, passed the project's own checks on both and ended ``SIGNOFF OPEN`` for
the base (29 passed) and the ECO (30 passed), open on the rate alone, with the lock and record checks passed
and the figures of runs P10 and E2 (``r2_release_1_1.rst``, 1 h 40 min).

Release 1.2: ``make signoff SIGNOFF_JOBS=12`` from a clean checkout of commit ``e525ec6`` (the build inputs of
the release commit ``fd3b716``), beside the lock, rebuilt the three revisions bit for bit, passed the
project's own checks on the three layouts and ended ``SIGNOFF OPEN`` for the base (29 passed), the ECO (30)
and the 135 MHz grade (30), open on the rate alone, with the lock and record checks passed and the recorded
figures of P10, E2 and E3 (``r3_release_1_2.rst``, 4 h 40 min on a shared machine). The same record gives
the run of the kit's extra DRC rules on the base, which did not finish: two of its six parts found 0
markers, and three were ended for lack of memory beside the clean run.

``.ci/run`` in a clean clone of commit ``e525ec6``, with an empty HOME, passed (``ci: bench exit 0, layout
exit 0``, exit 0) but took 59.5 minutes (3,572 s) with the machine to itself, over the 30-minute mark: the
sign-off command's routing check alone took 1,554 s, against 581 s at commit ``cf692e7``, while the bench
(333 s), coverage and mutants (777 s) stayed near their earlier times. An earlier clone of the same commit,
on a machine shared with two whole runs, took 69 minutes. In the routing check's folder, the export of the
nets took 7 minutes (11:28 to 11:35), and then six tile checks ran one after another, about 3 minutes each
on 4 threads (11:35 to 11:54), with ``-j 12`` given; the flow before it and the project's checks after it
took 15 and 18 minutes, against about 13 together in the earlier run. Why this machine ran so much slower than
the one of commit ``cf692e7`` was not found; bringing CI back under 30 minutes is open.

Release 1.3: ``make signoff SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record`` from a clean checkout of commit
``192bee5``, beside the lock, rebuilt the three databases of the working build bit for bit, passed the
project's own checks on the three layouts and recorded the figures of P14, E4 and E5 in ``signoff.csv``. The
base's run ended ``SIGNOFF FAIL`` on the extraction of one spare tie net alone, before that item was listed
as a fault of the tool; the ECO's and the grade's runs, started by hand in the same checkout after the row,
ended, for the ECO, ``SIGNOFF OPEN mtb-eco (not signed off): 28 passed; open: parasitics, goals``; the
grade's run was stopped three minutes in, to leave the machine to a timed CI run (``p14_spares.rst``).

Release 1.4: the three databases of P17, E6 and E7 were built from commit ``dc7a9be``, and a clean
checkout of it rebuilt them bit for bit. The whole runs, one after another on that build with ``--record``,
ended ``SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals`` for the base (101 minutes),
``SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals`` for the ECO (110 minutes) and ``SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals`` for the grade (97 minutes) (``p15_p17_repairs.rst``).

Release 1.4, the equivalence proof's broken copy: on P17's routed netlist the old change, the first two-input
NAND that fed only registers driving ports through buffers alone, fell before the ring's output byte, and the
proof of that copy, with the job of ``make eqcheck``, ended with no answer (exit 2, 126 s). From commit ``2218e39`` to ``023cb52`` the step also passed on exit 2, so CI at
``023cb52`` passed (2,149 s) with the step passing on no answer. Copies tried on P17, each proved with the
same job: a NAND in the hold path of ``u_formatter.out_data[10]``, which has no reset, exit 2; the buffer
from ``u_formatter.out_data[71]`` (no reset) to ``m_axis_rec_tdata[100]`` turned into an inverter, exit 2 in
116 s, which the step with its exit rule of ``5a5817f`` failed; the buffer before ``s_axis_pix_tready``
(register with reset) turned into an inverter, exit 1 in 43 s. Since ``5a5817f`` the step changes the first
buffer that drives an output port from a register with a reset, ``output18910`` before ``m_axis_rec_tlast``
on P17, and passes on exit 1 alone: exit 1, first difference ``m_axis_rec_tlast``, 38 s.

Release 1.4: ``.ci/run`` in a clean clone of commit ``43a6460``, with an empty HOME and the machine to itself,
passed in 2,384 s (39.7 minutes, exit 0). Steps, by start: bench 1,138 s, test 91 s and synthesis 39 s from
0:00; floorplan 27 s, placement 82 s; clock tree 274 s beside the floorplan check (76 s), its broken copy
(87 s) and the early run (274 s); global route 141 s, route 109 s, GDS 78 s; then from 12:31 the routing
check 1,632 s beside slack and electrical 601 s, the equivalence proof 39 s and its broken copy 50 s
(``output18910`` changed, the difference found), the scan shift 65 s and its broken copy 31 s, and the
target check 341 s and its broken copy 348 s. The routing check ended last, at 39:43.

Release 1.3: CI runs each make target as a step of its own, side by side where their inputs allow, and
prints each step's start and length (``scripts/ci_step.sh``). The time went, at commit ``e525ec6``, to a
serial chain: the floorplan check and the early run held up the clock tree for 4 minutes, the routing check
waited 5 minutes for the memory that slack and electrical held in the same sign-off run, and the equivalence
proofs and target checks ran one after another for 18 minutes after it. The routing check itself runs the
router's checker on three strips one after another at four threads, about 3 minutes each, and again at a
second tile size, because the first size reports false markers at the tiles' edges on this layout; its
export and these six strips take about 17 minutes. The run at commit ``cf692e7`` (581 s in the routing check)
matches one tile size alone, which points to an earlier version of the sign-off command, not verified. Two
clean clones of the reordered CI passed in 25.9 and 25.0 minutes (1,549 and 1,499 s in ``make ci``), on a
machine shared with a flow run and a whole sign-off run, so the figures are upper bounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Start, first run
     - Length, first run
     - Length, second run
   * - bench (lock, design, bench, coverage, mutants)
     - 0:00
     - 909 s
     - 969 s
   * - synthesis, floorplan, placement
     - 0:00
     - 94 s
     - 93 s
   * - floorplan check, early run (beside the tree)
     - 1:36
     - 40 s, 225 s
     - 26 s, 171 s
   * - clock tree, global route, route, GDS
     - 1:34
     - 388 s
     - 379 s
   * - routing check
     - 8:02
     - 1,067 s
     - 1,027 s
   * - slack, electrical, structure, crossings
     - 8:02
     - 605 s
     - 677 s
   * - equivalence proof and its broken copy
     - 8:02
     - 22 s, 423 s
     - 28 s, 413 s
   * - target check and its broken copy (after slack and electrical)
     - 18:07
     - 263 s, 242 s
     - 203 s, 195 s

The flow and the routing check, about 25 minutes in a row, now set CI's time. Every failure condition of
the earlier CI is still a step: unconstrained endpoints and unmatched constraints in the early run, illegal
macros and supply pins in the floorplan check, opens, shorts and router violations in the routing check,
negative slack in the slack check, and the equivalence proof of the routed netlist. The floorplan check's
broken copy (spare cells missing) was added after these two runs.

``.ci/run`` in a clean clone of commit ``366814f`` (the scripts and build inputs of release 1.3), with an
empty HOME and the machine to itself, passed in 1,575 s (26.3 minutes; ``make ci`` 1,572 s, exit 0). The
steps, by start: test 71 s, bench 745 s and synthesis 23 s from 0:00; floorplan 17 s, placement 56 s; clock
tree 112 s beside the floorplan check (37 s), its broken copy (39 s) and the early run (186 s); global route
82 s, route 88 s, GDS 77 s; then from 7:35 the routing check 1,117 s, beside slack and electrical 423 s,
the equivalence proof 37 s and its broken copy 89 s, the scan shift 49 s and its broken copy 36 s, and the
target check 305 s and its broken copy 291 s. The routing check ended last, at 26:12.

The testbench's eleven runs take 152 to 179 s of processor time in the bench check, against the sign-off
command's 40 s mark. The workload run alone takes 56 s, since it simulates 5 ms of the sustained workload;
frames take 25 s and backpressure 17 s. Of the bench check's wall time, the C++ compile of the simulator's
model takes most (166 s of 294 s).
