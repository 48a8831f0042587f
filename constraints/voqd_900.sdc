# voqd constraints of the 900 MHz grade, times in ps and loads in fF
#
# The 800 MHz grade's constraints with the grade's periods and external
# budgets. The structure and exceptions are the same.

# The layout loads this file alone and times both modes together, with
# test_mode and scan_en left free so that shift paths also get hold repair.
# The mode files set sdc_modes to one mode and hold those inputs by case analysis.
if {![info exists sdc_modes]} {
  set sdc_modes {func shift}
}

# Core clock
if {"func" in $sdc_modes} {
  create_clock -name clk -period 1111 [get_ports clk]
  set_clock_uncertainty -setup 40 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  # The divider's clock gate passes every second rising edge of clk, high for
  # half a clk period. Only CLK reaches GCLK through the gate's arcs, so the
  # clock needs no combinational master.
  create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_reset.u_axi_clock_gate.u_cell/GCLK]
  set_clock_uncertainty -setup 80 [get_clocks axi_clk]
  set_clock_uncertainty -hold 8 [get_clocks axi_clk]
}

# Scan clock
if {"shift" in $sdc_modes} {
  create_clock -name scan_clk -period 10000 -add [get_ports clk]
  set_clock_uncertainty -setup 40 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

if {[llength $sdc_modes] > 1} {
  # clk and scan_clk share the clock port and never run together
  set_clock_groups -physically_exclusive -group [get_clocks {clk axi_clk}] -group [get_clocks scan_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reach and sequence tables have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set resets [get_ports {rst_n axi_rst_n}]
set request_inputs [get_ports {req_valid req_dest* req_cells* req_tag*}]
set request_outputs [get_ports req_ready]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set plane_inputs [get_ports {p*_dep_* p*_credit*}]
set plane_outputs [get_ports {p*_desc_*}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Port budgets
# Each budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

if {"func" in $sdc_modes} {
  set core [at_mean_arrival clk]
  set axi [at_mean_arrival axi_clk]

  set_input_delay {*}$core -max 400 $request_inputs
  set_input_delay {*}$core -min 0 $request_inputs
  set_output_delay {*}$core -max 400 $request_outputs
  set_output_delay {*}$core -min 0 $request_outputs

  set_input_delay {*}$axi -max 889 $axi_inputs
  set_input_delay {*}$axi -min 0 $axi_inputs
  set_output_delay {*}$axi -max 889 $axi_outputs
  set_output_delay {*}$axi -min 0 $axi_outputs
  set_output_delay {*}$core -max 889 [get_ports axi_phase]
  set_output_delay {*}$core -min 0 [get_ports axi_phase]

  set_input_delay {*}$core -max 556 $plane_inputs
  set_input_delay {*}$core -min 0 $plane_inputs
  set_output_delay {*}$core -max 556 $plane_outputs
  set_output_delay {*}$core -min 0 $plane_outputs

  set_input_delay {*}$core -max 556 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max 556 $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs
}

if {"shift" in $sdc_modes} {
  set scan [at_mean_arrival scan_clk]
  set shift_inputs [delete_from_list [all_inputs -no_clocks] $resets]

  set_input_delay {*}$scan -max 2500 -add_delay $shift_inputs
  set_input_delay {*}$scan -min 0 -add_delay $shift_inputs
  set_output_delay {*}$scan -max 2500 -add_delay [all_outputs]
  set_output_delay {*}$scan -min 0 -add_delay [all_outputs]
}

# Resets
# The timer follows the asynchronous clear of the synchronizers to their
# outputs, which the ready gates below need.
set sta_preset_clear_arcs_enabled 1

# A reset is bounded by one period of the clock that samples it, and in shift
# mode by one scan_clk period. A bound to an output port includes its budget.
if {"shift" in $sdc_modes} {
  set reset_bound 10000
  set core_ready_bound 10000
  set axi_ready_bound 10000
} else {
  set reset_bound 1111
  set core_ready_bound 1111
  set axi_ready_bound 2222
}

# Both resets are asserted asynchronously and reach only their synchronizers'
# clear pins, whose release the two-flop synchronizer retimes. The assertion
# must reach every clear pin within the bound, and has no hold relation.
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The synchronizer outputs gate req_ready, the AXI readies, axi_bvalid and
# axi_rvalid without a register, so no handshake completes at the first edge
# of a reset. A core reset asserted one clk period before an edge lowers
# req_ready in time for that edge, and an AXI reset one axi_clk period before
# an axi_clk edge lowers the AXI outputs in time for it.
set_max_delay $core_ready_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports req_ready]
set_max_delay $axi_ready_bound -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]

# The AXI outputs are also gated by u_axi_port_sync, an axi_clk synchronizer
# whose clear comes from the AXI reset synchronizer. That output falls only
# through its own clear, from axi_rst_n, and rises only at a clk edge, when
# it releases a clear and so changes no output before the next axi_clk edge.
# A path launched by clk through the gate's clear pins therefore carries no
# event, while the assertion from axi_rst_n stays bounded above. An assertion
# in voqd_clock_reset checks that the gate is closed whenever that output rises.
if {"func" in $sdc_modes} {
  set_false_path -from [get_clocks clk] -through [get_pins u_clock_reset.u_axi_port_sync.*/RESETN] -to $axi_outputs
}
