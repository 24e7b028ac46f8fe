Bushlark-MVE plan
=================

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode. The host keeps transform and
entropy coding. The core runs at 135 MHz and both ports at 27 MHz. What is
seen at the ports is specified in the interface page. This page is the
specification of the implementation: the units and their contracts, the
memories, the clocks, the floorplan, the power grid and the budgets that size
them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``core_clk``
     - 7.407 ns
     - host PLL through the south pad
     - every core flop and the clock pins of all eight SRAMs
   * - ``ifc_clk``
     - 37.037 ns
     - board buffer through the north pad
     - pad-side registers, FIFO write side of the pixel port, FIFO read side of the result port

The two clocks are asynchronous. Each reset pin asserts asynchronously. The
AND of the two pins feeds one ``reset_sync`` in each domain, which releases
that domain on its own clock. The configuration registers are cleared by the
core domain's synchronizer like the rest of the core. An earlier plan kept the
configuration through ``ifc_rst_n`` on a third synchronizer. That plan let an
asynchronous assertion of ``ifc_rst_n`` change the parser's write enables
under a running ``core_clk``, so a register could load some bits of a new
value and not others. The host now resends the configuration after any
reset. Each domain sees that the other has left reset through a ``sync_cell``,
and ``pix_ready``, ``res_valid`` and ``irq`` stay low until both have.

Crossings are the Gray pointers of the two FIFOs (``sync_cell`` per bit), the
two reset-release flags and the interrupt level. The data words of both FIFOs
are read under a synchronized pointer. Every crossing path is bounded by
``set_max_delay`` of one ``core_clk`` period with ``-ignore_clock_latency``.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``bushlark``
     -
     - pad ring (49 pads), scan output multiplexer, ``u_core``
   * - ``bushlark_core``
     - both
     - instantiates every unit, the FIFOs, the SRAM wrappers and the reset synchronizers
   * - ``pixel_port``
     - ifc
     - pad-side registers, pixel FIFO write side, ``pix_ready``
   * - ``packet_parser``
     - core
     - header decode, pending and active registers, interrupt causes, routes words to the loaders, enforces flow-control rules from registered state (the first word of each macroblock and strip waits one cycle for its slot lookup)
   * - ``window_loader``
     - core
     - packs strip words into window SRAM words, clamps columns, ring of ten strips
   * - ``current_loader``
     - core
     - packs current-macroblock words into one of four slots
   * - ``search_path``
     - core
     - groups the search units below and drives the window and current SRAMs
   * - ``search_control``
     - core
     - descriptor queue, search centre, passes, SRAM addresses and row clamp, write-over-read arbitration, read service for the decision
   * - ``window_align``
     - core
     - selects the candidate rows' ``16 + ROWS - 1`` pixels from a 32-pixel window row
   * - ``candidate_row``
     - core
     - 16 absolute-difference lanes, adder tree, four 8x8 and one 16x16 sum
   * - ``best_select``
     - core
     - lowest key for the 16x16 block and each 8x8 block
   * - ``halfpel_refine``
     - core
     - interpolates the eight half-pixel positions around a winner and feeds them to the candidate rows
   * - ``decision_path``
     - core
     - groups the decision units below and drives ``u_vec`` and ``u_coef``
   * - ``obmc_decide``
     - core
     - overlapped errors ``E1`` and ``E4`` through the read service
   * - ``intra_unit``
     - core
     - row and column sums from the current loader's writes, coefficients, activity and prediction costs
   * - ``neighbor_store``
     - core
     - row-above vectors and modes (``u_vec``), row-above coefficient rows (``u_coef``)
   * - ``mode_decide``
     - core
     - one or four vectors, intra, intra prediction mode
   * - ``record_builder``
     - core
     - ten-byte record into the result FIFO, neighbour updates
   * - ``result_port``
     - ifc
     - result FIFO read side, byte stream, ``res_valid``, ``irq``
   * - ``sram_64x64``, ``sram_256x64``, ``sram_256x48``
     - core
     - kit macro, inactive BIST pins, ``A_BM`` and ``A_DLY`` tied high, output register
   * - ``clock_gate``
     - either
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``sync_cell``
     - either
     - two flops
   * - ``reset_sync``
     - either
     - two flops with asynchronous clear, bypassed in test mode
   * - ``async_fifo``
     - both
     - Gray-pointer FIFO, flop storage, read under the synchronized write pointer; the pixel FIFO's read word is registered in the core domain straight from the storage multiplexer

Instance names used by the floorplan and the constraints: ``u_core``, and in
it ``u_cur0``, ``u_cur1``, ``u_win0`` to ``u_win3``, ``u_vec``, ``u_coef``
(wrappers, each holding its macro as ``u_mem``), ``u_pix_fifo``,
``u_res_fifo``, ``u_pixel_port``, ``u_result_port``, ``u_ifc_rst``,
``u_core_rst``. Pads are ``u_pad_<port>`` with ``_<bit>`` for bus bits, and
supply pads ``u_pad_<vdd|vss|iovdd|iovss>_<side>``.

Memories
--------

Every SRAM is single-port and sits in a wrapper with the ports ``clk``,
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. At a rising edge with ``ce``
at 1 the wrapper writes ``wdata`` if ``we`` is 1 and reads otherwise. The read
data are captured by the wrapper's output register at the next edge, straight
from ``A_DOUT``, and ``rdata`` holds them until the register captures the next
read. The register's clock is gated to the cycle after each read. Reads and writes are whole 64-bit (or 48-bit)
words, and pixel ``p`` of a word (0 leftmost) sits in bits ``8p+7:8p``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - address
   * - ``u_cur0``, ``u_cur1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four current macroblocks, columns 0-7 in ``u_cur0``, 8-15 in ``u_cur1``
     - ``16 slot + row``
   * - ``u_win0`` to ``u_win3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ring of ten strips, 20 ring word columns ``q`` of 8 pixels by 48 rows
     - SRAM ``q mod 4``, address ``48 (q div 4) + row``
   * - ``u_vec``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - final mode and four vectors of the row above
     - ``mx``
   * - ``u_coef``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``Rw`` of blocks 2 and 3 of the row above, 12 bits a coefficient; the
       coefficients of each current slot until its decision
     - ``4 mx + w``; ``192 + 16 slot + w``

A strip in ring slot ``s`` (0 to 9) occupies ring word columns ``2s`` and
``2s + 1``. Strips are written in arrival order to consecutive ring slots,
modulo 10, across row changes. At the start of a row the loader writes the
generated strip 0 and then strips 1 to 3. A macroblock's window is the four
consecutive slots from its ``win_base``. Window word column ``w`` (0 to 7) of
that macroblock is ring word column ``(2 win_base + w) mod 20``. Any four
consecutive ring word columns lie in the four different window SRAMs, so a
window row of 32 pixels is one read of each.

Rows of the window are stored as sent, window row ``r`` (0 to 47) being
picture row ``y - 16 + r``. The row clamp is applied to read addresses: a read
of window row ``r`` reads ``min(max(r, rmin), rmax)``, with ``rmin = 16`` for
``my = 0`` (else 0) and ``rmax = 31`` for ``my = height - 1`` (else 47).

Columns are clamped by the loader as it writes. Strip ``j`` of a row has word
columns starting at picture column ``c0 = 16 j - 24 + 8 w``. A word column
with ``c0 < 0`` is written with every pixel equal to column 0 of its row,
which arrives as pixel 0 of word column 1 of strip 1. A word column with
``c0 >= W`` is written with column ``W - 1`` of its row, which is pixel 7 of
the word column with ``c0 = W - 8``. That word column is in strip
``width + 1``, and strip ``width + 2`` follows it in the next packet, so the
loader keeps the 48 edge pixels of the current row of macroblocks in
registers.

The loader writes a whole word in one cycle. A write takes the cycle from the
reads of every SRAM of its kind, so the search stalls for that cycle.

Core contract
-------------

The units below meet at fixed signals, all on ``core_clk`` with the core
reset ``rst_n``. ``bushlark_core`` connects ``search_path``, ``decision_path``,
the loaders, the parser and the SRAM wrappers. ``search_path`` drives the
window SRAMs on ``win_ce[3:0]``, ``win_we[3:0]``, ``win_addr[31:0]``,
``win_wdata[255:0]`` and ``win_rdata[255:0]``, and the current SRAMs on
``cur_ce[1:0]``, ``cur_we[1:0]``, ``cur_addr[11:0]``, ``cur_wdata[127:0]``
and ``cur_rdata[127:0]``, SRAM ``i`` in slice ``i`` of each bus.
``decision_path`` drives ``u_vec`` on ``vec_ce``, ``vec_we``, ``vec_addr[7:0]``,
``vec_wdata[63:0]`` and ``vec_rdata[63:0]``, and ``u_coef`` on ``coef_ce``,
``coef_we``, ``coef_addr[7:0]``, ``coef_wdata[47:0]`` and
``coef_rdata[47:0]``. Vectors are 7-bit two's-complement half-pixel values. A
pulse is one cycle long.

Loaders to search and intra
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_wr_valid``
     - 1
     - write this cycle; it always takes the cycle
   * - ``win_wr_sram``
     - 2
     - window SRAM index
   * - ``win_wr_addr``
     - 8
     - word address
   * - ``win_wr_data``
     - 64
     - eight pixels
   * - ``cur_wr_valid``
     - 1
     - write this cycle; it always takes the cycle
   * - ``cur_wr_sram``
     - 1
     - 0 for ``u_cur0``, 1 for ``u_cur1``
   * - ``cur_wr_addr``
     - 6
     - ``16 slot + row``
   * - ``cur_wr_data``
     - 64
     - eight pixels
   * - ``mb_loaded``
     - 1
     - pulse: every write of a data packet has been made
   * - ``mb_x``, ``mb_y``
     - 6, 6
     - macroblock position
   * - ``mb_last_in_row``, ``mb_last_in_pic``
     - 1, 1
     - ``mx = width - 1``; and ``my = height - 1``
   * - ``mb_slot``
     - 2
     - current slot
   * - ``mb_win_base``
     - 4
     - ring slot of the window's first strip

The current macroblock's 32 writes to a slot all come before its
``mb_loaded`` and after the previous ``mb_loaded``. The loaders never write a
slot or strip that a macroblock in flight still reads, so the engine needs no
hazard check.

Configuration to every unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_width[5:0]``, ``cfg_height[5:0]``, ``cfg_annex_d``, ``cfg_annex_f``,
``cfg_annex_i``, ``cfg_zero_bias[15:0]``, ``cfg_intra_bias[15:0]``,
``cfg_four_bias[15:0]``. The active set changes only while no macroblock is
in flight.

Search to decision
~~~~~~~~~~~~~~~~~~

After the half-pixel step of macroblock ``n``, ``search_control`` starts the
decision of ``n - 1`` (if it is pending) and then, if ``n`` is last in its row,
the decision of ``n``. The decision side takes every ``dec_`` value at
``dec_start``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``dec_start``
     - 1
     - to decision
     - pulse, only while ``dec_ready`` is 1
   * - ``dec_mb_x``, ``dec_mb_y``, ``dec_last_in_row``, ``dec_last_in_pic``, ``dec_slot``
     - 6, 6, 1, 1, 2
     - to decision
     - descriptor of the macroblock decided
   * - ``dec_mv16_x``, ``dec_mv16_y``
     - 7, 7
     - to decision
     - ``MV16``
   * - ``dec_mv8_x``, ``dec_mv8_y``
     - 28, 28
     - to decision
     - ``MV8[k]`` in bits ``7k+6:7k``
   * - ``dec_sad16``
     - 16
     - to decision
     - ``SAD16``
   * - ``dec_right_valid``
     - 1
     - to decision
     - 0 for the last macroblock of a row
   * - ``dec_right_mv_x``, ``dec_right_mv_y``
     - 7, 7
     - to decision
     - right neighbour's ``MV16``
   * - ``dec_ready``
     - 1
     - to search
     - the decision side is idle
   * - ``dec_rd_done``
     - 1
     - to search
     - pulse: the decision needs no more reads, the search may go on

Read service
~~~~~~~~~~~~

Between ``dec_start`` and ``dec_rd_done`` the decision side reads the window
and current SRAMs of the macroblock being decided through
``search_control``, which applies that macroblock's ring base, slot and row
clamp. Data return in request order, each with its tag.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``rd_req``
     - 1
     - to search
     - a read is requested
   * - ``rd_row``
     - 6
     - to search
     - window row 0 to 47, before the clamp
   * - ``rd_wcol``
     - 3
     - to search
     - first window word column; word columns past 7 return unspecified pixels
   * - ``rd_cur_row``, ``rd_cur_half``
     - 4, 1
     - to search
     - current row 0 to 15 and half (0: columns 0-7)
   * - ``rd_tag``
     - 8
     - to search
     - returned with the data
   * - ``rd_gnt``
     - 1
     - to decision
     - the request is taken this cycle
   * - ``rd_valid``
     - 1
     - to decision
     - data of one earlier request
   * - ``rd_win``
     - 256
     - to decision
     - 32 pixels from window word column ``rd_wcol``
   * - ``rd_cur``
     - 64
     - to decision
     - eight current pixels
   * - ``rd_tag_out``
     - 8
     - to decision
     - the request's tag

Decision to result FIFO and loaders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rec_valid``, ``rec_data[79:0]`` (byte ``k`` in bits ``8k+7:8k``),
``rec_last_in_pic`` and ``rec_ready`` (FIFO not full). A record is built at
``rec_valid and rec_ready``. The loaders and the parser count built records
to enforce the flow-control rules of the interface page. ``rec_last_in_pic``
travels with the record through the result FIFO, and the picture cause is set
when that record's byte 9 leaves the result port (section "Picture
interrupt").

Macroblock schedule
-------------------

In steady state, the period of macroblock ``n`` holds the integer search of
``n``, its half-pixel step and the decision of ``n - 1``. The data packet of
``n + 1`` is loaded meanwhile. The last macroblock of a row is decided in its
own period, right after its half-pixel step.

The integer search covers ``ROWS`` horizontal offsets and one vertical offset
in a pass of 16 cycles, one window row a cycle. Candidate row ``k`` of a pass
takes pixels ``s + k`` to ``s + k + 15`` of the window row, and all rows take
the same 16 current pixels. With ``ROWS = 8`` the 31 horizontal offsets take
four passes, and the search takes ``4 x 31 x 16 = 1,984`` cycles. That figure
holds for every ``ROWS`` from 8 to 10, because ``ceil(31 / ROWS)`` is 4 for
each. Eight rows are built, since more rows would add area without a pass
scheme to use them.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - integer search, 124 passes
     - 1,984
   * - write stalls, 128 writes a packet
     - 128
   * - half-pixel step, 18 rows for ``B16`` and 10 for each 8x8 block
     - 58 + pipeline
   * - overlapped reads, two configurations of four blocks, 37 rows a block
     - 296 + pipeline
   * - pipeline fill and decision arithmetic
     - about 60
   * - total, with ``annex_f`` at 1
     - about 2,560

The pixel port carries 513 words, 2,565 core cycles, for each macroblock
after the first of a row, so at full port rate the core is not the bound
inside a row. Over a 4CIF row the port carries ``44 x 513 + 2 x 384 = 23,340``
words, 2,652 core cycles a macroblock, against the 2,841 that 30 frames/s
allows.

A record's latency counts from the later of its own packet's last word and
its right neighbour's (its own at a row end). The last word of packet ``n`` is
taken only once record ``n - 3`` is built, so at most one macroblock waits
ahead of the one being searched, and the bound is about three periods, 8,100
cycles, against the limit of 10,800.

Size
----

The first synthesis of the full design, at ``ROWS = 8``, gave 58,800 logic
cells without buffers and ties, 9,153 flops and about 0.97 mm2 of standard
cells once the synthesis buffers are removed. That is about 1.8 times the
estimate of 33,000 cells. The search path takes about half of it, mostly in
the eight candidate rows and the half-pixel interpolator. Eight rows is the
smallest legal size and the nearest to the estimate, and it gives 1,984
cycles for the integer search and 2,562 cycles a macroblock at full port rate
in the testbench's workload. The size sets the die through the 52% starting
utilization, so the die is 2,487 um rather than the 2.25 mm first estimated.

Timing budget
-------------

At the slow corner a read of the 256x64 and 64x64 macros takes 5.15 to
5.40 ns and of the 256x48 macro up to 5.57 ns, 5.85 ns with the 5% late
derate. Setup uncertainty takes 0.222 ns and the scan flop's setup about
0.32 ns, leaving about 1.0 ns for the wire to the capture flop and skew. The
output register therefore sits in the SRAM's channel, fed straight from
``A_DOUT``. The SRAM inputs need 1.0 to 1.1 ns of hold at the slow corner, so
each gets about one delay cell even with the SRAM clock leading by the full
skew limit (about 580 cells). Every other path in the core starts at a flop.
The window read fans out to 128 lanes and the current row to all of them, so
each passes a register stage at the array's edge before it fans out.

Pixel inputs are budgeted 24.1 ns of the 37.04 ns period (65%), leaving
12.9 ns for the input pad and the pad-side register, and the same for
``pix_ready`` from its register. Result outputs and ``irq`` have 22.2 ns after
14.8 ns of output delay, and ``res_ready`` 20.3 ns after its 16.7 ns.
``pix_ready`` comes straight from a flop, computed a cycle ahead from the
FIFO's free space.

The chip is timed as one flat level. It has no hardened partitions and no
timing views below the top, so the flat timing of a hierarchy against its
blocks' views does not apply: sign-off times every path of the chip from the
final netlist and its extracted parasitics in one piece.

Pads and die
------------

There are 49 pads. West holds ``pix_data[7:0]``, ``pix_valid`` and
``pix_ready`` at its north end. North holds ``ifc_clk``, ``ifc_rst_n`` and
``pix_data[15:8]`` at its west end. East holds ``res_data[7:0]``,
``res_valid`` and ``res_ready``. South holds ``core_clk``, ``core_rst_n``,
``test_mode``, ``scan_en`` and ``irq``. Each side has one core supply pair,
and west, north and east one I/O supply pair: 14 pads on west, north and
east, and 7 on south. Inputs use ``sg13g2_IOPadIn`` and the 11 outputs
``sg13g2_IOPadOut16mA``.

The die is square, and its side is the larger of the core-limited and the
pad-limited sizes, fixed at RTL freeze. The core-limited core side is
``sqrt((cell area + 637,731 um2) / 0.52)``. The die adds the pad ring
(180 um), the bond pads (70 um), the seal ring offset (70 um) and a 40 um
margin inside the pad ring on each side, 360 um in all. The
pad-limited size follows from the busiest side: 14 pads of 80 um and two
corners of 180 um, 1,480 um, plus the bond pads and seal ring.

The RTL was frozen at commit ``4d0f977``, and the floorplan stage derives the
die from that RTL's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after synthesis, buffers removed
     - 984,659 um2
   * - SRAM area
     - 637,731 um2
   * - core-limited core side at 52%
     - 1,766.3 um
   * - core-limited die (core plus 2 x 360 um)
     - 2,486.3 um
   * - pad-limited die (1,480 um plus 2 x 140 um)
     - 1,760 um
   * - die, rounded up to a whole micrometre
     - 2,487 um, core-limited
   * - core
     - 360 um to 2,127 um on both axes, 52.0% starting utilization

Later RTL changes need a reason from a report, a review or a failing test,
and the floorplan stage derives the die again from the new netlist.

Floorplan
---------

The data flows from west to east. The eight SRAMs stand in one column near
the west edge of the core, in four facing pairs. The upper SRAM of a pair is
unflipped (pins down) and the lower is mirrored about x (pins up), so their
pins face the channel between them. From north to south: ``u_win0`` and
``u_win1``, ``u_win2`` and ``u_win3``, ``u_cur0`` and ``u_cur1``, ``u_vec``
and ``u_coef``. The SRAMs block Metal1 to Metal4, so every net of a channel
leaves through one of its two mouths on Metal3 and Metal5. A window or
current channel carries about 280 nets (128 registered read bits, 128 write
bits, address and enables), and is 120 um wide. The ``u_vec`` and ``u_coef``
channel carries fewer and is 80 um wide. No SRAM is rotated, because its
Metal2 pins must leave vertically.

A corridor of 100.8 um (210 Metal2 pitches) lies between the core's west
edge and the column, so that each channel is open at both ends. The write
data from the loaders in the north-west corner enter the channels from the
west, and the pixel pads beside the column reach the interface logic without
crossing it. Each edge that carries pins lies 0.8 um past a boundary of the
global router's 7.2 um cells, so that the cell holding the pins keeps most
of its tracks. A channel is therefore up to 7.2 um wider than its nominal
size.

Only the SRAMs' own cells belong in a channel: the read registers in the
rows next to the pins, the read clock gates, the SRAM clock buffers and the
tie cells, and the diodes that protect the SRAM pins from antenna charge. A
hard blockage covers the middle of each channel, 30 um from each SRAM edge,
so that no other logic brings nets into the channel. Soft blockages cover
both mouths, each from 30 um inside the column's edge to 30 um outside it
(outside the halo on the east side). The corridor holds no cells.

The interface logic, the parser and the loaders sit in the north-west corner
above the column, near the pixel pads. The search array stands east of the
window and current pairs, with ``window_align`` at the east mouths. Its
cells and the search control's window registers are fixed, in their placed
order, in rows 300 um wide east of the window channels before the rest is
placed. Release 2.0 widened those rows from 250 um, because the gate copies
and the delay buffers of the clock tree crowded them and the global route
overflowed there. The decision units and the record builder lie towards the east pads. The
interface domain's result-side registers (``result_port``, the read side of
the result FIFO, the interrupt and reset synchronizers) are fixed before
global placement in the rows of an area 150 um wide and 100 um deep in the
core's north-east corner, since a fence made the placer diverge. There the
interface tree reaches them at about the same delay as the pixel registers,
and their paths to the result pads have most of the 37 ns period to spare.

Clock tree
----------

The core tree starts at the south pad and reaches every flop and SRAM clock
pin. The three SRAM shapes have different internal delays, and their inputs
need up to 1 ns of hold at the slow corner, so the SRAM clock pins are held to
the flops' tree and may lead it within the 0.6 ns skew limit. The SRAMs are
taken off the clock while the register tree is built, in leaves of at most
eight sinks. Each SRAM then gets its own ``sg13g2_buf_8`` in the channel
beside its clock pin. That buffer and the SRAM's read clock gate are each
moved onto the register-tree net whose arrival puts their sinks at the
flops' mean, the SRAM 0.15 ns ahead. Where the nearest taps all arrive
early, as at the column's south end next to the clock pad, ``sg13g2_buf_2``
delay buffers go in front of the SRAM's buffer, one at a time, until its
clock pin reaches that arrival on a new estimate. The interface
tree stays short at the pad-side registers. Insertion from each clock pad is
at most 3.5 ns, skew at most 0.6 ns across the flops and SRAM clock pins of
each domain, and hold buffers stay under 8% of the cell area.

Clock gating
------------

From release 2.0, 52 register groups of the core domain are clocked through
a clock gate, besides the eight SRAM read registers. Each gate is an
instance of ``clock_gate``, an ``sg13g2_slgcp_1`` whose test enable is
``scan_en``. A group is a bus or array that loads under one condition. It
gets a gate when it is wide (28 flops or more) and its gate would be open on
fewer than 60% of the workload's cycles. The alignment stage's word
registers are the one exception, at 65.9%, because their 384 flops hold on
a third of the cycles, which saves more clock power than the gate costs. Run 16 measured the load duty of
every group (``runs/run16_power_baseline.rst``) and estimates 50 mW saved by
the gates below, before the gates' own power and the tree above them.

Each gate's enable is a flop, or a decode of a few flops, so it settles
early in the cycle and meets the latch's setup against the gate's clock pin,
which the tree reaches ahead of the flops behind it. The RTL keeps each
group's load condition inside the gated process, so a gate that is open on
more cycles than its enable's (in shift, or with the enable forced) changes
nothing but power.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - enable
     - flops
     - open
   * - ``u_search.g_row[0..7].u_row``
     - ``u_diff_gate``
     - ``difference``, ``negative``, ``diff_row``, ``diff_last``
     - ``in_valid`` (``feed_valid``)
     - 8 x 149
     - 57.2%
   * -
     - ``u_quad_gate``
     - ``quad``, ``quad_row``, ``quad_last``, ``quad_first``
     - ``diff_valid``
     - 8 x 46
     - 57.2%
   * -
     - ``u_acc_gate``
     - ``left_acc``, ``right_acc``
     - ``quad_valid``
     - 8 x 28
     - 57.2%
   * -
     - ``u_hold_gate``
     - ``left_top``, ``right_top``, ``sums``
     - ``hold_load``, a flop set a stage ahead for a block's row 7 or a pass's last row
     - 8 x 84
     - 7.2%
   * - ``u_search.u_halfpel``
     - ``u_fill_gate``
     - row store
     - ``fill``
     - 408
     - 1.6%
   * - ``u_search.u_align``
     - ``u_word_gate``
     - ``window_word``, ``current_word``
     - ``raw_fresh``, a read delayed by two flops
     - 384
     - 65.9%
   * - ``u_search.u_control``
     - ``u_copy_gate``
     - the decision copy
     - ``state == COPY``
     - 107
     - 0.03%
   * - ``u_decision.u_intra``
     - ``u_write_gate``
     - ``write_sram``, ``write_addr``, ``write_data``
     - ``cur_wr_valid``
     - 71
     - 0.9%
   * -
     - ``u_load_gate``
     - ``column_sum``, ``half_sum``
     - ``write_valid``
     - 393
     - 0.9%
   * -
     - ``u_row_gate``
     - ``row_sum``
     - ``total_valid``
     - 352
     - 0.9%
   * -
     - ``u_walsh_gate``
     - ``walsh_pair``, ``walsh_half``, ``load_data``
     - ``issue_count`` not 0 or ``walsh_valid`` not 0
     - 128
     - 3.2%
   * -
     - ``u_fetch_gate``
     - ``left_column``, ``ref_word``, ``own_word``
     - ``fetch_valid[1]``
     - 290
     - 1.0%
   * -
     - ``u_term_gate``, ``u_sum_gate``
     - term and sum stages
     - ``pair_valid``, ``term_valid``
     - 134, 42
     - 0.45%
   * - ``u_decision.u_obmc``
     - ``u_vector_gate``
     - the decision's vectors
     - ``dec_start``
     - 85
     - 0.03%
   * -
     - ``u_row_gate``, ``u_pred_gate``, ``u_diff_gate``, ``u_prod_gate``
     - row, prediction, difference and product stages
     - ``rd_valid``, ``row_valid``, ``pred_valid``, ``diff_valid``
     - 147, 208, 77, 50
     - 7.2 to 8.3%
   * - ``u_decision.u_record``
     - ``u_record_gate``
     - ``rec_data``
     - ``decide_valid``
     - 72
     - 0.03%
   * - ``u_window_loader``
     - ``u_edge_gate``
     - ``edge_column``
     - ``strip_load`` in the edge strip or beyond it
     - 384
     - 2.7%
   * -
     - ``u_word_gate``
     - ``win_wr_data``
     - ``strip_load``
     - 64
     - 13.5%
   * - ``u_current_loader``
     - ``u_word_gate``
     - ``cur_wr_data``
     - ``cur_load``
     - 64
     - 3.6%
   * - ``u_res_fifo``
     - ``u_storage_gate``
     - the four entries
     - ``wr_take``
     - 292
     - 0.03%

Flop counts are those of the synthesized netlist. With the SRAM read
registers, 6,670 of about 9,180 flops sit behind a gate.

These stay on the free clock:

* every register with an asynchronous reset, the enables among them, since
  they must take their reset value and may load in the first cycle after
  reset;
* the reset synchronizers, the ``sync_cell`` synchronizers and the FIFO
  pointers;
* the whole ``ifc_clk`` domain: the pixel-side registers and the pixel FIFO's
  storage sit on the short tree that the port budgets need, and the storage
  loads on 79% of ``ifc_clk`` cycles;
* groups under 28 flops, and groups whose gate would be open on most cycles
  or whose condition has many terms (the select stage, the parser's
  configuration registers, the alignment stage's output registers, whose
  shift controls can change without a new read).

No gated register has a reset. While a reset is asserted, the gates' enables
are held at 0 by their own resets or decode to 0, so the gated registers
keep their values, and nothing reads them before their stage's valid flag
has been set again.

Scan. In shift (``scan_en`` at 1) every gate is open, so each chain shifts
through gated and free flops alike. In capture (``test_mode`` at 1,
``scan_en`` at 0) each gate follows its functional enable, which is itself a
scan flop or a decode of scan flops, so the pattern sets it: a group whose
enable is 0 holds its shifted value through the capture edge. The eight
chains and their pins are unchanged.

Clock tree. A gate that drives a whole group needs a subtree of its own,
and the tree builder hangs such a gate on the register tree as a sink, so
its group arrives late by the gate and the subtree's levels. In a trial on
this netlist the fill gate's flops arrived 0.4 ns after the latest free flop
at the slow corner. The placement stage therefore splits each register-group
gate into copies that drive at most 8 flops each, which is a leaf's worth,
by cutting the group across its longer side. Every copy shares the gate's
enable and stands where a leaf buffer would. The clock tree stage moves
every gate and copy to the centre of its flops, builds the tree, and then
puts a buffer in front of each leaf of free core flops whose arrival is
short of the gated flops' mean by more than 0.07 ns. That takes the gate's
delay, about 0.3 ns at the slow corner, out of the skew and adds it to the
insertion. The SRAM read gates keep their own subtrees as in release 1.3.
The stage reports each gated group's arrivals beside the free flops', and
the clock report does so on the final database at every corner.

Check. ``tb/unit/gate_duty_check.py`` (in ``make unit``) measures each
gate's open duty over the workload run on the RTL and compares it with the
table above, within a quarter of each figure (at least 0.1 and at most one
percentage point). It is the test that sees an enable that is open too
often, which changes only power.

Power
-----

A ring on TopMetal1 and TopMetal2, 10 um wide on each, is fed by the four
core supply pairs. The kit's grid generator joins it to the pad ring on the
west and east sides, and the flow draws its own straps to the north and
south supply pads. Over the cells, the Metal1 rails join straps 2.2 um wide
on TopMetal1 (upright) and TopMetal2 (across), a VDD and a VSS strap in
every 75.6 um. Straps 1.6 um wide on Metal5 run across, one in every
75.6 um, VDD and VSS by turns, and join TopMetal1 where they cross it; each
takes 5 of the 180 Metal5 tracks in that span. Over each SRAM, Metal5 straps
3 um wide at a 15 um pitch take their place and cross the SRAM's Metal4
supply pins. Signals use Metal1 to Metal5.
Static IR drop is at most 3% of the supply on each rail, fed from the supply
pads. The chip is one flat level, so the whole 3% belongs to it.

Picture interrupt
-----------------

The picture cause is set when byte 9 of a picture's last record moves on the
result port, as the interface specification's section "Picture interrupt"
states. The cause lies in the core domain, in the ``cause_picture`` register
of ``u_packet_parser``, where the interrupt clear packet and both enables
act on it. Its set condition comes from the interface domain:

#. The record builder's ``rec_last_in_pic`` flag is written into the result
   FIFO as bit 80 of each entry, and crosses like the other 80 bits, read
   behind the synchronized write pointer.
#. ``u_result_port`` keeps a flag, ``picture_end``, that is 1 while its
   output register holds byte 9 of a record whose bit 80 is set.
#. At the edge where that byte moves, ``u_result_port`` inverts its
   ``picture_sent`` register. The toggle crosses to the core domain through
   a ``sync_cell``, ``u_sent_sync``. A toggle and an edge detector give
   exactly one set pulse for each picture, whatever the ratio of the two
   clocks. The toggles of back-to-back 1x1 pictures are at least ten
   ``ifc_clk`` cycles apart, so every one is sampled.
#. ``u_packet_parser`` registers the synchronized toggle in
   ``picture_sent_seen``, and the set condition is the exclusive-OR of the
   two.

With ``d`` the delay from the moving edge to the D pin of
``u_sent_sync.meta`` and ``d'`` that from ``irq_level`` to the D pin of
``u_irq_sync.meta``, ``meta`` takes the toggle at the first core edge after
``d``, ``q`` one core cycle later, ``cause_picture`` one more and
``irq_level`` one more. ``irq_level`` therefore changes 3T + d to 4T + d
after the moving edge (T = 7.407 ns), 22.2 to 29.6 ns plus ``d``, and
reaches ``u_irq_sync`` by 4T + d + d'. While d + d' stays under one core
period, that is before the next ``ifc_clk`` edge (37.04 ns), which samples
it, so ``irq`` rises at the third ``ifc_clk`` edge. Both paths are crossing
paths that the functional constraints bound to 7.407 ns each, so the bound
that the interface states allows a fourth edge.

