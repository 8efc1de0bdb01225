W1: workload power of release 1.0, by unit and kind
===================================================

Release 1.0 (commit ``bfbda58``) was rebuilt with ``make gds`` and ``make eco`` at commit ``82d12ef``, to
the same ODB and DEF checksums as the release notes give. The sign-off command's power check then ran alone on
each layout (``signoff run signoff/mtb.toml --only power`` and the same for ``signoff/mtb_eco.toml``), on the
whole ``test=workload`` run of the testbench at the typical corner, as in the whole runs. Its instance table
(``power/instances.tsv``) was split by ``scripts/power_breakdown.py``, which sorts each cell into a unit by its
name, or, for cells that synthesis left without a hierarchical name, by the named cells that its outputs
reach, and into a kind by its master and by whether it drives a clock net. The kind totals agree with the
check's own figures within 0.02 mW.

.. code-block:: text

   PASS  power        4 of 4 items passed, 948 s
   figures: power_mw=166.56
   internal 139.410, switching 27.111, leakage 0.035, clock 44.388, sequential 99.545,
   combinational 3.465, macro 19.158 mW; workload 5,427,183.7 ns

   (ECO at 7.843 ns)  power_mw=173.32
   internal 145.074, switching 28.212, leakage 0.035, clock 46.186, sequential 103.590,
   combinational 3.607, macro 19.938 mW; workload 5,214,703.7 ns

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Base, mW
     - Share
     - ECO, mW
   * - Clock network (tree buffers and clock gates)
     - 44.386
     - 26.6%
     - 46.184
   * - Registers (internal and output switching)
     - 99.530
     - 59.8%
     - 103.575
   * - Combinational logic
     - 3.451
     - 2.1%
     - 3.593
   * - SRAM macros
     - 19.155
     - 11.5%
     - 19.935
   * - Leakage
     - 0.035
     - 0.0%
     - 0.035
   * - Total
     - 166.556
     -
     - 173.321

Registers take 60% and the clock network that feeds them 27%. Every flop costs about 4.6 uW whatever its
data does, since the clock pin's internal power dominates a flop that changes in few clocks, so the power
follows the number of flops that see a clock edge and hardly the logic's activity. Combinational logic takes
only 2.1%, which leaves nothing to gain from holding buses still.

By unit
-------

Five lanes summed (lane 0 29.2 mW, lanes 1 to 4 31.4 to 32.9 mW). "Shared" is the part of the clock tree above
the lane gates, whose loads reach several units.

.. code-block:: text

   unit                               clock   registers  comb.   macros  leakage   total  share   cells
   lanes: merge engine                 9.696   25.120    1.853    0.000   0.007   36.675  22.0%   30348
   lanes: row tree                     6.763   18.234    0.603    0.000   0.006   25.606  15.4%   32558
   lanes: retirement                   6.719   17.170    0.537    0.000   0.006   24.433  14.7%   35793
   lanes: SRAMs                        0.162    0.000    0.067   19.155   0.004   19.388  11.6%    3892
   lanes: free map                     4.263   11.883    0.160    0.000   0.004   16.309   9.8%   17220
   lanes: record chain                 3.480    8.321    0.093    0.000   0.002   11.897   7.1%    8945
   lanes: stripe buffer                3.283    7.660    0.059    0.000   0.002   11.004   6.6%    6513
   lanes: lane control and seam FIFOs  2.875    4.845    0.018    0.000   0.001    7.739   4.6%    4405
   lanes: seams                        1.553    3.538    0.001    0.000   0.001    5.093   3.1%    5539
   shared                              4.409    0.000    0.033    0.000   0.000    4.442   2.7%    1344
   distributor and pixel bus           0.632    1.775    0.011    0.000   0.000    2.419   1.5%    1685
   ring and register handshake         0.395    0.636    0.000    0.000   0.000    1.032   0.6%    1373
   formatter                           0.122    0.310    0.010    0.000   0.000    0.443   0.3%    1654

Register banks and their load share
-----------------------------------

``make bank-activity`` (at ``82d12ef``, 84 s) ran the workload with a monitor bound into the RTL and counted
the clocks in which each bank's value changed, over the 664,739 core clocks from the end of the core reset to
the end of the run. The engine gate of every lane was open in 96.8 to 99.7% of them, so the lane gates save
nothing on this workload. Power is that of the bank's register cells alone, five lanes summed.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Register power, mW
     - Clocks with a change, each lane
   * - free map ``free_q``
     - 2,560
     - 11.883
     - 3.6 to 4.0%, each group of 64 at most 0.82%; one group at most a clock
   * - stamp flags ``stamp_q``
     - 2,560
     - 11.386
     - 3.9 to 4.8%, each group of 64 at most 0.93%
   * - open levels ``open_levels``
     - 1,280
     - 6.497
     - 3.9 to 4.1%, each group of 64 at most 3.8%
   * - record chain skid words
     - 792
     - 3.798
     - 1.8 to 7.4% (first word), 0 to 0.2% (second)
   * - retirement record queue ``queue_first``, ``queue_second``
     - 990
     - 4.862
     - 2.7 to 3.0%, and 0 to 0.002%
   * - record chain slot words
     - 891
     - 3.745
     - 1.8 to 9.1% (slot 0), 0 to 0.4% (slot 1)
   * - seam entry queues ``left_fifo``, ``right_fifo``
     - 1,008
     - 4.549
     - 0 to 0.02%
   * - stripe buffer pair queue ``fifo_data``
     - 640
     - 2.651
     - 0.6% each entry
   * - retirement node word
     - 320
     - 1.444
     - 1.8 to 2.0%
   * - seam recorders (all registers)
     - 792
     - 3.538
     - 0.02 to 0.05%
   * - merge ``read_data_q``, ``port_data_q``, ``x_word``
     - 960
     - 4.732
     - 17 to 36%
   * - merge ``y_word``, ``queue_word``
     - 640
     - 2.886
     - 4.5 to 7.7%

The SRAMs take 19.2 mW, 18.5 of it in the five node tables, which are read or written in most clocks. Their
Liberty charges a clock edge with neither read nor write enabled nothing (``A_MEN & !A_WEN & !A_REN``: 0 pJ),
so clocking them only in their access clocks saves nothing. The plan of levers that follows from these
tables is in the specification, section "Power".
