// Overlap-save forward FFT

module ose_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Samples
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic [7:0]  smp_index,

  // Bin pairs, {X(2m+1), X(2m)} with m = bin_pair
  output logic        bin_valid,
  output logic [1:0]  bin_pair,
  output logic [47:0] bin_data,
  output logic [15:0] bin_index
);

  // Block fill
  logic [1:0]  fill_count;
  logic        block_done;
  logic [7:0]  fill_index_first;
  logic [7:0]  fill_index_second;
  logic [15:0] block_index;

  assign block_done = smp_valid && fill_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
    end else if (smp_valid) begin
      fill_count <= fill_count + 2'd1;
    end
  end

  // Capture the history words of x(4b) and x(4b+2)
  always_ff @(posedge clk) begin
    if (smp_valid && fill_count == 2'd0) begin
      fill_index_first <= smp_index;
    end
    if (smp_valid && fill_count == 2'd2) begin
      fill_index_second <= smp_index;
    end
  end

  // Clock the block registers once a block
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_index <= {fill_index_second, fill_index_first};
  end

  // Sample window, newest last
  // Only the four newest entries are reset, since the others shift out before
  // the first block uses them.
  logic [15:0] window [7];

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      for (int n = 0; n < 6; n++) begin
        window[n] <= window[n + 1];
      end
      window[6] <= smp_data;
    end
    if (rst) begin
      for (int n = 3; n < 7; n++) begin
        window[n] <= '0;
      end
    end
  end

  // Frame, the seven stored samples and the incoming one
  logic signed [7:0] frame_i [8];
  logic signed [7:0] frame_q [8];

  always_comb begin
    for (int n = 0; n < 7; n++) begin
      frame_i[n] = window[n][15:8];
      frame_q[n] = window[n][7:0];
    end
    frame_i[7] = smp_data[15:8];
    frame_q[7] = smp_data[7:0];
  end

  // First butterflies of both 4-point DFTs, even half 0 and odd half 1
  logic signed [8:0] ac_sum_i [2];
  logic signed [8:0] ac_sum_q [2];
  logic signed [8:0] ac_diff_i [2];
  logic signed [8:0] ac_diff_q [2];
  logic signed [8:0] bd_sum_i [2];
  logic signed [8:0] bd_sum_q [2];
  logic signed [8:0] bd_diff_i [2];
  logic signed [8:0] bd_diff_q [2];
  logic              butterfly_valid;

  always_ff @(posedge block_clk) begin
    for (int h = 0; h < 2; h++) begin
      ac_sum_i[h] <= 9'(frame_i[h]) + 9'(frame_i[h + 4]);
      ac_sum_q[h] <= 9'(frame_q[h]) + 9'(frame_q[h + 4]);
      ac_diff_i[h] <= 9'(frame_i[h]) - 9'(frame_i[h + 4]);
      ac_diff_q[h] <= 9'(frame_q[h]) - 9'(frame_q[h + 4]);
      bd_sum_i[h] <= 9'(frame_i[h + 2]) + 9'(frame_i[h + 6]);
      bd_sum_q[h] <= 9'(frame_q[h + 2]) + 9'(frame_q[h + 6]);
      bd_diff_i[h] <= 9'(frame_i[h + 2]) - 9'(frame_i[h + 6]);
      bd_diff_q[h] <= 9'(frame_q[h + 2]) - 9'(frame_q[h + 6]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= block_done;
    end
  end

  // Clock the butterfly results once a block
  logic butterfly_clk;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (butterfly_valid),
    .test_enable (test_enable),
    .gated_clk   (butterfly_clk)
  );

  // Even DFT E(k)
  logic signed [9:0] even_i [4];
  logic signed [9:0] even_q [4];

  always_ff @(posedge butterfly_clk) begin
    even_i[0] <= 10'(ac_sum_i[0]) + 10'(bd_sum_i[0]);
    even_q[0] <= 10'(ac_sum_q[0]) + 10'(bd_sum_q[0]);
    even_i[1] <= 10'(ac_diff_i[0]) + 10'(bd_diff_q[0]);
    even_q[1] <= 10'(ac_diff_q[0]) - 10'(bd_diff_i[0]);
    even_i[2] <= 10'(ac_sum_i[0]) - 10'(bd_sum_i[0]);
    even_q[2] <= 10'(ac_sum_q[0]) - 10'(bd_sum_q[0]);
    even_i[3] <= 10'(ac_diff_i[0]) - 10'(bd_diff_q[0]);
    even_q[3] <= 10'(ac_diff_q[0]) + 10'(bd_diff_i[0]);
  end

  // Odd DFT, T0 and T2 directly
  // T2 = O2.Q - j O2.I
  logic signed [9:0] twiddled0_i;
  logic signed [9:0] twiddled0_q;
  logic signed [9:0] twiddled2_i;
  logic signed [9:0] twiddled2_q;

  always_ff @(posedge butterfly_clk) begin
    twiddled0_i <= 10'(ac_sum_i[1]) + 10'(bd_sum_i[1]);
    twiddled0_q <= 10'(ac_sum_q[1]) + 10'(bd_sum_q[1]);
    twiddled2_i <= 10'(ac_sum_q[1]) - 10'(bd_sum_q[1]);
    twiddled2_q <= 10'(bd_sum_i[1]) - 10'(ac_sum_i[1]);
  end

  // Arguments of R for T1 and T3, taken straight from the butterflies
  // O1 = (acd.I + bdd.Q) + j(acd.Q - bdd.I) and O3 = (acd.I - bdd.Q) + j(acd.Q + bdd.I)
  logic signed [10:0] scale_arg [4];
  logic               odd_valid;

  always_ff @(posedge butterfly_clk) begin
    scale_arg[0] <= 11'(ac_diff_i[1]) + 11'(ac_diff_q[1]) + 11'(bd_diff_q[1]) - 11'(bd_diff_i[1]);
    scale_arg[1] <= 11'(ac_diff_q[1]) - 11'(ac_diff_i[1]) - 11'(bd_diff_i[1]) - 11'(bd_diff_q[1]);
    scale_arg[2] <= 11'(ac_diff_q[1]) - 11'(ac_diff_i[1]) + 11'(bd_diff_i[1]) + 11'(bd_diff_q[1]);
    scale_arg[3] <= 11'(bd_diff_q[1]) - 11'(bd_diff_i[1]) - 11'(ac_diff_i[1]) - 11'(ac_diff_q[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_valid <= 1'b0;
    end else begin
      odd_valid <= butterfly_valid;
    end
  end

  // Scale by 181/256 for T1 and T3
  logic signed [18:0] scaled [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      scaled[n] = 19'(scale_arg[n]) * 19'sd181;
    end
  end

  // Hold E and T for the four output cycles
  logic signed [9:0]  hold_even_i [4];
  logic signed [9:0]  hold_even_q [4];
  logic signed [10:0] hold_twiddled_i [4];
  logic signed [10:0] hold_twiddled_q [4];
  logic               hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (odd_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_even_i <= even_i;
    hold_even_q <= even_q;
    hold_twiddled_i[0] <= 11'(twiddled0_i);
    hold_twiddled_q[0] <= 11'(twiddled0_q);
    hold_twiddled_i[1] <= scaled[0][18:8];
    hold_twiddled_q[1] <= scaled[1][18:8];
    hold_twiddled_i[2] <= 11'(twiddled2_i);
    hold_twiddled_q[2] <= 11'(twiddled2_q);
    hold_twiddled_i[3] <= scaled[2][18:8];
    hold_twiddled_q[3] <= scaled[3][18:8];
  end

  // Output sequence of four bin pairs
  logic       emit;
  logic [1:0] emit_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
      emit_pair <= '0;
    end else if (odd_valid) begin
      emit <= 1'b1;
      emit_pair <= '0;
    end else if (emit) begin
      emit <= emit_pair != 2'd3;
      emit_pair <= emit_pair + 2'd1;
    end
  end

  // Combine, X(k) = E(k) + T(k) and X(k+4) = E(k) - T(k)
  logic        upper_half;
  logic [1:0]  low_bin;
  logic [1:0]  high_bin;
  logic [11:0] low_i;
  logic [11:0] low_q;
  logic [11:0] high_i;
  logic [11:0] high_q;

  assign upper_half = emit_pair[1];
  assign low_bin = {emit_pair[0], 1'b0};
  assign high_bin = {emit_pair[0], 1'b1};

  always_comb begin
    if (upper_half) begin
      low_i = 12'(hold_even_i[low_bin]) - 12'(hold_twiddled_i[low_bin]);
      low_q = 12'(hold_even_q[low_bin]) - 12'(hold_twiddled_q[low_bin]);
      high_i = 12'(hold_even_i[high_bin]) - 12'(hold_twiddled_i[high_bin]);
      high_q = 12'(hold_even_q[high_bin]) - 12'(hold_twiddled_q[high_bin]);
    end else begin
      low_i = 12'(hold_even_i[low_bin]) + 12'(hold_twiddled_i[low_bin]);
      low_q = 12'(hold_even_q[low_bin]) + 12'(hold_twiddled_q[low_bin]);
      high_i = 12'(hold_even_i[high_bin]) + 12'(hold_twiddled_i[high_bin]);
      high_q = 12'(hold_even_q[high_bin]) + 12'(hold_twiddled_q[high_bin]);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    bin_pair <= emit_pair;
    bin_data <= {high_i, high_q, low_i, low_q};
  end

  // Take the block index with the first pair
  // It loads with the first pair rather than with the hold registers, because
  // the previous block's last pair reads it in the cycle after odd_valid.
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (emit && emit_pair == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    bin_index <= block_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= emit;
    end
  end

endmodule
