Run 1: first placement of the full design
=========================================

The whole RTL was synthesized at full size (67,586 cells, 9,038 flops,
973,398 um2 of standard cells) and placed on the designed floorplan: a die of
2,481 um, the SRAM column of four facing pairs on the west edge of the core,
and the pad ring. No timing repair ran in these stages.

Timing
------

Placed slow-corner setup failed in two groups:

.. code-block:: text

   core_clk   WNS -6.93 ns   u_core.u_pix_fifo.rd_bin[2] -> u_core.u_packet_parser.strip_load, about 25 cells
   crossing   WNS -4.42 ns   u_core.u_pix_fifo storage -> parser logic, against set_max_delay 7.407
   ifc_clk    WNS +5.75 ns
   recovery   WNS +0.41 ns

The parser decided the pop, the routing of a word and every flow-control
stall in one cycle from the FIFO's empty test, and the FIFO's read data went
through that logic before reaching a core flop. Both are RTL causes, so the
fix is a registered FIFO read stage and a pipelined parser. The flow also
gets timing repair after global placement and after the clock tree.

Congestion
----------

Global route ended with 1,734 overflowed edges at 19% overall usage:

.. code-block:: text

   Total          2786799        532730           19.12%            10 /  6 / 1734

Of the 1,571 overflowed gcells, 1,557 have zero capacity: 1,101 over the SRAM
column and 470 in the pad ring, where pins sit inside blocked areas. The
channel mouths themselves did not overflow. The cause of the zero-capacity
cells is pin access into blocked areas, not demand, and it is taken up in the
routing stages.

Size
----

The design is about twice the cell count and 1.5 times the area that the
plan estimated, mostly in the search path (about 4,550 flops and
471,000 um2). The core-limited die is therefore 2,481 um rather than about
2.25 mm. The pad-limited size is 1,760 um.

Not checked in this run: hold, clocks, routing, DRC and LVS.
