# Floorplan stage: outline, macros, pins, taps and power grid

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $::env(SDC)

source $flow_dir/$block/floorplan.tcl

check_macros
check_supply
save_stage 1_floorplan
