.. ==========================================================================
.. 2026-12-27-top-egress-registers.rst
.. Egress registers, clock port, and the ECO's reroute
.. ==========================================================================

===================================================
Egress registers, clock port, and the ECO's reroute
===================================================

The record of the spine's corners (Repair windows at global route, the
ECO's route, and the spine's corners) ended with F7 at -85.4 ps of setup,
-33.1 ps of hold and 113 pins over their slew limit, and with the clock
gate fed from ``m_axis_tready`` open (I11). This record gives the runs of
the next session: the ECO's second round, the cause of the slew misses
after the ECO, an incremental global route in the ECO, the egress output
registers and the clock port moved at placement, and the build B4.

1 The ECO's second round
========================

No second round had run at the top. E16 ran it (``ECO_ROUND=2``, 6
threads) on E15's database, F7's input. It stopped at once:

.. code-block:: text

   Error: eco.tcl, 147 invalid command name "NULL"

The round split a clock leaf whose driver the first round had already
copied as ``<driver>_leaf``, and the copy's creation returned nothing.
Commit 21efd87 gives the names of a later round its number. E16 then ran
the round again:

.. table:: Table 1. ECO second round on E15 (E16)

   ==============================  ==================================
   Step                            Result
   ==============================  ==================================
   Start (E15's extraction)        setup -85.4 ps, hold -33.1 ps
   Clock leaves split              13
   Electrical repair               414 slew, 18 capacitance; 369 buffers
   Setup repair                    -29.4 ps at one endpoint
   Hold repair                     121 buffers, +5.2 ps
   Cells new or resized            939
   Fresh global route              11 min 10 s, no overflow, 1,072,889 um
   ==============================  ==================================

The setup repair left one endpoint, ``_60828__split3/ENA``, the gate fed
from ``m_axis_tready``; every other endpoint met setup on the extraction,
as in E15's first round. The misses of F7 therefore come from the route
that follows the repair, not from the repair. E16's detailed route was
killed by the kernel for memory (two top routes at once with E17 of
section 3) and gave no final figure.

2 Where the reroute puts the slew misses
========================================

Run I12 read F7's final database with its SPEF at SS and listed the 70
worst pins of S18's slew report with their nets. The tile inputs are the
last nets of the bus strip's repeater chains (BUFx3 or BUFx12f at x = 80
to 82 um, two loads each). Their routes run two to three times their
half perimeter:

.. table:: Table 2. Routes of nets over their slew limit in F7 (I12)

   ======================================  =====  ==========  =========  =========
   Load pin                                Slew   Driver      Half per.  Route
   ======================================  =====  ==========  =========  =========
   g_tile[3].u_tile/disp_header[126]       297.7  BUFx2       64.4 um    162.5 um
   g_tile[5].u_tile/disp_header[209]       256.8  BUFx12f     78.0 um    173.2 um
   g_tile[5].u_tile/disp_header[148]       237.1  BUFx3       57.8 um    157.6 um
   g_tile[6].u_tile/state_rsp_data[27]     226.7  BUFx16f     73.0 um    161.2 um
   g_tile[6].u_tile/rst_n                  214.1  BUFx12f     74.1 um    154.7 um
   u_state.g_tile[7].u_slice.entry1...D    361.4  BUFx3       100.8 um   222.9 um
   u_ingress.u_buffer.slot_data[70]/SI     375.9  SDFHx1      38.6 um    151.2 um
   ======================================  =====  ==========  =========  =========

Slews are in ps at SS; the limit is 150 ps at the tile pins and 320 ps
elsewhere. A strong driver does not help where the wire itself is 160 um
of M2 to M7 round the strip. The repair before the route sees the route
that the route stage made; the fresh route after it makes other detours.

3 Incremental global route in the ECO (failed)
==============================================

E17 ran the ECO's first round on R11's database (E15's input) with
``eco_global_route incremental`` and the level's capacities
(``flow/grt_setup.tcl``) read before the incremental window, so that the
unchanged nets keep their guides (4 threads, beside other runs). The
repair was E15's (733 buffers, setup to -28.8 ps at the same gate, 114
hold buffers), the incremental route took 4 minutes 38 seconds (E13 had
stalled for 45 on G20's congested database), and the detailed route
ended with no marker after 1 hour 44 minutes. Its final F9 was worse than
F7 in every class:

.. table:: Table 3. Fresh and incremental global route in the ECO

   ===========================  ==============  ==============
   Figure                       Fresh (F7)      Incremental (F9)
   ===========================  ==============  ==============
   Setup at SS                  -85.4 ps        -120.7 ps
   Hold at FF                   -33.1 ps        -336.5 ps
   TNS                          -1,516.1 ps     -4,394.9 ps
   Pins over the slew limit     113             260
   Worst slew                   297.7 ps        1,415.1 ps
   Wire                         930,234 um      949,438 um
   ===========================  ==============  ==============

The worst pin is ``take_seq[5]$_DFF_P_/CLK``, on a clock leaf that the
first round split. The incremental route was not kept; the top's ECO
routes anew (``eco_global_route fresh``).

4 Egress output registers and the clock port
============================================

Two placement changes follow from S18's paths.

The output registers of ``m_axis_*`` had followed the egress FIFO to the
payload memories: x = 47 to 73 um in P20, 150 um west of their ports, so
each output crossed the tile column within its port budget (-60.6 ps at
``m_axis_tdata[4]``, whose path took four BUFx16f wire repeaters of 100 to
130 ps each). The clock gate of those registers, whose enable comes from
``m_axis_tready``, was split by location and placed with them, west of
the column (I11). Commit 453aaf3 packs the registers that drive the
listed output ports, directly or through one inverter or buffer, against
their edge before the first placement pass, and holds them there until
legalization. The 146 registers of ``m_axis_*`` stand at x = 211 to 214
um, y = 249 to 269 um; the scan chains and the pins follow them.

The clock port stood at the north-east corner (211.5 um). The spine's
root ran diagonally over the tile column to ``clkbuf_blocks`` beside tile
4, and its two repeaters were legalized into channels (269.7 ps of clock
slew at ``clkbuf_blocks/A``, K10). Commit 190d12e places the port on the
north edge 4 um west of the tile column (80.8 um), over the bus strip,
and the spine's root gets a repeater every 75 um.

P22 to G27 ran the first change, P23 to G28 both, from P20's synthesis
and supply grid (4 threads each, beside other runs, with the views of the
clean tile).

.. table:: Table 4. Global route stage with the egress registers and the clock port

   ================================  ===============  ===============  ===============
   Figure                            G26              G27              G28
   ================================  ===============  ===============  ===============
   Placement setup (ps)              +3.0 (P20)       +0.5             +4.4
   Tree setup / hold (ps)            +3.2 / +9.2      +2.6 / +8.5      -2.9 / +9.4
   Tiles' pins plus insertion (ps)   724.4            729.8            673.1
   First global route (um)           1,080,227        1,025,578        1,026,991
   Setup repair start / end (ps)     -204.9 / -21.4   -149.9 / +0.1    -208.6 / +0.0
   Hold endpoints at repair start    1,518            1,371            794
   End of stage setup (ps)           -44.2            +0.1             +0.3
   End of stage TNS (ps)             -975.2           0                0
   End of stage hold, two corners    -24.6            -16.2            -10.7
   Hold after the fast session       +11.5            +10.6            +10.1
   ================================  ===============  ===============  ===============

G27 and G28 end the stage with no setup miss, for the
first time at the top. The worst setup endpoints of their repairs were
``u_egress.command_cell[1]`` and ``_60833_/ENA`` (-47.4 and -45.2 ps before
the last passes); the gate fed from ``m_axis_tready`` is no longer among
them. C27's clock port puts 57 ps less insertion at the top, which is
less derate on every path between top registers.

Commit 9b544bc also splits a clock gate at the tile column before it
splits by size, since F7's leaf of ``_33621_`` ran from ``take_seq`` west
of the column to the egress command registers east of it (181.1 ps of
clock slew at TT in S18). In P23 no gate had sinks on both sides, so the
rule was not exercised.

5 The tile's slew after the ECO
===============================

B4 (section 6) built the tile with the global route stage of commit
18fef47 for the first time; B3 had built it with the stage of commit
b7f36f4. Its final read +12.6 ps of setup and +2.3 ps of hold, and its
sign-off S19 failed on electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 658 s
     fail slew/func/SS: 6 pins over; worst load_slew232/A 0.3324 ns (at most 0.32)
     fail slew/func/FF: 8 pins over; worst load_slew232/A 0.3426 ns (at most 0.32)

Every pin over is a load of the scan enable's ``net233``, a repair
buffer's net with 16 loads and 156.5 um of route. The ECO's
electrical repair works to 256 ps, 20% inside the limit, and its split of
wire-bound nets took only the nets over the limit itself: one in B4
(``net237``), while ``net233`` stayed between the two and rose past 320 ps
in the route that followed. The split now takes every net over the
repair's target, read against a design limit lowered by the margin
(``flow/eco.tcl``, with the kit's 320 ps in ``flow/kit.tcl``).

E18 ran the tile's ECO with that change on B4's routed tile (4 threads):
it split 9 nets (``net233`` among them, 8 of its 16 loads), changed 72
cells and routed to no marker, and its final F10 reads +10.7 ps of
setup, +4.0 ps of hold and no pin over a slew, capacitance or fanout
limit.

Its sign-off S20 (4 jobs, 16 minutes 20 seconds) reads ``SIGNOFF PASS
ppe_tile`` with 28 checks passing, setup +9.9 ps and hold +8.5 ps (S15
and S17: +9.0 and +2.2 ps). The ECO's detailed route depends on the
thread count, so a build with 8 threads is not the same layout; the
tile's next clean build will show it.

6 Build B4 and the route of G28
===============================

B4 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 21efd87,
started at 06:59:43 beside the trials of sections 1 to 4, which slowed
it. The tile took 48.4 minutes to its views and 19 more to its sign-off
(S19, section 5). The top's synthesis, floorplan and supply grid ended at
07:52:12, its placement at 08:11:55 and its tree at 08:28:06. Its global
route stage's setup repair stood at -71.1 ps when G27 and G28 had
ended theirs with no setup miss; B4 was stopped at 09:14:44, since its
top would have been routed from the old placement, and one top route
uses 30 GB, so the machine holds one. The route went to G28.

7 Route and ECO of G28
======================

R12 routed G28's database with 8 threads in 50 minutes 56 seconds with
no marker (iteration 0: 22,365 violations, then 2,418, 1,577, 60, 9, 9
and 0). Its extraction read -85.0 ps of setup, -9.3 ps of hold and TNS
-832.5 ps at the start of the ECO stage (R11: -70.4, -4.6 and -3,059.5
ps): the global route stage's +0.3 ps does not survive the detailed
route. The worst path is the gating check of ``_60828_``, the gate of
the egress output registers, from ``m_axis_tready`` (run I13 on R12's
extraction):

.. code-block:: text

   754.6   input external delay (from a port register's clock)
   1263.4  m_axis_tready (in)
   1393.6  three wire repeaters, 37 to 49 ps each
   1562.1  two NOR2, a BUFx10 (7 loads) and a BUFx12f (4 gates, 25.2 fF)
   1630.2  _60828_/ENA, 206.6 ps of slew
   1546.4  required: gate clock at 1662.7, 33.0 ps uncertainty,
           83.3 ps library setup
   -83.9   slack

The port stood at y = 214.1 um, 36 um south of the gate (x = 212.8 um,
y = 250.6 um), since its pin region was the whole east edge. The gate
is clocked from a leaf of the ungated tree at 662.7 ps, 92 ps before the
register from whose clock the input delay counts. E19, the ECO's first
round with 8 threads, repaired it to -29.2 ps on 5 missing endpoints,
and its last setup pass to -27.4 ps on 4 (the worst still at that pin);
hold reached +5.0 ps with 68 hold buffers. The electrical repair inserted 733 buffers on 713 nets, and the
slew split of commit 3bd513d took 5 nets.

The fresh global route of E19 took 4 minutes 8 seconds (9 extra
iterations, no overflow) and its detailed route ended with no marker.
The final F11 is no better than F7:

.. table:: Table 5. Final databases of the two builds

   ===========================  ==============  ==============
   Figure                       F7 (G26)        F11 (G28)
   ===========================  ==============  ==============
   Setup at SS                  -85.4 ps        -105.4 ps
   Hold at FF                   -33.1 ps        -46.9 ps
   TNS                          -1,516.1 ps     -2,376.4 ps
   Pins over a slew limit       113             130
   Tile pins over 150 ps        98              128
   Wire                         930,234 um      890,252 um
   ===========================  ==============  ==============

F11's worst setup path runs from ``column_disp_header[214]`` through a
hold buffer of the ECO (133.2 ps at SS) and six placement repeaters of
the bus strip (BUFx2 and BUFx3, 70 to 128 ps each, slews up to 167.5 ps)
to tile 7. Its worst hold path is a scan link,
``u_ingress.entry_closed[3]`` to ``u_egress.u_fifo.storage[218]/SI``.
Run I14 read both clock pins at FF on R12 and on F11:

.. table:: Table 6. Clock arrival at FF before and after the ECO (ps), run I14

   ================================================  =====  =====
   Clock pin                                         R12    F11
   ================================================  =====  =====
   ``u_ingress.entry_closed[3]``                     451.7  411.1
   ``u_egress.u_fifo.storage[218]``                  435.0  454.4
   ``u_ingress.entry_closed[0]``                     455.3  414.6
   ``disp_header[17]``                               428.3  454.8
   ``u_dispatch.u_order.entry_valid[31]``            499.4  470.2
   ``u_dispatch.u_order.entry_context[34]``          470.4  487.7
   ================================================  =====  =====

The link met hold by 22.7 ps on R12 and missed by 42.2 ps on F11 with the
same data path: the ECO's full route had routed the clock tree anew and
moved the skew of the three worst hold paths by 46 to 67 ps. The repair
before it sees the old tree.

The trial P24 to G29 (section 8) puts the pins of ``m_axis_*`` on the
stretch of the east edge beside their registers, and E20 (section 9)
keeps the clock tree's wires through the ECO.

Sign-off S21 on F11 (8 jobs) reads slack, electrical and clocks open.
Output setup passes (S18: -60.6 ps at five ``m_axis_tdata`` ports), and
so does clock-pin slew at TT (S18: 181.1 ps at 22 pins); port-register
skew misses, because the egress output registers now stand at the end of
the register tree's longest branches:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.073499 ns (at most 0.05555),
        m_axis_tlast$_SDFFE_PN0P_/CLK at 0.8126, mean 0.7391;
        8 of 313 port registers over

Setup misses by 105.4 ps on 72 endpoints and hold by 46.9 ps at SS, 41.7
ps at TT and 42.2 ps at FF (376 endpoints), and 130 pins are over a slew
limit and one over its capacitance limit. Its verdict is ``SIGNOFF OPEN
ppe_top`` with 25 checks passing, LVS, DRC, routing, IR, macros, levels,
placement, power and rtl among them; slack, clocks, electrical and record
are open. The own checks K11 pass
except flat timing: scan shift and reset at both levels, clock trees,
SLVT, floorplan figures, the completion loop (8 cycles), SRAM enables,
power ratios (idle 12.4%, quarter load 33.8%) and IR (top VDD 0.85%, VSS
1.05% against a share of 1.8%, estimates). Flat timing reads -97.8 ps of
setup at SS (85 endpoints) and -42.2 ps of hold at FF in func (458) and
shift (568).

8 The egress pins beside their registers (not kept)
===================================================

With the pin region of ``m_axis_*`` the whole east edge, ``m_axis_tready``
stood at y = 214.1 um, 36 um south of the gate that it enables (section
7). The trial P24 to G29 (4 threads, from P23's synthesis) gave the group
only the stretch of the edge from 0.47 to 0.53 of its length (y = 242.6 to
273.6 um), beside the registers, in both the floorplan and placement
stages; ``m_axis_tready`` stood at y = 242.7 um. A first form set the
region from the registers' box in the placement stage alone and stopped
there with ODB-0239, since the floorplan stage's region for the same pins
is kept in the database.

P24 read +2.9 ps and C28 -1.4 ps (hold +9.5 ps). G29's setup repair took
58 minutes, to -27.7 ps at ``g_tile[0].u_tile/rst_n``; after its hold
repair the second setup repair reached +0.2 ps, and the stage's last
incremental route left -57.0 ps, TNS -1,183.8 ps and hold -23.4 ps
(G28: +0.3 ps, TNS 0, -10.7 ps). One trial cannot separate the change
from the swing of the last incremental route, which G25 also showed, but
it did not improve the stage, so the pins keep the whole edge.

9 The clock tree kept through the ECO
=====================================

Section 7 traced F11's hold misses to the ECO's route of the clock tree.
Commit ab85e66 adds a setting, ``eco_keep_clock_wires``, which keeps the
wires of every clock net through the ECO except the nets of the leaves
that it splits (the leaf, its new half and the driver's input). E20 ran the ECO's first round
with it on R12's database (8 threads; a first attempt beside S21 was
killed for memory): the repair was E19's, 2,811 clock nets kept their
wires and 50,793 nets were routed again, the fresh global route took 7
minutes 18 seconds with no overflow on the capacity that the kept wires
leave, and the detailed route ended with no marker after 7 iterations
(25,294 violations in iteration 0, then 1,587, 973, 23, 3, 3 and 0).

.. table:: Table 7. ECO with the clock tree routed anew and kept

   ===========================  ==============  ==============
   Figure                       F11 (E19)       F12 (E20)
   ===========================  ==============  ==============
   Setup at SS                  -105.4 ps       -92.3 ps
   Hold                         -46.9 ps        -11.7 ps
   TNS                          -2,376.4 ps     -863.1 ps
   Pins over a slew limit       130             154
   Tile pins over 150 ps        128             137
   Wire                         890,252 um      895,644 um
   ===========================  ==============  ==============

Hold improves by 35 ps and TNS by a factor of 2.8, as section 7
predicted; the slew misses remain those of the signal nets' fresh route
(up to 458.1 ps at ``u_state.g_tile[7].u_slice.entry0_data[30]/D``). F12's
worst setup path runs from ``u_state.g_tile[5].u_slice.entry0_data[44]``
to ``state_ack_valid[6]``. F12 was not signed off in this session.

Flat timing on F12 with the clean tile (K12, 4 threads) reads -123.1 ps of
setup at SS in func on 46 endpoints, the worst crossing
``column_disp_header[12]`` into tile 0 at -82.7 ps, and hold -13.0 ps at
FF in func (152 endpoints) and -10.1 ps in shift (10); shift at SS
passes. K11 on F11 read -97.8 ps and -42.2 ps.
