.. ============================================================================
.. 002-top-trial-placement.rst : first placement of the top
.. ============================================================================

================================
Run 2: trial placement of the top
================================

The top was synthesized with the tile as a black box (its SS Liberty
abstract from run 1) and placed with the eight tiles, the ten SRAMs in
five mirrored pairs and the bus channel (``make place-top``).

The top's own logic is 21,283 cells with 4,935 flip-flops. The die is
870.912 x 174.690 um, an aspect of 5.0 to 1 against the requirement's
5.5 to 1, because the tile came out 27% larger than planned and the bus
channel adds 32 um of height.

.. code-block:: text

   utilization  60.7 %
   instances    29383
   Design area 90906 um^2 61% utilization.
   worst slack max 4.0
   tns max 0.0

Slack is measured with ideal clocks, with the tile's abstract from a
placed, not routed, tile, so paths through the tiles are estimates.
Global routing of this placement gave no overflow at 8.3% usage. The
scan stitcher built 16 chains of about 3,024 flip-flops with one lockup
latch.

The picture (``doc/images/top_place.png``) shows the output unit north of
the SRAM row, next to the tiles' ``pix_*`` pins, rather than in the south
band over the ``m_axis_*`` pins. The outputs still met their budget at
placement.
