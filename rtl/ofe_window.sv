// Window memory

module ofe_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         slot_start,
  input  logic [1:0]   advance,
  input  logic [3:0]   tag,
  input  logic [8:0]   hz_addr [8],
  input  logic [7:0]   hz_read,
  input  logic [8:0]   hz_lower_addr [2],
  input  logic [1:0]   hz_lower_read,
  input  logic [2:0]   hz_base,
  input  logic [1:0]   hz_offset,
  input  logic [2:0]   hz_centre_bank,
  input  logic [8:0]   hz_centre_addr,
  input  logic [1:0]   hz_centre_lane,
  input  logic         hz_pol,
  input  logic [7:0]   hz_x,
  input  logic [6:0]   hz_y,
  input  logic [15:0]  hz_ts,
  input  logic         scrub_run,
  input  logic         restart,
  input  logic         sweep_write,
  input  logic [8:0]   sweep_addr,
  input  logic         bist_switch,
  input  logic         bist_ready,
  output logic         room_one,
  output logic         room_two,
  output logic         busy,
  input  logic         bist_en,
  input  logic [7:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  input  logic [2:0]   bist_sel,
  output logic [63:0]  bist_dout,
  output logic         win_valid,
  output logic [149:0] win_cur,
  output logic [149:0] win_prev,
  output logic [7:0]   win_x,
  output logic [6:0]   win_y,
  output logic [15:0]  win_ts
);

  // Slot stages after issue: read A, read B, centre write, align rows
  logic read_a_stage;
  logic read_b_stage;
  logic write_stage;
  logic align_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_stage <= 1'b0;
      read_b_stage <= 1'b0;
      write_stage <= 1'b0;
      align_stage <= 1'b0;
    end else begin
      read_a_stage <= slot_start;
      read_b_stage <= read_a_stage;
      write_stage <= read_b_stage;
      align_stage <= write_stage;
    end
  end

  assign busy = read_a_stage | read_b_stage | write_stage;

  // Event fields for the rest of the slot
  logic [8:0]  slot_lower_addr [2];
  logic [1:0]  slot_lower_read;
  logic [2:0]  slot_base;
  logic [1:0]  slot_offset;
  logic [2:0]  slot_centre_bank;
  logic [1:0]  slot_centre_lane;
  logic        slot_pol;
  logic [7:0]  slot_x;
  logic [6:0]  slot_y;
  logic [15:0] slot_ts;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_lower_addr[0] <= hz_lower_addr[0];
      slot_lower_addr[1] <= hz_lower_addr[1];
      slot_lower_read <= hz_lower_read;
      slot_base <= hz_base;
      slot_offset <= hz_offset;
      slot_centre_bank <= hz_centre_bank;
      slot_centre_lane <= hz_centre_lane;
      slot_pol <= hz_pol;
      slot_x <= hz_x;
      slot_y <= hz_y;
      slot_ts <= hz_ts;
    end
  end

  // Scrubber
  logic [7:0] free;
  logic [3:0] stale [8];
  logic [7:0] scrub_read;
  logic [7:0] scrub_write;
  logic [8:0] scrub_addr [8];
  logic [3:0] scrub_exclude [8];

  ofe_scrubber u_scrubber (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (scrub_run),
    .restart     (restart),
    .free        (free),
    .stale       (stale),
    .slot_start  (slot_start),
    .advance     (advance),
    .centre_bank (hz_centre_bank),
    .centre_addr (hz_centre_addr),
    .centre_lane (hz_centre_lane),
    .read        (scrub_read),
    .write       (scrub_write),
    .addr        (scrub_addr),
    .exclude     (scrub_exclude),
    .room_one    (room_one),
    .room_two    (room_two)
  );

  // BIST registers
  logic [7:0]  bist_macro_men;
  logic        bist_macro_wen;
  logic        bist_macro_ren;
  logic [8:0]  bist_macro_addr [2];
  logic [63:0] bist_macro_din [2];
  logic [63:0] bist_macro_bm [2];
  logic [63:0] capture [8];
  logic [47:0] aged [8];

  ofe_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_switch (bist_switch),
    .bist_ready  (bist_ready),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_sel    (bist_sel),
    .capture     (capture),
    .macro_men   (bist_macro_men),
    .macro_wen   (bist_macro_wen),
    .macro_ren   (bist_macro_ren),
    .macro_addr  (bist_macro_addr),
    .macro_din   (bist_macro_din),
    .macro_bm    (bist_macro_bm),
    .bist_dout   (bist_dout)
  );

  // Bank schedule
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       lower;
    logic       lower_right;
    logic       centre_hold;
    logic       centre_write;
    logic       event_slot;
    logic       event_read;
    logic [8:0] access_addr;

    // Read B goes to the banks of the top row, the centre bank waits for its write
    assign lower_right = (3'(b) - slot_base) == 3'd1;
    assign lower = read_a_stage & (((3'(b) - slot_base) == 3'd0) | lower_right);
    assign centre_hold = read_a_stage & (slot_centre_bank == 3'(b));
    assign centre_write = read_b_stage & (slot_centre_bank == 3'(b));
    assign free[b] = ~(slot_start | lower | centre_hold | centre_write);
    assign event_slot = slot_start | lower;
    assign event_read = slot_start ? hz_read[b] : (lower & slot_lower_read[lower_right]);

    always_comb begin
      if (sweep_write) begin
        access_addr = sweep_addr;
      end else if (slot_start) begin
        access_addr = hz_addr[b];
      end else if (lower) begin
        access_addr = slot_lower_addr[lower_right];
      end else begin
        access_addr = scrub_addr[b];
      end
    end

    ofe_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .cmd_event_slot   (event_slot),
      .cmd_event_read   (event_read),
      .cmd_centre_write (centre_write),
      .cmd_scrub_read   (scrub_read[b]),
      .cmd_scrub_write  (scrub_write[b]),
      .cmd_sweep_write  (sweep_write),
      .cmd_addr         (access_addr),
      .cmd_lane         (slot_centre_lane),
      .cmd_pol          (slot_pol),
      .cmd_exclude      (scrub_exclude[b]),
      .tag_load         (read_a_stage),
      .tag_clear        (restart),
      .tag_value        (tag),
      .bist_mode        (bist_switch),
      .bist_en          (bist_switch),
      .bist_men         (bist_macro_men[b]),
      .bist_wen         (bist_macro_wen),
      .bist_ren         (bist_macro_ren),
      .bist_addr        (bist_macro_addr[b / 4]),
      .bist_din         (bist_macro_din[b / 4]),
      .bist_bm          (bist_macro_bm[b / 4]),
      .aged             (aged[b]),
      .capture          (capture[b]),
      .stale            (stale[b])
    );
  end

  // Align the window for the datapath
  ofe_align u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .aged          (aged),
    .load_geometry (read_b_stage),
    .base          (slot_base),
    .offset        (slot_offset),
    .x             (slot_x),
    .y             (slot_y),
    .ts            (slot_ts),
    .load_rows     (write_stage),
    .load_window   (align_stage),
    .win_valid     (win_valid),
    .win_cur       (win_cur),
    .win_prev      (win_prev),
    .win_x         (win_x),
    .win_y         (win_y),
    .win_ts        (win_ts)
  );

endmodule
