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
@@ -1231,8 +1231,12 @@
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
@@ -3385,11 +3385,12 @@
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
@@ -3421,6 +3422,407 @@
     read_registers("reach_hold");
   endtask
 
+  // Test: AXI4-Lite writes on offer when axi_rst_n falls (ECO 4). A1 is the
+  // first clk edge that samples the assertion, in the cycle we call t. The
+  // slave takes a write on offer at A1 when axi_phase is 1 in cycle t and at
+  // A2 when it is 0, both with the ports already closed. Such a write must
+  // never act, and a write taken at the axi_clk edge before the assertion
+  // (t - 2 or t - 1) must always act. Releases 1.2 and 1.5 commit a register
+  // write taken at A1 at A3, the edge at which axi_reset rises, and write a
+  // reach word taken at A1 at A2 and one taken at A2 at A3.
+  //
+  // Each case is judged against both designs, and a case whose observation
+  // differs from the fix fails by name. The scoreboard and model stand aside
+  // through the cases that watch the dispatch, since on the released RTL
+  // they would stop the run at the first difference, and a core reset after
+  // each such group brings them back in step.
+  localparam int RESET_WRITE_HOLD = 12;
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
+  // as released/fix. P is axi_phase in cycle t.
+  //
+  //   target   observation                               after, P 1  after, P 0  before
+  //   health   passes with cycle 6 in t + 2 to t + 4     010/000     000/000     110/110
+  //   reach    requests taken in t + 1 and t + 2         11/00       01/00       11/11
+  //   counter  peek in t + 3, a cycle before its reset   1/0         0/0         1/1
+  function automatic string reset_write_expect(string kind, bit early, bit phase, bit released);
+    case (kind)
+      "dispatch": return early ? "110" : (released && phase ? "010" : "000");
+      "reach": return early ? "11" : (!released ? "00" : (phase ? "11" : "01"));
+      default: return early || released && phase ? "1" : "0";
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
+  // Destinations of case number 0 to 3, each in its own counter word
+  function automatic int first_dest(string target, int number);
+    return DISPATCH_FIRST_DEST + 16 * number;
+  endfunction
+
+  // Plane 2 holds three cells of every destination of the group, so that the
+  // other plane of each reach takes the cell whenever it is eligible
+  task automatic load_plane_two(string target);
+    transmitter[2].configure(64, 0, 100, 0);
+    for (int number = 0; number < 4; number++) begin
+      for (int k = 0; k < 3; k++) begin
+        set_reach(first_dest(target, number) + 4 * k, 'h4);
+      end
+    end
+    for (int number = 0; number < 4; number++) begin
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
+  task automatic reset_write_case(string target, bit phase, bit early);
+    string kind;
+    string name;
+    string seen;
+    string fix_result;
+    string released_result;
+    string detail;
+    bit [31:0] data;
+    bit [3:0] strobe;
+    int number;
+    int t;
+    int take;
+    int dests[3];
+    int offers[3];
+    int before_count;
+    int count_now;
+    axi_op op;
+
+    kind = target_kind(target);
+    name = {target, ".phase", pick(phase, "1", "0"), ".", pick(early, "before", "after")};
+    number = 2 * early + phase;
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
+        dests[0] = 4 * (REACH_FIRST_WORD + number) + 1;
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
+    // (phase 0) or the axi_clk edge before the assertion
+    t = cycle + 24;
+    if (phase_in(t) != phase) begin
+      t++;
+    end
+    take = early ? t - 2 + !phase : t + !phase;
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
+    while (cycle < take - reset_write_latency) begin
+      @(cycle_done);
+    end
+    op = master.queue_write(cycle, target_address(target) + (kind == "reach" ? 4 * (REACH_FIRST_WORD + number) : 0),
+                            data, strobe);
+    while (cycle < t - 1) begin
+      @(cycle_done);
+    end
+    if (!early) begin
+      @(posedge clk);
+      #0.05;
+      case_expect(axi_awready === 1'b1 && axi_wready === 1'b1,
+                  "awready and wready were not high after the edge before the assertion");
+    end
+    request_axi_reset(0);
+    case_expect(axi_assert_cycle == t, $sformatf("axi_rst_n fell in cycle %0d, not %0d", axi_assert_cycle, t));
+    case_expect((axi_phase === 1'b1) == phase, $sformatf("axi_phase was %b in cycle %0d", axi_phase, t));
+    before_count = counter_peek(target);
+
+    // A master on axi_clk keeps its valids until the next axi_clk edge,
+    // which with axi_phase 0 in cycle t is A2. The bench's master drops them
+    // after the first cycle of a reset, so the case holds them here.
+    @(cycle_done);
+    if (!early && !phase) begin
+      axi_awvalid = 1;
+      axi_wvalid = 1;
+    end
+    wait_cycles(2);
+    count_now = counter_peek(target);
+    while (cycle < t + RESET_WRITE_HOLD) begin
+      @(cycle_done);
+    end
+    request_axi_reset(1);
+    wait_ready(400, {"AXI reset of ", name});
+    log_descriptors = 0;
+    if (early) begin
+      case_expect(op.address_cycle == take,
+                  $sformatf("the write was taken at the edge ending cycle %0d, not %0d", op.address_cycle, take));
+    end else begin
+      case_expect(op.aborted && op.address_cycle == NEVER, "the master saw the write taken");
+    end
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
+    fix_result = reset_write_expect(kind, early, phase, 0);
+    released_result = reset_write_expect(kind, early, phase, 1);
+    if (case_misses.size() > 0) begin
+      reset_write_failed.push_back(name);
+      $display("CASE FAIL %s: the case did not run as planned: %s", name, string_list(case_misses));
+      case_misses.delete();
+    end else if (seen == "-") begin
+      $display("case %s: not observed, %s", name, detail);
+    end else if (seen == fix_result) begin
+      $display("case %s: passed: %s, as the fix gives%s", name, detail, pick(fix_result == released_result, " and the released RTL too", ""));
+    end else begin
+      reset_write_failed.push_back(name);
+      $display("CASE FAIL %s: %s: the write acted as %s (a digit an observation), where the fix gives %s and releases 1.2 and 1.5 give %s%s",
+               name, detail, seen, fix_result, released_result, pick(seen == released_result, ", so this is V-1 as released", ""));
+    end
+  endtask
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
+        reset_write_case(target, phase, early);
+      end
+    end
+    if (kind != "counter") begin
+      dispatch_resync({"core reset after the ", target, " cases"});
+    end
+  endtask
+
+  task automatic test_axi_reset_write();
+    string targets[$] = '{"plane_health", "reach", "drop_count", "cont_drop_count", "credit_error", "req_error_count"};
+    $display("axi_reset_write: writes on offer when axi_rst_n falls, with axi_phase 0 and 1 before A1, to PLANE_HEALTH, a reach word and the four counters, and writes taken at the axi_clk edge before");
+    reset_write_failed.delete();
+    reset_write_cases = 0;
+    start_up();
+    measure_take_latency();
+    foreach (targets[i]) begin
+      reset_write_group(targets[i]);
+    end
+    if (reset_write_failed.size() > 0) begin
+      bench_fail($sformatf("axi_reset_write: %0d of %0d cases differ from the fix: %s", reset_write_failed.size(), reset_write_cases,
+                           string_list(reset_write_failed)));
+      return;
+    end
+    $display("check: axi_reset_write: %0d cases, no write taken after the assertion acted and every write taken before it did", reset_write_cases);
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
@@ -3513,12 +3915,13 @@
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
