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

The top as signed off in run 15 (its ECO database; run 16's has the same floorplan): the eight tiles
(cross-hatched), the ten SRAMs in five mirrored pairs in the centre, and
the top's own logic coloured by unit along the bus channel and between
the SRAM pairs. The placed tile is in `doc/images/tile_place.png` and its
congestion map in `doc/images/tile_congestion.png`.

## Targets and results

The targets are the specification's, in `signoff/*.limits.toml`. Each
result names the run that made it (`runs/runs.rst`). **The block is not
signed off and not released.** Run 17 rebuilt both levels by one
`make signoff` from a clean checkout with an empty build folder, at
commit a3250d8, whose tile views are written at a 150 ps input slew
budget. The tile passed again (SIGNOFF PASS, 28 passed, also under
`signoff run --release` with its record compared). The top's ECO stopped
on one hold endpoint (-2.2 ps at FF, from `s_axis_tuser`), which its
threshold swaps could not lift; commit c483a60 puts hold cells in front
of every endpoint under 5 ps, and `make signoff` went on from the top's
ECO in the same build folder. Its sign-off had not run when this revision
landed, so the top's figures below are run 16's, and its last SIGNOFF
PASS is run 15 (flow of commit 11fa32b, built from run 14's final
database, not from an empty folder). The open items are listed below and
in `signoff/pending`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, also under `--release` (run 17) | FAIL: clock slew and record (run 16); PASS in run 15; run 17 not yet signed off | tile runs 10, 14, 16 and 17, top runs 15 and 16 |
| throughput | >= 1,981 pixels per kilocycle | 1,987 | 1,987 | bench `workload`, sign-off runs 14 and 15 |
| die area (goal) | tile <= 9,180 um2, top <= 168,000 um2 | 9,102.3 um2 | 167,837 um2 (960.768 x 174.690 um, 5.5 to 1) | runs 14 and 15 |
| setup, SS, 943 ps | >= 0 | +17.9 ps | +5.8 ps (sign-off, run 16); flat timing -10.8 ps behind tile 7 (run 16's databases, script of commit a3250d8) | sign-off |
| hold, every mode and corner | >= 0 | +9.7 ps | +9.1 ps at FF, `scan_in[5]` into the register file (sign-off, run 16); flat timing +9.0 ps (func, FF; run 16's databases, script of commit a3250d8) | sign-off |
| static IR drop at virus power | tile <= 0.4%, top <= 2.0% | 0.215% | VDD 0.87%, VSS 0.97% at 257.0 mW (run 16) | sign-off, runs 10 and 16 |
| SLVT share | <= 28% of cells | 21.5% | 15.3% (ECO stage, run 16) | runs 10 and 16 |
| clock slew at TT | <= 60 ps | 49.4 ps | 65.9 ps on ten registers behind one leaf (run 16); 54.8 ps in run 15 | sign-off, runs 10, 15 and 16 |
| port skew | <= 47.15 ps | passes | 39.2 ps at FF | sign-off, run 16 |
| slew | Liberty limits | passes | 0 pins over, worst 318 ps of 320 ps, the tile pins counted (sign-off, run 16) | run 16 |
| routing | no overflow, no router violation | 0 | 0 (run 16, ECO's full route) | |
| DRC, LVS | clean | clean | clean (sign-off, run 16; the deck on 350 of 1,746 windows) | sign-off |
| power, workload at TT | tile and top near the plan's 25 mW each | 20.2 mW | 257.0 mW with the tiles and SRAMs | sign-off, runs 10 and 16 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 | 26 of 30, 19 of 20 | sign-off `mutants`, runs 10 and 16 |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 99.9% lines, 99.5% branches | sign-off `coverage` |

## Status

Closed: the specification, the reference model, the full RTL at six lanes
with the stripe overlap and the committed curve bank, the self-checking
testbench, constraints for every mode, both levels placed on their
designed floorplans, scan chains at both levels, the bump map with the pad
feed model, the tile signed off with its views and rebuilt to the same
sign-off from an empty build folder three times (runs 14, 16 and 17,
the last also under `--release`), the slew at the tile pins (the views
now carry a 150 ps input budget, at which their setup checks are
written, and run 16's top passed sign-off's slew check with the tile
pins counted at 320 ps), the top's IR drop, LVS,
DRC, port skew, setup and hold in sign-off (run 16), the hand-off views
and notes (`make handoff`, `doc/integration.rst`) and the IR hot-spot
record (`doc/ir_hotspots.rst`).

Open, each with its figure in `signoff/pending` where it has one:

- Top sign-off of run 17: the top's ECO at commit c483a60 was still
  running when this revision landed. Run 17's top reached global route
  with setup +10.1 ps, hold +10.4 ps at FF, 5,968.8 um2 of cells and no
  pin over its slew limit, the tile pins at 150 ps counted
  (`runs/017-clean-build-view-slew-budget.rst`).
- Top clock slew (run 16): 65.9 ps at TT against 60 ps on ten line-buffer
  registers behind one leaf whose buffer stood 24 um from them. The ECO
  of commit 6521921 moves such a leaf driver to the centre of its loads;
  run 17's ECO moved three, and has not been signed off.
- Top record (run 16): cell area 6,603 um2 against the recorded 6,205.4
  um2. Run 17's top has about 5,970 um2, 3.8% under the record, since its
  ECO adds hold cells only in front of the endpoints that need them. The
  record is renewed by `--record` from the first build that passes every
  other check.
- Flat timing (`make flat-timing`): run 16's databases, read with the
  script of commit a3250d8, miss setup by 10.8 ps at SS behind tile 7's
  `config_data[4]` and pass hold in every mode (+9.0 ps in func and
  +9.7 ps in shift at FF). The tile's view, written at 0 ps of input
  slew, read 85 ps more slack there than the netlist at 181 ps; run 17's
  views are written at 150 ps and its top is repaired against them.
  Flat timing now refers the port budgets to the top's registers, as
  sign-off does (run 16's -21.5 ps on port paths came from the tiles'
  registers in the mean), and holds `scan_en` constant in shift.
- Release 1.0 is not made: it needs one `make signoff` from an empty build
  folder that passes at both levels and in the project's own checks, and
  `signoff run --release` at both levels.
- The top's LEF abstract (`write_abstract_lef`) carries 16 VDD and 12 VSS
  M9 pins against 121 straps; not changed.
- The tile's window is not placed as the plan's spine (DR-12). The tile
  routes without overflow as it is, and the spine trial (run 6) was worse.
- An interior stripe sends 1.972 output pixels a cycle, below the 1.981 of
  the throughput target, which the `workload` run measures on stripes
  without overlap (`doc/design_review.rst`, section 3).

RTL freeze is declared at commit f8c9392: the runs of the first full pass
(runs 10 and 11) asked for no RTL change, and from here an RTL change
needs a reason from a report, a review or a failing test. CI runs the
top's coverage check from this revision on.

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
| `make eco-top` | the routed top's ECO in two steps: edits that need wires (late clock gates, hold buffers, upsizing) and a full route from the guides (`flow/top/eco_route.tcl`), then threshold swaps for setup, slew and hold (`flow/top/eco_hold.tcl`), with its GDS and views |
| `make handoff` | the top's GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing` | timing across the hierarchy in every mode and corner (`scripts/flat_timing.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; takes hours |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `bash scripts/scan_shift_sim.sh remosaic_tile` | shifts a pattern through every scan chain of a level (`SCAN_ODB` names a routed database) |
| `bash scripts/xcheck_sim.sh` | four-state reset check of the top's control outputs |

`build/` holds every result and is not committed. Each stage is redone
when the content of its inputs or its command changes. The thread count
is part of the command, so every target of one build folder runs at the
same `THREADS` (8 by default), or the stages are built again. A CI run of commit c71bd30 in a fresh clone, with an
empty HOME and an empty build folder, passed all eight steps in 24
minutes at four threads.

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
