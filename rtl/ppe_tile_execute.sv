// ==========================================================================
// ppe_tile_execute.sv
// ALU, shifter, branch resolution and data address
// ==========================================================================

module ppe_tile_execute #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                execute_valid,
  input  logic [THREAD_W-1:0] execute_thread,
  input  logic [7:0]          execute_pc,
  input  logic [31:0]         execute_rs1,
  input  logic [31:0]         execute_rs2,
  input  logic [31:0]         execute_imm,
  input  logic [3:0]          execute_rd,
  input  logic                execute_rd_write,
  input  logic [2:0]          execute_funct3,
  input  logic                execute_arithmetic,
  input  logic                execute_subtract,
  input  logic                execute_alternate,
  input  logic                execute_use_imm,
  input  logic                execute_pc_operand,
  input  logic                execute_zero_operand,
  input  logic                execute_branch,
  input  logic                execute_jal,
  input  logic                execute_jalr,
  input  logic                execute_load,
  input  logic                execute_store,
  input  logic                execute_illegal,

  output logic                memory_valid,
  output logic [THREAD_W-1:0] memory_thread,
  output logic [7:0]          memory_pc,
  output logic                memory_taken,
  output logic [7:0]          memory_target,
  output logic [31:0]         memory_result,
  output logic [31:0]         memory_store_data,
  output logic [3:0]          memory_rd,
  output logic                memory_rd_write,
  output logic [2:0]          memory_funct3,
  output logic                memory_load,
  output logic                memory_store,
  output logic                memory_illegal,
  output logic                memory_window_region,
  output logic                memory_length_region,
  output logic                memory_context_region,
  output logic                memory_state_region,
  output logic                memory_command_region
);

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] adder_b;
  logic [31:0] sum;
  logic        carry;
  logic [31:0] half_sum;
  logic [5:0][31:0] carry_generate;
  logic [4:0][31:0] carry_propagate;
  logic        less_signed;
  logic        less_unsigned;
  logic        equal;

  logic        shift_left;
  logic [31:0] shift_source;
  logic [32:0] shift_extended;
  logic [31:0] shift_output;
  logic [31:0] shift_result;

  logic [31:0] arithmetic_result;
  logic [31:0] result;
  logic [7:0]  pc_increment;
  logic [7:0]  target;
  logic        taken;

  function automatic logic [31:0] reverse(input logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      reverse[i] = value[31 - i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Operands and adder
  // --------------------------------------------------------------------------

  always_comb begin
    if (execute_zero_operand) begin
      operand_a = 32'd0;
    end else if (execute_pc_operand) begin
      operand_a = {22'd0, execute_pc, 2'b00};
    end else begin
      operand_a = execute_rs1;
    end
  end

  assign operand_b = execute_use_imm ? execute_imm : execute_rs2;
  assign adder_b   = execute_subtract ? ~operand_b : operand_b;

  // Kogge-Stone carry tree. A plain + maps to a near-ripple chain that
  // leaves too little of the cycle for the compare and result select.
  assign half_sum           = operand_a ^ adder_b;
  assign carry_generate[0]  = (operand_a & adder_b) | {31'd0, half_sum[0] && execute_subtract};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign carry_generate[level + 1][i] = carry_generate[level][i]
                                           || (carry_propagate[level][i] && carry_generate[level][i - (1 << level)]);
      end else begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
      end

      if (level < 4) begin : g_propagate
        if (i >= (1 << level)) begin : g_merge
          assign carry_propagate[level + 1][i] = carry_propagate[level][i] && carry_propagate[level][i - (1 << level)];
        end else begin : g_pass
          assign carry_propagate[level + 1][i] = carry_propagate[level][i];
        end
      end
    end
  end

  assign sum   = half_sum ^ {carry_generate[5][30:0], execute_subtract};
  assign carry = carry_generate[5][31];

  assign less_unsigned = !carry;
  assign less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];
  assign equal         = operand_a == operand_b;

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  // One right shifter serves all three shifts, with the operand reversed for SLL
  assign shift_left     = !execute_funct3[2];
  assign shift_source   = shift_left ? reverse(operand_a) : operand_a;
  assign shift_extended = {execute_alternate && operand_a[31], shift_source};
  assign shift_output   = 32'($signed(shift_extended) >>> operand_b[4:0]);
  assign shift_result   = shift_left ? reverse(shift_output) : shift_output;

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  always_comb begin
    case (execute_funct3)
      3'b000:  arithmetic_result = sum;
      3'b010:  arithmetic_result = {31'd0, less_signed};
      3'b011:  arithmetic_result = {31'd0, less_unsigned};
      3'b100:  arithmetic_result = operand_a ^ operand_b;
      3'b110:  arithmetic_result = operand_a | operand_b;
      3'b111:  arithmetic_result = operand_a & operand_b;
      default: arithmetic_result = shift_result;
    endcase
  end

  assign pc_increment = execute_pc + 8'd1;

  always_comb begin
    if (execute_jal || execute_jalr) begin
      result = {22'd0, pc_increment, 2'b00};
    end else if (execute_arithmetic) begin
      result = arithmetic_result;
    end else begin
      result = sum;
    end
  end

  // --------------------------------------------------------------------------
  // Branch and next PC
  // --------------------------------------------------------------------------

  always_comb begin
    case (execute_funct3)
      3'b000:  taken = equal;
      3'b001:  taken = !equal;
      3'b100:  taken = less_signed;
      3'b101:  taken = !less_signed;
      3'b110:  taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

  // Targets are byte addresses modulo 1 KB, so bits 9:2 give the word. The
  // choice against PC + 1 is left to M, off the compare path.
  assign target = execute_jalr ? sum[9:2] : execute_pc + execute_imm[9:2];

  // --------------------------------------------------------------------------
  // X to M register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= execute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_valid) begin
      memory_thread         <= execute_thread;
      memory_pc             <= execute_pc;
      memory_taken          <= execute_jal || execute_jalr || (execute_branch && taken);
      memory_target         <= target;
      memory_result         <= result;
      memory_store_data     <= execute_rs2;
      memory_rd             <= execute_rd;
      memory_rd_write       <= execute_rd_write;
      memory_funct3         <= execute_funct3;
      memory_load           <= execute_load;
      memory_store          <= execute_store;
      memory_illegal        <= execute_illegal;
      memory_window_region  <= sum[11:5] == 7'h00;
      memory_length_region  <= sum[11:2] == 10'h008;
      memory_context_region <= sum[11:2] == 10'h009;
      memory_state_region   <= sum[11:3] == 9'h020;
      memory_command_region <= sum[11:2] == 10'h080;
    end
  end

endmodule
