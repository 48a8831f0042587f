// Cycle-based reference model of the dispatcher and its registers
package voqd_model;

  localparam int PLANES = 4;
  localparam int DESTS = 512;
  localparam int REACH_WORDS = 128;
  localparam int CREDIT_LIMIT = 127;
  localparam int BACKLOG_BOUND = 32765;
  localparam int COUNT_MASK = 'h7fff;
  localparam int SEQ_MASK = 'hffff;
  localparam int NEVER = -1000000;

  // A register read may sample any cycle from a few before the read address
  // is taken to the response, and an event may take a few cycles to reach a
  // counter, so reads are judged over a window this wide on either side.
  localparam int READ_SLACK = 6;

  // desc_active comes from a partition register behind the core reset's own
  // registers, so it and the cells in flight may still show for this many
  // cycles after rst_n falls. Those cells are lost, and the transmitters drop them.
  localparam int RESET_TAIL = 5;

  // The AXI reset reaches req_ready and the divider within this many edges
  localparam int AXI_RESET_TAIL = 3;

  // The core sees PLANE_HEALTH at 0xF from this edge after axi_rst_n falls
  localparam int AXI_HEALTH_EDGE = 4;

  // Below the read-to-write distance of 8, a pass waits in the port register
  // while its counter word matches a pass in cycles FWD_DEPTH + 1 to 8
  localparam int WINDOW_DEPTH = voqd_config_pkg::FWD_DEPTH;
  localparam int WRITE_DISTANCE = 8;
  localparam int STAGE_2_CYCLE = 7;

  localparam int SWEEP_CYCLES = 128;
  localparam int REACH_SWEEP_CYCLES = 64;

  // Counter arrays of a partition, as the parity hook names them
  localparam int ARRAY_ENQUEUE = 0;
  localparam int ARRAY_DEPARTURE = 1;
  localparam int ARRAY_MIRROR = 2;

  // Register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_PLANE_HEALTH = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_PARITY_ERROR = 'h00c;
  localparam int ADDR_DROP_COUNT = 'h010;
  localparam int ADDR_CONT_DROP_COUNT = 'h014;
  localparam int ADDR_CONT_DROP_DEST = 'h018;
  localparam int ADDR_CONT_DROP_SEQ = 'h01c;
  localparam int ADDR_CREDIT_ERROR = 'h020;
  localparam int ADDR_REQ_ERROR_COUNT = 'h024;
  localparam int ADDR_CREDIT_P0 = 'h030;
  localparam int ADDR_REACH = 'h800;
  localparam bit [31:0] ID_VALUE = 32'h564f5144;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {
    DOMAIN_RUNNING,
    DOMAIN_RESET,
    DOMAIN_RECOVERING
  } domain_state_t;

  int failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic bit [32:0] make_descriptor(int dest, int tag, int seq);
    bit [32:0] value;
    value[32:24] = dest[8:0];
    value[23:16] = tag[7:0];
    value[15:0] = seq[15:0];
    return value;
  endfunction

  function automatic string descriptor_text(bit [32:0] value);
    return $sformatf("dest %0d tag %0d seq %0d", value[32:24], value[23:16], value[15:0]);
  endfunction

  function automatic bit address_mapped(int address);
    int offset;
    offset = address & 'hffc;
    if (offset <= ADDR_REQ_ERROR_COUNT) begin
      return 1;
    end
    if (offset >= ADDR_CREDIT_P0 && offset <= ADDR_CREDIT_P0 + 12) begin
      return 1;
    end
    return offset >= ADDR_REACH && offset < ADDR_REACH + 4 * REACH_WORDS;
  endfunction

  function automatic bit address_is_reach(int address);
    int offset;
    offset = address & 'hffc;
    return offset >= ADDR_REACH && offset < ADDR_REACH + 4 * REACH_WORDS;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    bit [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      mask[8*b +: 8] = {8{strobe[b]}};
    end
    return mask;
  endfunction

  // Expected outputs of one cycle. A value of -1 accepts either level.
  class cycle_expect;
    int req_ready;
    int desc_valid[PLANES];
    bit [32:0] desc_first[PLANES];
    bit [32:0] desc_second[PLANES];
    string desc_note[PLANES];
    int desc_active[PLANES];
    bit desc_unjudged;
    string note;
  endclass

  // What the bench drove and saw in one cycle
  class cycle_input;
    bit handshake;
    int dest;
    int cells;
    int tag;
    bit dep_valid[PLANES];
    int dep_dest[PLANES];
    int credit[PLANES];
    bit dut_req_ready;
    bit dut_desc_active[PLANES];
  endclass

  // One pass through the pipeline, a first pass or a continuation
  class pass_record;
    bit first;
    int cycle0;
    int handshake;
    int reach_literal;
    int dest;
    int tag;
    int cells;
    bit bad_cells;
    int reach;
    int seq;
    int tie_pointer;
    bit dropped;
    int departures[PLANES];
    int assigned[PLANES];
    string note;
  endclass

  class desc_slot;
    int cycle;
    int plane;
    int valid;
    bit [32:0] first_desc;
    bit [32:0] second_desc;
    string note;
  endclass

  // Events that a saturating RC counter counts, judged as a range at a read
  class event_counter;
    int limit;
    int clear_cycle;
    int event_cycles[$];
    bit event_sure[$];

    function new(int limit);
      this.limit = limit;
      clear_cycle = NEVER;
    endfunction

    function void add(int cycle, bit sure);
      event_cycles.push_back(cycle);
      event_sure.push_back(sure);
    endfunction

    function void clear(int cycle);
      int keep_cycles[$];
      bit keep_sure[$];
      clear_cycle = cycle;
      foreach (event_cycles[i]) begin
        if (event_cycles[i] >= cycle - READ_SLACK) begin
          keep_cycles.push_back(event_cycles[i]);
          keep_sure.push_back(event_sure[i]);
        end
      end
      event_cycles = keep_cycles;
      event_sure = keep_sure;
    endfunction

    function void reset(int cycle);
      event_cycles.delete();
      event_sure.delete();
      clear_cycle = cycle;
    endfunction

    function void bounds(int first, int last, output int low, output int high);
      low = 0;
      high = 0;
      foreach (event_cycles[i]) begin
        int cycle;
        bit after_clear;
        cycle = event_cycles[i];
        if (cycle < clear_cycle - READ_SLACK) begin
          continue;
        end
        after_clear = cycle > clear_cycle + READ_SLACK;
        if (after_clear && event_sure[i] && cycle + READ_SLACK < first) begin
          low++;
        end
        if (cycle <= last) begin
          high++;
        end
      end
      if (low > limit) begin
        low = limit;
      end
      if (high > limit) begin
        high = limit;
      end
    endfunction
  endclass

  // Values a register has held, for reads that may sample any of several cycles
  class value_timeline;
    int change_cycles[$];
    bit [31:0] values[$];

    function new(bit [31:0] value);
      change_cycles.push_back(NEVER);
      values.push_back(value);
    endfunction

    function void set(int cycle, bit [31:0] value);
      if (values[$] == value) begin
        return;
      end
      change_cycles.push_back(cycle);
      values.push_back(value);
      if (values.size() > 96) begin
        void'(change_cycles.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function bit [31:0] now();
      return values[$];
    endfunction

    function bit [31:0] at(int cycle);
      for (int i = values.size() - 1; i > 0; i--) begin
        if (change_cycles[i] <= cycle) begin
          return values[i];
        end
      end
      return values[0];
    endfunction

    function bit accepts(int first, int last, bit [31:0] value);
      for (int i = 0; i < values.size(); i++) begin
        int start;
        int stop;
        start = change_cycles[i];
        stop = (i + 1 < values.size()) ? change_cycles[i + 1] - 1 : 1 << 30;
        if (stop >= first && start <= last && values[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe(int first, int last);
      string text;
      text = "";
      for (int i = 0; i < values.size(); i++) begin
        int start;
        int stop;
        start = change_cycles[i];
        stop = (i + 1 < values.size()) ? change_cycles[i + 1] - 1 : 1 << 30;
        if (stop >= first && start <= last) begin
          text = {text, $sformatf(" 0x%08h", values[i])};
        end
      end
      return text;
    endfunction
  endclass

  class voqd_reference;
    int cycle;

    // Reset state of the two domains
    domain_state_t core_state;
    domain_state_t axi_state;
    int core_reset_cycle;
    int core_release_cycle;
    int axi_reset_cycle;
    bit plane_active[PLANES];
    bit plane_fell[PLANES];
    bit axi_ready_fell;
    bit port_stalled;
    int stall_cycles;

    // Core state
    int seq_next[DESTS];
    int enqueued[PLANES][DESTS];
    int departed[PLANES][DESTS];
    int credit[PLANES];
    int credit_waiting[PLANES];
    pass_record flight[$];
    pass_record queue[$];
    pass_record recent[$];
    desc_slot schedule[$];
    int requests_taken;

    // Reach-table read waiting for its slot
    bit reach_read_waiting;
    int reach_read_cycle;
    int reach_reads_done;

    // Reach table and the writes on their way to it
    bit [31:0] reach_table[REACH_WORDS];
    int reach_change_cycle[REACH_WORDS];
    bit [31:0] reach_before[REACH_WORDS];
    int reach_write_cycle[$];
    int reach_write_word[$];
    bit [31:0] reach_write_data[$];
    bit [31:0] reach_write_mask[$];

    // Health as the selector sees it. A write waits for its bvalid edge.
    int health_now;
    int health_previous;
    int health_change_cycle[$];
    int health_change_value[$];
    bit health_write_waiting;
    int health_write_value;

    // Registers
    value_timeline health_register;
    value_timeline status_register;
    value_timeline log_dest;
    value_timeline log_seq;
    value_timeline credit_register[PLANES];
    event_counter drops;
    event_counter cont_drops;
    event_counter req_errors;
    event_counter credit_errors[PLANES];

    // Parity of the partitions' counter lanes. A lane's timeline gives 1 for
    // each cycle at whose end a read of it returns bad parity. Lookups see
    // the departure count through the mirror, which differs from departed
    // by mirror_xor until a departure write copies the word across.
    value_timeline parity_register;
    bit parity_flag[PLANES];
    int parity_due_cycle[$];
    int parity_due_plane[$];
    value_timeline lane_parity[int];
    int mirror_xor[int];
    int flip_cycle[$];
    int flip_plane[$];
    int flip_array[$];
    int flip_word[$];
    int flip_bit[$];
    int last_departure[PLANES];
    int parity_reads;

    // Accounting for the bench's end checks
    int dropped_dest[$];
    int dropped_first[$];
    int dropped_count[$];
    int reach_meetings;
    int reach_hold_meetings;
    int held_passes;
    int continuations_made;
    int queue_peak;
    int backlog_peak[PLANES];

    function new();
      cycle = 0;
      core_state = DOMAIN_RESET;
      axi_state = DOMAIN_RESET;
      core_reset_cycle = 0;
      core_release_cycle = NEVER;
      axi_reset_cycle = 0;
      health_now = 'hf;
      health_previous = 'hf;
      health_write_waiting = 0;
      reach_read_waiting = 0;
      reach_reads_done = 0;
      health_register = new('hf);
      status_register = new(0);
      parity_register = new(0);
      parity_reads = 0;
      log_dest = new(0);
      log_seq = new(0);
      drops = new('hffff);
      cont_drops = new('hffff);
      req_errors = new('hffff);
      for (int p = 0; p < PLANES; p++) begin
        credit_register[p] = new(0);
        credit_errors[p] = new('hff);
        plane_active[p] = 0;
        credit[p] = 0;
        credit_waiting[p] = 0;
        backlog_peak[p] = 0;
      end
      for (int w = 0; w < REACH_WORDS; w++) begin
        reach_table[w] = 0;
        reach_before[w] = 0;
        reach_change_cycle[w] = NEVER;
      end
      clear_core();
      reach_meetings = 0;
      reach_hold_meetings = 0;
      held_passes = 0;
      continuations_made = 0;
      port_stalled = 0;
      stall_cycles = 0;
      queue_peak = 0;
      axi_ready_fell = 0;
    endfunction

    function void clear_core();
      for (int d = 0; d < DESTS; d++) begin
        seq_next[d] = 0;
        for (int p = 0; p < PLANES; p++) begin
          enqueued[p][d] = 0;
          departed[p][d] = 0;
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        credit[p] = 0;
        credit_waiting[p] = 0;
        plane_active[p] = 0;
        plane_fell[p] = 0;
        parity_flag[p] = 0;
        last_departure[p] = NEVER;
      end
      parity_due_cycle.delete();
      parity_due_plane.delete();
      lane_parity.delete();
      mirror_xor.delete();
      flight.delete();
      queue.delete();
      recent.delete();
      schedule.delete();
      requests_taken = 0;
      dropped_dest.delete();
      dropped_first.delete();
      dropped_count.delete();
    endfunction

    function bit pipeline_empty();
      return flight.size() == 0 && queue.size() == 0 && schedule.size() == 0;
    endfunction

    function bit continuation_pending(int t);
      if (queue.size() > 0) begin
        return 1;
      end
      foreach (flight[i]) begin
        if (!flight[i].first && !flight[i].dropped && t - flight[i].cycle0 >= 1 && t - flight[i].cycle0 <= 7) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit core_ready();
      if (core_state == DOMAIN_RESET) begin
        return 0;
      end
      for (int p = 0; p < PLANES; p++) begin
        if (!plane_active[p]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Reset inputs as sampled in this cycle
    function void enter_core_reset(int t);
      core_state = DOMAIN_RESET;
      core_reset_cycle = t;
      clear_core();
      for (int p = 0; p < PLANES; p++) begin
        credit_register[p].set(t, 0);
      end
      parity_register.set(t, 0);
    endfunction

    function void enter_axi_reset(int t);
      axi_state = DOMAIN_RESET;
      axi_reset_cycle = t;
      drops.reset(t);
      cont_drops.reset(t);
      req_errors.reset(t);
      for (int p = 0; p < PLANES; p++) begin
        credit_errors[p].reset(t);
      end
      log_dest.set(t, 0);
      log_seq.set(t, 0);
      health_register.set(t, 'hf);
      health_change_cycle.push_back(t + AXI_HEALTH_EDGE);
      health_change_value.push_back('hf);
      axi_ready_fell = 0;
      reach_write_cycle.delete();
      reach_write_word.delete();
      reach_write_data.delete();
      reach_write_mask.delete();
      health_write_waiting = 0;
    endfunction

    function void leave_axi_reset(int t);
      axi_state = DOMAIN_RECOVERING;
      for (int w = 0; w < REACH_WORDS; w++) begin
        if (reach_table[w] != 0) begin
          reach_before[w] = reach_table[w];
          reach_change_cycle[w] = t;
          reach_table[w] = 0;
        end
      end
    endfunction

    function bit reach_read_holds(int t);
      return reach_read_waiting && t >= reach_read_cycle + 2;
    endfunction

    function int normal_ready(int t);
      return continuation_pending(t) || reach_read_holds(t) || port_stalled ? 0 : 1;
    endfunction

    function pass_record port_pass(int t);
      foreach (flight[i]) begin
        if (flight[i].cycle0 == t - 1) begin
          return flight[i];
        end
      end
      return null;
    endfunction

    // Whether a pass to this word is in cycles first_cycle to last_cycle
    // during cycle t. After its stage 2 a pass stays in flight only if it
    // placed cells.
    function bit word_in_flight(int word, int t, int first_cycle, int last_cycle);
      foreach (flight[i]) begin
        int age;
        age = t - flight[i].cycle0;
        if (!flight[i].dropped && flight[i].dest >> 2 == word && age >= first_cycle && age <= last_cycle) begin
          return 1;
        end
      end
      foreach (recent[i]) begin
        int age;
        age = t - recent[i].cycle0;
        if (recent[i].dest >> 2 == word && age >= first_cycle && age <= last_cycle
            && (age <= STAGE_2_CYCLE || recent[i].assigned.sum() > 0)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The pass in the port register in cycle t is held there, and its cycle 0
    // moves to t, if its word matched in the cycle before, when it was in its
    // cycle 0. A request with a bad cell count touches no counter and is
    // never held.
    function bit stall_at(int t);
      pass_record pass;
      if (WINDOW_DEPTH >= WRITE_DISTANCE || core_state == DOMAIN_RESET) begin
        return 0;
      end
      pass = port_pass(t);
      if (pass == null || pass.bad_cells) begin
        return 0;
      end
      return word_in_flight(pass.dest >> 2, t - 1, WINDOW_DEPTH + 1, WRITE_DISTANCE);
    endfunction

    // Parity of counter lanes
    function int lane_key(int array, int plane, int dest);
      return (array * PLANES + plane) * DESTS + dest;
    endfunction

    function bit lane_bad(int array, int plane, int dest, int read_cycle);
      int key;
      key = lane_key(array, plane, dest);
      return lane_parity.exists(key) && lane_parity[key].at(read_cycle) != 0;
    endfunction

    function void set_lane(int array, int plane, int dest, int from_cycle, bit bad);
      int key;
      key = lane_key(array, plane, dest);
      if (!lane_parity.exists(key)) begin
        lane_parity[key] = new(0);
      end
      lane_parity[key].set(from_cycle, bad);
    endfunction

    function int mirror_difference(int plane, int dest);
      int key;
      key = plane * DESTS + dest;
      return mirror_xor.exists(key) ? mirror_xor[key] : 0;
    endfunction

    // Departure count of a lane as a lookup reads it
    function int seen_departed(int plane, int dest);
      return departed[plane][dest] ^ mirror_difference(plane, dest);
    endfunction

    function int seen_backlog(int plane, int dest);
      return (enqueued[plane][dest] - seen_departed(plane, dest)) & COUNT_MASK;
    endfunction

    // A read found bad parity, and the partition's flag shows two cycles later
    function void parity_seen(int plane, int visible_cycle);
      parity_due_cycle.push_back(visible_cycle);
      parity_due_plane.push_back(plane);
      parity_reads++;
    endfunction

    function void update_parity_flags(int t);
      bit [31:0] value;
      for (int i = parity_due_cycle.size() - 1; i >= 0; i--) begin
        if (parity_due_cycle[i] <= t) begin
          parity_flag[parity_due_plane[i]] = 1;
          parity_due_cycle.delete(i);
          parity_due_plane.delete(i);
        end
      end
      value = 0;
      for (int p = 0; p < PLANES; p++) begin
        value[p] = parity_flag[p];
      end
      parity_register.set(t, value);
    endfunction

    // A bit of a stored counter word inverted just after the edge that
    // starts cycle t, so reads at the end of cycle t and later return it
    function void plan_flip(int t, int plane, int array, int word, int bit_index);
      if (t <= cycle) begin
        bench_fail($sformatf("model: cycle %0d: a flip at edge %0d is planned too late", cycle, t));
      end
      flip_cycle.push_back(t);
      flip_plane.push_back(plane);
      flip_array.push_back(array);
      flip_word.push_back(word);
      flip_bit.push_back(bit_index);
    endfunction

    function void apply_flips(int t);
      for (int i = 0; i < flip_cycle.size(); i++) begin
        int dest;
        int mask;
        int plane;
        if (flip_cycle[i] != t) begin
          continue;
        end
        plane = flip_plane[i];
        dest = 4 * flip_word[i] + flip_bit[i] / 16;
        mask = flip_bit[i] % 16 < 15 ? 1 << (flip_bit[i] % 16) : 0;

        // Passes and departures in flight would mix the flip with the
        // forwarding windows, which the model does not follow
        if (!pipeline_empty() || core_state != DOMAIN_RUNNING || t - last_departure[plane] < 8) begin
          bench_fail($sformatf("model: cycle %0d: the flip of bit %0d of word %0d on plane %0d meets traffic or a reset",
                               t, flip_bit[i], flip_word[i], plane));
        end
        case (flip_array[i])
          ARRAY_ENQUEUE: begin
            enqueued[plane][dest] ^= mask;
            set_lane(ARRAY_ENQUEUE, plane, dest, t, !lane_bad(ARRAY_ENQUEUE, plane, dest, t));
          end
          ARRAY_DEPARTURE: begin
            departed[plane][dest] ^= mask;
            mirror_xor[plane * DESTS + dest] = mirror_difference(plane, dest) ^ mask;
            set_lane(ARRAY_DEPARTURE, plane, dest, t, !lane_bad(ARRAY_DEPARTURE, plane, dest, t));
          end
          default: begin
            mirror_xor[plane * DESTS + dest] = mirror_difference(plane, dest) ^ mask;
            set_lane(ARRAY_MIRROR, plane, dest, t, !lane_bad(ARRAY_MIRROR, plane, dest, t));
          end
        endcase
      end
    endfunction

    // A lookup reads the enqueue and mirror words at the end of its cycle 2
    function void lookup_parity(pass_record pass, int t);
      for (int p = 0; p < PLANES; p++) begin
        if (plane_active[p] && (lane_bad(ARRAY_ENQUEUE, p, pass.dest, t) || lane_bad(ARRAY_MIRROR, p, pass.dest, t))) begin
          parity_seen(p, t + 2);
        end
      end
    endfunction

    // A departure in cycle t is read at the end of t + 1 and written to both
    // arrays at the end of t + 3. The write refreshes the parity of its own
    // lane and copies the whole departure word into the mirror.
    function void count_departure(int plane, int dest, int t);
      int word;
      word = dest >> 2;
      if (lane_bad(ARRAY_DEPARTURE, plane, dest, t + 1)) begin
        parity_seen(plane, t + 3);
      end
      departed[plane][dest] = (departed[plane][dest] + 1) & COUNT_MASK;
      set_lane(ARRAY_DEPARTURE, plane, dest, t + 4, 0);
      for (int d = 4 * word; d < 4 * word + 4; d++) begin
        if (mirror_xor.exists(plane * DESTS + d)) begin
          mirror_xor.delete(plane * DESTS + d);
        end
        if (lane_bad(ARRAY_MIRROR, plane, d, t + 4) != lane_bad(ARRAY_DEPARTURE, plane, d, t + 4)) begin
          set_lane(ARRAY_MIRROR, plane, d, t + 4, lane_bad(ARRAY_DEPARTURE, plane, d, t + 4));
        end
      end
      last_departure[plane] = t;
    endfunction

    // A first pass reads the reach table in its cycle 1, and a held pass
    // does so when it leaves the port register
    function bit reach_port_busy(int t);
      pass_record pass;
      pass = port_pass(t);
      return pass != null && pass.first && !port_stalled;
    endfunction

    // Expected outputs of cycle t, from the state at its start
    function void prepare(int t, bit rst_level, bit axi_rst_level, cycle_expect expect_out);
      cycle = t;
      if (!rst_level && core_state != DOMAIN_RESET) begin
        enter_core_reset(t);
      end else if (rst_level && core_state == DOMAIN_RESET) begin
        core_state = DOMAIN_RECOVERING;
        core_release_cycle = t;
      end
      if (!axi_rst_level && axi_state != DOMAIN_RESET) begin
        enter_axi_reset(t);
      end else if (axi_rst_level && axi_state == DOMAIN_RESET) begin
        leave_axi_reset(t);
      end

      port_stalled = stall_at(t);

      health_previous = health_now;
      while (health_change_cycle.size() > 0 && health_change_cycle[0] <= t) begin
        health_now = health_change_value.pop_front();
        void'(health_change_cycle.pop_front());
      end

      if (core_state == DOMAIN_RESET) begin
        expect_out.req_ready = 0;
      end else if (axi_state == DOMAIN_RESET && t == axi_reset_cycle) begin
        expect_out.req_ready = core_state == DOMAIN_RUNNING ? normal_ready(t) : 0;
      end else if (axi_state == DOMAIN_RESET) begin
        expect_out.req_ready = t < axi_reset_cycle + AXI_RESET_TAIL && core_state == DOMAIN_RUNNING && normal_ready(t) ? -1 : 0;
      end else if (core_state == DOMAIN_RECOVERING || axi_state == DOMAIN_RECOVERING) begin
        expect_out.req_ready = normal_ready(t) ? -1 : 0;
      end else begin
        expect_out.req_ready = normal_ready(t);
      end

      for (int p = 0; p < PLANES; p++) begin
        expect_out.desc_valid[p] = 0;
        expect_out.desc_first[p] = 0;
        expect_out.desc_second[p] = 0;
        expect_out.desc_note[p] = "";
        if (core_state == DOMAIN_RESET) begin
          expect_out.desc_active[p] = t < core_reset_cycle + RESET_TAIL ? -1 : 0;
        end else if (core_state == DOMAIN_RECOVERING && !plane_active[p]) begin
          expect_out.desc_active[p] = t >= core_reset_cycle + RESET_TAIL && t < core_release_cycle + SWEEP_CYCLES ? 0 : -1;
        end else begin
          expect_out.desc_active[p] = 1;
        end
      end
      expect_out.desc_unjudged = core_state != DOMAIN_RUNNING && t < core_reset_cycle + RESET_TAIL;
      expect_out.note = core_state == DOMAIN_RESET ? $sformatf(" (rst_n fell in cycle %0d)", core_reset_cycle) : "";
      if (axi_state == DOMAIN_RESET) begin
        expect_out.note = {expect_out.note, $sformatf(" (axi_rst_n fell in cycle %0d)", axi_reset_cycle)};
      end
      if (reach_read_holds(t)) begin
        expect_out.note = {expect_out.note, $sformatf(" (the reach read taken in cycle %0d waits for its slot)", reach_read_cycle)};
      end
      if (continuation_pending(t)) begin
        expect_out.note = {expect_out.note, " (a continuation is pending)"};
      end
      if (port_stalled) begin
        expect_out.note = {expect_out.note, $sformatf(" (the pass of dest %0d waits in the port register)", port_pass(t).dest)};
      end
      while (schedule.size() > 0 && schedule[0].cycle == t) begin
        fill_expect(schedule.pop_front(), expect_out);
      end
    endfunction

    function void fill_expect(desc_slot slot, cycle_expect expect_out);
      expect_out.desc_valid[slot.plane] = slot.valid;
      expect_out.desc_first[slot.plane] = slot.first_desc;
      expect_out.desc_second[slot.plane] = slot.second_desc;
      expect_out.desc_note[slot.plane] = slot.note;
    endfunction

    // Applies the inputs of cycle t and moves to the start of cycle t + 1
    function void advance(int t, cycle_input in);
      pass_record decided;
      int assigned_now[PLANES];
      bit [31:0] status;

      // Reset lengths are not fixed, so follow the design out of a reset
      // A plane counts as up only once pN_desc_active has fallen after the
      // reset and risen again, since it may stay high for a few cycles
      for (int p = 0; p < PLANES; p++) begin
        if (core_state != DOMAIN_RUNNING && !in.dut_desc_active[p]) begin
          plane_fell[p] = 1;
        end
        if (core_state == DOMAIN_RECOVERING && plane_fell[p] && in.dut_desc_active[p]) begin
          plane_active[p] = 1;
        end
      end
      if (axi_state != DOMAIN_RUNNING && t >= axi_reset_cycle + AXI_RESET_TAIL && !in.dut_req_ready) begin
        axi_ready_fell = 1;
      end
      if (in.dut_req_ready && core_state == DOMAIN_RECOVERING && core_ready()) begin
        core_state = DOMAIN_RUNNING;
      end
      if (in.dut_req_ready && axi_state == DOMAIN_RECOVERING && axi_ready_fell && core_state != DOMAIN_RESET) begin
        axi_state = DOMAIN_RUNNING;
      end
      if (core_state == DOMAIN_RECOVERING && core_ready() && axi_state != DOMAIN_RUNNING) begin
        core_state = DOMAIN_RUNNING;
      end

      status = core_ready() ? 1 : 0;
      for (int p = 0; p < PLANES; p++) begin
        status[4 + p] = in.dut_desc_active[p];
      end
      status_register.set(t, status);

      // A waiting reach read ends in the first cycle whose slot holds no first pass
      if (reach_read_waiting && axi_state == DOMAIN_RESET) begin
        reach_read_waiting = 0;
      end else if (reach_read_holds(t) && !reach_port_busy(t)) begin
        reach_read_waiting = 0;
        reach_reads_done++;
      end

      apply_flips(t);
      update_parity_flags(t);
      if (core_state == DOMAIN_RESET) begin
        apply_reach_writes(t);
        return;
      end

      // Departures of this cycle count for passes whose cycle 0 is now or later
      for (int p = 0; p < PLANES; p++) begin
        if (plane_active[p] && in.dep_valid[p]) begin
          count_departure(p, in.dep_dest[p], t);
        end
      end

      // A held pass starts its cycle 0 again
      if (port_stalled) begin
        pass_record held;
        held = port_pass(t);
        held.cycle0 = t;
        take_departures(held);
        stall_cycles++;
      end

      // Selector stage 2 of the pass in cycle 7
      for (int p = 0; p < PLANES; p++) begin
        assigned_now[p] = 0;
      end
      decided = null;
      foreach (flight[i]) begin
        if (flight[i].cycle0 == t - 7 && !flight[i].dropped && !flight[i].bad_cells) begin
          decided = flight[i];
        end
      end
      if (decided != null) begin
        select(decided, t);
        for (int p = 0; p < PLANES; p++) begin
          assigned_now[p] = decided.assigned[p];
        end
      end

      // Credit counters: this stage 2 and the returns of the cycle before
      for (int p = 0; p < PLANES; p++) begin
        int next;
        int combined;
        next = credit[p] - assigned_now[p];
        if (next < 0) begin
          bench_fail($sformatf("model: plane %0d credit went below zero at cycle %0d", p, t));
        end
        combined = next + credit_waiting[p];
        if (credit_waiting[p] > 0 && combined > CREDIT_LIMIT) begin
          credit_errors[p].add(t, axi_state == DOMAIN_RUNNING);
        end else begin
          if (credit_waiting[p] > 0 && assigned_now[p] > 0 && credit[p] + credit_waiting[p] > CREDIT_LIMIT) begin
            $display("NOTE: model: plane %0d return at cycle %0d fits only after this cycle's assignment", p, t - 1);
          end
          next = combined;
        end
        credit[p] = next;
        credit_register[p].set(t + 1, credit[p]);
        credit_waiting[p] = 0;
        if (plane_active[p]) begin
          if (in.credit[p] == 3) begin
            credit_errors[p].add(t, axi_state == DOMAIN_RUNNING);
          end else begin
            credit_waiting[p] = in.credit[p];
          end
        end
      end

      // Cycle 2: counter reads, drop decision and sequence numbers
      foreach (flight[i]) begin
        if (flight[i].cycle0 == t - 2) begin
          if (!flight[i].bad_cells) begin
            lookup_parity(flight[i], t);
          end
          decide_drop(flight[i], t);
        end
      end

      // Cycle 1: reach read, before any write at the end of this cycle. The
      // entry a request would read in the cycle after its handshake is kept
      // too, to count the held passes for which the two differ.
      foreach (flight[i]) begin
        int word;
        int lane;
        word = flight[i].dest >> 2;
        lane = flight[i].dest & 3;
        if (flight[i].first && flight[i].handshake == t - 1) begin
          flight[i].reach_literal = (reach_table[word] >> (8 * lane)) & 'hf;
        end
        if (flight[i].cycle0 == t - 1 && flight[i].first) begin
          flight[i].reach = (reach_table[word] >> (8 * lane)) & 'hf;
          foreach (reach_write_cycle[w]) begin
            if (reach_write_cycle[w] == t && reach_write_word[w] == word) begin
              reach_meetings++;
              $display("check: request taken in cycle %0d reads reach word %0d at the edge that writes it and sees the old entry 0x%0h", flight[i].cycle0, word, flight[i].reach);
            end
          end
          if (flight[i].handshake != flight[i].cycle0) begin
            held_passes++;
            if (flight[i].reach != flight[i].reach_literal) begin
              reach_hold_meetings++;
              $display("check: request to %0d taken in cycle %0d waited in the port register and reads reach 0x%0h in cycle %0d, where the table held 0x%0h in cycle %0d",
                       flight[i].dest, flight[i].handshake, flight[i].reach, t, flight[i].reach_literal, flight[i].handshake + 1);
            end
          end
        end
      end
      apply_reach_writes(t);

      // Pass entering in this cycle: the queue's head, else a new request
      if (port_stalled) begin
        if (in.handshake) begin
          bench_fail($sformatf("cycle %0d: a request was taken while a pass waited in the port register", t));
        end
      end else if (queue.size() > 0) begin
        pass_record next_pass;
        next_pass = queue.pop_front();
        next_pass.cycle0 = t;
        next_pass.tie_pointer = requests_taken % PLANES;
        next_pass.dropped = 0;
        take_departures(next_pass);
        flight.push_back(next_pass);
        if (in.handshake) begin
          bench_fail($sformatf("cycle %0d: a request was taken while a continuation was waiting", t));
        end
      end else if (in.handshake) begin
        pass_record request;
        request = new();
        request.first = 1;
        request.cycle0 = t;
        request.handshake = t;
        request.dest = in.dest;
        request.tag = in.tag;
        request.cells = in.cells;
        request.bad_cells = in.cells == 0 || in.cells > 8;
        request.reach = 0;
        request.seq = 0;
        request.tie_pointer = requests_taken % PLANES;
        request.dropped = 0;
        take_departures(request);
        flight.push_back(request);
        requests_taken++;
      end

      // Continuation of the pass decided above
      if (decided != null) begin
        int placed;
        placed = 0;
        for (int p = 0; p < PLANES; p++) begin
          placed += decided.assigned[p];
        end
        if (placed < decided.cells) begin
          pass_record rest;
          rest = new();
          rest.first = 0;
          rest.dest = decided.dest;
          rest.tag = decided.tag;
          rest.cells = decided.cells - placed;
          rest.bad_cells = 0;
          rest.reach = decided.reach;
          rest.seq = (decided.seq + placed) & SEQ_MASK;
          queue.push_back(rest);
          continuations_made++;
          if (queue.size() > queue_peak) begin
            queue_peak = queue.size();
          end
        end
      end

      // Retire passes past their stage 2
      for (int i = flight.size() - 1; i >= 0; i--) begin
        if (flight[i].cycle0 <= t - 7 || flight[i].dropped) begin
          flight.delete(i);
        end
      end
      for (int i = recent.size() - 1; i >= 0; i--) begin
        if (recent[i].cycle0 < t - 16) begin
          recent.delete(i);
        end
      end
    endfunction

    function void take_departures(pass_record pass);
      for (int p = 0; p < PLANES; p++) begin
        pass.departures[p] = seen_departed(p, pass.dest);
        pass.assigned[p] = 0;
      end
    endfunction

    function void decide_drop(pass_record pass, int t);
      int usable;
      usable = pass.reach & health_now;
      if (pass.first) begin
        if (pass.bad_cells) begin
          req_errors.add(t, axi_state == DOMAIN_RUNNING);
          pass.dropped = 1;
        end else if (usable == 0) begin
          drops.add(t, axi_state == DOMAIN_RUNNING);
          pass.dropped = 1;
        end else begin
          pass.seq = seq_next[pass.dest];
          seq_next[pass.dest] = (pass.seq + pass.cells) & SEQ_MASK;
        end
      end else if (usable == 0) begin
        bit [31:0] dest_word;
        bit [31:0] seq_word;
        int last;
        last = (pass.seq + pass.cells - 1) & SEQ_MASK;
        cont_drops.add(t, axi_state == DOMAIN_RUNNING);
        dest_word = 32'h8000_0000 | pass.dest;
        seq_word = (last << 16) | pass.seq;
        if (axi_state == DOMAIN_RUNNING) begin
          log_dest.set(t, dest_word);
          log_seq.set(t, seq_word);
        end
        dropped_dest.push_back(pass.dest);
        dropped_first.push_back(pass.seq);
        dropped_count.push_back(pass.cells);
        pass.dropped = 1;
      end
    endfunction

    function string pass_kind(pass_record pass);
      if (pass.first) begin
        return "request";
      end
      return "continuation";
    endfunction

    // Stage 1 and stage 2 of the selector for one pass
    function void select(pass_record pass, int t);
      int eligible;
      int window[PLANES];
      int backlog[PLANES];
      int cap[PLANES];
      int placed;
      int seq;
      string text;

      eligible = pass.reach & health_previous;
      for (int p = 0; p < PLANES; p++) begin
        int count;
        window[p] = 0;
        foreach (recent[i]) begin
          if (recent[i].dest == pass.dest && recent[i].cycle0 >= pass.cycle0 - 5 && recent[i].cycle0 <= pass.cycle0 - 1) begin
            window[p] += recent[i].assigned[p];
          end
        end
        count = (enqueued[p][pass.dest] - window[p] - pass.departures[p]) & COUNT_MASK;
        backlog[p] = count + window[p];
        if (!eligible[p] || backlog[p] > BACKLOG_BOUND) begin
          cap[p] = 0;
        end else begin
          cap[p] = credit[p] < 2 ? credit[p] : 2;
        end
        pass.assigned[p] = 0;
      end

      // Ties go to the first plane at or after the tie pointer
      placed = 0;
      while (placed < pass.cells) begin
        int best;
        best = -1;
        for (int k = 0; k < PLANES; k++) begin
          int p;
          p = (pass.tie_pointer + k) % PLANES;
          if (pass.assigned[p] < cap[p]) begin
            if (best < 0 || backlog[p] + pass.assigned[p] < backlog[best] + pass.assigned[best]) begin
              best = p;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        pass.assigned[best]++;
        placed++;
      end

      text = $sformatf("%s of cycle %0d dest %0d tag %0d cells %0d seq %0d tie %0d reach %04b health %04b backlog %0d/%0d/%0d/%0d credit %0d/%0d/%0d/%0d gives %0d/%0d/%0d/%0d",
                       pass_kind(pass), pass.cycle0, pass.dest, pass.tag, pass.cells, pass.seq, pass.tie_pointer,
                       pass.reach[3:0], health_previous[3:0], backlog[0], backlog[1], backlog[2], backlog[3],
                       credit[0], credit[1], credit[2], credit[3],
                       pass.assigned[0], pass.assigned[1], pass.assigned[2], pass.assigned[3]);
      pass.note = text;

      seq = pass.seq;
      for (int p = 0; p < PLANES; p++) begin
        if (pass.assigned[p] > 0) begin
          desc_slot slot;
          slot = new();
          slot.cycle = pass.cycle0 + 10;
          slot.plane = p;
          slot.valid = pass.assigned[p] == 2 ? 3 : 1;
          slot.first_desc = make_descriptor(pass.dest, pass.tag, seq);
          slot.second_desc = make_descriptor(pass.dest, pass.tag, (seq + 1) & SEQ_MASK);
          slot.note = text;
          schedule.push_back(slot);
          seq = (seq + pass.assigned[p]) & SEQ_MASK;
          enqueued[p][pass.dest] = (enqueued[p][pass.dest] + pass.assigned[p]) & COUNT_MASK;

          // The write-back at the end of cycle 10 refreshes the lane's parity
          if (lane_bad(ARRAY_ENQUEUE, p, pass.dest, pass.cycle0 + 11)) begin
            set_lane(ARRAY_ENQUEUE, p, pass.dest, pass.cycle0 + 11, 0);
          end
          if (backlog[p] + pass.assigned[p] > backlog_peak[p]) begin
            backlog_peak[p] = backlog[p] + pass.assigned[p];
          end
        end
      end
      recent.push_back(pass);
    endfunction

    function void apply_reach_writes(int t);
      while (reach_write_cycle.size() > 0 && reach_write_cycle[0] <= t) begin
        int word;
        bit [31:0] mask;
        bit [31:0] data;
        word = reach_write_word.pop_front();
        mask = reach_write_mask.pop_front();
        data = reach_write_data.pop_front();
        void'(reach_write_cycle.pop_front());
        reach_before[word] = reach_table[word];
        reach_change_cycle[word] = t + 1;
        reach_table[word] = (reach_table[word] & ~mask) | (data & mask);
      end
    endfunction

    // An AXI4-Lite write taken at the edge that ends cycle edge_cycle
    function bit [1:0] axi_write(int edge_cycle, int address, bit [31:0] data, bit [3:0] strobe);
      int offset;
      bit [31:0] mask;
      offset = address & 'hffc;
      mask = strobe_mask(strobe);
      if (!address_mapped(address)) begin
        return RESP_SLVERR;
      end
      if (address_is_reach(address)) begin
        reach_write_cycle.push_back(edge_cycle + 1);
        reach_write_word.push_back((offset - ADDR_REACH) >> 2);
        reach_write_data.push_back(data);
        reach_write_mask.push_back(mask);
        return RESP_OKAY;
      end
      case (offset)
        ADDR_PLANE_HEALTH: begin
          bit [31:0] value;
          value = (health_register.now() & ~mask) | (data & mask);
          value = value & 'hf;
          health_register.set(edge_cycle, value);
          health_write_waiting = 1;
          health_write_value = value;
        end
        ADDR_DROP_COUNT: drops.clear(edge_cycle);
        ADDR_CONT_DROP_COUNT: cont_drops.clear(edge_cycle);
        ADDR_REQ_ERROR_COUNT: req_errors.clear(edge_cycle);
        ADDR_CREDIT_ERROR: begin
          for (int p = 0; p < PLANES; p++) begin
            credit_errors[p].clear(edge_cycle);
          end
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // The write's bvalid is first high in cycle t, so the new health holds
    // for every cycle 2 or cycle 6 from t on
    function void write_response(int t);
      if (health_write_waiting) begin
        health_change_cycle.push_back(t);
        health_change_value.push_back(health_write_value);
        health_write_waiting = 0;
      end
    endfunction

    // A reach-table read whose address was taken at the end of cycle t
    function void reach_read_taken(int t);
      reach_read_waiting = 1;
      reach_read_cycle = t;
    endfunction

    function int tie_pointer_now();
      return requests_taken % PLANES;
    endfunction

    // Judges a read whose address was taken at the end of address_cycle and
    // whose data was taken at the end of data_cycle
    function bit axi_read_ok(int address, int address_cycle, int data_cycle, bit [31:0] data, bit [1:0] resp, output string expected);
      int offset;
      int first;
      int last;
      offset = address & 'hffc;
      first = address_cycle - READ_SLACK;
      last = data_cycle;
      if (!address_mapped(address)) begin
        expected = "SLVERR with data 0";
        return resp == RESP_SLVERR && data == 0;
      end
      if (resp != RESP_OKAY) begin
        expected = "OKAY";
        return 0;
      end
      if (address_is_reach(address)) begin
        int word;
        word = (offset - ADDR_REACH) >> 2;
        if (reach_change_cycle[word] >= first) begin
          expected = $sformatf("0x%08h or 0x%08h", reach_before[word], reach_table[word]);
          return data == reach_table[word] || data == reach_before[word];
        end
        expected = $sformatf("0x%08h", reach_table[word]);
        return data == reach_table[word];
      end
      if (offset >= ADDR_CREDIT_P0 && offset <= ADDR_CREDIT_P0 + 12) begin
        int p;
        p = (offset - ADDR_CREDIT_P0) >> 2;
        expected = {"one of", credit_register[p].describe(first, last)};
        return credit_register[p].accepts(first, last, data);
      end
      case (offset)
        ADDR_ID: begin
          expected = $sformatf("0x%08h", ID_VALUE);
          return data == ID_VALUE;
        end
        ADDR_PLANE_HEALTH: begin
          expected = {"one of", health_register.describe(first, last)};
          return health_register.accepts(first, last, data);
        end
        ADDR_STATUS: begin
          expected = {"one of", status_register.describe(first, last)};
          return status_register.accepts(first, last, data);
        end
        ADDR_PARITY_ERROR: begin
          expected = {"one of", parity_register.describe(first, last)};
          return parity_register.accepts(first, last, data);
        end
        ADDR_DROP_COUNT: return counter_ok(drops, first, last, data, 'hffff, expected);
        ADDR_CONT_DROP_COUNT: return counter_ok(cont_drops, first, last, data, 'hffff, expected);
        ADDR_REQ_ERROR_COUNT: return counter_ok(req_errors, first, last, data, 'hffff, expected);
        ADDR_CONT_DROP_DEST: begin
          expected = {"one of", log_dest.describe(first, last)};
          return log_dest.accepts(first, last, data);
        end
        ADDR_CONT_DROP_SEQ: begin
          expected = {"one of", log_seq.describe(first, last)};
          return log_seq.accepts(first, last, data);
        end
        ADDR_CREDIT_ERROR: begin
          bit ok;
          string part;
          ok = 1;
          expected = "";
          for (int p = 0; p < PLANES; p++) begin
            if (!counter_ok(credit_errors[p], first, last, (data >> (8 * p)) & 'hff, 'hff, part)) begin
              ok = 0;
            end
            expected = {expected, $sformatf(" byte %0d %s", p, part)};
          end
          return ok;
        end
        default: begin
          expected = "no read of a mapped address left unjudged";
          return 0;
        end
      endcase
    endfunction

    function bit counter_ok(event_counter counter, int first, int last, bit [31:0] data, int limit, output string expected);
      int low;
      int high;
      counter.bounds(first, last, low, high);
      if (low == high) begin
        expected = $sformatf("%0d", low);
      end else begin
        expected = $sformatf("%0d to %0d", low, high);
      end
      return data <= limit && int'(data) >= low && int'(data) <= high;
    endfunction

    // Exact values for tests that read in a quiet window
    function int drop_total();
      int low;
      int high;
      drops.bounds(cycle, cycle, low, high);
      return high;
    endfunction

    function int cont_drop_total();
      int low;
      int high;
      cont_drops.bounds(cycle, cycle, low, high);
      return high;
    endfunction

    function int backlog_of(int plane, int dest);
      return (enqueued[plane][dest] - departed[plane][dest]) & COUNT_MASK;
    endfunction
  endclass

endpackage
