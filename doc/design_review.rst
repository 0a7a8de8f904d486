.. ==========================================================================
.. design_review.rst
.. Review findings against the Batture-PPE plan
.. ==========================================================================

===========================
Batture-PPE design review
===========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below has a failing case, and the plan was
changed as stated. Table 1 lists the findings on the first plan.

.. list-table:: Table 1. Findings on the first plan
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Message IDs 0x0005 and 0x0205 differ in the 16-bit key, so both are
       dispatched at once, although both use context 5. Each loads 10 and
       stores 11, and one update is lost.
     - serious
     - The ordering key is the 9-bit context index.
     - ``+test=ordering`` with interleaved IDs that share contexts,
       counters checked against the reference model
   * - R2
     - A 32-bit store into a 64-bit row without a write mask destroys the
       other word. The kit's simulation model ORs writes, so a reused cell
       sends the OR of two frames.
     - serious
     - ppe_state does a read-merge-write per store and holds later accesses
       to the row. Wrappers are simulated with overwriting models.
     - ``+test=ordering`` storing to both words of one context,
       ``+test=random`` reusing every cell at least twice
   * - R3
     - Two tiles complete in one cycle, both with deferred frames. A third
       completion overwrites the second in the input register, its context
       stays busy, the deferred queue fills and ingress stops.
     - serious
     - ``cmpl_`` has valid and ready, and the dispatcher takes one
       completion per cycle in round-robin order.
     - ``+test=backpressure`` with every thread completing within four
       cycles and deferred frames on every context, and the pipeline model
       of ``make model``
   * - R4
     - Frame A waits fourth in tile 3's command queue while egress is held.
       Frame B of the same message runs on tile 0, and a round-robin egress
       sends B before A.
     - serious
     - An 8-bit dispatch sequence number travels on ``disp_`` and ``cmd_``,
       and egress takes the oldest queue head.
     - ``+test=backpressure`` with ``m_axis_tready`` low for 1,000 cycles
       during same-message traffic, order checked per message, and the
       ordering model of ``make model``
   * - R5
     - With ``THREADS`` chosen by cell count alone, 5 or 6 threads give 6.25
       and 7.5 cycles per frame because the ordering table caps live
       handlers at 32, and 3 threads give 6.0 against 6.05 at line rate.
     - serious
     - ``THREADS`` is chosen among values that meet throughput, which
       leaves 4 (5.6 cycles per frame, load slots and turnaround counted).
     - ``+test=workload`` printing ``FIGURE cycles_per_100_packets``, and
       the synthesis count for each value tried
   * - R6
     - The completion loop did not close in 8 cycles. The cycle plan had no
       spare cycle, waiting for store acknowledgements added 1 to 4 cycles,
       and the three-bank header read was blocked whenever ingress and
       egress both streamed.
     - serious
     - The handler completes at its command's M stage and waits only for
       its stores to be accepted. ``cmpl_`` crosses in one register stage.
       Header reads have the highest bank priority, behind a 4-beat ingress
       write buffer.
     - ``scripts/completion_loop.sh``, a monitor around the testbench
       that times every deferred release in all twelve runs, most of them
       beside ingress and egress traffic, and a release behind a handler
       that stores state right before its command. A release is contended
       only where the state port, the dispatcher or another completion held
       it. An uncontended release over 8 cycles fails its run, and the
       worst is printed as ``FIGURE completion_loop_max_cycles``, 8 in
       every run (L2)
   * - R7
     - The divider can start in either of two core cycles after reset, so
       the host's lite_clk edge can be 1,111 ps off and a port path timed
       with 1,299 ps gets 188 ps.
     - serious
     - ``rst_n`` alone sets the divider's phase, and ``lite_phase`` gives
       the phase at the boundary.
     - ``+test=reset_core`` and ``+test=host`` check ``lite_phase`` after
       every release, with the AXI4-Lite agent on that phase
   * - R8
     - ``rst_n`` alone clears a host read already handed to ppe_state, and
       the slave never answers. A write acknowledged at hand-over reports
       OKAY for a word that was never written.
     - serious
     - Host writes are acknowledged when done. An access outstanding at the
       core reset is answered with SLVERR and late responses are ignored.
     - ``+test=reset_core`` asserting ``rst_n`` in each cycle of a host read
       and of a host write
   * - R9
     - The tile abstract blocks M1 to M6, so no M7 wire over a tile reaches
       a west-edge pin, and about 525 wires do not fit a 12 um channel.
     - serious
     - A strip 25 um wide along the west side of the column carries the
       buses, with repeater rows. Global routing keeps a fifth of M3 there,
       so the buses take M5 and M7. M7 over the tiles carries power only.
     - ``make ppe_top-route-trial``: no overflow on any layer and no map
       cell over capacity in the strip (run T2,
       doc/images/ppe_top_congestion.png)
   * - R10
     - A frame longer than 12 cells underflows the free list and overwrites
       a live cell.
     - minor
     - Writing stops after the twelfth cell, the frame is dropped at
       ``tlast``, its cells are freed and a counter is incremented.
     - ``+test=oversize`` with frames of 1,536 and 1,537 bytes while exactly
       12 cells are free
   * - R11
     - ``rst_n`` alone in mid-frame splices frames on both stream ports,
       and ``tdest`` changes within a packet.
     - minor
     - None in the engine. The stream partners must be reset with
       ``rst_n``, which the integration notes require.
     - ``+test=reset_core`` and ``+test=reset_both`` keep the stream
       partners in reset with the engine
   * - R12
     - The period budget left out clock-to-output, setup and the unshared
       clock path.
     - minor
     - About 900 ps remain between flip-flops and 745 ps after an SRAM
       read.
     - Placed timing at the slow corner
   * - R13
     - With ``test_mode`` held at 1 in the flow's constraints, OpenSTA
       passes no edge through the clock gates, so no shift hold is
       repaired.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off constraints of each mode set them.
     - Sign-off timing in shift mode at the fast corner

2 Cases on the revised plan
===========================

The revised plan was worked through again for collisions between its own
fixes. Table 2 lists the cases found and the rules chosen for them.

.. list-table:: Table 2. Cases on the revised plan
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Deferred header reads in consecutive cycles hold banks 0 to 2 while
       a long frame streams in at full rate, and the 4-beat write buffer
       overflows.
     - serious
     - The write buffer writes every beat whose bank is free, up to four
       per cycle. Completions that pop a deferred frame are taken at most
       every second cycle, others in every cycle.
     - ``+test=backpressure`` with eight tiles completing in one cycle,
       each context with a deferred frame, during a long frame, checking
       that no beat is lost and ``tready`` holds
   * - C2
     - A short frame's header record is queued at ``tlast`` while its beats
       wait in the write buffer. The frame is deferred and released at
       once, and its header read overtakes its own writes.
     - serious
     - A header record is queued only after the frame's last beat is in
       its bank.
     - ``+test=ordering`` with seven deferred releases keeping banks 0 to 2
       busy and a 4-beat frame of an eighth message arriving
   * - C3
     - One handler holds its sequence number for about 1,200 cycles while
       about 200 other frames pass. The 8-bit number wraps, and the signed
       comparison at egress puts the next frame of that message first.
     - serious
     - The dispatcher tracks the oldest number not yet taken by egress and
       pauses dispatch while (next - oldest) mod 256 is 128 or more.
     - ``+test=ordering`` with a looping handler, the second frame of its
       message checked to leave after the first, and the ordering model of
       ``make model``
   * - C4
     - Holding the divider in reset with ``rst_n`` stops lite_clk or
       shortens one of its periods.
     - serious
     - The divider is held in its no-pulse state for the core reset only.
       lite_clk stops during ``rst_n``, never shortens a period, and the
       slave answers an outstanding access with SLVERR after the release,
       while its own synchronizer of the core reset still holds it. A
       divider that toggled through the reset was unknown after release in
       the four-state reset simulation.
     - ``+test=reset_core`` assertion on the spacing of lite_clk edges and
       on ``lite_phase`` after every release
   * - C5
     - After ``axil_rst_n`` alone, a new host access takes the response of
       the access that was outstanding in the core domain.
     - serious
     - After the release the slave's ready outputs stay low until the core
       domain has no access outstanding, and the late response is
       discarded.
     - ``+test=reset_lite`` with a state read handed over as
       ``axil_rst_n`` asserts while eight tiles use the same bank
