Licorice-DEM integration notes
==============================

``dem_top`` is a hard block on ASAP7 that holds eight copies of the channel tile
``dem_tile`` (``u_tile0`` to ``u_tile7``) in a row under a spine along the north edge, with the
correlator and its four SRAMs in a centre column between tiles 3 and 4. Samples from
the upconverter enter along the north edge and element controls leave along the south
edge, each channel directly over and under its tile. The observation receiver and
the ring controller connect on the west edge. The block has one supply, fed from bumps
on M9, and two clocks. What it does and what is seen at its ports are given in the
Licorice-DEM specification and the Licorice-DEM interface, and the port tables are not
repeated here.

These notes describe the design with the mended correlator (design review R19 and R20),
whose ports, pins, clocks and views are those of release 1.1 (commit 597c018). Its
layout is run 50 of the run record, and the figures below are that layout's unless the
text names another run; the tile is the same as in release 1.1.

Outline and pins
----------------

The floorplan stage (``make top-floorplan``) derives the outline from the tile's
abstract. We stack the height from the south edge up:

- a strip of eight rows (2.16 µm) for the output buffers of ``dac_elem``,
- the tile,
- the spine, which takes what is left up to 12 µm so that the die height is a whole
  number of 0.27 µm rows.

The width is 3.5 times the height, rounded to an even number of sites. The tiles stand
four on each side of the centre column, with 6 µm channels at the west and east edges
and between neighbours, and the centre column takes the rest. The die must be at least
136 µm tall, because two rows of SRAMs have to fit between the keep-out and the spine.
The centre column must also leave 3 µm on each side of the keep-out for the clock pin
and its buffer. When either rule fails the stage stops and says what tile size would
fit.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 42

   * - edge
     - layer
     - ports
     - position
   * - north
     - M5
     - ``sample_data``, ``scan_in`` [4] to [35], ``scan_out`` [4] to [35]
     - straight above the matching pins of the tile of the same channel
   * - south
     - M5
     - ``dac_elem``
     - straight below the matching pins of the tile of the same channel
   * - south
     - M5
     - ``clk``
     - about 2 µm west of the keep-out
   * - west
     - M4
     - ``obs_err``, ``obs_valid``, ``obs_chan``, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``scan_en``, ``scan_in`` [0]
       to [3]
     - spread evenly over the height of the spine in this order, ``obs_err`` [0]
       lowest
   * - west
     - M4
     - ``ring_si``
     - level with tile 0's ring input, 4 µm below the tile's north edge
   * - east
     - M4
     - ``scan_out`` [0] to [3]
     - spread evenly over the height of the spine
   * - east
     - M4
     - ``ring_so``
     - level with tile 7's ring output

Buses run from west to east in bit order, so ``sample_data`` [0] and ``dac_elem`` [0]
are at the west end. Each port sits on the nearest free track of its layer, with at
least one free track between neighbouring ports.

The tile's outline comes from ``make tile-floorplan``, which sizes its core for 58%
utilization, so the top's outline follows each new tile abstract. The top's floorplan
stage writes the sizes it arrived at, the tile origins, the keep-out box and the SRAM
rows to ``build/dem_top/floorplan.txt``. For the tile of the plan, about 49 by 130 µm,
the rules give about 505 by 144 µm, the starting figures in the specification's
section Floorplan. The frozen tile is 54.756 by 149.580 µm, which gives a block of
572.724 by 163.620 µm.

Keep-out
--------

A keep-out at the middle of the south edge is reserved for the sample-clock receiver
and its ESD clamp, which belong to the chip. It is a tenth of the die width wide
(rounded up to an even number of sites) and a quarter of the die height tall (rounded
up to a whole row).
Inside it the block has a placement blockage, routing obstructions on M1 to M7 and no
rows, so the receiver and the clamp can use M1 to M7 there. The block's M8 and M9
supply straps run across it and are the only block metal over it.

The core clock pin ``clk`` sits on the south edge beside the keep-out's west side, where
the receiver can reach it with a short wire and the block's trunk can rise to the spine.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 22 40

   * - clock
     - period
     - pin
     - notes
   * - ``clk``
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - south edge, M5
     - core, samples, element controls, observation and SRAMs
   * - ``ring_clk``
     - 10 ns
     - west edge, M4
     - register ring, asynchronous to ``clk`` in functional mode

Both clocks carry 33 ps of setup and 8 ps of hold uncertainty. Setup is met at SS
(0.63 V, 100 C) with 5% on-chip variation, and hold at SS and FF. In scan shift the
tester drives ``clk`` and ``ring_clk`` at 100 MHz from one source, and the shift
constraints time them as related clocks.

Inside the block one tree runs from ``clk`` to the tiles, whose clock pins are in the
middle of their north edges, to the SRAMs and to the top's registers. ``ring_clk`` has
a small tree of its own. The chip needs the trees' insertion delay, because the port
budgets below are counted from the mean clock arrival at the block's registers and not
from the ``clk`` pin. On the routed block (sign-off's whole run of run 50, extracted):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - mean clock arrival at the block's registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 700 ps
     - 523 ps
     - 421 ps
   * - ``ring_clk``
     - 454 ps
     - 348 ps
     - 288 ps

At SS the top's own registers on ``clk`` are clocked at 657 to 835 ps, the tiles' clock
pins at 352 to 368 ps with 343 ps of insertion inside each tile, and the SRAMs at 696 to
705 ps. The port registers lie within 55.6 ps of the mean at every corner (37.8 ps at SS,
32.6 ps at TT and 31.4 ps at FF, at ``feed_data[64]`` and ``feed_data[63]``).

The ring reaches the core only through two-flop synchronizers. The block's constraints
bound these crossings, and the scan hop from ``clk`` into the ring segment, to one core
period with no hold check. A chip-level constraint set should keep those bounds instead
of declaring the two clocks exclusive.

Resets
------

Both resets are active low, asserted asynchronously and released on the clock of their
domain. Datapath registers and ring segments reset synchronously, so ``clk`` must run
while ``rst_n`` is low and ``ring_clk`` while ``ring_rst_n`` is low. At other times
``ring_clk`` may stop between ring operations, and every ring value is kept while it is
stopped. The clock gates are forced open during a core reset, so muted tiles are reset
too.

.. list-table::
   :header-rows: 1
   :widths: 12 26 40 22

   * - reset
     - release
     - what it does alone
     - kept
   * - ``rst_n``
     - Four flops on ``clk`` and two register stages. The tiles and the top leave reset
       together, in the sixth cycle after the one in which ``rst_n`` rises. The internal
       reset lasts at least four cycles however short the pulse.
     - Clears the pipelines, lane states, LFSRs, LSB residues, weights and correlator.
       After release the correlator clears both memory pairs in 256 cycles before its
       first visit. ``dac_elem`` drives mid-scale until the first sample presented
       after release reaches it.
     - the ring, and so ``mute``, ``cal_enable`` and ``step_size``
   * - ``ring_rst_n``
     - Two flops on ``ring_clk``. The third ``ring_clk`` edge after ``ring_rst_n``
       rises is the first that shifts or updates.
     - Resets the ring segments. Each channel is muted and drives mid-scale once its
       pipeline has drained, calibration stops, and a visit in progress ends early
       through the normal path.
     - weights, memories and lane states

While its reset is asserted no port takes a transfer. Samples are dropped, ``obs_valid``
is ignored until the memories are cleared, and ``ring_shift`` and ``ring_update`` have
no effect.

Port timing
-----------

An input budget is the part of the period used outside the block before the port, and
an output budget the part left outside after it. Both are counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18

   * - ports
     - clock
     - budget in ``func``
   * - ``sample_data``
     - ``clk``
     - 0.5 ns
   * - ``obs_err``, ``obs_valid`` (in), ``obs_chan`` (out)
     - ``clk``
     - 0.555 ns
   * - ``dac_elem``
     - ``clk``
     - 0.445 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 0.5 ns
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 4 ns

In ``shift`` all ports have 4 ns of the 10 ns period. Minimum delays are 0 ns at all
ports, so hold is checked against an outside path of zero delay. The budgets assume
that each input is driven by ``BUFx4_ASAP7_75t_R`` and each output sees 5 fF. Inside,
each switching port has a ``BUFx2_ASAP7_75t_L`` buffer at the top level, in the spine
for the inputs and in the south strip under its tile for ``dac_elem``.

As an example, the block drives ``dac_elem`` within 1.111 − 0.445 − 0.033 = 0.633 ns of
the mean clock arrival, which leaves 0.445 ns for the wire to the DAC core and its
setup.

``rst_n`` and ``ring_rst_n`` reach only the asynchronous inputs of their synchronizers.
The wire from each port is bounded to 1.111 ns and has no removal check, since the
release is retimed inside.

Observation receiver
--------------------

The correlator names the channel it observes on ``obs_chan``. The receiver must return,
in cycle *n* + 12, the four errors of the word that channel ``obs_chan`` (*n*) drove on
``dac_elem`` in cycle *n*, with ``obs_valid`` set. The delay (``OBS_DELAY`` = 12) is a
constant of the design and cannot be programmed, so the receiver's path has to meet it.

Error *p* (``obs_err[12*p +: 12]``) is phase *p*'s DAC output minus the sample that was
presented on ``sample_data`` for that word, eight cycles before the word left. It is in
DAC LSB, two's complement and saturated to 12 bits. The error therefore holds the
±64 LSB of dither, which the correlator removes. For example, with an ideal DAC, all
weights at zero and a sample away from full scale, the error is +64 for a phase whose
dither sign was 0 and −64 for sign 1. The correlator uses an error only when it and the
error of the other dither sign, 128 LSB away, lie strictly inside the 12-bit limits
(−1,919 to 2,046 for sign 0, −2,047 to 1,918 for sign 1), so a saturated error moves no
weight, and a DAC whose errors stay beyond about ±1,983 LSB is not calibrated.

A cycle with ``obs_valid`` low is not counted, so the receiver can leave out words that
it cannot measure. A visit that has not counted its 2^(8 + ``step_size``) cycles by its
cycle 2^(9 + ``step_size``) ends early there, as for a mute: leaving out more than about
half of a channel's words shortens its visits, and when all of them are left out, each
of its visits ends in that cycle while the other channels are still visited in turn.
``obs_chan`` changes only in the second cycle of a visit's settling, 29 cycles before
the visit's first cycle, and at a core reset, which sets it to 0. The correlator itself
keeps errors from being paired with another channel's selections across a switch or an
unmute.

The receiver may take up to ``OBS_SWITCH`` = 32 cycles to follow a change. When
``obs_chan`` changes in cycle *n*, the errors returned for the words of cycles *n* to
*n* + 31 (in cycles *n* + 12 to *n* + 43) may belong to either channel or to none, with
``obs_valid`` set or not. From the word of cycle *n* + 32 on they must belong to the new
channel, and that word is the first that the visit can count. A receiver that needs
longer than 32 cycles to retune would have its stale errors counted against the new
channel's selections, so the chip must meet this figure; it is a constant of the design
like ``OBS_DELAY``.

Register ring
-------------

The ring is a 13-bit shift chain on ``ring_clk`` that acts on the rising edge. It runs
from ``ring_si`` through tiles 0 to 3, the top's segment and tiles 4 to 7 to
``ring_so``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10

   * - shift order
     - register
     - reset
   * - 1 to 4
     - ``mute`` of tiles 7, 6, 5 and 4
     - 1
   * - 5 to 8
     - ``step_size`` [3] to [0]
     - 0
   * - 9
     - ``cal_enable``
     - 0
   * - 10 to 13
     - ``mute`` of tiles 3, 2, 1 and 0
     - 1

A write and a read-back go as follows:

1. With ``ring_update`` low and ``ring_shift`` high, shift in 13 bits in the order of
   the table, one per edge.
2. Give one edge with ``ring_update`` high and ``ring_shift`` low. The holding
   registers take the new values.
3. To read back, give one edge with both high (capture). ``ring_so`` then shows
   tile 7's ``mute``, and 12 more shift edges bring out the rest in the order of the
   table.

``step_size`` may only be written while ``cal_enable`` is 0 or in the same update that
sets it. A change while calibration runs takes effect at the next start. A written
``mute`` reaches the core domain two to three ``clk`` cycles after the update edge.

For example, to run calibration on channels 0 and 1 with ``step_size`` 4 and the other
channels muted, we shift in 1, 1, 1, 1, 0, 1, 0, 0, 1, 1, 1, 0, 0 and update. Each visit
then counts 4,096 cycles, finishes its 60-cycle sweep pass and is followed by a closing
pass of 61 cycles. To change ``step_size`` later, one update writes ``cal_enable`` 0,
which ends the visit in progress early, and a second update writes ``cal_enable`` 1 with
the new value.

Scan
----

The block has 36 chains. Four belong to the top level and four to each tile, and
they are stitched by location after placement. ``scan_en`` must be held at 0 in
functional mode. It is also the test enable of the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - chain
     - ``scan_in`` and ``scan_out``
     - content
   * - 0
     - west, east
     - the top's ``ring_clk`` flops, a lockup latch, then ``clk`` flops of the top
   * - 1 to 3
     - west, east
     - ``clk`` flops of the top
   * - 4 + 4 *c*
     - north, over tile *c*
     - tile *c*'s ``ring_clk`` flops, a lockup latch, then ``clk`` flops of the tile
   * - 5 + 4 *c* to 7 + 4 *c*
     - north, over tile *c*
     - ``clk`` flops of tile *c*

The tester shifts at 100 MHz with ``clk`` and ``ring_clk`` from one source. The lockup
latch is open while ``ring_clk`` is low and holds the last ring bit for the first
``clk`` flop. ``SDFHx1`` has only an inverting output, so a chain with an odd number of
flops inverts its data. Reset synchronizers are left off the chains. The placement
stages write the cells of each chain in order from ``scan_in`` to
``build/dem_tile/5_gplace.chains`` (``make tile-gplace``) and
``build/dem_top/5_gplace.chains`` (``make top-gplace``). In the frozen design each
tile's chains hold 865, 863, 863 and 861 flops, and the top's own chains 960, 949, 949
and 949 cells, lockup latch included (``make scan-shift`` shifts all 36).

Power
-----

The block has a single supply (``VDD`` and ``VSS``) and is fed from flip-chip bumps on
M9 over the whole block. Its supply pins are the M9 straps. The tiles carry a grid on
M5 and M6 with pins on M6, which the top reaches from M7.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - layer
     - direction
     - straps
     - notes
   * - M9
     - vertical
     - 1.6 µm wide, one ``VDD`` and one ``VSS`` every 8 µm
     - the block's supply pins, also over the keep-out
   * - M8
     - horizontal
     - 1.6 µm wide, one ``VDD`` and one ``VSS`` every 8 µm
     - also over the keep-out
   * - M7
     - vertical
     - 0.288 µm wide, one ``VDD`` and one ``VSS`` every 4.32 µm
     - reaches the tiles' M6 pins and, through stacked vias, the SRAMs' M4 pins
   * - M1, M2
     - along rows
     - rails
     - the top level's rows

The static drop limit is 2.5% of the supply, shared as 0.7% inside a tile and 1.8% at
the top, and it covers the path from the M9 pins to the cells. The drop analysis takes
2 mW for each SRAM. That figure rests on the SRAMs' typical-only model and is an
estimate. For the analysis we assume bumps with 16 µm pads on a 40 µm grid, ``VDD``
and ``VSS`` alternating like a checkerboard. The power grid stage (``make top-pdn``)
writes the points where these bumps feed the M9 straps, and ``make top-bumps`` keeps a
copy in ``signoff/dem_top.bumps.toml``. Sign-off feeds the grid at those points once
the top's configuration includes the file, and otherwise feeds the M9 pins over their
whole length. The routed tile drops 0.33% on ``VDD`` and 0.34% on ``VSS`` in its own
sign-off run, with 14.87 mW at TT on the ``workload`` run (run 25). The routed top drops
0.92% on ``VDD`` and 1.14% on ``VSS``; its floorplan leaves the rows on the
tiles' edges out over the tiles, so that no rail lies there (run 28 had dropped 8.06% on
such a rail). At TT on the bench's full load the block takes 128.3 mW in its standard
cells and 138.5 mW with the SRAMs, whose share is an estimate (``make power-reports``,
gate-level activity, extracted parasitics); idle it takes 4.6% and with two
channels calibrating 31.3% of the standard cells' full load.

What the chip provides
----------------------

- **At the keep-out**: the sample-clock receiver and its ESD clamp, placed and routed
  by the chip on M1 to M7 inside the keep-out box that ``build/dem_top/floorplan.txt``
  gives, and a short wire from the receiver to ``clk`` on M5 at the south edge beside
  the keep-out's west side. The block has no cells, rows or wires there on M1 to M7,
  and its M8 and M9 straps pass over it; the chip's circuits there take their supply
  from those straps through their own vias, or from the chip's own supply, and use no
  M8 or M9 of their own.
- **On M9**: ``VDD`` and ``VSS`` bumps over the whole block, on the block's M9 straps.
  The drop figures assume 16 µm pads on a 40 µm grid, ``VDD`` and ``VSS`` alternating like
  a checkerboard (``signoff/dem_top.bumps.toml``). A sparser or wider pitch raises the
  top's drop and has to be analysed again.
- **On M8 and M9**: nothing of its own over the block. Both layers carry the block's
  grid over the whole outline, 1.6 µm straps with one ``VDD`` and one ``VSS`` every 8 µm,
  and the block's timing and drop figures count on them.
- **At the other edges**: the drivers, loads and budgets of the port tables above, with
  ``scan_en`` held at 0 in functional mode and the two resets as described under
  Resets.

Hand-off views
--------------

``make views`` writes every view of both levels into ``build/views/dem_tile/`` and
``build/views/dem_top/``, from the final databases.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - view
     - made from
     - leaves out
   * - GDS
     - the final database, merged with the standard cells' layout (and at the top with
       the tile's GDS)
     - the SRAMs' layout, which the kit does not ship, so their cells stay empty
   * - LEF
     - the final database, abstracted with its pins and M1 to M6 obstructions
     -
   * - Liberty
     - the final database with its extracted parasitics, one session for each corner
       (SS, TT, FF), from the functional SDC with no driving cell on the clock ports;
       each setup and hold arc carries the SDC's 5% derates on the clock and data paths
       inside the block (``write_timing_model`` leaves them out; the flow times every
       arc's paths again with and without them and checks the latter against the view);
       each clock-to-output arc gives the block's own max arrival at the SDC's output
       load, and a second file of each corner, ``_min``, the min arrival, to be read as
       that corner's min library (``read_liberty -min``, ahead of the design)
     - paths that start and end inside the block; the SRAMs' corners beyond typical;
       the clock pin's slew in the check arcs, which are scalars, and in the
       clock-to-output arcs, which are taken with an ideal clock edge at the port; the
       min analysis of the output transitions, which come from the max one
   * - netlist
     - the final database, physical-only cells left out
     -
   * - SPEF
     - extraction with the platform's rules, one file for each corner
     - corner differences: the platform has one set of rules, so the three files are the
       same
   * - SDC
     - the mode's SDC read on the final database and written out, so that it needs no
       helper file (``func`` and ``shift``); a check compares its slacks with the
       original's
     -

Known limitations
-----------------

- The SRAMs (``fakeram7_256x32`` and ``fakeram_256x64``) have a typical view only. They
  are timed with a 10% derate on their cell delays instead of the 5% of other cells,
  so their timing at the slow and fast corners is an estimate, as is their 2 mW each
  in the drop analysis.
- The kit's Verilog model of these SRAMs ORs each write into the stored word and
  drives unknown data when ``ce_in`` is low. Simulations at the chip level need a model
  that writes plainly, such as those in ``tb/``.
- The top times each tile through the tile's Liberty view of each corner, so paths
  inside the tiles are not in the top's slack. Flat timing (``make flat-timing``) reads
  both levels' netlists together, with one SPEF in which each net that crosses a tile's
  edge is joined from its two pieces, to cover the boundary.
- Sign-off reads the top ``SIGNOFF OPEN`` on one item: its well check cannot see the
  tiles' taps at the top, and ``make tile-wells`` checks them in the block's GDS instead.
  Every other item passes.
- Each clock-to-output arc of a Liberty view is one table. The max view gives the
  block's max arrivals and the ``_min`` view its min arrivals (at the tile's
  ``cal_sel[3]`` at FF, 248.6 and 237.0 ps at the SDC's 5.4 fF). A level above that reads
  only the max view times hold from the block's outputs up to 27 ps late at SS, as
  sign-off does, which reads one view a corner; the top's own flow reads both, and flat
  timing covers the boundary. Timed with an ideal clock edge at the tile's port, the min
  views read hold into the top 4 to 7 ps worse than flat timing does, and the max views
  read hold at the tile's inputs up to 6.4 ps better (run 45): a level above that repairs
  hold into the tiles through the views should keep that much margin at their clock
  pins. The top's ECO stage keeps 10 ps, and flat timing reads +12.1 ps there at FF.
