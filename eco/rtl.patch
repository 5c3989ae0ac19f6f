diff -ruN a/rtl/demod/reg_port.sv b/rtl/demod/reg_port.sv
--- a/rtl/demod/reg_port.sv
+++ b/rtl/demod/reg_port.sv
@@ -37,7 +37,7 @@
 );
 
   // Carry the sub-filter count in bits 5:4, so that software can tell how many seed words a profile holds
-  localparam logic [15:0] DESIGN_ID = 16'h5D02 | 16'((SUBFILTERS - 1) << 4);
+  localparam logic [15:0] DESIGN_ID = 16'h5D03 | 16'((SUBFILTERS - 1) << 4);
 
   // Register the port inputs
   logic        request;
diff -ruN a/rtl/demod/site.sv b/rtl/demod/site.sv
--- a/rtl/demod/site.sv
+++ b/rtl/demod/site.sv
@@ -188,6 +188,17 @@
     .block_lock      (block_lock)
   );
 
+  // Error power of each window
+  logic [15:0] error_power;
+
+  site_error_power u_power (
+    .clk_sym    (partition_clk_sym),
+    .rst_sym    (rst_sym_retimed),
+    .word_valid (error_write),
+    .word       (error_word[13:0]),
+    .power      (error_power)
+  );
+
   // Carrier registers
   site_settings #(
     .INDEX (INDEX)
@@ -202,6 +213,7 @@
     .rbus_data       (rbus_data),
     .rbus_rdata      (rbus_rdata),
     .status          (status),
+    .error_power     (error_power),
     .set_mod         (set_mod),
     .set_radius1     (set_radius1),
     .set_radius2     (set_radius2),
diff -ruN a/rtl/demod/site_error_power.sv b/rtl/demod/site_error_power.sv
--- /dev/null
+++ b/rtl/demod/site_error_power.sv
@@ -0,0 +1,50 @@
+// Site error power monitor
+
+module site_error_power (
+  input  logic        clk_sym,
+  input  logic        rst_sym,
+
+  // Error words as written to the history, {err_I, err_Q}
+  input  logic        word_valid,
+  input  logic [13:0] word,
+
+  // Mean power of the last window, two fraction bits
+  output logic [15:0] power
+);
+
+  // Square both halves
+  logic signed [6:0] error_i;
+  logic signed [6:0] error_q;
+  logic [13:0]       word_power;
+
+  assign error_i = word[13:7];
+  assign error_q = word[6:0];
+  assign word_power = 14'(error_i * error_i) + 14'(error_q * error_q);
+
+  // Sum the window of 256 words
+  logic [21:0] sum;
+  logic [7:0]  count;
+  logic [21:0] window_sum;
+
+  assign window_sum = sum + 22'(word_power);
+
+  always_ff @(posedge clk_sym) begin
+    if (rst_sym) begin
+      sum <= '0;
+      count <= '0;
+    end else if (word_valid) begin
+      count <= count + 8'd1;
+      sum <= count == 8'd255 ? '0 : window_sum;
+    end
+  end
+
+  // Take the closed window's mean through an enable, not a clock gate
+  always_ff @(posedge clk_sym) begin
+    if (rst_sym) begin
+      power <= '0;
+    end else if (word_valid && count == 8'd255) begin
+      power <= window_sum[21:6];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/demod/site_settings.sv b/rtl/demod/site_settings.sv
--- a/rtl/demod/site_settings.sv
+++ b/rtl/demod/site_settings.sv
@@ -18,6 +18,9 @@
   // Status from clk_sym, {sync, lock}
   input  logic [1:0]  status,
 
+  // Error power from clk_sym
+  input  logic [15:0] error_power,
+
   // Partition settings on clk_sym
   output logic        set_mod,
   output logic [7:0]  set_radius1,
@@ -130,6 +133,7 @@
       4'h9: read_value = {7'd0, leak, 1'b0, mu};
       4'hA: read_value = train;
       4'hB: read_value = {14'd0, status};
+      4'hC: read_value = error_power;
       default: read_value = '0;
     endcase
   end
