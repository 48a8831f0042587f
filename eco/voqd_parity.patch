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
@@ -70,7 +71,7 @@
       "+test=axi_traffic",
       "+test=errors",
       "+test=selector",
-      "+test=health",
+      "+test=parity_health,health +regfile_flip=u_plane1.*u_enqueue_array:2:15:450,u_plane2.*u_departure_array:10:15:1250,u_plane3.*u_mirror_array:18:47:1420,u_plane3.*u_enqueue_array:14:15:1600,u_plane0.*u_departure_array:16:31:1780,u_plane1.*u_departure_array:60:31:2200,u_plane2.*u_departure_array:70:47:2400,u_plane3.*u_departure_array:80:63:2600",
       "+test=backlog_limit",
       "+test=parity,counters +regfile_flip=u_plane0.*u_enqueue_array:20:20:400,u_plane1.*u_departure_array:21:36:400,u_plane2.*u_mirror_array:22:52:400,u_plane3.*u_enqueue_array:23:15:400"
     ]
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
diff -ruN a/tb/voqd_model.sv b/tb/voqd_model.sv
--- a/tb/voqd_model.sv
+++ b/tb/voqd_model.sv
@@ -4,6 +4,7 @@
   localparam int PLANES = 4;
   localparam int DESTS = 512;
   localparam int REACH_WORDS = 128;
+  localparam int COUNTER_WORDS = DESTS / 4;
   localparam int CREDIT_LIMIT = 127;
   localparam int BACKLOG_BOUND = 32765;
   localparam int COUNT_MASK = 'h7fff;
@@ -340,6 +341,11 @@
     bit health_write_waiting;
     int health_write_value;
 
+    // Parity flags as the core's own register holds them, in this cycle and
+    // the one before. A flagged plane counts as unhealthy in both health reads.
+    bit [3:0] flags_seen_now;
+    bit [3:0] flags_seen_previous;
+
     // Registers
     value_timeline health_register;
     value_timeline status_register;
@@ -366,7 +372,7 @@
     int flip_array[$];
     int flip_word[$];
     int flip_bit[$];
-    int last_departure[PLANES];
+    int last_departure[PLANES][COUNTER_WORDS];
     int parity_reads;
 
     // Accounting for the bench's end checks
@@ -390,6 +396,8 @@
       health_now = 'hf;
       health_previous = 'hf;
       health_write_waiting = 0;
+      flags_seen_now = 0;
+      flags_seen_previous = 0;
       reach_read_waiting = 0;
       reach_reads_done = 0;
       health_register = new('hf);
@@ -439,7 +447,9 @@
         plane_active[p] = 0;
         plane_fell[p] = 0;
         parity_flag[p] = 0;
-        last_departure[p] = NEVER;
+        for (int w = 0; w < COUNTER_WORDS; w++) begin
+          last_departure[p][w] = NEVER;
+        end
       end
       parity_due_cycle.delete();
       parity_due_plane.delete();
@@ -653,6 +663,25 @@
       flip_bit.push_back(bit_index);
     endfunction
 
+    function bit word_busy(int plane, int word, int t);
+      foreach (flight[i]) begin
+        if (flight[i].dest >> 2 == word) begin
+          return 1;
+        end
+      end
+      foreach (queue[i]) begin
+        if (queue[i].dest >> 2 == word) begin
+          return 1;
+        end
+      end
+      foreach (recent[i]) begin
+        if (recent[i].dest >> 2 == word) begin
+          return 1;
+        end
+      end
+      return t - last_departure[plane][word] < 8;
+    endfunction
+
     function void apply_flips(int t);
       for (int i = 0; i < flip_cycle.size(); i++) begin
         int dest;
@@ -665,10 +694,11 @@
         dest = 4 * flip_word[i] + flip_bit[i] / 16;
         mask = flip_bit[i] % 16 < 15 ? 1 << (flip_bit[i] % 16) : 0;
 
-        // Passes and departures in flight would mix the flip with the
-        // forwarding windows, which the model does not follow
-        if (!pipeline_empty() || core_state != DOMAIN_RUNNING || t - last_departure[plane] < 8) begin
-          bench_fail($sformatf("model: cycle %0d: the flip of bit %0d of word %0d on plane %0d meets traffic or a reset",
+        // Passes and departures on the flipped word would mix the flip with
+        // the forwarding windows, which the model does not follow. Traffic
+        // to other words is fine.
+        if (word_busy(plane, flip_word[i], t) || core_state != DOMAIN_RUNNING) begin
+          bench_fail($sformatf("model: cycle %0d: the flip of bit %0d of word %0d on plane %0d meets traffic to that word or a reset",
                                t, flip_bit[i], flip_word[i], plane));
         end
         case (flip_array[i])
@@ -717,7 +747,7 @@
           set_lane(ARRAY_MIRROR, plane, d, t + 4, lane_bad(ARRAY_DEPARTURE, plane, d, t + 4));
         end
       end
-      last_departure[plane] = t;
+      last_departure[plane][word] = t;
     endfunction
 
     // A first pass reads the reach table in its cycle 1, and a held pass
@@ -731,6 +761,13 @@
     // Expected outputs of cycle t, from the state at its start
     function void prepare(int t, bit rst_level, bit axi_rst_level, cycle_expect expect_out);
       cycle = t;
+
+      // The register takes the flags of the cycle before
+      flags_seen_previous = flags_seen_now;
+      for (int p = 0; p < PLANES; p++) begin
+        flags_seen_now[p] = parity_flag[p];
+      end
+
       if (!rst_level && core_state != DOMAIN_RESET) begin
         enter_core_reset(t);
       end else if (rst_level && core_state == DOMAIN_RESET) begin
@@ -1038,7 +1075,7 @@
 
     function void decide_drop(pass_record pass, int t);
       int usable;
-      usable = pass.reach & health_now;
+      usable = pass.reach & core_health_now();
       if (pass.first) begin
         if (pass.bad_cells) begin
           req_errors.add(t, axi_state == DOMAIN_RUNNING);
@@ -1069,6 +1106,16 @@
       end
     endfunction
 
+    // Health as the core reads it in cycle 2 (now) and cycle 6 (the cycle
+    // before stage 2)
+    function bit [3:0] core_health_now();
+      return health_now[3:0] & ~flags_seen_now;
+    endfunction
+
+    function bit [3:0] core_health_previous();
+      return health_previous[3:0] & ~flags_seen_previous;
+    endfunction
+
     function string pass_kind(pass_record pass);
       if (pass.first) begin
         return "request";
@@ -1086,7 +1133,7 @@
       int seq;
       string text;
 
-      eligible = pass.reach & health_previous;
+      eligible = pass.reach & core_health_previous();
       for (int p = 0; p < PLANES; p++) begin
         int count;
         window[p] = 0;
@@ -1128,7 +1175,7 @@
 
       text = $sformatf("%s of cycle %0d dest %0d tag %0d cells %0d seq %0d tie %0d reach %04b health %04b backlog %0d/%0d/%0d/%0d credit %0d/%0d/%0d/%0d gives %0d/%0d/%0d/%0d",
                        pass_kind(pass), pass.cycle0, pass.dest, pass.tag, pass.cells, pass.seq, pass.tie_pointer,
-                       pass.reach[3:0], health_previous[3:0], backlog[0], backlog[1], backlog[2], backlog[3],
+                       pass.reach[3:0], core_health_previous(), backlog[0], backlog[1], backlog[2], backlog[3],
                        credit[0], credit[1], credit[2], credit[3],
                        pass.assigned[0], pass.assigned[1], pass.assigned[2], pass.assigned[3]);
       pass.note = text;
diff -ruN a/tb/voqd_tb.sv b/tb/voqd_tb.sv
--- a/tb/voqd_tb.sv
+++ b/tb/voqd_tb.sv
@@ -189,6 +189,9 @@
   int sent_dest[$];
   int sent_tag[$];
   int sent_seq[$];
+  int taken_cycle[$];
+  int taken_dest[$];
+  int taken_cells[$];
 
   // Reset requests from the test take effect at the next falling clk edge
   function automatic void apply_reset_requests();
@@ -450,6 +453,11 @@
       in.dest = item.dest;
       in.cells = item.cells;
       in.tag = item.tag;
+      if (log_descriptors) begin
+        taken_cycle.push_back(cycle);
+        taken_dest.push_back(item.dest);
+        taken_cells.push_back(item.cells);
+      end
     end
 
     // Plane transmitters
@@ -624,6 +632,9 @@
     sent_dest.delete();
     sent_tag.delete();
     sent_seq.delete();
+    taken_cycle.delete();
+    taken_dest.delete();
+    taken_cells.delete();
   endfunction
 
   function automatic string list_text(int values[$]);
@@ -729,6 +740,7 @@
     $display("check: workload: %0d descriptors in the 1,000 cycles from cycle %0d (planes %0d/%0d/%0d/%0d over the run)",
              cells, first_cycle, board.plane_cells[0], board.plane_cells[1], board.plane_cells[2], board.plane_cells[3]);
     drain(400, "workload");
+    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after the workload");
     board.check_sequences("workload");
     read_registers("workload");
   endtask
@@ -2407,8 +2419,10 @@
                      board.model().seen_backlog(2, dest), board.model().seen_backlog(3, dest));
   endfunction
 
-  // A request to a corrupted lane, with the backlogs a lookup reads and where the cells went
-  task automatic request_lane(int dest, int cells, string why);
+  // A request to a corrupted lane, with the backlogs a lookup reads and where
+  // the cells went. From release 1.2 the planes in barred, whose flag is set
+  // by the time the pass reaches cycle 6, must take none of them.
+  task automatic request_lane(int dest, int cells, string why, int barred);
     string backlogs;
     backlogs = seen_backlog_text(dest);
     clear_sent();
@@ -2416,8 +2430,13 @@
     send(dest, cells);
     drain(100, why);
     log_descriptors = 0;
-    $display("check: parity: %0d cells to %0d %s read backlogs %s and went %s to planes 0 to 3",
-             cells, dest, why, backlogs, placement_text(dest));
+    foreach (sent_plane[i]) begin
+      if (barred[sent_plane[i]]) begin
+        bench_fail($sformatf("parity: a cell to %0d %s went to plane %0d, whose parity flag is set", dest, why, sent_plane[i]));
+      end
+    end
+    $display("check: parity: %0d cells to %0d %s read backlogs %s and went %s to planes 0 to 3, none to flagged planes %04b",
+             cells, dest, why, backlogs, placement_text(dest), barred[3:0]);
   endtask
 
   // Test: counter words inverted in the partitions' register files
@@ -2483,12 +2502,12 @@
       int dest;
       dest = flip_dest(i);
       if (flip_array[i] == ARRAY_DEPARTURE) begin
-        request_lane(dest, 4, "before its departure");
+        request_lane(dest, 4, "before its departure", expected);
         expect_read(ADDR_PARITY_ERROR, expected, $sformatf("PARITY_ERROR after a lookup over the %s", flip_text(i)));
         transmitter[flip_plane[i]].forced_departure.push_back(dest);
         wait_cycles(12);
       end else begin
-        request_lane(dest, 6, "after the flip");
+        request_lane(dest, 6, "after the flip", expected | 1 << flip_plane[i]);
       end
       expected |= 1 << flip_plane[i];
       expect_read(ADDR_PARITY_ERROR, expected, $sformatf("PARITY_ERROR after the first read of the %s", flip_text(i)));
@@ -2503,7 +2522,7 @@
         transmitter[flip_plane[i]].forced_departure.push_back(dest);
         wait_cycles(12);
       end
-      request_lane(dest, 4, "later");
+      request_lane(dest, 4, "later", expected);
     end
     expect_read(ADDR_PARITY_ERROR, expected, "PARITY_ERROR after more reads of the corrupted lanes");
 
@@ -2531,7 +2550,7 @@
     if (last_dest < 0) begin
       bench_fail("parity: no enqueue or mirror lane is still corrupted for the lookup before the core reset");
     end
-    request_lane(last_dest, 1, "before the core reset");
+    request_lane(last_dest, 1, "before the core reset", expected);
     request_core_reset(0);
     wait_cycles(4);
     request_core_reset(1);
@@ -2561,6 +2580,727 @@
     read_registers("parity");
   endtask
 
+  // Test: a parity flag makes its plane unhealthy for the core (release 1.2).
+  // The eight flips of +regfile_flip come in this order: plane 1 enqueue
+  // (found in traffic), plane 2 departure (under a waiting continuation),
+  // plane 3 mirror (mended by a departure), plane 3 enqueue (bad cell
+  // counts), plane 0 departure (copied into the mirror), then three
+  // departure lanes for the exact edges after a second core reset: plane 1
+  // (copy timing), plane 2 (departure edge) and plane 3 (a continuation
+  // that goes on with plane 0).
+  localparam int FLIP_TRAFFIC = 0;
+  localparam int FLIP_CREDIT = 1;
+  localparam int FLIP_MENDED = 2;
+  localparam int FLIP_COUNTS = 3;
+  localparam int FLIP_COPIED = 4;
+  localparam int FLIP_COPY_EDGE = 5;
+  localparam int FLIP_DEPARTURE_EDGE = 6;
+  localparam int FLIP_OTHER_PLANE = 7;
+  localparam int FLIPS = 8;
+
+  int lone_dest;
+  int pair_dest;
+  int side_dest;
+  int finder_cycle;
+
+  localparam int PAIR_DEST = 20;
+  localparam int SIDE_DEST = 33;
+  localparam int WAITING_DEST = 50;
+  localparam int TRAFFIC_FIRST_WORD = 25;
+  localparam int TRAFFIC_LAST_WORD = 40;
+
+  // The flips are fixed edges, so each step must be ready before its edge
+  task automatic wait_edge(int edge_cycle, int lead, string what);
+    if (cycle > edge_cycle - lead) begin
+      bench_fail($sformatf("parity_health: cycle %0d: %s is due %0d cycles before the flip at edge %0d, move the edge later",
+                           cycle, what, lead, edge_cycle));
+    end
+    $display("parity_health: cycle %0d: %s, %0d cycles ahead of edge %0d", cycle, what, edge_cycle - cycle, edge_cycle);
+    while (cycle < edge_cycle - lead) begin
+      @(cycle_done);
+    end
+  endtask
+
+  function automatic int cells_on(int dest, int plane);
+    int count;
+    count = 0;
+    foreach (sent_dest[i]) begin
+      if (sent_dest[i] == dest && sent_plane[i] == plane) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic bit only_plane_one(int dest);
+    return dest == lone_dest || dest == pair_dest;
+  endfunction
+
+  // Traffic to every plane, with a run of requests for the destinations that
+  // only plane 1 serves around the first lookup of the corrupted lane
+  task automatic parity_health_traffic();
+    int flip;
+    int finder;
+    int first;
+    int seq[int];
+    int drops;
+    int cont_drops;
+    int last_dest;
+    int last_first;
+    int last_cells;
+    int last_plane_cycle;
+    int resumed;
+    int script_dest[$];
+    int script_cells[$];
+
+    flip = FLIP_TRAFFIC;
+    lone_dest = flip_dest(flip);
+    pair_dest = PAIR_DEST;
+    side_dest = SIDE_DEST;
+    set_reach(lone_dest, 'h2);
+    set_reach(pair_dest, 'ha);
+    set_reach(side_dest, 'h6);
+    set_reach_words(TRAFFIC_FIRST_WORD, TRAFFIC_LAST_WORD, 32'h0f0f0f0f);
+
+    // Plane 3 is written unhealthy, so plane 1 is the only healthy plane
+    // that the pair destination reaches
+    axi_write(ADDR_PLANE_HEALTH, 'h7);
+
+    // Background, then the run. The lone destination is first taken in the
+    // cycle after the flip's edge.
+    for (int i = 0; i < 34; i++) begin
+      script_dest.push_back(4 * TRAFFIC_FIRST_WORD + (7 * i) % 64);
+      script_cells.push_back(1 + i % 3);
+    end
+    script_dest = {script_dest, pair_dest, pair_dest, pair_dest, lone_dest, lone_dest, pair_dest,
+                   side_dest, lone_dest, pair_dest, 4 * TRAFFIC_FIRST_WORD + 5, lone_dest, side_dest, pair_dest};
+    script_cells = {script_cells, 1, 1, 2, 1, 2, 2, 2, 1, 1, 2, 1, 1, 1};
+    for (int i = 0; i < 12; i++) begin
+      script_dest.push_back(4 * TRAFFIC_FIRST_WORD + (11 * i + 3) % 64);
+      script_cells.push_back(1 + i % 4);
+    end
+    wait_edge(flip_edge[flip], 40, "traffic starts");
+    clear_sent();
+    log_descriptors = 1;
+    foreach (script_dest[i]) begin
+      driver.push(script_dest[i], script_cells[i], next_tag, i == 0 ? flip_edge[flip] - 36 : 0);
+      next_tag = (next_tag + 1) & 'hff;
+    end
+    drain(300, "traffic around the parity error");
+
+    // The finder is the first pass to the lone destination
+    finder = -1;
+    foreach (taken_dest[i]) begin
+      if (finder < 0 && taken_dest[i] == lone_dest) begin
+        finder = i;
+      end
+    end
+    if (finder < 3 || finder + 6 >= taken_cycle.size()) begin
+      bench_fail("parity_health: the run around the finder was not taken");
+      return;
+    end
+    first = taken_cycle[finder];
+    finder_cycle = first;
+    for (int k = -3; k <= 6; k++) begin
+      if (taken_cycle[finder + k] != first + k) begin
+        bench_fail($sformatf("parity_health: the requests around the finder were taken in cycles %0d and %0d, not back to back",
+                             taken_cycle[finder + k - 1], taken_cycle[finder + k]));
+      end
+    end
+    if (first + 2 < flip_edge[flip]) begin
+      bench_fail($sformatf("parity_health: the finder's cycle 2 is cycle %0d, before the flip at edge %0d", first + 2, flip_edge[flip]));
+    end
+    $display("check: parity_health: the finder to %0d was taken in cycle %0d (T), the flip of the %s was at edge %0d",
+             lone_dest, first, flip_text(flip), flip_edge[flip]);
+
+    // Expected drops: passes from T - 1 to T + 2 leave their cells as
+    // continuations, later first passes are dropped in cycle 2
+    drops = 0;
+    cont_drops = 0;
+    last_dest = -1;
+    foreach (taken_cycle[i]) begin
+      int dest;
+      dest = taken_dest[i];
+      if (!seq.exists(dest)) begin
+        seq[dest] = 0;
+      end
+      if (!only_plane_one(dest)) begin
+        continue;
+      end
+      if (taken_cycle[i] <= first - 2) begin
+        seq[dest] += taken_cells[i];
+        if (cells_on(dest, 1) < seq[dest]) begin
+          bench_fail($sformatf("parity_health: the request to %0d taken in cycle %0d, before T - 1, did not place its cells on plane 1",
+                               dest, taken_cycle[i]));
+        end
+      end else if (taken_cycle[i] <= first + 2) begin
+        cont_drops++;
+        last_dest = dest;
+        last_first = seq[dest];
+        last_cells = taken_cells[i];
+        seq[dest] += taken_cells[i];
+      end else begin
+        drops++;
+      end
+    end
+
+    // The last cells on plane 1 come from the pass of T - 2, in T + 8
+    last_plane_cycle = NEVER;
+    foreach (sent_plane[i]) begin
+      if (sent_plane[i] == 1 && sent_cycle[i] > last_plane_cycle) begin
+        last_plane_cycle = sent_cycle[i];
+      end
+    end
+    if (last_plane_cycle != first + 8) begin
+      bench_fail($sformatf("parity_health: the last descriptor on plane 1 was in cycle %0d, expected T + 8 = %0d", last_plane_cycle, first + 8));
+    end
+    $display("check: parity_health: the last descriptor on plane 1 was in cycle %0d (T + 8)", last_plane_cycle);
+
+    // req_ready is low from the first continuation to the cycle after the last one's cycle 2
+    resumed = NEVER;
+    foreach (taken_cycle[i]) begin
+      if (resumed == NEVER && taken_cycle[i] > first + 6) begin
+        resumed = taken_cycle[i];
+      end
+    end
+    if (resumed != first + 13) begin
+      bench_fail($sformatf("parity_health: the first request after the continuations was taken in cycle %0d, expected T + 13 = %0d",
+                           resumed, first + 13));
+    end
+    $display("check: parity_health: %0d first-pass drops and %0d continuation drops expected, requests resumed in cycle %0d (T + 13)",
+             drops, cont_drops, resumed);
+    expect_read(ADDR_DROP_COUNT, drops, "DROP_COUNT after the parity error in traffic");
+    expect_read(ADDR_CONT_DROP_COUNT, cont_drops, "CONT_DROP_COUNT after the parity error in traffic");
+    expect_read(ADDR_CONT_DROP_DEST, 32'h8000_0000 | last_dest, "CONT_DROP_DEST after the parity error in traffic");
+    expect_read(ADDR_CONT_DROP_SEQ, ((last_first + last_cells - 1) << 16) | last_first, "CONT_DROP_SEQ after the parity error in traffic");
+    expect_read(ADDR_PARITY_ERROR, 'h2, "PARITY_ERROR after the parity error in traffic");
+  endtask
+
+  // Requests to every destination of the traffic step, none of whose cells
+  // may reach plane 1, and the lone destination's drops
+  task automatic parity_health_probe(string when, int lone_drops);
+    int logged;
+    logged = sent_plane.size();
+    send(lone_dest, 1);
+    send(side_dest, 2);
+    send(pair_dest, 2);
+    send(4 * TRAFFIC_FIRST_WORD + 9, 6);
+    drain(100, when);
+    for (int i = logged; i < sent_plane.size(); i++) begin
+      if (sent_plane[i] == 1) begin
+        bench_fail($sformatf("parity_health: %s: a cell to %0d went to plane 1, whose flag is set", when, sent_dest[i]));
+      end
+    end
+    expect_read(ADDR_DROP_COUNT, lone_drops, $sformatf("DROP_COUNT %s", when));
+  endtask
+
+  task automatic test_parity_health();
+    int expected_drops;
+    int plane_order[FLIPS] = '{1, 2, 3, 3, 0, 1, 2, 3};
+    int array_order[FLIPS] = '{ARRAY_ENQUEUE, ARRAY_DEPARTURE, ARRAY_MIRROR, ARRAY_ENQUEUE, ARRAY_DEPARTURE,
+                               ARRAY_DEPARTURE, ARRAY_DEPARTURE, ARRAY_DEPARTURE};
+    $display("parity_health: parity flags as plane health, in traffic, under a waiting continuation, over both resets and health writes");
+    if (!read_flips() || flip_plane.size() != FLIPS) begin
+      bench_fail($sformatf("parity_health: +regfile_flip must name %0d counter words", FLIPS));
+      return;
+    end
+    for (int i = 0; i < FLIPS; i++) begin
+      if (flip_plane[i] != plane_order[i] || flip_array[i] != array_order[i] || flip_bit[i] % 16 != 15) begin
+        bench_fail($sformatf("parity_health: flip %0d must invert a parity bit in the %s array of plane %0d",
+                             i, array_name(array_order[i]), plane_order[i]));
+        return;
+      end
+      if (i > 0 && flip_edge[i] <= flip_edge[i - 1]) begin
+        bench_fail("parity_health: the flips must come in order");
+        return;
+      end
+      board.model().plan_flip(flip_edge[i], flip_plane[i], flip_array[i], flip_word[i], flip_bit[i]);
+    end
+    start_up();
+    parity_health_traffic();
+
+    // Writing the flagged plane's health bit changes nothing for the core
+    axi_write(ADDR_PLANE_HEALTH, 'h5);
+    expect_read(ADDR_PLANE_HEALTH, 'h5, "PLANE_HEALTH written 0x5 with plane 1 flagged");
+    axi_write(ADDR_PLANE_HEALTH, 'hf);
+    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH written 0xF with plane 1 flagged");
+    axi_write(ADDR_DROP_COUNT, 0);
+    parity_health_probe("with plane 1 flagged and written healthy", 1);
+
+    // An AXI reset alone keeps the flag and its effect
+    request_axi_reset(0);
+    wait_cycles(8);
+    request_axi_reset(1);
+    wait_ready(400, "AXI reset with plane 1 flagged");
+    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH after an AXI reset with plane 1 flagged");
+    expect_read(ADDR_PARITY_ERROR, 'h2, "PARITY_ERROR after an AXI reset with plane 1 flagged");
+    set_reach(lone_dest, 'h2);
+    set_reach(pair_dest, 'ha);
+    set_reach(side_dest, 'h6);
+    set_reach_words(TRAFFIC_FIRST_WORD, TRAFFIC_LAST_WORD, 32'h0f0f0f0f);
+    parity_health_probe("after an AXI reset with plane 1 flagged", 1);
+    foreach (sent_plane[i]) begin
+      if (sent_plane[i] == 1 && sent_cycle[i] > finder_cycle + 8) begin
+        bench_fail($sformatf("parity_health: plane 1 sent a descriptor in cycle %0d, with its flag set", sent_cycle[i]));
+      end
+    end
+    log_descriptors = 0;
+    $display("check: parity_health: plane 1 sent no descriptor from T + 9 to the core reset, through health writes and an AXI reset");
+
+    parity_health_core_reset();
+    parity_health_credit();
+    parity_health_review();
+    parity_health_edges();
+    board.check_sequences("parity_health");
+    read_registers("parity_health");
+  endtask
+
+  // A core reset clears the flag, and the request on offer through it is
+  // taken in the first cycle with req_ready high, onto plane 1
+  task automatic parity_health_core_reset();
+    int taken;
+    transmitter[2].configure(64, 0, 100, 0);
+    transmitter[2].hold_credits = 1;
+    request_core_reset(0);
+    send(lone_dest, 2);
+    wait_cycles(4);
+    request_core_reset(1);
+    clear_sent();
+    log_descriptors = 1;
+    check_first_request("parity_health core reset with plane 1 flagged");
+    taken = driver.last_taken_cycle;
+    drain(100, "request after the core reset");
+    log_descriptors = 0;
+    if (cells_on(lone_dest, 1) != 2 || sent_cycle.size() != 2 || sent_cycle[0] != taken + 10) begin
+      bench_fail($sformatf("parity_health: the first request after the core reset, taken in cycle %0d, sent %0d cells on plane 1",
+                           taken, cells_on(lone_dest, 1)));
+    end
+    $display("check: parity_health: the first request after the core reset sent both cells on plane 1 in cycle %0d", taken + 10);
+    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after the core reset");
+    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT after the core reset");
+  endtask
+
+  // A continuation waits for plane 2's credit when a departure finds a bad
+  // lane there. Its cycle 2 in the cycle after the flag rises drops it.
+  task automatic parity_health_credit();
+    int flip;
+    int departing;
+    int taken;
+    int departure;
+    int seq;
+    flip = FLIP_CREDIT;
+    departing = flip_dest(flip);
+    set_reach(departing, 'h4);
+    set_reach(WAITING_DEST, 'h4);
+    wait_edge(flip_edge[flip], 60, "plane 2 holds a cell and a continuation waits for its credit");
+    transmitter[2].forced_credit.push_back(1);
+    wait_forced_credits(2);
+    send(departing, 1);
+    drain(40, "cell held by plane 2");
+    seq = board.model().seq_next[WAITING_DEST];
+    send(WAITING_DEST, 3);
+    wait_sent(20, "request for plane 2 without credit");
+    taken = driver.last_taken_cycle;
+    while (cycle < flip_edge[flip]) begin
+      @(cycle_done);
+    end
+    if (req_ready !== 1'b0) begin
+      bench_fail("parity_health: req_ready is high with a continuation waiting for plane 2");
+    end
+
+    // The departure in cycle c sets the flag at c + 3, and the continuation's
+    // cycle 0 is h + 8k
+    departure = taken + 8 * ((cycle + 2 - taken + 2 + 7) / 8) - 2;
+    while (cycle < departure - 1) begin
+      @(cycle_done);
+    end
+    transmitter[2].forced_departure.push_back(departing);
+    wait_ready(40, "continuation dropped by the flag");
+    if (latest_ready_rise != departure + 5) begin
+      bench_fail($sformatf("parity_health: departure in cycle %0d, the continuation's cycle 2 in cycle %0d, but req_ready rose in cycle %0d",
+                           departure, departure + 4, latest_ready_rise));
+    end
+    $display("check: parity_health: a departure in cycle %0d found the %s, the waiting continuation was dropped in cycle %0d and req_ready rose in cycle %0d",
+             departure, flip_text(flip), departure + 4, latest_ready_rise);
+    wait_cycles(10);
+    expect_read(ADDR_CONT_DROP_COUNT, 1, "CONT_DROP_COUNT after the flag under a waiting continuation");
+    expect_read(ADDR_CONT_DROP_DEST, 32'h8000_0000 | WAITING_DEST, "CONT_DROP_DEST after the flag under a waiting continuation");
+    expect_read(ADDR_CONT_DROP_SEQ, ((seq + 2) << 16) | seq, "CONT_DROP_SEQ after the flag under a waiting continuation");
+    expect_read(ADDR_PARITY_ERROR, 'h4, "PARITY_ERROR after the departure found the bad lane");
+  endtask
+
+  // Review cases: a bad mirror lane is mended, bad cell counts look nothing
+  // up, and a bad departure lane is copied into the mirror
+  task automatic parity_health_review();
+    int flip;
+    int dest;
+    int other;
+    int departure;
+
+    // A departure to another lane of the word mends a bad mirror lane
+    flip = FLIP_MENDED;
+    dest = flip_dest(flip);
+    other = dest ^ 1;
+    transmitter[3].configure(64, 0, 100, 0);
+    set_reach(other, 'h8);
+    set_reach(dest, 'h8);
+    wait_edge(flip_edge[flip], 30, "plane 3 holds a cell for the word of the bad mirror lane");
+    send(other, 1);
+    drain(40, "cell held by plane 3");
+    while (cycle < flip_edge[flip] + 2) begin
+      @(cycle_done);
+    end
+    departure = cycle + 1;
+    transmitter[3].forced_departure.push_back(other);
+    wait_cycles(6);
+    clear_sent();
+    log_descriptors = 1;
+    send(dest, 1);
+    drain(40, "lookup of the mended lane");
+    if (cells_on(dest, 3) != 1) begin
+      bench_fail($sformatf("parity_health: the request to %0d after its mirror lane was mended went %s to planes 0 to 3", dest, placement_text(dest)));
+    end
+    expect_read(ADDR_PARITY_ERROR, 'h4, $sformatf("PARITY_ERROR after a departure in cycle %0d mended the %s", departure, flip_text(flip)));
+
+    // Requests with bad cell counts to a corrupted enqueue lane
+    flip = FLIP_COUNTS;
+    dest = flip_dest(flip);
+    set_reach(dest, 'hb);
+    wait_edge(flip_edge[flip], 2, "bad cell counts to the corrupted lane next");
+    wait_cycles(4);
+    send(dest, 0);
+    send(dest, 9);
+    drain(40, "bad cell counts");
+    expect_read(ADDR_REQ_ERROR_COUNT, 2, "REQ_ERROR_COUNT after bad cell counts");
+    expect_read(ADDR_PARITY_ERROR, 'h4, $sformatf("PARITY_ERROR after bad cell counts to the %s", flip_text(flip)));
+    clear_sent();
+    send(dest, 2);
+    drain(40, "lookup of the corrupted enqueue lane");
+    if (cells_on(dest, 3) != 0 || sent_for(dest) != 2) begin
+      bench_fail($sformatf("parity_health: the finder to %0d went %s to planes 0 to 3, with none allowed on plane 3", dest, placement_text(dest)));
+    end
+    expect_read(ADDR_PARITY_ERROR, 'hc, $sformatf("PARITY_ERROR after a lookup of the %s", flip_text(flip)));
+
+    // A departure copies a bad departure lane of its word into the mirror
+    flip = FLIP_COPIED;
+    dest = flip_dest(flip);
+    other = dest ^ 1;
+    transmitter[0].configure(64, 0, 100, 0);
+    set_reach(other, 'h1);
+    set_reach(dest, 'h3);
+    wait_edge(flip_edge[flip], 30, "plane 0 holds a cell for the word of the bad departure lane");
+    send(other, 1);
+    drain(40, "cell held by plane 0");
+    while (cycle < flip_edge[flip] + 2) begin
+      @(cycle_done);
+    end
+    send(dest, 1);
+    drain(40, "lookup before the copy");
+    expect_read(ADDR_PARITY_ERROR, 'hc, $sformatf("PARITY_ERROR after a lookup over the %s", flip_text(flip)));
+    departure = cycle + 1;
+    transmitter[0].forced_departure.push_back(other);
+    wait_cycles(12);
+    expect_read(ADDR_PARITY_ERROR, 'hc, $sformatf("PARITY_ERROR after a departure in cycle %0d copied the %s", departure, flip_text(flip)));
+    clear_sent();
+    send(dest, 2);
+    drain(40, "lookup of the copied lane");
+    if (cells_on(dest, 0) != 0 || cells_on(dest, 1) != 2) begin
+      bench_fail($sformatf("parity_health: the finder of the copied lane of %0d went %s to planes 0 to 3, expected 0/2/0/0", dest, placement_text(dest)));
+    end
+    expect_read(ADDR_PARITY_ERROR, 'hd, $sformatf("PARITY_ERROR after a lookup of the mirror copy of the %s", flip_text(flip)));
+    log_descriptors = 0;
+  endtask
+
+  // Exact edges of the flag. Every request of a step is offered in a fixed
+  // cycle, and what each pass did is compared with the side of the edge it
+  // must be on, so a design or model one cycle off fails here even where
+  // the two agree.
+  localparam int COPY_FIRST_DEST = 200;
+  localparam int COPY_HEALTHY_DEST = 204;
+  localparam int COPY_DROPPED_DEST = 208;
+  localparam int EDGE_PLACED_DEST = 300;
+  localparam int EDGE_HELD_DEST = 304;
+  localparam int EDGE_HEALTHY_DEST = 308;
+  localparam int EDGE_DROPPED_DEST = 312;
+  localparam int OTHER_PLANE_DEST = 330;
+
+  string edge_misses[$];
+
+  function automatic void edge_expect(bit holds, string what);
+    if (!holds) begin
+      edge_misses.push_back(what);
+    end
+  endfunction
+
+  // Misses of one step are listed together, so a design one cycle off shows
+  // every boundary that moved
+  function automatic void edge_report(string step);
+    string text;
+    if (edge_misses.size() == 0) begin
+      return;
+    end
+    text = "";
+    foreach (edge_misses[i]) begin
+      text = {text, i == 0 ? "" : "; ", edge_misses[i]};
+    end
+    edge_misses.delete();
+    bench_fail($sformatf("parity_health: %s: %s", step, text));
+  endfunction
+
+  // Requests offered at fixed cycles, one a cycle at most
+  task automatic offer_at(int dest, int cells, int offer_cycle);
+    driver.push(dest, cells, next_tag, offer_cycle);
+    next_tag = (next_tag + 1) & 'hff;
+  endtask
+
+  function automatic int taken_in(int dest, int offer_cycle);
+    foreach (taken_cycle[i]) begin
+      if (taken_dest[i] == dest && taken_cycle[i] >= offer_cycle) begin
+        return taken_cycle[i];
+      end
+    end
+    return NEVER;
+  endfunction
+
+  function automatic void expect_taken(int dest, int offer_cycle, string role);
+    edge_expect(taken_in(dest, offer_cycle) == offer_cycle,
+                $sformatf("the request to %0d for %s was taken in cycle %0d, not %0d", dest, role, taken_in(dest, offer_cycle), offer_cycle));
+  endfunction
+
+  task automatic edge_read(int address, bit [31:0] value, string what);
+    bit [31:0] data;
+    axi_read(address, data);
+    edge_expect(data == value, $sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
+    $display("check: %s reads 0x%08h", what, data);
+  endtask
+
+  task automatic expect_drops(int drops, int cont_drops, int logged_dest, int logged_seq, string when);
+    bit [31:0] data;
+    axi_read(ADDR_DROP_COUNT, data);
+    edge_expect(data == drops, $sformatf("DROP_COUNT %s reads %0d, expected %0d", when, data, drops));
+    axi_read(ADDR_CONT_DROP_COUNT, data);
+    edge_expect(data == cont_drops, $sformatf("CONT_DROP_COUNT %s reads %0d, expected %0d", when, data, cont_drops));
+    if (logged_dest >= 0) begin
+      axi_read(ADDR_CONT_DROP_DEST, data);
+      edge_expect(data == (32'h8000_0000 | logged_dest), $sformatf("CONT_DROP_DEST %s reads 0x%08h, expected %0d", when, data, logged_dest));
+      axi_read(ADDR_CONT_DROP_SEQ, data);
+      edge_expect(data == (logged_seq << 16 | logged_seq), $sformatf("CONT_DROP_SEQ %s reads 0x%08h, expected %0d", when, data, logged_seq));
+    end
+    $display("check: parity_health: %s: %0d first-pass drops and %0d continuation drops", when, drops, cont_drops);
+  endtask
+
+  // A plane that holds a cell for the word of a flipped departure lane
+  task automatic hold_cell(int plane, int dest, string what);
+    clear_sent();
+    log_descriptors = 1;
+    send(dest, 1);
+    drain(40, what);
+    if (cells_on(dest, plane) != 1) begin
+      bench_fail($sformatf("parity_health: %s: the cell to %0d went %s to planes 0 to 3", what, dest, placement_text(dest)));
+    end
+  endtask
+
+  task automatic parity_health_edges();
+    // Planes 1 and 2 keep every cell and return their 64 credits after the
+    // reset, planes 0 and 3 return credit only when the test forces it
+    for (int p = 0; p < PLANES; p++) begin
+      transmitter[p].configure(64, 0, 100, 0);
+      transmitter[p].hold_credits = p == 0 || p == 3;
+    end
+    request_core_reset(0);
+    wait_cycles(4);
+    request_core_reset(1);
+    wait_ready(400, "core reset before the edge steps");
+    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after the core reset before the edge steps");
+    axi_write(ADDR_DROP_COUNT, 0);
+    axi_write(ADDR_CONT_DROP_COUNT, 0);
+    parity_health_copy_edge();
+    parity_health_departure_edge();
+    parity_health_other_plane();
+    log_descriptors = 0;
+  endtask
+
+  // Mirror copy and lookup edge. A departure in cycle c for the other lane
+  // of the word copies the bad departure lane into the mirror at the end of
+  // c + 3. The lookup of c + 1 reads the old mirror word, the one of c + 2
+  // (T) finds the copy, and the flag rises at T + 4.
+  //
+  //   cycle 0   dest         plane 1 in cycle 2   in cycle 6
+  //   T - 2     first        healthy              eligible, one cell placed
+  //   T - 1     flipped      healthy              not eligible, dropped later
+  //   T         flipped      healthy              not eligible, dropped later
+  //   T + 2     healthy      healthy              not eligible, dropped later
+  //   T + 3     dropped      unhealthy            first-pass drop
+  task automatic parity_health_copy_edge();
+    int flip;
+    int dest;
+    int other;
+    int departure;
+    int finder;
+    int logged_seq;
+    flip = FLIP_COPY_EDGE;
+    dest = flip_dest(flip);
+    other = dest ^ 1;
+    set_reach(other, 'h2);
+    set_reach(dest, 'h2);
+    set_reach(COPY_FIRST_DEST, 'h2);
+    set_reach(COPY_HEALTHY_DEST, 'h2);
+    set_reach(COPY_DROPPED_DEST, 'h2);
+    wait_edge(flip_edge[flip], 30, "plane 1 holds a cell for the word of the bad departure lane");
+    hold_cell(1, other, "cell held by plane 1");
+    while (cycle < flip_edge[flip] + 2) begin
+      @(cycle_done);
+    end
+
+    departure = cycle + 8;
+    finder = departure + 2;
+    logged_seq = board.model().seq_next[COPY_HEALTHY_DEST];
+    clear_sent();
+    log_descriptors = 1;
+    offer_at(COPY_FIRST_DEST, 1, finder - 2);
+    offer_at(dest, 1, finder - 1);
+    offer_at(dest, 1, finder);
+    offer_at(COPY_HEALTHY_DEST, 1, finder + 2);
+    offer_at(COPY_DROPPED_DEST, 1, finder + 3);
+    while (cycle < departure - 1) begin
+      @(cycle_done);
+    end
+    transmitter[1].forced_departure.push_back(other);
+    drain(100, "lookups around the mirror copy");
+
+    expect_taken(COPY_FIRST_DEST, finder - 2, "T - 2");
+    expect_taken(dest, finder - 1, "the lookup of c + 1");
+    expect_taken(dest, finder, "the lookup of c + 2");
+    expect_taken(COPY_HEALTHY_DEST, finder + 2, "T + 2");
+    expect_taken(COPY_DROPPED_DEST, finder + 3, "T + 3");
+    edge_expect(cells_on(COPY_FIRST_DEST, 1) == 1,
+                $sformatf("the pass of T - 2 sent %s to planes 0 to 3, so a lookup before T found the lane", placement_text(COPY_FIRST_DEST)));
+    edge_expect(sent_for(dest) == 0 && sent_for(COPY_HEALTHY_DEST) == 0 && sent_for(COPY_DROPPED_DEST) == 0,
+                "a pass from T - 1 on sent a cell to plane 1");
+    expect_drops(1, 3, COPY_HEALTHY_DEST, logged_seq, "after the lookups around the mirror copy");
+    edge_read(ADDR_PARITY_ERROR, 'h2, $sformatf("PARITY_ERROR after the lookups of the copied %s", flip_text(flip)));
+    edge_report("mirror copy and lookup edge");
+    $display("check: parity_health: departure in cycle %0d, the lookup of %0d found nothing and the one of %0d (T) the copy; T - 2 placed its cell, T + 2 was kept in cycle 2 and T + 3 dropped there",
+             departure, finder - 1, finder);
+  endtask
+
+  // Departure edge. A departure in cycle c finds the bad lane, the flag
+  // rises at c + 3 and the core sees it from c + 4.
+  //
+  //   cycle 0   dest         plane 2 in cycle 2   in cycle 6
+  //   c - 3     placed       healthy              eligible, one cell placed
+  //   c - 2     held         healthy              not eligible, dropped later
+  //   c + 1     healthy      healthy              not eligible, dropped later
+  //   c + 2     dropped      unhealthy            first-pass drop
+  task automatic parity_health_departure_edge();
+    int flip;
+    int dest;
+    int departure;
+    int logged_seq;
+    flip = FLIP_DEPARTURE_EDGE;
+    dest = flip_dest(flip);
+    set_reach(dest, 'h4);
+    set_reach(EDGE_PLACED_DEST, 'h4);
+    set_reach(EDGE_HELD_DEST, 'h4);
+    set_reach(EDGE_HEALTHY_DEST, 'h4);
+    set_reach(EDGE_DROPPED_DEST, 'h4);
+    axi_write(ADDR_DROP_COUNT, 0);
+    axi_write(ADDR_CONT_DROP_COUNT, 0);
+    wait_edge(flip_edge[flip], 30, "plane 2 holds a cell for the bad departure lane");
+    hold_cell(2, dest, "cell held by plane 2");
+    while (cycle < flip_edge[flip] + 2) begin
+      @(cycle_done);
+    end
+
+    departure = cycle + 8;
+    logged_seq = board.model().seq_next[EDGE_HEALTHY_DEST];
+    clear_sent();
+    log_descriptors = 1;
+    offer_at(EDGE_PLACED_DEST, 1, departure - 3);
+    offer_at(EDGE_HELD_DEST, 1, departure - 2);
+    offer_at(EDGE_HEALTHY_DEST, 1, departure + 1);
+    offer_at(EDGE_DROPPED_DEST, 1, departure + 2);
+    while (cycle < departure - 1) begin
+      @(cycle_done);
+    end
+    transmitter[2].forced_departure.push_back(dest);
+    drain(100, "passes around the departure");
+
+    expect_taken(EDGE_PLACED_DEST, departure - 3, "c - 3");
+    expect_taken(EDGE_HELD_DEST, departure - 2, "c - 2");
+    expect_taken(EDGE_HEALTHY_DEST, departure + 1, "c + 1");
+    expect_taken(EDGE_DROPPED_DEST, departure + 2, "c + 2");
+    edge_expect(cells_on(EDGE_PLACED_DEST, 2) == 1,
+                $sformatf("the pass of c - 3 sent %s to planes 0 to 3, with plane 2 eligible in its cycle 6", placement_text(EDGE_PLACED_DEST)));
+    edge_expect(sent_for(EDGE_HELD_DEST) == 0,
+                $sformatf("the pass of c - 2 sent %s to planes 0 to 3, with plane 2 not eligible in its cycle 6", placement_text(EDGE_HELD_DEST)));
+    edge_expect(sent_for(EDGE_HEALTHY_DEST) == 0 && sent_for(EDGE_DROPPED_DEST) == 0, "a pass from c + 1 on sent a cell to plane 2");
+    expect_drops(1, 2, EDGE_HEALTHY_DEST, logged_seq, "after the passes around the departure");
+    edge_read(ADDR_PARITY_ERROR, 'h6, $sformatf("PARITY_ERROR after a departure in cycle %0d found the %s", departure, flip_text(flip)));
+    edge_report("departure edge");
+    $display("check: parity_health: departure in cycle %0d (c): c - 3 placed its cell, c - 2 did not, c + 1 was kept in cycle 2 and c + 2 dropped there",
+             departure);
+  endtask
+
+  // A continuation for planes 0 and 3 waits, with no credit on either, when
+  // a departure finds a bad lane on plane 3. Its next cycle 2 is the first
+  // that sees plane 3 unhealthy, and both planes return credit in time for
+  // that pass's stage 2. It must go on with plane 0 alone.
+  task automatic parity_health_other_plane();
+    int flip;
+    int dest;
+    int taken;
+    int departure;
+    int resumed;
+    flip = FLIP_OTHER_PLANE;
+    dest = flip_dest(flip);
+    set_reach(dest, 'h8);
+    set_reach(OTHER_PLANE_DEST, 'h9);
+    axi_write(ADDR_DROP_COUNT, 0);
+    axi_write(ADDR_CONT_DROP_COUNT, 0);
+    wait_edge(flip_edge[flip], 60, "plane 3 holds a cell and a continuation waits for planes 0 and 3");
+    transmitter[3].forced_credit.push_back(1);
+    wait_forced_credits(3);
+    hold_cell(3, dest, "cell held by plane 3");
+    clear_sent();
+    send(OTHER_PLANE_DEST, 2);
+    wait_sent(20, "request for planes 0 and 3 without credit");
+    taken = driver.last_taken_cycle;
+    while (cycle < flip_edge[flip]) begin
+      @(cycle_done);
+    end
+    if (req_ready !== 1'b0) begin
+      bench_fail("parity_health: req_ready is high with a continuation waiting for planes 0 and 3");
+    end
+
+    // The continuation's cycle 0 is taken + 8k, and its cycle 2 must be c + 4
+    departure = taken + 8 * ((cycle + 2 - taken + 2 + 7) / 8) - 2;
+    while (cycle < departure - 1) begin
+      @(cycle_done);
+    end
+    transmitter[3].forced_departure.push_back(dest);
+    while (cycle < departure + 2) begin
+      @(cycle_done);
+    end
+    transmitter[0].forced_credit.push_back(2);
+    transmitter[3].forced_credit.push_back(2);
+    wait_ready(40, "continuation that goes on with plane 0");
+    resumed = latest_ready_rise;
+    drain(40, "continuation that goes on with plane 0");
+
+    edge_expect(cells_on(OTHER_PLANE_DEST, 0) == 2 && cells_on(OTHER_PLANE_DEST, 3) == 0,
+                $sformatf("the continuation sent %s to planes 0 to 3, expected both cells on plane 0", placement_text(OTHER_PLANE_DEST)));
+    foreach (sent_dest[i]) begin
+      edge_expect(sent_dest[i] != OTHER_PLANE_DEST || sent_cycle[i] == departure + 12,
+                  $sformatf("a cell of the continuation left in cycle %0d, not in c + 12 = %0d", sent_cycle[i], departure + 12));
+    end
+    expect_drops(0, 0, -1, 0, "after the continuation went on with plane 0");
+    edge_read(ADDR_PARITY_ERROR, 'he, $sformatf("PARITY_ERROR after a departure in cycle %0d found the %s", departure, flip_text(flip)));
+    edge_report("continuation with another plane");
+    $display("check: parity_health: departure in cycle %0d, the continuation's cycle 2 in cycle %0d kept it, both cells left on plane 0 in cycle %0d, req_ready rose in cycle %0d",
+             departure, departure + 4, departure + 12, resumed);
+  endtask
+
   // Test: a reach entry written while a request waits in the port register.
   // Request A to word w is taken in cycle h, and request B to another lane of
   // w in h + 7, so below depth 8 B waits while A is in cycles FWD_DEPTH + 1
@@ -2787,6 +3527,7 @@
           "backlog_limit": test_backlog_limit();
           "counters": test_counters();
           "parity": test_parity();
+          "parity_health": test_parity_health();
           "reach_hold": test_reach_hold();
           default: bench_fail({"unknown test ", names[i]});
         endcase
