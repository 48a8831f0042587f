// Self-checking testbench of voqd
module voqd_tb;
  import voqd_model::*;
  import voqd_agents::*;
  import voqd_scoreboard::*;

  // Clock, resets and test ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic axi_phase;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Request port
  logic req_valid;
  logic req_ready;
  logic [8:0] req_dest;
  logic [3:0] req_cells;
  logic [7:0] req_tag;

  // AXI4-Lite port
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Plane ports
  logic [1:0] desc_valid [PLANES];
  logic [65:0] desc_data [PLANES];
  logic desc_active [PLANES];
  logic dep_valid [PLANES];
  logic [8:0] dep_dest [PLANES];
  logic [1:0] credit [PLANES];

  voqd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_dest(req_dest),
    .req_cells(req_cells),
    .req_tag(req_tag),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .p0_desc_valid(desc_valid[0]),
    .p0_desc_data(desc_data[0]),
    .p0_desc_active(desc_active[0]),
    .p0_dep_valid(dep_valid[0]),
    .p0_dep_dest(dep_dest[0]),
    .p0_credit(credit[0]),
    .p1_desc_valid(desc_valid[1]),
    .p1_desc_data(desc_data[1]),
    .p1_desc_active(desc_active[1]),
    .p1_dep_valid(dep_valid[1]),
    .p1_dep_dest(dep_dest[1]),
    .p1_credit(credit[1]),
    .p2_desc_valid(desc_valid[2]),
    .p2_desc_data(desc_data[2]),
    .p2_desc_active(desc_active[2]),
    .p2_dep_valid(dep_valid[2]),
    .p2_dep_dest(dep_dest[2]),
    .p2_credit(credit[2]),
    .p3_desc_valid(desc_valid[3]),
    .p3_desc_data(desc_data[3]),
    .p3_desc_active(desc_active[3]),
    .p3_dep_valid(dep_valid[3]),
    .p3_dep_dest(dep_dest[3]),
    .p3_credit(credit[3])
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Bench state
  localparam int TRAFFIC_WORKLOAD = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_BURSTS = 2;

  // Outputs are judged once the power-up resets have been held this long
  localparam int POWER_UP_CYCLES = 10;

  int cycle;
  event cycle_done;
  string test_name;
  int seed;
  int max_cycles;
  prng rng;
  request_driver driver;
  plane_transmitter transmitter [PLANES];
  axi_master master;
  scoreboard board;

  bit core_reset_pending;
  bit core_reset_level;
  bit axi_reset_pending;
  bit axi_reset_level;
  bit core_in_reset;
  bit axi_in_reset;
  bit core_fell;
  bit axi_fell;
  bit core_level;
  bit axi_level;
  int core_assert_cycle;
  int core_release_cycle;
  int axi_assert_cycle;
  int axi_release_cycle;
  int ready_rise_cycle;
  int latest_ready_rise;
  int taken_at_reset;
  int active_rise_cycle [PLANES];
  bit ready_before;
  bit active_before [PLANES];

  bit phase_before;
  int start_edges;
  bit phase_running;
  bit phase_last;
  bit phase_stopped;
  int phase_checked;

  bit traffic_on;
  int traffic_mode;
  int traffic_low;
  int traffic_high;
  int traffic_cells_low;
  int traffic_cells_high;
  int traffic_gap_percent;
  int burst_left;
  int burst_kind;
  int burst_dest;
  int next_tag;

  // Departures and credits that the bench drives while a plane is not
  // active, which the design must ignore
  bit stray_on;
  int stray_dest [PLANES][2];
  int stray_count [PLANES];

  bit log_descriptors;
  int sent_cycle[$];
  int sent_plane[$];
  int sent_dest[$];
  int sent_tag[$];
  int sent_seq[$];

  // Reset requests from the test take effect at the next falling clk edge
  function automatic void apply_reset_requests();
    if (core_reset_pending) begin
      rst_n = core_reset_level;
      core_reset_pending = 0;
    end
    if (axi_reset_pending) begin
      axi_rst_n = axi_reset_level;
      axi_reset_pending = 0;
    end
  endfunction

  // A reset pulse that starts and ends between two samples still counts as
  // a cycle of reset
  always @(negedge rst_n) begin
    core_fell = 1;
  end

  always @(negedge axi_rst_n) begin
    axi_fell = 1;
  end

  function automatic void sample_resets();
    core_level = rst_n && !core_fell;
    axi_level = axi_rst_n && !axi_fell;
    core_fell = 0;
    axi_fell = 0;
  endfunction

  function automatic void track_resets();
    if (!core_level && !core_in_reset) begin
      core_in_reset = 1;
      core_assert_cycle = cycle;
      taken_at_reset = driver.taken;
      board.core_reset();
      ready_rise_cycle = NEVER;
      for (int p = 0; p < PLANES; p++) begin
        active_rise_cycle[p] = NEVER;
      end
    end
    if (rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
      ready_rise_cycle = NEVER;
    end
    if (!axi_level && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_assert_cycle = cycle;
      phase_running = 0;
      phase_stopped = 0;
      board.axi_reset(cycle);
      ready_rise_cycle = NEVER;
    end
    if (axi_rst_n && axi_in_reset) begin
      axi_in_reset = 0;
      axi_release_cycle = cycle;
      ready_rise_cycle = NEVER;
    end
  endfunction

  // Checks that need no model: reset gating and the phase output
  function automatic void check_ports();
    if (cycle < POWER_UP_CYCLES) begin
      return;
    end
    if ($isunknown(axi_phase) || $isunknown(axi_awready) || $isunknown(axi_wready) || $isunknown(axi_arready)
        || start_edges >= 2 && ($isunknown(axi_bvalid) || $isunknown(axi_rvalid))) begin
      bench_fail($sformatf("cycle %0d: unknown output: axi_phase %b awready %b wready %b arready %b bvalid %b rvalid %b",
                           cycle, axi_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (!axi_level) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        bench_fail($sformatf("cycle %0d: an AXI4-Lite ready or response valid is high while axi_rst_n is asserted", cycle));
      end
      if (cycle >= axi_assert_cycle + AXI_RESET_TAIL && req_ready) begin
        bench_fail($sformatf("cycle %0d: req_ready is high %0d edges after axi_rst_n was asserted in cycle %0d", cycle, cycle - axi_assert_cycle, axi_assert_cycle));
      end
      if (cycle >= axi_assert_cycle + AXI_RESET_TAIL && axi_phase) begin
        bench_fail($sformatf("cycle %0d: axi_phase is high %0d edges after axi_rst_n was asserted in cycle %0d", cycle, cycle - axi_assert_cycle, axi_assert_cycle));
      end
    end else if (phase_running) begin
      if (axi_phase == phase_last) begin
        bench_fail($sformatf("cycle %0d: axi_phase is %0b for a second cycle", cycle, axi_phase));
      end
      phase_checked++;
    end else if (axi_phase && phase_stopped) begin
      phase_running = 1;
    end

    // After a short pulse the divider may run on for a few edges, so the
    // phase is judged again only after it has stopped
    if (!axi_phase && !phase_last) begin
      phase_stopped = 1;
    end
    phase_last = axi_phase;

    // No AXI ready and no req_ready before the reach sweep ends, and no
    // response that the master did not ask for
    if (axi_level && cycle < axi_release_cycle + REACH_SWEEP_CYCLES && (axi_awready || axi_wready || axi_arready)) begin
      bench_fail($sformatf("cycle %0d: an AXI4-Lite ready is high %0d cycles after axi_rst_n was released, before the reach sweep can end",
                           cycle, cycle - axi_release_cycle));
    end
    if (axi_level && cycle >= axi_assert_cycle + AXI_RESET_TAIL && cycle < axi_release_cycle + REACH_SWEEP_CYCLES && req_ready === 1'b1) begin
      bench_fail($sformatf("cycle %0d: req_ready is high %0d cycles after axi_rst_n was released, before the reach sweep can end",
                           cycle, cycle - axi_release_cycle));
    end
    if (axi_level && start_edges >= 2) begin
      if (axi_bvalid && !master.write_taken && !master.edge_write) begin
        bench_fail($sformatf("cycle %0d: axi_bvalid is high with no write taken", cycle));
      end
      if (axi_rvalid && !master.read_taken && !master.edge_ar) begin
        bench_fail($sformatf("cycle %0d: axi_rvalid is high with no read taken", cycle));
      end
    end

    // req_ready stays low until the core's sweep can have ended, and no
    // plane shows a descriptor while it is not active
    if (core_level && !core_in_reset && core_release_cycle >= core_assert_cycle
        && cycle < core_release_cycle + SWEEP_CYCLES && req_ready === 1'b1) begin
      bench_fail($sformatf("cycle %0d: req_ready is high %0d cycles after rst_n was released, before the sweep can end",
                           cycle, cycle - core_release_cycle));
    end
    for (int p = 0; p < PLANES; p++) begin
      if (desc_active[p] === 1'b0 && desc_valid[p] !== 2'b00) begin
        bench_fail($sformatf("cycle %0d: plane %0d shows descriptors (valid %b) while p%0d_desc_active is low", cycle, p, desc_valid[p], p));
      end
    end

    if (req_ready && !ready_before) begin
      latest_ready_rise = cycle;
      if (ready_rise_cycle == NEVER) begin
        ready_rise_cycle = cycle;
      end
    end
    ready_before = req_ready;
    for (int p = 0; p < PLANES; p++) begin
      if (desc_active[p] && !active_before[p] && active_rise_cycle[p] == NEVER) begin
        active_rise_cycle[p] = cycle;
      end
      active_before[p] = desc_active[p];
    end
  endfunction

  // Traffic generator
  function automatic void feed_traffic();
    if (!traffic_on) begin
      return;
    end
    while (driver.pending.size() < 3) begin
      int dest;
      int cells;
      int not_before;
      not_before = 0;
      if (traffic_gap_percent > 0 && rng.chance(traffic_gap_percent)) begin
        not_before = cycle + rng.range(1, 6);
      end
      case (traffic_mode)
        TRAFFIC_WORKLOAD: begin
          dest = rng.range(0, DESTS - 1);
          cells = rng.range(4, 8);
        end
        TRAFFIC_UNIFORM: begin
          dest = rng.range(traffic_low, traffic_high);
          cells = rng.range(traffic_cells_low, traffic_cells_high);
        end
        default: begin
          if (burst_left == 0) begin
            burst_kind = rng.range(0, 2);
            burst_left = burst_kind == 0 ? 1 : rng.range(4, 12);
            burst_dest = rng.range(traffic_low, traffic_high);
          end
          burst_left--;
          case (burst_kind)
            1: dest = burst_dest;
            2: dest = (burst_dest & ~3) | rng.range(0, 3);
            default: dest = burst_dest;
          endcase
          cells = rng.range(traffic_cells_low, traffic_cells_high);
        end
      endcase
      driver.push(dest, cells, next_tag, not_before);
      next_tag = (next_tag + 1) & 'hff;
    end
  endfunction

  function automatic void log_sent();
    if (!log_descriptors || board.descriptors_unjudged) begin
      return;
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int d = 0; d < 2; d++) begin
        bit [32:0] value;
        if (desc_valid[p][d] !== 1'b1) begin
          continue;
        end
        value = d == 0 ? desc_data[p][32:0] : desc_data[p][65:33];
        sent_cycle.push_back(cycle);
        sent_plane.push_back(p);
        sent_dest.push_back(int'(value[32:24]));
        sent_tag.push_back(int'(value[23:16]));
        sent_seq.push_back(int'(value[15:0]));
      end
    end
  endfunction

  // One cycle of the bench, half a cycle after the rising edge
  task automatic run_cycle();
    request_item item;
    cycle_input in;
    bit phase_now;

    sample_resets();
    track_resets();
    check_ports();
    board.watch_write_response(cycle, axi_bvalid === 1'b1 && axi_level);
    board.check_cycle(cycle, core_level, axi_level, req_ready, desc_valid, desc_data, desc_active);
    log_sent();

    // AXI4-Lite master. The slave's own reset acts on the first two axi_clk
    // edges after the power-up release, so its responses are judged after them.
    phase_now = axi_phase === 1'b1 && axi_level;
    master.step(cycle, !axi_level, phase_now, phase_before,
                axi_awready, axi_wready, axi_bvalid === 1'b1 && start_edges >= 2, axi_bresp,
                axi_arready, axi_rvalid === 1'b1 && start_edges >= 2, axi_rdata, axi_rresp);
    if (phase_now && start_edges < 2) begin
      start_edges++;
    end
    phase_before = phase_now;
    if (master.write_taken_now != null) begin
      board.write_taken(cycle, master.write_taken_now);
    end
    if (master.read_taken_now != null) begin
      board.read_taken(cycle, master.read_taken_now);
    end
    while (master.finished.size() > 0) begin
      board.op_finished(master.finished.pop_front());
    end
    axi_awvalid = master.awvalid;
    axi_awaddr = master.awaddr;
    axi_wvalid = master.wvalid;
    axi_wdata = master.wdata;
    axi_wstrb = master.wstrb;
    axi_bready = master.bready;
    axi_arvalid = master.arvalid;
    axi_araddr = master.araddr;
    axi_rready = master.rready;

    // Request port
    in = new();
    feed_traffic();
    item = driver.drive(cycle, req_ready === 1'b1);
    req_valid = driver.valid;
    req_dest = driver.dest;
    req_cells = driver.cells;
    req_tag = driver.tag;
    in.handshake = item != null;
    if (item != null) begin
      in.dest = item.dest;
      in.cells = item.cells;
      in.tag = item.tag;
    end

    // Plane transmitters
    for (int p = 0; p < PLANES; p++) begin
      bit departure;
      bit [8:0] departure_dest;
      bit [1:0] returned;
      transmitter[p].step(cycle, !core_level, desc_active[p] === 1'b1, desc_valid[p], desc_data[p],
                          departure, departure_dest, returned);
      if (stray_on && desc_active[p] === 1'b0) begin
        departure = 1;
        departure_dest = stray_dest[p][stray_count[p] % 2];
        returned = 2'(1 + stray_count[p] % 2);
        stray_count[p]++;
      end
      dep_valid[p] = departure;
      dep_dest[p] = departure_dest;
      credit[p] = returned;
      in.dep_valid[p] = departure;
      in.dep_dest[p] = departure_dest;
      in.credit[p] = returned;
      in.dut_desc_active[p] = desc_active[p] === 1'b1;
    end
    in.dut_req_ready = req_ready === 1'b1;
    board.advance(cycle, in);

    if (cycle > max_cycles) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    end
  endtask

  initial begin : cycle_loop
    cycle = 0;
    forever begin
      @(negedge clk);
      cycle++;
      apply_reset_requests();
      #0.01;
      run_cycle();
      -> cycle_done;
    end
  end

  // Common test steps
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  task automatic request_core_reset(bit level);
    core_reset_pending = 1;
    core_reset_level = level;
    @(cycle_done);
  endtask

  task automatic request_axi_reset(bit level);
    axi_reset_pending = 1;
    axi_reset_level = level;
    @(cycle_done);
  endtask

  task automatic wait_ready(int limit, string what);
    int start;
    start = cycle;
    while (req_ready !== 1'b1) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("cycle %0d: req_ready did not rise within %0d cycles (%s)", cycle, limit, what));
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_op(axi_op op);
    while (!op.done) begin
      @(cycle_done);
    end
  endtask

  task automatic axi_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    axi_op op;
    op = master.queue_write(cycle, address, data, strobe);
    wait_op(op);
  endtask

  task automatic axi_read(int address, output bit [31:0] data);
    axi_op op;
    op = master.queue_read(cycle, address);
    wait_op(op);
    data = op.read_data;
  endtask

  // A read that must return exactly this value, besides the model's check
  task automatic expect_read(int address, bit [31:0] value, string what);
    bit [31:0] data;
    axi_read(address, data);
    if (data != value) begin
      bench_fail($sformatf("cycle %0d: %s reads 0x%08h, expected 0x%08h", cycle, what, data, value));
    end
    $display("check: %s reads 0x%08h", what, data);
  endtask

  task automatic read_registers(string when);
    bit [31:0] data;
    axi_read(ADDR_ID, data);
    axi_read(ADDR_PLANE_HEALTH, data);
    axi_read(ADDR_STATUS, data);
    axi_read(ADDR_PARITY_ERROR, data);
    axi_read(ADDR_DROP_COUNT, data);
    axi_read(ADDR_CONT_DROP_COUNT, data);
    axi_read(ADDR_CONT_DROP_DEST, data);
    axi_read(ADDR_CONT_DROP_SEQ, data);
    axi_read(ADDR_CREDIT_ERROR, data);
    axi_read(ADDR_REQ_ERROR_COUNT, data);
    for (int p = 0; p < PLANES; p++) begin
      axi_read(ADDR_CREDIT_P0 + 4 * p, data);
    end
    $display("check: %s: every register reads as the model expects", when);
  endtask

  task automatic set_reach(int dest, int planes);
    int lane;
    lane = dest & 3;
    axi_write(ADDR_REACH + 4 * (dest >> 2), planes << (8 * lane), 4'b0001 << lane);
  endtask

  task automatic set_reach_words(int first_word, int last_word, bit [31:0] value);
    for (int w = first_word; w <= last_word; w++) begin
      axi_write(ADDR_REACH + 4 * w, value);
    end
  endtask

  task automatic send(int dest, int cells);
    driver.push(dest, cells, next_tag);
    next_tag = (next_tag + 1) & 'hff;
  endtask

  task automatic wait_sent(int limit, string what);
    int start;
    start = cycle;
    while (driver.pending.size() > 0) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("cycle %0d: requests still waiting after %0d cycles (%s)", cycle, limit, what));
      end
      @(cycle_done);
    end
  endtask

  task automatic drain(int limit, string what);
    int start;
    traffic_on = 0;
    start = cycle;
    while (driver.pending.size() > 0 || !board.model().pipeline_empty()) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("cycle %0d: traffic did not drain within %0d cycles (%s)", cycle, limit, what));
      end
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  task automatic wait_forced_credits(int plane);
    while (transmitter[plane].forced_credit.size() > 0) begin
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  function automatic void clear_sent();
    sent_cycle.delete();
    sent_plane.delete();
    sent_dest.delete();
    sent_tag.delete();
    sent_seq.delete();
  endfunction

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : ",", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  function automatic int sent_for(int dest);
    int count;
    count = 0;
    foreach (sent_dest[i]) begin
      if (sent_dest[i] == dest) begin
        count++;
      end
    end
    return count;
  endfunction

  // Both resets between two tests of one run, with fresh agents for the next
  task automatic restart();
    traffic_on = 0;
    driver.clear();
    core_reset_pending = 1;
    core_reset_level = 0;
    axi_reset_pending = 1;
    axi_reset_level = 0;
    @(cycle_done);
    wait_cycles(8);
    rng = new(seed);
    master = new(seed + 100);
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p] = new(p, seed * 8 + p);
    end
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap_percent = 0;
    burst_left = 0;
    next_tag = 0;
    log_descriptors = 0;
    stray_on = 0;
    clear_sent();
  endtask

  // Releases the resets asserted at time zero and waits for the core
  task automatic start_up();
    wait_cycles(POWER_UP_CYCLES - 1);
    core_reset_pending = 1;
    core_reset_level = 1;
    axi_reset_pending = 1;
    axi_reset_level = 1;
    @(cycle_done);
    wait_ready(600, "start-up");
    check_reset_timing("start-up", core_release_cycle, SWEEP_CYCLES);
    $display("check: start-up: req_ready rose in cycle %0d, %0d cycles after both resets were released", ready_rise_cycle, ready_rise_cycle - core_release_cycle);
    wait_cycles(40);
  endtask

  function automatic void check_reset_timing(string what, int release_cycle, int sweep);
    if (ready_rise_cycle - release_cycle < sweep) begin
      bench_fail($sformatf("%s: req_ready rose %0d cycles after the reset was released, before the %0d-cycle sweep could end",
                           what, ready_rise_cycle - release_cycle, sweep));
    end
    for (int p = 0; p < PLANES; p++) begin
      if (active_rise_cycle[p] != NEVER && active_rise_cycle[p] - core_release_cycle < SWEEP_CYCLES) begin
        bench_fail($sformatf("%s: p%0d_desc_active rose %0d cycles after rst_n was released", what, p, active_rise_cycle[p] - core_release_cycle));
      end
    end
  endfunction

  // The request on offer through a reset is taken in the first cycle with
  // req_ready high
  task automatic check_first_request(string what);
    wait_ready(400, what);
    if (driver.last_taken_cycle != ready_rise_cycle) begin
      bench_fail($sformatf("%s: the request on offer was not taken in cycle %0d, the first with req_ready high", what, ready_rise_cycle));
    end
    $display("check: %s: the request on offer through the reset was taken in cycle %0d, the first with req_ready high", what, ready_rise_cycle);
  endtask

  // Test: workload
  task automatic test_workload();
    longint first_cells;
    int first_cycle;
    realtime from_ns;
    int cells;
    $display("workload: requests of 4 to 8 cells to random destinations every cycle, every plane draining one cell a cycle");
    start_up();
    set_reach_words(0, REACH_WORDS - 1, 32'h0f0f0f0f);
    traffic_mode = TRAFFIC_WORKLOAD;
    traffic_on = 1;
    wait_cycles(400);
    first_cells = board.cells_total;
    first_cycle = cycle;
    from_ns = $realtime;
    wait_cycles(1000);
    cells = int'(board.cells_total - first_cells);
    $display("FIGURE cells_per_kcycle %0d", cells);
    $display("FIGURE steady_from_ns %0d", int'(from_ns));
    $display("FIGURE steady_to_ns %0d", int'($realtime));
    $display("check: workload: %0d descriptors in the 1,000 cycles from cycle %0d (planes %0d/%0d/%0d/%0d over the run)",
             cells, first_cycle, board.plane_cells[0], board.plane_cells[1], board.plane_cells[2], board.plane_cells[3]);
    drain(400, "workload");
    board.check_sequences("workload");
    read_registers("workload");
  endtask

  // Test: random traffic with bursts, departures in any order, health and reach changes
  task automatic test_random();
    bit [31:0] data;
    $display("random: bursts to one destination and to one counter word, random departures and credits, health and reach changes");
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].configure(rng.range(32, 64), rng.range(40, 100), rng.range(50, 100), 1);
    end
    start_up();
    for (int w = 0; w < 32; w++) begin
      bit [31:0] value;
      for (int lane = 0; lane < 4; lane++) begin
        int planes;
        planes = rng.chance(10) ? 0 : rng.range(1, 15);
        value[8 * lane +: 8] = {4'(rng.range(0, 15)), 4'(planes)};
      end
      axi_write(ADDR_REACH + 4 * w, value);
    end
    traffic_mode = TRAFFIC_BURSTS;
    traffic_low = 0;
    traffic_high = 127;
    traffic_cells_low = 1;
    traffic_cells_high = 8;
    traffic_gap_percent = 10;
    traffic_on = 1;
    for (int round = 0; round < 14; round++) begin
      int action;
      wait_cycles(rng.range(60, 160));
      if (round < 5) begin
        action = round < 3 ? round : round + 1;
      end else if (round >= 11) begin
        action = 3;
      end else begin
        action = rng.chance(50) ? rng.range(0, 2) : rng.range(4, 5);
      end
      case (action)
        0: begin
          int health;
          health = rng.chance(30) ? 'hf : rng.range(1, 14);
          $display("random: cycle %0d: PLANE_HEALTH = 0x%0h", cycle, health);
          axi_write(ADDR_PLANE_HEALTH, health);
        end
        1: begin
          int word;
          bit [31:0] value;
          word = rng.range(0, 31);
          value = rng.next() & 32'h0f0f0f0f;
          $display("random: cycle %0d: reach word %0d = 0x%08h", cycle, word, value);
          axi_write(ADDR_REACH + 4 * word, value, 4'(rng.range(1, 15)));
        end
        2: read_registers("random, in traffic");
        3: begin
          axi_read(ADDR_REACH + 4 * rng.range(0, 31), data);
          axi_read(ADDR_REACH + 4 * rng.range(0, 31), data);
        end
        4: begin
          axi_write(ADDR_DROP_COUNT, 0);
          axi_write(ADDR_CONT_DROP_COUNT, 0);
        end
        default: begin
          axi_read(ADDR_DROP_COUNT, data);
          axi_read(ADDR_CONT_DROP_SEQ, data);
        end
      endcase
    end
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    drain(2000, "random");
    board.check_sequences("random");
    read_registers("random, after traffic");
    $display("check: random: %0d descriptors, %0d continuations, %0d reach reads, %0d cycles with a pass held in the port register",
             board.descriptors_checked, board.model().continuations_made, board.model().reach_reads_done, board.model().stall_cycles);
  endtask

  // Test: core reset alone in mid-traffic
  task automatic test_core_reset();
    axi_op accesses[$];
    int held_total;
    int drops_before;
    int taken_before;
    int waited;
    longint discarded_before[PLANES];
    longint idle_before[PLANES];
    $display("core_reset: rst_n alone with cells outstanding on every plane, AXI4-Lite traffic through the reset, then a one-cycle pulse with descriptors in flight");
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].configure(64, 30, 100, 1);
    end
    start_up();
    set_reach_words(0, 15, 32'h0f0f0f0f);
    send(100, 3);
    send(101, 1);
    wait_sent(100, "drops before the reset");
    wait_cycles(20);
    drops_before = 2;
    expect_read(ADDR_DROP_COUNT, drops_before, "DROP_COUNT before the core reset");

    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 0;
    traffic_high = 63;
    traffic_cells_low = 1;
    traffic_cells_high = 8;
    traffic_on = 1;
    wait_cycles(300);
    held_total = 0;
    for (int p = 0; p < PLANES; p++) begin
      if (transmitter[p].held.size() == 0) begin
        bench_fail($sformatf("core_reset: plane %0d holds no cells before the reset", p));
      end
      held_total += transmitter[p].held.size();
    end
    $display("check: core_reset: %0d cells outstanding over the four planes when rst_n falls", held_total);

    // The ingress core keeps its requests on offer through the reset
    traffic_on = 0;
    request_core_reset(0);
    if (req_ready !== 1'b0) begin
      bench_fail("core_reset: req_ready did not fall with rst_n");
    end
    accesses.push_back(master.queue_read(cycle, ADDR_STATUS));
    accesses.push_back(master.queue_read(cycle, ADDR_ID));
    accesses.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 20, 32'h01020408));
    accesses.push_back(master.queue_read(cycle, ADDR_REACH + 4 * 20));
    accesses.push_back(master.queue_read(cycle, ADDR_CREDIT_P0));
    accesses.push_back(master.queue_write(cycle, ADDR_PLANE_HEALTH, 'hf));
    accesses.push_back(master.queue_read(cycle, ADDR_DROP_COUNT));
    wait_cycles(10);
    request_core_reset(1);
    taken_before = driver.taken;
    wait_ready(400, "core reset");
    check_reset_timing("core_reset", core_release_cycle, SWEEP_CYCLES);
    foreach (accesses[i]) begin
      if (!accesses[i].done || accesses[i].done_cycle >= ready_rise_cycle) begin
        bench_fail($sformatf("core_reset: the AXI4-Lite access to 0x%03h queued at the reset did not complete before the sweep ended",
                             accesses[i].address));
      end
    end
    $display("check: core_reset: req_ready rose %0d cycles after release, all %0d AXI4-Lite accesses completed in the reset, axi_phase alternated over %0d cycles",
             ready_rise_cycle - core_release_cycle, accesses.size(), phase_checked);
    if (driver.taken == taken_before || driver.last_taken_cycle != ready_rise_cycle) begin
      bench_fail($sformatf("core_reset: the request on offer was not taken in cycle %0d, the first with req_ready high", ready_rise_cycle));
    end
    $display("check: core_reset: the request on offer through the reset was taken in cycle %0d, the first with req_ready high", driver.last_taken_cycle);
    expect_read(ADDR_DROP_COUNT, drops_before, "DROP_COUNT after the core reset");

    traffic_on = 1;
    wait_cycles(300);
    drain(600, "core_reset");
    board.check_sequences("core_reset, after the reset");
    read_registers("core_reset");

    // A one-cycle pulse with descriptors in flight. Cells past stage 2 may
    // still leave while pN_desc_active is high, when the transmitters are
    // already out of their own reset. They take them and drop them when
    // pN_desc_active falls.
    traffic_on = 1;
    wait_cycles(200);
    waited = 0;
    while (board.model().schedule.size() == 0) begin
      @(cycle_done);
      waited++;
      if (waited > 100) begin
        bench_fail("core_reset: no descriptor in flight for the one-cycle pulse");
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      discarded_before[p] = transmitter[p].discarded_total;
      idle_before[p] = transmitter[p].taken_idle;
    end
    traffic_on = 0;
    request_core_reset(0);
    request_core_reset(1);
    check_first_request("core_reset, one-cycle pulse");
    check_reset_timing("core_reset, one-cycle pulse", core_release_cycle, SWEEP_CYCLES);
    for (int p = 0; p < PLANES; p++) begin
      $display("check: core_reset: one-cycle pulse: plane %0d dropped %0d descriptors, %0d of them shown after the pulse began, and departed none of them",
               p, transmitter[p].discarded_total - discarded_before[p], transmitter[p].taken_idle - idle_before[p]);
    end

    // Each plane's full credit after the rise, and nothing more
    traffic_on = 1;
    wait_cycles(300);
    drain(600, "core_reset, one-cycle pulse");
    waited = 0;
    for (int p = 0; p < PLANES; p++) begin
      while (transmitter[p].held.size() > 0 || transmitter[p].owed > 0) begin
        @(cycle_done);
        waited++;
        if (waited > 1500) begin
          bench_fail($sformatf("core_reset: plane %0d still holds %0d descriptors", p, transmitter[p].held.size()));
        end
      end
    end
    wait_cycles(4);
    for (int p = 0; p < PLANES; p++) begin
      expect_read(ADDR_CREDIT_P0 + 4 * p, transmitter[p].capacity, $sformatf("CREDIT_P%0d once plane %0d holds nothing after the pulse", p, p));
    end
    board.check_sequences("core_reset, after the one-cycle pulse");
    read_registers("core_reset, after the one-cycle pulse");
  endtask

  // Test: AXI reset alone in mid-traffic
  task automatic test_axi_reset();
    bit [31:0] data;
    axi_op lost;
    axi_op first_access;
    int drops_after;
    int waited;
    $display("axi_reset: axi_rst_n alone in mid-traffic, the first AXI4-Lite access after it, drops until the reach table is written again, health under a waiting continuation");
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].configure(64, 80, 100, 1);
    end
    start_up();
    set_reach_words(0, 15, 32'h0f0f0f0f);
    send(200, 2);
    send(7, 0);
    wait_sent(50, "errors before the reset");
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 0;
    traffic_high = 63;
    traffic_cells_low = 1;
    traffic_cells_high = 8;
    traffic_on = 1;
    wait_cycles(30);
    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT before the AXI reset");
    expect_read(ADDR_REQ_ERROR_COUNT, 1, "REQ_ERROR_COUNT before the AXI reset");
    wait_cycles(100);

    // A reach read's response waits on rready when the reset falls
    master.hold_rready = 1;
    lost = master.queue_read(cycle, ADDR_REACH + 4 * 3);
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      @(cycle_done);
      waited++;
      if (waited > 200) begin
        bench_fail("axi_reset: the reach read's response never came");
      end
    end
    request_axi_reset(0);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0) begin
      bench_fail("axi_reset: AXI4-Lite readies and rvalid did not fall with axi_rst_n");
    end
    master.hold_rready = 0;
    $display("check: axi_reset: rvalid of the reach read taken in cycle %0d fell with axi_rst_n in cycle %0d", lost.address_cycle, axi_assert_cycle);
    wait_cycles(16);

    // The ingress core keeps one request on offer through the release
    traffic_on = 0;
    driver.clear();
    send(4, 2);
    wait_cycles(4);
    request_axi_reset(1);
    check_first_request("axi_reset");

    // The first access after the reset waits at the port for the readies
    first_access = master.queue_read(cycle, ADDR_REACH);
    wait_op(first_access);
    $display("check: axi_reset: req_ready rose %0d cycles after release, the first read's address was taken in cycle %0d, and no response from before the reset reappeared",
             ready_rise_cycle - axi_release_cycle, first_access.address_cycle);
    if (first_access.address_cycle != master.first_ready_edge) begin
      bench_fail($sformatf("axi_reset: the read on offer was taken in cycle %0d, but arready was first high at the edge ending cycle %0d",
                           first_access.address_cycle, master.first_ready_edge));
    end
    if (ready_rise_cycle - axi_release_cycle < REACH_SWEEP_CYCLES) begin
      bench_fail("axi_reset: req_ready rose before the reach sweep could end");
    end
    if (first_access.read_data != 0) begin
      bench_fail("axi_reset: reach word 0 does not read 0 after the AXI reset");
    end
    expect_read(ADDR_REACH + 4 * 5, 0, "reach word 5 after the AXI reset");
    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH after the AXI reset");
    expect_read(ADDR_REQ_ERROR_COUNT, 0, "REQ_ERROR_COUNT after the AXI reset");
    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT after the first request read the swept reach table");

    // Requests are dropped until reach is written again
    for (int i = 0; i < 5; i++) begin
      send(i * 3, 2);
    end
    wait_sent(50, "requests after the AXI reset");
    wait_cycles(20);
    drops_after = 6;
    expect_read(ADDR_DROP_COUNT, drops_after, "DROP_COUNT after five more requests with no reach");
    set_reach_words(0, 15, 32'h0f0f0f0f);
    traffic_on = 1;
    wait_cycles(300);
    drain(600, "axi_reset");
    board.check_sequences("axi_reset");
    read_registers("axi_reset");

    // PLANE_HEALTH through an AXI reset. Plane 0 is unhealthy and plane 1
    // returns no credit, so a 4-cell request to a destination that both
    // reach places nothing and its continuation waits. The reset returns the
    // core's health to 0xF from the fourth edge after its assertion, so the
    // first continuation pass whose cycle 6 starts at that edge places two
    // cells on plane 0, and one whose cycle 6 is an edge earlier places none.
    transmitter[1].hold_credits = 1;
    request_core_reset(0);
    wait_cycles(4);
    request_core_reset(1);
    wait_ready(400, "core reset before the health cases");
    wait_cycles(10);
    for (int round = 0; round < 3; round++) begin
      int lead;
      int want_phase;
      int h;
      int assert_cycle;
      int expected;
      int first_cycle;
      int seq;
      lead = round < 2 ? AXI_HEALTH_EDGE : AXI_HEALTH_EDGE - 1;
      want_phase = round % 2 == 0 ? 1 : 0;
      set_reach(100, 'h3);
      axi_write(ADDR_PLANE_HEALTH, 'he);
      wait_cycles(4);
      seq = board.model().seq_next[100];

      // The first pass has cycle 0 in h, its continuation in h + 8
      h = cycle + 6;
      assert_cycle = h + 8 + 6 - lead;
      if ((axi_phase === 1'b1) != ((assert_cycle - cycle) % 2 == 0 ? want_phase : !want_phase)) begin
        h++;
        assert_cycle++;
      end
      expected = round < 2 ? h + 8 + 10 : h + 16 + 10;
      clear_sent();
      log_descriptors = 1;
      driver.push(100, 4, next_tag, h);
      next_tag = (next_tag + 1) & 'hff;
      while (cycle < assert_cycle - 1) begin
        @(cycle_done);
      end
      request_axi_reset(0);
      if (driver.last_taken_cycle != h || axi_assert_cycle != assert_cycle) begin
        bench_fail($sformatf("axi_reset: the request to 100 was taken in cycle %0d and axi_rst_n fell in cycle %0d, not in %0d and %0d",
                             driver.last_taken_cycle, axi_assert_cycle, h, assert_cycle));
      end
      wait_cycles(8);
      request_axi_reset(1);
      wait_ready(400, "AXI reset under a waiting continuation");
      log_descriptors = 0;
      first_cycle = NEVER;
      foreach (sent_dest[i]) begin
        if (sent_dest[i] == 100 && first_cycle == NEVER) begin
          first_cycle = sent_cycle[i];
          if (sent_plane[i] != 0 || sent_seq[i] != seq) begin
            bench_fail($sformatf("axi_reset: the first cell to 100 left on plane %0d with seq %0d", sent_plane[i], sent_seq[i]));
          end
        end
      end
      if (sent_for(100) != 4 || first_cycle != expected) begin
        bench_fail($sformatf("axi_reset: with axi_rst_n asserted in cycle %0d (axi_phase %0b) and a continuation pass's cycle 6 in cycle %0d, %0d cells to 100 left, the first in cycle %0d, expected 4 from cycle %0d",
                             assert_cycle, want_phase, assert_cycle + lead, sent_for(100), first_cycle, expected));
      end
      $display("check: axi_reset: axi_rst_n asserted in cycle %0d with axi_phase %0b, a continuation pass's cycle 6 in cycle %0d, its first cells left in cycle %0d",
               assert_cycle, want_phase, assert_cycle + lead, first_cycle);
      expect_read(ADDR_CONT_DROP_COUNT, 0, "CONT_DROP_COUNT after the continuation finished on plane 0");
    end
    board.check_sequences("axi_reset, health cases");
    read_registers("axi_reset, health cases");
  endtask

  // Test: each reset asserted between clock edges with a transfer on offer
  task automatic test_reset_edges();
    axi_op write_op;
    axi_op read_op;
    int waited;
    int taken_before;
    $display("reset_edges: each reset asserted 0.4 ns after a rising edge while valid and ready are high, and each as a pulse shorter than a cycle");
    start_up();
    set_reach_words(0, 3, 32'h0f0f0f0f);

    // Core reset with a request on offer
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 0;
    traffic_high = 15;
    traffic_cells_low = 1;
    traffic_cells_high = 2;
    traffic_on = 1;
    wait_cycles(30);
    waited = 0;
    while (1) begin
      @(cycle_done);
      @(posedge clk);
      #0.4;
      if (req_ready === 1'b1 && req_valid === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: no request on offer to reset under");
      end
    end
    rst_n = 0;
    #0.05;
    if (req_ready !== 1'b0) begin
      bench_fail("reset_edges: req_ready did not fall between edges with rst_n");
    end
    $display("check: reset_edges: req_ready fell 0.05 ns after rst_n, before the next edge");
    traffic_on = 0;
    @(cycle_done);
    wait_cycles(4);
    request_core_reset(1);
    check_first_request("reset_edges, core reset");
    check_reset_timing("reset_edges", core_release_cycle, SWEEP_CYCLES);
    traffic_on = 1;
    wait_cycles(60);
    drain(300, "after the core reset");

    // Core reset pulse that starts and ends between two edges
    traffic_on = 1;
    wait_cycles(30);
    waited = 0;
    while (1) begin
      @(cycle_done);
      @(posedge clk);
      #0.2;
      if (req_ready === 1'b1 && req_valid === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: no request on offer for the short core pulse");
      end
    end
    rst_n = 0;
    #0.05;
    if (req_ready !== 1'b0) begin
      bench_fail("reset_edges: req_ready did not fall with a short rst_n pulse");
    end
    #0.15;
    rst_n = 1;
    taken_before = driver.taken;
    traffic_on = 0;
    @(cycle_done);
    check_first_request("reset_edges, short core pulse");
    if (driver.taken != taken_before + 1) begin
      bench_fail($sformatf("reset_edges: %0d requests were taken from the short core pulse in cycle %0d to the first cycle with req_ready high",
                           driver.taken - taken_before, core_assert_cycle));
    end
    check_reset_timing("reset_edges, short core pulse", core_release_cycle, SWEEP_CYCLES);
    $display("check: reset_edges: after a 0.2 ns rst_n pulse in cycle %0d no request was taken until req_ready rose in cycle %0d",
             core_assert_cycle, ready_rise_cycle);
    traffic_on = 1;
    wait_cycles(60);
    drain(300, "after the short core pulse");

    // AXI reset with a write, a read and a request on offer
    traffic_on = 1;
    write_op = master.queue_write(cycle, ADDR_REACH + 4 * 40, 32'h0a0b0c0d);
    read_op = master.queue_read(cycle, ADDR_ID);
    waited = 0;
    while (1) begin
      @(cycle_done);
      #0.01;
      if (axi_phase === 1'b0 && phase_before == 0 && axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1
          && req_valid === 1'b1 && req_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: no cycle found with a write and a request on offer");
      end
    end
    @(posedge clk);
    #0.4;
    axi_rst_n = 0;
    #0.05;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      bench_fail("reset_edges: AXI4-Lite readies did not fall between edges with axi_rst_n");
    end
    if (req_ready !== 1'b1) begin
      bench_fail("reset_edges: req_ready changed between edges with axi_rst_n");
    end
    $display("check: reset_edges: awready, wready and arready fell 0.05 ns after axi_rst_n, req_ready held until the edge");
    @(cycle_done);
    wait_cycles(AXI_RESET_TAIL);
    if (req_ready !== 1'b0) begin
      bench_fail($sformatf("reset_edges: req_ready did not fall within %0d edges of axi_rst_n", AXI_RESET_TAIL));
    end
    traffic_on = 0;
    wait_cycles(6);
    request_axi_reset(1);
    check_first_request("reset_edges, AXI reset with a write on offer");
    set_reach_words(0, 3, 32'h0f0f0f0f);
    if (write_op.done && !write_op.aborted) begin
      bench_fail("reset_edges: the write on offer at the AXI reset completed");
    end

    // AXI reset with both responses on offer
    master.hold_bready = 1;
    master.hold_rready = 1;
    write_op = master.queue_write(cycle, ADDR_REACH + 4 * 41, 32'h01010101);
    read_op = master.queue_read(cycle, ADDR_PLANE_HEALTH);
    waited = 0;
    while (!(axi_bvalid === 1'b1 && axi_rvalid === 1'b1 && axi_phase === 1'b0 && phase_before == 0)) begin
      @(cycle_done);
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: the write and read responses never waited together");
      end
    end
    master.bready = 1;
    master.rready = 1;
    axi_bready = 1;
    axi_rready = 1;
    @(posedge clk);
    #0.4;
    axi_rst_n = 0;
    #0.05;
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      bench_fail("reset_edges: bvalid or rvalid did not fall between edges with axi_rst_n");
    end
    $display("check: reset_edges: bvalid and rvalid fell 0.05 ns after axi_rst_n with bready and rready high");
    @(cycle_done);
    master.hold_bready = 0;
    master.hold_rready = 0;
    wait_cycles(8);
    send(1, 2);
    request_axi_reset(1);
    check_first_request("reset_edges, AXI reset with both responses on offer");

    // AXI reset in a cycle that ends without an axi_clk edge, with both
    // responses waiting
    master.hold_bready = 1;
    master.hold_rready = 1;
    write_op = master.queue_write(cycle, ADDR_REACH + 4 * 42, 32'h02020202);
    read_op = master.queue_read(cycle, ADDR_ID);
    waited = 0;
    while (!(axi_bvalid === 1'b1 && axi_rvalid === 1'b1 && axi_phase === 1'b1)) begin
      @(cycle_done);
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: the responses never waited together before a cycle without an axi_clk edge");
      end
    end
    request_axi_reset(0);
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      bench_fail("reset_edges: bvalid or rvalid did not fall with axi_rst_n");
    end
    master.hold_bready = 0;
    master.hold_rready = 0;
    wait_cycles(8);
    send(2, 1);
    request_axi_reset(1);
    $display("reset_edges: axi_rst_n asserted in cycle %0d, which ends without an axi_clk edge, and released in cycle %0d",
             axi_assert_cycle, axi_release_cycle);
    check_first_request("reset_edges, AXI reset in a cycle without an axi_clk edge");
    $display("check: reset_edges: no response reappeared after an AXI reset asserted in a cycle without an axi_clk edge");

    // AXI reset pulse between two edges with both responses waiting and a
    // request on offer. The requests go to unreachable destinations, so one
    // taken in the reset's first edges is dropped whichever reach entry its
    // read returns.
    traffic_low = 64;
    traffic_high = 79;
    traffic_on = 1;
    master.hold_bready = 1;
    master.hold_rready = 1;
    write_op = master.queue_write(cycle, ADDR_REACH + 4 * 43, 32'h03030303);
    read_op = master.queue_read(cycle, ADDR_ID);
    waited = 0;
    while (1) begin
      @(cycle_done);
      if (axi_bvalid === 1'b1 && axi_rvalid === 1'b1 && axi_phase === 1'b0) begin
        @(posedge clk);
        #0.2;
        if (req_ready === 1'b1 && req_valid === 1'b1 && axi_bvalid === 1'b1 && axi_rvalid === 1'b1) begin
          break;
        end
      end
      waited++;
      if (waited > 200) begin
        bench_fail("reset_edges: no cycle found with both responses and a request on offer for the short AXI pulse");
      end
    end
    master.bready = 1;
    master.rready = 1;
    axi_bready = 1;
    axi_rready = 1;
    axi_rst_n = 0;
    #0.05;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      bench_fail("reset_edges: AXI4-Lite readies, bvalid or rvalid did not fall with a short axi_rst_n pulse");
    end
    if (req_ready !== 1'b1) begin
      bench_fail("reset_edges: req_ready changed between edges with a short axi_rst_n pulse");
    end
    #0.15;
    axi_rst_n = 1;
    traffic_on = 0;
    @(cycle_done);
    master.hold_bready = 0;
    master.hold_rready = 0;
    write_op = master.queue_write(cycle, ADDR_REACH + 4 * 44, 32'h05050505);
    read_op = master.queue_read(cycle, ADDR_ID);
    wait_cycles(AXI_RESET_TAIL);
    if (req_ready !== 1'b0) begin
      bench_fail($sformatf("reset_edges: req_ready did not fall within %0d edges of the short axi_rst_n pulse", AXI_RESET_TAIL));
    end
    send(70, 2);
    check_first_request("reset_edges, short AXI pulse");
    if (ready_rise_cycle - axi_release_cycle < REACH_SWEEP_CYCLES) begin
      bench_fail("reset_edges: req_ready rose after the short AXI pulse before the reach sweep could end");
    end
    wait_op(read_op);
    wait_op(write_op);
    if (read_op.aborted || write_op.aborted || read_op.address_cycle != master.first_ready_edge) begin
      bench_fail($sformatf("reset_edges: the read on offer after the short AXI pulse was taken in cycle %0d, but arready was first high at the edge ending cycle %0d",
                           read_op.address_cycle, master.first_ready_edge));
    end
    if (master.first_ready_edge - axi_release_cycle < REACH_SWEEP_CYCLES) begin
      bench_fail("reset_edges: arready rose after the short AXI pulse before the reach sweep could end");
    end
    if (!phase_running) begin
      bench_fail("reset_edges: axi_phase did not stop and start again after the short AXI pulse");
    end
    $display("check: reset_edges: after a 0.2 ns axi_rst_n pulse in cycle %0d, no AXI4-Lite transfer or response until arready at the edge ending cycle %0d, req_ready high again in cycle %0d",
             axi_assert_cycle, master.first_ready_edge, ready_rise_cycle);
    traffic_low = 0;
    traffic_high = 15;
    set_reach_words(0, 3, 32'h0f0f0f0f);
    traffic_on = 1;
    wait_cycles(60);
    drain(300, "reset_edges");
    board.check_sequences("reset_edges");
    read_registers("reset_edges");
  endtask

  // Test: AXI4-Lite accesses meeting traffic
  task automatic test_axi_traffic();
    bit [31:0] data;
    axi_op write_op;
    axi_op read_op;
    axi_op burst[$];
    int meetings;
    $display("axi_traffic: every register, byte strobes, SLVERR, back-pressure, back-to-back writes, reach writes and reads meeting requests");
    start_up();
    set_reach_words(0, 15, 32'h0f0f0f0f);

    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_ID | 3, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH");
    expect_read(ADDR_STATUS, 'hf1, "STATUS");
    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR");
    for (int p = 0; p < PLANES; p++) begin
      expect_read(ADDR_CREDIT_P0 + 4 * p, 64, $sformatf("CREDIT_P%0d", p));
    end
    read_registers("axi_traffic, idle");

    // Read-only registers ignore writes
    axi_write(ADDR_ID, 0);
    axi_write(ADDR_STATUS, 0);
    axi_write(ADDR_PARITY_ERROR, 'hf);
    axi_write(ADDR_CONT_DROP_DEST, 'h1ff);
    axi_write(ADDR_CONT_DROP_SEQ, 'hffff);
    axi_write(ADDR_CREDIT_P0 + 8, 0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CREDIT_P0 + 8, 64, "CREDIT_P2 after a write");
    expect_read(ADDR_CONT_DROP_DEST, 0, "CONT_DROP_DEST after a write");

    // Unmapped addresses answer SLVERR
    axi_read('h028, data);
    axi_read('h02c, data);
    axi_read('h040, data);
    axi_read('h7fc, data);
    axi_read('ha00, data);
    axi_read('hffc, data);
    axi_write('h028, 32'hffffffff);
    axi_write('h400, 32'hffffffff);
    axi_write('ha04, 32'hffffffff);
    $display("check: axi_traffic: unmapped reads and writes answer SLVERR, reads return 0");

    // Byte strobes
    axi_write(ADDR_REACH + 4 * 40, 32'ha5b6c7d8);
    expect_read(ADDR_REACH + 4 * 40, 32'ha5b6c7d8, "reach word 40");
    axi_write(ADDR_REACH + 4 * 40, 32'h11223344, 4'b0101);
    expect_read(ADDR_REACH + 4 * 40, 32'ha522c744, "reach word 40 after a write of bytes 0 and 2");
    axi_write(ADDR_PLANE_HEALTH, 0, 4'b0000);
    axi_write(ADDR_PLANE_HEALTH, 0, 4'b0010);
    expect_read(ADDR_PLANE_HEALTH, 'hf, "PLANE_HEALTH after writes without byte 0");
    axi_write(ADDR_PLANE_HEALTH, 'hb, 4'b0001);
    expect_read(ADDR_PLANE_HEALTH, 'hb, "PLANE_HEALTH after a write of byte 0");
    axi_write(ADDR_PLANE_HEALTH, 'hf);

    // A reach write meets requests reading the same word
    axi_write(ADDR_REACH + 4 * 5, 32'h01010101);
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 20;
    traffic_high = 23;
    traffic_cells_low = 1;
    traffic_cells_high = 1;
    traffic_on = 1;
    wait_cycles(30);
    meetings = board.model().reach_meetings;
    axi_write(ADDR_REACH + 4 * 5, 32'h04040404);
    wait_cycles(20);
    traffic_on = 0;
    drain(200, "reach write meeting requests");
    if (board.model().reach_meetings == meetings) begin
      bench_fail("axi_traffic: no request read the reach word at the edge that wrote it");
    end
    $display("check: axi_traffic: a request and a reach write met on word 5, and the request used the old entry");

    // Reach reads while requests flow
    traffic_low = 0;
    traffic_high = 63;
    traffic_cells_low = 1;
    traffic_cells_high = 4;
    traffic_on = 1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(rng.range(3, 20));
      axi_read(ADDR_REACH + 4 * rng.range(0, 15), data);
    end
    $display("check: axi_traffic: %0d reach reads, each holding req_ready low until its slot was free", board.model().reach_reads_done);

    // Back-pressure, and a read beside a write
    master.back_pressure = 60;
    for (int i = 0; i < 12; i++) begin
      write_op = master.queue_write(cycle, ADDR_REACH + 4 * (48 + i), rng.next());
      read_op = master.queue_read(cycle, i % 2 == 0 ? ADDR_CREDIT_P0 + 4 * (i % 4) : ADDR_REACH + 4 * (48 + i - 1));
      wait_op(write_op);
      wait_op(read_op);
    end
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    send(300, 2);
    axi_read(ADDR_DROP_COUNT, data);
    axi_read(ADDR_STATUS, data);
    master.back_pressure = 0;
    $display("check: axi_traffic: reads and writes held by bready and rready kept their responses");

    // Writes offered back to back, the first response held on bready for
    // 16 cycles. Each must be taken only after the response before it.
    master.pipelined = 1;
    master.hold_bready = 1;
    burst.delete();
    burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 70, 32'h01020304));
    burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 70, 32'h05060708, 4'b0110));
    burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 71, 32'h0a0b0c0d));
    burst.push_back(master.queue_write(cycle, ADDR_PLANE_HEALTH, 'hf));
    burst.push_back(master.queue_write(cycle, 'h028, 32'hffffffff));
    burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 70, 32'h0f0e0d0c, 4'b1001));
    burst.push_back(master.queue_write(cycle, ADDR_DROP_COUNT, 0));
    burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * 71, 32'h11111111, 4'b0001));
    wait_cycles(16);
    master.hold_bready = 0;
    foreach (burst[i]) begin
      wait_op(burst[i]);
      if (i > 0 && burst[i].address_cycle <= burst[i - 1].done_cycle) begin
        bench_fail($sformatf("axi_traffic: the write to 0x%03h was taken in cycle %0d, before the response to the one ahead in cycle %0d",
                             burst[i].address, burst[i].address_cycle, burst[i - 1].done_cycle));
      end
    end
    expect_read(ADDR_REACH + 4 * 70, 32'h0f06070c, "reach word 70 after three back-to-back writes");
    expect_read(ADDR_REACH + 4 * 71, 32'h0a0b0c11, "reach word 71 after two back-to-back writes");

    // The same under random bready
    master.back_pressure = 60;
    burst.delete();
    for (int i = 0; i < 12; i++) begin
      burst.push_back(master.queue_write(cycle, ADDR_REACH + 4 * (72 + i % 4), rng.next(), 4'(rng.range(1, 15))));
    end
    foreach (burst[i]) begin
      wait_op(burst[i]);
    end
    master.back_pressure = 0;
    master.pipelined = 0;
    for (int w = 72; w < 76; w++) begin
      axi_read(ADDR_REACH + 4 * w, data);
    end
    $display("check: axi_traffic: 20 writes offered back to back each waited for the response ahead and applied once, in order");

    drain(400, "axi_traffic");
    board.check_sequences("axi_traffic");
    read_registers("axi_traffic, after traffic");
  endtask

  // Cells to a destination that only this plane reaches, with a credit
  // return in the request's cycle 6, so that the cells' credits and the
  // return meet in one counter update
  task automatic cell_meets_return(int plane, int dest, int amount, int cells = 1);
    int taken_before;
    taken_before = driver.taken;
    send(dest, cells);
    while (driver.taken == taken_before) begin
      @(cycle_done);
    end
    repeat (5) begin
      transmitter[plane].forced_credit.push_back(0);
    end
    transmitter[plane].forced_credit.push_back(amount);
    wait_forced_credits(plane);
    wait_cycles(10);
  endtask

  // The four RC registers against the values given, in address order
  task automatic expect_counters(bit [31:0] values[4], string when);
    string names[4] = '{"DROP_COUNT", "CONT_DROP_COUNT", "CREDIT_ERROR", "REQ_ERROR_COUNT"};
    int addresses[4] = '{ADDR_DROP_COUNT, ADDR_CONT_DROP_COUNT, ADDR_CREDIT_ERROR, ADDR_REQ_ERROR_COUNT};
    for (int i = 0; i < 4; i++) begin
      expect_read(addresses[i], values[i], {names[i], " ", when});
    end
  endtask

  // Test: misuse that the registers count
  task automatic test_errors();
    bit [31:0] data;
    int seq_before;
    bit [31:0] credit_errors;
    bit [31:0] counter_values[4] = '{1, 1, 32'hff02_0302, 8};
    int other_address[$] = '{ADDR_ID, ADDR_PLANE_HEALTH, ADDR_STATUS, ADDR_PARITY_ERROR, ADDR_CONT_DROP_DEST, ADDR_CONT_DROP_SEQ,
                             ADDR_CREDIT_P0, ADDR_CREDIT_P0 + 4, ADDR_CREDIT_P0 + 8, ADDR_CREDIT_P0 + 12, ADDR_REACH + 4 * 4,
                             'h028, 'h02c, 'h400};
    bit [31:0] other_data[$] = '{0, 'hf, 0, 'hf, 'h1ff, 'hffff, 0, 0, 0, 0, 32'h08040102, 32'hffffffff, 32'hffffffff, 32'hffffffff};
    $display("errors: credit returns beyond 127 on every plane, meeting one or two cells at 127 and of 3, cell counts of 0 and 9 to 15, an unreachable destination, RC clears by address");
    transmitter[1].hold_credits = 1;
    transmitter[3].hold_credits = 1;
    start_up();
    set_reach_words(0, 3, 32'h05050505);
    set_reach_words(4, 4, 32'h08040102);

    // Plane 1 to 127 credits, then returns that would pass it
    transmitter[1].force_credits(127);
    wait_forced_credits(1);
    expect_read(ADDR_CREDIT_P0 + 4, 127, "CREDIT_P1 after 127 credits");
    transmitter[1].forced_credit.push_back(1);
    wait_forced_credits(1);
    expect_read(ADDR_CREDIT_P0 + 4, 127, "CREDIT_P1 after a return beyond 127");
    expect_read(ADDR_CREDIT_ERROR, 32'h0000_0100, "CREDIT_ERROR after a return beyond 127");
    send(16, 1);
    wait_sent(20, "one cell on plane 1");
    wait_cycles(16);
    expect_read(ADDR_CREDIT_P0 + 4, 126, "CREDIT_P1 after one cell");
    transmitter[1].forced_credit.push_back(2);
    wait_forced_credits(1);
    expect_read(ADDR_CREDIT_P0 + 4, 126, "CREDIT_P1 after a return of 2 at 126");
    transmitter[1].forced_credit.push_back(1);
    wait_forced_credits(1);
    expect_read(ADDR_CREDIT_P0 + 4, 127, "CREDIT_P1 after a return of 1 at 126");
    expect_read(ADDR_CREDIT_ERROR, 32'h0000_0200, "CREDIT_ERROR after two ignored returns");

    // Overflow is judged after the same update's assignment is taken off
    cell_meets_return(1, 16, 1);
    expect_read(ADDR_CREDIT_P0 + 4, 127, "CREDIT_P1 after one cell and a return of 1 in one update at 127");
    expect_read(ADDR_CREDIT_ERROR, 32'h0000_0200, "CREDIT_ERROR after one cell and a return of 1 in one update at 127");
    cell_meets_return(1, 16, 2);
    expect_read(ADDR_CREDIT_P0 + 4, 126, "CREDIT_P1 after one cell and a return of 2 in one update at 127");
    expect_read(ADDR_CREDIT_ERROR, 32'h0000_0300, "CREDIT_ERROR after one cell and a return of 2 in one update at 127");

    // Each plane judges its own overflow, with one or two cells in the update.
    // Destinations 17, 18 and 19 reach planes 0, 2 and 3 alone.
    credit_errors = 32'h0000_0300;
    for (int p = 0; p < PLANES; p++) begin
      int dest;
      int address;
      if (p == 1) begin
        continue;
      end
      dest = p == 0 ? 17 : 16 + p;
      address = ADDR_CREDIT_P0 + 4 * p;
      transmitter[p].hold_credits = 1;
      wait_cycles(4);
      transmitter[p].force_credits(CREDIT_LIMIT - board.model().credit[p]);
      wait_forced_credits(p);
      expect_read(address, 127, $sformatf("CREDIT_P%0d after filling it", p));
      transmitter[p].forced_credit.push_back(1);
      wait_forced_credits(p);
      credit_errors[8 * p +: 8]++;
      expect_read(address, 127, $sformatf("CREDIT_P%0d after a return beyond 127", p));
      cell_meets_return(p, dest, 1);
      expect_read(address, 127, $sformatf("CREDIT_P%0d after one cell and a return of 1 in one update at 127", p));
      cell_meets_return(p, dest, 2);
      credit_errors[8 * p +: 8]++;
      expect_read(address, 126, $sformatf("CREDIT_P%0d after one cell and a return of 2 in one update at 127", p));
      transmitter[p].forced_credit.push_back(1);
      wait_forced_credits(p);
      cell_meets_return(p, dest, 2, 2);
      expect_read(address, 127, $sformatf("CREDIT_P%0d after two cells and a return of 2 in one update at 127", p));
      cell_meets_return(p, dest, 1, 2);
      expect_read(address, 126, $sformatf("CREDIT_P%0d after two cells and a return of 1 in one update at 127", p));
      expect_read(ADDR_CREDIT_ERROR, credit_errors, $sformatf("CREDIT_ERROR after the overflow cases on plane %0d", p));
    end

    // A return of 3 is ignored and counted
    transmitter[3].forced_credit.push_back(1);
    transmitter[3].forced_credit.push_back(3);
    wait_forced_credits(3);
    expect_read(ADDR_CREDIT_P0 + 12, 127, "CREDIT_P3 after returns of 1 and 3 at 126");
    expect_read(ADDR_CREDIT_ERROR, 32'h0302_0302, "CREDIT_ERROR after a return of 3");

    // The plane's field saturates
    repeat (260) begin
      transmitter[3].forced_credit.push_back(3);
    end
    wait_forced_credits(3);
    expect_read(ADDR_CREDIT_ERROR, 32'hff02_0302, "CREDIT_ERROR after 261 returns of 3 on plane 3");
    expect_read(ADDR_CREDIT_P0 + 12, 127, "CREDIT_P3 after 261 returns of 3");

    // Cell counts out of range
    send(5, 2);
    send(5, 0);
    for (int cells = 9; cells <= 15; cells++) begin
      send(5, cells);
    end
    send(5, 3);
    wait_sent(100, "cell counts out of range");
    drain(200, "cell counts out of range");
    expect_read(ADDR_REQ_ERROR_COUNT, 8, "REQ_ERROR_COUNT after eight bad cell counts");
    if (board.model().seq_next[5] != 5) begin
      bench_fail("errors: the model's sequence of destination 5 is not 5");
    end
    $display("check: errors: requests of 2 and 3 cells around eight bad ones took sequence numbers 0 to 4");

    // An unreachable destination spends no sequence number
    send(300, 3);
    wait_sent(20, "unreachable destination");
    drain(100, "unreachable destination");
    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT after a request with no reach");
    set_reach(300, 'h1);
    clear_sent();
    log_descriptors = 1;
    send(300, 1);
    drain(100, "first request to 300");
    log_descriptors = 0;
    if (sent_seq.size() != 1 || sent_seq[0] != 0) begin
      bench_fail("errors: the first cell to 300 after a drop does not carry sequence number 0");
    end
    $display("check: errors: the request after the drop took sequence number 0");

    // A continuation dropped when plane 0 is made unhealthy under it
    send(17, 8);
    wait_sent(20, "eight cells for plane 0");
    axi_write(ADDR_PLANE_HEALTH, 'he);
    drain(100, "continuation dropped by health");
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    expect_read(ADDR_CONT_DROP_COUNT, 1, "CONT_DROP_COUNT after plane 0 became unhealthy under a continuation");

    // Every RC register holds a count. A write to any other address leaves
    // them all, and a write to one clears that one alone, whatever the strobes.
    expect_counters(counter_values, "before the writes to other addresses");
    foreach (other_address[i]) begin
      axi_write(other_address[i], other_data[i]);
      expect_counters(counter_values, $sformatf("after a write to 0x%03h", other_address[i]));
    end
    axi_write(ADDR_DROP_COUNT, 0, 4'b0001);
    counter_values[0] = 0;
    expect_counters(counter_values, "after a write of byte 0 to DROP_COUNT");
    axi_write(ADDR_CREDIT_ERROR, 32'hffffffff, 4'b0000);
    counter_values[2] = 0;
    expect_counters(counter_values, "after a write with no strobes to CREDIT_ERROR");
    axi_write(ADDR_REQ_ERROR_COUNT, 0, 4'b0100);
    counter_values[3] = 0;
    expect_counters(counter_values, "after a write of byte 2 to REQ_ERROR_COUNT");
    axi_write(ADDR_CONT_DROP_COUNT, 0);
    counter_values[1] = 0;
    expect_counters(counter_values, "after a write to CONT_DROP_COUNT");
    send(301, 1);
    send(5, 0);
    wait_sent(20, "counts after the clears");
    wait_cycles(20);
    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT counting again after the clear");
    expect_read(ADDR_REQ_ERROR_COUNT, 1, "REQ_ERROR_COUNT counting again after the clear");
    drain(200, "errors");
    board.check_sequences("errors");
    read_registers("errors");
  endtask

  // Requests with a cell count of 0 are taken and count toward the tie
  // pointer, so they move it without placing cells
  function automatic int tie_pointer_now();
    return (driver.taken - taken_at_reset) % PLANES;
  endfunction

  task automatic move_tie_pointer(int target, output int pointer);
    while (tie_pointer_now() != target) begin
      send(29, 0);
      wait_sent(20, "requests that move the tie pointer");
    end
    drain(40, "requests that move the tie pointer");
    pointer = tie_pointer_now();
    if (board.model().tie_pointer_now() != pointer) begin
      bench_fail($sformatf("selector: %0d requests taken since the core reset, but the model's tie pointer is %0d",
                           driver.taken - taken_at_reset, board.model().tie_pointer_now()));
    end
  endtask

  // A burst of one-cell requests to one destination with equal backlogs goes
  // to the planes in turn, from the burst's first tie pointer
  task automatic check_burst(int dest, int count, int pointer);
    int order[$];
    bit ok;
    ok = 1;
    for (int s = 0; s < count; s++) begin
      foreach (sent_seq[i]) begin
        if (sent_dest[i] == dest && sent_seq[i] == s) begin
          order.push_back(sent_plane[i]);
        end
      end
    end
    if (order.size() != count) begin
      ok = 0;
    end
    foreach (order[i]) begin
      if (order[i] != (pointer + i) % PLANES) begin
        ok = 0;
      end
    end
    if (!ok) begin
      bench_fail($sformatf("selector: a one-cell burst with equal backlogs from tie pointer %0d went to planes %s", pointer, list_text(order)));
    end
    $display("check: selector: a one-cell burst with equal backlogs from tie pointer %0d went to planes %s", pointer, list_text(order));
  endtask

  // Backlog of one destination on one plane, through a reach of that plane
  // alone. Below depth 8 the last request may wait in the port register and
  // read the reach table after the next write, so the cells must leave first.
  task automatic load_plane(int dest, int plane, int cells);
    set_reach(dest, 1 << plane);
    while (cells > 0) begin
      send(dest, cells > 1 ? 2 : 1);
      cells -= 2;
    end
    drain(100, "cells for one plane");
  endtask

  // Test: selector corner cases
  task automatic test_selector();
    int order[$];
    int last_cycle;
    int ninth_taken;
    int pointer;
    int made;
    int first_backlog[$] = '{1, 0, 3, 0, 5, 0, 15, 0, 17, 0, 40, 23, 14, 13, 30, 29, 46, 45, 62, 61, 33, 32};
    int second_backlog[$] = '{0, 1, 0, 3, 0, 5, 0, 15, 0, 17, 23, 40, 13, 14, 29, 30, 45, 46, 61, 62, 32, 33};
    $display("selector: initial credits, two credits for back-to-back requests, equal backlogs from two tie pointers, starvation, small backlog gaps between planes 0 and 2");
    start_up();

    // Credits returned from the first cycle pN_desc_active is high all count
    for (int p = 0; p < PLANES; p++) begin
      if (transmitter[p].active_since != active_rise_cycle[p]) begin
        bench_fail($sformatf("selector: plane %0d returned its first credits in cycle %0d, desc_active rose in cycle %0d",
                             p, transmitter[p].active_since, active_rise_cycle[p]));
      end
      expect_read(ADDR_CREDIT_P0 + 4 * p, 64, $sformatf("CREDIT_P%0d after credits from the first active cycle", p));
    end

    // Planes 0 and 2 now return credit only when told to
    transmitter[0].hold_credits = 1;
    transmitter[0].depart_percent = 0;
    transmitter[2].hold_credits = 1;
    transmitter[2].depart_percent = 0;

    // The request before the reset leaves a tie pointer of 1 for the reset to clear
    send(29, 0);
    wait_sent(20, "a request before the core reset");
    wait_cycles(10);
    request_core_reset(0);
    wait_cycles(4);
    request_core_reset(1);
    wait_ready(400, "core reset for the selector cases");
    wait_cycles(10);
    set_reach(10, 'h4);
    set_reach(11, 'h4);
    set_reach_words(10, 11, 32'h01010101);
    set_reach(50, 'h2);
    set_reach_words(7, 7, 32'h0f0f0f0f);

    // Two back-to-back two-cell requests on two credits
    transmitter[2].force_credits(2);
    wait_forced_credits(2);
    clear_sent();
    log_descriptors = 1;
    send(10, 2);
    send(10, 2);
    wait_cycles(40);
    if (sent_for(10) != 2) begin
      bench_fail($sformatf("selector: %0d cells left on two credits", sent_for(10)));
    end
    expect_read(ADDR_CREDIT_P0 + 8, 0, "CREDIT_P2 after two cells on two credits");
    $display("check: selector: back-to-back two-cell requests on two credits sent two cells");
    transmitter[2].forced_credit.push_back(1);
    wait_cycles(30);
    transmitter[2].forced_credit.push_back(1);
    wait_cycles(30);
    if (sent_for(10) != 4) begin
      bench_fail("selector: the continuation did not finish on two more credits");
    end

    // The same with one credit
    transmitter[2].force_credits(1);
    wait_forced_credits(2);
    send(11, 2);
    send(11, 2);
    wait_cycles(40);
    if (sent_for(11) != 1) begin
      bench_fail($sformatf("selector: %0d cells left on one credit", sent_for(11)));
    end
    expect_read(ADDR_CREDIT_P0 + 8, 0, "CREDIT_P2 after one cell on one credit");
    transmitter[2].force_credits(3);
    drain(200, "one-credit case");
    $display("check: selector: back-to-back two-cell requests on one credit sent one cell, then the rest in order");

    // Starvation: eight continuations for plane 0, one credit every eight cycles
    clear_sent();
    for (int i = 0; i < 8; i++) begin
      send(40 + i, 1);
    end
    send(50, 1);
    wait_cycles(30);
    if (driver.pending.size() != 1) begin
      bench_fail("selector: the eight starved requests were not all taken");
    end
    repeat (8) begin
      transmitter[0].forced_credit.push_back(1);
      repeat (7) begin
        transmitter[0].forced_credit.push_back(0);
      end
    end
    wait_sent(200, "request behind the starved continuations");
    ninth_taken = driver.last_taken_cycle;
    drain(100, "starvation");
    last_cycle = NEVER;
    foreach (sent_dest[i]) begin
      if (sent_dest[i] >= 40 && sent_dest[i] < 48) begin
        order.push_back(sent_dest[i]);
        last_cycle = sent_cycle[i];
      end
    end
    if (order.size() != 8) begin
      bench_fail($sformatf("selector: %0d of the eight starved cells left", order.size()));
    end
    if (ninth_taken < last_cycle - 3) begin
      bench_fail($sformatf("selector: a newer request was taken in cycle %0d before the last starved cell left in cycle %0d", ninth_taken, last_cycle));
    end
    $display("check: selector: the starved cells left for destinations %s, and the newer request was taken in cycle %0d after the last one left in cycle %0d",
             list_text(order), ninth_taken, last_cycle);

    // Equal backlogs: a one-cell burst from tie pointer 0 goes to planes 0, 1, 2, 3
    transmitter[0].force_credits(64);
    transmitter[2].force_credits(64);
    wait_forced_credits(0);
    wait_forced_credits(2);
    clear_sent();
    move_tie_pointer(0, pointer);
    for (int i = 0; i < 8; i++) begin
      send(30, 1);
    end
    drain(100, "equal backlogs");
    check_burst(30, 8, pointer);

    // From tie pointer 2 the preference starts at plane 2 and wraps to plane 0
    move_tie_pointer(2, pointer);
    for (int i = 0; i < 4; i++) begin
      send(31, 1);
    end
    drain(100, "equal backlogs from tie pointer 2");
    check_burst(31, 4, pointer);

    // Eight requests in a row to one destination that only plane 3 reaches,
    // each placing two of its three cells, so that every pass in flight
    // leaves a continuation
    set_reach(52, 'h8);
    clear_sent();
    made = board.model().continuations_made;
    for (int i = 0; i < 8; i++) begin
      send(52, 3);
    end
    wait_sent(60, "eight requests to one destination");
    drain(300, "eight requests to one destination");
    if (sent_for(52) != 24 || board.model().continuations_made - made != 8) begin
      bench_fail($sformatf("selector: eight 3-cell requests to 52 sent %0d cells and left %0d continuations",
                           sent_for(52), board.model().continuations_made - made));
    end
    $display("check: selector: eight 3-cell requests to one destination left eight continuations and sent all 24 cells (queue depth up to %0d, %0d cycles with a pass held in the port register)",
             board.model().queue_peak, board.model().stall_cycles);

    // Planes 0 and 2 alone, from backlogs a small gap apart either way.
    // Bursts to one destination close the gap through the corrections for
    // the passes ahead, then alternate between equal and off by one, across
    // a multiple of 16 for the pairs that start just below one. Cells for
    // plane 1 in between move the tie pointer against that rhythm.
    set_reach(239, 'h2);
    for (int p = 0; p <= 2; p += 2) begin
      if (board.model().credit[p] < 100) begin
        transmitter[p].force_credits(100 - board.model().credit[p]);
        wait_forced_credits(p);
      end
      transmitter[p].hold_credits = 0;
      transmitter[p].credit_on_receipt = 1;
    end
    foreach (first_backlog[i]) begin
      int dest;
      int gap;
      dest = 240 + i;
      load_plane(dest, 0, first_backlog[i]);
      load_plane(dest, 2, second_backlog[i]);
      set_reach(dest, 'h5);
      wait_cycles(8);
      if (board.model().backlog_of(0, dest) != first_backlog[i] || board.model().backlog_of(2, dest) != second_backlog[i]) begin
        bench_fail($sformatf("selector: destination %0d starts from backlogs %0d and %0d, not %0d and %0d", dest,
                             board.model().backlog_of(0, dest), board.model().backlog_of(2, dest), first_backlog[i], second_backlog[i]));
      end
      gap = first_backlog[i] > second_backlog[i] ? first_backlog[i] - second_backlog[i] : second_backlog[i] - first_backlog[i];
      repeat (gap + 40) begin
        int draw;
        draw = rng.range(0, 99);
        send(draw < 20 ? 239 : dest, draw >= 80 ? 2 : 1);
      end
      // Below depth 8 requests to one word wait in the port register behind
      // the passes in cycles FWD_DEPTH + 1 to 8, about two cycles a request
      wait_sent(WINDOW_DEPTH < WRITE_DISTANCE ? 3 * (gap + 40) : 100, "burst on planes 0 and 2");
    end
    drain(100, "bursts on planes 0 and 2");
    $display("check: selector: bursts on planes 0 and 2 from %0d pairs of backlogs up to 17 apart, closing the gap and crossing multiples of 16", first_backlog.size());
    log_descriptors = 0;
    board.check_sequences("selector");
    read_registers("selector");
  endtask

  // Test: health changes against continuations and head-of-line blocking
  task automatic test_health();
    bit [31:0] data;
    int blocked;
    int seq;
    int issue;
    int latency;
    $display("health: a plane made unhealthy under a continuation, head-of-line blocking, first-pass drops, health at the bvalid edge");
    transmitter[0].hold_credits = 1;
    transmitter[1].hold_credits = 1;
    start_up();
    set_reach(60, 'h1);
    set_reach(70, 'h2);
    set_reach_words(20, 20, 32'h08080808);
    set_reach_words(0, 7, 32'h0d0d0d0d);

    // Continuation in flight when its only plane becomes unhealthy
    transmitter[0].forced_credit.push_back(1);
    wait_forced_credits(0);
    seq = board.model().seq_next[60];
    send(60, 3);
    wait_sent(20, "request to 60");
    wait_cycles(40);
    if (req_ready !== 1'b0) begin
      bench_fail("health: req_ready is high with a continuation waiting for plane 0");
    end
    axi_write(ADDR_PLANE_HEALTH, 'he);
    wait_ready(40, "continuation dropped by health");
    wait_cycles(10);
    expect_read(ADDR_CONT_DROP_COUNT, 1, "CONT_DROP_COUNT after plane 0 became unhealthy");
    expect_read(ADDR_CONT_DROP_DEST, 32'h8000_0000 | 60, "CONT_DROP_DEST");
    expect_read(ADDR_CONT_DROP_SEQ, ((seq + 2) << 16) | (seq + 1), "CONT_DROP_SEQ");

    // A first pass with no healthy plane is dropped and spends nothing
    send(60, 2);
    wait_sent(20, "request to 60 with plane 0 unhealthy");
    wait_cycles(20);
    expect_read(ADDR_DROP_COUNT, 1, "DROP_COUNT after a request with no healthy plane");
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    transmitter[0].forced_credit.push_back(2);
    wait_forced_credits(0);
    clear_sent();
    log_descriptors = 1;
    send(60, 2);
    drain(100, "request to 60 after health returned");
    if (sent_seq.size() != 2 || sent_seq[0] != seq + 3) begin
      bench_fail("health: the request after the drops does not continue the sequence");
    end

    // Head-of-line blocking behind plane 1 without credit
    send(70, 1);
    wait_sent(20, "request to 70");
    wait_cycles(10);
    for (int i = 0; i < 6; i++) begin
      send(80, 2);
    end
    blocked = 0;
    repeat (100) begin
      @(cycle_done);
      if (req_ready === 1'b1) begin
        bench_fail("health: req_ready rose while a continuation waited for plane 1");
      end
      blocked++;
    end
    $display("check: health: req_ready held low for %0d cycles behind a continuation for plane 1 with no credit", blocked);
    transmitter[1].forced_credit.push_back(1);
    wait_sent(60, "requests behind the blocked continuation");
    drain(100, "head-of-line blocking");
    if (sent_for(70) != 1 || sent_for(80) != 12) begin
      bench_fail("health: the blocked cells did not all leave after the credit");
    end

    // Clearing the blocking plane's health drops the continuation
    seq = board.model().seq_next[70];
    send(70, 4);
    wait_sent(20, "second request to 70");
    wait_cycles(30);
    axi_write(ADDR_PLANE_HEALTH, 'hd);
    wait_ready(40, "continuation dropped by clearing plane 1");
    wait_cycles(10);
    expect_read(ADDR_CONT_DROP_COUNT, 2, "CONT_DROP_COUNT after plane 1 was cleared");
    expect_read(ADDR_CONT_DROP_DEST, 32'h8000_0000 | 70, "CONT_DROP_DEST after the second drop");
    expect_read(ADDR_CONT_DROP_SEQ, ((seq + 3) << 16) | seq, "CONT_DROP_SEQ after the second drop");
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    log_descriptors = 0;

    // A health write's bvalid edge meets a continuation's cycle 2, then the
    // cycle 2 just before it. The request is placed so that its third
    // continuation has cycle 0 in h + 24.
    issue = cycle;
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    latency = board.response_cycle - issue;
    for (int offset = 0; offset <= 1; offset++) begin
      int h;
      int response;
      int rise;
      transmitter[0].forced_credit.push_back(1);
      wait_forced_credits(0);
      h = cycle + 4;
      if ((h + 26 + offset - latency) % 2 != issue % 2) begin
        h++;
      end
      response = h + 26 + offset;
      driver.push(60, 3, next_tag, h);
      next_tag = (next_tag + 1) & 'hff;
      while (cycle < response - latency) begin
        @(cycle_done);
      end
      if (driver.last_taken_cycle != h) begin
        bench_fail($sformatf("health: the request to 60 was taken in cycle %0d, not %0d", driver.last_taken_cycle, h));
      end
      axi_write(ADDR_PLANE_HEALTH, 'he);
      if (board.response_cycle != response) begin
        bench_fail($sformatf("health: bvalid rose in cycle %0d, not in cycle %0d as the first write's latency gave, so the case missed its continuation",
                             board.response_cycle, response));
      end
      wait_ready(40, "continuation dropped at the bvalid edge");
      rise = latest_ready_rise;
      if (rise != (offset == 0 ? response + 1 : response + 8)) begin
        bench_fail($sformatf("health: with bvalid first high in cycle %0d and a continuation's cycle 2 in cycle %0d, req_ready rose in cycle %0d",
                             response, h + 26, rise));
      end
      $display("check: health: bvalid first high in cycle %0d, a continuation's cycle 2 in cycle %0d, dropped and req_ready high in cycle %0d",
               response, h + 26, rise);
      axi_write(ADDR_PLANE_HEALTH, 'hf);
    end

    // Health changes under traffic to several planes
    for (int p = 0; p < 2; p++) begin
      transmitter[p].hold_credits = 0;
      transmitter[p].configure(64, 100, 100, 0);
      transmitter[p].force_credits(48);
    end
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 0;
    traffic_high = 31;
    traffic_cells_low = 1;
    traffic_cells_high = 6;
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(rng.range(20, 40));
      axi_write(ADDR_PLANE_HEALTH, i % 2 == 0 ? 'h9 : 'hf);
    end
    axi_write(ADDR_PLANE_HEALTH, 'hf);
    drain(400, "health");
    board.check_sequences("health");
    read_registers("health");
  endtask

  // Test: the backlog bound on one plane
  task automatic test_backlog_limit();
    int stalled;
    int peak;
    int sent_before;
    $display("backlog_limit: two-cell requests every cycle to a destination only plane 0 reaches, with no departures");
    transmitter[0].configure(64, 0, 100, 0);
    transmitter[0].credit_on_receipt = 1;
    start_up();
    set_reach(9, 'h1);
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_low = 9;
    traffic_high = 9;
    traffic_cells_low = 2;
    traffic_cells_high = 2;
    traffic_on = 1;
    stalled = 0;
    while (stalled < 60) begin
      @(cycle_done);
      if (desc_valid[0] === 2'b00 && req_ready === 1'b0) begin
        stalled++;
      end else begin
        stalled = 0;
      end
    end
    peak = board.model().backlog_of(0, 9);
    $display("check: backlog_limit: plane 0 stopped at a backlog of %0d for destination 9 in cycle %0d", peak, cycle);
    if (peak <= BACKLOG_BOUND || peak > BACKLOG_BOUND + 2) begin
      bench_fail($sformatf("backlog_limit: the backlog stopped at %0d, not just above %0d", peak, BACKLOG_BOUND));
    end
    if (board.plane_cells[0] != peak) begin
      bench_fail($sformatf("backlog_limit: plane 0 took %0d cells", board.plane_cells[0]));
    end
    sent_before = board.plane_cells[0];
    transmitter[0].depart_percent = 100;
    wait_cycles(200);
    if (board.plane_cells[0] <= sent_before) begin
      bench_fail("backlog_limit: traffic did not resume after departures");
    end
    $display("check: backlog_limit: %0d more cells left once plane 0 departed, backlog now %0d",
             board.plane_cells[0] - sent_before, board.model().backlog_of(0, 9));
    traffic_on = 0;
    drain(200, "backlog_limit");
    board.check_sequences("backlog_limit");
    read_registers("backlog_limit");
  endtask

  task automatic wait_transmitters_empty(int limit, string what);
    int start;
    start = cycle;
    for (int p = 0; p < PLANES; p++) begin
      while (transmitter[p].held.size() > 0 || transmitter[p].owed > 0) begin
        if (cycle - start > limit) begin
          bench_fail($sformatf("cycle %0d: plane %0d still holds %0d descriptors after %0d cycles (%s)", cycle, p, transmitter[p].held.size(), limit, what));
        end
        @(cycle_done);
      end
    end
    wait_cycles(4);
  endtask

  // Four one-cell requests to one destination. From equal backlogs they go
  // to the four planes in turn, whatever the tie pointer. A count two too
  // high on one plane, or on two planes and not the others, moves a cell.
  task automatic send_round(int dest);
    repeat (PLANES) begin
      send(dest, 1);
    end
  endtask

  // Test: counter words past 256 departures and across a core reset
  task automatic test_counters();
    int loaded[$];
    int stray[$];
    int checked[$];
    int fewest;
    int waited;
    $display("counters: one lane past 256 departures on every plane, cells held over a core reset on every counter word, departures and credits while pN_desc_active is low");
    start_up();
    set_reach_words(0, 0, 32'h0f0f0f0f);

    // Lane 3 of word 0 past 256 departures on every plane, departing in
    // consecutive cycles
    fewest = 0;
    waited = 0;
    while (fewest < 400) begin
      if (driver.pending.size() < 3) begin
        send(rng.chance(85) ? 3 : rng.range(0, 2), rng.range(1, 8));
      end
      @(cycle_done);
      fewest = board.model().departed[0][3];
      for (int p = 1; p < PLANES; p++) begin
        if (board.model().departed[p][3] < fewest) begin
          fewest = board.model().departed[p][3];
        end
      end
      waited++;
      if (waited > 2500) begin
        bench_fail($sformatf("counters: destination 3 has only %0d departures on some plane after %0d cycles", fewest, waited));
      end
    end
    drain(400, "departures of destination 3");
    wait_transmitters_empty(800, "departures of destination 3");
    $display("check: counters: destination 3 departed %0d/%0d/%0d/%0d cells on planes 0 to 3",
             board.model().departed[0][3], board.model().departed[1][3], board.model().departed[2][3], board.model().departed[3][3]);

    // Two lanes of every counter word and all four of word 127 hold two
    // cells on each of two planes, which keep them until the core reset
    // drops them. The pairs differ, since every partition may keep the
    // same words.
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].depart_percent = 0;
      transmitter[p].credit_on_receipt = 1;
    end
    for (int w = 0; w < REACH_WORDS; w++) begin
      bit [31:0] value;
      value = 32'h0f0f0f0f;
      value[8 * (w % 4) +: 8] = 8'h03;
      value[8 * ((w + 2) % 4) +: 8] = 8'h0c;
      loaded.push_back(4 * w + w % 4);
      loaded.push_back(4 * w + (w + 2) % 4);
      if (w == REACH_WORDS - 1) begin
        value[7:0] = 8'h05;
        value[23:16] = 8'h0a;
        loaded.push_back(4 * w);
        loaded.push_back(4 * w + 2);
      end
      axi_write(ADDR_REACH + 4 * w, value);
    end
    foreach (loaded[i]) begin
      send(loaded[i], 4);
    end
    wait_sent(800, "cells held over the core reset");
    drain(200, "cells held over the core reset");
    foreach (loaded[i]) begin
      int held;
      held = 0;
      for (int p = 0; p < PLANES; p++) begin
        held += board.model().backlog_of(p, loaded[i]);
      end
      if (held != 4) begin
        bench_fail($sformatf("counters: destination %0d has a backlog of %0d over the planes before the reset, not 4", loaded[i], held));
      end
    end
    $display("check: counters: %0d destinations, two on every counter word, hold two cells on each of two planes when rst_n falls", loaded.size());

    // Stray departures and credits on every plane while it is not active,
    // to destinations near both ends of the sweep
    for (int p = 0; p < PLANES; p++) begin
      stray_dest[p][0] = 4 * (2 * p + 1) + 2;
      stray_dest[p][1] = 4 * (126 - 2 * p) + 1;
      stray_count[p] = 0;
      stray.push_back(stray_dest[p][0]);
      stray.push_back(stray_dest[p][1]);
    end
    stray_on = 1;
    request_core_reset(0);
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].depart_percent = 100;
      transmitter[p].credit_on_receipt = 0;
    end
    wait_cycles(4);
    request_core_reset(1);
    wait_ready(400, "core reset with cells held");
    stray_on = 0;
    check_reset_timing("counters", core_release_cycle, SWEEP_CYCLES);
    $display("check: counters: %0d/%0d/%0d/%0d stray departures and credits while planes 0 to 3 were not active",
             stray_count[0], stray_count[1], stray_count[2], stray_count[3]);
    set_reach_words(0, REACH_WORDS - 1, 32'h0f0f0f0f);

    // Every count is 0 after the sweep, so each round gives every plane one cell
    clear_sent();
    log_descriptors = 1;
    foreach (loaded[i]) begin
      send_round(loaded[i]);
      checked.push_back(loaded[i]);
    end
    foreach (stray[i]) begin
      send_round(stray[i]);
      checked.push_back(stray[i]);
    end
    wait_sent(1500, "rounds after the core reset");
    drain(400, "rounds after the core reset");
    log_descriptors = 0;
    foreach (checked[i]) begin
      int planes[PLANES];
      for (int p = 0; p < PLANES; p++) begin
        planes[p] = 0;
      end
      foreach (sent_dest[k]) begin
        if (sent_dest[k] == checked[i]) begin
          planes[sent_plane[k]]++;
        end
      end
      if (planes[0] != 1 || planes[1] != 1 || planes[2] != 1 || planes[3] != 1) begin
        bench_fail($sformatf("counters: four one-cell requests to %0d after the core reset went %0d/%0d/%0d/%0d to planes 0 to 3",
                             checked[i], planes[0], planes[1], planes[2], planes[3]));
      end
    end
    $display("check: counters: after the sweep, four one-cell requests to each of %0d destinations gave one cell to every plane", checked.size());

    wait_transmitters_empty(800, "counters");
    for (int p = 0; p < PLANES; p++) begin
      expect_read(ADDR_CREDIT_P0 + 4 * p, transmitter[p].capacity, $sformatf("CREDIT_P%0d after stray credits while plane %0d was not active", p, p));
    end
    board.check_sequences("counters");
    read_registers("counters");
  endtask

  // Counter word flips named by +regfile_flip, read as the register-file model reads them
  int flip_plane[$];
  int flip_array[$];
  int flip_word[$];
  int flip_bit[$];
  int flip_edge[$];

  function automatic int text_position(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void take_flip(string entry);
    string field[4];
    int count;
    int start;
    int at;
    string names[3] = '{"u_enqueue_array", "u_departure_array", "u_mirror_array"};
    count = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry.getc(i) == ":") begin
        if (count < 4) begin
          field[count] = entry.substr(start, i - 1);
        end
        count++;
        start = i + 1;
      end
    end
    at = text_position(field[0], "u_plane");
    if (count != 4 || at < 0 || at + 7 >= field[0].len()) begin
      bench_fail($sformatf("regfile_flip entry '%s' does not name u_planeN and an array as PATH:WORD:BIT:EDGE", entry));
      return;
    end
    flip_plane.push_back(field[0].getc(at + 7) - "0");
    flip_array.push_back(-1);
    foreach (names[a]) begin
      if (text_position(field[0], names[a]) >= 0) begin
        flip_array[$] = a;
      end
    end
    flip_word.push_back(field[1].atoi());
    flip_bit.push_back(field[2].atoi());
    flip_edge.push_back(field[3].atoi());
    if (flip_plane[$] < 0 || flip_plane[$] >= PLANES || flip_array[$] < 0 || flip_word[$] >= DESTS / 4 || flip_bit[$] > 63 || flip_edge[$] < 1) begin
      bench_fail($sformatf("regfile_flip entry '%s' names no counter word the bench can follow", entry));
    end
  endfunction

  function automatic bit read_flips();
    string list;
    int start;
    if (!$value$plusargs("regfile_flip=%s", list)) begin
      return 0;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        take_flip(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    return flip_plane.size() > 0;
  endfunction

  function automatic int flip_dest(int i);
    return 4 * flip_word[i] + flip_bit[i] / 16;
  endfunction

  function automatic string array_name(int array);
    return array == ARRAY_ENQUEUE ? "enqueue" : array == ARRAY_DEPARTURE ? "departure" : "mirror";
  endfunction

  function automatic string flip_text(int i);
    return $sformatf("%s lane of %0d on plane %0d (bit %0d of word %0d)", array_name(flip_array[i]),
                     flip_dest(i), flip_plane[i], flip_bit[i], flip_word[i]);
  endfunction

  function automatic string placement_text(int dest);
    int planes[PLANES];
    for (int p = 0; p < PLANES; p++) begin
      planes[p] = 0;
    end
    foreach (sent_dest[i]) begin
      if (sent_dest[i] == dest) begin
        planes[sent_plane[i]]++;
      end
    end
    return $sformatf("%0d/%0d/%0d/%0d", planes[0], planes[1], planes[2], planes[3]);
  endfunction

  function automatic string seen_backlog_text(int dest);
    return $sformatf("%0d/%0d/%0d/%0d", board.model().seen_backlog(0, dest), board.model().seen_backlog(1, dest),
                     board.model().seen_backlog(2, dest), board.model().seen_backlog(3, dest));
  endfunction

  // A request to a corrupted lane, with the backlogs a lookup reads and where the cells went
  task automatic request_lane(int dest, int cells, string why);
    string backlogs;
    backlogs = seen_backlog_text(dest);
    clear_sent();
    log_descriptors = 1;
    send(dest, cells);
    drain(100, why);
    log_descriptors = 0;
    $display("check: parity: %0d cells to %0d %s read backlogs %s and went %s to planes 0 to 3",
             cells, dest, why, backlogs, placement_text(dest));
  endtask

  // Test: counter words inverted in the partitions' register files
  task automatic test_parity();
    int expected;
    int first_flip;
    int last_flip;
    int last_dest;
    int plane_flips[PLANES];
    $display("parity: one bit inverted in a counter word of the enqueue, departure and mirror arrays, the reads that find it, PARITY_ERROR through an AXI reset and until a core reset");
    if (!read_flips()) begin
      bench_fail("parity: no +regfile_flip names a counter word to invert");
    end
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p].configure(64, 0, 100, 0);
      plane_flips[p] = 0;
    end

    // One flip a plane, so that each PARITY_ERROR bit tells of one flip
    first_flip = flip_edge[0];
    last_flip = flip_edge[0];
    foreach (flip_plane[i]) begin
      plane_flips[flip_plane[i]]++;
      if (plane_flips[flip_plane[i]] > 1) begin
        bench_fail($sformatf("parity: more than one flip on plane %0d", flip_plane[i]));
      end
      first_flip = flip_edge[i] < first_flip ? flip_edge[i] : first_flip;
      last_flip = flip_edge[i] > last_flip ? flip_edge[i] : last_flip;
      board.model().plan_flip(flip_edge[i], flip_plane[i], flip_array[i], flip_word[i], flip_bit[i]);
    end
    start_up();
    foreach (flip_plane[i]) begin
      set_reach_words(flip_word[i], flip_word[i], 32'h0f0f0f0f);
    end

    // Two cells on every plane for each lane, then quiet until the flips
    foreach (flip_plane[i]) begin
      send(flip_dest(i), 8);
    end
    drain(200, "backlog before the flips");
    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR before the flips");
    if (cycle >= first_flip - 2) begin
      bench_fail($sformatf("parity: cycle %0d: the backlog was not in place before the first flip at edge %0d", cycle, first_flip));
    end
    $display("check: parity: backlog in place and PARITY_ERROR read by cycle %0d, flips at edges %0d to %0d", cycle, first_flip, last_flip);
    while (cycle < last_flip + 2) begin
      @(cycle_done);
    end
    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after the flips, before any read of the words");

    // Requests with no cells look nothing up
    foreach (flip_plane[i]) begin
      send(flip_dest(i), 0);
    end
    drain(100, "requests with no cells");
    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after requests with no cells to every corrupted lane");

    // The first read of each corrupted lane sets its plane's bit. A lookup
    // reads the mirror and not the departure array, which only a departure of
    // that lane reads.
    expected = 0;
    foreach (flip_plane[i]) begin
      int dest;
      dest = flip_dest(i);
      if (flip_array[i] == ARRAY_DEPARTURE) begin
        request_lane(dest, 4, "before its departure");
        expect_read(ADDR_PARITY_ERROR, expected, $sformatf("PARITY_ERROR after a lookup over the %s", flip_text(i)));
        transmitter[flip_plane[i]].forced_departure.push_back(dest);
        wait_cycles(12);
      end else begin
        request_lane(dest, 6, "after the flip");
      end
      expected |= 1 << flip_plane[i];
      expect_read(ADDR_PARITY_ERROR, expected, $sformatf("PARITY_ERROR after the first read of the %s", flip_text(i)));
    end

    // The counts are used as read. A departure copies the departure word
    // into the mirror, which mends a flip in the mirror.
    foreach (flip_plane[i]) begin
      int dest;
      dest = flip_dest(i);
      if (flip_array[i] == ARRAY_MIRROR) begin
        transmitter[flip_plane[i]].forced_departure.push_back(dest);
        wait_cycles(12);
      end
      request_lane(dest, 4, "later");
    end
    expect_read(ADDR_PARITY_ERROR, expected, "PARITY_ERROR after more reads of the corrupted lanes");

    // The bits are kept through an AXI reset
    request_axi_reset(0);
    wait_cycles(8);
    request_axi_reset(1);
    wait_ready(400, "AXI reset with parity errors");
    expect_read(ADDR_PARITY_ERROR, expected, "PARITY_ERROR after an AXI reset");
    foreach (flip_plane[i]) begin
      set_reach_words(flip_word[i], flip_word[i], 32'h0f0f0f0f);
    end

    // The last lookup before the core reset reads a lane that is still bad,
    // which the read port then holds through the reset
    last_dest = -1;
    foreach (flip_plane[i]) begin
      int dest;
      dest = flip_dest(i);
      if (board.model().lane_bad(ARRAY_ENQUEUE, flip_plane[i], dest, cycle + 2)
          || board.model().lane_bad(ARRAY_MIRROR, flip_plane[i], dest, cycle + 2)) begin
        last_dest = dest;
      end
    end
    if (last_dest < 0) begin
      bench_fail("parity: no enqueue or mirror lane is still corrupted for the lookup before the core reset");
    end
    request_lane(last_dest, 1, "before the core reset");
    request_core_reset(0);
    wait_cycles(4);
    request_core_reset(1);
    wait_ready(400, "core reset after the parity errors");
    wait_cycles(10);
    expect_read(ADDR_PARITY_ERROR, 0, $sformatf("PARITY_ERROR after a core reset, with the read port holding the bad lane of %0d", last_dest));

    // The sweep cleared every count, so each round gives every plane one cell
    clear_sent();
    log_descriptors = 1;
    foreach (flip_plane[i]) begin
      send_round(flip_dest(i));
    end
    drain(200, "rounds after the core reset");
    log_descriptors = 0;
    foreach (flip_plane[i]) begin
      int dest;
      dest = flip_dest(i);
      if (placement_text(dest) != "1/1/1/1") begin
        bench_fail($sformatf("parity: four one-cell requests to %0d after the core reset went %s to planes 0 to 3", dest, placement_text(dest)));
      end
    end
    $display("check: parity: after the sweep, four one-cell requests to each corrupted lane gave one cell to every plane");
    expect_read(ADDR_PARITY_ERROR, 0, "PARITY_ERROR after lookups of the swept words");
    $display("check: parity: %0d reads found bad parity", board.model().parity_reads);
    board.check_sequences("parity");
    read_registers("parity");
  endtask

  // Test: a reach entry written while a request waits in the port register.
  // Request A to word w is taken in cycle h, and request B to another lane of
  // w in h + 7, so below depth 8 B waits while A is in cycles FWD_DEPTH + 1
  // to 8 and reads the reach table when it leaves. The write to B's entry is
  // taken at edges from h + 6 to h + 9 around that read.
  task automatic test_reach_hold();
    int offsets[8] = '{6, 7, 8, 9, 6, 7, 8, 9};
    int old_entry[8] = '{'h1, 'h4, 'h0, 'h2, 'h8, 'h1, 'h2, 'h0};
    int new_entry[8] = '{'h2, 'h0, 'h8, 'h4, 'h1, 'h8, 'h0, 'h4};
    int latency;
    int hold;
    int drops;
    int meetings;
    axi_op op;
    $display("reach_hold: reach entries written while a request waits in the port register behind a pass to its counter word");
    start_up();

    // Cycles that B waits, and the edge that takes a write queued in a cycle with axi_phase high
    hold = 0;
    for (int c = STAGE_2_CYCLE; c <= WRITE_DISTANCE && c > WINDOW_DEPTH; c++) begin
      hold++;
    end
    while (axi_phase !== 1'b1) begin
      @(cycle_done);
    end
    op = master.queue_write(cycle, ADDR_REACH + 4 * 31, 32'h0f0f0f0f);
    wait_op(op);
    latency = op.address_cycle - op.issue_cycle;

    drops = 0;
    meetings = 0;
    foreach (offsets[a]) begin
      int word;
      int first_dest;
      int held_dest;
      int queue_cycle;
      int h;
      int read_cycle;
      int taken;
      int first_taken;
      int held_taken;
      int entry;
      bit literal_new;
      bit actual_new;
      word = 32 + a;
      first_dest = 4 * word + 1;
      held_dest = 4 * word + 2;
      set_reach(first_dest, 'hf);
      set_reach(held_dest, old_entry[a]);
      drain(40, "reach entries before the case");

      // The write is queued in queue_cycle, which has axi_phase high
      while (axi_phase !== 1'b1) begin
        @(cycle_done);
      end
      queue_cycle = cycle + 12;
      h = queue_cycle + latency - offsets[a];
      read_cycle = h + 8 + hold;
      taken = driver.taken;
      driver.push(first_dest, 1, next_tag, h);
      driver.push(held_dest, 1, (next_tag + 1) & 'hff, h + 7);
      next_tag = (next_tag + 2) & 'hff;
      clear_sent();
      log_descriptors = 1;
      while (cycle < queue_cycle) begin
        @(cycle_done);
      end
      op = master.queue_write(cycle, ADDR_REACH + 4 * word, new_entry[a] << 16, 4'b0100);
      while (driver.taken < taken + 1) begin
        @(cycle_done);
      end
      first_taken = driver.last_taken_cycle;
      while (driver.taken < taken + 2) begin
        @(cycle_done);
      end
      held_taken = driver.last_taken_cycle;
      wait_op(op);
      drain(60, "held request");
      log_descriptors = 0;
      if (op.address_cycle != queue_cycle + latency || first_taken != h || held_taken != h + 7) begin
        bench_fail($sformatf("reach_hold: the write was taken in cycle %0d and the requests in %0d and %0d, not in %0d, %0d and %0d",
                             op.address_cycle, first_taken, held_taken, queue_cycle + latency, h, h + 7));
      end

      // The write lands at the end of the cycle after the edge that takes
      // it, and a read at that edge still returns the old entry. B reads in
      // its own cycle 1, the cycle in which it leaves the port register.
      actual_new = op.address_cycle + 1 < read_cycle;
      literal_new = op.address_cycle + 1 < h + 8;
      entry = actual_new ? new_entry[a] : old_entry[a];
      if (entry == 0) begin
        drops++;
        if (sent_for(held_dest) != 0) begin
          bench_fail($sformatf("reach_hold: the request to %0d sent a cell, but its entry was 0", held_dest));
        end
      end else if (sent_for(held_dest) != 1 || entry != 1 << sent_plane[sent_plane.size() - 1]
                   || sent_dest[sent_dest.size() - 1] != held_dest || sent_cycle[sent_cycle.size() - 1] != read_cycle + 9) begin
        bench_fail($sformatf("reach_hold: the request to %0d taken in cycle %0d sent %0d cells, the last on plane %0d in cycle %0d, expected one on reach %04b in cycle %0d",
                             held_dest, held_taken, sent_for(held_dest), sent_plane[sent_plane.size() - 1], sent_cycle[sent_cycle.size() - 1],
                             entry[3:0], read_cycle + 9));
      end
      if (hold > 0 && actual_new != literal_new) begin
        meetings++;
      end
      $display("check: reach_hold: write taken at the edge ending cycle %0d, request taken in cycle %0d and held %0d cycles, reach %04b read in cycle %0d, where the table held %04b in cycle %0d",
               op.address_cycle, held_taken, hold, entry[3:0], read_cycle, (literal_new ? new_entry[a] : old_entry[a]) & 'hf, h + 8);
    end
    expect_read(ADDR_DROP_COUNT, drops, "DROP_COUNT after the held requests");

    // The case must have happened, here and in the model
    if (meetings == 0 || board.model().reach_hold_meetings != meetings) begin
      bench_fail($sformatf("reach_hold: %0d requests waited in the port register while their reach entry changed, the model saw %0d",
                           meetings, board.model().reach_hold_meetings));
      return;
    end
    $display("check: reach_hold: %0d requests waited in the port register while their reach entry changed, each using the entry of the cycle it left", meetings);
    board.check_sequences("reach_hold");
    read_registers("reach_hold");
  endtask

  initial begin : test_sequence
    rst_n = 1;
    axi_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    req_valid = 0;
    req_dest = 0;
    req_cells = 0;
    req_tag = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    for (int p = 0; p < PLANES; p++) begin
      dep_valid[p] = 0;
      dep_dest[p] = 0;
      credit[p] = 0;
      active_rise_cycle[p] = NEVER;
      active_before[p] = 0;
    end
    core_reset_pending = 0;
    axi_reset_pending = 0;
    core_in_reset = 0;
    axi_in_reset = 0;
    core_fell = 0;
    axi_fell = 0;
    core_level = 1;
    axi_level = 1;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    axi_assert_cycle = 0;
    ready_rise_cycle = NEVER;
    axi_release_cycle = NEVER;
    ready_before = 0;
    phase_before = 0;
    start_edges = 0;
    phase_running = 0;
    phase_last = 0;
    phase_stopped = 0;
    phase_checked = 0;
    traffic_on = 0;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap_percent = 0;
    burst_left = 0;
    next_tag = 0;
    log_descriptors = 0;
    stray_on = 0;
    for (int p = 0; p < PLANES; p++) begin
      stray_count[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    driver = new();
    master = new(seed + 100);
    board = new();
    board.check_from = POWER_UP_CYCLES;
    for (int p = 0; p < PLANES; p++) begin
      transmitter[p] = new(p, seed * 8 + p);
    end

    #0.2;
    rst_n = 0;
    axi_rst_n = 0;

    // A run may name several tests after commas. Each starts from both
    // resets, as the first does from power-up.
    begin
      string names[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          restart();
        end
        max_cycles = cycle + (names[i] == "backlog_limit" ? 20000 : 9000);
        case (names[i])
          "workload": test_workload();
          "random": test_random();
          "core_reset": test_core_reset();
          "axi_reset": test_axi_reset();
          "reset_edges": test_reset_edges();
          "axi_traffic": test_axi_traffic();
          "errors": test_errors();
          "selector": test_selector();
          "health": test_health();
          "backlog_limit": test_backlog_limit();
          "counters": test_counters();
          "parity": test_parity();
          "reach_hold": test_reach_hold();
          default: bench_fail({"unknown test ", names[i]});
        endcase
      end
    end

    wait_cycles(2);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
