// ==========================================================================
// ppe_tile_tb.sv
// Self-checking testbench of ppe_tile at its own ports
// ==========================================================================

`timescale 1ns / 1ps

module ppe_tile_tb;

  import ppe_pkg::*;
  import ppe_tb_pkg::*;
  import ppe_model_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int      THREADS     = 4;
  localparam int      POOL        = 24;

  // ------------------------------------------------------------------------
  // Clock, reset and ports
  // ------------------------------------------------------------------------

  // Initialised here, so a random start gives no clock edge at time 0
  logic         clk = 1'b0;
  logic         rst_n;
  real          period_ns;
  longint       cycle;

  logic         disp_valid;
  logic [1:0]   disp_thread;
  logic [4:0]   disp_index;
  logic [7:0]   disp_seq;
  logic [8:0]   disp_context;
  logic [6:0]   disp_cell;
  logic [10:0]  disp_length;
  logic [255:0] disp_header;
  logic         code_we;
  logic [7:0]   code_addr;
  logic [31:0]  code_data;
  logic         state_req_valid;
  logic         state_req_ready;
  logic         state_req_write;
  logic [1:0]   state_req_thread;
  logic         state_req_word;
  logic [31:0]  state_req_data;
  logic         state_rsp_valid;
  logic [1:0]   state_rsp_thread;
  logic [31:0]  state_rsp_data;
  logic         state_ack_valid;
  logic [1:0]   state_ack_thread;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_seq;
  logic [6:0]   cmd_cell;
  logic [10:0]  cmd_length;
  logic         cmpl_valid;
  logic         cmpl_ready;
  logic [4:0]   cmpl_index;
  logic [1:0]   cmpl_thread;
  logic         cmpl_idle;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_in   = 1'b0;
  logic         scan_out;

  ppe_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .disp_valid       (disp_valid),
    .disp_thread      (disp_thread),
    .disp_index       (disp_index),
    .disp_seq         (disp_seq),
    .disp_context     (disp_context),
    .disp_cell        (disp_cell),
    .disp_length      (disp_length),
    .disp_header      (disp_header),
    .code_we          (code_we),
    .code_addr        (code_addr),
    .code_data        (code_data),
    .state_req_valid  (state_req_valid),
    .state_req_ready  (state_req_ready),
    .state_req_write  (state_req_write),
    .state_req_thread (state_req_thread),
    .state_req_word   (state_req_word),
    .state_req_data   (state_req_data),
    .state_rsp_valid  (state_rsp_valid),
    .state_rsp_thread (state_rsp_thread),
    .state_rsp_data   (state_rsp_data),
    .state_ack_valid  (state_ack_valid),
    .state_ack_thread (state_ack_thread),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_seq          (cmd_seq),
    .cmd_cell         (cmd_cell),
    .cmd_length       (cmd_length),
    .cmpl_valid       (cmpl_valid),
    .cmpl_ready       (cmpl_ready),
    .cmpl_index       (cmpl_index),
    .cmpl_thread      (cmpl_thread),
    .cmpl_idle        (cmpl_idle)
  );

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  typedef struct {
    int           context_index;
    int           index;
    logic [7:0]   seq;
    logic [6:0]   first_cell;
    int           length;
    logic [1:0]   op;
    logic [255:0] header;
    tb_frame      frame;
  } tile_job_t;

  typedef struct {
    int          thread;
    longint      due;
    logic [31:0] data;
  } strobe_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
  } code_word_t;

  ppe_model     model;
  tb_random     dice;
  frame_maker   maker;
  int           seed;
  int           errors;
  string        first_error;
  bit           run_over;
  longint       watchdog_cycles;

  // Stimulus queues and port partner settings
  tile_job_t    jobs[$];
  code_word_t   code_queue[$];
  strobe_t      acks[$];
  strobe_t      responses[$];
  logic [31:0]  memory[512][2];
  int           dispatch_percent;
  int           request_ready_percent;
  int           cmd_ready_percent;
  int           cmpl_ready_percent;
  int           ack_delay_max;
  int           response_delay_max;
  int           response_cycles;
  int           code_percent;
  bit           same_cycle_reuse;
  bit           engine_on;

  // Thread table as the top would keep it
  bit           busy[THREADS];
  tile_job_t    running[THREADS];
  longint       dispatched_at[THREADS];
  longint       released_at[THREADS];
  bit           handoff[THREADS];
  int           handoff_index[THREADS];
  bit           presented[THREADS];
  int           stores_accepted[THREADS];
  int           acks_sent[THREADS];
  bit           load_outstanding[THREADS];
  bit           context_live[512];
  bit           index_used[32];
  tile_job_t    expected_commands[int];
  logic [7:0]   next_seq;
  int           dispatched;
  int           commands_taken;
  int           completions_taken;
  int           stores_seen;
  int           loads_seen;
  int           store_stalls;
  int           idle_rises;
  longint       last_dispatch_cycle;
  longint       last_command_cycle;

  // Values driven in the next cycle
  bit           plan_disp;
  tile_job_t    plan_job;
  int           plan_thread;
  bit           plan_code;
  code_word_t   plan_word;
  bit           plan_rsp;
  strobe_t      plan_response;
  bit           plan_ack;
  strobe_t      plan_acknowledge;
  bit           plan_request_ready;
  bit           plan_cmd_ready;
  bit           plan_cmpl_ready;

  // Port history for the handshake and cmpl_idle rules
  bit           last_req_held;
  logic [35:0]  last_req_payload;
  bit           last_cmd_held;
  logic [27:0]  last_cmd_payload;
  bit           last_cmpl_held;
  logic [6:0]   last_cmpl_payload;
  bit           last_outputs_busy;
  int           quiet_cycles;
  longint       reset_release;
  bit           strobe_this_cycle;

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

  task automatic finish_run();
    if (run_over)
      return;
    if (scan_in_changes == 0)
      fail("scan_in never changed in the run");
    $display("NOTE %0d handlers dispatched, %0d commands, %0d completions, %0d stores, %0d loads, %0d cycles",
             dispatched, commands_taken, completions_taken, stores_seen, loads_seen, cycle);
    $display("NOTE %0d cycles with a store request refused, cmpl_idle rose %0d times", store_stalls, idle_rises);
    run_over = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  always @(negedge clk) begin
    if (errors >= 20 && !run_over) begin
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
  // Test ports in functional mode
  // ------------------------------------------------------------------------

  // scan_in takes a random value in every cycle while scan_en and test_mode
  // stay 0, so it must have no effect on any result
  tb_random scan_dice;
  logic     scan_in_last = 1'b0;
  int       scan_in_changes = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (scan_dice != null)
      scan_in = 1'(scan_dice.next() >> 31);
  end

  always @(negedge clk) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));
    if (scan_in !== scan_in_last)
      scan_in_changes++;
    scan_in_last = scan_in;
  end

  // ------------------------------------------------------------------------
  // Driving
  // ------------------------------------------------------------------------

  task automatic drive_idle();
    disp_valid = 0;
    disp_thread = 'x;
    disp_index = 'x;
    disp_seq = 'x;
    disp_context = 'x;
    disp_cell = 'x;
    disp_length = 'x;
    disp_header = 'x;
    code_we = 0;
    code_addr = 'x;
    code_data = 'x;
    state_rsp_valid = 0;
    state_rsp_thread = 'x;
    state_rsp_data = 'x;
    state_ack_valid = 0;
    state_ack_thread = 'x;
  endtask

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    drive_idle();
    state_req_ready = plan_request_ready;
    cmd_ready = plan_cmd_ready;
    cmpl_ready = plan_cmpl_ready;
    if (plan_disp) begin
      disp_valid = 1;
      disp_thread = 2'(plan_thread);
      disp_index = 5'(plan_job.index);
      disp_seq = plan_job.seq;
      disp_context = 9'(plan_job.context_index);
      disp_cell = plan_job.first_cell;
      disp_length = 11'(plan_job.length);
      disp_header = plan_job.header;
    end
    if (plan_code) begin
      code_we = 1;
      code_addr = plan_word.address;
      code_data = plan_word.data;
    end
    if (plan_rsp) begin
      state_rsp_valid = 1;
      state_rsp_thread = 2'(plan_response.thread);
      state_rsp_data = plan_response.data;
    end
    if (plan_ack) begin
      state_ack_valid = 1;
      state_ack_thread = 2'(plan_acknowledge.thread);
    end
  end

  // ------------------------------------------------------------------------
  // Port partner: observe the cycle that ends, then plan the next one
  // ------------------------------------------------------------------------

  function automatic void observe_requests();
    int thread;
    int context_index;
    strobe_t entry;
    logic [35:0] payload;
    payload = {state_req_write, state_req_thread, state_req_word, state_req_data};
    if (last_req_held && (state_req_valid !== 1'b1 || payload !== last_req_payload))
      fail("state request dropped or changed before it was taken");
    last_req_held = (state_req_valid === 1'b1) && (state_req_ready !== 1'b1);
    last_req_payload = payload;
    if (state_req_valid === 1'b1 && state_req_ready !== 1'b1 && state_req_write === 1'b1)
      store_stalls++;
    if (state_req_valid !== 1'b1 || state_req_ready !== 1'b1)
      return;

    thread = int'(state_req_thread);
    if (!busy[thread] || presented[thread]) begin
      fail($sformatf("state request from thread %0d, which has no handler running", thread));
      return;
    end
    context_index = running[thread].context_index;
    if (state_req_write) begin
      memory[context_index][state_req_word] = state_req_data;
      stores_accepted[thread]++;
      stores_seen++;
      entry.thread = thread;
      entry.due = cycle + 1 + dice.below(ack_delay_max);
      entry.data = 0;
      acks.push_back(entry);
    end else begin
      if (load_outstanding[thread])
        fail($sformatf("second state load of thread %0d before the first returned", thread));
      load_outstanding[thread] = 1;
      loads_seen++;
      entry.thread = thread;
      entry.due = (response_cycles > 0) ? cycle + response_cycles : cycle + 1 + dice.below(response_delay_max);
      entry.data = memory[context_index][state_req_word];
      responses.push_back(entry);
    end
  endfunction

  function automatic void observe_commands();
    logic [27:0] payload;
    int          seq;
    tile_job_t   job;
    payload = {cmd_op, cmd_seq, cmd_cell, cmd_length};
    if (last_cmd_held && (cmd_valid !== 1'b1 || payload !== last_cmd_payload))
      fail("command dropped or changed before it was taken");
    last_cmd_held = (cmd_valid === 1'b1) && (cmd_ready !== 1'b1);
    last_cmd_payload = payload;
    if (cmd_valid !== 1'b1 || cmd_ready !== 1'b1)
      return;

    seq = int'(cmd_seq);
    if (!expected_commands.exists(seq)) begin
      fail($sformatf("command with sequence number %0d, which no handler owns", seq));
      return;
    end
    job = expected_commands[seq];
    expected_commands.delete(seq);
    commands_taken++;
    last_command_cycle = cycle;
    if (cmd_op !== job.op || cmd_cell !== job.first_cell || cmd_length !== 11'(job.length))
      fail($sformatf("command %0d: op %0d cell %0d length %0d, expected op %0d cell %0d length %0d (context %0d)",
                     seq, cmd_op, cmd_cell, cmd_length, job.op, job.first_cell, job.length, job.context_index));
  endfunction

  function automatic void observe_completions();
    logic [6:0] payload;
    int         thread;
    payload = {cmpl_index, cmpl_thread};
    if (last_cmpl_held && (cmpl_valid !== 1'b1 || payload !== last_cmpl_payload))
      fail("completion dropped or changed before it was taken");
    last_cmpl_held = (cmpl_valid === 1'b1) && (cmpl_ready !== 1'b1);
    last_cmpl_payload = payload;
    if (cmpl_valid !== 1'b1)
      return;

    // A completion whose thread was already dispatched again in this cycle
    thread = int'(cmpl_thread);
    if (handoff[thread]) begin
      if (cmpl_index !== 5'(handoff_index[thread]) || cmpl_ready !== 1'b1)
        fail($sformatf("completion of thread %0d changed in the cycle in which it was taken", thread));
      handoff[thread] = 0;
      return;
    end
    if (!busy[thread]) begin
      fail($sformatf("completion of thread %0d, which has no handler running", thread));
      return;
    end
    if (!presented[thread]) begin
      presented[thread] = 1;
      if (cmpl_index !== 5'(running[thread].index))
        fail($sformatf("completion of thread %0d carries index %0d, dispatched with %0d", thread, cmpl_index,
                       running[thread].index));
      if (acks_before(thread) != stores_accepted[thread])
        fail($sformatf("completion of thread %0d with %0d of its %0d stores acknowledged", thread,
                       acks_before(thread), stores_accepted[thread]));
      if (load_outstanding[thread])
        fail($sformatf("completion of thread %0d with a state load outstanding", thread));
    end
    if (cmpl_ready !== 1'b1)
      return;

    release_thread(thread);
  endfunction

  function automatic void release_thread(int thread);
    busy[thread] = 0;
    released_at[thread] = cycle;
    context_live[running[thread].context_index] = 0;
    index_used[running[thread].index] = 0;
    completions_taken++;
  endfunction

  // Acknowledgements driven before the cycle now ending
  function automatic int acks_before(int thread);
    return acks_sent[thread] - ((plan_ack && plan_acknowledge.thread == thread) ? 1 : 0);
  endfunction

  // cmpl_idle is registered from state that the west-edge input registers
  // feed, so it may trail the ports by two cycles each way. A thread that
  // was live two cycles ago and one cycle ago, or an output valid one cycle
  // ago, must hold it low. Three quiet cycles must raise it.
  function automatic void observe_idle();
    bit live_before;
    bit outputs_busy;
    bit quiet;
    live_before = 0;
    for (int t = 0; t < THREADS; t++)
      if (dispatched_at[t] <= cycle - 2 && (busy[t] || released_at[t] >= cycle - 1))
        live_before = 1;
    outputs_busy = (cmd_valid !== 1'b0) || (cmpl_valid !== 1'b0) || (state_req_valid !== 1'b0);

    if (rst_n === 1'b1 && cycle > reset_release + 3) begin
      if (cmpl_idle === 1'b1 && (live_before || last_outputs_busy))
        fail("cmpl_idle high while a handler, command, completion or state request is live");
      if (cmpl_idle !== 1'b1 && quiet_cycles >= 3)
        fail($sformatf("cmpl_idle low after %0d cycles with nothing live", quiet_cycles));
      if (cmpl_idle === 1'b1 && quiet_cycles == 3)
        idle_rises++;
    end

    quiet = (rst_n === 1'b1) && !outputs_busy && !strobe_this_cycle && (acks.size() == 0)
         && (responses.size() == 0);
    for (int t = 0; t < THREADS; t++)
      if (busy[t])
        quiet = 0;
    quiet_cycles = quiet ? quiet_cycles + 1 : 0;
    last_outputs_busy = outputs_busy;
  endfunction

  function automatic int free_index();
    int start = dice.below(32);
    for (int k = 0; k < 32; k++)
      if (!index_used[(start + k) % 32])
        return (start + k) % 32;
    return -1;
  endfunction

  function automatic void plan_dispatch();
    int free_threads[$];
    int pick;
    int thread;
    plan_disp = 0;
    if (!engine_on || jobs.size() == 0 || !dice.percent(dispatch_percent))
      return;

    // A thread is free again from the cycle in which its completion is taken
    for (int t = 0; t < THREADS; t++)
      if (!busy[t])
        free_threads.push_back(t);
    if (same_cycle_reuse && plan_cmpl_ready && last_cmpl_held && busy[int'(cmpl_thread)]
        && presented[int'(cmpl_thread)] && dice.percent(50))
      free_threads.push_back(int'(cmpl_thread));
    if (free_threads.size() == 0)
      return;

    // Frames of one context go one at a time, in order
    pick = -1;
    foreach (jobs[j])
      if (!context_live[jobs[j].context_index]) begin
        pick = j;
        break;
      end
    if (pick < 0)
      return;

    thread = free_threads[dice.below(free_threads.size())];
    plan_job = jobs[pick];
    jobs.delete(pick);
    plan_job.index = free_index();
    plan_job.seq = next_seq;
    next_seq++;
    plan_thread = thread;
    plan_disp = 1;
  endfunction

  // The model runs each handler when it is dispatched, which is the order
  // of its context. A thread dispatched in the cycle in which its completion
  // is taken is released here.
  function automatic void book_dispatch();
    model_result_t result;
    if (!plan_disp)
      return;
    if (busy[plan_thread]) begin
      handoff[plan_thread] = 1;
      handoff_index[plan_thread] = running[plan_thread].index;
      release_thread(plan_thread);
      released_at[plan_thread] = cycle + 1;
    end
    result = model.handle(plan_job.frame.data);
    if (model.fault != "") begin
      fail({"bench handler misuse: ", model.fault});
      model.fault = "";
    end
    plan_job.op = result.op;
    busy[plan_thread] = 1;
    running[plan_thread] = plan_job;
    dispatched_at[plan_thread] = cycle + 1;
    presented[plan_thread] = 0;
    stores_accepted[plan_thread] = 0;
    acks_sent[plan_thread] = 0;
    load_outstanding[plan_thread] = 0;
    context_live[plan_job.context_index] = 1;
    index_used[plan_job.index] = 1;
    expected_commands[int'(plan_job.seq)] = plan_job;
    dispatched++;
    last_dispatch_cycle = cycle + 1;
  endfunction

  function automatic void plan_strobes();
    int due[$];
    plan_code = 0;
    plan_rsp = 0;
    plan_ack = 0;
    if (!engine_on)
      return;

    if (code_queue.size() > 0 && dice.percent(code_percent)) begin
      plan_word = code_queue.pop_front();
      plan_code = 1;
    end

    // Responses to different threads may return in any order
    foreach (responses[i])
      if (responses[i].due <= cycle + 1)
        due.push_back(i);
    if (due.size() > 0) begin
      int pick = due[dice.below(due.size())];
      plan_response = responses[pick];
      responses.delete(pick);
      load_outstanding[plan_response.thread] = 0;
      plan_rsp = 1;
    end

    if (acks.size() > 0 && acks[0].due <= cycle + 1) begin
      plan_acknowledge = acks.pop_front();
      acks_sent[plan_acknowledge.thread]++;
      plan_ack = 1;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !run_over) begin
      observe_requests();
      observe_commands();
      observe_completions();
      foreach (handoff[t])
        if (handoff[t]) begin
          fail($sformatf("completion of thread %0d not taken in the cycle of its new dispatch", t));
          handoff[t] = 0;
        end
    end
    observe_idle();

    plan_request_ready = dice.percent(request_ready_percent);
    plan_cmd_ready = dice.percent(cmd_ready_percent);
    plan_cmpl_ready = dice.percent(cmpl_ready_percent);
    plan_strobes();
    plan_dispatch();
    book_dispatch();
    strobe_this_cycle = plan_disp || plan_code || plan_rsp || plan_ack;
  end

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void clear_tables();
    foreach (busy[t]) begin
      busy[t] = 0;
      presented[t] = 0;
      load_outstanding[t] = 0;
      handoff[t] = 0;
      dispatched_at[t] = 0;
      released_at[t] = -10;
    end
    foreach (context_live[c])
      context_live[c] = 0;
    foreach (index_used[i])
      index_used[i] = 0;
    expected_commands.delete();
    acks.delete();
    responses.delete();
    last_req_held = 0;
    last_cmd_held = 0;
    last_cmpl_held = 0;
  endfunction

  function automatic void set_state(int index, logic [31:0] word0, logic [31:0] word1);
    memory[index][0] = word0;
    memory[index][1] = word1;
    model.write_state(index, 0, word0);
    model.write_state(index, 1, word1);
  endfunction

  // Every reset is held for the specification's minimum of 16 cycles
  task automatic tile_reset();
    int lost[$];
    engine_on = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 0;
    for (int k = 0; k < 16; k++) begin
      @(negedge clk);
      if (k > 0 && cycle > 3 && (cmd_valid !== 1'b0 || cmpl_valid !== 1'b0 || state_req_valid !== 1'b0))
        fail("cmd_valid, cmpl_valid or state_req_valid not low after the first edge of rst_n");
    end
    for (int t = 0; t < THREADS; t++)
      if (busy[t]) begin
        lost.push_back(running[t].context_index);
        dispatched--;
      end
    foreach (lost[i])
      set_state(lost[i], dice.next(), dice.next());
    clear_tables();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    reset_release = cycle;
    engine_on = 1;
  endtask

  task automatic load_program(rv_program handler);
    code_word_t word;
    foreach (handler.words[i])
      if (!$isunknown(handler.words[i])) begin
        word.address = 8'(i);
        word.data = handler.words[i];
        code_queue.push_back(word);
        model.write_code_all(i, handler.words[i]);
      end
    while (code_queue.size() > 0)
      @(negedge clk);
  endtask

  function automatic void add_job(tb_frame frame, int context_index);
    tile_job_t job;
    job.frame = frame;
    job.op = 0;
    job.context_index = context_index;
    job.index = 0;
    job.seq = 0;
    job.first_cell = 7'(dice.next());
    job.length = frame.length();
    job.header = {8{dice.next()}};
    for (int i = 0; i < 32; i++)
      if (HEADER_OFFSET + i < frame.length())
        job.header[8 * i +: 8] = frame.data[HEADER_OFFSET + i];
    jobs.push_back(job);
  endfunction

  function automatic int frame_length();
    int roll = dice.below(100);
    if (roll < 10)
      return dice.range(1, 21);
    if (roll < 60)
      return dice.range(22, 128);
    return dice.range(129, MAX_LENGTH);
  endfunction

  function automatic logic [15:0] id_for(int context_index);
    return {7'(dice.next()), 9'(context_index)};
  endfunction

  task automatic drain(int limit = 20000);
    longint start = cycle;
    while ((jobs.size() > 0 || expected_commands.size() > 0 || completions_taken < dispatched
            || acks.size() > 0 || responses.size() > 0) && cycle - start < limit)
      @(negedge clk);
    if (jobs.size() > 0 || expected_commands.size() > 0 || completions_taken < dispatched)
      fail($sformatf("drain: %0d frames not dispatched, %0d commands and %0d completions missing after %0d cycles",
                     jobs.size(), expected_commands.size(), dispatched - completions_taken, limit));
    wait_cycles(8);
  endtask

  task automatic check_states(int first, int count);
    for (int c = first; c < first + count; c++)
      for (int w = 0; w < 2; w++)
        if (model.state_known[c][w] && memory[c][w] !== model.state[c][w])
          fail($sformatf("context %0d word %0d holds 0x%08h, model 0x%08h", c, w, memory[c][w],
                         model.state[c][w]));
  endtask

  task automatic prepare_contexts(int first, int count);
    for (int c = first; c < first + count; c++)
      set_state(c, dice.next(), dice.next());
  endtask

  function automatic void partner(int dispatch, int request, int command, int completion, int ack_delay,
                                  int response_delay);
    dispatch_percent = dispatch;
    request_ready_percent = request;
    cmd_ready_percent = command;
    cmpl_ready_percent = completion;
    ack_delay_max = ack_delay;
    response_delay_max = response_delay;
  endfunction

  // Standard handler on random frames, with code writes to unused words
  task automatic phase_standard(int frames, int first_context, bit reset_midway);
    rv_program  handler = handler_library::program_main();
    code_word_t word;
    load_program(handler);
    prepare_contexts(first_context, POOL);
    for (int i = 0; i < frames; i++) begin
      int       index = first_context + dice.below(POOL);
      tb_frame frame = maker.make(frame_length(), id_for(index), dice.below(4), dice.below(16),
                                   dice.percent(20) ? dice.below(6) : 0);
      add_job(frame, index);
    end
    for (int i = 0; i < 40; i++) begin
      word.address = 8'(handler.words.size() + dice.below(256 - handler.words.size()));
      word.data = dice.next();
      code_queue.push_back(word);
    end
    code_percent = 5;
    if (reset_midway) begin
      wait_cycles(1500 + dice.below(1000));
      tile_reset();
    end
    drain();
    code_percent = 100;
    check_states(first_context, POOL);
  endtask

  // Probe handler: store bursts under slow acknowledgements and loads
  // answered out of order
  task automatic phase_probe(int frames, int first_context);
    load_program(handler_library::program_probe());
    prepare_contexts(first_context, POOL);
    for (int i = 0; i < frames; i++) begin
      int       index = first_context + dice.below(POOL);
      tb_frame frame = maker.make(60, id_for(index), dice.below(3), 0, dice.below(3));
      frame.data[HEADER_OFFSET + 5] = 8'(dice.below(3));
      frame.data[HEADER_OFFSET + 6] = {7'(dice.next()), dice.percent(60)};
      add_job(frame, index);
    end
    drain();
    check_states(first_context, POOL);
  endtask

  // Workload handler with a partner that never holds the tile back
  task automatic phase_workload(int frames, int first_context);
    load_program(handler_library::program_workload());
    prepare_contexts(first_context, POOL);
    for (int i = 0; i < frames; i++) begin
      int       index = first_context + dice.below(POOL);
      tb_frame frame = maker.make(60, id_for(index), dice.below(3), 0, 0);
      add_job(frame, index);
    end
    drain();
    check_states(first_context, POOL);
  endtask

  // One handler at a time against the top's state timing: requests taken
  // at once and each load answered three cycles after its handshake. The
  // command must follow the dispatch strobe by the expected count.
  task automatic pace_case(int plain, int loads, int expected, int context_index);
    string   name;
    longint  latency;
    longint  shortest;
    longint  longest;

    name = "handler";
    repeat (plain) name = {name, " ADDI,"};
    repeat (loads) name = {name, " LW,"};
    name = {name, " SB"};
    load_program(handler_library::program_pace(plain, loads, 0));
    prepare_contexts(context_index, 1);
    shortest = 1 << 30;
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      int taken = commands_taken;
      add_job(maker.make(64, id_for(context_index), 0, 0, 0), context_index);
      drain(400);
      if (commands_taken != taken + 1)
        return;
      latency = last_command_cycle - last_dispatch_cycle;
      shortest = (latency < shortest) ? latency : shortest;
      longest = (latency > longest) ? latency : longest;
    end
    $display("NOTE %s alone at THREADS = %0d: command %0d to %0d cycles after the dispatch strobe, expected %0d",
             name, THREADS, shortest, longest, expected);
    if (shortest != expected || longest != expected)
      fail($sformatf("%s alone: command %0d to %0d cycles after the dispatch strobe, expected %0d", name, shortest,
                     longest, expected));
  endtask

  task automatic phase_pace(int first_context);
    partner(100, 100, 100, 100, 1, 1);
    response_cycles = 3;
    pace_case(1, 0, 10, first_context);
    pace_case(0, 1, 14, first_context + 1);
    response_cycles = 0;
    check_states(first_context, 2);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 200000;
    dice = new(32'(seed) * 32'h9E37_79B9);
    scan_dice = new(32'(seed) * 32'h27D4_EB2F + 32'd41);
    maker = new(dice);
    model = new();
    errors = 0;
    first_error = "";
    run_over = 0;
    engine_on = 0;
    next_seq = 8'(dice.next());
    dispatched = 0;
    commands_taken = 0;
    completions_taken = 0;
    stores_seen = 0;
    loads_seen = 0;
    store_stalls = 0;
    idle_rises = 0;
    last_dispatch_cycle = 0;
    last_command_cycle = 0;
    response_cycles = 0;
    quiet_cycles = 0;
    reset_release = 0;
    last_outputs_busy = 0;
    strobe_this_cycle = 0;
    plan_disp = 0;
    plan_code = 0;
    plan_rsp = 0;
    plan_ack = 0;
    plan_request_ready = 0;
    plan_cmd_ready = 0;
    plan_cmpl_ready = 0;
    same_cycle_reuse = 1;
    code_percent = 100;
    partner(100, 100, 100, 100, 1, 1);
    clear_tables();
    rst_n = 0;
    drive_idle();
    state_req_ready = 0;
    cmd_ready = 0;
    cmpl_ready = 0;

    tile_reset();
    wait_cycles(8);
    $display("NOTE seed %0d", seed);

    partner(40, 70, 60, 60, 3, 6);
    phase_standard(200, 0, 0);
    partner(60, 50, 30, 40, 2, 8);
    phase_standard(200, 64, 1);

    partner(50, 50, 70, 70, 12, 10);
    phase_probe(60, 128);
    partner(80, 20, 50, 50, 6, 4);
    phase_probe(40, 192);

    // Acknowledgements slow enough that a thread reaches the limit of stores
    // it may have waiting, which the top never lets it reach
    partner(60, 80, 70, 70, 48, 6);
    phase_probe(40, 224);

    partner(100, 100, 100, 100, 1, 3);
    phase_workload(120, 256);

    phase_pace(300);

    tile_reset();
    wait_cycles(8);
    finish_run();
  end

endmodule
