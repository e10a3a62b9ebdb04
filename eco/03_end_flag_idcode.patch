--- a/rtl/lewes_ra.sv
+++ b/rtl/lewes_ra.sv
@@ -70,6 +70,7 @@
 
   logic                            tap_mbist_start;
   logic                            mbist_start;
+  logic                            mbist_run_begins;
   logic                            buffer_mbist_done;
   logic                            buffer_mbist_fail;
   logic                            buffer_mbist_active;
@@ -302,6 +303,7 @@
     .clk(results_clk),
     .free_clk(clk),
     .rst_n(core_rst_n),
+    .run_begins(mbist_run_begins),
     .lane_result_valid(lane_result_valid),
     .lane_result_data(lane_result_data),
     .lane_result_credit(lane_result_credit),
@@ -346,6 +348,7 @@
     .rst_n(core_rst_n),
     .tap_start(tap_mbist_start),
     .start(mbist_start),
+    .run_begins(mbist_run_begins),
     .lane_done(lane_mbist_done),
     .lane_fail(lane_mbist_fail),
     .buffer_done(buffer_mbist_done),
--- a/rtl/ra_mbist_control.sv
+++ b/rtl/ra_mbist_control.sv
@@ -4,6 +4,7 @@
   input  logic       rst_n,
   input  logic       tap_start,
   output logic       start,
+  output logic       run_begins,
   input  logic [3:0] lane_done,
   input  logic [3:0] lane_fail,
   input  logic       buffer_done,
@@ -61,6 +62,10 @@
     end
   end
 
+  // A run begins on the edge after the start register rises, the first at
+  // which the engines act on start and at which start_seen takes it.
+  assign run_begins = start && !start_seen;
+
   // The unit clock runs while start is high and for one edge after it falls,
   // in which the buffer's engine ends its run and clears its status, while
   // that engine still holds the macros, and while the status must change.
--- a/rtl/ra_results.sv
+++ b/rtl/ra_results.sv
@@ -4,6 +4,7 @@
   input  logic                         clk,
   input  logic                         free_clk,
   input  logic                         rst_n,
+  input  logic                         run_begins,
   input  logic [3:0]                   lane_result_valid,
   input  logic [3:0][RESULT_WIDTH-1:0] lane_result_data,
   output logic [3:0]                   lane_result_credit,
@@ -33,6 +34,8 @@
   logic [10:0]                  device_count;
   logic [10:0]                  killed_count;
   logic [RESULT_WIDTH-1:0]      end_word;
+  logic                         end_sent;
+  logic                         test_ran;
 
   // result queues, each word with its kind decoded on the way in
   for (genvar lane = 0; lane < 4; lane++) begin : g_queue
@@ -90,7 +93,7 @@
     selected_word[49:48] = selected_lane;
   end
 
-  assign end_word = {RES_END, 1'b0, 1'b1, 10'd0, 26'd0, killed_count, device_count};
+  assign end_word = {RES_END, 1'b0, 1'b1, 10'd0, test_ran, 25'd0, killed_count, device_count};
 
   // output register, loaded when empty or when the fifo takes its word
   assign load = !push_valid || push_ready;
@@ -142,6 +145,23 @@
     end
   end
 
+  // Memory test flag, bit 47 of the END word: set when a memory test run
+  // begins, cleared when an END word is sent, with set winning on the same
+  // edge, so that the word sent on that edge carries the flag as it was and
+  // the next one reports the run. It runs on the free clock, since a run can
+  // begin while the unit clock rests.
+  assign end_sent = emit && !selected;
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_ran <= 1'b0;
+    end else if (run_begins) begin
+      test_ran <= 1'b1;
+    end else if (end_sent) begin
+      test_ran <= 1'b0;
+    end
+  end
+
   // unit clock while a word is queued or offered to the fifo
   assign clock_request = (|queue_request) || push_valid;
 
--- a/rtl/ra_tap.sv
+++ b/rtl/ra_tap.sv
@@ -29,7 +29,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10A01001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20A01001;
 
   logic        tap_rst_n;
   logic [3:0]  state;
