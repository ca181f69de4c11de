The top routed on tree C
========================

Runs: a whole sign-off run of the tile on the clean build of run 30 (``signoff run
signoff/dem_tile.toml -j 2 --out build/signoff/dem_tile --record``, run 32); the top's
detailed route on tree C (commit e1f162e, run 31's global route) to its end on fourteen
threads, its ECO stage, final step, extraction, GDS and timing (``make top-final top-gds
top-spef top-final-timing`` on commits ccd38fd and cdee367, run 33, whose ECO reroute did
not converge and was stopped).

The tile's sign-off again (run 32)
----------------------------------

The clean build had lost the tile's sign-off folder, which the top's ``levels`` check
reads. The whole run on the rebuilt tile gave the figures of run 25 to the last digit, and
wrote no new figure to ``runs/signoff.csv``:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 3725 s
   PASS  mutants      2 of 2 items passed, 4013 s
   figures: ... setup_slack_ns=0.084655 hold_slack_ns=0.007928 timed_endpoints=17900 ...
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It took 67 minutes on two jobs beside the top's ECO reroute on fourteen threads.

Detailed route (run 33)
-----------------------

The route from run 31's global route repeated the stopped attempt of the last working
session pass for pass, and the router's stubborn-tile pass cleared the last ten
violations, as it had cleared run 27's last five:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     9,801       23.2
1     1,496       30.1
2     948         22.5
3     38          15.9
4     12          4.0
5     11          3.4
6     10          2.9
7     10          3.6
8     0           26.7
====  ==========  =======

.. code-block:: none

   [INFO DRT-0267] cpu time = 23:57:36, elapsed time = 02:12:13, memory = 14299.10 (MB), peak = 18047.86 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Detailed route: 0 violations
   Design area 71342 um^2 76% utilization.

The ten that stayed from pass 5 to pass 7 were M3 spacings and shorts between signal
routes and the ``VDD`` and ``VSS`` stacks' M3 pads, in the spine (y = 152 to 160 µm) and
in the centre column (y = 88 to 90 µm), and one M5 spacing at ``feed_data[347]``.

ECO stage (run 33)
------------------

The ECO stage read the routed top's extracted parasitics at SS and FF together:

.. code-block:: none

   Routed top before the ECO
   worst slack max 42.00
   tns max 0.00
   worst slack min -11.25

Hold missed at 74 endpoints, the worst at the SRAM input ``u_correlator.u_acc0.u_ram/wd_in[28]``
(an estimate: the SRAMs' timing rests on their typical-only model), and 34 pins were over
the 320 ps slew limit, the worst on ``u_correlator.u_align.delay_word`` registers (350.6
ps). Before this run the stage repaired slew with ``scan_en`` held at 0, and
``repair_design`` leaves a net under case analysis alone: the top-level ``scan_en`` net of
tree C (32 ``feed_data`` registers and ``u_tile0``'s pin, 81 fF) read 376 ps at SS at
global route. A trial repair on the global-route database left it at 376 ps with the enable
held and brought it to 152 ps with the enable free, so the stage now repairs slew with
``scan_en`` free (commit ccd38fd). The repair then sized 9 cells, added 22 buffers on 24
nets, found no setup miss and added 70 hold buffers (hold +3.1 ps against its 3 ps margin):

.. code-block:: none

   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0038] Inserted 22 buffers in 24 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   ECO: 196 nets to reroute

The reroute stopped 17 minutes into its first pass:

.. code-block:: none

   [ERROR DRT-1231] Pin u_correlator.u_accumulators.running\[1\]\[367\]$_SDFF_PP0_/SE does not have access point

That register, its place and its net were as before the ECO, and no new or changed cell
stood within 3 µm of it (read on a scratch copy of the stage up to its reroute); the
router's own ``pin_access``, run on that copy after the incremental global route, found an
access point for every pin, this one included. The stage already destroyed the named net's
wires and routed again on this error, but it looked for the pin in the Tcl error, which
carries only ``DRT-1231``; the pin is now read from the stage's log (commit cdee367). With
that, the stage routed again in the same session, and the second attempt started from the
first one's state (its first pass began at 1,143 violations, where the first had
stopped) and did not converge:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     2,777       28.3
1     2,002       29.6
2     2,000       17.3
3     1,182       16.1
4     1,144       2.8
5-8   1,144       about 1 each
====  ==========  =======

The run was stopped in its tenth pass. Its violations were not listed, since the stage asked
for a report only at the end. Run 28's ECO had rerouted 959 nets from 6,665 to 0 in seven
passes, so the plateau is taken to be the stopped attempt's routes, which the router keeps
from one call to the next in a session and which the second call could not rip up.

The reroute now runs in a session of its own (commit a16a80e): the ECO stage writes its
database after the incremental global route (every one of the 196 touched nets had its
guides in it, read on the scratch copy), and each attempt reads that database in a new
session, destroys the wires of the nets that earlier attempts named, routes with a
violation report after every pass, checks antennas and writes the stage's database; a
route that ends with violations keeps its database beside the stage's name. A trial of the
new session on the scratch copy read the database, destroyed the named net's wires and
started routing. The ECO stage was started again on that commit at the end of the working
session; its result is not part of this record.

Not run
-------

The top's final step, extraction, GDS and sign-off run on tree C, the own checks on its
final netlists, and the layout picture of the routed top on tree C (the README's picture is
still run 29's).
