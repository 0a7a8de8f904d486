// ==========================================================================
// ppe_tile_memory.sv
// M stage: data loads, state requests, commands, write-back
// ==========================================================================

module ppe_tile_memory #(
  parameter  int THREADS  = 4,
  localparam int THREAD_W = (THREADS > 1) ? $clog2(THREADS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                memory_valid,
  input  logic [THREAD_W-1:0] memory_thread,
  input  logic [7:0]          memory_pc,
  input  logic                memory_taken,
  input  logic [7:0]          memory_target,
  input  logic [31:0]         memory_result,
  input  logic [31:0]         memory_store_data,
  input  logic [3:0]          memory_rd,
  input  logic                memory_rd_write,
  input  logic [2:0]          memory_funct3,
  input  logic                memory_load,
  input  logic                memory_store,
  input  logic                memory_illegal,
  input  logic                memory_window_region,
  input  logic                memory_length_region,
  input  logic                memory_context_region,
  input  logic                memory_state_region,
  input  logic                memory_command_region,

  input  logic [31:0]         window_word,
  input  logic [10:0]         frame_length,
  input  logic [8:0]          frame_context,

  output logic                write_enable,
  output logic [THREAD_W-1:0] write_thread,
  output logic [3:0]          write_index,
  output logic [31:0]         write_value,

  output logic                load_enable,
  output logic [THREAD_W-1:0] load_thread,
  output logic [3:0]          load_index,
  output logic [31:0]         load_value,

  output logic                retire_valid,
  output logic [THREAD_W-1:0] retire_thread,
  output logic [7:0]          retire_pc,
  output logic                retire_end,
  output logic                retire_wait,

  input  logic                command_full,
  output logic                command_push,
  output logic [THREAD_W-1:0] command_thread,
  output logic [1:0]          command_op,
  output logic [10:0]         command_length,

  input  logic [THREADS-1:0]  store_full,
  output logic                store_issue,
  output logic [THREAD_W-1:0] store_thread,

  output logic                request_busy,
  output logic                state_req_valid,
  input  logic                state_req_ready,
  output logic                state_req_write,
  output logic [THREAD_W-1:0] state_req_thread,
  output logic                state_req_word,
  output logic [31:0]         state_req_data,

  input  logic                state_rsp_valid,
  input  logic [THREAD_W-1:0] state_rsp_thread,
  input  logic [31:0]         state_rsp_data
);

  localparam int REQUEST_W = 1 + THREAD_W + 1 + 32;

  logic                           state_access;
  logic                           state_accept;
  logic                           command_request;
  logic                           command_accept;
  logic                           replay;
  logic [31:0]                    data_word;
  logic [7:0]                     next_pc;

  logic                           spare_valid;
  logic [REQUEST_W-1:0]           spare_request;
  logic [REQUEST_W-1:0]           new_request;
  logic                           request_pop;
  logic                           head_load;
  logic                           spare_load;

  logic [THREADS-1:0][3:0]        pending_rd;
  logic [THREADS-1:0][2:0]        pending_funct3;
  logic [THREADS-1:0][1:0]        pending_offset;

  function automatic logic [31:0] extract(input logic [31:0] word,
                                          input logic [2:0]  funct3,
                                          input logic [1:0]  offset);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8 * offset +: 8];
    half_value = offset[1] ? word[31:16] : word[15:0];
    case (funct3[1:0])
      2'b00:   extract = {{24{byte_value[7] && !funct3[2]}}, byte_value};
      2'b01:   extract = {{16{half_value[15] && !funct3[2]}}, half_value};
      default: extract = word;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Resource checks
  // --------------------------------------------------------------------------

  assign state_access    = memory_valid && (memory_load || memory_store) && memory_state_region;
  assign state_accept    = state_access
                        && !(state_req_valid && spare_valid)
                        && !(memory_store && store_full[memory_thread]);
  assign command_request = memory_valid && ((memory_store && memory_command_region) || memory_illegal);
  assign command_accept  = command_request && !command_full;

  // An instruction that finds its queue full is fetched again later
  assign replay = (state_access && !state_accept) || (command_request && !command_accept);

  assign next_pc = memory_taken ? memory_target : memory_pc + 8'd1;

  assign retire_valid  = memory_valid;
  assign retire_thread = memory_thread;
  assign retire_pc     = replay ? memory_pc : next_pc;
  assign retire_end    = command_accept;
  assign retire_wait   = state_accept && memory_load;

  // --------------------------------------------------------------------------
  // Header window and descriptor loads
  // --------------------------------------------------------------------------

  always_comb begin
    if (memory_window_region) begin
      data_word = window_word;
    end else if (memory_length_region) begin
      data_word = {21'd0, frame_length};
    end else if (memory_context_region) begin
      data_word = {23'd0, frame_context};
    end else begin
      data_word = 32'd0;
    end
  end

  assign write_enable = memory_valid && memory_rd_write && !(memory_load && memory_state_region);
  assign write_thread = memory_thread;
  assign write_index  = memory_rd;
  assign write_value  = memory_load ? extract(data_word, memory_funct3, memory_result[1:0]) : memory_result;

  // --------------------------------------------------------------------------
  // Commands and store counting
  // --------------------------------------------------------------------------

  assign command_push   = command_accept;
  assign command_thread = memory_thread;
  assign command_op     = memory_illegal ? ppe_pkg::OP_ILLEGAL : memory_store_data[1:0];
  assign command_length = frame_length;

  assign store_issue  = state_accept && memory_store;
  assign store_thread = memory_thread;

  // --------------------------------------------------------------------------
  // State request queue
  // --------------------------------------------------------------------------

  // Two entries keep state_req_ready out of the M-stage decision: a request is
  // accepted whenever the spare entry is empty.
  assign new_request = {memory_store, memory_thread, memory_result[2], memory_store_data};
  assign request_pop = state_req_valid && state_req_ready;
  assign head_load   = request_pop || !state_req_valid;
  assign spare_load  = state_accept && state_req_valid && !state_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_req_valid <= 1'b0;
      spare_valid     <= 1'b0;
    end else begin
      if (head_load) begin
        state_req_valid <= spare_valid || state_accept;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (request_pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || state_accept)) begin
      {state_req_write, state_req_thread, state_req_word, state_req_data} <=
        spare_valid ? spare_request : new_request;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_request <= new_request;
    end
  end

  assign request_busy = state_req_valid;

  // --------------------------------------------------------------------------
  // State load return
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_ff @(posedge clk) begin
      if (retire_wait && (memory_thread == THREAD_W'(t))) begin
        pending_rd[t]     <= memory_rd_write ? memory_rd : 4'd0;
        pending_funct3[t] <= memory_funct3;
        pending_offset[t] <= memory_result[1:0];
      end
    end
  end

  // Responses bypass the input register and land in the register file
  assign load_enable = state_rsp_valid && (pending_rd[state_rsp_thread] != 4'd0);
  assign load_thread = state_rsp_thread;
  assign load_index  = pending_rd[state_rsp_thread];
  assign load_value  = extract(state_rsp_data,
                               pending_funct3[state_rsp_thread],
                               pending_offset[state_rsp_thread]);

endmodule
