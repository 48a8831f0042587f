// Request port register, slot choice and the cycle 2 drop decision.
// Each cycle the port register takes the continuation queue's head if there is
// one, else a new request. A pass in the port register issues its table reads
// and lookup in the next cycle, and in cycle 2 a pass with no plane that is both
// reachable and healthy is dropped. Ready is held low while any continuation is
// left, so a waiting continuation is never passed by a newer request. Every pass
// also takes the count of requests taken so far as its tie pointer.
module voqd_request_stage #(
  parameter int FWD_DEPTH = 8
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            core_ready,
  input  logic            axi_block,
  input  logic            reach_read_waiting,

  input  logic            req_valid,
  output logic            req_ready_reg,
  input  logic [8:0]      req_dest,
  input  logic [3:0]      req_cells,
  input  logic [7:0]      req_tag,

  input  logic            head_valid,
  input  logic [8:0]      head_dest,
  input  logic [7:0]      head_tag,
  input  logic [3:0]      head_reach,
  input  logic [3:0]      head_cells,
  input  logic [15:0]     head_seq,
  output logic            head_pop,
  input  logic            continuation_ahead,

  input  logic [8:3]      inflight_valid,
  input  logic [8:3][6:0] inflight_word,

  output logic            reach_read_enable,
  output logic [5:0]      reach_read_word,
  output logic            reach_slot_free,
  input  logic [7:0][7:0] reach_read_data,
  input  logic [3:0]      plane_health,
  output logic            lookup_valid,
  output logic [8:0]      lookup_dest,
  output logic            sequence_read_enable,
  output logic [8:0]      sequence_read_dest,
  input  logic [15:0]     sequence_read_value,
  output logic            sequence_write_enable,
  output logic [15:0]     sequence_write_value,

  output logic            cycle3_valid,
  output logic            cycle3_continuation,
  output logic [8:0]      cycle3_dest,
  output logic [7:0]      cycle3_tag,
  output logic [3:0]      cycle3_cells,
  output logic [3:0]      cycle3_reach,
  output logic [15:0]     cycle3_seq,
  output logic [1:0]      cycle3_tie_pointer,

  output logic            drop_event,
  output logic            req_error_event,
  output logic            cont_drop_event,
  output logic [8:0]      cont_drop_dest,
  output logic [15:0]     cont_drop_first_seq,
  output logic [15:0]     cont_drop_last_seq
);

  // Cycles whose pass may still write a counter word that the partitions'
  // forwarding window no longer holds. None at the natural depth of 8.
  function automatic logic [8:2] uncovered_cycles(input int depth);
    logic [8:2] cycles;
    for (int cycle = 2; cycle <= 8; cycle++) begin
      cycles[cycle] = cycle > depth;
    end
    return cycles;
  endfunction

  localparam logic [8:2] STALL_CYCLES = uncovered_cycles(FWD_DEPTH);

  logic        ready_hold;
  logic        port_valid;
  logic        port_continuation;
  logic        port_hold;
  logic [8:0]  port_dest;
  logic [7:0]  port_tag;
  logic [3:0]  port_cells;
  logic [3:0]  port_reach;
  logic [15:0] port_seq;
  logic        port_issue;
  logic        port_first_issue;
  logic        error_taken;
  logic [1:0]  taken_count;
  logic [1:0]  port_tie_pointer;

  logic        next_valid;
  logic        next_continuation;
  logic        next_error;
  logic [8:0]  next_dest;
  logic [7:0]  next_tag;
  logic [3:0]  next_cells;
  logic [3:0]  next_reach;
  logic [15:0] next_seq;
  logic [1:0]  next_tie_pointer;
  logic        next_hold;
  logic        take;
  logic        continuation_pending;

  logic        cycle2_valid;
  logic        cycle2_continuation;
  logic [8:0]  cycle2_dest;
  logic [7:0]  cycle2_tag;
  logic [3:0]  cycle2_cells;
  logic [3:0]  cycle2_reach;
  logic [15:0] cycle2_seq;
  logic [1:0]  cycle2_tie_pointer;
  logic [3:0]  cycle2_reach_now;
  logic [15:0] cycle2_seq_now;
  logic        cycle2_healthy;

  logic [8:2]      window_valid;
  logic [8:2][6:0] window_word;
  logic [8:2]      window_match;

  // Slot choice
  assign take     = req_valid & req_ready_reg;
  assign head_pop = head_valid & ~port_hold;

  always_comb begin
    next_valid        = 1'b0;
    next_continuation = 1'b0;
    next_error        = 1'b0;
    next_dest         = req_dest;
    next_tag          = req_tag;
    next_cells        = req_cells;
    next_reach        = head_reach;
    next_seq          = head_seq;
    next_tie_pointer  = taken_count;
    if (port_hold) begin
      next_valid        = 1'b1;
      next_continuation = port_continuation;
      next_dest         = port_dest;
      next_tag          = port_tag;
      next_cells        = port_cells;
      next_reach        = port_reach;
      next_seq          = port_seq;
      next_tie_pointer  = port_tie_pointer;
    end else if (head_valid) begin
      next_valid        = 1'b1;
      next_continuation = 1'b1;
      next_dest         = head_dest;
      next_tag          = head_tag;
      next_cells        = head_cells;
    end else if (take) begin
      next_valid = 1'b1;
      next_error = (req_cells == 4'd0) || (req_cells > 4'd8);
    end
  end

  // Requests taken since the core reset, modulo 4. Error requests count, and
  // continuations do not.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken_count <= 2'd0;
    end else if (take) begin
      taken_count <= taken_count + 2'd1;
    end
  end

  // Forwarding window stall
  always_comb begin
    window_valid[2] = cycle2_valid;
    window_word[2]  = cycle2_dest[8:2];
    for (int cycle = 3; cycle <= 8; cycle++) begin
      window_valid[cycle] = inflight_valid[cycle];
      window_word[cycle]  = inflight_word[cycle];
    end
    for (int cycle = 2; cycle <= 8; cycle++) begin
      window_match[cycle] = window_valid[cycle] && window_word[cycle] == next_dest[8:2];
    end
  end

  assign next_hold = next_valid & ~next_error & |(window_match & STALL_CYCLES);

  // Ready for the next cycle
  assign continuation_pending = continuation_ahead
                              | (port_valid & port_continuation)
                              | (cycle2_valid & cycle2_continuation & cycle2_healthy);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_hold <= 1'b0;
    end else begin
      ready_hold <= ~continuation_pending & ~(next_valid & next_hold);
    end
  end

  // Each term is a register, so ready follows the reach read request and the
  // AXI block in the same cycle.
  assign req_ready_reg = ready_hold & core_ready & ~axi_block & ~reach_read_waiting;

  // Port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid       <= 1'b0;
      port_hold        <= 1'b0;
      port_issue       <= 1'b0;
      port_first_issue <= 1'b0;
      error_taken      <= 1'b0;
    end else begin
      port_valid       <= next_valid;
      port_hold        <= next_hold;
      port_issue       <= next_valid & ~next_error & ~next_hold;
      port_first_issue <= next_valid & ~next_error & ~next_hold & ~next_continuation;
      error_taken      <= next_valid & next_error;
    end
  end

  always_ff @(posedge clk) begin
    port_continuation <= next_continuation;
    port_dest         <= next_dest;
    port_tag          <= next_tag;
    port_cells        <= next_cells;
    port_reach        <= next_reach;
    port_seq          <= next_seq;
    port_tie_pointer  <= next_tie_pointer;
  end

  // The top refuses a request at the edge where a core reset begins, but
  // core_reset rises only at that edge, so we hide the error pulse it would make.
  assign req_error_event = error_taken & ~core_reset;

  // Cycle 1 reads and lookup
  assign lookup_valid         = port_issue;
  assign lookup_dest          = port_dest;
  assign reach_read_enable    = port_first_issue;
  assign reach_read_word      = port_dest[8:3];
  assign reach_slot_free      = ~port_first_issue;
  assign sequence_read_enable = port_first_issue;
  assign sequence_read_dest   = port_dest;

  // Cycle 2 register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle2_valid <= 1'b0;
    end else begin
      cycle2_valid <= port_issue;
    end
  end

  always_ff @(posedge clk) begin
    cycle2_continuation <= port_continuation;
    cycle2_dest         <= port_dest;
    cycle2_tag          <= port_tag;
    cycle2_cells        <= port_cells;
    cycle2_reach        <= port_reach;
    cycle2_seq          <= port_seq;
    cycle2_tie_pointer  <= port_tie_pointer;
  end

  // Drop decision and sequence write-back
  assign cycle2_reach_now = cycle2_continuation ? cycle2_reach : reach_read_data[cycle2_dest[2:0]][3:0];
  assign cycle2_seq_now   = cycle2_continuation ? cycle2_seq : sequence_read_value;
  assign cycle2_healthy   = |(cycle2_reach_now & plane_health);

  assign sequence_write_enable = cycle2_valid & ~cycle2_continuation & cycle2_healthy;
  assign sequence_write_value  = sequence_read_value + {12'd0, cycle2_cells};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle3_valid    <= 1'b0;
      drop_event      <= 1'b0;
      cont_drop_event <= 1'b0;
    end else begin
      cycle3_valid    <= cycle2_valid & cycle2_healthy;
      drop_event      <= cycle2_valid & ~cycle2_continuation & ~cycle2_healthy;
      cont_drop_event <= cycle2_valid & cycle2_continuation & ~cycle2_healthy;
    end
  end

  always_ff @(posedge clk) begin
    cycle3_continuation <= cycle2_continuation;
    cycle3_dest         <= cycle2_dest;
    cycle3_tag          <= cycle2_tag;
    cycle3_cells        <= cycle2_cells;
    cycle3_reach        <= cycle2_reach_now;
    cycle3_seq          <= cycle2_seq_now;
    cycle3_tie_pointer  <= cycle2_tie_pointer;
  end

  // Dropped continuation log
  always_ff @(posedge clk) begin
    if (cycle2_valid && cycle2_continuation && !cycle2_healthy) begin
      cont_drop_dest      <= cycle2_dest;
      cont_drop_first_seq <= cycle2_seq;
      cont_drop_last_seq  <= cycle2_seq + {12'd0, cycle2_cells} - 16'd1;
    end
  end

endmodule
