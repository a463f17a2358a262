`timescale 1ns/1ps

module eat_tb;
  import eat_tb_pkg::*;

  // CLOCKS

  real  period_ns = 1.0;
  logic clk = 0;
  logic pclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk edges fall at 3.3 ns plus multiples of 5 ns, never on a clk edge
  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST

  logic         rst_n = 0;
  logic         presetn = 0;
  logic         in_valid = 0;
  logic         in_ready;
  logic         in_last = 0;
  logic [255:0] in_data = '0;
  logic [95:0]  in_hdr = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic         out_last;
  logic [255:0] out_data;
  logic [51:0]  out_addr;
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [63:0]  walk_req_data;
  logic         walk_rsp_valid;
  logic         walk_rsp_ready;
  logic [127:0] walk_rsp_data;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  eat_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_hdr         (in_hdr),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_addr       (out_addr),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_data  (walk_req_data),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_data  (walk_rsp_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  eat_tb_iommu u_iommu (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_data  (walk_req_data),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_data  (walk_rsp_data)
  );

  eat_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  eat_tb_scoreboard sb (
    .clk       (clk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_hdr    (in_hdr),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_addr  (out_addr)
  );

  int unsigned errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0t ERROR: %s", $time, text);
  endfunction

  // INGRESS DRIVER

  request_t    send_queue [$];
  command_t    current;
  bit          current_valid = 0;
  bit          current_second = 0;
  int unsigned beat_gap_percent = 0;  // commands with idle cycles between their beats
  int unsigned beat_gap = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (current_second) begin
        current_valid = 0;
        current_second = 0;
      end else begin
        current_second = 1;
        if (beat_gap_percent != 0 && below(100) < beat_gap_percent)
          beat_gap = 1 + below(3);
      end
    end
    if (!rst_n && current_second) begin
      current_valid = 0;
      current_second = 0;
      beat_gap = 0;
    end
  end

  always @(negedge clk) begin
    if (!current_valid && send_queue.size() != 0) begin
      if (send_queue[0].gap != 0) begin
        send_queue[0].gap--;
      end else begin
        current = make_command(send_queue.pop_front());
        current_valid = 1;
        current_second = 0;
      end
    end
    in_valid = current_valid && beat_gap == 0;
    if (current_valid) begin
      in_data = current_second ? current.second : current.first;
      in_hdr = current_second ? ~current.header : current.header;
      in_last = current_second ^ (current_second ? current.bad_second : current.bad_first);
    end

    // junk between the beats, which nothing may take
    if (current_valid && current_second && beat_gap != 0) begin
      in_data = random256();
      in_hdr = {random32(), random32(), random32()};
      beat_gap--;
    end
  end

  function automatic bit driver_idle();
    return send_queue.size() == 0 && !current_valid;
  endfunction

  function automatic int unsigned send(page_t page, logic [5:0] offset, int unsigned gap = 0);
    request_t request;
    request = new_request(page, offset, gap);
    send_queue.push_back(request);
    return request.serial;
  endfunction

  // EGRESS READY

  int unsigned out_ready_percent = 100;
  bit          out_ready_low = 0;
  bit          stop_after_first = 0;   // lower out_ready once a first beat is taken
  bit          stop_before_first = 0;  // lower out_ready while no second beat is owed

  always @(negedge clk) begin
    if (stop_after_first && sb.out_second) begin
      stop_after_first = 0;
      out_ready_low = 1;
    end
    if (stop_before_first && !sb.out_second) begin
      stop_before_first = 0;
      out_ready_low = 1;
    end
    if (!sb.enabled || out_ready_low)
      out_ready = 0;
    else if (stop_after_first)
      out_ready = 1;
    else
      out_ready = below(100) < out_ready_percent;
  end

  // PORT CHECKS

  bit          checking = 0;
  int unsigned core_low = 0;
  int unsigned preset_low = 0;
  int unsigned ingress_stalls = 0;  // cycles with a beat offered and refused

  // Edges with scan_en high don't count towards the core reset. In the scan netlist they shift every chain, the
  // registered reset tree among them, so the reset values come back only five edges after scan_en falls.
  always @(posedge clk) begin
    core_low = (rst_n || scan_en) ? 0 : core_low + 1;
    if (rst_n && in_valid && !in_ready)
      ingress_stalls++;
    if (checking) begin
      if ($isunknown({in_ready, out_valid, walk_req_valid, walk_rsp_ready}))
        fail("unknown value on a core control output");
      if (out_valid === 1'b1 && $isunknown({out_last, out_addr, out_data}))
        fail("unknown value on egress with out_valid high");
      if (walk_req_valid === 1'b1 && $isunknown(walk_req_data))
        fail("unknown value on walk_req_data with walk_req_valid high");
      if (core_low >= 6 && (in_ready !== 1'b0 || walk_req_valid !== 1'b0 || walk_rsp_ready !== 1'b0))
        fail("in_ready, walk_req_valid or walk_rsp_ready high during core reset");
    end
  end

  always @(posedge pclk) begin
    preset_low = presetn ? 0 : preset_low + 1;
    if (checking) begin
      if ($isunknown({pready, pslverr}))
        fail("unknown value on pready or pslverr");
      if (pready === 1'b1 && $isunknown(prdata))
        fail("unknown value on prdata with pready high");
      if (preset_low >= 5 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
        fail("pready, pslverr or prdata not low during APB reset");
    end
  end

  // Commands that miss together share one walk. Only commands from before an invalidation may need a
  // second walk of the same page.
  always @(u_iommu.duplicates) begin
    if (u_iommu.duplicates != 0 && !u_iommu.invalidating &&
        !sb.page_waiting_since(u_iommu.duplicate_page, u_iommu.invalidate_done))
      fail($sformatf("second walk for page %h while one is in flight and no invalidation separates them",
                     u_iommu.duplicate_page));
  end

  // WAITS

  task automatic cycles(int unsigned count);
    repeat (count)
      @(negedge clk);
  endtask

  // Waits until every command has left or is known dropped, then settles the scoreboard.
  bit          drain_request = 0;
  int unsigned drain_limit = 0;
  int unsigned drain_quiet = 0;
  int unsigned drain_waited = 0;

  always @(negedge clk) begin
    if (drain_request) begin
      drain_waited++;
      if (driver_idle() && u_iommu.in_flight() == 0 && !sb.out_second && sb.waiting() == 0 &&
          cycle > sb.last_out_beat + 60 && cycle > sb.last_in_beat + 100 && cycle > u_iommu.last_activity + 60)
        drain_quiet++;
      else
        drain_quiet = 0;
      if (drain_waited >= drain_limit)
        fail($sformatf("drain timed out: %0d commands still to leave, %0d walks at the IOMMU, driver idle %0d",
                       sb.waiting(), u_iommu.in_flight(), driver_idle()));
      if (drain_quiet >= 10 || drain_waited >= drain_limit) begin
        sb.settle();
        drain_request = 0;
      end
    end
  end

  task automatic drain(int unsigned limit = 30000);
    drain_limit = limit;
    drain_quiet = 0;
    drain_waited = 0;
    drain_request = 1;
    wait (!drain_request);
  endtask

  task automatic wait_walks(page_t page, int unsigned count, int unsigned limit, string what);
    int unsigned waited;
    waited = 0;
    while (u_iommu.walks_for(page) < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_iommu.walks_for(page) < count)
      fail($sformatf("%s: page %h has %0d walks, expected %0d", what, page, u_iommu.walks_for(page), count));
  endtask

  // REGISTERS

  int unsigned expected_generation = 0;
  longint      invalidate_started = -1;

  task automatic write_register(logic [11:0] address, logic [31:0] value, output bit slave_error);
    logic [31:0] read_data;
    bit          aborted;
    u_apb.transfer(1, address, value, read_data, slave_error, aborted);
    if (aborted)
      fail($sformatf("write to %h was not completed", address));
    else if (slave_error)
      fail($sformatf("write to %h gave pslverr", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, output bit slave_error);
    bit aborted;
    u_apb.transfer(0, address, '0, value, slave_error, aborted);
    if (aborted)
      fail($sformatf("read of %h was not completed", address));
  endtask

  // Every completed read of INV_STATUS with BUSY clear, whoever made it.
  always @(u_apb.completed) begin
    if (!u_apb.last_write && u_apb.last_address == REG_INV_STATUS && !u_apb.last_aborted &&
        !u_apb.last_error && u_apb.last_data[0] == 1'b0 && sb.waiting_since(invalidate_started))
      fail("INV_STATUS.BUSY read 0 while a command accepted before the invalidation was still inside");
  end

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    bit          slave_error;
    read_register(address, value, slave_error);
    if (slave_error)
      fail($sformatf("read of register %h gave pslverr", address));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic expect_busy(string what);
    logic [31:0] value;
    bit          slave_error;
    read_register(REG_INV_STATUS, value, slave_error);
    if (slave_error || value[0] != 1'b1)
      fail($sformatf("INV_STATUS.BUSY is 0 while %s", what));
  endtask

  // Reads INV_STATUS back to back while set, each read judged by the BUSY check above.
  bit status_polling = 0;

  always begin
    logic [31:0] value;
    bit          slave_error;
    wait (status_polling);
    read_register(REG_INV_STATUS, value, slave_error);
  end

  task automatic invalidate(bit by_pasid);
    bit slave_error;
    take_floor_snapshot();
    invalidate_started = cycle;
    u_iommu.invalidating = 1;
    write_register(REG_INVALIDATE, by_pasid ? 32'd2 : 32'd1, slave_error);
    u_iommu.invalidating = 0;
    u_iommu.invalidate_done = cycle;
    apply_floor_snapshot();
    expected_generation = (expected_generation + 1) % 256;
  endtask

  task automatic check_registers();
    expect_register(REG_FAULT_COUNT, sb.drops_since_reset);
    expect_register(REG_ERROR_COUNT, {16'(sb.framing_since_reset), 16'(u_iommu.bogus_taken)});
    expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF01);
  endtask

  // Bookkeeping of a core reset, called as rst_n falls.
  function automatic void core_reset_taken();
    expected_generation = 0;
    invalidate_started = -1;
  endfunction

  task automatic core_reset_assert();
    @(negedge clk);
    #0.2;
    rst_n = 0;
    core_reset_taken();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.2;
    rst_n = 1;
  endtask

  // Edges from rst_n rising to in_ready high, with the driver holding a command.
  task automatic time_reset_exit(string what);
    int unsigned edges;
    edges = 0;
    while (in_ready !== 1'b1 && edges < 40) begin
      @(posedge clk);
      edges++;
    end
    if (edges > 10)
      fail($sformatf("%s: in_ready rose %0d edges after rst_n", what, edges));
  endtask

  // PAGE CHOICE
  // Pages that must stay cached are chosen so that no slice set holds more than four of them and no walk-cache
  // set more than two.

  int unsigned slice_set_use [256];
  int unsigned walk_set_use [256];

  function automatic bit fits(page_t page);
    return slice_set_use[{slice_of(page), set_of(page)}] < 4 && walk_set_use[walk_set_of(page)] < 2;
  endfunction

  function automatic void claim(page_t page);
    slice_set_use[{slice_of(page), set_of(page)}]++;
    walk_set_use[walk_set_of(page)]++;
  endfunction

  function automatic page_t cached_page(int slice = -1);
    page_t page;
    do
      page = random_page();
    while (!fits(page) || (slice >= 0 && slice_of(page) != slice[1:0]));
    claim(page);
    return page;
  endfunction

  // A page with a random key in the given slice and set.
  function automatic page_t page_at(int slice, int set);
    page_t       page;
    logic [63:0] key;
    page = random_page();
    key = page_key(page);
    page.vpn[1:0] = slice[1:0] ^ fold2(key);
    page.vpn[7:2] = set[5:0] ^ fold6({14'b0, key});
    return page;
  endfunction

  // The offset that puts a portal of the page into the given class.
  function automatic logic [5:0] offset_for(page_t page, logic [5:0] klass);
    return klass ^ class_of(page, 6'd0);
  endfunction

  task automatic warm(page_t pages [$]);
    foreach (pages[i])
      void'(send(pages[i], 6'(below(64))));
    drain();
  endtask

  function automatic real rate(int unsigned first_serial, int unsigned last_serial, int unsigned count);
    return real'(sb.header_at[last_serial] - sb.header_at[first_serial]) / real'(count - 1);
  endfunction

  // Rates are judged as printed, to two decimals, because random portals at line rate lose an occasional
  // cycle in the ingress FIFOs even at the specified depth.
  function automatic int unsigned hundredths(real value);
    return $rtoi(value * 100.0 + 0.5);
  endfunction

  // Random traffic over a pool, used around resets.
  task automatic traffic(page_t pages [$], int unsigned count, int unsigned max_gap);
    for (int i = 0; i < count; i++)
      void'(send(pages[below(pages.size())], 6'(below(64)), below(max_gap + 1)));
  endtask

  task automatic arrange_owed_beat(string what);
    int unsigned waited;
    waited = 0;
    out_ready_low = 0;
    stop_after_first = 1;
    while (!out_ready_low && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!out_ready_low)
      fail($sformatf("%s: no egress beat to hold", what));
    @(negedge clk);
    if (!sb.out_second || out_valid !== 1'b1)
      fail($sformatf("%s: second beat is not owed", what));
  endtask

  // WORKLOAD
  // +commands=N lengthens the measured part of the run, so that it gives the sustained rate once the ingress
  // FIFOs' backlogs have built up; the default is the short run from empty FIFOs.
  int unsigned workload_commands = 2400;

  task automatic test_workload();
    page_t       pages [$];
    int unsigned first;
    int unsigned last;
    int unsigned walks_before;
    int unsigned count;
    real         measured;
    // sixteen pages in each slice, so that every command picks a slice at random with equal odds
    for (int i = 0; i < 64; i++)
      pages.push_back(cached_page(i % 4));
    u_iommu.latency_min = 20;
    u_iommu.latency_max = 80;
    warm(pages);
    if (u_iommu.walks != 64)
      fail($sformatf("warm-up of 64 pages took %0d walks", u_iommu.walks));
    walks_before = u_iommu.walks;

    for (int i = 0; i < 64; i++)
      void'(send(pages[below(64)], 6'(below(64))));
    count = workload_commands;
    if (count < 2)
      fail($sformatf("a workload of %0d commands gives no rate", count));
    for (int i = 0; i < count; i++) begin
      last = send(pages[below(64)], 6'(below(64)));
      if (i == 0)
        first = last;
    end
    // The commands are queued for the driver, so a longer run gets the drain's time for its own length as well.
    drain(count > 2400 ? 30000 + 4 * count : 30000);

    measured = rate(first, last, count);
    $display("FIGURE cycles_per_command %0.2f", measured);
    $display("NOTE %0d commands at %0.5f cycles per command", count, measured);
    if (hundredths(measured) > 200)
      fail($sformatf("workload ran at %0.3f cycles per command, above 2.00", measured));
    if (u_iommu.walks != walks_before)
      fail($sformatf("hits on cached pages caused %0d walks", u_iommu.walks - walks_before));
    check_registers();
  endtask

  // LATENCY

  task automatic test_latency();
    page_t       pages [$];
    int unsigned serials [$];
    int unsigned worst;
    int unsigned best;
    int unsigned walks_before;
    for (int i = 0; i < 16; i++)
      pages.push_back(cached_page(i % 4));
    warm(pages);
    walks_before = u_iommu.walks;
    for (int i = 0; i < 64; i++)
      serials.push_back(send(pages[i % 16], 6'(below(64)), 40));
    drain();
    worst = 0;
    best = 1000;
    foreach (serials[i]) begin
      if (!sb.has_left(serials[i]))
        continue;
      if (sb.latency[serials[i]] > worst)
        worst = sb.latency[serials[i]];
      if (sb.latency[serials[i]] < best)
        best = sb.latency[serials[i]];
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    $display("NOTE hit latency from %0d to %0d cycles over %0d hits", best, worst, serials.size());
    if (worst > 12)
      fail($sformatf("hit latency %0d cycles, above 12", worst));
    if (u_iommu.walks != walks_before)
      fail("hits on cached pages caused walks");
    check_registers();
  endtask

  // ALL WAYS OF A SET

  task automatic fill_pages(page_t pages [$], int unsigned spacing);
    foreach (pages[i]) begin
      u_iommu.page_hold[pages[i]] = 1;
      void'(send(pages[i], 6'(below(64))));
    end
    foreach (pages[i])
      wait_walks(pages[i], 1, 2000, "fill of a slice set");
    foreach (pages[i]) begin
      u_iommu.release_page(pages[i]);
      repeat (spacing)
        @(negedge clk);
    end
    drain();
  endtask

  task automatic test_ways();
    int unsigned spacing [6] = '{0, 1, 2, 3, 4, 6};  // cycles between held responses

    u_iommu.latency_min = 20;
    u_iommu.latency_max = 20;
    foreach (spacing[round]) begin
      int          slice;
      int          set;
      page_t       group [$];
      page_t       page;
      logic [7:0]  walk_set;
      int unsigned walks;
      int unsigned serials [$];
      int unsigned slow;

      // six pages in one slice set, in pairs that fill both ways of three walk-cache sets
      slice = round % 4;
      set = below(64);
      for (int pair = 0; pair < 3; pair++) begin
        do
          page = page_at(slice, set);
        while (walk_set_use[walk_set_of(page)] != 0);
        claim(page);
        group.push_back(page);
        walk_set = walk_set_of(page);
        do
          page = page_at(slice, set);
        while (walk_set_of(page) != walk_set);
        claim(page);
        group.push_back(page);
      end

      // four fills answered close together, then hits on all four ways
      walks = u_iommu.walks;
      fill_pages(group[0:3], spacing[round]);
      if (u_iommu.walks != walks + 4)
        fail($sformatf("four new pages took %0d walks", u_iommu.walks - walks));
      walks = u_iommu.walks;
      for (int pass = 0; pass < 3; pass++)
        for (int i = 0; i < 4; i++)
          void'(send(group[i], 6'(below(64)), (pass == 1) ? 9 : 0));
      drain();
      if (u_iommu.walks != walks)
        fail($sformatf("slice %0d set %0d kept fewer than four pages: %0d walks on hits", slice, set,
                       u_iommu.walks - walks));

      // two more pages evict from the slice, and the walk cache must answer for them
      walks = u_iommu.walks;
      fill_pages(group[4:5], spacing[round]);
      if (u_iommu.walks != walks + 2)
        fail($sformatf("two new pages took %0d walks", u_iommu.walks - walks));
      walks = u_iommu.walks;
      for (int pass = 0; pass < 4; pass++)
        for (int i = 0; i < 6; i++)
          serials.push_back(send(group[(i + pass) % 6], 6'(below(64)), (pass % 2 == 1) ? 30 : pass));
      drain();
      if (u_iommu.walks != walks)
        fail($sformatf("walk cache kept fewer than two ways per set: %0d walks", u_iommu.walks - walks));

      // Six pages cannot all stay in four ways, so some commands must be answered by the walk cache. If none
      // is, the pages did not share a set and the hashes differ from the bench's.
      slow = 0;
      foreach (serials[i])
        if (sb.has_left(serials[i]) && sb.latency[serials[i]] > 14)
          slow++;
      if (slow < 2)
        fail($sformatf("pages hashed to slice %0d set %0d did not evict each other", slice, set));
    end
    check_registers();

    replacement_order();
    check_registers();
  endtask

  // Pages fill one fresh set of each slice one at a time. Each takes the lowest invalid way, else the way
  // under the set's pointer, which then advances. An invalidation leaves the pointer where it is, so the
  // refill after it evicts from that way on. After every fill the pages the set must hold are answered by
  // the slice without a walk.
  task automatic replacement_order();
    for (int slice = 0; slice < 4; slice++) begin
      page_t       ways [4];
      page_t       page;
      int          set;
      int          filled;
      int          pointer;
      int unsigned serials [$];
      do
        set = below(64);
      while (slice_set_use[{2'(slice), 6'(set)}] != 0);
      slice_set_use[{2'(slice), 6'(set)}] = 4;
      filled = 0;
      pointer = 0;
      for (int fill = 0; fill < 14; fill++) begin
        if (fill == 9) begin
          invalidate(0);
          filled = 0;
        end
        do
          page = page_at(slice, set);
        while (walk_set_use[walk_set_of(page)] != 0);
        walk_set_use[walk_set_of(page)] = 1;
        void'(send(page, 6'(below(64))));
        drain();
        if (filled < 4) begin
          ways[filled] = page;
          filled++;
        end else begin
          ways[pointer] = page;
          pointer = (pointer + 1) % 4;
        end

        serials.delete();
        for (int way = 0; way < filled; way++)
          serials.push_back(send(ways[way], 6'(below(64)), 30));
        drain();
        foreach (serials[way])
          if (!sb.has_left(serials[way]) || sb.latency[serials[way]] > 14)
            fail($sformatf("slice %0d set %0d lost the page of way %0d after fill %0d", slice, set, way, fill));
      end
    end
  endtask

  // HOT CLASS PER SLICE ACROSS A LONG WALK

  task automatic test_hot_class();
    page_t       hot [4];
    logic [5:0]  offset [4];
    int unsigned serials [4][$];
    int unsigned tail [$];
    int unsigned serial;
    int unsigned baseline;
    int unsigned worst;
    int unsigned limit;
    int unsigned count;
    for (int s = 0; s < 4; s++) begin
      hot[s] = cached_page(s);
      offset[s] = below(64);
    end
    for (int s = 1; s < 4; s++)
      void'(send(hot[s], offset[s]));
    drain();
    serial = send(hot[1], offset[1], 40);
    drain();
    baseline = sb.latency[serial];

    u_iommu.page_latency[hot[0]] = 400;
    count = 1600;
    for (int i = 0; i < count; i++) begin
      serial = send(hot[i % 4], offset[i % 4]);
      serials[i % 4].push_back(serial);
      tail.push_back(serial);
    end
    drain(60000);

    // the replayed class must end up as fast as the classes that only ever hit, under the same traffic
    limit = baseline;
    for (int s = 3; s >= 0; s--) begin
      worst = 0;
      for (int i = serials[s].size() - 40; i < serials[s].size(); i++)
        if (sb.has_left(serials[s][i]) && sb.latency[serials[s][i]] > worst)
          worst = sb.latency[serials[s][i]];
      $display("NOTE hot class of slice %0d: first command %0d cycles, last 40 commands at most %0d cycles", s,
               sb.latency[serials[s][0]], worst);
      if (s != 0 && worst > limit)
        limit = worst;
    end
    if (worst > limit)
      fail($sformatf("hot class latency %0d cycles after the replay, %0d for classes that only hit", worst, limit));
    if (hundredths(rate(tail[count - 400], tail[count - 1], 400)) > 200)
      fail($sformatf("after the replay the stream ran at %0.3f cycles per command",
                     rate(tail[count - 400], tail[count - 1], 400)));
    check_registers();
  endtask

  // STALLED HITS AND SHARED VIRTUAL PAGES

  task automatic test_stalled();
    for (int round = 0; round < 2; round++) begin
      page_t       missing;
      page_t       others [$];
      logic [5:0]  klass;
      logic [5:0]  miss_offset;
      int          slice;
      slice = 1 + round * 2;
      missing = cached_page(slice);
      for (int i = 0; i < 3; i++)
        others.push_back(cached_page(slice));
      warm(others);
      miss_offset = below(64);
      klass = class_of(missing, miss_offset);
      u_iommu.page_latency[missing] = 150;

      // hits of one class queue behind the miss, a hit of another class passes it
      void'(send(others[0], offset_for(others[0], klass)));
      void'(send(missing, miss_offset));
      for (int i = 0; i < 12; i++) begin
        if (i % 4 == 3)
          void'(send(others[2], offset_for(others[2], klass + 6'd1)));
        else
          void'(send(others[i % 2], offset_for(others[i % 2], klass)));
        if (i == 6)
          void'(send(missing, offset_for(missing, klass)));
      end
      drain();
    end
    check_registers();

    begin
      page_t       guests [$];
      page_t       page;
      logic [35:0] vpn;
      int unsigned first;
      int unsigned last;
      int unsigned walks;
      int unsigned count;
      real         measured;
      vpn = {random32(), random32()};
      for (int i = 0; i < 2000 && guests.size() < 48; i++) begin
        page = random_page();
        page.vpn = vpn;
        if (fits(page) && slice_of(page) == guests.size() % 4) begin
          claim(page);
          guests.push_back(page);
        end
      end
      warm(guests);
      walks = u_iommu.walks;
      count = 800;
      for (int i = 0; i < count; i++) begin
        last = send(guests[below(guests.size())], 6'(below(64)));
        if (i == 0)
          first = last;
      end
      drain();
      measured = rate(first, last, count);
      $display("NOTE %0d guests on one virtual page ran at %0.3f cycles per command", guests.size(), measured);
      if (hundredths(measured) > 200)
        fail($sformatf("guests on one virtual page ran at %0.3f cycles per command, above 2.00", measured));
      if (u_iommu.walks != walks)
        fail("guests on one virtual page did not stay cached");
    end
    check_registers();

    full_line_buffers();
    check_registers();
    for (int round = 0; round < 4; round++)
      crowded_line_buffers(round % 2);
    check_registers();
    fill_burst();
    check_registers();
    class_per_slot();
    check_registers();
    fill_queue_backlog();
    check_registers();
    pages_of_one_key();
    check_registers();
  endtask

  // Every slice takes the same number of commands on held walks before the input stops: its 64
  // line-buffer slots and the eight commands that queue ahead of them between ingress and the line buffer.
  // Seven walks hold one command each and the eighth, in the middle, holds the rest. That one is answered first, so its commands replay while two misses on new pages wait for
  // an entry, which frees only once the last of them has left.
  task automatic full_line_buffers();
    for (int slice = 0; slice < 4; slice++) begin
      page_t       held [$];
      page_t       fresh [$];
      int unsigned accepted;
      for (int i = 0; i < 8; i++) begin
        held.push_back(page_at(slice, below(64)));
        u_iommu.page_hold[held[i]] = 1;
      end
      for (int i = 0; i < 2; i++)
        fresh.push_back(page_at(slice, below(64)));
      accepted = sb.accepted_count;
      for (int i = 0; i < 3; i++)
        void'(send(held[i], 6'(below(64))));
      for (int i = 0; i < 20; i++)
        void'(send(held[3], 6'(below(64))));
      for (int i = 4; i < 8; i++)
        void'(send(held[i], 6'(below(64))));
      for (int i = 0; i < 67; i++)
        void'(send(held[3], 6'(below(64))));
      cycles(600);
      if (sb.accepted_count - accepted != 72)
        fail($sformatf("slice %0d took %0d commands on held walks, expected 64 slots and 8 queued ahead",
                       slice, sb.accepted_count - accepted));
      u_iommu.release_page(held[3]);
      foreach (fresh[i])
        void'(send(fresh[i], 6'(below(64))));
      cycles(500);
      foreach (held[i])
        u_iommu.release_page(held[i]);
      drain();
    end
  endtask

  // Stalled traffic over every slot of every slice: many classes at once, several held walks per slice,
  // some of them faulted, and hits of the same classes. The walks are answered one at a time in random
  // order while new commands keep arriving, with an invalidation halfway if asked.
  task automatic crowded_line_buffers(bit invalidating);
    page_t       held [4][$];
    page_t       cached [4][$];
    page_t       pages [4][$];
    logic [5:0]  classes [4][$];
    page_t       page;
    longint      started;

    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 2; i++)
        cached[slice].push_back(cached_page(slice));
      warm(cached[slice]);
      for (int i = 0; i < 5; i++) begin
        page = page_at(slice, below(64));
        case (below(6))
          0: set_fault(page, FAULT_BIT);
          1: set_fault(page, FAULT_WRITE);
          default: ;
        endcase
        u_iommu.page_hold[page] = 1;
        held[slice].push_back(page);
        pages[slice].push_back(page);
      end
      foreach (cached[slice][i])
        pages[slice].push_back(cached[slice][i]);
      for (int i = 0; i < 16; i++)
        classes[slice].push_back(6'(below(64)));
    end

    for (int i = 0; i < 360; i++) begin
      int slice = i % 4;
      page = (below(3) == 0) ? cached[slice][below(2)] : held[slice][below(5)];
      void'(send(page, offset_for(page, classes[slice][below(16)])));
    end
    cycles(800);

    started = cycle;
    while (cycle - started < 20000) begin
      int candidates [$];
      int slice;
      int index;
      candidates.delete();
      for (int s = 0; s < 4; s++)
        foreach (held[s][i])
          if (u_iommu.walking(held[s][i]))
            candidates.push_back(s * 8 + i);
      if (candidates.size() == 0) begin
        if (held[0].size() + held[1].size() + held[2].size() + held[3].size() == 0)
          break;
        cycles(10);
        continue;
      end
      if (invalidating && held[0].size() + held[1].size() + held[2].size() + held[3].size() <= 10) begin
        for (int i = 0; i < 3; i++) begin
          int other = below(4);
          remap(pages[other][below(7)]);
        end
        invalidate(0);
        invalidating = 0;
      end
      index = candidates[below(candidates.size())];
      slice = index / 8;
      u_iommu.release_page(held[slice][index % 8]);
      held[slice].delete(index % 8);
      for (int i = 0; i < 6; i++) begin
        int other = below(4);
        page = pages[other][below(7)];
        void'(send(page, offset_for(page, classes[other][below(16)]), below(3)));
      end
      cycles(below(40));
    end
    if (cycle - started >= 20000)
      fail("held walks of the crowded line buffers never all reached the IOMMU");
    foreach (held[s])
      foreach (held[s][i])
        u_iommu.release_page(held[s][i]);
    drain(40000);
  endtask

  // Two bursts of eight walks into the same eight fresh sets of a slice, answered back to back, queue
  // their cache writes behind each other. The second burst is answered under a stream of hits in the
  // slice, so its fill reads compete with lookups. Every page must then hit in the slice.
  task automatic fill_burst();
    for (int slice = 0; slice < 4; slice++) begin
      page_t       hot [$];
      page_t       burst [$];
      page_t       page;
      int unsigned sets [$];
      int unsigned serials [$];
      int unsigned set;
      for (int i = 0; i < 4; i++)
        hot.push_back(cached_page(slice));
      warm(hot);
      while (sets.size() < 8) begin
        set = below(64);
        if (slice_set_use[{2'(slice), 6'(set)}] == 0) begin
          slice_set_use[{2'(slice), 6'(set)}] = 4;
          sets.push_back(set);
        end
      end

      for (int round = 0; round < 2; round++) begin
        burst.delete();
        foreach (sets[i]) begin
          do
            page = page_at(slice, sets[i]);
          while (walk_set_use[walk_set_of(page)] >= 2);
          walk_set_use[walk_set_of(page)]++;
          burst.push_back(page);
          u_iommu.page_hold[page] = 1;
          void'(send(page, 6'(below(64))));
        end
        foreach (burst[i])
          wait_walks(burst[i], 1, 2000, "burst of fills");
        if (round == 1)
          for (int i = 0; i < 60; i++)
            void'(send(hot[i % 4], 6'(below(64))));
        foreach (burst[i])
          u_iommu.release_page(burst[i]);
        drain();
        foreach (burst[i])
          hot.push_back(burst[i]);
      end

      foreach (hot[i])
        serials.push_back(send(hot[i], 6'(below(64)), 30));
      drain();
      foreach (serials[i])
        if (!sb.has_left(serials[i]) || sb.latency[serials[i]] > 14)
          fail($sformatf("page %0d of the fill bursts in slice %0d was not kept by the slice", i, slice));
    end
  endtask

  // Each slot of a slice's line buffer holds the only command of its own class, so every slot heads its
  // class and ends it. The slice writes the lowest free slot, so slots 0 to 55 wait on page A, 56 on B, 57
  // on C and 58 to 63 on D. D is answered first and C alone after it, which leaves the round-robin pick
  // above slot 57, so the pick must find it from the bottom of the slot range past a busy slot 56 that
  // waits. The second round starts with every class's tail at its own slot. A hit in each of the 64
  // classes afterwards must leave at once, which shows that no class was left looking stalled. Two slices
  // run side by side, because their eight walks take every walk slot.
  task automatic class_per_slot();
    for (int pair = 0; pair < 2; pair++) begin
      int          slices [2];
      page_t       cached [$];
      int unsigned serials [2][$];
      slices = '{2 * pair, 2 * pair + 1};
      foreach (slices[j])
        cached.push_back(cached_page(slices[j]));
      warm(cached);

      for (int round = 0; round < 2; round++) begin
        page_t       held [2][4];
        page_t       page;
        int unsigned accepted;
        int          set;
        foreach (held[j, i]) begin
          do
            set = below(64);
          while (set == int'(set_of(cached[j])));
          held[j][i] = page_at(slices[j], set);
          u_iommu.page_hold[held[j][i]] = 1;
        end

        // one command a slot, in slot order
        accepted = sb.accepted_count;
        for (int slot = 0; slot < 64; slot++)
          foreach (slices[j]) begin
            page = held[j][(slot < 56) ? 0 : (slot < 58) ? slot - 55 : 3];
            void'(send(page, offset_for(page, 6'(slot))));
          end
        foreach (held[j, i])
          wait_walks(held[j][i], 1, 2000, "walk of a page that holds line-buffer slots");
        cycles(60);
        if (sb.accepted_count - accepted != 128)
          fail($sformatf("slices %0d and %0d took %0d of 128 commands in 64 classes each", slices[0], slices[1],
                         sb.accepted_count - accepted));

        // D, then C alone, then A and B
        foreach (slices[j])
          u_iommu.release_page(held[j][3]);
        cycles(80);
        foreach (slices[j])
          u_iommu.release_page(held[j][2]);
        cycles(40);
        foreach (held[j, i])
          u_iommu.release_page(held[j][i]);
        drain();
      end

      // a hit in every class
      for (int klass = 0; klass < 64; klass++)
        foreach (slices[j])
          serials[j].push_back(send(cached[j], offset_for(cached[j], 6'(klass))));
      drain();
      foreach (serials[j, klass])
        if (!sb.has_left(serials[j][klass]))
          fail($sformatf("hit in class %0d of slice %0d after one class a slot never left", klass, slices[j]));
        else if (sb.latency[serials[j][klass]] > 14)
          fail($sformatf("hit in class %0d of slice %0d after one class a slot took %0d cycles", klass,
                         slices[j], sb.latency[serials[j][klass]]));
    end
  endtask

  // Answers that reach one slice on nearby cycles queue their cache writes behind each other. Four pages
  // of a set are pushed out of the slice by four later pages of the set and stay in the walk cache. Their
  // misses wait while eight held walks take every walk slot, four of the walks for pages of the same slice,
  // and are answered by the walk cache between the held responses once those are released. The slice must
  // then hold all eight pages, and eight new pages must get all eight miss-table entries at once, so that
  // no entry was kept by a lost cache write.
  task automatic fill_queue_backlog();
    u_iommu.latency_min = 4;
    u_iommu.latency_max = 4;
    for (int slice = 0; slice < 4; slice++) begin
      page_t       evicted [$];
      page_t       evicting [$];
      page_t       held [$];
      page_t       fresh [$];
      int unsigned serials [$];
      int unsigned walks;
      int          set;

      // four pages of one set pushed out by four more
      do
        set = below(64);
      while (slice_set_use[{2'(slice), 6'(set)}] != 0);
      for (int i = 0; i < 4; i++)
        evicted.push_back(walk_cached_page(slice, set));
      for (int i = 0; i < 4; i++)
        evicting.push_back(walk_cached_page(slice, set));
      slice_set_use[{2'(slice), 6'(set)}] = 4;
      foreach (evicted[i])
        void'(send(evicted[i], 6'(below(64))));
      foreach (evicted[i])
        wait_walks(evicted[i], 1, 500, "walk of a page to be evicted");
      cycles(40);
      foreach (evicting[i])
        void'(send(evicting[i], 6'(below(64))));

      // every walk slot held, then the misses
      for (int i = 0; i < 4; i++)
        held.push_back(cached_page(slice));
      for (int i = 0; i < 4; i++)
        held.push_back(page_at((slice + 1 + i % 3) % 4, below(64)));
      foreach (held[i]) begin
        u_iommu.page_hold[held[i]] = 1;
        void'(send(held[i], 6'(below(64))));
      end
      foreach (held[i])
        wait_walks(held[i], 1, 500, "walk holding a slot");
      cycles(10);
      foreach (evicted[i])
        void'(send(evicted[i], 6'(below(64))));
      cycles(30);
      foreach (held[i])
        u_iommu.release_page(held[i]);
      cycles(120);

      // every page of the slice hit
      walks = u_iommu.walks;
      foreach (evicted[i])
        serials.push_back(send(evicted[i], 6'(below(64)), 2));
      for (int i = 0; i < 4; i++)
        serials.push_back(send(held[i], 6'(below(64)), 2));
      cycles(60);
      foreach (serials[i])
        if (!sb.has_left(serials[i]) || sb.latency[serials[i]] > 14)
          fail($sformatf("%s page %0d of slice %0d was not written to the slice by its queued fill",
                         (i < 4) ? "walk-cache" : "walked", i % 4, slice));
      if (u_iommu.walks != walks)
        fail($sformatf("pages filled together in slice %0d took %0d walks on their hits", slice,
                       u_iommu.walks - walks));

      // all eight entries free
      for (int i = 0; i < 8; i++) begin
        fresh.push_back(page_at(slice, below(64)));
        u_iommu.page_hold[fresh[i]] = 1;
        void'(send(fresh[i], 6'(below(64))));
      end
      foreach (fresh[i])
        wait_walks(fresh[i], 1, 500, "new page after queued fills");
      foreach (fresh[i])
        u_iommu.release_page(fresh[i]);
      cycles(60);
    end
    drain();
  endtask

  // PAGES OF ONE KEY
  // K leaves out VPN[7:0], so two pages whose VPNs differ only in VPN[7:2] share K and slice and differ in set.
  // Page B arrives while page A's entry is open, waiting on A's held walk or translated behind a held blocker of its
  // class. A miss of B must walk for B's own VPN, and a stalled hit of B must not walk. Every command must leave with
  // its own page's PPN and host PASID, and in rounds 16 to 23 the fault of A's walk may drop A's commands only.

  function automatic page_t same_key_page(page_t page, logic [5:0] delta);
    page_t other;
    other = page;
    other.vpn[7:2] = page.vpn[7:2] ^ delta;
    return other;
  endfunction

  // Compares what the command left with against the page's translation in force, and names page A's too.
  task automatic expect_page_translation(int unsigned serial, page_t page, page_t other, string what);
    translation_t own;
    translation_t theirs;
    own = translation_of(page, version_of(page));
    theirs = translation_of(other, version_of(other));
    if (!sb.has_left(serial)) begin
      fail($sformatf("%s: command %0d to page %h never left", what, serial, page));
    end else if (sb.address_of[serial][51:12] != own.ppn || sb.host_pasid_of[serial] != own.host_pasid) begin
      fail($sformatf("%s: command %0d to page %h left with PPN %h host PASID %h, its own are PPN %h host PASID %h (page %h has PPN %h host PASID %h)",
                     what, serial, page, sb.address_of[serial][51:12], sb.host_pasid_of[serial], own.ppn,
                     own.host_pasid, other, theirs.ppn, theirs.host_pasid));
    end
  endtask

  task automatic pages_of_one_key();
    string       failed_rounds;
    int unsigned checked;
    int unsigned failures;
    failed_rounds = "";
    checked = 0;
    failures = 0;
    for (int round = 0; round < 24; round++) begin
      int unsigned errors_before;
      page_t       a;
      page_t       b;
      page_t       blocker;
      logic [5:0]  delta;
      logic [5:0]  klass;
      logic [5:0]  b_class;
      int          slice;
      int          mode;      // 0 B misses, A waiting; 1 B misses, A translated; 2 and 3 B a stalled hit
      int          set;
      bit          same;      // B in A's class
      bit          faulty;    // A's walk faults
      int unsigned tries;
      int unsigned serial_a [$];
      int unsigned serial_b [$];
      longint      started;
      string       what;
      string       arrival;
      string       entry_state;
      string       answer;

      errors_before = errors + sb.errors + u_iommu.errors;
      if (round < 16) begin
        mode = round % 4;
        slice = (round + round / 4) % 4;
        same = (round / 4) % 2;
        faulty = 0;
      end else begin
        mode = 2 * (round % 2);
        slice = (round / 2) % 4;
        same = (round / 4) % 2;
        faulty = 1;
      end

      // the pair, fixed in round 0 and else VPN[7:2] of a random page flipped
      if (round == 0) begin
        a.rid = 16'h717b;
        a.pasid = 20'h2c8b3;
        a.vpn = 36'h1b5e0b244;
        b = a;
        b.vpn = 36'h1b5e0b2ac;
        slice = 3;
        claim(a);
        claim(b);
        if (set_of(a) != 6'd53 || set_of(b) != 6'd15)
          fail($sformatf("pages of one key: the bench's hashes put the fixed pair in sets %0d and %0d",
                         set_of(a), set_of(b)));
      end else begin
        a = cached_page(slice);
        tries = 0;
        do begin
          delta = 6'(1 + below(63));
          b = same_key_page(a, delta);
          tries++;
        end while (!fits(b) && tries < 200);
        claim(b);
      end
      if (page_key(a) != page_key(b) || slice_of(a) != slice_of(b) || slice_of(a) != 2'(slice) ||
          set_of(a) == set_of(b))
        fail($sformatf("pages of one key: pages %h and %h are not of one K and slice in two sets", a, b));
      if (translation_of(a, 0) == translation_of(b, 0))
        fail("pages of one key: the IOMMU model maps both pages alike");
      arrival = (mode < 2) ? "misses" : "is a stalled hit";
      entry_state = (mode % 2 == 0) ? "A's walk is held" : "A's entry is translated";
      answer = faulty ? ", A's walk faults" : "";
      what = $sformatf("pages of one key, round %0d (slice %0d, sets %0d and %0d, B %s while %s%s)", round, slice,
                       set_of(a), set_of(b), arrival, entry_state, answer);
      if (faulty)
        set_fault(a, FAULT_BIT);

      // B cached for the stalled hits
      if (mode >= 2) begin
        void'(send(b, 6'(below(64))));
        drain();
        if (u_iommu.walks_for(b) != 1)
          fail($sformatf("%s: warming page B took %0d walks", what, u_iommu.walks_for(b)));
      end

      // a blocker holds class klass behind a walk, except in the rounds where A's walk alone is held
      klass = (round == 0) ? class_of(a, 6'd0) : 6'(below(64));
      if (mode != 0) begin
        do
          set = below(64);
        while (set == int'(set_of(a)) || set == int'(set_of(b)));
        blocker = page_at(slice, set);
        hold_walk(blocker, klass, {what, ": blocking walk"});
      end

      // A opens its entry
      started = cycle;
      if (mode % 2 == 0) begin
        u_iommu.page_hold[a] = 1;
        serial_a.push_back(send(a, (round == 0) ? 6'd0 : offset_for(a, (mode == 2 && !same) ? klass + 6'd1 : klass)));
        wait_walks(a, 1, 500, {what, ": walk of page A"});
        cycles(14);
      end else begin
        u_iommu.page_latency[a] = 4;
        serial_a.push_back(send(a, offset_for(a, klass)));
        wait_walks(a, 1, 500, {what, ": walk of page A"});
        cycles(30);
        if (u_iommu.walking(a))
          fail($sformatf("%s: page A's walk was not answered", what));
      end

      // B arrives, and a second command to each page follows once B is in
      if (mode < 2) begin
        b_class = same ? klass : klass + 6'(1 + below(63));
        u_iommu.page_hold[b] = 1;
        serial_b.push_back(send(b, (round == 0) ? 6'd0 : offset_for(b, b_class)));
        wait_walks(b, 1, 300, {what, ": no walk request for page B"});
        serial_a.push_back(send(a, 6'(below(64))));
        serial_b.push_back(send(b, offset_for(b, b_class)));
        cycles(20);
        if (u_iommu.walks_for(a) != 1 || u_iommu.walks_for(b) != 1)
          fail($sformatf("%s: pages A and B took %0d and %0d walks, expected one each", what,
                         u_iommu.walks_for(a), u_iommu.walks_for(b)));
        u_iommu.release_page(b);
      end else begin
        serial_b.push_back(send(b, offset_for(b, klass)));
        cycles(30);
        if (u_iommu.walks_for(b) != 1)
          fail($sformatf("%s: the stalled hit of page B walked", what));
      end

      // A's answer, in round 0 at cycle 130 of the round, then the blocker's
      while (cycle < started + 130)
        @(negedge clk);
      u_iommu.release_page(a);
      cycles(30);
      if (mode != 0)
        u_iommu.release_page(blocker);
      drain(3000);

      foreach (serial_b[i])
        expect_page_translation(serial_b[i], b, a, what);
      foreach (serial_a[i])
        if (faulty) begin
          if (sb.has_left(serial_a[i]))
            fail($sformatf("%s: command %0d to the faulted page A left", what, serial_a[i]));
        end else begin
          expect_page_translation(serial_a[i], a, b, what);
        end
      checked += serial_a.size() + serial_b.size();
      if (errors + sb.errors + u_iommu.errors != errors_before) begin
        failed_rounds = $sformatf("%s %0d", failed_rounds, round);
        failures++;
      end
    end
    if (failures != 0)
      failed_rounds = {" (rounds", failed_rounds, ")"};
    $display("NOTE pages of one key: 24 pairs, %0d commands checked, %0d rounds failed%s", checked, failures,
             failed_rounds);
  endtask

  // INVALIDATION

  task automatic test_invalidate();
    page_t       page;
    page_t       background;
    page_t       single [$];
    logic [5:0]  offset;
    logic [31:0] value;
    bit          slave_error;
    int unsigned walks;

    // invalidation swept over the window between a response and its fills
    background = cached_page();
    u_iommu.latency_min = 4;
    u_iommu.latency_max = 4;
    for (int delay = 0; delay < 72; delay++) begin
      page = page_at(slice_of(background), below(64));
      offset = below(64);
      u_iommu.page_hold[page] = 1;
      walks = u_iommu.walks_for(page);
      void'(send(page, offset));
      wait_walks(page, walks + 1, 500, "sweep");
      remap(page);
      if (delay % 2 == 1)
        for (int i = 0; i < 40; i++)
          void'(send(background, 6'(below(64))));
      fork
        invalidate(0);
        begin
          wait (u_apb.in_access);
          repeat (delay)
            @(negedge clk);
          u_iommu.release_page(page);
        end
      join
      drain();
      walks = u_iommu.walks_for(page);
      void'(send(page, offset));
      drain();
      if (u_iommu.walks_for(page) != walks + 1)
        fail($sformatf("response released %0d cycles into the invalidation was cached", delay));
    end
    check_registers();

    // the same for walk-cache answers: five pages in four ways, each alone in its walk-cache set, so that a
    // burst of commands to them misses in the slice and is answered by the walk cache
    begin
      page_t group [$];
      int    slice;
      int    set;
      slice = below(4);
      set = below(64);
      for (int i = 0; i < 5; i++) begin
        do
          page = page_at(slice, set);
        while (walk_set_use[walk_set_of(page)] != 0);
        claim(page);
        group.push_back(page);
      end
      u_iommu.latency_min = 10;
      u_iommu.latency_max = 10;
      // The burst leads the APB write by up to 40 cycles, so that its walk-cache answers meet the pulse.
      for (int delay = -40; delay < 20; delay++) begin
        foreach (group[i])
          void'(send(group[i], 6'(below(64)), 20));
        drain();
        foreach (group[i])
          remap(group[i]);
        fork
          begin
            if (delay < 0)
              cycles(-delay);
            invalidate(0);
          end
          begin
            if (delay >= 0) begin
              wait (u_apb.in_access);
              cycles(delay);
            end
            for (int pass = 0; pass < 2; pass++)
              foreach (group[i])
                void'(send(group[i], 6'(below(64))));
          end
        join
        drain();
        foreach (group[i])
          void'(send(group[i], 6'(below(64)), 20));
        drain();
      end
    end
    check_registers();

    // invalidation by PASID under traffic
    begin
      page_t       target [$];
      page_t       other [$];
      page_t       all [$];
      logic [19:0] pasid;
      int unsigned walks_before [$];
      pasid = random32();
      for (int i = 0; i < 3; i++) begin
        page = cached_page();
        page.pasid = pasid;
        while (!fits(page)) begin
          page = random_page();
          page.pasid = pasid;
        end
        claim(page);
        target.push_back(page);
        other.push_back(cached_page());
      end
      all = {target, other};
      u_iommu.latency_min = 20;
      u_iommu.latency_max = 60;
      warm(all);
      write_register(REG_INV_PASID, {12'hFFF, pasid}, slave_error);
      expect_register(REG_INV_PASID, {12'b0, pasid});
      foreach (target[i]) begin
        walks_before.push_back(u_iommu.walks_for(target[i]));
        remap(target[i]);
      end
      for (int i = 0; i < 200; i++)
        void'(send(all[below(6)], 6'(below(64))));
      cycles(30);
      invalidate(1);
      drain();
      foreach (target[i]) begin
        void'(send(target[i], 6'(below(64))));
        drain();
        if (u_iommu.walks_for(target[i]) <= walks_before[i])
          fail($sformatf("page %h of the invalidated PASID was not walked again", target[i]));
      end
    end
    check_registers();

    // a command after the invalidation must not join a walk that started before it
    for (int round = 0; round < 2; round++) begin
      int unsigned first;
      int unsigned second;
      page = random_page();
      offset = below(64);
      u_iommu.page_hold[page] = 1;
      first = send(page, offset);
      wait_walks(page, 1, 500, "old walk");
      remap(page);
      invalidate(0);
      second = send(page, offset);
      wait_walks(page, 2, 500, "command accepted after the invalidation joined an older walk");
      for (int i = 0; i < 8 && round == 1; i++)
        @(negedge clk);
      u_iommu.release_page(page);
      drain();
      if (!sb.has_left(first) || !sb.has_left(second))
        fail("commands around an invalidation did not leave");
      else if (sb.version_used[second] != version_of(page))
        fail("command accepted after the invalidation used the revoked translation");
    end

    old_and_new_walks();

    // the same for a stalled hit, whose entry holds a translation
    begin
      page_t       blocker;
      page_t       stalled;
      logic [5:0]  klass;
      int unsigned late;
      int          slice;
      slice = below(4);
      blocker = cached_page(slice);
      stalled = cached_page(slice);
      single.push_back(stalled);
      warm(single);
      offset = below(64);
      klass = class_of(blocker, offset);
      u_iommu.page_hold[blocker] = 1;
      void'(send(blocker, offset));
      wait_walks(blocker, 1, 500, "blocking walk");
      void'(send(stalled, offset_for(stalled, klass)));
      cycles(30);
      walks = u_iommu.walks_for(stalled);
      remap(stalled);
      invalidate(0);
      late = send(stalled, offset_for(stalled, klass));
      wait_walks(stalled, walks + 1, 500, "command after the invalidation joined a translated entry");
      u_iommu.release_page(blocker);
      drain();
      if (!sb.has_left(late) || sb.version_used[late] != version_of(stalled))
        fail("stalled hit after the invalidation used the revoked translation");
    end
    check_registers();

    // BUSY holds while an older command waits for its walk
    begin
      page_t       waiting_page;
      page_t       pages [$];
      waiting_page = random_page();
      u_iommu.page_hold[waiting_page] = 1;
      void'(send(waiting_page, 6'(below(64))));
      wait_walks(waiting_page, 1, 500, "walk held across an invalidation");
      invalidate(0);
      read_register(REG_INV_STATUS, value, slave_error);
      if (value[0] != 1'b1)
        fail("INV_STATUS.BUSY is 0 while a command accepted before the invalidation waits for its walk");
      if (value[15:8] != expected_generation[7:0])
        fail($sformatf("INV_STATUS.GENERATION is %0d, expected %0d", value[15:8], expected_generation));
      u_iommu.release_page(waiting_page);
      drain();
      expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF01);

      // and while older commands are held at egress
      for (int i = 0; i < 4; i++)
        pages.push_back(cached_page());
      warm(pages);
      out_ready_low = 1;
      for (int i = 0; i < 12; i++)
        void'(send(pages[i % 4], 6'(below(64))));
      cycles(60);
      invalidate(0);
      read_register(REG_INV_STATUS, value, slave_error);
      if (value[0] != 1'b1)
        fail("INV_STATUS.BUSY is 0 while commands accepted before the invalidation wait at egress");
      out_ready_low = 0;
      drain();
      expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF01);
    end
    check_registers();

    answered_entry();
    queued_write_entry();
    entry_opened_in_pulse();
    check_registers();
    every_way_invalidated();
    check_registers();
  endtask

  // New pages fill all four ways of every slice set and then both ways of every walk-cache set. After a
  // remap and an invalidation every page must walk again and carry its new translation, so each valid
  // bit of both caches must have cleared.
  task automatic every_way_invalidated();
    page_t       pages [$];
    page_t       page;
    logic [63:0] key;
    int unsigned walks;
    for (int slice = 0; slice < 4; slice++)
      for (int set = 0; set < 64; set++)
        for (int way = 0; way < 4; way++)
          pages.push_back(page_at(slice, set));
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 2; way++) begin
        page = random_page();
        key = page_key(page);
        page.vpn[7:0] = 8'(set) ^ fold8(key);
        pages.push_back(page);
      end
    warm(pages);
    foreach (pages[i])
      remap(pages[i]);
    invalidate(0);

    // walk-cache pages first, so that they meet their old rows
    walks = u_iommu.walks;
    for (int i = pages.size() - 1; i >= 0; i--)
      void'(send(pages[i], 6'(below(64))));
    drain();
    if (u_iommu.walks != walks + pages.size())
      fail($sformatf("%0d pages took %0d walks after an invalidation", pages.size(), u_iommu.walks - walks));
  endtask

  // Holds a page's walk with one command in the given class, for a command to join behind it.
  task automatic hold_walk(page_t page, logic [5:0] klass, string what);
    u_iommu.page_hold[page] = 1;
    void'(send(page, offset_for(page, klass)));
    wait_walks(page, u_iommu.walks_for(page) + 1, 500, what);
  endtask

  // Commands A and B share the entry of page P, which the walk answers while a blocked walk ahead of them
  // in their class keeps both in the line buffer. Command C of another class, accepted after an
  // invalidation, must open an entry of its own and walk.
  task automatic answered_entry();
    u_iommu.latency_min = 4;
    u_iommu.latency_max = 4;
    for (int round = 0; round < 4; round++) begin
      page_t       blocker;
      page_t       page;
      logic [5:0]  klass;
      int unsigned older [2];
      int unsigned late;
      blocker = page_at(round, below(64));
      page = page_at(round, below(64));
      klass = below(64);
      hold_walk(blocker, klass, "blocking walk");
      u_iommu.page_hold[page] = 1;
      older[0] = send(page, offset_for(page, klass));
      older[1] = send(page, offset_for(page, klass));
      wait_walks(page, 1, 500, "shared walk");
      cycles(30);
      if (u_iommu.walks_for(page) != 1)
        fail("two commands to one page that missed together did not share a walk");
      u_iommu.release_page(page);
      cycles(30);

      remap(page);
      invalidate(0);
      late = send(page, offset_for(page, klass + 6'd1));
      wait_walks(page, 2, 500, "command after the invalidation joined an answered entry");
      u_iommu.release_page(blocker);
      drain();
      if (!sb.has_left(older[0]) || !sb.has_left(older[1]) || !sb.has_left(late))
        fail("commands on an answered entry across an invalidation did not leave");
      else if (sb.version_used[late] != version_of(page))
        fail("command accepted after the invalidation left with the translation of an answered older entry");
    end
  endtask

  // The same with A and B free to leave. Seven answers for other pages of the slice arrive just ahead of
  // P's, and the invalidation is swept from before P's answer, through P's cache write, to after A and B
  // have left. C, accepted after the write, must walk.
  task automatic queued_write_entry();
    u_iommu.reorder = 0;
    for (int delay = -24; delay < 40; delay++) begin
      page_t       page;
      page_t       ahead [$];
      page_t       background;
      logic [5:0]  klass;
      int unsigned late;
      int          slice;
      slice = (delay + 24) % 4;
      klass = below(64);
      page = page_at(slice, below(64));
      background = page_at(slice, below(64));
      void'(send(background, 6'(below(64))));
      drain();

      // P is requested last and answered last
      for (int i = 0; i < 7; i++) begin
        ahead.push_back(page_at(slice, below(64)));
        u_iommu.page_hold[ahead[i]] = 1;
        void'(send(ahead[i], offset_for(ahead[i], klass + 6'd1)));
      end
      u_iommu.page_hold[page] = 1;
      void'(send(page, offset_for(page, klass)));
      void'(send(page, offset_for(page, klass)));
      foreach (ahead[i])
        wait_walks(ahead[i], 1, 500, "walk ahead of the shared entry");
      wait_walks(page, 1, 500, "walk of the shared entry");
      cycles(10);
      remap(page);

      // hits on odd rounds take lookup cycles from the fills
      fork
        begin
          if (delay > 0)
            cycles(delay);
          invalidate(0);
        end
        begin
          if (delay < 0) begin
            wait (u_apb.in_access);
            cycles(-delay);
          end
          foreach (ahead[i])
            u_iommu.release_page(ahead[i]);
          u_iommu.release_page(page);
          for (int i = 0; i < 16 && delay % 2 != 0; i++)
            void'(send(background, 6'(below(64))));
        end
      join
      late = send(page, offset_for(page, klass + 6'd2));
      drain();
      if (u_iommu.walks_for(page) != 2)
        fail($sformatf("page answered %0d cycles from the invalidation: %0d walks, expected 2", delay,
                       u_iommu.walks_for(page)));
      if (!sb.has_left(late) || sb.version_used[late] != version_of(page))
        fail($sformatf("command after an invalidation %0d cycles from the answer used the revoked translation",
                       delay));
    end
    u_iommu.reorder = 1;
  endtask

  // Class X waits behind a held walk and P is cached. Command C of class X hits P and opens an entry with
  // P's translation, its compare swept across the cycle of the pulse. Command D to P in another class,
  // accepted after the write, must find no entry to join and walk.
  task automatic entry_opened_in_pulse();
    for (int delay = 0; delay < 48; delay++) begin
      page_t       blocker;
      page_t       page;
      page_t       single [$];
      logic [5:0]  klass;
      int unsigned walks;
      int unsigned late;
      int          slice;
      slice = delay % 4;
      page = cached_page(slice);
      single.push_back(page);
      warm(single);
      blocker = page_at(slice, below(64));
      klass = below(64);
      hold_walk(blocker, klass, "blocking walk");
      walks = u_iommu.walks_for(page);
      remap(page);
      fork
        invalidate(0);
        begin
          wait (u_apb.in_access);
          cycles(delay);
          void'(send(page, offset_for(page, klass)));
        end
      join
      late = send(page, offset_for(page, klass + 6'd1));
      cycles(40);
      u_iommu.release_page(blocker);
      drain();
      if (u_iommu.walks_for(page) != walks + 1)
        fail($sformatf("command after an invalidation took %0d walks of a page hit %0d cycles into it",
                       u_iommu.walks_for(page) - walks, delay));
      if (!sb.has_left(late) || sb.version_used[late] != version_of(page))
        fail($sformatf("command after an invalidation joined an entry opened %0d cycles into it", delay));
    end
  endtask

  // A command waits on a walk that started before an invalidation, and a command to the same page after it
  // walks again. The IOMMU answers each walk with the mapping of its own time, new or old first, with the
  // newer command in the older one's class or in another.
  task automatic old_and_new_walks();
    for (int round = 0; round < 4; round++) begin
      page_t       page;
      logic [5:0]  offset;
      logic [63:0] old_mapping;
      logic [63:0] new_mapping;
      int unsigned old_version;
      int unsigned older;
      int unsigned newer;
      int unsigned later;
      page = random_page();
      offset = below(64);
      old_version = version_of(page);
      old_mapping = mapping_id(page, old_version);
      u_iommu.version_hold[old_mapping] = 1;
      older = send(page, offset);
      wait_walks(page, 1, 500, "walk of the older command");
      remap(page);
      new_mapping = mapping_id(page, version_of(page));
      u_iommu.version_hold[new_mapping] = 1;

      invalidate(0);
      status_polling = 1;
      newer = send(page, (round % 2 == 0) ? offset : offset ^ 6'd1);
      wait_walks(page, 2, 500, "command accepted after the invalidation joined an older walk");
      expect_busy("a command accepted before the invalidation waits for its walk");
      if (round < 2) begin
        u_iommu.version_hold.delete(new_mapping);
        cycles(150);
        expect_busy("a command accepted before the invalidation waits for its walk, the newer walk answered");
      end

      // the older command then waits at egress
      out_ready_low = 1;
      u_iommu.version_hold.delete(old_mapping);
      cycles(100);
      expect_busy("a command accepted before the invalidation waits at egress");
      out_ready_low = 0;
      u_iommu.version_hold.delete(new_mapping);
      drain();
      status_polling = 0;
      expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF01);

      if (!sb.has_left(older) || !sb.has_left(newer))
        fail("commands around an invalidation did not leave");
      else if (sb.version_used[older] != old_version)
        fail("command accepted before the invalidation did not leave with the answer of its own walk");
      else if (sb.version_used[newer] != version_of(page))
        fail("command accepted after the invalidation left with the revoked translation");

      // the old answer must not have been cached
      later = send(page, offset);
      drain();
      if (!sb.has_left(later) || sb.version_used[later] != version_of(page))
        fail("the answer of a walk from before the invalidation was cached");
    end
  endtask

  // CORE RESET IN MID-TRAFFIC

  task automatic test_core_reset();
    page_t       pool [$];
    page_t       spare;
    page_t       single [$];
    bit          slave_error;
    int unsigned serial;
    int unsigned walks;
    int unsigned beats;
    logic [31:0] inv_pasid;
    int unsigned left;
    real         reset_phase [6] = '{0.05, 0.3, 0.45, 0.55, 0.7, 0.95};  // of a period after the edge

    for (int i = 0; i < 24; i++)
      pool.push_back(cached_page());
    spare = cached_page();
    warm(pool[0:11]);
    single.push_back(spare);
    warm(single);
    u_iommu.latency_min = 30;
    u_iommu.latency_max = 150;
    out_ready_percent = 80;
    invalidate(0);
    write_register(REG_INV_PASID, 32'h12345, slave_error);

    // owed second beat delivered during the reset
    traffic(pool, 400, 2);
    cycles(300);
    arrange_owed_beat("reset with out_ready low");
    send_queue.delete();
    core_reset_assert();
    cycles(8);
    walks = u_iommu.walks_for(spare);
    serial = send(spare, 6'(below(64)));
    cycles(4);
    if (!sb.out_second || out_valid !== 1'b1)
      fail("owed second beat was not held through the core reset");
    out_ready_percent = 100;
    out_ready_low = 0;
    cycles(6);
    if (sb.out_second)
      fail("owed second beat was not delivered during the core reset");
    cycles(12);
    core_reset_release();
    u_iommu.bogus_queue.push_back(3'(below(8)));
    fork
      time_reset_exit("core reset");
      access_at_reset_exit("core reset", inv_pasid);
    join
    drain();
    if (!sb.has_left(serial))
      fail("command held at ingress across the core reset did not leave");
    if (u_iommu.walks_for(spare) != walks + 1)
      fail("page cached before the core reset was not walked again after it");
    if (u_iommu.bogus_taken != 1)
      fail("walk response offered as the core reset ended was not taken");
    expect_register(REG_INV_PASID, inv_pasid);
    check_registers();

    // owed second beat delivered after the reset
    out_ready_percent = 80;
    traffic(pool, 400, 2);
    cycles(200);
    arrange_owed_beat("owed beat across the reset");
    send_queue.delete();
    core_reset_assert();
    cycles(20);
    core_reset_release();
    cycles(12);
    if (!sb.out_second || out_valid !== 1'b1)
      fail("owed second beat was not held after the core reset");
    out_ready_low = 0;
    cycles(4);
    if (sb.out_second)
      fail("owed second beat was not delivered after the core reset");
    traffic(pool, 100, 1);
    drain();
    check_registers();

    // first beat offered at the reset and never taken
    traffic(pool, 400, 0);
    cycles(150);
    stop_before_first = 1;
    cycles(20);
    send_queue.delete();
    core_reset_assert();
    cycles(20);
    core_reset_release();
    cycles(10);
    out_ready_low = 0;
    traffic(pool, 100, 1);
    drain();
    check_registers();

    // core resets asserted at points through the clock cycle with egress busy
    foreach (reset_phase[i]) begin
      out_ready_percent = 60;
      traffic(pool, 200, 0);
      cycles(120 + i * 7);
      send_queue.delete();
      @(posedge clk);
      #(reset_phase[i] * period_ns);
      rst_n = 0;
      core_reset_taken();
      cycles(8);
      out_ready_percent = 100;
      cycles(8);
      core_reset_release();
      traffic(pool, 40, 0);
      drain();
    end
    check_registers();

    // core resets at random moments of miss traffic, with the walk port running on for a few edges into
    // each, then misses piled up behind a stopped walk port
    u_iommu.reset_lag = 4;
    for (int i = 0; i < 16; i++) begin
      page_t fresh [$];
      for (int j = 0; j < 32; j++)
        fresh.push_back(random_page());
      u_iommu.latency_min = 2 + below(8);
      u_iommu.latency_max = u_iommu.latency_min + below(30);
      out_ready_percent = 50 + below(51);
      traffic(fresh, 60 + below(60), below(3));
      cycles(20 + below(150));
      send_queue.delete();
      core_reset_assert();
      cycles(6 + below(16));
      core_reset_release();
      out_ready_percent = 100;
      u_iommu.request_stop = 1;
      traffic(fresh, 40, 0);
      cycles(100);
      u_iommu.request_stop = 0;
      drain();
      check_registers();
    end

    // unknown tags offered as a core reset begins, which the reset must not leave counted
    for (int i = 0; i < 8; i++) begin
      repeat (8)
        u_iommu.bogus_queue.push_back(3'(below(8)));
      cycles(below(8));
      core_reset_assert();
      cycles(12);
      core_reset_release();
      cycles(100);
      check_registers();
    end
    u_iommu.reset_lag = 0;
    u_iommu.latency_min = 30;
    u_iommu.latency_max = 150;

    // both resets drop the owed beat, asserted together, core reset first or APB reset first
    for (int order = 0; order < 3; order++) begin
      out_ready_percent = 80;
      traffic(pool, 400, 1);
      cycles(200);
      arrange_owed_beat("both resets");
      send_queue.delete();
      write_register(REG_INV_PASID, 32'h6789A, slave_error);
      @(negedge clk);
      #0.2;
      if (order != 2) begin
        rst_n = 0;
        core_reset_taken();
      end
      if (order != 1)
        presetn = 0;
      if (order != 0) begin
        cycles(14);
        if (!sb.out_second || out_valid !== 1'b1)
          fail($sformatf("owed second beat was not held under %s alone", (order == 1) ? "rst_n" : "presetn"));
        @(negedge clk);
        #0.2;
        rst_n = 0;
        presetn = 0;
        core_reset_taken();
      end
      cycles(15);
      if (out_valid !== 1'b0)
        fail("owed second beat still offered with both resets asserted");
      out_ready_low = 0;
      out_ready_percent = 100;
      cycles(45);

      // A command, a walk response and an APB read wait for the first cycle after the reset. The reset
      // asserted first is released first, 20 cycles ahead of the other, so with presetn first the read
      // meets the end of a core reset and may fail.
      serial = send(spare, 6'(below(64)));
      cycles(4);
      beats = sb.out_beats;
      left = sb.left_count;
      @(negedge clk);
      #0.2;
      if (order != 2)
        rst_n = 1;
      if (order != 1)
        presetn = 1;
      if (order != 0) begin
        cycles(20);
        #0.2;
        rst_n = 1;
        presetn = 1;
      end
      u_iommu.bogus_queue.push_back(3'(below(8)));
      fork
        time_reset_exit("both resets");
        begin
          logic [31:0] identity;
          bit          aborted;
          u_apb.transfer(0, REG_ID, '0, identity, slave_error, aborted, 1);
          if (aborted || (slave_error && order != 2) || (!slave_error && identity != ID_VALUE))
            fail($sformatf("first access after both resets read %h, pslverr %0d", identity, slave_error));
        end
      join
      for (int waited = 0; waited < 500 && !sb.has_left(serial); waited++)
        @(negedge clk);
      cycles(4);
      if (!sb.has_left(serial))
        fail($sformatf("command held at ingress across both resets (order %0d) did not leave", order));
      if (sb.out_beats - beats != 2 * (sb.left_count - left))
        fail($sformatf("receiver saw %0d beats for %0d commands after both resets", sb.out_beats - beats,
                       sb.left_count - left));
      if (u_iommu.bogus_taken != 1)
        fail("walk response offered as both resets ended was not taken");
      expect_register(REG_INV_PASID, 32'h0);
      out_ready_percent = 70;
      traffic(pool, 300, 1);
      drain();
      check_registers();
    end
  endtask

  // An APB write issued as the core reset ends either fails and changes nothing or takes effect, and
  // INV_PASID must show which.
  task automatic access_at_reset_exit(string what, output logic [31:0] inv_pasid);
    logic [31:0] value;
    bit          slave_error;
    bit          aborted;
    u_apb.transfer(1, REG_INV_PASID, 32'h3C3C3, value, slave_error, aborted, 1);
    if (aborted)
      fail($sformatf("%s: APB write at the end of the reset was not completed", what));
    inv_pasid = slave_error ? 32'h0 : 32'h3C3C3;
    expect_register(REG_INV_PASID, inv_pasid);
  endtask

  // APB RESET AND SHORT CORE RESET

  task automatic test_apb_reset();
    page_t       pool [$];
    logic [31:0] value;
    bit          slave_error;
    bit          aborted;
    int unsigned beats;
    longint      cut_started;
    logic [11:0] read_only [6] = '{REG_ID, REG_INV_STATUS, REG_FAULT_COUNT, REG_FAULT_RID, REG_FAULT_PASID,
                                   REG_ERROR_COUNT};
    logic [11:0] unmapped [4] = '{12'h020, 12'h100, 12'h800, 12'hFFC};
    real         cut_at [7] = '{2.0, 6.0, 11.0, 16.0, 22.0, 27.0, 34.0};  // ns after psel, off pclk edges
    real         preset_cut [6] = '{1.0, 6.0, 16.0, 26.0, 36.0, 46.0};

    // register map
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_INVALIDATE, 32'h0);
    expect_register(REG_INV_PASID, 32'h0);
    expect_register(REG_INV_STATUS, 32'h0);
    expect_register(REG_FAULT_COUNT, 32'h0);
    expect_register(REG_FAULT_RID, 32'h0);
    expect_register(REG_FAULT_PASID, 32'h0);
    expect_register(REG_ERROR_COUNT, 32'h0);
    write_register(REG_INV_PASID, 32'hFFFF_FFFF, slave_error);
    expect_register(REG_INV_PASID, 32'h000F_FFFF);
    foreach (read_only[i]) begin
      logic [11:0] address;
      address = read_only[i];
      write_register(address, 32'hA5A5_A5A5, slave_error);
    end
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_INV_STATUS, 32'h0);
    expect_register(REG_FAULT_COUNT, 32'h0);
    expect_register(REG_ERROR_COUNT, 32'h0);
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      u_apb.transfer(1, address, 32'hFFFF_FFFF, value, slave_error, aborted);
      if (!slave_error)
        fail($sformatf("write to unmapped address %h gave no pslverr", address));
      u_apb.transfer(0, address, '0, value, slave_error, aborted);
      if (!slave_error || value != 0)
        fail($sformatf("read of unmapped address %h gave %h, pslverr %0d", address, value, slave_error));
    end
    expect_register(REG_INV_PASID, 32'h000F_FFFF);
    expect_register(REG_INV_STATUS, 32'h0);
    write_register(REG_INVALIDATE, 32'h0, slave_error);
    write_register(REG_INVALIDATE, 32'hFFFF_FFFC, slave_error);
    expect_register(REG_INV_STATUS, 32'h0);
    invalidate(1);
    expect_register(REG_INV_STATUS, 32'h0000_0100);

    // accesses back to back, each setup phase in the cycle after the last one completed
    for (int i = 0; i < 8; i++) begin
      logic [31:0] written;
      written = 32'(i * 32'h1_1111 + 32'h0_0101) & 32'h000F_FFFF;
      u_apb.transfer(1, REG_INV_PASID, written, value, slave_error, aborted, 1);
      if (aborted || slave_error)
        fail($sformatf("back-to-back write %0d: aborted %0d, pslverr %0d", i, aborted, slave_error));
      u_apb.transfer(0, (i % 2 == 0) ? REG_INV_PASID : REG_ID, '0, value, slave_error, aborted, 1);
      if (aborted || slave_error || value != ((i % 2 == 0) ? written : ID_VALUE))
        fail($sformatf("back-to-back read %0d gave %h, pslverr %0d", i, value, slave_error));
    end

    // presetn alone in mid-access, with translation running
    for (int i = 0; i < 24; i++)
      pool.push_back(cached_page());
    warm(pool[0:11]);
    write_register(REG_INV_PASID, 32'h00ABC, slave_error);
    invalidate(0);
    out_ready_percent = 90;
    traffic(pool, 1200, 0);
    cycles(100);
    fork
      begin
        u_apb.transfer(1, REG_INV_PASID, 32'h12345, value, slave_error, aborted);
        if (!aborted)
          fail("access cut by presetn completed");
      end
      begin
        wait (u_apb.in_access);
        #15.0;
        presetn = 0;
      end
    join
    beats = sb.out_beats;
    #300.0;
    if (sb.out_beats < beats + 100)
      fail($sformatf("translation stalled during the APB reset: %0d beats", sb.out_beats - beats));
    @(posedge pclk);
    #1.0;
    presetn = 1;
    u_apb.transfer(0, REG_INV_PASID, '0, value, slave_error, aborted, 1);
    if (aborted || slave_error || (value != 32'h00ABC && value != 32'h12345))
      fail($sformatf("first access after presetn read INV_PASID %h, pslverr %0d", value, slave_error));
    expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF00);

    // an invalidation cut by presetn is performed once at most
    u_iommu.invalidating = 1;
    cut_started = cycle;
    fork
      begin
        u_apb.transfer(1, REG_INVALIDATE, 32'h1, value, slave_error, aborted);
      end
      begin
        wait (u_apb.in_access);
        take_floor_snapshot();
        #25.0;
        presetn = 0;
      end
    join
    #40.0;
    @(posedge pclk);
    #1.0;
    presetn = 1;
    u_iommu.invalidating = 0;
    u_iommu.invalidate_done = cycle;
    read_register(REG_INV_STATUS, value, slave_error);
    if (value[15:8] == 8'(expected_generation + 1)) begin
      apply_floor_snapshot();
      invalidate_started = cut_started;
      expected_generation++;
    end else if (value[15:8] != 8'(expected_generation)) begin
      fail($sformatf("GENERATION %0d after an invalidation cut by presetn, expected %0d or one more",
                     value[15:8], expected_generation));
    end
    drain();
    check_registers();

    // short APB resets at points through a write, each followed at once by a write that must take effect
    foreach (preset_cut[i]) begin
      logic [31:0] next_value;
      next_value = 32'h2_4680 + i;
      fork
        u_apb.transfer(1, REG_INV_PASID, 32'h0_F0F0 + i, value, slave_error, aborted);
        begin
          wait (u_apb.in_access);
          #(preset_cut[i]);
          presetn = 0;
          #(12.0 + 10.0 * (i % 2));
          @(posedge pclk);
          #1.0;
          presetn = 1;
        end
      join
      u_apb.transfer(1, REG_INV_PASID, next_value, value, slave_error, aborted, 1);
      if (aborted || slave_error)
        fail($sformatf("first write after an APB reset %0.1f ns into a write: aborted %0d, pslverr %0d",
                       preset_cut[i], aborted, slave_error));
      expect_register(REG_INV_PASID, next_value);
    end

    // short core resets at points through an APB write
    foreach (cut_at[i]) begin
      real     offset;
      realtime fell;
      bit      fell_seen;
      offset = cut_at[i];
      fell = 0;
      fell_seen = 0;
      write_register(REG_INV_PASID, 32'h5A5A5, slave_error);
      fork
        u_apb.transfer(1, (i % 2 == 0) ? REG_INVALIDATE : REG_INV_PASID, (i % 2 == 0) ? 32'h1 : 32'hABCDE,
                       value, slave_error, aborted);
        begin
          wait (u_apb.in_access);
          #(offset);
          if (u_apb.in_access) begin
            fell = $realtime;
            fell_seen = 1;
            rst_n = 0;
            core_reset_taken();
            #4.0;
            rst_n = 1;
          end
        end
      join
      if (aborted)
        fail("APB write across a short core reset did not complete");
      else if (fell_seen && u_apb.access_end > fell + 20.0 && !slave_error)
        fail($sformatf("APB write cut by a 4 ns core reset %0.1f ns into it completed without pslverr", offset));
      repeat (12)
        @(posedge pclk);
      expect_register(REG_INV_STATUS, 32'h0, 32'h0000_FF01);
      expect_register(REG_INV_PASID, 32'h0);
    end

    // an access during a long core reset fails and changes nothing
    core_reset_assert();
    cycles(20);
    u_apb.transfer(1, REG_INV_PASID, 32'h777, value, slave_error, aborted);
    if (!slave_error)
      fail("APB write during a core reset gave no pslverr");
    u_apb.transfer(1, REG_INVALIDATE, 32'h1, value, slave_error, aborted);
    if (!slave_error)
      fail("APB invalidation during a core reset gave no pslverr");
    core_reset_release();
    repeat (8)
      @(posedge pclk);
    expect_register(REG_INV_PASID, 32'h0);
    expect_register(REG_INV_STATUS, 32'h0, 32'h0000_FF01);
    traffic(pool, 200, 0);
    drain();
    check_registers();
  endtask

  // FAULTS AND PROTOCOL ERRORS

  task automatic test_fault();
    page_t       good [$];
    page_t       faulty;
    page_t       denied;
    logic [5:0]  klass;
    logic [5:0]  offset;
    int unsigned serials [$];
    int unsigned walks;
    int unsigned serial;
    int          slice;

    slice = below(4);
    for (int i = 0; i < 3; i++)
      good.push_back(cached_page(slice));
    warm(good);
    faulty = cached_page(slice);
    denied = cached_page(slice);
    set_fault(faulty, FAULT_BIT);
    set_fault(denied, FAULT_WRITE);
    u_iommu.page_latency[faulty] = 100;
    u_iommu.page_latency[denied] = 60;

    // waiting commands of a faulted walk are dropped in their place
    offset = below(64);
    klass = class_of(faulty, offset);
    serials.push_back(send(good[0], offset_for(good[0], klass)));
    serials.push_back(send(faulty, offset));
    serials.push_back(send(good[1], offset_for(good[1], klass)));
    serials.push_back(send(faulty, offset_for(faulty, klass + 6'd7)));
    serials.push_back(send(faulty, offset));
    serials.push_back(send(good[2], offset_for(good[2], klass)));
    serials.push_back(send(good[0], offset_for(good[0], klass)));
    drain();
    foreach (serials[i])
      if (sb.has_left(serials[i]) != (i != 1 && i != 3 && i != 4))
        fail($sformatf("command %0d of the fault sequence: left %0d", i, sb.has_left(serials[i])));
    if (u_iommu.walks_for(faulty) != 1)
      fail($sformatf("three commands on one faulted page took %0d walks", u_iommu.walks_for(faulty)));
    expect_register(REG_FAULT_COUNT, 3);
    expect_register(REG_FAULT_RID, {1'b1, 15'b0, faulty.rid});
    expect_register(REG_FAULT_PASID, {12'b0, faulty.pasid});

    // write permission clear
    serials.delete();
    serials.push_back(send(denied, 6'(below(64))));
    serials.push_back(send(denied, 6'(below(64))));
    drain();
    if (sb.has_left(serials[0]) || sb.has_left(serials[1]))
      fail("command on a page without write permission left");
    expect_register(REG_FAULT_COUNT, 5);
    expect_register(REG_FAULT_RID, {1'b1, 15'b0, denied.rid});
    expect_register(REG_FAULT_PASID, {12'b0, denied.pasid});

    // faults are not cached
    walks = u_iommu.walks_for(faulty);
    serial = send(faulty, 6'(below(64)));
    drain();
    if (u_iommu.walks_for(faulty) != walks + 1)
      fail("second command on a faulted page did not walk again");
    if (sb.has_left(serial))
      fail("command on a faulted page left");
    remap(faulty);
    walks = u_iommu.walks_for(faulty);
    serial = send(faulty, 6'(below(64)));
    drain();
    if (u_iommu.walks_for(faulty) != walks + 1)
      fail("command on a repaired page did not walk again");
    if (!sb.has_left(serial))
      fail("command on a repaired page did not leave");
    check_registers();

    // responses with unknown tags
    for (int i = 0; i < 3; i++) begin
      u_iommu.bogus_queue.push_back(3'(below(8)));
      cycles(10);
    end
    drain();
    if (u_iommu.bogus_taken != 3)
      fail("walk responses with unknown tags were not taken");

    // an unknown tag while another walk is out, which must still answer its command
    begin
      page_t held;
      held = cached_page(slice);
      u_iommu.page_hold[held] = 1;
      serial = send(held, 6'(below(64)));
      wait_walks(held, 1, 500, "walk held while an unknown tag arrives");
      u_iommu.bogus_queue.push_back(3'(u_iommu.free_tag()));
      cycles(20);
      u_iommu.release_page(held);
      drain();
      if (u_iommu.bogus_taken != 4)
        fail("walk response with an unknown tag was not taken while another walk was out");
      if (!sb.has_left(serial))
        fail("command whose walk was out as an unknown tag arrived did not leave");
    end
    for (int i = 0; i < 4; i++)
      void'(send(good[i % 3], 6'(below(64))));
    drain();

    // framing errors
    for (int i = 0; i < 6; i++) begin
      request_t request;
      request = new_request(good[i % 3], 6'(below(64)));
      request.bad_first = (i % 3 != 1);
      request.bad_second = (i % 3 != 0);
      send_queue.push_back(request);
    end
    for (int i = 0; i < 4; i++)
      void'(send(good[i % 3], 6'(below(64))));
    drain();
    if (sb.framing_since_reset != 8)
      fail($sformatf("bench sent %0d framing errors instead of 8", sb.framing_since_reset));
    check_registers();

    fault_beside_stalled_hit();
    check_registers();
    fault_beside_every_slot();
    check_registers();
  endtask

  // A stalled hit opens a translated entry and is written to the line buffer while another entry of the
  // slice takes a fault. The faulting answer is swept over the cycles around the hit's write, and only the
  // command of the faulted page may be dropped.
  task automatic fault_beside_stalled_hit();
    int unsigned hits [$];
    page_t       cached [$];
    logic [31:0] faults;
    bit          slave_error;
    u_iommu.latency_min = 4;
    u_iommu.latency_max = 4;
    for (int slice = 0; slice < 4; slice++)
      cached.push_back(cached_page(slice));
    warm(cached);
    read_register(REG_FAULT_COUNT, faults, slave_error);
    for (int slice = 0; slice < 4; slice++) begin
      page_t       hit;
      hit = cached[slice];
      for (int delay = -1; delay < 6; delay++) begin
        page_t       blocker;
        page_t       faulty;
        logic [5:0]  klass;
        int          set;
        do
          set = below(64);
        while (set == int'(set_of(hit)));
        blocker = page_at(slice, set);
        faulty = page_at(slice, below(64));
        set_fault(faulty, FAULT_BIT);
        klass = below(64);
        u_iommu.page_hold[blocker] = 1;
        u_iommu.page_hold[faulty] = 1;
        void'(send(blocker, offset_for(blocker, klass)));
        void'(send(faulty, offset_for(faulty, klass + 6'd1)));
        wait_walks(blocker, 1, 500, "blocking walk");
        wait_walks(faulty, 1, 500, "faulting walk");
        cycles(10);

        // the hit leads the answer by the delay
        fork
          begin
            if (delay < 0)
              cycles(-delay);
            hits.push_back(send(hit, offset_for(hit, klass)));
          end
          begin
            if (delay > 0)
              cycles(delay);
            u_iommu.release_page(faulty);
          end
        join
        cycles(20);
        u_iommu.release_page(blocker);
        cycles(25);
      end
    end
    drain();
    foreach (hits[i])
      if (!sb.has_left(hits[i]))
        fail($sformatf("stalled hit in slice %0d was dropped with a fault answered %0d cycles after it", i / 7,
                       i % 7 - 1));
    expect_register(REG_FAULT_COUNT, faults + hits.size());
  endtask

  // The stalled hit and the fault answer of the sweep above, placed in every line-buffer slot of every slice.
  // Each slot records the fault bit on its own, and that bit of the fill bus reaches all four slices, so the
  // faults come from walks of the other slices and leave the slots of the slice under test to the hits.
  task automatic fault_beside_every_slot();
    int unsigned hits [$];
    page_t       cached [$];
    logic [31:0] faults;
    bit          slave_error;
    for (int slice = 0; slice < 4; slice++)
      cached.push_back(cached_page(slice));
    warm(cached);
    read_register(REG_FAULT_COUNT, faults, slave_error);
    for (int slice = 0; slice < 4; slice++) begin
      page_t       faulty [$];
      page_t       hit;
      page_t       blocker;
      page_t       first;
      logic [5:0]  klass;
      int unsigned first_serial;
      int unsigned serial;
      hit = cached[slice];
      klass = below(64);
      for (int i = 0; i < 6; i++)
        faulty.push_back(held_fault(slice));

      // slot 0, with the blocker in slot 1
      first = blocker_page(slice, hit);
      blocker = blocker_page(slice, hit);
      u_iommu.page_hold[first] = 1;
      first_serial = send(first, offset_for(first, klass + 6'd1));
      hold_walk(blocker, klass, "blocking walk in slot 1");
      u_iommu.release_page(first);
      wait_left(first_serial, "command in slot 0");
      cycles(10);
      hit_beside_fault(hit, klass, faulty.pop_front(), serial);
      hits.push_back(serial);
      faulty.push_back(held_fault(slice));
      cycles(8);
      u_iommu.release_page(blocker);
      wait_left(serial, "stalled hit in slot 0");
      cycles(10);

      // slots 1 to 63, with the blocker in slot 0
      blocker = blocker_page(slice, hit);
      hold_walk(blocker, klass, "blocking walk in slot 0");
      cycles(10);
      for (int slot = 1; slot < 64; slot++) begin
        hit_beside_fault(hit, klass, faulty.pop_front(), serial);
        hits.push_back(serial);
        if (faulty.size() < 63 - slot)
          faulty.push_back(held_fault(slice));
        cycles(8);
      end
      u_iommu.release_page(blocker);
      wait_left(serial, "stalled hits in slots 1 to 63");
      cycles(10);
    end
    drain();
    foreach (hits[i])
      if (!sb.has_left(hits[i]))
        fail($sformatf("stalled hit in slot %0d of slice %0d was dropped beside a fault of another slice",
                       i % 64, i / 64));
    expect_register(REG_FAULT_COUNT, faults + hits.size());
  endtask

  // A page of the slice outside the hit's set, so that its walk keeps the hit's class waiting.
  function automatic page_t blocker_page(int slice, page_t hit);
    int set;
    do
      set = below(64);
    while (set == int'(set_of(hit)));
    return page_at(slice, set);
  endfunction

  // A faulting page of another slice, with its command sent and its answer held.
  function automatic page_t held_fault(int slice);
    page_t page;
    page = page_at((slice + 1 + int'(below(3))) % 4, below(64));
    set_fault(page, FAULT_BIT);
    u_iommu.page_hold[page] = 1;
    void'(send(page, 6'(below(64))));
    return page;
  endfunction

  // With the hit two cycles ahead of the fault answer, the answer is on the fill bus in the cycle the hit is
  // written to the line buffer. The ingress must be idle as the hit is sent, or the hit falls behind.
  task automatic hit_beside_fault(page_t hit, logic [5:0] klass, page_t faulty, output int unsigned serial);
    wait_walks(faulty, 1, 500, "faulting walk");
    fork
      serial = send(hit, offset_for(hit, klass));
      begin
        cycles(2);
        u_iommu.release_page(faulty);
      end
    join
  endtask

  task automatic wait_left(int unsigned serial, string what);
    int unsigned waited;
    waited = 0;
    while (!sb.has_left(serial) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!sb.has_left(serial))
      fail($sformatf("%s did not leave", what));
  endtask

  // FULL TABLES AND BACK-PRESSURE

  task automatic test_stress();
    page_t       fresh [$];
    page_t       pool [$];
    int unsigned stalls;

    entry_held_for_write();

    // misses enough to fill the miss tables, line buffers and walk slots
    for (int i = 0; i < 80; i++)
      fresh.push_back(random_page());
    u_iommu.latency_min = 150;
    u_iommu.latency_max = 400;
    stalls = ingress_stalls;
    for (int i = 0; i < 480; i++)
      void'(send(fresh[below(80)], 6'(below(64))));
    drain(40000);
    $display("NOTE misses held the input for %0d cycles", ingress_stalls - stalls);
    if (ingress_stalls - stalls < 500)
      fail("misses never filled the slices enough to hold the input");
    check_registers();

    // one slice's line buffer filled by commands waiting on two walks
    begin
      page_t       held [$];
      int          slice;
      int unsigned accepted;
      slice = below(4);
      for (int i = 0; i < 2; i++) begin
        held.push_back(page_at(slice, below(64)));
        u_iommu.page_hold[held[i]] = 1;
      end
      accepted = sb.accepted_count;
      for (int i = 0; i < 120; i++)
        void'(send(held[i % 2], 6'(below(64))));
      cycles(600);
      $display("NOTE %0d commands on two held walks taken before the input stopped", sb.accepted_count - accepted);
      if (sb.accepted_count - accepted < 64 || sb.accepted_count - accepted >= 120)
        fail($sformatf("%0d of 120 commands on two held walks were taken, expected 64 slots and then a stop",
                       sb.accepted_count - accepted));
      foreach (held[i])
        u_iommu.release_page(held[i]);
      drain();
    end

    // one slice's miss table filled by commands on distinct pages, with the walk port stopped
    begin
      page_t       distinct [$];
      int          slice;
      int unsigned accepted;
      slice = below(4);
      for (int i = 0; i < 48; i++)
        distinct.push_back(page_at(slice, below(64)));
      u_iommu.request_stop = 1;
      accepted = sb.accepted_count;
      foreach (distinct[i])
        void'(send(distinct[i], 6'(below(64))));
      cycles(400);
      $display("NOTE %0d commands on distinct pages taken before the input stopped", sb.accepted_count - accepted);
      if (sb.accepted_count - accepted >= 48)
        fail("48 commands on distinct pages were all taken with the walk port stopped");
      u_iommu.request_stop = 0;
      drain();
      foreach (distinct[i])
        if (u_iommu.walks_for(distinct[i]) != 1)
          fail($sformatf("page %h of the full miss table took %0d walks", distinct[i],
                         u_iommu.walks_for(distinct[i])));
    end
    check_registers();

    // fast walks of fresh pages between full-rate hits in one slice, so that entries free and open again
    // while fills wait for free port cycles
    begin
      page_t       hot [$];
      page_t       fresh;
      int          slice;
      slice = below(4);
      for (int i = 0; i < 4; i++)
        hot.push_back(cached_page(slice));
      warm(hot);
      u_iommu.latency_min = 1;
      u_iommu.latency_max = 6;
      for (int i = 0; i < 600; i++) begin
        if (i % 3 == 0) begin
          fresh = page_at(slice, below(64));
          void'(send(fresh, 6'(below(64))));
        end else begin
          void'(send(hot[below(4)], 6'(below(64))));
        end
      end
      drain();
    end
    check_registers();

    // a burst of answers into one slice, fills queued behind each other while new pages take the freed
    // entries, each new page then hit at once
    for (int round = 0; round < 4; round++) begin
      page_t       held [$];
      page_t       fresh [$];
      int          slice;
      slice = below(4);
      for (int i = 0; i < 8; i++) begin
        held.push_back(page_at(slice, below(64)));
        u_iommu.page_hold[held[i]] = 1;
        void'(send(held[i], 6'(below(64))));
      end
      for (int i = 0; i < 16; i++) begin
        fresh.push_back(page_at(slice, below(64)));
        void'(send(fresh[i], 6'(below(64))));
        void'(send(fresh[i], 6'(below(64))));
      end
      cycles(200);
      foreach (held[i])
        u_iommu.release_page(held[i]);
      drain();
    end

    // egress held low for hundreds of cycles at full rate
    for (int i = 0; i < 16; i++)
      pool.push_back(cached_page());
    warm(pool);
    u_iommu.latency_min = 20;
    u_iommu.latency_max = 80;
    for (int i = 0; i < 600; i++)
      void'(send(pool[below(16)], 6'(below(64))));
    cycles(200);
    out_ready_low = 1;
    cycles(600);
    out_ready_low = 0;
    drain();

    // walk requests held back while misses pile up, then slow egress
    fresh.delete();
    for (int i = 0; i < 24; i++)
      fresh.push_back(random_page());
    u_iommu.request_stop = 1;
    for (int i = 0; i < 300; i++)
      void'(send((i % 3 == 0) ? fresh[below(24)] : pool[below(16)], 6'(below(64))));
    cycles(400);
    u_iommu.request_stop = 0;
    u_iommu.request_ready_percent = 30;
    out_ready_percent = 25;
    drain(40000);
    out_ready_percent = 100;
    u_iommu.request_ready_percent = 100;
    check_registers();

    generation_wrap();
  endtask

  // A page found in the walk cache but evicted from the slice is answered without a walk.
  function automatic page_t walk_cached_page(int slice, int set);
    page_t page;
    do
      page = page_at(slice, set);
    while (walk_set_use[walk_set_of(page)] != 0);
    claim(page);
    return page;
  endfunction

  // The miss table of one slice is filled by a blocked class and seven pages that only the walk cache holds,
  // with every walk slot busy. Freeing a few slots answers the seven from the walk cache in bursts, so that
  // a command can leave before its entry's cache write has left the fill queue, while hits take lookup
  // cycles from the fill port and misses on new pages wait at the input for entries. Such an entry must not
  // be taken while its write is queued, because the write would then store the new page's key with another
  // page's translation. Later commands to the new pages, sent while their own walks are out, show it.
  task automatic entry_held_for_write();
    u_iommu.latency_min = 4;
    u_iommu.latency_max = 4;
    for (int round = 0; round < 12; round++) begin
      page_t       cached [$];
      page_t       evicting [$];
      page_t       hot [$];
      page_t       others [$];
      page_t       fresh [$];
      page_t       blocker;
      logic [5:0]  klass;
      int          slice;
      int          set;
      slice = round % 4;
      set = below(64);
      for (int i = 0; i < 7; i++)
        cached.push_back(walk_cached_page(slice, set));
      for (int i = 0; i < 4; i++)
        evicting.push_back(walk_cached_page(slice, set));
      for (int i = 0; i < 3; i++)
        hot.push_back(cached_page(slice));
      warm(cached);
      warm({evicting, hot});

      // blocked class X, every walk slot taken, and seven misses, every other one in class X
      klass = below(64);
      blocker = page_at(slice, below(64));
      hold_walk(blocker, klass, "blocking walk");
      for (int i = 0; i < 7; i++) begin
        page_t page;
        page = page_at((slice + 1 + i % 3) % 4, below(64));
        others.push_back(page);
        hold_walk(page, 6'(below(64)), "walk holding a slot");
      end
      foreach (cached[i])
        void'(send(cached[i], offset_for(cached[i], (i % 2 == 1) ? klass : klass + 6'(i + 1))));
      cycles(60);

      // two to four freed slots, then hits and new pages swept across the answers
      for (int i = 0; i < 3; i++) begin
        fresh.push_back(page_at(slice, below(64)));
        u_iommu.page_latency[fresh[i]] = 200;
      end
      for (int i = 0; i < 2 + round % 3; i++)
        u_iommu.release_page(others[i]);
      cycles(round);
      for (int i = 0; i < 9; i++) begin
        if (i % 3 == 2)
          void'(send(fresh[i / 3], 6'(below(64))));
        else
          void'(send(hot[i % 3], offset_for(hot[i % 3], klass + 6'(20 + i))));
      end
      cycles(60);
      foreach (fresh[i])
        void'(send(fresh[i], 6'(below(64)), 8));
      cycles(40);
      u_iommu.release_page(blocker);
      foreach (others[i])
        u_iommu.release_page(others[i]);
      drain();
      foreach (fresh[i])
        if (u_iommu.walks_for(fresh[i]) != 1)
          fail($sformatf("new page behind a full miss table took %0d walks", u_iommu.walks_for(fresh[i])));
      foreach (cached[i])
        if (u_iommu.walks_for(cached[i]) != 1)
          fail($sformatf("page held in the walk cache took %0d walks", u_iommu.walks_for(cached[i])));
    end
    check_registers();
  endtask

  // A walk held across many invalidations must not be cached when it returns, whatever width the block
  // gives its generation count.
  task automatic generation_wrap();
    int unsigned counts [4] = '{2, 4, 16, 256};
    foreach (counts[i]) begin
      page_t       page;
      logic [5:0]  offset;
      int unsigned first;
      int unsigned second;
      page = random_page();
      offset = below(64);
      u_iommu.page_hold[page] = 1;
      first = send(page, offset);
      wait_walks(page, 1, 500, "walk held across invalidations");
      remap(page);
      repeat (counts[i])
        invalidate(0);
      expect_register(REG_INV_STATUS, {16'b0, 8'(expected_generation), 8'b0}, 32'h0000_FF00);
      u_iommu.release_page(page);
      drain();
      second = send(page, offset);
      drain();
      if (u_iommu.walks_for(page) != 2)
        fail($sformatf("answer of a walk held across %0d invalidations was cached", counts[i]));
      if (!sb.has_left(first) || !sb.has_left(second))
        fail("commands around repeated invalidations did not leave");
    end
    check_registers();
  endtask

  // RANDOM

  task automatic test_random();
    page_t       pool [$];
    page_t       page;
    int unsigned count;
    int unsigned phases;
    logic [19:0] shared_pasid;

    shared_pasid = random32();
    for (int i = 0; i < 40; i++) begin
      page = random_page();
      if (i % 4 == 1)
        page.vpn = pool[i - 1].vpn;
      if (i % 5 == 2)
        page.pasid = shared_pasid;
      pool.push_back(page);
    end
    u_iommu.latency_min = 5;
    u_iommu.latency_max = 300;
    u_iommu.reorder = 1;
    beat_gap_percent = 25;
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      out_ready_percent = 40 + below(61);
      u_iommu.request_ready_percent = 50 + below(51);
      count = 200 + below(200);
      for (int i = 0; i < count; i++) begin
        page = pool[below((phase % 2 == 0) ? 40 : 12)];
        void'(send(page, (below(4) == 0) ? 6'd5 : 6'(below(64)), (below(3) == 0) ? below(6) : 0));
      end
      cycles(100 + below(300));
      case (below(4))
        0: begin
          for (int i = 0; i < 4; i++)
            remap(pool[below(40)]);
          invalidate(0);
        end
        1: begin
          bit slave_error;
          write_register(REG_INV_PASID, {12'b0, shared_pasid}, slave_error);
          foreach (pool[i])
            if (pool[i].pasid == shared_pasid && below(2) == 0)
              remap(pool[i]);
          invalidate(1);
        end
        2: begin
          remap(pool[below(40)], FAULT_BIT);
          remap(pool[below(40)], FAULT_WRITE);
        end
        default: begin
          for (int i = 0; i < 3; i++)
            remap(pool[below(40)]);
        end
      endcase
      cycles(200);
      if (phase % 3 == 2) begin
        drain(40000);
        check_registers();
      end
    end

    // sparse commands, so that a second beat late by a few cycles finds its slice's FIFO idle
    beat_gap_percent = 50;
    for (int i = 0; i < 200; i++)
      void'(send(pool[below(40)], 6'(below(64)), 8 + below(16)));
    drain(40000);
    check_registers();
  endtask

  // RUN

  string       test_name = "workload";
  int unsigned seed = 1;
  realtime     watchdog_ns = 400000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed + test_name.len() * 7919);
    foreach (slice_set_use[i])
      slice_set_use[i] = 0;
    foreach (walk_set_use[i])
      walk_set_use[i] = 0;

    // power-on with both resets asserted
    rst_n = 0;
    presetn = 0;
    repeat (10)
      @(posedge clk);
    checking = 1;

    // The scan inputs are pulsed inside the power-on reset, which clears whatever the open clock gates let in.
    @(negedge clk);
    scan_en = 1;
    scan_in = '1;
    repeat (3)
      @(negedge clk);
    scan_en = 0;
    scan_in = '0;
    repeat (17)
      @(posedge clk);
    sb.enabled = 1;
    #40.0;
    @(negedge clk);
    #0.2;
    presetn = 1;
    rst_n = 1;
    repeat (20)
      @(negedge clk);

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "ways":       test_ways();
      "hot_class":  test_hot_class();
      "stalled":    test_stalled();
      "invalidate": test_invalidate();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "fault":      test_fault();
      "stress":     test_stress();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    int unsigned total;
    total = errors + sb.errors + u_iommu.errors + u_apb.errors;
    if (sb.accepted_count != sb.left_count + sb.dropped_count + sb.lost_count + sb.pending.size())
      fail($sformatf("accounting: %0d accepted, %0d left, %0d dropped, %0d lost in resets, %0d inside",
                     sb.accepted_count, sb.left_count, sb.dropped_count, sb.lost_count, sb.pending.size()));
    total = errors + sb.errors + u_iommu.errors + u_apb.errors;
    $display("NOTE %s: %0d commands accepted, %0d left, %0d dropped, %0d lost in resets, %0d walks, %0d cycles",
             test_name, sb.accepted_count, sb.left_count, sb.dropped_count, sb.lost_count, u_iommu.walks, cycle);
    if (total == 0 && sb.left_count != 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin
    if ($value$plusargs("commands=%d", workload_commands) && workload_commands > 2400)
      watchdog_ns += 10.0 * (workload_commands - 2400);
    #(watchdog_ns);
    $display("%0t ERROR: watchdog expired in test %s", $time, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
