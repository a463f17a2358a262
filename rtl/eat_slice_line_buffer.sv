// Line buffer holding the payloads of stalled commands, four rows a slot.
module eat_slice_line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_start,
  input  logic [5:0]   write_slot,
  input  logic [127:0] drain_data,

  input  logic         read_start,
  input  logic [5:0]   read_slot,

  output logic         port_free,
  output logic         read_valid,
  output logic [1:0]   read_quarter,
  output logic [127:0] read_data
);

  // SEQUENCERS
  logic [5:0] write_row_slot;
  logic [1:0] write_quarter;
  logic [2:0] write_count;
  logic [5:0] read_row_slot;
  logic [1:0] read_row_quarter;
  logic [2:0] read_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row_slot <= 6'd0;
      write_quarter <= 2'd0;
      write_count <= 3'd0;
    end else if (write_start) begin
      write_row_slot <= write_slot;
      write_quarter <= 2'd0;
      write_count <= 3'd4;
    end else if (write_count != 3'd0) begin
      write_quarter <= write_quarter + 2'd1;
      write_count <= write_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row_slot <= 6'd0;
      read_row_quarter <= 2'd0;
      read_count <= 3'd0;
    end else if (read_start) begin
      read_row_slot <= read_slot;
      read_row_quarter <= 2'd0;
      read_count <= 3'd4;
    end else if (read_count != 3'd0) begin
      read_row_quarter <= read_row_quarter + 2'd1;
      read_count <= read_count - 3'd1;
    end
  end

  // A new transfer may start once the current one has its last row left.
  assign port_free = (write_count <= 3'd1) & (read_count <= 3'd1);

  // SRAM
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read;

  assign sram_write = write_count != 3'd0;
  assign sram_enable = sram_write | (read_count != 3'd0);
  assign sram_address = sram_write ? {write_row_slot, write_quarter} : {read_row_slot, read_row_quarter};

  eat_sram_256x128 u_rows (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (drain_data),
    .read_data  (sram_read)
  );

  // READ REGISTER
  logic       read_issued;
  logic [1:0] read_issued_quarter;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= ~sram_write & (read_count != 3'd0);
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_quarter <= read_row_quarter;
    read_quarter <= read_issued_quarter;
  end

  eat_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read;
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
      assert (!(write_start && !port_free));
      assert (!(read_start && !port_free));
      assert (!(write_start && read_start));
      assert (!(write_count != 3'd0 && read_count != 3'd0));
    end
  end

endmodule
