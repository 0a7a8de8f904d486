// ==========================================================================
// ppe_pkg.sv
// Shared widths, codes and addresses
// ==========================================================================

package ppe_pkg;

  // Frame buffer
  localparam int CELLS        = 128;
  localparam int CELL_W       = 7;
  localparam int CELL_BEATS   = 8;
  localparam int MAX_CELLS    = 12;
  localparam int LENGTH_W     = 11;
  localparam int MAX_LENGTH   = 1536;
  localparam int BEAT_W       = 128;
  localparam int KEEP_W       = 16;
  localparam int BANKS        = 4;
  localparam int BANK_ROW_W   = 8;

  // Ordering and dispatch
  localparam int TILES        = 8;
  localparam int TILE_W       = 3;
  localparam int ENTRIES      = 32;
  localparam int INDEX_W      = 5;
  localparam int SEQ_W        = 8;
  localparam int CONTEXT_W    = 9;
  localparam int HEADER_W     = 256;
  localparam int HEADER_OFFSET = 14;

  // Message state
  localparam int STATE_ROW_W  = 64;
  localparam int WORD_W       = 32;

  // Code store
  localparam int CODE_WORDS   = 256;
  localparam int CODE_ADDR_W  = 8;

  // Commands
  localparam logic [1:0] OP_FORWARD = 2'd0;
  localparam logic [1:0] OP_DELIVER = 2'd1;
  localparam logic [1:0] OP_DROP    = 2'd2;
  localparam logic [1:0] OP_ILLEGAL = 2'd3;

  // Handler data addresses
  localparam logic [11:0] HANDLER_LENGTH  = 12'h020;
  localparam logic [11:0] HANDLER_CONTEXT = 12'h024;
  localparam logic [11:0] HANDLER_STATE0  = 12'h100;
  localparam logic [11:0] HANDLER_STATE1  = 12'h104;
  localparam logic [11:0] HANDLER_COMMAND = 12'h200;

  // Host registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_RX_FRAMES   = 16'h0010;
  localparam logic [15:0] REG_FORWARD     = 16'h0014;
  localparam logic [15:0] REG_DELIVER     = 16'h0018;
  localparam logic [15:0] REG_DROP        = 16'h001C;
  localparam logic [15:0] REG_OVERSIZE    = 16'h0020;
  localparam logic [15:0] REG_ILLEGAL     = 16'h0024;
  localparam logic [31:0] ID_VALUE        = 32'h5050_4531;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
