diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=core_reset",
-      "+test=axi_reset_write,axi_reset",
+      "+test=axi_reset_write,axi_reset +regfile_flip=u_plane0.*u_enqueue_array:110:15:260",
       "+test=reset_edges",
       "+test=axi_traffic",
       "+test=errors",
diff -ruN a/tb/voqd_tb.sv b/tb/voqd_tb.sv
--- a/tb/voqd_tb.sv
+++ b/tb/voqd_tb.sv
@@ -3815,6 +3815,7 @@
   localparam int RESET_WRITE_HOLD = 12;
   localparam int RESET_WRITE_NUMBERS = 5;
   localparam int DISPATCH_FIRST_DEST = 128;
+  localparam int IGNORE_FIRST_DEST = 192;
   localparam int REACH_FIRST_WORD = 88;
   localparam int COUNT_CONT_DEST = 260;
   localparam int COUNT_DROP_DEST = 263;
@@ -3844,6 +3845,7 @@
   //
   //   target   observation                              after, P 1     after, P 0     A3, P 1        before
   //   health   passes with cycle 6 in t + 2 to t + 4    010:00/000:00  000:00/000:00  000:00/000:00  110:00/110:00
+  //   field    the same                                 010:00/000:00  000:00/000:00  000:00/000:00  110:00/110:00
   //   reach    requests taken in t + 1 and t + 2        11:10/00:00    01:10/00:00    00:00/00:00    11:10/11:10
   //   counter  peek in t + 3, a cycle before its reset  1:00/0:00      0:00/0:00      0:00/0:00      1:00/1:00
   function automatic string reset_write_expect(string kind, string take, bit phase, bit released);
@@ -3867,7 +3869,7 @@
   endfunction
 
   function automatic string target_kind(string target);
-    if (target == "plane_health") begin
+    if (target == "plane_health" || target == "parity_ignore") begin
       return "dispatch";
     end
     return target == "reach" ? "reach" : "counter";
@@ -3900,6 +3902,7 @@
     mask = strobe_mask(strobe);
     case (target)
       "plane_health": return int'(dut.u_register_block.plane_health == data[3:0]);
+      "parity_ignore": return int'(dut.u_register_block.parity_ignore == data[11:8]);
       "reach": begin
         entry = dut.u_reach_table.u_reach_memory.u_macro.memory[word / 2];
         return int'(((word % 2 == 1 ? entry[63:32] : entry[31:0]) & mask) == (data & mask));
@@ -3931,6 +3934,7 @@
     mask = strobe_mask(strobe);
     case (target)
       "plane_health": return value[3:0] == data[3:0] ? "1" : (value[3:0] == 4'hf ? "0" : "?");
+      "parity_ignore": return value[11:8] == data[11:8] ? "1" : (value[11:8] == 0 ? "0" : "?");
       "reach": return (value & mask) == (data & mask) ? "1" : (value == 0 ? "0" : "?");
       default: return value == 0 ? "0" : "?";
     endcase
@@ -3939,6 +3943,7 @@
   function automatic int target_address(string target);
     case (target)
       "plane_health": return ADDR_PLANE_HEALTH;
+      "parity_ignore": return ADDR_PLANE_HEALTH | 1;
       "drop_count": return ADDR_DROP_COUNT;
       "cont_drop_count": return ADDR_CONT_DROP_COUNT;
       "credit_error": return ADDR_CREDIT_ERROR;
@@ -3948,32 +3953,59 @@
   endfunction
 
   // Dispatch targets: the write, the reach of the destinations, the plane
-  // that takes the cell with the old value and the one with the written value
+  // that takes the cell with the old value and the one with the written
+  // value. The field's cases run with plane 0 flagged, so setting its bit 0
+  // makes plane 0 eligible.
   function automatic bit [31:0] dispatch_data(string target);
-    return 'hd;
+    return target == "parity_ignore" ? 'h100 : 'hd;
   endfunction
 
   function automatic bit [3:0] dispatch_strobe(string target);
-    return 4'b0001;
+    return target == "parity_ignore" ? 4'b0010 : 4'b0001;
   endfunction
 
   function automatic int dispatch_reach(string target);
-    return 'h6;
+    return target == "parity_ignore" ? 'h5 : 'h6;
   endfunction
 
   function automatic int old_plane(string target);
-    return 1;
+    return target == "parity_ignore" ? 2 : 1;
   endfunction
 
   function automatic int new_plane(string target);
-    return 2;
+    return target == "parity_ignore" ? 0 : 2;
   endfunction
 
   // Destinations of case number 0 to 4, each in its own counter word
   function automatic int first_dest(string target, int number);
-    return DISPATCH_FIRST_DEST + 16 * number;
+    return (target == "parity_ignore" ? IGNORE_FIRST_DEST : DISPATCH_FIRST_DEST) + 16 * number;
   endfunction
 
+  // Plane 0's parity flag, from the last flip of +regfile_flip, a parity bit
+  // of plane 0's enqueue array. The flag holds through the AXI resets of the
+  // field's cases, and the core reset after them clears it.
+  task automatic flag_plane_zero();
+    int flip;
+    int dest;
+    if (flip_plane.size() == 0) begin
+      void'(read_flips());
+    end
+    flip = flip_plane.size() - 1;
+    if (flip < 0 || flip_plane[flip] != 0 || flip_array[flip] != ARRAY_ENQUEUE || flip_bit[flip] % 16 != 15) begin
+      bench_fail("axi_reset_write: the last flip of +regfile_flip must invert a parity bit in the enqueue array of plane 0");
+      return;
+    end
+    board.model().plan_flip(flip_edge[flip], flip_plane[flip], flip_array[flip], flip_word[flip], flip_bit[flip]);
+    dest = flip_dest(flip);
+    set_reach(dest, 'h4);
+    edge_test = "axi_reset_write";
+    wait_edge(flip_edge[flip], 2, "lookup of the plane 0 lane next");
+    wait_cycles(4);
+    send(dest, 1);
+    drain(40, "lookup of the plane 0 lane");
+    expect_read(ADDR_PARITY_ERROR, 'h1, $sformatf("PARITY_ERROR after a lookup of the %s", flip_text(flip)));
+  endtask
+
   // Plane 2 holds three cells of every destination of the group, so that the
   // other plane of each reach takes the cell whenever it is eligible
   task automatic load_plane_two(string target);
@@ -4276,6 +4308,9 @@
   task automatic reset_write_group(string target);
     string kind;
     kind = target_kind(target);
+    if (target == "parity_ignore") begin
+      flag_plane_zero();
+    end
     if (kind == "dispatch") begin
       load_plane_two(target);
     end
@@ -4401,8 +4436,8 @@
   endtask
 
   task automatic test_axi_reset_write();
-    string targets[$] = '{"plane_health", "reach", "drop_count", "cont_drop_count", "credit_error", "req_error_count"};
-    $display("axi_reset_write: writes on offer when axi_rst_n falls, with axi_phase 0 and 1 before A1, to PLANE_HEALTH, a reach word and the four counters, writes taken at the axi_clk edge before and at A3, and reads taken with a write of the same address");
+    string targets[$] = '{"parity_ignore", "plane_health", "reach", "drop_count", "cont_drop_count", "credit_error", "req_error_count"};
+    $display("axi_reset_write: writes on offer when axi_rst_n falls, with axi_phase 0 and 1 before A1, to PLANE_HEALTH and its parity_ignore field, a reach word and the four counters, writes taken at the axi_clk edge before and at A3, and reads taken with a write of the same address");
     reset_write_failed.delete();
     reset_write_cases = 0;
     start_up();
