.. ==========================================================================
.. 2026-12-27-top-corner-tracking.rst
.. Repair windows at global route, the ECO's route, and the spine's corners
.. ==========================================================================

========================================================================
Repair windows at global route, the ECO's route, and the spine's corners
========================================================================

The record of the spine balance (Tile clock spine balanced again on the
global routes) left the global route stage's two-corner hold repair
running for 40 minutes without end (G23), the ECO's incremental global
route stalled for 45 minutes (E13), and hold at the tiles' dispatch
inputs at FF open (-53.4 ps after I7). This record gives the runs of the
next session on each, the cause found for the third, and a build of both
levels with ``make signoff`` (B3).

1 Repair inside and outside an incremental window
=================================================

Commit b7f36f4 put the global route stage's setup and hold repair inside
one incremental routing window, because I7 had repaired hold inside one
in 4.6 minutes where G23's stage, outside one, had run 1,960 iterations
in 40 minutes. G24 ran that stage on C23's tree (6 threads): its setup
repair started at -219.9 ps (``u_payload.u_pay2.u_macro/addr_in[2]``, as
in G23) and ran 290 iterations in 24 minutes, to -79.8 ps; it was
stopped. Commit 18fef47 moved setup repair back out of the window and
left hold in a window of its own, followed by a second setup repair on
the rerouted nets.

B3's global route stage (G25, 8 threads, section 4) then measured both
on one database: setup repair outside the window took 15 minutes 22
seconds (01:41:24 to 01:56:46), and hold repair inside its window ran
370 iterations in 13.5 minutes, at 2.2 s each, against I7's 0.12 s. The
window is therefore not what made I7 fast; I7 read a database saved after
the stage and repaired in a session of its own, which this record did not
separate further. The hold repair's iteration time is open.

2 The ECO's global route
========================

The ECO stage destroys every signal wire and routes the block again. E13
stalled in the incremental global route of the changed nets. Commit
b7f36f4 gives the top a fresh global route in the ECO (setting
``eco_global_route fresh``), with the capacities of the global route
stage (``flow/grt_setup.tcl``, now read by both). E14 ran the ECO's first
round with it on R10's database (G20's route, 4 threads), stopped before
the detailed route:

- repair as in E13: 758 buffers from electrical repair, setup repaired to
  +5.1 ps on the extraction (744 resized, 7 cloned), hold -49.9 ps at
  ``u_ingress.port_beat[0]`` after 10 hold buffers, 2,035 cells new or
  resized;
- pin access 5 minutes, then the fresh global route: 50 extra iterations
  in 36 minutes, 1,164,659 um, and GRT-0116 on 83 overflowing edges
  (M4 40, M6 22, M2 11, M5 7, M3 3).

G20's placement was the congested one (42 extra iterations in its first
route, against 25 for P20 with the anchor fill of commit 4edc23a). Commit
934870c lets the ECO's fresh route end after 30 extra iterations with the
overflow that remains, for the detailed router to resolve, and sign-off's
routing check reads the router's markers. A second run of E14 with that
change was stopped after 17 minutes by a watcher script that matched the
tile's route line in B3's log instead of the top's; it gave no figure.

3 Why hold at the tiles' inputs misses at FF
============================================

Run I9 read I7's database (G22's routes after the two-corner hold repair)
with full clock paths at both corners. The worst hold endpoint,
``g_tile[5].u_tile/disp_index[0]`` from ``column_disp_index[0]``, shows
the cause:

.. table:: Table 1. Clock arrival on one tile input path (ps), run I9

   ==============================  ======  =====  =======
   Point                           SS      FF     FF / SS
   ==============================  ======  =====  =======
   Launching register's clock pin  885.6   501.4  0.57
   Tile 5's clock pin              729.4   624.2  0.86
   Tile pin minus register         -156.2  122.8
   ==============================  ======  =====  =======

The register tree's delay is in its cells (19 buffers and gates, the 9
balance buffers among them), which are 1.77 times slower at SS than at
FF. The spine's is in its wires: its four long nets took 177.7, 125.6,
110.6 and 89.4 ps at FF and 191.9, 137.5, 122.3 and 99.7 ps at SS
(``clkbuf_blocks1``, ``clkbuf_blocks10``, ``clkbuf_blocks``,
``clkbuf_blocks_root1``), since the binary spine's edges are single nets
of 63 to 250 um along the tile column. Balanced at SS, with the tiles'
insertion (242.4 ps SS, 151.9 ps FF) the tiles' registers come 86 ps
after this register at SS and 275 ps after it at FF. The tiles' fast
view asks 65.7 to 69.1 ps of hold at ``disp_index[0]``; the hold repair
then adds cells on buses that are setup-critical at SS, which the setup
guard stops. The same holds for the payload memories' address pins
(-22.2 ps), whose clock repeaters are 100 um apart.

The fix follows: the spine's delay must be in cells like the register
tree's. The working tree of this section gives each spine edge longer
than 45 um repeaters at equal steps (``spine_branch_distance``,
``flow/cts.tcl`` ``spine_link``). Run C25/G26 measures it from P20's
placement (section 5).

4 Build B3: make signoff from a clone
=====================================

B3 is ``make signoff NUM_CORES=8`` in a fresh clone of commit b7f36f4,
started at 00:14:46. Before its top reached the global route stage, the
clone took ``flow/global_route.tcl`` of commit 18fef47 and
``flow/eco.tcl`` and ``flow/settings/ppe_top.tcl`` of commit 934870c,
with their old dates so that the tile, already built, stayed as built.
B3 is therefore not one build from one commit, and its wall time stands
for the flow of commit 934870c only from the top's global route on.

The tile, at 8 threads: synthesis to final database 28.5 minutes, views
at 00:45:23 (30.6 minutes from the start), and ``SIGNOFF PASS ppe_tile``
(S17, 28 passed) with 4 jobs beside the top's build in 15 minutes 39
seconds, with the figures of S15 (setup +9.0 ps, hold +2.2 ps).

The top: synthesis and floorplan by 00:48:38, placement P21 at 01:04:21
(+3.0 ps, as P20), tree C24 at 01:16:46 (-13.2 ps, hold +8.5 ps, as
C23), first global route 8 minutes 13 seconds; the balance read the
tiles 968.0 ps and the registers 802.5 ps (B3's own tile views; G23 read
996.7 ps with the views of commit d7a9f08's build) and added 4 stages.

The stage's figures (G25): setup repair from -81.6 to -28.0 ps
(``_60828__split3/ENA``, a clock gate's enable), 15 minutes 22 seconds;
hold repair from 2,065 endpoints, 2,200 iterations in about 42 minutes,
443 cells resized and 6 hold buffers, ending at -63.6 ps at
``g_tile[5].u_tile/disp_header[82]``. When the hold window's incremental
route had rerouted the nets that both repairs changed, setup read
-1,507.0 ps at ``g_tile[4].u_tile/disp_header[93]`` on 1,251 endpoints.
The second setup repair (8 minutes 40 seconds) brought it to -29.7 ps,
and the stage's last incremental route took it to -496.5 ps again, with
hold -75.9 ps and TNS -14,336.9 ps. The worst path at the end runs from
``column_disp_header[144]`` through two hold buffers of the repair
(109.7 and 154.9 ps at SS) and the placement's repeater chain down the
bus strip to tile 7; the chain's first net took 541.3 ps in its wire
(68.8 fF) between two repeaters placed 27 um apart, on a route that the
incremental router made round the strip. Repair outside a window sees
the changed nets on an estimate that the incremental route of the strip
does not keep.

B3 was stopped at the end of its global route stage, at 02:57, before
the detailed route: its top could not close from -496.5 ps, and the
memory of one top route (30 GB) left room for only one. The route went
to the spine trial of section 5. B3's wall time to that point was 2
hours 42 minutes (tile complete and signed off; top through global route).

5 Spine repeaters: C25 and G26
==============================

Commit 5c9cf20 gives every spine edge longer than 45 um repeaters at
equal steps (8 repeaters: two on each of the two 125 um edges from
``clkbuf_blocks``, one on each of the four 63 um edges; the 31 um edges to
the gates keep none). C25 ran the tree stage with it from P20's
placement, and G26 the global route stage of commit 18fef47 on C25, both
with 6 threads and the tile views of commit d7a9f08's build.

.. table:: Table 2. Tree and global route stages with and without spine repeaters

   ==================================  ====================  ====================
   Figure                              Spine before          Spine repeaters
   ==================================  ====================  ====================
   Tree stage setup / hold (ps)        -13.2 / +8.5 (C23)    +3.2 / +9.2 (C25)
   Tree stage balance                  3 stages              5 stages
   Tiles on the first global routes    996.7 ps (G23)        875.9 ps (G26)
   Balance at global route             6 stages (G23)        1 stage (G26)
   Setup repair start / end (ps)       -81.6 / -28.0 (G25)   -204.9 / -21.4
   Hold endpoints at repair start      2,065 (G25)           1,518
   Hold repair                         42 min, -63.6 ps      20 min, -15.6 ps
   End of stage setup / hold (ps)      -496.5 / -75.9        -44.2 / -24.6
   End of stage TNS (ps)               -14,336.9 (G25)       -975.2
   ==================================  ====================  ====================

G25 ran with B3's own tile views and G24 was stopped in its setup repair,
so the left column mixes runs on the same placement and tree; its end
figures are G25's. The fast-corner session of G26 repaired the crossings
between core_clk and lite_clk from -8.9 ps to +11.5 ps with 40 hold
buffers.

Run I10 read G26's database one corner a session (the tiles' registers
against the median of the top's, as in Table 1 of the spine balance
record): the tiles come 45.4 to 91.7 ps after the top's registers at SS
and 42.1 to 84.0 ps after them at FF, so the two corners now agree within
8 ps, against 86 and 275 ps on the one path of section 3. Hold at
``g_tile[5].u_tile/disp_index[0]`` reads +12.1 ps at FF (I9: -53.4 ps).
The worst hold at the end of the stage is on input port paths
(``u_ingress.port_beat[1]``) and the payload memories' address pins, and
the worst setup at a top clock gate's enable (``_60828__split3/ENA``,
-22.3 ps) before the last incremental route.

6 Route of G26
==============

R11 routed G26's database with 8 threads in 51 minutes 21 seconds with
no marker (iteration 0: 22,685 violations, iteration 1: 2,270, then
1,569, 66, 8, 8, 2 and 0). Its extraction read -70.4 ps of setup and
-4.6 ps of hold at the start of the ECO stage, TNS -3,059.5 ps (R10 on
G20: -520.7 ps and -37.2 ps).

7 ECO and final stage on R11
============================

E15 ran the ECO's first round on R11 with 8 threads, with the fresh
global route of commits b7f36f4 and 934870c; it took 68 minutes 10
seconds. It split 23 clock leaves, found 728 slew and 99 capacitance
violations on the extraction (most at the tiles' input pins, whose views
carry the 150 ps budget), repaired setup to -28.8 ps, where the clock
gate ``_60828__split3`` stopped it (below), and hold from 109 endpoints
to +5.0 ps with 114 hold buffers; 1,019 cells were new or resized. The
fresh global route took 8 minutes 23 seconds with no overflow (1,063,116
um), and the router ended with no marker (22,127 violations after
iteration 0, then 2,081, 1,462, 34, 6, 6 and 0). The second ECO round
was not run, to leave the session time for sign-off.

F7, the final stage on E15, read -85.4 ps of setup at SS, -33.1 ps of
hold at FF and TNS -1,516.1 ps (S16 on F6: -194.2 and -102.8 ps), and 113
pins over their slew limit, 98 of them tile input pins over the 150 ps
budget (up to 297.7 ps at ``g_tile[3].u_tile/disp_header[126]``). The
worst setup paths start at ``u_state.g_tile[1].u_slice.entry1_data[44]``
(into ``state_ack_thread``, -85.4 ps, and the context memories) and at
the ingress ports (``s_axis_tlast``, -75.3 ps); the worst hold paths are
short paths between the state slices' registers (-33.1 ps). The ECO's
repair sees the extraction of the route it then discards: every wire is
routed again, so slew and timing move after the repair, and the ECO's
fresh global route moves them further than an incremental one would.

The clock gate ``_60828__split3`` (I11, on G26's database): its enable
comes from the input port ``m_axis_tready`` through six cells (251 ps
after the port's 500 ps input delay), and its clock pin sits on an early
leaf at 557 ps while the registers from whose clock the port delay counts
sit at 850 ps; with an 80.8 ps gating setup at a clock slew of 97.4 ps it
misses by 46.8 ps on the global routes. No repair of the data path
reaches that; the gate must be clocked with its sinks, or its enable
registered.

doc/images/ppe_top_f7.png shows F7's final database, drawn by
scripts/layout_image.py from its DEF.

8 Sign-off of F7 and the own checks
===================================

S18 ran ``signoff run signoff/ppe_top.toml`` with 8 jobs on F7, beside
the own checks (K10, ``make -k checks``), in the working copy, with the
tile of commit d7a9f08's views, whose own sign-off there passed
(``SIGNOFF PASS ppe_tile``, 28 passed). Checks that passed: size,
structure, design, equiv, bench, coverage, crossings, gatesim, grid,
placement, rtl, mutants, lvs, macros, parasitics, corners, drc and power.
Open:

- slack: setup -85.4 ps at SS on 56 endpoints
  (``u_state.g_tile[1].u_slice.entry1_data[44]`` into
  ``state_ack_thread[7]``), output setup -60.6 ps at 5 ``m_axis_tdata``
  ports, hold -43.6 ps at FF on 251 endpoints (``access_data[4]`` into
  ``host_data[4]``), -28.6 ps at SS on 31 and -21.4 ps at TT on 74, the
  same in shift;
- electrical: 113 pins over their slew limit at SS, 38 at TT and 25 at
  FF, the worst at tile input pins against the 150 ps budget (297.7 ps at
  ``g_tile[3].u_tile/disp_header[126]``), and one pin 0.3 fF over its
  capacitance limit at FF;
- clocks: clock-pin slew 181.1 ps at TT against 60 ps at 22 of 9,468
  pins (``take_seq[5]``); port-register skew passes (S16: 56.2 ps against
  55.6 ps). Exceptions, constrained and sdc pass.

Routing, IR, levels and goals pass, and record stays open since the top
is not closed: ``SIGNOFF OPEN ppe_top (not signed off): 25 passed; open:
slack, clocks, electrical, record``, in 74 minutes 41 seconds beside the
own checks (S16: 25 passed, 54 minutes alone).

K10: flat timing fails (func SS setup -105.3 ps on 95 endpoints, func FF
hold -43.6 ps on 287, shift FF hold -43.6 ps on 292; shift SS passes);
the clock tree report passes and reads, at SS in func, the top's
registers 727.4 to 864.6 ps (skew 137.1 ps, mean 800.5 ps), the tiles'
clock pins 611.8 to 657.0 ps and the memories 749.2 to 834.4 ps, with the
worst clock slew 269.7 ps at ``clkbuf_blocks/A``, the end of the spine's
150 um root edge; reset at both levels, the completion loop (8 cycles),
SRAM enables, the power ratios (idle 12.7%, quarter load 34.0% of
41.403 mW), the IR estimate (top VDD 0.847%, VSS 1.096%, share 1.8%;
tile 0.293% and 0.296%) and the tile's scan chain pass. The top's scan
check first failed because the working copy held P20's placement without
the scan chain record that P20's stage wrote; with that record copied
from P20's build folder it passed (9 chains, 41,638 flops).
