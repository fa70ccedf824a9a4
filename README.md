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

The top as routed in run 14 (its final database, before the ECO): the
eight tiles (cross-hatched), the ten SRAMs in five mirrored pairs in the
centre, and the top's own logic coloured by unit along the bus channel and
between the SRAM pairs. The placed tile is in `doc/images/tile_place.png`
and its congestion map in `doc/images/tile_congestion.png`.

## Targets and results

The targets are the specification's, in `signoff/*.limits.toml`. Each
result names the run that made it (`runs/runs.rst`). **The block is not
signed off.** The tile is signed off: SIGNOFF PASS in run 10 (commit
57597d6) and again in run 14, rebuilt from an empty build folder at commit
09443af with the same figures. The top is not signed off. Run 13 took it
through detailed route and the final stage at the 5.5 to 1 outline, and
sign-off of that final database passed LVS, macros, IR drop and port skew
and missed only hold at FF by 5.5 ps; its machine was replaced before the
hold ECO ran. Run 14 rebuilt both levels from an empty build folder; the
top's final database missed setup by 28.0 ps and the slew limit on 18
pins, the ECO's threshold swaps mend setup and hold in its own session,
and its routing of two upsized cells stopped on DRT-1231, so the ECO
database has not been signed off. The open items are listed below and in
`signoff/pending`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | not signed off | tile runs 10 and 14, top runs 13 and 14 |
| throughput | >= 1,981 pixels per kilocycle | 1,987 | 1,987 | bench `workload` on the RTL, run 14 |
| die area (goal) | tile <= 9,180 um2, top <= 168,000 um2 | 9,102.3 um2 | 167,837 um2 (960.768 x 174.690 um, 5.5 to 1) | runs 14 and 13 |
| setup, SS, 943 ps | >= 0 | +17.9 ps | +1.0 ps in the flow (run 13); -28.0 ps at final and +7.5 ps after the ECO's swaps, ECO session (run 14); sign-off passed setup on the swap-only database | sign-off, runs 13 and 14 |
| hold, every mode and corner | >= 0 | +9.7 ps | -5.5 ps at FF, 5 scan endpoints (sign-off, run 13); -2.8 ps at FF on 5 endpoints from `s_axis_tvalid` (sign-off, run 14, setup swaps only) | sign-off |
| static IR drop at virus power | tile <= 0.4%, top <= 2.0% | 0.215% | VDD 0.86%, VSS 0.97% | sign-off, runs 10 and 13 |
| SLVT share | <= 28% of cells | 21.5% | 16.3% | runs 10 and 14 |
| clock slew at TT | <= 60 ps | 49.4 ps | 54.7 ps (flow) | runs 10 and 14 |
| port skew | <= 47.15 ps | passes | passes (sign-off, run 13); port register offset 38.6 ps at final (flow, run 14) | runs 13 and 14 |
| slew | Liberty limits | passes | 18 pins at 333 ps against 320 ps (sign-off, run 14, setup swaps only) | run 14 |
| routing | no overflow, no router violation | 0 | 0 (runs 13 and 14 to final) | |
| DRC, LVS | clean | clean | LVS clean, no short (sign-off, runs 13 and 14); DRC not finished on either run | sign-off |
| power, workload at TT | tile and top near the plan's 25 mW each | 20.2 mW | 254.1 mW with the tiles and SRAMs, 27.1 mW of its own | sign-off, runs 10 and 11 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 | 26 of 30, 19 of 20 | sign-off `mutants`, runs 10 and 11 |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 99.9% lines, 99.5% branches | sign-off `coverage` |

## Status

Closed: the specification, the reference model, the full RTL at six lanes
with the stripe overlap and the committed curve bank, the self-checking
testbench, constraints for every mode, both levels placed on their
designed floorplans, scan chains at both levels, the bump map with the pad
feed model, the tile signed off with its views (and rebuilt to the same
sign-off from an empty build folder), the top at the 5.5 to 1 outline
routed with no router violation, LVS of the top clean against the routed
tile's LEF, the top's IR drop and port skew within their limits (run 13),
the hand-off views and notes (`make handoff`, `doc/integration.rst`) and
the IR hot-spot record (`doc/ir_hotspots.rst`).

Open, each with its figure in `signoff/pending`:

- Top hold at FF: -5.5 ps on 5 scan endpoints (run 13, no ECO) and -2.8 ps
  on 5 endpoints from `s_axis_tvalid` (run 14, setup swaps only). The
  ECO's hold swaps reach +10.1 ps in its own session; sign-off has read
  6.9 ps less than that session at FF.
- Top slew: 18 gearbox pins at 333 ps against 320 ps in run 14. The ECO
  upsizes their two drivers, and its route of them stopped on DRT-1231 at
  an untouched scan enable pin. The ECO's retry now destroys that pin's
  net and routes again; in its one run the second route left 989
  violations after its first pass and had not ended when the session did.
- Run 14's top global route gave setup +12.2 ps where run 13's gave +5.4
  ps at the same placement and clock tree figures, and its final database
  -28.0 ps. The cause of the difference was not found, so a rebuild of the
  top does not yet repeat exactly.
- Top record: no sign-off figures of the top in `runs/signoff.csv`.
- Flat timing (`make flat-timing`) has not been run on run 13 or 14; in
  run 11 it missed hold in every mode, in shift mode on `scan_en` to the
  register file's SE pins, which sign-off's shift mode holds constant.
- The top's DRC and mutants checks have not finished on run 13 or 14.
- Release 1.0 is not made: it needs one `make signoff` from an empty build
  folder that passes at both levels, and `signoff run --release`.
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
| `make eco-top` | the routed top's ECO (threshold swaps for setup, slew and hold, upsizing, hold buffers), with its GDS and views |
| `make handoff` | the top's GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing` | timing across the hierarchy in every mode and corner (`scripts/flat_timing.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; takes hours |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `bash scripts/scan_shift_sim.sh remosaic_tile` | shifts a pattern through every scan chain of a level (`SCAN_ODB` names a routed database) |
| `bash scripts/xcheck_sim.sh` | four-state reset check of the top's control outputs |

`build/` holds every result and is not committed. Each stage is redone
when the content of its inputs changes. A CI run of commit c71bd30 in a fresh clone, with an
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
