# Licorice-DEM

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Each channel takes four 16-bit samples per 900 MHz cycle from the digital
upconverter, adds dither, splits each sample into 15 unary and 12 binary elements and
shapes both segments against element mismatch. A correlator estimates every unary
element's error from the observation receiver and feeds a correction back into the
binary segment. The block is built on ASAP7 as eight copies of one channel tile
(`dem_tile`) under a top level (`dem_top`) with four SRAMs.

![Placed top level](runs/layout_top.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. RTL, model, bench, coverage and mutants are complete and
run in CI. The tile is routed to a GDS and its first full sign-off run passes every
check except those listed below; the top has its clock tree and global route, and its
detailed route was still running when these figures were taken. Every open item is a
row in `signoff/pending`.

Figures come from the runs in [runs/](runs/index.rst). Function figures are from
commit f2e249a and later (`signoff run --only bench,mutants,coverage`); the tile's
routed figures are from its first routed run (run 11, RTL of commit cd45deb, flow as
committed with this README); the top's from run 12.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 4 samples a cycle a channel | 4.00 | bench `workload` |
| latency, sample to element controls | at most 9 cycles, equal in every lane | 8 cycles, spread 0 over 32 lanes | bench `workload` |
| bench against the reference model | every output bit in every cycle | 12 of 12 runs pass, both levels | `signoff run --only bench` |
| coverage | 90% of lines and branches | 99.3% lines, 99.1% branches | `signoff run --only coverage` |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` (survivors: an equivalent pick term, a gate's test enable) |
| mutants, tile draw | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff run signoff/dem_tile.toml --only mutants` (survivors: four shaper terms that no reachable state exercises, and a gate enable term that saves power only) |
| four-state run after reset | no unknown output | 1,901 cycles known | `make four-state` |
| tile setup at SS, 5% OCV, 33 ps | no negative slack | +49.0 ps routed, extracted | run 11 |
| tile hold at SS and FF, 8 ps | no negative slack | +14.5 ps SS, +3.5 ps FF, extracted | run 11 |
| tile DRC after detailed route | none | 0 router violations; sign-off DRC passes apart from its pending row | run 11 |
| top setup at SS | no negative slack | +6.0 ps after the tree, +0.1 ps at global route | run 12 |
| top hold at SS and FF | no negative slack | −6.0 ps SS, −10.3 ps FF at global route | run 12 (open) |
| top channels | at most 12 µm | spine 11.88, strip 2.16, channels 5.78 to 6.21 µm | floorplan check, run 10 |
| outline | about 3.5 times as wide as tall | 597.2 by 170.6 µm, 3.50 | run 10 |
| SLVT share | at most 32% of cells | 0.20% (tile after its tree, placed top) | `make slvt-share` |
| gated flops | at least 90% | 99.7% of 32,414 | `make gated-flops` |
| idle power | at most 15% of full load | 2.4% (estimate, placed netlists) | `make power-reports` |
| two channels with calibration | at most 40% of full load | 27.8% (estimate, placed netlists) | `make power-reports` |
| static IR drop | 2.5% (0.7% tile, 1.8% top) | tile run in sign-off, top not run | run 11 |
| size | about 207,000 cells | about 259,000 cells in synthesis (30,329 a tile, 16,104 at the top); the excess is mostly the calibration mask and the other dither sign's correction in every lane (design review R12, R13) | run 15 |

## What is closed and what is open

Closed:

- specification, interface, integration notes and the review table (findings R1 to R18);
- Python reference model with its self-test and a convergence study of the calibration
  loop, including zero-sum element errors at three segment boundaries (run 13);
- full-size RTL of both levels; the correlator settles for 30 cycles after each channel
  change, so a receiver may take up to 32 cycles to follow `obs_chan` (R18);
- the self-checking bench (12 runs, about 6 s together) passing on the RTL at both
  levels, with a mute in each of the ten cycles after reset, a receiver that returns the
  old channel's errors through every switch, and a simulation assertion on every tile's
  lane gate (R17);
- coverage and mutants of the top in CI, and the four-state Icarus run;
- gate-level simulation of the tile's synthesized and first routed netlists from random
  initial states, once the bench raised both resets as events at power-up;
- own checks with make targets (`make own-checks`): gated flops, SLVT share, scan shift
  through all 36 chains, idle and partial power, flat timing; each seen to fail on a
  broken input (run 14);
- the tile routed to a GDS with extracted timing met at SS and FF.

Open:

- the tile's sign-off: its first routed run failed on clock slew at TT (105 ps against
  60 on 21 pins), port buffers and two crossing entries; the flow now buffers every
  port, adds clock repeaters and lists the crossings, and the tile routed with those
  changes has not had a whole run yet (`signoff/pending` gives each check's state);
- the top's detailed route, ECO of its hold misses, GDS, and its whole sign-off run;
- flat timing, power and the other own checks on the final netlists;
- the hand-off views (`make views`) and `make signoff`;
- a mutant that holds a tile's coarse gate open changes only power, and the idle power
  report does not catch it either (13.7% with every tile flop ungated, run 14);
- the tile's cell count is 42% above the plan's 24,000, and the whole design 39% above
  the requirement's estimate of 207,000; about half of the excess is the calibration mask
  and the other dither sign's correction in every lane (design review R12, R13).

## Building

The tools the project needs are installed on the build machine, not in the
repository: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command, in three jobs: model self-test, vectors against their generator, `signoff run --only lock,design,bench,mutants,coverage` on the top and the tile, the four-state run, the tile through global placement with its CI checks, floorplan and scan checks and `signoff run --early`, and the top synthesized on the placed tile's views for `signoff run --early` and taken through its power grid for its CI checks and bump list. The top's floorplan and scan rules need its global placement and are left to `make top-check` |
| `make tile-dplace`, `make top-dplace` | each level through detailed placement, one database per stage in `build/` |
| `make tile-check`, `make top-check` | floorplan and scan targets on the placed databases |
| `make tile-gds`, `make tile-final-timing` | the tile routed, extracted and streamed, with its timing by mode and corner |
| `make own-checks` | gated flops, SLVT share, scan shift, power ratios and flat timing |
| `make four-state` | the four-state Icarus run after reset |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 model/converge.py` | the calibration convergence study (time-compressed, as it prints) |

`.ci/run` installs what is missing and runs `make ci`. `build/` may be a link to a
cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/` |
| `tb/` | the self-checking bench and plain-writing SRAM models |
| `model/` | Python reference model, scenario generator, convergence study |
| `tests/cases/` | bench vectors, generated by `model/gen_vectors.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the stage scripts of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the floorplan and scan check, and the own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
