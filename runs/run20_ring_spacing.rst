Run 20: core ring segments 5.0 um apart (TopMetal2 rule TM2.bR)
================================================================

Run 19's GDS broke the kit's rule TM2.bR, "Min. space beside a line wider
than 5.0 um, over a run of more than 50.0 um, is 5.0 um", at two places,
(1243.44, 347.38) and (1243.44, 2139.86): the 10 um VDD and VSS segments of
the core ring ran 2.0 um apart on TopMetal2 along the whole south and north
sides. ``signoff``'s DRC did not report it. Run 20 is the whole flow of
commit 7732c45 from an empty build folder, on 8 threads (cores 0 to 7), with
the ring's spacing at 5.0 um. Every stage ran anew: synthesis to clock tree
in 7 minutes, global route 11, detailed route 15, antennas 18, diode joins
23, ECO 57, final 2, GDS 13.

.. image:: layout_run20.png
   :alt: Routed die of run 20 with seal ring and fill: SRAM column near the west edge, logic east of it, pad ring

Cause and change
----------------

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - change
   * - TM2.bR, 2 places
     - ``add_pdn_ring`` drew the VDD (outer) and VSS (inner) segments 10 um
       wide with ``-spacings {2.0 2.0}``. On the north and south sides both
       lie on TopMetal2 and run side by side for 1,796 um, 2.0 um apart;
       the places reported are the middles of the two gaps (south gap
       346.38 to 348.38 um, north gap 2138.86 to 2140.86 um). The west
       and east segments are on TopMetal1, which has no such rule in the
       kit's deck
     - ``flow/pdn.tcl``: ``-spacings {5.0 5.0}`` (commit da5378a). The ring
       now reaches 29.5 um from the core's edge, within the 40 um margin;
       the core, the rows and the feed points of ``supply_sources.rpt`` are
       unchanged
   * - the kit's DRC deck passes the 2.0 um gap
     - the deck checks TM2.bR as a separation between TopMetal2 and its wide
       part with KLayout's default shielding; where a wide line's own
       wide part has the same edge, that edge shields the pair and no
       marker is written. On a small layout with two 10 um lines 2.0 um
       apart over 100 um the deck reports nothing; with the shielding off
       it reports the pair
     - own check ``checks/topmetal2_wide_space.py`` (commit 7732c45): the
       same wide part (TopMetal2 opened by 2.5 um, away from inductor
       areas), separation of 5.0 um over a projection of more than 50 um,
       without shielding; ``--self-test`` runs eight small layouts with
       known answers in ``make unit``

The check, run on streams of the power-grid stage (ring, straps, pads and
SRAMs, no standard cells) of this build:

.. list-table::
   :header-rows: 1

   * - layout
     - own check
     - kit deck, table ``topmetal2``
   * - grid of commit 3a180e0 (2.0 um ring)
     - ``FAIL TM2.bR``: 2 places, space 2.000 um over 1,795.9 um at
       (1243.44, 347.38) and (1243.44, 2139.86)
     - passes
   * - grid of commit da5378a (5.0 um ring)
     - pass, 0 places
     - passes; tables ``topmetal1``, ``topvia1``, ``topvia2`` and
       ``metal5`` pass too
   * - run 20's final GDS (with seal ring and fill)
     - pass, 0 places (228 merged polygons)
     - passes (81 s)

Stage figures
-------------

Setup is the stage's own report at the slow corner: placement or global-route
estimates up to the detailed route, extraction from the ECO on. Up to the
clock tree the figures equal run 18a's.

.. list-table::
   :header-rows: 1

   * - stage
     - run 20
   * - clock tree
     - core skew 0.239 ns, interface 0.182 ns (slow estimate); 2,776 clock
       buffers; setup -0.013 ns; 185 hold buffers
   * - global route
     - overflow 0 before repair, 4 after; setup -2.375 ns before repair,
       -3.162 ns after; 631 hold buffers
   * - detailed route, antennas
     - 0 router violations; 1,307 diodes after 3 rounds, 0 antenna nets
   * - diode joins
     - 37 SRAM diodes joined only above Metal2, 36 after 4 reroutes
   * - ECO
     - clock balance: spread 0.866 ns on the input's extraction, 9 buffers
       in 4 passes, 0.451 ns before routing. Check round 1: hold
       +0.0063 ns, setup +0.119 ns, spread 0.428 ns; round 2: hold
       +0.0050 ns, setup +0.113 ns, spread 0.435 ns; round 3: hold
       +0.049 ns, setup +0.106 ns, spread 0.440 ns, done. 746 nets routed
       again in all; 0 router violations, 0 antenna nets
   * - final
     - setup +0.106 ns; hold +0.049 ns (fast); 12 diode wires, 13 diodes
       high; 81,270 cells, 1,313,758 um2; 801 hold buffers (1.00%)

Sign-off
--------

``signoff run`` (signoff 1.6d, 10 threads) on run 20's final database at
commit 7732c45, and the own checks of ``make own-checks`` on 5 other cores.

.. list-table::
   :header-rows: 1

   * - item
     - run 19
     - run 20
   * - verdict
     - ``SIGNOFF OPEN``, 29 passed; open: routing
     - ``SIGNOFF FAIL``, 28 passed; failed: record
       (``excepted_endpoints`` 1,770 against the recorded 1,776); open:
       routing
   * - setup, functional mode, slow corner
     - +0.164 ns; shift mode +0.394 ns
     - +0.102 ns; shift mode +0.368 ns
   * - hold
     - +0.0256 ns (shift mode, slow); functional mode +0.0468 ns at fast
     - +0.0447 ns (fast, both modes); slow +0.117 ns (functional),
       +0.099 ns (shift)
   * - clocks
     - pass, 13 of 13; worst clock-pin slew 86.5 ps; core skew 0.427 ns
     - pass, 13 of 13; worst clock-pin slew 99.1 ps; core skew 0.439 ns,
       latency 2.835 ns (signoff's figures)
   * - electrical, parasitics, corners, DRC, LVS, IR drop
     - pass
     - pass: 19 of 19, 3 of 3, 12 of 12, 3 of 3, 26 of 26, 2 of 2 (0.78%,
       9.3 mV)
   * - power at the workload (goal at most 108 mW)
     - 94.33 mW
     - 94.42 mW (clock 39.71, registers 27.54, SRAMs 16.13, combinational
       10.92, pads 0.11); 39,730 nJ over 420,784 ns
   * - cell area, placed cells, wire
     - 1,312,528 um2, 81,092
     - 1,313,758 um2, 81,270; 4,649,356 um
   * - own checks
     - clock report 136 passed; diode joins 14 high; the rest pass
     - scan 55 passed; four-state reset 16 passed; clock report 136
       passed, 0 failed (core skew 0.440 ns slow, 0.318 ns typical,
       0.238 ns fast; insertion 3.283 ns); hold share 10 passed (801 hold
       buffers, 1.00%); floorplan 40 passed; signal layers 2 passed;
       TM2.bR 2 passed; diode joins 1,021 low, 13 high (10 SRAM inputs,
       3 read-register gates)

``signoff run --record`` on the same database at commit 7732c45 (14
threads): ``SIGNOFF OPEN``, 28 passed; open: routing. It wrote
``runs/signoff.csv`` anew (commit 7806b20): cell area 1.31376e+06 um2,
excepted endpoints 1,770, hold slack +0.04471 ns, power 94.4182 mW, setup
slack +0.102474 ns, timed endpoints 41,853, wire length 4.64936e+06 um; the
other figures as run 19's. ``signoff run`` at commit 7806b20 (8 threads),
judging the renewed record: ``SIGNOFF OPEN``, 29 passed, ``record`` 17 of
17, ``slack`` 39 of 39; open: routing (``top_layer``, the ``tool:`` row).
``.ci/run`` on a clean clone of 7806b20 with an empty HOME passed in 6
minutes 18 seconds.

Own clock report, domains (``checks/clock_report.py`` on run 20's final
database and SPEF)::

   corner   domain     earliest ns  latest ns  skew ns
   slow     core_clk        2.521      3.283    0.440
   slow     ifc_clk         1.102      1.495    0.219
   typical  core_clk        1.604      2.124    0.318
   typical  ifc_clk         0.703      0.971    0.160
   fast     core_clk        1.067      1.438    0.238
   fast     ifc_clk         0.466      0.656    0.121

Open
----

- SRAM diode joins: 13 high (``signoff/pending``).
- ``top_layer``: the ``tool:`` row, tried again with the same count.
- Core insertion at the slow corner is 3.283 ns against the limit of
  3.5 ns: the ECO's balance delays the rest of the domain to meet the
  register tree's detoured half east of the window SRAMs.
