# Picture of an ECO's new cells and their surroundings

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Area around the new cells, in um
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round($::env(IMAGE_MARGIN) * $dbu)}]
set box {}
set patterns $::env(IMAGE_CELLS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] < 0} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
             [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
}
if {$box eq ""} {
  error "no cell matches $::env(IMAGE_CELLS)"
}
lassign $box x1 y1 x2 y2
set area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
               [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern $::env(IMAGE_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
