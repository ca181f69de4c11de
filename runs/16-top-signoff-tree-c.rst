The top signed off on tree C
============================

Runs: the top's ECO stage on run 33's detailed route, its final step, extraction, GDS and
timing (``make top-final top-gds top-spef top-final-timing`` on commit 36cdd9c), a whole
sign-off run of it (``signoff run signoff/dem_top.toml -j 8 --out build/signoff/dem_top
--record``) and the own checks on its final databases (``make -k -j 3 own-checks
CHECK_STAGE=final``), all run 34; then ``signoff run signoff/dem_top.toml --only
slack,electrical,routing`` once the pending rows that no longer failed were removed.

ECO reroute in sessions of its own (run 34)
-------------------------------------------

The ECO's repairs came out as in run 33 (9 resized, 22 slew buffers on 24 nets, no setup
miss, 70 hold buffers, 196 nets to reroute). The first route attempt stopped as run 33's
had, 11 minutes into its first pass, on the same pin; the stage read the pin from the
attempt's log and started the second attempt in a new session with that net's wires
destroyed:

.. code-block:: none

   [ERROR DRT-1231] Pin u_correlator.u_accumulators.running\[1\]\[367\]$_SDFF_PP0_/SE does not have access point
   ECO: u_correlator.u_accumulators.running\[1\]\[367\]$_SDFF_PP0_/SE has no access point, its net net4035 is routed again
   ECO: detailed route, attempt 2, log in build/dem_top/10_eco.route2.log
   ECO route: the wires of net4035 destroyed

The register's neighbours within 3 µm were the same in the routed database and in the
ECO's (cells, fillers and places, read from both), and every net of the register had its
wires. The router's source raises DRT-1231 when none of a pin's access points lies inside
the worker's box; a net whose old wires reach the pin at a point that the new pin-access
run no longer offers would do that, and destroying the net's wires let the second attempt
pass the point. The ECO's route is a whole detailed route over the kept wires (its track
assignment counts the same 200,000 wires as the stage's own route), which is why its
first pass visits the whole die:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     1,634       22.5
1     859         30.3
2     857         11.6
3     39          12.3
4     4           2.0
5     4           0.2
6     0           4.8
====  ==========  =======

The minutes are the last elapsed time that the router printed in each pass; the second
attempt took 1 h 23 min in all (``elapsed time = 01:23:38``).

.. code-block:: none

   ECO detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 71353 um^2 76% utilization.
   ECO: detailed route done in attempt 2

The four that stayed in passes 4 and 5 were an M2 spacing between a clock net and ``VSS``
and a short between ``delaynet_8_ring_clk`` and ``VSS`` on M3, in the spine; the stubborn-
tile pass cleared them. The stage took 1 h 42 min from its start to the routed database on
fourteen threads, 16 minutes of it in the first attempt. The stage's fill used the flavour
order R, L, SL where the top's routing stage uses L, R, SL: of 87,154 fillers, 86,757 came
back the same, 341 places were taken by the ECO's cells and 56 changed master, 9 of them
in flavour only. Sign-off's DRC found nothing in them (below); the order was left as it
is.

The flow's own timing of the final database, extracted, one corner a session:

.. code-block:: none

   6_final_func_slow.rpt   worst slack max 38.75   worst slack min 10.40
   6_final_func_fast.rpt   worst slack max 279.70  worst slack min 3.36
   6_final_shift_slow.rpt  worst slack max 328.69  worst slack min 10.40
   6_final_shift_fast.rpt  worst slack max 649.13  worst slack min 3.36

The worst setup path runs from ``u_correlator.dump_value[17]`` through the weight
write logic into ``u_correlator.u_wgt0.u_ram/wd_in[8]`` (an estimate: the SRAMs' timing
rests on their typical-only model), with 734.6 ps of launch and 675.8 ps of capture clock
latency at SS; the worst hold is ``sample_data[175]`` into ``feed_data[175]`` at FF.

Whole sign-off run (run 34)
---------------------------

.. code-block:: none

   PASS  bench        16 of 16 items passed, 368 s
   FAIL  electrical   13 of 14 items passed, 388 s
           fail pending/*: nothing fails under the pending row dem_top:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 389 s
           fail pending/*: nothing fails under the pending row dem_top:slack: remove the row
   FAIL  routing      6 of 7 items passed, 547 s
           fail pending/*: nothing fails under the pending row dem_top:routing: remove the row
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  ir           2 of 2 items passed, 657 s
   OPEN  lvs          6 of 7 items passed, 818 s
   OPEN  clocks       14 of 16 items passed, 1049 s
           fail slew/func/TT: 99.686 ps (at most 60), cal_active[0]$_SDFF_PN0_/CLK; 61 of 3823 pins over
   PASS  rtl          6 of 6 items passed, 1642 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 2733 s
   figures: ... power_mw=146.62 period_ns=1.111 setup_slack_ns=0.038745 hold_slack_ns=0.003358 ...
   SIGNOFF FAIL dem_top (not signed off): 24 passed; failed: routing, slack, electrical; open: lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The three failures are the pending rows of runs 28 and 29, under which nothing failed any
more. The items themselves:

- slack: setup +38.7 ps at SS (into ``u_wgt0.u_ram/wd_in[8]``, an estimate), hold +10.4 ps
  at SS and +3.4 ps at FF (``sample_data[175]`` into ``feed_data[175]``), in ``func`` and
  ``shift``;
- electrical: no pin over the 320 ps slew limit at any corner (worst ``_14051_/A``,
  310.7 ps at SS); the ECO's slew repair with ``scan_en`` free held;
- routing: 0 opens in 25,268 signal nets, 0 shorts, 0 rule violations;
- clocks: port skew 48.1 ps at FF against 55.6 (``obs_chan[0]``), but 61 of 3,823 clock
  pins over 60 ps at TT (worst 99.7 ps at ``cal_active[0]``);
- IR drop 0.95% on ``VDD`` and 1.09% on ``VSS`` against 1.8%; DRC 0 errors in 258 rules on
  198 of the die's 986 windows (208,765 markers in 18 rules that stock blocks break too);
- LVS: the tiles' wells without their taps as before (a ``tool:`` row; ``make tile-wells``
  passes below).

With the three rows removed, the three checks pass on the same database:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 227 s
   PASS  slack        42 of 42 items passed, 228 s
   PASS  routing      6 of 6 items passed, 363 s

The figures in ``runs/signoff.csv`` are this run's.

Own checks on the final databases (run 34)
------------------------------------------

.. code-block:: none

   PASS   gated_flops  design headed by dem_top: 31355 of 31454 flops (99.7%), limit at least 90%
   PASS   slvt_share   design headed by dem_top: 151 of 287335 cells (0.05%), limit at most 32%
   PASS   tile_wells   all 273 n-wells of dem_tile reach one of its 1640 taps
   PASS   scan_shift   dem_top: 36 of 36 chains shift, limit every chain
   PASS   latency_lanes 32 of 32 lanes measured, 8 cycles in every measured lane, limit at most 9 and equal in every lane
   PASS   power_reports idle: 5.724 of 128.068 mW (4.5%), limit at most 15% of full-load standard-cell power
   PASS   power_reports partial: 39.948 of 128.068 mW (31.2%), limit at most 40% of full-load standard-cell power
   PASS   flat_timing  slow setup over the whole design: worst slack 38.7 ps, limit at least 0 ps
   PASS   flat_timing  slow hold over the whole design: worst slack 10.4 ps, limit at least 0 ps
   FAIL   flat_timing  fast hold across tile boundaries: worst slack -3.3 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  fast hold over the whole design: worst slack -3.3 ps, limit at least 0 ps

The floorplan rules passed too (spine 11.88 µm, strip 2.16 µm, channels 5.72 to 6.16 µm).
Full load is 128.07 mW in standard cells and 138.29 mW with the SRAMs (an estimate for
the SRAMs). Flat timing is the first on a routed top: five paths from
``u_broadcast.wb_data`` into ``u_tile7``'s weight bank miss hold at FF by up to 3.3 ps,
where the top read +3.4 ps through the tiles' views, 6.7 ps apart:

.. code-block:: none

   Startpoint: u_broadcast.wb_data[170]$_DFF_P_
   Endpoint: u_tile7/u_weight_bank.port_data[2]$_DFF_P_
                         392.0  392.0   clock network delay (propagated)
     0.5   42.7  473.2 v u_tile7/hold2035/Y (HB4xp67_ASAP7_75t_R)
                         476.1  476.1   clock network delay (propagated)
                           4.4  488.5   library hold time
                                -3.3   slack (VIOLATED)

Clock slew at TT
----------------

A probe of the final database at TT (Liberty TT, typical SPEF, the ``func`` SDC) listed
68 clock pins over 60 ps on ten leaf nets; sign-off counts 61. Every one is on a leaf that
a clock gate or one of the tree's wire repeaters drives without a tree of its own, spread
along the spine or up the centre column: ``net4134`` (a repeater, 14 registers, 99.7 ps),
``clknet_leaf_3_clk`` (4 registers over 190 µm of spine, 152 ps),
``clknet_3_0__leaf__11857_`` (15 correlator registers in a 55 µm column, 90.8 ps) and seven
more. The driver's own slew is 13 to 60 ps; the rest is wire. The final DEF shows why:
although the routing stages give clocks M4 to M7, these leaves are routed on M2 and M3
(``clknet_3_0__leaf__11857_``: 14.7 µm of M2 and 55.5 µm of M3, 2.95 kΩ in the SPEF;
``net4134``: 17.4, 37.8 and 53.7 µm on M2, M3 and M4, 3.90 kΩ), some 36 to 42 Ω/µm with
their vias, against the 25 Ω/µm that the tree stage estimates and M5's 19.

Fix (run 35, below): the ECO stage now splits every leaf with a register clock pin
over 60 ps at SS (SS reads 3 to 15% above TT on these leaves) before its repairs. The
leaf's loads are halved across the longer side of their box until each group spans at
most 30 µm, and each group gets a BUFx4 (BUFx8 above eight loads) at its centre, so that
all the leaf's registers take one stage more alike; new clock wires are estimated at
40 Ω/µm. And since flat timing read hold into the tiles 6.7 ps worse than the views, paths
captured in a tile are repaired with 15 ps of hold uncertainty at the tiles' clock pins
in place of 8. A trial of the stage up to its placement on a scratch copy split 15 leaves
with 40 buffers for 121 clock pins, left no clock pin over 60 ps at SS over estimated
wires, and repaired hold with 133 buffers to +3.1 ps (the u_tile7 path at +5.4 ps against
15 ps), with setup at +36.2 ps.

Leaf split and tile hold margin (run 35)
----------------------------------------

Runs: the ECO stage of commit 5af8481 on run 33's detailed route, final step, extraction,
GDS and timing (``make top-final top-gds top-spef top-final-timing``), a whole sign-off
run (``signoff run signoff/dem_top.toml -j 12 --out build/signoff/dem_top --record``) and
``make flat-timing CHECK_STAGE=final`` beside it.

The stage split the same 15 leaves as its trial, with 40 buffers for 121 clock pins, then
repaired as before (9 resized, 22 slew buffers) and repaired hold at 139 endpoints with
133 buffers to +3.1 ps; 377 nets were rerouted. The first route attempt stopped on the
same ``DRT-1231`` pin after 16 minutes and the second routed clean:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     2,345       25.0
1     884         21.9
2     878         11.3
3     8           12.2
4     4           0.4
5     4           0.2
6     0           5.2
====  ==========  =======

.. code-block:: none

   [INFO DRT-0267] cpu time = 15:01:24, elapsed time = 01:16:09, memory = 14700.97 (MB), peak = 18238.66 (MB)
   ECO detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The flow's timing of the final database, one corner a session:

.. code-block:: none

   6_final_func_slow.rpt   worst slack max 37.31   worst slack min 17.55
   6_final_func_fast.rpt   worst slack max 256.43  worst slack min 1.99
   6_final_shift_slow.rpt  worst slack max 315.32  worst slack min 8.25
   6_final_shift_fast.rpt  worst slack max 641.62  worst slack min 1.99
   top registers on clk  3810  min 666.2  mean 716.5  max 809.2 ps   (SS; run 34: 667.0, 711.8, 774.7)

Sign-off (run 35):

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        42 of 42 items passed, 117 s
   OPEN  clocks       13 of 16 items passed, 968 s
           fail port_skew/func/SS/clk: 0.084535 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.801, mean 0.7165; 2 of 564 port registers over
           fail port_skew/func/TT/clk: 0.080421 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.6121, mean 0.5317; 1 of 564 port registers over
           fail port_skew/func/FF/clk: 0.077767 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.5045, mean 0.4267; 1 of 564 port registers over
   OPEN  lvs          6 of 7 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 2431 s
   figures: ... power_mw=146.71 period_ns=1.111 setup_slack_ns=0.037313 hold_slack_ns=0.001993 ...
   SIGNOFF OPEN dem_top (not signed off): 27 passed; open: lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup +37.3 ps at SS (into ``u_acc0.u_ram/wd_in[15]``, an estimate), hold +17.6 ps at SS
and +2.0 ps at FF; clock slew at TT 55.1 ps, 0 of 3,823 pins over; data slew worst
287.9 ps; IR drop 0.95% and 1.09%; DRC 0 errors in 258 rules on the same 198 windows
(208,914 markers in 18 stock rules); routing, gate-level simulation, equivalence and the
RTL match pass. The figures in ``runs/signoff.csv`` are this run's.

The split cleared the clock slew at TT: both slew items pass, where run 34 had 61 pins
over. It cost port skew: ``obs_chan[0]`` sat on ``clknet_3_5_0_clk_regs``, one of the
split leaves, and its register now takes the new buffer's stage on top of a long leaf,
84.5 ps after the mean at SS against the 55.6 ps limit (run 34: 40.5 ps). The split
treats every register of a leaf alike and does not look at port registers, whose
arrival the port budgets fix; that is the next change: a leaf that holds port
registers must keep them within the limit, for example by giving them the group
nearest the driver on the driver itself.

Flat timing (run 35):

.. code-block:: none

   PASS   flat_timing  slow setup over the whole design: worst slack 37.3 ps, limit at least 0 ps
   PASS   flat_timing  slow hold over the whole design: worst slack 17.6 ps, limit at least 0 ps
   FAIL   flat_timing  fast hold across tile boundaries: worst slack -2.5 ps, limit at least 0 ps (propagated clocks)
   FAIL   flat_timing  fast hold over the whole design: worst slack -2.5 ps, limit at least 0 ps

The five paths into ``u_tile7``'s weight bank still miss, by 2.5 ps at worst (run 34:
3.3 ps). The 7 ps taken for the margin was wrong: it compared the flat miss with the top's
worst hold through the views (+3.4 ps), which lies on another path
(``sample_data[175]`` into ``feed_data[175]``). On this path itself the top reads, through
the tile's fast view, a required time of 275.1 ps of clock at ``u_tile7/clk`` plus 136.0 ps
of hold arc, and with the 8 ps uncertainty about +12 ps of slack; flat timing reads
-2.5 ps, some 15 ps apart. So the margin of 15 ps at the tiles' clock pins left these
paths at +5.4 ps in the stage's own reading and added nothing to them. Why the view's
hold arc at ``wb_data`` is about 15 ps shorter than the flat path through the tile's
input buffer and ``hold2035`` is not explained yet, and is the next thing to read: a
wrong view would hide hold misses at every tile input, while a margin only covers them.
