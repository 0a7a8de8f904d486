// ==========================================================================
// arbiter_equivalence.sv
// Bank arbiter against its earlier form, port by port
// ==========================================================================

module arbiter_equivalence #(
  parameter int PORTS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] load,
  input  logic             hold
);

  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] held_request;
  logic             reference_access;
  logic [PORTS-1:0] reference_grant;
  logic             design_access;
  logic [PORTS-1:0] design_grant;

  // Earlier form: tile loads are masked ahead of the arbiter
  assign eligible         = request & ~(load & {PORTS{hold}});
  assign reference_access = |eligible;

  ppe_state_arbiter_before #(
    .PORTS (PORTS)
  ) u_reference (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (reference_access),
    .grant   (reference_grant)
  );

  assign held_request = request & ~load;

  ppe_state_arbiter #(
    .PORTS (PORTS)
  ) u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .held_request (held_request),
    .hold         (hold),
    .access       (design_access),
    .grant        (design_grant)
  );

  // Properties
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  // Both start from any state, so the check starts after the first reset.
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen) begin
      assert (design_access == reference_access);
      assert (design_grant == reference_grant);
    end
  end

endmodule
