The ECO's setup repair after its hold buffers
=============================================

Runs 44 to 46: the top's ECO stage (``flow/dem_top/eco.tcl``) repairs setup a second
time after its hold repair, and repairs hold into the tiles with 4 ps more margin; then
``make signoff`` from that stage in the working build (run 45) and on a clean checkout of
the same commit, 597c018 (run 46).

Cause
-----

In runs 41 to 43 the ECO's first pass left setup at −79.1 ps at SS on the weight memory's
write data, which the second pass mended (record of run 43). Its functional-first hold
repair had put ``hold9109``, an HB4xp67, ahead of nine loads of ``u_write1/place3281``
(5.9 fF), where it costs about 240 ps of setup at SS, while ``repair_timing -hold`` keeps
a delay cell off a load only when the load's setup slack is short of the hold to add plus
the 100 ps margin, and that load had 166.6 ps. Nothing in the pass repaired setup after
the hold buffers, so the break stood until the second pass, and a break made by the
second pass's own hold repair would have stood in the final database.

Flat timing of runs 42 and 43 also read hold into ``u_tile7`` at FF 2.8 ps worse than the
stage read through the tile's view (``u_broadcast.wb_data[170]`` into the weight bank,
+0.4 ps flat against +3.2 ps).

Change (commit 597c018)
-----------------------

- After ``repair_hold_functional_first``, ``repair_timing -setup -skip_buffer_removal``
  runs in the functional mode (``scan_en`` at 0) with the delay cells kept out, as the
  tree stage already does: the hold buffers stay and the cells around them are resized.
  The last hold repair (HB1 and HB2 only, 60 ps of setup slack kept) follows it and
  mends the hold that it gives back.
- For the stage's hold repairs, the clock's 8 ps hold uncertainty is raised to 12 ps at
  the tiles' clock pins and set back after them, so that paths captured in a tile are
  repaired to 4 ps more.

No other file changed; the stages before the ECO are the same databases as run 43's.

Run 44: the first pass alone, before its reroute
------------------------------------------------

A scratch copy of the stage, stopped before the reroute, on run 43's routed top over its
extracted parasitics (``9_drt_slow.spef``, ``9_drt_fast.spef``):

.. code-block:: none

   [INFO RSZ-0046] Found 117 endpoints with hold violations.        (116 in run 43)
   [INFO RSZ-0032] Inserted 84 hold buffers.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
          0* |  ... |  -77.388 |  ... | u_correlator.u_wgt1.u_ram/wd_in[13]
       final |  ... |   22.602 |  ... | u_correlator.u_wgt1.u_ram/wd_in[21]
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.
   PROBE after repair, estimated new wires
   worst slack max 22.6
   worst slack min 3.2

The new setup repair takes the 44 endpoints from −77.4 ps to +22.6 ps by a change of
threshold flavour on two cells, and the last hold repair ends at +3.0 ps within the
raised margin at ``u_tile7/wb_data[14]``.

Run 45: ``make signoff`` from the ECO stage in the working build
----------------------------------------------------------------

The ECO stage took 49 minutes (beside run 46's tile stages). Its log, first pass and
second pass (``10_eco.log``, ``10_eco.pass2.log``), against run 43's:

.. code-block:: none

                                           run 43       run 45
   pass 1, routed top before repair        +25.45 ps    +25.45 ps setup; -13.05 ps hold
   pass 1, nets rerouted                   439          441
   pass 2, routed top before repair        -79.13 ps    +14.12 ps setup
                                           -13.21 ps    -13.12 ps hold
   pass 2, setup repair                    46 endpoints "No setup violations found"
   pass 2, hold buffers                    4, 19, 1     4, 19, 1
   pass 2, nets rerouted                   56           54

Both reroutes ended without a violation. The top's whole sign-off run (``signoff run
signoff/dem_top.toml -j 10 --record``):

.. code-block:: none

   setup/func/SS   0.01378 ns (at least 0), u_correlator.dump_value[35]$_DFF_P_/QN to u_correlator.u_wgt1.u_ram/wd_in[21]
   hold/func/SS    0.016229 ns (at least 0), u_correlator.u_accumulators.prior_err[25]$_DFF_P_/QN to u_correlator.u_accumulators.running[0][413]$_SDFF_PP0_/SI
   hold/func/FF    0.003497 ns (at least 0), sample_data[152] to feed_data[152]$_DFF_P_/D
   port_skew/func/SS/clk 0.049973 ns (at most 0.05555), obs_chan[1]$_SDFF_PN0_/CLK at 0.7706, mean 0.7206; 0 of 564 port registers over
   slew/func/TT    57.199 ps (at most 60), u_correlator.u_accumulators.running[1][451]$_SDFF_PP0_/CLK; 0 of 3823 pins over
   drop/VDD        0.94714 % (at most 1.8); drop/VSS 1.0934 % (at most 1.8)
   routing         0 of 25836 signal nets open, 0 shorts, 0 violations
   OPEN  lvs          6 of 7 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1376 s
   SIGNOFF OPEN dem_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run, on its unchanged databases: ``SIGNOFF PASS dem_tile: 27 passed``. The
setup path ends at an SRAM pin, whose timing rests on the memory's typical-only model
with a 10% derate: an estimate. The open item is the well check of the ``tool:`` row,
with the same 2,184 n-wells.

Own checks on run 45's final databases:

.. code-block:: none

   PASS   flat_timing  slow setup over the whole design: worst slack 13.8 ps, limit at least 0 ps
   PASS   flat_timing  slow hold over the whole design: worst slack 13.7 ps, limit at least 0 ps
   PASS   flat_timing  slow setup across tile boundaries: worst slack 83.9 ps, limit at least 0 ps (propagated clocks)
   PASS   flat_timing  fast hold over the whole design: worst slack 0.6 ps, limit at least 0 ps
   PASS   scan_shift   dem_top: 36 of 36 chains shift, limit every chain
   PASS   latency_lanes 32 of 32 lanes measured, 8 cycles in every measured lane, limit at most 9 and equal in every lane
   PASS   power_reports idle: 5.818 of 128.204 mW (4.5%), limit at most 15% of full-load standard-cell power (estimate: ...)
   PASS   power_reports partial: 40.082 of 128.204 mW (31.3%), limit at most 40% of full-load standard-cell power (estimate: ...)
   PASS   gated_flops  design headed by dem_top: 31355 of 31454 flops (99.7%), limit at least 90%
   PASS   slvt_share   design headed by dem_top: 83 of 287903 cells (0.03%), limit at most 32%
   PASS   tile_wells   all 273 n-wells of dem_tile reach one of its 1640 taps
   four_state: PASS, 2501 cycles after reset with every output known, lane clocks held in 5444 tile cycles

What the margin into the tiles did not reach
--------------------------------------------

Flat hold at FF rose only from +0.4 ps to +0.6 ps. The path that read +0.4 ps
(``wb_data[170]`` into ``u_tile7``'s ``port_data[2]``) now reads +41.8 ps through the
view, but the next one, ``u_broadcast.wb_data[182]`` into ``u_tile7/wb_data[14]`` and on
to ``port_data[14]``, did not change: the stage's own timing reads it at +7.0 ps through
the view (a session of ``flow/dem_top/timing.tcl`` over ``6_final_fast.spef`` with the
fast ``_min`` view), which is above the 3 ps margin plus the 4 ps added, while flat timing
reads +0.6 ps:

.. code-block:: none

   through the view   u_tile7/wb_data[14]   required 427.8  arrival 434.8  slack 7.0 ps
                      (tile clock pin at 274.1 ps, view hold arc 145.6 ps)
   flat               u_tile7/u_weight_bank.port_data[14]$_DFF_P_/D
                      required 488.9  arrival 489.6  slack 0.6 ps
                      (capture clock 476.5 ps, through u_tile7/hold2052 and input1642)

So the view reads hold at the tiles' inputs up to 6.4 ps better than flat timing, not
2.8 ps, and the 4 ps added covers only part of it. The flow was not changed again: the
clean build of this commit (run 46) was already past its tile, and a further change to
the stage would need both an ECO rerun and another clean build. The figure stands as a
known weakness in the README.

Run 46: ``make signoff`` on a clean checkout of 597c018
-------------------------------------------------------

A fresh clone of commit 597c018 whose ``build/`` was a link to an empty folder, then
``signoff run --release`` on both levels on that build. It started when run 45 did and
ran beside it for run 45's 124 minutes, so its stage times are longer than run 43's: the
make run took 194 minutes (``time`` of the whole command), by the databases' times:

===============================================  =======
part                                             minutes
===============================================  =======
tile synthesis to detailed placement                   3
tile clock tree and global route                       7
tile detailed route                                   21
tile ECO, final, GDS, extraction, views, timing        6
top synthesis to detailed placement                    5
top clock tree and global route                       12
top detailed route                                    38
top ECO stage (two passes, each rerouted)             42
top final, GDS, extraction, timing                     1
sign-off run of the tile, then of the top             18
own checks                                            32
hand-off views of both levels                         12
===============================================  =======

Each stage's database is the same, byte for byte, as run 45's (SHA-256 of the top's
``1_synth.v``, ``9_drt.odb``, ``10_eco.odb``, ``6_final.v`` and ``6_final.def``, and of
the tile's ``6_final.v``, ``6_final.def``, ``dem_tile_slow.lib`` and
``dem_tile_fast_min.lib``); the top GDS files differ in 1,008 date bytes. The stages
before the top's ECO also give run 43's databases, so only the ECO stage and what
follows it differ from release 1.0. Every figure of run 45 above is therefore run 46's.

.. code-block:: none

   SIGNOFF PASS dem_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  lvs          6 of 7 items passed, 256 s
   SIGNOFF OPEN dem_top (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff failed in: signoff dem_top

The clone lies outside the project's working folder, so the lock check reads no lock and
is not applicable; it passed at both levels in the working checkout in run 45 (28 passed
at the top there). Every own check passed, with the figures of run 45: flat timing (setup
+13.8 ps SS, hold +13.7 ps SS and +0.6 ps FF), 36 of 36 scan chains, 8 cycles in all 32
lanes, power 128.204 mW standard cells and 138.429 mW with the SRAMs (an estimate for
the SRAMs) with idle at 4.5% and two channels at 31.3%, gated flops 99.7%, SLVT 0.03%,
the floorplan rules, the tiles' well taps and the four-state run. ``make views`` wrote
both levels' views, and their resolved SDC times as the modes' own (``dem_top_func.sdc``:
setup 13.78 ps, hold 16.23 ps).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` on run 46's build, each with its own
``--out`` (the tile at 6 jobs, the top at 8, side by side):

.. code-block:: none

   SIGNOFF PASS dem_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 661 s
           fail wells: 2184 n-wells reach no tap (fill every row): 356.994,76.95 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1771 s
   SIGNOFF FAIL dem_top (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, antenna, rebuilt, faults

At a release the pending list closes nothing, so the top's ``tool:`` item fails it alone;
the record check compares 18 of 18 figures at each level with ``runs/signoff.csv``.
Release 1.1 is declared on this build, with the open item listed in the README.
