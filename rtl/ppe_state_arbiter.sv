// ==========================================================================
// ppe_state_arbiter.sv
// Round-robin pick among state requesters of one bank
// ==========================================================================

module ppe_state_arbiter #(
  parameter int PORTS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] held_request,
  input  logic             hold,
  output logic             access,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] full_grant;
  logic [PORTS-1:0] held_grant;

  // Lowest requester after the last grant, else lowest overall
  function automatic logic [PORTS-1:0] pick(input logic [PORTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      pick[p] = bits[p] && !seen;
      seen    = seen || bits[p];
    end
  endfunction

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] bits,
                                                   input logic [PORTS-1:0] after);
    return (|(bits & after)) ? pick(bits & after) : pick(bits);
  endfunction

  // Both request sets are arbitrated at once and hold selects the result
  // late, because hold depends on the requests of both banks.
  assign full_grant = round_robin(request, after_last);
  assign held_grant = round_robin(held_request, after_last);
  assign grant      = hold ? held_grant : full_grant;
  assign access     = hold ? |held_request : |request;

  // Pointer moves only when the bank takes the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (access) begin
      after_last <= ~({grant[PORTS-2:0], 1'b0} - PORTS'(1));
    end
  end

endmodule
