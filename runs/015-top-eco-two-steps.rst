.. ============================================================================
.. 015-top-eco-two-steps.rst : the top's ECO as a route step and a swap step
.. ============================================================================

===========================================================
Run 15: the top's ECO in two steps, and sign-off of the top
===========================================================

Run 15 starts from run 14's build folder: the tile and the top's final
database of run 14 (commit 09443af), whose stamps still held. Only the
top's ECO changed (commit 11fa32b); it ran at 8 threads, alone on the
machine.

1 The hold gap between the ECO and sign-off
===========================================

In run 14 sign-off read hold 6.9 ps lower at FF than the ECO's own
session, on the input paths from ``s_axis_tvalid`` into ``u_input``'s
stage registers. A probe session on run 14's swap-only database, loaded
as the ECO loads it (three corners, ``7_final.spef`` at each), read the
port budgets' reference register and the hold of that path:

.. code-block:: text

   eco: clk reference at SS: this session's 644.3 ps, alone u_white/write_word[41]$_DFF_P_/CLK at 622.6 ps, difference 21.7 ps
   eco: clk reference at TT: this session's 481.0 ps, alone u_bank/g_buffer[3].word[54]$_DFF_P_/CLK at 465.1 ps, difference 15.9 ps
   eco: clk reference at FF: this session's 388.2 ps, alone u_schedule/white_select[113]$_SDFF_PP0_/CLK at 376.4 ps, difference 11.7 ps
   u_input/stage_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  432.5040  440.7706    8.2666 (MET)

The constraints count the port budgets from the register that
``at_mean_arrival`` picks. With three corners loaded it takes the register
whose worst offset from the mean over the corners is least,
``g_group[1].u_repeater/col_raw[105]``; sign-off loads one corner at a
time and takes the register nearest that corner's mean, at FF
``u_schedule/white_select[113]``, the reference pin of sign-off's own hold
report. An input's data then arrives 11.7 ps earlier in sign-off at FF,
so its hold reads 11.7 ps lower: +8.3 ps here against -2.8 ps there
(11.1 ps apart). The parasitics are not the cause: sign-off's SPEF and
the flow's give the same resistance on the nets compared.

The ECO now reads that difference at each corner
(``port_reference_differences`` in ``flow/top/eco_common.tcl``) and moves
the targets of port endpoints by it (``endpoint_targets``): input paths
get base + d for hold and base - d for setup, output paths the reverse.
On the same database this model lists 7 hold endpoints under zero, the
worst at -3.5 ps, where sign-off listed 5 at -2.8 ps.

2 The ECO in two steps
======================

The ECO is now two stages of ``make eco-top``:

- ``flow/top/eco_route.tcl`` makes the edits that change footprints or
  connections (late port clock gates, hold buffers where swaps cannot
  reach, a larger drive for an SLVT driver whose loads stay over the slew
  limit), then destroys every signal and clock wire and routes the whole
  top again from its guides. The route that kept the old wires stopped on
  DRT-1231 in run 14 (pin access is computed around the other nets'
  wires), and its retry had 989 violations after its first pass. The
  full route is the problem that the routed stage solves in 57 minutes.
  It writes ``8_eco_route.odb`` and its extracted parasitics.
- ``flow/top/eco_hold.tcl`` reads that database and its parasitics and
  swaps thresholds only (setup and slew to a faster one, hold to a slower
  one, with the port targets of section 1), so no wire changes and the
  parasitics stay valid. A hold swap that puts one of its loads over the
  slew limit is taken back. It fails if any endpoint lies under zero as
  sign-off counts port paths.

Before, the swaps ran on the final stage's parasitics and the route came
after them, so a route that moved setup by tens of ps (run 14: +12.2 ps
at global route, -28.0 ps after detailed route) would have gone unseen.

3 First ECO run
===============

``make eco-top`` at commit 11fa32b:

.. code-block:: text

   eco route: before, setup -28.0 ps, hold 4.1 ps
   eco route: 0 hold endpoints more than 10 ps under zero as sign-off counts port paths
   eco route: u_gearbox/_5227_ AO221x1_ASAP7_75t_SL to AO221x2_ASAP7_75t_SL for slew at u_gearbox/_5230_/A2
   eco route: u_gearbox/_5307_ AO221x1_ASAP7_75t_SL to AO221x2_ASAP7_75t_SL for slew at u_gearbox/_5505_/A2
   eco route: 2 cells upsized, 0 slew and capacitance pins
   eco route: wires of 35067 nets destroyed, 2 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.
   eco route: after, setup -27.5 ps, hold 3.6 ps, 0 slew and capacitance pins
   eco hold: 17 setup and slew swaps, setup 7.9 ps, hold 3.6 ps, 0 slew and capacitance pins, SLVT 16.3%
   eco hold: 12 threshold swaps, hold 6.5 ps, setup 7.9 ps
   eco hold: 0 setup and 0 hold endpoints under zero as sign-off counts port paths

The full route went as the routed stage's had (12,139 violations after
the first pass against 12,095, none left) and took 61 minutes, with two
probe sessions of 4 threads beside it for part of that time. Its
timing stayed within 0.5 ps of the final stage's at SS and FF, so the
route repeats itself closely on the same guides. The swaps then met setup
(+7.9 ps) and hold (+6.5 ps at FF in this session, with every port
endpoint at or above its moved target).

Flat timing of that database (``make flat-timing``) passed hold in every
mode (func and bist +6.5 ps at FF, shift +2.3 ps at FF; every register of
both levels clocked in shift mode) and missed setup at SS in func and bist:

.. code-block:: text

   u_tile[7].u_tile/config_address[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1520.5 1668.2 -147.7 (VIOLATED)
   u_tile[6].u_tile/config_address[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1523.3 1637.8 -114.6 (VIOLATED)
   u_tile[5].u_tile/config_address[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1528.4 1586.5  -58.1 (VIOLATED)
   u_tile[7].u_tile/config_address[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1521.0 1572.7  -51.8 (VIOLATED)
   u_tile[7].u_tile/beat_white[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1486.1 1501.0  -15.0 (VIOLATED)
   u_tile[6].u_tile/config_address[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1523.7 1524.2   -0.6 (VIOLATED)

The worst path leaves ``g_group[1].u_repeater/cfg_addr[4]`` on a top net
that runs past tiles 4 to 7 (5.9 kOhm, 72.8 fF in the SPEF), arrives at
tile 7's hold buffer behind its ``cfg_addr[4]`` pin with 684 ps of slew
after 228 ps of wire, and the hold buffer then takes 360 ps. The flat
session listed 30 pins over the cells' 320 ps slew limit, all of them the
first cells behind tile inputs, up to 1,495 ps. A session of the top,
given the cells' limit on the tile pins too, read the same 34 pins over it
(the ``tile_index`` bits, up to 1,503 ps, ``test_mode``, ``scan_en`` and
``cfg_addr[4]``):

.. code-block:: text

   u_tile[0].u_tile/tile_index[2]        320.0 1503.0 -1183.0 (VIOLATED)
   u_tile[7].u_tile/test_mode            320.0 1466.3 -1146.3 (VIOLATED)
   u_tile[7].u_tile/cfg_addr[4]          320.0  687.1 -367.1 (VIOLATED)
   u_tile[7].u_tile/scan_en              320.0  417.2  -97.2 (VIOLATED)

The cause is that the tile's timing views carry no ``max_transition`` on
their inputs and the SDC sets none, so neither the top's repair nor
sign-off's electrical check sees the slew at a tile pin, and the view's
setup arcs are read far beyond the slews they were written for. The
``tile_index`` bits of all eight tiles hang on one TIELOx1 and one
TIEHIx1, which synthesis left and the flow kept.

4 Second ECO run: tile input slew, taken back
=============================================

Commit e79dcdd gave the ECO's first step three more edits: the cells'
320 ps limit on every pin of the top (which adds only the tile pins to
what is checked), one tie cell for each load of a constant
(``repair_tie_fanout``), and ``repair_design`` with ``split_far_loads``
on placement estimates for the nets over that limit. A first try with the
SPEF read left 6 of 10 pins over the limit, so it was stopped before its
route; on placement estimates the top's final database shows 33 pins over
the limit, all tile pins, against 34 with its SPEF. The run that followed
reported:

.. code-block:: text

   eco route: 55 tie cells added
   eco route: 9 pins over the slew limit with the tile inputs counted
   split_far_loads: net20679, 4 loads to the east behind eco_split_buffer_1 at (604.6, 138.3)
   split_far_loads: net20747, 3 loads to the east behind eco_split_buffer_2 at (754.8, 140.1)
   split_far_loads: eco_split_net_1, 4 loads to the east behind eco_split_buffer_3 at (694.8, 138.3)
   eco route: 5 buffers on the tile input nets, 0 slew and capacitance pins
   eco route: 544 fill cells taken out for 62 new cells
   [INFO DRT-0199]   Number of violations = 0.
   eco route: after, setup -30.4 ps, hold 4.3 ps, 12 slew and capacitance pins
   eco hold: 26 setup and slew swaps, setup 6.3 ps, hold 4.3 ps, 12 slew and capacitance pins, SLVT 16.3%
   eco hold: 12 threshold swaps, hold 6.7 ps, setup 6.3 ps
   Error: eco_hold.tcl, 308 eco hold: 0 setup and 4 hold endpoints under zero with sign-off's port references,
     setup 6.3 ps, hold 6.7 ps, 12 slew and capacitance violations after the swaps

With the routed wires, 12 tile pins stayed over the limit: ``tile_index``
bits of tiles 0, 1 and 7 up to 815.7 ps behind their new tie cells,
``cfg_addr[4]`` of tiles 5 to 7 up to 612.1 ps, and ``test_mode`` of
tiles 6 and 7 up to 412.2 ps. Placement estimates read these nets much
lighter than the extraction of the routed wires. Where the tie cells
ended up (the fill gap nearest the load pin, which can lie away from the
tile edge) and which 4 port endpoints missed hold were not examined: the
script does not print them. The route took 52 minutes.

The stage failed, so it made no GDS or views. In the time left for this
session a third route and a sign-off did not both fit, so the flow went
back to the ECO of commit 11fa32b, whose database (section 3) is the one
in sign-off, and the three edits are kept only in commit e79dcdd. The
slew at the tile pins stays open with the flat setup miss of section 3.

5 Sign-off of the top
=====================

``signoff run signoff/remosaic_top.toml -j 8 --record`` on the database
of section 3 (``build/remosaic_top/8_eco.odb`` and its GDS), with the
flow of commit f4cfed0, alone on the machine apart from the own checks
of section 6, gave in 50 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 264 s
   PASS  slack        54 of 54 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  macros       11 of 11 items passed, 688 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 2952 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS remosaic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   0.007864 ns, u_schedule/column_select[6]$_SDFF_PP0_/QN to u_launch/bus_white[38]$_DFF_P_/D
   hold/func/FF    0.002953 ns, s_axis_tvalid to u_input/stage_data[9]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst u_gearbox/_5618_/A2 0.3009 ns (at most 0.32)
   port_skew/func/FF/clk  0.038848 ns (at most 0.04715)
   clock slew/func/TT     54.808 ps (at most 60)
   drop/VDD  0.86471 %, drop/VSS  0.97257 % (at most 2)
   mutants   26 of 30 caught, control 19 of 20
   figures: die_area_um2=1.6784e+05 cell_area_um2=6205.4 power_mw=255.97 timed_endpoints=45951

Sign-off's hold at FF is +3.0 ps on the endpoint that missed by 2.8 ps
in run 14. The ECO's session read the design's worst hold at +6.5 ps,
and its model of sign-off's port reference (section 1) put no endpoint
under zero, so the model held on this database. DRC ran the deck on
350 of the die's 1,746 windows, as sign-off does, and judged no marker.
The tile's sign-off that ``levels`` reads is run 14's (commit 09443af).
The record check wrote the top's figures into ``runs/signoff.csv`` and
compared nothing; the next run compares them.

The top's sign-off of this database an hour earlier, stopped to free
memory for the second ECO's route, had already reported nothing failing
under the pending rows of the top's slack and electrical items, so those
rows were removed before this run.

6 The project's own checks on this database
===========================================

=====================================  ======  ==========================================================
check                                  result  figures
=====================================  ======  ==========================================================
scan shift (``scan_shift_sim.sh``)     pass    16 chains of 3,034 to 3,035 flops, 257 or 258 bits compared
                                               on each, no mismatch, 3,291 shift cycles
four-state reset (``xcheck_sim.sh``)   pass    no unknown control output; 384 of 384 beats after one frame
bump map (``bump_map.tcl``)            pass    29 VDD and 28 VSS bumps, 348 and 328 feed points, equal to
                                               ``signoff/remosaic_top.bumps.toml``
floorplan (``check_floorplan.tcl``)    pass    after the fix below: utilization 10.3% of the rows, SLVT
                                               16.3% of 34,056 cells, 16 chains, pins on their sides
flat timing (``make flat-timing``)     fail    func and bist setup -147.7 ps at SS (section 3); hold
                                               +6.5 ps at FF in func and bist, +2.3 ps in shift; every
                                               register of both levels clocked in shift mode
=====================================  ======  ==========================================================

The floorplan check read 100.0% utilization on the routed database,
because it counted fill and decap cells, and its SLVT share counted them
too (5.5% of 243,218 cells). Both now leave out cells of class CORE
SPACER; on the placed database they read 7.0% and 22.3%.

The bump map and the floorplan check ran outside ``make`` here. A first
try ran ``make bumps-top`` at ``THREADS=4``; the thread count is part of
every stage's command and so of its stamp, so make began to rebuild both
levels from synthesis. It was stopped in the tile's global route; by then
it had rewritten the tile's stages from synthesis to the clock tree and
the synthesized netlists of both levels (20:24 to 20:33). The tile's
final database, GDS and views and every top stage after synthesis were
not touched, and the sign-off's equivalence check had read the top's
netlist before it was rewritten. The build folder's stamps of those
stages now carry the thread count 4, so the next ``make`` at 8 threads
builds both levels again.

7 Release bars
==============

``signoff run signoff/remosaic_tile.toml -j 8 --release`` on the tile's
run 14 database, after the synthesized netlist had been rewritten at 4
threads (section 6), passed, and its record check compared the tile's
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS remosaic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same on the top, after sign-off had recorded its figures (section 5),
passed too and compared them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3155 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS remosaic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8 State at the end of the session
=================================

* Tile: SIGNOFF PASS (run 14, commit 09443af). Top: SIGNOFF PASS on the
  ECO database of commit 11fa32b's flow (this run), setup +7.9 ps at SS
  and hold +3.0 ps at FF.
* Open: flat timing misses setup by 147.7 ps at SS behind the tiles'
  broadcast inputs, whose slew no session of the top checks (section 3);
  the ECO that buffers them (section 4) left 12 tile pins over the limit.
* Not done: one ``make signoff`` from an empty build folder that passes
  at both levels and in the project's own checks. ``signoff run
  --release`` passes at both levels on these databases.

The slew limit on the tile pins belongs where the nets are first
repaired rather than in the ECO: the ECO's buffers were sized on
placement estimates, which read the routed broadcast nets too light. A
rebuild of the top with the cells' limit on the tile pins from placement
on, and with ``repair_tie_fanout`` after synthesis, lets the clock tree
and global route stages repair those nets on their own parasitics. That
rebuild was not started in this session.
