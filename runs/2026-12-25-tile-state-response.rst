.. ==========================================================================
.. 2026-12-25-tile-state-response.rst
.. Tile clock tree and global route, state response ports
.. ==========================================================================

==================================
Tile state response ports
==================================

The first clock tree (run C1) and global route (run G1) of ``ppe_tile``
showed every worst path on the state response ports. The response was
written into the register file without an input register, so about 440 ps
of tile logic followed the port. After the tree the clock gates of the
register file sat about 125 ps ahead of the mean clock arrival, and the
setup paths from ``state_rsp_thread`` to their enables failed:

.. code-block:: text

   Startpoint: state_rsp_thread[0] (input port clocked by core_clk)
   Endpoint: _23170_ (rising clock gating-check end-point clocked by core_clk)

The hold misses at the fast corner after global route were on the same
ports, with the register file's clock 100 ps later than the port's
reference:

.. code-block:: text

   Startpoint: state_rsp_data[10] (input port clocked by core_clk)
   Endpoint: u_regfile.registers[906]$_DFF_P_
                      122.3  122.3   clock network delay (propagated)
                      222.8  222.8   clock network delay (propagated)

The tile now captures the response in its west-edge input register like
every other input, and the top's column register for responses and store
acknowledgements is removed, so the state round trip stays at six cycles
(commit dd3037b). The bench and the mutant check passed on the change (run
M3). The tile's outline was then rounded to the nearest row and site step
(commit 7370e10), because rounding both sides up had left it at 52.8%
against the planned 54%, which the floorplan check caught.

.. table:: Table 1. Slow-corner placed setup before and after

   =====  ========  ===========================  ========  ========  ===========
   Run    Level     Change                       WNS (ps)  TNS (ps)  Utilization
   =====  ========  ===========================  ========  ========  ===========
   P6     ppe_tile  response into register file  -0.4      -3.9      53.7%
   P7     ppe_tile  response registered          +67.6     0         52.8%
   P7     ppe_top   response registered          +2.1      0         n/a
   P8     ppe_tile  outline to the nearest step  +47.6     0         54.0%
   P8     ppe_top   outline to the nearest step  +5.6      0         n/a
   =====  ========  ===========================  ========  ========  ===========

The first clock tree stage (C1) also inserted 3,845 hold buffers, mostly on
the scan links from QN to SI with a hold margin of 10 ps, which added 24%
to the tile's area. Detailed routing of G1's database was stopped after 47
minutes in its third pass with 1,375 violations left after the second.

The clock tree and global route were run again on the registered response
and the split clock gates (runs C2 and G2, commit e0d51f7). The tree stage
met setup (+25.2 ps) and hold (+6.5 ps) with 31 hold buffers. After global
route, setup fell to -64.7 ps (TNS -217.9 ps) on four paths from the
command queue's thread register into the register file, and hold to
-13.6 ps on register-file scan links, with 255 more hold buffers and no
overflow (M2 and M3 at 53% usage). The tile's area grew from 2,811 um2 at
placement to 3,486 um2 (71% of the core), most of it before the tree's
hold repair, and the cause was not yet read.

.. code-block:: text

   -64.7  command_thread[0]$_DFF_P_ -> u_regfile.registers[1189]$_DFF_P_
   -13.6  u_regfile.registers[1197]$_DFF_P_ -> u_regfile.registers[1581]$_DFF_P_ (hold, fast)

After P8 the worst setup paths at the slow corner are these (slack in ps,
from ``build/LEVEL/reports/4_place_setup.txt``):

.. code-block:: text

   ppe_tile   47.6  state_req_thread[0]$_DFF_P_ -> state_req_thread[0] (output port)
   ppe_tile   85.0  state_req_data[19]$_DFF_P_  -> state_req_data[19] (output port)
   ppe_top     5.6  u_state.g_tile[6].slice_out[0]$_DFF_P_ -> u_state.stage_data[41]$_DFF_P_
   ppe_top     6.5  u_state.g_tile[6].slice_out[0]$_DFF_P_ -> u_state.u_ctx0.u_macro
   ppe_top     7.0  u_dispatch.g_cmpl[5].u_cmpl_slice.out_data[3]$_DFF_P_ -> u_payload.u_pay1.u_macro

The top's worst paths are the state arbiter's acceptance into the context
banks and the dispatcher's completion into the payload bank address. The
placed tile of P8 is
drawn in doc/images/ppe_tile_placed.png and the top in
doc/images/ppe_top_placed.png (scripts/layout_image.py). The top's
placement left eight max-slew misses, the worst 338 ps against 320 ps,
which timing repair after the clock tree must clear.
