diff -ruN a/rtl/voqd/voqd.sv b/rtl/voqd/voqd.sv
--- a/rtl/voqd/voqd.sv
+++ b/rtl/voqd/voqd.sv
@@ -70,6 +70,7 @@
   logic             event_block;
   logic [3:0]       plane_reset_n;
   logic             axi_reset;
+  logic             axi_run;
   logic             axi_block;
   logic             planes_active;
   logic             request_block;
@@ -143,6 +144,7 @@
     .core_reset         (core_reset),
     .plane_reset_n      (plane_reset_n),
     .axi_reset          (axi_reset),
+    .axi_run            (axi_run),
     .axi_block          (axi_block),
     .axi_clk            (axi_clk),
     .axi_phase          (axi_phase)
@@ -228,6 +230,7 @@
     .clk                 (clk),
     .axi_reset           (axi_reset),
     .axi_phase           (axi_phase),
+    .axi_run             (axi_run),
     .sweep_active        (reach_sweep_active),
     .request_read_enable (reach_read_enable),
     .request_read_word   (reach_read_word),
@@ -283,6 +286,7 @@
     .axi_reset           (axi_reset),
     .core_reset          (event_block),
     .axi_phase           (axi_phase),
+    .axi_run             (axi_run),
     .write_execute       (write_execute),
     .write_address       (write_address),
     .health_data         (write_data[3:0]),
diff -ruN a/rtl/voqd/voqd_clock_reset.sv b/rtl/voqd/voqd_clock_reset.sv
--- a/rtl/voqd/voqd_clock_reset.sv
+++ b/rtl/voqd/voqd_clock_reset.sv
@@ -21,13 +21,13 @@
   output logic       core_reset,
   output logic [3:0] plane_reset_n,
   output logic       axi_reset,
+  output logic       axi_run,
   output logic       axi_block,
   output logic       axi_clk,
   output logic       axi_phase
 );
 
   logic       axi_sync_n;
-  logic       axi_run;
   logic       divider_enable;
   logic [1:0] release_count;
 
diff -ruN a/rtl/voqd/voqd_reach_table.sv b/rtl/voqd/voqd_reach_table.sv
--- a/rtl/voqd/voqd_reach_table.sv
+++ b/rtl/voqd/voqd_reach_table.sv
@@ -1,12 +1,13 @@
 // Reach table: 64 words of 64 bits, one byte per destination, both ports on clk.
-// An AXI write is taken at an axi_clk edge and written in the next clk cycle,
-// while axi_phase is low. An AXI read waits in reach_read_waiting until the
+// An AXI write is taken at an axi_clk edge and written at the next one, with
+// the register block's commit. An AXI read waits in reach_read_waiting until the
 // request path leaves the read port free, then holds its half word until the
 // slave takes it. After an AXI reset a sweep of 64 cycles clears every word.
 module voqd_reach_table (
   input  logic        clk,
   input  logic        axi_reset,
   input  logic        axi_phase,
+  input  logic        axi_run,
   output logic        sweep_active,
 
   input  logic        request_read_enable,
@@ -52,9 +53,13 @@
   end
 
   // AXI write
-  // The slave holds a taken write for one axi_clk cycle. Its first clk cycle
-  // is the one with axi_phase low, so each write goes in exactly once.
-  assign axi_write_now = axi_write_request && !axi_phase && !axi_reset;
+  // The slave holds a taken write for one axi_clk cycle, and it goes in once,
+  // in the cycle with axi_phase high, as the register block's commit does.
+  assign axi_write_now = axi_write_request && axi_phase && axi_run;
+
+  // A write that axi_clk stopped with still pending commits after the
+  // release, while the sweep owns the write port
+  write_held_in_reset: assert property (@(posedge clk) axi_write_now && axi_reset |-> sweep_active);
 
   for (genvar b = 0; b < 4; b++) begin : g_strobe_mask
     assign strobe_mask[8*b +: 8] = {8{axi_write_strobe[b] && !axi_write_word[0]}};
diff -ruN a/rtl/voqd/voqd_register_block.sv b/rtl/voqd/voqd_register_block.sv
--- a/rtl/voqd/voqd_register_block.sv
+++ b/rtl/voqd/voqd_register_block.sv
@@ -2,13 +2,15 @@
 // Every register here is on clk, since the events are single clk cycles and
 // the dispatch core reads PLANE_HEALTH on clk. An access from the slave holds
 // for a whole axi_clk cycle, so writes act only in its second clk cycle, when
-// axi_phase is high. Reads are decoded from the slave's registers and taken
-// into its read data register at the next axi_clk edge.
+// axi_phase is high, and only while axi_run shows no AXI reset. Reads are
+// decoded from the slave's registers and taken into its read data register at
+// the next axi_clk edge.
 module voqd_register_block (
   input  logic            clk,
   input  logic            axi_reset,
   input  logic            core_reset,
   input  logic            axi_phase,
+  input  logic            axi_run,
 
   input  logic            write_execute,
   input  logic [9:0]      write_address,
@@ -104,7 +106,10 @@
   end
 
   // Write strobes on clk
-  assign write_commit = write_execute && axi_phase;
+  // A write that the slave takes after axi_rst_n falls reaches this cycle
+  // with axi_run low, or, where axi_clk stopped with write_execute high,
+  // after the release while axi_reset still holds every register here.
+  assign write_commit = write_execute && axi_phase && axi_run;
   assign clear_drop = write_commit && write_address == ADDRESS_DROP_COUNT;
   assign clear_cont_drop = write_commit && write_address == ADDRESS_CONT_DROP_COUNT;
   assign clear_credit_error = write_commit && write_address == ADDRESS_CREDIT_ERROR;
