// BIST registers of one band

module ofe_bist_band #(
  parameter int BAND = 0
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [8:0]      bist_addr,
  input  logic [63:0]     bist_din,
  input  logic [63:0]     bist_bm,
  input  logic [2:0]      select,
  input  logic [3:0][63:0] capture,
  output logic [8:0]      macro_addr,
  output logic [63:0]     macro_din,
  output logic [63:0]     macro_bm,
  output logic [63:0]     word
);

  logic band_clk;

  ofe_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (band_clk)
  );

  // Register the inputs beside the band's four macros
  (* keep *)
  always_ff @(posedge band_clk) begin
    macro_addr <= bist_addr;
    macro_din <= bist_din;
    macro_bm <= bist_bm;
  end

  // Select the read word among the band's banks, zero when another band holds it
  assign word = (select[2] == 1'(BAND)) ? capture[select[1:0]] : 64'd0;

endmodule
