One make signoff on a clean checkout
====================================

Run 43: ``make signoff`` on a fresh clone of commit ac63bc9, whose ``build/`` was a link
to an empty folder, then ``signoff run --release`` of both levels on that build. Nothing
else ran in that build, and no flow file changed between the first stage and the last.

How it ran
----------

``make signoff`` (``flow/signoff.mk``) builds the tile to GDS with its views and final
timing, then the top on the routed tile's views to GDS, runs ``signoff run
signoff/LEVEL.toml -j 10 --record`` on each level, the own checks (gated flops, SLVT
share, scan shift, power reports, latency per lane, flat timing, floorplan rules, the
tile's well taps in the top's GDS, the four-state run), and last ``make views``. It lists
every part that failed and exits non-zero if any did; a level counts as passed only with
``SIGNOFF PASS``. Thread counts as pinned in the flow: eight for the tile, four for the
top's stages, fourteen for the top's detailed routes.

The make run took 163 minutes (``time`` of the whole command), by the databases' times:

===============================================  =======
part                                             minutes
===============================================  =======
tile synthesis to detailed placement                   3
tile clock tree and global route                       6
tile detailed route                                   15
tile ECO, final, GDS, extraction, views, timing        4
top synthesis to detailed placement                    3
top clock tree and global route                        7
top detailed route                                    24
top ECO stage (two passes, each rerouted)             39
top final, GDS, extraction, timing                     2
sign-off run of the tile, then of the top             22
own checks                                            30
hand-off views of both levels                          8
===============================================  =======

Reproduction
------------

Each stage's database is the same, byte for byte, as the one of the last recorded runs,
which were built in several make runs with flow changes between them: the tile's
``6_final.v``, ``6_final.def`` and timing views (``dem_tile_slow.lib``,
``dem_tile_fast_min.lib``) as run 36's; the top's ``1_synth.v``, ``8_grt.guide``,
``9_drt.odb``, ``10_eco.odb``, ``6_final.v`` and ``6_final.def`` as run 42's (SHA-256
compared). The two builds' top GDS files have the same size and differ in 1,008 bytes at
the offsets of the library's and structures' date fields; the SPEF files differ in their
headers' dates. Every figure below is therefore the same as run 42's at the top and run
36's at the tile.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dem_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  lvs          6 of 7 items passed, 325 s
   SIGNOFF OPEN dem_top (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff failed in: signoff dem_top

The clone lies outside the project's working folder, so the lock check reads "there is no
lock to compare" and is not applicable in both runs (28 passed at the top in run 42, 27
here, by that item alone). The lock was compared in the working checkout at the same
commit: ``signoff run signoff/dem_tile.toml --only lock`` and the same for the top, both
``PASS lock 2 of 2 items passed``.

The top's one open item is sign-off's well check (``tool:`` row in ``signoff/pending``):

.. code-block:: none

   lvs wells: 2184 n-wells reach no tap (fill every row): 356.994,76.95 um, 154.818,76.95 um, 417.906,76.95 ...
   tile_wells: all 273 n-wells of dem_tile reach one of its 1640 taps      (make tile-wells, its stand-in)

The tile's whole run passes the same check (``lvs wells: 0 n-wells reach no tap``).

Figures of the top's run (extracted, through the tiles' views)
--------------------------------------------------------------

.. code-block:: none

   setup/func/SS   0.007093 ns  u_correlator.dump_value[35]$_DFF_P_/QN to u_correlator.u_wgt1.u_ram/wd_in[21]
   hold/func/SS    0.016009 ns  u_correlator.u_accumulators.prior_err[25]$_DFF_P_/QN to ...running[0][413]$_SDFF_PP0_/SI
   hold/func/FF    0.003237 ns  (same path)
   hold/shift/SS   0.014525 ns  scan_en to u_obs_input.spine_err[31]$_DFF_P_/SE
   output_hold/func/FF 0.043372 ns  feed_data[502]$_DFF_P_/QN to scan_out[2]
   slew/func/TT    57.199 ps (at most 60); 0 of 3823 pins over
   port_skew/func/SS/clk 0.049886 ns (at most 0.05555), obs_chan[1]; TT 0.046577, FF 0.045535
   electrical slew/func/SS 0 pins over; worst 0.2998 ns (at most 0.32)
   ir drop/VDD 0.94714 %, drop/VSS 1.0934 % (at most 1.8)
   drc deck ran 258 rules, 0 errors; routing 0 of 25835 signal nets open, 0 shorts, 0 violations
   power total 146.8 mW on the run test=workload, mode func, corner TT

The setup path ends at an SRAM pin, whose timing rests on the memory's typical-only model
with a 10% derate: an estimate.

The tile's run: setup +84.7 ps SS, hold +30.4 ps SS and +7.9 ps FF, clock slew 29.9 ps at
TT, port skew 26.0 ps, IR drop 0.33% and 0.34%, DRC 258 rules without an error.

Own checks
----------

.. code-block:: none

   PASS gated_flops   dem_top: 31355 of 31454 flops (99.7%); dem_tile 3450 of 3454 (99.9%)
   PASS slvt_share    dem_top: 84 of 287902 cells (0.03%); dem_tile 8 of 32999 (0.02%)
   PASS scan_shift    dem_tile: 4 of 4 chains; dem_top: 36 of 36 chains shift
   info power_reports full load: standard cells 128.203 mW, with SRAMs 138.429 mW
   info power_reports idle: standard cells 5.818 mW, with SRAMs 16.019 mW
   info power_reports partial load: standard cells 40.082 mW, with SRAMs 50.307 mW
   PASS power_reports idle: 5.818 of 128.203 mW (4.5%), at most 15%
   PASS power_reports partial: 40.082 of 128.203 mW (31.3%), at most 40%
   PASS latency_lanes 32 of 32 lanes measured, 8 cycles in every measured lane
   PASS flat_timing   slow setup 7.1 ps over the whole design, 83.9 ps across tile boundaries
   PASS flat_timing   slow hold 13.8 ps; fast hold 0.4 ps (across tile boundaries and over the whole design)
   pass utilization   60.6% of 7849 um2 (tile, routed)
   PASS tile_wells    all 273 n-wells of dem_tile reach one of its 1640 taps
   four_state: PASS, 2501 cycles after reset with every output known, lane clocks held in 5444 tile cycles
   PASS resolved_sdc  dem_tile_func.sdc: setup 84.66 ps, hold 30.41 ps, TNS 0.00 ps, as with the mode's SDC

The SRAMs' share of the power reports rests on their typical-only model: an estimate.
``make views`` wrote GDS, LEF, netlist, Liberty with its ``_min`` view and SPEF at SS, TT
and FF, and resolved SDC in ``func`` and ``shift``, of both levels in ``build/views/``.

The top's ECO stage read the routed top at +25.45 ps setup and −13.05 ps hold before its
repair, and its second pass read −79.13 ps setup (``10_eco.pass2.log``) after the first
pass's reroute, as in runs 41 and 42; the second pass ends at the figures above.

The first pass was run again alone on a copy of this build's routed top (a scratch run of
``flow/dem_top/eco.tcl`` into its own folder, stopped when the second pass began), and
its results timed afresh at SS:

.. code-block:: none

   9_drt.odb over 9_drt_slow.spef                 wd_in[21] +86.1 ps; 0 endpoints below zero
   first pass, repaired, before its reroute,
     over 9_drt_slow.spef                         worst -75.4 ps; 37 endpoints below zero
   first pass, rerouted, over its own extraction  worst -79.1 ps at wd_in[21]
        u_correlator.u_write1/hold9109/Y (HB4xp67_ASAP7_75t_R)  fanout 9, 8.9 fF, slew 162.9, delay 183.1 ps

So the reroute is not the cause: the first pass's hold repair for the functional
endpoints (``repair_hold_functional_first``; the last repair of the pass excludes HB3 and
HB4) put ``hold9109``, an HB4xp67, on the output of ``u_write1/place3281`` ahead of nine
loads, among them the logic into the weight memory's write data, and timed afresh over
the same parasitics it already reads 165.5 ps (5.9 fF). It is not in ``9_drt.odb``; in
the final database it is a ``BUFx4_ASAP7_75t_SL`` after the second pass's repairs.

A probe copy of the stage, stopped after that repair, printed the slacks in the stage's
own session (SS setup, FF hold, rise / fall, ps):

.. code-block:: none

   before  u_write1/place3281/Y  setup 175.2 / 166.6   hold -10.5 / -9.1
   after   u_write1/place3281/Y  setup -73.8 / -77.4   hold  +3.3 / +22.0
           worst path through u_write1/hold5901/A: wd_in[13], +129.9 before, -77.4 after

``repair_timing -hold`` keeps a delay cell off a load only when the load's setup slack is
short of the hold to add plus the margin: 166.6 ps against about 10 ps plus 100, so the
load was taken. The 100 ps stand for the difference between an HB4xp67's delay at SS and
at FF on a light load; here the cell drives nine loads (5.9 fF), takes 165.5 ps with a
109 ps output slew that slows the next stage too, and costs about 240 ps of setup at SS.
The margin does not cover a large delay cell on a loaded net. The second pass mends it,
and the flow was not changed here, since the release build is this one.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` on the same build, each with its own
``--out`` (the tile at 6 jobs, the top at 8, side by side):

.. code-block:: none

   SIGNOFF PASS dem_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 370 s
           fail wells: 2184 n-wells reach no tap (fill every row): 356.994,76.95 um, ... and 2179 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1290 s
   SIGNOFF FAIL dem_top (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, antenna, rebuilt, faults

At a release the pending list closes nothing, so the top's ``tool:`` item fails it alone.
The record check compares the figures with ``runs/signoff.csv`` (18 of 18 at each level);
the whole runs above had written that file again with the same values.

Release 1.0 is declared on this build, with the open item listed in the README: the
tile is signed off, the top is not, for the well check of the command alone.
