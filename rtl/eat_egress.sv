// Egress merge of the four slices' results into the east port.
module eat_egress (
  input  logic              clk,
  input  logic              reset,
  input  logic              apb_reset,
  input  logic              scan_en,

  // commands entering and dropped, per slice
  input  logic [3:0]        arrive,
  input  logic [3:0]        drop,

  // merge buffers
  input  logic [3:0]        ready,
  input  logic [3:0][255:0] first_beat,
  input  logic [3:0][255:0] second_beat,
  input  logic [3:0][51:6]  address,
  input  logic [3:0]        epoch,
  output logic [3:0]        release_head,

  // east port
  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_last,
  output logic [255:0]      out_data,
  output logic [51:0]       out_addr,

  // accounting
  output logic              done,
  output logic              done_epoch
);

  // ARBITER
  logic       second_owed;       // first beat written, second not yet
  logic [1:0] owed_slice;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_valid;
  logic [1:0] source;
  logic       write_first;
  logic       write_second;
  logic       write;
  logic       stage_free;

  // The slice with the most commands in the block goes first, so that a backlog left by
  // a long walk spreads over all slices instead of staying with one. At exactly line rate
  // nothing else would drain it. A ready slice passed over four times joins the first
  // choice, so none waits for more than seven grants.
  logic [3:0]      arrived;
  logic [3:0]      dropped;
  logic [3:0][6:0] in_block;  // commands of each slice between ingress and egress
  logic [3:0]      leading;
  logic [3:0][2:0] passes;
  logic [3:0]      preferred;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived  <= '0;
      dropped  <= '0;
      in_block <= '0;
      leading  <= '0;
    end else begin
      arrived <= arrive;
      dropped <= drop;
      for (int slice = 0; slice < 4; slice++) begin
        in_block[slice] <= in_block[slice] + 7'(arrived[slice]) - 7'(release_head[slice]) - 7'(dropped[slice]);
        leading[slice]  <= 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (in_block[other] > in_block[slice]) begin
            leading[slice] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      passes <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (write_first && grant == 2'(slice)) begin
          passes[slice] <= 3'd0;
        end else if (write_first && ready[slice] && !passes[slice][2]) begin
          passes[slice] <= passes[slice] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      preferred[slice] = ready[slice] && (leading[slice] || passes[slice][2]);
    end
  end

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && preferred[2'(last_grant + 2'(step))]) begin
        grant       = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && ready[2'(last_grant + 2'(step))]) begin
        grant       = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
  end

  // A second beat is written even in a core reset, because its first beat may already be
  // taken and the receiver must see the command whole.
  assign write_second = second_owed && stage_free;
  assign write_first  = !second_owed && stage_free && grant_valid && !reset;
  assign write        = write_first || write_second;
  assign source       = second_owed ? owed_slice : grant;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      release_head[slice] = write_second && owed_slice == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_owed <= 1'b0;
      last_grant  <= 2'd3;
    end else if (write_first) begin
      second_owed <= 1'b1;
      owed_slice  <= grant;
      last_grant  <= grant;
    end else if (write_second) begin
      second_owed <= 1'b0;
    end
  end

  // OUTPUT STAGE
  // out_ready goes to one flop. The stage learns that a beat was taken one cycle later
  // and then shows the other entry, so the output is a two-way select driven by flops.
  logic [1:0]   entry_valid;
  logic [1:0]   entry_last;
  logic [1:0]   entry_counted;
  logic [1:0]   entry_epoch;
  logic [255:0] entry_data [2];
  logic [51:6]  entry_addr [2];
  logic         read_pointer;
  logic         write_pointer;
  logic         ready_sampled;
  logic         shown;
  logic         consumed;
  logic         head;
  logic         head_first;
  logic [1:0]   next_valid;
  logic [1:0]   next_last;
  logic [1:0]   owed;
  logic [1:0]   kept;

  assign consumed   = ready_sampled && shown;
  assign head       = read_pointer ^ consumed;
  assign stage_free = !entry_valid[write_pointer] || (consumed && read_pointer == write_pointer);

  assign out_valid  = entry_valid[head];
  assign out_last   = entry_last[head];
  assign out_data   = entry_data[head];
  assign out_addr   = {entry_addr[head], 6'd0};

  always_ff @(posedge clk) begin
    ready_sampled <= out_ready;
  end

  // Entry state after this edge's take and write, before any reset.
  always_comb begin
    next_valid = entry_valid;
    next_last  = entry_last;
    if (consumed) begin
      next_valid[read_pointer] = 1'b0;
    end
    if (write) begin
      next_valid[write_pointer] = 1'b1;
      next_last[write_pointer]  = write_second;
    end
  end

  // In a core reset only a second beat whose first beat was taken survives. The beat
  // behind a shown first beat is kept for one more cycle, until the sampled ready tells
  // whether that first beat was taken.
  assign head_first = entry_valid[head] && !entry_last[head];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      if (1'(entry) == head) begin
        owed[entry] = next_last[entry];
      end else begin
        owed[entry] = next_last[entry] && head_first;
      end
    end
  end

  assign kept = next_valid & owed;

  always_ff @(posedge clk) begin
    if (reset && apb_reset) begin
      entry_valid   <= '0;
      entry_last    <= '0;
      entry_counted <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      shown         <= 1'b0;
    end else begin
      shown        <= out_valid;
      read_pointer <= head;

      if (write) begin
        entry_last[write_pointer]    <= write_second;
        entry_epoch[write_pointer]   <= epoch[source];
        entry_counted[write_pointer] <= 1'b1;
      end

      // At most one beat is kept, so the write pointer is set to follow it.
      if (reset) begin
        entry_valid   <= kept;
        entry_counted <= '0;
        write_pointer <= head ^ kept[head];
      end else begin
        entry_valid   <= next_valid;
        write_pointer <= write_pointer ^ write;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [51:6]  addr;

    eat_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= second_owed ? second_beat[owed_slice] : first_beat[grant];
      addr <= address[source];
    end

    assign entry_data[entry] = data;
    assign entry_addr[entry] = addr;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= consumed && entry_last[read_pointer] && entry_counted[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    done_epoch <= entry_epoch[read_pointer];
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
      assert (!(write_second && !(entry_valid[head] && !entry_last[head])))
        else $error("second beat written behind a beat other than its first");
      assert (!(entry_valid == 2'b00 && read_pointer != write_pointer))
        else $error("empty output stage with pointers apart");
    end
  end

endmodule
