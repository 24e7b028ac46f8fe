Run 10: release 1.1, from a clean checkout
==========================================

Run 10 is the flow of commit 54a5fc8, started by ``make signoff`` in a clean
checkout with a new, empty build folder, on 8 threads, and run from
synthesis to GDS, the timing views, the whole ``signoff run`` and the own
checks without a stop. Every stage figure equals run 9's
(``run09_margins.rst``), which ran the same flow with a restart at global
route. The release commit differs from 54a5fc8 only in ``signoff/pending``,
the run records, the pictures and the documents.

Stage times
-----------

On 8 threads (``FLOW_CPUS=7-14``), with run 9's sign-off running beside it
for part of the time:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 47
   * - floorplan, pads, SRAMs, scan, power grid
     - 8
   * - global placement, scan chains, detailed placement
     - 120
   * - setup repair
     - 92
   * - clock tree
     - 181
   * - global route and its repair
     - 301
   * - detailed route
     - 730
   * - antenna repair and routing
     - 1,081
   * - ECO
     - 902
   * - final database and extraction
     - 80

Sign-off
--------

``make signoff`` ran ``signoff run`` once with the pending list of run 8,
which gave ``SIGNOFF FAIL``, 27 passed: ``electrical`` failed only because
nothing failed under its pending row, and ``record`` failed on the excepted
endpoints (1,724, recorded as 1,732 for run 8). The pending list then took
run 10's misses (commit 255e4f9), and two more runs were made on the same
build:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/bushlark.toml --record``
     - ``SIGNOFF OPEN``, 28 passed; open: ``routing`` (its ``top_layer`` item, the ``tool:`` row); not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults``, ``record``
   * - ``signoff run signoff/bushlark.toml --release``
     - ``SIGNOFF FAIL``, 29 passed; failed: ``routing`` (its ``top_layer`` item; a release allows no open item); not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults``

A first ``--release`` run, started beside the ``--record`` run, compared
the build with run 8's record, and so failed ``record`` (excepted endpoints)
as well as ``routing``; the run in the table was made once the record held
run 10.

Figures of the recorded run: setup +0.121 ns (func, slow), hold +0.0040 ns
(shift, fast), clock-pin slew 92.0 ps at typical, power 126.9 mW at the
workload, static IR drop 0.95% (11.4 mV), 79,749 placed cells, cell area
1,277,018 um2, wire length 4.31 m, 0 router violations, DRC and LVS clean.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``checks/scan_shift.py``
     - 55 passed, 0 failed
   * - ``checks/xprop_reset.py``
     - 16 passed, 0 failed
   * - ``checks/clock_report.py``
     - 133 passed, 0 failed (core skew 0.575 ns at slow, insertion 2.673 ns)
   * - ``checks/hold_share.py``
     - 10 passed, 0 failed (292 buffers, 0.37%)
   * - ``checks/floorplan_check.py``
     - 40 passed, 0 failed
   * - ``checks/signal_layers.py``
     - 2 passed, 0 failed
   * - ``flow/diode_join.py``
     - 2 passed, 1 failed: 995 joins on Metal2 or below, 39 higher; 1,034 of 1,034 on their pin's net

Hand-off
--------

``make handoff`` on run 10's final database: every view written and none empty (GDS 175 MB, netlists 10.4 and 12.9 MB, SPEF 78 MB a corner, Liberty 25 kB a corner, LEF 7 kB, pad list and clock report); the views had been built by ``make signoff``, and ``make handoff`` then wrote the pad list and the clock report in 2 min 52 s.
``runs/padlist.txt`` and ``runs/clock_report.txt`` are its pad list and
clock report, copied by ``make handoff-record RUN="run 10"``.

Timing models without the board driver
--------------------------------------

``write_timing_model`` counts an input's driving cell into every arc from
that input, the clock ports' arcs too, so the Liberty views of run 10 as
released carried the constraints' ``sg13g2_buf_4`` board driver, which their
user adds again with a driver of their own. ``flow/views.tcl`` now reads a copy of the
functional constraints without ``set_driving_cell``. ``make handoff`` on run
10's final database with it rewrote only the three Liberty views (1 min 2 s
on 4 threads; each corner in a session of its own, as before). Against the
views as released:

.. list-table::
   :header-rows: 1

   * - arc
     - slow, with driver
     - slow, without
     - fast, with driver
     - fast, without
   * - ``core_clk``, shortest clock tree path
     - 1.944 ns
     - 1.697 ns
     - 0.804 ns
     - 0.707 ns
   * - ``ifc_clk`` to ``irq``, smallest load
     - 5.442 ns
     - 5.142 ns
     - 2.202 ns
     - 2.085 ns

The fast views keep the fast corner's clock-to-output (2.09 ns against
5.14 ns at slow), so the one-session-per-corner rule holds. Sign-off does not
read these views; its figures are unchanged.
