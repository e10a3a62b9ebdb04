--- a/rtl/ra_lane.sv
+++ b/rtl/ra_lane.sv
@@ -201,30 +201,51 @@
     .event_index(event_index)
   );
 
-  // context macros, bits 32k+31:32k in macro k
+  // context macros, bits 32k+31:32k in macro k, the last one 16 bits wide
   for (genvar k = 0; k < MACROS; k++) begin : g_memory
-    ra_sram_2p u_sram (
-      .clk(gated_clk),
-      .scan_en(scan_en),
-      .test_mode(test_mode),
-      .rd_en(rd_en),
-      .rd_addr(rd_addr),
-      .rd_data(rd_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
-      .wr_en(wr_en[k]),
-      .wr_addr(wr_addr),
-      .wr_data(wr_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
-      .bist_en(bist_en),
-      .bist_rd_en(bist_rd_en),
-      .bist_rd_addr(bist_rd_addr),
-      .bist_wr_en(bist_wr_en),
-      .bist_wr_addr(bist_wr_addr),
-      .bist_wr_data(bist_wr_data)
-    );
+    if (k < MACROS - 1) begin : g_macro
+      ra_sram_2p u_sram (
+        .clk(gated_clk),
+        .scan_en(scan_en),
+        .test_mode(test_mode),
+        .rd_en(rd_en),
+        .rd_addr(rd_addr),
+        .rd_data(rd_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
+        .wr_en(wr_en[k]),
+        .wr_addr(wr_addr),
+        .wr_data(wr_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
+        .bist_en(bist_en),
+        .bist_rd_en(bist_rd_en),
+        .bist_rd_addr(bist_rd_addr),
+        .bist_wr_en(bist_wr_en),
+        .bist_wr_addr(bist_wr_addr),
+        .bist_wr_data(bist_wr_data)
+      );
+    end else begin : g_macro
+      ra_sram_2p_16 u_sram (
+        .clk(gated_clk),
+        .scan_en(scan_en),
+        .test_mode(test_mode),
+        .rd_en(rd_en),
+        .rd_addr(rd_addr),
+        .rd_data(rd_data[MACRO_WIDTH*k +: LAST_MACRO_WIDTH]),
+        .wr_en(wr_en[k]),
+        .wr_addr(wr_addr),
+        .wr_data(wr_data[MACRO_WIDTH*k +: LAST_MACRO_WIDTH]),
+        .bist_en(bist_en),
+        .bist_rd_en(bist_rd_en),
+        .bist_rd_addr(bist_rd_addr),
+        .bist_wr_en(bist_wr_en),
+        .bist_wr_addr(bist_wr_addr),
+        .bist_wr_data(bist_wr_data[LAST_MACRO_WIDTH-1:0])
+      );
+    end
   end
 
   // memory bist, comparing the read-data register
   ra_mbist #(
     .MACROS(MACROS),
+    .READ_WIDTH(MEMORY_WIDTH),
     .CHANNELS(2),
     .READ_REGISTERED(1'b1)
   ) u_mbist (
--- a/rtl/ra_lane_pipe.sv
+++ b/rtl/ra_lane_pipe.sv
@@ -102,15 +102,15 @@
   // write port
   // A fail or a sweep clear writes only the macros whose word differs from the operand that it started from.
   // The compare reads two L4 registers, so it stays out of the merge loop. A configuration and a clear of the
-  // initialization read nothing and write all four words.
+  // initialization read nothing and write all three words.
   assign word_after = MEMORY_WIDTH'(context_4);
   assign word_before = MEMORY_WIDTH'(before_4);
   assign write_all = (kind_4 == OP_CONFIG) || (kind_4 == OP_CLEAR);
 
-  always_comb begin
-    for (int k = 0; k < MACROS; k++) begin
-      word_changed[k] = word_after[MACRO_WIDTH*k +: MACRO_WIDTH] != word_before[MACRO_WIDTH*k +: MACRO_WIDTH];
-    end
+  for (genvar k = 0; k < MACROS; k++) begin : g_word
+    localparam int WIDTH = (k < MACROS - 1) ? MACRO_WIDTH : LAST_MACRO_WIDTH;
+
+    assign word_changed[k] = word_after[MACRO_WIDTH*k +: WIDTH] != word_before[MACRO_WIDTH*k +: WIDTH];
   end
 
   assign wr_en = {MACROS{commit}} & ({MACROS{write_all}} | word_changed);
--- a/rtl/ra_mbist.sv
+++ b/rtl/ra_mbist.sv
@@ -1,5 +1,6 @@
 module ra_mbist #(
   parameter int MACROS = 4,
+  parameter int READ_WIDTH = MACROS * 32,
   parameter int CHANNELS = 1,
   parameter bit READ_REGISTERED = 1'b0
 ) (
@@ -14,7 +15,7 @@
   output logic                   bist_wr_en,
   output logic [7:0]             bist_wr_addr,
   output logic [31:0]            bist_wr_data,
-  input  logic [MACROS*32-1:0]   bist_rd_data
+  input  logic [READ_WIDTH-1:0]  bist_rd_data
 );
 
   localparam logic [2:0] PHASE_IDLE = 3'd0;
@@ -24,7 +25,7 @@
   localparam logic [2:0] PHASE_QUIT = 3'd4;
   localparam logic [2:0] PHASE_DONE = 3'd5;
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
-  localparam int CHANNEL_BITS = MACROS * 32 / CHANNELS;
+  localparam int CHANNEL_BITS = (MACROS + CHANNELS - 1) / CHANNELS * 32;
 
   logic [2:0]            phase;
   logic                  armed;
@@ -34,7 +35,7 @@
   logic                  write_value;
   logic [3:0]            expect_valid;
   logic [1:0]            expect_value;
-  logic [MACROS*32-1:0]  read_word;
+  logic [READ_WIDTH-1:0] read_word;
   logic [CHANNELS-1:0]   channel_mismatch;
 
   // march c- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
@@ -165,7 +166,7 @@
   if (READ_REGISTERED) begin : g_registered
     assign read_word = bist_rd_data;
   end else begin : g_capture
-    logic [MACROS*32-1:0] captured;
+    logic [READ_WIDTH-1:0] captured;
 
     always_ff @(posedge clk) begin
       if (expect_valid[1]) begin
@@ -179,20 +180,23 @@
   // channel compares
   // Each macro channel keeps its own copy of the expected value and registers its own mismatch beside its
   // read-data registers, and fail takes the channels' results a cycle later. One compare across both channels
-  // and back to fail in a single cycle limited the lane's flat timing.
+  // and back to fail in a single cycle limited the lane's flat timing. The last channel takes the rest of the
+  // read word, which can be narrower than the others.
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
-    logic [CHANNEL_BITS-1:0] word;
-    logic                    expected;
-    logic                    mismatch;
+    localparam int BITS = (channel < CHANNELS - 1) ? CHANNEL_BITS : READ_WIDTH - channel * CHANNEL_BITS;
 
-    assign word = read_word[channel*CHANNEL_BITS +: CHANNEL_BITS];
+    logic [BITS-1:0] word;
+    logic            expected;
+    logic            mismatch;
+
+    assign word = read_word[channel*CHANNEL_BITS +: BITS];
 
     always_ff @(posedge clk) begin
       if (expect_valid[1]) begin
         expected <= expect_value[1];
       end
       if (expect_valid[2]) begin
-        mismatch <= |(word ^ {CHANNEL_BITS{expected}});
+        mismatch <= |(word ^ {BITS{expected}});
       end
     end
 
--- a/rtl/ra_pkg.sv
+++ b/rtl/ra_pkg.sv
@@ -1,6 +1,6 @@
 package ra_pkg;
 
-  localparam int RECORDS = 3;
+  localparam int RECORDS = 2;
 
   // field widths
   localparam int DEVICE_WIDTH = 10;
@@ -15,9 +15,12 @@
   // links
   localparam int OPERATION_WIDTH = 40;
   localparam int RESULT_WIDTH = 64;
+
+  // lane macros, the last one 16 bits wide
   localparam int MACRO_WIDTH = 32;
-  localparam int MACROS = 4;
-  localparam int MEMORY_WIDTH = MACROS * MACRO_WIDTH;
+  localparam int LAST_MACRO_WIDTH = 16;
+  localparam int MACROS = 3;
+  localparam int MEMORY_WIDTH = (MACROS - 1) * MACRO_WIDTH + LAST_MACRO_WIDTH;
 
   // lane sizes
   localparam int QUEUE_DEPTH = 8;
--- /dev/null
+++ b/rtl/ra_sram_2p_16.sv
@@ -0,0 +1,70 @@
+module ra_sram_2p_16 (
+  input  logic        clk,
+  input  logic        scan_en,
+  input  logic        test_mode,
+  input  logic        rd_en,
+  input  logic [7:0]  rd_addr,
+  output logic [15:0] rd_data,
+  input  logic        wr_en,
+  input  logic [7:0]  wr_addr,
+  input  logic [15:0] wr_data,
+  input  logic        bist_en,
+  input  logic        bist_rd_en,
+  input  logic [7:0]  bist_rd_addr,
+  input  logic        bist_wr_en,
+  input  logic [7:0]  bist_wr_addr,
+  input  logic [15:0] bist_wr_data
+);
+
+  logic        access_allowed;
+  logic        read_enable;
+  logic        write_enable;
+  logic        bist_read_enable;
+  logic        bist_write_enable;
+
+  // no macro access during scan
+  assign access_allowed = !(scan_en || test_mode);
+  assign read_enable = rd_en && access_allowed;
+  assign write_enable = wr_en && access_allowed;
+  assign bist_read_enable = bist_rd_en && access_allowed;
+  assign bist_write_enable = bist_wr_en && access_allowed;
+
+  // port a reads, port b writes
+  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(read_enable),
+    .A_WEN(1'b0),
+    .A_REN(1'b1),
+    .A_ADDR(rd_addr),
+    .A_DIN(16'd0),
+    .A_DLY(1'b1),
+    .A_DOUT(rd_data),
+    .A_BM({16{1'b1}}),
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(bist_en),
+    .A_BIST_MEN(bist_read_enable),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b1),
+    .A_BIST_ADDR(bist_rd_addr),
+    .A_BIST_DIN(16'd0),
+    .A_BIST_BM({16{1'b1}}),
+    .B_CLK(clk),
+    .B_MEN(write_enable),
+    .B_WEN(1'b1),
+    .B_REN(1'b0),
+    .B_ADDR(wr_addr),
+    .B_DIN(wr_data),
+    .B_DLY(1'b1),
+    .B_DOUT(),
+    .B_BM({16{1'b1}}),
+    .B_BIST_CLK(clk),
+    .B_BIST_EN(bist_en),
+    .B_BIST_MEN(bist_write_enable),
+    .B_BIST_WEN(1'b1),
+    .B_BIST_REN(1'b0),
+    .B_BIST_ADDR(bist_wr_addr),
+    .B_BIST_DIN(bist_wr_data),
+    .B_BIST_BM({16{1'b1}})
+  );
+
+endmodule
--- a/rtl/ra_tap.sv
+++ b/rtl/ra_tap.sv
@@ -29,7 +29,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h30A01001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h10A02001;
 
   logic        tap_rst_n;
   logic [3:0]  state;
--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/ra_result_format.sv",
     "rtl/ra_results.sv",
     "rtl/ra_sram_2p.sv",
+    "rtl/ra_sram_2p_16.sv",
     "rtl/ra_sync.sv",
     "rtl/ra_sync_set.sv",
     "rtl/ra_tap.sv"
