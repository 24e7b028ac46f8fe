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
