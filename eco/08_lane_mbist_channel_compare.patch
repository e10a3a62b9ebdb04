--- a/rtl/ra_lane.sv
+++ b/rtl/ra_lane.sv
@@ -225,6 +225,7 @@
   // memory bist, comparing the read-data register
   ra_mbist #(
     .MACROS(MACROS),
+    .CHANNELS(2),
     .READ_REGISTERED(1'b1)
   ) u_mbist (
     .clk(gated_clk),
--- a/rtl/ra_mbist.sv
+++ b/rtl/ra_mbist.sv
@@ -1,5 +1,6 @@
 module ra_mbist #(
   parameter int MACROS = 4,
+  parameter int CHANNELS = 1,
   parameter bit READ_REGISTERED = 1'b0
 ) (
   input  logic                   clk,
@@ -23,6 +24,7 @@
   localparam logic [2:0] PHASE_QUIT = 3'd4;
   localparam logic [2:0] PHASE_DONE = 3'd5;
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
+  localparam int CHANNEL_BITS = MACROS * 32 / CHANNELS;
 
   logic [2:0]            phase;
   logic                  armed;
@@ -30,10 +32,10 @@
   logic [7:0]            address;
   logic                  write_turn;
   logic                  write_value;
-  logic [2:0]            expect_valid;
-  logic [2:0]            expect_value;
+  logic [3:0]            expect_valid;
+  logic [1:0]            expect_value;
   logic [MACROS*32-1:0]  read_word;
-  logic                  mismatch;
+  logic [CHANNELS-1:0]   channel_mismatch;
 
   // march c- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
   logic                  element_reads;
@@ -62,10 +64,10 @@
       bist_en <= 1'b0;
       bist_rd_en <= 1'b0;
       bist_wr_en <= 1'b0;
-      expect_valid <= 3'b000;
+      expect_valid <= 4'b0000;
     end else begin
-      expect_valid <= {expect_valid[1:0], 1'b0};
-      if (expect_valid[2] && mismatch) begin
+      expect_valid <= {expect_valid[2:0], 1'b0};
+      if (expect_valid[3] && (|channel_mismatch)) begin
         fail <= 1'b1;
       end
       if (!start) begin
@@ -74,7 +76,7 @@
         fail <= 1'b0;
         bist_rd_en <= 1'b0;
         bist_wr_en <= 1'b0;
-        expect_valid <= 3'b000;
+        expect_valid <= 4'b0000;
         if ((phase == PHASE_OPEN) || (phase == PHASE_RUN) || (phase == PHASE_CLOSE)) begin
           phase <= PHASE_QUIT;
         end else begin
@@ -105,7 +107,7 @@
           PHASE_CLOSE: begin
             bist_rd_en <= 1'b0;
             bist_wr_en <= 1'b0;
-            if ((expect_valid == 3'b000) && !bist_rd_en) begin
+            if ((expect_valid == 4'b0000) && !bist_rd_en) begin
               bist_en <= 1'b0;
               done <= 1'b1;
               phase <= PHASE_DONE;
@@ -156,9 +158,6 @@
     if (expect_valid[0]) begin
       expect_value[1] <= expect_value[0];
     end
-    if (expect_valid[1]) begin
-      expect_value[2] <= expect_value[1];
-    end
   end
 
   // read word capture
@@ -177,7 +176,29 @@
     assign read_word = captured;
   end
 
-  assign mismatch = |(read_word ^ {(MACROS*32){expect_value[2]}});
+  // channel compares
+  // Each macro channel keeps its own copy of the expected value and registers its own mismatch beside its
+  // read-data registers, and fail takes the channels' results a cycle later. One compare across both channels
+  // and back to fail in a single cycle limited the lane's flat timing.
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
+    logic [CHANNEL_BITS-1:0] word;
+    logic                    expected;
+    logic                    mismatch;
+
+    assign word = read_word[channel*CHANNEL_BITS +: CHANNEL_BITS];
+
+    always_ff @(posedge clk) begin
+      if (expect_valid[1]) begin
+        expected <= expect_value[1];
+      end
+      if (expect_valid[2]) begin
+        mismatch <= |(word ^ {CHANNEL_BITS{expected}});
+      end
+    end
+
+    assign channel_mismatch[channel] = mismatch;
+  end
+
   assign bist_wr_data = {32{write_value}};
 
 endmodule
