// ==========================================================================
// ppe_egress_oldest.sv
// Oldest valid command head by sequence number
// ==========================================================================

module ppe_egress_oldest #(
  parameter int HEADS = 8,
  parameter int SEQ_W = 8
) (
  input  logic [HEADS-1:0]            valid,
  input  logic [HEADS-1:0][SEQ_W-1:0] seq,
  output logic [HEADS-1:0]            oldest
);

  // Every pair is compared at once, so the depth is one subtraction and one
  // wide AND. A difference that is negative as a signed number marks the
  // older head, which holds while all live numbers lie within half the range.
  logic [HEADS-1:0][HEADS-1:0] ahead;

  for (genvar i = 0; i < HEADS; i++) begin : g_row
    for (genvar j = 0; j < HEADS; j++) begin : g_column
      if (i < j) begin : g_compare
        logic [SEQ_W-1:0] difference;
        assign difference  = seq[i] - seq[j];
        assign ahead[i][j] = difference[SEQ_W-1] || difference == '0;
      end else if (i > j) begin : g_mirror
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
    assign oldest[i] = valid[i] && &(ahead[i] | ~valid);
  end

endmodule
