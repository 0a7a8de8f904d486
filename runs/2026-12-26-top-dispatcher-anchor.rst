.. ==========================================================================
.. 2026-12-26-top-dispatcher-anchor.rst
.. Completion slices and sequence window placed beside the dispatcher
.. ==========================================================================

==========================================================
Completion slices and sequence window beside the dispatcher
==========================================================

The build of commit 0d218bf (runs P17 to G16) missed setup at global
route by -312.6 ps, with its worst paths from a completion slice through
the ordering table into the sequence window. This record gives the cause,
the placement change of commit 3355e23 and the build that took it (runs
P18 onward). Every run of this record used the synthesis, floorplan and
supply grid of P17 (the RTL, constraints and floorplan scripts are the
same at 0d218bf, 3355e23 and e32621c) and the clean tile of runs B1 and
E7, with 8 threads, except P19 to G18 with 6.

1 Where the completion logic was placed
=======================================

The architecture's Budgets section plans the completion loop cycle by
cycle (Table 7): the completion crosses the column from the tile's east
edge into the dispatcher's input register in cycle 1, and the table
update, deferred pop and bank addresses follow in cycle 2 inside the
dispatcher, west of the tile column. The sequence window registers the
egress take report on the dispatcher side for the same reason.

P17 did not place them so. Table 1 gives the mean x of each register group
on P17's placement (tile column from x = 83.8 to 185.3 um, die 219.9 um
wide). The eight completion slices (``u_dispatch.g_cmpl``) and the window
(``u_dispatch.u_window``) sat east of the column beside the tiles'
``cmpl_`` pins, while the ordering table and the dispatch registers sat
west of it. The completion pick of cycle 2 therefore ran from a slice east
of the column to the ordering table west of it and back to the window
east of it, twice 100 um of column in one cycle. G16's 10 worst paths all
start at ``u_dispatch.g_cmpl[0].u_cmpl_slice.entry0_data`` and end at
``u_dispatch.u_window.outstanding``. The placer had no reason to do
otherwise: a slice has as many wires to the tile's pins as to the
dispatcher, and wirelength alone does not see the cycle.

.. table:: Table 1. Mean x of register groups after placement (um)

   ===========================  =========  =====  =====
   Group                        Registers  P17    P18
   ===========================  =========  =====  =====
   ``u_dispatch.g_cmpl``        144        188.4  61.3
   ``u_dispatch.u_window``      144        198.2  61.3
   ``u_dispatch.u_order``       1,675      50.8   38.3
   ``u_dispatch.busy``          32         72.0   70.2
   ``u_dispatch.deferred``      32         73.1   75.3
   ``u_egress.g_tile``          480        188.8  188.8
   ===========================  =========  =====  =====

Three earlier trials put these registers in a placement region and failed
at detailed placement or in the global placer (record
2026-12-26-top-state-arbiter, section 7).

2 Anchored registers
====================

Commit 3355e23 adds ``anchored_registers`` to the placement stage. After
the first global placement pass, the registers that match a group's member
patterns are packed in rows at half density in a square centred on the
centroid of the unit's other registers, and fixed. The timing-driven pass
then places all other cells, the members' logic among them, around them.
The members are released before the electrical repair and detailed
placement, so the legalizer and every later repair move them like any
other cell and no region is left in the database. The top anchors the 296
registers of ``u_dispatch.g_cmpl*``, ``u_dispatch.u_window.*`` and
``u_dispatch.after_last*`` to the other 2,118 registers of
``u_dispatch``; the stage log of P18 reads::

   anchor: dispatcher_inputs, 296 registers in 14.7 x 16.2 um at (55.9, 325.9) um, centroid of 2118 registers

Table 2 compares the stages of the two builds.

.. table:: Table 2. Builds of 0d218bf and 3355e23 from the same floorplan

   =====================================  ==================  ==================
   Figure                                 P17, C19, G16       P18, C20
   =====================================  ==================  ==================
   Placement setup WNS, TNS (ps)          -103.4, -2,584.8    +4.5, 0
   Placement routability congestion       1.30                1.27
   Clock tree setup WNS, TNS (ps)         -133.5, -40,672.9   -5.2, -5.2
   Clock tree hold, fast session (ps)     +1.5                +9.3
   =====================================  ==================  ==================

3 Global route G17
==================

G17 is the global route stage on C20. Its initial route needed 44 extra
iterations to clear overflow (G16: 16), took 26 minutes (G16: 7.5) and
ended with no overflow at 1,138,123 um of wire (G16: 1,081,805 um). Table 3
gives its timing.

.. table:: Table 3. Timing through the global route stage (ps)

   ==============================================  ====================  ====================
   Step                                            G16                   G17
   ==============================================  ====================  ====================
   Setup at the start of repair                    -420.1                -141.5 (817 endp.)
   Setup at the end of repair                      n/a                   -89.6 (2 endp.)
   Setup after the incremental route, WNS, TNS     -312.6, -158,223      -170.0, -1,188.1
   Hold after the fast-corner session              n/a                   -179.6 (TNS -4,086.5)
   ==============================================  ====================  ====================

Only two classes remain, and both come from wires that the global router
took round the tile column instead of through it:

- Setup: the completion pins of tile 0 to their slice
  (``g_tile[0].u_tile/cmpl_index[1]`` to ``u_dispatch.g_cmpl[0]``,
  -170.0 ps). The link from a buffer in the channel between tiles 1 and 2
  at (117.7, 135.8) um to one beside tile 3 at (83.5, 255.4) um is 154 um
  apart; its global route is 565 um long, on M2 to M7, and runs north in
  the bus strip in short steps. The last buffer's stage reads 591.9 ps.
- Hold: the egress slices (``u_egress.g_tile[7].u_slice.read_pointer``
  and 9 more of the 10 worst, -153.6 to -179.6 ps at the fast corner),
  whose clock arrives 815.5 ps after the edge against 443.0 ps at the
  launching slice of tile 3. Their leaf buffer, east of the column at
  (188.5, 306.4) um, is driven by ``clkbuf_4_15_0_clk_regs`` west of it at
  (78.0, 305.4) um; the global route of that 110 um link is 478 um long.

The tiles' abstracts block M1 to M6 over the whole tile, and neither the
global nor the detailed router of any build has put a top wire on M7 over
the column (G16, G17 and R8 have none there), so a wire between the two
sides has only the channels between the tiles and the column's ends. The
clock tree builder places its branch buffers without regard to the
column: on C20 nine clock nets have their driver on one side and a load
on the other (eight on C19).

4 Crossings of the tile column
==============================

Two passes in the flow now send every crossing of the column through one
channel, chosen by script, in place of the straight line over the tiles
that the repair and the tree builder assume.

- Signal nets (placement stage). After the timing-driven pass, each signal
  net of at most 64 pins with pins on both sides of the column gets a
  BUFx4f at the east end of the channel nearest its pins west of the
  column; the buffer takes the pins on the far side from the driver. The
  net then runs north or south east of the column, where the strip's
  buses are not, and crosses once. The electrical repair that follows
  buffers the two parts along lines that no longer pass over a tile.
- Clock nets (clock tree stage). Once the tree, the block spine and the
  memory chains are built, and before the balance to the blocks, each
  clock net whose driver lies on one side and some loads on the other
  gives those loads a repeater at the far end of the channel that joins
  them best. On P18's placement five nets took a repeater, among them
  ``clknet_4_15_0_clk_regs`` (G17's egress leaf).

5 Routed build R9 to F6
=======================

G17's database was routed (R9), given one ECO round (E12) and finished
(F6), with 8 threads, before the passes of section 4 existed. The
detailed route took 43 minutes and left no marker: the M5 and M7 strips
beside the tiles' edges (commit ec011af) removed the one spacing marker
at a tile's west edge that every route from R6 to R8 had left. The ECO
round, with its full reroute, took 44 minutes and left no marker either.

.. table:: Table 4. Routed build of commit 3355e23 (ps, slow corner for setup)

   =====================================  ==================  ====================================
   Step                                   Figure              Worst class
   =====================================  ==================  ====================================
   R9, extracted route, setup             -819.1 (TNS         ``column_disp_header`` to the tiles'
                                          -51,668.6)          ``disp_header`` pins
   R9, hold, both corners in one session  -215.2
   E12, setup after the first repair      -230.0 (32 endp.)   the same
   E12, setup after the second repair     -53.3 (18 endp.)    egress command registers
   F6, setup after the reroute            -194.2 (TNS         egress slices behind the leaf that
                                          -4,219.2)           is clocked across the column
   F6, hold at the fast corner            -102.8              ``column_disp_header`` to the tiles
   F6, slew                               11 pins, up to      hold and split buffers on nets that
                                          681.7 ps            the reroute lengthened
   =====================================  ==================  ====================================

R9's worst path shows a fault of the flow's hold session. The
fast-corner session of the global route stage fixed hold at the tiles'
``disp_header`` inputs with HB4 hold cells, and one of them drove a
whole broadcast net of the column: 78.7 fF at 1,925.9 ps of slew at the
slow corner, 588.5 ps in its own stage and 874.3 ps in the next. That
session repairs no slew after its hold repair, and the global route
stage reports setup before it runs, so G17's -170.0 ps did not show it.
The ECO round's electrical repair removed it (E12). The session now runs
the electrical repair after its hold repair.

F6 was signed off (S16, 54 minutes with 8 jobs): ``SIGNOFF OPEN
ppe_top``, 25 checks pass, among them LVS, DRC, routing, macros, rtl, IR,
power and levels. The open checks:

- slack: setup -194.2 ps at SS on 75 endpoints, from tile 7's
  ``cmd_valid`` into the egress slices behind the leaf clocked across the
  column (section 3); hold -102.8 ps at FF on 78 endpoints, from
  ``column_disp_header`` into the tiles' ``disp_header`` pins, in func
  and shift alike.
- electrical: 11 pins over the 320 ps slew limit at SS, up to 681.7 ps
  at a hold cell's input, on nets that the ECO's full reroute
  lengthened after its own repair; a second ECO round repairs such nets
  and was not run.
- clocks: port-register skew 56.2 ps against 55.6 ps at 6 of 314 port
  registers (``u_ingress.beat_data[120]`` 56 ps ahead of the mean), and
  clock-pin slew 71.0 ps at TT against 60 ps at 12 of 9,468 pins
  (``m_axis_tdata[72]`` at worst), registers of the egress output east of
  the column.
- record: the top's row is written once it is closed.

6 Build of the crossing passes
==============================

Commit e32621c adds the two passes of section 4 and the electrical repair
in the hold session. Built from G17's synthesis and floorplan (P19 to
G18, 6 threads), the placement put 199 crossing buffers and read +4.5 ps
(TNS 0), as P18; the clock tree stage gave five clock nets a channel
repeater and read -9.3 ps with +9.4 ps of hold at the fast corner (C21);
and the global route stage, whose initial route still needed 34 extra
iterations (25 minutes, 1,140,053 um), ended its setup repair at -5.9 ps
on 2 endpoints and read -25.3 ps, TNS -380.6 ps, after its incremental
route, against G17's -170.0 ps and TNS -1,188.1 ps. The worst paths left
run from the completion slice of tile 0 to payload memory 1's address
(cycle 2 of the completion loop) and from ``rst_n``, which the flow times
through the synchronizers' test bypass because it leaves ``test_mode``
free; sign-off times that bypass only in shift, at 10 ns.

G18's fast-corner session repaired hold from -181.4 ps (TNS -129,984 ps)
to -41.5 ps (TNS -583.6 ps) at the fast corner, worst at state memory 0's
address, and its new electrical repair then found 26 slew and 1
capacitance violations and 543 long wires, and inserted 567 buffers in 545
nets. Its incremental global route was still running when this record was
written, so G18's hold and slew after that session were not read, and
G18 was not routed.

7 Open points
=============

- The anchored block and both builds' initial global routes need 34 to
  44 extra iterations (G16: 16). The dispatcher's centroid, where the
  block sits, lies in the bus strip beside payload memory 1, and the
  routes that grew lie west of the memory column between y = 320 and
  380 um. Not yet resolved.
- Hold at FF at the tiles' ``disp_header`` inputs (-102.8 ps in S16): the
  hold cells that repair it sit on the broadcast nets of the column.
- Flat timing reads -216.5 ps on ``column_disp_header[177]`` into tile 7,
  worse by more than 20 ps than sign-off's hierarchical timing of the
  same path (K8 against S16); the cause is not found.
- The flow leaves ``test_mode`` free, so it times ``rst_n`` through the
  synchronizers' bypass against one core period (-65.8 ps in F6's own
  report), a path that sign-off times only in shift at 10 ns.
- The ECO's second round, which repairs the nets that its first reroute
  lengthens, was not run on F6.
