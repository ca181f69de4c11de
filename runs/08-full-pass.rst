Full pass on the frozen RTL
===========================

Runs: the tile from synthesis to GDS and views with ``make tile-views tile-gds
tile-final-timing`` (8 threads, run 15), then ``signoff run signoff/dem_tile.toml -j 4``
twice on it (runs 16 and 17), and the top on the routed tile's views with ``make
top-cts`` and ``top-grt`` (4 threads, run 18). The RTL is that of commit cf2556a, the
frozen RTL. The shaper's states are 5 bits there, and the tile netlist synthesized from
cf2556a is byte-identical to the one from 8807e24, which the assertion's rewrite left
unchanged.

Tile
----

The tile synthesizes to 30,329 cells (34,028 with 7-bit states), so the outline derived
at 58% shrank to 54.756 by 149.580 µm (8,190 µm² against the goal of 9,100). After the
tree, repairs and port buffers the cells cover 61% of the core.

The tree reaches the registers between 380 and 509 ps at SS (129 ps of skew, over
estimated wires). Most of it is depth: the coarse gate sits at 121 ps, and the tree
builder treats the 65 gates on ``clk`` as macro sinks with wires of 134 µm on average,
then balances every branch to the deepest one. The four registers on the free branch
end up behind 18 buffers, and gate balancing put one buffer ahead of 88 of the 89 fine
gates. The worst setup path after the tree is the coarse gate's own enable, launched by
a register at 456 ps and captured by the gate at 121 ps. A shallower tree is the next
step for the tile and the top alike; this pass keeps the committed one.

Global route left no overflow (31.6% of M2 to M6) and repaired setup from −2.0 ps
to +20.5 ps, with 807 hold buffers. Detailed route took 99 minutes on eight threads
with the machine loaded (8,816 violations after the first pass, 1,147 after the second,
none at the end). The ECO stage read +48.2 ps of setup and +9.3 ps of hold over the
extracted parasitics, found nothing to repair at its 6 ps hold margin, and passed the
routed database through unchanged.

Extracted timing, one session for each mode and corner:

============  ======  ==========  ==========
mode          corner  setup WNS   hold WNS
============  ======  ==========  ==========
``func``      SS      +48.6 ps    +31.8 ps
``func``      FF      +301.1 ps   +9.3 ps
``shift``     SS      +4,784 ps   +31.8 ps
``shift``     FF      +4,876 ps   +9.3 ps
============  ======  ==========  ==========

The first whole sign-off run (run 16) passed every item of every check. It failed only
because the pending list still held rows for checks that now pass, which the command
reports as a fault of the list::

    FAIL  clocks       16 of 17 items passed, 1620 s
            fail pending/*: nothing fails under the pending row dem_tile:clocks: remove the row

The figures it gave, against the first routed tile of run 11:

==========================  ========================  ========================
item                        run 11                    run 16
==========================  ========================  ========================
clock slew at TT            105.3 ps on 21 pins       30.4 ps, none over 60
unbuffered ports            15                        0
crossings without entry     2                         0
setup, SS ``func``          +49.0 ps                  +48.6 ps
hold, FF                    +3.5 ps                   +9.3 ps
port skew, SS ``clk``                                 35.1 ps (limit 55.6)
static IR drop              0.33% VDD                 0.35% VDD, 0.34% VSS
power, TT, ``workload``     16.95 mW                  15.33 mW
DRC deck                    258 rules, passed         258 rules, 0 errors
cells (buffers aside)                                 28,111
==========================  ========================  ========================

The DRC deck ran on 36 of the die's 90 windows, as the command chooses by default, and
10,924 markers in 14 rules that stock blocks also break are not judged. LVS on ASAP7 has
no device extraction: the command traced the GDS's metal and vias to the cells' pins
(no shorts, none of 33,071 nets open). Gate-level simulation passed every bench run on
the synthesized and the final netlist from three random initial states and from all
ones. The tile's own mutant draw caught 26 of 30 (19 of 20 in control), with the same
survivors as the bench record explains.

With those rows removed, run 17 is the same run with ``--record``, which wrote the
tile's row of ``runs/signoff.csv``::

    SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. image:: layout_tile_routed.png
   :width: 200

Top
---

The top's outline follows the smaller tile: 572.7 by 163.6 µm (93,700 µm² against the
goal of 103,400), with the same 11.88 µm spine and 2.16 µm strip.

Placement now aims at a density of 0.40 instead of 0.60. The top's own cells fill only
about a sixth of the free rows, and the placer spreads them just until each area is
under the target. At 0.60 the timing pull towards the spine packed the correlator into
the upper SRAM row (41% of the upper half of the centre column, 4% of the lower half).
At 0.40 it reaches down between both rows (29% and 12%), global route needs 5 extra
iterations to clear its overflow instead of 45, and hold at global route went from
−1.7 ps to +5.0 ps at FF on the tree views. At 0.30 the column fills evenly, but the
dump path from ``slot_hot`` through the 30-way select to ``dump_value`` lost 66 ps.
Fences for each SRAM pair's logic stopped global placement (GPL-0305).

The tree builder treats the 30 clock gates along the spine as macro sinks, and with the
default clustering exponent of 4 it did not finish clustering them in over an hour. With
an exponent of 2 it builds the tree in seconds.

The top's tree leads every tile's clock pin by the tile's insertion delay, so that the
registers on both sides of a tile boundary are clocked together::

    Tile insertion delay: clk 442.2 ps at SS and 267.2 ps at FF, ring_clk 63.6 ps at SS
    Boundary balance: 2 delay buffers, lead 447.3 ps at SS (view 442.2) and 250.7 ps at FF (view 267.2)
    Clock at slow: registers' mean 740.9 ps, tile pins 292.7 ps, lead 448.2 ps, SRAMs 779.7 ps

==============  ======  ==========  ==========
stage           corner  setup WNS   hold WNS
==============  ======  ==========  ==========
clock tree      SS      −1.1 ps     +5.6 ps
clock tree      FF      +234.6 ps   +4.1 ps
global route    SS      +0.1 ps     −4.7 ps
global route    FF      +253.4 ps   +3.5 ps
==============  ======  ==========  ==========

Global route left no overflow (14.3% of the resources on M2 to M7). The worst setup
path after the tree runs from ``u_correlator.dump_value[31]`` into the broadcast
register ``u_broadcast.weight_data[3]``, and global-route repair recovered it. The
SRAM arcs rest on their typical-only model with a 10% derate, so the top's slacks on
SRAM paths are estimates. The hold miss at SS is left to the ECO stage on the routed
database, which now exists (``make top-eco``).

Detailed route was started on eight threads. Its first pass took about 50 minutes and
ended with 10,823 violations (the tile's had 8,816 and cleared). The second pass was
down to 3,385 at 80% of its work when this record was written. The top therefore has no GDS, no extracted timing
and no sign-off run yet. The router's report of where those violations lie was not read.
One suspect for the slow route is the top's grid: it joins every M7 strap (4.32 µm
pitch) to every M2 rail that it crosses, which a count on the grid stage's database puts
at 18,011 via stacks from M2 to M7. Each stack also takes M3 to M6 where it stands, in
the spine, the centre column and the channels, where the top's own signals route.

Worst top paths at global route
-------------------------------

These are the top's worst paths in ``func`` at global route (run 18), one session for
each corner, over global-route parasitics and the tile's routed views. The routed top's
paths replace them once it is extracted.

Setup at SS. The dump register is clocked late behind its gate, the broadcast register
early on a free branch::

    Startpoint: u_correlator.dump_value[17]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_broadcast.weight_data[18]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          867.4  867.4   clock network delay (propagated)
                    22.8    0.0  867.4 ^ u_correlator.dump_value[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.6   32.7   66.9  934.4 v u_correlator.dump_value[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.9   37.4  114.1 1048.4 v hold5590/Y (HB4xp67_ASAP7_75t_R)
         2    4.1   56.8   36.5 1085.0 ^ _11902_/Y (INVx1_ASAP7_75t_L)
        32   32.3   93.4   53.9 1138.8 ^ u_correlator.u_write0/place3333/Y (BUFx4f_ASAP7_75t_SL)
        53   49.3  116.0   66.1 1205.0 ^ u_correlator.u_write0/place3332/Y (BUFx6f_ASAP7_75t_L)
         2    1.4   57.0   99.1 1304.0 v u_correlator.u_write0/_1424_/Y (NOR2x1_ASAP7_75t_L)
         1    1.1   20.8   50.1 1354.1 v u_correlator.u_write0/_1456_/Y (AO32x1_ASAP7_75t_L)
         1    0.9   16.7   38.3 1392.4 v u_correlator.u_write0/_1464_/Y (OA221x2_ASAP7_75t_L)
         2    4.3   33.7   48.2 1440.6 v u_correlator.u_write0/_1477_/Y (OA211x2_ASAP7_75t_L)
         1    0.7   12.2   33.3 1473.9 v u_correlator.u_write0/_1478_/Y (OR2x2_ASAP7_75t_L)
         5    5.9   57.1   48.6 1522.5 v u_correlator.u_write0/_1479_/Y (AO21x1_ASAP7_75t_L)
         2    2.9   31.2   46.7 1569.3 v u_correlator.u_write0/_1580_/Y (AO21x1_ASAP7_75t_L)
         8    8.0   48.1   63.9 1633.2 v u_correlator.u_write0/_1657_/Y (OR3x2_ASAP7_75t_L)
         7    6.4   57.4   60.0 1693.2 v u_correlator.u_write0/_1659_/Y (AO32x1_ASAP7_75t_SL)
         2    1.9   22.8   54.2 1747.4 v u_correlator.u_write0/_1720_/Y (OA211x2_ASAP7_75t_L)
         1    1.6   25.0   40.9 1788.3 v u_correlator.u_write0/_1721_/Y (OR3x1_ASAP7_75t_L)
         1    0.7   16.3   27.6 1815.8 v _12049_/Y (AO21x1_ASAP7_75t_L)
                    16.3    0.1 1815.9 v u_broadcast.weight_data[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                1815.9   data arrival time
    
                         1111.0 1111.0   clock clk (rise edge)
                          716.7 1827.7   clock network delay (propagated)
                          -33.0 1794.7   clock uncertainty
                           38.4 1833.1   clock reconvergence pessimism
                                1833.1 ^ u_broadcast.weight_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -17.1 1816.0   library setup time
                                1816.0   data required time
    -------------------------------------------------------------------------
                                1816.0   data required time
                                -1815.9   data arrival time
    -------------------------------------------------------------------------
                                   0.1   slack (MET)

Hold at SS, from a free register of the alignment stage into the gated accumulator
input, which the tree reaches 192 ps later::

    Startpoint: aligned_err[36]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_correlator.u_accumulators.prior_err[36]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          716.6  716.6   clock network delay (propagated)
                    18.5    0.0  716.6 ^ aligned_err[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.6   32.9   60.3  776.9 ^ aligned_err[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5   27.6  125.9   49.9  826.8 ^ place3897/Y (BUFx3_ASAP7_75t_L)
         2    1.0   40.7   56.9  883.7 v _13337_/Y (INVx1_ASAP7_75t_L)
                    40.7    0.0  883.7 v u_correlator.u_accumulators.prior_err[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 883.7   data arrival time
    
                            0.0    0.0   clock clk (rise edge)
                          908.4  908.4   clock network delay (propagated)
                            8.0  916.4   clock uncertainty
                          -38.4  878.0   clock reconvergence pessimism
                                 878.0 ^ u_correlator.u_accumulators.prior_err[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L
                           10.4  888.4   library hold time
                                 888.4   data required time
    -------------------------------------------------------------------------
                                 888.4   data required time
                                -883.7   data arrival time
    -------------------------------------------------------------------------
                                  -4.7   slack (VIOLATED)

Hold at FF::

    Startpoint: aligned_err[36]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_correlator.u_accumulators.prior_err[36]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          449.0  449.0   clock network delay (propagated)
                    11.4    0.0  449.0 ^ aligned_err[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8   17.4   32.2  481.2 ^ aligned_err[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5   28.0   57.5   19.0  500.2 ^ place3897/Y (BUFx3_ASAP7_75t_L)
         2    1.2   25.9   45.3  545.4 v _13337_/Y (INVx1_ASAP7_75t_L)
                    25.9    0.0  545.5 v u_correlator.u_accumulators.prior_err[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 545.5   data arrival time
    
                            0.0    0.0   clock clk (rise edge)
                          551.1  551.1   clock network delay (propagated)
                            8.0  559.1   clock uncertainty
                          -24.5  534.6   clock reconvergence pessimism
                                 534.6 ^ u_correlator.u_accumulators.prior_err[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L
                            7.4  542.0   library hold time
                                 542.0   data required time
    -------------------------------------------------------------------------
                                 542.0   data required time
                                -545.5   data arrival time
    -------------------------------------------------------------------------
                                   3.5   slack (MET)

Own checks on these databases
-----------------------------

With the routed tile and the top at global route (parasitics estimated for the top):
gated flops 99.7% of 31,454 (99.9% in the tile), SLVT 0.17% of 288,050 cells, all 36
chains shift (the tile's four hold 865, 863, 863 and 861 flops, the top's 960, 949, 949
and 949 cells), the tile covers 60.9% of its core, and the top's channels are 5.72 to
6.16 µm wide. Latency per lane, on the routed tile's netlist under the placed top, is 8
cycles in all 32 lanes, and a netlist with one more stage on one lane fails the check. Power from gate-level activity of the placed
netlists reads idle at 5.2% and two channels with calibration at 30.6% of full-load
standard-cell power (128.3 mW). These are estimates: the parasitics come from
placement, and the simulation has no delays, so glitches are not counted. The earlier
method, which maps the RTL's register activity by name and lets OpenSTA propagate the
rest, read 242.3 mW at full load, almost all of the difference in combinational power,
so the gate-level activity is now the default.

The tile's hand-off views were written by the rules of ``make views`` (GDS, LEF,
netlist, Liberty and SPEF at SS, TT and FF, and one SDC for each mode). The resolved
SDC, which needs no helper file, gives the same slacks as the mode's own SDC::

    PASS   resolved_sdc dem_tile_func.sdc: setup 48.58 ps, hold 31.83 ps, TNS 0.00 ps, with the mode's SDC 48.58, 31.83 and 0.00 ps
    PASS   resolved_sdc dem_tile_shift.sdc: setup 4783.81 ps, hold 31.83 ps, TNS 0.00 ps, with the mode's SDC 4783.81, 31.83 and 0.00 ps

The three SPEF files are the same, since the platform has one set of extraction rules.

Not checked
-----------

Flat timing with extracted parasitics, and power and latency on the final top, all wait
for the top's final database, and so do the top's views. A whole ``make signoff`` from a
clean checkout has not run.
