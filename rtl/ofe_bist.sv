// BIST port registers

module ofe_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_switch,
  input  logic        bist_ready,
  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic [2:0]  bist_sel,
  input  logic [63:0] capture [8],
  output logic [7:0]  macro_men,
  output logic        macro_wen,
  output logic        macro_ren,
  output logic [8:0]  macro_addr [2],
  output logic [63:0] macro_din [2],
  output logic [63:0] macro_bm [2],
  output logic [63:0] bist_dout
);

  logic       switch_delayed;
  logic       bist_clk;
  logic [2:0] select_access;
  logic [2:0] select_capture;
  logic [2:0] select_output;
  logic [63:0] band_word [2];

  // Enables reach the macros only while BIST owns them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= '0;
      switch_delayed <= 1'b0;
    end else begin
      macro_men <= (bist_ready & bist_en) ? bist_men : 8'd0;
      switch_delayed <= bist_switch;
    end
  end

  // Keep the read pipeline clocked until the last read has left
  ofe_clock_gate u_gate (
    .clk     (clk),
    .enable  (bist_switch | switch_delayed),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      select_access <= '0;
      select_capture <= '0;
      select_output <= '0;
      bist_dout <= '0;
    end else begin
      macro_wen <= bist_wen;
      macro_ren <= bist_ren;
      select_access <= bist_sel;
      select_capture <= select_access;
      select_output <= select_capture;
      bist_dout <= band_word[0] | band_word[1];
    end
  end

  // Copy the input registers and the read selection into each band
  // A single register stage beside the west strip could not drive all eight macros within their slew limit, and its
  // read multiplexer gathered all 512 capture bits into one corner.
  for (genvar band = 0; band < 2; band++) begin : g_band
    ofe_bist_band #(
      .BAND (band)
    ) u_band (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bist_switch | switch_delayed),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_bm    (bist_bm),
      .select     (select_output),
      .capture    ({capture[4 * band + 3], capture[4 * band + 2], capture[4 * band + 1], capture[4 * band]}),
      .macro_addr (macro_addr[band]),
      .macro_din  (macro_din[band]),
      .macro_bm   (macro_bm[band]),
      .word       (band_word[band])
    );
  end

endmodule
