diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=axi_traffic",
       "+test=errors",
       "+test=selector",
-      "+test=parity_health,health +regfile_flip=u_plane1.*u_enqueue_array:2:15:450,u_plane2.*u_departure_array:10:15:1250,u_plane3.*u_mirror_array:18:47:1420,u_plane3.*u_enqueue_array:14:15:1600,u_plane0.*u_departure_array:16:31:1780,u_plane1.*u_departure_array:60:31:2200,u_plane2.*u_departure_array:70:47:2400,u_plane3.*u_departure_array:80:63:2600",
+      "+test=parity_health,health,parity_ignore +regfile_flip=u_plane1.*u_enqueue_array:2:15:450,u_plane2.*u_departure_array:10:15:1250,u_plane3.*u_mirror_array:18:47:1420,u_plane3.*u_enqueue_array:14:15:1600,u_plane0.*u_departure_array:16:31:1780,u_plane1.*u_departure_array:60:31:2200,u_plane2.*u_departure_array:70:47:2400,u_plane3.*u_departure_array:80:63:2600,u_plane1.*u_enqueue_array:90:15:4600,u_plane0.*u_enqueue_array:95:15:6280",
       "+test=backlog_limit",
       "+test=parity,counters +regfile_flip=u_plane0.*u_enqueue_array:20:20:400,u_plane1.*u_departure_array:21:36:400,u_plane2.*u_mirror_array:22:52:400,u_plane3.*u_enqueue_array:23:15:400"
     ]
diff -ruN a/rtl/voqd/voqd.sv b/rtl/voqd/voqd.sv
--- a/rtl/voqd/voqd.sv
+++ b/rtl/voqd/voqd.sv
@@ -87,6 +87,7 @@
   logic             reach_sweep_active;
   logic [3:0]       plane_health;
   logic [3:0]       health_mask;
+  logic [3:0]       parity_ignore;
   logic [3:0]       core_health;
 
   // Partition buses
@@ -184,6 +185,7 @@
   voqd_parity_mask u_parity_mask (
     .clk            (clk),
     .backlog_parity (backlog_parity),
+    .parity_ignore  (parity_ignore),
     .health_mask    (health_mask)
   );
 
@@ -287,6 +289,8 @@
     .write_address       (write_address),
     .health_data         (write_data[3:0]),
     .health_strobe       (write_strobe[0]),
+    .ignore_data         (write_data[11:8]),
+    .ignore_strobe       (write_strobe[1]),
     .write_error         (write_error),
     .read_execute        (read_execute),
     .read_address        (read_address),
@@ -298,6 +302,7 @@
     .reach_read_valid    (reach_read_valid),
     .reach_read_result   (reach_read_result),
     .plane_health        (plane_health),
+    .parity_ignore       (parity_ignore),
     .core_ready          (core_ready),
     .desc_active         ({p3_desc_active, p2_desc_active, p1_desc_active, p0_desc_active}),
     .backlog_parity      (backlog_parity),
diff -ruN a/rtl/voqd/voqd_parity_mask.sv b/rtl/voqd/voqd_parity_mask.sv
--- a/rtl/voqd/voqd_parity_mask.sv
+++ b/rtl/voqd/voqd_parity_mask.sv
@@ -2,6 +2,7 @@
 module voqd_parity_mask (
   input  logic       clk,
   input  logic [3:0] backlog_parity,
+  input  logic [3:0] parity_ignore,
   output logic [3:0] health_mask
 );
 
@@ -13,6 +14,8 @@
     parity_seen <= backlog_parity;
   end
 
-  assign health_mask = ~parity_seen;
+  // Software may keep a flagged plane in service. The field acts behind the
+  // flag register, so a write of it and a health write act at the same edge.
+  assign health_mask = ~parity_seen | parity_ignore;
 
 endmodule
diff -ruN a/rtl/voqd/voqd_register_block.sv b/rtl/voqd/voqd_register_block.sv
--- a/rtl/voqd/voqd_register_block.sv
+++ b/rtl/voqd/voqd_register_block.sv
@@ -14,6 +14,8 @@
   input  logic [9:0]      write_address,
   input  logic [3:0]      health_data,
   input  logic            health_strobe,
+  input  logic [3:0]      ignore_data,
+  input  logic            ignore_strobe,
   output logic            write_error,
   input  logic            read_execute,
   input  logic [9:0]      read_address,
@@ -27,6 +29,7 @@
   input  logic [31:0]     reach_read_result,
 
   output logic [3:0]      plane_health,
+  output logic [3:0]      parity_ignore,
   input  logic            core_ready,
   input  logic [3:0]      desc_active,
   input  logic [3:0]      backlog_parity,
@@ -60,6 +63,9 @@
   localparam logic [31:0] BLOCK_ID = 32'h564F_5144;
 
   logic        write_commit;
+  logic        health_select;
+  logic        ignore_write;
+  logic [3:0]  parity_ignore_n;
   logic        write_is_reach;
   logic        read_is_reach;
 
@@ -115,14 +121,32 @@
   assign reach_read_request = read_execute && read_is_reach;
 
   // Plane health
+  assign health_select = write_commit && write_address == ADDRESS_PLANE_HEALTH;
+
   always_ff @(posedge clk) begin
     if (axi_reset) begin
       plane_health <= 4'hF;
-    end else if (write_commit && write_address == ADDRESS_PLANE_HEALTH && health_strobe) begin
+    end else if (health_select && health_strobe) begin
       plane_health <= health_data;
     end
   end
 
+  // Parity ignore field
+  // Only a write of byte 1 without byte 0 sets it, so a full-word health
+  // write leaves it alone. The register holds the field inverted, as the
+  // spare flops that build it give only an inverted output.
+  assign ignore_write = health_select && ignore_strobe && !health_strobe;
+
+  always_ff @(posedge clk) begin
+    if (axi_reset) begin
+      parity_ignore_n <= 4'hF;
+    end else if (ignore_write) begin
+      parity_ignore_n <= ~ignore_data;
+    end
+  end
+
+  assign parity_ignore = ~parity_ignore_n;
+
   // Event counters
   // Events are ignored from the edge at which the core's own synchronizer
   // sees a core reset, since passes in flight then are lost.
@@ -184,7 +208,7 @@
     read_error = 1'b0;
     case (read_address)
       ADDRESS_ID:              read_data = BLOCK_ID;
-      ADDRESS_PLANE_HEALTH:    read_data[3:0] = plane_health;
+      ADDRESS_PLANE_HEALTH:    read_data[11:0] = {parity_ignore, 4'h0, plane_health};
       ADDRESS_STATUS:          read_data[7:0] = {desc_active, 3'b000, core_ready};
       ADDRESS_PARITY_ERROR:    read_data[3:0] = backlog_parity;
       ADDRESS_DROP_COUNT:      read_data[15:0] = drop_count;
diff -ruN a/tb/voqd_model.sv b/tb/voqd_model.sv
--- a/tb/voqd_model.sv
+++ b/tb/voqd_model.sv
@@ -56,6 +56,10 @@
   localparam int ADDR_REACH = 'h800;
   localparam bit [31:0] ID_VALUE = 32'h564f5144;
 
+  // Fields of PLANE_HEALTH
+  localparam bit [31:0] HEALTH_BITS = 'h00f;
+  localparam bit [31:0] IGNORE_BITS = 'hf00;
+
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -333,7 +337,8 @@
     bit [31:0] reach_write_data[$];
     bit [31:0] reach_write_mask[$];
 
-    // Health as the selector sees it. A write waits for its bvalid edge.
+    // PLANE_HEALTH as the selector sees it, the health bits in 3:0 and the
+    // parity_ignore field in 11:8. A write waits for its bvalid edge.
     int health_now;
     int health_previous;
     int health_change_cycle[$];
@@ -1107,13 +1112,17 @@
     endfunction
 
     // Health as the core reads it in cycle 2 (now) and cycle 6 (the cycle
-    // before stage 2)
+    // before stage 2). A flag counts unless parity_ignore holds its plane.
+    function bit [3:0] core_health(int health, bit [3:0] flags);
+      return health[3:0] & ~(flags & ~health[11:8]);
+    endfunction
+
     function bit [3:0] core_health_now();
-      return health_now[3:0] & ~flags_seen_now;
+      return core_health(health_now, flags_seen_now);
     endfunction
 
     function bit [3:0] core_health_previous();
-      return health_previous[3:0] & ~flags_seen_previous;
+      return core_health(health_previous, flags_seen_previous);
     endfunction
 
     function string pass_kind(pass_record pass);
@@ -1239,10 +1248,16 @@
         return RESP_OKAY;
       end
       case (offset)
+        // Byte 0 writes the health bits. Byte 1 writes parity_ignore only
+        // in a write without byte 0, so a full-word write keeps the field.
         ADDR_PLANE_HEALTH: begin
           bit [31:0] value;
-          value = (health_register.now() & ~mask) | (data & mask);
-          value = value & 'hf;
+          value = health_register.now();
+          if (strobe[0]) begin
+            value = (value & ~HEALTH_BITS) | (data & HEALTH_BITS);
+          end else if (strobe[1]) begin
+            value = (value & ~IGNORE_BITS) | (data & IGNORE_BITS);
+          end
           health_register.set(edge_cycle, value);
           health_write_waiting = 1;
           health_write_value = value;
diff -ruN a/tb/voqd_tb.sv b/tb/voqd_tb.sv
--- a/tb/voqd_tb.sv
+++ b/tb/voqd_tb.sv
@@ -1421,11 +1421,12 @@
     axi_write(ADDR_REACH + 4 * 40, 32'h11223344, 4'b0101);
     expect_read(ADDR_REACH + 4 * 40, 32'ha522c744, "reach word 40 after a write of bytes 0 and 2");
     axi_write(ADDR_PLANE_HEALTH, 0, 4'b0000);
-    axi_write(ADDR_PLANE_HEALTH, 0, 4'b0010);
-    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH after writes without byte 0");
+    axi_write(ADDR_PLANE_HEALTH, 32'h0000_0c00, 4'b0010);
+    expect_read(ADDR_PLANE_HEALTH, 'hc0f, "PLANE_HEALTH after writes without byte 0");
     axi_write(ADDR_PLANE_HEALTH, 'hb, 4'b0001);
-    expect_read(ADDR_PLANE_HEALTH, 'hb, "PLANE_HEALTH after a write of byte 0");
+    expect_read(ADDR_PLANE_HEALTH, 'hc0b, "PLANE_HEALTH after a write of byte 0");
     axi_write(ADDR_PLANE_HEALTH, 'hf);
+    axi_write(ADDR_PLANE_HEALTH, 0, 4'b0010);
 
     // A reach write meets requests reading the same word
     axi_write(ADDR_REACH + 4 * 5, 32'h01010101);
@@ -2581,13 +2582,14 @@
   endtask
 
   // Test: a parity flag makes its plane unhealthy for the core (release 1.2).
-  // The eight flips of +regfile_flip come in this order: plane 1 enqueue
-  // (found in traffic), plane 2 departure (under a waiting continuation),
-  // plane 3 mirror (mended by a departure), plane 3 enqueue (bad cell
-  // counts), plane 0 departure (copied into the mirror), then three
+  // The first eight flips of +regfile_flip come in this order: plane 1
+  // enqueue (found in traffic), plane 2 departure (under a waiting
+  // continuation), plane 3 mirror (mended by a departure), plane 3 enqueue
+  // (bad cell counts), plane 0 departure (copied into the mirror), then three
   // departure lanes for the exact edges after a second core reset: plane 1
   // (copy timing), plane 2 (departure edge) and plane 3 (a continuation
-  // that goes on with plane 0).
+  // that goes on with plane 0). Any flips after them are for parity_ignore,
+  // later in the same run.
   localparam int FLIP_TRAFFIC = 0;
   localparam int FLIP_CREDIT = 1;
   localparam int FLIP_MENDED = 2;
@@ -2609,13 +2611,16 @@
   localparam int TRAFFIC_FIRST_WORD = 25;
   localparam int TRAFFIC_LAST_WORD = 40;
 
+  // Test named in the messages of the flip edges and edge steps
+  string edge_test = "parity_health";
+
   // The flips are fixed edges, so each step must be ready before its edge
   task automatic wait_edge(int edge_cycle, int lead, string what);
     if (cycle > edge_cycle - lead) begin
-      bench_fail($sformatf("parity_health: cycle %0d: %s is due %0d cycles before the flip at edge %0d, move the edge later",
-                           cycle, what, lead, edge_cycle));
+      bench_fail($sformatf("%s: cycle %0d: %s is due %0d cycles before the flip at edge %0d, move the edge later",
+                           edge_test, cycle, what, lead, edge_cycle));
     end
-    $display("parity_health: cycle %0d: %s, %0d cycles ahead of edge %0d", cycle, what, edge_cycle - cycle, edge_cycle);
+    $display("%s: cycle %0d: %s, %0d cycles ahead of edge %0d", edge_test, cycle, what, edge_cycle - cycle, edge_cycle);
     while (cycle < edge_cycle - lead) begin
       @(cycle_done);
     end
@@ -2800,7 +2805,7 @@
     int array_order[FLIPS] = '{ARRAY_ENQUEUE, ARRAY_DEPARTURE, ARRAY_MIRROR, ARRAY_ENQUEUE, ARRAY_DEPARTURE,
                                ARRAY_DEPARTURE, ARRAY_DEPARTURE, ARRAY_DEPARTURE};
     $display("parity_health: parity flags as plane health, in traffic, under a waiting continuation, over both resets and health writes");
-    if (!read_flips() || flip_plane.size() != FLIPS) begin
+    if (!read_flips() || flip_plane.size() < FLIPS) begin
       bench_fail($sformatf("parity_health: +regfile_flip must name %0d counter words", FLIPS));
       return;
     end
@@ -3044,7 +3049,7 @@
       text = {text, i == 0 ? "" : "; ", edge_misses[i]};
     end
     edge_misses.delete();
-    bench_fail($sformatf("parity_health: %s: %s", step, text));
+    bench_fail($sformatf("%s: %s: %s", edge_test, step, text));
   endfunction
 
   // Requests offered at fixed cycles, one a cycle at most
@@ -3086,7 +3091,7 @@
       axi_read(ADDR_CONT_DROP_SEQ, data);
       edge_expect(data == (logged_seq << 16 | logged_seq), $sformatf("CONT_DROP_SEQ %s reads 0x%08h, expected %0d", when, data, logged_seq));
     end
-    $display("check: parity_health: %s: %0d first-pass drops and %0d continuation drops", when, drops, cont_drops);
+    $display("check: %s: %s: %0d first-pass drops and %0d continuation drops", edge_test, when, drops, cont_drops);
   endtask
 
   // A plane that holds a cell for the word of a flipped departure lane
@@ -3301,6 +3306,363 @@
              departure, departure + 4, departure + 12, resumed);
   endtask
 
+  // Test: the parity_ignore field of PLANE_HEALTH (ECO 3). It takes the last
+  // two flips of +regfile_flip, which in its run follow parity_health's
+  // eight: a plane 1 enqueue lane, whose flag serves the edge steps and the
+  // AXI reset, and a plane 0 enqueue lane, whose flag rises under the field
+  // after the core reset.
+  localparam int IGNORE_FLIPS = 2;
+  localparam int STEP_FIRST_DEST = 128;
+  localparam int IGNORE_FIRST_WORD = 100;
+  localparam int IGNORE_LAST_WORD = 107;
+  localparam int RESET_FIRST_DEST = 200;
+  localparam int RESET_SECOND_DEST = 204;
+  localparam int PLANE_ONE_DEST = 208;
+  localparam int RISE_DEST = 212;
+
+  int write_latency;
+  int write_queued;
+
+  // Cycles from the cycle a write is queued to its first cycle with bvalid
+  // high, for writes queued in cycles of the same axi_phase
+  task automatic measure_write_latency();
+    write_queued = cycle;
+    axi_write(ADDR_PLANE_HEALTH, 0, 4'b0000);
+    write_latency = board.response_cycle - write_queued;
+  endtask
+
+  // First cycle from earliest in which a write's bvalid can rise
+  function automatic int response_slot(int earliest);
+    return (earliest - write_latency) % 2 == write_queued % 2 ? earliest : earliest + 1;
+  endfunction
+
+  task automatic write_at(int address, bit [31:0] data, bit [3:0] strobe, int response);
+    if (cycle > response - write_latency) begin
+      bench_fail($sformatf("parity_ignore: cycle %0d: too late for a write whose bvalid rises in cycle %0d", cycle, response));
+    end
+    while (cycle < response - write_latency) begin
+      @(cycle_done);
+    end
+    axi_write(address, data, strobe);
+    if (board.response_cycle != response) begin
+      bench_fail($sformatf("parity_ignore: bvalid rose in cycle %0d, not in cycle %0d as the measured latency gave", board.response_cycle, response));
+    end
+  endtask
+
+  function automatic string health_word(bit healthy);
+    if (healthy) begin
+      return "healthy";
+    end
+    return "unhealthy";
+  endfunction
+
+  task automatic health_write_read(int address, bit [31:0] data, bit [3:0] strobe, bit [31:0] value, string what);
+    axi_write(address, data, strobe);
+    expect_read(ADDR_PLANE_HEALTH, value, $sformatf("PLANE_HEALTH after 0x%08h to 0x%03h with strobes %04b (%s)", data, address, strobe, what));
+  endtask
+
+  // One write to PLANE_HEALTH whose bvalid is first high in cycle W, with
+  // plane 1 flagged, and four one-cell passes around it:
+  //
+  //   cycle 0   dest       reach        judged
+  //   W - 7     base       planes 1, 2  cycle 6 in W - 1
+  //   W - 6     base + 4   planes 1, 2  cycle 6 in W
+  //   W - 3     base + 8   plane 1      cycle 2 in W - 1
+  //   W - 2     base + 12  plane 1      cycle 2 in W
+  //
+  // Plane 2 holds three cells of each of the first two, so an eligible
+  // plane 1 takes their cell. A pass kept in cycle 2 that loses plane 1 by
+  // its cycle 6 leaves a continuation, which is dropped and logged.
+  task automatic ignore_edge_step(string step, int address, bit [31:0] data, bit [3:0] strobe,
+                                  bit healthy_before, bit healthy_after, bit [31:0] health, int base);
+    int dests[4];
+    int ahead[4] = '{7, 6, 3, 2};
+    string roles[4] = '{"cycle 6 in W - 1", "cycle 6 in W", "cycle 2 in W - 1", "cycle 2 in W"};
+    int response;
+    int logged_seq;
+    for (int i = 0; i < 4; i++) begin
+      dests[i] = base + 4 * i;
+    end
+    load_plane(dests[0], 2, 3);
+    load_plane(dests[1], 2, 3);
+    set_reach(dests[0], 'h6);
+    set_reach(dests[1], 'h6);
+    set_reach(dests[2], 'h2);
+    set_reach(dests[3], 'h2);
+    axi_write(ADDR_DROP_COUNT, 0);
+    axi_write(ADDR_CONT_DROP_COUNT, 0);
+    logged_seq = board.model().seq_next[dests[2]];
+
+    response = response_slot(cycle + 30);
+    clear_sent();
+    log_descriptors = 1;
+    for (int i = 0; i < 4; i++) begin
+      offer_at(dests[i], 1, response - ahead[i]);
+    end
+    write_at(address, data, strobe, response);
+    drain(100, step);
+    log_descriptors = 0;
+
+    for (int i = 0; i < 4; i++) begin
+      expect_taken(dests[i], response - ahead[i], roles[i]);
+    end
+    edge_expect(cells_on(dests[0], healthy_before ? 1 : 2) == 1,
+                $sformatf("the pass with cycle 6 in W - 1 sent %s to planes 0 to 3", placement_text(dests[0])));
+    edge_expect(cells_on(dests[1], healthy_after ? 1 : 2) == 1,
+                $sformatf("the pass with cycle 6 in W sent %s to planes 0 to 3", placement_text(dests[1])));
+    edge_expect(sent_for(dests[2]) == 0,
+                $sformatf("the pass with cycle 2 in W - 1 sent %s to planes 0 to 3", placement_text(dests[2])));
+    edge_expect(sent_for(dests[3]) == (healthy_after ? 1 : 0) && cells_on(dests[3], 1) == sent_for(dests[3]),
+                $sformatf("the pass with cycle 2 in W sent %s to planes 0 to 3", placement_text(dests[3])));
+    expect_drops(1, healthy_before && !healthy_after, healthy_before && !healthy_after ? dests[2] : -1, logged_seq, step);
+    edge_read(ADDR_PLANE_HEALTH, health, {"PLANE_HEALTH after the ", step});
+    edge_report(step);
+    $display("check: parity_ignore: %s: bvalid first high in cycle %0d (W), plane 1 %s in cycles 2 and 6 before W and %s from W",
+             step, response, health_word(healthy_before), health_word(healthy_after));
+  endtask
+
+  task automatic test_parity_ignore();
+    int first;
+    int flip;
+    int dest;
+    int assert_cycle;
+    int release_cycle;
+    int take_queued;
+    int take_latency;
+    int finder;
+    axi_op first_read;
+    axi_op first_write;
+    $display("parity_ignore: PLANE_HEALTH bits 11:8 keep a flagged plane in service, with byte strobes, exact edges and both resets");
+    edge_test = "parity_ignore";
+    if (flip_plane.size() == 0) begin
+      void'(read_flips());
+    end
+    first = flip_plane.size() - IGNORE_FLIPS;
+    if (first < 0 || flip_plane[first] != 1 || flip_plane[first + 1] != 0
+        || flip_array[first] != ARRAY_ENQUEUE || flip_array[first + 1] != ARRAY_ENQUEUE
+        || flip_bit[first] % 16 != 15 || flip_bit[first + 1] % 16 != 15) begin
+      bench_fail("parity_ignore: the last two flips of +regfile_flip must invert a parity bit in the enqueue arrays of planes 1 and 0");
+      return;
+    end
+    for (int i = first; i < first + IGNORE_FLIPS; i++) begin
+      board.model().plan_flip(flip_edge[i], flip_plane[i], flip_array[i], flip_word[i], flip_bit[i]);
+    end
+    start_up();
+
+    // Reset value, then byte strobes 0 and 1 in each combination under traffic
+    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH after the AXI reset");
+    set_reach_words(IGNORE_FIRST_WORD, IGNORE_LAST_WORD, 32'h0f0f0f0f);
+    traffic_mode = TRAFFIC_UNIFORM;
+    traffic_low = 4 * IGNORE_FIRST_WORD;
+    traffic_high = 4 * IGNORE_LAST_WORD + 3;
+    traffic_cells_low = 1;
+    traffic_cells_high = 4;
+    traffic_on = 1;
+    health_write_read(ADDR_PLANE_HEALTH, 32'hffff_ff06, 4'b0001, 'h006, "byte 0");
+    health_write_read(ADDR_PLANE_HEALTH | 1, 32'h0000_0a09, 4'b0010, 'ha06, "byte 1");
+    health_write_read(ADDR_PLANE_HEALTH, 32'h0000_0503, 4'b0011, 'ha03, "bytes 0 and 1");
+    health_write_read(ADDR_PLANE_HEALTH, 32'hffff_ffff, 4'b1111, 'ha0f, "all ones");
+    health_write_read(ADDR_PLANE_HEALTH, 32'h0000_0000, 4'b0000, 'ha0f, "no byte");
+    health_write_read(ADDR_PLANE_HEALTH, 32'h0000_0000, 4'b1100, 'ha0f, "bytes 2 and 3");
+    health_write_read(ADDR_PLANE_HEALTH, 32'hffff_f3f0, 4'b1110, 'h30f, "bytes 1 to 3");
+    health_write_read(ADDR_PLANE_HEALTH, 32'h0000_0008, 4'b1101, 'h308, "bytes 0, 2 and 3");
+    health_write_read(ADDR_PLANE_HEALTH | 1, 32'h0000_0000, 4'b0010, 'h008, "byte 1");
+    health_write_read(ADDR_PLANE_HEALTH, 32'h0000_000f, 4'b0001, 'h00f, "byte 0");
+    drain(400, "traffic under the strobe cases");
+
+    // Plane 1 flagged by a lookup of its bad enqueue lane. Planes 1 and 2
+    // keep every cell from here, so the backlogs of the edge steps hold.
+    transmitter[1].configure(64, 0, 100, 0);
+    transmitter[2].configure(64, 0, 100, 0);
+    flip = first;
+    dest = flip_dest(flip);
+    set_reach(dest, 'h4);
+    wait_edge(flip_edge[flip], 2, "lookup of the plane 1 lane next");
+    wait_cycles(4);
+    send(dest, 1);
+    drain(40, "lookup of the plane 1 lane");
+    expect_read(ADDR_PARITY_ERROR, 'h2, $sformatf("PARITY_ERROR after a lookup of the %s", flip_text(flip)));
+
+    // Exact edges of field and health writes on the flagged plane
+    measure_write_latency();
+    ignore_edge_step("field set by a write of byte 1", ADDR_PLANE_HEALTH | 1, 32'h0000_0200, 4'b0010,
+                     0, 1, 'h20f, STEP_FIRST_DEST);
+    ignore_edge_step("health bit cleared by a full-word write", ADDR_PLANE_HEALTH, 32'hffff_fffd, 4'b1111,
+                     1, 0, 'h20d, STEP_FIRST_DEST + 16);
+    ignore_edge_step("health bit set by a full-word write of all ones", ADDR_PLANE_HEALTH, 32'hffff_ffff, 4'b1111,
+                     0, 1, 'h20f, STEP_FIRST_DEST + 32);
+    ignore_edge_step("field cleared by a write of byte 1", ADDR_PLANE_HEALTH | 1, 32'h0000_0000, 4'b0010,
+                     1, 0, 'h00f, STEP_FIRST_DEST + 48);
+
+    // AXI reset in traffic with plane 1 kept in service by the field and
+    // plane 3 written unhealthy. Both change for the core at the fourth edge
+    // after the assertion: the pass whose cycle 6 starts at the third edge
+    // goes to plane 1, the next to plane 3. Plane 3 holds three cells of
+    // each destination, so an eligible plane 1 would win.
+    load_plane(RESET_FIRST_DEST, 3, 3);
+    load_plane(RESET_SECOND_DEST, 3, 3);
+    set_reach(RESET_FIRST_DEST, 'ha);
+    set_reach(RESET_SECOND_DEST, 'ha);
+    axi_write(ADDR_PLANE_HEALTH | 1, 32'h0000_0200, 4'b0010);
+    axi_write(ADDR_PLANE_HEALTH, 32'h0000_0007);
+    expect_read(ADDR_PLANE_HEALTH, 'h207, "PLANE_HEALTH before the AXI reset");
+    transmitter[0].configure(64, 100, 100, 0);
+    transmitter[2].configure(64, 100, 100, 0);
+    set_reach_words(IGNORE_FIRST_WORD, IGNORE_LAST_WORD, 32'h05050505);
+    traffic_cells_high = 2;
+    traffic_on = 1;
+    wait_cycles(60);
+    traffic_on = 0;
+    wait_sent(20, "traffic before the AXI reset");
+    assert_cycle = cycle + 8;
+    clear_sent();
+    log_descriptors = 1;
+    offer_at(RESET_FIRST_DEST, 1, assert_cycle - 3);
+    offer_at(RESET_SECOND_DEST, 1, assert_cycle - 2);
+    traffic_on = 1;
+    while (cycle < assert_cycle - 1) begin
+      @(cycle_done);
+    end
+    request_axi_reset(0);
+    if (axi_assert_cycle != assert_cycle) begin
+      bench_fail($sformatf("parity_ignore: axi_rst_n fell in cycle %0d, not %0d", axi_assert_cycle, assert_cycle));
+    end
+    wait_cycles(4);
+    traffic_on = 0;
+    driver.clear();
+    wait_cycles(8);
+
+    // The first read and write after the release are taken together
+    request_axi_reset(1);
+    first_read = master.queue_read(cycle, ADDR_PLANE_HEALTH);
+    first_write = master.queue_write(cycle, ADDR_PLANE_HEALTH | 1, 32'h0000_0200, 4'b0010);
+    wait_op(first_read);
+    wait_op(first_write);
+    log_descriptors = 0;
+    expect_taken(RESET_FIRST_DEST, assert_cycle - 3, "cycle 6 at the third edge of the AXI reset");
+    expect_taken(RESET_SECOND_DEST, assert_cycle - 2, "cycle 6 at the fourth edge of the AXI reset");
+    edge_expect(cells_on(RESET_FIRST_DEST, 1) == 1,
+                $sformatf("the pass with cycle 6 at the third edge sent %s to planes 0 to 3", placement_text(RESET_FIRST_DEST)));
+    edge_expect(cells_on(RESET_SECOND_DEST, 3) == 1,
+                $sformatf("the pass with cycle 6 at the fourth edge sent %s to planes 0 to 3", placement_text(RESET_SECOND_DEST)));
+    edge_expect(first_read.address_cycle == master.first_ready_edge && first_write.address_cycle == master.first_ready_edge,
+                $sformatf("the first read and write after the AXI reset were taken in cycles %0d and %0d, arready first high in %0d",
+                          first_read.address_cycle, first_write.address_cycle, master.first_ready_edge));
+    edge_expect(first_read.read_data == 'hf,
+                $sformatf("PLANE_HEALTH read at the first edge after the AXI reset reads 0x%08h", first_read.read_data));
+    edge_read(ADDR_PLANE_HEALTH, 'h20f, "PLANE_HEALTH after the first write after the AXI reset");
+    edge_read(ADDR_PARITY_ERROR, 'h2, "PARITY_ERROR after the AXI reset");
+    edge_report("AXI reset");
+    $display("check: parity_ignore: axi_rst_n asserted in cycle %0d, plane 1 eligible in cycle 6 to cycle %0d and plane 3 from cycle %0d, first access in cycle %0d",
+             assert_cycle, assert_cycle + AXI_HEALTH_EDGE - 1, assert_cycle + AXI_HEALTH_EDGE, master.first_ready_edge);
+
+    // The field written first after the reset keeps plane 1 in service
+    set_reach(PLANE_ONE_DEST, 'h2);
+    clear_sent();
+    log_descriptors = 1;
+    send(PLANE_ONE_DEST, 2);
+    drain(100, "request for plane 1 after the AXI reset");
+    log_descriptors = 0;
+    if (cells_on(PLANE_ONE_DEST, 1) != 2) begin
+      bench_fail($sformatf("parity_ignore: the request for plane 1 after the AXI reset went %s to planes 0 to 3", placement_text(PLANE_ONE_DEST)));
+    end
+
+    // Core reset in traffic with the field set. The field is kept and the
+    // flag cleared. A read and a write are taken at the edge that ends the
+    // first cycle with rst_n high.
+    axi_write(ADDR_PLANE_HEALTH | 1, 32'h0000_0a00, 4'b0010);
+    set_reach_words(IGNORE_FIRST_WORD, IGNORE_LAST_WORD, 32'h05050505);
+    traffic_on = 1;
+    wait_cycles(60);
+    traffic_on = 0;
+    request_core_reset(0);
+    wait_cycles(8);
+    edge_read(ADDR_PLANE_HEALTH, 'ha0f, "PLANE_HEALTH in the core reset");
+    edge_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR in the core reset");
+    take_queued = cycle;
+    first_read = master.queue_read(cycle, ADDR_ID);
+    wait_op(first_read);
+    take_latency = first_read.address_cycle - take_queued;
+    release_cycle = cycle + 12;
+    if ((release_cycle - take_latency) % 2 != take_queued % 2) begin
+      release_cycle++;
+    end
+    while (cycle < release_cycle - take_latency) begin
+      @(cycle_done);
+    end
+    first_read = master.queue_read(cycle, ADDR_PLANE_HEALTH);
+    first_write = master.queue_write(cycle, ADDR_PLANE_HEALTH | 1, 32'h0000_0100, 4'b0010);
+    while (cycle < release_cycle - 1) begin
+      @(cycle_done);
+    end
+    request_core_reset(1);
+    wait_op(first_read);
+    wait_op(first_write);
+    edge_expect(core_release_cycle == release_cycle, $sformatf("rst_n was released in cycle %0d, not %0d", core_release_cycle, release_cycle));
+    edge_expect(first_read.address_cycle == release_cycle && first_write.address_cycle == release_cycle,
+                $sformatf("the read and write after the core reset were taken in cycles %0d and %0d, not %0d",
+                          first_read.address_cycle, first_write.address_cycle, release_cycle));
+    edge_expect(first_read.read_data == 'ha0f,
+                $sformatf("PLANE_HEALTH read at the first edge after the core reset reads 0x%08h, expected 0x00000a0f", first_read.read_data));
+    edge_read(ADDR_PLANE_HEALTH, 'h10f, "PLANE_HEALTH after the first write after the core reset");
+    wait_ready(400, "core reset with the field set");
+    edge_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after the core reset");
+    clear_sent();
+    log_descriptors = 1;
+    send(PLANE_ONE_DEST, 2);
+    drain(100, "request for plane 1 after the core reset");
+    log_descriptors = 0;
+    edge_expect(cells_on(PLANE_ONE_DEST, 1) == 2,
+                $sformatf("the request for plane 1 after the core reset, with the flag cleared and the field 0, went %s to planes 0 to 3",
+                          placement_text(PLANE_ONE_DEST)));
+    edge_report("core reset");
+    $display("check: parity_ignore: rst_n released in cycle %0d, the field read 0xa and was written 0x1 at its edge, plane 1 in service without its flag",
+             release_cycle);
+
+    // A flag that rises under the field. Requests for plane 0 alone in every
+    // cycle around the finder (T) all place their cell, where without the
+    // field those from T - 1 on would be dropped.
+    flip = first + 1;
+    dest = flip_dest(flip);
+    set_reach(dest, 'h1);
+    set_reach(RISE_DEST, 'h1);
+    axi_write(ADDR_DROP_COUNT, 0);
+    axi_write(ADDR_CONT_DROP_COUNT, 0);
+    wait_edge(flip_edge[flip], 2, "requests around the lookup of the plane 0 lane next");
+    finder = cycle + 12;
+    clear_sent();
+    log_descriptors = 1;
+    for (int k = -3; k <= 6; k++) begin
+      offer_at(k == 0 ? dest : RISE_DEST, 1, finder + k);
+    end
+    drain(100, "requests around the lookup of the plane 0 lane");
+    log_descriptors = 0;
+    for (int k = -3; k <= 6; k++) begin
+      expect_taken(k == 0 ? dest : RISE_DEST, finder + k, $sformatf("T %s %0d", k < 0 ? "-" : "+", k < 0 ? -k : k));
+    end
+    edge_expect(cells_on(RISE_DEST, 0) == 9 && cells_on(dest, 0) == 1,
+                $sformatf("with the field set, the requests around the finder went %s and %s to planes 0 to 3",
+                          placement_text(RISE_DEST), placement_text(dest)));
+    expect_drops(0, 0, -1, 0, "after the flag rose under the field");
+    edge_read(ADDR_PARITY_ERROR, 'h1, $sformatf("PARITY_ERROR after a lookup of the %s", flip_text(flip)));
+
+    // Without the field the flag holds
+    axi_write(ADDR_PLANE_HEALTH | 1, 32'h0000_0000, 4'b0010);
+    edge_read(ADDR_PLANE_HEALTH, 'h00f, "PLANE_HEALTH after the field was cleared");
+    clear_sent();
+    log_descriptors = 1;
+    send(RISE_DEST, 1);
+    drain(40, "request for plane 0 after the field was cleared");
+    log_descriptors = 0;
+    edge_expect(sent_for(RISE_DEST) == 0, $sformatf("with the field cleared, a request for plane 0 went %s to planes 0 to 3", placement_text(RISE_DEST)));
+    expect_drops(1, 0, -1, 0, "after the field was cleared");
+    edge_report("flag under the field");
+    $display("check: parity_ignore: the flag of plane 0 rose under the field with the finder in cycle %0d, and plane 0 took every cell", finder);
+
+    board.check_sequences("parity_ignore");
+    read_registers("parity_ignore");
+  endtask
+
   // Test: a reach entry written while a request waits in the port register.
   // Request A to word w is taken in cycle h, and request B to another lane of
   // w in h + 7, so below depth 8 B waits while A is in cycles FWD_DEPTH + 1
@@ -3528,6 +3890,7 @@
           "counters": test_counters();
           "parity": test_parity();
           "parity_health": test_parity_health();
+          "parity_ignore": test_parity_ignore();
           "reach_hold": test_reach_hold();
           default: bench_fail({"unknown test ", names[i]});
         endcase
