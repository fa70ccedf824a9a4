.. ============================================================================
.. verification.rst : reference model, test cases and testbench
.. ============================================================================

===============================
Remosaic engine verification
===============================

1 Reference model
=================

The bit-exact reference model is ``model/remosaic_model.py``, written in
Python 3 with numpy from section 2 of the specification. The function
``remosaic_frame(raw, W, H, phase, curve, shift, stripe=0)`` takes a frame
of ``W x H`` raw samples (``W`` in pixels), the PHASE register value, the
16 curve entries, the shift and the STRIPE register value, and returns the
output frame of ``H`` rows and ``W_out`` columns (specification, section
3.4). It works on whole planes, one candidate offset at a time, and
computes a 1,536 x 16 frame in about 0.1 s. With ``wide=True`` it takes a
frame of any width, which stands for a whole sensor line and is the
reference for the stripes cut from it.

The model also holds the stream rules that the cases need. The functions
are listed in the following table.

=========================  ==========================================================
function                   content
=========================  ==========================================================
``remosaic_frame``         pixel function, sections 2.1 to 2.7 of the specification
``white_plane``            white interpolation, section 2.2
``pad_indices``            source rows or columns of the padded positions, section 2.3
``normalize``              reciprocal and rounding, section 2.6
``fallback_table``         zero-weight offsets, section 2.7
``pack_beats``             TDATA of an output or input frame, section 2.8
``accept_stream``          framing by beat count and the STATUS error bits, section 3.1
``kept_columns``           output columns of a stripe under its STRIPE flags, section 3.4
``stripe_layout``          first column and STRIPE value of each stripe of a wide frame
``phase_at_column``        PHASE of a stripe from the wide frame's PHASE and its first column
``RegisterFile``           live registers, committed curve bank and the tiles' copy, with
                           the settings of each start of frame, section 6.2
=========================  ==========================================================

``RegisterFile.start_of_frame`` returns the active WIDTH, HEIGHT, PHASE
and STRIPE, and the curve and shift that the tiles hold for the frame.
PHASE is taken at every start of frame. The curve and shift are those of
the last commit before the start of frame, copied at the commit, and they
reach the tiles only when a commit is pending. A core reset puts the reset
curve into the live registers and the committed bank and sets PENDING.

``python3 model/remosaic_model.py --fallback-table`` prints the table of
section 2.7 in the layout of the specification. The printed table and the
specification's table are identical line by line.

1.1 Unit checks
---------------

``model/test_model.py`` holds the model's own checks. It runs with
``python3 -m pytest model/test_model.py`` and gave 39 passed in 1.0 s
(Python 3.11, numpy 2.4, pytest 9.2). The checks are listed in the
following table.

=========================================  ================================================================
check                                      what it covers
=========================================  ================================================================
``flat_white_gives_wanted_color``          uniform white with one level per color gives the wanted color
                                           exactly, five phases
``hand_worked_pixel``                      target (20, 8), ten R candidates at sads 10, 12 and 14, worked
                                           by hand to wsum 820, csum 170,000, output 207
``hand_worked_fallback_at_edges``          zero weight at (0, 0), (47, 15) and (10, 15), with padded
                                           fallback samples from the top, a corner, the right and the bottom
``white_interpolation_row_zero_...``       row 0 rule, ``L = R`` at ``x = 0``, ``R = L`` at ``x = W - 1``
``padding_indices_follow_table``           every padded row and column against section 2.3
``every_edge_and_corner_against_scalar``   all pixels within six of an edge against a scalar reference,
                                           four phases
``whole_frame_against_scalar``             a 72 x 17 frame against the scalar reference
``mirrored_raw_padding_is_caught``         negative test, a raw mirror at the edges must fail the edge check
``candidate_counts_and_slot_template``     8 to 21 candidates, every candidate inside the 24-slot template
``fallback_table_matches_spec``            printed table equal to the specification's, and each entry
                                           equal to the nearest-candidate rule
``wrong_fallback_table_is_caught``         negative test, one altered entry must be reported
``reciprocal_error_bound``                 error bound, clamp never reached, output is the rounded
                                           quotient or one less
``packing_and_framing_by_count``           TDATA packing, TLAST, TUSER and start-of-frame errors
``cfa_pattern_at_phase_zero``              the CFA pattern of section 2.1 at every phase
``stripes_join_without_seam``              three or four stripes with the overlap flags, joined, equal the
                                           whole wide frame exactly, two curves, three phases
``short_overlap_leaves_seam``              negative test, stripes that overlap and drop 4 or 5 columns
                                           differ from the whole frame, and only beside the seams
``full_overlap_has_no_seam``               the same cut with 6 columns gives no difference
``stripe_flags_drop_overlap_columns``      each STRIPE value crops exactly the columns of section 3.4
``phase_at_column``                        CFA_X and BAYER_X follow the stripe's first column
``commit_copies_curve_and_shift``          curve A committed and B written in part gives A, then B after
                                           its commit, and of two commits the second counts
``replay_of_live_registers_is_caught``     negative test, a register file that replays the live registers
                                           fails the commit check
``phase_and_stripe_at_every_start_...``    PHASE and STRIPE change at a start of frame without a commit,
                                           and the curve stays
``core_reset_replays_reset_curve``         after a core reset the first frame gets the reset curve and the
                                           PHASE written after the reset
=========================================  ================================================================

The scalar reference in the test file is written separately from the
model, with the padding table and the formulas taken one row at a time.
Three faults were put into a scratch copy of the model to see the checks
fail. Rounding dropped from the row 0 rule failed 6 checks, the fallback
tie order changed from ``dy`` first to ``dx`` first failed 3, and a wrong
raw source for ``x = -5`` failed the 4 padding index checks only. With the
overlap set to 4 columns in a scratch copy, the three seam checks failed
on the pixel comparison (``assert np.False_`` on wide frames of 152, 272
and 168 columns), and the crop check failed on ``(4, 48) == (6, 48)``.

1.2 Findings
------------

The reciprocal of section 2.6 leaves the scaled product below the exact
quotient by at most 0.319 LSB (at ``wsum = 5,316``). The 0.37 LSB of the
specification is the same bound taken at 24 slots of full weight
(1023 x 6120 / 2^24). The output is therefore the rounded quotient or one
less. In the generated cases 4,561 of 136,243 sent pixels with a nonzero
``wsum`` are one less, so the cases tell the specified reciprocal from an
exact divider.

Six overlap columns are the least that joins stripes without a seam. Cut
with five, the stripes differ from the whole frame only in the last kept
column of one stripe and the first of the next (columns 42 and 43, and
104 and 105, of a 148-column frame), because those pixels read the white
sample of a stripe's edge column, which is formed from one neighbour. Cut
with four, two columns on each side of every seam differ.

Raw samples padded at distance five (``x = -5``, ``x = W + 4``,
``y = -5``, ``y = H + 4``) are carried in the column stream, but no
candidate lies there, so no output depends on them. No case can check
them.

2 Test cases
============

2.1 Files
---------

Every case ``NAME`` is written to ``tests/cases/`` as three ``$readmemh``
files by ``python3 model/make_cases.py``, which takes about 5 s. The seeds
are fixed, so a second run writes the same files.
``python3 model/make_cases.py --check`` compares the committed files with
the generator and writes nothing. Each file starts with the line
``// generated by model/make_cases.py, do not edit``.

=================  ========================================================================
file               content
=================  ========================================================================
``NAME.cfg.hex``   32-bit words, 8 hex digits a line: the frame count, then 24 words a frame
``NAME.in.hex``    raw input samples, 3 hex digits a line, all frames in raster order
``NAME.exp.hex``   expected output samples, 3 hex digits a line, all frames in raster order,
                   only the pixels that the STRIPE flags keep
=================  ========================================================================

The words of frame ``f`` start at word ``1 + 24 f`` and are listed in the
following table.

=======  ===============================================================================
word     content
=======  ===============================================================================
0        WIDTH register value, in units of 24 pixels
1        HEIGHT register value
2        PHASE register value
3        SHIFT register value
4..19    CURVE0 to CURVE15 register values
20       1: write SHIFT and CURVE0 to CURVE15 and COMMIT before this frame.
         0: leave the curve as it is. Words 3 to 19 then hold the curve in effect.
21       flag word
22       STRIPE register value
23       late writes with LATE_CURVE: bit ``i`` for CURVE\ ``i``, bit 16 for SHIFT, each
         written with the value in the next frame's words
=======  ===============================================================================

The flag word tells the testbench what to do around the frame. Its bits
are listed in the following table.

=====  ===============  ==================================================================
bit    name             bench action
=====  ===============  ==================================================================
0      MEASURE          print ``FIGURE pixels_per_kilocycle``, assert at most 773 cycles a line
1      INPUT_GAPS       random gaps on ``s_axis_tvalid``
2      OUTPUT_STALLS    random ``m_axis_tready`` over the frame
3      FLUSH_HOLD       ``m_axis_tready`` low through the flush, random in the last rows
4      REGISTERS        register map and shadowing exercised around the frame
5      RESETS           core and register resets in mid-traffic, then the frames replayed
6      BIST_FIRST       BIST and a core reset before the frame
7      LATE_CURVE       after the frame's commit, write the entries of word 23 without a commit
8      INJECT_TLAST     TLAST set on line 2 beat 3, cleared on the last beat of line 5
9      INJECT_TUSER     TUSER set on line 4 beat 7 and on line 6 beat 0
10     INJECT_SOF       three beats without TUSER ahead of the frame's first beat
11     BACK_TO_BACK     fail unless the frame is set up before the last input beat of the frame
                        before, so that its start of frame waits at the input through the flush
=====  ===============  ==================================================================

Lines and beats count from 0. Bits 8 to 10 are the STATUS bits that the
injected errors set, so a frame with flags ``0x700`` must leave STATUS
bits 10:8 at ``0b111``. The model's ``accept_stream`` frames the injected
beat stream of the ``errors`` case to exactly the samples in
``errors.in.hex``.

2.2 Case list
-------------

The cases are listed in the following table. PHASE is given in hex. The
soft curve is 255, 240, 220, 200, 175, 150, 125, 100, 80, 60, 45, 32, 20,
12, 5, 0, the steep curve 200, 120, 70, 40, 24, 14, 8, 5, 3, 2, 1, 1,
0, 0, 0, 0, and the hollow curve 40, 255, 230, 200, 170, 140, 115, 95, 75,
60, 45, 35, 25, 18, 12, 8. A commit of 0 with the reset curve relies on
the curve that a core reset restores.

============  ======  ====================  =============  ==================  ========  ======  =========================================================
case          frames  W x H                 PHASE          curve, shift        commit    flags   covers
============  ======  ====================  =============  ==================  ========  ======  =========================================================
workload      1       1536x16               00             all 255, 0          1         0x001   power virus, full-scale random raw, throughput figure
natural       4       96x24 each            00, 16, 2C,    reset 6, soft 4,    0, 1,     0,      synthetic scene with gradients, edges, texture and
                                            2D             steep 2, steep 2    1, 0      0x080,  noise, reset curve then committed ones, curve entries
                                                                                         0, 0    written after a commit, PHASE changed without a commit
stalls        1       48x16                 00             reset, 6            0         0x006   random raw under gaps on both streams
geometry      7       48x16, 72x17,         08, 1D, 22,    soft, 7             1, 0,     0       stripe widths and heights, every CFA_X, every CFA_Y,
                      120x19, 48x31,        37, 1E, 1E,                        0, 0,             both Bayer bits, random raw with flat patches, three
                      48x17, 72x17,         1E                                 0, 0, 0           stripes of a 144 x 17 frame with STRIPE 2, 3 and 1
                      48x17
registers     2       48x16, 48x16          06, 3D         steep 4, soft 5     1, 1      0x010   register map and shadowing, two phases and curves
resets        2       48x16, 48x16          23, 11         soft 7, steep 3     1, 1      0x020   frames replayed after each reset alone
errors        1       48x16                 00             reset, 6            0         0x700   framing by beat count under protocol errors
zeroweight    4       48x16 each            0D, 12, 24,    all 0, 0            1, 0,     0x002,  every output is its fallback sample, all four
                                            3B                                 0, 0      0x002,  BAYER_X and BAYER_Y values, all 48 table entries,
                                                                                         0, 0    input gaps in the first two frames
bist          1       48x16                 1B             reset, 6            0         0x040   frame after BIST and a core reset, reset curve with
                                                                                                 PHASE set after the reset
flush         1       48x16                 19             reset, 6            0         0x008   output held through the end-of-frame flush
window        1       96x16                 00             255 then 0, 0       1         0       one equal patch at ``dx = -4``, 87 targets on all
                                                                                                 eight tiles
heights       5       48x18, 48x20,         3E, 04, 2B,    soft 7 three        1, 0,     0,      frame ends on every line buffer, a frame of more than
                      48x2055, 48x22,       11, 1A         times, hollow 8     0, 1, 0   0, 0,   2,048 rows followed back to back by one with a new
                      48x23                                twice                         0x800,  curve and PHASE, random raw with flat patches
                                                                                         0
============  ======  ====================  =============  ==================  ========  ======  =========================================================

The twelve cases hold 155,376 output pixels, and 408 more input samples
in the overlap columns of the stripes. The ``heights`` case holds 102,624
of them and the ``workload`` case 24,576.

2.3 Content
-----------

Random frames take every sample uniformly from 0 to 1023. Flat patches
are 8 to 19 columns by 6 to 11 rows at one level with noise of 2, 6, 16
or 40 LSB, so their sads fall across the curve. The natural scene is a
luminance gradient with a bright disc, a dark bar, a diagonal shadow
edge, a band of fine texture and noise of 5 LSB, sampled on the frame's
own CFA with a gain for each color.

In the ``window`` case the curve is 255 for a sad of 0 and 0 otherwise.
A target is a color site whose own color is not the wanted color, so that
the target is not a candidate. The W-site raw samples that set its 3 x 3
white patch (columns ``x - 2`` to ``x + 2``, rows ``y - 2`` to ``y + 1``)
are copied to the offset ``(-4, dy)`` with ``dy`` of -2 or +2. That shift
keeps W sites on W sites, so the candidate at ``(x - 4, y + dy)`` gets an
equal white patch, and its color is then the wanted color. An offset of
``dy`` 0 or 4 would keep every site's color, but it also makes the target
a candidate with an equal patch. Every target's output is the raw sample
at ``(x - 4, y + dy)``, whose patch needs column ``x - 5``. The 87 targets
fall on tiles 0 to 7 as 8, 12, 12, 12, 8, 11, 12 and 12.

The ``heights`` case is there for the end of a frame. The flush rows read
the line buffers from the one that holds row ``H + 4``, so the row selects
of the flush depend on ``H mod 10``. The other cases end on only five of
the ten buffers (``H`` of 16, 17, 19, 24 and 31), and the heights 18, 20,
22, 23 and 2,055 add the other five. The frame of 2,055 rows takes the
input row count past 11 bits, and the frame after it can only start once
the tall frame has ended by count. The patches in each frame number a
tenth of its rows, at least six. The last 8 rows and 14 columns of the
tall frame are one flat patch at 520 with noise of 40 LSB. The pixels
that are still in the tiles when the next frame starts then have sads on
the curve's first entries, where the hollow curve of the next frame
differs most from the soft one.

The stripes of the ``geometry`` case are cut from one random 144 x 17
frame with flat patches, as the host sends them (specification, section
3.4). The stripes are 48, 72 and 48 columns wide, start at columns 0, 36
and 96, and send columns 0 to 41, 42 to 101 and 102 to 143 of the wide
frame. Every stripe starts on a multiple of 12 columns, so its PHASE is
that of the wide frame. The expected output of each stripe is cut from
the model's output of the whole 144-column frame, and not computed from
the stripe.

The first two ``zeroweight`` frames are sent with input gaps. Pixels then
also start on beats that follow an idle cycle, and in every tile these two
frames use each fallback ``dx`` of -1 to 1 and ``dy`` of -2 to 1, so a
fallback that a tile fails to hold over an idle cycle shows in the output.

2.4 Generator checks
--------------------

The generator refuses to write when one of its own checks fails. It
checks that every ``zeroweight`` output is the raw sample at the offset of
the fallback table, with the padding of section 2.3, and that the four
frames reach all 48 table entries. It checks that every ``window`` target
has exactly one candidate of full weight, at ``(-4, dy)``, and at least
three targets on each tile. It checks the framing of the ``errors``
stream and that the ``natural``, ``geometry``, ``registers``, ``resets``
and ``heights`` frames have at least 50 distinct weight sums and no more
than half of their pixels at zero weight. It checks that the heights of
all cases together cover every value of ``H mod 10`` and that a
``heights`` frame is taller than 2,048 rows. An earlier choice of
zero-weight phases reached only 32 table entries and was refused by the
generator. With the tall frame set to 2,040 rows in a scratch run, both
height checks were reported.

The cases of configuration timing are checked further. The generator
sends each case's register writes, in the bench's order, through the
model's ``RegisterFile``, and refuses when a frame's PHASE, STRIPE, curve
or shift in the case file differs from the settings that the register
model gives it. It refuses when the stripes, each computed on its own
with its flags, differ from the whole frame's output or do not join to
its full width. It also computes each frame of these cases under the
setting that a broken rule would give it and refuses unless enough pixels
change, so that the bench can tell the two. The shares are listed in the
following table.

==============================  ==========================================  ========  ========
frame                           setting under the broken rule               changed   least
==============================  ==========================================  ========  ========
``natural`` 1                   curve entries 0 to 9 and shift of frame 2   84%       25%
``natural`` 3                   PHASE of frame 2                            100%      25%
``bist`` 0                      PHASE 0, the tiles' value after reset       100%      25%
``heights`` 2, last 5 rows      curve and shift of frame 3                  78%       25%
``heights`` 2, last 5 rows      PHASE of frame 3                            48%       25%
``heights`` 2, last 8 pixels    entries 0 and 1 of frame 3's curve          50%       50%
``heights`` 3                   curve and shift of frame 2                  98%       25%
``heights`` 3                   PHASE of frame 2                            49%       25%
==============================  ==========================================  ========  ========

3 Testbench
===========

The testbench checks ``remosaic_top`` at its ports against the case files
of section 2. It was written from the specification and the interface
document, without reference to the RTL. The design stands once, as
``dut``, with ``LANES`` at its default of 6, and the eight tiles are tested
where they stand, through the output stream (tile ``k`` makes the pixels
with ``x mod 8 = k``). Verilator builds the bench with ``--binary
--timing``, and each run is one case, chosen by ``+test=NAME``. The
sign-off command adds ``+period_ns``, which sets the ``clk`` period
(0.943 ns). ``reg_clk`` runs at 5 ns from an offset of 1.37 ns, so its
edges drift against those of ``clk``.

3.1 Structure
-------------

The bench is made of the modules listed in the following table, one to a
file.

=======================  ===============  ================================================================
file                     module           content
=======================  ===============  ================================================================
``tb/remosaic_tb.sv``    ``remosaic_tb``  clocks, resets, the design, port monitors, case loading, runs
``tb/axis_source.sv``    ``axis_source``  input beats from ``NAME.in.hex``, gaps, protocol errors, stray beats
``tb/axis_sink.sv``      ``axis_sink``    TREADY pattern, pixel and framing checks, stability, line timing
``tb/reg_host.sv``       ``reg_host``     four-phase register accesses, acknowledge and latency checks
=======================  ===============  ================================================================

The bench chooses its procedure from the flag words of the case (section
2.1). REGISTERS, RESETS, BIST_FIRST, the three error flags and FLUSH_HOLD
each have their own procedure, OUTPUT_STALLS selects the stall procedure,
and a case without these flags streams its frames in a row on free
streams. Outside the stall procedure, INPUT_GAPS puts gaps of 1 to 4
cycles ahead of 30% of the frame's input beats, and the frame's rows are
not timed. The registers of frame ``f + 1`` (WIDTH, HEIGHT, PHASE,
STRIPE and, with a commit, SHIFT, the curve and COMMIT, then any late
writes) are written while frame ``f`` streams, after its first output
row, and frame ``f + 1`` is sent once they are written. A frame with
BACK_TO_BACK prints how many cycles its start of frame waited at the
input after the last beat of the frame before.

Stream inputs change 20% of a ``clk`` period after an edge, and register
port inputs 0.5 ns after a ``reg_clk`` edge. Verilator lets a value that a
process drives on resuming at an edge reach the flip-flops clocked by that
same edge, so inputs driven on the edge itself would lose beats. Resets and
``bist_mode`` also change a fraction of a cycle after an edge. The ignored
TDATA bits of every input beat carry noise, and the register fields are
scrambled as soon as ``reg_ack`` is seen.

3.2 Checks in every run
-----------------------

Every run applies the checks listed in the following table.

=================  ===================================================================================
check              rule
=================  ===================================================================================
pixels             each output sample equals ``NAME.exp.hex``, placed by beat count; a mismatch is
                   printed with frame, output ``x``, ``y``, input column and tile, and the end of the
                   run counts them by tile and by frame
framing            ``W_out / 2`` beats a line, TUSER on the first beat of each frame only, TLAST on
                   the last beat of each line only, TDATA bits 15:10 and 31:26 zero
stability          a beat offered while TREADY is low is offered again unchanged (TVALID, TDATA,
                   TUSER, TLAST)
beat count         no beat beyond the planned frames, and none in the 300 cycles after the last
unknown values     ``m_axis_tvalid``, ``s_axis_tready``, ``reg_ack``, ``bist_done`` and ``bist_fail``
                   are never unknown after the first reset, and output beats hold no unknown bit
core reset         ``s_axis_tready`` and ``m_axis_tvalid`` low from the third ``clk`` edge after
                   ``rst_n`` falls, ``reg_ack`` low from the fourth ``reg_clk`` edge, until the reset ends
register reset     ``reg_ack`` low from the fourth ``reg_clk`` edge after ``reg_rst_n`` falls
BIST outputs       ``bist_done`` and ``bist_fail`` low outside the BIST run
acknowledge        ``reg_ack`` rises only for a request and falls after ``reg_req``; ``reg_rdata``
                   holds while ``reg_ack`` is high
access time        at most 14 ``clk`` plus 4 ``reg_clk`` cycles (33.2 ns) from ``reg_req`` to
                   ``reg_ack``, except for the writes that the interface lets wait for a replay
                   and requests held through a core reset
line time          on free streams, each of a frame's rows 1 to ``H - 6`` takes at most ``W / 2 + 5``
                   cycles (``W`` the input width), counted between the TLAST beats at the output
input closed       ``s_axis_tready`` low for ``5 x (W / 2 + 5)`` cycles after the last beat of a frame is
                   taken, the least time in which its five flush rows can be launched
end state          FRAME_COUNT equals the frames delivered and STATUS reads 0
watchdog           the run fails with ``BENCH FAIL`` after 200,000 ``clk`` cycles
=================  ===================================================================================

A row counts as free when TREADY was high in every cycle since the
previous TLAST and the frame has no input gaps. Verilator has two states,
so the check for unknown values can only fire when the bench runs on a
four-state simulator or on a netlist started from random values.

3.3 Runs
--------

The twelve runs are listed in the following table.

==============  ================================  =====================================================================
run             case flags                        procedure
==============  ================================  =====================================================================
``workload``    MEASURE                           one 1,536 x 16 frame on free streams; prints the throughput figures
``natural``     LATE_CURVE in frame 1             four frames, curve entries written after a commit, PHASE moved alone
``stalls``      INPUT_GAPS, OUTPUT_STALLS         the frame four times under four mixes of gaps and back-pressure
``geometry``    none                              four frames of different width, height and PHASE, then three stripes
``registers``   REGISTERS                         register map, clamping, shadowing, commit and replay, ENABLE, STATUS
``resets``      RESETS                            three core resets and one register-port reset in mid-traffic
``errors``      INJECT_TLAST, _TUSER, _SOF        protocol errors on the input, STATUS after each
``zeroweight``  INPUT_GAPS in frames 0 and 1       four frames with a zero curve, every fallback entry
``bist``        BIST_FIRST                        BIST entered in mid-frame, core reset, then the frame
``flush``       FLUSH_HOLD                        TREADY held low through the end-of-frame flush
``window``      none                              one frame of equal patches at ``dx = -4`` on every tile
``heights``     BACK_TO_BACK in frame 3           five frames ending on five more line buffers, one of 2,055 rows
==============  ================================  =====================================================================

The ``workload`` run prints ``FIGURE pixels_per_kilocycle`` over output
rows 1 to 10, with the input never idle and TREADY always high, and fails
when any of those rows takes more than 773 cycles. It also prints
``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, the start and end of
those rows, as a window for the power analysis.

The four mixes of the ``stalls`` run are given in the following table.
Gaps are idle cycles put ahead of an input beat. A stall holds TREADY low
for a random length.

=====  =============  =============  =============  =================
mix    input gaps     long pauses    TREADY high    output stalls
=====  =============  =============  =============  =================
0      35%, 1 to 6    3%, to 90      55%            0.6%, to 120
1      10%, 1 to 2    none           20%            none
2      70%, 1 to 12   5%, to 200     95%            none
3      50%, 1 to 3    none           50%            2%, to 60
=====  =============  =============  =============  =================

In the ``flush`` run TREADY is random at 50% from output row ``H - 9``,
held low for 400 cycles from the acceptance of the last input beat, which
is longer than the five flush rows take on free streams, then random again,
held low for another 300 cycles at row ``H - 3``, and random to the end.

3.4 Registers, resets, errors and BIST
--------------------------------------

The ``registers`` run first reads every register at its reset value. It
then writes and reads back every writable field, including the clamping of
WIDTH and HEIGHT on the whole 32-bit word (for example 0x100 stores 64 and
0x0001_0010 stores 8,191), and writes to the read-only registers. It writes
0xFFFF_FFFF to every unmapped address, reads each back as 0, and reads
every mapped register again for aliasing. Frame 0 gets a PHASE that is
wrong at its COMMIT and right at its start of frame. During frame 0 the run
writes WIDTH 64, HEIGHT 8,191, another PHASE and STRIPE 3, which would
break the frame if they acted at once, and then the registers of frame 1.
Frame 1's curve is committed twice, first with a wrong curve, so only the
curve of the second commit counts. SHIFT and six curve entries are then
written with wrong values and no commit, and frame 1 must not use them.
The output is then held near the end of frame 0
until frame 1 is set up, so that frame 1 starts while frame 0 still has
pixels in the tiles. In the first ``reg_clk`` cycle after the start of
frame 1 the run writes a different SHIFT, then all 16 curve entries and
another PHASE, WIDTH, HEIGHT and STRIPE. None of these may change frame 1, and
frame 1 checks against the case's curve. ENABLE is cleared during frame 1,
which must still finish, after which TREADY must stay low with beats
offered. With ENABLE set again, stray beats set ERR_SOF in every cycle
while a W1C write clears it, and the bit must read 1 afterwards.

The ``resets`` run asserts ``rst_n`` alone three times in mid-frame. The
first reset holds a read of WIDTH raised during it, which must be answered
only after the reset, with the reset value 0x40. The start of frame is then
offered from the first cycle after the reset and must wait for ENABLE. The
second reset holds a write of HEIGHT, which must be performed after it. The
third reset holds ``rst_n`` low for 20.6 ns, just above the shortest core
reset that the specification allows, and the first register write is
raised in the first ``reg_clk`` cycle after it. Each reset is followed by
the case's frames from the start. During frame 1 of the last pass,
``reg_rst_n`` alone is held low for 30 ``reg_clk`` cycles. The line-time
check then proves the stream uninterrupted, the input may not be held off
for more than ``W / 2 + 5`` cycles in a row during the pulse, a read raised
in the first ``reg_clk`` cycle after it must be answered, and the register
file must keep its contents.

The ``errors`` run sends three beats without TUSER before the frame, then
the frame with TLAST on line 2 beat 3, TUSER on line 4 beat 7, no TLAST on
the last beat of line 5, TUSER on line 6 beat 0 as the case's flags state.
The bench adds TLAST on line 6 beat 0, TUSER on the last beat of line 11
and TLAST on line 13 beat 0, which change framing bits only. After each
error the input pauses for 100 cycles and STATUS is read. The first three
bits are left to add up (ERR_SOF, then ERR_TLAST, then ERR_TUSER), and
later bits are cleared one at a time, also by W1C writes of bits that are
not set.

The ``bist`` run raises ``bist_mode`` at output row 3 of the frame. From
the fifth ``clk`` edge the stream must be stopped, STATUS must read
STOPPED while the March test runs, and when ``bist_done`` rises
``bist_fail`` must be 0, STATUS must read BIST_DONE and STOPPED, and
BIST_MAP 0. After ``bist_mode`` falls, a start of frame is offered for 600
cycles and must not be taken, and ``bist_done`` must hold. A core reset
then clears STATUS and the BIST outputs, and the frame must stream
correctly.

3.5 Limits of the bench
-----------------------

The specification gives no time for the stream to stop after
``bist_mode`` rises. The bench allows four ``clk`` edges, the two
synchronizer flip-flops and two register stages, and counts beats taken in
those edges as ordinary beats.

A W1C write that meets the setting of the same bit cannot be told at the
ports from a clear that is followed at once by a new setting, so the
set-wins rule is exercised but not proved.

Whether a curve write raised after a start of frame reaches the core
before or during the replay depends on the drift between the clocks. The
``registers`` run makes both possible but cannot force either.

3.6 Checks seen to fail
-----------------------

Before the RTL was available, the bench was run against a throw-away
behavioural stand-in of ``remosaic_top`` that echoes the raw samples five
rows late, with cases whose expected output is their input. One fault at a
time was put into the stand-in. The faults and the runs that failed are
listed in the following table. No fault passed every run. The
``heights`` run and the input-closed check came later and are not part of
this table.

=====================================================  ==========================================
fault                                                  runs that failed
=====================================================  ==========================================
one output bit inverted on one beat                    all eleven
TLAST on a beat inside a line                          all eleven
TDATA changed while TREADY is low                      ``stalls``, ``flush``
one extra cycle a line                                 every run with timed rows (nine)
no clamping of WIDTH                                   ``registers``
W1C of ERR_TLAST also clears the other error bits      ``errors``
address bit 7 ignored                                  ``registers``
``s_axis_tready`` low during a register-port reset     ``resets``
``s_axis_tready`` high during a core reset             all eleven
``s_axis_tready`` high while ENABLE is 0               all eleven
FRAME_COUNT not counting                               all eleven
stream restarts when ``bist_mode`` falls               ``bist``
``reg_ack`` delayed by ten ``reg_clk`` cycles          all eleven
output stops after 200 beats                           all eleven, by the watchdog
active WIDTH following the register during a frame     ``geometry``, ``registers``
=====================================================  ==========================================

The input-closed check was seen to fail on a mutant of the RTL in which
the input row count loses bit 11 (section 4.1). The tall frame of the
``heights`` run then never ended by count, and the run reported
``s_axis_tready high 1 cycles after the last beat of a frame`` before its
watchdog ended it.

On the RTL, two variants of the ``registers`` run were built to see that
its register checks reach the output. Committing the curve and shift that
the run writes after the start of frame 1, before that start, changed 742
of the frame's 768 pixels. Leaving frame 0's PHASE one CFA column off at
its start of frame changed all 768 pixels of frame 0. An earlier version
of the run flipped all six PHASE bits as its wrong value, which maps R and
B onto each other and leaves the output of that frame unchanged, so the
run now flips CFA_X alone.

The checks of the stripe and configuration cases were seen to fail on the
RTL of ``a97fde6`` or on scratch copies of it with one fault, as section
3.8 states.

3.7 Results
-----------

The bench was run by ``signoff run signoff/remosaic_top.toml --only
design,bench -j 3`` on the RTL as committed at ``f8c9392``, with the
bench of ``b317db2`` and the cases of ``11ca42b``. Both checks passed. The runs are listed in
the following table, with the wall time of each as Verilator reports it.

==============  ======  ===========  ========  ================================================
run             result  clk cycles   time (s)  notes
==============  ======  ===========  ========  ================================================
``workload``    pass    17,666       1.2       1,987 pixels per 1,000 cycles, 773 cycles a row
``natural``     pass    7,051        0.7       four frames
``stalls``      pass    8,938        0.3       four rounds of one frame
``geometry``    pass    7,761        0.5       three stripes, 92 rows timed
``registers``   pass    34,082       0.8       769 register accesses, slowest 19.5 ns
``resets``      pass    10,577       0.3       longest input hold-off 3 cycles in the pulse
``errors``      pass    2,634        0.1
``zeroweight``  pass    4,278        0.4       input gaps in frames 0 and 1
``bist``        pass    5,232        0.2       ``bist_done`` 2,565 cycles after ``bist_mode``
``flush``       pass    2,104        0.1
``window``      pass    2,544        0.2
``heights``     pass    64,182       5.5       start of frame 3 taken 161 cycles after the
                                               last beat of frame 2, 2,108 rows timed
==============  ======  ===========  ========  ================================================

The twelve runs took 10.3 s of simulation together, of which the
``heights`` run takes half. Before the cases of section 3.8 the same runs
took between 9.3 s and 12.9 s, depending on the load of the machine.
Earlier RTL failed the line-time check, with 794 cycles a 1,536-pixel row
and 54 cycles a 96-pixel row, and the ``resets`` run caught a stale
configuration of the bench itself, which a core reset now ends.

3.8 Stripe overlap and configuration timing
-------------------------------------------

Four cases were added for the stripe overlap and for the timing of the
configuration replay. Each is a set of frames in an existing case, so
the bench still has twelve runs. Each was run on the RTL of ``a97fde6``,
before the STRIPE register and the committed curve bank, and on the RTL
of ``f8c9392``. The old RTL was built with the same bench and cases from
a copy of its sources in the build folder. The results are listed in the
following table.

====  ===========================  ================  ===============================================  ========
case  test                         run, frames       RTL of ``a97fde6``                               RTL of
                                                                                                      ``f8c9392``
====  ===========================  ================  ===============================================  ========
1     stripes with overlap flags   ``geometry`` 4-6  fail, 2,401 pixel mismatches, 87 TLAST and 4     pass
                                                     TUSER errors, 204 beats beyond the frames
2     PHASE without a commit       ``natural`` 3     pass                                             pass
2     PHASE after a core reset     ``bist`` 0        pass                                             pass
3     curve written after commit   ``natural`` 1     fail, 1,929 of 2,304 pixels                      pass
3     same, after two commits      ``registers`` 1   fail, 751 of 768 pixels, 7 STRIPE read errors    pass
4     start of frame in the flush  ``heights`` 2-3   pass                                             pass
====  ===========================  ================  ===============================================  ========

Case 1 cuts a 144 x 17 frame into stripes of 48, 72 and 48 columns that
overlap by 12, sent with STRIPE 2, 3 and 1 (section 2.3). Every kept
pixel is checked against the model's output of the whole frame, and the
sink checks ``W_out / 2`` beats a line (21, 30 and 21), TLAST on the last
kept beat and TUSER on the first. The old RTL has no STRIPE register. It
sends all 48 or 72 pixels of every line, so the sink saw TLAST late, every
line after the first out of place, and more beats than the frames hold. The ``registers`` run also writes and reads STRIPE
and checks that it is shadowed.

Case 2 is covered twice. In ``natural`` frame 3 PHASE moves by one CFA
column from frame 2 with no commit, and in ``bist`` a PHASE of 0x1B is
written after the core reset and the reset curve is kept. Both passed on
the old RTL, which already sent PHASE to the tiles at every start of frame.
Frames 1 to 3 of ``geometry`` and ``heights``, which change PHASE without
a commit, passed before as well. To see that the check works, the old
replay was changed in a scratch copy to send PHASE only with a commit.
``natural`` then failed on all 2,304 pixels of frame 3 (and on frame 1,
as on the old RTL), ``geometry`` on
frames 1 to 6 and ``heights`` on frames 1, 2 and 4. The ``bist`` frame
still passed, because COMMIT.PENDING is 1 after a core reset, so the
first frame replays PHASE with the curve.

Case 3 is ``natural`` frame 1. While frame 0 streams, the soft curve is
committed, and then SHIFT and CURVE0 to CURVE9 are written with the values
of frame 2's curve (steep, shift 2) and no commit. Frame 1 must use the
soft curve and frame 2, after its own commit, the steep one. The old RTL
replayed the live registers, so frame 1 came out with the mixed curve.
The ``registers`` run adds the same writes after a double commit.

Case 4 is the step from ``heights`` frame 2, of 2,055 rows, to frame 3.
Frame 3 is set up, with a commit of the hollow curve and a new PHASE,
long before the last input beat of frame 2, so its start of frame waits
at the input while frame 2's flush rows are launched, and TREADY stays
high. BACK_TO_BACK makes the run fail if the set-up were late. Both
frames are checked on every pixel. A register read is raised as soon as
the start of frame is taken. It lands in the replay and must still meet
the access bound, because only curve writes wait for a replay. The old RTL already waited for the
tiles to empty before the replay and passed. With that wait taken out of
the old replay in a scratch copy, the run failed on the last four pixels
of frame 2 (``x`` 44 to 47 of row 2,054, tiles 4 to 7), which were still
in the lanes when the first curve entries arrived. Before the flat corner
of section 2.3 was added, the same fault showed on one pixel only.

4 Mutants and coverage
======================

4.1 Mutants
-----------

The mutant check was run by ``signoff run signoff/remosaic_top.toml
--only mutants -j 4`` on the RTL of ``aba1f86`` with three states of the
bench: ``9504c0f`` as handed over, ``587213e`` with the ``heights`` run
and the input-closed check, and ``3aa1c90`` with input gaps in the
``zeroweight`` run. The tile's check (``signoff/remosaic_tile.toml``)
was run with the last two. A run took about 15 minutes at the top and 3
minutes for the tile. The draw did not change between runs, because the
RTL did not. The results are listed in the following table, with the
bars of 85% over all modules and 70% in control logic.

=====  =============  ===================  ===================  ===================
level  draw           bench ``9504c0f``    bench ``587213e``    bench ``3aa1c90``
=====  =============  ===================  ===================  ===================
top    all modules    25 of 30 (83.3%)     26 of 30 (86.7%)     26 of 30 (86.7%)
top    control        18 of 20 (90%)       19 of 20 (95%)       19 of 20 (95%)
tile   all modules    not run              28 of 30 (93.3%)     29 of 30 (96.7%)
tile   control        not run              20 of 20 (100%)      20 of 20 (100%)
=====  =============  ===================  ===================  ===================

A last run at the top with the bench of ``3276186``, which also leaves
output beats unjudged until the first core reset has acted, gave the same
figures as ``3aa1c90``, and its twelve bench runs took 9.3 s together.

At the top the check proved 3 mutants equivalent in every run and set 2
aside by its own rule (an SRAM enable while idle and a clock gate's test
enable), and drew others in their place. The first top run left seven
survivors. Each is listed in the following table with what became of it.

============================  =================================================  ===========================
place                         change                                             result
============================  =================================================  ===========================
``line_buffer_schedule:314``  sum bit 1 at 1 in ``sum >= 10`` of the wrap for    caught by ``heights``
                              white row 8 of the last flush row
``stream_input:158``          bit 11 of ``row_count + 1`` at 0                   caught by ``heights``
``broadcast_launch:39``       reset value of ``bus_cfg_write`` at 1              cannot be seen at the ports
``broadcast_launch:38``       ``bus_tile_rst_n`` at 1                            cannot be seen at the ports
``cfg_replay:38``             ``index[1]`` inverted in ``index == INDEX_PHASE``  cannot be seen at the ports
``beat_pacer:31``             reset value of ``history[0]`` inverted             cannot be seen at six lanes
``tile_window:101``           tile 1, raw skew register bit 4 at 1               cannot be seen at the ports
============================  =================================================  ===========================

The wrap mutant selects no white row for row 8 of the last flush row when
that row sits in buffer 6 or 7, which happens for ``H mod 10`` of 2 or 3.
No earlier case had such a height. The ``heights`` run failed on it with
81 pixel mismatches, in the last rows of its 22-row and 23-row frames. The
row-count mutant only acts past row 2,047, and it then keeps the input in
its frame for ever. The ``heights`` run failed on it by the input-closed
check and then by its watchdog, because the frame after the tall one was
never started.

The other five survivors change nothing that can be seen at the ports of
``remosaic_top``. The check cuts the tile instances out of its proofs, so
a change at a tile's inputs counts there as a change of an output, even
where the tile drops it. The reasons are given below.

* ``bus_cfg_write`` set during a core reset. The repeater banks are reset
  by the same core reset and pass the write on only at the first edge
  after it ends. The tile's reset is released one edge later, so the
  tile's input register is still in reset when the write arrives and
  drops it.
* ``bus_tile_rst_n`` stuck at 1. The repeater banks still drive the tile
  reset low for the whole core reset, so the tiles enter reset as before
  and leave it one cycle early. In that cycle no column beat and no
  configuration write can reach a tile, because the launch register and
  the banks have just left reset with their valid bits low.
* ``cfg_replay`` end of sequence. The replay runs on after the PHASE entry
  to tile addresses 18 and 19, which have no effect (specification,
  section 5.5), and ends two cycles later. The specification gives the
  replay no length, and a curve write held off by the replay may wait
  until it ends, so neither the output nor the register port shows the
  difference.
* ``beat_pacer`` history. At six lanes the pacer counts the beats of the
  three cycles before, which can never exceed three, so ``pace_ok`` is 1
  whatever the history holds. The history matters only at four lanes.
* ``tile_window`` skew register of tile 1. Tiles with an odd
  ``tile_index`` take both columns of a beat from the bus and never read
  their skew registers. An earlier run of the check on the same RTL proved
  this mutant equivalent, while in the three runs above the proof did not
  end in its time.

The design was not changed for any of them. The check's bars pass with
one mutant to spare in the draw over all modules.

The tile's first run left two survivors. In the first, bit 0 of the
fallback column in ``slot_table.sv`` (line 91) drops to 0 in every cycle
without a beat, which turns a fallback at ``dx = 0`` into ``dx = -1`` for
a pixel that starts on a beat after an idle cycle. Such pixels came
mainly from the ``stalls`` run, and at its PHASE of 0 a fallback at
``dx = 0`` is always the target itself, which then has full weight. With input gaps in two
``zeroweight`` frames the run failed on it with 114 pixel mismatches. The
second, the test enable of the divider's triple-divisor clock gate in
``tile_normalize.sv`` stuck at 1, only lets that register load in every
cycle. It loads three times the divisor, which changes only at a pixel's
entry and is loaded one cycle before the gate would open, so the extra
loads store the same value and no output changes. The proof did not end in its
time in either run.

On the RTL of ``f8c9392``, with the STRIPE register and the committed
curve bank, the top's check was run by ``signoff run
signoff/remosaic_top.toml --only mutants -j 2``, once with the usual draw
and once with ``--seed 2``. A run took 19 to 24 minutes. The results are
listed in the following table.

=====  =============  ===================  ===================  ===================
level  draw           usual, ``b317db2``   seed 2, ``11ca42b``  seed 2, ``b317db2``
=====  =============  ===================  ===================  ===================
top    all modules    26 of 30 (86.7%)     28 of 30 (93.3%)     28 of 30 (93.3%)
top    control        19 of 20 (95%)       18 of 20 (90%)       19 of 20 (95%)
=====  =============  ===================  ===================  ===================

The usual draw gave the same figures with the benches of ``11ca42b`` and
``b317db2``, and it left the five survivors of the table above that cannot
be seen at the ports. One of its mutants fell in the new STRIPE register
(its select stuck at 1) and was caught by the ``errors`` run. The draw of
seed 2 put three mutants into the committed bank and the replay (a reset
bit of the bank, the index increment and the PHASE sample), and the
``flush`` run caught all three. It left four survivors with the bench of
``11ca42b``, which are listed in the following table.

============================  =================================================  ===========================
place                         change                                             result
============================  =================================================  ===========================
``reg_file:122``              every access held off during a replay, not only    caught by ``heights`` with
                              curve writes                                       the read at start of frame
``beat_pacer:23``             bit 1 of the beat count stuck at 1                 cannot be seen at six lanes
``pixel_sequencer:73``        tile 3, group selection decoded one cycle past     cannot be seen at the ports
                              the fourth group
``tile_config:47``            tile 3, CFA_X loaded when ``cfg_write`` is 0       cannot be seen at the ports
                              instead of 1
============================  =================================================  ===========================

The hold-off mutant delays a read that reaches the core during a replay
until the replay ends. No run had raised a read then, so the ``heights``
run now reads ID as soon as frame 3's start of frame is taken. On a
scratch copy of the RTL with this mutant the read took 54.5 ns against
the bound of 33.2 ns, and the check of seed 2 then caught it. The other
three change nothing that can be seen at the ports, for the reasons
below. The design was not changed for any of them.

* ``beat_pacer`` count. At six lanes the pacer adds the beats of three
  cycles, and with bit 1 stuck the sum is still at most 3, so ``pace_ok``
  stays 1, as for the history survivor above.
* ``pixel_sequencer`` of tile 3. The mutant reaches only the decode that
  feeds the lanes' selection. In the cycle after the fourth group the
  selection register then holds group 0's positions instead of none, but
  the lanes' results of that cycle are not accumulated.
* ``tile_config`` of tile 3. CFA_X is loaded in the idle cycle after the
  PHASE write instead of with it, from the bus that still holds the PHASE
  entry, and during the wait for the tiles it takes the new frame's PHASE
  early. The slot table loads CFA_X only on a column beat, and no beat
  reaches the tiles between the last flush beat of a frame and the end of
  its replay, so no pixel uses the early value.

The tile's one survivor over all modules, in run 19's sign-off as in
the runs above, sets the test enable of the divider head's
``triple_gate`` to 1, so that ``divisor_triple`` is loaded at every edge
rather than only at the end of digit 0. It is loaded from ``divisor``,
which changes only when a pixel enters the divider, and the gated
register already holds three times the previous divisor until the end of
digit 0. Every extra load therefore writes the value that the register
holds, the quotient does not change, and no test can catch it.

4.2 Coverage
------------

The coverage check was run by ``signoff run signoff/remosaic_top.toml
--only coverage`` and likewise with ``signoff/remosaic_tile.toml``, with
the benches of ``587213e`` and ``3aa1c90``. The tile is measured where
it stands in the top's bench. The results are listed in the following
table.

=====  ======================  ======================  ==========
level  lines                   branches                bar
=====  ======================  ======================  ==========
top    968 of 969 (99.9%)      357 of 359 (99.4%)      90%
tile   315 of 316 (99.7%)      92 of 93 (98.9%)        90%
=====  ======================  ======================  ==========

Both benches, and the bench of ``9504c0f`` before them, gave the same
figures. Two points are not reached. The ``default`` item of the slot-kind case in
``lane_select.sv`` (line 89) can only be taken by a slot of kind none,
and such a slot marks no candidate row, so the case is never entered with
it. The ``test_mode`` arm of the core reset in ``reset_sync.sv`` (line
25) is taken only in the shift mode, which the bench does not run,
because every functional run holds ``test_mode`` at 0. No coverage
exclusion is used.

5 What sign-off leaves out
==========================

Each check of ``signoff run`` prints a note where it leaves something
out or estimates it. The notes that bear on what this project claims are
listed in the following table, from the tile's sign-off of run 19 and the
top's sign-off of run 20 (``build/signoff/remosaic_*.txt``), with what
covers the part left out, where anything does. A row marked for both
levels was printed by both sign-offs.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - check
     - level
     - note
     - cover
   * - ``rtl``
     - tile
     - One of 16,109 compare points, ``datapath.normalize.frame_carry[24]``
       (the divider's carry for a divisor of one), rests on 20,000 random
       cycles rather than a proof.
     - The bench's ``zeroweight`` and ``workload`` runs pass divisors of
       one through every tile. No proof covers the point.
   * - ``rtl``
     - top
     - 9 of 20,659 compare points rest on 20,000 random cycles rather than
       a proof: ``u_control.u_reg_bridge.reg_rdata[17]``, ``[20]``,
       ``[21]`` and six more that the note does not name.
     - The bench's ``registers`` run reads the register map back over the
       bridge. No proof covers the points.
   * - ``slack``
     - top
     - The tiles are timed by their Liberty views, not flat, and paths
       that touch an SRAM are estimates, since its view is typical only.
     - ``make flat-timing`` times both netlists flat in every mode at SS
       and FF (run 20). Nothing covers the SRAM's own timing.
   * - ``size``
     - top
     - Cells inside the tiles are not counted in the top's cell area.
     - The tile's sign-off counts them.
   * - ``rtl``, ``equiv``
     - both
     - The netlists are compared with ``scan_en`` and ``test_mode`` at 0
       only, and ``scan_out`` is not compared.
     - The scan shift simulation (``scripts/scan_shift_sim.sh``) shifts
       every chain of the routed netlists. The test-mode path of the core
       reset and the capture logic are not compared with the RTL.
   * - ``crossings``
     - both
     - The shift mode is not searched, paths along the chains are not
       searched, and an input that the SDC times against a clock is taken
       as synchronous unless a crossing names it.
     - Shift and capture paths are timed in sign-off and flat timing.
       ``rst_n`` and ``reg_rst_n`` are taken as synchronous inputs here;
       each passes a two-flop synchronizer outside test mode.
   * - ``lvs``
     - both
     - ASAP7 has no LVS deck. The GDS's metal and vias are traced to the
       cells' pins, and no device is extracted. At the top the tiles are
       traced to their pins and not inside, and the SRAMs are taken as
       their LEF pins.
     - The tile's own sign-off traces the tile. Nothing covers the SRAM.
   * - ``drc``
     - both
     - The deck runs on a sample of windows (tile 36 of 98, top 350 of
       1,746), and markers in rules that stock blocks break too are not
       judged (370,305 at the top, in 17 rules).
     - None beyond other draws with ``--seed``.
   * - ``power``
     - both
     - Activity comes from a run without cell delays, so glitch power is
       left out. The SRAMs carry no power and are taken at 3.5 mW each.
       At the top each tile counts with the 20.2 mW of its own run.
     - The top's power and IR drop are estimates.
   * - ``ir``
     - tile
     - Static, with ideal supplies at the tile's M6 pins.
     - The tile's drop is added to the top's (``doc/ir_hotspots.rst``).
   * - ``ir``
     - top
     - Static, with ideal supplies at the 348 VDD and 328 VSS points of the
       bump map.
     - None: the drop ahead of the bumps (package and bumps) and the
       dynamic drop are not analysed. The tile's drop is added to the
       top's in ``doc/ir_hotspots.rst``.
   * - ``electrical``
     - both
     - Neither Liberty nor the SDC limits fanout.
     - None.
   * - ``routing``
     - both
     - Nets with a non-default rule are held to the LEF's spacing, not to
       the rule's.
     - None.
   * - ``coverage``
     - tile
     - 8 points in constant functions, or in code that constants switch
       off, are not counted.
     - None.
   * - ``bench``, ``coverage``
     - tile
     - The tile is tested through the top, as its eight instances.
     - None.
   * - ``corners``
     - both
     - One set of RC rules serves the slow and the fast corner.
     - None.
