Release notes
=============

These notes list what the block ``mtb`` hands to chip integration and how far it is signed off. Release 1.0
has not been made. The release run requires that nothing is open, and the sustained rate is open in both
revisions. ``signoff run signoff/mtb.toml --release`` on run P9 ended ``SIGNOFF FAIL mtb (not signed off):
29 passed; failed: goals``, the one failed goal being the rate, and its record check found all 21 recorded
figures within 2%. The release run of ``signoff/mtb_eco.toml`` has not been made.

What ships
----------

Both revisions are built by ``make eco`` from a clean checkout at commit ``16da60d``: the base through the
flow's stages, then the timing ECO on the base's routed database. ``make views`` writes their hand-off
views. The floorplan is described in ``doc/floorplan.rst``, and the pin order is ``flow/pin_order.csv``.

.. list-table:: Routed databases (sha256)
   :header-rows: 1

   * - File
     - Checksum
   * - base ``6_final.odb``
     - ``65c85c012ad617d758aace36f5217f6a5c7c4d48e2d57ca9962d39495bf1ffd6``
   * - base ``6_final.def``
     - ``6fabe163679ccab8f1f8e21c26340e7c30cf53e76c9dadc97d8a79ee5ccefb8d``
   * - base ``6_final.gds``
     - ``f5126215e626418ee83c0db8d9f3507fc329b3b4ba341c536da428d233f007c2``
   * - base ``6_final.v``
     - ``c0bba022faec78f7446e208a453fff260bf61496e02002677f3077c43e9763ba``
   * - ECO ``6_final.odb``
     - ``dddb1852433e0685dc103e6ec4768307ffae87574a0c0aeee58f47ee9e004c7f``
   * - ECO ``6_final.def``
     - ``33f8b470339b6038c5a84a1cb9f54934b42a55e8142cac67f6d069f642c3131b``
   * - ECO ``6_final.gds``
     - ``173b9d08eb98ab2184c1ae81a02b4efb78af2c5b05674cb35567939233aea3ff``
   * - ECO ``6_final.v``
     - ``ca5ad069fb57a254c0fe8ebdab0d5bf8cccefccd4bb5e68afecd72d956f5c065``

The base files live in ``build/flow/results/ihp-sg13g2/mtb/base/`` and the ECO's in
``build/eco/results/ihp-sg13g2/mtb/eco/``. A clean clone's continuous integration run rebuilt the base's
routed DEF with the same checksum. The ECO's files were built once, in the build that the whole sign-off
judged.

Figures
-------

The figures of both revisions are in the README's table of targets, with their runs: P9 for the base and E1
for the ECO (``runs/``). In short, both revisions pass every check of their whole sign-off runs in both modes
at every corner, and each ends ``SIGNOFF OPEN`` on the one goal below.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Sustained rate
     - 0.255 pixels a clock against 2.0, in both revisions
     - Each lane needs about 20 clocks a pixel, because the workload needs about 3.9 dependent node table
       reads a pixel through the table's single port. Four lane designs were timed clock by clock; the
       best would reach 0.365 and does not fit the 7 mm2 outline (specification, "Lane schedule and
       throughput").
   * - Release run
     - base: ``SIGNOFF FAIL`` on the rate alone; ECO: not run
     - ``--release`` requires nothing open, and the rate is open.
   * - DRC extra rules and density
     - not run
     - The kit's extra rules are left out above 10,000 cells, and no metal fill is drawn in the block.
   * - Mutant survivors
     - 5 survivors (27 of 30 and 18 of 20 caught)
     - Each changes only timing or power; no test asserts the lane's clock count (``runs/README.rst``).
