diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70 +70 @@
-      "+test=reset_edges",
+      "+test=reset_edges,reach_reset_hold",
diff -ruN a/tb/voqd_model.sv b/tb/voqd_model.sv
--- a/tb/voqd_model.sv
+++ b/tb/voqd_model.sv
@@ -36,6 +36,11 @@
   localparam int SWEEP_CYCLES = 128;
   localparam int REACH_SWEEP_CYCLES = 64;
 
+  // The reach sweep writes 64-bit word w at edge R + 9 + w after an AXI
+  // release, and a sweep that a new assertion stops still writes at A1 to A3
+  localparam int REACH_SWEEP_FIRST_EDGE = 9;
+  localparam int REACH_SWEEP_TAIL = 2;
+
   // Counter arrays of a partition, as the parity hook names them
   localparam int ARRAY_ENQUEUE = 0;
   localparam int ARRAY_DEPARTURE = 1;
@@ -329,6 +334,8 @@
     bit [31:0] reach_table[REACH_WORDS];
     int reach_change_cycle[REACH_WORDS];
     bit [31:0] reach_before[REACH_WORDS];
+    int reach_sweep_first;
+    int reach_sweep_last;
     int reach_write_cycle[$];
     int reach_write_word[$];
     bit [31:0] reach_write_data[$];
@@ -424,6 +431,8 @@
         reach_before[w] = 0;
         reach_change_cycle[w] = NEVER;
       end
+      reach_sweep_first = NEVER;
+      reach_sweep_last = NEVER;
       clear_core();
       reach_meetings = 0;
       reach_hold_meetings = 0;
@@ -521,22 +530,18 @@
       health_change_cycle.push_back(t + AXI_HEALTH_EDGE);
       health_change_value.push_back('hf);
       axi_ready_fell = 0;
-      reach_write_cycle.delete();
-      reach_write_word.delete();
-      reach_write_data.delete();
-      reach_write_mask.delete();
       health_write_waiting = 0;
+      if (reach_sweep_last > t + REACH_SWEEP_TAIL) begin
+        reach_sweep_last = t + REACH_SWEEP_TAIL;
+      end
     endfunction
 
+    // A reach write taken before A1 still lands, at A1 or A2. Every word
+    // keeps its entry until the sweep reaches it.
     function void leave_axi_reset(int t);
       axi_state = DOMAIN_RECOVERING;
-      for (int w = 0; w < REACH_WORDS; w++) begin
-        if (reach_table[w] != 0) begin
-          reach_before[w] = reach_table[w];
-          reach_change_cycle[w] = t;
-          reach_table[w] = 0;
-        end
-      end
+      reach_sweep_first = t + REACH_SWEEP_FIRST_EDGE;
+      reach_sweep_last = reach_sweep_first + REACH_SWEEP_CYCLES - 1;
     endfunction
 
     function bit reach_read_holds(int t);
@@ -1223,6 +1228,13 @@
         reach_change_cycle[word] = t + 1;
         reach_table[word] = (reach_table[word] & ~mask) | (data & mask);
       end
+
+      // The sweep's word of this edge, two register words. No AXI access is
+      // taken while the sweep runs, so no read can see the old entry.
+      if (t >= reach_sweep_first && t <= reach_sweep_last) begin
+        reach_table[2 * (t - reach_sweep_first)] = 0;
+        reach_table[2 * (t - reach_sweep_first) + 1] = 0;
+      end
     endfunction
 
     // An AXI4-Lite write taken at the edge that ends cycle edge_cycle
diff -ruN a/tb/voqd_tb.sv b/tb/voqd_tb.sv
--- a/tb/voqd_tb.sv
+++ b/tb/voqd_tb.sv
@@ -197,6 +197,14 @@
   // by its own case and not by the model, which would end the run
   bit reads_judged_by_test;
 
+  // A request whose cells a test judges by itself, counted in the cycle they
+  // are due
+  int watched_cycle = NEVER;
+  int watched_dest;
+  int watched_tag;
+  int watched_cells;
+  int watched_seen;
+
   // Reset requests from the test take effect at the next falling clk edge
   function automatic void apply_reset_requests();
     if (core_reset_pending) begin
@@ -411,6 +419,7 @@
     sample_resets();
     track_resets();
     check_ports();
+    watch_request();
     board.watch_write_response(cycle, axi_bvalid === 1'b1 && axi_level);
     board.check_cycle(cycle, core_level, axi_level, req_ready, desc_valid, desc_data, desc_active);
     log_sent();
@@ -4084,6 +4093,313 @@
     return text;
   endfunction
 
+  // Test: a request held in the port register through an AXI reset (ECO 5).
+  // Eight requests are taken one a cycle from cycle h, B last in h + 7, and
+  // three of them go to B's counter word, 7, 5 and 3 passes ahead of B. Below
+  // depth 8 B waits in the port register while each of them is in cycles
+  // FWD_DEPTH + 1 to 8, six cycles at depth 6. axi_rst_n falls in h + 9, so
+  // A1 ends that cycle, and at depth 6 B reads the reach table in the cycle
+  // that starts at A5. The table is swept only after the release, so B must
+  // read its entry as it stood, also where a write taken at A-1 changed it
+  // at A1. Release 1.6 sweeps the table's first word (destinations 0 to 7)
+  // from A5 on, so there B is dropped. In the short case axi_rst_n is low
+  // for two cycles, and B reads word 0 at R+3, after the release but before
+  // the sweep writes it at R+9. +reach_case=N runs case N alone.
+  localparam int HELD_RESET_CYCLES = 30;
+  localparam int SHORT_RESET_CYCLES = 2;
+  localparam int HELD_CELLS = 3;
+  localparam int HELD_NEW_ENTRY = 'h3;
+
+  // First edges after an AXI release with no continuation left
+  localparam int READY_EDGE = 73;
+  localparam int FIRST_ACCESS_EDGE = 77;
+
+  string held_misses[$];
+
+  function automatic string release_edge_text(int offset);
+    return $sformatf("R%s%0d", pick(offset >= 0, "+", ""), offset);
+  endfunction
+
+  function automatic void held_expect(bit holds, string what);
+    if (!holds) begin
+      held_misses.push_back(what);
+    end
+  endfunction
+
+  // A missing cell would stop the run at the model's check of its cycle, so
+  // the cells of the watched request are counted first. If they are not all
+  // there the model stands aside, and the test names the request once the
+  // pipeline has drained.
+  function automatic void watch_request();
+    if (cycle != watched_cycle) begin
+      return;
+    end
+    watched_seen = 0;
+    for (int p = 0; p < PLANES; p++) begin
+      for (int d = 0; d < 2; d++) begin
+        bit [32:0] value;
+        value = d == 0 ? desc_data[p][32:0] : desc_data[p][65:33];
+        if (desc_valid[p][d] === 1'b1 && value[32:24] == watched_dest && value[23:16] == watched_tag) begin
+          watched_seen++;
+        end
+      end
+    end
+    if (watched_seen != watched_cells) begin
+      board.model_checks = 0;
+    end
+  endfunction
+
+  // Whether a pass with cycle 0 in one of the cycles ahead is in cycles
+  // FWD_DEPTH + 1 to 8 in cycle c
+  function automatic bit word_matched(int c, int ahead[$]);
+    foreach (ahead[i]) begin
+      if (c - ahead[i] > WINDOW_DEPTH && c - ahead[i] <= WRITE_DISTANCE) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Cycles that a request taken in cycle handshake waits in the port
+  // register, given the cycle 0 of each pass ahead of it on its counter word
+  function automatic int port_hold(int handshake, int ahead[$]);
+    int start;
+    start = handshake;
+    while (word_matched(start, ahead)) begin
+      start++;
+    end
+    return start - handshake;
+  endfunction
+
+  task automatic held_reset_case(string name, int held_dest, bit write_before, int reset_cycles);
+    int dests[8];
+    int ahead[$];
+    int first;
+    int handshake;
+    int assert_cycle;
+    int hold;
+    int read_cycle;
+    int due;
+    int take_cycle;
+    int entry;
+    int tag;
+    int next_tag_after;
+    int next_seq;
+    int cells;
+    int planes;
+    int first_seq;
+    int last_seq;
+    int off_cycle;
+    int read_edge;
+    int sweep_edge;
+    string detail;
+    bit ready_after;
+    bit ready_at_a1;
+    bit [31:0] data;
+    axi_op op;
+    axi_op first_access;
+
+    detail = {pick(write_before, ", its entry written at A1", ""),
+              pick(reset_cycles < HELD_RESET_CYCLES, $sformatf(", axi_rst_n low %0d cycles", reset_cycles), "")};
+    $display("reach_reset_hold: %s: request B to %0d held in the port register through an AXI reset%s",
+             name, held_dest, pick(write_before, ", its reach entry written at A1 by a write taken at A-1", ""));
+    dests = '{held_dest, 424, held_dest + 1, 416, held_dest - 1, 408, 404, held_dest};
+    set_reach_words(0, REACH_WORDS - 1, 32'h0f0f0f0f);
+    expect_read(ADDR_PLANE_HEALTH, 'hf, {"reach_reset_hold: ", name, ": PLANE_HEALTH"});
+    for (int p = 0; p < PLANES; p++) begin
+      axi_read(ADDR_CREDIT_P0 + 4 * p, data);
+      held_expect(data >= 2 * HELD_CELLS, $sformatf("plane %0d has %0d credits", p, data));
+    end
+    if (write_before) begin
+      measure_take_latency();
+    end
+    wait_cycles(4);
+
+    // Cycles of the case, with axi_phase high in A1's cycle, so that the
+    // write is taken at A-1 and written at A1
+    first = cycle + 20;
+    if (!phase_in(first + 9)) begin
+      first++;
+    end
+    handshake = first + 7;
+    assert_cycle = handshake + 2;
+    take_cycle = assert_cycle - 2;
+    ahead = '{first, first + 2, first + 4};
+    hold = port_hold(handshake, ahead);
+    read_cycle = handshake + hold + 1;
+    due = read_cycle + 9;
+    entry = write_before && read_cycle > take_cycle + 2 ? HELD_NEW_ENTRY : 'hf;
+
+    clear_sent();
+    log_descriptors = 1;
+    for (int k = 0; k < 8; k++) begin
+      if (k == 7) begin
+        tag = next_tag;
+      end
+      offer_at(dests[k], k == 7 ? HELD_CELLS : 1, first + k);
+    end
+    watched_cycle = due;
+    watched_dest = held_dest;
+    watched_tag = tag;
+    watched_cells = HELD_CELLS;
+    watched_seen = -1;
+
+    if (write_before) begin
+      while (cycle < take_cycle - reset_write_latency) begin
+        @(cycle_done);
+      end
+      op = master.queue_write(cycle, ADDR_REACH + 4 * (held_dest >> 2), HELD_NEW_ENTRY << (8 * (held_dest & 3)),
+                              4'b0001 << (held_dest & 3));
+    end
+
+    // axi_rst_n falls in the second cycle after B's handshake
+    while (cycle < assert_cycle - 1) begin
+      @(cycle_done);
+    end
+    ready_after = req_ready === 1'b1;
+    request_axi_reset(0);
+    ready_at_a1 = req_ready === 1'b1;
+    held_expect(axi_assert_cycle == assert_cycle, $sformatf("axi_rst_n fell in cycle %0d, not %0d", axi_assert_cycle, assert_cycle));
+    held_expect(axi_phase === 1'b1, $sformatf("axi_phase was %b in cycle %0d", axi_phase, assert_cycle));
+    while (cycle < assert_cycle + reset_cycles - 1) begin
+      @(cycle_done);
+    end
+    request_axi_reset(1);
+    off_cycle = axi_release_cycle - axi_assert_cycle;
+    read_edge = read_cycle - axi_release_cycle;
+    sweep_edge = REACH_SWEEP_FIRST_EDGE + (held_dest >> 3);
+    first_access = master.queue_read(cycle, ADDR_ID);
+    wait_ready(400, {"reach_reset_hold: ", name});
+    wait_op(first_access);
+
+    // The next request to B's destination shows the sequence numbers that B reserved
+    set_reach(held_dest, 'hf);
+    next_tag_after = next_tag;
+    send(held_dest, 1);
+    drain(100, {"reach_reset_hold: ", name});
+    log_descriptors = 0;
+    watched_cycle = NEVER;
+
+    // The case as planned
+    for (int k = 0; k < 8; k++) begin
+      held_expect(taken_in(dests[k], first + k) == first + k,
+                  $sformatf("the request to %0d was taken in cycle %0d, not %0d", dests[k], taken_in(dests[k], first + k), first + k));
+    end
+    held_expect(off_cycle == reset_cycles, $sformatf("axi_rst_n was low for %0d cycles", off_cycle));
+    held_expect(ready_after == (hold == 0) && ready_at_a1 == (hold == 0),
+                $sformatf("req_ready was %0b and %0b in the two cycles after B's handshake, where B waits %0d cycles",
+                          ready_after, ready_at_a1, hold));
+    held_expect(hold == 0 || read_cycle == assert_cycle + 5,
+                $sformatf("B reads the reach table in cycle %0d, not in the cycle that starts at A5 (%0d)", read_cycle, assert_cycle + 5));
+    held_expect(hold == 0 || read_edge <= sweep_edge,
+                $sformatf("B reads at %s, after the sweep writes its word at R+%0d", release_edge_text(read_edge), sweep_edge));
+    held_expect(hold == 0 || reset_cycles == HELD_RESET_CYCLES || read_edge >= 0,
+                $sformatf("B reads at %s, before the release", release_edge_text(read_edge)));
+    if (write_before) begin
+      held_expect(op.address_cycle == take_cycle, $sformatf("the reach write was taken at the edge ending cycle %0d, not %0d", op.address_cycle, take_cycle));
+    end
+    if (held_misses.size() > 0) begin
+      bench_fail($sformatf("reach_reset_hold: %s: the case did not run as planned: %s", name, string_list(held_misses)));
+      return;
+    end
+    $display("check: reach_reset_hold: %s: requests taken in cycles %0d to %0d, B to %0d with %0d cells in cycle %0d, its counter word %0d also in cycles %0d, %0d and %0d",
+             name, first, handshake, held_dest, HELD_CELLS, handshake, held_dest >> 2, ahead[0], ahead[1], ahead[2]);
+    $display("check: reach_reset_hold: %s: axi_rst_n fell in cycle %0d with axi_phase 1, so A1, the edge ending it, is %0d edges after the edge that took B, and axi_rst_n rose %0d cycles later",
+             name, assert_cycle, assert_cycle - handshake, off_cycle);
+    if (hold > 0) begin
+      $display("check: reach_reset_hold: %s: at FWD_DEPTH %0d B was held %0d cycles (req_ready low in cycles %0d and %0d), so it reads the reach table in cycle %0d, the cycle that starts at A5",
+               name, WINDOW_DEPTH, hold, handshake + 1, assert_cycle, read_cycle);
+      $display("check: reach_reset_hold: %s: B's read is sampled at %s, and the sweep writes its word %0d at R+%0d",
+               name, release_edge_text(read_edge), held_dest >> 3, sweep_edge);
+    end else begin
+      $display("check: reach_reset_hold: %s: at FWD_DEPTH %0d no request was held (req_ready high in cycles %0d and %0d), so B reads the reach table in cycle %0d, before A1",
+               name, WINDOW_DEPTH, handshake + 1, assert_cycle, read_cycle);
+    end
+    if (write_before) begin
+      $display("check: reach_reset_hold: %s: the write of entry %04b was taken at A-1, the edge ending cycle %0d, and written at A1, so B's read in cycle %0d returns %04b",
+               name, HELD_NEW_ENTRY[3:0], take_cycle, read_cycle, entry[3:0]);
+    end
+
+    // B's cells
+    cells = 0;
+    planes = 0;
+    first_seq = -1;
+    last_seq = -1;
+    next_seq = -1;
+    foreach (sent_dest[i]) begin
+      if (sent_dest[i] == held_dest && sent_tag[i] == tag) begin
+        cells++;
+        planes |= 1 << sent_plane[i];
+        held_expect(sent_cycle[i] == due, $sformatf("a cell left in cycle %0d", sent_cycle[i]));
+        if (first_seq < 0 || sent_seq[i] < first_seq) begin
+          first_seq = sent_seq[i];
+        end
+        if (sent_seq[i] > last_seq) begin
+          last_seq = sent_seq[i];
+        end
+      end
+      if (sent_dest[i] == held_dest && sent_tag[i] == next_tag_after) begin
+        next_seq = sent_seq[i];
+      end
+    end
+    if (cells != HELD_CELLS) begin
+      bench_fail($sformatf("reach_reset_hold: held request to destination %0d taken in cycle %0d and held %0d cycles%s: %0d cells expected in cycle %0d on reach %04b, %0d seen (%0d in that cycle); the next request to %0d took sequence number %0d, %0d if the held request had reserved its cells",
+                           held_dest, handshake, hold, detail, HELD_CELLS, due, entry[3:0],
+                           cells, watched_seen, held_dest, next_seq, 1 + HELD_CELLS));
+      return;
+    end
+    held_expect((planes & ~entry) == 0, $sformatf("the cells left on planes %04b", planes[3:0]));
+    held_expect(first_seq == 1 && last_seq == HELD_CELLS, $sformatf("the cells took sequence numbers %0d to %0d", first_seq, last_seq));
+    held_expect(next_seq == 1 + HELD_CELLS, $sformatf("the next request to %0d took sequence number %0d", held_dest, next_seq));
+    if (held_misses.size() > 0) begin
+      bench_fail($sformatf("reach_reset_hold: %s: cells of the held request to %0d: %s", name, held_dest, string_list(held_misses)));
+      return;
+    end
+    $display("check: reach_reset_hold: %s: B's %0d cells left in cycle %0d on planes %04b of reach %04b with sequence numbers %0d to %0d, and the next request to %0d took %0d",
+             name, cells, due, planes[3:0], entry[3:0], first_seq, last_seq, held_dest, next_seq);
+
+    // Edges after the release, from R at the end of the release cycle
+    held_expect(ready_rise_cycle == axi_release_cycle + READY_EDGE + 1,
+                $sformatf("req_ready was first high in the cycle that starts at R+%0d, not R+%0d", ready_rise_cycle - axi_release_cycle - 1, READY_EDGE));
+    held_expect(!first_access.aborted && first_access.address_cycle == axi_release_cycle + FIRST_ACCESS_EDGE,
+                $sformatf("the slave took its first access at R+%0d, not R+%0d", first_access.address_cycle - axi_release_cycle, FIRST_ACCESS_EDGE));
+    if (held_misses.size() > 0) begin
+      bench_fail($sformatf("reach_reset_hold: %s: edges after the AXI reset: %s", name, string_list(held_misses)));
+      return;
+    end
+    $display("check: reach_reset_hold: %s: req_ready was first high in cycle %0d, the cycle that starts at R+%0d, and the slave took its first access at the edge ending cycle %0d, R+%0d",
+             name, ready_rise_cycle, READY_EDGE, first_access.address_cycle, FIRST_ACCESS_EDGE);
+    board.check_sequences({"reach_reset_hold: ", name});
+    read_registers({"reach_reset_hold: ", name});
+  endtask
+
+  task automatic test_reach_reset_hold();
+    string names[4] = '{"dest 5", "dest 13", "dest 5 written", "dest 5 short reset"};
+    int dests[4] = '{5, 13, 5, 5};
+    int only;
+    bit first;
+    if (!$value$plusargs("reach_case=%d", only)) begin
+      only = 0;
+    end
+    if (only < 0 || only > 4) begin
+      bench_fail($sformatf("reach_reset_hold: no case %0d", only));
+    end
+    $display("reach_reset_hold: requests held in the port register read the reach table during an AXI reset, before its sweep");
+    first = 1;
+    for (int i = 0; i < 4 && failures == 0; i++) begin
+      if (only != 0 && i + 1 != only) begin
+        continue;
+      end
+      if (!first) begin
+        restart();
+      end
+      first = 0;
+      $display("reach_reset_hold: case %0d", i + 1);
+      start_up();
+      held_reset_case(names[i], dests[i], i == 2, i == 3 ? SHORT_RESET_CYCLES : HELD_RESET_CYCLES);
+    end
+  endtask
+
   initial begin : test_sequence
     rst_n = 1;
     axi_rst_n = 1;
@@ -4183,6 +4499,7 @@
           "core_reset": test_core_reset();
           "axi_reset": test_axi_reset();
           "axi_reset_write": test_axi_reset_write();
+          "reach_reset_hold": test_reach_reset_hold();
           "reset_edges": test_reset_edges();
           "axi_traffic": test_axi_traffic();
           "errors": test_errors();
