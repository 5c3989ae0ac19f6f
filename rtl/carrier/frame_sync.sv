// Frame synchronizer

module frame_sync
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Rotated symbols from the carrier loop
  input  logic        advance,
  input  logic        rotated_valid,
  input  logic [1:0]  rotated_sign,

  // Settings
  input  logic [11:0] frame_length,
  input  logic [5:0]  threshold,

  // Quadrant step to the loop filter
  output logic [1:0]  step,

  // Flags of the symbol at the phase detector
  output logic        pilot,
  output logic [1:0]  pilot_sign,
  output logic        start,
  output logic        lock,

  // Status
  output logic        stat_lock,
  output logic        stat_sync
);

  // Code the quadrant from the signs of I and Q
  function automatic logic [1:0] quadrant_code(input logic negative_i, input logic negative_q);
    quadrant_code = {negative_q, negative_i ^ negative_q};
  endfunction

  // Clock the synchronizer once per rotated symbol
  // It steps with the carrier loop, so that its step and flags stay aligned
  // with the phase detector.
  logic sync_clk;

  clock_gate u_sync_gate (
    .clk         (clk),
    .enable      ((advance && rotated_valid) || rst),
    .test_enable (test_enable),
    .gated_clk   (sync_clk)
  );

  // Keep the last 32 codes, oldest in entry 0
  logic [30:0][1:0] history;
  logic [31:0][1:0] window;

  assign window = {quadrant_code(rotated_sign[1], rotated_sign[0]), history};

  // Count the terms of each rotation
  logic [31:0][1:0] term;
  logic [3:0][31:0] match;
  logic [3:0][5:0]  window_count;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      term[i] = window[i] - quadrant_code(UNIQUE_WORD_I[31 - i], UNIQUE_WORD_Q[31 - i]);
      for (int q = 0; q < 4; q++) begin
        match[q][i] = term[i] == 2'(q);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      window_count[q] = 6'd0;
      for (int i = 0; i < 32; i++) begin
        window_count[q] = window_count[q] + 6'(match[q][i]);
      end
    end
  end

  logic            count_valid;
  logic [3:0][5:0] count;

  always_ff @(posedge sync_clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      history <= '0;
    end else begin
      count_valid <= 1'b1;
      history <= window[31:1];
    end
    count <= window_count;
  end

  // Pick the strongest rotation, the lowest on a tie
  logic [1:0] best;
  logic [5:0] best_count;

  always_comb begin
    best = 2'd0;
    best_count = count[0];
    for (int q = 1; q < 4; q++) begin
      if (count[q] > best_count) begin
        best = 2'(q);
        best_count = count[q];
      end
    end
  end

  // Judge the symbol and place it in the frame
  logic        synced;
  logic        locked;
  logic [1:0]  misses;
  logic        synced_next;
  logic        locked_next;
  logic [1:0]  misses_next;
  logic [11:0] position;
  logic [11:0] position_next;
  logic [11:0] symbol_position;
  logic [11:0] field_end;
  logic        hit;
  logic        hit_zero;
  logic        judged;

  assign field_end = 12'(PILOT_SYMBOLS - 1);
  assign hit = best_count >= threshold;
  assign hit_zero = count[0] >= threshold;
  assign position_next = (position >= frame_length - 12'd1) ? 12'd0 : position + 12'd1;
  assign judged = !synced || position_next == field_end;
  assign symbol_position = (judged && hit) ? field_end : position_next;

  always_comb begin
    synced_next = synced;
    locked_next = locked;
    misses_next = misses;
    if (!synced) begin
      synced_next = hit;
    end else if (judged && hit_zero) begin
      locked_next = 1'b1;
      misses_next = 2'd0;
    end else if (judged && hit) begin
      misses_next = 2'd0;
    end else if (judged && !hit) begin
      if (locked && misses != 2'd2) begin
        misses_next = misses + 2'd1;
      end else begin
        synced_next = 1'b0;
        locked_next = 1'b0;
        misses_next = 2'd0;
      end
    end
  end

  // Flag the symbol by the state that its judgement leaves
  always_ff @(posedge sync_clk) begin
    if (rst) begin
      synced <= 1'b0;
      locked <= 1'b0;
      misses <= 2'd0;
      position <= 12'd0;
      step <= 2'd0;
      pilot <= 1'b0;
      pilot_sign <= 2'd0;
      start <= 1'b0;
      lock <= 1'b0;
    end else if (count_valid) begin
      synced <= synced_next;
      locked <= locked_next;
      misses <= misses_next;
      position <= symbol_position;
      step <= (judged && hit) ? best : 2'd0;
      pilot <= locked_next && symbol_position <= field_end;
      pilot_sign <= {UNIQUE_WORD_I[5'd31 - symbol_position[4:0]], UNIQUE_WORD_Q[5'd31 - symbol_position[4:0]]};
      start <= locked_next && symbol_position == 12'd0;
      lock <= locked_next;
    end
  end

  assign stat_lock = locked;
  assign stat_sync = synced;

endmodule
