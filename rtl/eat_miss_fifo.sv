// Miss requests of one slice, two deep to match its miss credits.
module eat_miss_fifo #(
  parameter logic [1:0] SLICE = 2'd0,
  parameter int ENTRY_BITS = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // slice side
  input  logic                  miss_valid,
  input  logic [ENTRY_BITS-1:0] miss_entry,
  input  logic [63:0]           miss_tag,
  input  logic [5:0]            miss_set,
  output logic                  miss_credit,

  // walk queue side
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [63:0]           head_tag,
  output logic [7:0]            head_page,         // VPN[7:0]
  output logic [7:0]            head_cache_set,
  input  logic                  pop
);

  import eat_hash_pkg::*;

  logic                  request_valid;
  logic [ENTRY_BITS-1:0] request_entry;
  logic [63:0]           request_tag;
  logic [5:0]            request_set;
  logic [7:0]            request_page;
  logic [7:0]            request_cache_set;

  logic [ENTRY_BITS-1:0] entry_store     [2];
  logic [63:0]           tag_store       [2];
  logic [7:0]            page_store      [2];
  logic [7:0]            cache_set_store [2];
  logic [1:0]            used;
  logic                  read_index;
  logic                  write_index;

  // SLICE TO TOP REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_entry <= miss_entry;
    request_tag   <= miss_tag;
    request_set   <= miss_set;
  end

  // PAGE AND WALK-CACHE SET
  // VPN[7:0] follows from the slice and set that the page key was hashed to.
  assign request_page      = {request_set ^ fold6(78'(request_tag)), SLICE ^ fold2(request_tag)};
  assign request_cache_set = request_page ^ fold8(request_tag);

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      used        <= 2'd0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
      miss_credit <= 1'b0;
    end else begin
      used        <= used + 2'(request_valid) - 2'(pop);
      miss_credit <= pop;
      if (request_valid) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_index;
    logic [63:0]           tag;
    logic [7:0]            page;
    logic [7:0]            cache_set;

    eat_clock_gate u_gate (
      .clk       (clk),
      .enable    (request_valid && write_index == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_index <= request_entry;
      tag         <= request_tag;
      page        <= request_page;
      cache_set   <= request_cache_set;
    end

    assign entry_store[entry]     = entry_index;
    assign tag_store[entry]       = tag;
    assign page_store[entry]      = page;
    assign cache_set_store[entry] = cache_set;
  end

  assign head_valid     = used != 2'd0;
  assign head_entry     = entry_store[read_index];
  assign head_tag       = tag_store[read_index];
  assign head_page      = page_store[read_index];
  assign head_cache_set = cache_set_store[read_index];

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
      assert (!(request_valid && used == 2'd2 && !pop))
        else $error("miss request beyond two credits");
    end
  end

endmodule
