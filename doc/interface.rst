Bushlark-MVE interface
======================

Bushlark-MVE receives each macroblock of an H.263 picture and the reference
pixels around it on the pixel port, and returns one ten-byte record per
macroblock on the result port. This page gives everything that is seen at the
ports: the pins, the packet formats, the configuration registers, the search
and decision rules that fix every record bit, flow control, the interrupt and
the behaviour under reset. You can verify the chip from this page alone.

Pins
----

Every signal pin is a pad of the IHP SG13G2 I/O library. Both ports are
synchronous to ``ifc_clk`` (27 MHz). ``core_clk`` (135 MHz) is asynchronous to
``ifc_clk``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 135 MHz; scan clock of the core domain
   * - ``core_rst_n``
     - in
     - async
     - reset, active low
   * - ``ifc_clk``
     - in
     -
     - interface clock, 27 MHz; scan clock of the interface domain
   * - ``ifc_rst_n``
     - in
     - async
     - reset, active low
   * - ``pix_data[15:0]``
     - in
     - ``ifc_clk``
     - packet word; bits 7:0 are the scan inputs when ``test_mode`` is 1
   * - ``pix_valid``
     - in
     - ``ifc_clk``
     - the host offers a word
   * - ``pix_ready``
     - out
     - ``ifc_clk``
     - the chip accepts a word
   * - ``res_data[7:0]``
     - out
     - ``ifc_clk``
     - record byte; scan outputs when ``test_mode`` is 1
   * - ``res_valid``
     - out
     - ``ifc_clk``
     - the chip offers a byte
   * - ``res_ready``
     - in
     - ``ifc_clk``
     - the host accepts the byte
   * - ``irq``
     - out
     - ``ifc_clk``
     - interrupt, active-high level
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation
   * - ``scan_en``
     - in
     - static
     - 0 in normal operation

A word moves on a rising edge of ``ifc_clk`` at which ``pix_valid`` and
``pix_ready`` are both 1. A byte moves on a rising edge at which ``res_valid``
and ``res_ready`` are both 1. The host may raise or drop ``pix_valid`` and
``res_ready`` in any cycle. The chip may drop ``pix_ready`` in any cycle, and
keeps ``res_valid`` and ``res_data`` unchanged until the byte has moved.

Picture and macroblock numbering
--------------------------------

A picture is ``width`` by ``height`` macroblocks of 16 by 16 luminance pixels,
with ``width`` from 1 to 44 and ``height`` from 1 to 36, so ``W = 16 width``
and ``H = 16 height`` pixels. Macroblock ``(mx, my)`` covers pixel columns
``x = 16 mx`` to ``x + 15`` and rows ``y = 16 my`` to ``y + 15``. Macroblocks
are sent, searched and returned in raster order. Each picture starts at
macroblock ``(0, 0)``. Pixels are unsigned 8-bit values.

The reference picture ``R`` is extended beyond its edges by clamping:
``R(c, r) = R(min(max(c, 0), W-1), min(max(r, 0), H-1))``. Every reference
pixel that the search reads is defined this way, whatever the host sent for
positions outside the picture.

Packets
-------

The host sends packets of 16-bit words. The first word of a packet is its
header. Bits 15:12 of the header give the type, and the type fixes the length.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - content after the header
   * - 1
     - configuration
     - 5
     - size word, zero bias, intra bias, four-vector bias
   * - 2
     - data
     - 513
     - current macroblock (128), one strip (384)
   * - 3
     - row-start data
     - 1,281
     - current macroblock (128), three strips (1,152)
   * - 4
     - interrupt clear
     - 1
     -
   * - other
     - bad header
     - 1
     -

Bits 11:0 of a data header and bits 11:2 of an interrupt clear header are
ignored.

Pixel words carry two horizontally adjacent pixels: bits 7:0 hold the left
pixel (even column) and bits 15:8 the right pixel.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 15:12
     - 1
   * - header
     - 0
     - ``annex_d``, unrestricted motion vectors
   * - header
     - 1
     - ``annex_f``, advanced prediction (four vectors, overlapped error)
   * - header
     - 2
     - ``annex_i``, advanced intra coding
   * - header
     - 3
     - ``irq_en_picture``
   * - header
     - 4
     - ``irq_en_error``
   * - 1
     - 5:0
     - ``width``, 1 to 44
   * - 1
     - 13:8
     - ``height``, 1 to 36
   * - 2
     - 15:0
     - ``zero_bias``, unsigned
   * - 3
     - 15:0
     - ``intra_bias``, unsigned
   * - 4
     - 15:0
     - ``four_bias``, unsigned

Header bits 11:5 and size-word bits 7:6 and 15:14 are ignored. A packet whose
``width`` or ``height`` lies outside its range is consumed and discarded, and
sets the error cause.

Data packets
~~~~~~~~~~~~

A data packet carries the current macroblock ``(mx, my)`` and reference
strips. The current macroblock follows the header as 16 rows of 8 words, row
0 first, each row from left to right.

The reference is sent in strips of 16 columns by 48 rows. Strip ``j`` of
macroblock row ``my`` covers columns ``16 j - 24`` to ``16 j - 9`` and rows
``y - 16`` to ``y + 31``. It is sent as 48 rows of 8 words, top row first,
each row from left to right (384 words). The data packet of macroblock
``(mx, my)`` carries strip ``mx + 3``. The packet of the first macroblock of a
row (``mx = 0``) has type 3 and carries strips 1, 2 and 3 in that order. Strip
0 lies wholly left of the picture and is never sent.

Pixels of a strip that lie outside the picture may hold any value, since the
chip replaces them by clamping. The host must send every word.

The chip tracks ``(mx, my)`` itself. A data packet whose type does not match
its position (type 2 at ``mx = 0``, or type 3 elsewhere) is consumed to the
length that its type gives and discarded, and sets the error cause. The
position then does not advance.

Interrupt clear packet
~~~~~~~~~~~~~~~~~~~~~~

Header bit 0 clears the picture cause and bit 1 clears the error cause.

Bad header
~~~~~~~~~~

A word of any other type in a header position is dropped and sets the error
cause. The next word is taken as a header.

Registers
---------

The registers are written only by configuration packets. None can be read
back. Each configuration packet is first written to the pending set as soon
as the chip reads it, and a later packet overwrites an earlier one that is
still pending. The pending set becomes the active set at the next picture
start, once every record of the earlier macroblocks has been built. A picture
start is the first type 3 packet after reset or after the last macroblock
``(width-1, height-1)`` of a picture. A mismatched packet is not one. Every
macroblock of a picture is therefore searched and decided with one active
set, and a configuration packet sent in the middle of a picture never stops
the port. Both sets take
their reset values on either reset.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - use
   * - ``width``
     - 6
     - 44
     - picture width in macroblocks
   * - ``height``
     - 6
     - 36
     - picture height in macroblocks
   * - ``annex_d``
     - 1
     - 0
     - candidates may leave the picture
   * - ``annex_f``
     - 1
     - 0
     - four-vector mode and overlapped error
   * - ``annex_i``
     - 1
     - 0
     - intra prediction mode in the record
   * - ``irq_en_picture``
     - 1
     - 0
     - picture cause drives ``irq``
   * - ``irq_en_error``
     - 1
     - 0
     - error cause drives ``irq``
   * - ``zero_bias``
     - 16
     - 0
     - added to the 16x16 cost of every nonzero vector
   * - ``intra_bias``
     - 16
     - 0
     - added to the intra activity
   * - ``four_bias``
     - 16
     - 0
     - added to the four-vector error

The interrupt causes are two sticky bits, ``picture`` and ``error``, cleared by
reset and by the interrupt clear packet. ``irq`` is 1 while
``(picture and irq_en_picture) or (error and irq_en_error)`` holds, using the
active enables. The picture cause is set once the host has the whole
picture, as the next section describes. The error cause is set when the
chip reads the header of a bad header or of a mismatched data packet, or the
last word of a configuration packet with a bad size. ``irq`` follows it as it
follows a clear. Packets act on the causes in the order in which they are
sent. Only the picture cause, which the result port sets, can meet a clear
packet in either order, as the next section describes.

Picture interrupt
-----------------

The picture cause is set by the rising edge of ``ifc_clk`` at which byte 9 of the
record of the picture's last macroblock ``(width-1, height-1)`` moves, that
is, at which ``res_valid`` and ``res_ready`` are both 1 for that byte. It is
never set earlier. With ``irq_en_picture`` at 1, ``irq`` rises at the third
or the fourth rising edge of ``ifc_clk`` after that edge. When you take the
picture interrupt, every record of the picture has therefore left the chip.
The error cause, the enables and the interrupt clear packet work as the
Registers section describes.

The chip marks the last record of a picture when it builds it, with the
active set of that picture, so a later configuration does not change which
record sets the cause.

Two events of the pixel port act on the cause and on ``irq``. The chip reads
packets in order. When it has read every earlier packet, it reads a packet's
header within two ``ifc_clk`` cycles of accepting it. While a picture's last
record waits, every record of the picture has been built, so every packet
sent up to the picture's last data packet has been read. An interrupt clear
packet acts when the chip reads it. A new configuration becomes active when
the chip reads the header of the next picture's first data packet. ``irq``
follows a clear or a change of the active ``irq_en_picture`` within five
``ifc_clk`` cycles of the acceptance of that header. In the cases below, "in
time" means accepted at least three ``ifc_clk`` cycles before the edge at
which byte 9 moves, with no unread packet ahead of it, and "late" means
accepted after that edge, with no unread packet ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A new configuration becomes active in time
     - Its ``irq_en_picture`` decides whether the cause drives ``irq``. With
       the new enable at 0, ``irq`` stays 0 when byte 9 moves. With it at 1,
       ``irq`` rises as stated above.
   * - A new configuration becomes active late
     - The cause is set with the old enable active, so ``irq`` follows the
       old enable first and then the new one.
   * - An interrupt clear packet is read in time
     - It clears a cause that is already set, for example an earlier
       picture's, and has no effect on the waiting record. The cause is set
       when byte 9 moves.
   * - A clear packet is read late
     - It clears the cause. ``irq`` may be 1 for up to three cycles first,
       and is 0 within five cycles of the clear's acceptance.
   * - A clear packet or the next picture's first header is accepted within
       two ``ifc_clk`` cycles before the edge at which byte 9 moves, or at it
     - The order is free. After a clear packet the cause may end set or
       clear, and after a header it ends set. ``irq`` may be 1 for up to two
       cycles before it settles.
   * - Either reset while the last record waits, or while it is partly read
     - The record is lost, as the Reset section says. The cause is 0 after
       the reset and stays 0, so ``irq`` does not rise for that picture.
   * - Either reset after byte 9 moves and before ``irq`` rises
     - The cause is 0 after the reset, and ``irq`` does not rise for that
       picture although every record has left.
   * - A 1x1 picture
     - Its only record is its last, and the cause is set when its byte 9
       moves.
   * - Back-to-back pictures
     - The last record of each picture sets the cause when its byte 9 moves.
       The cause is sticky, so without a clear in between ``irq`` stays 1
       from the first picture on.

Motion search
-------------

All vectors are in half-pixel units, ``(hx, hy)``. An integer vector
``(dx, dy)`` is ``(2 dx, 2 dy)``. A block is the 16x16 macroblock (``B16``) or
one of its four 8x8 blocks ``b0`` (top left), ``b1`` (top right), ``b2``
(bottom left) and ``b3`` (bottom right), at offset ``(bx, by)`` of ``(0, 0)``,
``(8, 0)``, ``(0, 8)`` and ``(8, 8)``. ``C(c, r)`` is a current-picture pixel.

Prediction
~~~~~~~~~~

The prediction of pixel ``(c, r)`` with vector ``(hx, hy)`` uses
``X = c + floor(hx / 2)``, ``Y = r + floor(hy / 2)``, ``a = R(X, Y)``,
``b = R(X+1, Y)``, ``e = R(X, Y+1)``, ``f = R(X+1, Y+1)``:

.. list-table::
   :header-rows: 1

   * - ``hx``
     - ``hy``
     - ``P(c, r)``
   * - even
     - even
     - ``a``
   * - odd
     - even
     - ``(a + b + 1) >> 1``
   * - even
     - odd
     - ``(a + e + 1) >> 1``
   * - odd
     - odd
     - ``(a + b + e + f + 2) >> 2``

``SAD(block, v)`` is the sum over the block's pixels of ``|C - P|``.

Search centre and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre is ``(cx, 0)``. For ``mx = 0``, ``cx = 0``. Otherwise ``cx`` is
``dx``, in whole pixels, of the left macroblock's integer 16x16 winner
(below), clamped to -8 to +8. The candidates are the integer vectors with
``dx`` from ``cx - 15`` to ``cx + 15`` and ``dy`` from -15 to +15.

A vector is allowed when ``annex_d`` is 1. When ``annex_d`` is 0 it is allowed
only if ``-32 <= hx <= 31``, ``-32 <= hy <= 31``, and the pixels that the
prediction of the 16x16 macroblock reads lie inside the picture:
``x + floor(hx/2) >= 0``, ``x + floor(hx/2) + 15 + (hx mod 2) <= W - 1``,
and the same for rows with ``y``, ``hy`` and ``H``. This test uses the whole
macroblock for 8x8 blocks too. The vector ``(0, 0)`` is always a candidate and
always allowed.

Integer winners
~~~~~~~~~~~~~~~

The 16x16 key of a vector is ``SAD(B16, v)`` plus ``zero_bias`` if ``v`` is not
``(0, 0)``. The 8x8 key of block ``bk`` is ``SAD(bk, v)``. For ``B16`` and for
each 8x8 block the integer winner is the allowed candidate with the lowest
key. Among equal keys the lower ``dy`` wins, then the lower ``dx``.

Half-pixel refinement
~~~~~~~~~~~~~~~~~~~~~

Each of the five integer winners ``(2 dx, 2 dy)`` is refined over nine
positions ``p``: position 0 is the winner itself, and positions 1 to 8 add
``(ox, oy)`` of ``(-1,-1)``, ``(0,-1)``, ``(1,-1)``, ``(-1,0)``, ``(1,0)``,
``(-1,1)``, ``(0,1)``, ``(1,1)``. Positions 1 to 8 take part only when allowed.
The key is the same as in the integer search, on the half-pixel SAD of the
same block. The lowest key wins, and among equal keys the lower ``p``. The
results are ``MV16`` with its raw ``SAD16 = SAD(B16, MV16)`` (without the bias)
and ``MV8[k]`` for ``k = 0`` to 3. Every horizontal component lies between -47
and +47 and every vertical one between -31 and +31.

Decision
--------

The decision of macroblock ``(mx, my)`` uses the final mode and vectors of its
left and above neighbours and the ``MV16`` of its right neighbour, which is the
refined 16x16 vector whatever mode the right neighbour later takes. A
neighbour outside the picture, and the right neighbour of the last macroblock
of a row, is absent.

Overlapped error
~~~~~~~~~~~~~~~~

With ``annex_f`` at 1, two errors are computed: ``E1`` with the configuration
``v_k = MV16`` for every block, and ``E4`` with ``v_k = MV8[k]``. For block
``bk`` and pixel ``(i, j)`` of the block (row ``i``, column ``j``, 0 to 7):

``E = (sum over k, i, j of H0(i,j) |C - P(v_k)| + H1(i,j) |C - P(vv)| + H2(i,j) |C - P(vh)|) >> 3``

where ``vv`` is the block's above vector for ``i <= 3`` and its below vector
for ``i >= 4``, and ``vh`` is its left vector for ``j <= 3`` and its right
vector for ``j >= 4``. These weights are those of H.263 Annex F:

.. code-block:: text

   H0                        H1                        H2
   4 5 5 5 5 5 5 4           2 2 2 2 2 2 2 2           2 1 1 1 1 1 1 2
   5 5 5 5 5 5 5 5           1 1 2 2 2 2 1 1           2 2 1 1 1 1 2 2
   5 5 6 6 6 6 5 5           1 1 1 1 1 1 1 1           2 2 1 1 1 1 2 2
   5 5 6 6 6 6 5 5           1 1 1 1 1 1 1 1           2 2 1 1 1 1 2 2
   5 5 6 6 6 6 5 5           1 1 1 1 1 1 1 1           2 2 1 1 1 1 2 2
   5 5 6 6 6 6 5 5           1 1 1 1 1 1 1 1           2 2 1 1 1 1 2 2
   5 5 5 5 5 5 5 5           1 1 2 2 2 2 1 1           2 2 1 1 1 1 2 2
   4 5 5 5 5 5 5 4           2 2 2 2 2 2 2 2           2 1 1 1 1 1 1 2

Note that the weighted absolute errors are summed, rather than the error of
the weighted prediction. Each vector then needs one pass over its pixels and
no prediction buffer.

The neighbour vectors of each block, with ``v_k`` of the configuration being
evaluated:

.. list-table::
   :header-rows: 1

   * - block
     - above
     - below
     - left
     - right
   * - ``b0``
     - above macroblock's block 2
     - ``v_2``
     - left macroblock's block 1
     - ``v_1``
   * - ``b1``
     - above macroblock's block 3
     - ``v_3``
     - ``v_0``
     - right macroblock's ``MV16``
   * - ``b2``
     - ``v_0``
     - ``v_2``
     - left macroblock's block 3
     - ``v_3``
   * - ``b3``
     - ``v_1``
     - ``v_3``
     - ``v_2``
     - right macroblock's ``MV16``

An above or left macroblock that is absent or intra gives the block's own
``v_k`` in its place, and so does an absent right macroblock. The vector of a
neighbour's block is its final record vector.

Intra activity and prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each 8x8 block, ``S[j]`` is the sum of column ``j`` and ``T[i]`` the sum of
row ``i`` (0 to 2,040). The first coefficient row is
``Rw[u] = (sum over j of M(u,j) S[j]) >> 3`` and the first coefficient column
``Cl[u] = (sum over i of M(u,i) T[i]) >> 3``, for ``u`` from 0 to 7, with an
arithmetic shift. ``M`` is the 8-point sequency-ordered Walsh matrix:

.. code-block:: text

   u=0  + + + + + + + +
   u=1  + + + + - - - -
   u=2  + + - - - - + +
   u=3  + + - - + + - -
   u=4  + - - + + - - +
   u=5  + - - + - + + -
   u=6  + - + - - + - +
   u=7  + - + - + - + -

``Rw[0] = Cl[0]`` is the block's DC, and every coefficient lies between -2,040
and +2,040. The intra activity of the macroblock is
``A = sum over the four blocks and u = 1..7 of |Rw[u]| + |Cl[u]|``.

With ``annex_i`` at 1 and the macroblock intra, its prediction mode is chosen
from three costs, summed over the four blocks:

- DC (0): ``|DC - ((DC_above + DC_left + 1) >> 1)| + sum over u=1..7 of (|Rw[u]| + |Cl[u]|)``
- vertical (1): ``sum over u=0..7 of |Rw[u] - Rw_above[u]| + sum over u=1..7 of |Cl[u]|``
- horizontal (2): ``sum over u=0..7 of |Cl[u] - Cl_left[u]| + sum over u=1..7 of |Rw[u]|``

The above block of ``b0`` and ``b1`` is block 2 and 3 of the above macroblock,
and of ``b2`` and ``b3`` it is ``b0`` and ``b1``. The left block of ``b0`` and
``b2`` is block 1 and 3 of the left macroblock, and of ``b1`` and ``b3`` it is
``b0`` and ``b2``. A block of an above or left macroblock that is absent or
not intra gives ``DC = 1024`` and all other coefficients 0. The lowest cost
wins, and among equal costs the lower mode number.

Mode
~~~~

- With ``annex_f`` at 1: four vectors are taken if ``E4 + four_bias < E1``, and
  the inter error ``Ei`` is the error of the configuration taken. With
  ``annex_f`` at 0: one vector, ``Ei = SAD16``.
- The macroblock is intra if ``A + intra_bias < Ei``.

Record
------

Each record is ten bytes, byte 0 first. A record is built when its
macroblock is decided and then waits in a four-record buffer. The result port
takes the oldest record out of the buffer when it starts to send it, so up to
five built records can wait for the host.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 5:0
     - ``mx``
   * - 0
     - 7:6
     - intra prediction: 0 DC, 1 vertical, 2 horizontal, 3 none (not intra, or ``annex_i`` 0)
   * - 1
     - 5:0
     - ``my``
   * - 1
     - 7:6
     - mode: 0 one vector, 1 four vectors, 2 intra
   * - 2 + 2k
     - 7:0
     - ``hx`` of block ``k``, two's complement
   * - 3 + 2k
     - 7:0
     - ``hy`` of block ``k``, two's complement

With one vector all four blocks carry ``MV16``. With four vectors block ``k``
carries ``MV8[k]``. An intra macroblock carries zero vectors.

Flow control and ordering
-------------------------

The pixel FIFO holds 16 words. At most 17 accepted words wait unread: 16 in
the FIFO, counting the one in the pad register, and one in its read register.
The chip lowers ``pix_ready`` when it cannot take more, and in these cases in
particular:

- A current-macroblock slot (four are kept) is rewritten only after the
  decision of the macroblock four earlier.
- A reference strip (ten are kept) is rewritten only after the decision of
  every macroblock whose search window contains it.
- The last word of the data packet of macroblock ``n`` (in sending order) is
  taken only after the record of macroblock ``n - 3`` has been built.
- A data packet that starts a picture waits while a pending configuration is
  applied, which happens once every earlier record has been built.

Records leave in macroblock order. With ``res_ready`` held low the record
buffer fills, the decisions stop, and ``pix_ready`` falls a few packets later.
No word or byte is lost, and nothing needs resending. Where a loader write
and a search read meet on one SRAM, the write goes first and the search waits
one cycle. This changes timing only.

The decision of a macroblock waits for the search of its right neighbour. Its
record therefore leaves after the later of its own packet's last word and the
right neighbour's packet's last word (its own alone at the end of a row). The
chip returns it within 10,800 core cycles of that word while the host keeps
``res_ready`` high.

Reset
-----

Each reset pin clears both clock domains: the interface logic, both FIFOs, the
parser, every macroblock in flight and both register sets. Each domain leaves
reset on its own clock, two edges after the later of the two pins rises, and
learns through a synchronizer that the other domain has left reset too. Until
both have, ``pix_ready``, ``res_valid`` and ``irq`` stay 0, so no port accepts
or offers a transfer while the logic behind it is in reset. A reset of one
pin alone therefore does exactly what a reset of both does. ``pix_ready``
rises at the fifth ``ifc_clk`` edge after the later pin rises, or at the
sixth when the pin rises close to an edge.

After either reset the host must send a configuration packet and restart the
picture at macroblock ``(0, 0)``. Words that it sent before the reset, and a
record that was only partly read, are lost. The host must drop the bytes of a
partly read record. The first word after reset can be offered in the first
cycle in which ``pix_ready`` is 1.

Test mode
---------

With ``test_mode`` at 1, ``res_data[7:0]`` carry the scan outputs, the reset
synchronizers pass their inputs directly, and ``pix_data[7:0]`` feed the eight
scan chains. ``scan_en`` at 1 shifts the chains. The interface domain's flops
form one chain and the core's flops the other seven. The SRAMs are not
scanned. In normal operation both pins must be 0.
