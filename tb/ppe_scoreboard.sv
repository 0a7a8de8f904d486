// ==========================================================================
// ppe_scoreboard.sv
// Egress scoreboard ordered per context index
// ==========================================================================

package ppe_scoreboard_pkg;

  import ppe_tb_pkg::*;

  // Frames shorter than 16 bytes have no defined context index, so they
  // are kept under one extra index and may leave in any order.
  localparam int UNORDERED = 512;

  class ppe_scoreboard;
    // One list in arrival order is kept and searched by context, because
    // the simulator loses push_back on an array of queues indexed by a
    // variable (seen in release 5.046).
    tb_frame expected[$];
    int      outstanding;
    longint  matched;
    longint  matched_deliver;

    function new();
      outstanding = 0;
      matched = 0;
      matched_deliver = 0;
    endfunction

    function int list_of(tb_frame frame);
      if (frame.length() < 16)
        return UNORDERED;
      return int'({frame.data[14][0], frame.data[15]});
    endfunction

    function void add(tb_frame frame);
      frame.context_index = list_of(frame);
      expected.push_back(frame);
      outstanding++;
    endfunction

    function string describe(tb_frame frame);
      return $sformatf("serial %0d length %0d tdest %0d context %0d", frame.serial, frame.length(),
                       frame.tdest, frame.length() >= 16 ? list_of(frame) : -1);
    endfunction

    function string first_difference(tb_frame want, tb_frame got);
      if (want.length() != got.length())
        return $sformatf("length %0d, expected %0d", got.length(), want.length());
      if (want.tdest != got.tdest)
        return $sformatf("tdest %0d, expected %0d", got.tdest, want.tdest);
      foreach (want.data[i])
        if (want.data[i] !== got.data[i])
          return $sformatf("byte %0d is 0x%02h, expected 0x%02h", i, got.data[i], want.data[i]);
      return "";
    endfunction

    function void take(int position, tb_frame got);
      expected.delete(position);
      outstanding--;
      matched++;
      if (got.tdest)
        matched_deliver++;
    endfunction

    // Returns an empty string when the frame is the one expected next
    function string check(tb_frame got);
      int    list = list_of(got);
      int    head = -1;
      string difference;

      if (list == UNORDERED) begin
        foreach (expected[i])
          if (expected[i].context_index == UNORDERED && expected[i].same_bytes(got)
              && expected[i].tdest == got.tdest) begin
            take(i, got);
            return "";
          end
        return $sformatf("unexpected short frame of %0d bytes", got.length());
      end

      foreach (expected[i])
        if (expected[i].context_index == list) begin
          head = i;
          break;
        end
      if (head < 0)
        return $sformatf("unexpected frame on context %0d (length %0d)", list, got.length());
      difference = first_difference(expected[head], got);
      if (difference != "") begin
        foreach (expected[i])
          if (i > head && expected[i].context_index == list && expected[i].same_bytes(got))
            return $sformatf("context %0d out of order: got %s while waiting for %s", list,
                             describe(expected[i]), describe(expected[head]));
        return $sformatf("context %0d: %s (waiting for %s)", list, difference, describe(expected[head]));
      end
      take(head, got);
      return "";
    endfunction

    function tb_frame oldest();
      return expected.size() > 0 ? expected[0] : null;
    endfunction

    // Drops every expectation and returns the contexts that had some
    function void flush(ref int contexts[$]);
      foreach (expected[i])
        if (expected[i].context_index < UNORDERED)
          contexts.push_back(expected[i].context_index);
      expected.delete();
      outstanding = 0;
    endfunction
  endclass

endpackage
