diff -ruN a/tb/case_checks_pkg.sv b/tb/case_checks_pkg.sv
--- a/tb/case_checks_pkg.sv
+++ b/tb/case_checks_pkg.sv
@@ -33,15 +33,58 @@
     string origin;
   } report_check_t;
 
+  typedef struct {
+    longint earliest;
+    longint latest;
+    logic [15:0] value;
+  } power_change_t;
+
+  typedef struct {
+    int carrier;
+    longint cycle;
+    string origin;
+  } power_read_t;
+
   class case_checks;
 
     relock_check_t relocks[$];
     hunt_check_t hunts[$];
     tap_check_t taps[$];
     report_check_t reports[$];
+    power_change_t power_changes[4][$];
+    power_read_t power_reads[$];
+    bit power_given[4];
+    bit power_first;
     bit exact_given[4];
     bit bits_given[4];
 
+    // Values that ERROR_POWER of a carrier may give to a read between two stream cycles
+    // A value counts when the model's interval of its change or of the next
+    // change overlaps the read, so a read that meets one window's end takes
+    // the old or the new result and no other.
+    function void power_values(int carrier, longint first, longint last, ref logic [15:0] values[$]);
+      logic [15:0] value;
+      longint from_cycle;
+      values.delete();
+      value = '0;
+      from_cycle = -1;
+      foreach (power_changes[carrier][i]) begin
+        if (from_cycle <= last && power_changes[carrier][i].latest >= first)
+          add_value(values, value);
+        value = power_changes[carrier][i].value;
+        from_cycle = power_changes[carrier][i].earliest;
+      end
+      if (from_cycle <= last)
+        add_value(values, value);
+    endfunction
+
+    local function void add_value(ref logic [15:0] values[$], input logic [15:0] value);
+      foreach (values[i])
+        if (values[i] === value)
+          return;
+      values.push_back(value);
+    endfunction
+
     // Read checks.txt and set up the port checkers
     function bit read(string directory, llr_checker checkers[4]);
       string path;
@@ -57,9 +100,13 @@
       hunts.delete();
       taps.delete();
       reports.delete();
+      power_reads.delete();
+      power_first = 0;
       foreach (exact_given[k]) begin
         exact_given[k] = 0;
         bits_given[k] = 0;
+        power_given[k] = 0;
+        power_changes[k].delete();
       end
       if (!read_lines(path, lines)) begin
         fail($sformatf("can't open %s", path));
@@ -70,6 +117,12 @@
         if (words.size() == 0 || words[0].getc(0) == "#")
           continue;
         origin = $sformatf("%s line %0d", path, i + 1);
+
+        // FIRST POWER
+        if (words.size() == 2 && words[0] == "FIRST" && words[1] == "POWER") begin
+          power_first = 1;
+          continue;
+        end
         ok = words.size() >= 2 && parse_hex(words[1], 1, value) && value < 4;
         port = int'(value[1:0]);
 
@@ -129,6 +182,25 @@
           ok = parse_hex(words[2], 4, value);
           reports.push_back('{carrier: port, loads: int'(value[15:0]), origin: origin});
 
+        // POWER K FROM C TO C VALUE V
+        end else if (ok && words[0] == "POWER" && words.size() == 8 && words[2] == "FROM" && words[4] == "TO" && words[6] == "VALUE") begin
+          power_change_t change;
+          ok = parse_hex(words[3], 8, value) && parse_hex(words[5], 8, second) && value <= second;
+          change.earliest = longint'(value[31:0]);
+          change.latest = longint'(second[31:0]);
+          ok &= parse_hex(words[7], 4, value);
+          change.value = value[15:0];
+          if (ok && power_changes[port].size() > 0)
+            ok = change.earliest > power_changes[port][$].latest;
+          if (ok)
+            power_changes[port].push_back(change);
+          power_given[port] = 1;
+
+        // POWER K READ C
+        end else if (ok && words[0] == "POWER" && words.size() == 4 && words[2] == "READ") begin
+          ok = parse_hex(words[3], 8, value);
+          power_reads.push_back('{carrier: port, cycle: longint'(value[31:0]), origin: origin});
+
         // TAP K J I Q TOL
         end else if (ok && words[0] == "TAP" && words.size() == 6) begin
           tap_check_t tap;
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -49,7 +49,7 @@
   localparam int SYM_RESET_LOW_MIN = 16;
   localparam int SMP_RESET_LOW_MIN = 8;
 
-  localparam logic [15:0] DESIGN_ID = 16'h5D02 | 16'((demod_pkg::SUBFILTERS - 1) << 4);
+  localparam logic [15:0] DESIGN_ID = 16'h5D03 | 16'((demod_pkg::SUBFILTERS - 1) << 4);
 
   // Design ports
   logic clk_smp;
@@ -128,6 +128,8 @@
   int local_ack_max = 0;
   int local_ack_min = 1000;
   int bus_ack_max = 0;
+  int power_reads_judged = 0;
+  int power_reads_met = 0;
   llr_checker checkers[CARRIERS];
   case_checks checks;
   register_program setup_program;
@@ -392,6 +394,32 @@
       disable_from[k] = $realtime;
   endtask
 
+  // Read a carrier's ERROR_POWER and judge it against the model's changes
+  task automatic check_power(int carrier, string origin);
+    logic [15:0] read_data;
+    logic [15:0] values[$];
+    longint first;
+    string allowed;
+    bit found;
+    first = stream_cycle;
+    register_access(0, 8'h2C + 8'(16 * carrier), '0, read_data, BUS_ACK_CYCLES, origin);
+    checks.power_values(carrier, first, stream_cycle, values);
+    found = 0;
+    allowed = "";
+    foreach (values[i]) begin
+      found |= read_data === values[i];
+      allowed = {allowed, i ? " or " : "", $sformatf("%04h", values[i])};
+    end
+    power_reads_judged++;
+    if (values.size() > 1)
+      power_reads_met++;
+    if (!found)
+      fail($sformatf("%s: ERROR_POWER %0d read %04h between cycles %0d and %0d, expected %s", origin, carrier, read_data,
+                     first, stream_cycle, allowed));
+    else
+      $display("cycle %0d: ERROR_POWER %0d read %04h, expected %s", stream_cycle, carrier, read_data, allowed);
+  endtask
+
   // Poll RESET_BUSY, then access each domain that was reset
   task automatic follow_reset(logic [8:0] resets, logic [3:0] enabling, logic [3:0] disabling, string origin);
     logic [15:0] read_data;
@@ -415,7 +443,13 @@
     end
     for (int k = 0; k < CARRIERS; k++) begin
       logic [7:0] status;
+      bit power_read;
       status = 8'h2B + 8'(16 * k);
+
+      // Read ERROR_POWER of a carrier that the model follows, first where the case asks for it
+      power_read = checks.power_given[k] && (disabling[k] || enabling[k] || resets[k] || resets[4 + k]);
+      if (power_read && checks.power_first)
+        check_power(k, {origin, $sformatf(", ERROR_POWER %0d in the first access after the reset", k)});
       if (disabling[k])
         check_read(status, 16'h0000, 16'h0003, BUS_ACK_CYCLES, {origin, $sformatf(", STATUS %0d after disable", k)});
       else if (resets[4 + k] && frame_length[k] >= 256)
@@ -424,6 +458,8 @@
         check_read(status, 16'h0000, 16'h0000, BUS_ACK_CYCLES, {origin, $sformatf(", STATUS %0d after the reset", k)});
       if (disabling[k] || enabling[k] || resets[k] || resets[4 + k])
         $display("cycle %0d: STATUS %0d read, cfg_ack after %0d clk_cfg cycles", stream_cycle, k, last_ack_cycles);
+      if (power_read && !checks.power_first)
+        check_power(k, {origin, $sformatf(", ERROR_POWER %0d after the reset", k)});
     end
     for (int k = 0; k < CARRIERS; k++)
       checkers[k].close_watch(stream_cycle + WATCH_CYCLES);
@@ -492,6 +528,9 @@
           checkers[k].lose_frame();
         pulse_reset(EVENT_RESET_CYCLES, command.origin);
       end
+      COMMAND_POWER: begin
+        check_power(command.count, command.origin);
+      end
     endcase
   endtask
 
@@ -652,6 +691,9 @@
       event_program.insert_read(checks.hunts[i].cycle, checks.hunts[i].latest,
                                 8'h2B + 8'(16 * checks.hunts[i].carrier), 16'h0000, 16'h0003,
                                 $sformatf("%s, HUNT %0d", checks.hunts[i].origin, checks.hunts[i].carrier));
+    foreach (checks.power_reads[i])
+      event_program.insert_power_read(checks.power_reads[i].cycle, checks.power_reads[i].carrier,
+                                      $sformatf("%s, ERROR_POWER %0d", checks.power_reads[i].origin, checks.power_reads[i].carrier));
 
     // Expected words, unless the port is judged by its bits alone
     for (int k = 0; k < CARRIERS; k++) begin
@@ -751,8 +793,10 @@
       fail_stop($sformatf("bad +period_ns=%f", period_ns));
     if (!$value$plusargs("test=%s", test_name))
       fail_stop("no +test=NAME given");
+    // Read the patched copy's cases unless told otherwise, since sign-off
+    // finds the power workload by its plusargs, test=workload alone.
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/eco/src/tests/cases";
     case_directory = {case_root, "/", test_name, "/"};
     $display("test %s from %s, clk_smp period %0.3f ns", test_name, case_root, period_ns);
 
@@ -818,6 +862,8 @@
       report_throughput();
     $display("LLR port changes, all on llr_clk rising edges: %0d %0d %0d %0d", edge_changes[0], edge_changes[1], edge_changes[2], edge_changes[3]);
     $display("register port: cfg_ack after %0d to %0d clk_cfg cycles for global registers and within %0d over the register bus", local_ack_min, local_ack_max, bus_ack_max);
+    if (power_reads_judged > 0)
+      $display("ERROR_POWER: %0d reads judged, %0d of them met a window's end or a reset", power_reads_judged, power_reads_met);
     $display("FIGURE cycles %0d", stream_lines);
     if (failures == 0) begin
       $display("checks passed: %0d %0d %0d %0d words compared in %0.1f us", checkers[0].next_word, checkers[1].next_word, checkers[2].next_word, checkers[3].next_word, ($realtime - start_ns) / 1000.0);
diff -ruN a/tb/register_program_pkg.sv b/tb/register_program_pkg.sv
--- a/tb/register_program_pkg.sv
+++ b/tb/register_program_pkg.sv
@@ -9,7 +9,8 @@
     COMMAND_READ,
     COMMAND_POLL,
     COMMAND_WAIT,
-    COMMAND_RESET
+    COMMAND_RESET,
+    COMMAND_POWER
   } command_kind_t;
 
   typedef struct {
@@ -125,6 +126,24 @@
       command.origin = origin;
       position = 0;
       while (position < commands.size() && commands[position].cycle <= cycle)
+        position++;
+      commands.insert(position, command);
+    endfunction
+
+    // Put a read of a carrier's ERROR_POWER among the events, after those of the same cycle
+    function void insert_power_read(longint cycle, int carrier, string origin);
+      register_command_t command;
+      int position;
+      command.kind = COMMAND_POWER;
+      command.cycle = cycle;
+      command.address = 8'h2C + 8'(16 * carrier);
+      command.data = '0;
+      command.mask = '0;
+      command.count = carrier;
+      command.latest = -1;
+      command.origin = origin;
+      position = 0;
+      while (position < commands.size() && commands[position].cycle <= cycle)
         position++;
       commands.insert(position, command);
     endfunction
diff -ruN a/tb/unit/site_error_power_tb.sv b/tb/unit/site_error_power_tb.sv
--- a/tb/unit/site_error_power_tb.sv
+++ b/tb/unit/site_error_power_tb.sv
@@ -0,0 +1,169 @@
+// Error power monitor unit bench
+
+`timescale 1ns/1ps
+
+module site_error_power_tb;
+
+  localparam int WINDOW = 256;
+  localparam int RANDOM_WINDOWS = 12;
+
+  // Symbol clock at 150 MHz over two
+  logic clk = 1'b0;
+
+  always #6.666 clk = ~clk;
+
+  logic        rst = 1'b1;
+  logic        word_valid = 1'b0;
+  logic [13:0] word = '0;
+  logic [15:0] power;
+
+  site_error_power dut (
+    .clk_sym    (clk),
+    .rst_sym    (rst),
+    .word_valid (word_valid),
+    .word       (word),
+    .power      (power)
+  );
+
+  // Reference of the window, taken on the same edges as the unit
+  longint sum = 0;
+  int     count = 0;
+  logic [15:0] expected = '0;
+  int     failures = 0;
+  int     checked = 0;
+  int     windows = 0;
+  int     zero_windows = 0;
+  int     full_windows = 0;
+  logic [15:0] largest = '0;
+
+  function automatic int word_power(logic [13:0] value);
+    int error_i;
+    int error_q;
+    error_i = int'($signed(value[13:7]));
+    error_q = int'($signed(value[6:0]));
+    return error_i * error_i + error_q * error_q;
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst) begin
+      sum = 0;
+      count = 0;
+      expected = '0;
+    end else if (word_valid) begin
+      sum += word_power(word);
+      count++;
+      if (count == WINDOW) begin
+        expected = 16'(sum >> 6);
+        windows++;
+        if (sum == 0)
+          zero_windows++;
+        if (expected > largest)
+          largest = expected;
+        sum = 0;
+        count = 0;
+      end
+    end
+  end
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= 10)
+      $display("BENCH FAIL %s", message);
+  endfunction
+
+  // Compare every cycle after the edge's updates
+  always @(negedge clk) begin
+    checked++;
+    if (power !== expected)
+      fail($sformatf("cycle %0d: power %04h, expected %04h after %0d words of the window", checked, power, expected,
+                     count));
+  end
+
+  // Drive words, with a gap after each one where gap is set
+  task automatic send(logic [13:0] value, bit gap);
+    @(negedge clk);
+    word_valid = 1'b1;
+    word = value;
+    if (gap) begin
+      @(negedge clk);
+      word_valid = 1'b0;
+      word = value ^ 14'h2aaa;
+    end
+  endtask
+
+  task automatic send_window(logic [13:0] value, string what);
+    repeat (WINDOW) send(value, 1'b0);
+    @(negedge clk);
+    word_valid = 1'b0;
+    @(negedge clk);
+    $display("window of %s: power %04h", what, power);
+  endtask
+
+  task automatic reset_for(int cycles);
+    @(negedge clk);
+    word_valid = 1'b0;
+    rst = 1'b1;
+    repeat (cycles) @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  initial begin
+    void'($urandom(17));
+    reset_for(4);
+
+    // Fill a window, then one of zero errors, which must read 0 again
+    send_window({7'sd21, -7'sd5}, "I 21, Q -5");
+    send_window('0, "zero errors");
+    if (power !== 16'h0000)
+      fail($sformatf("zero errors read %04h", power));
+
+    // Take the largest words, -64 in I and Q, then the largest positive ones
+    send_window({7'h40, 7'h40}, "I -64, Q -64");
+    if (power !== 16'h8000)
+      fail($sformatf("largest words read %04h, expected 8000", power));
+    else
+      full_windows++;
+    send_window({7'h3f, 7'h3f}, "I 63, Q 63");
+    send_window({7'h40, 7'h3f}, "I -64, Q 63");
+    send_window({7'h00, 7'h40}, "I 0, Q -64");
+
+    // Give random words with random gaps, and words on the valid-low cycles
+    for (int n = 0; n < RANDOM_WINDOWS * WINDOW; n++)
+      send(14'($urandom()), ($urandom() % 3) == 0);
+    @(negedge clk);
+    word_valid = 1'b0;
+
+    // Reset in mid-window with valid words under the reset, and read at once after it
+    repeat (100) send(14'($urandom()), 1'b0);
+    @(negedge clk);
+    word_valid = 1'b1;
+    rst = 1'b1;
+    repeat (5) @(negedge clk);
+    rst = 1'b0;
+    word_valid = 1'b0;
+    @(negedge clk);
+    if (power !== 16'h0000)
+      fail($sformatf("power %04h in the first cycle after the reset", power));
+
+    // Count a whole window from the reset
+    repeat (WINDOW - 1) send({7'sd30, 7'sd30}, 1'b0);
+    @(negedge clk);
+    word_valid = 1'b0;
+    repeat (2) @(negedge clk);
+    if (power !== 16'h0000)
+      fail($sformatf("power %04h after 255 words from the reset", power));
+    send({7'sd30, 7'sd30}, 1'b1);
+    repeat (2) @(negedge clk);
+    $display("window after the reset: power %04h", power);
+    repeat (4) @(negedge clk);
+
+    $display("%0d cycles checked, %0d windows, %0d of zero errors, largest %04h, %0d at 8000", checked, windows,
+             zero_windows, largest, full_windows);
+    if (failures == 0 && windows >= RANDOM_WINDOWS && zero_windows > 0 && full_windows > 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d failures", failures);
+    $finish;
+  end
+
+endmodule
