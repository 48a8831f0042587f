diff -ruN a/rtl/voqd/voqd_reach_table.sv b/rtl/voqd/voqd_reach_table.sv
--- a/rtl/voqd/voqd_reach_table.sv
+++ b/rtl/voqd/voqd_reach_table.sv
@@ -57,8 +57,8 @@
   // in the cycle with axi_phase high, as the register block's commit does.
   assign axi_write_now = axi_write_request && axi_phase && axi_run;
 
-  // A write that axi_clk stopped with still pending commits after the
-  // release, while the sweep owns the write port
+  // A write that axi_clk stopped with still pending reaches this cycle after
+  // the release, while axi_reset still holds the write port
   write_held_in_reset: assert property (@(posedge clk) axi_write_now && axi_reset |-> sweep_active);
 
   for (genvar b = 0; b < 4; b++) begin : g_strobe_mask
@@ -66,14 +66,18 @@
     assign strobe_mask[32 + 8*b +: 8] = {8{axi_write_strobe[b] && axi_write_word[0]}};
   end
 
+  // Write port
+  // Nothing is written while axi_reset is high. The sweep waits at word 0
+  // until axi_reset falls, so a request still in the pipeline at the
+  // assertion reads the table as the writes taken before it left it.
   always_comb begin
     if (sweep_active) begin
-      write_enable = 1'b1;
+      write_enable = !axi_reset;
       write_address = sweep_word;
       write_data = '0;
       write_mask = '1;
     end else begin
-      write_enable = axi_write_now;
+      write_enable = axi_write_now && !axi_reset;
       write_address = axi_write_word[6:1];
       write_data = {axi_write_data, axi_write_data};
       write_mask = strobe_mask;
