.. ==========================================================================
.. interface.rst
.. Ports, registers and handler view of Batture-PPE
.. ==========================================================================

==========================
Batture-PPE interface
==========================

1 Overview
==========

Batture-PPE receives Ethernet frames on a 128-bit AXI4-Stream slave, runs
one handler on each frame and sends forwarded and delivered frames out on a
128-bit AXI4-Stream master. Handlers are RV32E programs loaded by the host
over AXI4-Lite. This document gives every port and host-visible register of
``ppe_top``, the ports of ``ppe_tile``, and the handler's view of its tile.
Wherever two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

2 Top-level ports
=================

2.1 Port list
-------------

Table 1 lists the ports of ``ppe_top``. Directions are seen from the design.

====================  =====  ====  =========  ==========================================
Port                  Dir    Bits  Clock      Function
====================  =====  ====  =========  ==========================================
clk                   in     1     n/a        Core clock, 900 MHz (scan clock in shift)
rst_n                 in     1     async      Core reset, active low
axil_rst_n            in     1     async      AXI4-Lite reset, active low
lite_phase            out    1     core_clk   High in each core cycle that ends on a
                                              lite_clk rising edge
s_axis_tdata          in     128   core_clk   Ingress data, byte k on bits 8k+7:8k
s_axis_tkeep          in     16    core_clk   Ingress byte enables
s_axis_tlast          in     1     core_clk   Last beat of a frame
s_axis_tvalid         in     1     core_clk   Ingress valid
s_axis_tready         out    1     core_clk   Ingress ready
m_axis_tdata          out    128   core_clk   Egress data
m_axis_tkeep          out    16    core_clk   Egress byte enables
m_axis_tlast          out    1     core_clk   Last beat of a frame
m_axis_tdest          out    1     core_clk   0 forward, 1 deliver to host
m_axis_tvalid         out    1     core_clk   Egress valid
m_axis_tready         in     1     core_clk   Egress ready
s_axil_awaddr         in     16    lite_clk   Write address (byte)
s_axil_awvalid        in     1     lite_clk
s_axil_awready        out    1     lite_clk
s_axil_wdata          in     32    lite_clk
s_axil_wstrb          in     4     lite_clk   Ignored, every write is a whole word
s_axil_wvalid         in     1     lite_clk
s_axil_wready         out    1     lite_clk
s_axil_bresp          out    2     lite_clk   0 OKAY, 2 SLVERR
s_axil_bvalid         out    1     lite_clk
s_axil_bready         in     1     lite_clk
s_axil_araddr         in     16    lite_clk   Read address (byte)
s_axil_arvalid        in     1     lite_clk
s_axil_arready        out    1     lite_clk
s_axil_rdata          out    32    lite_clk
s_axil_rresp          out    2     lite_clk   0 OKAY, 2 SLVERR
s_axil_rvalid         out    1     lite_clk
s_axil_rready         in     1     lite_clk
scan_en               in     1     scan_clk   Scan shift enable, 0 in func
test_mode             in     1     scan_clk   Test mode, 0 in func
scan_in               in     9     scan_clk   Chain k in 0..7 passes tile k, chain 8
                                              holds the top's own registers
scan_out              out    9     scan_clk   Chain outputs
====================  =====  ====  =========  ==========================================

In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread. The chains
are stitched after placement. ``scan_en`` and ``test_mode`` must be 0 in
functional operation.

2.2 Clocks
----------

Table 2 lists the clocks.

==========  =====  ===========================================  ========
Clock       Mode   Source                                       Period
==========  =====  ===========================================  ========
core_clk    func   Port ``clk``                                 1.111 ns
lite_clk    func   Divider clock gate in ``ppe_clkrst``         2.222 ns
scan_clk    shift  Port ``clk``                                 10 ns
==========  =====  ===========================================  ========

``lite_clk`` passes every second ``core_clk`` pulse, so its high phase is
one half core period and its rising edges coincide with core rising edges.
The two clocks are synchronous and every path between them is timed.

The divider is held in its no-pulse state while the internal core reset is
asserted, so ``lite_clk`` stops during ``rst_n``. That period lengthens, and
no period ever shortens. The phase after every ``rst_n`` release is fixed.
``lite_clk`` first rises on the fourth ``core_clk`` rising edge after
``rst_n`` rises, two edges after the internal release, and on every second
edge after that.
``lite_phase`` is high in exactly the core cycles that end on a ``lite_clk``
rising edge, so a host master on ``clk`` can sample and drive AXI4-Lite on
those edges.

2.3 Resets
----------

Both resets are asynchronous inputs, each with its own two-stage
synchronizer. Every other register uses a synchronous reset. In
``test_mode`` both synchronizers are bypassed.

Table 3 gives each reset's effect and minimum length.

===========  ===============  =================================================
Reset        Minimum length   Effect when asserted alone
===========  ===============  =================================================
rst_n        16 core cycles   Clears ingress, dispatcher, state arbiter, egress,
                              control registers, counters and all tiles. Forces
                              every tile clock on. Holds s_axis_tready,
                              m_axis_tvalid, m_axis_tlast and m_axis_tdest
                              low. lite_clk stops. The AXI4-Lite slave
                              starts no access in the core domain, and an
                              outstanding access is answered after the
                              release.
axil_rst_n   8 lite cycles    Clears the AXI4-Lite slave. An access already
             (16 core)        handed to the core domain completes there whole,
                              and its response is discarded. The slave keeps
                              awready, wready and arready low until the core
                              domain reports that no access is outstanding.
===========  ===============  =================================================

The lengths cover the two synchronizer stages, one cycle of synchronous
clear and the core domain's reset of every tile (all tile clocks are forced
on). Asserted together, both resets need 16 core cycles, because lite_clk
stops during ``rst_n``.
SRAM contents, the code stores and message state are not cleared by either
reset. Neither reset cuts a frame cleanly on the stream ports, so
``rst_n`` must also reset both AXI4-Stream partners.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the internal core
reset is asserted. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low while the internal lite reset is asserted,
from the cycle in which ``axil_rst_n`` falls.

``rst_n`` moves the AXI4-Lite readies only at lite_clk edges, so the host
and the slave see the same handshake at every edge. While lite_clk is
stopped, the readies keep the value that they took at the last edge before
it stopped, which may be high, and no transfer takes place. Counting the
lite_clk edges from the restart after the release, the slave behaves as
follows:

- An access that is outstanding when ``rst_n`` is asserted is answered with
  SLVERR, or with its normal response if the core domain finished it before
  the reset. This includes an access taken at the last edge before lite_clk
  stops.
- A handshake at the first edge takes an access that was offered before the
  reset. It is answered with SLVERR.
- The SLVERR response is raised at the first or the second edge and stays
  valid until the host takes it.
- The readies are low at the second and third edges. A new access can be
  taken from the fourth edge.

``lite_phase`` is low from the first clock edge of ``rst_n`` and follows
the divider from the release.
Every other valid, ready, last, destination and response
output is defined from the first clock edge of ``rst_n``. Data outputs
are defined only while their valid is high.

3 Frames
========

3.1 Ingress
-----------

A frame is 1 to 1,536 bytes. Every beat but the last carries 16 bytes
(``s_axis_tkeep`` all ones). The last beat carries 1 to 16 bytes from lane
0 upwards. The frame length is 16 times the number of full beats plus the
ones in the last ``tkeep``.

The transport header starts at frame byte 14. Its first 32 bytes (frame
bytes 14 to 45) form the frame's header window. The message ID is the
16-bit big-endian field in header bytes 0 and 1 (frame bytes 14 and 15).
Its low 9 bits are the context index. Window bytes past the end of a frame
shorter than 46 bytes are undefined. A frame shorter than 16 bytes therefore
has an undefined context index, and its order against every other frame is
free.

``s_axis_tready`` is lowered only between frames, and only for these
reasons:

- fewer than 12 cells are free
- the header queue is full
- ``CTRL.ENABLE`` is 0
- the core is in reset
- the previous cycle transferred the last beat of a frame of 4m + 1 beats
  (1 to 16, 65 to 80 or 129 to 144 bytes, and so on) or of a frame longer
  than 1,536 bytes

The last reason lowers ``s_axis_tready`` for exactly one cycle, after which
it follows the others again. Frames of 64 bytes and more are still taken at
line rate. Once the first beat of a frame is taken, every
later beat of that frame is taken at the rate that the source offers.

A frame longer than 1,536 bytes is written up to its 1,536th byte, dropped
at its last beat, its cells freed and ``OVERSIZE_FRAMES`` incremented. No
handler sees it.

3.2 Egress
----------

A frame leaves on ``m_axis_`` with the bytes and length it arrived with.
``m_axis_tdest`` is 0 for a forward command and 1 for a deliver command, and
is constant within a frame. A dropped frame does not appear.
``m_axis_tvalid`` stays high from the first beat of a frame to its last
whenever the payload read keeps up, but a gap in mid-frame is allowed.

3.3 Ordering
------------

Frames with the same context index are handled one at a time, in arrival
order, and leave in arrival order. Frames with different context indexes
can be handled and can leave in any order. Two message IDs that share a
context index (such as 0x0005 and 0x0205) are ordered as one message.

Table 4 gives the outcome where requests meet on one resource.

===============================================  =================================================
Requests that meet                               Outcome
===============================================  =================================================
Completion and arriving header on one            The completion is applied first, the match sees
ordering entry in one cycle                      the updated entry. If the completion frees the
                                                 entry, the header allocates a new one.
Host access and tile access on one context row   Served in the order the arbiter accepts them.
                                                 In one cycle the order is free (round robin).
                                                 Each access is whole: a store never loses the
                                                 other word of the row.
Header read, ingress write and egress read on    Served in that priority. The ingress write
one payload bank                                 waits in the 4-beat write buffer, the egress
                                                 read waits in its pipeline. Neither loses data.
Host code write and fetch on one code store      The write takes the cycle and fetch pauses for
                                                 it. A fetch of the word being written returns
                                                 the old or the new word (order free).
Store and later load of one context from         The load returns the stored value whenever the
different tiles                                  load's handler was dispatched after the store's
                                                 handler completed.
Two frames of one context from different         Egress sends them in dispatch order.
tiles in the command queues
===============================================  =================================================

4 Handler view
==============

4.1 Threads
-----------

Each tile runs ``THREADS`` = 4 hardware threads. A thread is dispatched one
frame at a time. It starts at code word 0 with its header window loaded and
runs until it issues its command. Registers x1 to x15 keep their values
from the thread's previous handler and are undefined after reset, so a
handler must write a register before reading it. x0 reads as zero.

4.2 Instruction set
-------------------

The tile executes the RV32E base integer instruction set: LUI, AUIPC, JAL,
JALR, BEQ, BNE, BLT, BGE, BLTU, BGEU, LB, LH, LW, LBU, LHU, SB, SH, SW,
ADDI, SLTI, SLTIU, XORI, ORI, ANDI, SLLI, SRLI, SRAI, ADD, SUB, SLL, SLT,
SLTU, XOR, SRL, SRA, OR and AND. FENCE (funct3 000, any other fields)
executes as a no-op. The program counter holds a word address of 8 bits and
wraps modulo 256 words. Jump and branch targets are taken modulo 1 KB, and
bits 1:0 of a target are ignored. The link value of JAL and JALR is the
byte address of the next word modulo 1 KB, so a jump at word 255 links 0.
ECALL, EBREAK, FENCE.I, an instruction that names x16 to x31 and every other
encoding are illegal: the handler ends at once with the command code 3
(illegal), and the frame is dropped.

4.3 Data address map
--------------------

Loads and stores use the low 12 bits of the effective address. Table 5
gives the map.

================  ===========  ================================================
Byte address      Access       Content
================  ===========  ================================================
0x000 to 0x01F    load         Header window, byte i = frame byte 14 + i,
                               little-endian words as in RISC-V
0x020 to 0x023    load         Frame length in bytes
0x024 to 0x027    load         Context index
0x100 to 0x103    load, store  Message state word 0 (context bits 31:0)
0x104 to 0x107    load, store  Message state word 1 (context bits 63:32)
0x200 to 0x203    store        Command: bits 1:0 of the stored register are
                               the operation
other             load         Reads 0
other             store        Ignored
================  ===========  ================================================

Loads from the header window and the descriptor words take the usual
alignment rules of RV32 with the low address bits. A misaligned LW reads
the aligned word below, and a misaligned LH reads the halfword of that word
that address bit 1 selects (LH at 0x005 reads bytes 4 and 5). A load from
message state reads the whole word, then extracts bytes or halfwords as the
load type says. A store of any width in 0x100 to 0x107 writes the whole
register into the word that address bit 2 selects.

A state load stalls its thread until the word is written to its
destination register. Other threads keep issuing. A state store is posted.

4.4 Commands
------------

A store of any width (SB, SH or SW) to 0x200 to 0x203 ends the handler.
Table 6 gives the operations. A handler that stores code 3 itself is
treated as illegal: its frame is dropped and counted in ``ILLEGAL_FRAMES``.

====  ==========  ==============================================
Code  Name        Effect
====  ==========  ==============================================
0     FORWARD     Frame leaves on m_axis with tdest 0
1     DELIVER     Frame leaves on m_axis with tdest 1
2     DROP        Frame is discarded, its cells are freed
3     ILLEGAL     Issued by the tile on an illegal instruction,
                  frame discarded and ``ILLEGAL_FRAMES`` counted
====  ==========  ==============================================

A handler's next frame of the same context is dispatched only after the
completion, and sees every state store of the completed handler.

5 Host registers
================

5.1 Access rules
----------------

The AXI4-Lite slave takes one access at a time. It accepts a write when
``s_axil_awvalid`` and ``s_axil_wvalid`` are both high, raising
``awready`` and ``wready`` together. In each lite cycle in which the slave
is free, it takes a write if one is offered and otherwise a read, and the
matching ready signals rise in the next lite cycle. Writes are acknowledged
only after they are done in the core domain. Accesses to unmapped
addresses, reads of write-only regions and writes to read-only registers
answer SLVERR and change nothing. A register address must match exactly,
so an unaligned register address is unmapped. In the CODE, CODE_ALL and
STATE regions the address bits below the word are ignored. CTRL bits other
than bit 0 are ignored on write and read as 0, and the unnamed STATUS bits
read as 0. A write answered with SLVERR because ``rst_n`` was asserted
during it may or may not have taken effect. Such a write can take effect
in the first cycles after the release, before the slave accepts another
access.

5.2 Address map
---------------

Table 7 gives the host address map (byte addresses).

===============  ======  =====================  ================================================
Address          Access  Name                   Content
===============  ======  =====================  ================================================
0x0000           R       ID                     0x50504531
0x0004           RW      CTRL                   Bit 0 ENABLE (reset 0). Ingress takes frames
                                                while it is 1. Clearing it stops ingress at
                                                the next frame boundary, and frames already
                                                taken are handled and sent as their commands
                                                say.
0x0008           R       STATUS                 Bit 0 IDLE, bits 15:8 free cells (0 to 128),
                                                bits 21:16 live ordering entries (0 to 32).
                                                A frame's cells count as free once egress has
                                                read them from the banks, before the frame
                                                has left.
0x0010           R       RX_FRAMES              Frames taken by ingress, oversize included
0x0014           R       FORWARD_FRAMES         Frames sent with tdest 0
0x0018           R       DELIVER_FRAMES         Frames sent with tdest 1
0x001C           R       DROP_FRAMES            Frames dropped by a DROP command
0x0020           R       OVERSIZE_FRAMES        Frames over 1,536 bytes
0x0024           R       ILLEGAL_FRAMES         Handlers ended by an illegal instruction
0x2000-0x3FFF    W       CODE                   Code word addr[9:2] of tile addr[12:10]
0x4000-0x43FF    W       CODE_ALL               Code word addr[9:2] of every tile
0x8000-0x8FFF    RW      STATE                  Context addr[11:3], word addr[2]
===============  ======  =====================  ================================================

Counters are 32 bits, wrap, and are cleared by ``rst_n`` alone.
RX_FRAMES and OVERSIZE_FRAMES count at a frame's last beat into ingress,
and FORWARD_FRAMES and DELIVER_FRAMES at its last beat out. DROP_FRAMES
and ILLEGAL_FRAMES count when egress starts the command, which is after
every command that egress took before it has started. STATUS.IDLE
is 1 when no frame is in the buffer, no ordering entry is live and egress
holds no frame. A STATE write takes effect as one access in the order of
section 3.3 and is acknowledged once the row is written. CODE writes to a
stopped tile start its clock for the write.

6 Tile ports
============

Table 8 lists the ports of ``ppe_tile`` at ``THREADS`` = 4. Outputs are
driven from registers. West-edge inputs, the state response included, are
captured in the tile's first register stage.

==================  =====  ====  ====  =======================================================
Port                Dir    Bits  Edge  Function
==================  =====  ====  ====  =======================================================
clk                 in     1     W     Tile clock, gated at the top
rst_n               in     1     W     Synchronous reset, active low
scan_en             in     1     W     Scan enable
test_mode           in     1     W     Test mode
scan_in             in     1     W     Scan chain input
scan_out            out    1     W     Scan chain output (tied low in RTL)
disp_valid          in     1     W     Dispatch to this tile (per-tile select)
disp_thread         in     2     W     Thread to start, which is free
disp_index          in     5     W     Ordering-table index, returned on completion
disp_seq            in     8     W     Dispatch sequence number, returned on cmd
disp_context        in     9     W     Context index
disp_cell           in     7     W     First cell of the frame
disp_length         in     11    W     Frame length in bytes
disp_header         in     256   W     Header window, byte i on bits 8i+7:8i
code_we             in     1     W     Code write to this tile (per-tile select)
code_addr           in     8     W     Code word address
code_data           in     32    W     Code word
state_req_valid     out    1     W     State request
state_req_ready     in     1     W     State request taken by the top
state_req_write     out    1     W     1 store, 0 load
state_req_thread    out    2     W     Requesting thread
state_req_word      out    1     W     Word of the context row
state_req_data      out    32    W     Store data
state_rsp_valid     in     1     W     Load response for this tile
state_rsp_thread    in     2     W     Thread of the response
state_rsp_data      in     32    W     Loaded word
state_ack_valid     in     1     W     A store of this tile was accepted by the arbiter
state_ack_thread    in     2     W     Thread of that store
cmd_valid           out    1     E     Command queue head valid
cmd_ready           in     1     E     Egress takes the head
cmd_op              out    2     E     Operation (Table 6)
cmd_seq             out    8     E     Dispatch sequence number
cmd_cell            out    7     E     First cell
cmd_length          out    11    E     Frame length
cmpl_valid          out    1     E     Completion
cmpl_ready          in     1     E     Dispatcher takes the completion
cmpl_index          out    5     E     Ordering-table index
cmpl_thread         out    2     E     Thread that completed
cmpl_idle           out    1     E     No live thread, no queued command or completion,
                                       no outstanding state request
==================  =====  ====  ====  =======================================================

Valid and ready follow the AXI rule: a valid, once raised, holds its
payload until the cycle in which ready is high. ``disp_valid``,
``code_we``, ``state_rsp_valid`` and ``state_ack_valid`` are one-cycle
strobes with no ready.

6.1 Tile protocol rules
-----------------------

- The top dispatches only to a free thread. A thread is free from reset
  and again from the cycle its completion is taken.
- A completion is presented only after every store of its thread has been
  acknowledged on ``state_ack_``. The command enters the queue at the
  same time as the completion is loaded, and the queue holds 4 commands.
  A handler whose command finds the queue full stalls until a slot frees.
- Completions are taken one at a time. A tile may hold several.
- The tile sends each thread's state requests in that thread's program
  order, and the order across threads is free. The arbiter accepts one
  tile's requests in the order sent. A thread has at most one load
  outstanding. A response or acknowledgement may come any number of cycles
  after its request is taken, one at the least. Responses carry their
  thread and may return to one tile in any order across threads.
- ``cmpl_idle`` is registered. The top stops the tile's clock only while
  ``cmpl_idle`` is 1 and no dispatch, code write, response or
  acknowledgement for the tile is on its way.
