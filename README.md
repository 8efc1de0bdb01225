# Clearwing-MTB: streaming max-tree builder

`mtb` is the block of a smart-camera SoC that turns the ISP's 8-bit monochrome stream into the max-tree of
every frame, as a stream of 128-bit node records for on-chip area and shape filtering. Five lanes build the
tree of one 256-column stripe each, seam recorders log the joins across stripes, and a 256-bit AXI4-Stream
carries the records out. The block is one flat level in IHP SG13G2 with 20 SRAM macros. It ships in three
revisions of one routed base: the base, closed at 122.5 MHz, the timing ECO at 127.5 MHz, and a 135 MHz
grade, the ECO's layout signed off at 7.407 ns.

![Routed layout, run P10](doc/images/mtb_routed.jpg)

The block is **not signed off**. The current release is 1.2, made at commit `fd3b716` under the requirements'
rule for a target that three well-founded attempts have missed: the three revisions pass every check of
their whole sign-off runs but the sustained rate, 0.255 pixels a clock against 2.0, which stands in
`signoff/pending` with its cause (specification, "Lane schedule and throughput"). Release 1.2 adds the 135
MHz grade to the two revisions of release 1.1, which are rebuilt bit for bit. At 7.407 ns the ECO's round
repaired no setup end and made the same hold repair as at 127.5 MHz, so the grade's database is the ECO's,
and its own sign-off passed at 7.407 ns with +0.434 ns register to register and 104.8 mW on the workload
(`runs/e3_grade_135.rst`). `make signoff` from a clean checkout of `e525ec6` (the build inputs of `fd3b716`), beside the lock, rebuilt the three databases bit for bit, passed the project's own checks on the three layouts and ended `SIGNOFF OPEN mtb (not signed off): 29 passed; open: goals`, `SIGNOFF OPEN mtb-eco (not signed off): 30 passed; open: goals` and `SIGNOFF OPEN mtb-135 (not signed off): 30 passed; open: goals`, with every figure below the same, in 4 h 40 min on a shared machine (`runs/r3_release_1_2.rst`). `doc/release.rst` lists what ships, its
figures, the checksums of the routed databases and every open item. Releases 1.0 (`bfbda58`) and 1.1
(`d334f44`) stay buildable from their commits.

## Targets and results

The table is of release 1.2. Base figures come from run P10 (layout of commit `cdffa13`), ECO figures from
round E2 on that base (margins of commit `ee65257`) and grade figures from round E3 on the same base (commit
`eb1fa74`). Sign-off figures come from the whole runs `signoff run signoff/mtb.toml --record`, `signoff run
signoff/mtb_eco.toml --record` and `signoff run signoff/mtb_135.toml --record` on those layouts
(`runs/signoff.csv`), and the project's own checks from `make targets`, `make scan-shift`, `make eqcheck`,
`make reset-x-netlist`, `make timing-groups` and their ECO and grade twins on the same builds
(`runs/w2_release_1_1.rst`, `runs/e3_grade_135.rst`). `make signoff` from a clean checkout of `e525ec6` gave the same figures (`runs/r3_release_1_2.rst`). Release 1.0's figures are in its own
release notes at commit `bfbda58`. The RTL is frozen at commit `232b2fc` (specification, section "RTL
freeze"). The block is one flat level, so the sign-off command's timing is its flat timing.

| Target | Specification | Base, 122.5 MHz (P10) | ECO, 127.5 MHz (E2) | 135 MHz grade (E3) | Status |
| --- | --- | --- | --- | --- | --- |
| Core clock | 8.163 ns base, 7.843 ns ECO, 7.407 ns grade; setup uncertainty 0.24 ns, 5% OCV, hold at slow and fast | setup WNS +0.400 ns slow (a scan input under its 22 ns bound; register to register +1.190), +1.687 typical, +2.437 fast; hold WNS +0.192 slow, +0.135 typical, +0.083 fast; TNS 0 | setup WNS +0.193 ns slow (the same scan input bound; register to register +0.870), +1.564 typical, +2.354 fast; hold WNS +0.330 slow, +0.198 typical, +0.108 fast; TNS 0 | 7.407 ns: setup WNS +0.193 ns slow (the same scan input bound; register to register +0.434, clock gate enables +0.356), +1.564 typical, +2.354 fast; hold WNS +0.330 slow, +0.198 typical, +0.108 fast; TNS 0 | met |
| Shift mode | 25 MHz, every clock gate open | setup WNS +13.074 ns slow; hold WNS +0.083 ns fast; TNS 0 | setup WNS +13.074 ns slow; hold WNS +0.108 ns fast; TNS 0 | setup WNS +13.074 ns slow; hold WNS +0.108 ns fast; TNS 0 | met |
| ECO share | at most 4% of instances touched | - | 714 of 144,400 (0.49%): 568 hold buffers added, 146 cells resized, none moved or removed (`make eco-touched`) | 714 of 144,400 (0.49%), the same edits as E2 (`make eco-touched-135`) | met |
| Outline | 3.5:1, under 7 mm2; 6,810,000 um2 at RTL freeze | 4882.08 x 1394.82 um, 6.810 mm2, aspect 3.500 | the same | the same | met |
| Utilization | 62% | 60.52% placed, 61.92% routed | 62.00% routed | 62.00% routed | met |
| Cells | about 103,000; planned 125,000 synthesized at five lanes (specification, "Planned size") | 124,352 synthesized, 144,380 routed | 144,948 routed | 144,948 routed | as planned |
| SRAM macros | 20 | 20 | 20 | 20 | met |
| Sustained rate | 2 pixels a clock | 0.2551 pixels a clock (bench workload; lanes 19.85 to 20.23 clocks a pixel) | the same netlist function | the same netlist function | missed, listed |
| Static IR drop | 3% a rail | VDD 0.163% (1.95 mV), VSS 0.068%, fed at the chip's TopMetal2 crossings | VDD 0.169% (2.03 mV), VSS 0.070% | VDD 0.179% (2.15 mV), VSS 0.075% | met |
| Power | at most 141.5 mW base, 147.3 mW ECO (15% under release 1.0), 107.0 mW at 135 MHz, on the workload at the typical corner | 95.1 mW (release 1.0: 166.6): clock 26.6, registers 45.9, logic 3.4, macros 19.2 | 99.0 mW at 7.843 ns (release 1.0: 173.3): clock 27.7, registers 47.8, logic 3.6, macros 19.9 | 104.8 mW at 7.407 ns against a goal of 107.0: clock 29.3, registers 50.6, logic 3.8, macros 21.1 | met |
| DRC and LVS | no violation, no waiver | DRC 0 markers (main rules; the extra rules left out as at a release, and their own run unfinished, see below; density not checked), LVS 13 of 13, 0 opens and shorts | DRC 0 markers (the same rules), LVS 13 of 13, 0 opens and shorts | DRC 0 markers (the same rules), LVS 13 of 13, 0 opens and shorts | met on the main rules; extra rules open |
| Routing | no overflow, no router violation | global route 17 tracks over the adjusted capacity on 11 gcell edges at the west end of lane 0 (map in `doc/images/mtb_congestion.png`, no gcell over); router 0 violations; sign-off routing 6 of 6 | router 0 violations; sign-off routing 6 of 6; frozen 6 of 6 (ports, logic, clock tree, pins, pin order, outline unchanged) | router 0 violations; sign-off routing 6 of 6; frozen 6 of 6 | router clean, overflow open |
| Scan | ten chains within 1%, lockup latches | 10 chains of 2,218 to 2,219 flops, 10 lockup latches; shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | shift simulation 10 of 10 chains | met |
| Clock tree | gates balanced, SRAM clocks 0.6 to 1.0 ns early | mean arrival below the six gates within 0.078 ns, below each of the 145 bank gates within 0.073 ns of its group; skew 0.094 to 0.241 ns; insertion 2.287 ns; SRAM lead 0.664 to 0.885 ns (`make targets`, 186 of 186) | tree unchanged; `make targets-eco` 186 of 186 | tree unchanged; `make targets-eco-135` 186 of 186 | met |
| Equivalence | routed netlist equal to the RTL | `make eqcheck` proved; sign-off equiv 6 of 6 and rtl 6 of 6 | `make eqcheck-eco` proved; sign-off equiv 6 of 6 and rtl 6 of 6; frozen 6 of 6 | `make eqcheck-eco-135` proved; sign-off equiv 6 of 6 and rtl 6 of 6; frozen 6 of 6 | met |
| Reset | no control output unknown after reset | `make reset-x` and `reset-x-netlist`: 0 unknown in both release orders | `make reset-x-eco`: 0 unknown | `make reset-x-eco-135`: 0 unknown | met |
| Testbench | eleven runs, self-checking | 15 of 15 items on the RTL (92 s), gate simulation 22 of 22 on the synthesized and routed netlists | 15 of 15 on the RTL, gate simulation 22 of 22 | 15 of 15 on the RTL, gate simulation 22 of 22 | met, run time open |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches | - | - | met |
| Mutants | 85% and 70% caught | 28 of 30 and 18 of 20; survivors 9, 28, 91, 107 (`runs/README.rst`) | - | - | met |

The sustained rate is the main open item. A lane needs about 20 clocks a pixel on the workload against the
budget of 2.5: noise makes a row node for about every 1.5 pixels, and the workload needs about 3.9 dependent
node table reads a pixel at three clocks each through the node table's single port, the kit having no
two-port 512 x 64 SRAM. Four lane designs were timed clock by clock with a model that follows the RTL's
schedule within 0.24% in every lane. The one built (design B) raised the rate from 0.238 to 0.255 pixels a
clock with the same records. The best design timed (D, with an eight-word node cache) would reach 0.365,
and it and design C need 10 to 23% more standard cells, which the outline limit of 7 mm2 cannot take at
62% utilization (specification, "Lane schedule and throughput").

Also open: the global route's overflow of 17 tracks on P10, which the router cleared; the release runs, which
fail on the open rate; `make congestion`, which needs OpenROAD's interface off screen and is not in CI; the
density rules, which the sign-off left out (no metal fill is drawn); the kit's extra DRC rules, which have no result on any revision (on the base two of their six parts found 0 markers and four did not finish, since they were ended for lack of memory beside the clean sign-off, `runs/r3_release_1_2.rst`; the ECO and the grade were not run); four mutant survivors that change only timing
or power (`runs/README.rst`); `.ci/run`, which passed but took 59.5 minutes at commit `e525ec6`, over its 30-minute mark, most of it in the sign-off command's routing check (`runs/README.rst`); and the testbench's run time (92 to 120 s in the recorded whole runs, up to 245 s on a shared machine, over the sign-off
command's 40 s mark).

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
