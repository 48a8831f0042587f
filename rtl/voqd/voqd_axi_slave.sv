// AXI4-Lite slave on axi_clk, holding one write and one read at a time.
// Every ready and valid output comes from a register. A ready is raised for
// one cycle after its valids are seen, so the address and data of a write are
// taken together. A taken access executes for one cycle (writes) or until the
// register block has its data (reads), and its response then waits for bready
// or rready.
module voqd_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_block,

  input  logic        axi_awvalid,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        write_ready,
  output logic        write_response_valid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  input  logic        axi_arvalid,
  input  logic [11:2] axi_araddr,
  output logic        read_ready,
  output logic        read_response_valid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_execute,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,

  output logic        read_execute,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        read_done
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic write_idle;
  logic write_taken;
  logic read_idle;
  logic read_taken;
  logic read_finished;

  // Write channel
  assign write_idle = !write_ready && !write_execute && !write_response_valid;
  assign write_taken = write_ready && axi_awvalid && axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      write_execute <= 1'b0;
      write_response_valid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else begin
      write_ready <= write_idle && axi_awvalid && axi_wvalid && !axi_block;
      write_execute <= write_taken;
      if (write_execute) begin
        write_response_valid <= 1'b1;
        axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      write_address <= axi_awaddr;
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // Read channel
  assign read_idle = !read_ready && !read_execute && !read_response_valid;
  assign read_taken = read_ready && axi_arvalid;
  assign read_finished = read_execute && read_done;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready <= 1'b0;
      read_execute <= 1'b0;
      read_response_valid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      read_ready <= read_idle && axi_arvalid && !axi_block;
      if (read_taken) begin
        read_execute <= 1'b1;
      end else if (read_finished) begin
        read_execute <= 1'b0;
      end
      if (read_finished) begin
        read_response_valid <= 1'b1;
        axi_rdata <= read_data;
        axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axi_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken) begin
      read_address <= axi_araddr;
    end
  end

endmodule
