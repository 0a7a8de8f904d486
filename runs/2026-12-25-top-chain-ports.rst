.. ==========================================================================
.. 2026-12-25-top-chain-ports.rst
.. Top trial: chain ports beside the tiles, fast-corner hold session
.. ==========================================================================

==================================================
Top trial with chain ports beside the tiles
==================================================

Runs P10, C4 and G5 rebuilt the top from its synthesized netlist to global
route with 3 threads, in a folder of their own, to judge four changes
against the first pass (P9, C3 and the global route that R2 and R3 started
from):

- The chain ports of tile k sit on the west edge level with tile k
  (``pin_groups_beside_blocks``). At the south edge the ports of the
  northern tiles were up to 450 um away, and C3 missed setup by 191.2 ps at
  ``scan_in[6]``.
- ``repair_design -max_wire_length 150`` at placement and global route. The
  dispatcher's broadcast nets (an INVx4 driving the eight tiles over
  438 um) passed placement unbuffered and read -784.4 ps at global route.
- The hold between core_clk and lite_clk is left out of the flow's
  two-corner sessions and repaired in a session of the fast corner alone
  (flow/hold.tcl). In C3's two-corner session that hold read -128.2 ps,
  against +14.0 ps with the fast corner alone.
- Clock nets lose the tree builder's spacing rule before global route. The
  first G5 attempt stopped in the incremental route after repair with
  ``[ERROR GRT-0183] Net delaynet_151_core_clk: heap underflow during 3D
  maze routing``, and the second ran through.

The hold change came after C4, whose tree was built with the old
constraints. There, hold repair in the two-corner session spent 7,710
iterations on a 364 ps scan link into a lite_clk register
(``access_address[3]``, -364.5 ps to -242.6 ps) and ended with 139 buffers.

Table 1 compares the runs.

.. table:: Table 1. First pass against the trial

   ==========================  ================  =================
   Figure                      First pass        Trial
   ==========================  ================  =================
   Placement setup (ps)        +3.0 (P9)         +4.1 (P10)
   Placement area (um2)        55,858            56,099
   Clock tree setup (ps)       -191.2 (C3)       -14.3 (C4)
   Clock tree setup TNS (ps)   -7,959.5          -45.6
   Global route setup (ps)     -368, stopped     -212.5 (G5)
   Global route TNS (ps)       n/a               -95,843.7
   Global route overflow       0                 0
   Hold, fast corner alone     n/a               -57.4 to +10.0,
                                                 138 delay cells
   Area after global route     n/a               58,292
   ==========================  ================  =================

The remaining setup misses at global route are clock-gating checks of the
top's own clock gates, which are clocked earlier than the registers that
feed their enables (``u_state.g_tile[6].u_slice.out_valid`` to
``_60623__split1``, -212.5 ps). That is the known risk of gates near the
clock root, and it is the next work at the top.

The fast-corner hold session first estimated parasitics from placement. At
global route it saw 105 endpoints under its margin, where the two-corner
session on global-route parasitics had reported 1,370 (hold -72.1 ps), so
its figure of +10.0 ps was optimistic. The session now routes the design
globally again after global route and reads those parasitics. Run on G5's
database (run H1, 4 threads), it found 1,413 endpoints under the margin
and the worst at -103.9 ps (TNS -17,359.5 ps), and left one endpoint at
-3.9 ps, for 131 um2 of area (58,423 um2). No detailed route was made from
G5 in this session.
