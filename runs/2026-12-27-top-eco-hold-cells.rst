.. ==========================================================================
.. 2026-12-27-top-eco-hold-cells.rst
.. ECO clock split, hold cells and changed-net estimates
.. ==========================================================================

=====================================================
ECO clock split, hold cells and changed-net estimates
=====================================================

The record of the fast session (Fast-session wire buffers, egress stream
enable, release build) ended with R14 at -64.4 ps of setup and with its
ECO E27 at -303.4 ps after a clock leaf split. This record gives the
cause of that split, two faults of the ECO's repair that the same
database showed, the flow changes that followed, and the release build
B6.

1 The clock net that the split took
===================================

Run I19 read R14's database and SPEF. The net that E27 split,
``clknet_4_11__leaf_clk_regs``, is not a leaf. Its driver, a BUFx16f at
(71.7, 279.3) um, drives twelve leaf buffers and one flop
(``u_dispatch.u_order.slot_used[4]``), all between y = 353 and 392 um, so
its slew comes from the 100 um between the driver and the group, which
the route made 264 um long. The tree builder had made the net so at the
clock tree stage.

.. code-block:: text

   clkbuf_4_11__f_clk_regs/Y      slew  19.4 ps  arrival 690.0 ps
   clkbuf_leaf_87_clk_regs/A      slew 412.6 ps  arrival 827.2 ps
   Wire capacitance: 51.5-51.5    largest resistor 1,806.8 ohm

The split put the copy at the middle of the far half of the loads and
moved the driver to the middle of the near half, about 100 um each from
the parent net's driver, which then carried 72.5 fF. Commit 06c571a
splits only nets whose loads are all register clock pins (the tree's
dummy loads, which drive nothing, count as such), and moves the copy and
the driver at most 30 um from the driver's place, since the wire's delay
grows with the square of its length. On R14 the split now takes 14 leaves
and leaves the branch alone:

.. code-block:: text

   Clock branch not split: clknet_4_11__leaf_clk_regs, 409.1 ps
   Clock leaves split: 14

The branch keeps its slew. Commit db154d3 routes such a branch again in
the ECO (its kept wire was the detour); E35 ran that together with the
changes of sections 2 and 3 (section 5).

2 Hold cells on setup-critical paths
====================================

R14's worst path, into the write data of payload bank 0, carries two HB4
hold cells of 124.8 ps and 212.7 ps at SS, while the hold slack through
them is 140.6 ps at FF and 432.4 ps at SS. The global route database had
them already with 92.5 ps of hold slack at FF (I23 read G30's database
at both corners too), so they were inserted before the route and were
no longer needed once the routes were known. The ECO's setup repair does not remove them, since
the resizer takes hold cells for constrained cells:

.. code-block:: text

   [WARNING RSZ-0097] Instance hold28129 cannot be removed because it is
   not a buffer, functions as a feedthrough port buffer, or is constrained

R14 holds 9,815 HB4 cells. Of the 57 whose output has less than the
ECO's setup margin, 22 keep more than 20 ps of hold slack at both corners
without them. The new ``flow/hold_cells.tcl`` removes such cells by
connecting their loads to their input net, hardest setup first, and the
ECO runs it before its repairs (setting ``eco_hold_cell_removal``). Table
1 gives the effect read at SS in sessions that saved nothing, on R14 and
on B5's route R13.

The resizer's own ``remove_buffers`` was tried first (I25). With the hold
cells usable it removes one, but it refuses every cell whose pin a path
search has run through, and the spare of each cell is read by such a
search; ``remove_buffers`` given all names as one list argument matched
none and removed every buffer of the design (19,552), as it does without
arguments. The script therefore edits the netlist itself.

.. table:: Table 1. Hold cell removal read on two routes, runs I23 and I24

   =====================  ==========  ==========  ==========  ==========
   Figure                 R14 before  R14 after   R13 before  R13 after
   =====================  ==========  ==========  ==========  ==========
   Hold cells removed     n/a         22          n/a         50
   Setup WNS (ps)         -64.4       -39.9       -124.0      -124.0
   Setup TNS (ps)         -1,124.5    -427.3      -1,951.5    -1,016.7
   Setup endpoints        50          29          75          48
   Hold WNS (ps)          -39.3       -39.3       -41.4       -41.4
   Hold TNS (ps)          -2,203.8    -2,203.8    -1,154.3    -1,155.0
   Hold endpoints         282         282         88          89
   =====================  ==========  ==========  ==========  ==========

R13's worst path, from ``s_axis_tlast`` into the ingress, has no hold
cell, so its WNS stays. The same removal in the global route stage, ahead
of its setup repair, was tried in G32 from C29. It removed 9 of 82 cells
and the setup repair then stopped:

.. code-block:: text

   Hold cells on setup-critical paths: 82, removed: 9
   [ERROR EST-0104] inconsistent parasitics state

A netlist edit made after the stage's estimate leaves the estimator with
nets it cannot account for, and a fresh estimate does not clear them. The
removal stays in the ECO, which makes its estimate after it.

3 Changed nets on the wire-load model
=====================================

Every ECO run of the top logs this warning from its first repair on:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The ECO reads the route's SPEF and makes no estimate, so a net that the
repair changes loses its extraction and is read on the wire-load model,
which the libraries leave without wire. Run I20 repeated the ECO's
electrical repair on R14 and routed its result globally: the repair read
-53.5 ps, and the global routes -134.5 ps, where the same routes of R14
unchanged read -1.4 ps (I21). An estimate from the global routes under
the extraction stopped the repair (I21):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_state.thread_context\[196\]$_DFF_P_/QN' and net '_04024_' at grid
   (70395, 285855): found route to 1 pins, expected 2

A placement estimate under the extraction (I22) gave no EST-0027, the
same -53.5 ps after the repair, and +76.8 ps on the global routes of its
result. Commit db154d3 makes that estimate in the ECO and reads the SPEF over
it (setting ``eco_changed_net_estimate``). Made before the ECO's own edits
of the netlist, the estimate stopped the repair with EST-0104
(inconsistent parasitics state) in E30, so it is made after
the hold cell removal and the clock leaf split.

4 Release build B6
==================

B6 is ``make signoff NUM_CORES=8`` of commit 06c571a in a fresh clone,
started at 21:21:44, with the bounded leaf split of section 1 and none of
the changes of sections 2 and 3. The tile's sign-off S28 reads
``SIGNOFF PASS ppe_tile`` (+9.9 ps, +8.5 ps), as S24 did. Table 2 follows
the top through its stages beside B5's.

.. table:: Table 2. The top through B5 and B6 (setup at SS, ps)

   ==================  =========  =========
   Stage               B5         B6
   ==================  =========  =========
   Global route        +0.3       -0.4
   Detailed route      -124.0     -121.2
   ECO database        n/a        -196.6
   Final               -99.9      -172.6
   Sign-off setup      -137.5     -172.6
   Sign-off hold, FF   -43.9      -25.7
   ==================  =========  =========

The global route stage ends at -0.4 ps on its saved database, and the
route loses 121 ps, as B5's did. The worst path of R15 is again the
write data of payload bank 0 behind three HB4 cells (``hold27951``:
307.1 ps at SS), the class of section 2. The ECO made it worse: its
database reads -196.6 ps and TNS -6,674.0 ps, the swaps take it to
-172.6 ps, and the final F19 keeps that. The ECO's reroute added new
classes (the egress gate's enable from ``u_egress.walk_busy`` at
-137.8 ps, the completion slices into the payload addresses at -113.3 ps,
``s_axis_tlast`` into ``u_ingress.port_beat`` at -102.3 ps).

Sign-off S29 on F19 passes 25 checks, LVS, routing, DRC, IR and rtl
among them (the rtl check passed in 416 s beside the other checks), and
leaves four open:

.. code-block:: text

   fail setup/func/SS: -0.17261 ns (at least 0), u_ingress.u_buffer.slot_bank[2]$_DFF_P_/QN
        to u_payload.u_pay0.u_macro/wd_in[84]; 49 of 23226 endpoints miss
   fail hold/func/FF: -0.02573 ns (at least 0), disp_header[6]$_DFF_P_/QN to
        column_disp_header[6]$_DFF_P_/D; 21 of 23224 endpoints miss
   fail hold/shift/SS: -0.1992 ns (at least 0), s_axil_awaddr[13] to
        access_address[13]$_DFF_P_/D; 55 of 23233 endpoints miss
   fail slew/func/SS: 274 pins over; worst place17045/A 1.138 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.061563 ns (at most 0.05555); 9 of 314 port registers over
   fail slew/func/TT: 94.072 ps (at most 60), access_address[11]$_DFF_P_/CLK; 8 of 9468 pins over

The shift-mode hold miss from the AXI4-Lite inputs grew from -17.7 ps
on 4 endpoints (S25, ``s_axil_wdata`` into ``access_data``) to -199.2 ps
on 55. In F19 the registers ``access_address`` are clocked
through ``clkbuf_1_1_0__34215__leaf``, the ECO's copy of a lite_clk leaf
that it split (95.8 ps of slew in R15), behind the lite_clk gate whose
ICGx1 output reads 339.3 ps of slew at SS. The slew miss at
``place17045/A`` lies behind 70.5 fF of wire from ``wire18618``, which
carries tile 4's ``cmpl_index[4]`` 81 um west across the column, a net
that the ECO's fresh route took round a detour. The own checks K14 pass
except flat timing (func SS setup -172.6 ps on 81 endpoints, func FF
hold -25.7 ps, shift FF hold -98.9 ps on 38 endpoints); idle power
reads 12.8% and quarter load 34.1% of 40.95 mW.

5 The new ECO on B6's route
===========================

Run E35 ran the ECO of commit 6d60550 (the hold cell removal, the
placement estimates under the extraction and the reroute of slow clock
branches, with the bounded leaf split) on a copy of B6's route R15, and
E36 made its swaps. It removed 14 of 21 hold cells and, after its own
edits, read -68.8 ps where R15 read -121.2 ps; its setup repair then
started at -68.7 ps on 25 endpoints, where E32's started on 36 after
the electrical repair on the wire-load model. After its route the picture is worse
than E32's (Table 3).

.. table:: Table 3. ECO on B6's route R15 (SS setup, FF hold, ps)

   =========================  ==========  ==========
   Figure                     E32, E33    E35, E36
   =========================  ==========  ==========
   Hold cells removed         n/a         14
   Setup after the reroute    -196.6      -220.8
   Hold after the reroute     -25.7       -107.5
   TNS after the reroute      -6,674.0    -17,255.7
   Setup after the swaps      -172.6      -196.7
   Hold after the swaps       -25.7       -116.8
   =========================  ==========  ==========

E35's worst paths are the clock-gating checks of the order table's gates
(``_61559_/ENA`` at -220.8 ps from ``u_dispatch.u_order.entry_valid``),
and its hold misses lie on the dispatcher's own registers
(``u_dispatch.deferred`` from ``u_dispatch.u_order.match_stored``,
-60.2 ps). On the launch side of the worst path the leaf buffer
``clkbuf_leaf_92_clk_regs`` takes 253.2 ps, behind
``clkbuf_4_14__f_clk_regs``, whose net carries 62.2 fF after the ECO
against 40.7 fF in R15: a split copy of a leaf hangs on it. Both ECOs
split the same 16 leaves, so which of the three changes moved these
clocks is not known. Each is a setting of its own since commit fdf0190,
and all three are off at the top until each has been run alone.

6 Not run, and open
===================

- The three ECO changes of section 5 were judged together, once.
- The ECO's leaf split still loads parent nets (E35), and its copies
  clock the AXI4-Lite address registers in B6's shift-mode hold miss.
- The global route stage loses about 120 ps to the route in both
  release builds (B5, B6), and the hold cells inserted before the route
  are most of the loss on the worst path.
- The hold cell search marks every pin that it runs through as
  constrained for the rest of the session (section 2), so the ECO's own
  repairs cannot remove a buffer on those pins.
- E35's final F20 was signed off only in part (S30: slack and
  electrical, setup -196.7 ps on 257 endpoints, hold -116.8 ps at FF,
  260 slew pins); its clocks check had not ended when this record was
  written.
