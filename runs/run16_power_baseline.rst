Run 16: power baseline of release 1.3
=====================================

Run 16 measures where release 1.3 spends its power, as the basis of the
clock gating of release 2.0. It builds nothing. Its inputs are run 15's
final database of release 1.3 and the workload run of the testbench on
release 1.3's RTL.

#. ``signoff run signoff/bushlark_eco1.toml --only power`` on run 15's
   database, in a clean checkout of commit 77b4987, gave 127.0 mW at the
   typical corner, as run 15's recorded run did (``figures:
   power_mw=127``). ``runs/power_by_unit.py`` split its
   ``power/instances.tsv`` by unit: each register and SRAM by its name,
   each clock buffer in proportion to the registers of each unit below it,
   and each logic cell to the unit of a register in its fan-out.
#. The workload run (``+test=workload``) of the testbench was built with
   Verilator 5.046 and a trace of the chip, and each register's value was
   sampled at every rising ``core_clk`` edge from the release of the core
   reset to the end of the run: 56,768 core cycles, of which the last 5,269
   are the testbench's idle tail. For each register group (a bus or array
   loaded under one condition) the scratch scripts counted the cycles on
   which any bit took a new value (load duty) and on which the RTL's load
   condition held. The scripts and the trace are not committed.
#. After the gates were written, the same trace of release 2.0's RTL gave
   each gate's duty as the count of its gated clock's edges over the
   clock's (``runs/gate_duty.py``).

Power by unit
-------------

Typical corner, the whole workload run, in mW. The clock tree column is
the tree's buffers shared out by the registers below them; the registers'
own column holds their internal power, most of it from the clock pin.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock tree
     - registers
     - logic
     - SRAMs
     - total
   * - ``u_search``
     - 4,426
     - 24.93
     - 26.99
     - 9.51
     - 0
     - 61.43
   * - ``u_decision``
     - 2,555
     - 14.25
     - 12.51
     - 0.59
     - 0
     - 27.35
   * - ``u_window_loader``
     - 590
     - 3.16
     - 2.90
     - 0.07
     - 0
     - 6.13
   * - ``u_win0`` to ``u_win3``
     - 260
     - 0.66
     - 1.95
     - 0.09
     - 12.08
     - 14.78
   * - ``u_cur0``, ``u_cur1``
     - 130
     - 0.31
     - 0.74
     - 0.03
     - 4.04
     - 5.11
   * - ``u_packet_parser``
     - 326
     - 1.76
     - 1.84
     - 0.06
     - 0
     - 3.66
   * - ``u_res_fifo``
     - 314
     - 1.57
     - 1.58
     - 0
     - 0
     - 3.16
   * - pads and top-level logic
     - 1
     - 0
     - 0.01
     - 2.63
     - 0
     - 2.64
   * - ``u_pix_fifo``
     - 311
     - 0.51
     - 0.45
     - 0.26
     - 0
     - 1.22
   * - ``u_current_loader``
     - 122
     - 0.62
     - 0.57
     - 0.03
     - 0
     - 1.22
   * - the rest (``u_coef``, ``u_vec``, ports, synchronizers)
     - 128
     - 0.14
     - 0.12
     - 0.05
     - 0.01
     - 0.32
   * - total
     - 9,162
     - 47.91
     - 49.66
     - 13.29
     - 16.13
     - 127.00

A register that never changes still draws its clock pin's power: the 292
storage flops of ``u_res_fifo``, written 16 times in the run, draw
5.2 uW each, and the clock tree draws 5.2 uW for each of the 9,162 sinks.
A flop that is clocked on every cycle therefore costs about 10.4 uW
whatever it holds. Of the 9,162 flops, only the 462 SRAM read registers sit
behind clock gates.

Load duty of the register groups
--------------------------------

The largest groups, sorted by the flops that hold on most cycles. Duty is
the share of the 56,768 core cycles.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - load duty
     - loaded under
   * - ``g_row[*].u_row.difference``, ``negative``
     - 1,152
     - 56.3%
     - every cycle (rows fed on 57.3%)
   * - ``g_row[*].u_row.sums``
     - 448
     - 3.6%
     - ``quad_valid and quad_last``
   * - ``u_halfpel`` row store
     - 408
     - 1.2%
     - ``fill``
   * - ``u_window_loader.edge_column``
     - 384
     - 0.34%
     - edge and beyond-edge strip words
   * - ``u_intra.row_sum``
     - 352
     - 0.85%
     - ``total_valid``
   * - ``u_intra.column_sum``
     - 352
     - 0.90%
     - ``write_valid``
   * - ``u_res_fifo.storage``
     - 292
     - 0.03%
     - ``wr_take``
   * - ``g_row[*].u_row.left_top``, ``right_top``
     - 224
     - 7.1%
     - ``quad_valid`` and row 7 of a block
   * - ``u_intra.left_column``, ``ref_word``, ``own_word``
     - 288
     - 0.09 to 0.56%
     - ``fetch_valid[1]`` and the word's kind
   * - ``u_obmc`` prediction and row stages
     - 336
     - 6.1 to 6.4%
     - ``rd_valid``, ``row_valid``
   * - ``g_row[*].u_row.quad``
     - 320
     - 56.3%
     - every cycle
   * - ``u_align.window_word``, ``current_word``
     - 384
     - 33.8 to 49.4%
     - every cycle (read registers fresh on 65.9%)
   * - ``u_control`` decision copy
     - 107
     - 0.03%
     - ``state == COPY``
   * - ``u_intra`` term, sum and accumulate stages
     - 220
     - 0.34 to 0.43%
     - ``pair_valid``, ``term_valid``, ``start or sum_valid``
   * - ``g_row[*].u_row.left_acc``, ``right_acc``
     - 224
     - 57.3%
     - ``quad_valid``
   * - ``u_align.window_pixels``, ``current_pixels``
     - 312
     - 33.8 to 49.4%
     - every cycle
   * - ``u_obmc`` vectors, ``u_record.rec_data``
     - 157
     - 0.03%
     - ``dec_start``, ``decide_valid``
   * - ``u_intra.walsh_pair``, ``walsh_half``, ``load_data``
     - 128
     - 1.5 to 2.3%
     - every cycle, and ``walsh_valid[1]``
   * - ``u_packet_parser`` configuration registers
     - 130
     - one load
     - ``config_commit``, ``accept_data and apply_config``
   * - ``u_current_loader.cur_wr_data``, ``u_window_loader.win_wr_data``
     - 128
     - 17.0 to 20.6%
     - every cycle (written on 0.9% and 3.7%)
   * - ``u_pix_fifo.storage`` (``ifc_clk``)
     - 256
     - 78.7% of ``ifc_clk`` cycles
     - ``wr_take``

Every group of the table changed only on cycles where its load condition
held. No group changed at the first edge after the core reset's release,
and none needs a clock during reset: the gated groups have no reset, and
the registers with an asynchronous reset take their value from it. The
reset and crossing synchronizers are the only registers that must be
clocked through the release.

The decision unit's reads of the window pass through the same read
registers and the alignment stage as the search, and the candidate rows,
which load on every cycle, took those operands too: ``difference`` changed
on 3,654 edges (6.4% of the cycles) while the rows were not fed, about 11%
of its toggles.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - macro
     - enable duty
     - read
     - write
     - inputs toggling while disabled
   * - ``u_win0`` to ``u_win3``
     - 66.8%
     - 65.9%
     - 0.93%
     - 2.2 data bits and 0.27 address bits a disabled cycle, from writes to the other three
   * - ``u_cur0``, ``u_cur1``
     - 61.4%
     - 61.0%
     - 0.45%
     - 0.24 address bits, from reads of the other half
   * - ``u_coef``
     - 1.47%
     - 0.90%
     - 0.56%
     - 0.3 data bits
   * - ``u_vec``
     - 0.06%
     - 0.03%
     - 0.03%
     - none

Each SRAM is enabled only on cycles that read or write it, so the enables
need no change. The inputs of a disabled macro toggle on a few percent of
its cycles, from the shared write word and address. The macros draw
16.1 mW in all, almost all of it in reads of the window and current
SRAMs, so holding those inputs with a register per macro would cost more
flops than it could save.

Planned gating and its estimate
-------------------------------

Each gated group's saving is estimated as its flops times 10.4 uW times
the share of cycles on which its gate is closed, with the gate duties that
``runs/gate_duty.py`` counted on release 2.0's RTL. The estimate leaves out
the gates' own power, the tree above each gate, which stays clocked, and
the data power that the registers keep.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flops
     - estimated saving (mW)
   * - ``u_search``
     - 35
     - 3,355
     - 21.1
   * - ``u_decision``
     - 13
     - 2,049
     - 20.8
   * - ``u_window_loader``
     - 2
     - 448
     - 4.5
   * - ``u_res_fifo``
     - 1
     - 292
     - 3.0
   * - ``u_current_loader``
     - 1
     - 64
     - 0.6
   * - total
     - 52
     - 6,208
     - 50.0

Worked through again with what the first estimate leaves out, the gates'
clock pins (about 780 gates once each is split into copies of at most 8
flops for the tree), the enable logic, the free flops' delay buffers and the
tree above the gates, the saving comes to 36 to 46 mW, or 81 to 91 mW
drawn, against the goal of at most 108 mW. The release run measures it.

The plan's section "Clock gating" lists each gate with its enable. Groups
left ungated are the interface domain (its registers either sit on the
pixel port's short tree or load on most ``ifc_clk`` cycles), the
configuration registers of the parser and the select stage's working
registers (under 100 flops each behind conditions of several terms), the
alignment stage's output registers, whose shift controls can change
without a new read, and every register with an asynchronous reset.

What was not measured
---------------------

The activity comes from one workload run without cell delays, so glitch
power and the toggles inside the adder trees are not in the duties, and
scan mode was not run. The duties include the testbench's idle tail of
5,269 cycles (9.3% of the run).
