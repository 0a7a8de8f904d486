// ==========================================================================
// ppe_state_arbiter_before.sv
// State bank arbiter as it stood before the parallel pick
// ==========================================================================

module ppe_state_arbiter_before #(
  parameter int PORTS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic             advance,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] candidates;

  // Lowest requester after the last grant, else lowest overall
  assign masked     = request & after_last;
  assign candidates = (|masked) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = candidates[p] && !seen;
      seen     = seen || candidates[p];
    end
  end

  // Pointer moves only when the bank takes the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= ~({grant[PORTS-2:0], 1'b0} - PORTS'(1));
    end
  end

endmodule
