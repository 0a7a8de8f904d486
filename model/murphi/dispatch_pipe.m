-- ==========================================================================
-- dispatch_pipe.m
-- Dispatcher pipeline, one rule per core cycle
-- ==========================================================================

const
  CONTEXTS    : 2;
  FRAMES      : 4;
  TILES       : 2;
  ENTRIES     : 2;
  SLOTS       : 2;
  QUEUE_DEPTH : 2;

type
  Context : 0 .. CONTEXTS - 1;
  Frame   : 0 .. FRAMES - 1;
  Tile    : 0 .. TILES - 1;
  Entry   : 0 .. ENTRIES - 1;
  Slot    : 0 .. SLOTS - 1;
  Rank    : 0 .. FRAMES;
  Arrival : 0 .. CONTEXTS;

  FrameStatus : enum { FREE, QUEUED, HEAD, DEFERRED, DISPATCHING, RUNNING, DONE };
  ThreadPhase : enum { IDLE, BUSY, FINISHED };

  FrameRecord : record
    status  : FrameStatus;
    context : Context;
    rank    : Rank;
  end;

  OrderEntry : record
    valid     : boolean;
    context   : Context;
    deferred  : boolean;
    head      : Slot;
    tail      : Slot;
    head_cell : Frame;
  end;

  DeferSlot : record
    used : boolean;
    cell : Frame;
    next : Slot;
  end;

  -- Tile thread and the index its completion returns
  ThreadRecord : record
    phase : ThreadPhase;
    frame : Frame;
    index : Entry;
  end;

  Completion : record
    valid : boolean;
    index : Entry;
  end;

  -- Popped frame in cycle 3
  ReadStage : record
    valid : boolean;
    tile  : Tile;
    index : Entry;
    slot  : Slot;
    more  : boolean;
    cell  : Frame;
  end;

  -- Dispatch bus from cycle 4 to the tile's input register
  BusStage : record
    valid : boolean;
    tile  : Tile;
    index : Entry;
    cell  : Frame;
  end;

var
  frames      : array [Frame] of FrameRecord;
  arrived     : array [Context] of Rank;
  dispatched  : array [Context] of Rank;

  header_fifo  : array [0 .. QUEUE_DEPTH - 1] of Frame;
  header_count : 0 .. QUEUE_DEPTH;
  head_valid   : boolean;
  head_cell    : Frame;
  hdr_ready    : boolean;

  table  : array [Entry] of OrderEntry;
  slots  : array [Slot] of DeferSlot;
  busy   : array [Tile] of boolean;
  last   : Tile;

  tile_cmpl   : array [Tile] of Completion;
  slice       : array [Tile] of Completion;
  threads     : array [Tile] of ThreadRecord;

  read_stage  : ReadStage;
  assemble    : BusStage;
  dispatch    : BusStage;
  column      : BusStage;
  tile_input  : BusStage;

-- ==========================================================================
-- Helpers
-- ==========================================================================

procedure clear_bus(var stage : BusStage);
begin
  stage.valid := false;
  undefine stage.tile;
  undefine stage.index;
  undefine stage.cell;
end;

procedure start_dispatch(f : Frame);
var
  c : Context;
begin
  c := frames[f].context;
  if frames[f].rank != dispatched[c] then
    error "frames of one context dispatched out of arrival order";
  end;
  dispatched[c] := dispatched[c] + 1;
  frames[f].status := DISPATCHING;
end;

-- Ranks count from the context's oldest frame still present, so the state
-- does not grow with the number of frames handled.
procedure release_frame(f : Frame);
var
  c : Context;
begin
  c := frames[f].context;
  if frames[f].rank != 0 then
    error "frames of one context completed out of arrival order";
  end;
  frames[f].status := FREE;
  undefine frames[f].context;
  undefine frames[f].rank;
  arrived[c] := arrived[c] - 1;
  dispatched[c] := dispatched[c] - 1;
  for g : Frame do
    if frames[g].status != FREE then
      if frames[g].context = c then
        frames[g].rank := frames[g].rank - 1;
      end;
    end;
  end;
end;

function live_handlers(c : Context) : Rank;
var
  count : Rank;
begin
  count := 0;
  for f : Frame do
    if frames[f].status = DISPATCHING | frames[f].status = RUNNING
       | frames[f].status = DONE then
      if frames[f].context = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- ==========================================================================
-- One core cycle
-- ==========================================================================

-- The arrival input is a new frame's context, or CONTEXTS for none. A
-- finish input ends that tile's running handler in this cycle.
ruleset arrival : Arrival; finish0 : boolean; finish1 : boolean do
  rule "core cycle"
    (finish0 -> threads[0].phase = BUSY)
    & (finish1 -> threads[1].phase = BUSY)
  ==>
  var
    finish       : array [Tile] of boolean;

    cand_valid   : boolean;
    cand_tile    : Tile;
    cand_index   : Entry;
    cand_deferred: boolean;
    take         : boolean;
    pop          : boolean;
    release      : boolean;
    pop_slot     : Slot;
    pop_cell     : Frame;
    pop_more     : boolean;
    single       : boolean;

    hit          : boolean;
    match_entry  : Entry;
    entry_free   : boolean;
    alloc_entry  : Entry;
    slot_free    : boolean;
    new_slot     : Slot;
    thread_free  : boolean;
    new_tile     : Tile;
    append       : boolean;
    new_go       : boolean;
    empty_after  : boolean;
    head_take    : boolean;
    head_load    : boolean;

    advance_slot : Slot;
    advance_cell : Frame;
    arrive_frame : Frame;
    arrive_ok    : boolean;
    retire       : Frame;
    head_next    : boolean;
  begin
    finish[0] := finish0;
    finish[1] := finish1;

    -- Completion pick, round robin from the tile after the last one taken
    cand_valid := false;
    for t : Tile do
      if slice[t].valid & (!cand_valid | t != last) then
        cand_valid := true;
        cand_tile := t;
      end;
    end;
    take := false;
    pop := false;
    release := false;
    if cand_valid then
      cand_index := slice[cand_tile].index;
      if !table[cand_index].valid then
        error "completion for a free ordering entry";
      end;
      if !busy[cand_tile] then
        error "completion from a thread the dispatcher holds free";
      end;
      cand_deferred := table[cand_index].deferred;
      take := !(cand_deferred & read_stage.valid);
      pop := take & cand_deferred;
      release := take & !cand_deferred;
    end;

    if pop then
      pop_slot := table[cand_index].head;
      pop_cell := table[cand_index].head_cell;
      single := table[cand_index].head = table[cand_index].tail;
      pop_more := !single;
      if !slots[pop_slot].used then
        error "pop of a free deferred slot";
      end;
      if frames[pop_cell].status != DEFERRED
         | frames[pop_cell].context != table[cand_index].context then
        error "pop returned a frame that is not deferred on this context";
      end;
    end;

    -- Header match, which sees the completion applied first
    hit := false;
    entry_free := false;
    for e : Entry do
      if table[e].valid then
        if head_valid & !(release & e = cand_index)
           & table[e].context = frames[head_cell].context then
          if hit then
            error "two ordering entries match one context";
          end;
          hit := true;
          match_entry := e;
        end;
      elsif !entry_free then
        entry_free := true;
        alloc_entry := e;
      end;
    end;
    slot_free := false;
    for s : Slot do
      if !slot_free & !slots[s].used then
        slot_free := true;
        new_slot := s;
      end;
    end;
    thread_free := false;
    for t : Tile do
      if !thread_free & !busy[t] then
        thread_free := true;
        new_tile := t;
      end;
    end;
    append := head_valid & hit & slot_free;
    new_go := head_valid & !hit & entry_free & thread_free & !assemble.valid;
    head_take := append | new_go;
    if append then
      empty_after := !table[match_entry].deferred
                     | (pop & cand_index = match_entry & single);
    end;

    -- Head advance for the frame popped in the previous cycle
    if read_stage.valid then
      if !slots[read_stage.slot].used | slots[read_stage.slot].cell != read_stage.cell then
        error "deferred slot reused before its pop was read";
      end;
      if read_stage.more then
        advance_slot := slots[read_stage.slot].next;
        advance_cell := slots[advance_slot].cell;
      end;
    end;

    if assemble.valid & new_go then
      error "deferred and new frame load the dispatch register together";
    end;

    -- Header window, end of cycle 7
    if tile_input.valid then
      alias thread : threads[tile_input.tile] do
        if thread.phase != IDLE then
          error "header window written for a busy thread";
        end;
        if frames[tile_input.cell].status != DISPATCHING then
          error "header window written for a frame not being dispatched";
        end;
        thread.phase := BUSY;
        thread.frame := tile_input.cell;
        thread.index := tile_input.index;
        frames[tile_input.cell].status := RUNNING;
      end;
    end;

    -- Bus registers, cycles 4 to 6
    tile_input := column;
    column := dispatch;
    if assemble.valid then
      dispatch := assemble;
      start_dispatch(assemble.cell);
    elsif new_go then
      dispatch.valid := true;
      dispatch.tile := new_tile;
      dispatch.index := alloc_entry;
      dispatch.cell := head_cell;
      start_dispatch(head_cell);
    else
      clear_bus(dispatch);
    end;
    if read_stage.valid then
      assemble.valid := true;
      assemble.tile := read_stage.tile;
      assemble.index := read_stage.index;
      assemble.cell := read_stage.cell;
    else
      clear_bus(assemble);
    end;

    -- Completion taken
    if take then
      alias thread : threads[cand_tile] do
        retire := thread.frame;
        if frames[retire].status != DONE then
          error "completion for a handler that has not finished";
        end;
        release_frame(retire);
        thread.phase := IDLE;
        undefine thread.frame;
        undefine thread.index;
      end;
      slice[cand_tile].valid := false;
      undefine slice[cand_tile].index;
      last := cand_tile;
    end;

    -- Ordering entries
    if release then
      table[cand_index].valid := false;
      undefine table[cand_index].context;
      table[cand_index].deferred := false;
      undefine table[cand_index].head;
      undefine table[cand_index].tail;
      undefine table[cand_index].head_cell;
      busy[cand_tile] := false;
    end;
    if pop then
      table[cand_index].deferred := pop_more;
    end;
    if read_stage.valid & read_stage.more then
      table[read_stage.index].head := advance_slot;
      table[read_stage.index].head_cell := advance_cell;
    end;
    if append then
      alias entry : table[match_entry] do
        if empty_after then
          entry.head := new_slot;
          entry.head_cell := head_cell;
        else
          slots[entry.tail].next := new_slot;
        end;
        entry.tail := new_slot;
        entry.deferred := true;
      end;
      frames[head_cell].status := DEFERRED;
    end;
    if new_go then
      table[alloc_entry].valid := true;
      table[alloc_entry].context := frames[head_cell].context;
      table[alloc_entry].deferred := false;
      busy[new_tile] := true;
    end;

    -- Deferred slots
    if read_stage.valid then
      slots[read_stage.slot].used := false;
      undefine slots[read_stage.slot].cell;
      undefine slots[read_stage.slot].next;
    end;
    if append then
      slots[new_slot].used := true;
      slots[new_slot].cell := head_cell;
      undefine slots[new_slot].next;
    end;

    -- Popped frame moves to cycle 3
    if pop then
      read_stage.valid := true;
      read_stage.tile := cand_tile;
      read_stage.index := cand_index;
      read_stage.slot := pop_slot;
      read_stage.more := pop_more;
      read_stage.cell := pop_cell;
    else
      read_stage.valid := false;
      undefine read_stage.tile;
      undefine read_stage.index;
      undefine read_stage.slot;
      undefine read_stage.more;
      undefine read_stage.cell;
    end;

    -- Header register, with its ready registered
    head_load := header_count > 0 & hdr_ready;
    head_next := head_load | (head_valid & !head_take);
    if head_take then
      undefine head_cell;
    end;
    if head_load then
      head_cell := header_fifo[0];
      frames[header_fifo[0]].status := HEAD;
      for i := 0 to QUEUE_DEPTH - 2 do
        if i + 1 < header_count then
          header_fifo[i] := header_fifo[i + 1];
        else
          undefine header_fifo[i];
        end;
      end;
      undefine header_fifo[QUEUE_DEPTH - 1];
      header_count := header_count - 1;
    end;
    head_valid := head_next;
    hdr_ready := !head_next;

    -- Completion crossing, cycles 0 and 1
    for t : Tile do
      if tile_cmpl[t].valid & !slice[t].valid then
        slice[t] := tile_cmpl[t];
        tile_cmpl[t].valid := false;
        undefine tile_cmpl[t].index;
      end;
      if finish[t] then
        if tile_cmpl[t].valid then
          error "completion register overwritten";
        end;
        tile_cmpl[t].valid := true;
        tile_cmpl[t].index := threads[t].index;
        threads[t].phase := FINISHED;
        frames[threads[t].frame].status := DONE;
      end;
    end;

    -- Ingress header record
    if arrival < CONTEXTS & header_count < QUEUE_DEPTH then
      arrive_ok := false;
      for f : Frame do
        if !arrive_ok & frames[f].status = FREE then
          arrive_ok := true;
          arrive_frame := f;
        end;
      end;
      if arrive_ok then
        frames[arrive_frame].status := QUEUED;
        frames[arrive_frame].context := arrival;
        frames[arrive_frame].rank := arrived[arrival];
        arrived[arrival] := arrived[arrival] + 1;
        header_fifo[header_count] := arrive_frame;
        header_count := header_count + 1;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  for f : Frame do
    frames[f].status := FREE;
    undefine frames[f].context;
    undefine frames[f].rank;
  end;
  for c : Context do
    arrived[c] := 0;
    dispatched[c] := 0;
  end;
  undefine header_fifo;
  header_count := 0;
  head_valid := false;
  undefine head_cell;
  hdr_ready := false;
  for e : Entry do
    table[e].valid := false;
    undefine table[e].context;
    table[e].deferred := false;
    undefine table[e].head;
    undefine table[e].tail;
    undefine table[e].head_cell;
  end;
  for s : Slot do
    slots[s].used := false;
    undefine slots[s].cell;
    undefine slots[s].next;
  end;
  for t : Tile do
    busy[t] := false;
    tile_cmpl[t].valid := false;
    undefine tile_cmpl[t].index;
    slice[t].valid := false;
    undefine slice[t].index;
    threads[t].phase := IDLE;
    undefine threads[t].frame;
    undefine threads[t].index;
  end;
  last := TILES - 1;
  read_stage.valid := false;
  undefine read_stage.tile;
  undefine read_stage.index;
  undefine read_stage.slot;
  undefine read_stage.more;
  undefine read_stage.cell;
  clear_bus(assemble);
  clear_bus(dispatch);
  clear_bus(column);
  clear_bus(tile_input);
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "one handler per context"
  forall c : Context do live_handlers(c) <= 1 end;

invariant "one entry per context"
  forall e : Entry do
    forall d : Entry do
      e = d | !table[e].valid | !table[d].valid
      | table[e].context != table[d].context
    end
  end;

invariant "deferred frame has its entry"
  forall f : Frame do
    frames[f].status != DEFERRED
    | exists e : Entry do
        table[e].valid & table[e].context = frames[f].context
      end
  end;

invariant "dispatcher and tile agree on free threads"
  forall t : Tile do
    busy[t] | (threads[t].phase = IDLE & !tile_cmpl[t].valid & !slice[t].valid)
  end;

liveness "every frame can complete"
  forall f : Frame do frames[f].status = FREE end;
