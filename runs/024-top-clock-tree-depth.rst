.. ============================================================================
.. 024-top-clock-tree-depth.rst : deeper top clock tree and the output skid
.. ============================================================================

=====================================================
Run 24: a deeper top clock tree and the output skid
=====================================================

Run 22's top left its port registers 66 to 78 ps from the registers' mean
clock arrival, against the 47.15 ps that sign-off allows, and its port
paths missed setup. Run 24 found the cause in the shape of the register
tree, tried three trees on run 22's placement, and built the top again
from its clock tree with the chosen one, on run 22's placement and tile
views at 8 threads. All stages ran at commit 22ad6ee or its flow files.

1 Cause
=======

The clock path of each of run 22's port registers was walked from its
clock pin back to the clock port (``scripts/clock_arrival_by_unit.tcl``
and a walk of the drivers). The late registers sit behind repeaters
(``wire*``, ``max_length*``) between an H-tree branch and its leaf
buffer, for example ``u_fifo/read_pointer[0]`` at 78 ps after the mean:

.. code-block:: text

   clkbuf_leaf_43_clk_regs  BUFx8_ASAP7_75t_L     (404.8, 109.1)  arr 808.7
   wire32652                BUFx6f_ASAP7_75t_SL   (378.2, 141.2)  arr 764.8
   wire32653                BUFx4f_ASAP7_75t_SL   (416.3, 143.1)  arr 735.2
   wire32600                BUFx16f_ASAP7_75t_SL  (457.5, 142.8)  arr 706.4
   wire32615                BUFx4f_ASAP7_75t_SL   (499.2, 143.1)  arr 677.9
   clkbuf_3_5_1_clk_regs    BUFx12_ASAP7_75t_L    (544.5, 156.3)  arr 643.1

The tree builder clusters the 683 register-tree sinks into 74 leaves and
stops its H-tree once a bottom region holds fewer than 15 of them, which
happened at the third level. A bottom region is then 154 x 51 um, and the
connection from its branch point to a leaf reaches 187 um. The builder's
own repair splits connections over about 150 um before it balances the
tree (15 buffers on 8 nets), but the flow's second ``repair_clock_nets``
at 60 um, which holds clock slew at TT under 60 ps, comes after the
balance and put 56 buffers on 32 nets. Registers behind four of them
arrive 130 ps after those on a short connection of the same branch.

2 Trees tried
=============

The builder takes its branch count from a fan-out limit on the design. The
trials set ``set_max_fanout`` around ``clock_tree_synthesis`` only, on run
22's placement, with the rest of the clock-tree stage as in the flow
(4 threads each). The following table lists them beside run 22's stage.

===================  ==========  ==========  ==========  ===========  ==========
fan-out limit        H-tree      repeaters   setup SS    hold FF      port offset
                     levels      after tree
===================  ==========  ==========  ==========  ===========  ==========
none (run 22)        3           56 on 32    -4.7 ps     +18.1 ps     77.9 ps
8                    4           58 on 35    -8.9 ps     +18.4 ps     56.3 ps
6                    4           56 on 36    -5.7 ps     +17.1 ps     58.5 ps
4                    5           48 on 33    +3.6 ps     +18.1 ps     33.1 ps
===================  ==========  ==========  ==========  ===========  ==========

A limit of four gives five levels and bottom regions of 77 x 25 um. The
repair after the balance still places repeaters, but on short runs that
add little delay, and the port registers lie between -14.8 and +33.1 ps of
the mean. The limit is lifted again once the tree is built, so repair
sees no fan-out limit. It is the flow's setting for the top
(``clock_tree_fanout`` in ``flow/top/backend_settings.tcl``).

3 Top from the clock tree
=========================

The top was built again from run 22's placement with the new tree, through
global route. The table gives the stages beside run 22's.

======================  =================  =================
figure                  run 22             run 24
======================  =================  =================
CTS setup SS            -4.7 ps            +3.6 ps
CTS hold FF             +18.1 ps           +18.1 ps
CTS port offset         77.9 ps            33.1 ps
GRT setup SS            -83.4 ps           -11.6 ps
GRT hold FF             +20.0 ps           +12.2 ps
GRT port offset         85.8 ps            38.5 ps
GRT overflow            0                  0
======================  =================  =================

Global route stopped, as the flow does on a miss over 10 ps. The 17 paths
that miss all start at ``m_axis_tready``. The pin is on the south edge at
(471.7, 0) um, and the logic that it drives sits with the output FIFO
between the line-buffer pairs, so the path runs about 200 um:

.. code-block:: text

   425.0 1184.7 ^ input external delay
    30.8 1215.5 ^ m_axis_tready (in)
    22.3 1237.8 ^ input2/Y (BUFx12f_ASAP7_75t_SL)
    21.1 1259.0 ^ u_pack/wire31908/Y (BUFx16f_ASAP7_75t_SL)
    55.2 1314.1 ^ u_pack/wire32499/Y (BUFx12f_ASAP7_75t_SL)
    34.2 1348.3 v u_pack/_414_/Y (OAI21x1_ASAP7_75t_SL)
   ...
     0.1 1553.0 ^ u_pack/m_axis_tlast$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
   -11.6   slack (VIOLATED)

``m_axis_tready`` gated the FIFO's pop, so it reached the read pointer,
the output register's enables and the frame counters' inputs. The output
unit now has a skid register behind its output register (commit 9a1d63a):
the FIFO is popped whenever the skid register is empty, and
``m_axis_tready`` drives only the two registers. The locked bench passes
every case with it, at 1,987 pixels per kilocycle.

4 Top with the output skid
==========================

The top was then built from synthesis at commit 9a1d63a (the skid
register in, flow files of commit 22ad6ee) at 8 threads, on the tile of
section 5.1, with the two ECO route fixes of section 6 taken in before
its ECO ran. The following table lists its stages.

======================  ==========  ==========  ==========  ==========
figure                  CTS         GRT         routed      ECO
======================  ==========  ==========  ==========  ==========
setup SS                +11.5 ps    +21.9 ps    +13.1 ps    +17.0 ps
hold FF                 +15.5 ps    +3.1 ps     -3.3 ps     +7.2 ps
port register offset    41.2 ps     37.4 ps     34.4 ps     34.3 ps
overflow, DRC           \-          0, \-       \-, 0       \-, 0
======================  ==========  ==========  ==========  ==========

Global route started its repair at -19.3 ps on ``u_pack/skid_data[6]``,
whose enable still followed ``m_axis_tready``, and ended at +21.9 ps. The
skid register now takes every popped beat (commit b5c1632), which this
build does not have.

The ECO needed two fixes in ``flow/top/eco_route.tcl``:

#. Its first start stopped on DPL-0036: the legaliser, which looks no
   further than 500 sites, placed 46 of the 51 new and moved cells and
   failed on five capture hold cells whose fill gaps lay farther away.
   New cells now start in the gap chosen for them.
#. The second start moved ``tile_clock_west_pair0``, a tile clock
   driver moved for 56.2 ps of slew at tile 1's clock pin, into its gap
   200 um away. Tile 0's clock then arrived 133 ps late with 399 ps of
   slew, and hold at its ``scan_in[1]`` read -124.2 ps. A moved clock
   driver now stays at the centre of its loads.

The third start left seven nets without wires (the two nets of a moved
leaf driver and five nets that need the access list), listed them and
routed in its second attempt: 88 nets re-routed with the rest held, the
worst untouched setup went from +13.13 to +13.51 ps and the worst
untouched hold from +10.02 to +9.98 ps (largest changes 3.6 and 1.5 ps).
After 16 threshold swaps the ECO read setup +17.0 ps at SS and hold
+7.2 ps at FF, and stopped on slew, as it does on any slew or capacitance
pin:

.. code-block:: text

   eco_capture_cell_1038542/A            320.00  569.29 -249.29 (VIOLATED)
   u_tile[1].u_tile/scan_en              150.00  319.04 -169.04 (VIOLATED)
   eco_capture_cell_2438556/A            320.00  437.22 -117.22 (VIOLATED)
   u_tile[3].u_tile/scan_in[0]           150.00  261.83 -111.83 (VIOLATED)

The capture hold cells on the tiles' ``scan_en`` and ``scan_in`` nets
found no fill gap near their loads, and started in gaps far away, so
their wires carry the slew. The gap search has no bound on distance, and
the legaliser keeps every other cell locked, so no room is made near the
pins. That is the next fix; the top has no clean ECO database yet. A
trial that kept a cell with no gap within 20 um at its place, took out
the fill within 15 um and four rows of it and let the cells there move
freed only nine cells around the five capture cells, whose loads are the
tiles' pins under the bus channel, and stopped on DPL-0036 again. It was
not kept.

Sign-off (without ``--release``) ran on this ECO database, which has no
GDS. Slack passed in every mode and corner, and reported that nothing
fails under the pending row for the top's slack, which was removed. The
worst slacks it read are listed in the following table.

==============  ===========  ===========
mode            setup SS     hold FF
==============  ===========  ===========
func, bist      +20.4 ps     +9.3 ps
capture         +1,380 ps    +2.5 ps
shift           +1,380 ps    +9.3 ps
==============  ===========  ===========

Electrical failed on the 8 slew pins above, and structure (with the
revision pairs and islands and no ``[[allow]]`` entry), equivalence,
crossings, constraints, exceptions, power, IR drop and the gate-level
simulation passed. Three other checks failed:

- Clocks: 78.4 ps of clock-pin slew at TT, against 60 ps, on three
  registers of ``g_group[1].u_repeater``'s data clock leaf, which the
  ECO had moved for that slew without mending it. The port register
  offset passed.
- Routing: eight end-of-line spacing violations on M4 from the ECO's
  route, six at the hold cell that started in a far fill gap at (305.8,
  138.5) um, which the router had not reported.
- DRC and LVS, for want of the GDS that the stopped ECO did not write.

The top is therefore not signed off, and its record (cell area 6,551.7
um2 against release 1.1's 5,970.3) was not renewed.

5 Tile
======

5.1 Tile at 8 threads
---------------------

The tile was built from synthesis at commit f9f285b at 8 threads. Its
final stage read setup -4.7 ps at SS on ``col_raw[7]``, hold +18.0 ps at
FF, 5,925.1 um2 of cells and no routing violation. Sign-off passed 26
checks, with slack and the record open:

.. code-block:: text

   560.0  887.7 ^ input external delay
    13.7  901.4 ^ col_raw[7] (in)
   191.5 1092.9 ^ hold3885/Y (HB4xp67_ASAP7_75t_R)
    71.3 1164.2 ^ input173/Y (BUFx2_ASAP7_75t_L)
     3.7 1168.0 ^ beat_raw[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -4.7   slack (VIOLATED)

Hold repair had placed 5,834 hold cells, all HB4, about 10% of the cell
area. With the routed wires, a BUFx2 in place of ``hold3885`` reads
+137.3 ps of setup at SS and +26.0 ps of hold at FF, and HB1 reads
+55.1 ps and +54.8 ps, so the HB4 was far more than the hold margin of
28 ps needed. Repair inserts one kind of hold cell, the one with the most
delay.

5.2 Tiles tried
---------------

The following builds started from the placement of section 5.1 at 8
threads. The first three did not help.

- Both repairs keeping 20 ps of setup: global route's incremental pass
  after the repair stopped on GRT-0232.
- Hold repair alone keeping 20 ps of setup: the databases came out equal
  to section 5.1's, so that margin never decided a hold cell.
- HB1 as the only hold cell: the clock-tree stage inserted 7,325 of them
  (+8% area) and stopped at the resizer's buffer limit, with scan hops
  16.8 ps short at SS.
- A pass at global route that gives each hold cell on a path with less
  than 40 ps of setup the smallest hold cell that keeps the hold margin
  (``downsize_hold_cells``, commit 6052a0b): it made 62 cells smaller,
  and the final stage read setup +0.4 ps on ``tile_number[0]`` into the
  window and hold +19.5 ps at FF.

Sign-off on this tile (without ``--release``) passed every check but the
record, and reported that nothing fails under the pending row for slack,
which was then removed. Its worst setup is +0.4 ps at SS and its worst
hold +19.7 ps at FF in the functional mode, and the scan shift
simulation passed both chains (2,965 shift cycles). The setup is far
from release 1.1's +17.9 ps; the ``tile_number`` fan-out is its limit.

5.3 Tile trial with copied parity
---------------------------------

A tile with its parity register copied once per window row, to shorten
the ``tile_number`` fan-out that missed setup by 22.8 ps in run 22's third
clone, was built at 4 threads. Synthesis left each copy driving two
inverters, placement gathered the copies by the ``tile_index`` pin in
the north-west corner, whose cells covered 83% of a 15 x 16 um area, and
global route ended with 182 gcells of overflow there (run 22's tile
cleared its overflow after 14 extra iterations). The change was reverted.

6 Revision change in metal
==========================

Run 22's revision change from 0x01 to 0x02 had left ``revision[1]``
without wires (run 22, section 4). It was run again on a scratch copy of
run 22's routed ECO database (``8_eco_route``) at 4 threads, with two
faults of the incremental route found and fixed in
``flow/top/eco_incremental.tcl`` (commits 2985c59 and b9ad4fb).

- The incremental global route routes a changed net again only when a
  pin moves to another gcell or layer, and writes guides only for such
  nets. Gcells are 0.57 um wide and a revision pair is 0.324 um, so bit
  1's move from TIELO to TIEHI stayed in one gcell and the net reached
  the detailed router with no guide, which skipped it without a warning
  (bit 0's move crossed a gcell edge). A changed net left without guides
  now gets guides over its pins' gcells, one gcell wider on each side, on
  M1 to M7.
- The held nets are marked special, and the detailed router reads only
  the special wiring of a special net, so it saw none of the held wires
  and routed the bit nets over 48 of them with no violation reported.
  Each held wire is now copied into special wiring for the route and
  taken out after it.

With both fixes the stage re-routed the two bit nets and held 36,675, in
438 s at a peak of 9.4 GB (``/usr/bin/time -v``). The worst untouched
setup stayed at -34.27 ps and the worst untouched hold at +8.24 ps; the
largest change counted as untouched, 4.5 ps, is bit 1's own register,
because the timer takes the tie nets as constants and finds no endpoint
behind them. The ID read gave the following lines:

.. code-block:: text

   id_read: PASS ID reads 0x524d5302                          (changed netlist)
   id_read: PASS ID reads 0x524d5301                          (unchanged copy)
   id_read: FAIL ID reads 0x524d5302, expected 0x524d5301     (wrong expectation)

LVS failed on both copies with 67 shorts and no open, so the change adds
none. The five shorts that sign-off prints are on nets that run 22's own
ECO route re-routed, which ran before the second fix and so routed over
held wires. Run 22's routed ECO database is therefore not clean, and the
revision change has no clean LVS yet.

7 Not run
=========

The first top of run 24 (on run 22's placement) stopped at global route.
The second reached its ECO database, which stopped on slew pins, so no
GDS or views were written for it, and neither flat timing, the hand-off,
its check nor ``signoff run --release`` ran at either level. No record
was renewed.
