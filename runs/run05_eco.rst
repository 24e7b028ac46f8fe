Run 5: SRAM antenna diodes, an ECO on extracted parasitics, first whole sign-off
================================================================================

Run 5 is the flow of the commit that adds this record, on 8 threads, from
synthesis to GDS. It is the first run on which the whole ``signoff run``
was made, in both modes and at all three corners.

Why the extracted timing was so far from the global-route figure
---------------------------------------------------------------------

Run 4 read -0.229 ns at global route and -2.100 ns once extracted. Run 5
repeats that (-0.169 ns at global route, -2.59 ns extracted at nominal RC
after detailed route). The worst path of the routed database, read with the
extracted parasitics:

.. code-block:: text

     2    0.22    3.23    2.58    6.14 ^ _160612_/Y (sg13g2_o21ai_1)
     2    0.09    1.39    2.00    8.14 v _160629_/Y (sg13g2_o21ai_1)
     ...
     1    0.25    3.23    2.48   11.51 ^ _160639_/Y (sg13g2_a21oi_1)
                  3.24    0.16   11.67 ^ u_core.u_search.u_align.window_pixels[4]$_DFF_P_/D
                                 -2.59   slack (VIOLATED)

The net from ``_160639_`` has one load 234 um away, but 1,261 um of wire;
the net from ``_160612_`` spans 333 um and has 995 um of wire. The global
router's own guides for these nets already run about 400 um sideways
(guide box x 936 to 1,354 um for pins at x 942 to 957 um). The gate stands
in the channel below the top SRAM and its load above that SRAM: the SRAMs
block Metal1 to Metal3 and most of Metal4, the only vertical layers above
Metal1 are Metal2 and Metal4, so a net that crosses an SRAM goes round its
east end. The placer counts such a net by its half-perimeter and does not
see the detour. Repair at global route estimated these nets before the
incremental reroute that follows it.

Changes
-------

- Antenna diodes at the SRAMs (``flow/sram_diodes.tcl``): the SRAMs' LEF
  pins have no antenna values, so neither ``check_antennas`` nor
  ``repair_antennas`` sees the gates behind them. Before global routing, one
  ``sg13g2_antennanp`` is placed beside each SRAM input driven by logic (572)
  and beside each gate that an SRAM output drives (462), then legalised.
  Median distance to the protected pin 12.5 um, largest 94 um (measured on
  the placed trial database).
- ECO stage ``13_eco`` (``flow/eco.tcl``): extraction of the routed
  database in a session of its own, at 1.12 times nominal RC for the slow
  corner and 0.88 for the fast one, as the sign-off corners; then
  ``repair_design``, setup and hold repair on those figures; only new and
  resized cells are legalised (every other cell is locked); the wires of
  nets whose pins changed are removed and routed again; antennas are
  repaired as in the antenna stage; the rows are filled again.
- The final stage extracts at the same two RC corners.
- The antenna stage locks every unchanged cell around legalisation, so no
  routed cell leaves its wires.
- The shift-mode SDC bounds the paths between the two clocks' registers
  and removes their hold relation, as the functional SDC does between the
  clocks. No chain mixes the domains, so such a path ends on a D pin, which
  ``scan_en`` at 1 deselects. In the first whole run these paths
  (``wr_gray`` to the first synchroniser stage) missed hold in shift mode by
  up to 1.18 ns. A first version named the two clocks instead of their
  registers: the second whole run then failed shift setup by 27.6 ns, since
  the tester's ports are timed against ``ifc_clk`` and feed the core's
  chains (``pix_data[5]`` to ``u_core.u_res_fifo.storage[0][5]``), and the
  one-period bound took them in. With registers named, a run of the timing
  checks alone passes shift setup and leaves the same three hold endpoints
  as in functional mode.
- Metal fill (``flow/metal_fill.py``): the first whole run failed the
  density rules on Metal2 to Metal5 with the kit's metal fill alone. The
  project's fill now goes first, with 3 um, 2 um and 1 um squares, and the
  kit's fill takes what is left.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - after the tree (placement parasitics)
     - setup -0.098 ns, hold +0.083 ns slow, +0.050 ns fast
   * - global route
     - 1,034 SRAM diodes; overflow 0 before and after repair; setup -2.246
       ns before repair, -0.169 ns after
   * - detailed route
     - 0 violations, 12 minutes
   * - antenna stage
     - 178 nets over the ratio, then 8, then 0; 1,402 diodes in all; 0
       router violations, 11 minutes
   * - ECO, input extracted at max RC
     - setup -3.740 ns, TNS -390.6 ns
   * - ECO
     - ``repair_design``: 68 buffers in 161 nets, 30 resized; setup repair:
       228 resized, 64 pin swaps (``makeBufferedNet failed`` on the long
       nets, so no buffer was added); hold repair: 57 buffers; 335 cells
       legalised, 816 nets routed again; 33, 3, 0 antenna nets; 0 router
       violations; 20 minutes
   * - final, extracted at max RC (slow) and min RC (fast)
     - setup -1.790 ns, TNS -77.7 ns; hold -0.047 ns slow, -0.040 ns fast;
       80,048 cells, 348 hold buffers (0.44% of the cell area)

A second ECO round on the ECO's output stopped in the incremental global
route:

.. code-block:: text

   [ERROR GRT-0183] Net net10863: heap underflow during 3D maze routing.

``net10863`` is a signal net without a non-default rule, from a fanout
buffer in the channel below an SRAM to loads above it. The flow keeps one
ECO round.

Sign-off
--------

The first whole ``signoff run`` (``-j 7``) on this database and its GDS with
the kit's metal fill took 23 minutes. Every check passed that has nothing
to do with the open items below, among them LVS (26 items), equivalence,
RTL match, gate simulation, crossings, IR drop (1.10%, limit 3%), power
(136.6 mW), grid, antenna and macros. Open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.6199 ns (at least 0), u_core.u_pix_fifo.rd_data[12]$_DFFE_PP_/Q
        to u_core.u_packet_parser.pos_y[3]$_DFFE_PN0P_/D; 170 of 18880 endpoints miss, by 63.94 ns in all
   fail hold/func/slow_1p08V_125C: -0.042996 ns, 3 of 18857 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.1827 ns (at least 0), u_core.u_pix_fifo.wr_gray[0]$_DFF_PN0_/Q
        to u_core.u_pix_fifo.g_sync[0].u_wr_gray_sync.meta$_DFF_PN0_/D; 17 of 18882 endpoints miss
   fail slew/func/typ_1p20V_25C: 314.18 ps (at most 150), u_core.u_search.u_align.window_word[31]$_DFF_P_/CLK;
        66 of 9153 pins over
   fail slew/func/slow_1p08V_125C: 44 pins over; worst _163881_/B 3.714 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 43 pins over; worst fanout17035/X 524.2 fF (at most 300)
   fail top_layer: 35 nets above Metal5: core_clk on TopMetal2 at 1240.000 105.000 um, ...
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 8, 6, 3 and 6 windows under 25%

- Setup: the worst paths run from the pixel FIFO's read data through the
  packet parser, and from the alignment shifts to ``window_pixels``. Both
  carry nets that go round an SRAM, and fanout buffers that the ECO sized
  for placement estimates.
- Clock slew: the worst clock nets are the leaves of the window read
  registers' gated clocks (``u_winN.capture_clk``), whose loads lie on both
  sides of an SRAM: 286 um of half-perimeter and 1,437 um of wire on a
  ``buf_16`` leaf, 1,097 um on the ``slgcp_1`` gate's own output.
  The tree's leaf buffers for these registers stand just north of the
  ``u_win0`` SRAM (y 1,704.8 um) while their loads lie in the channel south
  of it (y 1,470 to 1,554 um). Counted on the database after the tree, 93 of
  1,919 clock nets have a load on the far side of an SRAM from their driver.
  A trial that removed the channel-middle blockages before the tree, so that
  the legaliser could keep these buffers in the channel, built the same tree:
  again 93 such nets, and the same insertion and skew (3.141 ns, 0.601 ns
  at slow with placement parasitics). It was stopped after the tree.

  The clock report of the final database shows where the core skew comes
  from: of 8,828 flops, only the 128 read registers of ``u_win0`` and
  ``u_win1`` are clocked later than 3.2 ns at slow (up to 3.907 ns); the
  others arrive by 3.0 ns. Both read clock gates stand in the channel below
  ``u_win0`` (``u_icg`` of ``u_win0`` at 856, 1,561 um), but the root buffer
  of each gate's subtree stands north of that SRAM (856, 1,709 um): the gate's
  output net has 1,024 um of wire and its clock input, from a tap east of
  the column, 1,052 um. The tree step attaches each gate to a tap by
  placement estimates, which do not see these detours.

  A second trial kept the channel middles open and moved every tree buffer
  whose loads lay mostly across an SRAM to its loads' centre, leaves first
  (148 buffers in two passes): the clock nets with a load across an SRAM
  fell from 111 to 34, the ``u_win1`` read registers came back under 3.0 ns,
  but the root buffer of ``u_win0``'s gate stayed north of the SRAM, and the
  core skew read 1.531 ns and insertion 3.922 ns at slow after detailed
  route (extracted, ``checks/clock_report.py``). It was stopped there and is
  not in the flow.
- ``top_layer``: the 35 nets are the signal ports, whose pins the pad ring
  puts on their bond pads on TopMetal2. No signal or clock wire lies above
  Metal5 (``checks/signal_layers.py``: 78,241 routed nets, none above).
- Density: with the kit's metal fill alone, Metal2 covered under 35% of the
  chip and some 800 um windows of the core under 25% on Metal2 to Metal5.
  In the core's densest window (1,200 to 2,000 um, 800 to 1,600 um),
  drawn Metal2 covers 12.3% and the spacing of its wires leaves few gaps
  where a 1 um square fits 0.42 um from them.

The kit's antenna deck passes a gate whose net has a diode even where only
a higher metal joins the two, and the SRAM pins carry no antenna values, so
a copy of the deck that counts a diode only at the layers that already join
it to the gate was run on the final GDS of run 5 (KLayout, 26 minutes). It reports two gates, both 31 um east of the column near
``u_win2`` (1,276.5 um, 1,206.6 and 1,208.6 um), with a cumulative Metal1
and Metal2 ratio of 202.1 against 200, and nothing else:

.. code-block:: text

   'Ant.b_Metal2' [#m1_ratio] float: 3.86538461538
   'Ant.b_Metal2' [#m2_ratio] float: 198.25
   'Ant.b_Metal2' [#sum_m1_m2] float: 202.115384615
   'Ant.b_Metal2' [#has_diode] float: 0

Three whole runs were made on run 5. The first (kit metal fill, first
shift SDC) is the one quoted above. The second, after the project's metal
fill and the clock-wide shift exception, failed shift setup as described
under Changes. The third, on the same database and GDS with the
register-wide shift exception, is recorded in ``runs/signoff.csv``
(``--record``, ``-j 12``, 27 minutes):

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 525 s
   OPEN  drc          3 of 6 items passed, 1281 s
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: ... [%]: 25.00' at (1200.00, 1200.00) ...
           fail rule/M3Fil.h: 4 of ...
           fail rule/M4Fil.h: 2 of ...
   PASS  lvs          26 of 26 items passed, 1571 s
   SIGNOFF OPEN bushlark (not signed off): 24 passed; open: routing, drc, slack, clocks, electrical;
           not applicable: frozen, rebuilt, levels, faults, record

In the third run, slack fails setup at the functional slow corner (-1.620 ns)
and hold by at most 0.043 ns in both modes; shift setup passes. M2.j (global
Metal2) passes with the project's metal fill.

Own checks on the final database and netlist (``make own-checks``):

- scan shift: 55 passed, 0 failed on ``final.v``;
- four-state reset simulation: 16 passed, 0 failed;
- clock report, extracted: core insertion 3.907 ns at slow (limit 3.5 ns),
  core skew 1.500 ns slow, 1.006 ns typical, 0.717 ns fast (limit 0.6 ns),
  all over; interface 1.348 ns and 0.232 ns pass (53 passed, 4 failed);
- hold share: 348 hold buffers, 0.44% of the cell area (limit 8%); its
  cross-check with the repair logs fails (254 reported there). The global
  route stage's hold repair reported ``Inserted 6 hold buffers`` while that
  stage added 100 ``sg13g2_dlygate4sd3_1`` named ``hold*``, 99 of them each
  driven by a cell that is not a hold buffer (3 passed, 1 failed);
- floorplan check: 40 passed, 0 failed; signal layers: 2 passed, 0 failed.
