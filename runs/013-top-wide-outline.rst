.. ============================================================================
.. 013-top-wide-outline.rst : the top at 5.5 to 1 with the pad feed model
.. ============================================================================

==================================================
Run 13: the top at 5.5 to 1, routed to its hold ECO
==================================================

Run 11 missed six sign-off items at the top. This run rebuilt the top from
its floorplan on the frozen RTL of f8c9392 and on the routed tile's views,
with one fix for each cause that run 11 showed. The changes are listed in
the following table.

====================  =========================================  ===========================================
item                  cause in run 11                            change in run 13
====================  =========================================  ===========================================
outline               870.912 um wide, 5.0 to 1                  960.768 um, 5.5 to 1 (167,837 um2 against
                                                                 168,000); the 90 um go to 20 um pair
                                                                 channels and 19 um gaps between the pairs
IR drop               VDD 2.51% in the channel of SRAM pair 1    M8 and M9 straps at a 5.4 um pitch in place
                                                                 of 7.2 um (59% of each layer); bump pads
                                                                 fed as described below
clock entry           ``clk`` 135 um east of the middle, eleven  ``clk`` at the middle of the north edge
                      repeaters to the tree root
port skew             repair cloned the capture clock gate, and  no clone of a clock gate at placement
                      its nine registers arrived late            (``keep_clock_gates``)
hold                  -21.1 ps at FF on scan inputs behind the   the clone is gone; a hold ECO on the routed
                      clone; the ECO did not finish              database with bounded fill handling
LVS                   three shorts into tiles 1, 4 and 7         the floorplan reads the routed tile's LEF
====================  =========================================  ===========================================

The tile was not rebuilt. Its database of run 10 was signed off again
with the outline goal of the new limits (``die_area_um2`` at most 9,180
um2, the tile's 9,102.3 um2), which gave SIGNOFF PASS with 28 checks
passed and the same figures as run 10.

1 Bump feed model
=================

The drop map of run 11 showed VDD at about twice the VSS drop all over
the die, not only at the hot spot. The current file of the analysis had
8.8 mA on the M9 segments next to each VDD feed point against 3.0 mA for
VSS. Each feed point sat at the bump's centre line on an M9 strap, and on
VDD that point lay 1 to 3 um from the nearest VDD M8 strap, so the whole
current of the bump ran along 1.6 um of thin M9 before it could spread.
The bump's 16 um pad, however, lands on the strap over 16 um of its length.
``scripts/bump_map.tcl`` now feeds each covered strap at the centre line
and at every M8 strap of the same net that crosses it under the pad.

Run 11's own database was analysed again with only that change
(``signoff run --only ir``, 539 s):

.. code-block:: text

   VDD  Worstcase IR drop: 8.50e-03 V  Percentage drop  : 1.21 %
   VSS  Worstcase IR drop: 7.52e-03 V  Percentage drop  : 1.07 %

============  =================  ================
rail          run 11, one point  run 11, pad model
              a strap            (174 VDD and 186
              (58 VDD, 56 VSS)   VSS points)
============  =================  ================
VDD           2.51%              1.21%
VSS           1.54%              1.07%
============  =================  ================

The worst VDD point stays at ``u_gearbox/wire17069`` (379.4, 41.3) um.
With the 5.5 to 1 outline there are 19 x 3 bumps (29 VDD and 28 VSS) and
348 VDD and 328 VSS feed points.

2 Placement, clock tree and global route
========================================

The three stages ran at 8 threads on the netlist of run 11. Their stage
reports are summarized in the following table.

=========================  ============  ============  ============
figure                     placement     clock tree    global route
=========================  ============  ============  ============
setup WNS, SS              +3.3 ps       +13.0 ps      +5.4 ps
hold WNS, SS / FF          ideal clock   +31.7 / +18.3 +20.8 / +8.7
utilization                55.2%         56.2%         56.5%
cell area                  \-            5,764 um2     6,204 um2
SLVT share                 \-            17.0%         16.3%
clock insertion, SS / FF   \-            659.7 / 395.4 684.3 / 409.6
port register offset       \-            22.7 ps       49.7 ps
block clock offset         \-            7.6 ps        21.9 ps
overflow                   \-            \-            0
=========================  ============  ============  ============

Placement cloned no clock gate. The clock pin at the middle of the edge
took the insertion at SS from 666.8 ps (run 12) to 659.7 ps only, because
the register tree's root stands at (327.1, 92.9) um, 150 um west of the
pin, and six repeaters still carry the clock to it (142 ps at FF from the
pin to the root). The rest of the insertion is the tree balancing the
top's registers to the tiles' registers, which sit 292 ps (SS) behind
their clock pin.

The port register offset rose from 22.7 ps after the clock tree to
49.7 ps at global route, over the limit of 47.15 ps (5% of 943 ps). All
of the worst registers are the register file's ``access_wdata`` bits,
which start scan chains from ``scan_in``. The clock path at FF shows the
cause:

.. code-block:: text

   313.7 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)
   329.1 ^ u_control/u_reg_file/wire24261/Y (BUFx16f_ASAP7_75t_SL)
   350.9 ^ u_control/u_reg_file/u_capture_gate/wire24289/Y (BUFx6f_ASAP7_75t_SL)
   369.2 ^ u_control/u_reg_file/u_capture_gate/wire24288/Y (BUFx6f_ASAP7_75t_SL)
   405.0 ^ u_control/u_reg_file/u_capture_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   488.7 ^ u_control/u_reg_file/access_wdata[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The capture gate stands at (112.7, 143.1) um near the register port on the
west edge, and the leaf that clocks it lies 60 um east. The clock-net
repair after the tree put two repeaters on that wire, which the tree had
balanced as a plain wire, so the gate's registers arrive 79 ps after the
mean at FF.

3 Clock gate buffers (run 13b, rejected)
========================================

A first fix gave every clock gate on the ``clk`` tree a buffer of its own
beside its clock pin, fed from the net above the nearest ungated register
leaf, as the SRAMs are fed. The clock tree stage of that trial put the
gates far too early:

.. code-block:: text

   stage                  5_cts
   setup wns SS           -63.7 ps
   hold wns FF            -6.4 ps
   port register offset   167.0 ps over 120 registers

The net above a leaf is often a trunk net of the tree, 100 ps or more
ahead of the leaves, so the change was taken out. An earlier version of
the same trial also moved ``reg_clk``'s read gate onto ``clk`` (-1,823 ps),
which the final version excluded. The fix moved into the hold ECO, which
measures the lateness of each gate's port registers on the routed database
and moves only those gates up their own clock path, by the delay that the
extracted timing shows.

4 Detailed route and final stage
================================

Detailed route took 50 minutes at 8 threads (peak 30.8 GB) and ended with
no violation. The final stage took 7 minutes, of which the row-fill check
and the reports are most. Its report:

.. code-block:: text

   stage                  7_final
   setup wns SS           1.0 ps
   hold wns SS            16.0 ps
   hold wns TT            2.7 ps
   hold wns FF            -5.5 ps
   drc                    0
   logic cells            34053
   cell area              6204.4 um2
   utilization            56.5 %
   slvt cells             16.3 %
   clock insertion        SS 622.8 TT 465.2 FF 376.4
   port register offset   45.5 ps over 120 registers
   block clock offset     56.9 ps
   clock slew TT          58.5 ps

Extraction took 4.8 ps of setup and 14.2 ps of hold at FF from global
route, as in run 11 (14.8 ps). The 20 ps of hold margin that global route
asked for was not reached there (+8.7 ps at FF), because the repair stops
where a hold buffer would cost setup.

5 Sign-off of the final database
================================

``signoff run`` read run 13's ``7_final`` database (before any hold ECO)
with the top's configuration pointed at it. The groups that finished before
the machine was replaced gave the following results.

=================  =======  ==================================================
check              result   figure
=================  =======  ==================================================
lvs                pass     no short; the three shorts of run 11 into tiles
                            1, 4 and 7 are gone with the routed tile's LEF
macros             pass     the routed tile's LEF and GDS
ir                 pass     VDD 0.86% at ``u_tile[3]``, (266.2, 72.1) um;
                            VSS 0.97% at ``u_tile[6]``, (846.6, 71.7) um,
                            against 2.0%
clocks             pass     port skew within 47.15 ps
slack              fail     hold -5.5 ps at FF
=================  =======  ==================================================

Lock, size, placement, structure, design, equiv, grid, crossings,
parasitics, electrical, corners, power, constrained, exceptions, sdc, rtl,
coverage, bench, routing and gatesim passed as well. The drc, mutants,
levels and record checks had not ended when the machine was replaced, and
their results are lost. The hold misses at FF were the following:

.. code-block:: text

   -5.5  u_bank/g_buffer[0].word[72] -> g_group[1].u_repeater/cfg_addr[4] SI
   -1.7 to -1.0  scan_in[4], [6], [9], [11] -> u_reg_file/read_data SI

All of them are scan hops (SI pins), which can take delay without costing
a functional path. The build folder was lost with the machine, so the hold
ECO of this run did not run. Run 14 repeats the whole flow from an empty
build folder and runs the ECO (``runs/014-clean-signoff.rst``).
