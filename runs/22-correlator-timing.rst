The correlator's usable flags registered, and the ECO's later passes
====================================================================

Run 49: the top laid out again on the mended correlator, from synthesis, after an RTL
change for timing (commit ec6bb53) and changes to the ECO stage. The tile is unchanged
and kept its build of run 48 (content stamps).
Run 50 took the ECO stage again under ``make`` from run 49's detailed route; it is the
layout that the flow builds and the one put through sign-off (last sections); its top
is not signed off, for the ``tool:`` well item.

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
extraction with ``rcx.tcl``, then ``eco.tcl`` with ``ECO_PASS``), the third with the
stage's code of commit f4b8f3e and the fourth with that of commit 68b04d1. The stage's
content stamp was written again for the final script, and ``make signoff-top-flow`` then
built the final database, GDS, extraction and timing.

The stage of commit 68b04d1 reads the extraction again ahead of the hold mend from the
third pass on, so a build at that commit does in the third pass what run 49 did in its
fourth: the ECO stage run under ``make`` from run 49's routed database (run 50, below)
gave the same first and second passes, line for line in their logs and with the same
rerouted nets, and in its third pass put the same HB1xp67 at the same ``SI`` pin, after
which its nets and layout differ from run 49's.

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

The whole sign-off run of that result (``-j 10``, ``--record``) passed every item but
two: ``levels``, since the tile's release run of run 48 predates the RTL change of
ec6bb53, and the ``tool:`` well item of LVS. The tile's release run was made again on
the same tile (``SIGNOFF PASS``, 28 items), and a second whole run of the top (``-v``)
read the figures below.

.. code-block:: none

   SIGNOFF OPEN dem_top (not signed off): 28 passed; open: lvs; not applicable: frozen,
                antenna, rebuilt, faults, record
   slack     setup SS +42.42 ps (u_correlator.slot_hot[17] into dump_value[17]),
             TT +215.80, FF +265.07; shift SS +340.63
             hold SS +15.82 ps, TT +11.85, FF +3.82, the same in shift
   clocks    clock slew 55.4 ps at TT (prior_sel[53]); port skew 37.8 ps SS, 32.6 TT,
             31.4 FF (feed_data[64], [63]); mean clk arrival 700.4, 522.6, 421.1 ps
   electrical  data slew 0 pins over, worst 301.2 ps at SS (_11087_/Y)
   drc       0 errors in 258 rules on 198 of 986 windows; 207,629 markers in 19 rules
             that stock blocks break too
   ir        VDD 0.92%, VSS 1.14%
   power     146.85 mW at TT (the SRAMs' share an estimate)
   bench 16 of 16, gatesim 24 of 24, coverage 99.33% lines, 99.17% branches,
   mutants 28 of 30 (20 of 20 in control), equiv, rtl, routing, grid, crossings passed
   lvs       OPEN: wells, the tool: row (2,184 n-wells read without the tiles' taps)

``signoff run --release`` on the top read ``SIGNOFF FAIL`` on the open ``lvs`` item alone,
as for release 1.1; the other 29 items passed, among them the release bars' ``record``
(18 of 18 figures as recorded by the whole run) and ``levels`` (the tile's release run).
The tile's release run, made again because the top's RTL had changed since its last one,
read ``SIGNOFF PASS`` (28 items) with the figures of run 48.

Own checks on the final databases (``make -k CHECK_STAGE=final`` with the targets that
``make signoff`` runs), all passed:

.. code-block:: none

   gated flops     31,395 of 31,494 (99.7%); tile 3,450 of 3,454
   SLVT share      73 of 287,684 cells (0.03%)
   scan shift      36 of 36 chains
   power reports   full load 128.31 mW standard cells, 138.53 mW with the SRAMs
                   (estimate); idle 4.6%, two channels 31.3%
   latency lanes   8 cycles in all 32 lanes
   flat timing     setup +42.4 ps SS (+112.9 across tile edges); hold +15.7 ps SS,
                   +3.8 ps FF (+15.7 and +12.2 across tile edges)
   floorplan rules passed; 0 of 3,770 named correlator cells outside the centre column
   tile wells      273 of 273 n-wells reach one of the tile's 1,640 taps
   four-state      2,501 cycles after reset with every output known; lane clocks
                   held in 5,444 tile cycles

``make views`` wrote both levels' views from the final databases: GDS, LEF, netlist,
Liberty and ``_min`` Liberty and SPEF at SS, TT and FF, and the resolved SDC of each mode,
whose second reading matched the mode's SDC (top ``func`` setup +42.42 ps, hold +15.82 ps;
``shift`` +340.63 ps and +15.82 ps).

CI passed on a clean clone of commit 68b04d1 (``.ci/run``, 28.4 minutes at low priority
beside the fourth pass's reroute).

Run 50: the ECO stage under make
--------------------------------

The ECO stage was run under ``make`` at commit 9d6dacf (the flow of 68b04d1) in a clone
of the repository, on a copy of run 49's build up to its detailed route, whose content
stamps match that commit, so that make started at the ECO stage and then built the
final stages (``make signoff-top-flow``). Its first and second passes gave run 49's logs
line for line and the same rerouted nets. Then:

.. code-block:: none

                                   pass 3           pass 4
   routed top before repair        +10.03/-0.80     +42.72/+3.98
   port registers on new chains    4 (as run 49)    none
   drivers made stronger           2 (BUFx6f)       1 (BUFx12f)
   hold buffers                    25, 3            none
   hold mend cells                 1 (HB1xp67 at    0
                                   running[1][107]/SI)
   nets rerouted                   75               2, 0 violations

The whole sign-off run (``-v -j 8 --record``, in the clone) and the release run
(``--release -j 10``, in the checkout, on the same build) read:

.. code-block:: none

   whole     SIGNOFF OPEN: 27 passed; open: lvs; not applicable: lock (the clone lies
             outside the folder where the specification's lock is found), frozen,
             antenna, rebuilt, faults, record
   release   SIGNOFF FAIL: 29 passed, among them lock, levels and record (18 of 18
             figures as the whole run recorded them); failed: lvs alone
   slack     setup SS +42.41 ps (slot_hot[17] into dump_value[17]), TT +215.47,
             FF +262.96; shift SS +340.63
             hold SS +15.82 ps, TT +11.85, FF +3.71 (u_acc0.u_ram/wd_in[19], an
             estimate on the SRAM's typical-only model), the same in shift
   clocks    clock slew 55.4 ps at TT; port skew 37.8 ps SS, 32.6 TT, 31.4 FF
   electrical  data slew 0 pins over, worst 301.8 ps at SS (_11237_/A)
   drc       0 errors in 258 rules on 198 of 986 windows; 207,625 markers in 19 rules
             that stock blocks break too
   ir        VDD 0.92%, VSS 1.14%;  power 146.85 mW at TT
   bench 16 of 16, gatesim 24 of 24, coverage 99.33% lines, 99.17% branches,
   mutants 28 of 30 (20 of 20 in control)

Own checks on its final databases, all passed: gated flops 99.7%, SLVT 0.03%, scan shift
36 of 36 chains, power 128.31 mW standard cells and 138.53 mW with the SRAMs (estimate),
idle 4.6%, two channels 31.3%, latency 8 cycles in all 32 lanes, flat timing setup
+42.4 ps SS (+112.9 across tile edges) and hold +15.7 ps SS, +3.7 ps FF (+15.7 and
+12.1 across tile edges), the floorplan rules (0 of 3,770 named correlator cells outside
the centre column), the tile's wells and the four-state run. ``make views`` wrote both
levels' views from it.

Run 50 is the layout that the flow builds, and the one put through sign-off; its top is
not signed off, for the ``tool:`` well item. Run 49's figures above stay as its record.

What is left
------------

Nothing for the top's timing. The ``tool:`` well item stays open, as for release 1.1.
