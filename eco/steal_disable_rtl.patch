--- a/rtl/trs.sv
+++ b/rtl/trs.sv
@@ -66,6 +66,7 @@
   // Scene start
   logic        running;
   logic        enable;
+  logic        steal_disable;
   logic        waiting;
   logic        size_error;
   logic        scene_start;
@@ -257,6 +258,7 @@
     .oldest             (oldest),
     .waiting            (waiting),
     .enable             (enable),
+    .steal_disable      (steal_disable),
     .error_flags        (error_flags),
     .error_count        (error_count),
     .size_error         (size_error),
@@ -343,10 +345,11 @@
   trs_steal #(
     .STEAL_WINDOW (STEAL_WINDOW)
   ) u_steal (
-    .clk         (clk),
-    .occupancy   (occupancy),
-    .steal_valid (steal_valid),
-    .steal_queue (steal_queue)
+    .clk           (clk),
+    .steal_disable (steal_disable),
+    .occupancy     (occupancy),
+    .steal_valid   (steal_valid),
+    .steal_queue   (steal_queue)
   );
 
   trs_xbar #(
--- a/rtl/trs_regs.sv
+++ b/rtl/trs_regs.sv
@@ -18,6 +18,7 @@
   input  logic [1:0]  oldest,
   input  logic        waiting,
   output logic        enable,
+  output logic        steal_disable,
   input  logic [4:0]  error_flags,
   input  logic [7:0]  error_count,
   input  logic        size_error,
@@ -117,7 +118,8 @@
   // An error in the cycle of a write of one keeps its bit
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      enable      <= 1'b0;
+      enable        <= 1'b0;
+      steal_disable <= 1'b0;
       error       <= '0;
       error_total <= '0;
       scene_total <= '0;
@@ -125,7 +127,8 @@
       steal_total <= '0;
     end else begin
       if (write_control) begin
-        enable <= request_write_data[0];
+        enable        <= request_write_data[0];
+        steal_disable <= request_write_data[1];
       end
       error       <= error & ~(request_write_data[5:0] & {6{write_error}}) | {size_error, error_flags};
       error_total <= (write_error_count ? request_write_data[15:0] : error_total) + 16'(error_count) + 16'(size_error);
@@ -141,7 +144,7 @@
 
   always_comb begin
     case (field)
-      3'd0:    read_value = {31'd0, enable};
+      3'd0:    read_value = {30'd0, steal_disable, enable};
       3'd1:    read_value = {21'd0, waiting, oldest, live, 3'd0, running};
       3'd2:    read_value = {26'd0, error};
       3'd3:    read_value = {16'd0, error_total};
--- a/rtl/trs_steal.sv
+++ b/rtl/trs_steal.sv
@@ -3,10 +3,13 @@
 // and of each pair of adjacent columns that some window starts a group with,
 // and the second stage picks among the groups of each window, so a victim is
 // two cycles behind the occupancies. Ties go to the lower queue number.
+// A window offers no victim in the cycle after one in which steal_disable
+// is set, so no port starts a steal then.
 module trs_steal #(
   parameter int STEAL_WINDOW = 8
 ) (
   input  logic             clk,
+  input  logic             steal_disable,
   input  logic [15:0][7:0] occupancy,
   output logic [15:0]      steal_valid,
   output logic [15:0][3:0] steal_queue
@@ -153,7 +156,7 @@
 
     always_ff @(posedge clk) begin
       victim <= right ? {~right_best[3], right_best[2:0]} : {~left_best[3], left_best[2:0]};
-      victim_valid <= |group_nonempty;
+      victim_valid <= |group_nonempty & ~steal_disable;
     end
 
     assign window_queue[start] = victim;
