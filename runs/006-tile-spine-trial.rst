.. ============================================================================
.. 006-tile-spine-trial.rst : window spine of the tile, tried to global route
.. ============================================================================

=========================================
Run 6: trial of the tile's window spine
=========================================

1 Design
========

The plan lays the tile out with the window as a north to south spine down
the middle, half of the lanes on each side and the accumulator and
reciprocal in the south part, so that the window-to-lane wiring of DR-12
runs across the long side. The flow's own placement (run 1) has no such
guidance. It puts the window and the lane selection in the north half and
the lanes in the south half, and it routed globally without overflow.

This run tried the spine on the same tile database (``3_pdn.odb`` of the
flow's run that gave the figures in section 3). Private copies of
``flow/globalplace.tcl``, ``flow/place.tcl``, ``flow/cts.tcl`` and
``flow/route.tcl`` (``ROUTE_STAGE=global``) were run in a folder under
``build/``, unchanged except for the work folder and the regions below,
with 4 threads. The committed flow was not changed.

2 Regions
=========

Each unit was found by its hierarchical instance names and put in an
``odb`` group with a region of type SUGGESTED. The units are listed in
the following table.

==========  ====================================================  ========  =========
unit        instances                                             cells     area um2
==========  ====================================================  ========  =========
spine       ``window/*``, ``selection/*``, ``target/*``           14,693    2,293.1
west        ``datapath/lanes[0..2]*``                             6,783     885.2
east        ``datapath/lanes[3..5]*``                             6,783     885.2
south       ``datapath/accumulate/*``, ``datapath/normalize/*``   3,871     548.7
none        configuration, sequencer, slot table, top-level       2,069     350.2
==========  ====================================================  ========  =========

A spine a third of the tile wide cannot hold its unit. The window and the
selection muxes are 46% of the cell area, so a 21.9 um spine over the
north two thirds would need 119% utilization. Each region was therefore
sized for its own cells at the tile's mean utilization of 57.3%, which
gave the boxes below (core coordinates in um, core 1.08 to 66.852 by 1.08
to 132.84). The cells of no unit and the port buffers go to a 2.16 um band
under the pins and to two 2.03 um gaps beside the spine.

==========  ===============  ===============  ===========
unit        x                y                utilization
==========  ===============  ===============  ===========
west        1.08 to 14.53    15.66 to 130.68  57.2%
spine       16.58 to 51.41   15.66 to 130.68  57.2%
east        53.41 to 66.85   15.66 to 130.68  57.2%
south       1.08 to 66.85    1.08 to 15.66    57.2%
==========  ===============  ===============  ===========

The spine is 35 um wide, about half of the core, not a third. The south
unit needs a band of 14.6 um, not a third of the height.

The global placer does not treat a SUGGESTED region as soft. It places
each group in its own pass with the region as its whole area, and it
blocks every region for the ungrouped cells, of which 136 of 2,265 still
ended with their centre inside one. Every grouped cell ended inside its
box, so no fence (EXCLUSIVE) run was needed. The placer's lines and the
trial script's count were the following.

.. code-block:: text

   [INFO GPL-0014] Region name: spine_spine.
   [INFO GPL-0015] Region area:                  4006.147 um^2
   [INFO GPL-0019] Utilization:                    61.027 %
   spine: spine  100.0 % of 13458 cells inside
   spine: west   100.0 % of 6564 cells inside
   spine: 136 of 2265 cells of no unit lie inside a region

The groups and regions were removed after global placement, before scan
stitching, so that the buffers of later repair and legalization were
free to go anywhere. Legalization moves cells only locally, so the layout
of the units was kept (``doc/images/tile_spine_place.png``). In that
picture the window is orange, the selection blue, the lanes olive, pink
and red on the west side (lanes 0, 1, 2) and grey, purple and brown on
the east side (lanes 5, 3, 4), the accumulator dark blue, the reciprocal
green and the port buffers and other top-level cells cyan.

3 Results
=========

The trial is compared with the flow's own run on the same database in the
following table. Slack is at SS for setup and at SS and FF for hold, with
the flow's placement and global-route parasitic estimates. The last
column is the second trial of section 4.

==========================================  ===============  ===============  ===============
figure                                      flow             spine            per-lane spine
==========================================  ===============  ===============  ===============
placed HPWL after legalization              148,869 um       167,997 um       183,228 um
placer's weighted routing congestion        0.661            0.905            0.831
placer's routing overflow                   0.024            0.749            0.087
setup WNS after placement (ideal clock)     +6.4 ps          +3.1 ps          -1.1 ps
setup WNS after clock tree                  +7.9 ps          +10.5 ps         +4.6 ps
hold WNS after clock tree, SS / FF          +22.7 / +9.7     +16.5 / +8.9     +17.1 / +10.4
hold buffers inserted at clock tree         2,485            2,056            2,143
setup WNS at global route                   +10.4 ps         +1.0 ps          +5.5 ps
setup TNS at global route                   0                0                0
hold WNS at global route, SS / FF           +28.5 / +11.0    +16.0 / +11.0    +23.4 / +11.0
global route overflow                       0                0                0
global route wire length                    260,129 um       273,546 um       294,431 um
M2 usage                                    56.2%            53.7%            53.5%
M3 usage                                    48.1%            52.0%            54.9%
M4 usage                                    29.1%            27.9%            31.4%
M5 usage                                    22.6%            29.3%            36.2%
M6 usage                                    3.4%             4.9%             7.6%
gcells over 100% of raw tracks, M2          56               162              145
gcells over 100% of raw tracks, M3          98               182              161
gcells over 100% of raw tracks, M4          35               4                9
clock insertion at SS                       354.9 ps         377.2 ps         371.3 ps
cell area                                   5,503.3 um2      5,436.2 um2      5,507.6 um2
==========================================  ===============  ===============  ===============

The router's own report of the trial reads as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              142866         76671           53.67%             0 /  0 /  0
   M3              285757        148554           51.99%             0 /  0 /  0
   M4              213657         59520           27.86%             0 /  0 /  0
   M5              229854         67232           29.25%             0 /  0 /  0
   M6              160542          7853            4.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 273546 um

The spine routes without overflow, as the flow's placement does, but it
needs more wire and more vertical tracks. The wire grows by 5%, and the
demand on the vertical layers M3 and M5 rises by 8% and 30%, which is the
resource that DR-12 counted as short. Only the horizontal layers M2 and
M4 are slightly relieved. The guide map
(``doc/images/tile_spine_congestion.png``) has its hot gcells inside the
spine, densest along its two long edges, and a smaller patch under the
pins in the north-west corner. The flow's map has its worst patch under
the pins and the rest spread over the lanes in the south half.

The cause is visible in the placement picture. Inside each side region
the three lanes are placed in interleaved patches along the whole 115 um
height, so every lane's wiring runs north to south, and the weights and
products of all six lanes then run down to the accumulator in the south
band. The selection muxes fill the spine with the window, so the 600
selected patch and raw bits leave the spine at every height.

The setup slack at global route fell from +10.4 ps to +1.0 ps, under the
flow's 10 ps repair margin. The worst path is ``rst_n`` into the curve
register ``configuration/curve[38]``. The 128 curve registers belong to
no unit and lie on average 80 um south of the ``rst_n`` pin. Hold was met
at both corners.

4 Per-lane regions
==================

A second trial gave each lane a region of its own, a third of its side's
height, with lanes 0 to 2 from north to south on the west side and lanes
3 to 5 on the east side. The spine and south regions were unchanged. Each
lane then stays in one block. The placer's congestion estimate and the
setup slack improve on the first trial, but the routed figures are worse
again. The wire grows by 13% over the flow's, and M5 demand by 61%. The
extra demand is vertical, which points to the results of the northern
lanes running down to the south band. Setup at global route was
+5.5 ps, with the worst path from the ``col_white`` input port.

On these figures neither form of the spine gives a routing gain over the
flow's own placement, which stays ahead on wire length, on the vertical
layers and on setup slack. The committed flow was left as it is.

5 Not checked
=============

The trial stopped at global route. Detailed route, extraction, the final
stage and sign-off were not run, so there is no DRC count, extracted
timing, IR drop or power for the spine. Fences, another size of the spine
and unit sets other than the two above were not tried. The
scan chains were stitched by the flow's own script and not simulated.

The placement picture is of the placed database ahead of the clock tree.
``scripts/layout_picture.py`` numbers its layers from 1 and draws the die
outline on layer 100, so a database with more than 99 units (the clock
tree's buffer names add several hundred) paints the whole die in one
colour. The congestion map is of the globally routed database.
