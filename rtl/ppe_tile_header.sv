// ==========================================================================
// ppe_tile_header.sv
// Per-thread header window, frame length and context
// ==========================================================================

module ppe_tile_header #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,

  input  logic                start_valid,
  input  logic [THREAD_W-1:0] start_thread,
  input  logic [255:0]        start_header,
  input  logic [10:0]         start_length,
  input  logic [8:0]          start_context,

  input  logic [THREAD_W-1:0] read_thread,
  input  logic [2:0]          read_word,
  output logic [31:0]         window_word,
  output logic [10:0]         frame_length,
  output logic [8:0]          frame_context
);

  logic [THREADS-1:0][7:0][31:0] windows;
  logic [THREADS-1:0][10:0]      lengths;
  logic [THREADS-1:0][8:0]       contexts;
  logic [7:0][31:0]              thread_window;

  // --------------------------------------------------------------------------
  // Dispatch write
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_ff @(posedge clk) begin
      if (start_valid && (start_thread == THREAD_W'(t))) begin
        windows[t]  <= start_header;
        lengths[t]  <= start_length;
        contexts[t] <= start_context;
      end
    end
  end

  // --------------------------------------------------------------------------
  // M-stage read
  // --------------------------------------------------------------------------

  assign thread_window = windows[read_thread];
  assign window_word   = thread_window[read_word];
  assign frame_length  = lengths[read_thread];
  assign frame_context = contexts[read_thread];

endmodule
