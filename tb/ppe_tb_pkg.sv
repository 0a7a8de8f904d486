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

  // Window byte 2 carries the command and no-op count of the standard
  // handler, byte 3 its loop count, and bytes 46 to 49 the serial number.
  class frame_maker;
    tb_random dice;
    int       next_serial;

    function new(tb_random source);
      dice = source;
      next_serial = 1;
    endfunction

    function tb_frame make(int length, logic [15:0] id, int op, int nops, int loops);
      tb_frame     frame = new();
      logic [31:0] serial;
      frame.serial = next_serial++;
      serial = frame.serial;
      for (int i = 0; i < length; i++)
        frame.data.push_back(8'(dice.next()));
      if (length > 14)
        frame.data[14] = id[15:8];
      if (length > 15)
        frame.data[15] = id[7:0];
      if (length > 16)
        frame.data[16] = {6'(nops), 2'(op)};
      if (length > 17)
        frame.data[17] = 8'(loops);
      if (length >= 50)
        for (int i = 0; i < 4; i++)
          frame.data[46 + i] = serial[8 * i +: 8];
      frame.context_index = length >= 16 ? int'(id[8:0]) : -1;
      frame.not_before = 0;
      return frame;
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

  // FENCE with fm, rs1 and rd fields set, still funct3 000
  function automatic logic [31:0] rv_fence_fields();
    return enc_i('h8F3, 21, 0, 17, OPC_FENCE);
  endfunction

  function automatic logic [31:0] rv_fence_i();
    return enc_i(0, 0, 1, 0, OPC_FENCE);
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

    // Spin for window byte 3 times 12 cycles, so that a burst of frames
    // holds every thread of every tile before any handler body runs
    function void delay();
      put(rv_lbu(15, 0, 3));
      put(rv_beq(15, 0, 12));
      put(rv_addi(15, 15, -1));
      put(rv_jal(0, -8));
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Handler programs
  // ------------------------------------------------------------------------

  // Static methods of a class are built once, not once per call site
  class handler_library;

    // Standard handler. Window byte 2 holds the operation in bits 1:0 (3 runs
    // ECALL) and a no-op count in bits 7:2, byte 3 a loop count, and bytes 4 to
    // 7 data folded into state word 1. Word 0 counts the frames of the context.
    static function rv_program program_main();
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
    static function rv_program program_workload();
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


    // acc = (acc ^ value) * 33
    static function void fold(rv_program handler, int acc, int value, int scratch);
      handler.put(rv_xor(acc, acc, value));
      handler.put(rv_slli(scratch, acc, 5));
      handler.put(rv_add(acc, acc, scratch));
    endfunction

    // Ends with word 0 and word 1 stored and bit 0 of word 0 choosing the command
    static function void finish_program(rv_program handler, int word0, int word1);
      handler.put(rv_sw(word0, 0, 'h100));
      handler.put(rv_sw(word1, 0, 'h104));
      handler.put(rv_andi(15, word0, 1));
      handler.put(rv_sw(15, 0, 'h200));
    endfunction

    static function rv_program program_marker(int tile);
      rv_program handler = new($sformatf("marker %0d", tile));
      int loop_top;
      handler.put(rv_addi(1, 0, 200));
      loop_top = handler.here();
      handler.put(rv_addi(1, 1, -1));
      handler.put(rv_bne(1, 0, handler.offset_to(handler.here(), loop_top)));
      handler.put(rv_addi(2, 0, tile + 1));
      handler.put(rv_sw(2, 0, 'h100));
      handler.put(rv_sw(0, 0, 'h200));
      return handler;
    endfunction

    // A loop of count rounds with no state access, then a forward. A count
    // of 5 makes 12 instructions.
    static function rv_program program_countdown(int count);
      rv_program handler = new($sformatf("countdown %0d", count));
      handler.put(rv_addi(1, 0, count));
      handler.put(rv_addi(1, 1, -1));
      handler.put(rv_bne(1, 0, -4));
      handler.put(rv_sb(0, 0, 'h200));
      return handler;
    endfunction

    // Straight-line handler for pace cases: plain instructions, state loads
    // and state stores in that order, then a forward
    static function rv_program program_pace(int plain, int loads, int stores);
      rv_program handler = new($sformatf("pace %0d %0d %0d", plain, loads, stores));
      for (int k = 0; k < plain; k++)
        handler.put(rv_addi(1, 0, 0));
      for (int k = 0; k < loads; k++)
        handler.put(rv_lw(1 + k, 0, (k % 2) ? 'h104 : 'h100));
      for (int k = 0; k < stores; k++)
        handler.put(rv_sw(0, 0, (k % 2) ? 'h104 : 'h100));
      handler.put(rv_sb(0, 0, 'h200));
      return handler;
    endfunction

    static function rv_program program_alu_register();
      rv_program handler = new("alu register");
      handler.delay();
      handler.put(rv_lw(1, 0, 4));
      handler.put(rv_lw(2, 0, 8));
      handler.put(rv_lw(3, 0, 12));
      handler.put(rv_lw(4, 0, 16));
      handler.put(rv_lw(8, 0, 20));
      handler.put(rv_add(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_sub(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_sub(5, 2, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_xor(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_or(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_and(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_slt(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_slt(5, 2, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_slt(5, 1, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_sltu(5, 1, 2));
      fold(handler, 4, 5, 6);
      handler.put(rv_sltu(5, 2, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_sltu(5, 0, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_sll(5, 1, 3));
      fold(handler, 8, 5, 6);
      handler.put(rv_srl(5, 1, 3));
      fold(handler, 8, 5, 6);
      handler.put(rv_sra(5, 1, 3));
      fold(handler, 8, 5, 6);
      handler.put(rv_sll(5, 2, 1));
      fold(handler, 8, 5, 6);
      handler.put(rv_srl(5, 2, 1));
      fold(handler, 8, 5, 6);
      handler.put(rv_sra(5, 2, 1));
      fold(handler, 8, 5, 6);
      handler.put(rv_add(0, 1, 2));
      handler.put(rv_add(5, 0, 0));
      fold(handler, 8, 5, 6);
      finish_program(handler, 4, 8);
      return handler;
    endfunction

    static function rv_program program_alu_immediate();
      rv_program handler = new("alu immediate");
      int immediates[7] = '{0, 1, -1, 2047, -2048, 'h555, -'h2AB};
      int shifts[5] = '{0, 1, 13, 30, 31};
      handler.delay();
      handler.put(rv_lw(1, 0, 4));
      handler.put(rv_lw(2, 0, 8));
      handler.put(rv_lw(4, 0, 16));
      handler.put(rv_lw(8, 0, 20));
      foreach (immediates[i]) begin
        handler.put(rv_addi(5, 1, immediates[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_slti(5, 1, immediates[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_sltiu(5, 1, immediates[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_xori(5, 1, immediates[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_ori(5, 2, immediates[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_andi(5, 2, immediates[i]));
        fold(handler, 4, 5, 6);
      end
      foreach (shifts[i]) begin
        handler.put(rv_slli(5, 2, shifts[i]));
        fold(handler, 8, 5, 6);
        handler.put(rv_srli(5, 2, shifts[i]));
        fold(handler, 8, 5, 6);
        handler.put(rv_srai(5, 2, shifts[i]));
        fold(handler, 8, 5, 6);
      end
      finish_program(handler, 4, 8);
      return handler;
    endfunction

    static function rv_program program_jumps();
      rv_program handler = new("upper and jumps");
      int hole_a;
      int hole_b;
      int back;
      int auipc_at;
      handler.delay();
      handler.put(rv_lw(4, 0, 4));
      handler.put(rv_lw(8, 0, 8));
      handler.put(rv_lui(5, 'h12345));
      fold(handler, 4, 5, 6);
      handler.put(rv_lui(5, 'hFFFFF));
      fold(handler, 4, 5, 6);
      handler.put(rv_lui(5, 'h80000));
      fold(handler, 4, 5, 6);
      handler.put(rv_auipc(5, 0));
      fold(handler, 4, 5, 6);
      handler.put(rv_auipc(5, 'hFFFFF));
      fold(handler, 4, 5, 6);
      handler.put(rv_auipc(5, 3));
      fold(handler, 4, 5, 6);

      // JAL over one word, with link
      handler.put(rv_jal(2, 8));
      handler.put(rv_addi(4, 4, 1));
      fold(handler, 8, 2, 6);

      // JALR forward, with bit 0 of the target set
      handler.put(rv_auipc(3, 0));
      handler.put(rv_jalr(2, 3, 17));
      handler.put(rv_addi(4, 4, 3));
      handler.put(rv_addi(4, 4, 5));
      fold(handler, 8, 2, 6);

      // JALR with bit 1 and both low bits of the target set
      handler.put(rv_auipc(3, 0));
      handler.put(rv_jalr(7, 3, 14));
      handler.put(rv_addi(4, 4, 11));
      handler.put(rv_xori(4, 4, 'h3C));
      fold(handler, 8, 7, 6);
      handler.put(rv_auipc(3, 0));
      handler.put(rv_jalr(7, 3, 15));
      handler.put(rv_addi(4, 4, 13));
      handler.put(rv_xori(4, 4, 'h5A));
      fold(handler, 8, 7, 6);

      // Branch and JAL offsets with bit 1 set
      handler.put(rv_beq(0, 0, 10));
      handler.put(rv_addi(4, 4, 17));
      handler.put(rv_xori(4, 4, 'h66));
      handler.put(rv_jal(7, 10));
      handler.put(rv_addi(4, 4, 19));
      handler.put(rv_xori(4, 4, 'h99));
      fold(handler, 8, 7, 6);

      // JALR whose link register is also its base
      handler.put(rv_auipc(3, 0));
      handler.put(rv_jalr(3, 3, 12));
      handler.put(rv_addi(4, 4, 9));
      fold(handler, 8, 3, 6);

      // JAL backward
      hole_a = handler.hole();
      back = handler.here();
      handler.put(rv_xori(4, 4, 'h77));
      hole_b = handler.hole();
      handler.words[hole_a] = rv_jal(0, handler.offset_to(hole_a, handler.here()));
      handler.put(rv_jal(2, handler.offset_to(handler.here(), back)));
      handler.words[hole_b] = rv_jal(0, handler.offset_to(hole_b, handler.here()));
      fold(handler, 8, 2, 6);

      // Computed entry into a chain of four updates, chosen by window byte 12
      handler.put(rv_lbu(5, 0, 12));
      handler.put(rv_andi(5, 5, 3));
      handler.put(rv_slli(5, 5, 2));
      auipc_at = handler.here();
      handler.put(rv_auipc(3, 0));
      handler.put(rv_add(3, 3, 5));
      handler.put(rv_jalr(2, 3, 12));
      handler.put(rv_xori(4, 4, 'h101));
      handler.put(rv_xori(4, 4, 'h202));
      handler.put(rv_xori(4, 4, 'h404));
      handler.put(rv_xori(4, 4, 'h008));
      fold(handler, 8, 2, 6);
      finish_program(handler, 4, 8);
      return handler;
    endfunction

    static function rv_program program_branches();
      rv_program handler = new("branches");
      int loop_top;
      handler.delay();
      handler.put(rv_lw(1, 0, 4));
      handler.put(rv_lw(2, 0, 8));
      handler.put(rv_lw(4, 0, 16));
      for (int pair = 0; pair < 3; pair++) begin
        int left = (pair == 1) ? 2 : 1;
        int right = (pair == 0) ? 2 : 1;
        for (int kind = 0; kind < 6; kind++) begin
          handler.put(rv_slli(4, 4, 1));
          case (kind)
            0: handler.put(rv_beq(left, right, 8));
            1: handler.put(rv_bne(left, right, 8));
            2: handler.put(rv_blt(left, right, 8));
            3: handler.put(rv_bge(left, right, 8));
            4: handler.put(rv_bltu(left, right, 8));
            default: handler.put(rv_bgeu(left, right, 8));
          endcase
          handler.put(rv_ori(4, 4, 1));
        end
      end

      // Backward branch counting down from window byte 20
      handler.put(rv_lbu(5, 0, 20));
      handler.put(rv_andi(5, 5, 7));
      handler.put(rv_addi(5, 5, 1));
      handler.put(rv_addi(8, 0, 0));
      loop_top = handler.here();
      handler.put(rv_add(8, 8, 5));
      handler.put(rv_addi(5, 5, -1));
      handler.put(rv_blt(0, 5, handler.offset_to(handler.here(), loop_top)));
      handler.put(rv_bgeu(5, 0, 8));
      handler.put(rv_addi(8, 8, 100));
      finish_program(handler, 4, 8);
      return handler;
    endfunction

    static function rv_program program_loads();
      rv_program handler = new("loads");
      int byte_offsets[5] = '{4, 5, 6, 7, 31};
      handler.delay();
      handler.put(rv_addi(4, 0, 0));
      handler.put(rv_addi(8, 0, 0));
      foreach (byte_offsets[i]) begin
        handler.put(rv_lb(5, 0, byte_offsets[i]));
        fold(handler, 4, 5, 6);
        handler.put(rv_lbu(5, 0, byte_offsets[i] + 24 - 4 * i));
        fold(handler, 4, 5, 6);
      end
      handler.put(rv_lh(5, 0, 4));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 6));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 5));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 7));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 1));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 3));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 'h021));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 'h023));
      fold(handler, 4, 5, 6);
      handler.put(rv_lh(5, 0, 'h025));
      fold(handler, 4, 5, 6);
      handler.put(rv_lhu(5, 0, 'h027));
      fold(handler, 4, 5, 6);
      handler.put(rv_lhu(5, 0, 10));
      fold(handler, 4, 5, 6);
      handler.put(rv_lhu(5, 0, 30));
      fold(handler, 4, 5, 6);
      handler.put(rv_lhu(5, 0, 31));
      fold(handler, 4, 5, 6);
      handler.put(rv_lw(5, 0, 8));
      fold(handler, 4, 5, 6);
      handler.put(rv_lw(5, 0, 28));
      fold(handler, 4, 5, 6);
      handler.put(rv_lw(5, 0, 5));
      fold(handler, 4, 5, 6);
      handler.put(rv_lw(5, 0, 31));
      fold(handler, 4, 5, 6);

      // Descriptor words and state
      handler.put(rv_lw(5, 0, 'h020));
      fold(handler, 8, 5, 6);
      handler.put(rv_lbu(5, 0, 'h021));
      fold(handler, 8, 5, 6);
      handler.put(rv_lhu(5, 0, 'h022));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h024));
      fold(handler, 8, 5, 6);
      handler.put(rv_lh(5, 0, 'h024));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h100));
      fold(handler, 8, 5, 6);
      handler.put(rv_lb(5, 0, 'h101));
      fold(handler, 8, 5, 6);
      handler.put(rv_lbu(5, 0, 'h103));
      fold(handler, 8, 5, 6);
      handler.put(rv_lh(5, 0, 'h102));
      fold(handler, 8, 5, 6);
      handler.put(rv_lhu(5, 0, 'h106));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h104));
      fold(handler, 8, 5, 6);
      handler.put(rv_lb(5, 0, 'h107));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h102));
      fold(handler, 8, 5, 6);
      handler.put(rv_lh(5, 0, 'h105));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(0, 0, 'h104));
      handler.put(rv_lw(0, 0, 'h100));
      handler.put(rv_add(5, 0, 0));
      fold(handler, 8, 5, 6);

      // Unmapped addresses read 0, and only the low 12 bits count
      handler.put(rv_lw(5, 0, 'h028));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h0FC));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h108));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, 'h200));
      fold(handler, 8, 5, 6);
      handler.put(rv_lbu(5, 0, 'h1FF));
      fold(handler, 8, 5, 6);
      handler.put(rv_lw(5, 0, -4));
      fold(handler, 8, 5, 6);
      handler.put(rv_lui(10, 1));
      handler.put(rv_lw(5, 10, 'h100));
      fold(handler, 8, 5, 6);
      handler.put(rv_addi(10, 0, -4));
      handler.put(rv_lw(5, 10, 'h024));
      fold(handler, 8, 5, 6);
      finish_program(handler, 4, 8);
      return handler;
    endfunction

    static function rv_program program_stores();
      rv_program handler = new("stores");
      handler.delay();
      handler.put(rv_lw(1, 0, 4));
      handler.put(rv_lw(2, 0, 8));
      handler.put(rv_lw(4, 0, 12));
      handler.put(rv_sb(1, 0, 'h101));
      handler.put(rv_lw(5, 0, 'h100));
      fold(handler, 4, 5, 6);
      handler.put(rv_sh(2, 0, 'h106));
      handler.put(rv_lw(5, 0, 'h104));
      fold(handler, 4, 5, 6);
      handler.put(rv_sw(1, 0, 'h010));
      handler.put(rv_lw(5, 0, 'h010));
      fold(handler, 4, 5, 6);
      handler.put(rv_sw(2, 0, 'h020));
      handler.put(rv_lw(5, 0, 'h020));
      fold(handler, 4, 5, 6);
      handler.put(rv_sw(2, 0, 'h300));
      handler.put(rv_lw(5, 0, 'h300));
      fold(handler, 4, 5, 6);
      handler.put(rv_lui(10, 1));
      handler.put(rv_sw(2, 10, 'h100));
      handler.put(rv_lw(5, 0, 'h100));
      fold(handler, 4, 5, 6);
      handler.put(rv_sw(4, 0, 'h100));
      handler.put(rv_sw(1, 0, 'h104));
      handler.put(rv_lw(5, 0, 'h100));
      handler.put(rv_lw(8, 0, 'h104));
      handler.put(rv_add(8, 8, 5));
      fold(handler, 4, 8, 6);
      handler.put(rv_sw(4, 0, 'h104));
      handler.put(rv_andi(15, 4, 1));
      handler.put(rv_addi(10, 0, 'h100));
      handler.put(rv_sw(15, 10, 'h100));
      return handler;
    endfunction

    // FENCE, the wrap from word 255 to 0, and branch targets modulo 1 KB
    static function rv_program program_wrap();
      rv_program handler = new("wrap");
      handler.delay();
      handler.put(rv_fence());
      handler.put(rv_lw(4, 0, 4));
      handler.put(rv_jal(0, (250 - 6) * 4));
      handler.skip_to(20);
      handler.put(rv_xori(4, 4, 'h123));
      handler.put(rv_beq(0, 0, 1024 + 30 * 4 - 21 * 4));
      handler.skip_to(30);
      handler.put(rv_addi(4, 4, 5));
      handler.put(rv_jal(0, -1024 + 40 * 4 - 31 * 4));
      handler.skip_to(40);
      handler.put(rv_lw(8, 0, 'h104));
      handler.put(rv_fence_fields());
      finish_program(handler, 4, 8);
      handler.skip_to(250);
      handler.put(rv_lw(5, 0, 'h104));
      handler.put(rv_andi(6, 5, 1));
      handler.put(rv_bne(6, 0, (20 - 252) * 4));
      handler.put(rv_ori(5, 5, 1));
      handler.put(rv_sw(5, 0, 'h104));
      handler.put(rv_addi(4, 4, 7));
      return handler;
    endfunction

    // x1 = 2 * x1 ^ xr for every other register
    static function void fold_registers(rv_program handler);
      for (int r = 2; r < 16; r++) begin
        handler.put(rv_add(1, 1, 1));
        handler.put(rv_xor(1, 1, r));
      end
    endfunction

    // State loads and links into every register x1 to x15, and a jump at
    // word 255, which links 0
    static function rv_program program_registers(bit jalr_at_end);
      rv_program handler = new(jalr_at_end ? "registers, JALR at 255" : "registers, JAL at 255");
      int return_at;
      handler.delay();
      for (int r = 1; r < 16; r++)
        handler.put(rv_addi(r, 0, 61 * r - 400));
      for (int r = 1; r < 16; r++)
        handler.put(rv_lw(r, 0, (r % 2) ? 'h100 : 'h104));
      fold_registers(handler);
      handler.put(rv_sw(1, 0, 'h104));

      // JAL over an ECALL into every register
      for (int r = 1; r < 16; r++) begin
        handler.put(rv_jal(r, 8));
        handler.put(rv_ecall());
      end
      fold_registers(handler);
      handler.put(rv_sw(1, 0, 'h100));

      // JALR with its link register as base, target bits 1:0 varied
      for (int r = 1; r < 16; r++) begin
        handler.put(rv_auipc(r, 0));
        handler.put(rv_jalr(r, r, 12 + r % 4));
        handler.put(rv_ecall());
      end
      fold_registers(handler);
      handler.put(rv_lw(2, 0, 'h100));
      handler.put(rv_xor(1, 1, 2));

      // Out to word 255 and back
      handler.put(rv_addi(9, 0, 77));
      return_at = handler.here() + 3;
      handler.put(rv_addi(11, 0, return_at * 4));
      handler.put(rv_jal(0, handler.offset_to(handler.here(), 255)));
      handler.put(rv_ecall());
      handler.put(rv_add(1, 1, 1));
      handler.put(rv_xor(1, 1, 9));
      handler.put(rv_sw(1, 0, 'h100));
      handler.put(rv_andi(15, 1, 1));
      handler.put(rv_sw(15, 0, 'h200));
      handler.skip_to(255);
      handler.put(jalr_at_end ? rv_jalr(9, 11, 0) : rv_jal(9, handler.offset_to(255, return_at)));
      return handler;
    endfunction

    // Command stores of every width and byte offset, chosen by window byte 4.
    // Bits 1:0 of window word 8 are the operation, code 3 included.
    static function rv_program program_commands();
      rv_program handler = new("commands");
      handler.delay();
      handler.put(rv_lw(4, 0, 'h100));
      handler.put(rv_addi(4, 4, 1));
      handler.put(rv_sw(4, 0, 'h100));
      handler.put(rv_lw(2, 0, 8));
      handler.put(rv_lbu(1, 0, 4));
      handler.put(rv_slli(1, 1, 3));
      handler.put(rv_auipc(5, 0));
      handler.put(rv_add(5, 5, 1));
      handler.put(rv_jalr(0, 5, 12));
      for (int k = 0; k < 12; k++) begin
        if (k < 4)
          handler.put(rv_sb(2, 0, 'h200 + k));
        else if (k < 8)
          handler.put(rv_sh(2, 0, 'h200 + k - 4));
        else
          handler.put(rv_sw(2, 0, 'h200 + k - 8));
        handler.put(rv_ecall());
      end
      return handler;
    endfunction

    // Probe handler for timed cases. Window byte 3 is a delay of 12 cycles
    // per count, byte 5 a count of rounds of four state loads, and bits 1:0
    // of byte 2 are the operation. Bit 0 of byte 6 ends the handler with 21
    // back-to-back state stores and the command.
    static function rv_program program_probe();
      rv_program handler = new("probe");
      int to_stores;
      int loads_top;
      int to_final;
      handler.put(rv_lbu(1, 0, 3));
      handler.put(rv_beq(1, 0, 12));
      handler.put(rv_addi(1, 1, -1));
      handler.put(rv_jal(0, -8));
      handler.put(rv_lw(2, 0, 'h100));

      // load rounds
      handler.put(rv_lbu(3, 0, 5));
      loads_top = handler.here();
      to_stores = handler.hole();
      handler.put(rv_lw(4, 0, 'h100));
      handler.put(rv_lw(5, 0, 'h104));
      handler.put(rv_lw(6, 0, 'h100));
      handler.put(rv_lw(7, 0, 'h104));
      handler.put(rv_add(2, 2, 4));
      handler.put(rv_xor(2, 2, 5));
      handler.put(rv_add(2, 2, 6));
      handler.put(rv_xor(2, 2, 7));
      handler.put(rv_addi(3, 3, -1));
      handler.put(rv_jal(0, handler.offset_to(handler.here(), loads_top)));
      handler.words[to_stores] = rv_beq(3, 0, handler.offset_to(to_stores, handler.here()));

      // store burst, then the command at once
      handler.put(rv_lbu(8, 0, 6));
      handler.put(rv_andi(8, 8, 1));
      to_final = handler.hole();
      for (int r = 9; r < 16; r++)
        handler.put(rv_addi(r, 2, r - 8));
      handler.put(rv_lbu(8, 0, 2));
      handler.put(rv_andi(8, 8, 3));
      for (int k = 0; k < 21; k++)
        handler.put(rv_sw(9 + k % 7, 0, (k % 2) ? 'h104 : 'h100));
      handler.put(rv_sw(8, 0, 'h200));
      handler.words[to_final] = rv_beq(8, 0, handler.offset_to(to_final, handler.here()));

      // final update and command
      handler.put(rv_lw(4, 0, 'h104));
      handler.put(rv_addi(2, 2, 1));
      handler.put(rv_sw(2, 0, 'h100));
      handler.put(rv_xor(4, 4, 2));
      handler.put(rv_sw(4, 0, 'h104));
      handler.put(rv_lbu(9, 0, 2));
      handler.put(rv_andi(9, 9, 3));
      handler.put(rv_sw(9, 0, 'h200));
      return handler;
    endfunction

    // Table entry k of a jump table, chosen by window byte 4. Each entry is
    // followed by a jump to the forward command, so an encoding taken as
    // legal forwards its frame instead of running into the next entry.
    static function rv_program program_illegal(ref logic [31:0] table_words[$]);
      rv_program handler = new("illegal");
      int exits[$];
      handler.delay();
      handler.put(rv_lbu(1, 0, 4));
      handler.put(rv_sw(1, 0, 'h100));
      handler.put(rv_slli(1, 1, 3));
      handler.put(rv_auipc(3, 0));
      handler.put(rv_add(3, 3, 1));
      handler.put(rv_jalr(0, 3, 12));
      foreach (table_words[i]) begin
        handler.put(table_words[i]);
        exits.push_back(handler.hole());
      end
      foreach (exits[i])
        handler.words[exits[i]] = rv_jal(0, handler.offset_to(exits[i], handler.here()));
      handler.put(rv_sw(0, 0, 'h200));
      return handler;
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Lines from monitors outside the bench
  // ------------------------------------------------------------------------

  // A wrapper top can attach monitors that look inside the design. The bench
  // prints their lines, in key order, just ahead of its verdict.
  string closing_lines[string];

endpackage
