Run 4: channels open at both ends
=================================

Run 3 left 3,780 overflowed global-route edges. Counted from its congestion
report, all of them lay on cells of zero capacity: 2,714 over the SRAM
column and 1,066 in the west pad ring. The nets named there (for example
``u_core.u_search.u_align.window_raw[219]``, 65 overflowed cells) came from
the channels and from the north-west corner. The column stood flush with the
core's west edge, so each channel was closed at its west end, and the placer
had filled the ``u_win0``/``u_win1`` channel with 53,000 um2 of unrelated
cells (the intra unit, ``window_align`` and loose gates). Their nets could
leave only through the east mouth, and the router took the rest straight
over the SRAMs or round the column through the pad ring.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_core.u_search.u_align.window_raw\[219\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (93.6000, 1555.2000) - (100.8000, 1562.4000) on Layer -

Changes
-------

- The column moves 100.8 um east of the core's west edge. Each channel now
  has a west mouth, with a soft blockage like the east one.
- A hard blockage covers each channel's middle, 30 um from each SRAM edge, so
  only the read registers, read clock gates, SRAM clock buffers and tie cells
  stand in a channel.
- Each SRAM edge with pins lies 0.8 um past a boundary of the router's
  7.2 um cells.
- The interface domain's 31 result-side registers are fixed in the
  north-east corner, near the ``ifc_clk`` pad, instead of following the
  result pads to the south-east.
- The global route stage repairs design rules and timing on global-route
  parasitics and reroutes the touched nets.

A first trial with these changes (A in the table) routed with no overflow,
but the placer put about 410 of the intra unit's flops in the corridor, which the
clock tree reached only round the column: they were clocked at 3.3 to
3.6 ns, against 2.8 to 3.2 ns elsewhere. A hard blockage now keeps cells out
of the corridor beside the column, and the tree's buffers stand 200 um apart
instead of 100 um. A register's clock path in the worst setup report passed
20 buffers in trial A and 12 in run 4. The trial also read setup -2.38 ns at global route,
where fanout buffers that repair had sized for placement estimates drove up
to 0.32 pF with 2 ns slews. That is why the global route stage now repairs.

Results
-------

All figures are at the slow corner with placement parasitics after the tree
and global-route parasitics after global route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - trial A
     - run 4
   * - global route overflow
     - 3,780
     - 0
     - 0
   * - core insertion, max (ns)
     - 3.336
     - 3.595
     - 3.141
   * - core skew, flops and SRAM pins (ns)
     - 0.596
     - 0.793
     - 0.600
   * - interface insertion, max (ns)
     - 2.983
     - 2.047
     - 1.815
   * - interface skew (ns)
     - 0.945
     - 0.558
     - 0.596
   * - setup WNS after the tree (ns)
     - -0.149
     - -0.355
     - -0.098
   * - setup WNS at global route, before repair (ns)
     - not run
     - -2.381
     - -1.762
   * - setup WNS at global route, after repair (ns)
     - not run
     - -1.085
     - -0.229
   * - hold WNS at global route, slow and fast (ns)
     - not run
     - +0.051, +0.017
     - +0.042, -0.057
   * - hold buffers, share of cell area
     - 212, 0.27%
     - 329, 0.42%
     - 328, 0.42%
   * - cells, cell area (um2)
     - 78,476, 1,284,352
     - 78,863, 1,291,154
     - 78,483, 1,279,499

The core skew of 0.600 ns is at its limit. The SRAM clock pins lead the flops
by design (2.541 to 2.640 ns against a flop mean near 3.0 ns), and they set
the early end. The congestion map of run 4 is ``runs/congestion_groute.png``.

Detailed route and GDS
----------------------

Detailed routing of run 4 ended with no router violations (30 minutes on
8 threads). ``check_antennas`` then found 208 nets over the ratio. The
antenna stage takes the fill cells out, adds diodes, legalizes, fills again
and routes the touched nets. Two rounds added 469 diodes and left no
antenna net and no router violation (20 minutes). The GDS stage added the
seal ring, the kit's metal fill and the project's Activ and GatPoly fill:

.. code-block:: text

   antenna: 469 diodes, 0 nets left, router violations 0, routed 1
   fill: Activ density 32.26% before, 41.63% after, AFil.g at least 35%, at most 55%
   fill: GatPoly density 9.82% before, 16.94% after, GFil.g at least 15%

Extracted timing at the final stage is far from closed:

.. list-table::
   :header-rows: 1

   * - figure
     - after antenna repair, placement estimate
     - final, extracted
   * - setup WNS, TNS at slow (ns)
     - -0.245, -3.28
     - -2.100, -101.1
   * - hold WNS at slow and fast (ns)
     - +0.136, not read
     - -0.340, -0.151
   * - cells, cell area (um2)
     - 78,940, 1,281,841
     - 78,940, 1,281,841

The worst setup paths run from ``align_word_shift`` and ``align_pixel_shift``
in ``search_control`` to ``window_pixels`` in ``window_align``. On them small
gates drive routed nets of 0.2 to 0.3 pF (an ``a21oi_1`` with a 3.9 ns slew),
which the global-route estimate did not show. The next step is a scripted
ECO stage on the routed database with the extracted parasitics
(``repair_design`` and ``repair_timing`` for setup and hold, incremental
route), then a whole sign-off run.

Not run in this record: the own clock report and hold share on the final
database, ``signoff run`` in any mode, DRC, LVS and IR drop.
