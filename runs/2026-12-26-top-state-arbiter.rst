.. ==========================================================================
.. 2026-12-26-top-state-arbiter.rst
.. Top state arbiter paths, tree balance and tile edges
.. ==========================================================================

=================================================
Top state arbiter paths, tree balance, tile edges
=================================================

The trial top of the earlier record (runs C16 and G13, with the lite_clk
tap of commit 05b496a) was routed (R8) and given its first ECO round
(E11). Its paths and markers led to one RTL change and three flow changes,
which were built together from synthesis in folders outside the checkout
(runs P16 to G15) with the clean tile of runs B1 and E7. That build led to
a fourth flow change, the channel blockages of section 6 (P17 to G16).
None of these builds was routed.

1 Routed trial R8
=================

R8 routed in 44 minutes with one marker. Read on its extracted route at
the slow corner alone, 594 endpoints miss setup. Table 1 groups them by
start and end.

.. table:: Table 1. Setup misses of R8 at the slow corner, by class

   ===========================================================  =========  =========
   Start and end                                                Endpoints  WNS (ps)
   ===========================================================  =========  =========
   state slice read pointer to ``u_state.stage_data``           64         -293.2
   state slice entry to ``u_state.u_ctx1`` address              8          -246.8
   state slice read pointer to ``u_state.stage_thread``         4          -233.0
   state slice entry to the slices' own handshake registers     26         -185.9
   state slice read pointer to ``u_state.stage_row``            16         -185.1
   state slice entry to ``u_state.u_ctx0`` address              8          -158.1
   ``column_disp_header`` to the tiles' ``disp_header``         10         -130.5
   ``m_axis_tready`` to the egress output registers             2          -101.3
   ordering table match to the sequence window                  128        -84.5
   ===========================================================  =========  =========

Every class but the last three runs through the state bank arbiters: the
slice's output word selects the bank, the bank requests of both banks
decide the response turn, the turn masks the tile loads of the held bank,
and only then does the round-robin pick start, whose grant selects the
SRAM address and the access stage's data. The lite_clk tap of commit
05b496a works on the route: shift-mode hold reads +19.8 ps at the slow
corner and +5.8 ps at the fast one (F5 without the tap: -205.8 ps at the
AXI4-Lite inputs).

2 State bank arbiters
=====================

The arbiter now picks among all requests of its bank and, in parallel,
among the requests without tile loads, and the turn selects one of the
two picks at the end (commit d740474). The round-robin function is
unchanged. ``make prove-arbiter`` proves the new arbiter equal to the
earlier one at its ports for 9 and 3 ports with SBY (abc pdr), and
refutes a copy whose hold select is inverted.

F5's worst path started at ``u_state.stage_write[0]`` and passed a hold
buffer of 133.4 ps that the fast-corner hold session had put on that
register's output:

.. code-block:: text

     1    1.0   23.2   51.8  803.5 v u_state.stage_write[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     2    2.8   67.3  133.4  937.0 v hold25874/Y (HB4xp67_ASAP7_75t_R)
     5   13.9   83.3   42.9  979.9 ^ _34081_/Y (NOR2x2_ASAP7_75t_SL)

The register's short paths go through the write-back strobe into the
state SRAM's address select and enable, which need 50 ps of hold, and
its long one through the same strobe into the bank requests. Each bank's
SRAM port now takes its write-back strobe from a register of its own,
so that hold delay on the short paths stays off the request path. An
assertion in ppe_state holds the copy equal to the original strobe. A
copy of the RTL whose strobe drops host writes fails that assertion in
all 12 bench runs (Q3), and the bench and mutants pass on the commit
(M7).

3 Balance of the register tree
==============================

The tree builder gives the gated registers one subtree
(``clkbuf_0_clk``) and the ungated registers and the memories another
(``clkbuf_regs_0_core_clk``), both driven by one net. The balance step,
which delays the register tree until its mean latency meets the tiles',
inserted its buffers ahead of ``clkbuf_0_clk`` alone. In C16 its 5 stages
(about 95 ps) therefore delayed only the gated registers, and the state
memories and ungated registers came early against them: on F5's worst
path the launching slice entry was clocked at 778.9 ps and ``u_ctx1`` at
578.9 ps, and 21 port registers such as ``u_dispatch.u_window.outstanding``
missed sign-off's port-register skew (77.7 ps against 55.6 ps, S14).

The balance buffers now go ahead of the shared net's driver (commit
ec011af). A first form (C17) put them on the shared net itself, so that
the last BUFx4f drove the wire to both subtree roots at 146.7 ps of slew,
and G14 missed by 523.3 ps. C18 took 6 stages (registers 709.3 ps
against the tiles' 704.3 ps), the state memory's clock arrives at
684.4 ps against 602.7 ps in C16 on the placement estimate at the slow
corner, and setup repair started at -138.1 ps on 344 endpoints against
-296.5 ps on 895 in C16.

4 Memory clock repeaters
========================

The two-buffer chain of each memory ran from the leaf's parent buffer to
the memory's pin in one wire, 261.5 um long for payload memory 0 and
173.2 um for payload memory 1, and F5 read 373.2 ps of slew at the second
buffer's input (limit 320 ps). The chain now gets a repeater every
100 um.

5 Tile edge markers
===================

Each of the last four routes left one Metal Spacing marker that the
router kept to its last iteration, every one just outside a tile's west
edge:

.. code-block:: text

   R6:  inst:g_tile\[2\].u_tile net:net12671  (83.7470, 144.9600) - (83.8080, 144.9840) on Layer M4
   R7:  inst:g_tile\[3\].u_tile net:net12752  (83.7470, 243.2640) - (83.8080, 243.2880) on Layer M4
   E10: net:_24824_ inst:g_tile\[5\].u_tile   (83.7470, 338.8320) - (83.8080, 338.8560) on Layer M4
   R8:  inst:g_tile\[3\].u_tile net:net23702  (83.7550, 207.1040) - (83.8080, 207.1360) on Layer M6

The tile's abstract covers M1 to M6 whole, and M4 and M6 keep 72 nm from
metal wider than their minimum width. In R7 the net ``net12752`` runs on
M5 at x = 83.724 um, 84 nm outside the tile, and a via to M4 there puts
its M4 pad 61 nm from the tile. R8's marker is the same on M7 and M6
(track at 80 nm, pad at 53 nm). The route stage now blocks M5 and M7 in a
strip of 0.1 um beside each tile's west and east edge, which takes
exactly that track. The tile's pins are on M4 and M6 at these edges and
stay reachable.

6 Cells in the tile channels
============================

The first build of commit d740474 (P16 to G14) needed 30 extra iterations
of the initial global route, against 9 for G13, and its total wirelength
was 1,140,276 um against 1,036,726 um. G15, the same placement with the
corrected balance, repaired setup from -571.0 ps. Its worst paths ran from
the completion slices to the ordering table through cells between the
tiles, for example:

.. code-block:: text

     1    1.3  115.8  268.1 1630.5 ^ _35102_/Y (NAND3x1_ASAP7_75t_L)      at (103.6, 322.5)
     1   52.1   42.4  333.0 2483.6 v wire14945/Y (BUFx12f_ASAP7_75t_R)    at (89.6, 323.9)
     4    6.1   48.6  339.8 2823.4 v place10592/Y (BUFx24_ASAP7_75t_L)    at (77.7, 384.9)

(G14's database before repair; locations in um.) The completion slices
take their inputs at the tiles' east edges and feed the dispatcher west
of the column, and the placer had put 4,175 cells in the 10.8 um channels
between the tiles and at the column's ends (2,868 in P15), where the
buses to the tiles also run. Its routability pass ended at a weighted
congestion of 2.15 (2.07 in P15). The floorplan now lays a soft placement
blockage over each channel and each end of the column, which the global
placer keeps out of and the repair steps may still use. P17 has 224 cells
there and ends its routability pass at 1.30.

7 The completion path across the column
=======================================

With the channels free (P17 to G16, commit 0d218bf), the worst paths run
from the completion slices to the dispatch sequence window, and from the
window back to the dispatch register. G16 ends its repair at -312.6 ps,
from tile 0's completion slice to ``u_dispatch.u_window.outstanding``,
against -345.4 ps for G15. The window (``u_dispatch.u_window``,
``next_seq``) is placed east of the tile column, at x = 186 to 206 um,
with the completion slices, whose inputs come from the tiles' east edges,
while the ordering table lies west of the column. A completion's pick,
the window update and the ordering table's update therefore straddle the
column in one cycle. On C19 the worst path also starts 170 ps late
against its capture register:

.. code-block:: text

   Startpoint: u_dispatch.g_cmpl[0].u_cmpl_slice.read_pointer$_SDFFE_PN0P_
   Endpoint: disp_seq[4]$_DFF_P_
                         731.4  731.4   clock network delay (propagated)
                         561.2 1672.2   clock network delay (propagated)
                                -133.5   slack (VIOLATED)

The same split shows in every placement of the top so far. Table 2
gives the median location of some named registers.

.. table:: Table 2. Median placement of named registers, x and y in um

   ============================  ==============  ==============  ==============
   Registers                     P15             P16             P17
   ============================  ==============  ==============  ==============
   ``u_egress.*`` (1,118)        62, 286         67, 292         67, 298
   ``u_dispatch.u_window.*``     201, 266        189, 256        198, 255
   ``u_dispatch.g_cmpl*``        162, 260        161, 319        n/a
   ``disp_seq*``                 91, 258         123, 260        189, 247
   ============================  ==============  ==============  ==============

The egress registers sit west of the tile column, next to the payload
memories that they read, and the completion slices and the window sit
east of it, next to the tiles' completion pins, against the floorplan's
plan of egress east and dispatcher west.

Two trials put named registers in an inclusive region between the memory
column and the tile column (P17's floorplan, 6 threads): first the
dispatcher's 2,414 named cells, then only the window, the completion
slices and their pointer (296). The global placer kept them there (weighted
congestion 2.20, then 1.24), but detailed placement failed both times
(DPL-0036) on 236 and 238 repeaters (``wire*``) that repair_design had put
inside the region: the legaliser treats the region as a fence for every
other cell. A third trial held the 296 registers in a region of
13 x 16 um beside the memory column at the core's mid-height, sized for
them at about 45% utilization; the global placer diverged at its first
iteration (GPL-0304, step length NaN). None of the three trials was kept.

This is not fixed yet. The window registers ``take_valid`` and
``take_seq`` on arrival, so the crossing from egress already has a cycle
of its own, and the window can be placed with the dispatcher west of the
column once the placer is guided there. The skew among the ungated
registers has to be read per leaf.

8 Results
=========

Table 3 gives the runs of this record.

.. table:: Table 3. Runs, setup at SS

   ====  ==================================================  ========  =========  =======================
   Run   Tree, placement                                     WNS (ps)  TNS (ps)   Note
   ====  ==================================================  ========  =========  =======================
   R8    C16, old arbiter                                    -293.2    -38,790.4  routed, 1 marker (M6)
   E11   R8, ECO round 1                                     -294.6    n/a        0 markers
   C17   P16, balance buffers beside the shared driver       -3.8      -3.8       repair start -148.8
   G14   C17                                                 -523.3    -184,172   not routed
   C18   P16, balance ahead of the shared driver             -39.3     -43.8      repair start -138.1
   G15   C18                                                 -345.4    -192,425   not routed
   C19   P17, channels blocked                               -133.5    -40,672.9  repair start -344.6
   G16   C19                                                 -312.6    -158,223   repair start -420.1
   ====  ==================================================  ========  =========  =======================

C16's repair had started at -296.5 ps on 895 endpoints, C18's at -138.1 ps
on 344. The fast-corner hold session ended at +9.8 ps in C17 and C18 and
at +1.5 ps in C19.

9 Not checked
=============

No build of the new arbiter was routed, so the tile edge keepout, the
memory clock repeaters and the arbiter's gain on the route are not yet
measured. The ECO stage's second round has still not run in full. No
sign-off run was made on any database of this record. The hold repair's
setup guard still reads the fast corner's clock skew, which the derate of
the earlier record does not scale.
