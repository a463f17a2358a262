// Slice partition: translation cache, miss table, line buffer and retire scheduler.
module eat_slice #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  input  logic         cmd_first,
  input  logic [127:0] cmd_data,
  input  logic [63:0]  cmd_tag,
  input  logic [5:0]   cmd_set,
  input  logic [5:0]   cmd_class,
  input  logic [5:0]   cmd_offset,
  input  logic         cmd_epoch,
  output logic         cmd_credit,
  output logic         res_valid,
  output logic         res_first,
  output logic [127:0] res_data,
  output logic [51:0]  res_addr,
  output logic         res_epoch,
  input  logic         res_credit,
  output logic         drop_valid,
  output logic         drop_epoch,
  output logic         miss_valid,
  output logic [4:0]   miss_entry,
  output logic [63:0]  miss_tag,
  output logic [5:0]   miss_set,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic         fill_fault,
  input  logic         fill_cacheable,
  input  logic [63:0]  fill_translation,
  input  logic         invalidate
);

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);

  // RESET AND INVALIDATION
  // The reset is registered once here, and every slice flop sees that copy.
  logic core_reset;
  logic invalidate_now;

  always_ff @(posedge clk) begin
    core_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      invalidate_now <= 1'b0;
    end else begin
      invalidate_now <= invalidate;
    end
  end

  // SCAN
  // Chains are stitched in the flow, so the chain outputs stay low here.
  assign scan_out = '0;

  // NETS
  logic                          lookup_request;
  logic                          lookup_slot;
  logic [5:0]                    lookup_set;
  logic                          lookup_issue;
  logic                          result_valid;
  logic                          result_slot;
  logic                          result_hit;
  logic [63:0]                   result_translation;
  logic [1:0][63:0]              slot_tag;
  logic [1:0][5:0]               slot_set;

  logic                          head_ready;
  logic                          head_hit;
  logic [63:0]                   head_translation;
  logic [63:0]                   head_tag;
  logic [5:0]                    head_set;
  logic [5:0]                    head_class;
  logic [1:0][5:0]               slot_class;
  logic                          head_slot;
  logic [5:0]                    head_offset;
  logic                          head_epoch;
  logic [127:20]                 head_data;
  logic [MISS_ENTRIES-1:0]       head_match;

  logic [127:0]                  drain_data;
  logic                          drain_output;
  logic                          drain_free;

  logic                          fill_now;
  logic [ENTRY_BITS-1:0]         fill_now_entry;
  logic                          fill_now_fault;
  logic                          fill_now_cacheable;
  logic [MISS_ENTRIES-1:0]       entry_valid;
  logic [MISS_ENTRIES-1:0][63:0] entry_tag;
  logic [MISS_ENTRIES-1:0][5:0]  entry_set;
  logic [MISS_ENTRIES-1:0]       write_pending;
  logic                          fill_load;
  logic [ENTRY_BITS-1:0]         fill_load_entry;
  logic [63:0]                   read_tag;
  logic [5:0]                    read_set;
  logic [63:0]                   read_translation;
  logic                          entry_available;
  logic                          allocate;
  logic [ENTRY_BITS-1:0]         append_entry;
  logic                          append_ready;

  logic [5:0]                    free_slot;
  logic                          slot_available;
  logic                          append_pending;
  logic                          class_stalled;
  logic                          class_replaying;
  logic                          pick_valid;
  logic                          pick_fault;
  logic [5:0]                    start_slot;
  logic [ENTRY_BITS-1:0]         start_entry;
  logic [5:0]                    start_offset;
  logic                          start_epoch;

  logic                          line_free;
  logic                          read_valid;
  logic [1:0]                    read_quarter;
  logic [127:0]                  read_data;

  logic [ENTRY_BITS-1:0]         replay_entry;
  logic                          replay_read;
  logic                          release_valid;
  logic                          output_idle;
  logic                          output_soon;
  logic                          credit_available;

  logic                          replay_go;
  logic                          dispatch_hit;
  logic                          dispatch_write;

  // UNITS
  eat_slice_input #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_input (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .invalidate         (invalidate_now),
    .cmd_valid          (cmd_valid),
    .cmd_first          (cmd_first),
    .cmd_data           (cmd_data),
    .cmd_tag            (cmd_tag),
    .cmd_set            (cmd_set),
    .cmd_class          (cmd_class),
    .cmd_offset         (cmd_offset),
    .cmd_epoch          (cmd_epoch),
    .cmd_credit         (cmd_credit),
    .lookup_request     (lookup_request),
    .lookup_slot        (lookup_slot),
    .lookup_set         (lookup_set),
    .lookup_issue       (lookup_issue),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_hit         (result_hit),
    .result_translation (result_translation),
    .slot_tag           (slot_tag),
    .slot_set           (slot_set),
    .entry_valid        (entry_valid),
    .entry_tag          (entry_tag),
    .entry_set          (entry_set),
    .allocate           (allocate),
    .allocate_entry     (append_entry),
    .head_ready         (head_ready),
    .head_hit           (head_hit),
    .head_translation   (head_translation),
    .head_tag           (head_tag),
    .head_set           (head_set),
    .head_class         (head_class),
    .slot_class         (slot_class),
    .head_slot          (head_slot),
    .head_offset        (head_offset),
    .head_epoch         (head_epoch),
    .head_data          (head_data),
    .head_match         (head_match),
    .dispatch_hit       (dispatch_hit),
    .dispatch_write     (dispatch_write),
    .drain_data         (drain_data),
    .drain_output       (drain_output),
    .drain_free         (drain_free)
  );

  eat_slice_cache #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_cache (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .invalidate         (invalidate_now),
    .lookup_request     (lookup_request),
    .lookup_slot        (lookup_slot),
    .lookup_set         (lookup_set),
    .lookup_issue       (lookup_issue),
    .slot_tag           (slot_tag),
    .slot_set           (slot_set),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_hit         (result_hit),
    .result_translation (result_translation),
    .fill_valid         (fill_now),
    .fill_entry         (fill_now_entry),
    .fill_fault         (fill_now_fault),
    .fill_cacheable     (fill_now_cacheable),
    .read_busy          (replay_read),
    .fill_load          (fill_load),
    .fill_load_entry    (fill_load_entry),
    .read_tag           (read_tag),
    .read_set           (read_set),
    .read_translation   (read_translation),
    .write_pending      (write_pending)
  );

  eat_slice_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_miss_table (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .invalidate         (invalidate_now),
    .fill_valid         (fill_valid),
    .fill_entry         (fill_entry),
    .fill_fault         (fill_fault),
    .fill_cacheable     (fill_cacheable),
    .fill_translation   (fill_translation),
    .fill_now           (fill_now),
    .fill_now_entry     (fill_now_entry),
    .fill_now_fault     (fill_now_fault),
    .fill_now_cacheable (fill_now_cacheable),
    .miss_valid         (miss_valid),
    .miss_entry         (miss_entry),
    .miss_tag           (miss_tag),
    .miss_set           (miss_set),
    .miss_credit        (miss_credit),
    .head_match         (head_match),
    .head_hit           (head_hit),
    .head_tag           (head_tag),
    .head_set           (head_set),
    .head_translation   (head_translation),
    .dispatch_write     (dispatch_write),
    .entry_available    (entry_available),
    .allocate           (allocate),
    .append_entry       (append_entry),
    .append_ready       (append_ready),
    .release_valid      (release_valid),
    .release_entry      (replay_entry),
    .write_pending      (write_pending),
    .replay_read        (replay_read),
    .replay_entry       (replay_entry),
    .fill_load          (fill_load),
    .fill_load_entry    (fill_load_entry),
    .read_tag           (read_tag),
    .read_set           (read_set),
    .read_translation   (read_translation),
    .entry_valid        (entry_valid),
    .entry_tag          (entry_tag),
    .entry_set          (entry_set)
  );

  eat_slice_retire #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_retire (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .append          (dispatch_write),
    .append_entry    (append_entry),
    .append_ready    (append_ready),
    .append_offset   (head_offset),
    .append_epoch    (head_epoch),
    .free_slot       (free_slot),
    .slot_available  (slot_available),
    .append_pending  (append_pending),
    .head_class      (head_class),
    .slot_class      (slot_class),
    .head_slot       (head_slot),
    .class_stalled   (class_stalled),
    .class_replaying (class_replaying),
    .fill_now        (fill_now),
    .fill_now_entry  (fill_now_entry),
    .fill_now_fault  (fill_now_fault),
    .pick_valid      (pick_valid),
    .pick_fault      (pick_fault),
    .replay_go       (replay_go),
    .start_slot      (start_slot),
    .start_entry     (start_entry),
    .start_offset    (start_offset),
    .start_epoch     (start_epoch)
  );

  eat_slice_line_buffer u_line_buffer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_start  (dispatch_write),
    .write_slot   (free_slot),
    .drain_data   (drain_data),
    .read_start   (replay_go & ~pick_fault),
    .read_slot    (start_slot),
    .port_free    (line_free),
    .read_valid   (read_valid),
    .read_quarter (read_quarter),
    .read_data    (read_data)
  );

  eat_slice_output #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_output (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_first          (res_first),
    .res_data           (res_data),
    .res_addr           (res_addr),
    .res_epoch          (res_epoch),
    .res_credit         (res_credit),
    .drop_valid         (drop_valid),
    .drop_epoch         (drop_epoch),
    .dispatch_hit       (dispatch_hit),
    .head_data          (head_data),
    .head_translation   (head_translation[59:0]),
    .head_offset        (head_offset),
    .head_epoch         (head_epoch),
    .drain_output       (drain_output),
    .drain_data         (drain_data),
    .replay_go          (replay_go),
    .start_fault        (pick_fault),
    .start_entry        (start_entry),
    .start_offset       (start_offset),
    .start_epoch        (start_epoch),
    .replay_entry       (replay_entry),
    .replay_read        (replay_read),
    .replay_translation (read_translation[59:0]),
    .release_valid      (release_valid),
    .read_valid         (read_valid),
    .read_quarter       (read_quarter),
    .read_data          (read_data),
    .output_idle        (output_idle),
    .output_soon        (output_soon),
    .credit_available   (credit_available)
  );

  eat_slice_dispatch u_dispatch (
    .head_ready       (head_ready),
    .head_hit         (head_hit),
    .class_stalled    (class_stalled),
    .class_replaying  (class_replaying),
    .output_idle      (output_idle),
    .output_soon      (output_soon),
    .credit_available (credit_available),
    .drain_free       (drain_free),
    .line_free        (line_free),
    .slot_available   (slot_available),
    .entry_available  (entry_available),
    .pick_valid       (pick_valid),
    .pick_fault       (pick_fault),
    .append_pending   (append_pending),
    .replay_go        (replay_go),
    .dispatch_hit     (dispatch_hit),
    .dispatch_write   (dispatch_write)
  );

endmodule
