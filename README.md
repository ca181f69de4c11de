# Licorice-DEM

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Each channel takes four 16-bit samples per 900 MHz cycle from the digital
upconverter, adds dither, splits each sample into 15 unary and 12 binary elements and
shapes both segments against element mismatch. A correlator estimates every unary
element's error from the observation receiver and feeds a correction back into the
binary segment. The block is built on ASAP7 as eight copies of one channel tile
(`dem_tile`) under a top level (`dem_top`) with four SRAMs.

![Routed top level: tiles (white, M7 supply straps), spine along the north edge, correlator and SRAMs in the centre column, keep-out in grey (run 29)](runs/layout_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The tile passes its whole sign-off run and the release
bars in both modes (`SIGNOFF PASS`, run 25). The top is routed without violation,
extracted and streamed to GDS, and its first whole sign-off run (run 28) passes 24
checks, among them setup and hold in every mode and corner, DRC, gate-level simulation,
equivalence and the RTL match, but not routing, IR drop, LVS wells, clock slew and data
slew ([runs/13-top-final.rst](runs/13-top-final.rst)):

- the rail of the spine's first row and of the south strip's last row lies on the
  tiles' edges: half its width covers each tile's outline (routing shorts against the
  tiles' obstructions), and over a tile it has no via to M3, so the spine's first row
  dropped 8.06% on `VDD` against 1.8%;
- the clock tree's leaf nets are long on the routed top (77 of 3,823 clock pins over
  60 ps at TT), and three long wires to tile inputs break the 320 ps slew limit;
- sign-off's well check reads the tiles' n-wells at the top but not their taps, a fault
  of the command (a `tool:` row); `make tile-wells` stands in and passes.

A second ECO on the routed database (run 29) closed the drop by moving the cells off
the tiles' edge rows, but its clock repeaters lengthened the clock paths they were to
shorten for some groups (every clock pin is now under 60 ps, but `obs_chan[0]` is
clocked 104 ps after the mean) and its slew repair worked over estimated wires: run 29
misses hold by 31.2 ps at FF, setup by 6.9 ps, and 24 pins break the slew limit.
The causes point to the floorplan and the tree, not to an ECO. The top's floorplan now
cuts the rows on each tile's north and south edge, and its power grid stage fails on any
supply shape over a tile (none on the new floorplan, 48 on run 28's). Its tree was chosen
at global route among eight ([runs/14-top-trees.rst](runs/14-top-trees.rst)): repeaters
on clock wires over 50 µm, as in the tile, delayed whole gated groups past what the
balancing follows (setup −102.2 ps, run 30), and over 100 µm the top meets setup
(+5.2 ps) and hold (+9.7 ps) at global route with its port registers within 34 ps of the
mean (run 31). That tree's detailed route ended with no violation after nine passes in
2 hours 12 minutes (run 33, [runs/15-top-routed-tree-c.rst](runs/15-top-routed-tree-c.rst)).
Extracted, the routed top met setup by 42.0 ps and missed hold by 11.3 ps over SS and FF
(74 endpoints, the worst an SRAM input, an estimate), with 34 pins over the slew limit;
its ECO stage repaired both (70 hold buffers, 22 slew buffers, now with `scan_en` free,
which also mends the top's `scan_en` net at 376 ps). Its reroute stopped on a pin that
the router found without access (`DRT-1231`), and the retry in the same session kept the
stopped attempt's routes and stalled at 1,144 violations; the stage now routes each
attempt in a session of its own and was started again at the end of the working session.
The top's sign-off figures below are still runs 28's and 29's. The tile's whole sign-off run, repeated on the clean
build, passes with run 25's figures to the last digit (run 32). Every open item is a row
in `signoff/pending`.

Figures come from the runs in [runs/](runs/index.rst). The tile's come from run 25 on
the flow of commit 618399b, which a clean build on the flow of commit 304f8d9 reproduced
exactly (run 30) (sign-off by `signoff run signoff/dem_tile.toml -j 4
--record`, then `--release`). The top's come from run 28: its ECO stage as of commit
d6c2529 on the detailed route of run 27 (flow of commit 618399b), sign-off by `signoff
run signoff/dem_top.toml -j 6 --record` on commit 61fe64d, and the own checks by `make
-k own-checks CHECK_STAGE=final` on its final databases; and from run 29, the ECO stage
of commit c46b45a on the same route, with sign-off's layout, logic and timing checks
(`--only`, DRC and the function checks left out) on commit 827d1d5. The layout picture
is run 29's. The top's tree is that of commit e1f162e, judged at global route (run 31). The RTL is that of commit
514b946. Figures that rest on the SRAMs' typical-only model, or on parasitics estimated
from placement, are marked as estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 4 samples a cycle a channel | 4.00 | bench `workload` |
| latency, sample to element controls | at most 9 cycles, equal in every lane | 8 cycles in all 32 lanes | bench `workload`; `make latency-lanes` on the final netlists of run 28 |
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
| top setup at SS | no negative slack | +27.6 ps, extracted (estimate: paths through the SRAMs rest on their typical-only model); run 29: −6.9 ps at `obs_chan[0]` | run 28; run 29 (open) |
| top hold at SS and FF | no negative slack | +5.3 ps SS, +0.8 ps FF, extracted; run 29: −5.4 ps SS, −31.2 ps FF | run 28; run 29 (open) |
| top clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | run 28: 196.7 ps (77 of 3,823 pins over), port skew 51.0 ps; run 29: 54.5 ps, port skew 104.0 ps at `obs_chan[0]` | runs 28, 29 (open) |
| top data slew | 320 ps | 3 pins over at SS, worst 351.6 ps; run 29: 24 pins, worst 435 ps | runs 28, 29 (open) |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 24 checks passed; routing, IR and LVS wells failed; clocks and electrical open | run 28 |
| top DRC | no class beyond a stock block's | passed on 198 of the die's 986 windows (208,784 markers in 19 rules that stock blocks break too) | run 28 |
| top routing | no open or short | 8 shorts between the `VDD` rail and the tiles' obstructions at their edges (M2 in run 28, M1 in run 29) | runs 28, 29 (open) |
| top LVS | every pin and port on its net | passed but for wells: the tiles' 2,184 n-wells read without their taps (`tool:`); `make tile-wells`: 273 of 273 tile n-wells reach a tap; signoff 1.6d on run 29's GDS reads the same | run 28 |
| top detailed route | no violation | 0 violations after 8 passes, and 0 after the ECO's reroute (runs 27, 28); tree C: 0 after 9 passes, its ECO reroute stalled at 1,144 | runs 27, 28, 33 |
| top final netlist | sign-off's netlist checks | gate-level simulation 24 of 24 runs, equivalence, RTL match, structure, crossings and size passed | run 28 |
| top channels, tile utilization | at most 12 µm; 58% | spine 11.88, strip 2.16, channels 5.72 to 6.16 µm; tile 60.6% routed | `make floorplan-rules`, run 28 |
| flat timing across the hierarchy | no negative slack at SS and FF | open: run 28's figures (hold −80.8 ps SS) dropped the top's piece of every boundary net and are not valid; with both levels' SPEF joined the check passes on the placed levels (ideal clocks, hold +14.0 ps FF) and awaits a routed top | `make flat-timing`, `make flat-timing-bad`; run 31 |
| scan shift | every chain | 36 of 36 chains on the final netlists | `make scan-shift`, run 28 |
| SLVT share | at most 32% of cells | 0.02% (68 of 285,790) | `make slvt-share`, run 28 |
| gated flops | at least 90% | 99.7% of 31,454 (tile 99.9%) | `make gated-flops`, run 28 |
| full-load power, TT | reported | 127.85 mW standard cells, 138.08 mW with the SRAMs (estimate for the SRAMs); sign-off's own power check 146.41 mW | `make power-reports`, run 28 |
| idle power | at most 15% of full load | 4.4% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 28 |
| two channels with calibration | at most 40% of full load | 31.1% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 28 |
| top static IR drop | 1.8% | run 28: `VDD` 8.06% on the spine's first row over the tiles, 0.80% elsewhere; run 29 passes | runs 28, 29 |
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
  synthesized and final netlists and on the top's final netlist (runs 28 and 29), from random
  initial states;
- the four-state Icarus run, which also holds every muted tile's lane clock still;
- the tile: routed to GDS on its shallower clock tree (313 to 405 ps at SS after the
  tree, 92 ps of skew) and signed off by a whole run of the command, release bars
  included (run 25), and again by a whole run on the clean build (run 32);
- the top: routed without violation, taken through its ECO stage, extracted and streamed
  to GDS; its first whole sign-off run passes 24 checks (run 28);
- own checks with make targets, each seen to fail on a broken input: gated flops, SLVT
  share, scan shift through every chain, latency per lane, power ratios, flat timing,
  the floorplan rules and the tile's well taps in the top's GDS; all run on the final
  databases of run 28;
- the three power reports on the final netlists with extracted parasitics (run 28);
- `make views` writes both levels' hand-off views (last run on run 29's top);
- CI passed on a clean clone of commit 304f8d9 in 20.0 minutes (`.ci/run`, beside the
  tile's flow on eight threads), and on commit 21d3dfc, which adds the SPEF joiner's
  case, in 28.3 minutes beside the top's detailed route on fourteen threads; later
  commits change only documents.

Open:

- the top's sign-off: routing shorts and the drop at the tiles' edges, clock slew and
  data slew, all from runs 28 and 29. The floorplan, tree and ECO changes for them are
  committed and the top is routed on them without violation (run 33), but its ECO
  reroute (stalled in run 33, now in sessions of its own), final step and sign-off run
  are still to come;
- flat timing on a routed top: the check now joins the two levels' parasitics into one
  SPEF, checked on a generated case (`make flat-timing-bad`) and run on the placed
  levels, but not yet on a routed top;
- DRC on run 29's GDS (run 28's passed), and the own checks on run 29's netlists;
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
