Run 18: clock-leaf fanout, a far clock pin, and the ECO's last repairs
====================================================================

``make signoff`` on commit f04f1e2, from a clean checkout, failed four kinds
of item that ``signoff/pending`` did not list: fanout at
``gate_clock_leaf_813/X`` (9 loads, Liberty's default_max_fanout is 8) in
both modes at all three corners, the clock-pin slew of u_result_port's
``res_valid`` flop (206.85 ps at the typical corner, limit 150 ps), and the
record's ``cell_area_um2``, ``excepted_endpoints`` and ``power_mw``, which
``runs/signoff.csv`` held at release 1.3's figures. Run 18 is the build that
answers them. Every stage ran on 8 threads (cores 0 to 7), in a checkout
whose build folder started empty.

#. Run 18a: synthesis to timing repair from the empty build folder with
   f04f1e2's inputs (the next commit does not change them), then the clock
   tree to GDS and views with the flow of commit 57d6ce3 (125 minutes
   from the clock stage). ``make signoff-run`` on it, in a worktree of
   57d6ce3 on 7 other cores.
#. Run 18b: run 18a's database up to the diode joins (equal inputs), then
   the ECO, final, GDS and views stages with the flow of commit 4dbb5de (74
   minutes). ``make signoff-run`` on it in a worktree of commit a04b014,
   whose ``runs/signoff.csv`` is still release 1.3's, beside
   ``signoff run --record`` in this checkout; each on 7 threads.

.. image:: layout_run18.png
   :alt: Routed die of run 18b with seal ring and fill: SRAM column near the west edge, logic east of it, pad ring

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - item
     - cause, read on the databases
     - change
   * - fanout 9 at ``gate_clock_leaf_813/X``
     - the tree builder hangs dummy loads (``clkload*``) on its leaves; the
       clock stage replaces each gate's subtree by one buffer and counted
       the dummy on one leaf as a ninth flop. f04f1e2's clock-stage database
       held 303 such dummies below gates: 301 on register-group leaves and
       2 on ``u_vec``'s read-gate leaves, counted there as registers (32
       for 30)
     - the clock stage removes the builder's dummy loads below every gate
       whose subtree it rebuilds (commit 57d6ce3); ``flow/clock_fanout.tcl``
       stops the stage if any clock net drives more than 8 loads. It fails
       on f04f1e2's clock-stage database, naming
       ``gate_clock_leaf_813_net`` and its 9 loads, and passes on run 18
       (3,843 clock nets)
   * - clock-pin slew of ``res_valid``
     - the flop hung on the interface tree's level-3 net, 1,128 um from its
       ``buf_16`` driver, with 4 leaf buffers at the far end; placement
       estimates at the typical corner read 185 ps there
     - flops on nets above the leaves farther than 150 um from their driver
       get a ``buf_4`` beside them (10 in run 18: ``res_valid`` and 9 core
       flops); the core ones are then delayed with the other free flops.
       The worst register clock-pin slew at the typical corner, placement
       estimate, is 80 ps
   * - ``record``
     - the figures of release 2.0's netlist (52 clock gating groups) against
       release 1.3's record
     - ``signoff run --record`` on run 18b
   * - setup at the slow corner (run 18a, new)
     - routing round the congestion east of the window SRAMs: in run 18a's
       database the net ``_076855_`` has 1,803 um of wire for a span of
       290 um. The ECO stage's first round repaired setup on the routed
       input's extraction (-3.164 ns before it), and routed its 535 changed
       nets again; its second round repaired hold only
     - the ECO's check rounds also repair setup below zero, up to three
       rounds (commit 4dbb5de)
   * - parasitics of ``net13228`` (run 18a, new)
     - the final stage's Metal2 jumper for ``sram_diode_594`` left the pin
       ``wire13228/A`` in a piece of its own in the extraction, though the
       shapes touch; the ECO's check extraction of the net, before the
       jumper, was whole
     - the final stage extracts the joined database, checks every net that
       got a wire with ``flow/spef_split.py`` and joins again without the
       nets that split; it stops if one is left (commit 4dbb5de). On run
       18a's ECO database it found ``net13228``, joined again with 14 wires
       instead of 15, and the second check found no split.
       ``flow/spef_split.py`` exits 1 on run 18a's final SPEF and 0 on its
       ECO check SPEF

Stage figures
-------------

Setup is the stage's own report at the slow corner: placement or global-route
estimates up to the detailed route, extraction from the ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - run 18a
     - run 18b
   * - clock tree
     - core skew 0.239 ns, interface 0.182 ns (slow estimate); 2,776 clock
       buffers; 303 dummy loads removed; 10 far flops buffered; setup
       -0.013 ns; 185 hold buffers
     - run 18a's
   * - global route
     - overflow 0, then 1 after repair; setup -2.569 ns before repair,
       -3.120 ns after (``fanout14079``, a ``buf_1``, drives 0.47 pF);
       556 hold buffers
     - run 18a's
   * - detailed route, antennas
     - 0 router violations; 1,299 diodes after 2 rounds
     - run 18a's
   * - diode joins
     - 33 SRAM diodes joined only above Metal2, 32 after 4 reroutes
     - run 18a's
   * - ECO
     - -3.164 ns before; 304 changed cells, 535 nets routed again
     - 311 changed cells, 572 nets routed again; check rounds read
       -0.274 ns (7 cells resized, 5 pin swaps), then -0.102 ns (3 pin
       swaps), then a
       miss left to the final stage
   * - final
     - setup -0.270 ns, TNS -5.044 ns; hold +0.056 ns (fast); 15 diode
       wires, 12 diodes high; 81,030 cells, 1,311,641 um2; 622 hold buffers
       (0.77%)
     - setup -0.137 ns, TNS -0.755 ns; hold +0.046 ns (fast); 14 diode
       wires, 13 diodes high, no wired net split; 81,028 cells,
       1,311,657 um2; 622 hold buffers (0.77%)

Sign-off
--------

``signoff run`` (signoff 1.6d) and the own checks of ``make signoff-run``,
on each run's final database. The ``record`` rows of both ``make
signoff-run`` runs compare with release 1.3's ``runs/signoff.csv``; the
``--record`` run on run 18b wrote the file anew and judges everything but
``record``. A last ``signoff run`` on run 18b, at commit 56a09c0 with 14
threads, judged the renewed record: ``SIGNOFF OPEN``, 28 passed, ``record``
17 of 17; open: routing, slack.

.. list-table::
   :header-rows: 1

   * - item
     - run 18a
     - run 18b
   * - verdict
     - ``SIGNOFF FAIL``, 26 passed; failed: parasitics, slack, record;
       open: routing
     - ``make signoff-run``: ``SIGNOFF FAIL``, 27 passed; failed: record
       (against release 1.3's file); open: routing, slack. ``--record``:
       ``SIGNOFF OPEN``, 27 passed; open: routing, slack
   * - electrical (fanout, slew, capacitance)
     - pass, 19 of 19
     - pass, 19 of 19
   * - clocks (clock-pin slew at typical, at most 150 ps)
     - pass; worst 85.9 ps
     - pass; worst 91.1 ps
   * - parasitics
     - fail: ``net13228`` partial in all three corners
     - pass
   * - setup, functional mode, slow corner
     - -0.247 ns, 40 of 20,132 endpoints, -3.701 ns in all
     - -0.062 ns, 7 of 20,132 endpoints, -0.233 ns in all
       (``feed_half`` to ``g_row[6]``'s ``difference[81]``); shift mode
       +0.358 ns
   * - hold, fast corner
     - +0.045 ns
     - +0.044 ns
   * - power at the workload (goal at most 108 mW)
     - 94.29 mW
     - 94.31 mW (clock 39.65, registers 27.62, SRAMs 16.13, combinational
       10.80, pads 0.12); 39,685 nJ over 420,784 ns
   * - cell area, placed cells
     - 1,311,641 um2, 81,030
     - 1,311,657 um2, 81,028
   * - ``record`` against release 1.3
     - 7 of 17 fail: cell area, excepted endpoints, power, setup slack,
       synthesized cells, timed endpoints, wire length
     - the same 7
   * - own checks
     - scan 55 passed; four-state reset 16 passed; clock report 135
       passed, 1 failed (slow core skew 0.656 ns); hold share 10 passed;
       floorplan 40 passed; signal layers 2 passed; diode joins 12 high
     - scan 55 passed; four-state reset 16 passed; clock report 135
       passed, 1 failed (slow core skew 0.665 ns, limit 0.6 ns); hold share
       10 passed (622 hold buffers); floorplan 40 passed; signal layers 2
       passed; diode joins 1,021 low, 13 high

The record now holds run 18b's figures: cell area 1.31166e+06 um2, 1,776
excepted and 41,856 timed endpoints, hold slack +0.0438 ns, power 94.31 mW,
setup slack -0.0623 ns, 121,085 synthesized cells, wire length 4.64363e+06 um.
The rows of ``bushlark_eco1`` stay as release 1.3's record.

Open
----

- Setup at the slow corner: -0.062 ns in sign-off (``signoff/pending``).
  Each of the ECO's check rounds repairs the worst paths on the last
  extraction and routes the changed nets again, which moves other nets
  east of the window SRAMs: -0.274, -0.102, then -0.137 ns at the final
  stage. Not tried in this run: more rounds, or keeping rerouted nets out
  of the congested rows.
- Core skew in the own clock report, 0.665 ns at the slow corner against
  0.6 ns (``signoff/pending``): the read registers of ``u_win0`` to
  ``u_win2`` arrive last, at a mean of 3.04 to 3.10 ns, against 2.63 ns
  for the domain. signoff's ``clocks`` check passes.
- SRAM diode joins: 13 high (``signoff/pending``).
- ``top_layer``: the ``tool:`` row, tried again with the same count.
- The ECO stage reads the timer's slack in seconds and compares it with the
  hold margin in ns, so each check round repairs hold and all three rounds
  run; the log prints those slacks as 0.0000.
- Hold buffers: 622 (0.77% of cell area), against 298 in release 1.3.
  Global-route repair added 371 of them.
