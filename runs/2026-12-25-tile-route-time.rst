.. ==========================================================================
.. 2026-12-25-tile-route-time.rst
.. Tile detailed route and ECO route time
.. ==========================================================================

================================
Tile route and ECO route time
================================

The tile's detailed route of run R1 took 2 h 30 min at 8 threads, and the
ECO stage of run E1 another 2 h 23 min at 6 threads because it destroyed
every signal wire and routed the tile again. Together they took most of the
time that one build of both levels may use. The new runs below used 6
threads (``NUM_CORES=6``) on copies of the tile's databases of R1.

Cause of the slow route
=======================

Iteration 0 of R1's global route, routed again alone, gave the same 6,713
markers in 24 min (R1 took 15 min at 8 threads). The markers do not gather
at the west-edge pins or at the code store. Table 1 gives where they lie and
which nets they touch.

.. table:: Table 1. Markers after iteration 0 of R1's route (19,247 nets)

   ====================================  =======
   Place or nets                         Markers
   ====================================  =======
   Core east of x = 30 um                5,374
   West strip of port registers            969
   East side of the code store             310
   Over and north of the code store         60
   Clock nets with double spacing (260)  1,322
   Other clock nets                        707
   ====================================  =======

The router's time per worker (``set_debug_level DRT autotuner 1``) was
read for the first 202 workers of iteration 0. The slowest lie at x = 64 to
88 um, where the flop arrays sit at 82% to 95% of local utilization and
the clock tree's upper nets carry the tree builder's double spacing rule
(``CTS_NDR_*``) on M2 to M6. The same worker without that rule:

.. code-block:: text

   [DEBUG DRT-autotuner] worker (71.820 19.950) (75.810 23.940) time 156.0 ... curr_#DRVs 166
   [DEBUG DRT-autotuner] worker (71.820 19.950) (75.810 23.940) time   9.4 ... curr_#DRVs 15

Over those 202 workers the router spent 2,981 s with the rule and 1,015 s
without it. A router opened on the routed database of R1 with nothing
changed left 824 markers after one pass, every one of them between a clock
net with the rule and a rail or pin on M1 or M2. With the rule kept on M5
and M6 alone, iteration 0 reached 50% in 5.3 min, as slow as with the full
rule (5.3 min) and against 2.3 min without it, so the cost is not confined
to the layers of pin access. The route stage now clears the rule on every
clock net before detailed routing. The top already clears it before global
routing (GRT-0183), so nothing changes there.

Cause of the full ECO route
===========================

A router started in a session that had extracted the tile misread its
wires and routed every net again over them. With nothing changed but
``extract_parasitics`` ahead of ``detailed_route``, iteration 0 stood at
279,430 markers at 40% and 444,456 at 60% and was stopped, as in E1's
first attempt. The route stage therefore extracts the tile once its
database is saved and writes ``7_route.spef``. The ECO stage reads that
SPEF. In runs E2 and E3 it destroyed only the wires of the nets on new,
resized and moved cells (76 nets in E2, 70 in E3) and routed incrementally.

.. code-block:: text

   ECO nets rerouted: 70
   [INFO DRT-0199]   Number of violations = 424.     (iteration 0)
   ...  17, 9, 1, 1
   [INFO DRT-0199]   Number of violations = 0.       (stubborn tiles iteration)
   [INFO DRT-0267] cpu time = 00:27:18, elapsed time = 00:05:18, memory = 6556.09 (MB), peak = 8250.40 (MB)
   Router violations: 0

Results
=======

Run R4 routed R1's global route with the new route stage. Run E2 applied
the new ECO stage to R1's routed database (the rule cleared, SPEF of E1),
and run E3 to that of R4. Slack is that of the final stage on its own
extraction. Table 2 compares them with R1 and E1.

.. table:: Table 2. Route and ECO before and after

   ==============================  =========  =========  ========  ========  ========
   Figure                          R1         E1         R4        E2        E3
   ==============================  =========  =========  ========  ========  ========
   Threads                         8          6          6         6         6
   Iteration 0 markers             6,713      6,899      4,842     465       424
   Iteration 0 time                15 min     19 min     4.5 min   2.4 min   2.1 min
   Detailed route time             2 h 30     2 h 23     14.9 min  5.1 min   5.3 min
   Stage time                      n/a        2 h 25     18.2 min  8.8 min   8.2 min
   Peak memory (GB)                16.5       8.9        9.8       8.5       8.4
   Router markers                  0          0          0         0         0
   Setup WNS, slow (ps)            -58.0      +6.1       -53.3     +5.4      +3.1
   Hold WNS, fast (ps)             +2.4       +9.0       +4.9      +7.2      +8.5
   Design area (um2)               3,475      3,479      3,475     3,479     3,478
   ==============================  =========  =========  ========  ========  ========

R4's slack is that of the extraction which the ECO stage read. R4 was
routed twice. The first run was extracted in a session of its own, and the
second, whose stage time the table gives, ran the finished route stage with
its own extraction and wrote the same database and SPEF. The route and ECO
stages of the tile now take about 27 minutes together, against nearly
5 hours.

Without the spacing rule the clock nets couple more. Table 3 gives the
project's clock tree script (func mode) and the worst register clock pin
slew on the final SPEF, which sign-off limits to 60 ps at TT.

.. table:: Table 3. Clock tree of E1 and E3

   ==========================================  ========  ========
   Figure                                      E1        E3
   ==========================================  ========  ========
   Register latency, mean, slow (ps)           258.2     270.4
   Register skew, slow (ps)                    66.8      76.8
   Worst tree pin slew, slow (ps)              120.0     140.8
   Worst register clock pin slew, slow (ps)    44.4      54.0
   Worst register clock pin slew, TT (ps)      36.6      48.0
   ==========================================  ========  ========

The worst pin in both is ``u_memory.spare_request[34]$_DFF_P_/CLK``, on one
of the three leaves that the ECO stage splits. In E3 it reads 54.0 ps at the
slow corner after the ECO route, above the stage's own split threshold of
50 ps, which it judges on the extraction before repair.

Not run
=======

Sign-off was not run on E3, nor its views, GDS, DRC or LVS. The TT slews
above come from the flow's own SPEF with the TT libraries, not from
sign-off. The top was not routed with the new stages. Its ECO stage now
also reroutes only the nets that repair touched, and its route stage now
extracts in place of its ECO stage. Clearing the rule before global
routing instead (the top's setting) was not tried.

Clean build
===========

Run B1 built the tile from a clean folder with make (6 threads) on the
committed flow. Its incremental ECO route stopped on a pin of an unchanged
flop:

.. code-block:: text

   ECO cells new or resized: 47
   [ERROR DRT-1231] Pin execute_load$_DFF_P_/D does not have access point

Removing the wires of the nets of every cell within 0.5 um of a changed
cell as well (1,370 nets) stopped on the same pin. A second
``detailed_route`` in the same session, after every signal wire had been
removed, stood at 141 markers from iteration 4 to 64. The ECO stage
therefore removes every signal wire again and routes from the guides, as
in E1 (commit 5c2bcc8). Without the clock spacing rule and without an
extraction in the session, that route took 13.4 minutes to 0 markers.
Table 4 gives the clean build.

.. table:: Table 4. Clean build of the tile (B1)

   ===========================  ==========  ==========  =========  ========
   Stage                        Wall time   Setup (ps)  Hold (ps)  Markers
   ===========================  ==========  ==========  =========  ========
   Synthesis to placement       2 min       +47.6       n/a        n/a
   Clock tree                   1.3 min     +24.1       +7.5       n/a
   Global route                 4.4 min     -58.1       -3.1       n/a
   Detailed route               11.5 min    n/a         n/a        0
   ECO (full route)             13.4 min    n/a         n/a        0
   Final, GDS and views         1.3 min     +11.7       +3.7       n/a
   ===========================  ==========  ==========  =========  ========

The ECO line gives the router's time; the stage took about 16 minutes.
The setup and hold of the final stage come from its own extraction. Its
full sign-off run S6 failed electrical alone: 22 pins of the scan enable
and of hold cells' inputs over the 320 ps slew limit, up to 367 ps, since
the ECO's route moves every wire after repair. With a 20% margin in the
ECO's repair, and a second repair after hold repair, run S7 left 16 such
pins (up to 354 ps, on a branch that a BUFx16f drives across 60 um) and
missed setup by 4.9 ps at one clock-gate enable. A wire-length limit of
40 um in that repair inserted 541 buffers and stopped the ECO's global
route with GRT-0232, so it was taken back. The tile's clean build is
therefore not signed off yet.

