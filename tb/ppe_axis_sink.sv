// ==========================================================================
// ppe_axis_sink.sv
// AXI4-Stream frame sink and checker for the egress port
// ==========================================================================

module ppe_axis_sink
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tdest,
  input  logic         tvalid,
  output logic         tready
);

  localparam realtime DRIVE_DELAY = 0.1ns;

  tb_frame      received[$];
  tb_random     dice;
  int           ready_percent;
  bit           blocked;
  int           errors;
  bit           quiet;
  string        first_error;

  tb_frame      current;
  bit           next_ready;
  bit           held;
  logic [127:0] held_data;
  logic [15:0]  held_keep;
  logic         held_last;
  logic         held_dest;

  initial begin
    dice = new(32'h5eed_0002);
    ready_percent = 100;
    blocked = 0;
    errors = 0;
    quiet = 0;
    first_error = "";
    current = null;
    next_ready = 0;
    held = 0;
    tready = 0;
  end

  function automatic void flag(string text);
    if (quiet)
      return;
    errors++;
    if (first_error == "")
      first_error = text;
    $display("ERROR %0t cycle %0d egress sink: %s", $realtime, cycle, text);
  endfunction

  function automatic bit keep_is_prefix(logic [15:0] keep);
    logic [16:0] plus_one = {1'b0, keep} + 17'd1;
    return keep != 0 && (plus_one & {1'b0, keep}) == 0;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      current = null;
      held = 0;
      next_ready = 0;
    end else begin
      // A raised tvalid holds its beat until taken
      if (held) begin
        if (!tvalid)
          flag("m_axis_tvalid fell before the beat was taken");
        else if (tdata !== held_data || tkeep !== held_keep || tlast !== held_last || tdest !== held_dest)
          flag("m_axis beat changed before it was taken");
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_dest = tdest;

      if (tvalid && tready) begin
        if ($isunknown({tdata & {{8{tkeep[15]}}, {8{tkeep[14]}}, {8{tkeep[13]}}, {8{tkeep[12]}},
                                 {8{tkeep[11]}}, {8{tkeep[10]}}, {8{tkeep[9]}},  {8{tkeep[8]}},
                                 {8{tkeep[7]}},  {8{tkeep[6]}},  {8{tkeep[5]}},  {8{tkeep[4]}},
                                 {8{tkeep[3]}},  {8{tkeep[2]}},  {8{tkeep[1]}},  {8{tkeep[0]}}},
                        tkeep, tlast, tdest}))
          flag("unknown bits on a taken m_axis beat");
        if (current == null) begin
          current = new();
          current.tdest = tdest;
          current.start_cycle = cycle;
        end else if (tdest !== current.tdest) begin
          flag("m_axis_tdest changed within a frame");
        end
        if (!tlast && tkeep !== 16'hFFFF)
          flag($sformatf("tkeep 0x%04h on a beat that is not the last", tkeep));
        if (tlast && !keep_is_prefix(tkeep))
          flag($sformatf("tkeep 0x%04h on the last beat", tkeep));
        for (int i = 0; i < 16; i++)
          if (tkeep[i])
            current.data.push_back(tdata[8 * i +: 8]);
        if (tlast) begin
          current.end_cycle = cycle;
          received.push_back(current);
          current = null;
        end
      end

      if (blocked)
        next_ready = 0;
      else
        next_ready = dice.percent(ready_percent);
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    tready <= rst_n ? next_ready : 1'b0;
  end

endmodule
