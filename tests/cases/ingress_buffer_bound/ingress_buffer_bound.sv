// ==========================================================================
// ingress_buffer_bound.sv
// Write buffer occupancy of ingress under header reads
// ==========================================================================

module ingress_buffer_bound
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctrl_enable,
  input  logic [KEEP_W-1:0] s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  input  logic              hdr_ready,
  input  logic              header_read,
  input  logic              free_valid,
  input  logic [CELL_W-1:0] free_cell
);

  logic                        s_axis_tready;
  logic                        hdr_valid;
  logic [CONTEXT_W-1:0]        hdr_context;
  logic [CELL_W-1:0]           hdr_cell;
  logic [LENGTH_W-1:0]         hdr_length;
  logic [HEADER_W-1:0]         hdr_header;
  logic [BANKS-1:0]            wr_valid;
  logic [BANKS*BANK_ROW_W-1:0] wr_row;
  logic [BANKS*BEAT_W-1:0]     wr_data;
  logic [BANKS-1:0]            wr_grant;
  logic [CELL_W-1:0]           link_next;
  logic                        rx_frame;
  logic                        oversize_frame;
  logic [7:0]                  free_cells;

  ppe_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_enable    (ctrl_enable),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_context    (hdr_context),
    .hdr_cell       (hdr_cell),
    .hdr_length     (hdr_length),
    .hdr_header     (hdr_header),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .link_cell      ('0),
    .link_next      (link_next),
    .free_valid     (free_valid),
    .free_cell      (free_cell),
    .rx_frame       (rx_frame),
    .oversize_frame (oversize_frame),
    .free_cells     (free_cells)
  );

  // Header reads take banks 0 to 2 ahead of writes. Egress reads rank below
  // writes, so they are left out.
  assign wr_grant = wr_valid & ~{1'b0, {3{header_read}}};

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  logic [1:0] reset_cycles;
  logic       reset_done;
  logic       header_read_q;

  initial begin
    reset_cycles  = '0;
    header_read_q = 1'b0;
  end

  // One reset of two cycles at the start clears every flop and every past
  // value of the assertions. A later reset empties the buffer, so it is
  // left out.
  assign reset_done = reset_cycles == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_done) reset_cycles <= reset_cycles + 1'b1;
    header_read_q <= header_read;
  end

  always_comb begin
    assume (rst_n == reset_done);
    assume (!(header_read_q && header_read));
  end

  // --------------------------------------------------------------------------
  // Bound
  // --------------------------------------------------------------------------
  always_comb begin
    if (reset_done) begin
      assert ($countones(u_ingress.u_buffer.slot_valid) <= 2);
    end
  end

endmodule
