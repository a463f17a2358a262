// Four-way translation cache with its lookup pipeline, fill queue and fill engine.
module eat_slice_cache #(
  parameter int MISS_ENTRIES = 8,
  parameter int ENTRY_BITS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            invalidate,

  input  logic                            lookup_request,
  input  logic                            lookup_slot,
  input  logic [5:0]                      lookup_set,
  output logic                            lookup_issue,
  input  logic [1:0][63:0]                slot_tag,
  input  logic [1:0][5:0]                 slot_set,
  output logic                            result_valid,
  output logic                            result_slot,
  output logic                            result_hit,
  output logic [63:0]                     result_translation,

  input  logic                            fill_valid,
  input  logic [ENTRY_BITS-1:0]           fill_entry,
  input  logic                            fill_fault,
  input  logic                            fill_cacheable,
  input  logic                            read_busy,
  output logic                            fill_load,
  output logic [ENTRY_BITS-1:0]           fill_load_entry,
  input  logic [63:0]                     read_tag,
  input  logic [5:0]                      read_set,
  input  logic [63:0]                     read_translation,
  output logic [MISS_ENTRIES-1:0]         write_pending
);

  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_LOADED,
    FILL_READ,
    FILL_MERGE
  } fill_state_t;

  fill_state_t fill_state;

  // FILL QUEUE
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [2:0]                             queue_head;
  logic [3:0]                             queue_count;
  logic [2:0]                             queue_tail;
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [ENTRY_BITS-1:0]                  pop_entry;

  // A write that finds the queue full is skipped, which costs a later miss.
  assign queue_push = fill_valid & ~fill_fault & fill_cacheable & ~invalidate & (queue_count != 4'(QUEUE_DEPTH));
  assign queue_pop = (queue_count != 4'd0) & ~invalidate & ~read_busy & ((fill_state == FILL_IDLE) | (fill_state == FILL_MERGE));
  assign queue_tail = queue_head + queue_count[2:0];
  assign pop_entry = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      queue_head <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= fill_entry;
    end
  end

  // Entries in the queue stay allocated until the engine has copied them.
  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      write_pending <= '0;
    end else begin
      if (queue_pop) begin
        write_pending[pop_entry] <= 1'b0;
      end
      if (queue_push) begin
        write_pending[fill_entry] <= 1'b1;
      end
    end
  end

  // FILL ENGINE
  logic        fill_read;
  logic        fill_write;
  logic        fill_cancel;
  logic        fill_clk;
  logic [63:0] fill_tag;
  logic [5:0]  fill_set;
  logic [63:0] fill_translation;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (queue_pop) begin
            fill_state <= FILL_LOADED;
          end
        end
        FILL_LOADED: begin
          if (invalidate) begin
            fill_state <= FILL_IDLE;
          end else if (fill_read) begin
            fill_state <= FILL_READ;
          end
        end
        FILL_READ: begin
          fill_state <= FILL_MERGE;
        end
        FILL_MERGE: begin
          fill_state <= queue_pop ? FILL_LOADED : FILL_IDLE;
        end
      endcase
    end
  end

  // An invalidation between the read and the write cancels the write.
  always_ff @(posedge clk) begin
    if (reset || fill_read) begin
      fill_cancel <= 1'b0;
    end else if (invalidate) begin
      fill_cancel <= 1'b1;
    end
  end

  eat_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  assign fill_load = queue_pop;
  assign fill_load_entry = pop_entry;

  always_ff @(posedge fill_clk) begin
    fill_tag <= read_tag;
    fill_set <= read_set;
    fill_translation <= read_translation;
  end

  // PORT ARBITRATION
  // A fill write wins the port, a lookup comes next and a fill read last.
  // Between a fill's read and its write no lookup of that set is issued.
  logic         set_locked;
  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [255:0] tag_read;
  logic [255:0] data_read;
  logic [255:0] tag_write;
  logic [255:0] data_write;

  assign fill_write = (fill_state == FILL_MERGE) & ~fill_cancel & ~invalidate;
  assign set_locked = (fill_state == FILL_READ) & (lookup_set == fill_set);
  assign lookup_issue = lookup_request & ~fill_write & ~set_locked;
  assign fill_read = (fill_state == FILL_LOADED) & ~lookup_issue & ~invalidate;
  assign sram_enable = lookup_issue | fill_read | fill_write;
  assign sram_address = lookup_issue ? lookup_set : fill_set;

  eat_sram_64x256 u_tags (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fill_write),
    .address    (sram_address),
    .write_data (tag_write),
    .read_data  (tag_read)
  );

  eat_sram_64x256 u_data (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fill_write),
    .address    (sram_address),
    .write_data (data_write),
    .read_data  (data_read)
  );

  // READ REGISTERS
  logic         read_pending;
  logic         row_clk;
  logic [255:0] tag_row;
  logic [255:0] data_row;
  logic         lookup_stage;
  logic         lookup_stage_slot;
  logic         compare_stage;
  logic         compare_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      lookup_stage <= 1'b0;
      compare_stage <= 1'b0;
    end else begin
      read_pending <= lookup_issue | fill_read;
      lookup_stage <= lookup_issue;
      compare_stage <= lookup_stage;
    end
  end

  always_ff @(posedge clk) begin
    lookup_stage_slot <= lookup_slot;
    compare_slot <= lookup_stage_slot;
  end

  eat_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    tag_row <= tag_read;
    data_row <= data_read;
  end

  // VALID BITS AND REPLACEMENT
  logic [63:0][3:0] valid_bits;
  logic [63:0][1:0] victim;
  logic [1:0]       fill_way;
  logic             fill_evict;

  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      valid_bits <= '0;
    end else if (fill_write) begin
      valid_bits[fill_set][fill_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (fill_write && fill_evict) begin
      victim[fill_set] <= fill_way + 2'd1;
    end
  end

  // TAG COMPARE
  // The valid bits are read in the compare cycle. No fill of this set can
  // write between the SRAM read and now, so they match the rows read.
  logic [63:0] compare_tag;
  logic [3:0]  compare_valid;
  logic [3:0]  way_hit;

  assign compare_tag = slot_tag[compare_slot];
  assign compare_valid = valid_bits[slot_set[compare_slot]];

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = compare_valid[way] & (tag_row[64 * way +: 64] == compare_tag);
  end

  always_comb begin
    result_translation = data_row[63:0];
    if (way_hit[0]) begin
      result_translation = data_row[63:0];
    end else if (way_hit[1]) begin
      result_translation = data_row[127:64];
    end else if (way_hit[2]) begin
      result_translation = data_row[191:128];
    end else if (way_hit[3]) begin
      result_translation = data_row[255:192];
    end
  end

  assign result_valid = compare_stage;
  assign result_slot = compare_slot;
  assign result_hit = (|way_hit) & ~invalidate;

  // FILL MERGE
  // The set's valid bits and pointer are registered with the rows, which keeps the 64-way
  // select off the path into the macros' write data. Nothing else writes them before the
  // merge, and an invalidation in between cancels the write.
  logic [3:0] merge_valid;
  logic [1:0] merge_victim;
  logic [3:0] merge_match;

  always_ff @(posedge clk) begin
    if (fill_state == FILL_READ) begin
      merge_valid  <= valid_bits[fill_set];
      merge_victim <= victim[fill_set];
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_merge
    assign merge_match[way] = merge_valid[way] & (tag_row[64 * way +: 64] == fill_tag);
  end

  always_comb begin
    fill_evict = 1'b0;
    if (merge_match[0]) begin
      fill_way = 2'd0;
    end else if (merge_match[1]) begin
      fill_way = 2'd1;
    end else if (merge_match[2]) begin
      fill_way = 2'd2;
    end else if (merge_match[3]) begin
      fill_way = 2'd3;
    end else if (!merge_valid[0]) begin
      fill_way = 2'd0;
    end else if (!merge_valid[1]) begin
      fill_way = 2'd1;
    end else if (!merge_valid[2]) begin
      fill_way = 2'd2;
    end else if (!merge_valid[3]) begin
      fill_way = 2'd3;
    end else begin
      fill_way = merge_victim;
      fill_evict = 1'b1;
    end
  end

  // Each way is written under its own compare, with a constant select. Yosys turns a
  // select at 64 * fill_way into a shift by a negative amount, and Verilator reads the
  // Verilog that Yosys writes for it as zero for every way but way 0.
  always_comb begin
    tag_write = tag_row;
    data_write = data_row;
    for (int way = 0; way < 4; way++) begin
      if (fill_way == 2'(way)) begin
        tag_write[64 * way +: 64] = fill_tag;
        data_write[64 * way +: 64] = fill_translation;
      end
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
      assert (!(queue_push && write_pending[fill_entry]));
      assert (queue_count <= 4'(QUEUE_DEPTH));
      assert (!(lookup_issue && (fill_read || fill_write)));
    end
  end

endmodule
