// ==========================================================================
// ppe_top.sv
// Batture-PPE packet engine top level
// ==========================================================================

module ppe_top
  import ppe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axil_rst_n,
  output logic               lite_phase,

  // Ingress stream
  input  logic [BEAT_W-1:0]  s_axis_tdata,
  input  logic [KEEP_W-1:0]  s_axis_tkeep,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,

  // Egress stream
  output logic [BEAT_W-1:0]  m_axis_tdata,
  output logic [KEEP_W-1:0]  m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic               m_axis_tdest,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,

  // Host
  input  logic [15:0]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [15:0]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,

  // Scan
  input  logic               scan_en,
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]         scan_out
);

  localparam int THREAD_W = 2;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  logic             core_rst_n;
  logic             lite_clk;
  logic             lite_rst_n;
  logic             core_lite_rst_n;
  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] tile_clock_enable;
  logic [TILES-1:0] code_wake;

  ppe_clkrst u_clkrst (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .tile_clock_enable (tile_clock_enable),
    .code_wake         (code_wake),
    .core_rst_n        (core_rst_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .core_lite_rst_n   (core_lite_rst_n),
    .lite_phase        (lite_phase),
    .tile_clk          (tile_clk)
  );

  // ========================================================================
  // Ingress and payload buffer
  // ========================================================================

  logic                        ctrl_enable;

  logic                        hdr_valid;
  logic                        hdr_ready;
  logic [CONTEXT_W-1:0]        hdr_context;
  logic [CELL_W-1:0]           hdr_cell;
  logic [LENGTH_W-1:0]         hdr_length;
  logic [HEADER_W-1:0]         hdr_header;

  logic [BANKS-1:0]            wr_valid;
  logic [BANKS*BANK_ROW_W-1:0] wr_row;
  logic [BANKS*BEAT_W-1:0]     wr_data;
  logic [BANKS-1:0]            wr_grant;

  logic [CELL_W-1:0]           link_cell;
  logic [CELL_W-1:0]           link_next;
  logic                        free_valid;
  logic [CELL_W-1:0]           free_cell;

  logic                        rx_frame;
  logic                        oversize_frame;
  logic [7:0]                  free_cells;

  ppe_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctrl_enable    (ctrl_enable),
    .s_axis_tdata   (s_axis_tdata),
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
    .link_cell      (link_cell),
    .link_next      (link_next),
    .free_valid     (free_valid),
    .free_cell      (free_cell),
    .rx_frame       (rx_frame),
    .oversize_frame (oversize_frame),
    .free_cells     (free_cells)
  );

  logic                  hrd_valid;
  logic [CELL_W-1:0]     hrd_cell;
  logic [3*BEAT_W-1:0]   hrd_data;

  logic                  rd_valid;
  logic [1:0]            rd_bank;
  logic [BANK_ROW_W-1:0] rd_row;
  logic                  rd_grant;
  logic [BEAT_W-1:0]     rd_data;
  logic                  rd_data_valid;

  ppe_payload u_payload (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_grant      (wr_grant),
    .hrd_valid     (hrd_valid),
    .hrd_cell      (hrd_cell),
    .hrd_data      (hrd_data),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

  // ========================================================================
  // Dispatcher
  // ========================================================================

  logic [TILES-1:0]          disp_valid;
  logic [THREAD_W-1:0]       disp_thread;
  logic [INDEX_W-1:0]        disp_index;
  logic [SEQ_W-1:0]          disp_seq;
  logic [CONTEXT_W-1:0]      disp_context;
  logic [CELL_W-1:0]         disp_cell;
  logic [LENGTH_W-1:0]       disp_length;
  logic [HEADER_W-1:0]       disp_header;

  logic [TILES-1:0]          cmpl_valid;
  logic [TILES-1:0]          cmpl_ready;
  logic [TILES*INDEX_W-1:0]  cmpl_index;
  logic [TILES*THREAD_W-1:0] cmpl_thread;
  logic [TILES-1:0]          cmpl_idle;

  logic                      take_valid;
  logic [SEQ_W-1:0]          take_seq;

  logic [INDEX_W:0]          live_entries;
  logic                      dispatch_idle;

  ppe_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_context       (hdr_context),
    .hdr_cell          (hdr_cell),
    .hdr_length        (hdr_length),
    .hdr_header        (hdr_header),
    .hrd_valid         (hrd_valid),
    .hrd_cell          (hrd_cell),
    .hrd_data          (hrd_data),
    .disp_valid        (disp_valid),
    .disp_thread       (disp_thread),
    .disp_index        (disp_index),
    .disp_seq          (disp_seq),
    .disp_context      (disp_context),
    .disp_cell         (disp_cell),
    .disp_length       (disp_length),
    .disp_header       (disp_header),
    .cmpl_valid        (cmpl_valid),
    .cmpl_ready        (cmpl_ready),
    .cmpl_index        (cmpl_index),
    .cmpl_thread       (cmpl_thread),
    .cmpl_idle         (cmpl_idle),
    .take_valid        (take_valid),
    .take_seq          (take_seq),
    .tile_clock_enable (tile_clock_enable),
    .live_entries      (live_entries),
    .idle              (dispatch_idle)
  );

  // ========================================================================
  // Message state
  // ========================================================================

  logic [TILES-1:0]          state_req_valid;
  logic [TILES-1:0]          state_req_ready;
  logic [TILES-1:0]          state_req_write;
  logic [TILES*THREAD_W-1:0] state_req_thread;
  logic [TILES-1:0]          state_req_word;
  logic [TILES*WORD_W-1:0]   state_req_data;

  logic [TILES-1:0]          state_rsp_valid;
  logic [THREAD_W-1:0]       state_rsp_thread;
  logic [WORD_W-1:0]         state_rsp_data;
  logic [TILES-1:0]          state_ack_valid;
  logic [TILES*THREAD_W-1:0] state_ack_thread;

  logic                      host_valid;
  logic                      host_ready;
  logic                      host_write;
  logic [CONTEXT_W-1:0]      host_context;
  logic                      host_word;
  logic [WORD_W-1:0]         host_data;
  logic                      host_done;
  logic [WORD_W-1:0]         host_rdata;

  // Dispatch bus as the tiles see it, after the column register
  logic [TILES-1:0]          column_disp_valid;
  logic [THREAD_W-1:0]       column_disp_thread;
  logic [INDEX_W-1:0]        column_disp_index;
  logic [SEQ_W-1:0]          column_disp_seq;
  logic [CONTEXT_W-1:0]      column_disp_context;
  logic [CELL_W-1:0]         column_disp_cell;
  logic [LENGTH_W-1:0]       column_disp_length;
  logic [HEADER_W-1:0]       column_disp_header;

  ppe_state u_state (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .state_req_valid  (state_req_valid),
    .state_req_ready  (state_req_ready),
    .state_req_write  (state_req_write),
    .state_req_thread (state_req_thread),
    .state_req_word   (state_req_word),
    .state_req_data   (state_req_data),
    .disp_valid       (column_disp_valid),
    .disp_thread      (column_disp_thread),
    .disp_context     (column_disp_context),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_write       (host_write),
    .host_context     (host_context),
    .host_word        (host_word),
    .host_data        (host_data),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .state_rsp_valid  (state_rsp_valid),
    .state_rsp_thread (state_rsp_thread),
    .state_rsp_data   (state_rsp_data),
    .state_ack_valid  (state_ack_valid),
    .state_ack_thread (state_ack_thread)
  );

  // ========================================================================
  // Egress
  // ========================================================================

  logic [TILES-1:0]          cmd_valid;
  logic [TILES-1:0]          cmd_ready;
  logic [TILES*2-1:0]        cmd_op;
  logic [TILES*SEQ_W-1:0]    cmd_seq;
  logic [TILES*CELL_W-1:0]   cmd_cell;
  logic [TILES*LENGTH_W-1:0] cmd_length;

  logic                      forward_frame;
  logic                      deliver_frame;
  logic                      drop_frame;
  logic                      illegal_frame;
  logic                      egress_idle;

  ppe_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_seq       (cmd_seq),
    .cmd_cell      (cmd_cell),
    .cmd_length    (cmd_length),
    .take_valid    (take_valid),
    .take_seq      (take_seq),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .link_cell     (link_cell),
    .link_next     (link_next),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .forward_frame (forward_frame),
    .deliver_frame (deliver_frame),
    .drop_frame    (drop_frame),
    .illegal_frame (illegal_frame),
    .idle          (egress_idle)
  );

  // ========================================================================
  // Host interface
  // ========================================================================

  logic        access_req;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        csr_active;
  logic        csr_busy;

  // Every write is a whole word, so s_axil_wstrb is not used
  ppe_axil u_axil (
    .clk            (lite_clk),
    .rst_n          (lite_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .csr_active     (csr_active),
    .csr_busy       (csr_busy)
  );

  logic [TILES-1:0] code_we;
  logic [7:0]       code_addr;
  logic [31:0]      code_data;

  ppe_csr u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_lite_rst_n (core_lite_rst_n),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .csr_active      (csr_active),
    .csr_busy        (csr_busy),
    .ctrl_enable     (ctrl_enable),
    .free_cells      (free_cells),
    .live_entries    (live_entries),
    .dispatch_idle   (dispatch_idle),
    .egress_idle     (egress_idle),
    .rx_frame        (rx_frame),
    .forward_frame   (forward_frame),
    .deliver_frame   (deliver_frame),
    .drop_frame      (drop_frame),
    .oversize_frame  (oversize_frame),
    .illegal_frame   (illegal_frame),
    .code_we         (code_we),
    .code_addr       (code_addr),
    .code_data       (code_data),
    .code_wake       (code_wake),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_write      (host_write),
    .host_context    (host_context),
    .host_word       (host_word),
    .host_data       (host_data),
    .host_done       (host_done),
    .host_rdata      (host_rdata)
  );

  // ========================================================================
  // Column registers
  // ========================================================================

  // Strobes sit in the low bits, the payload above them loads only with a
  // strobe.
  localparam int DISP_W = TILES + THREAD_W + INDEX_W + SEQ_W + CONTEXT_W + CELL_W + LENGTH_W + HEADER_W;
  localparam int CODE_W = TILES + 8 + 32;

  ppe_pipe #(
    .WIDTH (DISP_W),
    .VALID (TILES)
  ) u_disp_pipe (
    .clk (clk),
    .d   ({disp_header, disp_length, disp_cell, disp_context, disp_seq, disp_index, disp_thread, disp_valid}),
    .q   ({column_disp_header, column_disp_length, column_disp_cell, column_disp_context, column_disp_seq,
           column_disp_index, column_disp_thread, column_disp_valid})
  );

  logic [TILES-1:0] column_code_we;
  logic [7:0]       column_code_addr;
  logic [31:0]      column_code_data;

  ppe_pipe #(
    .WIDTH (CODE_W),
    .VALID (TILES)
  ) u_code_pipe (
    .clk (clk),
    .d   ({code_data, code_addr, code_we}),
    .q   ({column_code_data, column_code_addr, column_code_we})
  );

  // State responses and store acknowledgements cross the column without a
  // register here. The tile captures them at its west edge, so the crossing
  // still takes one register stage of the round trip.

  // ========================================================================
  // Tiles
  // ========================================================================

  // Chain t of the scan ports passes tile t. Chain 8 holds the top's own
  // registers and is stitched after placement, so it is open in the RTL.
  assign scan_out[8] = 1'b0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    ppe_tile u_tile (
      .clk              (tile_clk[t]),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in[t]),
      .scan_out         (scan_out[t]),
      .disp_valid       (column_disp_valid[t]),
      .disp_thread      (column_disp_thread),
      .disp_index       (column_disp_index),
      .disp_seq         (column_disp_seq),
      .disp_context     (column_disp_context),
      .disp_cell        (column_disp_cell),
      .disp_length      (column_disp_length),
      .disp_header      (column_disp_header),
      .code_we          (column_code_we[t]),
      .code_addr        (column_code_addr),
      .code_data        (column_code_data),
      .state_req_valid  (state_req_valid[t]),
      .state_req_ready  (state_req_ready[t]),
      .state_req_write  (state_req_write[t]),
      .state_req_thread (state_req_thread[t*THREAD_W +: THREAD_W]),
      .state_req_word   (state_req_word[t]),
      .state_req_data   (state_req_data[t*WORD_W +: WORD_W]),
      .state_rsp_valid  (state_rsp_valid[t]),
      .state_rsp_thread (state_rsp_thread),
      .state_rsp_data   (state_rsp_data),
      .state_ack_valid  (state_ack_valid[t]),
      .state_ack_thread (state_ack_thread[t*THREAD_W +: THREAD_W]),
      .cmd_valid        (cmd_valid[t]),
      .cmd_ready        (cmd_ready[t]),
      .cmd_op           (cmd_op[t*2 +: 2]),
      .cmd_seq          (cmd_seq[t*SEQ_W +: SEQ_W]),
      .cmd_cell         (cmd_cell[t*CELL_W +: CELL_W]),
      .cmd_length       (cmd_length[t*LENGTH_W +: LENGTH_W]),
      .cmpl_valid       (cmpl_valid[t]),
      .cmpl_ready       (cmpl_ready[t]),
      .cmpl_index       (cmpl_index[t*INDEX_W +: INDEX_W]),
      .cmpl_thread      (cmpl_thread[t*THREAD_W +: THREAD_W]),
      .cmpl_idle        (cmpl_idle[t])
    );
  end

endmodule
