Derated views and a clean rebuild
=================================

Runs: both levels rebuilt from an empty ``build/`` on a new build machine (runs 36 to 38),
the tile's whole sign-off run on that build, and the top rebuilt twice on the tile's new
views.

The tile on an empty build (run 36)
-----------------------------------

``make signoff-tile-flow`` on commit 4e0a056 (views from commit 554d14a, see below) took
30 minutes on eight threads, detailed route 16 of them. The routed tile times as runs 25
and 32 did: worst setup +84.66 ps and hold +30.41 ps at SS (``6_final_func_slow.rpt``).
Its whole sign-off run (``signoff run signoff/dem_tile.toml -j 4 --out
build/signoff/dem_tile --record``, 11 minutes) reads:

.. code-block:: none

   figures: ... synth_cells=30333 die_area_um2=8190.4 ... power_mw=14.872 period_ns=1.111 setup_slack_ns=0.084655 hold_slack_ns=0.007928 ...
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure it wrote to ``runs/signoff.csv`` equals the committed one.

The views' check arcs missed the derates
----------------------------------------

Run 35's flat timing read hold into ``u_tile7``'s weight bank about 15 ps worse at FF than
the top read through the tile's fast view. OpenSTA's ``write_timing_model`` moves the SDC's
port delays, port loads and derating factors aside while it times the level
(``MakeTimingModel::saveSdc``), so each setup and hold arc it writes is the margin of the
underated paths inside the tile: clock latency, data delay and the register's check. At
the top a check arc takes no derate, so each input's hold arc missed 5% on the tile's
clock tree and 5% on the data path to its register.

``flow/common/timing_model.tcl`` now writes the view, then times every arc's paths in the
same session twice: without derates, where each margin must equal the view's (it is the
check that the paths are the ones ``write_timing_model`` took), and with the SDC's derates,
whose margins replace the view's. The inputs arrive on the timer's default input clock, as
in ``write_timing_model``, which no clock exception names. The check failed on its first
two trials: with that arrival at 1 µs, 396 arcs differed by 0.03 to 0.2 ps, the single-
precision rounding of the arrivals; at 20 ns, three arcs of the placed tile differed by
0.011 to 0.014 ps against a tolerance of 0.01 ps. The tolerance is now 0.05 ps. On the
routed tile all 430 check arcs of each view pass the check, and the derates add:

.. code-block:: none

   Timing view build/dem_tile/dem_tile_slow.lib: 430 check arcs take the derates, 4.1 to 29.1 ps
   Timing view build/dem_tile/dem_tile_typical.lib: 430 check arcs take the derates, 3.0 to 21.4 ps
   Timing view build/dem_tile/dem_tile_fast.lib: 430 check arcs take the derates, 2.4 to 17.2 ps

At ``wb_data[23]`` on the tile's clock-tree database the fast hold arc went from 138.5 to
151.0 ps (clock 196.2 to 206.0 ps, data 52.7 to 50.1 ps, check −5.0 ps). The top's views,
written by ``make views``, take the same step (run 39: 2,402 check arcs, 12.3 to 30.6 ps
more at FF). The ECO's 7 ps of extra hold margin at the
tiles' clock pins, which stood in for the missing derates in run 35, is removed.

The top on the derated views (run 37)
-------------------------------------

``make top-drt`` on commit 554d14a. The views changed the top's timing-driven placement
and so its tree; the tree stage ended at +3.3 ps setup and +5.0 ps hold over placement
estimates with 2,801 hold buffers. At global route:

.. code-block:: none

   Global route, before repair
   worst slack max -65.67
   worst slack min -25.86
   [INFO RSZ-0046] Found 1704 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 915 hold buffers.
   worst slack max -68.92
   worst slack min 9.08

Before repair the worst path ran from ``u_correlator.dump_value[35]`` into
``u_broadcast.weight_data[18]``, launched at 851.8 ps and captured at 719.0 ps: the
correlator's registers sit behind two clock gates (``ICGx1`` at 137 to 178 ps of slew),
whose branch grew 36 ps more than the capture's from placement estimates to global
routes. Setup repair cleared that path (+22.4 ps). After repair every one of the 36
failing endpoints ran through one delay cell, ``hold7184`` (``HB4xp67``, 184 ps at SS),
that hold repair had put on ``u_correlator.dump_value[24]``'s output for its scan hop
(``u_correlator.u_accumulators.prior_err[42]/SI``, +174 ps at SS over the cell). The same
net's other load, ``_16355_``, leads to the weight memory's write data, whose hold was
short at FF too, and on to the saturating write into all 24 bits of
``u_broadcast.weight_data``. ``repair_timing -hold`` buffers every load of the driver
nearest the endpoint whose own hold slack is short, so the scan hop's repair also delayed
``_16355_``. The detailed route was stopped in its first pass.

Hold repair, functional endpoints first (run 38)
------------------------------------------------

``repair_hold_functional_first`` (``flow/dem_top/common.tcl``), used by the tree, global
route and ECO stages, repairs hold twice: first with a false path for hold to every scan
input (``set_disable_timing`` on the pins had left their checks in place), so that each
functional endpoint is repaired at its own driver, then without it, when only the scan
hops still miss. A trial of the global-route stage on run 37's tree:

.. code-block:: none

   [INFO RSZ-0046] Found 637 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 639 hold buffers.
   [INFO RSZ-0046] Found 1063 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1039 hold buffers.
   worst slack max 4.54
   worst slack min 7.71

Run 38 (``make top-drt`` on commit 3bdd9ea) builds the tree with the same two steps
(1,910 and 1,025 hold buffers; +0.5 ps setup and +5.0 ps hold over placement estimates;
registers' mean 750.4 ps at SS, tile pins 383.4 ps) and at global route:

.. code-block:: none

   Global route, before repair
   worst slack max -64.17
   worst slack min -21.35
   [INFO RSZ-0046] Found 658 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 358 hold buffers.
   [INFO RSZ-0046] Found 1079 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 539 hold buffers.
   worst slack max 0.08
   worst slack min 11.75

The two-step repair costs hold buffers: 2,935 at the tree and 897 at global route, against
2,801 and 915 in run 37.

Clock leaves and port registers
-------------------------------

Run 35's clock leaf split gave ``obs_chan[0]``'s register an extra stage and port skew of
84.5 ps at SS. The split now leaves every register on a port path on its driver: the
endpoints of the paths that the functional constraints time from the inputs (clocks aside)
and the startpoints in the outputs' fan-in. A trial of the split on run 38's trial
database, over placement estimates with the leaves' 40 ohm/µm on every clock wire:

.. code-block:: none

   before: 3810 clk registers, mean 674.3 ps; port registers 587, worst 36.3 ps at u_reset_dist.u_sync/stage[2]$_DFF_PN0_/CLK, 0 over 55.6
   before: clock pins over 60 ps at SS: 154
   Clock leaves: 27 nets split, 85 buffers for 208 clock pins; 9 port registers kept on their drivers
   after: 3810 clk registers, mean 679.5 ps; port registers 587, worst 36.3 ps at feed_data[220]$_DFF_P_/CLK, 0 over 55.6
   after: clock pins over 60 ps at SS: 8

The trial counts 587 port registers where sign-off counted 564; the split keeps the larger
set whole.

Detailed route and the ECO's first pass (run 38)
------------------------------------------------

The detailed route of run 38 took 36 minutes on fourteen threads and ended clean:

====  ==========
pass  violations
====  ==========
0     9,793
1     1,376
2     940
3     47
4     2
5     2
6     0
====  ==========

The ECO stage of commit 3bdd9ea read the routed top at −4.73 ps setup and −19.08 ps hold
over its extraction, split 17 clock leaves with 45 buffers for 122 clock pins (9 port
registers left on their drivers, 8 clock pins still over 60 ps at SS over estimated
wires), found no setup miss after the split, repaired hold with 191 and then 73 delay
cells, and rerouted 632 nets. Its first route attempt stopped on ``DRT-1231`` at
``u_correlator.u_accumulators.running[1][367]/SE`` as in runs 34 and 35, and the second
routed clean (2,240, 887, 867, 9, 2, 2 and 0 violations). Timing of the final database
over its extraction:

.. code-block:: none

   6_final_func_slow.rpt   worst slack max 10.77   worst slack min 4.08
   6_final_func_fast.rpt   worst slack max 254.70  worst slack min -22.67
   top registers on clk  3810  min 676.9  mean 722.8  max 848.4 ps   (SS)

Hold at FF missed on 16 endpoints, by 22.7 ps at ``cal_active[4]``'s scan input: the
split had put its register behind ``clock_leaf_138930``, whose input wire and cell came to
76.7 ps at FF once routed, more than the stage had estimated when it repaired hold.

Its whole sign-off run (``signoff run signoff/dem_top.toml -j 10 --out
build/signoff/dem_top --record``, 23 minutes):

.. code-block:: none

   FAIL  slack        38 of 42 items passed, 47 s
           fail hold/func/FF: -0.022666 ns (at least 0), u_correlator.u_align.delay_word[415]$_DFF_P_/QN to cal_active[4]$_SDFF_PN0_/SI; 16 of 8751 endpoints miss, by 0.1018 ns in all
           fail hold/func/TT: -0.000341 ns (at least 0), u_broadcast.weight_data[9]$_DFF_P_/QN to u_broadcast.wb_data[105]$_DFF_P_/D; 1 of 8751 endpoints miss, by 0.000341 ns in all
   OPEN  clocks       13 of 16 items passed, 289 s
           fail slew/func/TT: 143.52 ps (at most 60), obs_chan[0]$_SDFF_PN0_/CLK; 6 of 3823 pins over
           fail port_skew/func/FF/clk: 0.058975 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.4962, mean 0.4372; 1 of 564 port registers over
   OPEN  lvs          6 of 7 items passed, 352 s
           fail wells: 2184 n-wells reach no tap (fill every row) ...
   PASS  drc          3 of 3 items passed, 1302 s
   figures: ... setup_slack_ns=0.010768 hold_slack_ns=-0.022666 ...
   SIGNOFF FAIL dem_top (not signed off): 26 passed; failed: slack; open: lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

(the shift-mode items read the same). Port skew at SS and TT passes now, but
``obs_chan[0]``'s register, left on its driver, ``clkbuf_3_5_0_clk_regs`` at x = 361.8 µm,
sits 75 µm west of it at x = 286.1 µm, beyond the four group buffers that the split put
between them (x = 312.0 to 363.6 µm), and its clock pin reads 143.5 ps of slew at TT and
arrives 59.0 ps after the mean at FF. Keeping a far port register on the driver trades one
miss for another; hanging the port registers' own group one level up the tree, so that
they keep their number of stages but get a buffer nearby, is the next change.

Flat timing on the same final databases (``make flat-timing CHECK_STAGE=final``):

.. code-block:: none

   PASS   flat_timing  slow setup across tile boundaries: worst slack 70.9 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  slow hold across tile boundaries: worst slack -17.3 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  fast hold across tile boundaries: worst slack -13.1 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  fast hold over the whole design: worst slack -22.7 ps, limit at least 0 ps

The worst hold over the whole design now reads the same flat and through the views
(−22.7 ps at ``cal_active[4]``), and into the tiles the derated check arcs agree with flat
timing. Out of the tiles they do not: from ``u_tile3/cal_sel[3]`` into
``u_cal_collect.held_sel[183]`` flat timing reads −13.1 ps and the top −0.7 ps. The view's
clock-to-output arc at ``cal_sel[3]`` is 250.0 ps at 1.44 fF; timed in the tile without
derates, the path is 248.9 ps in the timer's max analysis and 237.9 ps in its min analysis
(clock at the register 189.6 against 181.7 ps, clock to output 34.8 against 31.3 ps).
``write_timing_model`` writes one table for each arc, from the max analysis, and the top
times hold with it too, so a tile's outputs read about 12 ps too late for hold at FF.

The ECO's second pass (run 39)
------------------------------

``make top-final top-gds top-spef top-final-timing`` on commit 377ad1a ran the ECO stage
again from run 38's detailed route: the first pass came out as in run 38, line for line,
then the stage extracted the routed result and ran again on it (``10_eco.pass2.log``):

.. code-block:: none

   pass 2: Routed top before the ECO
   pass 2: worst slack max 10.77
   pass 2: worst slack min -22.67
   pass 2: [INFO RSZ-0034] Found 2 slew violations.
   pass 2: [INFO RSZ-0098] No setup violations found
   pass 2: [INFO RSZ-0046] Found 40 endpoints with hold violations.
   pass 2: [INFO RSZ-0032] Inserted 29 hold buffers.
   pass 2: [INFO RSZ-0046] Found 23 endpoints with hold violations.
   pass 2: [INFO RSZ-0032] Inserted 12 hold buffers.
   pass 2: ECO: 79 nets to reroute
   pass 2: ECO: detailed route done in attempt 1

Its reroute passed in one attempt (537, 493, 493, 15, 2, 1, 1 and 0 violations, 16
minutes on fourteen threads); the whole stage took about 50 minutes. The final database over its
extraction:

.. code-block:: none

   6_final_func_slow.rpt   worst slack max 10.49   worst slack min 4.84
   6_final_func_fast.rpt   worst slack max 252.24  worst slack min 1.37
   6_final_shift_slow.rpt  worst slack max 331.85  worst slack min 4.84
   6_final_shift_fast.rpt  worst slack max 640.48  worst slack min 0.55
   top registers on clk  3810  min 676.6  mean 722.6  max 848.3 ps   (SS)

Its whole sign-off run (``signoff run signoff/dem_top.toml -j 10 --out
build/signoff/dem_top --record``, 15 minutes):

.. code-block:: none

   PASS  slack        42 of 42 items passed, 42 s
   PASS  ir           2 of 2 items passed, 228 s
           drop/VDD 0.94414 % (at most 1.8); drop/VSS 1.0501 % (at most 1.8)
   OPEN  lvs          6 of 7 items passed, 290 s
           fail wells: 2184 n-wells reach no tap (fill every row) ...
   OPEN  clocks       12 of 16 items passed, 313 s
           fail slew/func/TT: 148.79 ps (at most 60), obs_chan[0]$_SDFF_PN0_/CLK; 6 of 3823 pins over
           fail port_skew/func/TT/clk: 0.056571 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.5975, mean 0.5409; 1 of 564 port registers over
           fail port_skew/func/FF/clk: 0.06108 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.4981, mean 0.4371; 1 of 564 port registers over
           fail slew/shift/TT: 148.79 ps (at most 60), obs_chan[0]$_SDFF_PN0_/CLK; 6 of 3823 pins over
   PASS  drc          3 of 3 items passed, 881 s
           note: the deck ran on 198 of the die's 986 windows; --seed draws others
           note: 208223 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: ... power_mw=146.73 period_ns=1.111 setup_slack_ns=0.010491 hold_slack_ns=0.000554 ...
   SIGNOFF OPEN dem_top (not signed off): 27 passed; open: lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The slack check passes in both modes at every corner; port skew at SS passes (50.8 ps).
``obs_chan[0]`` stays as in run 38, since the second pass does not split leaves. The well
check reads as before, a fault of the command that the ``tool:`` row records. The figures
in ``runs/signoff.csv`` are this run's.

Own checks on run 39's final databases (``make -k -j 3 own-checks CHECK_STAGE=final``, 13
minutes):

.. code-block:: none

   PASS   slvt_share   design headed by dem_top: 77 of 287891 cells (0.03%), limit at most 32%
   PASS   gated_flops  design headed by dem_top: 31355 of 31454 flops (99.7%), limit at least 90%
   PASS   tile_wells   all 273 n-wells of dem_tile reach one of its 1640 taps
   PASS   scan_shift   dem_top: 36 of 36 chains shift, limit every chain
   PASS   latency_lanes 32 of 32 lanes measured, 8 cycles in every measured lane, limit at most 9 and equal in every lane
   info   power_reports full load (...): standard cells 128.181 mW, with SRAMs 138.406 mW
   PASS   power_reports idle: 5.844 of 128.181 mW (4.6%), limit at most 15% of full-load standard-cell power
   PASS   power_reports partial: 40.058 of 128.181 mW (31.3%), limit at most 40% of full-load standard-cell power
   PASS   flat_timing  slow setup over the whole design: worst slack 10.5 ps, limit at least 0 ps
   FAIL   flat_timing  slow hold across tile boundaries: worst slack -17.3 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  fast hold across tile boundaries: worst slack -5.8 ps, limit at least 0 ps (propagated clocks)

The floorplan rules pass at both levels (spine 11.88 µm, strip 2.16 µm, channels 5.72 to
6.16 µm, tile 60.6% utilized). Every flat hold miss runs from a tile's ``cal_sel`` output
into ``u_cal_collect.held_sel``: five paths at FF (−5.8 ps from ``u_tile3/cal_sel[42]``),
and at SS −17.3 ps from ``u_tile7/cal_sel[58]``. These are the paths whose clock-to-output
arc the views take from the max analysis (see run 38 above); the pass-2 repair read them
through the views and left them with a few picoseconds. The SPEF joiner reported no
driver without parasitics.

``make views`` wrote both levels' hand-off views from these databases (8 minutes); the
top's Liberty views carry the derates in 2,402 check arcs, 12.3 to 30.6 ps more at FF and
18.4 to 53.9 ps at SS.

What is open
------------

- ``obs_chan[0]``'s clock: the next change gives the port registers of a split leaf a
  buffer of their own near them, driven from one level up the tree, so that they keep
  their number of stages and lose the long leaf wire;
- hold out of the tiles: views of the min analysis beside those of the max one, so that
  the top's hold repair and timing read the tiles' outputs as early as they can be;
- the LVS wells ``tool:`` row, unchanged;
- a whole ``make signoff`` from one clean checkout and ``signoff run --release``; these
  runs rebuilt every stage from an empty build, but in several make runs with flow
  changes between them.
