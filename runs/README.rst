Bushlark-MVE runs
=================

Each run below was made with the flow of the named commit on 8 threads. Setup
and hold figures are at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty, unless the record says otherwise. Cell area
is standard cells without SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - e6d451b
     - global route, no timing repair
     - -6.93
     - -8,025
     - not timed
     - 1,734
     - not run
     - 973,398
     - :doc:`run01_first_placement`
   * - 2
     - 4d0f977
     - detailed placement, repair_design and repair_timing
     - 0.000
     - 0.000
     - not timed
     - not run
     - not run
     - 1,157,781
     - :doc:`run02_rtl_timing`
   * - 3
     - flow of the commit that adds run 3
     - clock tree, repair, global route
     - -0.149
     - -1.22
     - +0.059 (fast +0.050)
     - 16,229, then 3,780
     - not run
     - 1,284,352
     - :doc:`run03_clock_tree`
   * - 4
     - flow of the commit that adds run 4
     - GDS with seal ring and fill; extracted timing
     - -2.100
     - -101.1
     - -0.340 (fast -0.151)
     - 0
     - router 0, antenna 0; decks not run
     - 1,281,841
     - :doc:`run04_open_channels`
   * - 5
     - flow of the commit that adds run 5
     - GDS with seal ring and fill after an ECO on extracted parasitics; whole
       ``signoff run``
     - -1.620 (sign-off)
     - -63.9 (sign-off)
     - -0.043 (fast -0.043)
     - 0
     - router 0, antenna 0; decks: Metal2 to Metal4 density windows (see record)
     - 1,290,015
     - :doc:`run05_eco`
   * - 6a
     - d707423
     - analysis of run 5's databases: global-route and placement estimates
       against extraction; fitted wire values
     - -0.35 (median error, 300 worst)
     - not applicable
     - not timed
     - not applicable
     - not run
     - not applicable
     - :doc:`run06_estimates`
   * - 6
     - d707423 with the channels blocked (no window cells at the mouths)
     - detailed route; stopped in the antenna stage (trial diode joints)
     - -0.700 (extracted, max RC)
     - -2.7
     - not timed
     - 0 (22,670 on a first try without the tie cells at their pins)
     - router 0
     - about 1,279,000
     - :doc:`run06_estimates`
   * - 7
     - 0de4b64
     - GDS with seal ring and fill after the ECO; whole ``signoff run``
     - +0.065 (sign-off)
     - 0
     - +0.029 (sign-off, all corners)
     - 0
     - router 0, antenna 0; decks pass
     - 1,271,521
     - :doc:`run07_channels`
   * - 7r
     - a139104 (run 7's flow), clean checkout
     - ``make signoff`` from an empty build folder
     - +0.065 (sign-off)
     - 0
     - +0.029 (sign-off, all corners)
     - 0
     - router 0, antenna 0; decks pass
     - 1,271,521
     - :doc:`run08_release` (equal to run 7)
   * - 8
     - d2f9fa1, clean checkout (release 1.0)
     - ``make signoff`` from an empty build folder: GDS, views, whole
       ``signoff run``, own checks; then ``--record``, ``--release`` and
       ``make handoff``
     - +0.132 (sign-off)
     - 0
     - +0.0018 (sign-off, fast)
     - 0
     - router 0, antenna 0; decks pass
     - 1,272,633
     - :doc:`run08_release`
   * - 9
     - 54a5fc8 (started at 508e5b4)
     - ``make signoff``, restarted twice at global route (EST-0104); GDS,
       views, whole ``signoff run``, own checks
     - +0.121 (sign-off)
     - 0
     - +0.0040 (sign-off, fast)
     - 0
     - router 0, antenna 0; decks pass
     - 1,277,018
     - :doc:`run09_margins`
   * - 10
     - 54a5fc8, clean checkout
     - ``make signoff`` from an empty build folder: GDS, views, whole
       ``signoff run``, own checks; then ``--record``, ``--release`` and
       ``make handoff``
     - +0.121 (sign-off)
     - 0
     - +0.0040 (sign-off, fast)
     - 0
     - router 0, antenna 0; decks pass
     - 1,277,018
     - :doc:`run10_release`
   * - 11
     - f85fa66, clean checkout, build folder seeded from run 10
     - ``make signoff`` from the new stage ``13_joins`` on (every earlier
       stage's inputs unchanged): GDS, views, whole ``signoff run``, own
       checks
     - +0.120 (sign-off)
     - 0
     - +0.0077 (sign-off, fast)
     - 0
     - router 0, antenna 0; decks pass
     - 1,276,995
     - :doc:`run11_diode_joins`
   * - 12
     - 10b66d7, clean checkout
     - ``make signoff`` from an empty build folder: GDS, views, whole
       ``signoff run``, own checks
     - +0.120 (sign-off)
     - 0
     - -0.0009 (sign-off, fast; 1 endpoint)
     - 0
     - router 0; decks: 3 M2.b (jumpers), rule check 4 Metal2 spacing
     - 1,276,984
     - :doc:`run11_diode_joins`
   * - 13
     - 7009654, clean checkout, build folder seeded from run 12
     - ``make signoff`` from the diode-joins stage on: GDS, views, whole
       ``signoff run``, own checks; then ``--record`` and ``make handoff``
     - +0.108 (sign-off)
     - 0
     - +0.0188 (sign-off, fast)
     - 0
     - router 0, antenna 0; decks pass
     - 1,277,133
     - :doc:`run13_release`
   * - 14
     - 351689f for the base, c2f11c1 for the ECO (stages as in 8d6e59e); clean checkout, empty build folder
     - base to GDS and views (equal to run 13's database), ECO 1 on it, ``make signoff`` of both configurations with own checks; then ``--record`` and ``--release`` on each and ``make eco-handoff``
     - +0.108 (sign-off, ECO)
     - 0
     - +0.0189 (sign-off, fast, ECO)
     - not reported (incremental global route)
     - router 0, antenna 0; decks pass
     - 1,278,140
     - :doc:`run14_release`
   * - 15
     - 440e860 for the base, 77b4987 for the ECO (stages as in 656ddb6); clean checkout, empty build folder
     - base to GDS and views (equal to run 13's database), ECO 1 on it with clear sites and antenna diodes before routing (two passes), ``make signoff`` of both configurations with own checks; then ``--record`` and ``--release`` on each and ``make eco-handoff``
     - +0.106 (sign-off, ECO)
     - 0
     - +0.0188 (sign-off, fast, ECO)
     - not reported (incremental global route)
     - router 0, antenna 0; decks pass
     - 1,278,112
     - :doc:`run15_release`
   * - 18
     - 57d6ce3 from the clock tree (18a); 4dbb5de from the ECO (18b); empty build folder
     - GDS and views, ``make signoff-run`` on each; ``--record`` on 18b
     - -0.062 (sign-off, 18b)
     - -0.233
     - +0.044 (sign-off, fast, 18b)
     - 0, then 1 after repair (global route)
     - router 0, antenna 0; decks pass
     - 1,311,657
     - :doc:`run18_clock_fanout`
   * - 19
     - a1a77d2 from the ECO (stages up to the diode joins as run 18b's); sign-off at 49010ac
     - ECO with the core clock balanced on extracted arrivals, final, GDS and views; ``signoff run``, own checks, ``--record``
     - +0.164 (sign-off)
     - 0
     - +0.0256 (sign-off, shift mode, slow)
     - not reported (incremental global route)
     - router 0, antenna 0; decks pass
     - 1,312,528
     - :doc:`run19_clock_balance`
   * - 20
     - 7732c45, whole flow from an empty build folder
     - core ring 5.0 um apart on TopMetal2; synthesis to GDS and views; ``signoff run``, own checks with the TM2.bR check, ``--record``
     - +0.102 (sign-off)
     - 0
     - +0.0447 (sign-off, fast)
     - 0 before repair, 4 after (global route)
     - router 0, antenna 0; decks pass; TM2.bR 0 places (own check)
     - 1,313,758
     - :doc:`run20_ring_spacing`
