// ==========================================================================
// ppe_axil_master.sv
// AXI4-Lite host master clocked on lite_phase
// ==========================================================================

module ppe_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_phase,
  input  longint      cycle,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int      TIMEOUT_TICKS = 4000;

  event   lite_tick;
  event   lite_drive;
  bit     tick_seen;
  int     errors;
  bit     quiet;
  string  first_error;
  logic [3:0] write_strobe;
  bit     write_outstanding;
  bit     read_outstanding;
  bit     start_at_once;
  bit     reset_seen;

  // Sampled slave outputs at the last lite edge
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  initial begin
    errors = 0;
    quiet = 0;
    first_error = "";
    write_strobe = 4'hF;
    tick_seen = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    start_at_once = 0;
    reset_seen = 0;
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 4'hF;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void flag(string text);
    if (quiet)
      return;
    errors++;
    if (first_error == "")
      first_error = text;
    $display("ERROR %0t cycle %0d host master: %s", $realtime, cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // Lite edges
  // ------------------------------------------------------------------------

  // lite_phase high in a core cycle means that cycle ends on a lite_clk edge,
  // so the slave is sampled at that cycle's falling edge and driven again
  // just after the next rising edge.
  always @(negedge clk) begin
    if (lite_phase === 1'b1) begin
      seen_awready = awready;
      seen_wready = wready;
      seen_arready = arready;
      seen_bvalid = bvalid;
      seen_bresp = bresp;
      seen_rvalid = rvalid;
      seen_rresp = rresp;
      seen_rdata = rdata;
      if (rst_n) begin
        if (bvalid === 1'b1 && bready && !write_outstanding)
          flag("write response with no write outstanding");
        if (rvalid === 1'b1 && rready && !read_outstanding)
          flag("read response with no read outstanding");
        if (awvalid && wvalid && awready !== wready)
          flag("awready and wready differ");
        if (awvalid && !wvalid && awready === 1'b1)
          flag("awready raised without wvalid");
      end
      tick_seen = 1;
      ->lite_tick;
    end
  end

  // lite_clk stops while rst_n is asserted, so a reset that covers both
  // domains may pass with no lite edge, and an access it cut is noted here.
  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (!rst_n) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
      write_outstanding = 0;
      read_outstanding = 0;
    end
    if (tick_seen) begin
      tick_seen = 0;
      ->lite_drive;
    end
  end

  // ------------------------------------------------------------------------
  // One access: a write, a read, or both presented in the same lite cycle
  // ------------------------------------------------------------------------

  task automatic transfer(input bit do_write, input bit do_read,
                          input logic [15:0] write_address, input logic [31:0] write_data,
                          input logic [15:0] read_address, input int write_delay,
                          output logic [1:0] write_resp, output logic [1:0] read_resp,
                          output logic [31:0] read_data, output bit aborted,
                          output longint start_cycle, output longint done_cycle);
    bit     write_taken;
    bit     write_answered;
    bit     read_taken;
    bit     read_answered;
    bit     write_was_taken;
    bit     read_was_taken;
    int     waited;

    write_taken = !do_write;
    write_answered = !do_write;
    read_taken = !do_read;
    read_answered = !do_read;
    write_resp = 2'bxx;
    read_resp = 2'bxx;
    read_data = 'x;
    aborted = 0;
    waited = 0;

    // A master outside reset may raise valid in any cycle. The bench does
    // so just after a rst_n release, while lite_clk is still stopped.
    if (start_at_once)
      start_at_once = 0;
    else
      @(lite_drive);
    start_cycle = cycle;
    reset_seen = 0;
    if (!rst_n) begin
      aborted = 1;
      done_cycle = cycle;
      return;
    end
    awaddr = write_address;
    wdata = write_data;
    wstrb = write_strobe;
    awvalid = do_write;
    wvalid = do_write && write_delay == 0;
    araddr = read_address;
    arvalid = do_read;
    bready = 1;
    rready = 1;

    while (!(write_answered && read_answered)) begin
      @(lite_tick);
      waited++;
      if (!rst_n || reset_seen) begin
        aborted = 1;
        break;
      end
      write_was_taken = write_taken;
      read_was_taken = read_taken;

      if (!write_taken && awvalid && wvalid && seen_awready === 1'b1 && seen_wready === 1'b1) begin
        write_taken = 1;
        write_outstanding = 1;
      end
      if (!read_taken && arvalid && seen_arready === 1'b1) begin
        read_taken = 1;
        read_outstanding = 1;
      end
      if (write_was_taken && !write_answered && seen_bvalid === 1'b1) begin
        write_answered = 1;
        write_resp = seen_bresp;
        write_outstanding = 0;
      end
      if (read_was_taken && !read_answered && seen_rvalid === 1'b1) begin
        read_answered = 1;
        read_resp = seen_rresp;
        read_data = seen_rdata;
        read_outstanding = 0;
      end
      if (waited > TIMEOUT_TICKS) begin
        flag($sformatf("access (write %0b at 0x%04h, read %0b at 0x%04h) not answered", do_write,
                       write_address, do_read, read_address));
        aborted = 1;
        write_outstanding = 0;
        read_outstanding = 0;
        break;
      end

      @(lite_drive);
      if (!rst_n || reset_seen) begin
        aborted = 1;
        break;
      end
      if (write_taken) begin
        awvalid = 0;
        wvalid = 0;
      end else if (waited >= write_delay) begin
        wvalid = do_write;
      end
      if (read_taken)
        arvalid = 0;
    end

    done_cycle = cycle;
    if (rst_n) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Request port
  // ------------------------------------------------------------------------

  // Callers queue a request and one process runs transfer, so its body is
  // built once instead of once per call site.
  bit          request_pending;
  bit          request_write;
  bit          request_read;
  logic [15:0] request_write_address;
  logic [31:0] request_write_data;
  logic [15:0] request_read_address;
  int          request_write_delay;
  logic [1:0]  answer_write_resp;
  logic [1:0]  answer_read_resp;
  logic [31:0] answer_read_data;
  bit          answer_aborted;
  longint      answer_start_cycle;
  longint      answer_done_cycle;

  initial
    request_pending = 0;

  always begin
    wait (request_pending);
    transfer(request_write, request_read, request_write_address, request_write_data, request_read_address,
             request_write_delay, answer_write_resp, answer_read_resp, answer_read_data, answer_aborted,
             answer_start_cycle, answer_done_cycle);
    request_pending = 0;
  end

  task automatic access(input bit do_write, input bit do_read,
                        input logic [15:0] write_address, input logic [31:0] write_data,
                        input logic [15:0] read_address, input int write_delay,
                        output logic [1:0] write_resp, output logic [1:0] read_resp,
                        output logic [31:0] read_data, output bit aborted,
                        output longint start_cycle, output longint done_cycle);
    wait (!request_pending);
    request_write = do_write;
    request_read = do_read;
    request_write_address = write_address;
    request_write_data = write_data;
    request_read_address = read_address;
    request_write_delay = write_delay;
    request_pending = 1;
    wait (!request_pending);
    write_resp = answer_write_resp;
    read_resp = answer_read_resp;
    read_data = answer_read_data;
    aborted = answer_aborted;
    start_cycle = answer_start_cycle;
    done_cycle = answer_done_cycle;
  endtask

endmodule
