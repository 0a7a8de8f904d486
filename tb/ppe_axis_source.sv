// ==========================================================================
// ppe_axis_source.sv
// AXI4-Stream frame source for the ingress port
// ==========================================================================

module ppe_axis_source
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  // Drive 100 ps after the rising edge, sample at the falling edge
  localparam realtime DRIVE_DELAY = 0.1ns;

  tb_frame     pending[$];
  tb_frame     accepted[$];
  tb_random    dice;
  int          gap_percent;
  int          errors;
  bit          quiet;
  string       first_error;

  tb_frame     current;
  int          beat;
  bit          started;
  logic [127:0] next_data;
  logic [15:0]  next_keep;
  logic         next_last;
  logic         next_valid;
  longint       frames_taken;

  initial begin
    dice = new(32'h5eed_0001);
    gap_percent = 0;
    errors = 0;
    quiet = 0;
    first_error = "";
    current = null;
    beat = 0;
    started = 0;
    frames_taken = 0;
    next_valid = 0;
    next_data = 0;
    next_keep = 0;
    next_last = 0;
    tvalid = 0;
    tdata = 0;
    tkeep = 0;
    tlast = 0;
  end

  function automatic void flag(string text);
    if (quiet)
      return;
    errors++;
    if (first_error == "")
      first_error = text;
    $display("ERROR %0t cycle %0d ingress source: %s", $realtime, cycle, text);
  endfunction

  function automatic int beats_of(tb_frame frame);
    return (frame.length() + 15) / 16;
  endfunction

  function automatic void load_beat();
    int first = beat * 16;
    int count = current.length() - first;
    if (count > 16)
      count = 16;
    next_data = 0;
    next_keep = 0;
    for (int i = 0; i < count; i++) begin
      next_data[8 * i +: 8] = current.data[first + i];
      next_keep[i] = 1'b1;
    end
    next_last = (beat == beats_of(current) - 1);
    next_valid = 1;
  endfunction

  // ------------------------------------------------------------------------
  // Sample and plan the next cycle
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst_n) begin
      pending.delete();
      current = null;
      started = 0;
      beat = 0;
      next_valid = 0;
    end else begin
      if (started && tvalid && !tready)
        flag("s_axis_tready low in mid-frame");

      if (tvalid && tready) begin
        if (beat == 0) begin
          current.start_cycle = cycle;
          started = 1;
        end
        if (tlast) begin
          current.end_cycle = cycle;
          accepted.push_back(current);
          frames_taken++;
          current = null;
          started = 0;
          beat = 0;
          next_valid = 0;
        end else begin
          beat++;
          next_valid = 0;
        end
      end

      if (current == null && pending.size() > 0 && pending[0].not_before <= cycle + 1) begin
        current = pending.pop_front();
        beat = 0;
      end

      // Gaps are placed only where tvalid would rise, never under a held beat
      if (current != null && !(tvalid && !tready)) begin
        if (dice.percent(gap_percent))
          next_valid = 0;
        else
          load_beat();
      end
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (!rst_n) begin
      tvalid <= 0;
    end else begin
      tvalid <= next_valid;
      if (next_valid) begin
        tdata <= next_data;
        tkeep <= next_keep;
        tlast <= next_last;
      end
    end
  end

  function automatic int backlog();
    return pending.size() + (current != null ? 1 : 0);
  endfunction

endmodule
