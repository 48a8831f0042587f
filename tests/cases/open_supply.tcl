# Floorplan with one cell's VDD pin on a signal net, which global_connect
# leaves alone since the pin is already connected

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
read_libraries
read_db $::env(CASE_DB)

set block_db [ord::get_db_block]
set stray [odb::dbNet_create $block_db stray_supply]
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] connect $stray
    break
  }
}
check_supply
