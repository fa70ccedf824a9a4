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

The top as routed in run 11: the eight tiles (cross-hatched), the ten
SRAMs in five mirrored pairs in the centre, and the top's own logic
coloured by unit along the bus channel and between the SRAM pairs. The
placed tile is in `doc/images/tile_place.png` and its congestion map in
`doc/images/tile_congestion.png`.

## Targets and results

The targets are the specification's, in `signoff/*.limits.toml`. Each
result names the run that made it (`runs/runs.rst`). The tile is signed
off (run 10, commit 57597d6). The top has reached GDS and been through the
whole sign-off (run 11: the flow of commit 35f9063 with the final stage's
M8 and M9 resistance of 14e969a), which it does not pass. Its open items
are listed below and in `signoff/pending`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | not signed off | tile run 10, top run 11 |
| throughput | >= 1,981 pixels per kilocycle | 1,987 | 1,987 | bench `workload` on the RTL |
| setup, func, SS, 943 ps | >= 0 | +17.9 ps | +31.6 ps | sign-off, runs 10 and 11 |
| hold, func, every corner | >= 0 | +9.7 ps | -21.1 ps at FF (33 endpoints) | sign-off, runs 10 and 11 |
| hold, shift | >= 0 | +9.7 ps | -21.1 ps at FF, the same scan paths as func | sign-off, run 11 with the shift constraints of 14e969a |
| static IR drop at virus power | tile <= 0.4%, top <= 2.0% | 0.215% | VDD 2.51%, VSS within | sign-off, runs 10 and 11 |
| SLVT share | <= 28% of cells | 21.5% | 18.5% | runs 10 and 11 |
| clock slew at TT | <= 60 ps | 49.4 ps | 52.5 ps (flow) | runs 10 and 11 |
| routing | no overflow, no router violation | 0 | 0 | runs 10 and 11 |
| DRC, LVS | clean | clean | DRC clean on the 317 windows that sign-off drew, LVS 3 shorts into tiles | sign-off, runs 10 and 11 |
| power, workload at TT | tile and top near the plan's 25 mW each | 20.2 mW | 254.1 mW with the tiles and SRAMs, 27.1 mW of its own | sign-off, runs 10 and 11 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 | 26 of 30, 19 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 99.9% lines, 99.5% branches | sign-off `coverage` |

## Status

Closed: the specification, the reference model, the full RTL at six lanes
with the stripe overlap and the committed curve bank, the self-checking
testbench with twelve passing runs, constraints for every mode, both
levels placed on their designed floorplans, scan chains at both levels,
the bump map, the tile signed off with its views, the top routed to GDS
with no router violation, and its hand-off views (`make handoff`).

Open, each with its figure in `signoff/pending`:

- Top LVS: three top nets and one supply shape short into tiles 1, 4 and
  7. The top was laid out with the abstract of the tile's placement,
  whose obstructions leave the tile's edge band open. The flow now reads
  the routed tile's LEF from the top's floorplan on. Run 12 rebuilt the
  top with it through global route (setup +4.9 ps, hold +15.6 ps at FF,
  no overflow, no slew violation); its detailed route and sign-off have
  not been run.
- Top hold: -21.1 ps at FF on scan paths between the top's flops after
  extraction. The hold ECO on the routed top (`make eco-top`) did not
  finish, because re-creating the fill took over 35 minutes, so the top's
  global route now keeps 20 ps of hold margin in place of 6 ps.
- Top IR drop: VDD 2.51% against 2.0% beside the gearbox, between the
  SRAM pairs (run 11).
- Top port skew: 47.6 ps against 47.15 ps on nine register-port flops
  behind a clone of the capture clock gate.
- The crossing entries, the padding bits and the tile scan inputs now pass
  structure, equiv, rtl and crossings on run 11's database, and the shift
  constraints leave only the scan hold misses that func has too.
- The tile's window is not placed as the plan's spine (DR-12). The tile
  routes without overflow as it is, and the spine trial (run 6) was worse.
- The top is 5.0 to 1 against the requirement's about 5.5 to 1, because
  the tile came out 27% larger in area than planned.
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
| `make eco-top` | hold buffers on the routed top, with its GDS and views |
| `make handoff` | the top's GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing` | timing across the hierarchy in every mode and corner (`scripts/flat_timing.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; takes hours |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `bash scripts/scan_shift_sim.sh remosaic_tile` | shifts a pattern through every scan chain of a level (`SCAN_ODB` names a routed database) |
| `bash scripts/xcheck_sim.sh` | four-state reset check of the top's control outputs |

`build/` holds every result and is not committed. Each stage is redone
when the content of its inputs changes. A CI run of commit 87f99d4 in a fresh clone, with an
empty HOME, passed all eight steps in 27 minutes at four threads.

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
