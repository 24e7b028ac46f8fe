Run 14: release 1.3, ECO 1
==========================

Run 14 builds release 1.3: release 1.2's database, rebuilt from an empty
build folder, with ECO 1 on it, which sets the picture cause only once byte 9
of a picture's last record has left the result port. Every stage ran on 8
threads.

#. In a clean checkout of commit 351689f, whose RTL, constraints and flow
   equal those of 7009654, ``make gds views`` built the base from an empty
   build folder in 143 minutes. Its final database has the same MD5 sum as
   run 13's (``1bdf7aa309e4766f18545d8bf4dd0332``).
#. The ECO ran twice in the same checkout. The first pass (commit 00a1200)
   missed hold, as described below. The second (commit 8d6e59e) took 16
   minutes for ``15_eco1`` and 2 for ``16_final``.
#. ``make signoff``, started on commit 9c2cdca in the same checkout, found
   every stage up to date by its content stamps, streamed the ECO's GDS
   (13 minutes), wrote its views, and ran ``signoff run`` and the own checks
   on both configurations. Two commits were pulled into the checkout while
   it ran, before its ECO sign-off run began: 378631d (the frozen table's
   list of the change) and c2f11c1 (``make eco-signoff-run`` no longer
   writes the patched copy again, which a parallel run was reading).
#. Each configuration was then recorded with ``--record`` in
   ``runs/signoff.csv`` and run once with ``--release``. The base's two runs
   ran beside ``make signoff`` on other cores, once the base was built.

The change
----------

The cone that changed is the set term of ``u_core.u_packet_parser.cause_picture``.
The base's one ``sg13g2_o21ai_1`` at its D pin (``_168380_``), which set the
cause from ``rec_built`` and ``rec_last_in_pic``, is removed. The new cells
carry ``rec_last_in_pic`` through the result FIFO as bit 80, mark byte 9 of
the last record in the result port, toggle ``picture_sent`` when it moves,
synchronize the toggle in ``u_sent_sync`` and set the cause on its edge. The
script finds every base object it connects to by query: the FIFO's hold nets
through each entry's bit 78, the read strobe beside ``rd_bin[0]``, the
nearest buffered copy of each signal with room under the fanout limit, and
the nearest clock leaf with room.

.. list-table::
   :header-rows: 1

   * - group
     - cells added
     - placed at (um)
   * - FIFO bit 80: 4 flops, 4 nand2, 4 o21ai, 4 tie-high, an inverter
     - 17
     - 1,927 to 2,002, 643 to 688, beside each entry's bit 78
   * - ``rec_last_in_pic`` driver
     - 1 (buf_8)
     - 1,413, 1,062, beside the flag's flop
   * - read multiplexer and its driver, repeater
     - 3 (mux4, 2 buf_8)
     - 1,979 to 1,983, 669 to 677; repeater at 2,024, 1,387
   * - ``picture_end``, ``picture_sent`` and their gates, two delay cells
     - 9
     - 2,064 to 2,094, 2,083 to 2,098, beside the result port registers
   * - new ``ifc_clk`` leaf buffer (buf_16)
     - 1
     - 2,102, 2,087
   * - ``u_sent_sync`` and its driver, repeater
     - 4
     - 2,021 to 2,057, 2,071; repeater at 1,720, 1,641
   * - ``picture_sent_seen``, xnor2 and the nand2 that replaces the o21ai
     - 3
     - 1,404 to 1,416, 1,202 to 1,221, beside ``cause_picture``
   * - antenna diodes, one repair round
     - 7
     - beside the 2 nets over the ratio

That is 38 cells from the script and 7 diodes, 45 in all, and 1 removed;
the plan's estimate was 9 flops, about 16 gates, 4 ties and a few buffers.
Legalisation held the other 78,239 placed cells LOCKED and moved only the
new ones into free sites, after the fillers had been taken out; the fillers
were then put back around them. The four storage flops each took the
nearest core leaf with room (41 to 52 um from its buffer), the two
``u_sent_sync`` flops share one core leaf, and ``picture_sent_seen`` took
its own. The ``ifc_clk`` leaves near the result port were all at the fanout
limit of 8, and the nearest with room was 1,495 um away, so a new leaf
buffer of the same cell was hung on their parent ``clknet_3_7_0_ifc_clk_p2c``
(6 loads before). Each new flop was stitched into a chain of its own domain
just ahead of a base flop beside it: chain 0 (``ifc_clk``) gained
``picture_end`` and ``picture_sent`` ahead of ``byte_index[0]``, chain 3
``picture_sent_seen`` ahead of ``cause_picture``, chain 6 the four storage
bits ahead of their entries' bit 78, and chain 7 ``meta`` then ``q`` ahead
of ``irq_level``. 73 nets were routed again: the new ones, the nets that
gained a pin, and the removed gate's. The detailed router left no violation,
and one antenna round cleared the two nets over the ratio.

.. figure:: layout_eco1_change.png

   The changed area on the ECO's final database, north-east half of the
   core: added cells and rerouted nets highlighted, with the FIFO storage
   bits at the bottom, the parser's cells at the left and the result port's
   in the top right corner (``runs/eco_picture.tcl``).

First pass
----------

The first pass routed clean but left hold at -0.434 ns (slow) and -0.284 ns
(fast) on ``picture_end`` and ``picture_sent``, reached from ``res_ready``
through two gates straight from its pad, with no input delay at the hold
check. Its parasitics also lost inner nodes of 8 new nets (``STA-1652``),
since the script had given those nets the names of the cells that drive
them, and a reader takes ``NET:N`` for a pin of a cell of that name. Commit
8d6e59e puts two ``sg13g2_dlygate4sd3_1`` on the new gates' ``res_ready``
input (about 1.27 ns at slow and 0.57 ns at fast, on a path with over 15 ns
of setup to spare) and gives every new net a name no cell has.

.. code-block:: text

   first pass   figures: 15_eco1 hold_wns_slow_ns -0.434
                figures: 15_eco1 hold_wns_fast_ns -0.284
   second pass  figures: 15_eco1 hold_wns_slow_ns 0.176
                figures: 15_eco1 hold_wns_fast_ns 0.030
                figures: 15_eco1 cells_added 38
                figures: 15_eco1 cells_removed 1
                figures: 15_eco1 nets_rerouted 73
                eco: router violations 0, antenna nets 0, routed 1

The interrupt's latency
-----------------------

The plan bounds ``irq`` at the third ``ifc_clk`` edge after byte 9 moves
while d + d' stays under one core period. The ECO's extraction gives these
delays from each flop's clock pin:

.. code-block:: text

   crossing: slow picture_sent to u_sent_sync.meta/D 0.470 ns, slack 6.554 ns
   crossing: slow irq_level to u_irq_sync.meta/D 0.422 ns, slack 6.613 ns
   crossing: fast picture_sent to u_sent_sync.meta/D 0.191 ns, slack 7.073 ns
   crossing: fast irq_level to u_irq_sync.meta/D 0.170 ns, slack 7.099 ns

d + d' is 0.892 ns at slow, against 7.407 ns.

Sign-off
--------

.. code-block:: text

   make signoff  SIGNOFF OPEN bushlark (not signed off): 29 passed; open: routing
   make signoff  SIGNOFF FAIL bushlark_eco1 (not signed off): 29 passed; failed: goals; open: routing
   --record      SIGNOFF OPEN bushlark (not signed off): 28 passed; open: routing
   --release     SIGNOFF FAIL bushlark (not signed off): 29 passed; failed: routing
   --record      SIGNOFF FAIL bushlark_eco1 (not signed off): 28 passed; failed: goals; open: routing
   --release     SIGNOFF FAIL bushlark_eco1 (not signed off): 29 passed; failed: routing, goals
   whole run     SIGNOFF OPEN bushlark_eco1 (not signed off): 29 passed; open: routing, goals
                 fail top_layer: 35 nets above Metal5: core_clk on TopMetal2 at 1240.000 105.000 um, ...
                 nets_rerouted: 120 (at most 100)
                 frozen: 7 of 7 items passed; placement: frozen.except allows 1 changes;
                         clock_tree: frozen.except allows 10 changes

The ECO's first ``--record`` run, begun before the frozen table listed the
change, failed ``frozen`` on the removed gate and the ten new clock-tree
cells, and on the filler pattern, which matched no change. It was stopped,
and commit 378631d lists the removed o21ai, the nine flops and the new leaf
buffer under ``except``; every ECO run above came after it. The goal on
rerouted nets, set before the run at 100 from the nets whose pins change,
failed at 120: the script's own count of such nets is 73, and a comparison
of the start and final DEF shows 64 more nets whose pins are the same and
whose wires the detailed router moved while it cleared its own violations
around the new wires. The goal stands as it was set, and the miss is in
``signoff/pending``. The whole run after that row was added is the last line
but three above. A release allows no open item, so both ``--release`` runs
fail.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base, run 14)
     - release 1.3 (ECO, run 14)
   * - setup, sign-off
     - +0.1081 ns
     - +0.1079 ns
   * - hold at fast, sign-off
     - +0.0188 ns
     - +0.0189 ns
   * - hold at slow, sign-off
     - +0.1719 ns
     - +0.1727 ns
   * - port skew, sign-off
     - 0.142 ns
     - 0.204 ns
   * - clock-pin slew at typical, sign-off
     - 92.0 ps
     - 102.7 ps
   * - core clock skew, slow / typical / fast
     - 0.564 / 0.378 / 0.270 ns
     - 0.567 / 0.379 / 0.270 ns
   * - interface clock skew, slow / typical / fast
     - 0.327 / 0.226 / 0.161 ns
     - 0.405 / 0.288 / 0.211 ns
   * - interface insertion, latest at slow
     - 1.457 ns
     - 1.532 ns
   * - power at the workload, typical
     - 126.94 mW (clock 50.42, registers 49.62)
     - 127.00 mW (clock 50.44, registers 49.66)
   * - IR drop
     - 0.947%
     - 0.947%
   * - placed cells, cell area
     - 79,758, 1,277,133 um2
     - 79,802, 1,278,140 um2
   * - scan chain lengths 0 / 3 / 6 / 7
     - 325 / 1,260 / 1,260 / 1,264
     - 327 / 1,261 / 1,264 / 1,266
   * - SRAM diodes joined only above Metal2
     - 14
     - 14

The core tree gained seven sinks on existing leaves, and its skew moved by
3 ps at slow. The interface skew grew by 78 ps at slow, since the new leaf
buffer, hung on the level-3 net beside the result port, gives its two flops
the latest arrival of the domain; it stays 0.195 ns under the limit. Setup
and hold moved by less than 1 ps.

Own checks
----------

On the ECO's database the scan shift passed 55 of 55 with the new chain
lengths, the four-state reset check 16 of 16 on the resynthesized netlist,
the clock report 133 of 133, the hold share 10 of 10 (0.38%, 298 buffers;
the check counts the hold repair stages' buffers by name, so the ECO's two
delay cells, 33 um2, are outside its count), signal layers 2 of 2, and the
diode joins 2 of 3 (14 high, as in the base). The floorplan check could not
run in ``make signoff``: it read the die report from a folder beside the
database, which the ECO does not have, and stopped. With the fix of commit
569b597, which takes the base's reports and counts the SRAM outputs' antenna
diodes apart from their other loads (a routed database has them), it passed
40 of 40 on the ECO's database and 40 of 40 on the base's placed one, run
by hand, not by ``make signoff``. ``make signoff`` therefore exited with 2.

The ECO's testbench was seen to fail on release 1.2's RTL
(``make eco-bench-old-rtl``): 11 of 12 runs fail, for example
``BENCH FAIL irq is 1 after interface edge 10312, with no last byte 9 moved
since the reset`` in ``workload``. ``checks/eco_config.py`` was seen to fail
on a copy of the configuration without the limits include and the
placement key.

Not run
-------

No ``signoff run`` was made with the floorplan fix in place, since it
changes no input of a sign-off check. ``make handoff`` of the base was not
run again; the hand-off set of release 1.3 comes from ``make eco-handoff``.
