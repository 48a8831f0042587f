// Scoreboard against the reference model, and checks that need no model
package voqd_scoreboard;
  import voqd_model::*;
  import voqd_agents::*;

  class request_record;
    int dest;
    int tag;
    int left;
    int allowed;
    int cycle;
    pass_record pass;
  endclass

  class scoreboard;
    voqd_reference reference;
    int check_from;
    bit model_checks;
    bit write_response_open;
    int response_cycle;
    int health_written;

    // Shadows of what the bench wrote, for the checks without a model
    bit [31:0] reach_shadow[REACH_WORDS];
    bit [31:0] reach_shadow_before[REACH_WORDS];
    int reach_shadow_cycle[REACH_WORDS];
    bit reach_shadow_reset[REACH_WORDS];
    value_timeline health_shadow;
    request_record outstanding[$];
    bit seen[int];

    longint cells_total;
    longint descriptors_checked;
    int plane_cells[PLANES];
    int cycles_run;
    bit descriptors_unjudged;

    function new();
      model_checks = 1;
      check_from = 3;
      reference = new();
      write_response_open = 0;
      health_shadow = new('hf);
      for (int w = 0; w < REACH_WORDS; w++) begin
        reach_shadow[w] = 0;
        reach_shadow_before[w] = 0;
        reach_shadow_cycle[w] = NEVER;
        reach_shadow_reset[w] = 0;
      end
      cells_total = 0;
      descriptors_checked = 0;
      for (int p = 0; p < PLANES; p++) begin
        plane_cells[p] = 0;
      end
    endfunction

    function voqd_reference model();
      return reference;
    endfunction

    // Compares the model's expectation with what the design drove
    function string compare(cycle_expect expect_in, int t, bit req_ready,
                            bit [1:0] desc_valid[PLANES], bit [65:0] desc_data[PLANES], bit desc_active[PLANES]);
      if (expect_in.req_ready >= 0 && expect_in.req_ready != req_ready) begin
        return $sformatf("cycle %0d: req_ready is %0b, the model expects %0d%s", t, req_ready, expect_in.req_ready, expect_in.note);
      end
      for (int p = 0; p < PLANES; p++) begin
        bit [32:0] first;
        bit [32:0] second;
        first = desc_data[p][32:0];
        second = desc_data[p][65:33];
        if (expect_in.desc_active[p] >= 0 && expect_in.desc_active[p] != desc_active[p]) begin
          return $sformatf("cycle %0d: p%0d_desc_active is %0b, the model expects %0d%s", t, p, desc_active[p], expect_in.desc_active[p], expect_in.note);
        end
        if (expect_in.desc_unjudged) begin
          continue;
        end
        if (desc_valid[p] != expect_in.desc_valid[p]) begin
          return $sformatf("cycle %0d: plane %0d shows %0d descriptors (%s%s), the model expects %0d%s%s",
                           t, p, int'(desc_valid[p][0]) + int'(desc_valid[p][1]),
                           desc_valid[p][0] ? descriptor_text(first) : "",
                           desc_valid[p][1] ? {", ", descriptor_text(second)} : "",
                           expect_in.desc_valid[p] == 3 ? 2 : expect_in.desc_valid[p],
                           expect_in.desc_valid[p] != 0 ? {" (", descriptor_text(expect_in.desc_first[p]), ")"} : "",
                           expect_in.desc_note[p] != "" ? {" from ", expect_in.desc_note[p]} : "");
        end
        if (desc_valid[p][0] && first != expect_in.desc_first[p]) begin
          return $sformatf("cycle %0d: plane %0d descriptor 0 is %s, the model expects %s from %s",
                           t, p, descriptor_text(first), descriptor_text(expect_in.desc_first[p]), expect_in.desc_note[p]);
        end
        if (desc_valid[p][1] && second != expect_in.desc_second[p]) begin
          return $sformatf("cycle %0d: plane %0d descriptor 1 is %s, the model expects %s from %s",
                           t, p, descriptor_text(second), descriptor_text(expect_in.desc_second[p]), expect_in.desc_note[p]);
        end
      end
      return "";
    endfunction

    // Outputs of cycle t against the model
    function void check_cycle(int t, bit rst_level, bit axi_rst_level, logic req_ready,
                              logic [1:0] desc_valid_in[PLANES], logic [65:0] desc_data_in[PLANES],
                              logic desc_active_in[PLANES]);
      bit [1:0] desc_valid[PLANES];
      bit [65:0] desc_data[PLANES];
      bit desc_active[PLANES];
      cycle_expect expect_now;
      string message;

      cycles_run = t;
      if (t >= check_from) begin
        if ($isunknown(req_ready)) begin
          bench_fail($sformatf("cycle %0d: req_ready is unknown", t));
        end
        for (int p = 0; p < PLANES; p++) begin
          if ($isunknown(desc_valid_in[p]) || $isunknown(desc_active_in[p])) begin
            bench_fail($sformatf("cycle %0d: plane %0d valid or active is unknown", t, p));
          end
          if (desc_valid_in[p][0] === 1'b1 && $isunknown(desc_data_in[p][32:0])) begin
            bench_fail($sformatf("cycle %0d: plane %0d descriptor 0 has unknown bits", t, p));
          end
          if (desc_valid_in[p][1] === 1'b1 && $isunknown(desc_data_in[p][65:33])) begin
            bench_fail($sformatf("cycle %0d: plane %0d descriptor 1 has unknown bits", t, p));
          end
        end
        if (!rst_level && req_ready !== 1'b0) begin
          bench_fail($sformatf("cycle %0d: req_ready is high while rst_n is asserted", t));
        end
      end
      for (int p = 0; p < PLANES; p++) begin
        desc_valid[p] = desc_valid_in[p];
        desc_data[p] = desc_data_in[p];
        desc_active[p] = desc_active_in[p];
      end

      // Cells still in the pipeline when rst_n falls may leak out for a few
      // cycles, also after a short pulse has ended. The transmitters drop them.
      expect_now = new();
      reference.prepare(t, rst_level, axi_rst_level, expect_now);
      descriptors_unjudged = !rst_level || expect_now.desc_unjudged;
      if (t >= check_from && !descriptors_unjudged) begin
        check_descriptors(t, desc_valid, desc_data);
      end
      message = compare(expect_now, t, req_ready === 1'b1, desc_valid, desc_data, desc_active);
      if (message != "" && t >= check_from && model_checks) begin
        bench_fail(message);
      end
    endfunction

    // Called before the cycle's check, since a health write counts from the
    // cycle in which its bvalid is first high
    function void watch_write_response(int t, bit bvalid);
      if (write_response_open && bvalid) begin
        write_response_open = 0;
        response_cycle = t;
        reference.write_response(t);
        if (health_written >= 0) begin
          health_shadow.set(t, health_written);
        end
      end
    endfunction

    function void check_descriptors(int t, bit [1:0] desc_valid[PLANES], bit [65:0] desc_data[PLANES]);
      for (int p = 0; p < PLANES; p++) begin
        if (desc_valid[p] == 2'b10) begin
          bench_fail($sformatf("cycle %0d: plane %0d shows descriptor 1 without descriptor 0", t, p));
        end
        if (desc_valid[p] == 2'b11) begin
          if (desc_data[p][65:49] != desc_data[p][32:16] || desc_data[p][48:33] != 16'(desc_data[p][15:0] + 1)) begin
            bench_fail($sformatf("cycle %0d: plane %0d descriptor 1 (%s) does not follow descriptor 0 (%s)",
                                 t, p, descriptor_text(desc_data[p][65:33]), descriptor_text(desc_data[p][32:0])));
          end
        end
        for (int d = 0; d < 2; d++) begin
          bit [32:0] value;
          if (!desc_valid[p][d]) begin
            continue;
          end
          value = d == 0 ? desc_data[p][32:0] : desc_data[p][65:33];
          note_descriptor(t, p, value);
        end
      end
    endfunction

    // Checks one descriptor against the requests and what the bench wrote
    function void note_descriptor(int t, int plane, bit [32:0] value);
      int dest;
      int tag;
      int seq;
      int key;
      int allowed;
      int match;
      dest = value[32:24];
      tag = value[23:16];
      seq = value[15:0];
      key = (dest << 16) | seq;
      if (seen.exists(key)) begin
        bench_fail($sformatf("cycle %0d: plane %0d sends %s a second time", t, plane, descriptor_text(value)));
      end
      seen[key] = 1;
      cells_total++;
      plane_cells[plane]++;
      descriptors_checked++;

      allowed = 0;
      match = -1;
      foreach (outstanding[i]) begin
        if (outstanding[i].dest == dest && outstanding[i].tag == tag && outstanding[i].left > 0) begin
          allowed |= outstanding[i].allowed;
          if (match < 0) begin
            match = i;
          end
        end
      end
      if (match < 0) begin
        bench_fail($sformatf("cycle %0d: plane %0d sends %s, which no request asked for", t, plane, descriptor_text(value)));
        return;
      end
      outstanding[match].left--;
      if (outstanding[match].left == 0) begin
        outstanding.delete(match);
      end
      if (!allowed[plane]) begin
        bench_fail($sformatf("cycle %0d: plane %0d sends %s, but the request's reach was %04b", t, plane, descriptor_text(value), allowed[3:0]));
      end
      if (!health_shadow_bit(t - 4, t - 4, plane)) begin
        bench_fail($sformatf("cycle %0d: plane %0d sends %s, but the plane was not healthy in the pass's cycle 6", t, plane, descriptor_text(value)));
      end
    endfunction

    function bit health_shadow_bit(int first, int last, int plane);
      for (int i = 0; i < health_shadow.values.size(); i++) begin
        int start;
        int stop;
        start = health_shadow.change_cycles[i];
        stop = (i + 1 < health_shadow.values.size()) ? health_shadow.change_cycles[i + 1] - 1 : 1 << 30;
        if (stop >= first && start <= last && health_shadow.values[i][plane]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Reach entry as the table holds it in cycle t + 1, the request's cycle 1.
    // A write taken at the edge ending cycle w is in the table from cycle w + 2.
    function int reach_allowed(request_record record, int t);
      int word;
      bit [31:0] entry;
      word = record.dest >> 2;
      entry = reach_shadow[word];
      if (reach_shadow_reset[word]) begin
        // Taken before the AXI reset reaches req_ready: old or cleared
        if (reach_shadow_cycle[word] >= record.cycle - 4) begin
          entry = entry | reach_shadow_before[word];
        end
      end else if (reach_shadow_cycle[word] == t) begin
        entry = reach_shadow_before[word];
      end
      return (entry >> (8 * (record.dest & 3))) & 'hf;
    endfunction

    function void advance(int t, cycle_input in);
      reference.advance(t, in);
      if (in.handshake && in.cells >= 1 && in.cells <= 8) begin
        request_record record;
        record = new();
        record.dest = in.dest;
        record.tag = in.tag;
        record.left = in.cells;
        record.cycle = t;
        record.pass = null;
        foreach (reference.flight[i]) begin
          if (reference.flight[i].first && reference.flight[i].cycle0 == t
              && reference.flight[i].dest == in.dest && reference.flight[i].tag == in.tag) begin
            record.pass = reference.flight[i];
          end
        end
        record.allowed = reach_allowed(record, t);
        outstanding.push_back(record);
      end
      // A held pass reads the reach table in the cycle after it leaves the
      // port register. The model moves its cycle 0 on while it waits.
      foreach (outstanding[i]) begin
        if (outstanding[i].pass != null && outstanding[i].pass.cycle0 == t && outstanding[i].cycle != t) begin
          outstanding[i].allowed = reach_allowed(outstanding[i], t);
        end
      end
    endfunction

    function void core_reset();
      outstanding.delete();
      seen.delete();
    endfunction

    function void axi_reset(int t);
      for (int w = 0; w < REACH_WORDS; w++) begin
        if (reach_shadow[w] != 0) begin
          reach_shadow_before[w] = reach_shadow[w];
          reach_shadow_cycle[w] = t;
          reach_shadow_reset[w] = 1;
          reach_shadow[w] = 0;
        end
      end
      health_shadow.set(t, 'hf);
      write_response_open = 0;
    endfunction

    // A write taken at the edge ending cycle t
    function void write_taken(int t, axi_op op);
      op.expected_resp = reference.axi_write(t, op.address, op.data, op.strobe);
      write_response_open = 1;
      health_written = -1;
      if (address_is_reach(op.address)) begin
        int word;
        bit [31:0] mask;
        word = ((op.address & 'hffc) - ADDR_REACH) >> 2;
        mask = strobe_mask(op.strobe);
        reach_shadow_before[word] = reach_shadow[word];
        reach_shadow_cycle[word] = t;
        reach_shadow_reset[word] = 0;
        reach_shadow[word] = (reach_shadow[word] & ~mask) | (op.data & mask);
      end else if ((op.address & 'hffc) == ADDR_PLANE_HEALTH && op.strobe[0]) begin
        health_written = op.data & 'hf;
      end
    endfunction

    function void read_taken(int t, axi_op op);
      if (address_is_reach(op.address)) begin
        reference.reach_read_taken(t);
      end
    endfunction

    function void op_finished(axi_op op);
      string expected;
      if (op.aborted) begin
        return;
      end
      if (op.write) begin
        if (op.resp != op.expected_resp) begin
          bench_fail($sformatf("cycle %0d: write to 0x%03h answered %02b, expected %02b", op.done_cycle, op.address, op.resp, op.expected_resp));
        end
        return;
      end

      if (!reference.axi_read_ok(op.address, op.address_cycle, op.done_cycle, op.read_data, op.resp, expected)) begin
        bench_fail($sformatf("cycle %0d: read of 0x%03h (address taken in cycle %0d) returned 0x%08h with %02b, expected %s",
                             op.done_cycle, op.address, op.address_cycle, op.read_data, op.resp, expected));
      end
    endfunction

    // Every reserved sequence number was sent once or logged as dropped
    function void check_sequences(string when);
      voqd_reference expected_model;
      int reserved;
      int missing;
      expected_model = model();
      reserved = 0;
      missing = 0;
      for (int d = 0; d < DESTS; d++) begin
        for (int s = 0; s < expected_model.seq_next[d]; s++) begin
          bit covered;
          covered = seen.exists((d << 16) | s);
          foreach (expected_model.dropped_dest[i]) begin
            if (expected_model.dropped_dest[i] == d && s >= expected_model.dropped_first[i] && s < expected_model.dropped_first[i] + expected_model.dropped_count[i]) begin
              if (covered) begin
                bench_fail($sformatf("%s: dest %0d seq %0d was sent and also logged as dropped", when, d, s));
              end
              covered = 1;
            end
          end
          reserved++;
          if (!covered) begin
            missing++;
            if (missing <= 4) begin
              $display("dest %0d seq %0d was reserved but never sent", d, s);
            end
          end
        end
      end
      if (missing > 0) begin
        bench_fail($sformatf("%s: %0d of %0d reserved sequence numbers never left", when, missing, reserved));
      end
      $display("check: %s: all %0d reserved sequence numbers left once or were logged as dropped", when, reserved);
    endfunction
  endclass

endpackage
