// ==========================================================================
// store_limit_proof.sv
// Store count of tile 2 inside the top, against its limit
// ==========================================================================

// The proof script exposes the probe ports of ppe_top from internal nets of
// the elaborated design, because the RTL is read with its assertions off.
module store_limit_proof (
  input         clk,
  input         rst_n,
  input         axil_rst_n,
  input [127:0] s_axis_tdata,
  input [15:0]  s_axis_tkeep,
  input         s_axis_tlast,
  input         s_axis_tvalid,
  input         m_axis_tready,
  input [15:0]  s_axil_awaddr,
  input         s_axil_awvalid,
  input [31:0]  s_axil_wdata,
  input [3:0]   s_axil_wstrb,
  input         s_axil_wvalid,
  input         s_axil_bready,
  input [15:0]  s_axil_araddr,
  input         s_axil_arvalid,
  input         s_axil_rready,
  input         scan_en,
  input         test_mode,
  input [8:0]   scan_in
);

  // Probes, exposed by the proof script
  wire [3:0]   store_full;
  wire         memory_store;
  wire [1:0]   memory_thread;
  wire         memory_valid;
  wire         decode_valid;
  wire [1:0]   decode_thread;
  wire         execute_valid;
  wire [1:0]   execute_thread;
  wire [3:0]   running;
  wire [3:0]   in_flight;
  wire         start;
  wire [1:0]   start_thread;
  wire [3:0]   thread_live;
  wire [3:0]   completion_pending;
  wire         completion;
  wire [1:0]   completion_thread;
  wire [11:0]  store_count;
  wire         queue_head;
  wire         queue_head_write;
  wire [1:0]   queue_head_thread;
  wire         queue_spare;
  wire [35:0]  queue_spare_request;
  wire         ack_input;
  wire [1:0]   ack_input_thread;
  wire         slice_main;
  wire [44:0]  slice_main_data;
  wire         slice_skid;
  wire         slice_read_pointer;
  wire [44:0]  slice_entry0_data;
  wire [44:0]  slice_entry1_data;
  wire         slice_ready;
  wire [7:0]   ack;
  wire [15:0]  ack_thread;
  wire [31:0]  busy;
  wire [7:0]   tile_free;
  wire [7:0]   dispatch;
  wire [1:0]   dispatch_thread;
  wire         read_valid;
  wire [7:0]   read_tiles;
  wire [1:0]   read_thread;
  wire         assemble_valid;
  wire [7:0]   assemble_tiles;
  wire [1:0]   assemble_thread;
  wire         taken_main;
  wire [6:0]   taken_main_data;
  wire         taken_skid;
  wire         taken_read_pointer;
  wire [6:0]   taken_entry0_data;
  wire [6:0]   taken_entry1_data;
  wire [305:0] column;
  wire [7:0]   clock_enable;
  wire [7:0]   gate_enable;
  wire         core_rst_n;
  wire         core_sync;

  ppe_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_rst_n          (axil_rst_n),
    .lite_phase          (),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (),
    .m_axis_tdata        (),
    .m_axis_tkeep        (),
    .m_axis_tlast        (),
    .m_axis_tdest        (),
    .m_axis_tvalid       (),
    .m_axis_tready       (m_axis_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (),
    .s_axil_bresp        (),
    .s_axil_bvalid       (),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (),
    .s_axil_rdata        (),
    .s_axil_rresp        (),
    .s_axil_rvalid       (),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (),
    .probe_store_full          (store_full),
    .probe_memory_store        (memory_store),
    .probe_memory_thread       (memory_thread),
    .probe_memory_valid        (memory_valid),
    .probe_decode_valid        (decode_valid),
    .probe_decode_thread       (decode_thread),
    .probe_execute_valid       (execute_valid),
    .probe_execute_thread      (execute_thread),
    .probe_running             (running),
    .probe_in_flight           (in_flight),
    .probe_start               (start),
    .probe_start_thread        (start_thread),
    .probe_thread_live         (thread_live),
    .probe_completion_pending  (completion_pending),
    .probe_completion          (completion),
    .probe_completion_thread   (completion_thread),
    .probe_store_count         (store_count),
    .probe_queue_head          (queue_head),
    .probe_queue_head_write    (queue_head_write),
    .probe_queue_head_thread   (queue_head_thread),
    .probe_queue_spare         (queue_spare),
    .probe_queue_spare_request (queue_spare_request),
    .probe_ack_input           (ack_input),
    .probe_ack_input_thread    (ack_input_thread),
    .probe_slice_main          (slice_main),
    .probe_slice_main_data     (slice_main_data),
    .probe_slice_skid          (slice_skid),
    .probe_slice_read_pointer  (slice_read_pointer),
    .probe_slice_entry0_data   (slice_entry0_data),
    .probe_slice_entry1_data   (slice_entry1_data),
    .probe_slice_ready         (slice_ready),
    .probe_ack                 (ack),
    .probe_ack_thread          (ack_thread),
    .probe_busy                (busy),
    .probe_tile_free           (tile_free),
    .probe_dispatch            (dispatch),
    .probe_dispatch_thread     (dispatch_thread),
    .probe_read_valid          (read_valid),
    .probe_read_tiles          (read_tiles),
    .probe_read_thread         (read_thread),
    .probe_assemble_valid      (assemble_valid),
    .probe_assemble_tiles      (assemble_tiles),
    .probe_assemble_thread     (assemble_thread),
    .probe_taken_main          (taken_main),
    .probe_taken_main_data     (taken_main_data),
    .probe_taken_skid          (taken_skid),
    .probe_taken_read_pointer  (taken_read_pointer),
    .probe_taken_entry0_data   (taken_entry0_data),
    .probe_taken_entry1_data   (taken_entry1_data),
    .probe_column              (column),
    .probe_clock_enable        (clock_enable),
    .probe_gate_enable         (gate_enable),
    .probe_core_rst_n          (core_rst_n),
    .probe_core_sync           (core_sync)
  );

  // Skid words
  // A slice drives out_data from the entry at its read pointer, so while
  // skid_valid is set the skid word is the other entry.
  wire [44:0] slice_skid_data;
  wire [6:0]  taken_skid_data;

  assign slice_skid_data = slice_read_pointer ? slice_entry0_data : slice_entry1_data;
  assign taken_skid_data = taken_read_pointer ? taken_entry0_data : taken_entry1_data;

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
  end

  // One reset of the specified minimum length from any power-up state. A
  // later reset of that length also ends in a state that this one reaches,
  // and no store count rises while a reset is asserted.
  localparam RESET_CYCLES = 16;

  reg [4:0] cycle;
  reg [1:0] settle;

  initial begin
    cycle  = 5'd0;
    settle = 2'd0;
  end

  always @(posedge clk) begin
    if (cycle != RESET_CYCLES) cycle <= cycle + 5'd1;
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  always @* begin
    assume (rst_n == (cycle == RESET_CYCLES));
  end

  // The script cuts tile_free, so that only tile 2 keeps its thread table.
  // Tile 2 gets back the definition of its bit.
  always @* begin
    assume (tile_free[2] == !(&busy[11:8]));
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Every store that a counter holds sits in exactly one stage of the
  // request path: the tile's queue head or spare, the arbiter's slice main or
  // skid entry, the acknowledgement register or the tile's input register.
  // A thread with work in the tile keeps its dispatcher entry, so the tile
  // clock runs. These hold together by induction from the reset.
  wire checking = (settle == 2'd3);

  genvar thread;
  generate
    for (thread = 0; thread < 4; thread = thread + 1) begin : g_thread
      wire [2:0] count;
      wire [2:0] held;
      wire       active;
      wire       taken;
      wire [2:0] starts;
      wire       completed;

      assign count  = store_count[3*thread +: 3];
      assign held   = (queue_head && queue_head_write && queue_head_thread == thread)
                    + (queue_spare && queue_spare_request[35] && queue_spare_request[34:33] == thread)
                    + (slice_main && slice_main_data[44] && slice_main_data[43:42] == thread)
                    + (slice_skid && slice_skid_data[44] && slice_skid_data[43:42] == thread)
                    + (ack[2] && ack_thread[5:4] == thread)
                    + (ack_input && ack_input_thread == thread);
      assign active = count != 3'd0 || running[thread] || thread_live[thread] || in_flight[thread];
      assign taken  = (taken_main && taken_main_data[1:0] == thread)
                    || (taken_skid && taken_skid_data[1:0] == thread);
      assign starts = (read_valid && read_tiles[2] && read_thread == thread)
                    + (assemble_valid && assemble_tiles[2] && assemble_thread == thread)
                    + (dispatch[2] && dispatch_thread == thread)
                    + (column[2] && column[9:8] == thread)
                    + (start && start_thread == thread);
      assign completed = completion && completion_thread == thread;

      always @* begin
        if (checking) begin
          assert (count == held);
          assert (!active || (busy[8+thread] && clock_enable[2] && gate_enable[2]));
          assert (!in_flight[thread] || running[thread]);
          assert (!running[thread] || thread_live[thread]);
          assert (count == 3'd0 || thread_live[thread]);
          assert (!completed || (thread_live[thread] && !running[thread] && count == 3'd0));
          assert (!completion_pending[thread] || (thread_live[thread] && !running[thread] && !completed));
          assert (!taken || (busy[8+thread] && !active && !completed && !completion_pending[thread]));
          assert (starts <= 3'd1);
          assert (starts == 3'd0 || (busy[8+thread] && !active && !taken && !completed
                                     && !completion_pending[thread]));
        end
      end
    end
  endgenerate

  always @* begin
    if (checking) begin
      assert (core_rst_n && core_sync);
      assert (!decode_valid || in_flight[decode_thread]);
      assert (!execute_valid || in_flight[execute_thread]);
      assert (!memory_valid || in_flight[memory_thread]);
      assert (!(decode_valid && execute_valid && decode_thread == execute_thread));
      assert (!(decode_valid && memory_valid && decode_thread == memory_thread));
      assert (!(execute_valid && memory_valid && execute_thread == memory_thread));
      assert (!queue_spare || queue_head);
      assert (!slice_skid || slice_main);
      assert (slice_ready == !slice_skid);
      assert (!(taken_main && taken_skid && taken_main_data[1:0] == taken_skid_data[1:0]));
      assert (!start || (busy[8+start_thread] && clock_enable[2] && gate_enable[2]));
      assert (!column[2] || (busy[8+column[9:8]] && clock_enable[2] && gate_enable[2]));
      assert (!dispatch[2] || (busy[8+dispatch_thread] && clock_enable[2]));
      assert (!(read_valid && read_tiles[2]) || busy[8+read_thread]);
      assert (!(assemble_valid && assemble_tiles[2]) || busy[8+assemble_thread]);
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  // The mutant drops this term of state_accept in tile 2
  always @* begin
    if (rst_n) assert (!(memory_store && store_full[memory_thread]));
  end

endmodule
