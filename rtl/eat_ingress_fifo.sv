// Command FIFO of one slice, narrowing beats to quarters for the slice input.
module eat_ingress_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ingress side
  input  logic         write_first,
  input  logic         write_second,
  input  logic [255:0] beat,
  input  logic [63:0]  tag,
  input  logic [5:0]   set,
  input  logic [5:0]   class_index,
  input  logic [5:0]   offset,
  input  logic         epoch,
  output logic         room,

  // slice side
  output logic         cmd_valid,
  output logic         cmd_first,
  output logic [127:0] cmd_data,
  output logic [63:0]  cmd_tag,
  output logic [5:0]   cmd_set,
  output logic [5:0]   cmd_class,
  output logic [5:0]   cmd_offset,
  output logic         cmd_epoch,
  input  logic         cmd_credit
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 2);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [255:0]           first_beat  [DEPTH];
  logic [255:0]           second_beat [DEPTH];
  logic [63:0]            tag_store   [DEPTH];
  logic [5:0]             set_store   [DEPTH];
  logic [5:0]             class_store [DEPTH];
  logic [5:0]             offset_store[DEPTH];
  logic                   epoch_store [DEPTH];
  logic [DEPTH-1:0]       complete;

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] open_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] used;
  logic                   sending;
  logic [1:0]             quarter;
  logic [1:0]             credits;
  logic                   credit_returned;

  logic                   head_ready;
  logic                   start;
  logic                   finish;
  logic [1:0]             send_quarter;
  logic [255:0]           send_beat;

  // HEAD CONTROL
  // The second beat of the head command may still be in the ingress register. It is
  // written at this edge without fail, so the first quarter can leave now.
  // A full FIFO takes a new first beat into the head's entry once quarter 1 has left.
  // Its second beat comes at the earliest with the edge that reads quarter 3, which
  // still sees the old data. The count reaches DEPTH + 1 for that cycle.
  assign head_ready   = used != '0 && (complete[read_index] || write_second);
  assign start        = !sending && head_ready && (credits != 2'd0 || credit_returned);
  assign finish       = sending && quarter == 2'd3;
  assign room         = used != COUNT_WIDTH'(DEPTH) || (sending && quarter[1]);
  assign send_quarter = sending ? quarter : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      open_index  <= '0;
      read_index  <= '0;
      used        <= '0;
      complete    <= '0;
      sending     <= 1'b0;
      quarter     <= 2'd0;
    end else begin
      used <= used + COUNT_WIDTH'(write_first) - COUNT_WIDTH'(finish);

      if (write_first) begin
        write_index           <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
        open_index            <= write_index;
        complete[write_index] <= 1'b0;
      end

      if (write_second) begin
        complete[open_index] <= 1'b1;
      end

      if (start) begin
        sending <= 1'b1;
        quarter <= 2'd1;
      end else if (sending) begin
        sending <= !finish;
        quarter <= quarter + 2'd1;
      end

      if (finish) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end
  end

  // COMMAND CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits         <= 2'd2;
    end else begin
      credit_returned <= cmd_credit;
      credits         <= credits + 2'(credit_returned) - 2'(start);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         first_clock;
    logic         second_clock;
    logic [255:0] first_data;
    logic [63:0]  first_tag;
    logic [5:0]   first_set;
    logic [5:0]   first_class;
    logic [5:0]   first_offset;
    logic         first_epoch;
    logic [255:0] second_data;

    eat_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (write_first && write_index == INDEX_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_data   <= beat;
      first_tag    <= tag;
      first_set    <= set;
      first_class  <= class_index;
      first_offset <= offset;
      first_epoch  <= epoch;
    end

    assign first_beat[entry]   = first_data;
    assign tag_store[entry]    = first_tag;
    assign set_store[entry]    = first_set;
    assign class_store[entry]  = first_class;
    assign offset_store[entry] = first_offset;
    assign epoch_store[entry]  = first_epoch;

    eat_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (write_second && open_index == INDEX_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (second_clock)
    );

    always_ff @(posedge second_clock) begin
      second_data <= beat;
    end

    assign second_beat[entry] = second_data;
  end

  // TOP TO SLICE REGISTER
  assign send_beat = send_quarter[1] ? second_beat[read_index] : first_beat[read_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_first <= 1'b0;
    end else begin
      cmd_valid <= start || sending;
      cmd_first <= start;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data   <= send_quarter[0] ? send_beat[255:128] : send_beat[127:0];
    cmd_tag    <= tag_store[read_index];
    cmd_set    <= set_store[read_index];
    cmd_class  <= class_store[read_index];
    cmd_offset <= offset_store[read_index];
    cmd_epoch  <= epoch_store[read_index];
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
      assert (!(write_first && !room))
        else $error("ingress FIFO written without room");
      assert (!(credits == 2'd2 && credit_returned))
        else $error("command credit returned beyond two");
    end
  end

endmodule
