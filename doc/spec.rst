Licorice-DEM specification
==========================

Licorice-DEM is the element encoder for the eight transmit DACs of a direct-RF
transceiver. Every cycle of the 900 MHz core clock each channel takes four 16-bit
samples from the digital upconverter and turns each of them into 27 element controls
for its DAC core: 15 unary elements for the top four bits and 12 binary elements for
the rest. A first-order vector shaper chooses the unary elements against their
mismatch. The 12 binary elements take the bits of the corrected code, and a first-order
loop there shapes the rounding of the weight correction. A correlator at the top level
estimates the error of every unary element from the observation receiver and feeds a
correction back into each channel's binary segment.

The block is hardened on ASAP7 as eight copies of one channel tile (``dem_tile``,
instances ``u_tile0`` to ``u_tile7``) under a top level (``dem_top``). Port tables and
cycle timing at the ports are in the interface description. This document gives the
function, the numbers behind it and the physical plan.

Conventions
-----------

Cycle *n* is the period of ``clk`` that ends with rising edge *n*. An input is sampled
at the edge that ends its cycle, and a register loaded at edge *n* shows its new value
in cycle *n* + 1. Samples and errors are two's complement. "Valid" bits travel with
the data they qualify.

Channel *c*, phase (lane) *p* and element *i* number from 0. Within a channel an unary
element is addressed as *k* = 15 *p* + *i* (0 to 59).

Clocks, resets and modes
------------------------

===========  ==========  ===============================================================
name         period      use
===========  ==========  ===============================================================
clk          1.111 ns    core, samples, element controls, correlator, SRAMs
ring_clk     10 ns       register ring; asynchronous to ``clk``
===========  ==========  ===============================================================

``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each is
synchronized in its own domain at the top level. There are two timing modes: ``func``
and ``shift`` (scan shift with ``clk`` at 10 ns).

Channel datapath
----------------

A tile contains four identical lanes, one per phase. Each lane is a register pipeline.
Stage 1 is the feeder in the top's spine, and stages 2 to 8 are in the tile.

=====  ===================  ===============================================================
stage  register             content
=====  ===================  ===============================================================
1      feeder (top)         64-bit sample word of the channel and ``sample_valid``
2      tile input           sample *x* and valid
3      dither and split     MSB code *m* (4 bits), LSB code (12 bits), dither sign *d*, the
                            lower of the two possible MSB codes and whether they differ
4      MSB shaper           selection (15 bits), dither-decided element, LSB code, *d*
5      weight sum, part 1   selected weights reduced to carry-save form, selection, dither-
                            decided element and its weight, LSB, *d*
6      weight sum, part 2   correction integer part and 8-bit fraction, selection, dither-
                            decided element and its weight, LSB, *d*
7      LSB shaper           corrected LSB code (0 to 4095), selection, dither-decided
                            element, *d*
8      output               27 element controls, valid
=====  ===================  ===============================================================

A sample presented in cycle *n* leaves on ``dac_elem`` in cycle *n* + 8. The latency is
therefore 8 cycles in every channel and phase, against a bound of 9. One valid bit per
channel travels from stage 1 to stage 8, and every stage loads its data only when the
stage before it is valid. The LFSRs, the shaper states and the LSB residues change only
when a valid sample passes them, so the output sequence depends on the valid samples
alone and never on clock gating.

Dither, saturation and split (stage 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane has a 23-bit Fibonacci LFSR *r* for the polynomial x^23 + x^18 + 1. The
dither sign is *d* = r[22]. When stage 2 holds a valid sample the LFSR advances once:
r <= {r[21:0], r[22] ^ r[17]}. The seed is r[22:18] = {``tile_id``, *p*} and
r[17:0] = 0x2D2D5, which gives 32 different nonzero starts.

The dithered sample is *y* = sat16(*x* + 64) for *d* = 0 and sat16(*x* − 64) for
*d* = 1, where sat16 clamps to −32768 to 32767. In offset binary *u* = *y* + 32768,
so the MSB code is *m* = u[15:12] (0 to 15 unary elements on) and the LSB code is
u[11:0].

Stage 3 also computes the MSB codes that the two dither signs would give, *m0* for
*d* = 0 and *m1* for *d* = 1. They differ by one when the offset-binary sample lies in
the 128 values from 64 below a segment boundary to 63 above it, and are equal otherwise
(saturation included). The correlator needs
them, as described under the calibration return.

MSB shaper (stage 4)
~~~~~~~~~~~~~~~~~~~~

The shaper is a first-order vector shaper over the 15 unary elements. Element *i* has
a 5-bit signed state *s_i*, reset to 0. The rank of element *i* counts the elements
that come before it:

  rank_i = #{ j < i : s_j <= s_i } + #{ j > i : s_j < s_i }

Element *i* is selected when rank_i < *m*, so the *m* lowest states are selected and
ties go to the lower index. When *m0* and *m1* differ, the element with rank_i = *m1*
is the dither-decided element of the sample: it is selected with the code of *d* = 0 and
not with the code of *d* = 1, and it is the only element whose selection the dither
decides. When they are equal the sample has no dither-decided element. Stage 7 may
still drop it (see the LSB shaper). When stage 3 holds a valid sample every state moves by
15·sel_i − *m*. The states always sum to zero and stay within ±14, so 5 bits hold them.
The bound holds for two reasons. First, no two states are ever more than 15 apart. That
is true at reset, and an update keeps it: two elements on the same side of the
selection move together, and a selected element *i* with an unselected *j* had
*s_i* ≤ *s_j* ≤ *s_i* + 15, so afterwards *s_i* − *s_j* lies between 0 and 15. Second, the
15 states sum to zero. If the largest state were 15 or more, every state would be at
least 0 and the sum would be positive, so the largest is at most 14, and the smallest is
at least −14 in the same way. Both candidate next states are formed in 5 bits and may
wrap on the way, but the chosen one lies within ±14 and is exact. A simulation assertion
on every update checks the bound. The loop from the states through the ranking back to the states closes in one
cycle because the next selection depends on it. It is built as 105 pairwise
comparators, a 14-input count per element, a compare against *m* and a select between
the precomputed *s_i* − *m* and *s_i* + 15 − *m*.

Weight sum (stages 5 and 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight *w_k* is 24 bits, two's complement, in units of 2^-8 LSB. One weight covers
±32768 LSB at a resolution of 1/256 LSB. The 60 weights of a tile are held in
registers, reset to 0, and written only by the weight broadcast.

The correction of a sample is *W* = Σ *w_k* over the selected elements of its lane,
taken from the weight registers as they stand in the cycle in which stage 5 is loaded.
Fifteen 24-bit terms need 28 bits. Stage 5 holds *W* in carry-save form and stage 6 the
integer part *W* >>> 8 (20 bits, rounded toward minus infinity) and the fraction
W[7:0].

LSB shaper (stage 7)
~~~~~~~~~~~~~~~~~~~~

Each lane carries an 8-bit residue *q*, reset to 0. For a valid sample, with *t* =
*q* + fraction (9 bits), the corrected code is

  code = clamp(LSB + integer part + t[8], 0, 4095)

and *q* becomes t[7:0]. This is the first-order loop of the binary segment: the
fractional part of the correction is carried to the next sample instead of being lost.

Stage 7 also decides whether the sample's dither-decided element *k* may be used for
calibration. It computes the code that the other dither sign would have given, before
the clamp: the other LSB code is LSB + 3968 for *d* = 0 and LSB − 3968 for *d* = 1, the
other correction is *W* − *w_k* for *d* = 0 and *W* + *w_k* for *d* = 1 (element *k* is
selected only with *d* = 0), and the residue *q* is the same. The element is kept only
when neither code needed the clamp. A clamp on one dither side only would make the
observed error stop depending on *w_k* on that side, and the weight would run away.
Since the test does not depend on *d*, dropping such samples adds no bias. The weight
*w_k* is taken from the weight registers in the same cycle as *W*. A signal that rests
where one side clamps is not calibrated there, so a residual error remains for it (6.5
LSB for every unary element 10 LSB high at a DC input of −40, in the model).

Output stage (stage 8)
~~~~~~~~~~~~~~~~~~~~~~

For a valid sample, element control *k* of the lane is sel_k for *k* = 0 to 14 and
code[*k* − 15] for *k* = 15 to 26. Otherwise the lane drives mid-scale: unary elements
0 to 7 on, all others and every binary bit off (0x000FF in the 27 bits). Reset loads
mid-scale. Mid-scale equals an offset-binary input of 32768, so a stopped channel
drives the DAC to its centre.

Weight bank and broadcast
-------------------------

A write presented at the tile's ``wb_*`` port in cycle *n* is registered at the end of
cycle *n*, lands in weight *w* [``wb_addr``] at the end of cycle *n* + 1, and is used by
the sample that loads stage 5 at the end of cycle *n* + 2 and by every later one.
``wb_addr`` is 15·phase + element. A written weight takes effect on the next sample
without any hand-over, because a weight moves by a small fraction of an LSB at a time.
The weight registers and their port registers run on the tile's ungated clock, so a
broadcast is written whether the tile is muted or not.

Calibration return
------------------

The tile registers a copy of its 4 dither-decided elements, as 60 one-hot bits, and its
4 dither signs in the same edge as stage 8, but only while ``cal_active`` is set.
``cal_active`` is registered at the tile's input, so the copy taken at the end of cycle
*n* uses ``cal_active`` from cycle *n* − 1. When that registered ``cal_active`` is set
and stage 7 holds a valid sample, the copy loads ``cal_sel`` (bit *k* = 15 *p* + *i* set
when element *i* is lane *p*'s dither-decided element and stage 7 kept it), the dither
signs and
``cal_valid`` = 1. Otherwise it loads zeros. The copy therefore describes the word that
``dac_elem`` shows in the same cycle, has at most one bit set per lane, and is zero
whenever ``cal_valid`` is low.

Mute and unmute
---------------

A tile's ring segment holds ``mute`` (reset 1). Its holding register crosses into
``clk`` through a two-flop synchronizer on the tile's ungated clock, giving
``mute_sync``. The register ``ch_muted`` loads ``mute_sync`` every cycle and is the
tile's ``ch_muted`` output. The feeder marks the channel's sample valid only while
``ch_muted`` is low. Once the last valid sample has left stage 8 the coarse clock gate
of the tile stops its lanes. Its enable register runs on the ungated clock and loads

  reset or not ``mute_sync`` or not ``ch_muted`` or any valid in stages 1 to 8

so the gate opens one cycle before ``ch_muted`` falls on an unmute, and the first
sample out after an unmute is the first one presented in a cycle with ``ch_muted`` low.
The enable looks at every valid bit from the feeder (stage 1, the tile's
``sample_valid`` input) to stage 8, not at the output alone. A mute that arrives while
the pipeline is still filling, in the first cycles after a core reset or an unmute,
therefore stops the gate only once the last valid sample has reached ``dac_elem``: no
valid sample is held in a stopped lane and released at the next unmute. The feeder stops
marking samples in the cycle after ``ch_muted`` rises, and the enable holds on
``not ch_muted`` until then. Through the ring a mute can follow an unmute at the next
``ring_clk`` edge after the unmute's update, about 9 cycles later, since a ring reset
mutes every channel at that edge. After a core reset it can arrive in any cycle.
Lane states, LFSRs, residues and weights hold while muted. The gate never changes what
the tile computes, since no register in a stopped lane would have changed anyway.
With ``scan_en`` low the lane clock of a muted tile has no rising edge from the tenth
``clk`` edge after ``ch_muted`` rises through the edge at which ``ch_muted`` falls, because
eight edges take the last marked sample out of stage 8 and one more loads the enable
register.

Feeders
-------

The feeder of channel *c* sits in the spine above tile *c*. At the end of each cycle
it loads ``sample_valid`` = (top out of reset) and not ``ch_muted`` [*c*], and, when that
is 1, the channel's 64-bit sample word. Its data register has its own clock gate.

Correlator
----------

The correlator observes one channel at a time. While calibration runs, it visits the
unmuted channels in turn and drives the channel number on ``obs_chan``. The
observation receiver returns, in cycle *n* + 12, the errors of the word that channel
``obs_chan`` (*n*) drove on ``dac_elem`` in cycle *n*: four 12-bit errors in DAC LSB,
one per phase, qualified by ``obs_valid``. ``OBS_DELAY`` = 12 is a constant of this
specification.

The receiver needs time to follow a change of ``obs_chan``. When ``obs_chan`` changes
in cycle *n*, the errors that it returns for the words of cycles *n* to *n* + 31 may
belong to the old channel, the new one or neither, with ``obs_valid`` set or not. From
the word of cycle *n* + 32 on (errors in cycle *n* + 44) they belong to the new channel.
``OBS_SWITCH`` = 32 is the second constant of this specification. The correlator
counts no word of those 32 cycles: ``obs_chan`` changes 32 cycles before the first
word that carries the visited tile's calibration copy (see Visits). ``obs_valid``
carries no channel number, so this bound, and not the receiver's handling of
``obs_valid``, keeps an old channel's errors from being paired with the new channel's
selections.

Alignment
~~~~~~~~~

The errors pass three registers: one at the west edge and two along the spine. The
last one also holds, for each lane, whether its error is usable for either dither sign
(see Running accumulators), so that the correlator only selects that flag by the lane's
dither. The tile's calibration copy passes a register in the spine above the tile, a multiplexer
along the spine that ORs the eight copies into one register at the centre, and a delay
line of 13 registers. Both arrive in cycle *n* + 15 for the word of cycle *n*. Since
every copy but the observed channel's is zero, the multiplexer is an OR, and every
channel sees the same register depth. In the rest of this section, "aligned" values are
those seen by the correlator in cycle *t*, which belong to the word of cycle *t* − 15.

Running accumulators
~~~~~~~~~~~~~~~~~~~~

A cycle *t* is counted when the visit is counting, the aligned ``obs_valid`` is set,
the aligned ``cal_valid`` is set, and no early end is seen in *t* (below). In a
counted cycle each of the 60 elements gets the term

  term_k = 0 if ``cal_sel`` [*k*] is 0 or err_p is not usable, else 64 − err_p if
  d_p = 0, else 64 + err_p

where *p* is the element's phase and err_p the aligned error of that phase. Only the
dither-decided element of each lane moves. The receiver measures the error against the
sample that was presented, which it knows, not against the dithered one, so the error
holds the dither itself, +64 for *d* = 0 and −64 for *d* = 1. A sample with a
dither-decided element never saturates in the dither add, but the receiver saturates
the error to 12 bits, and a saturated error has lost the dither. The constant 64
removes the dither. The sign makes the loop negative feedback (see the time constant
below).

An error is usable when it and the error that the other dither sign would give, 128 LSB
lower for *d* = 0 and 128 LSB higher for *d* = 1, both lie strictly inside the 12-bit
limits: −1,919 to 2,046 for *d* = 0 and −2,047 to 1,918 for *d* = 1. On the error
with the dither removed, err_p − 64 or err_p + 64, the range is −1,983 to 1,982 for both
signs, so the test drops a saturated error without a bias of its own, as stage 7 does for
the clamp, except in one respect. The element's own error ε_k (see Time constant) enters
only the error of *d* = 0, which the 128 LSB leave out. A cycle whose error with the
dither removed lies closer to a limit than the size of ε_k is therefore dropped for one
dither sign only, and such cycles pull the weight toward a larger error. The loop still
converges while the decided cycles within one LSB of either limit are fewer than one in
1,983 of those inside the range. A term is at most 1,983 in magnitude, so sixty cycles
fit the 18-bit running accumulator.

Each element has an 18-bit running accumulator *a_k*. At the end of a counted cycle *a_k* += term_k,
except in the element's dump cycle, where *a_k* restarts from term_k, or from 0 if
the cycle is not counted.

Memories and sweeps
~~~~~~~~~~~~~~~~~~~

==============  ===================  ============================================
instance        macro                content, 240 of 256 words used
==============  ===================  ============================================
u_acc0          fakeram_256x64       accumulators of phases 0 and 1, bits 39:0
u_acc1          fakeram_256x64       accumulators of phases 2 and 3, bits 39:0
u_wgt0          fakeram7_256x32      weights of phases 0 and 1, bits 23:0
u_wgt1          fakeram7_256x32      weights of phases 2 and 3, bits 23:0
==============  ===================  ============================================

Memory pair *g* (``u_acc``\ *g* with ``u_wgt``\ *g*) holds the 30 elements of phases 2 *g*
and 2 *g* + 1. Slot *j* of the pair is element *k* = 30 *g* + *j* and lives at address
30 *c* + *j* of channel *c*. Unused bits are written 0.

From the first cycle of a visit a sweep position *sc* counts 0 to 59 and wraps. Each
pass of the sweep dumps every running accumulator into its 40-bit word, two cycles an
element, pair 1 one cycle behind pair 0:

======  ========================  ================================================
pair    read slot *j*             write slot *j*
======  ========================  ================================================
0       *sc* = 2 *j*              *sc* = 2 *j* + 1
1       *sc* = 2 *j* + 1          *sc* = 2 *j* + 2 (slot 29 at *sc* = 0 of the next pass)
======  ========================  ================================================

A read presents the address with chip enable in cycle *t*, and the word is on the
memory's output in cycle *t* + 1, the write cycle. The write cycle is the element's dump
cycle: the memory is written with the word read plus *a_k* sign-extended to 40 bits,
and *a_k* restarts. Every counted cycle is thus added into the memory exactly once, and
each word is written 59 cycles before it is read again.

Visits
~~~~~~

After a core reset the correlator clears all four memories, writing zero to addresses
0 to 255 in 256 cycles, and then waits. In a waiting cycle in which calibration runs and
some channel is unmuted, it picks the first unmuted channel after the last one visited
(cyclically, starting with channel 0 after reset), and settling starts in the next
cycle. ``obs_chan`` shows the channel from the second settling cycle onwards and keeps
it until the next settling starts or a core reset sets it to 0. After 30 settling cycles the visit starts with
*sc* = 0, a count of 0, and counting on. Settling is the same when the channel picked is
the one visited last. It is never cut short, and the mute and calibration are not
looked at while it runs. The visit starts in any case and ends early in its first
cycle if the channel is muted or calibration has stopped by then (see Early end). Its closing pass then leaves every weight as it was, since nothing was
counted and the remainder that a word keeps is below one step.

``cal_active`` of the visited tile is set while the visit is counting. It reaches the
tile's port one cycle later through a register in the spine. The tile registers it
and marks the word that stage 8 shows from the visit's fourth cycle on, so with the
visit starting in cycle *s* + 31 after the pick in cycle *s*, and ``obs_chan`` changing
at the port in cycle *s* + 2, the first word that can be counted is that of cycle
*s* + 34, ``OBS_SWITCH`` cycles after the change.

The visit counts 2^(8 + ``step_size``) cycles. In the counted cycle that completes the
count, counting stops. With every word counted from the first that can be, that is the
visit's cycle 2^(8 + ``step_size``) + 18, the visit's first cycle being cycle 1; a visit
that has not completed its count by its cycle 2^(9 + ``step_size``) ends early there (see
Early end). The sweep continues to the end of its
pass, and the next pass, starting at *sc* = 0, is the closing pass. In the closing pass
each element's write cycle also performs the weight step:

- *S* = word read + *a_k* (40 bits),
- the new weight *w* = sat24(*w* read + (*S* >>> 16)), where >>> is the arithmetic
  shift, rounded toward minus infinity, and sat24 clamps to −2^23 to 2^23 − 1,
- the accumulator keeps the low 16 bits, S[15:0], as a nonnegative value,
- the new weight is written to the weight memory at the same address and broadcast.

The weight memory is read in the same cycle as the accumulator. The closing pass runs
from *sc* = 0 to the write of pair 1's slot 29 in its 61st cycle, and broadcasts one
weight in each of cycles 2 to 61. The next cycle is a waiting cycle.

Broadcast
~~~~~~~~~

A weight written in cycle *t* is registered at the correlator at the end of *t*,
registered again in the spine above the visited tile at the end of *t* + 1, and is
presented at that tile's ``wb_*`` port in cycle *t* + 2 with ``wb_valid`` set. It is
used from the sample that loads stage 5 at the end of cycle *t* + 4. The SRAM and the
tile therefore hold the same weight once the broadcast has landed.

Early end
~~~~~~~~~

A counting visit ends early in the first cycle in which its channel's ``ch_muted`` is
set or calibration no longer runs, or in its cycle 2^(9 + ``step_size``) if it is still
counting then. That cycle is not counted and counting stops. The last bound holds a
visit to at most 2^(9 + ``step_size``) cycles of counting when the receiver leaves out
words, so that a channel whose words it never measures cannot hold the correlator; the
other unmuted channels are still visited in turn. A ring
reset mutes every channel and stops calibration, so it ends a visit by the same path.
A core reset instead clears the correlator, the memories and the weights.
The sweep finishes its pass, and the closing pass then performs the weight step exactly
as after a complete visit. The step of a shortened visit is smaller in proportion, so
the loop stays stable, and the accumulator never holds more than one visit's sum. The
weight registers of a tile take broadcasts while it is muted, so the weights in the
memory and in the tile stay equal.

Calibration control
~~~~~~~~~~~~~~~~~~~

The top's ring segment holds ``cal_enable`` (reset 0) and ``step_size`` (4 bits,
reset 0). ``cal_enable`` crosses into ``clk`` through a two-flop synchronizer and two
further registers. Calibration runs while the last of these is set. ``step_size``
crosses through its own two-flop synchronizers and is loaded into the visit-length
register in the cycle in which calibration starts, when every bit has long settled.
``step_size`` must therefore be written while calibration is off or in the same ring
update that enables it. A later change takes effect at the next start. A core reset
counts as a start: with ``cal_enable`` set, calibration starts again once the memories
are cleared and loads ``step_size`` as the ring holds it.

Time constant
~~~~~~~~~~~~~

Let element *k* be ε_k LSB off, weight included, and let P_k be the share of counted
cycles in which it is its lane's dither-decided element. In such a cycle the two
dither signs give the same selection apart from element *k*, and the dither sign is
independent of the shaper state. The error with *d* = 0 holds ε_k on top of what it
would hold with *d* = 1, so the other elements' errors cancel on average and a visit of
*N* counted cycles accumulates about −½ P_k *N* ε_k, where the errors are usable (see
Running accumulators). Each element is thus corrected, on average, by its own error
alone; a cycle whose error is not usable adds nothing. The step is the accumulator over 2^16 in weight units, that is
over 2^24 in LSB, so ε_k shrinks by a factor of (1 − ½ P_k *N* / 2^24) per visit and
the time constant is 2^25 / P_k observed cycles. For a signal resting on a segment
boundary the dither decides an element in every cycle and the shaper rotates it over
the 15 elements, so P_k is about 1/15 and the time constant about 5·10^8 observed
cycles per channel, a few seconds of operation with eight channels in turn. A busy
signal crosses a boundary within the dither's reach in about one cycle of 32, which
makes calibration about 32 times slower.

A first design used every element's selection, with term_k = ±err by sel_k XOR d_p.
Its terms between elements do not cancel, and the reference model, in a time-compressed
run, showed the residual error growing by a factor of about 1.2 per visit for signals
resting on segment boundaries. The rule above replaced it.

One visit can be checked exactly. If the receiver returns err_p = 64 − *E* for
*d_p* = 0 and *E* − 64 for *d_p* = 1, with −1,982 ≤ *E* ≤ 1,982 so that both are
usable, every counted cycle in which element *k* is dither-decided adds *E* to its
accumulator. A full visit with *n_k* such cycles,
starting from an empty accumulator, steps *w_k* by floor(*n_k* *E* / 2^16) and leaves
(*n_k* *E*) mod 2^16 in the accumulator. For a signal resting on a boundary in a visit
of 4,096 counted cycles (``step_size`` 4), *n_k* averages 4096/15 = 273 but varies from
element to element with the shaper's rotation, so the test counts it per element. With
*E* = 1,982 and *n_k* = 273 the step is 8 weight units, 8/256 LSB, and the accumulator
keeps 16,798.

Register ring
-------------

The ring is a serial shift chain on ``ring_clk``: ``ring_si`` enters tile 0 and runs
through tiles 0 to 3, the top's segment and tiles 4 to 7, and tile 7's shift stage is
``ring_so``. Every segment has shift stages and holding registers, and acts on each
edge of ``ring_clk`` as follows.

==============  ===============  =================================================
``ring_shift``  ``ring_update``  action
==============  ===============  =================================================
0               0                hold
1               0                shift stages move one place toward ``ring_so``
0               1                holding registers load the shift stages (update)
1               1                shift stages load the holding registers (capture)
==============  ===============  =================================================

A tile has one stage, ``mute``. The top has five: stage 0 is ``cal_enable`` and
stages 1 to 4 are ``step_size`` [0] to [3], with stage 0 nearest tile 3. The chain is
13 bits long. After 13 shifts the bit shifted in first sits in tile 7 and the last one
in tile 0. A capture followed by 12 shifts reads every holding register back on
``ring_so``, tile 7 first. Shift stages reset to 0.

Resets
------

``rst_n`` is synchronized by four flip-flops with asynchronous assertion, so the
internal reset lasts at least four cycles however short the pulse. It is then
registered twice more, the second time in one register for each tile and one for the
top's own logic, so every tile and the top leave reset in the same cycle, the sixth
after the one in which ``rst_n`` rises. Registers in the datapath reset synchronously.
An asserted ``rst_n`` therefore takes effect at the third ``clk`` edge after it falls,
when the tiles and the top's logic reset, and ``dac_elem`` is mid-scale from the next
cycle. Samples presented before that edge are dropped with the pipeline. During reset
every clock gate is forced open, so muted tiles reset too.

A core reset alone clears the pipelines, lane states, LFSRs, residues, weights, the
correlator and both memories (after release), muted tiles included. ``dac_elem``
drives mid-scale until the first sample presented after release reaches it. The ring
and therefore mute, ``cal_enable`` and ``step_size`` are kept. After release the
correlator clears the memories before it can start a visit, and ``obs_valid`` is
ignored until then.

``ring_rst_n`` is synchronized in the ``ring_clk`` domain by two flip-flops with
asynchronous assertion and resets every ring segment synchronously. The third
``ring_clk`` edge after ``ring_rst_n`` rises is the first that shifts or updates. A ring
reset alone mutes every channel and stops calibration through the normal path. While it is
asserted ``ring_shift`` and ``ring_update`` have no effect. No port takes a transfer
while the logic behind it is in reset: samples are dropped, ``obs_valid`` is ignored
and the ring does not move.

Clock gating
------------

Clock gating comes from the enables of the RTL through one wrapper around ``ICGx1``.
On top of the fine gates, each tile has a coarse gate near its clock entry that stops
its lanes while muted, and the feeders and the correlator have their own. At least 90%
of all flip-flops sit behind a gate. Every gate's test enable is ``scan_en``.

Scan
----

Each tile has four chains and the top four of its own, stitched by location after
placement. In ``shift`` the tester runs ``clk`` and ``ring_clk`` at 100 MHz.
``SDFHx1`` has only an inverting output and no asynchronous reset, so the chains
invert and datapath registers reset synchronously. Reset synchronizers stay off the
chains, and the ``ring_clk`` flops form a segment that meets the ``clk`` flops through a
lockup latch. The scan ports stand in the RTL with outputs tied low until the flow
stitches them. Chain *h* of the top is ``scan_in`` [*h*] to ``scan_out`` [*h*], with
chains 0 to 3 the top's own and 4 + 4 *c* to 7 + 4 *c* those of tile *c*.

Tile port budgets
-----------------

Every input of a tile that comes from the top's core logic is driven by a register in
the spine directly above the tile, and every tile output is a register output. The
tile's budgets are derived from that and from the top's output budget on ``dac_elem``.

==================================  =======  ===========================================
tile ports                          budget   derivation
==================================  =======  ===========================================
inputs on ``clk``                   0.45 ns  spine register clock-to-output and about
                                             15 µm of wire, with room for skew
``dac_elem``                        0.58 ns  1.111 − 0.445 (top budget) − 0.033
                                             (uncertainty) − 0.05 (top buffer and wire)
other outputs on ``clk``            0.45 ns  into spine logic ahead of a register
``ring_*``                          4 ns     the top's ring budget
``scan_*`` in ``func``              0.5 ns   the top's scan budget
every port in ``shift``             4 ns     the top's shift budget
==================================  =======  ===========================================

Floorplan
---------

The outline is a rectangle about 3.5 times as wide as tall. A 12 µm spine along the
north edge carries the feeders, the input buffers, the broadcast, the calibration
return and the observation bus. The tiles stand below it in a row, four on each side of
a centre column, with 6 µm channels between neighbours and at the west and east edges.
A 2 µm strip along the south edge holds the top's 108 output buffers under each tile.
The centre column holds the four SRAMs and the correlator above the keep-out for the
sample-clock receiver, a tenth of the width by a quarter of the height at the middle
of the south edge, which blocks placement and routing on M1 to M7.

The top builds one clock tree from ``clk`` to the tiles, the SRAMs and its own
registers. The tiles' clock pins sit in the middle of their north edges, so the trunk
runs along the spine. Each tile has its own tree behind its clock pin (343 ps
at SS in the slow view of the routed tile, run 25 of the run record), so the top's tree must reach every tile's clock pin earlier than its own registers
by that insertion delay: the registers on both sides of every tile boundary are then
clocked together, which the tile's port budgets assume. ``ring_clk`` has a small tree
of its own.

Tiles route M1 to M6 with supply pins on M6. The top routes signals up to M7 and builds
its grid on M7, M8 and M9, of which only M8 and M9 cross the keep-out. Supply comes
from flip-chip bumps on M9. The static drop budget of 2.5% is shared as 0.7% inside a
tile and 1.8% at the top, with 2 mW for each SRAM.

The tile and die sizes are derived from the first synthesis in the run record of the
trial netlist. The plan's starting figures were 24,000 cells a tile at about 0.155 µm²
each after the tree and repairs, at 58%, giving about 49 by 130 µm a tile and 505 by
144 µm for the die. Two rows of SRAMs need 88 µm between the keep-out and the spine, so
the die is never lower than 136 µm.

Sizing
------

``MSB_ELEMENTS`` is 15. It can only be 7, 15 or 31, since the unary segment needs one
less than a power of two. At 31 the correlator would need 992 words against the 512
that the four memories hold, and 42 controls a phase against 27 pins, so 15 stays
unless the first cell count is further from 24,000 a tile than 31 elements would be.

Seven elements would make the tile much smaller. The shaper would need 21 comparators
instead of 105 on 4-bit states, and each weight sum would add 7 weights instead of 15,
so the four shapers and four weight sums would shrink from about 29,000 cells to
about 9,000. That estimate scales the split in the run record of the trial netlist by
the element count and gives about 11,000 cells a tile. It is not taken, because the segment
would then be 3 bits on 7 elements with a 13-bit binary part, which is 20 controls a
phase where the interface has 27 pins (108 a channel) for a 4-bit segment on 15
elements. At 7 the tile would also be further from 24,000 cells than it is at 15.

Planned size
------------

The planned cell counts are the measured ones. At releases 1.0 and 1.1 the tile
synthesizes to 30,333 cells and the top to 16,441 of its own, about 259,000 for the whole
design (runs 43 and 46 of the run record; 30,329 and 16,104 when the RTL was frozen, and
15,680 at the top with the mended correlator, run 48), against the first
estimate of 24,000 a tile and about 207,000 in all. Most of the difference is the
calibration mask and the other dither sign's correction that every lane carries for the
correlator (design review R12 and R13), about 5,300 cells a tile. The ``cells`` entry
in the limits is a ceiling at twice the first estimate and plans nothing: synthesis
settings alone move a count by half.
