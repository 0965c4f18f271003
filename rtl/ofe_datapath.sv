// Flow datapath

module ofe_datapath #(
  parameter int LANES = ofe_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         win_valid,
  input  logic [149:0] win_cur,
  input  logic [149:0] win_prev,
  input  logic [7:0]   win_x,
  input  logic [6:0]   win_y,
  input  logic [15:0]  win_ts,
  input  logic [31:0]  threshold,
  output logic         rec_valid,
  output logic [63:0]  rec_data
);

  localparam int SLOT_CYCLES = 45 / LANES;
  localparam bit ROW_SERIAL = (LANES == 15);
  localparam int POSITIONS = ROW_SERIAL ? 3 : 9;

  // Schedule in cycles after win_valid
  localparam int LANE_CYCLE = 2;
  localparam int SUMS_CYCLE = LANE_CYCLE + SLOT_CYCLES;
  localparam int DET_CYCLE = SUMS_CYCLE + 3;
  localparam int NU_CYCLE = DET_CYCLE + 1;
  localparam int START_CYCLE = DET_CYCLE + 2;
  localparam int FINISH_CYCLE = START_CYCLE + 9;

  logic [FINISH_CYCLE:1]     stage;
  logic [POSITIONS-1:0][9:0] ix;
  logic [POSITIONS-1:0][9:0] iy;
  logic [POSITIONS-1:0][6:0] it;
  logic [22:0]               sxx;
  logic [22:0]               sxy;
  logic [22:0]               syy;
  logic [19:0]               sxt;
  logic [19:0]               syt;
  logic [43:0]               magnitude;
  logic                      negative;
  logic [17:0]               quotient_u;
  logic [17:0]               quotient_v;
  logic                      negative_u;
  logic                      negative_v;
  logic                      flagged;

  // Track every window through the fixed schedule
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      stage <= '0;
    end else begin
      stage <= {stage[FINISH_CYCLE-1:1], win_valid};
    end
  end

  ofe_gradient #(
    .ROW_SERIAL (ROW_SERIAL)
  ) u_gradient (
    .clk      (clk),
    .load     (win_valid),
    .win_cur  (win_cur),
    .win_prev (win_prev),
    .ix       (ix),
    .iy       (iy),
    .it       (it)
  );

  ofe_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .phase       (stage[SUMS_CYCLE-1:LANE_CYCLE]),
    .phase_early (stage[SUMS_CYCLE-2:LANE_CYCLE-1]),
    .ix          (ix),
    .iy          (iy),
    .it          (it),
    .sxx         (sxx),
    .sxy         (sxy),
    .syy         (syy),
    .sxt         (sxt),
    .syt         (syt)
  );

  ofe_solver u_solver (
    .clk       (clk),
    .load      (stage[SUMS_CYCLE]),
    .sxx       (sxx),
    .sxy       (sxy),
    .syy       (syy),
    .sxt       (sxt),
    .syt       (syt),
    .magnitude (magnitude),
    .negative  (negative)
  );

  ofe_divider #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .magnitude  (magnitude),
    .negative   (negative),
    .threshold  (threshold),
    .det_ready  (stage[DET_CYCLE]),
    .nu_ready   (stage[NU_CYCLE]),
    .start      (stage[START_CYCLE]),
    .finish     (stage[FINISH_CYCLE]),
    .quotient_u (quotient_u),
    .quotient_v (quotient_v),
    .negative_u (negative_u),
    .negative_v (negative_v),
    .flagged    (flagged)
  );

  ofe_output u_output (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .accept     (win_valid),
    .win_x      (win_x),
    .win_y      (win_y),
    .win_ts     (win_ts),
    .finish     (stage[FINISH_CYCLE]),
    .quotient_u (quotient_u),
    .quotient_v (quotient_v),
    .negative_u (negative_u),
    .negative_v (negative_v),
    .flagged    (flagged),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data)
  );

endmodule
