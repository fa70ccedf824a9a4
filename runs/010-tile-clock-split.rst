.. ============================================================================
.. 010-tile-clock-split.rst : tile rebuilt with a second clock-net split
.. ============================================================================

==================================================
Run 10: tile rebuilt with a second clock-net split
==================================================

Run 7 left the tile's clock slew at 56.2 ps against the limit of 60 ps at
TT, and a rebuild with the repair margins of the back end (slew and
capacitance repaired 20% and 10% below the Liberty limits, 16 ps of hold
margin) showed a leaf whose sinks were spread out at 69 ps once extracted.
The tree stage now splits clock nets longer than 60 um once more after
the tree is built (``repair_clock_nets -max_wire_length``). The tile was
taken from its placement of run 7 through the tree, routing and the final
stage, and signed off with ``--record``.

.. code-block:: text

   SIGNOFF PASS remosaic_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The figures of the two runs are listed in the following table.

=========================================  ===============  ===============
figure                                     run 7            run 10
=========================================  ===============  ===============
setup slack, func, SS                      +28.9 ps         +17.9 ps
hold slack, worst corner (FF)              +7.5 ps          +9.7 ps
cell area                                  5,503 um2        5,649 um2
power, workload, TT                        20.06 mW         20.20 mW
clock slew at TT (limit 60 ps)             56.2 ps          49.4 ps
clock insertion SS / TT / FF               \-               301.5 / 223.5 / 179.4 ps
IR drop, worst rail (limit 0.4%)           0.220%           0.215%
coverage, lines / branches                 99.7% / 98.9%    99.7% / 98.9%
mutants                                    29 of 30         29 of 30
=========================================  ===============  ===============

The bench of this run is the top's bench at commit f97da6c, with the
stripe overlap and the committed curve bank in the top RTL, so the tile
was tested where it stands under the new cases too.

The IR hot spots lie at the clock buffers in the north-west corner, where
the window's skew register and its leaves sit:

=====  ======================================================  ========  ======
rail   worst point                                             drop      share
=====  ======================================================  ========  ======
VDD    window skew buffer, (8.9, 126.6) um                     1.50 mV   0.215%
VSS    window clock leaf, (13.8, 119.3) um                     1.40 mV   0.200%
=====  ======================================================  ========  ======

Setup lost 11 ps against run 7, mostly on the larger hold and slew repair,
and stays positive at every corner. The detailed-route stage, the final
stage and the views were not changed by the later global-route fix of run
11, which only acts when electrical violations remain, and the tile has
none.
