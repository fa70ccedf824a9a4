.. ============================================================================
.. 018-clean-rebuild-at-release.rst : one make signoff from an empty build
.. folder at the flow of the release
.. ============================================================================

==============================================================
Run 18: a clean rebuild with the flow files of the release
==============================================================

Run 17 built both levels from an empty build folder at commit a3250d8
and went on from the top's ECO at commit c483a60 in the same folder. Run
18 repeats the build in one pass with the flow files of the release:
``make signoff THREADS=8`` (``scripts/signoff.sh``) at commit 3c944ba, in
a fresh clone with an empty build folder. Commit 3c944ba and the release
commit differ from c483a60 only in documents, the pending list, the
record (``runs/signoff.csv``) and the scripts of the layout picture, none
of which a stage reads. Its purpose is to show that the release's flow
gives run 17's databases and figures from nothing.

A build from an empty folder takes about six hours (run 17: tile 51
minutes, the top's stages about 3 hours 10 minutes with its ECO, sign-off
and the own checks about 55 minutes). The run started at 14:43.

1 Tile
======

The tile's stages ran from 14:43 to 15:37, beside the top's sign-off
runs of section 4 of run 17's record. Their results equal run 17's, as
``cmp`` shows: the final netlist (``7_final.v``), the DEF, the LEF
abstract and the three Liberty views are the same files; the GDS differs
only in the date fields of its structure headers and the SPEF only in
its ``*DATE`` line. The stage reports read the same figures: setup
+7.4 ps at SS and hold +9.7 ps at FF in the final stage, 5,649.1 um2 of
cells.

The stage stamps (``flow/run_stage.sh``) hash the commands, which hold
the clone's absolute path (``TILE_RTL``, ``WORK_HOME``), so a build in
another folder runs every stage again, as this one did, rather than take
run 17's results.

2 Top
=====

The top's stages started at 15:37. Up to its final stage they read the
same figures as run 17's first pass: setup +1.5 ps and hold +19.0 ps
after the clock tree, +10.1 ps and +10.4 ps with no overflow at global
route (16:21), -16.4 ps and -0.1 ps after detailed routing and in the
final stage (17:38), 5,968.8 um2 of cells. The final DEF and netlist
equal run 17's (``cmp``). The ECO ran from 17:42 to about 19:00 and
repeated run 17's second pass line for line:

.. code-block:: text

   eco route: 5 hold endpoints under 5.0 ps as sign-off counts port paths
   eco route: after, setup -17.5 ps, hold -3.3 ps, 0 slew and capacitance pins
   eco hold: 11 setup and slew swaps, setup 5.9 ps, hold -3.3 ps, 0 slew and capacitance pins, SLVT 16.1%
   eco hold: 7 threshold swaps, hold 5.1 ps, setup 5.9 ps
   eco hold: 0 setup and 0 hold endpoints under zero as sign-off counts port paths

The ECO database's DEF and netlist (``8_eco.def``, ``8_eco.v``) equal
run 17's, the one that sign-off passed under ``--release``; its SPEF
differs only in its ``*DATE`` line.

3 Sign-off and the project's own checks
=======================================

The clone was fast-forwarded from commit 3c944ba to c71e818 at about
15:50, while the top's stages ran; the commits between change documents,
the record (``runs/signoff.csv``), the layout picture and its scripts,
none of which a stage or ``scripts/signoff.sh`` reads. The sign-off steps
therefore read the record of commit c71e818. ``scripts/signoff.sh`` ended
at 19:59 with every step passed:

.. code-block:: text

   ---- signoff_top passed
   ---- bumps passed
   ---- flat_timing passed
   ---- floorplan_tile passed
   ---- floorplan_top passed
   ---- scan_top passed
   ---- xcheck passed
   11 passed, 0 failed

The verdicts of both levels, each with its record compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS remosaic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3190 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS remosaic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures are run 17's: setup +5.9 ps at SS, hold +5.1 ps at FF,
5,969 um2 of cells, 255.25 mW. Flat timing read the same lines as in run
17 (setup +8.0 ps at SS, hold +22.1 ps at SS and +5.1 ps at FF, in every
mode), the scan simulation passed all 16 chains in 3,291 shift cycles and
the four-state check found no unknown control output.

4 Verdict
=========

One ``make signoff`` from a clean checkout with an empty build folder,
with the flow files of release 1.0 (commit c71e818), rebuilt both levels
to GDS with their ECO stages, to the same databases as run 17, and gave
SIGNOFF PASS at both levels and a pass in each of the project's own
checks. The run took 5 hours 16 minutes at 8 threads, beside the
release sign-off runs of run 17 until about 16:50.
