.. ==========================================================================
.. 2026-12-25-top-clean-route.rst
.. Top rebuilt and routed in the clean build folder
.. ==========================================================================

==========================================
Top rebuilt and routed from a clean folder
==========================================

The top was built again from synthesis in the clean build folder, on the
tile of the clean build (B1 with the ECO of E7), to judge the fixes of the
first route's sign-off failures (run S5) on a routed top. The stages ran
one after another with 6 threads to global route and 8 after it (runs
P13, C9, G7, R5 and E9). The final stage also ran on R5's route without
the ECO (run F3), whose sign-off run S10 left out the bench, mutant,
coverage, gate-level and DRC checks.

1 Route time
============

The top's detailed route took 35 minutes and left no marker. The first
route R3 had taken 2 h 59 min and stopped with 5 markers after a capped
sixth iteration. The tree's double spacing rule is now taken off the clock
nets before detailed routing, as in the tile (record
2026-12-25-tile-route-time).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24575.   (iteration 0)
   ...  2129, 1480, 37, 5, 5
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:21:42, elapsed time = 00:35:43, memory = 24750.73 (MB), peak = 29065.79 (MB)

2 Failures of S5 that are closed
================================

S10 judged F3's database. The checks that failed on S5 for a cause that
is now fixed passed, and sign-off asked for their pending rows to be
removed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row ppe_top:rtl:*: remove the row
   fail pending/shorts: nothing fails under the pending row ppe_top:lvs:shorts: remove the row
   fail pending/lef/ppe_tile: nothing fails under the pending row ppe_top:macros:lef/ppe_tile: remove the row
   fail pending/*: nothing fails under the pending row ppe_top:routing:*: remove the row

- rtl: synthesis keeps the state encodings and ``lite_phase`` is the
  divider itself (commit 5841f96), so every register of the AXI4-Lite side
  has its partner.
- lvs and routing: the abstract blocks the tile's whole outline on M1 to
  M6 (commit 43e367f), so no top net runs in the bands along the tiles'
  edges, and the router ran to its end.
- macros: the abstract depends only on the tile's outline and pins, and
  equals the one that the tile's ECO left.

The two V2.S.1 markers of S5 were drawn by the top. In R3's DEF, vias of
four top nets (``net12004``, ``net14271``, ``net9536`` and ``net11984``)
stand at y = 326.4 to 326.8 um, inside tile 5 (placed at y = 326.208 um),
in the band that the old abstract left open. Two vias of different nets
stand 0.12 um apart at (137.385, 326.583) and (137.421, 326.700) um, at
the second marker. The new abstract closes the band. DRC was not run on F3.

3 New failures
==============

Crossings. The functional constraints now leave the scan data ports
untimed, so the check took ``scan_in[0]`` to ``scan_in[7]`` for
asynchronous inputs into the tiles' chains. The configuration lists them
as a static crossing in the functional mode, with the reason that scan_en
is held at 0 there.

Levels. The check reads the tile's own sign-off report, which the tile's
run had written to another folder. The top's configuration now names the
report's place in the build folder, and ``make signoff`` writes it there.

IR drop. Sign-off read 17.6% of ground drop at a clock buffer in the
channel between tiles 4 and 5:

.. code-block:: text

   fail drop/VSS: 17.645 % (at most 1.8), 124 mV at clkbuf_4_13_0_clk (135.54, 317.52)

The PDN stage of this floorplan had removed the core grid's M2 to M5 vias
on the ground rail at y = 317.528 um and at y = 66.968 um, the first rail
above tiles 4 and 0, along the whole width of the column:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (137.4600 um, 317.5280 um) for VSS

The tiles' macro grid had a 2.0 um halo, equal to the rows' cut around
the tiles, and these rails lie 2.07 um from the tiles' edges, so the via
arrays reached into the halo. That row's cells drew their ground current
along the rail from the column's ends. The first route's abstract, whose
obstruction stopped about 1 um inside the outline, did not give the
warning. The macro grids of the top now have a 1.0 um halo (commit
65c2cda); the PDN stage of the same floorplan then removed no via. The
top was not placed or signed off on that grid in this session.

4 Timing
========

Table 1 gives the top's figures by stage.

.. table:: Table 1. Clean top by stage

   =====  ============================  =========  ==========  =========  ==========
   Run    Stage                         WNS (ps)   TNS (ps)    Hold (ps)  Area (um2)
   =====  ============================  =========  ==========  =========  ==========
   P13    placement                     +0.8       0           n/a        56,123
   C9     clock tree                    -28.8      -53.5       +9.9       58,151
   G7     global route                  -238.5     -17,573.3   -59.8      58,771
   F3     final, from the route         -594.8     -67,244.1   -64.0      58,771
   F4     final, after the ECO (E9)     -516.8     -19,695.5   -46.4      58,899
   S11    sign-off of F4                -432.4     n/a         -46.4      n/a
   =====  ============================  =========  ==========  =========  ==========

Hold is that of the fast-corner sessions for C9 and G7 and of the final
stage's two-corner session for F3. G7's setup repair stopped at
-159.3 ps on clock-gating checks, and read -238.5 ps after the incremental
route that followed it. The gates of the state request slices miss by the
most: their enables come from the bank arbiters' grant (section 6 of
record 2026-12-25-top-clock-gates).

F3's worst setup path runs from a completion slice to a payload memory's
address through six HB4 hold cells (about 110 ps each at the slow
corner), which the fast-corner hold session of G7 had inserted. That
session guards setup only with fast-corner delays.

5 ECO and sign-off
==================

The ECO stage split 39 clock leaves and 10 signal nets, repaired setup
from -594.8 to -330.6 ps on R5's extraction, inserted 492 hold cells and
routed every net again in 37 minutes with no marker (run E9; its first
run E8 was killed for memory while S10 ran beside it, at 26.7 GB). On the
final extraction, setup read -516.8 ps: the full reroute left the net
from a BUFx24 to ``rebuffer14989`` at 916 ps of slew, on the egress
gate's enable path. Sign-off's own extraction gave S11's figures:

.. code-block:: text

   fail setup/func/SS: -0.43239 ns (at least 0), m_axis_tready to _61279__split15/ENA; 202 of 23592 endpoints miss
   fail hold/func/FF: -0.046377 ns (at least 0), column_disp_context[5]$_DFF_P_/QN to g_tile[4].u_tile/disp_context[5]; 45 of 23590 endpoints miss
   fail hold/shift/SS: -0.22741 ns (at least 0), s_axil_araddr[13] to access_address[13]$_DFF_P_/D; 61 of 23599 endpoints miss
   fail slew/func/TT: 136.15 ps (at most 60), column_disp_header[202]$_DFF_P_/CLK; 2 of 9440 pins over
   fail drop/VSS: 18.435 % (at most 1.8), 129 mV at clkbuf_4_13_0_clk (135.54, 317.52)
   SIGNOFF FAIL ppe_top (not signed off): 23 passed; failed: rtl, drc; open: ir, slack, clocks, electrical, record

DRC failed only because no V2.S.1 marker was left under its pending row,
on 229 of the die's 1,144 windows. The clock-pin slew fell from 335 pins
(S5) to 2, and the port-register skew passed. The rtl check, which passed
on F3, found 265 registers whose next states differ in random simulation,
all through 46 registers that synthesis removed (for example
``u_ingress.entry_header[1][8]``). The equiv check proved F4's netlist
equal to the synthesized one, as S10 had proved F3's, so the two final
netlists are equal. S11 ran beside the own checks. Run again alone on
F4 (run S12, ``--only rtl``), the check passed in 98 s, and its pending
row was removed:

.. code-block:: text

   fail pending/registers: nothing fails under the pending row ppe_top:rtl:registers: remove the row

Table 2 gives the own checks on F4 and the tile of E7 (run K6).

.. table:: Table 2. Own checks on the clean build

   ===================  ======  ================================================
   Check                Result  Figure
   ===================  ======  ================================================
   Scan shift           pass    tile 1 chain of 4,022 flops, top 9 chains
   Four-state reset     pass    tile 4 and top 11 control outputs known
   Flat timing          fail    func SS -546.4 ps, func FF -61.7 ps, shift FF
                                -130.8 ps; shift SS passes
   Clock trees          pass    top registers 693.6 ps mean, 250.6 ps skew at
                                SS; tile pins 151.2 ps skew, 396.3 ps slew
   SLVT share           pass    both levels
   Floorplan figures    pass    both levels
   Completion loop      pass    8 cycles
   SRAM enables         pass    none on an idle tile or in idle, 14 SRAMs
   Power ratios         fail    idle 15.6% (limit 15%), 25% load 36.1%
   IR drop (estimate)   fail    top VSS 15.7%, VDD 0.85%; tile 0.30%
   ===================  ======  ================================================

The idle ratio rose from 12.7% on the first route (run K3) to 15.6%. The
top's own power in idle is 6.68 of 6.95 mW, and the top now has 964 clock
gates of at most 15 sinks against 441 before the split, whose clock pins
and branches above them toggle in idle. Once the slices' enables are
early (commit e37fda4), larger gates can serve again.

6 Not run
=========

The top has not been placed on the grid of commit 65c2cda, nor built on
the register slice of commit e37fda4. The tile ran its sign-off on its own
level only (S9).

