Supply stacks in the south strip
================================

Run: ``make top-grt top-grt-timing`` on three threads (run 23), from the power grid
stage on, with the synthesized top and the routed tile's views of run 18. Floorplan,
placement and clock tree scripts are those of run 18, and so are their results: the
placement and tree logs differ only in the thread count.

Cause
-----

The top's detailed route from the global-route database of run 18 (run 20) took 40 to
70 minutes a pass and stayed at 263 to 275 violations from pass 4 to pass 19 (the router
counts from 0), M5 end-of-line and spacing, M5 shorts and V4 cut spacing, before pass 20
began to clear them. This record took the south strip
for the suspected place, on the reading that the router lists its violations only at
its end. The per-pass reports of run 20 later placed all 263 at the north and south
port edges, against the stacks of the rail nearest each edge (supply stacks at the port
edges record); the change below thins the strip but does not remove them. That strip is 2.16 µm tall under the tiles. Each tile's 108 ``dac_elem`` pins leave its south edge on M5, about
0.5 µm apart, and every bit runs straight down to its port through a hold buffer and a port
buffer. The grid joins every M7 strap to every strip rail of its net, so a stack of
0.288 µm arrays (V2 to V6 with pads on M3 to M6) stands every 2.16 µm along the strip.
In run 18, 151 of the 864 ``dac_elem`` ports have such a pad or cut within 60 nm of
their own M5 track, so their routes must jog around a stack inside a few rows of cells.

Change
------

The power grid stage now removes the strip's stacks under each tile except at every
fourth strap of each net. The rails are still fed by every stack in the channels and
the centre column, and under a tile no rail runs more than 17.28 µm between two feeds.
Both nets still pass ``check_power_grid``. The outline, the pins and the bump list do
not change.

We estimated the extra rail drop by hand, since the top's drop analysis has not run
yet. An M1 rail (70.4 Ω/µm) and its M2 followpin (46.2 Ω/µm) together give 27.9 Ω/µm.
The strip's cells draw about 145 µA per tile at 0.7 V (0.5 toggles a cycle, about
8.5 fF a bit including the 5 fF port load). If one rail carries half of that, the
load is 1.3 µA/µm, and the drop between two feeds at distance *L* is
*j r L*\ :sup:`2`/8:

=======================================  ===========  ===============
rail feeds under a tile                  span         drop
=======================================  ===========  ===============
every strap (run 18)                     4.32 µm      0.08 mV
every fourth strap (run 23)              17.28 µm     1.7 mV (0.25%)
channels only                            up to 63 µm  18 mV (2.6%)
=======================================  ===========  ===============

The 1.7 mV includes 0.4 mV in the kept stack itself (about 16 Ω for 22 µA). Feeding
the strip from the channels alone would take more than the top's whole share of 1.8%,
so that was not tried. A strip twice as tall (16 rows, 96,200 µm² of die) would spread
the buffers, but it keeps a stack every 2.16 µm and doubles their number, so the M5
tracks over the stacks stay cut.

Results
-------

Strip figures count what lies below the tiles' south edge (y < 2.16 µm). The gcell
figures add up the three gcell rows from 0 to 1.71 µm under the tiles, as tracks taken
by blockages and wires over all tracks, from the congestion that global route stores
in the database. The row from 1.71 to 2.28 µm overlaps the tiles and is full on M3, M5
and M7 in both runs.

===========================================  ===================  ===================
figure                                       run 18               run 23
===========================================  ===================  ===================
M2-to-M7 stacks in the strip                 834 (700 under       312 (178 under
                                             tiles)               tiles)
``dac_elem`` tracks meeting a stack          151 of 864           37 of 864
cells in the strip                           864 ``BUFx2``, 845   same
                                             ``HB4xp67``, 118
                                             taps, 7 buffers
strip tracks taken, M3                       54.1%                48.0%
strip tracks taken, M4                       27.2%                25.6%
strip tracks taken, M5                       30.1%                20.8%
strip tracks taken, M6                       25.7%                23.1%
M5 resources, whole die                      628,979              631,493
overflow, extra iterations                   0, 4                 0, 4
pins without an access point                 0                    0
setup at SS                                  +0.1 ps              +0.1 ps
hold at SS, FF                               −4.7 ps, +3.5 ps     −4.7 ps, +3.5 ps
hold buffers (tree stage, global route)      2,777, 520           2,777, 520
===========================================  ===================  ===================

Timing and the hold buffers are unchanged because placement and the tree are the same
and the global-route parasitics hardly see the grid.

Hold buffers on the element controls
------------------------------------

The hold buffers on ``dac_elem`` are expected with the current budgets. Both levels
give the port a minimum output delay of 0 against the top's mean clock arrival, and
the tile launches each bit from a register through one port buffer. At FF the top's
reference register is clocked at 463.4 ps, so a bit may reach its port no earlier than
471.4 ps, and through the tile's arc and the top's ``BUFx2`` alone it gets there at
about 466 ps. Without the hold buffers' delay the ports would miss hold by 5.0 ps in
the median and by 9.9 ps at worst at FF (784 of 864 bits), and at SS by 3.6 ps at
worst (76 bits). The repair adds one ``HB4xp67`` per bit (35 ps at FF, 70 ps at SS),
and since the strip is the only place between a tile's pin and its port, that is where
they stand. A hold margin in the tile's own ``dac_elem`` budget would move that delay
into the tile, where rows are free, but it changes the signed-off tile and was not
tried.

Not checked
-----------

No detailed route ran on this grid, so the drop in violations and in route time is
not shown, only the smaller number of stacks on the element-control tracks. The
strip's drop is a hand estimate, and the top's drop analysis has still not run. The
fewer stacks also leave a little more M3 to M6 for the channels' own routes, which was
not measured.
