P4 and P5: the outline for 62% routed, a registered gate enable, and early SRAM clocks
======================================================================================

Both runs go from synthesis to GDS. P4 is commit ``8acce09`` (RTL) with the flow of ``e808832``, and P5 is
commit ``6bdf176``. They differ only from the clock tree on.

What changed from P3
--------------------

- The outline allows for the 6.47% of cell area that P3's tree, repair, taps and antenna cells added after
  the scan netlist, so that the routed design fills 62% of the core (P3 filled 64.13%). Die 4882.08 x
  1394.82 um, 6.810 mm2; core 4861.92 x 1372.14 um.
- The lane's engine clock gate takes its enable from ``reset_done``, a flop that the core reset clears,
  in place of the reset net. At P3 the reset tree into the five gate enables was the worst setup path, and
  the sign-off crossings check found the reset port reaching those enables through logic.
- Each SRAM behind a lane's engine gate got a copy of that gate beside its pins, hung on the ungated tree like
  an SRAM clock pin (P4). P5 timed a copy's branch at the macro pin behind the copy; P4 had timed the stripe
  buffer's branch at its other, ungated pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
     - P5
   * - Routed cells, fill aside
     - 151,418
     - 151,032
     - 151,031
   * - Utilization, routed
     - 64.13%
     - 61.99%
     - 61.99%
   * - Flow's slow setup WNS, routed
     - +0.260 ns
     - +0.453 ns
     - +0.637 ns
   * - Flow's fast hold WNS, routed
     - +0.082 ns
     - +0.077 ns
     - +0.063 ns
   * - Global route, tracks over the adjusted capacity
     - 13 on 11 edges
     - 2 on 2 edges
     - 7 on 5 edges
   * - ``clk`` insertion mean and skew, slow
     - 2.308 ns, 0.411 ns
     - 2.224 ns, 0.174 ns
     - 2.240 ns, 0.173 ns
   * - Registers below the six gates, slow
     - 2.146 to 2.371 ns
     - 2.188 to 2.275 ns
     - 2.205 to 2.291 ns
   * - SRAM clock lead, slow
     - 0.50 to 1.03 ns
     - 0.508 to 0.970 ns
     - 0.700 to 0.965 ns

All three routed with no router violation. The routed cell counts and leads come from the flow's reports
(``route_summary.rpt`` and ``route_clock.rpt``), on the flow's own extraction.

The whole sign-off run on P5
----------------------------

``signoff run signoff/mtb.toml -j 8`` on P5 took 59 minutes: 26 checks passed; ``rtl``, ``electrical``
and ``record`` failed; ``goals`` stayed open on the listed sustained rate.

.. code-block:: text

   PASS  slack        42 of 42 items passed       setup +0.427 ns, hold +0.063 ns
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed         0 markers, extra rules left out as at a release
   PASS  ir           2 of 2 items passed         VDD 0.159% (1.90 mV), VSS 0.119% (1.43 mV)
   PASS  power        4 of 4 items passed         161.4 mW on test=workload, typical corner
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  electrical   12 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0_clk/X 9 (at most 8)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
   FAIL  rtl          4 of 6 items passed
         fail registers: 2056 of 21462 registers' next states differ from the RTL
         fail macros: 25 of 3690 macro inputs differ from the RTL: ...u_stripe_buffer.u_sram.u_macro/B_CLK, ...
   ERROR record       runs/signoff.csv has no row for mtb

Diagnosis:

- The fanout miss is a leaf clock buffer that already drove eight pins when an SRAM branch joined it.
- ``scan_out[4]`` is driven straight from its chain's last flop, whose output also feeds logic; in P4 a hold
  buffer had stood there by chance.
- The ``rtl`` check could not pair the 25 gated SRAM clock pins with the RTL, since the gate copies exist only
  in the layout, and every register that reads those macros then counted as different. The gates move into
  the RTL (run P7).

P6 (commit ``2fb500c``) buffers every output that logic drives and hangs no branch on a net that drives eight
pins. Its sign-off electrical and slack checks passed (19 of 19 and 42 of 42, setup +0.433 ns, hold
+0.081 ns), and the plan's clock targets held but for two SRAM leads of 1.021 and 1.063 ns against 1.0.
