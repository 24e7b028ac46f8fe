Bushlark-MVE design review
==========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A second
review of the plan found three more cases. Each row gives the failing case,
its severity, the fix taken into the plan and specification, and the test or
run that covers it. A row whose run has not been made yet says so. Rows F1
and F2 were found by the implementation runs, not by a review, and the
changes that they brought have not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With the host at full port rate the loader runs one packet ahead, and
       the rows of macroblock n+2 overwrote the current slot of n-2 while its
       overlapped decision still read it.
     - Four current slots. A slot is rewritten only after the decision of the
       macroblock four earlier, and the last word of packet n is taken only
       after record n-3 is built.
     - Bench run ``workload`` at full port rate over two rows; assertion in
       ``current_loader`` that no slot is written while its macroblock has no
       record.
   * - R2
     - high
     - An eight-strip window ring overflowed at a row change, with the loader
       ahead or ``res_ready`` held low, and the next row's strips overwrote
       strips that the row's last two decisions still read.
     - Ring of ten strips. A strip is rewritten only after every decision
       whose window holds it. The last macroblock of a row is decided in its
       own period.
     - Bench run ``backpressure`` (``res_ready`` low across a row end);
       assertion in ``window_loader`` that no live strip is overwritten.
   * - R3
     - high
     - A configuration packet right after a picture's last data packet took
       effect under that picture's last macroblocks.
     - Settings change only at a picture start, after every earlier record is
       built.
     - Bench run ``cfg_change``, records of every picture compared with the
       model.
   * - R4
     - medium
     - The latency bound counted from the macroblock's own packet, but its
       record needs the right neighbour's vectors, so a host pause broke it.
     - Latency counts from the later of the macroblock's own and its right
       neighbour's last packet word.
     - Bench runs ``workload`` (``FIGURE record_latency``) and ``pause``.
   * - R5
     - medium
     - Either reset pin cleared flops of the other domain, whose release was
       then on the wrong clock.
     - Each domain's reset is the AND of both pins through a ``reset_sync`` of
       that domain. Ports stay closed until both domains are out of reset.
     - Bench runs ``reset_core`` and ``reset_ifc`` with an access in the first
       cycle after release; sign-off crossings check.
   * - R6
     - medium
     - 80 um SRAM channels could not carry their nets, since the macros block
       Metal1 to Metal4.
     - ``A_BM`` tied high. Window and current channels 120 um, the
       ``u_vec``/``u_coef`` channel 80 um.
     - Global route of the placed floorplan, congestion map in runs/. Run 3
       left no overflow at three mouths and 15 zero-capacity gcells at the
       ``u_win0``/``u_win1`` mouth, which stays open.
   * - R7
     - medium
     - The 10 pF board load exceeds every output pad's Liberty limits, so the
       electrical check failed on all 11 output pads whatever the design.
     - Each output pad's outside pin is listed under
       ``[[timing.macro_pin]]`` and held to its tables' range.
     - Sign-off timing group, port timing at 10 pF at the slow corner.
   * - R8
     - medium
     - With one vertical offset a pass, 8, 9 and 10 rows all need four passes,
       so extra rows add area for no throughput.
     - Eight rows. More only with a pass scheme that uses them.
     - Trial synthesis cell count and ``FIGURE mb_cycles``, recorded in the
       plan.
   * - R9
     - low
     - The read-path margin was quoted for the 256x64 macro only. The 256x48
       macro reads in up to 5.57 ns, which leaves about 1.0 ns.
     - Figures corrected. Capture flops sit at the SRAM pins with no logic
       between.
     - Placed and routed slow-corner timing of the SRAM read paths in runs/.
   * - S1
     - high
     - A configuration packet in the middle of a row was held at the FIFO
       head until every earlier record was built. The record of the
       macroblock before it needs its right neighbour, whose packet was
       behind the configuration packet, so the port stopped for good.
     - A configuration packet goes to a pending set at once and the port keeps
       flowing. The pending set is applied at the next picture start.
     - Bench run ``cfg_change`` (configuration after macroblock (1,0) of a
       picture).
   * - S2
     - high
     - ``ifc_rst_n`` alone cleared the parser asynchronously while the
       configuration registers kept running on ``core_clk``, so a register
       could load part of a new value. A configuration packet still in the
       FIFO was lost, and the host assumed a size that the chip did not have.
     - Both register sets are cleared by either reset, through the core
       domain's synchronizer, and the host resends the configuration after
       any reset. The third synchronizer is gone.
     - Bench runs ``reset_core`` and ``reset_ifc``, which restart with a
       configuration packet.
   * - S3
     - medium
     - The overlapped decision of macroblock n-1 used "the right neighbour's
       vectors" before the neighbour's mode was known, and the model and the
       RTL could read it differently.
     - The decision uses the right neighbour's refined 16x16 vector for both
       right-hand blocks, whatever mode the neighbour takes later. The model
       follows the same rule.
     - Every bench run with ``annex_f`` on (``workload``, ``annex``,
       ``small``), records compared with the model.
   * - F1
     - high
     - The column stood flush with the core's west edge, so every channel was
       closed at its west end, and the placer filled the channels with
       unrelated logic (53,000 um2 of cells in the ``u_win0``/``u_win1``
       channel). The first global routes left 3,780 overflowed edges over the
       SRAMs and in the west pad ring, where nets from the channels and the
       north-west corner went round the column.
     - A corridor of 100.8 um between the core's west edge and the column
       opens each channel at both ends. A hard blockage covers each channel's
       middle, and the SRAM pin edges lie 0.8 um past a global-route cell
       boundary.
     - Global route of run 4, with the congestion map in ``runs/``.
   * - F2
     - medium
     - The interface tree reached 294 registers in the north-west corner and
       31 result-side registers near the result pads, about 1.8 mm apart, and
       its skew was 0.945 ns at the slow corner against 0.6 ns.
     - The result-side registers of ``ifc_clk`` are fenced in the north-east
       corner, about as far from the ``ifc_clk`` pad as the pixel registers.
     - Clock report of run 4.

ECO 1, picture interrupt after delivery
---------------------------------------

The plan of ECO 1 (the plan's section then named "ECO 1, picture interrupt
after delivery", now "Picture interrupt") and the interface section on the
picture interrupt were reviewed once before any patch was written, against
the requirements only, by working cases through them. Every finding below
was taken into the plan or the interface section before the patches. The
change was made as an ECO in release 1.3 and is part of the RTL from
release 2.0. The bench runs named are those of the top-level testbench,
which release 1.3 extended for the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - An interrupt clear packet that arrives while the last record waits
       had no stated outcome: the plan did not say when the chip reads it
       relative to the edge at which byte 9 moves, so a clear sent just
       before that edge could either be lost or clear the new cause.
     - The section states when a packet is read, defines "in time" (two
       cycles or more before the edge, no unread packet ahead) and "late",
       gives the outcome of each, and leaves the order free inside two
       cycles of the edge.
     - Bench runs ``cfg_change`` (clear in time), ``margins`` (clear in
       time with a visible fall, clear late), ``plain`` (clear late) and
       ``pause`` (clear at the edge after byte 9).
   * - E2
     - high
     - With a new configuration active while the last record waits, the
       plan did not say which ``irq_en_picture`` applies, and the new one
       becomes active at an edge that the plan did not name.
     - A configuration becomes active when the header of the next
       picture's first data packet is read. The enable active when the
       cause is set and after decides ``irq``; in time and late are defined
       as for a clear.
     - Bench runs ``cfg_change`` (enable 0 and 1 in time), ``edges``
       (enable 0 late) and ``margins`` (enable 1 late, enable 0 late).
   * - E3
     - medium
     - The plan named no testbench case, no constraint of the new crossing
       and no sign-off configuration for the ECO.
     - A testbench patch with a run for each case of the section. The
       functional constraints already bound every path between the two
       clocks to one core period (7.407 ns), so the new crossing needs no
       new line. The ECO's configuration has the crossing's entry.
     - ``make bench`` (12 runs); the ``crossings`` and ``slack``
       checks of the sign-off run.
   * - E4
     - medium
     - The plan's count of the delay from byte 9 to ``irq`` did not carry
       through the synchronizers and the ``ifc_clk`` edge that samples
       ``irq_level``, and the section did not say which edge ``irq`` rises
       at.
     - The plan derives 3T + d to 4T + d to ``irq_level`` and the
       sampling edge; the section states the third or fourth ``ifc_clk``
       edge.
     - Every bench run checks ``irq`` against that bound; the run record
       gives d and d' from the ECO's timing.
   * - E5
     - high
     - The plan did not give the polarity of the gates that replace the
       base's ``sg13g2_o21ai_1`` at the D pin of ``cause_picture``. The
       wrong one sets the cause without a toggle, or never.
     - An exclusive-NOR gives the inverted set condition, and a nand2 of
       that and the hold term drives D. After reset both toggle copies are
       0, so the cause holds.
     - Equivalence of the ECO's netlist with the resynthesized RTL
       (``equiv``); the bench runs on the gate-level netlist
       (``gatesim``).
   * - E6
     - medium
     - The plan stitched the synchronizer's flops without saying where, so
       a chain could end on ``u_sent_sync.meta``, and clocked its two flops
       from the nearest leaves without saying they must share one.
     - Both ``u_sent_sync`` flops share one core leaf and are stitched
       ahead of ``irq_level``, in the order ``meta``, ``q``, so no chain ends
       on ``meta``.
     - ``crossings`` in the ECO's sign-off run; ``checks/scan_shift.py``
       and the clock report on the ECO's database.
   * - E7
     - medium
     - The routed database has filler cells in every free site, so the new
       cells had nowhere to go, and the plan named no antenna repair of the
       new wires or new clock report.
     - Fillers are taken out and put back around the new cells; antennas
       are checked and repaired after routing; the clock report runs on the
       ECO's database.
     - The ECO's run record (placement, antenna rounds, clock report).
   * - E8
     - low
     - The plan gave no reason for a toggle across the crossing rather
       than a pulse.
     - The plan gives it: a toggle and an edge detector give exactly one
       set for each picture whatever the ratio of the clocks, and
       back-to-back 1x1 pictures toggle at least ten ``ifc_clk`` cycles
       apart.
     - Bench run ``tiny`` (back-to-back 1x1 pictures).
   * - E9
     - medium
     - A reset after byte 9 moves and before ``irq`` rises had no stated
       outcome.
     - The section states it: the cause is 0 after the reset and ``irq``
       does not rise for that picture.
     - Bench runs ``reset_core`` and ``reset_ifc`` (reset between the
       first and second edges after byte 9, while the last record waits,
       and while it is partly read).

Release 2.0, clock gating
-------------------------

The plan's section "Clock gating" was reviewed once against the
requirements, with the RTL of release 2.0 and a trial clock tree on its
netlist, by working concrete cases through it: the enable timing at a gate,
skew with gated branches, reset and the first cycle after it, scan shift and
capture, the workload's idle phases and the power estimate. The reset, scan
and function cases raised no fault. The RTL of releases 1.3 and 2.0 was
simulated side by side in all twelve bench runs and every register
downstream of a gate held the same value on every cycle. The unit bench of
the picture interrupt and the resets added finding G7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - With one gate for each group, the tree builder hung each gate on the
       register tree as a sink and built its subtree below it. At the slow
       corner the fill gate's 408 flops arrived at 2.82 to 2.97 ns and the
       free flops at 2.20 to 2.55 ns, a core skew of 0.775 ns against
       0.6 ns. Moving taps between the gated and free branches did not
       converge.
     - The placement stage splits each register-group gate into copies of
       at most 8 flops, so every gated flop sits one gate delay below a
       leaf. The clock tree stage delays the free core flops' leaves by a
       buffer until they are within 0.07 ns of the gated flops' mean, and
       reports each group's arrivals beside the free flops'.
     - Gated-groups table of the clock report and the core skew at every
       corner on the final database.
   * - G2
     - medium
     - In the same trial, with the gated flops late, the scan data path
       from the window pixel registers into the half-pixel row store missed
       hold by 0.236 ns at the slow corner in shift mode.
     - The balancing of G1 removes the cause. The flow's hold repair after
       the tree reads constraints that leave the scan pins free, so it
       repairs the shift paths too.
     - Hold items of the sign-off run in both modes at every corner, and
       the hold-buffer share check.
   * - G3
     - medium
     - An enable that is open on more cycles than its group loads changes
       nothing that the testbench, the mutants or equivalence see, because
       each group's load condition stays inside its process. Nine groups
       have no other condition, so a too-wide enable would only cost power.
     - The plan states that a gate open beyond its enable changes only
       power. A unit check measures every gate's open duty over the
       workload run and compares it with the plan's table.
     - ``tb/unit/gate_duty_check.py`` in ``make unit``.
   * - G4
     - low
     - The estimate of 50 mW saved left out the gates' own clock pins, the
       enable logic and the tree's change. Worked through again with those,
       the saving is 36 to 46 mW, or 81 to 91 mW drawn.
     - The power baseline's record gives that range beside the first
       estimate.
     - Power of the release run at the typical corner.
   * - G5
     - low
     - The word gate of the window alignment is open on 65.9% of the
       workload's cycles, above the plan's rule of 60%.
     - The plan names it as the one exception: its 384 flops hold on a
       third of the cycles, which saves more clock power than the gate
       costs.
     - Gate duty check (the table's figure).
   * - G6
     - low
     - The list of surviving mutants in the README named release 1.3's
       numbers, while the gating moved the mutant numbering.
     - The README names the survivors of release 2.0 (6, 15 and 96).
     - Mutants item of the sign-off run.
   * - G7
     - low
     - Three assertions in the RTL (the tag order in ``obmc_decide``, the
       transform end in ``intra_unit`` and the queue count in
       ``search_control``) have no reset qualifier, so with random initial
       values they fire before the first reset. They date from release
       1.2, and the top-level bench starts from reset.
     - None in this release. The unit benches build without assertions.
     - Open, listed in the README.
