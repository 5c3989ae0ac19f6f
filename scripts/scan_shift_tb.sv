// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic clock;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clock(clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Return the input bit of a chain for one cycle: 0011 until the chain is full, then random
  function automatic bit pattern_bit(int chain, int cycle, ref logic [31:0] state);
    if (cycle < length[chain] + 4) begin
      return cycle[1];
    end
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  // Return the delay in cycles at which the output matches the input, or -1
  function automatic int matching_delay(int chain, int cycles);
    for (int delay = 1; delay < cycles; delay++) begin
      int matched;
      matched = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[chain])) begin
          break;
        end
        matched++;
      end
      if (matched == cycles - delay && matched > 64) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    logic [31:0] state [CHAINS];

    // Read the chain lengths that the netlist gives
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("scan-shift: FAIL no length for chain %0d", c);
        $fatal(1);
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), flag));
      inverted[c] = flag != 0;
      state[c] = 32'h9E37_79B9 ^ (c * 32'h0101_0101);
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = 3 * longest + 16;
    $display("scan-shift: %0d chains, longest %0d flops, %0d shift cycles of %0.0f ns", CHAINS, longest, cycles,
             PERIOD);

    // Hold the shift mode from the start
    clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Shift: new input on the falling edge, output sampled just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2);
      clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(pattern_bit(c, cycle, state[c]));
        scan_in[c] = pattern[c][cycle];
      end
      #(PERIOD / 2 - 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(scan_out[c]);
      end
      #2.0;
      clock = 1'b1;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan-shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Compare each output with its input delayed by the chain length
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int unknowns;
      int first;
      mismatches = 0;
      unknowns = 0;
      first = -1;
      for (int cycle = length[c]; cycle < cycles; cycle++) begin
        logic expected;
        expected = pattern[c][cycle - length[c]] ^ inverted[c];
        if ($isunknown(observed[c][cycle])) begin
          unknowns++;
        end else if (observed[c][cycle] !== expected) begin
          mismatches++;
        end
        if (observed[c][cycle] !== expected && first < 0) begin
          first = cycle;
        end
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("scan-shift: chain %0d length %0d passed, %0d bits compared", c, length[c], cycles - length[c]);
      end else begin
        int delay;
        failed++;
        delay = matching_delay(c, cycles);
        $display("scan-shift: chain %0d length %0d FAILED, %0d mismatches and %0d unknown bits from cycle %0d", c,
                 length[c], mismatches, unknowns, first);
        if (delay > 0) begin
          $display("scan-shift: chain %0d passes its data after %0d cycles, not %0d", c, delay, length[c]);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
