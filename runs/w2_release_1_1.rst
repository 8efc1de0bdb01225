P10 and E2: release 1.1, the register bank gates
================================================

Release 1.0 spent 60% of its workload power in registers and 27% in the clock network, in banks that change
in 0 to 9% of the clocks (run record ``w1_workload_power.rst``). Commit ``232b2fc`` puts the free map, the
stamp flags and the open levels in groups of 64 flops behind 100 clock gates, and the record chain's slot and
skid words, the seam recorders, the seam and pair queues, the retirement's record queue and its node word
behind 45 more, 145 in all beside the 26 of release 1.0. The testbench passed its 15 items on the new RTL
with the same figures (rate 0.2551, lanes 19.852 to 20.226 clocks a pixel), and the old and new RTL gave
identical logs on seven tests run side by side with the same seeds.

Synthesis
---------

The netlist lost 12,600 cells, since a group's clock now carries the load enable that each flop's
multiplexer held: 124,352 synthesized cells against 136,969, and 2,012,640 um2 against 2,126,820. The
registers stay at 22,185. The outline is frozen, so the placed utilization fell from 61.96% to 60.52%, inside
the floorplan check's 1.5 points around 62%.

Base, P10
---------

The first route of the new netlist missed setup by 0.51 ns at the slow corner on one path:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_sync_core.stage1$_DFF_PN0_ (recovery check against rising-edge clock clk)
      18.00   20.53 ^ input external delay
      ... 17 buffers ...
      22.32   data arrival time
      22.00   22.00   max_delay
                     -0.51   slack (VIOLATED)

Global placement had left the core reset synchronizer at x = 1,622 um, 1.6 mm from its port on the west edge
(release 1.0 had it at 721 um), and the assertion crossed that distance through 17 buffers. After global
placement ``flow/reset_flops.tcl`` now moves the flops that a reset port clears to the core edge in front of
that port. The next route (commit ``cdffa13``) met every bound in the flow's own timing:

.. code-block:: text

   slow setup wns 0.618 ns, tns 0.00 ns; hold wns 0.152 ns, tns 0.00 ns
   fast setup wns 2.509 ns, tns 0.00 ns; hold wns 0.078 ns, tns 0.00 ns
   cells 144380, cell area 2509910 um2, macro area 1621158 um2, fillers 246527
   utilization 61.92 %

``make targets`` passed 186 of 186 rows: the mean arrival below the 145 bank gates lies at most 0.073 ns
from its group's at the slow corner (bound 0.10), the ungated registers' skew is 0.241 ns (bound 0.25), and
the SRAM clocks lead their lanes by 0.6 to 1.0 ns. The four-state reset check passed on the RTL and on the
synthesized netlist with 0 unknown (522,000 memory port and clock gate samples, against 236,258 with 26
gates), the scan shift simulation passed all ten chains, and ``make eqcheck`` proved the routed netlist
equal to the RTL.

Extraction offset and the ECO's margins
---------------------------------------

``make timing-groups`` read the routed base once with the flow's parasitics (``6_final.spef``, nominal
capacitance) and once with sign-off's extraction of each corner (``signoff run --only slack``). With sign-off's
parasitics the script gives exactly the sign-off check's figures (setup +0.400 ns, hold +0.192 ns slow,
+0.083 ns fast), so the difference is the extraction alone. Worst slack of each group, in ns:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Group
     - Flow's extraction
     - Sign-off's
     - Offset
   * - slow setup
     - register to register
     - 1.534
     - 1.190
     - +0.344
   * - slow setup
     - input to register (scan inputs)
     - 0.579
     - 0.400
     - +0.179
   * - slow setup
     - to reset pins
     - 0.622
     - 0.445
     - +0.177
   * - slow setup
     - register to output
     - 2.516
     - 2.380
     - +0.136
   * - slow hold
     - SRAM address and write
     - 0.151
     - 0.192
     - -0.041
   * - slow hold
     - input to register
     - 0.364
     - 0.337
     - +0.027
   * - fast hold
     - register to register
     - 0.090
     - 0.087
     - +0.003
   * - fast hold
     - SRAM address and write
     - 0.078
     - 0.087
     - -0.009
   * - fast hold
     - input to register
     - 0.108
     - 0.083
     - +0.025

The ECO round used the flow's setup margin (0.3 ns) and hold margin (0.1 ns), so a hold end that it left at
+0.102 could read +0.080 at sign-off, as in release 1.0. Its margins now add the largest offsets: 0.35 ns for
setup and 0.13 ns for hold (commit ``ee65257``). The base's own flow keeps its margins.

ECO, E2
-------

Round 1 ran unchanged on P10 at 7.843 ns. It found no setup end under 0.35 ns and padded hold up to its
0.13 ns margin at the fast corner:

.. code-block:: text

   eco: 568 added, 146 resized, 0 moved, 0 removed
   eco_route: slow setup wns 0.411 ns, tns 0.00 ns; hold wns 0.310 ns, tns 0.00 ns
   eco_route: fast setup wns 2.423 ns, tns 0.00 ns; hold wns 0.129 ns, tns 0.00 ns
   eco-touched: touched      714, 0.49% of the base's instances, limit 4.00%

The 568 added cells are hold buffers (529 ``sg13g2_buf_1``, 14 ``buf_2``, 6 ``buf_4``, 10 ``dlygate4sd1_1`` and
9 ``dlygate4sd2_1``), and the 146 resized ones are buffers and delay cells of the base (41 ``buf_1``, 15
``buf_2``, 27 ``buf_4``, 39 ``dlygate4sd1_1``, 24 ``dlygate4sd2_1``). ``make targets-eco`` passed 186 of
186 rows, and the reset check, the scan shift simulation and
``make eqcheck-eco`` passed on the ECO's netlist.

Whole sign-off of the base
--------------------------

``signoff run signoff/mtb.toml --record`` at commit ``66e8dac`` (63 minutes at eight jobs) passed every check
but the goal on the sustained rate, which is listed; the new goal on power passed.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed, 1672 s
   PASS  lvs          13 of 13 items passed, 1471 s
   PASS  power        4 of 4 items passed, 2147 s
   PASS  ir           2 of 2 items passed, 2825 s
   PASS  mutants      2 of 2 items passed, 3432 s
   PASS  gatesim      22 of 22 items passed, 3761 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF OPEN mtb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Power on the workload, typical corner, in mW, split by ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (P9)
     - Release 1.1 (P10)
     - Change
   * - Clock network
     - 44.386
     - 26.597
     - -40%
   * - Registers
     - 99.530
     - 45.935
     - -54%
   * - Combinational logic
     - 3.451
     - 3.428
     - -1%
   * - SRAM macros
     - 19.155
     - 19.155
     - 0
   * - Leakage
     - 0.035
     - 0.034
     -
   * - Total
     - 166.556
     - 95.149
     - -42.9%

.. code-block:: text

   unit (five lanes summed)           release 1.0   release 1.1
   lanes: merge engine                   36.675        22.651
   lanes: row tree                       25.606        18.765
   lanes: retirement                     24.433        17.072
   lanes: SRAMs                          19.388        19.340
   lanes: free map                       16.309         0.338
   lanes: record chain                   11.897         1.277
   lanes: stripe buffer                  11.004         7.917
   lanes: lane control and seam FIFOs     7.739         0.980
   lanes: seams                           5.093         0.069
   shared                                 4.442         2.680
   distributor and pixel bus              2.419         2.499
   ring and register handshake            1.032         1.004
   formatter                              0.443         0.466

The merge engine and the row tree kept their stamp flags and open levels inside, so their rows fell by 14 and
7 mW. The leaf buffers of the clock tree took 30.3 mW in release 1.0 and 17.7 mW now, since the leaves below
a closed bank gate stop. What is left is spent mostly in the SRAMs (19.2 mW), which no gate can save, since
their Liberty charges nothing to an idle clock edge, and in the banks that load in many clocks, such as the
merge engine's read, port and node words (7.6 mW of register power). The tree above the leaves takes 7.9 mW in
964 buffers, which a shallower tree might reduce; that was not tried.

Timing, in ns (sign-off, worst of each mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slow
     - Typical
     - Fast
   * - ``func`` setup
     - +0.400
     - +1.687
     - +2.437
   * - ``func`` hold
     - +0.192
     - +0.135
     - +0.083
   * - ``shift`` setup
     - +13.074
     - +16.484
     - +18.388
   * - ``shift`` hold
     - +0.192
     - +0.135
     - +0.083

TNS is 0 in every mode and corner. The worst setup end is a scan input under its 22 ns bound, the worst
register to register path keeps +1.190 ns. Static IR drop is 0.163% on VDD (1.95 mV) and 0.068% on VSS,
against 0.170% and 0.120% in release 1.0. DRC found 0 markers (the main rules, as at release 1.0), LVS passed
13 of 13, the router's checker 0 violations. Global routing ended with 17 tracks over the adjusted capacity on
11 gcell edges (14 on Metal2, 3 on Metal4, at the west end of lane 0, at 94% of what detailed routing can
fill), where P9 had none. The router cleared them, and the congestion map (``make congestion``) shows no
gcell over its adjusted capacity; the overflow is listed as open. Coverage is 99.2% of lines and 98.1% of
branches. The mutants caught 28 of 30 and 18 of 20 in control logic, and the survivors are 9, 28, 91 and
107, none in the new gates (``runs/README.rst``). The testbench's runs took 92 s.

Whole sign-off of the ECO
-------------------------

``signoff run signoff/mtb_eco.toml --record`` at commit ``44ce490`` (60 minutes at eight jobs) passed every
check but the listed goal on the rate; the power goal and the frozen table passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 1762 s
   PASS  routing      6 of 6 items passed, 2124 s
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  ir           2 of 2 items passed, 2637 s
   OPEN  goals        9 of 10 items passed, 0 s
   SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Kind, mW
     - Release 1.0 (E1)
     - Release 1.1 (E2)
     - Change
   * - Clock network
     - 46.184
     - 27.675
     - -40%
   * - Registers
     - 103.575
     - 47.795
     - -54%
   * - Combinational logic
     - 3.593
     - 3.580
     - 0
   * - SRAM macros
     - 19.935
     - 19.934
     - 0
   * - Leakage
     - 0.035
     - 0.034
     -
   * - Total
     - 173.321
     - 99.018
     - -42.9%

.. list-table::
   :header-rows: 1

   * - Mode and check, ns
     - Slow
     - Typical
     - Fast
   * - ``func`` setup
     - +0.193
     - +1.564
     - +2.354
   * - ``func`` hold
     - +0.330
     - +0.198
     - +0.108
   * - ``shift`` setup
     - +13.074
     - +16.484
     - +18.388
   * - ``shift`` hold
     - +0.330
     - +0.198
     - +0.108

TNS is 0 everywhere. The worst setup end is again a scan input under its 22 ns bound, and the register to
register group keeps +0.870 ns at 7.843 ns (``make timing-groups`` on sign-off's parasitics). The round left
fast hold at +0.129 ns in its own view, and sign-off reads +0.108 ns, so the 0.13 ns margin kept the flow's 0.1 ns at sign-off, where release 1.0's round left
+0.102 ns that sign-off read as +0.080 ns. Static IR drop is 0.169% on VDD (2.03 mV) and 0.070% on VSS.
DRC 0 markers, LVS 13 of 13, router 0 violations, 144,948 cells and 62.00% utilization. The mutants drew the
same four survivors as the base's run.

Hand-off views from a clean clone
---------------------------------

``make views`` in a clean clone of commit ``44ce490`` built both databases and wrote every view of both
revisions (GDS, LEF, slow and fast Liberty, netlist, SPEF, the SDC of each mode) in 312 s, exit 0. The ODB,
DEF and netlist of both revisions are the same, bit for bit, as those of the builds that the whole runs
judged (base DEF ``6d47f797``, ECO DEF ``d8397477``).

Global route overflow
---------------------

The global router's congestion report of P10 lists nine gcells over their vertical capacity by one to four
tracks, all in a strip 80 um wide at x = 86 to 166 um and y = 994 to 1,008 um, at the west end of lane 0.
Every one of them carries the outputs of lane 0's stamp flags (groups 1, 2, 5 and 6) and the clock nets of
their gates, which the placer packed into that strip beside the row tree's readers. Release 1.0's flat
stamp vector routed there without overflow. The next base should spread these groups, for example with
padding on their flops, and judge the change at global route; this run leaves it open.

Not done here
-------------

``make signoff`` from a clean checkout has a record of its own (``r2_release_1_1.rst``). The global
route's overflow on P10 is open. The tree above the leaves, 7.9 mW, and post-route downsizing were not tried:
registers and SRAMs take 68% of what is left, and combinational logic 3.6%.
