Run 7: channels that keep their nets, and read clocks inside them
=================================================================

Run 7 is the flow of commit 0de4b64, which holds the fitted wire values of
run 6a, on 7 threads up to global route and 8 from there, from synthesis to
GDS. Every stage's input stamp matches that commit's files.

Nets round the SRAMs
--------------------

In run 5 the worst path ran from ``u_pix_fifo.rd_data[12]`` through the
alignment into ``window_pixels``, and its two slowest nets, from cells in the
channel below ``u_win0`` to loads above it, had 995 and 1,261 um of wire for
333 and 234 um of half-perimeter. The router takes such a net round the
column's east end, since the SRAMs block the lower metals. Counted on the
placed databases, a net that joins a cell in a channel to a cell in another
channel or above the column:

.. list-table::
   :header-rows: 1

   * - placement
     - such nets
     - half-perimeter, all nets
   * - run 5 (channel middles blocked, strips open)
     - 489 (154 from the ``u_win0`` channel to the area above the column)
     - 3,532 mm
   * - channels blocked whole while the logic is placed
     - 521, after moving 1,604 SRAM tie cells back to their pins
     - 3,826 mm
   * - and the window cells fixed east of the window channels
     - about 10, of which 2 enables and 6 write enables above the column
     - 2,682 mm (global placement)

Blocking the channels alone sent the alignment and the search control's
window registers above the column, next to the search rows, and the number
of such nets did not fall. The plan puts the alignment at the channels'
mouths. A fence region for it made the placer diverge (GPL-0305), so the
placement stage now places once, moves the 1,568 registers of
``u_search.u_align`` and ``u_search.u_control.win_*`` in their placed order
into rows 250 um wide east of the window pairs, fixes them while it places
again, and releases them to legalisation. Logic that global placement leaves
in a channel moves to the channel's east mouth (200 cells), and the tie cells
of the SRAMs and the read registers return to their pins (2,066 cells; on
the first try without this, 1,600 tie nets left through the mouths and the
first global route overflowed by 22,670). From detailed placement on the
channels' blockages are soft, so that buffers, clock cells and diodes can
stand in them.

Read clocks
-----------

Every core register that arrived after 3.2 ns in run 5 belonged to the
``u_win0`` and ``u_win1`` read clock gates. The tree builder had given each
gate's 64 registers four levels of ``buf_16``, and the legaliser, finding
the channel full, had put those buffers in the east mouth, spread over 500 um
of height, or across the SRAM. The tree stage now puts each read clock gate
at its registers' centre before the tree is built, replaces the builder's
subtree below the gate by a root buffer beside the gate and one leaf buffer
for each run of eight registers along the row, and chooses the gate's tap
and the SRAM buffer's tap only in the same channel or east of the column.

.. list-table::
   :header-rows: 1

   * - after the tree, placement estimates, slow corner
     - run 5 (kit's wire values)
     - run 7 (fitted values)
   * - core insertion, latest
     - 3.141 ns
     - 2.630 ns
   * - core skew, slow and fast
     - 0.600, 0.403 ns
     - 0.499, 0.184 ns
   * - setup WNS after repair
     - -0.098 ns
     - +0.260 ns

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - overflow 0 before and after repair; setup -0.982 ns before repair,
       -0.002 ns after (margin 0.35 ns)
   * - detailed route
     - 0 violations, 14 minutes
   * - antenna stage
     - 189 nets over the ratio, then 9, then 0; 1,332 diodes in all; 12
       minutes
   * - SRAM diodes after detailed route (``flow/diode_join.py``)
     - 951 join their pin on Metal2 or below, 82 only through a higher metal
   * - ECO input, extracted at 1.12 times nominal RC
     - setup -0.202 ns, TNS -0.353 ns (run 5: -3.740 ns, TNS -390.6 ns);
       hold +0.176 ns slow, +0.004 ns fast
   * - ECO, first version
     - final setup -0.690 ns, TNS -243.0 ns
   * - ECO with the diodes set aside
     - 14 buffers in 35 nets, 4 cells resized, 40 hold buffers; 128 nets
       routed again, 0 router violations, 0 antenna nets; 14 minutes
   * - final, extracted at 1.12 and 0.88 times nominal RC
     - setup +0.074 ns, TNS 0; hold +0.201 ns slow, +0.034 ns fast; 79,483
       cells, 1,271,521 um2; 267 hold buffers, 0.34% of the cell area
   * - GDS with seal ring and fill
     - lowest 800 um window: Metal2 to Metal5 all over 25%; 9 minutes

The ECO's first version made the database worse. Its ``repair_design``
found eight nets over the fanout limit of 8, and every one was over it by
its antenna diodes (``net10113``: 20 loads, 12 of them diodes), which
sign-off counts as capacitance and not as fanout. It split them with
``buf_1`` fanout buffers, which it timed without wires, and the broadcast
net from ``u_search.u_control.feed_half`` then carried a ``buf_1`` driving
191 fF at a 1.2 ns slew:

.. code-block:: text

     8  191.3857    1.2030    0.9581    4.0044 ^ fanout17075/X (sg13g2_buf_1)
   ...
   fail setup/func/slow_1p08V_125C: -0.70584 ns (at least 0),
        u_core.u_search.u_control.feed_half$_DFFE_PP_/Q to
        u_core.u_search.g_row[2].u_row.difference[64]$_DFF_P_/D; 896 of 18880 endpoints miss

The ECO now takes the diodes off their nets while it repairs and puts them
back before routing.

Clock report
------------

``checks/clock_report.py`` on the final database, each corner with its own
extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - core insertion, latest
     - core skew
     - interface insertion, skew
   * - slow (RC x1.12)
     - 2.696 ns (run 5: 4.193 ns)
     - 0.600 ns (run 5: 1.680 ns)
     - see ``runs/clock_report.txt``
   * - typical
     - 1.734 ns
     - 0.414 ns
     -
   * - fast (RC x0.88)
     - 1.166 ns
     - 0.295 ns
     -

The slow corner's core skew fails by a fraction of a picosecond. The
earliest sink is the ``u_vec`` SRAM's clock pin at 2.096 ns, 0.45 ns ahead
of the other SRAMs, which lead the flops by the set 0.15 ns. Without it the
core's spread is about 0.45 ns. Its clock buffer's tap was chosen on
placement estimates (2.127 ns for a target of 2.071 ns), which did not
foresee this. The picture ``runs/clock_tree.png`` shows the routed clock
nets. On the first ECO's output the same report read 0.586 ns at slow; the
cause of the difference was not looked into.

SRAM antenna diodes
-------------------

Each SRAM diode's pin now stands on the Metal2 line of the pin that it
protects, under the SRAM pin just outside the halo or beside the gate on its
track, and is fixed there. ``flow/diode_join.py`` traces the routed wires
from each diode to its pin: on run 5, 234 joined on Metal2 or below and 782
only through a higher metal; on run 7, 951 and 82 after detailed routing
and 993 and 40 on the final database, where one diode no longer shares a
net with its SRAM pin. The misses are mostly SRAM
inputs whose diode had to stand 16 to 20 um out, where the router crossed the
halo on Metal4. Drawing the joint before routing was tried in two ways and
dropped: as a routed wire of the net, the detailed router took those nets for
routed and left them open (DRT-0206); as a special wire, it ignored it. Note
also that the kit's SRAM LEFs do give their inputs antenna gate areas (for
example 0.20085 um2 on Metal2 for ``A_DIN[0]``), so the router's antenna
check sees the gates behind them; the run 5 record says otherwise, which is
wrong.

Not done
--------

The electrical items still fail on 2 slew and 5 capacitance pins, since the
ECO repaired with the diodes' capacitance missing. A second ECO round was not
tried on this database.
