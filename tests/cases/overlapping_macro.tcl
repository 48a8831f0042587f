# Floorplan with the mirror array moved onto the enqueue array

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
read_libraries
read_db $::env(CASE_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach role {enqueue mirror} {
      if {[string match *${role}_array* [$inst getName]]} {
        set array($role) $inst
      }
    }
  }
}
$array(mirror) setPlacementStatus PLACED
$array(mirror) setLocation {*}[$array(enqueue) getLocation]
check_macros
