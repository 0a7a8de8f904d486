// ==========================================================================
// ppe_tb.sv
// Self-checking top-level testbench of ppe_top
// ==========================================================================

`timescale 1ns / 1ps

module ppe_tb;

  import ppe_pkg::*;
  import ppe_tb_pkg::*;
  import ppe_model_pkg::*;
  import ppe_scoreboard_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam realtime BOOK_DELAY  = 0.05ns;

  // ------------------------------------------------------------------------
  // Clock, resets and ports
  // ------------------------------------------------------------------------

  // Initialised here, so a random start gives no clock edge at time 0, and the
  // resets fall 100 ps later so that edge-triggered clear models see them.
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b1;
  logic         axil_rst_n = 1'b1;
  real          period_ns;
  longint       cycle;

  logic         lite_phase;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [8:0]   scan_in    = 9'h000;
  logic [8:0]   scan_out;

  ppe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .lite_phase     (lite_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ppe_axis_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  ppe_axis_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tdest  (m_axis_tdest),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  ppe_axil_master u_host (
    .clk        (clk),
    .rst_n      (axil_rst_n),
    .lite_phase (lite_phase),
    .cycle      (cycle),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  ppe_model      model;
  ppe_scoreboard board;
  tb_random      dice;
  frame_maker    maker;
  string         test_name;
  int            seed;
  int            errors;
  string         first_error;
  bit            run_over;
  longint        watchdog_cycles;
  bit            model_bypass;
  bit            recent[512];
  longint        accept_cycles[$];
  realtime       accept_times[$];
  longint        accept_at[int];
  longint        leave_at[int];
  int            egress_serials[$];

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  function automatic void fail(string text);
    if (run_over)
      return;
    errors++;
    if (first_error == "")
      first_error = text;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int all_errors();
    return errors + u_source.errors + u_sink.errors + u_host.errors;
  endfunction

  // Checks still running in the last time step must not print after the verdict
  task automatic finish_run();
    if (run_over)
      return;
    check_test_ports();
    $display("NOTE %0d frames taken, %0d checked at egress (%0d delivered), %0d cycles", accept_cycles.size(),
             board.matched, board.matched_deliver, cycle);
    run_over = 1;
    u_source.quiet = 1;
    u_sink.quiet = 1;
    u_host.quiet = 1;
    foreach (closing_lines[key])
      $display("%s", closing_lines[key]);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "")
        first_error = (u_source.first_error != "") ? u_source.first_error
                    : (u_sink.first_error != "") ? u_sink.first_error : u_host.first_error;
      $display("BENCH FAIL %0d errors, first: %s", all_errors(), first_error);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (all_errors() >= 20 && !run_over) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------

  initial begin
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // ------------------------------------------------------------------------
  // Frame bookkeeping
  // ------------------------------------------------------------------------

  function automatic void account(tb_frame frame);
    model_result_t result;
    tb_frame       copy;
    accept_cycles.push_back(frame.end_cycle);
    accept_times.push_back($realtime);
    if (frame.length() >= 50)
      accept_at[frame.serial] = frame.end_cycle;
    if (model_bypass) begin
      model.rx_frames++;
      model.forward_frames++;
      copy = frame.copy();
      copy.tdest = 0;
      board.add(copy);
      return;
    end
    result = model.handle(frame.data);
    if (model.fault != "") begin
      fail({"bench handler misuse: ", model.fault});
      model.fault = "";
    end
    if (result.context_known)
      recent[result.context_index] = 1;
    if (!result.oversize && (result.op == OP_FORWARD || result.op == OP_DELIVER)) begin
      copy = frame.copy();
      copy.tdest = (result.op == OP_DELIVER);
      board.add(copy);
    end
  endfunction

  always @(posedge clk) begin
    tb_frame frame;
    string   difference;
    int      serial;
    #(BOOK_DELAY);
    while (u_source.accepted.size() > 0) begin
      frame = u_source.accepted.pop_front();
      account(frame);
    end
    while (u_sink.received.size() > 0) begin
      frame = u_sink.received.pop_front();
      if (frame.length() >= 50) begin
        serial = int'({frame.data[49], frame.data[48], frame.data[47], frame.data[46]});
        leave_at[serial] = frame.start_cycle;
        egress_serials.push_back(serial);
      end
      difference = board.check(frame);
      if (difference != "")
        fail({"egress: ", difference});
    end
  end

  // ------------------------------------------------------------------------
  // Port checks around resets and lite_phase
  // ------------------------------------------------------------------------

  int          core_reset_low;
  int          core_reset_edges;
  int          lite_reset_low;
  int          lite_pulses_in_reset;
  logic        rst_n_last;
  logic        axil_rst_n_last;
  logic        lite_phase_last;
  bit          core_released;
  longint      core_release_cycle;
  logic        awready_last;
  logic        wready_last;
  logic        arready_last;
  logic        bvalid_last;
  logic [1:0]  bresp_last;
  logic        rvalid_last;
  logic [1:0]  rresp_last;
  logic [31:0] rdata_last;

  initial begin
    core_reset_low = 0;
    core_reset_edges = 0;
    lite_reset_low = 0;
    lite_pulses_in_reset = 0;
    rst_n_last = 1;
    axil_rst_n_last = 1;
    lite_phase_last = 0;
    core_released = 0;
    core_release_cycle = -100;
  end

  always @(posedge clk)
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

  // The release cycle is the one in which rst_n rose, counted from 0.
  // lite_clk next rises at the end of cycle 3, so lite_phase is high in
  // cycles 3, 5, 7 and so on until rst_n is asserted again.
  function automatic logic lite_phase_due();
    longint since;
    if (!rst_n && core_reset_edges > 0)
      return 1'b0;
    since = cycle - core_release_cycle;
    return since >= 3 && since % 2 == 1;
  endfunction

  always @(negedge clk) begin
    core_reset_low = rst_n ? 0 : core_reset_low + 1;
    lite_reset_low = axil_rst_n ? 0 : lite_reset_low + 1;
    if (!axil_rst_n && lite_phase === 1'b1)
      lite_pulses_in_reset++;
    if (rst_n && !rst_n_last) begin
      core_released = 1;
      core_release_cycle = cycle;
    end

    // Ports closed while in reset
    if (core_reset_low >= 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("s_axis_tready or m_axis_tvalid not low while rst_n is asserted");
    // The lite synchronizer asserts at once, so the readies fall in the
    // cycle in which axil_rst_n falls.
    if (lite_reset_low >= 1
        && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail($sformatf("AXI4-Lite ready high in cycle %0d of axil_rst_n", lite_reset_low));

    // lite_phase low from the first edge of rst_n, then on its schedule
    if (!rst_n && core_reset_edges > 0) begin
      if (lite_phase !== 1'b0)
        fail($sformatf("lite_phase %b in cycle %0d of rst_n", lite_phase, core_reset_low));
    end else if (core_released) begin
      if (lite_phase === 1'b1 && lite_phase_last === 1'b1)
        fail("lite_phase high in two consecutive cycles");
      if (lite_phase !== lite_phase_due())
        fail($sformatf("lite_phase %b in cycle %0d after the rst_n release, expected %b", lite_phase,
                       cycle - core_release_cycle, lite_phase_due()));
    end

    // Slave outputs move only at lite_clk edges. Readies may also fall at a
    // reset, and the responses are not judged in axil_rst_n.
    if (core_released && lite_phase_last !== 1'b1) begin
      if ((s_axil_awready === 1'b1 && awready_last !== 1'b1) || (s_axil_wready === 1'b1 && wready_last !== 1'b1)
          || (s_axil_arready === 1'b1 && arready_last !== 1'b1))
        fail("AXI4-Lite ready rose at a core edge that ends no lite_phase cycle");
      if (axil_rst_n && axil_rst_n_last
          && (s_axil_bvalid !== bvalid_last || s_axil_rvalid !== rvalid_last
              || (s_axil_bvalid === 1'b1 && s_axil_bresp !== bresp_last)
              || (s_axil_rvalid === 1'b1 && (s_axil_rresp !== rresp_last || s_axil_rdata !== rdata_last))))
        fail("AXI4-Lite response changed at a core edge that ends no lite_phase cycle");
    end

    rst_n_last = rst_n;
    axil_rst_n_last = axil_rst_n;
    lite_phase_last = lite_phase;
    awready_last = s_axil_awready;
    wready_last = s_axil_wready;
    arready_last = s_axil_arready;
    bvalid_last = s_axil_bvalid;
    bresp_last = s_axil_bresp;
    rvalid_last = s_axil_rvalid;
    rresp_last = s_axil_rresp;
    rdata_last = s_axil_rdata;
  end

  // ------------------------------------------------------------------------
  // AXI4-Lite outputs between clock edges
  // ------------------------------------------------------------------------

  // The host samples the slave only at lite_clk edges and rst_n does not
  // reset it, so a ready that falls with rst_n between two edges can make
  // the two sides disagree on a handshake. Every change of a ready or a
  // response valid is therefore timed exactly. It must come at a rising
  // edge of clk that ends a cycle with lite_phase high, unless axil_rst_n,
  // which resets the host as well, is asserted.
  realtime edge_time;
  bit      edge_is_lite;
  bit      phase_in_cycle;
  realtime output_moves[$];
  string   output_names[$];

  initial begin
    edge_time = -1.0ns;
    edge_is_lite = 0;
    phase_in_cycle = 0;
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    edge_is_lite = phase_in_cycle;
  end

  function automatic void note_move(string name, logic value);
    if (!core_released || axil_rst_n !== 1'b1 || $isunknown(value))
      return;
    output_moves.push_back($realtime);
    output_names.push_back(name);
  endfunction

  always @(s_axil_awready)
    note_move("s_axil_awready", s_axil_awready);
  always @(s_axil_wready)
    note_move("s_axil_wready", s_axil_wready);
  always @(s_axil_arready)
    note_move("s_axil_arready", s_axil_arready);
  always @(s_axil_bvalid)
    note_move("s_axil_bvalid", s_axil_bvalid);
  always @(s_axil_rvalid)
    note_move("s_axil_rvalid", s_axil_rvalid);

  // Moves in the low half of the cycle are judged after the next rising edge
  always @(negedge clk) begin
    realtime since;
    foreach (output_moves[i]) begin
      since = output_moves[i] - edge_time;
      if (since < 0)
        since += period_ns * 1ns;
      if (since != 0 || !edge_is_lite)
        fail($sformatf("%s changed %0.0f ps after a rising edge of clk, expected only at lite_clk edges",
                       output_names[i], since / 1ps));
    end
    output_moves.delete();
    output_names.delete();
    phase_in_cycle = (lite_phase === 1'b1);
  end

  // ------------------------------------------------------------------------
  // Test ports in functional mode
  // ------------------------------------------------------------------------

  // scan_in changes in every cycle while scan_en and test_mode stay 0. The
  // functional constraints cut the paths from scan_in, so any effect that it
  // has on a netlist must show as a mismatch at the scoreboard.
  tb_random   scan_dice;
  logic [8:0] scan_in_last = 9'h000;
  logic [8:0] scan_toggled = 9'h000;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (scan_dice != null)
      scan_in = 9'(scan_dice.next());
  end

  always @(negedge clk) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));
    scan_toggled = scan_toggled | (scan_in ^ scan_in_last);
    scan_in_last = scan_in;
  end

  function automatic void check_test_ports();
    if (scan_toggled !== 9'h1FF)
      fail($sformatf("scan_in bits %b never changed in the run", ~scan_toggled));
  endfunction

  // ------------------------------------------------------------------------
  // Cycle helpers
  // ------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drive_slot();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  int lost_contexts[$];

  // State of every context with a frame in flight is unknown after rst_n
  function automatic void forget_recent();
    board.flush(lost_contexts);
    foreach (recent[c])
      if (recent[c]) begin
        lost_contexts.push_back(c);
        recent[c] = 0;
      end
    foreach (lost_contexts[i])
      model.forget_state(lost_contexts[i]);
  endfunction

  // rst_n alone, with both stream partners held in reset alongside
  task automatic core_reset(bit align = 1);
    if (align)
      drive_slot();
    rst_n = 0;
    forget_recent();
    model.core_reset();
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
  endtask

  // axil_rst_n alone, for 8 lite cycles and at least 16 core cycles
  task automatic lite_reset(bit align = 1);
    longint start;
    if (align)
      drive_slot();
    axil_rst_n = 0;
    lite_pulses_in_reset = 0;
    start = cycle;
    while (cycle - start < 16 || lite_pulses_in_reset < 8)
      @(posedge clk);
    #(DRIVE_DELAY);
    axil_rst_n = 1;
  endtask

  // Both resets asserted and released in the same cycle, for 16 core
  // cycles. lite_clk stops with rst_n, so no lite cycle can be counted, and
  // the lite synchronizer clears the slave at the first two lite_clk edges
  // after the release.
  task automatic both_reset(bit align = 1);
    if (align)
      drive_slot();
    rst_n = 0;
    axil_rst_n = 0;
    forget_recent();
    model.core_reset();
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    axil_rst_n = 1;
  endtask

  // ------------------------------------------------------------------------
  // Host accesses
  // ------------------------------------------------------------------------

  function automatic string resp_name(logic [1:0] resp);
    return resp === RESP_OKAY ? "OKAY" : resp === RESP_SLVERR ? "SLVERR" : $sformatf("%b", resp);
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    if (address == REG_CTRL)
      model.ctrl = {31'h0, data[0]};
    else if (address >= 16'h2000 && address < 16'h4000)
      model.write_code(int'(address[12:10]), int'(address[9:2]), data);
    else if (address >= 16'h4000 && address < 16'h4400)
      model.write_code_all(int'(address[9:2]), data);
    else if (address >= 16'h8000 && address < 16'h9000)
      model.write_state(int'(address[11:3]), int'(address[2]), data);
  endfunction

  task automatic serve_write(logic [15:0] address, logic [31:0] data, logic [1:0] want);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    bit          aborted;
    longint      start_cycle;
    longint      done_cycle;
    u_host.access(1, 0, address, data, 16'h0, 0, write_resp, read_resp, read_data, aborted,
                  start_cycle, done_cycle);
    if (aborted)
      fail($sformatf("host write to 0x%04h not completed", address));
    else if (write_resp !== want)
      fail($sformatf("host write to 0x%04h answered %s, expected %s", address, resp_name(write_resp),
                     resp_name(want)));
    else if (want == RESP_OKAY)
      note_write(address, data);
  endtask

  task automatic serve_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] want);
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit         aborted;
    longint     start_cycle;
    longint     done_cycle;
    u_host.access(0, 1, 16'h0, 32'h0, address, 0, write_resp, read_resp, data, aborted,
                  start_cycle, done_cycle);
    if (aborted)
      fail($sformatf("host read of 0x%04h not completed", address));
    else if (read_resp !== want)
      fail($sformatf("host read of 0x%04h answered %s, expected %s", address, resp_name(read_resp),
                     resp_name(want)));
  endtask

  // One process serves every host request, so the access and its checks are
  // built once instead of at every call.
  bit          host_pending;
  bit          host_is_write;
  bit          host_compare;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [1:0]  host_want;
  logic [31:0] host_value;
  string       host_name;

  initial
    host_pending = 0;

  always begin
    wait (host_pending);
    if (host_is_write) begin
      serve_write(host_address, host_data, host_want);
    end else begin
      serve_read(host_address, host_value, host_want);
      if (host_compare && host_value !== host_data)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", host_name, host_value, host_data));
    end
    host_pending = 0;
  end

  task automatic host_request(bit is_write, bit compare, logic [15:0] address, logic [31:0] data,
                              logic [1:0] want, string name);
    wait (!host_pending);
    host_is_write = is_write;
    host_compare = compare;
    host_address = address;
    host_data = data;
    host_want = want;
    host_name = name;
    host_pending = 1;
    wait (!host_pending);
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data, logic [1:0] want = RESP_OKAY);
    host_request(1, 0, address, data, want, "");
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] want = RESP_OKAY);
    host_request(0, 0, address, 32'h0, want, "");
    data = host_value;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] want, string name);
    host_request(0, 1, address, want, RESP_OKAY, name);
  endtask

  function automatic logic [15:0] state_address(int index, int word);
    return 16'h8000 | 16'(index << 3) | 16'(word << 2);
  endfunction

  task automatic set_state(int index, logic [31:0] word0, logic [31:0] word1);
    host_write(state_address(index, 0), word0);
    host_write(state_address(index, 1), word1);
  endtask

  task automatic prepare_contexts(int first, int count);
    for (int c = first; c < first + count; c++)
      if (!model.state_known[c % 512][0] || !model.state_known[c % 512][1])
        set_state(c % 512, dice.next(), dice.next());
  endtask

  task automatic resync_states();
    while (lost_contexts.size() > 0) begin
      int index = lost_contexts.pop_front();
      if (!model.state_known[index][0] || !model.state_known[index][1])
        set_state(index, dice.next(), dice.next());
    end
  endtask

  task automatic load_program(rv_program handler);
    foreach (handler.words[i])
      if (!$isunknown(handler.words[i]))
        host_write(16'h4000 + 16'(i * 4), handler.words[i]);
  endtask

  task automatic load_program_tile(rv_program handler, int tile);
    foreach (handler.words[i])
      if (!$isunknown(handler.words[i]))
        host_write(16'h2000 + 16'(tile * 16'h400) + 16'(i * 4), handler.words[i]);
  endtask

  task automatic enable(bit on);
    host_write(REG_CTRL, {31'h0, on});
  endtask

  // ------------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------------

  function automatic tb_frame make_frame(int length, logic [15:0] id, int op, int nops = 0, int loops = 0);
    return maker.make(length, id, op, nops, loops);
  endfunction

  function automatic logic [15:0] id_for(int context_index);
    return {7'(dice.next()), 9'(context_index)};
  endfunction

  function automatic int pick_op(int forward, int deliver, int drop);
    int roll = dice.below(100);
    if (roll < forward)
      return OP_FORWARD;
    if (roll < forward + deliver)
      return OP_DELIVER;
    if (roll < forward + deliver + drop)
      return OP_DROP;
    return OP_ILLEGAL;
  endfunction

  function automatic void send(tb_frame frame);
    u_source.pending.push_back(frame);
  endfunction

  function automatic int random_length();
    int roll = dice.below(100);
    if (roll < 50)
      return dice.range(46, 128);
    if (roll < 80)
      return dice.range(129, 512);
    if (roll < 95)
      return dice.range(513, 1536);
    return dice.range(22, 45);
  endfunction

  // ------------------------------------------------------------------------
  // Drain and end-of-phase checks
  // ------------------------------------------------------------------------

  task automatic read_status(output logic [31:0] value);
    host_read(REG_STATUS, value);
    if ((value & ~32'h003F_FF01) != 0)
      fail($sformatf("STATUS 0x%08h has unnamed bits set", value));
  endtask

  task automatic drain(int limit = 30000);
    longint start = cycle;
    logic [31:0] status;
    int polls;
    u_sink.blocked = 0;
    while ((u_source.backlog() > 0 || board.outstanding > 0) && cycle - start < limit)
      @(negedge clk);
    if (u_source.backlog() > 0 || board.outstanding > 0) begin
      fail($sformatf("drain: %0d frames not sent and %0d not received after %0d cycles",
                     u_source.backlog(), board.outstanding, limit));
      if (board.oldest() != null)
        $display("ERROR   oldest frame still expected: %s", board.describe(board.oldest()));
      return;
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status[0] && status[15:8] == 8'd128 && status[21:16] == 0) && polls < 200);
    if (!(status[0] && status[15:8] == 8'd128 && status[21:16] == 0))
      fail($sformatf("STATUS 0x%08h after all frames left, expected idle, 128 free cells, no live entry",
                     status));
    foreach (recent[c])
      recent[c] = 0;
  endtask

  task automatic check_counters();
    expect_register(REG_RX_FRAMES, model.rx_frames, "RX_FRAMES");
    expect_register(REG_FORWARD, model.forward_frames, "FORWARD_FRAMES");
    expect_register(REG_DELIVER, model.deliver_frames, "DELIVER_FRAMES");
    expect_register(REG_DROP, model.drop_frames, "DROP_FRAMES");
    expect_register(REG_OVERSIZE, model.oversize_frames, "OVERSIZE_FRAMES");
    expect_register(REG_ILLEGAL, model.illegal_frames, "ILLEGAL_FRAMES");
  endtask

  task automatic check_states();
    logic [31:0] value;
    for (int c = 0; c < 512; c++)
      if (model.touched[c])
        for (int w = 0; w < 2; w++)
          if (model.state_known[c][w]) begin
            host_read(state_address(c, w), value);
            if (value !== model.state[c][w])
              fail($sformatf("context %0d word %0d reads 0x%08h, model 0x%08h", c, w, value,
                             model.state[c][w]));
          end
    foreach (model.touched[c])
      model.touched[c] = 0;
  endtask

  task automatic settle_and_check();
    drain();
    check_counters();
    check_states();
  endtask

  // ------------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------------

  // Both resets at minimum length from the unknown start state, and the
  // run's first access at the first lite_clk edge after the release
  task automatic power_on();
    #(DRIVE_DELAY);
    both_reset(0);
  endtask

  // ========================================================================
  // Frame helpers
  // ========================================================================

  function automatic void set_window_word(tb_frame frame, int window_byte, logic [31:0] value);
    for (int i = 0; i < 4; i++)
      frame.data[HEADER_OFFSET + window_byte + i] = value[8 * i +: 8];
  endfunction

  // Probe handler frame: delay in units of 12 cycles, rounds of four state
  // loads and an optional burst of 21 state stores
  function automatic tb_frame make_probe(int context_index, int op, int delay, int rounds, bit burst);
    tb_frame frame = make_frame(60, id_for(context_index), op, 0, delay);
    frame.data[HEADER_OFFSET + 5] = 8'(rounds);
    frame.data[HEADER_OFFSET + 6] = {7'(dice.next()), burst};
    return frame;
  endfunction

  // Waits until every frame sent so far has left or was dropped
  task automatic settle(int limit = 20000);
    longint start = cycle;
    while ((u_source.backlog() > 0 || board.outstanding > 0) && cycle - start < limit)
      @(negedge clk);
    if (u_source.backlog() > 0 || board.outstanding > 0)
      fail($sformatf("settle: %0d frames not sent and %0d not received after %0d cycles", u_source.backlog(),
                     board.outstanding, limit));
  endtask

  task automatic wait_left(tb_frame frame, int limit = 20000);
    longint start = cycle;
    while (!leave_at.exists(frame.serial) && cycle - start < limit)
      @(negedge clk);
    if (!leave_at.exists(frame.serial))
      fail($sformatf("frame %0d on context %0d has not left after %0d cycles", frame.serial,
                     frame.context_index, limit));
  endtask

  function automatic longint latency_of(tb_frame frame);
    if (!leave_at.exists(frame.serial) || !accept_at.exists(frame.serial))
      return -1;
    return leave_at[frame.serial] - accept_at[frame.serial];
  endfunction

  // Start cycle for a timed frame, on a multiple of 8 for a fixed phase
  function automatic longint slot_after(int gap);
    return ((cycle + gap + 7) / 8) * 8;
  endfunction

  task automatic wait_accepted(int count, int limit = 20000);
    longint start = cycle;
    while (accept_cycles.size() < count && cycle - start < limit)
      @(negedge clk);
    if (accept_cycles.size() < count)
      fail($sformatf("only %0d of %0d frames taken by ingress", accept_cycles.size(), count));
  endtask

  // ========================================================================
  // Workload
  // ========================================================================

  task automatic test_workload();
    int      base;
    longint  quarter_start;
    longint  per_hundred;
    realtime full_start;
    realtime full_end;
    realtime quarter_begin;
    realtime quarter_end;
    realtime idle_start;
    realtime idle_end;

    load_program(handler_library::program_workload());
    prepare_contexts(0, 64);
    enable(1);

    // Full load, saturating the input
    base = accept_cycles.size();
    for (int i = 0; i < 600; i++)
      send(make_frame(60, id_for(i % 64), pick_op(80, 15, 5)));
    wait_accepted(base + 600);
    per_hundred = (accept_cycles[base + 500] - accept_cycles[base + 100]) * 100 / 400;
    full_start = accept_times[base + 100];
    full_end = accept_times[base + 500];
    $display("FIGURE cycles_per_100_packets %0d", per_hundred);
    if (per_hundred > 600)
      fail($sformatf("capacity of %0d cycles per 100 frames exceeds 600", per_hundred));

    // 25% of line rate, one frame every 24.2 cycles
    base = accept_cycles.size();
    quarter_start = cycle;
    for (int i = 0; i < 220; i++) begin
      tb_frame frame = make_frame(60, id_for(i % 64), pick_op(80, 15, 5));
      frame.not_before = quarter_start + (i * 242) / 10;
      send(frame);
    end
    wait_accepted(base + 220);
    quarter_begin = accept_times[base + 20];
    quarter_end = accept_times[base + 219];

    // Idle
    drain();
    wait_cycles(200);
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;

    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE quarter_start_ns %0d", $rtoi(quarter_begin));
    $display("FIGURE quarter_end_ns %0d", $rtoi(quarter_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    check_counters();
    check_states();
  endtask

  // ========================================================================
  // Ordering
  // ========================================================================

  // ------------------------------------------------------------------------
  // Timed ordering cases
  // ------------------------------------------------------------------------

  // A lone handler sees the same register stages on every tile, so its
  // frame takes the same number of cycles from tlast to egress on each.
  // Spinners fill tiles 0 to t-1 so that the probe lands on tile t.
  task automatic tile_latency();
    longint  latency[TILES];
    tb_frame probe;

    prepare_contexts(100, 48);
    for (int t = 0; t < TILES; t++) begin
      if (t > 0) begin
        for (int k = 0; k < 4; k++)
          send(make_probe(100 + 4 * (t - 1) + k, OP_FORWARD, 255, 0, 0));
        while (u_source.backlog() > 0)
          @(negedge clk);
        wait_cycles(120);
      end
      probe = make_probe(140 + t, OP_FORWARD, 0, 0, 0);
      probe.not_before = slot_after(16);
      send(probe);
      wait_left(probe, 2000);
      latency[t] = latency_of(probe);
    end
    $display("NOTE lone handler from tlast to egress by tile: %p", latency);
    for (int t = 1; t < TILES; t++)
      if (latency[t] != latency[0])
        fail($sformatf("lone handler on tile %0d takes %0d cycles from tlast to egress, on tile 0 %0d", t,
                       latency[t], latency[0]));
    settle();
  endtask

  // Cases of the protocol models, each swept over the cycles around the
  // first handler's completion:
  //   0  X completes with nothing deferred as the next frame of X is matched
  //   1  X's one deferred frame is popped as a third frame of X hits
  //   2  X's popped frame and a new frame of Y reach the dispatch register
  task automatic completion_sweep(int kind, int first_context);
    tb_frame lone;
    longint  start;
    int      base_latency;
    int      context_x;

    lone = make_probe(first_context, OP_FORWARD, 0, 0, 0);
    lone.not_before = slot_after(16);
    send(lone);
    wait_left(lone, 2000);
    base_latency = int'(latency_of(lone));
    settle();

    for (int d = base_latency - 48; d <= base_latency + 8; d++) begin
      context_x = first_context + 1 + (d & 3);
      start = slot_after(24);
      for (int k = 0; k < 3; k++) begin
        tb_frame frame;
        if (k == 2 && kind == 0)
          break;
        frame = make_probe((k == 2 && kind == 2) ? context_x + 4 : context_x, pick_op(60, 40, 0), 0, 0, 0);
        frame.not_before = (k == 0) ? start : (k == 1 && kind != 0) ? start + 4 : start + d;
        send(frame);
      end
      settle(3000);
    end
  endtask

  // Handler X ends with 21 back-to-back stores while other tiles load its
  // bank, alone on its tile beside three spinners. Blockers hold the lower
  // tiles while X is dispatched and finish before X does, so X's next
  // frame lands on tile 0 and loads at once.
  task automatic store_ack_sweep(int first_context, int x_tile);
    tb_frame first;
    tb_frame second;
    longint  start;
    int      x_latency;

    prepare_contexts(first_context, 104);
    x_latency = 0;
    for (int trial = -1; trial < 14; trial++) begin
      int context_x = first_context + 2 * (trial + 1);
      start = slot_after(24);
      for (int k = 0; k < 4 * x_tile; k++) begin
        tb_frame blocker = make_probe(first_context + 31 + 2 * k, OP_FORWARD, 6, 0, 0);
        blocker.not_before = start;
        send(blocker);
      end
      first = make_probe(context_x, OP_FORWARD, 14, 1, 1);
      send(first);
      for (int k = 0; k < 3; k++)
        send(make_probe(first_context + 47 + 2 * k, OP_FORWARD, 60, 0, 0));
      for (int k = 0; k < 4 * (TILES - 1 - x_tile); k++)
        send(make_probe(first_context + 54 + 2 * k, pick_op(60, 40, 0), 0, 8, 0));
      if (trial >= 0) begin
        second = make_probe(context_x, OP_DELIVER, 0, 0, 0);
        second.not_before = start + x_latency - 44 + 4 * trial;
        send(second);
      end
      wait_left(first, 6000);
      if (trial < 0)
        x_latency = int'(leave_at[first.serial] - start);
      settle(8000);
    end
  endtask

  // One handler holds its sequence number while 200 frames of 100 other
  // contexts pass, half of them deferred. At most 127 numbers can be
  // issued after the held one before egress takes it, releases included.
  task automatic sequence_window(int held_context, int first_context);
    tb_frame held;
    int      passed;
    bit      seen;

    prepare_contexts(first_context, 100);
    prepare_contexts(held_context, 1);
    held = make_probe(held_context, OP_FORWARD, 255, 0, 0);
    send(held);
    wait_cycles(60);
    for (int k = 0; k < 100; k++) begin
      send(make_probe(first_context + k, pick_op(60, 40, 0), 0, 0, 0));
      send(make_probe(first_context + k, pick_op(60, 40, 0), 0, 0, 0));
    end
    send(make_probe(held_context, OP_DELIVER, 0, 0, 0));
    wait_left(held, 8000);
    passed = 0;
    seen = 0;
    foreach (egress_serials[i]) begin
      if (egress_serials[i] == held.serial)
        seen = 1;
      else if (!seen && egress_serials[i] > held.serial)
        passed++;
    end
    $display("NOTE %0d later frames left ahead of the held handler's frame", passed);
    if (passed > 127)
      fail($sformatf("%0d frames dispatched after a held handler left before it, at most 127 allowed", passed));
    if (passed < 100)
      fail($sformatf("only %0d frames passed a held handler, the sequence window was not reached", passed));
    settle(20000);
  endtask

  task automatic ordering_cases();
    load_program(handler_library::program_probe());
    tile_latency();
    prepare_contexts(150, 32);
    for (int kind = 0; kind < 3; kind++)
      completion_sweep(kind, 150 + 8 * kind);
    store_ack_sweep(180, 1);
    store_ack_sweep(180, 2);
    sequence_window(290, 300);
    drain();
    check_counters();
    check_states();
  endtask


  // ------------------------------------------------------------------------
  // Short frames under deferred releases
  // ------------------------------------------------------------------------

  // Beat b of a frame goes to bank b mod 4, so a frame that ends in bank 0
  // followed at once by another frame puts two beats in a row into bank 0,
  // and a run of one-beat frames puts every beat there. Three quarters of
  // the frames are 16 bytes, on 28 contexts whose handlers run for 12
  // instructions, so most frames are deferred and released by header reads
  // of banks 0 to 2. Every tenth step sends a 69-byte frame (last beat in
  // bank 0), two 16-byte frames and a 72-byte frame, back to back.
  task automatic short_frame_mix(int frames);
    tb_frame groups[$];
    int      lengths[4] = '{69, 16, 16, 72};
    int      unbroken;

    load_program(handler_library::program_countdown(5));
    for (int i = 0; i < frames; i++) begin
      if (i % 10 == 0)
        foreach (lengths[k]) begin
          groups.push_back(make_frame(lengths[k], id_for(dice.below(28)), OP_FORWARD));
          send(groups[$]);
        end
      send(make_frame(dice.percent(75) ? 16 : dice.range(17, 100), id_for(dice.below(28)), OP_FORWARD));
    end
    drain();

    unbroken = 0;
    for (int g = 0; g + 3 < groups.size(); g += 4) begin
      bit gapless = 1;
      for (int k = 1; k < 4; k++)
        if (groups[g + k].start_cycle != groups[g + k - 1].end_cycle + 1)
          gapless = 0;
      unbroken += gapless;
    end
    $display("NOTE short frame mix: %0d of %0d groups of 69, 16, 16 and 72 bytes taken without a gap", unbroken,
             groups.size() / 4);
    check_counters();
    check_states();
  endtask

  // The same four frames timed into a burst of releases. 28 handlers of 42
  // instructions start together, each with one deferred frame behind it,
  // so from about 180 cycles after the start their completions pop a frame
  // in every second cycle for 56 cycles. The group starts 172 cycles after
  // the start plus one cycle per trial, so it meets the header reads in
  // both phases.
  task automatic release_burst_sweep(int trials);
    int      lengths[4] = '{69, 16, 16, 72};
    tb_frame frame;
    longint  start;

    load_program(handler_library::program_countdown(20));
    for (int trial = 0; trial < trials; trial++) begin
      start = slot_after(24);
      for (int c = 0; c < 28; c++) begin
        frame = make_frame(16, id_for(c), OP_FORWARD);
        frame.not_before = start;
        send(frame);
      end
      for (int c = 0; c < 28; c++)
        send(make_frame(16, id_for(c), OP_FORWARD));
      foreach (lengths[k]) begin
        frame = make_frame(lengths[k], id_for(28 + k), OP_FORWARD);
        frame.not_before = (k == 0) ? start + 172 + trial : 0;
        send(frame);
      end
      settle(3000);
    end
    check_counters();
  endtask

  // Frames of 64 bytes and more on many contexts, offered back to back,
  // must be taken at least at line rate (20 bytes of preamble and gap per
  // frame at 100 Gb/s), whatever their last bank.
  task automatic line_rate_burst(int frames, int shortest, int longest);
    tb_frame first;
    tb_frame last;
    real     wire_ns;
    longint  taken_cycles;
    real     allowed;

    wire_ns = 0.0;
    for (int i = 0; i < frames; i++) begin
      last = make_frame(dice.range(shortest, longest), id_for(100 + i % 64), OP_FORWARD);
      if (i == 0) begin
        first = last;
        first.not_before = slot_after(16);
      end
      wire_ns += (last.length() + 20) * 8 / 100.0;
      send(last);
    end
    settle();
    taken_cycles = last.end_cycle - first.start_cycle + 1;
    allowed = wire_ns / period_ns;
    $display("NOTE %0d frames of %0d to %0d bytes taken in %0d cycles, line rate %0.1f cycles", frames, shortest,
             longest, taken_cycles, allowed);
    if (taken_cycles > allowed)
      fail($sformatf("%0d frames of %0d to %0d bytes taken in %0d cycles, line rate allows %0.1f", frames,
                     shortest, longest, taken_cycles, allowed));
  endtask

  task automatic test_ordering();
    logic [31:0] status;
    longint      first_out;
    longint      last_out;

    load_program(handler_library::program_main());
    prepare_contexts(0, 128);
    enable(1);

    // Two IDs sharing context 5, with neighbours between them
    for (int i = 0; i < 80; i++) begin
      send(make_frame(dice.range(46, 200), (i % 2) ? 16'h0205 : 16'h0005, pick_op(60, 30, 10), 0,
                      dice.below(3)));
      if (i % 4 == 0)
        send(make_frame(60, id_for(6 + (i / 4) % 8), pick_op(60, 30, 10)));
    end
    drain();
    check_counters();
    check_states();

    // Both words of one context stored by back-to-back frames
    for (int i = 0; i < 40; i++)
      send(make_frame(dice.range(22, 100), 16'h0007 | 16'(dice.below(2) << 9), pick_op(50, 50, 0)));
    drain();

    // 32 handlers timed to complete together, each context with a deferred frame,
    // while long frames and 4-beat frames stream in
    for (int i = 0; i < 32; i++)
      send(make_frame(60, id_for(32 + i), OP_FORWARD, 63 - i, 0));
    for (int i = 0; i < 32; i++)
      send(make_frame(60, id_for(32 + i), pick_op(50, 50, 0)));
    for (int round = 0; round < 4; round++) begin
      send(make_frame(1536, id_for(64 + round), OP_FORWARD));
      for (int k = 0; k < 12; k++)
        send(make_frame(dice.range(49, 64), id_for(70 + round * 12 + k), pick_op(50, 40, 10)));
    end
    drain();

    // Buffer filled three times with egress stopped
    for (int round = 0; round < 3; round++) begin
      int backlog_before;
      u_sink.blocked = 1;
      for (int k = 0; k < 90; k++)
        send(make_frame(dice.range(129, 256), id_for(k % 64), pick_op(70, 30, 0)));
      backlog_before = -1;
      while (u_source.backlog() != backlog_before) begin
        backlog_before = u_source.backlog();
        wait_cycles(300);
      end
      read_status(status);
      $display("NOTE fill %0d: %0d cells free with egress stopped, %0d frames waiting at the source",
               round, status[15:8], u_source.backlog());
      drain();
    end
    check_counters();
    check_states();

    // Short frames and line rate
    short_frame_mix(600);
    release_burst_sweep(24);
    line_rate_burst(40, 65, 65);
    line_rate_burst(60, 64, 200);
    drain();
    check_counters();

    ordering_cases();
  endtask

  // ========================================================================
  // Back-pressure
  // ========================================================================

  // ------------------------------------------------------------------------
  // Egress order and state bank turns
  // ------------------------------------------------------------------------

  // With egress stopped, four long handlers hold tile 0 while X's first
  // frame is queued fourth on tile 1. X's second frame arrives after both
  // have completed, runs on tile 0 and queues behind the long handlers.
  // Egress must still send X's first frame before its second.
  task automatic oldest_head(int first_context);
    tb_frame first;
    tb_frame second;
    longint  start;

    prepare_contexts(first_context, 64);
    for (int trial = 0; trial < 10; trial++) begin
      int context_x = first_context + 9 + trial;
      u_sink.blocked = 1;
      start = slot_after(24);
      for (int k = 0; k < 4; k++) begin
        tb_frame long_frame = make_probe(first_context + k, OP_FORWARD, 40, 0, 0);
        long_frame.not_before = start;
        send(long_frame);
      end
      for (int k = 0; k < 3; k++)
        send(make_probe(first_context + 4 + k, OP_DELIVER, 0, 0, 0));
      first = make_probe(context_x, OP_FORWARD, 2, 0, 0);
      send(first);
      second = make_probe(context_x, OP_DELIVER, 0, 0, 0);
      second.not_before = start + 570 + 6 * trial;
      send(second);
      wait_cycles(int'(start + 1000 - cycle));
      u_sink.blocked = 0;
      settle(4000);
    end
  endtask

  // Loads of 28 handlers on one bank keep it busy every cycle while four
  // handlers on the other bank make 18 loads each. Alone, such a handler
  // takes base cycles from tlast to egress. Under the load each of its
  // loads may wait three more barrel rounds (24 cycles) for its turn, so
  // base + 432 bounds it. A bank that lost every turn would wait for the
  // other bank's 4,536 loads.
  task automatic bank_turns(int first_context);
    tb_frame lone;
    tb_frame victims[4];
    int      base_latency;
    int      worst;

    prepare_contexts(first_context, 80);
    for (int busy_bank = 0; busy_bank < 2; busy_bank++) begin
      int victim_bank = 1 - busy_bank;
      lone = make_probe(first_context + 64 + victim_bank, OP_FORWARD, 0, 4, 0);
      lone.not_before = slot_after(16);
      send(lone);
      wait_left(lone, 2000);
      base_latency = int'(latency_of(lone));
      settle();

      for (int k = 0; k < 28; k++)
        send(make_probe(first_context + 2 * k + busy_bank, OP_FORWARD, 0, 40, 0));
      while (u_source.backlog() > 0)
        @(negedge clk);
      wait_cycles(40);
      for (int k = 0; k < 4; k++) begin
        victims[k] = make_probe(first_context + 66 + 2 * k + victim_bank, OP_FORWARD, 0, 4, 0);
        send(victims[k]);
      end
      worst = 0;
      for (int k = 0; k < 4; k++) begin
        wait_left(victims[k], 20000);
        if (latency_of(victims[k]) > worst)
          worst = int'(latency_of(victims[k]));
      end
      $display("NOTE bank %0d handlers beside a busy bank %0d: %0d cycles at worst, %0d alone", victim_bank,
               busy_bank, worst, base_latency);
      if (worst > base_latency + 432)
        fail($sformatf("bank %0d handler took %0d cycles from tlast to egress beside a busy bank %0d, bound %0d",
                       victim_bank, worst, busy_bank, base_latency + 432));
      settle(20000);
    end
  endtask


  task automatic test_backpressure();
    load_program(handler_library::program_main());
    prepare_contexts(0, 96);
    enable(1);

    // Egress stopped for 1,000 cycles during same-message traffic
    u_sink.blocked = 1;
    for (int i = 0; i < 60; i++) begin
      send(make_frame(dice.range(46, 300), (i % 3 == 0) ? 16'h0221 : 16'h0021, pick_op(60, 40, 0), 0,
                      dice.below(4)));
      if (i % 3 == 1)
        send(make_frame(dice.range(46, 120), id_for(40 + i % 8), pick_op(60, 40, 0)));
    end
    wait_cycles(1000);
    u_sink.blocked = 0;
    drain();
    check_counters();
    check_states();

    // One long handler while 200 frames pass, then its context again
    send(make_frame(60, id_for(50), OP_DELIVER, 0, 100));
    for (int i = 0; i < 200; i++)
      send(make_frame(60, id_for(51 + i % 40), pick_op(70, 20, 10)));
    send(make_frame(60, id_for(50), OP_FORWARD));
    drain();

    // Random tready and source gaps
    u_sink.ready_percent = 40;
    u_source.gap_percent = 20;
    for (int i = 0; i < 250; i++)
      send(make_frame(random_length(), id_for(dice.below(96)), pick_op(50, 30, 15), dice.below(4),
                      dice.below(3)));
    drain();
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    check_counters();
    check_states();

    // Oldest queue head and bank turns
    load_program(handler_library::program_probe());
    oldest_head(400);
    bank_turns(0);
    drain();
    check_counters();
    check_states();
  endtask

  // ========================================================================
  // Host interface
  // ========================================================================

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          aborted;
    longint      start_cycle;
    longint      done_cycle;
    longint      taken;
    int          base;
    int          marks[9];
    rv_program   main_program;
    logic [15:0] unmapped_reads[$];
    logic [15:0] read_only[$];
    logic [15:0] unmapped_writes[$];
    logic [15:0] unaligned[$];

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 0, "CTRL");
    read_status(status);
    if (!(status[0] && status[15:8] == 8'd128 && status[21:16] == 0))
      fail($sformatf("STATUS 0x%08h after reset", status));
    check_counters();

    // Error responses, each changing nothing
    unmapped_reads = '{16'h000C, 16'h0028, 16'h0100, 16'h1000, 16'h1FFC, 16'h2000, 16'h3FFC, 16'h4000,
                       16'h43FC, 16'h4400, 16'h7FFC, 16'h9000, 16'hC000, 16'hFFFC};
    foreach (unmapped_reads[i])
      host_read(unmapped_reads[i], value, RESP_SLVERR);
    read_only = '{REG_ID, REG_STATUS, REG_RX_FRAMES, REG_FORWARD, REG_DELIVER, REG_DROP, REG_OVERSIZE,
                  REG_ILLEGAL};
    foreach (read_only[i])
      host_write(read_only[i], 32'h0000_0055, RESP_SLVERR);
    unmapped_writes = '{16'h000C, 16'h0028, 16'h1000, 16'h4400, 16'h7FFC, 16'h9000, 16'hFFFC};
    foreach (unmapped_writes[i])
      host_write(unmapped_writes[i], 32'hFFFF_FFFF, RESP_SLVERR);
    expect_register(REG_ID, ID_VALUE, "ID after writes");
    expect_register(REG_CTRL, 0, "CTRL after unmapped writes");
    check_counters();

    // Register addresses match exactly
    unaligned = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h000A, 16'h0013,
                  16'h0016, 16'h0025, 16'h0027};
    foreach (unaligned[i])
      host_read(unaligned[i], value, RESP_SLVERR);
    host_write(16'h0005, 32'h0000_0001, RESP_SLVERR);
    host_write(16'h0006, 32'h0000_0001, RESP_SLVERR);
    host_write(16'h0007, 32'hFFFF_FFFF, RESP_SLVERR);
    expect_register(REG_CTRL, 0, "CTRL after writes to unaligned addresses");

    // CTRL keeps bit 0 alone
    host_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 0, "CTRL after writing every bit but ENABLE");
    host_write(REG_CTRL, 32'hA5A5_A5A5);
    expect_register(REG_CTRL, 1, "CTRL after writing 0xA5A5A5A5");
    host_write(REG_CTRL, 32'h0000_0000);

    // Byte bits of a STATE address are ignored
    host_write(16'h8013, 32'h600D_CAFE);
    expect_register(16'h8010, 32'h600D_CAFE, "STATE 2 word 0 written at 0x8013");
    expect_register(16'h8012, 32'h600D_CAFE, "STATE 2 word 0 read at 0x8012");
    host_write(16'h8015, 32'h0BAD_F00D);
    expect_register(16'h8017, 32'h0BAD_F00D, "STATE 2 word 1 read at 0x8017");
    expect_register(16'h8011, 32'h600D_CAFE, "STATE 2 word 0 after a write to word 1");

    // Message state written and read back, ends of the range included
    for (int k = 0; k < 40; k++) begin
      int index = (k == 0) ? 0 : (k == 1) ? 511 : dice.below(512);
      set_state(index, dice.next(), dice.next());
      for (int w = 0; w < 2; w++) begin
        host_read(state_address(index, w), value);
        if (value !== model.state[index][w])
          fail($sformatf("STATE %0d word %0d reads 0x%08h after writing 0x%08h", index, w, value,
                         model.state[index][w]));
      end
    end

    // wstrb is ignored
    u_host.write_strobe = 4'h0;
    host_write(state_address(300, 1), 32'hA5A5_0F0F);
    u_host.write_strobe = 4'hF;
    expect_register(state_address(300, 1), 32'hA5A5_0F0F, "STATE written with wstrb 0");

    // Address before data
    u_host.access(1, 0, state_address(301, 0), 32'h1357_9BDF, 16'h0, 3, write_resp, read_resp, value,
                    aborted, start_cycle, done_cycle);
    if (aborted || write_resp !== RESP_OKAY)
      fail("write with wvalid three lite cycles after awvalid failed");
    else
      model.write_state(301, 0, 32'h1357_9BDF);
    expect_register(state_address(301, 0), 32'h1357_9BDF, "STATE after a split write");

    // Write and read presented together, write first
    set_state(302, 32'h1111_1111, 32'h2222_2222);
    u_host.access(1, 1, state_address(302, 0), 32'h3333_3333, state_address(302, 0), 0, write_resp,
                    read_resp, value, aborted, start_cycle, done_cycle);
    if (aborted || write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail("simultaneous write and read not answered OKAY");
    else if (value !== 32'h3333_3333)
      fail($sformatf("read beside a write of the same word returned 0x%08h, expected the new value", value));
    model.write_state(302, 0, 32'h3333_3333);
    u_host.access(1, 1, REG_CTRL, 32'h0, REG_ID, 0, write_resp, read_resp, value, aborted, start_cycle,
                    done_cycle);
    if (aborted || write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || value !== ID_VALUE)
      fail("simultaneous CTRL write and ID read failed");

    // Handler code for every tile at once, and traffic on every outcome
    load_program(handler_library::program_main());
    prepare_contexts(0, 64);

    // CTRL.ENABLE holds s_axis_tready low
    taken = u_source.frames_taken;
    base = accept_cycles.size();
    send(make_frame(60, id_for(1), OP_FORWARD));
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready high while CTRL.ENABLE is 0");
        break;
      end
    end
    if (u_source.frames_taken != taken)
      fail("frame taken while CTRL.ENABLE is 0");
    enable(1);
    expect_register(REG_CTRL, 1, "CTRL");
    wait_accepted(base + 1);

    // ENABLE cleared in mid-frame ends the frame normally and stops the next
    base = accept_cycles.size();
    send(make_frame(1536, id_for(2), OP_FORWARD));
    send(make_frame(60, id_for(3), OP_FORWARD));
    while (!(s_axis_tvalid && s_axis_tready))
      @(negedge clk);
    enable(0);
    wait_cycles(300);
    if (accept_cycles.size() != base + 1)
      fail($sformatf("%0d frames taken after ENABLE was cleared in mid-frame, expected 1",
                     accept_cycles.size() - base));
    enable(1);
    wait_accepted(base + 2);

    for (int i = 0; i < 120; i++)
      send(make_frame(random_length(), id_for(dice.below(64)), pick_op(40, 30, 15), dice.below(4), 0));
    send(make_frame(1537, id_for(3), OP_FORWARD));
    send(make_frame(2000, id_for(4), OP_FORWARD));
    send(make_frame(10, 16'h0, OP_FORWARD));
    settle_and_check();

    // Live entries, free cells and IDLE during traffic
    for (int i = 0; i < 5; i++)
      send(make_frame(60, id_for(10 + i), OP_FORWARD, 0, 150));
    wait_cycles(300);
    read_status(status);
    if (status[0] !== 1'b0 || status[15:8] != 8'd123 || status[21:16] != 6'd5)
      fail($sformatf("STATUS 0x%08h with five long handlers, expected busy, 123 free cells, 5 live entries",
                     status));
    settle_and_check();

    // Per-tile code: each tile marks state with its own number
    for (int t = 0; t < TILES; t++)
      load_program_tile(handler_library::program_marker(t), t);
    model_bypass = 1;
    for (int i = 0; i < 32; i++) begin
      send(make_frame(60, id_for(200 + i), OP_FORWARD));
      model.forget_state(200 + i);
    end
    drain();
    model_bypass = 0;
    foreach (marks[m])
      marks[m] = 0;
    for (int i = 0; i < 32; i++) begin
      host_read(state_address(200 + i, 0), value);
      model.write_state(200 + i, 0, value);
      if (value >= 1 && value <= 8)
        marks[value]++;
      else
        fail($sformatf("context %0d marked 0x%08h by the per-tile handler", 200 + i, value));
    end
    for (int t = 1; t <= TILES; t++)
      if (marks[t] != 4)
        fail($sformatf("tile %0d ran %0d of 32 concurrent frames, expected 4", t - 1, marks[t]));
    check_counters();

    // Per-tile writes put the standard handler back over the marker words
    main_program = handler_library::program_main();
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < handler_library::program_marker(t).words.size(); i++)
        host_write(16'h2000 + 16'(t * 16'h400) + 16'(i * 4), main_program.words[i]);
    for (int i = 0; i < 60; i++)
      send(make_frame(random_length(), id_for(dice.below(64)), pick_op(40, 30, 15), dice.below(8), 0));
    settle_and_check();
  endtask

  // ========================================================================
  // Instruction set
  // ========================================================================

  localparam int ISA_DELAY = 100;

  // Every frame of a phase spins for about 1,200 cycles before its class
  // test, so 32 frames fill every thread of every tile
  task automatic expect_live(int count);
    logic [31:0] status;
    while (u_source.backlog() > 0)
      @(negedge clk);
    read_status(status);
    if (status[21:16] != 6'(count))
      fail($sformatf("%0d live entries with %0d spinning handlers sent", status[21:16], count));
  endtask

  function automatic void set_isa_data(tb_frame frame, int i);
    case (i % 8)
      0: begin
        set_window_word(frame, 4, 32'h0);
        set_window_word(frame, 8, 32'h0);
      end
      1: begin
        set_window_word(frame, 4, 32'hFFFF_FFFF);
        set_window_word(frame, 8, 32'h0000_0001);
      end
      2: begin
        set_window_word(frame, 4, 32'h8000_0000);
        set_window_word(frame, 8, 32'h7FFF_FFFF);
      end
      3: begin
        set_window_word(frame, 4, 32'h1234_5678);
        set_window_word(frame, 8, 32'h1234_5678);
      end
      4: begin
        set_window_word(frame, 4, 32'h7FFF_FFFF);
        set_window_word(frame, 8, 32'h8000_0000);
      end
      default: ;
    endcase
    if (i % 4 == 0)
      set_window_word(frame, 12, 32'(i * 7));
  endfunction

  task automatic finish_isa_phase(int frames);
    expect_live(frames > 32 ? 32 : frames);
    drain();
    check_counters();
    check_states();
  endtask

  task automatic run_isa_phase(rv_program handler, int first_context, int frames = 32);
    load_program(handler);
    prepare_contexts(first_context, frames);
    for (int i = 0; i < frames; i++) begin
      tb_frame frame = make_frame((i % 3 == 0) ? 60 : dice.range(46, 400), id_for(first_context + i), OP_FORWARD,
                                  0, ISA_DELAY);
      set_isa_data(frame, i);
      send(frame);
    end
    finish_isa_phase(frames);
  endtask

  // ------------------------------------------------------------------------
  // Handler pace
  // ------------------------------------------------------------------------

  // Twenty 64-byte frames of one context back to back, so that each frame
  // waits for its predecessor's completion. The spacing at egress is then
  // the handler's own time plus the completion loop. It is read from frame
  // 8 on, when ingress has finished and nothing else shares the banks.
  task automatic handler_pace(int plain, int loads, int stores, int expected, int context_index);
    tb_frame frames[20];
    longint  start;
    longint  spacing;
    longint  shortest;
    longint  longest;
    string   name;

    name = "handler";
    repeat (plain) name = {name, " ADDI,"};
    repeat (loads) name = {name, " LW,"};
    repeat (stores) name = {name, " SW,"};
    name = {name, " SB"};
    load_program(handler_library::program_pace(plain, loads, stores));
    prepare_contexts(context_index, 1);
    start = slot_after(16);
    foreach (frames[i]) begin
      frames[i] = make_frame(64, id_for(context_index), OP_FORWARD);
      frames[i].not_before = start;
      send(frames[i]);
    end
    wait_left(frames[19], 4000);
    settle();
    if (!leave_at.exists(frames[19].serial))
      return;

    shortest = 1 << 30;
    longest = 0;
    for (int i = 8; i < 20; i++) begin
      spacing = leave_at[frames[i].serial] - leave_at[frames[i - 1].serial];
      shortest = (spacing < shortest) ? spacing : shortest;
      longest = (spacing > longest) ? spacing : longest;
    end
    $display("NOTE %s: %0d to %0d cycles from frame to frame, expected %0d", name, shortest, longest,
             expected);
    if (shortest != expected || longest != expected)
      fail($sformatf("%s: %0d to %0d cycles from frame to frame, expected %0d", name, shortest, longest,
                     expected));
  endtask

  // Each instruction takes one issue slot of 4 cycles. A state load costs
  // its thread exactly one slot more, and a store just before the command
  // costs nothing beyond its own slot, because it is accepted before the
  // command reaches M.
  task automatic pace_cases();
    handler_pace(1, 0, 0, 15, 400);
    handler_pace(2, 0, 0, 19, 401);
    handler_pace(0, 1, 0, 19, 402);
    handler_pace(0, 2, 0, 27, 403);
    handler_pace(0, 0, 1, 15, 404);
    handler_pace(0, 0, 2, 19, 405);
    check_counters();
    check_states();
  endtask

  task automatic test_isa();
    logic [31:0] table_words[$];
    rv_program   handler;
    int          illegal_before;
    int          table_hits;

    enable(1);
    run_isa_phase(handler_library::program_alu_register(), 0);
    run_isa_phase(handler_library::program_alu_immediate(), 32);
    run_isa_phase(handler_library::program_jumps(), 64);
    run_isa_phase(handler_library::program_branches(), 96);
    run_isa_phase(handler_library::program_loads(), 128);
    run_isa_phase(handler_library::program_stores(), 160);
    run_isa_phase(handler_library::program_wrap(), 192);
    run_isa_phase(handler_library::program_registers(0), 256);
    run_isa_phase(handler_library::program_registers(1), 288);

    // Command stores of every width and offset, code 3 counted as illegal
    load_program(handler_library::program_commands());
    prepare_contexts(320, 36);
    illegal_before = model.illegal_frames;
    for (int i = 0; i < 36; i++) begin
      tb_frame frame = make_frame(dice.range(46, 200), id_for(320 + i), OP_FORWARD, 0, ISA_DELAY);
      logic [31:0] word = dice.next();
      frame.data[HEADER_OFFSET + 4] = 8'(i % 12);
      word[1:0] = 2'(i / 12 + (i % 3));
      set_window_word(frame, 8, word);
      send(frame);
    end
    finish_isa_phase(36);
    if (model.illegal_frames - illegal_before < 6)
      fail("command phase stored code 3 fewer than six times");

    // Bursts of 21 state stores on even contexts while other tiles load bank 0
    load_program(handler_library::program_probe());
    prepare_contexts(360, 64);
    for (int i = 0; i < 32; i++)
      send(make_probe(360 + 2 * i, pick_op(50, 40, 10), ISA_DELAY - 2 * i, 2 + i % 3, 1));
    finish_isa_phase(32);

    // Illegal encodings end the handler after its earlier stores. Shifts by
    // an immediate with a funct7 other than 0000000 (or 0100000 for SRAI),
    // and register operations with funct7 0100000 other than SUB and SRA,
    // are among them.
    table_words = '{rv_ecall(), rv_ebreak(), rv_addi(16, 0, 1), rv_add(1, 17, 2), rv_add(1, 2, 31),
                    32'h0000_007F, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001,
                    enc_r(1, 3, 2, 0, 1, OPC_OP), enc_i(0, 0, 3, 1, OPC_LOAD), enc_s('h100, 1, 0, 3),
                    enc_b(8, 0, 0, 2), enc_i(0, 1, 1, 0, OPC_JALR), enc_r('h20, 1, 1, 1, 1, OPC_OPIMM),
                    enc_i('h300, 2, 1, 1, OPC_SYSTEM), rv_sw(16, 0, 'h100), rv_lw(20, 0, 0),
                    enc_r('h20, 2, 1, 1, 1, OPC_OP), rv_lui(18, 1), rv_auipc(31, 0),
                    enc_r(0, 2, 1, 0, 16, OPC_OP), rv_fence_i(), enc_i(0, 0, 5, 0, OPC_FENCE),
                    enc_r(1, 1, 1, 1, 1, OPC_OPIMM), enc_r(1, 1, 1, 5, 1, OPC_OPIMM),
                    enc_r('h21, 1, 1, 5, 1, OPC_OPIMM), enc_r('h10, 1, 1, 5, 1, OPC_OPIMM),
                    enc_r('h20, 2, 1, 2, 1, OPC_OP), enc_r('h20, 2, 1, 3, 1, OPC_OP),
                    enc_r('h20, 2, 1, 4, 1, OPC_OP), enc_r('h20, 2, 1, 6, 1, OPC_OP),
                    enc_r('h20, 2, 1, 7, 1, OPC_OP)};
    handler = handler_library::program_illegal(table_words);
    load_program(handler);
    prepare_contexts(224, table_words.size() + 1);
    illegal_before = model.illegal_frames;
    table_hits = 0;
    for (int i = 0; i <= table_words.size(); i++) begin
      tb_frame frame = make_frame(60, id_for(224 + i), OP_FORWARD, 0, ISA_DELAY);
      int entry = i;
      frame.data[HEADER_OFFSET + 4] = 8'(entry);
      if (entry < table_words.size())
        table_hits++;
      send(frame);
    end
    finish_isa_phase(table_words.size() + 1);
    if (model.illegal_frames - illegal_before != table_hits)
      fail($sformatf("model counted %0d illegal handlers of %0d", model.illegal_frames - illegal_before,
                     table_hits));

    pace_cases();
  endtask

  // ========================================================================
  // Oversize and short frames
  // ========================================================================

  task automatic wait_source_empty(int extra);
    longint start = cycle;
    while (u_source.backlog() > 0 && cycle - start < 20000)
      @(negedge clk);
    wait_cycles(extra);
  endtask

  task automatic test_oversize();
    logic [31:0] status;
    int          free_cells;
    int          filler;
    longint      taken;
    int          boundary_lengths[$] = '{16, 17, 31, 32, 33, 46, 47, 127, 128, 129, 255, 256, 257, 1023, 1024,
                                          1025, 1407, 1408, 1409, 1520, 1521, 1535, 1536};

    load_program(handler_library::program_main());
    prepare_contexts(0, 128);
    enable(1);

    // 1 to 45 bytes
    for (int length = 1; length <= 45; length++)
      send(make_frame(length, id_for(length % 32), pick_op(50, 30, 15), 0, dice.below(2)));
    drain();
    check_counters();
    check_states();

    // Exactly 12 free cells, egress stopped
    u_sink.blocked = 1;
    for (int i = 0; i < 9; i++)
      send(make_frame(1536, id_for(40 + i), OP_FORWARD));
    wait_source_empty(300);
    read_status(status);
    free_cells = status[15:8];
    filler = 0;
    while (free_cells > 12 && filler < 40) begin
      for (int i = 0; i < free_cells - 12 && i < 8; i++) begin
        send(make_frame(60, id_for(50 + filler % 20), OP_FORWARD));
        filler++;
      end
      wait_source_empty(200);
      read_status(status);
      free_cells = status[15:8];
    end
    if (free_cells != 12) begin
      fail($sformatf("could not bring the buffer to 12 free cells (%0d free)", free_cells));
    end else begin
      send(make_frame(1537, id_for(80), OP_FORWARD));
      wait_source_empty(200);
      read_status(status);
      if (status[15:8] != 8'd12)
        fail($sformatf("%0d cells free after a 1,537-byte frame with 12 free, expected 12", status[15:8]));
      expect_register(REG_OVERSIZE, model.oversize_frames, "OVERSIZE_FRAMES after 1,537 bytes");

      send(make_frame(1536, id_for(81), OP_DELIVER));
      wait_source_empty(200);
      read_status(status);
      if (status[15:8] != 8'd0)
        fail($sformatf("%0d cells free after a 1,536-byte frame with 12 free, expected 0", status[15:8]));

      // Next frame waits with fewer than 12 cells free
      taken = u_source.frames_taken;
      send(make_frame(60, id_for(82), OP_FORWARD));
      wait_cycles(300);
      if (u_source.frames_taken != taken)
        fail("frame taken with no cell free");
    end
    u_sink.blocked = 0;
    drain();
    check_counters();

    // Lengths at beat and cell boundaries
    foreach (boundary_lengths[i])
      send(make_frame(boundary_lengths[i], id_for(dice.below(128)), pick_op(60, 40, 0)));
    drain();

    // Oversize among ordinary traffic
    for (int i = 0; i < 30; i++) begin
      int roll = dice.below(10);
      int length = (roll == 0) ? 1537 : (roll == 1) ? dice.range(1538, 2200) : (roll == 2) ? 1536
                   : random_length();
      send(make_frame(length, id_for(dice.below(128)), pick_op(50, 30, 15), 0, dice.below(2)));
    end
    settle_and_check();
  endtask

  // ========================================================================
  // Random traffic
  // ========================================================================

  function automatic tb_frame random_frame(int pool, int illegal_share);
    int roll = dice.below(100);
    int length;
    int loops = 0;
    int nops = 0;
    if (roll < 2)
      length = dice.range(1537, 1800);
    else if (roll < 6)
      length = dice.range(1, 45);
    else
      length = random_length();
    if (dice.percent(10))
      loops = dice.range(1, 20);
    if (dice.percent(10))
      nops = dice.below(64);
    return make_frame(length, id_for(dice.below(pool)), pick_op(50 - illegal_share, 30, 20), nops, loops);
  endfunction

  task automatic test_random();
    int          pool;
    logic [31:0] value;
    logic [31:0] word;

    pool = (seed % 3 == 1) ? 8 : (seed % 3 == 2) ? 64 : 200;
    load_program(handler_library::program_main());
    prepare_contexts(0, pool);
    prepare_contexts(500, 12);
    enable(1);

    for (int phase = 0; phase < 5; phase++) begin
      u_sink.ready_percent = dice.range(30, 100);
      u_source.gap_percent = dice.below(30);
      for (int i = 0; i < 120; i++)
        send(random_frame(pool, 10));

      // Host traffic beside the frames, on contexts and code words no handler uses
      for (int k = 0; k < 6; k++) begin
        int index = 500 + dice.below(12);
        int word_index = dice.below(2);
        word = dice.next();
        host_write(state_address(index, word_index), word);
        host_read(state_address(index, word_index), value);
        if (value !== word)
          fail($sformatf("STATE %0d word %0d reads 0x%08h during traffic, written 0x%08h", index, word_index,
                         value, word));
        expect_register(REG_ID, ID_VALUE, "ID during traffic");
        host_write(16'h4000 + 16'(dice.range(200, 255) * 4), dice.next());
      end
      if (phase == 2) begin
        u_sink.blocked = 1;
        wait_cycles(dice.range(100, 600));
        u_sink.blocked = 0;
      end
    end
    drain(60000);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    check_counters();
    check_states();
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  task automatic measure_access(bit is_write, int index, output int length);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] value;
    bit          aborted;
    longint      start_cycle;
    longint      done_cycle;
    u_host.access(is_write, !is_write, state_address(index, 0), model.state[index][0], state_address(index, 0),
                    0, write_resp, read_resp, value, aborted, start_cycle, done_cycle);
    length = int'(done_cycle - start_cycle);
    $display("NOTE host %0s takes %0d core cycles from valid to response", is_write ? "write" : "read", length);
  endtask

  // The reset falls offset after a rising edge of clk. The access starts
  // DRIVE_DELAY after an edge, which counts as delay 0.
  task automatic reset_after(int delay, int which, realtime offset);
    if (delay > 0) begin
      repeat (delay) @(posedge clk);
      #(offset);
    end else begin
      #(offset - DRIVE_DELAY);
    end
    case (which)
      0: core_reset(0);
      1: lite_reset(0);
      default: both_reset(0);
    endcase
  endtask

  // An access caught outstanding by rst_n is answered with SLVERR while the
  // slave's own copy of the core reset still holds, which lasts two lite_clk
  // edges after the release. The first edge after the release ends cycle 3,
  // so the master takes the answer at the edge that ends cycle 3, 5 or 7 and
  // is done 4 to 8 cycles after the release cycle.
  function automatic void check_answer_time(string moment, string kind, logic [1:0] resp, longint done_cycle);
    longint after = done_cycle - core_release_cycle;
    if (resp === RESP_SLVERR && (after < 4 || after > 8))
      fail($sformatf("%s with rst_n in its cycle %s answered SLVERR %0d cycles after the release", kind, moment,
                     after));
  endfunction

  // Reset in cycle k of a host write, OKAY only when the write landed
  task automatic write_under_reset(int k, int which, int index, realtime offset, ref int okays,
                                   ref int errors_seen);
    logic [31:0] old0 = dice.next();
    logic [31:0] old1 = dice.next();
    logic [31:0] fresh = dice.next();
    logic [31:0] value0;
    logic [31:0] value1;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] value;
    bit          aborted;
    longint      start_cycle;
    longint      done_cycle;
    string       moment = $sformatf("%0d, %0.0f ps after its edge", k, offset / 1ps);

    set_state(index, old0, old1);
    fork
      u_host.access(1, 0, state_address(index, 0), fresh, 16'h0, 0, write_resp, read_resp, value, aborted,
                      start_cycle, done_cycle);
      begin
        wait (s_axil_awvalid === 1'b1);
        reset_after(k, which, offset);
      end
    join
    wait_cycles(4);
    host_read(state_address(index, 0), value0);
    host_read(state_address(index, 1), value1);
    if (value1 !== old1)
      fail($sformatf("reset in cycle %s of a write to context %0d word 0 changed word 1", moment, index));
    if (which == 0 && !aborted)
      check_answer_time(moment, "write", write_resp, done_cycle);
    if (aborted) begin
      if (which == 0)
        fail($sformatf("write with rst_n in its cycle %s never answered", moment));
      if (value0 !== old0 && value0 !== fresh)
        fail($sformatf("write cut by a reset in cycle %s left 0x%08h", moment, value0));
    end else if (write_resp === RESP_OKAY) begin
      okays++;
      if (value0 !== fresh)
        fail($sformatf("write answered OKAY with a reset in its cycle %s, but reads 0x%08h", moment, value0));
    end else if (write_resp === RESP_SLVERR) begin
      errors_seen++;
      if (value0 !== old0 && value0 !== fresh)
        fail($sformatf("write answered SLVERR in cycle %s left 0x%08h", moment, value0));
    end else begin
      fail($sformatf("write with a reset in cycle %s answered %s", moment, resp_name(write_resp)));
    end
    model.write_state(index, 0, value0);
  endtask

  // Reset in cycle k of a host read, OKAY only with the right data
  task automatic read_under_reset(int k, int which, int index, realtime offset, ref int okays,
                                  ref int errors_seen);
    logic [31:0] value;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          aborted;
    longint      start_cycle;
    longint      done_cycle;
    string       moment = $sformatf("%0d, %0.0f ps after its edge", k, offset / 1ps);

    set_state(index, dice.next(), dice.next());
    fork
      u_host.access(0, 1, 16'h0, 32'h0, state_address(index, 0), 0, write_resp, read_resp, value, aborted,
                      start_cycle, done_cycle);
      begin
        wait (s_axil_arvalid === 1'b1);
        reset_after(k, which, offset);
      end
    join
    if (which == 0 && !aborted)
      check_answer_time(moment, "read", read_resp, done_cycle);
    if (aborted) begin
      if (which == 0)
        fail($sformatf("read with rst_n in its cycle %s never answered", moment));
    end else if (read_resp === RESP_OKAY) begin
      okays++;
      if (value !== model.state[index][0])
        fail($sformatf("read answered OKAY with a reset in its cycle %s returned 0x%08h, expected 0x%08h", moment,
                       value, model.state[index][0]));
    end else if (read_resp === RESP_SLVERR) begin
      errors_seen++;
    end else begin
      fail($sformatf("read with a reset in cycle %s answered %s", moment, resp_name(read_resp)));
    end
  endtask

  // The host master stays out of reset with rst_n alone, so its first
  // access starts in the release cycle. After both resets it waits for the
  // first lite_clk edge.
  task automatic restart_after_core_reset(bit at_once = 1);
    u_host.start_at_once = at_once;
    expect_register(REG_ID, ID_VALUE, "ID in the first access after rst_n");
    expect_register(REG_CTRL, 0, "CTRL after rst_n");
    check_counters();
    resync_states();
    enable(1);
  endtask

  task automatic test_reset_core();
    int      write_length;
    int      read_length;
    int      okays;
    int      errors_seen;
    realtime offsets[2] = '{DRIVE_DELAY, period_ns * 0.75 * 1ns};

    load_program(handler_library::program_main());
    prepare_contexts(0, 16);
    prepare_contexts(400, 64);
    enable(1);

    // rst_n alone in mid-traffic, four times at different phases
    for (int round = 0; round < 4; round++) begin
      u_sink.ready_percent = 70;
      for (int i = 0; i < 150; i++)
        send(make_frame(dice.range(22, 300), id_for(dice.below(16)), pick_op(50, 30, 10), 0, dice.below(3)));
      wait_cycles(dice.range(150, 400) + round);
      core_reset();
      restart_after_core_reset();
      u_sink.ready_percent = 100;
      for (int i = 0; i < 40; i++)
        send(make_frame(dice.range(22, 300), id_for(dice.below(16)), pick_op(50, 30, 10)));
      settle_and_check();
    end

    // rst_n in each cycle of a host write and of a host read, early in the
    // cycle and a quarter period before its closing edge
    measure_access(1, 400, write_length);
    measure_access(0, 400, read_length);
    okays = 0;
    errors_seen = 0;
    foreach (offsets[j])
      for (int k = 0; k <= write_length + 3; k++)
        write_under_reset(k, 0, 400 + k % 64, offsets[j], okays, errors_seen);
    $display("NOTE writes under rst_n: %0d OKAY, %0d SLVERR", okays, errors_seen);
    if (errors_seen == 0)
      fail("no host write was caught outstanding by rst_n");
    okays = 0;
    errors_seen = 0;
    foreach (offsets[j])
      for (int k = 0; k <= read_length + 3; k++)
        read_under_reset(k, 0, 400 + k % 64, offsets[j], okays, errors_seen);
    $display("NOTE reads under rst_n: %0d OKAY, %0d SLVERR", okays, errors_seen);
    if (errors_seen == 0)
      fail("no host read was caught outstanding by rst_n");

    // Clean traffic afterwards
    restart_after_core_reset(0);
    for (int i = 0; i < 60; i++)
      send(make_frame(dice.range(22, 300), id_for(dice.below(16)), pick_op(50, 30, 10), 0, dice.below(3)));
    settle_and_check();
  endtask

  task automatic test_reset_lite();
    int          write_length;
    int          read_length;
    int          okays;
    int          errors_seen;
    int          first;
    logic [31:0] value;
    longint      start;

    load_program(handler_library::program_main());
    prepare_contexts(0, 64);
    prepare_contexts(440, 64);
    enable(1);
    measure_access(1, 440, write_length);
    measure_access(0, 440, read_length);

    // Frames on even contexts keep state bank 0 busy throughout
    start = cycle;
    for (int i = 0; i < 700; i++) begin
      tb_frame frame = make_frame(60, id_for(2 * dice.below(32)), pick_op(60, 30, 10));
      frame.not_before = start + i * 10;
      send(frame);
    end

    // axil_rst_n in each cycle of a STATE read, then a read of another context
    okays = 0;
    errors_seen = 0;
    for (int k = 0; k <= read_length + 3; k++) begin
      first = 440 + 2 * (k % 8);
      read_under_reset(k, 1, first, DRIVE_DELAY, okays, errors_seen);
      host_read(state_address(first + 16, 0), value);
      if (value !== model.state[first + 16][0])
        fail($sformatf("first read after axil_rst_n returned 0x%08h, expected 0x%08h (the cut read's word is 0x%08h)",
                       value, model.state[first + 16][0], model.state[first][0]));
    end

    // axil_rst_n in each cycle of a STATE write, leaving the old or the new word
    for (int k = 0; k <= write_length + 3; k++)
      write_under_reset(k, 1, 470 + 2 * (k % 8), DRIVE_DELAY, okays, errors_seen);

    expect_register(REG_CTRL, 1, "CTRL after axil_rst_n");
    drain(40000);
    check_counters();
    check_states();
  endtask

  task automatic test_reset_both();
    int      read_length;
    int      okays;
    int      errors_seen;
    realtime offset;

    load_program(handler_library::program_main());
    prepare_contexts(0, 8);
    prepare_contexts(480, 32);
    enable(1);
    measure_access(0, 480, read_length);
    okays = 0;
    errors_seen = 0;

    for (int step = 0; step <= 2 * read_length + 7; step++) begin
      int k = step % (read_length + 4);

      // Resets early in the cycle in the first pass, a quarter period
      // before its closing edge in the second
      offset = (step > read_length + 3) ? period_ns * 0.75 * 1ns : DRIVE_DELAY;

      // Random start state
      u_sink.ready_percent = dice.range(40, 100);
      u_source.gap_percent = dice.below(20);
      for (int i = dice.range(5, 40); i > 0; i--)
        send(make_frame(dice.range(1, 600), id_for(dice.below(8)), pick_op(45, 30, 15), dice.below(8),
                        dice.below(3)));
      for (int j = dice.below(4); j > 0; j--)
        host_write(state_address(490 + dice.below(8), dice.below(2)), dice.next());
      wait_cycles(dice.range(20, 200));

      // Both resets in cycle k of a read crossing from the core to the lite domain
      read_under_reset(k, 2, 500 + k % 8, offset, okays, errors_seen);
      restart_after_core_reset(0);
      if (step % 4 == 3) begin
        u_sink.ready_percent = 100;
        u_source.gap_percent = 0;
        for (int i = 0; i < 30; i++)
          send(make_frame(dice.range(22, 400), id_for(dice.below(8)), pick_op(50, 30, 10)));
        settle_and_check();
      end
    end

    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    for (int i = 0; i < 100; i++)
      send(make_frame(dice.range(22, 400), id_for(dice.below(8)), pick_op(50, 30, 10), 0, dice.below(3)));
    settle_and_check();
  endtask


  initial begin
    errors = 0;
    first_error = "";
    run_over = 0;
    model_bypass = 0;
    foreach (recent[c])
      recent[c] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    model = new();
    board = new();
    dice = new(32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15);
    maker = new(dice);
    u_source.dice = new(32'(seed) * 32'h85EB_CA6B + 32'd17);
    u_sink.dice = new(32'(seed) * 32'hC2B2_AE35 + 32'd29);
    scan_dice = new(32'(seed) * 32'h27D4_EB2F + 32'd41);
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "workload":     test_workload();
      "ordering":     test_ordering();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_lite":   test_reset_lite();
      "reset_both":   test_reset_both();
      "host":         test_host();
      "isa":          test_isa();
      "oversize":     test_oversize();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
