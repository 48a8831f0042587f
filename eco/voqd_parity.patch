diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -26,6 +26,7 @@
     "rtl/voqd/voqd_register_block.sv",
     "rtl/voqd/voqd_request_stage.sv",
     "rtl/voqd/voqd_sequence_table.sv",
+    "rtl/voqd/voqd_parity_mask.sv",
     "rtl/voqd/voqd.sv"
   ],
   "inc": [],
diff -ruN a/rtl/voqd/voqd.sv b/rtl/voqd/voqd.sv
--- a/rtl/voqd/voqd.sv
+++ b/rtl/voqd/voqd.sv
@@ -86,6 +86,8 @@
   logic             reach_read_waiting;
   logic             reach_sweep_active;
   logic [3:0]       plane_health;
+  logic [3:0]       health_mask;
+  logic [3:0]       core_health;
 
   // Partition buses
   logic             lookup_valid;
@@ -177,6 +179,16 @@
   assign event_block = core_reset || !core_running;
 
   // Dispatch core
+  // A plane whose parity flag is set counts as unhealthy in the core.
+  // PLANE_HEALTH and PARITY_ERROR still read the register and the flags.
+  voqd_parity_mask u_parity_mask (
+    .clk            (clk),
+    .backlog_parity (backlog_parity),
+    .health_mask    (health_mask)
+  );
+
+  assign core_health = plane_health & health_mask;
+
   voqd_dispatch u_dispatch (
     .clk                 (clk),
     .core_reset          (core_reset),
@@ -192,7 +204,7 @@
     .reach_read_data     (reach_read_data),
     .reach_slot_free     (reach_slot_free),
     .reach_read_waiting  (reach_read_waiting),
-    .plane_health        (plane_health),
+    .plane_health        (core_health),
     .lookup_valid        (lookup_valid),
     .lookup_dest         (lookup_dest),
     .backlog_count       (backlog_count),
diff -ruN a/rtl/voqd/voqd_parity_mask.sv b/rtl/voqd/voqd_parity_mask.sv
--- a/rtl/voqd/voqd_parity_mask.sv
+++ b/rtl/voqd/voqd_parity_mask.sv
@@ -0,0 +1,18 @@
+// Health mask from the partitions' parity flags, one register a plane
+module voqd_parity_mask (
+  input  logic       clk,
+  input  logic [3:0] backlog_parity,
+  output logic [3:0] health_mask
+);
+
+  // The flag is registered, since a direct path from the partition pin to
+  // the cycle 2 drop decision would take more than its output budget.
+  logic [3:0] parity_seen;
+
+  always_ff @(posedge clk) begin
+    parity_seen <= backlog_parity;
+  end
+
+  assign health_mask = ~parity_seen;
+
+endmodule
