Interface
=========

gundi-ecp takes the pixel stream of a 128x128 tile of a counting sensor and returns one event word for each
electron it finds, with the peak pixel and a sub-pixel offset in 1/16 pixel. This document gives everything that
can be seen at the ports and registers of ``gundi_ecp``. The design is built with ``PIXELS_PER_CYCLE`` (P) = 2, and
the figures below are for that value.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz. In shift mode the scan clock, 25 MHz.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Hold low for at least 4 ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI reset, active low. Hold low for at least 4 ``clk`` cycles.
   * - ``pix{k}_data``
     - in
     - 12P
     - core
     - Raw pixels of stripe k (k = 0 to 3). Bits ``[12i+11:12i]`` carry local column ``gP + i`` in beat g of a row.
   * - ``pix{k}_valid``
     - in
     - 1
     - core
     - A beat is present.
   * - ``pix{k}_row_start``
     - in
     - 1
     - core
     - First beat of a row.
   * - ``pix{k}_frame_start``
     - in
     - 1
     - core
     - First beat of row 0 of a frame, together with ``pix{k}_row_start``.
   * - ``evt_data``
     - out
     - 32
     - core
     - Event word or marker word.
   * - ``evt_valid``
     - out
     - 1
     - core
     - ``evt_data`` and ``evt_last`` are valid.
   * - ``evt_last``
     - out
     - 1
     - core
     - Last beat of a frame.
   * - ``evt_ready``
     - in
     - 1
     - core
     - The receiver takes the beat.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - axi
     - AXI4-Lite slave, 17-bit byte address, 32-bit data, no PROT signals.
   * - ``axi_phase``
     - out
     - 1
     - core
     - High in every ``clk`` cycle that ends with a rising edge of the AXI clock. It has no meaning while both
       resets are asserted and up to edge 2 after the first of them is released, counting edges as in Resets.
   * - ``scan_en``
     - in
     - 1
     - scan
     - Shift mode. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - scan
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - scan
     - Scan chain outputs.

Clocks and the AXI phase
------------------------

The AXI4-Lite port runs at 60 MHz on a clock made inside from ``clk`` by a clock gate that passes every second
``clk`` pulse. The master outside must launch and sample AXI signals on the same edges as the slave. These are the
rising edges of ``clk`` that end a cycle in which ``axi_phase`` is high. A master that takes its 60 MHz clock from
the same chip clock must use ``axi_phase`` to pick the right phase, because the other phase leaves no margin. The
phase is fixed after both resets have been asserted together, and it does not change during a core reset alone.

``axi_phase`` is driven by a register on ``clk`` with an output budget of 4.0 ns.

Pixel stream
------------

A row of a stripe is 32/P beats in consecutive cycles with ``pix{k}_valid`` high, the first with
``pix{k}_row_start``. A frame is 128 rows, and row 0 starts with ``pix{k}_frame_start``. Rows can be separated by any
number of idle cycles, but a row must not be interrupted. At P = 2 a frame takes 2,048 cycles when rows follow each
other without gaps, which is 58,600 frames per second.

The four stripes must receive the same ``valid``, ``row_start`` and ``frame_start`` in every cycle, because the
halo exchange between neighbouring stripes assumes one schedule. A stripe that sees the controls of either
neighbour differ from its own sets ``STATUS.misaligned``, so a stray control on one stripe sets the bit in that
stripe and in each of its neighbours, and in no other stripe.

Each stripe follows the controls that at least two of three stripes agree on: its own and both neighbours', or, in
stripes 0 and 3, its own, its neighbour's and those of the stripe beyond. A control that differs on one stripe is
therefore outvoted in all four, whichever control it is, in any beat and for any number of beats, and the stripes
keep one row and frame position. The stripe that differs takes the pixel data on its pins in every beat of the
voted stream. Events of the frame that holds the fault in that stripe and within two columns of its edges are
unreliable, the frame ends on its schedule with one ``evt_last`` beat, and every frame that starts after the
controls agree again is exact. When the controls of two stripes differ from the others in the same cycle, the
vote can follow those two.

The stripes read the voted controls by these rules:

* A ``frame_start`` opens row 0 only outside a frame or inside row 127, and only with ``row_start`` or outside a
  row. Anywhere else it is ignored, and the beat is taken by its ``row_start``.
* Within rows 0 to 126, a ``row_start`` opens the next row even while a row is still open. A ``row_start`` inside
  row 127 continues the row.
* Inside a frame, a beat outside a row opens the next row without ``row_start``.
* A frame ends after the last beat of row 127, and beats outside a frame are dropped.

A fault in the controls of all four stripes at once is not outvoted. The rules then act on every stripe alike, so
the stripes stay in step and ``STATUS.misaligned`` stays 0. The frame that holds the fault is unreliable in every
column, and a beat lost from row 127 of all four stripes leaves the frame open until the next frame starts.

The frame tag is the number of frame starts since the core reset, minus one, modulo 4. The frame number at the
output counts frames from 0 after the core reset.

There is no backpressure on the pixel inputs. Every beat is processed.

Pixel correction
----------------

Each stripe holds an offset map and a gain map of 512 words by 64 bits, eight 8-bit entries a word. The entry for row
r and local column c is byte ``c mod 8`` (bits ``[8(c mod 8)+7 : 8(c mod 8)]``) of word ``4r + c div 8``. With
``CTRL.correct_en`` = 0 the corrected value is the raw value d. With ``CTRL.correct_en`` = 1, and offset o and gain g
(both unsigned):

.. code-block:: text

   diff      = d - o
   corrected = 0                                   if diff < 0
   corrected = min(4095, (diff * g + 64) >> 7)    otherwise

A gain entry of 128 is a gain of 1.0.

Event rule
----------

Let v(r, c) be the corrected value at row r and chip column c (c = 32k + local column). A position outside the tile
reads 0. T is the ``THRESHOLD``, which must be programmed to the same value in all four stripes. A stripe judges the
neighbour's edge columns against its own threshold, so with different thresholds the events within two columns of a
stripe edge are not defined.

* p is a **local maximum** M(p) if v(p) > T and v(p) >= v(q) for each of its eight neighbours q.
* p is a **shoulder** S(p) if M(p) and some neighbour q has v(q) = v(p) but is not a local maximum.
* p is a **candidate** K(p) if M(p) and not S(p).

A candidate p = (r, c) gives an event unless one of these holds:

1. A candidate touches it from earlier in raster order, at (r-1, c-1), (r-1, c), (r-1, c+1) or (r, c-1).
2. A candidate A two pixels away and earlier in raster order (rows r-2 to r, columns c-2 to c+2, not touching p)
   has the same value as p, and some pixel X that touches both A and p has that value too.

Both rules read candidate flags, never the decision taken for another pixel. A straight line of equal pixels
therefore gives one event at its first pixel. A V of three equal pixels over a fourth gives one event at the first
pixel in raster order. Two electrons of equal height with an empty pixel between them give two events.

A shoulder of equal pixels beside a higher pixel is suppressed when it is at most two pixels wide (the candidate and
one equal pixel that is not a local maximum). A wider shoulder gives one extra event at its far end. Stripe edges do
not change the result, because each stripe receives the values and candidate flags of its neighbours' two edge
columns and applies the same rule on chip columns.

Centroid
--------

For an event at p = (r, c) with the 3x3 window w(dy, dx) = v(r+dy, c+dx), dx and dy from -1 to 1:

.. code-block:: text

   Q  = sum of w                 (1 to 36855)
   Sx = sum of dx * w            Sy = sum of dy * w
   ux = floor(128 * (Sx + Q) / Q)   uy = floor(128 * (Sy + Q) / Q)    (0 to 255)
   qx = ux - 128                 qy = uy - 128                        (1/128 pixel)

The correction table has 256 words of 64 bits. It covers the square from -1 to +1 pixel around the event pixel in a
16x16 grid of cells, one word a cell, and holds the corrections at the cell's four corners:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - dx at (cx, cy)
   * - 15:8
     - dy at (cx, cy)
   * - 23:16
     - dx at (cx+1, cy)
   * - 31:24
     - dy at (cx+1, cy)
   * - 39:32
     - dx at (cx, cy+1)
   * - 47:40
     - dy at (cx, cy+1)
   * - 55:48
     - dx at (cx+1, cy+1)
   * - 63:56
     - dy at (cx+1, cy+1)

Each correction is a signed 8-bit value in 1/128 pixel. The cell is word ``16 cy + cx`` with ``cx = ux >> 4`` and
``cy = uy >> 4``, and the position in the cell is ``fx = ux & 15`` and ``fy = uy & 15``. With ``CTRL.table_en`` = 0
both corrections are 0. Otherwise:

.. code-block:: text

   sum_x  = (16-fx)(16-fy) dx00 + fx(16-fy) dx10 + (16-fx) fy dx01 + fx fy dx11
   corr_x = (sum_x + 128) >> 8                       (arithmetic shift)
   x      = clamp((qx + corr_x + 4) >> 3, -16, 15)  (arithmetic shift)

y follows in the same way from uy, fy and the dy fields. x and y are the offset of the centroid from the centre of
the event pixel in 1/16 pixel, from -1 to +15/16. A centroid can lie outside the event pixel when it has a tied
neighbour. The charge is ``min(255, (Q + 63) >> 6)``, which is at least 1 for every event.

Event output
------------

Events leave in order of frame, row and chip column, on a valid/ready stream. ``evt_data`` and ``evt_last`` hold
while ``evt_valid`` is high and ``evt_ready`` is low.

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - row (0 to 127)
   * - 24:18
     - chip column (0 to 127)
   * - 17:13
     - x, signed, 1/16 pixel
   * - 12:8
     - y, signed, 1/16 pixel
   * - 7:0
     - charge (1 to 255)

``evt_last`` is set on the last event of each frame. A frame without an output event ends with one marker beat, with
``evt_last`` set and ``evt_data = {frame number [23:0], 8'h00}``. A charge of 0 marks the marker beat. Every frame
that the stripes have processed ends with exactly one beat that has ``evt_last`` set, including a frame whose events
were all dropped.

While ``evt_ready`` is high, the output sends a beat in every cycle in which a beat is due, except in the cycles
that the output guarantee in the specification (Merger) allows: while the next event has not reached the merger,
while a stripe with no stored word has not passed that event's row, while a stripe's next word is in its FIFO's
input register, and at a frame's start and end.

Each stripe can deliver up to one event per cycle in bursts into its own FIFO of 256 words plus a head stage. A word
that finds its FIFO full is dropped and counted in ``FULL_DROPk``. A word more than one frame ahead of the frame being
output is dropped and counted in ``AHEAD_DROPk``, so that a long stall of ``evt_ready`` cannot confuse frames. A word
more than one frame ahead counts in ``AHEAD_DROPk`` even when its FIFO is full. A candidate that finds a stripe's
candidate queue full is dropped and counted in that stripe's ``QUEUE_DROP``.

Register map
------------

The AXI address is 17 bits. Bits 16:14 select a window: 0 to 3 are stripes 0 to 3, 4 is the top, and 5 to 7 answer
SLVERR. Only 32-bit accesses exist, and address bits 1:0 are ignored. Byte strobes select the bytes written in
CTRL, THRESHOLD, STATUS and SCRATCH. A write to a counter clears it whatever its strobes. A write to ID or
FRAME_COUNT answers OKAY and has no effect. Bits outside the listed fields read 0. An offset that is not listed
answers SLVERR and has no effect. AXI4-Lite allows one access at a time, so two accesses never overlap.

.. list-table:: Stripe window (base 0x4000 k)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] correct_en, [1] table_en
   * - 0x0004
     - THRESHOLD
     - RW
     - 0xFFF
     - [11:0] threshold T
   * - 0x0008
     - STATUS
     - RW1C
     - 0
     - [0] misaligned, [1] queue_overflow (sticky, write 1 to clear)
   * - 0x000C
     - QUEUE_DROP
     - RO, write clears
     - 0
     - [15:0] candidates dropped at a full queue, saturating
   * - 0x1000 + 8n
     - offset map word n
     - RW
     - undefined
     - low half at +0, high half at +4 (n = 0 to 511)
   * - 0x2000 + 8n
     - gain map word n
     - RW
     - undefined
     - as the offset map
   * - 0x3000 + 8n
     - table word n
     - RW
     - undefined
     - low half at +0, high half at +4 (n = 0 to 255)

.. list-table:: Top window (base 0x10000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x45430001
     - [31:0] identifier
   * - 0x0004
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] frames whose ``evt_last`` beat has left the merger (up to three of them can still be in the output
       stage)
   * - 0x0008 + 4k
     - FULL_DROPk
     - RO, write clears
     - 0
     - [15:0] words dropped at a full FIFO of stripe k, saturating
   * - 0x0018 + 4k
     - AHEAD_DROPk
     - RO, write clears
     - 0
     - [15:0] words of stripe k dropped for being more than one frame ahead, saturating
   * - 0x0028
     - SCRATCH
     - RW
     - 0
     - 32 bits

The maps and the table are SRAMs and are undefined after power-up. Load them before setting ``correct_en`` or
``table_en``.

Map and table words
-------------------

A map or table word is 64 bits. A write to the low half updates the strobed bytes of the stripe's staging
register. A write to the high half writes the high half (with its strobes) and the whole staging register to the
SRAM as one word. The staging register is shared by the three memories of a stripe, so write the low half of a word
just before its high half. A core reset clears the staging register, so a high half written after a reset without
a new low half writes zeros into the low half. A read of either half reads the SRAM once and returns that half.

Map and table words take effect as they are written, one word at a time. The correction reads a map word once a
row, in the first beat of the eight pixels that it covers, so those pixels all see the old word or all see the new
one. The centroid reads one table word for each event, so each event sees the old or the new word.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write and a read offered at the same AXI clock edge
     - The write is served and answered first, so a read of the written register returns the new value. The read
       also waits for the whole write when it comes with only the address or only the data of the write.
   * - Two further accesses
     - Never overlap. The slave takes one access at a time.
   * - A map access and the correction reading the same map
     - The correction reads first, and the access takes the next cycle in which the map is not read. While pixels
       stream the correction reads each map in one cycle out of four, so the access waits at most one cycle. It
       answers SLVERR, with no effect, only if it finds no free cycle within 16 cycles, which cannot happen at
       P = 2.
   * - A map word written while the correction reads it for a row
     - The order is free. The eight pixels of the word in that row see the old word or the new one, all the same.
   * - A table access and the centroid reading the table
     - The access waits up to 8 cycles for a cycle in which the centroid does not read the table, then takes the next
       cycle and the centroid stalls for that cycle. A table access never answers SLVERR.
   * - A table word written while the centroid reads it for an event
     - The order is free. The event sees the old word or the new one.
   * - A write to CTRL or THRESHOLD and a frame start beat
     - The new value is used from the first frame start beat that reaches the stripe after the write. A write and a
       frame start beat that meet can give either value, for every pixel of the frame, so change these registers
       between frames.
   * - A read of a register and an update of it in one cycle (a counter increment, a STATUS bit set)
     - The read returns the value before the update.
   * - A counter increment and a write that clears the counter, in one cycle
     - The clear wins and that increment is lost.
   * - Setting a sticky STATUS bit and a write of 1 that clears it, in one cycle
     - The bit stays set.
   * - An access and a core reset
     - See Resets. A map or table write that answers SLVERR can have written its word, so the word holds the whole
       old value or the whole new one.
   * - An access and an AXI reset
     - See Resets. A write whose address and data were both taken before ``axi_rst_n`` fell is carried out, and its
       response is discarded. A write with only one half taken has no effect.

Resets
------

Both reset pins pass through two-flop synchronisers on ``clk``, so a reset asserts and releases inside on a clock
edge. In the tables, a is the first rising edge of ``clk`` at which the pin is sampled low, and edge 0 is the first
rising edge at which it is sampled high after the reset.

.. list-table:: Core reset (rst_n)
   :header-rows: 1

   * - Port
     - During the reset
     - Accepts from
   * - Pixels
     - Beats are ignored. The frame in progress is abandoned.
     - The beat sampled at edge 4. A frame start at edge 4 is processed.
   * - Events
     - The output runs as before up to edge a+3, so a beat can still be taken at edge a+3. ``evt_valid`` is low at
       every edge from a+4 on.
     - Events of frames that start after the reset.
   * - AXI
     - The READY outputs are low at every AXI clock edge from a+4 on. An access whose response appears at an AXI
       clock edge up to a+5 was carried out before the reset and answers as usual. Every other access in progress
       completes with SLVERR and read data 0. A write that has only its address or only its data takes the other
       half, at the latest at the first AXI clock edge at or after edge 6, and then completes with SLVERR.
     - The first AXI clock edge at or after edge 6.

A core reset clears the stripes, the configuration bus and registers, the staging registers, the FIFOs and the
merger. It does not clear the maps and the table, and it does not stop the AXI clock.

.. list-table:: AXI reset (axi_rst_n)
   :header-rows: 1

   * - Port
     - During the reset
     - Accepts from
   * - AXI
     - All READY and VALID outputs are low at every AXI clock edge from a+2 on. As AXI4 requires, the master drops
       its VALID outputs while ``axi_rst_n`` is low. The access in progress is abandoned and its response is
       discarded, but a write whose address and data were both taken is still carried out.
     - The first AXI clock edge at or after edge 4, or the AXI clock cycle after the abandoned access has left the
       configuration bus, whichever is later.
   * - Pixels, events
     - Unaffected.
     - 

An AXI reset alone leaves the configuration as it was, apart from a write in progress that is carried out.

Scan
----

Shift mode has ``scan_en`` = 1 and ``clk`` at 25 MHz. Every flip-flop except the reset synchronisers and the reset
release flops is on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. While ``scan_en`` is 1 all clock
gates are open and no region is held in reset, so a shift pattern never clears the design.
