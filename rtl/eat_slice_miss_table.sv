// Miss table, one entry for each page that stalled commands wait on.
module eat_slice_miss_table #(
  parameter int MISS_ENTRIES = 8,
  parameter int ENTRY_BITS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            invalidate,

  input  logic                            fill_valid,
  input  logic [4:0]                      fill_entry,
  input  logic                            fill_fault,
  input  logic                            fill_cacheable,
  input  logic [63:0]                     fill_translation,
  output logic                            fill_now,
  output logic [ENTRY_BITS-1:0]           fill_now_entry,
  output logic                            fill_now_fault,
  output logic                            fill_now_cacheable,

  output logic                            miss_valid,
  output logic [4:0]                      miss_entry,
  output logic [63:0]                     miss_tag,
  output logic [5:0]                      miss_set,
  input  logic                            miss_credit,

  input  logic [MISS_ENTRIES-1:0]         head_match,
  input  logic                            head_hit,
  input  logic [63:0]                     head_tag,
  input  logic [5:0]                      head_set,
  input  logic [63:0]                     head_translation,
  input  logic                            dispatch_write,
  output logic                            entry_available,
  output logic                            allocate,
  output logic [ENTRY_BITS-1:0]           append_entry,
  output logic                            append_ready,

  input  logic                            release_valid,
  input  logic [ENTRY_BITS-1:0]           release_entry,
  input  logic [MISS_ENTRIES-1:0]         write_pending,

  input  logic                            replay_read,
  input  logic [ENTRY_BITS-1:0]           replay_entry,
  input  logic                            fill_load,
  input  logic [ENTRY_BITS-1:0]           fill_load_entry,
  output logic [63:0]                     read_tag,
  output logic [5:0]                      read_set,
  output logic [63:0]                     read_translation,

  output logic [MISS_ENTRIES-1:0]         entry_valid,
  output logic [MISS_ENTRIES-1:0][63:0]   entry_tag,
  output logic [MISS_ENTRIES-1:0][5:0]    entry_set
);

  // FILL PORT REGISTER
  logic [63:0] fill_now_translation;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_now <= 1'b0;
    end else begin
      fill_now <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_now_entry <= fill_entry[ENTRY_BITS-1:0];
    fill_now_fault <= fill_fault;
    fill_now_cacheable <= fill_cacheable;
    fill_now_translation <= fill_translation;
  end

  // ENTRY STATE
  logic [MISS_ENTRIES-1:0]      entry_open;     // takes new commands
  logic [MISS_ENTRIES-1:0]      entry_done;     // translated or faulted
  logic [MISS_ENTRIES-1:0]      entry_request;  // miss request not sent yet
  logic [MISS_ENTRIES-1:0][6:0] entry_users;    // line-buffer slots that refer to it

  // JOIN OR ALLOCATE
  // An entry closes on invalidation and on a fault, so a command never joins
  // an entry of an older generation or one that will drop it.
  logic [MISS_ENTRIES-1:0] fault_now;
  logic [MISS_ENTRIES-1:0] join_vector;
  logic                    join_found;
  logic [ENTRY_BITS-1:0]   join_entry;
  logic                    joining;
  logic                    free_found;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic                    free_search_found;
  logic [ENTRY_BITS-1:0]   free_search_entry;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_fault_now
    assign fault_now[entry] = fill_now & fill_now_fault & (fill_now_entry == ENTRY_BITS'(entry));
  end

  assign join_vector = head_match & entry_open & ~fault_now & {MISS_ENTRIES{~invalidate}};

  eat_slice_find_first #(
    .WIDTH (MISS_ENTRIES)
  ) u_join (
    .request (join_vector),
    .found   (join_found),
    .index   (join_entry)
  );

  eat_slice_find_first #(
    .WIDTH (MISS_ENTRIES)
  ) u_free (
    .request (~entry_valid),
    .found   (free_search_found),
    .index   (free_search_entry)
  );

  // The free entry is registered. Allocations are at least four cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_found <= 1'b0;
      free_entry <= '0;
    end else begin
      free_found <= free_search_found;
      free_entry <= free_search_entry;
    end
  end

  // A stalled hit brings a translation, and so does a fill. Both share one
  // write bus, so an allocation with a translation waits out a fill.
  assign entry_available = join_found | (free_found & ~(head_hit & fill_now));
  assign joining = dispatch_write & join_found;
  assign allocate = dispatch_write & ~join_found;
  assign append_entry = join_found ? join_entry : free_entry;
  assign append_ready = join_found ? (entry_done[join_entry] | (fill_now & (fill_now_entry == join_entry))) : head_hit;

  // MISS REQUESTS
  logic [1:0]            miss_credits;
  logic                  miss_credit_now;
  logic                  send;
  logic [ENTRY_BITS-1:0] send_entry;
  logic [ENTRY_BITS-1:0] send_last;
  logic [MISS_ENTRIES-1:0] request_above;
  logic [MISS_ENTRIES-1:0] sent_below;  // entries up to the last one sent
  logic                  above_found;
  logic [ENTRY_BITS-1:0] above_entry;
  logic                  any_found;
  logic [ENTRY_BITS-1:0] any_entry;

  assign sent_below = {MISS_ENTRIES{1'b1}} >> (MISS_ENTRIES - 1 - 32'(send_last));
  assign request_above = entry_request & ~sent_below;

  eat_slice_find_first #(
    .WIDTH (MISS_ENTRIES)
  ) u_request_above (
    .request (request_above),
    .found   (above_found),
    .index   (above_entry)
  );

  eat_slice_find_first #(
    .WIDTH (MISS_ENTRIES)
  ) u_request_any (
    .request (entry_request),
    .found   (any_found),
    .index   (any_entry)
  );

  assign send = any_found & (miss_credits != 2'd0) & ~replay_read & ~fill_load;
  assign send_entry = above_found ? above_entry : any_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_credit_now <= 1'b0;
      miss_credits <= 2'd2;
      send_last <= '0;
      miss_valid <= 1'b0;
    end else begin
      miss_credit_now <= miss_credit;
      miss_credits <= miss_credits + 2'(miss_credit_now) - 2'(send);
      if (send) begin
        send_last <= send_entry;
      end
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    miss_entry <= 5'(send_entry);
    miss_tag <= read_tag;
    miss_set <= read_set;
  end

  // ENTRIES
  logic [MISS_ENTRIES-1:0][63:0] entry_translation;
  logic [63:0]                   translation_write;

  assign translation_write = fill_now ? fill_now_translation : head_translation;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic allocate_here;
    logic join_here;
    logic release_here;
    logic fill_here;
    logic send_here;
    logic free_here;
    logic key_clk;
    logic translation_clk;
    logic translation_enable;
    logic [63:0] stored_tag;
    logic [5:0]  stored_set;
    logic [63:0] stored_translation;

    assign allocate_here = allocate & (free_entry == ENTRY_BITS'(entry));
    assign join_here = joining & (join_entry == ENTRY_BITS'(entry));
    assign release_here = release_valid & (release_entry == ENTRY_BITS'(entry));
    assign fill_here = fill_now & (fill_now_entry == ENTRY_BITS'(entry));
    assign send_here = send & (send_entry == ENTRY_BITS'(entry));
    assign free_here = entry_valid[entry] & entry_done[entry] & (entry_users[entry] == 7'd0) & ~write_pending[entry] & ~join_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
        entry_open[entry] <= 1'b0;
        entry_done[entry] <= 1'b0;
        entry_request[entry] <= 1'b0;
        entry_users[entry] <= 7'd0;
      end else begin
        if (allocate_here) begin
          entry_valid[entry] <= 1'b1;
        end else if (free_here) begin
          entry_valid[entry] <= 1'b0;
        end

        entry_open[entry] <= (entry_open[entry] | allocate_here) & ~invalidate & ~free_here & ~fault_now[entry];

        if (allocate_here) begin
          entry_done[entry] <= head_hit;
        end else if (fill_here) begin
          entry_done[entry] <= 1'b1;
        end

        if (allocate_here) begin
          entry_request[entry] <= ~head_hit;
        end else if (send_here) begin
          entry_request[entry] <= 1'b0;
        end

        if (allocate_here) begin
          entry_users[entry] <= 7'd1;
        end else begin
          entry_users[entry] <= entry_users[entry] + 7'(join_here) - 7'(release_here);
        end
      end
    end

    eat_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (allocate_here),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      stored_tag <= head_tag;
      stored_set <= head_set;
    end

    assign translation_enable = (allocate_here & head_hit) | (fill_here & ~fill_now_fault);

    eat_clock_gate u_translation_gate (
      .clk       (clk),
      .enable    (translation_enable),
      .scan_en   (scan_en),
      .gated_clk (translation_clk)
    );

    always_ff @(posedge translation_clk) begin
      stored_translation <= translation_write;
    end

    assign entry_tag[entry] = stored_tag;
    assign entry_set[entry] = stored_set;
    assign entry_translation[entry] = stored_translation;
  end

  // READ PORT
  // One port serves the replay, the fill engine and the miss requests, in
  // that order. A replay reads once in four cycles at most.
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_entry = replay_read ? replay_entry : (fill_load ? fill_load_entry : send_entry);
  assign read_tag = entry_tag[read_entry];
  assign read_set = entry_set[read_entry];
  assign read_translation = entry_translation[read_entry];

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
      assert (!(fill_now && !(entry_valid[fill_now_entry] && !entry_done[fill_now_entry] && !entry_request[fill_now_entry])));
      assert (!(fill_valid && 32'(fill_entry) >= MISS_ENTRIES));
      assert (!(allocate && (!free_found || entry_valid[free_entry])));
      assert (!(allocate && head_hit && fill_now));
      assert (!(replay_read && fill_load));
      assert (!(release_valid && entry_users[release_entry] == 7'd0));
    end
  end

endmodule
