--- a/tb/lewes_ra_tb.sv
+++ b/tb/lewes_ra_tb.sv
@@ -3,7 +3,7 @@
   import lewes_ra_tb_pkg::*;
 
   localparam int FORWARD_DEPTH = 8;
-  localparam bit [31:0] IDCODE = 32'h30A01001;
+  localparam bit [31:0] IDCODE = 32'h10A02001;
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
@@ -454,7 +454,7 @@
     int address;
     // fillers: one failing row each, never killed
     for (lane = 0; lane < LANES; lane++) begin
-      for (int k = 0; k < 4; k++) env.configure((200 + k) * LANES + lane, 3, 3);
+      for (int k = 0; k < 4; k++) env.configure((200 + k) * LANES + lane, 3, 2);
     end
     address = 0;
     for (int distance = 0; distance <= FORWARD_DEPTH + 2; distance++) begin
@@ -599,13 +599,73 @@
     end
     env.end_test();
     settle();
+
+    // Two-record patterns with 0 to 6 fillers between fails and with the last two in one beat, each settled
+    // alone: a row promoted at its third cell, two devices with equal counts and different repairs, a
+    // promotion whose retest promotes column 1, and the kills by K3 of a row of three cells with three spare
+    // columns and of three isolated cells.
+    address = 0;
+    for (int distance = 0; distance <= 7; distance++) begin
+      lane = distance % LANES;
+      device = address * LANES + lane;
+      two_record_case(device, lane, distance, 1, 2, '{'{5, 10}, '{5, 20}, '{5, 30}}, 3);
+      env.expect_repair(device, "spares 0 2, row 5", "row promoted at its third cell");
+      device = (address + 1) * LANES + lane;
+      two_record_case(device, lane, distance, 1, 1, '{'{1, 1}, '{2, 2}, '{0, 0}}, 2);
+      env.expect_repair(device, "spares 1 1, cell (1,1), cell (2,2)", "equal counts, first device");
+      device = (address + 2) * LANES + lane;
+      two_record_case(device, lane, distance, 1, 1, '{'{1, 2}, '{2, 1}, '{0, 0}}, 2);
+      env.expect_repair(device, "spares 1 1, cell (1,2), cell (2,1)", "equal counts, second device");
+      device = (address + 3) * LANES + lane;
+      two_record_case(device, lane, distance, 1, 1, '{'{20, 1}, '{10, 2}, '{10, 3}}, 3);
+      env.expect_repair(device, "spares 0 0, row 10, column 1", "row promoted, then column 1 by the retest");
+      device = (address + 4) * LANES + lane;
+      two_record_case(device, lane, distance, 1, 3, '{'{5, 10}, '{5, 20}, '{5, 30}}, 3);
+      env.expect_kill(device, KILL_RECORD, 5, 30, distance == 0, "row of three cells with three spare columns");
+      device = (address + 5) * LANES + lane;
+      two_record_case(device, lane, distance, 2, 2, '{'{1, 1}, '{2, 2}, '{3, 3}}, 3);
+      env.expect_kill(device, KILL_RECORD, 3, 3, distance == 0, "three isolated cells with two spares of each kind");
+      address += 6;
+    end
+
+    // A third fail on the second column record, in every lane at every distance: with two spares of each kind
+    // the column is under its limit and the third row record kills (K3), with one of each the column is
+    // promoted and the retest promotes row 1.
+    for (int distance = 0; distance <= 7; distance++) begin
+      for (lane = 0; lane < LANES; lane++) begin
+        device = address * LANES + lane;
+        two_record_case(device, lane, distance, 2, 2, '{'{1, 1}, '{2, 2}, '{3, 2}}, 3);
+        env.expect_kill(device, KILL_RECORD, 3, 2, distance == 0, "third row on column 2 under its limit");
+        device = (address + 1) * LANES + lane;
+        two_record_case(device, lane, distance, 1, 1, '{'{1, 1}, '{2, 2}, '{3, 2}}, 3);
+        env.expect_repair(device, "spares 0 0, row 1, column 2", "column 2 promoted at its second cell, then row 1 by the retest");
+      end
+      address += 2;
+    end
+    env.end_test();
+    settle();
+  endtask
+
+  // one device's fails, distance - 1 fillers apart, or the last two in one beat at distance 0, then settled
+  task automatic two_record_case(int device, int lane, int distance, int spare_rows, int spare_cols, int cells [3][2], int count);
+    env.kill_taken_edge[device] = -1;
+    env.configure(device, spare_rows, spare_cols);
+    for (int k = 0; k < count; k++) begin
+      if (distance == 0 && k == count - 2) begin
+        env.send_pair(device, cells[k][0], cells[k][1], device, cells[k + 1][0], cells[k + 1][1]);
+        break;
+      end
+      env.send_fail(device, cells[k][0], cells[k][1]);
+      if (k < count - 1) fill(lane, distance - 1, 200);
+    end
+    settle();
   endtask
 
   // merge rules from the specification and the design review
   task automatic test_rules();
     int device;
-    int reuse_rows [7] = '{16'h0010, 16'h0000, 16'h0800, 16'h0010, 16'h0000, 16'h0030, 16'h0c00};
-    int reuse_columns [7] = '{80, 96, 64, 64, 64, 64, 80};
+    int reuse_rows [5] = '{16'h0010, 16'h0010, 16'h0010, 16'h0000, 16'h0000};
+    int reuse_columns [5] = '{80, 14'h0040, 96, 32, 14'h2040};
     bit [CONTEXT_WIDTH-1:0] held;
     bit [CONTEXT_WIDTH-1:0] changed;
     // R2, three spares of each kind
@@ -688,13 +748,15 @@
     env.gap(12);
     env.send_fail(68, 10, 8);
     settle();
-    env.expect_state(0, 0, 2, 3, "R2 spares 3 and 3");
-    env.expect_state(5, 0, 1, 2, "R2 spares 2 and 2");
-    env.expect_state(10, 0, 1, 1, "R3 device X");
-    env.expect_state(15, 0, 1, 1, "R3 device Y");
+
+    // with two records R2, R3 and C1 need a third record of a kind, and K3 kills them
+    env.expect_state(0, 1, 0, 0, "R2 spares 3 and 3");
+    env.expect_state(5, 1, 0, 0, "R2 spares 2 and 2");
+    env.expect_state(10, 1, 0, 0, "R3 device X");
+    env.expect_state(15, 1, 0, 0, "R3 device Y");
     env.expect_state(20, 0, 1, 1, "four loops");
     env.expect_state(25, 0, 0, 0, "four loops, no spare row");
-    env.expect_state(30, 0, 1, 1, "retest");
+    env.expect_state(30, 1, 0, 0, "retest");
     env.expect_state(35, 0, 1, 1, "retest, column first");
     env.expect_state(40, 1, 0, 0, "K1");
     env.expect_state(45, 1, 0, 0, "K1 second row");
@@ -734,24 +796,24 @@
     env.end_test();
     settle();
 
-    // A freed record keeps its address. Row record 2 is freed when column 64 is promoted, and then allocated
-    // again at row 0c00h, which differs from the 0800h that it keeps in bit 10 alone. That bit is bit 31 of
-    // macro 1 and the only bit of its word to change, and the sweep then clears a word with bit 31 alone set.
+    // A freed record keeps its address. Column record 1 is freed when row 10h is promoted, and then allocated
+    // again at column 2040h, which differs from the 0040h that it keeps in bit 13 alone. That bit is bit 13 of
+    // the 16-bit macro 2 and the only bit of its word to change, and the sweep then clears that word.
     // Device 77 takes the fails back to back, and device 72 takes the last one after the others have settled.
-    env.configure(72, 3, 3);
-    env.configure(77, 3, 3);
-    for (int k = 0; k < 7; k++) env.send(fail_beat(fail_slot(77, reuse_rows[k], reuse_columns[k])));
-    for (int k = 0; k < 6; k++) env.send(fail_beat(fail_slot(72, reuse_rows[k], reuse_columns[k])));
+    env.configure(72, 2, 2);
+    env.configure(77, 2, 2);
+    for (int k = 0; k < 5; k++) env.send(fail_beat(fail_slot(77, reuse_rows[k], reuse_columns[k])));
+    for (int k = 0; k < 4; k++) env.send(fail_beat(fail_slot(72, reuse_rows[k], reuse_columns[k])));
     settle();
     held = env.model.lane_bits[72];
-    env.send(fail_beat(fail_slot(72, reuse_rows[6], reuse_columns[6])));
+    env.send(fail_beat(fail_slot(72, reuse_rows[4], reuse_columns[4])));
     settle();
     changed = held ^ env.model.lane_bits[72];
-    if (changed[CONTEXT_WIDTH-1:32] != 96'h8000_0000 || env.model.lane_bits[72][63:32] != 32'h8000_0000 || env.model.lane_bits[77] != env.model.lane_bits[72]) begin
-      env.error($sformatf("model: the row record allocated again changes context bits %032h, now %032h", changed, env.model.lane_bits[72]));
+    if (changed[CONTEXT_WIDTH-1:64] != 32'h2000 || env.model.lane_bits[72][CONTEXT_WIDTH-1:64] != 32'h2040 || env.model.lane_bits[77] != env.model.lane_bits[72]) begin
+      env.error($sformatf("model: the column record allocated again changes context bits %024h, now %024h", changed, env.model.lane_bits[72]));
     end
-    env.expect_state(72, 0, 3, 2, "row record allocated again one address bit away");
-    env.expect_state(77, 0, 3, 2, "row record allocated again one address bit away, back to back");
+    env.expect_state(72, 0, 1, 2, "column record allocated again one address bit away");
+    env.expect_state(77, 0, 1, 2, "column record allocated again one address bit away, back to back");
     env.end_test();
     settle();
   endtask
@@ -1416,11 +1478,11 @@
 
     // One planted fault in a macro of each channel, in two lanes, so that either channel's compare alone must
     // report it. Writing 0 to address 0, the last write of element 4, sets bit 7 of address 255 in lane 1's
-    // macro 1, and only the last read of element 5 finds it. Bit 20 of address 0 in lane 2's macro 2 is stuck
-    // at 0, which the first read of element 2 and the last of element 4 find.
+    // macro 1, and only the last read of element 5 finds it. Bit 4 of address 0 in lane 2's 16-bit macro 2 is
+    // stuck at 0, which the first read of element 2 and the last of element 4 find.
     mbist_fault(1, 1, '{kind: FAULT_COUPLING, address: 8'd255, bits: 32'h0000_0080, value: 1'b1, aggressor: 8'd0,
                         aggressor_value: 1'b0}, 1, 8'd255, 1'b0, "coupling fault in channel 0 of lane 1");
-    mbist_fault(2, 2, '{kind: FAULT_STUCK, address: 8'd0, bits: 32'h0010_0000, value: 1'b0, aggressor: 8'd0,
+    mbist_fault(2, 2, '{kind: FAULT_STUCK, address: 8'd0, bits: 32'h0000_0010, value: 1'b0, aggressor: 8'd0,
                         aggressor_value: 1'b0}, 2, 8'd0, 1'b1, "stuck-at fault in channel 1 of lane 2");
   endtask
 
@@ -1600,7 +1662,7 @@
         env.send_fail(device, env.pick(65536), env.pick(16384));
       end
       6: begin
-        env.configure(device, 1 + env.pick(3), 3);
+        env.configure(device, 1 + env.pick(3), 2);
         for (int k = 0; k < 4; k++) env.send_fail(device, 500, 40 * k + 1);
       end
       default: begin
--- a/tb/lewes_ra_tb_pkg.sv
+++ b/tb/lewes_ra_tb_pkg.sv
@@ -203,6 +203,8 @@
     int latency_lane_max [LANES];
     longint kill_edges [$];
     int kill_lanes [$];
+    kill_t kill_taken [DEVICES];
+    longint kill_taken_edge [DEVICES];
 
     // results
     int ready_mode;
@@ -285,6 +287,7 @@
         latency_lane_max[lane] = 0;
         res_resync[lane] = 1'b0;
       end
+      for (int device = 0; device < DEVICES; device++) kill_taken_edge[device] = -1;
       ready_mode = READY_ALWAYS;
       ready_percent = 100;
       host_edges = 0;
@@ -513,6 +516,8 @@
         return;
       end
       latency = int'(core_edges - 1 - longint'(expected.cycle));
+      kill_taken[device] = expected;
+      kill_taken_edge[device] = core_edges;
       if (window_open) begin
         window_kills++;
         if (latency > window_latency_max) window_latency_max = latency;
@@ -780,7 +785,7 @@
     // Lane macro enables, against the operations that the model gives each lane in order. Every enabled write
     // must be the next operation's, with exactly the macros that the write rule names, at its address and with
     // its new words. An operation that writes nothing is passed over when a later one writes. A read enables all
-    // four macros at once, not on the edge that writes its address. Each macro's reads must be the fail and
+    // three macros at once, not on the edge that writes its address. Each macro's reads must be the fail and
     // sweep reads of the operations in their order, each before its operation's write, and an operation may go
     // without one only where an operation for the same context is at most four ahead, since only a commit four
     // slots ahead suppresses a read.
@@ -817,7 +822,7 @@
 
     function bit [MACROS-1:0] lane_writes(int lane, lane_op_t op);
       bit [MACROS-1:0] writes;
-      if (lane_killing(op)) return 4'b0001;
+      if (lane_killing(op)) return 3'b001;
       if (lane_frozen_valid[lane][op.address] && op.kind == LANE_SWEEP) begin
         for (int k = 0; k < MACROS; k++) writes[k] = lane_frozen[lane][op.address][32 * k +: 32] != '0;
         return writes;
@@ -1037,7 +1042,7 @@
           end
         end
         if (clocked == '0) continue;
-        if (clocked != '1) error($sformatf("lane %0d: macro clocks %b, the four macros of a lane share one clock", lane, clocked));
+        if (clocked != '1) error($sformatf("lane %0d: macro clocks %b, the three macros of a lane share one clock", lane, clocked));
 
         // a memory test run owns the macros, and their contents are unknown until the next core reset
         if (bist && !lane_suspended[lane]) begin
@@ -1058,7 +1063,7 @@
         if (verbose && (reads != '0 || writes != '0)) begin
           note($sformatf("lane %0d: read %b at %0d, write %b at %0d, data %032h", lane, reads, read_address, writes, write_address, data));
         end
-        if (reads != '0 && reads != '1) error($sformatf("lane %0d: read enables %b, a read enables all four macros", lane, reads));
+        if (reads != '0 && reads != '1) error($sformatf("lane %0d: read enables %b, a read enables all three macros", lane, reads));
         if (reads != '0 && writes != '0 && read_address == write_address) error($sformatf("lane %0d: read of address %0d on the edge that writes it", lane, read_address));
         if (reads != '0) lane_reads_checked++;
         for (int macro = 0; macro < MACROS; macro++) begin
@@ -1093,9 +1098,9 @@
       longint words_of_fails;
       for (int lane = 0; lane < LANES; lane++) begin
         if (probes_bound == LANES * MACROS) begin
-          note($sformatf("%s window: lane %0d macro writes %0d %0d %0d %0d, reads %0d %0d %0d %0d", name, lane,
-                         window_macro_writes[lane][0], window_macro_writes[lane][1], window_macro_writes[lane][2], window_macro_writes[lane][3],
-                         window_macro_reads[lane][0], window_macro_reads[lane][1], window_macro_reads[lane][2], window_macro_reads[lane][3]));
+          note($sformatf("%s window: lane %0d macro writes %0d %0d %0d, reads %0d %0d %0d", name, lane,
+                         window_macro_writes[lane][0], window_macro_writes[lane][1], window_macro_writes[lane][2],
+                         window_macro_reads[lane][0], window_macro_reads[lane][1], window_macro_reads[lane][2]));
         end
       end
       operations = model.lane_operations - window_operations;
@@ -1104,10 +1109,9 @@
       words_of_fails = model.fail_words - window_fail_words;
       note($sformatf("%s window: the model takes %0d lane operations, %0d of them fails, which change %0d words, %0.3f per operation and %0.3f per fail",
                      name, operations, fails, words, operations == 0 ? 0.0 : real'(words) / real'(operations), fails == 0 ? 0.0 : real'(words_of_fails) / real'(fails)));
-      note($sformatf("%s window: fails that change 0, 1, 2, 3 and 4 words: %0d %0d %0d %0d %0d", name,
+      note($sformatf("%s window: fails that change 0, 1, 2 and 3 words: %0d %0d %0d %0d", name,
                      model.fail_word_counts[0] - window_fail_word_counts[0], model.fail_word_counts[1] - window_fail_word_counts[1],
-                     model.fail_word_counts[2] - window_fail_word_counts[2], model.fail_word_counts[3] - window_fail_word_counts[3],
-                     model.fail_word_counts[4] - window_fail_word_counts[4]));
+                     model.fail_word_counts[2] - window_fail_word_counts[2], model.fail_word_counts[3] - window_fail_word_counts[3]));
     endfunction
 
     // settle: every expected kill and word seen
@@ -1177,6 +1181,52 @@
       end
     endfunction
 
+    // A directed kill: the model's cause and killing fail, and the event no earlier than the uncontended latency
+    // after its beat, plus one cycle where the fail sits behind a fail of its lane in the same beat.
+    function void expect_kill(int device, int cause, int row, int column, int behind, string name);
+      kill_t taken;
+      int latency;
+      if (kill_taken_edge[device] < 0) begin
+        error($sformatf("%s: no kill event for device %0d", name, device));
+        return;
+      end
+      taken = kill_taken[device];
+      if (taken.cause != cause || taken.fail != {row[15:0], column[13:0]}) begin
+        error($sformatf("model: %s kills device %0d by K%0d at (%0d,%0d), expected K%0d at (%0d,%0d)", name, device, taken.cause,
+                        taken.fail[29:14], taken.fail[13:0], cause, row, column));
+      end
+      latency = int'(kill_taken_edge[device] - 1 - longint'(taken.cycle));
+      if (latency < KILL_LATENCY_PLAN + behind || latency > KILL_LATENCY_MAX) begin
+        error($sformatf("%s: kill of device %0d %0d cycles after its beat, expected %0d to %0d", name, device, latency,
+                        KILL_LATENCY_PLAN + behind, KILL_LATENCY_MAX));
+      end
+    endfunction
+
+    // the spares and repair of a device in the model, as its sweep will report them
+    function string repair_text(int device);
+      context_t x;
+      string text;
+      x = model.contexts[device];
+      text = $sformatf("spares %0d %0d", x.spare_rows, x.spare_cols);
+      for (int i = 0; i < RECORDS; i++) begin
+        if (x.row_valid[i] && x.row_mr[i]) text = {text, $sformatf(", row %0d", x.row_addr[i])};
+      end
+      for (int j = 0; j < RECORDS; j++) begin
+        if (x.col_valid[j] && x.col_mr[j]) text = {text, $sformatf(", column %0d", x.col_addr[j])};
+      end
+      for (int i = 0; i < RECORDS; i++) begin
+        for (int j = 0; j < RECORDS; j++) begin
+          if (x.bitmap[i][j]) text = {text, $sformatf(", cell (%0d,%0d)", x.row_addr[i], x.col_addr[j])};
+        end
+      end
+      return text;
+    endfunction
+
+    function void expect_repair(int device, string repair, string name);
+      if (model.contexts[device].killed) error($sformatf("model: %s kills device %0d", name, device));
+      else if (repair_text(device) != repair) error($sformatf("model: %s on device %0d gives %s, expected %s", name, device, repair_text(device), repair));
+    endfunction
+
     function void summary();
       lane_summary();
       if (model.pending_kills() != 0) error($sformatf("%0d kill events still expected", model.pending_kills()));
--- a/tb/ra_lane_tb.sv
+++ b/tb/ra_lane_tb.sv
@@ -93,6 +93,8 @@
   longint kills_seen;
   longint words_seen;
   longint lane_ends_seen;
+  int kill_cause [ADDRESSES];
+  bit [29:0] kill_fail [ADDRESSES];
 
   // idle
   longint edges;
@@ -174,17 +176,21 @@
     int index;
     int lane_devices;
     ra_sweep sweep;
+    kill_t taken;
     index = int'(operation[37:30]);
     case (operation[39:38])
       OP_KIND_FAIL: begin
         model.merge(index * LANES, int'(operation[29:14]), int'(operation[13:0]), cycle);
         while (model.kills[0].size() != 0) begin
-          void'(model.kills[0].pop_front());
+          taken = model.kills[0].pop_front();
+          kill_cause[index] = int'(taken.cause);
+          kill_fail[index] = taken.fail;
           kill_expect.push_back({1'b1, index[7:0]});
         end
       end
       OP_KIND_CFG: begin
         model.configure(index * LANES, operation[29], int'(operation[28:27]), int'(operation[26:25]));
+        kill_cause[index] = 0;
         kill_expect.push_back({1'b0, index[7:0]});
       end
       OP_KIND_END: begin
@@ -414,6 +420,48 @@
     return_percent = 100;
   endtask
 
+  // A third fail on a record of two after the cells (1,1) and (2,2): with two spares of each kind its line is
+  // under its limit and needs a third record (K3), with one of each the line is promoted. With no fillers the
+  // fails go back to back, so each merges on the context that the step before it has just made.
+  task automatic test_line_limits();
+    int third [4][2] = '{'{3, 2}, '{3, 1}, '{2, 3}, '{1, 3}};
+    int index;
+    // fillers on a device that is not enabled
+    configure(250, 0, 0, 1'b0);
+    for (int fillers = 0; fillers <= 3; fillers++) begin
+      for (int k = 0; k < 8; k++) begin
+        index = 100 + 8 * fillers + k;
+        configure(index, k < 4 ? 2 : 1, k < 4 ? 2 : 1);
+        limit_fail(index, 1, 1, fillers);
+        limit_fail(index, 2, 2, fillers);
+        limit_fail(index, third[k % 4][0], third[k % 4][1], 0);
+      end
+      settle();
+      for (int k = 0; k < 8; k++) expect_line_limit(100 + 8 * fillers + k, third[k % 4][0], third[k % 4][1], k < 4);
+    end
+    end_test();
+    settle();
+  endtask
+
+  task automatic limit_fail(int index, int row, int column, int fillers);
+    send_fail(index, row, column);
+    repeat (fillers) send_fail(250, 9, 9);
+  endtask
+
+  function automatic void expect_line_limit(int index, int row, int column, bit killed);
+    string name;
+    name = $sformatf("device %0d, third fail (%0d,%0d) with spares %0d %0d", index, row, column, killed ? 2 : 1, killed ? 2 : 1);
+    if (killed) begin
+      if (kill_cause[index] != KILL_RECORD || kill_fail[index] != {16'(row), 14'(column)}) begin
+        error($sformatf("model: %s gives kill cause %0d at fail %h, expected K3 at the third fail", name, kill_cause[index], kill_fail[index]));
+      end
+    end else begin
+      if (kill_cause[index] != 0 || model.contexts[index * LANES].spare_rows != 0 || model.contexts[index * LANES].spare_cols != 0) begin
+        error($sformatf("model: %s gives kill cause %0d and spares %0d %0d, expected both lines promoted", name, kill_cause[index], model.contexts[index * LANES].spare_rows, model.contexts[index * LANES].spare_cols));
+      end
+    end
+  endfunction
+
   // random operations over a few devices, with credits returned at random and resets in mid-traffic
   task automatic test_random();
     int index;
@@ -476,10 +524,10 @@
     settle();
 
     // One planted fault in a macro of each channel, so that either channel's compare alone must report it.
-    // Writing 0 to address 0, the last write of element 4, sets bit 31 of address 255 in macro 3, and only
-    // the last read of element 5 finds it. Bit 5 of address 128 in macro 0 is stuck at 0, which the reads of
-    // that address in elements 2 and 4 find.
-    mbist_fault(3, '{kind: lewes_ra_tb_pkg::FAULT_COUPLING, address: 8'd255, bits: 32'h8000_0000, value: 1'b1,
+    // Writing 0 to address 0, the last write of element 4, sets bit 15 of address 255 in the 16-bit macro 2,
+    // and only the last read of element 5 finds it. Bit 5 of address 128 in macro 0 is stuck at 0, which the
+    // reads of that address in elements 2 and 4 find.
+    mbist_fault(2, '{kind: lewes_ra_tb_pkg::FAULT_COUPLING, address: 8'd255, bits: 32'h0000_8000, value: 1'b1,
                     aggressor: 8'd0, aggressor_value: 1'b0}, 1, 8'd255, 1'b0, "coupling fault in channel 1");
     mbist_fault(0, '{kind: lewes_ra_tb_pkg::FAULT_STUCK, address: 8'd128, bits: 32'h0000_0020, value: 1'b0,
                     aggressor: 8'd0, aggressor_value: 1'b0}, 2, 8'd128, 1'b1, "stuck-at fault in channel 0");
@@ -599,6 +647,7 @@
     case (test_name)
       "lane": begin
         test_directed();
+        test_line_limits();
         test_random();
       end
       "mbist": test_mbist();
--- a/tb/ra_model_pkg.sv
+++ b/tb/ra_model_pkg.sv
@@ -4,7 +4,8 @@
   localparam int DEVICES = 1024;
   localparam int LANES = 4;
   localparam int ADDRESSES = 256;
-  localparam int MACROS = 4;
+  // two 32-bit macros and the 16-bit macro 2, so that context bits 95:80 are never held
+  localparam int MACROS = 3;
   localparam int CONTEXT_WIDTH = 32 * MACROS;
 
   localparam bit [3:0] OP_NOP = 4'd0;
@@ -42,6 +43,7 @@
     bit [9:0] device;
     bit [63:0] cycle;
     bit [1:0] cause;
+    bit [29:0] fail;
   } kill_t;
 
   // lane operations, in the order in which a lane takes them
@@ -59,7 +61,7 @@
     bit [MACROS-1:0] writes;
   } lane_op_t;
 
-  // the context as the lane macros hold it, bits 32k+31:32k in macro k
+  // the context as the lane macros hold it, bits 32k+31:32k in macro k, where the 16-bit macro 2 holds 79:64
   function automatic bit [CONTEXT_WIDTH-1:0] context_bits(context_t x);
     bit [CONTEXT_WIDTH-1:0] bits = '0;
     int base;
@@ -305,7 +307,7 @@
     endfunction
 
     // One lane operation and the macros that the write rule writes for it: the words that change against the
-    // newest copy for a fail or a sweep read, and all four for CFG_DEVICE and a clear, which read nothing.
+    // newest copy for a fail or a sweep read, and all three for CFG_DEVICE and a clear, which read nothing.
     function void lane_operation(int kind, int device, bit [CONTEXT_WIDTH-1:0] new_bits);
       lane_op_t op;
       int words;
@@ -639,6 +641,7 @@
         event_entry.device = device[9:0];
         event_entry.cycle = cycle;
         event_entry.cause = cause[1:0];
+        event_entry.fail = cells[device][cells[device].size() - 1];
         kills[device % LANES].push_back(event_entry);
       end
     endfunction
--- a/tb/ra_sram_access_model.sv
+++ b/tb/ra_sram_access_model.sv
@@ -124,3 +124,130 @@
   end
 
 endmodule
+
+// The same for the kit's 16-bit macro, whose words reach the bench with bits 31:16 at zero, so that a fault is
+// planted in bits 15:0 alone.
+module RM_IHPSG13_2P_256x16_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [15:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [15:0] A_DOUT,
+  input  logic [15:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [15:0] A_BIST_DIN,
+  input  logic [15:0] A_BIST_BM,
+  input  logic        B_CLK,
+  input  logic        B_MEN,
+  input  logic        B_WEN,
+  input  logic        B_REN,
+  input  logic [7:0]  B_ADDR,
+  input  logic [15:0] B_DIN,
+  input  logic        B_DLY,
+  output logic [15:0] B_DOUT,
+  input  logic [15:0] B_BM,
+  input  logic        B_BIST_CLK,
+  input  logic        B_BIST_EN,
+  input  logic        B_BIST_MEN,
+  input  logic        B_BIST_WEN,
+  input  logic        B_BIST_REN,
+  input  logic [7:0]  B_BIST_ADDR,
+  input  logic [15:0] B_BIST_DIN,
+  input  logic [15:0] B_BIST_BM
+);
+
+  int lane = -1;
+  int macro = -1;
+  int fault_lane = -1;
+  int fault_macro = -1;
+  logic [15:0] core_read_data;
+  logic [31:0] forced_bits = '0;
+  logic [31:0] forced_values = '0;
+  bit [31:0] next_bits;
+  bit [31:0] next_values;
+
+  // each port's pins as the kit model's test multiplexer selects them
+  wire read_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire read_enable = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
+  wire read_port_writes = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire [7:0] read_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire write_enable = B_BIST_EN ? B_BIST_MEN && B_BIST_WEN : B_MEN && B_WEN;
+  wire [7:0] write_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
+  wire [15:0] write_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
+  wire [15:0] write_mask = B_BIST_EN ? B_BIST_BM : B_BM;
+
+  SRAM_2P_behavioral_bm_bist #(
+    .P_DATA_WIDTH(16),
+    .P_ADDR_WIDTH(8)
+  ) u_core (
+    .A_CLK(A_CLK),
+    .A_MEN(A_MEN),
+    .A_WEN(A_WEN),
+    .A_REN(A_REN),
+    .A_ADDR(A_ADDR),
+    .A_DLY(A_DLY),
+    .A_DIN(A_DIN),
+    .A_DOUT(core_read_data),
+    .A_BM(A_BM),
+    .A_BIST_CLK(A_BIST_CLK),
+    .A_BIST_EN(A_BIST_EN),
+    .A_BIST_MEN(A_BIST_MEN),
+    .A_BIST_WEN(A_BIST_WEN),
+    .A_BIST_REN(A_BIST_REN),
+    .A_BIST_ADDR(A_BIST_ADDR),
+    .A_BIST_DIN(A_BIST_DIN),
+    .A_BIST_BM(A_BIST_BM),
+    .B_CLK(B_CLK),
+    .B_MEN(B_MEN),
+    .B_WEN(B_WEN),
+    .B_REN(B_REN),
+    .B_ADDR(B_ADDR),
+    .B_DLY(B_DLY),
+    .B_DIN(B_DIN),
+    .B_DOUT(B_DOUT),
+    .B_BM(B_BM),
+    .B_BIST_CLK(B_BIST_CLK),
+    .B_BIST_EN(B_BIST_EN),
+    .B_BIST_MEN(B_BIST_MEN),
+    .B_BIST_WEN(B_BIST_WEN),
+    .B_BIST_REN(B_BIST_REN),
+    .B_BIST_ADDR(B_BIST_ADDR),
+    .B_BIST_DIN(B_BIST_DIN),
+    .B_BIST_BM(B_BIST_BM)
+  );
+
+  initial begin
+    lewes_ra_tb_pkg::probe_place($sformatf("%m"), lane, macro);
+    lewes_ra_tb_pkg::fault_place($sformatf("%m"), fault_lane, fault_macro);
+  end
+
+  // A planted fault replaces bits of the word read, and with none armed the read word is the kit model's.
+  // Both ports run on the lane's clock, so the write on port B is taken at port A's edge, after the read.
+  assign A_DOUT = forced_bits == '0 ? core_read_data : (core_read_data & ~forced_bits[15:0]) | (forced_values[15:0] & forced_bits[15:0]);
+
+  always @(posedge read_clock) begin
+    if (fault_lane >= 0) begin
+      lewes_ra_tb_pkg::fault_access(fault_lane, fault_macro, read_enable === 1'b1 && read_port_writes === 1'b0,
+                                    read_address, write_enable === 1'b1, write_address, {16'h0, write_data}, {16'h0, write_mask},
+                                    next_bits, next_values);
+      if (read_enable === 1'b1) begin
+        forced_bits <= next_bits;
+        forced_values <= next_values;
+      end
+    end
+  end
+
+  // port A reads and port B writes, both on the lane's clock
+  always @(posedge A_CLK) begin
+    if (lane >= 0) lewes_ra_tb_pkg::probe_sample(lane, macro, A_MEN, A_ADDR, B_MEN, B_ADDR, {16'h0, B_DIN}, A_BIST_EN);
+  end
+
+endmodule
