// Product lanes and the five sums

module ofe_lanes #(
  parameter int LANES = 15,
  parameter int SLOT_CYCLES = 45 / LANES,
  parameter int POSITIONS = (LANES == 15) ? 3 : 9
) (
  input  logic                      clk,
  input  logic [SLOT_CYCLES-1:0]    phase,
  input  logic [SLOT_CYCLES-1:0]    phase_early,
  input  logic [POSITIONS-1:0][9:0] ix,
  input  logic [POSITIONS-1:0][9:0] iy,
  input  logic [POSITIONS-1:0][6:0] it,
  output logic [22:0]               sxx,
  output logic [22:0]               sxy,
  output logic [22:0]               syy,
  output logic [19:0]               sxt,
  output logic [19:0]               syt
);

  if (LANES == 15) begin : by_row
    // Each cycle takes one inner row, three lanes for each of the five
    // products, and adds them to a carry-save sum per product. The squares
    // use folded lanes, the cross products radix-4 Booth lanes.
    logic unused_phase;

    // Only the first row needs marking, where the running sum restarts
    assign unused_phase = ^{phase[SLOT_CYCLES-1:1], phase_early};

    for (genvar kind = 0; kind < 5; kind++) begin : product
      localparam bit SQUARE = (kind == 0 || kind == 2);
      localparam int WIDTH = (kind < 3) ? 23 : 20;
      localparam int LANE_ROWS = SQUARE ? 10 : (kind == 1) ? 6 : 5;
      localparam int ROWS = 3 * LANE_ROWS + 3;

      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [2:0][WIDTH-1:0]      offset;
      logic [1:0][WIDTH-1:0]      reduced;
      logic [1:0][WIDTH-1:0]      carry_save;
      logic [WIDTH-1:0]           total;

      for (genvar column = 0; column < 3; column++) begin : lane
        logic [LANE_ROWS-1:0][WIDTH-1:0] lane_rows;

        if (kind == 0) begin : xx
          ofe_dp_square_lane #(
            .A_WIDTH (10),
            .WIDTH   (WIDTH)
          ) u_lane (
            .a      (ix[column]),
            .rows   (lane_rows),
            .offset (offset[column])
          );
        end else if (kind == 1) begin : xy
          ofe_lane #(
            .A_WIDTH (10),
            .B_WIDTH (10),
            .WIDTH   (WIDTH)
          ) u_lane (
            .a      (ix[column]),
            .b      (iy[column]),
            .rows   (lane_rows),
            .offset (offset[column])
          );
        end else if (kind == 2) begin : yy
          ofe_dp_square_lane #(
            .A_WIDTH (10),
            .WIDTH   (WIDTH)
          ) u_lane (
            .a      (iy[column]),
            .rows   (lane_rows),
            .offset (offset[column])
          );
        end else if (kind == 3) begin : xt
          ofe_lane #(
            .A_WIDTH (10),
            .B_WIDTH (7),
            .WIDTH   (WIDTH)
          ) u_lane (
            .a      (ix[column]),
            .b      (it[column]),
            .rows   (lane_rows),
            .offset (offset[column])
          );
        end else begin : yt
          ofe_lane #(
            .A_WIDTH (10),
            .B_WIDTH (7),
            .WIDTH   (WIDTH)
          ) u_lane (
            .a      (iy[column]),
            .b      (it[column]),
            .rows   (lane_rows),
            .offset (offset[column])
          );
        end

        for (genvar j = 0; j < LANE_ROWS; j++) begin : row_copy
          assign rows[column*LANE_ROWS+j] = lane_rows[j];
        end
      end

      // Add the constant rows and the running sum, cleared on the first row
      assign rows[3*LANE_ROWS] = offset[0] + offset[1] + offset[2];
      assign rows[3*LANE_ROWS+1] = phase[0] ? '0 : carry_save[0];
      assign rows[3*LANE_ROWS+2] = phase[0] ? '0 : carry_save[1];

      ofe_dp_csa_tree #(
        .WIDTH    (WIDTH),
        .ROWS     (ROWS),
        .OUT_ROWS (2)
      ) u_tree (
        .rows   (rows),
        .result (reduced)
      );

      // The sum is read only in the cycle after the last row, so it runs free
      always_ff @(posedge clk) begin
        carry_save <= reduced;
      end

      // Resolve the carry-save sum in the cycle after the last row
      assign total = carry_save[0] + carry_save[1];

      if (kind == 0) begin : out_xx
        assign sxx = total;
      end else if (kind == 1) begin : out_xy
        assign sxy = total;
      end else if (kind == 2) begin : out_yy
        assign syy = total;
      end else if (kind == 3) begin : out_xt
        assign sxt = total;
      end else begin : out_yt
        assign syt = total;
      end
    end
  end else if (LANES == 9) begin : by_product
    // Each cycle forms one of the five products at all nine positions, in
    // the order xx, xy, yy, xt, yt. The tree is cut at eight rows.
    localparam int FIRST_ROWS = 9 * 6 + 1;
    localparam int CUT_ROWS = 8;

    logic [FIRST_ROWS-1:0][22:0] rows;
    logic [8:0][22:0]            offset;
    logic [22:0]                 offset_total;
    logic [CUT_ROWS-1:0][22:0]   partial;
    logic [CUT_ROWS-1:0][22:0]   partial_q;
    logic [1:0][22:0]            reduced;
    logic [22:0]                 total;
    logic [3:0]                  phase_q;
    logic [2:0][22:0]            sum_q;
    logic [19:0]                 sxt_q;
    logic                        unused_early;

    assign unused_early = phase_early[3];

    for (genvar position = 0; position < 9; position++) begin : lane
      logic [9:0]       a;
      logic [9:0]       b;
      logic [5:0][22:0] lane_rows;
      logic             a_is_iy;
      logic             b_is_ix;
      logic             b_is_iy;

      // Choose the operands of the next cycle's product, one copy a lane
      // A single copy fanned out to all nine lanes across both bands and started the worst setup path.
      (* keep *)
      always_ff @(posedge clk) begin
        a_is_iy <= phase_early[2] | phase_early[4];
        b_is_ix <= phase_early[0];
        b_is_iy <= phase_early[1] | phase_early[2];
      end

      assign a = a_is_iy ? iy[position] : ix[position];
      assign b = b_is_ix ? ix[position] : b_is_iy ? iy[position] : {{3{it[position][6]}}, it[position]};

      ofe_lane #(
        .A_WIDTH (10),
        .B_WIDTH (10),
        .WIDTH   (23)
      ) u_lane (
        .a      (a),
        .b      (b),
        .rows   (lane_rows),
        .offset (offset[position])
      );

      for (genvar j = 0; j < 6; j++) begin : row_copy
        assign rows[position*6+j] = lane_rows[j];
      end
    end

    // Every lane has the same constant, so one row carries all nine
    always_comb begin
      offset_total = '0;
      for (int position = 0; position < 9; position++) begin
        offset_total = offset_total + offset[position];
      end
    end
    assign rows[54] = offset_total;

    ofe_dp_csa_tree #(
      .WIDTH    (23),
      .ROWS     (FIRST_ROWS),
      .OUT_ROWS (CUT_ROWS)
    ) u_first_tree (
      .rows   (rows),
      .result (partial)
    );

    always_ff @(posedge clk) begin
      partial_q <= partial;
      phase_q <= phase[3:0];
    end

    ofe_dp_csa_tree #(
      .WIDTH    (23),
      .ROWS     (CUT_ROWS),
      .OUT_ROWS (2)
    ) u_second_tree (
      .rows   (partial_q),
      .result (reduced)
    );

    assign total = reduced[0] + reduced[1];

    // Keep the first four sums until the fifth is ready
    always_ff @(posedge clk) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (phase_q[kind]) begin
          sum_q[kind] <= total;
        end
      end
      if (phase_q[3]) begin
        sxt_q <= total[19:0];
      end
    end

    assign sxx = sum_q[0];
    assign sxy = sum_q[1];
    assign syy = sum_q[2];
    assign sxt = sxt_q;
    assign syt = total[19:0];
  end else begin : unsupported
    $error("ofe_lanes supports 15 or 9 lanes");
  end

endmodule
