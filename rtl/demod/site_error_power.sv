// Site error power monitor

module site_error_power (
  input  logic        clk_sym,
  input  logic        rst_sym,

  // Error words as written to the history, {err_I, err_Q}
  input  logic        word_valid,
  input  logic [13:0] word,

  // Mean power of the last window, two fraction bits
  output logic [15:0] power
);

  // Square both halves
  logic signed [6:0] error_i;
  logic signed [6:0] error_q;
  logic [13:0]       word_power;

  assign error_i = word[13:7];
  assign error_q = word[6:0];
  assign word_power = 14'(error_i * error_i) + 14'(error_q * error_q);

  // Sum the window of 256 words
  logic [21:0] sum;
  logic [7:0]  count;
  logic [21:0] window_sum;

  assign window_sum = sum + 22'(word_power);

  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      sum <= '0;
      count <= '0;
    end else if (word_valid) begin
      count <= count + 8'd1;
      sum <= count == 8'd255 ? '0 : window_sum;
    end
  end

  // Take the closed window's mean through an enable, not a clock gate
  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      power <= '0;
    end else if (word_valid && count == 8'd255) begin
      power <= window_sum[21:6];
    end
  end

endmodule
