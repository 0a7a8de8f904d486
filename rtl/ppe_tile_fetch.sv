// ==========================================================================
// ppe_tile_fetch.sv
// Thread scheduler, program counters and code-store read
// ==========================================================================

module ppe_tile_fetch #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start_valid,
  input  logic [THREAD_W-1:0] start_thread,

  input  logic                retire_valid,
  input  logic [THREAD_W-1:0] retire_thread,
  input  logic [7:0]          retire_pc,
  input  logic                retire_end,
  input  logic                retire_wait,

  input  logic                response_valid,
  input  logic [THREAD_W-1:0] response_thread,

  input  logic                code_write,
  input  logic [7:0]          code_write_address,
  input  logic [31:0]         code_write_data,

  output logic                code_enable,
  output logic                code_write_enable,
  output logic [7:0]          code_address,
  output logic [31:0]         code_data,

  output logic                decode_valid,
  output logic [THREAD_W-1:0] decode_thread,
  output logic [7:0]          decode_pc
);

  logic [THREADS-1:0]      running;
  logic [THREADS-1:0]      in_flight;
  logic [THREADS-1:0]      load_wait;
  logic [THREADS-1:0][7:0] pc;
  logic [THREAD_W-1:0]     last_thread;

  logic [THREADS-1:0]      ready;
  logic [THREADS-1:0]      ready_after_last;
  logic                    fetch_valid;
  logic [THREAD_W-1:0]     fetch_thread;
  logic [7:0]              fetch_pc;

  // --------------------------------------------------------------------------
  // Round-robin thread select
  // --------------------------------------------------------------------------

  assign ready = running & ~in_flight & ~load_wait;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      ready_after_last[t] = ready[t] && (THREAD_W'(t) > last_thread);
    end
  end

  always_comb begin
    fetch_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (ready[t]) begin
        fetch_thread = THREAD_W'(t);
      end
    end
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (ready_after_last[t]) begin
        fetch_thread = THREAD_W'(t);
      end
    end
  end

  // A host write owns the code store for its cycle
  assign fetch_valid = (|ready) && !code_write;
  assign fetch_pc    = pc[fetch_thread];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_thread <= '0;
    end else if (fetch_valid) begin
      last_thread <= fetch_thread;
    end
  end

  // --------------------------------------------------------------------------
  // Code store port
  // --------------------------------------------------------------------------

  assign code_enable       = fetch_valid || code_write;
  assign code_write_enable = code_write;
  assign code_address      = code_write ? code_write_address : fetch_pc;
  assign code_data         = code_write_data;

  // --------------------------------------------------------------------------
  // Thread state
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic start_hit;
    logic retire_hit;
    logic fetch_hit;
    logic response_hit;

    assign start_hit    = start_valid && (start_thread == THREAD_W'(t));
    assign retire_hit   = retire_valid && (retire_thread == THREAD_W'(t));
    assign fetch_hit    = fetch_valid && (fetch_thread == THREAD_W'(t));
    assign response_hit = response_valid && (response_thread == THREAD_W'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[t] <= 1'b0;
      end else if (start_hit) begin
        running[t] <= 1'b1;
      end else if (retire_hit && retire_end) begin
        running[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[t] <= 1'b0;
      end else if (fetch_hit) begin
        in_flight[t] <= 1'b1;
      end else if (retire_hit) begin
        in_flight[t] <= 1'b0;
      end
    end

    // The response clears the wait from the tile's port, a cycle ahead of its
    // register-file write, so the thread is fetched in the write cycle and
    // reads the loaded value in D.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_wait[t] <= 1'b0;
      end else if (retire_hit && retire_wait) begin
        load_wait[t] <= 1'b1;
      end else if (response_hit) begin
        load_wait[t] <= 1'b0;
      end
    end

    // A thread has one load outstanding and issues nothing while it waits
    assert property (@(posedge clk) disable iff (!rst_n)
      response_hit |-> (load_wait[t] && !retire_hit));

    always_ff @(posedge clk) begin
      if (start_hit || retire_hit) begin
        pc[t] <= start_hit ? 8'd0 : retire_pc;
      end
    end
  end

  // --------------------------------------------------------------------------
  // F to D register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      decode_thread <= fetch_thread;
      decode_pc     <= fetch_pc;
    end
  end

endmodule
