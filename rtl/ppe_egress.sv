// ==========================================================================
// ppe_egress.sv
// Egress merge from tile commands to AXI4-Stream
// ==========================================================================

module ppe_egress
  import ppe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [TILES-1:0]          cmd_valid,
  output logic [TILES-1:0]          cmd_ready,
  input  logic [TILES*2-1:0]        cmd_op,
  input  logic [TILES*SEQ_W-1:0]    cmd_seq,
  input  logic [TILES*CELL_W-1:0]   cmd_cell,
  input  logic [TILES*LENGTH_W-1:0] cmd_length,

  output logic                      take_valid,
  output logic [SEQ_W-1:0]          take_seq,

  output logic                      rd_valid,
  output logic [1:0]                rd_bank,
  output logic [BANK_ROW_W-1:0]     rd_row,
  input  logic                      rd_grant,
  input  logic [BEAT_W-1:0]         rd_data,
  input  logic                      rd_data_valid,

  output logic [CELL_W-1:0]         link_cell,
  input  logic [CELL_W-1:0]         link_next,
  output logic                      free_valid,
  output logic [CELL_W-1:0]         free_cell,

  output logic [BEAT_W-1:0]         m_axis_tdata,
  output logic [KEEP_W-1:0]         m_axis_tkeep,
  output logic                      m_axis_tlast,
  output logic                      m_axis_tdest,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,

  output logic                      forward_frame,
  output logic                      deliver_frame,
  output logic                      drop_frame,
  output logic                      illegal_frame,
  output logic                      idle
);

  localparam int CMD_W      = 2 + SEQ_W + CELL_W + LENGTH_W;
  localparam int COUNT_W    = 8;
  localparam int BYTES_W    = 4;
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_W     = BEAT_W + 2 + BYTES_W;
  localparam int CREDITS    = FIFO_DEPTH + 1;
  localparam int CREDIT_W   = 4;
  localparam int REQUEST_W  = 2 + BANK_ROW_W + 1 + BYTES_W + 2;

  // Command heads
  logic [TILES-1:0]                 head_valid;
  logic [TILES-1:0]                 head_take;
  logic [TILES-1:0][1:0]            head_op;
  logic [TILES-1:0][SEQ_W-1:0]      head_seq;
  logic [TILES-1:0][CELL_W-1:0]     head_cell;
  logic [TILES-1:0][LENGTH_W-1:0]   head_length;
  logic [TILES-1:0]                 oldest;
  logic                             command_take;
  logic [1:0]                       chosen_op;
  logic [SEQ_W-1:0]                 chosen_seq;
  logic [CELL_W-1:0]                chosen_cell;
  logic [LENGTH_W-1:0]              chosen_length;

  // Taken command
  logic                             command_valid;
  logic [1:0]                       command_op;
  logic [CELL_W-1:0]                command_cell;
  logic [LENGTH_W-1:0]              command_length;
  logic                             command_read;
  logic [COUNT_W-1:0]               command_beats;
  logic [COUNT_W-1:0]               command_cells;

  // Chain walk
  logic                             walk_busy;
  logic                             walk_read;
  logic                             walk_dest;
  logic [CELL_W-1:0]                walk_cell;
  logic [2:0]                       walk_beat;
  logic [COUNT_W-1:0]               walk_remaining;
  logic [BYTES_W-1:0]               walk_last_bytes;
  logic [CELL_W-1:0]                next_cell;
  logic                             next_valid;
  logic                             walk_last;
  logic                             cell_end;
  logic                             read_step;
  logic                             drop_step;
  logic                             walk_step;
  logic                             walk_load;
  logic                             cell_change;

  // Read request and return
  logic                             read_ready;
  logic [REQUEST_W-1:0]             read_request;
  logic [REQUEST_W-1:0]             read_head;
  logic                             request_last;
  logic [BYTES_W-1:0]               request_bytes;
  logic                             request_dest;
  logic                             request_free;
  logic                             request_taken;
  logic                             flight_valid;
  logic                             flight_last;
  logic [BYTES_W-1:0]               flight_bytes;
  logic                             flight_dest;

  // Output
  logic [CREDIT_W-1:0]              reserved;
  logic                             credit;
  logic                             stream_take;
  logic                             output_load;
  logic [FIFO_W-1:0]                fifo_head;
  logic                             fifo_empty;
  logic                             fifo_full;
  logic [BYTES_W-1:0]               head_bytes;

  // --------------------------------------------------------------------------
  // Command slices
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    logic [CMD_W-1:0] slice_in;
    logic [CMD_W-1:0] slice_out;

    assign slice_in = {cmd_op[t*2 +: 2],
                       cmd_seq[t*SEQ_W +: SEQ_W],
                       cmd_cell[t*CELL_W +: CELL_W],
                       cmd_length[t*LENGTH_W +: LENGTH_W]};

    ppe_slice #(
      .WIDTH (CMD_W)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cmd_valid[t]),
      .in_ready  (cmd_ready[t]),
      .in_data   (slice_in),
      .out_valid (head_valid[t]),
      .out_ready (head_take[t]),
      .out_data  (slice_out)
    );

    assign head_op[t]     = slice_out[CMD_W-1 -: 2];
    assign head_seq[t]    = slice_out[CELL_W+LENGTH_W +: SEQ_W];
    assign head_cell[t]   = slice_out[LENGTH_W +: CELL_W];
    assign head_length[t] = slice_out[LENGTH_W-1:0];

  end

  // --------------------------------------------------------------------------
  // Oldest head
  // --------------------------------------------------------------------------

  ppe_egress_oldest #(
    .HEADS (TILES),
    .SEQ_W (SEQ_W)
  ) u_oldest (
    .valid  (head_valid),
    .seq    (head_seq),
    .oldest (oldest)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(|head_valid) || |oldest);

  // A head is taken only into an empty command register, which keeps the
  // walk out of the compare and slice timing path.
  assign command_take = !command_valid && |head_valid;
  assign head_take    = oldest & {TILES{!command_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      take_valid    <= 1'b0;
    end else begin
      if (command_take) begin
        command_valid <= 1'b1;
      end else if (walk_load) begin
        command_valid <= 1'b0;
      end
      take_valid <= command_take;
    end
  end

  always_comb begin
    chosen_op     = '0;
    chosen_seq    = '0;
    chosen_cell   = '0;
    chosen_length = '0;
    for (int t = 0; t < TILES; t++) begin
      chosen_op     = chosen_op | (head_op[t] & {2{oldest[t]}});
      chosen_seq    = chosen_seq | (head_seq[t] & {SEQ_W{oldest[t]}});
      chosen_cell   = chosen_cell | (head_cell[t] & {CELL_W{oldest[t]}});
      chosen_length = chosen_length | (head_length[t] & {LENGTH_W{oldest[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_op     <= chosen_op;
      take_seq       <= chosen_seq;
      command_cell   <= chosen_cell;
      command_length <= chosen_length;
    end
  end

  assign command_read  = command_op == OP_FORWARD || command_op == OP_DELIVER;
  assign command_beats = COUNT_W'((command_length + LENGTH_W'(15)) >> 4);
  assign command_cells = COUNT_W'((command_length + LENGTH_W'(127)) >> 7);

  // --------------------------------------------------------------------------
  // Chain walk
  // --------------------------------------------------------------------------

  // link_next is read from the ingress link table with no register between,
  // so it is captured alone in next_cell and used from the following cycle.
  assign link_cell = walk_cell;

  assign walk_last = walk_remaining[COUNT_W-1:1] == '0;
  assign cell_end  = walk_beat == 3'd7;

  // A drop frees cells only while no read waits, so the free port has one
  // source per cycle.
  assign read_step     = walk_busy && walk_read && credit && read_ready;
  assign drop_step     = walk_busy && !walk_read && !rd_valid
                      && (walk_last || next_valid);
  assign walk_step     = read_step || drop_step;
  assign walk_load     = command_valid && (!walk_busy || (walk_step && walk_last));
  assign cell_change   = walk_load || (walk_step && (cell_end || !walk_read));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (walk_load) begin
        walk_busy <= 1'b1;
      end else if (walk_step && walk_last) begin
        walk_busy <= 1'b0;
      end
      next_valid <= !cell_change;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_read       <= command_read;
      walk_dest       <= command_op[0];
      walk_cell       <= command_cell;
      walk_beat       <= '0;
      walk_remaining  <= command_read ? command_beats : command_cells;
      walk_last_bytes <= command_length[BYTES_W-1:0] - 1'b1;
    end else if (walk_step) begin
      walk_beat      <= walk_beat + 1'b1;
      walk_remaining <= walk_remaining - 1'b1;
      if (cell_end || !walk_read) begin
        walk_cell <= next_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_cell <= link_next;
    end
  end

  // A cell is read in eight steps, so its link is always captured in time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_step && cell_end && !walk_last && !next_valid));

  // --------------------------------------------------------------------------
  // Payload read
  // --------------------------------------------------------------------------

  // Beat b of a cell lies in bank b mod 4, row {cell, b[2]}. The request
  // waits in a slice, so the late grant from the payload only moves the
  // slice and never reaches the walk.
  assign read_request = {walk_beat[1:0],
                         walk_cell,
                         walk_beat[2],
                         walk_last,
                         walk_last ? walk_last_bytes : {BYTES_W{1'b1}},
                         walk_dest,
                         walk_last || cell_end};

  ppe_slice #(
    .WIDTH (REQUEST_W)
  ) u_read_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_step),
    .in_ready  (read_ready),
    .in_data   (read_request),
    .out_valid (rd_valid),
    .out_ready (rd_grant),
    .out_data  (read_head)
  );

  assign rd_bank       = read_head[REQUEST_W-1 -: 2];
  assign rd_row        = read_head[REQUEST_W-3 -: BANK_ROW_W];
  assign request_last  = read_head[BYTES_W+2];
  assign request_bytes = read_head[2 +: BYTES_W];
  assign request_dest  = read_head[1];
  assign request_free  = read_head[0];
  assign request_taken = rd_valid && rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      flight_last  <= request_last;
      flight_bytes <= request_bytes;
      flight_dest  <= request_dest;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) rd_data_valid == flight_valid);

  // --------------------------------------------------------------------------
  // Cell release
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= drop_step || (request_taken && request_free);
    end
  end

  always_ff @(posedge clk) begin
    if (drop_step) begin
      free_cell <= walk_cell;
    end else if (request_taken && request_free) begin
      free_cell <= rd_row[BANK_ROW_W-1:1];
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO and stream register
  // --------------------------------------------------------------------------

  // A beat is requested only when a FIFO place is reserved for it, counting
  // the stream register, so a stalled stream never overflows the FIFO.
  assign stream_take = m_axis_tvalid && m_axis_tready;
  assign credit      = reserved < CREDIT_W'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (read_step && !stream_take) begin
      reserved <= reserved + 1'b1;
    end else if (stream_take && !read_step) begin
      reserved <= reserved - 1'b1;
    end
  end

  assign output_load = !fifo_empty && (!m_axis_tvalid || m_axis_tready);

  // rd_data is captured straight into a FIFO entry
  ppe_egress_fifo #(
    .WIDTH (FIFO_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (flight_valid),
    .push_data ({flight_dest, flight_last, flight_bytes, rd_data}),
    .pop       (output_load),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !flight_valid || !fifo_full || output_load);

  assign head_bytes = fifo_head[BEAT_W +: BYTES_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Every beat holds at least its first byte, so that keep bit is constant
  logic [KEEP_W-1:0] keep_mask;
  logic [KEEP_W-1:1] keep_upper;

  assign keep_mask = {KEEP_W{1'b1}} >> (BYTES_W'(KEEP_W - 1) - head_bytes);

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= fifo_head[BEAT_W-1:0];
      keep_upper   <= keep_mask[KEEP_W-1:1];
    end
  end

  assign m_axis_tkeep = {keep_upper, 1'b1};

  // Frame controls are reset, so that no control output is unknown after rst_n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= 1'b0;
    end else if (output_load) begin
      m_axis_tlast <= fifo_head[BEAT_W+BYTES_W];
      m_axis_tdest <= fifo_head[BEAT_W+BYTES_W+1];
    end
  end

  // --------------------------------------------------------------------------
  // Counters and idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_frame <= 1'b0;
      deliver_frame <= 1'b0;
      drop_frame    <= 1'b0;
      illegal_frame <= 1'b0;
      idle          <= 1'b0;
    end else begin
      forward_frame <= stream_take && m_axis_tlast && !m_axis_tdest;
      deliver_frame <= stream_take && m_axis_tlast && m_axis_tdest;
      drop_frame    <= walk_load && command_op == OP_DROP;
      illegal_frame <= walk_load && command_op == OP_ILLEGAL;
      idle          <= !(|head_valid) && !command_valid && !walk_busy && !rd_valid
                    && !flight_valid && fifo_empty && !m_axis_tvalid
                    && !free_valid;
    end
  end

endmodule
