// ==========================================================================
// ppe_model.sv
// Transaction-level reference model with RV32E interpreter
// ==========================================================================

package ppe_model_pkg;

  import ppe_pkg::*;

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

  typedef struct {
    bit          oversize;
    bit          context_known;
    int          context_index;
    logic [1:0]  op;
    int          steps;
  } model_result_t;

  class ppe_model;

    // ----------------------------------------------------------------------
    // Engine state seen by the host
    // ----------------------------------------------------------------------

    logic [31:0] code[TILES][CODE_WORDS];
    logic [31:0] state[512][2];
    bit          state_known[512][2];
    bit          touched[512];
    int unsigned rx_frames;
    int unsigned forward_frames;
    int unsigned deliver_frames;
    int unsigned drop_frames;
    int unsigned oversize_frames;
    int unsigned illegal_frames;
    logic [31:0] ctrl;

    // Set when a handler does something the bench must never ask for
    string       fault;
    int          step_limit;

    // ----------------------------------------------------------------------
    // Handler context while interpreting
    // ----------------------------------------------------------------------

    logic [31:0] regs[16];
    bit          regs_defined[16];
    logic [7:0]  window[32];
    bit          window_defined[32];
    int          frame_length;
    int          frame_context;
    bit          frame_context_known;

    function new();
      step_limit = 40000;
      fault = "";
      ctrl = 0;
      foreach (state_known[i, j])
        state_known[i][j] = 0;
      foreach (touched[i])
        touched[i] = 0;
      foreach (code[t, a])
        code[t][a] = 'x;
      clear_counters();
    endfunction

    function void clear_counters();
      rx_frames = 0;
      forward_frames = 0;
      deliver_frames = 0;
      drop_frames = 0;
      oversize_frames = 0;
      illegal_frames = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Host side
    // ----------------------------------------------------------------------

    function void write_code(int tile, int address, logic [31:0] word);
      code[tile][address] = word;
    endfunction

    function void write_code_all(int address, logic [31:0] word);
      for (int t = 0; t < TILES; t++)
        code[t][address] = word;
    endfunction

    function void write_state(int index, int word, logic [31:0] value);
      state[index][word] = value;
      state_known[index][word] = 1;
    endfunction

    // rst_n clears counters and control, never memories
    function void core_reset();
      clear_counters();
      ctrl = 0;
    endfunction

    function void forget_state(int index);
      state_known[index][0] = 0;
      state_known[index][1] = 0;
    endfunction

    // Value the host must read at a register address, or 0 with found clear
    function bit register_value(logic [15:0] address, output logic [31:0] value);
      value = 0;
      case (address)
        REG_ID:        value = ID_VALUE;
        REG_CTRL:      value = {31'h0, ctrl[0]};
        REG_RX_FRAMES: value = rx_frames;
        REG_FORWARD:   value = forward_frames;
        REG_DELIVER:   value = deliver_frames;
        REG_DROP:      value = drop_frames;
        REG_OVERSIZE:  value = oversize_frames;
        REG_ILLEGAL:   value = illegal_frames;
        default:       return 0;
      endcase
      return 1;
    endfunction

    // ----------------------------------------------------------------------
    // Frames
    // ----------------------------------------------------------------------

    function model_result_t handle(logic [7:0] data[$]);
      model_result_t result;
      result.oversize = 0;
      result.op = OP_DROP;
      result.steps = 0;
      frame_length = data.size();
      frame_context_known = frame_length >= 16;
      frame_context = frame_context_known ? int'({data[14][0], data[15]}) : -1;
      result.context_known = frame_context_known;
      result.context_index = frame_context;
      rx_frames++;

      if (frame_length > MAX_LENGTH) begin
        oversize_frames++;
        result.oversize = 1;
        return result;
      end

      for (int i = 0; i < 32; i++) begin
        window_defined[i] = (HEADER_OFFSET + i) < frame_length;
        window[i] = window_defined[i] ? data[HEADER_OFFSET + i] : 8'h00;
      end

      result.op = run(result.steps);
      case (result.op)
        OP_FORWARD: forward_frames++;
        OP_DELIVER: deliver_frames++;
        OP_DROP:    drop_frames++;
        default:    illegal_frames++;
      endcase
      return result;
    endfunction

    // ----------------------------------------------------------------------
    // Interpreter
    // ----------------------------------------------------------------------

    function void complain(string text);
      if (fault == "")
        fault = text;
    endfunction

    function logic [31:0] read_reg(int index);
      if (!regs_defined[index])
        complain($sformatf("handler reads x%0d before writing it", index));
      return regs[index];
    endfunction

    function void write_reg(int index, logic [31:0] value);
      if (index != 0) begin
        regs[index] = value;
        regs_defined[index] = 1;
      end
    endfunction

    function logic [31:0] window_word(int base);
      return {window[base + 3], window[base + 2], window[base + 1], window[base]};
    endfunction

    function bit window_bytes_defined(int first, int count);
      for (int i = first; i < first + count; i++)
        if (!window_defined[i])
          return 0;
      return 1;
    endfunction

    function logic [31:0] state_word(int word);
      if (!frame_context_known)
        complain("handler touches state of a frame without a context index");
      else if (!state_known[frame_context][word])
        complain($sformatf("handler loads unknown state of context %0d", frame_context));
      return frame_context_known ? state[frame_context][word] : 32'h0;
    endfunction

    // Word at an aligned address and whether its bytes are defined
    function logic [31:0] data_word(logic [11:0] address, int first, int count);
      logic [11:0] aligned = {address[11:2], 2'b00};
      if (aligned < 12'h020) begin
        if (!window_bytes_defined(int'(aligned) + first, count))
          complain($sformatf("handler loads undefined window bytes at 0x%03h", address));
        return window_word(int'(aligned));
      end
      if (aligned == HANDLER_LENGTH)
        return frame_length;
      if (aligned == HANDLER_CONTEXT) begin
        if (!frame_context_known)
          complain("handler loads the context index of a frame shorter than 16 bytes");
        return frame_context_known ? frame_context : 0;
      end
      if (aligned == HANDLER_STATE0)
        return state_word(0);
      if (aligned == HANDLER_STATE1)
        return state_word(1);
      return 32'h0;
    endfunction

    function logic [31:0] load(logic [11:0] address, logic [2:0] funct3);
      logic [31:0] word;
      logic [7:0]  byte_value;
      logic [15:0] half_value;
      case (funct3)
        3'd0, 3'd4: begin
          word = data_word(address, int'(address[1:0]), 1);
          byte_value = word[8 * address[1:0] +: 8];
          return (funct3 == 3'd0) ? {{24{byte_value[7]}}, byte_value} : {24'h0, byte_value};
        end
        3'd1, 3'd5: begin
          word = data_word(address, address[1] ? 2 : 0, 2);
          half_value = address[1] ? word[31:16] : word[15:0];
          return (funct3 == 3'd1) ? {{16{half_value[15]}}, half_value} : {16'h0, half_value};
        end
        default:
          return data_word(address, 0, 4);
      endcase
    endfunction

    // Returns 1 when the store was the command
    function bit store(logic [11:0] address, logic [31:0] value, output logic [1:0] op);
      logic [11:0] aligned = {address[11:2], 2'b00};
      op = OP_FORWARD;
      if (aligned == HANDLER_STATE0 || aligned == HANDLER_STATE1) begin
        if (!frame_context_known)
          complain("handler stores to state of a frame without a context index");
        else begin
          state[frame_context][aligned[2]] = value;
          state_known[frame_context][aligned[2]] = 1;
          touched[frame_context] = 1;
        end
        return 0;
      end
      if (aligned == HANDLER_COMMAND) begin
        op = value[1:0];
        return 1;
      end
      return 0;
    endfunction

    function bit uses_high(int index);
      return index >= 16;
    endfunction

    function logic [1:0] run(output int steps);
      logic [7:0]  pc;
      logic [31:0] word;
      logic [6:0]  opcode;
      int          rd;
      int          rs1;
      int          rs2;
      logic [2:0]  funct3;
      logic [6:0]  funct7;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] pc_byte;
      logic [31:0] link;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] target;
      logic [11:0] address;
      logic [1:0]  op;
      bit          taken;
      bit          illegal;

      for (int i = 0; i < 16; i++) begin
        regs[i] = 0;
        regs_defined[i] = (i == 0);
      end
      pc = 0;

      for (steps = 1; steps <= step_limit; steps++) begin
        word = code[0][pc];
        for (int t = 1; t < TILES; t++)
          if (code[t][pc] !== word)
            complain($sformatf("code word %0d differs between tiles", pc));
        if ($isunknown(word)) begin
          complain($sformatf("handler runs into unloaded code word %0d", pc));
          return OP_ILLEGAL;
        end

        // Decode
        opcode = word[6:0];
        rd = int'(word[11:7]);
        funct3 = word[14:12];
        rs1 = int'(word[19:15]);
        rs2 = int'(word[24:20]);
        funct7 = word[31:25];
        imm_i = {{20{word[31]}}, word[31:20]};
        imm_s = {{20{word[31]}}, word[31:25], word[11:7]};
        imm_b = {{19{word[31]}}, word[31], word[7], word[30:25], word[11:8], 1'b0};
        imm_u = {word[31:12], 12'h000};
        imm_j = {{11{word[31]}}, word[31], word[19:12], word[20], word[30:21], 1'b0};
        pc_byte = {22'h0, pc, 2'b00};
        link = {22'h0, 8'(pc + 8'd1), 2'b00};
        illegal = 0;

        case (opcode)
          OPC_LUI: begin
            illegal = uses_high(rd);
            if (!illegal)
              write_reg(rd, imm_u);
            pc = pc + 1;
          end
          OPC_AUIPC: begin
            illegal = uses_high(rd);
            if (!illegal)
              write_reg(rd, pc_byte + imm_u);
            pc = pc + 1;
          end
          OPC_JAL: begin
            illegal = uses_high(rd);
            if (!illegal) begin
              write_reg(rd, link);
              target = pc_byte + imm_j;
              pc = target[9:2];
            end
          end
          OPC_JALR: begin
            illegal = uses_high(rd) || uses_high(rs1) || funct3 != 0;
            if (!illegal) begin
              target = read_reg(rs1) + imm_i;
              write_reg(rd, link);
              pc = target[9:2];
            end
          end
          OPC_BRANCH: begin
            illegal = uses_high(rs1) || uses_high(rs2) || funct3 == 3'd2 || funct3 == 3'd3;
            if (!illegal) begin
              a = read_reg(rs1);
              b = read_reg(rs2);
              case (funct3)
                3'd0:    taken = a == b;
                3'd1:    taken = a != b;
                3'd4:    taken = $signed(a) < $signed(b);
                3'd5:    taken = $signed(a) >= $signed(b);
                3'd6:    taken = a < b;
                default: taken = a >= b;
              endcase
              target = pc_byte + imm_b;
              pc = taken ? target[9:2] : pc + 1;
            end
          end
          OPC_LOAD: begin
            illegal = uses_high(rd) || uses_high(rs1) || funct3 == 3'd3 || funct3 > 3'd5;
            if (!illegal) begin
              target = read_reg(rs1) + imm_i;
              address = target[11:0];
              write_reg(rd, load(address, funct3));
              pc = pc + 1;
            end
          end
          OPC_STORE: begin
            illegal = uses_high(rs1) || uses_high(rs2) || funct3 > 3'd2;
            if (!illegal) begin
              target = read_reg(rs1) + imm_s;
              address = target[11:0];
              if (store(address, read_reg(rs2), op))
                return op;
              pc = pc + 1;
            end
          end
          OPC_OPIMM: begin
            illegal = uses_high(rd) || uses_high(rs1);
            if (funct3 == 3'd1)
              illegal = illegal || funct7 != 0;
            if (funct3 == 3'd5)
              illegal = illegal || (funct7 != 0 && funct7 != 7'h20);
            if (!illegal) begin
              a = read_reg(rs1);
              case (funct3)
                3'd0: write_reg(rd, a + imm_i);
                3'd1: write_reg(rd, a << word[24:20]);
                3'd2: write_reg(rd, {31'h0, $signed(a) < $signed(imm_i)});
                3'd3: write_reg(rd, {31'h0, a < imm_i});
                3'd4: write_reg(rd, a ^ imm_i);
                3'd5: write_reg(rd, funct7[5] ? 32'($signed(a) >>> word[24:20]) : a >> word[24:20]);
                3'd6: write_reg(rd, a | imm_i);
                default: write_reg(rd, a & imm_i);
              endcase
              pc = pc + 1;
            end
          end
          OPC_OP: begin
            illegal = uses_high(rd) || uses_high(rs1) || uses_high(rs2);
            if (funct7 == 7'h20)
              illegal = illegal || (funct3 != 3'd0 && funct3 != 3'd5);
            else if (funct7 != 0)
              illegal = 1;
            if (!illegal) begin
              a = read_reg(rs1);
              b = read_reg(rs2);
              case (funct3)
                3'd0: write_reg(rd, funct7[5] ? a - b : a + b);
                3'd1: write_reg(rd, a << b[4:0]);
                3'd2: write_reg(rd, {31'h0, $signed(a) < $signed(b)});
                3'd3: write_reg(rd, {31'h0, a < b});
                3'd4: write_reg(rd, a ^ b);
                3'd5: write_reg(rd, funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0]);
                3'd6: write_reg(rd, a | b);
                default: write_reg(rd, a & b);
              endcase
              pc = pc + 1;
            end
          end
          OPC_FENCE: begin
            illegal = funct3 != 0;
            pc = pc + 1;
          end
          default:
            illegal = 1;
        endcase

        if (illegal)
          return OP_ILLEGAL;
      end

      complain("handler does not end within the step limit");
      return OP_ILLEGAL;
    endfunction

  endclass

endpackage
