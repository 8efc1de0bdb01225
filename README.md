# Clearwing-MTB: streaming max-tree builder

`mtb` is the block of a smart-camera SoC that turns the ISP's 8-bit monochrome stream into the max-tree of
every frame, as a stream of 128-bit node records for on-chip area and shape filtering. Five lanes build the
tree of one 256-column stripe each, seam recorders log the joins across stripes, and a 256-bit AXI4-Stream
carries the records out. The block is one flat level in IHP SG13G2 with 20 SRAM macros, to be closed at
122.5 MHz and raised to 127.5 MHz by a timing ECO.

![Placed layout, run P2](doc/images/mtb_placed.jpg)

The block is **not signed off**. It is routed at full size on its designed floorplan, with no router
violation and positive setup and hold slack in the sign-off command's timing check. The whole sign-off run,
the ECO and the hand-off views are still to come, and the sustained rate misses its target by a factor of
eight.

## Targets and results

Layout figures come from run P2 at commit `3a25d92` (`runs/p2_ids_in_stack.rst`) and, where they are
routed figures, from run P3 at commit `0b7e53a` (`runs/p3_first_route.rst`), bench figures from the
sign-off command's bench run on the same RTL, and the model's figures from the specification (section
"Measured on the model").

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Core clock | 8.163 ns, setup uncertainty 0.24 ns, 5% OCV | routed, sign-off slack check: setup +0.029 ns, hold +0.065 ns (P3) | met in the slack check, whole sign-off not run |
| ECO clock | 7.843 ns within 4% of instances | not run | open |
| Outline | 3.5:1, under 7 mm2 | 4802.40 x 1372.14 um, 6.590 mm2 | met at placement |
| Utilization | 62% | 62.8% at placement, 64.1% routed | met |
| Cells | about 103,000 | 130,913 synthesized, 151,418 routed | over the estimate |
| SRAM macros | 20 | 20 | met |
| Sustained rate | 2 pixels a clock | 0.238 pixels a clock (bench workload) | missed, listed |
| Static IR drop | 3% a rail | not run | open |
| Scan | ten chains, balanced within 1% | 10 chains of 2,145 to 2,146 flops, 7 lockup latches | stitched, shift simulation not run |
| Clock tree | lane gates balanced, SRAM clocks 0.8 ns early | lane registers within 2.345 to 2.371 ns, SRAM lead 0.50 to 1.03 ns (P3) | SRAM lead and formatter balance open |
| Routing | no overflow, no router violation | sign-off routing check 6 of 6 (no violation, open or short); global route 13 tracks on 11 gcells over the adjusted capacity, none over the real tracks (P3) | router clean, global overflow open |
| Testbench | ten runs, self-checking | all ten pass at `0b7e53a`, records equal to the model's (over 170 s, against the 40 s aim) | met, run time open |
| Mutants | 26 of 30 and 14 of 20 caught | passed at `0b7e53a` with 4 survivors that the ports cannot show (runs/README.rst) | met |

The sustained rate is the main open item. The node table's single port serves every open, closing, ancestor
step and retirement of a lane, and noise makes a row node for about every 1.5 pixels. A lane needs about 21
clocks a pixel on the workload, against the budget of 2.5. The block is therefore not signed off, and the
miss stands in `signoff/pending` with its cause.

## Building and testing

The test command is

    make ci

It runs the model's tests (including whole frames stitched from the records alone) and checks the
committed cases against the model, the testbench and its mutants through the sign-off command
(`signoff run signoff/mtb.toml --only lock,design,bench,mutants`), synthesis, floorplan and placement, the
floorplan check, the early sign-off run on the placed layout, the clock tree, routing and GDS, and the
sign-off command's routing and slack checks on the routed layout. `make synth`, `make floorplan`,
`make place`, `make cts`, `make global-route`, `make route` and `make gds` run one stage each, and a stage is redone only when the content of its inputs changes.
`make model` runs the brute-force comparison and prints the model's workload figures, and `make cases`
writes `tests/cases/` again.

The project needs the machine's sign-off command `signoff`, the team's synthesis and place-and-route tools (see
`tools/README.rst`), OpenROAD and its flow scripts with the `ihp-sg13g2` platform, Verilator, Yosys and
Python 3 with pytest. Only `SIGNOFF PASS` from `signoff run signoff/mtb.toml` signs the block off.

## Contents

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, brute-force check, case generator, workload figures |
| `tests/` | model tests and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan and placement scripts |
| `tools/` | the binding to the team's tools |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, verification plan and design review |
| `runs/` | runs table and run records |
