// Class order of the line-buffer slots and the replay pick.
module eat_slice_retire #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,          // stops the checks, as a scan shift loads every register

  input  logic                  append,
  input  logic [ENTRY_BITS-1:0] append_entry,
  input  logic                  append_ready,
  input  logic [5:0]            append_offset,
  input  logic                  append_epoch,
  output logic [5:0]            free_slot,
  output logic                  slot_available,
  output logic                  append_pending,

  input  logic [5:0]            head_class,
  input  logic [1:0][5:0]       slot_class,
  input  logic                  head_slot,
  output logic                  class_stalled,
  output logic                  class_replaying,

  input  logic                  fill_now,
  input  logic [ENTRY_BITS-1:0] fill_now_entry,
  input  logic                  fill_now_fault,

  output logic                  pick_valid,
  output logic                  pick_fault,
  input  logic                  replay_go,
  output logic [5:0]            start_slot,
  output logic [ENTRY_BITS-1:0] start_entry,
  output logic [5:0]            start_offset,
  output logic                  start_epoch
);

  // SLOTS
  logic [63:0]                 slot_valid;
  logic [63:0]                 slot_ready;  // its entry is translated or faulted
  logic [63:0]                 slot_fault;
  logic [63:0]                 slot_head;   // first of its class
  logic [63:0]                 slot_last;   // last of its class
  logic [63:0][ENTRY_BITS-1:0] slot_entry;
  logic [63:0][5:0]            slot_offset;
  logic [63:0]                 slot_epoch;
  logic [63:0][5:0]            slot_link;   // next slot of its class

  // CLASSES
  logic [63:0]      class_nonempty;
  logic [63:0][5:0] class_head;
  logic [63:0][5:0] class_tail;

  // PICK
  logic [5:0] pick_slot;
  logic       pick_last;
  logic [5:0] pick_link;

  assign start_slot = pick_slot;
  assign start_entry = slot_entry[pick_slot];
  assign start_offset = slot_offset[pick_slot];
  assign start_epoch = slot_epoch[pick_slot];
  assign pick_last = slot_last[pick_slot];
  assign pick_link = slot_link[pick_slot];

  // APPEND
  // The records take an append a cycle after the dispatch decision, because the
  // decision cannot also drive the enables of some 2,000 record flops in one cycle.
  // Appends are at least four cycles apart, so one register stage is enough.
  logic                  append_valid;
  logic [ENTRY_BITS-1:0] append_entry_held;
  logic                  append_ready_held;
  logic [5:0]            append_offset_held;
  logic                  append_epoch_held;
  logic [5:0]            append_class;
  logic [5:0]            append_slot;
  logic                  append_linked;
  logic [5:0]            append_tail;
  logic                  append_filled;
  logic                  append_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= append;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      append_entry_held <= append_entry;
      append_ready_held <= append_ready;
      append_offset_held <= append_offset;
      append_epoch_held <= append_epoch;
      append_class <= head_class;
      append_slot <= free_slot;
    end
  end

  assign append_pending = append_valid;

  // The class seen by the next command counts the append still in flight. Both
  // input-buffer slots are looked up at once, so the head pointer only selects.
  logic [1:0] slot_stalled;

  for (genvar buffer_slot = 0; buffer_slot < 2; buffer_slot++) begin : g_stalled
    assign slot_stalled[buffer_slot] = class_nonempty[slot_class[buffer_slot]]
                                     | (append_valid & (append_class == slot_class[buffer_slot]));
  end

  assign class_stalled = slot_stalled[head_slot];
  assign append_linked = class_nonempty[append_class];
  assign append_tail = class_tail[append_class];

  // A fill in the cycle the record is written would otherwise be missed.
  assign append_filled = fill_now & (fill_now_entry == append_entry_held);
  assign append_finished = append_ready_held | append_filled;

  // SLOT UPDATE
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic append_here;
    logic pop_here;
    logic link_here;
    logic promote_here;
    logic fill_here;

    assign append_here = append_valid & (append_slot == 6'(slot));
    assign pop_here = replay_go & (pick_slot == 6'(slot));
    assign link_here = append_valid & append_linked & (append_tail == 6'(slot));
    assign promote_here = replay_go & ~pick_last & (pick_link == 6'(slot));
    assign fill_here = fill_now & (slot_entry[slot] == fill_now_entry);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
        slot_head[slot] <= 1'b0;
      end else begin
        if (append_here) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop_here) begin
          slot_valid[slot] <= 1'b0;
        end
        if (append_here) begin
          slot_head[slot] <= ~append_linked;
        end else if (pop_here) begin
          slot_head[slot] <= 1'b0;
        end else if (promote_here) begin
          slot_head[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        slot_entry[slot] <= append_entry_held;
        slot_offset[slot] <= append_offset_held;
        slot_epoch[slot] <= append_epoch_held;
        slot_ready[slot] <= append_finished;
        slot_fault[slot] <= append_filled & fill_now_fault;
        slot_last[slot] <= 1'b1;
      end else begin
        if (fill_here) begin
          slot_ready[slot] <= 1'b1;
          slot_fault[slot] <= fill_now_fault;
        end
        if (link_here) begin
          slot_last[slot] <= 1'b0;
        end
      end
      if (link_here) begin
        slot_link[slot] <= append_slot;
      end
    end
  end

  // CLASS UPDATE
  for (genvar class_index = 0; class_index < 64; class_index++) begin : g_class
    logic append_here;
    logic pop_here;

    assign append_here = append_valid & (append_class == 6'(class_index));
    assign pop_here = replay_go & class_nonempty[class_index] & (class_head[class_index] == pick_slot);

    always_ff @(posedge clk) begin
      if (reset) begin
        class_nonempty[class_index] <= 1'b0;
      end else if (append_here) begin
        class_nonempty[class_index] <= 1'b1;
      end else if (pop_here && pick_last) begin
        class_nonempty[class_index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        class_tail[class_index] <= append_slot;
      end
      if (append_here && !class_nonempty[class_index]) begin
        class_head[class_index] <= append_slot;
      end else if (pop_here && !pick_last) begin
        class_head[class_index] <= pick_link;
      end
    end
  end

  // REPLAY STATE OF THE OLDEST COMMAND'S CLASS
  // Registered, so it may lag a cycle. A late view only delays a command by a
  // cycle or writes it to the line buffer, and neither breaks class order.
  always_ff @(posedge clk) begin
    if (reset) begin
      class_replaying <= 1'b0;
    end else begin
      class_replaying <= class_nonempty[head_class] & slot_ready[class_head[head_class]];
    end
  end

  // FREE SLOT
  logic       free_search_found;
  logic [5:0] free_search_slot;

  eat_slice_find_first #(
    .WIDTH (64)
  ) u_free (
    .request (~slot_valid),
    .found   (free_search_found),
    .index   (free_search_slot)
  );

  // Writes to the line buffer are at least four cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_available <= 1'b0;
      free_slot <= 6'd0;
    end else begin
      slot_available <= free_search_found;
      free_slot <= free_search_slot;
    end
  end

  // REPLAY PICK
  // Round robin over the slots that head a class and whose entry is done.
  logic [63:0] candidates;
  logic [63:0] candidates_above;
  logic [63:0] picked_below;  // slots up to the last pick
  logic        pick_load;
  logic        above_found;
  logic [5:0]  above_slot;
  logic        any_found;
  logic [5:0]  any_slot;
  logic [5:0]  next_slot;

  for (genvar slot = 0; slot < 64; slot++) begin : g_candidate
    logic picked;

    assign picked = pick_valid & (pick_slot == 6'(slot));
    assign candidates[slot] = slot_valid[slot] & slot_head[slot] & slot_ready[slot] & ~picked;
  end

  assign picked_below = {64{1'b1}} >> (6'd63 - pick_slot);
  assign candidates_above = candidates & ~picked_below;

  eat_slice_find_first #(
    .WIDTH (64)
  ) u_pick_above (
    .request (candidates_above),
    .found   (above_found),
    .index   (above_slot)
  );

  eat_slice_find_first #(
    .WIDTH (64)
  ) u_pick_any (
    .request (candidates),
    .found   (any_found),
    .index   (any_slot)
  );

  assign next_slot = above_found ? above_slot : any_slot;
  assign pick_load = ~pick_valid | replay_go;

  // The last pick stays in pick_slot and sets the round-robin order.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot <= 6'd0;
    end else if (pick_load) begin
      pick_valid <= any_found;
      if (any_found) begin
        pick_slot <= next_slot;
      end
    end
  end

  // A picked slot is ready, so its fault bit no longer changes.
  assign pick_fault = slot_fault[pick_slot];

  // CHECKS
  // Checking starts after eight cycles of reset, because until then the state and the
  // reset registers themselves may hold anything. In the scan netlist a shift loads every
  // register, the reset registers among them, so scan_en stops the checks until the next
  // eight cycles of reset.
  logic [2:0] reset_cycles = 3'd0;
  logic       checking = 1'b0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
      checking     <= 1'b0;
    end else if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && !reset && !scan_en) begin
      assert (!(append && replay_go));
      assert (!(append_valid && replay_go));
      assert (!(append && append_valid));
      assert (!(append && (!slot_available || slot_valid[free_slot])));
      assert (!(append_valid && slot_valid[append_slot]));
      assert (!(replay_go && !(pick_valid && slot_valid[pick_slot] && slot_head[pick_slot] && slot_ready[pick_slot])));
    end
  end

endmodule
