.. ==========================================================================
.. 2026-12-28-design-faults.rst
.. Four design faults, the top's views and the release build B7
.. ==========================================================================

=============================================================
Four design faults, the top's views and the release build B7
=============================================================

Four faults of the RTL were found by directed traffic: a payload beat lost
in the ingress write buffer, a host handshake that the host and the slave
could see differently when ``rst_n`` fell, and a state load and a state
store that each cost a tile one cycle more than the specification allows.
The top's views could not be built, and two of the project's own checks
were weaker than the targets they stand for. This record gives the cause
and the mend of each, the test that fails before the mend and passes after
it, and the release build B7, which laid out both levels again with every
change.

1 Ingress write buffer
======================

Ingress places beat b of every frame in bank b mod 4, so every frame
starts in bank 0. A frame of 4m+1 beats ends in bank 0, and a frame taken
right after it puts the next beat into bank 0 again. Header reads hold
banks 0 to 2 in every second cycle at the dispatcher's full rate, so a run
of such beats fills the four-slot write buffer, and the buffer fills only
a slot that is empty at the start of the cycle. A 69-byte frame, two
16-byte frames and a 72-byte frame back to back during deferred releases
filled all four slots, and the push of the 72-byte frame's beat 3 was lost
(bytes 48 to 63 wrong at egress).

The mend (commit 60813f3) keeps ``s_axis_tready`` low for one cycle after
the port takes the last beat of a frame of 4m+1 beats, so no bank receives
pushes in two consecutive cycles. The buffer then holds at most two beats
at the start of every cycle. A frame of 4m+1 beats takes 4m+2 cycles and
lasts at least 4.61m+1.51 cycles at 100 Gb/s, so line rate holds from 64
bytes (65 bytes: 6 cycles against 6.12).

``make prove-buffer`` proves the bound with SBY (abc pdr, any port traffic,
header reads never in two consecutive cycles) and refutes it with the gap
removed:

.. code-block:: text

   BOUND PASS design Elapsed clock time [H:MM:SS (secs)]: 0:01:28 (88)
   failed assertion ingress_buffer_bound._witness_.check_3625 at
     ingress_buffer_bound.sv:100.7-100.63 step 8
   BOUND PASS broken is refuted

The ordering run of the testbench steps the 69/16/16/72 group across 24
start cycles while 28 deferred frames are released every second cycle,
and checks every frame at egress and the line rate of frames of 64 bytes
and more.

2 AXI4-Lite handshake at rst_n
==============================

The readies were ``(state == X_ACCEPT) && rst_n && core_rst_n``, and the
slave's own acceptance also took the core reset, whose lite_clk copy
asserts asynchronously. With ``rst_n`` falling just before a lite_clk edge
the host could count a transfer that the slave dropped, and wait for B or
R for ever, since no path timed one against the other.

The mend (commits afc5fcf and 9574ac7) decodes the readies from the state
register and the lite reset alone and takes no reset term into the
acceptance. The slave sees the core reset only through ``csr_active``, a
core_clk register that ppe_csr now loads from the lite domain's copy of the
core reset, so it is low from the first core edge of ``rst_n`` until two
lite_clk edges after lite_clk restarts. A handshake at an edge around the
reset is taken by both sides and answered, with SLVERR where the reset cut
it. The lite reset still cuts the readies at once, since it also resets
the host's master. Every other reset that reaches a port does so through
a register (``s_axis_tready``, ``m_axis_tvalid``, ``lite_phase``).

A monitor in every run of the testbench requires the readies, ``bvalid``
and ``rvalid`` to change only at lite_clk edges while ``axil_rst_n`` is
high, and the reset sweeps of reset_core and reset_both drop ``rst_n`` in
mid-cycle with the slave in each accept state and require an answer to
every handshake that the host saw. The earlier check that the readies are
low in every cycle of ``rst_n`` required the asynchronous fall itself and
was removed.

3 State load
============

A thread waiting for a state load became ready only once ``load_wait``
cleared, at the end of the cycle in which the captured response wrote the
register file, so it was fetched one cycle after the write. Commit
beb60e2 clears ``load_wait`` from the response port, a cycle ahead of the
write, which still lands at the end of cycle 8, so the thread issues in
cycle 8 and reads the value in D in cycle 9. The new path from the port
to ``load_wait`` is four gates (77 ps at SS in the synthesized netlist).

4 State store before the command
================================

With the store in X at cycle c, its acknowledgement is captured at the
tile's west edge at c+5, the cycle of the command's M stage, and the store
count fell only at the end of that cycle, so the completion loaded one
cycle late and the completion loop took 9 cycles. Commit 63b9970 splits
the acknowledgement per thread before the west-edge register and keeps
registered flags for a count of zero and of one, so a thread's stores
count as done in the cycle the last acknowledgement is captured. The
flags reach the completion register through 10 gates (261 to 277 ps),
against 319 ps from the count before.

5 Cycle counts
==============

Table 1 gives the measured cycles of the pace cases of the isa run (one
context, 64-byte frames back to back) and of the tile bench, before and
after the mends.

.. table:: Table 1. Handler pace before and after

   ===================================  ======  =====  ===========
   Case                                 Before  After  Expected
   ===================================  ======  =====  ===========
   LW, SB (frame to frame)                  20     19        19
   LW, LW, SB                               29     27        27
   SW, SB                                   16     15        15
   SW, SW, SB                               20     19        19
   ADDI, SB                                 15     15        15
   Tile alone, LW, SB (dispatch to
   command)                                 15     14        14
   Completion loop behind SW, SB             9      8         8
   Workload, cycles per 100 packets        569    560   at most 600
   ===================================  ======  =====  ===========

Two loads cost two issue slots of four cycles each, so ``LW, LW, SB``
takes 27 cycles, 8 more than ``ADDI, ADDI, SB`` (19).

6 The top's views
=================

``make ppe_top-views`` stopped, because constraints/ppe_top.views.sdc did
not exist. With it (the flow constraints without the input driving cell,
as for the tile), views.tcl stopped with STA-2201, since the top has three
clocks and ``get_property`` was given the list of them. Run V1 wrote the
top's LEF and its three Liberty corners from its placed database in
4 min 49 s at 8 threads. CI now places the top and writes its views, and
``make signoff`` writes them from the final database beside the top's
sign-off. The top's early check in CI now reads the placed database
(V1: lock, placement with its taps, sdc, constrained and exceptions pass, 50 s).

7 Own checks
============

scripts/flat_sta.tcl read setup only at SS and hold only at FF. It now
reads setup and hold at each corner in both modes and fails on either. On
a small netlist with an input hold miss at SS it fails
(``func SS hold -89.3 -89.3 1``), where the script before it passed.

The completion-loop monitor filed every release behind an unacknowledged
store as contended, whatever else used the state port. It now takes
contention from the state arbiter itself, and the workload run adds a
handler that ends with ``SW x0,0x100(x0)`` and ``SB x0,0x200(x0)``
running alone. On the RTL before the mend it failed:

.. code-block:: text

   completion loop of 9 cycles without contention, limit 8: tile 0 thread 0
   LOOP FAIL test=workload did not pass; completion_loop_max_cycles 9 over 8

Run L2 on commit add44b4 reads 8 cycles for every uncontended release in
all twelve runs.

8 Testbench, mutants and coverage
=================================

Run M10 ran the testbench of commit add44b4 on the RTL of commit 1b6678a,
before the mends. Three runs of the top's testbench and the tile bench
fail there, each on its new check:

.. code-block:: text

   fail run/test=ordering: %Error: ppe_ingress_buffer.sv:127: Assertion failed
   fail run/test=reset_core: BENCH FAIL 16 errors, first: s_axil_awready
     changed 100 ps after a rising edge of clk, expected only at lite_clk edges
   fail run/test=isa: BENCH FAIL 4 errors, first: handler LW, SB: 20 to 20
     cycles from frame to frame, expected 19
   ppe_tile_tb +seed=1: handler LW, SB alone: command 15 to 15 cycles after
     the dispatch strobe, expected 14

On the mended RTL, M8 (top) and
M9 (tile) pass the testbench, the mutants and the coverage: lines 99.65%,
branches 98.70%, mutants 93.3% of all and 100% of control at the top,
100% and 95% at the tile.

9 Release build B7
==================

B7 is ``make signoff NUM_CORES=8`` of commit add44b4 in a fresh clone,
started at 16:49:20. The tile reached its final database at 17:26 with
+18.6 ps of setup and +9.0 ps of hold at its own reading (F21), with no
router marker. Its sign-off inside the build, S31, passed every check
but the record:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
         fail wire_length_um: 1.2799e+05, recorded as 1.4112e+05 (within 2.82e+03)

The new tile RTL moved the routed wire length by 9%, so S32 ran the same
sign-off on the same database with ``--record``, before the top's
sign-off began, and read ``SIGNOFF PASS ppe_tile: 27 passed`` with setup
+15.9 ps and hold +9.0 ps. The renewed figures are in runs/signoff.csv.

The top's global route G34 ended at -71.8 ps (TNS -99.3 ps, hold
+10.0 ps, no overflow), against -0.4 ps in B6. Its repair stopped at one
clock gate enable:

.. code-block:: text

   Startpoint: u_dispatch.g_cmpl[6].u_cmpl_slice.out_valid$_SDFFE_PN0P_
   Endpoint: _60814_ (rising clock gating-check end-point clocked by core_clk)
        764.4  764.4   clock network delay (propagated)
        500.4 1611.4   clock network delay (propagated)
                -71.8   slack (VIOLATED)

The gate _60814_ takes ``u_egress.request_taken`` (the payload read grant
of egress), whose cone starts at the completion slices and runs through
the dispatcher's bank arbitration, and its clock pin sits 264 ps ahead of
the slices' flops, as the egress stream gate did in R12. The next worst
endpoint reads -5.7 ps. The flow settings now keep the flops on this
enable as a mux, like those on ``u_egress.output_load``. Synthesis then
keeps six flops ungated on it (51 s at 4 threads). That change came after
B7 and has not been laid out.

Table 2 gives the top's stages in B7 against B6 (setup at SS, hold at FF,
each stage's own reading of its database).

.. table:: Table 2. Top stages of B7 and B6

   ==================  ===================  ===================
   Stage               B7 (add44b4)         B6 (06c571a)
   ==================  ===================  ===================
   Global route        -71.8 / +10.0 ps     -0.4 / +10.0 ps
   Detailed route      -105.2 / -47.3 ps    -121.2 / -37.9 ps
   ECO                 -80.5 / -14.5 ps     -196.6 / -25.7 ps
   Swaps and final     -43.8 / -14.5 ps     -172.6 / -25.7 ps
   ==================  ===================  ===================

Both routes ended with no marker. The ECO no longer loses setup after
the route in B7, where in B6 it lost 75 ps. The run gives no single
cause for that, since both the RTL and the placement changed.

The top's sign-off S33 reads on the final database:

.. code-block:: text

   fail setup/func/SS: -0.043774 ns, column_disp_length[1]$_DFF_P_/QN to
        g_tile[0].u_tile/disp_length[1]; 8 of 23226 endpoints miss
   fail hold/func/SS: -0.012988 ns, illegal_frame$_SDFF_PN0_/QN to
        access_address[5]$_DFF_P_/SI; 2 of 23224 endpoints miss
   fail hold/func/FF: -0.014504 ns, column_code_data[5]$_DFF_P_/QN to
        g_tile[3].u_tile/code_data[5]; 31 of 23224 endpoints miss
   fail slew/func/SS: 92 pins over; worst g_tile[5].u_tile/disp_length[1]
        0.4321 ns (at most 0.15)

Shift mode reads the same hold misses, and the shift-mode hold of
-199.2 ps from the AXI4-Lite address inputs in B6 is gone. LVS, DRC,
crossings, macros, rtl, power, placement, corners, sdc, constrained,
exceptions, bench, gate-level runs, mutants and coverage pass. The
clocks check is open on the clock-pin slew at TT (160.6 ps against 60 ps
at 2 pins, u_dispatch.u_order.entry_valid[18]) and the port-register
skew at FF (56.0 ps against 55.6 ps at 1 of 314). IR, routing and
levels pass, and the verdict is ``SIGNOFF OPEN ppe_top`` with 25 checks
passing and slack, clocks, electrical and record open. B7 ended at
22:43:26, 5 hours 54 minutes after its start. Of the own checks
K15, scan, reset, clock trees, SLVT share, floorplan figures, completion
loop and SRAM enables pass, and flat timing fails with -85.2 ps of setup
at SS (92 endpoints) and hold -13.0 ps at SS and -17.8 ps at FF in both
modes. Power ratios read idle 12.7% and quarter load 33.9% of 41.3 mW,
and the IR estimates top VDD 0.840% and VSS 1.039%, tile 0.294% and
0.296%, all passing.

10 Not run or weak
==================

- The flat timing script was not run on a routed database before B7.
- The release-burst sweep of the ordering run is tuned to the present
  handler and dispatch timing, and a later change of dispatch timing can
  move the burst away from the frame group.
- The tile bench cannot set the thread count, so the tile's pace check
  runs at four threads only.
- The proof's harness allows one reset, at the start, and leaves the
  free list's own assertions out.
