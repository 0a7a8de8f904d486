// ==========================================================================
// code_bus_proof.sv
// Code bus register against its mutant, behind the CSR block
// ==========================================================================

module code_bus_proof (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,

  input  logic [7:0]  free_cells,
  input  logic [5:0]  live_entries,
  input  logic        dispatch_idle,
  input  logic        egress_idle,
  input  logic [5:0]  counter_events,

  input  logic        host_ready,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  localparam int TILES  = 8;
  localparam int CODE_W = TILES + 8 + 32;

  logic [TILES-1:0]  code_we;
  logic [7:0]        code_addr;
  logic [31:0]       code_data;
  logic [CODE_W-1:0] original_q;
  logic [CODE_W-1:0] mutant_q;

  // Outputs of the CSR block other than the code bus are left unread
  ppe_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (),
    .access_rdata   (),
    .access_error   (),
    .csr_active     (),
    .csr_busy       (),
    .ctrl_enable    (),
    .free_cells     (free_cells),
    .live_entries   (live_entries),
    .dispatch_idle  (dispatch_idle),
    .egress_idle    (egress_idle),
    .rx_frame       (counter_events[0]),
    .forward_frame  (counter_events[1]),
    .deliver_frame  (counter_events[2]),
    .drop_frame     (counter_events[3]),
    .oversize_frame (counter_events[4]),
    .illegal_frame  (counter_events[5]),
    .code_we        (code_we),
    .code_addr      (code_addr),
    .code_data      (code_data),
    .code_wake      (),
    .host_valid     (),
    .host_ready     (host_ready),
    .host_write     (),
    .host_context   (),
    .host_word      (),
    .host_data      (),
    .host_done      (host_done),
    .host_rdata     (host_rdata)
  );

  ppe_pipe #(
    .WIDTH (CODE_W),
    .VALID (TILES)
  ) u_original (
    .clk (clk),
    .d   ({code_data, code_addr, code_we}),
    .q   (original_q)
  );

  ppe_pipe_mutant #(
    .WIDTH (CODE_W),
    .VALID (TILES)
  ) u_mutant (
    .clk (clk),
    .d   ({code_data, code_addr, code_we}),
    .q   (mutant_q)
  );

  // Properties
  logic reset_seen;
  logic checking;

  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  // The CSR block holds a code_we left from power-up until its first reset,
  // so the check starts when that reset has reached the column register.
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    checking <= reset_seen;
  end

  // The tiles read address and data only with their own strobe
  always_comb begin
    if (checking) begin
      assert (mutant_q[TILES-1:0] == original_q[TILES-1:0]);
      if (|original_q[TILES-1:0]) assert (mutant_q == original_q);
    end
  end

endmodule
