// ==========================================================================
// ppe_state.sv
// Message-state arbiter over tiles, host and two banks
// ==========================================================================

module ppe_state
  import ppe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [TILES-1:0]        state_req_valid,
  output logic [TILES-1:0]        state_req_ready,
  input  logic [TILES-1:0]        state_req_write,
  input  logic [TILES*2-1:0]      state_req_thread,
  input  logic [TILES-1:0]        state_req_word,
  input  logic [TILES*WORD_W-1:0] state_req_data,

  input  logic [TILES-1:0]        disp_valid,
  input  logic [1:0]              disp_thread,
  input  logic [CONTEXT_W-1:0]    disp_context,

  input  logic                    host_valid,
  output logic                    host_ready,
  input  logic                    host_write,
  input  logic [CONTEXT_W-1:0]    host_context,
  input  logic                    host_word,
  input  logic [WORD_W-1:0]       host_data,
  output logic                    host_done,
  output logic [WORD_W-1:0]       host_rdata,

  output logic [TILES-1:0]        state_rsp_valid,
  output logic [1:0]              state_rsp_thread,
  output logic [WORD_W-1:0]       state_rsp_data,
  output logic [TILES-1:0]        state_ack_valid,
  output logic [TILES*2-1:0]      state_ack_thread
);

  localparam int THREAD_W   = 2;
  localparam int SLOTS      = 4;
  localparam int PORTS      = TILES + 1;
  localparam int HOST       = TILES;
  localparam int TILE_REQ_W = 1 + THREAD_W + 1 + WORD_W + CONTEXT_W;
  localparam int HOST_REQ_W = 1 + CONTEXT_W + 1 + WORD_W;

  // Heads of the request slices, host last
  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0]                 head_take;
  logic [PORTS-1:0]                 head_write;
  logic [PORTS-1:0]                 head_word;
  logic [PORTS-1:0]                 head_bank;
  logic [PORTS-1:0][BANK_ROW_W-1:0] head_row;
  logic [PORTS-1:0][WORD_W-1:0]     head_data;
  logic [TILES-1:0][THREAD_W-1:0]   head_thread;

  logic [TILES-1:0][SLOTS-1:0][CONTEXT_W-1:0] thread_context;

  // Arbitration
  logic [1:0][PORTS-1:0] bank_request;
  logic [1:0][PORTS-1:0] bank_grant;
  logic [1:0]            tile_load;
  logic [1:0]            load_hold;
  logic                  load_clash;
  logic                  load_turn;

  // Bank ports
  logic [1:0]                  bank_access;
  logic [1:0]                  bank_enable;
  logic [1:0]                  write_back;
  logic [1:0]                  port_write;
  logic [1:0][BANK_ROW_W-1:0]  bank_address;
  logic [1:0][BANK_ROW_W-1:0]  grant_row;
  logic [1:0][STATE_ROW_W-1:0] bank_write_data;
  logic [1:0][STATE_ROW_W-1:0] bank_read_data;

  // Access stage, one per bank
  logic [1:0]                  stage_valid;
  logic [1:0]                  stage_write;
  logic [1:0]                  stage_word;
  logic [1:0]                  stage_host;
  logic [1:0][TILES-1:0]       stage_tile;
  logic [1:0][THREAD_W-1:0]    stage_thread;
  logic [1:0][BANK_ROW_W-1:0]  stage_row;
  logic [1:0][WORD_W-1:0]      stage_data;
  logic [1:0]                  stage_tile_load;
  logic [1:0]                  stage_host_load;
  logic [1:0][WORD_W-1:0]      stage_read_word;

  // --------------------------------------------------------------------------
  // Tile request slices and thread contexts
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    logic [TILE_REQ_W-1:0] slice_in;
    logic [TILE_REQ_W-1:0] slice_out;
    logic [CONTEXT_W-1:0]  request_context;

    // A thread is dispatched only when free, so no request of its previous
    // handler is still waiting here when its context changes.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (disp_valid[t] && disp_thread == THREAD_W'(s)) begin
          thread_context[t][s] <= disp_context;
        end
      end
    end

    // The context is looked up on entry to keep it out of the acceptance cycle
    assign request_context = thread_context[t][state_req_thread[t*THREAD_W +: THREAD_W]];

    assign slice_in = {state_req_write[t],
                       state_req_thread[t*THREAD_W +: THREAD_W],
                       state_req_word[t],
                       state_req_data[t*WORD_W +: WORD_W],
                       request_context};

    ppe_slice #(
      .WIDTH (TILE_REQ_W)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (state_req_valid[t]),
      .in_ready  (state_req_ready[t]),
      .in_data   (slice_in),
      .out_valid (head_valid[t]),
      .out_ready (head_take[t]),
      .out_data  (slice_out)
    );

    assign head_write[t]  = slice_out[TILE_REQ_W-1];
    assign head_thread[t] = slice_out[CONTEXT_W+WORD_W+1 +: THREAD_W];
    assign head_word[t]   = slice_out[CONTEXT_W+WORD_W];
    assign head_data[t]   = slice_out[CONTEXT_W +: WORD_W];
    assign head_row[t]    = slice_out[CONTEXT_W-1:1];
    assign head_bank[t]   = slice_out[0];

  end

  // --------------------------------------------------------------------------
  // Host request slice
  // --------------------------------------------------------------------------

  logic [HOST_REQ_W-1:0] host_in;
  logic [HOST_REQ_W-1:0] host_out;

  assign host_in = {host_write, host_context, host_word, host_data};

  ppe_slice #(
    .WIDTH (HOST_REQ_W)
  ) u_host_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (host_valid),
    .in_ready  (host_ready),
    .in_data   (host_in),
    .out_valid (head_valid[HOST]),
    .out_ready (head_take[HOST]),
    .out_data  (host_out)
  );

  assign head_write[HOST] = host_out[HOST_REQ_W-1];
  assign head_row[HOST]   = host_out[WORD_W+2 +: BANK_ROW_W];
  assign head_bank[HOST]  = host_out[WORD_W+1];
  assign head_word[HOST]  = host_out[WORD_W];
  assign head_data[HOST]  = host_out[WORD_W-1:0];

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // A bank writing back a merged row takes no new request that cycle
  for (genvar b = 0; b < 2; b++) begin : g_request
    assign bank_request[b] = head_valid & (b == 1 ? head_bank : ~head_bank) & {PORTS{!write_back[b]}};
    assign tile_load[b]    = |(bank_request[b][TILES-1:0] & ~head_write[TILES-1:0]);
  end

  // The response bus carries one tile load per cycle. When both banks have
  // one waiting, the bank without the turn holds its tile loads back.
  assign load_clash = tile_load[0] && tile_load[1];
  assign load_hold  = {load_clash && !load_turn, load_clash && load_turn};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_turn <= 1'b0;
    end else if (load_clash) begin
      load_turn <= !load_turn;
    end
  end

  // A held bank arbitrates among its stores and host requests alone, and
  // grants whenever one of them is waiting.
  for (genvar b = 0; b < 2; b++) begin : g_arbiter

    logic [PORTS-1:0] without_loads;

    assign without_loads = bank_request[b] & {1'b1, head_write[TILES-1:0]};

    ppe_state_arbiter #(
      .PORTS (PORTS)
    ) u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .request      (bank_request[b]),
      .held_request (without_loads),
      .hold         (load_hold[b]),
      .access       (bank_access[b]),
      .grant        (bank_grant[b])
    );

  end

  assign head_take = bank_grant[0] | bank_grant[1];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic [BANK_ROW_W-1:0] row;
    logic [WORD_W-1:0]     data;
    logic [THREAD_W-1:0]   thread;

    always_comb begin
      row    = '0;
      data   = '0;
      thread = '0;
      for (int p = 0; p < PORTS; p++) begin
        row  = row | (head_row[p] & {BANK_ROW_W{bank_grant[b][p]}});
        data = data | (head_data[p] & {WORD_W{bank_grant[b][p]}});
      end
      for (int t = 0; t < TILES; t++) begin
        thread = thread | (head_thread[t] & {THREAD_W{bank_grant[b][t]}});
      end
    end

    assign grant_row[b]   = row;
    assign write_back[b]  = stage_valid[b] && stage_write[b];
    assign bank_enable[b] = bank_access[b] || port_write[b];

    // Read in the access cycle, merged write in the next
    assign bank_address[b]    = port_write[b] ? stage_row[b] : grant_row[b];
    assign bank_write_data[b] = stage_word[b] ? {stage_data[b], bank_read_data[b][WORD_W-1:0]}
                                              : {bank_read_data[b][STATE_ROW_W-1:WORD_W], stage_data[b]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[b] <= 1'b0;
      end else begin
        stage_valid[b] <= bank_access[b];
      end
    end

    // The memory port takes the write-back from a copy of its own. Its
    // short paths into the memory need hold delay, which must stay off the
    // request path through write_back.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_write[b] <= 1'b0;
      end else begin
        port_write[b] <= bank_access[b] && |(bank_grant[b] & head_write);
      end
    end

    always_ff @(posedge clk) begin
      if (bank_access[b]) begin
        stage_write[b]  <= |(bank_grant[b] & head_write);
        stage_word[b]   <= |(bank_grant[b] & head_word);
        stage_host[b]   <= bank_grant[b][HOST];
        stage_tile[b]   <= bank_grant[b][TILES-1:0];
        stage_thread[b] <= thread;
        stage_row[b]    <= row;
        stage_data[b]   <= data;
      end
    end

    assign stage_tile_load[b] = stage_valid[b] && !stage_write[b] && !stage_host[b];
    assign stage_host_load[b] = stage_valid[b] && !stage_write[b] && stage_host[b];
    assign stage_read_word[b] = stage_word[b] ? bank_read_data[b][STATE_ROW_W-1:WORD_W]
                                              : bank_read_data[b][WORD_W-1:0];

    // SRAM enabled only for a taken request or its write-back
    assert property (@(posedge clk) disable iff (!rst_n)
      !bank_enable[b] || write_back[b] || |(head_valid & (b == 1 ? head_bank : ~head_bank)));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_back[b] && bank_access[b]));

    assert property (@(posedge clk) disable iff (!rst_n)
      port_write[b] == write_back[b]);

  end

  ppe_sram_256x64 u_ctx0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (port_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  ppe_sram_256x64 u_ctx1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (port_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_tile_load[0] && stage_tile_load[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_rsp_valid <= '0;
      host_done       <= 1'b0;
      state_ack_valid <= '0;
    end else begin
      state_rsp_valid <= (stage_tile[0] & {TILES{stage_tile_load[0]}})
                       | (stage_tile[1] & {TILES{stage_tile_load[1]}});
      host_done       <= |(stage_valid & stage_host);
      state_ack_valid <= head_take[TILES-1:0] & head_write[TILES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_tile_load) begin
      state_rsp_thread <= stage_tile_load[1] ? stage_thread[1] : stage_thread[0];
      state_rsp_data   <= stage_tile_load[1] ? stage_read_word[1] : stage_read_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_host_load) begin
      host_rdata <= stage_host_load[1] ? stage_read_word[1] : stage_read_word[0];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_ack
    always_ff @(posedge clk) begin
      if (head_take[t] && head_write[t]) begin
        state_ack_thread[t*THREAD_W +: THREAD_W] <= head_thread[t];
      end
    end
  end

endmodule
