// Hazard and issue stage

module ofe_hazard
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pipe_n,
  input  logic        in_valid,
  input  logic [7:0]  in_x,
  input  logic [6:0]  in_y,
  input  logic        in_pol,
  input  logic [15:0] in_ts,
  input  logic        in_drop,
  output logic        move,
  output logic        ready_allow,
  input  logic        issue_enable,
  input  logic        run_next,
  input  logic        tracker_clear,
  input  logic [15:0] slice_len,
  input  logic        room_one,
  input  logic        room_two,
  input  logic        fifo_pop,
  output logic        hz_valid,
  output logic        slot_start,
  output logic [1:0]  advance,
  output logic [3:0]  tag,
  output logic [8:0]  hz_addr [8],
  output logic [7:0]  hz_read,
  output logic [8:0]  hz_lower_addr [2],
  output logic [1:0]  hz_lower_read,
  output logic [2:0]  hz_base,
  output logic [1:0]  hz_offset,
  output logic [2:0]  hz_centre_bank,
  output logic [8:0]  hz_centre_addr,
  output logic [1:0]  hz_centre_lane,
  output logic        hz_pol,
  output logic [7:0]  hz_x,
  output logic [6:0]  hz_y,
  output logic [15:0] hz_ts,
  output logic        status_idle
);

  localparam int SLOT = SLOT_CYCLES;
  localparam logic [2:0] SLOT_LAST = 3'(SLOT - 1);

  // Window geometry of the event in IN
  logic [8:0] x_left;
  logic [6:0] word_left;
  logic [6:0] word_right;
  logic       word_ok [2];
  logic [2:0] word_high [2];
  logic [9:0] five_y;
  logic [9:0] row_addr [5];
  logic       row_ok [5];
  logic [8:0] pair_addr [8];
  logic       pair_ok [8];
  logic [2:0] base;
  logic       centre_right;

  assign x_left = {1'b0, in_x} - 9'd2;
  assign word_left = x_left[8:2];
  assign word_right = word_left + 7'd1;
  assign word_ok[0] = ~word_left[6];
  assign word_ok[1] = word_right <= 7'd39;
  assign word_high[0] = word_left[5:3];
  assign word_high[1] = word_right[5:3];
  assign five_y = {1'b0, in_y, 2'b00} + {3'b000, in_y};
  assign base = word_left[2:0] + {in_y[1:0], 1'b0} + 3'd4;
  assign centre_right = ~in_x[1];

  for (genvar r = 0; r < 5; r++) begin : g_row
    logic [7:0] row;

    assign row = {1'b0, in_y} + 8'(r) - 8'd2;
    assign row_ok[r] = ~row[7] & (row <= 8'd89);
    assign row_addr[r] = five_y + 10'(5 * r) - 10'd10;
  end

  for (genvar m = 0; m < 8; m++) begin : g_pair
    assign pair_addr[m] = row_addr[m / 2][8:0] + {6'd0, word_high[m % 2]};
    assign pair_ok[m] = row_ok[m / 2] & word_ok[m % 2];
  end

  // HZ register
  logic       leave;
  logic       hz_drop;
  logic [2:0] slot_count;
  logic [2:0] slot_count_next;
  logic       slot_ok;
  logic       hz_valid_next;

  assign move = in_valid & (~hz_valid | leave);
  assign hz_valid_next = move | (hz_valid & ~leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hz_valid <= 1'b0;
    end else begin
      hz_valid <= hz_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      hz_drop <= in_drop;
      hz_x <= in_x;
      hz_y <= in_y;
      hz_pol <= in_pol;
      hz_ts <= in_ts;
      hz_base <= base;
      hz_offset <= x_left[1:0];
      hz_centre_bank <= base + 3'd4 + {2'b00, centre_right};
      hz_centre_addr <= pair_addr[4 + {2'b00, centre_right}];
      hz_centre_lane <= in_x[1:0];
      for (int j = 0; j < 2; j++) begin
        hz_lower_addr[j] <= row_addr[4][8:0] + {6'd0, word_high[j]};
        hz_lower_read[j] <= row_ok[4] & word_ok[j];
      end
      for (int k = 0; k < 8; k++) begin
        hz_addr[k] <= pair_addr[3'(k) - base];
        hz_read[k] <= pair_ok[3'(k) - base];
      end
    end
  end

  // Slot timer, cycles since the last issue
  assign slot_count_next = leave ? 3'd0 : ((slot_count == SLOT_LAST) ? SLOT_LAST : slot_count + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= SLOT_LAST;
      slot_ok <= 1'b1;
    end else begin
      slot_count <= slot_count_next;
      slot_ok <= slot_count_next == SLOT_LAST;
    end
  end

  // Accept only when the event can issue one slot after the last
  assign ready_allow = run_next & ~hz_valid_next & (({1'b0, slot_count_next} + 4'd3) >= 4'(SLOT));

  // Slice tracker
  logic [15:0] slice_len_local;
  logic        tracker_valid;
  logic [15:0] slice_start;
  logic [15:0] in_elapsed;
  logic [15:0] hz_elapsed;
  logic [1:0]  in_advance;
  logic [1:0]  hz_measure;
  logic [1:0]  hz_advance;
  logic [15:0] advance_len;
  logic        tag_ok;
  logic        credit_ok;
  logic [4:0]  credit;

  always_ff @(posedge clk) begin
    slice_len_local <= slice_len;
  end

  // Count the slices that an elapsed time spans, up to two
  function automatic logic [1:0] slices(input logic [15:0] elapsed, input logic [15:0] length);
    if ({1'b0, elapsed} >= {length, 1'b0}) begin
      return 2'd2;
    end else if (elapsed >= length) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Measure the slice advance a cycle ahead of the issue decision
  // IN accepts only when HZ will be empty, so the event is measured in IN against the tracker as it will stand when it
  // issues. An event waiting in HZ is measured again every cycle, which keeps the advance current if the slice length
  // is written while it waits. The length goes into a register beside the advance, and the issue moves the slice start
  // by that length, so that an event uses one length even when the core's copy changes at the edge before its issue.
  assign in_elapsed = in_ts - slice_start;
  assign hz_elapsed = hz_ts - slice_start;
  assign in_advance = tracker_valid ? slices(in_elapsed, slice_len_local) : 2'd0;
  assign hz_measure = tracker_valid ? slices(hz_elapsed, slice_len_local) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 2'd0;
    end else if (move) begin
      advance <= in_advance;
    end else begin
      advance <= hz_measure;
    end
  end

  always_ff @(posedge clk) begin
    advance_len <= slice_len_local;
  end

  // Check that every issue uses the advance of its own event against the tracker as it stands
  assign hz_advance = tracker_valid ? slices(hz_elapsed, advance_len) : 2'd0;
  assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> (advance == hz_advance));

  // Issue rule
  assign tag_ok = (advance == 2'd0) | ((advance == 2'd1) & room_one) | ((advance == 2'd2) & room_two);
  assign credit_ok = ~credit[4];
  assign leave = hz_valid & slot_ok & issue_enable & (hz_drop | (credit_ok & tag_ok));
  assign slot_start = leave & ~hz_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_valid <= 1'b0;
      slice_start <= '0;
      tag <= '0;
    end else if (tracker_clear) begin
      tracker_valid <= 1'b0;
      tag <= '0;
    end else if (slot_start) begin
      tracker_valid <= 1'b1;
      tag <= tag + {2'b00, advance};
      if (!tracker_valid || advance == 2'd2) begin
        slice_start <= hz_ts;
      end else if (advance == 2'd1) begin
        slice_start <= slice_start + advance_len;
      end
    end
  end

  // Credit for records in flight and in the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + {4'd0, slot_start} - {4'd0, fifo_pop};
    end
  end

  // Idle status for the register file
  always_ff @(posedge clk) begin
    if (!rst_pipe_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= ~in_valid & ~hz_valid & (credit == 5'd0);
    end
  end

endmodule
