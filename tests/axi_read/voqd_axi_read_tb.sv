// Directed test of AXI4-Lite reads at the ports of voqd
//
// The master writes every reach word with its own value, then reads each
// reach word twice and a set of registers and unmapped addresses, in an
// order drawn from the seed. From the axi_clk edge at which the slave takes
// a read until the edge at which its response is accepted, the master drives
// a fresh value on axi_araddr in every clk cycle, as AXI4-Lite allows once
// the address has been taken; the address and data lines of a channel whose
// valid is low carry such values too. Every read must answer for the address
// taken at its handshake: a reach word with the value written, ID and
// PLANE_HEALTH with their reset values, an unmapped address with SLVERR and 0.
// bready and rready are low in a quarter of the cycles, drawn from the seed.
//
// Plusargs: +seed=N (default 1), +period_ns=P (default 1.25), +hold_araddr
// (the master keeps the read's address on axi_araddr until the response, so
// the run shows what a master that holds the lines leaves unseen).
// The last line is "AXI READ PASS: ..." or the first "AXI READ FAIL: ...".
module voqd_axi_read_tb;

  // Ports of voqd, named as the ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic axi_phase;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic [8:0] req_dest;
  logic [3:0] req_cells;
  logic [7:0] req_tag;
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
  logic [1:0] p0_desc_valid;
  logic [65:0] p0_desc_data;
  logic p0_desc_active;
  logic p0_dep_valid;
  logic [8:0] p0_dep_dest;
  logic [1:0] p0_credit;
  logic [1:0] p1_desc_valid;
  logic [65:0] p1_desc_data;
  logic p1_desc_active;
  logic p1_dep_valid;
  logic [8:0] p1_dep_dest;
  logic [1:0] p1_credit;
  logic [1:0] p2_desc_valid;
  logic [65:0] p2_desc_data;
  logic p2_desc_active;
  logic p2_dep_valid;
  logic [8:0] p2_dep_dest;
  logic [1:0] p2_credit;
  logic [1:0] p3_desc_valid;
  logic [65:0] p3_desc_data;
  logic p3_desc_active;
  logic p3_dep_valid;
  logic [8:0] p3_dep_dest;
  logic [1:0] p3_credit;

  voqd dut (.*);

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam int REACH_WORDS = 128;
  localparam int TIMEOUT_CYCLES = 2000;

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

  // Random values: xorshift32 on the seed
  bit [31:0] state;

  function automatic bit [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // One access of the master
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [1:0] resp;
  } access_t;

  access_t writes[$];
  access_t reads[$];
  access_t write_now;
  access_t read_now;

  bit hold_araddr;
  int cycle;
  int done_reads;
  int done_writes;
  int reach_reads;
  bit failed;

  // Channel states: 0 idle, 1 valid driven, 2 taken, response not accepted
  int write_state;
  int read_state;
  int write_since;
  int read_since;
  int read_taken_cycle;
  bit write_fire;
  bit read_fire;
  bit b_fire;
  bit r_fire;
  bit [1:0] b_resp;
  bit [1:0] r_resp;
  bit [31:0] r_data;
  bit r_waiting;
  bit [1:0] r_waiting_resp;
  bit [31:0] r_waiting_data;
  bit phase_before;

  task automatic fail(string message);
    if (!failed) begin
      $display("AXI READ FAIL: cycle %0d: %s", cycle, message);
    end
    failed = 1;
    $finish;
  endtask

  // The master, once a cycle, 0.01 ns after the falling edge of clk. A
  // sample with axi_phase high precedes an axi_clk edge; the sample after it
  // acts on the handshakes of that edge.
  task automatic master_cycle();
    bit phase_now;

    phase_now = axi_phase === 1'b1;
    if ($isunknown({axi_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail("unknown AXI4-Lite output");
    end

    if (phase_before) begin
      if (b_fire) begin
        if (b_resp != write_now.resp) begin
          fail($sformatf("write to 0x%03h answered %0d, expected %0d", write_now.address, b_resp, write_now.resp));
        end
        done_writes++;
        write_state = 0;
      end
      if (write_fire) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        write_state = 2;
      end
      if (r_fire) begin
        if (r_data != read_now.data || r_resp != read_now.resp) begin
          fail($sformatf("read of 0x%03h (address taken in cycle %0d) returned 0x%08h with %0d, expected 0x%08h with %0d",
                         read_now.address, read_taken_cycle, r_data, r_resp, read_now.data, read_now.resp));
        end
        done_reads++;
        if (read_now.address[11:9] == 3'b100) begin
          reach_reads++;
        end
        read_state = 0;
      end
      if (read_fire) begin
        axi_arvalid = 0;
        read_state = 2;
        read_taken_cycle = cycle - 1;
      end
      if (write_state == 0 && writes.size() > 0) begin
        write_now = writes.pop_front();
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_awaddr = write_now.address;
        axi_wdata = write_now.data;
        axi_wstrb = 4'hf;
        write_state = 1;
        write_since = cycle;
      end
      if (read_state == 0 && writes.size() == 0 && write_state == 0 && reads.size() > 0) begin
        read_now = reads.pop_front();
        axi_arvalid = 1;
        axi_araddr = read_now.address;
        read_state = 1;
        read_since = cycle;
      end
      axi_bready = draw() % 4 != 0;
      axi_rready = draw() % 4 != 0;
    end

    // Lines that the protocol leaves free change in every cycle
    if (write_state != 1) begin
      axi_awaddr = 12'(draw());
      axi_wdata = draw();
      axi_wstrb = 4'(draw());
    end
    if (read_state == 0 || (read_state == 2 && !hold_araddr)) begin
      axi_araddr = 12'(draw());
    end

    if (phase_now) begin
      if (axi_bvalid && write_state != 2) begin
        fail("bvalid without a write taken");
      end
      if (axi_rvalid && read_state != 2) begin
        fail("rvalid without a read taken");
      end
      if (r_waiting && (!axi_rvalid || axi_rresp != r_waiting_resp || axi_rdata != r_waiting_data)) begin
        fail("the read response changed before rready");
      end
      write_fire = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
      read_fire = axi_arvalid && axi_arready;
      b_fire = axi_bvalid && axi_bready;
      r_fire = axi_rvalid && axi_rready;
      b_resp = axi_bresp;
      r_resp = axi_rresp;
      r_data = axi_rdata;
      if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) begin
        fail($sformatf("unknown read data for 0x%03h", read_now.address));
      end
      r_waiting = axi_rvalid && !axi_rready;
      r_waiting_resp = axi_rresp;
      r_waiting_data = axi_rdata;
    end else begin
      write_fire = 0;
      read_fire = 0;
      b_fire = 0;
      r_fire = 0;
    end
    phase_before = phase_now;

    if (write_state != 0 && cycle - write_since > TIMEOUT_CYCLES) begin
      fail($sformatf("write to 0x%03h issued in cycle %0d did not complete", write_now.address, write_since));
    end
    if (read_state != 0 && cycle - read_since > TIMEOUT_CYCLES) begin
      fail($sformatf("read of 0x%03h issued in cycle %0d did not complete", read_now.address, read_since));
    end
  endtask

  // The accesses: every reach word written, then read twice, with registers
  // and unmapped addresses among the reads
  bit [31:0] reach_value [REACH_WORDS];

  task automatic plan();
    access_t a;
    access_t pool[$];
    for (int w = 0; w < REACH_WORDS; w++) begin
      reach_value[w] = draw();
      a.write = 1;
      a.address = 12'h800 + 12'(4 * w);
      a.data = reach_value[w];
      a.resp = OKAY;
      writes.push_back(a);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 0; w < REACH_WORDS; w++) begin
        a.write = 0;
        a.address = 12'h800 + 12'(4 * w);
        a.data = reach_value[w];
        a.resp = OKAY;
        pool.push_back(a);
      end
    end
    for (int k = 0; k < 16; k++) begin
      a.write = 0;
      a.address = 12'h000;
      a.data = 32'h564F5144;
      a.resp = OKAY;
      pool.push_back(a);
      a.address = 12'h004;
      a.data = 32'h0000000F;
      pool.push_back(a);
      // Unmapped: between the registers and the reach table, and above it
      a.address = (k % 2 == 0) ? 12'h400 + 12'(4 * k) : 12'hA00 + 12'(4 * k);
      a.data = 0;
      a.resp = SLVERR;
      pool.push_back(a);
    end
    // Shuffle
    for (int i = pool.size() - 1; i > 0; i--) begin
      int j;
      j = int'(draw() % (i + 1));
      a = pool[i];
      pool[i] = pool[j];
      pool[j] = a;
    end
    reads = pool;
  endtask

  initial begin
    int seed;
    int planned_reads;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    hold_araddr = $test$plusargs("hold_araddr");
    state = 32'(seed) * 32'h9E3779B9 + 32'h6D2B79F5;
    if (state == 0) begin
      state = 1;
    end

    rst_n = 0;
    axi_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    req_valid = 0;
    req_dest = 0;
    req_cells = 0;
    req_tag = 0;
    {p0_dep_valid, p1_dep_valid, p2_dep_valid, p3_dep_valid} = 0;
    {p0_dep_dest, p1_dep_dest, p2_dep_dest, p3_dep_dest} = 0;
    {p0_credit, p1_credit, p2_credit, p3_credit} = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
    cycle = 0;
    failed = 0;
    write_state = 0;
    read_state = 0;
    phase_before = 0;
    write_fire = 0;
    read_fire = 0;
    b_fire = 0;
    r_fire = 0;
    r_waiting = 0;

    plan();
    planned_reads = reads.size();
    if (hold_araddr) begin
      $display("axi_read: seed %0d, %0d writes and %0d reads, axi_araddr held until each response", seed, writes.size(), planned_reads);
    end else begin
      $display("axi_read: seed %0d, %0d writes and %0d reads, axi_araddr free after each handshake", seed, writes.size(), planned_reads);
    end

    // Power-up resets for ten cycles; the readies stay low until the sweeps end
    repeat (10) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    // The master starts on the first axi_clk edge after the release
    forever begin
      @(negedge clk);
      #0.01;
      cycle++;
      master_cycle();
      if (writes.size() == 0 && reads.size() == 0 && write_state == 0 && read_state == 0) begin
        break;
      end
    end
    if (done_reads != planned_reads || reach_reads != 2 * REACH_WORDS) begin
      fail($sformatf("%0d of %0d reads answered, %0d of them reach reads", done_reads, planned_reads, reach_reads));
    end
    $display("AXI READ PASS: %0d writes and %0d reads (%0d of reach words) answered rightly in %0d cycles",
             done_writes, done_reads, reach_reads, cycle);
    $finish;
  end

endmodule
