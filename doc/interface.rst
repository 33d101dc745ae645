Chalcocite-VGE interface
========================

Chalcocite-VGE receives line segments on a 128-bit valid/ready port, bins them
into 4x4-pixel tiles one 4-row strip at a time, and returns 8-bit coverage on a
160-bit valid/ready port. This document gives every port, packet and beat bit
by bit, the arithmetic that fixes each alpha value, and what is seen at the
ports in every case, including the cases where requests meet on one resource.
The reference model (``model/``) implements exactly these rules.

Coordinates are in units of 1/256 pixel (16.8 fixed point). Pixel row y lies
between lines 256y and 256(y+1). Strip R holds pixel rows 4R to 4R+3, and tile
T of a strip holds pixel columns 4T to 4T+3.

Ports
-----

=============== ===== ===== ===== =====================================================
port            dir   width edge  function
=============== ===== ===== ===== =====================================================
``clk``         in    1     south the only clock, 1.0 GHz
``rst_n``       in    1     south reset, active low, asynchronous at the port
``seg_valid``   in    1     west  segment packet valid
``seg_ready``   out   1     west  packet accepted in a cycle where both are high
``seg_data``    in    128   west  segment packet
``strip_valid`` out   1     east  output beat valid
``strip_ready`` in    1     east  the compositor takes the beat in a cycle where both are high
``strip_data``  out   160   east  output beat
``scan_en``     in    1     south scan shift enable, also the clock gates' test enable
``test_mode``   in    1     south 1 in scan test only, bypasses the reset synchronizer
``scan_in``     in    8     south scan chain inputs
``scan_out``    out   8     south scan chain outputs, 0 while ``test_mode`` is 0
=============== ===== ===== ===== =====================================================

Both data ports follow the usual valid/ready rules. A transfer happens in every
cycle in which valid and ready are both high. Once ``strip_valid`` is high, the
beat and ``strip_valid`` stay unchanged until the beat is taken. The source of
``seg_data`` must do the same, and the block never depends on it.

``seg_ready``, ``strip_valid`` and ``strip_data`` come straight from flops.
``seg_data`` goes straight into the skid register's flops. ``seg_valid`` passes
the accept logic to the skid register's control flops, the ``seg_ready`` flop
and the enables of the skid slots' clock gates. ``strip_ready`` drives the
load enable of the output register and of its valid flop directly, because the
register must know in the same cycle whether the offered beat was taken. A
registered copy of ``strip_ready`` would make the port repeat a beat or lose
one whenever ``strip_ready`` toggles.

In functional and BIST operation ``scan_en`` and ``test_mode`` must be 0.
``clk`` may stop between any two cycles. The block keeps its state, and the
reset figures (`Reset`_) count the edges after it restarts.

Segment packets
---------------

Bits 127 to 125 give the packet kind. Fields not listed are ignored.

===== =============== =========================================================
kind  name            fields
===== =============== =========================================================
0     (reserved)      discarded and counted
1     ``SEGMENT``     x0 [95:72], y0 [71:48], x1 [47:24], y1 [23:0], each signed
                      16.8 two's complement; ``negate`` [96]
2     ``STRIP_BEGIN`` strip row [8:0]
3     ``STRIP_END``   none
4     ``CONFIG``      width in tiles [9:0], 1 to 512; fill rule [16] (0 nonzero,
                      1 even-odd)
5     ``BIST``        none
6, 7  (reserved)      discarded and counted
===== =============== =========================================================

A segment runs from (x0, y0) to (x1, y1). Its winding is +1 where it runs down
the display (y increasing) and -1 where it runs up, and ``negate`` inverts
both. The flattener sends, for each strip, every segment that crosses it. A
superset is also correct, since segments outside the strip are clipped away.

A strip is the packets between a ``STRIP_BEGIN`` and the next ``STRIP_END``.
Packets are handled strictly in the order accepted, with these rules:

* ``SEGMENT`` or ``STRIP_END`` outside an open strip: discarded and counted.
* ``STRIP_BEGIN`` inside an open strip: the open strip is ended exactly as by
  ``STRIP_END``, with the error flag set on its last beat, and the new strip is
  opened.
* ``CONFIG`` with width 0 or above 512: discarded and counted.
* ``CONFIG`` anywhere else, inside an open strip too: accepted. It takes effect
  at the next ``STRIP_BEGIN``, which latches strip row, width and fill rule for
  that strip. Strips already open or in flight keep the values they latched.
* ``BIST``: see `Memory BIST`_.

After reset the configuration is width 512 and fill rule nonzero. The count of
discarded packets saturates at 65,535 and is cleared when a STATUS beat
reports it.

Output beats
------------

=========== ========================================================================
bits        field
=========== ========================================================================
[159:158]   kind: 0 TILE, 1 SPAN, 2 STATUS
[157]       last: last beat of the strip
[156]       error: on a last beat, the strip dropped records past 1,024 or was
            ended by a ``STRIP_BEGIN``; on a STATUS beat, BIST found a failure
[155:147]   strip row
[146:138]   tile column of the first tile
[137:128]   run length in tiles: 1 for TILE, 0 to 512 for SPAN, 0 for STATUS
[127:0]     alpha of pixel (column c, row r) of the tile in byte 4r + c, that is
            bits [8(4r+c)+7 : 8(4r+c)]; row 0 is the strip's top row
=========== ========================================================================

For every strip the block sends, in increasing tile column:

* a TILE beat for each tile that holds at least one record, even if all its
  alpha values are 0;
* a SPAN beat for each run of tiles without records that has at least one
  non-zero alpha byte; such a run ends at the next tile with records, or at
  column W - 1 after the last one (W is the strip's width);
* nothing for tiles without records whose alpha is zero.

Exactly one beat of each strip has ``last`` set: its final beat. A strip that
sends nothing else sends one SPAN beat with its strip row, run length 0, tile
column 0, alpha 0, ``last`` set and ``error`` as for any last beat. Strips leave in the order of their ``STRIP_BEGIN``
packets.

A STATUS beat carries kind 2, ``last`` 0, row, column and length 0, and:

=========== ===========================================================
bits        field
=========== ===========================================================
[0]         BIST failure seen (also in bit 156)
[5:1]       index of the first failing macro (table in `Memory BIST`_)
[13:6]      address of the first failure
[16:14]     March element of the first failure, 0 to 5
[41:32]     aborted strips
[79:64]     discarded packets since the previous STATUS beat or reset
[105:96]    width of the most recently accepted ``CONFIG`` (512 after reset)
[106]       fill rule of the most recently accepted ``CONFIG``
all others  0
=========== ===========================================================

The failure fields are 0 when no failure was seen.

Tile records
------------

The binner writes one 64-bit record for each piece of a segment inside one
tile of the strip. Tile-local coordinates run from 0 to 1024 in both
directions.

========= ================================================================
bits      field
========= ================================================================
[63:55]   tile column
[54]      ``negate`` of the segment
[53:43]   x of the start point, 0 to 1024
[42:32]   y of the start point, 0 to 1024
[31:21]   x of the end point
[20:10]   y of the end point
[9:0]     0
========= ================================================================

Binning arithmetic
------------------

All divisions below are of non-negative integers and truncate. For a line
through points P and Q, the value of one coordinate where the other equals V
is taken from the endpoint with the smaller value of the given coordinate and
always moves toward the other endpoint.

``cross_x(P, Q, Y)`` gives x at y = Y, with T the endpoint of smaller y and B
the other::

    x_T + sign(x_B - x_T) * floor((Y - y_T) * |x_B - x_T| / (y_B - y_T))

``cross_y(P, Q, X)`` gives y at x = X, with L the endpoint of smaller x and H
the other::

    y_L + sign(y_H - y_L) * floor((X - x_L) * |y_H - y_L| / (x_H - x_L))

A ``SEGMENT`` in an open strip with row R, width W and its latched values is
binned in these steps.

1. Strip-local y: subtract 1024R from y0 and y1.
2. Rejection: the segment is dropped if max(y0, y1) <= 0 or
   min(y0, y1) >= 1024.
3. Clipping: an endpoint above line 0 is replaced by
   (cross_x(P0, P1, 0), 0), and one below line 1024 by
   (cross_x(P0, P1, 1024), 1024). Both use the original endpoints, and
   the start stays the start.
4. Splitting: the clipped segment is cut at every x = 1024k (k = 0 to W) that
   lies strictly between its two x values, at the point
   (1024k, cross_y(P0', P1', 1024k)) of the clipped endpoints.
5. Each piece keeps the direction of the segment. A piece whose smaller x is
   at or above 1024W is dropped, a vertical piece on x = 1024W too. A piece at or left of x = 0 is moved onto x = 0 (its y
   values are kept) and belongs to tile 0. Any other piece belongs to tile
   floor(x_min / 1024) and is moved into tile-local x by subtracting 1024 times
   the tile column. A vertical piece on x = 1024k belongs to tile k.
6. A piece whose start equals its end is dropped. Every other piece becomes a
   record. The records of one segment leave in increasing tile column, the
   piece at x = 0 from the left of the strip first.

Records of a strip are numbered in the order written (the binning order). A
strip holds at most 1,024 records. Further records are dropped, and the strip's
last beat has ``error`` set.

Coverage arithmetic
-------------------

Coverage is held in units of 2^-17 of a pixel's area, so one whole pixel is
131,072. For each pixel row r (0 to 3) of a strip, the backdrop B_r(T) is the
winding number just below line 256r at the left edge of tile T. It is an 8-bit
two's complement value, so windings wrap modulo 256, which limits correct
output to 127 overlapping windings. B_r(0) = 0 and
B_r(T + 1) = B_r(T) + the sum of ``cross_r`` over the records of tile T.

For a record with start S = (xs, ys), end E = (xe, ye) and s = -1 if
``negate`` is set, else +1:

* ``cross_r`` = s if ys <= 256r < ye, -s if ye <= 256r < ys, else 0.
* Row piece: the part of the record with 256r <= y <= 256(r+1). Where the
  record crosses line 256j strictly between ys and ye, the crossing point is
  (cross_x(S, E, 256j), 256j). The row piece runs from A_r to B_r in the
  record's direction, where each end is a record endpoint or such a crossing
  point. A record with no y strictly inside the row, or a horizontal one, has
  an empty row piece with dy = 0.
* Left-edge term: E_r = 0, minus 512 (256(r+1) - ys) if xs = 0 and
  256r < ys < 256(r+1), plus 512 (256(r+1) - ye) if xe = 0 and
  256r < ye < 256(r+1). This applies to horizontal records too: the winding
  along the tile's left edge changes where a record starts or ends there.
* Area to the left of u, for u = 256, 512, 768 and 1024 (G_r(0) = 0), with
  A_r = (xa, ya), B_r = (xb, yb), dy = yb - ya:

  - u >= max(xa, xb): G_r(u) = (2u - xa - xb) dy;
  - u <= min(xa, xb): G_r(u) = 0;
  - otherwise Yu = cross_y(S, E, u) of the whole record, clamped to
    [min(ya, yb), max(ya, yb)], and (xl, yl) is the row piece's end with the
    smaller x. G_r(u) = (u - xl)(Yu - yl) if that end is A_r, else
    (u - xl)(yl - Yu).

* Contribution to pixel (c, r): s (G_r(256(c+1)) - G_r(256c) + E_r).

The accumulated coverage of pixel (c, r) of a tile is
a = 131072 B_r(T) + the sum of the contributions of the tile's records, kept as
a 25-bit two's complement value (modulo 2^25). With m the 25-bit magnitude of
a:

* nonzero: v = min(m, 131072);
* even-odd: f = m mod 262144, v = f if f <= 131072, else 262144 - f;
* alpha = floor((255 v + 65536) / 131072).

A tile without records has a = 131072 B_r for every pixel of row r, so its
alpha is 255 or 0 per row.

Memory BIST
-----------

A ``BIST`` packet (kind 5, all other bits ignored) runs March C- on all 21
macros at once and reports in one STATUS beat. It needs no test pin, and
``scan_en`` and ``test_mode`` stay at 0. When it is accepted:

1. The open strip and every strip in flight are aborted. The segment FIFO, the
   record sets and the strip FIFO are emptied. A beat already offered on the
   strip port stays until it is taken. Beats first offered up to 3 cycles
   after the ``BIST`` packet is taken (4 when a packet is ahead of it in the
   skid register) are still sent, and a strip whose last beat is among them
   is completed, not aborted.
2. ``seg_ready`` falls and stays low until the STATUS beat has been queued,
   that is, has entered the output register, which it does only after every
   earlier beat has been taken. ``seg_ready`` rises in the cycle after the
   STATUS beat is first offered, unless the held packet is another ``BIST``
   packet. A packet accepted in the cycle after the ``BIST`` packet is held
   and handled after the test.
3. The configuration of the most recently accepted ``CONFIG`` is kept. The next
   ``STRIP_BEGIN`` latches it, even where that ``CONFIG`` was still in the
   segment FIFO.
4. March C- runs as in the table below.
5. The STATUS beat follows the last beat already offered. Its aborted count is
   the number of ``STRIP_BEGIN`` packets accepted before the ``BIST`` packet
   (since reset or the previous STATUS beat) whose strip's last beat had not
   been taken when the STATUS beat entered the output register, modulo 1,024.
   Strips leave in order, so the count names them: they are the latest strips
   begun. A packet held in the cycle after the ``BIST`` packet counts as a
   packet after it in every field of the STATUS beat.

A packet accepted before the ``BIST`` packet never holds the test back. A
``SEGMENT``, ``STRIP_BEGIN``, ``STRIP_END`` or ``CONFIG`` that is still waiting
at the ingress for room in the segment FIFO when the ``BIST`` packet is
accepted is discarded with the contents of the FIFO, and it is not counted as
a discarded packet. A ``CONFIG`` discarded this way still becomes the kept
configuration of item 3, and a ``STRIP_BEGIN`` discarded this way still counts
as accepted before the ``BIST`` packet in item 5, so its strip is one of the
aborted strips. Inside the block the rule applies to the two-slot ingress skid
register. When the ``BIST`` packet is in the second slot and the packet in the
first slot cannot be written to the segment FIFO, that packet is dropped in
the cycle after the ``BIST`` packet is taken, and the ``BIST`` packet moves up
to the first slot.

An aborted strip never sends its last beat, though some of its other beats
may already have been taken. The STATUS beat also reports the discarded
packets and echoes the configuration (`Output beats`_), and the discarded
count restarts from 0 once it has been queued.

March C-
~~~~~~~~

======= ========= ============ ====== =================================
element order     operations   cycles addresses
======= ========= ============ ====== =================================
0       upward    w0           256    0 to 255
1       upward    r0, w1       512    0 to 255
2       upward    r1, w0       512    0 to 255
3       downward  r0, w1       512    255 to 0
4       downward  r1, w0       512    255 to 0
5       upward    r0           256    0 to 255
======= ========= ============ ====== =================================

Elements 0 and 5 may run in either order, and both run upward. A 0 is the
all-zero word and a 1 the all-one word. Every macro takes the same operation
in the same cycle, one operation a cycle, so the test takes 2,560 cycles. The
128-word macros drop operations at addresses 128 to 255, so they see
addresses 0 to 127 in the same order and stay idle for the other half of each
element. Each collar compares every read with the expected word, and the
controller keeps the first failure.

Result
~~~~~~

The first failure is the earliest failing read. Among reads that fail in the
same cycle the lowest macro index is reported. The STATUS beat carries it in
these fields:

=========== =============================================================
bits        value on a failure
=========== =============================================================
[0], [156]  1
[5:1]       macro index, from the table below
[13:6]      word address of the failing read, 0 to 255 (0 to 127 for the
            FIFO macros)
[16:14]     March element of the failing read, 1 to 5 (element 0 has no
            read)
=========== =============================================================

All of these bits are 0 when every read passed. Neither the failing bit of
the word nor any later failure is reported.

===== ====================================== ======================================
index macro                                  wrapper instance
===== ====================================== ======================================
0-15  record store, set s bank b at 4s + b   ``u_record_store.u_mem_00`` to ``_15``
16-17 segment FIFO, bits 63:0 and 127:64     ``u_seg_fifo.u_mem_16``, ``_17``
18-20 strip FIFO, bits 63:0, 127:64, 191:128 ``u_strip_fifo.u_mem_18`` to ``_20``
===== ====================================== ======================================

For example, a bit that always reads inverted in word 201 of macro 13 is
first read in element 1 and gives bits [16:0] = 0x0725B (failure 1, macro
13, address 201, element 1), with bit 156 set.

BIST time
~~~~~~~~~

The BIST time runs from the cycle in which the ``BIST`` packet is taken to
the cycle in which its STATUS beat is taken, with ``strip_ready`` held high,
counted as the difference of the two cycle numbers. A ``BIST`` packet held
behind another is timed from the cycle in which the first STATUS beat is
taken. The BIST time is at most 6,000 cycles. With the rule above it is at
most 2,574 cycles whatever traffic is ahead of the ``BIST`` packet.

============================================== ==============
step                                           cycles
============================================== ==============
packet taken, decoded, controller started      3
packet ahead of it leaves the skid register    0 or 1
March C-                                       2,560
compare pipeline drained                       8
STATUS beat formed and loaded                  2
total, STATUS beat taken in the next cycle     2,573 or 2,574
============================================== ==============

The flush does not wait for strips in flight, so the figure is the same on an
idle block and behind three strips. ``bench_mbist_cycles`` is 2,573 in
sign-off run ``sign-off-2`` (testbench case ``bist_busy``). With
``strip_ready`` low, the STATUS beat waits for the output register and then
for the compositor, without limit.

Case ``bist_late`` tests this rule. It sends two full
strips, a strip of one shape and the start of a fourth full strip, with the
``BIST`` packet placed where it lands in the second slot just as the segment
FIFO fills. It does this three times, with a ``SEGMENT``, a ``CONFIG`` and a
``STRIP_BEGIN`` ahead of the ``BIST`` packet. Without the rule the binner can
hold the packet ahead for up to one sort time (about 3,640 cycles) at a
``STRIP_BEGIN`` waiting for a free record set, which gives about 6,210
cycles.

Reset
-----

``rst_n`` must be held low for at least 4 clock cycles. While the internal reset
is asserted, ``seg_ready`` and ``strip_valid`` are 0, so no port accepts a
transfer while the logic behind it is in reset. ``seg_ready`` and
``strip_valid`` are cleared at most 3 cycles after ``rst_n`` falls, and the
logic is reset one cycle later. Every
strip in flight is dropped, the FIFOs and record sets are emptied, the
configuration returns to width 512 and nonzero, and the counters are cleared.
A beat that was being offered is withdrawn, since the compositor is reset
together with the block.

A packet taken in a cycle before ``seg_ready`` falls is dropped with the rest.
After ``rst_n`` rises, ``seg_ready`` rises within 6 cycles. A packet offered
earlier is held by its source until then, and is accepted normally.

Order where requests meet
-------------------------

================================= ===========================================================
case                              outcome
================================= ===========================================================
``CONFIG`` inside an open strip   applies from the next ``STRIP_BEGIN``
``BIST`` against traffic          aborts open and in-flight strips, then as above
packet after ``BIST``             held, handled after the STATUS beat is queued
``STRIP_BEGIN`` in an open strip  ends it with ``error``, then opens the new strip
record sets                       one strip fills, one sorts with a scratch set, one is
                                  covered; the sorter gets a free set first, and a new strip
                                  never takes the last free set while a filled set waits
record store banks                each bank serves one unit in a cycle, by the role of its set
segment and strip FIFOs           one write and one read a cycle; a full FIFO holds its
                                  writer, an empty one its reader
reset against traffic             everything is dropped, as in `Reset`_
================================= ===========================================================

Performance
-----------

Coverage takes one record a cycle with ``COVER_ROWS`` = 4. A strip of 1,024
records is sorted in at most 3,700 cycles, and with ``strip_ready`` high a
sustained stream of such strips leaves one strip every 4,096 cycles or fewer.
