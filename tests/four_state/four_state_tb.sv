// Four-state run of voqd from reset with idle inputs
`timescale 1ns/1ps
module four_state_tb;

  // Cycles are counted in clk edges after both resets are released
  localparam int RESET_CYCLES = 8;
  localparam int KNOWN_FROM = 12;
  localparam int LAST_CYCLE = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        axi_phase;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic        req_valid;
  logic        req_ready;
  logic [8:0]  req_dest;
  logic [3:0]  req_cells;
  logic [7:0]  req_tag;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [1:0]  p0_desc_valid, p1_desc_valid, p2_desc_valid, p3_desc_valid;
  logic [65:0] p0_desc_data, p1_desc_data, p2_desc_data, p3_desc_data;
  logic        p0_desc_active, p1_desc_active, p2_desc_active, p3_desc_active;
  logic        p0_dep_valid, p1_dep_valid, p2_dep_valid, p3_dep_valid;
  logic [8:0]  p0_dep_dest, p1_dep_dest, p2_dep_dest, p3_dep_dest;
  logic [1:0]  p0_credit, p1_credit, p2_credit, p3_credit;

  voqd dut (.*);

  always #0.625 clk = ~clk;

  // Control outputs
  localparam int CONTROLS = 17;
  string control_name [CONTROLS] = '{
    "req_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp", "axi_phase",
    "p0_desc_valid", "p1_desc_valid", "p2_desc_valid", "p3_desc_valid",
    "p0_desc_active", "p1_desc_active", "p2_desc_active", "p3_desc_active"};

  int last_unknown [CONTROLS];
  int failures = 0;

  // Registers that the check watches besides, written by the check
  `include "four_state_watch.svh"
  int last_unknown_watched [WATCHED + 1];

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(req_ready);
      1: return $isunknown(axi_awready);
      2: return $isunknown(axi_wready);
      3: return $isunknown(axi_bvalid);
      4: return $isunknown(axi_bresp);
      5: return $isunknown(axi_arready);
      6: return $isunknown(axi_rvalid);
      7: return $isunknown(axi_rresp);
      8: return $isunknown(axi_phase);
      9: return $isunknown(p0_desc_valid);
      10: return $isunknown(p1_desc_valid);
      11: return $isunknown(p2_desc_valid);
      12: return $isunknown(p3_desc_valid);
      13: return $isunknown(p0_desc_active);
      14: return $isunknown(p1_desc_active);
      15: return $isunknown(p2_desc_active);
      16: return $isunknown(p3_desc_active);
      default: return 1'b0;
    endcase
  endfunction

  // Idle inputs
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_dest = '0;
    req_cells = '0;
    req_tag = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    {p0_dep_valid, p1_dep_valid, p2_dep_valid, p3_dep_valid} = '0;
    {p0_dep_dest, p1_dep_dest, p2_dep_dest, p3_dep_dest} = '0;
    {p0_credit, p1_credit, p2_credit, p3_credit} = '0;
  end

  // Reset and sampling
  // Outputs are sampled at the falling edge, after the rising edge of the
  // same cycle has settled.
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = -1;
    end
    for (int index = 0; index < WATCHED; index++) begin
      last_unknown_watched[index] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 1; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown(index)) begin
          last_unknown[index] = cycle;
          if (cycle >= KNOWN_FROM) begin
            failures++;
          end
        end
      end
      for (int index = 0; index < WATCHED; index++) begin
        if (watched_unknown(index)) begin
          last_unknown_watched[index] = cycle;
          if (cycle >= KNOWN_FROM) begin
            failures++;
          end
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (last_unknown[index] >= KNOWN_FROM) begin
        $display("FOUR_STATE unknown %s until cycle %0d", control_name[index], last_unknown[index]);
      end else begin
        $display("FOUR_STATE known %s from cycle %0d", control_name[index],
                 last_unknown[index] < 1 ? 1 : last_unknown[index] + 1);
      end
    end
    for (int index = 0; index < WATCHED; index++) begin
      if (last_unknown_watched[index] >= KNOWN_FROM) begin
        $display("FOUR_STATE unknown %s until cycle %0d", watched_name[index], last_unknown_watched[index]);
      end else begin
        $display("FOUR_STATE known %s from cycle %0d", watched_name[index],
                 last_unknown_watched[index] < 1 ? 1 : last_unknown_watched[index] + 1);
      end
    end
    $display("FOUR_STATE limit %0d cycles %0d failures %0d", KNOWN_FROM, LAST_CYCLE, failures);
    if (failures > 0) begin
      $error("control outputs unknown after cycle %0d", KNOWN_FROM);
    end
    $finish;
  end

endmodule
