.. ==========================================================================
.. 2026-12-25-top-first-route.rst
.. First routed top, its sign-off run and the project's checks
.. ==========================================================================

==============================================
Top first route, sign-off and own checks
==============================================

1 Route
=======

Run R3 routed the top in detail from the database of run R2's start: C3's
clock tree, globally routed without repair by a script outside the flow,
because the global-route stage's repair had been stopped at -368 ps. The
router ran with 8 threads and stopped after its sixth iteration, the cap
that the top's settings now give (``route_options``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30969.   (iteration 0, 39 min)
   [INFO DRT-0199]   Number of violations = 2731.    (iteration 1, 64 min)
   [INFO DRT-0199]   Number of violations = 1957.    (43 min)
   [INFO DRT-0199]   Number of violations = 83.      (26 min)
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0267] cpu time = 21:34:33, elapsed time = 02:58:56, memory = 26188.84 (MB), peak = 29772.95 (MB)

Of the 5 markers left, three are spacing between signal wires and the M2
and M3 rails (one a clock net), one is a short on M3 to a VDD rail, and
one is an M6 short to tile 3's abstract at its west edge (83.808 um,
202.9 um). The ECO stage was skipped (7_eco.odb is a copy of 7_route.odb),
because its detailed route is a full one, and the final stage, GDS (with
the tile's GDS of run E1 merged) and the top's outputs were made from this
database. The final report reads setup -552.3 ps (TNS -405,306 ps) and hold
-176.4 ps in the flow's two-corner session, design area 57,554 um2.

2 Sign-off
==========

Run S5 is ``signoff run signoff/ppe_top.toml`` in full, func and shift, with
4 jobs, in 1 hour 39 minutes. It ended ``SIGNOFF FAIL ppe_top`` with 18 checks
passed. Table 1 gives the result.

.. table:: Table 1. Top sign-off run S5

   ============  ======  ==========================================================
   Check         Result  Figure or cause
   ============  ======  ==========================================================
   slack         fail    setup -552.3 ps (1,529 endpoints, the dispatcher's
                         broadcast nets left unbuffered by the unrepaired global
                         route), output setup -325.9 ps at ``scan_out[7]``, hold
                         -169.9 ps at FF (``scan_in[0]``), reset removal in shift
                         -157.7 ps (``rst_n`` to the core-to-lite synchronizer)
   electrical    fail    slew 2.213 ns at 1,526 pins (tile gate enables),
                         capacitance 150.2 fF at 151 pins
   clocks        fail    clock-pin slew 465.4 ps at TT at 335 of 9,442 pins;
                         port-register skew 74.6 ps at SS (limit 55.6 ps)
   lvs           fail    24 shorts (VDD to ``net18590`` and nets at the tiles'
                         pins such as ``state_req_data[104]``)
   routing       fail    3 of the router's 5 markers (M3 spacing to VSS, M3
                         short to VDD, M6 short to tile 3's abstract)
   ir            fail    VSS 2.22% at the state memory ``u_state.u_ctx1`` against
                         the top's share of 1.8%, VDD within it
   macros        fail    the tile abstract that the top was routed with differs
                         from the one written after the tile's ECO in 12 places
   rtl           fail    5 outputs and 575 registers on the AXI4-Lite side do
                         not match the RTL, whose slave state register has no
                         partner in the netlist
   drc           fail    2 markers of V2.S.1 over tile 5 in 229 of 1,144 windows;
                         144,707 markers in 20 rules that stock blocks break too
   record        error   no row for the top in runs/signoff.csv (listed)
   structure     fail    ignored write strobes and constant outputs not yet
                         listed; now listed with their reasons
   gatesim       fail    0 of 24 on a bench fault at time 0, since mended (below)
   design        pass
   equiv         pass
   bench         pass
   coverage      pass
   power         pass
   grid          pass
   crossings     pass
   placement     pass
   mutants       pass    survivors 111 and 26, which the bench and mutant record
                         of 2026-12-24 argues no port can show
   ============  ======  ==========================================================

The gate-level runs failed on "AXI4-Lite ready high in cycle 1 of
axil_rst_n" at time 0. With a random start the bench's clock began at 1, so
its first assignment made a falling edge on which the port checks read the
netlist's random ready state. Once the clock got its value in the
declaration, ``signoff run signoff/ppe_top.toml --only bench,gatesim``
passed 24 of 24 items (every one of 96 gate-level runs).

3 Own checks
============

Run K3 is ``make -k checks`` on the final databases of both levels (tile
E1, top R3), in three groups side by side. Table 2 gives the result.

.. table:: Table 2. Own checks on the final databases, run K3

   ====================  ======  ==================================================
   Check                 Result  Figure
   ====================  ======  ==================================================
   scan shift, tile      pass    1 chain, 4,022 flops
   scan shift, top       pass    9 chains, 41,612 flops
   reset, tile           pass    4 control outputs known 64 cycles after release
   reset, top            fail    ``lite_phase`` unknown after release (listed)
   flat timing           fail    func SS setup -1,761.7 ps (core_clk), lite_clk
                                 -54.6 ps; func FF hold -152.8 ps; shift SS pass;
                                 shift FF hold -189.3 ps (``scan_in[0]``)
   clock trees           pass    all 8 runs; top register skew 232.9 ps at SS
   SLVT share            pass
   floorplan figures     pass
   completion loop       pass    8 cycles
   SRAM enables          pass    none on idle tiles or in idle, 14 SRAMs
   power ratios          pass    idle 12.7%, quarter 34.1% of 40.765 mW
   IR drop (estimates)   pass    tile 0.333% and 0.301%, top 0.610% and 0.681%
   ====================  ======  ==================================================

Flat timing reads -1,761.7 ps where sign-off reads -552.3 ps on the same
broadcast net. The flat run follows the net into the tile, whose input
gates see the net's slew of over 4 ns, while sign-off ends the path at the
tile's timing model. The difference was not analysed further, since the
net is unbuffered only in this first pass.

4 Power-ratio check on a bad input
==================================

The power-ratio script had been seen to fail only by not running. In run
K4 it read the top's clock-tree database (C3) and the routed tile (R1),
both with every tile clock gate and code store enable tied high
(tests/cases/power/stuck_enables.tcl). It failed as it should:

.. code-block:: text

   POWER FAIL idle 22.6% of full load (limit 15%), 9.787 of 43.248 mW
   POWER FAIL quarter 41.6% of full load (limit 40%), 17.986 of 43.248 mW

An earlier bad-input run on the placed top had passed (idle 12.8%), because
that top had no clock tree and its own idle power was too small to matter.
