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
``remosaic_frame(raw, W, H, phase, curve, shift)`` takes a frame of
``W x H`` raw samples (``W`` in pixels), the PHASE register value, the 16
curve entries and the shift, and returns the ``H x W`` output frame. It
works on whole planes, one candidate offset at a time, and computes a
1,536 x 16 frame in about 0.1 s.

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
=========================  ==========================================================

``python3 model/remosaic_model.py --fallback-table`` prints the table of
section 2.7 in the layout of the specification. The printed table and the
specification's table are identical line by line.

1.1 Unit checks
---------------

``model/test_model.py`` holds the model's own checks. It runs with
``python3 -m pytest model/test_model.py`` and gave 27 passed in 0.6 s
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
=========================================  ================================================================

The scalar reference in the test file is written separately from the
model, with the padding table and the formulas taken one row at a time.
Three faults were put into a scratch copy of the model to see the checks
fail. Rounding dropped from the row 0 rule failed 6 checks, the fallback
tie order changed from ``dy`` first to ``dx`` first failed 3, and a wrong
raw source for ``x = -5`` failed the 4 padding index checks only.

1.2 Findings
------------

The reciprocal of section 2.6 leaves the scaled product below the exact
quotient by at most 0.319 LSB (at ``wsum = 5,316``). The 0.37 LSB of the
specification is the same bound taken at 24 slots of full weight
(1023 x 6120 / 2^24). The output is therefore the rounded quotient or one
less. In the generated cases 2,287 of 39,672 pixels with a nonzero
``wsum`` are one less, so the cases tell the specified reciprocal from an
exact divider.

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
``NAME.exp.hex``   expected output samples, 3 hex digits a line, all frames in raster order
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
22..23   zero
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
8      INJECT_TLAST     TLAST set on line 2 beat 3, cleared on the last beat of line 5
9      INJECT_TUSER     TUSER set on line 4 beat 7 and on line 6 beat 0
10     INJECT_SOF       three beats without TUSER ahead of the frame's first beat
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
12, 5, 0 and the steep curve 200, 120, 70, 40, 24, 14, 8, 5, 3, 2, 1, 1,
0, 0, 0, 0. A commit of 0 with the reset curve relies on the curve that a
core reset restores.

============  ======  ====================  =============  ==================  ========  ======  =========================================================
case          frames  W x H                 PHASE          curve, shift        commit    flags   covers
============  ======  ====================  =============  ==================  ========  ======  =========================================================
workload      1       1536x16               00             all 255, 0          1         0x001   power virus, full-scale random raw, throughput figure
natural       2       96x24, 96x24          00, 16         reset 6, soft 4     0, 1      0       synthetic scene with gradients, edges, texture and
                                                                                                 noise, reset curve then a committed one
stalls        1       48x16                 00             reset, 6            0         0x006   random raw under gaps on both streams
geometry      4       48x16, 72x17,         08, 1D, 22,    soft, 7             1, 0,     0       stripe widths and heights, every CFA_X, every CFA_Y,
                      120x19, 48x31         37                                 0, 0              both Bayer bits, random raw with flat patches
registers     2       48x16, 48x16          06, 3D         steep 4, soft 5     1, 1      0x010   register map and shadowing, two phases and curves
resets        2       48x16, 48x16          23, 11         soft 7, steep 3     1, 1      0x020   frames replayed after each reset alone
errors        1       48x16                 00             reset, 6            0         0x700   framing by beat count under protocol errors
zeroweight    4       48x16 each            0D, 12, 24,    all 0, 0            1, 0,     0       every output is its fallback sample, all four
                                            3B                                 0, 0              BAYER_X and BAYER_Y values, all 48 table entries
bist          1       48x16                 00             reset, 6            0         0x040   frame after BIST and a core reset, reset curve
flush         1       48x16                 19             reset, 6            0         0x008   output held through the end-of-frame flush
window        1       96x16                 00             255 then 0, 0       1         0       one equal patch at ``dx = -4``, 87 targets on all
                                                                                                 eight tiles
============  ======  ====================  =============  ==================  ========  ======  =========================================================

The eleven cases hold 45,696 pixels. The ``workload`` case holds 24,576
of them.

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

2.4 Generator checks
--------------------

The generator refuses to write when one of its own checks fails. It
checks that every ``zeroweight`` output is the raw sample at the offset of
the fallback table, with the padding of section 2.3, and that the four
frames reach all 48 table entries. It checks that every ``window`` target
has exactly one candidate of full weight, at ``(-4, dy)``, and at least
three targets on each tile. It checks the framing of the ``errors``
stream and that the ``natural``, ``geometry``, ``registers`` and
``resets`` frames have at least 50 distinct weight sums and no more than
half of their pixels at zero weight. An earlier choice of zero-weight
phases reached only 32 table entries and was refused by the generator.
