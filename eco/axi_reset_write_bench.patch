diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=core_reset",
-      "+test=axi_reset",
+      "+test=axi_reset_write,axi_reset",
       "+test=reset_edges",
       "+test=axi_traffic",
       "+test=errors",
diff -ruN a/tb/voqd_model.sv b/tb/voqd_model.sv
--- a/tb/voqd_model.sv
+++ b/tb/voqd_model.sv
@@ -322,6 +322,7 @@
     // Reach-table read waiting for its slot
     bit reach_read_waiting;
     int reach_read_cycle;
+    int reach_read_port_cycle;
     int reach_reads_done;
 
     // Reach table and the writes on their way to it
@@ -399,6 +400,7 @@
       flags_seen_now = 0;
       flags_seen_previous = 0;
       reach_read_waiting = 0;
+      reach_read_port_cycle = NEVER;
       reach_reads_done = 0;
       health_register = new('hf);
       status_register = new(0);
@@ -880,6 +882,7 @@
         reach_read_waiting = 0;
       end else if (reach_read_holds(t) && !reach_port_busy(t)) begin
         reach_read_waiting = 0;
+        reach_read_port_cycle = t;
         reach_reads_done++;
       end
 
@@ -1231,8 +1234,12 @@
       if (!address_mapped(address)) begin
         return RESP_SLVERR;
       end
+      // The reach word is written at the next axi_clk edge, with the
+      // register block's commit and the rise of axi_bvalid, so a request
+      // whose cycle 1 ends at that edge still reads the old entry. Releases
+      // 1.0 to 1.5 wrote it one clk edge earlier, while axi_phase was low.
       if (address_is_reach(address)) begin
-        reach_write_cycle.push_back(edge_cycle + 1);
+        reach_write_cycle.push_back(edge_cycle + 2);
         reach_write_word.push_back((offset - ADDR_REACH) >> 2);
         reach_write_data.push_back(data);
         reach_write_mask.push_back(mask);
diff -ruN a/tb/voqd_scoreboard.sv b/tb/voqd_scoreboard.sv
--- a/tb/voqd_scoreboard.sv
+++ b/tb/voqd_scoreboard.sv
@@ -241,7 +241,9 @@
     endfunction
 
     // Reach entry as the table holds it in cycle t + 1, the request's cycle 1.
-    // A write taken at the edge ending cycle w is in the table from cycle w + 2.
+    // A write taken at the edge ending cycle w is in the table from cycle
+    // w + 3, since the table is written at the next axi_clk edge (one clk
+    // edge later than in releases 1.0 to 1.5).
     function int reach_allowed(request_record record, int t);
       int word;
       bit [31:0] entry;
@@ -252,7 +254,7 @@
         if (reach_shadow_cycle[word] >= record.cycle - 4) begin
           entry = entry | reach_shadow_before[word];
         end
-      end else if (reach_shadow_cycle[word] == t) begin
+      end else if (reach_shadow_cycle[word] >= t - 1) begin
         entry = reach_shadow_before[word];
       end
       return (entry >> (8 * (record.dest & 3))) & 'hf;
diff -ruN a/tb/voqd_tb.sv b/tb/voqd_tb.sv
--- a/tb/voqd_tb.sv
+++ b/tb/voqd_tb.sv
@@ -193,6 +193,10 @@
   int taken_dest[$];
   int taken_cells[$];
 
+  // Reads that a test judges by itself, so that a wrong value is reported
+  // by its own case and not by the model, which would end the run
+  bit reads_judged_by_test;
+
   // Reset requests from the test take effect at the next falling clk edge
   function automatic void apply_reset_requests();
     if (core_reset_pending) begin
@@ -428,7 +432,11 @@
       board.read_taken(cycle, master.read_taken_now);
     end
     while (master.finished.size() > 0) begin
-      board.op_finished(master.finished.pop_front());
+      axi_op finished_op;
+      finished_op = master.finished.pop_front();
+      if (finished_op.write || !reads_judged_by_test) begin
+        board.op_finished(finished_op);
+      end
     end
     axi_awvalid = master.awvalid;
     axi_awaddr = master.awaddr;
@@ -3385,11 +3393,12 @@
                              op.address_cycle, first_taken, held_taken, queue_cycle + latency, h, h + 7));
       end
 
-      // The write lands at the end of the cycle after the edge that takes
-      // it, and a read at that edge still returns the old entry. B reads in
-      // its own cycle 1, the cycle in which it leaves the port register.
-      actual_new = op.address_cycle + 1 < read_cycle;
-      literal_new = op.address_cycle + 1 < h + 8;
+      // The write lands at the next axi_clk edge, two clk edges after the
+      // one that takes it (one edge later than in releases 1.0 to 1.5), and
+      // a read at that edge still returns the old entry. B reads in its own
+      // cycle 1, the cycle in which it leaves the port register.
+      actual_new = op.address_cycle + 2 < read_cycle;
+      literal_new = op.address_cycle + 2 < h + 8;
       entry = actual_new ? new_entry[a] : old_entry[a];
       if (entry == 0) begin
         drops++;
@@ -3421,6 +3430,660 @@
     read_registers("reach_hold");
   endtask
 
+  // Test: AXI4-Lite writes on offer when axi_rst_n falls (ECO 4). A1 is the
+  // first clk edge that samples the assertion, in the cycle we call t. The
+  // slave takes a write on offer at A1 when axi_phase is 1 in cycle t and at
+  // A2 when it is 0, both with the ports already closed. With axi_phase 1
+  // it also takes one at A3 whose valids came in cycle t - 1, since its
+  // ready rose at A1. Such a write must never act, and a write taken at the
+  // axi_clk edge before the assertion (t - 2 or t - 1) must always act.
+  // Releases 1.2 and 1.5 commit a register write taken at A1 at A3, the edge
+  // at which axi_reset rises, and write a reach word taken at A1 at A2 and
+  // one taken at A2 at A3. A write taken at A2 or A3 stays in the slave
+  // while axi_clk is stopped. Its commit cycle comes after the release,
+  // while axi_reset still holds the registers and the sweep owns the reach
+  // table's write port, so the cases also watch the target until req_ready
+  // rises and read it back.
+  //
+  // Each case is judged against both designs, and a case whose observation
+  // differs from the fix fails by name. The scoreboard and model stand aside
+  // through the cases that watch the dispatch, since on the released RTL
+  // they would stop the run at the first difference, and a core reset after
+  // each such group brings them back in step.
+  localparam int RESET_WRITE_HOLD = 12;
+  localparam int RESET_WRITE_NUMBERS = 5;
+  localparam int DISPATCH_FIRST_DEST = 128;
+  localparam int REACH_FIRST_WORD = 88;
+  localparam int COUNT_CONT_DEST = 260;
+  localparam int COUNT_DROP_DEST = 263;
+  localparam int JUDGE_NEVER = 1 << 30;
+
+  int reset_write_latency;
+  string reset_write_failed[$];
+  int reset_write_cases;
+  string case_misses[$];
+
+  function automatic void case_expect(bit holds, string what);
+    if (!holds) begin
+      case_misses.push_back(what);
+    end
+  endfunction
+
+  // Phase of cycle c while the divider runs
+  function automatic bit phase_in(int c);
+    return (c - cycle) % 2 == 0 ? axi_phase === 1'b1 : axi_phase !== 1'b1;
+  endfunction
+
+  // Results as digits, one an observation, 1 where the write acted, given
+  // as released/fix. P is axi_phase in cycle t. The two digits after the
+  // colon come after the release: the target by its RTL name in every cycle
+  // until req_ready rises (1 where it held the written value, or for a
+  // counter where its clear came outside axi_reset), and a read of it then.
+  //
+  //   target   observation                              after, P 1     after, P 0     A3, P 1        before
+  //   health   passes with cycle 6 in t + 2 to t + 4    010:00/000:00  000:00/000:00  000:00/000:00  110:00/110:00
+  //   reach    requests taken in t + 1 and t + 2        11:10/00:00    01:10/00:00    00:00/00:00    11:10/11:10
+  //   counter  peek in t + 3, a cycle before its reset  1:00/0:00      0:00/0:00      0:00/0:00      1:00/1:00
+  function automatic string reset_write_expect(string kind, string take, bit phase, bit released);
+    bit early;
+    bit acted;
+    early = take == "before";
+    acted = released && phase && take == "after";
+    case (kind)
+      "dispatch": return early ? "110:00" : (acted ? "010:00" : "000:00");
+      "reach": begin
+        if (early) begin
+          return "11:10";
+        end
+        if (!released || take == "a3") begin
+          return "00:00";
+        end
+        return phase ? "11:10" : "01:10";
+      end
+      default: return early || acted ? "1:00" : "0:00";
+    endcase
+  endfunction
+
+  function automatic string target_kind(string target);
+    if (target == "plane_health") begin
+      return "dispatch";
+    end
+    return target == "reach" ? "reach" : "counter";
+  endfunction
+
+  // Counter values that only the RTL shows, since the clears of these cases
+  // reach no port before the AXI reset clears the counters too. A netlist
+  // has no such names, so the peeks are built only with VOQD_RTL_PEEKS.
+  function automatic int counter_peek(string target);
+`ifdef VOQD_RTL_PEEKS
+    case (target)
+      "drop_count": return int'(dut.u_register_block.drop_count);
+      "cont_drop_count": return int'(dut.u_register_block.cont_drop_count);
+      "credit_error": return int'(dut.u_register_block.credit_error_count);
+      "req_error_count": return int'(dut.u_register_block.req_error_count);
+      default: return -1;
+    endcase
+`else
+    return -1;
+`endif
+  endfunction
+
+  // 1 where the target holds the written value in this cycle, or for a
+  // counter where its clear strobe is high outside axi_reset, and -1 where
+  // the peeks are left out
+  function automatic int target_holds(string target, bit [31:0] data, bit [3:0] strobe, int word);
+`ifdef VOQD_RTL_PEEKS
+    bit [63:0] entry;
+    bit [31:0] mask;
+    mask = strobe_mask(strobe);
+    case (target)
+      "plane_health": return int'(dut.u_register_block.plane_health == data[3:0]);
+      "reach": begin
+        entry = dut.u_reach_table.u_reach_memory.u_macro.memory[word / 2];
+        return int'(((word % 2 == 1 ? entry[63:32] : entry[31:0]) & mask) == (data & mask));
+      end
+      "drop_count": return int'(dut.u_register_block.clear_drop && !dut.u_register_block.axi_reset);
+      "cont_drop_count": return int'(dut.u_register_block.clear_cont_drop && !dut.u_register_block.axi_reset);
+      "credit_error": return int'(dut.u_register_block.clear_credit_error && !dut.u_register_block.axi_reset);
+      "req_error_count": return int'(dut.u_register_block.clear_req_error && !dut.u_register_block.axi_reset);
+      default: return -1;
+    endcase
+`else
+    return -1;
+`endif
+  endfunction
+
+  // The slave's taken write, high from its take edge until its commit
+  function automatic int write_pending();
+`ifdef VOQD_RTL_PEEKS
+    return int'(dut.write_execute === 1'b1);
+`else
+    return -1;
+`endif
+  endfunction
+
+  // A read of the target after the release: 1 for the written value, 0 for
+  // the reset value
+  function automatic string read_digit(string target, bit [31:0] data, bit [3:0] strobe, bit [31:0] value);
+    bit [31:0] mask;
+    mask = strobe_mask(strobe);
+    case (target)
+      "plane_health": return value[3:0] == data[3:0] ? "1" : (value[3:0] == 4'hf ? "0" : "?");
+      "reach": return (value & mask) == (data & mask) ? "1" : (value == 0 ? "0" : "?");
+      default: return value == 0 ? "0" : "?";
+    endcase
+  endfunction
+
+  function automatic int target_address(string target);
+    case (target)
+      "plane_health": return ADDR_PLANE_HEALTH;
+      "drop_count": return ADDR_DROP_COUNT;
+      "cont_drop_count": return ADDR_CONT_DROP_COUNT;
+      "credit_error": return ADDR_CREDIT_ERROR;
+      "req_error_count": return ADDR_REQ_ERROR_COUNT;
+      default: return ADDR_REACH;
+    endcase
+  endfunction
+
+  // Dispatch targets: the write, the reach of the destinations, the plane
+  // that takes the cell with the old value and the one with the written value
+  function automatic bit [31:0] dispatch_data(string target);
+    return 'hd;
+  endfunction
+
+  function automatic bit [3:0] dispatch_strobe(string target);
+    return 4'b0001;
+  endfunction
+
+  function automatic int dispatch_reach(string target);
+    return 'h6;
+  endfunction
+
+  function automatic int old_plane(string target);
+    return 1;
+  endfunction
+
+  function automatic int new_plane(string target);
+    return 2;
+  endfunction
+
+  // Destinations of case number 0 to 4, each in its own counter word
+  function automatic int first_dest(string target, int number);
+    return DISPATCH_FIRST_DEST + 16 * number;
+  endfunction
+
+  // Plane 2 holds three cells of every destination of the group, so that the
+  // other plane of each reach takes the cell whenever it is eligible
+  task automatic load_plane_two(string target);
+    transmitter[2].configure(64, 0, 100, 0);
+    for (int number = 0; number < RESET_WRITE_NUMBERS; number++) begin
+      for (int k = 0; k < 3; k++) begin
+        set_reach(first_dest(target, number) + 4 * k, 'h4);
+      end
+    end
+    for (int number = 0; number < RESET_WRITE_NUMBERS; number++) begin
+      for (int k = 0; k < 3; k++) begin
+        send(first_dest(target, number) + 4 * k, 2);
+        send(first_dest(target, number) + 4 * k, 1);
+      end
+    end
+    drain(200, "cells for plane 2");
+  endtask
+
+  // A count for the counter under test, after the AXI reset of the case before
+  task automatic raise_counter(string target);
+    case (target)
+      "drop_count": send(COUNT_DROP_DEST, 1);
+      "req_error_count": send(COUNT_DROP_DEST, 0);
+      "credit_error": begin
+        transmitter[3].forced_credit.push_back(3);
+        wait_forced_credits(3);
+      end
+      "cont_drop_count": begin
+        set_reach(COUNT_CONT_DEST, 'h1);
+        send(COUNT_CONT_DEST, 8);
+        wait_sent(20, "eight cells for plane 0");
+        axi_write(ADDR_PLANE_HEALTH, 'he);
+      end
+      default: ;
+    endcase
+    drain(100, {"a count for ", target});
+  endtask
+
+  // Cycles from a write queued in a cycle with axi_phase high to the edge
+  // that takes it
+  task automatic measure_take_latency();
+    axi_op op;
+    while (axi_phase !== 1'b1) begin
+      @(cycle_done);
+    end
+    op = master.queue_write(cycle, ADDR_PLANE_HEALTH, 0, 4'b0000);
+    wait_op(op);
+    reset_write_latency = op.address_cycle - op.issue_cycle;
+  endtask
+
+  task automatic reset_write_case(string target, bit phase, string take);
+    string kind;
+    string name;
+    string seen;
+    string fix_result;
+    string released_result;
+    string detail;
+    bit early;
+    bit held;
+    bit [31:0] data;
+    bit [3:0] strobe;
+    bit [31:0] value;
+    int number;
+    int word;
+    int t;
+    int take_cycle;
+    int dests[3];
+    int offers[3];
+    int before_count;
+    int count_now;
+    int pending;
+    int holds;
+    int shown;
+    axi_op op;
+
+    kind = target_kind(target);
+    name = {target, ".phase", pick(phase, "1", "0"), ".", take};
+    early = take == "before";
+    held = take == "a3" || take == "after" && !phase;
+    number = take == "a3" ? 4 : 2 * early + phase;
+    word = REACH_FIRST_WORD + number;
+    reset_write_cases++;
+
+    // Stimulus and the requests that observe it
+    case (kind)
+      "dispatch": begin
+        for (int k = 0; k < 3; k++) begin
+          dests[k] = first_dest(target, number) + 4 * k;
+          set_reach(dests[k], dispatch_reach(target));
+        end
+        data = dispatch_data(target);
+        strobe = dispatch_strobe(target);
+      end
+      "reach": begin
+        dests[0] = 4 * word + 1;
+        dests[1] = dests[0] + 1;
+        data = 32'h0002_0200;
+        strobe = 4'b0110;
+      end
+      default: begin
+        raise_counter(target);
+        data = 0;
+        strobe = 4'b1111;
+      end
+    endcase
+    wait_cycles(4);
+
+    // The assertion in cycle t, with axi_phase in t as the case asks, and
+    // the write queued so that the slave takes it at A1 (phase 1), A2
+    // (phase 0), A3 or the axi_clk edge before the assertion
+    t = cycle + 24;
+    if (phase_in(t) != phase) begin
+      t++;
+    end
+    case (take)
+      "before": take_cycle = t - 2 + !phase;
+      "a3": take_cycle = t + 2;
+      default: take_cycle = t + !phase;
+    endcase
+    clear_sent();
+    log_descriptors = 1;
+    if (kind == "dispatch") begin
+      for (int k = 0; k < 3; k++) begin
+        offers[k] = t - 4 + k;
+        offer_at(dests[k], 1, offers[k]);
+      end
+    end else if (kind == "reach") begin
+      for (int k = 0; k < 2; k++) begin
+        offers[k] = t + 1 + k;
+        offer_at(dests[k], 1, offers[k]);
+      end
+    end
+    while (cycle < take_cycle - reset_write_latency) begin
+      @(cycle_done);
+    end
+    op = master.queue_write(cycle, target_address(target) + (kind == "reach" ? 4 * word : 0), data, strobe);
+    while (cycle < t - 1) begin
+      @(cycle_done);
+    end
+    if (take == "after") begin
+      @(posedge clk);
+      #0.05;
+      case_expect(axi_awready === 1'b1 && axi_wready === 1'b1,
+                  "awready and wready were not high after the edge before the assertion");
+    end else if (take == "a3") begin
+      @(posedge clk);
+      #0.05;
+      case_expect(axi_awready === 1'b0 && axi_wready === 1'b0,
+                  "awready and wready were already high after the edge before the assertion");
+    end
+    request_axi_reset(0);
+    case_expect(axi_assert_cycle == t, $sformatf("axi_rst_n fell in cycle %0d, not %0d", axi_assert_cycle, t));
+    case_expect((axi_phase === 1'b1) == phase, $sformatf("axi_phase was %b in cycle %0d", axi_phase, t));
+    before_count = counter_peek(target);
+
+    // A master on axi_clk keeps its valids until the next axi_clk edge,
+    // which is A2 with axi_phase 0 in cycle t, and A3 after A1 with
+    // axi_phase 1. The bench's master drops them after the first cycle of a
+    // reset, so the case holds them here.
+    @(cycle_done);
+    if (held) begin
+      axi_awvalid = 1;
+      axi_wvalid = 1;
+    end
+    @(cycle_done);
+    if (take == "a3") begin
+      axi_awvalid = 1;
+      axi_wvalid = 1;
+    end
+    @(cycle_done);
+    count_now = counter_peek(target);
+    pending = write_pending();
+    if (pending >= 0) begin
+      case_expect(pending == held, $sformatf("the slave %s a write in cycle %0d", pick(pending == 1, "held", "held no"), t + 3));
+    end
+    while (cycle < t + RESET_WRITE_HOLD) begin
+      @(cycle_done);
+    end
+
+    // From the release until req_ready rises the target must not take the
+    // written value, then a read must return its reset value
+    request_axi_reset(1);
+    shown = 0;
+    holds = -1;
+    while (req_ready !== 1'b1) begin
+      if (cycle - axi_release_cycle > 400) begin
+        bench_fail($sformatf("cycle %0d: req_ready did not rise within 400 cycles (AXI reset of %s)", cycle, name));
+      end
+      holds = target_holds(target, data, strobe, word);
+      if (holds == 1) begin
+        shown++;
+      end
+      @(cycle_done);
+    end
+    log_descriptors = 0;
+    if (early) begin
+      case_expect(op.address_cycle == take_cycle,
+                  $sformatf("the write was taken at the edge ending cycle %0d, not %0d", op.address_cycle, take_cycle));
+    end else begin
+      case_expect(op.aborted && op.address_cycle == NEVER, "the master saw the write taken");
+    end
+    reads_judged_by_test = 1;
+    axi_read(target_address(target) + (kind == "reach" ? 4 * word : 0), value);
+    reads_judged_by_test = 0;
+
+    // What the case shows
+    seen = "";
+    detail = "";
+    case (kind)
+      "dispatch": begin
+        for (int k = 0; k < 3; k++) begin
+          case_expect(taken_in(dests[k], offers[k]) == offers[k],
+                      $sformatf("the pass to %0d was taken in cycle %0d, not %0d", dests[k], taken_in(dests[k], offers[k]), offers[k]));
+          seen = {seen, cells_on(dests[k], new_plane(target)) == 1 ? "1" : (cells_on(dests[k], old_plane(target)) == 1 ? "0" : "?")};
+          detail = {detail, pick(k == 0, "", ", "), pick(sent_for(dests[k]) == 1, $sformatf("%0d", sent_plane_of(dests[k])), "none")};
+        end
+        detail = $sformatf("passes with cycle 6 in cycles %0d to %0d placed their cell on planes %s (%0d with the old value, %0d with the written one)",
+                           t + 2, t + 4, detail, old_plane(target), new_plane(target));
+      end
+      "reach": begin
+        for (int k = 0; k < 2; k++) begin
+          case_expect(taken_in(dests[k], offers[k]) == offers[k],
+                      $sformatf("the request to %0d was taken in cycle %0d, not %0d", dests[k], taken_in(dests[k], offers[k]), offers[k]));
+          seen = {seen, cells_on(dests[k], 1) == 1 && sent_for(dests[k]) == 1 ? "1" : (sent_for(dests[k]) == 0 ? "0" : "?")};
+        end
+        detail = $sformatf("requests to %0d and %0d taken in cycles %0d and %0d sent %0d and %0d cells on plane 1 (none with the old entry)",
+                           dests[0], dests[1], offers[0], offers[1], cells_on(dests[0], 1), cells_on(dests[1], 1));
+      end
+      default: begin
+        if (before_count < 0) begin
+          seen = "-";
+          detail = "the counter peeks are left out of this build";
+        end else begin
+          case_expect(before_count != 0, $sformatf("%s was 0 in cycle %0d, so a clear cannot show", target, t));
+          seen = count_now == 0 ? "1" : (count_now == before_count ? "0" : "?");
+          detail = $sformatf("%s held 'h%0h in cycle %0d and 'h%0h in cycle %0d", target, before_count, t, count_now, t + 3);
+        end
+      end
+    endcase
+    seen = {seen, ":", holds < 0 ? "-" : (shown > 0 ? "1" : "0"), read_digit(target, data, strobe, value)};
+    detail = $sformatf("%s; after the release in cycle %0d %s, and a read when req_ready rose in cycle %0d returned 'h%0h",
+                       detail, axi_release_cycle,
+                       holds < 0 ? "the target was not watched" : $sformatf("the target showed the write in %0d cycles", shown),
+                       cycle, value);
+    fix_result = reset_write_expect(kind, take, phase, 0);
+    released_result = reset_write_expect(kind, take, phase, 1);
+    case_report(name, detail, seen, fix_result, released_result);
+  endtask
+
+  // A result matches where every digit observed is the expected one
+  function automatic bit results_match(string seen, string expected);
+    if (seen.len() != expected.len()) begin
+      return 0;
+    end
+    for (int i = 0; i < seen.len(); i++) begin
+      if (seen[i] != "-" && seen[i] != expected[i]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic bit observed(string seen);
+    for (int i = 0; i < seen.len(); i++) begin
+      if (seen[i] != "-" && seen[i] != ":") begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic void case_report(string name, string detail, string seen, string fix_result, string released_result);
+    if (case_misses.size() > 0) begin
+      reset_write_failed.push_back(name);
+      $display("CASE FAIL %s: the case did not run as planned: %s", name, string_list(case_misses));
+      case_misses.delete();
+    end else if (!observed(seen)) begin
+      $display("case %s: not observed, %s", name, detail);
+    end else if (results_match(seen, fix_result)) begin
+      $display("case %s: passed: %s: seen as %s, as the fix gives%s", name, detail, seen, pick(fix_result == released_result, " and the released RTL too", ""));
+    end else begin
+      reset_write_failed.push_back(name);
+      $display("CASE FAIL %s: %s: seen as %s (a digit an observation, 1 where the write showed), where the fix gives %s and releases 1.2 and 1.5 give %s%s",
+               name, detail, seen, fix_result, released_result, pick(results_match(seen, released_result), ", as released", ""));
+    end
+  endfunction
+
+  // A core reset after the cases that watch the dispatch, after which the
+  // scoreboard and model judge again
+  task automatic dispatch_resync(string what);
+    request_core_reset(0);
+    wait_cycles(8);
+    request_core_reset(1);
+    wait_ready(600, what);
+    transmitter[2].configure(64, 100, 100, 0);
+    wait_cycles(10);
+    board.check_from = POWER_UP_CYCLES;
+  endtask
+
+  task automatic reset_write_group(string target);
+    string kind;
+    kind = target_kind(target);
+    if (kind == "dispatch") begin
+      load_plane_two(target);
+    end
+    if (kind != "counter") begin
+      board.check_from = JUDGE_NEVER;
+    end
+    for (int early = 0; early < 2; early++) begin
+      for (int phase = 1; phase >= 0; phase--) begin
+        reset_write_case(target, phase, early ? "before" : "after");
+      end
+    end
+    reset_write_case(target, 1, "a3");
+    if (kind != "counter") begin
+      dispatch_resync({"core reset after the ", target, " cases"});
+    end
+  endtask
+
+  // A read and a write of one address taken at the same axi_clk edge T. A
+  // register read returns the old value, since the slave takes its data at
+  // T + 2, the write's commit edge. A reach read gets the read port at
+  // T + 2 where no first pass holds the slot and returns the old word, as
+  // the write lands at that edge. Where a request taken at T + 1 holds the
+  // slot, the read waits and returns the new word. Releases 1.0 to 1.5
+  // wrote the reach word at T + 1, so that their read returned the new word
+  // in both. A read taken after the master saw axi_bvalid returns the new
+  // word. Each case gives one digit, 1 where the read returned the new value.
+  localparam int SAME_EDGE_WORD = 120;
+  localparam int SAME_EDGE_FIRST_WORD = 100;
+
+  function automatic bit request_taken_in(int first_cycle, int last_cycle);
+    foreach (taken_cycle[i]) begin
+      if (taken_cycle[i] >= first_cycle && taken_cycle[i] <= last_cycle) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic same_edge_case(string name, int address, bit [31:0] old_value, bit [31:0] new_value, bit busy,
+                                string fix_result, string released_result);
+    axi_op write_op;
+    axi_op read_op;
+    string seen;
+    string detail;
+    int edge_cycle;
+    int port_cycle;
+
+    reset_write_cases++;
+    axi_write(address, old_value);
+    clear_sent();
+    log_descriptors = 1;
+    if (busy) begin
+      traffic_mode = TRAFFIC_UNIFORM;
+      traffic_low = 4 * SAME_EDGE_FIRST_WORD;
+      traffic_high = 4 * SAME_EDGE_FIRST_WORD + 63;
+      traffic_cells_low = 1;
+      traffic_cells_high = 1;
+      traffic_gap_percent = 0;
+      traffic_on = 1;
+      wait_cycles(12);
+    end
+    while (axi_phase !== 1'b1) begin
+      @(cycle_done);
+    end
+    reads_judged_by_test = 1;
+    write_op = master.queue_write(cycle, address, new_value);
+    read_op = master.queue_read(cycle, address);
+    wait_op(write_op);
+    wait_op(read_op);
+    reads_judged_by_test = 0;
+    if (busy) begin
+      drain(200, name);
+    end
+    log_descriptors = 0;
+
+    edge_cycle = read_op.address_cycle;
+    port_cycle = board.model().reach_read_port_cycle;
+    case_expect(write_op.address_cycle == edge_cycle,
+                $sformatf("the write was taken at the edge ending cycle %0d and the read at the one ending %0d", write_op.address_cycle, edge_cycle));
+    if (address_is_reach(address)) begin
+      case_expect(busy ? port_cycle > edge_cycle + 2 : port_cycle == edge_cycle + 2,
+                  $sformatf("the read had the read port in cycle %0d, where it should %s", port_cycle,
+                            busy ? "have waited for the slot" : $sformatf("have had it in cycle %0d", edge_cycle + 2)));
+      case_expect(busy == request_taken_in(edge_cycle + 1, edge_cycle + 1),
+                  $sformatf("a request was %staken in cycle %0d", pick(busy, "not ", ""), edge_cycle + 1));
+    end
+    seen = read_op.read_data == new_value ? "1" : (read_op.read_data == old_value ? "0" : "?");
+    detail = $sformatf("a write of 'h%0h over 'h%0h and a read of 0x%03h both taken at the edge ending cycle %0d, the read returned 'h%0h",
+                       new_value, old_value, address, edge_cycle, read_op.read_data);
+    if (address_is_reach(address)) begin
+      detail = $sformatf("%s after it had the read port in cycle %0d%s", detail, port_cycle, pick(busy, " behind the requests", ""));
+    end
+    case_report(name, detail, seen, fix_result, released_result);
+  endtask
+
+  // A read taken after the master saw the write's axi_bvalid
+  task automatic read_after_response_case(string name, int address, bit [31:0] new_value);
+    axi_op write_op;
+    axi_op read_op;
+    string seen;
+
+    reset_write_cases++;
+    write_op = master.queue_write(cycle, address, new_value);
+    wait_op(write_op);
+    reads_judged_by_test = 1;
+    read_op = master.queue_read(cycle, address);
+    wait_op(read_op);
+    reads_judged_by_test = 0;
+    case_expect(read_op.address_cycle > write_op.done_cycle,
+                $sformatf("the read was taken in cycle %0d, before the response in cycle %0d", read_op.address_cycle, write_op.done_cycle));
+    seen = read_op.read_data == new_value ? "1" : "0";
+    case_report(name, $sformatf("a read of 0x%03h taken in cycle %0d, after the write's response in cycle %0d, returned 'h%0h",
+                                address, read_op.address_cycle, write_op.done_cycle, read_op.read_data), seen, "1", "1");
+  endtask
+
+  task automatic same_edge_group();
+    set_reach_words(SAME_EDGE_FIRST_WORD, SAME_EDGE_FIRST_WORD + 15, 32'h0f0f0f0f);
+    same_edge_case("reach_read_write.idle", ADDR_REACH + 4 * SAME_EDGE_WORD, 32'h11111111, 32'h22222222, 0, "0", "1");
+    same_edge_case("reach_read_write.busy", ADDR_REACH + 4 * SAME_EDGE_WORD, 32'h33333333, 32'h44444444, 1, "1", "1");
+    read_after_response_case("reach_read_write.after_bvalid", ADDR_REACH + 4 * SAME_EDGE_WORD, 32'h55555555);
+    same_edge_case("health_read_write.idle", ADDR_PLANE_HEALTH, 'hf, 'hb, 0, "0", "0");
+    axi_write(ADDR_PLANE_HEALTH, 'hf);
+  endtask
+
+  task automatic test_axi_reset_write();
+    string targets[$] = '{"plane_health", "reach", "drop_count", "cont_drop_count", "credit_error", "req_error_count"};
+    $display("axi_reset_write: writes on offer when axi_rst_n falls, with axi_phase 0 and 1 before A1, to PLANE_HEALTH, a reach word and the four counters, writes taken at the axi_clk edge before and at A3, and reads taken with a write of the same address");
+    reset_write_failed.delete();
+    reset_write_cases = 0;
+    start_up();
+    measure_take_latency();
+    foreach (targets[i]) begin
+      reset_write_group(targets[i]);
+    end
+    same_edge_group();
+    if (reset_write_failed.size() > 0) begin
+      bench_fail($sformatf("axi_reset_write: %0d of %0d cases differ from the fix: %s", reset_write_failed.size(), reset_write_cases,
+                           string_list(reset_write_failed)));
+      return;
+    end
+    $display("check: axi_reset_write: %0d cases, no write taken after the assertion acted, every write taken before it did, and each read taken with a write returned the value the fix gives", reset_write_cases);
+    board.check_sequences("axi_reset_write");
+    read_registers("axi_reset_write");
+  endtask
+
+  function automatic int sent_plane_of(int dest);
+    foreach (sent_dest[i]) begin
+      if (sent_dest[i] == dest) begin
+        return sent_plane[i];
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic string pick(bit condition, string yes, string no);
+    if (condition) begin
+      return yes;
+    end
+    return no;
+  endfunction
+
+  function automatic string string_list(string values[$]);
+    string text;
+    text = "";
+    foreach (values[i]) begin
+      text = {text, pick(i == 0, "", ", "), values[i]};
+    end
+    return text;
+  endfunction
+
   initial begin : test_sequence
     rst_n = 1;
     axi_rst_n = 1;
@@ -3513,12 +4176,13 @@
         if (i > 0) begin
           restart();
         end
-        max_cycles = cycle + (names[i] == "backlog_limit" ? 20000 : 9000);
+        max_cycles = cycle + (names[i] == "backlog_limit" || names[i] == "axi_reset_write" ? 20000 : 9000);
         case (names[i])
           "workload": test_workload();
           "random": test_random();
           "core_reset": test_core_reset();
           "axi_reset": test_axi_reset();
+          "axi_reset_write": test_axi_reset_write();
           "reset_edges": test_reset_edges();
           "axi_traffic": test_axi_traffic();
           "errors": test_errors();
