# Detailed route stage

source $::env(FLOW_DIR)/common/setup.tcl
open_stage 6_grt $timing_corners

detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
save_stage 7_route
