// Reset synchronizers, reset sequencing and the AXI clock divider.
// Each reset input is released through its own synchronizer, and the core
// logic sees either reset only after a second synchronizer, so an assertion
// just before an edge never reaches part of the core at that edge and the
// rest at the next. The AXI port is gated by a third synchronizer on
// axi_clk, which keeps it closed until the AXI logic has seen its synchronous
// reset. The divider's enable
// flop gates clk every other cycle to make axi_clk and is reset by the AXI
// reset alone, so a core reset never stops or moves axi_clk. After an AXI
// reset the AXI logic stays in reset for two axi_clk edges, so that its
// synchronous resets act, and the reach table sweep follows.
module voqd_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       scan_en,
  input  logic       reach_sweep_active,
  output logic       core_sync_n,
  output logic       axi_port_open,
  output logic       core_running,
  output logic       core_reset,
  output logic [3:0] plane_reset_n,
  output logic       axi_reset,
  output logic       axi_block,
  output logic       axi_clk,
  output logic       axi_phase
);

  logic       axi_sync_n;
  logic       axi_run;
  logic       divider_enable;
  logic [1:0] release_count;

  // Synchronizers
  reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_sync_n)
  );

  reset_sync u_axi_reset_sync (
    .clk           (clk),
    .async_reset_n (axi_rst_n),
    .sync_reset_n  (axi_sync_n)
  );

  // Assertion retimed for the core
  signal_sync u_core_run_sync (
    .clk      (clk),
    .data_in  (core_sync_n),
    .data_out (core_running)
  );

  signal_sync u_axi_run_sync (
    .clk      (clk),
    .data_in  (axi_sync_n),
    .data_out (axi_run)
  );

  // Core reset registers
  // One flop per partition, so each can be placed near its instance.
  always_ff @(posedge clk) begin
    core_reset <= !core_running;
    plane_reset_n <= {4{core_running}};
  end

  // Divider
  always_ff @(posedge clk) begin
    divider_enable <= axi_run && !divider_enable;
  end

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = divider_enable;

  // AXI reset release
  // The divider restarts one edge after axi_run rises. We count
  // two axi_clk edges before dropping axi_reset, and drop it on an edge where
  // axi_clk does not rise.
  always_ff @(posedge clk) begin
    if (!axi_run) begin
      release_count <= 2'd0;
    end else if (divider_enable && release_count != 2'd2) begin
      release_count <= release_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    axi_reset <= !axi_run || release_count != 2'd2;
    axi_block <= !axi_run || axi_reset || reach_sweep_active;
  end

  // AXI port gate
  // The AXI registers keep their values while axi_clk is stopped, so the
  // port stays closed until two axi_clk edges after the release, by which
  // time axi_reset has cleared them.
  reset_sync u_axi_port_sync (
    .clk           (axi_clk),
    .async_reset_n (axi_sync_n),
    .sync_reset_n  (axi_port_open)
  );

  // The constraints time no clk-launched path through this gate's clear,
  // which holds because the gate is still closed when axi_sync_n rises.
  gate_closed_at_release: assert property (@(posedge clk) $rose(axi_sync_n) |-> !axi_port_open);

endmodule
