// ==========================================================================
// scan_top_tb.sv
// Scan shift testbench of the top netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_top_tb;

  logic       clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_check #(.CHAINS(9)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both resets and every functional input change at random during shift.
  // test_mode takes the resets past their synchronizers, whose stages then
  // reach no register, and scan_en makes every scan flop take SI, so the
  // chains must shift the same. The shift constraints leave the stages'
  // removal untimed on that ground.
  logic         rst_n          = 1'b1;
  logic         axil_rst_n     = 1'b1;
  logic [127:0] s_axis_tdata   = '0;
  logic [15:0]  s_axis_tkeep   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  logic         m_axis_tready  = 1'b0;
  logic [15:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b0;
  logic [15:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b0;

  always @(negedge clk) begin
    rst_n          <= $urandom_range(1);
    axil_rst_n     <= $urandom_range(1);
    s_axis_tdata   <= {$urandom, $urandom, $urandom, $urandom};
    s_axis_tkeep   <= 16'($urandom);
    s_axis_tlast   <= $urandom_range(1);
    s_axis_tvalid  <= $urandom_range(1);
    m_axis_tready  <= $urandom_range(1);
    s_axil_awaddr  <= 16'($urandom);
    s_axil_awvalid <= $urandom_range(1);
    s_axil_wdata   <= $urandom;
    s_axil_wstrb   <= 4'($urandom);
    s_axil_wvalid  <= $urandom_range(1);
    s_axil_bready  <= $urandom_range(1);
    s_axil_araddr  <= 16'($urandom);
    s_axil_arvalid <= $urandom_range(1);
    s_axil_rready  <= $urandom_range(1);
  end

  ppe_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .lite_phase     (),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
