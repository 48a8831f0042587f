# plane_slice constraints of the 900 MHz grade, times in ps and loads in fF

# The layout loads this file alone and times both modes together, with
# test_mode and scan_en left free so that shift paths also get hold repair.
# The mode files set sdc_modes to one mode and hold those inputs by case analysis.
if {![info exists sdc_modes]} {
  set sdc_modes {func shift}
}

# Clocks
if {"func" in $sdc_modes} {
  create_clock -name clk -period 1111 [get_ports clk]
  set_clock_uncertainty -setup 40 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}

if {"shift" in $sdc_modes} {
  create_clock -name scan_clk -period 10000 -add [get_ports clk]
  set_clock_uncertainty -setup 40 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

if {[llength $sdc_modes] > 1} {
  # clk and scan_clk share the clock port and never run together
  set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter arrays have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 20 [all_outputs]

# Port groups
set reset_input [get_ports rst_n]
set lookup_inputs [get_ports lookup_*]
set assign_inputs [get_ports assign_*]
set backlog_outputs [get_ports backlog_*]
set credit_outputs [get_ports credit_out*]
set departure_inputs [get_ports dep_*]
set credit_inputs [get_ports credit_in*]
set descriptor_outputs [get_ports desc_*]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Port budgets
# Each budget counts from the mean clock arrival at this block's registers
# and holds for all four instances. The grade's set starts from the frozen
# 800 MHz set and the top's use of each port at 1.111 ns (run 50).
source /opt/signoff/sdc.tcl

if {"func" in $sdc_modes} {
  set core [at_mean_arrival clk]

  # Spine
  set_input_delay {*}$core -max 300 $reset_input
  set_input_delay {*}$core -min 5 $reset_input
  set_input_delay {*}$core -max 600 $lookup_inputs
  set_input_delay {*}$core -min 30 $lookup_inputs
  set_input_delay {*}$core -max 550 $assign_inputs
  set_input_delay {*}$core -min 5 $assign_inputs
  set_output_delay {*}$core -max 550 $backlog_outputs
  set_output_delay {*}$core -min -70 $backlog_outputs
  set_output_delay {*}$core -max 825 $credit_outputs
  set_output_delay {*}$core -min 20 $credit_outputs

  # Plane edge
  set_input_delay {*}$core -max 740 $departure_inputs
  set_input_delay {*}$core -min -30 $departure_inputs
  set_input_delay {*}$core -max 745 $credit_inputs
  set_input_delay {*}$core -min -25 $credit_inputs
  set_output_delay {*}$core -max 780 $descriptor_outputs
  set_output_delay {*}$core -min -15 $descriptor_outputs

  # Test
  set_input_delay {*}$core -max 755 $test_inputs
  set_input_delay {*}$core -min -20 $test_inputs
  set_output_delay {*}$core -max 755 $test_outputs
  set_output_delay {*}$core -min -20 $test_outputs
}

# Shift mode keeps the functional minimum delays, which flat timing found
# the same in both modes, and one maximum for every port.
if {"shift" in $sdc_modes} {
  set scan [at_mean_arrival scan_clk]

  set_input_delay {*}$scan -max 2850 -add_delay [all_inputs -no_clocks]
  set_output_delay {*}$scan -max 2850 -add_delay [all_outputs]

  set_input_delay {*}$scan -min 5 -add_delay $reset_input
  set_input_delay {*}$scan -min 30 -add_delay $lookup_inputs
  set_input_delay {*}$scan -min 5 -add_delay $assign_inputs
  set_output_delay {*}$scan -min -70 -add_delay $backlog_outputs
  set_output_delay {*}$scan -min 20 -add_delay $credit_outputs
  set_input_delay {*}$scan -min -30 -add_delay $departure_inputs
  set_input_delay {*}$scan -min -25 -add_delay $credit_inputs
  set_output_delay {*}$scan -min -15 -add_delay $descriptor_outputs
  set_input_delay {*}$scan -min -20 -add_delay $test_inputs
  set_output_delay {*}$scan -min -20 -add_delay $test_outputs
}
