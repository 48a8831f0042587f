// The plane slice keeps each destination's enqueue and departure counts for
// one plane and returns their difference to lookups as the backlog.
// Low-power build: the enqueue update keeps its carried read data in slots
// and its forwarding window in a ring, both clock-gated
// (slice_enqueue_gated), and each counter array's read clock runs only in
// cycles that read (sram_128x64_read_gated). For every input the top gives
// (cells are assigned only to a pass that looked up) its ports behave as
// release 1.3's partition's, cycle for cycle.
// Assignments update the enqueue array and leave as descriptors, and
// departures from the plane update the departure and mirror arrays. Every
// read is merged with the writes still in flight, so updates to one counter
// word never collide.
module plane_slice #(
  parameter int FWD_DEPTH = voqd_config_pkg::FWD_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_dest,
  output logic [14:0] backlog_count,
  output logic        backlog_parity,
  input  logic [1:0]  assign_count,
  input  logic [8:0]  assign_dest,
  input  logic [7:0]  assign_tag,
  input  logic [15:0] assign_seq,
  output logic [1:0]  credit_out,
  output logic [1:0]  desc_valid,
  output logic [65:0] desc_data,
  output logic        desc_active,
  input  logic        dep_valid,
  input  logic [8:0]  dep_dest,
  input  logic [1:0]  credit_in
);

  // The lookup merge uses window entries 0 and 1, and entries past the
  // enqueue read-to-write distance of 8 would never change a result. The
  // ring of the enqueue window holds at least two slots.
  initial begin
    assert (FWD_DEPTH >= 4 && FWD_DEPTH <= 8);
  end

  // Scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  logic        reset_n;
  logic        sweep_running;
  logic [6:0]  sweep_address;
  logic        ready;
  logic        port_enable;

  logic        lookup_valid_q;
  logic [8:0]  lookup_dest_q;
  logic [1:0]  assign_count_q;
  logic [8:0]  assign_dest_q;
  logic [7:0]  assign_tag_q;
  logic [15:0] assign_seq_q;
  logic        dep_valid_q;
  logic [8:0]  dep_dest_q;

  logic        lookup_read_enable;
  logic [6:0]  lookup_read_address;
  logic        lookup_parity_error;
  logic        departure_read_enable;
  logic [6:0]  departure_read_address;
  logic        departure_parity_error;
  logic [63:0] enqueue_read_data;
  logic [63:0] departure_read_data;
  logic [63:0] mirror_read_data;

  logic [1:0]                 enqueue_entry_valid;
  logic [1:0][6:0]            enqueue_entry_address;
  logic [1:0][63:0]           enqueue_entry_word;
  logic [1:0]                 departure_entry_valid;
  logic [1:0][6:0]            departure_entry_address;
  logic [1:0][63:0]           departure_entry_word;

  logic        enqueue_write_enable;
  logic [6:0]  enqueue_write_address;
  logic [63:0] enqueue_write_data;
  logic        departure_write_enable;
  logic [6:0]  departure_write_address;
  logic [63:0] departure_write_data;

  // Core reset and sweep
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  slice_reset_sweep u_sweep (
    .clk           (clk),
    .reset_n       (reset_n),
    .sweep_running (sweep_running),
    .sweep_address (sweep_address),
    .ready         (ready),
    .active        (desc_active)
  );

  // A plane-edge input counts only while desc_active is high in its cycle and
  // stays high in the next, so nothing enters the pipeline as a reset starts.
  assign port_enable = desc_active && ready;

  // Edge registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
    lookup_dest_q <= lookup_dest;
  end

  always_ff @(posedge clk) begin
    assign_count_q <= port_enable ? assign_count : 2'd0;
    assign_dest_q <= assign_dest;
    assign_tag_q <= assign_tag;
    assign_seq_q <= assign_seq;
  end

  always_ff @(posedge clk) begin
    dep_valid_q <= port_enable && dep_valid;
    dep_dest_q <= dep_dest;
  end

  always_ff @(posedge clk) begin
    credit_out <= port_enable ? credit_in : 2'd0;
  end

  // Lookup path
  slice_lookup_path u_lookup (
    .clk               (clk),
    .reset_n           (reset_n),
    .check_enable      (desc_active),
    .lookup_valid      (lookup_valid_q),
    .lookup_dest       (lookup_dest_q),
    .read_enable       (lookup_read_enable),
    .read_address      (lookup_read_address),
    .enqueue_data      (enqueue_read_data),
    .mirror_data       (mirror_read_data),
    .enqueue_valid     (enqueue_entry_valid),
    .enqueue_address   (enqueue_entry_address),
    .enqueue_word      (enqueue_entry_word),
    .departure_valid   (departure_entry_valid),
    .departure_address (departure_entry_address),
    .departure_word    (departure_entry_word),
    .backlog_count     (backlog_count),
    .parity_error      (lookup_parity_error)
  );

  // Update paths
  slice_enqueue_gated #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_enqueue (
    .clk            (clk),
    .reset_n        (reset_n),
    .lookup_valid   (lookup_valid_q),
    .lookup_dest    (lookup_dest_q),
    .read_data      (enqueue_read_data),
    .assign_count   (assign_count_q),
    .assign_dest    (assign_dest_q),
    .newest_valid   (enqueue_entry_valid),
    .newest_address (enqueue_entry_address),
    .newest_word    (enqueue_entry_word)
  );

  slice_departure_update u_departure (
    .clk             (clk),
    .reset_n         (reset_n),
    .departure_valid (dep_valid_q),
    .departure_dest  (dep_dest_q),
    .read_enable     (departure_read_enable),
    .read_address    (departure_read_address),
    .read_data       (departure_read_data),
    .entry_valid     (departure_entry_valid),
    .entry_address   (departure_entry_address),
    .entry_word      (departure_entry_word),
    .parity_error    (departure_parity_error)
  );

  // Parity flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog_parity <= 1'b0;
    end else if (lookup_parity_error || departure_parity_error) begin
      backlog_parity <= 1'b1;
    end
  end

  // Descriptor stage
  slice_descriptor_stage u_descriptor (
    .clk          (clk),
    .reset_n      (reset_n),
    .assign_count (assign_count_q),
    .assign_dest  (assign_dest_q),
    .assign_tag   (assign_tag_q),
    .assign_seq   (assign_seq_q),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data)
  );

  // Counter arrays, cleared by the sweep ahead of any write-back. The
  // arrays' read clocks stop in cycles with no read; their gates pass the
  // clock while scan_en is high.
  assign enqueue_write_enable = sweep_running || enqueue_entry_valid[0];
  assign enqueue_write_address = sweep_running ? sweep_address : enqueue_entry_address[0];
  assign enqueue_write_data = sweep_running ? 64'd0 : enqueue_entry_word[0];

  assign departure_write_enable = sweep_running || departure_entry_valid[0];
  assign departure_write_address = sweep_running ? sweep_address : departure_entry_address[0];
  assign departure_write_data = sweep_running ? 64'd0 : departure_entry_word[0];

  sram_128x64_read_gated u_enqueue_array (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (lookup_read_enable),
    .read_address  (lookup_read_address),
    .read_data     (enqueue_read_data),
    .write_enable  (enqueue_write_enable),
    .write_address (enqueue_write_address),
    .write_data    (enqueue_write_data),
    .write_mask    ({64{1'b1}})
  );

  sram_128x64_read_gated u_departure_array (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (departure_read_enable),
    .read_address  (departure_read_address),
    .read_data     (departure_read_data),
    .write_enable  (departure_write_enable),
    .write_address (departure_write_address),
    .write_data    (departure_write_data),
    .write_mask    ({64{1'b1}})
  );

  sram_128x64_read_gated u_mirror_array (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (lookup_read_enable),
    .read_address  (lookup_read_address),
    .read_data     (mirror_read_data),
    .write_enable  (departure_write_enable),
    .write_address (departure_write_address),
    .write_data    (departure_write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
