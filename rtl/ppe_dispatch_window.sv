// ==========================================================================
// ppe_dispatch_window.sv
// Dispatch sequence numbers and the outstanding window
// ==========================================================================

module ppe_dispatch_window
  import ppe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             take_valid,
  input  logic [SEQ_W-1:0] take_seq,
  input  logic             reserve_pop,
  input  logic             reserve_new,
  output logic [SEQ_W-1:0] next_seq,
  output logic             room_one,
  output logic             room_two
);

  localparam int HALF = 1 << (SEQ_W - 1);

  logic             take_valid_q;
  logic [SEQ_W-1:0] take_seq_q;
  logic [SEQ_W-1:0] oldest;
  logic [SEQ_W-1:0] span;
  logic [SEQ_W-2:0] second_slot;
  logic [HALF-1:0]  outstanding;
  logic             advance;

  // Take reports cross the column, so they are registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
    end else begin
      take_valid_q <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) take_seq_q <= take_seq;
  end

  // Window occupancy
  assign span        = next_seq - oldest;
  assign room_one    = span < SEQ_W'(HALF);
  assign room_two    = span < SEQ_W'(HALF - 1);
  assign second_slot = next_seq[SEQ_W-2:0] + 1'b1;

  // Outstanding numbers differ by less than HALF, so the low bits name
  // each one uniquely.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int n = 0; n < HALF; n++) begin
        if ((reserve_pop || reserve_new) && next_seq[SEQ_W-2:0] == (SEQ_W-1)'(n)) begin
          outstanding[n] <= 1'b1;
        end else if (reserve_pop && reserve_new && second_slot == (SEQ_W-1)'(n)) begin
          outstanding[n] <= 1'b1;
        end else if (take_valid_q && take_seq_q[SEQ_W-2:0] == (SEQ_W-1)'(n)) begin
          outstanding[n] <= 1'b0;
        end
      end
    end
  end

  // Oldest untaken number, one step per cycle
  assign advance = (oldest != next_seq) && !outstanding[oldest[SEQ_W-2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      oldest   <= '0;
    end else begin
      next_seq <= next_seq + SEQ_W'(reserve_pop) + SEQ_W'(reserve_new);
      if (advance) oldest <= oldest + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !reserve_pop || room_one);
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve_pop && reserve_new) || room_two);
  assert property (@(posedge clk) disable iff (!rst_n) !reserve_new || room_one);
  assert property (@(posedge clk) disable iff (!rst_n) !take_valid_q || outstanding[take_seq_q[SEQ_W-2:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) !take_valid_q || SEQ_W'(take_seq_q - oldest) < span);

endmodule
