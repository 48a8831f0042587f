# Global route stage: routes, congestion, timing repair on routed wires

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
open_stage 5_cts $timing_corners

# Overflow stops the stage, with the congestion map in the report folder
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# Repair on the routes
global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_arrival
report_stage 6_grt
save_stage 6_grt
