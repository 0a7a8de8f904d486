// ==========================================================================
// ppe_slice_skid.sv
// Reference skid buffer with main and skid registers
// ==========================================================================

module ppe_slice_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_in;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;

  assign take_in   = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | take_in);
  assign skid_load = ~main_free & take_in;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (take_in) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) out_valid <= skid_valid | take_in;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_load) out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (skid_load) skid_data <= in_data;
  end

endmodule
