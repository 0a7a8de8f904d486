.. ==========================================================================
.. 2026-12-24-top-first-placement.rst
.. First placements of ppe_top and what they decided
.. ==========================================================================

==============================
ppe_top first placements
==============================

The first placement of ``ppe_top`` (run P2 in the table of runs) missed the
core period by 810 ps, with 93.6 ns of TNS at the slow corner. Its worst
paths all started at ``test_mode`` or ``rst_n`` and ran through the test
bypass multiplexer of the reset synchronizers to every synchronous reset in
the design and to the output ports:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_dispatch.g_cmpl[5].u_cmpl_slice.out_valid$_SDFFE_PN0P_
   ...
   place10814/Y (BUFx5_ASAP7_75t_L)        46   41.4  113.2   88.7  887.7

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so that every
clock passes its gate and shift paths get hold repair. With ``test_mode``
free, the bypass put the reset ports on every register at core_clk, which no
functional path does. The setup exceptions that belong to the flow alone
(scan controls, and resets to output ports) were moved out of the sign-off
mode files into ``constraints/ppe_top.sdc``, each with its reason. The same
database timed in the functional mode gave -234 ps, which showed the real
paths: the ingress free-cell search had been mapped as a 45-level chain, and
the dispatcher's completion, table update and payload bank address shared
one cycle. Both were restructured in the RTL before the next run.

The second placement (P3) reached -14.9 ps with 40.8 ps of TNS. Its three
failing endpoints were the AXI4-Lite ready outputs, gated by the core reset
synchronizer's output, a core_clk register, which left 188 ps before the
890 ps output budget of lite_clk. The readies are now gated by a second
synchronizer of ``rst_n`` clocked by lite_clk (commit c912b79). Its
assertion is asynchronous, so the readies still fall with ``rst_n``, and
its release comes at or after the core's.

.. table:: Table 1. Slow-corner placed setup of ppe_top

   ====  ==========================================  ========  =========
   Run   Change                                      WNS (ps)  TNS (ps)
   ====  ==========================================  ========  =========
   P2    First placement, flow SDC with test_mode    -810.2    -93,611.6
   P3    Flow exceptions apart, RTL paths split      -14.9     -40.8
   P5    Readies on a lite_clk reset, scan flops in  +4.1      0
   ====  ==========================================  ========  =========

P2 and P3 ran on flow scripts from before their first commit (0ef129f),
and their figures were read from the stage logs. P2 and P3 had no scan
flops. P5 had every flop but the reset synchronizers swapped to the scan
flop after floorplan and its chain stitched by location after global
placement.
