# Licorice-DEM

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Each channel takes four 16-bit samples per 900 MHz cycle from the digital
upconverter, adds dither, splits each sample into 15 unary and 12 binary elements and
shapes both segments against element mismatch. A correlator estimates every unary
element's error from the observation receiver and feeds a correction back into the
binary segment. The block is built on ASAP7 as eight copies of one channel tile
(`dem_tile`) under a top level (`dem_top`) with four SRAMs.

![Placed top level (run 18)](runs/layout_top.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The tile, on its new clock tree, passes its whole
sign-off run and the release bars in both modes (`SIGNOFF PASS`, run 25). The top has
been built again on that tile's views and is detail-routed without violation (run 27,
eight passes in 2 hours 44 minutes on twelve threads). The top's earlier route (run 20)
had stalled on 263 violations between `VSS` and the ports of the north and south
edges; the power grid now ends the stacks of the rail nearest each of those edges at M3
and feeds that rail by M3 jumpers from the next one
([runs/12-top-edge-rails.rst](runs/12-top-edge-rails.rst)). The top's ECO stage, final
step, extraction, GDS and whole sign-off run are next; every open item is a row in
`signoff/pending`.

Figures come from the runs in [runs/](runs/index.rst). The tile's come from run 25 on
the flow of commit 618399b (sign-off by `signoff run signoff/dem_tile.toml -j 4
--record`, then `--release`), the top's from runs 26 and 27 on the same commit and,
for its netlist checks, from run 21 on the earlier tile. The RTL is that of commit 514b946. Function figures
are from `signoff run --only lock,design,bench,mutants,coverage` on that RTL. Figures
that rest on the SRAMs' typical-only model, or on parasitics estimated from placement,
are marked as estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 4 samples a cycle a channel | 4.00 | bench `workload` |
| latency, sample to element controls | at most 9 cycles, equal in every lane | 8 cycles in all 32 lanes | bench `workload`; `make latency-lanes` on the routed tile under the placed top |
| bench against the reference model | every output bit in every cycle | 12 of 12 runs pass, both levels | `signoff run --only bench` |
| coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; tile 100% | `signoff run --only coverage` |
| mutants, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` (survivors: an equivalent pick term, a gate's test enable, which the four-state run catches) |
| mutants, tile draw | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff run signoff/dem_tile.toml --only mutants` (survivors: four shaper terms that no reachable state exercises, and a gate enable term that the four-state run catches) |
| four-state run after reset | no unknown output | 2,501 cycles known; muted lane clocks held in 5,444 tile cycles | `make four-state` |
| tile sign-off | `SIGNOFF PASS` | passed, `func` and `shift`, SS, TT and FF, and the release bars | run 25 |
| tile setup at SS, 5% OCV, 33 ps | no negative slack | +84.7 ps, extracted | run 25 |
| tile hold at SS and FF, 8 ps | no negative slack | +30.4 ps SS, +7.9 ps FF, extracted | run 25 |
| tile clock slew and port skew | 60 ps at TT, 55.6 ps in `func` | 29.9 ps, 26.0 ps | run 25 |
| tile DRC | no class beyond a stock block's | 0 errors in 258 rules | run 25 |
| tile static IR drop | 0.7% | 0.33% VDD, 0.34% VSS | run 25 |
| outline, tile | goal 9,100 µm² | 54.756 by 149.580 µm, 8,190 µm² | run 15 |
| outline, top | about 3.5 times as wide as tall, goal 103,400 µm² | 572.7 by 163.6 µm (3.50), 93,700 µm² | run 26 |
| top setup at SS | no negative slack | +1.5 ps at global route (estimate: the worst path ends at an SRAM); +25.8 ps routed and extracted, before the ECO stage | runs 26, 27 (open) |
| top hold at SS and FF | no negative slack | −0.8 ps SS, +0.2 ps FF at global route; −21.2 ps routed and extracted, before the ECO stage | runs 26, 27 (open) |
| top detailed route | no violation | 0 violations and 0 antenna violations after 8 passes (run 20 had stalled at 263) | run 27 |
| top netlist at global route | sign-off's netlist checks | gate-level simulation 24 of 24 runs, equivalence, structure, crossings and size passed | run 21 |
| top channels, tile utilization | at most 12 µm; 58% | spine 11.88, strip 2.16, channels 5.72 to 6.16 µm; tile 60.9% routed | `make floorplan-rules`, run 18 |
| SLVT share | at most 32% of cells | 0.17% (routed tile, top at global route) | `make slvt-share` |
| gated flops | at least 90% | 99.7% of 31,454 (tile 99.9%) | `make gated-flops` |
| idle power | at most 15% of full load | 5.2% (estimate, placed netlists, gate-level activity) | `make power-reports` |
| two channels with calibration | at most 40% of full load | 30.6% (estimate, placed netlists, gate-level activity) | `make power-reports` |
| top static IR drop | 1.8% | not run | open |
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
  synthesized and final netlists and on the top's netlist at global route, from random
  initial states;
- the four-state Icarus run, which also holds every muted tile's lane clock still;
- the tile: routed to GDS on its shallower clock tree (313 to 405 ps at SS after the
  tree, 92 ps of skew) and signed off by a whole run of the command, release bars
  included (run 25);
- own checks with make targets, each seen to fail on a broken input: gated flops, SLVT
  share, scan shift through every chain, latency per lane, power ratios, flat timing and
  the floorplan rules;
- `make signoff` and `make views` written; CI passed in 26 minutes on a clean clone of
  commit 3e50452 (with the top's ECO stage running beside it for most of it), against
  an aim of about 20. Giving the function runs more threads took the top's mutants from
  19 to 12 minutes, so the longest path is now the flows' part of CI.

Open:

- the top's hold ECO on its routed database (`make top-eco`; before it, −21.2 ps of
  hold and nine pins over the slew limit), final step, GDS, extraction and whole
  sign-off run, with its IR drop, DRC and LVS;
- the own checks on the final top: flat timing with extracted parasitics, power with
  extracted parasitics, the top's scan chains and latency on its final netlist;
- the top's hand-off views (the tile's are written by `make views`' rules) and a whole
  `make signoff` from a clean checkout. Its stages take longer than one working
  session of the build machine (the top's detailed route alone 2 hours 44 minutes on
  twelve threads), so such a run goes on from the stages that it has finished; every
  stage's stamp holds the content of its inputs.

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
| `make top-grt`, `make top-eco`, `make top-gds` | the top on the routed tile's views: clock tree, global route, detailed route, the hold ECO on the routed database, and the GDS merged with the tile's |
| `make own-checks` | gated flops, SLVT share, scan shift, power ratios from gate-level activity, latency per lane, flat timing and the floorplan rules; on the final databases once both levels have one |
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run` of each with `--record`, and the own checks; lists every part that failed |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and resolved SDC by mode of each level, in `build/views/` |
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
