.. ==========================================================================
.. runs.rst
.. Table of flow, bench and sign-off runs
.. ==========================================================================

==============
Runs
==============

Table 1 lists the runs. Timing is setup at the slow corner with 5% derates,
the 10% macro derate and 33 ps of uncertainty, against ideal clocks before
the clock tree and propagated clocks after it. Area is the placed design
area reported by OpenROAD. A record is named where a run decided something.
Every flow run used 8 threads (``NUM_CORES=8``).

.. table:: Table 1. Runs

   ===  ========  =========  ==============  ========  =========  =========  ========  ===  ==========  ==============================
   Run  Level     Commit     Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC  Area (um2)  Record
   ===  ========  =========  ==============  ========  =========  =========  ========  ===  ==========  ==============================
   P1   ppe_tile  none *     placement       +0.1      0          n/a        n/a       n/a  2,414
   P2   ppe_top   none *     placement       -810.2    -93,611.6  n/a        n/a       n/a  54,185      2026-12-24-top-first-placement
   P3   ppe_top   none *     placement       -14.9     -40.8      n/a        0 (1)     n/a  54,185      2026-12-24-top-first-placement
   S1   ppe_tile  c912b79    synthesis       n/a       n/a        n/a        n/a       n/a  n/a         THREADS 3, 5, 6 (2)
   P5   ppe_top   0f1e76d    placement       +4.1      0          n/a        n/a       n/a  55,972      2026-12-24-top-first-placement
   P6   ppe_tile  0f1e76d    placement       -0.4      -3.9       n/a        n/a       n/a  2,823
   C1   ppe_tile  0f1e76d    clock tree      -45.8     -53,990.8  +8.4       n/a       n/a  n/a         (3)
   G1   ppe_tile  0f1e76d    global route    -69.0     -48,304.7  -37.6      n/a       n/a  n/a         (3)
   M1   both      fd82e97    bench, mutants  n/a       n/a        n/a        n/a       n/a  n/a         2026-12-24-bench-mutants
   M2   both      6582a42    bench, mutants  n/a       n/a        n/a        n/a       n/a  n/a         2026-12-24-bench-mutants
   ===  ========  =========  ==============  ========  =========  =========  ========  ===  ==========  ==============================

\* Run on RTL and flow scripts that were not yet committed (the units landed
in 19b4556 to 44b6793 and the flow in 0ef129f). The figures were read from
the stage logs. P5 to G1 ran on the working tree that became commit
0f1e76d.

(1) A trial global route of the placed top, outside the flow's stages.

(2) Cell counts 11,683, 16,902 and 18,456 against 13,999 at THREADS 4
(P6's synthesis). The choice is recorded in the specification, section 1.2.

(3) The clock tree stage inserted 3,845 hold buffers, and setup moved to
-45.8 ps with most input-port paths failing by a few picoseconds. These
runs are the start of the next phase and are not yet diagnosed.
