Top detailed route
==================

Runs: the tile's whole sign-off run again on the RTL of commit 514b946 (run 19, ``signoff
run signoff/dem_tile.toml -j 4 --record``, then ``--release``), the top's detailed route
on the routed tile's views with ``make top-drt`` on eight threads (run 20), starting from
the global-route database of run 18, whose inputs had not changed, and sign-off's
netlist checks on the top at global route with the function checks on the same RTL
(run 21, ``--only crossings,structure,gatesim,equiv,size`` on that database's netlist,
and ``--only lock,design,bench,mutants,coverage``).

Gate-level simulation from random start values
----------------------------------------------

For these checks the global-route database went through the top's final step into a
scratch folder, and a copy of ``signoff/dem_top.toml`` named that database and its GDS.
Equivalence (6 of 6) and size (2 of 2) passed at once. Gate-level simulation failed all
24 runs at their first edges:

.. code-block:: none

   fail synth/test=idle: fails from seed1, seed2, seed3: %Error: dem_tile_control.sv:43:
   Assertion failed in dem_top_tb.dut.u_u_tile0.u_control: lane clock stopped with a valid
   sample (sample_valid 1, stage_valid[8:2] 1001001)

The simulator starts every register at a random value, and the tiles inside the top's
netlist run from their RTL, so the tile's gate assertion and, once that was mended, the
MSB shaper's state assertion judged registers that no reset had cleared yet. Both
assertions now start at the first reset. They sit behind ``ifndef SYNTHESIS``, and the
tile's synthesized database is byte for byte the one that was routed, so no later stage
of the tile ran again. The top's gate-level runs then passed 24 of 24. On the faulty
copies of run 13 and of the full pass (the gate enable looking only at stage 8, the
raised shaper state one short) the bench still stops on the assertions:

.. code-block:: none

   fail run/test=mute: %Error: dem_tile_control.sv:49: Assertion failed in
   dem_top_tb.dut.u_tile0.u_control: lane clock stopped with a valid sample
   (sample_valid 0, stage_valid[8:2] 0000011)
   fail run/test=partial: %Error: dem_msb_shaper.sv:135: Assertion failed in
   dem_top_tb.dut.u_tile2.g_lane[2].u_lane.u_msb_shaper.unnamedblk1.unnamedblk2:
   MSB shaper state 14 leaves +/-14 (-15)

The same run listed 11 crossings without an entry (the ring's ``cal_enable`` and
``step_size`` synchronizers, and both reset synchronizers) and the top's lockup latch.
``signoff/dem_top.toml`` now lists them, and ``crossings`` and ``structure`` passed 7 of
7 each on that netlist. The top's final stage called a procedure of the stock flow that the
stage does not load, so it now uses the tile's final step, and the top's GDS merge was
tried on the global-route database (14 s, no orphan cells, the SRAMs' empty cells
allowed).

The top's function checks on this RTL are unchanged: bench 16 of 16 items, coverage
99.3% of lines and 99.1% of branches, mutants 28 of 30 and 20 of 20 in control.

Tile sign-off on this RTL
-------------------------

Run 19 gave ``SIGNOFF PASS dem_tile: 27 passed`` with every figure in
``runs/signoff.csv`` unchanged (setup +48.6 ps, hold +9.3 ps, 15.33 mW). Mutants stayed
at 26 of 30 and 19 of 20. The release bars, ``signoff run signoff/dem_tile.toml
--release``, also passed: ``SIGNOFF PASS dem_tile: 28 passed``. The four-state run
passed again (2,501 cycles known, lane clocks held in 5,444 tile cycles).

Detailed route of the top
-------------------------

The router ran on eight threads from the global-route database of run 18. Its passes:

=========  ==========  ===========
pass       violations  minutes
=========  ==========  ===========
0          10,823      45.5
1          1,756       66.6
2          1,249       39.4
3          313         23.2
4          270         11.6
5          269         5.9
6          275         3.6
7          267         4.1
8          267         1.8
9          263         4.0
10 to 19   263         2 to 7 each
20         102 at 90%  stopped
=========  ==========  ===========

From pass 4 to pass 19 (the router counts from 0) the same classes stayed: 35 V4 cut-spacing, 79
M5 end-of-line, 127 M5 spacing and 12 M5 shorts, with two or three others. The run was
stopped during pass 20, about 4 hours 20 minutes in, on the reading that it had stalled.
That reading was wrong. The log is written in blocks, and once flushed it showed pass
20 clearing the violations: 263 at 20% of the pass, 209 at 30%, 154 at 60% and 102 at
80%.
The routed database is written only at the end of the stage, so nothing of the run was
kept. A detailed route of this length needs a saved database between passes, which the
stage does not write yet.

After the first pass the violations were spread over M2 to M6: end-of-line keep-outs
and rechecks on M2 (1,623 and 1,301), spacing on M3 and M6 (780 and 756) and shorts on
M2 to M4. Within each pass a few groups of workers took 10 to 12 minutes each while the
rest took seconds, which points at a few crowded places rather than the whole die.

The global-route database shows where. The south strip below the tiles is 2.16 µm
tall (eight rows) and holds 864 port buffers (``BUFx2``, one for each ``dac_elem``
bit), 845 hold buffers (``HB4xp67``) on the same paths, 118 taps and 848 supply via
stacks from the M2 rails to the M7 straps. Each stack level is an array of four cuts
0.288 µm wide, so a strap's stack cuts six M5 tracks every 2.16 µm along the strip.
Each ``dac_elem`` bit leaves its tile through an M5 pin on the tile's south edge
(0.48 to 0.528 µm apart) and must pass through both buffers to an M5 port right below,
inside those eight rows. The violations that stayed from pass 4 on are M5
end-of-line, spacing and shorts and V4 cut spacing, which is what that corner would
produce. This record first called the strip the suspected place, on the reading that the router
lists its violations only at its end. The router had in fact written a report after
every pass, and pass 19's report places all 263 violations between ``VSS`` and the
ports of the north and south edges (supply stacks at the port edges record). The grid change that thins the strip's stacks, judged at global route only,
is in the supply stacks record (run 23); the hold buffers on the ``dac_elem`` outputs
stay, and the reason is given there.
