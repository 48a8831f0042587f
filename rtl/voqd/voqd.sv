// Headland-VOQD top level: dispatch core, control units and four plane slices
module voqd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  output logic        axi_phase,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [8:0]  req_dest,
  input  logic [3:0]  req_cells,
  input  logic [7:0]  req_tag,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [1:0]  p0_desc_valid,
  output logic [65:0] p0_desc_data,
  output logic        p0_desc_active,
  input  logic        p0_dep_valid,
  input  logic [8:0]  p0_dep_dest,
  input  logic [1:0]  p0_credit,

  output logic [1:0]  p1_desc_valid,
  output logic [65:0] p1_desc_data,
  output logic        p1_desc_active,
  input  logic        p1_dep_valid,
  input  logic [8:0]  p1_dep_dest,
  input  logic [1:0]  p1_credit,

  output logic [1:0]  p2_desc_valid,
  output logic [65:0] p2_desc_data,
  output logic        p2_desc_active,
  input  logic        p2_dep_valid,
  input  logic [8:0]  p2_dep_dest,
  input  logic [1:0]  p2_credit,

  output logic [1:0]  p3_desc_valid,
  output logic [65:0] p3_desc_data,
  output logic        p3_desc_active,
  input  logic        p3_dep_valid,
  input  logic [8:0]  p3_dep_dest,
  input  logic [1:0]  p3_credit
);

  // Clocks and resets
  logic             core_sync_n;
  logic             axi_port_open;
  logic             core_running;
  logic             core_reset;
  logic             event_block;
  logic [3:0]       plane_reset_n;
  logic             axi_reset;
  logic             axi_block;
  logic             planes_active;
  logic             request_block;
  logic             request_offered;
  logic             axi_clk;

  // Request path
  logic             core_ready;
  logic             req_ready_reg;
  logic             reach_read_enable;
  logic [5:0]       reach_read_word;
  logic [63:0]      reach_read_data;
  logic             reach_slot_free;
  logic             reach_read_waiting;
  logic             reach_sweep_active;
  logic [3:0]       plane_health;

  // Partition buses
  logic             lookup_valid;
  logic [8:0]       lookup_dest;
  logic [3:0][14:0] backlog_count;
  logic [3:0]       backlog_parity;
  logic [3:0][1:0]  assign_count;
  logic [8:0]       assign_dest;
  logic [7:0]       assign_tag;
  logic [3:0][15:0] assign_seq;
  logic [3:0][1:0]  credit_return;
  logic [3:0][6:0]  credit_count;

  // Events
  logic             drop_event;
  logic             req_error_event;
  logic             cont_drop_event;
  logic [8:0]       cont_drop_dest;
  logic [15:0]      cont_drop_first_seq;
  logic [15:0]      cont_drop_last_seq;
  logic [3:0]       credit_error_event;

  // Register access
  logic             write_ready;
  logic             write_response_valid;
  logic             read_ready;
  logic             read_response_valid;
  logic             write_execute;
  logic [9:0]       write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_error;
  logic             read_execute;
  logic [9:0]       read_address;
  logic [31:0]      read_data;
  logic             read_error;
  logic             read_done;
  logic             reach_write_request;
  logic             reach_read_request;
  logic             reach_read_valid;
  logic [31:0]      reach_read_result;

  // Reset and clock control
  voqd_clock_reset u_clock_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .reach_sweep_active (reach_sweep_active),
    .core_sync_n        (core_sync_n),
    .axi_port_open      (axi_port_open),
    .core_running       (core_running),
    .core_reset         (core_reset),
    .plane_reset_n      (plane_reset_n),
    .axi_reset          (axi_reset),
    .axi_block          (axi_block),
    .axi_clk            (axi_clk),
    .axi_phase          (axi_phase)
  );

  // Ready gates
  // These outputs are gated by synchronizer outputs that fall without a
  // clock edge, so a reset asserted between two edges stops a handshake at
  // the next edge. req_ready also waits for the core's own synchronizer,
  // because a reset pulse shorter than a cycle releases the first one before
  // the core's registers have seen it.
  assign req_ready = req_ready_reg && core_sync_n && core_running;
  assign axi_awready = write_ready && axi_port_open;
  assign axi_wready = write_ready && axi_port_open;
  assign axi_bvalid = write_response_valid && axi_port_open;
  assign axi_arready = read_ready && axi_port_open;
  assign axi_rvalid = read_response_valid && axi_port_open;

  // Partition sweeps
  // A partition ignores assignments until its own sweep has ended, and its
  // reset reaches it through two more registers than the sequence table's,
  // so requests also wait for every desc_active.
  always_ff @(posedge clk) begin
    planes_active <= &{p3_desc_active, p2_desc_active, p1_desc_active, p0_desc_active};
  end

  assign request_block = axi_block || !planes_active;

  // The core's registers see a core reset two or three edges after the port
  // does. Offers in those edges are cut here, so the dispatch takes only the
  // handshakes that the source sees, and events of passes already in flight
  // go uncounted.
  assign request_offered = req_valid && core_sync_n && core_running;
  assign event_block = core_reset || !core_running;

  // Dispatch core
  voqd_dispatch u_dispatch (
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_ready          (core_ready),
    .axi_block           (request_block),
    .req_valid           (request_offered),
    .req_ready_reg       (req_ready_reg),
    .req_dest            (req_dest),
    .req_cells           (req_cells),
    .req_tag             (req_tag),
    .reach_read_enable   (reach_read_enable),
    .reach_read_word     (reach_read_word),
    .reach_read_data     (reach_read_data),
    .reach_slot_free     (reach_slot_free),
    .reach_read_waiting  (reach_read_waiting),
    .plane_health        (plane_health),
    .lookup_valid        (lookup_valid),
    .lookup_dest         (lookup_dest),
    .backlog_count       (backlog_count),
    .assign_count        (assign_count),
    .assign_dest         (assign_dest),
    .assign_tag          (assign_tag),
    .assign_seq          (assign_seq),
    .credit_return       (credit_return),
    .drop_event          (drop_event),
    .req_error_event     (req_error_event),
    .cont_drop_event     (cont_drop_event),
    .cont_drop_dest      (cont_drop_dest),
    .cont_drop_first_seq (cont_drop_first_seq),
    .cont_drop_last_seq  (cont_drop_last_seq),
    .credit_error_event  (credit_error_event),
    .credit_count        (credit_count)
  );

  // Reach table
  voqd_reach_table u_reach_table (
    .clk                 (clk),
    .axi_reset           (axi_reset),
    .axi_phase           (axi_phase),
    .sweep_active        (reach_sweep_active),
    .request_read_enable (reach_read_enable),
    .request_read_word   (reach_read_word),
    .request_read_data   (reach_read_data),
    .reach_slot_free     (reach_slot_free),
    .reach_read_waiting  (reach_read_waiting),
    .axi_write_request   (reach_write_request),
    .axi_write_word      (write_address[6:0]),
    .axi_write_data      (write_data),
    .axi_write_strobe    (write_strobe),
    .axi_read_request    (reach_read_request),
    .axi_read_word       (read_address[6:0]),
    .axi_read_valid      (reach_read_valid),
    .axi_read_result     (reach_read_result)
  );

  // AXI4-Lite slave
  voqd_axi_slave u_axi_slave (
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .axi_block            (axi_block),
    .axi_awvalid          (axi_awvalid),
    .axi_awaddr           (axi_awaddr[11:2]),
    .axi_wvalid           (axi_wvalid),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .write_ready          (write_ready),
    .write_response_valid (write_response_valid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_araddr           (axi_araddr[11:2]),
    .read_ready           (read_ready),
    .read_response_valid  (read_response_valid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .write_execute        (write_execute),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_error          (write_error),
    .read_execute         (read_execute),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_error           (read_error),
    .read_done            (read_done)
  );

  // Registers
  voqd_register_block u_register_block (
    .clk                 (clk),
    .axi_reset           (axi_reset),
    .core_reset          (event_block),
    .axi_phase           (axi_phase),
    .write_execute       (write_execute),
    .write_address       (write_address),
    .health_data         (write_data[3:0]),
    .health_strobe       (write_strobe[0]),
    .write_error         (write_error),
    .read_execute        (read_execute),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .read_done           (read_done),
    .reach_write_request (reach_write_request),
    .reach_read_request  (reach_read_request),
    .reach_read_valid    (reach_read_valid),
    .reach_read_result   (reach_read_result),
    .plane_health        (plane_health),
    .core_ready          (core_ready),
    .desc_active         ({p3_desc_active, p2_desc_active, p1_desc_active, p0_desc_active}),
    .backlog_parity      (backlog_parity),
    .credit_count        (credit_count),
    .drop_event          (drop_event),
    .req_error_event     (req_error_event),
    .cont_drop_event     (cont_drop_event),
    .cont_drop_dest      (cont_drop_dest),
    .cont_drop_first_seq (cont_drop_first_seq),
    .cont_drop_last_seq  (cont_drop_last_seq),
    .credit_error_event  (credit_error_event)
  );

  // Plane slices
  // Top chains 0 to 3 are stitched into the netlist after placement.
  assign scan_out[3:0] = '0;

  plane_slice u_plane0 (
    .clk            (clk),
    .rst_n          (plane_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (backlog_count[0]),
    .backlog_parity (backlog_parity[0]),
    .assign_count   (assign_count[0]),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq[0]),
    .credit_out     (credit_return[0]),
    .desc_valid     (p0_desc_valid),
    .desc_data      (p0_desc_data),
    .desc_active    (p0_desc_active),
    .dep_valid      (p0_dep_valid),
    .dep_dest       (p0_dep_dest),
    .credit_in      (p0_credit)
  );

  plane_slice u_plane1 (
    .clk            (clk),
    .rst_n          (plane_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (backlog_count[1]),
    .backlog_parity (backlog_parity[1]),
    .assign_count   (assign_count[1]),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq[1]),
    .credit_out     (credit_return[1]),
    .desc_valid     (p1_desc_valid),
    .desc_data      (p1_desc_data),
    .desc_active    (p1_desc_active),
    .dep_valid      (p1_dep_valid),
    .dep_dest       (p1_dep_dest),
    .credit_in      (p1_credit)
  );

  plane_slice u_plane2 (
    .clk            (clk),
    .rst_n          (plane_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (backlog_count[2]),
    .backlog_parity (backlog_parity[2]),
    .assign_count   (assign_count[2]),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq[2]),
    .credit_out     (credit_return[2]),
    .desc_valid     (p2_desc_valid),
    .desc_data      (p2_desc_data),
    .desc_active    (p2_desc_active),
    .dep_valid      (p2_dep_valid),
    .dep_dest       (p2_dep_dest),
    .credit_in      (p2_credit)
  );

  plane_slice u_plane3 (
    .clk            (clk),
    .rst_n          (plane_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_dest),
    .backlog_count  (backlog_count[3]),
    .backlog_parity (backlog_parity[3]),
    .assign_count   (assign_count[3]),
    .assign_dest    (assign_dest),
    .assign_tag     (assign_tag),
    .assign_seq     (assign_seq[3]),
    .credit_out     (credit_return[3]),
    .desc_valid     (p3_desc_valid),
    .desc_data      (p3_desc_data),
    .desc_active    (p3_desc_active),
    .dep_valid      (p3_dep_valid),
    .dep_dest       (p3_dep_dest),
    .credit_in      (p3_credit)
  );

endmodule
