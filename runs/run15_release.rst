Run 15: release 1.3, ECO 1 with clear sites and antenna diodes before routing
==============================================================================

Run 15 builds release 1.3 again: release 1.2's database, rebuilt from an
empty build folder, with ECO 1 on it. The ECO's logic, cells and
connections are those of run 14; what changed is where the new cells go and
how antennas are repaired, since run 14's ECO rerouted 120 nets against its
own goal of at most 100. Every stage ran on 8 threads.

#. In a clean checkout of commit 440e860, whose RTL, constraints and flow
   equal those of 7009654, ``make gds views`` built the base from an empty
   build folder in 124 minutes. Its final database has the same MD5 sum as
   runs 13 and 14 (``1bdf7aa309e4766f18545d8bf4dd0332``).
#. Commit 656ddb6 was pulled into the checkout, and ``make signoff`` found
   the base up to date by its content stamps, ran the ECO (two passes of
   ``15_eco1``, 8 and 10 minutes, ``16_final`` 2 minutes, GDS 11 minutes),
   wrote its views, and ran ``signoff run`` and the own checks on both
   configurations. Commit 77b4987, which changes only ``signoff/pending``,
   was pulled while it ran, before its ECO sign-off run began.
#. Each configuration was recorded with ``--record`` in
   ``runs/signoff.csv`` and run once with ``--release``, on other cores
   beside ``make signoff``: the base's runs and the ECO's first
   ``--record`` on commit 656ddb6, the ECO's second ``--record`` and its
   ``--release`` on 77b4987. ``make eco-handoff`` then wrote the ECO's
   hand-off set.

What changed in the ECO
-----------------------

Run 14's ECO moved the wires of 52 nets whose pins it did not change (by a
comparison of the start and final DEF): 30 in its first detailed route and
22 more in its antenna round. Of the first 30, 17 lay within 15 um of a new
cell. The router's first pass over the new nets left 276 violations, 184 of
them shorts (77 on Metal2, 80 on Metal3, 27 on Metal4), and its repair
passes rip up every net at a violation, so those neighbours were routed
again. Near the new cells, the new cells' pins lay under other nets' Metal2
wires, since the base routes over the filler sites that the ECO takes. The
antenna round routed again the two nets over the ratio, which are long
(``res_valid_c2p`` to the port and ``clknet_3_7_0_ifc_clk_p2c``, a level-3
net of the interface tree); its first pass left 53 violations, and the
other 22 nets moved there.

Trials on run 14's base, outside the flow, each ending with the detailed
route, settled what to change:

.. list-table::
   :header-rows: 1

   * - trial
     - violations after the first pass
     - unchanged nets moved
   * - run 14's script, default router schedule
     - 276
     - 30 (52 with the antenna round)
   * - unchanged nets marked ``FIXED``, or ``dont_touch``
     - 276
     - the same wires: the router ignores both
   * - router steps with a shape cost of 1,000, following the guides
     - 235
     - 53
   * - the same, free of the guides
     - 253
     - 49
   * - new cells on sites clear of other nets' Metal2, default schedule
     - 267
     - 15
   * - a diode added beside each gate over the ratio on the routed database, detailed route with no global route
     - 0
     - none, but both nets stayed over the ratio: the router left the new diode pins unjoined

Commit 656ddb6 therefore makes two changes. ``eco/clear_sites.tcl`` puts
each new cell on the free site, within eight rows and 40 um of the place
the script gives it, whose Metal1 signal pins have the fewest Metal2
shapes (segments and via landings) of unchanged nets over them, and of
those the nearest; it reads the shapes from the routed wires. And a pass
whose route leaves a gate over the antenna ratio lists the gate's pin and
stops; the next pass starts again from the base's database with an
``sg13g2_antennanp`` beside each pin listed, placed the same way within two
rows and 8 um, so that no second routing round runs on the routed
database. The make stage allows three passes, and the last would repair in
place.

The change
----------

The cone, the cells and their connections are run 14's: the set term of
``u_core.u_packet_parser.cause_picture`` (the o21ai ``_168380_``, removed),
bit 80 of the result FIFO, ``picture_end`` and ``picture_sent`` in the
result port, the ``u_sent_sync`` synchronizer, and ``picture_sent_seen``
with the nand2 that takes the o21ai's place.

.. list-table::
   :header-rows: 1

   * - group
     - cells added
     - placed at (um)
   * - FIFO bit 80: 4 flops, 4 nand2, 4 o21ai, 4 tie-high, an inverter
     - 17
     - 1,930 to 2,002, 643 to 688, beside each entry's bit 78
   * - ``rec_last_in_pic`` driver
     - 1 (buf_8)
     - 1,391, 1,070, beside the flag's flop
   * - read multiplexer and its driver, repeater
     - 3 (mux4, 2 buf_8)
     - 1,979 to 1,982, 669 to 692; repeater at 2,004, 1,391
   * - ``picture_end``, ``picture_sent`` and their gates, two delay cells
     - 9
     - 2,064 to 2,094, 2,083 to 2,094, beside the result port registers
   * - new ``ifc_clk`` leaf buffer (buf_16)
     - 1
     - 2,102, 2,087
   * - ``u_sent_sync`` and its driver, repeater
     - 4
     - 2,021 to 2,056, 2,071; repeater at 1,710, 1,648
   * - ``picture_sent_seen``, xnor2 and the nand2 that replaces the o21ai
     - 3
     - 1,403 to 1,414, 1,202 to 1,217, beside ``cause_picture``
   * - antenna diodes, asked for by the first pass
     - 2
     - 2,076, 2,090 beside ``eco1_picture_end_select/A2`` (net
       ``eco1_read_bit80_far``); 660, 2,064 beside the clock pin of
       ``u_pixel_port.fifo_wr_data[12]`` (net ``clknet_3_7_0_ifc_clk_p2c``)

That is 38 cells of the change and 2 diodes, and 1 removed. The first
pass's route left those two gates over the ratio: the clock pin is the one
that run 14's first route left over it too, and the select gate's input
takes the place of run 14's ``eco1_picture_end_hold/B_N`` on
``res_valid_c2p``. The second pass routed clean with the diodes in place,
so no repair round ran. 35 of the 38 cells found a site with no Metal2
shape of an unchanged net over their pins and two (``storage[2][80]`` and
``picture_sent_seen``) one shape, at 0.2 to 52 um from the script's place
(14 um in the median); ``storage[3][80]`` found no free site within reach,
and the legaliser put it 69 um (in x plus y) from its first place.
The legaliser held the other 78,239 placed cells LOCKED, and the new cells
placed by the search LOCKED as well. Clock leaves were chosen, as in run 14,
from the script's place before the search moved the cells, so the storage
flops lie up to 69 um (in x plus y) from the place for which their leaves
were chosen. Each new flop
is stitched into the chain of run 14 (chains 0, 3, 6 and 7). 73 nets were
routed again by the script's count: the new ones, the nets that gained a
pin, and the removed gate's.

.. code-block:: text

   pass 1   eco: 2 nets over the antenna ratio after routing
            eco: 2 gate pins over the antenna ratio; the next pass starts again with a diode beside each
   pass 2   eco: router violations 0, antenna nets 0, routed 1
            figures: 15_eco1 setup_wns_slow_ns 0.112
            figures: 15_eco1 hold_wns_slow_ns 0.176
            figures: 15_eco1 hold_wns_fast_ns 0.030
            figures: 15_eco1 cells_added 40
            figures: 15_eco1 cells_removed 1
            figures: 15_eco1 nets_rerouted 73
            figures: 15_eco1 antenna_rounds 0
            figures: 15_eco1 antenna_diodes_before_routing 2

The script's ``cells_added`` counts the two diodes; the frozen check's does
not.

.. figure:: layout_eco1_change.png

   The changed area on the ECO's final database, the core's north-east
   part with the window SRAMs at the left: the 40 added cells and 73
   rerouted nets highlighted, with the FIFO storage bits at the bottom, the
   parser's cells left of centre and the result port's in the top right
   corner (``runs/eco_picture.tcl``, reduced to 400 pixels).

The interrupt's latency
-----------------------

.. code-block:: text

   crossing: slow picture_sent to u_sent_sync.meta/D 0.474 ns, slack 6.548 ns
   crossing: slow irq_level to u_irq_sync.meta/D 0.420 ns, slack 6.616 ns
   crossing: fast picture_sent to u_sent_sync.meta/D 0.193 ns, slack 7.071 ns
   crossing: fast irq_level to u_irq_sync.meta/D 0.169 ns, slack 7.100 ns

d + d' is 0.894 ns at slow, against 7.407 ns, so ``irq`` stays bounded at the
third ``ifc_clk`` edge after byte 9 moves, as the plan states.

Sign-off
--------

.. code-block:: text

   make signoff  SIGNOFF OPEN bushlark (not signed off): 29 passed; open: routing
   make signoff  SIGNOFF OPEN bushlark_eco1 (not signed off): 30 passed; open: routing
   --record      SIGNOFF OPEN bushlark (not signed off): 28 passed; open: routing
   --release     SIGNOFF FAIL bushlark (not signed off): 29 passed; failed: routing
   --record      SIGNOFF FAIL bushlark_eco1 (not signed off): 28 passed; failed: goals; open: routing
   --record      SIGNOFF OPEN bushlark_eco1 (not signed off): 29 passed; open: routing
   --release     SIGNOFF FAIL bushlark_eco1 (not signed off): 30 passed; failed: routing
                 fail top_layer: 35 nets above Metal5: core_clk on TopMetal2 at 1240.000 105.000 um, ...
                 goals: cells_added 38 (at most 45), cells_removed 1 (at most 1),
                        cells_moved 0 (at most 0), nets_rerouted 83 (at most 100)
                 frozen: 7 of 7 items passed; placement: frozen.except allows 1 changes;
                         clock_tree: frozen.except allows 10 changes

The ECO's first ``--record`` run began while ``signoff/pending`` still held
run 14's row for the missed goal on rerouted nets. The goal passed at 83,
and the run failed ``goals`` on that row alone (``nothing fails under the
pending row bushlark_eco1:goals:nets_rerouted: remove the row``). Commit
77b4987 removed the row, and the ECO's ``make signoff`` run, its
``--release`` run and its second ``--record`` run, which wrote the figures
now in ``runs/signoff.csv``, all came after it. The one item open in both
configurations is ``top_layer``, the ``tool:`` row, so both ``--release``
runs fail on it, since a release allows no open item.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base, run 15)
     - release 1.3, run 14's ECO
     - release 1.3 (ECO, run 15)
   * - nets rerouted, frozen check
     - not applicable
     - 120
     - 83
   * - setup, sign-off
     - +0.1081 ns
     - +0.1079 ns
     - +0.1064 ns
   * - hold at fast, sign-off
     - +0.0188 ns
     - +0.0189 ns
     - +0.0188 ns
   * - hold at slow, sign-off
     - +0.1719 ns
     - +0.1727 ns
     - +0.1727 ns
   * - port skew, sign-off
     - 0.142 ns
     - 0.204 ns
     - 0.207 ns
   * - clock-pin slew at typical, sign-off
     - 92.0 ps
     - 102.7 ps
     - 104.9 ps
   * - core clock skew, slow / typical / fast
     - 0.564 / 0.378 / 0.270 ns
     - 0.567 / 0.379 / 0.270 ns
     - 0.567 / 0.379 / 0.270 ns
   * - interface clock skew, slow / typical / fast
     - 0.327 / 0.226 / 0.161 ns
     - 0.405 / 0.288 / 0.211 ns
     - 0.408 / 0.291 / 0.213 ns
   * - interface insertion, latest at slow
     - 1.457 ns
     - 1.532 ns
     - 1.535 ns
   * - power at the workload, typical
     - 126.94 mW (clock 50.42, registers 49.62)
     - 127.00 mW (clock 50.44, registers 49.66)
     - 127.00 mW (clock 50.44, registers 49.66)
   * - IR drop
     - 0.947%
     - 0.947%
     - 0.947%
   * - placed cells, cell area
     - 79,758, 1,277,133 um2
     - 79,802, 1,278,140 um2
     - 79,797, 1,278,112 um2
   * - scan chain lengths 0 / 3 / 6 / 7
     - 325 / 1,260 / 1,260 / 1,264
     - 327 / 1,261 / 1,264 / 1,266
     - 327 / 1,261 / 1,264 / 1,266
   * - SRAM diodes joined only above Metal2
     - 14
     - 14
     - 14

Setup lost 1.6 ps against run 14's ECO and hold at fast is unchanged to
0.1 ps. The interface tree's figures moved by 3 ps, and the storage flops,
which moved up to 69 um from the place for which their leaves were chosen,
left the core skew as it was. Run 15's ECO has 5 cells fewer than run 14's: the same 38 and 2 diodes
in place of 7.

Own checks
----------

On the ECO's database ``make signoff`` ran every own check: the scan
shift passed 55 of 55 with the new chain lengths, the four-state reset
check 16 of 16 on the resynthesized netlist, the clock report 133 of 133,
the hold share 10 of 10 (0.38%, 298 buffers; the ECO's two delay cells,
33 um2, are outside its count, which takes the hold repair stages' buffers
by name), the floorplan check 40 of 40 (with the base's reports, as fixed
in 569b597), signal layers 2 of 2, and the diode joins 2 of 3 (14 high, as
in the base). The base's own checks gave the same counts as in run 14. Both
configurations fail only the diode joins, so ``make signoff`` exited with
2.

Not run
-------

The trials above ran on scratch copies of the script outside the flow, on
run 14's base database, and are not part of the repository; their figures
come from DEF comparisons written for the purpose. ``make handoff`` of the
base was not run again; the hand-off set of release 1.3 comes from
``make eco-handoff``.
