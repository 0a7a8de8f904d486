// ==========================================================================
// ppe_ingress_buffer.sv
// Four-beat payload write buffer, one write per bank
// ==========================================================================

module ppe_ingress_buffer
  import ppe_pkg::*;
#(
  parameter int TAG_W = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push,
  input  logic [1:0]                  push_bank,
  input  logic [BANK_ROW_W-1:0]       push_row,
  input  logic [BEAT_W-1:0]           push_data,
  input  logic [TAG_W-1:0]            push_tag,

  output logic [BANKS-1:0]            wr_valid,
  output logic [BANKS*BANK_ROW_W-1:0] wr_row,
  output logic [BANKS*BEAT_W-1:0]     wr_data,
  input  logic [BANKS-1:0]            wr_grant,

  output logic [(1<<TAG_W)-1:0]       tag_busy
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][1:0]            slot_bank;
  logic [SLOTS-1:0][BANK_ROW_W-1:0] slot_row;
  logic [SLOTS-1:0][BEAT_W-1:0]     slot_data;
  logic [SLOTS-1:0][TAG_W-1:0]      slot_tag;
  logic [SLOTS-1:0]                 older [SLOTS];
  logic [SLOTS-1:0]                 wants [BANKS];
  logic [SLOTS-1:0]                 pick [BANKS];
  logic [SLOTS-1:0]                 written;
  logic [SLOTS-1:0]                 fill;

  // Oldest beat per bank. Two beats can only meet on one row when an
  // oversize frame's cells are reused at once, and age order then keeps
  // the newer beat.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        wants[b][s] = slot_valid[s] && slot_bank[s] == 2'(b);
      end
      for (int s = 0; s < SLOTS; s++) begin
        pick[b][s] = wants[b][s] && !(|(wants[b] & older[s]));
      end
    end
  end

  always_comb begin
    wr_row  = '0;
    wr_data = '0;
    written = '0;
    for (int b = 0; b < BANKS; b++) begin
      wr_valid[b] = |wants[b];
      for (int s = 0; s < SLOTS; s++) begin
        wr_row[b*BANK_ROW_W +: BANK_ROW_W] = wr_row[b*BANK_ROW_W +: BANK_ROW_W]
                                             | ({BANK_ROW_W{pick[b][s]}} & slot_row[s]);
        wr_data[b*BEAT_W +: BEAT_W]        = wr_data[b*BEAT_W +: BEAT_W]
                                             | ({BEAT_W{pick[b][s]}} & slot_data[s]);
        written[s]                         = written[s] | (pick[b][s] & wr_grant[b]);
      end
    end
  end

  // Fill the lowest slot that is empty at the start of the cycle
  always_comb begin
    fill = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) fill = SLOTS'(push) << s;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fill[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (written[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fill[s]) begin
        slot_bank[s] <= push_bank;
        slot_row[s]  <= push_row;
        slot_data[s] <= push_data;
        slot_tag[s]  <= push_tag;
      end
    end
  end

  // Age matrix, row s marks the slots older than s
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (!rst_n) begin
          older[s][j] <= 1'b0;
        end else if (fill[s]) begin
          older[s][j] <= slot_valid[j];
        end else if (fill[j]) begin
          older[s][j] <= 1'b0;
        end
      end
    end
  end

  // Frames with a beat still buffered
  always_comb begin
    tag_busy = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s]) tag_busy[slot_tag[s]] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || !(&slot_valid));

endmodule
