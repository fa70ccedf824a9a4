.. ============================================================================
.. 012-top-routed-tile-views.rst : top placed on the routed tile's views
.. ============================================================================

===================================================
Run 12: the top placed on the routed tile's views
===================================================

Run 11 laid the top out with the abstract of the tile's placement, which
left the tile's edge band unobstructed and gave three LVS shorts into the
tiles, and whose timing view hid the paths out of a tile at placement.
From this run on the top's floorplan reads the routed tile's LEF and slow
view (``build/remosaic_tile/views``), and global route keeps 20 ps of hold
margin, since extraction cost 14.8 ps of hold in run 11. The top was taken
from its floorplan through global route on the netlist of run 11. Its
detailed route, the final stage and sign-off were not run in this
revision.

Placement now reads the tile's routed timing and is met at SS:

.. code-block:: text

   ==== place
   utilization  60.7 %
   worst slack max 2.1
   tns max 0.0

   Startpoint: g_group[1].u_repeater/cfg_addr[1]$_DFF_P_
   Endpoint: u_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
    626.1  728.6 v u_tile[7].u_tile/cfg_addr[1] (remosaic_tile)
            2.1   slack (MET)

The worst path runs from a repeater bank to the farthest tile's
configuration port, on a bus net that global route then cuts into
repeated pieces.

The clock tree kept 20 ps of hold margin as well. Its stage report:

.. code-block:: text

   stage                  5_cts
   setup wns SS           11.0 ps
   hold wns FF            17.8 ps
   slvt cells             17.2 %
   clock insertion        SS 666.8 FF 399.0
   port register offset   22.9 ps over 120 registers
   block clock offset     15.6 ps

The first global route stopped on four slew violations, with setup at
+4.9 ps, hold at +15.6 ps at FF and no overflow. All four lay on the nets
of two hold buffers in the line-buffer bank (``u_bank/hold21399`` at 403
ps against 320), whose loads were near but whose delay cells are too weak
for the wire. The far-load split found no far load there, so it now puts
a buffer half way to all the loads of such a net.

Global route was then run again from the clock tree and passed:

.. code-block:: text

   split_far_loads: u_bank/net21399, 1 loads to the all behind split_buffer_1 at (409.4, 83.7)
   split_far_loads: u_bank/net21448, 1 loads to the all behind split_buffer_2 at (408.1, 78.4)

   stage                  6_1_grt
   setup wns SS           4.9 ps
   hold wns SS            25.8 ps
   hold wns FF            15.6 ps
   overflow               0
   logic cells            33213
   cell area              5959.6 um2
   utilization            62.1 %
   slvt cells             16.5 %
   slew and cap pins      0
   clock insertion        SS 699.2 FF 419.6
   port register offset   25.6 ps over 120 registers
   block clock offset     22.9 ps

Against run 11 at the same stage, the figures compare as follows.

=========================  ==============  ==============
figure                     run 11          run 12
=========================  ==============  ==============
placed setup, SS           +4.1 ps         +2.1 ps
global-route setup, SS     +11.2 ps        +4.9 ps
global-route hold, FF      +6.0 ps         +15.6 ps
cell area                  5,649 um2       5,960 um2
SLVT share                 18.5%           16.5%
block clock offset         -50.4 ps        22.9 ps
=========================  ==============  ==============

The larger hold margin cost 311 um2 of cells and 6 ps of setup at global
route. Run 11 gained 8 ps of setup from global route to the final stage,
so the routed database should keep a small positive margin, but that is
not measured here. Detailed route, the final stage, the GDS and sign-off
of this run were not done, so the LVS shorts of run 11 are not yet shown
to be gone.
