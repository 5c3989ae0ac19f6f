// Error power monitor unit bench

`timescale 1ns/1ps

module site_error_power_tb;

  localparam int WINDOW = 256;
  localparam int RANDOM_WINDOWS = 12;

  // Symbol clock at 150 MHz over two
  logic clk = 1'b0;

  always #6.666 clk = ~clk;

  logic        rst = 1'b1;
  logic        word_valid = 1'b0;
  logic [13:0] word = '0;
  logic [15:0] power;

  site_error_power dut (
    .clk_sym    (clk),
    .rst_sym    (rst),
    .word_valid (word_valid),
    .word       (word),
    .power      (power)
  );

  // Reference of the window, taken on the same edges as the unit
  longint sum = 0;
  int     count = 0;
  logic [15:0] expected = '0;
  int     failures = 0;
  int     checked = 0;
  int     windows = 0;
  int     zero_windows = 0;
  int     full_windows = 0;
  logic [15:0] largest = '0;

  function automatic int word_power(logic [13:0] value);
    int error_i;
    int error_q;
    error_i = int'($signed(value[13:7]));
    error_q = int'($signed(value[6:0]));
    return error_i * error_i + error_q * error_q;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      sum = 0;
      count = 0;
      expected = '0;
    end else if (word_valid) begin
      sum += word_power(word);
      count++;
      if (count == WINDOW) begin
        expected = 16'(sum >> 6);
        windows++;
        if (sum == 0)
          zero_windows++;
        if (expected > largest)
          largest = expected;
        sum = 0;
        count = 0;
      end
    end
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %s", message);
  endfunction

  // Compare every cycle after the edge's updates
  always @(negedge clk) begin
    checked++;
    if (power !== expected)
      fail($sformatf("cycle %0d: power %04h, expected %04h after %0d words of the window", checked, power, expected,
                     count));
  end

  // Drive words, with a gap after each one where gap is set
  task automatic send(logic [13:0] value, bit gap);
    @(negedge clk);
    word_valid = 1'b1;
    word = value;
    if (gap) begin
      @(negedge clk);
      word_valid = 1'b0;
      word = value ^ 14'h2aaa;
    end
  endtask

  task automatic send_window(logic [13:0] value, string what);
    repeat (WINDOW) send(value, 1'b0);
    @(negedge clk);
    word_valid = 1'b0;
    @(negedge clk);
    $display("window of %s: power %04h", what, power);
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    word_valid = 1'b0;
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    void'($urandom(17));
    reset_for(4);

    // Fill a window, then one of zero errors, which must read 0 again
    send_window({7'sd21, -7'sd5}, "I 21, Q -5");
    send_window('0, "zero errors");
    if (power !== 16'h0000)
      fail($sformatf("zero errors read %04h", power));

    // Take the largest words, -64 in I and Q, then the largest positive ones
    send_window({7'h40, 7'h40}, "I -64, Q -64");
    if (power !== 16'h8000)
      fail($sformatf("largest words read %04h, expected 8000", power));
    else
      full_windows++;
    send_window({7'h3f, 7'h3f}, "I 63, Q 63");
    send_window({7'h40, 7'h3f}, "I -64, Q 63");
    send_window({7'h00, 7'h40}, "I 0, Q -64");

    // Give random words with random gaps, and words on the valid-low cycles
    for (int n = 0; n < RANDOM_WINDOWS * WINDOW; n++)
      send(14'($urandom()), ($urandom() % 3) == 0);
    @(negedge clk);
    word_valid = 1'b0;

    // Reset in mid-window with valid words under the reset, and read at once after it
    repeat (100) send(14'($urandom()), 1'b0);
    @(negedge clk);
    word_valid = 1'b1;
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    word_valid = 1'b0;
    @(negedge clk);
    if (power !== 16'h0000)
      fail($sformatf("power %04h in the first cycle after the reset", power));

    // Count a whole window from the reset
    repeat (WINDOW - 1) send({7'sd30, 7'sd30}, 1'b0);
    @(negedge clk);
    word_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (power !== 16'h0000)
      fail($sformatf("power %04h after 255 words from the reset", power));
    send({7'sd30, 7'sd30}, 1'b1);
    repeat (2) @(negedge clk);
    $display("window after the reset: power %04h", power);
    repeat (4) @(negedge clk);

    $display("%0d cycles checked, %0d windows, %0d of zero errors, largest %04h, %0d at 8000", checked, windows,
             zero_windows, largest, full_windows);
    if (failures == 0 && windows >= RANDOM_WINDOWS && zero_windows > 0 && full_windows > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
