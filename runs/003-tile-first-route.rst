.. ============================================================================
.. 003-tile-first-route.rst : first clock tree and routing of the tile
.. ============================================================================

===========================================
Run 3: first clock tree and route of the tile
===========================================

The placed tile of run 1 went through the back end: clock tree with M5
wire estimates, port budgets read again after the tree, setup repair at
SS and hold repair at SS and FF, global route on M2 to M6, detailed route,
fill and the final stage with RCX extraction (``make final-tile``).

The first global route read a setup miss of 40.4 ps, because the hold
buffers that repair added after the setup pass lengthened setup paths.
The repair now alternates setup and hold until both are met, which gave
+10.4 ps setup and +11.0 ps hold at FF at global route, with no overflow.

.. code-block:: text

   stage                  6_1_grt
   setup wns SS           10.3 ps
   hold wns FF            6.0 ps
   overflow               0
   clock insertion        SS 383.2 FF 213.0

After detailed route the stage's own report, which still used the flow's
wire estimate, read a hold miss of 70 ps at SS. The final stage reads the
extracted parasitics and gives the figures below, and sign-off (run 4)
agreed within 3 ps.

.. code-block:: text

   stage                  7_final
   setup wns SS           13.5 ps
   hold wns SS            16.4 ps
   hold wns FF            0.7 ps
   drc                    0
   slvt cells             22.2 %
   clock insertion        SS 333.1 TT 240.6 FF 188.9
   port register offset   33.8 ps over 642 registers
   clock slew TT          36.6 ps

The guide-density map of the global route (``doc/images/tile_congestion.png``,
``scripts/congestion_map.py``) shows a mean demand of 41% of the raw M2
tracks and 44% of M3, with 124 gcell layers over 100% on M2 to M4 where pin
access crowds; the router, which counts its own layer adjustments,
reported no overflow. The hold margin at FF is thin, so the tile keeps
11 ps of hold margin in repair for flat timing at the top.
