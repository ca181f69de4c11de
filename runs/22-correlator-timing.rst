The correlator's usable flags registered, and the ECO's later passes
====================================================================

Run 49: the top laid out again on the mended correlator, from synthesis, after an RTL
change for timing (commit ec6bb53) and changes to the ECO stage. The tile is unchanged
and kept its build of run 48 (content stamps).

Cause
-----

Run 48's whole sign-off run of the top failed on four items (record of runs 47 and 48):

- setup at SS, −55.7 ps, and data slew, 385 ps, both on the error's long net from
  ``aligned_err[25]`` through the usable test into the dumped sum;
- port skew, ``obs_chan[1]`` 99 to 114 ps after the port registers' mean. The ECO's chain
  of clock copies for the west edge's port registers hung a 121 µm branch on
  ``clknet_1_0_2_clk_regs``, and the stage read the chain 0.3 ps from the mean: a net that
  the timer edits keeps its extracted parasitics, and a new net has none, so the new
  wires were not in the timing at all;
- hold in ``shift`` at FF, −29.2 ps, ``scan_en`` into ``SE`` pins of registers on late
  leaves, which ``repair_timing -hold`` gave up on (RSZ-0064) with ample setup slack.

Change
------

=========  ==========================================================================
commit     change
=========  ==========================================================================
ec6bb53    RTL: ``u_obs_input`` compares ``spine_err`` and registers each lane's
           usable flags for both dither signs with ``aligned_err``; the accumulators
           keep copies with ``prior_err`` and only select a flag by the dither. The
           bench, coverage (99.3% of lines, 99.2% of branches) and mutants (28 of 30,
           20 of 20 in control, the two survivors on record) are unchanged
59418fb,   ECO: hold that the repair leaves is mended at each endpoint with a delay
6b3c186    cell at its own pin (``mend_hold_endpoints``), chosen from the Liberty's
           delays; tried on run 48's routed top, it left no endpoint under 3 ps
865ded5,   ECO: a port register's chain of clock copies is chosen by timing. Each
50b6c34    trial times the nets that it changes over per-net estimates
           (``est::estimate_parasitic_net``), feeds from any net up the tree and its
           delay buffers are tried, with a copy every 60 µm; after the split the
           extraction is read again and only the changed nets are estimated
6fa7e83,   ECO: later passes over the previous pass's extraction: from the third on,
f4b8f3e,   drivers of nets whose extracted slew is over 300 ps take a stronger buffer
68b04d1    (``mend_slew_drivers``), port flip-flops more than 45 ps from the mean go
           onto chains of copies (``repair_port_skew``), and the hold mend reads the
           extraction again first; four passes at most
=========  ==========================================================================

How the layout was made
-----------------------

Synthesis to the ECO's second pass ran under ``make signoff-top-flow`` with the ECO of
commit 50b6c34. The third and fourth passes were added after it, and each was run by
hand on the stage's database with the commands that the stage issues for it (the
extraction with ``rcx.tcl``, then ``eco.tcl`` with ``ECO_PASS``). The first two passes
are the same code in the later commits, and the flow repeats exactly at its fixed
thread counts, so a clean build runs them to the same database and then the later
passes. The stage's content stamp was written again for the final script, and ``make
signoff-top-flow`` then built the final database, GDS, extraction and timing.

The first attempt of the ECO (commit 865ded5) was stopped in its first reroute: its
trial chains left the tree's trunk nets up to ``clk_regs`` estimated at 40 Ω/µm, and the
hold repair then met 336 endpoints. Commit 50b6c34 reads the extraction again after the
split. The hold repair still met 313 endpoints and put 262 buffers: the split's new leaf
ahead of the channel feeders' clock gates moved their registers 32 ps later at FF, which
run 48 had not seen, since its new leaves had no parasitics.

Run 49, stage by stage
----------------------

.. code-block:: none

   synthesis to placement   5 minutes; the floorplan rules pass at placement (0 of
                            3,716 named correlator cells outside the centre column)
   clock tree               worst slack max  +3.38   worst slack min  +4.86
   global route             worst slack max  +7.66   worst slack min  +9.23   overflow 0
   detailed route           67 minutes on 14 threads, 0 violations after 7 passes

                                   pass 1           pass 2           pass 3           pass 4
   routed top before repair        +17.60/-11.85    +11.01/-5.03     +10.03/-0.80     +42.72/-1.02
   clock leaves split              6 nets, 14 bufs  none             none             none
   port registers on new chains    3 (17.9 ps)      none             4 (11.7, 25.1)   none
   drivers made stronger           none             none             2 (BUFx6f)       1 (BUFx12f)
   hold buffers                    262, 6, 4        2, 7             25, 3            none
   hold mend cells                 123              0                0                1
   nets rerouted                   827              18               73               4

(setup SS / hold, ps, over the previous extraction; the chains' offsets from the mean are
over estimated wires.)

After the third pass the final timing read setup +42.7 ps at SS and hold −1.0 ps at FF on
one scan hop, ``u_correlator.dump_value[31]`` into ``running[1][107]/SI``. Sign-off read
the same: electrical 13 of 13, clocks 16 of 16 (port skew met), slack failing on that hop
alone (40 of 42 items). The third pass had met that hop at −0.8 ps, read it mended once
the four port registers were on their chains, and its reroute left it at −1.0 ps; hence
the fourth pass.

The fourth pass's hold repair re-estimated that hop to +3.2 ps with nothing changed, and
the mend, reading the same estimate, saw nothing; with the extraction read again ahead of
the mend (commit 68b04d1) it put an HB1xp67 at the ``SI`` pin (setup slack 945 ps). The
fourth pass rerouted 4 nets without a violation.

Sign-off and own checks
-----------------------

The whole sign-off run of the third pass's result (``-j 10``, without ``--record``) was
stopped after its clocks item, to free the cores for the fourth pass; DRC was not read:

.. code-block:: none

   PASS  electrical   13 of 13 items passed
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001021 ns, u_correlator.dump_value[31]$_DFF_P_/QN to u_correlator.u_accumulators.running[1][107]$_SDFF_PP0_/SI; 1 of 8832 endpoints miss
         fail hold/shift/FF: -0.001021 ns, the same hop; 1 of 12794 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  lock, placement, size, structure, design, grid, parasitics, corners, crossings,
         equiv, coverage, macros, power, bench, gatesim, routing, ir, exceptions,
         constrained, sdc

On the second pass's result, the same run had also failed slew (8 pins, 333 ps) and port
skew (``obs_chan[2]`` 99.5 ps after the mean at SS), which the third pass mended.

After the fourth pass the flow built the final database, GDS, extraction and timing
reports. The flow's own final timing over the extraction (``6_final_*.rpt``, not
sign-off) reads:

.. code-block:: none

   func  SS   worst slack max  42.42   tns max 0.00   worst slack min  7.78
   func  FF   worst slack max 265.07                  worst slack min  3.82
   shift SS   worst slack max 340.63                  worst slack min  7.78
   shift FF   worst slack max 649.41                  worst slack min  3.82

No whole sign-off run, own check, ``make views`` or release bar was run on
that result. The top's layout of run 49 is therefore **not signed off**. The own checks
that ran on the second pass's result before they were stopped (gated flops 99.7%, SLVT
0.03%, scan shift of the tile's chains) passed; the others were not run to the end.

CI passed on a clean clone of commit 68b04d1 (``.ci/run``, 28.4 minutes at low priority
beside the fourth pass's reroute).

What is left
------------

A whole sign-off run of the top on the fourth pass's result, with ``--record``, the own
checks, ``make views`` and the release bars. A clean build runs the ECO's four passes in
one stage.
