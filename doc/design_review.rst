Design review
=============

The plan was reviewed before design work against the requirements alone, and R19 and
R20 were found later at the ports. Each finding below was shown with a failing case, and
the fix is now part of the specification. The
last column names the bench run (``+test=NAME``) or flow step that covers it. A bench
run compares every output bit in every cycle with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ring mutes tile 2 and the coarse gate stops the whole tile, its mute
       synchronizer with it. The unmute is never seen, and after a ring reset no channel
       can be unmuted.
     - serious
     - The mute synchronizer, the coarse-gate enable register and ``ch_muted`` run on the
       tile's ungated clock.
     - ``mute``; gate-level runs of the same bench
   * - R2
     - Tile 3 is muted and ``rst_n`` pulses. Its synchronously reset flops see no clock
       edge, so its weights survive while the SRAMs are cleared. At power-up the gate
       enable starts unknown and ``dac_elem`` stays unknown.
     - serious
     - The distributed reset lasts at least four cycles and forces every gate open;
       stage 8 loads mid-scale in reset.
     - ``core_reset``; the four-state run after reset (pending)
   * - R3
     - ``obs_chan`` moves from channel 4 to 5, and for about 17 cycles errors are paired
       with tile 5's stale selections from its last visit. The same happens after an
       unmute.
     - serious
     - The tile returns ``cal_valid`` with the selections, and a cycle counts only when
       ``obs_valid`` and the aligned ``cal_valid`` are both set.
     - ``switch``, ``mute``
   * - R4
     - Channel 2 mutes at counted cycle 300 of 1,024. The count never completes and the
       correlator hangs; a fall of ``cal_enable`` leaves partial sums that land in the next
       channel's words; a mute during the weight step loses broadcast writes.
     - serious
     - Early end on mute, disable or ring reset: counting stops and the pass completes
       before the closing pass. The weight bank runs on the ungated clock. (The closing
       pass of an early end first ran without the weight step; R15 changed that.)
     - ``end_mute``, ``end_disable``, ``ring_reset``
   * - R5
     - A visit of 64 counted cycles against a 60-cycle sweep banks 2 cycles for one slot
       and 60 for another, a 30-fold spread of loop gain.
     - serious
     - Counting stops at the count, and a closing pass adds every running value before
       the weight step, so every element integrates exactly the visit.
     - ``weight_step`` (two visits of different channels)
   * - R6
     - Weights in 2^-12 LSB with a shift of 16 give a time constant of about 8·10^9
       observed cycles, far beyond any simulation.
     - serious
     - Weights are in 2^-8 LSB. The specification derives the time constant, the bench
       checks one visit's step and the model shows convergence.
     - ``weight_step``; model self-test (sign inverted fails); model convergence study
   * - R7
     - The tiles stood flush on the south edge and drove the 864 ``dac_elem`` ports with
       no buffer of the top's own.
     - serious
     - A 2 µm strip along the south edge holds 108 output buffers under each tile.
     - top floorplan check in CI; electrical check of the top's timing run
   * - R8
     - With about 16,600 cells a tile the rescaled die is 125 µm high and leaves 80 µm
       for two rows of 42 µm SRAMs with halos.
     - serious
     - The die is never lower than 136 µm and the centre column takes the width that
       smaller tiles give back.
     - top floorplan check in CI; top global placement
   * - R9
     - A 14 µm spine plus 2 µm above the tiles made a 16 µm strip against the 12 µm limit
       on top channels.
     - moderate
     - The spine is 12 µm and every strip and channel is at most 12 µm wide.
     - top floorplan check in CI
   * - R10
     - On unmute the tile's clock restarts before the feeder's, so stage 2 takes the last
       pre-mute word and it reaches ``dac_elem``; a reset-less feeder does the same at
       reset release.
     - moderate
     - A valid bit starts at the feeder, is cleared while muted or in reset, and stage 8
       drives mid-scale while it is low.
     - ``mute``, ``core_reset``
   * - R11
     - ``cal_enable`` and ``step_size`` written in one ring update reach ``clk`` in the
       same edge or a cycle apart, so the first visit runs at the old length.
     - moderate
     - ``step_size`` is loaded when the delayed copy of ``cal_enable`` rises, two
       registers after its synchronizer.
     - ``ring_readback``; crossings check

   * - R12
     - Found in the reference model after the first review, with the first sign rule
       (every element's error signed by sel XOR dither): for DC samples resting on
       segment boundaries and element errors up to ±2 LSB, the rms residual grew by a
       factor of about 1.2 per visit, because the terms between elements do not cancel.
     - serious
     - The correlator accumulates only each lane's dither-decided element, signed by the
       dither, so each weight is driven by its own element's error alone. The change
       was reviewed again against the requirements and the plan.
     - model convergence study (both rules); ``weight_step``; model self-test

   * - R13
     - Found in the second review. A dither-decided sample's LSB code is 0 to 127 for one
       dither sign and 3,968 to 4,095 for the other, so a correction clamps on one side
       only. With every unary element 10 LSB high and a DC input at −40, all samples
       with *d* = 0 clamp at 0, and the weights run toward saturation.
     - serious
     - Stage 7 drops the dither-decided element unless the codes of both dither signs
       lie in 0 to 4,095 before the clamp. The test does not depend on the dither.
     - ``saturation``; model self-test
   * - R14
     - Found in the second review. The error's reference was undefined. Against the
       presented sample the error holds the ±64 of dither, which adds −64 in every
       decided cycle, and the weights never settle; the receiver cannot form the
       dithered sample.
     - serious
     - The error is defined against the presented sample, and the correlator adds 64:
       64 − err for *d* = 0 and 64 + err for *d* = 1.
     - ``weight_step``; every calibration run of the bench
   * - R15
     - Found in the second review. Early-ended visits kept their sums whole. A channel
       unmuted for shorter spans than one visit never stepped, and sums from many early
       ends wrap the 40-bit accumulator or overshoot at the next full visit.
     - moderate
     - The closing pass of an early end performs the weight step too, with the smaller
       sum. The weight bank takes broadcasts while muted, so memory and tile agree.
     - ``end_mute``, ``end_disable``, ``ring_reset``

   * - R16
     - Found in a further review of the plan, against its first sign rule. With element 0
       at +14 LSB and the other fourteen at −1, the sel XOR dither rule gains about
       +0.5 LSB a cycle at the 3/4 boundary, nothing at 7/8 and −0.5 at 11/12, so the
       same mismatch converges in one half of the range and diverges in the other.
     - serious
     - Already fixed by R12 and R14: only the dither-decided element moves, and its
       term is taken against the presented sample with the dither removed, so the other
       elements cancel at every boundary.
     - model convergence study with zero-sum element errors at the three boundaries
       (both rules)

   * - R17
     - Found in a further review of the plan. The plan's coarse gate stopped once
       ``ch_muted`` was set and stage 8 showed mid-scale. A mute in the first cycles
       after a core reset or an unmute, with the pipeline still filling, froze valid
       samples in the lanes, and they left first at the next unmute.
     - serious
     - The gate enable holds while any valid bit from the feeder to stage 8 is set, and
       while ``ch_muted`` is low, which covers the feeder's last marked sample.
     - ``mute`` (a mute in each of the ten cycles after a core reset, and the shortest
       mute after an unmute); simulation assertion on every tile's gate enable

   * - R18
     - Found in a further review of the plan. ``obs_valid`` carries no channel, and the
       receiver's switching time was not specified. A receiver that keeps returning
       channel 0's errors with ``obs_valid`` set for 20 cycles after ``obs_chan`` moves
       to channel 1 pairs them with channel 1's copies, about 20 of 256 counts in a short
       visit.
     - serious
     - ``OBS_SWITCH`` = 32 bounds the receiver's switching time, and the correlator
       settles for 30 cycles after changing ``obs_chan``, so the first word it can count
       is 32 cycles after the change.
     - ``switch`` (receiver returning the old channel's errors through every switch);
       model self-test with shortened settling
   * - R19
     - Found from the ports after the first layouts. A DAC 2,200 LSB high makes every
       error +2047 after the receiver's saturation. The terms 64 − err and 64 + err
       then no longer remove the dither and average +64, so every weight of the
       channel climbs visit after visit.
     - serious
     - An error counts only when it and the other dither sign's error, 128 LSB away,
       lie strictly inside the 12-bit limits, a test that is the same for both signs
       once the dither is removed.
     - ``saturation`` (two visits with a DAC 2,200 LSB high); ``switch`` (errors on and
       next to each limit); model self-test
   * - R20
     - Found from the ports after the first layouts. Channels 0, 1 and 2 are unmuted
       and the receiver returns every word of channel 1 with ``obs_valid`` low. The
       visit of channel 1 never completes its count, and channels 0 and 2 are never
       visited again.
     - serious
     - A visit still counting in its cycle 2^(9 + ``step_size``) ends early there, as
       for a mute.
     - ``ring_reset`` (channel 1 left out after the ring reset); model self-test of
       the bound

The review also worked through cases that showed no fault: the shaper states stay
within ±15 and sum to zero, the latency is 8 stages, each accumulator word is written
59 cycles before it is read again, 60 cycles of errors fit 18 bits and a visit fits 40,
and the SRAM read-modify-write fits one cycle. The power and IR estimates made in the
review rest on Liberty figures and are not results.
