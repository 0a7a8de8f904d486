.. ==========================================================================
.. 2026-12-26-top-spine-balance.rst
.. Tile clock spine balanced again on the global routes
.. ==========================================================================

====================================================
Tile clock spine balanced again on the global routes
====================================================

S16 left two classes on the routed top of commit 3355e23 (F6): setup
-194.2 ps at SS from tile 7's ``cmd_valid`` into the egress slices, and
hold -102.8 ps at FF from ``column_disp_header`` into the tiles'
``disp_header`` pins. This record shows that both come from one cause,
the tiles' clock arriving 145 to 185 ps after the top's registers once
the spine is routed, and gives the fix of the next commit: the clock tree
stage's balance is made again at global route, on the global routes. It
also moves the global route stage's fast-corner hold session onto the
stage's own routes (section 3), and gives the build that took both
(runs G19 onward), with the slew budget of section 5.

1 Where the tiles' clock arrives
================================

The clock tree stage balances the tiles' spine against the register tree
on the placement estimate (``flow/cts.tcl``, Balance to the blocks): the
mean latency at the tiles' clock pins plus the tiles' insertion delay
from their slow view (242.4 ps; 151.9 ps in the fast view) is set equal
to the registers' mean latency, at the slow corner. Run I2 read the
latencies again, one corner a session, on four databases: the global
route stage's database of G18 (commit e32621c) with the placement
estimate and with its own global routes, G17's (commit 3355e23) with its
global routes, and F6 with its extraction. Table 1 gives the registers'
median latency, the range over the eight tiles' clock pins, and how late
the tiles' registers come against the top's median (pins plus insertion
minus median).

.. table:: Table 1. Register and tile clock latency (ps), run I2

   ==========================  ======  ==========  =============  ==============
   Database, parasitics        Corner  Top median  Tile pins      Tiles late by
   ==========================  ======  ==========  =============  ==============
   G18, placement estimate     SS      690.3       447.7 - 451.6  0 to 4
   G18, placement estimate     FF      440.0       298.9 - 301.9  11 to 14
   G18, global routes          SS      792.1       596.3 - 653.9  47 to 104
   G18, global routes          FF      523.3       427.3 - 476.0  56 to 105
   G17, global routes          SS      797.4       699.9 - 724.4  145 to 169
   G17, global routes          FF      527.7       516.6 - 537.5  141 to 162
   F6, extracted               SS      772.7       684.1 - 716.0  154 to 186
   F6, extracted               FF      511.3       508.3 - 533.5  149 to 174
   ==========================  ======  ==========  =============  ==============

On the placement estimate the tree stage's balance holds. On the global
routes the tiles come 47 to 169 ps late, and the extraction of F6 agrees
with G17's global routes within 17 ps at the tiles and 25 ps at the
median, so the global routes predict the routed clock well. The spine is
where the two estimates part. At FF, the stage of the spine's first
buffer ``clkbuf_blocks`` took 51.5 ps into 48.6 fF on the placement
estimate, 132.9 ps into 69.4 fF on G18's global routes and 137.1 ps into
77.1 fF in F6. Its net runs from (80.5, 247.3) um to the buffers at y =
122.3 and 372.9 um, straight along the tile column's west edge, inside
the bus strip. F6's route guides take it 55 um west on M6 to x = 24 to 26
um, up the memory column on M7 from y = 122 to 373 um, and back east: the
bus strip's vertical tracks are taken by the buses, and over the memories
M5 to M7 are free. The net of ``clkbuf_blocks1`` goes 20 um west for
its vertical run, and the net of the root repeater ``clkbuf_blocks_root1``
has 274 um of guides for 123 um between its pins.

The late tiles explain both classes of S16. Setup from a tile's output
into a top register loses the tiles' lateness (``cmd_valid`` into the
egress slices, -194.2 ps), and hold from a top register into a tile's
input gains it as a requirement (``disp_header`` at FF, -102.8 ps after
repair). G18's fast-corner session met the same class first: it started
at -181.4 ps on ``g_tile[4].u_tile/code_addr[0]`` and spent 3,560
iterations on the tiles' inputs.

2 Balance on the global routes
==============================

The global route stage now measures the balance again after its first
route, on the global routes, and puts buffers of the balance cell
(``BUFx4f_ASAP7_75t_L``, about 20 ps each at SS) on the clock port's net
in front of the root of whichever side is early, until the two means are
within half a step (``flow/balance.tcl``). The root of each side is the
buffer that the port's net drives on that side: found from the first
tile's clock gate and from the register tree's root buffer
``clkbuf_0_clk``. A buffer there delays its side whole, memories
included. The stage then routes the changed nets incrementally, reads
the constraints again, because the port delays count from the registers'
mean clock arrival, and repairs as before.

A trial on G18's database (run I2, without the incremental route) added
4 stages: registers from 793.3 to 871.4 ps against the tiles' 868.9 ps
at SS.

3 Hold session on the stage's own routes
========================================

The fast-corner hold session of the global route stage (``flow/hold.tcl``)
routed the whole top again before its repair: 25 minutes in G18, and its
incremental route after the repair had not ended after more than 40
minutes. It now takes the calling stage's routes from the database, which
the global router loads for the parasitics, and routes only the nets that
the repair changes. Run I3 tried this in two sessions on G18's database
at FF, outside the flow. In the first, worst hold read -134.9 ps at the
start (the fresh route had read -181.4 ps), the repair (20 passes, no
setup guard) inserted 1,355 hold buffers in 170 seconds, and the
incremental route took 3 seconds. In the second (3 passes), every one of
the 54,958 signal nets had route guides after the incremental route and
in the written database, the new buffers' nets among them.

4 ECO rerouting only the changed nets (failed)
==============================================

Run I4 tried the ECO stage's first round on R9's routed database (the
input of E12) with a change to ``flow/eco.tcl`` that destroyed the wires
of only the nets of new, resized and moved cells and of the cells that
abut them: 1,542 cells changed, 4,858 nets rerouted, against every signal
net in E12. The router's iteration 0 still worked over the whole die
(10 minutes, 19,295 violations against E12's 23,287), iteration 1 took 11
minutes (715 violations against 2,353), and iteration 2 stopped with
DRT-1231 on ``u_ingress.u_buffer.older[3][3]$_DFFE_PP_/D``, 32 minutes
into the stage. The router's time is set by the area it works over, not
by the nets it routes, so the change would not have saved much even
without the error. It was not kept; the stage reroutes every net as
before.

5 Slew budget at the tiles' inputs
==================================

On G18's global routes the worst path into tile 5,
``column_disp_header[234]`` to ``g_tile[5].u_tile/disp_header[234]``,
ended in a net of 87.3 fF whose wire took 406.0 ps and reached the tile's
pin at 1,222.3 ps of slew. Neither repair nor sign-off saw that slew: the
tile's views give its pins no limit, and the model's setup there is a
single value. Inside the tile the pin drives a hold buffer
(``hold1857``, HB4xp67), which took 108.4 ps at SS with no slew at the pin
and 161.8 ps with 150 ps (run I5, a session on the tile's final database).
``write_timing_model`` reads the constraints at no slew whatever the
session sets: writing the slow view after ``set_input_transition 150``
gave the same values to five digits. That is the kind of gap that K8's
flat timing showed on ``column_disp_header[177]`` into tile 7, whose pin
also drives a hold buffer.

Commit d7a9f08 gives the tile a slew budget of 150 ps
(``input_slew_budget``). ``flow/views.tcl`` writes ``max_transition : 150``
on each of the 385 input pins of every view, so that the top's electrical
repair holds it and sign-off's electrical check reads it, and raises each
pin's setup values in the slow and typical views by what the pin's worst
setup slack loses between no slew and 150 ps: 766 values, by up to 58.4 ps
at SS (``disp_header[234]``: -6.8 to 46.8 ps). The fast view keeps the
values at no slew, where hold is at its worst. The model then holds for
any slew up to the budget. The pin count check of the script stopped the
first version, which counted the bus headers' direction lines as pins
(395 against 385).

6 The build of G20
==================

G20 ran the global route stage of commit 1723179 (lead 75 ps) on C21's
clock tree, with the tile's views of section 5 (their budget was not yet
in C21's tree stage), 8 threads. The first route took 23 minutes 52
seconds with 42 extra iterations. The balance read the tiles 127.0 ps
after the registers (blocks 911.8 ps, registers 784.8 ps at SS) and added
2 stages: 826.0 against 909.0 ps, 826.5 against 908.9 ps after the
incremental route. The electrical repair then inserted 2,742 buffers in
1,742 nets, against 2,124 in 1,545 in G18: 1,228 slew violations, among
them the tiles' input pins at their new limit. Setup repair started at
-598.5 ps (1,011 endpoints) and ended at -241.2 ps (TNS -12,536.7 ps),
its ten worst paths all from ``rst_n`` through the synchronizers' test
bypass (section 7). At the end of the stage the balance read 822.8 ps
for the registers and 964.8 ps for the tiles: the repair and its
incremental routes added 56 ps to the spine, and the lead grew to 142 ps.

The stage's own part took 67 minutes. Its fast-corner session, now on the
stage's routes, took 5 minutes: hold from -181.2 ps (3,609 endpoints) to
-79.0 ps (TNS -423.1 ps) with 1,037 hold buffers, then 256 buffers of
electrical repair in 251 nets. G18's session with the fresh route was run
again on G18's database for comparison: 3 hours later it was still in its
incremental route after the repair, and was stopped. G20's worst hold is
from ``u_ingress.entry_header[1]`` into ``u_ingress.entry_header[0]``,
whose leaf clock ``clkbuf_1_0__f__33605__split2`` drives 13 registers over
312.9 um of route guides and comes 186 ps after its launch at FF.

7 Reset bypass in the flow
==========================

The flow leaves ``test_mode`` free, so that the shift paths get hold
repair. Its constraints then timed ``rst_n`` through each synchronizer's
test bypass against the functional mode's one core period, a path that
the functional mode does not have (``test_mode`` is 0) and that the shift
mode times on the 10 ns scan clock. In G20 it was the stage's worst path,
-241.2 ps into ``access_address[7]``. Commit 0ed9a31 gives the bypass the
scan period in the flow's constraints and keeps one core period into the
synchronizers' clear pins, the only timed paths that a reset has in the
functional mode (a path through a stage starts at its clock). A session
on G20's database read the same path at 9,965.5 ps required and the
clear pins at 1,111 ps, with no constraint warning. Sign-off's
constraints are unchanged.

8 Congestion at the anchored block
==================================

Run G21 built the clock tree with the spine's buffers moved to x = 45 um,
west of the bus strip (a trial of ``flow/cts.tcl`` that was not kept),
from the same placement, and its first global route ran out of its 50
extra iterations with 7 overflows, all at (61.6, 341.4 to 342.0) um on M4
and M6, the north edge of the anchored block (55.9 to 70.6, 325.9 to
342.1 um). G20, from the same placement, needed 42 iterations, G17 and
G18 34 to 44, and G16 before the anchor 16: the block sits on the edge of
what the router clears. The block had been packed to half its area and
stayed so after the timing-driven pass. The next commit packs it to a
quarter (``anchor_fill``), in a box of 20.8 by 20.0 um at (52.9, 322.9) um
(run P20).

P20 placed at +3.0 ps (P19: +4.5 ps), C23 built the tree at -13.2 ps
with +8.5 ps of hold after its fast-corner session, and G22's first route
took 8 minutes 3 seconds with 25 extra iterations and 1,068,042 um of
wire, against G20's 23 minutes 52 seconds, 42 iterations and 1,142,764
um. Its electrical repair inserted 1,370 buffers in 952 nets (G20:
2,742). Its balance added 6 stages (registers 807.7 to 921.6 ps against
the tiles' 996.7 to 993.9 ps), and held to the end of the stage (922.2
against 993.9 ps, a lead of 71.7 ps). The stage's own part ended at
-68.7 ps (TNS -3,040.9 ps) and took 45 minutes 43 seconds with its
fast-corner session.

9 Hold cells on setup paths
===========================

G20's database after its fast-corner session read -474.7 ps at SS (run
I6, a session on the stage's database with the constraints of commit
0ed9a31), worst from ``column_disp_header[202]`` into tile 7's
``disp_header[202]``, and -310.9 ps into payload memory 0's ``wd_in``.
Both paths carry HB4 hold cells that the fast-corner session inserted:
three on the first (102.5, 120.5 and 206.4 ps at SS; 50.0, 58.2 and 94.4
ps at FF), five on the second. ``hold26945`` sits on the register's own
output, and drives both the scan input of the next register in the chain
(``disp_header[206]``) and the functional path, so the hold repair of
the scan link delayed the bus to all eight tiles. At FF the same path
keeps 238.2 ps of setup slack, which is what the session's guard sees;
at SS it misses by 474.7 ps, since the HB4 cells take 2.0 to 2.2 times
their FF delay at the slews of SS and the clock arrivals differ between
the corners by more than the data derate accounts for. Not yet fixed:
the scan links need a branch of their own before hold repair, or the
repair a setup guard that reads the slow corner.

G22's fast-corner session did the same: hold from -168.6 ps to +3.8 ps,
and setup from -68.7 ps to -325.0 ps at SS (TNS -33,177.2 ps), worst into
tile 0's ``disp_cell[6]`` (run I6 on G22's database).

10 Hold in the session of two corners
=====================================

The top repaired hold in a fast-corner session because a session of two
corners gives lite_clk, which is divided from core_clk, the slow
corner's latency up to its divider at the fast corner too, and the
flow's constraints leave the hold between the two clocks out of such
sessions. Hold within each clock has no such problem. Run I7 repaired it
on G22's database before its fast-corner session, in a session of both
corners with the stage's setup guard of 30 ps: 4.6 minutes of repair and
4 seconds of incremental route, hold from -168.6 ps to -53.4 ps (TNS
-493.3 ps) and setup from -68.7 ps to -117.3 ps (TNS -3,410.8 ps), against
the fast session's -325.0 ps. Run I8 then ran ``flow/hold.tcl`` with the
hold inside each clock cut: 22 endpoints between core_clk and lite_clk,
from -8.2 ps to +10.1 ps with 16 hold cells, and 64 buffers of electrical
repair, in 52 seconds; setup stayed at -117.3 ps (TNS -3,957.3 ps).
Commit 3cf7f67 makes this the stage: hold and setup repair in the
stage's session of two corners, then the fast-corner session for the
hold between clocks. The rest of the hold (-53.4 ps) is left to the ECO
stage, which repairs it on extracted parasitics in a session of both
corners.

11 Route of G20
===============

R10 routed G20's database in 41 minutes 48 seconds with no marker
(iteration 0: 29,502 violations, iteration 1: 3,291; R9: 24,032 and
2,444). Its extraction read -520.7 ps of setup and -37.2 ps of hold at
the start of the ECO stage, the class of section 9. The ECO's first round
(E13) repaired setup and slew in the session (427 hold endpoints, 2,035
cells new or resized) and destroyed all 57,947 signal wires; its
incremental global route of them had not ended 45 minutes later, and the
stage was stopped (E12's whole stage, router included, took 44 minutes;
its incremental route was done within minutes). The cause is not known;
the hold session's incremental route of G18 stalled the same way
(section 6).

12 Open points
==============

- The spine's lateness on the global routes moved from 911.8 to 996.7 ps
  between routes of the same tree (G20, G22), and G20's repair added 56
  ps to it after the balance. The spine's nets detour round the bus
  strip; buffers west of the strip (G21's trial) were not judged, since
  that route failed on the anchored block.
- The scan links share their flop's output net with the functional
  path, so a hold cell for a link can land on the functional path
  (section 9). The two-corner repair guards setup, but the links need a
  branch of their own.
- ``u_ingress.entry_header[0]``'s leaf clock drives 13 registers over
  312.9 um of guides, 186 ps after its launch at FF (G20).
- The figures of section 10 come from sessions on G22's database. The
  committed stage (run G23, P20's placement and C23's tree, 8 threads)
  repeated G22's first route exactly (1,068,042 um) and its balance (6
  stages), but its two-corner hold repair had run 1,950 iterations in 40
  minutes, at -66.3 ps, when this record was last written, against I7's
  4.6 minutes. I7 repaired inside an incremental routing window, after
  the stage's last incremental route; the stage repairs right after its
  setup repair, outside one. Not yet resolved.
- The ECO stage destroys every signal wire, and its incremental global
  route of all of them stalled for 45 minutes in E13 before the stage was
  stopped (E12: 44 minutes for the whole stage). Rerouting only the
  changed nets failed (section 4).
- No top build of this record was signed off.
