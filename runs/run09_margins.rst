Runs 9 and 10: nets made right before routing
=============================================

Run 9 is the flow of commit 54a5fc8 on 8 threads, from synthesis to the own
checks. It was started at commit 508e5b4; its global-route stage stopped
twice (EST-0104, below), and the stages from global route on ran with
54a5fc8's files, while the stages before it read no file that changed.
Run 10 is ``make signoff`` in a clean checkout of 54a5fc8 with a new, empty
build folder, on 8 threads, from synthesis to the own checks without a stop.
Every stage figure of run 10 equals run 9's; the figures below are run 10's
where both exist.

Cause
-----

Run 8's one electrical miss was ``u_core.u_win3.rdata[26]`` Q at 321.5 fF
(limit 300 fF at slow). Its net read 0.235 pF at the ECO's input, 0.255 pF
at the ECO's check and 0.315 pF after the check's reroute, though the ECO
changed none of its pins. The ECO can only split what it reads near a limit,
and each reroute can lengthen a net that it did not touch. The question was
why so many nets reached the ECO near their limit.

On run 8's database, global routing was run again on the global-route
stage's output and its estimates were compared with extraction at the ECO's
input, at slow, pin by pin (a scratch session; the figures are from its
log):

.. list-table::
   :header-rows: 1

   * - pins within 25% of the limit at the ECO's input
     - pins
     - extracted over global-route estimate, median
     - 90th percentile
     - global-route estimate of those pins
   * - register outputs, 0.3 pF
     - 104
     - 1.09
     - 1.38
     - 0.63 of the limit at the 10th percentile, 0.77 at the median
   * - SRAM inputs, 0.6 ns slew
     - 12
     - 1.26
     - 1.36
     - 0.62 to 0.72
   * - other pins, 2.51 ns slew
     - 72
     - 1.21
     - 2.01
     - 0.40 at the 10th percentile, 0.74 at the median

Repair at global route used 10% margins, so a net estimated at 0.85 of its
limit was left alone and routed at 1.09 to 1.38 times that.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - where
   * - ``repair_design`` at global route with a capacitance margin of 35%
       and a slew margin of 30% (10% and 10% before)
     - at the 90th percentile of the detour, a net estimated at 65% of its
       capacitance limit routes at 90%
     - ``flow/global_route.tcl``
   * - the ECO's first round splits nets within 25% of a limit (10%
       before), and its check after the reroute those within 10% (5%
       before)
     - what the detour leaves near a limit is split before the last
       reroute, which can lengthen it again
     - ``flow/eco.tcl``
   * - each antenna diode moves onto the net of the pin that it protects
       after repair at global route
     - in run 8, repair at global route put ``load_slew16942`` between
       ``sram_diode_689`` and the ``u_win1`` input beside it, and the diode
       stayed on the buffer's input net
     - ``flow/global_route.tcl``, ``flow/sram_diodes.tcl``

The diodes were first taken off their nets for the repair, as the ECO does.
At global route that stopped the stage with ``[ERROR EST-0104] inconsistent
parasitics state``, both before and after ``global_route
-start_incremental`` (commits 508e5b4 and 6daba93). They now stay on their
nets through the repair, and move afterwards: 29 moved in run 10, and 7 more
in its ECO.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (d2f9fa1)
     - run 10 (54a5fc8)
   * - repair at global route: buffers for slew and capacitance, hold buffers
     - 102, 17
     - 283, 49
   * - setup WNS at global route after repair, estimate (ns)
     - +0.064
     - -0.341
   * - pins within 25% of a limit at the ECO's input, extracted at slow
       (pads left out)
     - 188
     - 23
   * - within 10%, and over the limit, at the ECO's input
     - 37, 8
     - 3, 0
   * - setup WNS at the ECO's input, extracted (ns)
     - -0.061
     - -0.695
   * - nets split by the ECO, first round and check
     - 25, 3
     - 16, 0
   * - ECO stage time (s)
     - 1,686
     - 902
   * - sign-off ``electrical``
     - 1 pin over 300 fF (321.5 fF)
     - pass
   * - sign-off setup WNS (ns)
     - +0.132
     - +0.121
   * - sign-off hold WNS (ns)
     - +0.0018
     - +0.0040
   * - hold buffers, share of cell area
     - 253, 0.32%
     - 292, 0.37%
   * - cell area (um2)
     - 1,272,633
     - 1,277,018
   * - core skew at slow, insertion (ns), clock report
     - 0.575, 2.680
     - 0.575, 2.673
   * - SRAM diodes joined on Metal2 or below, higher, off their pin's net
     - 989, 44, 1
     - 995, 39, 0
   * - power at the workload (mW), static IR drop
     - 126.8, 0.94%
     - 126.9, see the README

The worse setup at global route and at the ECO's input is one net:
``net11223``, the output of the placement's fanout buffer ``fanout11224``
(``buf_1``), six of whose eight loads stand about 330 um north of it. The global router's
reroute after the repair lengthened it, to 0.30 pF and a 1.9 ns slew, on the
path from ``u_packet_parser.load_word[0]`` to
``u_window_loader.win_wr_data[18]``. The ECO found it within 25% of both
limits and split it; setup at sign-off is +0.121 ns.

SRAM diode joins: the third attempt
-----------------------------------

Run 7 tried twice to draw the diode's joint to its pin before routing
(``run07_channels.rst``). This run tried it after routing:
``flow/diode_wires.py`` adds a Metal2 wire from the diode's Via1 to the pin
(onto the SRAM's Metal2 pin, or onto the router's Via1 on the gate's pin),
wherever each segment keeps 0.24 um from every other net's Metal2, special
wires, pins and obstructions. ``make diode-wires-trial`` runs it.

.. list-table::
   :header-rows: 1

   * - ECO database
     - diodes joined only above Metal2
     - jumpers that fit
     - blocked by another net's Metal2
   * - run 8
     - 44
     - 3
     - 41
   * - run 9, and run 10 (``make diode-wires-trial``)
     - 39
     - 2
     - 37

The router had taken the Metal2 tracks between those diodes and their pins,
which is why it went up to Metal3 in the first place. The script is not a
stage of the flow, and its jumpers were not streamed or checked by the
decks. The class stays open in ``signoff/pending`` with run 10's figure.

Sign-off
--------

Run 9's ``signoff run`` (before the pending list changed) gave 27 passed;
``electrical`` failed only because nothing failed under its pending row,
and ``record`` failed on the excepted endpoints (1,724, recorded as 1,732
for run 8); ``top_layer`` stayed open. Every own check passed except the
diode joins (39 high). Run 10's verdicts are in ``run10_release.rst``.
