diff -ru a/rtl/top/lamprey.sv b/rtl/top/lamprey.sv
--- a/rtl/top/lamprey.sv
+++ b/rtl/top/lamprey.sv
@@ -50,6 +50,7 @@
   logic [3:0][28:0]  head_data;
   logic [3:0]        pop;
   logic [3:0][15:0]  drop_count;
+  logic [3:0]        drop_clear;
 
   logic [6:0]        stamp;
   logic [15:0]       epoch;
@@ -187,6 +188,7 @@
     .head_valid   (head_valid[0]),
     .head_data    (head_data[0]),
     .pop          (pop[0]),
+    .drop_clear   (drop_clear[0]),
     .drop_count   (drop_count[0])
   );
 
@@ -200,6 +202,7 @@
     .head_valid   (head_valid[1]),
     .head_data    (head_data[1]),
     .pop          (pop[1]),
+    .drop_clear   (drop_clear[1]),
     .drop_count   (drop_count[1])
   );
 
@@ -213,6 +216,7 @@
     .head_valid   (head_valid[2]),
     .head_data    (head_data[2]),
     .pop          (pop[2]),
+    .drop_clear   (drop_clear[2]),
     .drop_count   (drop_count[2])
   );
 
@@ -226,6 +230,7 @@
     .head_valid   (head_valid[3]),
     .head_data    (head_data[3]),
     .pop          (pop[3]),
+    .drop_clear   (drop_clear[3]),
     .drop_count   (drop_count[3])
   );
 
@@ -295,6 +300,7 @@
     .sal_threshold (sal_threshold),
     .gain          (gain),
     .drop_count    (drop_count),
+    .drop_clear    (drop_clear),
     .frame_count   (frame_count),
     .bist_status   ({bist_fail, top_bist_fail, mbist_fail, mbist_done}),
     .win_pos       (win_pos)
diff -ru a/rtl/top/lane_fifo.sv b/rtl/top/lane_fifo.sv
--- a/rtl/top/lane_fifo.sv
+++ b/rtl/top/lane_fifo.sv
@@ -8,6 +8,7 @@
   output logic        head_valid,
   output logic [28:0] head_data,
   input  logic        pop,
+  input  logic        drop_clear,
   output logic [15:0] drop_count
 );
 
@@ -27,8 +28,13 @@
   logic        write;
   logic        drop;
   logic [15:0] drop_bin;
+  logic [15:0] drop_bin_base;
   logic [15:0] drop_bin_next;
   logic [15:0] drop_gray;
+  logic        clear_request_sync;
+  logic        clear_seen;
+  logic        clear_ack;
+  logic        clear_start;
 
   logic        core_ready;
   logic [1:0]  settle_count;
@@ -36,6 +42,9 @@
   logic        sensor_up_sync;
   logic [4:0]  write_gray_sync;
   logic [15:0] drop_gray_sync;
+  logic        clear_wanted;
+  logic        clear_request;
+  logic        clear_ack_sync;
   logic [4:0]  read_bin;
   logic [4:0]  read_bin_next;
   logic [4:0]  read_gray;
@@ -87,19 +96,34 @@
   end
 
   // drop counter
-  // cleared one cycle into a sensor reset, after sensor_up has fallen, for the same reason
-  assign drop_bin_next = drop_bin + 16'd1;
+  // cleared one cycle into a sensor reset, after sensor_up has fallen, for the same reason.
+  // A clear from the core restarts the count, and a drop in the clearing cycle counts after it.
+  assign clear_start = clear_request_sync && !clear_seen;
+  assign drop_bin_base = clear_start ? 16'd0 : drop_bin;
+  assign drop_bin_next = drop_bin_base + 16'd1;
 
   always_ff @(posedge clk_sensor) begin
     if (!sensor_up) begin
       drop_bin <= 16'd0;
       drop_gray <= 16'd0;
-    end else if (drop && drop_bin != 16'hffff) begin
+    end else if (drop && drop_bin_base != 16'hffff) begin
       drop_bin <= drop_bin_next;
       drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
+    end else if (clear_start) begin
+      drop_bin <= 16'd0;
+      drop_gray <= 16'd0;
     end
   end
 
+  // clear handshake, sensor side
+  // The seen and acknowledge flags have no reset, so they follow the request through a sensor reset and
+  // the handshake ends while the count is held at zero. The acknowledge leaves one cycle after the count
+  // has changed, so the new count has crossed before the core ends the handshake.
+  always_ff @(posedge clk_sensor) begin
+    clear_seen <= clear_request_sync;
+    clear_ack <= clear_seen;
+  end
+
   // into the sensor domain
   // the ready flag's synchronizer has no reset, so that a writer leaving reset sees the core at once
   sync_bit u_sync_core_ready (
@@ -109,6 +133,13 @@
     .data_out (core_ready_sync)
   );
 
+  sync_bit u_sync_clear_request (
+    .clk      (clk_sensor),
+    .rst_n    (1'b1),
+    .data_in  (clear_request),
+    .data_out (clear_request_sync)
+  );
+
   for (genvar i = 0; i < 5; i++) begin : g_read_gray
     sync_bit u_sync (
       .clk      (clk_sensor),
@@ -151,6 +182,34 @@
     );
   end
 
+  sync_bit u_sync_clear_ack (
+    .clk      (clk_core),
+    .rst_n    (rst_core_n),
+    .data_in  (clear_ack),
+    .data_out (clear_ack_sync)
+  );
+
+  // clear handshake, core side
+  // the request rises only while the acknowledge is low and ends only on its own acknowledge, so a
+  // clear that arrives during the return phase waits and is then performed in full
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      clear_wanted <= 1'b0;
+      clear_request <= 1'b0;
+    end else begin
+      if (drop_clear) begin
+        clear_wanted <= 1'b1;
+      end else if (clear_request && clear_ack_sync) begin
+        clear_wanted <= 1'b0;
+      end
+      if (clear_ack_sync) begin
+        clear_request <= 1'b0;
+      end else if (clear_wanted) begin
+        clear_request <= 1'b1;
+      end
+    end
+  end
+
   // core handshake
   // after a core reset the core waits until the writer has closed and cleared its pointer
   always_ff @(posedge clk_core) begin
diff -ru a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -13,6 +13,7 @@
   output logic [15:0]      sal_threshold,
   output logic [4:0]       gain,
   input  logic [3:0][15:0] drop_count,
+  output logic [3:0]       drop_clear,
   input  logic [31:0]      frame_count,
   input  logic [6:0]       bist_status,
   input  logic [3:0][15:0] win_pos
@@ -55,6 +56,14 @@
     end
   end
 
+  // drop count clears, one strobe for each lane
+  always_comb begin
+    drop_clear = 4'd0;
+    if (access && access_write && access_addr[7:2] == 6'h02) begin
+      drop_clear[access_addr[1:0]] = 1'b1;
+    end
+  end
+
   // write
   always_ff @(posedge clk) begin
     if (!rst_n) begin
