# Licorice-DEM

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Each channel takes four 16-bit samples per 900 MHz cycle from the digital
upconverter, adds dither and splits each sample into 15 unary and 12 binary elements. A
first-order shaper chooses the unary elements against their mismatch. The binary
elements take the bits of the corrected code, and a first-order loop shapes the rounding
of the correction. A correlator estimates every unary element's error from the
observation receiver and feeds that correction back into the binary segment. The block is built on ASAP7 as eight copies of one channel tile
(`dem_tile`) under a top level (`dem_top`) with four SRAMs.

![Routed top level: tiles (white, M7 supply straps), spine along the north edge, correlator and SRAMs in the centre column, keep-out in grey (run 50)](runs/layout_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The mended design's top is not signed off. Sign-off's well check at the top stays open
as a `tool:` item: it reads the tiles' n-wells but not their taps, and finds 2,184
n-wells without a tap (the row in `signoff/pending`). `make tile-wells` stands in and
passes. No `make signoff` on a clean checkout has been run for the mended design.

The correlator was mended after release 1.1 (design review R19 and R20): a saturated
error no longer moves a weight, and a visit ends early in its cycle 2^(9 + `step_size`)
if its count has not completed, so that a channel whose words the receiver leaves out
cannot hold the correlator. The RTL, the reference model, the bench and the documents
on main describe the mended design, and the bench passes on it (12 of 12 runs, with
three runs widened for the new cases, which fail on the correlator of release 1.1).

Run 50 ([runs/22-correlator-timing.rst](runs/22-correlator-timing.rst)) is the layout
of the mended design that `make signoff-top-flow` builds at commit 68b04d1 and later;
its stages up to detailed route were taken from run 49's build, whose content stamps
match the commit. Its sign-off runs read:

- `dem_tile`: `SIGNOFF PASS` in its whole run (run 48, the same build) and in `signoff
  run --release`.
- `dem_top`: `SIGNOFF OPEN` in its whole run, on the `tool:` well item alone; every
  other item passes (the whole run ran in a clone beside the checkout, where the lock
  of the specification's limits does not apply; the release run, in the checkout,
  passes it), among them setup +42.4 ps at SS, hold +15.8 ps at SS and +3.7 ps at FF,
  port skew 37.8 ps (limit 55.6 ps), clock slew 55.4 ps at TT, DRC, routing, IR drop,
  and the bench and gate-level simulation on the final netlist. `signoff run
  --release` reads `SIGNOFF FAIL` on that open item alone.
- Every own check passes on run 50's final databases, and `make views` writes both
  levels' views from them.

Release 1.1 (commit 597c018, run 46, [runs/20-eco-setup-after-hold.rst](runs/20-eco-setup-after-hold.rst))
is the layout before the mend; its correlator has the two faults that R19 and R20
describe, and its top is not signed off either, for the same `tool:` item.

The table gives run 50, the mended design on commit 68b04d1 (its flow; the RTL of ec6bb53), where the run measured it.
Figures that rest on the SRAMs' typical-only model, or on parasitics estimated from
placement, are marked as estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 4 samples a cycle a channel | 4.00 | bench `workload` |
| latency, sample to element controls | at most 9 cycles, equal in every lane | 8 cycles in all 32 lanes | bench `workload`; `make latency-lanes` on the final netlists of run 50 |
| bench against the reference model | every output bit in every cycle | 12 of 12 runs pass, both levels; three hold the cases of R19 and R20 | whole sign-off runs: top run 50, tile run 48 |
| coverage | 90% of lines and branches | top 99.3% lines, 99.2% branches; tile 100% | whole sign-off runs: top run 50, tile run 48 |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | whole sign-off run, run 50 (survivors: an equivalent pick term, a gate's test enable, which the four-state run catches) |
| mutants, tile draw | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff run signoff/dem_tile.toml --release`, run 49 (survivors: four shaper terms that no reachable state exercises, and a gate enable term that the four-state run catches) |
| four-state run after reset | no unknown output | 2,501 cycles known; muted lane clocks held in 5,444 tile cycles | `make four-state` |
| tile sign-off | `SIGNOFF PASS` | passed, `func` and `shift`, SS, TT and FF, and the release bars; the whole run again on clean builds with the same figures | runs 25, 32, 36, 43, 46, 48; release bars again in run 49 |
| tile setup at SS, 5% OCV, 33 ps | no negative slack | +84.7 ps, extracted | runs 25, 43, 46, 48 |
| tile hold at SS and FF, 8 ps | no negative slack | +30.4 ps SS, +7.9 ps FF, extracted | runs 25, 43, 46, 48 |
| tile clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | 29.9 ps, 26.0 ps | runs 25, 43, 46, 48 |
| tile DRC | no class beyond a stock block's | 0 errors in 258 rules | runs 25, 43, 46, 48 |
| tile static IR drop | 0.7% | 0.33% VDD, 0.34% VSS | runs 25, 43, 46, 48 |
| outline, tile | goal 9,100 µm² | 54.756 by 149.580 µm, 8,190 µm² | run 15 |
| outline, top | about 3.5 times as wide as tall, goal 103,400 µm² | 572.7 by 163.6 µm (3.50), 93,700 µm² | run 26 |
| top setup at SS | no negative slack | +42.4 ps, extracted, through the tiles' views (`shift` +340.6 ps) | run 50 |
| top hold at SS and FF | no negative slack | +15.8 ps SS, +3.7 ps FF, in `func` and `shift` (at FF into `u_acc0.u_ram/wd_in[19]`, an estimate); extracted, through the tiles' views | run 50 |
| top clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | clock slew 55.4 ps; port skew 37.8 ps SS, 32.6 ps TT, 31.4 ps FF, at `feed_data[64]` and `feed_data[63]` | run 50 |
| top data slew | 320 ps | 0 pins over; worst 301.8 ps at SS (`_11237_/A`) | run 50 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks passed, LVS wells open (`tool:`), the lock not applicable in the clone where the whole run ran; `--release` in the checkout passes the lock and reads `SIGNOFF FAIL` on the wells item alone | run 50 |
| top DRC | no class beyond a stock block's | 0 errors on 198 of the die's 986 windows (207,625 markers in 19 rules that stock blocks break too) | run 50 |
| top routing | no open or short | passed (6 of 6 items) | run 50 |
| top LVS | every pin and port on its net | passed but for wells: the tiles' 2,184 n-wells read without their taps (`tool:`) | run 50 |
| top detailed route | no violation | 0 after 7 passes (67 minutes on 14 threads); the ECO stage's four reroutes 0 | runs 49 (to detailed route) and 50 (ECO) |
| top final netlist | sign-off's netlist checks | gate-level simulation 24 of 24 runs, equivalence, RTL match, structure, crossings and size passed | run 50 |
| top channels, tile utilization | at most 12 µm; 58% | spine 11.88, strip 2.16, channels 5.72 to 6.16 µm; tile 60.6% routed; 0 of 3,770 named correlator cells outside the centre column | `make floorplan-rules`, run 50 |
| flat timing across the hierarchy | no negative slack at SS and FF | setup +42.4 ps SS (+112.9 ps across tile edges); hold +15.7 ps SS, +3.7 ps FF (+15.7 and +12.1 ps across tile edges) | `make flat-timing`, run 50 |
| scan shift | every chain | 36 of 36 chains on the final netlists | `make scan-shift`, run 50 |
| SLVT share | at most 32% of cells | 0.03% (73 of 287,684) | `make slvt-share`, run 50 |
| gated flops | at least 90% | 99.7% of 31,494 (tile 99.9%) | `make gated-flops`, run 50 |
| full-load power, TT | reported | 128.31 mW standard cells, 138.53 mW with the SRAMs (estimate for the SRAMs); sign-off's own power check 146.85 mW | `make power-reports`, run 50 |
| idle power | at most 15% of full load | 4.6% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 50 |
| two channels with calibration | at most 40% of full load | 31.3% (final netlists, gate-level activity, extracted parasitics) | `make power-reports`, run 50 |
| top static IR drop | 1.8% | 1.14% on the worse rail (`VSS`; `VDD` 0.92%) | run 50 |
| size | about 207,000 cells | about 258,000 cells in synthesis (30,333 a tile, 15,512 at the top in run 49); the excess is mostly the calibration mask and the other dither sign's correction in every lane (design review R12, R13) | runs 46, 49 |

## RTL freeze

The RTL is frozen at commit cf2556a. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. Commit 514b946 made the first: two
simulation-only assertions now start at the first reset, because the top's gate-level
runs start the tiles' registers at random values and failed on them. Commit eddc786
mended the correlator for findings R19 and R20 (a saturated error, and a channel whose
words are never returned). The synthesized tile is unchanged by both.

## What is closed and what is open

Closed:

- specification, interface, integration notes and the review table (findings R1 to R20);
- Python reference model with its self-test and a convergence study of the calibration
  loop, including zero-sum element errors at three segment boundaries (run 13);
- full-size RTL of both levels, frozen; the MSB shaper's states are 5 bits, with the
  bound of ±14 proved in the specification and checked by a simulation assertion;
- the self-checking bench (12 runs) passing on the RTL at both levels, on the tile's
  synthesized and final netlists and on the top's final netlist (runs 28, 29, 34 and,
  for the mended correlator, 48 and 49), from random initial states; three runs hold the cases
  of R19 and R20 and fail on the correlator before commit eddc786;
- the four-state Icarus run, which also holds every muted tile's lane clock still;
- the tile: routed to GDS on its shallower clock tree (313 to 405 ps at SS after the
  tree, 92 ps of skew) and signed off by a whole run of the command, release bars
  included (run 25), and again by whole runs on clean builds (runs 32, 36 and 43); its timing
  views carry the SDC's derates in their setup and hold arcs, checked against
  `write_timing_model`'s own arcs without them (run 36);
- the top on the tile's views, whose clock-to-output arcs give the tile's own max arrivals
  and whose `_min` views, read by the top's repair and report stages, give its min ones:
  clock tree and global route with hold repaired for the functional endpoints before the
  scan hops and 100 ps of setup slack kept on the loads that it delays, detailed route
  without violation, the ECO stage in up to four passes (clock leaf split, port
  registers on chains of clock copies chosen by timing, setup repaired again after the
  hold buffers, a last hold repair with the two smallest delay cells and a delay cell at
  each endpoint still short; from the third pass, stronger drivers for nets over the
  slew limit and port registers moved toward the mean, over extraction), extraction and
  GDS; its whole sign-off run passes all but the `tool:` item, on the correlator of
  release 1.1 (runs 42, 43, 45 and 46) and on the mended one (runs 49 and 50);
- own checks with make targets, each seen to fail on a broken input: gated flops, SLVT
  share, scan shift through every chain, latency per lane, power ratios, flat timing,
  the floorplan rules and the tile's well taps in the top's GDS; all pass on the final
  databases of run 50;
- the three power reports on the final netlists with extracted parasitics (run 50);
- `make views` writes both levels' hand-off views, each Liberty view with its `_min`
  view, last run on the databases of run 50;
- one `make signoff` on a clean checkout of commit 597c018 (run 46, 194 minutes):
  every stage of both levels, both whole sign-off runs, the own checks and the views; it
  lists `signoff dem_top` as its one failed part, for the `tool:` item; release 1.1 is
  declared on it, as release 1.0 was on run 43 (commit ac63bc9, 163 minutes);
- CI passed on a clean clone of commit ac63bc9 in 9.2 minutes, of commit 2dd8836 in
  12.3 minutes, of commit 8b5ffd1 in 9.4 minutes, of commit 8fa31f9, the mended
  correlator with its record, in 14.5 minutes, of commit 68b04d1 in 28.4 minutes at
  low priority beside a reroute, of commit e173e65 in 19.8 minutes, of commit
  9895c08, run 50's sign-off runs, in 15.8 minutes and of commit d092e85 in 16.2 minutes
  (`.ci/run`).

Open:

- no `make signoff` on a clean checkout has been run for the mended design; run 50
  took run 49's stages up to detailed route from their build, whose content stamps match
  the commit, and ran the ECO stage and everything after it under make;
- sign-off's well check at the top (`tool:`), as above: 2,184 n-wells read without a tap,
  because the command traces each tile as a black box without its taps; `signoff run
  --release` on the top reads `SIGNOFF FAIL` on it alone (runs 46, 49 and 50). `make
  tile-wells` stands in and passes.

Known weaknesses, seen and not acted on (records in [runs/18-min-views.rst](runs/18-min-views.rst),
[runs/19-clean-signoff.rst](runs/19-clean-signoff.rst) and
[runs/20-eco-setup-after-hold.rst](runs/20-eco-setup-after-hold.rst), [runs/21-correlator-mend.rst](runs/21-correlator-mend.rst) and [runs/22-correlator-timing.rst](runs/22-correlator-timing.rst)):

- the ECO times its new clock chains and split leaves over per-net estimates at
  40 Ω/µm; in run 49 the first pass read the west edge's port registers 17.9 ps from the
  mean and the extraction read `obs_chan[2]` 99.5 ps off (on a leaf it had not touched),
  so port skew rests on the later passes, which time over extraction; the hold repair
  re-estimates the nets it visits, which hid a −1.0 ps hop until the mend read the
  extraction again (fourth pass);
- the tiles' views read hold at the tiles' inputs up to 6.4 ps better than flat timing
  (run 45); the ECO repairs those paths with 10 ps of extra margin (commit c8bc0ce), and
  flat timing of run 50 reads hold across the tiles' edges at +12.1 ps at FF;
- the bench does not pin the visit bound to its exact cycle: with nothing counted, an
  early end anywhere in cycles 481 to 540 of a visit of `step_size` 0 looks the same at
  the ports, so a bound off by one cycle survives the twelve runs; the model's self-test
  checks it exactly;
- sign-off reads one Liberty view a corner, the max one, so its hold from the tiles'
  outputs is up to 27 ps optimistic at SS; the top's flow reads the `_min` views, and
  flat timing covers the boundary;
- the SRAMs' timing and power rest on their typical-only model, so setup on their paths
  (in run 50 setup at least +68.2 ps at SS, from `u_acc1.u_ram/rd_out[22]`, and the
  top's worst hold, +3.7 ps at FF, into `u_acc0.u_ram/wd_in[19]`) and the SRAMs' share
  of power are estimates.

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
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run` of each with `--record` (10 jobs), the own checks and `make views`; lists every part that failed (163 minutes in run 43) |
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
