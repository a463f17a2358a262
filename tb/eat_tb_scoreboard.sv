`timescale 1ns/1ps

module eat_tb_scoreboard
  import eat_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         presetn,
  input logic         in_valid,
  input logic         in_ready,
  input logic         in_last,
  input logic [255:0] in_data,
  input logic [95:0]  in_hdr,
  input logic         out_valid,
  input logic         out_ready,
  input logic         out_last,
  input logic [255:0] out_data,
  input logic [51:0]  out_addr
);

  typedef struct {
    page_t        page;
    logic [5:0]   offset;
    logic [7:0]   queue;     // {slice, class}
    logic [255:0] first;
    logic [255:0] second;
    bit           complete;  // second beat taken
    int unsigned  floor;
    longint       accepted;
    bit           lost;      // a core reset began while it was inside
  } entry_t;

  entry_t      pending [int unsigned];
  int unsigned order [256][$];
  longint      header_at [int unsigned];
  int unsigned latency [int unsigned];
  int unsigned version_used [int unsigned];
  logic [51:0] address_of [int unsigned];     // out_addr of each command that left
  logic [19:0] host_pasid_of [int unsigned];  // out_data[19:0] of its first beat

  bit          enabled = 0;  // set once the power-on reset has acted
  int unsigned errors = 0;
  int unsigned accepted_count = 0;
  int unsigned left_count = 0;
  int unsigned dropped_count = 0;
  int unsigned lost_count = 0;
  int unsigned drops_since_reset = 0;
  int unsigned framing_since_reset = 0;
  longint      last_out_beat = 0;
  longint      last_in_beat = 0;
  int unsigned out_beats = 0;

  // ingress and egress position
  bit          in_second = 0;
  int unsigned in_serial = 0;
  bit          out_second = 0;
  bit          out_known = 0;
  entry_t      out_entry;
  int unsigned out_serial = 0;
  logic [51:0] out_first_addr = '0;

  // reset tracking
  int unsigned core_low_edges = 0;
  int unsigned both_low_edges = 0;
  int unsigned since_core_low = 100;
  int unsigned since_both_low = 100;
  bit          out_stalled = 0;
  logic [255:0] stalled_data = '0;
  logic [51:0]  stalled_addr = '0;
  logic         stalled_last = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0t ERROR scoreboard: %s", $time, text);
  endfunction

  function automatic bit droppable(entry_t entry);
    int unsigned newest = version_of(entry.page);
    for (int unsigned version = entry.floor; version <= newest; version++)
      if (fault_of(entry.page, version) != FAULT_NONE)
        return 1;
    return 0;
  endfunction

  function automatic bit forgiven(entry_t entry);
    return entry.lost || droppable(entry);
  endfunction

  // Commands that must still leave, so a drain waits for them.
  function automatic int unsigned waiting();
    int unsigned count = 0;
    foreach (pending[serial])
      if (!forgiven(pending[serial]))
        count++;
    return count;
  endfunction

  // Any command accepted before the given cycle that must still leave.
  function automatic bit waiting_since(longint started);
    foreach (pending[serial])
      if (pending[serial].accepted < started && !forgiven(pending[serial]))
        return 1;
    return 0;
  endfunction

  // Whether a command of the page accepted no later than the given cycle still waits, so that a miss entry
  // of an older generation may exist.
  function automatic bit page_waiting_since(page_t page, longint started);
    foreach (pending[serial])
      if (pending[serial].page == page && pending[serial].accepted <= started)
        return 1;
    return 0;
  endfunction

  function automatic bit has_left(int unsigned serial);
    return latency.exists(serial);
  endfunction

  function automatic void retire_skipped(int unsigned serial);
    entry_t entry = pending[serial];
    pending.delete(serial);
    if (entry.lost) begin
      lost_count++;
    end else begin
      dropped_count++;
      drops_since_reset++;
    end
  endfunction

  // Removes what is left once the block is quiet. Anything neither droppable nor lost was never delivered.
  function automatic void settle();
    foreach (order[queue]) begin
      while (order[queue].size() != 0) begin
        int unsigned serial = order[queue].pop_front();
        if (!pending.exists(serial))
          continue;
        if (!forgiven(pending[serial]))
          fail($sformatf("command %0d (page %h, class queue %h, accepted in cycle %0d) never left",
                         serial, pending[serial].page, queue, pending[serial].accepted));
        retire_skipped(serial);
      end
    end
    pending.delete();
  endfunction

  // Finds the version whose translation the beat carries.
  function automatic int find_version(entry_t entry, logic [19:0] pasid, logic [51:0] address);
    int unsigned newest = version_of(entry.page);
    for (int unsigned version = entry.floor; version <= newest; version++) begin
      translation_t translation = translation_of(entry.page, version);
      if (fault_of(entry.page, version) == FAULT_NONE && pasid == translation.host_pasid &&
          address == {translation.ppn, entry.offset, 6'b0})
        return version;
    end
    return -1;
  endfunction

  function automatic void check_order(entry_t entry, int unsigned serial);
    int unsigned kept [$];
    int          position = -1;
    foreach (order[entry.queue][i])
      if (order[entry.queue][i] == serial)
        position = i;
    if (position < 0) begin
      fail($sformatf("command %0d is missing from its class queue", serial));
      return;
    end
    for (int i = 0; i < position; i++) begin
      int unsigned older = order[entry.queue][i];
      if (!pending.exists(older))
        continue;
      if (forgiven(pending[older])) begin
        retire_skipped(older);
      end else begin
        fail($sformatf("command %0d left ahead of command %0d of the same class %h", serial, older, entry.queue));
        kept.push_back(older);
      end
    end
    for (int i = position + 1; i < order[entry.queue].size(); i++)
      kept.push_back(order[entry.queue][i]);
    order[entry.queue] = kept;
  endfunction

  // INGRESS

  always @(posedge clk) begin
    if (!enabled) begin
      in_second = 0;
    end else if (!rst_n) begin
      if (core_low_edges == 0)
        foreach (pending[serial])
          pending[serial].lost = 1;
      core_low_edges++;
      since_core_low = 0;
      in_second = 0;
      drops_since_reset = 0;
      framing_since_reset = 0;
      page_seen.delete();
    end else begin
      if (core_low_edges != 0) begin
        foreach (order[queue]) begin
          int unsigned kept [$];
          kept.delete();
          foreach (order[queue][i])
            if (pending.exists(order[queue][i]) && pending[order[queue][i]].lost)
              retire_skipped(order[queue][i]);
            else
              kept.push_back(order[queue][i]);
          order[queue] = kept;
        end
      end
      core_low_edges = 0;
      if (since_core_low < 100)
        since_core_low++;

      if (in_valid && in_ready) begin
        last_in_beat = cycle;
        if (!in_second) begin
          entry_t      entry;
          int unsigned serial;
          serial = in_data[51:20];
          entry.page.rid = in_hdr[15:0];
          entry.page.pasid = in_hdr[35:16];
          entry.offset = in_hdr[41:36];
          entry.page.vpn = in_hdr[77:42];
          entry.queue = {slice_of(entry.page), class_of(entry.page, entry.offset)};
          entry.first = in_data;
          entry.second = '0;
          entry.complete = 0;
          entry.floor = floor_of(entry.page);
          entry.accepted = cycle;
          entry.lost = 0;
          if (pending.exists(serial) || header_at.exists(serial))
            fail($sformatf("serial %0d accepted twice", serial));
          pending[serial] = entry;
          order[entry.queue].push_back(serial);
          header_at[serial] = cycle;
          page_seen[entry.page] = 1;
          accepted_count++;
          if (in_last)
            framing_since_reset++;
          in_serial = serial;
          in_second = 1;
        end else begin
          if (pending.exists(in_serial)) begin
            pending[in_serial].second = in_data;
            pending[in_serial].complete = 1;
          end
          if (!in_last)
            framing_since_reset++;
          in_second = 0;
        end
      end
    end
  end

  // EGRESS

  always @(posedge clk) begin
    bit both_low;
    bit window;
    if (!enabled)
      out_stalled = 0;
    both_low = !rst_n && !presetn;
    if (both_low) begin
      both_low_edges++;
      since_both_low = 0;
    end else begin
      both_low_edges = 0;
      if (since_both_low < 100)
        since_both_low++;
    end
    window = !rst_n || since_core_low < 10;

    // A first beat may be withdrawn when a core reset takes effect, an owed second beat only when both
    // resets are asserted together.
    if (enabled && out_stalled) begin
      if (!out_valid) begin
        if (!(window && !out_second) && !(out_second && (both_low || since_both_low < 12)))
          fail("out_valid withdrawn before the beat was taken");
      end else if (out_data != stalled_data || out_addr != stalled_addr || out_last != stalled_last) begin
        fail("egress beat changed while out_ready was low");
      end
    end
    out_stalled = out_valid && !out_ready;
    stalled_data = out_data;
    stalled_addr = out_addr;
    stalled_last = out_last;

    if (enabled && core_low_edges >= 6 && out_valid && !out_second && !both_low)
      fail("out_valid high in core reset without an owed second beat");
    if (enabled && both_low_edges >= 12 && out_valid)
      fail("out_valid still high with both resets asserted");

    if (enabled && out_valid && out_ready) begin
      last_out_beat = cycle;
      out_beats++;
      if (!out_second) begin
        int unsigned serial;
        serial = out_data[51:20];
        if (out_last)
          fail("egress beat with out_last high where a first beat was due");
        out_second = 1;
        out_known = 0;
        out_serial = serial;
        out_first_addr = out_addr;
        if (!pending.exists(serial)) begin
          fail($sformatf("egress command with serial %0d that is not inside the block", serial));
        end else begin
          entry_t entry;
          int     version;
          entry = pending[serial];
          address_of[serial] = out_addr;
          host_pasid_of[serial] = out_data[19:0];
          version = find_version(entry, out_data[19:0], out_addr);
          if (version < 0) begin
            translation_t newest;
            newest = translation_of(entry.page, version_of(entry.page));
            fail($sformatf("command %0d page %h: host PASID %h address %h match no translation in force (versions %0d to %0d, newest PASID %h PPN %h)",
                           serial, entry.page, out_data[19:0], out_addr, entry.floor, version_of(entry.page),
                           newest.host_pasid, newest.ppn));
          end else begin
            version_used[serial] = version;
          end
          if (out_data[255:20] != entry.first[255:20])
            fail($sformatf("command %0d first beat payload changed", serial));
          if (!entry.complete)
            fail($sformatf("command %0d left before its second ingress beat was taken", serial));
          check_order(entry, serial);
          pending.delete(serial);
          latency[serial] = cycle - entry.accepted;
          left_count++;
          out_entry = entry;
          out_known = 1;
        end
      end else begin
        if (!out_last)
          fail("egress beat with out_last low where a second beat was owed");
        if (out_addr != out_first_addr)
          fail($sformatf("command %0d out_addr differs between its beats", out_serial));
        if (out_known && out_data != out_entry.second)
          fail($sformatf("command %0d second beat payload changed", out_serial));
        out_second = 0;
      end
    end else if (both_low && !out_valid) begin
      out_second = 0;
    end
  end

endmodule
