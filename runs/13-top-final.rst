The routed top: ECO, GDS and its first whole sign-off run
==========================================================

Runs: the top's ECO stage on run 27's routed database, final step, extraction, GDS and
timing by mode and corner (``make top-eco top-final top-gds top-spef top-final-timing``,
run 28); a probe of sign-off's layout and timing checks on run 27's routed database
before the ECO (``signoff run`` with a scratch copy of ``signoff/dem_top.toml`` that names
``9_drt.odb``, ``--only`` layout and timing checks, two jobs); the top's first whole
sign-off run on run 28 (``signoff run signoff/dem_top.toml -j 6 --record``); the own
checks on the final databases of run 28 and the tile of run 25 (``make -k own-checks
CHECK_STAGE=final``); and the ECO stage again with the fixes below (run 29).

ECO and final step (run 28)
---------------------------

The ECO stage read run 27's extracted parasitics at both corners: +25.8 ps of setup,
−21.2 ps of hold and nine pins over the 320 ps slew limit. It buffered the nine nets (6
buffers), added 48 hold buffers and rerouted the 108 nets it had touched, on twelve
threads: four passes (1,151, 820, 813 and 0 violations) in 1 hour 37 minutes, no
antenna violation. The final step, GDS merge and extraction took under two minutes.

.. code-block:: none

   ECO detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.
   Design area 71189 um^2 76% utilization.

The flow's own timing of the final top, extracted (``build/dem_top/6_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - ``func``
     - setup +27.6 ps, hold +5.3 ps
     - hold +0.8 ps
   * - ``shift``
     - setup +335.3 ps, hold +5.3 ps
     - hold +0.8 ps

The top's registers on ``clk`` are clocked at 686.8 to 771.3 ps at SS (mean 718.0), the
tiles' clock pins at 360.1 to 382.7 ps, 335 to 358 ps ahead of that mean against the
tile view's insertion delay of 342.9 ps, and the SRAMs at 708 to 713 ps.

Sign-off, whole run on run 28
-----------------------------

The whole run took about 70 minutes on six jobs, the top's mutants 65 of them and the
DRC deck most of the rest. Its results by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants
     - pass
     - function checks on the RTL (mutants took 65 minutes)
   * - gatesim
     - pass
     - 24 of 24 runs on the final netlist
   * - size, equiv, rtl, structure, crossings
     - pass
     - the final netlist against the synthesized one and the RTL
   * - placement, macros, grid
     - pass
     - 
   * - routing
     - fail
     - 8 shorts: ``VDD`` to the obstruction of each tile on M2 at its north edge (for example 33.426, 151.736 µm over ``u_tile0``)
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - 
   * - ir
     - fail
     - ``VDD`` 8.06% (56.5 mV at ``clkbuf_3_5_0_clk_regs``, 361.044, 151.74 µm) against 1.8%
   * - drc
     - pass
     - 198 of 986 windows (below)
   * - lvs
     - fail
     - wells: 2,184 n-wells reach no tap
   * - corners, parasitics
     - pass
     - 
   * - slack
     - pass
     - 42 of 42 items, every mode and corner
   * - clocks
     - fail
     - slew at TT: 77 of 3,823 clock pins over 60 ps, worst 196.7 ps at ``cal_active[0]``; port skew passes, 51.0 ps of 55.6 at FF
   * - electrical
     - fail
     - slew at SS: 3 pins over 320 ps, worst ``_21710_/Y`` at 351.6 ps
   * - sdc, constrained, exceptions
     - pass
     - 

Each class, its cause and the fix in run 29's ECO:

- **Routing shorts and IR drop, one cause.** The rows of the spine start on the tiles'
  north edge, so the ``VDD`` rail of the spine's first row lies on that edge and half its
  width (9 nm) covers the tile's outline, which the tile's abstract obstructs on M1 to
  M6: sign-off reads that as a short. For the same reason the power grid could drop no
  via from M3 onto that rail over a tile, only in the channels between tiles, 60 µm
  apart; the cells of that row over the tiles hang on 55 µm of M1 and M2 rail. Of the
  drop analysis's 120,874 instances, the 145 over 1.8% all stand on that row (75 of them
  logic cells, the worst a clock buffer over tile 4), and every other instance is within
  0.80%. The ECO now cuts the M2 rail and its M1 to M2 via arrays back to the channels
  at every tile edge, keeps the M1 rail whole, and blocks the rows on the tiles' edges
  over the tiles while the new cells are placed, so that the 349 cells in them move to
  the nearest free sites and those rail pieces feed only filler. The floorplan's fix,
  one empty row between a tile and the spine's first row, needs the top rebuilt from
  its floorplan and is left to the next full build.
- **Clock slew.** The tree was built over estimated wires; on the routed top its leaf
  nets along the spine and in the centre column are long (the worst, 15 pins over
  105 by 18 µm, has 5.0 kΩ and 29.5 fF extracted), and 77 of the top's clock pins see
  more than 60 ps at TT. The slow corner reads 2 to 10 ps above typical on them. The ECO
  now splits the pins over 50 ps at SS into groups of at most 40 µm and gives each group
  a ``BUFx12`` repeater at its centre: 38 repeaters on 30 nets. One group, the two first
  flops of the reset synchronizer, took no repeater and stays on its driver.
- **Data slew.** The nine nets that the first ECO buffered came back as three over the
  limit after the reroute, all long wires from ``INVx2``, ``INVx3`` and ``BUFx3`` drivers
  in the centre column to a tile's ``cal_active`` or ``wb_valid`` input 200 to 280 µm away.
  Repair now works to 15% under the limit, and a buffer or inverter that still drives a
  pin over that tightened limit is sized up to x6, or the far pin gets a repeater halfway
  (8 drivers sized up, 13 repeaters in run 29).
- **Wells.** The 2,184 n-wells that reach no tap are the tiles' own: 8 times the tile's
  273, at the tiles' positions. Sign-off traces the tile as a black box at the top, so it
  reads the n-wells of the merged GDS but not the tile's taps. ``make tile-wells``
  stands in: all 273 n-wells of the tile reach one of its 1,640 taps in the top's GDS,
  and the check fails with the taps removed (``make tile-wells-bad``). The tile's own
  whole run passes the well check (run 25).

DRC
---

The deck ran on 198 of the die's 986 windows of the top's GDS, as sign-off draws them,
and passed: 208,784 markers lie in 19 rules that stock blocks break too and are not
judged, and no other rule has a marker. Among the unjudged markers, ``V7.M8.AUX.2`` (vias
of the M7 to M8 grid narrower than the M8 straps they land on) is the top's own, since
the tile has no M7 or M8; the others are the tile's classes.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5483 s
           note: the deck ran on 198 of the die's 986 windows; --seed draws others
           note: 208784 markers lie in 19 rules that stock blocks break too, and are not judged

Own checks on run 28
--------------------

``make -k own-checks CHECK_STAGE=final``, on the final databases, netlists and
extracted parasitics of run 28 and the tile of run 25:

- gated flops 31,355 of 31,454 (99.7%; tile 99.9%), SLVT 68 of 285,790 cells (0.02%);
- scan shift: all 36 chains, the top's four and each tile's four;
- power, typical corner, activity of every net from the netlists' simulation, extracted
  parasitics: full load 127.850 mW in standard cells (138.076 mW with the SRAMs, an
  estimate, since the SRAMs' power rests on their typical-only model), idle 5.606 mW
  (4.4%), two channels with calibration 39.738 mW (31.1%).
- latency: 8 cycles in all 32 lanes on the final netlists of both levels;
- flat timing, both netlists with each tile's extracted parasitics by instance path,
  propagated clocks, one corner a session: setup passes (+16.1 ps over the whole design,
  +101.7 ps across tile boundaries at SS), hold fails across tile boundaries, −80.8 ps at
  SS and −53.2 ps at FF, on paths from a tile's ``cal_sel`` register into the top's
  ``u_cal_collect.held_sel``. The script is at fault there, not the layout: where a net
  crosses a tile's edge, the session keeps the tile's parasitics of the driver's net
  and drops the top's part of it, so the tile's ``BUFx2`` port buffer is timed into
  0.5 fF where the top's routed wire adds 21 fF (sign-off's timing of the same path,
  through the tile's view, has the wire: 32.7 ps on it and +5.3 ps of hold slack).
  The clock and cell delays agree: the flat session clocks the tile's register at
  618.3 ps, which is the view's 336.6 ps at the tile's clock pin plus the 281.7 ps
  inside the tile that its arc holds. The same drop makes the boundary setup figures
  optimistic. The check stays a listed miss until it joins the two levels' parasitics
  of such nets.

ECO again, with the fixes (run 29)
----------------------------------

The ECO stage ran again from run 27's routed database with the fixes above (``make
top-eco`` on commit c46b45a, then the final step, extraction, GDS and timing):

.. code-block:: none

   ECO rails: 3 M2 rails and 3 M1-M2 via arrays cut back from the tiles' edges
   ECO rows: 16 rows over the tiles' edges blocked in 49 pieces between their taps, 349 cells to move out of them
   ECO clock: 196 clock pins on 30 nets over 50.0 ps at the slow corner
   ECO clock: 38 repeaters, 1 groups left on their driver
   ECO slew: 8 drivers sized up, 13 repeaters
   ECO: 959 nets to reroute
   ECO detailed route: 0 violations

The reroute of 959 nets took seven passes (6,665, 1,034, 950, 52, 3, 3 and 0 violations)
in 1 hour 58 minutes on twelve threads, with no antenna violation. Sign-off's layout,
logic and timing checks then ran on it (``signoff run signoff/dem_top.toml --only``
all but the function checks and the DRC deck, ``-j 8``):

.. list-table::
   :header-rows: 1

   * - check
     - run 28
     - run 29
   * - ir
     - ``VDD`` 8.06%
     - pass
   * - routing
     - 8 shorts, the M2 rail on the tiles' north edges
     - 8 shorts, the M1 rail on the tiles' north and south edges
   * - slack
     - pass
     - fail: setup −6.9 ps at SS (``obs_chan[0]`` to its port), hold −5.4 ps at SS and
       −31.2 ps at FF (65 endpoints)
   * - electrical
     - 3 pins over 320 ps at SS
     - 24 pins over at every corner, worst 435 ps
   * - clocks
     - slew at TT: 77 pins over 60 ps, worst 196.7 ps; port skew 51.0 ps
     - slew at TT passes (54.5 ps); port skew fails: ``obs_chan[0]`` 104.0 ps after the
       mean at SS, against 55.6
   * - lvs
     - wells (``tool:``)
     - wells (``tool:``)
   * - goals
     - pass
     - error: the run left the bench out, so its figures were missing
   * - others run
     - pass
     - pass: placement, size, structure, grid, equiv, crossings, parasitics, corners,
       macros, gatesim, power, rtl, sdc, constrained, exceptions, levels

So the drop is closed by moving the cells off the edge rows, and the repeaters bring
every clock pin under 60 ps, but the M1 rail on the tiles' edges still covers their
outlines. Timing, port skew and data slew came out worse, for causes read from the
paths:

- The clock repeaters lengthened the clock path of their groups instead of shortening
  it: the top's registers on ``clk`` now reach up to 828 ps at SS (771 ps in run 28).
  The repeater of the 14 port and ``cal_active`` registers stands at the group's centre,
  93 µm from the old driver, so the net into it is as long as the old leaf and the
  repeater's delay comes on top. ``obs_chan[0]`` is now clocked 165 ps after its
  launching register at FF, which gives the −31.2 ps of hold, and late for its output
  budget, which gives the setup miss.
- The slew repair worked over estimated wires on the nets it changed. A driver sized up
  to x6 loads its own driver with four times the input capacitance, and the 24 pins over
  the limit now sit at those inputs and on nets whose route came out longer than the
  estimate (``place3779/A`` at 435 ps).

Both need the top's tree and repair to see routed wires from the start rather than an
ECO after the route. The next run of the top therefore changes the floorplan and the
tree, which needs the top rebuilt from its floorplan (about five hours on this machine):
one empty row between each tile and the rows of the spine and of the south strip, so
that no rail lies on a tile's edge and every rail gets its vias; and the tree's leaf
nets estimated with the resistance that the routed leaves show (the worst has 5.0 kΩ
on about 200 µm of wire, some 25 Ω/µm) instead of M5's 19 Ω/µm, so that the builder
adds the buffers that the routed leaves need. The ECO's rail
cut, row clearing, clock repeaters and driver sizing are then not needed.

