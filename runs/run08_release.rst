Run 8: release 1.0, from a clean checkout
=========================================

Run 8 is the flow of commit d2f9fa1, started by ``make signoff`` in a clean
checkout with a new, empty build folder, on 8 threads, and run from
synthesis to GDS, the timing views, the whole ``signoff run`` and the own
checks without a stop. The release commit differs from d2f9fa1 only in
``signoff/pending``, the run records, the pictures and the documents. Its
stage stamps match d2f9fa1's files; the stages up to the antenna stage
started from commit 0263d66, whose files differ from d2f9fa1's only in
``flow/eco.tcl``, which only the ECO stage reads, and the ECO stage started
after d2f9fa1 was in the checkout.

Alongside it, a clean checkout of commit a139104 (run 7's flow) was taken
through the same ``make signoff`` on 8 threads. Its global-route figures
equal run 7's, and its sign-off gave run 7's verdict and figures again
(setup +0.065 ns, hold +0.029 ns, 2 slew and 5 capacitance pins, core skew
0.600 ns at slow in the clock report). The flow repeats at a fixed thread
count.

Changes since run 7
-------------------

Three changes, each aimed at one of run 7's misses.

.. list-table::
   :header-rows: 1

   * - change
     - cause found in run 7
     - where
   * - Metal5 straps in the core grid: 1.6 um wide, one in every 75.6 um,
       VDD and VSS by turns, joined to TopMetal1; the SRAM grid replaces
       them over the SRAMs
     - the requirements ask for a grid on Metal5 and both top metals; run 7
       had Metal5 straps only over the SRAMs
     - ``flow/pdn.tcl``
   * - an SRAM whose buffer's best tap is early gets ``sg13g2_buf_2`` delay
       buffers in front of that buffer, one at a time, until its clock pin
       reaches the flops' mean arrival less the 0.15 ns lead, read on a new
       estimate each time
     - the ``u_vec`` SRAM, at the column's south end next to the clock pad,
       was hung on a tap 0.144 ns early and its pin arrived at 2.096 ns,
       0.45 ns before the other SRAMs', which set the core skew at 0.600 ns
     - ``flow/clock_tree.tcl``
   * - the ECO splits every net that extraction puts within 10% of a
       capacitance or slew limit with one ``buf_4`` halfway to its far
       loads; after routing it extracts again and splits the nets within
       5%, and routes once more; each antenna diode goes back onto the net
       of the pin beside it
     - ``repair_design`` buffers along the Steiner tree, and the violators
       routed at up to twice that length round the congestion east of the
       window SRAMs (``load_data[7]``: 1,560 um routed across a 54 by 627 um
       box, 0.34 pF), so the ECO found them and left them; the diodes'
       capacitance, which the run 7 record blamed, is about 1 fF a diode
     - ``flow/eco.tcl``

Before run 8, the ECO's first round was tried alone on run 7's routed
database: every capacitance pin was fixed, setup read +0.079 ns after it
(+0.074 ns in run 7), and the first round left ``u_win2`` and ``u_win3``'s
``A_DIN[31]`` at a 0.65 ns slew (0.49 ns before the ECO, behind a new hold
buffer) and ``wire10240/A`` at 2.56 ns (0.896 of its limit before the ECO),
which the second round was written for. The tree stage was tried alone on
run 7's repaired database: ``u_vec``'s pin went from 2.130 ns to 2.251 ns on
the estimate with one delay buffer. A first version read each SRAM's arrival
without a new estimate and was 0.13 ns early on moved nets; it was dropped.

Flow figures
------------

Placement is the same as run 7's: the Metal5 straps do not change the
placer's view, and every figure up to the repair stage is equal. From the
tree on:

.. list-table::
   :header-rows: 1

   * - stage (slow-corner setup WNS, flow's own report)
     - run 7
     - run 8
   * - clock tree, on placement estimates after repair
     - +0.260 ns
     - +0.003 ns
   * - core skew at the tree, slow, estimates
     - 0.499 ns
     - 0.488 ns (SRAM pins 2.249 to 2.613 ns; delay buffers on ``u_cur1``,
       ``u_vec`` and ``u_win1``)
   * - global route before repair, after repair; overflow
     - -0.982, -0.002 ns; 0
     - -1.125, +0.064 ns; 0
   * - detailed route, antennas (estimates)
     - +0.444, +0.439 ns
     - +0.448, +0.413 ns
   * - ECO input, extracted at maximum RC; fast-corner hold
     - -0.202 ns; +0.004 ns
     - -0.061 ns; -0.073 ns
   * - ECO: nets split in the first round and after the check
     - not done
     - 25 and 3
   * - final, extracted; fast-corner hold
     - +0.074 ns; +0.034 ns
     - +0.131 ns; +0.004 ns

The ECO input's fast-corner hold misses lie at ``u_win2`` and ``u_win3``'s
address pins (worst -0.073 ns at ``u_win2``'s ``A_ADDR[5]``). The tree
stage's estimate put those two SRAMs' clock pins at 2.27 ns, earlier than
run 7's 2.57 ns, which by itself eases hold there; why the address pins lost
their margin was not traced. The ECO's hold repair, with its 0.05 ns margin,
left +0.004 ns in the flow's final report and +0.0018 ns in sign-off, at
``u_coef``'s ``A_DIN[17]``. Stage times on 8 threads: synthesis 50 s,
global placement 78 s, detailed placement 44 s, repair 83 s, tree 179 s,
global route 296 s, detailed route 820 s, antennas 854 s, ECO 1,686 s (two
rounds), final 72 s, GDS 610 s.

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` gave ``SIGNOFF FAIL``: 27
checks passed, ``electrical`` and ``routing`` were open on the pending list,
and ``record`` failed on one figure, 1,732 excepted endpoints against run
7's recorded 1,730, since the file still held run 7. The recorded run and
the release run are below.

After ``signoff/pending`` was set to the run's misses (commit cdc5b34), the
whole ``signoff run --record`` on the same build wrote ``runs/signoff.csv``
and gave ``SIGNOFF OPEN``: 27 checks passed, ``electrical`` and ``routing``
open on the pending list, and ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. ``make handoff`` then wrote every
view from the final database, each listed with its size; ``runs/padlist.txt`` and
``runs/clock_report.txt`` are its pad list and clock report.

The one ``signoff run --release`` on the same build gave ``SIGNOFF FAIL``:
28 checks passed (``record`` among them), and ``routing`` (the
``top_layer`` tool row) and ``electrical`` (the one capacitance pin) failed,
since a release allows no open item. Its DRC ran without the kit's extra
rules, which the command leaves out of a release of over 10,000 cells. It
also noted five surviving mutants, listed in the README; ``mutants`` passes
at 90%, and no test has yet been written for them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup WNS, every mode and corner
     - +0.065 ns
     - +0.132 ns
   * - hold WNS, every mode and corner
     - +0.029 ns
     - +0.0018 ns (fast corner, ``u_intra.load_data[17]`` to ``u_coef``'s
       ``A_DIN[17]``)
   * - electrical at slow
     - 2 slew pins, 5 capacitance pins
     - 1 capacitance pin: ``u_win3.rdata[26]`` Q, 321.5 fF
   * - sign-off's clock skew figure
     - 0.453 ns
     - 0.531 ns
   * - power at the workload, IR drop
     - 126.8 mW, 0.95%
     - 126.8 mW, 0.94% (11.3 mV)
   * - DRC, LVS, antennas, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0

The one capacitance pin drives ``u_search.u_align.window_raw[218]`` from the
``u_win3`` channel to the alignment, 1,260 um away. Its extracted
capacitance was 0.235 pF at the ECO's input, 0.255 pF at the ECO's check and
0.315 pF at the end. The ECO changed none of its pins: the detailed router
rerouted it round the congestion east of the window SRAMs while it routed
the three nets split after the check. A second check after that reroute
would meet the same effect again, smaller; the lasting cure is less
congestion there, or read nets buffered before routing, and neither was
tried. The check also reads the timer's report, which gives capacitance to
two decimals, so a net at 0.2849 pF reads 0.28 and passes the 5% margin.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 7
     - run 8
   * - clock report (core skew at slow, typical, fast)
     - 132 passed, 1 failed (0.600, 0.414, 0.295 ns)
     - 133 passed, 0 failed (0.575, 0.383, 0.272 ns; insertion 2.680 ns)
   * - scan shift, four-state reset, floorplan, signal layers
     - all pass
     - 55/0, 16/0, 40/0, 2/0
   * - hold share
     - 267 buffers, 0.34%
     - 253 buffers, 0.32%
   * - SRAM diode joins
     - 993 low, 40 high, 1 unpaired
     - 989 low, 44 high, 1 unpaired (``sram_diode_689``)

``sram_diode_689`` has been off its SRAM pin's net since the global-route
stage in both runs: that stage's repair put ``load_slew16942`` between the
diode's net and ``u_win1``'s ``A_DIN[50]``. The ECO's new diode handling
cannot mend it, since the pin beside the diode is no longer on its net. The
44 high joins are SRAM inputs and read-register gates whose diode stands 12
to 21 um out, where the router reached the pin from Metal3 or Metal4.

Tried after the release
-----------------------

A variant of the ECO's check was run on run 8's antenna-stage database, with
the same settings otherwise: up to three checks, each on a new extraction,
splitting the nets within 10% of a limit and repairing hold below the
0.05 ns margin. The checks found 7, 13 and 9 nets near a limit and 6, 3 and
1 hold endpoints, so the nets near a limit did not fall. Its final report
read setup +0.131 ns and fast-corner hold +0.054 ns, with no capacitance pin
over, but four SRAM input pins over their 0.6 ns slew limit (worst
``u_win1``'s ``A_DIN[35]`` at 0.64 ns), each routed again after the last
check. It was not adopted and did not go to sign-off. Each reroute in the
congested area east of the window SRAMs lengthens a few nets that no check
sees afterwards; the cure lies before routing, in that area's congestion or
in buffering the long read and write nets of the SRAMs there.
