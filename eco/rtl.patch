--- a/rtl/ble_packer.sv
+++ b/rtl/ble_packer.sv
@@ -30,7 +30,8 @@
   input  logic        tm_ready,
   output logic        header_sent,
   output logic [15:0] seq,
-  output logic        done
+  output logic        done,
+  output logic [16:0] map_bits
 );
 
   typedef enum logic [2:0] {
@@ -129,6 +130,24 @@
   logic        out_gclk;
   logic        seq_gclk;
 
+  logic        word_done;
+  logic        word_final;
+  logic [4:0]  entry_bits [8];
+  logic [3:0]  excess;
+  logic [5:0]  pair_bits [4];
+  logic [4:0]  last_bits;
+  logic [3:0]  last_excess;
+  logic [4:0]  word_size;
+  logic        pairs_valid;
+  logic [7:0]  word_bits;
+  logic [8:0]  excess_bits;
+  logic        sum_valid;
+  logic [11:0] word_product;
+  logic        product_valid;
+  logic [16:0] map_sum;
+  logic [16:0] map_sum_next;
+  logic [1:0]  done_delayed;
+
   function automatic logic [3:0] nibble_min(input logic [3:0] a, input logic [3:0] b);
     return (a < b) ? a : b;
   endfunction
@@ -467,6 +486,83 @@
     end
   end
 
+  // bits per symbol
+  // A completed load word is added up in two steps, weighted by the group
+  // size in a third and added to the map's sum in a fourth, so MAP_BITS
+  // follows the map-done pulse by two cycles.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_done     <= 1'b0;
+      pairs_valid   <= 1'b0;
+      sum_valid     <= 1'b0;
+      product_valid <= 1'b0;
+      done_delayed  <= '0;
+    end else begin
+      word_done     <= pipe_valid[2] && pipe_load[2] && pipe_word_last[2];
+      pairs_valid   <= word_done;
+      sum_valid     <= pairs_valid;
+      product_valid <= sum_valid;
+      done_delayed  <= {done_delayed[0], done};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    word_final <= pipe_final[2];
+  end
+
+  for (genvar e = 0; e < 8; e++) begin : g_entry_bits
+    assign entry_bits[e] = touched[e] ? 5'(assembly[e][3:0]) + 5'(assembly[e][7:4]) : 5'd0;
+  end
+
+  // the last group of a map holds N mod S carriers when that is not zero, and
+  // entry_base then points at it
+  assign excess = (word_final && entry_offset != '0) ? 4'(size - 5'(entry_offset)) : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (word_done) begin
+      for (int k = 0; k < 4; k++) begin
+        pair_bits[k] <= 6'(entry_bits[2 * k]) + 6'(entry_bits[2 * k + 1]);
+      end
+      last_bits   <= entry_bits[entry_base];
+      last_excess <= excess;
+      word_size   <= size;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pairs_valid) begin
+      word_bits   <= 8'(pair_bits[0]) + 8'(pair_bits[1]) + 8'(pair_bits[2]) + 8'(pair_bits[3]);
+      excess_bits <= 9'(last_excess) * 9'(last_bits);
+    end
+  end
+
+  // at most 16 x 240, and never below zero, since the last group's bits are
+  // part of the word's sum; the group size is the one taken with the word,
+  // since the next estimate can load a new one before this stage runs
+  always_ff @(posedge clk) begin
+    if (sum_valid) begin
+      word_product <= 12'(word_size) * 12'(word_bits) - 12'(excess_bits);
+    end
+  end
+
+  assign map_sum_next = product_valid ? map_sum + 17'(word_product) : map_sum;
+
+  always_ff @(posedge clk) begin
+    if (state == IDLE && start) begin
+      map_sum <= '0;
+    end else begin
+      map_sum <= map_sum_next;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      map_bits <= '0;
+    end else if (done_delayed[1]) begin
+      map_bits <= map_sum_next;
+    end
+  end
+
   // sequence number of the map being sent
   ble_clock_gate u_seq_gate (
     .clk         (clk),
--- a/rtl/ble_regs.sv
+++ b/rtl/ble_regs.sv
@@ -25,6 +25,7 @@
   input  logic         limit_hit,
   input  logic         header_sent,
   input  logic [15:0]  seq,
+  input  logic [16:0]  map_bits,
   output logic         frame_flag,
   output logic [12:0]  cfg_carriers,
   output logic [4:0]   cfg_group_size,
@@ -37,7 +38,8 @@
   output logic [511:0] cfg_mask
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h424C_E000 + 32'(16 * LANES);
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h424C_E000 + 32'(16 * LANES) + 32'(REVISION);
 
   localparam logic [12:0] CARRIERS_RESET   = 13'd4096;
   localparam logic [4:0]  GROUP_SIZE_RESET = 5'd1;
@@ -520,6 +522,7 @@
           4'h3: read_data[7:0] = result_longest;
           4'h4: read_data = result_search_cycles;
           4'h5: read_data = result_power;
+          4'h6: read_data[16:0] = map_bits;
           default: read_data = '0;
         endcase
       end
--- a/rtl/martin_ble.sv
+++ b/rtl/martin_ble.sv
@@ -47,6 +47,7 @@
   logic        est_start;
   logic        frame_error;
   logic        map_done;
+  logic [16:0] map_bits;
   logic        search_done;
   logic [31:0] search_cycles;
   logic        hist_valid;
@@ -292,7 +293,8 @@
     .tm_ready       (tm_ready),
     .header_sent    (header_sent),
     .seq            (seq),
-    .done           (map_done)
+    .done           (map_done),
+    .map_bits       (map_bits)
   );
 
   ble_regs #(
@@ -322,6 +324,7 @@
     .limit_hit      (limit_hit),
     .header_sent    (header_sent),
     .seq            (seq),
+    .map_bits       (map_bits),
     .frame_flag     (frame_flag),
     .cfg_carriers   (cfg_carriers),
     .cfg_group_size (cfg_group_size),
