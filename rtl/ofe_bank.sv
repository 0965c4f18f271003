// Window bank

module ofe_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        cmd_event_slot,
  input  logic        cmd_event_read,
  input  logic        cmd_centre_write,
  input  logic        cmd_scrub_read,
  input  logic        cmd_scrub_write,
  input  logic        cmd_sweep_write,
  input  logic [8:0]  cmd_addr,
  input  logic [1:0]  cmd_lane,
  input  logic        cmd_pol,
  input  logic [3:0]  cmd_exclude,
  input  logic        tag_load,
  input  logic        tag_clear,
  input  logic [3:0]  tag_value,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [47:0] aged,
  output logic [63:0] capture,
  output logic [3:0]  stale
);

  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [3:0]  lane_mask;
  logic        centre_write;
  logic [1:0]  centre_lane;
  logic        centre_pol;
  logic        event_read;
  logic        event_slot;
  logic        scrub_read;
  logic        capture_enable;
  logic        capture_slot;
  logic        capture_valid;
  logic        scrub_capture_enable;
  logic        scrub_decide_enable;
  logic [3:0]  stale_now;
  logic [15:0] scrub_tags;
  logic [47:0] scrub_counts;
  logic [3:0]  scrub_live;
  logic [3:0]  tag;
  logic [3:0]  tag_previous;
  logic        capture_clk;
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] bit_mask;
  logic [5:0]  lane_cur [4];
  logic [5:0]  lane_prev [4];
  logic [5:0]  centre_cur;
  logic [5:0]  centre_prev;
  logic [5:0]  updated_cur;
  logic [15:0] updated_entry;
  logic        any_access;
  logic        address_load;

  // Macro control registers
  assign any_access = cmd_event_read | cmd_centre_write | cmd_scrub_read | cmd_scrub_write | cmd_sweep_write;
  assign address_load = cmd_event_read | cmd_scrub_read | cmd_scrub_write | cmd_sweep_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
      lane_mask <= '0;
      centre_write <= 1'b0;
      centre_lane <= '0;
      centre_pol <= 1'b0;
      event_read <= 1'b0;
      event_slot <= 1'b0;
      scrub_read <= 1'b0;
    end else begin
      mem_enable <= any_access;
      write_enable <= cmd_centre_write | cmd_scrub_write | cmd_sweep_write;
      read_enable <= cmd_event_read | cmd_scrub_read;
      if (address_load) begin
        address <= cmd_addr;
      end
      if (cmd_centre_write) begin
        lane_mask <= 4'b0001 << cmd_lane;
      end else if (cmd_sweep_write) begin
        lane_mask <= 4'b1111;
      end else if (cmd_scrub_write) begin
        lane_mask <= stale & ~cmd_exclude;
      end else begin
        lane_mask <= 4'b0000;
      end
      centre_write <= cmd_centre_write;
      if (cmd_centre_write) begin
        centre_lane <= cmd_lane;
        centre_pol <= cmd_pol;
      end
      event_read <= cmd_event_read;
      event_slot <= cmd_event_slot;
      scrub_read <= cmd_scrub_read;
    end
  end

  // Capture stage control, one edge after the macro samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      capture_slot <= 1'b0;
      capture_valid <= 1'b0;
      scrub_capture_enable <= 1'b0;
      scrub_decide_enable <= 1'b0;
    end else begin
      capture_enable <= event_read;
      capture_slot <= event_slot;
      scrub_capture_enable <= scrub_read;
      scrub_decide_enable <= scrub_capture_enable;
      if (capture_slot) begin
        capture_valid <= capture_enable;
      end
    end
  end

  // Capture read data beside the macro
  ofe_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable | bist_mode),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // Capture scrubbed words in their own register
  // The counts are stored raw and reduced after the flops, because the macro's read leaves too little of the
  // cycle for the reduction and the wire to a flop beside the scrubber.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_tags <= '0;
      scrub_counts <= '0;
    end else if (scrub_capture_enable) begin
      scrub_tags <= {read_data[63:60], read_data[47:44], read_data[31:28], read_data[15:12]};
      scrub_counts <= {read_data[59:48], read_data[43:32], read_data[27:16], read_data[11:0]};
    end
  end

  // Flag the lanes that hold a count
  for (genvar l = 0; l < 4; l++) begin : g_live
    assign scrub_live[l] = |scrub_counts[12*l +: 12];
  end

  // Local copy of the event tag, kept apart from the copies of the other banks
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      tag_previous <= 4'hf;
    end else if (tag_clear) begin
      tag <= '0;
      tag_previous <= 4'hf;
    end else if (tag_load) begin
      tag <= tag_value;
      tag_previous <= tag_value - 4'd1;
    end
  end

  // Age the four captured lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [15:0] entry;
    logic        same_slice;
    logic        last_slice;

    assign entry = capture[16*l +: 16];
    assign same_slice = capture_valid & (entry[15:12] == tag);
    assign last_slice = capture_valid & (entry[15:12] == tag_previous);
    assign lane_cur[l] = same_slice ? entry[5:0] : 6'd0;
    assign lane_prev[l] = same_slice ? entry[11:6] : (last_slice ? entry[5:0] : 6'd0);
    assign aged[12*l +: 12] = {lane_prev[l], lane_cur[l]};
    // A lane with both counts zero reads as zero under any tag and is left alone
    assign stale_now[l] = scrub_live[l] & (scrub_tags[4*l +: 4] != tag) & (scrub_tags[4*l +: 4] != tag_previous);
  end

  // Hold the stale lanes from the cycle after the capture
  // In run r11 the only setup miss ran from the scrub counts through this reduction to the scrubber in the west
  // strip and back to the address register (-0.101 ns at the slow corner). The register starts the scrub decision
  // beside the bank, for one more cycle per scrubbed word. Tags only advance, so a lane that is stale at the
  // decision is still stale at the write; one that turns stale in between is left to the next pass, since a pass
  // need only clear what was stale when it started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (scrub_decide_enable) begin
      stale <= stale_now;
    end
  end

  // Update the centre entry with saturation
  assign centre_cur = lane_cur[centre_lane];
  assign centre_prev = lane_prev[centre_lane];

  always_comb begin
    if (centre_pol) begin
      updated_cur = (centre_cur == 6'd31) ? centre_cur : centre_cur + 6'd1;
    end else begin
      updated_cur = (centre_cur == 6'b100000) ? centre_cur : centre_cur - 6'd1;
    end
  end

  assign updated_entry = {tag, centre_prev, updated_cur};
  assign write_data = centre_write ? {4{updated_entry}} : 64'd0;

  // Expand the lane mask to bits
  assign bit_mask = {{16{lane_mask[3]}}, {16{lane_mask[2]}}, {16{lane_mask[1]}}, {16{lane_mask[0]}}};

  ofe_sram u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (mem_enable),
    .wen       (write_enable),
    .ren       (read_enable),
    .addr      (address),
    .din       (write_data),
    .bm        (bit_mask),
    .dout      (read_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

endmodule
