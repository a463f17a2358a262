// Walk queue: slice misses, walk-cache lookups and fills, and the IOMMU walk port.
module eat_walk_queue #(
  parameter int ENTRY_BITS = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             invalidate,

  // slice misses
  input  logic [3:0]       miss_valid,
  input  logic [3:0][4:0]  miss_entry,
  input  logic [3:0][63:0] miss_tag,
  input  logic [3:0][5:0]  miss_set,
  output logic [3:0]       miss_credit,

  // slice fills
  output logic [3:0]       fill_valid,
  output logic [4:0]       fill_entry,
  output logic             fill_fault,
  output logic             fill_cacheable,
  output logic [63:0]      fill_translation,
  output logic [3:0]       slice_invalidate,

  // north port
  output logic             walk_req_valid,
  input  logic             walk_req_ready,
  output logic [63:0]      walk_req_data,
  input  logic             walk_rsp_valid,
  output logic             walk_rsp_ready,
  input  logic [67:0]      walk_rsp_data,

  // registers
  output logic [7:0]       generation,
  output logic             unknown_response,
  output logic             fault_logged,
  output logic [15:0]      fault_rid,
  output logic [19:0]      fault_pasid
);

  localparam logic [1:0] SLOT_FREE     = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;   // lookup or response in the pipeline
  localparam logic [1:0] SLOT_QUEUED   = 2'd2;   // request not yet sent
  localparam logic [1:0] SLOT_FLIGHT   = 2'd3;

  // MISS FIFOS
  logic [3:0]                 head_valid;
  logic [3:0][ENTRY_BITS-1:0] head_entry;
  logic [3:0][63:0]           head_tag;
  logic [3:0][7:0]            head_page;
  logic [3:0][7:0]            head_cache_set;
  logic [3:0]                 pop;

  // Entry bits from ENTRY_BITS up are zero from the slice and not registered.
  for (genvar slice = 0; slice < 4; slice++) begin : g_miss
    eat_miss_fifo #(
      .SLICE      (2'(slice)),
      .ENTRY_BITS (ENTRY_BITS)
    ) u_fifo (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .miss_valid     (miss_valid[slice]),
      .miss_entry     (miss_entry[slice][ENTRY_BITS-1:0]),
      .miss_tag       (miss_tag[slice]),
      .miss_set       (miss_set[slice]),
      .miss_credit    (miss_credit[slice]),
      .head_valid     (head_valid[slice]),
      .head_entry     (head_entry[slice]),
      .head_tag       (head_tag[slice]),
      .head_page      (head_page[slice]),
      .head_cache_set (head_cache_set[slice]),
      .pop            (pop[slice])
    );
  end

  // WALK SLOTS
  logic [1:0]            slot_state   [8];
  logic [7:0]            slot_current;
  logic [1:0]            slot_slice   [8];
  logic [ENTRY_BITS-1:0] slot_entry   [8];
  logic [63:0]           slot_key     [8];
  logic [7:0]            slot_page    [8];   // VPN[7:0]
  logic [7:0]            slot_set     [8];   // walk-cache set

  logic        slot_available;
  logic [2:0]  free_slot;

  always_comb begin
    slot_available = 1'b0;
    free_slot      = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_FREE) begin
        slot_available = 1'b1;
        free_slot      = 3'(slot);
      end
    end
  end

  // RESPONSE PORT
  logic        response_valid;
  logic        response_pop;
  logic [67:0] response;
  logic [2:0]  response_tag;
  logic        response_fault;
  logic [63:0] response_translation;
  logic        response_known;

  eat_skid_buffer #(
    .WIDTH (68)
  ) u_response_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (walk_rsp_valid),
    .in_ready  (walk_rsp_ready),
    .in_data   (walk_rsp_data),
    .out_valid (response_valid),
    .out_ready (response_pop),
    .out_data  (response)
  );

  // A fault bit or a clear write permission is a fault.
  assign response_tag         = response[2:0];
  assign response_fault       = response[3] || !response[4];
  assign response_translation = {response[7:4], response[67:48], response[47:8]};
  assign response_known       = slot_state[response_tag] == SLOT_FLIGHT;

  // PIPELINE
  // Stage P holds the SRAM address, Q is the cycle of the read, R compares the registered
  // row and W writes a fill back. A response stays at the head of the response port until
  // its W stage, and no lookup reads the SRAMs between its read and its write.
  logic                  p_valid;
  logic                  p_response;
  logic [2:0]            p_slot;
  logic [7:0]            p_set;
  logic                  p_current;
  logic                  q_valid;
  logic                  q_response;
  logic [2:0]            q_slot;
  logic                  q_current;
  logic                  r_valid;
  logic                  r_response;
  logic [2:0]            r_slot;
  logic                  r_current;
  logic [1:0]            r_slice;
  logic [ENTRY_BITS-1:0] r_entry;
  logic [63:0]           r_key;
  logic                  w_response;

  logic        port_blocked;
  logic        response_busy;
  logic        response_start;
  logic        response_unknown;
  logic        lookup_start;

  assign port_blocked     = (p_valid && p_response) || (q_valid && q_response) || (r_valid && r_response);
  assign response_busy    = port_blocked || w_response;
  assign response_start   = response_valid && !response_busy && response_known;
  assign response_unknown = response_valid && !response_busy && !response_known;
  assign response_pop     = response_unknown || w_response;

  // MISS ARBITER
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_valid;

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && head_valid[2'(last_grant + 2'(step))]) begin
        grant       = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
  end

  assign lookup_start = grant_valid && slot_available && !port_blocked && !response_start;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pop[slice] = lookup_start && grant == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd3;
    end else if (lookup_start) begin
      last_grant <= grant;
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid    <= 1'b0;
      q_valid    <= 1'b0;
      r_valid    <= 1'b0;
      w_response <= 1'b0;
    end else begin
      p_valid    <= lookup_start || response_start;
      q_valid    <= p_valid;
      r_valid    <= q_valid;
      w_response <= r_valid && r_response;
    end
  end

  // A lookup that overlaps an invalidation answers, but not cacheably. A response takes
  // its slot's flag, which each invalidation clears.
  always_ff @(posedge clk) begin
    p_response <= response_start;
    p_slot     <= response_start ? response_tag : free_slot;
    p_set      <= response_start ? slot_set[response_tag] : head_cache_set[grant];
    p_current  <= !invalidate;
    q_response <= p_response;
    q_slot     <= p_slot;
    q_current  <= p_current && !invalidate;
    r_response <= q_response;
    r_slot     <= q_slot;
    r_current  <= (q_response ? slot_current[q_slot] : q_current) && !invalidate;
  end

  // The key is held through the W stage for the fill write.
  logic r_clock;

  eat_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (q_valid),
    .scan_en   (scan_en),
    .gated_clk (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_slice <= slot_slice[q_slot];
    r_entry <= slot_entry[q_slot];
    r_key   <= slot_key[q_slot];
  end

  // WALK CACHE
  logic        cache_hit;
  logic [63:0] cache_translation;
  logic        cacheable;

  assign cacheable = r_current && !(r_response && response_fault) && !invalidate;

  eat_walk_cache u_cache (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .invalidate       (invalidate),
    .read             (p_valid),
    .read_set         (p_set),
    .key              (r_key),
    .hit              (cache_hit),
    .hit_translation  (cache_translation),
    .fill             (r_valid && r_response && cacheable),
    .fill_translation (response_translation)
  );

  // ANSWER
  logic answer;
  logic miss;

  assign answer = r_valid && (r_response || cache_hit);
  assign miss   = r_valid && !r_response && !cache_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid       <= '0;
      slice_invalidate <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        fill_valid[slice] <= answer && r_slice == 2'(slice);
      end
      slice_invalidate <= {4{invalidate}};
    end
  end

  logic [ENTRY_BITS-1:0] fill_index;

  // An answer sent in the cycle of an invalidation reaches the slices with it, so it is
  // marked not cacheable.
  always_ff @(posedge clk) begin
    fill_index       <= r_entry;
    fill_fault       <= r_response && response_fault;
    fill_cacheable   <= cacheable;
    fill_translation <= r_response ? response_translation : cache_translation;
  end

  assign fill_entry = 5'(fill_index);

  // REQUEST QUEUE
  logic [2:0]  queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_used;
  logic        send_second;
  logic        send_ready;
  logic        send_taken;
  logic        sent;
  logic [2:0]  send_slot;
  logic [63:0] send_data;

  assign send_slot  = queue[queue_head];
  assign send_taken = queue_used != 4'd0 && send_ready;
  assign sent       = send_taken && send_second;
  assign send_data  = send_second ? {28'd0, slot_key[send_slot][63:36], slot_page[send_slot]}
                                  : {25'd0, send_slot, slot_key[send_slot][35:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_used  <= 4'd0;
      send_second <= 1'b0;
    end else begin
      queue_used <= queue_used + 4'(miss) - 4'(sent);
      if (miss) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (sent) begin
        queue_head <= queue_head + 3'd1;
      end
      if (send_taken) begin
        send_second <= !send_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      queue[queue_tail] <= r_slot;
    end
  end

  eat_send_buffer #(
    .WIDTH (64)
  ) u_request_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (queue_used != 4'd0),
    .in_ready  (send_ready),
    .in_data   (send_data),
    .out_valid (walk_req_valid),
    .out_ready (walk_req_ready),
    .out_data  (walk_req_data)
  );

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
    end else begin
      if (lookup_start) begin
        slot_state[free_slot] <= SLOT_RESERVED;
      end
      if (response_start) begin
        slot_state[response_tag] <= SLOT_RESERVED;
      end
      if (sent) begin
        slot_state[send_slot] <= SLOT_FLIGHT;
      end
      if (r_valid) begin
        slot_state[r_slot] <= miss ? SLOT_QUEUED : SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      slot_current <= '0;
    end else if (miss) begin
      slot_current[r_slot] <= r_current;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic                  slot_clock;
    logic [1:0]            slice;
    logic [ENTRY_BITS-1:0] entry;
    logic [63:0]           key;
    logic [7:0]            page;
    logic [7:0]            set;

    eat_clock_gate u_gate (
      .clk       (clk),
      .enable    (lookup_start && free_slot == 3'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slice <= grant;
      entry <= head_entry[grant];
      key   <= head_tag[grant];
      page  <= head_page[grant];
      set   <= head_cache_set[grant];
    end

    assign slot_slice[slot] = slice;
    assign slot_entry[slot] = entry;
    assign slot_key[slot]   = key;
    assign slot_page[slot]  = page;
    assign slot_set[slot]   = set;
  end

  // GENERATION
  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 8'd0;
    end else if (invalidate) begin
      generation <= generation + 8'd1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      unknown_response <= 1'b0;
      fault_logged     <= 1'b0;
    end else begin
      unknown_response <= response_unknown;
      fault_logged     <= r_valid && r_response && response_fault;
    end
  end

  always_ff @(posedge clk) begin
    fault_rid   <= r_key[15:0];
    fault_pasid <= r_key[35:16];
  end

  // ASSERTIONS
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
      assert (!(r_valid && slot_state[r_slot] != SLOT_RESERVED))
        else $error("walk pipeline holds a slot it does not own");
      assert (!(miss && queue_used == 4'd8))
        else $error("walk request queue overflow");
    end
  end

endmodule
