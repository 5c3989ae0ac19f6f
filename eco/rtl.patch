diff --git a/rtl/carrier/frame_sync.sv b/rtl/carrier/frame_sync.sv
index 7b2d105..6d6f00e 100644
--- a/rtl/carrier/frame_sync.sv
+++ b/rtl/carrier/frame_sync.sv
@@ -137,7 +137,7 @@ module frame_sync
       locked_next = 1'b1;
       misses_next = 2'd0;
     end else if (judged && !hit) begin
-      if (locked && misses != 2'd3) begin
+      if (locked && misses != 2'd2) begin
         misses_next = misses + 2'd1;
       end else begin
         synced_next = 1'b0;
diff --git a/rtl/demod/reg_port.sv b/rtl/demod/reg_port.sv
index aedcada..d843886 100644
--- a/rtl/demod/reg_port.sv
+++ b/rtl/demod/reg_port.sv
@@ -34,7 +34,7 @@ module reg_port (
   input  logic [15:0] bus_rdata
 );
 
-  localparam logic [15:0] DESIGN_ID = 16'h5D01;
+  localparam logic [15:0] DESIGN_ID = 16'h5D02;
 
   // Register the port inputs
   logic        request;
