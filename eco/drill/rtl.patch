--- a/rtl/prf_ring_core.sv
+++ b/rtl/prf_ring_core.sv
@@ -19,7 +19,8 @@
 );
 
   localparam int QUIET_CYCLES = 48;
-  localparam logic [2:0] DEPTH_DEFAULT = 3'(QUEUE_DEPTH);
+  localparam int DEPTH_LIMIT_MAX = 4;
+  localparam logic [2:0] DEPTH_DEFAULT = 3'(DEPTH_LIMIT_MAX);
 
   // QUIET PERIOD AFTER RESET
 
--- a/rtl/prf_ring_node.sv
+++ b/rtl/prf_ring_node.sv
@@ -18,7 +18,9 @@
 );
 
   localparam int QUIET_CYCLES = 4;
-  localparam logic [2:0] DEPTH_DEFAULT = 3'(QUEUE_DEPTH);
+  // The limit's range ends at 4, below the queues' depth
+  localparam int DEPTH_LIMIT_MAX = 4;
+  localparam logic [2:0] DEPTH_DEFAULT = 3'(DEPTH_LIMIT_MAX);
 
   localparam logic [1:0] COMMAND_READ = 2'd0;
   localparam logic [1:0] COMMAND_WRITE = 2'd1;
@@ -124,7 +126,7 @@
   always_comb begin
     if (data == 32'd0) begin
       depth_clamped = 3'd1;
-    end else if (data > 32'(QUEUE_DEPTH)) begin
+    end else if (data > 32'(DEPTH_LIMIT_MAX)) begin
       depth_clamped = DEPTH_DEFAULT;
     end else begin
       depth_clamped = data[2:0];
