// Ingress core, plane transmitters and AXI4-Lite master
package voqd_agents;
  import voqd_model::*;

  // Own generator, so that every simulator draws the same stimulus
  class prng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h0, seed};
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class request_item;
    int dest;
    int cells;
    int tag;
    int not_before;
  endclass

  // Ingress core: offers its requests in order and holds each until taken
  class request_driver;
    request_item pending[$];
    bit valid;
    bit [8:0] dest;
    bit [3:0] cells;
    bit [7:0] tag;
    int taken;
    int last_taken_cycle;

    function new();
      valid = 0;
      dest = 0;
      cells = 0;
      tag = 0;
      taken = 0;
      last_taken_cycle = NEVER;
    endfunction

    function void push(int dest, int cells, int tag, int not_before = 0);
      request_item item;
      item = new();
      item.dest = dest;
      item.cells = cells;
      item.tag = tag;
      item.not_before = not_before;
      pending.push_back(item);
    endfunction

    function void clear();
      pending.delete();
      valid = 0;
    endfunction

    // Drives cycle t and returns the request that the edge ending it takes
    function request_item drive(int t, bit ready);
      valid = 0;
      if (pending.size() > 0 && pending[0].not_before <= t) begin
        valid = 1;
        dest = pending[0].dest;
        cells = pending[0].cells;
        tag = pending[0].tag;
        if (ready) begin
          taken++;
          last_taken_cycle = t;
          return pending.pop_front();
        end
      end
      return null;
    endfunction
  endclass

  // Plane transmitter: holds descriptors, departs them and returns credits.
  // It takes whatever the plane shows while pN_desc_active is high, also in
  // its own reset, and works only after a rise that it saw out of reset.
  class plane_transmitter;
    int plane;
    int capacity;
    int depart_percent;
    int credit_percent;
    bit random_order;
    bit hold_credits;
    bit credit_on_receipt;
    int forced_credit[$];
    int forced_departure[$];
    int held[$];
    longint held_id[$];
    bit discarded[longint];
    longint next_id;
    int owed;
    bit was_active;
    bit working;
    int active_since;
    longint received;
    longint returned;
    longint departures;
    longint discarded_total;
    longint taken_idle;
    bit [8:0] last_dest;
    prng rng;

    function new(int plane, int unsigned seed);
      this.plane = plane;
      rng = new(seed);
      configure(64, 100, 100, 0);
      hold_credits = 0;
      credit_on_receipt = 0;
      next_id = 0;
      owed = 0;
      was_active = 0;
      working = 0;
      active_since = NEVER;
      received = 0;
      returned = 0;
      departures = 0;
      discarded_total = 0;
      taken_idle = 0;
      last_dest = 0;
    endfunction

    function void configure(int capacity, int depart_percent, int credit_percent, bit random_order);
      this.capacity = capacity;
      this.depart_percent = depart_percent;
      this.credit_percent = credit_percent;
      this.random_order = random_order;
    endfunction

    function void force_credits(int total);
      while (total > 0) begin
        int amount;
        amount = total > 1 ? 2 : 1;
        forced_credit.push_back(amount);
        total -= amount;
      end
    endfunction

    function int take(bit [1:0] valid, bit [65:0] data);
      int arrivals;
      arrivals = 0;
      for (int d = 0; d < 2; d++) begin
        if (valid[d]) begin
          held.push_back(int'(d == 0 ? data[32:24] : data[65:57]));
          held_id.push_back(next_id);
          next_id++;
          arrivals++;
        end
      end
      return arrivals;
    endfunction

    function void discard_all();
      foreach (held_id[i]) begin
        discarded[held_id[i]] = 1;
      end
      discarded_total += held.size();
      held.delete();
      held_id.delete();
    endfunction

    function void step(int t, bit in_reset, bit active, bit [1:0] valid, bit [65:0] data,
                       output bit dep_valid, output bit [8:0] dep_dest, output bit [1:0] credit);
      bit freed;
      int arrivals;
      dep_valid = 0;
      dep_dest = last_dest;
      credit = 0;

      // Everything held goes when the plane drops pN_desc_active
      if (!active) begin
        discard_all();
        was_active = 0;
        working = 0;
        owed = 0;
        return;
      end

      // In its own reset, and after it until the next rise, it takes
      // descriptors but sends nothing
      if (in_reset) begin
        if (working) begin
          discard_all();
        end
        working = 0;
        owed = 0;
        was_active = 1;
        taken_idle += take(valid, data);
        return;
      end
      if (!working && was_active) begin
        taken_idle += take(valid, data);
        return;
      end
      if (!working) begin
        working = 1;
        was_active = 1;
        active_since = t;
        received = 0;
        returned = 0;
        if (!hold_credits) begin
          owed += capacity;
        end
      end

      freed = 0;
      if (forced_departure.size() > 0 || held.size() > 0 && rng.chance(depart_percent)) begin
        int index;
        if (forced_departure.size() > 0) begin
          index = -1;
          foreach (held[i]) begin
            if (index < 0 && held[i] == forced_departure[0]) begin
              index = i;
            end
          end
          if (index < 0) begin
            bench_fail($sformatf("cycle %0d: plane %0d holds no descriptor for %0d to depart", t, plane, forced_departure[0]));
            return;
          end
          void'(forced_departure.pop_front());
        end else begin
          index = random_order ? rng.range(0, held.size() - 1) : 0;
        end
        if (discarded.exists(held_id[index])) begin
          bench_fail($sformatf("cycle %0d: plane %0d transmitter departs a descriptor it discarded", t, plane));
        end
        dep_valid = 1;
        dep_dest = held[index];
        last_dest = dep_dest;
        held.delete(index);
        held_id.delete(index);
        departures++;
        freed = 1;
      end

      arrivals = take(valid, data);
      received += arrivals;
      if (received > returned) begin
        bench_fail($sformatf("cycle %0d: plane %0d has taken %0d descriptors on %0d returned credits", t, plane, received, returned));
      end

      if (forced_credit.size() > 0) begin
        credit = forced_credit.pop_front();
      end else if (!hold_credits && owed > 0 && rng.chance(credit_percent)) begin
        int amount;
        amount = owed > 1 ? 2 : 1;
        if (credit_percent < 100 && amount == 2 && rng.chance(30)) begin
          amount = 1;
        end
        credit = amount;
        owed -= amount;
      end
      if (credit != 3) begin
        returned += credit;
      end
      if (freed && !hold_credits && !credit_on_receipt) begin
        owed++;
      end
      if (credit_on_receipt) begin
        owed += arrivals;
      end
    endfunction
  endclass

  class axi_op;
    bit write;
    int address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit done;
    bit aborted;
    bit [1:0] resp;
    bit [1:0] expected_resp;
    bit [31:0] read_data;
    int issue_cycle;
    int address_cycle;
    int done_cycle;
  endclass

  // AXI4-Lite master on axi_clk. It samples at the clk edges that end a
  // cycle with axi_phase high, and changes its outputs half a clk cycle
  // after such an edge. Address and data lines carry noise whenever their
  // valid is low. With pipelined set it offers the next write as soon as
  // the last one is taken, without waiting for its response.
  class axi_master;
    axi_op write_queue[$];
    axi_op read_queue[$];
    axi_op write_op;
    axi_op write_sent[$];
    axi_op read_op;
    bit write_taken;
    bit read_taken;
    bit pipelined;

    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;

    bit edge_write;
    bit edge_b;
    bit edge_ar;
    bit edge_r;
    bit [1:0] edge_bresp;
    bit [1:0] edge_rresp;
    bit [31:0] edge_rdata;

    bit b_waiting;
    bit [1:0] b_waiting_resp;
    bit r_waiting;
    bit [1:0] r_waiting_resp;
    bit [31:0] r_waiting_data;

    axi_op finished[$];
    axi_op write_taken_now;
    axi_op read_taken_now;
    int back_pressure;
    bit hold_bready;
    bit hold_rready;
    int timeout;
    int edges;
    int first_ready_edge;
    int reset_cycles;
    prng rng;
    prng noise;

    function new(int unsigned seed);
      rng = new(seed);
      noise = new(seed + 7919);
      write_op = null;
      read_op = null;
      pipelined = 0;
      back_pressure = 0;
      hold_bready = 0;
      hold_rready = 0;
      timeout = 1500;
      edges = 0;
      first_ready_edge = NEVER;
      reset_cycles = 0;
      awaddr = 0;
      araddr = 0;
      wdata = 0;
      wstrb = 0;
      abort(0);
    endfunction

    function axi_op queue_write(int t, int address, bit [31:0] data, bit [3:0] strobe = 4'hf);
      axi_op op;
      op = new();
      op.write = 1;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.issue_cycle = t;
      op.address_cycle = NEVER;
      write_queue.push_back(op);
      return op;
    endfunction

    function axi_op queue_read(int t, int address);
      axi_op op;
      op = new();
      op.write = 0;
      op.address = address;
      op.issue_cycle = t;
      op.address_cycle = NEVER;
      read_queue.push_back(op);
      return op;
    endfunction

    function bit idle();
      return write_op == null && write_sent.size() == 0 && read_op == null && write_queue.size() == 0 && read_queue.size() == 0;
    endfunction

    // Everything in flight is lost in an AXI reset
    function void abort(int t);
      foreach (write_sent[i]) begin
        write_sent[i].aborted = 1;
        write_sent[i].done = 1;
        write_sent[i].done_cycle = t;
        finished.push_back(write_sent[i]);
      end
      write_sent.delete();
      if (write_op != null) begin
        write_op.aborted = 1;
        write_op.done = 1;
        write_op.done_cycle = t;
        finished.push_back(write_op);
      end
      if (read_op != null) begin
        read_op.aborted = 1;
        read_op.done = 1;
        read_op.done_cycle = t;
        finished.push_back(read_op);
      end
      write_op = null;
      read_op = null;
      write_taken = 0;
      read_taken = 0;
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
      edge_write = 0;
      edge_b = 0;
      edge_ar = 0;
      edge_r = 0;
      b_waiting = 0;
      r_waiting = 0;
    endfunction

    function void step(int t, bit in_reset, bit phase_now, bit phase_before,
                       bit awready, bit wready, bit bvalid, bit [1:0] bresp,
                       bit arready, bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
      write_taken_now = null;
      read_taken_now = null;
      if (in_reset) begin
        bit keep_aw;
        bit keep_w;
        bit keep_ar;
        bit keep_b;
        bit keep_r;

        // A master on the stopped axi_clk holds its outputs until the clock
        // restarts, so the first cycle of the reset keeps them
        keep_aw = awvalid;
        keep_w = wvalid;
        keep_ar = arvalid;
        keep_b = bready;
        keep_r = rready;
        abort(t);
        if (reset_cycles == 0) begin
          awvalid = keep_aw;
          wvalid = keep_w;
          arvalid = keep_ar;
          bready = keep_b;
          rready = keep_r;
        end
        reset_cycles++;
        first_ready_edge = NEVER;
        return;
      end

      // After a reset shorter than a cycle the master starts again and drops
      // the outputs it kept
      if (reset_cycles > 0) begin
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
      end
      reset_cycles = 0;
      if (phase_before) begin
        after_edge(t - 1);
      end
      if (phase_now) begin
        sample_edge(t, awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp);
      end
      if (write_op != null && t - write_op.issue_cycle > timeout) begin
        bench_fail($sformatf("cycle %0d: AXI4-Lite write to 0x%03h issued in cycle %0d never completed", t, write_op.address, write_op.issue_cycle));
      end
      if (write_sent.size() > 0 && t - write_sent[0].issue_cycle > timeout) begin
        bench_fail($sformatf("cycle %0d: AXI4-Lite write to 0x%03h issued in cycle %0d never had its response", t, write_sent[0].address, write_sent[0].issue_cycle));
      end
      if (read_op != null && t - read_op.issue_cycle > timeout) begin
        bench_fail($sformatf("cycle %0d: AXI4-Lite read of 0x%03h issued in cycle %0d never completed", t, read_op.address, read_op.issue_cycle));
      end
    endfunction

    function void after_edge(int edge_cycle);
      if (edge_b) begin
        axi_op answered;
        answered = write_sent.pop_front();
        answered.resp = edge_bresp;
        answered.done = 1;
        answered.done_cycle = edge_cycle;
        finished.push_back(answered);
      end
      if (edge_write) begin
        awvalid = 0;
        wvalid = 0;
        write_sent.push_back(write_op);
        write_op = null;
      end
      write_taken = write_sent.size() > 0;
      if (edge_ar) begin
        arvalid = 0;
        read_taken = 1;
      end
      if (edge_r) begin
        read_op.resp = edge_rresp;
        read_op.read_data = edge_rdata;
        read_op.done = 1;
        read_op.done_cycle = edge_cycle;
        finished.push_back(read_op);
        read_op = null;
        read_taken = 0;
      end
      edge_write = 0;
      edge_b = 0;
      edge_ar = 0;
      edge_r = 0;

      if (write_op == null && write_queue.size() > 0 && (pipelined || write_sent.size() == 0)) begin
        write_op = write_queue.pop_front();
        awvalid = 1;
        wvalid = 1;
        awaddr = write_op.address[11:0];
        wdata = write_op.data;
        wstrb = write_op.strobe;
      end else if (write_op == null) begin
        awaddr = 12'(noise.next());
        wdata = noise.next();
        wstrb = 4'(noise.next());
      end
      if (read_op == null && read_queue.size() > 0) begin
        read_op = read_queue.pop_front();
        arvalid = 1;
        araddr = read_op.address[11:0];
      end else if (read_op == null) begin
        araddr = 12'(noise.next());
      end
      bready = hold_bready ? 0 : (back_pressure > 0 ? !rng.chance(back_pressure) : 1);
      rready = hold_rready ? 0 : (back_pressure > 0 ? !rng.chance(back_pressure) : 1);
    endfunction

    function void sample_edge(int t, bit awready, bit wready, bit bvalid, bit [1:0] bresp,
                              bit arready, bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
      edges++;
      if (arready && first_ready_edge == NEVER) begin
        first_ready_edge = t;
      end
      if (awvalid && wvalid && awready != wready) begin
        bench_fail($sformatf("cycle %0d: awready %0b and wready %0b differ while both valids are high", t, awready, wready));
      end
      if (bvalid && !write_taken) begin
        bench_fail($sformatf("cycle %0d: bvalid without a write taken", t));
      end
      if (awvalid && wvalid && awready && wready && write_taken) begin
        bench_fail($sformatf("cycle %0d: a write to 0x%03h was taken while the response to the write to 0x%03h taken in cycle %0d was still open",
                             t, write_op.address, write_sent[0].address, write_sent[0].address_cycle));
      end
      if (rvalid && !read_taken) begin
        bench_fail($sformatf("cycle %0d: rvalid without a read taken", t));
      end
      if (b_waiting && (!bvalid || bresp != b_waiting_resp)) begin
        bench_fail($sformatf("cycle %0d: the write response changed before bready", t));
      end
      if (r_waiting && (!rvalid || rresp != r_waiting_resp || rdata != r_waiting_data)) begin
        bench_fail($sformatf("cycle %0d: the read response changed before rready", t));
      end

      edge_write = awvalid && wvalid && awready && wready;
      edge_b = bvalid && bready;
      edge_ar = arvalid && arready;
      edge_r = rvalid && rready;
      edge_bresp = bresp;
      edge_rresp = rresp;
      edge_rdata = rdata;
      b_waiting = bvalid && !bready;
      b_waiting_resp = bresp;
      r_waiting = rvalid && !rready;
      r_waiting_resp = rresp;
      r_waiting_data = rdata;

      if (edge_write) begin
        write_op.address_cycle = t;
        write_taken_now = write_op;
      end
      if (edge_ar) begin
        read_op.address_cycle = t;
        read_taken_now = read_op;
      end
    endfunction
  endclass

endpackage
