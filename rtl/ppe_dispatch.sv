// ==========================================================================
// ppe_dispatch.sv
// Frame dispatcher with ordering, completions and tile clocks
// ==========================================================================

module ppe_dispatch
  import ppe_pkg::*;
#(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        hdr_valid,
  output logic                        hdr_ready,
  input  logic [CONTEXT_W-1:0]        hdr_context,
  input  logic [CELL_W-1:0]           hdr_cell,
  input  logic [LENGTH_W-1:0]         hdr_length,
  input  logic [HEADER_W-1:0]         hdr_header,

  output logic                        hrd_valid,
  output logic [CELL_W-1:0]           hrd_cell,
  // Beats 0 to 2 carry frame bytes 0 to 47, and the window is bytes 14 to 45
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3*BEAT_W-1:0]         hrd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [TILES-1:0]            disp_valid,
  output logic [THREAD_W-1:0]         disp_thread,
  output logic [INDEX_W-1:0]          disp_index,
  output logic [SEQ_W-1:0]            disp_seq,
  output logic [CONTEXT_W-1:0]        disp_context,
  output logic [CELL_W-1:0]           disp_cell,
  output logic [LENGTH_W-1:0]         disp_length,
  output logic [HEADER_W-1:0]         disp_header,

  input  logic [TILES-1:0]            cmpl_valid,
  output logic [TILES-1:0]            cmpl_ready,
  input  logic [TILES*INDEX_W-1:0]    cmpl_index,
  input  logic [TILES*THREAD_W-1:0]   cmpl_thread,
  input  logic [TILES-1:0]            cmpl_idle,

  input  logic                        take_valid,
  input  logic [SEQ_W-1:0]            take_seq,

  output logic [TILES-1:0]            tile_clock_enable,
  output logic [INDEX_W:0]            live_entries,
  output logic                        idle
);

  localparam int CMPL_W = INDEX_W + THREAD_W;

  // ------------------------------------------------------------------------
  // Completion input slices
  // ------------------------------------------------------------------------

  logic [TILES-1:0]               slice_valid;
  logic [TILES-1:0]               slice_ready;
  logic [TILES-1:0][INDEX_W-1:0]  slice_index;
  logic [TILES-1:0][THREAD_W-1:0] slice_thread;

  for (genvar t = 0; t < TILES; t++) begin : g_cmpl
    ppe_slice #(
      .WIDTH (CMPL_W)
    ) u_cmpl_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cmpl_valid[t]),
      .in_ready  (cmpl_ready[t]),
      .in_data   ({cmpl_index[t*INDEX_W +: INDEX_W], cmpl_thread[t*THREAD_W +: THREAD_W]}),
      .out_valid (slice_valid[t]),
      .out_ready (slice_ready[t]),
      .out_data  ({slice_index[t], slice_thread[t]})
    );
  end

  // ------------------------------------------------------------------------
  // Completion pick, cycle 2
  // ------------------------------------------------------------------------

  logic [TILES-1:0]    after_last;
  logic [TILES-1:0]    masked;
  logic [TILES-1:0]    candidates;
  logic [TILES-1:0]    cand;
  logic [TILES-1:0]    slice_deferred;
  logic                cand_valid;
  logic                cand_deferred;
  logic [INDEX_W-1:0]  cand_index;
  logic [THREAD_W-1:0] cand_thread;
  logic [TILE_W-1:0]   cand_tile;
  logic [ENTRIES-1:0]  deferred;
  logic                pop_block;
  logic                take;
  logic                pop;
  logic                release_thread;
  logic                room_one;
  logic                room_two;
  logic                read_valid;

  assign masked     = slice_valid & after_last;
  assign candidates = (|masked) ? masked : slice_valid;
  assign cand       = candidates & ~(candidates - TILES'(1));
  assign cand_valid = |slice_valid;

  always_comb begin
    cand_index  = '0;
    cand_thread = '0;
    cand_tile   = '0;
    for (int t = 0; t < TILES; t++) begin
      slice_deferred[t] = deferred[slice_index[t]];
      cand_index        = cand_index | ({INDEX_W{cand[t]}} & slice_index[t]);
      cand_thread       = cand_thread | ({THREAD_W{cand[t]}} & slice_thread[t]);
      cand_tile         = cand_tile | ({TILE_W{cand[t]}} & TILE_W'(t));
    end
  end

  // A completion that pops a deferred frame waits while the previous cycle
  // popped one or while the sequence window has no room. The pick then
  // holds, so the pointer does not move.
  assign cand_deferred  = |(cand & slice_deferred);
  assign pop_block      = read_valid || !room_one;
  assign take           = cand_valid && !(cand_deferred && pop_block);
  assign pop            = take && cand_deferred;
  assign release_thread = take && !cand_deferred;
  assign slice_ready    = cand & {TILES{take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (take) begin
      after_last <= ~({cand[TILES-2:0], 1'b0} - TILES'(1));
    end
  end

  // ------------------------------------------------------------------------
  // Header register
  // ------------------------------------------------------------------------

  logic                 head_valid;
  logic [CONTEXT_W-1:0] head_context;
  logic [CELL_W-1:0]    head_cell;
  logic [LENGTH_W-1:0]  head_length;
  logic [HEADER_W-1:0]  head_header;
  logic                 head_load;
  logic                 head_take;
  logic                 head_valid_next;

  // hdr_ready is registered, so one record is taken every second cycle
  assign head_load       = hdr_valid && hdr_ready;
  assign head_valid_next = head_load || (head_valid && !head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      hdr_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      hdr_ready  <= !head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_context <= hdr_context;
      head_cell    <= hdr_cell;
      head_length  <= hdr_length;
      head_header  <= hdr_header;
    end
  end

  // ------------------------------------------------------------------------
  // Thread table
  // ------------------------------------------------------------------------

  logic [TILES*THREADS-1:0]       busy;
  logic [TILES-1:0]               tile_free;
  logic [TILES-1:0]               new_tile_select;
  logic [TILES-1:0][THREAD_W-1:0] lowest_thread;
  logic [TILE_W-1:0]              new_tile;
  logic [THREAD_W-1:0]            new_thread;
  logic                           thread_free;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_free[t]     = !(&busy[t*THREADS +: THREADS]);
      lowest_thread[t] = '0;
      for (int h = THREADS - 1; h >= 0; h--) begin
        if (!busy[t*THREADS+h]) lowest_thread[t] = THREAD_W'(h);
      end
    end
  end

  assign new_tile_select = tile_free & ~(tile_free - TILES'(1));
  assign thread_free     = |tile_free;

  always_comb begin
    new_tile   = '0;
    new_thread = '0;
    for (int t = 0; t < TILES; t++) begin
      new_tile   = new_tile | ({TILE_W{new_tile_select[t]}} & TILE_W'(t));
      new_thread = new_thread | ({THREAD_W{new_tile_select[t]}} & lowest_thread[t]);
    end
  end

  // ------------------------------------------------------------------------
  // Ordering table and sequence window
  // ------------------------------------------------------------------------

  logic                 new_go;
  logic [INDEX_W-1:0]   new_index;
  logic                 miss_ok;
  logic [CELL_W-1:0]    pop_cell;
  logic [INDEX_W-1:0]   pop_slot;
  logic                 pop_more;
  logic [CONTEXT_W-1:0] read_context;
  logic [LENGTH_W-1:0]  read_length;
  logic [SEQ_W-1:0]     next_seq;
  logic [SEQ_W-1:0]     new_seq;
  logic                 assemble_valid;

  // A deferred frame owns the dispatch register in cycle 4, so a new frame
  // that would meet it waits one cycle.
  assign miss_ok = thread_free && !assemble_valid && (pop ? room_two : room_one);

  // Numbers are reserved at the decision, the pop first. A pop and a new
  // frame in one cycle take next_seq and next_seq + 1.
  assign new_seq = next_seq + SEQ_W'(pop);

  logic [TILES-1:0]    read_tile_select;
  logic [THREAD_W-1:0] read_thread;
  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W-1:0]  read_slot;
  logic                read_more;
  logic [SEQ_W-1:0]    read_seq;
  logic [CELL_W-1:0]   read_cell;

  ppe_dispatch_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (head_load),
    .load_context (hdr_context),
    .head_valid   (head_valid),
    .head_context (head_context),
    .head_cell    (head_cell),
    .head_length  (head_length),
    .miss_ok      (miss_ok),
    .head_take    (head_take),
    .new_go       (new_go),
    .new_index    (new_index),
    .cand         (cand),
    .slice_index  (slice_index),
    .cand_valid   (cand_valid),
    .cand_index   (cand_index),
    .pop          (pop),
    .deferred     (deferred),
    .pop_cell     (pop_cell),
    .pop_slot     (pop_slot),
    .pop_more     (pop_more),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .read_slot    (read_slot),
    .read_more    (read_more),
    .read_context (read_context),
    .read_length  (read_length),
    .live_count   (live_entries)
  );

  ppe_dispatch_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .take_valid  (take_valid),
    .take_seq    (take_seq),
    .reserve_pop (pop),
    .reserve_new (new_go),
    .next_seq    (next_seq),
    .room_one    (room_one),
    .room_two    (room_two)
  );

  // Thread state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int h = 0; h < THREADS; h++) begin
          if (new_go && new_tile == TILE_W'(t) && new_thread == THREAD_W'(h)) begin
            busy[t*THREADS+h] <= 1'b1;
          end else if (release_thread && cand[t] && cand_thread == THREAD_W'(h)) begin
            busy[t*THREADS+h] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Deferred frame, cycles 3 and 4
  // ------------------------------------------------------------------------

  assign hrd_valid = pop;
  assign hrd_cell  = pop_cell;

  logic [TILES-1:0]     assemble_tile_select;
  logic [THREAD_W-1:0]  assemble_thread;
  logic [INDEX_W-1:0]   assemble_index;
  logic [SEQ_W-1:0]     assemble_seq;
  logic [CELL_W-1:0]    assemble_cell;
  logic [CONTEXT_W-1:0] assemble_context;
  logic [LENGTH_W-1:0]  assemble_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      assemble_valid <= 1'b0;
    end else begin
      read_valid     <= pop;
      assemble_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_tile_select <= cand;
      read_thread      <= cand_thread;
      read_index       <= cand_index;
      read_slot        <= pop_slot;
      read_more        <= pop_more;
      read_seq         <= next_seq;
      read_cell        <= pop_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      assemble_tile_select <= read_tile_select;
      assemble_thread      <= read_thread;
      assemble_index       <= read_index;
      assemble_seq         <= read_seq;
      assemble_cell        <= read_cell;
      assemble_context     <= read_context;
      assemble_length      <= read_length;
    end
  end

  // ------------------------------------------------------------------------
  // Dispatch register
  // ------------------------------------------------------------------------

  logic [TILES-1:0] disp_valid_next;
  logic             disp_load;

  always_comb begin
    disp_valid_next = '0;
    if (assemble_valid) begin
      disp_valid_next = assemble_tile_select;
    end else if (new_go) begin
      disp_valid_next = new_tile_select;
    end
  end

  // The payload loads for any waiting header, so the match result only
  // reaches the strobes.
  assign disp_load = assemble_valid || head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= disp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_load) begin
      if (assemble_valid) begin
        disp_thread  <= assemble_thread;
        disp_index   <= assemble_index;
        disp_seq     <= assemble_seq;
        disp_context <= assemble_context;
        disp_cell    <= assemble_cell;
        disp_length  <= assemble_length;
        disp_header  <= hrd_data[HEADER_OFFSET*8 +: HEADER_W];
      end else begin
        disp_thread  <= new_thread;
        disp_index   <= new_index;
        disp_seq     <= new_seq;
        disp_context <= head_context;
        disp_cell    <= head_cell;
        disp_length  <= head_length;
        disp_header  <= head_header;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tile clock enables and status
  // ------------------------------------------------------------------------

  logic [TILES-1:0] tile_idle;
  logic [TILES-1:0] tile_live;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_live[t] = |busy[t*THREADS +: THREADS];
    end
  end

  // The enable rises with disp_valid, one cycle before the dispatch leaves
  // the column register, so the gate passes the edge that captures it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle         <= '0;
      tile_clock_enable <= '0;
      idle              <= 1'b0;
    end else begin
      tile_idle         <= cmpl_idle;
      tile_clock_enable <= disp_valid_next | tile_live | ~tile_idle;
      idle              <= live_entries == '0 && !head_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Completion loop: taken in cycle 2, dispatch register loaded in cycle 4,
  // on the bus in cycle 5
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(pop, 3) || (disp_valid == $past(cand, 3) && disp_thread == $past(cand_thread, 3)
      && disp_index == $past(cand_index, 3)));

  // Thread ownership
  assert property (@(posedge clk) disable iff (!rst_n) !new_go || !busy[int'(new_tile)*THREADS + int'(new_thread)]);
  assert property (@(posedge clk) disable iff (!rst_n) !take || busy[int'(cand_tile)*THREADS + int'(cand_thread)]);
  assert property (@(posedge clk) disable iff (!rst_n) !$past(pop) || !pop);
  assert property (@(posedge clk) disable iff (!rst_n) (disp_valid & (disp_valid - 1'b1)) == '0);

endmodule
