// ==========================================================================
// ppe_ingress.sv
// AXI4-Stream ingress, cell allocation and header capture
// ==========================================================================

module ppe_ingress
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ctrl_enable,

  input  logic [BEAT_W-1:0]           s_axis_tdata,
  input  logic [KEEP_W-1:0]           s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  output logic                        hdr_valid,
  input  logic                        hdr_ready,
  output logic [CONTEXT_W-1:0]        hdr_context,
  output logic [CELL_W-1:0]           hdr_cell,
  output logic [LENGTH_W-1:0]         hdr_length,
  output logic [HEADER_W-1:0]         hdr_header,

  output logic [BANKS-1:0]            wr_valid,
  output logic [BANKS*BANK_ROW_W-1:0] wr_row,
  output logic [BANKS*BEAT_W-1:0]     wr_data,
  input  logic [BANKS-1:0]            wr_grant,

  input  logic [CELL_W-1:0]           link_cell,
  output logic [CELL_W-1:0]           link_next,
  input  logic                        free_valid,
  input  logic [CELL_W-1:0]           free_cell,

  output logic                        rx_frame,
  output logic                        oversize_frame,
  output logic [7:0]                  free_cells
);

  localparam int QUEUE      = 4;
  localparam int TAG_W      = 2;
  localparam int BEAT_IDX_W = 7;
  localparam int LAST_BEAT  = MAX_LENGTH / KEEP_W;

  // ------------------------------------------------------------------------
  // Port stage
  // ------------------------------------------------------------------------

  logic                  port_take;
  logic                  port_in_frame;
  logic                  port_in_frame_next;
  logic [BEAT_IDX_W-1:0] port_beat;
  logic                  port_alloc;
  logic                  port_start;
  logic                  start_ok;
  logic                  bank_gap;
  logic                  cells_ok;
  logic                  queue_ok;
  logic [7:0]            free_after;
  logic [2:0]            queue_after;

  assign port_take          = s_axis_tvalid && s_axis_tready;
  assign port_in_frame_next = port_take ? !s_axis_tlast : port_in_frame;
  assign port_alloc         = port_take && port_beat[2:0] == 3'd0 && port_beat != BEAT_IDX_W'(LAST_BEAT);
  assign port_start         = port_take && !port_in_frame;

  // The beat now on the port is processed next cycle, so its cell and its
  // queue entry are counted here before a new frame may start.
  assign cells_ok = port_alloc ? free_after >= 8'(MAX_CELLS + 1) : free_after >= 8'(MAX_CELLS);
  assign queue_ok = port_start ? queue_after < 3'(QUEUE - 1) : queue_after < 3'(QUEUE);
  assign start_ok = ctrl_enable && cells_ok && queue_ok;

  // s_axis_tready falls for one cycle after a last beat in bank 0, because
  // the next frame starts in bank 0 and header reads leave that bank free
  // only in every second cycle. No bank is then pushed in two consecutive
  // cycles.
  assign bank_gap = port_take && s_axis_tlast && port_beat[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      port_in_frame <= 1'b0;
      port_beat     <= '0;
    end else begin
      s_axis_tready <= port_in_frame_next || (start_ok && !bank_gap);
      port_in_frame <= port_in_frame_next;
      if (port_take) begin
        if (s_axis_tlast) begin
          port_beat <= '0;
        end else if (port_beat != BEAT_IDX_W'(LAST_BEAT)) begin
          port_beat <= port_beat + 1'b1;
        end
      end
    end
  end

  logic                 beat_valid;
  logic [BEAT_W-1:0]    beat_data;
  logic [KEEP_W-1:0]    beat_keep;
  logic                 beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
    end
  end

  // ------------------------------------------------------------------------
  // Beat stage
  // ------------------------------------------------------------------------

  logic [BEAT_IDX_W-1:0] beat_index;
  logic                  first;
  logic                  over;
  logic                  alloc;
  logic                  push;
  logic                  frame_end;
  logic                  frame_drop;
  logic                  frame_close;
  logic [CELL_W-1:0]     spare;
  logic [CELL_W-1:0]     current_cell;
  logic [CELL_W-1:0]     beat_cell;
  logic [TAG_W-1:0]      frame_tag;
  logic [TAG_W-1:0]      beat_tag;
  logic [4:0]            keep_count;
  logic [LENGTH_W-1:0]   frame_length;

  assign first       = beat_index == '0;
  assign over        = beat_index == BEAT_IDX_W'(LAST_BEAT);
  assign alloc       = beat_valid && !over && beat_index[2:0] == 3'd0;
  assign push        = beat_valid && !over;
  assign frame_end   = beat_valid && beat_last;
  assign frame_drop  = frame_end && over;
  assign frame_close = frame_end && !over;
  assign beat_cell   = (beat_index[2:0] == 3'd0) ? spare : current_cell;

  always_comb begin
    keep_count = '0;
    for (int k = 0; k < KEEP_W; k++) begin
      keep_count = keep_count + 5'(beat_keep[k]);
    end
  end

  assign frame_length = {beat_index, 4'd0} + LENGTH_W'(keep_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= '0;
      end else if (!over) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) current_cell <= spare;
  end

  ppe_ingress_cells u_cells (
    .clk        (clk),
    .rst_n      (rst_n),
    .alloc      (alloc),
    .link_write (alloc && !first),
    .link_from  (current_cell),
    .spare      (spare),
    .frame_end  (frame_end),
    .frame_drop (frame_drop),
    .link_cell  (link_cell),
    .link_next  (link_next),
    .free_valid (free_valid),
    .free_cell  (free_cell),
    .free_count (free_cells),
    .free_after (free_after)
  );

  // ------------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------------

  logic [QUEUE-1:0] tag_busy;

  ppe_ingress_buffer #(
    .TAG_W (TAG_W)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_bank (beat_index[1:0]),
    .push_row  ({beat_cell, beat_index[2]}),
    .push_data (beat_data),
    .push_tag  (beat_tag),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_grant  (wr_grant),
    .tag_busy  (tag_busy)
  );

  // ------------------------------------------------------------------------
  // Header queue
  // ------------------------------------------------------------------------

  logic [QUEUE-1:0]                 entry_closed;
  logic [QUEUE-1:0][CONTEXT_W-1:0]  entry_context;
  logic [QUEUE-1:0][CELL_W-1:0]     entry_cell;
  logic [QUEUE-1:0][LENGTH_W-1:0]   entry_length;
  logic [HEADER_W-1:0]              entry_header [QUEUE];
  logic [TAG_W-1:0]                 write_tag;
  logic [TAG_W-1:0]                 read_tag;
  logic [2:0]                       queue_count;
  logic                             reserve;
  logic                             queue_pop;
  logic                             head_ready;

  assign reserve   = beat_valid && first;
  assign beat_tag  = first ? write_tag : frame_tag;
  assign queue_pop = hdr_valid && hdr_ready;

  assign queue_after = queue_count + 3'(reserve) - 3'(queue_pop) - 3'(frame_drop);

  // A dropped frame is always the youngest entry, so its reservation is
  // simply taken back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag   <= '0;
      read_tag    <= '0;
      queue_count <= '0;
    end else begin
      if (reserve) begin
        write_tag <= write_tag + 1'b1;
      end else if (frame_drop) begin
        write_tag <= write_tag - 1'b1;
      end
      if (queue_pop) begin
        read_tag <= read_tag + 1'b1;
      end
      queue_count <= queue_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) frame_tag <= write_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_closed <= '0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (beat_valid && beat_tag == TAG_W'(e) && (first || frame_close)) begin
          entry_closed[e] <= frame_close;
        end
      end
    end
  end

  // Header window, frame bytes 14 to 45 in beats 0 to 2
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (beat_valid && beat_tag == TAG_W'(e)) begin
        if (first) begin
          entry_cell[e]          <= spare;
          entry_context[e]       <= {beat_data[HEADER_OFFSET*8], beat_data[(HEADER_OFFSET+1)*8 +: 8]};
          entry_header[e][15:0]  <= beat_data[BEAT_W-1 -: 16];
        end
        if (beat_index == 7'd1) begin
          entry_header[e][143:16] <= beat_data;
        end
        if (beat_index == 7'd2) begin
          entry_header[e][255:144] <= beat_data[111:0];
        end
        if (frame_close) begin
          entry_length[e] <= frame_length;
        end
      end
    end
  end

  // A record is offered only once every beat of its frame is in its bank.
  // hdr_valid drops for one cycle after each transfer while the next head
  // is checked.
  assign head_ready = queue_count != '0 && entry_closed[read_tag] && !tag_busy[read_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= head_ready && !queue_pop;
    end
  end

  assign hdr_context = entry_context[read_tag];
  assign hdr_cell    = entry_cell[read_tag];
  assign hdr_length  = entry_length[read_tag];
  assign hdr_header  = entry_header[read_tag];

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_frame       <= 1'b0;
      oversize_frame <= 1'b0;
    end else begin
      rx_frame       <= frame_end;
      oversize_frame <= frame_drop;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'(QUEUE));
  assert property (@(posedge clk) disable iff (!rst_n) !hdr_valid || !tag_busy[read_tag]);
  assert property (@(posedge clk) disable iff (!rst_n) !$past(port_take && !s_axis_tlast) || s_axis_tready);
  assert property (@(posedge clk) disable iff (!rst_n) !reserve || queue_count < 3'(QUEUE));
  assert property (@(posedge clk) disable iff (!rst_n) !($past(push) && push) || beat_index[1:0] != $past(beat_index[1:0]));

endmodule
