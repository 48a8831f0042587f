# Final stage: fill, checks, final views, timing on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
open_stage 7_route $timing_corners

# Fill and checks
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply legal
check_router_violations $report_dir/7_route_drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/final.spef
read_spef $block_dir/final.spef
report_clock_arrival
report_stage 8_final
