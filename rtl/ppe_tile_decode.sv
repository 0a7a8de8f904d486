// ==========================================================================
// ppe_tile_decode.sv
// RV32E decode and operand capture
// ==========================================================================

module ppe_tile_decode #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                decode_valid,
  input  logic [THREAD_W-1:0] decode_thread,
  input  logic [7:0]          decode_pc,
  input  logic [31:0]         instruction,

  output logic [3:0]          rs1_index,
  output logic [3:0]          rs2_index,
  input  logic [31:0]         rs1_value,
  input  logic [31:0]         rs2_value,

  output logic                execute_valid,
  output logic [THREAD_W-1:0] execute_thread,
  output logic [7:0]          execute_pc,
  output logic [31:0]         execute_rs1,
  output logic [31:0]         execute_rs2,
  output logic [31:0]         execute_imm,
  output logic [3:0]          execute_rd,
  output logic                execute_rd_write,
  output logic [2:0]          execute_funct3,
  output logic                execute_arithmetic,
  output logic                execute_subtract,
  output logic                execute_alternate,
  output logic                execute_use_imm,
  output logic                execute_pc_operand,
  output logic                execute_zero_operand,
  output logic                execute_branch,
  output logic                execute_jal,
  output logic                execute_jalr,
  output logic                execute_load,
  output logic                execute_store,
  output logic                execute_illegal
);

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [3:0]  rd;

  logic        is_lui;
  logic        is_auipc;
  logic        is_jal;
  logic        is_jalr;
  logic        is_branch;
  logic        is_load;
  logic        is_store;
  logic        is_op_imm;
  logic        is_op;
  logic        is_fence;

  logic        uses_rd;
  logic        uses_rs1;
  logic        uses_rs2;
  logic        bad_register;
  logic        illegal;
  logic        shift_funct;

  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic [31:0] imm;

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------

  assign opcode    = instruction[6:0];
  assign funct3    = instruction[14:12];
  assign funct7    = instruction[31:25];
  assign rd        = instruction[10:7];
  assign rs1_index = instruction[18:15];
  assign rs2_index = instruction[23:20];

  // --------------------------------------------------------------------------
  // Opcode classes
  // --------------------------------------------------------------------------

  assign shift_funct = funct3[1:0] == 2'b01;

  assign is_lui    = opcode == 7'b0110111;
  assign is_auipc  = opcode == 7'b0010111;
  assign is_jal    = opcode == 7'b1101111;
  assign is_jalr   = (opcode == 7'b1100111) && (funct3 == 3'b000);
  assign is_branch = (opcode == 7'b1100011) && (funct3[2:1] != 2'b01);
  assign is_load   = (opcode == 7'b0000011) && (funct3[1:0] != 2'b11) && (funct3[2:1] != 2'b11);
  assign is_store  = (opcode == 7'b0100011) && !funct3[2] && (funct3[1:0] != 2'b11);
  assign is_fence  = (opcode == 7'b0001111) && (funct3 == 3'b000);

  assign is_op_imm = (opcode == 7'b0010011)
                  && (!shift_funct
                      || (funct7 == 7'b0000000)
                      || (funct3[2] && (funct7 == 7'b0100000)));

  assign is_op     = (opcode == 7'b0110011)
                  && ((funct7 == 7'b0000000)
                      || ((funct7 == 7'b0100000) && (funct3 == 3'b000 || funct3 == 3'b101)));

  // --------------------------------------------------------------------------
  // Illegal encodings
  // --------------------------------------------------------------------------

  // Bit 4 set in a register field in use names x16 to x31
  assign uses_rd  = is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_imm || is_op;
  assign uses_rs1 = is_jalr || is_branch || is_load || is_store || is_op_imm || is_op;
  assign uses_rs2 = is_branch || is_store || is_op;

  assign bad_register = (uses_rd && instruction[11])
                     || (uses_rs1 && instruction[19])
                     || (uses_rs2 && instruction[24]);

  assign illegal = bad_register
                || !(is_lui || is_auipc || is_jal || is_jalr || is_branch
                     || is_load || is_store || is_op_imm || is_op || is_fence);

  // --------------------------------------------------------------------------
  // Immediates
  // --------------------------------------------------------------------------

  assign imm_i = {{20{instruction[31]}}, instruction[31:20]};
  assign imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign imm_b = {{19{instruction[31]}}, instruction[31], instruction[7],
                  instruction[30:25], instruction[11:8], 1'b0};
  assign imm_u = {instruction[31:12], 12'd0};
  assign imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12],
                  instruction[20], instruction[30:21], 1'b0};

  always_comb begin
    if (is_lui || is_auipc) begin
      imm = imm_u;
    end else if (is_jal) begin
      imm = imm_j;
    end else if (is_branch) begin
      imm = imm_b;
    end else if (is_store) begin
      imm = imm_s;
    end else begin
      imm = imm_i;
    end
  end

  // --------------------------------------------------------------------------
  // D to X register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      execute_thread       <= decode_thread;
      execute_pc           <= decode_pc;
      execute_rs1          <= rs1_value;
      execute_rs2          <= rs2_value;
      execute_imm          <= imm;
      execute_rd           <= rd;
      execute_rd_write     <= uses_rd && (rd != 4'd0) && !illegal;
      execute_funct3       <= funct3;
      execute_arithmetic   <= is_op || is_op_imm;
      execute_subtract     <= is_branch
                           || (is_op && funct7[5] && (funct3 == 3'b000))
                           || ((is_op || is_op_imm) && (funct3[2:1] == 2'b01));
      execute_alternate    <= (is_op || is_op_imm) && (funct3 == 3'b101) && instruction[30];
      execute_use_imm      <= !(is_op || is_branch);
      execute_pc_operand   <= is_auipc;
      execute_zero_operand <= is_lui;
      execute_branch       <= is_branch && !illegal;
      execute_jal          <= is_jal && !illegal;
      execute_jalr         <= is_jalr && !illegal;
      execute_load         <= is_load && !illegal;
      execute_store        <= is_store && !illegal;
      execute_illegal      <= illegal;
    end
  end

endmodule
