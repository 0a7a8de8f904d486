-- ==========================================================================
-- ordering.m
-- Message ordering between dispatcher, tiles, state and egress
-- ==========================================================================

const
  CONTEXTS    : 2;
  FRAMES      : 3;
  TILES       : 2;
  THREADS     : 1;
  ENTRIES     : 2;
  NODES       : 2;
  QUEUE_DEPTH : 2;
  SEQ_SIZE    : 8;
  SEQ_HALF    : 4;
  RANKS       : 4;
  BANK_DEPTH  : 2;

type
  Context  : scalarset(CONTEXTS);
  Frame    : scalarset(FRAMES);
  Tile     : 0 .. TILES - 1;
  Thread   : 0 .. THREADS - 1;
  Entry    : 0 .. ENTRIES - 1;
  Seq      : 0 .. SEQ_SIZE - 1;
  Rank     : 0 .. RANKS - 1;
  Count    : 0 .. FRAMES;

  FrameStatus : enum { FREE, ARRIVED, DEFERRED, DISPATCHED, RUNNING, FINISHED };
  ThreadPhase : enum { IDLE, LOAD, LOAD_WAIT, STORE, COMMAND, COMPLETE, PRESENTED };

  FrameRecord : record
    status  : FrameStatus;
    context : Context;
    rank    : Rank;
    seq     : Seq;
  end;

  OrderEntry : record
    valid   : boolean;
    context : Context;
    tile    : Tile;
    thread  : Thread;
    length  : 0 .. NODES;
    list    : array [0 .. NODES - 1] of Frame;
  end;

  Dispatch : record
    valid : boolean;
    frame : Frame;
    entry : Entry;
  end;

  ThreadRecord : record
    phase   : ThreadPhase;
    frame   : Frame;
    context : Context;
    rank    : Rank;
    entry   : Entry;
    value   : Rank;
    stores  : 0 .. 1;
  end;

  StateRequest : record
    write   : boolean;
    thread  : Thread;
    context : Context;
    data    : Rank;
  end;

  BankRequest : record
    write   : boolean;
    tile    : Tile;
    thread  : Thread;
    data    : Rank;
  end;

  Response : record
    valid : boolean;
    data  : Rank;
  end;

  Completion : record
    valid  : boolean;
    thread : Thread;
    entry  : Entry;
  end;

var
  frames      : array [Frame] of FrameRecord;
  arrived     : array [Context] of Rank;
  completed   : array [Context] of Rank;

  header_fifo  : array [0 .. FRAMES - 1] of Frame;
  header_count : Count;

  table       : array [Entry] of OrderEntry;
  nodes_used  : 0 .. NODES;
  thread_busy : array [Tile] of array [Thread] of boolean;
  outstanding : array [Seq] of boolean;
  take_report : array [Seq] of boolean;

  dispatch_bus : array [Tile] of array [Thread] of Dispatch;
  threads      : array [Tile] of array [Thread] of ThreadRecord;
  state_fifo   : array [Tile] of array [0 .. 1] of StateRequest;
  state_count  : array [Tile] of 0 .. 2;
  store_ack    : array [Tile] of array [Thread] of boolean;
  load_rsp     : array [Tile] of array [Thread] of Response;
  completion   : array [Tile] of Completion;
  cmd_fifo     : array [Tile] of array [0 .. QUEUE_DEPTH - 1] of Frame;
  cmd_count    : array [Tile] of 0 .. QUEUE_DEPTH;

  bank_fifo    : array [Context] of array [0 .. BANK_DEPTH - 1] of BankRequest;
  bank_count   : array [Context] of 0 .. BANK_DEPTH;
  memory       : array [Context] of Rank;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function seq_distance(newer : Seq; older : Seq) : Seq;
begin
  return (newer + SEQ_SIZE - older) % SEQ_SIZE;
end;

-- True when a was dispatched before b, by the signed comparison of egress.
function seq_older(a : Seq; b : Seq) : boolean;
begin
  return seq_distance(b, a) > 0 & seq_distance(b, a) < SEQ_HALF;
end;

function window() : Seq;
var
  widest : Seq;
begin
  widest := 0;
  for s : Seq do
    if outstanding[s] & seq_distance(0, s) > widest then
      widest := seq_distance(0, s);
    end;
  end;
  return widest;
end;

function paused() : boolean;
begin
  return window() >= SEQ_HALF;
end;

-- Sequence numbers are stored relative to the next one to be issued, and
-- ranks relative to the context's next departure. Both rotations keep every
-- distance, so the checks are unchanged and equivalent states coincide.
procedure rotate_seq();
var
  first_outstanding : boolean;
  first_report      : boolean;
begin
  for f : Frame do
    if frames[f].status = DISPATCHED | frames[f].status = RUNNING
       | frames[f].status = FINISHED then
      frames[f].seq := (frames[f].seq + SEQ_SIZE - 1) % SEQ_SIZE;
    end;
  end;
  first_outstanding := outstanding[0];
  first_report := take_report[0];
  for s := 0 to SEQ_SIZE - 2 do
    outstanding[s] := outstanding[s + 1];
    take_report[s] := take_report[s + 1];
  end;
  outstanding[SEQ_SIZE - 1] := first_outstanding;
  take_report[SEQ_SIZE - 1] := first_report;
end;

function earlier(r : Rank) : Rank;
begin
  return (r + RANKS - 1) % RANKS;
end;

procedure rotate_rank(c : Context);
begin
  arrived[c] := earlier(arrived[c]);
  completed[c] := earlier(completed[c]);
  memory[c] := earlier(memory[c]);
  for f : Frame do
    if frames[f].status != FREE then
      if frames[f].context = c then
        frames[f].rank := earlier(frames[f].rank);
      end;
    end;
  end;
  for t : Tile do
    for h : Thread do
      if threads[t][h].phase != IDLE then
        if threads[t][h].context = c then
          threads[t][h].rank := earlier(threads[t][h].rank);
          if threads[t][h].phase = STORE then
            threads[t][h].value := earlier(threads[t][h].value);
          end;
          if load_rsp[t][h].valid then
            load_rsp[t][h].data := earlier(load_rsp[t][h].data);
          end;
        end;
      end;
    end;
    for i := 0 to 1 do
      if i < state_count[t] then
        if state_fifo[t][i].write & state_fifo[t][i].context = c then
          state_fifo[t][i].data := earlier(state_fifo[t][i].data);
        end;
      end;
    end;
  end;
  for i := 0 to BANK_DEPTH - 1 do
    if i < bank_count[c] then
      if bank_fifo[c][i].write then
        bank_fifo[c][i].data := earlier(bank_fifo[c][i].data);
      end;
    end;
  end;
end;

function live_handlers(c : Context) : 0 .. FRAMES;
var
  count : 0 .. FRAMES;
begin
  count := 0;
  for t : Tile do
    for h : Thread do
      if dispatch_bus[t][h].valid then
        if frames[dispatch_bus[t][h].frame].context = c then
          count := count + 1;
        end;
      end;
      if threads[t][h].phase != IDLE then
        if threads[t][h].context = c then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure send_dispatch(f : Frame; e : Entry; t : Tile; h : Thread);
begin
  if dispatch_bus[t][h].valid then
    error "dispatch to a thread with a dispatch in flight";
  end;
  if outstanding[0] then
    error "sequence number reused while outstanding";
  end;
  frames[f].status := DISPATCHED;
  frames[f].seq := 0;
  outstanding[0] := true;
  rotate_seq();
  table[e].tile := t;
  table[e].thread := h;
  thread_busy[t][h] := true;
  dispatch_bus[t][h].valid := true;
  dispatch_bus[t][h].frame := f;
  dispatch_bus[t][h].entry := e;
end;

procedure pop_header();
begin
  for i := 0 to FRAMES - 2 do
    if i + 1 < header_count then
      header_fifo[i] := header_fifo[i + 1];
    else
      undefine header_fifo[i];
    end;
  end;
  undefine header_fifo[FRAMES - 1];
  header_count := header_count - 1;
end;

procedure free_entry(e : Entry);
begin
  table[e].valid := false;
  undefine table[e].context;
  undefine table[e].tile;
  undefine table[e].thread;
  undefine table[e].list;
  table[e].length := 0;
end;

-- ==========================================================================
-- Ingress
-- ==========================================================================

ruleset f : Frame; c : Context do
  rule "frame arrives"
    frames[f].status = FREE
  ==>
  begin
    frames[f].status := ARRIVED;
    frames[f].context := c;
    frames[f].rank := arrived[c];
    arrived[c] := (arrived[c] + 1) % RANKS;
    header_fifo[header_count] := f;
    header_count := header_count + 1;
  end;
end;

-- ==========================================================================
-- Dispatcher
-- ==========================================================================

rule "header record taken"
  header_count > 0
==>
var
  f     : Frame;
  c     : Context;
  hit   : boolean;
  found : Entry;
  free  : boolean;
  spare : Entry;
  idle  : boolean;
  tile  : Tile;
  slot  : Thread;
begin
  f := header_fifo[0];
  c := frames[f].context;
  if frames[f].status != ARRIVED then
    error "header record for a frame that has not arrived";
  end;

  hit := false;
  for e : Entry do
    if table[e].valid then
      if table[e].context = c then
        if hit then
          error "two ordering entries for one context";
        end;
        hit := true;
        found := e;
      end;
    end;
  end;

  if hit then
    if nodes_used < NODES then
      table[found].list[table[found].length] := f;
      table[found].length := table[found].length + 1;
      nodes_used := nodes_used + 1;
      frames[f].status := DEFERRED;
      pop_header();
    end;
  else
    free := false;
    for e : Entry do
      if !free & !table[e].valid then
        free := true;
        spare := e;
      end;
    end;
    idle := false;
    for t : Tile do
      for h : Thread do
        if !idle & !thread_busy[t][h] then
          idle := true;
          tile := t;
          slot := h;
        end;
      end;
    end;
    if free & idle & !paused() then
      table[spare].valid := true;
      table[spare].context := c;
      table[spare].length := 0;
      send_dispatch(f, spare, tile, slot);
      pop_header();
    end;
  end;
end;

ruleset t : Tile do
  rule "completion taken"
    completion[t].valid
    & !(table[completion[t].entry].valid
        & table[completion[t].entry].length > 0
        & paused())
  ==>
  var
    e : Entry;
    h : Thread;
    g : Frame;
  begin
    e := completion[t].entry;
    h := completion[t].thread;
    if !table[e].valid then
      error "completion for a free ordering entry";
    end;
    if table[e].tile != t | table[e].thread != h then
      error "completion from a thread that does not own the entry";
    end;
    if threads[t][h].phase != PRESENTED then
      error "completion from a thread that has not presented one";
    end;
    if threads[t][h].rank != completed[threads[t][h].context] then
      error "frames of one context completed out of arrival order";
    end;
    completed[threads[t][h].context] := (completed[threads[t][h].context] + 1) % RANKS;

    completion[t].valid := false;
    undefine completion[t].thread;
    undefine completion[t].entry;
    threads[t][h].phase := IDLE;
    undefine threads[t][h].frame;
    undefine threads[t][h].context;
    undefine threads[t][h].rank;
    undefine threads[t][h].entry;
    undefine threads[t][h].value;
    thread_busy[t][h] := false;

    if table[e].length = 0 then
      free_entry(e);
    else
      g := table[e].list[0];
      for i := 0 to NODES - 2 do
        if i + 1 < table[e].length then
          table[e].list[i] := table[e].list[i + 1];
        else
          undefine table[e].list[i];
        end;
      end;
      undefine table[e].list[NODES - 1];
      table[e].length := table[e].length - 1;
      nodes_used := nodes_used - 1;
      send_dispatch(g, e, t, h);
    end;
  end;
end;

ruleset s : Seq do
  rule "take report received"
    take_report[s]
  ==>
  begin
    if !outstanding[s] then
      error "take report for a sequence number that is not outstanding";
    end;
    outstanding[s] := false;
    take_report[s] := false;
  end;
end;

-- ==========================================================================
-- Tile threads
-- ==========================================================================

ruleset t : Tile; h : Thread do
  rule "dispatch received"
    dispatch_bus[t][h].valid
  ==>
  var
    f : Frame;
  begin
    f := dispatch_bus[t][h].frame;
    if threads[t][h].phase != IDLE then
      error "dispatch to a busy thread";
    end;
    if frames[f].status != DISPATCHED then
      error "dispatch of a frame in the wrong state";
    end;
    frames[f].status := RUNNING;
    threads[t][h].phase := LOAD;
    threads[t][h].frame := f;
    threads[t][h].context := frames[f].context;
    threads[t][h].rank := frames[f].rank;
    threads[t][h].entry := dispatch_bus[t][h].entry;
    threads[t][h].stores := 0;
    dispatch_bus[t][h].valid := false;
    undefine dispatch_bus[t][h].frame;
    undefine dispatch_bus[t][h].entry;
  end;

  rule "state load issued"
    threads[t][h].phase = LOAD & state_count[t] < 2
  ==>
  begin
    state_fifo[t][state_count[t]].write := false;
    state_fifo[t][state_count[t]].thread := h;
    state_fifo[t][state_count[t]].context := threads[t][h].context;
    state_count[t] := state_count[t] + 1;
    threads[t][h].phase := LOAD_WAIT;
  end;

  rule "load response received"
    load_rsp[t][h].valid
  ==>
  begin
    if threads[t][h].phase != LOAD_WAIT then
      error "load response for a thread that is not waiting";
    end;
    if load_rsp[t][h].data != threads[t][h].rank then
      error "load missed the previous handler's store";
    end;
    threads[t][h].value := load_rsp[t][h].data;
    threads[t][h].phase := STORE;
    load_rsp[t][h].valid := false;
    undefine load_rsp[t][h].data;
  end;

  rule "state store issued"
    threads[t][h].phase = STORE & state_count[t] < 2
  ==>
  begin
    state_fifo[t][state_count[t]].write := true;
    state_fifo[t][state_count[t]].thread := h;
    state_fifo[t][state_count[t]].context := threads[t][h].context;
    state_fifo[t][state_count[t]].data := (threads[t][h].value + 1) % RANKS;
    state_count[t] := state_count[t] + 1;
    threads[t][h].stores := 1;
    threads[t][h].phase := COMMAND;
    undefine threads[t][h].value;
  end;

  rule "store acknowledged"
    store_ack[t][h]
  ==>
  begin
    if threads[t][h].stores = 0 then
      error "store acknowledgement with no store outstanding";
    end;
    threads[t][h].stores := 0;
    store_ack[t][h] := false;
  end;

  rule "command issued"
    threads[t][h].phase = COMMAND & cmd_count[t] < QUEUE_DEPTH
  ==>
  begin
    cmd_fifo[t][cmd_count[t]] := threads[t][h].frame;
    cmd_count[t] := cmd_count[t] + 1;
    frames[threads[t][h].frame].status := FINISHED;
    threads[t][h].phase := COMPLETE;
    undefine threads[t][h].frame;
  end;

  rule "completion presented"
    threads[t][h].phase = COMPLETE & threads[t][h].stores = 0 & !completion[t].valid
  ==>
  begin
    completion[t].valid := true;
    completion[t].thread := h;
    completion[t].entry := threads[t][h].entry;
    threads[t][h].phase := PRESENTED;
  end;
end;

-- ==========================================================================
-- Message state
-- ==========================================================================

-- A store is acknowledged when it is accepted, because each bank serves its
-- requests in acceptance order.
ruleset t : Tile do
  rule "state request accepted"
    state_count[t] > 0
    & bank_count[state_fifo[t][0].context] < BANK_DEPTH
  ==>
  var
    c : Context;
    h : Thread;
  begin
    c := state_fifo[t][0].context;
    h := state_fifo[t][0].thread;
    bank_fifo[c][bank_count[c]].write := state_fifo[t][0].write;
    bank_fifo[c][bank_count[c]].tile := t;
    bank_fifo[c][bank_count[c]].thread := h;
    if state_fifo[t][0].write then
      bank_fifo[c][bank_count[c]].data := state_fifo[t][0].data;
      if store_ack[t][h] then
        error "second store acknowledgement before the first was taken";
      end;
      store_ack[t][h] := true;
    end;
    bank_count[c] := bank_count[c] + 1;

    state_fifo[t][0] := state_fifo[t][1];
    undefine state_fifo[t][1];
    state_count[t] := state_count[t] - 1;
  end;
end;

ruleset c : Context do
  rule "state bank served"
    bank_count[c] > 0
  ==>
  var
    t : Tile;
    h : Thread;
  begin
    t := bank_fifo[c][0].tile;
    h := bank_fifo[c][0].thread;
    if bank_fifo[c][0].write then
      memory[c] := bank_fifo[c][0].data;
    else
      if load_rsp[t][h].valid then
        error "second load response before the first was taken";
      end;
      load_rsp[t][h].valid := true;
      load_rsp[t][h].data := memory[c];
    end;

    for i := 0 to BANK_DEPTH - 2 do
      bank_fifo[c][i] := bank_fifo[c][i + 1];
    end;
    undefine bank_fifo[c][BANK_DEPTH - 1];
    bank_count[c] := bank_count[c] - 1;
  end;
end;

-- ==========================================================================
-- Egress
-- ==========================================================================

ruleset t : Tile do
  rule "egress takes oldest head"
    cmd_count[t] > 0
    & forall u : Tile do
        u = t | cmd_count[u] = 0
        | seq_older(frames[cmd_fifo[t][0]].seq, frames[cmd_fifo[u][0]].seq)
      end
  ==>
  var
    f : Frame;
    c : Context;
    s : Seq;
  begin
    f := cmd_fifo[t][0];
    c := frames[f].context;
    s := frames[f].seq;
    if frames[f].rank != 0 then
      error "frames of one context left out of arrival order";
    end;
    if take_report[s] then
      error "take report overwritten";
    end;
    take_report[s] := true;

    for i := 0 to QUEUE_DEPTH - 2 do
      if i + 1 < cmd_count[t] then
        cmd_fifo[t][i] := cmd_fifo[t][i + 1];
      else
        undefine cmd_fifo[t][i];
      end;
    end;
    undefine cmd_fifo[t][QUEUE_DEPTH - 1];
    cmd_count[t] := cmd_count[t] - 1;

    frames[f].status := FREE;
    undefine frames[f].context;
    undefine frames[f].rank;
    undefine frames[f].seq;
    rotate_rank(c);
  end;
end;

-- ==========================================================================
-- Start state
-- ==========================================================================

startstate "reset"
begin
  for f : Frame do
    frames[f].status := FREE;
    undefine frames[f].context;
    undefine frames[f].rank;
    undefine frames[f].seq;
  end;
  for c : Context do
    arrived[c] := 0;
    completed[c] := 0;
    memory[c] := 0;
    bank_count[c] := 0;
    undefine bank_fifo[c];
  end;
  undefine header_fifo;
  header_count := 0;
  for e : Entry do
    free_entry(e);
  end;
  nodes_used := 0;
  for s : Seq do
    outstanding[s] := false;
    take_report[s] := false;
  end;
  for t : Tile do
    for h : Thread do
      thread_busy[t][h] := false;
      dispatch_bus[t][h].valid := false;
      undefine dispatch_bus[t][h].frame;
      undefine dispatch_bus[t][h].entry;
      threads[t][h].phase := IDLE;
      undefine threads[t][h].frame;
      undefine threads[t][h].context;
      undefine threads[t][h].rank;
      undefine threads[t][h].entry;
      undefine threads[t][h].value;
      threads[t][h].stores := 0;
      store_ack[t][h] := false;
      load_rsp[t][h].valid := false;
      undefine load_rsp[t][h].data;
    end;
    undefine state_fifo[t];
    state_count[t] := 0;
    completion[t].valid := false;
    undefine completion[t].thread;
    undefine completion[t].entry;
    undefine cmd_fifo[t];
    cmd_count[t] := 0;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "one handler per context"
  forall c : Context do live_handlers(c) <= 1 end;

invariant "entry held while its context has a handler"
  forall c : Context do
    live_handlers(c) = 0
    | exists e : Entry do table[e].valid & table[e].context = c end
  end;

invariant "outstanding numbers within half the space"
  forall s : Seq do !outstanding[s] | seq_distance(0, s) <= SEQ_HALF end;

liveness "every frame can leave"
  forall f : Frame do frames[f].status = FREE end;
