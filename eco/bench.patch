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
@@ -818,6 +860,8 @@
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
