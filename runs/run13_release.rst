Run 13: release 1.2
===================

Run 13 is ``make signoff`` in a clean checkout of commit 7009654, on 8
threads, with the build folder seeded from run 12 (itself a build from an
empty folder). The stage stamps are content hashes, so every stage up to
antenna repair was kept, and the diode-joins stage, the ECO, the final stage,
the GDS, the views, the whole ``signoff run`` and the own checks ran again
(71 minutes). The run was then recorded with ``--record`` in
``runs/signoff.csv``, and ``make handoff`` wrote the hand-off set.

Changes against run 12
----------------------

Both are described in ``runs/run11_diode_joins.rst``: the diode jumpers keep
the Metal2 spacing to their own net's shapes, and the ECO repairs hold a
second time on the extraction of its routed first round.

Results
-------

.. code-block:: text

   joins: round 1, 82 diodes join above Metal2
   joins: round 2, 46 diodes join above Metal2
   joins: round 3, 33 diodes join above Metal2
   joins: round 4, 35 diodes join above Metal2
   joins: round 4 gains nothing, the previous database stands
   eco: hold after the first round, extracted: -0.0000 ns
   figures: 14_final_joins high_before 26
   figures: 14_final_joins high_after 14
   SIGNOFF OPEN bushlark (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   (--record) SIGNOFF OPEN bushlark (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.1)
     - run 12
     - run 13
   * - SRAM diodes joined only above Metal2 (final)
     - 39
     - 8
     - 14
   * - Metal2 spacing misses (decks, router's rule check)
     - 0, 0
     - 3, 4
     - 0, 0
   * - setup, sign-off
     - +0.121 ns
     - +0.120 ns
     - +0.108 ns
   * - hold at fast, sign-off
     - +0.0040 ns
     - -0.0009 ns
     - +0.0188 ns
   * - hold buffers
     - 292, 0.37%
     - 292, 0.37%
     - 298, 0.38%
   * - core clock skew at slow, insertion
     - 0.575 ns, 2.673 ns
     - not recorded
     - 0.564 ns, 2.660 ns
   * - power, IR drop
     - 126.9 mW, 0.95%
     - 126.9 mW, 0.95%
     - 126.9 mW, 0.95% (11.4 mV)

The spacing check on the jumpers' own net costs joins: the first round drew
59 jumpers where run 12 drew 76, and the rounds stopped at 35 high, against
11. The final stage's clear pass then joined 12 of 26. The second hold repair
in the ECO inserted 6 buffers after the first round had read -0.0000 ns on
its own extraction, and sign-off hold at the fast corner came out at
+0.0188 ns. The ECO took 25 minutes, against 11 in run 12.

Every own check passes except ``flow/diode_join.py``: scan shift 55 passed,
four-state reset 16 passed, clock report 133 passed, hold share 10 passed,
floorplan 40 passed, signal layers 2 passed; diode joins 1,020 low, 14 high
(10 SRAM inputs, 4 read-register gates).

Not run
-------

Runs 11 to 13 were not repeated at another thread count. A build of commit
7009654 from an empty folder was not made; its stages up to antenna repair
are those of run 12, whose figures equal run 10's.

The ``--record`` run gave ``SIGNOFF OPEN``, 28 passed, with ``record`` not
applicable since it writes the record. No ``signoff run --release`` was made
on this build.
