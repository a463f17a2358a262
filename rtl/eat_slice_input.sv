// Slice input register and the two-command input buffer.
module eat_slice_input #(
  parameter int MISS_ENTRIES = 8,
  parameter int ENTRY_BITS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            invalidate,

  input  logic                            cmd_valid,
  input  logic                            cmd_first,
  input  logic [127:0]                    cmd_data,
  input  logic [63:0]                     cmd_tag,
  input  logic [5:0]                      cmd_set,
  input  logic [5:0]                      cmd_class,
  input  logic [5:0]                      cmd_offset,
  input  logic                            cmd_epoch,
  output logic                            cmd_credit,

  output logic                            lookup_request,
  output logic                            lookup_slot,
  output logic [5:0]                      lookup_set,
  input  logic                            lookup_issue,
  input  logic                            result_valid,
  input  logic                            result_slot,
  input  logic                            result_hit,
  input  logic [63:0]                     result_translation,
  output logic [1:0][63:0]                slot_tag,
  output logic [1:0][5:0]                 slot_set,
  output logic [1:0][5:0]                 slot_class,
  output logic                            head_slot,

  input  logic [MISS_ENTRIES-1:0]         entry_valid,
  input  logic [MISS_ENTRIES-1:0][63:0]   entry_tag,
  input  logic [MISS_ENTRIES-1:0][5:0]    entry_set,
  input  logic                            allocate,
  input  logic [ENTRY_BITS-1:0]           allocate_entry,

  output logic                            head_ready,
  output logic                            head_hit,
  output logic [63:0]                     head_translation,
  output logic [63:0]                     head_tag,
  output logic [5:0]                      head_set,
  output logic [5:0]                      head_class,
  output logic [5:0]                      head_offset,
  output logic                            head_epoch,
  output logic [127:20]                   head_data,
  output logic [MISS_ENTRIES-1:0]         head_match,
  input  logic                            dispatch_hit,
  input  logic                            dispatch_write,

  output logic [127:0]                    drain_data,
  output logic                            drain_output,
  output logic                            drain_free
);

  // INPUT REGISTER
  logic         input_valid;
  logic         input_first;
  logic [127:0] input_data;
  logic [63:0]  input_tag;
  logic [5:0]   input_set;
  logic [5:0]   input_class;
  logic [5:0]   input_offset;
  logic         input_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= cmd_first;
    input_data <= cmd_data;
    input_tag <= cmd_tag;
    input_set <= cmd_set;
    input_class <= cmd_class;
    input_offset <= cmd_offset;
    input_epoch <= cmd_epoch;
  end

  // ARRIVAL
  logic       write_pointer;    // slot of the next command
  logic       receive_slot;     // slot of the command being received
  logic [1:0] receive_quarter;  // index of its next quarter
  logic       arrival;
  logic       arrival_slot;
  logic [1:0] arrival_quarter;
  logic       head_pointer;
  logic       dispatch;

  assign arrival = input_valid & input_first;
  assign arrival_slot = input_first ? write_pointer : receive_slot;
  assign arrival_quarter = input_first ? 2'd0 : receive_quarter;
  assign dispatch = dispatch_hit | dispatch_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      receive_slot <= 1'b0;
      receive_quarter <= 2'd0;
      head_pointer <= 1'b0;
    end else begin
      if (input_valid) begin
        receive_slot <= arrival_slot;
        receive_quarter <= arrival_quarter + 2'd1;
      end
      if (arrival) begin
        write_pointer <= ~write_pointer;
      end
      if (dispatch) begin
        head_pointer <= ~head_pointer;
      end
    end
  end

  // BUFFER
  logic [1:0][3:0][127:0] buffer_data;
  logic [1:0][5:0]        buffer_class;
  logic [1:0][5:0]        buffer_offset;
  logic [1:0]             buffer_epoch;

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic         write_enable;
      logic         gated_clk;
      logic [127:0] stored_data;

      assign write_enable = input_valid & (arrival_slot == 1'(slot)) & (arrival_quarter == 2'(quarter));

      eat_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_data <= input_data;
      end

      assign buffer_data[slot][quarter] = stored_data;

      // Side fields arrive with quarter 0 and share its gate.
      if (quarter == 0) begin : g_side
        logic [63:0] stored_tag;
        logic [5:0]  stored_set;
        logic [5:0]  stored_class;
        logic [5:0]  stored_offset;
        logic        stored_epoch;

        always_ff @(posedge gated_clk) begin
          stored_tag <= input_tag;
          stored_set <= input_set;
          stored_class <= input_class;
          stored_offset <= input_offset;
          stored_epoch <= input_epoch;
        end

        assign slot_tag[slot] = stored_tag;
        assign slot_set[slot] = stored_set;
        assign buffer_class[slot] = stored_class;
        assign buffer_offset[slot] = stored_offset;
        assign buffer_epoch[slot] = stored_epoch;
      end
    end
  end

  // JOIN MATCHES
  // Each buffered command keeps the miss-table entries that hold its page, so
  // dispatch needs no wide compare. An entry allocated while the command
  // waits is added when the two buffered pages are equal. K leaves out
  // the set's VPN bits, so a page is matched by K and set together.
  logic [1:0][MISS_ENTRIES-1:0] slot_match;
  logic [MISS_ENTRIES-1:0]      arrival_match;
  logic                         arrival_same_page;
  logic                         same_page;  // both buffered pages equal

  assign arrival_same_page = (input_tag == slot_tag[~write_pointer]) & (input_set == slot_set[~write_pointer]);

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_arrival_match
    logic page_equal;
    logic allocated_now;

    assign page_equal = entry_valid[entry] & (entry_tag[entry] == input_tag) & (entry_set[entry] == input_set);
    assign allocated_now = allocate & (allocate_entry == ENTRY_BITS'(entry)) & arrival_same_page;
    assign arrival_match[entry] = page_equal | allocated_now;
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      same_page <= arrival_same_page;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_match
    always_ff @(posedge clk) begin
      if (arrival && write_pointer == 1'(slot)) begin
        slot_match[slot] <= arrival_match;
      end else if (allocate) begin
        slot_match[slot][allocate_entry] <= same_page;
      end
    end
  end

  // SLOT STATE
  logic [1:0]        occupied;
  logic [1:0]        issued;
  logic [1:0]        looked;
  logic [1:0]        slot_hit;
  logic [1:0][63:0]  slot_translation;

  for (genvar slot = 0; slot < 2; slot++) begin : g_state
    logic arrive_here;
    logic issue_here;
    logic result_here;
    logic result_clk;
    logic [63:0] stored_translation;

    assign arrive_here = arrival & (write_pointer == 1'(slot));
    assign issue_here = lookup_issue & (lookup_slot == 1'(slot));
    assign result_here = result_valid & (result_slot == 1'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        occupied[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        looked[slot] <= 1'b0;
        slot_hit[slot] <= 1'b0;
      end else begin
        if (arrive_here) begin
          occupied[slot] <= 1'b1;
        end else if (dispatch && head_pointer == 1'(slot)) begin
          occupied[slot] <= 1'b0;
        end
        if (arrive_here) begin
          issued[slot] <= issue_here;
        end else if (issue_here) begin
          issued[slot] <= 1'b1;
        end
        if (arrive_here) begin
          looked[slot] <= 1'b0;
        end else if (result_here) begin
          looked[slot] <= 1'b1;
        end
        if (result_here) begin
          slot_hit[slot] <= result_hit & ~invalidate;
        end else if (invalidate) begin
          slot_hit[slot] <= 1'b0;
        end
      end
    end

    eat_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_here),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored_translation <= result_translation;
    end

    assign slot_translation[slot] = stored_translation;
  end

  // LOOKUP ORDER
  always_comb begin
    lookup_request = 1'b0;
    lookup_slot = head_pointer;
    lookup_set = slot_set[head_pointer];
    if (occupied[head_pointer] && !issued[head_pointer]) begin
      lookup_request = 1'b1;
    end else if (occupied[~head_pointer] && !issued[~head_pointer]) begin
      lookup_request = 1'b1;
      lookup_slot = ~head_pointer;
      lookup_set = slot_set[~head_pointer];
    end else if (arrival) begin
      lookup_request = 1'b1;
      lookup_slot = write_pointer;
      lookup_set = input_set;
    end
  end

  // OLDEST COMMAND
  assign head_ready = occupied[head_pointer] & looked[head_pointer];
  assign head_hit = slot_hit[head_pointer];
  assign head_translation = slot_translation[head_pointer];
  assign head_tag = slot_tag[head_pointer];
  assign head_set = slot_set[head_pointer];
  assign head_class = buffer_class[head_pointer];
  assign slot_class = buffer_class;
  assign head_slot = head_pointer;
  assign head_offset = buffer_offset[head_pointer];
  assign head_epoch = buffer_epoch[head_pointer];
  assign head_data = buffer_data[head_pointer][0][127:20];
  assign head_match = slot_match[head_pointer];

  // DRAIN
  // The credit goes back when the command is dispatched, while its quarters
  // are still read out. That is safe because the credit and the next command
  // each pass a register on both sides, so a quarter is overwritten at least
  // three edges after its last read.
  logic       drain_slot;
  logic [1:0] drain_quarter;
  logic [2:0] drain_count;
  logic       drain_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_slot <= 1'b0;
      drain_quarter <= 2'd0;
      drain_count <= 3'd0;
      drain_hit <= 1'b0;
    end else if (dispatch_hit) begin
      drain_slot <= head_pointer;
      drain_quarter <= 2'd1;
      drain_count <= 3'd3;
      drain_hit <= 1'b1;
    end else if (dispatch_write) begin
      drain_slot <= head_pointer;
      drain_quarter <= 2'd0;
      drain_count <= 3'd4;
      drain_hit <= 1'b0;
    end else if (drain_count != 3'd0) begin
      drain_quarter <= drain_quarter + 2'd1;
      drain_count <= drain_count - 3'd1;
    end
  end

  assign drain_data = buffer_data[drain_slot][drain_quarter];
  assign drain_output = (drain_count != 3'd0) & drain_hit;
  assign drain_free = drain_count <= 3'd1;

  // CREDIT
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= dispatch;
    end
  end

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
      assert (!(arrival && occupied[write_pointer]));
      assert (!(dispatch && !head_ready));
      assert (!(dispatch_hit && dispatch_write));
      assert (!(input_valid && drain_count != 3'd0 && arrival_slot == drain_slot && arrival_quarter > drain_quarter));
    end
  end

endmodule
