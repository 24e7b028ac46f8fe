Run 6a: wire estimates against extraction
==========================================

After repair, global route of run 5 read -0.169 ns at the slow corner. The
routed database read -2.59 ns once extracted at nominal RC and -3.740 ns at
maximum RC, the sign-off's slow corner. Every repair before routing aimed at
the wrong figure. This record compares the estimates with extraction on the
run 5 databases and corrects the values that the estimates use. No new
layout was made for it.

Method
------

Two sessions timed the same netlist at the slow corner. The first read
``12_groute.odb``, routed it globally again with the stage's settings, and
wrote its estimated parasitics (``estimate_parasitics -global_routing
-spef_file``), each net's global-route length and the worst 3,000 endpoints.
The second read ``13_antenna.odb`` with the ECO stage's extraction at maximum
and minimum RC and wrote the same figures with each net's routed length
(``report_wire_length``). The 1,103 nets on the 300 worst extracted paths
were then compared net by net, and ``flow/wire_rc_fit.py`` fitted resistance
and capacitance per micrometre of each layer, and per via, to the 10,485
extracted nets of 100 um and over.

Detour against unit RC
----------------------

.. list-table::
   :header-rows: 1

   * - nets on the 300 worst paths
     - routed / global-route length
     - extracted / estimated C
     - C per um, estimate
     - C per um, extracted
   * - all 1,103
     - 0.858
     - 1.232
     - 127.0 aF
     - 182.3 aF
   * - 229 of 300 um and over
     - 0.899
     - 1.389
     - 119.9 aF
     - 185.4 aF

The routed nets are shorter than their global routes. The global router
already runs the detours round the SRAMs (the worst net, ``_080441_``, has
1,382 um of global route and 1,261 um of wire for a load 234 um away), so the
error at global route is not length but capacitance per micrometre, 44% low
on these nets and 55% low on the long ones. The fit shows where it comes
from:

.. code-block:: text

   wire rc fit: 10485 nets of 100 um and over
   layer          ohm/um        fF/um
   Metal2          0.434       0.1258
   Metal3          0.440       0.1611
   Metal4          0.435       0.1552
   Metal5          0.441       0.1799
   via             20.09       0.1364
   wire rc fit: capacitance error per net, median 10.1%, 90th percentile 28.7%

The kit's flow settings give Metal5 0.0857 fF/um, half the extracted value,
and the long nets run on Metal5. They give Metal2 to Metal5 2.54, 1.54,
0.63 and 0.68 ohm/um, 1.4 to 5.8 times the extracted resistance. The
estimates also used nominal values at both corners, while sign-off extracts
1.12 times nominal RC at the slow corner and 0.88 at the fast one.

Fix
---

``flow/wire_rc.tcl`` sets the fitted values for each layer and via, scaled by
1.12 for the slow corner and by 0.88 for the fast one, and the same for the
placement estimate's ``set_wire_rc``. Every stage reads it after the kit's
file. The same global-route session, run again with these values on the
same database, gives:

.. list-table::
   :header-rows: 1

   * - extracted slack minus global-route estimate, slow corner
     - kit values
     - fitted values
   * - median of the 300 worst extracted endpoints
     - -1.13 ns
     - -0.35 ns
   * - 10th and 90th percentile of those
     - -1.78, -0.67 ns
     - -0.61, -0.07 ns
   * - median of 2,562 (2,784) endpoints in both lists
     - -0.37 ns
     - +0.05 ns
   * - worst slack
     - -0.450 ns
     - -2.210 ns (extracted -3.740 ns)

On the paths that both reports list, 0.10 ns of the remaining 0.30 ns comes
from the clock: the launch clock arrives 0.17 ns later once extracted, the
capture clock 0.03 ns later, on clock nets that cross an SRAM. The rest, 0.16
ns, is in the data paths, where coupling varies with the local wiring.

Placement estimates were compared in the same way (``estimate_parasitics
-placement`` on the same database with the fitted values). They read 0.45 ns
optimistic at the median endpoint and 1.44 ns at the median of the 300 worst,
since a placement estimate does not see the detours round the column.

Margins
-------

Each stage's setup margin is now the measured residual error of its estimate:
0.45 ns at placement and after the tree (``BUSHLARK_SETUP_MARGIN``), 0.35 ns
at global route (``BUSHLARK_GROUTE_SETUP_MARGIN``), and 0.05 ns in the ECO,
which repairs on extracted parasitics (``BUSHLARK_ECO_SETUP_MARGIN``).

Check on a new layout
---------------------

Run 6 took the fitted values and margins, with the channels blocked during
placement (the floorplan part of run 7, without the window cells at the
mouths), through detailed routing on 8 threads. Its global-route stage read
-0.111 ns and TNS -0.247 ns after repair, with no overflow. Extracted at
1.12 times nominal RC after detailed routing, the database read -0.700 ns and
TNS -2.742 ns, where run 5 read -3.740 ns and TNS -390.6 ns at the same point.
The same comparison as above, on run 6's databases, gives a median of
-0.325 ns on the 300 worst extracted endpoints (10th and 90th percentile
-0.720 and -0.100 ns) and -0.010 ns on all 2,646 listed endpoints. Run 6
stopped in the antenna stage, whose ``repair_antennas`` crashed (signal 11 in
``grt::GlobalRouter::mergeSegments``) on the pre-drawn diode joints of a
trial version of the SRAM diode step, which is not in the flow.

Not done
--------

The fit uses one database and nominal rules, and the per-net error of its
capacitance is 10% at the median and 29% at the 90th percentile. Resistance
was fitted on the sum of each net's resistors, which is not the resistance
that a load sees. Hold margins were not changed.
