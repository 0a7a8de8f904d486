.. ==========================================================================
.. 2026-12-26-top-clock-skew.rst
.. Top clock tree: memories, tile gates and hold guard
.. ==========================================================================

==============================================
Top clock tree: memories, tile gates and hold
==============================================

The top was built again from the placement of run P15 (register slice of
commit e37fda4, grid halo of 1.0 um) in four folders outside the
checkout, to judge fixes of the clock tree and of the fast-corner hold
session at the clock tree and at global route (runs C12 to C15 and G10 to
G12). Every fix of this record changes the tree or a repair of the flow,
and none changes the RTL.

1 Memory clock pins
===================

The flow takes the six memories off the clock net before the tree is
built and hangs each on the nearest leaf of the register tree afterwards.
On G9's database the payload memory's pin sat at the far end of a shared
leaf, 288 ps behind its launching registers at the fast corner:

.. code-block:: text

     6   85.9   29.4   97.7  528.1 ^ clkbuf_leaf_51_clk_regs/Y (BUFx8_ASAP7_75t_L)
               401.9  178.6  706.7 ^ u_payload.u_pay0.u_macro/clk (fakeram_256x128)
                       50.0  749.3   library hold time
                            -104.2   slack (VIOLATED)

Hold repair at global route then found 2,182 endpoints, most of them the
payload memories' address and write-data pins, and put its buffers on
paths that are critical at the slow corner.

Three ways of connecting the memory were tried. Table 1 gives the clock
arrivals at the slow corner on the placement estimate of each tree.

- C12 and C13: a buffer at the memory's pin, on the leaf's input net.
  The wire to the memory then hung on that net and delayed the leaf's
  other children. In G11 the registers of ``clkbuf_leaf_50_clk_regs``
  came 813.3 ps after the clock edge (mean 694.1 ps), and the worst path
  of the run started there (section 5).
- C14: a buffer beside the leaf's buffer, on the same input net. The
  memory's own wire is then long, and the first payload memory read
  309.1 ps of slew at its pin.
- C15: two buffers, one beside the leaf's parent buffer on that buffer's
  input net and one at the memory's pin. The memory sits at the depth of
  the registers, and its wire loads no other sink. This is the flow's
  way from now on.

.. table:: Table 1. Memory clock arrivals after the tree, slow corner, in ps

   ========================  ==============  ==============
   Memory                    C14             C15
   ========================  ==============  ==============
   ``u_payload.u_pay0``      780.4 (309.1)   732.8 (31.5)
   ``u_payload.u_pay1``      687.9 (108.5)   668.4 (28.8)
   ``u_payload.u_pay2``      613.3 (32.9)    599.2 (26.3)
   ``u_payload.u_pay3``      639.5 (82.0)    609.9 (26.5)
   ``u_state.u_ctx0``        630.0 (59.5)    620.9 (26.8)
   ``u_state.u_ctx1``        619.2 (43.7)    602.7 (26.3)
   Registers, mean           694.1           694.3
   ========================  ==============  ==============

The slew at each pin is given in parentheses. The registers spread from
606.1 to 745.1 ps (1st to 99th percentile) in both.

2 Tile clock gates
==================

Each tile's clock gate drives only the tile's clock pin, but the placer
had left the gates of tiles 0 and 1 85 and 105 um from their pins. The
clock tree stage now moves each block gate beside its block's clock pin
before it builds the spine over the gates. Table 2 gives the tile clock
pins at the slow corner on the placement estimate.

.. table:: Table 2. Tile clock pins after the tree, slow corner

   ======  ==============  ===========  ==============  ===========
   Tile    C12 arrival     C12 slew     C13 arrival     C13 slew
   ======  ==============  ===========  ==============  ===========
   0       498.1           357.9        447.9           95.3
   1       470.9           282.8        447.9           95.4
   2 to 7  400.6 to 426.2  95.4-101.6   448.0 to 450.4  95.4-98.8
   ======  ==============  ===========  ==============  ===========

The eight tiles' clock pins now lie within 2.5 ps of each other, against
97.5 ps in C12 and 151.2 ps in the own report of the clean build (K6).

3 Setup guard of the fast-corner hold session
=============================================

The top repairs hold in a session of the fast corner alone, because
lite_clk's fast latency is wrong with both corners loaded. The setup guard
of that repair reads fast delays, at which a path that misses setup at
the slow corner still shows a few hundred ps, and in F3 the session had
put six HB4 cells on a request-slice-to-payload address path (-594.8 ps
at the slow corner). The session now counts data cells at 1.9 times their
fast delay on the late side (``set_timing_derate -late -data``), which
leaves every hold check as it was. On C12's database the derated fast
slack read within 8 to 15 ps of the slow corner's on the state arbiter's
worst paths, and 46 to 52 ps above it on the memories' address pins,
whose typical-only views are not scaled:

.. code-block:: text

   endpoint                                slow    fast x 1.9
   u_state.stage_data[51]/D                 0.8       8.8
   u_state.stage_data[32]/D                -4.3      10.5
   u_state.u_ctx1.u_macro/addr_in[1]       12.5      17.1
   u_payload.u_pay0.u_macro/addr_in[7]     96.1     142.1

The session's 60 ps setup margin covers the first gap.

4 Second setup pass at global route
===================================

In G9 the incremental route after repair cost 36 ps of setup (-74.2 to
-110.4 ps). A second setup pass after that route was tried and dropped.
Run inside a second incremental route it stopped in G10:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (137, 329) usage=65535 limit=3300

Run ahead of it, as the first pass runs, it gained nothing in G12, since
each incremental route lost again what the pass before it had won:

.. code-block:: text

   first pass        -292.5 -> -67.8 ps    incremental route -> -95.2 ps
   second pass        -95.2 -> -68.4 ps    incremental route -> -111.2 ps

5 Global route
==============

Table 3 compares the global routes. G9 is the last route of the earlier
flow (memories on a shared leaf, tile gates where the placer left them,
no setup guard scaling). G11 is C13's tree, whose memory buffers loaded
the register tree's nets (section 1), and G12 is C15's. Hold is at the
fast corner after the fast-corner session.

.. table:: Table 3. Global route of the top

   ====  ===========  ===========  ===========  ===========  ============  ==================
   Run   Setup start  After pass   After route  TNS (ps)     Fast hold     Worst endpoint
   ====  ===========  ===========  ===========  ===========  ============  ==================
   G9    -613.0       -74.2        -110.4       -4,365.9     not read      stage_data[59]
   G11   -319.5       -161.3       -191.7       -13,109.6    -107.0        stage_data[59]
   G12   -292.5       -67.8        -111.2       -2,266.3     -7.3          stage_data[59]
   ====  ===========  ===========  ===========  ===========  ============  ==================

The fast-corner session of G11 started
at -158.7 ps on 1,820 endpoints, most of them payload memory inputs, and
stopped at -107.0 ps where the setup guard kept it off the memories'
address paths. G12's started at -84.2 ps and ended at -7.3 ps (17.5 ps of
TNS, ``u_payload.u_pay0.u_macro/addr_in[3]``).

In every run the worst path leads from the read pointer of tile 7's
request slice through the bank arbiters to ``u_state.stage_data``. In G11
it read:

.. code-block:: text

                      813.3  813.3   clock network delay (propagated)
                29.6    0.0  813.3 ^ u_state.g_tile[7].u_slice.read_pointer$_SDFFE_PN0P_/CLK
                            1899.4   data arrival time
                      640.4 1751.4   clock network delay (propagated)
                            -191.7   slack (VIOLATED)

The launch clock came 173 ps after the capture clock, because the
register leaf of the read pointer hung on the net that also carried the
first payload memory's buffer (section 1). With the data path alone
(1,086 ps through some 30 cells, half of it in wire and repeaters) the
path would miss by about 20 ps.

6 Divided clock
===============

The lite_clk divider's gate hung on a leaf of the register tree, so the
lite_clk registers came a gate and a subtree after the core registers:
149 ps later at the slow corner on C15's placement estimate, and 335 ps
after the mean in shift in S11, where the AXI4-Lite inputs missed hold
at the lite registers' D pins by 227.4 ps:

.. code-block:: text

     4    9.7   23.6   36.4  587.9 ^ clkbuf_leaf_129_clk/Y (BUFx8_ASAP7_75t_L)
     2   17.9  277.2  136.8  724.6 ^ u_clkrst.u_lite_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                    0.0094    0.0001    0.9382 ^ access_address[13]$_DFF_P_/CLK
                                       -0.2274   slack (VIOLATED)

The clock tree stage now measures that lead after the tree is built and
moves the gate's clock input up the tree to the ancestor net that arrives
earlier by it. In C16 the gate took ``delaynet_84_core_clk`` and the
lite_clk registers came 5.7 ps before the core registers' mean (149.0 ps
after it before the move). The fast-corner hold session at the clock
tree started at -65.9 ps and 1,896.3 ps of TNS, against -134.0 ps and
8,469.0 ps in C15. C16 was not routed.

7 Shift-mode exception, withdrawn
=================================

A hold false path to the scan flops' D pins in shift mode was committed
(c7e298f), since every scan flop takes SI in shift, and withdrawn
(4655c6e). CI run CI9 found that it matched no cell in the synthesized
netlist, whose flops are DFFHQN until the floorplan swaps them. Named
with both cells, it cut hold from 211 functional input ports, and
sign-off's constrained check rejects a port whose hold is cut:

.. code-block:: text

   fail port_hold: 211 ports are timed against a clock for setup, with hold cut
   (give an asynchronous one a set_max_delay): s_axil_araddr[0], ...

Section 6 addresses the miss at its cause, but C16 was not routed and
signed off, so the miss stands. The scan shift
testbench keeps the random functional inputs that were added with the
exception, and passed with them on the clean top (run Q2).

8 Route, ECO and final of C15's tree
====================================

G12 was routed (R7, 46 min with 8 threads, peak 28.3 GB), repaired on its
extracted parasitics by the ECO stage's first round (E10, 55 min, peak
30.9 GB) and finished (F5). The second ECO round was not run. Table 4
gives the figures at the slow corner for setup and the fast corner for
hold, from the stage logs and the flat timing run K7 on F5 with the clean
tile.

.. table:: Table 4. C15's top after route, ECO and final stage

   ===================  ==========  ==========  ==========  ==============
   Run                  Setup (ps)  TNS (ps)    Hold (ps)   Router markers
   ===================  ==========  ==========  ==========  ==============
   G12, global route    -111.2      -2,266.3    -7.3        n/a
   R7, route            -359.9      -45,873.0   -12.9       1
   E10, after repair    -234.2      n/a         -6.8        n/a
   F5, final            -162.3      -15,391.3   -26.6       1
   K7, flat func        -162.3      -16,192.8   -29.1       n/a
   K7, flat shift       +1,667.3    0           -140.7      n/a
   F4, clean top (S11)  -516.8      n/a         -46.4       0
   ===================  ==========  ==========  ==========  ==============

The route lost 249 ps of setup against the global route's report, in two
steps. The fast-corner hold session, which runs after that report, put an
HB4 cell (133.4 ps at the slow corner) on ``u_state.stage_write[0]``,
whose path through the bank arbiters to ``u_state.stage_data[59]`` then
read -209.6 ps on the global route's parasitics. The derated setup guard
did not stop it, because it scales the data cells and not the clock
skew, which grows with the corner. The extracted route read the same
path at -329.1 ps, with 98 ps of skew (launch 718.6 ps, capture
620.6 ps). On a sample of 497 signal nets the global route's estimate
and the extraction agreed (driver slew 43.6 against 43.2 ps, wire delay
3.0 against 3.3 ps), so that step lies in a few long nets of the path
and in the clock tree, not in the wire model.

F5's worst path leads from a request slice to the state memory
``u_state.u_ctx1``, whose clock now arrives 200 ps before the slice's
(578.9 against 778.9 ps). The two buffers of section 1 brought the
memories 75 to 95 ps ahead of the register mean on the placement
estimate, and further ahead on the extracted wires. The first buffer of
the payload memory 0's chain reads 373.2 ps of slew at its input
(limit 320 ps), from its input net's wire. Both call for the chain to
start one level lower, at the leaf's input net, which section 1 tried
with one buffer (C14).

The router left one Metal Spacing marker at the west edge of a tile on
M4 in each of R6, R7 and E10, on dispatch nets beside the tile's
``disp_header`` pins (``net12752`` at tile 3 in R7). R5 had none.

K7's shift hold miss at the fast corner (-140.7 ps) was not traced to
its paths. In S11 the shift miss lay at the lite_clk registers, whose
clock C16 moves (section 6). C16 was built to global route only (G13:
setup -105.1 ps after the incremental route, fast hold -34.0 ps).

A sign-off run of the slack, clocks, electrical, IR and routing checks
on F5 (S14, with ``--only``, so no sign-off) found the same setup and
hold misses as K7, the shift hold miss at the AXI4-Lite inputs
(-205.8 ps at SS on 52 endpoints, -117.2 ps at FF on 89), and 2 pins over the slew limit
with none over capacitance (S11: 25 and 2). The static IR drop reads
0.99% on VSS and 0.84% on VDD, within the top's 1.8% share, so the grid
halo of commit 65c2cda closes S11's 18.4%. The clocks check finds the
port-register skew at 77.7 ps at SS (21 of 314 port registers, limit
55.6 ps) and 2 clock pins at 104.7 ps of slew at TT. Its routing check
fails on the router's one marker (Metal Spacing on M4 at tile 5's west
edge).

The picture of F5's final database (doc/images/ppe_top_final.png, drawn
by scripts/layout_image.py from its DEF) shows the same floorplan as the
placed top: the memory column to the west and the eight tiles, with the
standard cells filled around them.
