--- a/rtl/ble_regs.sv
+++ b/rtl/ble_regs.sv
@@ -38,7 +38,7 @@
   output logic [511:0] cfg_mask
 );
 
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
   localparam logic [27:0] ID_PREFIX = 28'h424_CE00 + 28'(LANES);
 
   localparam logic [12:0] CARRIERS_RESET   = 13'd4096;
@@ -90,6 +90,7 @@
 
   logic commit;
   logic frame_sticky;
+  logic limit_sticky;
   logic map_busy;
 
   logic [31:0] result_steps;
@@ -407,6 +408,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_sticky <= 1'b0;
+      limit_sticky <= 1'b0;
       frame_flag   <= 1'b0;
       map_busy     <= 1'b0;
     end else begin
@@ -415,6 +417,11 @@
       end else if (write && sel_status && cross_wdata[0]) begin
         frame_sticky <= 1'b0;
       end
+      if (loader_done && limit_hit) begin
+        limit_sticky <= 1'b1;
+      end else if (write && sel_status && cross_wdata[5]) begin
+        limit_sticky <= 1'b0;
+      end
       if (frame_error) begin
         frame_flag <= 1'b1;
       end else if (header_sent) begin
@@ -504,7 +511,7 @@
         case (cross_addr[3:0])
           4'h0: read_data = {ID_PREFIX, revision};
           4'h1: read_data[0] = commit;
-          4'h2: read_data[4:0] = {result_removed, result_limit_hit, map_busy, hist_valid, frame_sticky};
+          4'h2: read_data[5:0] = {limit_sticky, result_removed, result_limit_hit, map_busy, hist_valid, frame_sticky};
           default: read_data = '0;
         endcase
       end
