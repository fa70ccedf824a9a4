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

The top's stages started at 15:37 and were running when this revision
was written.
