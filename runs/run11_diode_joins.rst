Runs 11 and 12: Metal2 jumpers for the SRAM diodes
===================================================

Run 11 is ``make signoff`` in a clean checkout of commit f85fa66, with the
build folder seeded from run 10's. Every stage up to antenna repair read the
same inputs as in run 10, so only the new stage ``13_joins`` and the stages
after it ran, on 8 threads. Run 12 is ``make signoff`` in a clean checkout of
commit 10b66d7 with a new, empty build folder, on 8 threads, from synthesis
to the own checks.

Cause
-----

In run 10, 39 of the 1,034 SRAM antenna diodes joined the pin that they
protect only through Metal3 or Metal4. On run 10's final database every
such diode was traced, with the other nets' Metal2 and the supply shapes
near it (a scratch session). Two causes account for all of them:

- The router joined the diode's Metal2 and the pin's Metal2 through a short
  Metal3 jog, one to three tracks long, because another net's Metal2 wire
  stood on a track between them. ``sram_diode_845`` (``u_win2`` ``A_DIN[9]``)
  is typical: its jog from x = 565.44 to 566.40 um at y = 1191.96 um crosses
  ``net954``, which runs upright on the track at 565.92 um.
- Where an SRAM pin or a read register stands under a TopMetal1 strap, the
  strap's via stack down to the Metal1 rail fills Metal2 over 1.93 um at the
  rail next to the diode's row (``VDD`` at x = 486.04 to 487.97 um, under
  ``u_win2`` ``A_DIN[2]``), and the router went round it on Metal3.

The earlier jumper trial only drew wires clear of every other net, and so
found room for 2 of 39 (``runs/run09_margins.rst``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - file
   * - new stage ``13_joins`` after antenna repair: for each diode that
       joins high, a Metal2 jumper to its pin on the first path that crosses
       only signal nets (straight, or round a supply via stack three to six
       pitches aside); those nets lose their wires and are routed again in
       a session of their own; Metal2 copies of Metal3 jogs where they are
       clear
     - ``flow/diode_joins.tcl``, ``flow/diode_reroute.tcl``,
       ``flow/diode_wires.py``
   * - the round repeats while it lowers the count, six times at most,
       since the detailed router also moves the jumpered nets (run 12)
     - ``flow/diode_joins.tcl``
   * - the final stage adds clear Metal2 joins where the ECO's routing left
       a diode high (run 12)
     - ``flow/final.tcl``

Run 11
------

One round, on run 10's antenna database:

.. code-block:: text

   figures: 13_joins_clear high_before 82
   figures: 13_joins_clear wires_added 76
   figures: 13_joins_clear high_after 6
   figures: 13_joins_clear nets_to_route 57
   joins: router violations 0, antenna nets 0, routed 1
   figures: 13_joins_join high_before 35
   figures: 13_joins_join wires_added 9
   figures: 13_joins_join high_after 26

The detailed router took the 57 nets round the jumpers with 0 violations
left in 5 minutes, but its repair of the transient violations (283 after its
first pass) moved 16 of the jumpered nets as well, and 35 diodes joined high
again. The ECO that followed left the count at 26. Its input timing equalled
run 10's to the picosecond (setup -0.695 ns at slow, hold -0.029 ns at fast,
extracted), since the rerouted nets lost almost nothing.

Run 11's whole ``signoff run`` gave ``SIGNOFF OPEN``, 29 passed, open:
``routing`` (the ``top_layer`` tool row). DRC, LVS, antenna and the router's
rule check pass with the jumpers. Setup is +0.120 ns and hold +0.0077 ns at
the fast corner. Every own check passes except ``flow/diode_join.py``: 1,008
diodes join low and 26 high (run 10: 995 and 39).

Run 12
------

With the repeated round and the final stage's pass, on an empty build
folder. Every stage up to antenna repair gave run 10's figures.

.. list-table::
   :header-rows: 1

   * - step
     - diodes joined above Metal2
   * - antenna repair's output
     - 82
   * - after reroute rounds 1 to 5 (round 6 gained nothing)
     - 34, 15, 12, 11, 11
   * - stage ``13_joins`` output, after its clear Metal2 pass
     - 9
   * - ECO output (its reroute of 122 nets moved some jumpered nets)
     - 23
   * - final stage, after its clear Metal2 pass (15 added)
     - 8

The stage took 23 minutes. The whole ``signoff run`` gave ``SIGNOFF FAIL``,
27 passed, failed ``routing``, ``drc`` and ``slack``:

.. code-block:: text

   fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (713.12, 1097.69)
        in bushlark, (927.25, 567.18) in bushlark, (972.29, 1200.47) in bushlark
   fail rules/Metal_Spacing/Metal2: 4 in .../routing/violations.txt: net13152 at 972.290 1200.470 um, ...
   fail hold/func/fast_1p32V_m40C: -0.000942 ns (at least 0), u_core.u_decision.u_record.rec_data[24]$_DFFE_PP_/Q
        to u_core.u_vec.u_mem/A_DIN[28]; 1 of 18857 endpoints miss

All three spacing misses were jumpers too close to their own net: at
972.29 um a jumper on the diode's track ran 0.18 um beside the router's wire
to the same pin, at 927.25 um 0.02 um beside it, and at 713.12 um a jumper
crossed two of its net's via pads, 0.13 um apart and 5 nm wider than the
wire, which left a notch. The jumper script checked the spacing only to
other nets. It now also rejects a wire that comes within 0.24 um of its own
net's shapes without touching them, or that crosses two of them standing out
on one side less than 0.24 um apart.

The hold miss is on an SRAM input that the ECO had split. Sign-off hold at
the fast corner was +0.004, +0.008 and -0.001 ns in runs 10, 11 and 12, while
the ECO repairs hold to a 0.05 ns margin on its own extraction: routing the
ECO's changes takes about that much. The ECO now repairs hold a second time,
on the extraction of its routed first round, whenever that reads under the
margin.
