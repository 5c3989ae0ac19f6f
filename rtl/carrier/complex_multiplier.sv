// Pipelined complex multiplier

module complex_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [49:0] product
);

  // Operands, x = a + jb and h = c + jd
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] h_i;
  logic signed [11:0] h_q;

  assign x_i = multiplicand[23:12];
  assign x_q = multiplicand[11:0];
  assign h_i = multiplier[23:12];
  assign h_q = multiplier[11:0];

  // Pre-add and register, for three real products instead of four
  logic signed [11:0] a;
  logic signed [11:0] b;
  logic signed [11:0] c;
  logic signed [12:0] ab_sum;
  logic signed [12:0] dc_diff;
  logic signed [12:0] cd_sum;

  always_ff @(posedge clk) begin
    a <= x_i;
    b <= x_q;
    c <= h_i;
    ab_sum <= 13'(x_i) + 13'(x_q);
    dc_diff <= 13'(h_q) - 13'(h_i);
    cd_sum <= 13'(h_i) + 13'(h_q);
  end

  // Real products
  logic signed [24:0] product_c;
  logic signed [24:0] product_a;
  logic signed [24:0] product_b;

  always_ff @(posedge clk) begin
    product_c <= c * ab_sum;
    product_a <= a * dc_diff;
    product_b <= b * cd_sum;
  end

  // Combine, ac - bd = c(a+b) - b(c+d) and ad + bc = c(a+b) + a(d-c)
  logic signed [24:0] real_part;
  logic signed [24:0] imag_part;

  always_ff @(posedge clk) begin
    real_part <= product_c - product_b;
    imag_part <= product_c + product_a;
  end

  assign product = {real_part, imag_part};

endmodule
