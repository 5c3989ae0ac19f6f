// LLR demapper

module llr_demap (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Decided symbols from the carrier loop
  input  logic        decided_valid,
  input  logic [23:0] decided_symbol,
  input  logic        start,

  // Settings
  input  logic        mod32,
  input  logic [7:0]  radius1,
  input  logic [7:0]  radius2,
  input  logic [7:0]  radius3,
  input  logic [3:0]  llr_shift,

  // LLRs
  output logic [24:0] llr_data,
  output logic        llr_valid,
  output logic        llr_sof
);

  // Unit vectors of the template, points 0 and 2 sharing vector 0
  localparam int VECTORS = 7;
  localparam logic [VECTORS-1:0][7:0] UNIT_I = {8'd50, 8'd142, 8'd212, 8'd250, 8'd66, 8'd246, 8'd180};
  localparam logic [VECTORS-1:0][7:0] UNIT_Q = {8'd250, 8'd212, 8'd142, 8'd50, 8'd246, 8'd66, 8'd180};
  localparam int VECTOR [8] = '{0, 1, 0, 2, 3, 4, 5, 6};
  localparam int RING [8] = '{0, 1, 1, 1, 2, 2, 2, 2};
  localparam int METRIC = 20;

  // Take the smaller metric
  function automatic logic signed [METRIC-1:0] minimum(input logic signed [METRIC-1:0] a, input logic signed [METRIC-1:0] b);
    minimum = (b < a) ? b : a;
  endfunction

  // Take the larger or the smaller difference
  function automatic logic signed [9:0] larger(input logic signed [9:0] a, input logic signed [9:0] b);
    larger = (b > a) ? b : a;
  endfunction

  function automatic logic signed [9:0] smaller(input logic signed [9:0] a, input logic signed [9:0] b);
    smaller = (b < a) ? b : a;
  endfunction

  // Clock the pipeline while a symbol is in flight
  logic demap_clk;
  logic axis_valid;
  logic operand_valid;
  logic metric_valid;
  logic ratio_valid;

  clock_gate u_demap_gate (
    .clk         (clk),
    .enable      (decided_valid || axis_valid || operand_valid || metric_valid || ratio_valid || llr_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (demap_clk)
  );

  // Fold into the first quadrant, w = r / 4
  logic signed [9:0] fold_i;
  logic signed [9:0] fold_q;
  logic [9:0]        absolute_i;
  logic [9:0]        absolute_q;

  assign fold_i = 10'(signed'(decided_symbol[23:12]) >>> 2);
  assign fold_q = 10'(signed'(decided_symbol[11:0]) >>> 2);
  assign absolute_i = fold_i[9] ? 10'(-fold_i) : fold_i;
  assign absolute_q = fold_q[9] ? 10'(-fold_q) : fold_q;

  // Project onto each unit vector, S = X + Y and D = Y - X
  logic [8:0]        project_i [VECTORS];
  logic [8:0]        project_q [VECTORS];
  logic [9:0]        axis_sum [VECTORS];
  logic signed [9:0] axis_difference [VECTORS];
  logic              axis_negative_i;
  logic              axis_negative_q;
  logic              axis_start;

  always_comb begin
    for (int v = 0; v < VECTORS; v++) begin
      project_i[v] = 9'((18'(absolute_i) * UNIT_I[v]) >> 8);
      project_q[v] = 9'((18'(absolute_q) * UNIT_Q[v]) >> 8);
    end
  end

  always_ff @(posedge demap_clk) begin
    if (rst) begin
      axis_valid <= 1'b0;
    end else begin
      axis_valid <= decided_valid;
    end
    for (int v = 0; v < VECTORS; v++) begin
      axis_sum[v] <= 10'(project_q[v]) + 10'(project_i[v]);
      axis_difference[v] <= 10'(project_q[v]) - 10'(project_i[v]);
    end
    axis_negative_i <= fold_i[9];
    axis_negative_q <= fold_q[9];
    axis_start <= start;
  end

  // Form the multiplier operands
  // Each metric R^2 - 2 R x is formed as R (R - 2 x). Within one ring the
  // nearest mirror across the Q axis is the point of largest D, and across
  // the I axis the point of smallest D, so only those are multiplied.
  logic [2:0][7:0]    radius;
  logic signed [9:0]  largest [3];
  logic signed [9:0]  smallest [3];
  logic signed [11:0] own_operand [8];
  logic signed [11:0] mirror_i_operand [3];
  logic signed [11:0] mirror_q_operand [3];
  logic               operand_negative_i;
  logic               operand_negative_q;
  logic               operand_start;

  assign radius = {radius3, radius2, radius1};
  assign largest[0] = axis_difference[0];
  assign largest[1] = larger(axis_difference[0], larger(axis_difference[1], axis_difference[2]));
  assign largest[2] = larger(larger(axis_difference[3], axis_difference[4]), larger(axis_difference[5], axis_difference[6]));
  assign smallest[0] = axis_difference[0];
  assign smallest[1] = smaller(axis_difference[0], smaller(axis_difference[1], axis_difference[2]));
  assign smallest[2] = smaller(smaller(axis_difference[3], axis_difference[4]), smaller(axis_difference[5], axis_difference[6]));

  always_ff @(posedge demap_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= axis_valid;
    end
    for (int d = 0; d < 8; d++) begin
      own_operand[d] <= 12'(radius[RING[d]]) - 12'({axis_sum[VECTOR[d]], 1'b0});
    end
    for (int n = 0; n < 3; n++) begin
      mirror_i_operand[n] <= 12'(radius[n]) - (12'(largest[n]) <<< 1);
      mirror_q_operand[n] <= 12'(radius[n]) + (12'(smallest[n]) <<< 1);
    end
    operand_negative_i <= axis_negative_i;
    operand_negative_q <= axis_negative_q;
    operand_start <= axis_start;
  end

  // Multiply by the ring radius and take the minima of point pairs
  logic signed [METRIC-1:0] own [8];
  logic signed [METRIC-1:0] mirror_i [3];
  logic signed [METRIC-1:0] mirror_q [3];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      own[d] = signed'({1'b0, radius[RING[d]]}) * own_operand[d];
    end
    for (int n = 0; n < 3; n++) begin
      mirror_i[n] = signed'({1'b0, radius[n]}) * mirror_i_operand[n];
      mirror_q[n] = signed'({1'b0, radius[n]}) * mirror_q_operand[n];
    end
  end

  logic signed [METRIC-1:0] own01;
  logic signed [METRIC-1:0] own23;
  logic signed [METRIC-1:0] own03;
  logic signed [METRIC-1:0] own12;
  logic signed [METRIC-1:0] own45;
  logic signed [METRIC-1:0] own67;
  logic signed [METRIC-1:0] own47;
  logic signed [METRIC-1:0] own56;
  logic signed [METRIC-1:0] inner_mirror_i;
  logic signed [METRIC-1:0] outer_mirror_i;
  logic signed [METRIC-1:0] inner_mirror_q;
  logic signed [METRIC-1:0] outer_mirror_q;
  logic                     metric_negative_i;
  logic                     metric_negative_q;
  logic                     metric_start;

  always_ff @(posedge demap_clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= operand_valid;
    end
    own01 <= minimum(own[0], own[1]);
    own23 <= minimum(own[2], own[3]);
    own03 <= minimum(own[0], own[3]);
    own12 <= minimum(own[1], own[2]);
    own45 <= minimum(own[4], own[5]);
    own67 <= minimum(own[6], own[7]);
    own47 <= minimum(own[4], own[7]);
    own56 <= minimum(own[5], own[6]);
    inner_mirror_i <= minimum(mirror_i[0], mirror_i[1]);
    outer_mirror_i <= mirror_i[2];
    inner_mirror_q <= minimum(mirror_q[0], mirror_q[1]);
    outer_mirror_q <= mirror_q[2];
    metric_negative_i <= operand_negative_i;
    metric_negative_q <= operand_negative_q;
    metric_start <= operand_start;
  end

  // Take the minima over each label group
  // The quadrant bits take the mirror as bit one, and are negated in the
  // lower half-planes by swapping the operands. In 16-APSK the label bits
  // move down one place and bit 0 is zero.
  logic signed [METRIC-1:0] inner_own;
  logic signed [METRIC-1:0] outer_own;
  logic signed [METRIC-1:0] best_own;
  logic signed [METRIC-1:0] best_mirror_i;
  logic signed [METRIC-1:0] best_mirror_q;
  logic signed [METRIC-1:0] bit_one [5];
  logic signed [METRIC-1:0] bit_zero [5];

  assign inner_own = minimum(own01, own23);
  assign outer_own = minimum(own45, own67);
  assign best_own = mod32 ? minimum(inner_own, outer_own) : inner_own;
  assign best_mirror_i = mod32 ? minimum(inner_mirror_i, outer_mirror_i) : inner_mirror_i;
  assign best_mirror_q = mod32 ? minimum(inner_mirror_q, outer_mirror_q) : inner_mirror_q;

  always_comb begin
    bit_one[4] = metric_negative_i ? best_own : best_mirror_i;
    bit_zero[4] = metric_negative_i ? best_mirror_i : best_own;
    bit_one[3] = metric_negative_q ? best_own : best_mirror_q;
    bit_zero[3] = metric_negative_q ? best_mirror_q : best_own;
    if (mod32) begin
      bit_one[2] = outer_own;
      bit_zero[2] = inner_own;
      bit_one[1] = minimum(own23, own56);
      bit_zero[1] = minimum(own01, own47);
      bit_one[0] = minimum(own12, own45);
      bit_zero[0] = minimum(own03, own67);
    end else begin
      bit_one[2] = own23;
      bit_zero[2] = own01;
      bit_one[1] = own12;
      bit_zero[1] = own03;
      bit_one[0] = '0;
      bit_zero[0] = '0;
    end
  end

  logic signed [METRIC:0] ratio [5];
  logic                   ratio_start;

  always_ff @(posedge demap_clk) begin
    if (rst) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= metric_valid;
    end
    for (int b = 0; b < 5; b++) begin
      ratio[b] <= (METRIC + 1)'(bit_one[b]) - (METRIC + 1)'(bit_zero[b]);
    end
    ratio_start <= metric_start;
  end

  // Scale and clip each LLR
  logic signed [METRIC:0] scaled [5];
  logic [4:0][4:0]        clipped;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      scaled[b] = ratio[b] >>> llr_shift;
      if (scaled[b] > (METRIC + 1)'(15)) begin
        clipped[b] = 5'd15;
      end else if (scaled[b] < -(METRIC + 1)'(15)) begin
        clipped[b] = 5'h11;
      end else begin
        clipped[b] = scaled[b][4:0];
      end
    end
  end

  always_ff @(posedge demap_clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_sof <= 1'b0;
    end else begin
      llr_valid <= ratio_valid;
      llr_sof <= ratio_valid && ratio_start;
    end
    llr_data <= clipped;
  end

endmodule
