# Licorice-DEM

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Each channel takes four 16-bit samples per 900 MHz cycle from the digital
upconverter, adds dither, splits each sample into 15 unary and 12 binary elements and
shapes both segments against element mismatch. A correlator estimates every unary
element's error from the observation receiver and feeds a correction back into the
binary segment. The block is built on ASAP7 as eight copies of one channel tile
(`dem_tile`) under a top level (`dem_top`) with four SRAMs.

![Routed top level: tiles (white, M7 supply straps), spine along the north edge, correlator and SRAMs in the centre column, keep-out in grey (run 35)](runs/layout_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The tile passes its whole sign-off run and the release
bars in both modes (`SIGNOFF PASS`, run 25, and again on the clean build, run 32). The
top, routed on its third clock tree and taken through its ECO stage, reads `SIGNOFF OPEN`
in its last whole sign-off run: 27 checks pass, among them setup and hold in both modes
at SS, TT and FF, clock slew, data slew, routing, DRC, IR drop, gate-level simulation,
equivalence and the RTL match (run 35, [runs/16-top-signoff-tree-c.rst](runs/16-top-signoff-tree-c.rst)). Open:

- port skew: `obs_chan[0]` is clocked 84.5 ps after the mean at SS against 55.6 ps (2 of
  564 port registers over). Run 35's ECO split 15 long clock leaves, which cleared the
  clock slew at TT that run 34 missed (61 pins over, worst 99.7 ps), but gave this port
  register an extra stage; run 34 met port skew (48.1 ps). The split must keep port
  registers within the limit;
- flat timing across the hierarchy: hold misses by 2.5 ps at FF on five paths into
  `u_tile7` (run 34: 3.3 ps), where the top reads about +12 ps through the tile's view;
  the 15 ps between the two readings is not explained yet;
- sign-off's well check at the top reads the tiles' n-wells but not their taps, a fault of
  the command (a `tool:` row); `make tile-wells` stands in and passes.

The own checks pass on run 34's final databases but for flat timing: scan shift through
all 36 chains, 8 cycles of latency in all 32 lanes, the power ratios (idle 4.5%, two
channels 31.2%), gated flops, SLVT share, the floorplan rules and the tiles' well taps; on
run 35 only flat timing was run. Every open item is a row in `signoff/pending`.

Figures come from the runs in [runs/](runs/index.rst). The tile's come from run 25 on
the flow of commit 618399b, which a clean build on the flow of commit 304f8d9 reproduced
exactly (runs 30 and 32) (sign-off by `signoff run signoff/dem_tile.toml -j 4
--record`, then `--release`). The top's sign-off figures come from run 35: the ECO stage
of commit 5af8481 on run 33's detailed route of tree C (flow of commit e1f162e), sign-off
by `signoff run signoff/dem_top.toml -j 12 --record` on that commit; the own checks other
than flat timing from run 34 (ECO of commit 36cdd9c, `make -k own-checks
CHECK_STAGE=final`). The layout picture is run 35's. The RTL is that of commit 514b946.
Figures that rest on the SRAMs' typical-only model, or on parasitics estimated from
placement, are marked as estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 4 samples a cycle a channel | 4.00 | bench `workload` |
| latency, sample to element controls | at most 9 cycles, equal in every lane | 8 cycles in all 32 lanes | bench `workload`; `make latency-lanes` on the final netlists of run 34 |
| bench against the reference model | every output bit in every cycle | 12 of 12 runs pass, both levels | `signoff run --only bench` |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; tile 100% | `signoff run --only coverage` |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` (survivors: an equivalent pick term, a gate's test enable, which the four-state run catches) |
| mutants, tile draw | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff run signoff/dem_tile.toml --only mutants` (survivors: four shaper terms that no reachable state exercises, and a gate enable term that the four-state run catches) |
| four-state run after reset | no unknown output | 2,501 cycles known; muted lane clocks held in 5,444 tile cycles | `make four-state` |
| tile sign-off | `SIGNOFF PASS` | passed, `func` and `shift`, SS, TT and FF, and the release bars; the whole run again on the clean build with the same figures | runs 25, 32 |
| tile setup at SS, 5% OCV, 33 ps | no negative slack | +84.7 ps, extracted | run 25 |
| tile hold at SS and FF, 8 ps | no negative slack | +30.4 ps SS, +7.9 ps FF, extracted | run 25 |
| tile clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | 29.9 ps, 26.0 ps | run 25 |
| tile DRC | no class beyond a stock block's | 0 errors in 258 rules | run 25 |
| tile static IR drop | 0.7% | 0.33% VDD, 0.34% VSS | run 25 |
| outline, tile | goal 9,100 µm² | 54.756 by 149.580 µm, 8,190 µm² | run 15 |
| outline, top | about 3.5 times as wide as tall, goal 103,400 µm² | 572.7 by 163.6 µm (3.50), 93,700 µm² | run 26 |
| top setup at SS | no negative slack | +37.3 ps, extracted (estimate: the worst path ends at an SRAM, whose timing rests on its typical-only model) | run 35 |
| top hold at SS and FF | no negative slack | +17.6 ps SS, +2.0 ps FF, extracted, both modes | run 35 |
| top clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | 55.1 ps (0 of 3,823 pins over); port skew 84.5 ps at SS at `obs_chan[0]` (open); run 34: 99.7 ps and 48.1 ps | runs 34, 35 |
| top data slew | 320 ps | 0 pins over, worst 287.9 ps at SS | run 35 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks passed; clocks open (port skew), LVS wells open (`tool:`) | run 35 |
| top DRC | no class beyond a stock block's | 0 errors in 258 rules on 198 of the die's 986 windows (208,914 markers in 18 rules that stock blocks break too) | run 35 |
| top routing | no open or short | 0 opens, 0 shorts, 0 rule violations | runs 34, 35 |
| top LVS | every pin and port on its net | passed but for wells: the tiles' 2,184 n-wells read without their taps (`tool:`); `make tile-wells`: 273 of 273 tile n-wells reach a tap | run 34 |
| top detailed route | no violation | tree C: 0 after 9 passes (run 33); its ECO reroutes 0 after 7 passes each, in a second session after a `DRT-1231` stop | runs 33, 34, 35 |
| top final netlist | sign-off's netlist checks | gate-level simulation 24 of 24 runs, equivalence, RTL match, structure, crossings and size passed | run 35 |
| top channels, tile utilization | at most 12 µm; 58% | spine 11.88, strip 2.16, channels 5.72 to 6.16 µm; tile 60.6% routed | `make floorplan-rules`, run 34 |
| flat timing across the hierarchy | no negative slack at SS and FF | setup +37.3 ps SS, hold +17.6 ps SS; hold −2.5 ps at FF on five paths into `u_tile7` (open) | `make flat-timing`, run 35 |
| scan shift | every chain | 36 of 36 chains on the final netlists | `make scan-shift`, run 34 |
| SLVT share | at most 32% of cells | 0.05% (151 of 287,335) | `make slvt-share`, run 34 |
| gated flops | at least 90% | 99.7% of 31,454 (tile 99.9%) | `make gated-flops`, run 34 |
| full-load power, TT | reported | 128.07 mW standard cells, 138.29 mW with the SRAMs (estimate for the SRAMs); sign-off's own power check 146.62 mW | `make power-reports`, run 34 |
| idle power | at most 15% of full load | 4.5% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 34 |
| two channels with calibration | at most 40% of full load | 31.2% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 34 |
| top static IR drop | 1.8% | 0.95% `VDD`, 1.09% `VSS` | runs 34, 35 |
| size | about 207,000 cells | about 259,000 cells in synthesis (30,329 a tile, 16,104 at the top); the excess is mostly the calibration mask and the other dither sign's correction in every lane (design review R12, R13) | run 15 |

## RTL freeze

The RTL is frozen at commit cf2556a. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. Commit 514b946 made the only one so far:
two simulation-only assertions now start at the first reset, because the top's
gate-level runs start the tiles' registers at random values and failed on them. The
synthesized tile is unchanged.

## What is closed and what is open

Closed:

- specification, interface, integration notes and the review table (findings R1 to R18);
- Python reference model with its self-test and a convergence study of the calibration
  loop, including zero-sum element errors at three segment boundaries (run 13);
- full-size RTL of both levels, frozen; the MSB shaper's states are 5 bits, with the
  bound of ±14 proved in the specification and checked by a simulation assertion;
- the self-checking bench (12 runs) passing on the RTL at both levels, on the tile's
  synthesized and final netlists and on the top's final netlist (runs 28, 29 and 34), from
  random initial states;
- the four-state Icarus run, which also holds every muted tile's lane clock still;
- the tile: routed to GDS on its shallower clock tree (313 to 405 ps at SS after the
  tree, 92 ps of skew) and signed off by a whole run of the command, release bars
  included (run 25), and again by a whole run on the clean build (run 32);
- the top on tree C: routed without violation, taken through its ECO stage (whose reroute
  now runs each attempt in a session of its own), extracted and streamed to GDS; its
  whole sign-off run passes setup and hold in both modes and all corners, data slew,
  routing, DRC, IR drop, gate-level simulation, equivalence and the RTL match (run 34);
- own checks with make targets, each seen to fail on a broken input: gated flops, SLVT
  share, scan shift through every chain, latency per lane, power ratios, flat timing,
  the floorplan rules and the tile's well taps in the top's GDS; all run on the final
  databases of run 34, where all pass but flat timing (run 35: flat timing only);
- the three power reports on the final netlists with extracted parasitics (run 34);
- `make views` writes both levels' hand-off views (last run on run 29's top);
- CI passed on a clean clone of commit 304f8d9 in 20.0 minutes (`.ci/run`, beside the
  tile's flow on eight threads), and on commit 21d3dfc, which adds the SPEF joiner's
  case, in 28.3 minutes beside the top's detailed route on fourteen threads; later
  commits change only documents.

Open:

- the top's port skew at `obs_chan[0]` (run 35) and flat hold at FF into `u_tile7`
  (−2.5 ps), as above;
- `make views` and the own checks other than flat timing on run 35's top;
- `signoff run --release` on the top, release 1.0, and a whole `make signoff` from a
  clean checkout. Its stages take longer than one working session of the build machine
  (the top's detailed route alone 2 hours 44 minutes on twelve threads, its ECO's
  reroute up to 2 hours), so such a run goes on from the stages that it has finished;
  every stage's stamp holds the content of its inputs.

## Building

The tools the project needs are installed on the build machine, not in the
repository: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command, in three jobs: model self-test, vectors against their generator, `signoff run --only lock,design,bench,mutants,coverage` on the top and the tile, the four-state run, the SPEF joiner's case (`make flat-timing-bad`), the tile through global placement with its CI checks, floorplan and scan checks and `signoff run --early`, and the top synthesized on the placed tile's views for `signoff run --early` and taken through its power grid for its CI checks and bump list. The top's floorplan and scan rules need its global placement and are left to `make top-check` |
| `make tile-dplace`, `make top-dplace` | each level through detailed placement, one database per stage in `build/` |
| `make tile-check`, `make top-check` | floorplan and scan targets on the placed databases |
| `make tile-gds`, `make tile-final-timing` | the tile routed, extracted and streamed, with its timing by mode and corner |
| `make top-grt`, `make top-eco`, `make top-gds` | the top on the routed tile's views: clock tree, global route, detailed route, the hold ECO on the routed database, and the GDS merged with the tile's |
| `make own-checks` | gated flops, SLVT share, scan shift, power ratios from gate-level activity, latency per lane, flat timing, the floorplan rules and the tile's well taps in the top's GDS (`make tile-wells`; `make tile-wells-bad` shows it failing with the taps removed); on the final databases once both levels have one |
| `make pictures` | the routed layout pictures of both levels in `runs/` |
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run` of each with `--record`, and the own checks; lists every part that failed |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and resolved SDC by mode of each level, in `build/views/` |
| `make four-state` | the four-state Icarus run after reset |
| `make flat-timing-bad` | the SPEF joiner of the flat timing check on a small generated case of two blocks: the joined SPEF must time exactly as a flat one written from the same networks, and two broken block SPEFs must be refused |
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
