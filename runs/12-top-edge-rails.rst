Supply stacks at the port edges
===============================

Runs: a reading of the per-pass violation reports of the top's detailed route of run 20,
and the power grid stage of the top run alone on the floorplan database of run 18, once
as committed and once from a copy with the new edge step left out (both in a scratch
folder, one thread each).

Where the route stalled
-----------------------

The top's route stage asks the router for a violation report after every pass
(``-drc_report_iter_step 1``), and run 20 left one for each of its passes 0 to 19
beside the stage's log. The earlier records of this route and of the south strip say
that the router lists its violations only at its end; that was wrong, and the reports
locate all of them. Pass 19's report holds 263 violations, and every one is between
``VSS`` and a signal port on the north or south die edge:

=====================  ===========  =====  =====
class                  layer        south  north
=====================  ===========  =====  =====
spacing                M5           74     53
end-of-line spacing    M5           44     35
cut spacing table      V4           0      35
short                  M5           8      3
end-of-line keep-out   M5           8      3
=====================  ===========  =====  =====

The south ones are on ``dac_elem`` ports (134), the north ones on ``sample_data``
(116) and ``scan_out`` (13). Typical lines of the report:

.. code-block:: none

   violation type: Metal Spacing
           srcs: net:VSS net:dac_elem[6]
           bbox = (9.7920, 0.2270) - (9.8160, 0.2430) on Layer M5
   violation type: Metal Spacing
           srcs: net:VSS net:sample_data[34]
           bbox = (40.0320, 163.3770) - (40.0560, 163.3810) on Layer M5

Every port on these two edges is an M5 pin 0.024 µm wide and 0.192 µm deep. The rails
alternate every 0.27 µm, and the rail nearest each edge is ``VSS`` (at 0.270 µm and at
163.350 µm). The grid joins that rail to every M7 strap above it by a stack whose M5
pad is 0.258 by 0.054 µm, at 0.243 to 0.297 µm: 0.051 µm beyond the pin's end. A route
that leaves the pin northward on M5 meets the pad at once, and one that drops to M4 meets
the V4 array of the same stack. Neither the pin nor the stack can move, so the router
went round the same few hundred places pass after pass. The strip change of run 23
thinned the stacks under the tiles on every strip rail, which left the edge rail with a
stack every 17.28 µm under each tile and did nothing on the north edge, where the stacks
stand every 2.16 µm.

Change
------

On the rail nearest each of the two edges, every stack now ends at M3: its V3 to V6
arrays and its M4 to M6 pads are removed, and an M3 jumper as wide as the stack's V2
array (0.262 µm) takes it to the stack of the same net on the next ``VSS`` rail, 0.54 µm
further in, which stays whole. The jumper crosses the ``VDD`` rail between them on M3,
where that rail has no stack (its straps are 2.16 µm away). The stage then checks that
no supply shape above M3 stands within 0.3 µm across or 0.25 µm along of any M5 port
pin, and stops if one does.

.. code-block:: none

   Strip: 3654 via and pad shapes under the tiles removed
   Edge rail south: VSS rail at 0.270 um ends its stacks at M3, jumpers to the next VSS rail
   Edge rail north: VSS rail at 163.350 um ends its stacks at M3, jumpers to the next VSS rail
   Edge rails: 1086 via and pad shapes removed, 181 M3 jumpers
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The 181 jumpers are 48 on the south rail and 133 on the north rail. Without the edge
step the check stops the stage:

.. code-block:: none

   Error: pdn_bad.tcl, 216 420 supply shapes above M3 stand beside the M5 port pins

Each jumper is about 2.2 squares of 0.262 µm M3, so the edge rail keeps its feeds; no
static IR figure of the top exists yet to confirm it.

Route in parts, tried and left
------------------------------

A route that restarts from a saved database would let a stopped run go on. The router
keeps the wires that it finds in the database, but on a small example design of the
flow a second call made no progress in its first passes: one call went from 63
violations after pass 0 to 9, 8 and 0; saving after pass 0 and calling again went to
49, 49 and 49. The top's route therefore stays one call.

Threads
-------

Passes 0 to 3 of run 20 kept 7.4, 7.1, 7.4 and 7.4 of its eight threads busy (processor
time over elapsed time in the router's log); only the later, small passes (3.3 in pass
4) wait on a few crowded workers. The stage now runs alone on twelve threads.

The top on the new tile
-----------------------

The top was then built again from synthesis to global route on the views of the tile
of run 25 and with the edge step (``make top-grt top-grt-timing``, four threads, run
26). The die is unchanged, 572.724 by 163.620 µm, since the tile's outline is. The
top's tree now brings its registers to 736 to 858 ps at SS (mean 793 ps) and each
tile's ``clk`` pin to 411 to 421 ps, 343 ps ahead of the tile's registers at 754 to
764 ps. Global route left no overflow (14.3% of M2 to M7 used).

=====================================  ============  ============
figure                                 run 18        run 26
=====================================  ============  ============
setup WNS, ``func`` at SS, after tree  −1.1 ps       +6.6 ps
setup WNS, ``func`` at SS, global      +0.1 ps       +1.5 ps
hold WNS, ``func`` at SS, global       −4.7 ps       −0.8 ps
hold WNS, ``func`` at FF, global       +3.5 ps       +0.2 ps
=====================================  ============  ============

The worst setup path at SS runs from the correlator's ``dump_value`` register into the
write port of ``u_wgt1``, so its slack rests on the SRAMs' typical-only model and is an
estimate. The worst hold path at SS runs from ``u_tile7`` into
``u_cal_collect.held_dither[31]``; the ECO stage on the routed database repairs hold.

Detailed route
--------------

The top's detailed route then ran alone on twelve threads from run 26's global route
(``make top-drt``, run 27). It ended with no violation after eight passes and 2 hours
44 minutes, against run 20's 263 from pass 4 on:

====  ==========  =======  ==========  =======
pass  run 20      minutes  run 27      minutes
====  ==========  =======  ==========  =======
0     10,823      45.5     9,883       30.3
1     1,756       66.6     1,393       39.8
2     1,249       39.4     928         30.4
3     313         23.2     45          19.3
4     270         11.6     12          20.9
5     269         5.9      5           4.1
6     275         3.6      5           2.8
7     267         4.1      0           about 9
====  ==========  =======  ==========  =======

Run 20 ran on eight threads from run 18's global route, so its minutes and counts are
given for the order of things, not as a measure of the change alone. From pass 1 on,
run 27's reports hold no violation at the south edge and none between a supply net and
an edge port. The last five (pass 5 and 6) were four M3 spacings between ``VSS`` and
signal routes in the north band, where a stack's 0.262 µm M3 pad stands over a row of
scan flops (``u_cal_collect.held_sel``), and one M3 short between ``VDD`` and a clock
net in the centre column; the router's stubborn-tile pass cleared them.

.. code-block:: none

   [INFO DRT-0267] cpu time = 24:43:01, elapsed time = 02:44:27, memory = 14041.50 (MB), peak = 17486.19 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Detailed route: 0 violations
   Design area 71183 um^2 76% utilization.

On the routed database with extracted parasitics, before the ECO stage, the top had
+25.8 ps of setup and −21.2 ps of hold over the slow and fast corners (the stage
loads both), and nine pins over the 320 ps slew limit
(the worst a clock gate's enable at 376 ps); the ECO stage buffered the nine nets and
added 48 hold buffers before rerouting them.

The ECO stage then began its reroute of the 108 nets that it had touched. The router's
first pass visits the whole die and had covered 30% (682 violations open) after about
half an hour on the stage's four threads, so the stage was stopped before the end of
the working session; nothing of it was kept. The stage now sets twelve threads for
its reroute. The ECO, final step, extraction and GDS of the top run next, from the
routed database of run 27, whose inputs have not changed.
