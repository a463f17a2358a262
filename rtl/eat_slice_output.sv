// Rewrite stage, result port and drop port.
module eat_slice_output #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic                  res_valid,
  output logic                  res_first,
  output logic [127:0]          res_data,
  output logic [51:0]           res_addr,
  output logic                  res_epoch,
  input  logic                  res_credit,
  output logic                  drop_valid,
  output logic                  drop_epoch,

  input  logic                  dispatch_hit,
  input  logic [127:20]         head_data,
  input  logic [59:0]           head_translation,
  input  logic [5:0]            head_offset,
  input  logic                  head_epoch,
  input  logic                  drain_output,
  input  logic [127:0]          drain_data,

  input  logic                  replay_go,
  input  logic                  start_fault,
  input  logic [ENTRY_BITS-1:0] start_entry,
  input  logic [5:0]            start_offset,
  input  logic                  start_epoch,
  output logic [ENTRY_BITS-1:0] replay_entry,
  output logic                  replay_read,
  input  logic [59:0]           replay_translation,
  output logic                  release_valid,
  input  logic                  read_valid,
  input  logic [1:0]            read_quarter,
  input  logic [127:0]          read_data,

  output logic                  output_idle,
  output logic                  output_soon,
  output logic                  credit_available
);

  logic replay_send;
  logic replay_drop;

  assign replay_send = replay_go & ~start_fault;
  assign replay_drop = replay_go & start_fault;

  // OUTPUT RESERVATION
  // Counts the coming edges at which the result register is already taken.
  // A hit fills it from the next edge, a replay from the third.
  logic [2:0] reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else if (dispatch_hit) begin
      reserved <= 3'd3;
    end else if (replay_send) begin
      reserved <= 3'd6;
    end else if (replay_drop) begin
      reserved <= 3'd3;
    end else if (reserved != 3'd0) begin
      reserved <= reserved - 3'd1;
    end
  end

  assign output_idle = reserved == 3'd0;
  assign output_soon = reserved <= 3'd3;

  // RESULT CREDITS
  logic [1:0] credits;
  logic       credit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_now <= 1'b0;
      credits <= 2'd2;
    end else begin
      credit_now <= res_credit;
      credits <= credits + 2'(credit_now) - 2'(dispatch_hit | replay_send);
    end
  end

  // A credit is spent in the cycle it arrives, as in the top's command FIFO.
  assign credit_available = (credits != 2'd0) | credit_now;

  // REPLAY CONTEXT
  logic        translation_clk;
  logic [59:0] replay_mapping;  // host PASID and PPN
  logic [5:0]  replay_offset;
  logic        replay_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      replay_read <= 1'b0;
    end else begin
      release_valid <= replay_go;
      replay_read <= replay_send;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_go) begin
      replay_entry <= start_entry;
    end
    if (replay_send) begin
      replay_offset <= start_offset;
      replay_epoch <= start_epoch;
    end
  end

  eat_clock_gate u_translation_gate (
    .clk       (clk),
    .enable    (replay_read),
    .scan_en   (scan_en),
    .gated_clk (translation_clk)
  );

  always_ff @(posedge translation_clk) begin
    replay_mapping <= replay_translation;
  end

  // DROPS
  // A drop is reported at the edge at which its first quarter would have
  // left, so it keeps its place among the results of its class.
  logic [2:0] drop_stage;
  logic [2:0] drop_stage_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_stage <= 3'd0;
      drop_valid <= 1'b0;
    end else begin
      drop_stage <= {drop_stage[1:0], replay_drop};
      drop_valid <= drop_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    drop_stage_epoch <= {drop_stage_epoch[1:0], start_epoch};
    drop_epoch <= drop_stage_epoch[2];
  end

  // RESULT REGISTER
  logic replay_first;

  assign replay_first = read_quarter == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
    end else begin
      res_valid <= dispatch_hit | drain_output | read_valid;
      res_first <= dispatch_hit | (read_valid & replay_first);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_hit) begin
      res_data <= {head_data[127:20], head_translation[59:40]};
      res_addr <= {head_translation[39:0], head_offset, 6'd0};
      res_epoch <= head_epoch;
    end else if (drain_output) begin
      res_data <= drain_data;
    end else begin
      res_data <= replay_first ? {read_data[127:20], replay_mapping[59:40]} : read_data;
      res_addr <= {replay_mapping[39:0], replay_offset, 6'd0};
      res_epoch <= replay_epoch;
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
      assert (!(dispatch_hit && (drain_output || read_valid || !output_idle)));
      assert (!(drain_output && read_valid));
      assert (!(replay_go && !output_soon));
      assert (!((dispatch_hit || replay_send) && !credit_available));
    end
  end

endmodule
