.. ==========================================================================
.. spec.rst
.. Batture-PPE specification, floorplan and clocking
.. ==========================================================================

==============================
Batture-PPE specification
==============================

1 Design
========

Batture-PPE is the packet engine of one 100 GbE port of the instrument
SmartNIC. Frames enter on a 128-bit AXI4-Stream slave and are written into a
16 KB payload buffer. For every frame the dispatcher hands the first 32 bytes
of its transport header, with the frame's context index and first cell, to a
handler thread on one of eight identical core tiles. The handler is an RV32E
program in the tile's code store. It reads and updates the 64-bit state of
its message context and finishes with one command (forward, deliver to the
host or drop). The egress merge then reads forwarded and delivered frames out
of the payload buffer onto a 128-bit AXI4-Stream master. Frames of one
context are handled one at a time and leave in arrival order. The host loads
code and message state over AXI4-Lite.

The ports, host registers and handler view are specified in *Batture-PPE
interface*, which is the contract for the testbench. This document gives the
structure behind that contract, its floorplan, clocking and budgets.

1.1 Levels
----------

The design is hardened in two levels. Their names are used for modules,
sign-off configurations, design files and flow folders. Table 1 gives the
measured size of each level in its own standard cells after synthesis,
placement and routing, with the run that gave each count (in brackets).
Buffers, ties and the cells of the clock tree and of repair are counted,
and tap and fill cells are not.

.. table:: Table 1. Levels

   ========  ======  ===========  ===========  ===========  ===============================================
   Level     Copies  Synthesized  Placed       Routed       Macros
   ========  ======  ===========  ===========  ===========  ===============================================
   ppe_tile  8       14,095 (S4)  14,052 (C2)  19,166 (E1)  1 fakeram7_256x32
   ppe_top   1       36,588 (S5)  39,314 (P9)  51,452 (R3)  2 fakeram_256x64, 4 fakeram_256x128, 8 ppe_tile
   ========  ======  ===========  ===========  ===========  ===============================================

The synthesized counts are sign-off's figure for each netlist. The placed
and routed counts were measured on the placed and final databases of the
runs named. The tile's placement is the one under its runs C2 to E1, and
the top's route R3 is a first route without repair. Besides these cells a
tile holds 894 tap cells and, routed, 45,668 fill cells, and the top holds
13,090 tap cells and, routed, 1,559,728 fill cells.

Routed, the whole engine holds 204,780 standard cells (eight tiles of 19,166
and the top's 51,452) and 14 SRAM macros. The first estimate was about
208,000 instances, of which 24,000 were in each tile and 16,000 in the top.

1.2 Threads per tile
--------------------

The tile parameter ``THREADS`` sets the number of hardware threads in each
tile and is the main sizing parameter. Values from 3 to 6 are acceptable for
area, but only 4 meets the throughput budget of section 11.3. The ordering
table allows 32 handlers in flight, so at 5 or 6 threads the extra threads
can never be live and only stretch every handler (6.25 and 7.5 cycles per
frame). At 3 threads a quarter of the issue slots are lost and the engine
reaches 6.0 cycles per frame, which leaves no margin against line rate.

``THREADS`` is therefore 4. Table 1a gives the tile's cell count from the
first synthesis at each value (the flow's Yosys script at the slow corner,
clock gates inferred, buffers and ties included, code store as one macro).

.. table:: Table 1a. Tile cells by thread count

   =======  ======  =====  ==============================
   THREADS  Cells   Flops  Throughput budget (section 11.3)
   =======  ======  =====  ==============================
   3        11,683  3,185  6.0 cycles per frame, no margin
   4        13,999  3,987  5.6 cycles per frame
   5        16,902  4,797  6.25 cycles per frame, fails
   6        18,456  5,599  7.5 cycles per frame, fails
   =======  ======  =====  ==============================

No value that meets the throughput budget comes near 24,000 cells, so the
tile's planned size is corrected to 14,000 cells and the function is kept.
The top's own logic came to 36,846 cells at its first synthesis against 16,000
planned, most of it in ppe_ingress (free list, link table, header queue and
write buffer) and ppe_dispatch, so its planned size is corrected to
37,000. The engine then holds about 149,000 cells before placement, clock
tree and repair.

The sign-off limits keep twice each first estimate as the ceiling on the
level's planned size (48,000 cells for the tile and 32,000 for the top),
because synthesis settings alone can move a count by half. It is not a
target. Sign-off fails a level only when its synthesized cells, buffers and
ties aside, exceed 1.5 times that ceiling, and neither level does (13,050
of 72,000 in run S4 and 34,353 of 48,000 in run S5).

2 Units and data flow
=====================

Table 2 lists the top-level units in data-flow order, from west to east.

.. table:: Table 2. Top-level units

   ============  ================================================================
   Unit          Function
   ============  ================================================================
   ppe_clkrst    lite_clk divider, reset synchronizers, one clock gate per tile
   ppe_ingress   AXI4-Stream slave, cell allocation, write buffer, header records
   ppe_payload   Four 256x128 banks with per-bank arbitration
   ppe_dispatch  Ordering table, deferred queue, thread table, dispatch bus,
                 completions, tile clock enables
   ppe_state     State arbiter for eight tiles and the host, two 256x64 banks
   ppe_egress    Command merge, payload read, AXI4-Stream master, cell release
   ppe_axil      AXI4-Lite slave on lite_clk
   ppe_csr       Control registers, counters, code and state access for the host
   ============  ================================================================

A frame passes through the units as follows. Ingress allocates cells, writes
the beats through its write buffer into the banks and captures header bytes
14 to 45. Once the frame's last beat is in its bank, ingress queues a header
record (context index, first cell, length and header) for the dispatcher.
The dispatcher either starts a handler on a free thread or, when the context
already has a handler in flight, defers the frame. The tile runs the
handler, which loads and stores message state through ppe_state and issues
its command into the tile's command queue. The completion goes back to the
dispatcher, which releases the next deferred frame of the context. Egress
takes commands from the tiles' queues, reads the frame from the banks and
frees its cells.

2.1 Payload buffer
------------------

The payload buffer holds 128 cells of 128 bytes (8 beats). A frame occupies
a chain of at most 12 cells (1,536 bytes), and its first cell is its buffer
slot. Ingress keeps the free list and the link table. Beat b of cell c is
placed in bank (b mod 4) at row 2c + b/4, so every frame starts in bank 0
and any four consecutive beats of one frame lie in four different banks.
The transport header starts at frame byte 14, so its first 32 bytes always
lie in beats 0 to 2, which are read from banks 0, 1 and 2 in one cycle.

Each bank serves at most one access per cycle. Table 3 gives the priority
order at a bank.

.. table:: Table 3. Payload bank priority

   ========  ====================  ==============================
   Priority  Request               Waits in
   ========  ====================  ==============================
   1         Deferred header read  Never waits
   2         Ingress beat write    Ingress write buffer (4 beats)
   3         Egress beat read      Egress read pipeline
   ========  ====================  ==============================

``s_axis_tready`` falls only between frames, when fewer than 12 cells are
free or the header queue is full. It also falls for one cycle after the
last beat of a frame of 4m + 1 beats, which ends in bank 0, because the next
frame starts in bank 0 (section 2.2). A frame over 1,536 bytes counts as
ending in bank 0, because the port's beat count stops at beat 96. A frame
longer than 12 cells is written up to its twelfth cell and dropped at its
last beat, with its cells freed and ``OVERSIZE_FRAMES`` incremented.

2.2 Ingress write buffer and header records
-------------------------------------------

The write buffer holds 4 beats. Each beat taken by the port is pushed into
the buffer in the next cycle, into a slot that is empty at the start of that
cycle. In every cycle the buffer writes each buffered beat whose bank is
free, so up to four beats, one per bank, can leave in one cycle. Deferred
header reads take banks 0 to 2 at most in every second cycle (section 2.4),
and ingress writes go ahead of egress reads.

No bank receives pushes in two consecutive cycles. Within a frame the beats
step through the banks in turn. The next frame starts in bank 0, which
differs from the last bank of the frame before unless that frame has 4m + 1
beats. After such a frame the port stays idle for one cycle (section 2.1),
so beats of two frames never reach bank 0 in consecutive cycles.

The buffer therefore holds at most two beats at the start of every cycle,
in different banks. In a cycle without a header read every buffered beat is
written, and at most the beat pushed in that cycle remains. In a cycle with
a header read that one beat may wait, the pushed beat lies in another bank,
and the next cycle, which has no header read, writes both. A push always
finds an empty slot, and ingress never stalls in mid-frame. ``make
prove-buffer`` proves the bound for ``ppe_ingress`` with header reads in
any pattern that has none in consecutive cycles.

The idle cycle costs no line rate from 64 bytes. A frame of 4m + 1 beats
(m at least 1) takes 4m + 2 cycles and is at least 64m + 1 bytes long,
which at 100 Gb/s with 20 bytes of preamble and gap lasts (64m + 21) x
0.072 = 4.61m + 1.51 cycles or more. The closest case is a 65-byte frame,
6 cycles against 6.12 at line rate, and a 129-byte frame takes 10 against
10.73.

A header record is queued for the dispatcher only when the frame's last
beat has been written into its bank, not at ``tlast``. A record queued at
``tlast`` can belong to a short frame whose beats are still in the write
buffer while header reads hold banks 0 to 2. If that frame is deferred and
released at once, its header read overtakes its own writes and the handler
gets stale bytes. The header queue holds 4 records.

2.3 Message state
-----------------

The low 9 bits of the 16-bit message ID form the context index, which
selects one of 512 contexts of 64 bits. Context c is held in bank c[0] of
ppe_state at row c[8:1]. A handler addresses only the context of its own
frame. ppe_state takes the context of each tile thread from the dispatch bus,
so a request carries only its thread and word.

The macros have no write mask. Every 32-bit store is done as a
read-merge-write of the 64-bit row, and a later access to the same row is
held until that write has landed. Each bank serves requests strictly in the
order in which the arbiter accepted them. Host accesses take the same path.
A store is acknowledged to its tile when it is accepted, because acceptance
order already fixes the order of every later access to the row.

The response bus to the tiles carries one load per cycle. When both banks
have a tile load waiting in the same cycle, the bank without the turn holds
its tile loads back and may still take a store or a host access, and the
turn passes to the other bank.

2.4 Ordering table and deferred queue
-------------------------------------

The ordering table has 32 entries, one for each context that has a handler
in flight. The ordering key is the context index, not the message ID, so
two messages that share a context are ordered as one. Each entry holds its
context index and the head and tail of the context's list in the deferred
queue. The deferred queue has 32 nodes, each
holding a frame's first cell, length and the index of the next node.

An arriving header record is compared with every valid entry in one cycle.
On a hit the frame is appended to the entry's list. On a miss a free entry
is allocated and the frame is dispatched to a free thread. New frames go to
the lowest-numbered tile that has a free thread, so that idle tiles stay
clock-gated at partial load. The header record waits in the dispatcher's
header register, and the records behind it in the header queue, while the
ordering table is full, while a miss finds no free thread or while a hit
finds the deferred queue full. With every ordering entry and deferred node
in use, ingress therefore takes at most 69 frames (32 handled, 32 deferred,
1 in the dispatcher and 4 queued).

Each dispatch carries its table index, and each completion returns it, so a
completion updates its entry by index without a search. If the entry's list
is empty the entry is freed and the thread becomes free. Otherwise the head
node is popped and its frame is dispatched to the thread that has just
completed. Each entry keeps the first cell of its list beside it, so the pop
sends the bank addresses in cycle 2 of Table 4 without a second lookup. The
list head advances, and the popped node is freed, in cycle 3.

The dispatcher takes at most one header record every second cycle, three
times the rate of minimum-size frames. A new frame loads the dispatch
register at the end of the cycle in which it misses, while a popped frame
loads it in cycle 4 of Table 4. The register takes one frame per cycle, so a
new frame that would meet a popped frame there waits one cycle. A record
that hits is appended in any cycle.

When a completion and a header record meet on one entry in the same cycle,
the completion is applied first and the match sees the updated entry. A
record that hits an entry whose last deferred node is popped in that cycle
becomes the only node of the list. A record for a context whose entry is
freed in that cycle misses and allocates an entry.

Completions use the valid and ready handshake of ``cmpl_``. The dispatcher
takes one completion per cycle in round-robin order over the tiles, so a
burst of completions waits in the tiles and none is lost. A completion that
pops a deferred frame needs a header read, and such completions are taken at
most every second cycle to protect the ingress write buffer (section 2.2).
Completions that find an empty list can be taken in every cycle.

2.5 Completion loop
-------------------

A deferred frame's header must be in its header window at most 8 cycles
after its predecessor's handler completes, without contention and with the
payload read included. The handler completes in the cycle in which its
command store is in the M stage. Table 4 gives the planned cycles of the
loop.

.. table:: Table 4. Completion loop

   =====  ====================  =============================================
   Cycle  Place                 Work
   =====  ====================  =============================================
   0      Tile                  Command in M, completion register loaded
   1      Column, east to west  ``cmpl_`` captured in the dispatcher's input
                                slice
   2      Dispatcher            Table update by index, deferred pop, bank
                                addresses
   3      Payload banks         Read of beats 0 to 2
   4      Dispatcher            Header assembly, dispatch register
   5      Column, west side     Dispatch bus retiming register
   6      Tile, west edge       Input register
   7      Tile                  Header window written at the end of the cycle
   =====  ====================  =============================================

The loop uses all 8 cycles, so no register stage may be added to it. A
completion waits in its tile only until every state store of its thread has
been acknowledged. Table 4a gives the cycles of a store in X at cycle c
without contention.

.. table:: Table 4a. Store acknowledgement

   =====  ====================  =============================================
   Cycle  Place                 Work
   =====  ====================  =============================================
   c      Tile                  Store in X
   c+1    Tile                  Store in M, request register loaded
   c+2    Tile, west edge       Request on ``state_req_``, taken into the
                                top's request slice
   c+3    ppe_state             Accepted by the bank arbiter,
                                ``state_ack_`` register loaded
   c+4    Column, west side     ``state_ack_`` decoded by thread into the
                                tile's west-edge register
   c+5    Tile                  Acknowledgement counted by the completion
                                logic
   =====  ====================  =============================================

The next instruction of the same thread is in M at cycle c+5 at the
earliest. Even a store just before the command therefore lets the
completion register load in the command's M cycle, and the wait costs
nothing. Time that a completion spends behind unacknowledged stores, behind
other completions or behind the every-second-cycle rule is contention and
is reported apart from the fixed latency.

2.6 Dispatch sequence number
----------------------------

Commands of one context can wait in the queues of different tiles. Each
dispatch therefore carries an 8-bit sequence number, which returns on
``cmd_``. Egress compares the heads of the tiles' command queues by signed
8-bit difference and always takes the oldest. A context's next frame is
dispatched only after its predecessor's command is queued. Every command
ahead of the predecessor in its queue was therefore dispatched before the
successor, so that queue always shows a head older than the successor, and
the successor cannot leave first.

The signed comparison is valid only while every outstanding number lies
within 128 of every other. A single long handler can hold its number while
many later frames pass, so the frame count in the buffer does not bound the
window. Egress reports every command it takes (forward, deliver, drop and
illegal) with its number, and the dispatcher tracks the oldest number that
egress has not yet taken. Dispatch, deferred releases included, pauses while
(next - oldest) mod 256 is 128 or more. A completion that would release a
deferred frame waits in its tile during the pause.

2.7 Egress
----------

Egress takes one command at a time from the oldest queue head. A forward or
deliver command reads the frame's beats from the banks at the lowest bank
priority and sends them with ``m_axis_tdest`` 0 for forward and 1 for
deliver. Drop and illegal commands send nothing. In every case egress frees
the frame's cells and reports the take to the dispatcher.

3 Tile
======

Each tile is one barrel pipeline of ``THREADS`` RV32E threads with a
register file of ``THREADS`` x 16 x 32 bits in flip-flops. Table 5 gives
the stages.

.. table:: Table 5. Tile pipeline

   =====  =======================================================
   Stage  Work
   =====  =======================================================
   F      Round-robin thread select over ready threads, code read
   D      Decode, register-file read
   X      ALU, shifter, branch, load and store address
   M      Header-window read, state request, command issue,
          register-file write
   =====  =======================================================

A thread is ready when its previous instruction has left M, so a thread
issues at most once every 4 cycles and the pipeline needs no bypass and no
branch prediction. A state load makes its thread not ready until the cycle
in which the response is written into the register file, while the other
threads keep issuing. A state store is posted. A store to the command address
issues the handler's command and ends the handler. The command enters the
4-entry command queue and the completion register is loaded in the same
cycle, but the completion is presented on ``cmpl_`` only after every state
store of the thread has been acknowledged.

Each tile has a 32-byte header window per thread, written by the dispatch
bus and read by loads. Dispatch, code and state ports enter on the west edge,
and commands and completions leave on the east edge.

4 Memories
==========

All 14 memories are ASAP7 kit macros behind project wrappers. Table 6 gives
their use and when their chip enable may be asserted.

.. table:: Table 6. Memories

   ================  ===============  =====  ==========================  ==========================
   Instance          Macro            Count  Use                         Chip enable
   ================  ===============  =====  ==========================  ==========================
   u_code (tile)     fakeram7_256x32  8      Handler code, 256 words     Thread fetch or host write
   u_ctx0, u_ctx1    fakeram_256x64   2      512 message contexts        State access only
   u_pay0 to u_pay3  fakeram_256x128  4      16 KB payload, 1,024 beats  Beat write or read only
   ================  ===============  =====  ==========================  ==========================

A code store is never enabled while its tile's clock is stopped. The macros
have a typical view only, so paths through them carry a 10% derate and every
figure that rests on them is an estimate. Read data appears 218 ps after the
clock at the typical corner, and every input has 50 ps of setup and hold.
The kit's simulation models OR each write into the stored word, so every
wrapper is simulated with a project model in which a write overwrites the
word.

5 Clocks
========

Table 7 gives the clocks.

.. table:: Table 7. Clocks

   ========  =====  ============================================  ========
   Clock     Mode   Source                                        Period
   ========  =====  ============================================  ========
   core_clk  func   Port ``clk``                                  1.111 ns
   lite_clk  func   Clock gate in ppe_clkrst, every second pulse  2.222 ns
   scan_clk  shift  Port ``clk``                                  10 ns
   ========  =====  ============================================  ========

The lite_clk divider is a clock gate, not a register output, so core_clk
and lite_clk share one tree root and have the same gate delay as the tile
clocks. lite_clk is declared on the gate output with edges 1, 2 and 5 of
core_clk. Paths between the two clocks are synchronous and are timed, not
excepted. The AXI4-Lite ports are timed against lite_clk at the boundary.

The divider's toggle register is held in its no-pulse state while the
internal core reset is asserted, so lite_clk stops for the length of
``rst_n`` and that one period lengthens. A period never shortens, because
the hold only keeps a pulse from coming. After the internal release the
register toggles again from its no-pulse state, so the phase after every
``rst_n`` release is set by ``rst_n`` alone, and it is known from the first
cycle of the reset in a four-state simulation too. A divider that ran
through the reset could not be, since no register takes a known value during
a reset without being held. The output ``lite_phase``, registered on
core_clk, is high in each core cycle that ends on a lite_clk rising edge,
so the host's AXI4-Lite master can run on the same phase. It is low during
``rst_n``. The testbench checks that two lite_clk rising edges are never less
than two core cycles apart, that lite_clk stops during ``rst_n`` and
resumes after it, and that ``lite_phase`` matches lite_clk after every
release.

Each tile clock passes through its own clock gate at the top, placed at the
tile's west edge. The gate's enable register is loaded in every core cycle
and passes a rising edge at the end of cycle n only if it was loaded with 1
at the end of cycle n-1. The dispatcher raises the enable one cycle before a
dispatch reaches the tile.

The top's clock tree has two parts from the clock port. The register tree
serves the top's flops, the lite_clk gate and the SRAM clock pins. The tree
builder gives the gated and the ungated registers a subtree each, both
driven from one net. Each SRAM joins the ungated subtree once it is built,
through a chain of buffers of its own that starts beside the parent of the
nearest leaf, with a repeater every 100 um, so that the macro sits at the
depth of the registers. The lite_clk gate is tapped where its registers
meet the mean latency of the others. The eight tile gates hang on a spine
of their own, a balanced binary tree along the column, each gate beside its
tile's clock pin. The earlier of the two parts is delayed at its root until
the mean latency of the top's registers equals that of the tile clock pins
plus the tile's own insertion delay, which the tile's views record for each
corner. For the register tree that delay is inserted ahead of both
subtrees. In the first full pass the routed tile's insertion delay was
228.5 ps at the slow corner and 142.5 ps at the fast one (run R1).

The tree stage balances on the placement estimate, where the spine's nets
run straight along the column. Routed, they detour round the bus strip,
and the tiles came 145 to 186 ps after the registers at the slow corner
(runs G17 and F6). The global route stage therefore balances again on its
global routes, with balance buffers on the clock port's net ahead of the
early part's root, until the tiles' registers come 75 ps after the top's:
half the difference between the top's share of a tile output's cycle
(800 ps) and of a tile input's (650 ps), which leaves the top the same
margin in both directions.

The balance is made at the slow corner and must hold at the fast one, so
both parts keep their delay in cells. Every edge of the spine longer than
45 um gets repeaters at equal steps; a spine of single nets of 63 to 250
um took its delay in its wires, which change little between corners,
and put the tiles' registers 86 ps after a dispatcher register at SS but
275 ps after it at FF, where hold at the tiles' inputs then missed.

The top keeps the slew at every tile input pin within 150 ps, the tile's
slew budget. The tile's views carry it as each input pin's limit, and
their setup values at the pins are those at that slew, since the first
cell behind most tile inputs is a hold buffer whose delay grows by about
50 ps from no slew to 150 ps. The fast view keeps the values at no slew,
for hold.

The tree builder clocks each clock gate ahead of its registers by the
depth of the gated branch, about 90 ps at the slow corner. The top's gates
are split by location into copies of at most 40 sinks, which keeps that
depth about the same for every gate. The lite_clk gate is not split,
because lite_clk is declared on its output.

A gate's enable must therefore be early in the cycle. The register slices
(ppe_slice) hold two entries, written alternately on each accepted input,
and select the output word with a read pointer, so that the load enables
depend on registered signals and ``in_valid`` alone, never on
``out_ready``. The state request slices take ``out_ready`` from the bank
arbiters' grant, late in the cycle, and with a skid buffer that loaded its
output register on ``out_ready`` their gates missed the clock-gating check
by up to 238.5 ps at global route (run G7).

The egress stream registers (``m_axis_tdata``, ``m_axis_tkeep`` and the
frame controls) load on ``output_load``, which follows ``m_axis_tready``
at the end of the port's 500 ps input delay. They have no clock gate and
keep their enable as a mux in front of each flop, which synthesis is told
by the level's ``ungated_enables`` setting. With a gate, the enable was
checked at the gate's clock, 200 ps ahead of the registers' (run F12).

The state bank arbiters carry the longest paths of the top, from a request
slice through the bank pick to the SRAM address and the access stage. Each
arbiter picks among all its requests and, at the same time, among its
requests other than tile loads, and the response turn (section 2.3)
selects one of the two picks at the end. Each bank's SRAM port takes its
write-back strobe from a register of its own, so that hold delay on the
short paths into the macro stays off the request path.

6 Resets
========

There are two resets, ``rst_n`` for the core_clk domain and ``axil_rst_n``
for the lite_clk domain. Each is an asynchronous input with its own
two-stage synchronizer, which asserts at once and releases after two edges
of its clock. Every other register has a synchronous reset, because the
ASAP7 scan flip-flops have no asynchronous reset. SRAM contents (code, state
and payload) are not cleared by either reset.

6.1 Effect of each reset
------------------------

``rst_n`` alone clears ingress, the dispatcher, ppe_state, egress, the
control registers, the counters and every tile. It forces every tile clock
on while asserted and holds ``s_axis_tready`` and ``m_axis_tvalid`` low.
The AXI4-Lite slave is not reset. It answers an access that was
outstanding at the core reset with SLVERR, unless the core domain had
finished it, and it ignores any late response. Host writes are
acknowledged only after they are done in the core domain, so the reset
never loses a write that was reported as done. Neither reset cuts a frame
cleanly on the stream ports, so ``rst_n`` must also reset both AXI4-Stream
partners.

The slave's readies and its own acceptance of a transfer carry no core
reset term. A ready cut by the asynchronous reset would reach the host and
the slave's state register through paths that are not timed against each
other, and a reset just before a lite_clk edge could then leave the host
waiting for a response that never comes. The slave sees the core reset
only through ``csr_active``, a core_clk register in ppe_csr that is low
from the first core edge of ``rst_n`` until one core cycle after the
slave's own synchronizer of the core reset releases, two lite_clk edges
after lite_clk restarts. A lite_clk register could not serve, because
lite_clk stops during the reset and such a register would hold its old
value at the first edge after the restart. While ``csr_active`` is low the
slave takes no new access from idle and ends a waiting access with SLVERR.
A handshake at a lite_clk edge around the reset is therefore always
answered, with SLVERR where the reset cut the access. ppe_csr can still
carry out such an access in the first cycles after its own release, and
the slave then ignores its answer.

``axil_rst_n`` alone clears the AXI4-Lite slave. A host access that was
already handed to the core domain completes there whole, and its response
is discarded. After ``axil_rst_n`` is released, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` stay low until the core domain
reports that no access is outstanding. Without this rule a new access made
just after the reset could take the old access's response, for example a
state read held up behind eight tiles that use the same bank.

6.2 Minimum lengths
-------------------

Table 8 gives each reset's minimum assertion length.

.. table:: Table 8. Reset lengths

   ==========  ==================  =================
   Reset       Minimum length      Needed
   ==========  ==================  =================
   rst_n       16 core_clk cycles  4 core_clk cycles
   axil_rst_n  8 lite_clk cycles   2 lite_clk cycles
   ==========  ==================  =================

The need for ``rst_n`` is the longest chain that it must clear. The
synchronizer asserts the internal reset at once. The tile gate enables are
loaded with 1 at the first core edge, so the tile clocks pass from the
second edge. The budget allows one register stage for the reset at each
tile's west edge, so every tile register, header window and command queue
is cleared by the third edge. The column registers of the dispatch and
code buses hold no reset and are flushed one edge after the dispatcher and
ppe_csr are cleared. The ``cmpl_``, ``cmd_`` and state request slices are
cleared at the first edge. These give at most 3 core cycles, so 16 cycles leave a margin of five
times. lite_clk stops during ``rst_n``, so the AXI4-Lite slave ends an access
that was outstanding at the core reset with SLVERR at the first or second
lite_clk edge after the release, while ``csr_active`` still holds it. The
length of ``rst_n`` does not matter there.

The need for ``axil_rst_n`` is one lite_clk edge to clear the slave and
one more to settle its handshake outputs. lite_clk runs during
``axil_rst_n`` alone, so 8 lite_clk cycles (16 core cycles) leave a margin
of four times. With both resets asserted, lite_clk resumes after the core
release, and the lite synchronizer holds its reset for two more lite_clk
edges, which clear the slave.
The access handed to the core domain does not depend on the length,
because the release rule of section 6.1 holds the slave until that access
has finished.

Both resets can be asserted together or alone, in any order. Asserted
together, they need 16 core cycles, since lite_clk stops during ``rst_n``
and the 8 lite_clk cycles of ``axil_rst_n`` cannot be counted then. The
testbench applies each at its minimum length, alone and together, in
mid-traffic, from a random start state and in each cycle of a host access
that crosses between the clocks, and makes an access in the first cycle
after each release.

7 Modes
=======

There are two modes. In func, ``scan_en`` and ``test_mode`` are 0 and the
clocks of Table 7 marked func run. In shift, ``scan_en`` and ``test_mode``
are 1, every clock gate is held open through its test enable pin, every
register runs on scan_clk and ``test_mode`` bypasses both reset
synchronizers. Every register is scanned. There are nine chains. Chain k,
for k from 0 to 7, passes through tile k, and chain 8 holds the top's own
registers. The chains are stitched after placement.

In func, ``scan_en`` at 0 keeps every scan input away from the registers,
but the tile's timing model keeps its ``scan_in`` arcs for shift. The
functional constraints therefore cut the paths from the ``scan_in`` ports,
and shift mode times them on scan_clk. The testbench drives ``scan_in``
with random values in every functional run and asserts that ``scan_en``
stays 0. In shift, ``test_mode`` takes both resets past their
synchronizers, so the removal of the synchronizer stages is not timed in
that mode, and the scan shift simulation changes both resets at random
while it shifts.

OpenSTA passes no clock edge through a gate whose test enable is held at
1. The flow's own constraints therefore leave ``scan_en`` and
``test_mode`` free, and only the sign-off constraints for each mode set
them by case analysis.

With both corners loaded in one session, OpenSTA gives lite_clk at the fast
corner the slow delays up to its gate. In the top's two-corner sessions this
showed core_clk to lite_clk hold misses of up to 364 ps that a session of
the fast corner alone does not show, and hold repair spent its buffers on
them. The flow's constraints therefore leave the hold between the two
clocks out of its two-corner sessions, and the clock tree and global route
stages repair it in a session of the fast corner alone (flow/hold.tcl).

8 Ports
=======

Table 9 summarizes the top-level ports by interface. The full list, with
widths and the host register map, is given in *Batture-PPE interface*,
section 2 and section 5. Budgets count from the mean clock arrival at the
registers.

.. table:: Table 9. Top-level interfaces

   =========================================  =====  ========  ==============
   Ports                                      Edge   Clock     Input, output
   =========================================  =====  ========  ==============
   ``s_axis_`` ingress AXI4-Stream, 128 bits  West   core_clk  550 ps, 550 ps
   ``m_axis_`` egress AXI4-Stream, 128 bits   East   core_clk  500 ps, 500 ps
   ``s_axil_`` AXI4-Lite, 32-bit data         North  lite_clk  890 ps, 890 ps
   ``clk``, ``rst_n``, ``axil_rst_n``         North
   ``lite_phase``                             North  core_clk  500 ps output
   ``scan_en``, ``test_mode``,                South  scan_clk  2 ns, 2 ns
   ``scan_in[8]``, ``scan_out[8]``                             in shift
   ``scan_in[k]``, ``scan_out[k]``, k = 0-7   West   scan_clk  2 ns, 2 ns
                                                               in shift
   =========================================  =====  ========  ==============

The chain ports of tile k lie on the west edge level with tile k. At the
south edge the chain ports of tile 7 were about 450 um from it, and the
func-mode budget of 500 ps at each end left no time for that wire (setup
-191.2 ps at ``scan_in[6]`` after the clock tree, run C3).

The clock port lies on the north edge 4 um west of the tile column, above
the bus strip, so that the roots of the tile spine and of the register
tree run down the strip without crossing the column. The registers that
drive the ``m_axis_`` outputs are placed against the east edge, level with
the middle of the die. The egress FIFO stays beside the payload SRAMs, so
the column is crossed on the FIFO-to-register path, which has the whole
cycle, and each output path is only a register, an inverter and a port
buffer.

Other ports get 500 ps in func, except the ``scan_in`` ports, which are
not timed in func (section 7). Every input is driven by BUFx4_ASAP7_75t_L
and every output is loaded with 10 fF.

The tile's ports are listed in *Batture-PPE interface*, section 6. The
dispatch bus and the code write bus are broadcast to all tiles with a
per-tile select, so the top carries one copy of each along the column.
State responses are broadcast with a tile tag. State requests, commands
and completions are point to point. About 420 signal pins land on the west
edge of each tile.

9 Floorplan
===========

9.1 Tile
--------

The tile is a rectangle with an aspect ratio of 2:1, long east to west, at
54% utilization. Table 10 gives the first estimate of its size from ASAP7
cell areas.

.. table:: Table 10. Tile size estimate

   ====================================  ===========
   Item                                  Area
   ====================================  ===========
   24,000 cells at about 0.138 um2 each  3,320 um2
   Cell rows at 54% utilization          6,150 um2
   Code store, 8.36 x 42 um              350 um2
   Core area                             6,500 um2
   Outline at 2:1                        114 x 57 um
   ====================================  ===========

The estimate took the first cell count, which proved high (Table 1). At
RTL freeze the tile's outline is 101.52 x 51.84 um, with a core of
99.36 x 49.68 um at 54.0% utilization at the floorplan.

The code store sits in the western third of the tile, flush with the south
core edge, and is mirrored so that its pins face the fetch logic. A strip
along the west edge holds the port registers. Data flows from west to east
through F, D, X and M to the command queue and the east-edge registers.

Tile pins are on M4 and M6, spread over the whole edge and grouped by
interface. The 51.84 um west edge has 1,080 M4 tracks at 48 nm pitch and
810 M6 tracks at 64 nm pitch. Its 422 pins in the abstract, 175 on M4 and
247 on M6, use about one track in six on M4 and one in three on M6. The
tile routes on M1 to M6, and its abstract blocks M1 to M6 over its whole
outline.

9.2 Top
-------

The eight tiles are stacked in one column with tile 0 at the south end and
channels of 10.8 um. The column is 8 x 51.84 um + 7 x 10.8 um = 490.32 um
high. The dispatcher, ppe_state, ingress and the six SRAMs lie west of the
column, and egress lies east of it. The AXI4-Lite slave lies at the north
end of the west region, beside its pins. The six SRAMs (four 16.72 x 84 um
and two 16.72 x 42 um) form a column 420 um high, centred on the die's
height, so that every tile's state and dispatch ports are within about
300 um.

The north-south buses to the tiles' west edges (about 525 wires at the
middle of the column) cannot run over the tiles, because the tile abstract
blocks M1 to M6 and no M7 wire could reach a tile pin. They run on M5 and M7
in a strip 25 um wide along the west side of the column, between the
dispatcher region and the tiles, with rows for repeaters and retiming
registers. The strip
offers about 520 M5 tracks and 390 M7 tracks, so the buses use about 58% of
them and leave the rest for power straps. East-west buses (payload read
data and completions) use the channels. Over the tiles, M7 carries only the
power grid. The top routes on M2 to M7, and M8 and M9 carry power only.

The layout below shows the arrangement.

::

    north: s_axil_, clk, resets
    +-----------+---------------------+--------+
    | AXI4-Lite | tile 7              |        |
    | ingress   | tile 6              |        |
    | dispatch  |  ...                | egress |
    | state     | tile 1              |        |
    | SRAMs x6  | tile 0              |        |
    +-----------+---------------------+--------+
    west: s_axis_                      east: m_axis_

9.3 Top regions
---------------

The flow builds six regions across the top's core, from west to east:
ingress (21.6 um), the memory column with its halos (20.72 um), the
dispatcher and state arbiter (14.328 um), the bus strip (25 um), the tile
column (101.52 um) and egress (32.4 um). The west part is 81.648 um wide
from the core edge to the tiles, and the east part 32.4 um.

The west part is sized by routing and by the memories, not by cell area.
The tiles take their dispatch, code-store and state ports on their west
edges, 3,376 pins for the column of eight, and the tile abstract
blocks M1 to M6, so every one of these wires must reach its pin from the
west. The bus strip must keep its 25 um for the north-south buses and
their repeater rows, and the six memories need a column of 20.72 um with
their halos. The top's own standard cells therefore fill only about 16% of
the free core area. The dispatcher region and the strip, which hold the
logic and repeaters nearest the tile pins, are filled about twice as
densely as the core on average.

Table 10a gives the utilization of each region, measured by the
floorplan-figure script on the final database of run R3 and the placed
database of run P10. Utilization is the area of the standard cells whose
lower-left corner lies in the region, taps included and fill left out,
over the region's core area less the macros and their 2 um halos. The
regions are not fenced, so the placer can spread a unit's cells into a
neighbouring region.

.. table:: Table 10a. Top utilization by region

   ============================  ==========  ===============  ===========  ==============  ===========  ==============
   Region                        Width (um)  Free area (um2)  Cells, R3    Utilization R3  Cells, P10   Utilization P10
                                                              (um2)                        (um2)
   ============================  ==========  ===============  ===========  ==============  ===========  ==============
   Ingress                       21.600      11,057.5         741.4        6.7%            610.3        5.5%
   Memory column                 20.720      1,407.3          9.3          0.7%            6.3          0.4%
   Dispatcher and state arbiter  14.328      7,334.8          2,236.2      30.5%           1,671.0      22.8%
   Bus strip                     25.000      11,904.6         4,150.0      34.9%           3,509.0      29.5%
   Tile column                   101.520     6,619.1          610.6        9.2%            517.9        7.8%
   Egress                        32.400      15,692.8         682.2        4.3%            659.4        4.2%
   Whole core                    215.568     54,016.0         8,429.7      15.6%           6,973.7      12.9%
   ============================  ==========  ===============  ===========  ==============  ===========  ==============

10 Power
========

Every register with an enable is written so that synthesis can clock-gate
it. A tile's clock is stopped by its gate at the top when the tile reports
``cmpl_idle`` and no dispatch, code write, state response or store
acknowledgement for it is on its way. The code store is disabled whenever
its tile is stopped, and the state and payload banks are enabled only on an
access. The testbench checks that no SRAM enable is asserted on an idle tile
or while the engine is idle.

The power ratios are measured from the testbench's own activity in three
windows of the workload run: idle, 25% offered load and full load. Idle
standard-cell power must be at most 15% of full load, and power at 25% load
at most 40%.

The supply comes from a 50 um bump array over the whole block on M9 and M8.
Each rail has a bump every 50 um, and the M8 and M9 strap pairs repeat
every 12.5 um, so that every 16 um pad lands on two straps of its rail.
The top's grid reaches the tiles' M6 supply pins through M7. Static IR drop
must be at most 3% per rail at 1.25 times full-load power, where full load
means every thread on the longest handler with minimum-size frames at line
rate. Because drop scales with current, the IR check is run at full-load
power with 3% / 1.25 = 2.4%, shared between the levels because their drops
add. Table 11 gives the shares.

.. table:: Table 11. IR-drop budget at full-load power

   ========  ======
   Level     Budget
   ========  ======
   ppe_tile  0.6%
   ppe_top   1.8%
   ========  ======

The SRAMs' typical-only views carry a small internal power (about 2.6 mW
at the workload's activity for each top memory), which is not a measured
figure. The IR analysis therefore adds the figures of Table 12 to it, as
sign-off does. The figures give 33 mW for the 14 macros, and IR results
that rest on them are estimates.

.. table:: Table 12. SRAM power for IR analysis

   ===============  =====  ======  =====
   Macro            Count  Each    Total
   ===============  =====  ======  =====
   fakeram7_256x32  8      1.5 mW  12 mW
   fakeram_256x64   2      2.5 mW  5 mW
   fakeram_256x128  4      4 mW    16 mW
   ===============  =====  ======  =====

LVT is the main threshold flavour. SLVT is used on critical paths up to 32%
of the cells at each level, and RVT can replace LVT where slack allows.

11 Budgets
==========

11.1 Period
-----------

Table 13 derives the time left for logic and wire in one core_clk period at
the slow corner. The figures are plan estimates until placed timing has
run.

.. table:: Table 13. Period budget (ps)

   ==============================  =============  ==================
   Item                            Between flops  After an SRAM read
   ==============================  =============  ==================
   Period                          1,111          1,111
   Uncertainty                     -33            -33
   Launch, clock-to-output         -65            -240 (218 + 10%)
   Setup                           -25            -25
   OCV 5% and unshared clock path  -90            -70
   Logic and wire                  about 900      about 745
   ==============================  =============  ==================

Every unit registers its outputs at its edge. A 400 um wire across the
column takes about 300 ps with repeaters, so a crossing takes one register
stage.

11.2 State port
---------------

The state round trip, from a load's X stage to its register-file write, is
6 cycles: tile output, column, bank, ppe_state output, the crossing back
into the tile's west-edge input register, and the register-file write. The
response has no column register of its own. The tile captures it at its
edge like every other input. Only the thread's load-wait flag is cleared
from the port directly, through a compare of the response's thread, so
that the thread is ready in the cycle of the register-file write.

A thread at ``THREADS`` = 4 issues in every fourth cycle. A load in X at
cycle 2 is on the tile's port at cycle 7 and is written at the end of
cycle 8. The thread's issue at cycle 4 is lost. It is fetched again at
cycle 8 and reads the loaded value in D at cycle 9, after the write, so no
bypass is needed. The load costs its thread exactly one issue slot. A
seventh cycle would cost a second slot, so the round trip must not grow.

11.3 Throughput
---------------

Line rate for minimum-size frames is one frame every 6.05 cycles (84 bytes
on the wire at 100 Gb/s is 6.72 ns). Table 14 derives the handler rate at
``THREADS`` = 4 for the workload handler of 40 instructions with two state
loads and one state store.

.. table:: Table 14. Throughput at THREADS = 4

   =============================  =========
   Item                           Cycles
   =============================  =========
   40 instructions x 4            160
   Two loads, one lost slot each  8
   Command to next dispatch       about 10
   Thread time per frame          about 178
   Threads in flight (8 x 4)      32
   Cycles per frame               5.6
   =============================  =========

This leaves 7% of margin against line rate, which a third state load or a
longer round trip would consume. At ``THREADS`` = 3 the same handler gives
6.0 cycles per frame. The testbench prints the measured rate as ``FIGURE
cycles_per_100_packets`` from the workload run, and it must not exceed 600.

12 Protocol models
==================

The ordering protocol is model-checked in Murphi with the Rumur checker.
``make model`` builds and runs both models outside CI, and fails when a model finds an error, runs past five minutes
or cannot be built.

12.1 Models and results
-----------------------

The models are sized at the smallest configuration in which requests
collide. Ranks of frames and sequence numbers are stored relative to the
oldest frame and the next number, and idle fields are left undefined, so
equivalent states coincide. Table 15 gives each model's content, size and
result on two verifier threads.

.. table:: Table 15. Protocol models

   =============  =========================================  ============================  =======  ====
   Model          Content                                    Size                          States   Time
   =============  =========================================  ============================  =======  ====
   ordering       Messages between ingress, dispatcher,      2 contexts, 3 frames,         426,484  20 s
                  tile threads, ppe_state banks and egress   2 tiles of 1 thread,
                                                             2 entries, 2 deferred nodes,
                                                             command queues of 2,
                                                             numbers modulo 8
   dispatch_pipe  Dispatcher cycle by cycle: header          2 contexts, 4 frames,         333,843  15 s
                  register, ordering table, deferred lists,  2 tiles of 1 thread,
                  thread table, completion slices and pick,  2 entries, 2 deferred nodes,
                  cycles 2 to 7 of Table 4                   header queue of 2
   =============  =========================================  ============================  =======  ====

Table 16 lists the properties that each model checks. Neither model finds
an error in the design as specified here.

.. table:: Table 16. Checked properties

   =========  =========================================  ===========================================
   Property   ordering                                   dispatch_pipe
   =========  =========================================  ===========================================
   Ownership  At most one handler per context, from      The same, from the dispatch decision to the
              dispatch until its completion is taken     taken completion, and one entry per context
   Data       A state load returns the store of the      A pop returns the context's oldest deferred
              context's previous handler                 frame, and its node is not reused before
                                                         cycle 3
   Order      Frames of a context complete and leave in  Frames of a context are dispatched and
              arrival order                              complete in arrival order
   Deadlock   From every state, a state with no frame    The same
              left is reachable
   Messages   A message that its receiver does not       A header window written for a busy thread,
              expect in its state is an error            or two frames loading the dispatch register
                                                         in one cycle, is an error
   =========  =========================================  ===========================================

12.2 Findings and decisions
---------------------------

To show that each rule is needed, every rule in Table 17 was removed in
turn, and the model then produced the counterexample given. Each
counterexample is run by the testbench, where the frames are timed so that
the named events meet in one cycle.

.. table:: Table 17. Counterexamples with a rule removed

   =========================  ================================================  ======================
   Rule removed               Counterexample                                    Testbench run
   =========================  ================================================  ======================
   Completion applied before  The only handler of context X completes and is    ``+test=ordering``
   the header match           taken in the cycle in which the next frame of X
                              is matched. The frame is appended to the entry
                              being freed and is never dispatched.
   List empty after the pop   Context X has one deferred frame, which is        ``+test=ordering``
   of its last node           popped in the cycle in which a third frame of X
                              hits. The third frame is linked behind the
                              popped node, and the next pop returns a frame
                              that is no longer deferred.
   New frame waits for a      A popped frame of context X and a new frame of    ``+test=ordering``
   popped frame at the        context Y load the dispatch register in the
   dispatch register          same cycle, and one dispatch is lost.
   Dispatch pauses at half    A handler of context X holds its number while     ``+test=ordering``
   the number space           frames of context Y pass. The next frame of X
                              gets a number half the space ahead, the signed
                              comparison at egress sees it as older, and it
                              leaves first.
   The pause also holds       The released frame takes a number more than half  ``+test=ordering``
   deferred releases          the space ahead of the oldest outstanding one,
                              where the signed comparison at egress fails.
   Egress takes the oldest    A frame of X waits in one tile's queue while the  ``+test=backpressure``
   queue head                 next frame of X leaves from another tile.
   Completion waits for its   The completion is taken before the store is       ``+test=ordering``
   store acknowledgements     accepted, and the acknowledgement later reaches
                              a thread that is idle.
   =========================  ================================================  ======================

Writing the models required these decisions, which are part of this
specification:

- A store is acknowledged when ppe_state accepts it, not when it lands.
  The data check holds because each bank serves requests in acceptance
  order.
- A completion that would release a deferred frame waits in its tile while
  dispatch is paused (section 2.6).
- The dispatcher's count of outstanding numbers can lag behind egress by
  the take reports in flight. This only lengthens a pause.
- When the picked completion must wait, the round-robin pick holds and no
  other completion is taken in that cycle. Deadlock freedom holds with
  this rule.
- With the every-second-cycle rule for popping completions removed, the
  pipeline model finds no error (343,791 states). The table and lists do
  not need the rule. It protects only the ingress write buffer, which the
  model does not contain, so the testbench is its only check.

12.3 What the models leave out
------------------------------

The models leave out the following, which the testbench covers:

- Host accesses to message state and code, and both resets.
- The ingress write buffer, the payload banks and the egress payload
  reads, so cases C1 and C2 of the design review are not model-checked.
- Cycle timing in the ordering model, and sequence numbers and the state
  port in the pipeline model. The 8-cycle latency of Table 4 is fixed by
  the pipeline model's structure and is not measured there.
- ppe_state's table of the context of each thread. Requests in the model
  carry their context. Each context holds one word, so the read-merge-write
  of two words is not modelled.
- Drop and illegal commands, which take a number and are reported like
  forward commands, and frame lengths.
- More than one thread per tile. With two threads a tile's command queue
  can hold commands out of dispatch order, which section 2.6 covers by
  argument. The ordering model was also run once with two tiles of two
  threads and four frames (1,132,967 states, 87 s, no error). With two
  ordering entries that size cannot place a context's next frame on
  another tile while the first tile is full, which needs three entries.
- Handler length. A handler may complete in any cycle after its header
  window is written, and it makes one state load and one store.
