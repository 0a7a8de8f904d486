.. ==========================================================================
.. 2026-12-24-bench-mutants.rst
.. Bench, mutant and coverage runs on the first complete RTL
.. ==========================================================================

================================
Bench, mutants and coverage
================================

The twelve bench runs passed on the first complete RTL (commit fd82e97)
under ``signoff run signoff/ppe_top.toml --only lock,design,bench``. The
workload run printed 569 cycles per 100 packets against the goal of 600.

The first mutant run (run M1, same commit) met both bars but left six
survivors:

.. code-block:: text

   survivor 18 (all): rtl/ppe_state.sv:182: u_state.load_turn stuck at 1
   survivor 20 (all): rtl/ppe_sync.sv:17: u_clkrst.u_lite_sync.stage2 is never reset
   survivor 25 (all): rtl/ppe_clkgate.sv:13: ... clk inverted at pin CLK of u_clkrst.g_tile_gate[4].u_gate.u_icg
   survivor 99 (control): rtl/ppe_tile_decode.sv:116: g_tile[5] ... is_jalr stuck at 0
   survivor 105 (control): rtl/ppe_tile_regfile.sv:49: g_tile[4] ... 'load_index == 4' stuck at 1
   survivor 111 (control): rtl/ppe_tile_memory.sv:117: g_tile[2] ... memory_store stuck at 0

Four of them lay in tiles other than tile 0. New frames go to the lowest
numbered tile with a free thread, so the instruction-set run had placed
nearly every handler on tile 0. The bench now keeps 32 handlers live while
each class runs, so every class runs on every thread of every tile, and
loads and links target each of x1 to x15 (commit 6582a42). The other
additions are a bound on handler turnaround while two banks contend for
tile loads, a check that the AXI4-Lite readies are low from the cycle in
which ``axil_rst_n`` falls, and a comparison of a lone handler's latency
across tiles, which shows a tile clocked on the wrong edge (87 cycles
against 90).

.. table:: Table 1. Mutant survivors before and after

   ========  ===========================  ===========================================
   Survivor  M1 (fd82e97)                 M2 (6582a42)
   ========  ===========================  ===========================================
   18        survived                     caught (bank turn bound, backpressure run)
   20        survived                     caught (ready during axil_rst_n)
   25        survived                     caught (lone-handler latency on tile 4)
   99        survived                     caught (link register, isa run)
   105       survived                     caught (load destinations, isa run)
   111       survived                     survives
   ========  ===========================  ===========================================

Survivor 111 removes the guard that stops a thread from issuing an eighth
unacknowledged state store. A thread issues at most once every four cycles,
and its stores wait only in the tile's two-entry request queue, the
arbiter's two-entry input slice and the acknowledgement return, so the
guard is never reached and the mutant changes no output. The full mutant
check on commit 6582a42 (run M2) confirmed the table: bench, coverage and
mutants passed, and survivor 111 was the only one left.

Run M3 repeated the check on commit dd3037b, which moved the state
response register from the column into the tile. The mutants are drawn
from each expression's own text, so removing the column register changed
the draw. Survivor 111 remained and one new survivor appeared:

.. code-block:: text

   survivor 26 (all): rtl/ppe_pipe.sv:28: u_code_pipe.g_strobed.load inverted

With the load enable inverted, the code bus's address and data register
loads in every cycle without a write strobe and holds in the strobe cycle.
ppe_csr holds address and data steady from the cycle before its strobe, so
the register still holds the right word when the strobe arrives.

Proofs of survivors 26 and 111
==============================

Neither survivor can be shown at the ports, so each was answered with a
proof against the original design instead of a test. The sign-off's own
equivalence attempt on the flat top ran out of time for both
(``proofs/proof26.log`` and ``proof111.log`` of its work folder are empty).
The mutants were taken from the sign-off's mutated netlist: survivor 26 is
an XOR of ``on[26]`` into the reduction OR that loads the 40-bit payload
register behind ``code_we``, and survivor 111 ANDs ``memory_store`` of
tile 2 with ``~on[111]`` inside ``memory_store && store_full[memory_thread]``
only. ``make prove-mutants`` runs ``scripts/prove_mutants.sh`` with the
inputs in ``tests/cases/mutant_proof``. Table 2 gives the three parts and
their results on commit 5841f96.

.. table:: Table 2. Mutant proofs

   ============  ========  =====================================  ==================  ======  ====
   Part          Survivor  Design under proof                     Engine              Result  Time
   ============  ========  =====================================  ==================  ======  ====
   code_bus      26        ppe_csr with the original and the      SBY abc pdr         PASS    1 s
                           mutant code bus register side by side
   code_readers  26        readers of the column code payload in  Yosys selections    PASS    4 s
                           ppe_top and every ppe_tile
   store_limit   111       ppe_top, cut as below, tile 2 probed   SBY smtbmc z3,      PASS    14 s
                                                                  k-induction depth 25
   ============  ========  =====================================  ==================  ======  ====

Survivor 26. The mutant register differs from the original only in cycles
without a strobe. ``code_bus`` holds ppe_csr with every input free and
proves that, from the second cycle after its first reset, the column
strobes of the two registers are equal in every cycle and their address and
data are equal in every cycle with any strobe. ``code_readers`` shows that
nothing in the top reads the column address and data except the eight
tiles' ``code_addr`` and ``code_data`` inputs, and that inside each tile
these feed only ``code_addr_q`` and ``code_data_q``, flops enabled by the
tile's own ``code_we``. Every tile register therefore takes the same values
in both designs, and so does every output. Before the first reset ppe_csr
holds whatever ``code_we`` it powered up with, and a strobe from it carries
an undefined payload in either design. No reset clears the code stores, so
only code words that the host never wrote can differ.

Survivor 111. The mutant changes ``state_accept`` of tile 2 only in a cycle
in which ``memory_store && store_full[memory_thread]`` is high. The proof
shows that this term is never high, so in every reachable state the mutant
has the original's next state and both designs give the same outputs for
every input sequence. k-induction needed invariants, which the harness
asserts and the same run proves: each store counter equals the number of
its thread's stores in the six stages of the path (queue head and spare,
slice main and skid entry, acknowledgement register, tile input register),
and a thread with work in the tile keeps its dispatcher entry, its clock
enable and its gate enable high, together with the rules that tie the
pipeline, completion and dispatch registers to those entries.

The ``store_limit`` model keeps tile 2 from fetch to its command and store
counters, the arbiter's slice, grant and acknowledgement path of tile 2,
both bank arbiters, the dispatcher's thread table, completion pick and
dispatch registers for tile 2, the column registers, and ppe_clkrst with the
clock gate. Cut points replace these with free inputs: the other tiles'
slices and completion slices, the host slice, the ordering table's match,
free-entry and deferred outputs, the sequence window, ingress headers,
ppe_csr's code and host ports, egress's ``cmd_ready``, the state responses,
tile 2's register file and header window reads, and its ALU sum, result and
branch outcome. The SRAM macros are pins only. A cut can only add
behaviour, so the proof holds for every value that the cut logic could give.
The dispatcher's ``tile_free`` is cut as well and bit 2 gets back its
definition from the thread table.

The model assumes ``scan_en`` and ``test_mode`` low, as the sign-off's
[[inserted]] tables hold them, and one assertion of ``rst_n`` for the
specified 16 cycles from any power-up state. A later reset of that length
ends in a state that this one reaches, because the power-up state is free,
and while a reset is asserted no store counter rises. With ``scan_en`` low
the gate passes an edge exactly when ``tile_enable[2]`` is high, so the
script moves the 63 flops on tile 2's clock to ``clk`` with that enable and
the proof runs on one clock. The model has no adder wider than 8 bits, and
z3 was used rather than Yices all the same.

The checks fail on bad inputs. With ``code_pipe_load_stuck.patch``, a
payload that never loads, ``code_bus`` failed at step 4 on the payload
check. With ``store_limit_one.patch``, which lowers the limit to one store,
a bounded check (abc bmc3) of the ``store_limit`` model reached the guard at
step 44, with every invariant still holding, so the harness does drive
stores through tile 2. The k-induction run on that input gave no verdict
within its time limit, which the script reports as a failure, because its
25-step base case ends nine cycles after the reset. ``abc pdr`` alone did
not converge on the model without the invariants in 30 minutes.

The sign-off's mutant check still lists both survivors, since its own
proof times out and it does not read these. Table 3 gives the last run.

.. table:: Table 3. Last mutant check (run M5, commit 5841f96)

   ==========================  ===============  ========================================
   Figure                      Value            Note
   ==========================  ===============  ========================================
   Mutants caught, all         96.7%            bar 26 of 30
   Mutants caught, control     95.0%            bar 14 of 20
   Survivors                   27, 111          27 is survivor 26 under a new number
   Wall time                   916 s            ``-j 2``, run beside other jobs
   ==========================  ===============  ========================================

The survivor of ``u_code_pipe`` is numbered 27 in run M5 because the draw
moved with the RTL of commit 5841f96. Its place and change are the same, and
the proof covers it.

