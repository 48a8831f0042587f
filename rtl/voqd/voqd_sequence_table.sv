// Next sequence number of every destination, four 16-bit lanes to a word.
// A first pass reads its number in cycle 1 and writes the advanced number back
// at the end of cycle 2. The pass just behind reads at that same edge and gets
// the old word, so we hand it the written value from a register instead. A core
// reset starts a 128-cycle sweep that clears every word, and core_ready rises
// when the sweep ends.
module voqd_sequence_table (
  input  logic        clk,
  input  logic        core_reset,
  output logic        core_ready,
  input  logic        read_enable,
  input  logic [8:0]  read_dest,
  output logic [15:0] read_value,
  input  logic        write_enable,
  input  logic [15:0] write_value
);

  logic             sweep_active;
  logic [6:0]       sweep_address;
  logic [8:0]       pass_dest;
  logic             last_write_valid;
  logic [8:0]       last_write_dest;
  logic [15:0]      last_write_value;
  logic [3:0][15:0] word_lanes;
  logic [3:0][15:0] lane_mask;
  logic             table_write_enable;
  logic [6:0]       table_write_address;
  logic [63:0]      table_write_data;
  logic [63:0]      table_write_mask;

  // Reset sweep
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
      core_ready    <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
        core_ready   <= 1'b1;
      end
    end
  end

  // Destination of the pass in cycle 2
  always_ff @(posedge clk) begin
    if (read_enable) begin
      pass_dest <= read_dest;
    end
  end

  // Write just ahead
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      last_write_dest  <= pass_dest;
      last_write_value <= write_value;
    end
  end

  // Lane select and bypass
  always_comb begin
    if (last_write_valid && last_write_dest == pass_dest) begin
      read_value = last_write_value;
    end else begin
      read_value = word_lanes[pass_dest[1:0]];
    end
  end

  // Write port
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[lane] = {16{pass_dest[1:0] == lane[1:0]}};
    end
  end

  assign table_write_enable  = sweep_active | write_enable;
  assign table_write_address = sweep_active ? sweep_address : pass_dest[8:2];
  assign table_write_data    = sweep_active ? 64'd0 : {4{write_value}};
  assign table_write_mask    = sweep_active ? {64{1'b1}} : lane_mask;

  sram_128x64 u_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_dest[8:2]),
    .read_data     (word_lanes),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask)
  );

endmodule
