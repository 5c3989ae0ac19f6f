// Pruned inverse FFT

module ose_ifft
  import demod_pkg::*;
#(
  localparam int SUM_WIDTH = 25 + $clog2(SUBFILTERS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  // Filtered pairs
  input  logic                     filtered_valid,
  input  logic [1:0]               filtered_pair,
  input  logic [4*SUM_WIDTH-1:0]   filtered_data,
  input  logic [15:0]              filtered_index,

  // Symbol pair, {z(2b+1), z(2b)}
  output logic                     pair_valid,
  output logic [47:0]              pair_z,
  output logic [15:0]              pair_index
);

  localparam int ACC_WIDTH = SUM_WIDTH + 3;

  // Split the pair into I and Q
  logic signed [SUM_WIDTH-1:0] low_i;
  logic signed [SUM_WIDTH-1:0] low_q;
  logic signed [SUM_WIDTH-1:0] high_i;
  logic signed [SUM_WIDTH-1:0] high_q;

  assign low_q = filtered_data[0 +: SUM_WIDTH];
  assign low_i = filtered_data[SUM_WIDTH +: SUM_WIDTH];
  assign high_q = filtered_data[2 * SUM_WIDTH +: SUM_WIDTH];
  assign high_i = filtered_data[3 * SUM_WIDTH +: SUM_WIDTH];

  // Accumulate over the four pairs
  // A4 takes Y(2m) - Y(2m+1) and A6 takes Y(2m) - jY(2m+1), negated for odd m.
  logic                        first;
  logic                        negate;
  logic signed [ACC_WIDTH-1:0] base4_i;
  logic signed [ACC_WIDTH-1:0] base4_q;
  logic signed [ACC_WIDTH-1:0] base6_i;
  logic signed [ACC_WIDTH-1:0] base6_q;
  logic signed [ACC_WIDTH-1:0] acc4_i;
  logic signed [ACC_WIDTH-1:0] acc4_q;
  logic signed [ACC_WIDTH-1:0] acc6_i;
  logic signed [ACC_WIDTH-1:0] acc6_q;
  logic                        acc_done;

  assign first = filtered_pair == 2'd0;
  assign negate = filtered_pair[0];
  assign base4_i = first ? '0 : acc4_i;
  assign base4_q = first ? '0 : acc4_q;
  assign base6_i = first ? '0 : acc6_i;
  assign base6_q = first ? '0 : acc6_q;

  always_ff @(posedge clk) begin
    acc4_i <= base4_i + ACC_WIDTH'(low_i) - ACC_WIDTH'(high_i);
    acc4_q <= base4_q + ACC_WIDTH'(low_q) - ACC_WIDTH'(high_q);
    if (negate) begin
      acc6_i <= base6_i - ACC_WIDTH'(low_i) - ACC_WIDTH'(high_q);
      acc6_q <= base6_q - ACC_WIDTH'(low_q) + ACC_WIDTH'(high_i);
    end else begin
      acc6_i <= base6_i + ACC_WIDTH'(low_i) + ACC_WIDTH'(high_q);
      acc6_q <= base6_q + ACC_WIDTH'(low_q) - ACC_WIDTH'(high_i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= filtered_valid && filtered_pair == 2'd3;
    end
  end

  // Scale by 2^-10 and saturate to 12 bits
  function automatic logic [11:0] scale(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-11:0] shifted;
    shifted = (ACC_WIDTH-10)'(value >>> 10);
    if (shifted > 2047) begin
      return 12'h7ff;
    end
    if (shifted < -2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // Load the pair once a block
  // The gate opens on acc_done rather than pair_valid, because pair_z must
  // hold the finished sums by the cycle of pair_valid.
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (acc_done),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_z <= {scale(acc6_i), scale(acc6_q), scale(acc4_i), scale(acc4_q)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= acc_done;
    end
  end

  // Block index, taken with the last pair
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (filtered_valid && filtered_pair == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    pair_index <= filtered_index;
  end

endmodule
