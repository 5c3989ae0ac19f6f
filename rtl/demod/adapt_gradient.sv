// Gradient multiply-accumulate

module adapt_gradient (
  input  logic               clk,
  input  logic               enable,
  input  logic               accumulate,
  input  logic        [13:0] error,
  input  logic        [15:0] sample,
  output logic signed [16:0] gradient_i,
  output logic signed [16:0] gradient_q
);

  // Split the error and sample into I and Q
  logic signed [6:0] error_i;
  logic signed [6:0] error_q;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  assign error_i = error[13:7];
  assign error_q = error[6:0];
  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];

  // Multiply the error by the conjugate sample
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  assign product_i = 16'(error_i) * 16'(sample_i) + 16'(error_q) * 16'(sample_q);
  assign product_q = 16'(error_q) * 16'(sample_i) - 16'(error_i) * 16'(sample_q);

  // Start or add to the sum
  always_ff @(posedge clk) begin
    if (enable) begin
      if (accumulate) begin
        gradient_i <= gradient_i + 17'(product_i);
        gradient_q <= gradient_q + 17'(product_q);
      end else begin
        gradient_i <= 17'(product_i);
        gradient_q <= 17'(product_q);
      end
    end
  end

endmodule
