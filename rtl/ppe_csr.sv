// ==========================================================================
// ppe_csr.sv
// Host registers, counters, code and state access
// ==========================================================================

module ppe_csr
  import ppe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_lite_rst_n,

  // Access from the lite domain
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        csr_active,
  output logic        csr_busy,

  // Control and status
  output logic        ctrl_enable,
  input  logic [7:0]  free_cells,
  input  logic [5:0]  live_entries,
  input  logic        dispatch_idle,
  input  logic        egress_idle,

  // Counter events
  input  logic        rx_frame,
  input  logic        forward_frame,
  input  logic        deliver_frame,
  input  logic        drop_frame,
  input  logic        oversize_frame,
  input  logic        illegal_frame,

  // Code bus
  output logic [7:0]  code_we,
  output logic [7:0]  code_addr,
  output logic [31:0] code_data,
  output logic [7:0]  code_wake,

  // Message state host port
  output logic        host_valid,
  input  logic        host_ready,
  output logic        host_write,
  output logic [8:0]  host_context,
  output logic        host_word,
  output logic [31:0] host_data,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CODE,
    STATE_REQUEST,
    STATE_WAIT,
    DONE
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  // Order of the address map from RX_FRAMES upwards
  assign counter_event = {illegal_frame, oversize_frame, drop_frame, deliver_frame, forward_frame, rx_frame};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic       code_space;
  logic       code_all_space;
  logic       state_space;
  logic [2:0] counter_select;
  logic       counter_hit;

  assign code_space     = (access_address[15:13] == 3'b001);
  assign code_all_space = (access_address[15:10] == 6'b010000);
  assign state_space    = (access_address[15:12] == 4'b1000);

  assign counter_select = access_address[4:2] - 3'd4;
  assign counter_hit    = (access_address >= REG_RX_FRAMES) && (access_address <= REG_ILLEGAL)
                          && (access_address[1:0] == 2'b00);

  logic        status_idle;
  logic [31:0] status_word;

  assign status_idle = dispatch_idle && egress_idle && (free_cells == 8'd128);
  assign status_word = {10'd0, live_entries, free_cells, 7'd0, status_idle};

  // Register read value and errors
  logic [31:0] register_rdata;
  logic        register_error;

  always_comb begin
    register_rdata = 32'd0;
    register_error = 1'b0;
    if (access_address == REG_ID) begin
      register_rdata = ID_VALUE;
      register_error = access_write;
    end else if (access_address == REG_CTRL) begin
      register_rdata = {31'd0, ctrl_enable};
    end else if (access_address == REG_STATUS) begin
      register_rdata = status_word;
      register_error = access_write;
    end else if (counter_hit) begin
      register_rdata = counter[counter_select];
      register_error = access_write;
    end else begin
      register_error = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------

  logic start;
  logic code_access;
  logic state_access;

  assign start        = (state == IDLE) && access_req;
  assign code_access  = access_write && (code_space || code_all_space);
  assign state_access = state_space;

  // Wake the tile one cycle ahead of the write strobe and hold it three
  // cycles after, so that the gated tile clock covers its input register
  // and the code store write behind it.
  logic [2:0] code_step;
  logic [7:0] code_select;

  assign code_select = code_all_space ? 8'hFF : (8'd1 << access_address[12:10]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      code_step    <= 3'd0;
      code_wake    <= 8'd0;
      code_we      <= 8'd0;
      access_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && code_access) begin
            state     <= CODE;
            code_step <= 3'd0;
            code_wake <= code_select;
          end else if (start && state_access) begin
            state <= STATE_REQUEST;
          end else if (start) begin
            state        <= DONE;
            access_error <= register_error;
          end
        end

        CODE: begin
          code_step <= code_step + 3'd1;
          code_we   <= (code_step == 3'd0) ? code_wake : 8'd0;
          if (code_step == 3'd4) begin
            state        <= DONE;
            code_wake    <= 8'd0;
            access_error <= 1'b0;
          end
        end

        STATE_REQUEST: begin
          if (host_ready) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (host_done) begin
            state        <= DONE;
            access_error <= 1'b0;
          end
        end

        DONE: begin
          if (!access_req) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_ack = (state == DONE);
  assign csr_busy   = (state != IDLE);
  assign host_valid = (state == STATE_REQUEST);

  // csr_active is the host port's view of the core reset. It follows the
  // lite domain's copy of the reset, so it stays low until two lite_clk
  // edges after lite_clk restarts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_active <= 1'b0;
    end else begin
      csr_active <= core_lite_rst_n;
    end
  end

  // ------------------------------------------------------------------------
  // Control register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (start && access_write && (access_address == REG_CTRL)) begin
      ctrl_enable <= access_data[0];
    end
  end

  // ------------------------------------------------------------------------
  // Data paths
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start && !code_access && !state_access) begin
      access_rdata <= register_rdata;
    end else if (state == STATE_WAIT && host_done) begin
      access_rdata <= host_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (start && code_access) begin
      code_addr <= access_address[9:2];
      code_data <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start && state_access) begin
      host_write   <= access_write;
      host_context <= access_address[11:3];
      host_word    <= access_address[2];
      host_data    <= access_data;
    end
  end

endmodule
