Run 17: release 2.0, clock gating
=================================

Run 17 is the first build of release 2.0: the RTL with ECO 1 folded in and
52 register-group clock gates, each split into copies for the clock tree.
The clock tree was built five times on this netlist; the fifth build ran
from an empty build folder on 7 threads, with the flow of commit 44fa866 and
the alignment rows widened to 300 um as commit 5b5ba11 sets them (the make
stamps are by content). It stopped during the ECO stage.

Clock tree
----------

The gates put the flops behind them below the register tree's leaves, so
the tree needed a plan of its own. Four trees were built on the same
placement before the one in the release, each judged at the clock tree
stage's estimate (slow corner) and at global route:

.. list-table::
   :header-rows: 1

   * - tree
     - what changed
     - core skew at the estimate
     - global route
   * - trial before run 17
     - one gate for each group, the builder's subtree below it
     - 0.775 ns (fill gate's flops 2.82 to 2.97 ns, free flops 2.20 to 2.55 ns)
     - not run
   * - 1
     - gates split into 743 copies of at most 8 flops; free leaves delayed
       where a net drove free flops only (360 buffers)
     - 0.600 ns; 1 to 7 free flops a net on nets above the leaves stayed at
       2.19 ns
     - not run
   * - 2
     - delays on every register-tree net with free flops (758 buffers)
     - 0.278 ns, with 2,385 builder buffers (buf_16) below the copies
     - overflow 25, then GRT-0232 after repair, in the alignment rows
   * - 3
     - one buf_4 below each copy in place of the builder's three
     - 0.536 ns: copies whose 8 flops spanned up to 917 um arrived at 2.999 ns
     - overflow 0, then 12 after repair; setup -1.146 ns
   * - 4
     - copies also held within 80 um on each side (991 copies)
     - 0.328 ns, 689 delay buffers, 2,742 clock buffers
     - overflow 0, then 21 after repair; setup -3.345 ns on the alignment
       stage's nets
   * - 5
     - the same tree, alignment rows 300 um wide instead of 250 (1,008 copies)
     - 0.251 ns, 2,763 clock buffers
     - overflow 0 before and after repair; setup -0.263 ns, TNS -0.907 ns

Build to the ECO stage
----------------------

Tree 5 was built from an empty build folder on 7 threads. The session
stopped during the ECO stage, so no final database, GDS, sign-off run,
power figure or own check exists for release 2.0 yet.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - core skew 0.251 ns and insertion 2.724 ns at the slow estimate;
       interface 0.193 ns; 2,763 clock buffers; 185 hold buffers;
       setup -0.015 ns
   * - global route
     - overflow 0 before and after repair; setup -0.263 ns, TNS -0.907 ns;
       302 hold buffers (0.38% of cell area); 80,600 cells, 1,302,380 um2
   * - detailed route
     - 0 violations, 35 minutes; setup +0.379 ns, hold +0.120 ns (slow)
   * - antenna stage
     - 6 nets over the ratio, 2 rounds, 1,328 diodes; 30 minutes
   * - diode joins
     - 30 SRAM diodes joined only above Metal2 before and after (release
       1.3: 14), 4 reroutes; 58 minutes

Not run
-------

The ECO stage, the final stage, GDS, views, ``signoff run``, the own
checks, ``--record``, ``--release`` and the hand-off. The power goal is
not measured. The diode-join count rose from 14 to 30, which the next
build must look at.
