// ==========================================================================
// ppe_payload.sv
// Four payload banks with per-bank access priority
// ==========================================================================

module ppe_payload
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [BANKS-1:0]             wr_valid,
  input  logic [BANKS*BANK_ROW_W-1:0]  wr_row,
  input  logic [BANKS*BEAT_W-1:0]      wr_data,
  output logic [BANKS-1:0]             wr_grant,

  input  logic                         hrd_valid,
  input  logic [CELL_W-1:0]            hrd_cell,
  output logic [3*BEAT_W-1:0]          hrd_data,

  input  logic                         rd_valid,
  input  logic [1:0]                   rd_bank,
  input  logic [BANK_ROW_W-1:0]        rd_row,
  output logic                         rd_grant,
  output logic [BEAT_W-1:0]            rd_data,
  output logic                         rd_data_valid
);

  logic [BANKS-1:0]                 header_take;
  logic [BANKS-1:0]                 read_take;
  logic [BANKS-1:0]                 bank_enable;
  logic [BANKS-1:0][BANK_ROW_W-1:0] bank_address;
  logic [BANKS-1:0][BEAT_W-1:0]     bank_read_data;
  logic                             header_read_q;
  logic [1:0]                       read_bank_q;

  // Header read, ingress write, egress read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      header_take[b]  = hrd_valid && b < 3;
      wr_grant[b]     = wr_valid[b] && !header_take[b];
      read_take[b]    = rd_valid && rd_bank == 2'(b) && !header_take[b] && !wr_valid[b];
      bank_enable[b]  = header_take[b] || wr_valid[b] || read_take[b];
      bank_address[b] = rd_row;
      if (header_take[b]) begin
        bank_address[b] = {hrd_cell, 1'b0};
      end else if (wr_valid[b]) begin
        bank_address[b] = wr_row[b*BANK_ROW_W +: BANK_ROW_W];
      end
    end
  end

  assign rd_grant = |read_take;

  ppe_sram_256x128 u_pay0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (wr_grant[0]),
    .address    (bank_address[0]),
    .write_data (wr_data[0*BEAT_W +: BEAT_W]),
    .read_data  (bank_read_data[0])
  );

  ppe_sram_256x128 u_pay1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (wr_grant[1]),
    .address    (bank_address[1]),
    .write_data (wr_data[1*BEAT_W +: BEAT_W]),
    .read_data  (bank_read_data[1])
  );

  ppe_sram_256x128 u_pay2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (wr_grant[2]),
    .address    (bank_address[2]),
    .write_data (wr_data[2*BEAT_W +: BEAT_W]),
    .read_data  (bank_read_data[2])
  );

  ppe_sram_256x128 u_pay3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (wr_grant[3]),
    .address    (bank_address[3]),
    .write_data (wr_data[3*BEAT_W +: BEAT_W]),
    .read_data  (bank_read_data[3])
  );

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read_q <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      header_read_q <= hrd_valid;
      rd_data_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) read_bank_q <= rd_bank;
  end

  always_ff @(posedge clk) begin
    if (header_read_q) hrd_data <= {bank_read_data[2], bank_read_data[1], bank_read_data[0]};
  end

  assign rd_data = bank_read_data[read_bank_q];

  // Bank enables
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !bank_enable[b] || (hrd_valid && b < 3) || wr_valid[b] || (rd_valid && rd_bank == 2'(b)));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !$past(hrd_valid) || !hrd_valid);

endmodule
