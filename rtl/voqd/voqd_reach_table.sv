// Reach table: 64 words of 64 bits, one byte per destination, both ports on clk.
// An AXI write is taken at an axi_clk edge and written in the next clk cycle,
// while axi_phase is low. An AXI read waits in reach_read_waiting until the
// request path leaves the read port free, then holds its half word until the
// slave takes it. After an AXI reset a sweep of 64 cycles clears every word.
module voqd_reach_table (
  input  logic        clk,
  input  logic        axi_reset,
  input  logic        axi_phase,
  output logic        sweep_active,

  input  logic        request_read_enable,
  input  logic [5:0]  request_read_word,
  output logic [63:0] request_read_data,
  input  logic        reach_slot_free,
  output logic        reach_read_waiting,

  input  logic        axi_write_request,
  input  logic [6:0]  axi_write_word,
  input  logic [31:0] axi_write_data,
  input  logic [3:0]  axi_write_strobe,
  input  logic        axi_read_request,
  input  logic [6:0]  axi_read_word,
  output logic        axi_read_valid,
  output logic [31:0] axi_read_result
);

  logic [5:0]  sweep_word;
  logic        axi_write_now;
  logic        axi_read_now;
  logic        axi_read_fetch;
  logic [63:0] strobe_mask;

  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Sweep
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 6'd1;
      if (sweep_word == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // AXI write
  // The slave holds a taken write for one axi_clk cycle. Its first clk cycle
  // is the one with axi_phase low, so each write goes in exactly once.
  assign axi_write_now = axi_write_request && !axi_phase && !axi_reset;

  for (genvar b = 0; b < 4; b++) begin : g_strobe_mask
    assign strobe_mask[8*b +: 8] = {8{axi_write_strobe[b] && !axi_write_word[0]}};
    assign strobe_mask[32 + 8*b +: 8] = {8{axi_write_strobe[b] && axi_write_word[0]}};
  end

  always_comb begin
    if (sweep_active) begin
      write_enable = 1'b1;
      write_address = sweep_word;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = axi_write_now;
      write_address = axi_write_word[6:1];
      write_data = {axi_write_data, axi_write_data};
      write_mask = strobe_mask;
    end
  end

  // AXI read
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      reach_read_waiting <= 1'b0;
      axi_read_fetch <= 1'b0;
      axi_read_valid <= 1'b0;
    end else begin
      if (reach_read_waiting) begin
        reach_read_waiting <= !reach_slot_free;
      end else begin
        reach_read_waiting <= axi_read_request && !axi_read_fetch && !axi_read_valid;
      end
      axi_read_fetch <= axi_read_now;
      if (axi_read_fetch) begin
        axi_read_valid <= 1'b1;
      end else if (!axi_read_request) begin
        axi_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_read_fetch) begin
      axi_read_result <= axi_read_word[0] ? request_read_data[63:32] : request_read_data[31:0];
    end
  end

  // Read port
  assign axi_read_now = reach_read_waiting && reach_slot_free;
  assign read_enable = request_read_enable || axi_read_now;
  assign read_address = axi_read_now ? axi_read_word[6:1] : request_read_word;

  sram_64x64 u_reach_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (request_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
