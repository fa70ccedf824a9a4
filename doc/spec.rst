.. ============================================================================
.. spec.rst : specification of the remosaic engine
.. ============================================================================

=================================
Remosaic engine specification
=================================

1 Description
=============

The remosaic engine converts the RGBW raw stream of a phone camera sensor
into a Bayer stream for the ISP's Bayer pipe. Each output sample is a
nonlocal mean: the candidates of the wanted color in a 9 x 9 search window
are weighted by the similarity of their 3 x 3 white patches to the
target's patch, and the weighted colors are normalized to one 10-bit
sample.

The block is built in ASAP7 for 1.06 GHz as two signed-off levels. The top
level, ``remosaic_top``, holds the input port, white interpolation, ten
line buffers, the column broadcast, output ordering and packing, the
line-buffer BIST and the register port. The tile, ``remosaic_tile``, is
hardened once and placed eight times. Tile ``k`` produces the output
pixels whose column satisfies ``x mod 8 = k``. Two output pixels leave the
engine per cycle in steady state.

The bit-exact reference model is ``model/remosaic_model.py``. Where this
document and the model disagree, the document is right and the model is
corrected.

2 Pixel function
================

2.1 Frame and CFA
-----------------

A frame is one vertical stripe of ``W`` columns and ``H`` rows. Pixel
``(x, y)`` has column ``x`` (0 at the left) and row ``y`` (0 at the top).
``W`` is a multiple of 24 from 48 to 1,536, and ``H`` runs from 16 to
8,191.

The phase registers shift the CFA pattern. With ``u = (x + cfa_x) mod 4``
and ``v = (y + cfa_y) mod 4``, the CFA color at ``(x, y)`` is given in
the following table.

==================  =============  =====
``(u + v) mod 4``   ``v mod 2``    color
==================  =============  =====
0 or 2              any            W
3                   any            G
1                   0              R
1                   1              B
==================  =============  =====

With ``cfa_x = cfa_y = 0`` the pattern starts as follows.

.. code-block:: text

   row 0   W R W G
   row 1   B W G W
   row 2   W G W R
   row 3   G W B W

A site that is not W is a color site. The pattern repeats every four
columns and every four rows.

2.2 White plane
---------------

Every pixel carries a raw sample ``raw(x, y)`` and a white sample
``wht(x, y)``, both 10 bits. At a W site ``wht = raw``. At a color site
the white sample is interpolated from the left, right and upper
neighbours, which are W sites.

.. code-block:: text

   wht(x, y) = (L + R + 2 U + 2) >> 2      for y > 0
   wht(x, y) = (L + R + 1) >> 1            for y = 0

``L = raw(x - 1, y)``, ``R = raw(x + 1, y)`` and ``U = raw(x, y - 1)``.
At ``x = 0``, ``L`` is taken as ``R``, and at ``x = W - 1``, ``R`` is
taken as ``L``. The row below is not used because it has not arrived when
the row is written to the line buffers.

2.3 Padding
-----------

The window of a pixel near the frame edge reaches up to five columns or
rows outside the frame. The samples there are defined on the frame's own
samples as below, separately for each axis (a corner sample applies the
column rule and then the row rule).

=============================  =====================  =======================
outside position               raw sample taken from  white sample taken from
=============================  =====================  =======================
``x = -k``, k = 1 to 4         ``x = 4 - k``          ``x = k``
``x = -5``                     ``x = 3``              ``x = 5``
``x = W - 1 + k``, k = 1 to 4  ``x = W - 5 + k``      ``x = W - 1 - k``
``x = W + 4``                  ``x = W - 4``          ``x = W - 6``
``y = -k``, k = 1 to 4         ``y = 4 - k``          ``y = k``
``y = -5``                     ``y = 3``              ``y = 5``
``y = H - 1 + k``, k = 1 to 4  ``y = H - 5 + k``      ``y = H - 1 - k``
``y = H + 4``                  ``y = H - 4``          ``y = H - 6``
=============================  =====================  =======================

No candidate lies five positions outside the frame, so the raw samples at
``x = -5``, ``x = W + 4``, ``y = -5`` and ``y = H + 4`` reach no output.
They are still sent in the column stream.

Raw samples are padded by translation over four or eight positions, which
keeps every padded sample on a site of the same color. A mirror would swap
colors in a pattern of period four. White samples are mirrored about the
edge pixel.

2.4 Wanted color and candidates
-------------------------------

The Bayer phase registers give the wanted color of output pixel
``(x, y)``. With ``p = (x + bayer_x) mod 2`` and ``q = (y + bayer_y) mod 2``
the color is R for ``(p, q) = (0, 0)``, G for ``(1, 0)`` and ``(0, 1)``, and
B for ``(1, 1)``.

The candidates of pixel ``(x, y)`` are the positions ``(x + dx, y + dy)``
with ``dx`` and ``dy`` from -4 to 4 whose CFA color is the wanted color.
The target itself is a candidate when its own color is the wanted color.
The CFA colors of padded positions are those of the positions themselves,
which translation keeps equal to the colors of the samples taken.

A pixel has between 8 and 21 candidates. The hardware holds them in a
template of 24 slots, listed in section 5.3. A slot without a candidate
carries zero weight, so the template does not change the result.

2.5 Patch distance and weight
-----------------------------

The distance of candidate ``(dx, dy)`` is the sum of absolute differences
of the two 3 x 3 white patches.

.. code-block:: text

   sad = sum over i, j in -1..1 of | wht(x + i, y + j) - wht(x + dx + i, y + dy + j) |

``sad`` runs from 0 to 9,207 (14 bits). Samples outside the frame are the
padded samples of section 2.3. The weight is read from the falloff curve,
16 entries ``curve[0..15]`` of 8 bits and a shift ``s`` of 0 to 15.

.. code-block:: text

   weight = curve[min(sad >> s, 15)]

2.6 Normalization
-----------------

The sums run over all candidates of the pixel.

.. code-block:: text

   wsum = sum of weight                   (at most 21 x 255, 13 bits)
   csum = sum of weight x raw(candidate)  (at most 23 bits)

When ``wsum`` is not zero, the output is formed through a reciprocal.

.. code-block:: text

   recip = floor(2^24 / wsum)                                (25 bits)
   out   = min(1023, (csum x recip + 2^23) >> 24)

The product is below ``1024 x 2^24``, so the limit is a guard only.
Because ``recip`` is rounded down, the scaled product lies at most
0.33 LSB below the exact quotient (``csum`` is at most
``21 x 255 x 1023``), so ``out`` is the rounded quotient or one less.

2.7 Zero-weight rule
--------------------

When ``wsum`` is zero, the output is the raw sample of the fallback
candidate, which is the candidate nearest the target. Nearest means the
least ``dx^2 + dy^2``, then the least ``dy``, then the least ``dx``. With
``u``, ``v`` as in section 2.1 for the target, the fallback offsets
``(dx, dy)`` are listed in the following table.

======  =====  ==========  ==========  ==========  ==========
wanted  ``v``  ``u = 0``   ``u = 1``   ``u = 2``   ``u = 3``
======  =====  ==========  ==========  ==========  ==========
R       0      (1, 0)      (0, 0)      (-1, 0)     (0, -2)
R       1      (1, -1)     (0, -1)     (-1, -1)    (0, 1)
R       2      (-1, 0)     (0, -2)     (1, 0)      (0, 0)
R       3      (-1, -1)    (0, 1)      (1, -1)     (0, -1)
G       0      (0, -1)     (-1, -1)    (1, 0)      (0, 0)
G       1      (-1, -1)    (1, 0)      (0, 0)      (0, -1)
G       2      (1, 0)      (0, 0)      (0, -1)     (-1, -1)
G       3      (0, 0)      (0, -1)     (-1, -1)    (1, 0)
B       0      (0, 1)      (1, -1)     (0, -1)     (-1, -1)
B       1      (0, 0)      (-1, 0)     (0, -2)     (1, 0)
B       2      (0, -1)     (-1, -1)    (0, 1)      (1, -1)
B       3      (0, -2)     (1, 0)      (0, 0)      (-1, 0)
======  =====  ==========  ==========  ==========  ==========

The table follows from the rule and is generated by
``model/remosaic_model.py --fallback-table``.

2.8 Output
----------

The output frame has the input's ``H`` rows and its ``W`` columns, less
the overlap columns of section 3.4 when a STRIPE flag is set. Output pixel
``(x, y)`` is the 10-bit sample ``out`` of section 2.6 or 2.7. Output beats
carry two pixels, ``(x, y)`` in TDATA bits 9:0 and ``(x + 1, y)`` in bits
25:16 for even ``x``, in raster order. Other TDATA bits are zero.

3 Stream operation
==================

3.1 Frame structure
-------------------

A frame starts with the input beat that has TUSER set while the engine is
idle. The active WIDTH, HEIGHT, PHASE and STRIPE values are loaded at that
beat and hold for the whole frame. The frame then takes exactly ``H`` lines
of ``W / 2`` beats. The beat count, not TLAST, ends a line. The output frame
has ``H`` lines of ``W_out / 2`` beats, TUSER on its first beat and TLAST
on the last beat of each line. ``W_out`` equals ``W`` unless a STRIPE flag
is set (section 3.4).

Input rules that are broken are handled as below, and each sets a sticky
bit of the STATUS register.

========================================  ==========================================  =============
case                                      engine behaviour                            STATUS bit
========================================  ==========================================  =============
TLAST on a beat that does not end a line  beat taken as data, framing by count        ``ERR_TLAST``
no TLAST on the beat that ends a line     beat taken as data, framing by count        ``ERR_TLAST``
TUSER on a beat inside a frame            beat taken as data                          ``ERR_TUSER``
beat without TUSER while idle             beat accepted and dropped                   ``ERR_SOF``
========================================  ==========================================  =============

While CONTROL.ENABLE is 0 and the engine is idle, ``s_axis_tready`` is low.
Clearing ENABLE during a frame lets that frame finish.

3.2 Rows in flight
------------------

Output row ``y`` needs input rows up to ``y + 5``. Input rows 0 to 4 fill
the line buffers and produce no output. Each later input row ``y``
produces output row ``y - 5``. After the last input row, the engine reads
five flush rows from the line buffers, which produce output rows
``H - 5`` to ``H - 1``. From the acceptance of the last beat of a frame
until the flush rows are launched, ``s_axis_tready`` is low. The next
frame can start after that.

3.3 Column stream and throughput
--------------------------------

Each line is sent to the tiles as ``W / 2 + 5`` column beats of two
columns each. Beat ``c`` of a line (``c = 0`` first) carries columns
``2c - 5`` and ``2c - 4``, so the stream runs from column -5 to column
``W + 4`` with the padding of section 2.3 in place. A line of 1,536
pixels costs at most 773 cycles.

Beat ``c`` completes the windows of pixels ``2c - 10`` and ``2c - 9``.
Over a stripe of ``H`` rows with five fill rows and five flush rows the
engine needs at most ``(W / 2 + 5) x (H + 5) + 6`` cycles for ``W x H``
pixels from one start of frame to the next, with both streams never
stalled. For ``W = 1,536`` and ``H = 6,144``:

.. code-block:: text

   1536 x 6144 / (773 x 6149 + 6) = 1.985 pixels per cycle  >=  1.981 (2.1 Gpixel/s at 1.06 GHz)

In steady state, with both streams never stalled, one line takes exactly
773 cycles, which is 1,987 pixels per thousand cycles. The bench's
``workload`` run measures this figure (``FIGURE pixels_per_kilocycle``).

3.4 Stripe overlap
------------------

A frame wider than 1,536 pixels is sent as several stripes. To avoid seams
at the boundaries, neighbouring stripes share 12 columns, and each stripe
sends out only its own half of them. The STRIPE register has a flag for
each side, shadowed like WIDTH. With LEFT_OVERLAP set, input columns 0 to
5 are read as image data by the windows of the kept pixels, but output
pixels 0 to 5 are not sent. RIGHT_OVERLAP does the same for columns
``W - 6`` to ``W - 1``. A line then gives the following number of output
pixels, from column ``6 x LEFT_OVERLAP`` to ``W - 1 - 6 x RIGHT_OVERLAP``.

.. code-block:: text

   W_out = W - 6 x (LEFT_OVERLAP + RIGHT_OVERLAP)

The output line has ``W_out / 2`` beats. TLAST is set on the last kept
beat of each line and TUSER on the first kept beat of the frame. The host
sets the CFA and Bayer phases for the stripe's input column 0, overlap
included. The padding of section 2.3 stays at both ends of every line, and
the tiles still compute the overlap pixels, which the top then drops.

Six columns are enough for every kept pixel. Pixel ``x`` reads raw samples
in columns ``x - 4`` to ``x + 4`` (its candidates) and white samples in
``x - 5`` to ``x + 5`` (the candidates' patches). A white sample at a color
site is formed from columns ``x - 1`` to ``x + 1`` (section 2.2), and in
columns 0 and ``W - 1`` from one neighbour only, so a stripe's white
samples equal those of the whole frame only in columns 1 to ``W - 2``. The
reach of the outermost kept pixels is listed in the following table.

==================  ====================  ====================
kept pixel ``x``    white columns read    raw columns read
==================  ====================  ====================
6                   1 to 11               2 to 10
``W - 7``           ``W - 12`` to         ``W - 11`` to
                    ``W - 2``             ``W - 3``
==================  ====================  ====================

No kept pixel therefore reads a padded sample or an edge white sample, and
each kept pixel equals the pixel of the whole frame. With five overlap
columns, pixel 5 would read the edge white sample of column 0.

A line still costs ``W / 2 + 5`` beats. An interior stripe of 1,536 input
pixels gives 1,524 output pixels per line, which is 1.984 per input beat.
Counted over the 773 cycles of a line, this is 1.972 output pixels per
cycle in steady state and, over a 6,144-row stripe:

.. code-block:: text

   1524 x 6144 / (773 x 6149 + 6) = 1.970 output pixels per cycle

This is below the 1.981 of section 3.3, because 12 of the 1,536 columns
are computed and not sent. The input rate of section 3.3 does not change.
The bench's ``workload`` run keeps both flags at 0.

3.5 Flow control
----------------

The tiles never stall. Cycles without a column beat travel through the
tiles as bubbles. Every column beat, of an input row or of a flush row,
is launched only when the output FIFO has room for the pixels that it
will send, counting the pixels already in flight. A beat whose two pixels
are overlap pixels needs no room. A beat completes one pair (section
3.3), so in steady state one pair of credit is taken in every cycle. The
FIFO holds 41 pairs (82 pixels) for a credit loop of the tile latency
plus 5 cycles from the launch decision to the tile input, the repeater
bank's output register (section 4.4), the reorder register, the FIFO write
and the registered pop. The bench's ``workload`` run keeps 773 cycles a
line down to a depth of 39 pairs and takes 793 cycles at 38, so 41 pairs
leave two pairs of margin for a longer tile latency. ``s_axis_tready``
depends only on the room in the input skid buffer, on the flush of
section 3.2, on ENABLE, on BIST and on the core reset. ``m_axis_tready``
held low for any time loses no pixel, and the engine keeps TVALID and
TDATA stable while TREADY is low. The output register is backed by a
skid register. The FIFO is popped whenever the skid register is empty,
and a beat popped while the output register holds a stalled beat waits
there, so ``m_axis_tready`` drives only these two registers and never
the FIFO's read pointer.

With ``LANES`` candidate lanes per tile, the top launches at most four
column beats in any ``24 / LANES`` consecutive cycles. At six lanes that
allows a beat in every cycle.

4 Line buffers and broadcast
============================

4.1 Line-buffer words
---------------------

Each of the ten line buffers is a single-port ``fakeram_256x128`` behind
the ``line_buffer_ram`` wrapper. A word holds six pixels of one row.
Pixel ``i`` of word ``a`` is column ``6a + i``, with its raw sample in
bits ``20i + 9 : 20i`` and its white sample in bits ``20i + 19 : 20i + 10``.
Bits 127:120 are written as zero. A line of ``W`` pixels fills words 0 to
``W / 6 - 1``.

4.2 Schedule
------------

Row ``y`` is stored in buffer ``y mod 10``. Words are handled in slots of
three cycles. In a slot, all ten buffers are read at one address ``a``.
In the next cycle the buffer holding row ``y - 1`` is read again at word
``a + 1``, so that the white interpolation takes its upper row from a
register and not from the SRAM output. In the third cycle the buffer that
held row ``y - 10`` is written with the incoming row's word at ``a``. Each
macro therefore sees at most one operation per cycle and three per slot.
At the last word of a line the second read fetches word 0 of the row just
written, which is the upper row of the next line. The incoming row bypasses the buffers. Together the
reads and the bypass give white rows ``y - 10`` to ``y`` and raw rows
``y - 9`` to ``y - 1`` for output row ``y - 5``.

4.3 Broadcast latency
---------------------

A line-buffer read reaches the window of the farthest tile in at most five
cycles. Every tile sees each column beat in the same cycle.

============  ============================================  ===================================
clock edge    register                                      location
============  ============================================  ===================================
0             SRAM address and enable                       at the macro
1             read word                                     SRAM channel
2             launch (row select, padding, column select)   centre section, below the bus channel
3             repeater bank                                 bus channel, centre end of each four-tile group
4             tile input                                    tile, north edge
5             newest window column                          tile
============  ============================================  ===================================

4.4 Tile outputs
----------------

Each repeater bank also registers ``pix_valid`` and ``pix_data`` of its
four tiles, and the output unit takes the registered copies. The register
splits the path of up to 300 um from tile 7's pins to its bank and 100 um
on to the output unit, and adds one cycle from a column beat to its
pixels in the output unit. The ``pix_valid`` flip-flops have no reset and
are clocked in every cycle. Each tile's ``pix_data`` register has its own
clock gate, opened by that tile's ``pix_valid``, because a tile gives a
pixel in at most one cycle of four.

5 Tile
======

5.1 Ports
---------

The tile's ports are listed in ``doc/interface.rst``. Beat content on
``col_white`` and ``col_raw`` is arranged by column ``j`` (0 for the older
column ``2c - 5``, 1 for the newer ``2c - 4``) and window row ``r`` (0 at
the top). ``col_white`` bits ``(11j + r) x 10 + 9 : (11j + r) x 10`` carry
white row ``y - 5 + r`` of output row ``y``, and ``col_raw`` bits
``(9j + r) x 10 + 9 : (9j + r) x 10`` carry raw row ``y - 4 + r``.
``col_first`` marks beat 0 of a line and ``col_last`` its last beat.
``col_row_phase`` is ``y mod 4`` of the output row.

5.2 Window
----------

The window is a shift register of 17 columns of 11 white and 9 raw
samples, which advances by two columns on each valid beat. Only the
positions that a lane or the target capture reads are stored. Tiles with an
even ``tile_index`` put a one-column skew register ahead of the window,
so that in every tile column ``x + 5`` is the newest column when pixel
``x`` starts. A pixel starts on the beat that completes its window and
its slot groups then run on consecutive cycles. The target's 3 x 3 white
patch is captured when the pixel starts. Because the top launches at most
four beats in any ``24 / LANES`` cycles, the window advances by at most six
columns during a pixel, and seventeen columns hold every candidate.

5.3 Slot template
-----------------

The wanted color is constant within a tile and a row, so the slots change
only per row. In each candidate row ``dy`` the wanted color, where it
occurs, lies at columns ``d0`` and ``d0 + 4`` with ``d0`` from -4 to -1,
and also at column +4 when ``d0 = -4``. Slots 0 to 17 are the row slots,
a left slot at ``d0`` and a right slot at ``d0 + 4`` for each of the nine
rows. Slots 18 to 23 are far slots for the column +4 candidates. Each far
slot serves a fixed set of rows and takes the one whose ``d0`` is -4. At
most three far slots are used in a pixel.

With ``LANES`` lanes, the 24 slots run as ``24 / LANES`` groups of
``LANES`` slots. The slot-to-group order is the tile's own choice. Each
group's weights and products are added into the pixel's sums in a single
cycle.

5.4 Lane
--------

A lane takes one slot per cycle. It forms the distance of section 2.5,
reads the weight from the tile's copy of the curve, and multiplies the
weight by the candidate's raw sample. A slot without a candidate adds
zero.

5.5 Configuration
-----------------

Each tile keeps its own copy of the curve, the shift and the phases,
written over the ``cfg_*`` bus.

============  =========================================================
cfg_addr      content of cfg_data
============  =========================================================
0 to 15       ``curve[cfg_addr]``
16            bits 3:0 shift ``s``
17            bits 1:0 ``cfa_x``, 3:2 ``cfa_y``, 4 ``bayer_x``, 5 ``bayer_y``
18 to 31      no effect
============  =========================================================

A tile's copy resets to zero. The top replays the registers to every tile
as described in section 6.2, before the first pixel that uses them.

6 Configuration and control
===========================

6.1 Register port
-----------------

The register file is in the ``clk`` domain and is reached from ``reg_clk``
by a four-phase handshake. The registers and the handshake are specified
in ``doc/interface.rst``.

6.2 Shadowing and curve replay
------------------------------

WIDTH, HEIGHT, PHASE and STRIPE are shadowed. A write changes the
register at once and the active copy at the next start of frame.

The curve (CURVE0 to CURVE15 and SHIFT) is held twice. The live registers
take writes and return reads. A write of 1 to COMMIT.PENDING copies the
live registers, as they are in that cycle, into a committed bank and sets
PENDING. Later writes to the live registers leave the committed bank as it
is until the next commit, and a second commit before a start of frame
replaces the first.

At every start of frame the top sends the active PHASE to every tile over
the ``cfg_*`` bus, and while PENDING is set also the committed curve and
shift. PENDING clears when that replay ends. The replay starts once no
pixel of the previous frame is left in the tiles, overlap pixels included.
The wait lasts at most the tile latency and the replay 18 cycles, while
the five fill rows of section 3.2 launch no beat and take at least 145
cycles, so the replay ends before the new frame's first column beat
reaches the tiles.

A write to CURVE0 to CURVE15, SHIFT or COMMIT that arrives from the start
of frame until the replay ends gets no ``reg_ack`` until the replay ends.
A commit performed in the cycle in which the start of frame is taken is
part of that frame's replay. After a core reset the committed bank holds
the reset curve and shift and COMMIT.PENDING is 1, so the first frame
replays them.

6.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous to the clocks. ``rst_n`` must
stay low for at least four ``clk`` cycles and at least 20 ns (four
``reg_clk`` cycles), and ``reg_rst_n`` for at least four ``reg_clk``
cycles. Each is synchronized in its own domain by two flip-flops, so it
acts from the third edge of its clock after it falls and ends two edges
after it rises. The tiles get the core reset as a pipelined synchronous
reset, two cycles after the top's registers. A tile can therefore give
samples in the first two cycles of the core reset, and the repeater bank
delays them by one more cycle. The output unit takes no tile sample while
the core reset is asserted and in the first two cycles after it ends.

From the third ``clk`` edge after ``rst_n`` falls, the edge at which the
reset acts, ``s_axis_tready`` and ``m_axis_tvalid`` are low. From the
fourth ``reg_clk`` edge after ``rst_n`` or ``reg_rst_n`` falls, ``reg_ack``
is low. Both hold until the reset ends.

=========================  ==================================================  ==================================================
event                      stream                                              register port
=========================  ==================================================  ==================================================
``rst_n`` asserted alone   frame abandoned, ``s_axis_tready`` and              no ``reg_ack`` while in reset. A core reset can
                           ``m_axis_tvalid`` low, output FIFO emptied,         lower ``reg_ack`` while ``reg_req`` is still high.
                           registers to their reset values, BIST results       A request held across the reset gets a new
                           cleared. After the reset the engine waits for a     ``reg_ack`` after it, on the reset register
                           start of frame.                                     values. A request whose ``reg_req`` falls during
                                                                               the reset may be performed again after the
                                                                               reset ends.
``reg_rst_n`` alone        unaffected, frames go on                            ``reg_ack`` low. A request dropped during the
                                                                               reset takes effect if ``reg_req`` was high at two
                                                                               or more ``reg_clk`` edges before the third edge
                                                                               after ``reg_rst_n`` falls, has no effect if it was
                                                                               high at none of them, and may take effect or not
                                                                               if it was high at one. The first request after the
                                                                               reset completes normally.
=========================  ==================================================  ==================================================

A transfer in the first cycle after either reset ends is handled as any
other: a start of frame in the first cycle after ``rst_n`` rises is
accepted once ``s_axis_tready`` is high, and a request raised in the
first ``reg_clk`` cycle after ``reg_rst_n`` rises is answered.

6.4 BIST
--------

``bist_mode`` passes through a two-flop synchronizer. When the
synchronized value rises, the frame in progress is abandoned, the stream
stops (``s_axis_tready`` and ``m_axis_tvalid`` low from the fourth ``clk``
edge after ``bist_mode`` rises), and a March C- test
runs on all ten line buffers in parallel at core speed:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A word of 0 is all 128 bits at 0 and a word of 1 all bits at 1. At the
end ``bist_done`` rises and ``bist_fail`` is 1 if any read differed. Both
hold until the core reset, and the STATUS and BIST registers show them.
After BIST the stream stays stopped until ``rst_n`` is asserted, because
the buffers hold March data.

6.5 Size and lane count
-----------------------

The first synthesis (ORFS, ASAP7, SS corner, hierarchical) counted the
cells of each unit against the plan, as listed in the following table.
Counts are cells after technology mapping, before placement, scan and
buffering.

=========================================  ==========  ==========
unit                                       plan        first synthesis
=========================================  ==========  ==========
tile window and skew                       4,700       5,630
lane selection and target capture          (in lanes)  9,059
six candidate lanes                        16,500      13,554
group accumulation and normalization       3,000       5,776
tile configuration, sequencer, slot table  (in above)  1,121
tile input registers and glue              (in above)  984
**tile**                                   **24,200**  **36,124**
top stream datapath                        14,000      19,223
register port, register file, BIST, reset  2,000       2,212
**top, own**                               **16,000**  **21,435**
=========================================  ==========  ==========

The tile came out at 1.5 times the plan. The lanes are smaller than
planned, while the selection into the lanes and the exact reciprocal are
larger. The lane count was tried at its three accepted values, with the
following result.

=====  ==========  =======================================
LANES  tile cells  throughput
=====  ==========  =======================================
4      32,891      4/3 pixels per cycle, 1,333 per kilocycle
6      36,124      2 pixels per cycle, 1,987 per kilocycle
8      40,711      2 pixels per cycle (limited by the top)
=====  ==========  =======================================

Four lanes come nearest the planned 24,000 cells, but save only 9% of
the tile and cannot reach the specification's throughput of 1,981 pixels
per kilocycle. ``LANES`` therefore stays at 6, the only value that meets
the throughput at the smallest size. The tile stays within the
specification's limit of 48,000 cells.

6.6 Revision field
------------------

Bits 7:0 of the ID register are the revision, 0x01 in release 1.2, and
bits 31:8 hold 0x524D53. Each revision bit comes from its own revision
cell (``revision_cell``) in the register file. A revision cell contains a
TIEHI and a TIELO side by side, with the bit's net on one of them and the
other output open, so that a change in M1 and M2 alone can set any
revision. Synthesis keeps both cells of every pair.


7 Test
======

Every flip-flop outside the synchronizers' first stages is a scan
flip-flop. The top has 16 chains. Chain ``2t + c`` runs east from
``scan_in`` through a share of the top flip-flops and chain ``c`` of tile
``t``, and returns west through a second share to ``scan_out``, so that
both scan ports meet a flip-flop near the west edge. The ``reg_clk``
flip-flops sit inside one chain between two lockup latches. Clock gates
are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the
test enable. ``test_mode`` makes the core reset follow ``rst_n`` directly,
so that scan controls it. Scan ports stand in the RTL with their outputs
tied low until the chains are stitched after placement.

8 Clocks and modes
==================

8.1 Clocks
----------

The clocks are listed in the following table.

===========  ==========  ===========  =============================================================
clock        frequency   period       domain
===========  ==========  ===========  =============================================================
``clk``      1.06 GHz    943 ps       stream, line buffers, tiles, register file, BIST
``reg_clk``  200 MHz     5 ns         register port only, asynchronous to ``clk``
===========  ==========  ===========  =============================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode. On-chip
variation is taken as a 5% derate, early and late, on cells and nets. The
SRAM has a typical timing view only and gets a 10% derate. Setup is closed
at SS (0.63 V, 100 C) and hold at SS and FF.

8.2 Modes
---------

The modes are listed in the following table. The tile has ``func``,
``shift`` and ``capture`` only.

===========  =========  ===========  ================================================
mode         ``clk``    ``reg_clk``  case analysis
===========  =========  ===========  ================================================
``func``     943 ps     5 ns         ``scan_en``, ``test_mode``, ``bist_mode`` at 0
``shift``    10 ns      10 ns        ``scan_en``, ``test_mode`` at 1, ``bist_mode`` at 0
``bist``     943 ps     5 ns         ``bist_mode`` at 1, ``scan_en``, ``test_mode`` at 0
``capture``  10 ns      10 ns        ``test_mode`` at 1, ``bist_mode`` at 0
===========  =========  ===========  ================================================

In ``shift`` and ``capture`` both clocks come from the tester in phase. In
``capture``, ``scan_en`` and ``rst_n`` are tester inputs, so that the
switch of ``scan_en`` to every SE pin and the core reset past its
synchronizer are timed. The test procedure pulses one capture clock per
pattern, so paths between ``clk`` and ``reg_clk`` are bounded to one
tester period with no hold check in ``capture``.

8.3 Port budgets
----------------

In ``func`` and ``bist`` the stream inputs have 425 ps of input delay (45%
of the period) and the stream outputs 380 ps of output delay (40%). The
register port has 2.5 ns each way on ``reg_clk``. Other ports in those
modes take the stream budgets. In ``shift`` and ``capture`` every port
has 4 ns each way.
Port drivers are ``BUFx2_ASAP7_75t_R`` and loads are 4 fF. Budgets count
from the mean clock arrival at the registers.

The crossings between ``reg_clk`` and ``clk`` are the request and
acknowledge levels, each through a two-flop synchronizer, and the request
fields and read data, which are held stable while the handshake is
pending. They are bounded by ``set_max_delay`` with no hold check.

8.4 Clock structure
-------------------

The top's clock enters over the centre and runs as a balanced trunk along
the bus channel to the eight tile clock pins, the SRAMs and the top's
registers. Each tile clock pin is reached earlier than the top's registers
by the tile's own insertion delay, taken from the tile's clock-tree report,
so that registers on both sides of every tile port are clocked together.
The SRAM clock pins hang on the register tree. The register tree is an
H-tree of five levels over leaf clusters of about ten registers, so that
no bottom region is wider than about 77 um and the repeaters that clock
slew needs after the tree is balanced lie on short connections (run 24).
Registers on port paths
must lie within 47.15 ps (5% of the period) of the registers' mean clock
arrival.

9 Floorplan
===========

9.1 Tile
--------

The tile is a block of 67.968 x 133.920 um, one wide to two high with the
long side north to south. Its size follows from the synthesized cell area
after scan replacement (4,962 um2) at the starting utilization of 58%.

.. code-block:: text

   core width   sqrt(4962 / 0.58 / 2) = 65.4 um
   die width    65.4 + 2 x 1.08, rounded up to 0.576 um      = 67.968 um
   core height  2 x 65.808, rounded up to whole 0.27 um rows = 131.76 um
   die height   131.76 + 2 x 1.08                             = 133.920 um

The width is a multiple of 0.576 um, the least common multiple of the M3,
M5 and M7 pitches, so that the tile's pins stay on the top's tracks. The
tile is 27% larger in area than the plan's 58 x 116 um because the netlist
is larger (section 6.5).

All pins are on the north edge, on M3 and M5. The tile routes on M1 to
M6. Its grid is M1 and M2 rails with M5 straps (0.12 um, pitch 4.32 um)
and M6 straps (0.288 um, pitch 4.32 um), and the M6 straps are its power
pins.

9.2 Top
-------

The top is a strip of 960.768 x 174.690 um (5.5 to 1). From west to east
it holds tiles 0 to 3, the centre section and tiles 4 to 7. Its sizes are
derived as below.

.. code-block:: text

   edge margin       4.32 um
   tile channel      8.0 um (limit 12 um)
   bus channel       660 wires / 22 tracks per um = 30 um, taken as 32 um
   die height        2 x 4.32 + 133.92 + 32, rounded to whole rows        = 174.690 um
   die width         5.5 x 174.690, rounded down to 0.576 um              = 960.768 um
   tile group        4 x 67.968 + 3 x 8 = 295.872 um
   centre section    960.768 - 2 x 4.32 - 2 x 295.872                     = 360.384 um
   SRAM pair         2 x 16.72 + 20 = 53.44 um, mirrored about a 20 um channel
   pair gap          (360.384 - 2 x 8 - 5 x 53.44) / 4, rounded down to 0.576 um = 19.008 um

The outline is 167,837 um2 against the limit of 168,000 um2. The packed
centre of 5 pairs with 4.32 um gaps would need only 313.7 um, so the width
that the aspect ratio adds goes to the pair channels and the gaps, where
the line-buffer logic and the gearbox are placed.

The rows outside the tiles, the SRAMs and their halos cover 62,995 um2.
The top's own cells after scan replacement, taps included, take 3,838 um2
of them (6.1%, run 19's floorplan). Repeaters on the bus channel, the
clock tree and hold cells add about two thirds to that, so the plan takes
10% of the rows for the placed and routed top, with a tolerance of 2.5
points each way, which ``scripts/check_floorplan.tcl`` holds it to (run
19's placement 8.4%).

The ten SRAMs stand in one row in the centre section in five mirrored
pairs, with their pins facing the pair's channel, which holds the pair's
read and write registers. A 14 um band south of the SRAM row holds the
output unit over the ``m_axis_*`` pins, and the band north of it joins the
bus channel. ``s_axis_*``, ``clk`` and ``rst_n`` enter on the north edge
over the centre (``clk`` at the middle of the edge), ``m_axis_*`` leave on the south edge, and the register
port, scan and BIST pins are on the west edge.

The bus channel runs the length of the strip north of the tile row. It
carries the 400-bit column bus both ways from the centre, the repeater
banks at the centre end of each four-tile group, the ``cfg_*`` bus, the
tile outputs and the register port wires. The top routes signals on M1 to
M7. M8 and M9 carry power only.

9.3 Top power grid
------------------

The top adds M7 straps (0.544 um, pitch 8.64 um) north to south over the
whole strip, dropped onto the tiles' M6 pins, and M8 and M9 straps of
1.6 um at a pitch of 5.4 um, two straps in every 5.4 um, which covers 59%
of each layer. The SRAMs' M4 supply bars are reached by the core's M5
straps. Bumps stand on the package's 50 um array, 19 by 3 over the die,
VDD and VSS alternating.

Each bump lands on a pad of its own net on M9, built after the grid
(``flow/top/bump_pads.tcl``). The pad joins the net's M9 straps within
5.5 um of the bump's centre, the other net's strap segments between them,
which pass to the bump's net, and bridges over the net's M8 straps within
5.5 um, so it spans two or three straps each way (7.0 or 12.4 um). M9
allows no shape wider than 2 um, so the pad is a mesh with 1.1 um holes
rather than a plate. The other net's straps stop 1.1 um short of it, and
V8 arrays like the grid's own join the passed segments to the M8 straps
under the bridges. The supply pins are made again from the M9 wires.

The analysis feeds each bump at one point, on the pad column nearest the
bump's centre, at its centre line (``signoff/remosaic_top.bumps.toml``,
written by ``scripts/bump_map.tcl`` and checked against the grid by
``make bumps-top``).

9.4 Spare cells
---------------

Both levels carry islands of spare cells, so that a late logic fix can be
made in the metal layers alone. The islands are placed at the floorplan
stage, after the taps and before the pins, as instances named
``spare_NN_KIND_COPY`` with status LOCKED, so that no later placement,
repair or ECO moves them (``flow/common/spare_cells.tcl``). Every input,
the flip-flops' D, SI, SE and CLK included, is tied to the island's own
TIELO and every output is left open. The islands therefore add no clock
sink, no scan chain length and no switching power. The chain stitching
and the flows' constraint check leave the spare flip-flops out.

Each island holds the cells in the following table, in two abutting rows
about 4.4 um long. All are LVT, the flavour of the flops, taps and clock
buffers, so that a spare put on a path has the delay of the logic around
it. Sizes of x1 and above are used, outside the platform's ``*xp*`` list.
The library has no 2-to-1 mux, so an AO22 with one of the inverters on
its select stands in for one.

===========================  =====  ==============================
cell                         count  use
===========================  =====  ==============================
``INVx2``, ``INVx4``         2, 1   inversion, mux select
``BUFx2``, ``BUFx4``         2, 1   buffering, delay
``NAND2x1``, ``NOR2x1``      2, 2   gating
``XOR2x1``, ``XNOR2x1``      1, 1   compare, parity
``AO22x1``                   1      2-to-1 mux
``AOI22x1``, ``OAI22x1``     1, 1   complex gates
``SDFHx1``                   2      scan flip-flops
``TIELOx1``                  1      ties the island's inputs
===========================  =====  ==============================

The tile has 30 islands on a 5 x 6 grid over its core, one at the centre
of each 13.2 x 22.0 um grid cell, so that no point of the core lies more
than 12.8 um from an island. The top has 24 islands where its logic lies:
8 along the bus channel, 6 in the band between the line buffers and the
bus channel, one in each of the 5 pair channels and 5 in the output unit's
band south of the line buffers. Each island is placed at the free spot on
the rows nearest its grid point, clear of taps and macro halos. An island
takes 2.35 um2, so the islands take about 1.4% of the standard-cell area
at each level. They are placed cells, and count in the placed utilization
that ``scripts/check_floorplan.tcl`` measures (0.8 points in the tile).
The check also holds the count, the mix, the ties and the largest distance
from a placed cell to the nearest island (15 um in the tile, 70 um at the
top) to the figures in ``flow/tile/settings.tcl`` and
``flow/top/settings.tcl``.

A metal change takes the cells that it needs from the nearest island. It
moves their inputs from the TIELO to the new nets and connects their
outputs, and it takes off the dont_touch that the cells and the tie net
carry against repair. A spare flip-flop put to use is stitched into the
nearest chain in the same change: its SI takes the scan output of the
chain flop nearest to it, the flop that followed that one takes the spare's
QN on its SI, and SE goes to the scan enable. The chain grows by one and
its inversion changes, which the chain list and the scan shift simulation
must follow, so the block stays full scan.

The eight revision cells of the ID register (``revision_cell``, a TIEHI
and a TIELO each) are placed at the top's global placement stage, side by
side in two rows of four pairs on the free sites nearest the centroid of
the register file's cells, and fixed with dont_touch, so that the tie
repair of that stage leaves them as they are. The stage stops unless it
finds exactly eight complete pairs.

10 Power and IR drop
====================

The static IR drop target is 3% per rail at 1.25 times the power-virus
power, with all tiles in place. Drop scales with current, so the limit is
2.4% at the virus power that sign-off simulates. The top and tile drops
add, and the limit is shared as 2.0% at the top and 0.4% in the tile.

The power-virus workload keeps every lane busy with random full-scale raw
and white samples and a curve that gives every candidate full weight. It
is the bench's ``workload`` run, which also measures throughput. Each SRAM
is taken at 3.5 mW, its full access rate, because the SRAM models carry no
power. This is an estimate.

The plan's power estimate at the typical corner is listed in the following
table. It is replaced by the measured figures of the first full pass.

=============================  ==========
part                           power
=============================  ==========
one tile                       30 mW
top logic with the bus wires   25 mW
SRAMs (10 x 3.5 mW)            35 mW
total                          300 mW
=============================  ==========

Bumps come from the package's 50 um array, VDD and VSS alternating in both
directions over the whole outline, and each bump is one feed point
(section 9.3). Fed so on the straps alone, a bump passes its whole current
through one M9 strap and the V8 array nearest it before the current
spreads, and the pads of section 9.3 spread it over the arrays under the
pad first. ``scripts/ir_estimate.tcl`` judges a grid on the placed top
before it is routed, with fixed loads (each tile at a given power, each
SRAM at 3.5 mW and the top's 28.3 mW by cell area). The measured drops
are recorded in *IR hot spots under the power virus*.
