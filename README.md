# Remosaic engine

The remosaic engine converts the RGBW raw stream of a phone camera sensor
into a Bayer stream for the ISP's Bayer pipe. Each output sample is a
nonlocal mean over the candidates of the wanted color in a 9 x 9 window,
weighted by the similarity of their 3 x 3 white patches on a programmable
falloff curve. The block is built in ASAP7 for 1.06 GHz as a top level,
`remosaic_top`, with ten 256 x 128 SRAM line buffers, and eight placed
copies of one hardened tile, `remosaic_tile`. It delivers two Bayer pixels
per cycle, 2.1 Gpixel/s.

![Routed top](doc/images/top_final.png)

The routed top of run 24 (its final database before the ECO): the eight
tiles (hatched, four at each end), the ten SRAMs in five mirrored pairs
in the centre (hatched), the top's own cells coloured by unit, the 24
spare-cell islands as black boxes and the eight revision pairs in
magenta beside the register file. The routed tile of run 22, with its 30
islands, is in `doc/images/tile_final.png`. Both pictures are drawn by
`scripts/dump_placement.tcl` and `scripts/layout_picture.py`.

## Targets and results

Release 1.2 is not made yet. Its design was built in runs 22 and 24
(`runs/022-release-1-2-first-build.rst`,
`runs/024-top-clock-tree-depth.rst`), and neither level is signed off.
The following table lists the targets, which are the specification's
(`signoff/*.limits.toml`) and those of release 1.2's plan, against the
newest figure of each and the run that made it. A dash marks a figure
that no build of release 1.2's design reached.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS under `--release` | OPEN on the record alone: setup +0.4 ps at SS, hold +19.7 ps at FF | FAIL: slew pins, clock slew on one leaf, 8 routing violations, no GDS for DRC and LVS; slack passes | 24 |
| throughput | >= 1,981 pixels per kilocycle | 1,987 | 1,987 | bench `workload`, 24 |
| top setup at SS | >= +20 ps, sign-off and flat timing | | +20.4 ps in sign-off (+17.0 ps in the ECO's own timing); flat timing not run | 24 |
| top hold at FF | >= +10 ps, sign-off and flat timing | | +9.3 ps in sign-off, +2.5 ps in the capture mode; flat timing not run | 24 |
| tile setup / hold at FF | no worse than release 1.1 (+17.9 / +9.7 ps) | +0.4 / +19.7 ps in sign-off | | 24 |
| port register offset | within 47.15 ps of the mean | | 34.4 ps routed (77.9 ps in run 22) | 24 |
| spare islands | about 1.5% of the cell area, full scan | 30 islands, 60 scan flops, 1.18% | 24 islands, 48 scan flops | floorplan check, 22 |
| revision field | ID reads 0x524D5301, set in M1 and M2 | | 0x524D5301 on the routed netlist; 0x524D5302 after the change in metal, whose LVS is not clean | 22, 24 |
| ECO re-routed nets | only nets whose connections changed | | 88 re-routed, 38,475 held, 658 s, 12.4 GB | 24 |
| die | tile 67.97 x 133.92 um, top 960.8 x 174.7 um | kept | kept | 24 |

Earlier releases, with their figures in their run records:

- Release 1.1 is commit e8dc42e, with run 20's databases
  (`runs/020-top-capture-signoff.rst`, section 7): SIGNOFF PASS under
  `--release` at both levels; top setup +7.9 ps at SS and hold +5.4 ps at
  FF.
- Release 1.0 is commit c71e818, with run 17's databases
  (`runs/017-clean-build-view-slew-budget.rst`, section 9), rebuilt to
  equal databases in run 18.

## Status

Open for release 1.2 (`signoff/pending`, `doc/design_review.rst`,
sections 5 and 6):

- The tile's setup is thin. Hold repair places only HB4 cells (5,834,
  about 10% of the tile's cells), and one on `col_raw[7]` left setup at
  -4.7 ps. A pass at global route now gives hold cells on paths with less
  than 40 ps of setup the smallest hold cell that keeps the hold margin,
  and the tile's final stage reads +0.4 ps on the `tile_number` fan-out
  (run 24, section 5), far from release 1.1's +17.9 ps.
- The top's clock tree now keeps its port registers within 34.4 ps of
  the mean (a fan-out limit of four gives the register tree five H-tree
  levels), and a skid register behind the output register keeps
  `m_axis_tready` out of the FIFO's read side. The top of run 24 was
  built with the skid register's first form and the tile of commit
  f9f285b. Sign-off on its ECO database passed slack (setup +20.4 ps at
  SS, hold +9.3 ps at FF, +2.5 ps in the capture mode) and failed on 8
  slew pins where capture hold cells for the tiles' `scan_en` and
  `scan_in` found no fill gap near their loads (run 24, section 4). It
  also failed on 78.4 ps of clock slew at TT on one leaf (60 ps allowed)
  and on eight spacing violations from the ECO's route. The ECO stops on
  slew pins, so no GDS or views were written, DRC and LVS could not run,
  and the top is not signed off.
- The revision change in metal routes both bit nets and reads 0x524D5302,
  but LVS on the scratch copy shows 67 shorts that run 22's own ECO route
  made before the held wires were given to the router (run 24,
  section 6). It has to be shown again on a top whose ECO ran with the
  fix.
- Release 1.2's records and its clean `make signoff` are not done.

Open from earlier releases:

- Estimates: the SRAM model (`fakeram_256x128`) has a typical timing view
  only, read at every corner with a 10% derate, and no power, so the
  top's paths through the SRAMs, its timing views, its power and its IR
  drop are estimates. Sign-off's DRC deck ran on 350 of the top's 1,746
  windows.
- Five mutants survive sign-off's draw at the top (four of the 30 over
  all modules, one of the 20 in control logic) and one at the tile. Each
  changes nothing that can be seen at the ports, or at six lanes, for the
  reasons in `doc/verification.rst` (section 4.1); no test catches them.
- What sign-off's checks leave out is listed in `doc/verification.rst`
  (section 5).
- The tile's window is not placed as the plan's spine (DR-12), and an
  interior stripe sends 1.972 output pixels a cycle, below the 1.981 of
  the throughput target, which the `workload` run measures on stripes
  without overlap (`doc/design_review.rst`, section 3).

RTL changes after the freeze of commit f8c9392 are those of release 1.2's
plan (the revision cells, the tile-output register stage with the FIFO's
depth and credit, and the two-cycle drop after the core reset) and the
output unit's skid register, which run 24's port paths called for.

## Use

The project needs the machine's tools: OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which alone decides sign-off. Python 3 with NumPy runs the
reference model, and pytest its unit checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's checks, `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench` on the tile, the tile through global placement with `scripts/check_floorplan.tcl`, the top's synthesis, and `signoff run --early` at both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make final-tile gds-tile views-tile` | clock tree, routing, final database, GDS and the tile's LEF and Liberty views |
| `make gds-top views-top` | the top through clock tree, routing, final database, GDS and its views |
| `make eco-top` | the routed top's ECO in two steps: edits that need wires (late clock gates, hold buffers, upsizing) with a route of only the nets whose connections changed (`flow/top/eco_route.tcl`, `flow/top/eco_incremental.tcl`), then threshold swaps for setup, slew and hold (`flow/top/eco_hold.tcl`), with its GDS and views |
| `make eco-revision-top ECO_REVISION=0x02` | sets the ID's revision field on the routed top in metal only (`flow/top/eco_revision.tcl`); fails on any cell added, removed, resized or moved |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC of each mode in `build/handoff` |
| `make handoff-check` | reads each hand-off SDC in a fresh OpenSTA session from the hand-off files and the kit alone, with WNS beside sign-off's (`scripts/handoff_check.tcl`) |
| `make flat-timing` | timing across the hierarchy in every mode and corner (`scripts/flat_timing.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; takes hours |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `bash scripts/scan_shift_sim.sh remosaic_tile` | shifts a pattern through every scan chain of a level (`SCAN_ODB` names a routed database) |
| `bash scripts/xcheck_sim.sh` | four-state reset check of the top's control outputs |
| `bash scripts/id_read_sim.sh 524D5301` | reads the ID register on a routed top's netlist (`ID_ODB` names the database) and compares it with the value given |
| `RUN=build ODB=remosaic_top/5_cts.odb LEVEL=top openroad -exit scripts/clock_arrival_by_unit.tcl` | clock arrival of every register by clock gate and unit, and the port budgets' reference register |
| `FIRST=a.odb SECOND=b.odb openroad -exit scripts/compare_placement.tcl` | lists the instances whose cell, location, orientation or status differ between two databases, and fails when any do |

`build/` holds every result and is not committed. Each stage is redone
when the content of its inputs or its command changes. The thread count
is part of the command, so every target of one build folder runs at the
same `THREADS` (8 by default), or the stages are built again. A CI run of commit c4302df in a fresh clone, with an
empty HOME and an empty build folder, passed all eight steps at four
threads.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification and plan: function, stream, line buffers, tile, registers, test, clocks, floorplan, power, size |
| `doc/interface.rst` | ports, register map and the outcome where requests meet |
| `doc/design_review.rst` | the plan's review findings and what covers each |
| `doc/verification.rst` | the reference model, the cases and the testbench |
| `doc/integration.rst` | outline, pins, power pins and bumps, clocks, resets, modes, test, timing views, IR budget and open items for the chip |
| `doc/ir_hotspots.rst` | the IR hot spots of both levels under the power virus, with their drops before and after each fix |
| `runs/runs.rst` | the table of runs and their records |
