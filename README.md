# Clearwing-MTB: streaming max-tree builder

`mtb` is the block of a smart-camera SoC that turns the ISP's 8-bit monochrome stream into the max-tree of
every frame, as a stream of 128-bit node records for on-chip area and shape filtering. Five lanes build the
tree of one 256-column stripe each, seam recorders log the joins across stripes, and a 256-bit AXI4-Stream
carries the records out. The block is one flat level in IHP SG13G2 with 20 SRAM macros. It ships in three
revisions of one routed base: the base, closed at 122.5 MHz, the timing ECO at 127.5 MHz, and a 135 MHz
grade, the ECO's layout signed off at 7.407 ns.

![Routed layout, run P14](doc/images/mtb_routed.jpg)

The block is **not signed off**. The current release is 1.3, made at commit `b6a9f7c`. It builds a new base
(run P14) that carries 104 clusters of spare cells for later metal-only fixes and keeps logic out of the
band's dead-end pockets, which clears the global route's overflow of release 1.2 (17 tracks on 11 edges, now
none). The timing ECO at 127.5 MHz (E4) and the 135 MHz grade (E5) are the same round, rerun on that base.
The sustained rate, 0.255 pixels a clock against 2.0, stays listed in `signoff/pending` with its cause
(specification, "Lane schedule and throughput"). A second item is open in all three revisions: the sign-off
command's extraction reads one tie net of an unused spare cluster as open, while the same command's LVS
and routing trace and the flow's own extraction find it whole, so it stands in `signoff/pending` as a fault
of the tool (`runs/p14_spares.rst`). `make signoff` from a clean checkout of `192bee5` beside the lock, with
`SIGNOFF_RECORD=--record`, rebuilt the three databases, passed the project's own checks on the three
layouts and wrote the sign-off figures below. Its base run ended `SIGNOFF FAIL mtb (not signed off): 27
passed; failed: parasitics; open: goals` before the row was added, and the ECO's run, with the row, ended
`SIGNOFF OPEN mtb-eco (not signed off): 28 passed; open: parasitics, goals`. The grade's whole run was not
made: it was stopped three minutes in, since it could not end before this release had to land, and the
machine went to a timed CI run instead (`runs/p14_spares.rst`). The grade's project checks passed. `doc/release.rst` lists what ships, the
checksums of the routed databases and every open item. Releases 1.0 (`bfbda58`), 1.1 (`d334f44`) and 1.2
(`fd3b716`) stay buildable from their commits.

## Targets and results

The table is of release 1.3. Base figures come from run P14, ECO figures from round E4 on that base and grade
figures from round E5 on the same base, all at commit `192bee5`. Sign-off figures come from the whole runs of
`make signoff SIGNOFF_RECORD=--record` in a clean checkout of that commit (`runs/signoff.csv`), and the
project's own checks from `make check-floorplan`, `make targets`, `make scan-shift`, `make eqcheck`, `make
reset-x-netlist`, `make eco-touched` and their ECO and grade twins on the same layouts
(`runs/p14_spares.rst`). Release 1.2's figures are in its own release notes at commit `fd3b716`. The RTL is
frozen at commit `232b2fc` (specification, section "RTL freeze"). The block is one flat level, so the
sign-off command's timing is its flat timing.

| Target | Specification | Base, 122.5 MHz (P14) | ECO, 127.5 MHz (E4) | 135 MHz grade (E5) | Status |
| --- | --- | --- | --- | --- | --- |
| Core clock | 8.163 ns base, 7.843 ns ECO, 7.407 ns grade; setup uncertainty 0.24 ns, 5% OCV, hold at slow and fast | setup WNS +0.441 ns slow (a scan input under its 22 ns bound), +1.703 typical, +2.430 fast; hold WNS +0.178 slow, +0.115 typical, +0.072 fast; TNS 0 | setup WNS +0.359 ns slow, +1.658 typical, +2.404 fast; hold WNS +0.311 slow, +0.190 typical, +0.102 fast; TNS 0 | whole sign-off not run (below); the round's own extraction at 7.407 ns: setup WNS +0.526 ns slow, hold WNS +0.130 ns fast, TNS 0 | met on the base and the ECO; grade not signed off |
| Shift mode | 25 MHz, every clock gate open | setup WNS +13.399 ns slow; hold WNS +0.072 ns fast; TNS 0 | setup WNS +13.399 ns slow; hold WNS +0.102 ns fast; TNS 0 | not run in sign-off | met on the base and the ECO |
| ECO share | at most 4% of instances touched | - | 789 of 146,704 (0.54%): 695 hold buffers added, 94 cells resized, none moved or removed, no spare touched (`make eco-touched`) | 789 of 146,704 (0.54%), the same edits as E4 (`make eco-touched-135`) | met |
| Outline | 3.5:1, under 7 mm2; 6,810,000 um2 at RTL freeze | 4882.08 x 1394.82 um, 6.810 mm2, aspect 3.500 | the same | the same | met |
| Utilization | 62% | 60.96% placed, 62.32% routed | 62.41% routed | 62.41% routed (the flow's figure; the ECO's placement) | met |
| Cells | about 103,000; planned 125,000 synthesized at five lanes (specification, "Planned size") | 124,352 synthesized, 146,684 routed, spares included | 147,379 routed | 147,379 routed, as the ECO | as planned |
| Spare cells | about 1% of instances, every cell within 250 um of each kind (specification, "Spare cells") | 104 clusters, 2,184 instances (1,664 spares and 520 tie cells, 1.5%), 30,760 um2 (0.46% of the core); farthest cell 231 um from a spare of its kind (`make check-floorplan`) | the same, none touched | the same, none touched | met |
| SRAM macros | 20 | 20 | 20 | 20 | met |
| Sustained rate | 2 pixels a clock | 0.2551 pixels a clock (bench workload) | the same netlist function | the same netlist function | missed, listed |
| Static IR drop | 3% a rail | VDD 0.164% (1.97 mV), VSS 0.075%, fed at the chip's TopMetal2 crossings | VDD 0.171% (2.05 mV), VSS 0.079% | not run | met on the base and the ECO |
| Power | at most 141.5 mW base, 147.3 mW ECO, 107.0 mW at 135 MHz, on the workload at the typical corner | 93.2 mW: clock 24.8, registers 45.8, logic 3.4, macros 19.2 | 97.0 mW: clock 25.8, registers 47.7, logic 3.6, macros 19.9 | not run | met on the base and the ECO |
| DRC and LVS | no violation, no waiver | DRC 0 markers (main rules; the extra rules not run, density not checked), LVS 13 of 13, 0 opens and shorts | DRC 0 markers (the same rules), LVS 13 of 13, 0 opens and shorts | not run | met on the main rules; extra rules open |
| Routing | no overflow, no router violation | global route ends with no overflow (17 tracks on 11 edges at P10; map in `doc/images/mtb_congestion.png`); router 0 violations; sign-off routing 6 of 6 | router 0 violations; sign-off routing 6 of 6; frozen 6 of 6 | router 0 violations; sign-off not run | met |
| Parasitics | every loaded net extracted | 145,575 of 145,576 nets; one tie net of spare cluster c054 read as open (tool fault, listed) | the same net | the same net | open, listed |
| Scan | ten chains within 1%, lockup latches | 10 chains of 2,218 to 2,219 flops, 10 lockup latches, spare flops in none; shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | met |
| Clock tree | gates balanced, SRAM clocks 0.6 to 1.0 ns early | `make targets` 186 of 186 | tree unchanged; `make targets-eco` 186 of 186 | tree unchanged; `make targets-eco-135` 186 of 186 | met |
| Equivalence | routed netlist equal to the RTL | `make eqcheck` proved; sign-off equiv 6 of 6 and rtl 6 of 6 | `make eqcheck-eco` proved; sign-off equiv 6 of 6 and rtl 6 of 6; frozen 6 of 6 | `make eqcheck-eco-135` proved; sign-off not run | met |
| Reset | no control output unknown after reset | `make reset-x` and `reset-x-netlist`: 0 unknown | `make reset-x-eco`: 0 unknown | `make reset-x-eco-135`: 0 unknown | met |
| Testbench | eleven runs, self-checking | 15 of 15 items on the RTL (runs 156 s), gate simulation 22 of 22 on the synthesized and routed netlists | 15 of 15 on the RTL, gate simulation 22 of 22 | sign-off not run | met, run time open |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches | - | - | met |
| Mutants | 85% and 70% caught | 28 of 30 and 18 of 20; survivors 9, 28, 91, 107 (`runs/README.rst`) | - | - | met |

The sustained rate is the main open item. A lane needs about 20 clocks a pixel on the workload against the
budget of 2.5: noise makes a row node for about every 1.5 pixels, and the workload needs about 3.9 dependent
node table reads a pixel at three clocks each through the node table's single port, the kit having no
two-port 512 x 64 SRAM. The lane designs that were timed, and why none fits the outline, are in the
specification, "Lane schedule and throughput".

Also open: the grade's whole sign-off run, which was not made for release 1.3; the sign-off extraction's
reading of one spare tie net (above); the release runs, which fail on
the open rate; the density rules, which the sign-off leaves out (no metal fill is drawn); the kit's extra DRC
rules, which have no result on any revision of release 1.3 (they were not run: each part needs a machine
with no other run, and the three whole sign-off runs took the session's time); four mutant survivors that
change only timing or power (`runs/README.rst`); the testbench's run time (156 s in the base's whole run,
against the sign-off command's 40 s mark, set mostly by the workload run, which simulates 5 ms, and by the
C++ compile); and `make congestion`, which needs OpenROAD's interface off screen and is not in CI. CI
(`.ci/run`, with an empty HOME) passed in 26.3 minutes (1,575 s) in a clean clone of `366814f`, whose
scripts and build inputs are the release's, with the machine to itself: the flow to GDS took 8 minutes
and the sign-off's routing check 19 minutes after it, beside the other checks (`runs/README.rst`).

## Building and testing

The test command is

    make ci

It runs the model's tests (including whole frames stitched from the records alone, short frames among
them, and the schedule model against the RTL's clocks) and checks the committed cases against the model,
runs the testbench, coverage and mutants through the sign-off command (`signoff run signoff/mtb.toml --only
lock,design,bench,coverage,mutants`), and builds and checks the layout. The four-state reset check runs on
the RTL and on the synthesized netlist. Synthesis, floorplan and placement are followed by the floorplan
check (which also holds the spare cells to their count, completeness and reach) and the early sign-off run
on the placed layout, beside the clock tree, routing and GDS. On the routed
layout the sign-off command's routing check (`make routing`) runs beside its slack, electrical, structure and
crossings checks (`make routed`), the scan shift simulation, the equivalence proof of the routed netlist
against the RTL, and the utilization and clock target check. The floorplan check, the scan shift simulation,
the equivalence proof, the target check and the reset check each have a run that must fail on a broken
input.

Each of these steps is one make target. A step starts once the steps whose results it reads have ended, so
the testbench and the model's tests run beside the flow. The target checks also wait for the slack and
electrical run, so that the checks of the routed layout fit in memory together. The flow and the routing
check set the wall time, so the other steps run at a lower priority, apart from the equivalence proofs, whose budget is in wall time.
Every step prints a line when it starts, and its log and length when it ends, and `make ci` closes with a
table of the steps by start time. You find each step's log in `build/ci/`. A failed step fails `make ci`,
and the steps that had not started by then are listed as not run.

`make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route` and `make gds`
run one stage each, and a stage is redone only when the content of its inputs changes. `make eco` builds the
base and then the ECO database, and `make eco-135` the 135 MHz grade's (`eco/README.rst`); `make
eco-touched` and `make eco-touched-135` count the instances that each touched against the 4% limit. `make
views` writes the hand-off views of the three revisions (GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and the SDC of each mode) into `build/views/`, `build/views/eco/` and `build/views/eco_135/`.
`make signoff` runs the project's own checks on the three layouts and then the whole sign-off of the base,
the ECO and the grade, one after the other; `make signoff-eco` and `make signoff-135` run one alone.
`signoff run signoff/mtb_drc_extra.toml --only drc` runs the kit's extra DRC rules on one layout (`-D
layout=FOLDER`).
`make timing-groups` (and `make timing-groups-135`) gives the worst path of each path group and the
endpoints near failing,
`make congestion` draws the global route's congestion map and `make picture` the layout picture into
`doc/images/`, `make floorplan-report` writes `doc/floorplan.rst`, and `make pin-order` writes the pin order
table that the floorplan reads. `make spare-table` writes the table of spare cell clusters by region, with
each cluster's centre, from the routed base's DEF into `doc/spares.rst`, which the integration notes include.
`make model` runs the brute-force comparison and prints the model's
workload figures, and `make cases` writes `tests/cases/` again. `make bank-activity` counts, on the
workload, the clocks in which each large register bank changes, and `scripts/power_breakdown.py` splits the
sign-off power check's instance table by unit, kind, clock tree level and register bank.

The project needs the machine's sign-off command `signoff`, the team's synthesis, place-and-route,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD and its flow scripts with the
`ihp-sg13g2` platform, Verilator, Yosys, KLayout and Python 3 with pytest. Only `SIGNOFF PASS` from
`signoff run signoff/mtb.toml` (and `signoff/mtb_eco.toml` for the ECO, `signoff/mtb_135.toml` for the
grade) signs a revision off.

## Contents

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, the scan shift bench and the four-state reset bench |
| `model/` | Python reference model, schedule model, brute-force check, case generator, workload figures |
| `tests/` | model tests, the generated cases and the reset check's patches |
| `constraints/` | SDC for the `func` and `shift` modes, and the `func` SDC at 127.5 and 135 MHz |
| `flow/` | flow settings, the pin order, and the floorplan, macro, pin, grid, scan, clock tree, routing and view scripts |
| `eco/` | the timing ECO's round script and settings, for 127.5 and 135 MHz |
| `tools/` | the binding to the team's tools and the checks that run them |
| `scripts/` | the floorplan check and description, the target check, the timing groups, the ECO's touched count, the scan check, the feed point writer, the power breakdown, the bank activity monitor, the layout picture and the congestion map |
| `signoff/` | sign-off configurations of the base, the ECO and the grade, the extra DRC run, shared settings, locked limits, feed points and the open items |
| `doc/` | specification, interface, floorplan, integration notes, verification plan and design review |
| `runs/` | runs table, run records and the recorded sign-off figures |
