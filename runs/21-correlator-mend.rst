The correlator's mend and a new layout of the top
=================================================

Runs 47 and 48: the correlator no longer counts a saturated error and bounds every visit
in cycles (commit eddc786), and the top is laid out again from synthesis in an empty
``build/`` on a new machine. Run 47 stopped in detailed routing after global route read
−51.8 ps of setup; run 48 continued from global route with that stage's new setup
repair and went on to sign-off.

Cause
-----

Two faults of the correlator, both reproduced at the ports and both following the
specification of the time:

- A DAC 2,200 LSB high makes every error +2047 after the receiver's saturation. The
  terms 64 − err and 64 + err then average +64 instead of removing the dither, so every
  weight of the channel climbed, visit after visit.
- A visit ended only on a full count, a mute or the end of calibration. With three
  channels unmuted and every word of channel 1 returned with ``obs_valid`` low,
  ``obs_chan`` stayed at 1 and channels 0 and 2 were never visited again.

Change
------

=========  ==========================================================================
commit     change
=========  ==========================================================================
eddc786    RTL: a lane's error counts only when it and the other dither sign's error
           lie strictly inside the 12-bit limits; a visit still counting in its cycle
           2^(9 + ``step_size``) ends early there (a 24-bit cycle counter)
7e0d629    reference model and bench: the same rules; three runs widened with a DAC
           2,200 LSB high over two visits, errors on and next to each limit, and a
           channel whose words are never returned
1a06c5f    specification, interface, integration notes, review table (R19, R20)
c8bc0ce    top ECO: hold into the tiles repaired with 18 ps of hold uncertainty at the
           tiles' clock pins (was 12), for the view-to-flat gap of up to 6.4 ps
ddd8fc5    top global route: setup repaired again after the hold buffers
=========  ==========================================================================

On the committed correlator before eddc786 the new bench fails three runs:
``ring_reset`` at cycle 1187 (``obs_chan`` 1 where 2 is expected), ``saturation`` at
cycle 3099 and ``switch`` at cycle 1535 (``dac_elem`` of the observed channel). With
eddc786 all twelve runs pass. Coverage of the top is 99.3% of lines and 99.2% of
branches, and 28 of 30 drawn mutants are caught, 20 of 20 in control logic; the two
survivors are the ones on record (an equivalent pick term and a clock gate's test
enable).

The bench does not pin the visit bound to its exact cycle. With nothing counted, an
early end anywhere from cycle 481 to 540 of a visit of ``step_size`` 0 gives the same
sweep and closing passes, so a bound moved by one cycle, or the bound left out of the
count condition alone, shows at no port in the twelve runs. The model's self-test
checks the bound exactly.

Run 47: global route
--------------------

The tile's stages gave the same figures as run 46 (setup +84.7 ps, hold +30.4 ps SS and
+7.9 ps FF). At the top, the tree stage ended at +1.6 ps setup and +2.6 ps hold. Global
route's setup repair reached +0.9 ps, and its hold repair then put ``hold7812``, an
HB4xp67 (178.7 ps at SS), ahead of four loads of ``u_write1/place3293``:

.. code-block:: none

   Global route, before repair   worst slack max -147.08   tns max -2728.17   worst slack min -47.15
   setup repair, final           WNS 0.860
   end of stage                  worst slack max  -51.77   tns max  -777.16   worst slack min   7.04

      94.3  968.0 v u_correlator.dump_value[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     178.7 1228.4 ^ u_correlator.u_write1/hold7812/Y (HB4xp67_ASAP7_75t_R)
       1.7 1878.7 ^ u_correlator.u_wgt1.u_ram/wd_in[13] (fakeram7_256x32)
     -51.8   slack (VIOLATED)

This is the failure that the ECO stage already answers with a second setup repair after
its hold buffers (record of runs 44 to 46). The run was stopped in detailed routing, and
global route now does the same (commit ddd8fc5).

Run 48: global route to sign-off
--------------------------------

With the new setup repair, global route ended at +0.7 ps setup and +7.0 ps hold (two
cells changed in threshold flavour). Detailed routing took 46 minutes on 14 threads and
ended without a violation after 18 passes (10,689 violations after the first; run 43
needed 7 passes and 24 minutes). The ECO stage took 78 minutes, most of it in its two
reroutes:

.. code-block:: none

                                           pass 1                 pass 2
   routed top before repair                +7.67 ps / -4.63 ps    -58.97 ps / -54.46 ps   setup SS / hold
   clock leaves split                      8 nets, 23 buffers     none
   setup repair                            4 endpoints            6 endpoints, to +8.1 ps
   hold buffers                            13, 10, 1              7, 31, 3 (RSZ-0064 twice)
   nets rerouted                           131                    87
   router violations after its first pass  1,767                  not read

The first pass's reroute left setup at −59.0 ps and hold at −54.5 ps. Setup fails on the
error's new path into the dumped sum: ``aligned_err[25]`` is clocked at 824 ps and
``u_correlator.dump_value[35]`` at 693 ps at SS, and its net (``wire10015``, a
BUFx16f driving 31.2 fF) reaches the usable test with a 385 ps slew that the repair could
not buffer (RSZ-0075, ``makeBufferedNet failed``). Pass 2 sized it to +8.1 ps over
estimated wires, and its reroute gave it back. Hold fails where the first pass's
clock-leaf split put port and reset registers on new leaves: ``u_cal_collect.held_valid[0]``
was clocked at 596.8 ps at FF, 165 ps after its launching ``feed_data[149]``, through
``clkbuf_1_0_2_clk_regs`` (67.5 ps) and ``clkbuf_3_2_0_clk_regs`` (62.0 ps). The split
estimates the wires of its own new nets but not the new branches on the extracted ones
(a weakness on record since run 42), so the pass's hold repair did not see those
arrivals. Pass 2 mended the ``SI`` and ``D`` endpoints but not ``scan_en`` into ``SE``.

Final timing over the extracted parasitics (``6_final_*.rpt``):

.. code-block:: none

   func  SS   worst slack max -55.66   tns max -275.89   worst slack min  15.10
   func  FF   worst slack max 295.99                      worst slack min   3.24
   shift SS   worst slack max 275.14                      worst slack min  15.10
   shift FF   worst slack max 604.65                      worst slack min -29.19

Sign-off and own checks
-----------------------

The tile's whole run (``signoff run signoff/dem_tile.toml -j 8 --record``) and its
release bars ran while the top's ECO stage did. The top's whole run (``-j 7``, without
``--record``, so that ``runs/signoff.csv`` keeps release 1.1's figures) and the own
checks ran after the top's final stage. These are the commands of ``make signoff``, run
by hand; ``make views`` and the top's release bars were not run, since the whole run
failed. Times: the tile's stages 53 minutes, the top to global route 30 (run 47),
global route 25, detailed route 46, the ECO stage 78, the top's sign-off run 30.

.. code-block:: none

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst _13267_/B 0.3852 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail setup/func/SS: -0.05566 ns, aligned_err[25]$_DFF_P_/QN to u_correlator.dump_value[35]$_DFF_P_/D; 6 of 8806 endpoints miss
         fail hold/shift/FF: -0.029187 ns, scan_en to u_reset_dist.spine_rst_n$_DFF_P_/SE; 6 of 12746 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.11404 ns (at most 0.05555), obs_chan[1]$_SDFF_PN0_/CLK at 0.8725, mean 0.7585
   OPEN  lvs          6 of 7 items passed
         fail wells: 2184 n-wells reach no tap [open: tool: ...]
   FAIL  record       15 of 18 items passed    (against release 1.1's figures: setup, hold, synth_cells 15680)
   SIGNOFF FAIL dem_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: lvs

The bench (12 of 12 runs), gate-level simulation (24 of 24), coverage, mutants (28 of
30, 20 of 20 in control, the two survivors on record), equivalence, the RTL match, DRC,
routing, IR drop (1.14%) and power passed. Own checks on the final databases:

=============================  =================================================
check                          result
=============================  =================================================
gated flops                    pass, 99.7% of 31,478
SLVT share                     pass, 0.04%
scan shift                     pass, 36 of 36 chains
power reports                  pass, idle 4.6%, two channels 31.4% of 128.62 mW
latency per lane               pass, 8 cycles in all 32 lanes
flat timing                    **fail**, setup −55.7 ps at SS; hold +15.1 ps SS,
                               +3.2 ps FF, +4.3 ps FF across the tiles' edges
floorplan rules                **fail**, 9 of the correlator's 3,915 named cells
                               (``u_accumulators.prior_err`` registers) outside
                               the centre column; the other 57 rules pass
tile wells                     pass, 273 of 273 n-wells reach a tap
=============================  =================================================

Flat hold at FF across the tiles' edges went from +0.6 ps (run 46) to +4.3 ps with the
ECO's 18 ps of hold uncertainty at the tiles' clock pins.

What the next layout needs
--------------------------

Both setup and slew fail on the error's path into the usable test, so the next step is
in the RTL: ``u_obs_input`` computes the two usable flags of each lane (one for each
dither sign) from ``spine_err`` and registers them with ``aligned_err``, leaving only a
select by the dither sign on the path into the dumped sum. The hold and port-skew
failures come from the ECO's clock-leaf split, whose estimate leaves out the new
branches on extracted nets; the split needs its copies timed over the routed tree, or
the port registers kept off it. Neither has been made yet, and no layout run
was started for them.
