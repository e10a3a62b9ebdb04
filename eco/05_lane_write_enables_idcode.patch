--- a/rtl/ra_lane.sv
+++ b/rtl/ra_lane.sv
@@ -58,7 +58,7 @@
   logic                       rd_en;
   logic [INDEX_WIDTH-1:0]     rd_addr;
   logic [MEMORY_WIDTH-1:0]    rd_data;
-  logic                       wr_en;
+  logic [MACROS-1:0]          wr_en;
   logic [INDEX_WIDTH-1:0]     wr_addr;
   logic [MEMORY_WIDTH-1:0]    wr_data;
   logic [MEMORY_WIDTH-1:0]    read_word;
@@ -210,7 +210,7 @@
       .rd_en(rd_en),
       .rd_addr(rd_addr),
       .rd_data(rd_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
-      .wr_en(wr_en),
+      .wr_en(wr_en[k]),
       .wr_addr(wr_addr),
       .wr_data(wr_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
       .bist_en(bist_en),
@@ -296,13 +296,13 @@
 
   // no macro access while the lane has nothing to do
   property macros_quiet;
-    @(posedge clk) disable iff (!lane_rst_n) !in_flight |-> !(rd_en || wr_en || bist_rd_en || bist_wr_en);
+    @(posedge clk) disable iff (!lane_rst_n) !in_flight |-> !(rd_en || (|wr_en) || bist_rd_en || bist_wr_en);
   endproperty
   assert property (macros_quiet);
 
   // the macros have no collision logic, so a read never meets a write of its address
   property no_collision;
-    @(posedge clk) disable iff (!lane_rst_n) (rd_en && wr_en) |-> (rd_addr != wr_addr);
+    @(posedge clk) disable iff (!lane_rst_n) (rd_en && (|wr_en)) |-> (rd_addr != wr_addr);
   endproperty
   assert property (no_collision);
 
--- a/rtl/ra_lane_pipe.sv
+++ b/rtl/ra_lane_pipe.sv
@@ -13,7 +13,7 @@
   output logic                    rd_en,
   output logic [INDEX_WIDTH-1:0]  rd_addr,
   input  logic [MEMORY_WIDTH-1:0] rd_data,
-  output logic                    wr_en,
+  output logic [MACROS-1:0]       wr_en,
   output logic [INDEX_WIDTH-1:0]  wr_addr,
   output logic [MEMORY_WIDTH-1:0] wr_data,
   input  logic                    bist_rd_en,
@@ -50,6 +50,7 @@
   logic [1:0]             kind_4;
   logic [INDEX_WIDTH-1:0] index_4;
   context_t               context_4;
+  context_t               before_4;
   logic                   retest_4;
   logic                   kill_4;
 
@@ -79,6 +80,10 @@
   logic                   fail_3;
   context_t               fresh;
   context_t               step_result;
+  logic [MEMORY_WIDTH-1:0] word_after;
+  logic [MEMORY_WIDTH-1:0] word_before;
+  logic                   write_all;
+  logic [MACROS-1:0]      word_changed;
 
   // stall for a retest or for a sweep read that the result formatter cannot take yet
   assign advance = !(valid_4 && retest_4) && !(valid_3 && (op_3.kind == OP_SWEEP) && format_busy);
@@ -95,9 +100,22 @@
   assign rd_addr = issue_op.index;
 
   // write port
-  assign wr_en = commit;
+  // A fail or a sweep clear writes only the macros whose word differs from the operand that it started from.
+  // The compare reads two L4 registers, so it stays out of the merge loop. A configuration and a clear of the
+  // initialization read nothing and write all four words.
+  assign word_after = MEMORY_WIDTH'(context_4);
+  assign word_before = MEMORY_WIDTH'(before_4);
+  assign write_all = (kind_4 == OP_CONFIG) || (kind_4 == OP_CLEAR);
+
+  always_comb begin
+    for (int k = 0; k < MACROS; k++) begin
+      word_changed[k] = word_after[MACRO_WIDTH*k +: MACRO_WIDTH] != word_before[MACRO_WIDTH*k +: MACRO_WIDTH];
+    end
+  end
+
+  assign wr_en = {MACROS{commit}} & ({MACROS{write_all}} | word_changed);
   assign wr_addr = index_4;
-  assign wr_data = MEMORY_WIDTH'(context_4);
+  assign wr_data = word_after;
 
   // l1
   always_ff @(posedge clk or negedge rst_n) begin
@@ -257,6 +275,13 @@
     end
   end
 
+  // operand of the first step, held through the retests
+  always_ff @(posedge clk) begin
+    if (advance && valid_3) begin
+      before_4 <= merge_operand;
+    end
+  end
+
   // history of committed contexts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ra_tap.sv
+++ b/rtl/ra_tap.sv
@@ -29,7 +29,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h20A01001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h30A01001;
 
   logic        tap_rst_n;
   logic [3:0]  state;
