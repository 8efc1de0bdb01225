E1: the timing ECO to 127.5 MHz on run P9
=========================================

Round 1 (``eco/round_1.tcl``) ran on the routed base of run P9 at commit ``16da60d``, with ``func`` timed at
7.843 ns from ``constraints/func_eco.sdc`` and every other setting of the base. ``make eco`` took about a
minute and a half, the round itself under a minute. The whole sign-off of ``signoff/mtb_eco.toml`` then ran
with ``--record`` in 45 minutes at ten jobs.

What the round found
--------------------

The base meets setup at 7.843 ns with room: the register to register group keeps +0.591 ns at the slow corner
with the sign-off's extraction (+0.911 ns at 8.163 ns), and the worst end of every corner is a scan input
under its 22 ns bound, which does not move with the period. No setup end lay under the round's 0.3 ns margin.
At the fast corner 41 ends lay under the 0.1 ns hold margin that the base's flow keeps, and hold repair
padded them with 50 buffers and resized one. The router rerouted the changed nets with 0 violations.

.. code-block:: text

   eco_start: slow setup wns 0.456 ns, tns 0.00 ns; hold wns 0.103 ns, tns 0.00 ns
   eco_start: fast setup wns 2.416 ns, tns 0.00 ns; hold wns 0.058 ns, tns 0.00 ns
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco_route: slow setup wns 0.456 ns, tns 0.00 ns; hold wns 0.203 ns, tns 0.00 ns
   eco_route: fast setup wns 2.416 ns, tns 0.00 ns; hold wns 0.102 ns, tns 0.00 ns

The round's slack figures are its own reading of the extracted wires; the worst setup end there is also a
scan input.

Touched instances
-----------------

``make eco-touched`` compares the ECO's DEF with the base's, fill aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - added
     - 50 (44 ``sg13g2_buf_1``, 5 ``sg13g2_dlygate4sd2_1``, 1 ``sg13g2_dlygate4sd1_1``)
   * - resized
     - 1 (``rebuffer40236``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``)
   * - removed, moved
     - 0
   * - touched
     - 51 of 155,882, 0.03%, against the limit of 4%

The sign-off's frozen check agrees (50 added, 1 resized, 0 moved or removed, 102 nets rerouted) and finds no
change of ports, logic, clock tree, pins, pin order or outline. ``make eco-touched-broken`` moves every
twentieth cell of a copy by one site and fails at 5.03%, as it must.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 959 s
   PASS  rtl          6 of 6 items passed, 1799 s
   PASS  lvs          13 of 13 items passed, 1814 s
   PASS  power        4 of 4 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  routing      6 of 6 items passed, 2154 s
   PASS  ir           2 of 2 items passed, 2496 s
   PASS  gatesim      22 of 22 items passed, 2558 s
   PASS  mutants      2 of 2 items passed, 2682 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF OPEN mtb-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table:: Base at 8.163 ns against the ECO at 7.843 ns (sign-off)
   :header-rows: 1

   * - Figure
     - P9
     - E1
   * - Setup WNS func, slow / typical / fast (ns)
     - +0.168 / +1.505 / +2.285
     - +0.168 / +1.505 / +2.285
   * - Register to register, slow (ns)
     - +0.911
     - +0.591
   * - Hold WNS func, slow / typical / fast (ns)
     - +0.160 / +0.118 / +0.080
     - +0.244 / +0.171 / +0.080
   * - Shift setup slow, hold fast (ns)
     - +14.835, +0.080
     - +14.835, +0.080
   * - IR drop VDD, VSS
     - 0.170%, 0.120%
     - 0.176%, 0.125%
   * - Power on the workload, typical
     - 166.6 mW at 8.163 ns
     - 173.3 mW at 7.843 ns
   * - Utilization routed
     - 63.20%
     - 63.21%

The ECO's netlist is proved equal to the frozen RTL three ways: ``make eqcheck-eco``, and the sign-off's
equiv and rtl checks, which pair and prove all 22,205 registers. ``make scan-shift-eco`` passes all ten
chains, ``make reset-x-eco`` finds no control output unknown after reset in either release order, and ``make
targets-eco`` passes 41 of 41 rows. The round reads the fast corner's hold at +0.102 ns after its repair,
while the sign-off's extraction reads +0.080 ns on a record chain skid register in scan order, so the
round's margin of 0.1 ns does not carry over to the sign-off at that corner. Both are above zero. The
sustained rate stays open, as for the base, since the ECO keeps the logic.
