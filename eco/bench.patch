--- a/tb/case_checks_pkg.sv
+++ b/tb/case_checks_pkg.sv
@@ -13,6 +13,13 @@
 
   typedef struct {
     int carrier;
+    longint cycle;
+    longint latest;
+    string origin;
+  } hunt_check_t;
+
+  typedef struct {
+    int carrier;
     int tap;
     logic signed [15:0] tap_i;
     logic signed [15:0] tap_q;
@@ -29,6 +36,7 @@
   class case_checks;
 
     relock_check_t relocks[$];
+    hunt_check_t hunts[$];
     tap_check_t taps[$];
     report_check_t reports[$];
     bit exact_given[4];
@@ -46,6 +54,7 @@
       int port;
       path = {directory, "checks.txt"};
       relocks.delete();
+      hunts.delete();
       taps.delete();
       reports.delete();
       foreach (exact_given[k]) begin
@@ -81,6 +90,18 @@
           ok = parse_hex(words[3], 8, value);
           relocks.push_back('{carrier: port, cycle: longint'(value[31:0]), origin: origin});
 
+        // HUNT K AT C BY C
+        end else if (ok && words[0] == "HUNT" && words.size() == 6 && words[2] == "AT" && words[4] == "BY") begin
+          ok = parse_hex(words[3], 8, value) && parse_hex(words[5], 8, second) && value <= second;
+          hunts.push_back('{carrier: port, cycle: longint'(value[31:0]), latest: longint'(second[31:0]), origin: origin});
+
+        // FRAMES K FROM C COUNT N
+        end else if (ok && words[0] == "FRAMES" && words.size() == 6 && words[2] == "FROM" && words[4] == "COUNT") begin
+          ok = parse_hex(words[3], 8, value) && parse_hex(words[5], 4, second);
+          checkers[port].marks_from = longint'(value[31:0]);
+          checkers[port].marks_expected = int'(second[15:0]);
+          checkers[port].marks_origin = origin;
+
         // BITS K FRAME F FILE NAME
         end else if (ok && words[0] == "BITS" && words.size() == 6 && words[2] == "FRAME" && words[4] == "FILE") begin
           ok = parse_hex(words[3], 4, value) && value >= 64 && value < 4096;
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -42,7 +42,7 @@
   localparam int SYM_RESET_LOW_MIN = 16;
   localparam int SMP_RESET_LOW_MIN = 8;
 
-  localparam logic [15:0] DESIGN_ID = 16'h5D01;
+  localparam logic [15:0] DESIGN_ID = 16'h5D02;
 
   // Design ports
   logic clk_smp;
@@ -106,6 +106,7 @@
   real period_ns = DEFAULT_PERIOD_NS;
   bit idle_unknown = 0;
   string test_name = "";
+  string case_root = "";
   string case_directory = "";
   logic [67:0] samples[$];
   longint stream_lines = 0;
@@ -428,6 +429,7 @@
     logic [3:0] enabling;
     logic [3:0] disabling;
     int tries;
+    int failures_before;
     case (command.kind)
       COMMAND_WRITE: begin
         resets = '0;
@@ -461,7 +463,10 @@
       COMMAND_READ: begin
         if (command.latest >= 0 && stream_cycle > command.latest)
           fail($sformatf("%s: read could start only at cycle %0d, later than %0d", command.origin, stream_cycle, command.latest));
+        failures_before = failures;
         check_read(command.address, command.data, command.mask, ack_bound(command.address), command.origin);
+        if (command.latest >= 0 && failures == failures_before)
+          $display("%s: read %02h as expected, done at cycle %0d", command.origin, command.address, stream_cycle);
       end
       COMMAND_POLL: begin
         tries = 0;
@@ -495,6 +500,33 @@
     events_done = 1;
   endtask
 
+  // Read ID and compare it with this revision's
+  task automatic read_revision(string what, int bound);
+    logic [15:0] read_data;
+    register_access(0, 8'h00, '0, read_data, bound, {"revision, ", what});
+    if (read_data !== DESIGN_ID)
+      fail($sformatf("revision: %s reads %04h, expected %04h", what, read_data, DESIGN_ID));
+    else
+      $display("revision: %s reads %04h as expected", what, read_data);
+  endtask
+
+  // Read ID at once, after a write to it and in the first access after a reset
+  task automatic check_revision();
+    logic [15:0] unused;
+    read_revision("ID", LOCAL_ACK_CYCLES);
+    register_access(1, 8'h00, 16'hFFFF, unused, LOCAL_ACK_CYCLES, "revision, ID write");
+    read_revision("ID after a write of FFFF", LOCAL_ACK_CYCLES);
+
+    // Pulse rst_n by hand, since pulse_reset reads ID itself
+    @(negedge clk_cfg);
+    rst_n = 0;
+    repeat (EVENT_RESET_CYCLES) @(negedge clk_cfg);
+    rst_n = 1;
+    cfg_free_time = $realtime;
+    reset_register_state();
+    read_revision("ID in the first access after rst_n", LOCAL_ACK_CYCLES + RESET_SYNC_CYCLES);
+  endtask
+
   // Read one tap and compare within its tolerance
   task automatic check_tap(tap_check_t tap);
     logic [15:0] tap_i;
@@ -574,6 +606,10 @@
       event_program.insert_read(checks.relocks[i].cycle, checks.relocks[i].cycle + RELOCK_SLIP_CYCLES,
                                 8'h2B + 8'(16 * checks.relocks[i].carrier), 16'h0001, 16'h0001,
                                 $sformatf("%s, RELOCK %0d", checks.relocks[i].origin, checks.relocks[i].carrier));
+    foreach (checks.hunts[i])
+      event_program.insert_read(checks.hunts[i].cycle, checks.hunts[i].latest,
+                                8'h2B + 8'(16 * checks.hunts[i].carrier), 16'h0000, 16'h0003,
+                                $sformatf("%s, HUNT %0d", checks.hunts[i].origin, checks.hunts[i].carrier));
 
     // Expected words, unless the port is judged by its bits alone
     for (int k = 0; k < CARRIERS; k++) begin
@@ -673,8 +709,10 @@
       fail_stop($sformatf("bad +period_ns=%f", period_ns));
     if (!$value$plusargs("test=%s", test_name))
       fail_stop("no +test=NAME given");
-    case_directory = {"tests/cases/", test_name, "/"};
-    $display("test %s, clk_smp period %0.3f ns", test_name, period_ns);
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_directory = {case_root, "/", test_name, "/"};
+    $display("test %s from %s, clk_smp period %0.3f ns", test_name, case_root, period_ns);
 
     // Drive idle inputs unknown in a four-state simulator
     if ($test$plusargs("idle_unknown")) begin
@@ -713,6 +751,8 @@
     foreach (setup_program.commands[i])
       run_command(setup_program.commands[i], 0);
     $display("setup done: %0d commands, carriers enabled %04b", setup_program.commands.size(), carriers_enabled);
+    if (test_name == "revision")
+      check_revision();
 
     // Stream the samples with the events beside them
     stream_request = 1;
--- a/tb/llr_checker_pkg.sv
+++ b/tb/llr_checker_pkg.sv
@@ -81,6 +81,12 @@
     int window_next;
     int windows_old;
 
+    // Frames marked from a given cycle on
+    longint marks_from;
+    int marks_expected;
+    int marks_seen;
+    string marks_origin;
+
     // Low run while a domain of the carrier is in reset
     bit watch_active;
     string watch_name;
@@ -112,6 +118,9 @@
       watch_longest = 0;
       window_next = 0;
       windows_old = 0;
+      marks_from = -1;
+      marks_expected = 0;
+      marks_seen = 0;
     endfunction
 
     // Load the expected words, 7 hex digits a line
@@ -204,6 +213,8 @@
         fail($sformatf("llr%0d_data or sof unknown while valid at cycle %0d", port, cycle));
       if (cycle < 0)
         fail($sformatf("llr%0d word %s before streaming", port, describe_llr(word)));
+      if (marks_from >= 0 && cycle >= marks_from && sof === 1'b1)
+        marks_seen++;
       if (disabled)
         fail($sformatf("llr%0d valid at cycle %0d while the carrier is disabled", port, cycle));
       foreach (quiet_from[i])
@@ -309,6 +320,10 @@
         judge_window();
       if (exact_enabled && next_word < expected.size())
         fail($sformatf("llr%0d missing words: %0d of %0d arrived, next expected %s", port, next_word, expected.size(), describe_llr(expected[next_word])));
+      if (marks_from >= 0 && marks_seen != marks_expected)
+        fail($sformatf("%s: llr%0d_sof marked %0d frames from cycle %0d on, expected %0d", marks_origin, port, marks_seen, marks_from, marks_expected));
+      else if (marks_from >= 0)
+        $display("llr%0d_sof marked %0d frames from cycle %0d on, as expected", port, marks_seen, marks_from);
       if (bits_enabled && frames_since_reset == 0)
         fail($sformatf("llr%0d: no whole frame after lock to compare bits with", port));
       if (bits_enabled)
