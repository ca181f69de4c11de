Min views, hold repair with setup margin and port-register copies
=================================================================

Runs: the tile's views written again on run 36's routed tile, the top rebuilt on them from
synthesis twice (runs 40 and 41), and trials of the clock leaf change on run 39's routed top.

The views' clock-to-output arcs
-------------------------------

Run 39's flat timing read hold −5.8 ps at FF and −17.3 ps at SS from the tiles' ``cal_sel``
outputs into ``u_cal_collect.held_sel``, where the top, timing through the tiles' views,
read hold met. Timing the routed tile alone at FF (``6_final.odb`` with
``6_final_fast.spef``, derates set aside as ``write_timing_model`` sets them aside) shows
two causes at ``cal_sel[3]``, one path from one register:

.. code-block:: none

   min rise clk cal_sel[3]$_SDFF_PN0_/QN arr 236.97   (at the SDC's 5.41 fF)
   max rise clk cal_sel[3]$_SDFF_PN0_/QN arr 248.55   (at the SDC's 5.41 fF)
   view cell_rise: 249.97 at 1.44 fF, 251.95 at 2.88 fF, 255.50 at 5.76 fF

- The min and max analyses of the same path differ by 11.6 ps: the Liberty pin
  capacitances and the slews along the tile's clock tree are smaller in the min analysis
  (the clock port's net reads 4.77 fF min against 5.01 fF max, the first tree buffer's
  13.93 against 15.77 fF). ``write_timing_model`` writes one table an arc, from the max
  analysis, and the top times hold with it.
- The table does not give the tile's own max arrival at the SDC's load: at 5.41 fF it reads
  255.1 ps against 248.6 ps. Extrapolated to the net's own 0.41 fF, without the SDC's
  ``set_load``, it gives 248.55 ps, the arrival at 5.41 fF: the arc counts the path's
  arrival at the SDC's load but takes the driver's own delay off at the net's load without
  it, so every clock-to-output arc reads late by the driver's delay over the SDC's load.

``write_output_arcs`` (``flow/common/timing_model.tcl``) now runs after
``write_derated_timing_model`` in the same session: it finds each output's earliest and
latest arrival from the level's registers by clock and transition, moves each
clock-to-output delay table so that it gives the max arrival at the SDC's load, and writes
a second view, ``_min``, whose tables give the min arrival. The dependence on the load
stays the driver's; the transition tables stay as written. It stops on a clocked output
path without an arc, an arc without paths, a falling-edge arc or a table of two
dimensions. On the routed tile (``make tile-views``):

.. code-block:: none

   Timing view build/dem_tile/dem_tile_slow.lib: 358 clock-to-output arcs moved to the max arrivals by -15.0 to -11.6 ps
   Timing view build/dem_tile/dem_tile_slow_min.lib: min arrivals -26.8 to -8.8 ps from the max ones
   Timing view build/dem_tile/dem_tile_typical.lib: 358 clock-to-output arcs moved to the max arrivals by -9.7 to -8.2 ps
   Timing view build/dem_tile/dem_tile_typical_min.lib: min arrivals -17.9 to -5.9 ps from the max ones
   Timing view build/dem_tile/dem_tile_fast.lib: 358 clock-to-output arcs moved to the max arrivals by -6.7 to -6.1 ps
   Timing view build/dem_tile/dem_tile_fast_min.lib: min arrivals -13.2 to -4.1 ps from the max ones

The top's stages that repair or report hold (clock tree, global route, ECO, the timing
reports, and the top's own views) read the ``_min`` view as each corner's min library
(``read_liberty -min``, ``TILE_MIN_VIEWS`` in ``flow/dem_top/top.mk``). Read after the
design, the library was ignored: the arc at ``u_tile3/cal_sel[42]`` stayed 234.78 ps at FF.
Read ahead of it, inside ``read_db`` (``flow/dem_top/common.tcl``), it gave 219.43 ps, and
run 39's final database then read hold at FF −9.8 ps at ``held_sel[222]`` and at SS
−24.8 ps at ``held_sel[478]``, against −5.8 and −17.3 ps flat: the views now read these
paths 4 to 7 ps worse than flat timing, which times the tile's clock input with the top's
real slew. Sign-off reads one view a corner, the max one.

Hold repair against setup (run 40)
----------------------------------

``make top-drt`` on the new views (uncommitted tree of commit 7e6b15d without the setup
margin). The tree stage ended at −0.18 ps setup; global route repaired setup to +0.35 ps,
then hold, and ended at:

.. code-block:: none

   worst slack max -136.31
   tns max -3928.01
   worst slack min 8.79

The worst path (``8_grt_func_slow.rpt``) runs from ``u_correlator.dump_value[35]`` through
``u_correlator.u_write1`` into ``u_broadcast.weight_data[18]``, and carries
``hold7795`` (HB4xp67, 137.8 ps at SS), which the global-route hold repair put ahead of
the tree stage's ``hold5905``. That buffer drives six functional loads of ``u_write1`` on
their way to the weight memory's write data, the same place as run 37's ``hold7184``. A
delay cell is chosen for the hold that it must add at FF, and its Liberty table gives it
about twice that at SS (HB4xp67: 67 to 296 ps at SS against 34 to 129 ps at FF over its
table's first row), while ``repair_timing -hold`` keeps a cell off a load only when the
load's setup slack is short of the hold to add plus its setup margin, zero unless given.
The detailed route was stopped. The hold repair now keeps 100 ps of setup slack on the
loads that it delays (``repair_timing -hold -setup_margin 100``, in
``repair_hold_functional_first``).

Port registers on a copy of their leaf's driver
-----------------------------------------------

Run 39's ECO split kept ``obs_chan[0]``'s register on its leaf's driver
``clkbuf_3_5_0_clk_regs``, 75 µm east of the register, on a leaf routed on M2 and M3: 148.8 ps of
clock slew at TT and 56.6 ps of port skew. ``copy_leaf_driver`` (``flow/dem_top/eco.tcl``)
now groups the port registers more than 30 µm from a split leaf's driver as the other
loads are grouped, and gives each group a copy of that driver at its centre, fed from the
driver's own input: the same cell at the same stage of the tree. A clock gate is not
copied. The connections go through the timer's ``connect_pin`` and ``disconnect_pin``;
the timer's ``make_net`` left no net in the database, and the first trial's registers lost
their clock without an error, so the net is made in the database and the stage stops unless
each copy is connected as planned. A copy of a Liberty cell taken from the fast library had
no arcs at the slow corner (the second trial, no clock reached the moved registers); the
copy takes the driver's own cell.

On run 39's routed database over its extraction, with new wires estimated (scratch trial
of the ECO's first steps, then ``repair_design``):

.. code-block:: none

   before: 3810 clk registers, mean 584.6 ps; port registers 587, worst 38.7 ps at obs_chan[0]$_SDFF_PN0_/CLK, 0 over 55.6
   before: clock pins over 60 ps at SS: 100
   Clock leaf clknet_3_5_0_clk_regs: 1 port registers on clock_port_copy_1, a copy of clkbuf_3_5_0_clk_regs at (286.2, 152.7)
   Clock leaves: 17 nets split, 45 buffers for 122 clock pins; 9 port registers kept on their drivers, 6 of them on 5 copies
   after_repair_design: 3810 clk registers, mean 589.7 ps; port registers 587, worst 24.9 ps at u_reset_dist.u_sync/stage[0]$_DFF_PN0_/CLK, 0 over 55.6
   after_repair_design: clock pins over 60 ps at SS: 2
   obs_chan[0]$_SDFF_PN0_/CLK slew 12.343109 arr 571.8448214953042

The trial's port skew is measured at SS against all 3,810 registers; sign-off's is at each
corner.

Run 41
------

``make top-grt`` and ``make top-drt`` on commit 7e6b15d's tree:

.. code-block:: none

   tree stage:     worst slack max 11.07   tns max 0.00   worst slack min 4.84   (2,038 + 1,015 hold buffers)
   global route:   worst slack max 2.68    tns max 0.00   worst slack min -5.88  (572 + 626 hold buffers, RSZ-0064 twice)

At global route the worst hold at SS is ``u_tile7/cal_sel[42]`` into
``u_cal_collect.held_sel[462]`` (−5.9 ps, through the min view), and at FF −0.39 ps.

Detailed route: 0 violations (36 minutes on fourteen threads). The ECO (``make top-eco``
on commit b720f41) read the routed top at +25.45 ps setup and −13.05 ps hold before its
repair. Its split put three port registers on two copies, fed from their drivers' inputs
(``clock_port_copy_1`` for ``obs_chan[0]``), and left no clock pin over 60 ps at SS over
estimated wires. Its first pass's reroute ended at −80.8 ps setup at
``u_correlator.u_wgt1.u_ram/wd_in[21]`` and −31.3 ps hold at ``cal_active[4]``; the second
pass mended setup with one cell's threshold (+5.7 ps) and left hold −5.8 ps at FF on eight
of the observation inputs' ``edge_err`` registers (``RSZ-0064``). The final top times at:

.. code-block:: none

   6_final_func_slow.rpt:   worst slack max 5.97     worst slack min 5.68
   6_final_func_fast.rpt:   worst slack max 222.74   worst slack min -5.92
   6_final_shift_slow.rpt:  worst slack max 318.81   worst slack min 5.68
   6_final_shift_fast.rpt:  worst slack max 641.07   worst slack min -5.92

and its whole sign-off run (``signoff run signoff/dem_top.toml -j 10 --out
build/signoff/dem_top --record``) reads:

.. code-block:: none

   FAIL  slack        40 of 42 items passed, 38 s
           fail hold/func/FF: -0.005917 ns (at least 0), obs_err[39] to u_obs_input.edge_err[39]$_DFF_P_/D; 8 of 8751 endpoints miss, by 0.027 ns in all
           fail hold/shift/FF: -0.005917 ns (at least 0), obs_err[39] to u_obs_input.edge_err[39]$_DFF_P_/D; 10 of 12672 endpoints miss, by 0.03205 ns in all
   OPEN  clocks       14 of 16 items passed, 236 s
           fail port_skew/func/TT/clk: 0.056461 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.5928, mean 0.5363; 1 of 564 port registers over
           fail port_skew/func/FF/clk: 0.059354 ns (at most 0.05555), obs_chan[0]$_SDFF_PN0_/CLK at 0.4901, mean 0.4308; 1 of 564 port registers over
   OPEN  lvs          6 of 7 items passed, 288 s
   SIGNOFF FAIL dem_top (not signed off): 26 passed; failed: slack; open: lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew passes: no register clock pin is over 60 ps at TT, where run 39 had six. The
flat hold misses of run 39 out of the tiles' ``cal_sel`` are gone from the top's own
timing: at SS the worst of those paths reads +5.7 ps at ``held_sel[7]`` through the min
views. Two misses remain:

- Hold at FF into ``edge_err``: the observation inputs' paths have 100 to 110 ps of setup
  slack at SS, so the hold repair's 100 ps setup margin kept its delay cells off them. The
  ECO now ends its repair with a last hold pass that takes only HB1xp67 and HB2xp67 (HB2xp67:
  36 to 63 ps at SS up to 2.9 fF at a 5 ps input slew, 18 to 30 ps at FF) and keeps 60 ps
  of setup slack.
- Port skew at ``obs_chan[0]``: the copy's input wire, from ``clkbuf_1_1_2_clk_regs`` 103 µm
  east, took 63.2 ps at FF with 189 ps of slew (``report_checks`` over the final
  extraction). The estimate that the stage printed read this register 15 ps early at FF:
  it keeps the extracted parasitics of a net whose pins change and leaves out the new
  branch. A second trial fed the copy from the chain's first buffer, three stages up, with
  four copies in a chain to keep the number of stages: 49.4 ps early at FF and 83.9 ps at
  SS over estimated wires, lightly loaded copies being faster than the tree's buffers. The
  ECO now feeds it from the net one stage above the driver's input with a chain of two
  copies at the register (73 µm of feed wire instead of 103).


Run 42
------

``make top-eco`` from run 41's routed database on the ECO of this record's last commit,
then ``make top-final top-gds top-spef top-final-timing``. The split, with the chain of
copies fed one stage up:

.. code-block:: none

   Mean clock arrival of 3810 registers on clk: 717.8 ps at SS, 428.8 ps at FF
   Clock leaf clknet_3_5_0_clk_regs: 1 port registers on clock_port_copy_1, 2 copies of clkbuf_3_5_0_clk_regs at (286.4, 152.7) fed from clknet_1_1_1_clk_regs, 57.1 ps from the mean over estimated new wires
   Clock leaf net4132: 2 port registers on clock_port_copy_2, 2 copies of wire4133 at (32.8, 161.2) fed from clknet_1_0_2_clk_regs, 9.1 ps from the mean over estimated new wires
   Clock leaves: 12 nets split, 31 buffers for 109 clock pins; 3 port registers kept on their drivers, 3 of them on 2 chains of copies

The 57.1 ps leave out the feed wire, as above; routed, ``obs_chan[0]`` is no longer the
worst port register. The first pass's hold repair inserted 83 and 58 delay cells and its
last repair 22 more for the 25 endpoints left (no ``RSZ-0064``). As in run 41, the first
pass's reroute read setup −79.1 ps at the weight memory's write data, which the second
pass mended with one cell's threshold (+7.3 ps); its hold repair ended at +3.26 ps. That
setup drop after the first reroute was not looked into further. The final top:

.. code-block:: none

   6_final_func_slow.rpt:   worst slack max 7.09     worst slack min 5.76
   6_final_func_fast.rpt:   worst slack max 284.27   worst slack min 3.24
   6_final_shift_slow.rpt:  worst slack max 319.46   worst slack min 5.76
   6_final_shift_fast.rpt:  worst slack max 641.82   worst slack min 3.24

The first whole sign-off run failed ``clocks`` only on the pending row that it no longer
needed ("nothing fails under the pending row dem_top:clocks: remove the row"); with the
rows of ``clocks`` and flat timing removed, the whole run reads:

.. code-block:: none

   PASS  slack        42 of 42 items passed, 33 s
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  drc          3 of 3 items passed, 781 s
   OPEN  lvs          6 of 7 items passed, 258 s
   figures: ... synth_cells=16441 die_area_um2=93709 ... power_mw=146.75 period_ns=1.111 setup_slack_ns=0.007093 hold_slack_ns=0.003237 ...
   SIGNOFF OPEN dem_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

with clock slew 57.2 ps at TT (0 of 3,823 pins over 60) and port skew 49.9 ps at SS,
46.6 ps at TT and 45.5 ps at FF (``obs_chan[1]``), setup +7.1 ps at SS into
``u_correlator.u_wgt1.u_ram/wd_in[21]`` (an estimate: the SRAM has a typical view only),
hold +3.2 ps at FF and +16.0 ps at SS, static drop 0.95% on ``VDD`` and 1.09% on ``VSS``.
The open item is the well check (``tool:``), unchanged since run 28.

The own checks (``make -k -j 3 own-checks CHECK_STAGE=final``) all pass:

.. code-block:: none

   PASS   flat_timing  slow setup over the whole design: worst slack 7.1 ps, limit at least 0 ps
   PASS   flat_timing  slow hold over the whole design: worst slack 13.8 ps, limit at least 0 ps
   PASS   flat_timing  slow setup across tile boundaries: worst slack 83.9 ps, limit at least 0 ps (propagated clocks)
   PASS   flat_timing  fast hold over the whole design: worst slack 0.4 ps, limit at least 0 ps
   PASS   latency_lanes 32 of 32 lanes measured, 8 cycles in every measured lane, limit at most 9 and equal in every lane
   PASS   power_reports idle: 5.818 of 128.203 mW (4.5%), limit at most 15% of full-load standard-cell power (estimate: activity of every net from the netlists' simulation, extracted parasitics)
   PASS   power_reports partial: 40.082 of 128.203 mW (31.3%), limit at most 40% of full-load standard-cell power (estimate: activity of every net from the netlists' simulation, extracted parasitics)
   PASS   gated_flops  design headed by dem_top: 31355 of 31454 flops (99.7%), limit at least 90% (dem_top 3755 of 3822, 8 x dem_tile 3450 of 3454)
   PASS   slvt_share   design headed by dem_top: 84 of 287902 cells (0.03%), limit at most 32% (dem_top 20 of 23910, 8 x dem_tile 8 of 32999)

and scan shift through all 36 chains, the floorplan rules and the tiles' well taps. Flat
hold at FF has 0.4 ps to spare; the top's own timing reads +3.2 ps there, through the
views, which time the tiles' clock input with an ideal edge.

The top's views (``make views``): the first attempt stopped on ``scan_out[0]``, whose net
is not named after the port. A first fix asked the timer for the port's net, which it
refuses for a port (``STA-0100``), and that failure made ``make`` delete the tile's slow
view; the port's net is now taken from the database, and the tile's views were written
again with the same content (``sha256sum`` as recorded in the stamps of the top's
stages).

.. code-block:: none

   Timing view build/dem_top/dem_top_slow.lib: 2402 check arcs take the derates, 18.4 to 52.6 ps
   Timing view build/dem_top/dem_top_slow.lib: 1808 clock-to-output arcs moved to the max arrivals by -14.9 to -11.4 ps
   Timing view build/dem_top/dem_top_slow_min.lib: min arrivals -38.1 to -17.9 ps from the max ones

The release bars on run 42 (``signoff run signoff/dem_top.toml --release -j 8 --out
build/signoff/dem_top_release``), where nothing may be open:

.. code-block:: none

   FAIL  lvs          6 of 7 items passed, 269 s
   SIGNOFF FAIL dem_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The only failing item is the well check of the ``tool:`` row. A first release run on the
same database errored in ``crossings``, ``sdc``, ``exceptions``, ``clocks``,
``constrained`` and ``macros`` with "cannot read file build/dem_tile/dem_tile_slow.lib":
the views' failed fix above had made ``make`` delete the tile's slow view while that run
read it. The run above was started after the view was written again.
