# Clearwing-MTB: streaming max-tree builder

`mtb` is the block of a smart-camera SoC that turns the ISP's 8-bit monochrome stream into the max-tree of
every frame, as a stream of 128-bit node records for on-chip area and shape filtering. Five lanes build the
tree of one 256-column stripe each, seam recorders log the joins across stripes, and a 256-bit AXI4-Stream
carries the records out. The block is one flat level in IHP SG13G2 with 20 SRAM macros, closed at
122.5 MHz, to be raised to 127.5 MHz by a timing ECO.

![Routed layout, run P8](doc/images/mtb_routed.jpg)

The block is **not signed off**. The whole sign-off run on the routed full-size layout of run P8 passes
every check in both modes at every corner but one goal: the sustained rate, 0.238 pixels a clock against 2.0,
which stands in `signoff/pending` with its cause, so the verdict is `SIGNOFF OPEN`, not `SIGNOFF PASS`.
The last whole run (`signoff run signoff/mtb.toml -j 12`, 42 minutes, after the commit that lists the
registers that the rtl check cannot hold one by one) ended `SIGNOFF OPEN mtb (not signed off): 29 passed;
open: goals`, and its figures agree with `runs/signoff.csv`.

## Targets and results

Layout figures come from run P8 at commit `8a7ecfa` (`runs/p7_rtl_sram_gates.rst`), sign-off figures from
the whole runs `signoff run signoff/mtb.toml` on that layout (runs/README.rst), the project's own checks from `make targets`,
`make scan-shift`, `make eqcheck` and `make reset-x` on the same build, and the model's figures from the
specification (section "Measured on the model"). The block is one flat level, so the sign-off command's
timing is its flat timing. The RTL is frozen at commit `c0b96ec` (specification, section "RTL freeze").

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Core clock | 8.163 ns, setup uncertainty 0.24 ns, 5% OCV, hold at slow and fast | setup WNS +0.440 ns slow, +1.027 typical, +1.268 fast; hold WNS +0.150 slow, +0.103 typical, +0.034 fast; TNS 0 (func, P8) | met |
| Shift mode | 25 MHz, every clock gate open | setup WNS +2.630 ns slow; hold WNS +0.034 ns fast; TNS 0 (P8) | met |
| ECO clock | 7.843 ns within 4% of instances | not run | open |
| Outline | 3.5:1, under 7 mm2 | 4882.08 x 1394.82 um, 6.810 mm2, aspect 3.500 (P8) | met |
| Utilization | 62% | 60.89% placed, 61.98% routed (P8; sign-off 61.98%) | met |
| Cells | about 103,000 | 131,012 synthesized, 151,077 routed (P8) | over the estimate |
| SRAM macros | 20 | 20 | met |
| Sustained rate | 2 pixels a clock | 0.238 pixels a clock (bench workload) | missed, listed |
| Static IR drop | 3% a rail | VDD 0.162% (1.94 mV), VSS 0.134% (1.61 mV), fed at the chip's TopMetal2 crossings (P8) | met |
| Power | reported | 163.4 mW on the workload at the typical corner, 45.7 mW of it clock (P8) | reported |
| DRC and LVS | no violation, no waiver | DRC 0 markers (main rules; the extra rules left out as at a release), LVS 13 of 13 items, 0 opens and shorts (P8) | met |
| Routing | no overflow, no router violation | global route 0 edges over the adjusted capacity (map in `doc/images/mtb_congestion.png`); router 0 violations; sign-off routing 6 of 6 (P8) | met |
| Scan | ten chains within 1%, lockup latches | 10 chains of 2,146 flops, 5 lockup latches; shift simulation 10 of 10 chains (P8) | met |
| Clock tree | gates balanced, SRAM clocks about 0.8 ns early | registers below the six gates within 0.078 ns; skew 0.064 to 0.208 ns; insertion 2.168 ns; SRAM lead 0.661 to 0.992 ns (P8, `make targets`) | met |
| Equivalence | routed netlist equal to the RTL | `make eqcheck` proved (4,068 points); sign-off equiv 6 of 6 and rtl 7 of 7, with the registers that it cannot pair one by one listed under [[retimed]] and 70 of 68,365 points resting on random cycles | met |
| Reset | no control output unknown after reset | `make reset-x` and `reset-x-netlist`: 0 unknown in both release orders | met |
| Testbench | ten runs, self-checking | 14 of 14 items on the RTL, gate simulation 20 of 20 on the synthesized and routed netlists (147 s for the ten runs, against the 40 s aim) | met, run time open |
| Coverage | 90% of lines and branches | 98.9% lines, 98.2% branches | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (3 survivors, runs/README.rst) | met |

The sustained rate is the main open item. The node table's single port serves every open, closing, ancestor
step and retirement of a lane, and noise makes a row node for about every 1.5 pixels. A lane needs about 21
clocks a pixel on the workload, against the budget of 2.5. The miss stands in `signoff/pending` with its
cause, and it keeps the block from being signed off.

Also open: the timing ECO to 127.5 MHz; an independent review of the per-SRAM clock
gates added at the freeze; review rows L6 (node table capacity), L7 (throughput), L8 (a frame shorter than
the ROI hangs the block) and L9 (no directed test for commits during a core reset).

## Building and testing

The test command is

    make ci

It runs the model's tests (including whole frames stitched from the records alone) and checks the committed
cases against the model; the testbench, coverage and mutants through the sign-off command (`signoff run
signoff/mtb.toml --only lock,design,bench,coverage,mutants`); the four-state reset check on the RTL and on
the synthesized netlist; synthesis, floorplan and placement, the floorplan check and the early sign-off run
on the placed layout; the clock tree, routing and GDS; the sign-off command's routing, slack, electrical,
structure and crossings checks on the routed layout; and the scan shift simulation, the equivalence proof of
the routed netlist against the RTL, and the utilization and clock target check, each beside a run that must
fail on a broken input. `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`,
`make route` and `make gds` run one stage each, and a stage is redone only when the content of its inputs
changes. `make congestion` draws the global route's congestion map into `doc/images/`, and `make views` writes the hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF and SDC) into `build/views/`, and `make signoff` runs the whole sign-off. `make model` runs the
brute-force comparison and prints the model's workload figures, and `make cases` writes `tests/cases/` again.

The project needs the machine's sign-off command `signoff`, the team's synthesis, place-and-route,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD and its flow scripts with the
`ihp-sg13g2` platform, Verilator, Yosys, KLayout and Python 3 with pytest. Only `SIGNOFF PASS` from
`signoff run signoff/mtb.toml` signs the block off.

## Contents

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, the scan shift bench and the four-state reset bench |
| `model/` | Python reference model, brute-force check, case generator, workload figures |
| `tests/` | model tests, the generated cases and the reset check's patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock tree, routing and view scripts |
| `tools/` | the binding to the team's tools and the checks that run them |
| `scripts/` | the floorplan check, the target check, the scan check, the feed point writer, the layout picture and the congestion map |
| `signoff/` | sign-off configuration, locked limits, feed points and the open items |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | runs table, run records and the recorded sign-off figures |
