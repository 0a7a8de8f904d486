.. ==========================================================================
.. 2026-12-25-top-clock-gates.rst
.. Top trial: clock gates split to one leaf cluster, new abstract and grid
.. ==========================================================================

==============================================
Top trial with clock gates of one leaf cluster
==============================================

Runs P11 and C5 (folder ppe_top_c) and P12, C6 and G6 (folder ppe_top_d)
rebuilt the top from a new synthesis with 8 threads, to judge the fixes of
the top's sign-off failures that change the netlist or the floorplan:

- Synthesis keeps the state encodings (``-nofsm``), because sign-off's rtl
  check found no partner for the AXI4-Lite slave's recoded state register.
  The divider is held during the core reset and ``lite_phase`` is the
  divider itself, and ``m_axis_tkeep[0]`` is constant (commit 5841f96).
- Clock gates are split into copies of at most 15 sinks, one leaf cluster
  of the tree builder, in place of 40.
- The functional constraints cut the paths from the ``scan_in`` ports.
- The tile abstract blocks M1 to M6 over the whole outline (P12 on).
- The M8 and M9 strap pairs repeat every 12.5 um (P12 on, record
  2026-12-25-top-ir-drop).

1 Clock-gating checks
=====================

At global route of run G5 the worst setup paths were clock-gating checks
of the top's own gates that pass the state arbiters:

.. code-block:: text

   Startpoint: u_state.g_tile[6].u_slice.out_valid$_SDFFE_PN0P_
   Endpoint: _60623__split1 (rising clock gating-check end-point clocked by core_clk)
                      737.3  737.3   clock network delay (propagated)
                            1736.4   data arrival time
                      486.4 1597.4   clock network delay (propagated)
                            -212.5   slack (VIOLATED)

The enable (``skid_load`` of tile 5's request slice) passes the bank
arbiters' round-robin and arrives about 1,000 ps after the launch, which
alone leaves about 40 ps. The gate itself was clocked 251 ps ahead of the
launching register. The tree builder balances each gate's own branch
against the register tree, so it clocks a gate ahead by the depth of the
branch below it. With copies of up to 40 sinks, and one copy spread over
87 um, the branches were two buffers deep below a root buffer of their
own (H-trees stop at 15 sinks a leaf). With copies of at most 15 sinks
every gated branch is one leaf cluster.

2 Failed attempts
=================

The first clock tree of P11 read -829.7 ps at ``access_address[2]``. The
split had also cut the lite_clk gate into two copies, and since lite_clk
is declared on the original gate's output, the registers on the copy were
timed on core_clk, with a 375 ps spread of lite_clk latency (851.8 ps at
``u_axil.state[2]`` against 435.3 ps at a lite-domain gate). A gate whose
output carries a declared clock now keeps its sinks (commit d1dfcb8). The
tree was built again as C5.

The first global route of C5 stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/cmd_cell[0] (ppe_tile).

That abstract had the tile's pins cut out of each layer's obstruction,
with a gap of the layer's spacing. M4's end-of-line rule (0.025 um within
0.04 um) and corner spacing (0.04 um) put every access to the 0.084 um
pins in conflict with the cut edges. The abstract now blocks the whole
outline on M1 to M6 (commit 43e367f), and the router reaches a pin under
its block's obstruction, as it did before. A second global route of C5 on
a database patched by hand with the new obstruction was stopped, and the
top was built again from the floorplan as P12.

3 Results
=========

Table 1 compares the runs with the trial of record
2026-12-25-top-chain-ports.

.. table:: Table 1. Clock gates of 40 and 15 sinks

   ===========================  ==============  ==============  ==============
   Figure                       P10, C4, G5     P11, C5         P12, C6, G6
   ===========================  ==============  ==============  ==============
   Gates split                  n/a             113             113
   Placement setup (ps)         +4.1            +7.6            +2.6
   Placement area (um2)         56,099          56,212          56,199
   Register latency, SS (ps)    651.9           649.2           659.0
   Clock tree setup (ps)        -14.3           +0.7            -15.3
   Clock tree setup TNS (ps)    -45.6           0               -24.0
   Fast-corner hold (ps) (1)    -57.4 to +10.0  -127.9 to +9.5  -128.6 to +8.9
   Hold cells, fast session     138             345             335
   Global route overflow        0               n/a             0
   Setup, first repair (ps)     -50.6 (2)       n/a             -168.7
   Global route setup (ps)      -212.5          n/a             n/a (3)
   ===========================  ==============  ==============  ==============

(1) G5's fast-corner session ran after global route, those of C5 and C6
after the tree. (2) The figure that repair reported before the incremental
route after it, which then read -212.5 ps. (3) G6 was stopped in the hold
repair of its two-corner session after 420 iterations (-151.1 ps at
``g_tile[4].u_tile/state_rsp_data[2]``, TNS -103,757 ps, still falling), so
it wrote no database and no report.

C6's worst path after the tree was an input port into an egress gate
(``m_axis_tready`` to ``_60931__split15``, -15.3 ps). G6 routed globally
in 17.5 minutes with no overflow (19.4% of the derated resources). Its
first setup repair started at -643.4 ps (``u_payload.u_pay2.u_macro/
addr_in[1]``, against -366.9 ps in G5) and ended at -168.7 ps on 813
endpoints, again at clock-gating checks:

.. code-block:: text

   final |  46 | 1483 | 108 | 6 | 103 | +0.0% | -168.728 | -20392.4 | -37682.7 | 813 | _61142_/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

The split did not make the gated branches shallow. A query of C6's
database gives every gate of the worst paths a branch two buffers deep
below the gate, also with 11 or 12 sinks (``_60967__split1``, 11 sinks in
7 x 12 um). The tree builder gives each gated net a root buffer of its own
and a leaf buffer below it, whatever its size, so the gate is still
clocked two buffer delays ahead of its registers. Some gates also keep
sinks far apart: ``_61142_`` has 12 sinks over 134 um, from the dispatcher
region to egress, below the 15 that would split it.

The next trial follows from this. A gate whose sinks fit in one compact
cluster can drive them itself, sized up, with its net left out of the tree
builder (``-skip_nets``), so that the builder sees a branch of one gate
delay and clocks the gate that much later. Gates whose sinks lie far apart
are split by distance as well as by count.

4 Insertion and skew
====================

Table 2 gives the clock arrivals of C6's database from
``scripts/clock_tree.tcl`` in func mode, at each corner, on the placement
estimate of the wires (late latency). The tiles' own insertion delay
comes on top of the block figures: 228.7 ps at the slow corner in the
tile's views. The tile's own tree is given in record
2026-12-25-tile-route-time, Table 3.

.. table:: Table 2. Top clock arrivals after the tree (C6), in ps

   ========  ==========  =====  ===========  ===========  ===========  ===========
   Clock     Sinks       Count  Slow mean    Slow skew    Fast mean    Fast skew
   ========  ==========  =====  ===========  ===========  ===========  ===========
   core_clk  tile pins   8      431.1        42.6         254.0        35.1
   core_clk  memories    6      692.1        161.7        408.2        132.5
   core_clk  registers   9,351  657.5        129.2        367.4        80.6
   lite_clk  registers   89     846.6        27.7         450.2        13.6
   ========  ==========  =====  ===========  ===========  ===========  ===========

The top's registers sit about 657 ps behind the clock port at the slow
corner, of which about 430 ps is the path to the tile gates along the
column from a clock port at the die's north-east corner (x = 211.5 um),
and the rest the tiles' insertion that the register tree is balanced to.
The lite_clk registers are 189 ps later than the core registers, and the
memories spread over 162 ps, with a clock-pin slew of up to 248 ps at
``u_payload.u_pay0.u_macro/clk``. A clock port above the tile column and a
shorter tree to the tile gates are the first steps to shorten it.

5 Not run
=========

No detailed route, final stage, sign-off or own check was run on P11 to
G6. G6 has no database, and the top's last routed database is still R3's.

6 Gates at the leaves
=====================

The trial of section 3 was run as C7, C8 and T3 to T6, and it failed. In
each, a gate whose sinks fit one leaf drove them itself, sized by its
sinks (ICGx2 to ICGx4), and took its clock from the register tree, so
that the gating check would lose no gated branch.

C7 and C8 ran on P12's placement and gave the tree builder only the clock
roots (``-clk_nets``), so that no gated net got a tree. The builder then
takes every gate for a macro and builds the gates a tree of their own
beside the register tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 1065 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 850 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 203.0 um.

      836.6 source latency u_egress.g_tile[7].slice_out[21]$_DFF_P_/CLK ^
     -411.9 target latency u_egress.g_tile[7].u_slice.out_valid$_SDFFE_PN0P_/CLK ^
      437.5 setup skew

The gated registers came 400 ps after the free ones, with macro clusters
of 4 gates over 203 um (C7) and of 10 gates over 30 um (C8). The root
balance, which delays the builder's root buffer, then delayed the gates'
tree alone. Both runs were stopped in their repair.

T3 to T6 kept the stock tree and rebuilt it afterwards: each gated branch
was removed and its gate took its clock from the nearest tree net of its
root that arrived at the branch's old sink latency, less a lead. These
runs stopped after the tree and the balance, before any repair, and were
read on the placement estimate of run P13's placement (table 3).

.. table:: Table 3. Register latency and gating checks after the tree, slow corner

   ====  ====================================  =====  =========  =======  ========  ==========  =========
   Run   Gates moved                           Gates  Mean (ps)  SD (ps)  Max (ps)  Worst (ps)  Gates < 0
   ====  ====================================  =====  =========  =======  ========  ==========  =========
   T3    none (stock tree, the script of C9)   964    705.6      24.5     895.9     -427.1      278
   T4    908, lead 0, up to 6 on a net         n/a    703.3      89.0     1,197.0   n/a         n/a
   T5    347, lead 40 ps, up to 3 on a net     n/a    705.4      39.0     949.5     n/a         n/a
   T6    225 whose gate missed by 60 ps        1,107  716.3      43.1     957.5     -448.6      375
   ====  ====================================  =====  =========  =======  ========  ==========  =========

Gates is the count of clock gates after the split (30 um extent from T4
on), and Worst the worst clock-gating check.

Every variant widened the register latency and none improved the worst
gating check. A likely cause, not traced path by path, is that gated
registers launch most of the late enables, so that registers behind a
moved gate launch later by what a later gate clock gains. The stock tree
is kept, and the script of these trials was not committed.

The gates that miss at C9 (run P13's placement, after the tree's repair)
are those of the request slices (``u_state.g_tile[*].u_slice``, 31 of
the 95 gates within 30 ps), the column dispatch header, the egress slices
and the AXI4-Stream master's output registers, whose enable follows
``m_axis_tready`` after its 500 ps input delay. A slice's skid register is
loaded on ``~main_free & take_in``, and ``main_free`` comes from the bank
arbiters' grant, late in the cycle. Loading the skid register on every
``take_in`` gives the same outputs, since its content is read only while
``skid_valid`` is set, and takes the arbiters out of half the slices'
enables. Commit e37fda4 goes further: the slice holds two entries written
alternately on each accepted input and selects its output with a read
pointer, so that no load enable depends on ``out_ready``. Its ports are
proved equal to the skid buffer's (run Q1), and the bench, coverage and
mutants pass on it (M6). In synthesis no clock gate's enable reaches the
bank arbiters (18 did before). The top has not been built on it.

7 The new slice at global route
===============================

The top was built again to global route on commit 07bd0a1, which carries
the slice of e37fda4 and the 1.0 um grid halo of 65c2cda (runs P14, C10
and G8), and once more with gates of up to 40 sinks in place of 15 (P15,
C11 and G9, a working copy with that one setting changed). Both used the
tile of E7 and 6 threads. The PDN stage removed no via in either.

.. table:: Table 4. The new slice at global route, slow corner

   ================================  ==============  ==============  ==============
   Figure                            G7 (old slice)  G8 (15 sinks)   G9 (40 sinks)
   ================================  ==============  ==============  ==============
   Gates split                       113             113             43
   Setup after repair (ps)           -159.3          -85.9           -74.2
   Endpoints left by repair          152             34              44
   Setup after the last route (ps)   -238.5          -182.8          -110.4
   Worst endpoint                    gate enable     stage_data/D    stage_data/D
   Overflow                          0               0               0
   ================================  ==============  ==============  ==============

No clock-gating check is among the worst paths any more. The worst runs
from a request slice's ``read_pointer``, which selects all 45 bits of its
output word, through the bank's data mux to ``u_state.stage_data``. In
every run the incremental route after the repair took a further 36 to
97 ps, which the stage does not repair again. G9 is the better of the two
and has fewer gates to toggle in idle. Neither run was routed in
detail or signed off.
