# Remosaic engine

The remosaic engine converts the RGBW raw stream of a phone camera sensor
into a Bayer stream for the ISP's Bayer pipe. Each output sample is a
nonlocal mean over the candidates of the wanted color in a 9 x 9 window,
weighted by the similarity of their 3 x 3 white patches on a programmable
falloff curve. The block is built in ASAP7 for 1.06 GHz as a top level,
`remosaic_top`, with ten 256 x 128 SRAM line buffers, and eight placed
copies of one hardened tile, `remosaic_tile`. It delivers two Bayer pixels
per cycle, 2.1 Gpixel/s.

![Placed top](doc/images/top_place.png)

The top as placed in run 2: the eight tiles (hatched), the ten SRAMs in
five mirrored pairs in the centre, and the top's own logic coloured by
unit along the bus channel. The placed tile is in
`doc/images/tile_place.png` and its congestion map in
`doc/images/tile_congestion.png`.

## Targets and results

The targets are the specification's, in `signoff/*.limits.toml`. Each
result names the run that made it (`runs/runs.rst`). The tile is signed
off (run 7). The top is not: it has reached global route (run 8).

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | not routed | tile run 7 |
| throughput | >= 1,981 pixels per kilocycle | 1,987 | 1,987 | bench `workload` on the RTL |
| setup, func, SS, 943 ps | >= 0 | +28.9 ps | -240.2 ps at global route | tile run 7, top run 8 |
| hold, func, SS and FF | >= 0 | +7.5 ps | +6.1 ps at global route | tile run 7, top run 8 |
| static IR drop at virus power | tile <= 0.4%, top <= 2.0% | 0.220% VDD, 0.206% VSS | not run | tile run 7 |
| SLVT share | <= 28% of cells | 22.2% | 21.7% at global route | tile run 7, top run 8 |
| tile starting utilization | 58% | 58% at floorplan | | run 1 |
| channels between tiles | <= 12 um | | 8 um | run 2 |
| routing overflow | none | 0 | 0 at global route | runs 7 and 8 |
| DRC, LVS | clean | clean | not routed | tile run 7 |
| mutants caught | 26 of 30, 14 of 20 in control | passed | 26 of 30, 19 of 20 | sign-off `mutants`, bench 587213e |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 99.9% lines, 99.4% branches | sign-off `coverage`, bench 587213e |

## Status

Closed: the specification, the reference model, the full RTL at six lanes,
the self-checking testbench with twelve passing runs, constraints for
every mode, both levels placed on their designed floorplans, scan chains
at both levels with a passing shift simulation, the bump map, and the
tile routed to GDS and signed off with its views (LEF and Liberty at SS,
TT and FF).

Open, each with its figure in `signoff/pending`:

- The top misses setup by 240 ps at global route on unbuffered bus nets
  from the repeater banks to the farthest tiles (run 8). Detailed route,
  the top's GDS and views, its IR drop, flat timing across the hierarchy
  and the top's sign-off have not been run.
- The tile's window is not placed as the plan's spine (DR-12). The tile
  routes without overflow as it is, and the spine trial (run 6) was worse.
- The top is 5.0 to 1 against the requirement's about 5.5 to 1, because
  the tile came out 27% larger in area than planned.

RTL freeze has not been declared.

## Use

The project needs the machine's tools: OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which alone decides sign-off. Python 3 with NumPy runs the
reference model, and pytest its unit checks.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's checks, `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design,bench` on the tile, the tile through global placement with `scripts/check_floorplan.tcl`, the top's synthesis, and `signoff run --early` at both levels |
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make final-tile gds-tile views-tile` | clock tree, routing, final database, GDS and the tile's LEF and Liberty views |
| `make grt-top` | the top through clock tree and global route |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |
| `bash scripts/scan_shift_sim.sh tile` | shifts a pattern through every scan chain of a placed level |
| `bash scripts/xcheck_sim.sh` | four-state reset check of the top's control outputs |

`build/` holds every result and is not committed. Each stage is redone
when the content of its inputs changes. A CI run takes about 25 minutes
at four threads.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification and plan: function, stream, line buffers, tile, registers, test, clocks, floorplan, power, size |
| `doc/interface.rst` | ports, register map and the outcome where requests meet |
| `doc/design_review.rst` | the plan's review findings and what covers each |
| `doc/verification.rst` | the reference model, the cases and the testbench |
| `runs/runs.rst` | the table of runs and their records |
