// Lockstep bench: the low-power plane_slice against the released partition
// (released_plane_slice), both driven with the same constrained-random
// stimulus in the top's protocol. Every output port of the two is compared
// at every falling clock edge from the release of the first reset on, and
// the bench fails at the first cycle that differs or when a stimulus case
// it must reach was never reached.
//
// Plusargs: +seed=N, +cycles=N, +compare_after_sweep (start comparing only
// at the first rise of desc_active, for runs from a random start state),
// +netlist (holds scan_en low, because a netlist's inferred clock gates load
// every register while it is high), +skip_scan_out (for a netlist whose scan
// chains are stitched), +hot_word=W, +expect_parity, and two modes that go
// beyond what the top drives: +sweep_lookups (lookups during every sweep but
// the first) and +scan_toggle (random scan_en and test_mode). Both partitions
// and the bench take the window depth from voqd_config_pkg, so a run at
// another depth swaps that file. A netlist's file list defines
// LOCKSTEP_NETLIST, which leaves out the counts read inside the partition.
module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRACE = 24;
  localparam int ASSIGN_DELAY = 7;
  localparam int DESTINATIONS = 512;
  localparam int BACKLOG_CAP = 30000;
  localparam int FWD_DEPTH = voqd_config_pkg::FWD_DEPTH;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        lookup_valid = 1'b0;
  logic [8:0]  lookup_dest = '0;
  logic [1:0]  assign_count = '0;
  logic [8:0]  assign_dest = '0;
  logic [7:0]  assign_tag = '0;
  logic [15:0] assign_seq = '0;
  logic        dep_valid = 1'b0;
  logic [8:0]  dep_dest = '0;
  logic [1:0]  credit_in = '0;

  logic [3:0]  lp_scan_out, rel_scan_out;
  logic [14:0] lp_backlog_count, rel_backlog_count;
  logic        lp_backlog_parity, rel_backlog_parity;
  logic [1:0]  lp_credit_out, rel_credit_out;
  logic [1:0]  lp_desc_valid, rel_desc_valid;
  logic [65:0] lp_desc_data, rel_desc_data;
  logic        lp_desc_active, rel_desc_active;

  always #0.625 clk = ~clk;

  plane_slice u_low_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (lp_scan_out),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (lp_backlog_count),
    .backlog_parity (lp_backlog_parity),
    .assign_count   (assign_count),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq),
    .credit_out     (lp_credit_out),
    .desc_valid     (lp_desc_valid),
    .desc_data      (lp_desc_data),
    .desc_active    (lp_desc_active),
    .dep_valid      (dep_valid),
    .dep_dest       (dep_dest),
    .credit_in      (credit_in)
  );

  released_plane_slice u_released (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (rel_scan_out),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (rel_backlog_count),
    .backlog_parity (rel_backlog_parity),
    .assign_count   (assign_count),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq),
    .credit_out     (rel_credit_out),
    .desc_valid     (rel_desc_valid),
    .desc_data      (rel_desc_data),
    .desc_active    (rel_desc_active),
    .dep_valid      (dep_valid),
    .dep_dest       (dep_dest),
    .credit_in      (credit_in)
  );

  // Random numbers
  // A generator of the bench's own keeps a seed's stimulus the same in every
  // simulator and under +verilator+rand+reset.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return next_random() % 100 < percent;
  endfunction

  // Run settings
  int unsigned seed = 1;
  int unsigned cycles = 20000;
  bit compare_after_sweep = 1'b0;
  bit skip_scan_out = 1'b0;
  bit expect_parity = 1'b0;
  bit fixed_word = 1'b0;
  bit sweep_lookups = 1'b0;
  bit scan_toggle = 1'b0;

  // Phase settings, drawn anew every phase
  int unsigned phase_left = 0;
  int unsigned lookup_burst_max = 1;
  int unsigned lookup_gap_max = 0;
  int unsigned lookup_gap_percent = 0;
  int unsigned dest_mode = 0;
  int unsigned hot_word = 0;
  int unsigned hot_words = 1;
  int unsigned weight_zero = 25;
  int unsigned weight_two = 40;
  int unsigned dep_mode = 0;
  int unsigned dep_gap_max = 1;
  int unsigned credit_percent = 50;
  int unsigned reset_rate = 0;

  // Stimulus state
  int unsigned lookup_left = 0;
  int unsigned lookup_idle = 0;
  int unsigned dep_idle = 0;
  int unsigned dep_since = 1000;
  int unsigned dep_run = 0;
  int unsigned reset_hold = 0;
  int unsigned sweep_reset_at = 0;
  bit          sweep_reset_pending = 1'b0;
  bit          pass_lookup [ASSIGN_DELAY];
  logic [8:0]  pass_dest [ASSIGN_DELAY];
  logic [8:0]  last_dest = '0;
  logic [8:0]  last_dep_dest = '0;
  int unsigned outstanding [DESTINATIONS];
  int unsigned outstanding_total = 0;
  logic [15:0] sequence_number = '0;

  // Compare state
  longint unsigned cycle = 0;
  bit          first_reset_seen = 1'b0;
  bit          comparing = 1'b0;
  int unsigned mismatches = 0;
  longint unsigned compared = 0;
  typedef struct {
    longint unsigned cycle;
    logic            rst_n;
    logic            lookup_valid;
    logic [8:0]      lookup_dest;
    logic [1:0]      assign_count;
    logic [8:0]      assign_dest;
    logic            dep_valid;
    logic [8:0]      dep_dest;
    logic [1:0]      credit_in;
  } trace_entry;
  trace_entry  trace [TRACE];

  // Coverage of the stimulus
  int unsigned enqueue_distance [1:FWD_DEPTH];
  int unsigned departure_distance [1:2];
  int unsigned lookups = 0;
  int unsigned assigned [3];
  int unsigned departures = 0;
  int unsigned departure_runs = 0;
  int unsigned single_gaps = 0;
  int unsigned long_gaps = 0;
  int unsigned credits = 0;
  int unsigned resets_in_traffic = 0;
  int unsigned resets_in_gap = 0;
  int unsigned resets_in_sweep = 0;
  int unsigned lookup_bursts = 0;
  int unsigned lookup_gaps = 0;
  longint unsigned parity_rise = 0;
  int unsigned sweep_reads = 0;
  int unsigned slot_reuse = 0;
  bit          first_sweep_done = 1'b0;

  initial begin
    for (int i = 0; i < ASSIGN_DELAY; i++) begin
      pass_lookup[i] = 1'b0;
      pass_dest[i] = '0;
    end
    for (int i = 0; i < DESTINATIONS; i++) begin
      outstanding[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      assigned[i] = 0;
    end
    for (int d = 1; d <= FWD_DEPTH; d++) begin
      enqueue_distance[d] = 0;
    end
    departure_distance[1] = 0;
    departure_distance[2] = 0;
    for (int i = 0; i < TRACE; i++) begin
      trace[i] = '{0, 1'b0, 1'b0, '0, '0, '0, 1'b0, '0, '0};
    end

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    compare_after_sweep = $test$plusargs("compare_after_sweep");
    skip_scan_out = $test$plusargs("skip_scan_out");
    expect_parity = $test$plusargs("expect_parity");
    sweep_lookups = $test$plusargs("sweep_lookups");
    scan_toggle = $test$plusargs("scan_toggle") && !$test$plusargs("netlist");
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int i = 0; i < 8; i++) begin
      void'(next_random());
    end
    fixed_word = $value$plusargs("hot_word=%d", hot_word);
    $display("lockstep: seed %0d, %0d cycles, window depth %0d", seed, cycles, FWD_DEPTH);
    if (u_released.FWD_DEPTH != FWD_DEPTH) begin
      $display("LOCKSTEP FAIL: the released partition has depth %0d", u_released.FWD_DEPTH);
      $fatal(1);
    end
`ifndef LOCKSTEP_NETLIST
    if (u_low_power.FWD_DEPTH != FWD_DEPTH) begin
      $display("LOCKSTEP FAIL: the low-power partition has depth %0d", u_low_power.FWD_DEPTH);
      $fatal(1);
    end
`endif
    if (compare_after_sweep) begin
      $display("lockstep: compare from the end of the first sweep");
    end
    if (skip_scan_out) begin
      $display("lockstep: scan_out not compared");
    end
    if (sweep_lookups) begin
      $display("lockstep: lookups also during sweeps");
    end
    if (scan_toggle) begin
      $display("lockstep: scan_en and test_mode random");
    end
  end

  // Phases
  task automatic new_phase();
    phase_left = pick(150, 1500);
    case (pick(0, 3))
      0: begin lookup_burst_max = 1000; lookup_gap_max = 0; lookup_gap_percent = 0; end
      1: begin lookup_burst_max = 40; lookup_gap_max = 3; lookup_gap_percent = 60; end
      2: begin lookup_burst_max = 12; lookup_gap_max = 20; lookup_gap_percent = 80; end
      default: begin lookup_burst_max = 3; lookup_gap_max = 9; lookup_gap_percent = 100; end
    endcase
    dest_mode = pick(0, 5);
    if (!fixed_word) begin
      hot_word = pick(0, 127);
    end
    hot_words = pick(1, 3);
    weight_zero = pick(5, 50);
    weight_two = pick(10, 70);
    dep_mode = pick(0, 4);
    dep_gap_max = pick(2, 16);
    credit_percent = pick(0, 90);
    reset_rate = chance(50) ? 0 : pick(2, 10);
  endtask

  // Destinations: one to three hot counter words, so that passes meet at
  // every window distance, mixed with the whole range
  function automatic logic [8:0] new_dest();
    logic [6:0] word;
    case (dest_mode)
      0: return 9'(next_random());
      1: return {7'(hot_word), 2'(next_random())};
      2: return chance(50) ? last_dest : {7'(hot_word + pick(0, hot_words - 1)), 2'(next_random())};
      3: begin
        word = chance(70) ? 7'(hot_word + pick(0, hot_words - 1)) : 7'(next_random());
        return {word, 2'(next_random())};
      end
      4: return {7'(hot_word + pick(0, 1)), 2'(pick(0, 1))};
      default: return chance(85) ? {last_dest[8:2], 2'(next_random())} : 9'(next_random());
    endcase
  endfunction

  function automatic logic [8:0] departure_dest();
    int start;
    if (outstanding[last_dep_dest] != 0 && chance(40)) begin
      return last_dep_dest;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (outstanding[{last_dep_dest[8:2], 2'(lane)}] != 0 && chance(60)) begin
        return {last_dep_dest[8:2], 2'(lane)};
      end
    end
    start = pick(0, DESTINATIONS - 1);
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (outstanding[(start + i) % DESTINATIONS] != 0) begin
        return 9'((start + i) % DESTINATIONS);
      end
    end
    return '0;
  endfunction

  // Departure pattern: every cycle, every other cycle, short gaps, long gaps
  function automatic bit departure_slot();
    if (dep_idle != 0) begin
      dep_idle--;
      return 1'b0;
    end
    case (dep_mode)
      0: dep_idle = 0;
      1: dep_idle = 1;
      2: dep_idle = chance(70) ? 0 : 1;
      3: dep_idle = pick(1, dep_gap_max);
      default: dep_idle = chance(50) ? 0 : pick(2, dep_gap_max);
    endcase
    return 1'b1;
  endfunction

  // Stimulus for the next cycle, following the top and the transmitter
  task automatic drive();
    bit lookup_now;
    bit pass_now;
    logic [8:0] dest_now;
    bit dep_now;
    bit in_gap;

    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    // Core reset: held for one to eight cycles, some again during the sweep.
    // A departure gap is a cycle without a departure shortly after one.
    in_gap = dep_idle != 0 && dep_since < 20;
    if (reset_hold != 0) begin
      reset_hold--;
      rst_n = reset_hold == 0;
    end else if (cycle > 8 && rst_n) begin
      if (sweep_reset_pending && u_released.sweep_running && cycle >= sweep_reset_at) begin
        sweep_reset_pending = 1'b0;
        reset_hold = pick(1, 8);
        rst_n = 1'b0;
        resets_in_sweep++;
      end else if (rel_desc_active && (next_random() % 10000 < reset_rate
                                       || resets_in_gap == 0 && cycle > 3000 && in_gap)) begin
        reset_hold = pick(1, 8);
        rst_n = 1'b0;
        if (in_gap) begin
          resets_in_gap++;
        end
        if (lookup_left != 0 || dep_since < 2) begin
          resets_in_traffic++;
        end
        if (chance(40) || resets_in_sweep == 0) begin
          sweep_reset_pending = 1'b1;
          sweep_reset_at = cycle + reset_hold + pick(2, 127);
        end
      end
    end

    // Lookups in bursts and gaps. The top looks up only while the plane is
    // active, and a pass in flight still looks up as a reset starts.
    if (lookup_left == 0 && lookup_idle == 0) begin
      lookup_left = pick(1, lookup_burst_max);
      lookup_idle = chance(lookup_gap_percent) ? pick(1, lookup_gap_max) : 0;
      if (lookup_left >= 8) begin
        lookup_bursts++;
      end
      if (lookup_idle >= 4) begin
        lookup_gaps++;
      end
    end
    if (lookup_left != 0) begin
      lookup_left--;
      pass_now = 1'b1;
    end else begin
      lookup_idle--;
      pass_now = 1'b0;
    end
    dest_now = new_dest();
    lookup_now = pass_now && (rel_desc_active || sweep_lookups && first_sweep_done);
    lookup_valid = lookup_now;
    lookup_dest = lookup_now || chance(50) ? dest_now : 9'(next_random());
    if (lookup_now) begin
      last_dest = dest_now;
      lookups++;
    end

    // Assignment of the pass that looked up seven cycles ago
    if (pass_lookup[ASSIGN_DELAY-1]) begin
      logic [8:0] dest;
      dest = pass_dest[ASSIGN_DELAY-1];
      if (chance(weight_zero) || outstanding[dest] > BACKLOG_CAP) begin
        assign_count = 2'd0;
      end else begin
        assign_count = chance(weight_two) ? 2'd2 : 2'd1;
      end
      assigned[assign_count]++;
      assign_dest = assign_count == 0 && chance(30) ? 9'(next_random()) : dest;
    end else begin
      assign_count = 2'd0;
      assign_dest = chance(50) ? pass_dest[ASSIGN_DELAY-1] : 9'(next_random());
    end
    assign_tag = 8'(next_random());
    assign_seq = chance(80) ? sequence_number : 16'(next_random());
    sequence_number += 16'(assign_count);
    for (int i = ASSIGN_DELAY - 1; i > 0; i--) begin
      pass_lookup[i] = pass_lookup[i-1];
      pass_dest[i] = pass_dest[i-1];
    end
    pass_lookup[0] = lookup_now;
    pass_dest[0] = lookup_dest;

    // Departures of descriptors sent, and credits, only while active
    dep_now = departure_slot() && rel_desc_active && outstanding_total != 0;
    dep_valid = dep_now;
    dep_dest = 9'(next_random());
    if (dep_now) begin
      dep_dest = departure_dest();
      last_dep_dest = dep_dest;
      outstanding[dep_dest]--;
      outstanding_total--;
      departures++;
      if (dep_since == 1) begin
        dep_run++;
        if (dep_run == 8) begin
          departure_runs++;
        end
      end else begin
        dep_run = 0;
        if (dep_since == 2) begin
          single_gaps++;
        end else if (dep_since >= 6 && dep_since < 1000) begin
          long_gaps++;
        end
      end
      dep_since = 1;
    end else if (dep_since < 1000) begin
      dep_since++;
    end

    credit_in = rel_desc_active && chance(credit_percent) ? (chance(2) ? 2'd3 : 2'(pick(1, 2))) : 2'd0;
    if (credit_in != 0) begin
      credits++;
    end
    scan_in = 4'(next_random());
    if (scan_toggle) begin
      scan_en = 1'(next_random());
      test_mode = 1'(next_random());
    end
  endtask

  // Descriptors on the plane port wait for their departure, and the
  // transmitter drops them all when desc_active falls
  task automatic track_descriptors();
    if (!rel_desc_active) begin
      for (int i = 0; i < DESTINATIONS; i++) begin
        outstanding[i] = 0;
      end
      outstanding_total = 0;
    end else begin
      if (rel_desc_valid[0]) begin
        outstanding[rel_desc_data[32:24]]++;
        outstanding_total++;
      end
      if (rel_desc_valid[1]) begin
        outstanding[rel_desc_data[65:57]]++;
        outstanding_total++;
      end
    end
  endtask

  // Forwarding distances met in the released partition's merges
  task automatic sample_coverage();
    if (u_released.u_enqueue.first_cell) begin
      for (int k = 0; k < FWD_DEPTH; k++) begin
        if (u_released.u_enqueue.select[k]) begin
          enqueue_distance[k + 1]++;
        end
      end
    end
    if (u_released.lookup_valid_q && u_released.sweep_running && u_released.reset_n) begin
      sweep_reads++;
    end
`ifndef LOCKSTEP_NETLIST
    // A write into the slot that stage 5 copies out at the same edge, which
    // passes in six cycles in a row reach
    if (u_low_power.u_enqueue.pass_valid[0] && u_low_power.u_enqueue.pass_valid[5]
        && u_low_power.u_enqueue.write_slot == u_low_power.u_enqueue.slot_index[5]) begin
      slot_reuse++;
    end
`endif
    if (rel_desc_active) begin
      first_sweep_done = 1'b1;
    end
    if (rel_backlog_parity && parity_rise == 0) begin
      parity_rise = cycle;
    end
    if (u_released.u_departure.merge_valid) begin
      if (u_released.u_departure.select_newest) begin
        departure_distance[1]++;
      end
      if (u_released.u_departure.select_older) begin
        departure_distance[2]++;
      end
    end
  endtask

  function automatic void report_port(string name, logic [65:0] low_power, logic [65:0] released);
    if (low_power !== released) begin
      $display("LOCKSTEP MISMATCH cycle %0d port %s low_power %h released %h", cycle, name, low_power, released);
      mismatches++;
    end
  endfunction

  task automatic compare();
    if (!skip_scan_out) begin
      report_port("scan_out", 66'(lp_scan_out), 66'(rel_scan_out));
    end
    report_port("backlog_count", 66'(lp_backlog_count), 66'(rel_backlog_count));
    report_port("backlog_parity", 66'(lp_backlog_parity), 66'(rel_backlog_parity));
    report_port("credit_out", 66'(lp_credit_out), 66'(rel_credit_out));
    report_port("desc_valid", 66'(lp_desc_valid), 66'(rel_desc_valid));
    report_port("desc_data", 66'(lp_desc_data), 66'(rel_desc_data));
    report_port("desc_active", 66'(lp_desc_active), 66'(rel_desc_active));
  endtask

  // Inputs of the last cycles, printed with a mismatch
  task automatic record_trace();
    for (int i = TRACE - 1; i > 0; i--) begin
      trace[i] = trace[i-1];
    end
    trace[0] = '{cycle, rst_n, lookup_valid, lookup_dest, assign_count, assign_dest, dep_valid, dep_dest, credit_in};
  endtask

  task automatic print_trace();
    $display("lockstep: inputs driven in the last %0d cycles", TRACE);
    for (int i = TRACE - 1; i >= 0; i--) begin
      if (trace[i].cycle != 0) begin
        $display("  cycle %0d rst_n %b lookup %b %0d assign %0d %0d dep %b %0d credit %0d",
                 trace[i].cycle, trace[i].rst_n, trace[i].lookup_valid, trace[i].lookup_dest,
                 trace[i].assign_count, trace[i].assign_dest, trace[i].dep_valid, trace[i].dep_dest,
                 trace[i].credit_in);
      end
    end
  endtask

  task automatic finish_run();
    bit covered;
    covered = 1'b1;
    $display("lockstep: %0d lookups, assignments of 0/1/2 cells %0d/%0d/%0d, %0d departures, %0d credit returns",
             lookups, assigned[0], assigned[1], assigned[2], departures, credits);
    $display("lockstep: lookup bursts of 8+ %0d, lookup gaps of 4+ %0d", lookup_bursts, lookup_gaps);
    $display("lockstep: departure runs of 8+ %0d, single-cycle gaps %0d, gaps of 5+ cycles %0d",
             departure_runs, single_gaps, long_gaps);
    $display("lockstep: core resets in traffic %0d, in a departure gap %0d, in the sweep %0d",
             resets_in_traffic, resets_in_gap, resets_in_sweep);
    for (int d = 1; d <= FWD_DEPTH; d++) begin
      $display("lockstep: enqueue window forwards at distance %0d: %0d", d, enqueue_distance[d]);
      covered &= enqueue_distance[d] != 0;
    end
    for (int d = 1; d <= 2; d++) begin
      $display("lockstep: departure window forwards at distance %0d: %0d", d, departure_distance[d]);
      covered &= departure_distance[d] != 0;
    end
`ifndef LOCKSTEP_NETLIST
    $display("lockstep: slot writes at the edge that copies the slot out: %0d", slot_reuse);
    covered &= slot_reuse != 0;
`endif
    covered &= lookups != 0 && assigned[0] != 0 && assigned[1] != 0 && assigned[2] != 0;
    covered &= departure_runs != 0 && single_gaps != 0 && long_gaps != 0 && credits != 0;
    covered &= resets_in_traffic != 0 && resets_in_gap != 0 && resets_in_sweep != 0;
    covered &= lookup_bursts != 0 && lookup_gaps != 0;
    if (parity_rise != 0) begin
      $display("lockstep: backlog_parity first high in cycle %0d", parity_rise);
    end
    covered &= !expect_parity || parity_rise != 0;
    if (sweep_lookups) begin
      $display("lockstep: lookups read during a sweep: %0d", sweep_reads);
    end
    covered &= !sweep_lookups || sweep_reads != 0;
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL: %0d port differences", mismatches);
      $fatal(1);
    end else if (!covered) begin
      $display("LOCKSTEP FAIL: the stimulus missed a case above");
      $fatal(1);
    end
    $display("LOCKSTEP PASS: %0d cycles compared", compared);
    $finish;
  endtask

  // Compare what the last edge gave, then drive the next cycle
  always @(negedge clk) begin
    cycle++;
    if (first_reset_seen && rst_n && !comparing && (!compare_after_sweep || rel_desc_active)) begin
      comparing = 1'b1;
      $display("lockstep: comparing from cycle %0d", cycle);
    end
    if (comparing) begin
      compare();
      compared++;
      if (mismatches != 0) begin
        print_trace();
        finish_run();
      end
    end
    if (!rst_n) begin
      first_reset_seen = 1'b1;
    end
    sample_coverage();
    track_descriptors();

    if (cycle < 4) begin
      rst_n = 1'b0;
    end else if (cycle == 4) begin
      rst_n = 1'b1;
    end else begin
      drive();
    end
    record_trace();
    if (cycle == 64'(cycles)) begin
      finish_run();
    end
  end

endmodule
