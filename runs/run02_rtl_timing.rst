Run 2: long paths fixed in the RTL
==================================

Run 1 showed two RTL causes: the parser decided its pop, routing and stalls
in one cycle from the pixel FIFO's empty test, and the FIFO's read data
reached a core flop only through that logic. Each later step of this run
placed the design, then ran ``repair_design`` and ``repair_timing -setup`` in
a session of its own, and grouped the worst 50 endpoints by module at the
slow corner.

Changes
-------

- The pixel FIFO's read word is registered in the core domain, straight from
  the storage multiplexer, and refilled when empty or popped.
- The parser decides from registered state: an in-flight counter, a
  first-column flag, last-in-row and last-in-picture compared ahead, and a
  registered slot lookup, so the first word of a macroblock or strip waits
  one cycle.
- The window loader's strip flags, the intra unit's input writes and row
  total, the overlapped-error pass vector, the selector's first sums and the
  candidate rows' accumulator select each get a register.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - before repair, core_clk
     - after repair, core_clk
     - after repair, crossings
   * - run 1 RTL
     - -6.93 ns
     - -0.182 / -2.43 ns
     - reset recovery -0.175 ns
   * - FIFO register, parser counter
     - not recorded
     - -0.120 / -1.80 ns
     - reset recovery -0.101 ns
   * - strip flags, first-column flag
     - -8.61 ns
     - -0.388 / -11.9 ns
     - met
   * - intra input register
     - -7.10 ns
     - -1.179 / -82.6 ns
     - reset recovery -0.226 ns
   * - registered slot lookup, final
     - -5.58 ns
     - 0.000 / 0.000 ns
     - met

Results move by up to about 1 ns between runs with small RTL changes,
because synthesis and placement reshuffle each time. The worst path before
repair is now the half-pixel select (one flop driving the 1,024 multiplexer
selects of the candidate rows), which repair buffers to +0.01 ns. Repair stops
at zero slack, so the flow keeps a setup margin before the clock tree.

The bench passed 16 of 16 items after the last change (``mb_cycles`` 2,562,
``record_latency`` 3,046), mutants and coverage passed, and the decision
path's unit check passed 6 of 6. Cells grew by about 1.5% (9,153 flops).
Not checked in this run: hold, clocks, routing.
