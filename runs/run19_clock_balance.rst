Run 19: core clock balanced on the routed tree, setup met after the ECO
======================================================================

Run 18b, the layout that ``make signoff`` built from commit fe3b7a5, missed
two of the specification's clock targets at the slow corner: setup in the
functional mode (-0.062 ns at 7 of 20,132 endpoints in sign-off) and the
core clock's skew in the own clock report (0.665 ns against 0.6 ns). Run 19
is run 18b's database up to the diode joins, with the ECO, final, GDS and
views stages made again by the flow of commit a1a77d2, on 8 threads (cores
0 to 7). Stage inputs up to the diode joins are those of run 18b; the
diode-join stage ran again in this checkout (27 minutes) and gave run 18's
figures (32 SRAM diodes high after 4 reroutes). The ECO took 32 minutes,
the final stage 2, the GDS 11.

.. image:: layout_run19.png
   :alt: Routed die of run 19 with seal ring and fill: SRAM column near the west edge, logic east of it, pad ring

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - item
     - cause, read on run 18b's databases
     - change (commit a1a77d2)
   * - core skew 0.665 ns at slow
     - the register tree's upper nets east of the window SRAMs are routed
       round the congestion there: ``clknet_1_1_0_core_clk_p2c_regs`` has
       907 um of wire (629 um on Metal5) for a span of 253 um, running
       310 um east and back. Against the placement estimate that the clock
       stage balanced on, that half of the register tree arrives 0.2 to
       0.38 ns late at the slow corner (``clkbuf_6_44_0``: 2.017 ns
       estimated, 2.398 ns extracted); the other half's buffers and the
       gates' tree arrive within 0.05 ns of the estimate. The latest sinks (3.10 to 3.115 ns) are the
       alignment stage's ``window_pixels``, ``u_control.win_write_data`` and
       the read registers of ``u_win0`` to ``u_win2``, all below that half;
       the earliest (2.45 ns) are in the record builder, below the gates'
       tree
     - ``flow/clock_balance.tcl``: the ECO reads the late arrivals at every
       core flop and SRAM clock pin on the extracted parasitics and puts a
       ``buf_4`` in front of the largest early subtrees, pass by pass, until
       the spread is within 0.45 ns; a subtree takes a buffer only if its
       latest sink then stays within the domain's latest. A check round
       balances again when its extraction reads more than 0.50 ns
   * - setup -0.062 ns at slow
     - each ECO check round repaired setup to 0.05 ns on one extraction and
       routed the changes through the congestion east of the window SRAMs:
       -0.274, -0.102, then -0.137 ns at the final stage
     - check rounds repair setup to 0.15 ns, up to four rounds
   * - ECO check rounds read slack in seconds
     - ``sta::worst_slack_scene`` gives seconds (6.838554611476866e-9 for a
       path of 6.84 ns); the rounds compared it with the hold margin in ns,
       so every round repaired hold and routed again, and the log and the
       report printed 0.0000
     - ``scene_slack_ns`` converts with ``sta::time_sta_ui``; a round starts
       for hold only below 0.02 ns and repairs to the 0.05 ns margin. The
       stage report gives ``checked_hold_ns``, ``checked_setup_ns`` and
       ``checked_core_clk_spread_ns`` in ns

Balance on run 18b's final database, before the change was committed, with
its final SPEF: 8 buffers, spread 0.665 to 0.390 ns (new nets unrouted).

Stage figures
-------------

Figures at the slow corner from the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - run 18b
     - run 19
   * - ECO, clock balance
     - none
     - spread 0.689 ns on the input's extraction; 5 buffers: two in front
       of ``clkbuf_0_core_clk_p2c`` (the gates' tree), two in front of
       ``clkbuf_1_0_0_core_clk_p2c_regs`` (the register tree's southern
       half), one in front of ``clkbuf_2_0_0_core_clk_p2c``; 0.420 ns
       before routing
   * - ECO, first round
     - 311 changed cells and 572 nets routed again in all
     - 273 new or resized cells, 490 nets routed again
   * - ECO, check rounds
     - -0.274 ns, -0.102 ns, then a miss left to the final stage; hold
       printed as 0.0000
     - round 1: hold -0.0003 ns at 116 endpoints, setup +0.152 ns, spread
       0.425 ns; 110 hold buffers, 220 nets routed again. Round 2: hold
       +0.049 ns, setup +0.161 ns, spread 0.439 ns, done. 383 changed cells
       and 710 nets routed again in all; 0 router violations, 0 antenna
       nets
   * - final
     - setup -0.137 ns; hold +0.046 ns (fast); 81,028 cells,
       1,311,657 um2; 622 hold buffers (0.77%); 13 diodes high
     - setup +0.161 ns; hold +0.049 ns (fast); 81,092 cells,
       1,312,528 um2; 679 hold buffers (0.84%); 15 diode wires, 14 diodes
       high, no wired net split

Sign-off
--------

``signoff run`` (signoff 1.6d, 14 threads) on run 19's final database at
commit a1a77d2, and the own checks of ``make own-checks`` on 7 other cores.

.. list-table::
   :header-rows: 1

   * - item
     - run 18b
     - run 19
   * - verdict
     - ``SIGNOFF OPEN``, 28 passed; open: routing, slack
     - ``SIGNOFF FAIL``, 27 passed; failed: slack (the pending setup row,
       under which nothing fails any more), record (``setup_slack_ns``
       +0.164 against the recorded -0.062); open: routing
   * - setup, functional mode, slow corner
     - -0.062 ns, 7 of 20,132 endpoints
     - +0.164 ns; shift mode +0.394 ns
   * - hold
     - +0.044 ns (fast)
     - +0.0256 ns (shift mode, slow); functional mode +0.0468 ns at fast
   * - clocks
     - pass; worst clock-pin slew 91.1 ps
     - pass, 13 of 13; worst clock-pin slew 86.5 ps; core skew 0.427 ns,
       insertion 2.78 ns (signoff's figures)
   * - electrical, parasitics, corners
     - pass
     - pass: 19 of 19, 3 of 3, 12 of 12
   * - power at the workload (goal at most 108 mW)
     - 94.31 mW
     - 94.33 mW (clock 39.69, registers 27.61, SRAMs 16.13, combinational
       10.78, pads 0.12); 39,692 nJ over 420,784 ns
   * - cell area, placed cells
     - 1,311,657 um2, 81,028
     - 1,312,528 um2, 81,092
   * - own checks
     - clock report 135 passed, 1 failed (core skew 0.665 ns); diode joins
       13 high; the rest pass
     - scan 55 passed; four-state reset 16 passed; clock report 136
       passed, 0 failed (core skew 0.439 ns slow, 0.274 ns typical,
       0.190 ns fast; insertion 3.218 ns); hold share 10 passed (679 hold
       buffers, 0.84%); floorplan 40 passed; signal layers 2 passed; diode
       joins 1,020 low, 14 high (11 SRAM inputs, 3 read-register gates)

``signoff run --record`` on the same database at commit b815f38, whose
pending list no longer holds the setup and clock-report rows: ``SIGNOFF
OPEN``, 28 passed; open: routing. It wrote ``runs/signoff.csv`` anew (commit
49010ac): cell area 1.31253e+06 um2, hold slack +0.02561 ns, power
94.3297 mW, setup slack +0.164019 ns, wire length 4.64206e+06 um; the other
figures as run 18b's. The rows of ``bushlark_eco1`` stay as release 1.3's
record. ``signoff run`` at commit 49010ac (8 threads), judging the renewed
record: ``SIGNOFF OPEN``, 29 passed, ``record`` 17 of 17, ``slack`` 39 of
39; open: routing (``top_layer``, the ``tool:`` row). ``.ci/run`` on a
clean clone of 49010ac with an empty HOME passed in 9 minutes 24 seconds.

Own clock report, domains (``checks/clock_report.py`` on run 19's final
database and SPEF)::

   Domains, over every flop and SRAM clock pin of the clock
   corner   domain     sinks  earliest ns  latest ns  mean ns  skew ns  against the limits
   slow     core_clk    8930        2.463      3.218    2.967    0.439  within
   slow     ifc_clk      327        1.073      1.464    1.287    0.221  within
   typical  core_clk    8930        1.559      2.032    1.864    0.274  within
   typical  ifc_clk      327        0.687      0.953    0.825    0.160  within
   fast     core_clk    8930        1.031      1.351    1.237    0.190  within
   fast     ifc_clk      327        0.456      0.646    0.550    0.121  within



Open
----

- SRAM diode joins: 14 high (``signoff/pending``).
- ``top_layer``: the ``tool:`` row, tried again with the same count.
- The balance step is taken as 0.15 ns a buffer at the slow corner, read
  on one database (0.135 ns); a subtree whose latest sink lies within
  0.15 ns of the domain's latest is searched below it rather than delayed.
