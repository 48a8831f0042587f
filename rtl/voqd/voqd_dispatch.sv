// Request path of the dispatcher, from the request port to the assignment.
// A pass enters in cycle 0, reads the reach and sequence tables and sends its
// destination to the partitions in cycle 1, is dropped or numbered in cycle 2,
// and gets the partitions' backlog in cycle 5. The selector places its cells in
// cycles 6 and 7, and cells that find no room come back through the
// continuation queue.
module voqd_dispatch #(
  parameter int FWD_DEPTH = voqd_config_pkg::FWD_DEPTH
) (
  input  logic             clk,
  input  logic             core_reset,
  output logic             core_ready,
  input  logic             axi_block,
  input  logic             req_valid,
  output logic             req_ready_reg,
  input  logic [8:0]       req_dest,
  input  logic [3:0]       req_cells,
  input  logic [7:0]       req_tag,
  output logic             reach_read_enable,
  output logic [5:0]       reach_read_word,
  input  logic [63:0]      reach_read_data,
  output logic             reach_slot_free,
  input  logic             reach_read_waiting,
  input  logic [3:0]       plane_health,
  output logic             lookup_valid,
  output logic [8:0]       lookup_dest,
  input  logic [3:0][14:0] backlog_count,
  output logic [3:0][1:0]  assign_count,
  output logic [8:0]       assign_dest,
  output logic [7:0]       assign_tag,
  output logic [3:0][15:0] assign_seq,
  input  logic [3:0][1:0]  credit_return,
  output logic             drop_event,
  output logic             req_error_event,
  output logic             cont_drop_event,
  output logic [8:0]       cont_drop_dest,
  output logic [15:0]      cont_drop_first_seq,
  output logic [15:0]      cont_drop_last_seq,
  output logic [3:0]       credit_error_event,
  output logic [3:0][6:0]  credit_count
);

  logic            head_valid;
  logic [8:0]      head_dest;
  logic [7:0]      head_tag;
  logic [3:0]      head_reach;
  logic [3:0]      head_cells;
  logic [15:0]     head_seq;
  logic            head_pop;

  logic            push_valid;
  logic [8:0]      push_dest;
  logic [7:0]      push_tag;
  logic [3:0]      push_reach;
  logic [3:0]      push_cells;
  logic [15:0]     push_seq;

  logic            sequence_read_enable;
  logic [8:0]      sequence_read_dest;
  logic [15:0]     sequence_read_value;
  logic            sequence_write_enable;
  logic [15:0]     sequence_write_value;

  logic            cycle3_valid;
  logic            cycle3_continuation;
  logic [8:0]      cycle3_dest;
  logic [7:0]      cycle3_tag;
  logic [3:0]      cycle3_cells;
  logic [3:0]      cycle3_reach;
  logic [15:0]     cycle3_seq;
  logic [1:0]      cycle3_tie_pointer;
  logic            cycle4_valid;
  logic            cycle4_continuation;
  logic [8:0]      cycle4_dest;
  logic [7:0]      cycle4_tag;
  logic [3:0]      cycle4_cells;
  logic [3:0]      cycle4_reach;
  logic [15:0]     cycle4_seq;
  logic [1:0]      cycle4_tie_pointer;
  logic            cycle5_valid;
  logic            cycle5_continuation;
  logic [8:0]      cycle5_dest;
  logic [7:0]      cycle5_tag;
  logic [3:0]      cycle5_cells;
  logic [3:0]      cycle5_reach;
  logic [15:0]     cycle5_seq;
  logic [1:0]      cycle5_tie_pointer;

  logic            cycle6_pending;
  logic            continuation_ahead;
  logic [8:3]      inflight_valid;
  logic [8:3][6:0] inflight_word;
  logic [3:0][1:0] credit_spend;

  voqd_request_stage #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_request_stage (
    .clk                   (clk),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .axi_block             (axi_block),
    .reach_read_waiting    (reach_read_waiting),
    .req_valid             (req_valid),
    .req_ready_reg         (req_ready_reg),
    .req_dest              (req_dest),
    .req_cells             (req_cells),
    .req_tag               (req_tag),
    .head_valid            (head_valid),
    .head_dest             (head_dest),
    .head_tag              (head_tag),
    .head_reach            (head_reach),
    .head_cells            (head_cells),
    .head_seq              (head_seq),
    .head_pop              (head_pop),
    .continuation_ahead    (continuation_ahead),
    .inflight_valid        (inflight_valid),
    .inflight_word         (inflight_word),
    .reach_read_enable     (reach_read_enable),
    .reach_read_word       (reach_read_word),
    .reach_slot_free       (reach_slot_free),
    .reach_read_data       (reach_read_data),
    .plane_health          (plane_health),
    .lookup_valid          (lookup_valid),
    .lookup_dest           (lookup_dest),
    .sequence_read_enable  (sequence_read_enable),
    .sequence_read_dest    (sequence_read_dest),
    .sequence_read_value   (sequence_read_value),
    .sequence_write_enable (sequence_write_enable),
    .sequence_write_value  (sequence_write_value),
    .cycle3_valid          (cycle3_valid),
    .cycle3_continuation   (cycle3_continuation),
    .cycle3_dest           (cycle3_dest),
    .cycle3_tag            (cycle3_tag),
    .cycle3_cells          (cycle3_cells),
    .cycle3_reach          (cycle3_reach),
    .cycle3_seq            (cycle3_seq),
    .cycle3_tie_pointer    (cycle3_tie_pointer),
    .drop_event            (drop_event),
    .req_error_event       (req_error_event),
    .cont_drop_event       (cont_drop_event),
    .cont_drop_dest        (cont_drop_dest),
    .cont_drop_first_seq   (cont_drop_first_seq),
    .cont_drop_last_seq    (cont_drop_last_seq)
  );

  voqd_sequence_table u_sequence_table (
    .clk          (clk),
    .core_reset   (core_reset),
    .core_ready   (core_ready),
    .read_enable  (sequence_read_enable),
    .read_dest    (sequence_read_dest),
    .read_value   (sequence_read_value),
    .write_enable (sequence_write_enable),
    .write_value  (sequence_write_value)
  );

  // Cycles 3 to 5, while the partitions read their counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle4_valid <= 1'b0;
      cycle5_valid <= 1'b0;
    end else begin
      cycle4_valid <= cycle3_valid;
      cycle5_valid <= cycle4_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle4_continuation <= cycle3_continuation;
    cycle4_dest         <= cycle3_dest;
    cycle4_tag          <= cycle3_tag;
    cycle4_cells        <= cycle3_cells;
    cycle4_reach        <= cycle3_reach;
    cycle4_seq          <= cycle3_seq;
    cycle4_tie_pointer  <= cycle3_tie_pointer;
    cycle5_continuation <= cycle4_continuation;
    cycle5_dest         <= cycle4_dest;
    cycle5_tag          <= cycle4_tag;
    cycle5_cells        <= cycle4_cells;
    cycle5_reach        <= cycle4_reach;
    cycle5_seq          <= cycle4_seq;
    cycle5_tie_pointer  <= cycle4_tie_pointer;
  end

  voqd_plane_selector u_plane_selector (
    .clk                 (clk),
    .core_reset          (core_reset),
    .cycle5_valid        (cycle5_valid),
    .cycle5_continuation (cycle5_continuation),
    .cycle5_dest         (cycle5_dest),
    .cycle5_tag          (cycle5_tag),
    .cycle5_cells        (cycle5_cells),
    .cycle5_reach        (cycle5_reach),
    .cycle5_seq          (cycle5_seq),
    .cycle5_tie_pointer  (cycle5_tie_pointer),
    .backlog_count       (backlog_count),
    .plane_health        (plane_health),
    .credit_count        (credit_count),
    .credit_spend        (credit_spend),
    .assign_count        (assign_count),
    .assign_dest         (assign_dest),
    .assign_tag          (assign_tag),
    .assign_seq          (assign_seq),
    .push_valid          (push_valid),
    .push_dest           (push_dest),
    .push_tag            (push_tag),
    .push_reach          (push_reach),
    .push_cells          (push_cells),
    .push_seq            (push_seq),
    .cycle6_pending      (cycle6_pending),
    .inflight_valid      (inflight_valid[8:6]),
    .inflight_word       (inflight_word[8:6])
  );

  voqd_credit_counters u_credit_counters (
    .clk                (clk),
    .core_reset         (core_reset),
    .credit_return      (credit_return),
    .credit_spend       (credit_spend),
    .credit_count       (credit_count),
    .credit_error_event (credit_error_event)
  );

  voqd_continuation_queue u_continuation_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push_valid (push_valid),
    .push_dest  (push_dest),
    .push_tag   (push_tag),
    .push_reach (push_reach),
    .push_cells (push_cells),
    .push_seq   (push_seq),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_dest  (head_dest),
    .head_tag   (head_tag),
    .head_reach (head_reach),
    .head_cells (head_cells),
    .head_seq   (head_seq)
  );

  // Continuations still to come, for ready
  assign continuation_ahead = head_valid
                            | push_valid
                            | (cycle3_valid & cycle3_continuation)
                            | (cycle4_valid & cycle4_continuation)
                            | (cycle5_valid & cycle5_continuation)
                            | cycle6_pending;

  // Passes in cycles 3 to 5, for the window stall
  assign inflight_valid[3] = cycle3_valid;
  assign inflight_word[3]  = cycle3_dest[8:2];
  assign inflight_valid[4] = cycle4_valid;
  assign inflight_word[4]  = cycle4_dest[8:2];
  assign inflight_valid[5] = cycle5_valid;
  assign inflight_word[5]  = cycle5_dest[8:2];

endmodule
