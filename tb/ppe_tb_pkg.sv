// ==========================================================================
// ppe_tb_pkg.sv
// RV32E encoder, handler programs and frame types
// ==========================================================================

package ppe_tb_pkg;

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // A private generator keeps every run repeatable from its seed alone,
  // whatever the simulator does with $urandom.
  class tb_random;
    logic [31:0] seed;

    function new(logic [31:0] start);
      seed = (start == 0) ? 32'h1234_5677 : start;
    endfunction

    function logic [31:0] next();
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      return seed;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------------

  class tb_frame;
    logic [7:0] data[$];
    bit         tdest;
    int         serial;
    int         context_index;
    longint     not_before;
    longint     start_cycle;
    longint     end_cycle;

    function int length();
      return data.size();
    endfunction

    function tb_frame copy();
      tb_frame other = new();
      other.data = data;
      other.tdest = tdest;
      other.serial = serial;
      other.context_index = context_index;
      other.not_before = not_before;
      return other;
    endfunction

    function bit same_bytes(tb_frame other);
      if (other.data.size() != data.size())
        return 0;
      foreach (data[i])
        if (data[i] !== other.data[i])
          return 0;
      return 1;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // RV32E encoding
  // ------------------------------------------------------------------------

  localparam logic [6:0] OPC_LUI    = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPC_JAL    = 7'b1101111;
  localparam logic [6:0] OPC_JALR   = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH = 7'b1100011;
  localparam logic [6:0] OPC_LOAD   = 7'b0000011;
  localparam logic [6:0] OPC_STORE  = 7'b0100011;
  localparam logic [6:0] OPC_OPIMM  = 7'b0010011;
  localparam logic [6:0] OPC_OP     = 7'b0110011;
  localparam logic [6:0] OPC_FENCE  = 7'b0001111;
  localparam logic [6:0] OPC_SYSTEM = 7'b1110011;

  function automatic logic [31:0] enc_r(int f7, int rs2, int rs1, int f3, int rd, logic [6:0] opcode);
    return {f7[6:0], rs2[4:0], rs1[4:0], f3[2:0], rd[4:0], opcode};
  endfunction

  function automatic logic [31:0] enc_i(int imm, int rs1, int f3, int rd, logic [6:0] opcode);
    return {imm[11:0], rs1[4:0], f3[2:0], rd[4:0], opcode};
  endfunction

  function automatic logic [31:0] enc_s(int imm, int rs2, int rs1, int f3);
    return {imm[11:5], rs2[4:0], rs1[4:0], f3[2:0], imm[4:0], OPC_STORE};
  endfunction

  function automatic logic [31:0] enc_b(int offset, int rs2, int rs1, int f3);
    return {offset[12], offset[10:5], rs2[4:0], rs1[4:0], f3[2:0], offset[4:1], offset[11], OPC_BRANCH};
  endfunction

  // Upper immediates
  function automatic logic [31:0] rv_lui(int rd, int upper);
    return {upper[19:0], rd[4:0], OPC_LUI};
  endfunction

  function automatic logic [31:0] rv_auipc(int rd, int upper);
    return {upper[19:0], rd[4:0], OPC_AUIPC};
  endfunction

  // Jumps
  function automatic logic [31:0] rv_jal(int rd, int offset);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], OPC_JAL};
  endfunction

  function automatic logic [31:0] rv_jalr(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 0, rd, OPC_JALR);
  endfunction

  // Branches
  function automatic logic [31:0] rv_beq(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 0);
  endfunction

  function automatic logic [31:0] rv_bne(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 1);
  endfunction

  function automatic logic [31:0] rv_blt(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 4);
  endfunction

  function automatic logic [31:0] rv_bge(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 5);
  endfunction

  function automatic logic [31:0] rv_bltu(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 6);
  endfunction

  function automatic logic [31:0] rv_bgeu(int rs1, int rs2, int offset);
    return enc_b(offset, rs2, rs1, 7);
  endfunction

  // Loads
  function automatic logic [31:0] rv_lb(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 0, rd, OPC_LOAD);
  endfunction

  function automatic logic [31:0] rv_lh(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 1, rd, OPC_LOAD);
  endfunction

  function automatic logic [31:0] rv_lw(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 2, rd, OPC_LOAD);
  endfunction

  function automatic logic [31:0] rv_lbu(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 4, rd, OPC_LOAD);
  endfunction

  function automatic logic [31:0] rv_lhu(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 5, rd, OPC_LOAD);
  endfunction

  // Stores
  function automatic logic [31:0] rv_sb(int rs2, int rs1, int imm);
    return enc_s(imm, rs2, rs1, 0);
  endfunction

  function automatic logic [31:0] rv_sh(int rs2, int rs1, int imm);
    return enc_s(imm, rs2, rs1, 1);
  endfunction

  function automatic logic [31:0] rv_sw(int rs2, int rs1, int imm);
    return enc_s(imm, rs2, rs1, 2);
  endfunction

  // Register and immediate arithmetic
  function automatic logic [31:0] rv_addi(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 0, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_slti(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 2, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_sltiu(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 3, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_xori(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 4, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_ori(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 6, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_andi(int rd, int rs1, int imm);
    return enc_i(imm, rs1, 7, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_slli(int rd, int rs1, int shamt);
    return enc_r(0, shamt, rs1, 1, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_srli(int rd, int rs1, int shamt);
    return enc_r(0, shamt, rs1, 5, rd, OPC_OPIMM);
  endfunction

  function automatic logic [31:0] rv_srai(int rd, int rs1, int shamt);
    return enc_r(7'h20, shamt, rs1, 5, rd, OPC_OPIMM);
  endfunction

  // Register and register arithmetic
  function automatic logic [31:0] rv_add(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 0, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_sub(int rd, int rs1, int rs2);
    return enc_r(7'h20, rs2, rs1, 0, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_sll(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 1, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_slt(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 2, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_sltu(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 3, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_xor(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 4, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_srl(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 5, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_sra(int rd, int rs1, int rs2);
    return enc_r(7'h20, rs2, rs1, 5, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_or(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 6, rd, OPC_OP);
  endfunction

  function automatic logic [31:0] rv_and(int rd, int rs1, int rs2);
    return enc_r(0, rs2, rs1, 7, rd, OPC_OP);
  endfunction

  // System and no-ops
  function automatic logic [31:0] rv_nop();
    return rv_addi(0, 0, 0);
  endfunction

  function automatic logic [31:0] rv_fence();
    return 32'h0FF0_000F;
  endfunction

  function automatic logic [31:0] rv_ecall();
    return 32'h0000_0073;
  endfunction

  function automatic logic [31:0] rv_ebreak();
    return 32'h0010_0073;
  endfunction

  // ------------------------------------------------------------------------
  // Program image
  // ------------------------------------------------------------------------

  class rv_program;
    string       name;
    logic [31:0] words[$];

    function new(string text);
      name = text;
    endfunction

    function int here();
      return words.size();
    endfunction

    function void put(logic [31:0] word);
      words.push_back(word);
    endfunction

    // Load a 32-bit constant in two instructions
    function void constant(int rd, logic [31:0] value);
      logic [31:0] upper = value + 32'h800;
      put(rv_lui(rd, int'(upper[31:12])));
      put(rv_addi(rd, rd, int'({{20{value[11]}}, value[11:0]})));
    endfunction

    // Forward branches are placed as holes and filled once the target is known
    function int hole();
      words.push_back(32'h0);
      return words.size() - 1;
    endfunction

    // Words left unknown are not loaded, so sparse layouts keep older code
    function void skip_to(int address);
      while (words.size() < address)
        words.push_back('x);
    endfunction

    function int offset_to(int from, int target);
      return (target - from) * 4;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Handler programs
  // ------------------------------------------------------------------------

  // Standard handler. Window byte 2 holds the operation in bits 1:0 (3 runs
  // ECALL) and a no-op count in bits 7:2, byte 3 a loop count, and bytes 4 to
  // 7 data folded into state word 1. Word 0 counts the frames of the context.
  function automatic rv_program program_main();
    rv_program p = new("main");
    int to_forward_bare;
    int to_forward_a;
    int to_forward_b;
    int loop_top;
    int loop_exit;
    int sled_jump;
    int auipc_at;
    int to_illegal;
    int forward_at;

    p.put(rv_lw(1, 0, 'h020));
    p.put(rv_addi(2, 0, 16));
    to_forward_bare = p.hole();
    p.put(rv_lw(3, 0, 'h100));
    p.put(rv_addi(3, 3, 1));
    p.put(rv_sw(3, 0, 'h100));
    p.put(rv_addi(2, 0, 22));
    to_forward_a = p.hole();
    p.put(rv_lw(4, 0, 'h104));
    p.put(rv_lw(5, 0, 4));
    p.put(rv_xor(4, 4, 5));
    p.put(rv_add(4, 4, 1));
    p.put(rv_slli(6, 4, 3));
    p.put(rv_srli(7, 4, 29));
    p.put(rv_or(4, 6, 7));
    p.put(rv_add(4, 4, 3));
    p.put(rv_sw(4, 0, 'h104));

    // loop
    p.put(rv_lbu(8, 0, 3));
    loop_top = p.here();
    loop_exit = p.hole();
    p.put(rv_addi(8, 8, -1));
    p.put(rv_jal(0, p.offset_to(p.here(), loop_top)));
    p.words[loop_exit] = rv_beq(8, 0, p.offset_to(loop_exit, p.here()));

    // no-op sled entered by a computed jump
    p.put(rv_lbu(9, 0, 2));
    p.put(rv_srli(10, 9, 2));
    p.put(rv_slli(10, 10, 2));
    auipc_at = p.here();
    p.put(rv_auipc(11, 0));
    p.put(rv_sub(11, 11, 10));
    sled_jump = p.hole();
    for (int i = 0; i < 63; i++)
      p.put(rv_nop());
    p.words[sled_jump] = rv_jalr(0, 11, p.offset_to(auipc_at, p.here()));

    // command
    p.put(rv_andi(9, 9, 3));
    p.put(rv_addi(12, 0, 3));
    to_illegal = p.hole();
    p.put(rv_sw(9, 0, 'h200));
    p.words[to_illegal] = rv_beq(9, 12, p.offset_to(to_illegal, p.here()));
    p.put(rv_ecall());
    forward_at = p.here();
    p.put(rv_sw(0, 0, 'h200));
    p.words[to_forward_bare] = rv_bltu(1, 2, p.offset_to(to_forward_bare, forward_at));
    p.words[to_forward_a] = rv_bltu(1, 2, p.offset_to(to_forward_a, forward_at));
    return p;
  endfunction

  // Workload handler: exactly 40 instructions, two state loads, one state
  // store and the command, with no branch.
  function automatic rv_program program_workload();
    rv_program p = new("workload");
    p.put(rv_lw(1, 0, 'h100));
    p.put(rv_lw(2, 0, 'h104));
    p.put(rv_lw(3, 0, 'h020));
    p.put(rv_lw(4, 0, 0));
    p.put(rv_lw(5, 0, 4));
    p.put(rv_lw(6, 0, 8));
    p.put(rv_lw(7, 0, 12));
    p.put(rv_add(8, 4, 5));
    p.put(rv_xor(8, 8, 6));
    p.put(rv_sub(8, 8, 7));
    p.put(rv_slli(9, 8, 5));
    p.put(rv_srli(10, 8, 27));
    p.put(rv_or(8, 9, 10));
    p.put(rv_add(8, 8, 3));
    p.put(rv_lw(11, 0, 16));
    p.put(rv_lw(12, 0, 20));
    p.put(rv_xor(11, 11, 12));
    p.put(rv_add(8, 8, 11));
    p.put(rv_and(13, 8, 2));
    p.put(rv_or(14, 8, 2));
    p.put(rv_xor(13, 13, 14));
    p.put(rv_addi(1, 1, 1));
    p.put(rv_add(13, 13, 1));
    p.put(rv_lw(11, 0, 24));
    p.put(rv_lw(12, 0, 28));
    p.put(rv_sltu(15, 11, 12));
    p.put(rv_add(13, 13, 15));
    p.put(rv_srai(9, 13, 3));
    p.put(rv_xor(13, 13, 9));
    p.put(rv_sll(10, 13, 15));
    p.put(rv_add(13, 13, 10));
    p.put(rv_lhu(9, 0, 8));
    p.put(rv_add(13, 13, 9));
    p.put(rv_slt(10, 13, 2));
    p.put(rv_add(13, 13, 10));
    p.put(rv_xor(13, 13, 3));
    p.put(rv_sw(13, 0, 'h100));
    p.put(rv_lbu(9, 0, 2));
    p.put(rv_andi(9, 9, 3));
    p.put(rv_sw(9, 0, 'h200));
    return p;
  endfunction

endpackage
