// ==========================================================================
// ppe_clkrst.sv
// Lite clock divider, reset synchronizers and tile clock gates
// ==========================================================================

module ppe_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axil_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] tile_clock_enable,
  input  logic [7:0] code_wake,
  output logic       core_rst_n,
  output logic       lite_clk,
  output logic       lite_rst_n,
  output logic       core_lite_rst_n,
  output logic       lite_phase,
  output logic [7:0] tile_clk
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  ppe_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ------------------------------------------------------------------------
  // Lite clock divider
  // ------------------------------------------------------------------------

  // The divider is held in its no-pulse state while the core is in reset,
  // so lite_clk stops for the reset and its period lengthens once but never
  // shortens. It starts from a known phase at every release, also in a
  // four-state simulation, where a free-running divider would stay unknown.
  logic divider;
  logic divider_next;

  assign divider_next = core_rst_n && !divider;

  always_ff @(posedge clk) begin
    divider <= divider_next;
  end

  // The port takes the divider itself, because a second register with the
  // same input would be merged with it in synthesis.
  assign lite_phase = divider;

  ppe_clkgate u_lite_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // ------------------------------------------------------------------------
  // Lite reset
  // ------------------------------------------------------------------------

  ppe_sync u_lite_sync (
    .clk       (lite_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lite_rst_n)
  );

  // The host port's copy of the core reset releases on lite_clk, two
  // lite_clk edges after lite_clk restarts. ppe_csr holds csr_active low
  // until then.
  ppe_sync u_core_lite_sync (
    .clk       (lite_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_lite_rst_n)
  );

  // ------------------------------------------------------------------------
  // Tile clock gates
  // ------------------------------------------------------------------------

  // Every tile clock runs while the core is in reset so that the tiles
  // take their synchronous reset.
  logic [7:0] tile_enable;

  always_ff @(posedge clk) begin
    tile_enable <= tile_clock_enable | code_wake | {8{!core_rst_n}};
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile_gate
    ppe_clkgate u_gate (
      .clk         (clk),
      .enable      (tile_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[t])
    );
  end

  // ------------------------------------------------------------------------
  // Divider checks
  // ------------------------------------------------------------------------

  // lite_clk pulse spacing
  assert property (@(posedge clk) disable iff (test_mode) !(divider && $past(divider)));
  assert property (@(posedge clk) disable iff (test_mode || !core_rst_n || !$past(core_rst_n))
                   divider || $past(divider));
  assert property (@(posedge clk) disable iff (test_mode) !core_rst_n |=> !divider);

  // lite_phase against the clock
  assert property (@(posedge lite_clk) disable iff (test_mode || !core_rst_n) lite_phase);

endmodule
