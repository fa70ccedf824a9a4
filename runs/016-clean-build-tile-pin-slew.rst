.. ============================================================================
.. 016-clean-build-tile-pin-slew.rst : both levels from an empty build
.. folder, with a slew limit on the tile's view inputs
.. ============================================================================

==================================================================
Run 16: both levels from an empty build folder, tile pins limited
==================================================================

The machine of run 15 was replaced, and its build folder was lost. Run 16
is ``make signoff`` (``scripts/signoff.sh``) at commit ecf5c57, at 8
threads, in a fresh clone with an empty build folder: both levels from
synthesis to GDS, the top's two-step ECO, sign-off of both levels and the
project's own checks. Nothing else ran in that build folder while the
build ran, apart from ``signoff run --release`` of the tile (section 2),
which reads and writes only its own output folder.

1 What changed
==============

Commit ecf5c57 takes the place of the ECO edits of commit e79dcdd (run
15, section 4) with two changes in the flow itself.

- The tile's timing views carry a slew limit on every input. The views
  are written by ``write_timing_model``, which writes no
  ``max_transition``, so no session of the top checked the slew at a
  tile pin: run 15's top drove tile pins at up to 1,503 ps against the
  cells' 320 ps, and flat timing missed setup by 147.7 ps behind one of
  them. ``add_input_slew_limit`` (``flow/backend.tcl``) now adds the
  cells' 320 ps to each input of a view after it is written. The top's
  repair from placement on then sees the tile pins, and so does
  sign-off's electrical check, which reads the same views. The procedure
  stops on a view without a time unit (seen on a hand-made Liberty file)
  and on a view that already has a limit. On a small test design whose
  input carried 500 ps, OpenSTA reported the three input pins of the
  view as violations against 320 ps.
- The top's global placement gives each constant load its own tie cell
  (``repair_tie_fanout -separation 0.5``), after the chains are stitched.
  Synthesis leaves one tie cell for each constant, so one TIELOx1 and one
  TIEHIx1 tied the ``tile_index`` bits of all eight tiles across the die.
  Detailed placement legalizes the new cells in the next stage.

2 Tile
======

The tile's stages ran from 23:25 to about 00:15 (50 minutes), at the
same inputs as run 14 except ``flow/backend.tcl``, whose new procedure
the tile's stages do not call. Its figures equal run 14's: setup +7.4 ps
at SS and hold +9.7 ps at FF in the final stage, 5,649.1 um2 of cells,
21.5% SLVT, no router violation. Each of its three views got the limit
on 437 inputs:

.. code-block:: text

   add_input_slew_limit: 437 inputs of build/remosaic_tile/views/remosaic_tile_slow.lib limited to 320.0 ps

``signoff run signoff/remosaic_tile.toml --release -j 4`` on this tile,
run beside the top's detailed route in its own output folder, gave the
release bars in 31 minutes, with the record compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=9102.3 core_area_um2=8666.1 cell_area_um2=5649.1
     wire_length_um=2.0084e+05 power_mw=20.205 period_ns=0.943
     setup_slack_ns=0.017877 hold_slack_ns=0.009714 timed_endpoints=21792 ...
   SIGNOFF PASS remosaic_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults

3 Top, placement to global route
================================

Global placement added 55 tie cells (33 TIELOx1, 22 TIEHIx1). The stage
reports are summarized in the following table, with run 13's figures of
the same floorplan before the change.

=========================  ==============  ==============  ==============
figure                     clock tree      global route    run 13, global
                                                           route
=========================  ==============  ==============  ==============
setup WNS, SS              +13.0 ps        -2.6 ps         +5.4 ps
setup TNS, SS              0               -5.9 ps         0
hold WNS, SS / FF          +36.8 / +19.1   +42.8 / +18.5   +20.8 / +8.7
cell area                  5,715.1 um2     6,383.5 um2     6,204 um2
SLVT share                 17.1%           16.2%           16.3%
clock insertion, SS / FF   665.2 / 397.2   686.5 / 408.6   684.3 / 409.6
port register offset       33.9 ps         39.4 ps         49.7 ps
block clock offset         -7.7 ps         25.6 ps         21.9 ps
pins over slew or cap      0               0               0
overflow                   \-              0               0
=========================  ==============  ==============  ==============

The tile pins are counted in the slew row from this run on. Global
route's ``repair_design`` found 94 slew violations and 2,043 long wires
and inserted 2,137 buffers in 2,070 nets. The global route stage added
668 um2 of cells, against 440 um2 in run 13; which nets took the extra
buffers was not examined.

4 Top, detailed route and final stage
=====================================

Detailed route took 57 minutes and ended with no violation. The final
stage reported:

.. code-block:: text

   setup wns SS           -4.2 ps
   setup tns SS           -17.1 ps
   hold wns FF            -5.7 ps       (u_tile[3].u_tile/cfg_data[5])
   cell area              6383.5 um2
   slvt cells             16.2 %
   slew and cap pins      6
   clock insertion        SS 618.1 TT 460.7 FF 372.1
   port register offset   40.8 ps over 120 registers
   block clock offset     79.8 ps
   clock slew TT          63.2 ps

The six slew pins are two in ``u_white`` (``_3294_/C`` at 344.8 ps behind
``_3293_``) and four gearbox inputs at 320.0 to 320.2 ps; no tile pin is
among them. The clock slew is over the specification's 60 ps at TT, which
the flow's ECO does not mend. A session on the final database and its
SPEF at TT listed 8 register clock pins over 60 ps, all behind one leaf:

.. code-block:: text

   clkslew: 63.212 {u_bank/g_buffer[4].word[104]$_DFF_P_/CLK} SDFHx1_ASAP7_75t_L
   ...
   clkslew: 61.799 {u_bank/g_buffer[4].prev[3]$_DFF_P_/CLK} SDFHx1_ASAP7_75t_L
   clkslew: 59.55 {u_bank/g_buffer[4].word[68]$_DFF_P_/CLK} SDFHx1_ASAP7_75t_L
   clkslew: 51.94 {u_tile[5].u_tile/clk} remosaic_tile

   Net clknet_4_2__leaf_u_bank/g_buffer[4].read_clk
    Wire capacitance: 10.7-10.7
    Number of loads: 11
   Driver pins
    clkbuf_4_2__f_u_bank/g_buffer[4].read_clk/Y output (BUFx12_ASAP7_75t_L) (473, 34)
   Load pins
    clkload262/A input (BUFx4_ASAP7_75t_L) 0.4-0.6 (472, 36)
    u_bank/g_buffer[4].prev[3]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.4-0.5 (450, 46)
    ...
    u_bank/g_buffer[4].word[68]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.4-0.5 (450, 40)

The leaf's ten registers lie within 8 um of each other, and its BUFx12
stands 24 um east and 14 um south of them, so the slew comes from the
leaf's wire, not from its driver's strength. The ECO's first step
(``flow/top/eco_route.tcl``) now moves a leaf buffer or inverter that
drives a register clock pin over 56 ps at TT to the centre of its loads,
and places it there like a new cell, before the top is routed again. This
change came after the run had started, so it is not in run 16's ECO.

5 Top ECO
=========

The ECO's first step (``flow/top/eco_route.tcl`` of commit ecf5c57)
reported:

.. code-block:: text

   eco route: before, setup -4.2 ps, hold -5.7 ps
   eco: clk reference at FF: this session's 400.0 ps, alone u_fifo/g_entry[38].data[4]$_DFF_P_/CLK at 372.1 ps, difference 27.9 ps
   eco route: 10 hold endpoints more than 10 ps under zero as sign-off counts port paths
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco route: 2153 cells added
   eco route: 1 cells upsized, 2 slew and capacitance pins
   eco route: 10199 fill cells taken out for 2154 new cells
   eco route: wires of 33474 nets destroyed, 2154 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.
   eco route: after, setup -50.8 ps, hold 18.9 ps, 4 slew and capacitance pins

The difference between this session's port reference register and
sign-off's was 27.9 ps at FF, against 11.7 ps in run 15, so
``repair_timing -hold`` ran with a margin of 35.9 ps for every endpoint.
It reported 22 hold buffers, but a session that listed the cells made by
it on the same database counted 2,147 HB4xp67 cells and 6 BUFx2 cells,
all new names, in front of 2,297 endpoints; the 10 deep misses were all
that needed them. They cost setup: the route ended at -50.8 ps, which the
second step's swaps brought back:

.. code-block:: text

   eco hold: 35 setup and slew swaps, setup 5.8 ps, hold 18.9 ps, 0 slew and capacitance pins, SLVT 15.3%
   eco hold: 1 threshold swaps, hold 18.9 ps, setup 5.8 ps
   eco hold: 0 hold swaps taken back for slew, hold 18.9 ps, 0 slew and capacitance pins

Commit 6521921, after this run had started, puts hold cells only in front
of the deep misses (``insert_buffer``), each until the endpoint reaches
8 ps as sign-off would read it, and takes one out again where it leaves
the endpoint's setup under 5 ps. Run on this run's final database up to
the route (not routed), it made 9 cells; one endpoint,
``u_input/stage_data[19]``, stayed short of the aim for setup and is left
to the second step's swaps:

.. code-block:: text

   eco route: u_control/u_reg_file/access_wdata[30]$_DFF_P_/SI hold 10.1 to 44.2 ps in this session, 1 cells, at the aim
   eco route: eco_hold_cell_733829 taken out again, setup at u_input/stage_data[19]$_DFFE_PP_/D under 5.0 ps
   eco route: 9 cells added
   eco route: clock slew 63.2 ps at u_bank/g_buffer[4].word[104]$_DFF_P_/CLK, clkbuf_4_2__f_u_bank\/g_buffer\[4\].read_clk (BUFx12_ASAP7_75t_L) moved from (472.0, 34.0) to (450.9, 45.0) um, the centre of 11 loads
   eco route: 34 fill cells taken out for 11 new cells

Its first try stopped on its own check, because ``insert_buffer`` appends
a number to the name it is given, so no cell of that name existed; the
script now takes the cell that the command returns. The global-route
estimates of that session read the clock slew of the moved leaf under
50 ps both with and without the move, so they do not show what the move
gains; only a route and an extraction will.

On the ECO database (``8_eco.odb`` with its SPEF, TT), the same ten
registers read 62.1 to 65.9 ps of clock slew. The leaf buffer's own
output slew is 12.6 ps (input 16.9 ps), and its load next to it,
``clkload262/A``, reads 12.7 ps, so 53 ps of the slew at the registers is
the wire's: about 10.7 fF spread over the 38 um between the buffer and the
registers, on the lower layers' resistance. Moving the buffer to the
registers shortens that wire to a few microns, and the wire's share of
the slew falls with about the square of its length; its input wire from
``clkbuf_3_1_0``, at (473, 42) um with its other load at (450, 36) um,
grows by about the same distance but is driven at its far end by a
BUFx12 input only.

6 Flat timing, func at SS, read ahead of the build's own run
============================================================

While the top's sign-off ran, ``scripts/flat_timing.tcl`` ran once in
func mode at SS on the build's databases (``sta``, outside ``make``), and
a copy of it with the exit taken out listed the worst endpoints and the
slew violators. Every register of both levels was clocked. The flat
session listed no pin over its slew limit, against 30 pins up to
1,495 ps in run 15, and the setup miss behind tile 7's inputs fell from
-147.7 ps to -10.8 ps:

.. code-block:: text

   flat_timing: tile registers against the top's, mean offset 85.4 ps
   flat_timing: mode func corner SS setup -21.5 ps hold 30.8 ps
   flat_timing: FAIL on setup

   u_control/u_reg_file/access_wdata[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1512.24 1533.76  -21.52 (VIOLATED)
   ... 9 more access_wdata SI endpoints from scan_in ports, -21.2 to -14.3 ps
   u_tile[7].u_tile/config_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1561.13 1571.97  -10.84 (VIOLATED)
   u_control/u_reg_file/access_wdata[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1513.03 1515.42   -2.39 (VIOLATED)
   u_input/stage_data[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1504.99 1506.07   -1.09 (VIOLATED)

Twelve of the 13 endpoints under zero are port paths, from ``scan_in``
and ``s_axis`` inputs, the same endpoints whose hold the ECO raised with
hold cells (section 5). Flat timing and sign-off refer the port budgets to
different registers: ``at_mean_arrival`` takes the register nearest the
mean arrival of every register in the session, and the flat session
counts the tiles' 43,344 registers, whose mean arrives 85.4 ps after the
top's 5,148. An input's budget therefore reads about that much less setup
and more hold in flat timing than in sign-off, which reads the top with
the tiles as macros, and the ECO aims its hold cells at sign-off's
reference. Which register the block's port budgets should refer to, the
top's own or all of the block's, is not settled by the specification; it
is listed as open.

The path into tile 7 leaves ``g_group[1].u_repeater/cfg_data[4]`` at
741.5 ps, runs through eight repeaters on the top's broadcast net (about
450 ps), reaches the tile's hold buffer ``u_tile[7].u_tile/hold3357``
with 181 ps of slew (within the 320 ps that the tile pins now carry), and
that HB4xp67 takes 175 ps at SS. The top's sign-off reads this path
through the tile's view; flat timing reads it 10.8 ps short.

7 Sign-off of both levels in the build
======================================

``scripts/signoff.sh`` ran the tile's sign-off from 03:53 to 04:12
(SIGNOFF PASS, 28 passed, record compared, the same figures as section 2)
and the top's from 04:12 to 04:55:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 727 s
           fail slew/func/TT: 65.915 ps (at most 60), u_bank/g_buffer[4].word[104]$_DFF_P_/CLK; 10 of 5218 pins over
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 6603, recorded as 6205.4 (within 124)
   SIGNOFF FAIL remosaic_top (not signed off): 28 passed; failed: clocks, record;
     not applicable: frozen, antenna, rebuilt, faults

   setup/func/SS   0.005789 ns, u_schedule/column_select[8]$_SDFF_PP0_/QN to u_launch/bus_raw[123]$_DFF_P_/D
   hold/func/FF    0.009054 ns, scan_in[5] to u_control/u_reg_file/read_data[10]$_SDFF_PN0_/SI
   slew/func/SS    0 pins over; worst g_group[1].u_repeater/col_white[108]$_DFF_P_/D 0.318 ns (at most 0.32)
   port_skew/func/FF/clk  0.039202 ns (at most 0.04715)
   drop/VDD  0.86629 %, drop/VSS  0.97386 % (at most 2)
   mutants   26 of 30 caught, control 19 of 20
   drc deck  ran 258 rules, nothing judged; lvs 7 of 7 passed
   figures: die_area_um2=1.6784e+05 cell_area_um2=6603 power_mw=256.98 wire_length_um=8.8563e+05 timed_endpoints=45951

Setup, hold, slew (now with the tile pins counted, since the views carry
their limit), port skew, IR drop, LVS, DRC and mutants pass. The two
misses have the causes of sections 4 and 5: the clock slew of one leaf
(65.9 ps, which the project's session of section 4 read the same), and
6.4% more cell area than run 15's record, of which the 2,153 cells of the
ECO's hold repair are most. Both are mended in commit 6521921, which has
not yet been through a build.

8 The project's own checks and the run's verdict
================================================

``scripts/signoff.sh`` ended at 05:38 with 8 steps passed and 2 failed
(``failed steps: signoff_top flat_timing``), so the run does not sign the
block off.

=====================================  ======  ==========================================================
step                                   result  figures
=====================================  ======  ==========================================================
build: both levels, ECO, views         pass    23:25 to 03:53
tile sign-off                          pass    SIGNOFF PASS, 28 passed, record compared (section 7)
top sign-off                           fail    SIGNOFF FAIL on clocks and record (section 7)
bump map (``make bumps-top``)          pass    equal to ``signoff/remosaic_top.bumps.toml``
flat timing (``make flat-timing``)     fail    func and bist setup -21.5 ps at SS; hold +9.7 ps at FF in func
                                               and bist, +5.5 ps in shift; setup at FF +175.1 ps, in shift
                                               +830.8 ps at SS; every register of both levels clocked
scan shift, tile                       pass    2 chains of 2,709 flops, 257 bits compared on each, no mismatch
scan shift, top                        pass    16 chains of 3,034 to 3,035 flops, no mismatch, 3,291 cycles
four-state reset (``xcheck_sim.sh``)   pass    no unknown control output, 384 of 384 beats after one frame
floorplan, tile                        pass    utilization 65.7%, SLVT 21.5% of 38,514 cells
floorplan, top                         pass    utilization 11.0%, SLVT 15.3% of 36,751 cells, 16 chains
=====================================  ======  ==========================================================

The floorplan figures are from the same script run directly on the same
databases while the top's scan check ran; the run's own steps passed too.

9 What the next run is
======================

The next run is ``make signoff`` from an empty build folder at a commit
that holds 6521921. Its tile stages have the same inputs as this run's,
apart from the flow files that only the top reads. If its top passes
every check but the record, ``signoff run signoff/remosaic_top.toml
--record`` on the same databases renews the record, and the commit of
that record, which changes no input of any stage, is the candidate for
release 1.0. Flat timing's port reference (section 6) needs a decision
before flat timing can pass on the port paths.
