// ==========================================================================
// ppe_slice.sv
// Two-entry skid buffer with registered handshakes
// ==========================================================================

module ppe_slice #(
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
  logic             read_pointer;
  logic             write_pointer;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic             take_in;
  logic             take_out;
  logic             main_free;
  logic             skid_valid_next;

  assign take_in   = in_valid & in_ready;
  assign take_out  = out_valid & out_ready;
  assign main_free = ~out_valid | out_ready;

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

  // Entry pointers
  // The read pointer stays on the last word when the buffer drains, so
  // out_data holds that word until the next input arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
    end else if (take_out & (skid_valid | take_in)) begin
      read_pointer <= ~read_pointer;
    end
  end

  // With one word held the next input goes to the other entry, and with
  // none or two to the entry under the read pointer.
  assign write_pointer = read_pointer ^ out_valid ^ skid_valid;

  // Data
  // The entries load on accepted inputs alone, never on out_ready. Each
  // load enable drives a clock gate that is clocked ahead of its registers,
  // and out_ready can arrive late (the state bank arbiters' grant).
  always_ff @(posedge clk) begin
    if (take_in & ~write_pointer) entry0_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (take_in & write_pointer) entry1_data <= in_data;
  end

  assign out_data = read_pointer ? entry1_data : entry0_data;

endmodule
