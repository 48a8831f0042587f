# Global placement stage, timing driven, with the gate checks

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
open_stage 2_scan

global_placement -timing_driven -density $placement_density

# Spare cells of a grade, placed ahead of the stitching so that their flops
# join the chains
if {[info exists spare_cells]} {
  source $flow_dir/common/spares.tcl
}

# Scan chains are stitched by location here, once every flop has a place
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
  global_placement -incremental -timing_driven -density $placement_density
}

if {[info exists spare_cells]} {
  release_spares
}

# Timing-driven placement leaves the buffers that it adds where it made
# them, some inside placement blockages, so the stage ends legal
detailed_placement

check_constrained
check_macros
check_supply

estimate_parasitics -placement
report_stage 3_gpl
save_stage 3_gpl
