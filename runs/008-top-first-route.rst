.. ============================================================================
.. 008-top-first-route.rst : first clock tree and global route of the top
.. ============================================================================

===================================================
Run 8: first clock tree and global route of the top
===================================================

The top of run 5, with its restitched scan chains, went through the clock
tree and global route (``flow/cts.tcl``, ``flow/route.tcl`` with
``ROUTE_STAGE=global``) on the tile's routed views of run 7. The tree
drives the eight tile clock pins on a balanced trunk that leads the top's
registers by the tile's insertion delay (DR-13), and the SRAM clock pins
hang on buffers of their own beside the register leaves.

.. code-block:: text

   stage                  6_1_grt
   setup wns SS           -240.2 ps
   setup tns SS           -822.8 ps
   hold wns SS            21.8 ps
   hold wns FF            6.1 ps
   overflow               0
   utilization            61.0 %
   slvt cells             21.7 %
   clock insertion        SS 730.8 FF 461.4
   port register offset   49.3 ps over 120 registers
   block clock offset     -16.9 ps

Global route has no overflow, which covers DR-10. The guide-density map
(``doc/images/top_congestion.png``) shows the bus channel at up to 70% of
its raw tracks and the crowding in the SRAM pair channels, where every
read and write register of a pair meets its macros' M4 pins.

The worst setup path runs from a repeater bank at the centre end of the
west group to ``col_raw[21]`` of tile 0, the farthest tile:

.. code-block:: text

   Startpoint: g_group[0].u_repeater/col_raw[21]$_DFF_P_
   Endpoint: u_tile[0].u_tile (rising edge-triggered flip-flop clocked by clk)
    805.8 1674.4 v u_tile[0].u_tile/col_raw[21] (remosaic_tile)
         -240.2   slack (VIOLATED)

The 806 ps is one unbuffered net of about 280 um from the bank's inverter
to the tile pin. Repair at this stage did not buffer the bus nets into the
tile pins. The next run needs buffers on those nets (a maximum wire length
for repair, or buffers placed along the channel by script) before
detailed route. Detailed route, extraction and sign-off of the top were
not run.

The placement stage reported slack through the tiles from the first tile
abstract, whose clock pin carries a ``max_clock_tree_path`` of 6,702 ps,
so paths out of a tile looked met there while they were not. The views of
the routed tile (run 7) used from the clock tree on do not have this
fault, but the placement stage still reads the first abstract.
