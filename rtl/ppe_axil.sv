// ==========================================================================
// ppe_axil.sv
// AXI4-Lite slave and hand-over to the core domain
// ==========================================================================

module ppe_axil
  import ppe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Access to the core domain
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        csr_active,
  input  logic        csr_busy
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------------

  // A new access waits until the core is out of reset and holds no access.
  // This also keeps the slave quiet after a lite reset until the access it
  // left in the core domain has finished.
  logic can_accept;
  logic write_offered;
  logic read_offered;

  assign can_accept    = (state == IDLE) && csr_active && !csr_busy;
  assign write_offered = s_axil_awvalid && s_axil_wvalid;
  assign read_offered  = s_axil_arvalid;

  // The readies and the slave's own acceptance take no core reset term, so
  // that the host and the slave see the same handshake at every lite_clk
  // edge. The core reset reaches them only through csr_active and the state
  // register. The lite reset still cuts the readies at once, because it
  // also resets the host's master.
  assign s_axil_awready = (state == WRITE_ACCEPT) && rst_n;
  assign s_axil_wready  = (state == WRITE_ACCEPT) && rst_n;
  assign s_axil_arready = (state == READ_ACCEPT) && rst_n;

  logic write_taken;
  logic read_taken;

  assign write_taken = (state == WRITE_ACCEPT) && write_offered;
  assign read_taken  = (state == READ_ACCEPT) && read_offered;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic response_error;
  logic response_ready;

  assign response_ready = access_write ? s_axil_bready : s_axil_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && write_offered) begin
            state <= WRITE_ACCEPT;
          end else if (can_accept && read_offered) begin
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          state <= write_taken ? WAIT : IDLE;
        end

        READ_ACCEPT: begin
          state <= read_taken ? WAIT : IDLE;
        end

        // A core reset ends the access with SLVERR. csr_active is low from
        // the first core edge of rst_n until after the second lite_clk edge
        // that follows the release, so the first edge after the restart
        // sees it. An answer of the core domain that comes later is ignored.
        WAIT: begin
          if (!csr_active) begin
            state          <= RESPOND;
            response_error <= 1'b1;
          end else if (access_ack) begin
            state          <= RESPOND;
            response_error <= access_error;
          end
        end

        RESPOND: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_req = (state == WAIT);

  // ------------------------------------------------------------------------
  // Request and response data
  // ------------------------------------------------------------------------

  // Held from one hand-over to the next, also through a lite reset, so that
  // an access already in the core domain completes whole.
  always_ff @(posedge clk) begin
    if (write_taken) begin
      access_write   <= 1'b1;
      access_address <= s_axil_awaddr;
      access_data    <= s_axil_wdata;
    end else if (read_taken) begin
      access_write   <= 1'b0;
      access_address <= s_axil_araddr;
    end
  end

  logic        read_done;
  logic [31:0] read_data;

  assign read_done = (state == WAIT) && !access_write && (access_ack || !csr_active);

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= csr_active ? access_rdata : 32'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------

  assign s_axil_bvalid = (state == RESPOND) && access_write && rst_n;
  assign s_axil_bresp  = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rvalid = (state == RESPOND) && !access_write && rst_n;
  assign s_axil_rresp  = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rdata  = read_data;

endmodule
