// ==========================================================================
// slice_equivalence.sv
// Slice against the reference skid buffer, port by port
// ==========================================================================

module slice_equivalence #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_ready
);

  logic             reference_in_ready;
  logic             reference_out_valid;
  logic [WIDTH-1:0] reference_out_data;
  logic             design_in_ready;
  logic             design_out_valid;
  logic [WIDTH-1:0] design_out_data;

  ppe_slice_skid #(
    .WIDTH (WIDTH)
  ) u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (reference_in_ready),
    .in_data   (in_data),
    .out_valid (reference_out_valid),
    .out_ready (out_ready),
    .out_data  (reference_out_data)
  );

  ppe_slice #(
    .WIDTH (WIDTH)
  ) u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (design_in_ready),
    .in_data   (in_data),
    .out_valid (design_out_valid),
    .out_ready (out_ready),
    .out_data  (design_out_data)
  );

  // Properties
  logic reset_seen;
  logic written;

  initial begin
    reset_seen = 1'b0;
    written    = 1'b0;
  end

  // Both start from any state, so the check starts after the first reset.
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The data registers hold no reset, so out_data while out_valid is low
  // is compared only once a word has been accepted since the last reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (in_valid & reference_in_ready) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (design_in_ready == reference_in_ready);
      assert (design_out_valid == reference_out_valid);
      if (reference_out_valid) assert (design_out_data == reference_out_data);
      if (written) assert (design_out_data == reference_out_data);
    end
  end

endmodule
