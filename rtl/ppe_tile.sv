// ==========================================================================
// ppe_tile.sv
// Barrel RV32E handler tile with code store
// ==========================================================================

module ppe_tile #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  // Scan ports are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                scan_out,

  input  logic                disp_valid,
  input  logic [THREAD_W-1:0] disp_thread,
  input  logic [4:0]          disp_index,
  input  logic [7:0]          disp_seq,
  input  logic [8:0]          disp_context,
  input  logic [6:0]          disp_cell,
  input  logic [10:0]         disp_length,
  input  logic [255:0]        disp_header,

  input  logic                code_we,
  input  logic [7:0]          code_addr,
  input  logic [31:0]         code_data,

  output logic                state_req_valid,
  input  logic                state_req_ready,
  output logic                state_req_write,
  output logic [THREAD_W-1:0] state_req_thread,
  output logic                state_req_word,
  output logic [31:0]         state_req_data,
  input  logic                state_rsp_valid,
  input  logic [THREAD_W-1:0] state_rsp_thread,
  input  logic [31:0]         state_rsp_data,
  input  logic                state_ack_valid,
  input  logic [THREAD_W-1:0] state_ack_thread,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [1:0]          cmd_op,
  output logic [7:0]          cmd_seq,
  output logic [6:0]          cmd_cell,
  output logic [10:0]         cmd_length,

  output logic                cmpl_valid,
  input  logic                cmpl_ready,
  output logic [4:0]          cmpl_index,
  output logic [THREAD_W-1:0] cmpl_thread,
  output logic                cmpl_idle
);

  // West-edge input registers
  logic                disp_valid_q;
  logic [THREAD_W-1:0] disp_thread_q;
  logic [4:0]          disp_index_q;
  logic [7:0]          disp_seq_q;
  logic [8:0]          disp_context_q;
  logic [6:0]          disp_cell_q;
  logic [10:0]         disp_length_q;
  logic [255:0]        disp_header_q;
  logic                code_we_q;
  logic [7:0]          code_addr_q;
  logic [31:0]         code_data_q;
  logic [THREADS-1:0]  ack_valid_q;
  logic                rsp_valid_q;
  logic [THREAD_W-1:0] rsp_thread_q;
  logic [31:0]         rsp_data_q;

  // Code store
  logic                code_enable;
  logic                code_write;
  logic [7:0]          code_address;
  logic [31:0]         code_write_data;
  logic [31:0]         instruction;

  // F to D
  logic                decode_valid;
  logic [THREAD_W-1:0] decode_thread;
  logic [7:0]          decode_pc;
  logic [3:0]          rs1_index;
  logic [3:0]          rs2_index;
  logic [31:0]         rs1_value;
  logic [31:0]         rs2_value;

  // D to X
  logic                execute_valid;
  logic [THREAD_W-1:0] execute_thread;
  logic [7:0]          execute_pc;
  logic [31:0]         execute_rs1;
  logic [31:0]         execute_rs2;
  logic [31:0]         execute_imm;
  logic [3:0]          execute_rd;
  logic                execute_rd_write;
  logic [2:0]          execute_funct3;
  logic                execute_arithmetic;
  logic                execute_subtract;
  logic                execute_alternate;
  logic                execute_use_imm;
  logic                execute_pc_operand;
  logic                execute_zero_operand;
  logic                execute_branch;
  logic                execute_jal;
  logic                execute_jalr;
  logic                execute_load;
  logic                execute_store;
  logic                execute_illegal;

  // X to M
  logic                memory_valid;
  logic [THREAD_W-1:0] memory_thread;
  logic [7:0]          memory_pc;
  logic                memory_taken;
  logic [7:0]          memory_target;
  logic [31:0]         memory_result;
  logic [31:0]         memory_store_data;
  logic [3:0]          memory_rd;
  logic                memory_rd_write;
  logic [2:0]          memory_funct3;
  logic                memory_load;
  logic                memory_store;
  logic                memory_illegal;
  logic                memory_window_region;
  logic                memory_length_region;
  logic                memory_context_region;
  logic                memory_state_region;
  logic                memory_command_region;

  // M stage results
  logic [31:0]         window_word;
  logic [10:0]         frame_length;
  logic [8:0]          frame_context;
  logic                write_enable;
  logic [THREAD_W-1:0] write_thread;
  logic [3:0]          write_index;
  logic [31:0]         write_value;
  logic                load_enable;
  logic [THREAD_W-1:0] load_thread;
  logic [3:0]          load_index;
  logic [31:0]         load_value;
  logic                retire_valid;
  logic [THREAD_W-1:0] retire_thread;
  logic [7:0]          retire_pc;
  logic                retire_end;
  logic                retire_wait;
  logic                command_full;
  logic                command_push;
  logic [THREAD_W-1:0] command_thread;
  logic [1:0]          command_op;
  logic [10:0]         command_length;
  logic [THREADS-1:0]  store_full;
  logic                store_issue;
  logic [THREAD_W-1:0] store_thread;
  logic                request_busy;
  logic [THREADS-1:0]  thread_live;

  assign scan_out = 1'b0;

  // --------------------------------------------------------------------------
  // West-edge input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      code_we_q    <= 1'b0;
      rsp_valid_q  <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      code_we_q    <= code_we;
      rsp_valid_q  <= state_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state_rsp_valid) begin
      rsp_thread_q <= state_rsp_thread;
      rsp_data_q   <= state_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      disp_thread_q  <= disp_thread;
      disp_index_q   <= disp_index;
      disp_seq_q     <= disp_seq;
      disp_context_q <= disp_context;
      disp_cell_q    <= disp_cell;
      disp_length_q  <= disp_length;
      disp_header_q  <= disp_header;
    end
  end

  always_ff @(posedge clk) begin
    if (code_we) begin
      code_addr_q <= code_addr;
      code_data_q <= code_data;
    end
  end

  // Store acknowledgements are decoded by thread ahead of the register, so
  // the completion logic can count one in the cycle it is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        ack_valid_q[t] <= state_ack_valid && (state_ack_thread == THREAD_W'(t));
      end
    end
  end

  // --------------------------------------------------------------------------
  // F stage and code store
  // --------------------------------------------------------------------------

  ppe_tile_fetch #(
    .THREADS (THREADS)
  ) u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (disp_valid_q),
    .start_thread       (disp_thread_q),
    .retire_valid       (retire_valid),
    .retire_thread      (retire_thread),
    .retire_pc          (retire_pc),
    .retire_end         (retire_end),
    .retire_wait        (retire_wait),
    .response_valid     (state_rsp_valid),
    .response_thread    (state_rsp_thread),
    .code_write         (code_we_q),
    .code_write_address (code_addr_q),
    .code_write_data    (code_data_q),
    .code_enable        (code_enable),
    .code_write_enable  (code_write),
    .code_address       (code_address),
    .code_data          (code_write_data),
    .decode_valid       (decode_valid),
    .decode_thread      (decode_thread),
    .decode_pc          (decode_pc)
  );

  ppe_sram_256x32 u_code (
    .clk        (clk),
    .enable     (code_enable),
    .write      (code_write),
    .address    (code_address),
    .write_data (code_write_data),
    .read_data  (instruction)
  );

  // Code store enabled only for a live thread or a host write
  code_enable_when_live : assert property (
    @(posedge clk) disable iff (!rst_n)
    (!code_enable || (|thread_live) || code_we_q)
  );

  // --------------------------------------------------------------------------
  // D stage
  // --------------------------------------------------------------------------

  ppe_tile_regfile #(
    .THREADS (THREADS)
  ) u_regfile (
    .clk          (clk),
    .read_thread  (decode_thread),
    .read_index_a (rs1_index),
    .read_index_b (rs2_index),
    .read_value_a (rs1_value),
    .read_value_b (rs2_value),
    .write_enable (write_enable),
    .write_thread (write_thread),
    .write_index  (write_index),
    .write_value  (write_value),
    .load_enable  (load_enable),
    .load_thread  (load_thread),
    .load_index   (load_index),
    .load_value   (load_value)
  );

  ppe_tile_decode #(
    .THREADS (THREADS)
  ) u_decode (
    .clk                  (clk),
    .rst_n                (rst_n),
    .decode_valid         (decode_valid),
    .decode_thread        (decode_thread),
    .decode_pc            (decode_pc),
    .instruction          (instruction),
    .rs1_index            (rs1_index),
    .rs2_index            (rs2_index),
    .rs1_value            (rs1_value),
    .rs2_value            (rs2_value),
    .execute_valid        (execute_valid),
    .execute_thread       (execute_thread),
    .execute_pc           (execute_pc),
    .execute_rs1          (execute_rs1),
    .execute_rs2          (execute_rs2),
    .execute_imm          (execute_imm),
    .execute_rd           (execute_rd),
    .execute_rd_write     (execute_rd_write),
    .execute_funct3       (execute_funct3),
    .execute_arithmetic   (execute_arithmetic),
    .execute_subtract     (execute_subtract),
    .execute_alternate    (execute_alternate),
    .execute_use_imm      (execute_use_imm),
    .execute_pc_operand   (execute_pc_operand),
    .execute_zero_operand (execute_zero_operand),
    .execute_branch       (execute_branch),
    .execute_jal          (execute_jal),
    .execute_jalr         (execute_jalr),
    .execute_load         (execute_load),
    .execute_store        (execute_store),
    .execute_illegal      (execute_illegal)
  );

  // --------------------------------------------------------------------------
  // X stage
  // --------------------------------------------------------------------------

  ppe_tile_execute #(
    .THREADS (THREADS)
  ) u_execute (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .execute_valid         (execute_valid),
    .execute_thread        (execute_thread),
    .execute_pc            (execute_pc),
    .execute_rs1           (execute_rs1),
    .execute_rs2           (execute_rs2),
    .execute_imm           (execute_imm),
    .execute_rd            (execute_rd),
    .execute_rd_write      (execute_rd_write),
    .execute_funct3        (execute_funct3),
    .execute_arithmetic    (execute_arithmetic),
    .execute_subtract      (execute_subtract),
    .execute_alternate     (execute_alternate),
    .execute_use_imm       (execute_use_imm),
    .execute_pc_operand    (execute_pc_operand),
    .execute_zero_operand  (execute_zero_operand),
    .execute_branch        (execute_branch),
    .execute_jal           (execute_jal),
    .execute_jalr          (execute_jalr),
    .execute_load          (execute_load),
    .execute_store         (execute_store),
    .execute_illegal       (execute_illegal),
    .memory_valid          (memory_valid),
    .memory_thread         (memory_thread),
    .memory_pc             (memory_pc),
    .memory_taken          (memory_taken),
    .memory_target         (memory_target),
    .memory_result         (memory_result),
    .memory_store_data     (memory_store_data),
    .memory_rd             (memory_rd),
    .memory_rd_write       (memory_rd_write),
    .memory_funct3         (memory_funct3),
    .memory_load           (memory_load),
    .memory_store          (memory_store),
    .memory_illegal        (memory_illegal),
    .memory_window_region  (memory_window_region),
    .memory_length_region  (memory_length_region),
    .memory_context_region (memory_context_region),
    .memory_state_region   (memory_state_region),
    .memory_command_region (memory_command_region)
  );

  // --------------------------------------------------------------------------
  // M stage
  // --------------------------------------------------------------------------

  ppe_tile_header #(
    .THREADS (THREADS)
  ) u_header (
    .clk           (clk),
    .start_valid   (disp_valid_q),
    .start_thread  (disp_thread_q),
    .start_header  (disp_header_q),
    .start_length  (disp_length_q),
    .start_context (disp_context_q),
    .read_thread   (memory_thread),
    .read_word     (memory_result[4:2]),
    .window_word   (window_word),
    .frame_length  (frame_length),
    .frame_context (frame_context)
  );

  ppe_tile_memory #(
    .THREADS (THREADS)
  ) u_memory (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .memory_valid          (memory_valid),
    .memory_thread         (memory_thread),
    .memory_pc             (memory_pc),
    .memory_taken          (memory_taken),
    .memory_target         (memory_target),
    .memory_result         (memory_result),
    .memory_store_data     (memory_store_data),
    .memory_rd             (memory_rd),
    .memory_rd_write       (memory_rd_write),
    .memory_funct3         (memory_funct3),
    .memory_load           (memory_load),
    .memory_store          (memory_store),
    .memory_illegal        (memory_illegal),
    .memory_window_region  (memory_window_region),
    .memory_length_region  (memory_length_region),
    .memory_context_region (memory_context_region),
    .memory_state_region   (memory_state_region),
    .memory_command_region (memory_command_region),
    .window_word           (window_word),
    .frame_length          (frame_length),
    .frame_context         (frame_context),
    .write_enable          (write_enable),
    .write_thread          (write_thread),
    .write_index           (write_index),
    .write_value           (write_value),
    .load_enable           (load_enable),
    .load_thread           (load_thread),
    .load_index            (load_index),
    .load_value            (load_value),
    .retire_valid          (retire_valid),
    .retire_thread         (retire_thread),
    .retire_pc             (retire_pc),
    .retire_end            (retire_end),
    .retire_wait           (retire_wait),
    .command_full          (command_full),
    .command_push          (command_push),
    .command_thread        (command_thread),
    .command_op            (command_op),
    .command_length        (command_length),
    .store_full            (store_full),
    .store_issue           (store_issue),
    .store_thread          (store_thread),
    .request_busy          (request_busy),
    .state_req_valid       (state_req_valid),
    .state_req_ready       (state_req_ready),
    .state_req_write       (state_req_write),
    .state_req_thread      (state_req_thread),
    .state_req_word        (state_req_word),
    .state_req_data        (state_req_data),
    .state_rsp_valid       (rsp_valid_q),
    .state_rsp_thread      (rsp_thread_q),
    .state_rsp_data        (rsp_data_q)
  );

  // --------------------------------------------------------------------------
  // Command queue and completions
  // --------------------------------------------------------------------------

  ppe_tile_command #(
    .THREADS (THREADS)
  ) u_command (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (disp_valid_q),
    .start_thread (disp_thread_q),
    .start_index  (disp_index_q),
    .start_seq    (disp_seq_q),
    .start_cell   (disp_cell_q),
    .push_valid   (command_push),
    .push_thread  (command_thread),
    .push_op      (command_op),
    .push_length  (command_length),
    .command_full (command_full),
    .store_valid  (store_issue),
    .store_thread (store_thread),
    .ack_valid    (ack_valid_q),
    .store_full   (store_full),
    .busy         (disp_valid_q || code_we_q || request_busy),
    .thread_live  (thread_live),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_seq      (cmd_seq),
    .cmd_cell     (cmd_cell),
    .cmd_length   (cmd_length),
    .cmpl_valid   (cmpl_valid),
    .cmpl_ready   (cmpl_ready),
    .cmpl_index   (cmpl_index),
    .cmpl_thread  (cmpl_thread),
    .cmpl_idle    (cmpl_idle)
  );

endmodule
