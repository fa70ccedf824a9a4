.. ============================================================================
.. 007-tile-signoff.rst : the tile signed off
.. ============================================================================

===========================
Run 7: the tile signed off
===========================

The tile was placed again on the die rounded to the top's track grid
(67.968 x 133.920 um), with its scan ports buffered by the flow, and
taken through clock tree, routing and the final stage. Its views were
written one corner a session. ``signoff run signoff/remosaic_tile.toml
--record`` then passed every check.

.. code-block:: text

   SIGNOFF PASS remosaic_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The figures of that run, which ``runs/signoff.csv`` holds, are listed in
the following table against run 4.

=========================================  ===============  ===============
figure                                     run 4            run 7
=========================================  ===============  ===============
setup slack, func, SS                      +16.7 ps         +28.9 ps
hold slack, worst corner                   +0.7 ps          +7.5 ps
cell area                                  5,436 um2        5,503 um2
power, workload, TT                        19.93 mW         20.06 mW
clock slew at TT (limit 60 ps)             36.6 ps          56.2 ps
failed checks                              4                0
=========================================  ===============  ===============

The two failures of run 4 that concerned the layout went away: the port
buffers now stand at every scan port, and the gate-level runs pass with
the bench fix that arms its checks after the first reset. The ECO stage
written for the port buffers (``flow/eco.tcl``) was therefore not needed
for this database.

The clock slew of 56.2 ps at TT is close to the limit of 60 ps. It is the
first figure to watch if the tile changes.

The IR hot spots under the power virus are listed in the following table.
Both lie within the tile's share of 0.4%, so no fix was made.

=====  ======================================================  ========  ======
rail   worst point                                             drop      share
=====  ======================================================  ========  ======
VDD    clock buffer of the register leaves, (35.3, 79.1) um    1.54 mV   0.220%
VSS    clock buffer of the window, (5.5, 118.8) um             1.44 mV   0.206%
=====  ======================================================  ========  ======
