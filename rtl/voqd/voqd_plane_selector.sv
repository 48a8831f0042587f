// Plane selection for one pass a cycle, in cycles 6 and 7. Handing out cells
// one at a time to the lowest open plane is the same as taking the n lowest
// slots, where plane p offers slots at backlog[p] and backlog[p] + 1 up to its
// cap, and equal levels rank by plane counted upward from the pass's tie
// pointer. Ranking a slot then needs only the pairwise backlog differences with
// the tie order added, clamped to a few cells. Stage 1 forms these from the
// partitions' counts and the passes 2 to 5 ahead, and stage 2 adds the pass
// just ahead, caps each plane and registers the assignment.
module voqd_plane_selector (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             cycle5_valid,
  input  logic             cycle5_continuation,
  input  logic [8:0]       cycle5_dest,
  input  logic [7:0]       cycle5_tag,
  input  logic [3:0]       cycle5_cells,
  input  logic [3:0]       cycle5_reach,
  input  logic [15:0]      cycle5_seq,
  input  logic [1:0]       cycle5_tie_pointer,
  input  logic [3:0][14:0] backlog_count,
  input  logic [3:0]       plane_health,
  input  logic [3:0][6:0]  credit_count,

  output logic [3:0][1:0]  credit_spend,
  output logic [3:0][1:0]  assign_count,
  output logic [8:0]       assign_dest,
  output logic [7:0]       assign_tag,
  output logic [3:0][15:0] assign_seq,

  output logic             push_valid,
  output logic [8:0]       push_dest,
  output logic [7:0]       push_tag,
  output logic [3:0]       push_reach,
  output logic [3:0]       push_cells,
  output logic [15:0]      push_seq,

  output logic             cycle6_pending,
  output logic [8:6]       inflight_valid,
  output logic [8:6][6:0]  inflight_word
);

  // Pairs in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_index(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  logic [8:0]       cycle9_dest;
  logic [3:0][1:0]  cycle9_count;
  logic [8:0]       cycle10_dest;
  logic [3:0][1:0]  cycle10_count;

  logic [3:0][2:0]  history_next;
  logic             match_second_next;
  logic             match_first_next;

  logic             cycle6_valid;
  logic             cycle6_continuation;
  logic [8:0]       cycle6_dest;
  logic [7:0]       cycle6_tag;
  logic [3:0]       cycle6_cells;
  logic [3:0]       cycle6_reach;
  logic [15:0]      cycle6_seq;
  logic [1:0]       cycle6_tie_pointer;
  logic [3:0][14:0] cycle6_backlog;
  logic [3:0][2:0]  cycle6_history;
  logic             cycle6_match_second;
  logic             cycle6_match_first;

  logic [3:0][3:0]         correction;
  logic [3:0][15:0]        corrected;
  logic [3:0][2:0]         over_next;
  logic [5:0][3:0]         difference_next;

  logic             cycle7_valid;
  logic [8:0]       cycle7_dest;
  logic [7:0]       cycle7_tag;
  logic [3:0]       cycle7_cells;
  logic [3:0]       cycle7_reach;
  logic [15:0]      cycle7_seq;
  logic [12:0]      cycle7_seq_high_next;
  logic [3:0]       cycle7_eligible;
  logic [3:0][2:0]  cycle7_over;
  logic [5:0][3:0]  cycle7_difference;
  logic             cycle7_match_first;

  logic [3:0][1:0]  ahead;
  logic [3:0]       over_now;
  logic [3:0]       room_one;
  logic [3:0]       room_two;
  logic [3:0][1:0]  room;
  logic [3:0][3:0][2:0] lead;
  logic [3:0][1:0]  allot;
  logic [3:0][2:0]  seq_offset;
  logic [3:0][15:0] seq_next;
  logic [3:0]       room_total;
  logic [3:0]       push_low;

  // Cycle 5: passes 3 to 5 ahead and matches with the two just ahead
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      history_next[plane] = (assign_dest == cycle5_dest ? {1'b0, assign_count[plane]} : 3'd0)
                          + (cycle9_dest == cycle5_dest ? {1'b0, cycle9_count[plane]} : 3'd0)
                          + (cycle10_dest == cycle5_dest ? {1'b0, cycle10_count[plane]} : 3'd0);
    end
  end

  assign match_second_next = cycle7_dest == cycle5_dest;
  assign match_first_next  = cycle6_dest == cycle5_dest;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle6_valid <= 1'b0;
    end else begin
      cycle6_valid <= cycle5_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle6_continuation <= cycle5_continuation;
    cycle6_dest         <= cycle5_dest;
    cycle6_tag          <= cycle5_tag;
    cycle6_cells        <= cycle5_cells;
    cycle6_reach        <= cycle5_reach;
    cycle6_seq          <= cycle5_seq;
    cycle6_tie_pointer  <= cycle5_tie_pointer;
    cycle6_backlog      <= backlog_count;
    cycle6_history      <= history_next;
    cycle6_match_second <= match_second_next;
    cycle6_match_first  <= match_first_next;
  end

  assign cycle6_pending = cycle6_valid & cycle6_continuation;

  // Stage 1: corrected backlog, limit flags and clamped differences
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      correction[plane] = {1'b0, cycle6_history[plane]} + (cycle6_match_second ? {2'b00, assign_count[plane]} : 4'd0);
      corrected[plane]  = {1'b0, cycle6_backlog[plane]} + {12'd0, correction[plane]};
      for (int step = 0; step < 3; step++) begin
        over_next[plane][step] = corrected[plane] > 16'(32765 - step);
      end
    end
  end

  for (genvar low = 0; low < 3; low++) begin : g_low
    for (genvar high = low + 1; high < 4; high++) begin : g_high

      logic               high_wins;
      logic signed [11:0] upper_gap;
      logic signed [5:0]  lower_gap;
      logic signed [6:0]  near_gap;
      logic signed [3:0]  difference;

      // A plane's place in the tie order is its distance above the pointer,
      // modulo 4
      assign high_wins = 2'(high) - cycle6_tie_pointer < 2'(low) - cycle6_tie_pointer;

      // We split the backlogs at bit 4 so that the late corrections ripple
      // through the low nibble only. An upper difference of two or more
      // already saturates the result.
      assign upper_gap = $signed({1'b0, cycle6_backlog[low][14:4]})
                       - $signed({1'b0, cycle6_backlog[high][14:4]});
      assign lower_gap = $signed({2'b00, cycle6_backlog[low][3:0]})
                       - $signed({2'b00, cycle6_backlog[high][3:0]})
                       + $signed({2'b00, correction[low]})
                       - $signed({2'b00, correction[high]})
                       + $signed({5'd0, high_wins});

      always_comb begin
        case (upper_gap)
          12'sd1:  near_gap = 7'(lower_gap) + 7'sd16;
          -12'sd1: near_gap = 7'(lower_gap) - 7'sd16;
          default: near_gap = 7'(lower_gap);
        endcase
        if (upper_gap > 12'sd1) begin
          difference = 4'sd4;
        end else if (upper_gap < -12'sd1) begin
          difference = -4'sd4;
        end else if (near_gap > 7'sd4) begin
          difference = 4'sd4;
        end else if (near_gap < -7'sd4) begin
          difference = -4'sd4;
        end else begin
          difference = near_gap[3:0];
        end
      end

      assign difference_next[pair_index(low, high)] = difference;

    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle7_valid <= 1'b0;
    end else begin
      cycle7_valid <= cycle6_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle7_dest          <= cycle6_dest;
    cycle7_tag           <= cycle6_tag;
    cycle7_cells         <= cycle6_cells;
    cycle7_reach         <= cycle6_reach;
    cycle7_seq           <= cycle6_seq;
    cycle7_seq_high_next <= cycle6_seq[15:3] + 13'd1;
    cycle7_eligible      <= cycle6_reach & plane_health;
    cycle7_over          <= over_next;
    cycle7_difference    <= difference_next;
    cycle7_match_first   <= cycle6_match_first;
  end

  // Stage 2: the pass just ahead and each plane's cap
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      ahead[plane] = cycle7_match_first ? assign_count[plane] : 2'd0;
      case (ahead[plane])
        2'd0:    over_now[plane] = cycle7_over[plane][0];
        2'd1:    over_now[plane] = cycle7_over[plane][1];
        default: over_now[plane] = cycle7_over[plane][2];
      endcase
      room_one[plane] = cycle7_valid & cycle7_eligible[plane] & ~over_now[plane] & (credit_count[plane] != 7'd0);
      room_two[plane] = cycle7_valid & cycle7_eligible[plane] & ~over_now[plane] & (credit_count[plane] > 7'd1);
      room[plane]     = {room_two[plane], room_one[plane] & ~room_two[plane]};
    end
  end

  // The lead of plane p over plane q counts the slots of q that would rank
  // ahead of p's first slot if q had unbounded room: the backlog difference,
  // plus one where q wins the tie. A room of at most 2 needs only the flags
  // lead >= 0, 1 and 2. The higher plane's lead is one minus the lower
  // plane's, so its flags are the lower plane's inverted and in reverse
  // order. We keep flags rather than a sum so that the pass just ahead moves
  // an index instead of running through a carry chain.
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      lead[plane][plane] = '0;
    end
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        logic signed [3:0] difference;
        logic [7:0]        at_least;
        difference = signed'(cycle7_difference[pair_index(low, high)]);
        for (int level = 0; level < 8; level++) begin
          at_least[level] = difference >= 4'(level - 3);
        end
        for (int level = 0; level < 3; level++) begin
          logic [2:0] index;
          index = 3'(level + 3) - {1'b0, ahead[low]} + {1'b0, ahead[high]};
          lead[low][high][level]    = at_least[index];
          lead[high][low][2 - level] = ~at_least[index];
        end
      end
    end
  end

  // Slot ranks and assignment
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      logic [2:0] rank_first;
      logic [2:0] rank_second;
      rank_first  = 3'd0;
      rank_second = 3'd1;
      for (int other = 0; other < 4; other++) begin
        if (other != plane) begin
          rank_first  = rank_first
                      + {2'd0, lead[plane][other][1] & room_one[other]}
                      + {2'd0, lead[plane][other][2] & room_two[other]};
          rank_second = rank_second
                      + {2'd0, lead[plane][other][0] & room_one[other]}
                      + {2'd0, lead[plane][other][1] & room_two[other]};
        end
      end
      allot[plane] = {1'b0, room_one[plane] && {1'b0, rank_first} < cycle7_cells}
                   + {1'b0, room_two[plane] && {1'b0, rank_second} < cycle7_cells};
    end
  end

  // Sequence numbers in plane order
  always_comb begin
    seq_offset[0] = 3'd0;
    seq_offset[1] = {1'b0, allot[0]};
    seq_offset[2] = {1'b0, allot[0]} + {1'b0, allot[1]};
    seq_offset[3] = {1'b0, allot[0]} + {1'b0, allot[1]} + {1'b0, allot[2]};
    for (int plane = 0; plane < 4; plane++) begin
      logic [3:0] low_sum;
      low_sum         = {1'b0, cycle7_seq[2:0]} + {1'b0, seq_offset[plane]};
      seq_next[plane] = {low_sum[3] ? cycle7_seq_high_next : cycle7_seq[15:3], low_sum[2:0]};
    end
  end

  assign credit_spend = allot;

  // Assignment registers, driven to the partitions in cycle 8
  always_ff @(posedge clk) begin
    if (core_reset) begin
      assign_count  <= '0;
      cycle9_count  <= '0;
      cycle10_count <= '0;
    end else begin
      assign_count  <= allot;
      cycle9_count  <= assign_count;
      cycle10_count <= cycle9_count;
    end
  end

  always_ff @(posedge clk) begin
    assign_dest  <= cycle7_dest;
    assign_tag   <= cycle7_tag;
    assign_seq   <= seq_next;
    cycle9_dest  <= assign_dest;
    cycle10_dest <= cycle9_dest;
  end

  // Remaining cells to the continuation queue. Cells placed are the smaller
  // of the cell count and the total room, so a pass with cells left has used
  // all its room.
  assign room_total = {2'd0, room[0]} + {2'd0, room[1]} + {2'd0, room[2]} + {2'd0, room[3]};
  assign push_low   = {1'b0, cycle7_seq[2:0]} + room_total;

  assign push_valid = cycle7_valid && room_total < cycle7_cells;
  assign push_dest  = cycle7_dest;
  assign push_tag   = cycle7_tag;
  assign push_reach = cycle7_reach;
  assign push_cells = cycle7_cells - room_total;
  assign push_seq   = {push_low[3] ? cycle7_seq_high_next : cycle7_seq[15:3], push_low[2:0]};

  // Passes that may still write a counter word, for the window stall
  assign inflight_valid[6] = cycle6_valid;
  assign inflight_word[6]  = cycle6_dest[8:2];
  assign inflight_valid[7] = cycle7_valid;
  assign inflight_word[7]  = cycle7_dest[8:2];
  assign inflight_valid[8] = |assign_count;
  assign inflight_word[8]  = assign_dest[8:2];

endmodule
