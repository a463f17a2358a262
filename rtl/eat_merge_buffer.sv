// Result buffer of one slice, two commands of four quarters each.
module eat_merge_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // slice side
  input  logic         res_valid,
  input  logic         res_first,
  input  logic [127:0] res_data,
  input  logic [51:6]  res_addr,
  input  logic         res_epoch,
  output logic         res_credit,

  // egress side
  output logic         ready,
  output logic [255:0] first_beat,
  output logic [255:0] second_beat,
  output logic [51:6]  address,
  output logic         epoch,
  input  logic         release_head
);

  logic         result_valid;
  logic         result_first;
  logic [127:0] result_data;
  logic [51:6]  result_addr;
  logic         result_epoch;

  logic [127:0] quarter_store [2][4];
  logic [51:6]  address_store [2];
  logic         epoch_store   [2];
  logic [2:0]   held      [2];
  logic [2:0]   next_held [2];
  logic         head;
  logic         next_head;
  logic         write_slot;
  logic [1:0]   write_quarter;

  // SLICE TO TOP REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      result_valid <= res_valid;
      result_first <= res_first;
    end
  end

  always_ff @(posedge clk) begin
    result_data  <= res_data;
    result_addr  <= res_addr;
    result_epoch <= res_epoch;
  end

  // SLOT CONTROL
  // The fourth quarter may arrive in the cycle that its command leaves. Readiness of the
  // next head command is registered to keep it off the egress arbitration path.
  assign write_quarter = held[write_slot][1:0];

  always_comb begin
    next_held = held;
    next_head = head;
    if (result_valid) begin
      next_held[write_slot] = held[write_slot] + 3'd1;
    end
    if (release_head) begin
      next_held[head] = 3'd0;
      next_head       = !head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held[0]    <= 3'd0;
      held[1]    <= 3'd0;
      head       <= 1'b0;
      write_slot <= 1'b0;
      ready      <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      held       <= next_held;
      head       <= next_head;
      ready      <= next_held[next_head] >= 3'd2;
      res_credit <= release_head;
      if (result_valid && write_quarter == 2'd3) begin
        write_slot <= !write_slot;
      end
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic         quarter_clock;
      logic [127:0] data;

      eat_clock_gate u_gate (
        .clk       (clk),
        .enable    (result_valid && write_slot == 1'(slot) && write_quarter == 2'(quarter)),
        .scan_en   (scan_en),
        .gated_clk (quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        data <= result_data;
      end

      assign quarter_store[slot][quarter] = data;

      if (quarter == 0) begin : g_side
        logic [51:6] addr;
        logic        epoch_bit;

        always_ff @(posedge quarter_clock) begin
          addr      <= result_addr;
          epoch_bit <= result_epoch;
        end

        assign address_store[slot] = addr;
        assign epoch_store[slot]   = epoch_bit;
      end
    end
  end

  // HEAD COMMAND
  // Quarters arrive on consecutive cycles, so once two are held the third is in the result
  // register and the fourth follows in the next cycle. Until the fourth is held it is
  // taken straight from the result register.
  assign first_beat  = {quarter_store[head][1], quarter_store[head][0]};
  assign second_beat = {(held[head] == 3'd4) ? quarter_store[head][3] : result_data,
                        quarter_store[head][2]};
  assign address     = address_store[head];
  assign epoch       = epoch_store[head];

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
      assert (!(result_valid && result_first != (write_quarter == 2'd0)))
        else $error("result quarter out of order");
      assert (!(held[write_slot] != 3'd0 && held[write_slot] != 3'd4 && !result_valid))
        else $error("result quarters not on consecutive cycles");
      assert (!(result_valid && held[write_slot] == 3'd4))
        else $error("result written into a full slot");
    end
  end

endmodule
