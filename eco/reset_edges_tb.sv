// One AXI4-Lite write against an assertion of axi_rst_n, edge by edge
`timescale 1ns/1fs
module reset_edges_tb;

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

  // Probes of the design, written by eco/reset_edges.py
  `include "edge_probes.svh"

  // Offsets of the assertion and of the master's own steps from a clk edge
  localparam real SKEW_NS = 0.1;
  localparam int HELD_EDGES = 8;
  localparam int LIMIT_EDGES = 400;

  real   period_ns = 1.25;
  string case_name;
  string target;

  always #(period_ns / 2) clk = ~clk;

  // Edge count and samples
  // Port values are taken at the edge itself, before the edge's updates,
  // as a master on clk sees them. Everything else is printed at the falling
  // edge after it.
  int   edge_count = 0;
  int   axi_clk_rises = 0;
  int   rises_printed = 0;
  logic port_awready, port_wready, port_awvalid, port_wvalid, port_bvalid;
  bit   printing = 0;

  always @(posedge dut.axi_clk) begin
    axi_clk_rises++;
  end

  always @(posedge clk) begin
    edge_count++;
    port_awready = axi_awready;
    port_wready = axi_wready;
    port_awvalid = axi_awvalid;
    port_wvalid = axi_wvalid;
    port_bvalid = axi_bvalid;
  end

  always @(negedge clk) begin
    if (printing) begin
      $write("EDGE %0d axi_clk=%0d axi_rst_n=%b port_awready=%b port_wready=%b port_awvalid=%b port_wvalid=%b port_bvalid=%b",
             edge_count, axi_clk_rises != rises_printed, axi_rst_n, port_awready, port_wready,
             port_awvalid, port_wvalid, port_bvalid);
      for (int index = 0; index < PROBES; index++) begin
        $write(" %s=%0h", probe_name[index], probe_value(index));
      end
      $write("\n");
    end
    rises_printed = axi_clk_rises;
  end

  // Returns at the falling edge after edge number last
  task automatic after_edge(int last);
    while (edge_count < last) begin
      @(negedge clk);
    end
  endtask

  task automatic fail(string text);
    $display("EDGES_FAIL %s", text);
    $fatal(1, text);
  endtask

  // Write of the target
  bit [11:0] address;
  bit [31:0] data;
  bit [3:0]  strobe;

  task automatic choose_write();
    strobe = 4'hF;
    data = '0;
    case (target)
      "plane_health": begin
        address = 12'h004;
        data = 32'h0000_0005;
        strobe = 4'b0001;
      end
      "parity_ignore": begin
        address = 12'h004;
        data = 32'h0000_0a00;
        strobe = 4'b0010;
      end
      "drop_count": address = 12'h010;
      "cont_drop_count": address = 12'h014;
      "credit_error": address = 12'h020;
      "req_error_count": address = 12'h024;
      "reach": begin
        address = 12'h8a0;
        data = 32'h0a0b_0c0d;
      end
      default: fail($sformatf("no target %s", target));
    endcase
  endtask

  // The counters start from a value that a write must clear. A released
  // force leaves the value in the register until its next assignment.
  task automatic preset_counter();
    case (target)
      "drop_count": force dut.u_register_block.drop_count = 16'h0007;
      "cont_drop_count": force dut.u_register_block.cont_drop_count = 16'h0007;
      "credit_error": force dut.u_register_block.credit_error_count = 32'h0403_0201;
      "req_error_count": force dut.u_register_block.req_error_count = 16'h0007;
      default: return;
    endcase
    @(negedge clk);
    case (target)
      "drop_count": release dut.u_register_block.drop_count;
      "cont_drop_count": release dut.u_register_block.cont_drop_count;
      "credit_error": release dut.u_register_block.credit_error_count;
      "req_error_count": release dut.u_register_block.req_error_count;
      default: ;
    endcase
  endtask

  int offer_edge;
  int ready_edge;
  int take_edge;
  int first_edge;
  bit assert_before;
  bit offer_late;
  int waited;

  initial begin
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("target=%s", target)) begin
      fail("+case= and +target= are needed");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    choose_write();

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

    // Both resets, then the reach table sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    waited = 0;
    while (dut.u_clock_reset.axi_block !== 1'b0 || dut.u_clock_reset.axi_port_open !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail("the AXI port did not open after the first reset");
      end
    end
    printing = 1;
    preset_counter();
    repeat (4) @(negedge clk);

    // Offer in a cycle with axi_phase high, so that the slave raises its
    // ready at the next edge and takes the write two edges later. The A3
    // cases offer in the cycle before A1, after an assertion just after A0,
    // so they start one cycle earlier.
    offer_late = case_name == "high_a3_before" || case_name == "high_a3_after";
    while (dut.axi_phase !== !offer_late) begin
      @(negedge clk);
    end
    offer_edge = edge_count + offer_late;
    ready_edge = offer_edge + 1;
    take_edge = ready_edge + 2;

    // Edge A1 and the side of the edge the assertion falls on
    assert_before = 1;
    case (case_name)
      "high_before": first_edge = take_edge;
      "high_after": begin
        first_edge = take_edge;
        assert_before = 0;
      end
      "high_a3_before": first_edge = ready_edge;
      "high_a3_after": begin
        first_edge = ready_edge;
        assert_before = 0;
      end
      "low_before": first_edge = take_edge - 1;
      "low_after": begin
        first_edge = take_edge - 1;
        assert_before = 0;
      end
      "taken_high": first_edge = take_edge + 2;
      "taken_low": first_edge = take_edge + 1;
      default: fail($sformatf("no case %s", case_name));
    endcase

    // The master raises its valids at the offer and lowers them just after
    // the take edge, whether or not its port showed the handshake
    fork
      begin
        if (assert_before) begin
          after_edge(first_edge - 1);
          #(period_ns / 2 - SKEW_NS);
        end else begin
          after_edge(first_edge - 2);
          @(posedge clk);
          #(SKEW_NS);
        end
        axi_rst_n = 1'b0;
        $display("MARK assert after=%0d", edge_count);
      end
      begin
        after_edge(offer_edge);
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        after_edge(take_edge - 1);
        @(posedge clk);
        #(SKEW_NS);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    join

    // Release mid-cycle, then wait for the sweep to end
    after_edge(first_edge + HELD_EDGES - 1);
    axi_rst_n = 1'b1;
    $display("MARK release after=%0d", edge_count);
    while (dut.u_reach_table.sweep_active !== 1'b1) begin
      @(negedge clk);
    end
    while (dut.u_reach_table.sweep_active !== 1'b0 || dut.u_clock_reset.axi_block !== 1'b0) begin
      @(negedge clk);
      if (edge_count > first_edge + LIMIT_EDGES) begin
        fail("the sweep after the release did not end");
      end
    end
    repeat (4) @(negedge clk);
    $display("MARK end after=%0d", edge_count);
    $finish;
  end

endmodule
