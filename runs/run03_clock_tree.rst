Run 3: clock tree and first global route
========================================

The flow was extended with timing repair after placement, scan stitching,
the clock trees with post-tree repair, and global route. This record holds
the figures of the post-tree database and of the first global route.

Clock tree
----------

The core tree reaches 8,836 sinks, the flops and the eight SRAM clock pins,
with the SRAM pins on the register tree. The project's clock report was run
on the post-tree database with placement parasitics (late arrivals with the
5% derate):

.. code-block:: text

   slow corner
     domain      sinks    min ns    max ns   mean ns   skew ns
     core_clk     8836     2.740     3.336     3.009     0.596
     ifc_clk       325     2.039     2.983     2.338     0.945
   FAIL slow ifc_clk skew: 0.945 ns over 325 flops and 0 SRAM pins, limit 0.6 ns
   FAIL typical ifc_clk skew: 0.781 ns over 325 flops and 0 SRAM pins, limit 0.6 ns
   FAIL fast ifc_clk skew: 0.674 ns over 325 flops and 0 SRAM pins, limit 0.6 ns

The core tree meets its insertion (3.34 ns against 3.5) and skew (0.596 ns
against 0.6) limits at the slow corner with almost no margin. An earlier tree
of the same run missed both (3.57 ns and 0.67 ns). The interface tree misses
its skew limit at every corner. Its 325 sinks are spread between the
pad-side registers on three sides and the FIFO ends in the north-west
corner, and the tree builder balanced them coarsely. The interface tree
needs its own structure, with the pad-side registers on a short branch and
the FIFO ends balanced to it.

After the tree and repair, slow-corner setup is -0.149 ns (TNS -1.22 ns),
within 5% of the period, and hold is met at the slow (+0.059 ns) and fast
(+0.050 ns) corners with 212 hold buffers, 0.27% of the cell area.

Global route
------------

.. code-block:: text

   Metal2          342669        167322           48.83%             1 /  7 / 5222
   Metal3          599716        301229           50.23%             4 /  1 / 5752
   Metal4          848310        215508           25.40%             1 /  5 / 4344
   Metal5         1022820        213665           20.89%             5 /  1 / 911
   Total          2813515        897724           31.91%            11 / 14 / 16229

The layer adjustments of 0.65 on Metal2 and 0.5 on Metal3, taken from
experience on smaller IHP blocks, cut the derated Metal2 capacity by 67% and
Metal3 by 52%, while the design's usage of the derated capacity is 32%.
Where the overflow lies was not mapped in this run, so it is not yet known
whether the channel mouths take part.

A second global route, after changes to the earlier stages and with the same
adjustments, cut the demand by a third and the overflow to 3,780 edges:

.. code-block:: text

   Metal2          342669        124349           36.29%             1 /  4 / 649
   Metal3          599716        210953           35.18%            11 /  1 / 1087
   Metal4          848310        142659           16.82%             1 /  6 / 1692
   Metal5         1022820        145069           14.18%             5 /  0 / 352
   Total          2813515        623030           22.14%            18 / 11 / 3780

That is still not the clean global route that detailed routing needs, and
detailed routing was not started.

Not run: detailed route, DRC, LVS, IR drop.

Congestion at the channels
--------------------------

The congestion report of the global route lists 3,032 overflowed gcells, and
2,897 of them have zero capacity: 1,946 over the SRAMs and 1,010 in the pad
ring, where pins sit inside blocked areas. Counted by region (each mouth
taken 20 um wider on every side):

.. list-table::
   :header-rows: 1

   * - channel
     - overflowed gcells at the mouth
     - overflowed gcells in the channel
   * - ``u_win0``/``u_win1``
     - 15
     - 75
   * - ``u_win2``/``u_win3``
     - 0
     - 1
   * - ``u_cur0``/``u_cur1``
     - 0
     - 0
   * - ``u_vec``/``u_coef``
     - 0
     - 0

Of the 90 in the top channel and its mouth, 86 have zero capacity, on the
gcells that the SRAM edges cut, where the read and write nets enter the
pins. Demand in the channels is not the cause. Only 17 overflowed gcells lie
in the open core. The congestion map is ``runs/congestion_groute.png``
(drawn by the global route stage, reduced to 480 pixels).

Causes found and next steps
---------------------------

- The remaining overflow comes from nets that cross the SRAM column, which
  blocks every vertical signal layer, and from nets in the pad ring. More
  router iterations do not clear zero-capacity cells, so the fix is a
  floorplan decision: a corridor through the column, or placement that keeps
  crossing logic out of the column's shadow. Soft blockages across whole
  channels with a fence for ``window_align`` made it worse (16,229 overflowed
  edges, 8.4 m of wire) and were taken out.
- The interface tree has 294 sinks at the pixel pads in the north-west and 31
  result-port flops about 1.8 mm away to the south-east, which is why its
  skew is 0.945 ns at the slow corner (0.610 ns fast). Balancing it with
  delay cells diverged (2.6 ns) and was dropped. The result-port flops need
  their own branch, or placement nearer the pixel side.
- Antenna repair at global route rerouted its 633 nets through the
  congestion iterations and had not ended after 20 minutes, so it moves to
  after detailed route.
- Density measured on a GDS streamed from the post-tree database, without row
  fill: Activ 29.4% and GatPoly 5.7% against minimums of 35% and 15%, metals
  39 to 50%. GatPoly needs the kit's Activ and GatPoly filler or a tiled fill.
- The RTL changes of run 2 moved the derived die from 2,481 to 2,487 um, so
  the ``[power]`` sources follow ``build/flow/reports/supply_sources.rpt``
  whenever the die changes.
