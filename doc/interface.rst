Licorice-DEM interface
======================

This is what a user of ``dem_top`` sees at its ports and in its ring registers. Cycle
*n* is the period of ``clk`` that ends with rising edge *n*. Inputs are sampled at the
end of their cycle, and registered outputs change at the start of a cycle.

Top-level ports
---------------

Bit order is channel first, then phase, then bit. Sample bit *b* of phase *p* of
channel *c* is ``sample_data[64*c + 16*p + b]``. Element control *k* of phase *p* of
channel *c* is ``dac_elem[108*c + 27*p + k]``, with *k* = 0 to 14 the unary elements
and *k* = 15 to 26 the binary bits, LSB first. Observation error *p* is
``obs_err[12*p +: 12]``.

=================  ===  =====  ============  ===========  =============================================
port               dir  width  clock         edge         function
=================  ===  =====  ============  ===========  =============================================
``clk``            in   1                    south        core clock, 1.111 ns
``rst_n``          in   1      async         west         core reset, active low
``sample_data``    in   512    ``clk``       north        four samples per channel per cycle, two's
                                                          complement; channel *c* over tile *c*
``dac_elem``       out  864    ``clk``       south        element controls; channel *c* under tile *c*
``obs_err``        in   48     ``clk``       west         observation errors, one per phase, DAC LSB
``obs_valid``      in   1      ``clk``       west         ``obs_err`` holds errors
``obs_chan``       out  3      ``clk``       west         channel under observation, reset 0
``ring_clk``       in   1                    west         register ring clock, 10 ns, asynchronous
``ring_rst_n``     in   1      async         west         ring reset, active low
``ring_si``        in   1      ``ring_clk``  west         ring serial input
``ring_shift``     in   1      ``ring_clk``  west         shift the ring by one bit
``ring_update``    in   1      ``ring_clk``  west         update, or capture with ``ring_shift``
``ring_so``        out  1      ``ring_clk``  east         ring serial output
``scan_en``        in   1      ``clk``       west         scan shift enable, 0 in functional mode
``scan_in``        in   36     ``clk``       west, north  chains 0 to 3 west, 4 + 4 *c* to 7 + 4 *c*
                                                          over tile *c*
``scan_out``       out  36     ``clk``       east, north  chains 0 to 3 east, 4 + 4 *c* to 7 + 4 *c*
                                                          over tile *c*; tied low in the RTL
=================  ===  =====  ============  ===========  =============================================

Port budgets in ``func``, counted from the mean clock arrival at the registers:
``sample_*`` input 0.5 ns, ``obs_*`` input and output 0.555 ns, ``dac_*`` output
0.445 ns, ``scan_*`` 0.5 ns, ``ring_*`` 4 ns. In ``shift`` every port has 4 ns of a
10 ns clock. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output sees 5 fF,
and minimum delays are 0 ns.

Samples and element controls
----------------------------

Every channel takes four samples in every cycle, with no backpressure. A sample
presented in cycle *n* appears as element controls in cycle *n* + 8, in every channel
and phase. A channel that is muted or in reset drops its samples and drives mid-scale:
unary elements 0 to 7 on, every other control off.

An example: with no dither, ``step_size`` and weights at 0 and the shaper states at 0,
the sample 0x1234 has offset-binary value 0x9234, so *m* = 9 and the LSB code is 0x234.
The shaper selects elements 0 to 8 and the 27 element controls read 0x11A01FF.
Dither moves the offset-binary value by ±64 before the split.

Observation and calibration
---------------------------

``obs_chan`` names the channel under observation. The receiver must return, in cycle *n*
+ 12, the four errors of the word that channel ``obs_chan`` (*n*) drove on ``dac_elem``
in cycle *n*, with ``obs_valid`` set. A cycle with ``obs_valid`` low is not counted. An
error is the DAC's output minus the sample that was presented on ``sample_data`` for
that word, in DAC LSB, saturated to 12 bits. It therefore includes the ±64 LSB of
dither, which the correlator removes. The correlator uses an error only when it and the
error of the other dither sign, 128 LSB away, lie strictly inside the 12-bit limits:
−1,919 to 2,046 for dither sign 0 and −2,047 to 1,918 for sign 1. A saturated error
therefore moves no weight. ``obs_chan`` changes only in the second cycle of a visit's
settling, 29 cycles before the visit's first cycle, and at a core reset. The correlator
counts an error only when the word it belongs to carries a valid calibration copy of the
visited channel, so a channel switch or an unmute never pairs an error with stale
selections.

The receiver may take up to ``OBS_SWITCH`` = 32 cycles to follow ``obs_chan``. When
``obs_chan`` changes in cycle *n*, the errors returned for the words of cycles *n* to
*n* + 31 (in cycles *n* + 12 to *n* + 43) may belong to either channel or to none, with
``obs_valid`` set or not; from the word of cycle *n* + 32 on they must belong to the new
channel. The first word that a visit can count is that of cycle *n* + 32.

A visit of channel *c* follows 30 settling cycles and counts 2^(8 + ``step_size``)
cycles, or ends early at a mute of *c*, when calibration stops, or in its cycle 2^(9 +
``step_size``) if it is still counting then. It then finishes its 60-cycle sweep pass
and is followed by a closing pass of 61 cycles that writes the channel's 60 weights. A
receiver that leaves out words therefore shortens the visit, and one that leaves out
every word of a channel still lets the other channels be visited in turn. The first
visit after calibration starts is of the lowest unmuted channel after the last one
visited. Visits skip muted channels.

Register ring
-------------

The ring is 13 bits long and runs ``ring_si``, tile 0, 1, 2, 3, the top's segment,
tiles 4, 5, 6, 7, ``ring_so``.

========  ================  =====  ======  ========================================================
segment   register          bits   reset   function
========  ================  =====  ======  ========================================================
tile *c*  ``mute``          1      1       channel *c* drops its samples and drives mid-scale
top       ``cal_enable``    1      0       calibration runs; stage 0 of the segment
top       ``step_size``     4      0       a visit counts 2^(8 + ``step_size``) cycles; stages 1
                                           to 4 hold bits 0 to 3
========  ================  =====  ======  ========================================================

On each ``ring_clk`` edge out of reset: ``ring_shift`` alone shifts every segment by one
place toward ``ring_so``; ``ring_update`` alone copies the shift stages into the holding
registers; both together copy the holding registers into the shift stages (capture, for
read-back). To write the ring, shift 13 bits in, the bit for tile 7 first and the bit
for tile 0 last, then update. To read it, capture and shift 12 times: ``ring_so`` shows
tile 7's ``mute`` after the capture, then tile 6, 5, 4, ``step_size`` [3] to [0],
``cal_enable``, and tiles 3 to 0.

A written ``mute`` reaches the core clock domain two to three ``clk`` cycles after the
update edge. On an unmute the first sample accepted is the one presented in the first
cycle in which the channel's ``ch_muted`` is low, one cycle after the synchronizer
output falls. ``step_size`` must be written while ``cal_enable`` is 0 or in the same
update that sets it.

Where requests meet
-------------------

================================================  =============================================================
requests                                          outcome
================================================  =============================================================
broadcast write and weight sum, same weight,      the sum uses the old weight, the next sample the new one
same cycle
sweep and closing pass on one memory word         never: the closing pass is the pass after the sweep ends, and
                                                  each word is written 59 cycles before its next read
memory clearing and a visit                       never: visits start only after the 256 clearing cycles
core reset during a visit                         the visit is lost; weights and memories restart from zero
mute of the visited channel during counting       early end: the closing pass steps the weights by the shorter sum
visit still counting in its cycle                 early end, as for a mute
2^(9 + ``step_size``)
mute of the visited channel in the closing pass   the pass completes; the tile's weights are written while muted
ring update of ``cal_enable`` to 0 during         early end, as for a mute
counting
ring update of ``step_size`` during calibration   no effect until calibration starts again
ring reset during a visit                         early end through mute and ``cal_enable``
``ring_shift`` or ``ring_update`` during ring      ignored
reset
samples or ``obs_valid`` during core reset        dropped or ignored
================================================  =============================================================
