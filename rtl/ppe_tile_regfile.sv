// ==========================================================================
// ppe_tile_regfile.sv
// Per-thread RV32E register file in flip-flops
// ==========================================================================

module ppe_tile_regfile #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,

  input  logic [THREAD_W-1:0] read_thread,
  input  logic [3:0]          read_index_a,
  input  logic [3:0]          read_index_b,
  output logic [31:0]         read_value_a,
  output logic [31:0]         read_value_b,

  input  logic                write_enable,
  input  logic [THREAD_W-1:0] write_thread,
  input  logic [3:0]          write_index,
  input  logic [31:0]         write_value,

  input  logic                load_enable,
  input  logic [THREAD_W-1:0] load_thread,
  input  logic [3:0]          load_index,
  input  logic [31:0]         load_value
);

  logic [THREADS-1:0][15:1][31:0] registers;
  logic [15:1][31:0]              thread_registers;

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------

  // The load port and the M-stage port never name the same thread in one
  // cycle, because a thread waiting for a load issues nothing.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic        load_hit;
    logic        write_hit;
    logic [31:0] value;

    assign load_hit  = load_enable && (load_thread == THREAD_W'(t));
    assign write_hit = write_enable && (write_thread == THREAD_W'(t));
    assign value     = load_hit ? load_value : write_value;

    for (genvar i = 1; i < 16; i++) begin : g_register
      always_ff @(posedge clk) begin
        if ((load_hit && (load_index == 4'(i))) || (write_hit && (write_index == 4'(i)))) begin
          registers[t][i] <= value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Select the thread first. It comes from a register, while the register
  // fields arrive late from the code store.
  assign thread_registers = registers[read_thread];
  assign read_value_a     = (read_index_a == 4'd0) ? 32'd0 : thread_registers[read_index_a];
  assign read_value_b     = (read_index_b == 4'd0) ? 32'd0 : thread_registers[read_index_b];

endmodule
