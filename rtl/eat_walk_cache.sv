// Walk cache of 256 sets by two ways, tags and translations in two SRAMs.
module eat_walk_cache (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        invalidate,

  // lookup
  input  logic        read,
  input  logic [7:0]  read_set,
  input  logic [63:0] key,
  output logic        hit,
  output logic [63:0] hit_translation,

  // fill of the registered row
  input  logic        fill,
  input  logic [63:0] fill_translation
);

  logic [1:0]   valid_bits [256];
  logic [255:0] replace_way;

  logic         write;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] tag_write_row;
  logic [127:0] data_write_row;
  logic [127:0] tag_read_data;
  logic [127:0] data_read_data;

  logic         read_taken;
  logic [7:0]   read_taken_set;
  logic [1:0]   read_taken_valid;
  logic         read_taken_replace;

  logic [7:0]   row_set;
  logic [1:0]   row_valid;
  logic         row_replace;
  logic [127:0] tag_row;
  logic [127:0] data_row;
  logic         row_clock;

  logic [1:0]   way_hit;
  logic         fill_way;
  logic         write_pending;
  logic         write_way;

  // MACROS
  // A fill reads its row, compares in the cycle after the registered read and writes the
  // merged row back one cycle later. An invalidation in that cycle cancels the write.
  assign write        = write_pending && !invalidate;
  assign sram_enable  = read || write;
  assign sram_address = write ? row_set : read_set;

  eat_sram_256x128 u_tags (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write),
    .address    (sram_address),
    .write_data (tag_write_row),
    .read_data  (tag_read_data)
  );

  eat_sram_256x128 u_translations (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write),
    .address    (sram_address),
    .write_data (data_write_row),
    .read_data  (data_read_data)
  );

  // ROW STATE AT READ
  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_taken_set     <= read_set;
    read_taken_valid   <= valid_bits[read_set];
    read_taken_replace <= replace_way[read_set];
  end

  // REGISTERED ROW
  eat_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_set     <= read_taken_set;
    row_valid   <= read_taken_valid;
    row_replace <= read_taken_replace;
    tag_row     <= tag_read_data;
    data_row    <= data_read_data;
  end

  // COMPARE
  assign way_hit[0]      = row_valid[0] && tag_row[63:0] == key;
  assign way_hit[1]      = row_valid[1] && tag_row[127:64] == key;
  assign hit             = |way_hit;
  assign hit_translation = way_hit[1] ? data_row[127:64] : data_row[63:0];

  // FILL WAY
  // The way that holds the key, else an invalid way, else the replacement way.
  assign fill_way = way_hit[1]    ? 1'b1 :
                    way_hit[0]    ? 1'b0 :
                    !row_valid[0] ? 1'b0 :
                    !row_valid[1] ? 1'b1 :
                                    row_replace;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fill;
    end
  end

  always_ff @(posedge clk) begin
    write_way <= fill_way;
  end

  assign tag_write_row  = write_way ? {key, tag_row[63:0]} : {tag_row[127:64], key};
  assign data_write_row = write_way ? {fill_translation, data_row[63:0]}
                                    : {data_row[127:64], fill_translation};

  // VALID AND REPLACEMENT
  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      for (int index = 0; index < 256; index++) begin
        valid_bits[index] <= 2'b00;
      end
    end else if (write) begin
      valid_bits[row_set][write_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_way <= '0;
    end else if (write) begin
      replace_way[row_set] <= !write_way;
    end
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
      assert (!(read && write_pending))
        else $error("walk cache read in the cycle of a fill write");
    end
  end

endmodule
