// Optical flow engine testbench
`timescale 1ns/1ps

module ofe_tb;

  localparam int SLOT_CYCLES = ofe_pkg::SLOT_CYCLES;
  localparam int SWEEP_CYCLES = 512;
  localparam int BIST_READ_LATENCY = 4;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int TEST_MODE_AXI_LIMIT = 16;
  localparam int PLANNED_WRITE_LIMIT = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int CYCLE_LIMIT = 900000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [31:0] evt_data = '0;
  logic flow_valid;
  logic flow_ready = 1'b0;
  logic [63:0] flow_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_en = 1'b0;
  logic bist_ready;
  logic [7:0] bist_men = '0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [2:0] bist_sel = '0;
  logic [63:0] bist_dout;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ofe dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .flow_valid(flow_valid),
    .flow_ready(flow_ready),
    .flow_data(flow_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .bist_en(bist_en),
    .bist_ready(bist_ready),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_sel(bist_sel),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  real period_ns = 8.7;
  string test_name = "workload";
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int errors = 0;
  int error_limit = 10;
  bit checks_on = 1'b0;
  bit axi_checks_on = 1'b0;
  bit finished = 1'b0;

  // Expected records in acceptance order
  logic [63:0] expect_record [$];
  int unsigned expect_edge [$];
  int expect_line [$];
  bit expect_measured [$];
  int unsigned events_accepted = 0;
  int unsigned records_checked = 0;
  int unsigned records_dropped_by_reset = 0;
  int unsigned records_expected = 0;
  int unsigned records_in_order = 0;

  // Output side
  int ready_percent = 100;
  int ready_low_left = 0;
  bit flow_fire = 1'b0;
  logic [63:0] flow_sample = '0;

  // Input side
  int valid_percent = 100;
  int unsigned min_accept_edge = 0;
  string min_accept_reason = "";
  bit measuring = 1'b0;
  int unsigned measured_events = 0;
  int unsigned first_accept = 0;
  int unsigned last_accept = 0;
  int unsigned max_latency = 0;
  int unsigned last_any_accept = 0;
  int unsigned held_events = 0;
  int unsigned held_cycles = 0;
  int unsigned stall_cycles = 0;
  int unsigned pace_cycles = 0;
  int unsigned sweep_wait_cycles = 0;
  bit pending_clear_in_reset = 1'b0;

  // AXI side
  bit axi_busy = 1'b0;
  bit axi_reset_running = 1'b0;

  // Write timed against the next event
  bit race_armed = 1'b0;
  int race_delta = 0;
  logic [7:0] race_addr = '0;
  logic [31:0] race_data = '0;

  // BIST read checks
  int unsigned bist_due [$];
  logic [63:0] bist_expect [$];
  logic [63:0] bist_mask [$];
  int bist_line [$];
  int unsigned bist_reads = 0;
  int bist_quiet = 0;

  // Case file
  string lines [$];
  string tokens [$];
  int line_number = 0;

  // Clocks from one source, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Report and count a miss
  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d line %0d: %s", cycle, line_number, text);
    if (errors >= error_limit) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("events accepted %0d, records checked %0d, dropped by reset %0d, BIST reads %0d, cycles %0d",
             events_accepted, records_checked, records_dropped_by_reset, bist_reads, cycle);
    $display("events held past their slot %0d, for %0d cycles in all", held_events, held_cycles);
    $display("records expected %0d, in order %0d, dropped by reset %0d, outstanding %0d", records_expected,
             records_in_order, records_dropped_by_reset, expect_record.size());
    $display("edges with evt_valid high and evt_ready low: stall %0d, slot pace %0d, sweep wait %0d", stall_cycles,
             pace_cycles, sweep_wait_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic string describe(input logic [63:0] record);
    return $sformatf("x %0d y %0d flag %0d ts %04h u %04h v %04h", record[7:0], record[14:8], record[15],
                     record[31:16], record[47:32], record[63:48]);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d records outstanding, evt_valid %0d, evt_ready %0d)",
                     STALL_LIMIT, expect_record.size(), evt_valid, evt_ready));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit");
      finish_run();
    end
  end

  // Clock checks
  real clk_rise = 0.0;
  real aclk_rise = 0.0;
  int clk_rises = 0;
  int aclk_rises = 0;

  always @(posedge clk) begin
    if (clk_rises > 0 && ($realtime - clk_rise > period_ns + 0.001 || $realtime - clk_rise < period_ns - 0.001))
      fail($sformatf("clk period %f, expected %f", $realtime - clk_rise, period_ns));
    clk_rise = $realtime;
    clk_rises++;
  end

  always @(posedge s_axi_aclk) begin
    if (clk !== 1'b1) fail("s_axi_aclk rose without a clk rising edge");
    if (aclk_rises > 0 && ($realtime - aclk_rise > 2.0 * period_ns + 0.001 || $realtime - aclk_rise < 2.0 * period_ns - 0.001))
      fail($sformatf("s_axi_aclk period %f, expected %f", $realtime - aclk_rise, 2.0 * period_ns));
    aclk_rise = $realtime;
    aclk_rises++;
  end

  // Port rules
  a_core_known: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !$isunknown({evt_ready, flow_valid, bist_ready}));
  a_axi_known: assert property (@(posedge s_axi_aclk) disable iff (!axi_checks_on || !s_axi_aresetn)
    !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));
  a_flow_hold: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    flow_valid && !flow_ready |=> flow_valid);
  a_flow_stable: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    flow_valid && !flow_ready |=> $stable(flow_data));
  a_bist_ready_low: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !bist_en |=> !bist_ready);
  a_bist_no_events: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    bist_ready |-> !evt_ready);
  a_bvalid_hold: assert property (@(posedge s_axi_aclk) disable iff (!axi_checks_on || !s_axi_aresetn)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp));
  a_rvalid_hold: assert property (@(posedge s_axi_aclk) disable iff (!axi_checks_on || !s_axi_aresetn)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp}));
  a_write_together: assert property (@(posedge s_axi_aclk) disable iff (!axi_checks_on || !s_axi_aresetn)
    (s_axi_awvalid && s_axi_awready) == (s_axi_wvalid && s_axi_wready));

  // Outputs held low while a reset is asserted
  always @(negedge clk or posedge clk) begin
    if (checks_on && !rst_n && (evt_ready !== 1'b0 || flow_valid !== 1'b0))
      fail($sformatf("evt_ready %b flow_valid %b during core reset", evt_ready, flow_valid));
    if (checks_on && !s_axi_aresetn && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid high during AXI reset");
  end

  // Record receiver
  always @(negedge clk) begin
    if (ready_low_left > 0) begin
      flow_ready = 1'b0;
      ready_low_left--;
    end else begin
      flow_ready = ($urandom_range(99) < ready_percent);
    end
    flow_fire = flow_valid && flow_ready;
    flow_sample = flow_data;
  end

  always @(posedge clk) begin
    if (flow_fire && rst_n) receive(flow_sample);
    flow_fire = 1'b0;
  end

  task automatic receive(input logic [63:0] record);
    int unsigned latency;
    last_progress = cycle;
    if (expect_record.size() == 0) begin
      fail($sformatf("unexpected record %016h (%s)", record, describe(record)));
      return;
    end
    if (record !== expect_record[0]) begin
      fail($sformatf("record %0d from case line %0d: got %016h (%s), expected %016h (%s)", records_checked,
                     expect_line[0], record, describe(record), expect_record[0], describe(expect_record[0])));
    end else begin
      records_in_order++;
    end
    latency = cycle + 1 - expect_edge[0];
    if (expect_measured[0] && latency > max_latency) max_latency = latency;
    void'(expect_record.pop_front());
    void'(expect_edge.pop_front());
    void'(expect_line.pop_front());
    void'(expect_measured.pop_front());
    records_checked++;
    if (records_checked % 500 == 0) $display("progress: %0d records checked at cycle %0d", records_checked, cycle);
  endtask

  // BIST read data, checked exactly BIST_READ_LATENCY negedges after the command
  always @(negedge clk) begin
    while (bist_due.size() > 0 && bist_due[0] <= cycle) begin
      if (bist_due[0] != cycle)
        fail("BIST read check missed its cycle");
      else if ((bist_dout & bist_mask[0]) !== (bist_expect[0] & bist_mask[0]))
        fail($sformatf("BIST read from case line %0d: got %016h, expected %016h under mask %016h", bist_line[0],
                       bist_dout, bist_expect[0], bist_mask[0]));
      void'(bist_due.pop_front());
      void'(bist_expect.pop_front());
      void'(bist_mask.pop_front());
      void'(bist_line.pop_front());
      bist_reads++;
      last_progress = cycle;
    end
  end

  // Case file parsing
  function automatic void split(input string text);
    string word;
    tokens.delete();
    word = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == " " || text[index] == "\t" || text[index] == "\n" || text[index] == "\r") begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[index])};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
  endfunction

  function automatic logic [63:0] hex(input int index);
    logic [63:0] value;
    value = '0;
    if (index >= tokens.size() || $sscanf(tokens[index], "%h", value) != 1) begin
      $display("ERROR line %0d: bad field %0d", line_number, index);
      errors++;
    end
    return value;
  endfunction

  function automatic int decimal(input int index);
    int value;
    value = 0;
    if (index >= tokens.size() || $sscanf(tokens[index], "%d", value) != 1) begin
      $display("ERROR line %0d: bad field %0d", line_number, index);
      errors++;
    end
    return value;
  endfunction

  task automatic load_case();
    int file;
    string text;
    file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (file == 0) begin
      $display("ERROR: cannot open tests/cases/%s.txt", test_name);
      errors++;
      finish_run();
    end
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) > 0) lines.push_back(text);
    end
    $fclose(file);
    $display("case %s: %0d lines", test_name, lines.size());
  endtask

  // Sort a refused edge: before the event's slot, past it, or in the wait for a sweep
  function automatic void count_refused_edge(input int unsigned earliest);
    if (min_accept_edge != 0) sweep_wait_cycles++;
    else if (cycle + 1 < earliest) pace_cycles++;
    else stall_cycles++;
  endfunction

  // Event input
  task automatic send_event(input logic [31:0] event_data, input logic [63:0] record, input bit has_record);
    int unsigned accept_edge;
    int unsigned earliest;
    if (valid_percent < 100)
      while ($urandom_range(99) >= valid_percent) @(negedge clk);
    evt_valid = 1'b1;
    evt_data = event_data;
    earliest = cycle + 1;
    if (last_any_accept + SLOT_CYCLES > earliest) earliest = last_any_accept + SLOT_CYCLES;
    while (evt_ready !== 1'b1) begin
      count_refused_edge(earliest);
      @(negedge clk);
    end
    accept_edge = cycle + 1;
    if (accept_edge < min_accept_edge)
      fail($sformatf("event accepted %0d cycles after %s, before a %0d-word sweep could finish",
                     accept_edge + SWEEP_CYCLES - min_accept_edge, min_accept_reason, SWEEP_CYCLES));

    // Count slots lost to stalls, leaving out waits for a sweep
    if (min_accept_edge == 0 && accept_edge > earliest) begin
      held_events++;
      held_cycles += accept_edge - earliest;
    end
    min_accept_edge = 0;
    last_any_accept = accept_edge;
    if (has_record) begin
      records_expected++;
      expect_record.push_back(record);
      expect_edge.push_back(accept_edge);
      expect_line.push_back(line_number);
      expect_measured.push_back(measuring);
    end
    if (measuring) begin
      if (measured_events == 0) first_accept = accept_edge;
      last_accept = accept_edge;
      measured_events++;
    end
    events_accepted++;
    last_progress = cycle;
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data = $urandom();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
    last_progress = cycle;
  endtask

  task automatic drain();
    while (expect_record.size() > 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_sweep(input string reason, input int unsigned edge_number);
    min_accept_edge = edge_number + SWEEP_CYCLES;
    min_accept_reason = reason;
  endtask

  // AXI4-Lite: drive in the first half of an s_axi_aclk cycle, sample in the second
  task automatic axi_drive_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_claim();
    while (axi_busy) @(negedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_idle_values();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 8'($urandom());
    s_axi_araddr = 8'($urandom());
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'($urandom());
  endtask

  task automatic axi_write_response(output logic [1:0] resp, output int unsigned resp_edge);
    bit done;
    done = 1'b0;
    while (!done) begin
      s_axi_bready = ($urandom_range(3) != 0);
      axi_sample_point();
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        resp_edge = cycle + 1;
        done = 1'b1;
      end
      axi_drive_point();
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_write_raw(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input bit already_driven, output logic [1:0] resp, output int unsigned accept_edge);
    int unsigned resp_edge;
    int order;
    int delay;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    order = $urandom_range(2);
    delay = $urandom_range(3);
    accept_edge = 0;
    if (!already_driven) axi_drive_point();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      axi_sample_point();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      if (aw_fire) accept_edge = cycle + 1;
      if (s_axi_bvalid) fail("write response before the write was accepted");
      axi_drive_point();
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'($urandom());
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom();
      end
      if (delay > 0) delay--;
      else begin
        s_axi_awvalid = s_axi_awvalid || !aw_done;
        s_axi_wvalid = s_axi_wvalid || !w_done;
      end
    end
    axi_write_response(resp, resp_edge);
    last_progress = cycle;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] expected_resp);
    logic [1:0] resp;
    int unsigned accept_edge;
    bit clear;
    clear = (addr == 8'h00) && strb[0] && data[0];
    axi_claim();
    axi_write_raw(addr, data, strb, 1'b0, resp, accept_edge);
    axi_busy = 1'b0;
    if (resp !== expected_resp)
      fail($sformatf("write %02h: response %b, expected %b", addr, resp, expected_resp));
    if (clear) begin
      if (evt_ready !== 1'b0) fail("evt_ready high after the response of a CLEAR write");
      // The core may latch the request before the response returns, so count from the write's acceptance
      expect_sweep("a CLEAR write", accept_edge);
    end
  endtask

  // Write with AW and W presented together from a drive point, checked against its planned acceptance edge
  task automatic axi_write_planned(input logic [7:0] addr, input logic [31:0] data, input int unsigned planned_edge);
    logic [1:0] resp;
    int unsigned resp_edge;
    int unsigned accept_edge;
    bit accepted;
    int waits;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    accepted = 1'b0;
    waits = 0;
    while (!accepted && waits < PLANNED_WRITE_LIMIT) begin
      axi_sample_point();
      accepted = s_axi_awready;
      accept_edge = cycle + 1;
      if (s_axi_bvalid) fail("write response before the write was accepted");
      axi_drive_point();
      waits++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'($urandom());
    s_axi_wdata = $urandom();
    if (!accepted) begin
      fail($sformatf("write %02h: awready stayed low for %0d s_axi_aclk cycles", addr, waits));
      return;
    end
    if (accept_edge != planned_edge)
      fail($sformatf("write %02h accepted at edge %0d, planned at %0d", addr, accept_edge, planned_edge));
    axi_write_response(resp, resp_edge);
    if (resp !== 2'b00) fail($sformatf("write %02h: response %b, expected 00", addr, resp));
    last_progress = cycle;
  endtask

  task automatic axi_read_raw(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit accepted;
    bit done;
    axi_drive_point();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    while (!accepted) begin
      axi_sample_point();
      accepted = s_axi_arready;
      if (s_axi_rvalid) fail("read data before the read was accepted");
      axi_drive_point();
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom());
    done = 1'b0;
    while (!done) begin
      s_axi_rready = ($urandom_range(3) != 0);
      axi_sample_point();
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
      end
      axi_drive_point();
      s_axi_rready = 1'b0;
    end
    last_progress = cycle;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_claim();
    axi_read_raw(addr, data, resp);
    axi_busy = 1'b0;
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    int polls;
    if (addr == 8'h0C || addr == 8'h10) begin
      drain();
      polls = 0;
      do begin
        axi_read(8'h0C, data, resp);
        polls++;
      end while ((data[0] || !data[2]) && polls < 400);
      if (polls >= 400) fail($sformatf("STATUS stayed at %08h: no sweep end or no idle", data));
    end
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp)
      fail($sformatf("read %02h: got %08h resp %b, expected %08h resp %b", addr, data, resp, expected, expected_resp));
  endtask

  task automatic check_status(input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(8'h0C, data, resp);
    if (what == "sweep" && (data[31:3] != 0 || data[1:0] != 2'b01 || resp != 2'b00))
      fail($sformatf("STATUS %08h during a sweep, expected SWEEP set and BIST clear", data));
    if (what == "bist" && (data[31:3] != 0 || data[1:0] != 2'b10 || resp != 2'b00))
      fail($sformatf("STATUS %08h during BIST, expected BIST set and SWEEP clear", data));
  endtask

  // Read and write accepted in one cycle: the read returns the value before the write
  task automatic axi_read_write_same(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] old_value);
    bit aw_done;
    bit ar_done;
    bit aw_fire;
    bit ar_fire;
    int unsigned aw_edge;
    int unsigned ar_edge;
    logic [31:0] read_data;
    logic [1:0] resp;
    int unsigned resp_edge;
    axi_claim();
    axi_drive_point();
    s_axi_awaddr = addr;
    s_axi_araddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    aw_done = 1'b0;
    ar_done = 1'b0;
    aw_edge = 0;
    ar_edge = 0;
    while (!(aw_done && ar_done)) begin
      axi_sample_point();
      aw_fire = s_axi_awvalid && s_axi_awready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      axi_drive_point();
      if (aw_fire) begin
        aw_done = 1'b1;
        aw_edge = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        ar_edge = cycle;
        s_axi_arvalid = 1'b0;
      end
    end
    if (aw_edge != ar_edge) fail("read and write presented together were not accepted in one cycle");
    fork
      axi_write_response(resp, resp_edge);
      begin
        bit done;
        done = 1'b0;
        while (!done) begin
          s_axi_rready = 1'b1;
          axi_sample_point();
          if (s_axi_rvalid) begin
            read_data = s_axi_rdata;
            done = 1'b1;
          end
          axi_drive_point();
          s_axi_rready = 1'b0;
        end
      end
    join
    axi_busy = 1'b0;
    if (read_data !== old_value)
      fail($sformatf("read beside a write returned %08h, expected the old value %08h", read_data, old_value));
  endtask

  // Event transferred a planned number of clk edges after the edge that accepts a write
  // AW and W go to an idle slave together at a drive point. awready rises at the next s_axi_aclk edge and the write is
  // accepted at the one after, four clk edges after the drive point.
  task automatic write_beside_event(input logic [31:0] event_data, input logic [63:0] record, input bit has_record);
    int unsigned write_edge;
    int unsigned event_edge;
    race_armed = 1'b0;
    drain();
    axi_claim();
    axi_drive_point();
    write_edge = cycle + 4;
    event_edge = write_edge + race_delta;
    $display("slice race at cycle %0d: write %02h = %08h planned at edge %0d, event at edge %0d (delta %0d)", cycle,
             race_addr, race_data, write_edge, event_edge, race_delta);
    fork
      axi_write_planned(race_addr, race_data, write_edge);
      begin
        while (cycle + 1 < event_edge) @(negedge clk);
        send_event(event_data, record, has_record);
        if (last_any_accept != event_edge)
          fail($sformatf("timed event transferred at edge %0d, planned at %0d", last_any_accept, event_edge));
      end
    join
    axi_busy = 1'b0;
  endtask

  // AXI reset alone, in mid-traffic, with a write in the first cycle after it
  task automatic axi_reset_pulse(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    int unsigned accept_edge;
    axi_claim();
    axi_reset_running = 1'b1;
    axi_sample_point();
    #(period_ns / 8.0);
    s_axi_aresetn = 1'b0;
    #(0.01);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid not low at once on s_axi_aresetn");
    repeat (AXI_RESET_CYCLES) axi_drive_point();
    s_axi_aresetn = 1'b1;
    axi_write_raw(addr, data, 4'hF, 1'b1, resp, accept_edge);
    if (resp !== 2'b00) fail($sformatf("first write after AXI reset: response %b", resp));
    axi_busy = 1'b0;
    axi_reset_running = 1'b0;
  endtask

  // Core reset in mid-traffic
  task automatic core_reset(input bit clear_in_reset);
    logic [31:0] data;
    logic [1:0] resp;
    int unsigned accept_edge;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    records_dropped_by_reset += expect_record.size();
    expect_record.delete();
    expect_edge.delete();
    expect_line.delete();
    expect_measured.delete();
    #(0.01);
    if (evt_ready !== 1'b0 || flow_valid !== 1'b0) fail("evt_ready or flow_valid not low at once on rst_n");
    if (clear_in_reset) begin
      axi_claim();
      axi_write_raw(8'h00, 32'h1, 4'h1, 1'b0, resp, accept_edge);
      if (resp !== 2'b00) fail($sformatf("CLEAR write during core reset: response %b", resp));
      axi_read_raw(8'h0C, data, resp);
      if (!data[0]) fail($sformatf("STATUS %08h during core reset, expected SWEEP set", data));
      axi_busy = 1'b0;
    end
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    expect_sweep("core reset release", cycle);
    last_progress = cycle;
  endtask

  // AXI read that fails instead of hanging, returning the sample points until arready
  task automatic axi_read_bounded(input logic [7:0] addr, input bit already_driven, output logic [31:0] data,
                                  output int waits);
    bit done;
    if (!already_driven) axi_drive_point();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waits = 0;
    done = 1'b0;
    while (!done && waits < TEST_MODE_AXI_LIMIT) begin
      axi_sample_point();
      waits++;
      done = s_axi_arready;
      axi_drive_point();
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom());
    data = '0;
    if (!done) begin
      fail($sformatf("read %02h: arready stayed low for %0d s_axi_aclk cycles", addr, waits));
      return;
    end
    s_axi_rready = 1'b1;
    done = 1'b0;
    for (int count = 0; count < TEST_MODE_AXI_LIMIT && !done; count++) begin
      axi_sample_point();
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        done = 1'b1;
      end
      axi_drive_point();
    end
    s_axi_rready = 1'b0;
    if (!done) fail($sformatf("read %02h: no read data", addr));
    last_progress = cycle;
  endtask

  // Raw resets in test mode: each reaches its own domain without the synchronizer flops
  task automatic test_mode_check(input logic [31:0] slice_len);
    logic [31:0] data;
    int waits;
    int unsigned release_edge;
    drain();
    axi_claim();
    @(negedge clk);
    test_mode = 1'b1;
    $display("test mode at cycle %0d", cycle);

    // Read with both resets released
    axi_read_bounded(8'h04, 1'b0, data, waits);
    if (data !== slice_len) fail($sformatf("SLICE_LEN read in test mode: got %08h, expected %08h", data, slice_len));

    // AXI reset: outputs low at once, a read presented with the release is accepted at the next edge
    axi_sample_point();
    #(period_ns / 8.0);
    s_axi_aresetn = 1'b0;
    #(0.01);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid not low at once on s_axi_aresetn in test mode");
    repeat (AXI_RESET_CYCLES) axi_drive_point();
    s_axi_aresetn = 1'b1;
    axi_read_bounded(8'h04, 1'b1, data, waits);
    if (waits > 2 && waits < TEST_MODE_AXI_LIMIT) fail($sformatf("read after the AXI reset in test mode accepted after %0d edges, expected at most 2", waits));
    if (data !== 32'h3E8) fail($sformatf("SLICE_LEN after the AXI reset in test mode: got %08h, expected 000003e8", data));

    // Core reset: evt_ready and flow_valid low at once, STATUS shows the reset, evt_ready returns after the sweep
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(0.01);
    if (evt_ready !== 1'b0 || flow_valid !== 1'b0) fail("evt_ready or flow_valid not low at once on rst_n in test mode");
    axi_read_bounded(8'h0C, 1'b0, data, waits);
    if (data !== 32'h5) fail($sformatf("STATUS %08h during core reset in test mode, expected 00000005", data));
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    while (evt_ready !== 1'b1 && cycle - release_edge < SWEEP_CYCLES + 64) @(negedge clk);
    if (evt_ready !== 1'b1) fail("evt_ready did not return after a core reset in test mode");
    else if (cycle - release_edge < SWEEP_CYCLES)
      fail($sformatf("evt_ready rose %0d cycles after a core reset in test mode, before a sweep", cycle - release_edge));
    last_progress = cycle;

    // Leave test mode under a core reset, so the array is swept before further events
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    expect_sweep("core reset release after test mode", cycle);
    axi_busy = 1'b0;
    last_progress = cycle;
  endtask

  // BIST session
  task automatic bist_idle_values();
    bist_men = 8'($urandom());
    bist_wen = 1'($urandom());
    bist_ren = 1'($urandom());
    bist_addr = 9'($urandom());
    bist_din = {$urandom(), $urandom()};
    bist_bm = {$urandom(), $urandom()};
    bist_sel = 3'($urandom());
  endtask

  task automatic bist_begin();
    bist_en = 1'b1;
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    while (bist_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - last_progress > 2000) begin
        fail("bist_ready did not rise");
        finish_run();
      end
    end
    last_progress = cycle;
  endtask

  task automatic bist_command(input bit write, input int bank, input logic [8:0] addr, input logic [63:0] data,
                              input logic [63:0] mask);
    bist_men = 8'(1) << bank;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = addr;
    bist_din = write ? data : {$urandom(), $urandom()};
    bist_bm = write ? mask : {$urandom(), $urandom()};
    bist_sel = 3'(bank);
    if (!write) begin
      bist_due.push_back(cycle + BIST_READ_LATENCY);
      bist_expect.push_back(data);
      bist_mask.push_back(mask);
      bist_line.push_back(line_number);
    end
    @(negedge clk);
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic bist_end();
    while (bist_due.size() > 0) @(negedge clk);
    bist_en = 1'b0;
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_quiet = 3;
    expect_sweep("the fall of bist_en", cycle);
    last_progress = cycle;
  endtask

  // Random BIST inputs while the port is not in use, which the design must ignore
  always @(negedge clk) begin
    if (bist_quiet > 0) bist_quiet--;
    else if (!bist_en) bist_idle_values();
  end

  // Directives
  task automatic directive();
    string word;
    word = tokens.size() > 1 ? tokens[1] : "";
    if (word == "phase") begin
      $display("phase at cycle %0d:%s", cycle, lines[line_number - 1].substr(7, lines[line_number - 1].len() - 2));
    end else if (word == "ready") begin
      if (tokens[2] == "high") ready_percent = 100;
      else if (tokens[2] == "random") ready_percent = decimal(3);
      else if (tokens[2] == "low") ready_low_left = decimal(3);
      else fail({"unknown ready mode ", tokens[2]});
    end else if (word == "valid") begin
      if (tokens[2] == "high") valid_percent = 100;
      else valid_percent = decimal(3);
    end else if (word == "figure") begin
      if (tokens[2] == "start") begin
        measuring = 1'b1;
        measured_events = 0;
        max_latency = 0;
      end else begin
        measuring = 1'b0;
        drain();
        if (measured_events < 2) fail("figure: fewer than two measured events");
        else begin
          $display("measured %0d events from edge %0d to %0d", measured_events, first_accept, last_accept);
          $display("FIGURE %s %0.4f", tokens[3], real'(last_accept - first_accept) / real'(measured_events - 1));
          if (tokens.size() > 4) $display("FIGURE %s %0d", tokens[4], max_latency);
        end
      end
    end else if (word == "drain") begin
      drain();
    end else if (word == "status") begin
      check_status(tokens[2]);
    end else if (word == "clear_in_reset") begin
      pending_clear_in_reset = 1'b1;
    end else if (word == "axi_reset") begin
      logic [7:0] addr;
      logic [31:0] data;
      addr = 8'(hex(2));
      data = 32'(hex(3));
      fork
        axi_reset_pulse(addr, data);
      join_none
      #0;
      while (!axi_reset_running) @(negedge clk);
    end else if (word == "axi_settled") begin
      while (axi_reset_running) @(negedge clk);
    end else if (word == "test_mode") begin
      test_mode_check(32'(hex(2)));
    end else if (word == "rw_same") begin
      axi_read_write_same(8'(hex(2)), 32'(hex(3)), 32'(hex(4)));
    end else if (word == "slice_race") begin
      race_delta = decimal(2);
      race_addr = 8'(hex(3));
      race_data = 32'(hex(4));
      race_armed = 1'b1;
    end else if (word == "bist_wr") begin
      bist_command(1'b1, decimal(2), 9'(hex(3)), hex(4), hex(5));
    end else if (word == "bist_rd") begin
      bist_command(1'b0, decimal(2), 9'(hex(3)), hex(4), hex(5));
    end else if (word == "bist_done") begin
      bist_end();
    end else begin
      fail({"unknown directive ", word});
    end
  endtask

  task automatic execute(input string text);
    split(text);
    if (tokens.size() == 0 || tokens[0][0] == "#") return;
    case (tokens[0])
      "E": begin
        logic [31:0] event_data;
        logic [63:0] record;
        bit has_record;
        event_data = 32'(hex(1));
        has_record = !(tokens.size() > 2 && tokens[2] == "-");
        record = has_record ? hex(2) : '0;
        if (race_armed) write_beside_event(event_data, record, has_record);
        else send_event(event_data, record, has_record);
      end
      "W": begin
        logic [3:0] strb;
        logic [1:0] resp;
        strb = tokens.size() > 3 ? 4'(hex(3)) : 4'hF;
        resp = tokens.size() > 4 ? 2'(hex(4)) : 2'b00;
        axi_write(8'(hex(1)), 32'(hex(2)), strb, resp);
      end
      "R": begin
        logic [1:0] resp;
        resp = tokens.size() > 3 ? 2'(hex(3)) : 2'b00;
        check_read(8'(hex(1)), 32'(hex(2)), resp);
      end
      "C": axi_write(8'h00, 32'h1, 4'hF, 2'b00);
      "Z": begin
        core_reset(pending_clear_in_reset);
        pending_clear_in_reset = 1'b0;
      end
      "B": bist_begin();
      "G": idle_cycles(decimal(1));
      "M": directive();
      default: fail({"unknown line kind ", tokens[0]});
    endcase
  endtask

  // Sequencer
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 10;
    $display("test %s, clk period %0.3f ns, s_axi_aclk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    load_case();
    axi_idle_values();
    bist_idle_values();
    bist_en = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_checks_on = 1'b1;
    expect_sweep("the first reset release", cycle);
    last_progress = cycle;
    for (int index = 0; index < lines.size() && !finished; index++) begin
      line_number = index + 1;
      execute(lines[index]);
    end
    line_number = 0;
    while (axi_reset_running) @(negedge clk);
    drain();
    repeat (64) @(negedge clk);
    if (bist_ready !== 1'b0) fail("bist_ready high at the end");
    finish_run();
  end

endmodule
