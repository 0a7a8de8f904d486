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
arbiter's two-entry input slice and the three-cycle acknowledgement return,
so by this count the guard is never reached and the mutant changes no
output. The count was not proven, so the survivor stays listed. The full
mutant check on commit 6582a42 (run M2) confirmed the table: bench,
coverage and mutants passed, and survivor 111 was the only one left.

Run M3 repeated the check on commit dd3037b, which moved the state
response register from the column into the tile. The mutants are drawn
from each expression's own text, so removing the column register changed
the draw. Survivor 111 remained and one new survivor appeared:

.. code-block:: text

   survivor 26 (all): rtl/ppe_pipe.sv:28: u_code_pipe.g_strobed.load inverted

With the load enable inverted, the code bus's address and data register
loads in every cycle without a write strobe and holds in the strobe cycle.
ppe_csr holds address and data steady from the cycle before its strobe,
and host writes are at least several core cycles apart, so the register
still holds the right word when the strobe arrives. No sequence at the
ports is known to show it, and it stays listed.
