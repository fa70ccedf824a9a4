.. ============================================================================
.. 019-capture-mode-standalone-sdc.rst : capture mode and stand-alone SDC
.. ============================================================================

===================================================================
Run 19: the capture mode, and hand-off constraints that stand alone
===================================================================

Run 19 adds the stuck-at capture mode at both levels and writes hand-off
constraints that need no file of the sign-off installation. The machine
had been replaced and its build folder was empty, so the run is
``make signoff THREADS=8`` in a fresh clone with an empty build folder,
started at 03:45 at commit 36f7407, whose flow files are those of release
1.0. The clone was brought forward while it ran, each time before the
first stage that reads the changed files. The commits are listed in the
following table.

=========  =======  ================================================================
commit     pulled   change, and the first stage of the run that reads it
=========  =======  ================================================================
50ecc6f    04:05    capture SDC at both levels, capture in ``signoff/*.toml``, the
                    top's capture analysis and chains in its ECO, flat timing in
                    capture. Read from the tile's sign-off and the top's ECO on.
59405e8    05:00    the tile's ``scan_en`` budget in capture and the top's check of
                    it, the floorplan check's range for the top. Read from the
                    tile's second sign-off and the top's ECO on.
e8b3045    06:25    the stand-alone hand-off SDC and its check, run by hand.
4154c89,   07:30    the capture chains judged before they are made (section 3).
79d76d0             Read by the top's second ECO.
=========  =======  ================================================================

The tile's stages and the top's stages up to its final database read no
file that these commits change. The run is therefore not the one
uninterrupted pass at one commit that a release needs, and a confirming
run from an empty build folder at the final commit is still to be made.

1 Tile
======

The tile's stages ran from 03:45 to 04:38 and read the same figures as
runs 17 and 18: setup +7.4 ps at SS and hold +9.7 ps at FF in the final
stage, 5,649.1 um2 of cells, clock insertion 292.1 / 217.3 / 175.0 ps in
the views. Run 17's files are not on this machine, so they were not
compared by ``cmp``.

The tile's sign-off in the run read the capture SDC of commit 50ecc6f,
with ``scan_en`` at 0 ps of input delay like every other input. It failed
on capture hold and on the record, whose endpoint and exception counts
the new mode raises.

.. code-block:: text

   fail hold/capture/SS: -0.006623 ns (at least 0), scan_en to config_data[3]$_DFF_P_/SE; 2 of 16349 endpoints miss
   fail hold/capture/TT: -0.002552 ns (at least 0), scan_en to beat_raw[127]$_DFF_P_/SE; 3 of 16349 endpoints miss
   fail hold/capture/FF: -0.003642 ns (at least 0), scan_en to beat_raw[127]$_DFF_P_/SE; 3 of 16349 endpoints miss
   fail timed_endpoints: 38154, recorded as 21792 (within 436)

The tile's input buffer of ``scan_en`` drives the SE pins of the
configuration and beat registers by the north edge directly, about 40 ps
after the reference register is clocked, while those registers hang on
the late register tree (``clk_regs``), about 29 ps after it. In the block,
``scan_en`` comes from the west edge along the bus channel and reaches
every tile pin after the tile's registers are clocked: at the top's
clock tree (placement parasitics) tile 0 received it 13.3 ps after the
mean clock arrival at its registers at FF and 64.2 ps at SS, and tiles 1
to 7 between 49 ps and 2.7 ns after. The tile's capture SDC therefore
takes ``scan_en`` at 20 ps of minimum input delay, and
``signoff/remosaic_tile.toml`` allows 20 ps in capture. The top's ECO
keeps every tile pin at least 28 ps after the mean (the budget and the
8 ps aim, ``flow/eco_capture.tcl``), and flat timing times the whole
path. A tile ECO with hold cells in front of the three SE pins was the
other fix. It would have changed the tile's final database, and with the
stage stamps every top stage after it.

The tile's sign-off at commit 59405e8, with ``--record``, gave SIGNOFF
PASS with 27 checks passed and renewed the tile's record (commit
bd3e340). The slack of each mode is listed in the following table.

=======  ===============  ===============  ===============
mode     setup SS         hold SS          hold FF
=======  ===============  ===============  ===============
func     +17.9 ps         +28.6 ps         +9.7 ps
shift    +5,637.8 ps      +28.6 ps         +9.7 ps
capture  +4,143.5 ps      +13.4 ps         +9.7 ps
=======  ===============  ===============  ===============

The capture mode's worst hold at FF is the functional path of run 17
(window to the divider's remainder). ``scan_en`` to ``config_data[3]`` is
+13.4 ps at SS and ``beat_raw[127]`` +17.4 ps at TT.

2 Top up to its final database
==============================

The top's stages ran from 04:38 to 06:15 and read the same figures as
runs 17 and 18 in the final stage: setup -16.4 ps, hold -0.1 ps at FF,
5,968.8 um2 of cells, clock insertion 619.2 / 462.7 / 374.9 ps. The ECO's
capture analysis (``flow/eco_capture.tcl``, one corner a session, on the
final database and its SPEF) read the following.

.. code-block:: text

   eco capture: FF setup 1627.9 ps, hold -60.7 ps
   eco capture: u_tile[0].u_tile scan_en -45.5 ps after its registers' mean, budget 20.0 ps
   eco capture: u_tile[1].u_tile scan_en 49.5 ps after its registers' mean, budget 20.0 ps
   eco capture: 51 hold endpoints under 8.0 ps at FF
   eco capture: SS setup 1395.6 ps, hold -32.9 ps
   eco capture: u_tile[0].u_tile scan_en -17.2 ps after its registers' mean, budget 20.0 ps
   eco capture: 20 hold endpoints under 8.0 ps at SS

The deepest misses are ``scan_en`` to the SE pins of the register file's
write data (``access_wdata``, -60.7 ps at FF), which hang behind the
capture gate, 51.6 ps after the mean. The routed tree brought tile 0's
``scan_en`` pin before its registers. The other misses under the aim are
port paths into the SI pins of ``read_data`` behind the read gate and a
few input registers, by -6.6 to +7.2 ps, which the functional hold cells
and the moved clock gates of the same ECO also reach.

3 First ECO
===========

The ECO's first step put 11 capture cells on 7 nets and took the chains
on 9 nets out again (``remove_buffers``), because each took the pin's
functional setup at SS to between -30.6 and -79.6 ps. After 49 minutes of
detailed routing it stopped:

.. code-block:: text

   Error: eco_route.tcl, 535 eco route: some nets are not routed

The check did not name the nets, and the database was not written. The
chains that were taken out are the only edit that is new to this step,
so the step now judges each chain before making it: a chain on a pin that
the functional mode times is left out where its delay at SS, 150 ps a
cell (HB4xp67 falls in up to 123 ps at light load at SS, with the 5% late
derate and the wire), would take the pin's setup under 5 ps. Nothing is
taken out again, and the routed check lists unrouted nets (commits
4154c89 and 79d76d0).

4 Second ECO
============

The second ECO ran from 07:32 to 08:40 with the chains judged first. It
put chains of 3 cells in front of the 9 and 28 endpoints of the two
``scan_en`` nets (the register file's write data, the read data's SE pins
and tile 0's pin), one cell each on two more nets, and left 11 nets
without a chain. Of those, the SI pins of ``read_data`` (-1.2 to +1.6 ps
at FF) are behind the read gate that the same step moves up its clock
path by up to 38 ps, and ``stage_sof`` and ``stage_keep`` got functional
hold cells of about 40 ps. The route ended with no violation, and the
step read setup -15.1 ps, hold -3.1 ps at FF and 54 slew and capacitance
pins, where runs 17 and 18 read none. The threshold swaps of the second
step then gave setup +5.7 ps and hold +5.5 ps as sign-off counts port
paths, but left 53 pins over the slew limit, and the step stopped:

.. code-block:: text

   eco hold: slew round 0, 54 pins over the limit
   eco hold: eco_capture_cell_637408 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L for slew at u_control/u_reg_file/read_data[11]$_SDFF_PN0_/SE
   eco hold: eco_capture_cell_337405 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L for slew at u_tile[0].u_tile/scan_en
   Error: eco_hold.tcl, 306 eco hold: 0 setup and 0 hold endpoints under zero with sign-off's port references, setup 5.7 ps, hold 5.5 ps, 53 slew and cap

The step wrote its database before the final check stopped it. On that
database the stand-alone SDC of every top mode passed ``make
handoff-check`` (OpenSTA on the ECO netlist and SPEF, no sign-off), with
setup and hold WNS as listed in the following table. Capture hold is
that of the functional paths, so the chains cleared the capture misses.
Only shift took the same reference registers at the three corners.

=========  ============================  ============================
mode       SS setup / hold               FF setup / hold
=========  ============================  ============================
func       +5.7 / +22.2 ps               +215.2 / +5.7 ps
bist       +5.7 / +22.2 ps               +215.2 / +5.7 ps
shift      +1,392.1 / +25.3 ps           +1,627.5 / +5.7 ps
capture    +1,392.1 / +22.2 ps           +1,627.5 / +5.7 ps
=========  ============================  ============================

A hold cell is a weak driver, and the last cell of each chain drove up to
28 SE pins. Each chain now ends in a BUFx4f that drives the pins (commit
425f9da). On the final database with placement parasitics the edit reads
no pin over the limit. A third ECO with it was started at 08:41. It put the same chains
with a driver each (two 3-cell chains and two single cells, 12 cells) and
was in its detailed route when this revision landed; it does not outlast
the session, so its result is not known.


5 Hand-off constraints
======================

``make handoff-sdc`` wrote the tile's three modes at SS, TT and FF from
its final database in 1 minute 49 seconds. The reference register differs
between the corners in every mode (func at SS
``window/white_rows[6].positions[13].kept.sample[7]``, at FF
``datapath/accumulate/running_sum[11]``), so each mode has one file a
corner. ``make handoff-check`` read the nine files from a folder that
held only the tile's hand-off netlist, SPEF and views, and passed all
nine. Its slack equals sign-off's in func and capture at every corner
(capture at SS: setup +4,143.5 ps, hold +13.4 ps). In shift it reads hold
up to 10.7 ps higher than sign-off, because 5,056 registers behind clock
gates whose SE is held at 1 get only the falling edge in OpenSTA; the
check counts and prints them, and sign-off times them.

The check was seen to fail on release 1.0's constraints, which source the
sign-off installation, and on a stand-alone SDC with a port renamed:

.. code-block:: text

   handoff_check: FAIL remosaic_tile_func.sdc line 44, missing hand-off file /opt/signoff/sdc.tcl, which source reads from outside .../handoff_bad
   handoff_check: FAIL remosaic_tile_func_SS.sdc line 64, get_ports pix_ready matches nothing
   handoff_check: FAIL check_setup -no_output_delay finds 1 (pix_valid): There is 1 output port missing set_output_delay.
   handoff_check: FAIL check_setup -unconstrained_endpoints finds 1 (pix_valid): There is 1 unconstrained endpoint.

The floorplan check holds the top to the plan's 10% of the rows within
2.5 points. It passed on run 19's placed top (8.4%) and failed on its
floorplan database, which holds only the synthesized cells (6.1%).

6 What was not run
==================

The following steps of the run were not reached at this revision, so
their results are not in this record:

* the top's ECO database, its views and GDS, and with them the top's
  sign-off with the capture mode and its record;
* flat timing in every mode, capture included, at SS and FF;
* the top's scan shift simulation, the four-state check, the bump map and
  the floorplan check on the ECO database;
* ``make handoff`` at the top, whose check ran only on the second ECO's
  database (section 4);
* ``signoff run --release`` at both levels.

``scan_en`` is not yet measured on the ECO database. On the top's final
database at SS it reaches the tile pins up to 3.6 ns after the pin (tile 7), and inside the tile it runs through 14 BUFx24 repeaters in series to
the SE pins, 1.71 ns at SS (tile sign-off, capture, SS). The tile's
repair built that net for slew only, since every mode held it constant.

