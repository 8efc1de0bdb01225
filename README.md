# Clearwing-MTB: streaming max-tree builder

`mtb` is the block of a smart-camera SoC that turns the ISP's 8-bit monochrome stream into the max-tree of
every frame, as a stream of 128-bit node records for on-chip area and shape filtering. Five lanes build the
tree of one 256-column stripe each, seam recorders log the joins across stripes, and a 256-bit AXI4-Stream
carries the records out. The block is one flat level in IHP SG13G2 with 20 SRAM macros. It ships in three
revisions of one routed base: the base, closed at 122.5 MHz, the timing ECO at 127.5 MHz, and a 135 MHz
grade, the ECO's layout signed off at 7.407 ns.

![Routed layout, run P17](doc/images/mtb_routed.jpg)

The block is **not signed off**. The current release is 1.4, made at commit `ee03663`. It lays out a
new base (run P17) for three RTL repairs: a commit written during a core reset is now in the set that the
first frame after the reset uses (`doc/interface.rst`, "Resets"), a pixel that needs no node table access
costs one clock (the row map queue of the vertical merge has eight entries), and neither crossing's held
words has a reset that could tear them while the other side copies them. The shift-mode SDC view is now
written from each routed database with every budget resolved, so it reads on its own. The timing ECO at 127.5 MHz (E6) and the 135
MHz grade (E7) are the same round, rerun on the new base. The base's whole sign-off run ended `SIGNOFF OPEN
mtb (not signed off): 28 passed; open: goals`, the ECO's `SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals` and the grade's `SIGNOFF OPEN mtb-135 (not signed off): 29 passed; open: goals` (110 and 97 minutes). The one open item in these runs is the
sustained rate, 0.255 pixels a clock against 2.0, listed in `signoff/pending` with its cause (specification,
"Lane schedule and throughput"). The sign-off extraction's fault on one spare tie net of release 1.3 does not
occur on the new layouts, and its rows are removed. The ECO passed its frozen check (6 of 6) and its power goal. `doc/release.rst` lists what ships, the
checksums of the routed databases and every open item. Releases 1.0 (`bfbda58`), 1.1 (`d334f44`), 1.2
(`fd3b716`) and 1.3 (`b6a9f7c`) stay buildable from their commits. The repairs went into the new layout
directly, so no ECO or metal-change script of them exists.

## Targets and results

The table is of release 1.4. Base figures come from run P17, ECO figures from round E6 on that base and grade
figures from round E7 on the same base, all built from commit `dc7a9be` (a clean checkout of it rebuilt the
three databases bit for bit). Sign-off figures come from the whole runs of `signoff run ... --record` on that
build (`runs/signoff.csv`), and the project's own checks from `make check-floorplan`, `make targets`, `make
scan-shift`, `make eqcheck`, `make reset-x-netlist`, `make eco-touched` and their ECO and grade twins on the
same layouts (`runs/p15_p17_repairs.rst`). Release 1.3's figures are in its own release notes at commit
`b6a9f7c`. The RTL is frozen at commit `717df35` (specification, section "RTL freeze"). The block is one flat
level, so the sign-off command's timing is its flat timing.

| Target | Specification | Base, 122.5 MHz (P17) | ECO, 127.5 MHz (E6) | 135 MHz grade (E7) | Status |
| --- | --- | --- | --- | --- | --- |
| Core clock | 8.163 ns base, 7.843 ns ECO, 7.407 ns grade; setup uncertainty 0.24 ns, 5% OCV, hold at slow and fast | setup WNS +0.421 ns slow, +1.707 typical, +2.434 fast; hold WNS +0.200 slow, +0.110 typical, +0.057 fast; TNS 0 | setup WNS +0.301 ns slow (a scan input under its 22 ns bound), +1.630 typical, +2.396 fast; hold WNS +0.307 slow, +0.171 typical, +0.100 fast; TNS 0 | setup WNS +0.301 ns slow (the same scan input), hold WNS +0.100 ns fast; TNS 0 | met |
| Shift mode | 25 MHz, every clock gate open | setup WNS +12.829 ns slow; hold WNS +0.057 ns fast; TNS 0 | setup WNS +12.828 ns slow; hold WNS +0.100 ns fast; TNS 0 | setup WNS +12.828 ns slow; TNS 0 | met |
| ECO share | at most 4% of instances touched | - | 546 of 147,865 (0.37%): 441 hold buffers added, 105 cells resized, none moved or removed (`make eco-touched`) | 546 of 147,865 (0.37%), the same edits as E6 (`make eco-touched-135`) | met |
| Outline | 3.5:1, under 7 mm2; 6,810,000 um2 at RTL freeze | 4882.08 x 1394.82 um, 6.810 mm2, aspect 3.500 | the same | the same | met |
| Utilization | 62% | 61.22% placed, 62.78% routed | 62.83% routed | 62.83% routed (the flow's figure) | met |
| Cells | about 103,000; planned 125,000 synthesized at five lanes (specification, "Planned size") | 125,181 synthesized, 147,845 routed, spares included | 148,286 routed | 148,286 routed, as the ECO | as planned |
| Spare cells | about 1% of instances, every cell within 250 um of each kind (specification, "Spare cells") | 104 clusters, 2,184 instances (1,664 spares and 520 tie cells); farthest cell 232.6 um from a spare of its kind (`make check-floorplan`) | the same, none touched | the same, none touched | met |
| SRAM macros | 20 | 20 | 20 | 20 | met |
| Sustained rate | 2 pixels a clock | 0.2551 pixels a clock (bench workload) | the same netlist function | the same netlist function | missed, listed |
| Static IR drop | 3% a rail | VDD 0.165% (1.98 mV), VSS 0.088%, fed at the chip's TopMetal2 crossings | VDD 0.172% (2.06 mV), VSS 0.091% | 0.182% / 0.097% | met |
| Power | at most 141.5 mW base, 147.3 mW ECO, 107.0 mW at 135 MHz, on the workload at the typical corner | 97.1 mW: clock 27.8, registers 46.8, logic 3.4, macros 19.2 | 101.1 mW: clock 28.9, registers 48.6, logic 3.6, macros 19.9 | 107.0 mW: clock 30.6, registers 51.5, logic 3.8, macros 21.1 (passed, at the goal) | met |
| DRC and LVS | no violation, no waiver | DRC 0 markers (main rules; the extra rules not run, density not checked), LVS 13 of 13 | DRC 0 markers (the same rules), LVS 13 of 13 | DRC 0 markers (the same rules), LVS 13 of 13 | met on the main rules; extra rules open |
| Routing | no overflow, no router violation | global route ends with no overflow (P15: 5 tracks on 4 edges, cleared by the pocket west of lane 0's node table); router 0 violations; sign-off routing 6 of 6 | router 0 violations; sign-off routing 6 of 6; frozen 6 of 6 | router 0 violations; sign-off routing 6 of 6; frozen 6 of 6 | met |
| Parasitics | every loaded net extracted | 3 of 3 | 3 of 3 | 3 of 3 | met |
| Scan | ten chains within 1%, lockup latches | 10 chains of 2,238 flops, 10 lockup latches, spare flops in none; shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | met |
| Clock tree | gates balanced, SRAM clocks 0.6 to 1.0 ns early | `make targets` 186 of 186; insertion 2.280 ns mean, skew 0.228 ns | tree unchanged; `make targets-eco` 186 of 186 | tree unchanged; `make targets-eco-135` 186 of 186 | met |
| Equivalence | routed netlist equal to the RTL | `make eqcheck` proved; sign-off equiv 6 of 6 and rtl 6 of 6 | `make eqcheck-eco` proved; sign-off equiv 6 of 6 and rtl 6 of 6 | `make eqcheck-eco-135` proved; sign-off equiv 6 of 6 and rtl 6 of 6 | met |
| Reset | no control output unknown after reset | `make reset-x` and `reset-x-netlist`: 0 unknown | `make reset-x-eco`: 0 unknown | `make reset-x-eco-135`: 0 unknown | met |
| Testbench | twelve runs, self-checking | 16 of 16 items on the RTL (runs 230 s), gate simulation 24 of 24 on the synthesized and routed netlists | 16 of 16 on the RTL, gate simulation 24 of 24 | 16 of 16 on the RTL, gate simulation 24 of 24 | met, run time open |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches | - | - | met |
| Mutants | 85% and 70% caught | 28 of 30 and 18 of 20; survivors 9, 28, 91, 107 (`runs/README.rst`) | - | - | met |

The sustained rate is the main open item. A lane needs about 20 clocks a pixel on the workload against the
budget of 2.5: noise makes a row node for about every 1.5 pixels, and the workload needs about 3.9 dependent
node table reads a pixel at three clocks each through the node table's single port, the kit having no
two-port 512 x 64 SRAM. The eight-entry row map queue leaves it at 0.2551. The lane designs that were timed,
and why none fits the outline, are in the specification, "Lane schedule and throughput".

Also open:  the release runs, which fail on the open rate; the density rules, which the sign-off
leaves out (no metal fill is drawn); the kit's extra DRC rules, which have no result on any revision since
release 1.2 (they were not run: each part needs a machine with no other run, and the whole sign-off runs took
the session's time); four mutant survivors that change only timing or power (`runs/README.rst`); the
testbench's run time (230 s in the base's whole run, against the sign-off command's 40 s mark, set mostly by
the workload run, which simulates 5 ms, and by the C++ compile); and `make congestion`, which needs
OpenROAD's interface off screen and is not in CI. CI (`.ci/run`, with an empty HOME) passed in a clean clone
of commit `43a6460` in 39.7 minutes, over the 30-minute aim; the routing check alone took 27 minutes of it
(`runs/README.rst`).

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
netlist, SPEF and the SDC of each mode, each SDC written from the routed database with its budgets resolved) into
`build/views/`, `build/views/eco/` and `build/views/eco_135/`.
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
