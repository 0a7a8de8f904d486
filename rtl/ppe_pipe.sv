// ==========================================================================
// ppe_pipe.sv
// One register stage for a column bus
// ==========================================================================

module ppe_pipe #(
  parameter int WIDTH = 1,
  parameter int VALID = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (VALID == 0) begin : g_plain

    always_ff @(posedge clk) begin
      q <= d;
    end

  end else begin : g_strobed

    // The low VALID bits are strobes and load every cycle. The rest is
    // payload that is only read with a strobe, so it loads under the OR of
    // the strobes and can be clock-gated.
    logic load;

    assign load = |d[VALID-1:0];

    always_ff @(posedge clk) begin
      q[VALID-1:0] <= d[VALID-1:0];
    end

    always_ff @(posedge clk) begin
      if (load) q[WIDTH-1:VALID] <= d[WIDTH-1:VALID];
    end

  end

endmodule
