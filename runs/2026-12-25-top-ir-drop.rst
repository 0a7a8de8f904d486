.. ==========================================================================
.. 2026-12-25-top-ir-drop.rst
.. Static IR drop of ppe_top at the memory column
.. ==========================================================================

==================================
ppe_top static IR drop
==================================

1 Failure
=========

The full sign-off of ``ppe_top`` on its final database passed VDD and
failed VSS against the top's share of 1.8%. Both worst points lie
on the context bank ``u_state.u_ctx1``, a 256x64 memory in the middle of
the memory column:

.. code-block:: text

   drop/VDD  pass  1.4441 % (at most 1.8), 10.1 mV at u_state.u_ctx1.u_macro (34.12, 235.152)
   drop/VSS  fail  2.2207 % (at most 1.8), 15.5 mV at u_state.u_ctx1.u_macro (34.12, 234.768)
   Total power      : 9.28e-02 W
   static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 200 points of power.sources

The project's own estimate (run K3) read 0.610% for VDD and 0.681% for
VSS on the same database. All figures in this record rest on the fixed
SRAM figures, so they are estimates.

2 Cause of the VSS drop
=======================

The memory column spans x = 25.76 to 42.48 um. Each memory has full-width
M4 supply pins, VSS and VDD alternating at 0.768 um (55 of each on a
256x64). The M5 straps of the core grid cross them at 5.4 um and take a
via at every crossing, and M6, M7, M8 and M9 follow with the pitches of the
top's settings. M8 and M9 carried one 1.6 um strap of each rail every
25 um, VSS at 30.16 um and VDD 2 um east of it at 32.16 um over the
column. In a 60 um tall window around ``u_ctx1`` both rails have the same vias
on every layer (M4 to M5 316 and 319, M5 to M6 55, M6 to M7 33, M7 to M8
9, M8 to M9 3), so no VSS via is missing there. The only difference in via
counts on the whole die is 80 fewer M6 to M7 vias on VSS east of the
tiles, far from the failing point.

The rails differ in their bumps. A 16 um pad covered exactly one M9 strap
of its rail. The VDD pads at x = 25 um sit over the column and feed the
VDD strap at 32.16 um. The VSS pads stand at x = 50 um, so the VSS strap
over the column is 20 um from the nearest pad centre and is fed by none.
The ground current of the memories left through M8 for 21 um east to the
VSS strap at 55.16 um. At 0.40 ohm per square, one 25 um segment of a
1.6 um M8 strap is 6.3 ohm. Sign-off's map shows the pattern: the whole
strip west of x = 40 um reads 12 to 14 mV on VSS and 6 to 7 mV on VDD.

Sign-off draws 5.06 mW for each 256x64 and 6.6 mW for each 256x128,
because it adds the Liberty power of the memory to the fixed figure. The
column draws 36.5 mW of the 92.78 mW.

3 Cause of the low own estimate
===============================

The own estimate (``scripts/ir_drop.tcl``, with the analysis in
``scripts/power/ir_level.tcl``) gives M8 and M9 8.4 and 8.9 mohm per
square, against the 0.401 ohm per square that sign-off takes for both, the
sheet resistance of M7. That makes M8 and M9 almost ideal and hides the
M8 path of section 2. It also draws each SRAM at the fixed figure alone,
21 mW for the six, where sign-off counts 36.5 mW. Both use the typical
corner at 0.7 V. The 16 um pad squares of the own estimate and the feed
points of sign-off give the same result. Table 1 separates the
causes on the final database. The runs used ``analyze_power_grid`` with
the per-instance powers that sign-off read, or with the own estimate's.

.. table:: Table 1. Worst drop on the final database

   ========================  ==========  =============  ============  ========  ========
   Analysis                  Power (mW)  M8, M9 (ohm)   Sources       VSS (mV)  VDD (mV)
   ========================  ==========  =============  ============  ========  ========
   Own estimate, K3          84.0        0.0084/0.0089  16 um pads    4.77      4.27
   Own power, feed points    84.0        0.0084/0.0089  feed points   4.79      4.29
   Sign-off power            92.8        0.0084/0.0089  feed points   5.21      5.14
   Own power                 84.0        0.401          feed points   10.80     7.67
   Sign-off power            92.8        0.401          feed points   15.00     10.10
   Sign-off                  92.8        0.401          feed points   15.55     10.10
   ========================  ==========  =============  ============  ========  ========

The study's own sign-off model reads 15.0 mV where sign-off reads
15.5 mV. Sign-off feeds the pins that it places on the feed points, and
the study feeds every M9 node inside a 1.6 um square at each point.

4 Fix
=====

The top's M8 and M9 strap pairs now repeat every 12.5 um instead of every
25 um (``pdn_straps`` in the top's flow settings, same width, spacing and
offset), so that every pad lands on two straps of its rail: a VSS pad at
x = 50 um feeds the straps at 42.66 um, at the east edge of the memory
column, and at 55.16 um, and a VDD pad at x = 25 um feeds 19.66 and
32.16 um. M1 to M7 are unchanged, so no signal track is lost. The top
routes signals up to M7 only, and the new M7 to M8 vias sit on the
existing M7 straps. The macros and the outline did not move. The study
first added the second straps as two more ``add_pdn_stripe`` commands at
an offset of 15.5 um, and the settings' pitch gives the same feed points
(the bump file written from either grid holds the same 800 points). Table 2
gives the grid that the stage builds from the top's floorplan.

.. table:: Table 2. Supply shapes of the pdn stage, VDD and VSS

   ===========  ============  ============
   Shapes       Before        After
   ===========  ============  ============
   M8 straps    21, 21        41, 41
   M9 straps    9, 9          17, 18
   M7 to M8     420, 420      820, 820
   M8 to M9     189, 189      697, 738
   ===========  ============  ============

The feed points in ``signoff/ppe_top.bumps.toml`` follow the M9 straps, so
they are written again by ``scripts/bump_sources.tcl`` from the new
``3_pdn.odb``. They grow from 200 to 400 a rail.

The fix was judged on the final database with its supply wires
removed and the grid built again by the pdn stage, before and after the
change. The rebuilt grid is the one the stage builds from
``2_floorplan.odb``, shape for shape, except that the final database
already held the first M9 straps as pins. The rebuild without the change
reads exactly as the final database. Table 3 gives the worst drop at the
power that sign-off read, with the study's sign-off model of table 1.

.. table:: Table 3. Worst drop at 92.78 mW, typical corner, 0.7 V

   ======  =============  =============  ===================
   Grid    VSS mV (%)     VDD mV (%)     Worst point
   ======  =============  =============  ===================
   Before  15.00 (2.14)   10.10 (1.44)   ``u_state.u_ctx1``
   After   6.55 (0.94)    5.32 (0.76)    ``u_state.u_ctx1``
   ======  =============  =============  ===================

After the change ``u_ctx0`` reads 6.45 mV on VSS, the payload banks 4.2
to 4.7 mV and the tiles 4.8 to 5.2 mV. With the old feed points, which
reach only the first straps, the new grid reads 9.79 mV (1.40%) on VSS and
6.20 mV (0.89%) on VDD.

5 Own estimate in line with sign-off
====================================

Two parts of ``scripts/power/ir_level.tcl`` differ from sign-off. M8 and
M9 should get ``set_layer_rc -resistance 0.01`` (10 ohm/um, which at their
0.04 um width is the 0.40 ohm per square of M7). Each SRAM should draw its
Liberty power times 1.25 on top of the fixed figure. With both, the own
estimate reads 16.7 mV (2.39%) on VSS and 10.4 mV (1.49%) on VDD at
103.0 mW before the fix, and 7.28 mV (1.04%) and 5.81 mV (0.83%) after.
The tile's own estimate stays at 0.333% and 0.301%.

What the own estimate still leaves out of sign-off's method:

- It draws the cells at 1.25 times the full window of the gate-level
  power run, and each tile at 1.25 times its cells plus 1.5 mW, where
  sign-off takes the workload run unscaled and 5.893 mW a tile. The
  shares of the specification (section 10, Power) already divide the 3%
  by 1.25, so the scaled cells make the own estimate the more pessimistic.
- It feeds the top from 16 um squares at the bump centres rather than
  from sign-off's feed points, which changed nothing in table 1.

6 Tile
======

The tile's pdn stage was run from its ``2_floorplan.odb`` with the script
before and after the change. Both issued the same 15 grid commands and
gave the same 14,453 supply shapes as the tile's own ``3_pdn.odb``.

7 Not run
=========

- No placement, routing or sign-off ran on the new grid. Sign-off's DRC
  did not see the new straps, which repeat the widths, spacings and cut
  pitches of the existing ones.
- ``signoff/ppe_top.bumps.toml`` was not written again.
- ``scripts/power/ir_level.tcl`` was not changed. The two parts of
  section 5 were tried on a copy.
- Only the typical corner was analysed, as sign-off does.
- The study ran the pdn stage with 1 and 3 threads rather than 4.
