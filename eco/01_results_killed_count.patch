--- a/rtl/ra_results.sv
+++ b/rtl/ra_results.sv
@@ -31,6 +31,7 @@
   logic                         emit;
   logic                         emit_device;
   logic [10:0]                  device_count;
+  logic [10:0]                  killed_count;
   logic [RESULT_WIDTH-1:0]      end_word;
 
   // result queues, each word with its kind decoded on the way in
@@ -89,7 +90,7 @@
     selected_word[49:48] = selected_lane;
   end
 
-  assign end_word = {RES_END, 1'b0, 1'b1, 10'd0, 37'd0, device_count};
+  assign end_word = {RES_END, 1'b0, 1'b1, 10'd0, 26'd0, killed_count, device_count};
 
   // output register, loaded when empty or when the fifo takes its word
   assign load = !push_valid || push_ready;
@@ -125,6 +126,7 @@
       last_lane <= 2'd3;
       locked <= 1'b0;
       device_count <= 11'd0;
+      killed_count <= 11'd0;
     end else if (emit) begin
       if (selected) begin
         last_lane <= selected_lane;
@@ -132,8 +134,10 @@
       end
       if (!selected) begin
         device_count <= 11'd0;
+        killed_count <= 11'd0;
       end else if (emit_device) begin
         device_count <= device_count + 11'd1;
+        killed_count <= killed_count + 11'(selected_word[47]);
       end
     end
   end
