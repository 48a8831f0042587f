# Placement stage: port buffers, design and timing repair, legal placement

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
open_stage 3_gpl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose
check_supply legal

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
