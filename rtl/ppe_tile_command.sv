// ==========================================================================
// ppe_tile_command.sv
// Command queue, completions and store acknowledge counting
// ==========================================================================

module ppe_tile_command #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start_valid,
  input  logic [THREAD_W-1:0] start_thread,
  input  logic [4:0]          start_index,
  input  logic [7:0]          start_seq,
  input  logic [6:0]          start_cell,

  input  logic                push_valid,
  input  logic [THREAD_W-1:0] push_thread,
  input  logic [1:0]          push_op,
  input  logic [10:0]         push_length,
  output logic                command_full,

  input  logic                store_valid,
  input  logic [THREAD_W-1:0] store_thread,
  input  logic [THREADS-1:0]  ack_valid,
  output logic [THREADS-1:0]  store_full,

  input  logic                busy,
  output logic [THREADS-1:0]  thread_live,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [1:0]          cmd_op,
  output logic [7:0]          cmd_seq,
  output logic [6:0]          cmd_cell,
  output logic [10:0]         cmd_length,

  output logic                cmpl_valid,
  input  logic                cmpl_ready,
  output logic [4:0]          cmpl_index,
  output logic [THREAD_W-1:0] cmpl_thread,
  output logic                cmpl_idle
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = 2 + 8 + 7 + 11;

  logic [THREADS-1:0][4:0]         indexes;
  logic [THREADS-1:0][7:0]         seqs;
  logic [THREADS-1:0][6:0]         cells;
  logic [THREADS-1:0][2:0]         store_count;
  logic [THREADS-1:0]              stores_clear;
  logic [THREADS-1:0]              store_last;
  logic [THREADS-1:0]              stores_done;
  logic [THREADS-1:0]              pending;
  logic [THREADS-1:0]              waiting;
  logic [THREADS-1:0]              eligible;
  logic                            completion_load;
  logic [THREAD_W-1:0]             completion_thread;
  logic                            release_thread;

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][ENTRY_W-1:0]   entries;
  logic [ENTRY_W-1:0]              new_entry;
  logic                            pop;

  logic                            idle_next;

  // --------------------------------------------------------------------------
  // Dispatch tags
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_tag
    always_ff @(posedge clk) begin
      if (start_valid && (start_thread == THREAD_W'(t))) begin
        indexes[t] <= start_index;
        seqs[t]    <= start_seq;
        cells[t]   <= start_cell;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  // Entry 0 is the head and drives cmd_ directly. Entries shift down on a pop.
  assign new_entry    = {push_op, seqs[push_thread], cells[push_thread], push_length};
  assign pop          = entry_valid[0] && cmd_ready;
  assign command_full = entry_valid[DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (push_valid && !pop) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end else if (pop && !push_valid) begin
      entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               shift_in;
    logic               push_here;
    logic [ENTRY_W-1:0] above;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_in = pop && entry_valid[i + 1];
      assign above    = entries[i + 1];
    end else begin : g_last
      assign shift_in = 1'b0;
      assign above    = new_entry;
    end

    if (i == 0) begin : g_head
      assign push_here = push_valid && (pop ? !entry_valid[1] : !entry_valid[0]);
    end else if (i < DEPTH - 1) begin : g_middle
      assign push_here = push_valid && (pop ? (entry_valid[i] && !entry_valid[i + 1])
                                            : (entry_valid[i - 1] && !entry_valid[i]));
    end else begin : g_tail
      assign push_here = push_valid && !pop && entry_valid[i - 1] && !entry_valid[i];
    end

    always_ff @(posedge clk) begin
      if (shift_in || push_here) begin
        entries[i] <= shift_in ? above : new_entry;
      end
    end
  end

  assign cmd_valid = entry_valid[0];
  assign {cmd_op, cmd_seq, cmd_cell, cmd_length} = entries[0];

  // --------------------------------------------------------------------------
  // Store acknowledge counters
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_count
    logic increment;
    logic decrement;

    assign increment = store_valid && (store_thread == THREAD_W'(t));
    assign decrement = ack_valid[t];

    // Zero and one are kept as flags beside the count, so the completion
    // path starts at a register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_count[t]  <= 3'd0;
        stores_clear[t] <= 1'b1;
        store_last[t]   <= 1'b0;
      end else if (increment != decrement) begin
        store_count[t]  <= increment ? store_count[t] + 3'd1 : store_count[t] - 3'd1;
        stores_clear[t] <= decrement && store_last[t];
        store_last[t]   <= increment ? stores_clear[t] : (store_count[t] == 3'd2);
      end
    end

    assign store_full[t] = store_count[t] == 3'd7;

    // The last acknowledgement counts in the cycle in which it is captured,
    // so a store just before the command does not hold its completion. A
    // waiting thread issues no store, so the count cannot rise in that cycle.
    assign stores_done[t] = stores_clear[t] || (store_last[t] && decrement);

    // Flags agree with the count
    assert property (@(posedge clk) disable iff (!rst_n)
      (stores_clear[t] == (store_count[t] == 3'd0)) && (store_last[t] == (store_count[t] == 3'd1)));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(decrement && stores_clear[t]));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(increment && waiting[t]));
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  // A command in M may load the completion register in its own cycle
  always_comb begin
    waiting = pending;
    if (push_valid) begin
      waiting[push_thread] = 1'b1;
    end
  end

  assign eligible        = waiting & stores_done;
  assign completion_load = !cmpl_valid && (|eligible);
  assign release_thread  = cmpl_valid && cmpl_ready;

  always_comb begin
    completion_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (eligible[t]) begin
        completion_thread = THREAD_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        pending[t] <= waiting[t] && !(completion_load && (completion_thread == THREAD_W'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
    end else if (release_thread) begin
      cmpl_valid <= 1'b0;
    end else if (completion_load) begin
      cmpl_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      cmpl_thread <= completion_thread;
      cmpl_index  <= indexes[completion_thread];
    end
  end

  // --------------------------------------------------------------------------
  // Thread ownership and idle
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_live
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        thread_live[t] <= 1'b0;
      end else if (start_valid && (start_thread == THREAD_W'(t))) begin
        thread_live[t] <= 1'b1;
      end else if (release_thread && (cmpl_thread == THREAD_W'(t))) begin
        thread_live[t] <= 1'b0;
      end
    end
  end

  assign idle_next = !(|thread_live)
                  && !(|pending)
                  && !cmpl_valid
                  && !entry_valid[0]
                  && (&stores_clear)
                  && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_idle <= 1'b1;
    end else begin
      cmpl_idle <= idle_next;
    end
  end

endmodule
