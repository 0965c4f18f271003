// Tag scrubber

module ofe_scrubber (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            restart,
  input  logic [7:0]      free,
  input  logic [3:0]      stale [8],
  input  logic            slot_start,
  input  logic [1:0]      advance,
  input  logic [2:0]      centre_bank,
  input  logic [8:0]      centre_addr,
  input  logic [1:0]      centre_lane,
  output logic [7:0]      read,
  output logic [7:0]      write,
  output logic [8:0]      addr [8],
  output logic [3:0]      exclude [8],
  output logic            room_one,
  output logic            room_two
);

  localparam logic [8:0] LAST_WORD = 9'd449;

  // The bank registers its stale lanes one cycle after the capture (DECIDE), so that the scrub decision starts
  // from a register beside the bank rather than from the count reduction behind the capture register.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    DECIDE,
    WRITE
  } state_t;

  state_t     state [8];
  logic [8:0] pointer [8];
  logic [7:0] done;
  logic       pass_end;
  logic [3:0] done_age;
  logic [3:0] pass_age;
  logic [3:0] done_age_next;
  logic [3:0] pass_age_next;
  logic [3:0] added;

  assign pass_end = &done;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic mask_empty;
    logic finish;
    logic chain;
    logic hit;

    // Skip the write when no lane is stale
    assign mask_empty = (stale[b] & ~exclude[b]) == 4'b0000;
    // A word that needs no write hands its free cycle to the read of the next word
    assign chain = (state[b] == WRITE) & mask_empty & (pointer[b] != LAST_WORD);
    assign read[b] = run & ~pass_end & free[b] & (((state[b] == IDLE) & ~done[b]) | chain);
    assign write[b] = run & (state[b] == WRITE) & ~mask_empty & free[b];
    assign finish = run & (state[b] == WRITE) & (mask_empty | free[b]);
    assign addr[b] = chain ? pointer[b] + 9'd1 : pointer[b];

    // An event that writes the pending word keeps its lane out of the scrub mask
    assign hit = slot_start & (centre_bank == 3'(b)) & (state[b] != IDLE) & (pointer[b] == centre_addr);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= IDLE;
        pointer[b] <= '0;
        done[b] <= 1'b0;
        exclude[b] <= '0;
      end else if (restart) begin
        state[b] <= IDLE;
        pointer[b] <= '0;
        done[b] <= 1'b0;
        exclude[b] <= '0;
      end else if (!run) begin
        state[b] <= IDLE;
      end else if (pass_end) begin
        state[b] <= IDLE;
        pointer[b] <= '0;
        done[b] <= 1'b0;
      end else begin
        if (read[b]) begin
          state[b] <= READ;
        end else if (state[b] == READ) begin
          state[b] <= CAPTURE;
        end else if (state[b] == CAPTURE) begin
          state[b] <= DECIDE;
        end else if (state[b] == DECIDE) begin
          state[b] <= WRITE;
        end else if (finish) begin
          state[b] <= IDLE;
        end
        if (finish) begin
          if (pointer[b] == LAST_WORD) begin
            pointer[b] <= '0;
            done[b] <= 1'b1;
          end else begin
            pointer[b] <= pointer[b] + 9'd1;
          end
        end
        if (read[b]) begin
          exclude[b] <= '0;
        end else if (hit) begin
          exclude[b] <= exclude[b] | (4'b0001 << centre_lane);
        end
      end
    end
  end

  // Tag distance from the start of the last completed pass and of the current one
  assign added = slot_start ? {2'b00, advance} : 4'd0;

  always_comb begin
    if (restart) begin
      done_age_next = '0;
      pass_age_next = '0;
    end else if (pass_end && run) begin
      done_age_next = pass_age + added;
      pass_age_next = '0;
    end else begin
      done_age_next = done_age + added;
      pass_age_next = pass_age + added;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_age <= '0;
      pass_age <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      done_age <= done_age_next;
      pass_age <= pass_age_next;
      room_one <= done_age_next <= 4'd13;
      room_two <= done_age_next <= 4'd12;
    end
  end

endmodule
