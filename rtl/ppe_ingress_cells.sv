// ==========================================================================
// ppe_ingress_cells.sv
// Payload cell free list and link table
// ==========================================================================

module ppe_ingress_cells
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Allocation for the frame being written
  input  logic              alloc,
  input  logic              link_write,
  input  logic [CELL_W-1:0] link_from,
  output logic [CELL_W-1:0] spare,
  input  logic              frame_end,
  input  logic              frame_drop,

  // Egress side
  input  logic [CELL_W-1:0] link_cell,
  output logic [CELL_W-1:0] link_next,
  input  logic              free_valid,
  input  logic [CELL_W-1:0] free_cell,

  output logic [7:0]        free_count,
  output logic [7:0]        free_after
);

  logic [CELLS-1:0]             free_map;
  logic [CELLS-1:0]             frame_map;
  logic [CELLS-1:0][CELL_W-1:0] link;
  logic [CELLS-1:0]             refill_select;
  logic [CELL_W-1:0]            refill_cell;
  logic                         spare_valid;
  logic                         refill;
  logic                         free_valid_q;
  logic [CELL_W-1:0]            free_cell_q;

  // Frees cross the column from egress, so they are registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) free_cell_q <= free_cell;
  end

  // Lowest set bit, searched in groups of eight to keep the tree shallow
  function automatic logic [CELLS-1:0] lowest(input logic [CELLS-1:0] bits);
    localparam int GROUPS = CELLS / 8;
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [CELLS-1:0] first;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !(|(group_any & ((GROUPS'(1) << g) - 1'b1)));
    end
    for (int i = 0; i < CELLS; i++) begin
      first[i] = bits[i] && group_first[i/8] && !(|(bits[(i/8)*8 +: 8] & ((8'(1) << (i%8)) - 1'b1)));
    end
    return first;
  endfunction

  // Lowest free cell for the spare register
  assign refill_select = lowest(free_map);
  assign refill        = (!spare_valid || alloc) && (|free_map);

  always_comb begin
    refill_cell = '0;
    for (int c = 0; c < CELLS; c++) begin
      refill_cell = refill_cell | ({CELL_W{refill_select[c]}} & CELL_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (alloc || refill) begin
      spare_valid <= refill;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) spare <= refill_cell;
  end

  // An oversize frame always holds exactly MAX_CELLS cells, and the frame
  // map returns them all in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map  <= '1;
      frame_map <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (refill && refill_select[c]) begin
          free_map[c] <= 1'b0;
        end else if ((free_valid_q && free_cell_q == CELL_W'(c)) || (frame_drop && frame_map[c])) begin
          free_map[c] <= 1'b1;
        end
        if (frame_end) begin
          frame_map[c] <= 1'b0;
        end else if (alloc && spare == CELL_W'(c)) begin
          frame_map[c] <= 1'b1;
        end
      end
    end
  end

  // Free count, the spare included
  assign free_after = free_count - 8'(alloc) + 8'(free_valid_q) + (frame_drop ? 8'(MAX_CELLS) : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 8'(CELLS);
    end else begin
      free_count <= free_after;
    end
  end

  // Link table
  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (link_write && link_from == CELL_W'(c)) begin
        link[c] <= spare;
      end
    end
  end

  assign link_next = link[link_cell];

  assert property (@(posedge clk) disable iff (!rst_n) !alloc || spare_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !free_valid_q || !free_map[free_cell_q]);
  assert property (@(posedge clk) disable iff (!rst_n) free_count <= 8'(CELLS));

endmodule
