// ==========================================================================
// ppe_dispatch_order.sv
// Ordering table and deferred frame lists
// ==========================================================================

module ppe_dispatch_order
  import ppe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Arriving header
  input  logic                          load,
  input  logic [CONTEXT_W-1:0]          load_context,
  input  logic                          head_valid,
  input  logic [CONTEXT_W-1:0]          head_context,
  input  logic [CELL_W-1:0]             head_cell,
  input  logic [LENGTH_W-1:0]           head_length,
  input  logic                          miss_ok,
  output logic                          head_take,
  output logic                          new_go,
  output logic [INDEX_W-1:0]            new_index,

  // Completion pick, cycle 2
  input  logic [TILES-1:0]              cand,
  input  logic [TILES-1:0][INDEX_W-1:0] slice_index,
  input  logic                          cand_valid,
  input  logic [INDEX_W-1:0]            cand_index,
  input  logic                          pop,
  output logic [ENTRIES-1:0]            deferred,
  output logic [CELL_W-1:0]             pop_cell,
  output logic [INDEX_W-1:0]            pop_slot,
  output logic                          pop_more,

  // Popped frame, cycle 3
  input  logic                          read_valid,
  input  logic [INDEX_W-1:0]            read_index,
  input  logic [INDEX_W-1:0]            read_slot,
  input  logic                          read_more,
  output logic [CONTEXT_W-1:0]          read_context,
  output logic [LENGTH_W-1:0]           read_length,

  output logic [INDEX_W:0]              live_count
);

  // Ordering entries
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_deferred;
  logic [ENTRIES-1:0][CONTEXT_W-1:0] entry_context;
  logic [ENTRIES-1:0][INDEX_W-1:0]   entry_head;
  logic [ENTRIES-1:0][INDEX_W-1:0]   entry_tail;
  logic [ENTRIES-1:0][CELL_W-1:0]    entry_head_cell;

  // Deferred slots
  logic [ENTRIES-1:0]                slot_used;
  logic [ENTRIES-1:0][CELL_W-1:0]    slot_cell;
  logic [ENTRIES-1:0][LENGTH_W-1:0]  slot_length;
  logic [ENTRIES-1:0][INDEX_W-1:0]   slot_next;

  logic [ENTRIES-1:0]                cand_select;
  logic [ENTRIES-1:0]                release_select;
  logic [ENTRIES-1:0]                pop_select;
  logic [ENTRIES-1:0]                single;
  logic                              release_any;

  logic [ENTRIES-1:0]                match_stored;
  logic [ENTRIES-1:0]                match;
  logic [INDEX_W-1:0]                match_index;
  logic [TILES-1:0]                  slice_on_match;
  logic                              hit_stored;
  logic                              hit_deferred;
  logic                              hit_single;
  logic                              hit_completes;
  logic                              hit_released;
  logic                              hit_emptied;
  logic                              hit;

  logic [ENTRIES-1:0]                alloc_select;
  logic [ENTRIES-1:0]                slot_select;
  logic [INDEX_W-1:0]                new_slot;
  logic                              entry_free;
  logic                              slot_free;
  logic                              append;
  logic                              append_empty;
  logic [ENTRIES-1:0]                append_select;
  logic [ENTRIES-1:0]                start_select;
  logic                              link_write;
  logic [INDEX_W-1:0]                link_slot;

  logic                              advance_valid;
  logic [INDEX_W-1:0]                advance_index;
  logic [INDEX_W-1:0]                advance_slot;
  logic [CELL_W-1:0]                 advance_cell;

  // Lowest set bit, searched in groups of eight to keep the tree shallow
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    localparam int GROUPS = ENTRIES / 8;
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [ENTRIES-1:0] first;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !(|(group_any & ((GROUPS'(1) << g) - 1'b1)));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      first[i] = bits[i] && group_first[i/8] && !(|(bits[(i/8)*8 +: 8] & ((8'(1) << (i%8)) - 1'b1)));
    end
    return first;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [ENTRIES-1:0] select);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({INDEX_W{select[i]}} & INDEX_W'(i));
    end
    return index;
  endfunction

  // ------------------------------------------------------------------------
  // Completion by index
  // ------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      cand_select[i] = cand_valid && (cand_index == INDEX_W'(i));
      single[i]      = entry_head[i] == entry_tail[i];
    end
  end

  assign deferred       = entry_deferred;
  assign release_select = cand_select & ~entry_deferred;
  assign pop_select     = cand_select & {ENTRIES{pop}};
  assign release_any    = |release_select;

  // Pop reads the head kept beside each entry, so the bank address does
  // not wait for a second lookup through the slot array.
  assign pop_cell = entry_head_cell[cand_index];
  assign pop_slot = entry_head[cand_index];
  assign pop_more = !single[cand_index];

  // ------------------------------------------------------------------------
  // Header match
  // ------------------------------------------------------------------------

  // Contexts are compared while the header register loads. It loads only
  // when empty, so no entry is allocated before the header is processed,
  // and an entry freed in the meantime is masked by its valid bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (load) begin
        match_stored[i] <= entry_valid[i] && (entry_context[i] == load_context);
      end
    end
  end

  assign match = match_stored & entry_valid;

  always_comb begin
    match_index = '0;
    link_slot   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_index = match_index | ({INDEX_W{match[i]}} & INDEX_W'(i));
      link_slot   = link_slot | ({INDEX_W{match[i]}} & entry_tail[i]);
    end
  end

  assign hit_stored   = |match;
  assign hit_deferred = |(match & entry_deferred);
  assign hit_single   = |(match & single);

  // The completion is applied first. It joins the match only through these
  // scalars, which keeps the pick of the completion off the compare tree.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      slice_on_match[t] = slice_index[t] == match_index;
    end
  end

  assign hit_completes = |(cand & slice_on_match);
  assign hit_released  = hit_completes && !hit_deferred;
  assign hit_emptied   = hit_completes && pop && hit_single;
  assign hit           = hit_stored && !hit_released;

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------

  assign alloc_select = lowest(~entry_valid);
  assign slot_select  = lowest(~slot_used);
  assign entry_free   = |(~entry_valid);
  assign slot_free    = |(~slot_used);
  assign new_index    = encode(alloc_select);
  assign new_slot     = encode(slot_select);

  assign append    = head_valid && hit && slot_free;
  assign new_go    = head_valid && !hit && entry_free && miss_ok;
  assign head_take = append || new_go;

  // List append
  assign append_empty  = append && (!hit_deferred || hit_emptied);
  assign link_write    = append && hit_deferred && !hit_emptied;
  assign append_select = match & {ENTRIES{append}};
  assign start_select  = match & {ENTRIES{append_empty}};

  // ------------------------------------------------------------------------
  // Head advance
  // ------------------------------------------------------------------------

  // The next head is read in cycle 3 and written in cycle 4. The entry
  // cannot pop again before its new handler completes, so the late head is
  // never read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= read_valid && read_more;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_more) begin
      advance_index <= read_index;
      advance_slot  <= slot_next[read_slot];
    end
  end

  assign advance_cell = slot_cell[advance_slot];
  assign read_context = entry_context[read_index];
  assign read_length  = slot_length[read_slot];

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_deferred <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (new_go && alloc_select[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (release_select[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (append_select[i]) begin
          entry_deferred[i] <= 1'b1;
        end else if (pop_select[i]) begin
          entry_deferred[i] <= !single[i];
        end
      end
    end
  end

  // The free entry and the free slot take the waiting header before the
  // match decides, which keeps the match off their enables. Both stay
  // unused until the decision marks them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_valid && alloc_select[i]) begin
        entry_context[i] <= head_context;
      end
      if (append_select[i]) begin
        entry_tail[i] <= new_slot;
      end
      if (start_select[i]) begin
        entry_head[i]      <= new_slot;
        entry_head_cell[i] <= head_cell;
      end else if (advance_valid && advance_index == INDEX_W'(i)) begin
        entry_head[i]      <= advance_slot;
        entry_head_cell[i] <= advance_cell;
      end
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (append && slot_select[s]) begin
          slot_used[s] <= 1'b1;
        end else if (read_valid && read_slot == INDEX_W'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < ENTRIES; s++) begin
      if (head_valid && slot_select[s]) begin
        slot_cell[s]   <= head_cell;
        slot_length[s] <= head_length;
      end
      if (link_write && link_slot == INDEX_W'(s)) begin
        slot_next[s] <= new_slot;
      end
    end
  end

  // Live entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
    end else if (new_go != release_any) begin
      live_count <= new_go ? live_count + 1'b1 : live_count - 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Overflow and pop sanity
  assert property (@(posedge clk) disable iff (!rst_n) !new_go || !entry_valid[new_index]);
  assert property (@(posedge clk) disable iff (!rst_n) !load || !head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !append || !slot_used[new_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) live_count <= (INDEX_W+1)'(ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || (cand_select & entry_deferred) != '0);
  assert property (@(posedge clk) disable iff (!rst_n) !read_valid || slot_used[read_slot]);

endmodule
