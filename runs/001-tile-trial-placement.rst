.. ============================================================================
.. 001-tile-trial-placement.rst : first placement of the full tile
.. ============================================================================

=================================
Run 1: trial placement of the tile
=================================

The full tile (LANES = 6) was synthesized and placed with the project's
floorplan, power grid, scan replacement, global placement with scan
stitching, and detailed placement with repair (``make place-tile``).

The synthesized netlist has 38,517 cells, 5,445 flip-flops and 46 clock
gates. Scan replacement gives a cell area of 4,962 um2, which at the
starting utilization of 58% and an aspect of 1 to 2 makes the die
67.968 x 133.920 um. The plan's 58 x 116 um assumed 24,000 cells.

The placed tile reads as follows.

.. code-block:: text

   utilization  58.4 %
   instances    34673
   Design area 5060 um^2 58% utilization.
   worst slack max 6.4
   tns max 0.0

The worst path is ``rst_n`` into the synchronous reset of the pixel
sequencer, on the 560 ps input budget that the top leaves. Slack is
measured with an ideal clock and placement parasitics only.

An earlier attempt crashed (openroad exit 139) in ``repair_design`` after
the scan chains had been stitched in the same session as timing-driven
global placement. Repair was moved into the next stage, after which the
run completed.

The placement picture (``doc/images/tile_place.png``) shows the window and
the lane selection in the north half and the lanes in the south half,
not the planned spine of the window between two lane columns. The tile
routed globally with no overflow (run 3), so the spine of DR-12 was not
needed for routability at this size, but it was not built either. This
is listed as open in the README.
