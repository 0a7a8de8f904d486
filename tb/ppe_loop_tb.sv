// ==========================================================================
// ppe_loop_tb.sv
// Completion loop monitor around the top-level testbench
// ==========================================================================

`timescale 1ns / 1ps

module ppe_loop_tb;

  import ppe_pkg::*;
  import ppe_tb_pkg::*;

  localparam int THREADS    = 4;
  localparam int LOOP_LIMIT = 8;

  // Contention causes, one bit each
  localparam int CAUSE_STORES     = 0;
  localparam int CAUSE_COMPLETION = 1;
  localparam int CAUSE_READ       = 2;
  localparam int CAUSE_PAUSE      = 3;

  ppe_tb bench ();

  // ------------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------------

  logic                  core_rst_n;
  logic [TILES-1:0]      push_valid;
  logic [TILES-1:0][1:0] push_thread;
  logic [TILES-1:0]      store_valid;
  logic [TILES-1:0][1:0] store_thread;
  logic [TILES-1:0]      ack_valid;
  logic [TILES-1:0][1:0] ack_thread;
  logic [TILES-1:0]      cmpl_valid;
  logic [TILES-1:0][1:0] cmpl_thread;
  logic [TILES-1:0]      window_write;
  logic [TILES-1:0][1:0] window_thread;
  logic                  pop;
  logic [TILES-1:0]      pop_tile;
  logic [1:0]            pop_thread;
  logic                  room;
  logic                  header_read;
  logic [BANKS-1:0]      ingress_write;
  logic                  egress_read;
  logic [TILES-1:0]      head_valid;
  logic [TILES-1:0]      head_take;
  logic [TILES-1:0]      head_write;
  logic [TILES-1:0][1:0] head_thread;
  logic [TILES-1:0]      head_bank;
  logic [1:0]            write_back;
  logic [1:0]            stage_host;
  logic [1:0][TILES-1:0] stage_tile;
  logic [1:0][1:0]       stage_thread;

  assign core_rst_n    = bench.dut.core_rst_n;
  assign pop           = bench.dut.u_dispatch.pop;
  assign pop_tile      = bench.dut.u_dispatch.cand;
  assign pop_thread    = bench.dut.u_dispatch.cand_thread;
  assign room          = bench.dut.u_dispatch.room_one;
  assign header_read   = bench.dut.hrd_valid;
  assign ingress_write = bench.dut.wr_valid;
  assign egress_read   = bench.dut.rd_valid;
  assign head_valid    = bench.dut.u_state.head_valid[TILES-1:0];
  assign head_take     = bench.dut.u_state.head_take[TILES-1:0];
  assign head_write    = bench.dut.u_state.head_write[TILES-1:0];
  assign head_thread   = bench.dut.u_state.head_thread;
  assign head_bank     = bench.dut.u_state.head_bank[TILES-1:0];
  assign write_back    = bench.dut.u_state.write_back;
  assign stage_host    = bench.dut.u_state.stage_host;
  assign stage_tile    = bench.dut.u_state.stage_tile;
  assign stage_thread  = bench.dut.u_state.stage_thread;

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    assign push_valid[t]    = bench.dut.g_tile[t].u_tile.command_push;
    assign push_thread[t]   = bench.dut.g_tile[t].u_tile.command_thread;
    assign store_valid[t]   = bench.dut.g_tile[t].u_tile.store_issue;
    assign store_thread[t]  = bench.dut.g_tile[t].u_tile.store_thread;
    assign ack_valid[t]     = bench.dut.g_tile[t].u_tile.state_ack_valid;
    assign ack_thread[t]    = bench.dut.g_tile[t].u_tile.state_ack_thread;
    assign cmpl_valid[t]    = bench.dut.g_tile[t].u_tile.cmpl_valid;
    assign cmpl_thread[t]   = bench.dut.g_tile[t].u_tile.cmpl_thread;
    assign window_write[t]  = bench.dut.g_tile[t].u_tile.u_header.start_valid;
    assign window_thread[t] = bench.dut.g_tile[t].u_tile.u_header.start_thread;
  end

  // ------------------------------------------------------------------------
  // Loop records, one per tile thread
  // ------------------------------------------------------------------------

  bit         open_record  [TILES][THREADS];
  bit         popped       [TILES][THREADS];
  bit         traffic      [TILES][THREADS];
  logic [3:0] causes       [TILES][THREADS];
  longint     push_cycle   [TILES][THREADS];
  int         stores_now   [TILES][THREADS];
  int         stores_prior [TILES][THREADS];
  int         stores_queued[TILES][THREADS];
  bit         stores_met   [TILES][THREADS];
  bit         met_prior    [TILES][THREADS];

  longint     last_completion;
  longint     last_read;
  longint     last_pause;

  int         uncontended_count;
  int         uncontended_with_traffic;
  int         uncontended_best;
  int         uncontended_worst;
  int         contended_count;
  int         contended_worst;
  int         cause_count[4];

  initial begin
    uncontended_count = 0;
    contended_count = 0;
    uncontended_with_traffic = 0;
    uncontended_best = 0;
    uncontended_worst = 0;
    contended_worst = 0;
    foreach (cause_count[i])
      cause_count[i] = 0;
    clear_records();
  end

  function automatic void clear_records();
    last_completion = -100;
    last_read = -100;
    last_pause = -100;
    for (int t = 0; t < TILES; t++)
      for (int h = 0; h < THREADS; h++) begin
        open_record[t][h] = 0;
        popped[t][h] = 0;
        stores_now[t][h] = 0;
        stores_prior[t][h] = 0;
        stores_queued[t][h] = 0;
        stores_met[t][h] = 0;
        met_prior[t][h] = 0;
      end
  endfunction

  function automatic void publish();
    if (uncontended_count > 0)
      closing_lines["completion_loop_1"] = $sformatf("FIGURE completion_loop_max_cycles %0d", uncontended_worst);
    if (contended_count > 0)
      closing_lines["completion_loop_2"] = $sformatf("FIGURE completion_loop_max_contended_cycles %0d", contended_worst);
    closing_lines["completion_loop_0"] = {
        $sformatf("NOTE completion loop: uncontended %0d (%0d to %0d cycles, %0d beside payload traffic), ",
                  uncontended_count, uncontended_best, uncontended_worst, uncontended_with_traffic),
        $sformatf("contended %0d (stores %0d, completions %0d, header reads %0d, pauses %0d)", contended_count,
                  cause_count[CAUSE_STORES], cause_count[CAUSE_COMPLETION], cause_count[CAUSE_READ],
                  cause_count[CAUSE_PAUSE])};
  endfunction

  // The tile's oldest state request waits at its bank in this cycle for a
  // reason other than the write-back of the thread's own store, which is
  // the design's own latency and no contention.
  function automatic bit held_by_others(int tile, int thread);
    int bank;
    if (head_valid[tile] !== 1'b1 || head_take[tile] === 1'b1)
      return 0;
    bank = int'(head_bank[tile]);
    return !(write_back[bank] === 1'b1 && stage_host[bank] === 1'b0 && stage_tile[bank][tile] === 1'b1
             && int'(stage_thread[bank]) == thread);
  endfunction

  function automatic void close_loop(int tile, int thread, longint now);
    longint cycles = now - push_cycle[tile][thread] + 1;
    if (causes[tile][thread] == '0) begin
      uncontended_count++;
      if (traffic[tile][thread])
        uncontended_with_traffic++;
      if (cycles > uncontended_worst)
        uncontended_worst = int'(cycles);
      if (uncontended_count == 1 || cycles < uncontended_best)
        uncontended_best = int'(cycles);
      if (cycles > LOOP_LIMIT)
        bench.fail({$sformatf("completion loop of %0d cycles without contention, limit %0d: ", cycles, LOOP_LIMIT),
                    $sformatf("tile %0d thread %0d, command in M at cycle %0d", tile, thread,
                              push_cycle[tile][thread])});
    end else begin
      contended_count++;
      for (int i = 0; i < 4; i++)
        if (causes[tile][thread][i])
          cause_count[i]++;
      if (cycles > contended_worst)
        contended_worst = int'(cycles);
    end
    publish();
  endfunction

  // ------------------------------------------------------------------------
  // Cycle by cycle
  // ------------------------------------------------------------------------

  // Every signal is sampled at the falling edge, where the cycle's values
  // have settled. A record opens when the handler's command is in M (cycle 0
  // of the loop) and closes in the cycle whose end writes the header window.
  always @(negedge bench.clk) begin
    longint now;
    int     h;
    bit     own_pop;

    now = bench.cycle;
    if (core_rst_n !== 1'b1) begin
      clear_records();
    end else begin

      // Completions, cycle 0
      for (int t = 0; t < TILES; t++)
        if (push_valid[t] === 1'b1) begin
          h = int'(push_thread[t]);
          open_record[t][h] = 1;
          popped[t][h] = 0;
          traffic[t][h] = 0;
          push_cycle[t][h] = now;
          causes[t][h] = '0;
          causes[t][h][CAUSE_STORES] = stores_prior[t][h] != 0 && met_prior[t][h];
          causes[t][h][CAUSE_COMPLETION] = last_completion >= now - 2;
          causes[t][h][CAUSE_READ] = last_read >= now - 2;
          causes[t][h][CAUSE_PAUSE] = last_pause >= now - 2;
        end

      // Competition up to the pop
      for (int t = 0; t < TILES; t++)
        for (int thread = 0; thread < THREADS; thread++)
          if (open_record[t][thread] && !popped[t][thread]) begin
            own_pop = pop === 1'b1 && pop_tile[t] === 1'b1 && int'(pop_thread) == thread;
            for (int other = 0; other < TILES; other++)
              if (cmpl_valid[other] === 1'b1
                  && !(other == t && int'(cmpl_thread[t]) == thread && now > push_cycle[t][thread]))
                causes[t][thread][CAUSE_COMPLETION] = 1;
            if (header_read === 1'b1 && !own_pop)
              causes[t][thread][CAUSE_READ] = 1;
            if (room !== 1'b1)
              causes[t][thread][CAUSE_PAUSE] = 1;
            if (stores_queued[t][thread] != 0 && held_by_others(t, thread))
              causes[t][thread][CAUSE_STORES] = 1;
            if (own_pop)
              popped[t][thread] = 1;
          end

      // Payload traffic seen during a loop
      if ((|ingress_write) || egress_read)
        for (int t = 0; t < TILES; t++)
          for (int thread = 0; thread < THREADS; thread++)
            if (open_record[t][thread])
              traffic[t][thread] = 1;

      // Header window written at the end of this cycle
      for (int t = 0; t < TILES; t++)
        if (window_write[t] === 1'b1) begin
          h = int'(window_thread[t]);
          if (open_record[t][h] && popped[t][h])
            close_loop(t, h, now);
          open_record[t][h] = 0;
        end

      // Stores of each thread not yet acknowledged at the tile's west edge,
      // and whether one of them waited behind another request of the state
      // port. The tile counts an acknowledgement one cycle after its port
      // and frees the completion one cycle after that, so the record takes
      // both as they stood two cycles before its command reached M.
      for (int t = 0; t < TILES; t++)
        for (int thread = 0; thread < THREADS; thread++) begin
          stores_prior[t][thread] = stores_now[t][thread];
          met_prior[t][thread] = stores_met[t][thread];
          if (stores_queued[t][thread] != 0 && held_by_others(t, thread))
            stores_met[t][thread] = 1;
          if (store_valid[t] === 1'b1 && int'(store_thread[t]) == thread) begin
            stores_now[t][thread]++;
            stores_queued[t][thread]++;
          end
          if (head_take[t] === 1'b1 && head_write[t] === 1'b1 && int'(head_thread[t]) == thread)
            stores_queued[t][thread]--;
          if (ack_valid[t] === 1'b1 && int'(ack_thread[t]) == thread)
            stores_now[t][thread]--;
          if (stores_now[t][thread] == 0)
            stores_met[t][thread] = 0;
        end

      if ((|cmpl_valid) === 1'b1)
        last_completion = now;
      if (header_read === 1'b1)
        last_read = now;
      if (room !== 1'b1)
        last_pause = now;
    end
  end

  // ------------------------------------------------------------------------
  // Store right ahead of the command
  // ------------------------------------------------------------------------

  // No bench run releases a frame behind a handler that stores state right
  // before its command with nothing else running, so the workload run gets
  // that case in its idle phase, once no frame and no host access has been
  // seen for 64 cycles. The run's closing checks of counters and state
  // cover both frames.
  initial begin
    rv_program handler;
    tb_frame   first;
    tb_frame   second;
    int        quiet;

    #1;
    if (bench.test_name == "workload") begin
      wait (bench.accept_cycles.size() > 0);
      quiet = 0;
      while (quiet < 64) begin
        @(negedge bench.clk);
        if (bench.u_source.backlog() == 0 && bench.board.outstanding == 0 && !bench.host_pending)
          quiet++;
        else
          quiet = 0;
      end

      handler = new("tail store");
      handler.delay();
      handler.put(rv_sw(0, 0, 'h100));
      handler.put(rv_sb(0, 0, 'h200));
      bench.load_program(handler);

      first = bench.make_frame(60, bench.id_for(5), OP_FORWARD, 0, 20);
      second = bench.make_frame(60, bench.id_for(5), OP_FORWARD, 0, 0);
      bench.send(first);
      bench.send(second);
      bench.settle(1500);
    end
  end

endmodule
