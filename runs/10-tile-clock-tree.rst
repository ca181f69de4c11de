Tile clock tree
===============

Runs: ``make tile-cts tile-cts-timing`` three times on the tile of run 15 as placed
(its databases up to detailed placement were copied, so that each run started at the
tree), then ``make tile-grt tile-grt-timing`` once on the last tree. The thread count
was set to 4 on the command line for these runs only (the Makefile gives 8). Run A is
the tree of run 15, which it repeats to the picosecond, run B the first change and
run C the committed change; together they are run 22 in the table of runs. Figures
are over placement parasitics, one session for each mode and corner, unless a line
says otherwise.

Where the latency went
----------------------

``clk`` drives the coarse gate ``u_control.u_lane_gate``, 64 fine gates and four free
registers (``tile_run``, ``ch_muted`` and the mute synchronizer). The 25 lane gates sit
behind the coarse gate, and most of the tile's 3,460 registers behind them. In run A
the builder took the 65 gates on ``clk`` for macro sinks, gave the free registers a
tree of their own, and then padded every branch up to the deepest one::

    [INFO CTS-0011]  Clock net "clk" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4 sinks.
    [INFO CTS-0036]  inserted 58 delay buffers
    Gate balancing: 88 buffers ahead of 89 gates, towards 451.7 ps

The deepest branch in run A, late arrivals at SS:

==========================  ==============================================  ========
segment                     cells                                           arrival
==========================  ==============================================  ========
port to coarse gate         an SLVT repeater and three BUFx12 tree levels   139 ps
coarse gate to lane gate    the gate, two BUFx12 levels, two BUFx4          287 ps
lane gate to registers      the gate and four BUFx12 levels (340 flops)     444 ps
==========================  ==============================================  ========

Every other branch was padded to meet it. The 64 gates on ``clk`` sat behind 13
buffers each, about nine of them the builder's delay buffers, and the free registers
behind 18, fifteen of them delay buffers in a row from the port. The builder had put
the free registers at 451.7 ps, about 65 ps past the median of the deepest lane gate's
registers at that point. The stage's own gate balancing then took the free registers
as its target and put two BUFx4 in front of the deepest lane gates too, so the whole
tree grew by the builder's overshoot. The spread came mostly from lane gate
``_55799_``, whose 132 registers run from the south to the north edge. Its far
registers hang behind two repeaters from ``repair_clock_nets`` and reached 508.5 ps
against a median of 449.8 ps for the gate. From north to south the medians by 15 µm
band lay between 448 and 464 ps, highest along the north edge.

Fix
---

The tree stage (``flow/dem_tile/cts.tcl``) now works as follows:

- the builder runs with ``-no_insertion_delay``, so that ``clk`` gets one tree over
  its 69 sinks and no delay buffers;
- the coarse gate's clock pin moves from a leaf of that tree to the root buffer's
  output, which takes three levels out of every lane path;
- each chain of repeaters that ``repair_clock_nets`` adds inside a gate's tree is fed
  one level higher at a time while its registers are more than 15 ps late against the
  gate's median (7 moves in run C);
- gate balancing aims at the latest gate's median instead of the free registers, pads
  the free registers as well, and lets clock pins on one net share a buffer, placed
  beside the net's driver;
- SLVT is kept out of the tree, its dummy loads and its repeaters, and freed again for
  setup repair. In run A, 56 of the tile's 57 SLVT cells were such dummy loads and
  repeaters.

Run B had the first two and the balancing target, without the far-register moves and
with shared buffers placed among their loads. The insertion delay fell by about 50 ps,
but the far registers of ``_55799_`` stood 94 ps above the rest, and the shared
buffers lengthened the lane tree's nets, which left the deepest lane gates 10 to 15 ps
past the target. Run C corrected both::

    Coarse gate u_control.u_lane_gate.u_icg clocked from clkbuf_0_clk
    Far registers: 7 lifts of repeater chains
    Gate balancing: 63 buffers in 7 rounds ahead of 89 gates and 4 free registers, towards 378.6 ps (_55863_)

Results
-------

After the tree (latency early minimum and late maximum of the registers on ``clk``,
skew as ``report_clock_latency`` gives it; slack in ``func``, with ``shift`` in the
rows that say so):

===================================  =============  =============  =============
figure                               run A          run B          run C
===================================  =============  =============  =============
register latency at SS, late only    438.6–508.5    361.3–454.9    367.7–405.2
latency at SS                        379.9–508.5    305.6–454.9    312.8–405.2
skew at SS                           128.6 ps       149.3 ps       92.4 ps
latency at FF                        223.6–301.6    173.5–262.3    179.6–234.7
skew at FF                           78.0 ps        88.8 ps        55.0 ps
coarse gate clock pin, SS late       139.1 ps       87.4 ps        87.4 ps
setup WNS at SS before repair        −26.7 ps       −11.6 ps       −4.2 ps
setup WNS at SS                      +15.5 ps       +0.2 ps        −2.6 ps
setup WNS at FF                      +290.3 ps      +289.0 ps      +287.3 ps
hold WNS at SS                       +15.2 ps       +20.3 ps       +15.8 ps
hold WNS at FF                       +9.5 ps        +9.5 ps        +9.8 ps
``shift`` setup WNS at SS            +4,900 ps      +4,882 ps      +4,881 ps
``shift`` hold WNS at SS and FF      +15.2, +9.5    +20.3, +9.5    +15.8, +9.8
hold buffers                         1,932          1,673          1,903
clock buffers on clock nets          651            560            563
delay and balancing buffers          58 + 88        59             63
worst clock slew at a register, SS   41.1 ps        46.4 ps        46.4 ps
SLVT cells                           57             0              0
cell area                            4,698 µm²      4,654 µm²      4,678 µm²
===================================  =============  =============  =============

The only setup miss of run C is the path from ``rst_n`` through its reset buffers into
the enable of lane gate ``_55863_``. It was the worst path of run A as well, where
repair had swapped one of the reset buffers to SLVT and left +15.5 ps. The gap between
the registers' mean clock, which the input delay counts from, and that gate's clock pin
is 180.6 ps in run C against 180.7 ps in run A. The tree leaves that path where it was,
and repair after the tree, which has no margin, stopped at +0.3 ps before hold repair
and the second reading of the SDC took it to −2.6 ps.

Global route on run C's tree, against run 15's global route on the same tree as run A.
Both runs left no overflow (31.7% of M2 to M6 used in run C), and repair at global
route, with its margin of 10 ps, took run C from −11.6 ps (run 15: −2.0 ps) to +53.3 ps
in 8 resizes:

===================================  =============  =============
figure                               run 15         run C
===================================  =============  =============
latency at SS                        389.2–518.1    321.5–414.7
skew at SS                           128.9 ps       93.2 ps
latency at FF                        229.5–307.1    184.1–242.7
skew at FF                           77.6 ps        58.6 ps
setup WNS at SS                      +20.5 ps       +53.5 ps
setup WNS at FF                      +289.5 ps      +295.8 ps
hold WNS at SS                       +25.7 ps       +29.7 ps
hold WNS at FF                       +14.5 ps       +15.8 ps
``shift`` setup WNS at SS            +4,778 ps      +4,876 ps
hold buffers at global route         807            794
cell area                            4,780 µm²      4,759 µm²
===================================  =============  =============

Across the tile the registers' late medians by 15 µm band now lie between 379 and
391 ps (run C), against 448 to 464 ps in run A. Run 15's global route ran on 8 threads
and run C's on 4.

The committed flow then ran the tree and global route again on its own 8 threads, in
the project's build folder (run 24). It gave the same figures: 312.8 to 404.9 ps and
92.1 ps of skew at SS after the tree, the same 63 balancing buffers and 7 lifts, and
at global route +53.5 ps of setup at SS, +29.7 ps of hold at SS and +15.8 ps at FF,
with 794 hold buffers.

Routed and signed off
--------------------

The tile was then routed, repaired, extracted and streamed on this tree (``make tile-gds
tile-views tile-final-timing`` on the flow's 8 threads, run 25): the router's fifth pass
(pass 4) left no violation, and the route took 68 minutes; the ECO stage found nothing to
repair. ``signoff run signoff/dem_tile.toml -j 4 --record`` then gave ``SIGNOFF PASS
dem_tile: 27 passed``. Against run 19, on the tree of run 15:

===================================  =============  =============
figure (sign-off, extracted)         run 19         run 25
===================================  =============  =============
setup WNS, ``func`` at SS            +48.6 ps       +84.7 ps
hold WNS, ``func`` at SS             +31.8 ps       +30.4 ps
hold WNS, ``func`` at FF             +9.3 ps        +7.9 ps
clock slew at TT                     30.4 ps        29.9 ps
port skew of ``clk`` at SS           35.1 ps        26.0 ps
static IR drop, VDD and VSS          0.35%, 0.34%   0.33%, 0.34%
power, ``workload`` at TT            15.33 mW       14.87 mW
cell area                            4,732 µm²      4,711 µm²
DRC errors                           0              0
===================================  =============  =============

The worst setup path is still the synchronized reset into a fine gate's enable
(``rst_n`` to ``_55840_/ENA``), and the worst hold path at FF runs from a lane's
stage-6 register into the scan input of its weight register. The tool's lines:

.. code-block:: none

   slack setup/func/SS 0.084655 ns (at least 0), rst_n to _55840_/ENA
   slack hold/func/FF 0.007928 ns (at least 0), g_lane[0].u_lane.stage6_lsb[0]$_DFF_P_/QN to g_lane[0].u_lane.u_weight_sum.weight[6]$_SDFF_PN0_/SI
   clocks port_skew/func/SS/clk 0.025952 ns (at most 0.05555), g_lane[0].u_lane.valid[8]$_SDFF_PN0_/CLK at 0.3081, mean 0.3341; 0 of 2142 port registers over
   clocks slew/func/TT 29.875 ps (at most 60), g_lane[0].u_lane.stage7_selection[4]$_DFF_P_/CLK; 0 of 3455 pins over
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release bars, ``signoff run signoff/dem_tile.toml --release -j 2``, passed on the
same database and compared every recorded figure with ``runs/signoff.csv``:

.. code-block:: none

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not checked
-----------

Clock power alone was not compared between the two trees; the tile's whole power fell
by 0.46 mW. The top's tree, built again on the new tile's views, is in the record of
the supply stacks at the port edges (run 26). The far-register moves put a few repeater
chains on nets one or two levels up in a gate's tree, which adds a little load there.
